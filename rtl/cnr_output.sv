module cnr_output (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         valid_in,
  input  logic [cnr_pkg::SAMPLE_W-1:0] cb,
  input  logic [cnr_pkg::SAMPLE_W-1:0] cr,
  input  logic                         window_valid,
  input  logic [cnr_pkg::SAMPLE_W-1:0] window_y,
  input  logic                         window_stripe_first,
  input  logic                         window_row_end,
  input  logic                         window_stripe_last,
  input  logic                         window_error,
  output logic [31:0]                  m_axis_tdata,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic                         m_axis_tlast,
  output logic [1:0]                   m_axis_tuser,
  output logic                         advance
);

  localparam int DELAY = cnr_pkg::DATAPATH_STAGES;
  localparam int SAMPLE_W = cnr_pkg::SAMPLE_W;
  localparam int PIXEL_W = cnr_pkg::PIXEL_W;

  typedef struct packed {
    logic [SAMPLE_W-1:0] y;
    logic stripe_first;
    logic row_end;
    logic stripe_error;
  } sideband_t;

  typedef struct packed {
    logic [PIXEL_W-1:0] pixel;
    logic last;
    logic [1:0] user;
  } beat_t;

  // sideband delay to divider output time
  logic [DELAY:1] delay_valid;
  sideband_t window_sideband;

  assign window_sideband = {window_y, window_stripe_first, window_row_end, window_stripe_last & window_error};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[DELAY-1:1], window_valid};
    end
  end

  for (genvar step = 1; step <= DELAY; step++) begin : gen_delay
    logic step_clk;
    logic step_enable;
    sideband_t source;
    sideband_t held;

    if (step == 1) begin : gen_first
      assign step_enable = advance & window_valid;
      assign source = window_sideband;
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

  // final beat
  sideband_t final_sideband;
  beat_t final_beat;
  logic final_valid;

  assign final_sideband = gen_delay[DELAY].held;
  assign final_valid = valid_in & delay_valid[DELAY];
  assign final_beat = {cr, cb, final_sideband.y, final_sideband.row_end, final_sideband.stripe_error, final_sideband.stripe_first};

  // two-entry skid, head entry drives the port
  logic head_valid;
  logic tail_valid;
  beat_t head;
  beat_t tail;
  logic push;
  logic pop;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic head_load;
  logic tail_load;

  assign push = advance & final_valid;
  assign pop = m_axis_tvalid & m_axis_tready;
  assign occupancy = {head_valid & tail_valid, head_valid ^ tail_valid};
  assign occupancy_next = occupancy + 2'(push) - 2'(pop);

  // the head takes the tail when it drains, otherwise the new beat when it is empty or draining
  assign head_load = (pop & tail_valid) | (push & (~head_valid | pop));
  assign tail_load = push & head_valid & (pop == tail_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      head_valid <= occupancy_next != 2'd0;
      tail_valid <= occupancy_next == 2'd2;
      advance <= occupancy_next <= 2'd1;
    end
  end

  logic head_clk;
  logic tail_clk;

  cnr_clock_gate u_head_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(head_load),
    .gated_clk(head_clk)
  );

  cnr_clock_gate u_tail_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(tail_load),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n) begin
      head <= '0;
    end else begin
      head <= tail_valid ? tail : final_beat;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!reset_n) begin
      tail <= '0;
    end else begin
      tail <= final_beat;
    end
  end

  // port
  assign m_axis_tdata = {2'b00, head.pixel};
  assign m_axis_tvalid = head_valid & reset_n;
  assign m_axis_tlast = head.last;
  assign m_axis_tuser = head.user;

endmodule
