--- a/tb/hasel_dsc_tb.sv
+++ b/tb/hasel_dsc_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] REG_CTRL = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_ERROR = 12'h00C;
+  localparam logic [11:0] REG_ERROR_MASK = 12'h010;
   localparam logic [11:0] REG_SLICE_WIDTH = 12'h100;
   localparam logic [11:0] REG_SLICE_HEIGHT = 12'h104;
   localparam logic [11:0] REG_BITS_PER_PIXEL = 12'h108;
@@ -36,6 +37,8 @@
   localparam logic [31:0] ID_VALUE = 32'h4844_5343;
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_COMMIT = 32'h2;
+  localparam logic [31:0] ERROR_FIELD = 32'h7_FFFF;
+  localparam int STATUS_ERROR = 3;
 
   // ERROR bits
   localparam int ERR_MARKER = 0;
@@ -1231,9 +1234,10 @@
     set_reset(which, 1'b1);
   endtask
 
-  // An ID read started inside the reset must wait it out and complete in the
+  // A read started inside the reset must wait it out and complete in the
   // first cycles after it. The core set is lost, so pixels wait for a commit.
-  task automatic pulse_apb_reset();
+  task automatic pulse_apb_reset(logic [11:0] first_addr = REG_ID, logic [31:0] first_value = ID_VALUE,
+                                 logic [31:0] first_care = '1);
     logic [31:0] data;
     real asserted_ns;
     @(posedge pclk);
@@ -1250,10 +1254,11 @@
         ready_low_reason = "no set after rst_apb_n";
         ready_low = 1'b1;
       end
-      apb_read(REG_ID, data);
+      apb_read(first_addr, data);
     join
-    if (data != ID_VALUE)
-      fail($sformatf("ID read across rst_apb_n gave 0x%08h", data));
+    if ((data & first_care) != first_value)
+      fail($sformatf("read of 0x%03h across rst_apb_n gave 0x%08h, expected 0x%08h in bits 0x%08h", first_addr, data,
+                     first_value, first_care));
     if (apb_done_ns < asserted_ns + reset_min_ns[RST_APB])
       fail("APB read completed while rst_apb_n was asserted");
   endtask
@@ -1508,13 +1513,14 @@
       fail($sformatf("STATUS after power-up is 0x%08h, expected 0", status));
     apb_expect(REG_CTRL, '0, "CTRL after power-up");
     apb_expect(REG_ERROR, '0, "ERROR after power-up");
+    apb_expect(REG_ERROR_MASK, '0, "ERROR_MASK after power-up");
     apb_write(REG_STATUS, 32'hFFFF_FFFF, slverr);
     if (slverr)
       fail("write to the read-only STATUS got pslverr");
     apb_expect(REG_STATUS, '0, "STATUS after a write");
 
     // unused addresses read zero and ignore writes
-    unused_addr = '{12'h010, 12'h0FC, 12'h13C, 12'h178, 12'h17C, 12'h1BC, 12'h200, 12'hFFC};
+    unused_addr = '{12'h014, 12'h0FC, 12'h13C, 12'h178, 12'h17C, 12'h1BC, 12'h200, 12'hFFC};
     foreach (unused_addr[i]) begin
       apb_write(unused_addr[i], 32'hA5A5_5A5A, slverr);
       if (slverr)
@@ -1544,6 +1550,7 @@
     write_frame_set(0, 0);
     apb_write_ok(REG_SLICE_WIDTH, 13);
     refused_commit("slice width 13");
+    error_mask_registers();
     bound = rc_model_bound(0, 0);
     apb_write_ok(REG_SLICE_WIDTH, frame_register(0, 0, REG_SLICE_WIDTH));
     apb_write_ok(REG_RC_MODEL_SIZE, 32'(bound + 1));
@@ -1656,8 +1663,9 @@
     logic [31:0] status;
     apb_write_ok(REG_CTRL, (enable ? CTRL_ENABLE : 32'h0) | CTRL_COMMIT);
     apb_read(REG_STATUS, status);
-    if (status[2:0] != 3'b000)
-      fail($sformatf("STATUS 0x%08h after the refused commit of a set with %s", status, what));
+    if (status[3:0] != 4'b1000)
+      fail($sformatf("STATUS 0x%08h after the refused commit of a set with %s, expected the error summary only", status,
+                     what));
     apb_expect(REG_ERROR, 32'h1 << ERR_COMMIT_REFUSED, {"ERROR after a refused commit, ", what});
     apb_write_ok(REG_ERROR, ~(32'h1 << ERR_COMMIT_REFUSED));
     apb_expect(REG_ERROR, 32'h1 << ERR_COMMIT_REFUSED, "ERROR after writing zeros");
@@ -1666,6 +1674,59 @@
     apb_write_ok(REG_CTRL, '0);
   endtask
 
+  // The set holds a slice width of 13 here, so every commit is refused, and ERROR[18] sets at
+  // the end of the commit write's access phase.
+  task automatic error_mask_registers();
+    localparam logic [31:0] REFUSED = 32'h1 << ERR_COMMIT_REFUSED;
+    localparam logic [31:0] SUMMARY = 32'h1 << STATUS_ERROR;
+    logic slverr;
+
+    // field and decoding
+    apb_write_ok(REG_ERROR_MASK, 32'hFFFF_FFFF);
+    apb_expect(REG_ERROR_MASK, ERROR_FIELD, "ERROR_MASK field width");
+    apb_expect(REG_ERROR_MASK | 12'h3, ERROR_FIELD, "ERROR_MASK with address bits 1:0 set");
+    apb_write_ok(REG_ERROR_MASK, 32'hFFF2_A5C3);
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK after a write");
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK read twice");
+    apb_write_ok(REG_ERROR, 32'hFFFF_FFFF);
+    apb_write(REG_STATUS, 32'hFFFF_FFFF, slverr);
+    apb_write(12'h014, 32'hFFFF_FFFF, slverr);
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK after writes to ERROR, STATUS and 0x014");
+    apb_expect(REG_ERROR, '0, "ERROR after writes to ERROR_MASK");
+    apb_expect(REG_STATUS, '0, "STATUS with a mask and no error");
+
+    // a masked error sets its flag but not the summary
+    apb_write_ok(REG_ERROR_MASK, REFUSED);
+    apb_write_ok(REG_CTRL, CTRL_COMMIT);
+    apb_expect(REG_STATUS, '0, "STATUS in the access after a refused commit, ERROR[18] masked");
+    apb_expect(REG_ERROR, REFUSED, "ERROR after a refused commit, ERROR[18] masked");
+
+    // an unmask shows in the next access, and not in the one before it
+    apb_expect(REG_STATUS, '0, "STATUS in the access before the unmask");
+    apb_write_ok(REG_ERROR_MASK, ERROR_FIELD & ~REFUSED);
+    apb_expect(REG_STATUS, SUMMARY, "STATUS in the access after the unmask of ERROR[18], other bits masked");
+
+    // a clear likewise
+    apb_expect(REG_STATUS, SUMMARY, "STATUS in the access before the clear");
+    apb_write_ok(REG_ERROR, REFUSED);
+    apb_expect(REG_STATUS, '0, "STATUS in the access after the clear of ERROR[18]");
+
+    // a mask write leaves the flag, a write of zeros to ERROR leaves the mask
+    apb_write_ok(REG_ERROR_MASK, '0);
+    apb_write_ok(REG_CTRL, CTRL_COMMIT);
+    apb_expect(REG_STATUS, SUMMARY, "STATUS in the access after a refused commit, nothing masked");
+    apb_write_ok(REG_ERROR_MASK, ERROR_FIELD);
+    apb_expect(REG_STATUS, '0, "STATUS in the access after masking every bit");
+    apb_write_ok(REG_ERROR, ~REFUSED);
+    apb_expect(REG_ERROR, REFUSED, "ERROR after writes to ERROR_MASK");
+    apb_expect(REG_ERROR_MASK, ERROR_FIELD, "ERROR_MASK after a write to ERROR");
+    apb_write_ok(REG_ERROR_MASK, '0);
+    apb_expect(REG_STATUS, SUMMARY, "STATUS in the access after unmasking every bit");
+    apb_write_ok(REG_ERROR, REFUSED);
+    apb_expect(REG_STATUS, '0, "STATUS after the last clear");
+    apb_expect(REG_ERROR, '0, "ERROR after the last clear");
+  endtask
+
   function automatic logic [31:0] field_mask(logic [11:0] addr);
     if (addr >= 12'h140 && addr < 12'h178)
       return 32'hFF;
@@ -2087,6 +2148,95 @@
     wait_resync_frames(1, 20000.0, "after an idle core reset");
     expect_errors('0, "after an idle core reset");
     apb_expect(REG_BITS_PER_PIXEL, 32'd192, "edited BITS_PER_PIXEL kept across core resets");
+
+    core_reset_meets_writes();
+  endtask
+
+  // rst_core_n in a frame, falling in the setup phase of a STATUS read (lead 0) or lead pclk
+  // cycles before it. The access after that read, back to back, is the one under test, and a
+  // read of ERROR follows it.
+  task automatic core_reset_under_access(string what, int lead, logic write, logic [11:0] addr, logic [31:0] data,
+                                         output logic [31:0] met_data, output logic [31:0] error_after);
+    logic [31:0] status;
+    wait_quiet(200.0, 20000.0, what);
+    feed_good_frame();
+    wait_source_words(0, source_accepted[0] + pix_count[0][0] / 2);
+    loose_all();
+    note(what);
+    met_data = '0;
+    @(posedge pclk);
+    fork
+      begin
+        #(apb_period / 4.0);
+        pulse_reset(RST_CORE);
+      end
+      begin
+        repeat (lead) @(posedge pclk);
+        #(DRIVE_DELAY);
+        apb_read(REG_STATUS, status);
+        if (write)
+          apb_write_ok(addr, data);
+        else
+          apb_read(addr, met_data);
+        apb_read(REG_ERROR, error_after);
+      end
+    join
+    watch_acceptance($realtime);
+    wait_send_done(status);
+    check_no_early_acceptance(what);
+  endtask
+
+  // The flag of a core reset in a frame sets a fixed number of pclk cycles after rst_core_n
+  // falls. Two reads in the place of the write find that cycle first: a read there sees the
+  // flag when the reset comes one cycle earlier, and does not see it at lead 0, so at lead 0
+  // the flag sets at the end of that access's setup phase, the cycle in which a write is taken.
+  task automatic core_reset_meets_writes();
+    localparam logic [31:0] FLAG = 32'h1 << ERR_CORE_RESET;
+    string what;
+    logic [31:0] met_data;
+    logic [31:0] error_after;
+    logic [31:0] status;
+
+    what = "rst_core_n one pclk cycle ahead, ERROR read in the access under test";
+    core_reset_under_access(what, 1, 1'b0, REG_ERROR, '0, met_data, error_after);
+    if ((met_data & FLAG) == 0)
+      fail($sformatf("%s: ERROR 0x%08h, the flag sets later than the bench aims", what, met_data));
+    expect_abort(FLAG, what);
+
+    what = "rst_core_n at lead 0, ERROR read in the access under test";
+    core_reset_under_access(what, 0, 1'b0, REG_ERROR, '0, met_data, error_after);
+    if ((met_data & FLAG) != 0 || (error_after & FLAG) == 0)
+      fail($sformatf("%s: ERROR 0x%08h, then 0x%08h, the flag does not set at the end of that access's setup phase",
+                     what, met_data, error_after));
+    expect_abort(FLAG, what);
+
+    // set wins over a clear in the same cycle, and the flag is in the summary
+    what = "ERROR[16] set in the cycle of a write of one to it";
+    core_reset_under_access(what, 0, 1'b1, REG_ERROR, FLAG, met_data, error_after);
+    if ((error_after & FLAG) == 0)
+      fail($sformatf("%s: ERROR 0x%08h after the write, expected the flag set", what, error_after));
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_ERROR] != 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h, expected the error summary", what, status));
+    expect_abort(FLAG, what);
+
+    // the flag sets under a mask written in the same cycle, and the summary follows the new mask
+    what = "ERROR[16] set in the cycle of a mask write of its bit";
+    core_reset_under_access(what, 0, 1'b1, REG_ERROR_MASK, FLAG, met_data, error_after);
+    if ((error_after & FLAG) == 0)
+      fail($sformatf("%s: ERROR 0x%08h after the mask write, expected the flag set", what, error_after));
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_ERROR] != 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h, expected no error summary under the mask", what, status));
+    apb_expect(REG_ERROR_MASK, FLAG, what);
+    apb_write_ok(REG_ERROR_MASK, '0);
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_ERROR] != 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h in the access after the unmask, expected the error summary", what, status));
+    expect_abort(FLAG, what);
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_ERROR] != 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h after the flag was cleared", what, status));
   endtask
 
   // R9: marker faults on each port in turn, each flagged, no hang, and the
@@ -2219,6 +2369,7 @@
     // alone, at a random point of a frame
     for (which = 0; which < RESETS; which++)
       reset_in_frame(which, -1, $sformatf("%s alone in a frame", reset_name(which)));
+    apb_reset_in_transmission();
 
     // each transmit reset alone inside a chunk pair, tx_clk running
     for (which = RST_TX; which < RESETS; which++)
@@ -2288,6 +2439,65 @@
     end
   endtask
 
+  // rst_apb_n alone while every PHY still owes words of a frame whose coding has ended. No frame
+  // runs, so nothing is aborted, and the words come once the transmit clocks run again.
+  task automatic apb_reset_in_transmission();
+    string what;
+    logic [31:0] status;
+    int done_before [PORTS];
+    real give_up;
+    logic sent;
+    what = "rst_apb_n alone while the PHYs still send a frame";
+    wait_quiet(100.0, 20000.0, what);
+    apb_write_ok(REG_ERROR_MASK, 32'h6_3C5A);
+    apb_expect(REG_ERROR_MASK, 32'h6_3C5A, {what, ": ERROR_MASK before the reset"});
+    for (int p = 0; p < PORTS; p++)
+      done_before[p] = mon_done[p];
+    feed_good_frame();
+
+    // transmit clocks stopped in the frame's first words, until its coding has ended
+    wait (mon_pos[0] > 2 && mon_pos[1] > 2 && mon_pos[2] > 2 && mon_pos[3] > 2);
+    for (int p = 0; p < PORTS; p++)
+      tx_run[p] = 1'b0;
+    give_up = $realtime + 5000.0;
+    do
+      apb_read(REG_STATUS, status);
+    while (status[7:4] != 4'h0 && $realtime < give_up);
+    if (status[7:4] != 4'h0)
+      fail($sformatf("%s: STATUS 0x%08h 5 us after the transmit clocks stopped, expected idle ports", what, status));
+    for (int p = 0; p < PORTS; p++)
+      if (mon_done[p] != done_before[p] || mon_pos[p] == 0)
+        fail($sformatf("%s: port %0d has no word of the frame left to send", what, p));
+    note(what);
+    pulse_apb_reset(REG_ERROR_MASK, '0);
+    apb_expect(REG_STATUS, '0, {what, ": STATUS in the second access after the reset"});
+
+    // the rest of the frame, compared word by word
+    for (int p = 0; p < PORTS; p++)
+      tx_run[p] = 1'b1;
+    give_up = $realtime + 10000.0;
+    do begin
+      @(posedge pclk);
+      sent = 1'b1;
+      for (int p = 0; p < PORTS; p++)
+        if (mon_done[p] == done_before[p] && !mon_stopped[p])
+          sent = 1'b0;
+    end while (!sent && $realtime < give_up);
+    if (!sent)
+      fail($sformatf("%s: frame not finished at the PHYs, at word %0d %0d %0d %0d", what, mon_pos[0], mon_pos[1],
+                     mon_pos[2], mon_pos[3]));
+    expect_errors('0, what);
+
+    // pixels wait for the next commit, then frames go on
+    write_frame_set(0, 0);
+    watch_acceptance($realtime);
+    ready_low = 1'b0;
+    commit_frame_set(0, 0, 1'b0);
+    check_no_early_acceptance(what);
+    recover(what);
+    expect_errors('0, what);
+  endtask
+
   task automatic test_mode_in_chunk();
     int start_words [PORTS];
     @(posedge tx_clk[0]);
@@ -2313,6 +2523,10 @@
     int target;
     logic [31:0] status;
     wait_quiet(100.0, 20000.0, what);
+    if (which == RST_APB) begin
+      apb_write_ok(REG_ERROR_MASK, 32'h7_5AA5);
+      apb_expect(REG_ERROR_MASK, 32'h7_5AA5, {what, ": ERROR_MASK before the reset"});
+    end
     feed_good_frame();
     if (which >= RST_TX) begin
       port = which - RST_TX;
@@ -2343,7 +2557,8 @@
     else
       note(what);
     if (which == RST_APB) begin
-      pulse_apb_reset();
+      pulse_apb_reset(REG_STATUS, '0, 32'hF);
+      apb_expect(REG_ERROR_MASK, '0, {what, ": ERROR_MASK in the second access after the reset"});
       write_frame_set(0, 0);
       watch_acceptance($realtime);
       ready_low = 1'b0;
