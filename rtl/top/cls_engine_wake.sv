// Clock-gate enable and idle flag of one engine, made in the free-running top.
module cls_engine_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_open,
  input  logic key_hold,                // a key waits at the engine's port
  input  logic key_taken,
  input  logic update_hold,             // an update or swap waits at the engine's port
  input  logic update_taken,
  input  logic match_hold,
  input  logic match_taken,
  input  logic bist_wake,
  input  logic busy,
  output logic enable,
  output logic idle
);

  // HANDSHAKE HOLD
  // The engine's busy is registered, so the gate stays open for three cycles after each handshake
  // until busy can show what the handshake started.
  localparam int HOLD_CYCLES = 3;

  logic [1:0] hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else if (key_taken || update_taken || match_taken) begin
      hold_count <= 2'(HOLD_CYCLES);
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign enable = reset_open || key_hold || update_hold || match_hold || bist_wake || busy || hold_count != 2'd0;
  assign idle = !key_hold && !update_hold && !match_hold && !busy && hold_count == 2'd0;

endmodule
