`timescale 1ns / 1ps

// Reset sequencing at the top's pins
module reset_tb;
  import qte_model_pkg::*;
  import qte_stimulus_pkg::*;

  localparam int REPORTS = 40;
  localparam int CHANNEL = 11;
  localparam longint TARGET = 1000000;
  localparam int RESERVED_OPCODE = 11;
  localparam bit [5:0] RESERVED_FLAG = 6'h10;
  localparam longint FULL_DRAIN = 64'hffffffff;
  localparam longint FIRST_DRAIN = 64'd300 <<< 16;
  localparam int READY_EDGES = 8;

  // Finest first, so code 4 leaves when every candidate holds and code 25
  // when none does
  int codes[8] = '{4, 7, 10, 13, 16, 19, 22, 25};

  // Clocks
  real core_period;
  real mux_period = 37.037;
  real mux_phase;
  logic clk_core = 1'b0;
  logic clk_mux = 1'b0;
  longint core_edge = 0;
  longint mux_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if (!$value$plusargs("mux_phase_ns=%f", mux_phase))
      mux_phase = 5.0;
    #(mux_phase);
    forever #(mux_period / 2.0) clk_mux = ~clk_mux;
  end

  // Pins
  logic rst_core_n = 1'b0;
  logic rst_mux_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_config = 1'b0;
  logic in_mb_start = 1'b0;
  logic [3:0] in_channel = '0;
  logic in_intra = 1'b0;
  logic in_slice_start = 1'b0;
  logic in_picture_start = 1'b0;
  logic [1:0] in_picture_type = '0;
  logic [11:0] in_coef0 = '0;
  logic [11:0] in_coef1 = '0;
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
  logic mux_alloc_valid = 1'b0;
  wire mux_alloc_ready;
  logic [3:0] mux_alloc_channel = '0;
  logic [31:0] mux_alloc_drain = '0;
  wire mux_cplx_valid;
  logic mux_cplx_ready = 1'b1;
  wire [3:0] mux_cplx_channel;
  wire [1:0] mux_cplx_picture_type;
  wire [31:0] mux_cplx_complexity;
  wire [27:0] mux_cplx_bits;
  wire mux_cplx_overrun;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  qte_top dut (.*);

  qte_model model;
  qte_stimulus stim;

  // Results
  string test_name;
  int errors;
  bit aborted;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORTS)
      $display("ERROR edge %0d (clk_mux edge %0d): %s", core_edge, mux_edge, text);
  endtask

  // Edge counts
  always @(posedge clk_core)
    core_edge = core_edge + 1;

  // Core pins
  // Words come from the stimulus queue one a cycle, after the falling edge.
  // A reset action on a word changes rst_core_n just after the rising edge
  // before the edge that samples the word.
  longint core_fall_edge = -1;
  longint core_fall_mux_edge = -1;
  realtime core_fall_time;
  longint core_rise_edge = -1;
  longint core_rise_mux_edge = -1;
  realtime core_rise_time;
  longint mb_start_edge = -1;

  // Expected out_error_flags of the core test, as steps in edge order
  bit watch_flags;
  longint step_edge[$];
  bit [5:0] step_value[$];

  // A fall just before the reserved word gives a later step first.
  function automatic void add_step(longint edge_number, bit [5:0] value);
    int i;
    i = step_edge.size();
    while (i > 0 && step_edge[i - 1] > edge_number)
      i--;
    step_edge.insert(i, edge_number);
    step_value.insert(i, value);
  endfunction

  always @(negedge clk_core) begin
    item_t item;
    item = '{default: 0};
    if (stim != null && stim.west_queue.size() > 0)
      item = stim.west_queue.pop_front();
    if (item.core_fall) begin
      rst_core_n = 1'b0;
      core_fall_edge = core_edge;
      core_fall_mux_edge = mux_edge;
      core_fall_time = $realtime;
      if (watch_flags)
        add_step(core_edge + 37, '0);
    end
    if (item.core_rise) begin
      rst_core_n = 1'b1;
      core_rise_edge = core_edge;
      core_rise_mux_edge = mux_edge;
      core_rise_time = $realtime;
    end
    in_valid = item.word.valid;
    in_config = item.word.is_config;
    in_mb_start = item.word.mb_start;
    in_channel = item.word.channel;
    in_intra = item.word.intra;
    in_slice_start = item.word.slice_start;
    in_picture_start = item.word.picture_start;
    in_picture_type = item.word.picture_type;
    in_coef0 = item.word.coef0;
    in_coef1 = item.word.coef1;
    if (item.word.valid && item.word.mb_start && !item.word.is_config)
      mb_start_edge = core_edge + 1;
    if (watch_flags && item.word.valid && item.word.is_config && item.word.coef1[11:8] == RESERVED_OPCODE)
      add_step(core_edge + 3, RESERVED_FLAG);
  end

  // Waits until every queued word has been driven
  task automatic sync();
    while (stim.west_queue.size() > 0)
      @(negedge clk_core);
  endtask

  function automatic longint last_core_change();
    return core_fall_edge > core_rise_edge ? core_fall_edge : core_rise_edge;
  endfunction

  // Status of the core test, one report for each reset pin change
  bit [5:0] flags_expected;
  bit flag_high;
  longint reported_change = -1;

  always @(negedge clk_core) begin
    while (step_edge.size() > 0 && step_edge[0] <= core_edge) begin
      flags_expected = step_value.pop_front();
      void'(step_edge.pop_front());
    end
    if (watch_flags) begin
      if (out_error_flags !== flags_expected && reported_change == last_core_change())
        errors++;
      else if (out_error_flags !== flags_expected) begin
        reported_change = last_core_change();
        if (core_fall_edge > core_rise_edge)
          fail($sformatf("out_error_flags %h, expected %h (d %0d, edge k+%0d)", out_error_flags,
                          flags_expected, core_fall_edge - core_rise_edge, core_edge - core_fall_edge));
        else
          fail($sformatf("out_error_flags %h, expected %h (edge m+%0d)", out_error_flags, flags_expected,
                          core_edge - core_rise_edge));
      end
      if (out_error_flags === RESERVED_FLAG)
        flag_high = 1;
      if (flag_high && core_fall_edge > core_rise_edge && core_edge > core_fall_edge && out_error_flags === '0) begin
        $display("d %0d: rst_core_n fell after edge k = %0d, out_error_flags 0 from edge k+%0d",
                 core_fall_edge - core_rise_edge, core_fall_edge, core_edge - core_fall_edge);
        flag_high = 0;
      end
    end
  end

  // East port
  longint east_edge[$];
  int east_channel[$];
  int east_code[$];

  always @(negedge clk_core)
    if (out_mb_start === 1'b1) begin
      east_edge.push_back(core_edge);
      east_channel.push_back(out_channel);
      east_code.push_back(out_scale_code);
    end

  // North link
  // The allocation is held while offered and dropped after the edge that
  // takes it.
  bit offer;
  longint offer_drain;
  int takes;
  longint take_mux_edge = -1;
  longint take_core_edge = -1;
  realtime take_time;
  // Both pins are low from time 0, as if rst_mux_n fell just after edge 0.
  longint link_fall_edge = 0;
  longint link_rise_edge = -1;

  always @(posedge clk_mux) begin
    mux_edge = mux_edge + 1;
    if (mux_alloc_valid === 1'b1 && mux_alloc_ready === 1'b1) begin
      takes++;
      take_mux_edge = mux_edge;
      take_core_edge = core_edge;
      take_time = $realtime;
      offer = 0;
    end
  end

  always @(negedge clk_mux) begin
    mux_alloc_valid = offer;
    mux_alloc_channel = offer ? 4'(CHANNEL) : '0;
    mux_alloc_drain = offer ? offer_drain[31:0] : '0;
    north_checks();
  end

  // From the given clk_mux edge after rst_mux_n fell until the 2nd after it
  // rises
  function automatic bit link_window(int first);
    return link_fall_edge >= 0 && mux_edge >= link_fall_edge + first &&
           (rst_mux_n === 1'b0 || mux_edge <= link_rise_edge + 2);
  endfunction

  // mux_alloc_ready must be 0 from the 4th clk_mux edge after rst_mux_n
  // falls until the 2nd after it rises, and from the 3rd after rst_core_n
  // falls for as long as that pin is low
  task automatic north_checks();
    bit link_quiet;
    bit core_quiet;
    link_quiet = link_window(4);
    core_quiet = core_fall_mux_edge >= 0 && rst_core_n === 1'b0 && mux_edge >= core_fall_mux_edge + 3;
    if ((link_quiet || core_quiet) && mux_alloc_ready !== 1'b0)
      fail($sformatf("mux_alloc_ready %b %0d clk_mux edges after %s fell", mux_alloc_ready,
                      link_quiet ? mux_edge - link_fall_edge : mux_edge - core_fall_mux_edge,
                      link_quiet ? "rst_mux_n" : "rst_core_n"));
    link_output_checks();
  endtask

  // A link reset clears every mux_* output (the specification, section
  // Clocks and resets): all are 0 from the 8th clk_mux edge after rst_mux_n
  // falls until the 2nd after it rises. The message outputs must then stay 0
  // until mux_cplx_valid rises, which is stricter than the specification:
  // it does not say what they show between messages. One report for each
  // fall of the pin.
  bit link_cleared;
  longint link_reset_edges;
  longint cleared_edges;
  longint link_reported_fall = -1;

  function automatic string mux_outputs();
    return $sformatf("mux_alloc_ready %b mux_cplx_valid %b mux_cplx_channel %h mux_cplx_picture_type %h mux_cplx_complexity %h mux_cplx_bits %h mux_cplx_overrun %b",
                     mux_alloc_ready, mux_cplx_valid, mux_cplx_channel, mux_cplx_picture_type,
                     mux_cplx_complexity, mux_cplx_bits, mux_cplx_overrun);
  endfunction

  task automatic link_output_checks();
    bit link_reset;
    bit message_zero;
    link_reset = link_window(8);
    message_zero = mux_cplx_channel === '0 && mux_cplx_picture_type === '0 && mux_cplx_complexity === '0 &&
                   mux_cplx_bits === '0 && mux_cplx_overrun === 1'b0;
    if (link_reset) begin
      link_cleared = 1;
      link_reset_edges++;
      if ((mux_alloc_ready !== 1'b0 || mux_cplx_valid !== 1'b0 || !message_zero) &&
          link_reported_fall != link_fall_edge) begin
        link_reported_fall = link_fall_edge;
        fail($sformatf("link in reset %0d clk_mux edges after rst_mux_n fell: %s", mux_edge - link_fall_edge,
                        mux_outputs()));
      end
    end else if (link_cleared) begin
      if (mux_cplx_valid === 1'b1)
        link_cleared = 0;
      else begin
        cleared_edges++;
        if (!message_zero && link_reported_fall != link_fall_edge) begin
          link_reported_fall = link_fall_edge;
          fail($sformatf("no message since the link reset, %0d clk_mux edges after rst_mux_n rose: %s",
                          mux_edge - link_rise_edge, mux_outputs()));
        end
      end
    end
  endtask

  task automatic offer_allocation(longint drain);
    @(negedge clk_mux);
    offer_drain = drain;
    offer = 1;
  endtask

  // rst_mux_n changes just after a clk_mux edge
  task automatic link_pin(bit value);
    @(negedge clk_mux);
    rst_mux_n = value;
    if (value)
      link_rise_edge = mux_edge;
    else
      link_fall_edge = mux_edge;
  endtask

  // Both pins are held low for 40 clk_core and 8 clk_mux cycles at least.
  function automatic int low_cycles(int cycles);
    int needed;
    needed = int'($ceil(10.0 * mux_period / core_period));
    return cycles > needed ? cycles : needed;
  endfunction

  task automatic wait_low(longint start_core, longint start_mux, int cycles);
    while (core_edge < start_core + low_cycles(cycles) || mux_edge < start_mux + 10)
      @(negedge clk_core);
  endtask

  // Power-up: both pins low, the link released first
  task automatic power_up(bit release_core);
    stim.idle(low_cycles(50));
    sync();
    link_pin(1);
    if (release_core) begin
      stim.pending_actions.core_rise = 1;
      stim.idle(20);
      sync();
    end
  endtask

  task automatic configure_channel(longint drain);
    stim.configure(CHANNEL, 0, 0, 0, 1, 1, codes, TARGET, TARGET, drain);
    stim.idle(30);
    sync();
  endtask

  // One intra macroblock of the channel, whose scale code tells which drain
  // the rate decision used
  task automatic check_macroblock(int expected_code, string label);
    coefs_t coefs;
    longint start;
    int found;
    stim.make_coefs(1, 20, 0, coefs);
    stim.send_mb(CHANNEL, 1, 1, 0, 1, coefs);
    sync();
    start = mb_start_edge;
    while (core_edge < start + LATENCY + 8)
      @(negedge clk_core);
    found = -1;
    foreach (east_edge[i])
      if (east_edge[i] > start)
        found = i;
    if (found < 0)
      fail($sformatf("%s: no macroblock left the east port after the one sampled at edge %0d", label, start));
    else if (east_edge[found] != start + LATENCY || east_channel[found] != CHANNEL ||
             east_code[found] != expected_code)
      fail($sformatf("%s: macroblock of channel %0d with scale code %0d at edge start+%0d, expected channel %0d with code %0d at start+%0d",
                      label, east_channel[found], east_code[found], east_edge[found] - start, CHANNEL,
                      expected_code, LATENCY));
    else
      $display("%s: channel %0d left with scale code %0d", label, CHANNEL, expected_code);
  endtask

  // Waits until the offered allocation is taken, at most the given clk_mux edges
  task automatic wait_take(int edges, output bit taken);
    longint limit;
    limit = mux_edge + edges;
    while (offer && mux_edge < limit)
      @(negedge clk_mux);
    taken = !offer;
  endtask

  // Tests

  // The reserved word sets out_error_flags[4] after edge m+8, and the fall
  // just after edge k = m+d must leave it set through edge k+36.
  task automatic test_core_fall_after_rise();
    int gaps[$];
    int low;
    for (int d = 4; d <= 31; d++)
      gaps.push_back(d);
    gaps = {gaps, 32, 33, 36, 40, 48, 64};
    low = low_cycles(50);
    power_up(0);
    stim.idle(10);
    sync();
    flags_expected = '0;
    watch_flags = 1;
    foreach (gaps[i])
      for (int j = 0; j < gaps[i] + low; j++) begin
        if (j == 0)
          stim.pending_actions.core_rise = 1;
        if (j == gaps[i])
          stim.pending_actions.core_fall = 1;
        if (j == 5)
          stim.send_config(RESERVED_OPCODE, 0, 0, 0);
        else
          stim.idle(1);
      end
    stim.pending_actions.core_rise = 1;
    stim.idle(20);
    sync();
    watch_flags = 0;
  endtask

  // rst_mux_n rises just after clk_mux edge r and falls again just after edge
  // r+gap while an allocation with the largest drain is offered. It must
  // reach the core before the link is reset or be taken after the link
  // leaves reset, so the macroblock leaves with the finest scale code.
  task automatic link_gap(int gap);
    int takes_before;
    longint start_core;
    longint r;
    bit taken;
    takes_before = takes;
    stim.write_fullness(CHANNEL, TARGET <<< 16);
    stim.write_drain(CHANNEL, 0);
    stim.idle(40);
    sync();
    link_pin(0);
    start_core = core_edge;
    repeat (9) @(negedge clk_mux);
    offer_allocation(FULL_DRAIN);
    wait_low(start_core, link_fall_edge, 60);
    link_pin(1);
    r = link_rise_edge;

    // A gap of 0 is a high pulse that no clk_mux edge samples.
    if (gap == 0) begin
      #(mux_period / 4.0);
      rst_mux_n = 1'b0;
      link_fall_edge = mux_edge;
    end else begin
      repeat (gap - 1) @(negedge clk_mux);
      link_pin(0);
    end
    wait_low(core_edge, link_fall_edge, 60);
    link_pin(1);
    wait_take(40, taken);
    if (!taken) begin
      fail($sformatf("gap %0d: allocation not taken 40 clk_mux edges after rst_mux_n rose", gap));
      return;
    end
    if (takes != takes_before + 1)
      fail($sformatf("gap %0d: %0d allocations taken, 1 offered", gap, takes - takes_before));
    $display("gap %0d: rst_mux_n rose after clk_mux edge r = %0d, fell after r+%0d, allocation taken on r+%0d",
             gap, r, gap, take_mux_edge - r);
    stim.idle(20);
    check_macroblock(codes[0], $sformatf("gap %0d", gap));
  endtask

  task automatic test_link_fall_after_rise();
    power_up(1);
    stim.write_matrix(1);
    configure_channel(0);
    for (int gap = 0; gap <= 24; gap++)
      link_gap(gap);
  endtask

  // rst_core_n rises just after edge m and falls again just after edge
  // k = m+d while an allocation is offered. Once the pin rises again the link
  // must offer and take a new allocation, and the core must use it.
  int cut_runs;
  int hung;

  task automatic restart_gap(int d);
    int low;
    longint k;
    realtime fall_time;
    realtime clear_time;
    longint waited;
    bit taken;
    string where;
    low = low_cycles(50);

    // Core reset with the allocation offered while the core is in reset
    stim.pending_actions.core_fall = 1;
    stim.idle(40);
    sync();
    offer_allocation(FIRST_DRAIN);
    stim.idle(low - 40);
    for (int j = 0; j < d + low; j++) begin
      if (j == 0)
        stim.pending_actions.core_rise = 1;
      if (j == d)
        stim.pending_actions.core_fall = 1;
      stim.idle(1);
    end
    stim.pending_actions.core_rise = 1;
    stim.idle(1);
    sync();
    k = core_fall_edge;
    fall_time = core_fall_time;
    clear_time = core_fall_time + 36.5 * core_period;

    // The link must offer again a few clk_mux edges after the rise.
    waited = mux_edge - core_rise_mux_edge;
    while (mux_alloc_ready !== 1'b1 && waited <= READY_EDGES) begin
      @(negedge clk_mux);
      waited = mux_edge - core_rise_mux_edge;
    end
    if (mux_alloc_ready === 1'b1)
      wait_take(READY_EDGES, taken);
    if (offer)
      where = "not taken";
    else if (take_time < fall_time)
      where = "taken before the fall";
    else if (take_time > core_rise_time)
      where = "taken after rst_core_n rose again";
    else if (take_time > clear_time)
      where = $sformatf("taken %0.1f ns after the fall, after edge k+37", take_time - fall_time);
    else
      where = $sformatf("taken %0.1f ns after the fall, on edge k+%0d, %0.1f ns before edge k+37",
                        take_time - fall_time, take_core_edge - k, clear_time - take_time);
    if (!offer && take_time > fall_time && take_time < clear_time && clear_time - take_time < mux_period)
      cut_runs++;
    if (mux_alloc_ready !== 1'b1) begin
      $display("d %0d: first allocation %s", d, where);
      fail($sformatf("d %0d: mux_alloc_ready still 0 %0d clk_mux edges after rst_core_n rose", d, waited));
      hung++;
      recover();
      return;
    end
    if (offer) begin
      fail($sformatf("d %0d: first allocation not taken", d));
      recover();
      return;
    end
    $display("d %0d: first allocation %s, mux_alloc_ready high %0d clk_mux edges after the rise",
             d, where, waited);

    // A new allocation must be taken and used.
    configure_channel(0);
    offer_allocation(FULL_DRAIN);
    wait_take(READY_EDGES, taken);
    if (!taken) begin
      fail($sformatf("d %0d: new allocation not taken", d));
      recover();
      return;
    end
    stim.idle(20);
    check_macroblock(codes[0], $sformatf("d %0d", d));
  endtask

  // A link reset frees a hung link, so the next run starts clean.
  task automatic recover();
    bit taken;
    link_pin(0);
    repeat (10) @(negedge clk_mux);
    link_pin(1);
    if (offer)
      wait_take(READY_EDGES + 4, taken);
    else
      repeat (READY_EDGES) @(negedge clk_mux);
    if (mux_alloc_ready !== 1'b1) begin
      fail("mux_alloc_ready still 0 after a link reset");
      aborted = 1;
    end
    offer = 0;
  endtask

  // With cut set, at least one d must have the link take the first
  // allocation after the fall and less than a clk_mux period before edge
  // k+37. The acknowledge needs a clk_mux edge after the take to reach the
  // link, so the core reset comes first. The gaps cover 160 ns at any period.
  task automatic test_alloc_restart(bit cut);
    int gaps[$];
    int extra_gaps[2] = '{40, 64};
    power_up(1);
    stim.write_matrix(1);
    configure_channel(0);
    for (int d = 4; d <= 32 || d * core_period < 160.0; d++)
      gaps.push_back(d);
    foreach (extra_gaps[i])
      if (extra_gaps[i] > gaps[$])
        gaps.push_back(extra_gaps[i]);
    foreach (gaps[i]) begin
      restart_gap(gaps[i]);
      if (aborted)
        break;
    end
    if (cut && !aborted && cut_runs == 0)
      fail($sformatf("no first allocation was taken within a clk_mux period before edge k+37 at %0.3f ns",
                      core_period));
    if (hung > 0)
      $display("%0d of %0d runs left mux_alloc_ready 0 after rst_core_n rose", hung, gaps.size());
    if (cut)
      $display("%0d runs took the first allocation within a clk_mux period before edge k+37", cut_runs);
  endtask

  // Pictures of the channel close while the multiplexer takes nothing, so
  // the third closed picture replaces the second's message and carries
  // mux_cplx_overrun. The link is reset while that message is offered: every
  // mux_* output must go to 0 and the message data must stay 0 until the
  // message is offered again.
  task automatic test_link_outputs();
    coefs_t coefs;
    longint limit;
    longint edges_before;
    longint cleared_before;
    bit overrun_offered;
    mux_cplx_ready = 1'b0;
    power_up(1);
    if (link_reset_edges == 0)
      fail("no clk_mux edge was checked while the link was in reset at power-up");
    stim.write_matrix(1);
    configure_channel(0);
    stim.make_coefs(1, 20, 0, coefs);
    repeat (4)
      stim.send_mb(CHANNEL, 1, 1, 1, 1, coefs);
    stim.idle(300);
    sync();

    // The first closed picture is offered; take it.
    if (mux_cplx_valid !== 1'b1 || mux_cplx_overrun !== 1'b0) begin
      fail($sformatf("first closed picture not offered without overrun: %s", mux_outputs()));
      return;
    end
    @(negedge clk_mux);
    mux_cplx_ready = 1'b1;
    @(negedge clk_mux);
    mux_cplx_ready = 1'b0;

    // The third picture's message, which replaced the second's, follows.
    limit = mux_edge + 20;
    while (!(mux_cplx_valid === 1'b1 && mux_cplx_overrun === 1'b1) && mux_edge < limit)
      @(negedge clk_mux);
    overrun_offered = mux_cplx_valid === 1'b1 && mux_cplx_overrun === 1'b1;
    if (!overrun_offered) begin
      fail($sformatf("no message with mux_cplx_overrun offered 20 clk_mux edges after the first was taken: %s",
                      mux_outputs()));
      return;
    end
    $display("offered before the link reset: %s", mux_outputs());

    // Link reset with that message offered
    edges_before = link_reset_edges;
    cleared_before = cleared_edges;
    link_pin(0);
    wait_low(core_edge, link_fall_edge, 60);
    link_pin(1);
    limit = mux_edge + 40;
    while (mux_cplx_valid !== 1'b1 && mux_edge < limit)
      @(negedge clk_mux);
    if (link_reset_edges == edges_before || cleared_edges == cleared_before)
      fail($sformatf("the link reset was checked on %0d clk_mux edges in reset and %0d after it",
                      link_reset_edges - edges_before, cleared_edges - cleared_before));
    if (mux_cplx_valid !== 1'b1)
      fail("the message in flight was not offered again 40 clk_mux edges after rst_mux_n rose");
    else
      $display("offered again %0d clk_mux edges after rst_mux_n rose: %s", mux_edge - link_rise_edge,
               mux_outputs());
    mux_cplx_ready = 1'b1;
    repeat (4) @(negedge clk_mux);
    $display("link reset checked on %0d clk_mux edges in reset and %0d after it, before the next message",
             link_reset_edges - edges_before, cleared_edges - cleared_before);
  endtask

  // Run
  realtime watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2000000.0;
    #(watchdog_ns);
    $display("RESET FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    model = new();
    stim = new(model, 1);
    stim.build_matrices();
    $display("test %s, clk_core %0.3f ns, clk_mux %0.3f ns from %0.3f ns", test_name, core_period, mux_period,
             mux_phase);
    case (test_name)
      "core_fall_after_rise": test_core_fall_after_rise();
      "link_fall_after_rise": test_link_fall_after_rise();
      "alloc_restart": test_alloc_restart(0);
      "alloc_restart_cut": test_alloc_restart(1);
      "link_outputs": test_link_outputs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0 && !aborted)
      $display("RESET PASS %s at %0.3f ns, %0d core edges", test_name, core_period, core_edge);
    else
      $display("RESET FAIL %s at %0.3f ns: %0d errors", test_name, core_period, errors);
    $finish;
  end

endmodule
