module cnr_sram_bank
  import cnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   read,
  input  logic                   write,
  input  logic [WORD_W-1:0]      address,
  input  logic [4*PIXEL_W-1:0]   write_data,
  output logic [4*PIXEL_W-1:0]   read_word,
  output logic [PIXEL_W-1:0]     hold_sample
);

  logic [127:0] sram_read_data;
  logic         read_pending;
  logic         read_clk;
  logic         hold_clk;

  // macro
  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({8'h00, write_data}),
    .rd_out  (sram_read_data)
  );

  // read register
  // rd_out is good for one cycle only, so the capture follows every read even while the pipeline stalls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  cnr_clock_gate u_read_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (read_pending),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sram_read_data[4*PIXEL_W-1:0];
  end

  // hold register
  // sample 3 of the word in use is kept here before the next word lands in the read register
  cnr_clock_gate u_hold_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (read),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_sample <= read_word[4*PIXEL_W-1:3*PIXEL_W];
  end

endmodule
