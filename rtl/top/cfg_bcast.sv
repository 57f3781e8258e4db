// Parameter set transfer from the pclk snapshot to every port's shadow copy.
// The pclk side sends the 64 words one at a time through a request and
// acknowledge crossing, after each commit and again whenever the core side
// comes out of reset. The core side writes each word to all four ports in the
// same cycle and reports the set valid once a whole set has arrived.
module cfg_bcast
  import dsc_pkg::*;
(
  // pclk side, reset with either domain
  input  logic        pclk,
  input  logic        rst_pclk_n,
  input  logic        committed,
  input  logic        commit_done,
  output logic        transfer_busy,
  output logic [5:0]  snapshot_index,
  input  logic [31:0] snapshot_word,

  // core side, reset with either domain
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cfg_wr_valid,
  output logic [5:0]  cfg_wr_addr,
  output logic [18:0] cfg_wr_bits,
  output logic        set_valid,
  output logic        broadcast_busy
);

  logic        link_up;
  logic        delivered;
  logic        sending;
  logic        word_ready;
  logic        word_taken;
  logic        core_word_valid;
  logic [24:0] core_word;

  // pclk side
  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  assign word_taken = sending && word_ready;

  always_ff @(posedge pclk) begin
    if (!rst_pclk_n) begin
      delivered <= 1'b0;
      sending <= 1'b0;
      snapshot_index <= 6'd0;
    end else if (commit_done) begin
      delivered <= 1'b0;
    end else if (!sending && link_up && committed && !delivered) begin
      sending <= 1'b1;
      snapshot_index <= 6'd0;
    end else if (word_taken) begin
      snapshot_index <= snapshot_index + 6'd1;
      if (snapshot_index == 6'(CFG_WORDS - 1)) begin
        sending <= 1'b0;
        delivered <= 1'b1;
      end
    end
  end

  // A commit waits for a send in progress, so commit_done never meets one.
  assign transfer_busy = link_up && committed && !delivered;

  // Bits 13 to 15 and 22 to 31 are zero in every parameter word, so they do not cross. Held
  // registers for them would be constants of synthesis but hold their power-up value in the RTL.
  // Only the 19 live bits leave the module; the top puts the zeros back at each partition.
  sync_handshake #(.WIDTH(25)) u_word_sync (
    .src_clk   (pclk),
    .src_rst_n (rst_pclk_n),
    .src_valid (sending),
    .src_ready (word_ready),
    .src_data  ({snapshot_index, snapshot_word[21:16], snapshot_word[12:0]}),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_valid (core_word_valid),
    .dst_data  (core_word)
  );

  // core side
  assign cfg_wr_valid = core_word_valid;
  assign cfg_wr_addr = core_word[24:19];
  assign cfg_wr_bits = core_word[18:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      set_valid <= 1'b0;
      broadcast_busy <= 1'b0;
    end else if (core_word_valid) begin
      if (cfg_wr_addr == 6'(CFG_WORDS - 1)) begin
        set_valid <= 1'b1;
        broadcast_busy <= 1'b0;
      end else begin
        broadcast_busy <= 1'b1;
      end
    end
  end

endmodule
