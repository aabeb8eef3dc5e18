module cnr_reduce #(
  parameter int TERM_W = 6,
  parameter int CENTER_W = 1,
  parameter int SUM_W = 11
) (
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,
  input  logic                                          advance,
  input  logic [cnr_pkg::NUM_CANDIDATES-1:0][TERM_W-1:0] terms,
  input  logic                                          terms_valid,
  input  logic [CENTER_W-1:0]                           center,
  input  logic                                          center_valid,
  output logic [SUM_W-1:0]                              sum,
  output logic                                          valid_out
);

  localparam int CANDIDATES = cnr_pkg::NUM_CANDIDATES;
  localparam int DELAY = cnr_pkg::LANE_STAGES;
  localparam int SCALED_W = CENTER_W + 6;
  localparam int ROWS = CANDIDATES + 1;

  // carry-save levels ahead of the first register, the rest ahead of the second
  localparam int FIRST_LEVELS = 4;

  typedef logic [ROWS-1:0][SUM_W-1:0] rows_t;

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

  localparam int FIRST_ROWS = count_after(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to_two(FIRST_ROWS);

  // center delay to lane output time, scaled by 63 in its last step
  logic [DELAY-1:1] delay_valid;
  logic [CENTER_W-1:0] delayed_center;
  logic [SCALED_W-1:0] center_scaled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[DELAY-2:1], center_valid};
    end
  end

  for (genvar step = 1; step < DELAY; step++) begin : gen_delay
    logic step_clk;
    logic step_enable;
    logic [CENTER_W-1:0] source;
    logic [CENTER_W-1:0] held;

    if (step == 1) begin : gen_first
      assign step_enable = advance & center_valid;
      assign source = center;
    end else begin : gen_later
      assign step_enable = advance & delay_valid[step - 1];
      assign source = gen_delay[step - 1].held;
    end

    cnr_clock_gate u_gate (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .enable(step_enable),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      held <= source;
    end
  end

  assign delayed_center = gen_delay[DELAY - 1].held;

  logic scale_clk;

  cnr_clock_gate u_scale_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & delay_valid[DELAY - 1]),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    center_scaled <= (SCALED_W'(delayed_center) << 6) - SCALED_W'(delayed_center);
  end

  // first carry-save levels
  rows_t first_rows[FIRST_LEVELS + 1];

  always_comb begin
    first_rows[0] = '0;
    for (int term = 0; term < CANDIDATES; term++) begin
      first_rows[0][term] = SUM_W'(terms[term]);
    end
    first_rows[0][CANDIDATES] = SUM_W'(center_scaled);
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_rows[level + 1] = compress(first_rows[level], count_after(ROWS, level));
    end
  end

  // valid chain
  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      valid_out <= 1'b0;
    end else if (advance) begin
      stage1_valid <= terms_valid;
      stage2_valid <= stage1_valid;
      valid_out <= stage2_valid;
    end
  end

  // stage 1
  logic stage1_clk;
  logic [FIRST_ROWS-1:0][SUM_W-1:0] stage1_rows;

  cnr_clock_gate u_stage1_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & terms_valid),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int row = 0; row < FIRST_ROWS; row++) begin
      stage1_rows[row] <= first_rows[FIRST_LEVELS][row];
    end
  end

  // remaining carry-save levels
  rows_t second_rows[SECOND_LEVELS + 1];

  always_comb begin
    second_rows[0] = '0;
    for (int row = 0; row < FIRST_ROWS; row++) begin
      second_rows[0][row] = stage1_rows[row];
    end
    for (int level = 0; level < SECOND_LEVELS; level++) begin
      second_rows[level + 1] = compress(second_rows[level], count_after(FIRST_ROWS, level));
    end
  end

  // stage 2
  logic stage2_clk;
  logic [SUM_W-1:0] stage2_sum;
  logic [SUM_W-1:0] stage2_carry;

  cnr_clock_gate u_stage2_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & stage1_valid),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_sum <= second_rows[SECOND_LEVELS][0];
    stage2_carry <= second_rows[SECOND_LEVELS][1];
  end

  // stage 3: carry-propagate add
  logic stage3_clk;

  cnr_clock_gate u_stage3_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & stage2_valid),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    sum <= stage2_sum + stage2_carry;
  end

endmodule
