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
--- a/tb/tb_larache_rx.sv
+++ b/tb/tb_larache_rx.sv
@@ -94,6 +94,7 @@
   logic [20:0] symbol_mem [MAX_SYMBOLS];
   logic [32:0] config_mem [12];
   logic [32:0] gate_mem [MAX_BLOCKS];
+  logic [32:0] clear_mem [7];
 
   string test_name;
   string case_dir;
@@ -113,6 +114,9 @@
   int case_span;
   int search_fast;
   int case_budget;
+  int clear_after_packet;
+  bit clear_done;
+  logic [15:0] clear_counter [6];
 
   // failures
   int failures;
@@ -179,6 +183,7 @@
   int moves_seen;
   longint move_seen_cycle [MAX_BLOCKS + 2];
   logic [31:0] counter_value [6];
+  logic [31:0] behind_busy;
 
   int unsigned random_state;
 
@@ -806,6 +811,71 @@
     repeat (periods) @(negedge pclk);
   endtask
 
+  // a write whose access phase meets the fall of presetn is given up while apb_pready is low
+  task automatic presetn_during_write(input int periods, input logic [11:0] address, input logic [31:0] data);
+    @(negedge pclk);
+    apb_paddr = address;
+    apb_pwrite = 1;
+    apb_pwdata = data;
+    apb_psel = 1;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    #2;
+    presetn = 0;
+    #6;
+    if (apb_pready !== 1'b0) begin
+      fail("apb_pready high for a write cut by presetn");
+    end
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+    repeat (periods) @(negedge pclk);
+  endtask
+
+  // a CTRL write of 0x3 started in presetn and held through its release, answered after one or two wait states
+  task automatic presetn_held_clear();
+    int waits;
+    bit answered;
+    @(negedge pclk);
+    presetn = 0;
+    apb_paddr = ADDR_CTRL;
+    apb_pwrite = 1;
+    apb_pwdata = 32'h3;
+    apb_psel = 1;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    repeat (3) @(negedge pclk);
+    #(random_range(0, 7));
+    presetn = 1;
+    answered = 0;
+    waits = 0;
+    forever begin
+      @(negedge pclk);
+      #8;
+      if (apb_pready === 1'b1) begin
+        answered = 1;
+        break;
+      end
+      if (waits == 3) begin
+        break;
+      end
+      waits++;
+    end
+    if (!answered) begin
+      fail("no apb_pready within three wait states for a write held through presetn");
+    end else if (waits < 1 || waits > 2 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("write held through presetn answered after %0d wait states with pslverr %b", waits, apb_pslverr));
+    end
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+    check_reset_config();
+    wait_busy_low(5, 200, "clear held through presetn");
+    expect_cleared(5, "clear held through presetn");
+  endtask
+
   // presetn clears the response at once, not at a pclk edge
   always @(negedge presetn) begin
     #0.5;
@@ -889,6 +959,7 @@
       $readmemh({case_dir, "/symbols.hex"}, symbol_mem);
     end
     $readmemh({case_dir, "/gate.hex"}, gate_mem);
+    load_clear(dir);
     if (sample_mem[sample_count - 1][16] || !sample_mem[sample_count][16]) begin
       fail($sformatf("%s/samples.hex does not hold %0d lines", case_dir, sample_count));
     end
@@ -908,6 +979,32 @@
                    case_dir, sample_count, block_count, symbol_count, case_span, cfg_threshold, cfg_loop_gains));
   endtask
 
+  // a case folder may hold clear.hex: the packet after whose last symbol the counters are cleared, and the
+  // counters at the end of the case with that clear
+  task automatic load_clear(input string dir);
+    int handle;
+    clear_after_packet = -1;
+    clear_done = 0;
+    handle = $fopen({dir, "/clear.hex"}, "r");
+    if (handle == 0) begin
+      return;
+    end
+    $fclose(handle);
+    for (int i = 0; i < 7; i++) begin
+      clear_mem[i] = 33'h100000000;
+    end
+    $readmemh({dir, "/clear.hex"}, clear_mem);
+    if (clear_mem[6][32]) begin
+      fail($sformatf("%s/clear.hex has fewer than 7 lines", dir));
+      finish_bench();
+    end
+    clear_after_packet = int'(clear_mem[0][31:0]);
+    for (int i = 0; i < 6; i++) begin
+      clear_counter[i] = clear_mem[1 + i][15:0];
+    end
+    note($sformatf("case %s: counters cleared after packet %0d", dir, clear_after_packet));
+  endtask
+
   task automatic program_case_config();
     apb_write(ADDR_THRESHOLD, cfg_threshold);
     apb_write(ADDR_LOOP_GAINS, cfg_loop_gains);
@@ -980,6 +1077,9 @@
       end else begin
         wait_fast(64);
       end
+      if (clear_after_packet >= 0 && !clear_done && packets_done > clear_after_packet) begin
+        clear_between_slots();
+      end
       if (fast_cycle > deadline) begin
         fail($sformatf("case %s stalled: %0d of %0d samples taken, %0d of %0d symbols received", case_dir, sample_index,
                        sample_count, symbol_index, symbol_count));
@@ -1461,6 +1561,8 @@
       fail($sformatf("under overload CAND_LOST is %0d and CAND_DROPPED %0d", counter_value[2][15:0],
                      counter_value[3][15:0]));
     end
+
+    clear_sweep();
   endtask
 
   localparam int REGISTER_COUNT = 12;
@@ -1594,14 +1696,23 @@
     for (int i = 6; i < 11; i++) begin
       apb_check(register_address(i), 0, 32'hffffffff);
     end
-    presetn_during_access(3);
+    presetn_during_write(3, ADDR_CTRL, 32'h3);
     presetn_release_with_read(ADDR_SEARCH_SPAN, SEARCH_SPAN_RESET);
     values[4] = SEARCH_SPAN_RESET;
+
+    // after presetn CONFIG_BUSY covers the first snapshot, and the clear cut by presetn is not taken
+    wait_busy_low(5, 200, "snapshot after presetn");
+    if (behind_busy !== 2) begin
+      fail($sformatf("MOVE_COUNT reads %0d right after CONFIG_BUSY fell after presetn, expected 2", behind_busy));
+    end
     apb_poll(ADDR_MOVE_COUNT, 2, 32'hffffffff, 2000, "MOVE_COUNT once the snapshot returns after presetn");
     values[11] = 2;
     check_all_registers(values, STATUS_RUNNING | STATUS_PHASE_SLIP);
     wait_config_idle("reset values sent after presetn");
 
+    // a clear held through the release of presetn is answered and taken
+    presetn_held_clear();
+
     // rst_n: busy and not running in reset, counters back to zero after it
     source_on = 0;
     @(negedge clk_fast);
@@ -1618,6 +1729,7 @@
     check_all_registers(values, 32'hffffffff);
 
     threshold_pair();
+    clear_cases();
   endtask
 
   // THRESHOLD written 0 and then 0xffff back to back early in a search. The receiver takes complete sets in write
@@ -1645,6 +1757,375 @@
     source_on = 0;
   endtask
 
+  // counter clear
+
+  // two reads back to back, the second setup phase in the cycle after the first access
+  task automatic apb_read_pair(input logic [11:0] first, input logic [11:0] second, output logic [31:0] first_data,
+                               output logic [31:0] second_data);
+    @(negedge pclk);
+    apb_paddr = first;
+    apb_pwrite = 0;
+    apb_psel = 1;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    #8;
+    first_data = apb_prdata;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("first read of a pair at 0x%03x not answered at once", first));
+    end
+    @(negedge pclk);
+    apb_paddr = second;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    #8;
+    second_data = apb_prdata;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("second read of a pair at 0x%03x not answered at once", second));
+    end
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+  endtask
+
+  // writes back to back to two addresses, as apb_write_pair does for one
+  task automatic apb_write_two(input logic [11:0] first, input logic [31:0] first_data, input logic [11:0] second,
+                               input logic [31:0] second_data);
+    @(negedge pclk);
+    apb_paddr = first;
+    apb_pwrite = 1;
+    apb_pwdata = first_data;
+    apb_psel = 1;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    #8;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("first write of two to 0x%03x not answered at once", first));
+    end
+    @(negedge pclk);
+    apb_paddr = second;
+    apb_pwdata = second_data;
+    apb_penable = 0;
+    @(negedge pclk);
+    apb_penable = 1;
+    #8;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("second write of two to 0x%03x not answered at once", second));
+    end
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+  endtask
+
+  // CONFIG_BUSY is polled with a read of the given counter right behind each STATUS read, so that behind_busy is
+  // the counter as read in the access after the first STATUS with CONFIG_BUSY low
+  task automatic wait_busy_low(input int counter, input int limit, input string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    forever begin
+      apb_read_pair(ADDR_STATUS, ADDR_PKT_COUNT + 12'(4 * counter), status, behind_busy);
+      if (!status[2]) begin
+        break;
+      end
+      polls++;
+      if (polls > limit) begin
+        fail($sformatf("%s: CONFIG_BUSY still high after %0d reads", what, polls));
+        break;
+      end
+    end
+  endtask
+
+  // a clear into a receiver with no event due: every counter reads 0, the first read after CONFIG_BUSY included
+  task automatic expect_cleared(input int counter, input string what);
+    if (behind_busy !== 0) begin
+      fail($sformatf("%s: %s reads %0d right after CONFIG_BUSY fell, expected 0", what, counter_name(counter),
+                     behind_busy));
+    end
+    read_counters();
+    for (int i = 0; i < 6; i++) begin
+      if (counter_value[i] !== 0) begin
+        fail($sformatf("%s: %s is %0d after the clear, expected 0", what, counter_name(i), counter_value[i]));
+      end
+    end
+  endtask
+
+  // The slot schedule leaves about 3,000 clk_mem cycles without a counter event between a packet's last symbol
+  // write and the next scan, and the model gives the counts of a clear written there.
+  task automatic clear_between_slots();
+    int largest;
+    clear_done = 1;
+    read_counters();
+    largest = 0;
+    for (int i = 0; i < 6; i++) begin
+      if (counter_value[i][15:0] == 0) begin
+        fail($sformatf("%s is 0 before the clear in mid-traffic", counter_name(i)));
+      end
+      if (counter_value[i][15:0] > counter_value[largest][15:0]) begin
+        largest = i;
+      end
+    end
+    note($sformatf("clear after packet %0d, counters %0d %0d %0d %0d %0d %0d", clear_after_packet,
+                   counter_value[0][15:0], counter_value[1][15:0], counter_value[2][15:0], counter_value[3][15:0],
+                   counter_value[4][15:0], counter_value[5][15:0]));
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_check(ADDR_CTRL, 32'h1, 32'hffffffff);
+    wait_busy_low(largest, 100, "clear in mid-traffic");
+    expect_cleared(largest, "clear in mid-traffic");
+    for (int i = 0; i < 6; i++) begin
+      expect_counter[i] = clear_counter[i];
+    end
+  endtask
+
+  // hold the source one sample short of the next block
+  task automatic hold_block(input string what);
+    longint deadline;
+    sample_limit = (sample_index / BLOCK + 1) * BLOCK - 1;
+    source_on = 1;
+    deadline = fast_cycle + 4 * 4 * BLOCK;
+    while (sample_index < sample_limit || smp_valid === 1'b1) begin
+      wait_fast(16);
+      if (fast_cycle > deadline) begin
+        fail($sformatf("%s: block not filled", what));
+        break;
+      end
+    end
+  endtask
+
+  task automatic await_move(input int moves, input string what);
+    apb_poll(ADDR_MOVE_COUNT, 32'(moves), 32'hffffffff, 4 * 4 * BLOCK, what);
+  endtask
+
+  // Writes to the configuration with pclk slowed to 2 us, and the block's last sample given once they are answered.
+  // A transfer then takes several microseconds, so the move lies between the transfer of the first write and the
+  // transfer that the last write starts, which carries a clear in every case.
+  task automatic clear_around_move(input int kind, input string what);
+    hold_block(what);
+    @(negedge pclk);
+    half_pclk = 1000.0;
+    case (kind)
+      0: apb_write_pair(ADDR_CTRL, 32'h2, 32'h2);
+      1: apb_write_two(ADDR_THRESHOLD, 32'hffff, ADDR_CTRL, 32'h2);
+      default: begin
+        apb_write_two(ADDR_THRESHOLD, 32'hffff, ADDR_CTRL, 32'h2);
+        apb_write(ADDR_CTRL, 32'h2);
+      end
+    endcase
+    sample_limit++;
+    wait_fast(200);
+    half_pclk = 10.0;
+    wait_busy_low(5, 200, what);
+    if (behind_busy !== 0) begin
+      fail($sformatf("%s: MOVE_COUNT reads %0d right after CONFIG_BUSY fell, expected 0", what, behind_busy));
+    end
+    read_counters();
+    if (counter_value[5] !== 0 || counter_value[3] !== 0) begin
+      fail($sformatf("%s: MOVE_COUNT %0d and CAND_DROPPED %0d, expected 0 with the move before the last clear",
+                     what, counter_value[5], counter_value[3]));
+    end
+  endtask
+
+  // clears of a running receiver over APB, each case after the counters have moved
+  task automatic clear_cases();
+    int moves;
+
+    // ENABLE goes with the clear, and bit 1 reads 0
+    read_counters();
+    if (counter_value[1] == 0 || counter_value[5] == 0) begin
+      fail("no candidate or move before the first clear");
+    end
+    apb_write(ADDR_CTRL, 32'h2);
+    apb_check(ADDR_CTRL, 32'h0, 32'hffffffff);
+    wait_busy_low(1, 200, "clear with ENABLE low");
+
+    // a slot already started runs to its end, so one packet may still be counted
+    if (behind_busy !== 0) begin
+      fail($sformatf("CAND_COUNT reads %0d right after CONFIG_BUSY fell, expected 0", behind_busy));
+    end
+    wait_fast(2 * SLOT_FAST);
+    read_counters();
+    for (int i = 1; i < 6; i++) begin
+      if (counter_value[i] !== 0) begin
+        fail($sformatf("%s is %0d after the clear with ENABLE low, expected 0", counter_name(i), counter_value[i]));
+      end
+    end
+    if (counter_value[0] > 1) begin
+      fail($sformatf("PKT_COUNT is %0d after the clear with ENABLE low, expected at most 1", counter_value[0]));
+    end
+
+    // no search with ENABLE low, even at THRESHOLD 0
+    apb_write(ADDR_THRESHOLD, 32'h0);
+    wait_config_idle("THRESHOLD 0 with ENABLE low");
+    start_source(sample_index + 2 * BLOCK, 0, 0);
+    await_move(2, "moves with ENABLE low after a clear");
+    wait_fast(2 * (32 + 2) * 160 + 2000);
+    read_counters();
+    if (counter_value[1] !== 0 || counter_value[4] !== 0) begin
+      fail($sformatf("CAND_COUNT %0d and DUP_COUNT %0d with ENABLE low", counter_value[1], counter_value[4]));
+    end
+
+    // 0x3 clears and sets ENABLE, which shows as candidates at THRESHOLD 0
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_check(ADDR_CTRL, 32'h1, 32'hffffffff);
+    wait_busy_low(5, 200, "clear with ENABLE high");
+    expect_cleared(5, "clear with ENABLE high");
+    start_source(sample_index + 2 * BLOCK, 0, 0);
+    await_move(2, "moves after the clear with ENABLE high");
+    apb_write(ADDR_CTRL, 32'h0);
+    read_counters();
+    if (counter_value[5] !== 2 || counter_value[1] == 0) begin
+      fail($sformatf("MOVE_COUNT %0d and CAND_COUNT %0d after the clear with ENABLE high, expected 2 and some",
+                     counter_value[5], counter_value[1]));
+    end
+    wait_config_idle("ENABLE low");
+
+    // two clears back to back, a clear during a transfer, and two clears during one
+    clear_around_move(0, "two clears back to back");
+    clear_around_move(1, "clear written during a transfer");
+    clear_around_move(2, "two clears written during a transfer");
+
+    // A clear written in rst_n is answered and leaves the last snapshot in place, and CONFIG_BUSY then covers the
+    // first snapshot after the release. Its transfer is taken at the release, so it is applied once and not held
+    // over to a later transfer.
+    start_source(sample_index + 2 * BLOCK, 0, 0);
+    await_move(2, "moves before rst_n");
+    @(negedge clk_fast);
+    #1;
+    assert_rst_n();
+    apb_write(ADDR_CTRL, 32'h2);
+    apb_check(ADDR_MOVE_COUNT, 2, 32'hffffffff);
+    wait_fast(40);
+    #1;
+    release_rst_n();
+    wait_busy_low(5, 400, "clear written during rst_n");
+    expect_cleared(5, "clear written during rst_n");
+    wait_running("receiver not running after rst_n with a clear");
+    start_source(2 * BLOCK, 0, 0);
+    await_move(2, "moves after rst_n with a clear");
+    apb_write(ADDR_SEARCH_SPAN, 32'h20);
+    wait_config_idle("transfer without a clear after rst_n");
+    repeat (40) @(negedge pclk);
+    apb_check(ADDR_MOVE_COUNT, 2, 32'hffffffff);
+    apb_write(ADDR_CTRL, 32'h2);
+    wait_busy_low(5, 200, "clear after rst_n");
+    expect_cleared(5, "clear after rst_n");
+    source_on = 0;
+  endtask
+
+  // A pclk high phase is stretched so that a later rising edge of pclk lands at the given time. A slower cycle is
+  // legal on the asynchronous APB clock and makes the write's edge exact against clk_fast.
+  task automatic align_pclk_rise(input realtime target);
+    realtime now;
+    realtime stretch;
+    int cycles;
+    @(negedge pclk);
+    now = $realtime;
+    stretch = target - now - 20.0;
+    cycles = int'($floor((stretch - 10.0) / 20.0));
+    stretch = stretch - 20.0 * cycles;
+    #1;
+    half_pclk = stretch;
+    #14;
+    half_pclk = 10.0;
+  endtask
+
+  // A clear written at stepped times around the move that a block's last sample sets off. With sym_ready low and
+  // every symbol buffer full no slot starts, so the move, and CAND_DROPPED with it, counts a fixed number of clk_mem
+  // cycles after that sample's clk_sym edge. The write's pclk edge moves 20 ns a trial, less than a clk_mem period,
+  // so the clear cycle passes the move cycle without skipping it: the last trial that counts the move has its clear
+  // in that cycle or earlier, and the next one has it later.
+  task automatic clear_sweep();
+    localparam int TRIALS = 12;
+    realtime sample_edge;
+    realtime write_edge;
+    int offset;
+    int counted [TRIALS];
+    int crossings;
+    longint deadline;
+
+    source_on = 0;
+    ready_mode = 2;
+    apb_write(ADDR_THRESHOLD, 32'h0);
+    apb_write(ADDR_SEARCH_SPAN, 32'h2);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_config_idle("sweep configuration");
+    start_source(MAX_SAMPLES, 1, 0);
+    deadline = fast_cycle + 8 * 4 * BLOCK + 4 * SLOT_FAST;
+    forever begin
+      wait_fast(2000);
+      read_counters();
+      if (int'(counter_value[0][15:0]) >= packets_done + 3) begin
+        break;
+      end
+      if (fast_cycle > deadline) begin
+        fail("symbol buffers not full before the clear sweep");
+        break;
+      end
+    end
+
+    for (int trial = 0; trial < TRIALS; trial++) begin
+      offset = 130 - 20 * trial;
+      hold_block("clear sweep");
+
+      // the sample is offered after the clk_sym edge after next and taken at the one after that
+      wait_fast_phase(0);
+      #1;
+      sample_edge = $realtime - 1.0 - half_fast + 26.0 * 4.0 * period_ns;
+      write_edge = sample_edge - offset;
+      fork
+        begin
+          #(sample_edge - 2.0 * 4.0 * period_ns + half_fast + 1.0 - $realtime);
+          sample_limit++;
+        end
+        begin
+          align_pclk_rise(write_edge);
+          #(write_edge - 40.0 - $realtime);
+          apb_write(ADDR_CTRL, 32'h3);
+        end
+      join
+
+      wait_busy_low(5, 200, "clear sweep");
+      read_counters();
+      counted[trial] = int'(counter_value[5][15:0]);
+      note($sformatf("clear sweep: write %0d ns before the sample's edge, MOVE_COUNT %0d, CAND_DROPPED %0d",
+                     offset, counter_value[5][15:0], counter_value[3][15:0]));
+      if (behind_busy > 1 || counter_value[5] > 1) begin
+        fail($sformatf("clear sweep, write %0d ns before the sample: MOVE_COUNT %0d after it, read %0d at CONFIG_BUSY low",
+                       offset, counter_value[5], behind_busy));
+      end
+      if (counter_value[5] == 0 && counter_value[3] != 0) begin
+        fail($sformatf("clear sweep, write %0d ns before the sample: CAND_DROPPED %0d without the move", offset,
+                       counter_value[3]));
+      end
+      if (counter_value[5] == 1 && (counter_value[3] == 0 || counter_value[3] > 128)) begin
+        fail($sformatf("clear sweep, write %0d ns before the sample: CAND_DROPPED %0d with the move, expected 1 to 128",
+                       offset, counter_value[3]));
+      end
+      if (counter_value[0] != 0 || counter_value[4] != 0) begin
+        fail($sformatf("clear sweep: PKT_COUNT %0d and DUP_COUNT %0d with no slot", counter_value[0],
+                       counter_value[4]));
+      end
+    end
+
+    // the move is counted while the clear is early and not once it is late
+    crossings = 0;
+    for (int trial = 1; trial < TRIALS; trial++) begin
+      if (counted[trial] > counted[trial - 1]) begin
+        fail($sformatf("clear sweep: move counted again at trial %0d after a later clear missed it", trial));
+      end
+      if (counted[trial] != counted[trial - 1]) begin
+        crossings++;
+      end
+    end
+    if (counted[0] != 1 || counted[TRIALS - 1] != 0 || crossings != 1) begin
+      fail("clear sweep did not pass from a counted move to an uncounted one");
+    end
+    source_on = 0;
+    ready_mode = 1;
+  endtask
+
   task automatic load_blank_source();
     for (int i = 0; i < 2 * BLOCK; i++) begin
       sample_mem[i] = 17'(random_range(0, 65535)) & 17'h0ffff;
