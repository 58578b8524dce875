// Reset synchronizer; assertion and release both take effect on the local clock
module pfs_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic early_rst_n_out
);

  logic synced;

  pfs_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(synced)
  );

  // The early output lets port readies and valids drop one edge before the logic behind them is
  // reset. With two stages the only earlier tap would be the metastable first flop, so both outputs
  // are the same.
  if (STAGES > 2) begin : g_delay
    logic [STAGES-3:0] stage_q;

    always_ff @(posedge clk) begin
      stage_q[0] <= synced;
      for (int s = 1; s < STAGES - 2; s++) begin
        stage_q[s] <= stage_q[s-1];
      end
    end

    assign rst_n_out = stage_q[STAGES-3];

    if (STAGES == 3) begin : g_early_synced
      assign early_rst_n_out = synced;
    end else begin : g_early_stage
      assign early_rst_n_out = stage_q[STAGES-4];
    end
  end else begin : g_direct
    assign rst_n_out = synced;
    assign early_rst_n_out = synced;
  end

endmodule
