// The tile buffer lands gather returns by slot and reads each landed slot's words for the distance
// unit. Word w of slot s lies in bank w[0] at row {s, w[2:1]}, so reads alternate banks and a landing
// write takes the bank that the read leaves free. Writes have priority, and while the landing FIFO
// holds two or more beats they take both banks and the read waits. A slot is queued for reading once
// its second beat is in the landing FIFO, and because beats drain in order, no word is read before it
// is written.
module pfs_lane_tile_buffer
  import pfs_pkg::*;
#(
  parameter int DSQ_LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dist_valid,
  input  logic [1:0] dist_kind,
  input  logic dist_beat,
  input  logic [SLOT_W-1:0] dist_slot,
  input  logic [511:0] dist_data,
  output logic land_valid,
  input  logic land_accept,
  output logic dist_land_free,
  output logic [SLOT_W-1:0] lookup_slot,
  input  logic lookup_query,
  input  logic reserve_ready,
  output logic reserve,
  output logic item_valid,
  output logic item_first,
  output logic item_last,
  output logic [SLOT_W-1:0] item_slot,
  output logic item_query,
  output logic item_bank,
  output logic [$clog2(128 / DSQ_LANES)-1:0] item_index,
  output logic [1:0][127:0] bank_data,
  output logic second_landed,
  output logic reader_idle,
  output logic [2:0] landing_count
);

  localparam int ITEMS = 128 / DSQ_LANES;
  localparam int INDEX_W = $clog2(ITEMS);
  localparam int PTR_W = $clog2(LANDING_DEPTH);

  assign land_valid = dist_valid && dist_kind == KIND_RETURN;
  assign second_landed = land_valid && land_accept && dist_beat;

  // Landing FIFO
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic [SLOT_W-1:0] entry_slot [LANDING_DEPTH];
  logic [LANDING_DEPTH-1:0] entry_second;
  logic [LANDING_DEPTH-1:0] entry_drop;
  logic [511:0] entry_data [LANDING_DEPTH];
  logic pop;

  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_entry
    logic entry_clk;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(land_valid && land_accept && write_ptr == PTR_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] data;

    always_ff @(posedge entry_clk) begin
      data <= dist_data;
    end

    assign entry_data[e] = data;
  end

  // A refused beat still takes an entry and frees it in turn, which keeps credit returns to one per cycle.
  always_ff @(posedge clk) begin
    if (land_valid) begin
      entry_slot[write_ptr] <= dist_slot;
      entry_second[write_ptr] <= dist_beat;
      entry_drop[write_ptr] <= !land_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      dist_land_free <= 1'b0;
    end else begin
      if (land_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(land_valid) - (PTR_W + 1)'(pop);
      dist_land_free <= pop;
    end
  end

  assign landing_count = 3'(count);

  logic head_valid;
  logic head_drop;
  logic head_second;
  logic [SLOT_W-1:0] head_slot;
  logic [511:0] head_data;

  assign head_valid = count != 0;
  assign head_drop = entry_drop[read_ptr];
  assign head_second = entry_second[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  assign head_data = entry_data[read_ptr];

  // Ready-slot queue
  logic [SLOT_W-1:0] ready_slot [NUM_SLOTS];
  logic [SLOT_W-1:0] ready_write_ptr;
  logic [SLOT_W-1:0] ready_read_ptr;
  logic [SLOT_W:0] ready_count;
  logic load;

  always_ff @(posedge clk) begin
    if (second_landed) begin
      ready_slot[ready_write_ptr] <= dist_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_write_ptr <= '0;
      ready_read_ptr <= '0;
      ready_count <= '0;
    end else begin
      if (second_landed) begin
        ready_write_ptr <= ready_write_ptr + 1'b1;
      end
      if (load) begin
        ready_read_ptr <= ready_read_ptr + 1'b1;
      end
      ready_count <= ready_count + (SLOT_W + 1)'(second_landed) - (SLOT_W + 1)'(load);
    end
  end

  assign lookup_slot = ready_slot[ready_read_ptr];

  // Reader
  logic read_active;
  logic read_query;
  logic [SLOT_W-1:0] read_slot;
  logic [INDEX_W-1:0] read_item;
  logic [2:0] read_word;
  logic read_bank;
  logic word_start;
  logic bank_read;
  logic fire;
  logic slot_done;

  assign read_word = read_item[INDEX_W-1 -: 3];
  assign read_bank = read_word[0];
  assign word_start = ITEMS == 8 || !read_item[0];
  assign bank_read = read_active && word_start && count < 2;
  assign fire = read_active && (!word_start || count < 2);
  assign slot_done = fire && read_item == INDEX_W'(ITEMS - 1);
  assign load = ready_count != 0 && reserve_ready && (!read_active || slot_done);
  assign reserve = load;
  assign reader_idle = !read_active && ready_count == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (load) begin
      read_active <= 1'b1;
    end else if (slot_done) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_slot <= lookup_slot;
      read_query <= lookup_query;
      read_item <= '0;
    end else if (fire) begin
      read_item <= read_item + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      item_first <= read_item == '0;
      item_last <= slot_done;
      item_slot <= read_slot;
      item_query <= read_query;
      item_bank <= read_bank;
      item_index <= read_item;
    end
  end

  // Banks
  logic [1:0][1:0] written;
  logic [1:0] write;
  logic [1:0] bank_read_done;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic reading;
    logic [1:0] written_after;
    logic [7:0] address;
    logic [127:0] wdata;
    logic [127:0] rdata;
    logic data_clk;

    assign reading = bank_read && read_bank == 1'(b);
    assign write[b] = head_valid && !head_drop && written[b] != 2'd2 && !reading;
    assign written_after = written[b] + 2'(write[b]);
    assign address = write[b] ? {head_slot, head_second, written[b][0]} : {read_slot, read_word[2:1]};
    assign wdata = head_data[256 * written[b][0] + 128 * b +: 128];

    pfs_sram_256x128 u_sram (
      .clk(clk),
      .ce(write[b] || reading),
      .we(write[b]),
      .addr(address),
      .wdata(wdata),
      .rdata(rdata)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[b] <= '0;
        bank_read_done[b] <= 1'b0;
      end else begin
        written[b] <= pop ? 2'd0 : written_after;
        bank_read_done[b] <= reading;
      end
    end

    pfs_clock_gate u_data_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(bank_read_done[b]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    logic [127:0] held;

    always_ff @(posedge data_clk) begin
      held <= rdata;
    end

    assign bank_data[b] = held;
  end

  assign pop = head_valid && (head_drop || (g_bank[0].written_after == 2'd2 && g_bank[1].written_after == 2'd2));

  // The top sends a return beat only against a landing credit
  assert property (@(posedge clk) disable iff (!rst_n) !(land_valid && count == (PTR_W + 1)'(LANDING_DEPTH)));

endmodule
