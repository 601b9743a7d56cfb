// AFTER A RESET
task automatic check_idle_outputs(string label);
  logic [31:0] status;
  if ($isunknown({key_ready, res_valid, tdo, axi_aclk, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
    fail($sformatf("%s: control output unknown", label));
  end
  if (res_valid !== 4'h0) fail($sformatf("%s: res_valid %b", label, res_valid));
  if (key_ready !== 4'h0) fail($sformatf("%s: key_ready %b with ingress closed", label, key_ready));
  axi_read_expect(ID, ID_VALUE, '1, label);
  axi_read_expect(CTRL, 32'h0, '1, label);
  axi_read_expect(ROOT_LO, 32'h0, '1, label);
  axi_read_expect(ROOT_HI, 32'h0, '1, label);
  axi_read_expect(BIST_FAIL_LO, 32'h0, '1, label);
  axi_read_expect(BIST_FAIL_HI, 32'h0, '1, label);
  axi_read_expect(DEFAULT_LO, 32'h0, '1, label);
  axi_read_expect(DEFAULT_HI, 32'h0, '1, label);
  read_status(status);
  if (status !== 32'h0000_0002) fail($sformatf("%s: STATUS %h, want only commit_ready", label, status));
endtask

// Asserts rst_n for its minimum length and watches the ports until the reset pipe has let go.
task automatic core_reset_checked(bit random_start);
  int aclk_edges;
  bit watching;

  if (random_start) #($urandom_range(1000) * period_ns / 1000.0);
  core_reset_assert();
  #0.01;
  if (key_ready !== 4'h0) fail($sformatf("key_ready %b just after rst_n", key_ready));
  aclk_edges = 0;
  watching = 1;
  fork
    begin
      @(posedge clk);
      #0.05;
      if (res_valid !== 4'h0) fail($sformatf("res_valid %b at the first edge of rst_n", res_valid));
      repeat (RST_CYCLES - 1) begin
        @(posedge clk);
        #0.05;
      end
      rst_n = 1'b1;
      u_keys.flushing = 0;
      clocks(6);
      watching = 0;
    end
    begin
      while (watching) begin
        @(posedge axi_aclk or negedge watching);
        if (watching) aclk_edges++;
      end
    end
  join
  if (aclk_edges < 2) fail($sformatf("axi_aclk gave %0d edges through rst_n alone", aclk_edges));
endtask

// Holds rst_n and axi_aresetn together for some clk cycles and counts the clk edges from the release to the
// first axi_aclk edge.
task automatic divider_hold(int hold, output int restart);
  int edges;
  bit watching;

  @(posedge clk);
  #0.05;
  core_reset_assert();
  axi_aresetn = 1'b0;
  @(posedge clk);
  #0.05;
  edges = 0;
  watching = 1;
  fork
    begin
      clocks(hold);
      watching = 0;
    end
    begin
      while (watching) begin
        @(posedge axi_aclk or negedge watching);
        if (watching) edges++;
      end
    end
  join
  if (edges != 0) fail($sformatf("axi_aclk gave %0d edges with rst_n and axi_aresetn held", edges));

  #0.05;
  rst_n = 1'b1;
  axi_aresetn = 1'b1;
  u_keys.flushing = 0;
  restart = 0;
  do begin
    @(posedge clk);
    #0.01;
    restart++;
  end while (axi_aclk !== 1'b1 && restart < 20);
endtask

// Asserts rst_n in each cycle before the action read of a lone key on every pipeline. The key is lost,
// and the result fields keep the last result.
task automatic reset_at_result(int k);
  int latency;
  int sent;
  longint handshake;

  set_ingress(1);
  clocks(60);
  u_keys.push(2, k);
  u_keys.wait_idle(300);
  latency = u_keys.latency_last[2];
  for (int d = latency - 6; d < latency; d++) begin
    set_ingress(1);
    clocks(60);
    sent = u_keys.sent[2];
    for (int p = 0; p < 4; p++) u_keys.push(p, k);
    while (u_keys.sent[2] == sent) @(posedge clk);
    handshake = u_keys.handshake_cycle[2];
    while (u_keys.cycle < handshake + d) @(posedge clk);
    #0.05;
    core_reset_assert();
    core_reset_release();
    clocks(60);
  end
endtask

// In capture mode rst_n reaches the core without its synchronizer, so a reset across a single clk edge is
// the whole reset. key_ready must stay 0 after it until ingress is opened again.
task automatic capture_mode_reset();
  set_ingress(1);
  clocks(10);
  if (key_ready !== 4'hF) fail($sformatf("key_ready %b with ingress open before the capture-mode reset", key_ready));
  @(posedge clk);
  #0.05;
  test_mode = 1'b1;
  clocks(2);
  #0.05;
  core_reset_assert();
  @(posedge clk);
  #0.05;
  rst_n = 1'b1;
  u_keys.flushing = 0;
  repeat (8) begin
    #0.01;
    if (key_ready !== 4'h0) fail($sformatf("key_ready %b after a one-edge reset in capture mode", key_ready));
    @(posedge clk);
    #0.05;
  end
  test_mode = 1'b0;
  clocks(4);
  if (key_ready !== 4'h0) fail($sformatf("key_ready %b after capture mode", key_ready));
  axi_read_expect(CTRL, 32'h0, '1, "CTRL after a one-edge reset in capture mode");
endtask

// rst_n alone, with axi_aresetn high, at offsets of 1/24 of a clk period over five axi_aclk cycles from the
// cycle before the master raises its valids: valids about to rise, held and ready, the access held, executing,
// and its response waiting. An access that closes from the fourth axi_aclk edge after the assertion to the
// fourth after the release is answered with SLVERR and rdata 0, and SLVERR changes nothing. One that closes at
// the first or second edge gets the register file's answer. An OKAY read returns the word written or 0, never
// a mix, and an access whose valids rise after the release is not lost.
int sweep_trials = 0;
int sweep_refused = 0;

task automatic sweep_trial(bit is_write, int hold_cycles, real offset_ns, logic [31:0] pattern);
  logic [31:0] data;
  logic [31:0] after;
  logic [1:0] resp;
  realtime base;
  realtime rise_time;
  int fall_edge;
  int rise_edge;
  int close_edge;
  int from_fall;
  int from_rise;
  string label;

  if (!is_write) axi_write(ROOT_LO, pattern);
  @(posedge axi_aclk);
  base = $realtime + 2.0 * period_ns;
  data = '0;
  fork
    if (is_write) u_axi.write(ROOT_LO, pattern, resp);
    else u_axi.read(ROOT_LO, data, resp);
    begin
      #(base + offset_ns - $realtime);
      core_reset_assert();
      fall_edge = aclk_edges;
      repeat (hold_cycles) @(posedge clk);
      #0.05;
      rst_n = 1'b1;
      u_keys.flushing = 0;
      rise_edge = aclk_edges;
      rise_time = $realtime;
    end
  join
  close_edge = is_write ? bvalid_edge : rvalid_edge;
  repeat (8) @(posedge axi_aclk);
  axi_read(ROOT_LO, after);

  // Edges counted from the assertion and the release to the one that closed the access
  from_fall = close_edge - fall_edge;
  from_rise = close_edge - rise_edge;
  label = $sformatf("rst_n %0.3f ns into a %s held %0d clk cycles, closed %0d axi_aclk edges after it fell and %0d after it rose",
                    offset_ns, is_write ? "write" : "read", hold_cycles, from_fall, from_rise);
  sweep_trials++;
  if (resp === SLVERR) sweep_refused++;

  if (resp !== OKAY && resp !== SLVERR) fail($sformatf("%s: response %b", label, resp));
  if (resp === SLVERR && data !== 32'h0) fail($sformatf("%s: SLVERR with rdata %h", label, data));
  if (from_fall >= 4 && from_rise <= 4 && resp !== SLVERR) begin
    fail($sformatf("%s: response %b rdata %h, want SLVERR", label, resp, data));
  end
  if (from_fall >= 1 && from_fall <= 2 && resp !== OKAY) fail($sformatf("%s: response %b, want the register file's OKAY", label, resp));
  if (from_rise > 4 && resp !== OKAY) fail($sformatf("%s: response %b after the reset", label, resp));
  if (base + 0.1 > rise_time && resp !== OKAY) fail($sformatf("%s: valids raised after the release, response %b", label, resp));
  if (is_write) begin
    if (resp === SLVERR && after !== 32'h0) fail($sformatf("%s: SLVERR, yet ROOT_LO reads %h after the reset", label, after));
    if (resp === OKAY && from_rise > 4 && after !== pattern) fail($sformatf("%s: ROOT_LO reads %h, want %h", label, after, pattern));
  end else begin
    if (resp === OKAY && data !== pattern && data !== 32'h0) fail($sformatf("%s: OKAY with rdata %h, want %h or 0", label, data, pattern));
    if (resp === OKAY && from_fall <= 0 && data !== pattern) fail($sformatf("%s: rdata %h before the reset, want %h", label, data, pattern));
    if (resp === OKAY && from_rise > 4 && data !== 32'h0) fail($sformatf("%s: rdata %h after the reset, want 0", label, data));
  end
endtask

task automatic reset_sweep();
  int holds [2] = '{RST_CYCLES, 12};
  foreach (holds[h]) begin
    for (int i = -2 * 24; i < 8 * 24; i++) begin
      sweep_trial(1'b1, holds[h], 0.01 + i * period_ns / 24.0, {8'hA5, 8'(i), 8'(h), 8'h3C});
      sweep_trial(1'b0, holds[h], 0.01 + i * period_ns / 24.0, {8'h5A, 8'(i), 8'(h), 8'hC3});
    end
  end
  $display("rst_n sweep: %0d accesses, %0d answered with SLVERR", sweep_trials, sweep_refused);
  if (sweep_refused == 0) fail("the rst_n sweep met no access in the reset");
endtask

// RESETS
task automatic run_resets();
  logic [31:0] previous_status;
  logic [31:0] status;
  logic [31:0] data;
  logic [1:0] resp;
  logic [63:0] out;
  logic [3:0] captured;
  int received;
  int tree;
  int restart [2];

  // Start from whatever the simulator put in every flop and memory
  load_case("small");
  if (load_errors > 0) return;
  reset_all();
  check_idle_outputs("first reset");
  load_through(next_load_end(-1));
  tree = live_tree;
  set_ingress(1);
  pool_batch(tree);
  feed_pipes = 4'hF;
  feed_by_file = 0;
  feeding = 1;
  clocks(200);

  // rst_n alone in mid-traffic. Keys and an AXI write wait from the first cycle after it, and keys miss
  // until the last batch is committed again, since the memories keep the tree.
  repeat (2) begin
    clocks($urandom_range(60));
    received = u_keys.received[0];
    core_reset_checked(1'b1);
    fork
      u_axi.write(CTRL, 32'h1, resp);
      clocks(150);
    join
    if (resp !== OKAY) fail($sformatf("CTRL write in the first cycle after rst_n gave %b", resp));
    read_status(status);
    if (status[ROOT_VALID] !== 1'b0 || status[GEN] !== 1'b0) fail($sformatf("STATUS %h after rst_n", status));
    if (u_keys.received[0] == received) fail("no key classified after rst_n");
    commit_batch(tree);
    clocks(200);
  end

  // axi_aresetn alone in mid-traffic, then a read in the first cycle
  read_status(previous_status);
  axi_reset();
  u_axi.read(ID, data, resp);
  if (resp !== OKAY || data !== ID_VALUE) fail($sformatf("first read after axi_aresetn: %h response %b", data, resp));
  read_status(status);
  if ((status & 32'h0000_001F) !== (previous_status & 32'h0000_001F)) fail($sformatf("STATUS %h after axi_aresetn, %h before", status, previous_status));
  axi_read_expect(CTRL, 32'h1, '1, "CTRL after axi_aresetn alone");
  clocks(300);

  // trst_n alone in the middle of a shift, then IDCODE from the first tck cycle
  u_tap.enter_shift_dr();
  tck_cycles(7);
  tap_reset();
  u_tap.shift_dr(32, 64'h0, out);
  if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h right after trst_n", out[31:0]));
  clocks(100);

  // rst_n and axi_aresetn held together stop axi_aclk, which restarts in a fixed phase
  divider_hold(5, restart[0]);
  divider_hold(6, restart[1]);
  if (restart[0] != restart[1]) fail($sformatf("axi_aclk restarted %0d and %0d clk edges after the resets", restart[0], restart[1]));

  // rst_n and axi_aresetn together from a random point
  clocks($urandom_range(100));
  #($urandom_range(1000) * period_ns / 1000.0);
  core_reset_assert();
  axi_aresetn = 1'b0;
  clocks(RST_CYCLES);
  #0.05;
  rst_n = 1'b1;
  axi_aresetn = 1'b1;
  u_keys.flushing = 0;
  u_axi.read(ID, data, resp);
  if (resp !== OKAY || data !== ID_VALUE) fail($sformatf("first read after both resets: %h response %b", data, resp));
  read_status(status);
  if (status[ROOT_VALID] !== 1'b0 || status[23:16] != 0) fail($sformatf("STATUS %h after both resets", status));
  set_ingress(1);
  clocks(200);
  commit_batch(tree);
  clocks(200);

  // rst_n alone in each cycle of an AXI read. A read the slave had taken is answered with SLVERR and 0,
  // any other completes.
  feeding = 0;
  u_keys.wait_idle(2000);
  for (int k = 0; k < 6; k++) begin
    fork
      u_axi.read(ID, data, resp);
      begin
        repeat (k) @(posedge axi_aclk);
        #0.05;
        core_reset_checked(1'b0);
      end
    join
    if (!(resp === OKAY && data === ID_VALUE) && !(resp === SLVERR && data === 32'h0)) begin
      fail($sformatf("read with rst_n in its cycle %0d: %h response %b", k, data, resp));
    end
  end

  // rst_n alone at every offset of a write and a read
  reset_sweep();

  // Default word through rst_n
  default_resets(tree);

  // rst_n around the action read
  reset_at_result(pool[0]);

  // rst_n for one clk edge in capture mode
  capture_mode_reset();
  set_ingress(1);
  commit_batch(tree);

  // All three from a random point, then every port in its first cycle
  clocks($urandom_range(50));
  reset_all();
  fork
    u_axi.read(ID, data, resp);
    u_tap.load_ir(u_tap.IR_IDCODE, captured);
  join
  if (resp !== OKAY || data !== ID_VALUE) fail($sformatf("first read after all resets: %h response %b", data, resp));
  if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));
  check_idle_outputs("all resets");
  commit_batch(tree);
  set_ingress(1);
  send_batch_keys(tree, 3000);
endtask

// AXI
task automatic run_axi();
  logic [31:0] data;
  logic [31:0] status;
  logic [1:0] resp;
  logic [11:0] unmapped [9] = '{12'h02C, 12'h02A, 12'h100, 12'h400, 12'h7FC, 12'hC00, 12'hFFC, 12'h005, 12'h802};
  logic [11:0] write_only [3] = '{COMMIT, BIST_CTRL, STAGE};
  logic [11:0] read_only [4] = '{ID, STATUS, BIST_FAIL_LO, BIST_FAIL_HI};

  reset_all();
  check_idle_outputs("reset");

  // Readable registers
  axi_read_expect(ID, ID_VALUE, '1, "ID");
  axi_read_expect(CTRL, 32'h0, '1, "CTRL");
  axi_read_expect(BIST_FAIL_LO, 32'h0, '1, "BIST_FAIL_LO");
  axi_read_expect(BIST_FAIL_HI, 32'h0, '1, "BIST_FAIL_HI");
  axi_read_expect(DEFAULT_LO, 32'h0, '1, "DEFAULT_LO");
  axi_read_expect(DEFAULT_HI, 32'h0, '1, "DEFAULT_HI");

  // CTRL and key ingress
  axi_write(CTRL, 32'hFFFF_FFFF);
  axi_read_expect(CTRL, 32'h1, '1, "CTRL holds only ingress_open");
  clocks(10);
  if (key_ready !== 4'hF) fail($sformatf("key_ready %b with ingress open", key_ready));
  axi_write(CTRL, 32'h0);
  axi_read_expect(CTRL, 32'h0, '1, "CTRL");
  clocks(10);
  if (key_ready !== 4'h0) fail($sformatf("key_ready %b with ingress closed", key_ready));

  // ROOT registers
  axi_write(ROOT_LO, 32'h1234_5678);
  axi_write(ROOT_HI, 32'h9ABC_DEF0);
  axi_read_expect(ROOT_LO, 32'h1234_5678, '1, "ROOT_LO");
  axi_read_expect(ROOT_HI, 32'h9ABC_DEF0, '1, "ROOT_HI");
  axi_write(ROOT_LO, 32'hEDCB_A987);
  axi_read_expect(ROOT_LO, 32'hEDCB_A987, '1, "ROOT_LO");

  // Staging count
  stage_word(5, 64'h0123_4567_89AB_CDEF, OKAY, "stage word 5");
  read_status(status);
  if (status[23:16] != 8'd6) fail($sformatf("stage_count %0d after word 5, want 6", status[23:16]));
  stage_word(2, 64'h0, OKAY, "stage word 2");
  read_status(status);
  if (status[23:16] != 8'd6) fail($sformatf("stage_count %0d after word 2, want 6", status[23:16]));
  stage_word(127, 64'h0, OKAY, "stage word 127");
  read_status(status);
  if (status[23:16] != 8'd128) fail($sformatf("stage_count %0d after word 127, want 128", status[23:16]));

  // Illegal reads and writes
  foreach (unmapped[i]) begin
    u_axi.read(unmapped[i], data, resp);
    if (resp !== SLVERR) fail($sformatf("read of unmapped %h gave %b", unmapped[i], resp));
    axi_write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, "write to an unmapped address");
  end
  foreach (write_only[i]) begin
    u_axi.read(write_only[i], data, resp);
    if (resp !== SLVERR || data !== 32'h0) fail($sformatf("read of write-only %h gave %h response %b", write_only[i], data, resp));
  end
  foreach (read_only[i]) axi_write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
  axi_read_expect(ID, ID_VALUE, '1, "ID after a write");
  axi_read_expect(BIST_FAIL_LO, 32'h0, '1, "BIST_FAIL_LO after a write");

  // Partial strobes change nothing
  for (int s = 0; s < 15; s++) begin
    u_axi.write_full(ROOT_LO, 32'h5555_5555, 4'(s), 0, 0, 0, resp);
    if (resp !== SLVERR) fail($sformatf("WSTRB %b gave %b", 4'(s), resp));
  end
  u_axi.write_full(CTRL, 32'h1, 4'b0001, 0, 0, 0, resp);
  if (resp !== SLVERR) fail("CTRL write with WSTRB 0001 accepted");
  axi_read_expect(ROOT_LO, 32'hEDCB_A987, '1, "ROOT_LO after partial strobes");
  axi_read_expect(CTRL, 32'h0, '1, "CTRL after a partial strobe");

  check_default_registers();

  // COMMIT with nothing staged, after a reset that clears the count
  core_reset();
  axi_write_expect(COMMIT, 32'h1, SLVERR, "COMMIT with nothing staged");
  read_status(status);
  if (status[COMMIT_BUSY] || status[ROOT_VALID]) fail($sformatf("STATUS %h after a refused COMMIT", status));

  // Channel order and back-pressure
  u_axi.write_full(ROOT_LO, 32'h0BAD_F00D, 4'hF, 0, 3, 0, resp);
  if (resp !== OKAY) fail("AW before W refused");
  axi_read_expect(ROOT_LO, 32'h0BAD_F00D, '1, "AW before W");
  u_axi.write_full(ROOT_HI, 32'hFEED_BEEF, 4'hF, 4, 0, 0, resp);
  if (resp !== OKAY) fail("W before AW refused");
  axi_read_expect(ROOT_HI, 32'hFEED_BEEF, '1, "W before AW");
  u_axi.write_full(ROOT_LO, 32'h1357_9BDF, 4'hF, 1, 1, 6, resp);
  if (resp !== OKAY) fail("write with B held refused");
  u_axi.write_full(CTRL, 32'h0, 4'hF, 2, 0, 3, resp);
  if (resp !== OKAY) fail("write with B held refused");
  for (int d = 0; d < 5; d++) begin
    u_axi.read_full(ROOT_LO, d, data, resp);
    if (resp !== OKAY || data !== 32'h1357_9BDF) fail($sformatf("read with R held %0d cycles: %h %b", d, data, resp));
  end
  u_axi.read_full(STAGE, 4, data, resp);
  if (resp !== SLVERR || data !== 32'h0) fail("held read of STAGE");

  commit_errors();
  default_live_tree();
endtask

// COMMIT ERRORS
task automatic check_after_error(string label, logic [31:0] earlier);
  logic [31:0] status;
  read_status(status);
  if (status[COMMIT_ERROR] !== 1'b1 || status[COMMIT_BUSY] || status[23:16] != 0) fail($sformatf("%s: STATUS %h", label, status));
  if (status[GEN] !== earlier[GEN] || status[ROOT_VALID] !== earlier[ROOT_VALID]) fail($sformatf("%s: STATUS %h, %h before", label, status, earlier));
  axi_write_expect(COMMIT, 32'h1, SLVERR, $sformatf("%s: COMMIT with the buffer marked empty", label));
endtask

// The short batch writes its entries, and the last entry alone then completes the tree.
task automatic commit_errors();
  logic [31:0] earlier;
  int last;
  int words;

  load_case("small");
  if (load_errors > 0) return;
  committed = -1;
  last = next_load_end(-1);
  words = batch_words[last];
  if (words < 3 || batch_word(last, words - 2) >> 62 != 2'b10) begin
    fail("the first load of case small must end in an action entry");
    return;
  end
  load_through(last - 1);

  // A batch that ends inside its last entry
  read_status(earlier);
  for (int w = 0; w < words - 1; w++) stage_word(w, batch_word(last, w), OKAY, "stage a short batch");
  write_root(batch_root(last));
  commit_start(live_tree, 200);
  commit_wait(live_tree, 1'b1);
  check_after_error("batch ending inside an entry", earlier);

  // A reserved target
  stage_word(0, 64'hC000_0000_0000_0000, OKAY, "stage a reserved target");
  commit_start(live_tree, 200);
  commit_wait(live_tree, 1'b1);
  check_after_error("reserved target", earlier);

  stage_word(0, batch_word(last, words - 2), OKAY, "stage the last entry");
  stage_word(1, batch_word(last, words - 1), OKAY, "stage the last entry");
  commit_start(last, 200);
  commit_wait(last, 1'b0);
  committed = last;
  set_ingress(1);
  send_batch_keys(last, 3000);

  // Errors with a tree live leave it in place
  read_status(earlier);
  stage_word(0, 64'h4000_0000_0000_0000, OKAY, "stage a rule entry");
  stage_word(1, 64'h0, OKAY, "stage a rule entry");
  commit_start(live_tree, 200);
  commit_wait(live_tree, 1'b1);
  check_after_error("rule entry without its second word", earlier);
  stage_word(0, 64'hC000_0000_0000_0000, OKAY, "stage a reserved target");
  commit_start(live_tree, 200);
  commit_wait(live_tree, 1'b1);
  check_after_error("reserved target on a live tree", earlier);
  send_batch_keys(last, 3000);
endtask

// TAP
function automatic logic [63:0] tms_path(string path);
  logic [63:0] bits;
  bits = '0;
  for (int i = 0; i < path.len(); i++) bits[i] = path[i] == "1";
  return bits;
endfunction

// From Run-Test/Idle, two bits of the instruction, Pause-IR twice, two more bits, Pause-IR, Update-IR.
task automatic tap_split_ir(logic [3:0] instruction);
  logic [63:0] tdi_bits;
  logic [63:0] out;
  tdi_bits = '0;
  tdi_bits[4] = instruction[0];
  tdi_bits[5] = instruction[1];
  tdi_bits[10] = instruction[2];
  tdi_bits[11] = instruction[3];
  u_tap.leave_reset();
  u_tap.walk(16, tms_path("1100010010010110"), tdi_bits, out);
  if (out[15:0] !== 16'h0010) fail($sformatf("split IR shift gave TDO %b, want the capture 0001 in Shift-IR alone", out[15:0]));
endtask

// IDCODE through Capture-DR straight to Exit1-DR, Pause-DR, then two halves with a pause between them.
task automatic tap_split_dr();
  string path;
  logic [63:0] out;
  logic [63:0] want;
  path = "101010";
  for (int i = 0; i < 15; i++) path = {path, "0"};
  path = {path, "1010"};
  for (int i = 0; i < 15; i++) path = {path, "0"};
  path = {path, "110"};
  want = '0;
  want[21:6] = IDCODE_VALUE[15:0];
  want[40:25] = IDCODE_VALUE[31:16];
  u_tap.leave_reset();
  u_tap.walk(path.len(), tms_path(path), 64'h0000_0155_5555_5540, out);
  if (out[42:0] !== want[42:0]) fail($sformatf("split IDCODE shift gave TDO %h, want %h", out[42:0], want[42:0]));
endtask

// BIST_STATUS crosses to tck through synchronizers with the word held until the acknowledge, so a capture
// in Capture-DR shows nothing that happened in the core after the rising tck edge two cycles before it.
// Each trial clears the status with rst_n, then has an AXI start refused close to the capture. The write
// starts first_ns after the falling tck edge that begins the walk, 0.75 ns later in each further trial
// over offsets steps, and the idle time before the walk takes phases lengths in turn.
task automatic status_lag(int trials, int phases, real first_ns, int offsets);
  realtime fall;
  realtime event_time;
  logic [63:0] tms_bits;
  logic [63:0] out;
  logic [3:0] captured;
  logic [1:0] resp;
  int checked;

  tms_bits = '0;
  tms_bits[0] = 1'b1;
  tms_bits[50] = 1'b1;
  tms_bits[51] = 1'b1;
  checked = 0;
  u_tap.load_ir(u_tap.IR_BIST_STATUS, captured);
  for (int i = 0; i < trials; i++) begin
    core_reset();
    set_ingress(1);
    tck_cycles(16 + i % phases);
    @(negedge tck);
    #1;
    fall = $realtime + 19.0;
    fork
      u_tap.walk(53, tms_bits, 64'h0, out);
      begin
        #(fall + first_ns + 0.75 * (i % offsets) - $realtime);
        u_axi.write(BIST_CTRL, 32'h1, resp);
        event_time = bvalid_time;
      end
    join
    if (resp !== SLVERR) fail($sformatf("BIST start with ingress open gave %b", resp));
    if (event_time > fall + 10.5 && event_time < fall + 29.5) begin
      checked++;
      if (out[3 + TAP_REFUSED] !== 1'b0) begin
        fail($sformatf("BIST_STATUS captured at %0.1f ns shows a refusal made at %0.1f ns", fall + 50.0, event_time));
      end
    end
  end
  $display("status lag: %0d of %0d refusals between the two edges", checked, trials);
  if (checked < trials / 2) fail($sformatf("only %0d of %0d refusals fell between the two edges", checked, trials));
  u_tap.bist_status(out[47:0]);
  if (out[TAP_REFUSED] !== 1'b1) fail("BIST_STATUS never showed the refusal");
  set_ingress(0);
endtask

task automatic run_tap();
  logic [63:0] out;
  logic [3:0] captured;
  logic [3:0] others [5] = '{4'b0000, 4'b0010, 4'b0101, 4'b1010, 4'b1110};
  logic [47:0] status;

  reset_all();

  // IDCODE is the instruction after trst_n and after a TMS reset
  u_tap.idle(1);
  u_tap.shift_dr(32, 64'h0, out);
  if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n %h", out[31:0]));
  u_tap.load_ir(u_tap.IR_BYPASS, captured);
  u_tap.reset_by_tms();
  u_tap.shift_dr(32, 64'h0, out);
  if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after a TMS reset %h", out[31:0]));

  // IDCODE instruction and the IR capture value
  u_tap.load_ir(u_tap.IR_IDCODE, captured);
  if (captured[1:0] !== 2'b01) fail($sformatf("IR capture %b", captured));
  u_tap.shift_dr(40, 64'hFF_0000_0000, out);
  if (out[31:0] !== IDCODE_VALUE || out[39:32] !== 8'h00) fail($sformatf("IDCODE shift %h", out[39:0]));

  // BYPASS and unknown instructions delay TDI by one cycle
  u_tap.load_ir(u_tap.IR_BYPASS, captured);
  u_tap.shift_dr(33, 64'h1_A5C3_3C5A, out);
  if (out[32:0] !== {32'hA5C3_3C5A, 1'b0}) fail($sformatf("BYPASS shift %h", out[32:0]));
  foreach (others[i]) begin
    u_tap.load_ir(others[i], captured);
    u_tap.shift_dr(17, 64'h1_6A93, out);
    if (out[16:0] !== {16'h6A93, 1'b0}) fail($sformatf("instruction %b shift %h, want BYPASS", others[i], out[16:0]));
  end

  // Instruction and data shifts split by pauses
  tap_split_ir(u_tap.IR_BYPASS);
  u_tap.shift_dr(33, 64'h1_3C5A_A5C3, out);
  if (out[32:0] !== {32'h3C5A_A5C3, 1'b0}) fail($sformatf("BYPASS after a split IR shift %h", out[32:0]));
  tap_split_ir(u_tap.IR_IDCODE);
  tap_split_dr();

  // BIST status after reset
  u_tap.bist_status(status);
  if (status[36:0] !== '0 || status[TAP_BUSY] || status[TAP_REFUSED]) fail($sformatf("BIST_STATUS %h after reset", status));

  // Status events close to a capture, then just after the edge two cycles before it. A status copy
  // taken at every tck edge, not only on the synchronized request, would already show the second kind.
  status_lag(24, 7, 10.5, 16);
  status_lag(30, 6, 1.5, 5);

  // A long run of idle and toggling states for the TDO edge monitor
  u_tap.load_ir(u_tap.IR_BYPASS, captured);
  u_tap.shift_dr(64, 64'h9249_2492_4924_9249, out);
  u_tap.idle(4);
  if (u_tap.tdo_checks < 100) fail($sformatf("only %0d TDO edge checks", u_tap.tdo_checks));
endtask
