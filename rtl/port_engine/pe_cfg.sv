// Port copy of the picture parameter set.
// Broadcast writes land in a shadow copy at any time, and the shadow is loaded into the
// active copy on cs_sof_go, so a frame is coded with one set from its first pixel to its
// last. The slice budget in bytes (slice height times chunk size) is derived from the
// shadow copy as it is loaded, by shift and add in the twelve cycles after the load.
module pe_cfg
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [5:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic         load,
  input  logic         test_en,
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

  localparam int WORDS = 47;

  logic [15:0] shadow_word [WORDS];
  logic [15:0] active_word [WORDS];
  logic        active_clk;
  logic [11:0] multiplier;
  logic [22:0] multiplicand;
  logic [3:0]  multiply_step;

  // used bits of each parameter word, packed from bit 0
  function automatic logic [15:0] word_fields(input int k, input logic [31:0] data);
    if (k == CFG_QP_CTRL) begin
      return {6'b0, data[12:8], data[4:0]};
    end else if (k >= CFG_RC_RANGE) begin
      return {data[21:16], data[12:8], data[4:0]};
    end
    return data[15:0];
  endfunction

  function automatic int word_width(input int k);
    case (k)
      CFG_SLICE_WIDTH:           return 10;
      CFG_SLICE_HEIGHT:          return 12;
      CFG_BITS_PER_PIXEL:        return 8;
      CFG_CHUNK_SIZE:            return 11;
      CFG_INITIAL_XMIT_DELAY:    return 10;
      CFG_INITIAL_OFFSET:        return 13;
      CFG_RC_MODEL_SIZE:         return 13;
      CFG_FIRST_LINE_BPG_OFFSET: return 5;
      CFG_NFL_BPG_OFFSET:        return 12;
      CFG_FINAL_OFFSET:          return 13;
      CFG_QP_CTRL:               return 10;
      CFG_FLATNESS_THRESH:       return 11;
      CFG_RC_TGT_OFFSET:         return 8;
      CFG_RELEASE_THRESHOLD:     return 13;
      CFG_BLOCK_PRED:            return 1;
      default: begin
        if (k >= CFG_RC_RANGE) begin
          return 16;
        end else if (k >= CFG_RC_BUF_THRESH && k < CFG_RC_BUF_THRESH + 14) begin
          return 8;
        end
        return 0;
      end
    endcase
  endfunction

  // shadow valid once the last word of a broadcast has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (wr_valid && wr_addr == 6'(CFG_WORDS - 1)) begin
      shadow_valid <= 1'b1;
    end
  end

  // Both copies sit behind clock gates, a gate per shadow word and one for the active copy,
  // because enabled flops would cost a multiplexer per bit.
  clock_gate u_active_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (active_clk)
  );

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    localparam int WIDTH = word_width(k);
    if (WIDTH != 0) begin : g_stored
      logic             shadow_clk;
      logic [WIDTH-1:0] shadow;
      logic [WIDTH-1:0] active_n;
      logic [15:0]      fields;

      clock_gate u_shadow_gate (
        .clk     (clk),
        .en      (wr_valid && wr_addr == 6'(k)),
        .test_en (test_en),
        .gclk    (shadow_clk)
      );

      assign fields = word_fields(k, wr_data);

      always_ff @(posedge shadow_clk) begin
        shadow <= fields[WIDTH-1:0];
      end

      // The kit's scan flops have only an inverted output, so the active copy is stored
      // inverted and its readers take the flop output as it is, with no inverter per bit.
      always_ff @(posedge active_clk) begin
        active_n <= ~shadow;
      end

      assign shadow_word[k] = 16'(shadow);
      assign active_word[k] = 16'(~active_n);
    end else begin : g_empty
      assign shadow_word[k] = '0;
      assign active_word[k] = '0;
    end
  end

  // active fields
  assign slice_width = active_word[CFG_SLICE_WIDTH][9:0];
  assign slice_height = active_word[CFG_SLICE_HEIGHT][11:0];
  assign bpp16 = active_word[CFG_BITS_PER_PIXEL][7:0];
  assign chunk_size = active_word[CFG_CHUNK_SIZE][10:0];
  assign initial_xmit_delay = active_word[CFG_INITIAL_XMIT_DELAY][9:0];
  assign initial_offset = active_word[CFG_INITIAL_OFFSET][12:0];
  assign rc_model_size = active_word[CFG_RC_MODEL_SIZE][12:0];
  assign first_line_bpg_offset = active_word[CFG_FIRST_LINE_BPG_OFFSET][4:0];
  assign nfl_bpg_offset = active_word[CFG_NFL_BPG_OFFSET][11:0];
  assign final_offset = active_word[CFG_FINAL_OFFSET][12:0];
  assign initial_qp = active_word[CFG_QP_CTRL][4:0];
  assign flatness_qp = active_word[CFG_QP_CTRL][9:5];
  assign flatness_thresh = active_word[CFG_FLATNESS_THRESH][10:0];
  assign tgt_hi = active_word[CFG_RC_TGT_OFFSET][3:0];
  assign tgt_lo = active_word[CFG_RC_TGT_OFFSET][7:4];
  assign release_threshold = active_word[CFG_RELEASE_THRESHOLD][12:0];
  assign bp_enable = active_word[CFG_BLOCK_PRED][0];

  for (genvar k = 0; k < 14; k++) begin : g_thresh
    assign rc_buf_thresh[8*k +: 8] = active_word[CFG_RC_BUF_THRESH + k][7:0];
  end

  for (genvar k = 0; k < 15; k++) begin : g_range
    assign rc_range[16*k +: 16] = active_word[CFG_RC_RANGE + k];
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
      multiplier <= shadow_word[CFG_SLICE_HEIGHT][11:0];
      multiplicand <= 23'(shadow_word[CFG_CHUNK_SIZE][10:0]);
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
