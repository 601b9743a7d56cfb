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
  // The plusarg names the macro by its path (u_engine2.u_rule_bank1.). Each of
  // its parts must end a part of this instance's path, in order, because a
  // flattened netlist renames the hierarchy (u_engine2.u_u_rule_bank1.u_macro).
  function automatic bit ends_with(input string text, input string part);
    if (part.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - part.len(), text.len() - 1) == part;
  endfunction

  function automatic bit path_matches(input string path, input string name);
    string parts[$];
    string names[$];
    string piece;
    int next;
    piece = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        parts.push_back(piece);
        piece = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        piece = {piece, path.substr(i, i)};
      end
    end
    parts.push_back(piece);
    piece = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == ".") begin
        if (piece.len() > 0) names.push_back(piece);
        piece = "";
      end else begin
        piece = {piece, name.substr(i, i)};
      end
    end
    if (piece.len() > 0) names.push_back(piece);
    next = 0;
    foreach (names[n]) begin
      while (next < parts.size() && !ends_with(parts[next], names[n])) begin
        next++;
      end
      if (next == parts.size()) begin
        return 1'b0;
      end
      next++;
    end
    return names.size() > 0;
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
