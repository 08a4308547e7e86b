// Two-port 512x32 SRAM, sky130 OpenRAM macro with port 0 writing and port 1 reading
module qte_sram_2p_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_byte_mask,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_done;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (!write_enable),
    .web0  (!write_enable),
    .wmask0(write_byte_mask),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (!read_enable),
    .addr1 (read_address),
    .dout1 (macro_data)
  );

  // This macro drives its output only after a read, so the register holds
  // the last read word itself.
  always_ff @(posedge clk)
    read_done <= read_enable;

  always_ff @(posedge clk)
    if (read_done)
      read_data <= macro_data;

endmodule
