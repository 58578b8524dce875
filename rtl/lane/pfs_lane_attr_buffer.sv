// Attribute buffer on the lane boundary, returned to the top by attr_free credits
module pfs_lane_attr_buffer
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [LOCAL_BEAT_W-1:0] in_beat,
  input  logic [255:0] in_data,
  input  logic pop,
  output logic head_valid,
  output logic [LOCAL_BEAT_W-1:0] head_beat,
  output logic [255:0] head_data,
  output logic attr_free
);

  localparam int PTR_W = $clog2(ATTR_DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic [LOCAL_BEAT_W-1:0] entry_beat [ATTR_DEPTH];
  logic [255:0] entry_data [ATTR_DEPTH];

  // Entries
  for (genvar e = 0; e < ATTR_DEPTH; e++) begin : g_entry
    logic entry_clk;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(in_valid && write_ptr == PTR_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [LOCAL_BEAT_W-1:0] beat;
    logic [255:0] data;

    always_ff @(posedge entry_clk) begin
      beat <= in_beat;
      data <= in_data;
    end

    assign entry_beat[e] = beat;
    assign entry_data[e] = data;
  end

  // Pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      attr_free <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(in_valid) - (PTR_W + 1)'(pop);
      attr_free <= pop;
    end
  end

  assign head_valid = count != 0;
  assign head_beat = entry_beat[read_ptr];
  assign head_data = entry_data[read_ptr];

  // The top sends only against a credit
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && count == (PTR_W + 1)'(ATTR_DEPTH)));

endmodule
