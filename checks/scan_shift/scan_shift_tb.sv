`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  // unknown until the first pattern bit, so that the edge before it shifts in nothing known
  logic [11:0] scan_in = 'x;
  wire [11:0] scan_out;
  wire [31:0] m_axis_tdata;
  wire [1:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axis_tready;

  esfahan_cnr dut (
    .clk(clk),
    .rst_n(1'b0),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int measured [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int scan_flops;
  int cycles;
  int failures;

  // expected lengths and polarities, one chain a line
  task automatic read_expected();
    string path;
    string word;
    int file;
    int chain;
    int length;
    int parity;
    if (!$value$plusargs("expect=%s", path)) begin
      $display("FAIL scan_shift: no +expect file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%s %d\n", word, scan_flops));
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%s %d %d %d", word, chain, length, parity) != 4 || chain != line) begin
        $display("FAIL scan_shift: %s has no line for chain %0d", path, line);
        $finish;
      end
      expected_length[chain] = length;
      expected_parity[chain] = parity;
      void'($fgets(word, file));
    end
    $fclose(file);
  endtask

  // a different pseudo-random sequence for each chain
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  initial begin
    int longest;
    int shortest;
    int total;
    read_expected();
    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
      measured[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Every flop starts unknown, so the first known bit at a scan output marks the chain's length, and from
    // there each bit must be the one shifted in that many cycles before.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured[chain] = cycle;
        end
        if (cycle >= expected_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - expected_length[chain]] ^ expected_parity[chain][0])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failures = 0;
    shortest = MAX_CYCLES;
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != expected_length[chain] || wrong[chain] != 0 || compared[chain] == 0) begin
        failures++;
        $display("FAIL chain %0d: expected %0d flops, first known bit after %0d cycles, %0d of %0d bits wrong",
          chain, expected_length[chain], measured[chain], wrong[chain], compared[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, polarity %0d, %0d bits shifted through", chain, measured[chain],
          expected_parity[chain], compared[chain]);
      end
      shortest = measured[chain] < shortest ? measured[chain] : shortest;
      longest = measured[chain] > longest ? measured[chain] : longest;
      total += measured[chain];
    end
    if (longest - shortest > 1 || total != scan_flops) begin
      failures++;
      $display("FAIL balance: lengths %0d to %0d, %0d flops shifted of %0d scan flops", shortest, longest, total, scan_flops);
    end else begin
      $display("PASS balance: lengths %0d to %0d, %0d flops shifted of %0d scan flops", shortest, longest, total, scan_flops);
    end
    $display("%s scan_shift: %0d chains, %0d cycles at %.1f ns, %0d failed", failures ? "FAIL" : "PASS", CHAINS,
      cycles, PERIOD, failures);
    $finish;
  end

endmodule
