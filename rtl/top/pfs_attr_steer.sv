// Attribute stream steering.
// Each beat goes to the lane that owns its rows (beat index bits 12 and 11) against that lane's
// attribute credit, and only once the lane holds the beat's query. Beats leave in arrival order
// through one spine register with a valid per lane. The beats of a query whose descriptor was dropped
// are found by their place in descriptor order and discarded here.
module pfs_attr_steer
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic [255:0] s_attr_data,
  input  logic [16:0] s_attr_user,
  input  logic s_attr_valid,
  output logic s_attr_ready,

  input  logic group_keep,
  input  logic group_drop,
  input  logic [QID_W-1:0] group_qid,
  output logic [NUM_QUERIES-1:0] group_drop_full,

  input  logic [NUM_LANES-1:0][NUM_QUERIES-1:0] attr_allowed,
  input  logic [NUM_LANES-1:0] attr_free,

  output logic [NUM_LANES-1:0] attr_valid,
  output logic [QID_W-1:0] attr_qid,
  output logic [LOCAL_BEAT_W-1:0] attr_beat,
  output logic [255:0] attr_data
);

  localparam int DROP_COUNT_W = 4;
  localparam int CREDIT_W = $clog2(ATTR_DEPTH + 1);

  logic head_valid;
  logic [272:0] head;
  logic [QID_W-1:0] head_qid;
  logic [BEAT_W-1:0] head_beat;
  logic [LANE_W-1:0] head_lane;
  logic head_last;
  logic [CREDIT_W-1:0] credit_q [NUM_LANES];
  logic send;
  logic discard;
  logic pop;

  pfs_input_buffer #(
    .WIDTH(273),
    .DEPTH(2)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .in_data({s_attr_user, s_attr_data}),
    .in_valid(s_attr_valid),
    .in_ready(s_attr_ready),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop)
  );

  // Head fields
  assign head_qid = head[272:270];
  assign head_beat = head[269:257];
  assign head_last = head[256];
  assign head_lane = head_beat[BEAT_W-1 -: LANE_W];

  // Query groups by id.
  // The attribute beats of one id arrive as the groups of its descriptors in order: groups of dropped
  // descriptors seen before the kept one, the kept one, and dropped ones after it. Only one kept
  // descriptor of an id can wait at a time, because a new one is accepted only after the old result.
  logic [NUM_QUERIES-1:0] kept_q;
  logic [DROP_COUNT_W-1:0] drops_before_q [NUM_QUERIES];
  logic [DROP_COUNT_W-1:0] drops_after_q [NUM_QUERIES];
  logic head_kept;
  logic head_dropped;

  assign head_dropped = head_valid && (drops_before_q[head_qid] != '0);
  assign head_kept = head_valid && !head_dropped && kept_q[head_qid];

  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_group
    logic new_keep;
    logic new_drop;
    logic end_kept;
    logic end_dropped;

    assign new_keep = group_keep && (group_qid == QID_W'(q));
    assign new_drop = group_drop && (group_qid == QID_W'(q));
    assign end_kept = send && head_last && (head_qid == QID_W'(q));
    assign end_dropped = discard && head_last && (head_qid == QID_W'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept_q[q] <= 1'b0;
        drops_before_q[q] <= '0;
        drops_after_q[q] <= '0;
      end else if (end_kept) begin
        kept_q[q] <= 1'b0;
        drops_before_q[q] <= drops_after_q[q] + DROP_COUNT_W'(new_drop);
        drops_after_q[q] <= '0;
      end else begin
        kept_q[q] <= kept_q[q] || new_keep;
        if (kept_q[q]) begin
          drops_before_q[q] <= drops_before_q[q] - DROP_COUNT_W'(end_dropped);
          drops_after_q[q] <= drops_after_q[q] + DROP_COUNT_W'(new_drop);
        end else begin
          drops_before_q[q] <= drops_before_q[q] - DROP_COUNT_W'(end_dropped) + DROP_COUNT_W'(new_drop);
        end
      end
    end

    // A further duplicate of this id waits at the ingress while its count is full.
    assign group_drop_full[q] = kept_q[q] ? (drops_after_q[q] == '1) : (drops_before_q[q] == '1);
  end

  // Send or discard the head beat
  logic [NUM_LANES*NUM_QUERIES-1:0] allowed;

  assign allowed = attr_allowed;
  assign send = head_kept && (credit_q[head_lane] != '0) && allowed[{head_lane, head_qid}];
  assign discard = head_dropped;
  assign pop = send || discard;

  // Credits
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[n] <= CREDIT_W'(ATTR_DEPTH);
      end else begin
        credit_q[n] <= credit_q[n] - CREDIT_W'(send && (head_lane == LANE_W'(n))) + CREDIT_W'(attr_free[n]);
      end
    end
  end

  // Spine register
  logic spine_clk;
  logic [NUM_LANES-1:0] valid_q;
  logic [QID_W-1:0] qid_q;
  logic [LOCAL_BEAT_W-1:0] beat_q;
  logic [255:0] data_q;

  pfs_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    qid_q <= head_qid;
    beat_q <= head_beat[LOCAL_BEAT_W-1:0];
    data_q <= head[255:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int n = 0; n < NUM_LANES; n++) begin
        valid_q[n] <= send && (head_lane == LANE_W'(n));
      end
    end
  end

  assign attr_valid = valid_q;
  assign attr_qid = qid_q;
  assign attr_beat = beat_q;
  assign attr_data = data_q;

endmodule
