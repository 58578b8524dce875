// Distribution bus from the west column to the four lanes.
// Each cycle the bus carries either a gather return that the ingress offers, already checked against
// its lane's landing credit, or the staged query beat to every lane whose next beat it is. Queries go to
// every lane in descriptor order. A lane gets a descriptor against a free query register, or, when the
// query's range misses its rows, against one of its two places for such queries, so that a query one lane
// works on reaches the others together with it. The bus ends in one spine register in the middle of the
// spine with a valid bit per lane, and each lane's input register is the second stage.
module pfs_distribution
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic return_ready,
  input  logic [LANE_W-1:0] return_lane,
  input  logic [SLOT_W-1:0] return_slot,
  input  logic return_beat,
  input  logic [511:0] return_data,
  output logic return_take,

  input  logic query_done,
  input  logic [QID_W-1:0] query_done_qid,
  input  logic [NUM_LANES-1:0] query_done_miss,

  output logic read_request,
  output logic [4:0] read_pair,
  output logic [5:0] read_tag,
  input  logic read_grant,
  input  logic staging_valid,
  input  logic [5:0] staging_tag,
  input  logic [511:0] staging_data,
  output logic staging_take,

  input  logic [NUM_LANES-1:0] query_free,
  input  logic [NUM_LANES-1:0] end_valid,
  input  logic [NUM_LANES-1:0][QID_W-1:0] end_qid,
  output logic [NUM_LANES-1:0][NUM_QUERIES-1:0] attr_allowed,

  output logic [NUM_LANES-1:0] dist_valid,
  output logic [1:0] dist_kind,
  output logic dist_beat,
  output logic [SLOT_W-1:0] dist_slot,
  output logic [511:0] dist_data
);

  // A staged query beat that has lost the bus to returns three cycles in a row takes the next one, so it
  // waits at most four cycles and returns keep at least three bus cycles in four.
  localparam logic [1:0] QUERY_WAIT_LIMIT = 2'd3;
  localparam int QUERY_CREDIT_W = $clog2(QUERY_REGS + 1);

  // A lane keeps up to two queries that miss its rows apart from its query registers, each until its end
  // leaves the lane.
  localparam int SKIP_SLOTS = 2;
  localparam int SKIP_CREDIT_W = $clog2(SKIP_SLOTS + 1);

  logic [QID_W-1:0] order_qid_q [NUM_QUERIES];
  logic [NUM_LANES-1:0] order_miss_q [NUM_QUERIES];
  logic [3:0] tail_q;
  logic [3:0] pointer_q [NUM_LANES];
  logic [1:0] beat_q [NUM_LANES];
  logic [QUERY_CREDIT_W-1:0] query_credit_q [NUM_LANES];
  logic [SKIP_CREDIT_W-1:0] skip_credit_q [NUM_LANES];
  logic [NUM_QUERIES-1:0] delivered_q [NUM_LANES];
  logic [NUM_QUERIES-1:0] skipped_q [NUM_LANES];
  logic [LANE_W-1:0] round_robin_q;
  logic [1:0] wait_q;

  // Order of accepted queries
  always_ff @(posedge clk) begin
    if (query_done) begin
      order_qid_q[tail_q[2:0]] <= query_done_qid;
      order_miss_q[tail_q[2:0]] <= query_done_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (query_done) begin
      tail_q <= tail_q + 4'd1;
    end
  end

  // Next query beat of each lane
  logic [NUM_LANES-1:0] pending;
  logic [NUM_LANES-1:0] current_miss;
  logic [NUM_LANES-1:0] credit_ready;
  logic [QID_W-1:0] current_qid [NUM_LANES];

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_pending
    logic [NUM_LANES-1:0] miss;

    assign current_qid[n] = order_qid_q[pointer_q[n][2:0]];
    assign miss = order_miss_q[pointer_q[n][2:0]];
    assign current_miss[n] = miss[n];
    assign credit_ready[n] = current_miss[n] ? (skip_credit_q[n] != '0) : (query_credit_q[n] != '0);
    assign pending[n] = (pointer_q[n] != tail_q) && ((beat_q[n] != 2'd0) || credit_ready[n]);
  end

  // Read the next beat of one pending lane, taking lanes in turn
  logic [LANE_W-1:0] chosen;
  logic chosen_valid;

  always_comb begin
    chosen = round_robin_q;
    chosen_valid = 1'b0;
    for (int step = NUM_LANES - 1; step >= 0; step--) begin
      if (pending[round_robin_q + LANE_W'(step)]) begin
        chosen = round_robin_q + LANE_W'(step);
        chosen_valid = 1'b1;
      end
    end
  end

  assign read_request = chosen_valid;
  assign read_pair = {current_qid[chosen], beat_q[chosen]};
  assign read_tag = {pointer_q[chosen], beat_q[chosen]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end else if (read_grant) begin
      round_robin_q <= chosen + LANE_W'(1);
    end
  end

  // Lanes that take the staged beat
  logic [3:0] staged_pointer;
  logic [1:0] staged_beat;
  logic [NUM_LANES-1:0] staged_match;

  assign staged_pointer = staging_tag[5:2];
  assign staged_beat = staging_tag[1:0];

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_match
    assign staged_match[n] = (pointer_q[n] == staged_pointer) && (beat_q[n] == staged_beat) && ((staged_beat != 2'd0) || credit_ready[n]);
  end

  // Bus arbitration, returns first
  logic stage_ready;
  logic use_stage;
  logic use_return;

  assign stage_ready = staging_valid && (staged_match != '0);
  assign use_stage = stage_ready && (!return_ready || (wait_q == QUERY_WAIT_LIMIT));
  assign use_return = return_ready && !use_stage;

  assign return_take = use_return;
  assign staging_take = use_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (stage_ready && !use_stage) begin
      wait_q <= wait_q + 2'd1;
    end else begin
      wait_q <= '0;
    end
  end

  // Lane state
  logic [NUM_LANES-1:0] load;
  logic [QID_W-1:0] staged_qid;

  assign staged_qid = order_qid_q[staged_pointer[2:0]];

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    logic deliver;
    logic take_register;
    logic take_skip;
    logic free_skip;

    assign deliver = use_stage && staged_match[n];
    assign load[n] = deliver || (use_return && (return_lane == LANE_W'(n)));

    // Query credits
    // A lane returns both kinds of credit the same way, in the cycle its end of the query leaves it, so the
    // end's id tells which kind comes back.
    assign take_register = deliver && (staged_beat == 2'd0) && !current_miss[n];
    assign take_skip = deliver && (staged_beat == 2'd0) && current_miss[n];
    assign free_skip = query_free[n] && skipped_q[n][end_qid[n]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q[n] <= '0;
        beat_q[n] <= 2'd0;
        query_credit_q[n] <= QUERY_CREDIT_W'(QUERY_REGS);
        skip_credit_q[n] <= SKIP_CREDIT_W'(SKIP_SLOTS);
        delivered_q[n] <= '0;
        skipped_q[n] <= '0;
      end else begin
        if (deliver) begin
          if (beat_q[n] == 2'd2) begin
            beat_q[n] <= 2'd0;
            pointer_q[n] <= pointer_q[n] + 4'd1;
          end else begin
            beat_q[n] <= beat_q[n] + 2'd1;
          end
        end

        query_credit_q[n] <= query_credit_q[n] - QUERY_CREDIT_W'(take_register) + QUERY_CREDIT_W'(query_free[n] && !free_skip);
        skip_credit_q[n] <= skip_credit_q[n] - SKIP_CREDIT_W'(take_skip) + SKIP_CREDIT_W'(free_skip);

        for (int q = 0; q < NUM_QUERIES; q++) begin
          if (deliver && (staged_beat == 2'd0) && (staged_qid == QID_W'(q))) begin
            delivered_q[n][q] <= 1'b1;
            skipped_q[n][q] <= current_miss[n];
          end else if (end_valid[n] && (end_qid[n] == QID_W'(q))) begin
            delivered_q[n][q] <= 1'b0;
            skipped_q[n][q] <= 1'b0;
          end
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) query_free[n] == end_valid[n]);

    // An attribute beat waits until the lane holds its query's whole vector.
    // The permission goes to the west column through a register. It is withdrawn only when the lane has
    // ended the query, after the last beat of that query has left, so its late fall never lets a beat by.
    logic [NUM_QUERIES-1:0] allowed_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allowed_q <= '0;
      end else begin
        for (int q = 0; q < NUM_QUERIES; q++) begin
          allowed_q[q] <= delivered_q[n][q] && !((beat_q[n] != 2'd0) && (current_qid[n] == QID_W'(q)));
        end
      end
    end

    assign attr_allowed[n] = allowed_q;
  end

  // Bus onto the spine registers
  logic [1:0] bus_kind;
  logic bus_beat;
  logic [SLOT_W-1:0] bus_slot;
  logic [511:0] bus_data;

  assign bus_kind = use_stage ? ((staged_beat == 2'd0) ? KIND_DESC : KIND_QVEC) : KIND_RETURN;
  assign bus_beat = use_stage ? (staged_beat == 2'd2) : return_beat;
  assign bus_slot = use_stage ? '0 : return_slot;
  assign bus_data = use_stage ? staging_data : return_data;

  // Shared spine register
  logic spine_clk;
  logic [NUM_LANES-1:0] valid_q;
  logic [1:0] kind_q;
  logic beat_bit_q;
  logic [SLOT_W-1:0] slot_q;
  logic [511:0] data_q;

  pfs_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load != '0),
    .scan_en(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    kind_q <= bus_kind;
    beat_bit_q <= bus_beat;
    slot_q <= bus_slot;
    data_q <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= load;
    end
  end

  assign dist_valid = valid_q;
  assign dist_kind = kind_q;
  assign dist_beat = beat_bit_q;
  assign dist_slot = slot_q;
  assign dist_data = data_q;

endmodule
