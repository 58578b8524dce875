// Bitonic merger of two ascending runs of eight keys, two compare levels per cycle.
// Comparing carry[i] with chunk[7-i] splits the sixteen keys into a low and a high
// bitonic half, and three half-cleaner levels sort each half. The first two levels end
// in the middle register, and the last two drive the outputs directly, so the caller
// registers them in the second cycle of a pass.
module pfs_bitonic_merge16 #(
  parameter int WIDTH = 39,
  parameter int TAG_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [7:0][WIDTH-1:0] in_carry,
  input  logic [7:0][WIDTH-1:0] in_chunk,
  input  logic [TAG_W-1:0] in_tag,
  output logic out_valid,
  output logic [7:0][WIDTH-1:0] out_low,
  output logic [7:0][WIDTH-1:0] out_high,
  output logic [TAG_W-1:0] out_tag
);

  logic middle_clk;
  logic [15:0][WIDTH-1:0] level1_keys;
  logic [15:0][WIDTH-1:0] level2_keys;
  logic [15:0][WIDTH-1:0] middle_keys;
  logic [15:0][WIDTH-1:0] level3_keys;
  logic [15:0][WIDTH-1:0] level4_keys;

  // Mirror compare, then distance 4
  for (genvar i = 0; i < 8; i++) begin : g_first
    pfs_merge_ce #(.WIDTH(WIDTH)) u_level1 (
      .a(in_carry[i]),
      .b(in_chunk[7-i]),
      .low(level1_keys[i]),
      .high(level1_keys[15-i])
    );

    pfs_merge_ce #(.WIDTH(WIDTH)) u_level2 (
      .a(level1_keys[8*(i/4)+i%4]),
      .b(level1_keys[8*(i/4)+i%4+4]),
      .low(level2_keys[8*(i/4)+i%4]),
      .high(level2_keys[8*(i/4)+i%4+4])
    );
  end

  pfs_clock_gate u_middle_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_keys <= level2_keys;
    out_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Distance 2, then pairs
  for (genvar i = 0; i < 8; i++) begin : g_second
    pfs_merge_ce #(.WIDTH(WIDTH)) u_level3 (
      .a(middle_keys[4*(i/2)+i%2]),
      .b(middle_keys[4*(i/2)+i%2+2]),
      .low(level3_keys[4*(i/2)+i%2]),
      .high(level3_keys[4*(i/2)+i%2+2])
    );

    pfs_merge_ce #(.WIDTH(WIDTH)) u_level4 (
      .a(level3_keys[2*i]),
      .b(level3_keys[2*i+1]),
      .low(level4_keys[2*i]),
      .high(level4_keys[2*i+1])
    );
  end

  assign out_low = level4_keys[7:0];
  assign out_high = level4_keys[15:8];

endmodule
