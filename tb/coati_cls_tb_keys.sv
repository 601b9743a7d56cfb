`timescale 1ns/1ps
module coati_cls_tb_keys
  import coati_cls_tb_case_pkg::*;
(
  input  logic         clk,
  output logic [3:0]   key_valid,
  input  logic [3:0]   key_ready,
  output logic [415:0] key_data,
  output logic [31:0]  key_tag,
  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_hit,
  input  logic [31:0]  res_tag,
  input  logic [255:0] res_action
);

  localparam int MAX_SEQ = 16384;

  int errors = 0;
  longint cycle = 0;                    // posedges of clk so far

  // KEY QUEUES
  int queue [4][$];                     // key indices waiting to be offered
  int offered [4];                      // key index on the port, -1 if none
  bit [7:0] next_tag [4];

  // OUTSTANDING KEYS
  bit     busy [4][256];
  int     busy_key [4][256];
  int     busy_seq [4][256];
  int     busy_low [4][256];            // oldest tree that may serve the key
  longint busy_cycle [4][256];
  int     outstanding [4];

  // RESULT LOG
  int     sent [4];                     // keys taken by the port
  int     received [4];                 // results
  int     order_seq [4];                // keys sent since the log was last cleared
  int     tree_low [4][MAX_SEQ];        // trees that explain each result
  int     tree_high [4][MAX_SEQ];
  int     latency_last [4];
  longint handshake_cycle [4];          // edge of the last key handshake
  longint tree_last_cycle [64];         // last result that only tree t explains

  // COUNTING WINDOW
  bit     counting = 0;
  int     window_results [4];

  // A reset empties the pipelines, so every key in flight is dropped.
  bit     flushing = 0;
  bit     armed = 0;                    // results are checked once the resets have acted

  logic [63:0] miss_action = '0;        // action of a miss presented in this cycle, set by the bench top

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL keys at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    foreach (tree_last_cycle[t]) tree_last_cycle[t] = 0;
    key_valid = '0;
    key_data = '0;
    key_tag = '0;
    for (int p = 0; p < 4; p++) begin
      offered[p] = -1;
      next_tag[p] = '0;
      outstanding[p] = 0;
      sent[p] = 0;
      received[p] = 0;
      order_seq[p] = 0;
      window_results[p] = 0;
      latency_last[p] = 0;
      handshake_cycle[p] = 0;
      for (int t = 0; t < 256; t++) busy[p][t] = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DRIVERS
  // Keys change 0.1 ns after a clk edge and key_ready is sampled 0.15 ns before the next one.
  real period_ns = 1.111;               // set by the bench top

  for (genvar p = 0; p < 4; p++) begin : g_driver
    bit taken = 0;

    always begin
      @(posedge clk);
      #0.1;
      if (taken || offered[p] < 0) begin
        offered[p] = -1;
        key_valid[p] = 1'b0;
        if (queue[p].size() > 0 && !flushing && !busy[p][next_tag[p]]) begin
          offered[p] = queue[p].pop_front();
          key_valid[p] = 1'b1;
          key_data[104*p +: 104] = key_value(offered[p]);
          key_tag[8*p +: 8] = next_tag[p];
        end
      end
      #(period_ns - 0.25);
      taken = key_valid[p] && key_ready[p];
      if (taken) record_send(p);
    end
  end

  task automatic record_send(int p);
    bit [7:0] tag;
    tag = next_tag[p];
    busy[p][tag] = 1;
    busy_key[p][tag] = offered[p];
    busy_seq[p][tag] = order_seq[p];
    busy_low[p][tag] = live_tree;
    busy_cycle[p][tag] = cycle + 1;
    handshake_cycle[p] = cycle + 1;
    outstanding[p]++;
    if (order_seq[p] < MAX_SEQ) begin
      tree_low[p][order_seq[p]] = -2;
      tree_high[p][order_seq[p]] = 1000;
    end
    order_seq[p]++;
    sent[p]++;
    next_tag[p] = tag + 1;
  endtask

  // CHECKER
  always begin
    @(posedge clk);
    #(period_ns - 0.15);
    for (int p = 0; p < 4; p++) begin
      if (res_valid[p] === 1'b1) begin
        check_result(p, res_tag[8*p +: 8], res_hit[p], res_action[64*p +: 64]);
      end else if (res_valid[p] !== 1'b0 && armed && !flushing) begin
        fail($sformatf("pipeline %0d res_valid is %b", p, res_valid[p]));
      end
    end
  end

  // A miss carries the default word, which the case files leave at 0.
  function automatic logic [65:0] expected_now(int k, int t);
    logic [65:0] want;
    want = expected(k, t);
    if (!want[64]) want[63:0] = miss_action;
    return want;
  endfunction

  task automatic check_result(int p, logic [7:0] tag, logic hit, logic [63:0] action);
    int k;
    int low;
    int high;
    int first;
    int last;
    logic [65:0] want;
    logic [65:0] want_low;
    int latency;

    if (flushing || !armed) return;
    if ($isunknown({tag, hit, action})) begin
      fail($sformatf("pipeline %0d result has X: tag %h hit %b action %h", p, tag, hit, action));
      return;
    end
    if (!busy[p][tag]) begin
      fail($sformatf("pipeline %0d result with tag %h that no key holds", p, tag));
      return;
    end
    k = busy_key[p][tag];
    busy[p][tag] = 0;
    outstanding[p]--;
    received[p]++;
    if (counting) window_results[p]++;

    latency = int'(cycle - busy_cycle[p][tag]);
    latency_last[p] = latency;

    // Any tree live from the handshake to now may have served the key.
    low = busy_low[p][tag];
    high = pending_tree > live_tree ? pending_tree : live_tree;
    first = -100;
    last = -100;
    // A tree that the case gives no result for is skipped, but one of the others must match.
    for (int t = low; t <= high; t++) begin
      want = expected_now(k, t);
      if (want[65] && want[64] == hit && want[63:0] == action) begin
        if (first == -100) first = t;
        last = t;
      end
    end
    want_low = expected_now(k, low);
    want = expected_now(k, high);
    if (!want_low[65] && !want[65]) begin
      fail($sformatf("key %0d of batch %0d sent while trees %0d to %0d may be live: bench schedule",
                     k, key_batch(k), low, high));
      return;
    end
    if (first == -100) begin
      if (!want[65]) want = want_low;
      fail($sformatf("pipeline %0d key %0d tag %h: hit %b action %h, want hit %b action %h (tree %0d..%0d)",
                     p, k, tag, hit, action, want[64], want[63:0], low, high));
      return;
    end
    if (first == last && first >= 0 && first < 64) tree_last_cycle[first] = cycle;
    if (busy_seq[p][tag] < MAX_SEQ) begin
      tree_low[p][busy_seq[p][tag]] = first;
      tree_high[p][busy_seq[p][tag]] = last;
    end
  endtask

  // ORDER OF TREES
  // Keys of one pipeline are dispatched in order, so once a key has seen a newer tree no later key sees an older one.
  task automatic check_tree_order();
    int newest;
    for (int p = 0; p < 4; p++) begin
      newest = -100;
      for (int s = 0; s < order_seq[p] && s < MAX_SEQ; s++) begin
        if (tree_low[p][s] == -2) continue;
        if (tree_high[p][s] < newest) begin
          fail($sformatf("pipeline %0d key number %0d saw tree %0d after an earlier key saw tree %0d",
                         p, s, tree_high[p][s], newest));
          break;
        end
        if (tree_low[p][s] > newest) newest = tree_low[p][s];
      end
    end
  endtask

  // CONTROL
  task automatic push(int p, int k);
    queue[p].push_back(k);
  endtask

  function automatic int in_flight();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++) total += queue[p].size() + (offered[p] >= 0) + outstanding[p];
    return total;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (in_flight() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (in_flight() > 0) begin
      for (int p = 0; p < 4; p++) begin
        fail($sformatf("pipeline %0d: %0d queued, %0d offered, %0d without result after %0d cycles",
                       p, queue[p].size(), offered[p] >= 0, outstanding[p], limit));
      end
    end
  endtask

  task automatic drop_queued();
    for (int p = 0; p < 4; p++) queue[p].delete();
  endtask

  // Drop every queued and outstanding key, for a reset.
  task automatic flush();
    for (int p = 0; p < 4; p++) begin
      queue[p].delete();
      offered[p] = -1;
      key_valid[p] = 1'b0;
      for (int t = 0; t < 256; t++) busy[p][t] = 0;
      outstanding[p] = 0;
    end
  endtask

  // The order of trees is checked and the log restarted whenever the roots become invalid.
  task automatic restart_order_log();
    check_tree_order();
    for (int p = 0; p < 4; p++) order_seq[p] = 0;
  endtask

endmodule
