// Heap SRAMs and the list mover, which stores, loads or clears a whole resident slot.
// Entry e of query q sits in SRAM e[0] at row {q, e[5:1]}, so both SRAMs always work on
// the same row and a pair of entries moves per cycle. A job stores the slot's old list
// first if asked, taking pairs from the bottom chunk of the ring into a register and writing
// them a cycle later, then loads or clears the new one through the top chunk. The result
// reader gets the SRAMs in the cycles that the mover leaves free.
module pfs_merge_heap #(
  parameter int WIDTH = 39,
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_rst_n,
  input  logic scan_en,
  input  logic job_start,
  input  logic [$clog2(SLOTS)-1:0] job_slot,
  input  logic job_store,
  input  logic [2:0] job_store_qid,
  input  logic [15:0] job_window,
  input  logic job_load,
  input  logic job_clear,
  input  logic [2:0] job_load_qid,
  output logic job_busy,
  output logic store_done,
  output logic job_done,
  output logic [$clog2(SLOTS)-1:0] move_slot,
  input  logic [7:0][WIDTH-1:0] move_head_keys,
  output logic move_shift,
  output logic move_pair_valid,
  output logic [1:0][WIDTH-1:0] move_pair,
  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_grant,
  output logic read_valid,
  output logic [1:0][63:0] read_words
);

  localparam logic [WIDTH-1:0] EMPTY = '1;
  localparam int DIST_W = pfs_pkg::DIST_W;
  localparam int LOW_W = pfs_pkg::GLOBAL_ROW_W;

  typedef enum logic [2:0] {
    IDLE,
    STORE,
    STORE_DRAIN,
    LOAD,
    LOAD_DRAIN,
    CLEAR
  } state_t;

  state_t state;
  logic [2:0] store_qid;
  logic [2:0] load_qid;
  logic [15:0] window;
  logic then_load;
  logic then_clear;
  logic [4:0] pair;

  logic [1:0][WIDTH-1:0] store_pair;
  logic store_clk;
  logic store_write;
  logic [7:0] store_address;
  logic [1:0][WIDTH-1:0] store_keys;
  logic [1:0][63:0] store_words;

  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_address;
  logic [1:0][63:0] sram_wdata;
  logic [1:0][63:0] sram_rdata;
  logic mover_access;

  logic issue_valid;
  logic issue_load;
  logic [4:0] issue_pair;
  logic data_clk;
  logic data_valid;
  logic data_load;
  logic [4:0] data_pair;
  logic [1:0][63:0] data_words;

  logic load_shift;
  logic last_write;

  // Job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pair <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          pair <= 5'd0;
          if (job_start) begin
            if (job_store) begin
              state <= STORE;
            end else if (job_load) begin
              state <= LOAD;
            end else begin
              state <= CLEAR;
            end
          end
        end

        STORE: begin
          pair <= pair + 5'd1;
          if (pair == 5'd31) begin
            state <= STORE_DRAIN;
          end
        end

        STORE_DRAIN: begin
          if (then_load) begin
            state <= LOAD;
          end else if (then_clear) begin
            state <= CLEAR;
          end else begin
            state <= IDLE;
          end
        end

        LOAD: begin
          pair <= pair + 5'd1;
          if (pair == 5'd31) begin
            state <= LOAD_DRAIN;
          end
        end

        LOAD_DRAIN: begin
          if (last_write) begin
            state <= IDLE;
          end
        end

        CLEAR: begin
          pair <= pair + 5'd1;
          if (pair == 5'd31) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && job_start) begin
      move_slot <= job_slot;
      store_qid <= job_store_qid;
      load_qid <= job_load_qid;
      window <= job_window;
      then_load <= job_load;
      then_clear <= job_clear;
    end
  end

  assign job_busy = state != IDLE;
  assign store_done = state == STORE_DRAIN;
  assign last_write = load_shift & (data_pair == 5'd31);
  assign job_done = ((state == STORE_DRAIN) && !then_load && !then_clear)
                  | ((state == CLEAR) && (pair == 5'd31))
                  | ((state == LOAD_DRAIN) && last_write);

  // Store register
  // The pair is picked from the slot's bottom chunk in one cycle and written in the next, to keep
  // the slot select out of the path to the SRAM pins.
  assign store_pair[0] = move_head_keys[{pair[1:0], 1'b0}];
  assign store_pair[1] = move_head_keys[{pair[1:0], 1'b1}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= state == STORE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STORE) begin
      store_address <= {store_qid, pair};
    end
  end

  pfs_clock_gate u_store_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(state == STORE),
    .scan_en(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_keys <= store_pair;
  end

  // We keep only row[15:0] in a slot. Every row of a query has the descriptor's window
  // in row[31:16], so the mover puts the window back when it writes the SRAM entry.
  for (genvar half = 0; half < 2; half++) begin : g_store_word
    assign store_words[half] = (store_keys[half] == EMPTY) ? '1
                             : {9'd0, store_keys[half][WIDTH-1 -: DIST_W], window, store_keys[half][LOW_W-1:0]};
  end

  // SRAM port
  assign mover_access = store_write | (state == LOAD);
  assign read_grant = read_request & ~mover_access;
  assign sram_ce = mover_access | read_grant;
  assign sram_we = store_write;
  assign sram_address = store_write ? store_address
                      : (state == LOAD) ? {load_qid, pair}
                      : read_address;
  assign sram_wdata = store_words;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    pfs_sram_256x64 u_sram (
      .clk(clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_address),
      .wdata(sram_wdata[bank]),
      .rdata(sram_rdata[bank])
    );
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= sram_ce & ~sram_we;
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_load <= state == LOAD;
    issue_pair <= pair;
  end

  pfs_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(issue_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_words <= sram_rdata;
    data_load <= issue_load;
    data_pair <= issue_pair;
  end

  assign read_valid = data_valid & ~data_load;
  assign read_words = data_words;

  // Ring moves
  // A loaded pair enters the top chunk, and the ring shifts as the first pair of the
  // next chunk comes in, so chunk 0 reaches the bottom with the last pair. A clear runs
  // the same sequence with empty pairs and no SRAM access.
  logic clearing;
  logic [4:0] move_index;

  assign load_shift = data_valid & data_load;
  assign clearing = state == CLEAR;
  assign move_index = clearing ? pair : data_pair;
  assign move_pair[0] = clearing ? EMPTY : {data_words[0][DIST_W+31:32], data_words[0][LOW_W-1:0]};
  assign move_pair[1] = clearing ? EMPTY : {data_words[1][DIST_W+31:32], data_words[1][LOW_W-1:0]};
  assign move_pair_valid = load_shift | clearing;
  assign move_shift = ((state == STORE) && (pair[1:0] == 2'd3))
                    | (move_pair_valid && (move_index[1:0] == 2'd0) && (move_index != 5'd0));

endmodule
