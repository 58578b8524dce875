// Resident lists, each a ring of eight chunk registers read at chunk 0.
// A fold read shifts the ring down by one chunk and leaves a hole at the top, and a merged chunk
// enters at chunk 7 and shifts the ring too, so after the eight reads and eight writes of a
// sweep the list is in place again. The mover shifts chunks out at the bottom and pairs of keys
// in at the top, which are empty keys when it clears a list.
module pfs_merge_slots #(
  parameter int WIDTH = 39,
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_rst_n,
  input  logic scan_en,
  output logic [SLOTS-1:0][7:0][WIDTH-1:0] head_keys,
  input  logic fold_read,
  input  logic [$clog2(SLOTS)-1:0] fold_read_slot,
  input  logic fold_write,
  input  logic [$clog2(SLOTS)-1:0] fold_write_slot,
  input  logic [7:0][WIDTH-1:0] fold_keys,
  input  logic [$clog2(SLOTS)-1:0] move_slot,
  input  logic move_shift,
  input  logic move_pair_valid,
  input  logic [1:0][WIDTH-1:0] move_pair
);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [6:0][7:0][WIDTH-1:0] low_keys;
    logic [7:0][WIDTH-1:0] top_keys;
    logic write_here;
    logic move_here;
    logic shift;
    logic low_clk;
    logic top_clk;

    assign write_here = fold_write & (fold_write_slot == slot);
    assign move_here = move_slot == slot;
    assign shift = (fold_read & (fold_read_slot == slot)) | write_here | (move_here & move_shift);

    // Chunks 0 to 6 only ever shift
    pfs_clock_gate u_low_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(shift),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_keys <= {top_keys, low_keys[6:1]};
    end

    // Chunk 7 takes a merged chunk or the mover's keys
    pfs_clock_gate u_top_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(shift | (move_here & move_pair_valid)),
      .scan_en(scan_en),
      .gated_clk(top_clk)
    );

    always_ff @(posedge top_clk) begin
      top_keys <= write_here ? fold_keys : {move_pair, top_keys[7:2]};
    end

    assign head_keys[slot] = low_keys[0];
  end

endmodule
