// Input register for the BIST command bus from the top's controller.
module cls_bist_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic [7:0] bist_addr,
  input  logic       bist_pattern,
  input  logic [7:0] bist_bank_sel,
  input  logic       bist_clear,
  output logic       mode,
  output logic       write,
  output logic [7:0] addr,
  output logic       pattern,
  output logic [7:0] select,
  output logic       clear
);

  logic       mode_q;
  logic       valid_q;
  logic       write_q;
  logic [7:0] addr_q;
  logic       pattern_q;
  logic [7:0] select_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      valid_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      pattern_q <= 1'b0;
      select_q <= '0;
      clear_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      valid_q <= bist_valid;
      write_q <= bist_write;
      addr_q <= bist_addr;
      pattern_q <= bist_pattern;
      select_q <= bist_bank_sel;
      clear_q <= bist_clear;
    end
  end

  // BANK SELECT
  // A command reaches only the selected banks, and only in BIST mode.
  assign mode = mode_q;
  assign write = write_q;
  assign addr = addr_q;
  assign pattern = pattern_q;
  assign select = select_q & {8{mode_q && valid_q}};
  assign clear = clear_q;

endmodule
