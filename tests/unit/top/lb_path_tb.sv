// Line-buffer path as at the top: port-side spine stage, mid-spine stage, lb_ctrl.
// Checks the read latency at the port pins and the order of reads and writes of one word.
`timescale 1ps / 1ps
module lb_path_tb;

  localparam int PERIOD = 1111;
  localparam int LATENCY = dsc_pkg::LB_READ_LATENCY;
  localparam int WIDTH = 960;
  // reads this many cycles or more after a word's last write see the new word
  localparam int SETTLE = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        rd_valid = 1'b0;
  logic        rd_slice = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        wr_valid = 1'b0;
  logic        wr_slice = 1'b0;
  logic [9:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;

  logic        mid_rd_valid;
  logic        mid_rd_slice;
  logic [9:0]  mid_rd_addr;
  logic [31:0] mid_rd_data;
  logic        mid_wr_valid;
  logic        mid_wr_slice;
  logic [9:0]  mid_wr_addr;
  logic [31:0] mid_wr_data;
  logic        lb_rd_valid;
  logic        lb_rd_slice;
  logic [9:0]  lb_rd_addr;
  logic [31:0] lb_rd_data;
  logic        lb_wr_valid;
  logic        lb_wr_slice;
  logic [9:0]  lb_wr_addr;
  logic [31:0] lb_wr_data;

  always #(PERIOD / 2) clk = ~clk;

  lb_spine u_spine_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rd_valid (rd_valid),
    .port_rd_slice (rd_slice),
    .port_rd_addr  (rd_addr),
    .port_wr_valid (wr_valid),
    .port_wr_slice (wr_slice),
    .port_wr_addr  (wr_addr),
    .port_wr_data  (wr_data),
    .lb_rd_valid   (mid_rd_valid),
    .lb_rd_slice   (mid_rd_slice),
    .lb_rd_addr    (mid_rd_addr),
    .lb_wr_valid   (mid_wr_valid),
    .lb_wr_slice   (mid_wr_slice),
    .lb_wr_addr    (mid_wr_addr),
    .lb_wr_data    (mid_wr_data),
    .lb_rd_data    (mid_rd_data),
    .port_rd_data  (rd_data)
  );

  lb_spine u_spine_mid (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rd_valid (mid_rd_valid),
    .port_rd_slice (mid_rd_slice),
    .port_rd_addr  (mid_rd_addr),
    .port_wr_valid (mid_wr_valid),
    .port_wr_slice (mid_wr_slice),
    .port_wr_addr  (mid_wr_addr),
    .port_wr_data  (mid_wr_data),
    .lb_rd_valid   (lb_rd_valid),
    .lb_rd_slice   (lb_rd_slice),
    .lb_rd_addr    (lb_rd_addr),
    .lb_wr_valid   (lb_wr_valid),
    .lb_wr_slice   (lb_wr_slice),
    .lb_wr_addr    (lb_wr_addr),
    .lb_wr_data    (lb_wr_data),
    .lb_rd_data    (lb_rd_data),
    .port_rd_data  (mid_rd_data)
  );

  lb_ctrl dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .rd_valid (lb_rd_valid),
    .rd_slice (lb_rd_slice),
    .rd_addr  (lb_rd_addr),
    .wr_valid (lb_wr_valid),
    .wr_slice (lb_wr_slice),
    .wr_addr  (lb_wr_addr),
    .wr_data  (lb_wr_data),
    .rd_data  (lb_rd_data)
  );

  // reference: pixels of complete words, the cycle each word was completed, and whether it was ever written
  logic [31:0] committed [2][WIDTH];
  logic [31:0] staged [2][4];
  int          completed_cycle [2][WIDTH/4];
  bit          word_written [2][WIDTH/4];
  int          write_cursor [2];

  // reads in flight: cycle, expected pixel, whether the pixel is known
  int          flight_cycle [$];
  logic [31:0] flight_pixel [$];
  bit          flight_known [$];

  int cycle = 0;
  int errors = 0;
  int reads_checked = 0;
  int same_word_hazards = 0;
  bit rd_last = 1'b0;
  bit rd_before = 1'b0;
  bit wr_last = 1'b0;
  bit wr_before = 1'b0;
  int pattern = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check the read issued LATENCY cycles before the cycle that just ended
  always @(posedge clk) begin
    if (flight_cycle.size() > 0 && flight_cycle[0] == cycle - LATENCY) begin
      if (flight_known[0] && rd_data !== flight_pixel[0]) begin
        $display("ERROR: read of cycle %0d returned 0x%08h, expected 0x%08h", flight_cycle[0], rd_data, flight_pixel[0]);
        errors++;
      end
      if (flight_known[0]) begin
        reads_checked++;
      end
      void'(flight_cycle.pop_front());
      void'(flight_pixel.pop_front());
      void'(flight_known.pop_front());
    end
  end

  // requests, at most two cycles in three in each direction, like the port
  always @(posedge clk) begin
    bit do_read;
    bit do_write;
    int s;
    int x;
    int w;
    int lane;
    int read_slice;
    int read_word;
    logic [31:0] value;

    do_read = rst_n && !(rd_last && rd_before) && ($urandom_range(0, 99) < (pattern == 0 ? 90 : 60));
    do_write = rst_n && !(wr_last && wr_before) && ($urandom_range(0, 99) < (pattern == 0 ? 90 : 50));
    rd_before = rd_last;
    rd_last = do_read;
    wr_before = wr_last;
    wr_last = do_write;

    // the read takes the reference before this cycle's write
    rd_valid <= do_read;
    if (do_read) begin
      s = $urandom_range(0, 1);
      if (pattern == 1) begin
        // same word as the write cursor of that slice, to meet the write of the same word
        x = (write_cursor[s] / 4) * 4 + $urandom_range(0, 3);
      end else begin
        x = $urandom_range(0, WIDTH - 1);
      end
      w = x / 4;
      read_slice = s;
      read_word = w;
      rd_slice <= 1'(s);
      rd_addr <= 10'(x);
      flight_cycle.push_back(cycle + 1);
      flight_pixel.push_back(committed[s][x]);
      // A word completed one to SETTLE - 1 cycles ago may or may not be in the macro yet.
      flight_known.push_back(word_written[s][w] && !((cycle + 1) - completed_cycle[s][w] < SETTLE && (cycle + 1) - completed_cycle[s][w] > 0));
    end

    wr_valid <= do_write;
    if (do_write) begin
      s = $urandom_range(0, 1);
      x = write_cursor[s];
      lane = x % 4;
      value = $urandom();
      wr_slice <= 1'(s);
      wr_addr <= 10'(x);
      wr_data <= value;
      staged[s][lane] = value;
      if (lane == 3) begin
        for (int k = 0; k < 4; k++) begin
          committed[s][x - 3 + k] = staged[s][k];
        end
        completed_cycle[s][x / 4] = cycle + 1;
        word_written[s][x / 4] = 1'b1;
        if (do_read && read_slice == s && read_word == x / 4) begin
          same_word_hazards++;
        end
      end
      write_cursor[s] = (x + 1) % WIDTH;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int s = 0; s < 2; s++) begin
      write_cursor[s] = 0;
      for (int w = 0; w < WIDTH / 4; w++) begin
        word_written[s][w] = 1'b0;
        completed_cycle[s][w] = -100;
      end
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    pattern = 0;
    repeat (20000) @(posedge clk);
    pattern = 1;
    repeat (20000) @(posedge clk);
    pattern = 0;
    repeat (20) @(posedge clk);

    $display("reads checked %0d, read and write of one word in one cycle %0d", reads_checked, same_word_hazards);
    if (errors == 0 && reads_checked > 10000 && same_word_hazards > 20) begin
      $display("PASS lb_path_tb");
    end else begin
      $display("FAIL lb_path_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
