// The result stream reads a finished list from the heap SRAMs and sends it entry by entry.
// Pairs of entries are read ahead into a four-entry buffer, and an entry goes out only
// once the entry after it is known, because an empty successor makes it the last one.
module pfs_merge_result (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [2:0] start_qid,
  input  logic start_null,
  output logic busy,
  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [1:0][63:0] read_words,
  output logic done,
  output logic [2:0] done_qid,
  output logic res_valid,
  input  logic res_ready,
  output logic res_last,
  output logic res_null,
  output logic [2:0] res_qid,
  output logic [31:0] res_row,
  output logic [22:0] res_dist
);

  localparam int DIST_W = pfs_pkg::DIST_W;

  logic [2:0] qid;
  logic null_list;
  logic finishing;
  logic sent;
  logic [5:0] next_pair;
  logic [1:0] inflight;
  logic [1:0] inflight_next;
  logic [22:0] buffer_dist [4];
  logic [31:0] buffer_row [4];
  logic write_half;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [5:0] entry;

  logic [22:0] head_dist;
  logic [31:0] head_row;
  logic [22:0] next_dist;
  logic head_empty;
  logic next_empty;
  logic out_free;
  logic pop;
  logic send_null;
  logic last_taken;

  // Read ahead
  assign read_request = busy & ~null_list & ~finishing & ~next_pair[5]
                      & ({1'b0, count} + {1'b0, inflight, 1'b0} <= 4'd2);
  assign read_address = {qid, next_pair[4:0]};
  assign inflight_next = inflight + {1'b0, read_grant} - {1'b0, read_valid};

  always_ff @(posedge clk) begin
    if (read_valid) begin
      buffer_dist[{write_half, 1'b0}] <= read_words[0][DIST_W+31:32];
      buffer_dist[{write_half, 1'b1}] <= read_words[1][DIST_W+31:32];
      buffer_row[{write_half, 1'b0}] <= read_words[0][31:0];
      buffer_row[{write_half, 1'b1}] <= read_words[1][31:0];
    end
  end

  // Entry out
  // No distance of 128 INT8 dimensions reaches all ones, so the distance alone marks an empty entry.
  assign head_dist = buffer_dist[read_pointer];
  assign head_row = buffer_row[read_pointer];
  assign next_dist = buffer_dist[read_pointer + 2'd1];
  assign head_empty = head_dist == '1;
  assign next_empty = next_dist == '1;
  assign out_free = ~res_valid | res_ready;
  assign pop = busy & ~null_list & ~finishing & out_free
             & ((count >= 3'd2) | ((count != 3'd0) & (entry == 6'd63)));
  assign send_null = busy & null_list & ~finishing & out_free;
  assign last_taken = res_valid & res_ready & res_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      null_list <= 1'b0;
      finishing <= 1'b0;
      sent <= 1'b0;
      next_pair <= 6'd0;
      inflight <= 2'd0;
      write_half <= 1'b0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      entry <= 6'd0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        null_list <= start_null;
        finishing <= 1'b0;
        sent <= 1'b0;
        next_pair <= 6'd0;
        write_half <= 1'b0;
        read_pointer <= 2'd0;
        count <= 3'd0;
        entry <= 6'd0;
      end
    end else begin
      inflight <= inflight_next;
      if (read_grant) begin
        next_pair <= next_pair + 6'd1;
      end
      if (read_valid) begin
        write_half <= ~write_half;
      end
      count <= count + (read_valid ? 3'd2 : 3'd0) - {2'd0, pop};
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        entry <= entry + 6'd1;
      end
      if ((pop && (head_empty || next_empty || entry == 6'd63)) || send_null) begin
        finishing <= 1'b1;
      end
      if (last_taken) begin
        sent <= 1'b1;
      end
      if ((sent || last_taken) && inflight_next == 2'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      qid <= start_qid;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_null <= 1'b0;
      res_qid <= 3'd0;
      res_row <= '0;
      res_dist <= '0;
    end else if (pop || send_null) begin
      res_valid <= 1'b1;
      res_last <= send_null | head_empty | next_empty | (entry == 6'd63);
      res_null <= send_null | head_empty;
      res_qid <= qid;
      res_row <= send_null ? '1 : head_row;
      res_dist <= send_null ? '1 : head_dist;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign done = last_taken;
  assign done_qid = res_qid;

endmodule
