// Candidate collection: a lane arbiter and sorted batch collectors behind a take, a compare and
// a select stage. The arbiter grants one lane head a cycle, a candidate or an end marker, so a
// lane's end always follows its candidates. The take stage copies the target collector's keys,
// the compare stage places the key against that copy and against the two candidates ahead of it,
// and the select stage corrects the position for their insertions and inserts the key, so a
// batch is sorted as it fills. Closed batches queue in closing order, and the fold takes the
// oldest, or a later one while the oldest waits for its list to be swapped in.
module pfs_merge_collect #(
  parameter int WIDTH = 39,
  parameter int COLLECTORS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_rst_n,
  input  logic scan_en,
  input  logic [3:0] cand_valid,
  input  logic [3:0] cand_end,
  input  logic [3:0][2:0] cand_qid,
  input  logic [3:0][31:0] cand_row,
  input  logic [3:0][22:0] cand_dist,
  output logic [3:0] cand_ready,
  input  logic [7:0] query_ended,
  input  logic start_valid,
  input  logic [2:0] start_qid,
  input  logic [7:0][WIDTH-1:0] limit_keys,
  input  logic [7:0] list_resident,
  input  logic [COLLECTORS-1:0] close_request,
  output logic end_valid,
  output logic [2:0] end_qid,
  output logic [1:0] end_lane,
  output logic window_valid,
  output logic [2:0] window_qid,
  output logic [15:0] window_row,
  output logic [COLLECTORS-1:0] collector_used,
  output logic [COLLECTORS-1:0][2:0] collector_qid,
  output logic head_valid,
  output logic [$clog2(COLLECTORS)-1:0] head_index,
  output logic [2:0] head_qid,
  output logic head_empty,
  output logic head_inserting,
  output logic wait_valid,
  output logic [2:0] wait_qid,
  output logic wait_alone,
  input  logic pop,
  input  logic consume_valid,
  input  logic [$clog2(COLLECTORS)-1:0] consume_index,
  output logic [7:0][WIDTH-1:0] consume_keys,
  input  logic release_valid,
  input  logic [$clog2(COLLECTORS)-1:0] release_index
);

  localparam logic [WIDTH-1:0] EMPTY = '1;
  localparam int INDEX_W = $clog2(COLLECTORS);

  logic [3:0] lane_valid;
  logic [2:0] grant_qid;
  logic [31:0] grant_row;
  logic [22:0] grant_dist;
  logic grant_end;
  logic grant_valid;
  logic [1:0] grant_lane;
  logic [INDEX_W-1:0] grant_target;
  logic grant_candidate;

  logic pick_valid;
  logic [INDEX_W-1:0] pick_target;
  logic select_valid;
  logic [INDEX_W-1:0] select_target;

  logic [COLLECTORS-1:0][3:0] count;
  logic [COLLECTORS-1:0][7:0][WIDTH-1:0] visible_keys;
  logic [COLLECTORS-1:0][7:0] entry_valid;
  logic [COLLECTORS-1:0] filling;
  logic [COLLECTORS-1:0] collector_closed;
  logic [COLLECTORS-1:0] in_stages;

  // Lane heads
  // The lanes' own buffers hold a head until it is taken, so we arbitrate on the heads one
  // cycle ahead and raise a registered ready for the winner. A lane granted in this cycle
  // shows a new head in the next one and sits out a round.
  assign lane_valid = cand_valid & ~cand_ready;
  assign grant_valid = |(cand_ready & cand_valid);
  assign grant_end = cand_end[grant_lane];
  assign grant_qid = cand_qid[grant_lane];
  assign grant_row = cand_row[grant_lane];
  assign grant_dist = cand_dist[grant_lane];

  // Candidates in the take, compare and select stages
  for (genvar i = 0; i < COLLECTORS; i++) begin : g_stages
    assign in_stages[i] = (grant_candidate & (grant_target == INDEX_W'(i)))
                        | (pick_valid & (pick_target == INDEX_W'(i)))
                        | (select_valid & (select_target == INDEX_W'(i)));
  end

  // Closing
  // A batch may close with candidates still in the stages, since the fold waits for them. A
  // lane blocked for want of a collector closes one only while no closed batch waits, which
  // keeps batches from closing small ahead of a list swap. The block is registered, so that
  // no lane input reaches the close and, through it, the fold's launch.
  logic [COLLECTORS-1:0] close_full;
  logic [COLLECTORS-1:0] close_ended;
  logic [COLLECTORS-1:0] close_early;
  logic [COLLECTORS-1:0] close_pick;
  logic close_valid;
  logic [INDEX_W-1:0] close_index;
  logic [COLLECTORS-1:0] closing;
  logic alloc_waiting;
  logic alloc_blocked;

  for (genvar i = 0; i < COLLECTORS; i++) begin : g_close
    assign filling[i] = collector_used[i] & ~collector_closed[i];
    assign close_full[i] = filling[i] & (count[i] == 4'd8);
    assign close_ended[i] = filling[i] & query_ended[collector_qid[i]];
    assign close_early[i] = filling[i] & (close_request[i] | (alloc_blocked & ~head_valid));
  end

  assign close_pick = (|close_full) ? close_full
                    : (|close_ended) ? close_ended
                    : close_early;

  always_comb begin
    close_valid = 1'b0;
    close_index = '0;
    for (int i = COLLECTORS - 1; i >= 0; i--) begin
      if (close_pick[i]) begin
        close_valid = 1'b1;
        close_index = INDEX_W'(i);
      end
    end
  end

  for (genvar i = 0; i < COLLECTORS; i++) begin : g_closing
    assign closing[i] = close_valid & (close_index == INDEX_W'(i));
  end

  // Lane heads against collectors
  logic [3:0] can_go;
  logic [3:0] lane_hit;
  logic [3:0][INDEX_W-1:0] lane_target;
  logic free_valid;
  logic [INDEX_W-1:0] free_index;

  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = COLLECTORS - 1; i >= 0; i--) begin
      if (!collector_used[i]) begin
        free_valid = 1'b1;
        free_index = INDEX_W'(i);
      end
    end
  end

  always_comb begin
    alloc_waiting = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_hit[lane] = 1'b0;
      lane_target[lane] = free_index;
      can_go[lane] = 1'b0;
      for (int i = 0; i < COLLECTORS; i++) begin
        if (filling[i] && collector_qid[i] == cand_qid[lane]) begin
          lane_hit[lane] = 1'b1;
          lane_target[lane] = INDEX_W'(i);
        end
      end
      if (lane_valid[lane]) begin
        if (cand_end[lane]) begin
          can_go[lane] = 1'b1;
        end else if (lane_hit[lane]) begin
          can_go[lane] = count[lane_target[lane]] != 4'd8;
        end else begin
          can_go[lane] = free_valid;
          alloc_waiting = alloc_waiting | !free_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_blocked <= 1'b0;
    end else begin
      alloc_blocked <= alloc_waiting;
    end
  end

  // Round-robin over lanes
  logic [1:0] next_lane;
  logic [1:0] pick_lane;
  logic picked;

  always_comb begin
    picked = 1'b0;
    pick_lane = next_lane;
    for (int offset = 3; offset >= 0; offset--) begin
      if (can_go[2'(next_lane + 2'(offset))]) begin
        picked = 1'b1;
        pick_lane = 2'(next_lane + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= 2'd0;
    end else if (picked) begin
      next_lane <= pick_lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 4'd0;
    end else begin
      cand_ready <= {3'b000, picked} << pick_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      grant_lane <= pick_lane;
    end
  end

  // Reservation
  // A collector counts the candidates granted into it, and a dropped candidate keeps its place.
  logic reserve;
  logic [INDEX_W-1:0] target;
  logic allocate;
  assign reserve = picked & ~cand_end[pick_lane];
  assign target = lane_target[pick_lane];
  assign allocate = reserve & ~lane_hit[pick_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_candidate <= 1'b0;
    end else begin
      grant_candidate <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      grant_target <= target;
    end
  end

  // Events of the granted head
  assign end_valid = grant_valid & grant_end;
  assign end_qid = grant_qid;
  assign end_lane = grant_lane;
  assign window_valid = grant_candidate;
  assign window_qid = grant_qid;
  assign window_row = grant_row[31:16];

  // Take
  // The copy misses the candidates in the compare and select stages, which the select stage
  // corrects for, so no insertion is forwarded into it.
  logic [WIDTH-1:0] pick_key;
  logic [2:0] pick_qid;
  logic [WIDTH-1:0] pick_limit;
  logic [7:0][WIDTH-1:0] pick_base;
  logic pick_started;
  logic one_ahead;
  logic two_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= grant_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_candidate) begin
      pick_key <= {grant_dist, grant_row[15:0]};
      pick_qid <= grant_qid;
      pick_limit <= limit_keys[grant_qid];
      pick_base <= visible_keys[grant_target];
      pick_started <= start_valid & (start_qid == grant_qid);
      pick_target <= grant_target;
      one_ahead <= pick_valid & (pick_target == grant_target);
      two_ahead <= select_valid & (select_target == grant_target);
    end
  end

  // Compare
  // The list's entry still belongs to the earlier query while a query id starts, so a
  // candidate whose id starts in its take or compare cycle is kept.
  logic [WIDTH-1:0] select_key;
  logic [WIDTH-1:0] written_key;
  logic [7:0] less;
  logic under_limit;
  logic under_one;
  logic under_two;
  logic [7:0] position;
  logic below_one;
  logic below_two;
  logic keep;
  logic select_one;
  logic select_two;

  for (genvar j = 0; j < 8; j++) begin : g_compare
    pfs_merge_less #(.WIDTH(WIDTH)) u_less (
      .a(pick_key),
      .b(pick_base[j]),
      .less(less[j])
    );
  end

  pfs_merge_less #(.WIDTH(WIDTH)) u_limit (
    .a(pick_key),
    .b(pick_limit),
    .less(under_limit)
  );

  pfs_merge_less #(.WIDTH(WIDTH)) u_one (
    .a(pick_key),
    .b(select_key),
    .less(under_one)
  );

  pfs_merge_less #(.WIDTH(WIDTH)) u_two (
    .a(pick_key),
    .b(written_key),
    .less(under_two)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      position <= less;
      below_one <= under_one;
      below_two <= under_two;
      keep <= under_limit | pick_started | (start_valid & (start_qid == pick_qid));
      select_key <= pick_key;
      select_target <= pick_target;
      select_one <= one_ahead;
      select_two <= two_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      written_key <= select_key;
    end
  end

  // Select
  // A candidate ahead placed at q moved the entries from its insertion point up one place, so
  // the position is corrected by p'[j] = q[j-1] ? p[j-1] : q[j] ? b : p[j], older one first.
  // The placed positions shift in every cycle, zero for an empty or dropped select, so that
  // placed_two is always the select of two cycles earlier.
  function automatic logic [7:0] corrected(logic [7:0] base, logic [7:0] placed, logic below);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      if (j > 0 && placed[j-1]) begin
        result[j] = base[j-1];
      end else if (placed[j]) begin
        result[j] = below;
      end else begin
        result[j] = base[j];
      end
    end
    return result;
  endfunction

  logic [7:0] placed_one;
  logic [7:0] placed_two;
  logic [7:0] after_two;
  logic [7:0] insert_at;
  logic [7:0] placed;
  logic insert;

  assign after_two = select_two ? corrected(position, placed_two, below_two) : position;
  assign insert_at = select_one ? corrected(after_two, placed_one, below_one) : after_two;
  assign insert = select_valid & keep;
  assign placed = insert ? insert_at : 8'd0;

  always_ff @(posedge clk) begin
    placed_one <= placed;
    placed_two <= placed_one;
  end

  for (genvar j = 0; j < 7; j++) begin : g_step
    assert property (@(posedge clk) disable iff (!rst_n) !insert || !insert_at[j] || insert_at[j+1]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) placed_two == $past(placed, 2));

  // Collectors
  // The valid entries of a collector are its lowest ones, and entries above them read as
  // empty keys, so the key registers need no reset or clear.
  for (genvar i = 0; i < COLLECTORS; i++) begin : g_collector
    logic collector_clk;
    logic write;
    logic free;
    logic [7:0][WIDTH-1:0] keys;
    logic [7:0][WIDTH-1:0] next_keys;

    assign write = insert & (select_target == INDEX_W'(i));

    for (genvar j = 0; j < 8; j++) begin : g_entry
      if (j == 0) begin : g_first
        assign next_keys[j] = insert_at[j] ? select_key : keys[j];
      end else begin : g_next
        assign next_keys[j] = insert_at[j - 1] ? keys[j - 1]
                            : insert_at[j] ? select_key
                            : keys[j];
      end

      assign visible_keys[i][j] = entry_valid[i][j] ? keys[j] : EMPTY;
    end

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(collector_clk)
    );

    always_ff @(posedge collector_clk) begin
      keys <= next_keys;
    end

    assign free = (consume_valid & (consume_index == INDEX_W'(i)))
                | (release_valid & (release_index == INDEX_W'(i)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        collector_used[i] <= 1'b0;
        collector_closed[i] <= 1'b0;
        count[i] <= 4'd0;
        entry_valid[i] <= 8'd0;
      end else if (free) begin
        collector_used[i] <= 1'b0;
        collector_closed[i] <= 1'b0;
        count[i] <= 4'd0;
        entry_valid[i] <= 8'd0;
      end else begin
        if (closing[i]) begin
          collector_closed[i] <= 1'b1;
        end
        if (reserve && target == INDEX_W'(i)) begin
          collector_used[i] <= 1'b1;
          count[i] <= count[i] + 4'd1;
        end
        if (write) begin
          entry_valid[i] <= {entry_valid[i][6:0], 1'b1};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && target == INDEX_W'(i)) begin
        collector_qid[i] <= cand_qid[pick_lane];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(free && in_stages[i]));

    for (genvar j = 0; j < 7; j++) begin : g_order
      assert property (@(posedge clk) disable iff (!rst_n)
        !entry_valid[i][j+1] || (entry_valid[i][j] && keys[j] <= keys[j+1]));
    end
  end

  // Closed batches in closing order
  // The fold takes the batch at the front, which is the oldest one unless a later batch is
  // taken ahead of a swap (below). A pop removes the front from its place in the queue.
  logic [COLLECTORS-1:0][INDEX_W-1:0] order;
  logic [INDEX_W:0] order_count;
  logic [INDEX_W:0] order_left;
  logic [INDEX_W-1:0] oldest_next;
  logic skip_active;
  logic [INDEX_W-1:0] skip_position;
  logic [INDEX_W-1:0] pop_position;
  logic [INDEX_W-1:0] front_index;

  assign order_left = order_count - {{INDEX_W{1'b0}}, pop};
  assign pop_position = skip_active ? skip_position : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_left + {{INDEX_W{1'b0}}, close_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COLLECTORS; k++) begin
      if (close_valid && order_left == (INDEX_W+1)'(k)) begin
        order[k] <= close_index;
      end else if (pop && INDEX_W'(k) >= pop_position) begin
        order[k] <= (k + 1 < COLLECTORS) ? order[(k + 1) % COLLECTORS] : order[k];
      end
    end
  end

  always_comb begin
    if (close_valid && order_left == '0) begin
      oldest_next = close_index;
    end else if (pop && !skip_active) begin
      oldest_next = order[1 % COLLECTORS];
    end else begin
      oldest_next = order[0];
    end
  end

  // Batches ahead of a swap
  // While the oldest batch waits for the mover to bring its list in, the front moves to a
  // later batch whose list is resident and which has no older batch of its query in the
  // queue, so the mergers keep folding the other lists through the swap. The front is a
  // register, so the search stays out of the launch. The oldest batch cannot leave while it
  // waits, and the later one stays at the front until it leaves or its list stops being
  // resident. An empty later batch may also go ahead, to be discarded.
  logic head_waits;
  logic skip_found;
  logic [INDEX_W-1:0] skip_found_position;
  logic skip_take;
  logic skip_keep;

  assign wait_valid = (order_count != '0) & entry_valid[order[0]][0];
  assign wait_qid = collector_qid[order[0]];
  assign head_waits = wait_valid & ~list_resident[wait_qid];

  always_comb begin
    logic [COLLECTORS-1:0] eligible;
    logic [2:0] qid;
    logic follows;

    for (int k = 0; k < COLLECTORS; k++) begin
      qid = collector_qid[order[k]];
      follows = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (collector_qid[order[j]] == qid) begin
          follows = 1'b1;
        end
      end
      eligible[k] = (k != 0) && ((INDEX_W+1)'(k) < order_count) && !follows
                  && (list_resident[qid] || !entry_valid[order[k]][0]);
    end

    skip_found = 1'b0;
    skip_found_position = '0;
    for (int k = COLLECTORS - 1; k > 0; k--) begin
      if (eligible[k]) begin
        skip_found = 1'b1;
        skip_found_position = INDEX_W'(k);
      end
    end
  end

  assign skip_take = ~skip_active & head_waits & skip_found;
  assign skip_keep = ~pop & (list_resident[head_qid] | head_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_active <= 1'b0;
      wait_alone <= 1'b0;
    end else begin
      skip_active <= skip_active ? skip_keep : skip_take;
      wait_alone <= ~skip_active & head_waits & ~skip_found;
    end
  end

  always_ff @(posedge clk) begin
    if (skip_take) begin
      skip_position <= skip_found_position;
    end
  end

  always_ff @(posedge clk) begin
    if (skip_active) begin
      front_index <= skip_keep ? front_index : order[0];
    end else if (skip_take) begin
      front_index <= order[skip_found_position];
    end else begin
      front_index <= oldest_next;
    end
  end

  assign head_valid = order_count != '0;
  assign head_index = front_index;
  assign head_qid = collector_qid[front_index];
  assign head_empty = ~entry_valid[front_index][0];

  // A lane may be granted into a batch in the cycle in which it closes, so the fold waits
  // until none of the batch's candidates is in the stages before it takes or discards it.
  assign head_inserting = in_stages[front_index];

  assert property (@(posedge clk) disable iff (!rst_n) !(order_count != '0 && !skip_active) || front_index == order[0]);
  assert property (@(posedge clk) disable iff (!rst_n) !(skip_take && pop));

  for (genvar k = 1; k < COLLECTORS; k++) begin : g_skip_order
    assert property (@(posedge clk) disable iff (!rst_n)
      !(pop && skip_active && !head_empty && INDEX_W'(k) <= skip_position)
      || (collector_qid[order[k-1]] != head_qid));
  end

  assign consume_keys = visible_keys[consume_index];

endmodule
