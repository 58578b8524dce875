// Core-domain registers and the core side of the ring's register access.
// STATUS and the two error counters live here. A ring read arrives as a toggle on ring_request with the
// address held stable beside it. We select the register, wait for the lane counters to settle, capture
// the value into a hold register and toggle the acknowledge, after which the ring samples the value.
module pfs_core_regs
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic status_set,
  input  logic [QID_W-1:0] status_set_qid,
  input  logic status_clear,
  input  logic [QID_W-1:0] status_clear_qid,
  output logic [NUM_QUERIES-1:0] status,
  input  logic err_query_inc,
  input  logic err_kind_inc,

  input  logic ring_request,
  input  logic [7:0] ring_address,
  output logic ring_acknowledge,
  output logic [31:0] ring_data,
  output logic ring_error,

  output logic [STAT_SEL_W-1:0] stat_sel,
  input  logic [NUM_LANES-1:0][31:0] stat_value,

  input  logic [7:0] ring_gather_depth,
  output logic [8:0] credit_start
);

  // STATUS
  logic [NUM_QUERIES-1:0] status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      for (int q = 0; q < NUM_QUERIES; q++) begin
        if (status_set && (status_set_qid == QID_W'(q))) begin
          status_q[q] <= 1'b1;
        end else if (status_clear && (status_clear_qid == QID_W'(q))) begin
          status_q[q] <= 1'b0;
        end
      end
    end
  end

  assign status = status_q;

  // Error counters
  logic [31:0] err_query_q;
  logic [31:0] err_kind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_query_q <= '0;
      err_kind_q <= '0;
    end else begin
      if (err_query_inc) begin
        err_query_q <= err_query_q + 32'd1;
      end
      if (err_kind_inc) begin
        err_kind_q <= err_kind_q + 32'd1;
      end
    end
  end

  // Ring read handshake
  logic request_sync;
  logic acknowledge_q;
  logic busy_q;
  logic [1:0] wait_q;
  logic [7:0] address_q;
  logic error_q;
  logic capture;

  pfs_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d(ring_request),
    .q(request_sync)
  );

  assign capture = busy_q && (wait_q == 2'd0);

  // During reset the acknowledge follows the request at once and flags the value as invalid, so the
  // ring never waits on a core that is held in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= request_sync;
      error_q <= 1'b1;
      busy_q <= 1'b0;
      wait_q <= '0;
    end else if (capture) begin
      acknowledge_q <= !acknowledge_q;
      error_q <= 1'b0;
      busy_q <= 1'b0;
    end else if (busy_q) begin
      wait_q <= wait_q - 2'd1;
    end else if (request_sync != acknowledge_q) begin
      busy_q <= 1'b1;
      wait_q <= 2'd3;
    end
  end

  // The address has been stable since before the request toggled
  always_ff @(posedge clk) begin
    if (!busy_q && (request_sync != acknowledge_q)) begin
      address_q <= ring_address;
    end
  end

  assign stat_sel = address_q[4:2];

  // Register select
  logic [LANE_W-1:0] lane;
  logic [31:0] selected;

  assign lane = {address_q[7], address_q[5]};

  always_comb begin
    case (address_q)
      8'h10: selected = {24'd0, status_q};
      8'h14: selected = err_query_q;
      8'h18: selected = err_kind_q;
      default: selected = stat_value[lane];
    endcase
  end

  logic hold_clk;
  logic [31:0] hold_q;

  pfs_clock_gate u_hold_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= selected;
  end

  assign ring_acknowledge = acknowledge_q;
  assign ring_data = hold_q;
  assign ring_error = error_q;

  // Gather depth for the credit counter.
  // GATHER_DEPTH only changes on a ring write, and the counter takes it only while the core is in reset.
  // Two equal samples in a row rule out a half-changed value, because every bit of a 2-flop synchronizer
  // settles within one cycle of the others.
  logic [7:0] depth_sync;
  logic [7:0] depth_previous_q;
  logic [8:0] credit_start_q;

  pfs_sync #(.WIDTH(8)) u_depth_sync (
    .clk(clk),
    .d(ring_gather_depth),
    .q(depth_sync)
  );

  always_ff @(posedge clk) begin
    depth_previous_q <= depth_sync;
    if (depth_sync == depth_previous_q) begin
      credit_start_q <= {(depth_sync == 8'd0), depth_sync};
    end
  end

  assign credit_start = credit_start_q;

endmodule
