// Chunk framing and slice interleave on tx_clk.
// Each line release lets one chunk pair go out: chunk_size bytes of slice A and of slice B,
// alternating one 16-bit word at a time from A, with the first word of the pair marked and
// a lone last byte of an odd chunk marked as well. When the slice whose turn it is has too
// few bytes, an idle word goes out and the turn stays. A frame's chunk size and line count
// come with its descriptor, and after its last line both slices drop the rest of their word.
// After an abort it sends the rest of the frames that the port had finished coding, begins
// no line of the aborted frame, and then asks for the flush.
module pe_tx (
  input  logic        tx_clk,
  input  logic        rst_n,
  input  logic [7:0]  release_count,
  input  logic        desc_valid,
  input  logic [10:0] desc_chunk_size,
  input  logic [11:0] desc_slice_height,
  output logic        desc_pop,
  input  logic [2:0]  frames_written,
  input  logic [2:0]  frames_begun,
  input  logic        drain_all,
  input  logic        drain_drop_last,
  output logic        drain_done,
  input  logic [1:0]  have_one,
  input  logic [1:0]  have_two,
  input  logic [15:0] byte_first,
  input  logic [15:0] byte_second,
  output logic [3:0]  consume,
  output logic [1:0]  skip,
  output logic [7:0]  lines_sent,
  output logic [15:0] phy_data,
  output logic [1:0]  phy_ctrl,
  output logic        fwd_clk
);

  logic        frame_active;
  logic [10:0] chunk_size;
  logic [11:0] slice_height;
  logic [11:0] line;
  logic        in_chunk;
  logic        turn;
  logic        first;
  logic [10:0] remain [2];
  logic        one_left;
  logic        word_ready;
  logic        chunk_start;
  logic        chunk_end;
  logic [1:0]  word_bytes;
  logic [17:0] next_word;
  logic        drain;
  logic        drain_armed;
  logic [2:0]  finish_frames;
  logic        hold_frame;
  logic        drop_frame;

  assign chunk_start = !in_chunk && (release_count != lines_sent)
                    && (frame_active ? !drop_frame : desc_valid && !hold_frame);
  assign desc_pop = chunk_start && !frame_active;
  assign one_left = (remain[turn] == 11'd1);
  assign word_ready = in_chunk && (one_left ? have_one[turn] : have_two[turn]);
  assign chunk_end = word_ready && turn && (remain[1] <= 11'd2);

  // bytes taken from the slice readers
  // Each slice's field is assigned on its own, because Yosys writes a left-hand part-select
  // indexed by turn as a shift by a negative amount, which simulators of its Verilog read
  // as out of range.
  assign word_bytes = one_left ? 2'd1 : 2'd2;
  assign consume[1:0] = (word_ready && !turn) ? word_bytes : 2'd0;
  assign consume[3:2] = (word_ready && turn) ? word_bytes : 2'd0;
  assign skip = (chunk_end && (line == slice_height - 12'd1)) ? 2'b11 : 2'b00;

  // chunk and line state
  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      lines_sent <= '0;
      frame_active <= 1'b0;
      in_chunk <= 1'b0;
      line <= '0;
      turn <= 1'b0;
      first <= 1'b0;
    end else if (chunk_start) begin
      in_chunk <= 1'b1;
      frame_active <= 1'b1;
      turn <= 1'b0;
      first <= 1'b1;
      if (!frame_active) begin
        line <= '0;
      end
    end else if (word_ready) begin
      turn <= ~turn;
      first <= 1'b0;
      if (chunk_end) begin
        in_chunk <= 1'b0;
        lines_sent <= lines_sent + 8'd1;
        line <= line + 12'd1;
        if (line == slice_height - 12'd1) begin
          frame_active <= 1'b0;
        end
      end
    end
  end

  // Abort drain. No descriptor is written once the abort has come, and the descriptor
  // pointer has passed its synchronizer before the request arrives, so the frames to finish
  // are counted once, when the request is first seen. hold_frame keeps the aborted frame
  // from beginning, and drop_frame notes that it had begun before, so no further line of it
  // begins and the flush may start.
  assign drain = drain_all || drain_drop_last;

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      drain_armed <= 1'b0;
      hold_frame <= 1'b0;
      drop_frame <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_armed <= drain;
      hold_frame <= drain_armed && (frames_begun == finish_frames);
      drop_frame <= drain_armed && (frames_begun == finish_frames + 3'd1);
      drain_done <= (hold_frame && !frame_active) || drop_frame;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (drain && !drain_armed) begin
      finish_frames <= frames_written - {2'b00, drain_drop_last};
    end
  end

  always_ff @(posedge tx_clk) begin
    if (desc_pop) begin
      chunk_size <= desc_chunk_size;
      slice_height <= desc_slice_height;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (chunk_start) begin
      remain[0] <= frame_active ? chunk_size : desc_chunk_size;
      remain[1] <= frame_active ? chunk_size : desc_chunk_size;
    end else if (word_ready) begin
      remain[turn] <= remain[turn] - (one_left ? 11'd1 : 11'd2);
    end
  end

  // next PHY word: ctrl 10 opens the pair, 11 carries a lone byte, 00 is idle
  always_ff @(posedge tx_clk) begin
    if (!rst_n || !word_ready) begin
      next_word <= '0;
    end else if (one_left) begin
      next_word <= {2'b11, byte_first[8*turn +: 8], 8'h00};
    end else begin
      next_word <= {first ? 2'b10 : 2'b01, byte_first[8*turn +: 8], byte_second[8*turn +: 8]};
    end
  end

  pe_tx_outstage u_outstage (
    .tx_clk    (tx_clk),
    .next_word (next_word),
    .phy_data  (phy_data),
    .phy_ctrl  (phy_ctrl),
    .fwd_clk   (fwd_clk)
  );

endmodule
