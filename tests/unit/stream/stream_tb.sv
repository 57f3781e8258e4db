// Stream-side testbench of the port engine: reference group records in, PHY words out
`timescale 1ns/1ps
module stream_tb;
  import dsc_pkg::*;

  localparam int MAX_RECORDS = 16384;
  localparam int MAX_WORDS = 65536;
  localparam int LOOP_LATENCY = 30;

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
  logic [157:0] records [MAX_RECORDS];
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

  // core side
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
  logic        shadow_valid;
  logic [9:0]   cfg_slice_width;
  logic [11:0]  cfg_slice_height;
  logic [7:0]   cfg_bpp16;
  logic [10:0]  cfg_chunk_size;
  logic [9:0]   cfg_initial_xmit_delay;
  logic [12:0]  cfg_initial_offset;
  logic [12:0]  cfg_rc_model_size;
  logic [4:0]   cfg_first_line_bpg_offset;
  logic [11:0]  cfg_nfl_bpg_offset;
  logic [12:0]  cfg_final_offset;
  logic [4:0]   cfg_initial_qp;
  logic [4:0]   cfg_flatness_qp;
  logic [10:0]  cfg_flatness_thresh;
  logic [3:0]   cfg_tgt_hi;
  logic [3:0]   cfg_tgt_lo;
  logic [12:0]  cfg_release_threshold;
  logic [111:0] cfg_rc_buf_thresh;
  logic [239:0] cfg_rc_range;
  logic         cfg_bp_enable;
  logic [22:0]  cfg_slice_bytes;
  logic         cfg_slice_bytes_ready;
  logic        sof_ready;
  logic        marker_error;
  logic        px_valid;
  logic        px_slice;
  logic [29:0] px_rgb;
  logic [9:0]  px_x;
  logic [11:0] px_y;
  logic [7:0]  free_slots_a;
  logic [7:0]  free_slots_b;
  logic        group_retired;
  logic [1:0]  mark;
  logic        stream_idle;
  logic        busy;
  logic        stream_error;
  logic        tx_reset_error;
  logic [15:0] phy_data;
  logic [1:0]  phy_ctrl;
  logic        fwd_clk;

  // group records, replayed at the coding loop's rate
  logic         grp_valid = 1'b0;
  logic [157:0] grp_record = '0;

  pe_cfg u_cfg (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .wr_valid              (cfg_wr_valid),
    .wr_addr               (cfg_wr_addr),
    .wr_data               (cfg_wr_data),
    .load                  (sof_go),
    .test_en               (1'b0),
    .shadow_valid          (shadow_valid),
    .slice_width           (cfg_slice_width),
    .slice_height          (cfg_slice_height),
    .bpp16                 (cfg_bpp16),
    .chunk_size            (cfg_chunk_size),
    .initial_xmit_delay    (cfg_initial_xmit_delay),
    .initial_offset        (cfg_initial_offset),
    .rc_model_size         (cfg_rc_model_size),
    .first_line_bpg_offset (cfg_first_line_bpg_offset),
    .nfl_bpg_offset        (cfg_nfl_bpg_offset),
    .final_offset          (cfg_final_offset),
    .initial_qp            (cfg_initial_qp),
    .flatness_qp           (cfg_flatness_qp),
    .flatness_thresh       (cfg_flatness_thresh),
    .tgt_hi                (cfg_tgt_hi),
    .tgt_lo                (cfg_tgt_lo),
    .release_threshold     (cfg_release_threshold),
    .rc_buf_thresh         (cfg_rc_buf_thresh),
    .rc_range              (cfg_rc_range),
    .bp_enable             (cfg_bp_enable),
    .slice_bytes           (cfg_slice_bytes),
    .slice_bytes_ready     (cfg_slice_bytes_ready)
  );

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_core_sync_n)
  );

  pe_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .abort         (abort),
    .sof_go        (sof_go),
    .port_idle     (shadow_valid && stream_idle),
    .line_hold     (1'b0),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .slice_width   (cfg_slice_width),
    .slice_height  (cfg_slice_height),
    .free_slots_a  (free_slots_a),
    .free_slots_b  (free_slots_b),
    .group_retired (group_retired),
    .sof_ready     (sof_ready),
    .marker_error  (marker_error),
    .px_valid      (px_valid),
    .px_slice      (px_slice),
    .px_rgb        (px_rgb),
    .px_x          (px_x),
    .px_y          (px_y)
  );

  pe_stream_path u_stream (
    .clk_core              (clk_core),
    .core_rst_n            (rst_core_sync_n),
    .abort                 (abort),
    .test_en               (1'b0),
    .frame_start           (frame_start),
    .release_line          (release_line),
    .cfg_chunk_size        (cfg_chunk_size),
    .cfg_slice_height      (cfg_slice_height),
    .cfg_release_threshold (cfg_release_threshold),
    .cfg_slice_bytes       (cfg_slice_bytes),
    .cfg_slice_bytes_ready (cfg_slice_bytes_ready),
    .grp_valid             (grp_valid),
    .grp_slice             (grp_record[157]),
    .grp_sg_first          (grp_record[156]),
    .grp_flat              (grp_record[155]),
    .grp_ich               (grp_record[154]),
    .grp_bp                (grp_record[153]),
    .grp_bp_allowed        (grp_record[152]),
    .grp_pad               (grp_record[151]),
    .grp_last              (grp_record[150]),
    .grp_idx               (grp_record[149:135]),
    .grp_ps                (grp_record[134:123]),
    .grp_cs                (grp_record[122:111]),
    .grp_n                 (grp_record[110:99]),
    .grp_q                 (grp_record[98:0]),
    .free_slots_a          (free_slots_a),
    .free_slots_b          (free_slots_b),
    .group_retired         (group_retired),
    .mark                  (mark),
    .stream_idle           (stream_idle),
    .busy                  (busy),
    .stream_error          (stream_error),
    .tx_reset_error        (tx_reset_error),
    .tx_clk                (tx_clk),
    .rst_tx_pin_n          (rst_tx_n),
    .test_mode             (1'b0),
    .phy_data              (phy_data),
    .phy_ctrl              (phy_ctrl),
    .fwd_clk               (fwd_clk)
  );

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

  // fixed-latency replay of the coding loop: a group pair leaves after its last slice B pixel
  longint cycle = 0;
  logic restart_armed = 1'b0;
  longint due [$];
  int record_index = 0;
  logic second_half = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (px_valid && px_slice && (px_x % 3 == 2)) begin
      due.push_back(cycle + LOOP_LATENCY);
    end
    grp_valid <= 1'b0;
    if (second_half) begin
      grp_valid <= 1'b1;
      grp_record <= records[record_index];
      record_index <= record_index + 1;
      second_half <= 1'b0;
    end else if (due.size() != 0 && due[0] == cycle) begin
      void'(due.pop_front());
      grp_valid <= 1'b1;
      grp_record <= records[record_index];
      record_index <= record_index + 1;
      second_half <= 1'b1;
    end
    if (abort || !rst_core_sync_n) begin
      due.delete();
      second_half <= 1'b0;
      if (restart_armed) begin
        restart_frame = restart_frame_for(pixel_index + int'(in_valid && in_ready));
        record_index <= records_before(restart_frame);
      end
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
