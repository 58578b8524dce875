// West input buffer with a registered ready.
// The port pins are written straight into the entry picked for this cycle whenever ready is high,
// and the registered valid decides one cycle later whether that entry holds a beat. Ready is
// "not almost full", computed from the next occupancy, so it never depends on what follows the buffer.
// The buffer gives out its entries and two copies of the head index rather than the head, so that a user
// can decode control fields in every entry before the head is picked.
module pfs_input_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic early_rst_n,
  input  logic scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,
  output logic head_valid,
  output logic [$clog2(DEPTH)-1:0] head_index,
  output logic [$clog2(DEPTH)-1:0] head_index_copy,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  input  logic pop
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic ready_q;
  logic ready_taken_q;
  logic in_valid_q;
  logic captured;
  logic [INDEX_W-1:0] last_index_q;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index_q;
  logic [INDEX_W-1:0] read_index_inverse_q;
  logic [COUNT_W-1:0] count_q;

  // Capture bookkeeping
  assign captured = in_valid_q & ready_taken_q;

  always_comb begin
    write_index = last_index_q;
    if (captured) begin
      write_index = last_index_q + INDEX_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_taken_q <= 1'b0;
      last_index_q <= '0;
    end else begin
      ready_taken_q <= ready_q;
      last_index_q <= write_index;
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value_q;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(ready_q && (write_index == INDEX_W'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= in_data;
    end

    assign entries[i] = value_q;
  end

  // Read index
  // A second register holds the index inverted, so that synthesis cannot merge it with the first, and
  // each drives half of the user's head mux. Both halves of a 523-bit mux on one index made a buffer
  // chain along the west strip that cost over 600 ps.
  assign head_index = read_index_q;
  assign head_index_copy = ~read_index_inverse_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
      read_index_inverse_q <= '1;
    end else if (pop) begin
      read_index_q <= read_index_q + INDEX_W'(1);
      read_index_inverse_q <= ~(read_index_q + INDEX_W'(1));
    end
  end

  // Occupancy and ready
  // The next count and ready are formed for both outcomes of pop, the latest input, which only picks one.
  logic [COUNT_W-1:0] count_hold;
  logic [COUNT_W-1:0] count_pop;
  logic ready_hold;
  logic ready_pop;

  assign head_valid = (count_q != '0) | captured;
  assign count_hold = count_q + COUNT_W'(captured);
  assign count_pop = count_hold - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= pop ? count_pop : count_hold;
    end
  end

  // The beat that may arrive this cycle and the one after it both need an entry. Ready is cleared by
  // the early reset, one edge before the rest of the buffer, so that no beat is transferred on the
  // edge at which the buffer is reset.
  assign ready_hold = (count_hold + COUNT_W'(ready_q)) <= COUNT_W'(DEPTH - 1);
  assign ready_pop = (count_pop + COUNT_W'(ready_q)) <= COUNT_W'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= pop ? ready_pop : ready_hold;
    end
  end

  assign in_ready = ready_q;

endmodule
