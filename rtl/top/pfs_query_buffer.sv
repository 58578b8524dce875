// Query buffer, one 64x256 SRAM holding the descriptor and vector of every outstanding query.
// A delivery read fetches the two rows of one beat in consecutive cycles into the staging register,
// which holds the beat until the distribution bus takes it. Ingress writes pass through a register
// and reach the SRAM a cycle after they are granted. Reads take the port first, so that the grants and
// the SRAM's address come from registers and not from the ingress head.
module pfs_query_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write_request,
  input  logic [5:0] write_row,
  input  logic [255:0] write_data,
  output logic write_grant,

  input  logic read_request,
  input  logic [4:0] read_pair,
  input  logic [5:0] read_tag,
  output logic read_grant,

  output logic staging_valid,
  output logic [5:0] staging_tag,
  output logic [511:0] staging_data,
  input  logic staging_take
);

  logic read_second_q;
  logic capture_low_q;
  logic capture_high_q;
  logic staging_valid_q;
  logic [5:0] staging_tag_q;
  logic [4:0] read_pair_q;
  logic busy;
  logic write_q;
  logic [5:0] write_row_q;
  logic [255:0] write_data_q;

  logic sram_ce;
  logic sram_we;
  logic [5:0] sram_addr;
  logic [255:0] sram_rdata;

  // Port arbitration
  // A write granted now owns the port in the next cycle, which a read granted now would need for its
  // second row, so the two grants exclude each other.
  assign busy = read_second_q || capture_low_q || capture_high_q || staging_valid_q || write_q;
  assign read_grant = read_request && !busy;
  assign write_grant = write_request && !read_grant;

  // Write register
  // It loads on every request, granted or not, so that its gate does not wait for the grant. A request
  // that is refused comes again unchanged in the next cycle.
  logic write_clk;

  pfs_clock_gate u_write_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(write_request),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row_q <= write_row;
    write_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_grant;
    end
  end

  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = write_row_q;
    if (read_second_q) begin
      sram_ce = 1'b1;
      sram_addr = {read_pair_q, 1'b1};
    end else if (write_q) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
    end else if (read_grant) begin
      sram_ce = 1'b1;
      sram_addr = {read_pair, 1'b0};
    end
  end

  pfs_sram_64x256 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(write_data_q),
    .rdata(sram_rdata)
  );

  // Read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second_q <= 1'b0;
      capture_low_q <= 1'b0;
      capture_high_q <= 1'b0;
      staging_valid_q <= 1'b0;
    end else begin
      read_second_q <= read_grant;
      capture_low_q <= read_grant;
      capture_high_q <= read_second_q;
      if (capture_high_q) begin
        staging_valid_q <= 1'b1;
      end else if (staging_take) begin
        staging_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_pair_q <= read_pair;
      staging_tag_q <= read_tag;
    end
  end

  // Staging register, loaded straight from the SRAM output
  logic low_clk;
  logic high_clk;
  logic [255:0] staging_low_q;
  logic [255:0] staging_high_q;

  pfs_clock_gate u_low_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(capture_low_q),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  pfs_clock_gate u_high_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(capture_high_q),
    .scan_en(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    staging_low_q <= sram_rdata;
  end

  always_ff @(posedge high_clk) begin
    staging_high_q <= sram_rdata;
  end

  assign staging_valid = staging_valid_q;
  assign staging_tag = staging_tag_q;
  assign staging_data = {staging_high_q, staging_low_q};

endmodule
