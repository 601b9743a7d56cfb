// Phase slots, node and rule bank grants, update write slots and dispatch choice.
module cls_bank_arbiter #(
  parameter int NUM_CONTEXTS = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_active,

  // contexts, one per slot
  input  logic [7:0]      context_free,
  input  logic [7:0]      context_walking,
  input  logic [7:0][1:0] context_bank,
  input  logic [7:0][7:0] context_row,
  input  logic [7:0]      context_rule_wait,
  input  logic            dispatch_allowed,
  output logic [7:0]      dispatch_select,

  // pending update write
  input  logic            write_pending,
  input  logic            write_rule,
  input  logic [1:0]      write_bank,
  input  logic [7:0]      write_row,
  input  logic            write_aged,
  output logic            write_done,

  // node banks
  output logic [3:0][7:0] bank_owner,
  output logic [7:0]      node_grant,
  output logic [3:0]      node_read,
  output logic [3:0]      node_ce,
  output logic [3:0]      node_we,
  output logic [3:0][7:0] node_addr,

  // rule banks
  output logic [7:0]      rule_grant,
  output logic [3:0]      rule_ce,
  output logic [3:0]      rule_we,
  output logic [7:0]      rule_addr
);

  localparam logic [7:0] PRESENT = 8'((9'd1 << NUM_CONTEXTS) - 9'd1);

  // PHASE SLOT
  // Bit s is set in the cycles that belong to slot s at node bank 0.
  logic [7:0] slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 8'd1;
    end else begin
      slot_q <= {slot_q[6:0], slot_q[7]};
    end
  end

  // NODE BANKS
  // Slot s owns bank b in the cycles t with (t - s - 2b) mod 8 == 0, so no two contexts meet at a bank.
  logic [3:0]      context_want;
  logic [3:0]      update_grant;
  logic [3:0]      context_grant;
  logic [3:0][7:0] bank_grant;

  for (genvar b = 0; b < 4; b++) begin : node_bank
    logic [7:0] owner_next;
    logic [7:0] owner_q;
    logic       update_want;

    // Each bank keeps its own copy of the slot rotation, which holds the fanout of the
    // owner selects down in the address cycle.
    for (genvar s = 0; s < 8; s++) begin : slot
      assign owner_next[s] = slot_q[(s + 2 * b + 7) % 8];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_q <= 8'(1 << ((8 - 2 * b) % 8)) & PRESENT;
      end else begin
        owner_q <= owner_next & PRESENT;
      end
    end

    assign context_want[b] = |(owner_q & context_walking & bank_match(context_bank, 2'(b)));
    assign update_want = write_pending && !write_rule && write_bank == 2'(b);
    assign update_grant[b] = !bist_active && update_want && (write_aged || !context_want[b]);
    assign context_grant[b] = !bist_active && context_want[b] && !update_grant[b];
    assign bank_grant[b] = owner_q & {8{context_grant[b]}};
    assign bank_owner[b] = owner_q;
    assign node_read[b] = context_grant[b];
    assign node_ce[b] = context_grant[b] || update_grant[b];
    assign node_we[b] = update_grant[b];
    assign node_addr[b] = update_grant[b] ? write_row : select_row(context_row, owner_q);
  end

  assign node_grant = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

  // RULE BANKS
  // Contexts at level 16 take the four rule banks in rotation, and an aged rule write goes first.
  logic [7:0] rule_last_q;
  logic       rule_update_grant;
  logic       rule_context_grant;

  assign rule_update_grant = !bist_active && write_pending && write_rule && (write_aged || !(|context_rule_wait));
  assign rule_context_grant = !bist_active && !rule_update_grant && |context_rule_wait;
  assign rule_grant = rule_context_grant ? first_from(context_rule_wait, {rule_last_q[6:0], rule_last_q[7]}) : '0;
  assign rule_addr = rule_update_grant ? write_row : select_row(context_row, rule_grant);

  for (genvar k = 0; k < 4; k++) begin : rule_bank
    assign rule_we[k] = rule_update_grant && write_bank == 2'(k);
    assign rule_ce[k] = rule_context_grant || rule_we[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_last_q <= 8'h80;
    end else if (rule_context_grant) begin
      rule_last_q <= rule_grant;
    end
  end

  assign write_done = |update_grant || rule_update_grant;

  // DISPATCH
  // The first free context at or after the current slot reaches node bank 1 soonest.
  assign dispatch_select = dispatch_allowed ? first_from(context_free & PRESENT, slot_q) : '0;

  // HELPERS
  function automatic logic [7:0] bank_match(input logic [7:0][1:0] banks, input logic [1:0] bank);
    for (int s = 0; s < 8; s++) begin
      bank_match[s] = banks[s] == bank;
    end
  endfunction

  function automatic logic [7:0] select_row(input logic [7:0][7:0] rows, input logic [7:0] select);
    select_row = '0;
    for (int s = 0; s < 8; s++) begin
      select_row = select_row | (rows[s] & {8{select[s]}});
    end
  endfunction

  // First request at or above the one-hot start, wrapping round to bit 0.
  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [7:0] start);
    logic [7:0] upper;
    logic [7:0] chosen;
    upper = request & ~(start - 8'd1);
    chosen = (upper != 0) ? upper : request;
    return chosen & (~chosen + 8'd1);
  endfunction

endmodule
