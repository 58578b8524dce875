// The predicate unit tests 8 attribute rows per cycle against the lane's part of the scan range
// and the query's enabled range-and-mask tests, and packs the pass bits of 8 beats into one 64-bit
// bitmap word. Every word of the range is written, with zeros for rows outside it and for beats
// that never come, so no bit of an earlier query survives. A beat waits while the compactor has
// yet to fetch the word of the previous query that it would overwrite.
module pfs_lane_predicate
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic head_valid,
  input  logic [LOCAL_BEAT_W-1:0] head_beat,
  input  logic [255:0] head_data,
  output logic pop,
  input  logic [1:0] query_loaded,
  input  logic [1:0] query_predicated,
  input  logic [1:0][NUM_TESTS-1:0] query_enable,
  input  logic [1:0][NUM_TESTS-1:0][31:0] query_mask,
  input  logic [1:0][NUM_TESTS-1:0][31:0] query_low,
  input  logic [1:0][NUM_TESTS-1:0][31:0] query_high,
  input  logic [1:0][LOCAL_ROW_W-1:0] query_first_row,
  input  logic [1:0][LOCAL_ROW_W-1:0] query_last_row,
  input  logic fetching,
  input  logic fetch_query,
  input  logic [7:0] fetch_word,
  output logic finished,
  output logic current_query,
  output logic bitmap_write,
  output logic [7:0] bitmap_address,
  output logic [63:0] bitmap_data,
  output logic tested_valid,
  output logic [7:0] tested_rows,
  output logic [7:0] passed_rows
);

  function automatic logic [LOCAL_BEAT_W-1:0] beat_of(logic [LOCAL_ROW_W-1:0] row);
    return LOCAL_BEAT_W'(row >> 3);
  endfunction

  function automatic logic [7:0] word_of(logic [LOCAL_ROW_W-1:0] row);
    return 8'(row >> 6);
  endfunction

  // Unsigned value >= bound, from byte compares merged as a tree to keep the carry chains short
  function automatic logic at_least(logic [31:0] value, logic [31:0] bound);
    logic [3:0] greater;
    logic [3:0] equal;
    logic [1:0] half_greater;
    logic [1:0] half_equal;

    for (int i = 0; i < 4; i++) begin
      greater[i] = value[8 * i +: 8] > bound[8 * i +: 8];
      equal[i] = value[8 * i +: 8] == bound[8 * i +: 8];
    end
    for (int i = 0; i < 2; i++) begin
      half_greater[i] = greater[2 * i + 1] || (equal[2 * i + 1] && greater[2 * i]);
      half_equal[i] = equal[2 * i + 1] && equal[2 * i];
    end
    return half_greater[1] || (half_equal[1] && (half_greater[0] || half_equal[0]));
  endfunction

  // Next beat
  logic query_ready;
  logic [7:0] head_word;
  logic head_last;
  logic overwrite_hazard;

  assign query_ready = query_loaded[current_query] && !query_predicated[current_query];
  assign head_word = head_beat[LOCAL_BEAT_W-1:3];
  assign head_last = head_beat == beat_of(query_last_row[current_query]);
  assign overwrite_hazard = fetching && fetch_query != current_query && head_word >= fetch_word && head_word <= word_of(query_last_row[fetch_query]);

  assign pop = query_ready && head_valid && !overwrite_hazard;
  assign finished = pop && head_last;

  // Beat register
  logic p1_clk;
  logic p1_valid;
  logic p1_query;
  logic p1_last;
  logic [LOCAL_BEAT_W-1:0] p1_beat;
  logic [255:0] p1_data;

  pfs_clock_gate u_p1_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_query <= current_query;
    p1_last <= head_last;
    p1_beat <= head_beat;
    p1_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_query <= 1'b0;
      p1_valid <= 1'b0;
    end else begin
      current_query <= current_query ^ finished;
      p1_valid <= pop;
    end
  end

  // Range and tests, 8 rows
  logic [7:0] in_range;
  logic [7:0] pass;
  logic [LOCAL_ROW_W-1:0] range_first;
  logic [LOCAL_ROW_W-1:0] range_last;
  logic [NUM_TESTS-1:0] test_enable;
  logic [NUM_TESTS-1:0][31:0] test_mask;
  logic [NUM_TESTS-1:0][31:0] test_low;
  logic [NUM_TESTS-1:0][31:0] test_high;

  assign range_first = query_first_row[p1_query];
  assign range_last = query_last_row[p1_query];
  assign test_enable = query_enable[p1_query];
  assign test_mask = query_mask[p1_query];
  assign test_low = query_low[p1_query];
  assign test_high = query_high[p1_query];

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [LOCAL_ROW_W-1:0] local_row;
    logic [31:0] attribute;
    logic [NUM_TESTS-1:0] test_pass;

    assign local_row = {p1_beat, 3'(row)};
    assign attribute = p1_data[32 * row +: 32];
    assign in_range[row] = local_row >= range_first && local_row <= range_last;

    for (genvar test = 0; test < NUM_TESTS; test++) begin : g_test
      logic [31:0] masked;

      assign masked = attribute & test_mask[test];
      assign test_pass[test] = !test_enable[test] || (at_least(masked, test_low[test]) && at_least(test_high[test], masked));
    end

    assign pass[row] = in_range[row] && &test_pass;
  end

  logic p2_valid;
  logic p2_last;
  logic [LOCAL_BEAT_W-1:0] p2_beat;
  logic [7:0] p2_pass;
  logic [7:0] p2_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_last <= p1_last;
    p2_beat <= p1_beat;
    p2_pass <= pass;
    p2_in_range <= in_range;
  end

  assign tested_valid = p2_valid;
  assign tested_rows = p2_in_range;
  assign passed_rows = p2_pass;

  // Bitmap word
  logic word_clk;
  logic word_open;
  logic [2:0] position;
  logic word_complete;

  assign position = p2_beat[2:0];
  assign word_complete = position == 3'd7 || p2_last;

  pfs_clock_gate u_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(p2_valid),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  // The SRAM takes the finished word in the next cycle, at the same edge that may start the next word.
  always_ff @(posedge word_clk) begin
    for (int part = 0; part < 8; part++) begin
      if (position == 3'(part)) begin
        bitmap_data[8 * part +: 8] <= p2_pass;
      end else if (!word_open) begin
        bitmap_data[8 * part +: 8] <= '0;
      end
    end
    bitmap_address <= p2_beat[LOCAL_BEAT_W-1:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_open <= 1'b0;
      bitmap_write <= 1'b0;
    end else begin
      bitmap_write <= p2_valid && word_complete;
      if (p2_valid) begin
        word_open <= !word_complete;
      end
    end
  end

  // Beats of a query cover exactly its part of the range, in order
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && head_beat < beat_of(query_first_row[current_query])));

endmodule
