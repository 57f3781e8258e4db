// APB3 register file with the picture parameter set, status and error flags.
// Software edits the set and then commits it: the set is checked, and a good
// set is copied into the snapshot that the core fetches word by word, while a
// bad one only sets its error flag. The snapshot is the only source the core
// ever reads, so it is the last committed set even after a core reset.
module apb_regs
  import dsc_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // snapshot to the broadcast
  output logic        committed,
  output logic        commit_done,
  input  logic        transfer_busy,
  input  logic [5:0]  snapshot_index,
  output logic [31:0] snapshot_word,

  // control to the core
  output logic        enable,
  output logic        commit_flag,

  // status from the core, asynchronous
  input  logic        core_set_valid,
  input  logic [3:0]  port_busy,
  input  logic        core_link_rst_n,

  // error flags from the core
  input  logic        error_valid,
  input  logic [17:0] error_bits
);

  // Rate-buffer room, from the occupancy bound of the rate buffer: the model
  // size and what the first line, the transmit delay and the release can add
  // must fit in 128 words less the slots reserved for groups in flight.
  localparam int ROOM_BITS = 4747;
  localparam int ROOM_BITS16 = 75952;

  localparam logic [31:0] ID_VALUE = 32'h4844_5343;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;

  // stored bits of each parameter word
  function automatic logic [31:0] word_mask(input int k);
    logic [31:0] mask;
    mask = 32'h0;
    case (k)
      CFG_SLICE_WIDTH:           mask = 32'h0000_03FF;
      CFG_SLICE_HEIGHT:          mask = 32'h0000_0FFF;
      CFG_BITS_PER_PIXEL:        mask = 32'h0000_00FF;
      CFG_INITIAL_XMIT_DELAY:    mask = 32'h0000_03FF;
      CFG_INITIAL_OFFSET:        mask = 32'h0000_1FFF;
      CFG_RC_MODEL_SIZE:         mask = 32'h0000_1FFF;
      CFG_FIRST_LINE_BPG_OFFSET: mask = 32'h0000_001F;
      CFG_NFL_BPG_OFFSET:        mask = 32'h0000_0FFF;
      CFG_FINAL_OFFSET:          mask = 32'h0000_1FFF;
      CFG_QP_CTRL:               mask = 32'h0000_1F1F;
      CFG_FLATNESS_THRESH:       mask = 32'h0000_07FF;
      CFG_RC_TGT_OFFSET:         mask = 32'h0000_00FF;
      CFG_RELEASE_THRESHOLD:     mask = 32'h0000_1FFF;
      CFG_BLOCK_PRED:            mask = 32'h0000_0001;
      default: begin
        if (k >= CFG_RC_BUF_THRESH && k < CFG_RC_BUF_THRESH + 14) begin
          mask = 32'h0000_00FF;
        end
        if (k >= CFG_RC_RANGE && k < CFG_RC_RANGE + 15) begin
          mask = 32'h003F_1F1F;
        end
      end
    endcase
    return mask;
  endfunction

  function automatic int word_width(input int k);
    int count;
    logic [31:0] mask;
    mask = word_mask(k);
    count = 0;
    for (int b = 0; b < 32; b++) begin
      count += int'(mask[b]);
    end
    return count;
  endfunction

  function automatic int word_offset(input int k);
    int offset;
    offset = 0;
    for (int j = 0; j < k; j++) begin
      offset += word_width(j);
    end
    return offset;
  endfunction

  localparam int SET_BITS = word_offset(CFG_WORDS);

  // place stored bits back at their word positions
  function automatic logic [31:0] expand(input logic [31:0] packed_bits, input logic [31:0] mask);
    logic [31:0] word;
    int next;
    word = 32'h0;
    next = 0;
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) begin
        word[b] = packed_bits[next];
        next++;
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] compress(input logic [31:0] word, input logic [31:0] mask);
    logic [31:0] packed_bits;
    int next;
    packed_bits = 32'h0;
    next = 0;
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) begin
        packed_bits[next] = word[b];
        next++;
      end
    end
    return packed_bits;
  endfunction

  logic [SET_BITS-1:0] edit_set;
  logic [SET_BITS-1:0] snapshot_set;
  logic [31:0]         edit_word [CFG_WORDS];
  logic [31:0]         snapshot_words [CFG_WORDS];
  logic [10:0]         edit_chunk_size;
  logic [10:0]         snapshot_chunk_size;
  logic [17:0]         chunk_product;
  logic [9:0]          edit_slice_width;
  logic [7:0]          edit_bpp16;

  logic        setup_phase;
  logic        access_phase;
  logic        decide_phase;
  logic        ready_after_reset;
  logic        write_access;
  logic        parameter_address;
  logic [9:0]  register_index;
  logic        refuse_now;
  logic        commit_request;
  logic        commit_busy;
  logic        commit_write;
  logic        set_good;
  logic [19:0] offset_bits;
  logic [19:0] model_excess;
  logic [19:0] model_bits;
  logic        commit_refused;
  logic        snapshot_clk;
  logic [18:0] error_flags;
  logic [18:0] error_set;
  logic [18:0] error_clear;
  logic [31:0] read_value;

  logic        core_set_valid_sync;
  logic [3:0]  port_busy_sync;
  logic [3:0]  port_busy_last;
  logic [3:0]  port_busy_before;
  logic        core_link_rst_sync_n;
  logic        core_link_rst_last_n;
  logic        core_reset_in_frame;

  // APB phases
  assign setup_phase = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;

  // the setup phase, or a wait state of an access that met the reset
  assign decide_phase = setup_phase || (access_phase && !apb_pready);
  assign parameter_address = apb_paddr[11:8] == 4'h1;
  assign register_index = apb_paddr[11:2];

  // No transfer is taken while the register file is in reset. The flop
  // covers the release, the reset itself clears pready at once because the
  // reset synchronizer asserts asynchronously.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_after_reset <= 1'b0;
    end else begin
      ready_after_reset <= 1'b1;
    end
  end

  assign apb_pready = ready_after_reset && rst_n;

  // Every access is decided at the end of its setup phase (or of a wait
  // state), while paddr and pwdata are stable: writes take effect there, and
  // read data and refusal go to flops that drive the bus during the access
  // phase and return to 0 after it. The 5 ns APB input and output budgets
  // leave no room for a path from the bus inputs to prdata or pslverr.
  assign refuse_now = apb_pwrite && parameter_address && commit_busy;
  assign write_access = decide_phase && apb_pwrite && !refuse_now;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= decide_phase && refuse_now;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= 32'h0;
    end else if (decide_phase && !apb_pwrite) begin
      apb_prdata <= read_value;
    end else begin
      apb_prdata <= 32'h0;
    end
  end

  // parameter words
  for (genvar k = 0; k < CFG_WORDS; k++) begin : g_word
    localparam logic [31:0] MASK = word_mask(k);
    localparam int WIDTH = word_width(k);
    localparam int OFFSET = word_offset(k);

    if (WIDTH > 0) begin : g_stored
      logic             word_clk;
      logic [WIDTH-1:0] stored;

      clock_gate u_word_gate (
        .clk     (pclk),
        .en      (!rst_n || (write_access && parameter_address && (apb_paddr[7:2] == 6'(k)))),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= WIDTH'(compress(apb_pwdata, MASK));
        end
      end

      assign edit_set[OFFSET +: WIDTH] = stored;

      assign edit_word[k] = expand(32'(edit_set[OFFSET +: WIDTH]), MASK);
      assign snapshot_words[k] = expand(32'(snapshot_set[OFFSET +: WIDTH]), MASK);
    end else if (k == CFG_CHUNK_SIZE) begin : g_chunk
      assign edit_word[k] = 32'(edit_chunk_size);
      assign snapshot_words[k] = 32'(snapshot_chunk_size);
    end else begin : g_empty
      assign edit_word[k] = 32'h0;
      assign snapshot_words[k] = 32'h0;
    end
  end

  // chunk size, ceil(W * bpp16 / 128)
  assign edit_slice_width = edit_set[word_offset(CFG_SLICE_WIDTH) +: 10];
  assign edit_bpp16 = edit_set[word_offset(CFG_BITS_PER_PIXEL) +: 8];
  assign chunk_product = edit_slice_width * edit_bpp16;
  assign edit_chunk_size = chunk_product[17:7] + 11'(chunk_product[6:0] != 7'd0);

  // set check
  assign offset_bits = 20'(edit_word[CFG_RC_MODEL_SIZE][12:0])
                       + 20'(edit_word[CFG_FIRST_LINE_BPG_OFFSET][4:0]) * 20'd320;

  // The buffer fullness never goes below zero, so an initial offset above
  // the model size and the first-line offsets leaves no credit for the
  // release threshold or the transmit delay.
  assign model_excess = (offset_bits > 20'(edit_word[CFG_INITIAL_OFFSET][12:0]))
                        ? offset_bits - 20'(edit_word[CFG_INITIAL_OFFSET][12:0])
                        : 20'd0;
  assign model_bits = model_excess + 20'(edit_word[CFG_INITIAL_XMIT_DELAY][9:0]) * 20'd5;

  always_comb begin
    set_good = 1'b1;
    if ((edit_word[CFG_SLICE_WIDTH][9:0] % 10'd12) != 10'd0) begin
      set_good = 1'b0;
    end
    if (edit_word[CFG_SLICE_WIDTH][9:0] < 10'd12 || edit_word[CFG_SLICE_WIDTH][9:0] > 10'(MAX_SLICE_WIDTH)) begin
      set_good = 1'b0;
    end
    if (edit_word[CFG_SLICE_HEIGHT][11:0] == 12'd0) begin
      set_good = 1'b0;
    end
    if (edit_word[CFG_BITS_PER_PIXEL][7:0] < 8'd96 || edit_word[CFG_BITS_PER_PIXEL][7:0] > 8'd192) begin
      set_good = 1'b0;
    end
    if (model_bits + 20'(edit_word[CFG_RELEASE_THRESHOLD][12:0]) > 20'(ROOM_BITS)) begin
      set_good = 1'b0;
    end
    if ((model_bits << 4) + 20'(edit_word[CFG_BITS_PER_PIXEL][7:0]) * 20'd276 > 20'(ROOM_BITS16)) begin
      set_good = 1'b0;
    end
    if (edit_word[CFG_QP_CTRL][4:0] > 5'(MAX_QP) || edit_word[CFG_QP_CTRL][12:8] > 5'(MAX_QP)) begin
      set_good = 1'b0;
    end
    for (int k = 0; k < 13; k++) begin
      if (edit_word[CFG_RC_BUF_THRESH + k][7:0] > edit_word[CFG_RC_BUF_THRESH + k + 1][7:0]) begin
        set_good = 1'b0;
      end
    end
    for (int k = 0; k < 15; k++) begin
      if (edit_word[CFG_RC_RANGE + k][4:0] > edit_word[CFG_RC_RANGE + k][12:8]) begin
        set_good = 1'b0;
      end
      if (edit_word[CFG_RC_RANGE + k][12:8] > 5'(MAX_QP)) begin
        set_good = 1'b0;
      end
    end
  end

  // commit
  assign commit_write = write_access && register_index == ADDR_CTRL[11:2] && apb_pwdata[1];
  assign commit_busy = commit_request || transfer_busy;

  // The core samples this flag through a synchronizer, so it leaves from a
  // flop. It rises with the commit write, in step with enable.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      commit_flag <= 1'b0;
    end else begin
      commit_flag <= commit_write || commit_busy;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end else if (!transfer_busy) begin
      commit_request <= 1'b0;
    end
  end

  assign commit_done = commit_request && !transfer_busy && set_good;
  assign commit_refused = commit_request && !transfer_busy && !set_good;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      committed <= 1'b0;
    end else if (commit_done) begin
      committed <= 1'b1;
    end
  end

  clock_gate u_snapshot_gate (
    .clk     (pclk),
    .en      (commit_done),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_set <= edit_set;
    snapshot_chunk_size <= edit_chunk_size;
  end

  assign snapshot_word = snapshot_words[snapshot_index];

  // enable
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_access && register_index == ADDR_CTRL[11:2]) begin
      enable <= apb_pwdata[0];
    end
  end

  // status from the core
  sync_bit #(.WIDTH(6)) u_sync_status (
    .clk (pclk),
    .d   ({core_link_rst_n, core_set_valid, port_busy}),
    .q   ({core_link_rst_sync_n, core_set_valid_sync, port_busy_sync})
  );

  // The busy flags and the core reset cross on separate synchronizers and can
  // arrive a cycle apart, so the frame is judged from the last three cycles.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      port_busy_last <= 4'h0;
      port_busy_before <= 4'h0;
      core_link_rst_last_n <= 1'b1;
    end else begin
      port_busy_last <= port_busy_sync;
      port_busy_before <= port_busy_last;
      core_link_rst_last_n <= core_link_rst_sync_n;
    end
  end

  assign core_reset_in_frame = core_link_rst_last_n && !core_link_rst_sync_n && ((port_busy_sync | port_busy_last | port_busy_before) != 4'h0);

  // error flags, write one to clear; a new error wins over its clear
  assign error_set[17:0] = (error_valid ? error_bits : 18'h0) | {1'b0, core_reset_in_frame, 16'h0};
  assign error_set[18] = commit_refused;
  assign error_clear = (write_access && register_index == ADDR_ERROR[11:2]) ? apb_pwdata[18:0] : 19'h0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // read data
  always_comb begin
    read_value = 32'h0;
    if (parameter_address) begin
      read_value = edit_word[apb_paddr[7:2]];
    end else begin
      case (register_index)
        ADDR_ID[11:2]:     read_value = ID_VALUE;
        ADDR_CTRL[11:2]:   read_value = {30'h0, commit_busy, enable};
        ADDR_STATUS[11:2]: read_value = {24'h0, port_busy_sync, 1'b0, committed, core_set_valid_sync, commit_busy};
        ADDR_ERROR[11:2]:  read_value = {13'h0, error_flags};
        default:     read_value = 32'h0;
      endcase
    end
  end

endmodule
