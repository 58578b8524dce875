// Lane statistics counters, read through stat_sel two cycles later on stat_value
module pfs_lane_stats
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [STAT_SEL_W-1:0] stat_sel,
  input  logic tested_valid,
  input  logic [7:0] tested_rows,
  input  logic [7:0] passed_rows,
  input  logic distance_done,
  input  logic candidate_sent,
  input  logic stale_return,
  output logic [31:0] stat_value
);

  logic [31:0] rows_tested;
  logic [31:0] survivors;
  logic [31:0] distances;
  logic [31:0] candidates;
  logic [31:0] stale_returns;
  logic [3:0] tested_count;
  logic [3:0] passed_count;
  logic tested_valid_q;
  logic [3:0] tested_count_q;
  logic [3:0] passed_count_q;
  logic stale_return_q;

  always_comb begin
    tested_count = '0;
    passed_count = '0;
    for (int row = 0; row < 8; row++) begin
      tested_count = tested_count + 4'(tested_rows[row]);
      passed_count = passed_count + 4'(passed_rows[row]);
    end
  end

  // Row counts and the stale return are registered ahead of the 32-bit adds, which delays those
  // counters by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tested_valid_q <= 1'b0;
      stale_return_q <= 1'b0;
    end else begin
      tested_valid_q <= tested_valid;
      stale_return_q <= stale_return;
    end
  end

  always_ff @(posedge clk) begin
    tested_count_q <= tested_count;
    passed_count_q <= passed_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_tested <= '0;
      survivors <= '0;
      distances <= '0;
      candidates <= '0;
      stale_returns <= '0;
    end else begin
      if (tested_valid_q) begin
        rows_tested <= rows_tested + 32'(tested_count_q);
        survivors <= survivors + 32'(passed_count_q);
      end
      if (distance_done) begin
        distances <= distances + 1'b1;
      end
      if (candidate_sent) begin
        candidates <= candidates + 1'b1;
      end
      if (stale_return_q) begin
        stale_returns <= stale_returns + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (stat_sel)
      STAT_ROWS: stat_value <= rows_tested;
      STAT_SURVIVORS: stat_value <= survivors;
      STAT_DISTANCES: stat_value <= distances;
      STAT_CANDIDATES: stat_value <= candidates;
      STAT_STALE_RETURNS: stat_value <= stale_returns;
      default: stat_value <= '0;
    endcase
  end

endmodule
