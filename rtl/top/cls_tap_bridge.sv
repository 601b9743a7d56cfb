// Clock-side half of the request and acknowledge handshakes between tck and clk.
module cls_tap_bridge (
  input  logic        clk,
  input  logic        reset_open,                // core reset and its pipe to the engines under way

  // BIST START FROM THE TAP
  input  logic        start_request,             // from tck, not yet synchronized
  output logic        start_ack,
  output logic        tap_start,                 // one cycle for each request

  // BIST STATUS TO THE TAP
  input  logic [40:0] status,
  output logic        status_request,
  output logic [40:0] status_hold,
  input  logic        status_ack                 // from tck, not yet synchronized
);

  // START
  // The acknowledge follows the synchronized request, also in reset, so a request seen in reset is dropped.
  logic start_request_sync;

  cls_sync u_start_sync (
    .clk (clk),
    .in  (start_request),
    .out (start_request_sync)
  );

  always_ff @(posedge clk) begin
    start_ack <= start_request_sync;
  end

  assign tap_start = start_request_sync && !start_ack;

  // STATUS
  // The request rises once the acknowledge is low and falls once it is high, and the held word loads only
  // when both are low. A core reset does not touch the request, because the TAP may already have seen it and
  // still capture the held word. Through a core reset the held word loads 0, so the TAP never sees the
  // controller's bits cleared beside engine fail bits that wait in the reset pipe.
  logic status_ack_sync;

  cls_sync u_status_sync (
    .clk (clk),
    .in  (status_ack),
    .out (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    status_request <= !status_ack_sync;
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_sync) begin
      status_hold <= reset_open ? '0 : status;
    end
  end

endmodule
