`timescale 1ns/1ps
module cls_engine_tb;
  import cls_engine_tb_pkg::*;

  // CLOCK
  real period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    realtime high_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         key_valid = 1'b0;
  wire          key_ready;
  logic [103:0] key_data = '0;
  logic [7:0]   key_tag = '0;
  wire          match_valid;
  logic         match_ready = 1'b0;
  wire          match_hit;
  wire [7:0]    match_tag;
  wire [9:0]    match_action;
  wire          match_gen;
  logic         upd_valid = 1'b0;
  wire          upd_ready;
  logic [1:0]   upd_kind = '0;
  logic [1:0]   upd_bank = '0;
  logic [7:0]   upd_row = '0;
  logic [127:0] upd_data = '0;
  wire          gen;
  wire          drained;
  wire          busy;
  logic         bist_mode = 1'b0;
  logic         bist_valid = 1'b0;
  logic         bist_write = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_pattern = 1'b0;
  logic [7:0]   bist_bank_sel = '0;
  logic         bist_clear = 1'b0;
  wire [7:0]    bist_fail;
  wire [7:0]    scan_out;

  cls_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .match_valid   (match_valid),
    .match_ready   (match_ready),
    .match_hit     (match_hit),
    .match_tag     (match_tag),
    .match_action  (match_action),
    .match_gen     (match_gen),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .gen           (gen),
    .drained       (drained),
    .busy          (busy),
    .bist_mode     (bist_mode),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_bank_sel (bist_bank_sel),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // RESULT
  int errors = 0;
  string test_name = "";

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  // RANDOM
  // The bench draws from its own generator, so a run repeats its stimulus whatever the simulator's seed.
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'(random_state[62:31] % 64'(limit));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // CYCLE AGENT STATE
  longint cycle = 0;
  event   stepped;
  bit     armed = 0;                    // checks start once the first reset has acted
  int     reset_left = 4;               // cycles of rst_n = 0 still to drive
  logic   rst_prev = 1'b0;              // rst_n of the last cycle

  // KEYS
  typedef struct {
    logic [103:0] key;
    int           case_key;             // line in keys.hex, -1 for a key the bench made
  } key_item_t;

  key_item_t key_pool [$];
  bit        keys_on = 0;
  bit        offer_active = 0;
  key_item_t offer;
  logic [7:0] next_tag = '0;
  int        keys_taken = 0;
  int        keys_lost = 0;             // taken at a reset edge
  int        results = 0;
  int        result_hits = 0;

  bit        out_busy [256];
  key_item_t out_item [256];
  longint    out_take [256];            // cycle of the handshake
  int        out_swaps [256];           // swaps presented up to that cycle
  int        out_order [256];           // take order since the last reset
  int        outstanding = 0;
  int        take_order = 0;
  int        order_generation [$];      // generation number per take order, -1 until its result
  longint    latency_last = 0;
  longint    latency_max = 0;

  // MATCH READY
  typedef enum int {READY_RANDOM, READY_HIGH, READY_LOW, READY_HOLD} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int        ready_percent = 50;
  int        low_full_cycles = 0;       // cycles of key_ready = 0 while match_ready is held low
  int        backups = 0;
  bit        match_held = 0;            // a match was presented and not taken in the last cycle
  logic [19:0] match_held_fields;

  // UPDATES
  // A write that has waited 16 cycles takes its bank in the next, and upd_ready, a register, rises one cycle
  // later, 18 cycles after the handshake.
  localparam int WRITE_WAIT_LIMIT = 18;

  typedef struct {
    logic [1:0]   kind;
    logic [1:0]   bank;
    logic [7:0]   row;
    logic [127:0] data;
  } update_t;

  update_t   update_queue [$];
  bit        update_active = 0;
  update_t   update_offer;
  bit        write_held = 0;            // a write taken and not yet done (upd_ready still 0)
  update_t   write_held_item;
  longint    write_take_cycle = 0;
  longint    write_wait_max = 0;
  bit        write_late = 0;
  int        rule_writes_aged = 0;      // rule writes that waited the full 16 cycles
  int        writes_done = 0;
  int        swaps = 0;                 // swaps presented since the last reset
  longint    swap_cycle = -100;
  logic      gen_model = 1'b0;
  logic [63:0] root_of [$];             // root word of every generation number since the last reset
  bit        root_valid_of [$];

  // DRAIN
  // Keys taken before the last swap may still walk the old tree, and drained must follow them.
  int        old_keys = 0;
  longint    old_done_cycle = -100;     // cycle of the last old key's match handshake
  longint    drained_seen_cycle = -1;   // first cycle after the swap with drained = 1
  bit        old_match_last = 0;        // a match of the old generation was presented in the last cycle
  int        match_held_generation = 0;

  // BIST
  typedef struct {
    bit         clear;
    bit         valid;
    bit         write;
    logic [7:0] addr;
    bit         pattern;
    logic [7:0] select;
  } bist_command_t;

  bist_command_t bist_queue [$];
  bit        bist_mode_next = 0;
  int        bist_read_latency = 0;     // 0 until measured
  int        bist_clear_latency = 0;
  logic [7:0] fail_model = '0;
  logic [7:0] fail_due [longint];       // fail bits that reads set, by the cycle they must show
  longint    clear_due = -1;
  logic [1:0] bist_image [8][256];      // 0, 1, or 2 for unknown
  longint    bist_busy_until = -1;      // last cycle whose busy must show a BIST read in flight
  longint    last_read_cycle = -1;
  longint    last_clear_cycle = -1;
  int        stuck_bank = -1;
  bit        stuck_value = 0;
  bit        fail_checking = 0;

  // BUSY
  bit        work_last = 0;             // the engine held or took work in the last cycle
  int        idle_cycles = 0;

  // HELPERS
  task automatic clocks(int count);
    repeat (count) @(stepped);
  endtask

  function automatic walk_t expected_walk(int generation, logic [103:0] key);
    if (generation < 0 || generation >= root_of.size()) return walk(0, '0, key);
    return walk(root_valid_of[generation], root_of[generation], key);
  endfunction

  // MONITORS
  task automatic after_reset_edge();
    if (write_held) begin
      node_or_rule_unknown(write_held_item);
      write_held = 0;
    end
    for (int t = 0; t < 256; t++) out_busy[t] = 0;
    outstanding = 0;
    take_order = 0;
    order_generation.delete();
    match_held = 0;
    swaps = 0;
    swap_cycle = -100;
    gen_model = 1'b0;
    root_of.delete();
    root_valid_of.delete();
    root_of.push_back('0);
    root_valid_of.push_back(0);
    old_keys = 0;
    old_done_cycle = -100;
    drained_seen_cycle = -1;
    old_match_last = 0;
    fail_model = '0;
    fail_due.delete();
    clear_due = -1;
    bist_busy_until = -1;
    for (int b = 0; b < 8; b++) for (int a = 0; a < 256; a++) bist_image[b][a] = 2'd2;
  endtask

  // A write cut off by a reset may or may not have reached its bank.
  task automatic node_or_rule_unknown(update_t item);
    if (item.kind == 2'b00) node_known[item.bank][item.row] = 0;
    if (item.kind == 2'b01) rule_known[item.bank][item.row] = 0;
  endtask

  task automatic check_reset_values();
    if (match_valid !== 1'b0) fail($sformatf("match_valid %b after a reset edge", match_valid));
    if (gen !== 1'b0) fail($sformatf("gen %b after a reset edge", gen));
    if (drained !== 1'b1) fail($sformatf("drained %b after a reset edge", drained));
    if (bist_fail !== 8'h00) fail($sformatf("bist_fail %b after a reset edge", bist_fail));
    if (busy !== 1'b0) fail($sformatf("busy %b after a reset edge", busy));
  endtask

  task automatic check_match();
    logic [19:0] fields;
    walk_t want;
    int candidate;
    int order;
    longint latency;
    key_item_t item;

    fields = {match_hit, match_tag, match_action, match_gen};
    old_match_last = 0;
    if (match_valid !== 1'b1) begin
      if (match_valid !== 1'b0) fail($sformatf("match_valid is %b", match_valid));
      if (match_held) fail("match_valid fell before the match was taken");
      match_held = 0;
      return;
    end
    if ($isunknown(fields)) begin
      fail($sformatf("match fields unknown: %b", fields));
      return;
    end
    if (match_held) begin
      if (fields !== match_held_fields) fail($sformatf("match fields changed from %h to %h before the handshake",
                                                       match_held_fields, fields));
      old_match_last = match_held_generation < swaps;
      return;
    end
    match_held_fields = fields;
    if (!out_busy[match_tag]) begin
      fail($sformatf("match with tag %h that no key in flight holds", match_tag));
      return;
    end
    item = out_item[match_tag];

    // The newest generation of this parity that was live at some point since the key was taken.
    candidate = swaps;
    if ((candidate & 1) != int'(match_gen)) candidate--;
    if (candidate < out_swaps[match_tag]) begin
      fail($sformatf("tag %h taken after swap %0d carries match_gen %b of an older tree", match_tag,
                     out_swaps[match_tag], match_gen));
      return;
    end
    if (candidate < swaps && drained_seen_cycle >= 0) begin
      fail($sformatf("tag %h of the old generation presented after drained was 1 in cycle %0d", match_tag,
                     drained_seen_cycle));
    end
    match_held_generation = candidate;
    old_match_last = candidate < swaps;
    want = expected_walk(candidate, item.key);
    if (!want.known) begin
      fail($sformatf("reference walk of key %h reads a row never written (bench table)", item.key));
      return;
    end
    if (match_hit !== want.hit || match_action !== (want.hit ? want.action : 10'h0)) begin
      fail($sformatf("tag %h key %h (case line %0d): hit %b action %0d gen %b, want hit %b action %0d (generation %0d)",
                     match_tag, item.key, item.case_key, match_hit, match_action, match_gen, want.hit,
                     want.hit ? want.action : 10'h0, candidate));
    end
    order = out_order[match_tag];
    if (order < order_generation.size()) order_generation[order] = candidate;
    latency = cycle - out_take[match_tag];
    latency_last = latency;
    if (latency > latency_max) latency_max = latency;
    results++;
    if (match_hit) result_hits++;
  endtask

  // Keys leave the queue in order, so their generations never go down in take order.
  task automatic check_generation_order();
    int newest;
    newest = -1;
    foreach (order_generation[i]) begin
      if (order_generation[i] < 0) continue;
      if (order_generation[i] < newest) begin
        fail($sformatf("key %0d in take order walked generation %0d after an earlier key walked %0d", i,
                       order_generation[i], newest));
        return;
      end
      newest = order_generation[i];
    end
  endtask

  task automatic check_flags();
    if ($isunknown({gen, drained, busy, key_ready, upd_ready, bist_fail})) begin
      fail($sformatf("unknown flag: gen %b drained %b busy %b key_ready %b upd_ready %b bist_fail %b", gen, drained,
                     busy, key_ready, upd_ready, bist_fail));
      return;
    end
    if (gen !== gen_model) fail($sformatf("gen %b, want %b after %0d swaps", gen, gen_model, swaps));

    // drained
    if (swaps > 0 && cycle >= swap_cycle + 2) begin
      if (drained && drained_seen_cycle < 0) drained_seen_cycle = cycle;
      if (drained && old_match_last) fail("drained is 1 although an old-generation match waited in the last cycle");
      if (old_keys == 0 && cycle >= old_done_cycle + 3 && cycle >= swap_cycle + 3 && drained !== 1'b1) begin
        fail($sformatf("drained is 0 although every key taken before the swap in cycle %0d has returned",
                       swap_cycle));
      end
    end

    // busy
    // busy shows the work of the cycle before: a key or update taken, a key in flight, a write held, BIST mode
    // or a command, and a BIST read until its compare has reached bist_fail.
    if (work_last && busy !== 1'b1) fail("busy is 0 in the cycle after the engine held or took work");
    if (idle_cycles >= 2 && busy !== 1'b0) fail($sformatf("busy is 1 after %0d idle cycles", idle_cycles));

    // bist_fail
    if (fail_checking) begin
      if (clear_due == cycle) fail_model = '0;
      if (fail_due.exists(cycle)) begin
        fail_model |= fail_due[cycle];
        fail_due.delete(cycle);
      end
      if (bist_fail !== fail_model) fail($sformatf("bist_fail %b, want %b", bist_fail, fail_model));
    end
  endtask

  // DRIVERS
  task automatic drive_match();
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_RANDOM: ready = chance(ready_percent);
      READY_LOW: begin
        // Held low until the key queue backs up into key_ready, then released for one stretch.
        ready = 0;
        low_full_cycles = key_ready ? 0 : low_full_cycles + 1;
        if (low_full_cycles >= 6) begin
          backups++;
          ready_mode = READY_HIGH;
          ready = 1;
        end
      end
      READY_HOLD: ready = 0;
      default: ready = 1;
    endcase
    match_ready = ready;
    if (match_valid === 1'b1 && armed && rst_prev) begin
      if (ready) begin
        if (out_busy[match_tag]) begin
          if (out_swaps[match_tag] < swaps) begin
            old_keys--;
            old_done_cycle = cycle;
          end
          out_busy[match_tag] = 0;
          outstanding--;
        end
        match_held = 0;
      end else begin
        match_held = 1;
      end
    end else begin
      match_held = 0;
    end
  endtask

  task automatic drive_key();
    if (!offer_active && keys_on && key_pool.size() > 0 && !out_busy[next_tag] && reset_left == 0) begin
      offer = key_pool.pop_front();
      offer_active = 1;
    end
    key_valid = offer_active;
    key_data = offer_active ? offer.key : '0;
    key_tag = next_tag;
    if (offer_active && key_ready === 1'b1) begin
      offer_active = 0;
      keys_taken++;
      if (reset_left > 0) begin
        keys_lost++;
      end else begin
        out_busy[next_tag] = 1;
        out_item[next_tag] = offer;
        out_take[next_tag] = cycle;
        out_swaps[next_tag] = swaps;
        out_order[next_tag] = take_order;
        order_generation.push_back(-1);
        take_order++;
        outstanding++;
      end
      next_tag++;
    end
  endtask

  task automatic apply_write(update_t item);
    if (item.kind == 2'b00) begin
      node_word[item.bank][item.row] = item.data[63:0];
      node_known[item.bank][item.row] = 1;
    end else if (item.kind == 2'b01) begin
      rule_word[item.bank][item.row] = item.data;
      rule_known[item.bank][item.row] = 1;
    end
  endtask

  task automatic drive_update();
    if (write_held && upd_ready === 1'b1) begin
      write_held = 0;
      writes_done++;
      if (cycle - write_take_cycle > write_wait_max) write_wait_max = cycle - write_take_cycle;
      if (cycle - write_take_cycle == WRITE_WAIT_LIMIT && write_held_item.kind == 2'b01) rule_writes_aged++;
    end
    if (write_held && !bist_mode && cycle - write_take_cycle > WRITE_WAIT_LIMIT && !write_late) begin
      write_late = 1;
      fail($sformatf("write to %s bank %0d row %0d taken in cycle %0d still held",
                     write_held_item.kind ? "rule" : "node", write_held_item.bank, write_held_item.row,
                     write_take_cycle));
    end
    if (!update_active && update_queue.size() > 0 && reset_left == 0) begin
      update_offer = update_queue.pop_front();
      update_active = 1;
    end
    upd_valid = update_active;
    upd_kind = update_active ? update_offer.kind : 2'b00;
    upd_bank = update_active ? update_offer.bank : 2'b00;
    upd_row = update_active ? update_offer.row : 8'h00;
    upd_data = update_active ? update_offer.data : '0;
    if (!update_active) return;

    // A swap is taken in the cycle it is presented, whatever upd_ready shows.
    if (update_offer.kind == 2'b10) begin
      update_active = 0;
      if (reset_left > 0) return;
      swaps++;
      swap_cycle = cycle;
      gen_model = ~gen_model;
      root_of.push_back(update_offer.data[63:0]);
      root_valid_of.push_back(1);
      old_keys = outstanding;
      old_done_cycle = cycle;
      drained_seen_cycle = -1;
    end else if (upd_ready === 1'b1) begin
      update_active = 0;
      if (reset_left > 0) begin
        node_or_rule_unknown(update_offer);
        return;
      end
      apply_write(update_offer);
      if (update_offer.kind != 2'b11) begin
        write_late = 0;
        write_held = 1;
        write_held_item = update_offer;
        write_take_cycle = cycle;
      end
    end
  endtask

  task automatic drive_bist();
    bist_command_t command;
    bist_mode = bist_mode_next;
    command = '{clear: 0, valid: 0, write: 0, addr: '0, pattern: 0, select: '0};
    if (bist_queue.size() > 0 && reset_left == 0) command = bist_queue.pop_front();
    bist_clear = command.clear;
    bist_valid = command.valid;
    bist_write = command.write;
    bist_addr = command.addr;
    bist_pattern = command.pattern;
    bist_bank_sel = command.select;
    if (reset_left > 0) return;
    if (bist_mode_next) root_valid_of[swaps] = 0;
    if (command.clear && bist_clear_latency > 0) begin
      clear_due = cycle + bist_clear_latency;
    end
    if (command.clear) last_clear_cycle = cycle;
    if (command.valid && !command.write) last_read_cycle = cycle;
    if (command.valid && bist_mode_next) begin
      for (int b = 0; b < 8; b++) begin
        if (!command.select[b]) continue;
        if (command.write) begin
          bist_image[b][command.addr] = {1'b0, command.pattern};
        end else begin
          if (bist_read_latency > 0 && read_fails(b, command.addr, command.pattern)) begin
            if (!fail_due.exists(cycle + bist_read_latency)) fail_due[cycle + bist_read_latency] = '0;
            fail_due[cycle + bist_read_latency][b] = 1'b1;
          end
          if (bist_read_latency > 0) bist_busy_until = cycle + bist_read_latency - 1;
        end
      end
    end
  endtask

  // A read fails when the word differs from the background that the read names.
  function automatic bit read_fails(int b, logic [7:0] addr, bit pattern);
    if (b == stuck_bank && pattern != stuck_value) return 1;
    if (bist_image[b][addr] == 2'd2) return 0;
    return bist_image[b][addr][0] != pattern;
  endfunction

  // STEP
  // At 0.1 ns after each edge the outputs of the new cycle are settled, so the bench checks them and then
  // drives the inputs of that cycle. Every engine output comes from a register, so no input feeds back.
  task automatic step();
    bit work;
    if (!rst_prev) begin
      after_reset_edge();
      if (armed) check_reset_values();
    end else if (armed) begin
      check_flags();
      check_match();
    end

    drive_match();
    drive_update();
    drive_key();
    drive_bist();
    rst_n = reset_left == 0;
    if (!rst_prev && rst_n && armed) begin
      $display("cycle %0d, first cycle after a reset: key_valid %b, upd_valid %b (kind %b), bist_valid %b", cycle,
               key_valid, upd_valid, upd_kind, bist_valid);
    end
    if (!armed && !rst_prev && rst_n) armed = 1;
    rst_prev = reset_left == 0;
    if (reset_left > 0) reset_left--;

    work = key_valid && key_ready === 1'b1 || upd_valid || bist_mode || bist_valid || outstanding > 0
           || match_valid === 1'b1 || write_held || cycle <= bist_busy_until;
    work_last = work && rst_prev;
    idle_cycles = work || !rst_prev ? 0 : idle_cycles + 1;
  endtask

  always begin
    @(posedge clk);
    #0.1;
    cycle++;
    step();
    -> stepped;
  end

  // WATCHDOG
  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    check_generation_order();
    $display("%0d cycles, %0d keys taken, %0d results (%0d hits), %0d writes, %0d swaps, longest write wait %0d cycles",
             cycle, keys_taken, results, result_hits, writes_done, swaps, write_wait_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  `include "cls_engine_tb_tests.svh"

  // RUN SELECTION
  initial begin
    string seed_text;
    int seed;
    for (int b = 0; b < 8; b++) for (int a = 0; a < 256; a++) bist_image[b][a] = 2'd2;
    image_forget();
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    wait (armed);
    case (test_name)
      "traffic": run_traffic();
      "rate":    run_rate();
      "aged":    run_aged();
      "bist":    run_bist();
      "resets":  run_resets();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
