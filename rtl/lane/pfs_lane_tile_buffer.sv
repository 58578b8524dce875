// The tile buffer lands gather returns by slot and reads each landed slot's words for the distance
// unit. Word w of slot s lies in bank w[0] at row {s, w[2:1]}, and each bank writes on its own the
// oldest landing FIFO beat that still has a word for it, in the cycles the reader leaves free. Once
// the FIFO holds LANDING_DEPTH - 2 beats the writes take both banks and bank reads wait. A slot whose
// two beats are still untouched in the FIFO is read straight from there and never written.
module pfs_lane_tile_buffer
  import pfs_pkg::*;
#(
  parameter int DSQ_LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dist_valid,
  input  logic [1:0] dist_kind,
  input  logic dist_beat,
  input  logic [SLOT_W-1:0] dist_slot,
  input  logic [511:0] dist_data,
  output logic land_valid,
  input  logic land_accept,
  output logic dist_land_free,
  output logic [SLOT_W-1:0] lookup_slot,
  input  logic lookup_query,
  input  logic reserve_ready,
  output logic reserve,
  output logic item_valid,
  output logic item_first,
  output logic item_last,
  output logic [SLOT_W-1:0] item_slot,
  output logic item_query,
  output logic item_bank,
  output logic [$clog2(128 / DSQ_LANES)-1:0] item_index,
  output logic [1:0][127:0] bank_data,
  output logic second_landed,
  output logic reader_idle,
  output logic [$clog2(LANDING_DEPTH + 1)-1:0] landing_count
);

  localparam int ITEMS = 128 / DSQ_LANES;
  localparam int INDEX_W = $clog2(ITEMS);
  localparam int PTR_W = $clog2(LANDING_DEPTH);
  localparam int COUNT_W = $clog2(LANDING_DEPTH + 1);
  localparam int WRITE_FIRST_AT = LANDING_DEPTH - 2;

  // Oldest set entry, counting from the FIFO head, as a one-hot word
  function automatic logic [LANDING_DEPTH-1:0] oldest(logic [LANDING_DEPTH-1:0] candidate, logic [PTR_W-1:0] head);
    logic [LANDING_DEPTH-1:0] behind_head;
    logic [LANDING_DEPTH-1:0] from_head;
    logic [LANDING_DEPTH-1:0] search;
    logic [LANDING_DEPTH-1:0] below;

    behind_head = (LANDING_DEPTH'(1) << head) - 1'b1;
    from_head = candidate & ~behind_head;
    search = from_head != '0 ? from_head : candidate;
    below = search << 1;
    for (int span = 1; span < LANDING_DEPTH; span = 2 * span) begin
      below = below | (below << span);
    end
    return search & ~below;
  endfunction

  assign land_valid = dist_valid && dist_kind == KIND_RETURN;
  assign second_landed = land_valid && land_accept && dist_beat;

  // Landing FIFO
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] newest;
  logic [COUNT_W-1:0] count;
  logic [LANDING_DEPTH-1:0] entry_valid;
  logic [LANDING_DEPTH-1:0] entry_second;
  logic [LANDING_DEPTH-1:0] entry_drop;
  logic [LANDING_DEPTH-1:0] entry_direct;
  logic [LANDING_DEPTH-1:0] entry_read;
  logic [LANDING_DEPTH-1:0][SLOT_W-1:0] entry_slot;
  // Words written of each beat, indexed {bank, entry}
  logic [1:0] written [2 * LANDING_DEPTH];
  logic [511:0] entry_data [LANDING_DEPTH];
  logic pop;
  logic credit;

  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_entry
    logic entry_clk;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(land_valid && land_accept && write_ptr == PTR_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] data;

    always_ff @(posedge entry_clk) begin
      data <= dist_data;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      dist_land_free <= 1'b0;
    end else begin
      if (land_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(land_valid) - COUNT_W'(pop);
      dist_land_free <= credit;
    end
  end

  assign newest = write_ptr - 1'b1;
  assign landing_count = count;

  // Entry status
  logic [LANDING_DEPTH-1:0] live;
  logic [LANDING_DEPTH-1:0] untouched;
  logic [LANDING_DEPTH-1:0] done;
  logic [LANDING_DEPTH-1:0] whole;
  logic [1:0][LANDING_DEPTH-1:0] pending;

  always_comb begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      live[e] = entry_valid[e] && !entry_drop[e];
      pending[0][e] = live[e] && !entry_direct[e] && written[{1'b0, PTR_W'(e)}] != 2'd2;
      pending[1][e] = live[e] && !entry_direct[e] && written[{1'b1, PTR_W'(e)}] != 2'd2;
      untouched[e] = live[e] && !entry_direct[e] && written[{1'b0, PTR_W'(e)}] == 2'd0 && written[{1'b1, PTR_W'(e)}] == 2'd0;
      if (entry_drop[e]) begin
        done[e] = 1'b1;
      end else if (entry_direct[e]) begin
        done[e] = entry_read[e];
      end else begin
        done[e] = written[{1'b0, PTR_W'(e)}] == 2'd2 && written[{1'b1, PTR_W'(e)}] == 2'd2;
      end
    end
  end

  // The top forwards a return's two beats together, so only a second beat whose first beat sits
  // in the entry before it is looked at for a read from the FIFO.
  always_comb begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      logic [PTR_W-1:0] prior;

      prior = PTR_W'(e) - 1'b1;
      whole[e] = entry_second[e] && untouched[e] && untouched[prior] && !entry_second[prior] && entry_slot[prior] == entry_slot[e];
    end
  end

  // Entries free in order, one per cycle, to match the one-bit credit return.
  assign pop = entry_valid[read_ptr] && done[read_ptr];

  // Bank write choice
  // Each bank's oldest pending entry is chosen a cycle ahead from the next state of the FIFO, which
  // keeps the search off the 128-bit write data path. The current choice stays unless its last word is
  // written or a FIFO read takes it, and otherwise the next oldest entry or a newly landed beat follows.
  logic [1:0][LANDING_DEPTH-1:0] write_choice;
  logic [1:0] write_found;
  logic [LANDING_DEPTH-1:0] landing;
  logic [LANDING_DEPTH-1:0] whole_choice;
  logic [LANDING_DEPTH-1:0] direct_pair;
  logic [1:0] write_last;

  assign whole_choice = oldest(whole, read_ptr);

  always_comb begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      landing[e] = land_valid && land_accept && write_ptr == PTR_W'(e);
      direct_pair[e] = whole_choice[e] || whole_choice[PTR_W'(e) + 1'b1];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_found[b] = write_choice[b] != '0;
      write_last[b] = 1'b0;
      for (int e = 0; e < LANDING_DEPTH; e++) begin
        if (write_choice[b][e] && written[{1'(b), PTR_W'(e)}] == 2'd1) begin
          write_last[b] = 1'b1;
        end
      end
    end
  end

  // Reader choice
  logic whole_found;
  logic [PTR_W-1:0] whole_entry;
  logic [SLOT_W:0] ready_count;
  logic [SLOT_W-1:0] ready_read_ptr;
  logic [SLOT_W-1:0] ready_slot [NUM_SLOTS];
  logic [SLOT_W-1:0] ready_head;
  logic read_active;
  logic slot_done;
  logic load;
  logic load_direct;

  always_comb begin
    whole_entry = '0;
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      if (whole_choice[e]) begin
        whole_entry = whole_entry | PTR_W'(e);
      end
    end
  end

  assign whole_found = whole != '0;
  assign load = (whole_found || ready_count != 0) && reserve_ready && (!read_active || slot_done);
  assign load_direct = load && whole_found;
  assign reserve = load;
  assign lookup_slot = whole_found ? entry_slot[whole_entry] : ready_head;
  assign reader_idle = !read_active && ready_count == 0 && whole == '0;

  // Reader
  logic read_direct;
  logic read_query;
  logic [PTR_W-1:0] read_entry;
  logic [SLOT_W-1:0] read_slot;
  logic [INDEX_W-1:0] read_item;
  logic [2:0] read_word;
  logic [PTR_W-1:0] read_beat_entry;
  logic read_bank;
  logic word_start;
  logic [LANDING_DEPTH-1:0] word_pending;
  logic bank_turn;
  logic bank_read;
  logic fire;
  logic beat_finished;

  assign read_word = read_item[INDEX_W-1 -: 3];
  assign read_bank = read_word[0];
  assign read_beat_entry = read_word[2] ? read_entry : read_entry - 1'b1;
  assign word_start = ITEMS == 8 || !read_item[0];

  // A slot read from the banks may still have words in the FIFO, so each word waits for its write.
  always_comb begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      word_pending[e] = (read_bank ? pending[1][e] : pending[0][e]) && entry_slot[e] == read_slot && entry_second[e] == read_word[2] && (read_word[1] || written[{read_bank, PTR_W'(e)}] == 2'd0);
    end
  end

  assign bank_turn = count < COUNT_W'(WRITE_FIRST_AT) && word_pending == '0;
  assign bank_read = read_active && !read_direct && word_start && bank_turn;
  assign fire = read_active && (!word_start || read_direct || bank_turn);
  assign slot_done = fire && read_item == INDEX_W'(ITEMS - 1);
  assign beat_finished = fire && read_direct && read_item[INDEX_W-2:0] == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (load) begin
      read_active <= 1'b1;
    end else if (slot_done) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_slot <= lookup_slot;
      read_query <= lookup_query;
      read_direct <= whole_found;
      read_entry <= whole_entry;
      read_item <= '0;
    end else if (fire) begin
      read_item <= read_item + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      item_first <= read_item == '0;
      item_last <= slot_done;
      item_slot <= read_slot;
      item_query <= read_query;
      item_bank <= read_bank;
      item_index <= read_item;
    end
  end

  // Banks
  logic [1:0] write;
  logic [1:0] bank_read_done;
  logic [1:0] direct_capture;
  logic [PTR_W-1:0] direct_entry;
  logic [1:0] direct_word;
  logic [511:0] direct_beat;
  logic [127:0] direct_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic reading;
    logic [7:0] write_address;
    logic [7:0] address;
    logic [127:0] wdata;
    logic [127:0] rdata;
    logic data_clk;

    assign reading = bank_read && read_bank == 1'(b);
    assign write[b] = write_found[b] && !reading;

    // Word select from the registered choice
    always_comb begin
      write_address = '0;
      wdata = '0;
      for (int e = 0; e < LANDING_DEPTH; e++) begin
        logic half;

        half = written[{1'(b), PTR_W'(e)}][0];
        if (write_choice[b][e]) begin
          write_address = write_address | {entry_slot[e], entry_second[e], half};
          wdata = wdata | entry_data[e][256 * half + 128 * b +: 128];
        end
      end
    end

    assign address = write[b] ? write_address : {read_slot, read_word[2:1]};

    pfs_sram_256x128 u_sram (
      .clk(clk),
      .ce(write[b] || reading),
      .we(write[b]),
      .addr(address),
      .wdata(wdata),
      .rdata(rdata)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read_done[b] <= 1'b0;
        direct_capture[b] <= 1'b0;
      end else begin
        bank_read_done[b] <= reading;
        direct_capture[b] <= fire && read_direct && word_start && read_bank == 1'(b);
      end
    end

    pfs_clock_gate u_data_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(bank_read_done[b] || direct_capture[b]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    logic [127:0] held;

    always_ff @(posedge data_clk) begin
      held <= direct_capture[b] ? direct_data : rdata;
    end

    assign bank_data[b] = held;
  end

  // Next write choice
  for (genvar b = 0; b < 2; b++) begin : g_choice
    logic [LANDING_DEPTH-1:0] others;
    logic [LANDING_DEPTH-1:0] after_write;
    logic [LANDING_DEPTH-1:0] after_direct;
    logic keep;

    assign others = pending[b] & ~write_choice[b];
    assign after_write = oldest(others, read_ptr);
    assign after_direct = oldest(others & ~direct_pair, read_ptr);
    assign keep = write_found[b] && !(write[b] && write_last[b]) && !(load_direct && (write_choice[b] & direct_pair) != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_choice[b] <= '0;
      end else if (keep) begin
        write_choice[b] <= write_choice[b];
      end else if (load_direct) begin
        write_choice[b] <= after_direct != '0 ? after_direct : landing;
      end else begin
        write_choice[b] <= after_write != '0 ? after_write : landing;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) write_choice[b] == oldest(pending[b], read_ptr));
  end

  // Word taken from the FIFO, one cycle after its read like a bank word
  always_ff @(posedge clk) begin
    if (fire && read_direct && word_start) begin
      direct_entry <= read_beat_entry;
      direct_word <= read_word[1:0];
    end
  end

  assign direct_beat = entry_data[direct_entry];
  assign direct_data = direct_beat[128 * direct_word +: 128];

  // Early landing credits
  // A credit goes back before its entry pops when the pop is certain to come first. A credit decided
  // in cycle X passes dist_land_free, the top's pulse register, its credit counter, the spine register
  // and our input register, so a beat sent against it reaches land_valid in cycle X + CREDIT_LOOP at
  // the earliest. The entry must pop by cycle X + POP_LIMIT, and count then stays below LANDING_DEPTH
  // at every land_valid.
  // We bound the pop cycle of each entry from the head. A bank is read at most every other cycle and
  // otherwise writes its oldest pending word, so S pending words of a bank are written within 2S
  // cycles. A beat read from the FIFO takes one item per cycle. An untouched entry can still become
  // part of a whole slot read at an unknown time, so it and every entry behind it wait.
  localparam int CREDIT_LOOP = 5;
  localparam int POP_LIMIT = CREDIT_LOOP - 1;
  localparam int AHEAD_W = $clog2(POP_LIMIT + 2);
  localparam int BOUND_W = $clog2(4 * (POP_LIMIT + 1) + ITEMS + POP_LIMIT + 1);

  // Entries credited but not yet popped
  logic [AHEAD_W-1:0] ahead;
  logic [POP_LIMIT:0] early_safe;
  logic head_credit;
  logic early;

  // The serial bound (the larger of the entry's own bound and one more than the bound ahead of it)
  // is unrolled, so entry j is safe when every entry i up to j has an own bound of at most
  // POP_LIMIT - j + i. This keeps the check to a few levels after the word counts.
  always_comb begin
    logic [1:0][POP_LIMIT:0][1:0] remaining;
    logic [1:0][BOUND_W-1:0] words;
    logic [BOUND_W-1:0] direct_left;
    logic [POP_LIMIT:0][POP_LIMIT:0] own_within;
    logic blocked;

    blocked = 1'b0;
    for (int j = 0; j <= POP_LIMIT; j++) begin
      logic [PTR_W-1:0] e;

      e = read_ptr + PTR_W'(j);
      for (int b = 0; b < 2; b++) begin
        remaining[b][j] = pending[b][e] ? 2'd2 - written[{1'(b), e}] : 2'd0;
        words[b] = '0;
        for (int i = 0; i <= j; i++) begin
          words[b] = words[b] + BOUND_W'(remaining[b][i]);
        end
      end
      direct_left = BOUND_W'(e == read_entry ? ITEMS : ITEMS / 2) - BOUND_W'(read_item);

      // own_within[j][k]: the entry's own bound is at most k
      for (int k = 0; k <= POP_LIMIT; k++) begin
        if (entry_drop[e] || (entry_direct[e] && entry_read[e])) begin
          own_within[j][k] = 1'b1;
        end else if (entry_direct[e]) begin
          own_within[j][k] = direct_left <= BOUND_W'(k);
        end else begin
          own_within[j][k] = words[0] <= BOUND_W'(k / 2) && words[1] <= BOUND_W'(k / 2);
        end
      end

      blocked = blocked || !entry_valid[e] || untouched[e];
      early_safe[j] = !blocked;
      for (int i = 0; i <= j; i++) begin
        early_safe[j] = early_safe[j] && own_within[i][POP_LIMIT - j + i];
      end
    end
  end

  // Credit choice, the popping head first
  always_comb begin
    early = 1'b0;
    for (int j = 0; j <= POP_LIMIT; j++) begin
      if (ahead == AHEAD_W'(j)) begin
        early = early_safe[j] && !head_credit;
      end
    end
  end

  assign head_credit = pop && ahead == '0;
  assign credit = head_credit || early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead + AHEAD_W'(early) - AHEAD_W'(pop && ahead != '0);
    end
  end

  // Entry updates
  logic [LANDING_DEPTH-1:0] touched_now;

  always_comb begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      touched_now[e] = untouched[e] && ((write[0] && write_choice[0][e]) || (write[1] && write_choice[1][e]));
    end
  end

  // A refused beat still takes an entry and frees it in turn, which keeps credit returns to one per cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      if (land_valid && write_ptr == PTR_W'(e)) begin
        entry_slot[e] <= dist_slot;
        entry_second[e] <= dist_beat;
        entry_drop[e] <= !land_accept;
        entry_direct[e] <= 1'b0;
        entry_read[e] <= 1'b0;
        written[{1'b0, PTR_W'(e)}] <= 2'd0;
        written[{1'b1, PTR_W'(e)}] <= 2'd0;
      end else begin
        if (load_direct && (whole_entry == PTR_W'(e) || whole_entry - 1'b1 == PTR_W'(e))) begin
          entry_direct[e] <= 1'b1;
        end
        if (beat_finished && read_beat_entry == PTR_W'(e)) begin
          entry_read[e] <= 1'b1;
        end
        for (int b = 0; b < 2; b++) begin
          if (write[b] && write_choice[b][e]) begin
            written[{1'(b), PTR_W'(e)}] <= written[{1'(b), PTR_W'(e)}] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (land_valid && write_ptr == PTR_W'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && read_ptr == PTR_W'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // Ready-slot queue
  // A slot joins the queue when its second beat lands, unless it is then whole in the FIFO. A whole
  // slot joins later, in the cycle a write first touches it. Both can happen in one cycle, so the
  // queue takes two slots per cycle. The pushes are staged in a register and written a cycle later,
  // and the head reads the stage until then, so a slot can still be loaded in the cycle after its push.
  logic [SLOT_W-1:0] ready_write_ptr;
  logic arrival_push;
  logic touch_push;
  logic [SLOT_W-1:0] touch_slot;
  logic [LANDING_DEPTH-1:0] touch_hit;
  logic stays_whole;
  logic queue_pop;
  logic stage_first;
  logic stage_second;
  logic [SLOT_W-1:0] stage_ptr;
  logic [SLOT_W-1:0] stage_first_slot;
  logic [SLOT_W-1:0] stage_second_slot;

  always_comb begin
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      logic [PTR_W-1:0] prior;

      prior = PTR_W'(e) - 1'b1;
      touch_hit[e] = whole[e] && touched_now[prior] && !(load_direct && whole_choice[e]);
    end
  end

  always_comb begin
    touch_slot = '0;
    for (int e = 0; e < LANDING_DEPTH; e++) begin
      if (touch_hit[e]) begin
        touch_slot = touch_slot | entry_slot[e];
      end
    end
  end

  assign touch_push = touch_hit != '0;
  assign stays_whole = untouched[newest] && !touched_now[newest] && !entry_second[newest] && entry_slot[newest] == dist_slot;
  assign arrival_push = second_landed && !stays_whole;
  assign queue_pop = load && !whole_found;

  // Push stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= touch_push || arrival_push;
      stage_second <= touch_push && arrival_push;
    end
  end

  always_ff @(posedge clk) begin
    stage_ptr <= ready_write_ptr;
    stage_first_slot <= touch_push ? touch_slot : dist_slot;
    stage_second_slot <= dist_slot;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (stage_first && stage_ptr == SLOT_W'(i)) begin
        ready_slot[i] <= stage_first_slot;
      end else if (stage_second && stage_ptr + 1'b1 == SLOT_W'(i)) begin
        ready_slot[i] <= stage_second_slot;
      end
    end
  end

  assign ready_head = stage_first && ready_read_ptr == stage_ptr ? stage_first_slot : ready_slot[ready_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_write_ptr <= '0;
      ready_read_ptr <= '0;
      ready_count <= '0;
    end else begin
      ready_write_ptr <= ready_write_ptr + SLOT_W'(touch_push) + SLOT_W'(arrival_push);
      if (queue_pop) begin
        ready_read_ptr <= ready_read_ptr + 1'b1;
      end
      ready_count <= ready_count + (SLOT_W + 1)'(touch_push) + (SLOT_W + 1)'(arrival_push) - (SLOT_W + 1)'(queue_pop);
    end
  end

  // The top sends a return beat only against a landing credit
  assert property (@(posedge clk) disable iff (!rst_n) !(land_valid && count == COUNT_W'(LANDING_DEPTH)));

  // Every early credit is followed by its pop within POP_LIMIT cycles
  logic [LANDING_DEPTH-1:0] early_entry;
  logic [LANDING_DEPTH-1:0][AHEAD_W-1:0] cycles_left;

  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_deadline
    logic popped;

    assign popped = pop && read_ptr == PTR_W'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        early_entry[e] <= 1'b0;
      end else if (early && read_ptr + PTR_W'(ahead) == PTR_W'(e)) begin
        early_entry[e] <= 1'b1;
        cycles_left[e] <= AHEAD_W'(POP_LIMIT - 1);
      end else if (popped) begin
        early_entry[e] <= 1'b0;
      end else if (early_entry[e]) begin
        cycles_left[e] <= cycles_left[e] - 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(early_entry[e] && cycles_left[e] == '0 && !popped));
  end

  // Every queued slot is a distinct landed slot
  assert property (@(posedge clk) disable iff (!rst_n) ready_count + (SLOT_W + 1)'(touch_push) + (SLOT_W + 1)'(arrival_push) <= (SLOT_W + 1)'(NUM_SLOTS));

  // A beat read from the FIFO stays in its entry until its last word is taken
  assert property (@(posedge clk) disable iff (!rst_n) !(fire && read_direct && !(live[read_beat_entry] && entry_slot[read_beat_entry] == read_slot && entry_second[read_beat_entry] == read_word[2])));

endmodule
