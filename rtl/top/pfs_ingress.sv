// West vector stream ingress.
// Beats wait in the input buffer and are decoded at its head. Query beats are written into the query
// buffer as two 256-bit rows, returns are offered to the distribution bus, and beats of kind 3 or of a
// descriptor whose id is still outstanding are dropped and counted. Every descriptor with a non-empty
// range is reported to the attribute steering, which keeps or drops its attribute beats to match.
module pfs_ingress
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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
  input  logic [NUM_QUERIES-1:0] group_drop_full,

  output logic write_request,
  output logic [5:0] write_row,
  output logic [255:0] write_data,
  input  logic write_grant,
  output logic query_done,
  output logic [QID_W-1:0] query_done_qid,

  output logic return_valid,
  output logic [LANE_W-1:0] return_lane,
  output logic [SLOT_W-1:0] return_slot,
  output logic return_beat,
  output logic [511:0] return_data,
  input  logic return_take
);

  logic head_valid;
  logic [522:0] head;
  logic pop;
  logic [511:0] head_data;
  logic [1:0] head_kind;
  logic head_last;
  logic [QID_W-1:0] head_qid;

  logic [1:0] position_q;
  logic query_open_q;
  logic discard_q;
  logic [QID_W-1:0] query_qid_q;
  logic write_step_q;

  logic is_descriptor;
  logic is_vector;
  logic is_return;
  logic drop_kind;
  logic duplicate;
  logic drop_duplicate;
  logic range_used;
  logic drop_vector;
  logic write_beat;
  logic [QID_W-1:0] write_qid;
  logic [1:0] write_index;

  pfs_input_buffer #(
    .WIDTH(523),
    .DEPTH(2)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .in_data({s_vec_tlast, s_vec_tuser, s_vec_tdata}),
    .in_valid(s_vec_tvalid),
    .in_ready(s_vec_tready),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop)
  );

  // Head decode
  assign head_data = head[511:0];
  assign head_kind = head[521:520];
  assign head_last = head[522];
  assign head_qid = head_data[DESC_QID_LSB +: QID_W];

  assign is_descriptor = head_valid && (head_kind == KIND_DESC);
  assign is_vector = head_valid && (head_kind == KIND_QVEC);
  assign is_return = head_valid && (head_kind == KIND_RETURN);

  assign drop_kind = head_valid && (head_kind == KIND_RESERVED);
  assign duplicate = is_descriptor && !write_step_q && status[head_qid];
  assign drop_duplicate = duplicate && !group_drop_full[head_qid];
  assign drop_vector = is_vector && (discard_q || !query_open_q || (position_q == 2'd0) || (position_q == 2'd3));

  // Query beats go to rows 8q to 8q+5, two rows per beat
  assign write_beat = (is_descriptor && !duplicate) || (is_vector && !drop_vector);
  assign write_qid = is_descriptor ? head_qid : query_qid_q;
  assign write_index = is_descriptor ? 2'd0 : position_q;

  assign write_request = write_beat;
  assign write_row = {write_qid, write_index, write_step_q};
  assign write_data = write_step_q ? head_data[511:256] : head_data[255:0];

  // Returns
  assign return_valid = is_return;
  assign return_lane = head[519:518];
  assign return_slot = head[517:512];
  assign return_beat = (position_q != 2'd0);
  assign return_data = head_data;

  assign pop = drop_kind || drop_duplicate || drop_vector || (write_beat && write_grant && write_step_q) || (is_return && return_take);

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

      if (pop && !drop_kind) begin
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
      end else if (pop && head_last && !drop_kind) begin
        discard_q <= 1'b0;
      end

      if (status_set) begin
        query_open_q <= !head_last;
        query_qid_q <= head_qid;
      end else if (pop && head_last && !drop_kind) begin
        query_open_q <= 1'b0;
      end
    end
  end

  // Acceptance, completion and errors
  assign status_set = is_descriptor && !duplicate && write_grant && !write_step_q;
  assign status_set_qid = head_qid;
  assign start_valid = status_set;
  assign start_qid = head_qid;
  assign query_done = is_vector && !drop_vector && (position_q == 2'd2) && write_grant && write_step_q;
  assign query_done_qid = query_qid_q;
  assign err_query_inc = drop_duplicate;
  assign err_kind_inc = drop_kind;

  // Attribute groups in descriptor order
  assign range_used = head_data[DESC_LAST_LSB +: GLOBAL_ROW_W] >= head_data[DESC_FIRST_LSB +: GLOBAL_ROW_W];
  assign group_keep = status_set && range_used;
  assign group_drop = drop_duplicate && range_used;
  assign group_qid = head_qid;

endmodule
