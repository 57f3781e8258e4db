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
@@ -521,18 +524,24 @@
     apb_busy = 1'b0;
   endtask
 
-  // what each parameter register holds, cleared with rst_apb_n
+  // What each parameter register and ERROR_MASK hold, cleared with rst_apb_n. A write that
+  // meets the reset is carried out after it, and it completes after the clear here.
   logic [31:0] register_image [64];
+  logic [31:0] error_mask_image = '0;
 
-  always @(negedge rst_apb_n)
+  always @(negedge rst_apb_n) begin
     foreach (register_image[k])
       register_image[k] = '0;
+    error_mask_image = '0;
+  end
 
   task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
     logic [31:0] unused;
     apb_transfer(1'b1, addr, data, unused, slverr);
     if (!slverr && addr[11:8] == 4'h1)
       register_image[addr[7:2]] = data & field_mask(addr);
+    if (!slverr && addr[11:2] == REG_ERROR_MASK[11:2])
+      error_mask_image = data & ERROR_FIELD;
   endtask
 
   task automatic apb_write_ok(input logic [11:0] addr, input logic [31:0] data);
@@ -686,8 +695,69 @@
   // ---------------------------------------------------------------------------
   // Error register
 
+  // One process reads ERROR for every caller, as the APB master does its transfers, because
+  // the summary checks inlined at each call made the main process two thirds larger.
+  logic error_request = 1'b0;
+  logic [31:0] error_request_clear;
+  logic [31:0] error_response;
+
+  // Flags to be cleared are first masked all together. Then, from the lowest, each is unmasked
+  // alone and cleared, so it is shown while no lower flag is left. A summary bit left out, or a
+  // mask bit crossed with another, then leaves the summary at 0. Every ERROR read is followed
+  // by a STATUS read, whose bit 3 must be set exactly when an unmasked flag is. A flag may set
+  // between the two reads, so a summary without an unmasked flag before it needs one in a third
+  // read.
+  initial begin : error_reader
+    logic [31:0] mask_before;
+    logic [31:0] left;
+    logic [31:0] status;
+    logic [31:0] later;
+    int k;
+    forever begin
+      wait (error_request);
+      if (error_request_clear != 0) begin
+        mask_before = error_mask_image;
+        apb_write_ok(REG_ERROR_MASK, ERROR_FIELD);
+        apb_read(REG_STATUS, status);
+        if (status[STATUS_ERROR])
+          fail($sformatf("STATUS 0x%08h with ERROR 0x%08h and every bit masked, expected no error summary", status,
+                         error_request_clear));
+        left = error_request_clear & ERROR_FIELD;
+        while (left != 0) begin
+          k = $countones(left ^ (left - 1)) - 1;
+          apb_write_ok(REG_ERROR_MASK, ERROR_FIELD & ~(32'h1 << k));
+          apb_read(REG_STATUS, status);
+          if (!status[STATUS_ERROR])
+            fail($sformatf("STATUS 0x%08h with ERROR 0x%08h and every bit but %0d masked, expected the error summary",
+                           status, left, k));
+          apb_write_ok(REG_ERROR, 32'h1 << k);
+          left[k] = 1'b0;
+        end
+        apb_write_ok(REG_ERROR_MASK, mask_before);
+      end
+
+      apb_read(REG_ERROR, error_response);
+      apb_read(REG_STATUS, status);
+      if (status[STATUS_ERROR] != ((error_response & ~error_mask_image) != 0)) begin
+        if (!status[STATUS_ERROR]) begin
+          fail($sformatf("STATUS 0x%08h after ERROR 0x%08h with ERROR_MASK 0x%08h, expected the error summary", status,
+                         error_response, error_mask_image));
+        end else begin
+          apb_read(REG_ERROR, later);
+          if ((later & ~error_mask_image) == 0)
+            fail($sformatf("STATUS 0x%08h between ERROR 0x%08h and 0x%08h with ERROR_MASK 0x%08h, %s", status,
+                           error_response, later, error_mask_image, "expected no error summary"));
+        end
+      end
+      error_request = 1'b0;
+    end
+  end
+
   task automatic read_error(output logic [31:0] value);
-    apb_read(REG_ERROR, value);
+    error_request_clear = '0;
+    error_request = 1'b1;
+    wait (!error_request);
+    value = error_response;
   endtask
 
   task automatic wait_error_bits(logic [31:0] mask, real timeout_ns, output logic [31:0] value);
@@ -699,11 +769,11 @@
   endtask
 
   task automatic clear_errors(logic [31:0] value);
-    logic [31:0] left;
-    apb_write_ok(REG_ERROR, value);
-    read_error(left);
-    if ((left & value) != 0)
-      fail($sformatf("ERROR bits 0x%08h still set after writing them as ones", left & value));
+    error_request_clear = value;
+    error_request = 1'b1;
+    wait (!error_request);
+    if ((error_response & value) != 0)
+      fail($sformatf("ERROR bits 0x%08h still set after writing them as ones", error_response & value));
   endtask
 
   task automatic expect_errors(logic [31:0] expected, string what);
@@ -715,6 +785,15 @@
       clear_errors(value);
   endtask
 
+  // mask during a flag test: none, the flag alone, or every other bit
+  function automatic logic [31:0] test_mask(logic [31:0] flag, int choice);
+    case (choice % 3)
+      0: return '0;
+      1: return flag;
+      default: return ERROR_FIELD & ~flag;
+    endcase
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Pixel sources: a word a clk_pix cycle at most, held until taken, with
   // random gaps and barriers on demand
@@ -738,7 +817,7 @@
   real watch_from_ns = 1.0e12;
   real watch_first_ns [PORTS];
 
-  int withdraw_port = -1;
+  logic [PORTS-1:0] withdraw = '0;
 
   // pix_ready must stay low while ready_low is set (no set, enable 0)
   logic ready_check_on = 1'b0;
@@ -841,8 +920,8 @@
       end
 
       // a word refused for a full FIFO, withdrawn and lost
-      if (withdraw_port == p && pix_valid[p] && !pix_ready[p]) begin
-        withdraw_port = -1;
+      if (withdraw[p] && pix_valid[p] && !pix_ready[p]) begin
+        withdraw[p] = 1'b0;
         head++;
         next_valid[p] = 1'b0;
       end else if (!pix_valid[p] || pix_ready[p]) begin
@@ -1231,31 +1310,54 @@
     set_reset(which, 1'b1);
   endtask
 
-  // An ID read started inside the reset must wait it out and complete in the
-  // first cycles after it. The core set is lost, so pixels wait for a commit.
-  task automatic pulse_apb_reset();
+  // An access started inside the reset must wait it out and complete in the first cycles
+  // after it. With setup_first the reset falls in the access phase of a write instead, which
+  // was taken at the end of its setup phase. A write is carried out after the reset, on the
+  // registers it cleared. The core set is lost, so pixels wait for a commit.
+  task automatic pulse_apb_reset(logic write = 1'b0, logic [11:0] addr = REG_ID, logic [31:0] value = ID_VALUE,
+                                 logic setup_first = 1'b0);
     logic [31:0] data;
     real asserted_ns;
+    real done_ns;
+    string access;
     @(posedge pclk);
     #(apb_period / 4.0);
-    rst_apb_n <= 1'b0;
-    asserted_ns = $realtime;
     fork
       begin
-        #(reset_min_ns[RST_APB]);
-        rst_apb_n <= 1'b1;
-      end
-      begin
-        #40.0;
-        ready_low_reason = "no set after rst_apb_n";
-        ready_low = 1'b1;
+        if (setup_first)
+          wait (apb_psel && apb_penable);
+        rst_apb_n <= 1'b0;
+        asserted_ns = $realtime;
+        fork
+          begin
+            #(reset_min_ns[RST_APB]);
+            rst_apb_n <= 1'b1;
+          end
+          begin
+            #40.0;
+            ready_low_reason = "no set after rst_apb_n";
+            ready_low = 1'b1;
+          end
+        join
       end
-      apb_read(REG_ID, data);
+      if (write)
+        apb_write_ok(addr, value);
+      else
+        apb_read(addr, data);
     join
-    if (data != ID_VALUE)
-      fail($sformatf("ID read across rst_apb_n gave 0x%08h", data));
-    if (apb_done_ns < asserted_ns + reset_min_ns[RST_APB])
-      fail("APB read completed while rst_apb_n was asserted");
+    done_ns = apb_done_ns;
+    if (write)
+      apb_read(addr, data);
+    if (!write)
+      access = "read";
+    else if (setup_first)
+      access = "write, from its setup phase,";
+    else
+      access = "write";
+    if (data != value)
+      fail($sformatf("%s of 0x%03h across rst_apb_n: read 0x%08h, expected 0x%08h", access, addr, data, value));
+    if (done_ns < asserted_ns + reset_min_ns[RST_APB])
+      fail("APB access completed while rst_apb_n was asserted");
   endtask
 
   // each reset held for its own minimum length from one instant
@@ -1508,13 +1610,14 @@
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
@@ -1544,6 +1647,7 @@
     write_frame_set(0, 0);
     apb_write_ok(REG_SLICE_WIDTH, 13);
     refused_commit("slice width 13");
+    error_mask_registers();
     bound = rc_model_bound(0, 0);
     apb_write_ok(REG_SLICE_WIDTH, frame_register(0, 0, REG_SLICE_WIDTH));
     apb_write_ok(REG_RC_MODEL_SIZE, 32'(bound + 1));
@@ -1562,13 +1666,22 @@
     refused_commit("max_qp 0 below min_qp in range 14", 1'b0);
     apb_write_ok(REG_RC_RANGE_LAST, frame_register(0, 0, REG_RC_RANGE_LAST));
 
-    // at the bound the set is taken, but enable 0 holds the pixels back
+    // At the bound the set is taken, but enable 0 holds the pixels back. ERROR_MASK lies
+    // outside the parameter set, so a write to it during the send is taken.
     apb_write_ok(REG_RC_MODEL_SIZE, 32'(bound));
     ready_low_reason = "enable 0";
     apb_write_ok(REG_CTRL, CTRL_COMMIT);
     apb_read(REG_STATUS, status);
     if (status[2] != 1'b1 || status[0] != 1'b1)
       fail($sformatf("STATUS 0x%08h after a commit at the rc_model_size bound %0d", status, bound));
+    apb_write(REG_ERROR_MASK, 32'h5_A5A5, slverr);
+    apb_read(REG_STATUS, status);
+    if (slverr)
+      fail("write to ERROR_MASK during the parameter send got pslverr");
+    if (status[0] != 1'b1)
+      fail($sformatf("STATUS 0x%08h after the write to ERROR_MASK, expected the send still busy", status));
+    apb_expect(REG_ERROR_MASK, 32'h5_A5A5, "ERROR_MASK written during the parameter send");
+    apb_write_ok(REG_ERROR_MASK, '0);
     wait_send_done(status);
     apb_expect(REG_ERROR, '0, "ERROR after a commit at the bound");
     for (int p = 0; p < PORTS; p++)
@@ -1656,8 +1769,9 @@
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
@@ -1666,6 +1780,75 @@
     apb_write_ok(REG_CTRL, '0);
   endtask
 
+  // The set holds a slice width of 13 here, so every commit is refused. No send is in
+  // progress, so ERROR[18] sets at the end of the commit write's access phase.
+  task automatic error_mask_registers();
+    localparam logic [31:0] REFUSED = 32'h1 << ERR_COMMIT_REFUSED;
+    localparam logic [31:0] SUMMARY = 32'h1 << STATUS_ERROR;
+    logic [11:0] alias_addr [3];
+    logic [31:0] xmit_delay;
+
+    // field and decoding
+    apb_write_ok(REG_ERROR_MASK, 32'hFFFF_FFFF);
+    apb_expect(REG_ERROR_MASK, ERROR_FIELD, "ERROR_MASK field width");
+    apb_expect(REG_ERROR_MASK | 12'h3, ERROR_FIELD, "ERROR_MASK with address bits 1:0 set");
+    apb_write_ok(REG_ERROR_MASK, 32'hFFF2_A5C3);
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK after a write");
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK read twice");
+    apb_write_ok(REG_ERROR, 32'hFFFF_FFFF);
+    apb_write_ok(REG_STATUS, 32'hFFFF_FFFF);
+    apb_write_ok(12'h014, 32'hFFFF_FFFF);
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK after writes to ERROR, STATUS and 0x014");
+    apb_expect(REG_ERROR, '0, "ERROR after writes to ERROR_MASK");
+    apb_expect(REG_STATUS, '0, "STATUS with a mask and no error");
+
+    // The whole address is decoded. 0x410, 0x810 and 0xC10 hold nothing, and 0x110 is
+    // INITIAL_XMIT_DELAY, which the mask must not follow nor change.
+    alias_addr = '{12'h410, 12'h810, 12'hC10};
+    foreach (alias_addr[i]) begin
+      apb_write_ok(alias_addr[i], 32'hFFFD_5A3C);
+      apb_expect(alias_addr[i], '0, "unused address with the bits of ERROR_MASK");
+    end
+    apb_read(REG_INITIAL_XMIT_DELAY, xmit_delay);
+    apb_write_ok(REG_INITIAL_XMIT_DELAY, 32'hFFFD_5A3C);
+    apb_expect(REG_INITIAL_XMIT_DELAY, 32'h23C, "INITIAL_XMIT_DELAY after a write");
+    apb_expect(REG_ERROR_MASK, 32'h0002_A5C3, "ERROR_MASK after writes to 0x110, 0x410, 0x810 and 0xC10");
+    apb_write_ok(REG_ERROR_MASK, 32'h0005_0C11);
+    apb_expect(REG_INITIAL_XMIT_DELAY, 32'h23C, "INITIAL_XMIT_DELAY after a write to ERROR_MASK");
+    apb_write_ok(REG_INITIAL_XMIT_DELAY, xmit_delay);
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
@@ -1812,7 +1995,6 @@
   // frames wait, nothing is lost or flagged, and the next frame is exact.
   task automatic run_stall();
     int target;
-    int overflow_port;
     logic held;
     real give_up;
     load_case(0, "highwater");
@@ -1928,8 +2110,9 @@
     expect_errors('0, "after the stalls");
 
     // A source that withdraws a word refused for a full FIFO loses it: the
-    // FIFO overflow flag and an abort on every port, then an exact frame. The
-    // other ports hold the second frame's sof at the abort and start it again.
+    // FIFO overflow flag and an abort on every port, then an exact frame.
+    // Every port withdraws a word at once, so that each flag sets, and the
+    // ports hold the second frame's sof at the abort and start it again.
     monitor_repeat = 1'b1;
     for (int p = 0; p < PORTS; p++)
       for (int n = 0; n < 2; n++)
@@ -1940,35 +2123,39 @@
     held = 1'b0;
     for (int t = 0; t < 2000 && !held; t++) begin
       @(posedge clk_pix);
+      held = 1'b1;
       for (int p = 0; p < PORTS; p++)
-        if (!held && pix_valid[p] && !pix_ready[p] && source_accepted[p] % pix_count[0][0] > 8) begin
-          held = 1'b1;
-          overflow_port = p;
-        end
+        if (!pix_valid[p] || pix_ready[p] || source_accepted[p] % pix_count[0][0] <= 8)
+          held = 1'b0;
     end
     if (!held) begin
-      fail("no pixel port held back for a withdrawal");
+      fail($sformatf("pixel ports not all held back for a withdrawal (valid %b, ready %b)", pix_valid, pix_ready));
       tx_run[2] = 1'b1;
       return;
     end
+    apb_write_ok(REG_ERROR_MASK, test_mask(32'hF << ERR_FIFO_OVERFLOW, 2));
     repeat (20) @(posedge clk_pix);
     loose_all();
-    withdraw_port = overflow_port;
-    wait (withdraw_port < 0);
-    note($sformatf("port %0d withdrew a refused word", overflow_port));
+    withdraw = '1;
+    for (int t = 0; t < 100 && withdraw != '0; t++)
+      @(posedge clk_pix);
+    if (withdraw != '0) begin
+      fail($sformatf("ports %b refused no word in 100 clk_pix cycles", withdraw));
+      withdraw = '0;
+    end
+    note("every port withdrew a refused word");
     #500.0;
     tx_run[2] = 1'b1;
-    // the port may pop past the gap before the abort arrives, and flag that too
-    expect_abort(32'h1 << (ERR_FIFO_OVERFLOW + overflow_port), "withdrawn word", 32'h1 << (ERR_MARKER + overflow_port),
-                 1'b1);
+    // a port may pop past the gap before the abort arrives, and flag that too
+    expect_abort(32'hF << ERR_FIFO_OVERFLOW, "withdrawn words", 32'hF << ERR_MARKER, 1'b1);
 
-    // A pixel reset between frames flags nothing, also on the port whose FIFO
-    // has lost a word, and the next frame is exact.
+    // A pixel reset between frames flags nothing, also on the ports whose FIFOs
+    // have lost a word, and the next frame is exact.
     wait_quiet(200.0, 20000.0, "pixel reset after the overflow");
     note("rst_pix_n pulsed between frames");
     pulse_reset(RST_PIX);
     #1000.0;
-    expect_errors('0, $sformatf("rst_pix_n between frames after a FIFO overflow on port %0d", overflow_port));
+    expect_errors('0, "rst_pix_n between frames after FIFO overflows on every port");
     recover("after the pixel reset");
     expect_errors('0, "after the pixel reset");
   endtask
@@ -2087,6 +2274,119 @@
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
+  // A STATUS read in that place must agree with the ERROR read at both leads, and the lead-1
+  // read of ERROR is repeated after the writes, so that the flag has not moved meanwhile.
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
+    // the summary in the flag's own cycle, and in the cycle after it
+    what = "rst_core_n at lead 0, STATUS read in the access under test";
+    core_reset_under_access(what, 0, 1'b0, REG_STATUS, '0, met_data, error_after);
+    apb_read(REG_STATUS, status);
+    if (met_data[STATUS_ERROR] != 1'b0 || (error_after & FLAG) == 0 || status[STATUS_ERROR] != 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h, ERROR 0x%08h, STATUS 0x%08h, expected the summary with the flag, not before",
+                     what, met_data, error_after, status));
+    expect_abort(FLAG, what);
+
+    what = "rst_core_n one pclk cycle ahead, STATUS read in the access under test";
+    core_reset_under_access(what, 1, 1'b0, REG_STATUS, '0, met_data, error_after);
+    if (met_data[STATUS_ERROR] != 1'b1 || (error_after & FLAG) == 0)
+      fail($sformatf("%s: STATUS 0x%08h, then ERROR 0x%08h, expected the summary with the flag", what, met_data,
+                     error_after));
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
+
+    what = "rst_core_n one pclk cycle ahead after the writes, ERROR read in the access under test";
+    core_reset_under_access(what, 1, 1'b0, REG_ERROR, '0, met_data, error_after);
+    if ((met_data & FLAG) == 0)
+      fail($sformatf("%s: ERROR 0x%08h, the flag sets later than the bench aims", what, met_data));
+    expect_abort(FLAG, what);
   endtask
 
   // R9: marker faults on each port in turn, each flagged, no hang, and the
@@ -2116,6 +2416,7 @@
         if (fault == FAULT_MISSING_SOL || fault == FAULT_EARLY_SOF)
           fault_line = height / 2 > 0 ? height / 2 : 0;
         wait_quiet(100.0, 20000.0, what);
+        apb_write_ok(REG_ERROR_MASK, test_mask(32'h1 << (ERR_MARKER + p), fault + p));
         loose_all();
         note(what);
         for (int q = 0; q < PORTS; q++)
@@ -2167,7 +2468,7 @@
   // because the first group is coded at initial_qp. The commit check takes
   // such a set, and the slice is cut, flagged and the frame aborted. Two such
   // frames are queued, so every port already holds the second one's sof when
-  // the first is aborted.
+  // the first is aborted. The flags of ports 0 and 2 are masked meanwhile.
   task automatic slice_over_budget();
     string what;
     logic [31:0] value;
@@ -2177,6 +2478,7 @@
     apb_write_ok(REG_SLICE_WIDTH, 32'd12);
     apb_write_ok(REG_SLICE_HEIGHT, 32'd1);
     commit_frame_set(0, 0, 1'b0);
+    apb_write_ok(REG_ERROR_MASK, 32'h5 << ERR_TOO_LONG);
     loose_all();
     note(what);
     for (int p = 0; p < PORTS; p++) begin
@@ -2219,6 +2521,7 @@
     // alone, at a random point of a frame
     for (which = 0; which < RESETS; which++)
       reset_in_frame(which, -1, $sformatf("%s alone in a frame", reset_name(which)));
+    apb_reset_in_transmission();
 
     // each transmit reset alone inside a chunk pair, tx_clk running
     for (which = RST_TX; which < RESETS; which++)
@@ -2288,6 +2591,67 @@
     end
   endtask
 
+  // rst_apb_n alone, twice, while every PHY still owes words of a frame whose coding has ended.
+  // No frame runs, so nothing is aborted, and the words come once the transmit clocks run again.
+  // Each reset meets a write to ERROR_MASK, which holds the written value after it.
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
+    pulse_apb_reset(1'b1, REG_ERROR_MASK, 32'h1_C3A5);
+    pulse_apb_reset(1'b1, REG_ERROR_MASK, 32'h2_5AC3, 1'b1);
+    apb_expect(REG_STATUS, '0, {what, ": STATUS after the resets"});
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
@@ -2313,6 +2677,12 @@
     int target;
     logic [31:0] status;
     wait_quiet(100.0, 20000.0, what);
+    if (which == RST_APB) begin
+      apb_write_ok(REG_ERROR_MASK, ERROR_FIELD);
+      apb_expect(REG_ERROR_MASK, ERROR_FIELD, {what, ": ERROR_MASK before the reset"});
+    end else begin
+      apb_write_ok(REG_ERROR_MASK, test_mask(reset_error(which), which + offset + 3));
+    end
     feed_good_frame();
     if (which >= RST_TX) begin
       port = which - RST_TX;
@@ -2344,6 +2714,12 @@
       note(what);
     if (which == RST_APB) begin
       pulse_apb_reset();
+      // the valid set and the ports follow the core through synchronizers
+      apb_read(REG_STATUS, status);
+      if ((status & 32'hD) != 0)
+        fail($sformatf("%s: STATUS 0x%08h in the second access after the reset, expected bits 3, 2 and 0 clear", what,
+                       status));
+      apb_expect(REG_ERROR_MASK, '0, {what, ": ERROR_MASK after the reset"});
       write_frame_set(0, 0);
       watch_acceptance($realtime);
       ready_low = 1'b0;
