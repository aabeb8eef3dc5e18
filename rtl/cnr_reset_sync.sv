module cnr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  // assertion and release are both taken on clk, so every user sees reset change just after an edge
  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign reset_n = sync_n;

endmodule
