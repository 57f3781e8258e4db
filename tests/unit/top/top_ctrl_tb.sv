// Register file, commit, parameter broadcast, chunk scheduler and error flags, wired as at the top
`timescale 1ps / 1ps
module top_ctrl_tb;

  import dsc_pkg::*;

  localparam int CORE_PERIOD = 1111;
  localparam int APB_PERIOD = 10000;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_apb_pin_n = 1'b0;
  logic rst_pix_pin_n = 1'b1;

  logic rst_core_sync_n;
  logic rst_apb_sync_n;
  logic rst_cfg_pclk_n;
  logic rst_cfg_core_n;
  logic rst_fifo_core_n;
  logic rst_error_core_n;
  logic rst_pix_core_n;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        committed;
  logic        commit_done;
  logic        transfer_busy;
  logic [5:0]  snapshot_index;
  logic [31:0] snapshot_word;
  logic        enable;
  logic        commit_flag;
  logic        cfg_wr_valid;
  logic [5:0]  cfg_wr_addr;
  logic [18:0] cfg_wr_bits;
  logic [31:0] cfg_wr_data;
  logic        set_valid;
  logic        broadcast_busy;

  logic [7:0]  cs_mark = '0;
  logic [3:0]  cs_sof_ready = '0;
  logic [15:0] cs_err = '0;
  logic [3:0]  cs_busy = '0;
  logic        cs_release;
  logic        cs_sof_go;
  logic        cs_abort;
  logic        pix_accept;
  logic [3:0]  port_busy;
  logic [3:0]  fifo_overflow = '0;

  logic        core_error_valid;
  logic        core_error_ready;
  logic [17:0] core_error_bits;
  logic        apb_error_valid;
  logic [17:0] apb_error_bits;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  reset_sync u_rst_core (.clk(clk_core), .rst_n(rst_core_pin_n), .test_mode(1'b0), .rst_sync_n(rst_core_sync_n));
  reset_sync u_rst_apb (.clk(pclk), .rst_n(rst_apb_pin_n), .test_mode(1'b0), .rst_sync_n(rst_apb_sync_n));
  reset_sync u_rst_cfg_pclk (.clk(pclk), .rst_n(rst_apb_pin_n & rst_core_pin_n), .test_mode(1'b0), .rst_sync_n(rst_cfg_pclk_n));
  reset_sync u_rst_cfg_core (.clk(clk_core), .rst_n(rst_apb_pin_n & rst_core_pin_n), .test_mode(1'b0), .rst_sync_n(rst_cfg_core_n));
  reset_sync u_rst_fifo_core (.clk(clk_core), .rst_n(rst_pix_pin_n & rst_core_pin_n), .test_mode(1'b0), .rst_sync_n(rst_fifo_core_n));
  reset_sync u_rst_error_core (.clk(clk_core), .rst_n(rst_apb_pin_n), .test_mode(1'b0), .rst_sync_n(rst_error_core_n));
  reset_sync u_rst_pix_core (.clk(clk_core), .rst_n(rst_pix_pin_n), .test_mode(1'b0), .rst_sync_n(rst_pix_core_n));

  chunk_sched u_chunk_sched (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .cs_mark        (cs_mark),
    .cs_sof_ready   (cs_sof_ready),
    .cs_err         (cs_err),
    .cs_busy        (cs_busy),
    .cs_release     (cs_release),
    .cs_sof_go      (cs_sof_go),
    .cs_abort       (cs_abort),
    .set_valid      (set_valid),
    .broadcast_busy (broadcast_busy),
    .enable         (enable),
    .commit_busy    (commit_flag),
    .pix_accept     (pix_accept),
    .port_busy      (port_busy),
    .fifo_overflow  (fifo_overflow),
    .fifo_rst_n     (rst_fifo_core_n),
    .pix_rst_n      (rst_pix_core_n),
    .error_rst_n    (rst_error_core_n),
    .error_valid    (core_error_valid),
    .error_bits     (core_error_bits),
    .error_ready    (core_error_ready)
  );

  sync_handshake #(.WIDTH(18)) u_error_sync (
    .src_clk   (clk_core),
    .src_rst_n (rst_error_core_n),
    .src_valid (core_error_valid),
    .src_ready (core_error_ready),
    .src_data  (core_error_bits),
    .dst_clk   (pclk),
    .dst_rst_n (rst_apb_sync_n),
    .dst_valid (apb_error_valid),
    .dst_data  (apb_error_bits)
  );

  apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (rst_apb_sync_n),
    .scan_en         (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .committed       (committed),
    .commit_done     (commit_done),
    .transfer_busy   (transfer_busy),
    .snapshot_index  (snapshot_index),
    .snapshot_word   (snapshot_word),
    .enable          (enable),
    .commit_flag     (commit_flag),
    .core_set_valid  (set_valid),
    .port_busy       (port_busy),
    .core_link_rst_n (rst_cfg_pclk_n),
    .error_valid     (apb_error_valid),
    .error_bits      (apb_error_bits)
  );

  cfg_bcast u_cfg_bcast (
    .pclk           (pclk),
    .rst_pclk_n     (rst_cfg_pclk_n),
    .committed      (committed),
    .commit_done    (commit_done),
    .transfer_busy  (transfer_busy),
    .snapshot_index (snapshot_index),
    .snapshot_word  (snapshot_word),
    .clk_core       (clk_core),
    .rst_core_n     (rst_cfg_core_n),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_bits    (cfg_wr_bits),
    .set_valid      (set_valid),
    .broadcast_busy (broadcast_busy)
  );

  assign cfg_wr_data = {10'd0, cfg_wr_bits[18:13], 3'd0, cfg_wr_bits[12:0]};

  int errors = 0;

  // no transfer is taken from the moment the APB reset pin is asserted
  always @(posedge pclk or negedge rst_apb_pin_n) begin
    #1;
    if ((!rst_apb_pin_n || !rst_apb_sync_n) && apb_pready) begin
      $display("ERROR: pready high during the APB reset at %0t", $time);
      errors++;
    end
  end

  task automatic fail(input string text);
    $display("ERROR: %s at %0t", text, $time);
    errors++;
  endtask

  // APB3 master
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
    @(posedge pclk);
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (!apb_pready) begin
      @(posedge pclk);
    end
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge pclk);
    apb_paddr <= addr;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (!apb_pready) begin
      @(posedge pclk);
    end
    data = apb_prdata;
    if (apb_pslverr) begin
      fail("pslverr on a read");
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic slverr;
    apb_write(addr, data, slverr);
    if (slverr) begin
      fail($sformatf("pslverr writing 0x%03h", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, value, mask));
    end
  endtask

  // stored bits of each parameter word
  function automatic logic [31:0] mask_of(input int k);
    if (k == CFG_CHUNK_SIZE) return 32'h0;
    if (k < 15) begin
      case (k)
        0: return 32'h3FF;
        1: return 32'hFFF;
        2: return 32'hFF;
        4: return 32'h3FF;
        5: return 32'h1FFF;
        6: return 32'h1FFF;
        7: return 32'h1F;
        8: return 32'hFFF;
        9: return 32'h1FFF;
        10: return 32'h1F1F;
        11: return 32'h7FF;
        12: return 32'hFF;
        13: return 32'h1FFF;
        default: return 32'h1;
      endcase
    end
    if (k >= 16 && k < 30) return 32'hFF;
    if (k >= 32 && k < 47) return 32'h3F1F1F;
    return 32'h0;
  endfunction

  // a legal random set
  logic [31:0] set_words [64];
  logic [31:0] committed_words [64];

  task automatic make_set(input int width, input int bpp16);
    int threshold;
    int low;
    for (int k = 0; k < 64; k++) begin
      set_words[k] = $urandom() & mask_of(k);
    end
    set_words[CFG_SLICE_WIDTH] = width;
    set_words[CFG_SLICE_HEIGHT] = $urandom_range(1, 4095);
    set_words[CFG_BITS_PER_PIXEL] = bpp16;
    set_words[CFG_RC_MODEL_SIZE] = $urandom_range(0, 1000);
    set_words[CFG_FIRST_LINE_BPG_OFFSET] = $urandom_range(0, 2);
    set_words[CFG_INITIAL_XMIT_DELAY] = $urandom_range(0, 128);
    set_words[CFG_RELEASE_THRESHOLD] = $urandom_range(0, 1280);
    set_words[CFG_INITIAL_OFFSET] = $urandom_range(1024, 8191);
    set_words[CFG_QP_CTRL] = ($urandom_range(0, 19) << 8) | $urandom_range(0, 19);
    threshold = 0;
    for (int k = 0; k < 14; k++) begin
      threshold = threshold + $urandom_range(0, 18);
      set_words[CFG_RC_BUF_THRESH + k] = threshold;
    end
    for (int k = 0; k < 15; k++) begin
      low = $urandom_range(0, 19);
      set_words[CFG_RC_RANGE + k] = ($urandom_range(0, 63) << 16) | ($urandom_range(low, 19) << 8) | low;
    end
    set_words[CFG_CHUNK_SIZE] = (width * bpp16 + 127) / 128;
  endtask

  task automatic take_committed();
    for (int k = 0; k < 64; k++) begin
      committed_words[k] = set_words[k];
    end
  endtask

  task automatic write_set();
    for (int k = 0; k < 64; k++) begin
      if (k != CFG_CHUNK_SIZE) begin
        write_ok(12'h100 + 12'(4 * k), set_words[k] | ~mask_of(k));
      end
    end
  endtask

  // core side: collect the broadcast
  logic [31:0] core_words [64];
  int          broadcast_count = 0;
  int          broadcast_order_errors = 0;
  int          last_index = -1;

  always @(posedge clk_core) begin
    if (rst_cfg_core_n && cfg_wr_valid) begin
      core_words[cfg_wr_addr] = cfg_wr_data;
      if (int'(cfg_wr_addr) != last_index + 1) begin
        broadcast_order_errors++;
      end
      last_index = (cfg_wr_addr == 6'd63) ? -1 : int'(cfg_wr_addr);
      broadcast_count++;
    end
  end

  task automatic wait_commit_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h004, data);
      polls++;
    end while (data[1] && polls < 1000);
    if (data[1]) begin
      fail("commit never finished");
    end
  endtask

  task automatic check_broadcast(input string name);
    for (int k = 0; k < 64; k++) begin
      if (core_words[k] !== committed_words[k]) begin
        fail($sformatf("%s: word %0d at the core 0x%08h, committed 0x%08h", name, k, core_words[k], committed_words[k]));
      end
    end
    if (broadcast_order_errors != 0) begin
      fail($sformatf("%s: broadcast out of order", name));
    end
  endtask

  task automatic commit_and_check(input string name);
    broadcast_count = 0;
    write_ok(12'h004, 32'h3);
    wait_commit_idle();
    repeat (20) @(posedge clk_core);
    if (broadcast_count != 64) begin
      fail($sformatf("%s: %0d words broadcast", name, broadcast_count));
    end
    check_broadcast(name);
    if (!set_valid) begin
      fail($sformatf("%s: core set not valid", name));
    end
  endtask

  // frame control helpers, driven on the core clock
  int sof_go_count = 0;
  int release_count = 0;
  int abort_count = 0;

  // a port leaves its ready state when its frame starts
  always @(posedge clk_core) begin
    if (cs_sof_go) begin
      cs_sof_ready <= 4'h0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_sync_n) begin
      if (cs_sof_go) sof_go_count++;
      if (cs_release) release_count++;
      if (cs_abort) abort_count++;
    end
  end

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic pulse_error(input int bit_index);
    @(posedge clk_core);
    cs_err[bit_index] <= 1'b1;
    @(posedge clk_core);
    cs_err[bit_index] <= 1'b0;
  endtask

  initial begin
    int seed;
    logic slverr;
    logic [31:0] data;
    int go_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(5 * APB_PERIOD);
    rst_core_pin_n = 1'b1;
    rst_apb_pin_n = 1'b1;
    #(5 * APB_PERIOD);

    // reset values
    expect_read(12'h000, 32'h4844_5343, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0, 32'hFFFF_FFFF);
    expect_read(12'h008, 32'h0, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0, 32'hFFFF_FFFF);
    for (int k = 0; k < 64; k++) begin
      expect_read(12'h100 + 12'(4 * k), 32'h0, 32'hFFFF_FFFF);
    end
    if (set_valid || pix_accept) begin
      fail("core set valid before any commit");
    end

    // edit and read back, chunk size computed
    make_set(960, 192);
    write_set();
    for (int k = 0; k < 64; k++) begin
      expect_read(12'h100 + 12'(4 * k), set_words[k], 32'hFFFF_FFFF);
    end
    write_ok(12'h10C, 32'h5A5);
    expect_read(12'h10C, 32'd1440, 32'hFFFF_FFFF);
    write_ok(12'h000, 32'h0);
    expect_read(12'h000, 32'h4844_5343, 32'hFFFF_FFFF);

    // first commit
    take_committed();
    commit_and_check("first commit");
    expect_read(12'h008, 32'h6, 32'hF);
    core_cycles(10);
    if (!pix_accept) begin
      fail("pix accept low with a valid set and enable");
    end

    // writes refused while a commit is in flight
    make_set(24, 130);
    write_set();
    write_ok(12'h004, 32'h3);
    apb_write(12'h100, 32'd36, slverr);
    if (!slverr) begin
      fail("no pslverr on a parameter write during a commit");
    end
    expect_read(12'h008, 32'h1, 32'h1);
    wait_commit_idle();
    expect_read(12'h100, 32'd24, 32'hFFFF_FFFF);
    expect_read(12'h10C, 32'd25, 32'hFFFF_FFFF);
    take_committed();
    repeat (20) @(posedge clk_core);
    check_broadcast("commit during writes");
    apb_write(12'h100, 32'd36, slverr);
    if (slverr) begin
      fail("pslverr after the commit finished");
    end
    write_ok(12'h100, 32'd24);

    // a bad set is refused and the old one stays
    write_ok(12'h100, 32'd13);
    broadcast_count = 0;
    write_ok(12'h004, 32'h3);
    wait_commit_idle();
    repeat (300) @(posedge clk_core);
    if (broadcast_count != 0) begin
      fail("a refused set was broadcast");
    end
    expect_read(12'h00C, 32'h4_0000, 32'hFFFF_FFFF);
    write_ok(12'h00C, 32'h4_0000);
    expect_read(12'h00C, 32'h0, 32'hFFFF_FFFF);
    for (int bad = 0; bad < 8; bad++) begin
      make_set(12 * $urandom_range(1, 80), $urandom_range(96, 192));
      case (bad)
        0: set_words[CFG_SLICE_HEIGHT] = 0;
        1: set_words[CFG_BITS_PER_PIXEL] = 95;
        2: set_words[CFG_BITS_PER_PIXEL] = 193;
        3: set_words[CFG_RC_BUF_THRESH + 5] = set_words[CFG_RC_BUF_THRESH + 6] + 1;
        4: set_words[CFG_RC_RANGE + 7] = (set_words[CFG_RC_RANGE + 7] & 32'hFFFF_E0FF) | (32'd20 << 8);
        5: begin
          // rate-buffer room, first bound only
          set_words[CFG_RC_MODEL_SIZE] = 0;
          set_words[CFG_FIRST_LINE_BPG_OFFSET] = 0;
          set_words[CFG_INITIAL_XMIT_DELAY] = 0;
          set_words[CFG_INITIAL_OFFSET] = 0;
          set_words[CFG_RELEASE_THRESHOLD] = 4748;
        end
        6: begin
          // rate-buffer room, second bound only
          set_words[CFG_BITS_PER_PIXEL] = 192;
          set_words[CFG_RC_MODEL_SIZE] = 2100;
          set_words[CFG_FIRST_LINE_BPG_OFFSET] = 0;
          set_words[CFG_INITIAL_XMIT_DELAY] = 0;
          set_words[CFG_INITIAL_OFFSET] = 0;
          set_words[CFG_RELEASE_THRESHOLD] = 0;
        end
        default: set_words[CFG_SLICE_WIDTH] = 972;
      endcase
      write_set();
      write_ok(12'h004, 32'h3);
      wait_commit_idle();
      expect_read(12'h00C, 32'h4_0000, 32'hFFFF_FFFF);
      write_ok(12'h00C, 32'hFFFF_FFFF);
    end
    check_broadcast("after refused sets");

    // core reset: the snapshot comes back, not the edited registers
    make_set(480, 96);
    write_set();
    cs_busy <= 4'b0100;
    #(3 * APB_PERIOD);
    broadcast_count = 0;
    rst_core_pin_n = 1'b0;
    cs_busy <= 4'b0000;
    #(2 * APB_PERIOD);
    rst_core_pin_n = 1'b1;
    @(posedge clk_core);
    if (set_valid) begin
      fail("core set still valid after a core reset");
    end
    for (int c = 0; c < 2000 && !set_valid; c++) begin
      @(posedge pclk);
    end
    repeat (20) @(posedge clk_core);
    if (broadcast_count != 64 || !set_valid) begin
      fail($sformatf("core reset: %0d words fetched again", broadcast_count));
    end
    check_broadcast("core reset");
    expect_read(12'h00C, 32'h1_0000, 32'hFFFF_FFFF);
    write_ok(12'h00C, 32'h1_0000);

    // core reset at random points of a broadcast: the whole committed set is fetched again
    for (int r = 0; r < 12; r++) begin
      make_set(12 * $urandom_range(1, 80), $urandom_range(96, 192));
      write_set();
      take_committed();
      write_ok(12'h004, 32'h3);
      #($urandom_range(0, 300) * APB_PERIOD + $urandom_range(0, APB_PERIOD));
      broadcast_count = 0;
      last_index = -1;
      rst_core_pin_n = 1'b0;
      #(2 * APB_PERIOD + $urandom_range(0, 3 * APB_PERIOD));
      rst_core_pin_n = 1'b1;
      @(posedge clk_core);
      for (int c = 0; c < 4000 && !set_valid; c++) begin
        @(posedge pclk);
      end
      wait_commit_idle();
      repeat (20) @(posedge clk_core);
      if (!set_valid) begin
        fail("no set after a core reset during a broadcast");
      end
      check_broadcast($sformatf("core reset during a broadcast, round %0d", r));
    end
    expect_read(12'h00C, 32'h0, 32'hFFFF_FFFF);

    // core reset outside a frame sets no flag
    rst_core_pin_n = 1'b0;
    #(2 * APB_PERIOD);
    rst_core_pin_n = 1'b1;
    #(5 * APB_PERIOD);
    wait_commit_idle();
    expect_read(12'h00C, 32'h0, 32'hFFFF_FFFF);

    // a flag on its way from the core survives a core reset
    pulse_error(4 * 1);
    rst_core_pin_n = 1'b0;
    #(2 * APB_PERIOD);
    rst_core_pin_n = 1'b1;
    #(10 * APB_PERIOD);
    wait_commit_idle();
    expect_read(12'h00C, 32'h2, 32'hFFFF_FFFF);
    write_ok(12'h00C, 32'h2);

    // core and APB resets together: nothing valid until the next commit
    rst_core_pin_n = 1'b0;
    rst_apb_pin_n = 1'b0;
    #(2 * APB_PERIOD);
    rst_core_pin_n = 1'b1;
    rst_apb_pin_n = 1'b1;
    #(10 * APB_PERIOD);
    if (set_valid || committed) begin
      fail("a set valid after resetting both domains");
    end
    make_set(96, 160);
    write_set();
    take_committed();
    commit_and_check("commit after both resets");

    // frame start on all four ports together
    core_cycles(20);
    cs_sof_ready <= 4'b0111;
    core_cycles(20);
    if (sof_go_count != 0) begin
      fail("frame started without every port ready");
    end
    cs_sof_ready <= 4'b1111;
    @(posedge cs_sof_go);
    cs_sof_ready <= 4'b0000;
    cs_busy <= 4'b1111;
    core_cycles(20);
    if (sof_go_count != 1) begin
      fail($sformatf("%0d frame starts", sof_go_count));
    end

    // releases once all eight slices have marked
    for (int line = 0; line < 3; line++) begin
      for (int s = 0; s < 8; s++) begin
        @(posedge clk_core);
        cs_mark <= 8'(1 << s);
        @(posedge clk_core);
        cs_mark <= 8'h00;
        core_cycles(3);
        if (release_count != line + (s == 7 ? 1 : 0)) begin
          fail($sformatf("line %0d slice %0d: %0d releases", line, s, release_count));
        end
      end
    end
    @(posedge clk_core);
    cs_mark <= 8'hFF;
    @(posedge clk_core);
    cs_mark <= 8'hFF;
    @(posedge clk_core);
    cs_mark <= 8'h00;
    core_cycles(6);
    if (release_count != 5) begin
      fail($sformatf("two lines marked at once: %0d releases", release_count));
    end

    // an error aborts everywhere, clears the line counts and is flagged
    cs_mark <= 8'h7F;
    @(posedge clk_core);
    cs_mark <= 8'h00;
    pulse_error(4 * 2 + 1);
    core_cycles(6);
    if (abort_count != 1) begin
      fail("no abort after a rate-buffer overflow");
    end
    cs_mark <= 8'h80;
    @(posedge clk_core);
    cs_mark <= 8'h00;
    core_cycles(6);
    if (release_count != 5) begin
      fail("line count not cleared by the abort");
    end
    #(10 * APB_PERIOD);
    expect_read(12'h00C, 32'h400, 32'hFFFF_FFFF);
    write_ok(12'h00C, 32'h400);
    pulse_error(4 * 3);
    pulse_error(4 * 0 + 2);
    @(posedge clk_core);
    fifo_overflow <= 4'b0010;
    @(posedge clk_core);
    fifo_overflow <= 4'b0000;
    #(10 * APB_PERIOD);
    expect_read(12'h00C, 32'h1028, 32'hFFFF_FFFF);
    write_ok(12'h00C, 32'hFFFF_FFFF);
    if (abort_count != 4) begin
      fail($sformatf("%0d aborts for four errors", abort_count));
    end

    // a pixel reset during a frame aborts and is flagged
    rst_pix_pin_n = 1'b0;
    #(2 * 3922);
    rst_pix_pin_n = 1'b1;
    core_cycles(10);
    if (abort_count != 5) begin
      fail("no abort after a pixel reset during a frame");
    end
    #(10 * APB_PERIOD);
    expect_read(12'h00C, 32'h2_0000, 32'hFFFF_FFFF);
    write_ok(12'h00C, 32'hFFFF_FFFF);
    cs_busy <= 4'b0000;
    core_cycles(10);

    // no start while disabled or while a broadcast is in flight
    write_ok(12'h004, 32'h0);
    core_cycles(10);
    if (pix_accept) begin
      fail("pix accept high while disabled");
    end
    go_before = sof_go_count;
    cs_sof_ready <= 4'b1111;
    core_cycles(50);
    if (sof_go_count != go_before) begin
      fail("frame started while disabled");
    end
    make_set(960, 96);
    write_set();
    take_committed();
    write_ok(12'h004, 32'h3);
    while (!broadcast_busy) @(posedge clk_core);
    core_cycles(8);
    if (sof_go_count != go_before) begin
      fail("frame started between enable and broadcast");
    end
    if (sof_go_count != go_before) begin
      fail("frame started during a broadcast");
    end
    wait_commit_idle();
    core_cycles(20);
    if (sof_go_count != go_before + 1) begin
      fail("no frame start after the broadcast");
    end
    check_broadcast("commit while a port waits");
    cs_sof_ready <= 4'b0000;

    // APB reset during a frame: aborted, nothing valid until the next commit
    cs_busy <= 4'b1111;
    core_cycles(10);
    go_before = abort_count;
    rst_apb_pin_n = 1'b0;
    #(2 * APB_PERIOD);
    rst_apb_pin_n = 1'b1;
    #(5 * APB_PERIOD);
    core_cycles(10);
    if (set_valid || pix_accept) begin
      fail("core set valid after an APB reset");
    end
    if (abort_count != go_before + 1) begin
      fail("no abort after an APB reset during a frame");
    end
    cs_busy <= 4'b0000;
    expect_read(12'h100, 32'h0, 32'hFFFF_FFFF);
    expect_read(12'h008, 32'h0, 32'hFFFF_FFFF);

    // an access in the first cycle after the APB reset ends
    @(posedge pclk);
    rst_apb_pin_n = 1'b0;
    #(2 * APB_PERIOD);
    rst_apb_pin_n = 1'b1;
    write_ok(12'h104, 32'd77);
    expect_read(12'h104, 32'd77, 32'hFFFF_FFFF);
    @(posedge pclk);
    rst_apb_pin_n = 1'b0;
    #(2 * APB_PERIOD);
    rst_apb_pin_n = 1'b1;
    expect_read(12'h000, 32'h4844_5343, 32'hFFFF_FFFF);

    if (errors == 0) begin
      $display("PASS top_ctrl_tb");
    end else begin
      $display("FAIL top_ctrl_tb errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL top_ctrl_tb watchdog");
    $finish;
  end

endmodule
