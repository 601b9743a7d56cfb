diff -ruN a/tb/coati_cls_tb.sv b/tb/coati_cls_tb.sv
--- a/tb/coati_cls_tb.sv	2026-12-26 07:59:12.747776788 +0000
+++ b/tb/coati_cls_tb.sv	2026-12-26 07:59:12.752002437 +0000
@@ -18,6 +18,8 @@
   localparam logic [11:0] BIST_CTRL = 12'h018;
   localparam logic [11:0] BIST_FAIL_LO = 12'h01C;
   localparam logic [11:0] BIST_FAIL_HI = 12'h020;
+  localparam logic [11:0] DEFAULT_LO = 12'h024;
+  localparam logic [11:0] DEFAULT_HI = 12'h028;
   localparam logic [11:0] STAGE = 12'h800;
 
   localparam logic [31:0] ID_VALUE = 32'h434C_5331;
@@ -546,6 +548,7 @@
   `include "coati_cls_tb_control.svh"
   `include "coati_cls_tb_bist.svh"
   `include "coati_cls_tb_directed.svh"
+  `include "coati_cls_tb_default.svh"
 
   // RUN SELECTION
   initial begin
@@ -563,6 +566,7 @@
       "bist_fault":  run_bist_fault();
       "tap":         run_tap();
       "wake":        run_wake();
+      "default":     run_default();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/coati_cls_tb_control.svh b/tb/coati_cls_tb_control.svh
--- a/tb/coati_cls_tb_control.svh	2026-12-26 07:59:12.747992532 +0000
+++ b/tb/coati_cls_tb_control.svh	2026-12-26 07:59:12.752263105 +0000
@@ -278,7 +278,7 @@
   logic [31:0] data;
   logic [31:0] status;
   logic [1:0] resp;
-  logic [11:0] unmapped [8] = '{12'h024, 12'h100, 12'h400, 12'h7FC, 12'hC00, 12'hFFC, 12'h005, 12'h802};
+  logic [11:0] unmapped [9] = '{12'h02C, 12'h02A, 12'h100, 12'h400, 12'h7FC, 12'hC00, 12'hFFC, 12'h005, 12'h802};
   logic [11:0] write_only [3] = '{COMMIT, BIST_CTRL, STAGE};
   logic [11:0] read_only [4] = '{ID, STATUS, BIST_FAIL_LO, BIST_FAIL_HI};
 
@@ -290,6 +290,8 @@
   axi_read_expect(CTRL, 32'h0, '1, "CTRL");
   axi_read_expect(BIST_FAIL_LO, 32'h0, '1, "BIST_FAIL_LO");
   axi_read_expect(BIST_FAIL_HI, 32'h0, '1, "BIST_FAIL_HI");
+  axi_read_expect(DEFAULT_LO, 32'h0, '1, "DEFAULT_LO");
+  axi_read_expect(DEFAULT_HI, 32'h0, '1, "DEFAULT_HI");
 
   // CTRL and key ingress
   axi_write(CTRL, 32'hFFFF_FFFF);
@@ -344,6 +346,8 @@
   axi_read_expect(ROOT_LO, 32'hEDCB_A987, '1, "ROOT_LO after partial strobes");
   axi_read_expect(CTRL, 32'h0, '1, "CTRL after a partial strobe");
 
+  check_default_registers();
+
   // COMMIT with nothing staged, after a reset that clears the count
   core_reset();
   axi_write_expect(COMMIT, 32'h1, SLVERR, "COMMIT with nothing staged");
diff -ruN a/tb/coati_cls_tb_default.svh b/tb/coati_cls_tb_default.svh
--- a/tb/coati_cls_tb_default.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/coati_cls_tb_default.svh	2026-12-26 07:59:12.752516370 +0000
@@ -0,0 +1,395 @@
+// DEFAULT ACTION WORD
+localparam int DEFAULT_GAP = 40;        // clk cycles of keys between two writes
+
+logic [31:0] default_low = '0;          // held low half
+logic [63:0] default_word = '0;         // applied word
+bit          default_due = 0;           // default_word still to reach the checker
+longint      default_edge = -10;        // clk edge of the last write to either half
+int          default_writes = 0;
+
+// WRITES ON THE PINS
+logic [11:0] seen_awaddr = '0;
+logic [31:0] seen_wdata = '0;
+logic [3:0]  seen_wstrb = '0;
+realtime     seen_aw_time = -1.0;
+
+// RESULTS AROUND THE WRITES
+bit       watching_results = 0;         // set by the runs that count misses
+bit       miss_at_write = 0;            // a miss presented in the cycle of the last write
+bit       miss_after_write = 0;         // and in the cycle after it
+int       carried_over = 0;             // misses since the last write of keys taken before it
+int       misses_seen = 0;
+bit [3:0] hit_beside_miss = '0;         // per result port, with a nonzero word
+bit [3:0] miss_beside_hit = '0;
+bit [3:0] hit_then_miss = '0;
+bit [3:0] miss_then_hit = '0;
+bit [3:0] last_result_hit = '0;
+bit [3:0] had_result = '0;
+
+// Address and data of each write
+always @(posedge axi_awvalid) begin
+  #0.01;
+  seen_awaddr = axi_awaddr;
+  seen_aw_time = $realtime;
+end
+
+always @(posedge axi_wvalid) begin
+  #0.01;
+  seen_wdata = axi_wdata;
+  seen_wstrb = axi_wstrb;
+end
+
+// A write executes at the clk edge on which axi_bvalid rises, and a result presented in that cycle still carries
+// the old word. The checker therefore takes the new word one edge later.
+always @(posedge axi_bvalid) begin
+  realtime edge_time;
+  edge_time = $realtime;
+  #0.02;
+  if (seen_awaddr == DEFAULT_LO || seen_awaddr == DEFAULT_HI) default_execute(edge_time);
+  if (default_due) begin
+    @(posedge clk);
+    #0.02;
+    if (default_due) u_keys.miss_action = default_word;
+    default_due = 0;
+  end
+end
+
+always @(negedge rst_n) begin
+  default_low = '0;
+  default_word = '0;
+  default_due = 0;
+  u_keys.miss_action = '0;
+end
+
+// A full-strobe write may be refused only when rst_n asserted after its address was offered. One that executed
+// at this edge with rst_n asserting just after it is cleared by that reset.
+task automatic default_execute(realtime edge_time);
+  bit strobes_full;
+  strobes_full = seen_wstrb == 4'hF;
+  default_edge = u_keys.cycle;
+  default_writes++;
+  miss_at_write = 0;
+  miss_after_write = 0;
+  carried_over = 0;
+  if (axi_bresp === OKAY && !strobes_full) begin
+    fail($sformatf("write %h to %h with WSTRB %b accepted", seen_wdata, seen_awaddr, seen_wstrb));
+  end
+  if (axi_bresp !== OKAY && strobes_full && !(reset_time > seen_aw_time)) begin
+    fail($sformatf("write %h to %h refused with response %b", seen_wdata, seen_awaddr, axi_bresp));
+  end
+  if (axi_bresp !== OKAY || !strobes_full || reset_time >= edge_time) return;
+  if (seen_awaddr == DEFAULT_LO) begin
+    default_low = seen_wdata;
+  end else begin
+    default_word = {seen_wdata, default_low};
+    default_due = 1;
+  end
+endtask
+
+// Results of each cycle, sampled with the key checker
+always begin
+  wait (watching_results);
+  @(posedge clk);
+  #(period_ns - 0.15);
+  watch_results();
+end
+
+task automatic watch_results();
+  logic [3:0] misses;
+  logic [3:0] hits;
+  logic [7:0] tag;
+
+  if (!u_keys.armed || u_keys.flushing || $isunknown(res_valid)) return;
+  for (int p = 0; p < 4; p++) begin
+    misses[p] = res_valid[p] && res_hit[p] === 1'b0;
+    hits[p] = res_valid[p] && res_hit[p] === 1'b1;
+  end
+
+  // Misses next to the last write
+  for (int p = 0; p < 4; p++) begin
+    if (!misses[p]) continue;
+    misses_seen++;
+    if (u_keys.cycle == default_edge) miss_at_write = 1;
+    if (u_keys.cycle == default_edge + 1) miss_after_write = 1;
+    tag = res_tag[8*p +: 8];
+    if (u_keys.cycle > default_edge && u_keys.busy_cycle[p][tag] <= default_edge) carried_over++;
+  end
+
+  // Hits and misses side by side
+  if (u_keys.miss_action == 64'h0) return;
+  for (int p = 0; p < 4; p++) begin
+    if (hits[p] && (misses & ~(4'b0001 << p)) != 4'h0) hit_beside_miss[p] = 1;
+    if (misses[p] && (hits & ~(4'b0001 << p)) != 4'h0) miss_beside_hit[p] = 1;
+    if (!res_valid[p]) continue;
+    if (had_result[p] && last_result_hit[p] && misses[p]) hit_then_miss[p] = 1;
+    if (had_result[p] && !last_result_hit[p] && hits[p]) miss_then_hit[p] = 1;
+    last_result_hit[p] = hits[p];
+    had_result[p] = 1;
+  end
+endtask
+
+// HELPERS
+task automatic default_registers(logic [31:0] low, logic [31:0] high, string label);
+  axi_read_expect(DEFAULT_LO, low, '1, {label, ": DEFAULT_LO"});
+  axi_read_expect(DEFAULT_HI, high, '1, {label, ": DEFAULT_HI"});
+endtask
+
+task automatic default_expect_word(logic [63:0] word, string label);
+  if (u_keys.miss_action !== word) fail($sformatf("%s: misses are checked against %h, want %h", label, u_keys.miss_action, word));
+endtask
+
+// REGISTERS FROM THE AXI RUN
+// Only misses show the applied low half, so every key of case small is sent after each step. With the roots
+// invalid they all miss.
+task automatic default_misses(logic [63:0] word, string label);
+  int misses;
+  default_expect_word(word, label);
+  misses = misses_seen;
+  send_batch_keys(next_load_end(-1), 3000);
+  if (misses_seen - misses != key_count) fail($sformatf("%s: %0d misses for %0d keys", label, misses_seen - misses, key_count));
+endtask
+
+task automatic check_default_registers();
+  logic [1:0] resp;
+
+  load_case("small");
+  if (load_errors > 0) return;
+  watching_results = 1;
+  set_ingress(1);
+  default_misses(64'h0, "default word after reset");
+
+  // Low half held, then applied
+  axi_write(DEFAULT_LO, 32'h8E1F_3C2D);
+  axi_read_expect(DEFAULT_LO, 32'h8E1F_3C2D, '1, "DEFAULT_LO holds the low half");
+  axi_read_expect(DEFAULT_HI, 32'h0, '1, "DEFAULT_HI before the high half");
+  default_misses(64'h0, "low half written alone");
+  axi_write(DEFAULT_HI, 32'h7A65_B094);
+  axi_read_expect(DEFAULT_LO, 32'h8E1F_3C2D, '1, "DEFAULT_LO after the high half");
+  axi_read_expect(DEFAULT_HI, 32'h7A65_B094, '1, "DEFAULT_HI");
+  default_misses(64'h7A65_B094_8E1F_3C2D, "both halves written");
+
+  // New low half until the next high half
+  axi_write(DEFAULT_LO, 32'h0123_4567);
+  axi_read_expect(DEFAULT_LO, 32'h0123_4567, '1, "DEFAULT_LO held again");
+  axi_read_expect(DEFAULT_HI, 32'h7A65_B094, '1, "DEFAULT_HI with a new low half held");
+  default_misses(64'h7A65_B094_8E1F_3C2D, "second low half held");
+  axi_write(DEFAULT_HI, 32'hFEDC_BA98);
+  axi_read_expect(DEFAULT_HI, 32'hFEDC_BA98, '1, "DEFAULT_HI");
+  default_misses(64'hFEDC_BA98_0123_4567, "second word applied");
+
+  // Partial strobes
+  for (int s = 0; s < 15; s++) begin
+    u_axi.write_full(DEFAULT_LO, 32'h5555_5555, 4'(s), 0, 0, 0, resp);
+    if (resp !== SLVERR) fail($sformatf("DEFAULT_LO write with WSTRB %b gave %b", 4'(s), resp));
+    u_axi.write_full(DEFAULT_HI, 32'hAAAA_AAAA, 4'(s), 0, 0, 0, resp);
+    if (resp !== SLVERR) fail($sformatf("DEFAULT_HI write with WSTRB %b gave %b", 4'(s), resp));
+  end
+  axi_read_expect(DEFAULT_LO, 32'h0123_4567, '1, "DEFAULT_LO after partial strobes");
+  axi_read_expect(DEFAULT_HI, 32'hFEDC_BA98, '1, "DEFAULT_HI after partial strobes");
+  default_misses(64'hFEDC_BA98_0123_4567, "after partial strobes");
+  set_ingress(0);
+  watching_results = 0;
+endtask
+
+// KEYS PER RESULT PORT
+int       port_keys [4][$];
+int       port_next [4];
+longint   port_start [4];               // first clk edge at which a port is fed
+bit [3:0] port_feed = '0;
+int       root_misses [$];              // copies of keys that miss at the root
+int       tree_keys [$];                // keys of the tree with those copies
+
+always begin
+  wait (port_feed != 4'h0);
+  @(posedge clk);
+  #0.05;
+  for (int p = 0; p < 4; p++) begin
+    if (port_feed[p] && u_keys.cycle >= port_start[p] && port_keys[p].size() > 0 && u_keys.queue[p].size() < 2) begin
+      u_keys.push(p, port_keys[p][port_next[p] % port_keys[p].size()]);
+      port_next[p]++;
+    end
+  end
+end
+
+task automatic default_stop();
+  port_feed = '0;
+  u_keys.wait_idle(3000);
+endtask
+
+// Ports in miss_ports take root misses, the others the keys of the tree. A port of misses takes a key every
+// two cycles, so ports 1 and 3 start a cycle after ports 0 and 2: two miss ports side by side then present a
+// miss in every cycle, on both sides of each write.
+task automatic default_feed(logic [3:0] miss_ports);
+  default_stop();
+  for (int p = 0; p < 4; p++) begin
+    port_keys[p] = miss_ports[p] ? root_misses : tree_keys;
+    port_next[p] = 17 * p;
+    port_start[p] = u_keys.cycle + 2 + p % 2;
+  end
+  port_feed = 4'hF;
+  clocks(100);
+endtask
+
+// One half written with keys running
+task automatic default_half(logic [11:0] addr, logic [31:0] data, string label);
+  axi_write(addr, data);
+  if (!miss_at_write) fail($sformatf("%s: no miss presented in the cycle of the write to %h", label, addr));
+  if (addr == DEFAULT_HI && !miss_after_write) fail($sformatf("%s: no miss presented in the cycle after the write to %h", label, addr));
+endtask
+
+// Both halves with keys running
+task automatic default_pair(logic [63:0] word, string label);
+  logic [31:0] high_before;
+  int misses;
+
+  high_before = default_word[63:32];
+  default_half(DEFAULT_LO, word[31:0], label);
+  misses = misses_seen;
+  clocks(DEFAULT_GAP);
+  if (misses_seen == misses) fail($sformatf("%s: no miss between the two halves", label));
+  default_registers(word[31:0], high_before, {label, ", low half written"});
+
+  default_half(DEFAULT_HI, word[63:32], label);
+  clocks(DEFAULT_GAP);
+  if (carried_over == 0) fail($sformatf("%s: no miss of a key taken before the write came after it", label));
+  default_expect_word(word, label);
+  default_registers(word[31:0], word[63:32], label);
+endtask
+
+// DEFAULT ACTION
+task automatic run_default();
+  logic [31:0] status;
+  logic [1:0] resp;
+  int tree;
+  int first_copy;
+  int refused;
+
+  // Case small and its root misses
+  load_case("small");
+  if (load_errors > 0) return;
+  committed = -1;
+  tree = next_load_end(-1);
+  first_copy = key_count;
+  pool_root_misses(tree);
+  tree_keys = pool;
+  root_misses.delete();
+  foreach (pool[i]) if (pool[i] >= first_copy) root_misses.push_back(pool[i]);
+  if (root_misses.size() == 0) return;
+  watching_results = 1;
+  reset_all();
+  default_registers(32'h0, 32'h0, "after reset");
+
+  // Roots invalid
+  set_ingress(1);
+  default_feed(4'b0011);
+  default_pair(64'hC0A7_1D00_0000_0001, "roots invalid");
+  default_pair(64'hFFFF_FFFF_FFFF_FFFF, "all ones");
+  default_pair(64'h5A5A_A5A5_0F0F_F0F0, "alternate bits");
+
+  // Each half written twice
+  default_half(DEFAULT_LO, 32'h1111_1111, "first low half");
+  clocks(DEFAULT_GAP);
+  default_half(DEFAULT_LO, 32'h2222_2222, "second low half");
+  clocks(DEFAULT_GAP);
+  default_half(DEFAULT_HI, 32'h3333_3333, "first high half");
+  clocks(DEFAULT_GAP);
+  default_expect_word(64'h3333_3333_2222_2222, "first high half");
+  default_half(DEFAULT_HI, 32'h4444_4444, "second high half");
+  clocks(DEFAULT_GAP);
+  default_expect_word(64'h4444_4444_2222_2222, "second high half");
+  default_registers(32'h2222_2222, 32'h4444_4444, "two writes of each half");
+
+  // Partial strobes
+  u_axi.write_full(DEFAULT_LO, 32'h5555_5555, 4'b1110, 0, 0, 0, resp);
+  if (resp !== SLVERR) fail($sformatf("DEFAULT_LO write with WSTRB 1110 gave %b", resp));
+  clocks(DEFAULT_GAP);
+  u_axi.write_full(DEFAULT_HI, 32'h6666_6666, 4'b0111, 0, 0, 0, resp);
+  if (resp !== SLVERR) fail($sformatf("DEFAULT_HI write with WSTRB 0111 gave %b", resp));
+  clocks(DEFAULT_GAP);
+  default_expect_word(64'h4444_4444_2222_2222, "after partial strobes");
+  default_registers(32'h2222_2222, 32'h4444_4444, "after partial strobes");
+
+  // Live tree, miss ports swapped halfway
+  default_stop();
+  load_through(tree);
+  hit_beside_miss = '0;
+  miss_beside_hit = '0;
+  hit_then_miss = '0;
+  miss_then_hit = '0;
+  default_feed(4'b0011);
+  default_pair(64'h8000_0000_0000_0000, "live tree, misses on ports 0 and 1");
+  default_feed(4'b1100);
+  default_pair(64'h0123_4567_89AB_CDEF, "live tree, misses on ports 2 and 3");
+  for (int p = 0; p < 4; p++) begin
+    if (!hit_beside_miss[p] || !miss_beside_hit[p]) fail($sformatf("port %0d: no hit beside a miss of another port", p));
+    if (!hit_then_miss[p] || !miss_then_hit[p]) fail($sformatf("port %0d: no hit and miss in a row", p));
+  end
+
+  // rst_n with keys running
+  core_reset();
+  default_registers(32'h0, 32'h0, "after rst_n");
+  set_ingress(1);
+  default_feed(4'b0011);
+  default_expect_word(64'h0, "after rst_n");
+  default_pair(64'hA5A5_0000_0000_5A5A, "after rst_n");
+
+  // rst_n in each cycle of a write to DEFAULT_HI. A write taken after the reset applies the high half with the
+  // cleared low half.
+  default_stop();
+  refused = 0;
+  for (int k = 0; k < 6; k++) begin
+    fork
+      u_axi.write(DEFAULT_HI, 32'hE000_0000 + k, resp);
+      begin
+        repeat (k) @(posedge axi_aclk);
+        #0.05;
+        core_reset();
+      end
+    join
+    if (resp === SLVERR) refused++;
+    default_registers(default_low, default_word[63:32], $sformatf("rst_n %0d axi_aclk edges into a write", k));
+  end
+  if (refused == 0) fail("rst_n met no write to DEFAULT_HI while it executed");
+
+  // Word at 0
+  set_ingress(1);
+  default_feed(4'b0011);
+  default_pair(64'h0, "word at 0");
+
+  // Halves around staging and a commit
+  default_feed(4'b1100);
+  default_half(DEFAULT_LO, 32'hC1A5_51F1, "low half before staging");
+  stage_batch(tree, batch_root(tree));
+  commit_start(tree, 200);
+  default_half(DEFAULT_HI, 32'h7E57_0DD5, "high half during a commit");
+  read_status(status);
+  if (!status[COMMIT_BUSY]) fail("the commit ended before the high half was written");
+  commit_wait(tree, 1'b0);
+  clocks(DEFAULT_GAP);
+  default_expect_word(64'h7E57_0DD5_C1A5_51F1, "halves around a commit");
+  default_registers(32'hC1A5_51F1, 32'h7E57_0DD5, "halves around a commit");
+
+  // MBIST, low half written meanwhile
+  default_stop();
+  set_ingress(0);
+  axi_write(BIST_CTRL, 32'h1);
+  roots_invalid();
+  default_registers(32'hC1A5_51F1, 32'h7E57_0DD5, "MBIST running");
+  axi_write(DEFAULT_LO, 32'h0BB1_57ED);
+  bist_wait_axi(status);
+  if (status[BIST_FAIL_ANY] || status[ROOT_VALID]) fail($sformatf("STATUS %h after MBIST", status));
+  default_registers(32'h0BB1_57ED, 32'h7E57_0DD5, "after MBIST");
+  set_ingress(1);
+  default_feed(4'b0011);
+  default_expect_word(64'h7E57_0DD5_C1A5_51F1, "after MBIST");
+  default_half(DEFAULT_HI, 32'hB157_0000, "after MBIST");
+  clocks(DEFAULT_GAP);
+  default_expect_word(64'hB157_0000_0BB1_57ED, "high half after MBIST");
+  default_registers(32'h0BB1_57ED, 32'hB157_0000, "after MBIST");
+  default_stop();
+
+  $display("default: %0d writes of DEFAULT_LO and DEFAULT_HI, %0d misses, %0d of 6 writes met by rst_n refused",
+           default_writes, misses_seen, refused);
+  $display("default: hit beside miss %b, miss beside hit %b, hit then miss %b, miss then hit %b",
+           hit_beside_miss, miss_beside_hit, hit_then_miss, miss_then_hit);
+endtask
diff -ruN a/tb/coati_cls_tb_keys.sv b/tb/coati_cls_tb_keys.sv
--- a/tb/coati_cls_tb_keys.sv	2026-12-26 07:59:12.748244804 +0000
+++ b/tb/coati_cls_tb_keys.sv	2026-12-26 07:59:12.752464963 +0000
@@ -49,6 +49,8 @@
   bit     flushing = 0;
   bit     armed = 0;                    // results are checked once the resets have acted
 
+  logic [63:0] miss_action = '0;        // action of a miss presented in this cycle, set by the bench top
+
   task automatic fail(string message);
     errors++;
     if (errors <= 20) $display("BENCH FAIL keys at %0.3f ns: %s", $realtime, message);
@@ -133,6 +135,14 @@
     end
   end
 
+  // A miss carries the default word, which the case files leave at 0.
+  function automatic logic [65:0] expected_now(int k, int t);
+    logic [65:0] want;
+    want = expected(k, t);
+    if (!want[64]) want[63:0] = miss_action;
+    return want;
+  endfunction
+
   task automatic check_result(int p, logic [7:0] tag, logic hit, logic [63:0] action);
     int k;
     int low;
@@ -168,14 +178,14 @@
     last = -100;
     // A tree that the case gives no result for is skipped, but one of the others must match.
     for (int t = low; t <= high; t++) begin
-      want = expected(k, t);
+      want = expected_now(k, t);
       if (want[65] && want[64] == hit && want[63:0] == action) begin
         if (first == -100) first = t;
         last = t;
       end
     end
-    want_low = expected(k, low);
-    want = expected(k, high);
+    want_low = expected_now(k, low);
+    want = expected_now(k, high);
     if (!want_low[65] && !want[65]) begin
       fail($sformatf("key %0d of batch %0d sent while trees %0d to %0d may be live: bench schedule",
                      k, key_batch(k), low, high));
