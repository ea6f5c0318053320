--- a/tests/test_mode_tb.sv
+++ b/tests/test_mode_tb.sv
@@ -523,7 +523,7 @@
 
   task automatic decode_short_a(input string what);
     int expected, first, waited, wrong;
-    logic [31:0] status;
+    logic [31:0] status, symbol_drops;
     for (int n = 0; n < MAX_LINES; n++) sym_mem[n] = 16'hFFFF;
     for (int n = 0; n < MAX_WORDS; n++) llr_mem[n] = 52'd0;
     $readmemh(SYM_FILE, sym_mem);
@@ -547,7 +547,10 @@
       waited += 20;
       axi_read(A_STATUS, status);
     end while (status[1] !== 1'b0 && waited < 2000);
-    if (status !== 32'd0) fail($sformatf("short_a %s: STATUS reads %08h once the stream has ended", what, status));
+    axi_read(A_SYMBOL_DROPS, symbol_drops);
+    if (status !== {28'd0, symbol_drops != 0, 3'd0})
+      fail($sformatf("short_a %s: STATUS reads %08h once the stream has ended, with %0d symbol drops", what, status,
+                     symbol_drops));
     if (got_count != first + expected)
       fail($sformatf("short_a %s: %0d LLR words, expected %0d", what, got_count - first, expected));
     wrong = 0;
@@ -615,6 +618,7 @@
 
   task automatic test_status_clear();
     int trials;
+    logic [31:0] symbol_drops;
     power_up();
     reg_write(A_CONTROL, 32'd1);
     symbol_mode = SYMBOLS_RANDOM;
@@ -641,7 +645,8 @@
     reg_write(A_CONTROL, 32'd0);
     reg_write(A_STATUS, 32'd1);
     repeat (1500) @(negedge clk);
-    expect_reg(A_STATUS, 32'd0, '1, "STATUS once the stream has drained");
+    axi_read(A_SYMBOL_DROPS, symbol_drops);
+    expect_reg(A_STATUS, {28'd0, symbol_drops != 0, 3'd0}, '1, "STATUS once the stream has drained");
   endtask
 
   // MAIN
