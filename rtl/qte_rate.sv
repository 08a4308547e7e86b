// Rate decision and VBV record access. A taken macroblock starts the slot
// timer one edge after its last pair; step s of the timer is edge 192 + s of
// the macroblock. The record is read at fixed steps, reduced to one limit on
// the bit count before the totals arrive, and the eight projections are
// then a compare each. The fullness is written back in a fixed slot, queued
// configuration words write only outside the span from the last pair to
// that write-back, and allocations take any slot left.
module qte_rate
  import qte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           link_up,

  // Completed macroblock
  input  logic                           mb_done,
  input  logic [3:0]                     mb_channel,
  input  logic                           mb_picture_start,
  input  logic [1:0]                     mb_picture_type,

  // Partition totals
  input  logic [3:0]                     bits_valid,
  input  logic [3:0][LEVEL_ADDR_W-1:0]   bits_base,
  input  logic [3:0][BITS_W-1:0]         bits_total0,
  input  logic [3:0][BITS_W-1:0]         bits_total1,
  input  logic [3:0][5:0]                bits_cbp0,
  input  logic [3:0][5:0]                bits_cbp1,
  input  logic [3:0][SCALE_CODE_W-1:0]   bits_scale_code0,
  input  logic [3:0][SCALE_CODE_W-1:0]   bits_scale_code1,
  input  logic [3:0][QUANT_SCALE_W-1:0]  bits_quant_scale0,
  input  logic [3:0][QUANT_SCALE_W-1:0]  bits_quant_scale1,

  // East queue
  input  logic                           queue_valid,
  input  logic [1:0]                     queue_kind,
  input  logic [3:0]                     queue_channel,
  input  logic [FULLNESS_W-1:0]          queue_data,
  output logic                           queue_pop,

  // Allocation crossing, core half
  input  logic                           alloc_request,
  input  logic [3:0]                     alloc_channel,
  input  logic [DRAIN_W-1:0]             alloc_drain,
  output logic                           alloc_acknowledge,

  // Schedule and decision
  output logic [4:0]                     step,
  output logic [3:0]                     current_channel,
  output logic                           current_picture_start,
  output logic [1:0]                     current_picture_type,
  output logic [1:0]                     chosen_partition,
  output logic                           chosen_lane,
  output logic [LEVEL_ADDR_W-1:0]        chosen_base,
  output logic [BITS_W-1:0]              chosen_bits,
  output logic [5:0]                     chosen_cbp,
  output logic [SCALE_CODE_W-1:0]        chosen_scale_code,
  output logic [QUANT_SCALE_W-1:0]       chosen_quant_scale
);

  // Slot timer
  // Steps, as loads of the registers named: 8 read drain, 9 read fullness
  // and target, 11 drain, 12 and 13 fullness less drain in two halves,
  // 14 limit, 16 decision, 17 write-back.
  localparam logic [4:0] STEP_READ_DRAIN = 5'd8;
  localparam logic [4:0] STEP_READ_FULLNESS = 5'd9;
  localparam logic [4:0] STEP_DRAIN = 5'd11;
  localparam logic [4:0] STEP_BALANCE_LOW = 5'd12;
  localparam logic [4:0] STEP_BALANCE_HIGH = 5'd13;
  localparam logic [4:0] STEP_LIMIT = 5'd14;
  localparam logic [4:0] STEP_DECIDE = 5'd16;
  localparam logic [4:0] STEP_WRITE_BACK = 5'd17;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step <= '0;
    else if (mb_done)
      step <= 5'd1;
    else if (step != 5'd0)
      step <= step + 1'b1;

  always_ff @(posedge clk)
    if (mb_done) begin
      current_channel <= mb_channel;
      current_picture_start <= mb_picture_start;
      current_picture_type <= mb_picture_type;
    end

  logic read_drain;
  logic read_fullness;
  logic write_back;
  logic mb_slot;
  logic queue_blocked;

  assign read_drain = step == STEP_READ_DRAIN;
  assign read_fullness = step == STEP_READ_FULLNESS;
  assign write_back = step == STEP_WRITE_BACK;
  assign mb_slot = read_drain || read_fullness || write_back;
  assign queue_blocked = mb_done || (step != 5'd0 && step <= STEP_WRITE_BACK);

  // Allocation crossing
  // The channel and drain are copied on the edge the request is seen, while
  // the link holds them still, because a link reset may clear the link's copy
  // before the write gets its slot. After a reset of either side the request
  // must be seen low once before a new one is taken, so no cleared level
  // reads as a request.
  logic request_seen;
  logic armed_q;
  logic alloc_pending_q;
  logic alloc_go;
  logic alloc_take;
  logic [3:0] alloc_channel_q;
  logic [DRAIN_W-1:0] alloc_drain_q;

  qte_sync u_request_sync (
    .clk(clk),
    .d  (alloc_request),
    .q  (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed_q <= 1'b0;
      alloc_acknowledge <= 1'b0;
      alloc_pending_q <= 1'b0;
    end else begin
      if (!link_up) begin
        armed_q <= 1'b0;
        alloc_acknowledge <= 1'b0;
      end else if (alloc_acknowledge) begin
        if (!request_seen && !alloc_pending_q && !alloc_go)
          alloc_acknowledge <= 1'b0;
      end else if (armed_q && request_seen) begin
        alloc_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        armed_q <= 1'b1;
      end
      if (alloc_take)
        alloc_pending_q <= 1'b1;
      else if (alloc_go)
        alloc_pending_q <= 1'b0;
    end

  assign alloc_take = link_up && !alloc_acknowledge && armed_q && request_seen;

  always_ff @(posedge clk)
    if (alloc_take) begin
      alloc_channel_q <= alloc_channel;
      alloc_drain_q <= alloc_drain;
    end

  // VBV SRAM controls
  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            ram_address;
  logic [63:0]           ram_data;
  logic [7:0]            ram_mask;
  logic [63:0]           record;
  logic [FULLNESS_W-1:0] fullness_new;
  logic                  queue_go;

  // Allocations go ahead of queued words, which have a long window
  assign alloc_go = alloc_pending_q && !mb_slot;
  assign queue_go = queue_valid && !queue_blocked && !alloc_go;
  assign queue_pop = queue_go;

  // An allocation for channel 12 to 15 takes its slot but no access, so it
  // never disturbs the record held at the SRAM's output.
  logic alloc_write;

  assign alloc_write = alloc_go && alloc_channel_q < 4'(CHANNELS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= mb_slot || queue_go || alloc_write;
      ram_write <= write_back || queue_go || alloc_write;
    end

  always_ff @(posedge clk)
    if (read_drain) begin
      ram_address <= {3'b000, current_channel, 1'b1};
    end else if (read_fullness) begin
      ram_address <= {3'b000, current_channel, 1'b0};
    end else if (write_back) begin
      ram_address <= {3'b000, current_channel, 1'b0};
      ram_data <= {24'd0, fullness_new};
      ram_mask <= 8'h1f;
    end else if (alloc_go) begin
      ram_address <= {3'b000, alloc_channel_q, 1'b1};
      ram_data <= {32'd0, alloc_drain_q};
      ram_mask <= 8'h0f;
    end else if (queue_go) begin
      ram_address <= {3'b000, queue_channel, queue_kind == 2'd2};
      case (queue_kind)
        2'd0: begin
          ram_data <= {queue_data[TARGET_W-1:0], 40'd0};
          ram_mask <= 8'he0;
        end
        2'd1: begin
          ram_data <= {24'd0, queue_data};
          ram_mask <= 8'h1f;
        end
        default: begin
          ram_data <= {32'd0, queue_data[DRAIN_W-1:0]};
          ram_mask <= 8'hff;
        end
      endcase
    end

  qte_sram_1p_256x64 u_vbv (
    .clk            (clk),
    .enable         (ram_enable),
    .write_enable   (ram_write),
    .address        (ram_address),
    .write_data     (ram_data),
    .write_byte_mask(ram_mask),
    .read_data      (record)
  );

  // Record reduced to a limit on the bit count
  // P(n) <= target * 2^16 holds exactly when b(n) <= target - ceil(G / 2^16),
  // with G = fullness - drain. The record stays in the SRAM's output register
  // until the next macroblock, so G is formed in two halves.
  logic [DRAIN_W-1:0]  drain_q;
  logic [20:0]         balance_low_q;
  logic signed [24:0]  balance_whole_q;
  logic [15:0]         balance_fraction;
  logic [TARGET_W-1:0] target_q;
  logic signed [20:0]  balance_high;
  logic signed [25:0]  limit;
  logic                limit_negative_q;
  logic                limit_large_q;
  logic [15:0]         limit_low_q;

  assign balance_fraction = balance_low_q[15:0];
  assign balance_high = signed'({1'b0, record[FULLNESS_W-1:20]}) - signed'({9'd0, drain_q[DRAIN_W-1:20]})
                      - 21'(balance_low_q[20]);
  assign limit = signed'({2'b00, target_q}) - 26'(balance_whole_q)
               - 26'(balance_fraction != 16'd0);

  always_ff @(posedge clk) begin
    if (step == STEP_DRAIN)
      drain_q <= record[DRAIN_W-1:0];
    if (step == STEP_BALANCE_LOW)
      balance_low_q <= {1'b0, record[19:0]} - {1'b0, drain_q[19:0]};
    if (step == STEP_BALANCE_HIGH) begin
      balance_whole_q <= {balance_high, balance_low_q[19:16]};
      target_q <= record[63:40];
    end
    if (step == STEP_LIMIT) begin
      limit_negative_q <= limit[25];
      limit_large_q <= !limit[25] && limit[24:16] != 9'd0;
      limit_low_q <= limit[15:0];
    end
  end

  // Receive registers beside the partitions
  logic [3:0]                    valid_q;
  logic [3:0][LEVEL_ADDR_W-1:0]  base_q;
  logic [7:0][BITS_W-1:0]        total_q;
  logic [7:0][5:0]               cbp_q;
  logic [7:0][SCALE_CODE_W-1:0]  code_q;
  logic [7:0][QUANT_SCALE_W-1:0] quant_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= bits_valid;

  always_ff @(posedge clk)
    for (int p = 0; p < PARTITIONS; p++) begin
      base_q[p] <= bits_base[p];
      total_q[2*p] <= bits_total0[p];
      total_q[2*p+1] <= bits_total1[p];
      cbp_q[2*p] <= bits_cbp0[p];
      cbp_q[2*p+1] <= bits_cbp1[p];
      code_q[2*p] <= bits_scale_code0[p];
      code_q[2*p+1] <= bits_scale_code1[p];
      quant_q[2*p] <= bits_quant_scale0[p];
      quant_q[2*p+1] <= bits_quant_scale1[p];
    end

  // Projections and priority pick
  logic [CANDIDATES-1:0] fits;
  logic [2:0]            chosen;

  always_comb begin
    for (int n = 0; n < CANDIDATES; n++)
      fits[n] = !limit_negative_q && (limit_large_q || total_q[n] <= limit_low_q);
    chosen = 3'd7;
    for (int n = CANDIDATES - 1; n >= 0; n--)
      if (fits[n])
        chosen = 3'(n);
  end

  always_ff @(posedge clk)
    if (step == STEP_DECIDE) begin
      chosen_partition <= chosen[2:1];
      chosen_lane <= chosen[0];
      chosen_base <= base_q[chosen[2:1]];
      chosen_bits <= total_q[chosen];
      chosen_cbp <= cbp_q[chosen];
      chosen_scale_code <= code_q[chosen];
      chosen_quant_scale <= quant_q[chosen];
    end

  // New fullness, P(chosen) limited to [0, 2^40 - 1]
  logic signed [25:0] fullness_whole;

  assign fullness_whole = 26'(balance_whole_q) + signed'({10'd0, chosen_bits});

  always_comb
    if (fullness_whole[25])
      fullness_new = '0;
    else if (fullness_whole[24])
      fullness_new = '1;
    else
      fullness_new = {fullness_whole[23:0], balance_fraction};

  // Assertions
  logic check_enable;

  qte_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(check_enable)
  );

  // Slot spacing
  // A macroblock's schedule ends before the next one's starts, so the
  // write-back of a channel precedes that channel's next record read.
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) mb_done |-> step == 5'd0);
  // Queued words never take a macroblock's slot
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) queue_pop |-> !mb_slot);
  // Every word that entered before a macroblock is written before its read
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) mb_done |-> !queue_valid);
  // The totals arrive exactly when the decision takes them
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) (valid_q != 4'd0) |-> step == STEP_DECIDE);
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) step == STEP_DECIDE |-> valid_q == 4'hf);

endmodule
