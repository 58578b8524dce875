// The lane holds two query registers, so that slots of two consecutive queries can be scored
// side by side. Queries are loaded into the registers alternately, and each unit walks them in the
// same order and marks its progress here. The oldest query ends once it is compacted and has no ID
// left to issue and no slot in use, and its register is freed when its end leaves the lane. A query
// whose range misses the lane takes no register and ends as soon as its vector has passed.
module pfs_lane_query
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANE_W-1:0] cfg_lane,
  input  logic dist_valid,
  input  logic [1:0] dist_kind,
  input  logic dist_beat,
  input  logic [511:0] dist_data,
  input  logic predicate_finished,
  input  logic predicate_query,
  input  logic fetch_finished,
  input  logic fetch_query,
  input  logic compaction_finished,
  input  logic compaction_query,
  input  logic [1:0] ids_pending,
  input  logic [1:0] slots_busy,
  input  logic end_accept,
  output logic [1:0] query_loaded,
  output logic [1:0] query_predicated,
  output logic [1:0] query_fetched,
  output logic [1:0][QID_W-1:0] query_id,
  output logic [1:0][ROW_W-GLOBAL_ROW_W-1:0] query_window,
  output logic [1:0][NUM_TESTS-1:0] query_enable,
  output logic [1:0][NUM_TESTS-1:0][31:0] query_mask,
  output logic [1:0][NUM_TESTS-1:0][31:0] query_low,
  output logic [1:0][NUM_TESTS-1:0][31:0] query_high,
  output logic [1:0][LOCAL_ROW_W-1:0] query_first_row,
  output logic [1:0][LOCAL_ROW_W-1:0] query_last_row,
  output logic [1:0][DIMS*8-1:0] query_vector,
  output logic new_query,
  output logic [QID_W-1:0] new_query_id,
  output logic end_request,
  output logic [QID_W-1:0] end_query_id
);

  localparam int WINDOW_W = ROW_W - GLOBAL_ROW_W;

  logic load_query;
  logic end_query;
  logic [1:0] load_select;
  logic [1:0] end_select;
  logic [1:0] query_compacted;
  logic descriptor_beat;
  logic vector_beat;
  logic vector_done;
  logic skipping;
  logic load_vector;
  logic [QID_W-1:0] skip_next_id;
  logic [1:0] skip_valid;
  logic [1:0][QID_W-1:0] skip_id;
  logic skip_end;
  logic skip_pick;
  logic skip_slot;

  assign load_select = load_query ? 2'b10 : 2'b01;
  assign end_select = end_query ? 2'b10 : 2'b01;
  assign descriptor_beat = dist_valid && dist_kind == KIND_DESC;
  assign vector_beat = dist_valid && dist_kind == KIND_QVEC;
  assign vector_done = vector_beat && dist_beat;
  assign load_vector = vector_done && !skipping;

  // Lane part of the scan range
  logic [GLOBAL_ROW_W-1:0] first_row;
  logic [GLOBAL_ROW_W-1:0] last_row;
  logic [LANE_W-1:0] first_lane;
  logic [LANE_W-1:0] last_lane;
  logic lane_empty;
  logic [LOCAL_ROW_W-1:0] lane_first_row;
  logic [LOCAL_ROW_W-1:0] lane_last_row;

  assign first_row = dist_data[DESC_FIRST_LSB +: GLOBAL_ROW_W];
  assign last_row = dist_data[DESC_LAST_LSB +: GLOBAL_ROW_W];
  assign first_lane = first_row[GLOBAL_ROW_W-1 -: LANE_W];
  assign last_lane = last_row[GLOBAL_ROW_W-1 -: LANE_W];
  assign lane_empty = last_row < first_row || first_lane > cfg_lane || last_lane < cfg_lane;
  assign lane_first_row = (first_lane == cfg_lane) ? first_row[LOCAL_ROW_W-1:0] : '0;
  assign lane_last_row = (last_lane == cfg_lane) ? last_row[LOCAL_ROW_W-1:0] : '1;

  assign new_query = descriptor_beat;
  assign new_query_id = dist_data[DESC_QID_LSB +: QID_W];

  // Descriptor and vector registers
  for (genvar q = 0; q < 2; q++) begin : g_query
    logic descriptor_clk;
    logic [1:0] half_clk;
    logic [QID_W-1:0] id;
    logic [WINDOW_W-1:0] window;
    logic [NUM_TESTS-1:0] enable;
    logic [NUM_TESTS-1:0][31:0] mask;
    logic [NUM_TESTS-1:0][31:0] low;
    logic [NUM_TESTS-1:0][31:0] high;
    logic [LOCAL_ROW_W-1:0] first;
    logic [LOCAL_ROW_W-1:0] last;
    logic [1:0][511:0] vector;

    pfs_clock_gate u_descriptor_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(descriptor_beat && !lane_empty && load_select[q]),
      .scan_en(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      id <= dist_data[DESC_QID_LSB +: QID_W];
      window <= dist_data[DESC_WINDOW_LSB +: WINDOW_W];
      enable <= dist_data[DESC_ENABLE_LSB +: NUM_TESTS];
      first <= lane_first_row;
      last <= lane_last_row;
      for (int test = 0; test < NUM_TESTS; test++) begin
        mask[test] <= dist_data[DESC_TEST_LSB + DESC_TEST_STRIDE * test + TEST_MASK_OFS +: 32];
        low[test] <= dist_data[DESC_TEST_LSB + DESC_TEST_STRIDE * test + TEST_LO_OFS +: 32];
        high[test] <= dist_data[DESC_TEST_LSB + DESC_TEST_STRIDE * test + TEST_HI_OFS +: 32];
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      pfs_clock_gate u_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(vector_beat && !skipping && dist_beat == 1'(h) && load_select[q]),
        .scan_en(scan_en),
        .gated_clk(half_clk[h])
      );

      logic [511:0] half;

      always_ff @(posedge half_clk[h]) begin
        half <= dist_data;
      end

      assign vector[h] = half;
    end

    assign query_id[q] = id;
    assign query_window[q] = window;
    assign query_enable[q] = enable;
    assign query_mask[q] = mask;
    assign query_low[q] = low;
    assign query_high[q] = high;
    assign query_first_row[q] = first;
    assign query_last_row[q] = last;
    assign query_vector[q] = vector;
  end

  // Progress of each register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_query <= 1'b0;
      end_query <= 1'b0;
      query_loaded <= '0;
      query_predicated <= '0;
      query_fetched <= '0;
      query_compacted <= '0;
    end else begin
      if (load_vector) begin
        load_query <= !load_query;
      end
      if (end_accept && !skip_end) begin
        end_query <= !end_query;
      end
      for (int q = 0; q < 2; q++) begin
        if (descriptor_beat && !lane_empty && load_select[q]) begin
          query_predicated[q] <= 1'b0;
          query_fetched[q] <= 1'b0;
          query_compacted[q] <= 1'b0;
        end
        if (predicate_finished && predicate_query == 1'(q)) begin
          query_predicated[q] <= 1'b1;
        end
        if (fetch_finished && fetch_query == 1'(q)) begin
          query_fetched[q] <= 1'b1;
        end
        if (compaction_finished && compaction_query == 1'(q)) begin
          query_compacted[q] <= 1'b1;
        end
        if (load_vector && load_select[q]) begin
          query_loaded[q] <= 1'b1;
        end
        if (end_accept && !skip_end && end_select[q]) begin
          query_loaded[q] <= 1'b0;
        end
      end
    end
  end

  // Queries that miss the lane
  // Each one holds a query credit until its end leaves, so at most two wait here.
  assign skip_end = skip_valid != '0;
  assign skip_pick = !skip_valid[0];
  assign skip_slot = skip_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipping <= 1'b0;
      skip_valid <= '0;
    end else begin
      if (descriptor_beat) begin
        skipping <= lane_empty;
      end
      for (int e = 0; e < 2; e++) begin
        if (end_accept && skip_end && skip_pick == 1'(e)) begin
          skip_valid[e] <= 1'b0;
        end
        if (vector_done && skipping && skip_slot == 1'(e)) begin
          skip_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_beat) begin
      skip_next_id <= new_query_id;
    end
    for (int e = 0; e < 2; e++) begin
      if (vector_done && skipping && skip_slot == 1'(e)) begin
        skip_id[e] <= skip_next_id;
      end
    end
  end

  // Query ends, skipped queries first
  assign end_request = skip_end || (query_loaded[end_query] && query_compacted[end_query] && !ids_pending[end_query] && !slots_busy[end_query]);
  assign end_query_id = skip_end ? skip_id[skip_pick] : query_id[end_query];

  // The top sends a query only against a free register
  assert property (@(posedge clk) disable iff (!rst_n) !(descriptor_beat && !lane_empty && query_loaded[load_query]));
  assert property (@(posedge clk) disable iff (!rst_n) !(vector_done && skipping && skip_valid == 2'b11));

endmodule
