// The merge unit folds the lanes' candidates into each query's sorted list of the 64 best
// keys, broadcasts a query's new 64th distance as its threshold and streams finished lists.
// We insert candidates in order into per-query batches of up to eight and sweep each batch
// through a list held in one of four resident slots with the carry and chunk mergers. Lists of
// other queries wait in the heap SRAMs and are swapped in when a batch needs them.
module pfs_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_rst_n,
  input  logic scan_en,
  input  logic start_valid,
  input  logic [2:0] start_qid,
  input  logic [3:0] cand_valid,
  input  logic [3:0] cand_end,
  input  logic [3:0][2:0] cand_qid,
  input  logic [3:0][31:0] cand_row,
  input  logic [3:0][22:0] cand_dist,
  output logic [3:0] cand_ready,
  output logic thr_valid,
  output logic [2:0] thr_qid,
  output logic [23:0] thr_value,
  output logic res_valid,
  input  logic res_ready,
  output logic res_last,
  output logic res_null,
  output logic [2:0] res_qid,
  output logic [31:0] res_row,
  output logic [22:0] res_dist
);

  // A list key is {distance, row[15:0]}, all ones when the entry is empty.
  localparam int KEY_W = pfs_pkg::DIST_W + pfs_pkg::GLOBAL_ROW_W;
  // One collector for each lane's query and two more for the last candidates of the queries
  // that lanes are leaving, whose lists are usually out in the heaps by then. Those batches wait
  // for a swap, so with fewer collectors they can leave a lane's new query none.
  localparam int COLLECTORS = 6;
  localparam int INDEX_W = $clog2(COLLECTORS);
  // One resident list for each lane, since a lane works through its queries one after another.
  localparam int SLOTS = 4;
  localparam int SLOT_W = $clog2(SLOTS);

  logic query_start_valid;
  logic [2:0] query_start_qid;
  logic end_valid;
  logic [2:0] end_qid;
  logic [1:0] end_lane;
  logic window_valid;
  logic [2:0] window_qid;
  logic [15:0] window_row;
  logic [COLLECTORS-1:0] collector_used;
  logic [COLLECTORS-1:0][2:0] collector_qid;
  logic [COLLECTORS-1:0] close_request;
  logic head_valid;
  logic [INDEX_W-1:0] head_index;
  logic [2:0] head_qid;
  logic head_empty;
  logic head_inserting;
  logic wait_valid;
  logic [2:0] wait_qid;
  logic wait_alone;
  logic pop;
  logic consume_valid;
  logic [INDEX_W-1:0] consume_index;
  logic [7:0][KEY_W-1:0] consume_keys;
  logic release_valid;
  logic [INDEX_W-1:0] release_index;
  logic [7:0] query_ended;
  logic [7:0][KEY_W-1:0] limit_keys;
  logic [7:0][pfs_pkg::DIST_W-1:0] limit_distances;
  logic [7:0] list_resident;
  logic [7:0][SLOT_W-1:0] list_slot;

  logic [SLOTS-1:0][7:0][KEY_W-1:0] head_keys;
  logic fold_read;
  logic [SLOT_W-1:0] fold_read_slot;
  logic fold_write;
  logic [SLOT_W-1:0] fold_slot;
  logic [7:0][KEY_W-1:0] fold_keys;
  logic launch_valid;
  logic [SLOT_W-1:0] launch_slot;
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0][2:0] slot_qid;
  logic [SLOTS-1:0] ring_ready;
  logic merger_ready;
  logic chain_window;
  logic [2:0] chain_qid;
  logic last_valid;
  logic last_changes;
  logic [2:0] last_qid;
  logic [KEY_W-1:0] last_key;

  logic job_start;
  logic [SLOT_W-1:0] job_slot;
  logic job_store;
  logic [2:0] job_store_qid;
  logic [15:0] job_window;
  logic job_load;
  logic job_clear;
  logic [2:0] job_load_qid;
  logic job_busy;
  logic store_done;
  logic job_done;
  logic [SLOT_W-1:0] move_slot;
  logic move_shift;
  logic move_pair_valid;
  logic [1:0][KEY_W-1:0] move_pair;

  logic read_request;
  logic [7:0] read_address;
  logic read_grant;
  logic read_valid;
  logic [1:0][63:0] read_words;
  logic out_start;
  logic [2:0] out_qid;
  logic out_null;
  logic out_busy;
  logic out_done;
  logic [2:0] out_done_qid;

  // Query start
  // The start is registered on entry. A query's first candidate comes many cycles after its
  // descriptor, so nothing sees the extra cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_start_valid <= 1'b0;
    end else begin
      query_start_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_start_qid <= start_qid;
  end

  // Early close
  // A filling batch closes early while no closed batch can go next and the mergers would
  // otherwise idle on its list: its slot and the mergers' input are free in the next cycle, or
  // a sweep of its list launched four cycles ago, so that the batch can follow as a chained
  // sweep. A queue whose oldest batch waits alone for a swap counts as empty.
  for (genvar i = 0; i < COLLECTORS; i++) begin : g_request
    logic [2:0] qid;
    logic start;
    logic follow;

    assign qid = collector_qid[i];
    assign start = ring_ready[list_slot[qid]] & merger_ready;
    assign follow = chain_window & (chain_qid == qid);
    assign close_request[i] = (~head_valid | wait_alone) & list_resident[qid] & (start | follow);
  end

  // Collection
  pfs_merge_collect #(
    .WIDTH(KEY_W),
    .COLLECTORS(COLLECTORS)
  ) u_collect (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_end(cand_end),
    .cand_qid(cand_qid),
    .cand_row(cand_row),
    .cand_dist(cand_dist),
    .cand_ready(cand_ready),
    .query_ended(query_ended),
    .start_valid(query_start_valid),
    .start_qid(query_start_qid),
    .limit_keys(limit_keys),
    .list_resident(list_resident),
    .close_request(close_request),
    .end_valid(end_valid),
    .end_qid(end_qid),
    .end_lane(end_lane),
    .window_valid(window_valid),
    .window_qid(window_qid),
    .window_row(window_row),
    .collector_used(collector_used),
    .collector_qid(collector_qid),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_qid(head_qid),
    .head_empty(head_empty),
    .head_inserting(head_inserting),
    .wait_valid(wait_valid),
    .wait_qid(wait_qid),
    .wait_alone(wait_alone),
    .pop(pop),
    .consume_valid(consume_valid),
    .consume_index(consume_index),
    .consume_keys(consume_keys),
    .release_valid(release_valid),
    .release_index(release_index)
  );

  // Fold
  for (genvar q = 0; q < 8; q++) begin : g_limit
    assign limit_distances[q] = limit_keys[q][KEY_W-1 -: pfs_pkg::DIST_W];
  end

  pfs_merge_fold #(
    .WIDTH(KEY_W),
    .COLLECTORS(COLLECTORS),
    .SLOTS(SLOTS)
  ) u_fold (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_qid(head_qid),
    .head_empty(head_empty),
    .head_inserting(head_inserting),
    .head_resident(list_resident[head_qid]),
    .head_slot(list_slot[head_qid]),
    .pop(pop),
    .consume_valid(consume_valid),
    .consume_index(consume_index),
    .consume_keys(consume_keys),
    .release_valid(release_valid),
    .release_index(release_index),
    .head_keys(head_keys),
    .ring_read(fold_read),
    .ring_slot(fold_read_slot),
    .write_valid(fold_write),
    .write_slot(fold_slot),
    .write_keys(fold_keys),
    .launch_valid(launch_valid),
    .launch_slot(launch_slot),
    .slot_active(slot_active),
    .slot_qid(slot_qid),
    .ring_ready(ring_ready),
    .merger_ready(merger_ready),
    .chain_window(chain_window),
    .chain_qid(chain_qid),
    .limit_distances(limit_distances),
    .last_valid(last_valid),
    .last_changes(last_changes),
    .last_qid(last_qid),
    .last_key(last_key),
    .thr_valid(thr_valid),
    .thr_qid(thr_qid),
    .thr_value(thr_value)
  );

  // Resident slots
  pfs_merge_slots #(
    .WIDTH(KEY_W),
    .SLOTS(SLOTS)
  ) u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .head_keys(head_keys),
    .fold_read(fold_read),
    .fold_read_slot(fold_read_slot),
    .fold_write(fold_write),
    .fold_write_slot(fold_slot),
    .fold_keys(fold_keys),
    .move_slot(move_slot),
    .move_shift(move_shift),
    .move_pair_valid(move_pair_valid),
    .move_pair(move_pair)
  );

  // Heap SRAMs and mover
  pfs_merge_heap #(
    .WIDTH(KEY_W),
    .SLOTS(SLOTS)
  ) u_heap (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .job_start(job_start),
    .job_slot(job_slot),
    .job_store(job_store),
    .job_store_qid(job_store_qid),
    .job_window(job_window),
    .job_load(job_load),
    .job_clear(job_clear),
    .job_load_qid(job_load_qid),
    .job_busy(job_busy),
    .store_done(store_done),
    .job_done(job_done),
    .move_slot(move_slot),
    .move_head_keys(head_keys[move_slot]),
    .move_shift(move_shift),
    .move_pair_valid(move_pair_valid),
    .move_pair(move_pair),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_words(read_words)
  );

  // Result stream
  pfs_merge_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .start(out_start),
    .start_qid(out_qid),
    .start_null(out_null),
    .busy(out_busy),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_words(read_words),
    .done(out_done),
    .done_qid(out_done_qid),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_null(res_null),
    .res_qid(res_qid),
    .res_row(res_row),
    .res_dist(res_dist)
  );

  // Query bookkeeping
  pfs_merge_query #(
    .WIDTH(KEY_W),
    .COLLECTORS(COLLECTORS),
    .SLOTS(SLOTS)
  ) u_query (
    .clk(clk),
    .rst_n(rst_n),
    .start_valid(query_start_valid),
    .start_qid(query_start_qid),
    .end_valid(end_valid),
    .end_qid(end_qid),
    .end_lane(end_lane),
    .window_valid(window_valid),
    .window_qid(window_qid),
    .window_row(window_row),
    .last_valid(last_valid),
    .last_qid(last_qid),
    .last_key(last_key),
    .collector_used(collector_used),
    .collector_qid(collector_qid),
    .slot_active(slot_active),
    .slot_qid(slot_qid),
    .wait_needs_list(wait_valid),
    .wait_qid(wait_qid),
    .query_ended(query_ended),
    .limit_keys(limit_keys),
    .list_resident(list_resident),
    .list_slot(list_slot),
    .job_start(job_start),
    .job_slot(job_slot),
    .job_store(job_store),
    .job_store_qid(job_store_qid),
    .job_window(job_window),
    .job_load(job_load),
    .job_clear(job_clear),
    .job_load_qid(job_load_qid),
    .job_busy(job_busy),
    .store_done(store_done),
    .job_done(job_done),
    .launch_valid(launch_valid),
    .launch_slot(launch_slot),
    .out_start(out_start),
    .out_qid(out_qid),
    .out_null(out_null),
    .out_busy(out_busy),
    .out_done(out_done),
    .out_done_qid(out_done_qid)
  );

endmodule
