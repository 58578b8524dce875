// The fold sweeps a sorted batch through a resident list, one chunk of eight keys per pass,
// from chunk 0 to chunk 7. The carry merger forms the carry into each pass from the batch and
// the chunk before, so no pass waits for another, and the chunk merger forms the new chunk from
// that carry and the chunk. A sweep of the same list that launches eight cycles after the one
// ahead reads its chunks from the write-back register, and only the last sweep of such a chain
// writes the slot.
module pfs_merge_fold #(
  parameter int WIDTH = 39,
  parameter int COLLECTORS = 4,
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_rst_n,
  input  logic scan_en,
  input  logic head_valid,
  input  logic [$clog2(COLLECTORS)-1:0] head_index,
  input  logic [2:0] head_qid,
  input  logic head_empty,
  input  logic head_inserting,
  input  logic head_resident,
  input  logic [$clog2(SLOTS)-1:0] head_slot,
  output logic pop,
  output logic consume_valid,
  output logic [$clog2(COLLECTORS)-1:0] consume_index,
  input  logic [7:0][WIDTH-1:0] consume_keys,
  output logic release_valid,
  output logic [$clog2(COLLECTORS)-1:0] release_index,
  input  logic [SLOTS-1:0][7:0][WIDTH-1:0] head_keys,
  output logic ring_read,
  output logic [$clog2(SLOTS)-1:0] ring_slot,
  output logic write_valid,
  output logic [$clog2(SLOTS)-1:0] write_slot,
  output logic [7:0][WIDTH-1:0] write_keys,
  output logic launch_valid,
  output logic [$clog2(SLOTS)-1:0] launch_slot,
  output logic [SLOTS-1:0] slot_active,
  output logic [SLOTS-1:0][2:0] slot_qid,
  output logic [SLOTS-1:0] ring_ready,
  output logic merger_ready,
  output logic chain_window,
  output logic [2:0] chain_qid,
  input  logic [7:0][pfs_pkg::DIST_W-1:0] limit_distances,
  output logic last_valid,
  output logic last_changes,
  output logic [2:0] last_qid,
  output logic [WIDTH-1:0] last_key,
  output logic thr_valid,
  output logic [2:0] thr_qid,
  output logic [23:0] thr_value
);

  localparam int DIST_W = pfs_pkg::DIST_W;
  localparam int INDEX_W = $clog2(COLLECTORS);
  localparam int SLOT_W = $clog2(SLOTS);

  // A sweep holds its slot from the cycle after its launch to its last write, 17 cycles.
  localparam logic [4:0] SLOT_CYCLES = 5'd17;

  // Launch
  // Launches are at least 8 cycles apart, since a sweep reads the mergers' input for 8 cycles.
  // A sweep of the list launched exactly 8 cycles earlier is chained to it. Otherwise the slot
  // must have written its last chunk by the cycle before the first read.
  logic [3:0] since;
  logic [SLOTS-1:0][4:0] slot_timer;
  logic [SLOTS-1:0] slot_free;
  logic chain;
  logic ring;
  logic launch;
  logic discard;

  assign chain = (since == 4'd8) & (chain_qid == head_qid);
  assign ring = (since >= 4'd8) & slot_free[head_slot];
  assign launch = head_valid & ~head_empty & ~head_inserting & head_resident & (chain | ring);
  assign discard = head_valid & head_empty & ~head_inserting;

  assign pop = launch | discard;
  assign release_valid = discard;
  assign release_index = head_index;
  assign launch_valid = launch;
  assign launch_slot = head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= 4'hf;
    end else if (launch) begin
      since <= 4'd1;
    end else if (since != 4'hf) begin
      since <= since + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      chain_qid <= head_qid;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_timer[s] <= 5'd0;
      end else if (launch && head_slot == s) begin
        slot_timer[s] <= SLOT_CYCLES;
      end else if (slot_timer[s] != 5'd0) begin
        slot_timer[s] <= slot_timer[s] - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (launch && head_slot == s) begin
        slot_qid[s] <= head_qid;
      end
    end

    // The timer tests are registered a cycle ahead, so that the launch and the early close
    // select a flag by the slot number and do not compare a selected count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_free[s] <= 1'b1;
        ring_ready[s] <= 1'b1;
      end else if (launch && head_slot == s) begin
        slot_free[s] <= 1'b0;
        ring_ready[s] <= 1'b0;
      end else begin
        slot_free[s] <= slot_timer[s] <= 5'd3;
        ring_ready[s] <= slot_timer[s] <= 5'd7;
      end
    end

    assign slot_active[s] = slot_timer[s] != 5'd0;

    assert property (@(posedge clk) disable iff (!rst_n) slot_free[s] == (slot_timer[s] <= 5'd2));
    assert property (@(posedge clk) disable iff (!rst_n) ring_ready[s] == (slot_timer[s] <= 5'd6));
  end

  // A filling batch that closes by the fourth cycle after a launch of its list has its last
  // candidate inserted in time for the chained launch.
  assign merger_ready = since >= 4'd4;
  assign chain_window = since == 4'd4;

  // Batch register
  logic launch_q;
  logic launch_chain_q;
  logic [SLOT_W-1:0] launch_slot_q;
  logic [2:0] launch_qid_q;
  logic [INDEX_W-1:0] launch_index_q;
  logic batch_clk;
  logic [7:0][WIDTH-1:0] batch_keys;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_chain_q <= chain;
      launch_slot_q <= head_slot;
      launch_qid_q <= head_qid;
      launch_index_q <= head_index;
    end
  end

  assign consume_valid = launch_q;
  assign consume_index = launch_index_q;

  pfs_clock_gate u_batch_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(launch_q),
    .scan_en(scan_en),
    .gated_clk(batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    batch_keys <= consume_keys;
  end

  // Read of the pass
  logic read_valid;
  logic [SLOT_W-1:0] read_slot;
  logic read_chained;
  logic [2:0] read_qid;
  logic [2:0] read_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch_q | (read_valid & (read_pass != 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (launch_q) begin
      read_chained <= launch_chain_q;
      read_slot <= launch_slot_q;
      read_qid <= launch_qid_q;
      read_pass <= 3'd0;
    end else if (read_valid) begin
      read_pass <= read_pass + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(launch_q && read_valid && read_pass != 3'd7));

  assign ring_read = read_valid & ~read_chained;
  assign ring_slot = read_slot;

  // Input and delay registers
  // The chunk merger meets chunk k four cycles after it is read, beside the carry into pass k.
  logic [7:0][WIDTH-1:0] back_keys;
  logic [4:0] stage_valid;
  logic [3:0][7:0][WIDTH-1:0] delay_keys;
  logic [7:0][WIDTH-1:0] chunk_keys;
  logic [7:0][WIDTH-1:0] carry_keys;

  assign stage_valid[0] = read_valid;

  for (genvar d = 0; d < 4; d++) begin : g_delay
    logic delay_clk;
    logic [7:0][WIDTH-1:0] keys;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(stage_valid[d]),
      .scan_en(scan_en),
      .gated_clk(delay_clk)
    );

    if (d == 0) begin : g_input
      always_ff @(posedge delay_clk) begin
        keys <= read_chained ? back_keys : head_keys[read_slot];
      end
    end else begin : g_next
      always_ff @(posedge delay_clk) begin
        keys <= delay_keys[d-1];
      end
    end

    assign delay_keys[d] = keys;
  end

  assign chunk_keys = delay_keys[0];

  // Carry merger
  // In pass 0 the input register still holds the chunk of an earlier sweep, so the carry
  // merger takes zero keys in its place and passes the batch through.
  pfs_merge_half #(
    .WIDTH(WIDTH),
    .UPPER(1'b1)
  ) u_carry (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .load(stage_valid[3:0]),
    .in_zero(read_pass == 3'd0),
    .in_run(batch_keys),
    .in_chunk(chunk_keys),
    .out_keys(carry_keys)
  );

  // Chunk merger
  logic [7:0] tag_valid;
  logic [7:0][SLOT_W+5:0] tag;

  pfs_merge_half #(
    .WIDTH(WIDTH),
    .UPPER(1'b0)
  ) u_chunk (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .load(tag_valid[6:3]),
    .in_zero(1'b0),
    .in_run(carry_keys),
    .in_chunk(delay_keys[3]),
    .out_keys(back_keys)
  );

  // Pass records
  // Slot, query and pass number travel beside the keys, eight stages from the read to the
  // write-back register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 8'd0;
    end else begin
      tag_valid <= {tag_valid[6:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tag[0] <= {read_slot, read_qid, read_pass};
    end
    for (int i = 1; i < 8; i++) begin
      if (tag_valid[i-1]) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  assign stage_valid[4:1] = tag_valid[3:0];

  // Write back
  // A chained sweep reads the write-back register in exactly the cycle in which it holds the
  // chunk of the sweep ahead, so that chunk is not written into the slot.
  logic back_valid;
  logic [SLOT_W-1:0] back_slot;
  logic [2:0] back_qid;
  logic [2:0] back_pass;

  assign back_valid = tag_valid[7];
  assign {back_slot, back_qid, back_pass} = tag[7];

  assign write_valid = back_valid & ~(read_valid & read_chained);
  assign write_slot = back_slot;
  assign write_keys = back_keys;

  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && read_chained)
    || (back_valid && back_slot == read_slot && back_qid == read_qid && back_pass == read_pass));

  // List order after every fold
  logic [WIDTH-1:0] previous_last;

  always_ff @(posedge clk) begin
    if (back_valid) begin
      previous_last <= back_keys[7];
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_order
    assert property (@(posedge clk) disable iff (!rst_n) !back_valid || back_keys[i] <= back_keys[i+1]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(back_valid && back_pass != 3'd0) || previous_last <= back_keys[0]);

  // Holes of the ring
  // A sweep that reads the ring finds its chunk k with k holes above it, so it never reads a
  // hole. Only assertions use the count.
  for (genvar s = 0; s < SLOTS; s++) begin : g_holes
    logic [3:0] holes;
    logic read_here;
    logic write_here;

    assign read_here = ring_read & (read_slot == s);
    assign write_here = write_valid & (write_slot == s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holes <= 4'd0;
      end else begin
        holes <= holes + {3'd0, read_here} - {3'd0, write_here};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !read_here || holes == {1'b0, read_pass});
    assert property (@(posedge clk) disable iff (!rst_n) !write_here || holes != 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));
  end

  // 64th key
  // Pass 7 of every sweep carries the list's 64th key, chained or not.
  assign last_valid = back_valid & (back_pass == 3'd7);
  assign last_qid = back_qid;
  assign last_key = back_keys[7];
  assign last_changes = last_valid & (last_key[WIDTH-1 -: DIST_W] != limit_distances[last_qid]);

  // Threshold
  // A list only improves, so a changed 64th distance is never empty and the list is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_valid <= 1'b0;
      thr_qid <= 3'd0;
      thr_value <= '1;
    end else begin
      thr_valid <= last_changes;
      if (last_valid) begin
        thr_qid <= last_qid;
        thr_value <= {1'b0, last_key[WIDTH-1 -: DIST_W]};
      end
    end
  end

endmodule
