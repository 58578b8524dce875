// Attribute stream steering.
// Each beat goes to the lane that owns its rows (beat index bits 12 and 11) against that lane's
// attribute credit, and only once the lane holds the beat's query. Beats leave in arrival order
// through one spine register with a valid per lane. The beats of a query whose descriptor was dropped
// are found by their place in descriptor order and discarded here, and so is every beat of a retired id
// outside the group that was kept when it retired. The decision is made for both buffer entries at once
// from flags per id and lane that are formed from registers alone, and the head index picks one.
module pfs_attr_steer
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic buffer_rst_n,
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic [255:0] s_attr_data,
  input  logic [16:0] s_attr_user,
  input  logic s_attr_valid,
  output logic s_attr_ready,

  input  logic group_keep,
  input  logic group_drop,
  input  logic [QID_W-1:0] group_qid,
  input  logic [NUM_QUERIES-1:0] retired,
  output logic [NUM_QUERIES-1:0] group_drop_full,

  input  logic [NUM_LANES-1:0][NUM_QUERIES-1:0] attr_allowed,
  input  logic [NUM_LANES-1:0] attr_free,

  output logic [NUM_LANES-1:0] attr_early,
  output logic [NUM_LANES-1:0] attr_valid,
  output logic [QID_W-1:0] attr_qid,
  output logic [LOCAL_BEAT_W-1:0] attr_beat,
  output logic [255:0] attr_data
);

  localparam int DROP_COUNT_W = 8;
  localparam int CREDIT_W = $clog2(ATTR_DEPTH + 1);

  localparam int DEPTH = 2;

  logic head_valid;
  logic head_index;
  logic head_index_copy;
  logic [DEPTH-1:0][272:0] entries;
  logic [QID_W-1:0] head_qid;
  logic [LOCAL_BEAT_W-1:0] head_beat;
  logic [255:0] head_data;
  logic pop;

  pfs_input_buffer #(
    .WIDTH(273),
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(buffer_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .in_data({s_attr_user, s_attr_data}),
    .in_valid(s_attr_valid),
    .in_ready(s_attr_ready),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_index_copy(head_index_copy),
    .entries(entries),
    .pop(pop)
  );

  // Entry fields
  logic [DEPTH-1:0][QID_W-1:0] entry_qid;
  logic [DEPTH-1:0][LANE_W-1:0] entry_lane;
  logic [DEPTH-1:0] entry_last;

  for (genvar i = 0; i < DEPTH; i++) begin : g_field
    assign entry_qid[i] = entries[i][272:270];
    assign entry_lane[i] = entries[i][256 + BEAT_W -: LANE_W];
    assign entry_last[i] = entries[i][256];
  end

  assign head_qid = entry_qid[head_index];
  assign head_beat = entries[head_index][257 +: LOCAL_BEAT_W];
  assign head_data[127:0] = entries[head_index][127:0];
  assign head_data[255:128] = entries[head_index_copy][255:128];

  // Query groups by id.
  // The attribute beats of one id arrive as the groups of its descriptors in order: groups of dropped
  // descriptors seen before the kept one, the kept one, and dropped ones after it. Only one kept
  // descriptor of an id can wait at a time, because a new one is accepted only after the old result.
  // The ingress reports no group of a retired id, so its counts only run down.
  logic [NUM_QUERIES-1:0] kept_q;
  logic [NUM_QUERIES-1:0] counted_q;
  logic [DROP_COUNT_W-1:0] drops_before_q [NUM_QUERIES];
  logic [DROP_COUNT_W-1:0] drops_after_q [NUM_QUERIES];
  logic [NUM_QUERIES-1:0] end_kept;
  logic [NUM_QUERIES-1:0] end_dropped;

  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_group
    logic new_keep;
    logic new_drop;
    logic [DROP_COUNT_W-1:0] after_added;
    logic [DROP_COUNT_W-1:0] before_held;
    logic [DROP_COUNT_W-1:0] before_ended;
    logic [DROP_COUNT_W-1:0] after_held;
    logic counted_held;
    logic counted_ended;
    logic counted_moved;

    assign new_keep = group_keep && (group_qid == QID_W'(q));
    assign new_drop = group_drop && (group_qid == QID_W'(q));

    // Next counts for each outcome at the head
    // The head decision comes last in the cycle, so every outcome is formed from registers first and the
    // decision only picks one. counted_q keeps drops_before_q != 0 as a register for the same reason.
    assign after_added = drops_after_q[q] + DROP_COUNT_W'(new_drop);
    assign counted_moved = (drops_after_q[q] != '0) || new_drop;

    always_comb begin
      if (kept_q[q]) begin
        before_held = drops_before_q[q];
        before_ended = drops_before_q[q] - DROP_COUNT_W'(1);
        after_held = after_added;
        counted_held = counted_q[q];
        counted_ended = drops_before_q[q] != DROP_COUNT_W'(1);
      end else begin
        before_held = drops_before_q[q] + DROP_COUNT_W'(new_drop);
        before_ended = drops_before_q[q] - DROP_COUNT_W'(1) + DROP_COUNT_W'(new_drop);
        after_held = drops_after_q[q];
        counted_held = counted_q[q] || new_drop;
        counted_ended = (drops_before_q[q] != DROP_COUNT_W'(1)) || new_drop;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept_q[q] <= 1'b0;
        counted_q[q] <= 1'b0;
        drops_before_q[q] <= '0;
        drops_after_q[q] <= '0;
      end else if (end_kept[q]) begin
        kept_q[q] <= 1'b0;
        counted_q[q] <= counted_moved;
        drops_before_q[q] <= after_added;
        drops_after_q[q] <= '0;
      end else begin
        kept_q[q] <= kept_q[q] || new_keep;
        counted_q[q] <= end_dropped[q] ? counted_ended : counted_held;
        drops_before_q[q] <= end_dropped[q] ? before_ended : before_held;
        drops_after_q[q] <= after_held;
      end
    end

    // The next duplicate of this id retires it once 255 dropped groups wait, before and after the kept
    // group together. The group reports come through a register, so a drop arriving now is counted as if
    // it were already in.
    logic [DROP_COUNT_W:0] count;

    assign count = (DROP_COUNT_W + 1)'(drops_before_q[q]) + (DROP_COUNT_W + 1)'(drops_after_q[q]);
    assign group_drop_full[q] = (count == (DROP_COUNT_W + 1)'(2 ** DROP_COUNT_W - 1)) || (new_drop && (count == (DROP_COUNT_W + 1)'(2 ** DROP_COUNT_W - 2)));
  end

  // Credits
  // credit_nonzero_q follows credit_q != 0 as a register. It relies on a lane never returning more credits
  // than it was sent beats.
  logic [CREDIT_W-1:0] credit_q [NUM_LANES];
  logic [NUM_LANES-1:0] credit_nonzero_q;
  logic [NUM_LANES-1:0] send_to;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_credit
    logic [CREDIT_W-1:0] credit_held;
    logic [CREDIT_W-1:0] credit_spent;

    assign credit_held = credit_q[n] + CREDIT_W'(attr_free[n]);
    assign credit_spent = credit_q[n] - CREDIT_W'(1) + CREDIT_W'(attr_free[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[n] <= CREDIT_W'(ATTR_DEPTH);
        credit_nonzero_q[n] <= 1'b1;
      end else begin
        credit_q[n] <= send_to[n] ? credit_spent : credit_held;
        credit_nonzero_q[n] <= attr_free[n] || (send_to[n] ? (credit_q[n] != CREDIT_W'(1)) : credit_nonzero_q[n]);
      end
    end
  end

  // Flags per id and lane
  // Each is a gate or two from registers, so only the entries' query id and lane bits are late in the
  // selects below.
  logic [NUM_QUERIES-1:0] id_dropped;
  logic [NUM_LANES-1:0][NUM_QUERIES-1:0] id_sendable;
  logic [NUM_LANES-1:0][NUM_QUERIES-1:0] id_leaves;

  assign id_dropped = counted_q | (retired & ~kept_q);

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane_flags
    assign id_sendable[n] = kept_q & ~counted_q & attr_allowed[n] & {NUM_QUERIES{credit_nonzero_q[n]}};
    assign id_leaves[n] = id_dropped | id_sendable[n];
  end

  // Send or discard the head beat
  logic [DEPTH-1:0] entry_leaves;
  logic [DEPTH-1:0][NUM_LANES-1:0] entry_send_to;
  logic [DEPTH-1:0][NUM_QUERIES-1:0] entry_ends;
  logic [DEPTH-1:0][NUM_QUERIES-1:0] entry_ends_kept;

  for (genvar i = 0; i < DEPTH; i++) begin : g_decide
    assign entry_leaves[i] = id_leaves[entry_lane[i]][entry_qid[i]];
    for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
      assign entry_send_to[i][n] = (entry_lane[i] == LANE_W'(n)) && id_sendable[n][entry_qid[i]];
    end
    for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_id
      assign entry_ends[i][q] = entry_last[i] && (entry_qid[i] == QID_W'(q));
      assign entry_ends_kept[i][q] = entry_ends[i][q] && id_sendable[entry_lane[i]][q];
    end
  end

  assign pop = head_valid && entry_leaves[head_index];
  assign send_to = head_valid ? entry_send_to[head_index] : '0;

  // Group ends
  // Each id takes its end from its own flags, which already say whether its beat at the head leaves, so the
  // counts do not wait for the head's send and discard.
  assign end_kept = head_valid ? entry_ends_kept[head_index] : '0;
  assign end_dropped = head_valid ? (entry_ends[head_index] & counted_q) : '0;

  // Spine register
  logic spine_clk;
  logic [NUM_LANES-1:0] valid_q;
  logic [QID_W-1:0] qid_q;
  logic [LOCAL_BEAT_W-1:0] beat_q;
  logic [255:0] data_q;

  // The gate opens for any beat at the head, not only one that is sent, so that its enable comes from
  // the buffer's registers. A beat loaded but not sent has no valid and the lanes ignore it.
  pfs_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(head_valid),
    .scan_en(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    qid_q <= head_qid;
    beat_q <= head_beat;
    data_q <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= send_to;
    end
  end

  // Lane of the head beat, a cycle ahead of attr_valid and true whenever a beat is sent. It is decoded
  // from the buffer's registers alone, so that the spine stages can open their gates from a register.
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_early
    assign attr_early[n] = head_valid && (entry_lane[head_index] == LANE_W'(n));
  end

  assign attr_valid = valid_q;
  assign attr_qid = qid_q;
  assign attr_beat = beat_q;
  assign attr_data = data_q;

endmodule
