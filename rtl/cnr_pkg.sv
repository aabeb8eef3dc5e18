package cnr_pkg;

  // filter size
  localparam int NUM_CANDIDATES = 20;

  // sample and word widths
  localparam int SAMPLE_W = 10;
  localparam int PIXEL_W = 3 * SAMPLE_W;
  localparam int WEIGHT_W = 6;
  localparam int TABLE_ENTRIES = 16;
  localparam int TABLE_W = TABLE_ENTRIES * WEIGHT_W;
  localparam int SHIFT_W = 4;
  localparam int DISTANCE_W = 11;
  localparam int PRODUCT_W = WEIGHT_W + SAMPLE_W;
  localparam int WEIGHT_SUM_W = 11;
  localparam int CHROMA_SUM_W = 21;

  // stripe geometry
  localparam int WIDTH_W = 11;
  localparam int HEIGHT_W = 12;
  localparam int ROW_W = 13;
  localparam int COLUMN_W = 11;
  localparam int WORD_W = 8;
  localparam int BANKS = 6;
  localparam int WINDOW_ROWS = 7;
  localparam int ROWSEL_W = 3;
  localparam int ROWSEL_INPUT = 6;

  // pipeline depth after the window output stage
  localparam int LANE_STAGES = 4;
  localparam int REDUCE_STAGES = 3;
  localparam int DIVIDER_STAGES = 5;
  localparam int DATAPATH_STAGES = LANE_STAGES + REDUCE_STAGES + DIVIDER_STAGES;

  // candidate offsets, ordered by ring
  function automatic int candidate_dx(int k);
    int table_dx[24] = '{1, 0, -1, 0, 1, -1, -1, 1, 2, 0, -2, 0, 1, -2, -1, 2, 2, -1, -2, 1, 2, -2, -2, 2};
    return table_dx[k];
  endfunction

  function automatic int candidate_dy(int k);
    int table_dy[24] = '{0, 1, 0, -1, 1, 1, -1, -1, 0, 2, 0, -2, 2, 1, -2, -1, 1, 2, -1, -2, 2, 2, -2, -2};
    return table_dy[k];
  endfunction

endpackage
