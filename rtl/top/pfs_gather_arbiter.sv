// Gather request path from the lanes to the west gather port.
// Each lane's requests wait in their own small buffer, and a round-robin arbiter in the middle of the
// spine takes one per cycle while the fabric has a credit. The arbiter counts each lane's committed beats
// (two per request granted, less one per landing credit that the lane returns), and of the requesting
// lanes those with the fewest go first, round robin among equals. The winner then runs west through one
// more register to the port register.
module pfs_gather_arbiter
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic [NUM_LANES-1:0] gather_valid,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0] gather_slot,
  input  logic [NUM_LANES-1:0][ROW_W-1:0] gather_row,
  output logic [NUM_LANES-1:0] gather_free,
  input  logic [NUM_LANES-1:0] land_free,

  input  logic [8:0] credit_start,

  output logic [39:0] m_gather_data,
  output logic m_gather_valid,
  input  logic m_gather_credit
);

  localparam int REQUEST_W = SLOT_W + ROW_W;

  logic [NUM_LANES-1:0] head_valid;
  logic [REQUEST_W-1:0] head_data [NUM_LANES];
  logic [NUM_LANES-1:0] grant;

  // Request buffers
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_buffer
    pfs_credit_fifo #(
      .WIDTH(REQUEST_W),
      .DEPTH(GATHER_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(gather_valid[n]),
      .in_data({gather_slot[n], gather_row[n]}),
      .head_valid(head_valid[n]),
      .head_data(head_data[n]),
      .pop(grant[n]),
      .free(gather_free[n])
    );
  end

  // Fabric credits
  logic credit_port_q;
  logic credit_spine_q;
  logic [8:0] credit_q;
  logic credit_available;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_port_q <= 1'b0;
    end else begin
      credit_port_q <= m_gather_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_spine_q <= 1'b0;
    end else begin
      credit_spine_q <= credit_port_q;
    end
  end

  assign credit_available = (credit_q != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= credit_start;
    end else begin
      credit_q <= credit_q - 9'(grant != '0) + 9'(credit_spine_q);
    end
  end

  // Committed beats per lane
  // Every lane lands at the same rate whatever it is sent, so plain round robin lets the lanes' backlogs
  // drift apart until one of them fills the input buffer.
  localparam int COMMITTED_W = $clog2(2 * NUM_SLOTS + 1);

  logic [NUM_LANES-1:0] land_free_q;
  logic [COMMITTED_W-1:0] committed_q [NUM_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_free_q <= '0;
    end else begin
      land_free_q <= land_free;
    end
  end

  // A credit with nothing committed comes from a return that the lane dropped as stale, and is ignored.
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_committed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        committed_q[n] <= '0;
      end else if (grant[n]) begin
        committed_q[n] <= committed_q[n] + COMMITTED_W'(2) - COMMITTED_W'(land_free_q[n]);
      end else if (land_free_q[n] && committed_q[n] != '0) begin
        committed_q[n] <= committed_q[n] - COMMITTED_W'(1);
      end
    end
  end

  // Grant order
  // The lanes are ranked by committed beats, fewest first, and lanes with equal counts round robin from
  // round_robin_q. The ranking is registered as the set of lanes ahead of each lane, so a lane wins when it
  // requests and no lane ahead of it does. That keeps the path from the request buffers' heads, which lie
  // beside their lanes, as short as a plain round robin's. The ranking is one cycle old, so a lane can win
  // one request more than it needs, which its count then takes back.
  localparam int KEY_W = COMMITTED_W + LANE_W;

  logic [LANE_W-1:0] round_robin_q;
  logic [NUM_LANES-1:0][KEY_W-1:0] order_key;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] ahead_q;

  always_comb begin
    for (int n = 0; n < NUM_LANES; n++) begin
      order_key[n] = {committed_q[n], LANE_W'(LANE_W'(n) - round_robin_q)};
    end
  end

  // ahead_q[n][m]: lane m is ranked ahead of lane n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_LANES; n++) begin
        for (int m = 0; m < NUM_LANES; m++) begin
          ahead_q[n][m] <= m < n;
        end
      end
    end else begin
      for (int n = 0; n < NUM_LANES; n++) begin
        for (int m = 0; m < NUM_LANES; m++) begin
          ahead_q[n][m] <= order_key[m] < order_key[n];
        end
      end
    end
  end

  // Arbiter
  logic [NUM_LANES-1:0] win;
  logic [LANE_W-1:0] winner;
  logic [REQUEST_W-1:0] winner_data;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_win
    assign win[n] = head_valid[n] && (ahead_q[n] & head_valid) == '0;
    assign grant[n] = credit_available && win[n];
  end

  always_comb begin
    winner = '0;
    winner_data = '0;
    for (int n = 0; n < NUM_LANES; n++) begin
      if (win[n]) begin
        winner = winner | LANE_W'(n);
        winner_data = winner_data | head_data[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end else if (grant != '0) begin
      round_robin_q <= winner + LANE_W'(1);
    end
  end

  // Arbiter register in the spine
  logic arbiter_clk;
  logic arbiter_valid_q;
  logic [39:0] arbiter_data_q;

  pfs_clock_gate u_arbiter_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(grant != '0),
    .scan_en(scan_en),
    .gated_clk(arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    arbiter_data_q <= {winner, winner_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbiter_valid_q <= 1'b0;
    end else begin
      arbiter_valid_q <= (grant != '0);
    end
  end

  // Port register in the west column
  logic port_clk;
  logic port_valid_q;
  logic [39:0] port_data_q;

  pfs_clock_gate u_port_gate (
    .clk(clk),
    .rst_n(port_rst_n),
    .enable(arbiter_valid_q),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= arbiter_data_q;
  end

  // The port valid drops with the early reset, so no request leaves on the edge that resets the arbiter.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= arbiter_valid_q;
    end
  end

  // A lane wins only while no requesting lane had fewer beats committed in the cycle before
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_order_check
    for (genvar m = 0; m < NUM_LANES; m++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n)
        !(grant[n] && head_valid[m] && $past(rst_n)) || $past(committed_q[m]) >= $past(committed_q[n]));
    end
  end

  // The ranking is a strict order of the lanes, so exactly one requesting lane wins
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_ahead_check
    for (genvar m = 0; m < NUM_LANES; m++) begin : g_other_lane
      if (m == n) begin : g_self
        assert property (@(posedge clk) disable iff (!rst_n) !ahead_q[n][n]);
      end else begin : g_pair
        assert property (@(posedge clk) disable iff (!rst_n) ahead_q[n][m] != ahead_q[m][n]);
      end
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(win) && (win != '0 || head_valid == '0));

  // A lane never has more requests out than it has slots
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_committed_check
    assert property (@(posedge clk) disable iff (!rst_n) committed_q[n] <= COMMITTED_W'(2 * NUM_SLOTS));
  end

  assign m_gather_valid = port_valid_q;
  assign m_gather_data = port_data_q;

endmodule
