// The compactor fetches the written bitmap words in order and turns their set bits into row IDs,
// lowest row first, one ID per cycle. A word passes through the SRAM output register, a select loop
// that strips its lowest set bit each cycle, and an encode stage, and each ID is written into the
// filling half of the ID list. The filling half is closed when it is full and after the query's last
// word, by an end token that follows the last ID.
module pfs_lane_compactor
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANE_W-1:0] cfg_lane,
  input  logic bitmap_write,
  input  logic [7:0] bitmap_address,
  input  logic [63:0] bitmap_data,
  input  logic [1:0] query_loaded,
  input  logic [1:0] query_fetched,
  input  logic [1:0][LOCAL_ROW_W-1:0] query_first_row,
  input  logic [1:0][LOCAL_ROW_W-1:0] query_last_row,
  input  logic [1:0][ROW_W-GLOBAL_ROW_W-1:0] query_window,
  input  logic fill_ready,
  output logic fetching,
  output logic fetch_query,
  output logic [7:0] fetch_word,
  output logic fetch_finished,
  output logic id_write,
  output logic [ROW_W-1:0] id_value,
  output logic id_close,
  output logic id_end,
  output logic id_query
);

  // Fetch
  function automatic logic [7:0] word_of(logic [LOCAL_ROW_W-1:0] row);
    return 8'(row >> 6);
  endfunction

  function automatic logic two_of_four(logic [3:0] x);
    return (x[0] && x[1]) || (x[0] && x[2]) || (x[0] && x[3]) || (x[1] && x[2]) || (x[1] && x[3]) || (x[2] && x[3]);
  endfunction

  logic [8:0] words_ready;
  logic start_ready;
  logic fetch_last;
  logic fetch_read;
  logic k1_free;

  assign start_ready = query_loaded[fetch_query] && !query_fetched[fetch_query] && !fetching;
  assign fetch_last = fetch_word == word_of(query_last_row[fetch_query]);
  assign fetch_read = fetching && words_ready != 0 && !bitmap_write && k1_free;
  assign fetch_finished = fetch_read && fetch_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_ready <= '0;
      fetching <= 1'b0;
      fetch_query <= 1'b0;
    end else begin
      words_ready <= words_ready + 9'(bitmap_write) - 9'(fetch_read);
      if (start_ready) begin
        fetching <= 1'b1;
      end else if (fetch_read && fetch_last) begin
        fetching <= 1'b0;
      end
      fetch_query <= fetch_query ^ fetch_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ready) begin
      fetch_word <= word_of(query_first_row[fetch_query]);
    end else if (fetch_read) begin
      fetch_word <= fetch_word + 1'b1;
    end
  end

  // Bitmap SRAM, predicate writes first
  logic [7:0] bitmap_sram_address;
  logic [63:0] bitmap_rdata;

  assign bitmap_sram_address = bitmap_write ? bitmap_address : fetch_word;

  pfs_sram_256x64 u_bitmap (
    .clk(clk),
    .ce(bitmap_write || fetch_read),
    .we(bitmap_write),
    .addr(bitmap_sram_address),
    .wdata(bitmap_data),
    .rdata(bitmap_rdata)
  );

  // Read in flight
  logic k1_valid;
  logic k1_last;
  logic k1_query;
  logic [7:0] k1_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      k1_last <= fetch_finished;
      k1_query <= fetch_query;
      k1_word <= fetch_word;
    end
  end

  // SRAM output register
  logic k2_clk;
  logic k2_valid;
  logic k2_last;
  logic k2_query;
  logic [7:0] k2_word;
  logic [63:0] k2_data;
  logic loop_load;

  assign k1_free = !k1_valid && !k2_valid;

  pfs_clock_gate u_k2_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(k1_valid),
    .scan_en(scan_en),
    .gated_clk(k2_clk)
  );

  always_ff @(posedge k2_clk) begin
    k2_data <= bitmap_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k2_valid <= 1'b0;
    end else if (k1_valid) begin
      k2_valid <= 1'b1;
    end else if (loop_load) begin
      k2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (k1_valid) begin
      k2_last <= k1_last;
      k2_query <= k1_query;
      k2_word <= k1_word;
    end
  end

  // Select loop
  logic loop_valid;
  logic loop_end;
  logic loop_query;
  logic [7:0] loop_word;
  logic [63:0] remaining;
  logic [63:0] lowest;
  logic [63:0] rest;
  logic [15:0] group_any;
  logic [15:0] group_two;
  logic [3:0] block_any;
  logic [3:0] block_two;
  logic many_bits;
  logic has_bits;
  logic word_empty;
  logic close_pending;
  logic [7:0] reserved;
  logic emit_id;
  logic emit_end;
  logic close_full;
  logic word_done;

  pfs_lane_lowest_set u_lowest (
    .value(remaining),
    .lowest(lowest)
  );

  // has_bits is kept in a register to take the 64-bit OR out of the loop's select path. Its next
  // value (two or more bits left) comes from 4-bit groups rather than from the prefix, which is slower.
  assign rest = remaining & ~lowest;
  assign word_empty = !has_bits;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = remaining[4 * group +: 4] != '0;
    assign group_two[group] = two_of_four(remaining[4 * group +: 4]);
  end

  for (genvar block = 0; block < 4; block++) begin : g_block
    assign block_any[block] = group_any[4 * block +: 4] != '0;
    assign block_two[block] = group_two[4 * block +: 4] != '0 || two_of_four(group_any[4 * block +: 4]);
  end

  assign many_bits = block_two != '0 || two_of_four(block_any);

  assign emit_id = loop_valid && !word_empty && !close_pending && fill_ready;
  assign emit_end = loop_valid && word_empty && loop_end && !close_pending;
  assign close_full = emit_id && reserved == 8'hff;
  assign word_done = loop_valid && word_empty && (!loop_end || emit_end);
  assign loop_load = k2_valid && (!loop_valid || word_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      close_pending <= 1'b0;
      reserved <= '0;
    end else begin
      if (loop_load) begin
        loop_valid <= 1'b1;
      end else if (word_done) begin
        loop_valid <= 1'b0;
      end
      if (close_full || emit_end) begin
        close_pending <= 1'b1;
      end else if (id_close) begin
        close_pending <= 1'b0;
      end
      if (close_full || emit_end) begin
        reserved <= '0;
      end else if (emit_id) begin
        reserved <= reserved + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loop_load) begin
      remaining <= k2_data;
      has_bits <= k2_data != '0;
      loop_end <= k2_last;
      loop_query <= k2_query;
      loop_word <= k2_word;
    end else if (emit_id) begin
      remaining <= rest;
      has_bits <= many_bits;
    end
  end

  // One-hot register
  logic k4_clk;
  logic k4_valid;
  logic k4_id;
  logic k4_close;
  logic k4_end;
  logic k4_query;
  logic [7:0] k4_word;
  logic [63:0] k4_onehot;

  pfs_clock_gate u_k4_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(emit_id),
    .scan_en(scan_en),
    .gated_clk(k4_clk)
  );

  always_ff @(posedge k4_clk) begin
    k4_onehot <= lowest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k4_valid <= 1'b0;
    end else begin
      k4_valid <= emit_id || emit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_id || emit_end) begin
      k4_id <= emit_id;
      k4_close <= close_full || emit_end;
      k4_end <= emit_end;
      k4_query <= loop_query;
      k4_word <= loop_word;
    end
  end

  // Encode and form the row ID
  logic [5:0] bit_index;
  logic id_clk;

  always_comb begin
    bit_index = '0;
    for (int i = 0; i < 64; i++) begin
      if (k4_onehot[i]) begin
        bit_index = bit_index | 6'(i);
      end
    end
  end

  pfs_clock_gate u_id_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(k4_valid && k4_id),
    .scan_en(scan_en),
    .gated_clk(id_clk)
  );

  always_ff @(posedge id_clk) begin
    id_value <= {query_window[k4_query], cfg_lane, k4_word, bit_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_write <= 1'b0;
      id_close <= 1'b0;
      id_end <= 1'b0;
    end else begin
      id_write <= k4_valid && k4_id;
      id_close <= k4_valid && k4_close;
      id_end <= k4_valid && k4_end;
    end
  end

  always_ff @(posedge clk) begin
    if (k4_valid) begin
      id_query <= k4_query;
    end
  end

  // Fetches never pass the predicate's writes
  assert property (@(posedge clk) disable iff (!rst_n) !(fetch_read && words_ready == 0));

endmodule
