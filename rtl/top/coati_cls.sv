// Coati-CLS top: four classification engines with key ingress, action table, updates, MBIST and TAP.
module coati_cls (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,               // stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  input  logic [3:0]   key_valid,
  output logic [3:0]   key_ready,
  input  logic [415:0] key_data,
  input  logic [31:0]  key_tag,

  output logic [3:0]   res_valid,
  output logic [3:0]   res_hit,
  output logic [31:0]  res_tag,
  output logic [255:0] res_action,

  output logic         axi_aclk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo
);

  assign scan_out = 32'd0;

  // CLOCKS AND RESETS
  logic       clk_axi;
  logic       axi_edge;
  logic [3:0] engine_clk;
  logic       ingress_clk;
  logic       action_clk;
  logic       update_clk;
  logic       bist_clk;
  logic [3:0] engine_enable;
  logic       ingress_enable;
  logic       action_enable;
  logic       update_enable;
  logic       bist_enable;
  logic       core_rst_n;
  logic       engine_rst_n;
  logic       axi_rst_n;
  logic       core_axi_rst_n;
  logic       tap_rst_n;
  logic       phase_hold;
  logic       reset_open;

  cls_reset_unit u_reset_unit (
    .clk            (clk),
    .clk_axi        (clk_axi),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .trst_n         (trst_n),
    .core_rst_n     (core_rst_n),
    .engine_rst_n   (engine_rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_axi_rst_n (core_axi_rst_n),
    .tap_rst_n      (tap_rst_n),
    .phase_hold     (phase_hold),
    .reset_open     (reset_open)
  );

  cls_clock_unit u_clock_unit (
    .clk            (clk),
    .scan_en        (scan_en),
    .phase_hold     (phase_hold),
    .engine_enable  (engine_enable),
    .ingress_enable (ingress_enable),
    .action_enable  (action_enable),
    .update_enable  (update_enable),
    .bist_enable    (bist_enable),
    .axi_edge       (axi_edge),
    .clk_axi        (clk_axi),
    .engine_clk     (engine_clk),
    .ingress_clk    (ingress_clk),
    .action_clk     (action_clk),
    .update_clk     (update_clk),
    .bist_clk       (bist_clk)
  );

  assign axi_aclk = clk_axi;

  // ENGINE PORTS
  logic [3:0]         engine_key_valid;
  logic [3:0]         engine_key_ready;
  logic [3:0][103:0]  engine_key_data;
  logic [3:0][7:0]    engine_key_tag;
  logic [3:0]         engine_key_taken;
  logic [3:0]         ingress_empty;
  logic [3:0]         match_valid;
  logic [3:0]         match_ready;
  logic [3:0]         match_hit;
  logic [3:0][7:0]    match_tag;
  logic [3:0][9:0]    match_action;
  logic [3:0]         match_gen;
  logic [3:0]         match_taken;
  logic [3:0]         upd_valid;
  logic [3:0]         upd_ready;
  logic [1:0]         upd_kind;
  logic [1:0]         upd_bank;
  logic [7:0]         upd_row;
  logic [127:0]       upd_data;
  logic [3:0]         engine_gen;
  logic [3:0]         engine_drained;
  logic [3:0]         engine_busy;
  logic [3:0]         engine_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]    engine_scan_out;      // stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         engine_bist_mode;
  logic [3:0]         engine_bist_valid;
  logic [3:0]         engine_bist_write;
  logic [3:0][7:0]    engine_bist_addr;
  logic [3:0]         engine_bist_pattern;
  logic [3:0][7:0]    engine_bist_select;
  logic [3:0]         engine_bist_clear;
  logic [36:0]        bist_fail;

  // KEY INGRESS
  // North engines (1 and 3) sit one spine stage further from the key pins.
  logic ingress_open;

  for (genvar i = 0; i < 4; i++) begin : g_ingress
    cls_key_ingress #(
      .STAGES (i % 2 == 1 ? 3 : 2)
    ) u_ingress (
      .clk              (clk),
      .spine_clk        (ingress_clk),
      .rst_n            (core_rst_n),
      .ingress_open     (ingress_open),
      .key_valid        (key_valid[i]),
      .key_ready        (key_ready[i]),
      .key_data         (key_data[104*i +: 104]),
      .key_tag          (key_tag[8*i +: 8]),
      .engine_key_valid (engine_key_valid[i]),
      .engine_key_ready (engine_key_ready[i]),
      .engine_key_data  (engine_key_data[i]),
      .engine_key_tag   (engine_key_tag[i]),
      .engine_key_taken (engine_key_taken[i]),
      .empty            (ingress_empty[i])
    );
  end

  // ENGINES
  cls_engine u_engine0 (
    .clk           (engine_clk[0]),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (engine_scan_out[0]),
    .key_valid     (engine_key_valid[0]),
    .key_ready     (engine_key_ready[0]),
    .key_data      (engine_key_data[0]),
    .key_tag       (engine_key_tag[0]),
    .match_valid   (match_valid[0]),
    .match_ready   (match_ready[0]),
    .match_hit     (match_hit[0]),
    .match_tag     (match_tag[0]),
    .match_action  (match_action[0]),
    .match_gen     (match_gen[0]),
    .upd_valid     (upd_valid[0]),
    .upd_ready     (upd_ready[0]),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .gen           (engine_gen[0]),
    .drained       (engine_drained[0]),
    .busy          (engine_busy[0]),
    .bist_mode     (engine_bist_mode[0]),
    .bist_valid    (engine_bist_valid[0]),
    .bist_write    (engine_bist_write[0]),
    .bist_addr     (engine_bist_addr[0]),
    .bist_pattern  (engine_bist_pattern[0]),
    .bist_bank_sel (engine_bist_select[0]),
    .bist_clear    (engine_bist_clear[0]),
    .bist_fail     (bist_fail[8*0 +: 8])
  );

  cls_engine u_engine1 (
    .clk           (engine_clk[1]),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (engine_scan_out[1]),
    .key_valid     (engine_key_valid[1]),
    .key_ready     (engine_key_ready[1]),
    .key_data      (engine_key_data[1]),
    .key_tag       (engine_key_tag[1]),
    .match_valid   (match_valid[1]),
    .match_ready   (match_ready[1]),
    .match_hit     (match_hit[1]),
    .match_tag     (match_tag[1]),
    .match_action  (match_action[1]),
    .match_gen     (match_gen[1]),
    .upd_valid     (upd_valid[1]),
    .upd_ready     (upd_ready[1]),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .gen           (engine_gen[1]),
    .drained       (engine_drained[1]),
    .busy          (engine_busy[1]),
    .bist_mode     (engine_bist_mode[1]),
    .bist_valid    (engine_bist_valid[1]),
    .bist_write    (engine_bist_write[1]),
    .bist_addr     (engine_bist_addr[1]),
    .bist_pattern  (engine_bist_pattern[1]),
    .bist_bank_sel (engine_bist_select[1]),
    .bist_clear    (engine_bist_clear[1]),
    .bist_fail     (bist_fail[8*1 +: 8])
  );

  cls_engine u_engine2 (
    .clk           (engine_clk[2]),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (engine_scan_out[2]),
    .key_valid     (engine_key_valid[2]),
    .key_ready     (engine_key_ready[2]),
    .key_data      (engine_key_data[2]),
    .key_tag       (engine_key_tag[2]),
    .match_valid   (match_valid[2]),
    .match_ready   (match_ready[2]),
    .match_hit     (match_hit[2]),
    .match_tag     (match_tag[2]),
    .match_action  (match_action[2]),
    .match_gen     (match_gen[2]),
    .upd_valid     (upd_valid[2]),
    .upd_ready     (upd_ready[2]),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .gen           (engine_gen[2]),
    .drained       (engine_drained[2]),
    .busy          (engine_busy[2]),
    .bist_mode     (engine_bist_mode[2]),
    .bist_valid    (engine_bist_valid[2]),
    .bist_write    (engine_bist_write[2]),
    .bist_addr     (engine_bist_addr[2]),
    .bist_pattern  (engine_bist_pattern[2]),
    .bist_bank_sel (engine_bist_select[2]),
    .bist_clear    (engine_bist_clear[2]),
    .bist_fail     (bist_fail[8*2 +: 8])
  );

  cls_engine u_engine3 (
    .clk           (engine_clk[3]),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (engine_scan_out[3]),
    .key_valid     (engine_key_valid[3]),
    .key_ready     (engine_key_ready[3]),
    .key_data      (engine_key_data[3]),
    .key_tag       (engine_key_tag[3]),
    .match_valid   (match_valid[3]),
    .match_ready   (match_ready[3]),
    .match_hit     (match_hit[3]),
    .match_tag     (match_tag[3]),
    .match_action  (match_action[3]),
    .match_gen     (match_gen[3]),
    .upd_valid     (upd_valid[3]),
    .upd_ready     (upd_ready[3]),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .gen           (engine_gen[3]),
    .drained       (engine_drained[3]),
    .busy          (engine_busy[3]),
    .bist_mode     (engine_bist_mode[3]),
    .bist_valid    (engine_bist_valid[3]),
    .bist_write    (engine_bist_write[3]),
    .bist_addr     (engine_bist_addr[3]),
    .bist_pattern  (engine_bist_pattern[3]),
    .bist_bank_sel (engine_bist_select[3]),
    .bist_clear    (engine_bist_clear[3]),
    .bist_fail     (bist_fail[8*3 +: 8])
  );

  // ENGINE CLOCK GATES
  logic bist_busy;

  for (genvar i = 0; i < 4; i++) begin : g_wake
    cls_engine_wake u_wake (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .reset_open   (reset_open),
      .key_hold     (engine_key_valid[i]),
      .key_taken    (engine_key_taken[i]),
      .update_hold  (upd_valid[i]),
      .update_taken (upd_valid[i] && upd_ready[i]),
      .match_hold   (match_valid[i]),
      .match_taken  (match_taken[i]),
      .bist_wake    (bist_busy),
      .busy         (engine_busy[i]),
      .enable       (engine_enable[i]),
      .idle         (engine_idle[i])
    );
  end

  // MATCH SPINE
  // South engines (0 and 2) sit one spine stage further from the action banks.
  logic [3:0]  request_valid;
  logic [3:0]  request_grant;
  logic [3:0]  request_hit;
  logic [31:0] request_tag;
  logic [39:0] request_action;
  logic [3:0]  request_gen;
  logic [3:0]  spine_empty;

  assign match_taken = match_valid & match_ready;

  for (genvar i = 0; i < 4; i++) begin : g_spine
    cls_match_spine #(
      .STAGES (i % 2 == 0 ? 2 : 1)
    ) u_spine (
      .clk            (action_clk),
      .rst_n          (core_rst_n),
      .match_valid    (match_valid[i]),
      .match_ready    (match_ready[i]),
      .match_hit      (match_hit[i]),
      .match_tag      (match_tag[i]),
      .match_action   (match_action[i]),
      .match_gen      (match_gen[i]),
      .request_valid  (request_valid[i]),
      .request_grant  (request_grant[i]),
      .request_hit    (request_hit[i]),
      .request_tag    (request_tag[8*i +: 8]),
      .request_action (request_action[10*i +: 10]),
      .request_gen    (request_gen[i]),
      .empty          (spine_empty[i])
    );
  end

  // ACTION TABLE
  logic [3:0]       read_valid;
  logic [3:0]       read_hit;
  logic [31:0]      read_tag;
  logic [255:0]     read_action;
  logic [63:0]      default_action;
  logic             action_write_valid;
  logic [9:0]       action_write_index;
  logic [63:0]      action_write_data;
  logic             gen;
  logic             old_count_zero;
  logic             action_empty;
  logic             action_idle;
  logic             bist_mode;
  logic             bist_valid;
  logic             bist_write;
  logic [7:0]       bist_addr;
  logic             bist_pattern;
  logic [7:0]       bist_engine_select;
  logic             bist_action_select;
  logic             bist_staging_select;
  logic             bist_clear;

  cls_action_table u_action_table (
    .clk             (action_clk),
    .rst_n           (core_rst_n),
    .gen             (gen),
    .match_taken     (match_taken),
    .match_taken_gen (match_gen),
    .request_valid   (request_valid),
    .request_grant   (request_grant),
    .request_hit     (request_hit),
    .request_tag     (request_tag),
    .request_action  (request_action),
    .request_gen     (request_gen),
    .read_valid      (read_valid),
    .read_hit        (read_hit),
    .read_tag        (read_tag),
    .read_action     (read_action),
    .default_action  (default_action),
    .write_valid     (action_write_valid),
    .write_index     (action_write_index),
    .write_data      (action_write_data),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_select     (bist_action_select),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[35:32]),
    .old_count_zero  (old_count_zero),
    .empty           (action_empty)
  );

  assign action_idle = spine_empty == 4'hF && action_empty;

  // RESULT EGRESS
  cls_result_egress u_result_egress (
    .clk         (action_clk),
    .rst_n       (core_rst_n),
    .read_valid  (read_valid),
    .read_hit    (read_hit),
    .read_tag    (read_tag),
    .read_action (read_action),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_tag     (res_tag),
    .res_action  (res_action)
  );

  // UPDATE SEQUENCER
  logic        stage_write;
  logic [6:0]  stage_index;
  logic [63:0] stage_data;
  logic        commit_start;
  logic [63:0] root;
  logic        commit_busy;
  logic        commit_active;
  logic        commit_locked;
  logic        commit_error;
  logic        root_valid;
  logic [7:0]  stage_count;
  logic        bist_finished;

  cls_update_sequencer u_update_sequencer (
    .clk           (update_clk),
    .rst_n         (core_rst_n),
    .stage_write   (stage_write),
    .stage_index   (stage_index),
    .stage_data    (stage_data),
    .commit_start  (commit_start),
    .root          (root),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_kind      (upd_kind),
    .upd_bank      (upd_bank),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .action_valid  (action_write_valid),
    .action_index  (action_write_index),
    .action_data   (action_write_data),
    .bist_mode     (bist_mode),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr[6:0]),
    .bist_pattern  (bist_pattern),
    .bist_select   (bist_staging_select),
    .bist_clear    (bist_clear),
    .bist_finished (bist_finished),
    .bist_fail     (bist_fail[36]),
    .busy          (commit_busy),
    .active        (commit_active),
    .locked        (commit_locked),
    .error         (commit_error),
    .root_valid    (root_valid),
    .gen           (gen),
    .stage_count   (stage_count)
  );

  // A commit waits until every engine has taken the last swap and no key of the old tree is left.
  logic commit_ready;

  assign commit_ready = engine_drained == 4'hF && engine_gen == {4{gen}} && old_count_zero
                     && !commit_active && !bist_busy;

  // BIST CONTROLLER
  logic tap_start;
  logic tap_accept;
  logic axi_bist_start;
  logic axi_bist_accept;
  logic bist_can_start;
  logic bist_done;
  logic bist_refused;
  logic bist_owner;
  logic bist_claim;

  // key_ready follows ingress_open one cycle later, so the start also waits for it to fall.
  assign bist_can_start = !ingress_open && key_ready == 4'h0 && engine_idle == 4'hF && ingress_empty == 4'hF
                       && action_idle && !commit_active;

  cls_bist_controller u_bist_controller (
    .clk            (bist_clk),
    .rst_n          (core_rst_n),
    .tap_start      (tap_start),
    .axi_start      (axi_bist_start),
    .can_start      (bist_can_start),
    .tap_accept     (tap_accept),
    .axi_accept     (axi_bist_accept),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .engine_select  (bist_engine_select),
    .action_select  (bist_action_select),
    .staging_select (bist_staging_select),
    .bist_clear     (bist_clear),
    .busy           (bist_busy),
    .done           (bist_done),
    .refused        (bist_refused),
    .owner          (bist_owner),
    .finished       (bist_finished)
  );

  assign bist_claim = bist_busy || tap_accept;

  // ENGINE BIST BUS
  // One register stage for each engine carries the commands across the spine.
  for (genvar i = 0; i < 4; i++) begin : g_bist_bus
    always_ff @(posedge bist_clk) begin
      if (!core_rst_n) begin
        engine_bist_mode[i] <= 1'b0;
        engine_bist_valid[i] <= 1'b0;
        engine_bist_clear[i] <= 1'b0;
      end else begin
        engine_bist_mode[i] <= bist_mode;
        engine_bist_valid[i] <= bist_valid;
        engine_bist_clear[i] <= bist_clear;
      end
    end

    always_ff @(posedge bist_clk) begin
      engine_bist_write[i] <= bist_write;
      engine_bist_addr[i] <= bist_addr;
      engine_bist_pattern[i] <= bist_pattern;
      engine_bist_select[i] <= bist_engine_select;
    end
  end

  // AXI4-LITE
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_error;
  logic [31:0] access_rdata;

  cls_axi_slave u_axi_slave (
    .clk          (clk_axi),
    .rst_n        (axi_rst_n),
    .core_rst_n   (core_axi_rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_strb  (access_strb),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  cls_register_file u_register_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .axi_edge      (axi_edge),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_strb   (access_strb),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .ingress_open  (ingress_open),
    .root          (root),
    .default_action (default_action),
    .commit_start  (commit_start),
    .stage_write   (stage_write),
    .stage_index   (stage_index),
    .stage_data    (stage_data),
    .bist_start    (axi_bist_start),
    .bist_accept   (axi_bist_accept),
    .commit_busy   (commit_busy),
    .commit_ready  (commit_ready),
    .commit_error  (commit_error),
    .commit_locked (commit_locked),
    .root_valid    (root_valid),
    .gen           (gen),
    .stage_count   (stage_count),
    .bist_claim    (bist_claim),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_refused  (bist_refused),
    .bist_owner    (bist_owner),
    .bist_fail     (bist_fail)
  );

  // TAP
  logic        tap_start_request;
  logic        tap_start_ack;
  logic        tap_status_request;
  logic [40:0] tap_status_hold;
  logic        tap_status_ack;

  cls_tap u_tap (
    .tck            (tck),
    .rst_n          (tap_rst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .start_request  (tap_start_request),
    .start_ack      (tap_start_ack),
    .status_request (tap_status_request),
    .status_hold    (tap_status_hold),
    .status_ack     (tap_status_ack)
  );

  cls_tap_bridge u_tap_bridge (
    .clk            (clk),
    .reset_open     (reset_open),
    .start_request  (tap_start_request),
    .start_ack      (tap_start_ack),
    .tap_start      (tap_start),
    .status         ({bist_owner, bist_refused, bist_done, bist_busy, bist_fail}),
    .status_request (tap_status_request),
    .status_hold    (tap_status_hold),
    .status_ack     (tap_status_ack)
  );

  // UNIT GROUP GATES
  // Every enable is made from registered state, and each stays up until its handshakes end.
  // The ingress gate opens once a key sits in an input register, in time for its spine stage.
  assign ingress_enable = reset_open || ingress_empty != 4'hF;
  assign action_enable = reset_open || match_valid != 4'h0 || !action_idle || action_write_valid || res_valid != 4'h0
                      || bist_busy;
  assign update_enable = reset_open || commit_active || access_valid || bist_busy;
  assign bist_enable = reset_open || bist_busy || tap_start || (access_valid && access_addr == 12'h018);

endmodule
