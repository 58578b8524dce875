`timescale 1ns/1ps

// Self-checking top-level testbench of the PFS scan engine
module pfs_tb;

  localparam int LANE_ROWS = 16384;
  localparam int LIST_SIZE = 64;
  localparam realtime RING_PERIOD_NS = 10.0;
  localparam logic [63:0] NULL_ENTRY = '1;

  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_QVEC = 2'd1;
  localparam logic [1:0] KIND_RETURN = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_GATHER_DEPTH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ERR_QUERY = 8'h14;
  localparam logic [7:0] REG_ERR_KIND = 8'h18;

  localparam int STAT_ROWS = 0;
  localparam int STAT_SURVIVORS = 1;
  localparam int STAT_DISTANCES = 2;
  localparam int STAT_CANDIDATES = 3;
  localparam int STAT_STALE = 4;

  localparam int CORE_RUNNING = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int CORE_UNKNOWN = 2;

  // Row data families, chosen by the upper byte of the window
  localparam logic [7:0] FAMILY_FALLING = 8'hF0;
  localparam logic [7:0] FAMILY_TIES = 8'hF1;
  localparam logic [7:0] FAMILY_RISING = 8'hF2;
  localparam logic [7:0] FAMILY_STRADDLE = 8'hF3;

  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_FIFO = 1;
  localparam int ORDER_BUNCHED = 2;
  localparam int ORDER_ROTATE = 3;
  localparam int ORDER_HELD_LANE = 4;

  localparam int RATE_RISING = 0;
  localparam int RATE_RANDOM = 1;
  localparam int RATE_BUNCHED_LANE = 2;
  localparam int RATE_TOGETHER = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HOLD = 3;

  localparam int VEC_IDLE = 0;
  localparam int VEC_QUERY = 1;
  localparam int VEC_RETURN = 2;
  localparam int VEC_RAW = 3;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  wire ring_rst_n;
  logic [511:0] s_vec_tdata;
  logic [9:0] s_vec_tuser;
  logic s_vec_tlast;
  logic s_vec_tvalid;
  wire s_vec_tready;
  logic [255:0] s_attr_data;
  logic [16:0] s_attr_user;
  logic s_attr_valid;
  wire s_attr_ready;
  wire [39:0] m_gather_data;
  wire m_gather_valid;
  logic m_gather_credit;
  wire [63:0] m_res_tdata;
  wire [2:0] m_res_tuser;
  wire m_res_tlast;
  wire m_res_tvalid;
  logic m_res_tready;
  wire [7:0] ring_in_data;
  wire ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en;
  logic [10:0] scan_in;
  wire [10:0] scan_out;

  pfs_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_vec_tdata(s_vec_tdata),
    .s_vec_tuser(s_vec_tuser),
    .s_vec_tlast(s_vec_tlast),
    .s_vec_tvalid(s_vec_tvalid),
    .s_vec_tready(s_vec_tready),
    .s_attr_data(s_attr_data),
    .s_attr_user(s_attr_user),
    .s_attr_valid(s_attr_valid),
    .s_attr_ready(s_attr_ready),
    .m_gather_data(m_gather_data),
    .m_gather_valid(m_gather_valid),
    .m_gather_credit(m_gather_credit),
    .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser),
    .m_res_tlast(m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pfs_ring_agent ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Data of every row, a fixed function of its row ID
  class row_data;

    static function logic [63:0] mix(logic [63:0] value);
      logic [63:0] x;
      x = value + 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      return x ^ (x >> 31);
    endfunction

    static function logic [31:0] attribute(logic [31:0] row);
      logic [63:0] hash;
      if (row[31:28] == 4'hF)
        return row;
      hash = mix({32'hA77B_0D1E, row});
      return hash[31:0];
    endfunction

    // Falling rows have a squared norm that drops with the row's offset in its 2,048-row block, and
    // rising rows one that grows with the row's offset in its window
    static function logic [1023:0] shaped_vector(logic [31:0] row);
      logic [1023:0] vector;
      int unsigned remaining;
      int unsigned low;
      int unsigned high;
      int unsigned middle;

      vector = '0;
      if (row[31:24] == FAMILY_RISING)
        remaining = 200000 + 25 * int'(row[15:0]);
      else
        remaining = 1500000 - (int'(row[10:0]) * 4 + int'(row[15:14])) * 16;
      for (int d = 0; d < 128 && remaining != 0; d++) begin
        low = 0;
        high = 127;
        while (low < high) begin
          middle = (low + high + 1) / 2;
          if (middle * middle <= remaining)
            low = middle;
          else
            high = middle - 1;
        end
        vector[8*d +: 8] = low[7:0];
        remaining -= low * low;
      end
      return vector;
    endfunction

    static function logic [1023:0] vector(logic [31:0] row);
      logic [1023:0] value;
      logic [31:0] base;

      if (row[31:24] == FAMILY_FALLING || row[31:24] == FAMILY_RISING)
        return shaped_vector(row);
      base = row;
      if (row[31:24] == FAMILY_TIES)
        base[1:0] = 2'b00;
      if (row[31:24] == FAMILY_STRADDLE)
        base[15:0] = (row[15:0] + 16'd4) & 16'hFFF8;
      for (int w = 0; w < 16; w++)
        value[64*w +: 64] = mix({base, 32'(w)} ^ 64'h3C6E_F372_FE94_F82B);
      return value;
    endfunction

    static function logic [22:0] distance(logic [1023:0] query, logic [1023:0] row);
      int unsigned sum;
      int difference;
      sum = 0;
      for (int d = 0; d < 128; d++) begin
        difference = int'($signed(query[8*d +: 8])) - int'($signed(row[8*d +: 8]));
        sum += difference * difference;
      end
      return sum[22:0];
    endfunction

    static function logic [255:0] attribute_beat(logic [15:0] window, int beat);
      logic [255:0] data;
      for (int j = 0; j < 8; j++)
        data[32*j +: 32] = attribute({window, 16'(beat * 8 + j)});
      return data;
    endfunction

  endclass

  // Query and its expected result
  class query_c;
    int serial;
    logic [2:0] qid;
    logic [3:0] enables;
    logic [15:0] window;
    logic [15:0] first;
    logic [15:0] last;
    logic [31:0] mask [4];
    logic [31:0] low [4];
    logic [31:0] high [4];
    logic [1023:0] vector;
    logic [511:0] junk;
    logic [63:0] expected [$];
    int survivors;
    int survivors_lane [4];
    int rows_lane [4];
    int beat_rows_lane [4];
    bit waiting [logic [31:0]];
    int returns_due;
    bit ninth;
    bit retired;
    int fixed_id;
    bit attr_lead;
    bit measure_attr;
    longint desc_cycle;
    longint previous_tlast;
    longint last_return_cycle;
    longint first_valid_cycle;
    int result_index;

    function void use_test(int index, logic [31:0] test_mask, logic [31:0] test_low, logic [31:0] test_high);
      enables[index] = 1'b1;
      mask[index] = test_mask;
      low[index] = test_low;
      high[index] = test_high;
    endfunction

    function bit passes(logic [31:0] attr);
      for (int i = 0; i < 4; i++)
        if (enables[i] && ((attr & mask[i]) < low[i] || (attr & mask[i]) > high[i]))
          return 1'b0;
      return 1'b1;
    endfunction

    // Reference result
    function void prepare();
      logic [63:0] keys [$];
      logic [31:0] row;
      int lane;

      expected.delete();
      waiting.delete();
      survivors = 0;
      for (int n = 0; n < 4; n++) begin
        survivors_lane[n] = 0;
        rows_lane[n] = 0;
        beat_rows_lane[n] = 0;
      end
      if (last >= first) begin
        for (int r = int'(first); r <= int'(last); r++) begin
          row = {window, 16'(r)};
          lane = r / LANE_ROWS;
          rows_lane[lane]++;
          if (passes(row_data::attribute(row))) begin
            survivors++;
            survivors_lane[lane]++;
            waiting[row] = 1'b1;
            keys.push_back({9'd0, row_data::distance(vector, row_data::vector(row)), row});
          end
        end
        for (int b = int'(first) / 8; b <= int'(last) / 8; b++)
          beat_rows_lane[b * 8 / LANE_ROWS] += 8;
      end
      keys.sort();
      for (int i = 0; i < keys.size() && i < LIST_SIZE; i++)
        expected.push_back(keys[i]);
      if (keys.size() == 0)
        expected.push_back(NULL_ENTRY);
    endfunction

    function logic [511:0] descriptor();
      logic [511:0] beat;
      beat = junk;
      beat[2:0] = qid;
      beat[11:8] = enables;
      beat[31:16] = window;
      beat[47:32] = first;
      beat[63:48] = last;
      for (int i = 0; i < 4; i++) begin
        beat[64 + 96*i +: 32] = mask[i];
        beat[96 + 96*i +: 32] = low[i];
        beat[128 + 96*i +: 32] = high[i];
      end
      return beat;
    endfunction

  endclass

  // Queries drawn from the run's seed
  class stimulus;
    logic [63:0] state;
    int serial;
    bit window_used [logic [15:0]];

    function new(int seed);
      state = row_data::mix(64'(seed) ^ 64'h7E57_0000_0000_0001);
      serial = 0;
    endfunction

    function logic [31:0] random();
      logic [63:0] hash;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      hash = row_data::mix(state);
      return hash[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(random() % 32'(high - low + 1));
    endfunction

    function logic [15:0] fresh_window();
      logic [15:0] window;
      do
        window = 16'(random() % 32'hF000);
      while (window_used.exists(window));
      return window;
    endfunction

    function logic [15:0] family_window(logic [7:0] family);
      logic [15:0] window;
      do
        window = {family, 8'(random())};
      while (window_used.exists(window));
      return window;
    endfunction

    function query_c make(logic [15:0] window, int first, int last);
      query_c q;
      q = new();
      q.serial = serial++;
      q.window = window;
      q.first = 16'(first);
      q.last = 16'(last);
      q.enables = 4'd0;
      for (int i = 0; i < 4; i++) begin
        q.mask[i] = random();
        q.low[i] = random();
        q.high[i] = random();
      end
      for (int w = 0; w < 32; w++)
        q.vector[32*w +: 32] = random();
      for (int w = 0; w < 16; w++)
        q.junk[32*w +: 32] = random();
      q.ninth = 1'b0;
      q.retired = 1'b0;
      q.fixed_id = -1;
      q.attr_lead = 1'b0;
      q.measure_attr = 1'b0;
      q.desc_cycle = 0;
      q.previous_tlast = 0;
      q.last_return_cycle = 0;
      q.first_valid_cycle = 0;
      q.result_index = 0;
      q.returns_due = 0;
      return q;
    endfunction

    // Test on a 5-bit field of the attribute that passes count values out of 32
    function void use_fraction(query_c q, int index, int shift, int count);
      int start;
      start = range(0, 32 - count);
      q.use_test(index, 32'h1F << shift, 32'(start) << shift, 32'(start + count - 1) << shift);
    endfunction

    // Query over a row range with survivors drawn from two attribute fields
    function query_c range_query(int first, int last, int count, int second_count);
      query_c q;
      int shift;
      q = make(fresh_window(), first, last);
      shift = 5 * range(0, 2);
      use_fraction(q, range(0, 1), shift, count);
      use_fraction(q, range(2, 3), shift + 15, second_count);
      return q;
    endfunction

    // Same, over a given number of rows placed at random inside one lane
    function query_c lane_query(int lane, int rows, int count, int second_count);
      int first;
      first = lane * LANE_ROWS + range(0, LANE_ROWS - rows);
      return range_query(first, first + rows - 1, count, second_count);
    endfunction

  endclass

  typedef struct {
    logic [1:0] lane;
    logic [5:0] slot;
    logic [31:0] row;
    longint due;
    int serial;
  } request_t;

  typedef struct {
    logic [511:0] data;
    logic [9:0] user;
    logic last;
    bit stale;
    bit reserved_kind;
  } raw_beat_t;

  // Run settings
  string test_name;
  string test_names [$];
  int seed;
  real period_ns;
  real step_delay;
  realtime core_period_ns;
  realtime core_edge_time;
  longint cycle_limit;
  int stall_limit;
  string stall_note;

  // Clock and reset state
  longint cycle;
  logic [4:0] core_history;
  logic core_reset_request;
  bit core_checking;
  longint release_cycle;
  longint first_ready_cycle;
  longint first_transfer_cycle;

  // Random streams
  stimulus stim;
  logic [63:0] drive_state;

  // Scoreboard
  query_c outstanding [8];
  logic [7:0] busy;
  query_c by_window [logic [15:0]];
  query_c to_issue [$];
  query_c vec_queue [$];
  query_c attr_queue [$];
  int list_qid;
  longint tlast_cycle [8];
  int errors;
  int completed_queries;

  // Expected core registers since the last core reset
  int rows_expected [4];
  int beat_rows_expected [4];
  int survivors_expected [4];
  int distances_expected [4];
  int stale_expected [4];
  int err_query_expected;
  int err_kind_expected;
  int candidates_min;

  // Vector stream driver
  int vec_kind;
  int vec_index;
  int vec_gap;
  query_c vec_query;
  request_t vec_return;
  logic [1023:0] vec_return_vector;
  raw_beat_t raw_queue [$];
  int query_first_pct;
  int query_gap_pct;
  int return_gap_pct;
  int return_gap_min;
  int return_gap_max;

  // Attribute stream driver
  query_c attr_query;
  int attr_beat;
  int attr_gap;
  int attr_gap_pct;
  int attr_lead_pct;
  bit attr_held;
  longint attr_log [$];

  // Gather fabric model
  request_t pending [$];
  logic [63:0] slot_busy [4];
  int in_flight;
  int max_in_flight;
  int credits_owed;
  int credit_pct;
  int engine_credits;
  int return_order;
  int latency_min;
  int latency_max;
  int hold_serial;
  bit held_rows [logic [31:0]];
  int bunch_lane;
  int bunch_left;
  int bunch_length;
  int hold_cycles;
  int release_cycles;
  bit measure_returns;
  longint return_log [$];
  int overtake_early;
  int overtake_late;
  int overtake_lane;
  int overtakes;
  int pending_at_descriptor;

  // Result stream
  int ready_mode;
  int ready_pct;
  int ready_run;
  bit hold_results;

  // Sampled outputs, as seen at the coming edge
  logic vec_ready_seen;
  logic attr_ready_seen;
  logic gather_valid_seen;
  logic [39:0] gather_data_seen;
  logic res_valid_seen;
  logic [63:0] res_data_seen;
  logic [2:0] res_user_seen;
  logic res_last_seen;
  int idle_cycles;
  bit check_pending;
  longint distances_total;
  longint candidates_total;

  bit status_watch;
  bit rate_window;
  int refused_cycles;
  int refused_other_cycles;
  int dry_cycles;
  int held_cycles;
  bit status_reading;
  int status_reads;
  bit status_held [logic [7:0]];

  event core_tick;





  // Random numbers

  function automatic logic [31:0] drive_random();
    logic [63:0] hash;
    drive_state = drive_state + 64'h9E37_79B9_7F4A_7C15;
    hash = row_data::mix(drive_state);
    return hash[31:0];
  endfunction

  function automatic int drive_range(int low, int high);
    return low + int'(drive_random() % 32'(high - low + 1));
  endfunction

  function automatic bit drive_chance(int percent);
    return drive_random() % 100 < 32'(percent);
  endfunction

  // Failures and figures

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 200) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // Cycles per event over the middle half of a log
  function automatic real middle_rate(longint log [$]);
    int first;
    int last;
    if (log.size() < 8)
      return 0.0;
    first = log.size() / 4;
    last = log.size() * 3 / 4;
    return real'(log[last] - log[first]) / real'(last - first);
  endfunction

  // Scoreboard updates

  function automatic bit id_queued(int id);
    foreach (vec_queue[i])
      if (!vec_queue[i].ninth && vec_queue[i].qid == 3'(id))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_id();
    for (int id = 0; id < 8; id++)
      if (!busy[id] && !id_queued(id))
        return id;
    return -1;
  endfunction

  function automatic int queued_queries();
    int count;
    count = 0;
    foreach (vec_queue[i])
      if (!vec_queue[i].ninth)
        count++;
    return count;
  endfunction

  function automatic void query_accepted(query_c q);
    if (busy[q.qid] || q.retired) begin
      if (!q.ninth)
        fail($sformatf("testbench sent query %0d with id %0d still outstanding", q.serial, q.qid));
      err_query_expected++;
      q.desc_cycle = cycle;
      return;
    end
    if (q.ninth)
      fail($sformatf("query %0d was meant to reuse an outstanding id, but id %0d is free", q.serial, q.qid));
    busy[q.qid] = 1'b1;
    outstanding[q.qid] = q;
    by_window[q.window] = q;
    q.desc_cycle = cycle;
    q.previous_tlast = tlast_cycle[q.qid];
    pending_at_descriptor = pending.size();
    for (int n = 0; n < 4; n++) begin
      rows_expected[n] += q.rows_lane[n];
      beat_rows_expected[n] += q.beat_rows_lane[n];
      survivors_expected[n] += q.survivors_lane[n];
    end
    candidates_min += (q.survivors < LIST_SIZE) ? q.survivors : LIST_SIZE;
  endfunction

  function automatic void query_finished(query_c q);
    busy[q.qid] = 1'b0;
    outstanding[q.qid] = null;
    by_window.delete(q.window);
    stim.window_used.delete(q.window);
    tlast_cycle[q.qid] = cycle;
    completed_queries++;
  endfunction

  function automatic void result_transfer();
    query_c q;
    int index;
    logic [63:0] wanted;

    if (list_qid < 0) begin
      q = outstanding[res_user_seen];
      if (q == null) begin
        fail($sformatf("result entry %h for id %0d, which is not outstanding", res_data_seen, res_user_seen));
        return;
      end
      if (q.waiting.num() != 0 || q.returns_due != 0)
        fail($sformatf("list of query %0d starts with %0d rows not requested and %0d returns not sent",
                       q.serial, q.waiting.num(), q.returns_due));
      list_qid = int'(res_user_seen);
    end else if (int'(res_user_seen) != list_qid) begin
      fail($sformatf("entry for id %0d inside the list of id %0d", res_user_seen, list_qid));
    end
    q = outstanding[list_qid];
    index = q.result_index;
    if (index >= q.expected.size()) begin
      fail($sformatf("query %0d (id %0d) has an extra entry %h", q.serial, q.qid, res_data_seen));
    end else begin
      wanted = q.expected[index];
      if (res_data_seen != wanted)
        fail($sformatf("query %0d (id %0d) entry %0d is distance %0d row %h, expected distance %0d row %h",
                       q.serial, q.qid, index, res_data_seen[63:32], res_data_seen[31:0],
                       wanted[63:32], wanted[31:0]));
      if (res_last_seen != (index == q.expected.size() - 1))
        fail($sformatf("query %0d (id %0d) entry %0d of %0d has tlast %0d", q.serial, q.qid, index,
                       q.expected.size(), res_last_seen));
    end
    q.result_index++;
    if (res_last_seen) begin
      list_qid = -1;
      query_finished(q);
    end
  endfunction

  function automatic void gather_request();
    logic [1:0] lane;
    logic [5:0] slot;
    logic [31:0] row;
    request_t request;
    query_c q;

    lane = gather_data_seen[39:38];
    slot = gather_data_seen[37:32];
    row = gather_data_seen[31:0];
    request.serial = -1;
    if (engine_credits <= 0)
      fail($sformatf("gather request for row %h with no credit left", row));
    engine_credits--;
    if (row[15:14] != lane)
      fail($sformatf("gather request for row %h names lane %0d", row, lane));
    q = by_window.exists(row[31:16]) ? by_window[row[31:16]] : null;
    if (q == null || !q.waiting.exists(row)) begin
      fail($sformatf("gather request for row %h, which no outstanding query waits for", row));
    end else begin
      q.waiting.delete(row);
      q.returns_due++;
      request.serial = q.serial;
    end
    if (slot_busy[lane][slot])
      fail($sformatf("lane %0d slot %0d requested again before its return", lane, slot));
    if (core_history[0] == 1'b0)
      return;
    request.lane = lane;
    request.slot = slot;
    request.row = row;
    request.due = cycle + longint'(drive_range(latency_min, latency_max));
    pending.push_back(request);
    slot_busy[lane][slot] = 1'b1;
    in_flight++;
    if (in_flight > max_in_flight)
      max_in_flight = in_flight;
  endfunction

  function automatic void return_accepted(request_t request);
    query_c q;
    slot_busy[request.lane][request.slot] = 1'b0;
    in_flight--;
    credits_owed++;
    distances_expected[request.lane]++;
    if (by_window.exists(request.row[31:16])) begin
      q = by_window[request.row[31:16]];
      if (q.serial == request.serial) begin
        q.returns_due--;
        q.last_return_cycle = cycle;
      end
    end
    if (measure_returns)
      return_log.push_back(cycle);
    if (request.serial == overtake_late && int'(request.lane) == overtake_lane)
      foreach (pending[i])
        if (pending[i].serial == overtake_early && int'(pending[i].lane) == overtake_lane) begin
          overtakes++;
          break;
        end
  endfunction

  // Vector stream

  function automatic void vec_transfer();
    raw_beat_t beat;
    case (vec_kind)
      VEC_QUERY: begin
        if (vec_index == 0)
          query_accepted(vec_query);
        vec_index++;
        if (vec_index == 3)
          vec_kind = VEC_IDLE;
        else if (drive_chance(query_gap_pct))
          vec_gap = drive_range(1, 6);
      end
      VEC_RETURN: begin
        vec_index++;
        if (vec_index == 2) begin
          return_accepted(vec_return);
          vec_kind = VEC_IDLE;
        end else if (drive_chance(return_gap_pct)) begin
          vec_gap = drive_range(return_gap_min, return_gap_max);
        end
      end
      VEC_RAW: begin
        beat = raw_queue.pop_front();
        if (beat.reserved_kind)
          err_kind_expected++;
        if (beat.stale && beat.last)
          stale_expected[beat.user[7:6]]++;
        if (beat.last)
          vec_kind = VEC_IDLE;
      end
      default: fail("vector beat accepted while the testbench presented none");
    endcase
  endfunction

  function automatic bit due_return();
    foreach (pending[i])
      if (pending[i].due <= cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit due_in_other_lane(logic [1:0] lane);
    foreach (pending[i])
      if (pending[i].due <= cycle && pending[i].lane != lane)
        return 1'b1;
    return 1'b0;
  endfunction

  // Held-lane order: each lane in turn has its due rows held for hold_cycles, and then they go first
  // for release_cycles (none by default, so the lane's rows then come back at random with the rest)
  function automatic int held_lane();
    return int'((cycle / longint'(hold_cycles + release_cycles)) % 4);
  endfunction

  function automatic bit lane_holding(logic [1:0] lane);
    return return_order == ORDER_HELD_LANE && int'(lane) == held_lane() &&
           cycle % longint'(hold_cycles + release_cycles) < longint'(hold_cycles);
  endfunction

  function automatic bit pick_return();
    int choices [$];
    int lane_choices [$];
    int choice;

    foreach (pending[i])
      if (pending[i].due <= cycle && pending[i].serial != hold_serial && !held_rows.exists(pending[i].row) &&
          !lane_holding(pending[i].lane))
        choices.push_back(i);
    if (choices.size() == 0)
      return 1'b0;
    choice = choices[0];
    if (return_order == ORDER_RANDOM) begin
      choice = choices[drive_range(0, choices.size() - 1)];
    end else if (return_order == ORDER_BUNCHED) begin
      for (int step = 0; step < 5 && lane_choices.size() == 0; step++) begin
        if (step > 0 || bunch_left == 0) begin
          bunch_lane = (bunch_lane + 1) % 4;
          bunch_left = bunch_length;
        end
        foreach (choices[i])
          if (int'(pending[choices[i]].lane) == bunch_lane)
            lane_choices.push_back(choices[i]);
      end
      choice = lane_choices[drive_range(0, lane_choices.size() - 1)];
      bunch_left--;
    end else if (return_order == ORDER_ROTATE) begin
      for (int step = 1; step <= 4 && lane_choices.size() == 0; step++)
        foreach (choices[i])
          if (lane_choices.size() == 0 && int'(pending[choices[i]].lane) == (bunch_lane + step) % 4)
            lane_choices.push_back(choices[i]);
      choice = lane_choices[0];
      bunch_lane = int'(pending[choice].lane);
    end else if (return_order == ORDER_HELD_LANE) begin
      foreach (choices[i])
        if (int'(pending[choices[i]].lane) == held_lane())
          lane_choices.push_back(choices[i]);
      if (lane_choices.size() > 0)
        choice = lane_choices[0];
      else
        choice = choices[drive_range(0, choices.size() - 1)];
    end
    vec_return = pending[choice];
    pending.delete(choice);
    vec_return_vector = row_data::vector(vec_return.row);
    return 1'b1;
  endfunction

  function automatic void drive_vec(bit fired);
    bit query_ready;
    logic [31:0] noise;

    if (s_vec_tvalid && !fired)
      return;
    s_vec_tvalid = 1'b0;
    if (core_history[0] == 1'b0)
      return;
    if (vec_gap > 0) begin
      vec_gap--;
      return;
    end

    // Next packet
    if (vec_kind == VEC_IDLE) begin
      query_ready = vec_queue.size() > 0 && (vec_queue[0].ninth || !busy[vec_queue[0].qid]);
      if (raw_queue.size() > 0) begin
        vec_kind = VEC_RAW;
      end else if (query_ready && drive_chance(query_first_pct)) begin
        vec_kind = VEC_QUERY;
      end else if (pick_return()) begin
        vec_kind = VEC_RETURN;
      end else if (query_ready) begin
        vec_kind = VEC_QUERY;
      end
      if (vec_kind == VEC_QUERY)
        vec_query = vec_queue.pop_front();
      vec_index = 0;
      if (vec_kind == VEC_IDLE)
        return;
    end

    // Present the beat
    s_vec_tvalid = 1'b1;
    case (vec_kind)
      VEC_QUERY: begin
        noise = drive_random();
        s_vec_tuser = {(vec_index == 0) ? KIND_DESC : KIND_QVEC, noise[7:0]};
        s_vec_tlast = (vec_index == 2);
        if (vec_index == 0)
          s_vec_tdata = vec_query.descriptor();
        else if (vec_index == 1)
          s_vec_tdata = vec_query.vector[511:0];
        else
          s_vec_tdata = vec_query.vector[1023:512];
      end
      VEC_RETURN: begin
        s_vec_tuser = {KIND_RETURN, vec_return.lane, vec_return.slot};
        s_vec_tlast = (vec_index == 1);
        s_vec_tdata = (vec_index == 0) ? vec_return_vector[511:0] : vec_return_vector[1023:512];
      end
      default: begin
        s_vec_tuser = raw_queue[0].user;
        s_vec_tlast = raw_queue[0].last;
        s_vec_tdata = raw_queue[0].data;
      end
    endcase
  endfunction

  // Attribute stream

  function automatic void attr_transfer();
    if (attr_query == null) begin
      fail("attribute beat accepted while the testbench presented none");
      return;
    end
    if (attr_query.measure_attr)
      attr_log.push_back(cycle);
    attr_beat++;
    if (attr_beat > int'(attr_query.last) / 8)
      attr_query = null;
    else if (drive_chance(attr_gap_pct))
      attr_gap = drive_range(1, 4);
  endfunction

  function automatic void drive_attr(bit fired);
    query_c q;

    if (s_attr_valid && !fired)
      return;
    s_attr_valid = 1'b0;
    if (core_history[0] == 1'b0 || attr_held)
      return;
    if (attr_gap > 0) begin
      attr_gap--;
      return;
    end
    if (attr_query == null) begin
      if (attr_queue.size() == 0)
        return;
      q = attr_queue[0];
      if (!q.attr_lead && q.desc_cycle == 0)
        return;
      attr_query = attr_queue.pop_front();
      attr_beat = int'(attr_query.first) / 8;
    end
    s_attr_valid = 1'b1;
    s_attr_data = row_data::attribute_beat(attr_query.window, attr_beat);
    s_attr_user = {attr_query.qid, 13'(attr_beat), attr_beat == int'(attr_query.last) / 8};
  endfunction

  // Credits and result backpressure

  function automatic void drive_credit();
    m_gather_credit = 1'b0;
    if (core_history[0] == 1'b1 && credits_owed > 0 && drive_chance(credit_pct)) begin
      m_gather_credit = 1'b1;
      credits_owed--;
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_ALWAYS: m_res_tready = 1'b1;
      READY_RANDOM: m_res_tready = drive_chance(ready_pct);
      READY_BURSTS: begin
        if (ready_run == 0) begin
          m_res_tready = !m_res_tready;
          ready_run = m_res_tready ? drive_range(1, 40) : drive_range(1, 60);
        end
        ready_run--;
      end
      default: m_res_tready = 1'b0;
    endcase
  endfunction

  // Resets

  function automatic void flush_west();
    foreach (to_issue[i])
      stim.window_used.delete(to_issue[i].window);
    foreach (vec_queue[i])
      stim.window_used.delete(vec_queue[i].window);
    foreach (attr_queue[i])
      stim.window_used.delete(attr_queue[i].window);
    to_issue.delete();
    vec_queue.delete();
    attr_queue.delete();
    raw_queue.delete();
    pending.delete();
    vec_kind = VEC_IDLE;
    vec_gap = 0;
    s_vec_tvalid = 1'b0;
    attr_query = null;
    attr_gap = 0;
    s_attr_valid = 1'b0;
    for (int n = 0; n < 4; n++)
      slot_busy[n] = '0;
    in_flight = 0;
    credits_owed = 0;
    m_gather_credit = 1'b0;
    release_cycle = 0;
    first_ready_cycle = 0;
    first_transfer_cycle = 0;
  endfunction

  function automatic void clear_core();
    for (int id = 0; id < 8; id++)
      if (outstanding[id] != null) begin
        stim.window_used.delete(outstanding[id].window);
        outstanding[id] = null;
      end
    busy = '0;
    by_window.delete();
    list_qid = -1;
    for (int n = 0; n < 4; n++) begin
      rows_expected[n] = 0;
      beat_rows_expected[n] = 0;
      survivors_expected[n] = 0;
      distances_expected[n] = 0;
      stale_expected[n] = 0;
    end
    err_query_expected = 0;
    err_kind_expected = 0;
    candidates_min = 0;
    engine_credits = (ring.gather_depth == 8'd0) ? 256 : int'(ring.gather_depth);
  endfunction

  function automatic bit work_pending();
    return busy != 8'd0 || to_issue.size() > 0 || vec_queue.size() > 0 || attr_queue.size() > 0 || attr_query != null ||
           pending.size() > 0 || raw_queue.size() > 0 || vec_kind != VEC_IDLE;
  endfunction

  // One core cycle, run just after the rising edge
  task automatic core_step();
    bit vec_fire;
    bit attr_fire;
    bit res_fire;
    bit gather_seen;
    logic res_valid_now;

    cycle++;
    core_history = {core_history[3:0], rst_n};
    if (core_history[4] == 1'b0)
      core_checking = 1'b1;

    // Transfers at this edge
    vec_fire = s_vec_tvalid && vec_ready_seen;
    attr_fire = s_attr_valid && attr_ready_seen;
    res_fire = res_valid_seen && m_res_tready;
    gather_seen = gather_valid_seen;
    if (core_checking) begin
      if (res_fire)
        result_transfer();
      if (vec_fire)
        vec_transfer();
      if (attr_fire)
        attr_transfer();
      if (gather_seen)
        gather_request();
      if (m_gather_credit)
        engine_credits++;
    end

    // Reset of the west side and of the core
    if (core_history[0] == 1'b0 && core_history[1] == 1'b1)
      flush_west();
    if (core_history[4] == 1'b0)
      clear_core();
    if (core_history[1:0] == 2'b01)
      release_cycle = cycle;

    // Outputs for the coming edge
    res_valid_now = m_res_tvalid;
    if (core_checking) begin
      // Readies and valids must be low from edge 5 of a reset, the edge that clears the logic, through
      // edge 4 after its release. Until then the port registers run, and a held result must stay.
      if (core_history[3] == 1'b0 && (s_vec_tready || s_attr_ready))
        fail($sformatf("core reset in effect, but s_vec_tready %0d s_attr_ready %0d", s_vec_tready, s_attr_ready));
      if (core_history[3] == 1'b0 && (m_gather_valid || m_res_tvalid))
        fail($sformatf("core reset in effect, but m_gather_valid %0d m_res_tvalid %0d", m_gather_valid, m_res_tvalid));
      if (core_history[3] == 1'b1 && res_valid_seen && !m_res_tready &&
          (!m_res_tvalid || m_res_tdata != res_data_seen || m_res_tuser != res_user_seen ||
           m_res_tlast != res_last_seen))
        fail("result entry changed while m_res_tready was low");
      if (core_history == 5'b11111 && res_valid_now && busy == 8'd0)
        fail($sformatf("m_res_tvalid high with no query outstanding (data %h)", m_res_tdata));
      if (core_history == 5'b11111 && res_valid_now && list_qid < 0 && busy != 8'd0) begin
        if (outstanding[m_res_tuser] == null)
          fail($sformatf("list offered for id %0d, which is not outstanding", m_res_tuser));
        else if (outstanding[m_res_tuser].waiting.num() != 0 || outstanding[m_res_tuser].returns_due != 0)
          fail($sformatf("list of id %0d offered before all of its returns arrived", m_res_tuser));
        else if (outstanding[m_res_tuser].first_valid_cycle == 0)
          outstanding[m_res_tuser].first_valid_cycle = cycle;
      end
      if (first_ready_cycle == 0 && release_cycle != 0 && (s_vec_tready || s_attr_ready))
        first_ready_cycle = cycle + 1;
      if (first_transfer_cycle == 0 && release_cycle != 0 && (vec_fire || attr_fire))
        first_transfer_cycle = cycle;
    end
    vec_ready_seen = s_vec_tready;
    attr_ready_seen = s_attr_ready;
    gather_valid_seen = m_gather_valid;
    gather_data_seen = m_gather_data;
    res_valid_seen = res_valid_now;
    res_data_seen = m_res_tdata;
    res_user_seen = m_res_tuser;
    res_last_seen = m_res_tlast;

    // Inputs for the coming edge
    drive_vec(vec_fire);
    drive_attr(attr_fire);
    drive_credit();
    drive_ready();
    rst_n = core_reset_request;

    // Watchdogs
    if (vec_fire || attr_fire || res_fire || gather_seen || !work_pending() || hold_results)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > stall_limit) begin
      fail($sformatf("no transfer on any core port for %0d cycles with work pending%s", stall_limit, stall_note));
      $display("outstanding ids %h, %0d gathers in flight, %0d returns due, %0d queries waiting to be sent",
               busy, in_flight, pending.size(), vec_queue.size());
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (status_watch)
      status_held[busy] = 1'b1;
    if (rate_window) begin
      if (s_vec_tvalid && !s_vec_tready && vec_kind == VEC_RETURN) begin
        refused_cycles++;
        if (due_in_other_lane(vec_return.lane))
          refused_other_cycles++;
      end
      if (!s_vec_tvalid && !due_return())
        dry_cycles++;
      if (!s_vec_tvalid && due_return())
        held_cycles++;
    end
    -> core_tick;
  endtask

  // Clocks
  initial begin
    int period_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    step_delay = real'(period_ps / 10) / 1000.0;
    core_period_ns = real'(period_ps) / 1000.0;
    clk = 1'b0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      core_edge_time = $realtime;
      #(step_delay);
      core_step();
    end
  end

  // Test helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_idle();
    while (work_pending() || credits_owed > 0 || in_flight > 0 || s_vec_tvalid || s_attr_valid)
      @(core_tick);
    wait_cycles(20);
  endtask

  // Until every list of a set is sent, for at most a number of cycles
  task automatic wait_lists(input query_c queries [$], input int limit);
    int start;
    bit listed;

    start = int'(cycle);
    do begin
      @(core_tick);
      listed = 1'b1;
      foreach (queries[i])
        listed &= queries[i].result_index == queries[i].expected.size();
    end while (!listed && cycle < start + limit);
  endtask

  // Queue a query; the issuer gives it the next free id, or the one asked for
  function automatic void issue(query_c q);
    q.prepare();
    stim.window_used[q.window] = 1'b1;
    to_issue.push_back(q);
  endfunction

  // A query reusing an outstanding id is the deliberate ninth
  function automatic void issue_with_id(query_c q, int id, bit ninth);
    q.fixed_id = id;
    q.ninth = ninth;
    issue(q);
  endfunction

  initial begin
    query_c q;
    forever begin
      @(core_tick);
      while (to_issue.size() > 0) begin
        q = to_issue[0];
        if (q.fixed_id < 0 && (queued_queries() + $countones(busy) >= 8 || free_id() < 0))
          break;
        void'(to_issue.pop_front());
        q.qid = 3'((q.fixed_id < 0) ? free_id() : q.fixed_id);
        q.attr_lead = q.fixed_id < 0 && drive_range(0, 99) < attr_lead_pct;
        vec_queue.push_back(q);
        if (q.last >= q.first)
          attr_queue.push_back(q);
      end
    end
  end

  function automatic void queue_raw(logic [1:0] kind, logic [1:0] lane, logic [5:0] slot, int beats, bit stale);
    raw_beat_t beat;
    for (int b = 0; b < beats; b++) begin
      for (int w = 0; w < 16; w++)
        beat.data[32*w +: 32] = stim.random();
      beat.user = {kind, lane, slot};
      beat.last = (b == beats - 1);
      beat.stale = stale;
      beat.reserved_kind = (kind == KIND_RESERVED);
      raw_queue.push_back(beat);
    end
  endfunction

  // Ring access

  function automatic logic [7:0] lane_counter(int lane, int index);
    return 8'(8'h40 + 8'h20 * lane + 4 * index);
  endfunction

  task automatic ring_access(input logic [1:0] opcode, input logic [5:0] hop, input logic [7:0] address,
                             input logic [31:0] data, input int core_state, output logic [47:0] response);
    int id;
    ring.post({opcode, hop}, address, data, core_state, 0, id);
    ring.collect(id, response);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] response;
    ring_access(2'd0, 6'd0, address, stim.random(), CORE_RUNNING, response);
    value = response[47:16];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] response;
    ring_access(2'd1, 6'd0, address, value, CORE_RUNNING, response);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value != wanted)
      fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, wanted));
  endtask

  // Lane counters against the scoreboard; gives the totals for the pass fraction
  task automatic check_counters(output longint distances_total, output longint candidates_total);
    int ids [$];
    int id;
    logic [47:0] response;
    logic [31:0] value [4][5];

    // Post all twenty reads back to back, then collect them
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 5; s++) begin
        ring.post({2'd0, 6'd0}, lane_counter(n, s), stim.random(), CORE_RUNNING, 0, id);
        ids.push_back(id);
      end
    foreach (ids[i]) begin
      ring.collect(ids[i], response);
      value[i / 5][i % 5] = response[47:16];
    end

    distances_total = 0;
    candidates_total = 0;
    for (int n = 0; n < 4; n++) begin
      if (value[n][STAT_ROWS] != 32'(rows_expected[n]) && value[n][STAT_ROWS] != 32'(beat_rows_expected[n]))
        fail($sformatf("lane %0d rows tested is %0d, expected %0d rows in range or %0d rows in beats",
                       n, value[n][STAT_ROWS], rows_expected[n], beat_rows_expected[n]));
      if (value[n][STAT_SURVIVORS] != 32'(survivors_expected[n]))
        fail($sformatf("lane %0d survivors is %0d, expected %0d", n, value[n][STAT_SURVIVORS], survivors_expected[n]));
      if (value[n][STAT_DISTANCES] != 32'(distances_expected[n]))
        fail($sformatf("lane %0d distances is %0d, expected %0d", n, value[n][STAT_DISTANCES], distances_expected[n]));
      if (value[n][STAT_CANDIDATES] > value[n][STAT_DISTANCES])
        fail($sformatf("lane %0d sent %0d candidates from %0d distances", n, value[n][STAT_CANDIDATES],
                       value[n][STAT_DISTANCES]));
      if (value[n][STAT_STALE] != 32'(stale_expected[n]))
        fail($sformatf("lane %0d STALE_RETURNS is %0d, expected %0d", n, value[n][STAT_STALE], stale_expected[n]));
      distances_total += value[n][STAT_DISTANCES];
      candidates_total += value[n][STAT_CANDIDATES];
    end
    if (candidates_total < candidates_min)
      fail($sformatf("lanes sent %0d candidates, but the lists need at least %0d", candidates_total, candidates_min));
  endtask

  // Register checks run in one process, because the simulator compiles every call site of a task separately
  task automatic check_core_registers();
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  initial begin
    check_pending = 1'b0;
    forever begin
      wait (check_pending);
      expect_register(REG_ERR_QUERY, 32'(err_query_expected), "ERR_QUERY");
      expect_register(REG_ERR_KIND, 32'(err_kind_expected), "ERR_KIND");
      expect_register(REG_STATUS, {24'd0, busy}, "STATUS");
      check_counters(distances_total, candidates_total);
      check_pending = 1'b0;
    end
  end

  task automatic core_reset(input int length);
    core_reset_request = 1'b0;
    wait_cycles(length);
    core_reset_request = 1'b1;
    wait_cycles(1);
  endtask

  // Ring read of a core register that a core reset meets. Edge 5 of the reset lands the given number of core
  // edges before (negative) or after (positive) the ring edge that samples byte 5 of the read, and the reset
  // is left asserted. Positions -1, -2 and 1 lie inside the window in which either answer is allowed.
  task automatic read_across_reset(input logic [7:0] address, input logic [31:0] value, input int position);
    logic [31:0] data;
    logic [47:0] response;
    logic [1:0] wanted_opcode;
    logic [31:0] wanted_data;
    realtime last_byte_time;
    realtime clear_time;
    int place;
    int id;

    data = stim.random();
    ring.post({2'd0, 6'd0}, address, data, CORE_UNKNOWN, 0, id);
    ring.wait_taken(id, 0);
    last_byte_time = ring.edge_time + 5 * RING_PERIOD_NS;

    // A request made after a core edge reaches the pin for the next one, so edge 5 comes six edges on
    do begin
      @(core_tick);
      clear_time = core_edge_time + 6 * core_period_ns;
      if (clear_time < last_byte_time)
        place = -int'($floor((last_byte_time - clear_time) / core_period_ns)) - 1;
      else
        place = int'($floor((clear_time - last_byte_time) / core_period_ns)) + 1;
    end while (place < position);
    if (place != position)
      fail($sformatf("core reset for the read of %h came at edge %0d from byte 5, not %0d", address, place, position));
    core_reset_request = 1'b0;

    // Error before the boundary, the value from before the reset after it
    wanted_opcode = (position < 0) ? 2'd3 : 2'd2;
    wanted_data = (position < 0) ? data : value;
    ring.collect(id, response);
    if (response[7:6] != wanted_opcode || response[47:16] != wanted_data)
      fail($sformatf("read of %h, core reset edge 5 at %0d from byte 5: opcode %0d data %h, expected opcode %0d data %h",
                     address, position, response[7:6], response[47:16], wanted_opcode, wanted_data));
  endtask

  // The first beat after a core reset is taken at edge 5 after the release, the first edge at which a
  // ready is high. The caller offers a beat from the release on.
  function automatic void check_first_access(string name);
    if (first_ready_cycle - release_cycle != 4)
      fail($sformatf("%s: first ready %0d edges after release edge 1, expected 4", name, first_ready_cycle - release_cycle));
    if (first_transfer_cycle != first_ready_cycle)
      fail($sformatf("%s: first transfer at cycle %0d, first ready at cycle %0d", name, first_transfer_cycle,
                     first_ready_cycle));
  endfunction

  // Core reset while a list waits on m_res_tready and the west ports are idle. Every port register runs
  // through edge 4 and is cleared at edge 5. m_res_tready stays low at edges 1 to 4 and rises at edge 5,
  // so a result register that missed its clear would hand over an entry at edge 5.
  task automatic reset_during_list();
    logic [5:0] vec_ready_at;
    logic [5:0] attr_ready_at;
    logic [5:0] gather_at;
    logic [5:0] result_at;
    int start;

    ready_mode = READY_HOLD;
    hold_results = 1'b1;
    issue(stim.lane_query(1, 512, 2, 32));
    start = int'(cycle);
    do
      @(core_tick);
    while (!(res_valid_seen && vec_ready_seen && attr_ready_seen && !gather_valid_seen && pending.size() == 0 &&
             raw_queue.size() == 0 && vec_kind == VEC_IDLE && attr_query == null) && cycle < start + 20000);
    if (!res_valid_seen)
      fail("no list waiting on m_res_tready before the reset");

    core_reset_request = 1'b0;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      @(core_tick);
      vec_ready_at[edge_index] = vec_ready_seen;
      attr_ready_at[edge_index] = attr_ready_seen;
      gather_at[edge_index] = gather_valid_seen;
      result_at[edge_index] = res_valid_seen;
      if (edge_index == 4)
        ready_mode = READY_ALWAYS;
      m_res_tready = (edge_index == 4);
    end
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      if (vec_ready_at[edge_index] != (edge_index < 5) || attr_ready_at[edge_index] != (edge_index < 5))
        fail($sformatf("edge %0d of a core reset: s_vec_tready %0d s_attr_ready %0d, expected %0d", edge_index,
                       vec_ready_at[edge_index], attr_ready_at[edge_index], edge_index < 5));
      if (result_at[edge_index] != (edge_index < 5))
        fail($sformatf("edge %0d of a core reset: m_res_tvalid %0d, expected %0d", edge_index, result_at[edge_index],
                       edge_index < 5));
      if (gather_at[edge_index])
        fail($sformatf("edge %0d of a core reset: m_gather_valid with no request pending", edge_index));
    end
    hold_results = 1'b0;
    wait_cycles(10);
    attr_lead_pct = 100;
    issue(stim.lane_query(2, 1024, 2, 32));
    core_reset_request = 1'b1;
    wait_idle();
    check_first_access("reset during a list");
    check_core_registers();
  endtask

  // Runs

  // Sustained stream of full scans, then an attribute-bound full scan
  task automatic run_workload();
    query_c stream [$];
    query_c q;
    int queries;
    real loaded;

    queries = 3;
    void'($value$plusargs("queries=%d", queries));
    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 40;
    ready_mode = READY_RANDOM;
    ready_pct = 90;
    query_gap_pct = 10;
    attr_gap_pct = 0;
    attr_lead_pct = 50;

    // The fabric offers a return beat in every cycle here, so the figure measures the engine and not
    // the fabric. Gaps inside returns have their own run.
    return_gap_pct = 0;

    // Distance-bound stream
    measure_returns = 1'b1;
    for (int i = 0; i < queries; i++) begin
      q = stim.range_query(stim.range(0, 63), 65535 - stim.range(0, 63), 3, 28);
      if (stim.range(0, 1) == 1)
        q.use_test(2 + (q.enables[2] ? 1 : 0), 32'h0, 32'h0, stim.random());
      stream.push_back(q);
      issue(q);
    end
    wait_idle();
    measure_returns = 1'b0;

    // Attribute-bound scan at low selectivity
    q = stim.range_query(0, 65535, 1, 8);
    q.measure_attr = 1'b1;
    issue(q);
    wait_idle();

    loaded = 0.0;
    foreach (stream[i])
      if (real'(stream[i].first_valid_cycle - stream[i].last_return_cycle) > loaded)
        loaded = real'(stream[i].first_valid_cycle - stream[i].last_return_cycle);
    check_core_registers();
    figure("cycles_per_distance", middle_rate(return_log));
    figure("dsq_lanes", 16.0);

    // With returns passing each other in the input buffer this run gives 2.001 cycles per distance,
    // against 2.015 in stream order and about 2.03 in the model when each bank writes only the landing
    // FIFO's head. The bound fails an ingress that keeps stream order or a lane that loses its write
    // order, while the 2.0 target itself is left to the sign-off goal.
    if (middle_rate(return_log) > 2.008)
      fail($sformatf("%0.3f cycles per distance, above the bound of 2.008", middle_rate(return_log)));
    figure("attr_rows_per_cycle", attr_log.size() < 256 ? 0.0 :
           8.0 * real'(attr_log.size() - 128) / real'(attr_log[attr_log.size() - 65] - attr_log[63]));
    figure("candidate_pass_fraction", distances_total == 0 ? 0.0 : real'(candidates_total) / real'(distances_total));
    figure("loaded_latency_cycles", loaded);
  endtask

  // Eight queries held outstanding with returns pending, a ninth, and an id reused at once
  task automatic run_outstanding();
    query_c first_eight [$];
    query_c q;
    query_c reuse;
    bit returns_done;
    int id;

    return_order = ORDER_RANDOM;
    latency_min = 40;
    latency_max = 300;
    query_first_pct = 100;
    ready_mode = READY_HOLD;
    hold_results = 1'b1;

    for (int i = 0; i < 8; i++) begin
      q = stim.lane_query((i % 2 == 0) ? 0 : (i / 2) % 3 + 1, stim.range(512, 1024), 2, 16);
      first_eight.push_back(q);
      if (i == 7)
        while (pending.size() < 4)
          @(core_tick);
      issue(q);
    end
    while (busy != 8'hFF)
      @(core_tick);
    if (pending_at_descriptor == 0)
      fail("no gather return was pending when the eighth query arrived");

    // Ninth outstanding query, sent while returns are pending, with attribute beats for the lane of id 5
    q = stim.lane_query(int'(outstanding[5].first) / LANE_ROWS, 512, 4, 32);
    issue_with_id(q, 5, 1'b1);
    while (to_issue.size() > 0 || vec_queue.size() > 0 || vec_kind == VEC_QUERY)
      @(core_tick);
    if (pending.size() == 0)
      fail("no gather return was pending behind the ninth query");

    do begin
      @(core_tick);
      returns_done = in_flight == 0 && pending.size() == 0;
      foreach (first_eight[i])
        returns_done &= first_eight[i].waiting.num() == 0 && first_eight[i].returns_due == 0;
    end while (!returns_done);
    wait_cycles(300);
    if (!res_valid_seen)
      fail("no result is offered after every return of eight queries arrived");
    expect_register(REG_STATUS, 32'hFF, "STATUS with eight queries outstanding");
    expect_register(REG_ERR_QUERY, 32'd1, "ERR_QUERY after the ninth query");

    // Release the results and reuse the first id to finish in the next cycle
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    hold_results = 1'b0;
    while (list_qid < 0)
      @(core_tick);
    id = list_qid;
    reuse = stim.lane_query(0, stim.range(512, 1024), 2, 16);
    issue_with_id(reuse, id, 1'b0);
    wait_idle();
    if (reuse.desc_cycle != reuse.previous_tlast + 1)
      fail($sformatf("descriptor reusing id %0d went in at cycle %0d, tlast of the earlier list was at %0d",
                     id, reuse.desc_cycle, reuse.previous_tlast));
    check_core_registers();

    // Two null lists held at the port, with ids that differ in bit 2 only
    ready_mode = READY_HOLD;
    hold_results = 1'b1;
    id = stim.range(0, 3);
    q = stim.make(stim.fresh_window(), 5000, 4999);
    issue_with_id(q, id, 1'b0);
    q = stim.make(stim.fresh_window(), 2000, 2500);
    q.use_test(3, 32'hFFFF_FFFF, 32'h10, 32'h0F);
    issue_with_id(q, id + 4, 1'b0);
    while (busy != ((8'd1 << id) | (8'd16 << id)) || !res_valid_seen)
      @(core_tick);
    wait_cycles(300);
    expect_register(REG_STATUS, {24'd0, busy}, "STATUS with two null lists held");

    // One transfer, then STATUS again with the other list held
    ready_mode = READY_ALWAYS;
    @(core_tick);
    ready_mode = READY_HOLD;
    wait_cycles(300);
    if ($countones(busy) != 1)
      fail("a single cycle of m_res_tready did not finish exactly one null list");
    expect_register(REG_STATUS, {24'd0, busy}, "STATUS after one of two null lists");
    ready_mode = READY_ALWAYS;
    hold_results = 1'b0;
    wait_idle();
    check_core_registers();
  endtask

  // A later query's returns overtake an earlier query's in the same lane
  task automatic overtake_round(int lane, bit across);
    query_c early;
    query_c late;
    query_c third;
    int base;
    int start;

    // Either both inside the lane, or both across its boundary with the next lane
    base = across ? (lane + 1) * LANE_ROWS - 256 : lane * LANE_ROWS + 64 * stim.range(0, 100);
    do begin
      early = stim.range_query(base, base + 511, 1, 32);
      early.prepare();
    end while (early.survivors < 4 || early.survivors > 14 || early.survivors_lane[lane] == 0);
    do begin
      late = across ? stim.range_query(base - 128, base + 639, 1, 21) : stim.range_query(base + 4096, base + 4607, 1, 32);
      late.prepare();
    end while (late.survivors < 4 || late.survivors > 14 || late.survivors_lane[lane] == 0);
    do begin
      third = across ? stim.range_query(base, base + 511, 1, 32) : stim.range_query(base + 8192, base + 8703, 1, 32);
      third.prepare();
    end while (third.survivors < 4 || third.survivors > 14 || third.survivors_lane[lane] == 0);
    overtake_early = early.serial;
    overtake_late = late.serial;
    overtake_lane = lane;
    overtakes = 0;
    hold_serial = early.serial;
    issue(early);
    issue(late);
    issue(third);
    start = int'(cycle);
    while (!(late.desc_cycle != 0 && late.waiting.num() == 0 && late.returns_due == 0) && cycle < start + 5000)
      @(core_tick);

    // A third query in the lane must wait for the held returns of the first
    while (third.desc_cycle == 0 && cycle < start + 5000)
      @(core_tick);
    wait_cycles(300);
    hold_serial = -1;
    wait_idle();
    if (overtakes == 0)
      fail($sformatf("no return of query %0d overtook a return of query %0d in lane %0d", late.serial,
                     early.serial, lane));
  endtask

  // An earlier query that finishes while every return of a later one in its lane is held.
  // Each lane gets a short query and then one with 300 or more survivors, whose row IDs fill both
  // halves of the lane's ID list behind the requests that the credits allow. Only then does the
  // short query's last row go back, and its list must follow without any return of the long one.
  // A core reset then drops the long queries. A lane's queries take its two registers in turn, so
  // with a single-row query ahead of it after the reset, the short query takes the other register.
  task automatic held_later_round(bit shifted);
    query_c early [$];
    query_c late [4];
    logic [31:0] last_row [4];
    int first;

    core_reset(5);
    wait_cycles(10);
    if (shifted) begin
      for (int lane = 0; lane < 4; lane++)
        issue(stim.make(stim.fresh_window(), lane * LANE_ROWS + 100, lane * LANE_ROWS + 100));
      wait_idle();
    end
    for (int lane = 0; lane < 4; lane++) begin
      first = lane * LANE_ROWS + 16 * stim.range(0, 400);
      early.push_back(stim.make(stim.fresh_window(), first, first + 8));
      last_row[lane] = {early[lane].window, 16'(first + 8)};
      held_rows[last_row[lane]] = 1'b1;
      issue(early[lane]);
    end
    foreach (early[lane])
      while (early[lane].desc_cycle == 0 || early[lane].waiting.num() != 0 || early[lane].returns_due != 1)
        @(core_tick);
    for (int lane = 0; lane < 4; lane++) begin
      do begin
        late[lane] = stim.range_query(lane * LANE_ROWS + 8192, lane * LANE_ROWS + 9471, 8, 32);
        late[lane].prepare();
      end while (late[lane].survivors < 300);
      foreach (late[lane].waiting[row])
        held_rows[row] = 1'b1;
      issue(late[lane]);
    end
    foreach (late[lane])
      while (late[lane].desc_cycle == 0 || in_flight != 32 || attr_queue.size() != 0 || attr_query != null)
        @(core_tick);
    wait_cycles(600);

    foreach (last_row[lane])
      held_rows.delete(last_row[lane]);
    wait_lists(early, 2000);
    foreach (early[lane])
      if (early[lane].result_index != early[lane].expected.size())
        fail($sformatf("list of the earlier query in lane %0d not sent within 2,000 cycles of its last row, %s %0d rows",
                       lane, "while the later query holds", late[lane].survivors));
    held_rows.delete();
    core_reset(5);
    wait_cycles(10);
  endtask

  task automatic run_overtake();
    return_order = ORDER_RANDOM;
    latency_min = 2;
    latency_max = 30;
    overtake_round(0, 1'b0);
    overtake_round(2, 1'b0);
    overtake_round(0, 1'b1);
    return_gap_pct = 50;
    overtake_round(1, 1'b0);
    check_core_registers();
    held_later_round(1'b0);
    held_later_round(1'b1);
    wait_idle();
    check_core_registers();
  endtask

  // Distances that keep falling, so nearly every distance is a candidate
  task automatic run_falling();
    query_c q;

    return_order = ORDER_FIFO;
    latency_min = 12;
    latency_max = 12;
    q = stim.make({FAMILY_FALLING, 8'(stim.random())}, LANE_ROWS - 2048, LANE_ROWS + 2047);
    q.vector = '0;
    q.use_test(1, 32'h7, 32'h0, 32'h0);
    measure_returns = 1'b1;
    issue(q);
    wait_idle();
    measure_returns = 1'b0;
    check_core_registers();
    figure("falling_cycles_per_distance", middle_rate(return_log));
    figure("falling_pass_fraction", distances_total == 0 ? 0.0 : real'(candidates_total) / real'(distances_total));

    // Threshold of every query id
    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 40;
    for (int id = 0; id < 8; id++)
      threshold_round(id);
    for (int round = 0; round < 4; round++)
      tie_round(round);
    for (int round = 0; round < 2; round++)
      last_fold_round(round);
    reuse_round(stim.range(0, 7));
    check_core_registers();
  endtask

  // An id reused in the cycle after the tlast of its list.
  // The same query runs twice with one id, so the second list's 64th distance is the first one's,
  // and the lanes must still get it as the threshold and drop the rows farther than it. A third
  // query with the id has fewer than 64 survivors in lane 1, all farther than that 64th, and
  // every one of them must be listed.
  task automatic reuse_round(int id);
    query_c first;
    query_c again;
    query_c farther;
    logic [22:0] threshold;
    logic [31:0] start_count;
    logic [31:0] end_count;
    int dropped;

    first = stim.make(stim.fresh_window(), 2000, 2087);
    issue_with_id(first, id, 1'b0);
    again = stim.make(first.window, 2000, 2087);
    again.vector = first.vector;
    issue_with_id(again, id, 1'b0);
    threshold = again.expected[LIST_SIZE - 1][54:32];
    farther = stim.make(stim.fresh_window(), LANE_ROWS + 500, LANE_ROWS + 539);
    farther.vector = {128{8'h80}};
    issue_with_id(farther, id, 1'b0);
    foreach (farther.expected[i])
      if (farther.expected[i][54:32] <= threshold)
        fail($sformatf("row %h of the third query is not farther than the 64th distance %0d",
                       farther.expected[i][31:0], threshold));

    // The second query's rows are the first one's, so they are held only once the first is back.
    while (first.desc_cycle == 0 || first.waiting.num() != 0 || first.returns_due != 0)
      @(core_tick);
    dropped = hold_unlisted(again);
    while (again.desc_cycle == 0)
      @(core_tick);
    read_register(lane_counter(0, STAT_CANDIDATES), start_count);
    while (again.waiting.num() != 0 || in_flight != held_rows.num())
      @(core_tick);
    wait_cycles(200);
    held_rows.delete();
    wait_idle();
    read_register(lane_counter(0, STAT_CANDIDATES), end_count);

    if (again.desc_cycle != again.previous_tlast + 1 || farther.desc_cycle != farther.previous_tlast + 1)
      fail($sformatf("descriptors reusing id %0d went in at cycles %0d and %0d, the earlier tlasts were at %0d and %0d",
                     id, again.desc_cycle, farther.desc_cycle, again.previous_tlast, farther.previous_tlast));
    if (end_count - start_count > 32'(again.survivors - dropped / 2))
      fail($sformatf("lane 0 sent %0d candidates of %0d rows for the reused id %0d, %0d of them farther than the 64th",
                     end_count - start_count, again.survivors, id, dropped));
  endtask

  // Tie-mates in a query's last fold.
  // In a ties window whose 8th and 9th keys share one distance, we hold back the 3rd to 8th keys and
  // the 10th and 11th until two long queries in lanes 2 and 3 hold the merge unit's resident lists.
  // The held rows then gather into one full batch, whose 6th key meets its tie-mate, the list's 3rd
  // key, in the merger. No later batch follows that could put a wrong order right again.
  task automatic last_fold_round(int round);
    query_c q;
    logic [63:0] keys [$];
    logic [31:0] row;
    int first;
    bit found;

    found = 1'b0;
    first = 0;
    while (!found && first < LANE_ROWS - 1024) begin
      first += 257;
      q = stim.make({FAMILY_TIES, 8'h28 + 8'(round)}, first, first + 55);
      keys.delete();
      for (int r = first; r <= first + 55; r++) begin
        row = {q.window, 16'(r)};
        keys.push_back({9'd0, row_data::distance(q.vector, row_data::vector(row)), row});
      end
      keys.sort();
      found = keys[7][54:32] == keys[8][54:32] && keys[7][34];
    end
    if (!found) begin
      fail("no ties window in lane 0 puts one distance at its 8th and 9th keys");
      return;
    end
    foreach (keys[i])
      if ((i >= 2 && i <= 7) || i == 9 || i == 10)
        held_rows[keys[i][31:0]] = 1'b1;
    issue(q);
    while (q.desc_cycle == 0 || q.waiting.num() != 0 || in_flight != 8)
      @(core_tick);
    wait_cycles(8 * q.survivors + 300);
    issue(stim.lane_query(2, 1024, 8, 32));
    issue(stim.lane_query(3, 1024, 8, 32));
    wait_cycles(1500);
    held_rows.delete();
    wait_idle();
  endtask

  // A row whose distance equals the settled threshold of a full list.
  // In a ties window the list's 64th and 65th keys can share one distance. We hold back a row of
  // that group which belongs in the list, so the list fills without it and the 64th distance that
  // reaches the lanes is exactly the held row's. The lane must still pass it, and it displaces the
  // 64th entry.
  task automatic tie_round(int round);
    query_c q;
    logic [63:0] keys [$];
    logic [31:0] row;
    logic [31:0] held;
    int first;

    held = '0;
    first = 0;
    while (held == '0 && first < LANE_ROWS - 1024) begin
      first += 512;
      q = stim.make({FAMILY_TIES, 8'h20 + 8'(round)}, first, first + 127);
      q.use_test(0, 32'h7, 32'h0, 32'h6);
      keys.delete();
      for (int r = first; r <= first + 127; r++) begin
        row = {q.window, 16'(r)};
        if (q.passes(row_data::attribute(row)))
          keys.push_back({9'd0, row_data::distance(q.vector, row_data::vector(row)), row});
      end
      keys.sort();
      if (keys[62][54:32] == keys[64][54:32])
        for (int i = 62; i >= 0 && keys[i][54:32] == keys[64][54:32]; i--)
          held = keys[i][31:0];
    end
    if (held == '0) begin
      fail("no ties window in lane 0 splits a distance group at the 64th place");
      return;
    end
    issue(q);
    held_rows[held] = 1'b1;
    while (q.desc_cycle == 0 || q.waiting.num() != 0 || in_flight != 1)
      @(core_tick);
    wait_cycles(8 * q.survivors + 300);
    held_rows.delete();
    wait_idle();
  endtask

  // Hold back every row of a full list's query that is not listed, and count those farther than the 64th
  function automatic int hold_unlisted(query_c q);
    bit listed [logic [31:0]];
    logic [22:0] threshold;
    int farther;

    threshold = q.expected[LIST_SIZE - 1][54:32];
    foreach (q.expected[i])
      listed[q.expected[i][31:0]] = 1'b1;
    farther = 0;
    foreach (q.waiting[row])
      if (!listed.exists(row)) begin
        held_rows[row] = 1'b1;
        if (row_data::distance(q.vector, row_data::vector(row)) > threshold)
          farther++;
      end
    return farther;
  endfunction

  // Threshold entry of one query id in lane 0.
  // The 64 rows of the list go back first and the 24 others only after a pause. The merge unit may
  // still hold a few rows of the list when the others arrive, so the threshold can lag and we only
  // require that the lane drops at least half of the rows farther than the 64th.
  task automatic threshold_round(int id);
    query_c q;
    logic [31:0] start_count;
    logic [31:0] end_count;
    int farther;
    int passing;

    read_register(lane_counter(0, STAT_CANDIDATES), start_count);
    q = stim.make(stim.fresh_window(), 300 + 100 * id, 387 + 100 * id);
    issue_with_id(q, id, 1'b0);
    farther = hold_unlisted(q);
    passing = q.survivors - farther / 2;

    while (q.desc_cycle == 0 || q.waiting.num() != 0 || in_flight != held_rows.num())
      @(core_tick);
    wait_cycles(200);
    held_rows.delete();
    wait_idle();

    read_register(lane_counter(0, STAT_CANDIDATES), end_count);
    if (end_count - start_count > 32'(passing))
      fail($sformatf("lane 0 sent %0d candidates of %0d rows for id %0d, %0d of them farther than the 64th",
                     end_count - start_count, q.survivors, id, farther));
  endtask

  // One survivor at a time, then a few queued in one lane
  task automatic run_isolated();
    int rows [$] = '{5, 63, 64, 1000, 16383, 16384 + 77, 32768 + 5000, 65535, 8191, 4100};
    query_c q;
    real worst;
    real queued;
    logic [5:0] last_slot;

    return_order = ORDER_FIFO;
    latency_min = 8;
    latency_max = 8;
    worst = 0.0;
    foreach (rows[i]) begin
      q = stim.make(stim.fresh_window(), rows[i], rows[i]);
      issue(q);
      wait_idle();
      if (real'(q.first_valid_cycle - q.last_return_cycle) > worst)
        worst = real'(q.first_valid_cycle - q.last_return_cycle);
    end

    // Four vectors for lane 0 sent back to back
    q = stim.make(stim.fresh_window(), 200, 203);
    hold_serial = q.serial;
    issue(q);
    while (q.desc_cycle == 0 || q.waiting.num() != 0)
      @(core_tick);
    wait_cycles(20);
    hold_serial = -1;
    wait_idle();
    queued = real'(q.first_valid_cycle - q.last_return_cycle);

    // The last return of a query held back in each of the 64 slots of lane 0, while two single-row
    // queries follow it into the lane. The second of them must wait for the held return.
    // Every request of a query is held until the last one is made, which takes a credit per slot.
    write_register(REG_GATHER_DEPTH, 32'd64);
    core_reset(5);
    for (int count = 1; count <= 64; count++) begin
      q = stim.make(stim.fresh_window(), 2048, 2047 + count);
      hold_serial = q.serial;
      issue(q);
      while (q.desc_cycle == 0 || q.waiting.num() != 0)
        @(core_tick);
      last_slot = 0;
      foreach (pending[i])
        if (pending[i].slot >= last_slot)
          last_slot = pending[i].slot;
      foreach (pending[i])
        if (pending[i].slot == last_slot)
          held_rows[pending[i].row] = 1'b1;
      hold_serial = -1;
      issue(stim.make(stim.fresh_window(), 4096 + count, 4096 + count));
      issue(stim.make(stim.fresh_window(), 8192 + count, 8192 + count));

      // The held return lands only after the lane has scored every other row, at 8 cycles a distance
      while (q.returns_due > 1)
        @(core_tick);
      wait_cycles((8 * count + 100 > 300) ? 8 * count + 100 : 300);
      held_rows.delete();
      wait_idle();
    end
    check_core_registers();
    write_register(REG_GATHER_DEPTH, 32'd32);
    figure("isolated_latency_cycles", worst);
    figure("queued_latency_cycles", queued);
  endtask

  // Core reset in mid-traffic, a stale return and the first access after release
  task automatic run_core_reset();
    query_c q;
    request_t stale;
    logic [47:0] response;
    int ids [3];
    int start;
    bit found;

    return_order = ORDER_RANDOM;
    latency_min = 20;
    latency_max = 120;
    ready_mode = READY_BURSTS;
    attr_lead_pct = 50;

    // Traffic with a list on its way out and returns pending in lane 0
    ready_mode = READY_HOLD;
    hold_results = 1'b1;
    do begin
      q = stim.range_query(2 * LANE_ROWS + 64, 2 * LANE_ROWS + 1023, 2, 16);
      q.prepare();
    end while (q.survivors < 4 || q.survivors > 40);
    issue(q);
    issue(stim.range_query(LANE_ROWS - 4096, LANE_ROWS + 4095, 4, 32));
    issue(stim.range_query(3 * LANE_ROWS + 5000, 3 * LANE_ROWS + 7000, 2, 32));
    start = int'(cycle);
    found = 1'b0;
    while (!found && cycle < start + 30000) begin
      @(core_tick);
      if (res_valid_seen)
        foreach (pending[i])
          found |= pending[i].lane == 2'd0;
    end
    ready_mode = READY_ALWAYS;
    while (list_qid < 0 && cycle < start + 30000)
      @(core_tick);
    ready_mode = READY_HOLD;
    found = 1'b0;
    foreach (pending[i])
      if (!found && pending[i].lane == 2'd0) begin
        stale = pending[i];
        found = 1'b1;
      end
    if (!found || list_qid < 0)
      fail("never saw a list in progress with a lane 0 return pending");

    // Ring packets while the core is in reset
    core_reset_request = 1'b0;
    wait_cycles(60);
    ring.post({2'd0, 6'd0}, REG_ERR_QUERY, 32'h1234_5678, CORE_IN_RESET, 0, ids[0]);
    ring.post({2'd1, 6'd0}, lane_counter(0, STAT_STALE), 32'h0BAD_F00D, CORE_IN_RESET, 0, ids[1]);
    ring.post({2'd0, 6'd0}, REG_ID, 32'h0, CORE_IN_RESET, 0, ids[2]);
    for (int i = 0; i < 3; i++)
      ring.collect(ids[i], response);
    ring.wait_cycles(10);

    // Stale return and attributes ready for the first cycle after release
    ready_mode = READY_BURSTS;
    hold_results = 1'b0;
    queue_raw(KIND_RETURN, stale.lane, stale.slot, 2, 1'b1);
    attr_lead_pct = 100;
    issue(stim.lane_query(0, 1024, 2, 32));
    core_reset_request = 1'b1;
    wait_idle();
    figure("reset_to_ready_cycles", real'(first_ready_cycle - release_cycle));
    check_first_access("first core reset");
    check_core_registers();

    // Second reset with a new gather depth, a descriptor first after release
    write_register(REG_GATHER_DEPTH, 32'd9);
    issue(stim.range_query(2 * LANE_ROWS + 100, 3 * LANE_ROWS + 3000, 4, 32));
    wait_cycles(1500);
    read_across_reset(lane_counter(0, STAT_SURVIVORS), 32'(survivors_expected[0]), 2);
    wait_cycles(100);
    latency_min = 150;
    latency_max = 250;
    attr_lead_pct = 100;
    issue(stim.lane_query(0, 1024, 4, 32));
    core_reset_request = 1'b1;
    max_in_flight = 0;
    wait_idle();
    if (max_in_flight != 9)
      fail($sformatf("%0d gathers in flight after reset with GATHER_DEPTH 9", max_in_flight));
    check_core_registers();

    // Back to the default depth, and a return for a slot never allocated
    write_register(REG_GATHER_DEPTH, 32'd32);
    read_across_reset(REG_ERR_QUERY, 32'(err_query_expected), -3);
    core_reset_request = 1'b1;
    wait_cycles(1);
    latency_min = 20;
    latency_max = 120;
    queue_raw(KIND_RETURN, 2'd3, 6'(stim.range(0, 63)), 2, 1'b1);
    issue(stim.lane_query(0, 1024, 2, 32));
    wait_idle();
    check_core_registers();

    reset_during_list();

    // Shortest pulse, 4 core cycles, with gathers and candidates in flight in every lane
    latency_min = 20;
    latency_max = 120;
    ready_mode = READY_BURSTS;
    issue(stim.range_query(LANE_ROWS - 2048, 3 * LANE_ROWS + 2047, 4, 32));
    wait_cycles(900);
    if (busy == 8'd0 || in_flight == 0)
      fail("the 4-cycle reset pulse found no traffic in flight");
    core_reset_request = 1'b0;
    wait_cycles(4);
    attr_lead_pct = 100;
    issue(stim.range_query(3 * LANE_ROWS + 100, 3 * LANE_ROWS + 2000, 2, 32));
    core_reset_request = 1'b1;
    wait_idle();
    check_first_access("4-cycle core reset");
    check_core_registers();
  endtask

  // Ring reset in mid-traffic; the core keeps its gather depth
  task automatic run_ring_reset();
    logic [47:0] response;
    int ids [4];
    int id;

    return_order = ORDER_RANDOM;
    latency_min = 60;
    latency_max = 200;
    write_register(REG_GATHER_DEPTH, 32'd12);
    core_reset(5);

    issue(stim.range_query(LANE_ROWS - 1024, LANE_ROWS + 1023, 3, 32));
    issue(stim.range_query(3 * LANE_ROWS - 1024, 3 * LANE_ROWS + 1023, 3, 32));
    wait_cycles(400);
    for (int i = 0; i < 4; i++)
      ring.post({2'd0, 6'(i)}, REG_STATUS, stim.random(), CORE_UNKNOWN, 0, ids[i]);
    ring.wait_cycles(8);

    // Reset with packets in flight, and a packet sent entirely inside it
    ring.set_reset(1'b0);
    for (int i = 0; i < 4; i++)
      ring.collect(ids[i], response);
    ring.post({2'd0, 6'd0}, REG_ID, 32'h0, CORE_RUNNING, 0, id);
    ring.collect(id, response);
    ring.wait_cycles(10);

    // First packet right after release reads the reset value of GATHER_DEPTH
    max_in_flight = 0;
    ring.post_with_release({2'd0, 6'd0}, REG_GATHER_DEPTH, 32'h0, -3, ids[0]);
    ring.post({2'd0, 6'd0}, REG_STATUS, 32'h0, CORE_RUNNING, 0, ids[1]);
    ring.post({2'd0, 6'd3}, REG_ID, 32'h0, CORE_RUNNING, 0, ids[2]);
    for (int i = 0; i < 3; i++)
      ring.collect(ids[i], response);

    // Packet straddling the next release, then one after a gap
    ring.set_reset(1'b0);
    ring.wait_cycles(6);
    ring.post_with_release({2'd1, 6'd0}, REG_GATHER_DEPTH, 32'd77, 1, ids[0]);
    ring.post({2'd0, 6'd0}, REG_GATHER_DEPTH, 32'h0, CORE_RUNNING, 1, ids[1]);
    for (int i = 0; i < 2; i++)
      ring.collect(ids[i], response);

    wait_idle();
    if (max_in_flight != 12)
      fail($sformatf("%0d gathers in flight after the ring reset, the core loaded 12", max_in_flight));
    write_register(REG_GATHER_DEPTH, 32'd32);
    core_reset(5);
    latency_min = 2;
    latency_max = 60;
    issue(stim.lane_query(0, 1024, 2, 32));
    wait_idle();
    check_core_registers();
  endtask

  // Scan ranges at their edges, lists of every length, ties and reserved beats
  task automatic run_ranges();
    query_c q;
    logic [15:0] window;

    return_order = ORDER_RANDOM;
    latency_min = 2;
    latency_max = 60;
    attr_lead_pct = 70;

    // Bits left set in lane 0, then a range that cuts those words
    q = stim.make({FAMILY_TIES, 8'h01}, 128, 511);
    q.use_test(0, 32'h1, 32'h0, 32'h0);
    issue(q);
    wait_idle();
    q = stim.range_query(128 + 17, 448 + 40, 2, 32);
    issue(q);
    q = stim.range_query(130, 133, 32, 32);
    issue(q);
    wait_idle();

    // One row in each of two lanes, an empty range and no survivor
    issue(stim.make(stim.fresh_window(), LANE_ROWS - 1, LANE_ROWS));
    issue(stim.make(stim.fresh_window(), 5000, 4999));
    q = stim.make(stim.fresh_window(), 2000, 2500);
    q.use_test(3, 32'hFFFF_FFFF, 32'h10, 32'h0F);
    issue(q);
    issue(stim.make(stim.fresh_window(), 0, 0));
    wait_idle();

    // Ranges inside one lane and at the last row
    issue(stim.range_query(3 * LANE_ROWS + 100, 3 * LANE_ROWS + 700, 2, 32));
    issue(stim.range_query(2 * LANE_ROWS + 640, 2 * LANE_ROWS + 703, 32, 32));
    issue(stim.range_query(65535 - 100, 65535, 4, 32));
    issue(stim.range_query(LANE_ROWS + 8, LANE_ROWS + 519, 2, 32));
    wait_idle();

    // Exactly 64 and 65 survivors, and ties at the 64th place
    window = {FAMILY_TIES, 8'h02};
    issue(stim.make(window, 1000, 1063));
    issue(stim.make({FAMILY_TIES, 8'h03}, 2 * LANE_ROWS + 7, 2 * LANE_ROWS + 71));
    q = stim.make({FAMILY_TIES, 8'h04}, 3000, 3127);
    q.vector = row_data::vector({FAMILY_TIES, 8'h04, 16'd3040});
    q.use_test(2, 32'h3, 32'h0, 32'h2);
    issue(q);
    wait_idle();

    // Each test alone, unsigned bounds and a test with no mask bits
    for (int i = 0; i < 4; i++) begin
      q = stim.make(stim.fresh_window(), 4096 + 512 * i, 4096 + 512 * i + 255);
      stim.use_fraction(q, i, 5 * i + 2, 4);
      issue(q);
    end
    q = stim.make(stim.fresh_window(), 6000, 6300);
    q.use_test(2, 32'hF000_0000, 32'h8000_0000, 32'hF000_0000);
    q.use_test(0, 32'h0, 32'h0, 32'h0);
    issue(q);
    q = stim.make(stim.fresh_window(), 7000, 7300);
    q.use_test(1, 32'hF000_0000, 32'h0000_0000, 32'h7FFF_FFFF);
    stim.use_fraction(q, 3, 7, 16);
    issue(q);
    wait_idle();

    // Attribute bits in every buffer entry of each lane.
    // The attribute of a ties row is its row ID, so the two tests pass every row of the range, and a
    // flipped bit from bit 7 upwards drops a row.
    for (int n = 0; n < 4; n++) begin
      window = {FAMILY_TIES, 8'h10 + 8'(n)};
      q = stim.make(window, n * LANE_ROWS + 1024, n * LANE_ROWS + 1151);
      q.use_test(0, 32'hFFFF_0000, {window, 16'h0}, {window, 16'h0});
      q.use_test(1, 32'h0000_FFFF, 32'(n * LANE_ROWS + 1024), 32'(n * LANE_ROWS + 1151));
      issue(q);
    end
    wait_idle();

    // Reserved kind beats, and a return for a slot of an idle lane
    queue_raw(KIND_RESERVED, 2'(stim.random()), 6'(stim.random()), 1, 1'b0);
    queue_raw(KIND_RESERVED, 2'(stim.random()), 6'(stim.random()), 2, 1'b0);
    queue_raw(KIND_RETURN, 2'd3, 6'd17, 2, 1'b1);
    issue(stim.lane_query(0, 512, 2, 32));
    wait_idle();

    // Tie groups across carries of the row ID, one row at a time
    return_order = ORDER_FIFO;
    latency_min = 4;
    latency_max = 4;
    straddle_round(16'h0100);
    straddle_round(16'h0400);
    straddle_round(16'h2000);
    check_core_registers();
  endtask

  // Tie groups across a carry of the row ID.
  // In the straddle family the eight rows from 8m - 4 to 8m + 3 share one distance, so at m = 32 the
  // rows 0xFC to 0x103 tie and differ from bit 8 down. They go back one at a time in ascending order,
  // and each of the last four meets the first four in the collector's compares.
  task automatic straddle_round(int boundary);
    query_c q;
    logic [31:0] row;

    q = stim.make(stim.family_window(FAMILY_STRADDLE), boundary - 4, boundary + 3);
    foreach (q.waiting[key])
      held_rows[key] = 1'b1;
    issue(q);
    while (q.desc_cycle == 0 || q.waiting.num() != 0)
      @(core_tick);
    for (int r = boundary - 4; r <= boundary + 3; r++) begin
      row = {q.window, 16'(r)};
      held_rows.delete(row);
      while (q.returns_due > boundary + 3 - r)
        @(core_tick);
      wait_cycles(16);
    end
    wait_idle();
  endtask

  // Gaps inside every return, in query packets and on the attribute stream
  task automatic run_gaps();
    return_order = ORDER_RANDOM;
    latency_min = 2;
    latency_max = 40;
    return_gap_pct = 100;
    return_gap_min = 10;
    return_gap_max = 16;
    query_gap_pct = 60;
    attr_gap_pct = 30;
    attr_lead_pct = 50;
    ready_mode = READY_RANDOM;
    ready_pct = 30;
    for (int i = 0; i < 6; i++)
      issue(stim.lane_query(0, 320, 5, 32));
    issue(stim.range_query(LANE_ROWS - 1024, LANE_ROWS + 1023, 1, 32));
    wait_idle();
    ready_mode = READY_BURSTS;
    return_gap_pct = 50;
    for (int i = 0; i < 4; i++)
      issue(stim.lane_query(i, 320, 5, 32));
    wait_idle();
    spacing_round(0);
    spacing_round(60);
    check_core_registers();
  endtask

  // Candidates of one query two cycles apart.
  // Every return of a query over all four lanes is held until the last is requested, and then they
  // go back one lane after another, so that the merge unit takes a candidate of the query's
  // collector every other cycle with an empty cycle between. With gaps inside the returns the
  // spacing is random. The list never fills, so every distance is a candidate.
  task automatic spacing_round(int gap_pct);
    query_c q;
    int lanes_used;
    int rounds;

    rounds = 0;
    do begin
      q = stim.range_query(LANE_ROWS - 2048, 3 * LANE_ROWS + 2047, 3, 8);
      stim.use_fraction(q, 2 + (q.enables[2] ? 1 : 0), 5 * stim.range(0, 2) + 5, 1);
      q.prepare();
      lanes_used = 0;
      for (int n = 0; n < 4; n++)
        lanes_used += (q.survivors_lane[n] >= 2) ? 1 : 0;
      rounds++;
    end while ((q.survivors < 16 || q.survivors > 30 || lanes_used < 4) && rounds < 200);
    if (rounds >= 200) begin
      fail("no query over four lanes has 16 to 30 survivors with two in every lane");
      return;
    end
    foreach (q.waiting[row])
      held_rows[row] = 1'b1;
    issue(q);
    while (q.desc_cycle == 0 || in_flight != q.survivors)
      @(core_tick);
    return_order = ORDER_BUNCHED;
    bunch_length = 1;
    return_gap_pct = gap_pct;
    return_gap_min = 1;
    return_gap_max = 2;
    held_rows.delete();
    wait_idle();
    return_order = ORDER_RANDOM;
  endtask

  // Returns bunched by lane, three at a time and then eight
  task automatic run_bunched();
    return_order = ORDER_BUNCHED;
    bunch_length = 3;
    latency_min = 30;
    latency_max = 40;
    measure_returns = 1'b1;
    issue(stim.range_query(LANE_ROWS - 4096, LANE_ROWS + 4095, 4, 32));
    issue(stim.range_query(3 * LANE_ROWS - 4096, 3 * LANE_ROWS + 4095, 4, 32));
    wait_idle();
    figure("bunched_cycles_per_distance", middle_rate(return_log));
    return_log.delete();
    bunch_length = 8;
    issue(stim.range_query(LANE_ROWS - 4096, LANE_ROWS + 4095, 4, 32));
    issue(stim.range_query(3 * LANE_ROWS - 4096, 3 * LANE_ROWS + 4095, 4, 32));
    wait_idle();
    measure_returns = 1'b0;
    figure("bunched_long_cycles_per_distance", middle_rate(return_log));

    // Runs of eight take 2.22 cycles per distance here with returns passing each other in the input
    // buffer and 2.95 in stream order, so a bound of 2.5 fails an ingress that keeps stream order.
    if (middle_rate(return_log) > 2.5)
      fail($sformatf("%0.3f cycles per distance in runs of eight, above the bound of 2.5", middle_rate(return_log)));

    check_core_registers();
  endtask

  // Back-to-back queries of about 256 survivors each
  task automatic run_back_to_back();
    int center;
    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 40;
    measure_returns = 1'b1;
    for (int i = 0; i < 8; i++) begin
      center = (i % 2 == 0) ? LANE_ROWS : 3 * LANE_ROWS;
      issue(stim.range_query(center - 1024, center + 1023, 4, 32));
    end
    wait_idle();
    measure_returns = 1'b0;
    figure("back_to_back_cycles_per_distance", middle_rate(return_log));
    check_core_registers();
  endtask

  // Registers, hop counts, unmapped addresses and gather depth
  task automatic run_ring();
    logic [7:0] unmapped [$] = '{8'h01, 8'h08, 8'h0C, 8'h1C, 8'h20, 8'h3C, 8'h54, 8'h5C, 8'h74, 8'h94,
                                 8'hB4, 8'hC0, 8'hFC, 8'hFF, 8'h12};
    logic [7:0] core_registers [$];
    logic [47:0] response;
    int ids [$];
    int id;

    return_order = ORDER_RANDOM;
    latency_min = 2;
    latency_max = 60;
    core_registers = '{REG_STATUS, REG_ERR_QUERY, REG_ERR_KIND};
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 5; s++)
        core_registers.push_back(lane_counter(n, s));

    // Ring registers and writes that must be ignored
    expect_register(REG_ID, 32'h5046_5331, "ID");
    expect_register(REG_GATHER_DEPTH, 32'd32, "GATHER_DEPTH");
    write_register(REG_ID, stim.random());
    expect_register(REG_ID, 32'h5046_5331, "ID after a write");
    foreach (core_registers[i])
      write_register(core_registers[i], stim.random() | 32'h1);
    check_core_registers();

    // Unmapped addresses, back to back
    foreach (unmapped[i]) begin
      ring.post({2'(i % 2), 6'd0}, unmapped[i], stim.random(), CORE_RUNNING, 0, id);
      ids.push_back(id);
    end

    // Hop counts and responses passing through, with a write that must not execute
    for (int hop = 1; hop < 64; hop += 6) begin
      ring.post({2'(hop % 4), 6'(hop)}, REG_GATHER_DEPTH, 32'd3, CORE_RUNNING, 0, id);
      ids.push_back(id);
    end
    for (int op = 2; op < 4; op++) begin
      ring.post({2'(op), 6'd0}, REG_GATHER_DEPTH, 32'd5, CORE_RUNNING, stim.range(0, 2), id);
      ids.push_back(id);
    end
    foreach (ids[i])
      ring.collect(ids[i], response);
    ids.delete();
    expect_register(REG_GATHER_DEPTH, 32'd32, "GATHER_DEPTH after forwarded writes");

    // Counters with traffic
    issue(stim.lane_query(0, 1024, 2, 32));
    issue(stim.lane_query(2, 1000, 2, 32));
    queue_raw(KIND_RESERVED, 2'd1, 6'd2, 1, 1'b0);
    wait_idle();
    check_core_registers();

    // Core registers while the core is in reset, ring registers still served
    read_across_reset(REG_ERR_KIND, 32'(err_kind_expected), 2);
    wait_cycles(60);
    foreach (core_registers[i]) begin
      ring.post({2'(i % 2), 6'd0}, core_registers[i], stim.random(), CORE_IN_RESET, 0, id);
      ids.push_back(id);
    end
    ring.post({2'd1, 6'd0}, REG_GATHER_DEPTH, 32'd5, CORE_IN_RESET, 0, id);
    ids.push_back(id);
    ring.post({2'd0, 6'd0}, REG_ID, 32'h0, CORE_IN_RESET, 0, id);
    ids.push_back(id);
    foreach (ids[i])
      ring.collect(ids[i], response);
    ids.delete();
    ring.wait_cycles(10);
    core_reset_request = 1'b1;
    wait_cycles(10);

    // Depth 5 loaded at that release, then 0 taken as 256
    latency_min = 300;
    latency_max = 400;
    max_in_flight = 0;
    issue(stim.lane_query(0, 256, 4, 32));
    wait_idle();
    if (max_in_flight != 5)
      fail($sformatf("%0d gathers in flight with GATHER_DEPTH 5", max_in_flight));
    write_register(REG_GATHER_DEPTH, 32'd0);
    expect_register(REG_GATHER_DEPTH, 32'd0, "GATHER_DEPTH written with 0");
    read_across_reset(lane_counter(0, STAT_SURVIVORS), 32'(survivors_expected[0]), -3);
    core_reset_request = 1'b1;
    wait_cycles(1);
    max_in_flight = 0;
    latency_min = 600;
    latency_max = 700;
    for (int n = 0; n < 4; n++)
      issue(stim.lane_query(n, 320, 4, 32));
    wait_idle();
    if (max_in_flight <= 32)
      fail($sformatf("only %0d gathers in flight with GATHER_DEPTH 0 (256 credits)", max_in_flight));
    write_register(REG_GATHER_DEPTH, 32'd32);
    read_across_reset(REG_STATUS, 32'd0, -30);
    core_reset_request = 1'b1;
    wait_cycles(1);
    latency_min = 2;
    latency_max = 60;
    issue(stim.lane_query(0, 1024, 2, 32));
    wait_idle();
    check_core_registers();
  endtask

  // A null list of the given id held at the port, then three null queries sent behind it
  task automatic hold_null_list(input int id, input int first_other, output query_c held);
    ready_mode = READY_HOLD;
    hold_results = 1'b1;
    held = stim.make(stim.fresh_window(), 5000, 4999);
    issue_with_id(held, id, 1'b0);
    while (held.desc_cycle == 0 || !res_valid_seen)
      @(core_tick);
    for (int other = first_other; other < first_other + 3; other++)
      issue_with_id(stim.make(stim.fresh_window(), 5000, 4999), other, 1'b0);
  endtask

  // A duplicate id whose descriptor is taken k cycles before the tlast of the earlier query's list.
  // The earlier list is one null entry held at the port behind three null queries, so the duplicate's
  // descriptor sits behind nine query beats when it is taken. A later query with the id follows the
  // tlast, and it must not be taken for a duplicate of the dropped one.
  task automatic duplicate_round(int k);
    query_c earlier;
    query_c duplicate;
    query_c later;
    logic [31:0] start_count;
    logic [31:0] end_count;
    int start_errors;
    int start;

    start_errors = errors;
    read_register(REG_ERR_QUERY, start_count);
    hold_null_list(3, 0, earlier);
    duplicate = stim.make(stim.fresh_window(), 800 + 8 * k, 807 + 8 * k);
    issue_with_id(duplicate, 3, 1'b1);
    later = stim.make(stim.fresh_window(), 1600 + 16 * k, 1615 + 16 * k);
    issue_with_id(later, 3, 1'b0);

    // The tlast goes at edge k after the one that takes the duplicate's descriptor
    while (duplicate.desc_cycle == 0)
      @(core_tick);
    wait_cycles(k - 1);
    ready_mode = READY_ALWAYS;
    m_res_tready = 1'b1;
    hold_results = 1'b0;

    // A round that stops is failed and ended with a core reset, so that the next round still runs
    start = int'(cycle);
    while ((work_pending() || credits_owed > 0 || in_flight > 0 || s_vec_tvalid || s_attr_valid) && cycle < start + 5000)
      @(core_tick);
    if (cycle >= start + 5000) begin
      fail($sformatf("round with a duplicate taken %0d cycles before the earlier tlast still busy after 5,000 cycles", k));
      core_reset(5);
      wait_cycles(20);
      $display("duplicate id taken %0d cycles before the earlier tlast: %0d errors, core reset", k, errors - start_errors);
      return;
    end
    wait_cycles(20);

    if (later.previous_tlast - duplicate.desc_cycle != k)
      fail($sformatf("tlast of id 3 came %0d edges after the duplicate's descriptor, not %0d",
                     later.previous_tlast - duplicate.desc_cycle, k));
    read_register(REG_ERR_QUERY, end_count);
    if (end_count - start_count != 1)
      fail($sformatf("ERR_QUERY rose by %0d for a duplicate taken %0d cycles before the earlier tlast",
                     end_count - start_count, k));
    $display("duplicate id taken %0d cycles before the earlier tlast: %0d errors", k, errors - start_errors);
  endtask

  // STATUS with 16 duplicates of id 1 waiting for their attribute beats and a legal query of id 2
  // taken behind them. The attribute stream is held until STATUS has been read.
  task automatic held_status_case();
    query_c live;
    query_c dropped;
    query_c behind;
    logic [31:0] start_count;
    logic [31:0] end_count;

    read_register(REG_ERR_QUERY, start_count);
    attr_held = 1'b1;
    live = stim.lane_query(0, 64, 8, 32);
    issue_with_id(live, 1, 1'b0);
    for (int i = 0; i < 16; i++) begin
      dropped = stim.lane_query(1, 16, 8, 32);
      issue_with_id(dropped, 1, 1'b1);
    end
    behind = stim.lane_query(2, 64, 8, 32);
    issue_with_id(behind, 2, 1'b0);
    while (dropped.desc_cycle == 0)
      @(core_tick);
    wait_cycles(200);
    $display("16 duplicates of id 1 waiting, id 2 %s, outstanding ids %h", behind.desc_cycle == 0 ? "not taken" : "taken", busy);
    expect_register(REG_STATUS, {24'd0, busy}, "STATUS with 16 duplicates of id 1 waiting");
    attr_held = 1'b0;
    wait_idle();
    read_register(REG_ERR_QUERY, end_count);
    if (end_count - start_count != 16)
      fail($sformatf("ERR_QUERY rose by %0d for 16 duplicates", end_count - start_count));
  endtask

  // A duplicate of id 0 waits behind its live query while a legal query of id 1 is taken, all with the
  // attribute stream held. The count of dropped groups belongs to id 0 alone, so a second query of
  // id 1, sent after the first one's tlast, must get its attribute beats.
  task automatic held_neighbour_case();
    query_c live;
    query_c dropped;
    query_c first;
    query_c second;
    logic [31:0] start_count;
    logic [31:0] end_count;

    read_register(REG_ERR_QUERY, start_count);
    attr_held = 1'b1;
    live = stim.lane_query(0, 64, 8, 32);
    issue_with_id(live, 0, 1'b0);
    dropped = stim.lane_query(1, 16, 8, 32);
    issue_with_id(dropped, 0, 1'b1);
    first = stim.lane_query(2, 64, 8, 32);
    issue_with_id(first, 1, 1'b0);
    while (first.desc_cycle == 0)
      @(core_tick);
    wait_cycles(40);
    attr_held = 1'b0;

    while (first.result_index < first.expected.size())
      @(core_tick);
    second = stim.lane_query(3, 64, 8, 32);
    issue_with_id(second, 1, 1'b0);
    wait_idle();
    if (second.result_index < second.expected.size())
      fail("second query of id 1 unfinished after a duplicate of id 0 waited");
    read_register(REG_ERR_QUERY, end_count);
    if (end_count - start_count != 1)
      fail($sformatf("ERR_QUERY rose by %0d for one duplicate of id 0", end_count - start_count));
  endtask

  // The tlast of id 1 and the descriptor of id 2 at one edge, behind three null queries
  task automatic status_round();
    query_c ending;
    query_c starting;

    wait_cycles(drive_range(0, 150));
    hold_null_list(1, 3, ending);
    starting = stim.make(stim.fresh_window(), 5000, 4999);
    issue_with_id(starting, 2, 1'b0);
    while (!(s_vec_tvalid && s_vec_tready && vec_kind == VEC_QUERY && vec_query == starting && vec_index == 0))
      @(core_tick);
    m_res_tready = 1'b1;
    @(core_tick);
    if (tlast_cycle[1] != starting.desc_cycle)
      fail($sformatf("tlast of id 1 at cycle %0d, descriptor of id 2 at cycle %0d", tlast_cycle[1], starting.desc_cycle));
    ready_mode = READY_ALWAYS;
    hold_results = 1'b0;
    wait_idle();
  endtask

  // STATUS must hold a set of ids that was outstanding at some edge since the read was posted
  task automatic read_status_sets();
    logic [31:0] value;
    status_reads = 0;
    while (status_reading) begin
      status_held.delete();
      status_held[busy] = 1'b1;
      status_watch = 1'b1;
      read_register(REG_STATUS, value);
      status_watch = 1'b0;
      status_reads++;
      if (value[31:8] != 0 || !status_held.exists(value[7:0]))
        fail($sformatf("STATUS read %h, a set of ids that was never outstanding during the read", value));
    end
  endtask

  task automatic run_duplicate();
    int k_values [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 24};
    bit reader_done;

    query_first_pct = 100;
    query_gap_pct = 0;
    attr_gap_pct = 0;

    held_status_case();
    held_neighbour_case();

    status_reading = 1'b1;
    reader_done = 1'b0;
    fork
      begin
        read_status_sets();
        reader_done = 1'b1;
      end
    join_none
    for (int round = 0; round < 24; round++)
      status_round();
    status_reading = 1'b0;
    wait (reader_done);
    $display("%0d STATUS reads during 24 rounds of a tlast and a descriptor at one edge", status_reads);

    foreach (k_values[i])
      duplicate_round(k_values[i]);
    check_core_registers();
  endtask

  // Two live queries in lane 0, then 256 duplicates of id 1 and three legal queries, all with the
  // attribute stream held. The first 255 duplicates wait for their attribute beats, and the 256th
  // retires id 1 until the next core reset. The attribute stream starts 200 cycles after the last
  // descriptor.
  task automatic run_held_duplicate();
    query_c live [2];
    query_c dropped [$];
    query_c behind [3];
    query_c retired;
    query_c other;
    query_c again;
    int ids [2] = '{1, 6};
    int refused;
    int taken;
    int start;
    logic [31:0] value;

    query_first_pct = 100;
    query_gap_pct = 0;
    attr_gap_pct = 0;
    stall_limit = 5000;
    attr_held = 1'b1;

    for (int i = 0; i < 2; i++) begin
      live[i] = stim.make(stim.fresh_window(), 0, LANE_ROWS - 1);
      stim.use_fraction(live[i], 0, 5 * stim.range(0, 5), 8);
      issue_with_id(live[i], ids[i], 1'b0);
    end
    for (int i = 0; i < 256; i++) begin
      dropped.push_back(stim.lane_query(stim.range(0, 3), stim.range(21, 601), 8, 32));
      issue_with_id(dropped[i], 1, 1'b1);
    end
    for (int i = 0; i < 3; i++) begin
      behind[i] = stim.lane_query(i + 1, 256, 4, 32);
      issue_with_id(behind[i], i + 2, 1'b0);
    end
    stall_note = ", queries 1 and 6 behind 256 duplicates of id 1";

    // With the attribute stream held no gather is made, so only the query path can refuse a beat,
    // and it drains one every two cycles.
    refused = 0;
    while (behind[2].desc_cycle == 0 && refused <= 100) begin
      @(core_tick);
      refused = (s_vec_tvalid && !vec_ready_seen) ? refused + 1 : 0;
    end
    if (behind[2].desc_cycle == 0) begin
      taken = 0;
      foreach (dropped[i])
        if (dropped[i].desc_cycle != 0)
          taken++;
      fail($sformatf("s_vec_tready held low for 100 cycles behind duplicates of id 1 (%0d of 256 taken), query 4 not taken",
                     taken));
    end
    wait_cycles(200);
    attr_held = 1'b0;
    expect_register(REG_ERR_QUERY, 32'd256, "ERR_QUERY after 256 duplicates of id 1");

    // A query with the retired id right after the tlast of query 1, and one with a free id
    start = int'(cycle);
    while (live[0].result_index < live[0].expected.size() && cycle < start + 100000)
      @(core_tick);
    retired = stim.lane_query(1, 512, 8, 32);
    retired.retired = 1'b1;
    issue_with_id(retired, 1, 1'b1);
    other = stim.lane_query(2, 512, 8, 32);
    issue_with_id(other, 0, 1'b0);
    while (retired.desc_cycle == 0)
      @(core_tick);
    status_held.delete();
    status_held[busy] = 1'b1;
    status_watch = 1'b1;
    read_register(REG_STATUS, value);
    status_watch = 1'b0;
    if (value[31:8] != 0 || value[1] || !status_held.exists(value[7:0]))
      fail($sformatf("STATUS read %h with id 1 retired, not a set of live ids", value));

    while ((live[1].result_index < live[1].expected.size() || other.result_index < other.expected.size()) &&
           cycle < start + 100000)
      @(core_tick);
    if (cycle >= start + 100000)
      fail("queries 1, 6 and 0 unfinished 100,000 cycles after the attribute stream started");
    stall_note = "";
    wait_idle();
    expect_register(REG_ERR_QUERY, 32'd257, "ERR_QUERY after a query with the retired id 1");
    check_core_registers();

    // A core reset frees id 1 again
    core_reset(5);
    wait_cycles(10);
    again = stim.lane_query(0, 512, 8, 32);
    issue_with_id(again, 1, 1'b0);
    start = int'(cycle);
    while (again.result_index < again.expected.size() && cycle < start + 4000)
      @(core_tick);
    if (again.result_index < again.expected.size())
      fail("query with id 1 after the core reset has no list after 4,000 cycles");
    wait_idle();
    check_core_registers();
  endtask

  // Eviction order of the resident lists.
  // Four queries, one in each lane, take the four list slots one after another with their first
  // 8 rows. One more row of three of them is merged after that, so that the list left out is the
  // one launched longest ago, and a fifth query then needs a slot while nothing is in flight. The
  // mover must evict the list left out. The last row of the first of the other three then finishes
  // its query, and its list must reach the port sooner than that of a lone single-row query, which
  // waits for a slot to be cleared. Had it been evicted, it would wait for a store and a load.
  task automatic evict_round(int victim, real lone);
    query_c resident [4];
    query_c extra;
    logic [31:0] touch_row [4];
    logic [31:0] last_row [4];
    logic [31:0] extra_row;
    int first;
    int n;
    int start;
    real latency;

    for (int lane = 0; lane < 4; lane++) begin
      first = lane * LANE_ROWS + 16 * stim.range(0, 1000);
      resident[lane] = stim.make(stim.fresh_window(), first, first + 9);
      touch_row[lane] = {resident[lane].window, 16'(first + 8)};
      last_row[lane] = {resident[lane].window, 16'(first + 9)};
      held_rows[touch_row[lane]] = 1'b1;
      held_rows[last_row[lane]] = 1'b1;
      issue(resident[lane]);
      while (resident[lane].desc_cycle == 0 || resident[lane].waiting.num() != 0 || resident[lane].returns_due != 2)
        @(core_tick);
      wait_cycles(150);
    end

    for (int step = 1; step < 4; step++) begin
      n = (victim + step) % 4;
      held_rows.delete(touch_row[n]);
      while (resident[n].returns_due != 1)
        @(core_tick);
      wait_cycles(100);
    end

    first = 16 * stim.range(0, 1000);
    extra = stim.make(stim.fresh_window(), first, first + 8);
    extra_row = {extra.window, 16'(first + 8)};
    held_rows[extra_row] = 1'b1;
    issue(extra);
    while (extra.desc_cycle == 0 || extra.waiting.num() != 0 || extra.returns_due != 1)
      @(core_tick);
    wait_cycles(200);

    n = (victim + 1) % 4;
    held_rows.delete(last_row[n]);
    start = int'(cycle);
    while (resident[n].first_valid_cycle == 0 && cycle < start + 2000)
      @(core_tick);
    latency = real'(resident[n].first_valid_cycle - resident[n].last_return_cycle);
    $display("evict round %0d: list of lane %0d offered %0d cycles after its last return, a lone query %0d",
             victim, n, int'(latency), int'(lone));
    if (resident[n].first_valid_cycle == 0 || latency >= lone)
      fail($sformatf("resident list of lane %0d offered %0d cycles after its last return, a lone query takes %0d",
                     n, int'(latency), int'(lone)));
    held_rows.delete();
    wait_idle();
  endtask

  // One list fed by all four lanes after a swap.
  // A falling query keeps 63 rows in each lane, all at the same offsets, and its returns are held
  // while four one-lane queries behind it take the four list slots, each keeping a row back. The
  // falling query's returns then go back one lane after another, oldest first, so the four lanes
  // score together and every distance is the nearest yet. Its first batch waits for a swap while
  // candidates pile up in the lanes, and the mergers can work that backlog off while a candidate
  // still comes every other cycle only by chaining the list's sweeps.
  task automatic one_list_round(real lone);
    query_c resident [4];
    query_c q;
    int first;
    real latency;

    write_register(REG_GATHER_DEPTH, 32'd0);
    core_reset(5);
    return_order = ORDER_ROTATE;
    latency_min = 4;
    latency_max = 4;

    // Every 32nd row of block 7 in lanes 0 and 2 and of block 0 in lanes 1 and 3, but the last, since
    // each lane's held row takes one of its 64 slots
    q = stim.make(stim.family_window(FAMILY_FALLING), LANE_ROWS - 2048, 3 * LANE_ROWS + 2047);
    q.vector = '0;
    q.use_test(0, 32'h7800, 32'h3800, 32'h4000);
    q.use_test(1, 32'h1F, 32'h0, 32'h0);
    q.use_test(2, 32'h7E0, 32'h0, 32'h7C0);
    hold_serial = q.serial;
    issue(q);
    for (int lane = 0; lane < 4; lane++) begin
      first = lane * LANE_ROWS + 16 * stim.range(0, 1000);
      resident[lane] = stim.make(stim.fresh_window(), first, first + 8);
      held_rows[{resident[lane].window, 16'(first + 8)}] = 1'b1;
      issue(resident[lane]);
    end
    foreach (resident[lane])
      while (resident[lane].desc_cycle == 0 || resident[lane].waiting.num() != 0 || resident[lane].returns_due != 1)
        @(core_tick);
    while (q.waiting.num() != 0)
      @(core_tick);
    wait_cycles(200);

    measure_returns = 1'b1;
    hold_serial = -1;
    while (q.first_valid_cycle == 0)
      @(core_tick);
    measure_returns = 1'b0;
    latency = real'(q.first_valid_cycle - q.last_return_cycle);
    $display("one list: offered %0d cycles after its last return, a lone query %0d", int'(latency), int'(lone));
    if (latency >= lone)
      fail($sformatf("list fed by four lanes offered %0d cycles after its last return, a lone query takes %0d",
                     int'(latency), int'(lone)));
    figure("one_list_cycles_per_distance", middle_rate(return_log));
    held_rows.delete();
    wait_idle();
    check_core_registers();
    figure("one_list_pass_fraction", distances_total == 0 ? 0.0 : real'(candidates_total) / real'(distances_total));
    write_register(REG_GATHER_DEPTH, 32'd32);
    core_reset(5);
  endtask

  task automatic run_lists();
    query_c q;
    real lone;

    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 12;
    return_gap_pct = 0;
    q = stim.make(stim.fresh_window(), 3000, 3000);
    issue(q);
    wait_idle();
    lone = real'(q.first_valid_cycle - q.last_return_cycle);
    for (int victim = 0; victim < 4; victim++)
      evict_round(victim, lone);
    one_list_round(lone);
    check_core_registers();
  endtask

  // Queries that miss lane 3 while both of its query registers hold queries with every return held.
  // The top sends them to lane 3 against its places for missed queries, so their lists must come without
  // any return of the held queries. A third query in lane 3 follows them and waits for a register.
  task automatic run_missed_lane();
    query_c held [2];
    query_c missed [$];
    query_c third;
    int start;

    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 40;
    foreach (held[i]) begin
      do begin
        held[i] = stim.lane_query(3, 256, 1, 32);
        held[i].prepare();
      end while (held[i].survivors < 2 || held[i].survivors > 14);
      foreach (held[i].waiting[row])
        held_rows[row] = 1'b1;
      issue(held[i]);
    end
    foreach (held[i])
      while (held[i].desc_cycle == 0 || held[i].waiting.num() != 0)
        @(core_tick);

    for (int lane = 0; lane < 3; lane++) begin
      missed.push_back(stim.lane_query(lane, 128, 8, 32));
      issue(missed[lane]);
    end
    third = stim.lane_query(3, 128, 8, 32);
    issue(third);
    start = int'(cycle);
    wait_lists(missed, 2000);
    figure("missed_lane_list_cycles", real'(cycle - start));
    foreach (missed[i])
      if (missed[i].result_index != missed[i].expected.size())
        fail($sformatf("list of query %0d in lane %0d not sent within 2,000 cycles while lane 3 holds two queries",
                       missed[i].serial, i));
    if (third.result_index != 0)
      fail($sformatf("list of query %0d sent while both of lane 3's registers were held", third.serial));
    held_rows.delete();
    wait_idle();
    check_core_registers();
  endtask

  // Lanes 2 and 3 requesting together while the fabric's credits come back one at a time
  // Lane 0 first takes every credit with its returns held, and queries in lanes 2 and 3 then wait with
  // their returns held too. Lane 0's returns then go back, and every credit must go to a requesting lane,
  // so both queries make all of their requests although none of their returns comes.
  task automatic run_shared_credits();
    query_c first;
    query_c pair [2];
    logic [31:0] pair_rows [$];
    int start;
    bit requested;

    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 40;
    do begin
      first = stim.lane_query(0, 512, 4, 32);
      first.prepare();
    end while (first.survivors < 40);
    foreach (first.waiting[row])
      held_rows[row] = 1'b1;
    issue(first);
    while (first.desc_cycle == 0 || engine_credits != 0)
      @(core_tick);

    foreach (pair[i]) begin
      do begin
        pair[i] = stim.lane_query(2 + i, 256, 1, 32);
        pair[i].prepare();
      end while (pair[i].survivors < 4 || pair[i].survivors > 14);
      foreach (pair[i].waiting[row]) begin
        pair_rows.push_back(row);
        held_rows[row] = 1'b1;
      end
      issue(pair[i]);
    end
    foreach (pair[i])
      while (pair[i].desc_cycle == 0 || attr_queue.size() != 0 || attr_query != null)
        @(core_tick);
    wait_cycles(200);

    held_rows.delete();
    foreach (pair_rows[i])
      held_rows[pair_rows[i]] = 1'b1;
    start = int'(cycle);
    do begin
      @(core_tick);
      requested = first.returns_due == 0 && first.waiting.num() == 0;
      foreach (pair[i])
        requested &= pair[i].waiting.num() == 0;
    end while (!requested && cycle < start + 3000);
    foreach (pair[i])
      if (pair[i].waiting.num() != 0)
        fail($sformatf("lane %0d made %0d of the %0d requests of query %0d with %0d credits free", 2 + i,
                       pair[i].survivors - pair[i].waiting.num(), pair[i].survivors, pair[i].serial, engine_credits));
    held_rows.delete();
    wait_idle();
    check_core_registers();
  endtask

  // One lane alone on a slow fabric
  // The lane scores a row every 8 cycles once its requests in flight cover the fabric's latency (13 of
  // the 32 credits here), so the arbiter must grant a lone lane whatever its count of committed beats.
  // The lane first fills all 64 slots, and its next request waits for a slot, which leaves a gap of
  // about 130 cycles near the 64th return. The middle half of about 512 returns starts well after it.
  task automatic run_lone_lane();
    query_c q;
    real rate;

    return_order = ORDER_FIFO;
    latency_min = 96;
    latency_max = 96;
    return_gap_pct = 0;
    measure_returns = 1'b1;
    q = stim.lane_query(0, 4096, 4, 32);
    issue(q);
    wait_idle();
    measure_returns = 1'b0;
    rate = middle_rate(return_log);
    figure("lone_lane_cycles_per_distance", rate);
    if (rate > 8.1)
      fail($sformatf("%0.3f cycles per distance in a lone lane, above the bound of 8.1", rate));
    check_core_registers();
  endtask

  // Scan of one lane's rows. Rising rows all lie farther than the ones before, from a zero query
  // vector, so the lanes drop nearly every distance once the list is full. The rising and random
  // scans pass a quarter of their rows, and the together scan passes every row.
  function automatic query_c rate_query(int workload, int lane, int rows);
    query_c q;
    int first;
    first = lane * LANE_ROWS + stim.range(0, LANE_ROWS - rows);
    if (workload == RATE_RISING || workload == RATE_BUNCHED_LANE) begin
      q = stim.make(stim.family_window(FAMILY_RISING), first, first + rows - 1);
      q.vector = '0;
      q.use_test(0, 32'h3, 32'h0, 32'h0);
    end else begin
      q = stim.make(stim.fresh_window(), first, first + rows - 1);
      if (workload == RATE_RANDOM)
        stim.use_fraction(q, 0, 5 * stim.range(0, 5), 8);
    end
    return q;
  endfunction

  // Eight queries kept outstanding, two in every lane, on the workload's fabric with no gaps. A query
  // that ends is replaced in its own lane, which then has the fewest. The rate is taken over a window
  // of +rate_window cycles (40,000 unless given) after the first 6,000.
  task automatic run_rate(int workload);
    localparam int TOGETHER_ROWS = 1024;
    query_c running [8];
    query_c other;
    int issued [4];
    longint round_end [int];
    int round;
    int rows_left;
    query_c started [$];
    int window_length;
    longint window_start;
    longint window_end;
    int rows;
    int distances;
    int query_beats;
    real rate;
    real bus_rate;
    string name;
    longint distances_before;
    longint candidates_before;
    longint lane_ends [4][$];
    longint spread;
    string spreads;

    window_length = 40000;
    void'($value$plusargs("rate_window=%d", window_length));
    case (workload)
      RATE_RISING: name = "rising";
      RATE_RANDOM: name = "random";
      RATE_BUNCHED_LANE: name = "bunched_lane";
      default: name = "together";
    endcase
    return_gap_pct = 0;
    query_gap_pct = 0;
    attr_gap_pct = 0;
    attr_lead_pct = 50;
    if (workload == RATE_BUNCHED_LANE) begin
      return_order = ORDER_HELD_LANE;
      void'($value$plusargs("rate_hold=%d", hold_cycles));
      void'($value$plusargs("rate_release=%d", release_cycles));
    end
    check_core_registers();
    distances_before = distances_total;
    candidates_before = candidates_total;
    measure_returns = 1'b1;
    window_start = cycle + 6000;
    window_end = window_start + longint'(window_length);
    refused_cycles = 0;
    refused_other_cycles = 0;
    dry_cycles = 0;
    held_cycles = 0;
    while (cycle < window_end) begin
      rate_window = cycle >= window_start;
      for (int i = 0; i < 8; i++)
        if (running[i] == null || running[i].result_index >= running[i].expected.size()) begin
          if (running[i] != null)
            lane_ends[i % 4].push_back(running[i].last_return_cycle);
          rows = 8192;
          if (workload == RATE_TOGETHER) begin
            // Together scans: every row survives and a lane scores one every 8 cycles, so a new scan is
            // sized to end when the other lanes' scans of the same round end. The lane first scores
            // what is left of its other scan. The first lane of a round sets its end, and the first
            // two rounds are short, so the lanes are in step well before the window.
            round = issued[i % 4];
            rows = 256;
            if (round >= 2) begin
              other = running[(i + 4) % 8];
              rows_left = other.waiting.num() + other.returns_due;
              if (!round_end.exists(round))
                round_end[round] = cycle + 8 * longint'(rows_left + TOGETHER_ROWS);
              rows = int'((round_end[round] - cycle) / 8) - rows_left;
              rows = (rows < 64) ? 64 : (rows > 4 * TOGETHER_ROWS) ? 4 * TOGETHER_ROWS : rows;
            end
          end
          issued[i % 4]++;
          running[i] = rate_query(workload, i % 4, rows);
          issue(running[i]);
          started.push_back(running[i]);
        end
      @(core_tick);
    end
    measure_returns = 1'b0;
    rate_window = 1'b0;

    distances = 0;
    foreach (return_log[i])
      if (return_log[i] > window_start && return_log[i] <= window_end)
        distances++;
    query_beats = 0;
    foreach (started[i])
      if (started[i].desc_cycle > window_start && started[i].desc_cycle <= window_end)
        query_beats += 3;
    // Cycles in which the held-lane fabric offers nothing while it holds due rows are its own gaps, and
    // are left out with the query beats.
    rate = real'(window_end - window_start) / real'(distances);
    bus_rate = real'(window_end - window_start - query_beats - held_cycles) / real'(distances);
    $display("RATE %s %0.4f cycles per distance, %0.4f without the %0d query beats and %0d held cycles (%0d distances from cycle %0d to %0d)",
             name, rate, bus_rate, query_beats, held_cycles, distances, window_start, window_end);
    $display("RATE %s %0d cycles with a return refused, %0d of them with a due row of another lane held, %0d cycles with no return due",
             name, refused_cycles, refused_other_cycles, dry_cycles);
    if (workload == RATE_TOGETHER) begin
      spreads = "";
      for (int r = 0; r < lane_ends[0].size(); r++) begin
        if (r >= lane_ends[1].size() || r >= lane_ends[2].size() || r >= lane_ends[3].size())
          break;
        spread = 0;
        for (int n = 1; n < 4; n++)
          for (int m = 0; m < n; m++)
            if (lane_ends[n][r] - lane_ends[m][r] > spread)
              spread = lane_ends[n][r] - lane_ends[m][r];
            else if (lane_ends[m][r] - lane_ends[n][r] > spread)
              spread = lane_ends[m][r] - lane_ends[n][r];
        spreads = {spreads, $sformatf(" %0d", spread)};
      end
      $display("RATE %s cycles between the first and last lane's last return of each round:%s", name, spreads);
    end

    // Outside its query beats the west port should take a return beat in every cycle. The extra 0.001
    // covers the returns cut at the window's edges.
    if (bus_rate > 2.001)
      fail($sformatf("%s workload: %0.4f cycles per distance without the window's %0d query beats, above the bound of 2.001",
                     name, bus_rate, query_beats));

    figure({name, "_cycles_per_distance"}, rate);

    // The directed workloads end with a core reset rather than wait for their last queries, to keep the
    // run short
    if (workload == RATE_BUNCHED_LANE || workload == RATE_TOGETHER) begin
      core_reset(5);
      wait_idle();
      check_core_registers();
      return;
    end
    wait_idle();
    check_core_registers();
    figure({name, "_pass_fraction"}, real'(candidates_total - candidates_before) / real'(distances_total - distances_before));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "outstanding": run_outstanding();
      "overtake": run_overtake();
      "falling": run_falling();
      "isolated": run_isolated();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ranges": run_ranges();
      "gaps": run_gaps();
      "bunched": run_bunched();
      "back_to_back": run_back_to_back();
      "ring": run_ring();
      "duplicate": run_duplicate();
      "held_duplicate": run_held_duplicate();
      "rate_rising": run_rate(RATE_RISING);
      "rate_random": run_rate(RATE_RANDOM);
      "rate_bunched_lane": run_rate(RATE_BUNCHED_LANE);
      "rate_together": run_rate(RATE_TOGETHER);
      "lists": run_lists();
      "missed_lane": run_missed_lane();
      "lone_lane": run_lone_lane();
      "shared_credits": run_shared_credits();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Settings of a test, and its stimulus, restored before each test of a run
  function automatic void default_settings();
    query_first_pct = 50;
    query_gap_pct = 20;
    return_gap_pct = 10;
    return_gap_min = 1;
    return_gap_max = 4;
    attr_gap_pct = 10;
    attr_lead_pct = 30;
    attr_held = 1'b0;
    max_in_flight = 0;
    credit_pct = 90;
    return_order = ORDER_RANDOM;
    latency_min = 4;
    latency_max = 40;
    hold_serial = -1;
    held_rows.delete();
    bunch_lane = 3;
    bunch_left = 0;
    bunch_length = 3;
    hold_cycles = 128;
    release_cycles = 0;
    measure_returns = 1'b0;
    return_log.delete();
    attr_log.delete();
    overtake_early = -1;
    overtake_late = -1;
    overtake_lane = -1;
    overtakes = 0;
    pending_at_descriptor = 0;
    ready_mode = READY_ALWAYS;
    ready_pct = 100;
    ready_run = 0;
    hold_results = 1'b0;
    stall_limit = 20000;
    stall_note = "";
  endfunction

  function automatic void reseed(int value);
    stim = new(value);
    drive_state = row_data::mix(64'(value) ^ 64'hD71E_0000_0000_0002);
  endfunction

  // Start-up values
  initial begin
    test_name = "workload";
    seed = 1;
    cycle_limit = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    reseed(seed);

    // The resets reach the logic through synchronizers, so from random starts its state and its own reset are
    // unknown for the first few edges. The RTL's assertions are judged once the power-on reset has acted.
    $assertoff;
    rst_n = 1'b0;
    core_reset_request = 1'b0;
    s_vec_tdata = '0;
    s_vec_tuser = '0;
    s_vec_tlast = 1'b0;
    s_vec_tvalid = 1'b0;
    s_attr_data = '0;
    s_attr_user = '0;
    s_attr_valid = 1'b0;
    m_gather_credit = 1'b0;
    m_res_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    core_history = 5'b11111;
    core_checking = 1'b0;
    release_cycle = 0;
    first_ready_cycle = 0;
    first_transfer_cycle = 0;
    busy = '0;
    for (int id = 0; id < 8; id++) begin
      outstanding[id] = null;
      tlast_cycle[id] = 0;
    end
    list_qid = -1;
    errors = 0;
    completed_queries = 0;
    for (int n = 0; n < 4; n++) begin
      rows_expected[n] = 0;
      beat_rows_expected[n] = 0;
      survivors_expected[n] = 0;
      distances_expected[n] = 0;
      stale_expected[n] = 0;
      slot_busy[n] = '0;
    end
    err_query_expected = 0;
    err_kind_expected = 0;
    candidates_min = 0;
    vec_kind = VEC_IDLE;
    vec_index = 0;
    vec_gap = 0;
    vec_query = null;
    attr_query = null;
    attr_beat = 0;
    attr_gap = 0;
    in_flight = 0;
    credits_owed = 0;
    engine_credits = 32;
    default_settings();
    vec_ready_seen = 1'b0;
    attr_ready_seen = 1'b0;
    gather_valid_seen = 1'b0;
    gather_data_seen = '0;
    res_valid_seen = 1'b0;
    res_data_seen = '0;
    res_user_seen = '0;
    res_last_seen = 1'b0;
    idle_cycles = 0;

    // Power-on reset, with the ring reset held at least four ring cycles before the core's release
    ring.wait_cycles(6);
    $asserton;
    core_reset_request = 1'b1;
    wait_cycles(10);
    ring.set_reset(1'b1);
    ring.wait_cycles(4);

    // Tests joined by '+' run one after another in one run, each with the next seed, so every test
    // sends the queries that it sends when run alone.
    test_names.delete();
    test_names.push_back("");
    foreach (test_name[i])
      if (test_name[i] == "+")
        test_names.push_back("");
      else
        test_names[test_names.size() - 1] = {test_names[test_names.size() - 1], test_name.substr(i, i)};
    foreach (test_names[i]) begin
      if (i > 0) begin
        wait_idle();
        ring.wait_idle();
        default_settings();
        reseed(seed + i);
      end
      run_test(test_names[i]);
    end

    // Closing checks
    wait_idle();
    ring.wait_idle();
    if (completed_queries == 0)
      fail("no query completed");
    errors += ring.errors;
    figure("cycles", real'(cycle));
    figure("queries", real'(completed_queries));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
