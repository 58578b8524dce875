// The lane partition scans its own 16K rows for each query and scores the surviving rows by
// exact distance. The predicate writes pass bits into the bitmap, the compactor turns them into row
// IDs, and the issuer sends a gather request for each. Returns land in the tile buffer, and the
// distance unit reads them against one of the two query registers. Every input is registered here
// before any logic and every output leaves from a register, leaving most of each cycle to the top's
// spine wiring.
//
// Unloaded latency, counted from the second return beat in the input register (cycle 0):
//   cycle 1       beat in the landing FIFO, slot in the ready queue
//   cycles 2-9    eight word reads, one per cycle
//   cycle 10      SRAM output of the last word
//   cycle 11      bank data register
//   cycle 12      difference magnitude
//   cycle 13      square
//   cycle 14      carry-save tree, then accumulate and compare
//   cycle 15      cand_valid
// With DSQ_LANES = 8 the reads take 16 cycles and every later step moves by 8.
module pfs_lane
  import pfs_pkg::*;
#(
  parameter int DSQ_LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic dist_valid,
  input  logic [1:0] dist_kind,
  input  logic dist_beat,
  input  logic [5:0] dist_slot,
  input  logic [511:0] dist_data,
  output logic dist_land_free,
  output logic dist_query_free,
  input  logic attr_valid,
  // The query id is not read, since beats arrive in query order.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] attr_qid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] attr_beat,
  input  logic [255:0] attr_data,
  output logic attr_free,
  output logic gather_valid,
  output logic [5:0] gather_slot,
  output logic [31:0] gather_row,
  input  logic gather_free,
  output logic cand_valid,
  output logic cand_end,
  output logic [2:0] cand_qid,
  output logic [31:0] cand_row,
  output logic [22:0] cand_dist,
  input  logic cand_free,
  input  logic thr_valid,
  input  logic [2:0] thr_qid,
  input  logic [23:0] thr_value,
  input  logic [1:0] cfg_lane,
  input  logic [2:0] stat_sel,
  output logic [31:0] stat_value,
  input  logic scan_en,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out
);

  localparam int ITEMS = 128 / DSQ_LANES;
  localparam int INDEX_W = $clog2(ITEMS);

  assign scan_out = '0;

  // Boundary registers
  logic lane_rst_n;
  logic dist_clk;
  logic attr_clk;
  logic dist_valid_q;
  logic [1:0] dist_kind_q;
  logic dist_beat_q;
  logic [SLOT_W-1:0] dist_slot_q;
  logic [511:0] dist_data_q;
  logic attr_valid_q;
  logic [LOCAL_BEAT_W-1:0] attr_beat_q;
  logic [255:0] attr_data_q;
  logic gather_free_q;
  logic cand_free_q;
  logic thr_valid_q;
  logic [QID_W-1:0] thr_qid_q;
  logic [THR_W-1:0] thr_value_q;
  logic [LANE_W-1:0] cfg_lane_q;
  logic [STAT_SEL_W-1:0] stat_sel_q;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // These gates take their enable straight from the port and must be placed near the south pins.
  pfs_clock_gate u_dist_gate (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(dist_valid),
    .scan_en(scan_en),
    .gated_clk(dist_clk)
  );

  pfs_clock_gate u_attr_gate (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(attr_valid),
    .scan_en(scan_en),
    .gated_clk(attr_clk)
  );

  always_ff @(posedge dist_clk) begin
    dist_data_q <= dist_data;
  end

  always_ff @(posedge attr_clk) begin
    attr_beat_q <= attr_beat;
    attr_data_q <= attr_data;
  end

  // The valid registers are reset by the pin itself. A transfer in the first cycle after release then
  // reaches the logic in the cycle that lane_rst_n releases it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid_q <= 1'b0;
      attr_valid_q <= 1'b0;
      gather_free_q <= 1'b0;
      cand_free_q <= 1'b0;
      thr_valid_q <= 1'b0;
    end else begin
      dist_valid_q <= dist_valid;
      attr_valid_q <= attr_valid;
      gather_free_q <= gather_free;
      cand_free_q <= cand_free;
      thr_valid_q <= thr_valid;
    end
  end

  always_ff @(posedge clk) begin
    dist_kind_q <= dist_kind;
    dist_beat_q <= dist_beat;
    dist_slot_q <= dist_slot;
    thr_qid_q <= thr_qid;
    thr_value_q <= thr_value;
    cfg_lane_q <= cfg_lane;
    stat_sel_q <= stat_sel;
  end

  // Query registers
  logic [1:0] query_loaded;
  logic [1:0] query_predicated;
  logic [1:0] query_fetched;
  logic [1:0][QID_W-1:0] query_id;
  logic [1:0][ROW_W-GLOBAL_ROW_W-1:0] query_window;
  logic [1:0][NUM_TESTS-1:0] query_enable;
  logic [1:0][NUM_TESTS-1:0][31:0] query_mask;
  logic [1:0][NUM_TESTS-1:0][31:0] query_low;
  logic [1:0][NUM_TESTS-1:0][31:0] query_high;
  logic [1:0][LOCAL_ROW_W-1:0] query_first_row;
  logic [1:0][LOCAL_ROW_W-1:0] query_last_row;
  logic [1:0][DIMS*8-1:0] query_vector;
  logic new_query;
  logic [QID_W-1:0] new_query_id;
  logic end_request;
  logic [QID_W-1:0] end_query_id;
  logic end_accept;
  logic predicate_finished;
  logic predicate_query;
  logic fetching;
  logic fetch_query;
  logic [7:0] fetch_word;
  logic fetch_finished;
  logic [1:0] ids_pending;
  logic [1:0] slots_busy;
  logic id_write;
  logic [ROW_W-1:0] id_value;
  logic id_close;
  logic id_end;
  logic id_query;

  pfs_lane_query u_query (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .cfg_lane(cfg_lane_q),
    .dist_valid(dist_valid_q),
    .dist_kind(dist_kind_q),
    .dist_beat(dist_beat_q),
    .dist_data(dist_data_q),
    .predicate_finished(predicate_finished),
    .predicate_query(predicate_query),
    .fetch_finished(fetch_finished),
    .fetch_query(fetch_query),
    .compaction_finished(id_end),
    .compaction_query(id_query),
    .ids_pending(ids_pending),
    .slots_busy(slots_busy),
    .end_accept(end_accept),
    .query_loaded(query_loaded),
    .query_predicated(query_predicated),
    .query_fetched(query_fetched),
    .query_id(query_id),
    .query_window(query_window),
    .query_enable(query_enable),
    .query_mask(query_mask),
    .query_low(query_low),
    .query_high(query_high),
    .query_first_row(query_first_row),
    .query_last_row(query_last_row),
    .query_vector(query_vector),
    .new_query(new_query),
    .new_query_id(new_query_id),
    .end_request(end_request),
    .end_query_id(end_query_id)
  );

  // Attributes and predicate
  logic attr_head_valid;
  logic [LOCAL_BEAT_W-1:0] attr_head_beat;
  logic [255:0] attr_head_data;
  logic attr_pop;
  logic bitmap_write;
  logic [7:0] bitmap_address;
  logic [63:0] bitmap_data;
  logic tested_valid;
  logic [7:0] tested_rows;
  logic [7:0] passed_rows;

  pfs_lane_attr_buffer u_attr_buffer (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_valid(attr_valid_q),
    .in_beat(attr_beat_q),
    .in_data(attr_data_q),
    .pop(attr_pop),
    .head_valid(attr_head_valid),
    .head_beat(attr_head_beat),
    .head_data(attr_head_data),
    .attr_free(attr_free)
  );

  pfs_lane_predicate u_predicate (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .head_valid(attr_head_valid),
    .head_beat(attr_head_beat),
    .head_data(attr_head_data),
    .pop(attr_pop),
    .query_loaded(query_loaded),
    .query_predicated(query_predicated),
    .query_enable(query_enable),
    .query_mask(query_mask),
    .query_low(query_low),
    .query_high(query_high),
    .query_first_row(query_first_row),
    .query_last_row(query_last_row),
    .fetching(fetching),
    .fetch_query(fetch_query),
    .fetch_word(fetch_word),
    .finished(predicate_finished),
    .current_query(predicate_query),
    .bitmap_write(bitmap_write),
    .bitmap_address(bitmap_address),
    .bitmap_data(bitmap_data),
    .tested_valid(tested_valid),
    .tested_rows(tested_rows),
    .passed_rows(passed_rows)
  );

  // Compactor and ID list
  logic fill_ready;
  logic id_read;
  logic drain_valid;
  logic drain_query;
  logic id_read_valid;
  logic [ROW_W-1:0] id_read_value;

  pfs_lane_compactor u_compactor (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .cfg_lane(cfg_lane_q),
    .bitmap_write(bitmap_write),
    .bitmap_address(bitmap_address),
    .bitmap_data(bitmap_data),
    .query_loaded(query_loaded),
    .query_fetched(query_fetched),
    .query_first_row(query_first_row),
    .query_last_row(query_last_row),
    .query_window(query_window),
    .fill_ready(fill_ready),
    .fetching(fetching),
    .fetch_query(fetch_query),
    .fetch_word(fetch_word),
    .fetch_finished(fetch_finished),
    .id_write(id_write),
    .id_value(id_value),
    .id_close(id_close),
    .id_end(id_end),
    .id_query(id_query)
  );

  pfs_lane_id_list u_id_list (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .write(id_write),
    .write_value(id_value),
    .close(id_close),
    .close_query(id_query),
    .fill_ready(fill_ready),
    .read(id_read),
    .drain_valid(drain_valid),
    .drain_query(drain_query),
    .read_valid(id_read_valid),
    .read_value(id_read_value),
    .ids_pending(ids_pending)
  );

  // Gather issue and slots
  logic free_valid;
  logic [SLOT_W-1:0] free_slot;
  logic allocate;
  logic allocate_query;
  logic land_valid;
  logic land_accept;
  logic [SLOT_W-1:0] lookup_slot;
  logic lookup_query;
  logic score_valid;
  logic [SLOT_W-1:0] score_slot;
  logic score_query;
  logic [DIST_W-1:0] score_distance;
  logic score_pass;
  logic [LOCAL_ROW_W-1:0] score_local_row;

  pfs_lane_issue u_issue (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .gather_free(gather_free_q),
    .drain_valid(drain_valid),
    .drain_query(drain_query),
    .read(id_read),
    .read_valid(id_read_valid),
    .read_value(id_read_value),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .allocate(allocate),
    .allocate_query(allocate_query),
    .gather_valid(gather_valid),
    .gather_slot(gather_slot),
    .gather_row(gather_row)
  );

  pfs_lane_slots u_slots (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_query(allocate_query),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .record(gather_valid),
    .record_slot(gather_slot),
    .record_row(gather_row[LOCAL_ROW_W-1:0]),
    .land_valid(land_valid),
    .land_slot(dist_slot_q),
    .land_second(dist_beat_q),
    .land_accept(land_accept),
    .release_valid(score_valid),
    .release_slot(score_slot),
    .lookup_slot(lookup_slot),
    .lookup_query(lookup_query),
    .release_row(score_local_row),
    .slots_busy(slots_busy)
  );

  // Tile buffer and distance
  logic reserve_ready;
  logic reserve;
  logic item_valid;
  logic item_first;
  logic item_last;
  logic [SLOT_W-1:0] item_slot;
  logic item_query;
  logic item_bank;
  logic [INDEX_W-1:0] item_index;
  logic [1:0][127:0] bank_data;
  logic second_landed;
  logic reader_idle;
  logic [$clog2(LANDING_DEPTH + 1)-1:0] landing_count;
  logic next_query;
  logic [THR_W-1:0] threshold;
  logic distance_busy;

  pfs_lane_tile_buffer #(
    .DSQ_LANES(DSQ_LANES)
  ) u_tile_buffer (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .dist_valid(dist_valid_q),
    .dist_kind(dist_kind_q),
    .dist_beat(dist_beat_q),
    .dist_slot(dist_slot_q),
    .dist_data(dist_data_q),
    .land_valid(land_valid),
    .land_accept(land_accept),
    .dist_land_free(dist_land_free),
    .lookup_slot(lookup_slot),
    .lookup_query(lookup_query),
    .reserve_ready(reserve_ready),
    .reserve(reserve),
    .item_valid(item_valid),
    .item_first(item_first),
    .item_last(item_last),
    .item_slot(item_slot),
    .item_query(item_query),
    .item_bank(item_bank),
    .item_index(item_index),
    .bank_data(bank_data),
    .second_landed(second_landed),
    .reader_idle(reader_idle),
    .landing_count(landing_count)
  );

  pfs_lane_distance #(
    .DSQ_LANES(DSQ_LANES)
  ) u_distance (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item_first(item_first),
    .item_last(item_last),
    .item_slot(item_slot),
    .item_query(item_query),
    .item_bank(item_bank),
    .item_index(item_index),
    .bank_data(bank_data),
    .query_vector(query_vector),
    .next_query(next_query),
    .threshold(threshold),
    .score_valid(score_valid),
    .score_slot(score_slot),
    .score_query(score_query),
    .score_distance(score_distance),
    .score_pass(score_pass),
    .busy(distance_busy)
  );

  // Threshold and candidates
  logic candidates_idle;

  pfs_lane_threshold u_threshold (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .thr_valid(thr_valid_q),
    .thr_qid(thr_qid_q),
    .thr_value(thr_value_q),
    .new_query(new_query),
    .new_query_id(new_query_id),
    .next_query_id(query_id[next_query]),
    .threshold(threshold),
    .score_valid(score_valid),
    .score_pass(score_pass),
    .score_query_id(query_id[score_query]),
    .score_row({query_window[score_query], cfg_lane_q, score_local_row}),
    .score_distance(score_distance),
    .end_request(end_request),
    .end_query_id(end_query_id),
    .end_accept(end_accept),
    .reserve(reserve),
    .reserve_ready(reserve_ready),
    .candidates_idle(candidates_idle),
    .cand_free(cand_free_q),
    .cand_valid(cand_valid),
    .cand_end(cand_end),
    .cand_qid(cand_qid),
    .cand_row(cand_row),
    .cand_dist(cand_dist),
    .dist_query_free(dist_query_free)
  );

  // Statistics
  pfs_lane_stats u_stats (
    .clk(clk),
    .rst_n(lane_rst_n),
    .stat_sel(stat_sel_q),
    .tested_valid(tested_valid),
    .tested_rows(tested_rows),
    .passed_rows(passed_rows),
    .distance_done(score_valid),
    .candidate_sent(cand_valid && !cand_end),
    .stale_return(land_valid && !land_accept && dist_beat_q),
    .stat_value(stat_value)
  );

  // Unloaded latency bound. A slot whose second beat lands while the reader, the distance unit and
  // the candidate FIFO are idle must reach its compare by cycle 14 (above), unless another return
  // beat arrives meanwhile and takes bank cycles from it.
  localparam int COMPARE_CYCLE = 14 + ITEMS - 8;

  logic unloaded_start;
  logic latency_watch;
  logic [4:0] latency_age;

  assign unloaded_start = second_landed && reader_idle && !distance_busy && candidates_idle && landing_count <= 1;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      latency_watch <= 1'b0;
      latency_age <= '0;
    end else if (unloaded_start) begin
      latency_watch <= 1'b1;
      latency_age <= 5'd1;
    end else if (score_valid || land_valid) begin
      latency_watch <= 1'b0;
    end else begin
      latency_age <= latency_age + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!lane_rst_n) !(latency_watch && latency_age > 5'(COMPARE_CYCLE)));

endmodule
