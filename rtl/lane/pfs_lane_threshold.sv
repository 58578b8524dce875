// The threshold unit keeps one threshold per query id and passes a distance that is at most its
// query's threshold on to the candidate port. Candidates and query ends share one 16-entry FIFO, so
// an end always leaves after its query's last candidate. When the FIFO is empty and a credit is free,
// a new candidate goes straight to the output register. The reader reserves an entry for each slot it
// starts, so a slot in the distance pipeline always finds room.
module pfs_lane_threshold
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic thr_valid,
  input  logic [QID_W-1:0] thr_qid,
  input  logic [THR_W-1:0] thr_value,
  input  logic new_query,
  input  logic [QID_W-1:0] new_query_id,
  input  logic [QID_W-1:0] next_query_id,
  output logic [THR_W-1:0] threshold,
  input  logic score_valid,
  input  logic score_pass,
  input  logic [QID_W-1:0] score_query_id,
  input  logic [ROW_W-1:0] score_row,
  input  logic [DIST_W-1:0] score_distance,
  input  logic end_request,
  input  logic [QID_W-1:0] end_query_id,
  output logic end_accept,
  input  logic reserve,
  output logic reserve_ready,
  output logic candidates_idle,
  input  logic cand_free,
  output logic cand_valid,
  output logic cand_end,
  output logic [QID_W-1:0] cand_qid,
  output logic [ROW_W-1:0] cand_row,
  output logic [DIST_W-1:0] cand_dist,
  output logic dist_query_free
);

  localparam int FIFO_DEPTH = 16;
  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int CREDIT_W = $clog2(CAND_DEPTH + 1);

  typedef struct packed {
    logic is_end;
    logic [QID_W-1:0] qid;
    logic [ROW_W-1:0] row;
    logic [DIST_W-1:0] distance;
  } candidate_t;

  // Threshold table
  logic [THR_W-1:0] table_value [NUM_QUERIES];

  for (genvar q = 0; q < NUM_QUERIES; q++) begin : g_table
    logic entry_clk;
    logic reset_entry;
    logic update_entry;

    assign reset_entry = new_query && new_query_id == QID_W'(q);
    assign update_entry = thr_valid && thr_qid == QID_W'(q);

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(reset_entry || update_entry),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [THR_W-1:0] value;

    // An update wins over a descriptor in the same cycle, because it already belongs to the new query.
    always_ff @(posedge entry_clk) begin
      value <= update_entry ? thr_value : '1;
    end

    assign table_value[q] = value;
  end

  // The threshold of the item entering the compare sees an update in the same cycle as the table.
  always_ff @(posedge clk) begin
    if (thr_valid && thr_qid == next_query_id) begin
      threshold <= thr_value;
    end else if (new_query && new_query_id == next_query_id) begin
      threshold <= '1;
    end else begin
      threshold <= table_value[next_query_id];
    end
  end

  // Candidate FIFO
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic [PTR_W:0] in_flight;
  logic [PTR_W+1:0] used;
  logic [CREDIT_W-1:0] credit;
  candidate_t entry [FIFO_DEPTH];
  candidate_t head;
  candidate_t item;
  candidate_t sent;
  logic new_candidate;
  logic item_valid;
  logic send;
  logic from_fifo;
  logic push;
  logic pop;

  // The item is built from score_valid and not from the late compare result. A query end waits
  // for a cycle without a score, and the entry at write_ptr is written whenever an item could be
  // pushed, because it is free then and only push moves the pointer.
  assign used = (PTR_W + 2)'(count) + (PTR_W + 2)'(in_flight);
  assign new_candidate = score_valid && score_pass;
  assign end_accept = end_request && !score_valid && used < (PTR_W + 2)'(FIFO_DEPTH);
  assign item_valid = new_candidate || end_accept;
  assign item.is_end = !score_valid;
  assign item.qid = score_valid ? score_query_id : end_query_id;
  assign item.row = score_valid ? score_row : '0;
  assign item.distance = score_valid ? score_distance : '0;
  assign head = entry[read_ptr];
  assign from_fifo = count != 0;
  assign send = credit != 0 && (from_fifo || item_valid);
  assign push = item_valid && !(send && !from_fifo);
  assign pop = send && from_fifo;
  assign sent = from_fifo ? head : item;

  // The reader stops one entry short of the depth to keep room for a query end.
  assign reserve_ready = used < (PTR_W + 2)'(FIFO_DEPTH - 1);
  assign candidates_idle = count == 0 && in_flight == 0;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable((score_valid || end_accept) && write_ptr == PTR_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    candidate_t held;

    always_ff @(posedge entry_clk) begin
      held <= item;
    end

    assign entry[e] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      in_flight <= '0;
      credit <= CREDIT_W'(CAND_DEPTH);
      cand_valid <= 1'b0;
      dist_query_free <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
      in_flight <= in_flight + (PTR_W + 1)'(reserve) - (PTR_W + 1)'(score_valid);
      credit <= credit - CREDIT_W'(send) + CREDIT_W'(cand_free);
      cand_valid <= send;
      dist_query_free <= send && sent.is_end;
    end
  end

  // Port registers
  logic port_clk;

  pfs_clock_gate u_port_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  // cand_end is reset behind the gate, which the wrapper holds open during reset.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      cand_end <= 1'b0;
    end else begin
      cand_end <= sent.is_end;
    end
    cand_qid <= sent.qid;
    cand_row <= sent.row;
    cand_dist <= sent.distance;
  end

  assert property (@(posedge clk) disable iff (!rst_n) used <= (PTR_W + 2)'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) credit <= CREDIT_W'(CAND_DEPTH));

endmodule
