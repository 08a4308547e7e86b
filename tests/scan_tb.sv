`timescale 1ns / 1ps

// Scan shift at 20 MHz through the partition's and the top's chains
module scan_tb;

  localparam int TRIAL_CHAINS = 4;
  localparam int TOP_CHAINS = 21;

  logic clk = 1'b0;
  logic [TRIAL_CHAINS-1:0] trial_in;
  wire [TRIAL_CHAINS-1:0] trial_out;
  logic [TOP_CHAINS-1:0] top_in;
  wire [TOP_CHAINS-1:0] top_out;

  always #25.0 clk = ~clk;

  // Every other input floats, since shift selects the scan data alone.
  qte_trial u_trial (
    .clk_core  (clk),
    .rst_core_n(1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (trial_in),
    .scan_out  (trial_out)
  );

  qte_top u_top (
    .clk_core  (clk),
    .clk_mux   (clk),
    .rst_core_n(1'b1),
    .rst_mux_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (top_in),
    .scan_out  (top_out)
  );

  // Each chain gets an alternating pattern of its own phase for one chain
  // length, then random bits for two, so that a whole chain of each comes out.
  // The chain's output is read before the bit for the next edge is driven.
  int length;
  int alternating;
  int cycles;

  initial begin
    if (!$value$plusargs("length=%d", length))
      length = 1000;
    alternating = length + 16;
    cycles = 3 * length + 32;
    $display("SHIFT_PHASES %0d %0d", alternating, cycles);
    void'($urandom(11));
    trial_in = '0;
    top_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < TRIAL_CHAINS; c++) begin
        trial_in[c] = t < alternating ? 1'((t + c) % 2) : 1'($urandom());
        $display("SHIFT qte_trial %0d %b%b", c, trial_in[c], trial_out[c]);
      end
      for (int c = 0; c < TOP_CHAINS; c++) begin
        top_in[c] = t < alternating ? 1'((t + c) % 2) : 1'($urandom());
        $display("SHIFT qte_top %0d %b%b", c, top_in[c], top_out[c]);
      end
    end
    $finish;
  end

endmodule
