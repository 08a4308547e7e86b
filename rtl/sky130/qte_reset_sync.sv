// Two-flop sampler of an asynchronous reset pin into clk's domain
module qte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    rst_n_sync <= meta;
  end

endmodule
