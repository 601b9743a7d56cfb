`timescale 1ns/1ps
module coati_cls_tb;
  import coati_cls_tb_case_pkg::*;

  // RESET LENGTHS
  // Each reset is applied at exactly its minimum length.
  localparam int RST_CYCLES = 6;        // rst_n, clk cycles
  localparam int AXI_RST_CYCLES = 1;    // axi_aresetn, clk_axi cycles
  localparam int TRST_CYCLES = 1;       // trst_n, tck cycles

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COMMIT = 12'h00C;
  localparam logic [11:0] ROOT_LO = 12'h010;
  localparam logic [11:0] ROOT_HI = 12'h014;
  localparam logic [11:0] BIST_CTRL = 12'h018;
  localparam logic [11:0] BIST_FAIL_LO = 12'h01C;
  localparam logic [11:0] BIST_FAIL_HI = 12'h020;
  localparam logic [11:0] DEFAULT_LO = 12'h024;
  localparam logic [11:0] DEFAULT_HI = 12'h028;
  localparam logic [11:0] STAGE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h434C_5331;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1A_5001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits
  localparam int COMMIT_BUSY = 0;
  localparam int COMMIT_READY = 1;
  localparam int COMMIT_ERROR = 2;
  localparam int ROOT_VALID = 3;
  localparam int GEN = 4;
  localparam int BIST_BUSY = 8;
  localparam int BIST_DONE = 9;
  localparam int BIST_FAIL_ANY = 10;
  localparam int BIST_REFUSED = 11;
  localparam int BIST_OWNER = 12;

  // BIST_STATUS data register bits
  localparam int TAP_BUSY = 40;
  localparam int TAP_DONE = 41;
  localparam int TAP_REFUSED = 42;
  localparam int TAP_OWNER = 43;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    low_time = period_ns - high_time;
    u_keys.period_ns = period_ns;
    u_axi.period_ns = period_ns;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // tck runs at 20 ns from an odd offset, with no relation to clk. Clearing tck_run stops it low at its next
  // falling edge, and tck_manual leaves it to a test that pulses it by hand.
  bit tck_run = 1;
  bit tck_manual = 0;

  initial begin
    #3.7;
    forever begin
      #10;
      if (!tck_manual && (tck_run || tck)) tck = ~tck;
    end
  end

  // DUT
  wire [3:0]   key_valid;
  wire [3:0]   key_ready;
  wire [415:0] key_data;
  wire [31:0]  key_tag;
  wire [3:0]   res_valid;
  wire [3:0]   res_hit;
  wire [31:0]  res_tag;
  wire [255:0] res_action;
  wire         axi_aclk;
  wire         axi_awvalid;
  wire         axi_awready;
  wire [11:0]  axi_awaddr;
  wire         axi_wvalid;
  wire         axi_wready;
  wire [31:0]  axi_wdata;
  wire [3:0]   axi_wstrb;
  wire         axi_bvalid;
  wire         axi_bready;
  wire [1:0]   axi_bresp;
  wire         axi_arvalid;
  wire         axi_arready;
  wire [11:0]  axi_araddr;
  wire         axi_rvalid;
  wire         axi_rready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire [31:0]  scan_out;

  coati_cls dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (32'h0),
    .scan_out    (scan_out),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_data    (key_data),
    .key_tag     (key_tag),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_tag     (res_tag),
    .res_action  (res_action),
    .axi_aclk    (axi_aclk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo)
  );

  // BENCH UNITS
  coati_cls_tb_keys u_keys (
    .clk        (clk),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_tag    (res_tag),
    .res_action (res_action)
  );

  coati_cls_tb_axi u_axi (
    .aclk    (axi_aclk),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  coati_cls_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // RESULT
  int errors = 0;
  string test_name = "";

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + u_keys.errors + u_axi.errors + u_tap.errors + load_errors;
  endfunction

  task automatic finish_run();
    int total;
    u_keys.check_tree_order();
    total = total_errors();
    $display("FIGURE cycles %0d", u_keys.cycle);
    $display("%0d AXI writes, %0d AXI reads, %0d TDO edge checks", u_axi.writes, u_axi.reads, u_tap.tdo_checks);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  // WATCHDOG
  real watchdog_us = 300.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // CLOCK HELPERS
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic tck_cycles(int count);
    repeat (count) @(posedge tck);
  endtask

  // Stops tck low at its next falling edge, or at once if it is already low and stopped.
  task automatic tck_stop();
    tck_run = 0;
    if (tck) @(negedge tck);
  endtask

  // Hands tck back to the free-running clock, which toggles it no sooner than 10 ns after a manual pulse.
  task automatic tck_resume();
    #10;
    tck_manual = 0;
    tck_run = 1;
  endtask

  // One cycle by hand: TMS and TDI are set while tck is low, TDO is read just before the rising edge.
  task automatic tck_pulse(bit tms_value, bit tdi_value, output bit tdo_value);
    u_tap.tms = tms_value;
    u_tap.tdi = tdi_value;
    #9;
    tdo_value = tdo;
    #1;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  // RESETS
  // Each reset is asserted just after an edge of its own clock and held for its minimum length.
  // Keys in flight are dropped and every later key misses until a commit.
  task automatic roots_invalid();
    u_keys.restart_order_log();
    live_tree = -1;
    pending_tree = -100;
  endtask

  task automatic core_reset_assert();
    u_keys.flushing = 1;
    u_keys.flush();
    rst_n = 1'b0;
    roots_invalid();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    u_keys.flushing = 0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #0.05;
    core_reset_assert();
    clocks(RST_CYCLES - 1);
    core_reset_release();
  endtask

  task automatic axi_reset();
    @(posedge axi_aclk);
    #0.05;
    axi_aresetn = 1'b0;
    repeat (AXI_RST_CYCLES) @(posedge axi_aclk);
    #0.05;
    axi_aresetn = 1'b1;
  endtask

  // TMS is held at 1 across the release, which must meet recovery to the next rising edge.
  task automatic tap_reset();
    @(negedge tck);
    trst_n = 1'b0;
    u_tap.tms = 1'b1;
    tck_cycles(TRST_CYCLES);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // All three at once, each at its minimum length (rst_n and axi_aresetn together count as one).
  task automatic reset_all();
    fork
      begin
        @(posedge clk);
        #0.05;
        core_reset_assert();
        axi_aresetn = 1'b0;
        clocks(RST_CYCLES);
        #0.05;
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        u_keys.flushing = 0;
      end
      tap_reset();
    join
    u_keys.armed = 1;
    u_tap.armed = 1;
    u_axi.armed = 1;
    clocks(4);
  endtask

  // AXI READY THROUGH RESETS
  // awready, wready and arready fall as soon as axi_aresetn asserts and rise no earlier than the second axi_aclk
  // edge after its release. rst_n alone reaches them through two flops on clk_axi, so they are 0 from the third
  // axi_aclk edge after it asserts until at least the fourth edge after its release. In the scan modes the
  // resets come straight from the pins, and the ready outputs may rise with the release.
  int aclk_edges = 0;                       // rising edges of axi_aclk since time 0
  int aclk_since_axi_reset = 0;
  int core_fall_edge = 0;                   // aclk_edges when rst_n last fell and rose
  int core_rise_edge = 0;
  realtime aclk_rise_time = -1.0;
  realtime axi_reset_time = -1.0;

  always @(posedge axi_aclk) begin
    aclk_edges++;
    aclk_rise_time = $realtime;
    if (axi_aresetn) aclk_since_axi_reset++;
  end

  always @(negedge axi_aresetn) begin
    aclk_since_axi_reset = 0;
    axi_reset_time = $realtime;
    #0.01;
    if (u_keys.armed && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      fail($sformatf("AXI ready %b just after axi_aresetn asserted", {axi_awready, axi_wready, axi_arready}));
    end
  end

  // A fall or rise in the time step of an axi_aclk edge counts from that edge on.
  always @(negedge rst_n) begin
    #0.001;
    core_fall_edge = aclk_edges;
  end

  always @(posedge rst_n) begin
    #0.001;
    core_rise_edge = aclk_edges;
  end

  function automatic bit axi_ready_held();
    bit core_held;
    core_held = aclk_edges - core_fall_edge >= 3 && (!rst_n || aclk_edges - core_rise_edge < 4);
    return !axi_aresetn || aclk_since_axi_reset < 2 || core_held;
  endfunction

  always @(posedge clk) begin
    #0.3;
    if (u_keys.armed && !test_mode && axi_ready_held() && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      fail($sformatf("AXI ready %b in reset: %0d axi_aclk edges after rst_n fell, %0d after it rose, %0d after axi_aresetn",
                     {axi_awready, axi_wready, axi_arready}, aclk_edges - core_fall_edge, aclk_edges - core_rise_edge,
                     aclk_since_axi_reset));
    end
  end

  // AXI OUTPUTS ONLY AT AXI_ACLK EDGES
  // The ready outputs and responses move only in the time step of a rising axi_aclk edge, or when axi_aresetn
  // asserts. The master samples them before each edge, which would not see a change between edges.
  always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_bresp or axi_rvalid or axi_rresp or axi_rdata) begin
    if (u_keys.armed && !test_mode && $realtime != aclk_rise_time && $realtime != axi_reset_time) begin
      fail($sformatf("AXI outputs moved between axi_aclk edges (last at %0.3f ns): ready %b, B %b %b, R %b %b %h",
                     aclk_rise_time, {axi_awready, axi_wready, axi_arready}, axi_bvalid, axi_bresp, axi_rvalid,
                     axi_rresp, axi_rdata));
    end
  end

  realtime bvalid_time = -1.0;              // last rise of axi_bvalid
  int bvalid_edge = 0;                      // aclk_edges at the last rise of axi_bvalid and axi_rvalid
  int rvalid_edge = 0;

  always @(posedge axi_bvalid) begin
    bvalid_time = $realtime;
    bvalid_edge = aclk_edges;
  end

  always @(posedge axi_rvalid) rvalid_edge = aclk_edges;

  // RESULT HOLD
  // res_hit, res_tag and res_action change only at an edge that raises res_valid, or at the first clk edge
  // after rst_n asserts, which may still load a result that res_valid then drops.
  logic [3:0]   held_hit;
  logic [31:0]  held_tag;
  logic [255:0] held_action;
  realtime      reset_time = -1.0;

  always @(negedge rst_n) reset_time = $realtime;

  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.3;
    for (int p = 0; p < 4; p++) begin
      if (u_keys.armed && res_valid[p] !== 1'b1 && !(reset_time < edge_time && edge_time - reset_time < period_ns)
          && {res_hit[p], res_tag[8*p +: 8], res_action[64*p +: 64]} !== {held_hit[p], held_tag[8*p +: 8], held_action[64*p +: 64]}) begin
        fail($sformatf("pipeline %0d result fields changed with res_valid %b", p, res_valid[p]));
      end
    end
    held_hit = res_hit;
    held_tag = res_tag;
    held_action = res_action;
  end

  // AXI HELPERS
  task automatic axi_write_expect(logic [11:0] addr, logic [31:0] data, logic [1:0] want, string what);
    logic [1:0] resp;
    u_axi.write(addr, data, resp);
    if (resp !== want) fail($sformatf("%s: write %h to %h gave response %b, want %b", what, data, addr, resp, want));
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    axi_write_expect(addr, data, OKAY, "write");
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %h gave response %b", addr, resp));
  endtask

  task automatic axi_read_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s: read %h from %h, want %h (mask %h)", what, data, addr, want, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(STATUS, status);
    if ($isunknown(status)) fail($sformatf("STATUS has unknown bits: %b", status));
  endtask

  task automatic set_ingress(bit open);
    axi_write(CTRL, {31'h0, open});
  endtask

  // STAGING AND COMMIT
  int committed = -1;                   // last batch committed from the case
  int commit_cycles_max = 0;
  int commit_refusals = 0;

  task automatic stage_word(int index, logic [63:0] word, logic [1:0] want, string what);
    axi_write_expect(STAGE + 12'(8 * index), word[31:0], want, what);
    axi_write_expect(STAGE + 12'(8 * index + 4), word[63:32], want, what);
  endtask

  // Repeats the low and high half until both are taken, for staging while a commit reads the buffer.
  task automatic stage_word_retry(int index, logic [63:0] word);
    logic [1:0] resp;
    int tries;
    tries = 0;
    do begin
      u_axi.write(STAGE + 12'(8 * index), word[31:0], resp);
      if (resp == OKAY) u_axi.write(STAGE + 12'(8 * index + 4), word[63:32], resp);
      tries++;
    end while (resp != OKAY && tries < 1000);
    if (resp != OKAY) fail($sformatf("staging word %0d refused %0d times", index, tries));
  endtask

  task automatic write_root(logic [63:0] root);
    axi_write(ROOT_LO, root[31:0]);
    axi_write(ROOT_HI, root[63:32]);
  endtask

  task automatic stage_batch(int b, logic [63:0] root);
    for (int w = 0; w < batch_words[b]; w++) stage_word(w, batch_word(b, w), OKAY, $sformatf("stage batch %0d", b));
    write_root(root);
  endtask

  function automatic logic [63:0] live_root();
    return live_tree < 0 ? 64'h0 : batch_root(live_tree);
  endfunction

  // Starts a commit that makes tree t live, retrying COMMIT while it is refused.
  task automatic commit_start(int t, int attempts);
    logic [1:0] resp;
    int tries;
    tries = 0;
    pending_tree = t;
    do begin
      u_axi.write(COMMIT, 32'h1, resp);
      tries++;
      if (resp == SLVERR) commit_refusals++;
    end while (resp == SLVERR && tries < attempts);
    if (resp !== OKAY) begin
      fail($sformatf("COMMIT for tree %0d refused %0d times", t, tries));
      pending_tree = -100;
    end
  endtask

  // Waits for the commit and makes tree t live.
  task automatic commit_wait(int t, bit expect_error);
    logic [31:0] status;
    longint start;
    int limit;
    start = u_keys.cycle;
    limit = 64 * 128 + 400;
    read_status(status);
    while (status[COMMIT_BUSY] && u_keys.cycle - start < limit) read_status(status);
    if (status[COMMIT_BUSY]) fail($sformatf("commit of tree %0d still busy after %0d cycles", t, limit));
    if (status[COMMIT_ERROR] !== expect_error) fail($sformatf("commit of tree %0d: commit_error %b", t, status[COMMIT_ERROR]));
    if (!expect_error && status[ROOT_VALID] !== 1'b1) fail($sformatf("commit of tree %0d: root_valid is 0", t));
    if (int'(u_keys.cycle - start) > commit_cycles_max) commit_cycles_max = int'(u_keys.cycle - start);
    if (!expect_error) live_tree = t;
    pending_tree = -100;
  endtask

  task automatic commit_batch(int b);
    stage_batch(b, batch_root(b));
    commit_start(tree_after(b), 200);
    commit_wait(tree_after(b), 1'b0);
    committed = b;
  endtask

  // Commits every batch up to the end of a load.
  task automatic load_through(int e);
    for (int b = committed + 1; b <= e; b++) commit_batch(b);
  endtask

  // Writes the rows of batch b under the live root, which leaves the tree as it is.
  task automatic refresh_batch(int b);
    stage_batch(b, live_root());
    commit_start(live_tree, 200);
    commit_wait(live_tree, 1'b0);
  endtask

  // TRAFFIC
  // A feeder keeps every selected pipeline's queue topped up from a pool of keys.
  int pool [$];
  bit feeding = 0;
  bit [3:0] feed_pipes = 4'hF;
  bit feed_by_file = 0;                 // 1: each key goes to its own pipeline from the case

  task automatic pool_batch(int b);
    pool.delete();
    for (int k = 0; k < key_count; k++) if (key_batch(k) == b) pool.push_back(k);
    if (pool.size() == 0) fail($sformatf("case %s has no key of batch %0d", case_name, b));
  endtask

  // The keys of batch b that share (same = 1) or do not share the value of its first key.
  task automatic pool_flow(int b, bit same);
    logic [103:0] flow;
    pool_batch(b);
    if (pool.size() == 0) return;
    flow = key_value(pool[0]);
    for (int i = pool.size() - 1; i >= 0; i--) if ((key_value(pool[i]) == flow) != same) pool.delete(i);
    if (pool.size() == 0) fail($sformatf("case %s batch %0d has no such keys", case_name, b));
  endtask

  initial begin
    int next [4];
    int position;
    for (int p = 0; p < 4; p++) next[p] = 97 * p;
    forever begin
      @(posedge clk);
      if (feeding && pool.size() > 0) begin
        for (int p = 0; p < 4; p++) begin
          if (!feed_pipes[p] || u_keys.queue[p].size() >= 4) continue;
          position = next[p] % pool.size();
          if (feed_by_file) begin
            for (int i = 0; i < pool.size() && key_pipe(pool[position]) != p; i++) position = (position + 1) % pool.size();
            if (key_pipe(pool[position]) != p) continue;
          end
          u_keys.push(p, pool[position]);
          next[p] = position + 1;
        end
      end
    end
  end

  // Sends every key of batch b once, each on its own pipeline.
  task automatic send_batch_keys(int b, int limit);
    for (int k = 0; k < key_count; k++) if (key_batch(k) == b) u_keys.push(key_pipe(k), k);
    u_keys.wait_idle(limit);
  endtask

  // Opens a case on a freshly reset design and loads its first tree.
  task automatic start_case(string name);
    load_case(name);
    committed = -1;
    if (load_errors > 0) return;
    reset_all();
    load_through(next_load_end(-1));
  endtask

  `include "coati_cls_tb_traffic.svh"
  `include "coati_cls_tb_control.svh"
  `include "coati_cls_tb_bist.svh"
  `include "coati_cls_tb_directed.svh"
  `include "coati_cls_tb_default.svh"

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "updates":     run_updates();
      "action_race": run_action_race();
      "resets":      run_resets();
      "axi":         run_axi();
      "bist_tap":    run_bist_tap();
      "bist_axi":    run_bist_axi();
      "bist_fault":  run_bist_fault();
      "tap":         run_tap();
      "wake":        run_wake();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
