// Clock gate with test enable; the enable is held on during reset
module pfs_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Registers behind a closed gate would miss their synchronous reset, so reset opens the gate.
  logic open_gate;
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
