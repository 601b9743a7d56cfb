// Clock-side half of the request and acknowledge handshakes between tck and clk.
module cls_tap_bridge (
  input  logic        clk,
  input  logic        rst_n,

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
  // The held word changes only when both sides of the handshake are low.
  logic status_ack_sync;

  cls_sync u_status_sync (
    .clk (clk),
    .in  (status_ack),
    .out (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_sync) begin
      status_hold <= status;
    end
  end

endmodule
