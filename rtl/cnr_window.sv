module cnr_window
  import cnr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   advance,
  input  logic                                   column_shift,
  input  logic [PIXEL_W-1:0]                     column_pixel,
  input  logic [BANKS-1:0][PIXEL_W-1:0]          bank_sample,
  input  logic [WINDOW_ROWS-1:0][ROWSEL_W-1:0]   column_rowsel,
  input  logic                                   column_first,
  input  logic                                   column_last,
  input  logic                                   column_output,
  input  logic                                   column_stripe_first,
  input  logic                                   column_stripe_last,
  input  logic                                   column_error,
  input  logic [SHIFT_W-1:0]                     snapshot_shift,
  input  logic [TABLE_W-1:0]                     snapshot_table,
  output logic                                   window_valid,
  output logic [6:0][6:0][SAMPLE_W-1:0]          window_luma,
  output logic [4:0][4:0][SAMPLE_W-1:0]          window_cb,
  output logic [4:0][4:0][SAMPLE_W-1:0]          window_cr,
  output logic                                   window_stripe_first,
  output logic                                   window_row_end,
  output logic                                   window_stripe_last,
  output logic                                   window_error,
  output logic [SHIFT_W-1:0]                     active_shift,
  output logic [TABLE_W-1:0]                     active_table
);

  localparam int COLUMNS = 7;
  localparam int CHROMA_ROWS = 5;
  localparam int CENTER = 3;

  typedef logic [WINDOW_ROWS-1:0][SAMPLE_W-1:0]   luma_column_t;
  typedef logic [CHROMA_ROWS-1:0][2*SAMPLE_W-1:0] chroma_column_t;

  logic [WINDOW_ROWS-1:0][PIXEL_W-1:0] row_pixel;
  luma_column_t                        new_luma;
  chroma_column_t                      new_chroma;

  luma_column_t   [COLUMNS-1:0] column_luma;
  chroma_column_t [COLUMNS-2:0] column_chroma;
  logic           [COLUMNS-2:0] first_flag;
  logic           [CENTER:0]    last_flag;
  logic           [CENTER:0]    output_flag;
  logic           [CENTER:0]    stripe_first_flag;
  logic           [CENTER:0]    stripe_last_flag;
  logic           [CENTER:0]    error_flag;

  luma_column_t   [COLUMNS-1:0] luma_tap;
  chroma_column_t [COLUMNS-2:1] chroma_tap;

  logic [6:0][6:0][SAMPLE_W-1:0] next_luma;
  logic [4:0][4:0][SAMPLE_W-1:0] next_cb;
  logic [4:0][4:0][SAMPLE_W-1:0] next_cr;

  logic column_clk;
  logic fresh;
  logic center_valid;
  logic output_clk;
  logic active_clk;

  // row rotation and vertical clamp
  for (genvar j = 0; j < WINDOW_ROWS; j++) begin : gen_row
    always_comb begin
      case (column_rowsel[j])
        3'd0:    row_pixel[j] = bank_sample[0];
        3'd1:    row_pixel[j] = bank_sample[1];
        3'd2:    row_pixel[j] = bank_sample[2];
        3'd3:    row_pixel[j] = bank_sample[3];
        3'd4:    row_pixel[j] = bank_sample[4];
        3'd5:    row_pixel[j] = bank_sample[5];
        default: row_pixel[j] = column_pixel;
      endcase
    end

    assign new_luma[j] = row_pixel[j][SAMPLE_W-1:0];
  end

  for (genvar k = 0; k < CHROMA_ROWS; k++) begin : gen_chroma_row
    assign new_chroma[k] = row_pixel[k + 1][PIXEL_W-1:SAMPLE_W];
  end

  // column registers, newest first
  cnr_clock_gate u_column_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (column_shift),
    .gated_clk (column_clk)
  );

  // chroma reaches dx = -2 at most, so the oldest column keeps none
  always_ff @(posedge column_clk) begin
    column_luma <= {column_luma[COLUMNS-2:0], new_luma};
    column_chroma <= {column_chroma[COLUMNS-3:0], new_chroma};
  end

  always_ff @(posedge column_clk) begin
    if (!reset_n) begin
      first_flag <= '0;
      last_flag <= '0;
      output_flag <= '0;
      stripe_first_flag <= '0;
      stripe_last_flag <= '0;
      error_flag <= '0;
    end else begin
      first_flag <= {first_flag[COLUMNS-3:0], column_first};
      last_flag <= {last_flag[CENTER-1:0], column_last};
      output_flag <= {output_flag[CENTER-1:0], column_output};
      stripe_first_flag <= {stripe_first_flag[CENTER-1:0], column_stripe_first};
      stripe_last_flag <= {stripe_last_flag[CENTER-1:0], column_stripe_last};
      error_flag <= {error_flag[CENTER-1:0], column_error};
    end
  end

  // horizontal clamp
  // right taps stop at the row's last column and left taps at its first, so pad, drain
  // and next-row columns inside the window are never taken
  always_comb begin
    luma_tap[3] = column_luma[3];
    luma_tap[2] = last_flag[3] ? luma_tap[3] : column_luma[2];
    luma_tap[1] = (last_flag[3] || last_flag[2]) ? luma_tap[2] : column_luma[1];
    luma_tap[0] = (last_flag[3] || last_flag[2] || last_flag[1]) ? luma_tap[1] : column_luma[0];
    luma_tap[4] = first_flag[3] ? luma_tap[3] : column_luma[4];
    luma_tap[5] = (first_flag[3] || first_flag[4]) ? luma_tap[4] : column_luma[5];
    luma_tap[6] = (first_flag[3] || first_flag[4] || first_flag[5]) ? luma_tap[5] : column_luma[6];

    chroma_tap[3] = column_chroma[3];
    chroma_tap[2] = last_flag[3] ? chroma_tap[3] : column_chroma[2];
    chroma_tap[1] = (last_flag[3] || last_flag[2]) ? chroma_tap[2] : column_chroma[1];
    chroma_tap[4] = first_flag[3] ? chroma_tap[3] : column_chroma[4];
    chroma_tap[5] = (first_flag[3] || first_flag[4]) ? chroma_tap[4] : column_chroma[5];
  end

  // column stage valid
  // fresh moves only with advance, so a center whose shift meets a stall in the next cycle is not lost
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end else if (advance) begin
      fresh <= column_shift;
    end
  end

  assign center_valid = fresh && output_flag[CENTER];

  // window output stage
  cnr_clock_gate u_output_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (advance && center_valid),
    .gated_clk (output_clk)
  );

  for (genvar v = 0; v < WINDOW_ROWS; v++) begin : gen_luma_tap
    for (genvar u = 0; u < COLUMNS; u++) begin : gen_column
      assign next_luma[v][u] = luma_tap[COLUMNS - 1 - u][v];
    end
  end

  for (genvar v = 0; v < CHROMA_ROWS; v++) begin : gen_chroma_tap
    for (genvar u = 0; u < CHROMA_ROWS; u++) begin : gen_column
      assign next_cb[v][u] = chroma_tap[CHROMA_ROWS - u][v][SAMPLE_W-1:0];
      assign next_cr[v][u] = chroma_tap[CHROMA_ROWS - u][v][2*SAMPLE_W-1:SAMPLE_W];
    end
  end

  always_ff @(posedge output_clk) begin
    window_luma <= next_luma;
    window_cb <= next_cb;
    window_cr <= next_cr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
      window_stripe_first <= 1'b0;
      window_row_end <= 1'b0;
      window_stripe_last <= 1'b0;
      window_error <= 1'b0;
    end else if (advance) begin
      window_valid <= center_valid;
      window_stripe_first <= center_valid && stripe_first_flag[CENTER];
      window_row_end <= center_valid && last_flag[CENTER];
      window_stripe_last <= center_valid && stripe_last_flag[CENTER];
      window_error <= center_valid && error_flag[CENTER];
    end
  end

  // active configuration
  cnr_clock_gate u_active_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (advance && center_valid && stripe_first_flag[CENTER]),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!reset_n) begin
      active_shift <= '0;
      active_table <= '0;
    end else begin
      active_shift <= snapshot_shift;
      active_table <= snapshot_table;
    end
  end

endmodule
