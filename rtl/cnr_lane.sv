module cnr_lane (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic                              advance,
  input  logic                              valid_in,
  input  logic [8:0][cnr_pkg::SAMPLE_W-1:0] center_patch,
  input  logic [8:0][cnr_pkg::SAMPLE_W-1:0] candidate_patch,
  input  logic [cnr_pkg::SAMPLE_W-1:0]      candidate_cb,
  input  logic [cnr_pkg::SAMPLE_W-1:0]      candidate_cr,
  input  logic [cnr_pkg::SHIFT_W-1:0]       shift,
  input  logic [cnr_pkg::TABLE_W-1:0]       table_weights,
  output logic                              valid_out,
  output logic [cnr_pkg::WEIGHT_W-1:0]      weight,
  output logic [cnr_pkg::PRODUCT_W-1:0]     product_cb,
  output logic [cnr_pkg::PRODUCT_W-1:0]     product_cr
);

  localparam int SAMPLE_W = cnr_pkg::SAMPLE_W;
  localparam int WEIGHT_W = cnr_pkg::WEIGHT_W;
  localparam int DISTANCE_W = cnr_pkg::DISTANCE_W;
  localparam int PRODUCT_W = cnr_pkg::PRODUCT_W;
  localparam int INDEX_W = $clog2(cnr_pkg::TABLE_ENTRIES);
  localparam int TERMS = 9;
  localparam int SQUARE_W = 7;
  localparam int TRIPLE_W = SAMPLE_W + 2;
  localparam int DIGITS = WEIGHT_W / 2;
  localparam int ROW_W = PRODUCT_W;

  typedef logic [TERMS-1:0][ROW_W-1:0] rows_t;

  function automatic int compressed_count(int count);
    return count > 2 ? 2 * (count / 3) + count % 3 : count;
  endfunction

  function automatic int count_after(int count, int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      result = compressed_count(result);
    end
    return result;
  endfunction

  function automatic int levels_to_two(int count);
    int levels;
    levels = 0;
    while (count_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // one level of 3:2 carry-save compression over the first count rows
  function automatic rows_t compress(rows_t rows, int count);
    rows_t result;
    int groups;
    result = '0;
    groups = count / 3;
    for (int group = 0; group < groups; group++) begin
      result[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      result[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                             | (rows[3 * group] & rows[3 * group + 2])
                             | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end
    for (int row = 3 * groups; row < count; row++) begin
      result[row - groups] = rows[row];
    end
    return result;
  endfunction

  // m * m >> 2 for magnitudes below 23, 127 above
  function automatic logic [SQUARE_W-1:0] saturated_square(logic [4:0] magnitude);
    case (magnitude)
      5'd0: return 7'd0;
      5'd1: return 7'd0;
      5'd2: return 7'd1;
      5'd3: return 7'd2;
      5'd4: return 7'd4;
      5'd5: return 7'd6;
      5'd6: return 7'd9;
      5'd7: return 7'd12;
      5'd8: return 7'd16;
      5'd9: return 7'd20;
      5'd10: return 7'd25;
      5'd11: return 7'd30;
      5'd12: return 7'd36;
      5'd13: return 7'd42;
      5'd14: return 7'd49;
      5'd15: return 7'd56;
      5'd16: return 7'd64;
      5'd17: return 7'd72;
      5'd18: return 7'd81;
      5'd19: return 7'd90;
      5'd20: return 7'd100;
      5'd21: return 7'd110;
      5'd22: return 7'd121;
      default: return 7'd127;
    endcase
  endfunction

  // chroma times one weight digit, selected by the digit's one-hot code
  function automatic logic [ROW_W-1:0] multiple(logic [2:0] select, logic [SAMPLE_W-1:0] chroma, logic [TRIPLE_W-1:0] triple);
    return (select[0] ? ROW_W'(chroma) : '0)
         | (select[1] ? ROW_W'(chroma) << 1 : '0)
         | (select[2] ? ROW_W'(triple) : '0);
  endfunction

  // valid chain
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      valid_out <= 1'b0;
    end else if (advance) begin
      stage1_valid <= valid_in;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      valid_out <= stage3_valid;
    end
  end

  // saturating squares of the luma differences
  logic [TERMS-1:0][SQUARE_W-1:0] square;

  for (genvar term = 0; term < TERMS; term++) begin : gen_square
    logic [SAMPLE_W:0] difference;
    logic [5:0] magnitude;
    logic out_of_range;

    assign difference = {1'b0, center_patch[term]} - {1'b0, candidate_patch[term]};
    assign out_of_range = ~(&difference[SAMPLE_W:5] | ~|difference[SAMPLE_W:5]);
    assign magnitude = (difference[5:0] ^ {6{difference[SAMPLE_W]}}) + 6'(difference[SAMPLE_W]);
    assign square[term] = out_of_range | magnitude[5] ? {SQUARE_W{1'b1}} : saturated_square(magnitude[4:0]);
  end

  // stage 1: squares
  logic stage1_clk;
  logic [TERMS-1:0][SQUARE_W-1:0] stage1_square;
  logic [SAMPLE_W-1:0] stage1_cb;
  logic [SAMPLE_W-1:0] stage1_cr;

  cnr_clock_gate u_stage1_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & valid_in),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_square <= square;
    stage1_cb <= candidate_cb;
    stage1_cr <= candidate_cr;
  end

  // distance, carry-save tree then carry-propagate add
  localparam int DISTANCE_LEVELS = levels_to_two(TERMS);

  rows_t distance_rows[DISTANCE_LEVELS + 1];
  logic [DISTANCE_W-1:0] distance;

  always_comb begin
    distance_rows[0] = '0;
    for (int term = 0; term < TERMS; term++) begin
      distance_rows[0][term] = ROW_W'(stage1_square[term]);
    end
    for (int level = 0; level < DISTANCE_LEVELS; level++) begin
      distance_rows[level + 1] = compress(distance_rows[level], count_after(TERMS, level));
    end
  end

  assign distance = DISTANCE_W'(distance_rows[DISTANCE_LEVELS][0] + distance_rows[DISTANCE_LEVELS][1]);

  // stage 2: distance
  logic stage2_clk;
  logic [DISTANCE_W-1:0] stage2_distance;
  logic [SAMPLE_W-1:0] stage2_cb;
  logic [SAMPLE_W-1:0] stage2_cr;

  cnr_clock_gate u_stage2_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & stage1_valid),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_distance <= distance;
    stage2_cb <= stage1_cb;
    stage2_cr <= stage1_cr;
  end

  // shift, cap and table lookup
  // shift and table_weights are read two advances after the window output without a delayed copy. The window
  // replaces them only when a stripe's first center enters it, and no center of the previous stripe is then in flight.
  logic [DISTANCE_W-1:0] shifted;
  logic [INDEX_W-1:0] index;
  logic [WEIGHT_W-1:0] looked_up;

  assign shifted = stage2_distance >> shift;
  assign index = |shifted[DISTANCE_W-1:INDEX_W] ? {INDEX_W{1'b1}} : shifted[INDEX_W-1:0];
  assign looked_up = table_weights[index * WEIGHT_W +: WEIGHT_W];

  // stage 3: weight digits, chroma and three times chroma
  logic stage3_clk;
  logic [DIGITS-1:0][2:0] stage3_select;
  logic [SAMPLE_W-1:0] stage3_cb;
  logic [SAMPLE_W-1:0] stage3_cr;
  logic [TRIPLE_W-1:0] stage3_cb_triple;
  logic [TRIPLE_W-1:0] stage3_cr_triple;

  cnr_clock_gate u_stage3_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & stage2_valid),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      stage3_select[digit] <= {looked_up[2 * digit +: 2] == 2'd3, looked_up[2 * digit +: 2] == 2'd2, looked_up[2 * digit +: 2] == 2'd1};
    end
    stage3_cb <= stage2_cb;
    stage3_cr <= stage2_cr;
    stage3_cb_triple <= TRIPLE_W'(stage2_cb) + (TRIPLE_W'(stage2_cb) << 1);
    stage3_cr_triple <= TRIPLE_W'(stage2_cr) + (TRIPLE_W'(stage2_cr) << 1);
  end

  // radix-4 products, one row per weight digit
  logic [DIGITS-1:0][ROW_W-1:0] cb_multiples;
  logic [DIGITS-1:0][ROW_W-1:0] cr_multiples;
  logic [DIGITS-1:0][1:0] digits;
  rows_t cb_rows;
  rows_t cr_rows;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    assign cb_multiples[digit] = multiple(stage3_select[digit], stage3_cb, stage3_cb_triple) << (2 * digit);
    assign cr_multiples[digit] = multiple(stage3_select[digit], stage3_cr, stage3_cr_triple) << (2 * digit);
    assign digits[digit] = {stage3_select[digit][2] | stage3_select[digit][1], stage3_select[digit][2] | stage3_select[digit][0]};
  end

  always_comb begin
    cb_rows = '0;
    cr_rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      cb_rows[digit] = cb_multiples[digit];
      cr_rows[digit] = cr_multiples[digit];
    end
    cb_rows = compress(cb_rows, DIGITS);
    cr_rows = compress(cr_rows, DIGITS);
  end

  // stage 4: weight and products
  logic stage4_clk;

  cnr_clock_gate u_stage4_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & stage3_valid),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    weight <= digits;
    product_cb <= cb_rows[0] + cb_rows[1];
    product_cr <= cr_rows[0] + cr_rows[1];
  end

endmodule
