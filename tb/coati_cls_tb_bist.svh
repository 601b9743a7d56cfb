// BIST HELPERS
localparam int BIST_LIMIT = 12000;      // clk cycles for one March C- pass

// Waits for the end of BIST through AXI and returns the last STATUS.
task automatic bist_wait_axi(output logic [31:0] status);
  longint start;
  start = u_keys.cycle;
  read_status(status);
  while (status[BIST_BUSY] && u_keys.cycle - start < BIST_LIMIT) begin
    clocks(200);
    read_status(status);
  end
  if (status[BIST_BUSY]) fail($sformatf("BIST still busy after %0d cycles", BIST_LIMIT));
  if (!status[BIST_DONE]) fail("BIST not done at the end");
  $display("BIST done after about %0d cycles", u_keys.cycle - start);
endtask

task automatic bist_wait_tap(output logic [47:0] status);
  longint start;
  start = u_keys.cycle;
  u_tap.bist_status(status);
  while (status[TAP_BUSY] && u_keys.cycle - start < BIST_LIMIT) u_tap.bist_status(status);
  if (status[TAP_BUSY]) fail($sformatf("BIST still busy after %0d cycles seen from the TAP", BIST_LIMIT));
  if (!status[TAP_DONE]) fail("BIST not done at the end, seen from the TAP");
endtask

task automatic bist_fail_bits(output logic [36:0] bits);
  logic [31:0] low;
  logic [31:0] high;
  axi_read(BIST_FAIL_LO, low);
  axi_read(BIST_FAIL_HI, high);
  if (high[31:5] !== '0) fail($sformatf("BIST_FAIL_HI %h has bits above 36", high));
  bits = {high[4:0], low};
endtask

// Both masters must see the refusal, and no BIST may have started.
task automatic check_refused(string label, bit bist_running);
  logic [31:0] status;
  logic [47:0] tap_status;
  tck_cycles(6);
  read_status(status);
  u_tap.bist_status(tap_status);
  if (status[BIST_REFUSED] !== 1'b1) fail($sformatf("%s: STATUS.bist_refused is 0", label));
  if (tap_status[TAP_REFUSED] !== 1'b1) fail($sformatf("%s: refused is 0 in BIST_STATUS", label));
  if (status[BIST_BUSY] !== bist_running) fail($sformatf("%s: STATUS.bist_busy is %b", label, status[BIST_BUSY]));
endtask

// Stages copies of batch b back to back, which rewrites the same tree and keeps the sequencer busy for longer.
task automatic stage_long(int b);
  int copies;
  copies = 128 / batch_words[b];
  if (copies < 1) copies = 1;
  for (int c = 0; c < copies; c++) begin
    for (int w = 0; w < batch_words[b]; w++) begin
      stage_word(c * batch_words[b] + w, batch_word(b, w), OKAY, "stage copies");
    end
  end
  write_root(batch_root(b));
endtask

// BIST THROUGH THE TAP
task automatic run_bist_tap();
  logic [47:0] tap_status;
  logic [31:0] status;
  logic [36:0] bits;
  logic [3:0] captured;
  logic [63:0] out;
  int reads;
  int tree;

  start_case("small");
  if (load_errors > 0) return;
  tree = live_tree;

  // Refused with traffic running
  set_ingress(1);
  pool_batch(tree);
  feed_pipes = 4'hF;
  feed_by_file = 0;
  feeding = 1;
  clocks(100);
  u_tap.bist_start();
  check_refused("TAP start with ingress open", 1'b0);
  clocks(100);
  feeding = 0;
  u_keys.wait_idle(2000);
  set_ingress(0);

  // Refused during a commit: the update edge follows the accepted COMMIT within two tck cycles
  stage_long(tree);
  u_tap.load_ir(u_tap.IR_BIST_CTRL, captured);
  u_tap.dr_to_pause(1, 64'h1);
  @(negedge tck);
  pending_tree = tree;
  fork
    u_tap.dr_update_from_pause();
    begin
      clocks(20);
      axi_write(COMMIT, 32'h1);
    end
  join
  commit_wait(tree, 1'b0);
  check_refused("TAP start during a commit", 1'b0);
  set_ingress(1);
  send_batch_keys(tree, 3000);
  set_ingress(0);

  // Accepted start, with a default word in place and its low half written during the run
  default_before_mbist();
  u_tap.bist_start();
  roots_invalid();
  tck_cycles(6);
  default_during_mbist();
  bist_wait_tap(tap_status);
  if (tap_status[36:0] !== '0) fail($sformatf("BIST fail bits %h", tap_status[36:0]));
  if (tap_status[TAP_OWNER] !== 1'b1) fail("BIST owner is not the TAP");
  if (tap_status[TAP_REFUSED] !== 1'b0) fail("refused not cleared by an accepted start");
  read_status(status);
  if (!status[BIST_DONE] || status[BIST_FAIL_ANY] || !status[BIST_OWNER] || status[ROOT_VALID] || status[23:16] != 0) begin
    fail($sformatf("STATUS %h after BIST from the TAP", status));
  end
  bist_fail_bits(bits);
  if (bits !== '0) fail($sformatf("BIST_FAIL %h", bits));

  // Keys miss until the tables are loaded again, and carry the word from before the run
  set_ingress(1);
  send_batch_keys(tree, 3000);
  default_after_mbist(tree);
  committed = -1;
  load_through(tree);
  send_batch_keys(tree, 3000);

  // BIST_CTRL updates on the falling edge in Update-DR, so the run starts with tck stopped low right after it
  set_ingress(0);
  clocks(10);
  u_tap.load_ir(u_tap.IR_BIST_CTRL, captured);
  u_tap.walk(5, tms_path("10011"), 64'h8, out);
  tck_stop();
  u_tap.tms = 1'b0;
  reads = 0;
  do begin
    read_status(status);
    reads++;
  end while (!status[BIST_BUSY] && reads < 300);
  if (!status[BIST_BUSY]) fail($sformatf("no BIST run in %0d STATUS reads with tck stopped in Update-DR", reads));
  if (!status[BIST_OWNER]) fail($sformatf("STATUS %h with tck stopped in Update-DR: owner is not the TAP", status));
  $display("tck stopped in Update-DR: bist_busy after %0d STATUS reads", reads);
  tck_resume();
  roots_invalid();
  bist_wait_axi(status);
  if (!status[BIST_OWNER] || status[BIST_FAIL_ANY]) fail($sformatf("STATUS %h after the run started in Update-DR", status));
endtask

// BIST THROUGH AXI4-LITE
// Starts BIST from both masters with the AXI write offset by some clk cycles from the TAP update edge.
task automatic race_starts(int offset);
  realtime update_time;
  realtime axi_time;
  logic [1:0] resp;
  logic [31:0] status;
  logic [47:0] tap_status;
  bit axi_won;

  u_tap.load_ir(u_tap.IR_BIST_CTRL, tap_status[3:0]);
  u_tap.dr_to_pause(1, 64'h1);
  @(negedge tck);
  update_time = $realtime + 50.0;
  axi_time = update_time + offset * period_ns - 4.0 * period_ns;
  fork
    u_tap.dr_update_from_pause();
    begin
      #(axi_time - $realtime);
      u_axi.write(BIST_CTRL, 32'h1, resp);
    end
  join
  axi_won = resp == OKAY;
  roots_invalid();
  read_status(status);
  if (status[BIST_OWNER] !== !axi_won) fail($sformatf("offset %0d: AXI response %b but owner %b", offset, resp, status[BIST_OWNER]));
  if (status[BIST_REFUSED] !== 1'b1) fail($sformatf("offset %0d: the losing start left no refusal", offset));
  if (offset <= -20 && !axi_won) fail($sformatf("offset %0d: the earlier AXI start lost", offset));
  if (offset >= 20 && axi_won) fail($sformatf("offset %0d: the earlier TAP start lost", offset));
  bist_wait_axi(status);
  u_tap.bist_status(tap_status);
  if (tap_status[TAP_OWNER] !== !axi_won || tap_status[TAP_REFUSED] !== 1'b1) fail($sformatf("offset %0d: BIST_STATUS %h", offset, tap_status));
  $display("starts %0d cycles apart: %s won", offset, axi_won ? "AXI" : "TAP");
endtask

task automatic run_bist_axi();
  logic [31:0] status;
  logic [47:0] tap_status;
  logic [36:0] bits;
  int offsets [9] = '{-30, -3, -2, -1, 0, 1, 2, 3, 30};
  int tree;

  start_case("small");
  if (load_errors > 0) return;
  tree = live_tree;

  // Refused with ingress open
  set_ingress(1);
  axi_write_expect(BIST_CTRL, 32'h1, SLVERR, "BIST start with ingress open");
  check_refused("AXI start with ingress open", 1'b0);
  set_ingress(0);

  // Refused during a commit
  stage_long(tree);
  commit_start(tree, 1);
  axi_write_expect(BIST_CTRL, 32'h1, SLVERR, "BIST start during a commit");
  commit_wait(tree, 1'b0);
  check_refused("AXI start during a commit", 1'b0);
  set_ingress(1);
  send_batch_keys(tree, 3000);
  set_ingress(0);

  // Staged but not committed when BIST starts
  stage_batch(tree, batch_root(tree));
  axi_write(BIST_CTRL, 32'h1);
  roots_invalid();
  read_status(status);
  if (!status[BIST_BUSY] || status[BIST_OWNER] || status[BIST_REFUSED]) fail($sformatf("STATUS %h after an AXI start", status));

  // The other master and every update are refused while it runs
  u_tap.bist_start();
  check_refused("TAP start during AXI BIST", 1'b1);
  u_tap.bist_status(tap_status);
  if (tap_status[TAP_OWNER] !== 1'b0 || !tap_status[TAP_BUSY]) fail($sformatf("BIST_STATUS %h during AXI BIST", tap_status));
  axi_write_expect(BIST_CTRL, 32'h1, SLVERR, "AXI start during AXI BIST");
  stage_word(0, 64'h0, SLVERR, "staging write during BIST");
  axi_write_expect(COMMIT, 32'h1, SLVERR, "COMMIT during BIST");
  axi_write_expect(CTRL, 32'h1, SLVERR, "ingress open during BIST");
  axi_read_expect(CTRL, 32'h0, '1, "CTRL during BIST");

  bist_wait_axi(status);
  if (status[BIST_FAIL_ANY] || status[BIST_OWNER] || status[ROOT_VALID] || status[23:16] != 0) fail($sformatf("STATUS %h after AXI BIST", status));
  bist_fail_bits(bits);
  if (bits !== '0) fail($sformatf("BIST_FAIL %h", bits));

  // The staged batch is gone: COMMIT is refused and keys miss until the tables are loaded again
  axi_write_expect(COMMIT, 32'h1, SLVERR, "COMMIT after BIST without restaging");
  set_ingress(1);
  send_batch_keys(tree, 3000);
  committed = -1;
  load_through(tree);
  send_batch_keys(tree, 3000);
  set_ingress(0);

  // Starts from both masters close together
  foreach (offsets[i]) race_starts(offsets[i]);
endtask

// BIST STATUS THROUGH RST_N
// tck is stopped and then pulsed by hand. Two pulses with trst_n held leave the TAP's request synchronizer at 1
// and its acknowledge at 0, so from the release the status handshake moves one step per pulse and the TAP
// takes its copy at pulses 1, 7, 13 and so on. The IR load takes pulses 1 to 11, and idle pulses move pulse
// 12 + steps to each step of the handshake. rst_n is asserted lead_ns before that pulse, which then starts a
// BIST_STATUS read, or 0.6 ns after it, before the clk side has answered it, with the read one pulse later.
// A lead of about 3.5 clk cycles puts the copy taken at pulse 13 between the reset of the controller's bits
// and that of the engine fail bits two cycles later.
task automatic tck_walk(string path, logic [63:0] tdi_bits, output logic [63:0] tdo_bits);
  bit bit_out;
  tdo_bits = '0;
  for (int i = 0; i < path.len(); i++) begin
    tck_pulse(path[i] == "1", tdi_bits[i], bit_out);
    tdo_bits[i] = bit_out;
  end
endtask

task automatic status_reset_trial(int steps, bit early, real lead_ns, logic [47:0] run_word);
  logic [31:0] status;
  logic [47:0] captured;
  logic [47:0] later;
  logic [63:0] out;
  bit bit_out;
  string path;
  string label;

  // Fresh run with the stuck bit
  axi_write(BIST_CTRL, 32'h1);
  bist_wait_axi(status);
  u_tap.bist_status(captured);
  if (captured !== run_word) fail($sformatf("BIST_STATUS %h after the run, want %h", captured, run_word));

  // Handshake from a known step
  tck_stop();
  tck_manual = 1;
  #60;
  trst_n = 1'b0;
  #20;
  tck_walk("11", 64'h0, out);
  trst_n = 1'b1;
  tck_walk("01100000110", 64'h120, out);
  if (out[8:5] !== 4'b0001) fail($sformatf("IR capture %b by hand", out[8:5]));
  path = "";
  for (int i = 0; i < steps; i++) path = {path, "0"};
  tck_walk(path, 64'h0, out);

  // rst_n at the pulse
  if (early) begin
    label = $sformatf("rst_n 0.6 ns after status pulse %0d", 12 + steps);
  end else begin
    label = $sformatf("rst_n %0.2f ns before status pulse %0d", lead_ns, 12 + steps);
  end
  #10;
  u_tap.tms = !early;
  @(posedge clk);
  #0.05;
  fork
    begin
      if (early) begin
        tck = 1'b1;
        #0.6;
      end
      core_reset_assert();
      repeat (RST_CYCLES) @(posedge clk);
      #0.05;
      rst_n = 1'b1;
      u_keys.flushing = 0;
    end
    begin
      if (early) begin
        #10;
        tck = 1'b0;
        u_tap.tms = 1'b1;
        #10;
      end else begin
        #(lead_ns);
      end
      tck = 1'b1;
      #10;
      tck = 1'b0;
    end
  join

  // Capture-DR, the shift, Update-DR and Run-Test/Idle
  tck_walk("00", 64'h0, out);
  captured = '0;
  for (int i = 0; i < 48; i++) begin
    tck_pulse(i == 47, 1'b0, bit_out);
    captured[i] = bit_out;
  end
  tck_walk("10", 64'h0, out);
  u_tap.at_reset = 0;
  tck_resume();
  if (captured !== run_word && captured !== '0) fail($sformatf("%s: BIST_STATUS %h, a mix of %h and 0", label, captured, run_word));
  u_tap.bist_status(later);
  if (later !== '0) fail($sformatf("%s: BIST_STATUS %h after the reset, want 0", label, later));
  $display("%s: BIST_STATUS %h, then %h", label, captured, later);
endtask

// BIST WITH A STUCK BIT
task automatic run_bist_fault();
  string macro_name;
  int fail_bit;
  logic [31:0] status;
  logic [47:0] tap_status;
  logic [36:0] bits;
  logic [36:0] want;
  logic [47:0] run_word;
  real leads [3] = '{2.8, 3.9, 5.0};

  if (!$value$plusargs("stuck_macro=%s", macro_name) || !$value$plusargs("fail_bit=%d", fail_bit)) begin
    fail("bist_fault needs +stuck_macro and +fail_bit");
    return;
  end
  want = 37'h1 << fail_bit;
  reset_all();
  axi_write(BIST_CTRL, 32'h1);
  bist_wait_axi(status);
  if (!status[BIST_FAIL_ANY]) fail("bist_fail_any is 0 with a stuck bit");
  bist_fail_bits(bits);
  if (bits !== want) fail($sformatf("stuck bit in %s: BIST_FAIL %h, want %h", macro_name, bits, want));
  u_tap.bist_status(tap_status);
  if (tap_status[36:0] !== want) fail($sformatf("stuck bit in %s: BIST_STATUS fail bits %h", macro_name, tap_status[36:0]));
  $display("stuck bit in %s: fail bits %h", macro_name, bits);

  // rst_n at each step of the status handshake, each time after a run of its own
  run_word = {8'h02, 3'b000, want};
  if (tap_status !== run_word) fail($sformatf("BIST_STATUS %h, want %h", tap_status, run_word));
  foreach (leads[i]) status_reset_trial(1, 1'b0, leads[i], run_word);
  for (int steps = 0; steps < 6; steps++) begin
    if (steps != 1) status_reset_trial(steps, 1'b0, 3.9, run_word);
    status_reset_trial(steps, 1'b1, 0.0, run_word);
  end
endtask
