// Reset synchronizers, the engine reset pipe and the gate opening after a core reset.
module cls_reset_unit (
  input  logic clk,
  input  logic clk_axi,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic trst_n,
  output logic core_rst_n,              // top units on clk and its gated branches
  output logic engine_rst_n,            // registered copy for the engines
  output logic axi_rst_n,               // AXI4-Lite slave on clk_axi
  output logic core_axi_rst_n,          // core reset as seen on clk_axi
  output logic tap_rst_n,               // TAP on tck, asynchronous
  output logic phase_hold,              // both core and AXI resets asserted
  output logic reset_open               // every clock gate open
);

  localparam int OPEN_CYCLES = 4;

  // SYNCHRONIZERS
  logic axi_on_core_n;

  cls_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cls_reset_sync u_axi_sync (
    .clk       (clk_axi),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // The AXI4-Lite slave holds its ready outputs low through a core reset with this copy, so they change
  // only at clk_axi edges.
  cls_reset_sync u_core_axi_sync (
    .clk       (clk_axi),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_axi_rst_n)
  );

  // A second copy on clk sets the divider phase, because clk_axi stops while both resets are held.
  cls_reset_sync u_phase_sync (
    .clk       (clk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_on_core_n)
  );

  // The TAP takes trst_n without a synchronizer, because IEEE 1149.1 expects it to follow TMS from the
  // first rising edge of tck after the release. The release must meet recovery to that edge.
  assign tap_rst_n = trst_n;

  assign phase_hold = !core_rst_n && !axi_on_core_n;

  // ENGINE RESET PIPE
  logic [1:0] engine_pipe;

  always_ff @(posedge clk) begin
    engine_pipe <= {engine_pipe[0], core_rst_n};
  end

  assign engine_rst_n = engine_pipe[1];

  // GATE OPENING
  // Gates stay open through the reset pipe and two cycles beyond, so every engine flop sees its reset.
  // reset_open is a register, so that rst_n (straight from the pin in the scan modes) reaches no gate
  // enable. The count is one short of OPEN_CYCLES to make up for the register.
  logic [2:0] open_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_count <= 3'(OPEN_CYCLES - 1);
      reset_open <= 1'b1;
    end else begin
      if (open_count != 3'd0) begin
        open_count <= open_count - 3'd1;
      end
      reset_open <= open_count != 3'd0;
    end
  end

endmodule
