--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -53,6 +53,7 @@
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_ERROR = 12'h00C;
+  localparam logic [11:0] ADDR_ERROR_MASK = 12'h010;
 
   // stored bits of each parameter word
   function automatic logic [31:0] word_mask(input int k);
@@ -164,6 +165,8 @@
   logic [18:0] error_flags;
   logic [18:0] error_set;
   logic [18:0] error_clear;
+  logic [18:0] error_mask;
+  logic        error_summary;
   logic [31:0] read_value;
 
   logic        core_set_valid_sync;
@@ -403,6 +406,17 @@
     end
   end
 
+  // error mask and summary
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      error_mask <= '0;
+    end else if (write_access && register_index == ADDR_ERROR_MASK[11:2]) begin
+      error_mask <= apb_pwdata[18:0];
+    end
+  end
+
+  assign error_summary = (error_flags & ~error_mask) != 19'h0;
+
   // read data
   always_comb begin
     read_value = 32'h0;
@@ -412,8 +426,9 @@
       case (register_index)
         ADDR_ID[11:2]:     read_value = ID_VALUE;
         ADDR_CTRL[11:2]:   read_value = {30'h0, commit_busy, enable};
-        ADDR_STATUS[11:2]: read_value = {24'h0, port_busy_sync, 1'b0, committed, core_set_valid_sync, commit_busy};
+        ADDR_STATUS[11:2]: read_value = {24'h0, port_busy_sync, error_summary, committed, core_set_valid_sync, commit_busy};
         ADDR_ERROR[11:2]:  read_value = {13'h0, error_flags};
+        ADDR_ERROR_MASK[11:2]: read_value = {13'h0, error_mask};
         default:     read_value = 32'h0;
       endcase
     end
