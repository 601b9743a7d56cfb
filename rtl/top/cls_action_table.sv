// Action table of four banks behind a 4x4 crossbar, with the old-generation match count.
module cls_action_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gen,                      // current generation

  // MATCHES FROM THE SPINE
  input  logic [3:0]   match_taken,              // handshake at the engine edge
  input  logic [3:0]   match_taken_gen,
  input  logic [3:0]   request_valid,
  output logic [3:0]   request_grant,
  input  logic [3:0]   request_hit,
  input  logic [31:0]  request_tag,              // engine i at [8*i +: 8]
  input  logic [39:0]  request_action,           // engine i at [10*i +: 10]
  input  logic [3:0]   request_gen,

  // ACTION READS TO EGRESS
  output logic [3:0]   read_valid,
  output logic [3:0]   read_hit,
  output logic [31:0]  read_tag,
  output logic [255:0] read_action,
  input  logic [63:0]  default_action,           // action of a miss

  // UPDATE WRITE
  input  logic         write_valid,
  input  logic [9:0]   write_index,
  input  logic [63:0]  write_data,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_select,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,

  output logic         old_count_zero,
  output logic         empty
);

  // BANK ARBITRATION
  // A staged action write takes its bank first. Engines that want the same bank are served in
  // rotation from the engine after the last winner.
  logic [7:0]  pointer;
  logic [3:0]  bank_write;
  logic [3:0]  bank_grant;
  logic [7:0]  bank_winner;
  logic [31:0] bank_read_addr;
  logic [3:0]  won;

  always_comb begin
    won = 4'd0;
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && write_index[1:0] == 2'(b);
      bank_grant[b] = 1'b0;
      bank_winner[2*b +: 2] = 2'd0;
      bank_read_addr[8*b +: 8] = 8'd0;
      for (int k = 3; k >= 0; k--) begin
        logic [1:0] engine;
        engine = pointer[2*b +: 2] + 2'(k);
        if (request_valid[engine] && request_hit[engine] && request_action[10*engine +: 2] == 2'(b)) begin
          bank_grant[b] = !bank_write[b] && !bist_mode;
          bank_winner[2*b +: 2] = engine;
          bank_read_addr[8*b +: 8] = request_action[10*engine + 2 +: 8];
        end
      end
      if (bank_grant[b]) begin
        won[bank_winner[2*b +: 2]] = 1'b1;
      end
    end
  end

  // A miss needs no bank and passes at once.
  assign request_grant = request_valid & (~request_hit | won) & {4{!bist_mode}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 8'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_grant[b]) begin
          pointer[2*b +: 2] <= bank_winner[2*b +: 2] + 2'd1;
        end
      end
    end
  end

  // BANKS
  logic [255:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    always_comb begin
      if (bist_mode) begin
        ce = bist_valid && bist_select;
        we = bist_write;
        addr = bist_addr;
        wdata = {64{bist_pattern}};
      end else begin
        ce = bank_write[b] || bank_grant[b];
        we = bank_write[b];
        addr = bank_write[b] ? write_index[9:2] : bank_read_addr[8*b +: 8];
        wdata = write_data;
      end
    end

    cls_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[64*b +: 64])
    );
  end

  // READ STAGE
  logic [7:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
    end else begin
      read_valid <= request_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (request_grant[i]) begin
        read_hit[i] <= request_hit[i];
        read_tag[8*i +: 8] <= request_tag[8*i +: 8];
        read_bank[2*i +: 2] <= request_action[10*i +: 2];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_action[64*i +: 64] = read_hit[i] ? bank_rdata[64*read_bank[2*i +: 2] +: 64] : default_action;
    end
  end

  // GENERATION COUNT
  // Matches are counted per generation from the engine edge to the action read, so a commit can
  // wait until no key of the old tree is left before it rewrites actions.
  logic [3:0] count [2];
  logic [3:0] arrive [2];
  logic [3:0] leave [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      arrive[g] = 4'd0;
      leave[g] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        arrive[g] = arrive[g] + 4'(match_taken[i] && match_taken_gen[i] == 1'(g));
        leave[g] = leave[g] + 4'(request_grant[i] && request_gen[i] == 1'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[0] <= 4'd0;
      count[1] <= 4'd0;
    end else begin
      count[0] <= count[0] + arrive[0] - leave[0];
      count[1] <= count[1] + arrive[1] - leave[1];
    end
  end

  assign old_count_zero = gen ? count[0] == 4'd0 : count[1] == 4'd0;
  assign empty = read_valid == 4'd0 && count[0] == 4'd0 && count[1] == 4'd0;

  // BIST COLLARS
  // Read data is compared in the cycle after the read.
  logic compare_valid;
  logic compare_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_pattern <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      compare_valid <= bist_mode && bist_valid && bist_select && !bist_write;
      compare_pattern <= bist_pattern;
      for (int b = 0; b < 4; b++) begin
        if (bist_clear) begin
          bist_fail[b] <= 1'b0;
        end else if (compare_valid && bank_rdata[64*b +: 64] != {64{compare_pattern}}) begin
          bist_fail[b] <= 1'b1;
        end
      end
    end
  end

endmodule
