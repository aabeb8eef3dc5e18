module esfahan_cnr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 1 << 17;
  localparam int MISMATCH_LIMIT = 5;
  localparam int MISMATCH_WINDOW = 64;
  localparam int QUIET_LIMIT = 5000;
  localparam int TAIL_CYCLES = 1000;
  localparam int CYCLE_LIMIT = 4_000_000;
  localparam int NEVER = 1 << 30;

  // inputs change just after an edge, ports are sampled just before the next one
  localparam real DRIVE_PHASE = 0.05;
  localparam real SAMPLE_PHASE = 0.95;

  localparam logic [3:0] KIND_END = 4'h0;
  localparam logic [3:0] KIND_BEAT = 4'h1;
  localparam logic [3:0] KIND_WAIT = 4'h2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic [11:0] scan_out;

  esfahan_cnr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 1.0;
  int ready_percent = 100;
  int valid_percent = 100;
  bit vary_rates = 1'b0;

  // case lists
  string case_name = "";
  logic [39:0] input_items [LINES];
  logic [39:0] expected_items [LINES];
  int input_count = 0;
  int expected_count = 0;

  // progress
  int cycle = 0;
  int input_index = 0;
  int output_index = 0;
  bit offering = 1'b0;
  bit monitor_on = 1'b0;
  int last_transfer = 0;
  int pixels_taken = 0;
  int first_pixel_edge = -1;
  int last_output_edge = -1;
  int first_beat_edge = -1;
  int mismatches = 0;
  int first_mismatch = 0;
  int lockout_first = NEVER;
  int lockout_last = -1;
  bit held = 1'b0;
  logic [34:0] held_beat = '0;
  int output_stalls = 0;
  int input_stalls = 0;
  int beats_checked = 0;

  // wait items carry no count, so the sent beats are framed here to know how many output beats are due
  int width_register = 1024;
  int height_register = 8;
  bit stripe_open = 1'b0;
  int stripe_left = 0;
  int framed_beats = 0;

  // position of the next expected beat
  int expected_stripe = -1;
  int expected_row = 0;
  int expected_column = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(string reason);
    $display("BENCH FAIL %s (case %s, edge %0d, item %0d of %0d sent, beat %0d of %0d received)",
             reason, case_name, cycle, input_index, input_count, output_index, expected_count);
    $finish;
    @(posedge clk);
  endtask

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick_rate();
    int rates [4] = '{100, 90, 50, 20};
    return rates[$urandom % 4];
  endfunction

  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i < LINES; i++) begin
      input_items[i] = '1;
      expected_items[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".in.hex"}, input_items);
    $readmemh({"tests/cases/", name, ".out.hex"}, expected_items);

    input_count = -1;
    for (int i = 0; i < LINES && input_count < 0; i++) begin
      if (input_items[i][39:36] == KIND_END) begin
        input_count = i;
      end else if (input_items[i][39:36] != KIND_BEAT && input_items[i][39:36] != KIND_WAIT) begin
        fail($sformatf("%s.in.hex is missing or has a bad line at item %0d", name, i));
      end
    end
    expected_count = -1;
    for (int i = 0; i < LINES && expected_count < 0; i++) begin
      if (expected_items[i][39:36] == KIND_END) begin
        expected_count = i;
      end else if (expected_items[i][39:36] != KIND_BEAT) begin
        fail($sformatf("%s.out.hex is missing or has a bad line at beat %0d", name, i));
      end
    end
    if (input_count < 0 || expected_count < 0) begin
      fail($sformatf("case %s has no end line", name));
    end

    input_index = 0;
    output_index = 0;
    offering = 1'b0;
    pixels_taken = 0;
    first_pixel_edge = -1;
    last_output_edge = -1;
    first_beat_edge = -1;
    mismatches = 0;
    width_register = 1024;
    height_register = 8;
    stripe_open = 1'b0;
    stripe_left = 0;
    framed_beats = 0;
    expected_stripe = -1;
    expected_row = 0;
    expected_column = 0;
  endtask

  // input beat accepted
  task automatic take_input(int edge_number);
    logic [39:0] item;
    int value;

    item = input_items[input_index];
    if (input_index == 0) begin
      first_beat_edge = edge_number;
    end

    if (item[34]) begin
      if (item[31:24] == 8'h00) begin
        value = int'(item[10:0]);
        width_register = value < 8 ? 8 : value > 1024 ? 1024 : value;
      end else if (item[31:24] == 8'h01) begin
        value = int'(item[11:0]);
        height_register = value < 8 ? 8 : value;
      end
    end else begin
      pixels_taken++;
      if (first_pixel_edge < 0) begin
        first_pixel_edge = edge_number;
      end
      if (!stripe_open && item[33]) begin
        stripe_open = 1'b1;
        stripe_left = width_register * height_register;
        framed_beats += stripe_left;
      end
      if (stripe_open) begin
        stripe_left--;
        stripe_open = stripe_left > 0;
      end
    end

    input_index++;
    offering = 1'b0;
  endtask

  // output beat accepted
  task automatic take_output(int edge_number);
    logic [34:0] seen;
    logic [34:0] wanted;

    seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    last_output_edge = edge_number;
    if (output_index >= expected_count) begin
      $display("MISMATCH beat %0d beyond the %0d expected: tuser %b tlast %b tdata %h",
               output_index, expected_count, seen[34:33], seen[32], seen[31:0]);
      fail("extra output beat");
    end

    wanted = expected_items[output_index][34:0];
    if (wanted[33]) begin
      expected_stripe++;
      expected_row = 0;
      expected_column = 0;
    end
    if (seen != wanted) begin
      if (mismatches == 0) begin
        first_mismatch = output_index;
      end
      mismatches++;
      $display("MISMATCH beat %0d (stripe %0d row %0d column %0d): tuser %b tlast %b tdata %h, expected tuser %b tlast %b tdata %h",
               output_index, expected_stripe, expected_row, expected_column, seen[34:33], seen[32], seen[31:0],
               wanted[34:33], wanted[32], wanted[31:0]);
    end
    if (wanted[32]) begin
      expected_row++;
      expected_column = 0;
    end else begin
      expected_column++;
    end

    output_index++;
    beats_checked++;
    if (mismatches >= MISMATCH_LIMIT || (mismatches > 0 && (output_index - first_mismatch >= MISMATCH_WINDOW || output_index == expected_count))) begin
      fail($sformatf("%0d output mismatches from beat %0d", mismatches, first_mismatch));
    end
  endtask

  // port values just before the coming edge
  task automatic sample();
    int edge_number;
    bit input_taken;
    bit output_taken;

    edge_number = cycle + 1;
    input_taken = s_axis_tvalid && s_axis_tready;
    output_taken = m_axis_tvalid && m_axis_tready;
    if (!monitor_on) begin
      return;
    end

    if (m_axis_tdata[31:30] != 2'b00) begin
      fail($sformatf("m_axis_tdata[31:30] is %b", m_axis_tdata[31:30]));
    end
    if ((input_taken || output_taken) && edge_number >= lockout_first && edge_number <= lockout_last) begin
      fail($sformatf("handshake (input %b, output %b) at edge %0d in reset, the third edge after rst_n fell was %0d",
                     input_taken, output_taken, edge_number, lockout_first));
    end

    // a stalled output beat must stay valid and unchanged, unless reset drops it
    if (held && rst_n && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)) begin
      fail($sformatf("stalled output beat %0d changed: valid %b tuser %b tlast %b tdata %h, was tuser %b tlast %b tdata %h",
                     output_index, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                     held_beat[34:33], held_beat[32], held_beat[31:0]));
    end
    held = rst_n && m_axis_tvalid && !m_axis_tready;
    output_stalls += int'(held);
    input_stalls += int'(s_axis_tvalid && !s_axis_tready);
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (input_taken) begin
      take_input(edge_number);
    end
    if (output_taken) begin
      take_output(edge_number);
    end

    if (input_taken || output_taken) begin
      last_transfer = edge_number;
    end else if (edge_number - last_transfer > QUIET_LIMIT) begin
      fail($sformatf("watchdog, no transfer for %0d cycles", QUIET_LIMIT));
    end
    if (edge_number > CYCLE_LIMIT) begin
      fail($sformatf("watchdog, run longer than %0d cycles", CYCLE_LIMIT));
    end
  endtask

  // one cycle, from the drive point or from start within the cycle, to the next drive point
  task automatic tick(real start = DRIVE_PHASE);
    #((SAMPLE_PHASE - start) * period_ns);
    sample();
    @(posedge clk);
    cycle++;
    #(DRIVE_PHASE * period_ns);
  endtask

  task automatic drive();
    logic [63:0] noise;

    if (vary_rates && cycle % 1024 == 0) begin
      ready_percent = pick_rate();
      valid_percent = pick_rate();
    end
    m_axis_tready = chance(ready_percent);

    // a beat once offered is held until taken
    if (!offering) begin
      while (input_items[input_index][39:36] == KIND_WAIT && output_index >= framed_beats) begin
        input_index++;
      end
      offering = input_items[input_index][39:36] == KIND_BEAT && chance(valid_percent);
    end

    noise = {$urandom, $urandom};
    s_axis_tvalid = offering;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = offering ? input_items[input_index][34:0] : noise[34:0];
  endtask

  task automatic idle();
    logic [63:0] noise;

    noise = {$urandom, $urandom};
    s_axis_tvalid = 1'b0;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = noise[34:0];
  endtask

  task automatic run_stream();
    while (offering || input_items[input_index][39:36] != KIND_END || output_index < expected_count) begin
      drive();
      tick();
    end
  endtask

  // the list is complete, then no further beat may come
  task automatic run_tail();
    if (stripe_open || framed_beats != expected_count) begin
      fail($sformatf("the sent beats frame %0d output beats, the expected list has %0d", framed_beats, expected_count));
    end
    m_axis_tready = 1'b1;
    repeat (TAIL_CYCLES) begin
      idle();
      tick();
    end
  endtask

  task automatic power_up();
    idle();
    m_axis_tready = 1'b0;
    rst_n = 1'b0;
    repeat (8) begin
      tick();
    end
    rst_n = 1'b1;
    monitor_on = 1'b1;
    last_transfer = cycle;
  endtask

  // reset_a expects the power-up register file, so every later round starts from a reset with both ports idle
  task automatic quiet_reset();
    lockout_first = NEVER;
    lockout_last = -1;
    idle();
    m_axis_tready = 1'b0;
    rst_n = 1'b0;
    repeat (5) begin
      tick();
    end
    rst_n = 1'b1;
  endtask

  // rst_n asserted mid-traffic with valid and ready high, then the reset_b case from the first cycle after release
  task automatic run_reset();
    real fall_phase [4] = '{0.1, 0.3, 0.6, 0.9};
    real rise_phase [4] = '{0.6, 0.9, 0.1, 0.3};
    int cut [4] = '{12 * 256 + 100, 40, 3 * 256 + 40, 19 * 256 + 250};
    int hold;
    int fall_edge;
    int rise_edge;
    int reset_a_beats;

    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        quiet_reset();
      end
      load_case("reset_a");
      while (pixels_taken < cut[round]) begin
        if (!offering && input_items[input_index][39:36] == KIND_END) begin
          fail($sformatf("reset_a ends before pixel %0d", cut[round]));
        end
        drive();
        tick();
      end

      // assertion, rst_n falls between edges E0 and E1
      drive();
      fall_edge = cycle;
      lockout_first = fall_edge + 3;
      lockout_last = NEVER;
      fork
        begin
          #((fall_phase[round] - DRIVE_PHASE) * period_ns);
          rst_n = 1'b0;
        end
      join_none
      hold = 3 + int'($urandom % 4);
      tick();
      repeat (hold - 1) begin
        drive();
        tick();
      end
      if (mismatches > 0) begin
        fail($sformatf("%0d output mismatches before the reset", mismatches));
      end
      reset_a_beats = output_index;

      // release between edges F0 and F1, reset_n is high again after F2
      drive();
      rise_edge = cycle;
      lockout_last = rise_edge + 2;
      #((rise_phase[round] - DRIVE_PHASE) * period_ns);
      rst_n = 1'b1;
      load_case("reset_b");
      drive();
      tick(rise_phase[round]);
      run_stream();
      $display("reset %0d: rst_n fell %0.1f period after edge %0d and rose %0.1f after edge %0d, %0d reset_a beats out, first reset_b beat taken at edge F0 + %0d",
               round, fall_phase[round], fall_edge, rise_phase[round], rise_edge, reset_a_beats, first_beat_edge - rise_edge);
      run_tail();
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    case (test_name)
      "workload", "snapshot", "identity", "widths", "reset": begin
        ready_percent = 100;
        valid_percent = 100;
      end
      "stall": begin
        ready_percent = 50;
        valid_percent = 100;
      end
      "gaps": begin
        ready_percent = 60;
        valid_percent = 60;
      end
      "lone", "framing": begin
        ready_percent = 80;
        valid_percent = 75;
      end
      "random": begin
        vary_rates = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    if (test_name != "reset") begin
      load_case(test_name);
    end
    @(posedge clk);
    #(DRIVE_PHASE * period_ns);
    power_up();

    if (test_name == "reset") begin
      run_reset();
    end else begin
      run_stream();
      run_tail();
    end

    $display("%0d beats checked, %0d cycles, %0d with the output stalled, %0d with the input held off",
             beats_checked, cycle, output_stalls, input_stalls);
    if (test_name == "workload") begin
      $display("FIGURE stripe_cycles %0d", last_output_edge - first_pixel_edge);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
