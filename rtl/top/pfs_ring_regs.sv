// Ring-domain registers (ID and GATHER_DEPTH) and the register map decode
module pfs_ring_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] address,
  input  logic write_enable,
  input  logic [7:0] write_data,
  output logic [31:0] read_data,
  output logic ring_hit,
  output logic core_hit,
  output logic [7:0] gather_depth
);

  localparam logic [31:0] ENGINE_ID = 32'h5046_5331;
  localparam logic [7:0] GATHER_DEPTH_RESET = 8'd32;

  logic [7:0] gather_depth_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_depth_q <= GATHER_DEPTH_RESET;
    end else if (write_enable) begin
      gather_depth_q <= write_data;
    end
  end

  assign gather_depth = gather_depth_q;

  // Map
  logic lane_counter;

  assign lane_counter = (address >= 8'h40) && (address < 8'hC0) && (address[4:2] <= 3'd4) && (address[1:0] == 2'd0);
  assign ring_hit = (address == 8'h00) || (address == 8'h04);
  assign core_hit = (address == 8'h10) || (address == 8'h14) || (address == 8'h18) || lane_counter;
  assign read_data = (address == 8'h04) ? {24'd0, gather_depth_q} : ENGINE_ID;

endmodule
