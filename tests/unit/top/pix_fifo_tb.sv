// Input FIFO: random stalls on both sides, resets of either side, withdrawn words
`timescale 1ps / 1ps
module pix_fifo_tb;

  localparam int CORE_PERIOD = 1111;
  localparam int PIX_PERIOD = 3922;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_pix_pin_n = 1'b0;
  logic rst_fifo_pix_n;
  logic rst_fifo_core_n;
  logic accept = 1'b0;
  logic accept_core = 1'b0;

  logic [59:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic        in_valid;
  logic [61:0] in_data;
  logic        in_ready = 1'b0;
  logic        overflow;

  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int overflows_seen = 0;
  int withdrawals = 0;
  int sequence_number = 0;
  logic [61:0] expected [$];

  // source and sink behaviour, changed by the test phases
  int  source_rate = 80;
  int  sink_rate = 50;
  bit  withdraw_mode = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PIX_PERIOD / 2) clk_pix = ~clk_pix;

  reset_sync u_rst_pix (
    .clk        (clk_pix),
    .rst_n      (rst_pix_pin_n & rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_fifo_pix_n)
  );

  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_pix_pin_n & rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_fifo_core_n)
  );

  always_ff @(posedge clk_core) begin
    accept_core <= accept;
  end

  pix_fifo dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_fifo_pix_n),
    .pix_accept (accept_core),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_fifo_core_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .error_rst_pix_n  (rst_fifo_pix_n),
    .error_rst_core_n (rst_fifo_core_n),
    .overflow   (overflow)
  );

  function automatic logic [61:0] word_of(input int n);
    logic [29:0] a;
    logic [29:0] b;
    a = 30'(n);
    b = 30'(n) ^ 30'h2A5_5A5A;
    return {n[4], n[3], b, a};
  endfunction

  // source: holds a word until it is taken, except in withdraw mode
  always @(posedge clk_pix) begin
    if (rst_fifo_pix_n && pix_valid && pix_ready) begin
      expected.push_back({pix_sol, pix_sof, pix_data});
      pushed++;
      sequence_number++;
    end
    if (pix_valid && !pix_ready && withdraw_mode && rst_fifo_pix_n && ($urandom_range(0, 99) < 50)) begin
      withdrawals++;
      pix_valid <= 1'b0;
    end else if (!pix_valid || (pix_ready && rst_fifo_pix_n)) begin
      pix_valid <= $urandom_range(0, 99) < source_rate;
    end
    {pix_sol, pix_sof, pix_data} <= word_of(sequence_number);
  end

  // ready must be low from the moment either reset pin is asserted
  always @(posedge clk_pix or negedge rst_pix_pin_n or negedge rst_core_pin_n) begin
    #1;
    if ((!rst_pix_pin_n || !rst_core_pin_n || !rst_fifo_pix_n) && pix_ready) begin
      $display("ERROR: pix_ready high during reset at %0t", $time);
      errors++;
    end
  end

  // sink with random stalls and an in-order check
  always @(posedge clk_core) begin
    if (rst_fifo_core_n && in_valid && in_ready) begin
      popped++;
      if (expected.size() == 0) begin
        $display("ERROR: pop of 0x%016h with nothing expected at %0t", in_data, $time);
        errors++;
      end else begin
        if (in_data !== expected[0]) begin
          $display("ERROR: popped 0x%016h, expected 0x%016h at %0t", in_data, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    in_ready <= $urandom_range(0, 99) < sink_rate;
  end

  // a reset on either side drops every word not yet popped
  always @(posedge clk_core) begin
    if (!rst_fifo_core_n) begin
      expected.delete();
    end
  end

  always @(posedge clk_core) begin
    if (overflow) begin
      overflows_seen++;
    end
  end

  task automatic pulse_reset(input int side, input int length_ps);
    if (side == 2) begin
      rst_pix_pin_n = 1'b0;
      rst_core_pin_n = 1'b0;
      #(length_ps);
      rst_pix_pin_n = 1'b1;
      rst_core_pin_n = 1'b1;
    end else if (side == 1) begin
      rst_pix_pin_n = 1'b0;
      #(length_ps);
      rst_pix_pin_n = 1'b1;
    end else begin
      rst_core_pin_n = 1'b0;
      #(length_ps);
      rst_core_pin_n = 1'b1;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(10 * PIX_PERIOD);
    rst_core_pin_n = 1'b1;
    rst_pix_pin_n = 1'b1;
    #(10 * PIX_PERIOD);

    // closed until accepted
    if (pix_ready) begin
      $display("ERROR: pix_ready high before accept");
      errors++;
    end
    accept = 1'b1;

    // random traffic at several rates
    for (int phase = 0; phase < 6; phase++) begin
      source_rate = (phase % 3 == 0) ? 100 : 60;
      sink_rate = (phase % 2 == 0) ? 30 : 95;
      #(800 * PIX_PERIOD);
    end

    // Resets of either side and of both at random moments, at the minimum
    // length of two pixel clocks and longer.
    for (int r = 0; r < 60; r++) begin
      #($urandom_range(20, 400) * CORE_PERIOD + $urandom_range(0, CORE_PERIOD));
      pulse_reset(r % 3, (r % 4 < 2) ? 2 * PIX_PERIOD : 2 * PIX_PERIOD + $urandom_range(1, 40) * CORE_PERIOD);
    end
    #(400 * PIX_PERIOD);

    // accept withdrawn: ready must fall
    accept = 1'b0;
    #(6 * PIX_PERIOD);
    for (int c = 0; c < 100; c++) begin
      @(posedge clk_pix);
      if (pix_ready) begin
        $display("ERROR: pix_ready high while not accepted");
        errors++;
      end
    end
    accept = 1'b1;
    #(50 * PIX_PERIOD);

    // fill the FIFO; words held by the source are no overflow
    sink_rate = 0;
    source_rate = 100;
    overflows_seen = 0;
    #(200 * PIX_PERIOD);
    if (overflows_seen != 0) begin
      $display("ERROR: %0d overflows reported for held words", overflows_seen);
      errors++;
    end

    // withdraw refused words
    withdrawals = 0;
    overflows_seen = 0;
    withdraw_mode = 1'b1;
    #(400 * PIX_PERIOD);
    withdraw_mode = 1'b0;
    #(20 * PIX_PERIOD);
    if (withdrawals == 0 || overflows_seen != withdrawals) begin
      $display("ERROR: %0d withdrawn words, %0d overflows reported", withdrawals, overflows_seen);
      errors++;
    end
    sink_rate = 70;
    #(400 * PIX_PERIOD);

    // drain
    source_rate = 0;
    sink_rate = 100;
    #(200 * PIX_PERIOD);
    if (expected.size() != 0) begin
      $display("ERROR: %0d words left behind", expected.size());
      errors++;
    end

    $display("pushed %0d popped %0d overflows %0d", pushed, popped, overflows_seen);
    if (errors == 0 && popped > 3000) begin
      $display("PASS pix_fifo_tb");
    end else begin
      $display("FAIL pix_fifo_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
