// Small FIFO on a credit loop, where the sender only writes against a credit and every pop returns one
module pfs_credit_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,
  output logic free
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [INDEX_W-1:0] write_index_q;
  logic [INDEX_W-1:0] read_index_q;
  logic [COUNT_W-1:0] count_q;
  logic free_q;
  logic [WIDTH-1:0] entry [DEPTH];

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value_q;

    pfs_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(in_valid && (write_index_q == INDEX_W'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= in_data;
    end

    assign entry[i] = value_q;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      free_q <= 1'b0;
    end else begin
      if (in_valid) begin
        write_index_q <= write_index_q + INDEX_W'(1);
      end
      if (pop) begin
        read_index_q <= read_index_q + INDEX_W'(1);
      end
      count_q <= count_q + COUNT_W'(in_valid) - COUNT_W'(pop);
      free_q <= pop;
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data = entry[read_index_q];
  assign free = free_q;

endmodule
