module cnr_divider (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             advance,
  input  logic                             valid_in,
  input  logic [cnr_pkg::CHROMA_SUM_W-1:0] sum,
  input  logic [cnr_pkg::WEIGHT_SUM_W-1:0] weight_sum,
  output logic [cnr_pkg::SAMPLE_W-1:0]     quotient,
  output logic                             valid_out
);

  localparam int STAGES = cnr_pkg::DIVIDER_STAGES;
  localparam int DIVIDEND_W = cnr_pkg::CHROMA_SUM_W;
  localparam int DIVISOR_W = cnr_pkg::WEIGHT_SUM_W;
  localparam int QUOTIENT_W = cnr_pkg::SAMPLE_W;
  localparam int DIGIT_W = 2;
  localparam int WINDOW_W = DIVISOR_W + DIGIT_W;

  // one radix-4 step: the window is below 4 * divisor, the three multiples are tried at once
  function automatic logic [DIGIT_W+WINDOW_W-1:0] divide_step(logic [WINDOW_W-1:0] window, logic [DIVISOR_W-1:0] divisor,
                                                              logic [WINDOW_W-1:0] triple, bit first);
    logic [WINDOW_W:0] less_one;
    logic [WINDOW_W:0] less_two;
    logic [WINDOW_W:0] less_three;
    less_one = {1'b0, window} - (WINDOW_W + 1)'(divisor);
    less_two = {1'b0, window} - ((WINDOW_W + 1)'(divisor) << 1);
    // the first stage has no registered triple yet, so it subtracts both multiples directly
    if (first) begin
      less_three = {1'b0, window} - (WINDOW_W + 1)'(divisor) - ((WINDOW_W + 1)'(divisor) << 1);
    end else begin
      less_three = {1'b0, window} - (WINDOW_W + 1)'(triple);
    end
    if (!less_three[WINDOW_W]) begin
      return {2'd3, less_three[WINDOW_W-1:0]};
    end else if (!less_two[WINDOW_W]) begin
      return {2'd2, less_two[WINDOW_W-1:0]};
    end else if (!less_one[WINDOW_W]) begin
      return {2'd1, less_one[WINDOW_W-1:0]};
    end
    return {2'd0, window};
  endfunction

  // bit k - 1 set when remainder + divisor div 2 reaches k times the divisor
  function automatic logic [3:0] round_step(logic [WINDOW_W-1:0] remainder, logic [DIVISOR_W-1:0] divisor, logic [WINDOW_W-1:0] triple);
    logic [WINDOW_W+1:0] extended;
    logic [WINDOW_W+1:0] half;
    logic [WINDOW_W+1:0] multiple;
    logic [WINDOW_W+1:0] difference;
    logic [3:0] reached;
    extended = (WINDOW_W + 2)'(remainder);
    half = (WINDOW_W + 2)'(divisor >> 1);
    for (int k = 1; k <= 4; k++) begin
      case (k)
        1: multiple = (WINDOW_W + 2)'(divisor);
        2: multiple = (WINDOW_W + 2)'(divisor) << 1;
        3: multiple = (WINDOW_W + 2)'(triple);
        default: multiple = (WINDOW_W + 2)'(divisor) << 2;
      endcase
      difference = extended + half - multiple;
      reached[k - 1] = ~difference[WINDOW_W + 1];
    end
    return reached;
  endfunction

  // valid chain
  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:1], valid_in};
    end
  end

  assign valid_out = stage_valid[STAGES];

  // stages 1 to STAGES - 1 divide sum by weight_sum, two quotient bits each
  for (genvar stage = 1; stage < STAGES; stage++) begin : gen_stage
    localparam int POSITION = QUOTIENT_W - DIGIT_W * stage;
    localparam int REMAINDER_W = DIVISOR_W + POSITION;

    logic stage_clk;
    logic stage_enable;
    logic [WINDOW_W-1:0] window;
    logic [POSITION-1:0] remainder_low;
    logic [DIVISOR_W-1:0] divisor;
    logic [WINDOW_W-1:0] triple;
    logic [QUOTIENT_W-1:0] quotient_in;
    logic [DIGIT_W+WINDOW_W-1:0] step;

    logic [REMAINDER_W-1:0] remainder;
    logic [DIVISOR_W-1:0] divisor_held;
    logic [WINDOW_W-1:0] triple_held;
    logic [QUOTIENT_W-1:0] quotient_bits;

    if (stage == 1) begin : gen_first
      assign stage_enable = advance & valid_in;
      assign window = sum[DIVIDEND_W-1:POSITION];
      assign remainder_low = sum[POSITION-1:0];
      assign divisor = weight_sum;
      assign triple = WINDOW_W'(weight_sum) + (WINDOW_W'(weight_sum) << 1);
      assign quotient_in = '0;
    end else begin : gen_later
      assign stage_enable = advance & stage_valid[stage - 1];
      assign window = gen_stage[stage - 1].remainder[REMAINDER_W+DIGIT_W-1:POSITION];
      assign remainder_low = gen_stage[stage - 1].remainder[POSITION-1:0];
      assign divisor = gen_stage[stage - 1].divisor_held;
      assign triple = gen_stage[stage - 1].triple_held;
      assign quotient_in = gen_stage[stage - 1].quotient_bits;
    end

    assign step = divide_step(window, divisor, triple, stage == 1);

    cnr_clock_gate u_gate (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .enable(stage_enable),
      .gated_clk(stage_clk)
    );

    // the remainder is now below divisor << POSITION
    always_ff @(posedge stage_clk) begin
      remainder <= {step[DIVISOR_W-1:0], remainder_low};
      divisor_held <= divisor;
      triple_held <= triple;
      quotient_bits <= quotient_in | (QUOTIENT_W'(step[DIGIT_W+WINDOW_W-1:WINDOW_W]) << POSITION);
    end
  end

  // last stage: (2 sum + w) div 2w equals (sum + w div 2) div w, so the last digit is
  // (remainder + w div 2) div w, which reaches 4 and then carries into the upper bits
  localparam int LAST = STAGES - 1;

  logic last_clk;
  logic [WINDOW_W-1:0] last_remainder;
  logic [DIVISOR_W-1:0] last_divisor;
  logic [WINDOW_W-1:0] last_triple;
  logic [QUOTIENT_W-DIGIT_W-1:0] upper;
  logic [QUOTIENT_W-DIGIT_W-1:0] upper_next;
  logic [3:0] reached;
  logic [QUOTIENT_W-1:0] rounded;

  assign last_remainder = gen_stage[LAST].remainder;
  assign last_divisor = gen_stage[LAST].divisor_held;
  assign last_triple = gen_stage[LAST].triple_held;
  assign upper = gen_stage[LAST].quotient_bits[QUOTIENT_W-1:DIGIT_W];
  assign upper_next = upper + 1'b1;
  assign reached = round_step(last_remainder, last_divisor, last_triple);

  always_comb begin
    if (reached[3]) begin
      rounded = {upper_next, 2'd0};
    end else begin
      rounded = {upper, reached[1], reached[2] | (reached[0] & ~reached[1])};
    end
  end

  cnr_clock_gate u_last_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & stage_valid[LAST]),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    quotient <= rounded;
  end

endmodule
