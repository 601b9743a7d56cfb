`timescale 1ns/1ps
module coati_cls_tb_axi (
  input  logic        aclk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int LIMIT = 400;           // aclk cycles for any one handshake

  real period_ns = 1.111;               // clk period, set by the bench top
  int errors = 0;
  int writes = 0;
  int reads = 0;
  bit in_use = 0;
  bit armed = 0;                        // set once the first reset has been applied

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL axi at %0.3f ns: %s", $realtime, message);
  endtask

  // Outputs change 0.1 ns after an aclk edge and inputs are sampled 0.15 ns before the next one,
  // so neither can race the design's own flops.
  task automatic next_edge();
    @(posedge aclk);
    #0.1;
  endtask

  task automatic sample();
    #(2.0 * period_ns - 0.25);
  endtask

  // TRANSFERS AT THE EDGE
  // The master decides from its sample before the edge, the slave from the ports at the edge. Both must agree
  // on every transfer, and every access the master counts as taken gets exactly one response.
  logic aw_at_edge = 1'b0;
  logic w_at_edge = 1'b0;
  logic ar_at_edge = 1'b0;
  logic b_at_edge = 1'b0;
  logic r_at_edge = 1'b0;
  int   writes_open = 0;              // taken by the master's count and not yet answered
  int   reads_open = 0;
  bit   b_stray = 0;
  bit   r_stray = 0;

  always @(posedge aclk) begin
    aw_at_edge = awvalid && awready;
    w_at_edge = wvalid && wready;
    ar_at_edge = arvalid && arready;
    b_at_edge = bvalid && bready;
    r_at_edge = rvalid && rready;
    if (armed && bvalid === 1'b1 && writes_open == 0 && !b_stray) fail("B with no write taken and unanswered");
    if (armed && rvalid === 1'b1 && reads_open == 0 && !r_stray) fail("R with no read taken and unanswered");
    b_stray = bvalid === 1'b1 && writes_open == 0;
    r_stray = rvalid === 1'b1 && reads_open == 0;
  end

  // WRITE
  // Address, data and strobes are inverted while their valid is low, so the slave must take them at the
  // handshake. The same holds for the read address.
  // aw_delay and w_delay hold back each valid by whole cycles, so either channel can lead.
  // b_delay holds bready low for that many cycles after both channels are taken.
  task automatic write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_seen;
    bit w_seen;
    bit b_seen;
    int cycles;
    int b_wait;
    bit b_valid_before;
    logic [1:0] b_held;

    if (in_use) fail("two callers at once");
    in_use = 1;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    b_wait = b_delay;
    b_valid_before = 0;
    b_held = 2'b00;
    cycles = 0;
    resp = 2'b11;
    next_edge();
    while (!b_done && cycles < LIMIT) begin
      awvalid = !aw_done && cycles >= aw_delay;
      awaddr = awvalid ? addr : ~addr;
      wvalid = !w_done && cycles >= w_delay;
      wdata = wvalid ? data : ~data;
      wstrb = wvalid ? strb : ~strb;
      bready = aw_done && w_done && b_wait == 0;
      sample();
      aw_seen = awvalid && awready;
      w_seen = wvalid && wready;
      b_seen = bready && bvalid;
      if (bvalid && !(aw_done && w_done)) fail($sformatf("write %h: B before both AW and W", addr));
      if (b_valid_before && (!bvalid || bresp !== b_held)) fail($sformatf("write %h: B changed while stalled", addr));
      b_valid_before = bvalid && !bready;
      b_held = bresp;
      if (b_seen) resp = bresp;
      if (aw_done && w_done && b_wait > 0) b_wait--;
      next_edge();
      if ({aw_seen, w_seen, b_seen} !== {aw_at_edge, w_at_edge, b_at_edge}) begin
        fail($sformatf("write %h: the master took AW W B %b before the edge, the edge shows %b", addr,
                       {aw_seen, w_seen, b_seen}, {aw_at_edge, w_at_edge, b_at_edge}));
      end
      if (aw_seen) aw_done = 1;
      if (w_seen) w_done = 1;
      if (b_seen) b_done = 1;
      writes_open = aw_done && w_done && !b_done;
      cycles++;
    end
    writes_open = 0;
    awvalid = 1'b0;
    awaddr = ~addr;
    wvalid = 1'b0;
    wdata = ~data;
    wstrb = ~strb;
    bready = 1'b0;
    if (!b_done) fail($sformatf("write %h: no response in %0d cycles (aw %0d w %0d)", addr, LIMIT, aw_done, w_done));
    writes++;
    in_use = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    write_full(addr, data, 4'hF, 0, 0, 0, resp);
  endtask

  // READ
  task automatic read_full(input logic [11:0] addr, input int r_delay, output logic [31:0] data,
                           output logic [1:0] resp);
    bit ar_done;
    bit ar_seen;
    bit r_done;
    bit r_seen;
    bit r_valid_before;
    logic [33:0] held;
    int cycles;
    int r_wait;

    if (in_use) fail("two callers at once");
    in_use = 1;
    ar_done = 0;
    r_done = 0;
    r_valid_before = 0;
    held = '0;
    r_wait = r_delay;
    cycles = 0;
    data = '0;
    resp = 2'b11;
    next_edge();
    while (!r_done && cycles < LIMIT) begin
      arvalid = !ar_done;
      araddr = arvalid ? addr : ~addr;
      rready = ar_done && r_wait == 0;
      sample();
      if (rvalid && !ar_done) fail($sformatf("read %h: R before AR", addr));
      if (r_valid_before && (!rvalid || {rresp, rdata} !== held)) fail($sformatf("read %h: R changed while stalled", addr));
      r_valid_before = rvalid && !rready;
      held = {rresp, rdata};
      if (ar_done && r_wait > 0 && rvalid) r_wait--;
      r_seen = rready && rvalid;
      if (r_seen) begin
        data = rdata;
        resp = rresp;
      end
      ar_seen = arvalid && arready;
      next_edge();
      if ({ar_seen, r_seen} !== {ar_at_edge, r_at_edge}) begin
        fail($sformatf("read %h: the master took AR R %b before the edge, the edge shows %b", addr, {ar_seen, r_seen},
                       {ar_at_edge, r_at_edge}));
      end
      if (ar_seen) ar_done = 1;
      if (r_seen) r_done = 1;
      reads_open = ar_done && !r_done;
      cycles++;
    end
    reads_open = 0;
    arvalid = 1'b0;
    araddr = ~addr;
    rready = 1'b0;
    if (!r_done) fail($sformatf("read %h: no data in %0d cycles", addr, LIMIT));
    reads++;
    in_use = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    read_full(addr, 0, data, resp);
  endtask

endmodule
