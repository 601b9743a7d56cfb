// CASE LOADING
int committed = -1;                     // last batch queued

// Queues the node and rule writes of batch b and, when asked, the swap to its root. Action entries belong to
// the top's action table, so they only go into the bench's copy.
function automatic bit queue_batch(int b, bit with_swap);
  logic [63:0] header;
  int w;
  int words;
  w = 0;
  words = batch_words[b];
  while (w < words) begin
    header = batch_word(b, w);
    case (header[63:62])
      2'b00: begin
        if (w + 1 >= words) return 0;
        update_queue.push_back('{kind: 2'b00, bank: header[61:60], row: header[57:50],
                                 data: {64'h0, batch_word(b, w + 1)}});
        w += 2;
      end
      2'b01: begin
        if (w + 2 >= words) return 0;
        update_queue.push_back('{kind: 2'b01, bank: header[61:60], row: header[57:50],
                                 data: {batch_word(b, w + 1), batch_word(b, w + 2)}});
        w += 3;
      end
      2'b10: begin
        if (w + 1 >= words) return 0;
        action_word[header[59:50]] = batch_word(b, w + 1);
        action_known[header[59:50]] = 1;
        w += 2;
      end
      default: return 0;
    endcase
  end
  if (with_swap) update_queue.push_back('{kind: 2'b10, bank: 2'b00, row: 8'h00, data: {64'h0, batch_root(b)}});
  return 1;
endfunction

task automatic wait_updates_sent(int limit);
  int waited;
  waited = 0;
  while ((update_queue.size() > 0 || update_active) && waited < limit) begin
    clocks(1);
    waited++;
  end
  if (update_queue.size() > 0 || update_active) fail($sformatf("%0d updates still waiting after %0d cycles",
                                                               update_queue.size(), limit));
endtask

// The top sends a commit only when the engine shows the new generation and is drained, at least 4 cycles
// after the last swap.
task automatic wait_commit_ready(int limit);
  int waited;
  waited = 0;
  wait_updates_sent(limit);
  while (swaps > 0 && !(cycle >= swap_cycle + 4 && drained === 1'b1) && waited < limit) begin
    clocks(1);
    waited++;
  end
  if (swaps > 0 && drained !== 1'b1) fail($sformatf("drained still 0 %0d cycles after the swap", limit));
endtask

task automatic commit_batch(int b);
  wait_commit_ready(6000);
  if (!queue_batch(b, 1)) fail($sformatf("case %s batch %0d does not decode", case_name, b));
  if (chance(30)) update_queue.push_back('{kind: 2'b11, bank: 2'(random_below(4)), row: 8'(random_below(256)),
                                           data: {random_state, ~random_state}});
  committed = b;
endtask

// Commits every batch up to the end of a load and checks the reference walk against the model's results.
task automatic load_through(int e);
  for (int b = committed + 1; b <= e; b++) commit_batch(b);
  wait_updates_sent(20000);
  check_model(e);
endtask

function automatic bit model_agrees(walk_t result, logic hit, logic [63:0] action);
  if (!result.known || result.hit != hit) return 0;
  if (!hit) return action == 64'h0;
  return action_known[result.action] && action_word[result.action] == action;
endfunction

// Keys of tree t and keys whose previous tree is t, against expect.hex.
task automatic check_model(int t);
  walk_t result;
  int checked;
  checked = 0;
  for (int k = 0; k < key_count; k++) begin
    if (key_batch(k) == t) begin
      result = walk(1, batch_root(t), key_value(k));
      checked++;
      if (!model_agrees(result, expect_lines[k][128], expect_lines[k][63:0])) begin
        fail($sformatf("reference walk of case %s key %0d gives hit %b action %0d, the model hit %b action %h",
                       case_name, k, result.hit, result.action, expect_lines[k][128], expect_lines[k][63:0]));
      end
    end
    if (tree_before(key_batch(k)) == t) begin
      result = walk(1, batch_root(t), key_value(k));
      checked++;
      if (!model_agrees(result, expect_lines[k][129], expect_lines[k][127:64])) begin
        fail($sformatf("reference walk of case %s key %0d on the previous tree gives hit %b action %0d, %s",
                       case_name, k, result.hit, result.action,
                       $sformatf("the model hit %b action %h", expect_lines[k][129], expect_lines[k][127:64])));
      end
    end
  end
  $display("case %s tree %0d: %0d keys agree with the model", case_name, t, checked);
endtask

task automatic open_case(string name);
  string problem;
  problem = load_case(name);
  if (problem != "") fail({"case ", name, ": ", problem});
  committed = -1;
endtask

// KEY POOL
task automatic pool_tree_keys(int t, int mutate_percent);
  int picks [$];
  int swap_with;
  int held;
  int flip;
  key_item_t item;
  for (int k = 0; k < key_count; k++) if (key_batch(k) == t) picks.push_back(k);
  for (int i = picks.size() - 1; i > 0; i--) begin
    swap_with = int'(random_below(i + 1));
    held = picks[i];
    picks[i] = picks[swap_with];
    picks[swap_with] = held;
  end
  foreach (picks[i]) begin
    item.key = key_value(picks[i]);
    item.case_key = picks[i];
    key_pool.push_back(item);
    if (chance(mutate_percent)) begin
      flip = int'(random_below(104));
      item.key[flip] = ~item.key[flip];
      item.case_key = -1;
      key_pool.push_back(item);
    end
  end
endtask

task automatic wait_keys_done(int limit);
  int waited;
  waited = 0;
  while ((key_pool.size() > 0 || offer_active || outstanding > 0) && waited < limit) begin
    clocks(1);
    waited++;
  end
  if (key_pool.size() > 0 || offer_active || outstanding > 0) begin
    fail($sformatf("%0d keys queued, %0d offered, %0d without result after %0d cycles", key_pool.size(),
                   offer_active, outstanding, limit));
  end
endtask

task automatic wait_pool_below(int size, int limit);
  int waited;
  waited = 0;
  while (key_pool.size() > size && waited < limit) begin
    clocks(1);
    waited++;
  end
endtask

// MATCH READY PLAN
// Random, held high for long stretches, and held low until the key queue backs up.
bit plan_on = 0;

task automatic ready_plan();
  int waited;
  while (plan_on) begin
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    clocks(150);
    ready_mode = READY_HIGH;
    clocks(300);
    low_full_cycles = 0;
    ready_mode = READY_LOW;
    waited = 0;
    while (ready_mode == READY_LOW && waited < 300) begin
      clocks(1);
      waited++;
    end
    ready_mode = READY_HIGH;
    clocks(60);
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    clocks(120);
    ready_percent = 85;
    clocks(120);
  end
  ready_mode = READY_HIGH;
endtask

// TRAFFIC
// Keys of each tree at full rate while the next load is committed under them.
task automatic run_traffic();
  string name;
  int tree;
  int next;
  name = "mixed";
  void'($value$plusargs("case=%s", name));
  open_case(name);
  if (errors > 0) return;
  tree = next_load_end(-1);
  load_through(tree);
  plan_on = 1;
  fork
    ready_plan();
  join_none
  keys_on = 1;
  while (tree >= 0) begin
    pool_tree_keys(tree, 15);
    next = next_load_end(tree);
    if (next >= 0) begin
      wait_pool_below(key_pool.size() / 2, 20000);
      load_through(next);
    end
    tree = next;
  end
  wait_keys_done(20000);
  plan_on = 0;
  $display("traffic: %0d results, longest key to match %0d cycles, queue backed up %0d times", results, latency_max,
           backups);
  if (backups == 0) fail("traffic: the key queue never backed up while match_ready was low");
endtask

// RATE AND LATENCY
// Worst-case depth. The engine's rows of the latency table add up to 37 cycles from the key handshake to
// match_valid, and the limit on the rate is one key per 8 cycles with updates running.
localparam int ENGINE_LATENCY = 37;
localparam real RATE_LIMIT = 8.0;

longint window_first = -1;
longint window_last = -1;
int     window_results = 0;

always @(stepped) begin
  if (match_valid === 1'b1 && match_ready && armed) begin
    if (window_first < 0) window_first = cycle;
    window_last = cycle;
    window_results++;
  end
end

task automatic run_rate();
  int tree;
  int next;
  int count;
  int key;
  longint lone_max;
  real per_key;
  key_item_t item;
  open_case("worst_depth");
  if (errors > 0) return;
  tree = next_load_end(-1);
  load_through(tree);
  ready_mode = READY_HIGH;
  keys_on = 1;

  // lone keys
  lone_max = 0;
  for (int i = 0; i < 8; i++) begin
    clocks(1 + int'(random_below(13)));
    key = 600 + int'(random_below(600));
    item.key = key_value(key);
    item.case_key = key;
    key_pool.push_back(item);
    wait_keys_done(400);
    if (latency_last > lone_max) lone_max = latency_last;
  end
  $display("rate: lone keys at worst depth, at most %0d cycles from handshake to match_valid", lone_max);
  if (lone_max > ENGINE_LATENCY) fail($sformatf("a lone key took %0d cycles, limit %0d", lone_max, ENGINE_LATENCY));

  // full rate with the next load's writes running
  next = next_load_end(tree);
  for (int b = tree + 1; b <= next; b++) void'(queue_batch(b, 0));
  count = 0;
  for (int k = 0; k < key_count && count < 480; k++) begin
    if (key_batch(k) != tree) continue;
    item.key = key_value(k);
    item.case_key = k;
    key_pool.push_back(item);
    count++;
  end
  window_first = -1;
  window_results = 0;
  wait_keys_done(8000);
  per_key = window_results > 1 ? real'(window_last - window_first) / real'(window_results - 1) : 0.0;
  $display("rate: %0d keys at worst depth, %0.2f cycles per key, %0d writes done meanwhile", window_results,
           per_key, writes_done);
  if (window_results != count || per_key > RATE_LIMIT) begin
    fail($sformatf("%0d of %0d keys at %0.2f cycles per key, limit %0.1f", window_results, count, per_key,
                   RATE_LIMIT));
  end

  // swap to the new tree and send its keys at full rate with random match_ready
  wait_commit_ready(20000);
  update_queue.push_back('{kind: 2'b10, bank: 2'b00, row: 8'h00, data: {64'h0, batch_root(next)}});
  committed = next;
  wait_updates_sent(100);
  check_model(next);
  ready_mode = READY_RANDOM;
  ready_percent = 60;
  pool_tree_keys(next, 10);
  wait_keys_done(12000);
endtask

// AGED RULE WRITES
// Rule writes go to rows that no tree reaches, each holding a list that matches every key with an action that
// no tree uses, so a context that read such a row would return that action.
int decoy_rows [$];
logic [9:0] decoy_action = '0;

task automatic plan_decoys(int count);
  bit used [1024];
  decoy_rows.delete();
  for (int a = 0; a < 1024; a++) used[a] = action_known[a];
  for (int k = 0; k < 4; k++) for (int r = 0; r < 256; r++) if (rule_known[k][r]) used[rule_word[k][r][34:25]] = 1;
  for (int a = 1023; a >= 0; a--) begin
    if (!used[a]) begin
      decoy_action = 10'(a);
      break;
    end
  end
  for (int r = 255; r >= 0 && decoy_rows.size() < count; r--) begin
    if (!rule_known[0][r] && !rule_known[1][r] && !rule_known[2][r] && !rule_known[3][r]) decoy_rows.push_back(r);
  end
endtask

function automatic logic [127:0] decoy_rule(int k);
  return {1'b1, 16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, 8'h00, 8'h00, 12'(k), decoy_action, 25'h0};
endfunction

task automatic queue_decoy_writes(int count);
  int r;
  for (int i = 0; i < count; i++) begin
    r = decoy_rows[random_below(decoy_rows.size())];
    for (int k = 0; k < 4; k++) begin
      update_queue.push_back('{kind: 2'b01, bank: 2'(k), row: 8'(r), data: decoy_rule(k)});
    end
  end
endtask

// A tree in which every walk makes one node read: the root sends every source to one level-8 node in bank 0,
// whose 16 leaves are the rule rows 0 to 15. A context then returns to the rule banks every 8 cycles, which is
// what keeps them wanted in every cycle while a rule write ages.
logic [63:0] short_root;

task automatic build_short_tree();
  logic [15:0] low;
  logic [15:0] high;
  logic [7:0]  proto;
  logic [7:0]  mask;
  logic [127:0] rule;
  short_root = {2'b01, 16'h0000, 16'h0001, 8'h00, 8'h10, 14'h0};
  update_queue.push_back('{kind: 2'b00, bank: 2'd0, row: 8'h10, data: {64'h0,
                           2'b01, 16'h0000, 16'hFFFF, 8'h00, 8'h00, 14'h0}});
  for (int r = 0; r < 16; r++) begin
    for (int k = 0; k < 4; k++) begin
      rule = '0;
      rule[127] = chance(90);
      low = 16'(random_below(65536));
      high = chance(40) ? 16'hFFFF : low + 16'(random_below(20000));
      rule[126:111] = chance(50) ? 16'h0000 : low;
      rule[110:95] = chance(50) ? 16'hFFFF : high;
      low = 16'(random_below(65536));
      rule[94:79] = chance(50) ? 16'h0000 : low;
      rule[78:63] = chance(50) ? 16'hFFFF : low + 16'(random_below(30000));
      case (random_below(4))
        0: {proto, mask} = {8'd6, 8'hFF};
        1: {proto, mask} = {8'd17, 8'hFF};
        2: {proto, mask} = {8'h10, 8'hF0};
        default: {proto, mask} = 16'h0;
      endcase
      rule[62:55] = proto;
      rule[54:47] = mask;
      rule[46:35] = 12'(random_below(4096));
      rule[34:25] = 10'(random_below(1000));
      update_queue.push_back('{kind: 2'b01, bank: 2'(k), row: 8'(r), data: rule});
    end
  end
  update_queue.push_back('{kind: 2'b10, bank: 2'b00, row: 8'h00, data: {64'h0, short_root}});
  wait_updates_sent(2000);
endtask

task automatic pool_short_keys(int count);
  key_item_t item;
  for (int i = 0; i < count; i++) begin
    item.key = {32'(random_below(32'hFFFF_FFFF)), 32'(random_below(32'hFFFF_FFFF)), 16'(random_below(65536)),
                16'(random_below(65536)), chance(50) ? 8'(6 + 11 * random_below(2)) : 8'(random_below(256))};
    item.case_key = -1;
    key_pool.push_back(item);
  end
endtask

task automatic run_aged();
  build_short_tree();
  plan_decoys(16);
  foreach (decoy_rows[i]) for (int k = 0; k < 4; k++) begin
    update_queue.push_back('{kind: 2'b01, bank: 2'(k), row: 8'(decoy_rows[i]), data: decoy_rule(k)});
  end
  wait_updates_sent(2000);

  ready_mode = READY_HIGH;
  keys_on = 1;
  for (int round = 0; round < 3; round++) begin
    pool_short_keys(300);
    queue_decoy_writes(100);
    wait_keys_done(20000);
  end
  update_queue.delete();
  $display("aged: %0d rule writes waited the full 16 cycles", rule_writes_aged);
  if (rule_writes_aged == 0) fail("aged: no rule write had to wait for the contexts");
endtask

// BIST
task automatic find_stuck_bank();
  string macro;
  int level;
  if (!$value$plusargs("stuck_macro=%s", macro)) return;
  for (int b = 0; b < 4; b++) begin
    if (contains(macro, $sformatf("u_node_bank%0d.", b))) stuck_bank = b;
    if (contains(macro, $sformatf("u_rule_bank%0d.", b))) stuck_bank = 4 + b;
  end
  level = 0;
  void'($value$plusargs("stuck_value=%d", level));
  stuck_value = level != 0;
  if (stuck_bank < 0) fail({"stuck_macro ", macro, " names no bank of the engine"});
  else $display("bist: bank %0d has a bit stuck at %0d", stuck_bank, stuck_value);
endtask

function automatic bit contains(string text, string part);
  for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1;
  return 0;
endfunction

function automatic bist_command_t bist_op(bit write, int addr, bit pattern, logic [7:0] select);
  return '{clear: 0, valid: 1, write: write, addr: 8'(addr), pattern: pattern, select: select};
endfunction

function automatic bist_command_t bist_clear_op();
  return '{clear: 1, valid: 0, write: 0, addr: '0, pattern: 0, select: '0};
endfunction

task automatic wait_bist_sent();
  while (bist_queue.size() > 0) clocks(1);
endtask

// Enters BIST mode and waits the 4 cycles that the collars take to switch.
task automatic bist_enter();
  bist_mode_next = 1;
  clocks(5);
endtask

// The fail bits must follow each read and each clear at a fixed latency, which the bench measures once.
task automatic bist_measure();
  int bank;
  longint start;
  bank = stuck_bank == 0 ? 1 : 0;
  bist_queue.push_back(bist_op(1, 0, 0, 8'hFF));
  bist_queue.push_back(bist_clear_op());
  clocks(8);
  if (bist_fail !== 8'h00 && stuck_bank < 0) fail($sformatf("bist_fail %b after a clear", bist_fail));
  bist_queue.push_back(bist_op(0, 0, 1, 8'(1 << bank)));
  wait_bist_sent();
  start = last_read_cycle;
  while (bist_fail[bank] !== 1'b1 && cycle < start + 8) clocks(1);
  bist_read_latency = int'(cycle - start);
  if (bist_fail !== 8'(1 << bank)) fail($sformatf("read of bank %0d with the wrong background sets bist_fail %b",
                                                  bank, bist_fail));
  bist_queue.push_back(bist_clear_op());
  wait_bist_sent();
  start = last_clear_cycle;
  while (bist_fail !== 8'h00 && cycle < start + 8) clocks(1);
  bist_clear_latency = int'(cycle - start);
  $display("bist: fail bits follow a read after %0d cycles and a clear after %0d", bist_read_latency,
           bist_clear_latency);
  if (bist_read_latency < 1 || bist_read_latency > 4 || bist_clear_latency < 1 || bist_clear_latency > 4) begin
    fail("bist: fail bits do not follow reads and clears within 4 cycles");
    bist_read_latency = 3;
    bist_clear_latency = 2;
  end
  clocks(2);
  fail_model = bist_fail;
  fail_checking = 1;
endtask

task automatic march_c();
  bit up [6] = '{1, 1, 1, 0, 0, 1};
  int addr;
  bist_queue.push_back(bist_clear_op());
  for (int e = 0; e < 6; e++) begin
    for (int i = 0; i < 256; i++) begin
      addr = up[e] ? i : 255 - i;
      case (e)
        0: bist_queue.push_back(bist_op(1, addr, 0, 8'hFF));
        1, 3: begin
          bist_queue.push_back(bist_op(0, addr, 0, 8'hFF));
          bist_queue.push_back(bist_op(1, addr, 1, 8'hFF));
        end
        2, 4: begin
          bist_queue.push_back(bist_op(0, addr, 1, 8'hFF));
          bist_queue.push_back(bist_op(1, addr, 0, 8'hFF));
        end
        default: bist_queue.push_back(bist_op(0, addr, 0, 8'hFF));
      endcase
    end
  end
  wait_bist_sent();
  clocks(6);
  if (bist_fail !== (stuck_bank < 0 ? 8'h00 : 8'(1 << stuck_bank))) begin
    fail($sformatf("March C- ends with bist_fail %b", bist_fail));
  end
  $display("bist: March C- on all banks, bist_fail %b", bist_fail);
endtask

// Each bank must take only the commands that select it.
task automatic bist_select_check(int rounds);
  int addr;
  logic [7:0] select;
  for (int i = 0; i < rounds; i++) begin
    addr = int'(random_below(256));
    select = 8'(random_below(255) + 1);
    bist_queue.push_back(bist_clear_op());
    bist_queue.push_back(bist_op(1, addr, 0, 8'hFF));
    bist_queue.push_back(bist_op(1, addr, 1, select));
    bist_queue.push_back(bist_op(0, addr, 1, 8'hFF));
    bist_queue.push_back(bist_op(0, addr, 0, ~select));
    wait_bist_sent();
    clocks(bist_read_latency + 1);
  end
endtask

// The last command before bist_mode falls is a read. Its compare must still reach bist_fail, and busy must
// cover it until then.
task automatic bist_leave_after_read(bit mismatch, int bank);
  bist_queue.push_back(bist_op(1, 9, 1, 8'hFF));
  bist_queue.push_back(bist_clear_op());
  bist_queue.push_back(bist_op(0, 9, !mismatch, 8'(1 << bank)));
  wait_bist_sent();
  bist_mode_next = 0;
  clocks(8);
endtask

task automatic run_bist();
  int tree;
  find_stuck_bank();
  open_case("small");
  if (errors > 0) return;
  tree = next_load_end(-1);
  load_through(tree);
  ready_mode = READY_RANDOM;
  ready_percent = 70;
  keys_on = 1;
  pool_tree_keys(tree, 100);
  wait_keys_done(3000);
  keys_on = 0;

  bist_enter();
  bist_measure();
  march_c();
  bist_select_check(12);
  bist_leave_after_read(1, 7);
  bist_enter();
  bist_leave_after_read(0, 2);
  bist_enter();
  bist_leave_after_read(1, 4);
  clocks(4);
  fail_checking = 0;

  // Every key misses until a swap, and the tables hold BIST data.
  keys_on = 1;
  pool_tree_keys(tree, 100);
  wait_keys_done(3000);
  image_forget();
  committed = -1;
  load_through(tree);
  pool_tree_keys(tree, 100);
  wait_keys_done(3000);
endtask

// RESETS
// rst_n alone in the middle of each kind of traffic, and an access in the first cycle after it ends. The engine
// sees at least two reset edges for the shortest reset at the pins.
task automatic reset_engine(int length);
  reset_left = length;
  clocks(length + 1);
endtask

task automatic swap_to(logic [63:0] root);
  update_queue.push_back('{kind: 2'b10, bank: 2'b00, row: 8'h00, data: {64'h0, root}});
endtask

task automatic run_resets();
  int tree;
  int waited;
  logic [63:0] root;
  open_case("nested_dst");
  if (errors > 0) return;
  tree = next_load_end(-1);
  root = batch_root(tree);
  load_through(tree);
  plan_decoys(8);
  keys_on = 1;

  // keys and matches in flight
  ready_mode = READY_RANDOM;
  ready_percent = 50;
  pool_tree_keys(tree, 20);
  clocks(120);
  reset_engine(2);
  clocks(40);
  swap_to(root);
  clocks(120);

  // a rule write held while matches back up
  ready_mode = READY_LOW;
  queue_decoy_writes(12);
  waited = 0;
  while (!write_held && waited < 400) begin
    clocks(1);
    waited++;
  end
  if (!write_held) fail("resets: no write held");
  reset_engine(3);
  clocks(30);
  swap_to(root);
  ready_mode = READY_RANDOM;
  clocks(120);

  // keys of the old generation in flight after a swap, and a swap in the first cycle after the reset
  wait_updates_sent(1000);
  ready_mode = READY_HOLD;
  clocks(20);
  swap_to(root);
  waited = 0;
  while (!(old_keys > 0 && cycle > swap_cycle + 3 && drained === 1'b0) && waited < 200) begin
    clocks(1);
    waited++;
  end
  if (old_keys == 0 || drained !== 1'b0) fail("resets: no drain pending");
  reset_left = 2;
  swap_to(root);
  clocks(3);
  ready_mode = READY_RANDOM;
  clocks(120);

  // matches held until the queue is full, and a key in the first cycle after the reset
  ready_mode = READY_HOLD;
  waited = 0;
  while (key_ready !== 1'b0 && waited < 200) begin
    clocks(1);
    waited++;
  end
  clocks(4);
  if (key_ready !== 1'b0 || match_valid !== 1'b1) fail("resets: the queue did not back up");
  reset_engine(2);
  ready_mode = READY_HIGH;
  clocks(30);
  swap_to(root);
  if (key_pool.size() < 100) pool_tree_keys(tree, 0);
  clocks(100);
  key_pool.delete();
  wait_keys_done(2000);
  keys_on = 0;

  // BIST reads in flight, and BIST commands in the first cycle after the reset
  bist_enter();
  bist_measure();
  for (int a = 0; a < 24; a++) begin
    bist_queue.push_back(bist_op(1, a, a % 2, 8'hFF));
    bist_queue.push_back(bist_op(0, a, a % 2, 8'hFF));
    bist_queue.push_back(bist_op(0, a, !(a % 2), 8'(1 << (a % 8))));
  end
  clocks(30);
  bist_queue.delete();
  for (int a = 0; a < 24; a++) begin
    bist_queue.push_back(bist_op(1, a, 1, 8'hFF));
    bist_queue.push_back(bist_op(0, a, 1, 8'hFF));
    bist_queue.push_back(bist_op(0, a, 0, 8'(1 << (a % 8))));
  end
  reset_engine(2);
  if (bist_fail !== 8'h00) fail($sformatf("bist_fail %b after the reset", bist_fail));
  wait_bist_sent();
  bist_mode_next = 0;
  clocks(8);
  fail_checking = 0;
  if (bist_fail !== 8'hFF) fail($sformatf("bist_fail %b after reads of every bank with the wrong background",
                                          bist_fail));

  // the tables again, and keys
  image_forget();
  committed = -1;
  load_through(tree);
  keys_on = 1;
  pool_tree_keys(tree, 20);
  ready_mode = READY_RANDOM;
  wait_keys_done(6000);
  $display("resets: %0d keys taken at reset edges and dropped", keys_lost);
endtask
