`timescale 1ns/1ps

// Control ring driver and checker for the engine testbench
module pfs_ring_agent (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int RING_DELAY = 12;
  localparam logic [31:0] ENGINE_ID = 32'h5046_5331;
  localparam logic [7:0] DEFAULT_DEPTH = 8'd32;

  // What the core is doing while a packet is executed
  localparam int CORE_RUNNING = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int CORE_UNKNOWN = 2;

  // Packet fate
  localparam int FATE_NORMAL = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_UNKNOWN = 2;

  typedef struct {
    int id;
    logic [47:0] bytes;
    int gap;
    int core_state;
    int release_at;
  } packet_t;

  typedef struct {
    int id;
    int index;
    bit care_valid;
    logic [7:0] data;
    logic [7:0] care;
  } expect_t;

  packet_t queue [$];
  packet_t sending;
  bit sending_active;
  int sending_byte;
  int gap_left;
  bit byte_in_reset [6];
  bit byte_disturbed [6];
  longint first_step;
  longint start_step [int];
  realtime edge_time;

  expect_t expected [longint];
  logic [47:0] response [int];
  bit done [int];
  int next_id;

  longint step_count;
  logic [2:0] pin_history;
  logic reset_request;
  bit checking;
  int errors;

  logic [7:0] gather_depth;

  event tick;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    reset_request = 1'b0;
    pin_history = 3'b111;
    sending_active = 1'b0;
    sending_byte = 0;
    gap_left = 0;
    first_step = 0;
    next_id = 0;
    step_count = 0;
    checking = 1'b0;
    errors = 0;
    gather_depth = DEFAULT_DEPTH;
    for (int i = 0; i < 6; i++) begin
      byte_in_reset[i] = 1'b0;
      byte_disturbed[i] = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL ring step %0d: %s", step_count, message);
  endfunction

  function automatic bit is_core_register(logic [7:0] address);
    if (address == 8'h10 || address == 8'h14 || address == 8'h18)
      return 1'b1;
    if (address >= 8'h40 && address < 8'hC0 && address[1:0] == 2'b00 && address[4:0] <= 5'h10)
      return 1'b1;
    return 1'b0;
  endfunction

  // Expected outputs of one packet
  function automatic void schedule(packet_t packet, int fate);
    logic [1:0] opcode;
    logic [5:0] hop;
    logic [7:0] address;
    logic [47:0] out_bytes;
    logic [47:0] care;
    bit care_valid;

    opcode = packet.bytes[7:6];
    hop = packet.bytes[5:0];
    address = packet.bytes[15:8];
    out_bytes = packet.bytes;
    care = '1;
    care_valid = 1'b1;

    if (fate == FATE_DROPPED) begin
      done[packet.id] = 1'b1;
      response[packet.id] = '0;
      return;
    end
    if (fate == FATE_UNKNOWN)
      care_valid = 1'b0;

    if (opcode[1] == 1'b0 && hop != 6'd0) begin
      out_bytes[5:0] = hop - 6'd1;
    end else if (opcode[1] == 1'b0) begin
      if (address == 8'h00) begin
        out_bytes[7:6] = 2'd2;
        if (opcode == 2'd0)
          out_bytes[47:16] = ENGINE_ID;
      end else if (address == 8'h04) begin
        out_bytes[7:6] = 2'd2;
        if (opcode == 2'd0)
          out_bytes[47:16] = {24'd0, gather_depth};
        else if (fate == FATE_NORMAL)
          gather_depth = packet.bytes[23:16];
      end else if (is_core_register(address)) begin
        case (packet.core_state)
          CORE_RUNNING: begin
            out_bytes[7:6] = 2'd2;
            if (opcode == 2'd0)
              care[47:16] = '0;
          end
          CORE_IN_RESET: out_bytes[7:6] = 2'd3;
          CORE_UNKNOWN: begin
            care[7:6] = 2'b00;
            care[47:16] = '0;
          end
          default: ;
        endcase
      end else begin
        out_bytes[7:6] = 2'd3;
      end
    end

    for (int k = 0; k < 6; k++) begin
      expect_t entry;
      entry.id = packet.id;
      entry.index = k;
      entry.care_valid = care_valid;
      entry.data = out_bytes[8*k +: 8];
      entry.care = care[8*k +: 8];
      expected[first_step + k + RING_DELAY] = entry;
    end
    response[packet.id] = '0;
  endfunction

  // One ring cycle, run just after the rising edge
  task automatic step();
    expect_t entry;
    bit found;
    logic [47:0] gathered;

    step_count++;
    pin_history = {pin_history[1:0], ring_rst_n};
    if (pin_history[2] == 1'b0) begin
      checking = 1'b1;
      gather_depth = DEFAULT_DEPTH;
    end

    // Output for the coming edge
    found = expected.exists(step_count);
    if (found) begin
      entry = expected[step_count];
      expected.delete(step_count);
    end
    if (checking && pin_history[2] == 1'b0 && ring_out_valid)
      fail("ring_out_valid high while the ring is in reset");
    else if (checking && !found && ring_out_valid)
      fail($sformatf("ring_out_valid high with no byte due (data %h)", ring_out_data));
    else if (checking && found && entry.care_valid) begin
      if (!ring_out_valid)
        fail($sformatf("packet %0d byte %0d missing %0d cycles after entry", entry.id, entry.index, RING_DELAY));
      else if ((ring_out_data & entry.care) != (entry.data & entry.care))
        fail($sformatf("packet %0d byte %0d is %h, expected %h (mask %h)", entry.id, entry.index,
                       ring_out_data, entry.data, entry.care));
    end
    if (found) begin
      if (ring_out_valid) begin
        gathered = response[entry.id];
        gathered[8*entry.index +: 8] = ring_out_data;
        response[entry.id] = gathered;
      end
      if (entry.index == 5)
        done[entry.id] = 1'b1;
    end

    // Input for the coming edge
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    if (!sending_active && queue.size() > 0) begin
      sending = queue.pop_front();
      sending_active = 1'b1;
      sending_byte = 0;
      gap_left = sending.gap;
      if (sending.release_at < 0) begin
        reset_request = 1'b1;
        gap_left = -sending.release_at;
      end
    end
    if (sending_active) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        if (sending.release_at == sending_byte)
          reset_request = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = sending.bytes[8*sending_byte +: 8];
        // The reset acts from the third edge after the pin falls to the third edge after it rises
        byte_in_reset[sending_byte] = (pin_history[2:1] != 2'b11);
        byte_disturbed[sending_byte] = (pin_history != 3'b111 || reset_request == 1'b0);
        if (sending_byte == 0) begin
          first_step = step_count;
          start_step[sending.id] = step_count;
        end
        sending_byte++;
        if (sending_byte == 6) begin
          sending_active = 1'b0;
          classify();
        end
      end
    end

    // Reset pin for the coming edge
    if (ring_rst_n && !reset_request)
      foreach (expected[index])
        expected[index].care_valid = 1'b0;
    ring_rst_n = reset_request;
    -> tick;
  endtask

  function automatic void classify();
    bit any_processed;
    bit all_processed;
    bit disturbed;

    any_processed = 1'b0;
    all_processed = 1'b1;
    disturbed = 1'b0;
    for (int k = 0; k < 6; k++) begin
      any_processed |= !byte_in_reset[k];
      all_processed &= !byte_in_reset[k];
      disturbed |= byte_disturbed[k];
    end
    if (!any_processed || (byte_in_reset[0] && any_processed))
      schedule(sending, FATE_DROPPED);
    else if (all_processed && !disturbed)
      schedule(sending, FATE_NORMAL);
    else
      schedule(sending, FATE_UNKNOWN);
  endfunction

  initial begin
    forever begin
      @(posedge ring_clk);
      edge_time = $realtime;
      #1.0;
      step();
    end
  end

  // Queue a packet and return its handle
  task automatic post(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                      input int core_state, input int gap, output int id);
    packet_t packet;
    packet.id = next_id;
    packet.bytes = {data, address, header};
    packet.gap = gap;
    packet.core_state = core_state;
    packet.release_at = 6;
    id = next_id;
    next_id++;
    queue.push_back(packet);
  endtask

  // Queue a packet that releases the ring reset while it is sent
  task automatic post_with_release(input logic [7:0] header, input logic [7:0] address,
                                   input logic [31:0] data, input int release_at, output int id);
    packet_t packet;
    packet.id = next_id;
    packet.bytes = {data, address, header};
    packet.gap = 0;
    packet.core_state = CORE_RUNNING;
    packet.release_at = release_at;
    id = next_id;
    next_id++;
    queue.push_back(packet);
  endtask

  task automatic collect(input int id, output logic [47:0] bytes);
    while (!done.exists(id))
      @(tick);
    bytes = response[id];
    done.delete(id);
    response.delete(id);
    start_step.delete(id);
  endtask

  // Returns just after the edge that samples the byte, with that edge's time in edge_time
  task automatic wait_taken(input int id, input int index);
    while (!start_step.exists(id) || step_count <= start_step[id] + index)
      @(tick);
  endtask

  task automatic set_reset(input logic value);
    reset_request = value;
    @(tick);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_idle();
    while (sending_active || queue.size() > 0 || expected.num() > 0)
      @(tick);
  endtask

endmodule
