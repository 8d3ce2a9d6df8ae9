diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 07:15:38.786914218 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 07:15:38.971370769 +0000
@@ -20,6 +20,7 @@
   output logic [3:0]  cfg_soft_shift,
   output logic [10:0] cfg_span,
   output logic        cfg_loaded,
+  output logic        cfg_clear,
   input  logic        running,
   input  logic [15:0] pkt_count,
   input  logic [15:0] cand_count,
@@ -35,6 +36,10 @@
   localparam logic [15:0] THRESHOLD_RESET = 16'h0800;
   localparam logic [15:0] GAINS_RESET = 16'h4e91;
   localparam logic [10:0] SPAN_RESET = 11'd1024;
+  localparam logic [1:0] CLEAR_IDLE = 2'd0;
+  localparam logic [1:0] CLEAR_SENT = 2'd1;
+  localparam logic [1:0] CLEAR_SEEN = 2'd2;
+  localparam logic [1:0] CLEAR_REQUESTED = 2'd3;
 
   // register file
   logic        ctrl_enable;
@@ -70,6 +75,14 @@
   logic [10:0] send_span;
   logic        config_busy;
 
+  // counter clear
+  logic        clear_write;
+  logic        clear_request;
+  logic        send_clear;
+  logic [1:0]  clear_wait;
+  logic        snap_start;
+  logic        snap_copy;
+
   // counter snapshot handshake
   logic        snap_req;
   logic        snap_ack;
@@ -107,6 +120,7 @@
   end
 
   assign config_write = access && apb_pwrite && word >= 10'h001 && word <= 10'h004;
+  assign clear_write = access && apb_pwrite && word == 10'h001 && apb_pwdata[1];
 
   always_ff @(posedge pclk_core or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
@@ -167,7 +181,7 @@
 
   assign send_idle = !cfg_req && !ack_seen_pclk;
   assign send_start = apb_live && send_idle && (cfg_pending || !held_seen_pclk);
-  assign config_busy = cfg_pending || cfg_req || !held_seen_pclk;
+  assign config_busy = cfg_pending || cfg_req || !held_seen_pclk || clear_wait != CLEAR_IDLE;
 
   // A transfer is pending when presetn ends, so the receiver takes the reset
   // values once the register file runs again.
@@ -201,6 +215,48 @@
       send_threshold <= threshold;
       send_gains <= {gain_soft_shift, gain_kr, gain_kf, gain_kp};
       send_span <= span;
+      send_clear <= clear_request;
+    end
+  end
+
+  // A clear written in the cycle in which a transfer starts waits for the next one.
+  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      clear_request <= 1'b0;
+    end else if (clear_write) begin
+      clear_request <= 1'b1;
+    end else if (send_start) begin
+      clear_request <= 1'b0;
+    end
+  end
+
+  // CONFIG_BUSY stays high after a clear until a snapshot requested after the receiver
+  // took it has been copied. presetn starts the wait at its second step, so that the
+  // counters read after presetn come from the receiver too.
+  always_ff @(posedge pclk_core or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      clear_wait <= CLEAR_SEEN;
+    end else if (send_start && clear_request) begin
+      clear_wait <= CLEAR_SENT;
+    end else begin
+      case (clear_wait)
+        CLEAR_SENT: begin
+          if (cfg_req && ack_seen_pclk) begin
+            clear_wait <= CLEAR_SEEN;
+          end
+        end
+        CLEAR_SEEN: begin
+          if (snap_start) begin
+            clear_wait <= CLEAR_REQUESTED;
+          end
+        end
+        CLEAR_REQUESTED: begin
+          if (snap_copy) begin
+            clear_wait <= CLEAR_IDLE;
+          end
+        end
+        default: ;
+      endcase
     end
   end
 
@@ -231,6 +287,14 @@
     end
   end
 
+  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
+    if (!rst_mem_n) begin
+      cfg_clear <= 1'b0;
+    end else begin
+      cfg_clear <= req_seen_mem && !cfg_ack && send_clear;
+    end
+  end
+
   // counter snapshot, clk_mem side
   sync_bit u_sync_snap_req (
     .clk(clk_mem),
@@ -278,15 +342,18 @@
     .sync_out(snap_ack_seen_pclk)
   );
 
+  assign snap_start = !snap_req && !snap_ack_seen_pclk && apb_live;
+  assign snap_copy = snap_req && snap_ack_seen_pclk;
+
   always_ff @(posedge pclk_core or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
       snap_req <= 1'b0;
       for (int i = 0; i < 6; i++) begin
         snapshot_copy[i] <= '0;
       end
-    end else if (!snap_req && !snap_ack_seen_pclk && apb_live) begin
+    end else if (snap_start) begin
       snap_req <= 1'b1;
-    end else if (snap_req && snap_ack_seen_pclk) begin
+    end else if (snap_copy) begin
       snap_req <= 1'b0;
       snapshot_copy <= snapshot;
     end
diff -ruN a/rtl/larache_rx.sv b/rtl/larache_rx.sv
--- a/rtl/larache_rx.sv	2026-12-24 07:15:38.787335017 +0000
+++ b/rtl/larache_rx.sv	2026-12-24 07:15:44.271727278 +0000
@@ -75,6 +75,7 @@
   logic [3:0]  cfg_soft_shift;
   logic [10:0] cfg_span;
   logic        cfg_loaded;
+  logic        cfg_clear;
   logic        running;
   logic [15:0] pkt_count;
   logic [15:0] cand_count;
@@ -104,6 +105,7 @@
     .cfg_soft_shift (cfg_soft_shift),
     .cfg_span       (cfg_span),
     .cfg_loaded     (cfg_loaded),
+    .cfg_clear      (cfg_clear),
     .running        (running),
     .pkt_count      (pkt_count),
     .cand_count     (cand_count),
@@ -405,6 +407,7 @@
     .cfg_enable       (cfg_enable),
     .cfg_span         (cfg_span),
     .cfg_loaded       (cfg_loaded),
+    .cfg_clear        (cfg_clear),
     .block_full       (block_full),
     .block_next       (block_next),
     .move_start       (move_start),
diff -ruN a/rtl/scheduler.sv b/rtl/scheduler.sv
--- a/rtl/scheduler.sv	2026-12-24 07:15:38.787818053 +0000
+++ b/rtl/scheduler.sv	2026-12-24 07:15:38.971627219 +0000
@@ -7,6 +7,7 @@
   input  logic        cfg_enable,
   input  logic [10:0] cfg_span,
   input  logic        cfg_loaded,
+  input  logic        cfg_clear,
 
   input  logic [1:0]  block_full,
   input  logic        block_next,
@@ -265,12 +266,12 @@
 
   // counters
   always_comb begin
-    pkt_next = saturate_add(pkt_count, {7'b0, packet_done});
-    cand_next = saturate_add(cand_count, {7'b0, ev_candidate});
-    lost_next = saturate_add(cand_lost, {7'b0, ev_cand_lost});
-    dup_next = saturate_add(dup_count, {7'b0, ev_duplicate});
-    dropped_next = move_go ? saturate_add(cand_dropped, bank_valid_count) : cand_dropped;
-    moves_next = move_go ? saturate_add(move_count, 8'd1) : move_count;
+    pkt_next = saturate_add(cfg_clear ? 16'd0 : pkt_count, {7'b0, packet_done});
+    cand_next = saturate_add(cfg_clear ? 16'd0 : cand_count, {7'b0, ev_candidate});
+    lost_next = saturate_add(cfg_clear ? 16'd0 : cand_lost, {7'b0, ev_cand_lost});
+    dup_next = saturate_add(cfg_clear ? 16'd0 : dup_count, {7'b0, ev_duplicate});
+    dropped_next = saturate_add(cfg_clear ? 16'd0 : cand_dropped, move_go ? bank_valid_count : 8'd0);
+    moves_next = saturate_add(cfg_clear ? 16'd0 : move_count, {7'b0, move_go});
   end
 
   always_ff @(posedge clk_mem or negedge rst_mem_n) begin
@@ -288,7 +289,7 @@
       cand_dropped <= dropped_next;
       dup_count <= dup_next;
       move_count <= moves_next;
-      if (rst_mem_n === 1'b1) begin
+      if (rst_mem_n === 1'b1 && !cfg_clear) begin
         counters_never_wrap: assert (pkt_next >= pkt_count && cand_next >= cand_count
                                      && lost_next >= cand_lost && dropped_next >= cand_dropped
                                      && dup_next >= dup_count && moves_next >= move_count);
