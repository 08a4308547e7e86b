// Read-out and east output. The select root register loads on edge 216 of
// the macroblock and the register beside the chosen partition on 217, so the
// partition's read-out starts from its input register on 218. The levels
// come back through a receive register beside each partition, the east mux
// adds the header to the first pair, and the output register launches that
// pair on edge 224. The idle edges between the decision and the select are
// the spare of the schedule.
module qte_output
  import qte_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Schedule and decision
  input  logic [4:0]                    step,
  input  logic [3:0]                    current_channel,
  input  logic [1:0]                    chosen_partition,
  input  logic                          chosen_lane,
  input  logic [LEVEL_ADDR_W-1:0]       chosen_base,
  input  logic [BITS_W-1:0]             chosen_bits,
  input  logic [5:0]                    chosen_cbp,
  input  logic [SCALE_CODE_W-1:0]       chosen_scale_code,

  // Partition read-out
  output logic [3:0]                    rd_valid,
  output logic [3:0]                    rd_lane,
  output logic [3:0][LEVEL_ADDR_W-1:0]  rd_base,
  input  logic [3:0]                    lvl_valid,
  input  logic [3:0][LEVEL_W-1:0]       lvl_level0,
  input  logic [3:0][LEVEL_W-1:0]       lvl_level1,

  // Status
  input  logic [5:0]                    error_flags,
  input  logic [7:0]                    drop_count,

  output logic                          out_valid,
  output logic                          out_mb_start,
  output logic [LEVEL_W-1:0]            out_level0,
  output logic [LEVEL_W-1:0]            out_level1,
  output logic [3:0]                    out_channel,
  output logic [SCALE_CODE_W-1:0]       out_scale_code,
  output logic [BITS_W-1:0]             out_bit_count,
  output logic [5:0]                    out_cbp,
  output logic [5:0]                    out_error_flags,
  output logic [7:0]                    out_drop_count
);

  // Steps, as loads of the registers named: 23 select root, 29 east
  // select, 30 east mux with header.
  localparam logic [4:0] STEP_SELECT = 5'd23;
  localparam logic [4:0] STEP_EAST_SELECT = 5'd29;
  localparam logic [4:0] STEP_HEADER = 5'd30;

  // Select root
  logic                    select_q;
  logic [1:0]              select_partition_q;
  logic                    select_lane_q;
  logic [LEVEL_ADDR_W-1:0] select_base_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      select_q <= 1'b0;
    else
      select_q <= step == STEP_SELECT;

  always_ff @(posedge clk) begin
    select_partition_q <= chosen_partition;
    select_lane_q <= chosen_lane;
    select_base_q <= chosen_base;
  end

  // One register beside each partition, both directions
  logic [3:0]                level_valid_q;
  logic [3:0][LEVEL_W-1:0]   level0_q;
  logic [3:0][LEVEL_W-1:0]   level1_q;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        rd_valid[p] <= 1'b0;
        level_valid_q[p] <= 1'b0;
      end else begin
        rd_valid[p] <= select_q && select_partition_q == 2'(p);
        level_valid_q[p] <= lvl_valid[p];
      end

    always_ff @(posedge clk) begin
      rd_lane[p] <= select_lane_q;
      rd_base[p] <= select_base_q;
      level0_q[p] <= lvl_level0[p];
      level1_q[p] <= lvl_level1[p];
    end
  end

  // East mux
  // The select is taken just before the first pair and held for the whole
  // macroblock, since the next decision comes before this read-out ends.
  logic [1:0]              east_partition_q;
  logic                    east_valid;
  logic                    header;
  logic                    mux_valid_q;
  logic                    mux_start_q;
  logic [LEVEL_W-1:0]      mux_level0_q;
  logic [LEVEL_W-1:0]      mux_level1_q;
  logic [3:0]              mux_channel_q;
  logic [SCALE_CODE_W-1:0] mux_scale_code_q;
  logic [BITS_W-1:0]       mux_bit_count_q;
  logic [5:0]              mux_cbp_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      east_partition_q <= '0;
    else if (step == STEP_EAST_SELECT)
      east_partition_q <= chosen_partition;

  assign east_valid = level_valid_q[east_partition_q];
  assign header = step == STEP_HEADER;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mux_valid_q <= 1'b0;
      mux_start_q <= 1'b0;
      mux_level0_q <= '0;
      mux_level1_q <= '0;
      mux_channel_q <= '0;
      mux_scale_code_q <= '0;
      mux_bit_count_q <= '0;
      mux_cbp_q <= '0;
    end else begin
      mux_valid_q <= east_valid;
      mux_start_q <= header;
      mux_level0_q <= east_valid ? level0_q[east_partition_q] : '0;
      mux_level1_q <= east_valid ? level1_q[east_partition_q] : '0;
      mux_channel_q <= header ? current_channel : '0;
      mux_scale_code_q <= header ? chosen_scale_code : '0;
      mux_bit_count_q <= header ? chosen_bits : '0;
      mux_cbp_q <= header ? chosen_cbp : '0;
    end

  // Output registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mb_start <= 1'b0;
      out_level0 <= '0;
      out_level1 <= '0;
      out_channel <= '0;
      out_scale_code <= '0;
      out_bit_count <= '0;
      out_cbp <= '0;
      out_error_flags <= '0;
      out_drop_count <= '0;
    end else begin
      out_valid <= mux_valid_q;
      out_mb_start <= mux_start_q;
      out_level0 <= mux_level0_q;
      out_level1 <= mux_level1_q;
      out_channel <= mux_channel_q;
      out_scale_code <= mux_scale_code_q;
      out_bit_count <= mux_bit_count_q;
      out_cbp <= mux_cbp_q;
      out_error_flags <= error_flags;
      out_drop_count <= drop_count;
    end

  // Assertions
  logic check_enable;

  qte_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(check_enable)
  );

  // The first level pair and the header leave together
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) mux_start_q |-> mux_valid_q);

endmodule
