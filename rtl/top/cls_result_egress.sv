// Result registers at the north pins.
module cls_result_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   read_valid,
  input  logic [3:0]   read_hit,
  input  logic [31:0]  read_tag,
  input  logic [255:0] read_action,
  output logic [3:0]   res_valid,
  output logic [3:0]   res_hit,
  output logic [31:0]  res_tag,
  output logic [255:0] res_action
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 4'd0;
    end else begin
      res_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_valid[i]) begin
        res_hit[i] <= read_hit[i];
        res_tag[8*i +: 8] <= read_tag[8*i +: 8];
        res_action[64*i +: 64] <= read_action[64*i +: 64];
      end
    end
  end

endmodule
