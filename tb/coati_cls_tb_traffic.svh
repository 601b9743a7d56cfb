// LIMITS
localparam int WINDOW_CYCLES = 2000;
localparam real CYCLES_PER_KEY_LIMIT = 8.0;
localparam int LATENCY_LIMIT = 62;

real worst_cycles_per_key = 0.0;

// Keys from the pool are offered on all four pipelines in every cycle. The window opens with a commit
// of batch b, either for real (its own root) or as a refresh under the live root.
task automatic measure_window(string label, int b, bit refresh);
  longint start;
  realtime start_ns;
  real per_key;
  int elapsed;
  int tree;

  feed_pipes = 4'hF;
  feed_by_file = 0;
  feeding = 1;
  tree = refresh ? live_tree : tree_after(b);
  stage_batch(b, refresh ? live_root() : batch_root(b));
  clocks(200);

  for (int p = 0; p < 4; p++) u_keys.window_results[p] = 0;
  u_keys.counting = 1;
  start = u_keys.cycle;
  start_ns = $realtime;
  commit_start(tree, 200);
  commit_wait(tree, 1'b0);
  if (!refresh) committed = b;
  $display("%s: commit of batch %0d (%0d words) done after %0d cycles", label, b, batch_words[b], u_keys.cycle - start);
  while (u_keys.cycle - start < WINDOW_CYCLES) @(posedge clk);
  u_keys.counting = 0;
  elapsed = int'(u_keys.cycle - start);
  if (label == "one flow") begin
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
  end

  for (int p = 0; p < 4; p++) begin
    per_key = 1.0e9;
    if (u_keys.window_results[p] > 0) per_key = real'(elapsed) / real'(u_keys.window_results[p]);
    $display("%s: engine %0d gave %0d results in %0d cycles, %0.2f cycles per key", label, p,
             u_keys.window_results[p], elapsed, per_key);
    if (per_key > worst_cycles_per_key) worst_cycles_per_key = per_key;
  end
endtask

// COMMIT DURING THE DRAIN
// The buffer is free once the sequencer has read the last word, and it still holds the batch. Writing the
// high half of the last word again (the held low half is still its own) restores STAGE_COUNT at once.
// COMMIT follows the first STATUS that shows the new generation, while old walks drain.
task automatic drain_attempt(int b, output bit refused);
  logic [31:0] status;
  logic [1:0] resp;
  logic [63:0] root;
  logic [63:0] last;
  int tries;
  bit gen_before;

  refused = 0;
  read_status(status);
  gen_before = status[GEN];
  stage_batch(b, live_root());
  commit_start(live_tree, 200);
  last = batch_word(b, batch_words[b] - 1);
  tries = 0;
  do begin
    u_axi.write(STAGE + 12'(8 * batch_words[b] - 4), last[63:32], resp);
    tries++;
  end while (resp != OKAY && tries < 1000);
  if (resp != OKAY) fail("the staging buffer never became free during a commit");

  read_status(status);
  while (status[GEN] == gen_before && status[COMMIT_BUSY]) read_status(status);
  u_axi.write(COMMIT, 32'h1, resp);
  $display("drain: STATUS %h, then COMMIT response %b", status, resp);
  if (status[GEN] == gen_before) fail($sformatf("commit ended without a swap, STATUS %h", status));
  if (resp == SLVERR) begin
    refused = 1;
    if (status[COMMIT_READY] !== 1'b0) fail("COMMIT refused while STATUS.commit_ready was 1");
    read_status(status);
    while (!status[COMMIT_READY]) read_status(status);
    if (status[COMMIT_BUSY]) fail($sformatf("commit_ready with commit_busy, STATUS %h", status));
    if (status[23:16] != 8'(batch_words[b])) fail($sformatf("stage_count %0d after a refused COMMIT, want %0d", status[23:16], batch_words[b]));
    root = live_root();
    axi_read_expect(ROOT_LO, root[31:0], '1, "ROOT_LO after a refused COMMIT");
    commit_start(live_tree, 1);
  end else begin
    if (resp !== OKAY) fail($sformatf("COMMIT gave response %b", resp));
  end
  commit_wait(live_tree, 1'b0);
endtask

task automatic drain_test(int b);
  bit refused;
  int tries;
  tries = 0;
  do begin
    drain_attempt(b, refused);
    tries++;
  end while (!refused && tries < 4);
  if (!refused) fail("no COMMIT reached the design during a drain: the refusal was not exercised");
  else $display("COMMIT during the drain: refused at attempt %0d", tries);
endtask

// WORKLOAD
task automatic run_workload();
  int first;
  int second;

  start_case("worst_depth");
  if (load_errors > 0) return;
  set_ingress(1);
  first = next_load_end(-1);
  second = next_load_end(first);
  if (second < 0) begin
    fail("worst_depth needs two loads");
    return;
  end

  // One flow, then mixed keys, each while the next tree's rows are written under the live root
  pool_flow(first, 1'b1);
  measure_window("one flow", second, 1'b1);
  pool_flow(first, 1'b0);
  measure_window("mixed keys", second, 1'b1);

  // Keys of the next tree while its commit swaps the root
  pool_batch(second);
  measure_window("tree change", second, 1'b0);
  feeding = 0;
  u_keys.wait_idle(3000);

  $display("FIGURE cycles_per_key %0.2f", worst_cycles_per_key);
  $display("commit took at most %0d cycles", commit_cycles_max);
  if (worst_cycles_per_key > CYCLES_PER_KEY_LIMIT) begin
    fail($sformatf("%0.2f cycles per key, the limit is %0.1f", worst_cycles_per_key, CYCLES_PER_KEY_LIMIT));
  end
endtask

// LATENCY
// Every key of the case into every pipeline, one at a time after 100 idle cycles.
task automatic run_latency();
  int worst;

  worst = 0;
  start_case("small");
  if (load_errors > 0) return;
  set_ingress(1);
  pool_batch(live_tree);
  for (int p = 0; p < 4; p++) begin
    foreach (pool[i]) begin
      clocks(100);
      u_keys.push(p, pool[i]);
      u_keys.wait_idle(300);
      if (u_keys.latency_last[p] > worst) worst = u_keys.latency_last[p];
    end
  end
  clocks(100);
  $display("FIGURE latency_cycles %0d", worst);
  if (worst > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, the limit is %0d", worst, LATENCY_LIMIT));
endtask

// UPDATES
// Each load after the first is committed with the keys of its tree running. Every other load runs on one
// pipeline only, so three engines are idle through its commits.
task automatic load_with_traffic(int e, bit one_pipe, bit probe_staging);
  pool_batch(e);
  feed_by_file = 0;
  feed_pipes = one_pipe ? 4'b0001 << (e % 4) : 4'hF;
  feeding = 1;
  clocks(100);
  for (int b = committed + 1; b <= e; b++) begin
    stage_batch(b, batch_root(b));
    commit_start(tree_after(b), 200);

    // Staging is closed until the sequencer has read the last word, far longer than one AXI write.
    if (probe_staging && batch_words[b] >= 16) begin
      stage_word(0, 64'hC000_0000_0000_0000, SLVERR, "staging write during a commit");
      probe_staging = 0;
    end

    commit_wait(tree_after(b), 1'b0);
    committed = b;
  end
  clocks(200);
  feeding = 0;
  u_keys.wait_idle(3000);
endtask

// The keys of batch b, with a copy of every third one whose first nibble the root sends to a miss. The
// copies are added to the case as keys of batch b that miss under every tree.
task automatic pool_root_misses(int b);
  logic [63:0] root;
  logic [127:0] line;
  int nibble;
  int originals [$];

  root = batch_root(b);
  nibble = -1;
  for (int v = 15; v >= 0; v--) begin
    if (root[63:62] == 2'b01 && !root[46 + v] && (root[45:30] & ((32'h2 << v) - 1)) == 0) nibble = v;
  end
  pool_batch(b);
  if (nibble < 0) begin
    fail($sformatf("the root of batch %0d sends no first nibble to a miss", b));
    return;
  end
  originals = pool;
  pool.delete();
  foreach (originals[i]) begin
    pool.push_back(originals[i]);
    if (i % 3 == 0 && key_count < MAX_KEYS) begin
      line = key_lines[originals[i]];
      line[103:100] = 4'(nibble);
      key_lines[key_count] = line;
      expect_lines[key_count] = '0;
      pool.push_back(key_count);
      key_count++;
    end
  end
endtask

// SWAP BEHIND A WRITE
// One-entry commits under the live root that write a node of the live tree again with its own value, taking
// the four node banks in turn. With every context walking, the write often still waits for its bank when the
// swap arrives, and the engine then holds the keys in its queue until the write is done.
task automatic swap_behind_write(int commits);
  int node_batch [4];
  int node_word [4];
  int w;
  int bank;
  logic [63:0] header;

  for (int b = 0; b < 4; b++) node_batch[b] = -1;
  for (int b = 0; b <= live_tree; b++) begin
    w = 0;
    while (w < batch_words[b]) begin
      header = batch_word(b, w);
      if (header[63:62] == 2'b11) break;
      if (header[63:62] == 2'b00) begin
        node_batch[header[61:60]] = b;
        node_word[header[61:60]] = w;
      end
      w += header[63:62] == 2'b01 ? 3 : 2;
    end
  end

  for (int i = 0; i < commits; i++) begin
    bank = i % 4;
    if (node_batch[bank] < 0) begin
      fail($sformatf("case %s has no node entry of bank %0d before tree %0d", case_name, bank, live_tree));
      return;
    end
    stage_word(0, batch_word(node_batch[bank], node_word[bank]), OKAY, "stage a node entry");
    stage_word(1, batch_word(node_batch[bank], node_word[bank] + 1), OKAY, "stage a node entry");
    write_root(live_root());
    commit_start(live_tree, 200);
    commit_wait(live_tree, 1'b0);
  end
endtask

task automatic run_updates();
  string names [3] = '{"updates", "nested_dst", "mixed"};
  logic [31:0] status;
  logic [31:0] previous;
  int loads;

  foreach (names[n]) begin
    start_case(names[n]);
    if (load_errors > 0) return;
    set_ingress(1);
    send_batch_keys(live_tree, 3000);
    loads = 0;
    while (next_load_end(committed) >= 0) begin
      load_with_traffic(next_load_end(committed), loads % 2 == 1, n == 0 && loads == 0);
      loads++;
    end
    u_keys.restart_order_log();
  end

  // COMMIT with nothing staged
  read_status(previous);
  axi_write_expect(COMMIT, 32'h1, SLVERR, "COMMIT with an empty staging buffer");
  read_status(status);
  if (status[GEN] !== previous[GEN] || status[COMMIT_BUSY]) fail("a refused COMMIT changed STATUS");

  // COMMIT while worst-case walks of the old generation drain
  start_case("worst_depth");
  if (load_errors > 0) return;
  set_ingress(1);
  pool_batch(live_tree);
  feed_pipes = 4'hF;
  feed_by_file = 0;
  feeding = 1;
  clocks(200);
  drain_test(live_tree);
  feeding = 0;
  u_keys.wait_idle(3000);
  $display("%0d COMMIT writes refused", commit_refusals);

  // Swaps with a node write still waiting for its bank, under deep walks mixed with keys that miss at the root
  pool_root_misses(live_tree);
  feeding = 1;
  clocks(200);
  swap_behind_write(32);
  feeding = 0;
  u_keys.wait_idle(3000);

  run_directed_tree();
endtask

// ACTION RACE
// Keys of the second tree (valid under the first tree too) run on all four pipelines through its commit.
// The one-entry batch of the third tree is staged as soon as the buffer frees and its COMMIT repeated
// until accepted, so it lands when the last old-generation match has read its action.
task automatic run_action_race();
  logic [1:0] resp;
  int second;
  int third;
  int refused;
  longint accepted;

  start_case("action_race");
  if (load_errors > 0) return;
  set_ingress(1);
  send_batch_keys(live_tree, 3000);
  second = next_load_end(committed);
  third = next_load_end(second);
  if (third < 0 || third != second + 1) begin
    fail("action_race needs three loads of one batch each");
    return;
  end

  pool_batch(second);
  feed_pipes = 4'hF;
  feed_by_file = 1;
  feeding = 1;
  stage_batch(second, batch_root(second));
  clocks(60);
  commit_start(second, 200);

  for (int w = 0; w < batch_words[third]; w++) stage_word_retry(w, batch_word(third, w));
  if (batch_root(third) != batch_root(second)) fail("action_race: the third batch changes the root");

  refused = 0;
  do begin
    u_axi.write(COMMIT, 32'h1, resp);
    if (resp != OKAY) refused++;
  end while (resp != OKAY && refused < 400);
  accepted = u_keys.cycle;
  live_tree = second;
  pending_tree = third;

  // Keys already offered are let go before the third tree can be seen live.
  feeding = 0;
  u_keys.drop_queued();
  while (u_keys.key_valid != 4'h0) @(posedge clk);
  commit_wait(third, 1'b0);
  committed = third;
  u_keys.wait_idle(3000);
  send_batch_keys(third, 3000);

  $display("third tree's COMMIT accepted after %0d refusals, %0d cycles after the last result that only the first tree gives",
           refused, accepted - u_keys.tree_last_cycle[tree_before(second) < 0 ? 0 : tree_before(second)]);
  if (refused == 0) fail("the COMMIT of the third tree was never refused: no race");
endtask

// WAKE
task automatic run_wake();
  int first;
  int second;
  int latency;
  longint handshake;
  int sent;
  int e;

  start_case("small");
  if (load_errors > 0) return;
  set_ingress(1);
  pool_batch(live_tree);
  first = pool[0];
  second = pool[pool.size() > 1 ? 1 : 0];

  for (int p = 0; p < 4; p++) begin
    // One key after 100 idle cycles
    clocks(100);
    u_keys.push(p, first);
    u_keys.wait_idle(200);
    latency = u_keys.latency_last[p];
    if (latency > LATENCY_LIMIT) fail($sformatf("engine %0d woke in %0d cycles", p, latency));

    // A second key in each cycle around the release of the first one's context and after its result
    for (int d = latency - 16; d <= latency + 3; d++) begin
      if (d < 1) continue;
      clocks(100);
      sent = u_keys.sent[p];
      u_keys.push(p, first);
      while (u_keys.sent[p] == sent) @(posedge clk);
      handshake = u_keys.handshake_cycle[p];
      while (u_keys.cycle < handshake + d - 1) @(posedge clk);
      u_keys.push(p, second);
      u_keys.wait_idle(400);
      if (u_keys.latency_last[p] > LATENCY_LIMIT + d) fail($sformatf("engine %0d: second key took %0d cycles", p, u_keys.latency_last[p]));
    end
  end

  // A load while three engines are idle, then keys into each of them
  start_case("updates");
  if (load_errors > 0) return;
  set_ingress(1);
  e = next_load_end(committed);
  if (e < 0) return;
  load_with_traffic(e, 1'b1, 1'b0);
  pool_batch(e);
  for (int p = 0; p < 4; p++) begin
    clocks(100);
    for (int i = 0; i < pool.size() && i < 8; i++) u_keys.push(p, pool[i]);
    u_keys.wait_idle(2000);
  end
endtask
