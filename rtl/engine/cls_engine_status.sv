// Registered busy and drained flags for the top's clock gate and commit control.
module cls_engine_status (
  input  logic       clk,
  input  logic       rst_n,

  // work that arrives this cycle
  input  logic       key_accept,
  input  logic       update_accept,
  input  logic       bist_request,

  // work held inside
  input  logic       queue_valid,
  input  logic [7:0] context_busy,
  input  logic       match_valid,
  input  logic       write_pending,
  input  logic       swap_wait,
  input  logic       bist_active,

  // generations
  input  logic       swap,
  input  logic       generation,
  input  logic [7:0] context_current,
  input  logic [7:0] context_generation,
  input  logic       match_gen,

  output logic       busy,
  output logic       drained
);

  logic busy_q;
  logic drained_q;
  logic old_context;
  logic old_match;

  // Arrivals count in the cycle they are taken, so busy rises on the same edge as the key or update.
  // Departures drop it one cycle late, which only holds the clock gate open longer.
  assign old_context = |(context_current & (context_generation ^ {8{generation}}));
  assign old_match = match_valid && (match_gen != generation);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      drained_q <= 1'b1;
    end else begin
      busy_q <= key_accept || update_accept || bist_request || queue_valid || |context_busy || match_valid
                || write_pending || swap_wait || bist_active;
      drained_q <= !swap && !old_context && !old_match;
    end
  end

  assign busy = busy_q;
  assign drained = drained_q;

endmodule
