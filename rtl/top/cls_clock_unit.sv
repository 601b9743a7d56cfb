// Divide-by-two for clk_axi and the root clock gates of the engines and top unit groups.
module cls_clock_unit (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       phase_hold,        // core and AXI resets both asserted
  input  logic [3:0] engine_enable,
  input  logic       ingress_enable,
  input  logic       action_enable,
  input  logic       update_enable,
  input  logic       bist_enable,
  output logic       axi_edge,          // the next clk edge is also a clk_axi edge
  output logic       clk_axi,
  output logic [3:0] engine_clk,
  output logic       ingress_clk,
  output logic       action_clk,
  output logic       update_clk,
  output logic       bist_clk
);

  // DIVIDER
  // The phase is set only while both resets are held, so a core reset alone never stops clk_axi.
  logic divide;

  always_ff @(posedge clk) begin
    if (phase_hold) begin
      divide <= 1'b0;
    end else begin
      divide <= !divide;
    end
  end

  assign axi_edge = divide;

  cls_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (divide),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // ENGINE GATES
  for (genvar i = 0; i < 4; i++) begin : g_engine
    cls_clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[i])
    );
  end

  // UNIT GROUP GATES
  cls_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  cls_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (action_enable),
    .test_enable (scan_en),
    .gated_clk   (action_clk)
  );

  cls_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  cls_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

endmodule
