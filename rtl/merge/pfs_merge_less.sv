// Unsigned less-than as a tree of group compares, with a depth that grows with the log of the width
module pfs_merge_less #(
  parameter int WIDTH = 39
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic less
);

  localparam int SPAN = 1 << $clog2(WIDTH);

  // Node k covers nodes 2k (lower bits) and 2k+1, and bit i is leaf SPAN+i. A group is
  // decided by its upper half unless that half is equal. The zero padding is equal.
  function automatic logic tree_less(logic [SPAN-1:0] left, logic [SPAN-1:0] right);
    logic [2*SPAN-1:1] node_less;
    logic [2*SPAN-1:1] node_equal;

    for (int i = 0; i < SPAN; i++) begin
      node_less[SPAN+i] = ~left[i] & right[i];
      node_equal[SPAN+i] = ~(left[i] ^ right[i]);
    end
    for (int k = SPAN - 1; k >= 1; k--) begin
      node_less[k] = node_less[2*k+1] | (node_equal[2*k+1] & node_less[2*k]);
      node_equal[k] = node_equal[2*k+1] & node_equal[2*k];
    end
    return node_less[1];
  endfunction

  assign less = tree_less(SPAN'(a), SPAN'(b));

endmodule
