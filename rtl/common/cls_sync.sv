// Two-flop synchronizer for levels that come from another clock.
module cls_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= in;
    out <= first;
  end

endmodule
