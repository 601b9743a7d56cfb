// Classification engine: key queue, walk contexts, node and rule banks with their BIST collars.
module cls_engine #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan ports are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [103:0] key_data,
  input  logic [7:0]   key_tag,

  output logic         match_valid,
  input  logic         match_ready,
  output logic         match_hit,
  output logic [7:0]   match_tag,
  output logic [9:0]   match_action,
  output logic         match_gen,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [1:0]   upd_kind,
  input  logic [1:0]   upd_bank,
  input  logic [7:0]   upd_row,
  input  logic [127:0] upd_data,

  output logic         gen,
  output logic         drained,
  output logic         busy,

  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic [7:0]   bist_bank_sel,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  assign scan_out = '0;

  // KEY QUEUE
  logic         queue_valid;
  logic [111:0] queue_data;
  logic [103:0] head_key;
  logic [7:0]   head_tag;
  logic         dispatch_fire;

  cls_key_queue u_key_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (key_valid),
    .in_ready  (key_ready),
    .in_data   ({key_tag, key_data}),
    .out_valid (queue_valid),
    .out_pop   (dispatch_fire),
    .out_data  (queue_data)
  );

  assign head_key = queue_data[103:0];
  assign head_tag = queue_data[111:104];

  // UPDATE PORT
  logic         write_pending;
  logic         write_rule;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic         write_aged;
  logic         write_done;
  logic [63:0]  root_word;
  logic         root_valid;
  logic         swap_wait;
  logic         bist_active;

  cls_update_port u_update_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .bist_active   (bist_active),
    .write_done    (write_done),
    .write_pending (write_pending),
    .write_rule    (write_rule),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_aged    (write_aged),
    .root_word     (root_word),
    .root_valid    (root_valid),
    .generation    (gen),
    .swap_wait     (swap_wait)
  );

  // CONTEXT STATE
  logic [7:0]             context_free;
  logic [7:0]             context_walking;
  logic [7:0]             context_rule_wait;
  logic [7:0]             context_done;
  logic [7:0]             context_current;
  logic [7:0][103:0]      context_key;
  logic [7:0][7:0]        context_tag;
  logic [7:0]             context_generation;
  logic [7:0][4:0]        context_level;
  logic [7:0][1:0]        context_bank;
  logic [7:0][1:0]        context_quarter;
  logic [7:0][63:0]       context_address;
  logic [7:0][7:0]        context_row;
  logic [7:0]             context_hit;
  logic [7:0][9:0]        context_action;
  logic [7:0][39:0]       context_fields;
  logic [7:0]             dispatch_select;
  logic [7:0]             rule_grant;
  logic                   rule_hit;
  logic [9:0]             rule_action;
  // Slots without a context leave their bits of these unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             node_grant;
  logic [7:0]             rule_context;
  logic [7:0]             release_context;
  /* verilator lint_on UNUSEDSIGNAL */

  // Address string, rule fields and level split out per slot.
  for (genvar s = 0; s < 8; s++) begin : context_view
    logic [103:0] key;
    logic [3:0]   level;

    assign key = context_key[s];
    assign level = 4'(context_level[s]);
    assign context_address[s] = key[103:40];
    assign context_fields[s] = key[39:0];
    assign context_quarter[s] = level[3:2];
    assign context_bank[s] = level[1:0];
  end

  // ARBITER
  logic [3:0][7:0] bank_owner;
  logic [3:0]      node_read;
  logic [3:0]      node_ce;
  logic [3:0]      node_we;
  logic [3:0][7:0] node_addr;
  logic [3:0]      rule_ce;
  logic [3:0]      rule_we;
  logic [7:0]      rule_addr;

  cls_bank_arbiter #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_bank_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_active       (bist_active),
    .context_free      (context_free),
    .context_walking   (context_walking),
    .context_bank      (context_bank),
    .context_row       (context_row),
    .context_rule_wait (context_rule_wait),
    .dispatch_allowed  (queue_valid && !swap_wait),
    .dispatch_select   (dispatch_select),
    .write_pending     (write_pending),
    .write_rule        (write_rule),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_aged        (write_aged),
    .write_done        (write_done),
    .bank_owner        (bank_owner),
    .node_grant        (node_grant),
    .node_read         (node_read),
    .node_ce           (node_ce),
    .node_we           (node_we),
    .node_addr         (node_addr),
    .rule_grant        (rule_grant),
    .rule_ce           (rule_ce),
    .rule_we           (rule_we),
    .rule_addr         (rule_addr)
  );

  assign dispatch_fire = |dispatch_select;

  // BIST PORT
  logic       bist_mode_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_pattern_q;
  logic [7:0] bist_select_q;
  logic       bist_clear_q;
  logic [7:0] compare_pending;

  cls_bist_port u_bist_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_bank_sel (bist_bank_sel),
    .bist_clear    (bist_clear),
    .mode          (bist_mode_q),
    .write         (bist_write_q),
    .addr          (bist_addr_q),
    .pattern       (bist_pattern_q),
    .select        (bist_select_q),
    .clear         (bist_clear_q)
  );

  assign bist_active = bist_mode_q;

  // NODE BANKS
  logic [3:0][63:0] node_rdata;
  logic [3:0]       node_miss;
  logic [3:0][4:0]  node_level;
  logic [3:0][7:0]  node_base;
  logic [3:0][3:0]  node_low;
  logic [3:0][3:0]  node_high;
  logic [3:0]       sram_node_ce;
  logic [3:0]       sram_node_we;
  logic [3:0][7:0]  sram_node_addr;
  logic [3:0][63:0] sram_node_wdata;

  for (genvar b = 0; b < 4; b++) begin : node_step
    logic [7:0]  owner;
    logic [63:0] owner_key;
    logic [1:0]  owner_quarter;

    // Key and level of the slot that owns this bank in this cycle.
    assign owner = bank_owner[b];

    always_comb begin
      owner_key = '0;
      owner_quarter = '0;
      for (int s = 0; s < 8; s++) begin
        owner_key = owner_key | (context_address[s] & {64{owner[s]}});
        owner_quarter = owner_quarter | (context_quarter[s] & {2{owner[s]}});
      end
    end

    cls_node_decode #(
      .BANK (b)
    ) u_node_decode (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (node_read[b]),
      .walk_key   (owner_key),
      .quarter    (owner_quarter),
      .node       (node_rdata[b]),
      .miss       (node_miss[b]),
      .next_level (node_level[b]),
      .next_base  (node_base[b]),
      .next_low   (node_low[b]),
      .next_high  (node_high[b])
    );

    cls_bist_collar #(
      .WIDTH (64)
    ) u_node_collar (
      .clk             (clk),
      .rst_n           (rst_n),
      .func_ce         (node_ce[b]),
      .func_we         (node_we[b]),
      .func_addr       (node_addr[b]),
      .func_wdata      (write_data[63:0]),
      .bist_mode       (bist_mode_q),
      .bist_select     (bist_select_q[b]),
      .bist_write      (bist_write_q),
      .bist_addr       (bist_addr_q),
      .bist_pattern    (bist_pattern_q),
      .bist_clear      (bist_clear_q),
      .sram_ce         (sram_node_ce[b]),
      .sram_we         (sram_node_we[b]),
      .sram_addr       (sram_node_addr[b]),
      .sram_wdata      (sram_node_wdata[b]),
      .sram_rdata      (node_rdata[b]),
      .compare_pending (compare_pending[b]),
      .fail            (bist_fail[b])
    );
  end

  // Banks are named one by one, so that a fault can be injected by instance name.
  cls_sram_256x64 u_node_bank0 (
    .clk   (clk),
    .ce    (sram_node_ce[0]),
    .we    (sram_node_we[0]),
    .addr  (sram_node_addr[0]),
    .wdata (sram_node_wdata[0]),
    .rdata (node_rdata[0])
  );

  cls_sram_256x64 u_node_bank1 (
    .clk   (clk),
    .ce    (sram_node_ce[1]),
    .we    (sram_node_we[1]),
    .addr  (sram_node_addr[1]),
    .wdata (sram_node_wdata[1]),
    .rdata (node_rdata[1])
  );

  cls_sram_256x64 u_node_bank2 (
    .clk   (clk),
    .ce    (sram_node_ce[2]),
    .we    (sram_node_we[2]),
    .addr  (sram_node_addr[2]),
    .wdata (sram_node_wdata[2]),
    .rdata (node_rdata[2])
  );

  cls_sram_256x64 u_node_bank3 (
    .clk   (clk),
    .ce    (sram_node_ce[3]),
    .we    (sram_node_we[3]),
    .addr  (sram_node_addr[3]),
    .wdata (sram_node_wdata[3]),
    .rdata (node_rdata[3])
  );

  // ROOT DECODE
  // The root stage loads from the queue head in the dispatch cycle and decodes in the next.
  logic        root_miss;
  logic [4:0]  root_level;
  logic [7:0]  root_base;
  logic [3:0]  root_low;
  logic [3:0]  root_high;

  cls_node_decode #(
    .BANK (0)
  ) u_root_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (dispatch_fire),
    .walk_key   (head_key[103:40]),
    .quarter    (2'd0),
    .node       (root_valid ? root_word : 64'd0),
    .miss       (root_miss),
    .next_level (root_level),
    .next_base  (root_base),
    .next_low   (root_low),
    .next_high  (root_high)
  );

  // WALK CONTEXTS
  for (genvar s = 0; s < 8; s++) begin : context_slot
    if (s < NUM_CONTEXTS) begin : present
      cls_walk_context u_walk_context (
        .clk             (clk),
        .rst_n           (rst_n),
        .dispatch        (dispatch_select[s]),
        .dispatch_key    (head_key),
        .dispatch_tag    (head_tag),
        .swap_wait       (swap_wait),
        .generation      (gen),
        .root_miss       (root_miss),
        .root_level      (root_level),
        .root_base       (root_base),
        .root_low        (root_low),
        .root_high       (root_high),
        .node_grant      (node_grant[s]),
        .node_miss       (node_miss),
        .node_level      (node_level),
        .node_base       (node_base),
        .node_low        (node_low),
        .node_high       (node_high),
        .rule_grant      (rule_grant[s]),
        .rule_done       (rule_context[s]),
        .rule_hit        (rule_hit),
        .rule_action     (rule_action),
        .release_context (release_context[s]),
        .key             (context_key[s]),
        .tag             (context_tag[s]),
        .walk_generation (context_generation[s]),
        .level           (context_level[s]),
        .row             (context_row[s]),
        .hit             (context_hit[s]),
        .action          (context_action[s]),
        .free            (context_free[s]),
        .walking         (context_walking[s]),
        .rule_wait       (context_rule_wait[s]),
        .done            (context_done[s]),
        .generation_held (context_current[s])
      );
    end else begin : absent
      assign context_key[s] = '0;
      assign context_tag[s] = '0;
      assign context_generation[s] = 1'b0;
      assign context_level[s] = '0;
      assign context_row[s] = '0;
      assign context_hit[s] = 1'b0;
      assign context_action[s] = '0;
      assign context_free[s] = 1'b0;
      assign context_walking[s] = 1'b0;
      assign context_rule_wait[s] = 1'b0;
      assign context_done[s] = 1'b0;
      assign context_current[s] = 1'b0;
    end
  end

  // RULE BANKS
  logic [3:0][127:0] rule_rdata;
  logic [3:0]        sram_rule_ce;
  logic [3:0]        sram_rule_we;
  logic [3:0][7:0]   sram_rule_addr;
  logic [3:0][127:0] sram_rule_wdata;

  for (genvar k = 0; k < 4; k++) begin : rule_bank
    cls_bist_collar #(
      .WIDTH (128)
    ) u_rule_collar (
      .clk             (clk),
      .rst_n           (rst_n),
      .func_ce         (rule_ce[k]),
      .func_we         (rule_we[k]),
      .func_addr       (rule_addr),
      .func_wdata      (write_data),
      .bist_mode       (bist_mode_q),
      .bist_select     (bist_select_q[4 + k]),
      .bist_write      (bist_write_q),
      .bist_addr       (bist_addr_q),
      .bist_pattern    (bist_pattern_q),
      .bist_clear      (bist_clear_q),
      .sram_ce         (sram_rule_ce[k]),
      .sram_we         (sram_rule_we[k]),
      .sram_addr       (sram_rule_addr[k]),
      .sram_wdata      (sram_rule_wdata[k]),
      .sram_rdata      (rule_rdata[k]),
      .compare_pending (compare_pending[4 + k]),
      .fail            (bist_fail[4 + k])
    );
  end

  cls_sram_256x128 u_rule_bank0 (
    .clk   (clk),
    .ce    (sram_rule_ce[0]),
    .we    (sram_rule_we[0]),
    .addr  (sram_rule_addr[0]),
    .wdata (sram_rule_wdata[0]),
    .rdata (rule_rdata[0])
  );

  cls_sram_256x128 u_rule_bank1 (
    .clk   (clk),
    .ce    (sram_rule_ce[1]),
    .we    (sram_rule_we[1]),
    .addr  (sram_rule_addr[1]),
    .wdata (sram_rule_wdata[1]),
    .rdata (rule_rdata[1])
  );

  cls_sram_256x128 u_rule_bank2 (
    .clk   (clk),
    .ce    (sram_rule_ce[2]),
    .we    (sram_rule_we[2]),
    .addr  (sram_rule_addr[2]),
    .wdata (sram_rule_wdata[2]),
    .rdata (rule_rdata[2])
  );

  cls_sram_256x128 u_rule_bank3 (
    .clk   (clk),
    .ce    (sram_rule_ce[3]),
    .we    (sram_rule_we[3]),
    .addr  (sram_rule_addr[3]),
    .wdata (sram_rule_wdata[3]),
    .rdata (rule_rdata[3])
  );

  // RULE COMPARE
  cls_rule_compare u_rule_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_grant     (rule_grant),
    .context_fields (context_fields),
    .rule0          (rule_rdata[0]),
    .rule1          (rule_rdata[1]),
    .rule2          (rule_rdata[2]),
    .rule3          (rule_rdata[3]),
    .result_context (rule_context),
    .result_hit     (rule_hit),
    .result_action  (rule_action)
  );

  // MATCH OUTPUT
  cls_match_output u_match_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .context_done       (context_done),
    .context_hit        (context_hit),
    .context_action     (context_action),
    .context_tag        (context_tag),
    .context_generation (context_generation),
    .release_context    (release_context),
    .match_valid        (match_valid),
    .match_ready        (match_ready),
    .match_hit          (match_hit),
    .match_tag          (match_tag),
    .match_action       (match_action),
    .match_gen          (match_gen)
  );

  // STATUS
  cls_engine_status u_engine_status (
    .clk                (clk),
    .rst_n              (rst_n),
    .key_accept         (key_valid && key_ready),
    .update_accept      (upd_valid),
    .bist_request       (bist_mode || bist_valid),
    .queue_valid        (queue_valid),
    .context_busy       (~context_free & 8'((9'd1 << NUM_CONTEXTS) - 9'd1)),
    .match_valid        (match_valid),
    .write_pending      (write_pending),
    .swap_wait          (swap_wait),
    .bist_active        (bist_mode_q || |compare_pending),
    .swap               (upd_valid && upd_kind == 2'b10),
    .generation         (gen),
    .context_current    (context_current),
    .context_generation (context_generation),
    .match_gen          (match_gen),
    .busy               (busy),
    .drained            (drained)
  );

endmodule
