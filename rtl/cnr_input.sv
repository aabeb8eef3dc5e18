module cnr_input
  import cnr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic [31:0]                          s_axis_tdata,
  input  logic                                 s_axis_tvalid,
  output logic                                 s_axis_tready,
  input  logic                                 s_axis_tlast,
  input  logic [1:0]                           s_axis_tuser,
  output logic                                 column_shift,
  output logic [PIXEL_W-1:0]                   column_pixel,
  output logic [WORD_W-1:0]                    column_word,
  output logic [1:0]                           column_sel,
  output logic                                 column_last_word,
  output logic [2:0]                           column_bank,
  output logic                                 column_write,
  output logic [WINDOW_ROWS-1:0][ROWSEL_W-1:0] column_rowsel,
  output logic                                 column_first,
  output logic                                 column_last,
  output logic                                 column_output,
  output logic                                 column_stripe_first,
  output logic                                 column_stripe_last,
  output logic                                 column_error,
  output logic [SHIFT_W-1:0]                   snapshot_shift,
  output logic [TABLE_W-1:0]                   snapshot_table
);

  localparam int LEVELS = 4;
  localparam int WEIGHT_WORDS = TABLE_ENTRIES / 4;
  localparam int WORD_DATA_W = 4 * WEIGHT_W;

  localparam logic [7:0] ADDRESS_WIDTH = 8'h00;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h01;
  localparam logic [7:0] ADDRESS_LEVEL = 8'h02;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h08;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h10;

  localparam logic [WIDTH_W-1:0] WIDTH_MIN = 11'd8;
  localparam logic [WIDTH_W-1:0] WIDTH_MAX = 11'd1024;
  localparam logic [HEIGHT_W-1:0] HEIGHT_MIN = 12'd8;

  function automatic logic [2:0] bank_add(logic [2:0] bank, logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, bank} + {1'b0, step};
    if (sum >= 4'd6) begin
      sum = sum - 4'd6;
    end
    return sum[2:0];
  endfunction

  // input skid
  logic [1:0]  skid_count;
  logic        ready_q;
  logic        pop;
  logic [1:0]  count_if_push;
  logic [1:0]  count_if_hold;
  logic        ready_if_push;
  logic        ready_if_hold;
  logic [34:0] port_beat;
  logic [34:0] head_q;
  logic [34:0] tail_q;
  logic        head_clock;
  logic        tail_clock;

  assign s_axis_tready = ready_q & reset_n;
  assign port_beat = {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  // the port inputs arrive late, so valid only selects between two precomputed next states
  assign count_if_hold = skid_count - {1'b0, pop};
  assign count_if_push = ready_q ? skid_count + {1'b0, ~pop} : count_if_hold;
  assign ready_if_hold = count_if_hold <= 2'd1;
  assign ready_if_push = count_if_push <= 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= s_axis_tvalid ? count_if_push : count_if_hold;
      ready_q <= s_axis_tvalid ? ready_if_push : ready_if_hold;
    end
  end

  // a free entry follows the port every cycle, so the port data meets one mux at most
  cnr_clock_gate u_head_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable((skid_count == 2'd0) | pop),
    .gated_clk(head_clock)
  );

  cnr_clock_gate u_tail_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(skid_count == 2'd1),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= skid_count[1] ? tail_q : port_beat;
  end

  always_ff @(posedge tail_clock) begin
    tail_q <= port_beat;
  end

  // head beat decode
  logic [31:0] head_data;
  logic [1:0]  head_user;
  logic        head_last;
  logic        head_valid;
  logic        head_config;
  logic        head_pixel;
  logic        head_opening;
  logic [7:0]  head_address;

  assign {head_user, head_last, head_data} = head_q;
  assign head_valid = skid_count != 2'd0;
  assign head_config = head_valid & head_user[1];
  assign head_pixel = head_valid & ~head_user[1];
  assign head_opening = head_user[0];
  assign head_address = head_data[31:24];

  // register file
  logic                                           config_write;
  logic [WIDTH_W-1:0]                             width_q;
  logic [HEIGHT_W-1:0]                            height_q;
  logic [1:0]                                     level_q;
  logic [LEVELS-1:0][SHIFT_W-1:0]                 shift_q;
  logic [LEVELS-1:0][WEIGHT_WORDS-1:0][WORD_DATA_W-1:0] weight_q;
  logic [WIDTH_W-1:0]                             width_data;
  logic [HEIGHT_W-1:0]                            height_data;

  // a waiting configuration beat is written whether or not advance is high, to keep advance off these enables;
  // only an opening beat reads the file, and it cannot overtake the beat at the head
  assign config_write = head_config;

  always_comb begin
    width_data = head_data[WIDTH_W-1:0];
    if (width_data < WIDTH_MIN) begin
      width_data = WIDTH_MIN;
    end else if (width_data > WIDTH_MAX) begin
      width_data = WIDTH_MAX;
    end
  end

  always_comb begin
    height_data = head_data[HEIGHT_W-1:0];
    if (height_data < HEIGHT_MIN) begin
      height_data = HEIGHT_MIN;
    end
  end

  logic width_clock;
  logic height_clock;
  logic level_clock;

  cnr_clock_gate u_width_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(config_write & (head_address == ADDRESS_WIDTH)),
    .gated_clk(width_clock)
  );

  cnr_clock_gate u_height_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(config_write & (head_address == ADDRESS_HEIGHT)),
    .gated_clk(height_clock)
  );

  cnr_clock_gate u_level_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(config_write & (head_address == ADDRESS_LEVEL)),
    .gated_clk(level_clock)
  );

  always_ff @(posedge width_clock) begin
    if (!reset_n) begin
      width_q <= WIDTH_MAX;
    end else begin
      width_q <= width_data;
    end
  end

  always_ff @(posedge height_clock) begin
    if (!reset_n) begin
      height_q <= HEIGHT_MIN;
    end else begin
      height_q <= height_data;
    end
  end

  always_ff @(posedge level_clock) begin
    if (!reset_n) begin
      level_q <= '0;
    end else begin
      level_q <= head_data[1:0];
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    logic               shift_clock;
    logic [SHIFT_W-1:0] shift_level_q;

    cnr_clock_gate u_shift_gate (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .enable(config_write & (head_address == ADDRESS_SHIFT + 8'(level))),
      .gated_clk(shift_clock)
    );

    always_ff @(posedge shift_clock) begin
      if (!reset_n) begin
        shift_level_q <= '0;
      end else begin
        shift_level_q <= head_data[SHIFT_W-1:0];
      end
    end

    assign shift_q[level] = shift_level_q;

    for (genvar word = 0; word < WEIGHT_WORDS; word++) begin : gen_word
      logic                   weight_clock;
      logic [WORD_DATA_W-1:0] weight_word_q;

      cnr_clock_gate u_weight_gate (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .enable(config_write & (head_address == ADDRESS_WEIGHT + 8'(WEIGHT_WORDS * level + word))),
        .gated_clk(weight_clock)
      );

      always_ff @(posedge weight_clock) begin
        if (!reset_n) begin
          weight_word_q <= '0;
        end else begin
          weight_word_q <= head_data[WORD_DATA_W-1:0];
        end
      end

      assign weight_q[level][word] = weight_word_q;
    end
  end

  // sequencer position
  logic                                 running;
  logic                                 drain;
  logic [COLUMN_W-1:0]                  column;
  logic [ROW_W-1:0]                     row;
  logic [2:0]                           bank;
  logic                                 column_real;
  logic                                 row_input;
  logic                                 row_output;
  logic                                 row_opening;
  logic                                 row_final;
  logic [1:0]                           row_flush;
  logic [WINDOW_ROWS-1:0][ROWSEL_W-1:0] row_select;
  logic                                 error_q;
  logic                                 pending_q;

  // snapshot
  logic                 snapshot_clock;
  logic                 open_request;
  logic [COLUMN_W-2:0]  snapshot_width_last;
  logic [HEIGHT_W-1:0]  snapshot_height_last;
  logic [WIDTH_W-1:0]   width_last_data;

  assign width_last_data = width_q - 11'd1;

  cnr_clock_gate u_snapshot_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & open_request),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!reset_n) begin
      snapshot_width_last <= 10'd1023;
      snapshot_height_last <= HEIGHT_MIN - 12'd1;
    end else begin
      snapshot_width_last <= width_last_data[COLUMN_W-2:0];
      snapshot_height_last <= height_q - 12'd1;
    end
  end

  // no reset needed, because the gate is open during reset and these load the cleared register file
  always_ff @(posedge snapshot_clock) begin
    snapshot_shift <= shift_q[level_q];
    snapshot_table <= weight_q[level_q];
  end

  // column decode
  logic column_zero;
  logic column_last_match;
  logic column_word_last;
  logic row_end;
  logic drain_end;
  logic need_beat;

  assign column_zero = column == '0;
  assign column_last_match = column == {1'b0, snapshot_width_last};
  assign column_word_last = column[COLUMN_W-2:2] == snapshot_width_last[COLUMN_W-2:2];
  assign row_end = ~drain & column_word_last & (column[1:0] == 2'd3);
  assign drain_end = drain & (column[1:0] == 2'd2);
  assign need_beat = row_input & column_real;

  // beat consumption and shift issue
  logic take_pixel;
  logic consume;
  logic issue;
  logic stray;
  logic framing_mismatch;

  assign take_pixel = head_pixel & need_beat;
  assign consume = head_config | take_pixel;
  assign issue = (take_pixel & (running | head_opening)) | (running & ~need_beat);
  assign open_request = take_pixel & ~running & head_opening;
  assign stray = take_pixel & ~running & ~head_opening;
  assign framing_mismatch = (head_opening == running) | (head_last != column_last_match);
  assign pop = advance & consume;

  // next row attributes, one row ahead
  logic                                 row_last_input;
  logic [1:0]                           flush_next;
  logic [2:0]                           clamp_bank;
  logic                                 upcoming_input;
  logic                                 upcoming_output;
  logic                                 upcoming_opening;
  logic                                 upcoming_final;
  logic [1:0]                           upcoming_flush;
  logic [WINDOW_ROWS-1:0][ROWSEL_W-1:0] upcoming_select;
  logic [WINDOW_ROWS-1:0][ROWSEL_W-1:0] select_next;

  assign row_last_input = row == {1'b0, snapshot_height_last};
  assign flush_next = (row_flush != 2'd0 || row_last_input) ? row_flush + 2'd1 : 2'd0;

  always_comb begin
    clamp_bank = bank;
    if (flush_next == 2'd2) begin
      clamp_bank = bank_add(bank, 3'd5);
    end else if (flush_next == 2'd3) begin
      clamp_bank = bank_add(bank, 3'd4);
    end
  end

  // rows above the stripe read bank 0, rows below it the bank of the last input row
  always_comb begin
    for (int j = 0; j < WINDOW_ROWS; j++) begin
      if (j < 5 && row < ROW_W'(5 - j)) begin
        select_next[j] = '0;
      end else if (j >= 4 && flush_next >= 2'(WINDOW_ROWS - j)) begin
        select_next[j] = clamp_bank;
      end else if (j == WINDOW_ROWS - 1) begin
        select_next[j] = ROWSEL_W'(ROWSEL_INPUT);
      end else begin
        select_next[j] = bank_add(bank, 3'(j + 1));
      end
    end
  end

  // recomputed every cycle because a row lasts at least eight shifts
  always_ff @(posedge clk) begin
    upcoming_input <= flush_next == 2'd0;
    upcoming_output <= row >= ROW_W'(2);
    upcoming_opening <= row == ROW_W'(2);
    upcoming_final <= flush_next == 2'd3;
    upcoming_flush <= flush_next;
    upcoming_select <= select_next;
  end

  // stray flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
    end else if (advance & take_pixel & ~running) begin
      pending_q <= stray;
    end
  end

  // sequencer and column record
  logic sequence_clock;
  logic column_valid;

  cnr_clock_gate u_sequence_gate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(advance & issue),
    .gated_clk(sequence_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else if (advance) begin
      column_valid <= issue;
    end
  end

  assign column_shift = advance & column_valid;

  // between stripes the position rests at row 0, column 0, so the opening beat issues like any other
  always_ff @(posedge sequence_clock) begin
    if (!reset_n || drain_end) begin
      running <= 1'b0;
      drain <= 1'b0;
      column <= '0;
      column_real <= 1'b1;
      row <= '0;
      bank <= '0;
      row_input <= 1'b1;
      row_output <= 1'b0;
      row_opening <= 1'b0;
      row_final <= 1'b0;
      row_flush <= '0;
      row_select <= {WINDOW_ROWS{ROWSEL_W'(ROWSEL_INPUT)}};
    end else begin
      running <= 1'b1;
      if (row_end && !row_final) begin
        column <= '0;
        column_real <= 1'b1;
        row <= row + 1'b1;
        bank <= bank_add(bank, 3'd1);
        row_input <= upcoming_input;
        row_output <= upcoming_output;
        row_opening <= upcoming_opening;
        row_final <= upcoming_final;
        row_flush <= upcoming_flush;
        row_select <= upcoming_select;
      end else begin
        column <= column + 1'b1;
        column_real <= column_real & ~column_last_match;
        drain <= drain | row_end;
      end
    end
  end

  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      error_q <= 1'b0;
    end else if (take_pixel) begin
      error_q <= (running ? error_q : pending_q) | framing_mismatch;
    end
  end

  always_ff @(posedge sequence_clock) begin
    if (!reset_n) begin
      column_word <= '0;
      column_sel <= '0;
      column_last_word <= 1'b0;
      column_bank <= '0;
      column_write <= 1'b0;
      column_rowsel <= '0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      column_output <= 1'b0;
      column_stripe_first <= 1'b0;
      column_stripe_last <= 1'b0;
      column_error <= 1'b0;
    end else begin
      column_word <= column[WORD_W+1:2];
      column_sel <= column[1:0];
      column_last_word <= drain | column_word_last;
      column_bank <= bank;
      column_write <= row_input;
      column_rowsel <= row_select;
      column_first <= column_zero;
      column_last <= column_last_match;
      column_output <= row_output & column_real;
      column_stripe_first <= row_opening & column_zero;
      column_stripe_last <= row_final & column_last_match;
      column_error <= error_q;
    end
  end

  always_ff @(posedge sequence_clock) begin
    column_pixel <= take_pixel ? head_data[PIXEL_W-1:0] : '0;
  end

endmodule
