// Scan capture bench: one launch-on-capture pulse pair per pattern, loaded through the chains or forced into the flops.
`timescale 1ns / 1ps
`default_nettype none

module capture_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic [31:0] fill_state;
  logic [127:0] fill_word;

  // Macro contents come from a xorshift stream, so both sides fill them alike.
  task automatic next_fill();
    for (int part = 0; part < 4; part++) begin
      fill_state = fill_state ^ (fill_state << 13);
      fill_state = fill_state ^ (fill_state >> 17);
      fill_state = fill_state ^ (fill_state << 5);
      fill_word = {fill_word[95:0], fill_state};
    end
  endtask

`include "capture_sizes.svh"

  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic [Inputs-1:0] pattern_inputs = '0;

`include "capture_bench.svh"

  logic [Chains-1:0] load_words [Patterns * Load];
  logic [Flops-1:0]  states [Patterns];
  logic [Inputs-1:0] inputs [Patterns];
  logic [31:0]       seeds [Patterns];
  logic [Flops-1:0]  loaded;
  logic [Flops-1:0]  launched;
  logic [Flops-1:0]  captured;

  // CLOCKING
  task automatic shift_cycle(input logic [Chains-1:0] word);
    scan_in = word;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // The macros are filled with clk low after the load, the same in both
  // modes, because the shift itself writes them. Then scan_en falls with clk
  // stopped and two pulses 1.111 ns apart launch and capture. The state
  // between the pulses is kept for the toggle count.
  task automatic capture(input logic [31:0] seed);
    fill_macros(seed);
    #1 scan_en = 1'b0;
    #4 clk = 1'b1;
    #0.555 clk = 1'b0;
    #0.1 sample_state(launched);
    #0.456 clk = 1'b1;
    #0.555 clk = 1'b0;
    #4 scan_en = 1'b1;
    #5;
  endtask

  string mode;
  string work;
  string out_file;
  int    first;
  int    count;
  int    out;

  initial begin
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("work=%s", work) ||
        !$value$plusargs("first=%d", first) || !$value$plusargs("count=%d", count) ||
        !$value$plusargs("out=%s", out_file)) begin
      $fatal(1, "capture_tb needs +mode, +work, +first, +count and +out");
    end
    if (first < 0 || count < 1 || first + count > Patterns) begin
      $fatal(1, "patterns %0d to %0d are not in the set of %0d", first, first + count - 1, Patterns);
    end
    $readmemh({work, "/inputs.hex"}, inputs);
    $readmemh({work, "/seeds.hex"}, seeds);
    out = $fopen(out_file, "w");
    if (out == 0) begin
      $fatal(1, "cannot write %s", out_file);
    end

    // SERIAL
    // scan_out is read with clk low before each shift edge, so the first word
    // of an unload is the last flop of each chain.
    if (mode == "serial") begin
      $readmemh({work, "/load.hex"}, load_words);
      for (int pattern = first; pattern < first + count; pattern++) begin
        pattern_inputs = inputs[pattern];
        for (int cycle = 0; cycle < Load; cycle++) begin
          if (pattern > first) begin
            $fdisplay(out, "%b", scan_out);
          end
          shift_cycle(load_words[pattern * Load + cycle]);
        end
        capture(seeds[pattern]);
      end
      for (int cycle = 0; cycle < Load; cycle++) begin
        $fdisplay(out, "%b", scan_out);
        shift_cycle('0);
      end

    // PARALLEL
    // A few shift cycles first bring the reset and handshake synchronizers,
    // which are not in the chains, to the state they hold after a load. Each
    // pattern gives three lines: the state as forced, after the launch and
    // after the capture.
    end else if (mode == "parallel") begin
      $readmemh({work, "/state.hex"}, states);
      for (int pattern = first; pattern < first + count; pattern++) begin
        pattern_inputs = inputs[pattern];
        repeat (4) shift_cycle('0);
        deposit_state(states[pattern]);
        #0.1 sample_state(loaded);
        capture(seeds[pattern]);
        sample_state(captured);
        $fdisplay(out, "%b\n%b\n%b", loaded, launched, captured);
      end
    end else begin
      $fatal(1, "unknown mode %s", mode);
    end
    $fclose(out);
    $display("capture_tb %s done, patterns %0d to %0d", mode, first, first + count - 1);
    $finish;
  end

endmodule

`default_nettype wire
