// DEFAULT ACTION WORD
localparam int DEFAULT_GAP = 40;        // clk cycles of keys between two writes

logic [31:0] default_low = '0;          // held low half
logic [63:0] default_word = '0;         // applied word
bit          default_due = 0;           // default_word still to reach the checker
longint      default_edge = -10;        // clk edge of the last write to either half
int          default_writes = 0;

// WRITES ON THE PINS
logic [11:0] seen_awaddr = '0;
logic [31:0] seen_wdata = '0;
logic [3:0]  seen_wstrb = '0;
realtime     seen_aw_time = -1.0;

// RESULTS AROUND THE WRITES
bit       watching_results = 0;         // set by the runs that count misses
bit       miss_at_write = 0;            // a miss presented in the cycle of the last write
bit       miss_after_write = 0;         // and in the cycle after it
int       carried_over = 0;             // misses since the last write of keys taken before it
int       misses_seen = 0;
bit [3:0] hit_beside_miss = '0;         // per result port, with a nonzero word
bit [3:0] miss_beside_hit = '0;
bit [3:0] hit_then_miss = '0;
bit [3:0] miss_then_hit = '0;
bit [3:0] last_result_hit = '0;
bit [3:0] had_result = '0;

// Address and data of each write
always @(posedge axi_awvalid) begin
  #0.01;
  seen_awaddr = axi_awaddr;
  seen_aw_time = $realtime;
end

always @(posedge axi_wvalid) begin
  #0.01;
  seen_wdata = axi_wdata;
  seen_wstrb = axi_wstrb;
end

// A write executes at the clk edge on which axi_bvalid rises, and a result presented in that cycle still carries
// the old word. The checker therefore takes the new word one edge later.
always @(posedge axi_bvalid) begin
  realtime edge_time;
  edge_time = $realtime;
  #0.02;
  if (seen_awaddr == DEFAULT_LO || seen_awaddr == DEFAULT_HI) default_execute(edge_time);
  if (default_due) begin
    @(posedge clk);
    #0.02;
    if (default_due) u_keys.miss_action = default_word;
    default_due = 0;
  end
end

// The core leaves reset at the second clk edge after rst_n is released, the slave's copy of rst_n at the fourth
// axi_aclk edge.
realtime core_out_time = -1.0;
realtime slave_up_time = -1.0;
int      core_releases = 0;

always @(negedge rst_n) begin
  default_low = '0;
  default_word = '0;
  default_due = 0;
  u_keys.miss_action = '0;
  core_out_time = 1.0e12;
  slave_up_time = 1.0e12;
end

always @(posedge rst_n) begin
  repeat (2) @(posedge clk);
  if (rst_n) core_out_time = $realtime;
end

// The count runs in its own thread because rst_n may assert and be released again within the four edges. An
// edge in the time step of the release is not counted.
always @(posedge rst_n) begin
  core_releases++;
  fork
    begin
      automatic int release_number = core_releases;
      #0.001;
      repeat (4) @(posedge axi_aclk);
      if (core_releases == release_number && rst_n) slave_up_time = $realtime;
    end
  join_none
end

// A full-strobe write may be refused when rst_n asserted after its address was offered, or when it closed at
// an edge from an assertion of rst_n up to the rise of the slave's copy. One that executed at this edge with
// rst_n asserting just after it is cleared by that reset, and so is one answered OKAY at an edge while the core
// was in reset, before the slave's copy of the reset fell.
task automatic default_execute(realtime edge_time);
  bit strobes_full;
  bit slave_down;                       // closed while the slave's copy of rst_n may be low
  strobes_full = seen_wstrb == 4'hF;
  default_edge = u_keys.cycle;
  default_writes++;
  miss_at_write = 0;
  miss_after_write = 0;
  carried_over = 0;
  if (axi_bresp === OKAY && !strobes_full) begin
    fail($sformatf("write %h to %h with WSTRB %b accepted", seen_wdata, seen_awaddr, seen_wstrb));
  end
  slave_down = edge_time >= reset_time && edge_time <= slave_up_time;
  if (axi_bresp !== OKAY && strobes_full && !(reset_time > seen_aw_time) && !slave_down) begin
    fail($sformatf("write %h to %h refused with response %b", seen_wdata, seen_awaddr, axi_bresp));
  end
  if (axi_bresp !== OKAY || !strobes_full || reset_time >= edge_time) return;
  if (edge_time <= core_out_time) return;
  if (seen_awaddr == DEFAULT_LO) begin
    default_low = seen_wdata;
  end else begin
    default_word = {seen_wdata, default_low};
    default_due = 1;
  end
endtask

// Results of each cycle, sampled with the key checker
always begin
  wait (watching_results);
  @(posedge clk);
  #(period_ns - 0.15);
  watch_results();
end

task automatic watch_results();
  logic [3:0] misses;
  logic [3:0] hits;
  logic [7:0] tag;

  if (!u_keys.armed || u_keys.flushing || $isunknown(res_valid)) return;
  for (int p = 0; p < 4; p++) begin
    misses[p] = res_valid[p] && res_hit[p] === 1'b0;
    hits[p] = res_valid[p] && res_hit[p] === 1'b1;
  end

  // Misses next to the last write
  for (int p = 0; p < 4; p++) begin
    if (!misses[p]) continue;
    misses_seen++;
    if (u_keys.cycle == default_edge) miss_at_write = 1;
    if (u_keys.cycle == default_edge + 1) miss_after_write = 1;
    tag = res_tag[8*p +: 8];
    if (u_keys.cycle > default_edge && u_keys.busy_cycle[p][tag] <= default_edge) carried_over++;
  end

  // Hits and misses side by side
  if (u_keys.miss_action == 64'h0) return;
  for (int p = 0; p < 4; p++) begin
    if (hits[p] && (misses & ~(4'b0001 << p)) != 4'h0) hit_beside_miss[p] = 1;
    if (misses[p] && (hits & ~(4'b0001 << p)) != 4'h0) miss_beside_hit[p] = 1;
    if (!res_valid[p]) continue;
    if (had_result[p] && last_result_hit[p] && misses[p]) hit_then_miss[p] = 1;
    if (had_result[p] && !last_result_hit[p] && hits[p]) miss_then_hit[p] = 1;
    last_result_hit[p] = hits[p];
    had_result[p] = 1;
  end
endtask

// HELPERS
task automatic default_registers(logic [31:0] low, logic [31:0] high, string label);
  axi_read_expect(DEFAULT_LO, low, '1, {label, ": DEFAULT_LO"});
  axi_read_expect(DEFAULT_HI, high, '1, {label, ": DEFAULT_HI"});
endtask

task automatic default_expect_word(logic [63:0] word, string label);
  if (u_keys.miss_action !== word) fail($sformatf("%s: misses are checked against %h, want %h", label, u_keys.miss_action, word));
endtask

// REGISTERS (AXI RUN)
// Only misses show the applied low half, so every key of case small is sent after each step. With the roots
// invalid they all miss.
task automatic default_misses(logic [63:0] word, string label);
  int misses;
  default_expect_word(word, label);
  misses = misses_seen;
  send_batch_keys(next_load_end(-1), 3000);
  if (misses_seen - misses != key_count) fail($sformatf("%s: %0d misses for %0d keys", label, misses_seen - misses, key_count));
endtask

task automatic check_default_registers();
  logic [1:0] resp;

  load_case("small");
  if (load_errors > 0) return;
  watching_results = 1;
  set_ingress(1);
  default_misses(64'h0, "default word after reset");

  // Low half held, then applied
  axi_write(DEFAULT_LO, 32'h8E1F_3C2D);
  axi_read_expect(DEFAULT_LO, 32'h8E1F_3C2D, '1, "DEFAULT_LO holds the low half");
  axi_read_expect(DEFAULT_HI, 32'h0, '1, "DEFAULT_HI before the high half");
  default_misses(64'h0, "low half written alone");
  axi_write(DEFAULT_HI, 32'h7A65_B094);
  axi_read_expect(DEFAULT_LO, 32'h8E1F_3C2D, '1, "DEFAULT_LO after the high half");
  axi_read_expect(DEFAULT_HI, 32'h7A65_B094, '1, "DEFAULT_HI");
  default_misses(64'h7A65_B094_8E1F_3C2D, "both halves written");

  // New low half until the next high half
  axi_write(DEFAULT_LO, 32'h0123_4567);
  axi_read_expect(DEFAULT_LO, 32'h0123_4567, '1, "DEFAULT_LO held again");
  axi_read_expect(DEFAULT_HI, 32'h7A65_B094, '1, "DEFAULT_HI with a new low half held");
  default_misses(64'h7A65_B094_8E1F_3C2D, "second low half held");
  axi_write(DEFAULT_HI, 32'hFEDC_BA98);
  axi_read_expect(DEFAULT_HI, 32'hFEDC_BA98, '1, "DEFAULT_HI");
  default_misses(64'hFEDC_BA98_0123_4567, "second word applied");

  // Partial strobes
  for (int s = 0; s < 15; s++) begin
    u_axi.write_full(DEFAULT_LO, 32'h5555_5555, 4'(s), 0, 0, 0, resp);
    if (resp !== SLVERR) fail($sformatf("DEFAULT_LO write with WSTRB %b gave %b", 4'(s), resp));
    u_axi.write_full(DEFAULT_HI, 32'hAAAA_AAAA, 4'(s), 0, 0, 0, resp);
    if (resp !== SLVERR) fail($sformatf("DEFAULT_HI write with WSTRB %b gave %b", 4'(s), resp));
  end
  axi_read_expect(DEFAULT_LO, 32'h0123_4567, '1, "DEFAULT_LO after partial strobes");
  axi_read_expect(DEFAULT_HI, 32'hFEDC_BA98, '1, "DEFAULT_HI after partial strobes");
  default_misses(64'hFEDC_BA98_0123_4567, "after partial strobes");

  // Keys running
  default_roots_invalid(next_load_end(-1));
  set_ingress(0);
  watching_results = 0;
endtask

// KEYS PER RESULT PORT
int       port_keys [4][$];
int       port_next [4];
longint   port_start [4];               // first clk edge at which a port is fed
bit [3:0] port_feed = '0;
int       root_misses [$];              // copies of keys that miss at the root
int       tree_keys [$];                // keys of the tree with those copies

always begin
  wait (port_feed != 4'h0);
  @(posedge clk);
  #0.05;
  for (int p = 0; p < 4; p++) begin
    if (port_feed[p] && u_keys.cycle >= port_start[p] && port_keys[p].size() > 0 && u_keys.queue[p].size() < 2) begin
      u_keys.push(p, port_keys[p][port_next[p] % port_keys[p].size()]);
      port_next[p]++;
    end
  end
end

// The keys of tree t and copies of some that miss at its root, added to the case. The feeder's pool is kept.
task automatic default_key_lists(int t);
  int kept [$];
  int first_copy;

  kept = pool;
  first_copy = key_count;
  pool_root_misses(t);
  tree_keys = pool;
  root_misses.delete();
  foreach (pool[i]) if (pool[i] >= first_copy) root_misses.push_back(pool[i]);
  pool = kept;
  if (root_misses.size() == 0) fail($sformatf("case %s: no copy of a key of tree %0d misses at the root", case_name, t));
endtask

task automatic default_stop();
  port_feed = '0;
  u_keys.wait_idle(3000);
endtask

// Ports in miss_ports take root misses, the others the keys of the tree. A port of misses takes a key every
// two cycles, so ports 1 and 3 start a cycle after ports 0 and 2: two miss ports side by side then present a
// miss in every cycle, on both sides of each write.
task automatic default_feed(logic [3:0] miss_ports);
  default_stop();
  for (int p = 0; p < 4; p++) begin
    port_keys[p] = miss_ports[p] ? root_misses : tree_keys;
    port_next[p] = 17 * p;
    port_start[p] = u_keys.cycle + 2 + p % 2;
  end
  port_feed = 4'hF;
  clocks(100);
endtask

// One half written with keys running
task automatic default_half(logic [11:0] addr, logic [31:0] data, string label);
  axi_write(addr, data);
  if (!miss_at_write) fail($sformatf("%s: no miss presented in the cycle of the write to %h", label, addr));
  if (addr == DEFAULT_HI && !miss_after_write) fail($sformatf("%s: no miss presented in the cycle after the write to %h", label, addr));
endtask

// Both halves with keys running
task automatic default_pair(logic [63:0] word, string label);
  logic [31:0] high_before;
  int misses;

  high_before = default_word[63:32];
  default_half(DEFAULT_LO, word[31:0], label);
  misses = misses_seen;
  clocks(DEFAULT_GAP);
  if (misses_seen == misses) fail($sformatf("%s: no miss between the two halves", label));
  default_registers(word[31:0], high_before, {label, ", low half written"});

  default_half(DEFAULT_HI, word[63:32], label);
  clocks(DEFAULT_GAP);
  if (carried_over == 0) fail($sformatf("%s: no miss of a key taken before the write came after it", label));
  default_expect_word(word, label);
  default_registers(word[31:0], word[63:32], label);
endtask

task automatic default_summary(string label);
  $display("default word, %s: %0d writes of DEFAULT_LO and DEFAULT_HI, %0d misses", label, default_writes, misses_seen);
endtask

// ROOTS INVALID, KEYS RUNNING (AXI RUN)
task automatic default_roots_invalid(int tree);
  logic [1:0] resp;

  default_key_lists(tree);
  default_feed(4'b0011);
  default_pair(64'hC0A7_1D00_0000_0001, "roots invalid");
  default_pair(64'hFFFF_FFFF_FFFF_FFFF, "all ones");
  default_pair(64'h5A5A_A5A5_0F0F_F0F0, "alternate bits");

  // Each half written twice
  default_half(DEFAULT_LO, 32'h1111_1111, "first low half");
  clocks(DEFAULT_GAP);
  default_half(DEFAULT_LO, 32'h2222_2222, "second low half");
  clocks(DEFAULT_GAP);
  default_half(DEFAULT_HI, 32'h3333_3333, "first high half");
  clocks(DEFAULT_GAP);
  default_expect_word(64'h3333_3333_2222_2222, "first high half");
  default_half(DEFAULT_HI, 32'h4444_4444, "second high half");
  clocks(DEFAULT_GAP);
  default_expect_word(64'h4444_4444_2222_2222, "second high half");
  default_registers(32'h2222_2222, 32'h4444_4444, "two writes of each half");

  // Partial strobes
  u_axi.write_full(DEFAULT_LO, 32'h5555_5555, 4'b1110, 0, 0, 0, resp);
  if (resp !== SLVERR) fail($sformatf("DEFAULT_LO write with WSTRB 1110 gave %b", resp));
  clocks(DEFAULT_GAP);
  u_axi.write_full(DEFAULT_HI, 32'h6666_6666, 4'b0111, 0, 0, 0, resp);
  if (resp !== SLVERR) fail($sformatf("DEFAULT_HI write with WSTRB 0111 gave %b", resp));
  clocks(DEFAULT_GAP);
  default_expect_word(64'h4444_4444_2222_2222, "after partial strobes");
  default_registers(32'h2222_2222, 32'h4444_4444, "after partial strobes");
  default_stop();
  default_summary("roots invalid");
endtask

// LIVE TREE (AXI RUN)
// Hits and misses side by side on a committed tree, the halves around a commit of that tree, then the word
// back at 0.
task automatic default_live_tree();
  logic [31:0] status;
  int tree;

  tree = live_tree;
  if (tree < 0) begin
    fail("the default word's checks on a live tree found no tree live");
    return;
  end
  default_key_lists(tree);
  watching_results = 1;
  set_ingress(1);

  // Miss ports swapped halfway
  hit_beside_miss = '0;
  miss_beside_hit = '0;
  hit_then_miss = '0;
  miss_then_hit = '0;
  default_feed(4'b0011);
  default_pair(64'h8000_0000_0000_0000, "live tree, misses on ports 0 and 1");
  default_feed(4'b1100);
  default_pair(64'h0123_4567_89AB_CDEF, "live tree, misses on ports 2 and 3");
  for (int p = 0; p < 4; p++) begin
    if (!hit_beside_miss[p] || !miss_beside_hit[p]) fail($sformatf("port %0d: no hit beside a miss of another port", p));
    if (!hit_then_miss[p] || !miss_then_hit[p]) fail($sformatf("port %0d: no hit and miss in a row", p));
  end
  $display("default word: hit beside miss %b, miss beside hit %b, hit then miss %b, miss then hit %b",
           hit_beside_miss, miss_beside_hit, hit_then_miss, miss_then_hit);

  // Halves around staging and a commit
  default_half(DEFAULT_LO, 32'hC1A5_51F1, "low half before staging");
  stage_batch(tree, batch_root(tree));
  commit_start(tree, 200);
  default_half(DEFAULT_HI, 32'h7E57_0DD5, "high half during a commit");
  read_status(status);
  if (!status[COMMIT_BUSY]) fail("the commit ended before the high half was written");
  commit_wait(tree, 1'b0);
  clocks(DEFAULT_GAP);
  default_expect_word(64'h7E57_0DD5_C1A5_51F1, "halves around a commit");
  default_registers(32'hC1A5_51F1, 32'h7E57_0DD5, "halves around a commit");

  // Word at 0
  default_feed(4'b0011);
  default_pair(64'h0, "word at 0");
  default_stop();
  watching_results = 0;
  default_summary("live tree");
endtask

// RESETS (RESETS RUN)
// The tree is committed again first, so rst_n meets keys of a live tree.
task automatic default_resets(int tree);
  logic [1:0] resp;
  int refused;

  default_key_lists(tree);
  watching_results = 1;
  set_ingress(1);
  commit_batch(tree);
  default_feed(4'b1100);
  default_pair(64'h0123_4567_89AB_CDEF, "before rst_n");

  // rst_n with keys running
  core_reset();
  default_registers(32'h0, 32'h0, "after rst_n");
  set_ingress(1);
  default_feed(4'b0011);
  default_expect_word(64'h0, "after rst_n");
  default_pair(64'hA5A5_0000_0000_5A5A, "after rst_n");

  // rst_n in each cycle of a write to DEFAULT_HI. A write taken after the reset applies the high half with the
  // cleared low half.
  default_stop();
  refused = 0;
  for (int k = 0; k < 6; k++) begin
    fork
      u_axi.write(DEFAULT_HI, 32'hE000_0000 + k, resp);
      begin
        repeat (k) @(posedge axi_aclk);
        #0.05;
        core_reset();
      end
    join
    if (resp === SLVERR) refused++;
    default_registers(default_low, default_word[63:32], $sformatf("rst_n %0d axi_aclk edges into a write", k));
  end
  if (refused == 0) fail("rst_n met no write to DEFAULT_HI while it executed");
  watching_results = 0;
  $display("default word: %0d of 6 writes met by rst_n refused", refused);
  default_summary("resets");
endtask

// MBIST (BIST_TAP RUN)
// A word is written before the start and read back during the run, which also takes a new low half.
task automatic default_before_mbist();
  axi_write(DEFAULT_LO, 32'hC1A5_51F1);
  axi_write(DEFAULT_HI, 32'h7E57_0DD5);
  default_expect_word(64'h7E57_0DD5_C1A5_51F1, "before MBIST");
endtask

task automatic default_during_mbist();
  logic [31:0] status;
  default_registers(32'hC1A5_51F1, 32'h7E57_0DD5, "MBIST running");
  axi_write(DEFAULT_LO, 32'h0BB1_57ED);
  read_status(status);
  if (!status[BIST_BUSY]) fail("MBIST ended before DEFAULT_LO was written");
endtask

// After the run, with the roots invalid: misses carry the word from before, then the new low half with a high
// half written with keys running.
task automatic default_after_mbist(int tree);
  default_registers(32'h0BB1_57ED, 32'h7E57_0DD5, "after MBIST");
  default_key_lists(tree);
  watching_results = 1;
  set_ingress(1);
  default_feed(4'b0011);
  default_expect_word(64'h7E57_0DD5_C1A5_51F1, "after MBIST");
  default_half(DEFAULT_HI, 32'hB157_0000, "after MBIST");
  clocks(DEFAULT_GAP);
  default_expect_word(64'hB157_0000_0BB1_57ED, "high half after MBIST");
  default_registers(32'h0BB1_57ED, 32'hB157_0000, "after MBIST");
  default_stop();
  watching_results = 0;
  default_summary("MBIST");
endtask
