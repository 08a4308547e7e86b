// Picture complexity per channel and picture type. The open picture's
// accumulators are read in the macroblock's own slots, closed into the
// history word when a picture starts, and updated with b * q of the chosen
// candidate after the decision. A closed picture marks the channel's message
// slot, and pending messages go to the link lowest channel first, each read
// from the history word outside the macroblock slots. A message in flight
// when the link resets goes back to its slot.
module qte_complexity
  import qte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_up,

  // Schedule
  input  logic                      mb_done,
  input  logic [4:0]                step,
  input  logic [3:0]                current_channel,
  input  logic                      current_picture_start,
  input  logic [1:0]                current_picture_type,
  input  logic [BITS_W-1:0]         chosen_bits,
  input  logic [QUANT_SCALE_W-1:0]  chosen_quant_scale,

  // Message crossing, core half
  output logic                      message_request,
  input  logic                      message_acknowledge,
  output logic [3:0]                message_channel,
  output logic [1:0]                message_picture_type,
  output logic                      message_overrun,
  output logic [COMPLEXITY_W-1:0]   message_complexity,
  output logic [PICTURE_BITS_W-1:0] message_bits
);

  // Steps, as loads of the registers named: 9 read the open picture,
  // 12 close it, 17 partial products, 18 new totals, 19 write the open
  // picture.
  localparam logic [4:0] STEP_READ = 5'd9;
  localparam logic [4:0] STEP_CLOSE = 5'd12;
  localparam logic [4:0] STEP_PARTIAL = 5'd17;
  localparam logic [4:0] STEP_TOTAL = 5'd18;
  localparam logic [4:0] STEP_UPDATE = 5'd19;

  // Open pictures
  logic [CHANNELS-1:0]      open_q;
  logic [1:0]               open_type_q [CHANNELS];
  logic                     close_q;
  logic                     accumulate_q;
  logic                     restart_q;
  logic [1:0]               old_type_q;
  logic                     read_open;

  assign read_open = step == STEP_READ;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open_q <= '0;
      for (int c = 0; c < CHANNELS; c++)
        open_type_q[c] <= '0;
      close_q <= 1'b0;
      accumulate_q <= 1'b0;
      restart_q <= 1'b0;
    end else if (read_open) begin
      close_q <= current_picture_start && open_q[current_channel];
      accumulate_q <= !current_picture_start && open_q[current_channel];
      restart_q <= current_picture_start;
      if (current_picture_start) begin
        open_q[current_channel] <= 1'b1;
        open_type_q[current_channel] <= current_picture_type;
      end
    end

  always_ff @(posedge clk)
    if (read_open)
      old_type_q <= open_type_q[current_channel];

  // Contribution of the macroblock
  // A new picture starts from zero, an open one from the history word that
  // the read left at the SRAM's output.
  logic [63:0]               history;
  logic [19:0]               partial_low_q;
  logic [18:0]               partial_high_q;
  logic [COMPLEXITY_W-1:0]   base_complexity;
  logic [PICTURE_BITS_W-1:0] base_bits;
  logic [32:0]               complexity_sum;
  logic [28:0]               bits_sum;
  logic [COMPLEXITY_W-1:0]   complexity_total_q;
  logic [PICTURE_BITS_W-1:0] bits_total_q;

  assign base_complexity = restart_q ? '0 : history[63:32];
  assign base_bits = restart_q ? '0 : history[PICTURE_BITS_W-1:0];
  assign complexity_sum = {1'b0, base_complexity} + 33'({partial_high_q, 4'd0}) + 33'(partial_low_q);
  assign bits_sum = {1'b0, base_bits} + 29'(chosen_bits);

  always_ff @(posedge clk) begin
    if (step == STEP_PARTIAL) begin
      partial_low_q <= chosen_bits * chosen_quant_scale[3:0];
      partial_high_q <= chosen_bits * chosen_quant_scale[6:4];
    end
    if (step == STEP_TOTAL) begin
      complexity_total_q <= complexity_sum[32] ? '1 : complexity_sum[31:0];
      bits_total_q <= bits_sum[28] ? '1 : bits_sum[27:0];
    end
  end

  // Message slots
  logic [CHANNELS-1:0] pending_q;
  logic [1:0]          pending_type_q [CHANNELS];
  logic [CHANNELS-1:0] overrun_q;
  logic                closing;
  logic                restore;
  logic                pick;
  logic [3:0]          picked;

  assign closing = step == STEP_CLOSE && close_q;

  always_comb begin
    picked = '0;
    for (int c = CHANNELS - 1; c >= 0; c--)
      if (pending_q[c])
        picked = 4'(c);
  end

  // A restored message yields to a newer one of its channel, which then
  // carries the overrun.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_q <= '0;
      overrun_q <= '0;
      for (int c = 0; c < CHANNELS; c++)
        pending_type_q[c] <= '0;
    end else begin
      if (pick)
        pending_q[picked] <= 1'b0;
      if (restore) begin
        pending_q[message_channel] <= 1'b1;
        if (pending_q[message_channel] || (closing && current_channel == message_channel)) begin
          overrun_q[message_channel] <= 1'b1;
        end else begin
          overrun_q[message_channel] <= message_overrun;
          pending_type_q[message_channel] <= message_picture_type;
        end
      end
      if (closing) begin
        pending_q[current_channel] <= 1'b1;
        pending_type_q[current_channel] <= old_type_q;
        overrun_q[current_channel] <= pending_q[current_channel]
                                   || (restore && message_channel == current_channel);
      end
    end

  // Message sender
  typedef enum logic [2:0] {
    IDLE,
    SAMPLE,
    FETCH,
    CAPTURE,
    REQUEST,
    RELEASE
  } sender_t;

  sender_t sender_q;
  logic    acknowledge_seen;
  logic    armed_q;
  logic    slots_busy;

  qte_sync u_acknowledge_sync (
    .clk(clk),
    .d  (message_acknowledge),
    .q  (acknowledge_seen)
  );

  assign slots_busy = mb_done || (step != 5'd0 && step <= STEP_UPDATE);
  assign pick = sender_q == IDLE && armed_q && link_up && pending_q != '0 && !slots_busy;
  assign restore = sender_q == REQUEST && !link_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sender_q <= IDLE;
      armed_q <= 1'b0;
      message_request <= 1'b0;
    end else begin
      case (sender_q)
        IDLE:    if (pick) sender_q <= SAMPLE;
        SAMPLE:  sender_q <= FETCH;
        FETCH:   sender_q <= CAPTURE;
        CAPTURE: begin
          sender_q <= REQUEST;
          message_request <= 1'b1;
        end
        REQUEST: if (!link_up || acknowledge_seen) begin
          sender_q <= RELEASE;
          message_request <= 1'b0;
        end
        default: if (!link_up || !acknowledge_seen) sender_q <= IDLE;
      endcase
      if (!link_up)
        armed_q <= 1'b0;
      else if (sender_q == IDLE && !acknowledge_seen)
        armed_q <= 1'b1;
    end

  always_ff @(posedge clk)
    if (pick) begin
      message_channel <= picked;
      message_picture_type <= pending_type_q[picked];
      message_overrun <= overrun_q[picked];
    end

  // Complexity SRAM
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;
  logic        update;

  assign update = step == STEP_UPDATE && (restart_q || accumulate_q);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= (read_open && open_q[current_channel]) || closing || update || pick;
      ram_write <= closing || update;
    end

  always_ff @(posedge clk)
    if (read_open) begin
      ram_address <= {1'b0, current_channel, open_type_q[current_channel], 1'b0};
    end else if (closing) begin
      ram_address <= {1'b0, current_channel, old_type_q, 1'b1};
      ram_data <= history;
    end else if (update) begin
      ram_address <= {1'b0, current_channel, restart_q ? current_picture_type : old_type_q, 1'b0};
      ram_data <= {complexity_total_q, 4'd0, bits_total_q};
    end else if (pick) begin
      ram_address <= {1'b0, picked, pending_type_q[picked], 1'b1};
    end

  qte_sram_1p_256x64 u_history (
    .clk            (clk),
    .enable         (ram_enable),
    .write_enable   (ram_write),
    .address        (ram_address),
    .write_data     (ram_data),
    .write_byte_mask(8'hff),
    .read_data      (history)
  );

  always_ff @(posedge clk)
    if (sender_q == CAPTURE) begin
      message_complexity <= history[63:32];
      message_bits <= history[PICTURE_BITS_W-1:0];
    end

endmodule
