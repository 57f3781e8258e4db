// Frame start, line release and abort for the four ports.
// Every slice marks each line once its stream holds the release threshold, and
// a line is released to all ports together once all eight slices have marked it.
// A frame starts on all ports in the same cycle once every port has a start of
// frame at its FIFO head. Any error, or a reset of one domain during a frame,
// aborts the frame everywhere; the ports then wait for the next common start.
// The error flags are gathered on logic that only the APB reset clears, so a
// core reset never drops a flag on its way to the register file.
module chunk_sched (
  input  logic        clk,
  input  logic        rst_n,

  // port handshakes, port p at [p] or [2p+1:2p] or [4p+3:4p]
  input  logic [7:0]  cs_mark,
  input  logic [3:0]  cs_sof_ready,
  input  logic [15:0] cs_err,
  input  logic [3:0]  cs_busy,
  output logic        cs_release,
  output logic        cs_sof_go,
  output logic        cs_abort,

  // parameter set and control
  input  logic        set_valid,
  input  logic        broadcast_busy,
  input  logic        enable,
  input  logic        commit_busy,
  output logic        pix_accept,
  output logic [3:0]  port_busy,

  // input FIFOs, and the pixel reset alone
  input  logic [3:0]  fifo_overflow,
  input  logic        fifo_rst_n,
  input  logic        pix_rst_n,

  // error flags toward pclk, reset with the APB domain alone
  input  logic        error_rst_n,
  output logic        error_valid,
  output logic [17:0] error_bits,
  input  logic        error_ready
);

  localparam int SLICES = 8;
  localparam int COUNT_BITS = 8;
  localparam int START_HOLD = 7;

  // input stage
  logic [7:0]  mark;
  logic [3:0]  sof_ready;
  logic [15:0] port_error;
  logic [3:0]  overflow;
  logic        enable_sync;
  logic        enable_last;
  logic        commit_busy_sync;
  logic        fifo_rst_sync_n;
  logic        fifo_rst_last_n;
  logic        pix_rst_sync_n;
  logic        pix_rst_last_n;
  logic        set_valid_last;

  // line release
  logic [COUNT_BITS-1:0] marked [SLICES];
  logic                  release_line;

  // frame control
  logic       start_frame;
  logic [2:0] start_hold;
  logic [2:0] abort_hold;
  logic       frame_active;
  logic [1:0] frame_seen;
  logic       fifo_reset_in_frame;
  logic       pix_reset_met;
  logic       set_lost_in_frame;
  logic       abort_frame;

  // error collection
  logic [17:0] error_event;
  logic [17:0] error_pending;

  sync_bit #(.WIDTH(4)) u_sync_control (
    .clk (clk),
    .d   ({enable, commit_busy, fifo_rst_n, pix_rst_n}),
    .q   ({enable_sync, commit_busy_sync, fifo_rst_sync_n, pix_rst_sync_n})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= '0;
      sof_ready <= '0;
      port_busy <= '0;
      enable_last <= 1'b0;
      fifo_rst_last_n <= 1'b1;
      set_valid_last <= 1'b0;
    end else begin
      mark <= cs_mark;
      sof_ready <= cs_sof_ready;
      port_busy <= cs_busy;
      enable_last <= enable_sync;
      fifo_rst_last_n <= fifo_rst_sync_n;
      set_valid_last <= set_valid;
    end
  end

  // Error inputs keep no reset, so that an error that a port or FIFO reported just
  // before a core reset still reaches the collection below.
  always_ff @(posedge clk) begin
    port_error <= cs_err;
    overflow <= fifo_overflow;
  end

  // line release, one count of marked lines per slice
  always_comb begin
    release_line = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (marked[s] == '0) begin
        release_line = 1'b0;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n || abort_frame || start_frame) begin
        marked[s] <= '0;
      end else begin
        marked[s] <= marked[s] + COUNT_BITS'(mark[s]) - COUNT_BITS'(release_line);
      end
    end
  end

  // aborts
  assign fifo_reset_in_frame = fifo_rst_last_n && !fifo_rst_sync_n && frame_active;
  assign set_lost_in_frame = set_valid_last && !set_valid && frame_active;
  assign abort_frame = (port_error[0] | port_error[1] | port_error[2]
                        | port_error[4] | port_error[5] | port_error[6]
                        | port_error[8] | port_error[9] | port_error[10]
                        | port_error[12] | port_error[13] | port_error[14])
                       || (overflow != 4'h0) || fifo_reset_in_frame || set_lost_in_frame;

  // The commit flag blocks a start from the commit write until the last word
  // is sent, and broadcast_busy covers the last word's own cycle. Enable and
  // commit are written together and may cross a cycle apart, so the start
  // waits for the later copy of enable to see the commit first.
  assign start_frame = (sof_ready == 4'hF) && set_valid && !broadcast_busy && !commit_busy_sync
                       && enable_sync && enable_last && fifo_rst_sync_n && fifo_rst_last_n
                       && (start_hold == 3'd0) && (abort_hold == 3'd0) && !abort_frame;

  // The ports' ready and busy flags reach this point a few cycles after a
  // start or an abort, so the next start is held off until they have been
  // seen. A start on ready flags from before an abort would reach ports whose
  // stream paths are still flushing, and would be lost there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= 3'd0;
    end else if (start_frame) begin
      start_hold <= 3'(START_HOLD);
    end else if (start_hold != 3'd0) begin
      start_hold <= start_hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_hold <= 3'd0;
    end else if (abort_frame) begin
      abort_hold <= 3'(START_HOLD);
    end else if (abort_hold != 3'd0) begin
      abort_hold <= abort_hold - 3'd1;
    end
  end

  assign frame_active = (port_busy != 4'h0) || (start_hold != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_release <= 1'b0;
      cs_sof_go <= 1'b0;
      cs_abort <= 1'b0;
      pix_accept <= 1'b0;
    end else begin
      cs_release <= release_line && !abort_frame;
      cs_sof_go <= start_frame;
      cs_abort <= abort_frame;
      pix_accept <= set_valid && enable_sync;
    end
  end

  // errors, gathered while the crossing is busy
  for (genvar p = 0; p < 4; p++) begin : g_error
    assign error_event[p] = port_error[4*p];
    assign error_event[4+p] = overflow[p];
    assign error_event[8+p] = port_error[4*p+1];
    assign error_event[12+p] = port_error[4*p+2];
  end

  // The pixel reset is also judged by the frame state of the cycle in which its
  // pin fell, seen on its own synchronizer, because a core reset that follows
  // within the synchronizer's latency clears the frame state.
  always_ff @(posedge clk) begin
    pix_rst_last_n <= pix_rst_sync_n;
    frame_seen <= {frame_seen[0], frame_active};
  end

  assign pix_reset_met = pix_rst_last_n && !pix_rst_sync_n && frame_seen[1];

  assign error_event[16] = 1'b0;
  assign error_event[17] = fifo_reset_in_frame || pix_reset_met;

  assign error_valid = error_pending != 18'h0;
  assign error_bits = error_pending;

  always_ff @(posedge clk) begin
    if (!error_rst_n) begin
      error_pending <= '0;
    end else if (error_valid && error_ready) begin
      error_pending <= error_event;
    end else begin
      error_pending <= error_pending | error_event;
    end
  end

endmodule
