// Queue of TARGET, FULLNESS and DRAIN words on their way to the VBV SRAM.
// The rate controller pops the head only outside the span from a taken
// macroblock's last pair to its write-back, so a word is written after every
// earlier macroblock has written back, and the queue has drained long before
// the record read of any later one. A word that finds the queue full is lost
// and sets the configuration error flag.
module qte_east_config
  import qte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [1:0]            push_kind,
  input  logic [3:0]            push_channel,
  input  logic [FULLNESS_W-1:0] push_data,
  output logic                  full,
  output logic                  overflow,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [1:0]            head_kind,
  output logic [3:0]            head_channel,
  output logic [FULLNESS_W-1:0] head_data
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [1:0]            kind;
    logic [3:0]            channel;
    logic [FULLNESS_W-1:0] data;
  } entry_t;

  entry_t     entry_q [DEPTH];
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [3:0] count_q;
  logic       accept;

  assign full = count_q == 4'(DEPTH);
  assign accept = push && !full;
  assign overflow = push && full;

  // Entries, one gated bank each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    qte_clock_gate u_gate (
      .clk        (clk),
      .enable     (accept && write_q == 3'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    entry_t bank_q;

    always_ff @(posedge entry_clk)
      bank_q <= {push_kind, push_channel, push_data};

    assign entry_q[e] = bank_q;
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (accept)
        write_q <= write_q + 1'b1;
      if (pop)
        read_q <= read_q + 1'b1;
      count_q <= count_q + 4'(accept) - 4'(pop);
    end

  assign head_valid = count_q != 4'd0;
  assign {head_kind, head_channel, head_data} = entry_q[read_q];

  // Assertions
  logic check_enable;

  qte_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(check_enable)
  );

  assert property (@(posedge clk) disable iff (!check_enable || rst_n !== 1'b1) pop |-> head_valid);

endmodule
