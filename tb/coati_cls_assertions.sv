// Assertions inside the TAP crossing and the TAP, bound into the design by scripts/assertions.sh.
`timescale 1ns/1ps

module coati_cls_status_hold_check (
  input logic        clk,
  input logic        status_request,
  input logic        status_ack_sync,
  input logic [40:0] status_hold
);
  // The request has no reset, so the checks start at its first rise, from a known handshake state.
  bit armed = 0;
  int rounds = 0;
  int errors = 0;

  always @(posedge clk) begin
    if ($rose(status_request) && status_ack_sync === 1'b0) armed <= 1;
    if (armed && $fell(status_ack_sync) && !status_request) rounds++;
  end

  request_held_until_ack: assert property (@(posedge clk) disable iff (!armed)
      $fell(status_request) |-> $past(status_ack_sync))
    else begin errors++; $display("ASSERT FAIL at %0.3f ns: status_request fell before the acknowledge", $realtime); end

  word_held_in_handshake: assert property (@(posedge clk) disable iff (!armed)
      status_request || status_ack_sync |=> $stable(status_hold))
    else begin errors++; $display("ASSERT FAIL at %0.3f ns: status_hold changed in a handshake", $realtime); end

  final $display("ASSERT status_hold: %0d handshake rounds, %0d errors", rounds, errors);
endmodule

module coati_cls_tap_update_check (
  input logic       tck,
  input logic       rst_n,
  input logic [3:0] state,
  input logic [3:0] ir,
  input logic [3:0] ir_shift
);
  localparam logic [3:0] UPDATE_IR = 4'd15;

  int checks = 0;
  int errors = 0;

  // IEEE 1149.1 loads the instruction at the falling edge in Update-IR, so it stands at the next rising edge.
  always @(posedge tck) begin
    if (rst_n === 1'b1 && state == UPDATE_IR) checks++;
  end

  ir_at_falling_edge: assert property (@(posedge tck) disable iff (rst_n !== 1'b1)
      state == UPDATE_IR |-> ir == ir_shift)
    else begin errors++; $display("ASSERT FAIL at %0.3f ns: IR %b in Update-IR, shifted %b", $realtime, ir, ir_shift); end

  final $display("ASSERT instruction update: %0d Update-IR states, %0d errors", checks, errors);
endmodule

bind cls_tap_bridge coati_cls_status_hold_check u_status_hold_check (.clk(clk), .status_request(status_request), .status_ack_sync(status_ack_sync), .status_hold(status_hold));
bind cls_tap coati_cls_tap_update_check u_tap_update_check (.tck(tck), .rst_n(rst_n), .state(state), .ir(ir),
  .ir_shift(ir_shift));
