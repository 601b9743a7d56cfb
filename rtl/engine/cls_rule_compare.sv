// Range compare of the four rules of a list and priority select of the winner.
module cls_rule_compare (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       read_grant,        // one-hot context, rule banks read this cycle
  input  logic [7:0][39:0] context_fields,    // ports and protocol of each context
  input  logic [127:0]     rule0,
  input  logic [127:0]     rule1,
  input  logic [127:0]     rule2,
  input  logic [127:0]     rule3,
  output logic [7:0]       result_context,    // one-hot, zero when no result
  output logic             result_hit,
  output logic [9:0]       result_action
);

  // READ STAGE
  logic [7:0] read_context_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_context_q <= '0;
    end else begin
      read_context_q <= read_grant;
    end
  end

  // RANGE COMPARE
  logic [39:0]       fields;
  logic [15:0]       src_port;
  logic [15:0]       dst_port;
  logic [7:0]        proto;
  logic [3:0][127:0] rules;
  logic [3:0]        candidate;
  logic [3:0][11:0]  priority_d;
  logic [3:0][9:0]   action_d;

  always_comb begin
    fields = '0;
    for (int s = 0; s < 8; s++) begin
      fields = fields | (context_fields[s] & {40{read_context_q[s]}});
    end
  end

  assign src_port = fields[39:24];
  assign dst_port = fields[23:8];
  assign proto = fields[7:0];
  assign rules = {rule3, rule2, rule1, rule0};

  for (genvar k = 0; k < 4; k++) begin : rule_match
    logic [127:25] word;

    assign word = rules[k][127:25];
    assign candidate[k] = word[127]
                        && word[126:111] <= src_port && src_port <= word[110:95]
                        && word[94:79] <= dst_port && dst_port <= word[78:63]
                        && ((proto ^ word[62:55]) & word[54:47]) == 8'h00;
    assign priority_d[k] = word[46:35];
    assign action_d[k] = word[34:25];
  end

  // COMPARE STAGE
  logic [7:0]        compare_context_q;
  logic [3:0]        candidate_q;
  logic [3:0][11:0]  priority_q;
  logic [3:0][9:0]   action_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_context_q <= '0;
      candidate_q <= '0;
      priority_q <= '0;
      action_q <= '0;
    end else begin
      compare_context_q <= read_context_q;
      candidate_q <= candidate;
      priority_q <= priority_d;
      action_q <= action_d;
    end
  end

  // PRIORITY SELECT
  // All six pairs are compared at once; the smaller value wins and a tie goes to the lower rule.
  logic [3:0] winner;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      winner[k] = candidate_q[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k && candidate_q[j] && priority_q[j] <= priority_q[k]) begin
          winner[k] = 1'b0;
        end
        if (j > k && candidate_q[j] && priority_q[j] < priority_q[k]) begin
          winner[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    result_action = '0;
    for (int k = 0; k < 4; k++) begin
      result_action = result_action | (action_q[k] & {10{winner[k]}});
    end
  end

  assign result_context = compare_context_q;
  assign result_hit = |candidate_q;

endmodule
