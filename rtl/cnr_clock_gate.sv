module cnr_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic enable,
  output logic gated_clk
);

  // the gate opens during reset so that synchronous resets reach idle stages
  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
