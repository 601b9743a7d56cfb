// DIRECTED TREE
// A small tree built here rather than by the model, loaded into the case arrays as batches 0 and 1:
//   root     PATH of 4 nibbles (1234) to level 4 row 4, falling back to level 8 row 9
//   level 4  PATH of 4 nibbles (9AC5) to level 8 row 8, falling back to level 8 row 10
//   level 8  BRANCH nodes in rows 8, 9 and 10 with every leaf set, to rule lists 16 + v, 32 + v and 48 + v
// Every list holds one rule in each rule bank, with disjoint source port ranges, so a key's source port picks
// its rule. Rule 3 matches proto FF exactly, which needs every bit of its value and mask.
localparam logic [31:0] DIRECTED_ACTION_BASE = 32'h200;

function automatic logic [63:0] node_header(int bank, int row);
  return {2'b00, 2'(bank), 2'b00, 8'(row), 50'd0};
endfunction

function automatic logic [63:0] path_node(logic [15:0] skip, int child_row, int fallback_row);
  return {2'b10, 2'd3, skip, 8'(child_row), 1'b1, 8'(fallback_row), 27'd0};
endfunction

function automatic logic [63:0] leaf_node(int leaf_base);
  return {2'b01, 16'h0000, 16'hFFFF, 8'd0, 8'(leaf_base), 14'd0};
endfunction

function automatic logic [63:0] directed_action(int index);
  return {16'hD1EC, 6'd0, 10'(index), 16'h5A5A, 6'd0, 10'(index)};
endfunction

// Rule k of list number l: ports, protocol value and mask, priority k and its own action entry.
function automatic logic [127:0] directed_rule(int l, int k);
  logic [15:0] dport_lo;
  logic [15:0] dport_hi;
  logic [7:0]  proto_value;
  logic [7:0]  proto_mask;
  dport_lo = k == 1 ? 16'h0100 : 16'h0000;
  dport_hi = k == 1 ? 16'h01FF : 16'hFFFF;
  proto_value = k == 2 ? 8'h06 : k == 3 ? 8'hFF : 8'h00;
  proto_mask = k >= 2 ? 8'hFF : 8'h00;
  return {1'b1, 16'(k * 16'h1000), 16'(k * 16'h1000 + 16'h0FFF), dport_lo, dport_hi, proto_value, proto_mask,
          12'(k), 10'(DIRECTED_ACTION_BASE + 4 * l + k), 25'd0};
endfunction

task automatic directed_add_word(inout int line, input logic [63:0] word);
  batch_lines[line] = word;
  batch_words[batch_count]++;
  line++;
endtask

task automatic directed_open_batch(inout int line, input logic [63:0] root);
  batch_lines[line] = '0;
  batch_lines[line + 1] = root;
  batch_start[batch_count] = line + 2;
  batch_words[batch_count] = 0;
  line += 2;
endtask

task automatic directed_close_batch(int line);
  batch_lines[batch_start[batch_count] - 2] = 64'(batch_words[batch_count]);
  batch_count++;
  batch_lines[line] = '1;
endtask

task automatic load_directed_case();
  int line;
  int rows [4] = '{16, 19, 32, 48};      // list rows: v = 0 and 3 under row 8, v = 0 under rows 9 and 10
  logic [31:0] src_ip [4] = '{32'h1234_9AC5, 32'h1234_9AC5, 32'h7777_9AC5, 32'h1234_9AC4};
  logic [31:0] dst_ip [4] = '{32'h0000_0000, 32'h3000_0000, 32'h0000_0000, 32'h0000_0000};
  logic [15:0] sport [8] = '{16'h0000, 16'h1FFF, 16'h2000, 16'h3FFF, 16'h4000, 16'h1800, 16'h2800, 16'h3800};
  logic [15:0] dport [8] = '{16'hFFFF, 16'h01FF, 16'h0000, 16'h8000, 16'h0000, 16'h0200, 16'h0000, 16'h0000};
  logic [7:0]  proto [8] = '{8'h00, 8'h5A, 8'h06, 8'hFF, 8'hFF, 8'hFF, 8'h07, 8'hDF};
  logic [127:0] rule;
  bit hit;

  case_name = "directed";
  batch_count = 0;
  key_count = 0;
  load_errors = 0;
  foreach (batch_has_keys[b]) batch_has_keys[b] = 0;
  line = 0;

  // Batch 0: nodes and rules, with no root
  directed_open_batch(line, 64'h0);
  directed_add_word(line, node_header(0, 4));
  directed_add_word(line, path_node(16'h9AC5, 8, 10));
  directed_add_word(line, node_header(0, 8));
  directed_add_word(line, leaf_node(16));
  directed_add_word(line, node_header(0, 9));
  directed_add_word(line, leaf_node(32));
  directed_add_word(line, node_header(0, 10));
  directed_add_word(line, leaf_node(48));
  for (int l = 0; l < 4; l++) begin
    for (int k = 0; k < 4; k++) begin
      rule = directed_rule(l, k);
      directed_add_word(line, {2'b01, 2'(k), 2'b00, 8'(rows[l]), 50'd0});
      directed_add_word(line, rule[127:64]);
      directed_add_word(line, rule[63:0]);
    end
  end
  directed_close_batch(line);

  // Batch 1: actions and the root
  directed_open_batch(line, path_node(16'h1234, 4, 9));
  for (int i = 0; i < 16; i++) begin
    directed_add_word(line, {2'b10, 2'b00, 10'(DIRECTED_ACTION_BASE + i), 50'd0});
    directed_add_word(line, directed_action(DIRECTED_ACTION_BASE + i));
  end
  directed_close_batch(line);
  batch_has_keys[1] = 1;

  // Keys: every path on every pipeline, four hits (one per rule bank) and four misses each
  for (int p = 0; p < 4; p++) begin
    for (int c = 0; c < 4; c++) begin
      for (int v = 0; v < 8; v++) begin
        hit = v < 4;
        key_lines[key_count] = {8'(p), 8'(key_count), 8'd1, src_ip[c], dst_ip[c], sport[v], dport[v], proto[v]};
        expect_lines[key_count] = {6'd0, 1'b0, hit, 64'd0, hit ? directed_action(DIRECTED_ACTION_BASE + 4 * c + v) : 64'd0};
        key_count++;
      end
    end
  end
  $display("case directed: %0d batches, %0d keys", batch_count, key_count);
endtask

// Loads the directed tree on a freshly reset design and sends every key on its own pipeline.
task automatic run_directed_tree();
  load_directed_case();
  committed = -1;
  reset_all();
  load_through(1);
  set_ingress(1);
  send_batch_keys(1, 3000);
endtask
