`timescale 1ns/1ps
module coati_cls_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  int errors = 0;
  int tdo_checks = 0;
  bit at_reset = 1;                     // in Test-Logic-Reset, after trst_n or five TMS ones
  bit armed = 0;                        // set once trst_n has been released

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL tap at %0.3f ns: %s", $realtime, message);
  endtask

  // ONE TCK CYCLE
  // TMS and TDI change after the falling edge, TDO is read before the rising edge.
  task automatic cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    #5;
    tdo_value = tdo;
    @(posedge tck);
    at_reset = tms_value && at_reset;
  endtask

  always @(negedge trst_n) at_reset = 1;

  task automatic idle(int count);
    bit unused;
    repeat (count) cycle(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5) cycle(1'b1, 1'b0, unused);
    at_reset = 1;
    cycle(1'b0, 1'b0, unused);
  endtask

  task automatic leave_reset();
    bit unused;
    if (at_reset) cycle(1'b0, 1'b0, unused);
  endtask

  // SHIFT
  // Starts and ends in Run-Test/Idle.
  task automatic shift(input bit is_ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    leave_reset();
    cycle(1'b1, 1'b0, bit_out);
    if (is_ir) cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, {60'h0, instruction}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  // Loads one data register and stops in Pause-DR, so that the update edge can be timed.
  task automatic dr_to_pause(input int length, input logic [63:0] data_in);
    bit bit_out;
    leave_reset();
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) cycle(i == length - 1, data_in[i], bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  // From Pause-DR: the update happens on the second rising edge after the next falling edge.
  task automatic dr_update_from_pause();
    bit bit_out;
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  // Stops in Shift-DR with TMS low, so the register keeps shifting.
  task automatic enter_shift_dr();
    bit bit_out;
    leave_reset();
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  // Any path through the controller, one TMS and TDI bit per cycle, bit 0 first.
  task automatic walk(input int length, input logic [63:0] tms_bits, input logic [63:0] tdi_bits,
                      output logic [63:0] tdo_bits);
    bit bit_out;
    tdo_bits = '0;
    for (int i = 0; i < length; i++) begin
      cycle(tms_bits[i], tdi_bits[i], bit_out);
      tdo_bits[i] = bit_out;
    end
  endtask

  // BIST REGISTERS
  task automatic bist_start();
    logic [3:0] captured;
    logic [63:0] out;
    load_ir(IR_BIST_CTRL, captured);
    shift_dr(1, 64'h1, out);
  endtask

  task automatic bist_status(output logic [47:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    load_ir(IR_BIST_STATUS, captured);
    shift_dr(48, 64'h0, out);
    status = out[47:0];
  endtask

  // TDO EDGE MONITOR
  // TDO may move only in the time step of a falling tck edge, or with trst_n.
  realtime fall_time = -1.0;
  realtime rise_time = -1.0;
  realtime reset_time = -1.0;
  logic before_rise = 1'b0;

  always @(negedge tck) fall_time = $realtime;
  always @(posedge tck) rise_time = $realtime;
  always @(trst_n) reset_time = $realtime;

  always @(tdo) begin
    if (armed && trst_n === 1'b1 && $realtime != fall_time && $realtime != reset_time) begin
      fail($sformatf("TDO changed to %b at %0.3f ns, last falling tck edge at %0.3f ns", tdo, $realtime, fall_time));
    end
  end

  // TDO is also compared 1 ns on each side of every rising edge.
  always begin
    @(negedge tck);
    #9;
    before_rise = tdo;
    @(posedge tck);
    #1;
    if (armed && trst_n === 1'b1) begin
      tdo_checks++;
      if (tdo !== before_rise) fail($sformatf("TDO moved across the rising tck edge at %0.3f ns", rise_time));
    end
  end

endmodule
