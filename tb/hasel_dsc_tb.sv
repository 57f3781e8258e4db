// Top-level testbench of hasel_dsc against the reference model's vectors
module hasel_dsc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int SETS = 2;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_PIX_WORDS = 16384;
  localparam int MAX_PHY_WORDS = 32768;
  localparam int MAX_REG_WRITES = 512;
  localparam int SOURCE_DEPTH = 65536;
  localparam int PLAN_DEPTH = 256;
  localparam int LOG_DEPTH = 256;
  localparam int ACCEPT_LOG = 4096;
  localparam int MAX_COMMITS = 32;
  localparam int MAX_LINES = 4096;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_SLICE_WIDTH = 12'h100;
  localparam logic [11:0] REG_SLICE_HEIGHT = 12'h104;
  localparam logic [11:0] REG_BITS_PER_PIXEL = 12'h108;
  localparam logic [11:0] REG_CHUNK_SIZE = 12'h10C;
  localparam logic [11:0] REG_INITIAL_XMIT_DELAY = 12'h110;
  localparam logic [11:0] REG_INITIAL_OFFSET = 12'h114;
  localparam logic [11:0] REG_RC_MODEL_SIZE = 12'h118;
  localparam logic [11:0] REG_FIRST_LINE_BPG_OFFSET = 12'h11C;
  localparam logic [11:0] REG_QP_CTRL = 12'h128;
  localparam logic [11:0] REG_RELEASE_THRESHOLD = 12'h134;
  localparam logic [11:0] REG_RC_RANGE_LAST = 12'h1B8;
  localparam logic [31:0] ID_VALUE = 32'h4844_5343;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;

  // ERROR bits
  localparam int ERR_MARKER = 0;
  localparam int ERR_FIFO_OVERFLOW = 4;
  localparam int ERR_TOO_LONG = 8;
  localparam int ERR_TX_RESET = 12;
  localparam int ERR_CORE_RESET = 16;
  localparam int ERR_PIX_RESET = 17;
  localparam int ERR_COMMIT_REFUSED = 18;

  // reset selectors, transmit resets last
  localparam int RST_CORE = 0;
  localparam int RST_PIX = 1;
  localparam int RST_APB = 2;
  localparam int RST_TX = 3;
  localparam int RESETS = RST_TX + PORTS;

  // marker faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SHORT_LINE = 1;
  localparam int FAULT_LONG_LINE = 2;
  localparam int FAULT_MISSING_SOL = 3;
  localparam int FAULT_STRAY_WORD = 4;
  localparam int FAULT_EARLY_SOF = 5;

  localparam logic [63:0] BARRIER = 64'h8000_0000_0000_0000;

  // Inputs change a little after the clock edge, as from a real source, so
  // flops on gated clocks inside the design never race them.
  localparam real DRIVE_DELAY = 0.3;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design

  real core_period = 1.111;
  real pix_period = 1000.0 / 255.0;
  real apb_period = 10.0;
  real tx_period [PORTS];
  real tx_phase [PORTS];
  logic tx_run [PORTS];
  logic clocks_on = 1'b0;
  logic monitor_on = 1'b0;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic pclk = 1'b0;
  logic [PORTS-1:0] tx_clk = '0;

  logic rst_core_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic [PORTS-1:0] rst_tx_n = '1;

  logic [PORTS-1:0][59:0] pix_data = '0;
  logic [PORTS-1:0] pix_sof = '0;
  logic [PORTS-1:0] pix_sol = '0;
  logic [PORTS-1:0] pix_valid = '0;
  wire [PORTS-1:0] pix_ready;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [PORTS-1:0][15:0] phy_data;
  wire [PORTS-1:0][1:0] phy_ctrl;
  wire [PORTS-1:0] fwd_clk;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [103:0] scan_in = '0;
  wire [103:0] scan_out;

  hasel_dsc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pclk(pclk),
    .rst_apb_n(rst_apb_n),
    .tx_clk0(tx_clk[0]),
    .tx_clk1(tx_clk[1]),
    .tx_clk2(tx_clk[2]),
    .tx_clk3(tx_clk[3]),
    .rst_tx0_n(rst_tx_n[0]),
    .rst_tx1_n(rst_tx_n[1]),
    .rst_tx2_n(rst_tx_n[2]),
    .rst_tx3_n(rst_tx_n[3]),
    .pix0_data(pix_data[0]),
    .pix0_sof(pix_sof[0]),
    .pix0_sol(pix_sol[0]),
    .pix0_valid(pix_valid[0]),
    .pix0_ready(pix_ready[0]),
    .pix1_data(pix_data[1]),
    .pix1_sof(pix_sof[1]),
    .pix1_sol(pix_sol[1]),
    .pix1_valid(pix_valid[1]),
    .pix1_ready(pix_ready[1]),
    .pix2_data(pix_data[2]),
    .pix2_sof(pix_sof[2]),
    .pix2_sol(pix_sol[2]),
    .pix2_valid(pix_valid[2]),
    .pix2_ready(pix_ready[2]),
    .pix3_data(pix_data[3]),
    .pix3_sof(pix_sof[3]),
    .pix3_sol(pix_sol[3]),
    .pix3_valid(pix_valid[3]),
    .pix3_ready(pix_ready[3]),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .phy0_data(phy_data[0]),
    .phy0_ctrl(phy_ctrl[0]),
    .fwd_clk0(fwd_clk[0]),
    .phy1_data(phy_data[1]),
    .phy1_ctrl(phy_ctrl[1]),
    .fwd_clk1(fwd_clk[1]),
    .phy2_data(phy_data[2]),
    .phy2_ctrl(phy_ctrl[2]),
    .fwd_clk2(fwd_clk[2]),
    .phy3_data(phy_data[3]),
    .phy3_ctrl(phy_ctrl[3]),
    .fwd_clk3(fwd_clk[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each clock follows an ideal edge grid, so its mean period is exact even
  // though every single delay is rounded to the picosecond.
  // Every reset falls 1 ps after time 0, before any clock edge, so that each reset synchronizer
  // clears at once whatever state the flops start in.
  initial begin : reset_start
    #0.001;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_tx_n = '0;
  end

  initial begin : core_clock
    real start;
    longint edges;
    wait (clocks_on);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : pix_clock
    real start;
    longint edges;
    wait (clocks_on);
    #0.7;
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * pix_period / 2.0 - $realtime);
      clk_pix = ~clk_pix;
    end
  end

  initial begin : apb_clock
    real start;
    longint edges;
    wait (clocks_on);
    #1.3;
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * apb_period / 2.0 - $realtime);
      pclk = ~pclk;
    end
  end

  // A stopped transmit clock halts low. Just before each edge, fwd_clk must
  // still be tx_clk inverted. The check sits here, in the edge's own time step,
  // because a check a little after every edge doubled the time steps that the
  // simulator has to evaluate.
  for (genvar p = 0; p < PORTS; p++) begin : g_tx_clock
    initial begin
      real start;
      longint edges;
      wait (clocks_on);
      #(tx_phase[p]);
      forever begin
        start = $realtime;
        edges = 0;
        while (tx_run[p] || tx_clk[p]) begin
          edges++;
          #(start + edges * tx_period[p] / 2.0 - $realtime);
          if (monitor_on && fwd_clk[p] == tx_clk[p])
            fail($sformatf("port %0d: fwd_clk%0d is not tx_clk%0d inverted", p, p, p));
          tx_clk[p] = ~tx_clk[p];
        end
        wait (tx_run[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run control, random numbers and failures

  string test_name;
  int unsigned seed;
  int unsigned rng_state;
  int fail_count = 0;
  real time_limit_ns = 100000.0;

  // every port gets port 0's pixels and the same transmit clock
  logic mirror = 1'b0;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 40)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    else if (fail_count == 41)
      $display("FAIL: further failures not printed");
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference vectors, two cases at most, each with its own frames and sets

  logic [63:0] load_buffer [MAX_PHY_WORDS];
  logic [31:0] reg_buffer [2 * MAX_REG_WRITES];
  logic [31:0] case_buffer [3 + 7 * MAX_FRAMES];
  logic [31:0] release_buffer [PORTS * MAX_LINES];

  logic [63:0] pix_mem [SETS][PORTS][MAX_PIX_WORDS];
  logic [17:0] phy_mem [SETS][PORTS][MAX_PHY_WORDS];
  logic [11:0] reg_addr [SETS][MAX_REG_WRITES];
  logic [31:0] reg_data [SETS][MAX_REG_WRITES];
  string case_name [SETS];
  int case_frames [SETS];
  int reg_base [SETS][MAX_FRAMES];
  int reg_count [SETS][MAX_FRAMES];
  int pix_base [SETS][MAX_FRAMES];
  int pix_count [SETS][MAX_FRAMES];
  int phy_base [SETS][MAX_FRAMES];
  int phy_count [SETS][MAX_FRAMES];
  int frame_width [SETS][MAX_FRAMES];
  int frame_height [SETS][MAX_FRAMES];
  int frame_chunk [SETS][MAX_FRAMES];
  int frame_bpp16 [SETS][MAX_FRAMES];
  int line_words [SETS][MAX_FRAMES];
  int line_base [SETS][MAX_FRAMES];
  int release_word [SETS][PORTS][MAX_LINES];

  // value a frame's writes leave in a register
  function automatic logic [31:0] frame_register(int s, int f, logic [11:0] addr);
    logic [31:0] value;
    value = '0;
    for (int i = reg_base[s][f]; i < reg_base[s][f] + reg_count[s][f]; i++)
      if (reg_addr[s][i] == addr)
        value = reg_data[s][i];
    return value;
  endfunction

  task automatic load_case(int s, string name);
    string dir;
    int pix_total;
    int phy_total;
    int regs_total;
    int lines_total;
    int count;
    logic [31:0] word;
    dir = {"tb/vectors/", name};
    case_name[s] = name;
    case_frames[s] = 0;

    foreach (case_buffer[i])
      case_buffer[i] = '1;
    $readmemh({dir, "/case.hex"}, case_buffer);
    if (case_buffer[2] == '1 || case_buffer[2] < 1 || case_buffer[2] > MAX_FRAMES) begin
      fail($sformatf("case %s: case.hex unreadable or with too many frames", name));
      return;
    end
    pix_total = 0;
    phy_total = 0;
    regs_total = 0;
    lines_total = 0;
    for (int f = 0; f < int'(case_buffer[2]); f++) begin
      reg_base[s][f] = regs_total;
      reg_count[s][f] = int'(case_buffer[3 + 7 * f]);
      pix_base[s][f] = pix_total;
      pix_count[s][f] = int'(case_buffer[4 + 7 * f]);
      phy_base[s][f] = phy_total;
      phy_count[s][f] = int'(case_buffer[5 + 7 * f]);
      frame_width[s][f] = int'(case_buffer[6 + 7 * f]);
      frame_height[s][f] = int'(case_buffer[7 + 7 * f]);
      frame_chunk[s][f] = int'(case_buffer[8 + 7 * f]);
      frame_bpp16[s][f] = int'(case_buffer[9 + 7 * f]);
      line_words[s][f] = 2 * ((frame_chunk[s][f] + 1) / 2);
      line_base[s][f] = lines_total;
      lines_total += frame_height[s][f];
      regs_total += reg_count[s][f];
      pix_total += pix_count[s][f];
      phy_total += phy_count[s][f];
      if (pix_count[s][f] != frame_width[s][f] * frame_height[s][f]
          || phy_count[s][f] != frame_height[s][f] * line_words[s][f]
          || frame_chunk[s][f] != (frame_width[s][f] * frame_bpp16[s][f] + 127) / 128) begin
        fail($sformatf("case %s frame %0d: sizes in case.hex do not agree", name, f));
        return;
      end
    end
    if (pix_total != int'(case_buffer[0]) || phy_total != int'(case_buffer[1]) || pix_total > MAX_PIX_WORDS
        || phy_total > MAX_PHY_WORDS || regs_total > MAX_REG_WRITES || lines_total > MAX_LINES) begin
      fail($sformatf("case %s: totals in case.hex do not agree or do not fit", name));
      return;
    end

    foreach (reg_buffer[i])
      reg_buffer[i] = '1;
    $readmemh({dir, "/regs.hex"}, reg_buffer);
    for (int i = 0; i < regs_total; i++) begin
      reg_addr[s][i] = reg_buffer[2 * i][11:0];
      reg_data[s][i] = reg_buffer[2 * i + 1];
      if (reg_buffer[2 * i] == '1) begin
        fail($sformatf("case %s: regs.hex holds fewer than %0d writes", name, regs_total));
        return;
      end
    end
    for (int f = 0; f < int'(case_buffer[2]); f++)
      if (reg_addr[s][reg_base[s][f] + reg_count[s][f] - 1] != REG_CTRL
          || frame_register(s, f, REG_SLICE_WIDTH) != 32'(frame_width[s][f])) begin
        fail($sformatf("case %s frame %0d: its writes do not end with a commit of its size", name, f));
        return;
      end

    // the FIFO word each port must have taken before a line can be released
    foreach (release_buffer[i])
      release_buffer[i] = '1;
    $readmemh({dir, "/release.hex"}, release_buffer);
    for (int f = 0; f < int'(case_buffer[2]); f++)
      for (int y = 0; y < frame_height[s][f]; y++)
        for (int p = 0; p < PORTS; p++) begin
          word = release_buffer[PORTS * (line_base[s][f] + y) + (mirror ? 0 : p)];
          count = int'(word);
          if (word == '1 || count >= pix_count[s][f]) begin
            fail($sformatf("case %s frame %0d: release.hex unreadable at line %0d", name, f, y));
            return;
          end
          release_word[s][p][line_base[s][f] + y] = count;
        end

    for (int p = 0; p < PORTS; p++) begin
      foreach (load_buffer[i])
        load_buffer[i] = '1;
      $readmemh($sformatf("%s/pix%0d.hex", dir, mirror ? 0 : p), load_buffer);
      count = 0;
      for (int i = 0; i < pix_total; i++) begin
        pix_mem[s][p][i] = load_buffer[i];
        if (load_buffer[i][63:62] == 2'b00)
          count++;
      end
      if (count != pix_total) begin
        fail($sformatf("case %s: pix%0d.hex holds %0d of %0d words", name, p, count, pix_total));
        return;
      end

      foreach (load_buffer[i])
        load_buffer[i] = '1;
      $readmemh($sformatf("%s/phy%0d.hex", dir, mirror ? 0 : p), load_buffer);
      count = 0;
      for (int i = 0; i < phy_total; i++) begin
        phy_mem[s][p][i] = load_buffer[i][17:0];
        if (load_buffer[i][63:18] == '0)
          count++;
      end
      if (count != phy_total) begin
        fail($sformatf("case %s: phy%0d.hex holds %0d of %0d words", name, p, count, phy_total));
        return;
      end
    end

    case_frames[s] = int'(case_buffer[2]);
    for (int f = 0; f < case_frames[s]; f++)
      $display("case %s frame %0d: %0dx%0d, bpp16 %0d, chunk %0d bytes, %0d PHY words a port", name, f,
               frame_width[s][f], frame_height[s][f], frame_bpp16[s][f], frame_chunk[s][f], phy_count[s][f]);
  endtask

  // ---------------------------------------------------------------------------
  // APB master, and the rules every transfer must keep

  logic apb_busy = 1'b0;
  logic apb_check_on = 1'b0;
  real apb_done_ns;

  // One process drives every transfer, and apb_transfer only hands it the
  // request and waits. Inlined at every call, the whole transfer made the
  // bench's main process too large to compile in reasonable time.
  logic apb_request = 1'b0;
  logic apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_data;
  logic apb_response_slverr;

  // The bus is driven at the falling edge of pclk, a time step that the
  // simulator evaluates anyway. A request posted by the falling edge after a
  // transfer starts its setup phase there, so transfers run back to back.
  initial begin : apb_master
    int waits;
    @(negedge pclk);
    forever begin
      if (!apb_request) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = random_word();
        apb_paddr = 12'(random_word());
        wait (apb_request);
        @(negedge pclk);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_write ? apb_request_wdata : random_word();
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (!apb_pready && waits < 200);
      if (!apb_pready)
        fail($sformatf("APB %s of 0x%03h: no pready in 200 cycles", apb_request_write ? "write" : "read",
                       apb_request_addr));
      apb_response_data = apb_prdata;
      apb_response_slverr = apb_pslverr;
      apb_done_ns = $realtime;
      apb_request = 1'b0;
      @(negedge pclk);
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_data;
    slverr = apb_response_slverr;
    apb_busy = 1'b0;
  endtask

  // what each parameter register holds, cleared with rst_apb_n
  logic [31:0] register_image [64];

  always @(negedge rst_apb_n)
    foreach (register_image[k])
      register_image[k] = '0;

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused, slverr);
    if (!slverr && addr[11:8] == 4'h1)
      register_image[addr[7:2]] = data & field_mask(addr);
  endtask

  task automatic apb_write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic slverr;
    apb_write(addr, data, slverr);
    if (slverr)
      fail($sformatf("APB write 0x%08h to 0x%03h got pslverr", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, addr, '0, data, slverr);
    if (slverr)
      fail($sformatf("APB read of 0x%03h got pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // each rule reported at its first break only
  logic [2:0] apb_rule_broken = '0;

  always @(posedge pclk) begin : apb_rules
    if (apb_check_on) begin
      if (!rst_apb_n && apb_pready && !apb_rule_broken[0]) begin
        apb_rule_broken[0] = 1'b1;
        fail("apb_pready high while rst_apb_n is asserted");
      end
      if (apb_prdata != '0 && !(apb_psel && apb_penable && !apb_pwrite) && !apb_rule_broken[1]) begin
        apb_rule_broken[1] = 1'b1;
        fail($sformatf("apb_prdata 0x%08h outside the access phase of a read (reported once)", apb_prdata));
      end
      if (apb_pslverr && !(apb_psel && apb_penable && apb_pwrite) && !apb_rule_broken[2]) begin
        apb_rule_broken[2] = 1'b1;
        fail("apb_pslverr outside the access phase of a write (reported once)");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Parameter sets and commits

  real commit_start_ns [MAX_COMMITS];
  real commit_done_ns [MAX_COMMITS];
  int commit_case [MAX_COMMITS];
  int commits = 0;
  real valid_low_ns = 0.0;

  // A register that already holds its value in the set is not written again.
  task automatic write_frame_set(int s, int f);
    logic [11:0] addr;
    for (int i = reg_base[s][f]; i < reg_base[s][f] + reg_count[s][f] - 1; i++) begin
      addr = reg_addr[s][i];
      if (addr[11:8] != 4'h1 || field_mask(addr) == '0
          || register_image[addr[7:2]] != (reg_data[s][i] & field_mask(addr)))
        apb_write_ok(addr, reg_data[s][i]);
    end
  endtask

  function automatic logic same_set(int s, int f, int s_before, int f_before);
    int i;
    int j;
    if (reg_count[s][f] != reg_count[s_before][f_before])
      return 1'b0;
    for (int k = 0; k < reg_count[s][f]; k++) begin
      i = reg_base[s][f] + k;
      j = reg_base[s_before][f_before] + k;
      if (reg_addr[s][i] != reg_addr[s_before][j] || reg_data[s][i] != reg_data[s_before][j])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // STATUS until the send has ended, noting the last read that saw no valid set
  task automatic wait_send_done(output logic [31:0] status);
    real give_up;
    give_up = $realtime + 20000.0;
    do begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        valid_low_ns = apb_done_ns;
    end while ((status[0] || !status[1]) && $realtime < give_up);
    if (status[0] || !status[1])
      fail($sformatf("STATUS 0x%08h 20 us into a parameter send", status));
  endtask

  // The write that follows the commit meets the send and must be refused.
  task automatic commit_frame_set(int s, int f, logic probe_refusal, logic hold_enable = 1'b0);
    logic slverr;
    logic [31:0] status;
    logic [31:0] committed_height;
    logic [31:0] height_now;
    logic [31:0] ctrl;
    apb_write(REG_CTRL, hold_enable ? CTRL_COMMIT : reg_data[s][reg_base[s][f] + reg_count[s][f] - 1], slverr);
    if (slverr)
      fail("commit write got pslverr");
    commit_start_ns[commits] = apb_done_ns;
    commit_case[commits] = s;
    if (probe_refusal) begin
      committed_height = frame_register(s, f, REG_SLICE_HEIGHT);
      apb_write(REG_SLICE_HEIGHT, committed_height ^ 32'h5, slverr);
      apb_read(REG_CTRL, ctrl);
      if (!slverr)
        fail($sformatf("parameter write during the parameter send got no pslverr (CTRL 0x%08h after it)", ctrl));
      if (!ctrl[1])
        fail($sformatf("CTRL 0x%08h two accesses after a commit, expected the commit bit busy", ctrl));
    end
    wait_send_done(status);
    commit_done_ns[commits] = apb_done_ns;
    if (commits < MAX_COMMITS - 1)
      commits++;
    if (status[2:0] != 3'b110)
      fail($sformatf("STATUS 0x%08h after the commit of %s frame %0d", status, case_name[s], f));
    if (probe_refusal) begin
      apb_read(REG_SLICE_HEIGHT, height_now);
      if (height_now != committed_height)
        fail($sformatf("refused write left SLICE_HEIGHT 0x%08h, committed 0x%08h", height_now, committed_height));
    end
    if (hold_enable) begin
      ready_low = 1'b0;
      apb_write_ok(REG_CTRL, CTRL_ENABLE);
    end
  endtask

  task automatic program_frame_set(int s, int f, logic probe_refusal);
    write_frame_set(s, f);
    commit_frame_set(s, f, probe_refusal);
  endtask

  // largest rc_model_size that the commit check takes with a frame's other values
  function automatic int rc_model_bound(int s, int f);
    int initial_offset;
    int first_line;
    int xmit_delay;
    int release_threshold;
    int bound_a;
    int bound_b;
    initial_offset = int'(frame_register(s, f, REG_INITIAL_OFFSET));
    first_line = int'(frame_register(s, f, REG_FIRST_LINE_BPG_OFFSET));
    xmit_delay = int'(frame_register(s, f, REG_INITIAL_XMIT_DELAY));
    release_threshold = int'(frame_register(s, f, REG_RELEASE_THRESHOLD));
    bound_a = initial_offset + 4747 - 320 * first_line - 5 * xmit_delay - release_threshold;
    bound_b = (16 * initial_offset + 75952 - 276 * frame_bpp16[s][f]) / 16 - 320 * first_line - 5 * xmit_delay;
    return bound_a < bound_b ? bound_a : bound_b;
  endfunction

  // ---------------------------------------------------------------------------
  // Error register

  task automatic read_error(output logic [31:0] value);
    apb_read(REG_ERROR, value);
  endtask

  task automatic wait_error_bits(logic [31:0] mask, real timeout_ns, output logic [31:0] value);
    real give_up;
    give_up = $realtime + timeout_ns;
    do
      read_error(value);
    while ((value & mask) == 0 && $realtime < give_up);
  endtask

  task automatic clear_errors(logic [31:0] value);
    logic [31:0] left;
    apb_write_ok(REG_ERROR, value);
    read_error(left);
    if ((left & value) != 0)
      fail($sformatf("ERROR bits 0x%08h still set after writing them as ones", left & value));
  endtask

  task automatic expect_errors(logic [31:0] expected, string what);
    logic [31:0] value;
    read_error(value);
    if (value != expected)
      fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, expected));
    if (value != 0)
      clear_errors(value);
  endtask

  // ---------------------------------------------------------------------------
  // Pixel sources: a word a clk_pix cycle at most, held until taken, with
  // random gaps and barriers on demand

  logic [63:0] source_mem [PORTS][SOURCE_DEPTH];
  int source_head [PORTS];
  int source_tail [PORTS];
  int source_passes [PORTS];
  int barriers_open [PORTS];
  logic source_at_barrier [PORTS];
  int source_gap_percent = 0;
  int source_accepted [PORTS];
  int source_sof_count [PORTS];
  real source_sof_ns [PORTS][LOG_DEPTH];
  int source_sof_word [PORTS][LOG_DEPTH];
  real source_accept_ns [PORTS][ACCEPT_LOG];
  real source_first_ns [PORTS];
  real source_last_ns [PORTS];
  int source_measured [PORTS];
  logic source_measure = 1'b0;
  real watch_from_ns = 1.0e12;
  real watch_first_ns [PORTS];

  int withdraw_port = -1;

  // pix_ready must stay low while ready_low is set (no set, enable 0)
  logic ready_check_on = 1'b0;
  logic ready_low = 1'b1;
  string ready_low_reason = "no committed set";

  function automatic void push_word(int p, logic [63:0] word);
    source_mem[p][source_tail[p] % SOURCE_DEPTH] = word;
    source_tail[p]++;
  endfunction

  // Two barriers must never follow each other. The source passes one barrier
  // a cycle and would offer the second as a pixel word.
  function automatic void push_barrier(int p);
    push_word(p, BARRIER);
    barriers_open[p]++;
  endfunction

  function automatic void pass_barrier(int p);
    source_passes[p]++;
    barriers_open[p]--;
  endfunction

  function automatic int words_left(int p);
    return source_tail[p] - source_head[p];
  endfunction

  function automatic logic source_idle(int p);
    return source_at_barrier[p] || words_left(p) == 0;
  endfunction

  // frame f of case s, with an optional marker fault in line fault_line
  function automatic void push_frame(int p, int s, int f, int fault, int fault_line);
    int width;
    int base;
    logic [63:0] word;
    width = frame_width[s][f];
    base = pix_base[s][f];
    for (int i = 0; i < pix_count[s][f]; i++) begin
      word = pix_mem[s][p][base + i];
      if (i / width == fault_line) begin
        if (fault == FAULT_SHORT_LINE && i % width == width - 1)
          continue;
        if (fault == FAULT_MISSING_SOL && i % width == 0)
          word[61] = 1'b0;
        if (fault == FAULT_EARLY_SOF && i % width == width / 2)
          break;
      end
      push_word(p, word);
      if (fault == FAULT_LONG_LINE && i / width == fault_line && i % width == width - 1)
        push_word(p, word & ~(64'h3 << 60));
    end
    if (fault == FAULT_EARLY_SOF)
      for (int i = 0; i < pix_count[s][f]; i++)
        push_word(p, pix_mem[s][p][base + i]);
    if (fault == FAULT_STRAY_WORD)
      push_word(p, word & ~(64'h3 << 60));
  endfunction

  always @(posedge clk_pix) begin : sources
    int head;
    logic offer;
    logic [PORTS-1:0] next_valid;
    logic [PORTS-1:0][63:0] next_word;
    next_valid = pix_valid;
    for (int p = 0; p < PORTS; p++) begin
      head = source_head[p];
      next_word[p] = {2'b00, pix_sol[p], pix_sof[p], pix_data[p]};

      // transfer
      if (pix_valid[p] && pix_ready[p]) begin
        if (source_measure) begin
          if (source_measured[p] == 0)
            source_first_ns[p] = $realtime;
          source_measured[p]++;
        end
        if (pix_sof[p]) begin
          if (source_sof_count[p] < LOG_DEPTH) begin
            source_sof_ns[p][source_sof_count[p]] = $realtime;
            source_sof_word[p][source_sof_count[p]] = source_accepted[p];
          end
          source_sof_count[p]++;
        end
        if ($realtime >= watch_from_ns && watch_first_ns[p] > 1.0e11)
          watch_first_ns[p] = $realtime;
        source_last_ns[p] = $realtime;
        source_accept_ns[p][source_accepted[p] % ACCEPT_LOG] = $realtime;
        source_accepted[p]++;
        head++;
      end

      // no transfer while the logic behind the port is in reset
      if (ready_check_on && pix_ready[p]) begin
        if (!rst_pix_n)
          fail($sformatf("pix%0d_ready high while rst_pix_n is asserted", p));
        else if (!rst_core_n)
          fail($sformatf("pix%0d_ready high while rst_core_n is asserted", p));
        else if (ready_low)
          fail($sformatf("pix%0d_ready high with %s", p, ready_low_reason));
      end

      // a word refused for a full FIFO, withdrawn and lost
      if (withdraw_port == p && pix_valid[p] && !pix_ready[p]) begin
        withdraw_port = -1;
        head++;
        next_valid[p] = 1'b0;
      end else if (!pix_valid[p] || pix_ready[p]) begin
        source_at_barrier[p] = 1'b0;
        if (head != source_tail[p] && source_mem[p][head % SOURCE_DEPTH] == BARRIER) begin
          if (source_passes[p] > 0) begin
            source_passes[p]--;
            head++;
          end else begin
            source_at_barrier[p] = 1'b1;
          end
        end
        offer = head != source_tail[p] && !source_at_barrier[p];
        if (offer && source_gap_percent > 0 && random_range(0, 99) < source_gap_percent)
          offer = 1'b0;
        next_valid[p] = offer;
        if (offer)
          next_word[p] = source_mem[p][head % SOURCE_DEPTH];
        else
          next_word[p] = {2'b00, 2'(random_word()), 28'(random_word()), random_word()};
      end
      source_head[p] = head;
    end

    // Driven at the falling edge, which is a time step the simulator evaluates
    // anyway, rather than a fixed delay after the rising edge.
    @(negedge clk_pix);
    for (int p = 0; p < PORTS; p++) begin
      pix_valid[p] = next_valid[p];
      pix_data[p] = next_word[p][59:0];
      pix_sof[p] = next_word[p][60];
      pix_sol[p] = next_word[p][61];
    end
  end

  // first word taken after a reset, which must follow the set's return
  function automatic void watch_acceptance(real from_ns);
    watch_from_ns = from_ns;
    valid_low_ns = from_ns;
    for (int p = 0; p < PORTS; p++)
      watch_first_ns[p] = 1.0e12;
  endfunction

  function automatic void check_no_early_acceptance(string what);
    for (int p = 0; p < PORTS; p++)
      if (watch_first_ns[p] < valid_low_ns - 50.0)
        fail($sformatf("%s: port %0d took a word at %0.1f ns, STATUS still showed no valid set at %0.1f ns", what, p,
                       watch_first_ns[p], valid_low_ns));
    watch_from_ns = 1.0e12;
  endfunction

  // ---------------------------------------------------------------------------
  // PHY monitors: every non-idle word, sampled at the rising edge of fwd_clk

  logic monitor_repeat = 1'b0;
  logic [SETS-1:0] plan_mask [PORTS][PLAN_DEPTH];
  int plan_frame [PORTS][PLAN_DEPTH];
  int plan_head [PORTS];
  int plan_tail [PORTS];

  int mon_pos [PORTS];
  logic [SETS-1:0] mon_alive [PORTS];
  int mon_frame [PORTS];
  logic mon_loose [PORTS];
  logic mon_stopped [PORTS];
  int mon_loose_words [PORTS];
  int mon_words [PORTS];
  int mon_done [PORTS];
  int mon_since_resync [PORTS];
  int mon_cut [PORTS];
  real mon_last_ns [PORTS];
  real mon_frame_first_ns [PORTS];
  int mon_choice [PORTS][LOG_DEPTH];
  real mon_first_ns [PORTS][LOG_DEPTH];
  int chunk_words [PORTS];
  int chunk_bytes_a [PORTS];
  int chunk_bytes_b [PORTS];
  int chunk_lines [PORTS];
  logic release_check_on = 1'b0;
  int idle_in_chunk [PORTS];

  function automatic void plan_frames(int p, logic [SETS-1:0] mask, int f, int count);
    for (int i = 0; i < count; i++) begin
      plan_mask[p][plan_tail[p] % PLAN_DEPTH] = mask;
      plan_frame[p][plan_tail[p] % PLAN_DEPTH] = f;
      plan_tail[p]++;
    end
  endfunction

  function automatic int first_case(logic [SETS-1:0] mask);
    for (int s = 0; s < SETS; s++)
      if (mask[s])
        return s;
    return 0;
  endfunction

  // byte count of both chunks of a line, from the control codes alone
  function automatic void check_chunk_pair(int p, int s);
    int chunk;
    if (chunk_words[p] == 0)
      return;
    chunk = frame_chunk[s][mon_frame[p]];
    if (chunk_bytes_a[p] != chunk || chunk_bytes_b[p] != chunk)
      fail($sformatf("port %0d frame %0d line %0d: chunks of %0d and %0d bytes (slices A and B), chunk size %0d", p,
                     mon_done[p], chunk_lines[p] - 1, chunk_bytes_a[p], chunk_bytes_b[p], chunk));
    chunk_words[p] = 0;
    chunk_bytes_a[p] = 0;
    chunk_bytes_b[p] = 0;
  endfunction

  // A slice marks a line only once it has coded the group whose words reach the line's mark,
  // and that group waits for its whole supergroup. So the line's chunk pair may start only after
  // every port has taken the FIFO word of the latest such supergroup of its two slices. The
  // frame is counted by its sof, which holds in runs without aborts.
  // A port can have taken no more words than it was offered, and no more than one every three
  // core cycles since the last port's sof was offered, because the frame starts only once every
  // port has its sof. The second bound counts while a full FIFO holds the words offered early.
  function automatic void check_release(int p, int s);
    int frame;
    int line;
    int taken;
    int pop_limit;
    real start_ns;
    frame = mon_done[p];
    line = line_base[s][mon_frame[p]] + chunk_lines[p];
    if (frame >= LOG_DEPTH)
      return;
    start_ns = 0.0;
    for (int q = 0; q < PORTS; q++)
      if (source_sof_count[q] > frame && source_sof_ns[q][frame] > start_ns)
        start_ns = source_sof_ns[q][frame];
    pop_limit = $rtoi(($realtime - start_ns) / (3.0 * core_period)) + 1;
    for (int q = 0; q < PORTS; q++) begin
      if (source_sof_count[q] <= frame) begin
        fail($sformatf("port %0d frame %0d: line %0d sent before port %0d took the frame's sof", p, frame,
                       chunk_lines[p], q));
        continue;
      end
      taken = source_accepted[q] - source_sof_word[q][frame];
      if (taken > pop_limit)
        taken = pop_limit;
      if (taken <= release_word[s][q][line])
        fail($sformatf("port %0d frame %0d: line %0d released with at most %0d words of port %0d taken, its slices mark it only after word %0d",
                       p, frame, chunk_lines[p], taken, q, release_word[s][q][line]));
    end
  endfunction

  function automatic void report_mismatch(int p, int s, logic [17:0] expected, logic [17:0] got);
    int words;
    int in_line;
    words = line_words[s][mon_frame[p]];
    in_line = mon_pos[p] % words;
    fail($sformatf("MISMATCH port %0d frame %0d word %0d (line %0d, slice %s, chunk word %0d; %s frame %0d): expected %b_%04h got %b_%04h",
                   p, mon_done[p], mon_pos[p], mon_pos[p] / words, in_line % 2 == 1 ? "B" : "A", in_line / 2,
                   case_name[s], mon_frame[p], expected[17:16], expected[15:0], got[17:16], got[15:0]));
  endfunction

  function automatic void handle_word(int p, logic [17:0] word);
    logic [SETS-1:0] alive;
    logic [17:0] expected;
    int s;

    mon_words[p]++;
    mon_last_ns[p] = $realtime;
    if (mon_loose[p]) begin
      mon_loose_words[p]++;
      return;
    end
    if (mon_stopped[p])
      return;

    // frame start
    if (mon_pos[p] == 0) begin
      if (monitor_repeat) begin
        mon_alive[p] = SETS'(1);
        mon_frame[p] = 0;
      end else if (plan_head[p] != plan_tail[p]) begin
        mon_alive[p] = plan_mask[p][plan_head[p] % PLAN_DEPTH];
        mon_frame[p] = plan_frame[p][plan_head[p] % PLAN_DEPTH];
        plan_head[p]++;
      end else begin
        fail($sformatf("port %0d: PHY word %b_%04h after the last expected frame (%0d frames done)", p, word[17:16],
                       word[15:0], mon_done[p]));
        mon_stopped[p] = 1'b1;
        return;
      end
      mon_frame_first_ns[p] = $realtime;
      chunk_words[p] = 0;
      chunk_bytes_a[p] = 0;
      chunk_bytes_b[p] = 0;
      chunk_lines[p] = 0;
    end

    // every case the frame may still be
    alive = mon_alive[p];
    for (int c = 0; c < SETS; c++)
      if (alive[c] && phy_mem[c][p][phy_base[c][mon_frame[p]] + mon_pos[p]] != word)
        alive[c] = 1'b0;
    if (alive == '0) begin
      s = first_case(mon_alive[p]);
      expected = phy_mem[s][p][phy_base[s][mon_frame[p]] + mon_pos[p]];
      report_mismatch(p, s, expected, word);
      mon_stopped[p] = 1'b1;
      return;
    end
    mon_alive[p] = alive;
    s = first_case(alive);

    // chunk bytes
    if (word[17:16] == 2'b10) begin
      check_chunk_pair(p, s);
      if (release_check_on)
        check_release(p, s);
      chunk_lines[p]++;
    end
    if (chunk_words[p] % 2 == 0)
      chunk_bytes_a[p] += word[17:16] == 2'b11 ? 1 : 2;
    else
      chunk_bytes_b[p] += word[17:16] == 2'b11 ? 1 : 2;
    chunk_words[p]++;

    // frame end, or the last word compared of a frame cut short
    mon_pos[p]++;
    if (mon_pos[p] == mon_cut[p]) begin
      mon_loose[p] = 1'b1;
      return;
    end
    for (int c = 0; c < SETS; c++) begin
      if (alive[c] && mon_pos[p] == phy_count[c][mon_frame[p]]) begin
        check_chunk_pair(p, c);
        if (chunk_lines[p] != frame_height[c][mon_frame[p]])
          fail($sformatf("port %0d frame %0d: %0d chunk pairs, slice height %0d", p, mon_done[p], chunk_lines[p],
                         frame_height[c][mon_frame[p]]));
        if (mon_done[p] < LOG_DEPTH) begin
          mon_choice[p][mon_done[p]] = c;
          mon_first_ns[p][mon_done[p]] = mon_frame_first_ns[p];
        end
        mon_done[p]++;
        mon_since_resync[p]++;
        mon_pos[p] = 0;
        break;
      end
    end
  endfunction

  // drop what an aborted frame left and expect whole frames again
  function automatic void resync(int p);
    if (mon_loose_words[p] != 0 || mon_pos[p] != 0)
      $display("port %0d: %0d words of an aborted frame not compared", p, mon_loose_words[p] + mon_pos[p]);
    mon_pos[p] = 0;
    mon_loose[p] = 1'b0;
    mon_loose_words[p] = 0;
    mon_since_resync[p] = 0;
  endfunction

  function automatic void loose_all();
    for (int p = 0; p < PORTS; p++)
      mon_loose[p] = 1'b1;
  endfunction

  // A transmit reset alone in mid-frame: from its assertion until the next frame is fed, the
  // block's pins must be idle once TX_RESET_IDLE_EDGES rising edges of tx_clk have passed. The
  // partition's pins go idle at the second edge, and the band's flops follow one edge later.
  localparam int TX_RESET_IDLE_EDGES = 3;

  logic [PORTS-1:0] reset_watch = '0;
  int reset_watch_edges [PORTS];
  int reset_last_word_edge [PORTS];

  function automatic void start_reset_watch(int p);
    reset_watch[p] = 1'b1;
    reset_watch_edges[p] = 0;
    reset_last_word_edge[p] = -1;
  endfunction

  function automatic void end_reset_watch();
    for (int p = 0; p < PORTS; p++)
      if (reset_watch[p]) begin
        reset_watch[p] = 1'b0;
        note($sformatf("port %0d: last word at the pins after %0d rising edges of tx_clk%0d in reset, idle from then on",
                       p, reset_last_word_edge[p], p));
      end
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    always @(posedge tx_clk[p])
      if (reset_watch[p])
        reset_watch_edges[p]++;

    always @(posedge fwd_clk[p]) begin
      if (reset_watch[p] && {phy_ctrl[p], phy_data[p]} != '0) begin
        reset_last_word_edge[p] = reset_watch_edges[p];
        if (reset_watch_edges[p] >= TX_RESET_IDLE_EDGES)
          fail($sformatf("port %0d: PHY word %b_%04h %0d rising edges of tx_clk%0d after rst_tx%0d_n fell", p,
                         phy_ctrl[p], phy_data[p], reset_watch_edges[p], p, p));
      end
      if (monitor_on) begin
        if (phy_ctrl[p] != 2'b00) begin
          handle_word(p, {phy_ctrl[p], phy_data[p]});
        end else if (phy_data[p] != '0) begin
          fail($sformatf("port %0d: idle word with data 0x%04h", p, phy_data[p]));
        end else if (!mon_loose[p] && !mon_stopped[p] && chunk_words[p] > 0
                     && chunk_words[p] < line_words[first_case(mon_alive[p])][mon_frame[p]]) begin
          idle_in_chunk[p]++;
        end
      end
    end

    phy_pin_check #(.RESET_EDGES(TX_RESET_IDLE_EDGES)) u_pins (
      .tx_clk     (tx_clk[p]),
      .rst_tx_n   (rst_tx_n[p]),
      .rst_core_n (rst_core_n),
      .phy_data   (phy_data[p]),
      .phy_ctrl   (phy_ctrl[p]),
      .fwd_clk    (fwd_clk[p])
    );
  end

  // Four copies of one partition with equal inputs and clocks must agree in
  // every cycle, idle words included, which the model's words alone cannot show.
  logic [1:0] mirror_broken = '0;

  always @(posedge fwd_clk[0])
    if (mirror && monitor_on)
      for (int p = 1; p < PORTS && !mirror_broken[0]; p++)
        if ({phy_ctrl[p], phy_data[p]} !== {phy_ctrl[0], phy_data[0]}) begin
          mirror_broken[0] = 1'b1;
          fail($sformatf("port %0d sends %b_%04h where port 0 sends %b_%04h (reported once)", p, phy_ctrl[p],
                         phy_data[p], phy_ctrl[0], phy_data[0]));
        end

  always @(posedge clk_pix)
    if (mirror && ready_check_on)
      for (int p = 1; p < PORTS && !mirror_broken[1]; p++)
        if (pix_ready[p] !== pix_ready[0]) begin
          mirror_broken[1] = 1'b1;
          fail($sformatf("pix%0d_ready is %b where pix0_ready is %b (reported once)", p, pix_ready[p], pix_ready[0]));
        end

  // ---------------------------------------------------------------------------
  // Resets

  real reset_min_ns [RESETS];

  // the specification's minimum lengths
  function automatic void setup_reset_lengths();
    reset_min_ns[RST_CORE] = 2 * apb_period;
    reset_min_ns[RST_PIX] = 2 * pix_period;
    reset_min_ns[RST_APB] = 2 * apb_period;
    for (int p = 0; p < PORTS; p++)
      reset_min_ns[RST_TX + p] = 3 * tx_period[p];
  endfunction

  function automatic void set_reset(int which, logic level);
    case (which)
      RST_CORE: rst_core_n <= level;
      RST_PIX: rst_pix_n <= level;
      RST_APB: rst_apb_n <= level;
      default: rst_tx_n[which - RST_TX] <= level;
    endcase
  endfunction

  function automatic string reset_name(int which);
    case (which)
      RST_CORE: return "rst_core_n";
      RST_PIX: return "rst_pix_n";
      RST_APB: return "rst_apb_n";
      default: return $sformatf("rst_tx%0d_n", which - RST_TX);
    endcase
  endfunction

  // the flag a reset in mid-frame leaves
  function automatic logic [31:0] reset_error(int which);
    case (which)
      RST_CORE: return 32'h1 << ERR_CORE_RESET;
      RST_PIX: return 32'h1 << ERR_PIX_RESET;
      RST_APB: return '0;
      default: return 32'h1 << (ERR_TX_RESET + which - RST_TX);
    endcase
  endfunction

  task automatic pulse_reset(int which);
    set_reset(which, 1'b0);
    #(reset_min_ns[which]);
    set_reset(which, 1'b1);
  endtask

  // An ID read started inside the reset must wait it out and complete in the
  // first cycles after it. The core set is lost, so pixels wait for a commit.
  task automatic pulse_apb_reset();
    logic [31:0] data;
    real asserted_ns;
    @(posedge pclk);
    #(apb_period / 4.0);
    rst_apb_n <= 1'b0;
    asserted_ns = $realtime;
    fork
      begin
        #(reset_min_ns[RST_APB]);
        rst_apb_n <= 1'b1;
      end
      begin
        #40.0;
        ready_low_reason = "no set after rst_apb_n";
        ready_low = 1'b1;
      end
      apb_read(REG_ID, data);
    join
    if (data != ID_VALUE)
      fail($sformatf("ID read across rst_apb_n gave 0x%08h", data));
    if (apb_done_ns < asserted_ns + reset_min_ns[RST_APB])
      fail("APB read completed while rst_apb_n was asserted");
  endtask

  // each reset held for its own minimum length from one instant
  task automatic pulse_all_resets();
    rst_core_n <= 1'b0;
    rst_pix_n <= 1'b0;
    rst_apb_n <= 1'b0;
    rst_tx_n <= '0;
    ready_low_reason = "no set after rst_apb_n";
    ready_low = 1'b1;
    fork
      begin
        #(reset_min_ns[RST_CORE]);
        rst_core_n <= 1'b1;
      end
      begin
        #(reset_min_ns[RST_PIX]);
        rst_pix_n <= 1'b1;
      end
      begin
        #(reset_min_ns[RST_APB]);
        rst_apb_n <= 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          begin
            #(reset_min_ns[RST_TX + port]);
            rst_tx_n[port] <= 1'b1;
          end
        join_none
      end
    join
    #(reset_min_ns[RST_TX + PORTS - 1]);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  // Polls wait for the rising edge of pclk, a time step that the simulator
  // evaluates anyway, so they add none of their own.
  task automatic wait_frames_done(int target, real timeout_ns, string what);
    real give_up;
    logic done;
    give_up = $realtime + timeout_ns;
    do begin
      @(posedge pclk);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (mon_done[p] < target && !mon_stopped[p])
          done = 1'b0;
    end while (!done && $realtime < give_up);
    if (!done)
      fail($sformatf("%s: no progress, frames done %0d %0d %0d %0d of %0d, at PHY word %0d %0d %0d %0d, pixel words taken %0d %0d %0d %0d",
                     what, mon_done[0], mon_done[1], mon_done[2], mon_done[3], target, mon_pos[0], mon_pos[1],
                     mon_pos[2], mon_pos[3], source_accepted[0], source_accepted[1], source_accepted[2],
                     source_accepted[3]));
  endtask

  task automatic wait_resync_frames(int target, real timeout_ns, string what);
    real give_up;
    logic done;
    give_up = $realtime + timeout_ns;
    do begin
      @(posedge pclk);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (mon_since_resync[p] < target && !mon_stopped[p])
          done = 1'b0;
    end while (!done && $realtime < give_up);
    if (!done)
      fail($sformatf("%s: hang, frames since recovery %0d %0d %0d %0d, pixel words left %0d %0d %0d %0d", what,
                     mon_since_resync[0], mon_since_resync[1], mon_since_resync[2], mon_since_resync[3],
                     words_left(0), words_left(1), words_left(2), words_left(3)));
  endtask

  // no PHY word on any port for quiet_ns, and every source drained
  task automatic wait_quiet(real quiet_ns, real timeout_ns, string what);
    real give_up;
    logic quiet;
    give_up = $realtime + timeout_ns;
    do begin
      @(posedge pclk);
      quiet = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if ($realtime - mon_last_ns[p] < quiet_ns || !source_idle(p))
          quiet = 1'b0;
    end while (!quiet && $realtime < give_up);
    if (!quiet)
      fail($sformatf("%s: outputs not quiet after %0.0f ns, pixel words left %0d %0d %0d %0d", what, timeout_ns,
                     words_left(0), words_left(1), words_left(2), words_left(3)));
  endtask

  task automatic wait_source_words(int p, int count);
    real give_up;
    give_up = $realtime + 50000.0;
    while (source_accepted[p] < count && $realtime < give_up)
      @(posedge clk_pix);
    if (source_accepted[p] < count)
      fail($sformatf("port %0d: pixel word %0d never taken", p, count));
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  function automatic void setup_clocks();
    for (int p = 0; p < PORTS; p++) begin
      tx_run[p] = 1'b1;
      tx_period[p] = 2.469 * (1.0 + 0.0003 * (p - 1.5));
      tx_phase[p] = 0.31 + 0.57 * p + 0.001 * random_range(0, 400);
      if (mirror) begin
        tx_period[p] = 2.469;
        tx_phase[p] = 0.31;
      end
    end
  endfunction

  function automatic void clear_state();
    for (int p = 0; p < PORTS; p++) begin
      source_head[p] = 0;
      source_tail[p] = 0;
      source_passes[p] = 0;
      barriers_open[p] = 0;
      source_at_barrier[p] = 1'b0;
      source_accepted[p] = 0;
      source_sof_count[p] = 0;
      source_measured[p] = 0;
      watch_first_ns[p] = 1.0e12;
      plan_head[p] = 0;
      plan_tail[p] = 0;
      mon_pos[p] = 0;
      mon_alive[p] = '0;
      mon_frame[p] = 0;
      mon_loose[p] = 1'b0;
      mon_stopped[p] = 1'b0;
      mon_loose_words[p] = 0;
      mon_words[p] = 0;
      mon_done[p] = 0;
      mon_since_resync[p] = 0;
      mon_cut[p] = 0;
      mon_last_ns[p] = 0.0;
      chunk_words[p] = 0;
      chunk_bytes_a[p] = 0;
      chunk_bytes_b[p] = 0;
      chunk_lines[p] = 0;
      idle_in_chunk[p] = 0;
    end
  endfunction

  // All resets held from time 0 and released at scattered times, the first
  // APB access in the first pclk cycle after rst_apb_n rises.
  task automatic power_up();
    logic [31:0] data;

    // test mode for a while: each reset synchronizer then passes its pin
    // straight through, and every pin is still asserted
    #20.0;
    test_mode = 1'b1;
    #100.0;
    test_mode = 1'b0;
    #80.0;
    monitor_on = 1'b1;
    ready_check_on = 1'b1;
    apb_check_on = 1'b1;
    rst_pix_n <= 1'b1;
    #3.1;
    for (int p = 0; p < PORTS; p++) begin
      rst_tx_n[p] <= 1'b1;
      #0.9;
    end
    rst_core_n <= 1'b1;
    @(posedge pclk);
    #(apb_period / 4.0);
    rst_apb_n <= 1'b1;
    apb_read(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after power-up gave 0x%08h", data));
  endtask

  // the pixels may flow once the commit with enable is written
  task automatic start_case(int s);
    power_up();
    write_frame_set(s, 0);
    ready_low = 1'b0;
    commit_frame_set(s, 0, 1'b0);
  endtask

  // Every frame of a case in order. A later frame's set is committed once the
  // frame before it has started, and its pixels wait behind a barrier until
  // the send has ended.
  task automatic play_case(int s);
    int done_before;
    done_before = mon_done[0];
    for (int f = 0; f < case_frames[s]; f++)
      for (int p = 0; p < PORTS; p++) begin
        plan_frames(p, SETS'(1) << s, f, 1);
        if (f > 0)
          push_barrier(p);
        push_frame(p, s, f, FAULT_NONE, 0);
      end
    for (int f = 1; f < case_frames[s]; f++) begin
      while (mon_done[0] == done_before + f - 1 && mon_pos[0] == 0 && !mon_stopped[0])
        @(posedge clk_core);
      write_frame_set(s, f);
      commit_frame_set(s, f, 1'b0);
      for (int p = 0; p < PORTS; p++)
        pass_barrier(p);
    end
    wait_frames_done(done_before + case_frames[s], 100000.0, case_name[s]);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // register file, power-up, refused and accepted commits, then one frame
  task automatic run_smoke();
    logic [31:0] data;
    logic [31:0] status;
    logic slverr;
    logic seen_busy;
    logic paused;
    logic [11:0] unused_addr [8];
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] range_word;
    int bound;
    real give_up;
    logic cut;

    load_case(0, "smoke");
    if (case_frames[0] == 0)
      return;

    // pixels are offered from the start and must wait for a committed set
    for (int p = 0; p < PORTS; p++) begin
      plan_frames(p, 2'b01, 0, 1);
      push_frame(p, 0, 0, FAULT_NONE, 0);
    end
    source_gap_percent = 10;
    power_up();

    // identity and read-only registers
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_write(REG_ID, 32'hFFFF_FFFF, slverr);
    if (slverr)
      fail("write to the read-only ID got pslverr");
    apb_expect(REG_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    apb_read(REG_STATUS, status);
    if (status != '0)
      fail($sformatf("STATUS after power-up is 0x%08h, expected 0", status));
    apb_expect(REG_CTRL, '0, "CTRL after power-up");
    apb_expect(REG_ERROR, '0, "ERROR after power-up");
    apb_write(REG_STATUS, 32'hFFFF_FFFF, slverr);
    if (slverr)
      fail("write to the read-only STATUS got pslverr");
    apb_expect(REG_STATUS, '0, "STATUS after a write");

    // unused addresses read zero and ignore writes
    unused_addr = '{12'h010, 12'h0FC, 12'h13C, 12'h178, 12'h17C, 12'h1BC, 12'h200, 12'hFFC};
    foreach (unused_addr[i]) begin
      apb_write(unused_addr[i], 32'hA5A5_5A5A, slverr);
      if (slverr)
        fail($sformatf("write to unused 0x%03h got pslverr", unused_addr[i]));
      apb_expect(unused_addr[i], '0, "unused address");
    end

    // field widths, reset values and CHUNK_SIZE of the editable registers
    for (int k = 0; k < 64; k++) begin
      addr = 12'h100 + 12'(4 * k);
      mask = field_mask(addr);
      if (mask == '0)
        continue;
      apb_expect(addr, '0, "parameter register after power-up");
      apb_write_ok(addr, 32'hFFFF_FFFF);
      apb_expect(addr, mask, "parameter field width");
      apb_write_ok(addr, '0);
    end
    apb_write_ok(REG_SLICE_WIDTH, 960);
    apb_write_ok(REG_BITS_PER_PIXEL, 130);
    apb_write(REG_CHUNK_SIZE, 32'h7FF, slverr);
    if (slverr)
      fail("write to the read-only CHUNK_SIZE got pslverr");
    apb_expect(REG_CHUNK_SIZE, 975, "CHUNK_SIZE of 960 pixels at bpp16 130");

    // refused sets: bad width, and rc_model_size one above its bound
    write_frame_set(0, 0);
    apb_write_ok(REG_SLICE_WIDTH, 13);
    refused_commit("slice width 13");
    bound = rc_model_bound(0, 0);
    apb_write_ok(REG_SLICE_WIDTH, frame_register(0, 0, REG_SLICE_WIDTH));
    apb_write_ok(REG_RC_MODEL_SIZE, 32'(bound + 1));
    refused_commit($sformatf("rc_model_size %0d", bound + 1));

    // QP limits, committed without enable so that a wrongly taken set starts no frame
    apb_write_ok(REG_RC_MODEL_SIZE, frame_register(0, 0, REG_RC_MODEL_SIZE));
    apb_write_ok(REG_QP_CTRL, (frame_register(0, 0, REG_QP_CTRL) & ~32'h1F) | 32'd20);
    refused_commit("initial_qp 20", 1'b0);
    apb_write_ok(REG_QP_CTRL, (frame_register(0, 0, REG_QP_CTRL) & ~32'h1F00) | (32'd20 << 8));
    refused_commit("flatness_qp 20", 1'b0);
    apb_write_ok(REG_QP_CTRL, frame_register(0, 0, REG_QP_CTRL));
    range_word = frame_register(0, 0, REG_RC_RANGE_LAST);
    range_word[12:8] = 5'd0;
    apb_write_ok(REG_RC_RANGE_LAST, range_word);
    refused_commit("max_qp 0 below min_qp in range 14", 1'b0);
    apb_write_ok(REG_RC_RANGE_LAST, frame_register(0, 0, REG_RC_RANGE_LAST));

    // at the bound the set is taken, but enable 0 holds the pixels back
    apb_write_ok(REG_RC_MODEL_SIZE, 32'(bound));
    ready_low_reason = "enable 0";
    apb_write_ok(REG_CTRL, CTRL_COMMIT);
    apb_read(REG_STATUS, status);
    if (status[2] != 1'b1 || status[0] != 1'b1)
      fail($sformatf("STATUS 0x%08h after a commit at the rc_model_size bound %0d", status, bound));
    wait_send_done(status);
    apb_expect(REG_ERROR, '0, "ERROR after a commit at the bound");
    for (int p = 0; p < PORTS; p++)
      if (source_accepted[p] != 0)
        fail($sformatf("port %0d took %0d pixel words before a set with enable", p, source_accepted[p]));
    commit_check_offset();

    // The case's own set, with a write refused during its send. Enable waits
    // for the send, or a frame could start on the set at the bound.
    write_frame_set(0, 0);
    commit_frame_set(0, 0, 1'b1, 1'b1);
    for (int i = reg_base[0][0]; i < reg_base[0][0] + reg_count[0][0] - 1; i++)
      if (field_mask(reg_addr[0][i]) != '0)
        apb_expect(reg_addr[0][i], reg_data[0][i] & field_mask(reg_addr[0][i]), "parameter read-back");
    apb_expect(REG_CHUNK_SIZE, 32'(frame_chunk[0][0]), "CHUNK_SIZE");
    apb_read(REG_CTRL, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("CTRL reads 0x%08h after the send, expected enable only", data));

    // Ports report their frame while it runs. Enable 0 in mid-frame holds
    // every pixel port and the frame resumes unchanged.
    seen_busy = 1'b0;
    paused = 1'b0;
    while (mon_done[0] < 1 && !mon_stopped[0] && $realtime < 40000.0) begin
      apb_read(REG_STATUS, status);
      if (status[7:4] == 4'hF)
        seen_busy = 1'b1;
      if (seen_busy && !paused && source_accepted[0] > pix_count[0][0] / 3) begin
        paused = 1'b1;
        apb_write_ok(REG_CTRL, '0);
        #60.0;
        ready_low_reason = "enable 0 in a frame";
        ready_low = 1'b1;
        #600.0;
        apb_read(REG_STATUS, status);
        if (status[7:4] != 4'hF)
          fail($sformatf("STATUS 0x%08h with enable 0 in a frame, expected every port still in it", status));
        ready_low = 1'b0;
        apb_write_ok(REG_CTRL, CTRL_ENABLE);
      end
    end
    if (!paused)
      fail("the frame ended before enable could be cleared in it");
    if (!seen_busy)
      fail("STATUS never showed all four ports in a frame");
    wait_frames_done(1, 20000.0, "smoke");
    #200.0;
    apb_read(REG_STATUS, status);
    if (status != 32'h6)
      fail($sformatf("STATUS is 0x%08h after the frame, expected a valid committed set and idle ports", status));
    expect_errors('0, "smoke");

    // A slice height of 2048 puts the whole height in its top bit. The final
    // offset leaves the first line alone, so its chunks must match the short
    // frame's. A core reset ends the frame after three lines.
    apb_write_ok(REG_SLICE_HEIGHT, 32'd2048);
    commit_frame_set(0, 0, 1'b0);
    monitor_repeat = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      mon_cut[p] = line_words[0][0];
      for (int i = 0; i < 3 * frame_width[0][0]; i++)
        push_word(p, pix_mem[0][p][pix_base[0][0] + i]);
    end
    give_up = $realtime + 20000.0;
    do begin
      @(posedge pclk);
      cut = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!mon_loose[p] && !mon_stopped[p])
          cut = 1'b0;
    end while (!cut && $realtime < give_up);
    if (!cut)
      fail("tall frame: the first chunk pair was not sent on every port");
    for (int p = 0; p < PORTS; p++)
      mon_cut[p] = 0;
    apb_write_ok(REG_SLICE_HEIGHT, frame_register(0, 0, REG_SLICE_HEIGHT));
    commit_frame_set(0, 0, 1'b0);
    pulse_reset(RST_CORE);
    watch_acceptance($realtime);
    wait_send_done(status);
    check_no_early_acceptance("core reset in a tall frame");
    expect_abort(32'h1 << ERR_CORE_RESET, "core reset in a tall frame");
  endtask

  task automatic refused_commit(string what, logic enable = 1'b1);
    logic [31:0] status;
    apb_write_ok(REG_CTRL, (enable ? CTRL_ENABLE : 32'h0) | CTRL_COMMIT);
    apb_read(REG_STATUS, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("STATUS 0x%08h after the refused commit of a set with %s", status, what));
    apb_expect(REG_ERROR, 32'h1 << ERR_COMMIT_REFUSED, {"ERROR after a refused commit, ", what});
    apb_write_ok(REG_ERROR, ~(32'h1 << ERR_COMMIT_REFUSED));
    apb_expect(REG_ERROR, 32'h1 << ERR_COMMIT_REFUSED, "ERROR after writing zeros");
    apb_write_ok(REG_ERROR, 32'h1 << ERR_COMMIT_REFUSED);
    apb_expect(REG_ERROR, '0, "ERROR after writing one to its bit");
    apb_write_ok(REG_CTRL, '0);
  endtask

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    if (addr >= 12'h140 && addr < 12'h178)
      return 32'hFF;
    if (addr >= 12'h180 && addr < 12'h1BC)
      return 32'h3F_1F1F;
    case (addr)
      12'h100: return 32'h3FF;
      12'h104: return 32'hFFF;
      12'h108: return 32'hFF;
      12'h110: return 32'h3FF;
      12'h114: return 32'h1FFF;
      12'h118: return 32'h1FFF;
      12'h11C: return 32'h1F;
      12'h120: return 32'hFFF;
      12'h124: return 32'h1FFF;
      12'h128: return 32'h1F1F;
      12'h12C: return 32'h7FF;
      12'h130: return 32'hFF;
      12'h134: return 32'h1FFF;
      12'h138: return 32'h1;
      default: return '0;
    endcase
  endfunction

  // A commit with enable 0 after a set has been taken: a refused one starts
  // no send and flags ERROR[18], a taken one sends and flags nothing.
  task automatic judge_commit(string what, logic taken);
    logic [31:0] status;
    apb_write_ok(REG_CTRL, CTRL_COMMIT);
    apb_read(REG_STATUS, status);
    if (status[0] != taken || status[2] != 1'b1)
      fail($sformatf("STATUS 0x%08h after the commit of a set with %s, expected it %s", status, what,
                     taken ? "taken" : "refused"));
    if (status[0])
      wait_send_done(status);
    apb_expect(REG_ERROR, taken ? '0 : 32'h1 << ERR_COMMIT_REFUSED, {"ERROR after the commit of a set with ", what});
    if (!taken)
      apb_write_ok(REG_ERROR, 32'h1 << ERR_COMMIT_REFUSED);
  endtask

  // With initial_offset 4800 the offset term of the commit check stops at
  // zero, so the release threshold and the delay term must fit on their own.
  // The first set would hold line 0 forever. The others lie one step inside
  // and outside each inequality.
  task automatic commit_check_offset();
    int delay;
    int release_edge;
    int delay_edge;
    delay = int'(frame_register(0, 0, REG_INITIAL_XMIT_DELAY));
    release_edge = 4747 - 5 * delay;
    delay_edge = (75952 - 276 * frame_bpp16[0][0]) / 80;
    apb_write_ok(REG_SLICE_WIDTH, 32'd960);
    apb_write_ok(REG_SLICE_HEIGHT, 32'd2);
    apb_write_ok(REG_RC_MODEL_SIZE, frame_register(0, 0, REG_RC_MODEL_SIZE));
    apb_write_ok(REG_INITIAL_OFFSET, 32'd4800);
    apb_write_ok(REG_RELEASE_THRESHOLD, 32'd6000);
    judge_commit("release_threshold 6000 and initial_offset 4800", 1'b0);
    apb_write_ok(REG_RELEASE_THRESHOLD, 32'(release_edge + 1));
    judge_commit($sformatf("release_threshold %0d and initial_offset 4800", release_edge + 1), 1'b0);
    apb_write_ok(REG_RELEASE_THRESHOLD, 32'(release_edge));
    judge_commit($sformatf("release_threshold %0d and initial_offset 4800", release_edge), 1'b1);
    apb_write_ok(REG_RELEASE_THRESHOLD, frame_register(0, 0, REG_RELEASE_THRESHOLD));
    apb_write_ok(REG_INITIAL_XMIT_DELAY, 32'(delay_edge + 1));
    judge_commit($sformatf("initial_xmit_delay %0d and initial_offset 4800", delay_edge + 1), 1'b0);
    apb_write_ok(REG_INITIAL_XMIT_DELAY, 32'(delay_edge));
    judge_commit($sformatf("initial_xmit_delay %0d and initial_offset 4800", delay_edge), 1'b1);
    write_frame_set(0, 0);
  endtask

  // Cases one after the other as one stream of frames, each frame with its own
  // commit. Cases take the two vector slots in turn.
  task automatic run_cases(string names [$], int gap_percent);
    int s;
    int frames;
    int case_end [$];
    logic late;
    logic again;
    int s_before;
    int f_before;
    source_gap_percent = gap_percent;
    release_check_on = 1'b1;
    power_up();
    frames = 0;
    foreach (names[i]) begin
      s = i % SETS;

      // a slot is loaded again only once its last case is checked
      if (i >= SETS) begin
        wait_frames_done(case_end[i - SETS], 100000.0, case_name[s]);
        expect_errors('0, case_name[s]);
      end
      load_case(s, names[i]);
      if (case_frames[s] == 0)
        return;

      // The set is written while the frame before runs, and committed once that frame has started.
      // A frame with the same set as the frame before needs no commit and follows it at once.
      // The last port offers the first frame of each case 100 words late, so the other FIFOs are
      // full at the start and their ports pop at the full rate of a word every three cycles.
      for (int f = 0; f < case_frames[s]; f++) begin
        again = frames > 0 && same_set(s, f, s_before, f_before);
        write_frame_set(s, f);
        for (int p = 0; p < PORTS; p++) begin
          plan_frames(p, SETS'(1) << s, f, 1);
          push_barrier(p);
          push_frame(p, s, f, FAULT_NONE, 0);
        end
        if (!again) begin
          while (frames > 0 && !mon_stopped[0]
                 && (mon_done[0] < frames - 1 || (mon_done[0] == frames - 1 && mon_pos[0] == 0)))
            @(posedge clk_core);
          ready_low = 1'b0;
          commit_frame_set(s, f, 1'b0);
        end
        s_before = s;
        f_before = f;
        late = f == 0 && !mirror;
        for (int p = 0; p < PORTS; p++)
          if (!late || p != PORTS - 1)
            pass_barrier(p);
        if (late)
          fork
            begin
              #(100 * pix_period);
              pass_barrier(PORTS - 1);
            end
          join_none
        frames++;
      end
      case_end.push_back(frames);
    end
    wait_frames_done(frames, 100000.0, case_name[s]);
    expect_errors('0, case_name[s]);
  endtask

  // All four ports at 12 bpp with the display engine offering a word every
  // clk_pix cycle. The figure is the slowest port's rate from its first to
  // its last word taken.
  task automatic run_workload();
    real rate;
    real slowest;
    real start_ns;
    real end_ns;
    load_case(0, "workload");
    if (case_frames[0] == 0)
      return;
    start_case(0);
    source_gap_percent = 0;
    source_measure = 1'b1;
    release_check_on = 1'b1;
    play_case(0);
    expect_errors('0, "workload");

    slowest = 1.0e9;
    start_ns = 1.0e12;
    end_ns = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      if (source_measured[p] != pix_count[0][0] * case_frames[0]) begin
        fail($sformatf("port %0d: %0d pixel words measured", p, source_measured[p]));
        continue;
      end
      rate = 2.0 * (source_measured[p] - 1) / (source_last_ns[p] - source_first_ns[p]) * 1000.0;
      $display("port %0d: %0d words from %0.3f to %0.3f ns, %0.3f Mpx/s", p, source_measured[p],
               source_first_ns[p], source_last_ns[p], rate);
      if (rate < slowest)
        slowest = rate;
      if (source_first_ns[p] < start_ns)
        start_ns = source_first_ns[p];
      if (source_last_ns[p] > end_ns)
        end_ns = source_last_ns[p];
    end
    if (slowest < 1.0e9) begin
      // a word offered in every clk_pix cycle and never refused is 510 Mpx/s exactly
      if (slowest < 509.95)
        fail($sformatf("the slowest port took %0.3f Mpx/s, below the display's 510 Mpx/s", slowest));
      $display("FIGURE port_mpx_per_s %0.3f", slowest);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
    end

    // The release threshold is chosen so that this run never waits inside a chunk (Coding
    // algorithm, Release threshold).
    for (int p = 0; p < PORTS; p++)
      if (idle_in_chunk[p] != 0)
        fail($sformatf("port %0d sent %0d idle words inside chunk pairs", p, idle_in_chunk[p]));
  endtask

  // A transmit clock stopped mid-line and a pixel port starved mid-line: the
  // frames wait, nothing is lost or flagged, and the next frame is exact.
  task automatic run_stall();
    int target;
    int overflow_port;
    logic held;
    real give_up;
    load_case(0, "highwater");
    load_case(1, "longchunk");
    if (case_frames[0] == 0 || case_frames[1] == 0)
      return;
    start_case(1);

    // tx_clk2 stopped in the first line of a 12 bpp frame, whose chunks are
    // far longer than a rate buffer: the other ports send that line and then
    // must stop taking pixels before their rate buffers overflow. Port 2
    // never marks line 1, so two lines of 960 pixels fill every rate buffer,
    // and tx_clk2 runs again 2 us after every port is held back. A port that
    // still lets a group in now and then would overflow in that time.
    for (int p = 0; p < PORTS; p++) begin
      plan_frames(p, 2'b10, 0, 1);
      push_frame(p, 1, 0, FAULT_NONE, 0);
    end
    target = line_words[1][0] / 2 + 1;
    while (mon_pos[2] < target && mon_done[2] == 0 && !mon_stopped[2])
      @(posedge clk_core);
    note($sformatf("tx_clk2 stopped at word %0d of the %s frame", mon_pos[2], case_name[1]));
    tx_run[2] = 1'b0;
    give_up = $realtime + 8000.0;
    do begin
      @(posedge clk_pix);
      held = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!pix_valid[p] || pix_ready[p])
          held = 1'b0;
    end while (!held && $realtime < give_up);
    if (!held)
      fail($sformatf("pixel ports not all held back 8 us after tx_clk2 stopped (valid %b, ready %b)", pix_valid,
                     pix_ready));
    note("every pixel port held back");
    #2000.0;
    tx_run[2] = 1'b1;
    wait_frames_done(1, 40000.0, "tx_clk2 stop at 12 bpp");
    if (fail_count > 0)
      return;
    expect_errors('0, "tx_clk2 stop at 12 bpp");
    write_frame_set(0, 0);
    commit_frame_set(0, 0, 1'b0);

    // tx_clk2 stopped in line 0 of the first of two frames. Port 2 fills its
    // rate buffers within the first frame, and the other ports hold the
    // second frame's first words in full FIFOs, since it cannot start.
    for (int p = 0; p < PORTS; p++) begin
      plan_frames(p, 2'b01, 0, 2);
      for (int n = 0; n < 2; n++)
        push_frame(p, 0, 0, FAULT_NONE, 0);
    end
    target = line_words[0][0] / 2 + 1;
    while (mon_pos[2] < target && mon_done[2] == 1 && !mon_stopped[2])
      @(posedge clk_core);
    note($sformatf("tx_clk2 stopped at word %0d of the frame", mon_pos[2]));
    tx_run[2] = 1'b0;
    #10000.0;
    @(posedge clk_pix);
    held = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (!pix_valid[p] || pix_ready[p])
        held = 1'b0;
    if (!held)
      fail($sformatf("pixel ports not all held back after 10 us with tx_clk2 stopped (valid %b, ready %b)", pix_valid,
                     pix_ready));

    // Short bursts of tx_clk2 free a few slots at a time, so port 2 keeps popping
    // groups with its rate buffers nearly full. Each burst must not let in more
    // groups than the free slots can take.
    for (int k = 0; k < 8; k++) begin
      tx_run[2] = 1'b1;
      #150.0;
      tx_run[2] = 1'b0;
      #250.0;
    end
    tx_run[2] = 1'b1;
    wait_frames_done(3, 40000.0, "tx_clk2 stop");
    if (fail_count > 0)
      return;
    expect_errors('0, "tx_clk2 stop");

    // pix1_valid low for 10 us in the middle of line 2
    for (int p = 0; p < PORTS; p++) begin
      plan_frames(p, 2'b01, 0, 1);
      if (p == 1) begin
        for (int i = 0; i < pix_count[0][0]; i++) begin
          if (i == 2 * frame_width[0][0] + frame_width[0][0] / 2)
            push_barrier(p);
          push_word(p, pix_mem[0][p][pix_base[0][0] + i]);
        end
      end else begin
        push_frame(p, 0, 0, FAULT_NONE, 0);
      end
    end
    wait (source_at_barrier[1]);
    note("pix1_valid held low");
    #10000.0;
    pass_barrier(1);
    wait_frames_done(4, 40000.0, "pix1 gap");
    if (fail_count > 0)
      return;
    expect_errors('0, "pix1 gap");

    // and the next frame
    for (int p = 0; p < PORTS; p++) begin
      plan_frames(p, 2'b01, 0, 1);
      push_frame(p, 0, 0, FAULT_NONE, 0);
    end
    wait_frames_done(5, 20000.0, "after the stalls");
    if (fail_count > 0)
      return;
    expect_errors('0, "after the stalls");

    // A source that withdraws a word refused for a full FIFO loses it: the
    // FIFO overflow flag and an abort on every port, then an exact frame. The
    // other ports hold the second frame's sof at the abort and start it again.
    monitor_repeat = 1'b1;
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 2; n++)
        push_frame(p, 0, 0, FAULT_NONE, 0);
    while (mon_pos[2] < target && !mon_stopped[2])
      @(posedge clk_core);
    tx_run[2] = 1'b0;
    held = 1'b0;
    for (int t = 0; t < 2000 && !held; t++) begin
      @(posedge clk_pix);
      for (int p = 0; p < PORTS; p++)
        if (!held && pix_valid[p] && !pix_ready[p] && source_accepted[p] % pix_count[0][0] > 8) begin
          held = 1'b1;
          overflow_port = p;
        end
    end
    if (!held) begin
      fail("no pixel port held back for a withdrawal");
      tx_run[2] = 1'b1;
      return;
    end
    repeat (20) @(posedge clk_pix);
    loose_all();
    withdraw_port = overflow_port;
    wait (withdraw_port < 0);
    note($sformatf("port %0d withdrew a refused word", overflow_port));
    #500.0;
    tx_run[2] = 1'b1;
    // the port may pop past the gap before the abort arrives, and flag that too
    expect_abort(32'h1 << (ERR_FIFO_OVERFLOW + overflow_port), "withdrawn word", 32'h1 << (ERR_MARKER + overflow_port),
                 1'b1);

    // A pixel reset between frames flags nothing, also on the port whose FIFO
    // has lost a word, and the next frame is exact.
    wait_quiet(200.0, 20000.0, "pixel reset after the overflow");
    note("rst_pix_n pulsed between frames");
    pulse_reset(RST_PIX);
    #1000.0;
    expect_errors('0, $sformatf("rst_pix_n between frames after a FIFO overflow on port %0d", overflow_port));
    recover("after the pixel reset");
    expect_errors('0, "after the pixel reset");
  endtask

  // Error runs repeat one frame. Each pushed frame is followed by a barrier,
  // so no frame starts before the bench has seen the last one recover.
  task automatic start_repeat_run(string name);
    load_case(0, name);
    if (case_frames[0] == 0)
      return;
    start_case(0);
    monitor_repeat = 1'b1;
  endtask

  // a frame behind the open barrier, then a barrier of its own
  function automatic void feed_frame(int p, int fault, int fault_line);
    if (barriers_open[p] > 0)
      pass_barrier(p);
    push_frame(p, 0, 0, fault, fault_line);
    push_barrier(p);
  endfunction

  function automatic void feed_good_frame();
    for (int p = 0; p < PORTS; p++)
      feed_frame(p, FAULT_NONE, 0);
  endfunction

  // One clean frame on every port after an abort, and equal frame counts. No
  // pixel follows the frame, so a stray word could only come from a
  // transmitter running on, at once, and the monitors go on comparing every
  // word until the next step sets them loose.
  task automatic recover(string what);
    end_reset_watch();
    for (int p = 0; p < PORTS; p++)
      resync(p);
    feed_good_frame();
    wait_resync_frames(1, 30000.0, what);
    wait_quiet(100.0, 30000.0, what);
    for (int p = 1; p < PORTS; p++)
      if (mon_since_resync[p] != mon_since_resync[0])
        fail($sformatf("%s: ports finished %0d %0d %0d %0d frames after recovery", what, mon_since_resync[0],
                       mon_since_resync[1], mon_since_resync[2], mon_since_resync[3]));
  endtask

  // Abort flagged, outputs quiet, a clean frame, and nothing else flagged. An
  // abort holds every transmitter in reset, so once the sources are drained a
  // short quiet time suffices. A frame queued behind the aborted one starts
  // again, and its first PHY word can follow the last pixel word taken by
  // some 300 ns, so the outputs must then stay quiet for longer.
  task automatic expect_abort(logic [31:0] flag, string what, logic [31:0] may_also = '0,
                              logic frame_behind = 1'b0);
    logic [31:0] value;
    if (flag != 0) begin
      wait_error_bits(flag, 5000.0, value);
      if ((value & flag) == 0)
        fail($sformatf("%s: ERROR bit 0x%08h never set (ERROR 0x%08h)", what, flag, value));
    end
    wait_quiet(frame_behind ? 300.0 : 100.0, 30000.0, what);
    recover(what);
    read_error(value);
    if ((value & ~may_also) != flag)
      fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, flag));
    if (value != 0)
      clear_errors(value);
  endtask

  // R7: a core reset after two frames, at a random phase of the third. The
  // core fetches the committed set again, not the registers edited since.
  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    int at_word;
    start_repeat_run("tiny");
    if (case_frames[0] == 0)
      return;

    apb_write_ok(REG_BITS_PER_PIXEL, 32'd192);
    apb_write_ok(REG_QP_CTRL, frame_register(0, 0, REG_QP_CTRL) ^ 32'h3);

    feed_good_frame();
    wait_resync_frames(1, 20000.0, "first frame");
    feed_good_frame();
    wait_resync_frames(2, 20000.0, "second frame");
    wait_quiet(200.0, 20000.0, "before the core reset");

    feed_good_frame();
    at_word = random_range(16, pix_count[0][0] - 4);
    wait_source_words(0, source_accepted[0] + at_word);
    #(random_range(1, 999) * pix_period / 1000.0);
    loose_all();
    note($sformatf("rst_core_n pulsed at word %0d of the third frame", at_word));
    pulse_reset(RST_CORE);
    watch_acceptance($realtime);
    apb_read(REG_STATUS, status);
    if (status[2] != 1'b1)
      fail($sformatf("STATUS 0x%08h in the first cycle after rst_core_n: committed bit lost", status));
    wait_send_done(status);
    check_no_early_acceptance("core reset in a frame");
    expect_abort(32'h1 << ERR_CORE_RESET, "core reset in a frame");
    feed_good_frame();
    wait_resync_frames(2, 20000.0, "second frame after the core reset");

    // again between frames: nothing to abort or flag
    wait_quiet(200.0, 20000.0, "idle");
    #(random_range(1, 999) * 0.01);
    pulse_reset(RST_CORE);
    watch_acceptance($realtime);
    wait_send_done(status);
    check_no_early_acceptance("idle core reset");
    apb_read(REG_ERROR, data);
    if (data != 0)
      fail($sformatf("ERROR 0x%08h after a core reset between frames", data));
    for (int p = 0; p < PORTS; p++)
      resync(p);
    feed_good_frame();
    wait_resync_frames(1, 20000.0, "after an idle core reset");
    expect_errors('0, "after an idle core reset");
    apb_expect(REG_BITS_PER_PIXEL, 32'd192, "edited BITS_PER_PIXEL kept across core resets");
  endtask

  // R9: marker faults on each port in turn, each flagged, no hang, and the
  // next frame exact on every port.
  task automatic run_markers();
    string kinds [6];
    string what;
    int fault_line;
    int height;
    logic [31:0] value;
    kinds = '{"none", "short line", "long line", "missing sol", "stray word after the frame", "early sof"};
    start_repeat_run("tiny");
    if (case_frames[0] == 0)
      return;
    height = frame_height[0][0];
    feed_good_frame();
    wait_resync_frames(1, 20000.0, "first frame");
    slice_over_budget();
    slice_word_past_budget();

    // After an early sof that port holds the next frame ahead of the others,
    // so the stray word, which needs the frame before it to end, comes first.
    for (int p = 0; p < PORTS; p++)
      for (int fault = FAULT_SHORT_LINE; fault <= FAULT_EARLY_SOF; fault++) begin
        what = $sformatf("%s on port %0d", kinds[fault], p);
        // a long or short last line would meet the next frame's sof instead
        fault_line = height >= 3 ? height / 2 : 0;
        if (fault == FAULT_MISSING_SOL || fault == FAULT_EARLY_SOF)
          fault_line = height / 2 > 0 ? height / 2 : 0;
        wait_quiet(100.0, 20000.0, what);
        loose_all();
        note(what);
        for (int q = 0; q < PORTS; q++)
          feed_frame(q, q == p ? fault : FAULT_NONE, fault_line);
        expect_abort(32'h1 << (ERR_MARKER + p), what, '0, fault == FAULT_EARLY_SOF);
      end

    // A stray word after a frame on port 0 while every port already holds the next frame: the
    // abort drops the first frame everywhere, no port discards its waiting sof, and the next
    // frame starts on all ports together once the abort has cleared both domains.
    // The second time tx_clk2 is stopped across the abort, so port 2's transmit side stays in
    // reset until its clock runs again and no frame may start before then. A link that reads
    // up for one cycle during its flush lets the scheduler start the frame a few cycles after
    // the abort, and port 2 then loses it.
    for (int stopped = 0; stopped < 2; stopped++) begin
      what = stopped ? "stray word with the next frame queued on every port and tx_clk2 stopped"
                     : "stray word with the next frame queued on every port";
      wait_quiet(100.0, 20000.0, what);
      loose_all();
      note(what);
      if (stopped)
        tx_run[2] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (barriers_open[q] > 0)
          pass_barrier(q);
        push_frame(q, 0, 0, q == 0 ? FAULT_STRAY_WORD : FAULT_NONE, 0);
        push_frame(q, 0, 0, FAULT_NONE, 0);
        push_barrier(q);
      end
      wait_error_bits(32'h1 << ERR_MARKER, 5000.0, value);
      if (value != 32'h1 << ERR_MARKER)
        fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, 32'h1 << ERR_MARKER));

      // the stopped port's pins still show an aborted word until its first edges
      if (stopped) begin
        #200.0;
        tx_run[2] = 1'b1;
        #20.0;
      end
      for (int q = 0; q < PORTS; q++)
        resync(q);
      wait_resync_frames(1, 20000.0, what);
      wait_quiet(300.0, 20000.0, what);
      expect_errors(32'h1 << ERR_MARKER, what);
    end

    first_word_without_sol();
    abort_behind_frame_tail();
    abort_behind_stopped_tail(3 * line_words[0][0] / 4, 1'b0);
    abort_behind_stopped_tail(6, 1'b0);
    abort_behind_stopped_tail(3 * line_words[0][0] / 4, 1'b1);
  endtask

  // the repeated frame of the later marker checks, committed once the outputs are quiet
  task automatic switch_repeat_case(string name, string what);
    if (case_name[0] == name)
      return;
    load_case(0, name);
    if (case_frames[0] == 0)
      return;
    wait_quiet(100.0, 20000.0, what);
    write_frame_set(0, 0);
    commit_frame_set(0, 0, 1'b0);
  endtask

  // A frame whose first word on one port has sof but no sol, between two clean frames at 96 x 2
  // and 8 bpp. That word is popped and dropped, the frame is aborted before any line is
  // released, every port discards up to the next sof, and the next frame is exact everywhere.
  // It follows the faulty frame in the sources at once, so no PHY word may come between.
  task automatic first_word_without_sol();
    string what;
    logic [31:0] value;
    int port;
    port = random_range(0, PORTS - 1);
    what = $sformatf("first word with sof and without sol on port %0d", port);
    switch_repeat_case("sweep8", what);
    if (case_frames[0] == 0)
      return;
    for (int p = 0; p < PORTS; p++)
      resync(p);
    feed_good_frame();
    wait_resync_frames(1, 20000.0, {what, ", frame before"});
    note(what);
    for (int p = 0; p < PORTS; p++) begin
      if (barriers_open[p] > 0)
        pass_barrier(p);
      push_frame(p, 0, 0, p == port ? FAULT_MISSING_SOL : FAULT_NONE, 0);
      push_frame(p, 0, 0, FAULT_NONE, 0);
      push_barrier(p);
    end
    wait_error_bits(32'h1 << (ERR_MARKER + port), 5000.0, value);
    if (value != 32'h1 << (ERR_MARKER + port))
      fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, 32'h1 << (ERR_MARKER + port)));
    wait_resync_frames(2, 20000.0, what);
    wait_quiet(100.0, 20000.0, what);
    for (int p = 0; p < PORTS; p++)
      if (mon_since_resync[p] != 2)
        fail($sformatf("%s: port %0d sent %0d frames, expected the frames before and after", what, p,
                       mon_since_resync[p]));
    expect_errors(32'h1 << (ERR_MARKER + port), what);
  endtask

  // At 96 x 2 and 12 bpp the transmitter trails the coding, so the next frame starts while the
  // last chunk pairs of a frame are still being sent. A marker error in word 4 of that next
  // frame on one port aborts it there: the frame before must still go out whole on every
  // port, nothing of the aborted frame may follow it, and the frame after is exact.
  task automatic abort_behind_frame_tail();
    string what;
    logic [31:0] value;
    logic [63:0] word;
    int port;
    int words_before [PORTS];
    int behind;
    port = random_range(0, PORTS - 1);
    what = $sformatf("marker error on port %0d while the frame before is sent", port);
    switch_repeat_case("sweep12", what);
    if (case_frames[0] == 0)
      return;
    wait_quiet(100.0, 20000.0, what);
    note(what);
    for (int p = 0; p < PORTS; p++) begin
      resync(p);
      words_before[p] = mon_words[p];
      if (barriers_open[p] > 0)
        pass_barrier(p);
      push_frame(p, 0, 0, FAULT_NONE, 0);
      for (int i = 0; i < pix_count[0][0]; i++) begin
        word = pix_mem[0][p][pix_base[0][0] + i];
        if (p == port && i == 4)
          word[61] = 1'b1;
        push_word(p, word);
      end
      push_frame(p, 0, 0, FAULT_NONE, 0);
      push_barrier(p);
    end
    wait_error_bits(32'h1 << (ERR_MARKER + port), 5000.0, value);
    behind = 0;
    for (int p = 0; p < PORTS; p++)
      if (mon_since_resync[p] == 0 && mon_pos[p] > 0)
        behind++;
    note($sformatf("%0d ports still sending the frame before when ERROR showed the flag, at PHY word %0d %0d %0d %0d",
                   behind, mon_pos[0], mon_pos[1], mon_pos[2], mon_pos[3]));
    if (behind == 0)
      fail($sformatf("%s: every port had sent the frame before when ERROR showed the flag", what));
    if (value != 32'h1 << (ERR_MARKER + port))
      fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, 32'h1 << (ERR_MARKER + port)));
    wait_resync_frames(2, 20000.0, what);
    wait_quiet(100.0, 20000.0, what);
    for (int p = 0; p < PORTS; p++)
      if (mon_since_resync[p] != 2 || mon_words[p] - words_before[p] != 2 * phy_count[0][0])
        fail($sformatf("%s: port %0d sent %0d PHY words in %0d whole frames, expected %0d in 2", what, p,
                       mon_words[p] - words_before[p], mon_since_resync[p], 2 * phy_count[0][0]));
    expect_errors(32'h1 << (ERR_MARKER + port), what);
  endtask

  // As above, with tx_clk of one port stopped tail_words before the end of the frame before, and
  // the error some words after the aborted frame's line 0 has been released. The other ports
  // begin that line before the abort reaches them. The stopped port must send the rest of the
  // frame before once its clock runs again, and then nothing of the aborted frame. With a tail
  // of six words it begins that line before it sees the abort, and must stop it by the sixteenth
  // cycle after its clock runs again. With reset_in_drain its transmit reset is pulsed while it
  // sends the tail, which is then lost and flagged.
  task automatic abort_behind_stopped_tail(int tail_words, logic reset_in_drain);
    string what;
    logic [31:0] value;
    logic [31:0] flags;
    logic [63:0] word;
    int port;
    int stopped;
    int error_word;
    switch_repeat_case("sweep12", "marker error while a transmit clock is stopped");
    if (case_frames[0] == 0)
      return;
    port = random_range(0, PORTS - 1);
    stopped = (port + random_range(1, PORTS - 1)) % PORTS;
    error_word = 0;
    for (int p = 0; p < PORTS; p++)
      if (release_word[0][p][line_base[0][0]] > error_word)
        error_word = release_word[0][p][line_base[0][0]];
    error_word += 24;
    if (error_word % frame_width[0][0] == 0)
      error_word++;
    what = $sformatf("marker error on port %0d at word %0d while tx_clk%0d is stopped %0d words before the end of the frame before",
                     port, error_word, stopped, tail_words);
    flags = 32'h1 << (ERR_MARKER + port);
    if (reset_in_drain) begin
      what = {what, $sformatf(", then rst_tx%0d_n pulsed", stopped)};
      flags |= 32'h1 << (ERR_TX_RESET + stopped);
    end
    wait_quiet(100.0, 20000.0, what);
    note(what);
    for (int p = 0; p < PORTS; p++) begin
      resync(p);
      mon_cut[p] = phy_count[0][0];
      if (barriers_open[p] > 0)
        pass_barrier(p);
      push_frame(p, 0, 0, FAULT_NONE, 0);
      for (int i = 0; i < pix_count[0][0]; i++) begin
        word = pix_mem[0][p][pix_base[0][0] + i];
        if (p == port && i == error_word)
          word[61] = 1'b1;
        push_word(p, word);
      end
      push_barrier(p);
    end
    while (mon_pos[stopped] < phy_count[0][0] - tail_words && !mon_stopped[stopped])
      @(posedge clk_core);
    tx_run[stopped] = 1'b0;
    wait_error_bits(32'h1 << (ERR_MARKER + port), 5000.0, value);
    if (value != 32'h1 << (ERR_MARKER + port))
      fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, 32'h1 << (ERR_MARKER + port)));
    #200.0;
    tx_run[stopped] = 1'b1;
    if (reset_in_drain) begin
      #100.0;
      mon_loose[stopped] = 1'b1;
      start_reset_watch(stopped);
      pulse_reset(RST_TX + stopped);
    end
    wait_quiet(300.0, 20000.0, what);
    for (int p = 0; p < PORTS; p++) begin
      if (reset_in_drain && p == stopped) begin
        if (mon_pos[p] == phy_count[0][0])
          fail($sformatf("%s: port %0d sent the whole frame before", what, p));
      end else if (!mon_loose[p] || mon_stopped[p])
        fail($sformatf("%s: port %0d sent %0d of the %0d PHY words of the frame before", what, p, mon_pos[p],
                       phy_count[0][0]));
      mon_cut[p] = 0;
    end
    note($sformatf("PHY words of the aborted frame %0d %0d %0d %0d", mon_loose_words[0], mon_loose_words[1],
                   mon_loose_words[2], mon_loose_words[3]));
    if (!reset_in_drain && mon_loose_words[stopped] > (tail_words < 16 ? 15 - tail_words : 0))
      fail($sformatf("%s: port %0d sent %0d PHY words of the aborted frame after its clock ran again", what, stopped,
                     mon_loose_words[stopped]));
    recover(what);
    expect_errors(flags, what);
  endtask

  // A single 12-pixel line of full-range noise cannot fit its chunk at 8 bpp,
  // because the first group is coded at initial_qp. The commit check takes
  // such a set, and the slice is cut, flagged and the frame aborted. Two such
  // frames are queued, so every port already holds the second one's sof when
  // the first is aborted.
  task automatic slice_over_budget();
    string what;
    logic [31:0] value;
    logic [63:0] word;
    what = "noise line of 12 pixels over its budget";
    wait_quiet(100.0, 20000.0, what);
    apb_write_ok(REG_SLICE_WIDTH, 32'd12);
    apb_write_ok(REG_SLICE_HEIGHT, 32'd1);
    commit_frame_set(0, 0, 1'b0);
    loose_all();
    note(what);
    for (int p = 0; p < PORTS; p++) begin
      if (barriers_open[p] > 0)
        pass_barrier(p);
      for (int i = 0; i < 24; i++) begin
        word = {random_word(), random_word()};
        word[63:60] = {2'b00, i % 12 == 0, i % 12 == 0};
        push_word(p, word);
      end
      push_barrier(p);
    end
    wait_error_bits(32'hF << ERR_TOO_LONG, 5000.0, value);
    if ((value & (32'hF << ERR_TOO_LONG)) == 0)
      fail($sformatf("%s: no ERROR bit of 0x%08h set (ERROR 0x%08h)", what, 32'hF << ERR_TOO_LONG, value));
    wait_quiet(300.0, 30000.0, what);
    apb_write_ok(REG_SLICE_WIDTH, 32'(frame_width[0][0]));
    apb_write_ok(REG_SLICE_HEIGHT, 32'(frame_height[0][0]));
    commit_frame_set(0, 0, 1'b0);
    recover(what);
    read_error(value);
    if ((value & ~(32'hF << ERR_TOO_LONG)) != 0)
      fail($sformatf("%s: ERROR is 0x%08h, expected slice bits only", what, value));
    if (value != 0)
      clear_errors(value);
  endtask

  // White slices of 48 pixels at bpp16 100 make seven mux words, 42 bytes,
  // against a budget of 38, so the last word starts inside the budget and
  // ends past it. The sources run in step, so every port reaches that word
  // in the same cycle, flags it and sees the frame aborted before its chunk
  // pair is out.
  task automatic slice_word_past_budget();
    localparam logic [11:0] REG_FINAL_OFFSET = 12'h124;
    string what;
    logic [31:0] value;
    int words_before [PORTS];
    what = "white line of 48 pixels whose last word ends past its budget";
    load_case(1, "bpp12");
    if (case_frames[1] == 0)
      return;
    wait_quiet(100.0, 20000.0, what);
    write_frame_set(1, 0);
    apb_write_ok(REG_SLICE_WIDTH, 32'd48);
    apb_write_ok(REG_SLICE_HEIGHT, 32'd1);
    apb_write_ok(REG_BITS_PER_PIXEL, 32'd100);
    apb_write_ok(REG_INITIAL_XMIT_DELAY, 32'd43);
    apb_write_ok(REG_FINAL_OFFSET, 32'd166);
    commit_frame_set(1, 0, 1'b0);
    loose_all();
    note(what);
    for (int p = 0; p < PORTS; p++) begin
      words_before[p] = mon_loose_words[p];
      if (barriers_open[p] > 0)
        pass_barrier(p);
      for (int i = 0; i < 48; i++)
        push_word(p, {2'b00, i == 0, i == 0, {60{1'b1}}});
      push_barrier(p);
    end
    wait_error_bits(32'hF << ERR_TOO_LONG, 5000.0, value);
    wait_quiet(300.0, 30000.0, what);
    read_error(value);
    if (value != 32'hF << ERR_TOO_LONG)
      fail($sformatf("%s: ERROR is 0x%08h, expected 0x%08h", what, value, 32'hF << ERR_TOO_LONG));
    for (int p = 0; p < PORTS; p++)
      if (mon_loose_words[p] - words_before[p] >= 38)
        fail($sformatf("%s: port %0d sent %0d PHY words, its whole chunk pair", what, p,
                       mon_loose_words[p] - words_before[p]));
    if (value != 0)
      clear_errors(value);
    write_frame_set(0, 0);
    commit_frame_set(0, 0, 1'b0);
    recover(what);
    expect_errors('0, what);
  endtask

  // R5: each reset alone in mid-frame, at each cycle of a crossing, and all
  // together, every one at its minimum length.
  task automatic run_resets();
    string what;
    logic [31:0] status;
    int which;
    start_repeat_run("tiny");
    if (case_frames[0] == 0)
      return;
    feed_good_frame();
    wait_resync_frames(1, 20000.0, "first frame");

    // alone, at a random point of a frame
    for (which = 0; which < RESETS; which++)
      reset_in_frame(which, -1, $sformatf("%s alone in a frame", reset_name(which)));

    // each transmit reset alone inside a chunk pair, tx_clk running
    for (which = RST_TX; which < RESETS; which++)
      reset_in_frame(which, -2, $sformatf("%s alone inside a chunk pair", reset_name(which)));

    // every transmit reset between frames, with nothing left to send: no flag
    what = "every transmit reset between frames";
    wait_quiet(300.0, 20000.0, what);
    note(what);
    for (int p = 0; p < PORTS; p++)
      set_reset(RST_TX + p, 1'b0);
    #(reset_min_ns[RST_TX + PORTS - 1]);
    for (int p = 0; p < PORTS; p++)
      set_reset(RST_TX + p, 1'b1);
    #200.0;
    expect_errors('0, what);
    recover(what);
    expect_errors('0, what);

    // at each cycle after a pixel word taken or a chunk sent
    for (int offset = 0; offset < 4; offset++)
      reset_in_frame(RST_CORE, offset, $sformatf("rst_core_n %0d core cycles after a pixel word", offset));
    for (int offset = 0; offset < 3; offset++)
      reset_in_frame(RST_PIX, offset, $sformatf("rst_pix_n %0d pixel cycles after a pixel word", offset));
    for (int offset = 0; offset < 3; offset++) begin
      which = RST_TX + random_range(0, PORTS - 1);
      reset_in_frame(which, offset, $sformatf("%s %0d transmit cycles after a chunk start", reset_name(which),
                                              offset));
    end

    // during a parameter send into the core
    for (int offset = 0; offset < 2; offset++) begin
      reset_in_commit(RST_APB, 4 * offset);
      reset_in_commit(RST_CORE, 4 * offset);
    end

    // transmit resets against a frame start, and core or pixel resets behind other resets and
    // behind a FIFO overflow, at 12 bpp
    use_case("sweep12");
    tx_reset_meets_start_sweep();
    core_reset_after_sweep();
    reset_after_overflow_sweep();
    use_case("tiny");

    // All together from a random state. The last start is a few transmit cycles of test mode
    // inside a chunk pair: every reset synchronizer then follows its pin, which is high, so the
    // transmitters keep sending. The clock gates are open as well, so those words are not
    // compared and the resets clear what the gates have let in.
    for (int k = 0; k < 3; k++) begin
      what = k < 2 ? $sformatf("all resets together, %0d", k) : "all resets together after test mode in a chunk pair";
      wait_quiet(100.0, 20000.0, what);
      feed_good_frame();
      if (k < 2) begin
        wait_source_words(0, source_accepted[0] + random_range(1, pix_count[0][0] - 1));
        #(random_range(1, 3000) * 0.001);
        loose_all();
      end else begin
        wait (mon_pos[0] > 2 && mon_pos[1] > 2 && mon_pos[2] > 2 && mon_pos[3] > 2);
        loose_all();
        test_mode_in_chunk();
      end
      note(what);
      pulse_all_resets();
      apb_expect(REG_ID, ID_VALUE, "ID after all resets");
      write_frame_set(0, 0);
      ready_low = 1'b0;
      commit_frame_set(0, 0, 1'b0);
      wait_quiet(100.0, 30000.0, what);
      recover(what);
      read_error(status);
      if ((status & ~32'h3_F000) != 0)
        fail($sformatf("%s: ERROR 0x%08h holds bits no reset sets", what, status));
      if (status != 0)
        clear_errors(status);
    end
  endtask

  task automatic test_mode_in_chunk();
    int start_words [PORTS];
    @(posedge tx_clk[0]);
    #(DRIVE_DELAY);
    for (int p = 0; p < PORTS; p++)
      start_words[p] = mon_words[p];
    test_mode = 1'b1;
    repeat (3) @(posedge tx_clk[0]);
    #(tx_period[0] / 2.0 + 0.1);
    test_mode = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (mon_words[p] - start_words[p] < 3)
        fail($sformatf("port %0d sent %0d words in three transmit cycles of test mode inside a chunk pair", p,
                       mon_words[p] - start_words[p]));
  endtask

  // offset -1: at a random point of the frame; offset -2 (tx): inside a chunk pair, with two of
  // its words or more unsent; else that many cycles of the reset's own clock after a pixel word
  // (core, pixel) or a chunk start (tx). The partition's pins run one word ahead of the block's,
  // so a transmit reset still finds an unsent word only up to the third last word at the pins.
  task automatic reset_in_frame(int which, int offset, string what);
    int port;
    int target;
    logic [31:0] status;
    wait_quiet(100.0, 20000.0, what);
    feed_good_frame();
    if (which >= RST_TX) begin
      port = which - RST_TX;
      if (offset == -1)
        target = random_range(1, phy_count[0][0] - 3);
      else if (offset == -2)
        target = line_words[0][0] * random_range(0, frame_height[0][0] - 1) + random_range(1, line_words[0][0] - 4);
      else
        target = line_words[0][0] * random_range(0, frame_height[0][0] - 1);
      while (mon_pos[port] < target + 1 && !mon_stopped[port])
        @(posedge fwd_clk[port]);
      repeat (offset < 0 ? 0 : offset) @(posedge tx_clk[port]);
      #(DRIVE_DELAY);
    end else begin
      target = source_accepted[0] + random_range(16, pix_count[0][0] - 4);
      wait_source_words(0, target);
      if (offset < 0)
        #(random_range(1, 999) * pix_period / 1000.0);
      else if (which == RST_CORE)
        repeat (offset) @(posedge clk_core);
      else
        repeat (offset) @(posedge clk_pix);
      #(DRIVE_DELAY);
    end
    loose_all();
    if (which >= RST_TX)
      note($sformatf("%s, after PHY word %0d of %0d", what, mon_pos[port] - 1, phy_count[0][0]));
    else
      note(what);
    if (which == RST_APB) begin
      pulse_apb_reset();
      write_frame_set(0, 0);
      watch_acceptance($realtime);
      ready_low = 1'b0;
      commit_frame_set(0, 0, 1'b0);
      check_no_early_acceptance(what);
    end else begin
      if (which >= RST_TX)
        start_reset_watch(port);
      pulse_reset(which);
      apb_expect(REG_ID, ID_VALUE, $sformatf("ID read in the first cycle after %s", reset_name(which)));
      if (which == RST_CORE) begin
        watch_acceptance($realtime);
        wait_send_done(status);
        check_no_early_acceptance(what);
      end
    end
    expect_abort(reset_error(which), what);
  endtask

  // a reset while the parameter send crosses into the core, outputs idle
  task automatic reset_in_commit(int which, int offset);
    string what;
    logic slverr;
    logic [31:0] status;
    what = $sformatf("%s %0d APB cycles into a parameter send", reset_name(which), offset);
    wait_quiet(100.0, 20000.0, what);
    note(what);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, slverr);
    repeat (offset) @(posedge pclk);
    #(apb_period / 4.0);
    if (which == RST_APB) begin
      pulse_apb_reset();
      write_frame_set(0, 0);
      ready_low = 1'b0;
      commit_frame_set(0, 0, 1'b0);
    end else begin
      pulse_reset(which);
      wait_send_done(status);
    end
    for (int p = 0; p < PORTS; p++)
      resync(p);
    feed_good_frame();
    wait_resync_frames(1, 30000.0, what);
    expect_errors('0, what);
  endtask

  // the repeated case of an error run, with its set committed
  task automatic use_case(string name);
    wait_quiet(100.0, 20000.0, name);
    load_case(0, name);
    write_frame_set(0, 0);
    commit_frame_set(0, 0, 1'b0);
  endtask

  // A transmit reset that meets a frame start. Ports 0 to 2 wait at the sof word of frame f, port
  // 3 is offered its own 300 ns later, and the transmit reset of one port is pulsed for three
  // tx_clk cycles delay_ns after that, around the cycle in which the start is decided. Either the
  // start waits for that port and f runs on all four with no flag, or f is aborted on all four with
  // ERROR[12+p]. Frame g follows on every port in both cases.
  task automatic tx_reset_meets_start(int port, real delay_ns);
    string what;
    int frames;
    logic [31:0] flag;
    logic [31:0] value;
    logic [31:0] status;
    what = $sformatf("rst_tx%0d_n %0.0f ns after the last sof word", port, delay_ns);
    flag = 32'h1 << (ERR_TX_RESET + port);
    wait_quiet(100.0, 20000.0, what);
    for (int p = 0; p < PORTS; p++) begin
      resync(p);
      if (p < PORTS - 1 && barriers_open[p] > 0)
        pass_barrier(p);
      if (p == PORTS - 1 && barriers_open[p] == 0)
        push_barrier(p);
      push_frame(p, 0, 0, FAULT_NONE, 0);
      push_frame(p, 0, 0, FAULT_NONE, 0);
      push_barrier(p);
    end
    #300.0;
    pass_barrier(PORTS - 1);
    wait (pix_valid[PORTS - 1] && pix_sof[PORTS - 1]);
    #(delay_ns);
    note(what);
    set_reset(RST_TX + port, 1'b0);
    #(3.0 * tx_period[port]);
    set_reset(RST_TX + port, 1'b1);

    wait_resync_frames(1, 8000.0, what);
    wait_quiet(300.0, 8000.0, what);
    frames = mon_since_resync[0];
    for (int p = 1; p < PORTS; p++)
      if (mon_since_resync[p] != frames)
        fail($sformatf("%s: ports sent %0d %0d %0d %0d frames", what, mon_since_resync[0], mon_since_resync[1],
                       mon_since_resync[2], mon_since_resync[3]));
    read_error(value);
    if (frames == 2 && value == 0)
      note($sformatf("%s: f waited for port %0d and ran on every port", what, port));
    else if (frames == 1 && value == flag)
      note($sformatf("%s: f aborted on every port", what));
    else
      fail($sformatf("%s: %0d frames with ERROR 0x%08h, expected f and g with no flag, or g alone with 0x%08h", what,
                     frames, value, flag));
    if (value != 0)
      clear_errors(value);
    apb_read(REG_STATUS, status);
    if (status[7:4] != 4'h0 || status[2:0] != 3'b110)
      fail($sformatf("%s: STATUS 0x%08h after frame g, expected idle ports and a valid set", what, status));
  endtask

  // For a waiting port and for the late one. At 4 ns the reset reaches the core before the start
  // is decided, so the start waits for the port. From 8 to 14 ns it reaches the core about when
  // the start is decided, so the start either waits or arrives after the port's link has gone
  // down. The sweep ends at the first failure, because a hung frame leaves nothing to test.
  task automatic tx_reset_meets_start_sweep();
    int delays [5];
    int ports [5];
    delays = '{4, 8, 11, 14, 12};
    ports = '{2, 2, 2, 2, 3};
    foreach (delays[i]) begin
      tx_reset_meets_start(ports[i], delays[i]);
      if (fail_count > 0)
        return;
    end
  endtask

  // A transmit or pixel reset in a frame, then a core reset delay_ns after it, both released
  // 25 ns after the core reset falls. The first reset's flag must be set in every case. ERROR[16]
  // must be set too while the first reset's abort cannot have reached the ports yet (below 5 ns).
  // Later it may or may not be, because the register file judges the ports' frame through
  // synchronizers that lag the core by up to three pclk cycles.
  task automatic core_reset_after(int which, real delay_ns);
    string what;
    string core_flag;
    logic [31:0] flag;
    logic [31:0] value;
    logic [31:0] status;
    what = $sformatf("rst_core_n %0.0f ns after %s in a frame", delay_ns, reset_name(which));
    flag = reset_error(which);
    wait_quiet(100.0, 20000.0, what);
    feed_good_frame();
    wait_source_words(0, source_accepted[0] + 60);

    // half a pclk period after an edge, so that each delay meets the flag's crossing into pclk
    // at the same point in every run
    @(posedge pclk);
    #(apb_period / 2.0 + DRIVE_DELAY);
    loose_all();
    note(what);
    set_reset(which, 1'b0);
    #(delay_ns);
    rst_core_n <= 1'b0;
    #25.0;
    set_reset(which, 1'b1);
    rst_core_n <= 1'b1;
    watch_acceptance($realtime);
    wait_send_done(status);
    check_no_early_acceptance(what);
    read_error(value);
    core_flag = "allowed";
    if (delay_ns < 5.0)
      core_flag = "too";
    if ((value & flag) == 0 || (value & ~(flag | 32'h1 << ERR_CORE_RESET)) != 0
        || (delay_ns < 5.0 && value[ERR_CORE_RESET] != 1'b1))
      fail($sformatf("%s: ERROR 0x%08h, expected 0x%08h, and bit %0d %s", what, value, flag, ERR_CORE_RESET,
                     core_flag));
    else
      note($sformatf("%s: ERROR 0x%08h", what, value));
    if (value != 0)
      clear_errors(value);
  endtask

  // The core reset comes within the transmit reset's synchronizer latency (1 ns), while the ports
  // are still in the frame as STATUS shows them (18 ns), while the flag crosses into pclk (26 and
  // 30 ns), and after it has arrived (36 ns).
  task automatic core_reset_after_sweep();
    real delays [5];
    delays = '{1.0, 18.0, 26.0, 30.0, 36.0};
    foreach (delays[i])
      core_reset_after(RST_TX, delays[i]);
    core_reset_after(RST_PIX, 1.0);
    recover("a frame after the core resets");
    expect_errors('0, "a frame after the core resets");
  endtask

  // A word withdrawn from a full FIFO, then a core or pixel reset delay_ns after the withdrawal,
  // at its minimum length. Only the overflow port is offered the start of a frame, a few words more
  // than its FIFO holds, so it keeps the sof at its head, the FIFO fills, and no frame runs.
  // ERROR[4+p] must be set however soon the reset follows, and no other flag, because the reset
  // finds no port in a frame. The port discards the words left after the reset.
  task automatic reset_after_overflow(int which, int port, real delay_ns);
    string what;
    int taken;
    logic held;
    logic [31:0] flag;
    logic [31:0] value;
    logic [31:0] status;
    what = $sformatf("%s %0.0f ns after a word withdrawn from the full FIFO of port %0d", reset_name(which), delay_ns,
                     port);
    flag = 32'h1 << (ERR_FIFO_OVERFLOW + port);
    wait_quiet(100.0, 20000.0, what);
    taken = source_accepted[port];
    if (barriers_open[port] > 0)
      pass_barrier(port);
    for (int i = 0; i < 72; i++)
      push_word(port, pix_mem[0][port][pix_base[0][0] + i]);
    push_barrier(port);
    held = 1'b0;
    for (int t = 0; t < 1000 && !held; t++) begin
      @(posedge clk_pix);
      held = pix_valid[port] && !pix_ready[port] && source_accepted[port] - taken >= 64;
    end
    if (!held) begin
      fail($sformatf("%s: FIFO never full, %0d words taken", what, source_accepted[port] - taken));
      return;
    end

    // The source drops pix_valid at the falling edge after it sees the refusal.
    withdraw_port = port;
    wait (withdraw_port < 0);
    @(negedge clk_pix);
    #(delay_ns);
    note(what);
    pulse_reset(which);
    if (which == RST_CORE)
      wait_send_done(status);
    wait_error_bits(flag, 1000.0, value);
    wait_quiet(100.0, 20000.0, what);
    read_error(value);
    if (value != flag)
      fail($sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, value, flag));
    else
      note($sformatf("%s: ERROR 0x%08h", what, value));
    if (value != 0)
      clear_errors(value);
  endtask

  // The loss reaches the toggle at the next rising edge of clk_pix, half a pixel cycle after the
  // withdrawal, and the scheduler two or three core cycles later, about 5 ns in all. The core
  // resets span that and a little more, and the pixel reset comes before the toggle moves.
  task automatic reset_after_overflow_sweep();
    real delays [5];
    delays = '{0.0, 2.0, 4.0, 6.0, 8.0};
    foreach (delays[i])
      reset_after_overflow(RST_CORE, i % PORTS, delays[i]);
    reset_after_overflow(RST_PIX, 1, 1.0);
    recover("a frame after the resets behind an overflow");
    expect_errors('0, "a frame after the resets behind an overflow");
  endtask

  // R8: commits near the end of a frame with the ports skewed. Every frame is
  // wholly of one set on all four ports, and it takes the new set once the
  // send has ended before its start.
  task automatic run_commit();
    int frames;
    int skew [PORTS];
    int reference;
    int target_frame;
    int lead;
    int end_word;
    int next;
    real last_ns;
    real offset;
    logic [31:0] value;

    // Two lines a frame hold more than the ports' skew and the sweep's 56
    // words on either side of a frame's end.
    load_case(0, "sweep8");
    load_case(1, "sweep12");
    if (case_frames[0] == 0 || case_frames[1] == 0)
      return;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < pix_count[0][0]; i++)
        if (pix_mem[0][p][i] != pix_mem[1][p][i]) begin
          fail("sweep8 and sweep12 differ in their pixels");
          return;
        end
    start_case(0);

    // skewed ports, frames back to back
    frames = 14;
    reference = 0;
    for (int p = 0; p < PORTS; p++) begin
      skew[p] = p == 0 ? 0 : random_range(0, 64);
      if (skew[p] > skew[reference])
        reference = p;
      push_barrier(p);
      for (int n = 0; n < frames; n++)
        push_frame(p, 0, 0, FAULT_NONE, 0);
      plan_frames(p, 2'b11, 0, frames);
    end
    $display("port skew in pixel words: %0d %0d %0d %0d", skew[0], skew[1], skew[2], skew[3]);
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          #(skew[port] * pix_period);
          pass_barrier(port);
        end
      join_none
    end

    // Commits from 200 core cycles before to 200 after the last pixel word of
    // frames 1, 3, 5, 7, 9 and 11 of the most delayed port. No frame starts
    // while a send is in flight, and only the registers in which the two sets
    // differ are written, so the next set is written well before its aim.
    next = 1;
    for (int c = 0; c < 6; c++) begin
      target_frame = 1 + 2 * c;
      end_word = (target_frame + 1) * pix_count[0][0];
      lead = c == 0 ? 50 : c == 1 ? -56 : c == 2 ? 6 : random_range(-50, 56);
      write_frame_set(next, 0);
      wait_source_words(reference, end_word - lead);
      commit_frame_set(next, 0, 1'b1);
      wait_source_words(reference, end_word);
      last_ns = source_accept_ns[reference][(end_word - 1) % ACCEPT_LOG];
      offset = (commit_start_ns[commits - 1] - last_ns) / core_period;
      $display("commit %0d of %s: %0.0f core cycles from the last pixel word of frame %0d", commits - 1,
               case_name[next], offset, target_frame);
      if (offset < -250.0 || offset > 250.0)
        fail($sformatf("commit %0d started %0.0f core cycles from the last pixel word of frame %0d, outside the sweep",
                       commits - 1, offset, target_frame));
      next = 1 - next;
    end
    wait_frames_done(frames, 60000.0, "commit sweep");
    read_error(value);
    if (value != 0)
      fail($sformatf("commit sweep: ERROR 0x%08h", value));
    check_commit_frames(frames);
  endtask

  // A frame must take a set whose commit started before its first PHY word,
  // and no older one than the last send that ended before its sof was taken
  // on every port.
  function automatic void check_commit_frames(int frames);
    int low;
    int high;
    real first_ns;
    real sof_ns;
    int choice;
    for (int p = 0; p < PORTS; p++)
      if (mon_done[p] < frames)
        frames = mon_done[p];
    for (int n = 0; n < frames && n < LOG_DEPTH; n++) begin
      choice = mon_choice[0][n];
      first_ns = mon_first_ns[0][n];
      sof_ns = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        if (mon_choice[p][n] != choice)
          fail($sformatf("frame %0d split across ports: cases %s %s %s %s", n, case_name[mon_choice[0][n]],
                         case_name[mon_choice[1][n]], case_name[mon_choice[2][n]], case_name[mon_choice[3][n]]));
        if (mon_first_ns[p][n] < first_ns)
          first_ns = mon_first_ns[p][n];
        if (source_sof_ns[p][n] > sof_ns)
          sof_ns = source_sof_ns[p][n];
      end
      low = 0;
      high = 0;
      for (int c = 0; c < commits; c++) begin
        if (commit_done_ns[c] <= sof_ns)
          low = c;
        if (commit_start_ns[c] <= first_ns)
          high = c;
      end
      if (choice != commit_case[low] && choice != commit_case[high])
        fail($sformatf("frame %0d coded with %s, while commits %0d to %0d allow %s or %s", n, case_name[choice], low,
                       high, case_name[commit_case[low]], case_name[commit_case[high]]));
      if (high - low > 1)
        fail($sformatf("frame %0d spans commits %0d to %0d, the sweep is too dense to judge", n, low, high));
      $display("frame %0d: %s (commits %0d to %0d possible)", n, case_name[choice], low, high);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin : watchdog
    wait (clocks_on);
    #(time_limit_ns);
    $display("WATCHDOG at %0.0f ns: frames done %0d %0d %0d %0d, pixel words taken %0d %0d %0d %0d", $realtime,
             mon_done[0], mon_done[1], mon_done[2], mon_done[3], source_accepted[0], source_accepted[1],
             source_accepted[2], source_accepted[3]);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    string cases [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // signoff appends the first clock's period, clk_core's
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    mirror = test_name == "blackside";
    if (rng_state == 0)
      rng_state = 1;
    clear_state();
    setup_clocks();
    setup_reset_lengths();
    case (test_name)
      "workload", "blackside": time_limit_ns = 60000.0;
      "resets", "markers", "commit", "stall": time_limit_ns = 150000.0;
      default: time_limit_ns = 40000.0;
    endcase
    $display("test %s seed %0d: clk_core %0.4f ns, clk_pix %0.4f ns, pclk %0.1f ns, tx_clk %0.4f %0.4f %0.4f %0.4f ns",
             test_name, seed, core_period, pix_period, apb_period, tx_period[0], tx_period[1], tx_period[2],
             tx_period[3]);
    clocks_on = 1'b1;

    case (test_name)
      "smoke": run_smoke();
      "rates": begin
        // the tall case first, so that the wider frames come after more than 16 released lines
        cases.push_back("tall");
        cases.push_back("bpp12");
        cases.push_back("fractional");
        cases.push_back("twoframes");
        run_cases(cases, 10);
      end
      "noise": begin
        cases.push_back("noise");
        cases.push_back("flat");
        cases.push_back("lowqp");
        cases.push_back("toprange");
        cases.push_back("range4");
        run_cases(cases, 5);
      end
      "dither": begin
        cases.push_back("dither");
        cases.push_back("blockpred");
        cases.push_back("edges");
        cases.push_back("cgdither");
        cases.push_back("comid");
        run_cases(cases, 5);
      end
      "highwater": begin
        cases.push_back("highwater");
        cases.push_back("gating");
        run_cases(cases, 0);
      end
      "blackside": begin
        cases.push_back("blackside");
        run_cases(cases, 0);
      end
      "workload": run_workload();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "commit": run_commit();
      "markers": run_markers();
      "resets": run_resets();
      default: fail({"unknown test ", test_name});
    endcase

    #100.0;
    for (int p = 0; p < PORTS; p++) begin
      if (mon_pos[p] != 0 && !mon_loose[p] && !mon_stopped[p])
        fail($sformatf("port %0d: run ended inside a frame, at word %0d", p, mon_pos[p]));
      if (mon_stopped[p])
        fail($sformatf("port %0d: comparison stopped at its first mismatch", p));
    end
    $display("test %s: %0d frames checked on port 0, %0d failures", test_name, mon_done[0], fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule


// PHY pins of one port, at the block or at a partition
module phy_pin_check #(
  parameter int RESET_EDGES = 2
) (
  input logic        tx_clk,
  input logic        rst_tx_n,
  input logic        rst_core_n,
  input logic [15:0] phy_data,
  input logic [1:0]  phy_ctrl,
  input logic        fwd_clk
);

  // idle under reset
  logic [RESET_EDGES-1:0] reset_seen = '0;

  always @(posedge tx_clk)
    reset_seen <= {reset_seen[RESET_EDGES-2:0], !rst_tx_n || !rst_core_n};

  always @(posedge fwd_clk)
    if (hasel_dsc_tb.monitor_on && reset_seen == '1 && {phy_ctrl, phy_data} != '0)
      hasel_dsc_tb.fail($sformatf("%m: PHY word %b_%04h while its transmit side is in reset", phy_ctrl, phy_data));

  // The output stage moves a pin only at the rising edge of tx_clk. Timing
  // cuts its falling-edge arcs, and this check stands behind that.
  always @(phy_data or phy_ctrl)
    if (hasel_dsc_tb.monitor_on && !tx_clk)
      hasel_dsc_tb.fail($sformatf("%m: PHY pins changed while tx_clk is low"));

  // The PHY window is timed as a same-edge check (a multicycle of 0 for setup
  // and -1 for hold), which holds only if every pin leaves on the tx_clk edge
  // that makes the falling edge of fwd_clk. A move is checked at the next
  // rising edge of fwd_clk, because within one time step the two events come
  // in either order.
  realtime fwd_fall_ns = -1.0;
  realtime pin_move_ns = -1.0;
  realtime move_check_ns = 0.0;

  always @(negedge fwd_clk)
    fwd_fall_ns = $realtime;

  // A plain level-sensitive block that calls no task is run by Verilator
  // only when the signals it reads change, so the move is noted in a
  // process of its own.
  initial forever begin
    @(phy_data or phy_ctrl);
    pin_move_ns = $realtime;
  end

  always @(posedge fwd_clk) begin
    if (hasel_dsc_tb.monitor_on && pin_move_ns >= move_check_ns && pin_move_ns != fwd_fall_ns)
      hasel_dsc_tb.fail($sformatf("%m: PHY pins moved at %0.3f ns, apart from the falling edge of fwd_clk at %0.3f ns",
                                  pin_move_ns, fwd_fall_ns));
    move_check_ns = $realtime;
  end

endmodule
