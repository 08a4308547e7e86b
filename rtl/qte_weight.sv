// Weighting of every pair with the reciprocal of its matrix weight. The
// reciprocal read of a pair is registered on the edge after its input
// register and again at the SRAM, in the same slot that a WEIGHT word in its
// place writes, so matrix writes and reads keep stream order. The second
// register carries the request from the west pins to the SRAM in the
// north-west corner. X = (|F| * R + 1024) >> 11 takes two edges, and the
// intra DC differential replaces slot 0 of an intra block's first pair on
// the second.
module qte_weight
  import qte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Reciprocal read or write, for the controls
  input  logic              read_next,
  input  logic [7:0]        read_address_next,
  input  logic              weight_write,
  input  logic [7:0]        weight_address,
  input  logic              weight_odd,
  input  logic [15:0]       weight_reciprocal,

  // Taken pairs
  input  logic              pair_valid,
  input  logic              pair_first,
  input  logic [COEF_W-1:0] pair_coef0,
  input  logic [COEF_W-1:0] pair_coef1,
  input  logic [3:0]        mb_channel,
  input  logic              mb_intra,
  input  logic              mb_intra_vlc,

  // Intra DC of the same pair
  input  logic              dc_valid,
  input  logic              dc_sign,
  input  logic [10:0]       dc_magnitude,
  input  logic [4:0]        dc_bits,

  // Weighted pairs, to the broadcast root
  output logic              out_valid,
  output logic              out_mb_start,
  output logic [3:0]        out_channel,
  output logic              out_intra,
  output logic              out_intra_vlc,
  output logic              out_sign0,
  output logic [MAG_W-1:0]  out_mag0,
  output logic              out_sign1,
  output logic [MAG_W-1:0]  out_mag1,
  output logic [4:0]        out_dc_bits
);

  // Reciprocal request, then SRAM controls
  logic        request_read_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [15:0] request_reciprocal_q;
  logic        request_odd_q;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_data;
  logic [3:0]  ram_mask;
  logic [31:0] reciprocal_pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_read_q <= 1'b0;
      request_write_q <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      request_read_q <= read_next;
      request_write_q <= weight_write;
      ram_enable <= request_read_q || request_write_q;
      ram_write <= request_write_q;
    end

  always_ff @(posedge clk) begin
    request_address_q <= weight_write ? weight_address : read_address_next;
    request_reciprocal_q <= weight_reciprocal;
    request_odd_q <= weight_odd;
    ram_address <= request_address_q;
    ram_data <= {request_reciprocal_q, request_reciprocal_q};
    ram_mask <= request_odd_q ? 4'b1100 : 4'b0011;
  end

  qte_sram_1p_256x32 u_reciprocal (
    .clk            (clk),
    .enable         (ram_enable),
    .write_enable   (ram_write),
    .address        (ram_address),
    .write_data     (ram_data),
    .write_byte_mask(ram_mask),
    .read_data      (reciprocal_pair)
  );

  // Assertions
  logic check_enable;

  qte_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(check_enable)
  );

  // A word takes the slot of a missing pair, so the two never meet
  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) !(read_next && weight_write));

  // Pairs wait three edges for their reciprocal
  typedef struct packed {
    logic [3:0]        channel;
    logic              intra;
    logic              intra_vlc;
    logic              sign0;
    logic [COEF_W-1:0] magnitude0;
    logic              sign1;
    logic [COEF_W-1:0] magnitude1;
  } pair_t;

  function automatic logic [COEF_W-1:0] magnitude(input logic [COEF_W-1:0] coef);
    return coef[COEF_W-1] ? -coef : coef;
  endfunction

  logic  valid_q2, valid_q3, valid_q4, valid_q5;
  logic  first_q2, first_q3, first_q4, first_q5;
  pair_t pair_q2, pair_q3, pair_q4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      {valid_q2, valid_q3, valid_q4, valid_q5} <= '0;
    else
      {valid_q2, valid_q3, valid_q4, valid_q5} <= {pair_valid, valid_q2, valid_q3, valid_q4};

  always_ff @(posedge clk) begin
    {first_q2, first_q3, first_q4, first_q5} <= {pair_first, first_q2, first_q3, first_q4};
    pair_q2 <= {mb_channel, mb_intra, mb_intra_vlc, pair_coef0[COEF_W-1], magnitude(pair_coef0),
                pair_coef1[COEF_W-1], magnitude(pair_coef1)};
    pair_q3 <= pair_q2;
    pair_q4 <= pair_q3;
  end

  // Weighting multiply
  // Partial products by the four nibbles of R are registered, and their
  // sum is rounded in the merge stage.
  logic [3:0][15:0] partial0_q5;
  logic [3:0][15:0] partial1_q5;
  logic [3:0]       channel_q5;
  logic             intra_q5;
  logic             intra_vlc_q5;
  logic             sign0_q5;
  logic             sign1_q5;
  logic [MAG_W-1:0] weighted0;
  logic [MAG_W-1:0] weighted1;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      partial0_q5[n] <= pair_q4.magnitude0 * reciprocal_pair[4*n +: 4];
      partial1_q5[n] <= pair_q4.magnitude1 * reciprocal_pair[16 + 4*n +: 4];
    end
    channel_q5 <= pair_q4.channel;
    intra_q5 <= pair_q4.intra;
    intra_vlc_q5 <= pair_q4.intra_vlc;
    sign0_q5 <= pair_q4.sign0;
    sign1_q5 <= pair_q4.sign1;
  end

  function automatic logic [MAG_W-1:0] rounded(input logic [3:0][15:0] partial);
    logic [27:0] sum;
    sum = 28'd1024;
    for (int n = 0; n < 4; n++)
      sum = sum + (28'(partial[n]) << (4 * n));
    return sum[26:11];
  endfunction

  assign weighted0 = rounded(partial0_q5);
  assign weighted1 = rounded(partial1_q5);

  // DC merge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_q5;

  always_ff @(posedge clk) begin
    out_mb_start <= first_q5;
    out_channel <= channel_q5;
    out_intra <= intra_q5;
    out_intra_vlc <= intra_vlc_q5;
    out_sign0 <= dc_valid ? dc_sign : sign0_q5;
    out_mag0 <= dc_valid ? MAG_W'(dc_magnitude) : weighted0;
    out_sign1 <= sign1_q5;
    out_mag1 <= weighted1;
    out_dc_bits <= dc_valid ? dc_bits : 5'd0;
  end

endmodule
