// Walk stage of one node bank, with the key window taken in cycle A and the node decoded in cycle B.
module cls_node_decode #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] walk_key,    // address string of the owner
  input  logic [1:0]  quarter,     // level[3:2] of the owner
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] node,        // low bits are zero fields
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        miss,
  output logic [4:0]  next_level,
  output logic [7:0]  next_base,
  output logic [3:0]  next_low,    // ones below v in bits 7..0 of the map
  output logic [3:0]  next_high    // ones below v in bits 15..8 of the map
);

  localparam logic [1:0] KIND_BRANCH = 2'b01;
  localparam logic [1:0] KIND_PATH = 2'b10;

  // CYCLE A: WINDOW OF NIBBLES N TO N+3
  // Nibbles past 15 read as zero, and a path node never compares them.
  logic [15:0] window;
  logic [15:0] window_q;
  logic [1:0]  quarter_q;

  assign window = 16'({walk_key, 12'h000} >> (60 - 16 * quarter - 4 * BANK));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= '0;
      quarter_q <= '0;
    end else if (load) begin
      window_q <= window;
      quarter_q <= quarter;
    end
  end

  // CYCLE B: LEVEL CONSTANTS
  // These depend on the stage register alone and settle while the bank is still reading.
  logic [4:0]  level;
  logic [4:0]  jump_level;
  logic        child_allowed;
  logic [2:0]  room;
  logic [15:0] value_onehot;
  logic [15:0] below_value;
  logic [15:0] through_value;

  assign level = {1'b0, quarter_q, 2'(BANK)};
  assign jump_level = quarter_q[1] ? 5'd16 : 5'd8;
  assign child_allowed = !(BANK == 3 && quarter_q[0]);
  assign room = quarter_q[0] ? 3'(4 - BANK) : 3'd4;
  assign value_onehot = 16'd1 << window_q[15:12];
  assign below_value = value_onehot - 16'd1;
  assign through_value = below_value | value_onehot;

  // BRANCH
  // The row is base + low + high. The context adds them in its next access cycle, so that
  // the walk loop ends at the two byte counts and no carry chain follows them.
  logic [15:0] child_map;
  logic [15:0] leaf_map;
  logic        child_hit;
  logic        leaf_hit;
  logic [15:0] child_bits;
  logic [15:0] leaf_bits;
  logic [7:0]  leaf_base;

  assign child_map = node[61:46];
  assign leaf_map = node[45:30];
  assign child_bits = child_map & below_value;
  assign leaf_bits = leaf_map & through_value;
  assign child_hit = child_allowed && |(child_map & value_onehot);
  assign leaf_hit = |leaf_bits;
  // Leaf runs count from one, so the base is taken one lower.
  assign leaf_base = node[21:14] - 8'd1;

  // PATH
  // Nibble i is compared when i < len and i < room. Both come from two node bits and the
  // stage register, so the enables are ready before the nibble compares.
  logic [1:0]  kind;
  logic [15:0] skip;
  logic [3:0]  nibble_equal;
  logic [3:0]  nibble_used;
  logic        path_match;
  logic [4:0]  path_level;
  logic [7:0]  path_row;
  logic        fallback_valid;
  logic [7:0]  fallback_row;

  assign kind = node[63:62];
  assign skip = node[59:44];
  assign path_row = node[43:36];
  assign fallback_valid = node[35];
  assign fallback_row = node[34:27];

  assign nibble_used[0] = 1'b1;
  assign nibble_used[1] = node[61:60] != 2'd0 && room > 3'd1;
  assign nibble_used[2] = node[61] && room > 3'd2;
  assign nibble_used[3] = node[61:60] == 2'd3 && room > 3'd3;

  for (genvar i = 0; i < 4; i++) begin : nibble
    assign nibble_equal[i] = skip[15 - 4 * i -: 4] == window_q[15 - 4 * i -: 4];
  end

  assign path_match = &(nibble_equal | ~nibble_used);
  assign path_level = level + 5'd1 + 5'(nibble_used[1]) + 5'(nibble_used[2]) + 5'(nibble_used[3]);

  // NEXT POINTER
  // One-hot selects, so that the late node fields pass a single AND-OR level.
  logic take_child;
  logic take_leaf;
  logic take_path;
  logic take_fallback;

  assign take_child = kind == KIND_BRANCH && child_hit;
  assign take_leaf = kind == KIND_BRANCH && !child_hit && leaf_hit;
  assign take_path = kind == KIND_PATH && path_match;
  assign take_fallback = kind == KIND_PATH && !path_match && fallback_valid;

  assign miss = !(take_child || take_leaf || take_path || take_fallback);
  assign next_level = ((level + 5'd1) & {5{take_child}})
                    | (jump_level & {5{take_leaf || take_fallback}})
                    | (path_level & {5{take_path}});
  assign next_base = (node[29:22] & {8{take_child}})
                   | (leaf_base & {8{take_leaf}})
                   | (path_row & {8{take_path}})
                   | (fallback_row & {8{take_fallback}});
  assign next_low = (count_ones(child_bits[7:0]) & {4{take_child}})
                  | (count_ones(leaf_bits[7:0]) & {4{take_leaf}});
  assign next_high = (count_ones(child_bits[15:8]) & {4{take_child}})
                   | (count_ones(leaf_bits[15:8]) & {4{take_leaf}});

  // Balanced tree, so that the synthesis starts from log depth.
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

endmodule
