module esfahan_cnr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  import cnr_pkg::*;

  localparam int N = NUM_CANDIDATES;

  logic reset_n;
  logic advance;

  // column record
  logic                                 column_shift;
  logic [PIXEL_W-1:0]                   column_pixel;
  logic [WORD_W-1:0]                    column_word;
  logic [1:0]                           column_sel;
  logic                                 column_last_word;
  logic [2:0]                           column_bank;
  logic                                 column_write;
  logic [WINDOW_ROWS-1:0][ROWSEL_W-1:0] column_rowsel;
  logic                                 column_first;
  logic                                 column_last;
  logic                                 column_output;
  logic                                 column_stripe_first;
  logic                                 column_stripe_last;
  logic                                 column_error;
  logic [SHIFT_W-1:0]                   snapshot_shift;
  logic [TABLE_W-1:0]                   snapshot_table;

  logic [BANKS-1:0][PIXEL_W-1:0] bank_sample;

  // window output stage
  logic                                   window_valid;
  logic [6:0][6:0][SAMPLE_W-1:0]          window_luma;
  logic [4:0][4:0][SAMPLE_W-1:0]          window_cb;
  logic [4:0][4:0][SAMPLE_W-1:0]          window_cr;
  logic                                   window_stripe_first;
  logic                                   window_row_end;
  logic                                   window_stripe_last;
  logic                                   window_error;
  logic [SHIFT_W-1:0]                     active_shift;
  logic [TABLE_W-1:0]                     active_table;

  // lane outputs
  logic [N-1:0]                 lane_valid;
  logic [N-1:0][WEIGHT_W-1:0]   lane_weight;
  logic [N-1:0][PRODUCT_W-1:0]  lane_product_cb;
  logic [N-1:0][PRODUCT_W-1:0]  lane_product_cr;

  logic [8:0][SAMPLE_W-1:0] center_patch;

  // sums and quotients
  logic                    weight_sum_valid;
  logic                    cb_sum_valid;
  logic                    cr_sum_valid;
  logic [WEIGHT_SUM_W-1:0] weight_sum;
  logic [CHROMA_SUM_W-1:0] cb_sum;
  logic [CHROMA_SUM_W-1:0] cr_sum;
  logic                    cb_quotient_valid;
  logic                    cr_quotient_valid;
  logic [SAMPLE_W-1:0]     cb_quotient;
  logic [SAMPLE_W-1:0]     cr_quotient;

  // chains are stitched after synthesis
  assign scan_out = '0;

  cnr_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  cnr_input u_input (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .column_shift        (column_shift),
    .column_pixel        (column_pixel),
    .column_word         (column_word),
    .column_sel          (column_sel),
    .column_last_word    (column_last_word),
    .column_bank         (column_bank),
    .column_write        (column_write),
    .column_rowsel       (column_rowsel),
    .column_first        (column_first),
    .column_last         (column_last),
    .column_output       (column_output),
    .column_stripe_first (column_stripe_first),
    .column_stripe_last  (column_stripe_last),
    .column_error        (column_error),
    .snapshot_shift      (snapshot_shift),
    .snapshot_table      (snapshot_table)
  );

  cnr_line_buffer u_line_buffer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .column_shift     (column_shift),
    .column_word      (column_word),
    .column_sel       (column_sel),
    .column_last_word (column_last_word),
    .column_bank      (column_bank),
    .column_write     (column_write),
    .column_pixel     (column_pixel),
    .bank_sample      (bank_sample)
  );

  cnr_window u_window (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .column_shift        (column_shift),
    .column_pixel        (column_pixel),
    .bank_sample         (bank_sample),
    .column_rowsel       (column_rowsel),
    .column_first        (column_first),
    .column_last         (column_last),
    .column_output       (column_output),
    .column_stripe_first (column_stripe_first),
    .column_stripe_last  (column_stripe_last),
    .column_error        (column_error),
    .snapshot_shift      (snapshot_shift),
    .snapshot_table      (snapshot_table),
    .window_valid        (window_valid),
    .window_luma         (window_luma),
    .window_cb           (window_cb),
    .window_cr           (window_cr),
    .window_stripe_first (window_stripe_first),
    .window_row_end      (window_row_end),
    .window_stripe_last  (window_stripe_last),
    .window_error        (window_error),
    .active_shift        (active_shift),
    .active_table        (active_table)
  );

  // centre patch, shared by every lane
  for (genvar i = 0; i < 9; i++) begin : gen_center
    assign center_patch[i] = window_luma[2 + i / 3][2 + i % 3];
  end

  // candidate lanes, ordered by ring
  for (genvar k = 0; k < N; k++) begin : gen_lane
    localparam int DX = candidate_dx(k);
    localparam int DY = candidate_dy(k);

    logic [8:0][SAMPLE_W-1:0] candidate_patch;

    for (genvar i = 0; i < 9; i++) begin : gen_tap
      assign candidate_patch[i] = window_luma[3 + DY + i / 3 - 1][3 + DX + i % 3 - 1];
    end

    cnr_lane u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .advance         (advance),
      .valid_in        (window_valid),
      .center_patch    (center_patch),
      .candidate_patch (candidate_patch),
      .candidate_cb    (window_cb[2 + DY][2 + DX]),
      .candidate_cr    (window_cr[2 + DY][2 + DX]),
      .shift           (active_shift),
      .table_weights   (active_table),
      .valid_out       (lane_valid[k]),
      .weight          (lane_weight[k]),
      .product_cb      (lane_product_cb[k]),
      .product_cr      (lane_product_cr[k])
    );
  end

  // reduction trees
  cnr_reduce #(
    .TERM_W   (WEIGHT_W),
    .CENTER_W (1),
    .SUM_W    (WEIGHT_SUM_W)
  ) u_reduce_weight (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .terms_valid  (lane_valid[0]),
    .terms        (lane_weight),
    .center_valid (window_valid),
    .center       (1'b1),
    .valid_out    (weight_sum_valid),
    .sum          (weight_sum)
  );

  cnr_reduce #(
    .TERM_W   (PRODUCT_W),
    .CENTER_W (SAMPLE_W),
    .SUM_W    (CHROMA_SUM_W)
  ) u_reduce_cb (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .terms_valid  (lane_valid[0]),
    .terms        (lane_product_cb),
    .center_valid (window_valid),
    .center       (window_cb[2][2]),
    .valid_out    (cb_sum_valid),
    .sum          (cb_sum)
  );

  cnr_reduce #(
    .TERM_W   (PRODUCT_W),
    .CENTER_W (SAMPLE_W),
    .SUM_W    (CHROMA_SUM_W)
  ) u_reduce_cr (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .terms_valid  (lane_valid[0]),
    .terms        (lane_product_cr),
    .center_valid (window_valid),
    .center       (window_cr[2][2]),
    .valid_out    (cr_sum_valid),
    .sum          (cr_sum)
  );

  // dividers
  cnr_divider u_divider_cb (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .valid_in   (cb_sum_valid),
    .sum        (cb_sum),
    .weight_sum (weight_sum),
    .valid_out  (cb_quotient_valid),
    .quotient   (cb_quotient)
  );

  cnr_divider u_divider_cr (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .valid_in   (cr_sum_valid),
    .sum        (cr_sum),
    .weight_sum (weight_sum),
    .valid_out  (cr_quotient_valid),
    .quotient   (cr_quotient)
  );

  cnr_output u_output (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .valid_in            (cb_quotient_valid),
    .cb                  (cb_quotient),
    .cr                  (cr_quotient),
    .window_valid        (window_valid),
    .window_y            (window_luma[3][3]),
    .window_stripe_first (window_stripe_first),
    .window_row_end      (window_row_end),
    .window_stripe_last  (window_stripe_last),
    .window_error        (window_error),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .advance             (advance)
  );

endmodule
