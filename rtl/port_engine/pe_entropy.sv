// Entropy coder and mux-word packer of one slice.
// Each group record is turned into its three syntax elements, one substream a cycle, through
// a five-stage pipeline: field select, prefix and residual fields, element assembly, left
// alignment, and the append into the substream's 48-bit word. A word that fills up takes the
// oldest slot that the decoder model has queued for its substream and is written to the rate
// buffer there. After the slice's last group every substream's partial word, and any word
// slot still queued behind it, is written zero-filled.
module pe_entropy
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        grp_valid,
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
  input  logic [2:0]  slot_valid,
  input  logic [20:0] slot_index,
  input  logic [2:0]  slot_cut,
  output logic [2:0]  slot_pop,
  output logic        wr_valid,
  output logic [6:0]  wr_slot,
  output logic [47:0] wr_data,
  output logic        flush_done
);

  localparam int SE_BITS = 44;

  // group record
  logic        record_sg_first;
  logic        record_flat;
  logic        record_ich;
  logic        record_bp;
  logic        record_bp_allowed;
  logic [14:0] record_idx;
  logic [11:0] record_ps;
  logic [11:0] record_cs;
  logic [11:0] record_n;
  logic [98:0] record_q;
  logic        record_last;
  logic        sequence_active;
  logic [3:0]  sequence_item;
  logic [1:0]  item_substream;
  logic [2:0]  flags;
  logic [1:0]  flags_len;

  // stage 1: fields of one substream
  logic        s1_valid;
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
  logic        s2_flush;
  logic        s2_final;
  logic [1:0]  s2_substream;
  logic [13:0] s2_head;
  logic [3:0]  s2_head_len;
  logic [32:0] s2_body;
  logic [5:0]  s2_body_len;

  // stage 3: element, right-aligned
  logic        s3_valid;
  logic        s3_flush;
  logic        s3_final;
  logic [1:0]  s3_substream;
  logic [SE_BITS-1:0] s3_element;
  logic [5:0]  s3_len;

  // stage 4: element, left-aligned
  logic        s4_valid;
  logic        s4_flush;
  logic        s4_final;
  logic [1:0]  s4_substream;
  logic [SE_BITS-1:0] s4_element;
  logic [2:0]  s4_select;
  logic [47:0] s4_word;
  logic [5:0]  s4_fill;
  logic        s4_full;
  logic [5:0]  s4_total;

  // stage 5: substream words
  logic [47:0] word [3];
  logic [5:0]  fill [3];
  logic [91:0] window;
  logic        emit;
  logic [47:0] emit_data;
  logic [1:0]  s5_substream;

  // record capture and item sequence: three substreams, then six flush items after the last group
  always_ff @(posedge clk) begin
    if (grp_valid) begin
      record_sg_first <= grp_sg_first;
      record_flat <= grp_flat;
      record_ich <= grp_ich;
      record_bp <= grp_bp;
      record_bp_allowed <= grp_bp_allowed;
      record_idx <= grp_idx;
      record_ps <= grp_ps;
      record_cs <= grp_cs;
      record_n <= grp_n;
      record_q <= grp_q;
      record_last <= grp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      sequence_active <= 1'b0;
      sequence_item <= '0;
    end else if (grp_valid) begin
      sequence_active <= 1'b1;
      sequence_item <= '0;
    end else if (sequence_active) begin
      if (sequence_item == 4'd8 || (sequence_item == 4'd2 && !record_last)) begin
        sequence_active <= 1'b0;
      end
      sequence_item <= sequence_item + 4'd1;
    end
  end

  always_comb begin
    logic bp_flag;
    bp_flag = record_bp_allowed && !record_ich;
    flags = {record_flat, record_ich, record_bp};
    flags_len = 2'd1;
    if (record_sg_first && bp_flag) begin
      flags_len = 2'd3;
    end else if (record_sg_first) begin
      flags = {1'b0, record_flat, record_ich};
      flags_len = 2'd2;
    end else if (bp_flag) begin
      flags = {1'b0, record_ich, record_bp};
      flags_len = 2'd2;
    end else begin
      flags = {2'b00, record_ich};
    end
  end

  always_comb begin
    case (sequence_item)
      4'd0, 4'd3, 4'd6: item_substream = 2'd0;
      4'd1, 4'd4, 4'd7: item_substream = 2'd1;
      default:          item_substream = 2'd2;
    endcase
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= sequence_active;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_active) begin
      s1_flush <= (sequence_item > 4'd2);
      s1_final <= (sequence_item == 4'd8);
      s1_substream <= item_substream;
      s1_ich <= record_ich;
      s1_cs <= record_cs[4*item_substream +: 4];
      s1_ones <= record_cs[4*item_substream +: 4] - record_ps[4*item_substream +: 4];
      s1_stop <= record_cs[4*item_substream +: 4] != record_n[4*item_substream +: 4];
      for (int k = 0; k < 3; k++) begin
        s1_q[k] <= record_q[(3*item_substream+k)*11 +: 11];
      end
      s1_idx <= record_idx[5*item_substream +: 5];
      // flat flag in a supergroup's first group, history flag, block prediction flag where allowed
      if (item_substream != 2'd0) begin
        s1_flags <= 3'b000;
        s1_flags_len <= 2'd0;
      end else begin
        s1_flags <= flags;
        s1_flags_len <= flags_len;
      end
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
    if (s1_valid) begin
      ones = (12'd1 << s1_ones) - 12'd1;
      prefix = s1_stop ? {ones[10:0], 1'b0} : ones;
      prefix_len = s1_ones + {3'b000, s1_stop};
      mask = (11'd1 << s1_cs) - 11'd1;
      residuals = (33'(s1_q[0] & mask) << (2 * s1_cs)) | (33'(s1_q[1] & mask) << s1_cs) | 33'(s1_q[2] & mask);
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
    if (s2_valid) begin
      s3_flush <= s2_flush;
      s3_final <= s2_final;
      s3_substream <= s2_substream;
      s3_element <= SE_BITS'((47'(s2_head) << s2_body_len) | 47'(s2_body));
      s3_len <= 6'(s2_head_len) + s2_body_len;
    end
  end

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
    if (s3_valid) begin
      sum = 7'(fill[s3_substream]) + 7'(s3_len);
      s4_flush <= s3_flush;
      s4_final <= s3_final;
      s4_substream <= s3_substream;
      s4_select <= 3'b001 << s3_substream;
      s4_element <= s3_element << (6'(SE_BITS) - s3_len);
      s4_word <= word[s3_substream];
      s4_fill <= fill[s3_substream];
      s4_full <= (sum >= 7'd48);
      s4_total <= s3_flush ? 6'd0 : ((sum >= 7'd48) ? 6'(sum - 7'd48) : 6'(sum));
    end
  end

  // stage 5: append, or write out the partial word on a flush item
  assign s5_substream = s4_substream;
  assign window = {s4_word, 44'b0} | ({s4_element, 48'b0} >> s4_fill);

  always_comb begin
    emit = 1'b0;
    emit_data = window[91:44];
    if (s4_valid && s4_flush) begin
      emit = slot_valid[s5_substream];
      emit_data = s4_word;
    end else if (s4_valid) begin
      emit = s4_full;
    end
  end

  always_comb begin
    slot_pop = '0;
    slot_pop[s5_substream] = emit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      for (int s = 0; s < 3; s++) begin
        word[s] <= '0;
        fill[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (s4_valid && s4_select[s] && !(s4_flush && !emit)) begin
          fill[s] <= s4_total;
          if (s4_flush) begin
            word[s] <= '0;
          end else if (s4_full) begin
            word[s] <= {window[43:0], 4'b0000};
          end else begin
            word[s] <= window[91:44];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      wr_valid <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      wr_valid <= emit && !slot_cut[s5_substream];
      if (s4_valid && s4_final) begin
        flush_done <= 1'b1;
      end
    end
  end

  // the decoder model has always reserved a slot before the word it belongs to is complete
  slot_reserved: assert property (@(posedge clk) disable iff (!rst_n) !emit || slot_valid[s5_substream]);

  // groups of one slice are at least nine cycles apart
  group_spacing: assert property (@(posedge clk) disable iff (!rst_n) !grp_valid || !sequence_active);

  always_ff @(posedge clk) begin
    if (emit) begin
      wr_slot <= slot_index[7*s5_substream +: 7];
      wr_data <= emit_data;
    end
  end

endmodule
