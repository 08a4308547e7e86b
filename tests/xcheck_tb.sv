`timescale 1ns / 1ps

// Four-state check: no control output is unknown once both resets have acted
module xcheck_tb;

  localparam int PAIRS = 192;
  localparam int CHANNEL = 3;
  localparam int REPORTS = 20;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_mux = 1'b0;

  always #4.3475 clk_core = ~clk_core;

  initial begin
    #5.0;
    forever #18.5185 clk_mux = ~clk_mux;
  end

  // Pins
  logic rst_core_n;
  logic rst_mux_n;
  logic in_valid;
  logic in_config;
  logic in_mb_start;
  logic [3:0] in_channel;
  logic in_intra;
  logic in_slice_start;
  logic in_picture_start;
  logic [1:0] in_picture_type;
  logic [11:0] in_coef0;
  logic [11:0] in_coef1;
  wire out_valid;
  wire out_mb_start;
  wire [11:0] out_level0;
  wire [11:0] out_level1;
  wire [3:0] out_channel;
  wire [4:0] out_scale_code;
  wire [15:0] out_bit_count;
  wire [5:0] out_cbp;
  wire [5:0] out_error_flags;
  wire [7:0] out_drop_count;
  logic mux_alloc_valid;
  wire mux_alloc_ready;
  logic [3:0] mux_alloc_channel;
  logic [31:0] mux_alloc_drain;
  wire mux_cplx_valid;
  logic mux_cplx_ready;
  wire [3:0] mux_cplx_channel;
  wire [1:0] mux_cplx_picture_type;
  wire [31:0] mux_cplx_complexity;
  wire [27:0] mux_cplx_bits;
  wire mux_cplx_overrun;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = 'x;
  wire [20:0] scan_out;

  qte_top dut (.*);

  // Watched outputs
  wire [16:0] control = {out_valid, out_mb_start, out_error_flags, out_drop_count, mux_alloc_ready,
                         mux_cplx_valid, mux_cplx_overrun};
  wire [157:0] data = {out_level0, out_level1, out_channel, out_scale_code, out_bit_count, out_cbp,
                       mux_cplx_channel, mux_cplx_picture_type, mux_cplx_complexity, mux_cplx_bits};

  int core_low_edges;
  int mux_low_edges;
  bit armed;
  int faults;
  int data_unknown;
  int east_starts;
  int messages;
  int allocations;

  always @(posedge clk_core)
    if (rst_core_n === 1'b0)
      core_low_edges++;

  always @(posedge clk_mux)
    if (rst_mux_n === 1'b0)
      mux_low_edges++;

  // Both resets have acted once each pin has been low for its minimum.
  always @(posedge clk_core or posedge clk_mux)
    if (core_low_edges >= 40 && mux_low_edges >= 8)
      armed = 1;

  task automatic judge(string edge_name);
    if (!armed)
      return;
    if ($isunknown(control)) begin
      faults++;
      if (faults <= REPORTS)
        $display("XCHECK unknown at %0.3f ns (%s): out_valid %b out_mb_start %b out_error_flags %b out_drop_count %b mux_alloc_ready %b mux_cplx_valid %b mux_cplx_overrun %b",
                 $realtime, edge_name, out_valid, out_mb_start, out_error_flags, out_drop_count,
                 mux_alloc_ready, mux_cplx_valid, mux_cplx_overrun);
    end
    if ($isunknown(data))
      data_unknown++;
  endtask

  // Outputs are read on every edge of either clock
  always @(posedge clk_core) judge("clk_core rise");
  always @(negedge clk_core) judge("clk_core fall");
  always @(posedge clk_mux) judge("clk_mux rise");
  always @(negedge clk_mux) judge("clk_mux fall");

  always @(posedge clk_core)
    if (out_mb_start === 1'b1)
      east_starts++;

  always @(posedge clk_mux) begin
    if (mux_cplx_valid === 1'b1 && mux_cplx_ready === 1'b1)
      messages++;
    if (mux_alloc_valid === 1'b1 && mux_alloc_ready === 1'b1)
      allocations++;
  end

  // West port, driven after the falling edge; every field that is not
  // sampled is unknown
  task automatic west_idle();
    @(negedge clk_core);
    in_valid = 1'b0;
    in_config = 'x;
    in_mb_start = 'x;
    in_channel = 'x;
    in_intra = 'x;
    in_slice_start = 'x;
    in_picture_start = 'x;
    in_picture_type = 'x;
    in_coef0 = 'x;
    in_coef1 = 'x;
  endtask

  task automatic config_word(int opcode, int channel, int a, int d);
    @(negedge clk_core);
    in_valid = 1'b1;
    in_config = 1'b1;
    in_mb_start = 'x;
    in_channel = channel[3:0];
    in_intra = 'x;
    in_slice_start = 'x;
    in_picture_start = 'x;
    in_picture_type = 'x;
    in_coef1 = {opcode[3:0], a[7:0]};
    in_coef0 = d[11:0];
  endtask

  task automatic payload_word(int opcode, int channel, longint payload);
    config_word(4, 0, int'(payload[39:32]), int'(payload[31:20]));
    config_word(opcode, channel, int'(payload[19:12]), int'(payload[11:0]));
  endtask

  task automatic configure(int channel);
    // Matrix 0 intra, matrix 1 non-intra
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 32; k++) begin
        config_word(1, 0, (m << 5) | k, 16 + k);
        config_word(1, 0, (m << 5) | k, 256 | (17 + k));
      end
    config_word(2, channel, 0, (1 << 8) | (0 << 4));
    for (int n = 0; n < 8; n++)
      config_word(3, channel, n, 2 + 3 * n);
    payload_word(5, channel, 40'd200000);
    payload_word(6, channel, 40'd100000 << 16);
    payload_word(7, channel, 40'd1500 << 16);
  endtask

  task automatic macroblock(int channel, bit intra, bit picture, int picture_type, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_config = 1'b0;
      in_mb_start = i == 0;
      if (i == 0) begin
        in_channel = channel[3:0];
        in_intra = intra;
        in_slice_start = picture;
        in_picture_start = picture;
        in_picture_type = picture_type[1:0];
      end else begin
        in_channel = 'x;
        in_intra = 'x;
        in_slice_start = 'x;
        in_picture_start = 'x;
        in_picture_type = 'x;
      end
      in_coef0 = (i % 32 == 0) ? 12'(400 + $urandom_range(0, 400)) : 12'($urandom_range(0, 60) - 30);
      in_coef1 = (i % 32 < 6) ? 12'($urandom_range(0, 80) - 40) : 12'd0;
    end
  endtask

  // North link, driven after the falling edge of clk_mux
  task automatic allocation(int channel, int drain);
    @(negedge clk_mux);
    mux_alloc_valid = 1'b1;
    mux_alloc_channel = channel[3:0];
    mux_alloc_drain = drain;
    do
      @(posedge clk_mux);
    while (mux_alloc_ready !== 1'b1);
    @(negedge clk_mux);
    mux_alloc_valid = 1'b0;
    mux_alloc_channel = 'x;
    mux_alloc_drain = 'x;
  endtask

  always @(negedge clk_mux)
    if (rst_mux_n === 1'b1)
      mux_cplx_ready = $urandom_range(0, 2) != 0;

  // Run
  initial begin
    void'($urandom(7));
    rst_core_n = 1'b0;
    rst_mux_n = 1'b0;
    in_valid = 'x;
    in_config = 'x;
    in_mb_start = 'x;
    in_channel = 'x;
    in_intra = 'x;
    in_slice_start = 'x;
    in_picture_start = 'x;
    in_picture_type = 'x;
    in_coef0 = 'x;
    in_coef1 = 'x;
    mux_alloc_valid = 'x;
    mux_alloc_channel = 'x;
    mux_alloc_drain = 'x;
    mux_cplx_ready = 'x;

    // Inputs turn known only while the pins are still low.
    repeat (50) @(negedge clk_core);
    in_valid = 1'b0;
    mux_alloc_valid = 1'b0;
    mux_cplx_ready = 1'b0;
    repeat (2) west_idle();
    rst_core_n = 1'b1;
    @(negedge clk_mux);
    rst_mux_n = 1'b1;
    repeat (10) west_idle();

    configure(CHANNEL);
    repeat (3) west_idle();
    macroblock(CHANNEL, 1, 1, 1, PAIRS);
    macroblock(CHANNEL, 0, 0, 1, PAIRS);
    fork
      allocation(CHANNEL, 1800 << 16);
      macroblock(5, 1, 1, 1, PAIRS);
    join
    macroblock(CHANNEL, 1, 1, 2, PAIRS);
    macroblock(CHANNEL, 0, 0, 2, 100);
    repeat (4) west_idle();
    macroblock(CHANNEL, 0, 0, 2, PAIRS);
    macroblock(CHANNEL, 1, 1, 3, PAIRS);
    repeat (400) west_idle();
    if (east_starts < 4 || messages < 1 || allocations < 1 || out_drop_count < 2)
      $error("XCHECK FAIL the run did too little: %0d east starts, %0d messages, %0d allocations, %0d drops",
             east_starts, messages, allocations, out_drop_count);
    $display("XCHECK %0d east starts, %0d messages, %0d allocations, drop count %0d, flags %b",
             east_starts, messages, allocations, out_drop_count, out_error_flags);

    // Each reset alone, in mid-traffic
    fork
      macroblock(CHANNEL, 1, 1, 1, PAIRS);
      begin
        repeat (100) @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (48) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    repeat (8) west_idle();
    configure(CHANNEL);
    fork
      macroblock(CHANNEL, 1, 1, 1, PAIRS);
      begin
        repeat (3) @(negedge clk_mux);
        rst_mux_n = 1'b0;
        repeat (10) @(negedge clk_mux);
        rst_mux_n = 1'b1;
      end
    join
    macroblock(CHANNEL, 0, 0, 1, PAIRS);
    macroblock(CHANNEL, 1, 1, 2, PAIRS);
    allocation(CHANNEL, 1200 << 16);
    repeat (400) west_idle();
    if (east_starts < 7 || allocations < 2)
      $error("XCHECK FAIL too little after the resets: %0d east starts, %0d allocations",
             east_starts, allocations);
    $display("XCHECK after both resets: %0d east starts, %0d messages, %0d allocations",
             east_starts, messages, allocations);

    $display("XCHECK %0d edges with an unknown data output bit", data_unknown);
    if (faults) begin
      $error("XCHECK FAIL %0d edges with an unknown control output", faults);
    end else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #400000;
    $error("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
