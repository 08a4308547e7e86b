`timescale 1ns / 1ps

// Port trace of the top-level testbench, written to +trace=FILE
module qte_trace;

  qte_tb bench ();

  wire [98:0] inputs = {bench.rst_core_n, bench.rst_mux_n, bench.in_valid, bench.in_config,
                         bench.in_mb_start, bench.in_channel, bench.in_intra, bench.in_slice_start,
                         bench.in_picture_start, bench.in_picture_type, bench.in_coef0, bench.in_coef1,
                         bench.mux_alloc_valid, bench.mux_alloc_channel, bench.mux_alloc_drain,
                         bench.mux_cplx_ready, bench.scan_en, bench.scan_mode, bench.scan_in};
  wire [70:0] east = {bench.out_valid, bench.out_mb_start, bench.out_level0, bench.out_level1,
                      bench.out_channel, bench.out_scale_code, bench.out_bit_count, bench.out_cbp,
                      bench.out_error_flags, bench.out_drop_count};
  wire [68:0] north = {bench.mux_alloc_ready, bench.mux_cplx_valid, bench.mux_cplx_channel,
                       bench.mux_cplx_picture_type, bench.mux_cplx_complexity, bench.mux_cplx_bits,
                       bench.mux_cplx_overrun};
  wire [20:0] scan_out = bench.scan_out;

  // Nothing is judged before both reset pins have been low for their
  // minimum time.
  int core_low_edges;
  int mux_low_edges;

  always @(posedge bench.clk_core)
    if (bench.rst_core_n === 1'b0)
      core_low_edges++;

  always @(posedge bench.clk_mux)
    if (bench.rst_mux_n === 1'b0)
      mux_low_edges++;

  integer trace;
  string line;
  string previous;

  initial begin
    string name;
    if (!$value$plusargs("trace=%s", name))
      name = "port_trace.txt";
    trace = $fopen(name, "w");
    previous = "";
  end

  // Every port is sampled 1 ps after each edge of either clock, when the
  // registers and the logic behind them have settled in a simulation without
  // delays, and a line with the time in ps is written when any port changed.
  task automatic sample();
    #0.001;
    line = $sformatf("%b %b %b %b", inputs, east, north, scan_out);
    if (core_low_edges < 40 || mux_low_edges < 8)
      return;
    if (line != previous)
      $fwrite(trace, "%0d %s\n", longint'($realtime * 1000.0), line);
    previous = line;
  endtask

  always @(posedge bench.clk_core) sample();
  always @(negedge bench.clk_core) sample();
  always @(posedge bench.clk_mux) sample();
  always @(negedge bench.clk_mux) sample();

  final
    $fclose(trace);

endmodule
