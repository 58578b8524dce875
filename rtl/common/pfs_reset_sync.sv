// Reset synchronizer; assertion and release both take effect on the local clock
module pfs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  pfs_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_out)
  );

endmodule
