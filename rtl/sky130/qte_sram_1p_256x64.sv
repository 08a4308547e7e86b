// Single-port 256x64 SRAM, two sky130 OpenRAM 32x256 macros side by side
module qte_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_done;
  logic [63:0] unused_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0  (clk),
      .csb0  (!enable),
      .web0  (!write_enable),
      .wmask0(write_byte_mask[4*half +: 4]),
      .addr0 (address),
      .din0  (write_data[32*half +: 32]),
      .dout0 (macro_data[32*half +: 32]),
      .clk1  (clk),
      .csb1  (1'b1),
      .addr1 (8'd0),
      .dout1 (unused_data[32*half +: 32])
    );
  end

  // These macros do not hold their output between reads
  always_ff @(posedge clk)
    read_done <= enable && !write_enable;

  always_ff @(posedge clk)
    if (read_done)
      read_data <= macro_data;

endmodule
