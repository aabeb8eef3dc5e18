module cnr_line_buffer
  import cnr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          column_shift,
  input  logic [WORD_W-1:0]             column_word,
  input  logic [1:0]                    column_sel,
  input  logic                          column_last_word,
  input  logic [2:0]                    column_bank,
  input  logic                          column_write,
  input  logic [PIXEL_W-1:0]            column_pixel,
  output logic [BANKS-1:0][PIXEL_W-1:0] bank_sample
);

  logic [2:0][PIXEL_W-1:0]         packer;
  logic [2:0]                      packer_clk;
  logic [WORD_W-1:0]               read_address;
  logic [WORD_W-1:0]               address;
  logic                            read;
  logic [BANKS-1:0]                bank_write;
  logic [4*PIXEL_W-1:0]            write_data;
  logic [BANKS-1:0][4*PIXEL_W-1:0] read_word;
  logic [BANKS-1:0][PIXEL_W-1:0]   hold_sample;

  // write packer
  for (genvar s = 0; s < 3; s++) begin : gen_packer
    cnr_clock_gate u_packer_gate (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .enable    (column_shift && column_sel == 2'(s)),
      .gated_clk (packer_clk[s])
    );

    logic [PIXEL_W-1:0] sample;

    always_ff @(posedge packer_clk[s]) begin
      sample <= column_pixel;
    end

    assign packer[s] = sample;
  end

  // read address
  // taken at sample 1 of the same word so that no incrementer sits in front of the macro pins
  always_ff @(posedge packer_clk[1]) begin
    if (column_last_word) begin
      read_address <= '0;
    end else begin
      read_address <= column_word + 1'b1;
    end
  end

  // bank sequencer
  assign read = column_shift && column_sel == 2'd2;
  assign address = (column_sel == 2'd3) ? column_word : read_address;
  assign write_data = {column_pixel, packer[2], packer[1], packer[0]};

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_write[b] = column_shift && column_sel == 2'd3 && column_write && column_bank == 3'(b);

    cnr_sram_bank u_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .read        (read),
      .write       (bank_write[b]),
      .address     (address),
      .write_data  (write_data),
      .read_word   (read_word[b]),
      .hold_sample (hold_sample[b])
    );

    // sample select
    always_comb begin
      case (column_sel)
        2'd0:    bank_sample[b] = read_word[b][PIXEL_W-1:0];
        2'd1:    bank_sample[b] = read_word[b][2*PIXEL_W-1:PIXEL_W];
        2'd2:    bank_sample[b] = read_word[b][3*PIXEL_W-1:2*PIXEL_W];
        default: bank_sample[b] = hold_sample[b];
      endcase
    end
  end

endmodule
