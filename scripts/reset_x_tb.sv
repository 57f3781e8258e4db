// Four-state reset check of the top: every reset held for its minimum length, then no control output X or Z
`timescale 1ns/1ps

module reset_x_tb;

  // minimum reset lengths (ns) and the time the outputs are watched after the last release
  parameter real CORE_RESET = 20.0;
  parameter real PIX_RESET = 7.84;
  parameter real TX_RESET = 7.41;
  parameter real APB_RESET = 20.0;
  parameter real WATCH = 2000.0;

  logic clk_core = 0, clk_pix = 0, pclk = 0;
  logic [3:0] tx_clk = 0;
  logic rst_core_n = 0, rst_pix_n = 0, rst_apb_n = 0;
  logic [3:0] rst_tx_n = 0;

  wire  [3:0]  pix_ready;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;
  wire  [15:0] phy_data [4];
  wire  [1:0]  phy_ctrl [4];
  wire  [3:0]  fwd_clk;
  wire  [103:0] scan_out;

  // free-running clocks, the transmit clocks in their own phases
  always #0.5555 clk_core = !clk_core;
  always #1.961 clk_pix = !clk_pix;
  always #5.0 pclk = !pclk;
  for (genvar p = 0; p < 4; p++) begin : g_tx
    initial begin
      #(0.3 * p);
      forever #1.2345 tx_clk[p] = !tx_clk[p];
    end
  end

  hasel_dsc dut (
    .clk_core, .rst_core_n, .clk_pix, .rst_pix_n, .pclk, .rst_apb_n,
    .tx_clk0(tx_clk[0]), .rst_tx0_n(rst_tx_n[0]), .tx_clk1(tx_clk[1]), .rst_tx1_n(rst_tx_n[1]),
    .tx_clk2(tx_clk[2]), .rst_tx2_n(rst_tx_n[2]), .tx_clk3(tx_clk[3]), .rst_tx3_n(rst_tx_n[3]),
    .pix0_data('0), .pix0_sof(1'b0), .pix0_sol(1'b0), .pix0_valid(1'b0), .pix0_ready(pix_ready[0]),
    .pix1_data('0), .pix1_sof(1'b0), .pix1_sol(1'b0), .pix1_valid(1'b0), .pix1_ready(pix_ready[1]),
    .pix2_data('0), .pix2_sof(1'b0), .pix2_sol(1'b0), .pix2_valid(1'b0), .pix2_ready(pix_ready[2]),
    .pix3_data('0), .pix3_sof(1'b0), .pix3_sol(1'b0), .pix3_valid(1'b0), .pix3_ready(pix_ready[3]),
    .apb_paddr('0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata('0),
    .apb_prdata, .apb_pready, .apb_pslverr,
    .phy0_data(phy_data[0]), .phy0_ctrl(phy_ctrl[0]), .fwd_clk0(fwd_clk[0]),
    .phy1_data(phy_data[1]), .phy1_ctrl(phy_ctrl[1]), .fwd_clk1(fwd_clk[1]),
    .phy2_data(phy_data[2]), .phy2_ctrl(phy_ctrl[2]), .fwd_clk2(fwd_clk[2]),
    .phy3_data(phy_data[3]), .phy3_ctrl(phy_ctrl[3]), .fwd_clk3(fwd_clk[3]),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out
  );

  // watched outputs: the top's control pins and each partition's handshake pins
  localparam int WATCHED = 14 + 4 * 7;
  logic [7:0] watched [WATCHED];
  string name [WATCHED];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      watched[p] = {7'b0, pix_ready[p]};
      watched[4 + p] = {6'b0, phy_ctrl[p]};
      watched[10 + p] = {7'b0, fwd_clk[p]};
    end
    watched[8] = {7'b0, apb_pready};
    watched[9] = {7'b0, apb_pslverr};
    watched[14] = {7'b0, dut.u_port0.in_ready};
    watched[15] = {7'b0, dut.u_port0.lb_rd_valid};
    watched[16] = {7'b0, dut.u_port0.lb_wr_valid};
    watched[17] = {6'b0, dut.u_port0.cs_mark};
    watched[18] = {7'b0, dut.u_port0.cs_sof_ready};
    watched[19] = {4'b0, dut.u_port0.cs_err};
    watched[20] = {7'b0, dut.u_port0.cs_busy};
    watched[21] = {7'b0, dut.u_port1.in_ready};
    watched[22] = {7'b0, dut.u_port1.lb_rd_valid};
    watched[23] = {7'b0, dut.u_port1.lb_wr_valid};
    watched[24] = {6'b0, dut.u_port1.cs_mark};
    watched[25] = {7'b0, dut.u_port1.cs_sof_ready};
    watched[26] = {4'b0, dut.u_port1.cs_err};
    watched[27] = {7'b0, dut.u_port1.cs_busy};
    watched[28] = {7'b0, dut.u_port2.in_ready};
    watched[29] = {7'b0, dut.u_port2.lb_rd_valid};
    watched[30] = {7'b0, dut.u_port2.lb_wr_valid};
    watched[31] = {6'b0, dut.u_port2.cs_mark};
    watched[32] = {7'b0, dut.u_port2.cs_sof_ready};
    watched[33] = {4'b0, dut.u_port2.cs_err};
    watched[34] = {7'b0, dut.u_port2.cs_busy};
    watched[35] = {7'b0, dut.u_port3.in_ready};
    watched[36] = {7'b0, dut.u_port3.lb_rd_valid};
    watched[37] = {7'b0, dut.u_port3.lb_wr_valid};
    watched[38] = {6'b0, dut.u_port3.cs_mark};
    watched[39] = {7'b0, dut.u_port3.cs_sof_ready};
    watched[40] = {4'b0, dut.u_port3.cs_err};
    watched[41] = {7'b0, dut.u_port3.cs_busy};
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      name[p] = $sformatf("pix%0d_ready", p);
      name[4 + p] = $sformatf("phy%0d_ctrl", p);
      name[10 + p] = $sformatf("fwd_clk%0d", p);
    end
    name[8] = "apb_pready";
    name[9] = "apb_pslverr";
    for (int p = 0; p < 4; p++) begin
      name[14 + 7 * p] = $sformatf("u_port%0d/in_ready", p);
      name[15 + 7 * p] = $sformatf("u_port%0d/lb_rd_valid", p);
      name[16 + 7 * p] = $sformatf("u_port%0d/lb_wr_valid", p);
      name[17 + 7 * p] = $sformatf("u_port%0d/cs_mark", p);
      name[18 + 7 * p] = $sformatf("u_port%0d/cs_sof_ready", p);
      name[19 + 7 * p] = $sformatf("u_port%0d/cs_err", p);
      name[20 + 7 * p] = $sformatf("u_port%0d/cs_busy", p);
    end
  end

  // resets asserted at time zero with the clocks running, each released after its minimum length
  real last_release;
  initial begin
    last_release = CORE_RESET;
    if (PIX_RESET > last_release) last_release = PIX_RESET;
    if (TX_RESET > last_release) last_release = TX_RESET;
    if (APB_RESET > last_release) last_release = APB_RESET;
  end
  initial begin #(PIX_RESET) rst_pix_n = 1; end
  initial begin #(TX_RESET) rst_tx_n = '1; end
  initial begin #(CORE_RESET) rst_core_n = 1; end
  initial begin #(APB_RESET) rst_apb_n = 1; end

  // every output sampled at both edges of every clock from the last release on
  real first_known [WATCHED];
  real last_unknown [WATCHED];
  int unknown_samples [WATCHED];
  int samples;
  bit watching;

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      first_known[i] = -1.0;
      last_unknown[i] = -1.0;
      unknown_samples[i] = 0;
    end
    samples = 0;
    watching = 0;
  end

  task automatic sample;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        last_unknown[i] = $realtime;
        if (watching) unknown_samples[i]++;
      end else if (first_known[i] < 0) begin
        first_known[i] = $realtime;
      end
    end
    if (watching) samples++;
  endtask

  always @(clk_core or clk_pix or pclk or tx_clk) #0.1 sample();

  initial begin
    #(last_release) watching = 1;
    #(WATCH);
    for (int i = 0; i < WATCHED; i++) begin
      $display("RESET_X %-24s %s first_known_ns %0.3f last_unknown_ns %0.3f unknown_samples %0d",
               name[i], unknown_samples[i] == 0 ? "PASS" : "FAIL", first_known[i], last_unknown[i],
               unknown_samples[i]);
    end
    $display("RESET_X samples %0d from %0.3f ns to %0.3f ns", samples, last_release, $realtime);
    $display("RESET_X DONE");
    $finish;
  end

endmodule
