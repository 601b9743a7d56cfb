// Register file on clk, which executes each AXI4-Lite access at a clk_axi edge.
module cls_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge,

  // ACCESS FROM THE AXI4-LITE SLAVE
  input  logic        access_valid,              // held for one clk_axi cycle
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // CONTROL
  output logic        ingress_open,
  output logic [63:0] root,
  output logic [63:0] default_action,            // applied to every miss
  output logic        commit_start,
  output logic        stage_write,
  output logic [6:0]  stage_index,
  output logic [63:0] stage_data,
  output logic        bist_start,
  input  logic        bist_accept,

  // STATUS
  input  logic        commit_busy,
  input  logic        commit_ready,
  input  logic        commit_error,
  input  logic        commit_locked,
  input  logic        root_valid,
  input  logic        gen,
  input  logic [7:0]  stage_count,
  input  logic        bist_claim,                // BIST running or accepted in this cycle
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        bist_owner,
  input  logic [36:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h434C_5331;

  // DECODE
  logic execute;
  logic write;
  logic strobe_bad;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_commit;
  logic is_root_lo;
  logic is_root_hi;
  logic is_default_lo;
  logic is_default_hi;
  logic is_bist_ctrl;
  logic is_fail_lo;
  logic is_fail_hi;
  logic is_stage;

  assign execute = access_valid && axi_edge && rst_n;
  assign write = execute && access_write;
  assign strobe_bad = access_strb != 4'hF;
  assign is_id = access_addr == 12'h000;
  assign is_ctrl = access_addr == 12'h004;
  assign is_status = access_addr == 12'h008;
  assign is_commit = access_addr == 12'h00C;
  assign is_root_lo = access_addr == 12'h010;
  assign is_root_hi = access_addr == 12'h014;
  assign is_default_lo = access_addr == 12'h024;
  assign is_default_hi = access_addr == 12'h028;
  assign is_bist_ctrl = access_addr == 12'h018;
  assign is_fail_lo = access_addr == 12'h01C;
  assign is_fail_hi = access_addr == 12'h020;
  assign is_stage = access_addr[11:10] == 2'b10 && access_addr[1:0] == 2'b00;

  // WRITES
  logic write_error;

  always_comb begin
    write_error = 1'b1;
    if (is_ctrl) begin
      write_error = strobe_bad || (access_wdata[0] && bist_claim);
    end else if (is_commit) begin
      write_error = strobe_bad || commit_busy || bist_claim || stage_count == 8'd0 || !commit_ready;
    end else if (is_root_lo || is_root_hi || is_default_lo || is_default_hi) begin
      write_error = strobe_bad;
    end else if (is_bist_ctrl) begin
      write_error = strobe_bad || (access_wdata[0] && !bist_accept);
    end else if (is_stage) begin
      write_error = strobe_bad || commit_locked || bist_claim;
    end
  end

  logic write_ok;
  logic [31:0] stage_low;
  logic [31:0] default_low;

  assign write_ok = write && !write_error;
  assign commit_start = write_ok && is_commit;
  assign stage_write = write_ok && is_stage && access_addr[2];
  assign stage_index = access_addr[9:3];
  assign stage_data = {access_wdata, stage_low};
  assign bist_start = write && is_bist_ctrl && !strobe_bad && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_open <= 1'b0;
      root <= 64'd0;
      stage_low <= 32'd0;
      default_low <= 32'd0;
      default_action <= 64'd0;
    end else if (write_ok) begin
      if (is_ctrl) begin
        ingress_open <= access_wdata[0];
      end
      if (is_root_lo) begin
        root[31:0] <= access_wdata;
      end
      if (is_root_hi) begin
        root[63:32] <= access_wdata;
      end
      if (is_stage && !access_addr[2]) begin
        stage_low <= access_wdata;
      end

      // The low half is held, so a result never sees half a new word.
      if (is_default_lo) begin
        default_low <= access_wdata;
      end
      if (is_default_hi) begin
        default_action <= {access_wdata, default_low};
      end
    end
  end

  // READS
  // A read of a write-only or unmapped address returns an error with zero data.
  logic [31:0] status;
  logic        read_error;
  logic [31:0] read_data;

  always_comb begin
    status = 32'd0;
    status[0] = commit_busy;
    status[1] = commit_ready;
    status[2] = commit_error;
    status[3] = root_valid;
    status[4] = gen;
    status[8] = bist_busy;
    status[9] = bist_done;
    status[10] = bist_fail != 37'd0;
    status[11] = bist_refused;
    status[12] = bist_owner;
    status[23:16] = stage_count;
  end

  always_comb begin
    read_error = 1'b0;
    read_data = 32'd0;
    if (is_id) begin
      read_data = ID_VALUE;
    end else if (is_ctrl) begin
      read_data = {31'd0, ingress_open};
    end else if (is_status) begin
      read_data = status;
    end else if (is_root_lo) begin
      read_data = root[31:0];
    end else if (is_root_hi) begin
      read_data = root[63:32];
    end else if (is_default_lo) begin
      read_data = default_low;
    end else if (is_default_hi) begin
      read_data = default_action[63:32];
    end else if (is_fail_lo) begin
      read_data = bist_fail[31:0];
    end else if (is_fail_hi) begin
      read_data = {27'd0, bist_fail[36:32]};
    end else begin
      read_error = 1'b1;
    end
  end

  // RESPONSE
  // The AXI4-Lite slave refuses accesses in a core reset itself, from its own copy of the reset on clk_axi.
  assign access_error = access_write ? write_error : read_error;
  assign access_rdata = access_write ? 32'd0 : read_data;

endmodule
