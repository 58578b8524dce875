// Two compare-exchange levels over four keys: the pairs (a0, a1) and (b0, b1), then the two
// smaller keys and the two larger ones. The second level is decided by compares across the
// pairs, made alongside the first level, so the two levels cost one compare and two selects.
// ORDERED states that a0 <= b0 and b1 <= a1, as with the mirror compare of two ascending
// runs, which leaves two of the four cross compares constant.
module pfs_merge_quad #(
  parameter int WIDTH = 39,
  parameter bit ORDERED = 1'b0
) (
  input  logic [WIDTH-1:0] a0,
  input  logic [WIDTH-1:0] a1,
  input  logic [WIDTH-1:0] b0,
  input  logic [WIDTH-1:0] b1,
  output logic [WIDTH-1:0] low_low,
  output logic [WIDTH-1:0] low_high,
  output logic [WIDTH-1:0] high_low,
  output logic [WIDTH-1:0] high_high
);

  logic swap_a;
  logic swap_b;
  logic b0_below_a0;
  logic b0_below_a1;
  logic b1_below_a0;
  logic b1_below_a1;
  logic swap_low;
  logic swap_high;
  logic [WIDTH-1:0] min_a;
  logic [WIDTH-1:0] max_a;
  logic [WIDTH-1:0] min_b;
  logic [WIDTH-1:0] max_b;

  // First level
  pfs_merge_less #(.WIDTH(WIDTH)) u_swap_a (
    .a(a1),
    .b(a0),
    .less(swap_a)
  );

  pfs_merge_less #(.WIDTH(WIDTH)) u_swap_b (
    .a(b1),
    .b(b0),
    .less(swap_b)
  );

  // Across the pairs
  pfs_merge_less #(.WIDTH(WIDTH)) u_b0_a1 (
    .a(b0),
    .b(a1),
    .less(b0_below_a1)
  );

  pfs_merge_less #(.WIDTH(WIDTH)) u_b1_a0 (
    .a(b1),
    .b(a0),
    .less(b1_below_a0)
  );

  // Equal keys are the same value, so a constant decision for them changes no output.
  if (ORDERED) begin : g_ordered
    assign b0_below_a0 = 1'b0;
    assign b1_below_a1 = 1'b1;
  end else begin : g_general
    pfs_merge_less #(.WIDTH(WIDTH)) u_b0_a0 (
      .a(b0),
      .b(a0),
      .less(b0_below_a0)
    );

    pfs_merge_less #(.WIDTH(WIDTH)) u_b1_a1 (
      .a(b1),
      .b(a1),
      .less(b1_below_a1)
    );
  end

  // Second level decisions
  always_comb begin
    case ({swap_a, swap_b})
      2'b00: begin
        swap_low = b0_below_a0;
        swap_high = b1_below_a1;
      end
      2'b01: begin
        swap_low = b1_below_a0;
        swap_high = b0_below_a1;
      end
      2'b10: begin
        swap_low = b0_below_a1;
        swap_high = b1_below_a0;
      end
      default: begin
        swap_low = b1_below_a1;
        swap_high = b0_below_a0;
      end
    endcase
  end

  // Keys
  assign min_a = swap_a ? a1 : a0;
  assign max_a = swap_a ? a0 : a1;
  assign min_b = swap_b ? b1 : b0;
  assign max_b = swap_b ? b0 : b1;

  assign low_low = swap_low ? min_b : min_a;
  assign low_high = swap_low ? min_a : min_b;
  assign high_low = swap_high ? max_b : max_a;
  assign high_high = swap_high ? max_a : max_b;

endmodule
