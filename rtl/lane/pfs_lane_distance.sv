// The distance unit forms the squared L2 distance of a landed row against its slot's query vector,
// DSQ_LANES dimensions per cycle. Each item passes the bank data register, a subtract stage that keeps
// the magnitude of the 9-bit difference, a square stage and a carry-save tree, and is added into the
// accumulator. The last item of a slot is compared with the query's threshold in the same cycle.
module pfs_lane_distance
  import pfs_pkg::*;
#(
  parameter int DSQ_LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic item_valid,
  input  logic item_first,
  input  logic item_last,
  input  logic [SLOT_W-1:0] item_slot,
  input  logic item_query,
  input  logic item_bank,
  input  logic [$clog2(128 / DSQ_LANES)-1:0] item_index,
  input  logic [1:0][127:0] bank_data,
  input  logic [1:0][DIMS*8-1:0] query_vector,
  output logic next_query,
  input  logic [THR_W-1:0] threshold,
  output logic score_valid,
  output logic [SLOT_W-1:0] score_slot,
  output logic score_query,
  output logic [DIST_W-1:0] score_distance,
  output logic score_pass,
  output logic busy
);

  localparam int ITEMS = 128 / DSQ_LANES;
  localparam int ITEM_W = 8 * DSQ_LANES;
  localparam int TREE_W = 20;

  typedef struct packed {
    logic first;
    logic last;
    logic [SLOT_W-1:0] slot;
    logic query;
  } tag_t;

  // Rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int rows;
    rows = DSQ_LANES;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [5:2] stage_valid;
  tag_t [5:2] stage_tag;
  tag_t item_tag;

  assign item_tag.first = item_first;
  assign item_tag.last = item_last;
  assign item_tag.slot = item_slot;
  assign item_tag.query = item_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:2], item_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[4:2], item_tag};
  end

  // Query item, beside the bank data register
  logic qword_clk;
  logic [DIMS*8-1:0] item_vector;
  logic [ITEM_W-1:0] qword;
  logic s2_bank;
  logic s2_part;

  assign item_vector = query_vector[item_query];

  pfs_clock_gate u_qword_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(item_valid),
    .scan_en(scan_en),
    .gated_clk(qword_clk)
  );

  always_ff @(posedge qword_clk) begin
    qword <= item_vector[ITEM_W * item_index +: ITEM_W];
    s2_bank <= item_bank;
    s2_part <= ITEMS == 16 && item_index[0];
  end

  // Difference magnitude
  logic [127:0] bank_word;
  logic [ITEM_W-1:0] row_item;
  logic magnitude_clk;
  logic [DSQ_LANES-1:0][7:0] magnitude;

  assign bank_word = bank_data[s2_bank];
  assign row_item = bank_word[ITEM_W * s2_part +: ITEM_W];

  pfs_clock_gate u_magnitude_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .gated_clk(magnitude_clk)
  );

  for (genvar lane = 0; lane < DSQ_LANES; lane++) begin : g_difference
    logic signed [8:0] difference;

    assign difference = 9'(signed'(row_item[8 * lane +: 8])) - 9'(signed'(qword[8 * lane +: 8]));

    always_ff @(posedge magnitude_clk) begin
      magnitude[lane] <= difference[8] ? 8'(-difference) : difference[7:0];
    end
  end

  // Square
  logic square_clk;
  logic [DSQ_LANES-1:0][15:0] square;

  pfs_clock_gate u_square_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage_valid[3]),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int lane = 0; lane < DSQ_LANES; lane++) begin
      square[lane] <= magnitude[lane] * magnitude[lane];
    end
  end

  // Carry-save tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [ROWS-1:0][TREE_W-1:0] rows;

    if (level == 0) begin : g_input
      for (genvar lane = 0; lane < DSQ_LANES; lane++) begin : g_lane
        assign rows[lane] = TREE_W'(square[lane]);
      end
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [TREE_W-1:0] a;
        logic [TREE_W-1:0] b;
        logic [TREE_W-1:0] c;

        assign a = g_level[level - 1].rows[3 * group];
        assign b = g_level[level - 1].rows[3 * group + 1];
        assign c = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = a ^ b ^ c;
        assign rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar left = 0; left < ABOVE % 3; left++) begin : g_left
        assign rows[2 * GROUPS + left] = g_level[level - 1].rows[3 * GROUPS + left];
      end
    end
  end

  logic tree_clk;
  logic [TREE_W-1:0] tree_sum;
  logic [TREE_W-1:0] tree_carry;

  pfs_clock_gate u_tree_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage_valid[4]),
    .scan_en(scan_en),
    .gated_clk(tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= g_level[LEVELS].rows[0];
    tree_carry <= g_level[LEVELS].rows[1];
  end

  // Accumulate and compare
  localparam int CMP_W = THR_W + 2;

  logic accumulator_clk;
  logic [DIST_W-1:0] accumulator;
  logic [DIST_W-1:0] base;
  logic [CMP_W-1:0] term_threshold;
  logic [CMP_W-1:0] term_base;
  logic [CMP_W-1:0] term_sum;
  logic [CMP_W-1:0] term_carry;
  logic [CMP_W-1:0] first_sum;
  logic [CMP_W-1:0] first_carry;
  logic [CMP_W-1:0] second_sum;
  logic [CMP_W-1:0] second_carry;
  logic [CMP_W-1:0] margin;

  logic [DIST_W-1:0] sum_wide;
  logic [DIST_W-1:0] carry_wide;
  logic [DIST_W-1:0] total_sum;
  logic [DIST_W-1:0] total_carry;

  // One 3:2 step ahead of the adder keeps the distance to a single carry chain
  assign base = stage_tag[5].first ? '0 : accumulator;
  assign sum_wide = DIST_W'(tree_sum);
  assign carry_wide = DIST_W'(tree_carry);
  assign total_sum = base ^ sum_wide ^ carry_wide;
  assign total_carry = DIST_W'({(base & sum_wide) | (base & carry_wide) | (sum_wide & carry_wide), 1'b0});
  assign score_distance = total_sum + total_carry;

  pfs_clock_gate u_accumulator_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage_valid[5]),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= score_distance;
  end

  // The compare works on threshold - (base + sum + carry) in carry-save form and needs only the sign
  // of one adder, which runs beside the distance sum. Each ones' complement needs a +1, and the three
  // of them fill the free low bits of the two shifted carries and the adder's carry-in.
  assign term_threshold = CMP_W'(threshold);
  assign term_base = ~CMP_W'(base);
  assign term_sum = ~CMP_W'(tree_sum);
  assign term_carry = ~CMP_W'(tree_carry);
  assign first_sum = term_threshold ^ term_base ^ term_sum;
  assign first_carry = CMP_W'({(term_threshold & term_base) | (term_threshold & term_sum) | (term_base & term_sum), 1'b1});
  assign second_sum = first_sum ^ first_carry ^ term_carry;
  assign second_carry = CMP_W'({(first_sum & first_carry) | (first_sum & term_carry) | (first_carry & term_carry), 1'b1});
  assign margin = second_sum + second_carry + 1'b1;

  assign score_valid = stage_valid[5] && stage_tag[5].last;
  assign score_slot = stage_tag[5].slot;
  assign score_query = stage_tag[5].query;
  assign score_pass = !margin[CMP_W-1];

  assign next_query = stage_tag[4].query;
  assign busy = item_valid || stage_valid != '0;

endmodule
