// Candidate scales of each lane for every channel. Each channel and lane has
// its own register bank behind a clock gate that opens only for its write.
// The lane's entry is latched when a macroblock starts and stays with it
// until its totals have left.
module qte_scale_table
  import qte_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_en,

  // Write, from the input register
  input  logic                                        write_valid,
  input  logic [1:0]                                  write_lane,
  input  logic [3:0]                                  write_channel,
  input  logic [SCALE_CODE_W-1:0]                     write_scale_code,
  input  logic [QUANT_SCALE_W-1:0]                    write_quant_scale,
  input  logic [SCALE_RECIP_W-1:0]                    write_reciprocal,

  // Macroblock start, from the input register
  input  logic                                        mb_start,
  input  logic [3:0]                                  channel,

  output logic [TRIAL_LANES-1:0][QUANT_SCALE_W-1:0]   pair_quant_scale,
  output logic [TRIAL_LANES-1:0][SCALE_CODE_W-1:0]    scale_code,
  output logic [TRIAL_LANES-1:0][QUANT_SCALE_W-1:0]   quant_scale,
  output logic [TRIAL_LANES-1:0][SCALE_RECIP_W-1:0]   reciprocal
);

  typedef struct packed {
    logic [SCALE_CODE_W-1:0]  scale_code;
    logic [QUANT_SCALE_W-1:0] quant_scale;
    logic [SCALE_RECIP_W-1:0] reciprocal;
  } scale_t;

  scale_t write_entry;
  scale_t table_q [TRIAL_LANES][CHANNELS];
  scale_t current_q [TRIAL_LANES];
  scale_t selected [TRIAL_LANES];

  assign write_entry = '{write_scale_code, write_quant_scale, write_reciprocal};

  // Table banks
  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_lane
    for (genvar entry = 0; entry < CHANNELS; entry++) begin : g_channel
      logic   bank_clk;
      scale_t bank_q;

      qte_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (write_valid && write_lane == 2'(lane) && write_channel == 4'(entry)),
        .test_enable(scan_en),
        .gated_clk  (bank_clk)
      );

      always_ff @(posedge bank_clk)
        bank_q <= write_entry;

      assign table_q[lane][entry] = bank_q;
    end
  end

  // Macroblock latch
  logic start_clk;

  qte_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (mb_start),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  // Channels 12 to 15 are never configured and read as zero
  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_current
    always_comb begin
      selected[lane] = '0;
      for (int entry = 0; entry < CHANNELS; entry++)
        if (channel == 4'(entry))
          selected[lane] = selected[lane] | table_q[lane][entry];
    end

    always_ff @(posedge start_clk)
      current_q[lane] <= selected[lane];

    // The first pair is weighted before the latch has loaded
    assign pair_quant_scale[lane] = mb_start ? selected[lane].quant_scale : current_q[lane].quant_scale;
    assign scale_code[lane] = current_q[lane].scale_code;
    assign quant_scale[lane] = current_q[lane].quant_scale;
    assign reciprocal[lane] = current_q[lane].reciprocal;
  end

endmodule
