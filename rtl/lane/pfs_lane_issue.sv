// Gather issuer: one request per ID, each with a free slot and a credit of the top's request buffer
module pfs_lane_issue
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gather_free,
  input  logic drain_valid,
  input  logic drain_query,
  output logic read,
  input  logic read_valid,
  input  logic [ROW_W-1:0] read_value,
  input  logic free_valid,
  input  logic [SLOT_W-1:0] free_slot,
  output logic allocate,
  output logic allocate_query,
  output logic gather_valid,
  output logic [SLOT_W-1:0] gather_slot,
  output logic [ROW_W-1:0] gather_row
);

  localparam int CREDIT_W = $clog2(GATHER_DEPTH + 1);

  logic [CREDIT_W-1:0] credit;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W-1:0] value_slot;
  logic row_clk;

  // Issue
  assign read = drain_valid && free_valid && credit != 0;
  assign allocate = read;
  assign allocate_query = drain_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(GATHER_DEPTH);
      gather_valid <= 1'b0;
    end else begin
      credit <= credit - CREDIT_W'(read) + CREDIT_W'(gather_free);
      gather_valid <= read_valid;
    end
  end

  // Slot follows the ID through the SRAM read and its register
  always_ff @(posedge clk) begin
    read_slot <= free_slot;
    value_slot <= read_slot;
  end

  pfs_clock_gate u_row_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    gather_slot <= value_slot;
    gather_row <= read_value;
  end

  assert property (@(posedge clk) disable iff (!rst_n) credit <= CREDIT_W'(GATHER_DEPTH));

endmodule
