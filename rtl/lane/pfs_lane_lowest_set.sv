// Lowest set bit of a 64-bit word as a one-hot word, through a log-depth prefix OR
module pfs_lane_lowest_set (
  input  logic [63:0] value,
  output logic [63:0] lowest
);

  // prefix[6][i] is the OR of value[i:0]
  logic [63:0] prefix [7];

  always_comb begin
    prefix[0] = value;
    for (int level = 0; level < 6; level++) begin
      prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
    end
  end

  assign lowest = value & ~(prefix[6] << 1);

endmodule
