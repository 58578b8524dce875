// West vector stream ingress.
// Beats wait in the input buffer. Query beats are written into the query buffer as two 256-bit rows,
// returns are sent to their lanes against the landing credits counted here, and beats of kind 3 or of a
// descriptor whose id was outstanding or retired at its transfer are dropped and counted. Every descriptor
// with a non-empty range is reported to the attribute steering when it is judged, and the steering keeps or
// drops its attribute beats to match.
// A return may pass held beats of other lanes, so that one lane's full landing FIFO does not hold up
// the others, and every report leaves through a register, since the units that take them are spread
// over the west column and the spine.
module pfs_ingress
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic buffer_rst_n,
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic [511:0] s_vec_tdata,
  input  logic [9:0] s_vec_tuser,
  input  logic s_vec_tlast,
  input  logic s_vec_tvalid,
  output logic s_vec_tready,

  input  logic [NUM_QUERIES-1:0] status,
  output logic status_set,
  output logic [QID_W-1:0] status_set_qid,
  output logic err_query_inc,
  output logic err_kind_inc,
  output logic start_valid,
  output logic [QID_W-1:0] start_qid,

  output logic group_keep,
  output logic group_drop,
  output logic [QID_W-1:0] group_qid,
  output logic [NUM_QUERIES-1:0] retired,
  input  logic [NUM_QUERIES-1:0] group_drop_full,

  output logic write_request,
  output logic [5:0] write_row,
  output logic [255:0] write_data,
  input  logic write_grant,
  output logic query_done,
  output logic [QID_W-1:0] query_done_qid,
  output logic [NUM_LANES-1:0] query_done_miss,

  input  logic [NUM_LANES-1:0] land_free,
  output logic return_ready,
  output logic [LANE_W-1:0] return_lane,
  output logic [SLOT_W-1:0] return_slot,
  output logic return_beat,
  output logic [511:0] return_data,
  input  logic return_take
);

  localparam int DEPTH = 8;
  localparam int LAND_CREDIT_W = $clog2(LANDING_DEPTH + 1);
  localparam int LAND_PREFERRED_AT = LANDING_DEPTH / 2;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] fresh;
  logic captured;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0][522:0] entries;
  logic [DEPTH-1:0] pop;
  logic [1:0] pop_count;

  pfs_vector_buffer #(
    .WIDTH(523),
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(buffer_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .in_data({s_vec_tlast, s_vec_tuser, s_vec_tdata}),
    .in_valid(s_vec_tvalid),
    .in_ready(s_vec_tready),
    .valid(valid),
    .held(held),
    .fresh(fresh),
    .captured(captured),
    .written(written),
    .older(older),
    .entries(entries),
    .pop(pop),
    .pop_count(pop_count)
  );

  // Oldest member of a set of entries
  function automatic logic [DEPTH-1:0] oldest(logic [DEPTH-1:0] set);
    logic [DEPTH-1:0] result;

    for (int i = 0; i < DEPTH; i++) begin
      result[i] = set[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (set[j] && older[j][i]) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // Entry decode
  logic [DEPTH-1:0] entry_return;
  logic [DEPTH-1:0] entry_descriptor;
  logic [DEPTH-1:0] entry_vector;
  logic [DEPTH-1:0] entry_reserved;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0][LANE_W-1:0] entry_lane;
  logic [DEPTH-1:0] entry_outstanding;
  logic [DEPTH-1:0] entry_retired;
  logic [DEPTH-1:0] entry_drop_full;
  logic [DEPTH-1:0] entry_range_used;
  logic [DEPTH-1:0][NUM_LANES-1:0] entry_lane_miss;
  logic [NUM_QUERIES-1:0] retired_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_decode
    logic [QID_W-1:0] qid;

    assign qid = entries[i][DESC_QID_LSB +: QID_W];
    assign entry_return[i] = entries[i][521:520] == KIND_RETURN;
    assign entry_descriptor[i] = entries[i][521:520] == KIND_DESC;
    assign entry_vector[i] = entries[i][521:520] == KIND_QVEC;
    assign entry_reserved[i] = entries[i][521:520] == KIND_RESERVED;
    assign entry_last[i] = entries[i][522];
    assign entry_lane[i] = entries[i][519:518];
    assign entry_outstanding[i] = status[qid];
    assign entry_retired[i] = retired_q[qid];
    assign entry_drop_full[i] = group_drop_full[qid];
    assign entry_range_used[i] = entries[i][DESC_LAST_LSB +: GLOBAL_ROW_W] >= entries[i][DESC_FIRST_LSB +: GLOBAL_ROW_W];

    // Lanes whose rows the scan range misses, by the rule each lane applies to the descriptor
    for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
      logic [LANE_W-1:0] first_lane;
      logic [LANE_W-1:0] last_lane;

      assign first_lane = entries[i][DESC_FIRST_LSB + GLOBAL_ROW_W - 1 -: LANE_W];
      assign last_lane = entries[i][DESC_LAST_LSB + GLOBAL_ROW_W - 1 -: LANE_W];
      assign entry_lane_miss[i][n] = !entry_range_used[i] || (first_lane > LANE_W'(n)) || (last_lane < LANE_W'(n));
    end
  end

  // Duplicate check at transfer
  // A descriptor is judged in the cycle after the edge that takes it, against STATUS, which already
  // holds every id accepted earlier, including those still queued here. The verdict stays with the
  // entry until the query path reaches it.
  logic [DEPTH-1:0] duplicate_q;
  logic [DEPTH-1:0] entry_duplicate;
  logic [DEPTH-1:0] fresh_descriptor;
  logic [DEPTH-1:0] fresh_legal;
  logic [DEPTH-1:0] fresh_counted;
  logic [DEPTH-1:0] fresh_retire;

  assign fresh_descriptor = fresh & entry_descriptor;
  assign fresh_legal = fresh_descriptor & ~entry_outstanding & ~entry_retired;
  assign entry_duplicate = (fresh & (entry_outstanding | entry_retired)) | (~fresh & duplicate_q);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fresh[i]) begin
        duplicate_q[i] <= entry_outstanding[i] || entry_retired[i];
      end
    end
  end

  always_comb begin
    status_set_qid = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (written[i]) begin
        status_set_qid = status_set_qid | entries[i][DESC_QID_LSB +: QID_W];
      end
    end
  end

  assign status_set = fresh_legal != '0;

  // Retired ids
  // A duplicate that finds 255 dropped groups of its id waiting for attribute beats retires the id, and
  // from then on every descriptor of that id is judged a duplicate. It needs no count, so s_vec_tready never
  // waits on one. Only a core reset brings the id back.
  assign fresh_counted = fresh_descriptor & entry_outstanding & ~entry_retired & ~entry_drop_full;
  assign fresh_retire = fresh_descriptor & entry_outstanding & ~entry_retired & entry_drop_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_q <= '0;
    end else if (fresh_retire != '0) begin
      retired_q[status_set_qid] <= 1'b1;
    end
  end

  assign retired = retired_q;

  // Packet starts
  // Each entry keeps whether the beat before it closed a packet, since returns of other lanes may
  // leave between them. A beat of kind 3 belongs to no packet.
  logic [DEPTH-1:0] first_q;
  logic after_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last_q <= 1'b1;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (fresh[i] && entries[i][521:520] != KIND_RESERVED) begin
          after_last_q <= entry_last[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fresh[i]) begin
        first_q[i] <= after_last_q;
      end
    end
  end

  // Landing credits
  // A beat sent in cycle X reaches the lane's input register in cycle X + 2, and a credit that the lane
  // decides in cycle X counts here from cycle X + 3, which is the 5-cycle loop that the lane's early
  // credits allow for.
  logic [LAND_CREDIT_W-1:0] land_credit_q [NUM_LANES];
  logic [NUM_LANES-1:0] land_ready;
  logic [NUM_LANES-1:0] land_preferred;
  logic [NUM_LANES-1:0][1:0] land_ready_next;
  logic [NUM_LANES-1:0][1:0] land_preferred_next;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_credit
    logic [LAND_CREDIT_W-1:0] kept;
    logic [LAND_CREDIT_W-1:0] spent;
    logic send;

    assign kept = land_credit_q[n] + LAND_CREDIT_W'(land_free[n]);
    assign spent = kept - LAND_CREDIT_W'(1);
    assign send = return_take && (return_lane == LANE_W'(n));
    assign land_ready[n] = land_credit_q[n] != '0;
    assign land_preferred[n] = land_credit_q[n] >= LAND_CREDIT_W'(LAND_PREFERRED_AT);

    // Next cycle's view of the lane, without and with a send this cycle
    // The flags compare the counter itself, since an adder in front of them would lengthen the pick.
    assign land_ready_next[n][0] = land_credit_q[n] != '0 || land_free[n];
    assign land_ready_next[n][1] = land_credit_q[n] > LAND_CREDIT_W'(1) || (land_credit_q[n] == LAND_CREDIT_W'(1) && land_free[n]);
    assign land_preferred_next[n][0] = land_credit_q[n] >= LAND_CREDIT_W'(LAND_PREFERRED_AT)
                                       || (land_credit_q[n] == LAND_CREDIT_W'(LAND_PREFERRED_AT - 1) && land_free[n]);
    assign land_preferred_next[n][1] = land_credit_q[n] > LAND_CREDIT_W'(LAND_PREFERRED_AT)
                                       || (land_credit_q[n] == LAND_CREDIT_W'(LAND_PREFERRED_AT) && land_free[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        land_credit_q[n] <= LAND_CREDIT_W'(LANDING_DEPTH);
      end else begin
        land_credit_q[n] <= send ? spent : kept;
      end
    end
  end

  // Returns held by lane, and the beat captured at the last edge
  logic [NUM_LANES-1:0] lane_held;
  logic captured_return;
  logic [LANE_W-1:0] captured_lane;
  logic captured_allowed;
  logic captured_first;

  always_comb begin
    lane_held = '0;
    captured_return = 1'b0;
    captured_lane = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (held[i] && entry_return[i]) begin
        lane_held[entry_lane[i]] = 1'b1;
      end
      if (written[i]) begin
        captured_return = captured_return | entry_return[i];
        captured_lane = captured_lane | entry_lane[i];
      end
    end
  end

  assign captured_allowed = captured && captured_return && !lane_held[captured_lane] && land_ready[captured_lane];
  assign captured_first = captured_allowed && land_preferred[captured_lane];

  // Picks
  // Query and dropped beats are taken in order, oldest first, and returns in order within each lane,
  // so neither waits for the other. Each pick register names a held entry, chosen in the previous
  // cycle, so that the wide selects below come from registers. A beat captured at the last edge is
  // taken at once when nothing of its kind is held ahead of it, which keeps the vector latency, and a
  // captured return also goes ahead of the picked one when its lane has half its credits or more.
  logic [DEPTH-1:0] query_pick_q;
  logic query_pick_valid_q;
  logic [DEPTH-1:0] return_pick_q;
  logic return_pick_valid_q;
  logic [LANE_W-1:0] return_pick_lane_q;
  logic use_pick;
  logic [DEPTH-1:0] query_work;
  logic [DEPTH-1:0] return_work;
  logic query_valid;
  logic return_valid;

  assign use_pick = return_pick_valid_q && !captured_first;
  assign query_work = query_pick_valid_q ? query_pick_q : (fresh & ~entry_return);
  assign query_valid = query_work != '0;
  assign return_work = use_pick ? return_pick_q : (captured_allowed ? written : '0);
  assign return_valid = use_pick || captured_allowed;

  // Entry selects
  // The captured entry is selected by the write register alone, and only the choice between it and a
  // pick waits for the late decisions.
  logic [522:0] captured_entry;
  logic [522:0] query_picked;
  logic [522:0] return_picked;
  logic [522:0] query_entry;
  logic [522:0] return_entry;

  always_comb begin
    captured_entry = '0;
    query_picked = '0;
    return_picked = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (written[i]) begin
        captured_entry = captured_entry | entries[i];
      end
      if (query_pick_q[i]) begin
        query_picked = query_picked | entries[i];
      end
      if (return_pick_q[i]) begin
        return_picked = return_picked | entries[i];
      end
    end
  end

  assign query_entry = query_pick_valid_q ? query_picked : captured_entry;
  assign return_entry = use_pick ? return_picked : captured_entry;

  // Query and dropped beats
  logic [511:0] head_data;
  logic head_last;
  logic [QID_W-1:0] head_qid;
  logic pop_head;

  logic [1:0] position_q;
  logic query_open_q;
  logic discard_q;
  logic [QID_W-1:0] query_qid_q;
  logic [NUM_LANES-1:0] query_miss_q;
  logic write_step_q;

  logic is_descriptor;
  logic is_vector;
  logic drop_kind;
  logic duplicate;
  logic drop_duplicate;
  logic accept;
  logic drop_vector;
  logic write_beat;
  logic [QID_W-1:0] write_qid;
  logic [1:0] write_index;

  assign head_data = query_entry[511:0];
  assign head_last = (entry_last & query_work) != '0;
  assign head_qid = query_entry[DESC_QID_LSB +: QID_W];

  assign is_descriptor = (query_work & entry_descriptor) != '0;
  assign is_vector = (query_work & entry_vector) != '0;

  assign drop_kind = (query_work & entry_reserved) != '0;
  assign duplicate = is_descriptor && ((entry_duplicate & query_work) != '0);
  assign drop_duplicate = duplicate;
  assign drop_vector = is_vector && (discard_q || !query_open_q || (position_q == 2'd0) || (position_q == 2'd3));

  // Query beats go to rows 8q to 8q+5, two rows per beat
  assign write_beat = (is_descriptor && !duplicate) || (is_vector && !drop_vector);
  assign write_qid = is_descriptor ? head_qid : query_qid_q;
  assign write_index = is_descriptor ? 2'd0 : position_q;

  assign write_request = write_beat;
  assign write_row = {write_qid, write_index, write_step_q};
  assign write_data = write_step_q ? head_data[511:256] : head_data[255:0];

  assign pop_head = drop_kind || drop_duplicate || drop_vector || (write_beat && write_grant && write_step_q);

  // Returns
  assign return_ready = return_valid;
  assign return_lane = use_pick ? return_pick_lane_q : captured_lane;
  assign return_slot = return_entry[517:512];
  assign return_beat = use_pick ? ((first_q & return_pick_q) == '0) : !after_last_q;
  assign return_data = return_entry[511:0];

  assign pop = (pop_head ? query_work : '0) | (return_take ? return_work : '0);
  assign pop_count = 2'(pop_head) + 2'(return_take);

  // Next picks
  // The return pick is formed for both outcomes of the late take and chosen by it. Lanes with at least
  // half their landing credits go first, which keeps a lane's landing FIFO below the level at which its
  // bank reads wait, and the oldest return goes first within each group. Returns of one lane always
  // fall in the same group, so the oldest pick also keeps each lane's order.
  logic [DEPTH-1:0] remain;
  logic [DEPTH-1:0] query_next;
  logic [1:0][DEPTH-1:0] return_next;
  logic [1:0][LANE_W-1:0] return_next_lane;

  assign remain = valid & ~(pop_head ? query_work : '0);
  assign query_next = oldest(remain & ~entry_return);

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      logic [DEPTH-1:0] left;
      logic [DEPTH-1:0] eligible;
      logic [DEPTH-1:0] preferred;

      left = (outcome == 1) ? (valid & ~return_work) : valid;
      for (int i = 0; i < DEPTH; i++) begin
        logic spend;

        spend = (outcome == 1) && (return_lane == entry_lane[i]);
        eligible[i] = left[i] && entry_return[i] && land_ready_next[entry_lane[i]][spend];
        preferred[i] = eligible[i] && land_preferred_next[entry_lane[i]][spend];
      end
      return_next[outcome] = (preferred != '0) ? oldest(preferred) : oldest(eligible);
      return_next_lane[outcome] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (return_next[outcome][i]) begin
          return_next_lane[outcome] = return_next_lane[outcome] | entry_lane[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pick_valid_q <= 1'b0;
      return_pick_valid_q <= 1'b0;
    end else begin
      query_pick_valid_q <= query_next != '0;
      return_pick_valid_q <= return_next[return_take] != '0;
    end
  end

  always_ff @(posedge clk) begin
    query_pick_q <= query_next;
    return_pick_q <= return_next[return_take];
    return_pick_lane_q <= return_next_lane[return_take];
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 2'd0;
      query_open_q <= 1'b0;
      discard_q <= 1'b0;
      query_qid_q <= '0;
      write_step_q <= 1'b0;
    end else begin
      if (write_beat && write_grant) begin
        write_step_q <= !write_step_q;
      end

      if (pop_head && !drop_kind) begin
        if (head_last) begin
          position_q <= 2'd0;
        end else if (is_descriptor) begin
          position_q <= 2'd1;
        end else if (position_q != 2'd3) begin
          position_q <= position_q + 2'd1;
        end
      end

      if (drop_duplicate) begin
        discard_q <= !head_last;
        query_open_q <= 1'b0;
      end else if (pop_head && head_last && !drop_kind) begin
        discard_q <= 1'b0;
      end

      if (accept) begin
        query_open_q <= !head_last;
        query_qid_q <= head_qid;
      end else if (pop_head && head_last && !drop_kind) begin
        query_open_q <= 1'b0;
      end
    end
  end

  // Acceptance
  logic [NUM_LANES-1:0] query_miss;

  assign accept = is_descriptor && !duplicate && write_grant && !write_step_q;

  always_comb begin
    query_miss = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (query_work[i]) begin
        query_miss = query_miss | entry_lane_miss[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      query_miss_q <= query_miss;
    end
  end

  // Reports to the steering, the error counters, the distribution and the merge unit
  // They leave a cycle after the transfer judgement or the head decision. The steering counts a drop still
  // in this register when it reports an id as full, and every other consumer only acts a cycle later.
  logic group_keep_q;
  logic group_drop_q;
  logic [QID_W-1:0] group_qid_q;
  logic [QID_W-1:0] start_qid_q;
  logic err_query_q;
  logic err_kind_q;
  logic query_done_q;
  logic [QID_W-1:0] query_done_qid_q;
  logic [NUM_LANES-1:0] query_done_miss_q;
  logic start_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_keep_q <= 1'b0;
      group_drop_q <= 1'b0;
      err_query_q <= 1'b0;
      err_kind_q <= 1'b0;
      query_done_q <= 1'b0;
      start_valid_q <= 1'b0;
    end else begin
      group_keep_q <= (fresh_legal & entry_range_used) != '0;
      group_drop_q <= (fresh_counted & entry_range_used) != '0;
      err_query_q <= drop_duplicate;
      err_kind_q <= drop_kind;
      query_done_q <= is_vector && !drop_vector && (position_q == 2'd2) && write_grant && write_step_q;
      start_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    group_qid_q <= status_set_qid;
    start_qid_q <= head_qid;
    query_done_qid_q <= query_qid_q;
    query_done_miss_q <= query_miss_q;
  end

  assign group_keep = group_keep_q;
  assign group_drop = group_drop_q;
  assign group_qid = group_qid_q;
  assign err_query_inc = err_query_q;
  assign err_kind_inc = err_kind_q;
  assign query_done = query_done_q;
  assign query_done_qid = query_done_qid_q;
  assign query_done_miss = query_done_miss_q;
  assign start_valid = start_valid_q;
  assign start_qid = start_qid_q;

  // Top share of the vector latency
  // A return taken at the last edge, with no return of its lane held and half or more of its lane's
  // landing credits left, is offered to the bus in this cycle.
  logic [DEPTH-1:0] quiet_return;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      quiet_return[i] = fresh[i] && entry_return[i] && land_credit_q[entry_lane[i]] >= LAND_CREDIT_W'(LANDING_DEPTH / 2);
      for (int j = 0; j < DEPTH; j++) begin
        if (held[j] && entry_return[j] && entry_lane[j] == entry_lane[i]) begin
          quiet_return[i] = 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) quiet_return == '0 || (return_ready && return_work == quiet_return));

  // A return leaves only as the oldest return of its lane
  logic overtaking;

  always_comb begin
    overtaking = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (return_work[i] && valid[j] && entry_return[j] && older[j][i] && entry_lane[j] == entry_lane[i]) begin
          overtaking = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(return_take && overtaking));

endmodule
