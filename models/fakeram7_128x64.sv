// Simulation model of the fakeram7_128x64 macro with stuck-bit fault injection.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:127];
  reg [63:0] stuck_mask;
  reg [63:0] stuck_value;

  // FAULT INJECTION
  // The plusarg names the macro by its path (u_engine2.u_rule_bank1.). Its
  // parts must appear in this instance's path in order, because a flattened
  // netlist renames the hierarchy (u_engine2.u_u_rule_bank1.u_macro).
  function automatic int find_from(input string text, input string part, input int start);
    for (int i = start; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit path_matches(input string path, input string name);
    string plain;
    string part;
    int position;
    int found;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    plain = {plain, "."};
    position = 0;
    found = 0;
    part = "";
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ".") begin
        if (part.len() > 0) begin
          position = find_from(plain, {part, "."}, position);
          if (position < 0) begin
            return 1'b0;
          end
          position = position + part.len() + 1;
          found++;
        end
        part = "";
      end else begin
        part = {part, name.substr(i, i)};
      end
    end
    return found > 0;
  endfunction

  initial begin : fault_setup
    string macro_name;
    integer bit_index;
    integer level;
    stuck_mask = '0;
    stuck_value = '0;
    bit_index = 0;
    level = 0;
    if ($value$plusargs("stuck_macro=%s", macro_name)) begin
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", level));
      if (path_matches($sformatf("%m"), macro_name) && bit_index >= 0 && bit_index < 64) begin
        stuck_mask[bit_index] = 1'b1;
        stuck_value[bit_index] = level != 0;
      end
    end
  end

  // ACCESS
  // A write returns the old word of its row on rd_out (read before write).
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= (memory[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
    end
  end

endmodule
