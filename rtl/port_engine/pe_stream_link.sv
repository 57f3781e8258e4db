// Joint reset of the core and transmit sides of the rate buffers and release crossings.
// An abort or a core reset holds the transmit side in reset through a reset synchronizer on
// tx_clk, and the core side stays in reset until it has seen the transmit side go into reset
// and come out again. A transmit reset alone is seen through the same acknowledge and holds
// the core side in reset until the transmit side is back. It is reported when it meets a frame,
// and so is a frame start that reaches the port while the stream path is held in reset.
module pe_stream_link (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic flush,
  input  logic busy,
  input  logic tx_clk,
  input  logic rst_tx_pin_n,
  input  logic test_mode,
  output logic link_up,
  output logic tx_reset_error,
  output logic tx_rst_n
);

  typedef enum logic [1:0] {
    LINK_FLUSH   = 2'd0,
    LINK_RELEASE = 2'd1,
    LINK_UP      = 2'd2
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic link_request;
  logic tx_up;
  logic tx_reset_input_n;

  // transmit reset reports
  logic       tx_pin_core_n;
  logic       tx_pin_up;
  logic       tx_pin_up_last;
  logic [1:0] frame_seen;
  link_state_t state_last;
  logic       frame_met;
  logic       link_left_frame;
  logic       start_lost;

  // transmit side; in scan shift the reset follows its pin alone, so that shifting through
  // the core flops never resets the transmit chain
  assign tx_reset_input_n = rst_tx_pin_n & (test_mode | (rst_core_n & ~link_request));

  reset_sync u_tx_reset (
    .clk        (tx_clk),
    .rst_n      (tx_reset_input_n),
    .test_mode  (test_mode),
    .rst_sync_n (tx_rst_n)
  );

  // acknowledge
  sync_bit u_tx_up_sync (
    .clk (clk_core),
    .d   (tx_rst_n),
    .q   (tx_up)
  );

  // core side
  always_comb begin
    state_next = state;
    case (state)
      LINK_FLUSH: begin
        if (!tx_up) begin
          state_next = LINK_RELEASE;
        end
      end
      LINK_RELEASE: begin
        if (tx_up) begin
          state_next = LINK_UP;
        end
      end
      default: begin
        if (flush) begin
          state_next = LINK_FLUSH;
        end else if (!tx_up) begin
          state_next = LINK_RELEASE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= LINK_FLUSH;
      link_request <= 1'b1;
      link_up <= 1'b0;
    end else begin
      state <= state_next;
      link_request <= (state_next == LINK_FLUSH);
      link_up <= (state_next == LINK_UP);
    end
  end

  // The pin alone, through its own synchronizers, with the frame state of the cycle in which
  // it fell. A core reset that follows within the synchronizer's latency clears that state but
  // not this record of it, so the transmit reset is still reported.
  reset_sync u_tx_pin_reset (
    .clk        (clk_core),
    .rst_n      (rst_tx_pin_n),
    .test_mode  (test_mode),
    .rst_sync_n (tx_pin_core_n)
  );

  sync_bit u_tx_pin_sync (
    .clk (clk_core),
    .d   (tx_pin_core_n),
    .q   (tx_pin_up)
  );

  // no reset here or on the report, so that a core reset leaves a report in flight alone
  always_ff @(posedge clk_core) begin
    tx_pin_up_last <= tx_pin_up;
    frame_seen <= {frame_seen[0], (state == LINK_UP) && busy};
    state_last <= state;
  end

  assign frame_met = tx_pin_up_last && !tx_pin_up && frame_seen[1];
  assign link_left_frame = (state == LINK_UP) && !flush && !tx_up && busy;

  // A start decided on a ready flag that left before the transmit reset was seen can reach
  // the stream path after it has been taken into reset, or just before. The ingress runs the
  // frame while the stream path has dropped it, so it is reported and the frame aborted on
  // every port. From the second cycle of LINK_RELEASE to the first back in LINK_UP the stream
  // path is held in reset and busy is only the start, or what a start just before the reset
  // left. The first cycle is left out, because the pointers of the reset transmit side can
  // reach the core then and show unsent words.
  assign start_lost = busy && (state_last == LINK_RELEASE);

  always_ff @(posedge clk_core) begin
    tx_reset_error <= frame_met || link_left_frame || start_lost;
  end

endmodule
