`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real AXI_PERIOD = 2.222;
  localparam real TCK_PERIOD = 20.0;

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // INPUTS
  // Resets start unknown. Data buses stay unknown throughout, with their valids low, so that
  // any path from data to a control output shows.
  logic         rst_n = 1'bx;
  logic         axi_aresetn = 1'bx;
  logic         trst_n = 1'bx;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic [3:0]   key_valid = 4'h0;
  logic [415:0] key_data = 'x;
  logic [31:0]  key_tag = 'x;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rready = 1'b1;

  // DUT
  wire [31:0]  scan_out;
  wire [3:0]   key_ready;
  wire [3:0]   res_valid;
  wire [3:0]   res_hit;
  wire [31:0]  res_tag;
  wire [255:0] res_action;
  wire         axi_aclk;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         tdo;

  coati_cls dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'hx),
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

  // MONITOR
  wire [12:0] handshakes = {key_ready, res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  wire [3:0]  responses = {axi_bresp, axi_rresp};
  logic watch_control = 1'b0;
  logic watch_tdo = 1'b0;
  logic watch_aclk = 1'b0;
  int errors = 0;
  int checked_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("XCHECK error at %0.3f ns: %s", $realtime, message);
  endtask

  always @(handshakes or responses or scan_out or watch_control) begin
    if (watch_control && ($isunknown(handshakes) || $isunknown(responses) || $isunknown(scan_out))) begin
      fail($sformatf("key_ready %b res_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %h",
        key_ready, res_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, scan_out));
    end
  end

  // Result fields, res_hit among them, only count while their valid is high.
  always @(posedge clk) begin
    if (watch_control) begin
      checked_cycles++;
      for (int p = 0; p < 4; p++) begin
        if (res_valid[p] === 1'b1 && $isunknown({res_hit[p], res_tag[8*p +: 8], res_action[64*p +: 64]})) begin
          fail($sformatf("result %0d valid with hit %b tag %h action %h", p, res_hit[p], res_tag[8*p +: 8], res_action[64*p +: 64]));
        end
      end
    end
  end

  always @(posedge axi_aclk) begin
    if (watch_control && axi_rvalid === 1'b1 && $isunknown(axi_rdata)) fail($sformatf("rvalid with rdata %h", axi_rdata));
  end

  always @(tdo or watch_tdo) begin
    if (watch_tdo && $isunknown(tdo)) fail("tdo unknown");
  end

  always @(axi_aclk or watch_aclk) begin
    if (watch_aclk && $isunknown(axi_aclk)) fail("axi_aclk unknown");
  end

  int aclk_rises = 0;
  always @(posedge axi_aclk) begin
    if (watch_aclk) aclk_rises++;
  end

  // RESETS
  // Each reset is held for exactly its minimum length: rst_n six clk cycles, axi_aresetn one clk_axi
  // cycle, trst_n one tck cycle with tms high. +unknown_reset=NAME leaves that reset unknown
  // throughout, which must fail.
  realtime assert_time;
  string unknown_reset = "";

  initial begin
    void'($value$plusargs("unknown_reset=%s", unknown_reset));
    #(5 * CLK_PERIOD + 0.2);
    assert_time = $realtime;
    fork
      if (unknown_reset != "rst_n") begin
        rst_n = 1'b0;
        #(6 * CLK_PERIOD);
        rst_n = 1'b1;
      end
      if (unknown_reset != "axi_aresetn") begin
        axi_aresetn = 1'b0;
        #(AXI_PERIOD);
        axi_aresetn = 1'b1;
      end
      if (unknown_reset != "trst_n") begin
        trst_n = 1'b0;
        #(TCK_PERIOD);
        trst_n = 1'b1;
      end
      begin
        @(posedge clk);
        #0.05;
        watch_control = 1'b1;
      end
      // The divider's gate latched its unknown enable before the first edge, so clk_axi is known
      // from the second.
      begin
        repeat (2) @(posedge clk);
        #0.05;
        watch_aclk = 1'b1;
      end
      begin
        @(negedge tck);
        #0.05;
        watch_tdo = 1'b1;
      end
    join
  end

  // AFTER RESET
  // Once every reset has been released, one register read shows the slave's handshake outputs
  // leaving and returning to known levels.
  localparam logic [31:0] ID_VALUE = 32'h434C_5331;
  localparam int CHECK_CYCLES = 500;

  initial begin
    #(5 * CLK_PERIOD + 0.2 + TCK_PERIOD + 50 * CLK_PERIOD);
    if (aclk_rises < 10) fail($sformatf("axi_aclk rose %0d times since the reset", aclk_rises));
    @(posedge axi_aclk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    do @(posedge axi_aclk); while (axi_arready !== 1'b1);
    #0.1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    while (axi_rvalid !== 1'b1) @(posedge axi_aclk);
    if (axi_rdata !== ID_VALUE || axi_rresp !== 2'b00) fail($sformatf("ID read gave %h resp %b", axi_rdata, axi_rresp));
    repeat (CHECK_CYCLES) @(posedge clk);
    if (!watch_tdo) fail("tck gave no falling edge after trst_n");
    $display("XCHECK watched %0d clk cycles (%0.1f ns) from the reset, axi_aclk rose %0d times", checked_cycles,
      $realtime - assert_time, aclk_rises);
    $display("XCHECK key_ready %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b tdo %b",
      key_ready, res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, tdo);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10000;
    $display("XCHECK FAIL watchdog: the ID read never completed, %0d errors", errors);
    $finish;
  end

endmodule
