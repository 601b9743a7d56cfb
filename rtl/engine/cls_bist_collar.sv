// BIST collar of one bank: access select in front of the macro, read compare and sticky fail bit behind it.
module cls_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // functional access
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,

  // registered BIST command
  input  logic             bist_mode,
  input  logic             bist_select,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_pattern,
  input  logic             bist_clear,

  // macro
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [WIDTH-1:0] sram_wdata,
  input  logic [WIDTH-1:0] sram_rdata,

  output logic             compare_pending,
  output logic             fail
);

  // ACCESS SELECT
  // One two-way mux on each pin keeps the collar short in the walk's address path.
  assign sram_ce = bist_mode ? bist_select : func_ce;
  assign sram_we = bist_mode ? bist_write : func_we;
  assign sram_addr = bist_mode ? bist_addr : func_addr;
  assign sram_wdata = bist_mode ? {WIDTH{bist_pattern}} : func_wdata;

  // READ COMPARE
  // The word read in one cycle is compared in the next against the background it was written with.
  logic compare_q;
  logic expect_q;
  logic fail_q;
  logic mismatch;

  assign mismatch = expect_q ? !(&sram_rdata) : |sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expect_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      compare_q <= bist_select && !bist_write;
      expect_q <= bist_pattern;
      fail_q <= (fail_q && !bist_clear) || (compare_q && mismatch);
    end
  end

  assign compare_pending = compare_q;
  assign fail = fail_q;

endmodule
