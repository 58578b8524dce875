// Attribute steering alone: the limit on waiting dropped groups per id, and the beats of each group
`timescale 1ns/1ps

module steer_tb;
  import pfs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic early_rst_n = 1'b0;

  logic [255:0] s_attr_data = '0;
  logic [16:0] s_attr_user = '0;
  logic s_attr_valid = 1'b0;
  logic s_attr_ready;
  logic group_keep = 1'b0;
  logic group_drop = 1'b0;
  logic [QID_W-1:0] group_qid = '0;
  logic [NUM_QUERIES-1:0] group_drop_full;
  logic [NUM_LANES-1:0] attr_free = '0;
  logic [NUM_LANES-1:0] attr_early;
  logic [NUM_LANES-1:0] attr_valid;
  logic [QID_W-1:0] attr_qid;
  logic [LOCAL_BEAT_W-1:0] attr_beat;
  logic [255:0] attr_data;

  pfs_attr_steer u_steer (
    .clk(clk),
    .rst_n(rst_n),
    .buffer_rst_n(rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(1'b0),
    .s_attr_data(s_attr_data),
    .s_attr_user(s_attr_user),
    .s_attr_valid(s_attr_valid),
    .s_attr_ready(s_attr_ready),
    .group_keep(group_keep),
    .group_drop(group_drop),
    .group_qid(group_qid),
    .group_drop_full(group_drop_full),
    .attr_allowed('1),
    .attr_free(attr_free),
    .attr_early(attr_early),
    .attr_valid(attr_valid),
    .attr_qid(attr_qid),
    .attr_beat(attr_beat),
    .attr_data(attr_data)
  );

  always #0.5 clk = !clk;

  // Dropped groups that may wait per id, from the steering's count width
  int limit = 2 ** u_steer.DROP_COUNT_W - 1;

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // Sent beats, and a credit back for each two cycles later. A sent beat's lane must have been early
  // in the cycle before, since the spine stages open their gates from that mask.
  int sent = 0;
  logic [NUM_LANES-1:0] free_delay;
  logic [NUM_LANES-1:0] early_q = '0;

  always @(posedge clk) begin
    free_delay <= attr_valid;
    attr_free <= free_delay;
    early_q <= attr_early;
    if ((attr_valid & ~early_q) != '0)
      fail($sformatf("beat sent to lane mask %b, early mask was %b", attr_valid, early_q));
    if (attr_valid != '0) begin
      sent++;
      if (attr_data[31:0] == 32'hdead)
        fail($sformatf("beat %0d of a dropped group was sent to lane mask %b", attr_beat, attr_valid));
    end
  end

  // One group report in the next cycle, as the ingress's report register gives it
  task automatic report(input logic keep, input int qid);
    @(negedge clk);
    group_keep = keep;
    group_drop = !keep;
    group_qid = QID_W'(qid);
    @(negedge clk);
    group_keep = 1'b0;
    group_drop = 1'b0;
  endtask

  // One attribute beat of a query, held until it is taken
  task automatic beat(input int qid, input int index, input logic last, input logic [31:0] mark);
    @(negedge clk);
    s_attr_valid = 1'b1;
    s_attr_user = {QID_W'(qid), BEAT_W'(index), last};
    s_attr_data = {224'd0, mark};
    while (!s_attr_ready)
      @(negedge clk);
    @(posedge clk);
    #0.1;
    s_attr_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    early_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // A kept group of id 3, then dropped duplicates of it, 3 cycles apart as query packets come
    report(1'b1, 3);
    for (int drop = 1; drop <= limit; drop++) begin
      @(negedge clk);
      if (group_drop_full[3])
        fail($sformatf("id 3 full with %0d drops reported", drop - 1));
      @(negedge clk);
      group_drop = 1'b1;
      group_qid = 3'd3;
      #0.1;
      if ((drop == limit) != group_drop_full[3])
        fail($sformatf("id 3 full is %b while drop %0d is in the report register", group_drop_full[3], drop));
      @(negedge clk);
      group_drop = 1'b0;
    end
    repeat (2) @(negedge clk);
    if (!group_drop_full[3])
      fail($sformatf("id 3 is not full with %0d drops waiting", limit));
    if (group_drop_full[2])
      fail("id 2 is full with no drop reported");

    // The kept group's beats leave, then every dropped group's single beat is discarded
    for (int index = 0; index < 4; index++)
      beat(3, index, index == 3, 32'h1000 + index);
    for (int drop = 0; drop < limit; drop++)
      beat(3, 16, 1'b1, 32'hdead);
    repeat (10) @(negedge clk);
    if (sent != 4)
      fail($sformatf("%0d beats sent, 4 expected", sent));
    if (group_drop_full[3])
      fail("id 3 stays full after its dropped groups ended");

    // A new kept group of id 3 passes again
    report(1'b1, 3);
    beat(3, 20, 1'b1, 32'h2000);
    repeat (10) @(negedge clk);
    if (sent != 5)
      fail($sformatf("the kept group after the drops was not sent (%0d beats)", sent));

    if (failures != 0)
      $fatal(1, "%0d failures", failures);
    $display("PASS attribute steering: drop limit of %0d and group order", limit);
    $finish;
  end

  initial begin
    repeat (16 * limit + 1000) @(posedge clk);
    $fatal(1, "FAIL timeout");
  end

endmodule

// Behavioural clock gate in place of the kit's cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;
endmodule
