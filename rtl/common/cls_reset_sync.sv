// Reset synchronizer with asynchronous assertion and synchronous release.
module cls_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // The scan modes take the reset straight from the pin, so the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : chain[STAGES-1];

endmodule
