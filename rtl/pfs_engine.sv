// PFS scan engine top level, with four lane partitions above a south spine
module pfs_engine
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [511:0] s_vec_tdata,
  input  logic [9:0] s_vec_tuser,
  input  logic s_vec_tlast,
  input  logic s_vec_tvalid,
  output logic s_vec_tready,
  input  logic [255:0] s_attr_data,
  input  logic [16:0] s_attr_user,
  input  logic s_attr_valid,
  output logic s_attr_ready,
  output logic [39:0] m_gather_data,
  output logic m_gather_valid,
  input  logic m_gather_credit,
  output logic [63:0] m_res_tdata,
  output logic [2:0] m_res_tuser,
  output logic m_res_tlast,
  output logic m_res_tvalid,
  input  logic m_res_tready,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic scan_en,
  // Chains 8 to 10 belong to the top and are connected when they are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  // Core reset tree
  // The synchronized reset reaches its loads through a register per floorplan region and then a leaf per
  // unit or group of clock gates, so every unit leaves reset on the same edge. The port readies and valids
  // take the first stage instead, one edge ahead of the logic behind them. Every tree register has its own
  // always_ff block with a keep attribute, since synthesis merges registers with equal inputs otherwise.
  logic core_sync_rst_n;
  logic ring_sync_rst_n;
  logic ring_early_rst_n;
  logic [4:0] region_rst_n_q;
  logic [15:0] leaf_rst_n_q;
  logic ring_core_rst_n_q;
  logic [NUM_LANES-1:0] lane_rst_n_q;

  pfs_reset_sync #(
    .STAGES(2)
  ) u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_sync_rst_n),
    .early_rst_n_out()
  );

  pfs_reset_sync #(
    .STAGES(3)
  ) u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_sync_rst_n),
    .early_rst_n_out(ring_early_rst_n)
  );

  // First stage: west column, spine west, spine middle, spine east, lane feed
  for (genvar r = 0; r < 5; r++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      region_rst_n_q[r] <= core_sync_rst_n;
    end
  end

  // Leaves, each in the region of its loads
  localparam int LEAF_REGION [16] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 2};

  for (genvar l = 0; l < 16; l++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      leaf_rst_n_q[l] <= region_rst_n_q[LEAF_REGION[l]];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ring_core_rst_n_q <= region_rst_n_q[2];
  end

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n_q[n] <= region_rst_n_q[4];
    end
  end

  // Lane-side nets
  logic [NUM_LANES-1:0] dist_valid;
  logic [1:0] dist_kind;
  logic dist_beat;
  logic [SLOT_W-1:0] dist_slot;
  logic [511:0] dist_data;
  logic [NUM_LANES-1:0] dist_land_free;
  logic [NUM_LANES-1:0] dist_query_free;
  logic [NUM_LANES-1:0] attr_valid;
  logic [NUM_LANES-1:0][QID_W-1:0] attr_qid;
  logic [NUM_LANES-1:0][LOCAL_BEAT_W-1:0] attr_beat;
  logic [NUM_LANES-1:0][255:0] attr_data;
  logic [NUM_LANES-1:0] attr_free;
  logic [NUM_LANES-1:0] gather_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0] gather_slot;
  logic [NUM_LANES-1:0][ROW_W-1:0] gather_row;
  logic [NUM_LANES-1:0] gather_free;
  logic [NUM_LANES-1:0] cand_valid;
  logic [NUM_LANES-1:0] cand_end;
  logic [NUM_LANES-1:0][QID_W-1:0] cand_qid;
  logic [NUM_LANES-1:0][ROW_W-1:0] cand_row;
  logic [NUM_LANES-1:0][DIST_W-1:0] cand_dist;
  logic [NUM_LANES-1:0] cand_free;
  logic [STAT_SEL_W-1:0] stat_sel;
  logic [NUM_LANES-1:0][31:0] stat_value;

  // Returns from the lanes, registered where they enter the spine
  logic [NUM_LANES-1:0] land_free_q;
  logic [NUM_LANES-1:0] query_free_q;
  logic [NUM_LANES-1:0] attr_free_q;
  logic [NUM_LANES-1:0] end_valid_q;
  logic [NUM_LANES-1:0][QID_W-1:0] end_qid_q;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n_q[5]) begin
      land_free_q <= '0;
      query_free_q <= '0;
      attr_free_q <= '0;
      end_valid_q <= '0;
    end else begin
      land_free_q <= dist_land_free;
      query_free_q <= dist_query_free;
      attr_free_q <= attr_free;
      end_valid_q <= cand_valid & cand_end;
    end
  end

  always_ff @(posedge clk) begin
    end_qid_q <= cand_qid;
  end

  // Ingress and query buffer
  logic [NUM_QUERIES-1:0] status;
  logic status_set;
  logic [QID_W-1:0] status_set_qid;
  logic err_query_inc;
  logic err_kind_inc;
  logic start_valid;
  logic [QID_W-1:0] start_qid;
  logic group_keep;
  logic group_drop;
  logic [QID_W-1:0] group_qid;
  logic [NUM_QUERIES-1:0] retired;
  logic [NUM_QUERIES-1:0] group_drop_full;
  logic write_request;
  logic [5:0] write_row;
  logic [255:0] write_data;
  logic write_grant;
  logic query_done;
  logic [QID_W-1:0] query_done_qid;
  logic [NUM_LANES-1:0] query_done_miss;
  logic return_ready;
  logic [LANE_W-1:0] return_lane;
  logic [SLOT_W-1:0] return_slot;
  logic return_beat;
  logic [511:0] return_data;
  logic return_take;

  pfs_ingress u_ingress (
    .clk(clk),
    .rst_n(leaf_rst_n_q[4]),
    .buffer_rst_n(leaf_rst_n_q[0]),
    .early_rst_n(region_rst_n_q[0]),
    .scan_en(scan_en),
    .s_vec_tdata(s_vec_tdata),
    .s_vec_tuser(s_vec_tuser),
    .s_vec_tlast(s_vec_tlast),
    .s_vec_tvalid(s_vec_tvalid),
    .s_vec_tready(s_vec_tready),
    .status(status),
    .status_set(status_set),
    .status_set_qid(status_set_qid),
    .err_query_inc(err_query_inc),
    .err_kind_inc(err_kind_inc),
    .start_valid(start_valid),
    .start_qid(start_qid),
    .group_keep(group_keep),
    .group_drop(group_drop),
    .group_qid(group_qid),
    .retired(retired),
    .group_drop_full(group_drop_full),
    .write_request(write_request),
    .write_row(write_row),
    .write_data(write_data),
    .write_grant(write_grant),
    .query_done(query_done),
    .query_done_qid(query_done_qid),
    .query_done_miss(query_done_miss),
    .land_free(land_free_q),
    .return_ready(return_ready),
    .return_lane(return_lane),
    .return_slot(return_slot),
    .return_beat(return_beat),
    .return_data(return_data),
    .return_take(return_take)
  );

  logic read_request;
  logic [4:0] read_pair;
  logic [5:0] read_tag;
  logic read_grant;
  logic staging_valid;
  logic [5:0] staging_tag;
  logic [511:0] staging_data;
  logic staging_take;

  pfs_query_buffer u_query_buffer (
    .clk(clk),
    .rst_n(leaf_rst_n_q[3]),
    .scan_en(scan_en),
    .write_request(write_request),
    .write_row(write_row),
    .write_data(write_data),
    .write_grant(write_grant),
    .read_request(read_request),
    .read_pair(read_pair),
    .read_tag(read_tag),
    .read_grant(read_grant),
    .staging_valid(staging_valid),
    .staging_tag(staging_tag),
    .staging_data(staging_data),
    .staging_take(staging_take)
  );

  // Distribution and attribute steering
  logic [NUM_LANES-1:0][NUM_QUERIES-1:0] attr_allowed;

  pfs_distribution u_distribution (
    .clk(clk),
    .rst_n(leaf_rst_n_q[5]),
    .scan_en(scan_en),
    .return_ready(return_ready),
    .return_lane(return_lane),
    .return_slot(return_slot),
    .return_beat(return_beat),
    .return_data(return_data),
    .return_take(return_take),
    .query_done(query_done),
    .query_done_qid(query_done_qid),
    .query_done_miss(query_done_miss),
    .read_request(read_request),
    .read_pair(read_pair),
    .read_tag(read_tag),
    .read_grant(read_grant),
    .staging_valid(staging_valid),
    .staging_tag(staging_tag),
    .staging_data(staging_data),
    .staging_take(staging_take),
    .query_free(query_free_q),
    .end_valid(end_valid_q),
    .end_qid(end_qid_q),
    .attr_allowed(attr_allowed),
    .dist_valid(dist_valid),
    .dist_kind(dist_kind),
    .dist_beat(dist_beat),
    .dist_slot(dist_slot),
    .dist_data(dist_data)
  );

  logic [NUM_LANES-1:0] steer_early;
  logic [NUM_LANES-1:0] steer_valid;
  logic [QID_W-1:0] steer_qid;
  logic [LOCAL_BEAT_W-1:0] steer_beat;
  logic [255:0] steer_data;

  pfs_attr_steer u_attr_steer (
    .clk(clk),
    .rst_n(leaf_rst_n_q[2]),
    .buffer_rst_n(leaf_rst_n_q[1]),
    .early_rst_n(region_rst_n_q[0]),
    .scan_en(scan_en),
    .s_attr_data(s_attr_data),
    .s_attr_user(s_attr_user),
    .s_attr_valid(s_attr_valid),
    .s_attr_ready(s_attr_ready),
    .group_keep(group_keep),
    .group_drop(group_drop),
    .group_qid(group_qid),
    .retired(retired),
    .group_drop_full(group_drop_full),
    .attr_allowed(attr_allowed),
    .attr_free(attr_free_q),
    .attr_early(steer_early),
    .attr_valid(steer_valid),
    .attr_qid(steer_qid),
    .attr_beat(steer_beat),
    .attr_data(steer_data)
  );

  pfs_attr_spine u_attr_spine (
    .clk(clk),
    .rst_n(leaf_rst_n_q[15]),
    .scan_en(scan_en),
    .attr_early(steer_early),
    .attr_valid(steer_valid),
    .attr_qid(steer_qid),
    .attr_beat(steer_beat),
    .attr_data(steer_data),
    .lane_valid(attr_valid),
    .lane_qid(attr_qid),
    .lane_beat(attr_beat),
    .lane_data(attr_data)
  );

  // Gather requests
  logic [8:0] credit_start;

  pfs_gather_arbiter u_gather_arbiter (
    .clk(clk),
    .rst_n(leaf_rst_n_q[7]),
    .port_rst_n(leaf_rst_n_q[1]),
    .early_rst_n(region_rst_n_q[0]),
    .scan_en(scan_en),
    .gather_valid(gather_valid),
    .gather_slot(gather_slot),
    .gather_row(gather_row),
    .gather_free(gather_free),
    .land_free(land_free_q),
    .credit_start(credit_start),
    .m_gather_data(m_gather_data),
    .m_gather_valid(m_gather_valid),
    .m_gather_credit(m_gather_credit)
  );

  // Candidates, merge and threshold broadcast
  logic [NUM_LANES-1:0] merge_valid;
  logic [NUM_LANES-1:0] merge_end;
  logic [NUM_LANES-1:0][QID_W-1:0] merge_qid;
  logic [NUM_LANES-1:0][ROW_W-1:0] merge_row;
  logic [NUM_LANES-1:0][DIST_W-1:0] merge_dist;
  logic [NUM_LANES-1:0] merge_ready;

  pfs_cand_buffer u_cand_buffer (
    .clk(clk),
    .rst_n(leaf_rst_n_q[13:10]),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_end(cand_end),
    .cand_qid(cand_qid),
    .cand_row(cand_row),
    .cand_dist(cand_dist),
    .cand_free(cand_free),
    .merge_valid(merge_valid),
    .merge_end(merge_end),
    .merge_qid(merge_qid),
    .merge_row(merge_row),
    .merge_dist(merge_dist),
    .merge_ready(merge_ready)
  );

  logic merge_thr_valid;
  logic [QID_W-1:0] merge_thr_qid;
  logic [THR_W-1:0] merge_thr_value;
  logic res_valid;
  logic res_ready;
  logic res_last;
  logic res_null;
  logic [QID_W-1:0] res_qid;
  logic [ROW_W-1:0] res_row;
  logic [DIST_W-1:0] res_dist;

  pfs_merge u_merge (
    .clk(clk),
    .rst_n(leaf_rst_n_q[9]),
    .gate_rst_n(leaf_rst_n_q[8]),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_qid(start_qid),
    .cand_valid(merge_valid),
    .cand_end(merge_end),
    .cand_qid(merge_qid),
    .cand_row(merge_row),
    .cand_dist(merge_dist),
    .cand_ready(merge_ready),
    .thr_valid(merge_thr_valid),
    .thr_qid(merge_thr_qid),
    .thr_value(merge_thr_value),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_null(res_null),
    .res_qid(res_qid),
    .res_row(res_row),
    .res_dist(res_dist)
  );

  // Threshold spine register
  logic thr_valid_q;
  logic [QID_W-1:0] thr_qid_q;
  logic [THR_W-1:0] thr_value_q;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n_q[9]) begin
      thr_valid_q <= 1'b0;
    end else begin
      thr_valid_q <= merge_thr_valid;
    end
  end

  always_ff @(posedge clk) begin
    thr_qid_q <= merge_thr_qid;
    thr_value_q <= merge_thr_value;
  end

  // Results
  logic done_valid;
  logic [QID_W-1:0] done_qid;

  pfs_result u_result (
    .clk(clk),
    .rst_n(leaf_rst_n_q[14]),
    .early_rst_n(region_rst_n_q[3]),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_null(res_null),
    .res_qid(res_qid),
    .res_row(res_row),
    .res_dist(res_dist),
    .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser),
    .m_res_tlast(m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .done_valid(done_valid),
    .done_qid(done_qid)
  );

  // Registers and the control ring
  logic core_request;
  logic [7:0] core_address;
  logic core_acknowledge;
  logic [31:0] core_data;
  logic core_error;
  logic [7:0] gather_depth;

  pfs_core_regs u_core_regs (
    .clk(clk),
    .rst_n(leaf_rst_n_q[6]),
    .scan_en(scan_en),
    .status_set(status_set),
    .status_set_qid(status_set_qid),
    .status_clear(done_valid),
    .status_clear_qid(done_qid),
    .status(status),
    .err_query_inc(err_query_inc),
    .err_kind_inc(err_kind_inc),
    .ring_request(core_request),
    .ring_address(core_address),
    .ring_acknowledge(core_acknowledge),
    .ring_data(core_data),
    .ring_error(core_error),
    .stat_sel(stat_sel),
    .stat_value(stat_value),
    .ring_gather_depth(gather_depth),
    .credit_start(credit_start)
  );

  pfs_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .early_rst_n(ring_early_rst_n),
    .core_rst_n(ring_core_rst_n_q),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .core_request(core_request),
    .core_address(core_address),
    .core_acknowledge(core_acknowledge),
    .core_data(core_data),
    .core_error(core_error),
    .gather_depth(gather_depth)
  );

  // Lanes
  logic [NUM_LANES-1:0][1:0] lane_scan_out;

  pfs_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n_q[0]),
    .dist_valid(dist_valid[0]),
    .dist_kind(dist_kind),
    .dist_beat(dist_beat),
    .dist_slot(dist_slot),
    .dist_data(dist_data),
    .dist_land_free(dist_land_free[0]),
    .dist_query_free(dist_query_free[0]),
    .attr_valid(attr_valid[0]),
    .attr_qid(attr_qid[0]),
    .attr_beat(attr_beat[0]),
    .attr_data(attr_data[0]),
    .attr_free(attr_free[0]),
    .gather_valid(gather_valid[0]),
    .gather_slot(gather_slot[0]),
    .gather_row(gather_row[0]),
    .gather_free(gather_free[0]),
    .cand_valid(cand_valid[0]),
    .cand_end(cand_end[0]),
    .cand_qid(cand_qid[0]),
    .cand_row(cand_row[0]),
    .cand_dist(cand_dist[0]),
    .cand_free(cand_free[0]),
    .thr_valid(thr_valid_q),
    .thr_qid(thr_qid_q),
    .thr_value(thr_value_q),
    .cfg_lane(2'd0),
    .stat_sel(stat_sel),
    .stat_value(stat_value[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(lane_scan_out[0])
  );

  pfs_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n_q[1]),
    .dist_valid(dist_valid[1]),
    .dist_kind(dist_kind),
    .dist_beat(dist_beat),
    .dist_slot(dist_slot),
    .dist_data(dist_data),
    .dist_land_free(dist_land_free[1]),
    .dist_query_free(dist_query_free[1]),
    .attr_valid(attr_valid[1]),
    .attr_qid(attr_qid[1]),
    .attr_beat(attr_beat[1]),
    .attr_data(attr_data[1]),
    .attr_free(attr_free[1]),
    .gather_valid(gather_valid[1]),
    .gather_slot(gather_slot[1]),
    .gather_row(gather_row[1]),
    .gather_free(gather_free[1]),
    .cand_valid(cand_valid[1]),
    .cand_end(cand_end[1]),
    .cand_qid(cand_qid[1]),
    .cand_row(cand_row[1]),
    .cand_dist(cand_dist[1]),
    .cand_free(cand_free[1]),
    .thr_valid(thr_valid_q),
    .thr_qid(thr_qid_q),
    .thr_value(thr_value_q),
    .cfg_lane(2'd1),
    .stat_sel(stat_sel),
    .stat_value(stat_value[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(lane_scan_out[1])
  );

  pfs_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n_q[2]),
    .dist_valid(dist_valid[2]),
    .dist_kind(dist_kind),
    .dist_beat(dist_beat),
    .dist_slot(dist_slot),
    .dist_data(dist_data),
    .dist_land_free(dist_land_free[2]),
    .dist_query_free(dist_query_free[2]),
    .attr_valid(attr_valid[2]),
    .attr_qid(attr_qid[2]),
    .attr_beat(attr_beat[2]),
    .attr_data(attr_data[2]),
    .attr_free(attr_free[2]),
    .gather_valid(gather_valid[2]),
    .gather_slot(gather_slot[2]),
    .gather_row(gather_row[2]),
    .gather_free(gather_free[2]),
    .cand_valid(cand_valid[2]),
    .cand_end(cand_end[2]),
    .cand_qid(cand_qid[2]),
    .cand_row(cand_row[2]),
    .cand_dist(cand_dist[2]),
    .cand_free(cand_free[2]),
    .thr_valid(thr_valid_q),
    .thr_qid(thr_qid_q),
    .thr_value(thr_value_q),
    .cfg_lane(2'd2),
    .stat_sel(stat_sel),
    .stat_value(stat_value[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(lane_scan_out[2])
  );

  pfs_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n_q[3]),
    .dist_valid(dist_valid[3]),
    .dist_kind(dist_kind),
    .dist_beat(dist_beat),
    .dist_slot(dist_slot),
    .dist_data(dist_data),
    .dist_land_free(dist_land_free[3]),
    .dist_query_free(dist_query_free[3]),
    .attr_valid(attr_valid[3]),
    .attr_qid(attr_qid[3]),
    .attr_beat(attr_beat[3]),
    .attr_data(attr_data[3]),
    .attr_free(attr_free[3]),
    .gather_valid(gather_valid[3]),
    .gather_slot(gather_slot[3]),
    .gather_row(gather_row[3]),
    .gather_free(gather_free[3]),
    .cand_valid(cand_valid[3]),
    .cand_end(cand_end[3]),
    .cand_qid(cand_qid[3]),
    .cand_row(cand_row[3]),
    .cand_dist(cand_dist[3]),
    .cand_free(cand_free[3]),
    .thr_valid(thr_valid_q),
    .thr_qid(thr_qid_q),
    .thr_value(thr_value_q),
    .cfg_lane(2'd3),
    .stat_sel(stat_sel),
    .stat_value(stat_value[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(lane_scan_out[3])
  );

  // Scan outputs
  assign scan_out = {3'b000, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
