diff -ru a/rtl/tcm_regs.sv b/rtl/tcm_regs.sv
--- a/rtl/tcm_regs.sv
+++ b/rtl/tcm_regs.sv
@@ -29,13 +29,15 @@
   input  logic        running,
   input  logic        draining,
   input  logic        overflow,
+  input  logic        symbol_loss,
   input  logic [31:0] steps,
   input  logic [31:0] word_drops,
   input  logic [31:0] symbol_drops,
   input  logic [31:0] chain_cuts,
   output logic        enable,
   output logic [1:0]  delta_scale,
-  output logic        overflow_clear
+  output logic        overflow_clear,
+  output logic        symbol_loss_clear
 );
 
   // Word addresses, byte address bits 7:2
@@ -47,6 +49,8 @@
   localparam logic [5:0] WORD_WORD_DROPS = 6'h05;
   localparam logic [5:0] WORD_SYMBOL_DROPS = 6'h06;
   localparam logic [5:0] WORD_CHAIN_CUTS = 6'h07;
+  localparam logic [5:0] WORD_REVISION = 6'h08;
+  localparam logic [31:0] REVISION = 32'd1;
 
   // PORT OPEN
   // The ready outputs stay low in reset and in the cycle after it.
@@ -137,6 +141,20 @@
 
   assign s_axi_bresp = 2'b00;
 
+  // Write data bit 3 of a data-first write, for the SYMBOL_LOSS clear.
+  logic w_bit3_held;
+  logic write_bit3;
+
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      w_bit3_held <= 1'b0;
+    end else if (w_take) begin
+      w_bit3_held <= s_axi_wdata[3];
+    end
+  end
+
+  assign write_bit3 = w_held ? w_bit3_held : s_axi_wdata[3];
+
   // Byte address bits 1:0 are ignored, the strobes select the bytes.
   logic unused_write;
   assign unused_write = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], write_data[31:2], write_strb[3:1]};
@@ -170,6 +188,14 @@
     end
   end
 
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      symbol_loss_clear <= 1'b0;
+    end else begin
+      symbol_loss_clear <= status_write & write_bit3;
+    end
+  end
+
   // READS
   // All 32 bits are taken at the edge that accepts the address, so a write or
   // a counter step at that edge is not yet seen.
@@ -183,12 +209,13 @@
     case (s_axi_araddr[7:2])
       WORD_ID:           read_value = ID_VALUE;
       WORD_CONTROL:      read_value = {31'd0, enable};
-      WORD_STATUS:       read_value = {29'd0, draining, running, overflow};
+      WORD_STATUS:       read_value = {28'd0, symbol_loss, draining, running, overflow};
       WORD_CONFIG:       read_value = {30'd0, delta_scale};
       WORD_STEPS:        read_value = steps;
       WORD_WORD_DROPS:   read_value = word_drops;
       WORD_SYMBOL_DROPS: read_value = symbol_drops;
       WORD_CHAIN_CUTS:   read_value = chain_cuts;
+      WORD_REVISION:     read_value = REVISION;
       default:           read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/tcm_sova.sv b/rtl/tcm_sova.sv
--- a/rtl/tcm_sova.sv
+++ b/rtl/tcm_sova.sv
@@ -484,6 +484,8 @@
   // STATUS COUNTERS
   logic        overflow;
   logic        overflow_clear;
+  logic        symbol_loss;
+  logic        symbol_loss_clear;
   logic [31:0] steps;
   logic [31:0] word_drops;
   logic [31:0] symbol_drops;
@@ -498,11 +500,13 @@
     .symbol_drop_inc (symbol_drop_inc),
     .cut_count       (cut_count),
     .overflow_clear  (overflow_clear),
+    .symbol_loss_clear (symbol_loss_clear),
     .steps           (steps),
     .word_drops      (word_drops),
     .symbol_drops    (symbol_drops),
     .chain_cuts      (chain_cuts),
-    .overflow        (overflow)
+    .overflow        (overflow),
+    .symbol_loss     (symbol_loss)
   );
 
   // REGISTERS
@@ -531,13 +535,15 @@
     .running        (running),
     .draining       (draining),
     .overflow       (overflow),
+    .symbol_loss    (symbol_loss),
     .steps          (steps),
     .word_drops     (word_drops),
     .symbol_drops   (symbol_drops),
     .chain_cuts     (chain_cuts),
     .enable         (enable),
     .delta_scale    (delta_scale),
-    .overflow_clear (overflow_clear)
+    .overflow_clear (overflow_clear),
+    .symbol_loss_clear (symbol_loss_clear)
   );
 
   // CHECKS
diff -ru a/rtl/tcm_status.sv b/rtl/tcm_status.sv
--- a/rtl/tcm_status.sv
+++ b/rtl/tcm_status.sv
@@ -10,11 +10,13 @@
   input  logic        symbol_drop_inc,
   input  logic [CUT_BITS-1:0] cut_count,
   input  logic        overflow_clear,   // from the register block, two clk cycles long
+  input  logic        symbol_loss_clear,
   output logic [31:0] steps,
   output logic [31:0] word_drops,
   output logic [31:0] symbol_drops,
   output logic [31:0] chain_cuts,
-  output logic        overflow
+  output logic        overflow,
+  output logic        symbol_loss
 );
 
   // COUNTERS
@@ -90,4 +92,25 @@
     end
   end
 
+  // SYMBOL LOSS
+  // Revision A1. The same rule as OVERFLOW, with symbol drops for word drops
+  // and a clear of its own.
+  logic       loss_clear_seen;
+  logic       loss_clear_pulse;
+  logic [1:0] loss_history;
+
+  assign loss_clear_pulse = symbol_loss_clear & ~loss_clear_seen & ~(|loss_history);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loss_clear_seen <= 1'b0;
+      loss_history <= 2'b00;
+      symbol_loss <= 1'b0;
+    end else begin
+      loss_clear_seen <= symbol_loss_clear;
+      loss_history <= {loss_history[0], symbol_drop_inc};
+      symbol_loss <= symbol_drop_inc | (symbol_loss & ~loss_clear_pulse);
+    end
+  end
+
 endmodule
