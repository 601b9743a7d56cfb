// Match register at the engine edge, loaded from finished contexts in rotation.
module cls_match_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      context_done,
  input  logic [7:0]      context_hit,
  input  logic [7:0][9:0] context_action,
  input  logic [7:0][7:0] context_tag,
  input  logic [7:0]      context_generation,
  output logic [7:0]      release_context,
  output logic            match_valid,
  input  logic            match_ready,
  output logic            match_hit,
  output logic [7:0]      match_tag,
  output logic [9:0]      match_action,
  output logic            match_gen
);

  logic       valid_q;
  logic       hit_q;
  logic [7:0] tag_q;
  logic [9:0] action_q;
  logic       generation_q;
  logic [7:0] last_q;
  logic       open;
  logic [7:0] chosen;
  logic       load;

  // PICK
  // A held match blocks the pick, so a context keeps its result until the register is free.
  assign open = !valid_q || match_ready;
  assign chosen = first_from(context_done, {last_q[6:0], last_q[7]});
  assign load = open && |context_done;
  assign release_context = load ? chosen : '0;

  // REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      hit_q <= 1'b0;
      tag_q <= '0;
      action_q <= '0;
      generation_q <= 1'b0;
      last_q <= 8'h80;
    end else begin
      if (open) begin
        valid_q <= load;
      end
      if (load) begin
        hit_q <= |(context_hit & chosen);
        tag_q <= select_tag(context_tag, chosen);
        action_q <= select_action(context_action, chosen);
        generation_q <= |(context_generation & chosen);
        last_q <= chosen;
      end
    end
  end

  assign match_valid = valid_q;
  assign match_hit = hit_q;
  assign match_tag = tag_q;
  assign match_action = action_q;
  assign match_gen = generation_q;

  // HELPERS
  function automatic logic [7:0] select_tag(input logic [7:0][7:0] values, input logic [7:0] select);
    select_tag = '0;
    for (int s = 0; s < 8; s++) begin
      select_tag = select_tag | (values[s] & {8{select[s]}});
    end
  endfunction

  function automatic logic [9:0] select_action(input logic [7:0][9:0] values, input logic [7:0] select);
    select_action = '0;
    for (int s = 0; s < 8; s++) begin
      select_action = select_action | (values[s] & {10{select[s]}});
    end
  endfunction

  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [7:0] start);
    logic [7:0] upper;
    logic [7:0] chosen_one;
    upper = request & ~(start - 8'd1);
    chosen_one = (upper != 0) ? upper : request;
    return chosen_one & (~chosen_one + 8'd1);
  endfunction

endmodule
