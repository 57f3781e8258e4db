// Port copy of the picture parameter set.
// Broadcast writes land in a shadow copy at any time, and the shadow is loaded into the
// active copy on cs_sof_go, so a frame is coded with one set from its first pixel to its
// last. The slice budget in bytes (slice height times chunk size) is derived from the
// active copy by shift and add in the twelve cycles after the load.
module pe_cfg
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [5:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic         load,
  output logic         shadow_valid,
  output logic [9:0]   slice_width,
  output logic [11:0]  slice_height,
  output logic [7:0]   bpp16,
  output logic [10:0]  chunk_size,
  output logic [9:0]   initial_xmit_delay,
  output logic [12:0]  initial_offset,
  output logic [12:0]  rc_model_size,
  output logic [4:0]   first_line_bpg_offset,
  output logic [11:0]  nfl_bpg_offset,
  output logic [12:0]  final_offset,
  output logic [4:0]   initial_qp,
  output logic [4:0]   flatness_qp,
  output logic [10:0]  flatness_thresh,
  output logic [3:0]   tgt_hi,
  output logic [3:0]   tgt_lo,
  output logic [12:0]  release_threshold,
  output logic [111:0] rc_buf_thresh,
  output logic [239:0] rc_range,
  output logic         bp_enable,
  output logic [22:0]  slice_bytes,
  output logic         slice_bytes_ready
);

  logic [9:0]   shadow_slice_width;
  logic [11:0]  shadow_slice_height;
  logic [7:0]   shadow_bpp16;
  logic [10:0]  shadow_chunk_size;
  logic [9:0]   shadow_initial_xmit_delay;
  logic [12:0]  shadow_initial_offset;
  logic [12:0]  shadow_rc_model_size;
  logic [4:0]   shadow_first_line_bpg_offset;
  logic [11:0]  shadow_nfl_bpg_offset;
  logic [12:0]  shadow_final_offset;
  logic [4:0]   shadow_initial_qp;
  logic [4:0]   shadow_flatness_qp;
  logic [10:0]  shadow_flatness_thresh;
  logic [3:0]   shadow_tgt_hi;
  logic [3:0]   shadow_tgt_lo;
  logic [12:0]  shadow_release_threshold;
  logic [111:0] shadow_rc_buf_thresh;
  logic [239:0] shadow_rc_range;
  logic         shadow_bp_enable;

  logic [11:0]  multiplier;
  logic [22:0]  multiplicand;
  logic [3:0]   multiply_step;

  // shadow copy, valid once the last word of a broadcast has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (wr_valid && wr_addr == 6'(CFG_WORDS - 1)) begin
      shadow_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      case (wr_addr)
        6'(CFG_SLICE_WIDTH):           shadow_slice_width <= wr_data[9:0];
        6'(CFG_SLICE_HEIGHT):          shadow_slice_height <= wr_data[11:0];
        6'(CFG_BITS_PER_PIXEL):        shadow_bpp16 <= wr_data[7:0];
        6'(CFG_CHUNK_SIZE):            shadow_chunk_size <= wr_data[10:0];
        6'(CFG_INITIAL_XMIT_DELAY):    shadow_initial_xmit_delay <= wr_data[9:0];
        6'(CFG_INITIAL_OFFSET):        shadow_initial_offset <= wr_data[12:0];
        6'(CFG_RC_MODEL_SIZE):         shadow_rc_model_size <= wr_data[12:0];
        6'(CFG_FIRST_LINE_BPG_OFFSET): shadow_first_line_bpg_offset <= wr_data[4:0];
        6'(CFG_NFL_BPG_OFFSET):        shadow_nfl_bpg_offset <= wr_data[11:0];
        6'(CFG_FINAL_OFFSET):          shadow_final_offset <= wr_data[12:0];
        6'(CFG_QP_CTRL): begin
          shadow_initial_qp <= wr_data[4:0];
          shadow_flatness_qp <= wr_data[12:8];
        end
        6'(CFG_FLATNESS_THRESH):       shadow_flatness_thresh <= wr_data[10:0];
        6'(CFG_RC_TGT_OFFSET): begin
          shadow_tgt_hi <= wr_data[3:0];
          shadow_tgt_lo <= wr_data[7:4];
        end
        6'(CFG_RELEASE_THRESHOLD):     shadow_release_threshold <= wr_data[12:0];
        6'(CFG_BLOCK_PRED):            shadow_bp_enable <= wr_data[0];
        default: begin
        end
      endcase
    end
  end

  // threshold and range tables, 14 and 15 entries
  always_ff @(posedge clk) begin
    for (int k = 0; k < 14; k++) begin
      if (wr_valid && wr_addr == 6'(CFG_RC_BUF_THRESH + k)) begin
        shadow_rc_buf_thresh[8*k +: 8] <= wr_data[7:0];
      end
    end
    for (int k = 0; k < 15; k++) begin
      if (wr_valid && wr_addr == 6'(CFG_RC_RANGE + k)) begin
        shadow_rc_range[16*k +: 16] <= {wr_data[21:16], wr_data[12:8], wr_data[4:0]};
      end
    end
  end

  // active copy
  always_ff @(posedge clk) begin
    if (load) begin
      slice_width <= shadow_slice_width;
      slice_height <= shadow_slice_height;
      bpp16 <= shadow_bpp16;
      chunk_size <= shadow_chunk_size;
      initial_xmit_delay <= shadow_initial_xmit_delay;
      initial_offset <= shadow_initial_offset;
      rc_model_size <= shadow_rc_model_size;
      first_line_bpg_offset <= shadow_first_line_bpg_offset;
      nfl_bpg_offset <= shadow_nfl_bpg_offset;
      final_offset <= shadow_final_offset;
      initial_qp <= shadow_initial_qp;
      flatness_qp <= shadow_flatness_qp;
      flatness_thresh <= shadow_flatness_thresh;
      tgt_hi <= shadow_tgt_hi;
      tgt_lo <= shadow_tgt_lo;
      release_threshold <= shadow_release_threshold;
      rc_buf_thresh <= shadow_rc_buf_thresh;
      rc_range <= shadow_rc_range;
      bp_enable <= shadow_bp_enable;
    end
  end

  // slice budget, one multiplier bit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_step <= '0;
      slice_bytes_ready <= 1'b0;
    end else if (load) begin
      multiply_step <= 4'd12;
      slice_bytes_ready <= 1'b0;
    end else if (multiply_step != 4'd0) begin
      multiply_step <= multiply_step - 4'd1;
      slice_bytes_ready <= (multiply_step == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      multiplier <= shadow_slice_height;
      multiplicand <= 23'(shadow_chunk_size);
      slice_bytes <= '0;
    end else if (multiply_step != 4'd0) begin
      multiplier <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        slice_bytes <= slice_bytes + multiplicand;
      end
    end
  end

endmodule
