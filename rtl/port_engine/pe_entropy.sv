// Entropy coder and mux-word packer of both slices of the port.
// Each group record is held per slice and turned into its three syntax elements, one
// substream a cycle, through a five-stage pipeline shared by the slices: field select,
// prefix and residual fields, element assembly, word fetch with the element's position,
// and the append into the substream's 48-bit word. A slice's items run back to back once started, so a group of
// the other slice waits at most one group. A word that fills up takes the oldest slot that
// the slice's decoder model has queued for its substream and is written to the slice's rate
// buffer there. After a slice's last group every partial word, and any word slot still
// queued behind it, is written zero-filled.
module pe_entropy
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // the partition's core reset, read only by the assertions: rst_n is the stream reset, made
  // synchronously from flops that still hold their power-up state at the first clock edge
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        frame_start,
  input  logic        grp_valid,
  input  logic        grp_slice,
  input  logic        grp_sg_first,
  input  logic        grp_flat,
  input  logic        grp_ich,
  input  logic        grp_bp,
  input  logic        grp_bp_allowed,
  input  logic [14:0] grp_idx,
  input  logic [11:0] grp_ps,
  input  logic [11:0] grp_cs,
  input  logic [11:0] grp_n,
  input  logic [98:0] grp_q,
  input  logic        grp_last,
  input  logic [5:0]  slot_valid,
  input  logic [41:0] slot_index,
  input  logic [5:0]  slot_cut,
  output logic [5:0]  slot_pop,
  output logic        wr_valid,
  output logic        wr_slice,
  output logic [6:0]  wr_slot,
  output logic [47:0] wr_data,
  output logic [1:0]  flush_done,
  output logic [1:0]  held_sg_first,
  output logic [1:0]  held_ich,
  output logic [1:0]  held_bp_allowed,
  output logic [23:0] held_ps,
  output logic [23:0] held_cs,
  output logic [23:0] held_n,
  output logic [1:0]  held_last
);

  localparam int SE_BITS = 44;

  // group records, [0] slice A and [1] slice B
  logic        record_sg_first [2];
  logic        record_flat [2];
  logic        record_ich [2];
  logic        record_bp [2];
  logic        record_bp_allowed [2];
  logic [14:0] record_idx [2];
  logic [11:0] record_ps [2];
  logic [11:0] record_cs [2];
  logic [11:0] record_n [2];
  logic [98:0] record_q [2];
  logic        record_last [2];
  logic [1:0]  sequence_active;
  logic [3:0]  sequence_item [2];

  // item issue
  logic        issue_slice;
  logic        next_active_a;
  logic        issue;
  logic        issue_end;
  logic [3:0]  item;
  logic [1:0]  item_substream;
  logic [2:0]  flags;
  logic [1:0]  flags_len;

  // stage 1: fields of one substream
  logic        s1_valid;
  logic        s1_slice;
  logic        s1_flush;
  logic        s1_final;
  logic [1:0]  s1_substream;
  logic        s1_ich;
  logic [3:0]  s1_cs;
  logic [3:0]  s1_ones;
  logic        s1_stop;
  logic [10:0] s1_q [3];
  logic [4:0]  s1_idx;
  logic [2:0]  s1_flags;
  logic [1:0]  s1_flags_len;

  // stage 2: prefix with flags, residual body
  logic        s2_valid;
  logic        s2_slice;
  logic        s2_flush;
  logic        s2_final;
  logic [1:0]  s2_substream;
  logic [13:0] s2_head;
  logic [3:0]  s2_head_len;
  logic [32:0] s2_body;
  logic [5:0]  s2_body_len;

  // stage 3: element, right-aligned
  logic        s3_valid;
  logic        s3_slice;
  logic        s3_flush;
  logic        s3_final;
  logic [1:0]  s3_substream;
  logic [SE_BITS-1:0] s3_element;
  logic [5:0]  s3_len;
  logic [2:0]  s3_word_index;

  // stage 4: element with its substream's word and the shift that places it there
  logic        s4_valid;
  logic        s4_slice;
  logic        s4_flush;
  logic        s4_final;
  logic [2:0]  s4_word_index;
  logic [5:0]  s4_select;
  logic [SE_BITS-1:0] s4_element;
  logic [47:0] s4_word;
  logic [6:0]  s4_shift;
  logic        s4_full;
  logic [5:0]  s4_total;

  // stage 5: substream words, index 3*slice + substream
  logic [47:0] word [6];
  logic [5:0]  fill [6];
  logic [91:0] window;
  logic        emit;
  logic [47:0] emit_data;
  logic        wr_slice_n;
  logic [6:0]  wr_slot_n;
  logic [47:0] wr_data_n;

  // records and item sequences: three substreams, then six flush items after the last group
  // The records sit behind clock gates, because as enabled flops they would cost a
  // multiplexer per bit.
  for (genvar s = 0; s < 2; s++) begin : g_record
    // each gated group gets registers of its own, so that no array is written on two clocks
    logic        record_clk;
    logic        sg_first;
    logic        flat;
    logic        ich;
    logic        bp;
    logic        bp_allowed;
    logic [14:0] idx;
    logic [11:0] ps;
    logic [11:0] cs;
    logic [11:0] n;
    logic [98:0] q;
    logic        last;

    // Icarus loses the genvar in assigns placed after an instance that uses it, so the
    // array connections come first.
    assign record_sg_first[s] = sg_first;
    assign record_flat[s] = flat;
    assign record_ich[s] = ich;
    assign record_bp[s] = bp;
    assign record_bp_allowed[s] = bp_allowed;
    assign record_idx[s] = idx;
    assign record_ps[s] = ps;
    assign record_cs[s] = cs;
    assign record_n[s] = n;
    assign record_q[s] = q;
    assign record_last[s] = last;

    clock_gate u_record_gate (
      .clk     (clk),
      .en      (grp_valid && grp_slice == s),
      .test_en (test_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      sg_first <= grp_sg_first;
      flat <= grp_flat;
      ich <= grp_ich;
      bp <= grp_bp;
      bp_allowed <= grp_bp_allowed;
      idx <= grp_idx;
      ps <= grp_ps;
      cs <= grp_cs;
      n <= grp_n;
      q <= grp_q;
      last <= grp_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        sequence_active[s] <= 1'b0;
        sequence_item[s] <= '0;
      end else if (grp_valid && grp_slice == s) begin
        sequence_active[s] <= 1'b1;
        sequence_item[s] <= '0;
      end else if (issue && issue_slice == s) begin
        if (issue_end) begin
          sequence_active[s] <= 1'b0;
        end
        sequence_item[s] <= sequence_item[s] + 4'd1;
      end
    end

    // a slice's next group comes nine cycles after its last one, when its items are out
    group_spacing: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) !(grp_valid && grp_slice == s) || !sequence_active[s]);
  end

  // the decoder models read the records too
  assign held_sg_first = {record_sg_first[1], record_sg_first[0]};
  assign held_ich = {record_ich[1], record_ich[0]};
  assign held_bp_allowed = {record_bp_allowed[1], record_bp_allowed[0]};
  assign held_ps = {record_ps[1], record_ps[0]};
  assign held_cs = {record_cs[1], record_cs[0]};
  assign held_n = {record_n[1], record_n[0]};
  assign held_last = {record_last[1], record_last[0]};

  // A started sequence keeps the pipeline until its last item, then slice A goes first. The
  // choice is registered because it selects the whole record.
  assign issue = sequence_active[issue_slice];
  assign item = sequence_item[issue_slice];
  assign issue_end = (item == 4'd8) || (item == 4'd2 && !record_last[issue_slice]);

  always_comb begin
    next_active_a = sequence_active[0];
    if (grp_valid && !grp_slice) begin
      next_active_a = 1'b1;
    end else if (issue && !issue_slice && issue_end) begin
      next_active_a = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      issue_slice <= 1'b0;
    end else if (issue && !issue_end) begin
      issue_slice <= issue_slice;
    end else begin
      issue_slice <= !next_active_a;
    end
  end

  // flat flag in a supergroup's first group, history flag, block prediction flag where allowed
  always_comb begin
    logic bp_flag;
    bp_flag = record_bp_allowed[issue_slice] && !record_ich[issue_slice];
    flags = {record_flat[issue_slice], record_ich[issue_slice], record_bp[issue_slice]};
    flags_len = 2'd1;
    if (record_sg_first[issue_slice] && bp_flag) begin
      flags_len = 2'd3;
    end else if (record_sg_first[issue_slice]) begin
      flags = {1'b0, record_flat[issue_slice], record_ich[issue_slice]};
      flags_len = 2'd2;
    end else if (bp_flag) begin
      flags = {1'b0, record_ich[issue_slice], record_bp[issue_slice]};
      flags_len = 2'd2;
    end else begin
      flags = {2'b00, record_ich[issue_slice]};
    end
  end

  always_comb begin
    case (item)
      4'd0, 4'd3, 4'd6: item_substream = 2'd0;
      4'd1, 4'd4, 4'd7: item_substream = 2'd1;
      default:          item_substream = 2'd2;
    endcase
  end

  // stage 1
  // The stage data registers load every cycle, because every use of them is qualified by
  // the stage's valid bit, and an enable would cost a multiplexer per bit.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] cs;
    logic [11:0] ps;
    logic [11:0] n;
    logic [98:0] q;
    logic [14:0] idx;
    cs = record_cs[issue_slice];
    ps = record_ps[issue_slice];
    n = record_n[issue_slice];
    q = record_q[issue_slice];
    idx = record_idx[issue_slice];
    s1_slice <= issue_slice;
    s1_flush <= (item > 4'd2);
    s1_final <= (item == 4'd8);
    s1_substream <= item_substream;
    s1_ich <= record_ich[issue_slice];
    s1_cs <= cs[4*item_substream +: 4];
    s1_ones <= cs[4*item_substream +: 4] - ps[4*item_substream +: 4];
    s1_stop <= cs[4*item_substream +: 4] != n[4*item_substream +: 4];
    for (int k = 0; k < 3; k++) begin
      s1_q[k] <= q[(3*item_substream+k)*11 +: 11];
    end
    s1_idx <= idx[5*item_substream +: 5];
    if (item_substream != 2'd0) begin
      s1_flags <= 3'b000;
      s1_flags_len <= 2'd0;
    end else begin
      s1_flags <= flags;
      s1_flags_len <= flags_len;
    end
  end

  // stage 2: the prefix is (cs - ps) ones and a stop zero unless cs is the maximum size
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] ones;
    logic [11:0] prefix;
    logic [3:0]  prefix_len;
    logic [10:0] mask;
    logic [32:0] residuals;
    ones = (12'd1 << s1_ones) - 12'd1;
    prefix = s1_stop ? {ones[10:0], 1'b0} : ones;
    prefix_len = s1_ones + {3'b000, s1_stop};
    mask = (11'd1 << s1_cs) - 11'd1;
    residuals = (33'(s1_q[0] & mask) << (2 * s1_cs)) | (33'(s1_q[1] & mask) << s1_cs) | 33'(s1_q[2] & mask);
    s2_slice <= s1_slice;
    s2_flush <= s1_flush;
    s2_final <= s1_final;
    s2_substream <= s1_substream;
    if (s1_ich) begin
      s2_head <= 14'(s1_flags);
      s2_head_len <= {2'b00, s1_flags_len};
      s2_body <= 33'(s1_idx[ICH_IDX_BITS-1:0]);
      s2_body_len <= 6'(ICH_IDX_BITS);
    end else begin
      s2_head <= (14'(s1_flags) << prefix_len) | 14'(prefix);
      s2_head_len <= prefix_len + {2'b00, s1_flags_len};
      s2_body <= residuals;
      s2_body_len <= 6'(s1_cs) + {1'b0, s1_cs, 1'b0};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_slice <= s2_slice;
    s3_flush <= s2_flush;
    s3_final <= s2_final;
    s3_substream <= s2_substream;
    s3_element <= SE_BITS'((47'(s2_head) << s2_body_len) | 47'(s2_body));
    s3_len <= 6'(s2_head_len) + s2_body_len;
  end

  // the element fits and has no bits above its length, which the single shift of stage 5 relies on
  element_clean: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n)
    !s3_valid || (s3_len <= 6'(SE_BITS) && (s3_element >> s3_len) == '0));

  assign s3_word_index = s3_slice ? 3'(s3_substream) + 3'd3 : 3'(s3_substream);

  // stage 4: the substream's word and fill are fetched here, which is safe because the
  // previous item of the same substream is three items ahead and has already written them
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] sum;
    sum = 7'(fill[s3_word_index]) + 7'(s3_len);
    s4_slice <= s3_slice;
    s4_flush <= s3_flush;
    s4_final <= s3_final;
    s4_word_index <= s3_word_index;
    s4_select <= 6'b000001 << s3_word_index;
    s4_element <= s3_element;
    s4_word <= word[s3_word_index];
    s4_shift <= 7'd92 - sum;
    s4_full <= (sum >= 7'd48);
    s4_total <= s3_flush ? 6'd0 : ((sum >= 7'd48) ? 6'(sum - 7'd48) : 6'(sum));
  end

  // stage 5: append, or write out the partial word on a flush item
  // One left shift puts the right-aligned element just below the word's fill, so its top
  // bit lands at 91 - fill.
  assign window = {s4_word, 44'b0} | (92'(s4_element) << s4_shift);

  always_comb begin
    emit = 1'b0;
    emit_data = window[91:44];
    if (s4_valid && s4_flush) begin
      emit = slot_valid[s4_word_index];
      emit_data = s4_word;
    end else if (s4_valid) begin
      emit = s4_full;
    end
  end

  assign slot_pop = emit ? s4_select : 6'b000000;

  // gated like the records
  for (genvar w = 0; w < 6; w++) begin : g_word
    logic        word_clk;
    logic [47:0] bits;
    logic [5:0]  count;

    assign word[w] = bits;
    assign fill[w] = count;

    clock_gate u_word_gate (
      .clk     (clk),
      .en      (!rst_n || frame_start || (s4_valid && s4_select[w] && !(s4_flush && !emit))),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n || frame_start) begin
        bits <= '0;
        count <= '0;
      end else begin
        count <= s4_total;
        if (s4_flush) begin
          bits <= '0;
        end else if (s4_full) begin
          bits <= {window[43:0], 4'b0000};
        end else begin
          bits <= window[91:44];
        end
      end
    end
  end

  // the decoder model has always reserved a slot before the word it belongs to is complete
  slot_reserved: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) !emit || slot_valid[s4_word_index]);

  // rate-buffer writes and slice end
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      wr_valid <= 1'b0;
      flush_done <= '0;
    end else begin
      wr_valid <= emit && !slot_cut[s4_word_index];
      if (s4_valid && s4_final) begin
        flush_done[s4_slice] <= 1'b1;
      end
    end
  end

  // Stored inverted, because the kit's scan flops have only an inverted output and the
  // rate buffers take these straight from the flops.
  always_ff @(posedge clk) begin
    wr_slice_n <= !s4_slice;
    wr_slot_n <= ~slot_index[7*s4_word_index +: 7];
    wr_data_n <= ~emit_data;
  end

  assign wr_slice = !wr_slice_n;
  assign wr_slot = ~wr_slot_n;
  assign wr_data = ~wr_data_n;

endmodule
