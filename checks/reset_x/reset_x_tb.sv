`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.0;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 8;
  localparam int LEVEL = 1;
  localparam int SHIFT = 3;
  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 600;
  localparam int PIXELS = WIDTH * HEIGHT;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = '0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  wire [11:0] scan_out;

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
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  wire [4:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser};

  bit checking = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int edges_after_fall = -1;
  int beats_out = 0;
  int beat_faults = 0;
  int failures = 0;
  logic [9:0] luma [PIXELS];

  // the controls, once a cycle where they have settled
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("FAIL controls: at %.1f ns, %0d edges after rst_n fell, tready %b tvalid %b tlast %b tuser %b",
            $realtime, edges_after_fall, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (edges_after_fall >= 0) begin
      edges_after_fall++;
    end
  end

  // output beats, with ready held high each cycle with valid is one beat
  always @(negedge clk) begin
    if (checking && m_axis_tvalid === 1'b1) begin
      if ($isunknown(m_axis_tdata) || m_axis_tdata[31:30] !== 2'b00
          || m_axis_tdata[9:0] !== luma[beats_out % PIXELS]
          || m_axis_tuser !== {1'b0, beats_out == 0}
          || m_axis_tlast !== (beats_out % WIDTH == WIDTH - 1)) begin
        beat_faults++;
        if (beat_faults <= 5) begin
          $display("FAIL beat %0d: tdata %h tlast %b tuser %b, luma in %h", beats_out, m_axis_tdata, m_axis_tlast,
            m_axis_tuser, luma[beats_out % PIXELS]);
        end
      end
      beats_out++;
    end
  end

  // one input beat, held until it is taken
  task automatic send(input logic [31:0] data, input logic last, input logic [1:0] user);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [23:0] value, input logic last);
    send({address, value}, last, 2'b10);
  endtask

  initial begin
    logic [23:0] weights;
    logic [9:0] chroma_b;
    logic [9:0] chroma_r;
    bit [31:0] seed;
    int entry;
    int waited;

    // power-up, every flop and memory unknown
    repeat (2) @(negedge clk);
    if (!$isunknown(controls)) begin
      failures++;
      $display("FAIL power_up: controls %b known before any reset, so the simulation did not start unknown", controls);
    end else begin
      $display("INFO power_up: controls %b before reset", controls);
    end

    // rst_n falls between two edges and is held with the clock running
    #(PERIOD / 4);
    rst_n = 1'b0;
    edges_after_fall = 0;
    wait (edges_after_fall == 3);
    @(negedge clk);
    checking = 1;
    repeat (RESET_CYCLES - 3) @(negedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    $display("INFO reset: rst_n low for %0d edges", edges_after_fall);
    repeat (2) @(negedge clk);

    // configuration for the next stripe
    write_register(8'h00, WIDTH, 1'b0);
    write_register(8'h01, HEIGHT, 1'b0);
    write_register(8'h08 + LEVEL, SHIFT, 1'b0);
    for (int group = 0; group < 4; group++) begin
      weights = '0;
      for (int index = 0; index < 4; index++) begin
        entry = 4 * group + index;
        weights[6 * index +: 6] = 6'(63 - 4 * entry);
      end
      write_register(8'h10 + 4 * LEVEL + group, weights, 1'b0);
    end
    write_register(8'h02, LEVEL, 1'b1);

    // one small stripe
    seed = 32'h00C0_FFEE;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      seed = seed * 1664525 + 1013904223;
      luma[pixel] = seed[31:22];
      chroma_b = seed[21:12];
      chroma_r = seed[11:2] ^ seed[31:22];
      send({2'b00, chroma_r, chroma_b, luma[pixel]}, pixel % WIDTH == WIDTH - 1, {1'b0, pixel == 0});
    end

    waited = 0;
    while (beats_out < PIXELS && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);

    if (unknown_cycles != 0) begin
      failures++;
    end
    $display("%s controls: s_axis_tready, m_axis_tvalid, m_axis_tlast and m_axis_tuser unknown in %0d of %0d cycles from the third edge after rst_n fell",
      unknown_cycles ? "FAIL" : "PASS", unknown_cycles, checked_cycles);
    if (beats_out != PIXELS || beat_faults != 0) begin
      failures++;
    end
    $display("%s stripe: %0d of %0d output beats of a %0d x %0d stripe at level %0d, %0d with unknown data or wrong luma or framing",
      (beats_out != PIXELS || beat_faults != 0) ? "FAIL" : "PASS", beats_out, PIXELS, WIDTH, HEIGHT, LEVEL, beat_faults);
    $display("%s reset_x: %0d cycles at %.1f ns, %0d failed", failures ? "FAIL" : "PASS", edges_after_fall, PERIOD, failures);
    $finish;
  end

endmodule
