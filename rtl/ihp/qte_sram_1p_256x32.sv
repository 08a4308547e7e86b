// Single-port 256x32 SRAM, IHP SG13G2 macro, read data registered at the pins
module qte_sram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_byte_mask,
  output logic [31:0] read_data
);

  logic [31:0] bit_mask;
  logic [31:0] macro_data;

  always_comb
    for (int b = 0; b < 4; b++)
      bit_mask[8*b +: 8] = {8{write_byte_mask[b]}};

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write_enable),
    .A_REN      (!write_enable),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       (bit_mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // The macro holds its output from one read to the next, so the register
  // loads on every edge and needs no enable in front of it.
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
