// Enable for the RTL's own assertions: high once the reset has been held
// for 24 edges. A random start can pulse the internal reset briefly before
// the pin takes over, and state behind such a pulse is not yet known.
// Only assertions read it, so synthesis keeps nothing of it.
module qte_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  logic [4:0] reset_edges = 5'd0;

  always_ff @(posedge clk)
    if (reset_edges != 5'd24) begin
      if (rst_n == 1'b0)
        reset_edges <= reset_edges + 5'd1;
      else if (rst_n == 1'b1)
        reset_edges <= 5'd0;
    end

  assign enable = reset_edges == 5'd24;

endmodule
