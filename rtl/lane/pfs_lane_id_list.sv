// The ID list is a ping-pong pair of 256-entry halves: the compactor fills one while the issuer
// drains the other. A half is handed to the issuer when the compactor closes it, with its count and
// query register, and is filled again only after the issuer has read every ID in it.
module pfs_lane_id_list
  import pfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [ROW_W-1:0] write_value,
  input  logic close,
  input  logic close_query,
  output logic fill_ready,
  input  logic read,
  output logic drain_valid,
  output logic drain_query,
  output logic read_valid,
  output logic [ROW_W-1:0] read_value,
  output logic [1:0] ids_pending
);

  logic fill_half;
  logic [8:0] fill_count;
  logic [8:0] fill_total;
  logic drain_half;
  logic [7:0] drain_index;
  logic drain_last;
  logic [1:0] half_full;
  logic [8:0] half_count [2];
  logic [1:0] half_query;

  assign fill_ready = !half_full[fill_half];
  assign fill_total = fill_count + 9'(write);
  assign drain_valid = half_full[drain_half];
  assign drain_query = half_query[drain_half];
  assign drain_last = 9'(drain_index) == half_count[drain_half] - 1'b1;

  // Half states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_count <= '0;
      drain_half <= 1'b0;
      drain_index <= '0;
      half_full <= '0;
    end else begin
      if (close && fill_total != 0) begin
        half_full[fill_half] <= 1'b1;
        fill_half <= !fill_half;
        fill_count <= '0;
      end else if (write) begin
        fill_count <= fill_total;
      end
      if (read && drain_last) begin
        half_full[drain_half] <= 1'b0;
        drain_half <= !drain_half;
        drain_index <= '0;
      end else if (read) begin
        drain_index <= drain_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close && fill_total != 0) begin
      half_count[fill_half] <= fill_total;
      half_query[fill_half] <= close_query;
    end
  end

  // Halves and their read registers
  logic sram_read;
  logic sram_half;
  logic value_half;
  logic [1:0][ROW_W-1:0] value;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic writing;
    logic reading;
    logic [7:0] address;
    logic [ROW_W-1:0] rdata;
    logic value_clk;

    assign writing = write && fill_half == 1'(h);
    assign reading = read && drain_half == 1'(h);
    assign address = writing ? fill_count[7:0] : drain_index;

    pfs_sram_256x32 u_sram (
      .clk(clk),
      .ce(writing || reading),
      .we(writing),
      .addr(address),
      .wdata(write_value),
      .rdata(rdata)
    );

    pfs_clock_gate u_value_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(sram_read && sram_half == 1'(h)),
      .scan_en(scan_en),
      .gated_clk(value_clk)
    );

    logic [ROW_W-1:0] held;

    always_ff @(posedge value_clk) begin
      held <= rdata;
    end

    assign value[h] = held;

    assign ids_pending[h] = (half_full[0] && half_query[0] == 1'(h)) || (half_full[1] && half_query[1] == 1'(h));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_read <= read;
      read_valid <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_half <= drain_half;
    value_half <= sram_half;
  end

  assign read_value = value[value_half];

  // Writes go only to a filling half, and reads only to a full draining half
  assert property (@(posedge clk) disable iff (!rst_n) !(write && half_full[fill_half]));
  assert property (@(posedge clk) disable iff (!rst_n) !(read && !half_full[drain_half]));

endmodule
