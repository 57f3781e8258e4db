// Decoder model of the substream multiplexer for one slice.
// For every group it requests a mux word for each substream whose decoder balance is below
// MAX_SE_BITS, then takes the group's syntax element sizes off the balances, and appends a
// PAD word when the rate control asks for one. Each emitted word reserves the next rate
// buffer slot in stream order, and the slots of substream words are queued per substream
// for the entropy coder, which completes the words later. Words that start beyond the slice
// budget get no slot, and a word or PAD that ends past it flags the stream as too long. After
// the last group the stream is filled with zero words up to the budget.
module pe_ssm
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // the partition's core reset, read only by the assertions: rst_n is the stream reset, made
  // synchronously from flops that still hold their power-up state at the first clock edge
  input  logic        core_rst_n,
  input  logic        frame_start,
  input  logic [22:0] slice_bytes,
  input  logic        slice_bytes_ready,
  input  logic        grp_valid,
  input  logic        grp_pad,
  input  logic        held_sg_first,
  input  logic        held_ich,
  input  logic        held_bp_allowed,
  input  logic [11:0] held_ps,
  input  logic [11:0] held_cs,
  input  logic [11:0] held_n,
  input  logic        held_last,
  input  logic [7:0]  reserve_ptr,
  input  logic [7:0]  free_slots,
  output logic [2:0]  reserve_count,
  output logic [2:0]  slot_valid,
  output logic [20:0] slot_index,
  output logic [2:0]  slot_cut,
  input  logic [2:0]  slot_pop,
  output logic        pad_valid,
  output logic [6:0]  pad_slot,
  input  logic        pad_ready,
  input  logic        flush_done,
  output logic [22:0] stream_bytes,
  output logic        stream_complete,
  output logic        stream_done,
  output logic        group_retired,
  output logic        too_long,
  output logic        overflow
);

  localparam int FULL_BITS = 7;

  // stage 1 reads the group, stage 2 holds the element sizes
  logic        s1_valid;
  logic        s1_bp_flag;
  logic        s1_pad;
  logic        s2_valid;
  logic [5:0]  s2_size [3];
  logic        s2_pad;
  logic        s2_last;

  logic [FULL_BITS-1:0] full [3];
  logic [2:0]  request;
  logic [2:0]  entry_count;
  logic [2:0]  group_count;
  logic [2:0]  entry_cut;
  logic [2:0]  entry_long;
  logic [2:0]  entry_offset [3];
  logic        pad_cut;
  logic        pad_long;
  logic [2:0]  pad_offset;
  logic signed [23:0] remaining;
  logic        remaining_loaded;
  logic        filling;
  logic        fill_entry;
  logic        cut_seen;
  logic        fill_wait;
  logic [4:0]  inside_budget;
  logic [3:0]  fits_budget;
  logic [2:0]  stream_words;
  logic [22:0] stream_bytes_n;
  logic [6:0]  pad_slot_n;


  // Stage 1 takes the group's fields from the entropy coder's record of the slice, which is
  // loaded with the same grp_valid and holds them until the slice's next group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grp_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_pad <= grp_pad;
  end

  assign s1_bp_flag = held_bp_allowed && !held_ich;

  // stage 2: element sizes, unit = prefix plus three residuals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  function automatic logic [5:0] element_size(input logic ich, input logic [3:0] cs, input logic [3:0] ps,
                                              input logic [3:0] n);
    if (ich) begin
      return 6'(ICH_IDX_BITS);
    end
    return 6'(cs - ps) + 6'(cs != n) + 6'(cs) + {1'b0, cs, 1'b0};
  endfunction

  // stage data registers load every cycle, their uses are qualified by s2_valid
  always_ff @(posedge clk) begin
    s2_size[0] <= element_size(held_ich, held_cs[3:0], held_ps[3:0], held_n[3:0]) + 6'd1 + 6'(held_sg_first)
                + 6'(s1_bp_flag);
    s2_size[1] <= element_size(held_ich, held_cs[7:4], held_ps[7:4], held_n[7:4]);
    s2_size[2] <= element_size(held_ich, held_cs[11:8], held_ps[11:8], held_n[11:8]);
    s2_pad <= s1_pad;
    s2_last <= held_last;
  end

  // stage 3: requests, slots in stream order, balances
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      request[s] = s2_valid && (full[s] < FULL_BITS'(MAX_SE_BITS));
    end
    entry_offset[0] = 3'd0;
    entry_offset[1] = {2'b00, request[0]};
    entry_offset[2] = {2'b00, request[0]} + {2'b00, request[1]};
    pad_offset = entry_offset[2] + {2'b00, request[2]};
    for (int s = 0; s < 3; s++) begin
      entry_cut[s] = !inside_budget[entry_offset[s]];
      entry_long[s] = !fits_budget[entry_offset[s][1:0]];
    end
    pad_cut = !inside_budget[pad_offset];
    pad_long = !fits_budget[pad_offset[1:0]];
  end

  // zero words after the last group, every other cycle so that the budget flags keep up
  assign fill_entry = filling && flush_done && !pad_valid && !fill_wait && inside_budget[0] && (free_slots != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      fill_wait <= 1'b0;
    end else begin
      fill_wait <= fill_entry;
    end
  end

  always_comb begin
    group_count = '0;
    for (int s = 0; s < 3; s++) begin
      if (request[s] && !entry_cut[s]) begin
        group_count = group_count + 3'd1;
      end
    end
    if (s2_valid && s2_pad && !pad_cut) begin
      group_count = group_count + 3'd1;
    end
  end

  assign entry_count = fill_entry ? 3'd1 : group_count;

  assign reserve_count = entry_count;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      for (int s = 0; s < 3; s++) begin
        full[s] <= '0;
      end
    end else if (s2_valid) begin
      for (int s = 0; s < 3; s++) begin
        full[s] <= full[s] + (request[s] ? FULL_BITS'(MUX_WORD_BITS) : '0) - FULL_BITS'(s2_size[s]);
      end
    end
  end

  // stream length, every word emitted or cut
  assign stream_words = s2_valid ? pad_offset + {2'b00, s2_pad} : 3'd0;

  // Stream length and PAD slot are stored inverted, because the kit's scan flops have only an
  // inverted output and the rate buffer takes them straight from the flops.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      stream_bytes_n <= '1;
    end else begin
      stream_bytes_n <= ~(stream_bytes + 23'(6 * stream_words));
    end
  end

  assign stream_bytes = ~stream_bytes_n;

  // a slot at offset k of this cycle starts inside the budget, or ends inside it
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      inside_budget[k] <= remaining > $signed(24'(6 * k));
    end
    for (int k = 0; k < 4; k++) begin
      fits_budget[k] <= remaining > $signed(24'(6 * k + 5));
    end
  end

  // The budget is loaded before any group of the frame has been counted (budget_known), so
  // the stream is still empty then and the budget is the whole slice.
  // A fill word has its own subtraction, so that the free-slot check of fill_entry does not
  // run through the budget adder.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      remaining <= 24'h7fffff;
      remaining_loaded <= 1'b0;
    end else if (slice_bytes_ready && !remaining_loaded && !s2_valid) begin
      remaining <= $signed({1'b0, slice_bytes});
      remaining_loaded <= 1'b1;
    end else if (fill_entry) begin
      remaining <= remaining - 24'sd6;
    end else if (s2_valid) begin
      remaining <= remaining - 24'(6 * group_count);
    end
  end

  // A word that starts inside the budget is written whole and the transmitter sends only the
  // part inside, so too_long is judged by the word's end, not by its slot.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      cut_seen <= 1'b0;
      too_long <= 1'b0;
    end else begin
      too_long <= 1'b0;
      if (s2_valid && ((request & entry_long) != 3'b000 || (s2_pad && pad_long)) && !cut_seen) begin
        cut_seen <= 1'b1;
        too_long <= 1'b1;
      end
    end
  end

  assign overflow = (entry_count != 3'd0) && ({5'b0, entry_count} > free_slots);

  // slot queues, one per substream
  for (genvar s = 0; s < 3; s++) begin : g_queue
    logic [7:0] entry [4];
    logic [2:0] wr_ptr;
    logic [2:0] rd_ptr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        if (request[s]) begin
          wr_ptr <= wr_ptr + 3'd1;
        end
        if (slot_pop[s]) begin
          rd_ptr <= rd_ptr + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (request[s]) begin
        entry[wr_ptr[1:0]] <= {entry_cut[s], reserve_ptr[6:0] + {4'b0, entry_offset[s]}};
      end
    end

    assign slot_valid[s] = wr_ptr != rd_ptr;
    assign slot_index[7*s +: 7] = entry[rd_ptr[1:0]][6:0];
    assign slot_cut[s] = entry[rd_ptr[1:0]][7];

    // at most two words of a substream are requested ahead of their completion, and one in flight
    queue_depth: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) !request[s] || ((wr_ptr - rd_ptr) < 3'd4));
  end

  // a PAD word waits at most for the entropy coder's words of its own group
  pad_kept: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) !(s2_valid && s2_pad && !pad_cut) || !pad_valid || pad_ready);

  // the budget is known before the first group of the slice arrives
  budget_known: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) !s2_valid || remaining_loaded);
  budget_first: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n)
    !(slice_bytes_ready && !remaining_loaded && !frame_start) || stream_bytes == '0);

  // the ingress room check keeps every reservation inside the buffer
  room_kept: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) !overflow);

  // PAD and fill words go straight to the rate buffer as zeros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
    end else if ((s2_valid && s2_pad && !pad_cut) || fill_entry) begin
      pad_valid <= 1'b1;
    end else if (pad_ready) begin
      pad_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && s2_valid && s2_pad && !pad_cut) begin
      pad_slot_n <= ~(reserve_ptr[6:0] + {4'b0, pad_offset});
    end else if (rst_n && fill_entry) begin
      pad_slot_n <= ~reserve_ptr[6:0];
    end
  end

  assign pad_slot = ~pad_slot_n;

  // slice end
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      stream_complete <= 1'b0;
      filling <= 1'b0;
    end else if (s2_valid && s2_last) begin
      stream_complete <= 1'b1;
      filling <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_done <= 1'b1;
      group_retired <= 1'b0;
    end else begin
      // the previous slice's end state is still visible in the cycle of frame_start
      if (frame_start) begin
        stream_done <= 1'b0;
      end else begin
        stream_done <= stream_done
                    || (filling && flush_done && !pad_valid && !fill_entry && !inside_budget[0] && (slot_valid == 3'b000));
      end
      group_retired <= s2_valid;
    end
  end

endmodule
