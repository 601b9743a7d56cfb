// One walk context: the key in flight, its next pointer and its result.
module cls_walk_context (
  input  logic            clk,
  input  logic            rst_n,

  // dispatch and root decode
  input  logic            dispatch,
  input  logic [103:0]    dispatch_key,
  input  logic [7:0]      dispatch_tag,
  input  logic            swap_wait,
  input  logic            generation,
  input  logic            root_miss,
  input  logic [4:0]      root_level,
  input  logic [7:0]      root_base,
  input  logic [3:0]      root_low,
  input  logic [3:0]      root_high,

  // node steps
  input  logic            node_grant,
  input  logic [3:0]      node_miss,
  input  logic [3:0][4:0] node_level,
  input  logic [3:0][7:0] node_base,
  input  logic [3:0][3:0] node_low,
  input  logic [3:0][3:0] node_high,

  // rule read and result
  input  logic            rule_grant,
  input  logic            rule_done,
  input  logic            rule_hit,
  input  logic [9:0]      rule_action,
  input  logic            release_context,

  output logic [103:0]    key,
  output logic [7:0]      tag,
  output logic            walk_generation,
  output logic [4:0]      level,
  output logic [7:0]      row,
  output logic            hit,
  output logic [9:0]      action,
  output logic            free,
  output logic            walking,
  output logic            rule_wait,
  output logic            done,
  output logic            generation_held
);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_ROOT = 3'd1;
  localparam logic [2:0] STATE_WALK = 3'd2;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_RULE = 3'd4;
  localparam logic [2:0] STATE_COMPARE = 3'd5;
  localparam logic [2:0] STATE_DONE = 3'd6;

  logic [2:0]   state_q;
  logic [2:0]   state_d;
  logic [103:0] key_q;
  logic [7:0]   tag_q;
  logic         generation_q;
  logic         generation_d;
  logic [4:0]   level_q;
  logic [4:0]   level_d;
  logic [7:0]   base_q;
  logic [7:0]   base_d;
  logic [3:0]   low_q;
  logic [3:0]   low_d;
  logic [3:0]   high_q;
  logic [3:0]   high_d;
  logic         hit_q;
  logic         hit_d;
  logic [9:0]   action_q;
  logic [9:0]   action_d;
  logic [3:0]   take_step;     // bank whose node this context decodes now
  logic [3:0]   step_to_rule;
  logic         step_miss;
  logic         step_rule;
  logic         root_rule;
  logic         take_root;
  logic         keep;

  // STEP SELECT
  // The bank of the node being read is the low bits of the registered level.
  for (genvar b = 0; b < 4; b++) begin : step_select
    assign take_step[b] = rst_n && state_q == STATE_READ && level_q[1:0] == 2'(b);
    assign step_to_rule[b] = node_level[b][4];
  end

  assign step_miss = |(node_miss & take_step);
  assign step_rule = |(step_to_rule & take_step);
  assign take_root = rst_n && state_q == STATE_ROOT && !swap_wait;
  assign root_rule = root_level[4];

  // NEXT STATE
  always_comb begin
    state_d = state_q;
    generation_d = generation_q;
    hit_d = hit_q;
    action_d = action_q;
    case (state_q)
      STATE_FREE: begin
        if (dispatch) begin
          state_d = STATE_ROOT;
        end
      end
      STATE_ROOT: begin
        if (!swap_wait) begin
          generation_d = generation;
          hit_d = 1'b0;
          action_d = '0;
          if (root_miss) begin
            state_d = STATE_DONE;
          end else if (root_rule) begin
            state_d = STATE_RULE;
          end else begin
            state_d = STATE_WALK;
          end
        end
      end
      STATE_WALK: begin
        if (node_grant) begin
          state_d = STATE_READ;
        end
      end
      STATE_READ: begin
        if (step_miss) begin
          state_d = STATE_DONE;
        end else if (step_rule) begin
          state_d = STATE_RULE;
        end else begin
          state_d = STATE_WALK;
        end
      end
      STATE_RULE: begin
        if (rule_grant) begin
          state_d = STATE_COMPARE;
        end
      end
      STATE_COMPARE: begin
        if (rule_done) begin
          state_d = STATE_DONE;
          hit_d = rule_hit;
          action_d = rule_action;
        end
      end
      STATE_DONE: begin
        if (release_context) begin
          state_d = STATE_FREE;
        end
      end
      default: begin
        state_d = STATE_FREE;
      end
    endcase
  end

  // WALK POINTER
  // Reset is folded into the selects, so that the bank data meets one AND-OR level here.
  assign keep = rst_n && state_q != STATE_READ && !take_root;

  always_comb begin
    level_d = (root_level & {5{take_root}}) | (level_q & {5{keep}});
    base_d = (root_base & {8{take_root}}) | (base_q & {8{keep}});
    low_d = (root_low & {4{take_root}}) | (low_q & {4{keep}});
    high_d = (root_high & {4{take_root}}) | (high_q & {4{keep}});
    for (int b = 0; b < 4; b++) begin
      level_d = level_d | (node_level[b] & {5{take_step[b]}});
      base_d = base_d | (node_base[b] & {8{take_step[b]}});
      low_d = low_d | (node_low[b] & {4{take_step[b]}});
      high_d = high_d | (node_high[b] & {4{take_step[b]}});
    end
  end

  always_ff @(posedge clk) begin
    level_q <= level_d;
    base_q <= base_d;
    low_q <= low_d;
    high_q <= high_d;
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_FREE;
      generation_q <= 1'b0;
      hit_q <= 1'b0;
      action_q <= '0;
    end else begin
      state_q <= state_d;
      generation_q <= generation_d;
      hit_q <= hit_d;
      action_q <= action_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_q <= '0;
      tag_q <= '0;
    end else if (state_q == STATE_FREE && dispatch) begin
      key_q <= dispatch_key;
      tag_q <= dispatch_tag;
    end
  end

  // OUTPUTS
  assign key = key_q;
  assign tag = tag_q;
  assign walk_generation = generation_q;
  assign level = level_q;
  assign hit = hit_q;
  assign action = action_q;
  assign free = state_q == STATE_FREE;
  assign walking = state_q == STATE_WALK;
  assign rule_wait = state_q == STATE_RULE;
  assign done = state_q == STATE_DONE;
  assign generation_held = state_q != STATE_FREE && state_q != STATE_ROOT;

  // ROW
  // The add of the walk step runs here, in the cycle that drives the bank address.
  assign row = base_q + 8'(low_q) + 8'(high_q);

endmodule
