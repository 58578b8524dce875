// Per-query bookkeeping: where each list lives, which lanes have ended, and what is next.
// A list is empty, stored in the heap SRAMs or resident in one of the slots. When the
// batch at the head of the closed queue needs a list that is not resident, the mover
// brings it in and evicts an idle slot. A query that has ended and has nothing left in
// flight is stored if resident and then handed to the result stream.
module pfs_merge_query #(
  parameter int WIDTH = 39,
  parameter int COLLECTORS = 2,
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start_valid,
  input  logic [2:0] start_qid,
  input  logic end_valid,
  input  logic [2:0] end_qid,
  input  logic [1:0] end_lane,
  input  logic window_valid,
  input  logic [2:0] window_qid,
  input  logic [15:0] window_row,
  input  logic last_valid,
  input  logic [2:0] last_qid,
  input  logic [WIDTH-1:0] last_key,
  input  logic [COLLECTORS-1:0] collector_used,
  input  logic [COLLECTORS-1:0][2:0] collector_qid,
  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0][2:0] slot_qid,
  input  logic wait_needs_list,
  input  logic [2:0] wait_qid,
  output logic [7:0] query_ended,
  output logic [7:0][WIDTH-1:0] limit_keys,
  output logic [7:0] list_resident,
  output logic [7:0][$clog2(SLOTS)-1:0] list_slot,
  output logic job_start,
  output logic [$clog2(SLOTS)-1:0] job_slot,
  output logic job_store,
  output logic [2:0] job_store_qid,
  output logic [15:0] job_window,
  output logic job_load,
  output logic job_clear,
  output logic [2:0] job_load_qid,
  input  logic job_busy,
  input  logic store_done,
  input  logic job_done,
  input  logic launch_valid,
  input  logic [$clog2(SLOTS)-1:0] launch_slot,
  output logic out_start,
  output logic [2:0] out_qid,
  output logic out_null,
  input  logic out_busy,
  input  logic out_done,
  input  logic [2:0] out_done_qid
);

  localparam logic [1:0] LIST_EMPTY = 2'd0;
  localparam logic [1:0] LIST_STORED = 2'd1;
  localparam logic [1:0] LIST_RESIDENT = 2'd2;
  localparam int SLOT_W = $clog2(SLOTS);

  logic [7:0] active;
  logic [7:0][3:0] ends;
  logic [7:0][1:0] where;
  logic [7:0][SLOT_W-1:0] home;
  logic [7:0][WIDTH-1:0] last_keys;
  logic [7:0][15:0] windows;
  logic [SLOTS-1:0] owned;
  logic [SLOTS-1:0][2:0] owner;
  logic [SLOTS-1:0][SLOT_W-1:0] age;

  logic [SLOT_W-1:0] job_slot_q;
  logic [7:0] working;
  logic [7:0] pending;
  logic [7:0] finished;
  logic [7:0] flush_ready;
  logic [7:0] out_ready;

  // Work in flight per query
  // We register the flags to keep the collectors and the fold out of the start paths of the
  // mover and the result stream. A query gets new work only before its last lane ends, so a
  // flag that is a cycle old can only hold its finish back by a cycle. A collector stays used
  // until its candidates have left the stages and its sweep holds the slot, so the two overlap.
  always_comb begin
    working = '0;
    for (int i = 0; i < COLLECTORS; i++) begin
      working[collector_qid[i]] = working[collector_qid[i]] | collector_used[i];
    end
    for (int s = 0; s < SLOTS; s++) begin
      working[slot_qid[s]] = working[slot_qid[s]] | slot_active[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= working;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_query
    assign query_ended[q] = ends[q] == 4'hf;
    assign finished[q] = active[q] & query_ended[q] & ~pending[q];
    assign flush_ready[q] = finished[q] & (where[q] == LIST_RESIDENT);
    assign out_ready[q] = finished[q] & (where[q] != LIST_RESIDENT);
  end

  assign limit_keys = last_keys;

  // Resident lists
  // A list under a mover job is not resident for the fold, even before the job ends.
  for (genvar q = 0; q < 8; q++) begin : g_resident
    assign list_slot[q] = home[q];
    assign list_resident[q] = (where[q] == LIST_RESIDENT) & ~(job_busy & (job_slot_q == home[q]));
  end

  // Mover jobs, a finished list first, then the waiting batch's list
  logic flush_valid;
  logic [2:0] flush_qid;
  logic [SLOTS-1:0] slot_idle;
  logic [SLOTS-1:0] slot_spare;
  logic [SLOTS-1:0][SLOT_W:0] slot_rank;
  logic [SLOTS-1:0] slot_wins;
  logic [SLOT_W-1:0] victim;
  logic [SLOT_W-1:0] victim_q;
  logic victim_valid;
  logic swap_valid;

  always_comb begin
    flush_valid = 1'b0;
    flush_qid = 3'd0;
    for (int q = 7; q >= 0; q--) begin
      if (flush_ready[q]) begin
        flush_valid = 1'b1;
        flush_qid = 3'(q);
      end
    end
  end

  // We evict only an idle slot whose query has no batch filling or waiting, an empty slot
  // first and then the slot launched least recently. A list with a batch would come back with
  // the next swap, so while every idle slot holds one the swap waits. It waits until a lane
  // stops sending candidates of one of those lists for a sweep's time, at the latest when the
  // lane ends that query or is itself held for want of a collector, and the resident batches
  // meanwhile close early and fold.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_idle[s] = ~slot_active[s];
    assign slot_spare[s] = slot_idle[s] & (~owned[s] | ~pending[owner[s]]);

    always_comb begin
      if (!slot_spare[s]) begin
        slot_rank[s] = '0;
      end else if (!owned[s]) begin
        slot_rank[s] = {1'b1, SLOT_W'(SLOTS - 1 - s)};
      end else begin
        slot_rank[s] = {1'b0, age[s]};
      end
    end
  end

  // Spare slots never share a rank, so exactly one of them wins.
  for (genvar s = 0; s < SLOTS; s++) begin : g_win
    always_comb begin
      slot_wins[s] = slot_spare[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && slot_spare[t] && slot_rank[t] > slot_rank[s]) begin
          slot_wins[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    victim = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_wins[s]) begin
        victim = victim | SLOT_W'(s);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(slot_wins) && (slot_wins != '0 || slot_spare == '0));

  // The victim is chosen a cycle ahead, which keeps the rank compares out of the job's start.
  // A sweep launched into it in between makes it busy, and the job then waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
      victim_valid <= 1'b0;
    end else begin
      victim_q <= victim;
      victim_valid <= |slot_wins;
    end
  end

  assign swap_valid = wait_needs_list & (where[wait_qid] != LIST_RESIDENT) & victim_valid & slot_idle[victim_q];

  // A swap waits a cycle after a job ends, so that its victim is chosen from the slots as that
  // job left them. A victim chosen during a flush still sees the flushed slot holding a list and
  // would store another list for nothing.
  logic job_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ended <= 1'b0;
    end else begin
      job_ended <= job_done;
    end
  end

  assign job_start = ~job_busy & (flush_valid | (swap_valid & ~job_ended));

  always_comb begin
    if (flush_valid) begin
      job_slot = home[flush_qid];
      job_store = 1'b1;
      job_store_qid = flush_qid;
      job_load = 1'b0;
      job_clear = 1'b0;
    end else begin
      job_slot = victim_q;
      job_store = owned[victim_q];
      job_store_qid = owner[victim_q];
      job_load = where[wait_qid] == LIST_STORED;
      job_clear = where[wait_qid] == LIST_EMPTY;
    end
  end

  assign job_window = windows[job_store_qid];
  assign job_load_qid = wait_qid;

  logic job_filling;
  logic [2:0] job_store_qid_q;
  logic [2:0] job_load_qid_q;

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_slot_q <= job_slot;
      job_store_qid_q <= job_store_qid;
      job_load_qid_q <= job_load_qid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_filling <= 1'b0;
    end else if (job_start) begin
      job_filling <= ~flush_valid;
    end
  end

  // Result order is free, so the lowest finished id goes first.
  always_comb begin
    out_start = 1'b0;
    out_qid = 3'd0;
    for (int q = 7; q >= 0; q--) begin
      if (out_ready[q] && !out_busy) begin
        out_start = 1'b1;
        out_qid = 3'(q);
      end
    end
  end

  assign out_null = where[out_qid] == LIST_EMPTY;

  // Query state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      ends <= '0;
      where <= '0;
      owned <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (start_valid && start_qid == 3'(q)) begin
          ends[q] <= 4'h0;
        end else if (end_valid && end_qid == 3'(q)) begin
          ends[q] <= ends[q] | (4'd1 << end_lane);
        end
      end
      if (start_valid) begin
        active[start_qid] <= 1'b1;
        where[start_qid] <= LIST_EMPTY;
      end
      if (out_done) begin
        active[out_done_qid] <= 1'b0;
      end
      // A list counts as stored once its last pair is written, so that a finished list can
      // leave while the same job still loads the slot's new list.
      if (store_done) begin
        where[job_store_qid_q] <= LIST_STORED;
      end
      if (job_done) begin
        if (job_filling) begin
          where[job_load_qid_q] <= LIST_RESIDENT;
          owned[job_slot_q] <= 1'b1;
        end else begin
          owned[job_slot_q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_done && job_filling) begin
      home[job_load_qid_q] <= job_slot_q;
      owner[job_slot_q] <= job_load_qid_q;
    end
  end

  // Launch order of the slots, 0 for the slot launched last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        age[s] <= SLOT_W'(s);
      end
    end else if (launch_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (launch_slot == SLOT_W'(s)) begin
          age[s] <= '0;
        end else if (age[s] < age[launch_slot]) begin
          age[s] <= age[s] + 1'b1;
        end
      end
    end
  end

  // 64th key and row window of each query
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (start_valid && start_qid == 3'(q)) begin
        last_keys[q] <= '1;
      end else if (last_valid && last_qid == 3'(q)) begin
        last_keys[q] <= last_key;
      end
    end
    if (window_valid) begin
      windows[window_qid] <= window_row;
    end
  end

endmodule
