// North link on clk_mux. Allocations are held in the input register while a
// four-phase handshake passes them to the core, and complexity messages are
// copied from the core's message register into the output registers when
// the core's request is seen. Both handshakes run on synchronized levels.
// mux_alloc_ready drops as soon as either reset pin is seen low, so an
// allocation taken before that still reaches the core before its reset.
// Each half restarts when the link sees the core out of reset.
module qte_link
  import qte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_stop_n,
  input  logic                      core_up,

  input  logic                      mux_alloc_valid,
  output logic                      mux_alloc_ready,
  input  logic [3:0]                mux_alloc_channel,
  input  logic [DRAIN_W-1:0]        mux_alloc_drain,
  output logic                      mux_cplx_valid,
  input  logic                      mux_cplx_ready,
  output logic [3:0]                mux_cplx_channel,
  output logic [1:0]                mux_cplx_picture_type,
  output logic [COMPLEXITY_W-1:0]   mux_cplx_complexity,
  output logic [PICTURE_BITS_W-1:0] mux_cplx_bits,
  output logic                      mux_cplx_overrun,

  // Allocation crossing, link half
  output logic                      alloc_request,
  output logic [3:0]                alloc_channel,
  output logic [DRAIN_W-1:0]        alloc_drain,
  input  logic                      alloc_acknowledge,

  // Message crossing, link half
  input  logic                      message_request,
  output logic                      message_acknowledge,
  input  logic [3:0]                message_channel,
  input  logic [1:0]                message_picture_type,
  input  logic                      message_overrun,
  input  logic [COMPLEXITY_W-1:0]   message_complexity,
  input  logic [PICTURE_BITS_W-1:0] message_bits
);

  // Allocations
  typedef enum logic [1:0] {
    ALLOC_IDLE,
    ALLOC_WAIT,
    ALLOC_RELEASE
  } alloc_t;

  alloc_t alloc_q;
  alloc_t alloc_next;
  logic   alloc_seen;
  logic   accept;
  logic   core_up_q;
  logic   restart;

  qte_sync u_alloc_sync (
    .clk(clk),
    .d  (alloc_acknowledge),
    .q  (alloc_seen)
  );

  assign accept = mux_alloc_valid && mux_alloc_ready;

  // A core reset can cut the handshake and leave the request high with no
  // acknowledge to come, and the core takes a request only after it has seen
  // it low. The half therefore restarts on the first edge that sees the core
  // pin high again. The pin is low for at least 40 core cycles, so by then
  // the core has written the allocation taken before mux_alloc_ready dropped
  // and has been reset.
  assign restart = core_up && !core_up_q;

  always_comb begin
    alloc_next = alloc_q;
    if (restart)
      alloc_next = ALLOC_IDLE;
    else
      case (alloc_q)
        ALLOC_IDLE:    if (accept) alloc_next = ALLOC_WAIT;
        ALLOC_WAIT:    if (alloc_seen) alloc_next = ALLOC_RELEASE;
        default:       if (!alloc_seen) alloc_next = ALLOC_IDLE;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alloc_q <= ALLOC_IDLE;
      alloc_request <= 1'b0;
      mux_alloc_ready <= 1'b0;
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= core_up;
      alloc_q <= alloc_next;
      alloc_request <= alloc_next == ALLOC_WAIT;
      mux_alloc_ready <= alloc_next == ALLOC_IDLE && core_up && link_stop_n;
    end

  always_ff @(posedge clk)
    if (accept) begin
      alloc_channel <= mux_alloc_channel;
      alloc_drain <= mux_alloc_drain;
    end

  // Complexity messages
  // Seeing the core reset pin clears this half. It then waits for the
  // core's request to be low before it takes another.
  typedef enum logic [1:0] {
    MESSAGE_IDLE,
    MESSAGE_OFFER,
    MESSAGE_DONE
  } message_t;

  message_t message_q;
  logic     message_seen;
  logic     armed_q;
  logic     load;

  qte_sync u_message_sync (
    .clk(clk),
    .d  (message_request),
    .q  (message_seen)
  );

  assign load = message_q == MESSAGE_IDLE && armed_q && message_seen && core_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      message_q <= MESSAGE_IDLE;
      armed_q <= 1'b0;
      mux_cplx_valid <= 1'b0;
      message_acknowledge <= 1'b0;
    end else if (!core_up) begin
      message_q <= MESSAGE_IDLE;
      armed_q <= 1'b0;
      mux_cplx_valid <= 1'b0;
      message_acknowledge <= 1'b0;
    end else begin
      case (message_q)
        MESSAGE_IDLE: begin
          if (load) begin
            message_q <= MESSAGE_OFFER;
            mux_cplx_valid <= 1'b1;
          end
          if (!message_seen)
            armed_q <= 1'b1;
        end
        MESSAGE_OFFER:
          if (mux_cplx_ready) begin
            message_q <= MESSAGE_DONE;
            mux_cplx_valid <= 1'b0;
            message_acknowledge <= 1'b1;
          end
        default:
          if (!message_seen) begin
            message_q <= MESSAGE_IDLE;
            message_acknowledge <= 1'b0;
          end
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mux_cplx_channel <= '0;
      mux_cplx_picture_type <= '0;
      mux_cplx_complexity <= '0;
      mux_cplx_bits <= '0;
      mux_cplx_overrun <= 1'b0;
    end else if (load) begin
      mux_cplx_channel <= message_channel;
      mux_cplx_picture_type <= message_picture_type;
      mux_cplx_complexity <= message_complexity;
      mux_cplx_bits <= message_bits;
      mux_cplx_overrun <= message_overrun;
    end

endmodule
