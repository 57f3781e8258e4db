// Port engine testbench: the model's pixel words in, its PHY words out
`timescale 1ns/1ps
module port_tb;
  import dsc_pkg::*;

  localparam int MAX_WORDS = 65536;

  // plusargs
  string case_name;
  string vectors;
  int    port;
  int    stall_percent;
  int    tx_stop_ns;
  int    repeats;
  string fault;
  int    fault_pixel;
  int    fault_phy;

  // clocks and resets
  logic clk_core = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_clock_on = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_core_sync_n;

  always #0.5555 clk_core = ~clk_core;
  always #1.2345 tx_clk = tx_clock_on ? ~tx_clk : 1'b0;

  // vectors
  logic [157:0] records [MAX_WORDS];
  logic [63:0]  pixels [MAX_WORDS];
  logic [17:0]  phy_expected [MAX_WORDS];
  logic [31:0]  regs [1024];
  logic [31:0]  case_values [32];
  int pixel_words;
  int phy_words;
  int frames;
  int frame_writes [4];
  int frame_phy_words [4];
  int frame_records [4];
  int frame_chunk_size [4];
  int frame_pixel_words [4];
  int restart_frame = 1;

  // the frame that comes out after a fault: the first one whose sof word was not yet taken
  function automatic int restart_frame_for(input int taken);
    int first;
    first = 0;
    for (int f = 0; f < frames; f++) begin
      if (first >= taken) begin
        return f;
      end
      first += frame_pixel_words[f];
    end
    return frames;
  endfunction

  function automatic int records_before(input int frame);
    int count;
    count = 0;
    for (int f = 0; f < frame; f++) begin
      count += frame_records[f];
    end
    return count;
  endfunction

  function automatic int phy_words_before(input int frame);
    int count;
    count = 0;
    for (int f = 0; f < frame; f++) begin
      count += frame_phy_words[f];
    end
    return count;
  endfunction

  // partition pins
  logic        cfg_wr_valid = 1'b0;
  logic [5:0]  cfg_wr_addr = '0;
  logic [31:0] cfg_wr_data = '0;
  logic        sof_go = 1'b0;
  logic        abort = 1'b0;
  logic        frame_start = 1'b0;
  logic        release_line = 1'b0;
  logic        in_valid;
  logic [61:0] in_data;
  logic        in_ready;
  logic        lb_rd_valid;
  logic        lb_rd_slice;
  logic [9:0]  lb_rd_addr;
  logic [31:0] lb_rd_data;
  logic        lb_wr_valid;
  logic        lb_wr_slice;
  logic [9:0]  lb_wr_addr;
  logic [31:0] lb_wr_data;
  logic [1:0]  mark;
  logic        sof_ready;
  logic [3:0]  cs_err;
  logic        busy;
  logic [15:0] phy_data;
  logic [1:0]  phy_ctrl;
  logic        fwd_clk;
  logic [8:0]  scan_out;
  logic        marker_error;
  logic        stream_error;
  logic        tx_reset_error;

  assign marker_error = cs_err[0];
  assign stream_error = cs_err[1];
  assign tx_reset_error = cs_err[2];
  assign rst_core_sync_n = dut.core_rst_n;

  port_engine dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tx_clk       (tx_clk),
    .rst_tx_n     (rst_tx_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .lb_rd_valid  (lb_rd_valid),
    .lb_rd_slice  (lb_rd_slice),
    .lb_rd_addr   (lb_rd_addr),
    .lb_rd_data   (lb_rd_data),
    .lb_wr_valid  (lb_wr_valid),
    .lb_wr_slice  (lb_wr_slice),
    .lb_wr_addr   (lb_wr_addr),
    .lb_wr_data   (lb_wr_data),
    .cs_mark      (mark),
    .cs_release   (release_line),
    .cs_sof_ready (sof_ready),
    .cs_sof_go    (sof_go),
    .cs_abort     (abort),
    .cs_err       (cs_err),
    .cs_busy      (busy),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .phy_data     (phy_data),
    .phy_ctrl     (phy_ctrl),
    .fwd_clk      (fwd_clk),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // line buffers, read data LB_READ_LATENCY cycles after the request at the pins
  logic [31:0] line_memory [2][1024];
  logic [31:0] read_pipe [LB_READ_LATENCY];

  always @(posedge clk_core) begin
    if (lb_wr_valid) begin
      line_memory[lb_wr_slice][lb_wr_addr] <= lb_wr_data;
    end
    read_pipe[0] <= lb_rd_valid ? line_memory[lb_rd_slice][lb_rd_addr] : 32'hx;
    for (int i = 1; i < LB_READ_LATENCY; i++) begin
      read_pipe[i] <= read_pipe[i-1];
    end
  end

  assign lb_rd_data = read_pipe[LB_READ_LATENCY-1];

  // pixel FIFO head, with optional gaps
  int pixel_index = 0;
  logic gap = 1'b0;

  assign in_valid = (pixel_index < pixel_words) && !gap;
  assign in_data = pixels[pixel_index][61:0];

  // a word once offered stays at the head until it is popped
  realtime first_pop_ns = 0;
  realtime last_pop_ns = 0;

  always @(posedge clk_core) begin
    if (in_valid && in_ready) begin
      if (pixel_index == 0) begin
        first_pop_ns = $realtime;
      end
      last_pop_ns = $realtime;
      pixel_index <= pixel_index + 1;
      gap <= ($urandom_range(99) < stall_percent);
    end else if (gap) begin
      gap <= ($urandom_range(99) < stall_percent);
    end
  end

  logic restart_armed = 1'b0;

  // group records of the coding loop against the model's, per slice in coding order
  int record_count [2];
  int record_errors = 0;
  logic [157:0] record_seen;

  always @(posedge clk_core) begin
    if (!rst_core_sync_n || dut.abort_q) begin
      if (restart_armed) begin
        restart_frame = restart_frame_for(pixel_index + int'(in_valid && in_ready));
      end
      record_count[0] = restart_armed ? records_before(restart_frame) / 2 : 0;
      record_count[1] = restart_armed ? records_before(restart_frame) / 2 : 0;
    end else if (dut.grp_valid) begin
      record_seen = {dut.grp_slice, dut.grp_sg_first, dut.grp_flat, dut.grp_ich, dut.grp_bp, dut.grp_bp_allowed,
                     dut.grp_pad, dut.grp_last,
                     dut.grp_ich ? dut.grp_idx : 15'h0, dut.grp_ps, dut.grp_cs, dut.grp_n,
                     dut.grp_ich ? 99'h0 : dut.grp_q};
      if (record_seen !== (records[2*record_count[dut.grp_slice] + int'(dut.grp_slice)] & ~(dut.grp_ich ? {59'h0, 99'h7_ffff_ffff_ffff_ffff_ffff_ffff} : {8'h0, 15'h7fff, 135'h0}))) begin
        if (record_errors < 10) begin
          $display("record mismatch slice %0d group %0d: got %039x expected %039x", dut.grp_slice,
                   record_count[dut.grp_slice], record_seen, records[2*record_count[dut.grp_slice] + int'(dut.grp_slice)]);
        end
        record_errors++;
      end
      record_count[dut.grp_slice]++;
    end
  end

  // chunk scheduler of one port, aborting the frame on a transmit reset
  int marks [2];
  int released = 0;
  int frames_started = 0;
  logic abort_request = 1'b0;

  always @(posedge clk_core) begin
    release_line <= 1'b0;
    sof_go <= 1'b0;
    abort <= abort_request || tx_reset_error || (stream_error && fault == "long");
    frame_start <= sof_go;
    if (abort) begin
      marks[0] = 0;
      marks[1] = 0;
      released <= 0;
    end
    for (int s = 0; s < 2; s++) begin
      if (mark[s]) begin
        marks[s] = marks[s] + 1;
      end
    end
    if (marks[0] > released && marks[1] > released && !release_line) begin
      release_line <= 1'b1;
      released <= released + 1;
    end
    if (sof_ready && !sof_go && !frame_start && !abort) begin
      sof_go <= 1'b1;
      frames_started <= frames_started + 1;
      marks[0] = 0;
      marks[1] = 0;
      released <= 0;
    end
  end

  // PHY words, sampled where the PHY samples them
  int received = 0;
  int errors = 0;
  logic long_seen = 1'b0;
  logic tx_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (tx_reset_error) begin
      tx_reset_seen <= 1'b1;
    end
  end

  logic ignore_phy = 1'b0;

  always @(posedge fwd_clk) begin
    if (ignore_phy) begin
    end else if (phy_ctrl != 2'b00) begin
      if (received >= phy_words) begin
        $display("BENCH FAIL extra PHY word %05x", {phy_ctrl, phy_data});
        errors++;
      end else if ({phy_ctrl, phy_data} !== phy_expected[received]) begin
        if (errors < 10) begin
          $display("mismatch at PHY word %0d: got %05x expected %05x", received, {phy_ctrl, phy_data},
                   phy_expected[received]);
        end
        errors++;
      end
      received++;
    end else if (phy_data != 16'h0000) begin
      $display("idle word with data %04x", phy_data);
      errors++;
    end
  end

  // error flags rise only where a run provokes them
  always @(posedge clk_core) begin
    if (rst_core_sync_n && (marker_error || (stream_error && fault != "long") || (tx_reset_error && fault != "tx_reset"))) begin
      $display("error flag: marker %0d stream %0d tx reset %0d", marker_error, stream_error, tx_reset_error);
      errors++;
    end
  end

  task automatic write_config(input int frame);
    int first;
    first = 0;
    for (int f = 0; f < frame; f++) begin
      first += frame_writes[f];
    end
    for (int i = first; i < first + frame_writes[frame]; i++) begin
      @(posedge clk_core);
      cfg_wr_valid <= (regs[2*i] >= 32'h100) && (regs[2*i] < 32'h200);
      cfg_wr_addr <= 6'((regs[2*i] - 32'h100) >> 2);
      cfg_wr_data <= regs[2*i+1];
    end
    @(posedge clk_core);
    cfg_wr_valid <= 1'b1;
    cfg_wr_addr <= 6'(CFG_CHUNK_SIZE);
    // a chunk size too small for frame 0's stream makes it too long for its budget
    cfg_wr_data <= (fault == "long" && frame == 0) ? 32'(frame_chunk_size[frame] / 2) : 32'(frame_chunk_size[frame]);
    @(posedge clk_core);
    cfg_wr_addr <= 6'(CFG_WORDS - 1);
    cfg_wr_data <= '0;
    @(posedge clk_core);
    cfg_wr_valid <= 1'b0;
  endtask

  // after a fault, what was sent of the frames in flight is dropped and the next frame must
  // come out exact
  task automatic restart_at_frame_1();
    ignore_phy = 1'b1;
    #100;
    received = phy_words_before(restart_frame);
    ignore_phy = 1'b0;
  endtask

  initial begin
    string path;
    longint start_ns;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "smoke";
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tb/vectors";
    end
    if (!$value$plusargs("port=%d", port)) begin
      port = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("tx_stop_ns=%d", tx_stop_ns)) begin
      tx_stop_ns = 0;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("fault_pixel=%d", fault_pixel)) begin
      fault_pixel = 0;
    end
    if (!$value$plusargs("fault_phy=%d", fault_phy)) begin
      fault_phy = -1;
    end
    $readmemh($sformatf("build/stream/%s/records%0d.hex", case_name, port), records);
    $readmemh($sformatf("%s/%s/pix%0d.hex", vectors, case_name, port), pixels);
    $readmemh($sformatf("%s/%s/phy%0d.hex", vectors, case_name, port), phy_expected);
    $readmemh($sformatf("%s/%s/regs.hex", vectors, case_name), regs);
    $readmemh($sformatf("%s/%s/case.hex", vectors, case_name), case_values);
    pixel_words = int'(case_values[0]);
    phy_words = int'(case_values[1]);
    frames = int'(case_values[2]);
    for (int f = 0; f < frames; f++) begin
      frame_writes[f] = int'(case_values[3 + 7*f]);
      frame_records[f] = 2 * int'(case_values[4 + 7*f]) / 3;
      frame_phy_words[f] = int'(case_values[5 + 7*f]);
      frame_chunk_size[f] = int'(case_values[8 + 7*f]);
      frame_pixel_words[f] = int'(case_values[4 + 7*f]);
    end
    // a one-frame case sent several times back to back
    if (!$value$plusargs("repeat=%d", repeats)) begin
      repeats = 1;
    end
    if (frames == 1 && repeats > 1) begin
      for (int r = 1; r < repeats; r++) begin
        for (int i = 0; i < pixel_words; i++) begin
          pixels[r * pixel_words + i] = pixels[i];
        end
        for (int i = 0; i < phy_words; i++) begin
          phy_expected[r * phy_words + i] = phy_expected[i];
        end
        for (int i = 0; i < frame_records[0]; i++) begin
          records[r * frame_records[0] + i] = records[i];
        end
        for (int i = 0; i < 2 * frame_writes[0]; i++) begin
          regs[2 * r * frame_writes[0] + i] = regs[i];
        end
        frame_writes[r] = frame_writes[0];
        frame_records[r] = frame_records[0];
        frame_phy_words[r] = frame_phy_words[0];
        frame_chunk_size[r] = frame_chunk_size[0];
        frame_pixel_words[r] = frame_pixel_words[0];
      end
      frames = repeats;
      pixel_words = repeats * pixel_words;
      phy_words = repeats * phy_words;
    end
    $display("case %s port %0d: %0d frames, %0d pixel words, %0d PHY words", case_name, port, frames,
             pixel_words, phy_words);

    repeat (20) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_tx_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    write_config(0);

    fork
      // parameters of the next frame once the current one has started
      for (int f = 1; f < frames; f++) begin
        wait (frames_started == f);
        write_config(f);
      end

      // transmit clock stop in mid-frame
      if (tx_stop_ns != 0) begin
        wait (received > phy_words / 3);
        tx_clock_on = 1'b0;
        #(tx_stop_ns * 1.0);
        tx_clock_on = 1'b1;
      end

      // frame 0 cut at its budget and flagged
      if (fault == "long") begin
        restart_armed = 1'b1;
        wait (stream_error);
        long_seen = 1'b1;
        restart_at_frame_1();
      end

      // a fault while frame 0 is coded, after a given number of its pixel words
      if (fault != "none" && fault != "long") begin
        // after a number of frame 0's pixel words, or of its PHY words
        if (fault_phy >= 0) begin
          wait (received == fault_phy);
        end else begin
          wait (pixel_index == fault_pixel);
        end
        restart_armed = 1'b1;
        if (fault == "abort") begin
          @(posedge clk_core);
          abort_request <= 1'b1;
          @(posedge clk_core);
          abort_request <= 1'b0;
          restart_at_frame_1();
        end else if (fault == "tx_reset") begin
          rst_tx_n <= 1'b0;
          #20;
          rst_tx_n <= 1'b1;
          restart_at_frame_1();
        end else begin
          rst_core_n <= 1'b0;
          #20;
          rst_core_n <= 1'b1;
          restart_at_frame_1();
          wait (rst_core_sync_n);
          write_config(1);
        end
      end
    join
  end

  // finish
  initial begin
    longint limit_ns;
    limit_ns = 2000000;
    wait (phy_words != 0);
    fork
      begin
        wait (received == phy_words);
        repeat (2000) @(posedge clk_core);
      end
      begin
        #(limit_ns * 1.0);
        $display("watchdog: %0d of %0d PHY words after %0d ns, %0d of %0d pixel words", received, phy_words,
                 limit_ns, pixel_index, pixel_words);
        errors++;
      end
    join_any
    $display("FIGURE stream_phy_words %0d", received);
    if (last_pop_ns > first_pop_ns) begin
      $display("FIGURE port_mpx_per_s %0d", int'(2.0 * (pixel_words - 1) * 1000.0 / (last_pop_ns - first_pop_ns)));
    end
    $display("FIGURE stream_end_ns %0t", $time);
    if (fault == "tx_reset" && !tx_reset_seen) begin
      $display("transmit reset during the frame was not flagged");
      errors++;
    end
    if (fault == "long" && !long_seen) begin
      $display("slice too long was not flagged");
      errors++;
    end
    if (errors == 0 && received == phy_words) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
