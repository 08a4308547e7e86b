// Level buffers of the lanes, one two-port SRAM each, used as a ring. Every
// pair is written to all lanes at the write pointer, and the pointer at a
// macroblock's first pair is kept as its base. A read-out takes 192 words
// from the named lane, starting at the given base.
module qte_level_buffer
  import qte_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    write_valid,
  input  logic                                    write_first,
  input  logic [TRIAL_LANES-1:0][2*LEVEL_W-1:0]   write_pair,

  input  logic                                    read_start,
  input  logic                                    read_lane,
  input  logic [LEVEL_ADDR_W-1:0]                 read_base,

  output logic [LEVEL_ADDR_W-1:0]                 mb_base,
  output logic [TRIAL_LANES-1:0]                  read_select,
  output logic [TRIAL_LANES-1:0][2*LEVEL_W-1:0]   read_pair
);

  // Write pointer and base
  logic [LEVEL_ADDR_W-1:0] write_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_address <= '0;
    else if (write_valid)
      write_address <= write_address + 1'b1;

  always_ff @(posedge clk)
    if (write_valid && write_first)
      mb_base <= write_address;

  // Read-out counter
  logic [7:0]              reads_left;
  logic                    read_busy;
  logic                    lane_q;
  logic                    read_lane_now;
  logic [LEVEL_ADDR_W-1:0] next_address;
  logic [LEVEL_ADDR_W-1:0] read_address;

  assign read_busy = read_start || reads_left != '0;
  assign read_lane_now = read_start ? read_lane : lane_q;
  assign read_address = read_start ? read_base : next_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reads_left <= '0;
    else if (read_start)
      reads_left <= 8'(PAIRS_PER_MB - 1);
    else if (reads_left != '0)
      reads_left <= reads_left - 1'b1;

  always_ff @(posedge clk) begin
    if (read_busy)
      next_address <= read_address + 1'b1;
    if (read_start)
      lane_q <= read_lane;
  end

  // SRAMs
  logic [TRIAL_LANES-1:0]       read_enable;
  logic [TRIAL_LANES-1:0]       read_sampled;
  logic [TRIAL_LANES-1:0][31:0] read_word;

  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_lane
    assign read_enable[lane] = read_busy && read_lane_now == 1'(lane);

    qte_sram_2p_512x32 u_sram (
      .clk            (clk),
      .write_enable   (write_valid),
      .write_address  (write_address),
      .write_data     ({8'd0, write_pair[lane]}),
      .write_byte_mask(4'b0111),
      .read_enable    (read_enable[lane]),
      .read_address   (read_address),
      .read_data      (read_word[lane])
    );

    assign read_pair[lane] = read_word[lane][2*LEVEL_W-1:0];
  end

  // Which lane's word sits in its output register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_sampled <= '0;
      read_select <= '0;
    end else begin
      read_sampled <= read_enable;
      read_select <= read_sampled;
    end

  // Assertions
  logic check_enable;

  qte_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(check_enable)
  );

  // The two-port macro does not resolve a read and a write of one address
  no_read_write_collision: assert property (
    @(posedge clk) disable iff (!check_enable || rst_n !== 1'b1)
    !(write_valid && read_busy && write_address == read_address)
  );

endmodule
