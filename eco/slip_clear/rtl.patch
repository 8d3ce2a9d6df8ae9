diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -32,7 +32,8 @@
   input  logic        phase_slip
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4c525831;
+  // "LRX2": the last character is the block's revision
+  localparam logic [31:0] BLOCK_ID = 32'h4c525832;
   localparam logic [15:0] THRESHOLD_RESET = 16'h0800;
   localparam logic [15:0] GAINS_RESET = 16'h4e91;
   localparam logic [10:0] SPAN_RESET = 11'd1024;
diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -5,6 +5,7 @@
   input  logic       pclk,
   input  logic       presetn,
   input  logic       scan_mode,
+  input  logic       cfg_clear,
 
   output logic       clk_mem,
   output logic       clk_sym,
@@ -126,11 +127,17 @@
   assign rst_apb_n = scan_mode ? rst_n : apb_reset_sync;
 
   // divider status
+  // A realigning pulse sets PHASE_SLIP. A counter clear (cfg_clear, high for the clk_mem
+  // cycle after the clk_mem edge at which the receiver takes it) clears it at the first
+  // clk_fast edge after that clk_mem edge, the one edge at which both cfg_clear and
+  // mem_recent are high. A realigning pulse at that edge or later keeps it set.
   always_ff @(posedge clk_fast or negedge rst_fast_n) begin
     if (!rst_fast_n) begin
       phase_slip <= 1'b0;
     end else if (div_sync && count != 2'd0) begin
       phase_slip <= 1'b1;
+    end else if (cfg_clear && mem_recent) begin
+      phase_slip <= 1'b0;
     end
   end
 
diff -ruN a/rtl/larache_rx.sv b/rtl/larache_rx.sv
--- a/rtl/larache_rx.sv
+++ b/rtl/larache_rx.sv
@@ -49,6 +49,7 @@
   logic       mem_phase;
   logic       sym_phase;
   logic       phase_slip;
+  logic       cfg_clear;
 
   clock_reset u_clock_reset (
     .clk_fast   (clk_fast),
@@ -57,6 +58,7 @@
     .pclk       (pclk),
     .presetn    (presetn),
     .scan_mode  (scan_mode),
+    .cfg_clear  (cfg_clear),
     .clk_mem    (clk_mem),
     .clk_sym    (clk_sym),
     .pclk_core  (pclk_core),
@@ -79,7 +81,6 @@
   logic [3:0]  cfg_soft_shift;
   logic [10:0] cfg_span;
   logic        cfg_loaded;
-  logic        cfg_clear;
   logic        running;
   logic [15:0] pkt_count;
   logic [15:0] cand_count;
