// Control ring node, in the ring clock domain.
// Every byte runs through a fixed pipeline of twelve registers. A request addressed to this engine is
// decoded from its first two bytes, and core registers are read through a toggle handshake that ends long
// before the packet reaches stage 8, where it is rewritten into its response. Each packet gets one of two
// contexts, so a packet can be decoded while the one before it is still being rewritten.
module pfs_ring_node (
  input  logic clk,
  input  logic rst_n,
  input  logic early_rst_n,
  input  logic core_rst_n,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  output logic core_request,
  output logic [7:0] core_address,
  input  logic core_acknowledge,
  input  logic [31:0] core_data,
  input  logic core_error,

  output logic [7:0] gather_depth
);

  localparam int STAGES = 11;
  localparam int REWRITE_STAGE = 8;

  // Core reset and acknowledge, seen in the ring domain
  logic core_rst_ring_n;
  logic acknowledge_sync;

  pfs_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(clk),
    .d(core_rst_n),
    .q(core_rst_ring_n)
  );

  pfs_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(clk),
    .d(core_acknowledge),
    .q(acknowledge_sync)
  );

  // Input register and packet framing.
  // Framing runs on through a ring reset so that a packet straddling the release is recognized and
  // dropped whole. A gap always ends a packet, which also brings the position out of an unknown state.
  logic [7:0] in_data_q;
  logic in_valid_q;
  logic [2:0] in_position_q;
  logic in_drop_q;
  logic [2:0] next_position;

  assign next_position = (in_valid_q && (in_position_q != 3'd5)) ? in_position_q + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
    in_valid_q <= ring_in_valid;
    in_position_q <= next_position;
    in_drop_q <= !rst_n || ((next_position != 3'd0) && in_drop_q);
  end

  // Byte pipeline
  logic stage_valid_q [1:STAGES-1];
  logic out_valid_q;
  logic [7:0] stage_data_q [1:STAGES];
  logic [2:0] stage_position_q [1:REWRITE_STAGE];
  logic stage_tag_q [1:REWRITE_STAGE];
  logic tag_q;
  logic in_take;
  logic in_start;
  logic [7:0] rewritten;

  assign in_take = in_valid_q && !in_drop_q;
  assign in_start = in_take && (in_position_q == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= 1'b0;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid_q[s] <= 1'b0;
      end
    end else begin
      if (in_start) begin
        tag_q <= !tag_q;
      end
      stage_valid_q[1] <= in_take;
      for (int s = 2; s < STAGES; s++) begin
        stage_valid_q[s] <= stage_valid_q[s-1];
      end
    end
  end

  // The output valid drops with the early reset, one ring edge before the rest of the node.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= stage_valid_q[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_data_q[1] <= in_data_q;
    stage_position_q[1] <= in_position_q;
    stage_tag_q[1] <= in_start ? !tag_q : tag_q;
    for (int s = 2; s <= REWRITE_STAGE; s++) begin
      stage_data_q[s] <= stage_data_q[s-1];
      stage_position_q[s] <= stage_position_q[s-1];
      stage_tag_q[s] <= stage_tag_q[s-1];
    end
    stage_data_q[REWRITE_STAGE+1] <= rewritten;
    for (int s = REWRITE_STAGE + 2; s <= STAGES; s++) begin
      stage_data_q[s] <= stage_data_q[s-1];
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = stage_data_q[STAGES];

  // Decode, with byte 0 in stage 1 and byte 1 (the address) in the input register
  logic decode;
  logic decode_tag;
  logic [1:0] decode_opcode;
  logic decode_local;
  logic decode_write;
  logic ring_hit;
  logic core_hit;
  logic [31:0] ring_read_data;
  logic core_in_reset;
  logic depth_write_pending_q;
  logic depth_write;

  assign decode = stage_valid_q[1] && (stage_position_q[1] == 3'd0) && in_take && (in_position_q == 3'd1);
  assign decode_tag = stage_tag_q[1];
  assign decode_opcode = stage_data_q[1][7:6];
  assign decode_local = !decode_opcode[1] && (stage_data_q[1][5:0] == 6'd0);
  assign decode_write = (decode_opcode == 2'd1);
  assign core_in_reset = !core_rst_ring_n;

  // A GATHER_DEPTH write takes data byte 0 in the next cycle, before the next packet can read it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_write_pending_q <= 1'b0;
    end else begin
      depth_write_pending_q <= decode && decode_local && decode_write && (in_data_q == 8'h04);
    end
  end

  assign depth_write = depth_write_pending_q && in_take && (in_position_q == 3'd2);

  pfs_ring_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .address(in_data_q),
    .write_enable(depth_write),
    .write_data(in_data_q),
    .read_data(ring_read_data),
    .ring_hit(ring_hit),
    .core_hit(core_hit),
    .gather_depth(gather_depth)
  );

  // Core read handshake
  logic request_q;
  logic issued_q;
  logic issued_tag_q;
  logic [7:0] address_q;
  logic want_q;
  logic want_tag_q;
  logic [7:0] want_address_q;
  logic handshake_idle;
  logic decode_core_read;
  logic issue_now;
  logic issue_want;
  logic complete;

  assign handshake_idle = !issued_q && (request_q == acknowledge_sync);
  assign decode_core_read = decode && decode_local && !decode_write && core_hit && !core_in_reset;
  assign issue_now = decode_core_read && handshake_idle;
  assign issue_want = want_q && handshake_idle && !decode_core_read;
  assign complete = issued_q && (request_q == acknowledge_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      issued_q <= 1'b0;
      want_q <= 1'b0;
    end else begin
      if (issue_now || issue_want) begin
        request_q <= !request_q;
        issued_q <= 1'b1;
      end else if (complete) begin
        issued_q <= 1'b0;
      end

      if (decode_core_read && !handshake_idle) begin
        want_q <= 1'b1;
      end else if (issue_want) begin
        want_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      address_q <= in_data_q;
      issued_tag_q <= decode_tag;
    end else if (issue_want) begin
      address_q <= want_address_q;
      issued_tag_q <= want_tag_q;
    end
    if (decode_core_read && !handshake_idle) begin
      want_address_q <= in_data_q;
      want_tag_q <= decode_tag;
    end
  end

  assign core_request = request_q;
  assign core_address = address_q;

  // Packet contexts
  logic context_waiting_q [2];
  logic context_error_q [2];
  logic context_core_q [2];
  logic context_replace_q [2];
  logic context_done_q [2];
  logic context_final_q [2];
  logic [31:0] context_data_q [2];

  // Rewrite at the rewrite stage
  logic [7:0] rewrite_in;
  logic [2:0] rewrite_position;
  logic rewrite_tag;
  logic rewrite_request;
  logic rewrite_local;
  logic rewrite_error;
  logic rewrite_first;

  assign rewrite_in = stage_data_q[REWRITE_STAGE];
  assign rewrite_position = stage_position_q[REWRITE_STAGE];
  assign rewrite_tag = stage_tag_q[REWRITE_STAGE];
  assign rewrite_first = stage_valid_q[REWRITE_STAGE] && (rewrite_position == 3'd0);
  assign rewrite_request = !rewrite_in[7];
  assign rewrite_local = rewrite_request && (rewrite_in[5:0] == 6'd0);
  assign rewrite_error = context_error_q[rewrite_tag] || (context_core_q[rewrite_tag] && !context_done_q[rewrite_tag]);

  always_comb begin
    rewritten = rewrite_in;
    if (rewrite_first && rewrite_request) begin
      if (!rewrite_local) begin
        rewritten[5:0] = rewrite_in[5:0] - 6'd1;
      end else if (rewrite_error) begin
        rewritten[7:6] = 2'd3;
      end else begin
        rewritten[7:6] = 2'd2;
      end
    end else if (stage_valid_q[REWRITE_STAGE] && (rewrite_position >= 3'd2) && context_final_q[rewrite_tag]) begin
      rewritten = context_data_q[rewrite_tag][8 * (rewrite_position - 3'd2) +: 8];
    end
  end

  // Context updates.
  // A context takes core data only while it waits for its own read, so a late acknowledge never lands
  // in the context of a later packet.
  for (genvar t = 0; t < 2; t++) begin : g_context
    logic issue_here;
    logic complete_here;

    assign issue_here = (issue_now && (decode_tag == 1'(t))) || (issue_want && (want_tag_q == 1'(t)));
    assign complete_here = complete && (issued_tag_q == 1'(t)) && context_waiting_q[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_waiting_q[t] <= 1'b0;
      end else if (issue_here) begin
        context_waiting_q[t] <= 1'b1;
      end else if (complete_here || (decode && (decode_tag == 1'(t)))) begin
        context_waiting_q[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (decode && (decode_tag == 1'(t))) begin
        context_error_q[t] <= decode_local && (!(ring_hit || core_hit) || (core_hit && core_in_reset));
        context_core_q[t] <= decode_core_read;
        context_replace_q[t] <= decode_local && !decode_write && ring_hit;
        context_done_q[t] <= 1'b0;
      end else if (complete_here) begin
        context_error_q[t] <= core_error || core_in_reset;
        context_done_q[t] <= 1'b1;
      end

      if (rewrite_first && (rewrite_tag == 1'(t))) begin
        context_final_q[t] <= rewrite_local && !rewrite_error && (context_replace_q[t] || context_core_q[t]);
      end
    end

    always_ff @(posedge clk) begin
      if (decode && (decode_tag == 1'(t))) begin
        context_data_q[t] <= ring_read_data;
      end else if (complete_here) begin
        context_data_q[t] <= core_data;
      end
    end
  end

endmodule
