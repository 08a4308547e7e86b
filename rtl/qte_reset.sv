// Reset sequencing for both clock domains. Each pin is sampled in its own
// domain. The core reset asserts once its synchronizer has been low for 33
// edges in a row, so the link has stopped taking allocations and the last one
// is written before the core stops, and it releases on the next edge. A distribution register per
// partition and one for the top, followed by the top's local register, keep
// all five regions at the same depth. In scan mode every reset that clears
// flops, and every reset view used as a clear, is taken from its pin.
module qte_reset (
  input  logic       clk_core,
  input  logic       clk_mux,
  input  logic       rst_core_n,
  input  logic       rst_mux_n,
  input  logic       scan_mode,

  output logic       core_rst_n,
  output logic [3:0] trial_rst_n,
  output logic       link_rst_n,
  output logic       link_stop_n,
  output logic       core_up_mux,
  output logic       link_up_core
);

  // Core domain
  logic        core_sync_n;
  logic [31:0] core_history;
  logic        core_timed_n;
  logic        core_dist_n;
  logic [3:0]  trial_dist_n;
  logic        core_local_n;

  qte_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rst_n_sync(core_sync_n)
  );

  // A plain shift register rather than a counter, so the timed reset is
  // known 35 edges after power-up even in a four-state simulation. Every
  // sample is ORed, because a fall soon after a rise still finds the last
  // reset's low samples in the history.
  always_ff @(posedge clk_core) begin
    core_history <= {core_history[30:0], core_sync_n};
    core_timed_n <= core_sync_n || (|core_history);
  end

  // Distribution and local registers
  always_ff @(posedge clk_core) begin
    core_dist_n <= core_timed_n;
    trial_dist_n <= {4{core_timed_n}};
    core_local_n <= core_dist_n;
  end

  assign core_rst_n = scan_mode ? rst_core_n : core_local_n;
  assign trial_rst_n = scan_mode ? {4{rst_core_n}} : trial_dist_n;

  // Link domain
  logic       link_sync_n;
  logic [2:0] link_history;
  logic       link_local_n;

  qte_reset_sync u_link_sync (
    .clk       (clk_mux),
    .rst_n     (rst_mux_n),
    .rst_n_sync(link_sync_n)
  );

  // As in the core domain, a reset needs four low samples in a row
  always_ff @(posedge clk_mux) begin
    link_history <= {link_history[1:0], link_sync_n};
    link_local_n <= link_sync_n || (|link_history);
  end

  assign link_rst_n = scan_mode ? rst_mux_n : link_local_n;
  assign link_stop_n = scan_mode ? rst_mux_n : link_sync_n;

  // Views of the other domain
  logic core_pin_sync_n;
  logic link_local_sync_n;

  qte_reset_sync u_core_pin_sync (
    .clk       (clk_mux),
    .rst_n     (rst_core_n),
    .rst_n_sync(core_pin_sync_n)
  );

  qte_sync u_link_up_sync (
    .clk(clk_core),
    .d  (link_local_n),
    .q  (link_local_sync_n)
  );

  assign core_up_mux = scan_mode ? rst_core_n : core_pin_sync_n;
  assign link_up_core = scan_mode ? rst_mux_n : link_local_sync_n;

endmodule
