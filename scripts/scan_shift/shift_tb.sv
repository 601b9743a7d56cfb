// Scan shift bench: drives one stimulus word a cycle into every chain and records the scan outputs.
`timescale 1ns / 1ps

module shift_tb;

  localparam int Chains = `SCAN_CHAINS;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // DESIGN
  // Functional inputs stay open. Every scan flop takes SI and every clock gate
  // is held open by scan_en, so they reach no flop or clock in shift.
`ifdef SCAN_TOP
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic axi_aresetn = 1'b1;

  coati_cls dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tck         (tck),
    .trst_n      (trst_n)
  );
`else
  cls_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // SHIFT
  // The stimulus is applied with the clock low and the outputs are read late
  // in the high phase, after the edge has moved every chain by one place.
  localparam int MaxCycles = 16384;

  logic [Chains-1:0] stimulus [MaxCycles];
  string             stimulus_file;
  string             response_file;
  int                cycles;
  int                response;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "shift_tb needs +cycles, +stimulus and +response");
    end
    if (cycles > MaxCycles) begin
      $fatal(1, "at most %0d cycles", MaxCycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk = 1'b1;
      #4 $fdisplay(response, "%b", scan_out);
      #1 clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
