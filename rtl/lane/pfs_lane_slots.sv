// The slot table follows each of the 64 tile-buffer slots from its gather request to its distance.
// An allocated slot waits for its first return beat, then its second, and stays landed until its
// distance is done. A beat is accepted only if its slot waits for exactly that beat, so returns for
// free slots, repeated beats and returns from before a reset are refused. The lowest free slot is
// found a cycle ahead, so the issuer can allocate one every cycle.
module pfs_lane_slots
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic allocate,
  input  logic allocate_query,
  output logic free_valid,
  output logic [SLOT_W-1:0] free_slot,
  input  logic record,
  input  logic [SLOT_W-1:0] record_slot,
  input  logic [LOCAL_ROW_W-1:0] record_row,
  input  logic land_valid,
  input  logic [SLOT_W-1:0] land_slot,
  input  logic land_second,
  output logic land_accept,
  input  logic release_valid,
  input  logic [SLOT_W-1:0] release_slot,
  input  logic [SLOT_W-1:0] lookup_slot,
  output logic lookup_query,
  output logic [LOCAL_ROW_W-1:0] release_row,
  output logic [1:0] slots_busy
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FIRST,
    SLOT_SECOND,
    SLOT_LANDED
  } slot_state_t;

  slot_state_t [NUM_SLOTS-1:0] state;
  slot_state_t [NUM_SLOTS-1:0] state_next;
  slot_state_t land_expected;
  logic [NUM_SLOTS-1:0] slot_query;
  logic [LOCAL_ROW_W-1:0] slot_row [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] free_next;

  always_comb begin
    if (land_second) begin
      land_expected = SLOT_SECOND;
    end else begin
      land_expected = SLOT_FIRST;
    end
  end

  assign land_accept = land_valid && state[land_slot] == land_expected;

  // Slot states
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      logic allocated;
      logic released;

      allocated = allocate && free_slot == SLOT_W'(s);
      released = release_valid && release_slot == SLOT_W'(s);
      state_next[s] = state[s];
      if (allocated) begin
        state_next[s] = SLOT_FIRST;
      end
      if (land_accept && land_slot == SLOT_W'(s)) begin
        state_next[s] = land_second ? SLOT_LANDED : SLOT_SECOND;
      end
      if (released) begin
        state_next[s] = SLOT_FREE;
      end

      // The free search leaves out the landing check, because a landing never frees a slot.
      free_next[s] = (state[s] == SLOT_FREE && !allocated) || released;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!rst_n) begin
        state[s] <= SLOT_FREE;
      end else begin
        state[s] <= state_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (allocate && free_slot == SLOT_W'(s)) begin
        slot_query[s] <= allocate_query;
      end
    end
  end

  // Lowest free slot, one cycle ahead
  logic [NUM_SLOTS-1:0] free_onehot;
  logic [SLOT_W-1:0] free_index;

  pfs_lane_lowest_set u_lowest (
    .value(free_next),
    .lowest(free_onehot)
  );

  always_comb begin
    free_index = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (free_onehot[s]) begin
        free_index = free_index | SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= free_index;
  end

  // Row of each slot
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_row
    logic row_clk;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(record && record_slot == SLOT_W'(s)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    logic [LOCAL_ROW_W-1:0] row;

    always_ff @(posedge row_clk) begin
      row <= record_row;
    end

    assign slot_row[s] = row;
  end

  assign lookup_query = slot_query[lookup_slot];
  assign release_row = slot_row[release_slot];

  // Slots in use by each query register
  always_comb begin
    slots_busy = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (state[s] != SLOT_FREE) begin
        slots_busy[slot_query[s]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && !free_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && state[release_slot] != SLOT_LANDED));

endmodule
