// Single-port 256x32 SRAM, sky130 OpenRAM macro (read-write port only)
module qte_sram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_byte_mask,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_done;
  logic [31:0] unused_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (!enable),
    .web0  (!write_enable),
    .wmask0(write_byte_mask),
    .addr0 (address),
    .din0  (write_data),
    .dout0 (macro_data),
    .clk1  (clk),
    .csb1  (1'b1),
    .addr1 (8'd0),
    .dout1 (unused_data)
  );

  // This macro does not hold its output between reads, so the register
  // loads only on the edge after a read.
  always_ff @(posedge clk)
    read_done <= enable && !write_enable;

  always_ff @(posedge clk)
    if (read_done)
      read_data <= macro_data;

endmodule
