// Update sequencer: staging buffer, commit of staged writes to the engines and actions, root swap.
module cls_update_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // COMMANDS FROM THE REGISTER FILE
  input  logic         stage_write,
  input  logic [6:0]   stage_index,
  input  logic [63:0]  stage_data,
  input  logic         commit_start,
  input  logic [63:0]  root,

  // ENGINE UPDATE PORTS
  output logic [3:0]   upd_valid,
  input  logic [3:0]   upd_ready,
  output logic [1:0]   upd_kind,
  output logic [1:0]   upd_bank,
  output logic [7:0]   upd_row,
  output logic [127:0] upd_data,

  // ACTION WRITE
  output logic         action_valid,
  output logic [9:0]   action_index,
  output logic [63:0]  action_data,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [6:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_select,
  input  logic         bist_clear,
  input  logic         bist_finished,
  output logic         bist_fail,

  // STATUS
  output logic         busy,                     // commit in progress
  output logic         active,                   // commit in progress or swap settling
  output logic         locked,                   // staged words not yet all read
  output logic         error,
  output logic         root_valid,
  output logic         gen,
  output logic [7:0]   stage_count
);

  localparam logic [1:0] TARGET_NODE = 2'b00;
  localparam logic [1:0] TARGET_RULE = 2'b01;
  localparam logic [1:0] TARGET_ACTION = 2'b10;
  localparam logic [1:0] TARGET_RESERVED = 2'b11;

  localparam logic [1:0] KIND_NODE = 2'b00;
  localparam logic [1:0] KIND_RULE = 2'b01;
  localparam logic [1:0] KIND_SWAP = 2'b10;

  // Engines may still show the old drained flag for a few cycles after a swap.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [3:0] {
    IDLE,
    FETCH_HEADER,
    HEADER,
    FETCH_DATA,
    DATA,
    WAIT_ENGINES,
    WRITE_ACTION,
    SWAP,
    FINISH
  } state_t;

  state_t state;

  logic [7:0]  word_index;
  logic [7:0]  word_count;
  logic [13:0] header;                    // target, bank and index fields
  logic        second_word;
  logic [63:0] root_word;
  logic [2:0]  settle;

  // STAGING BUFFER
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        fetch;
  logic        release_buffer;

  assign fetch = (state == FETCH_HEADER || state == FETCH_DATA) && word_index != word_count;

  // The buffer takes staging writes again once the batch has been read or has ended in error.
  assign release_buffer = ((state == FETCH_HEADER || state == FETCH_DATA) && !fetch)
                       || (state == HEADER && ram_rdata[63:62] == TARGET_RESERVED);

  always_comb begin
    if (bist_mode) begin
      ram_ce = bist_valid && bist_select;
      ram_we = bist_write;
      ram_addr = bist_addr;
      ram_wdata = {64{bist_pattern}};
    end else begin
      ram_ce = stage_write || fetch;
      ram_we = stage_write;
      ram_addr = stage_write ? stage_index : word_index[6:0];
      ram_wdata = stage_data;
    end
  end

  cls_sram_128x64 u_staging (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // STAGE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 8'd0;
    end else if (bist_finished) begin
      stage_count <= 8'd0;
    end else if (release_buffer) begin
      stage_count <= 8'd0;
    end else if (stage_write && {1'b0, stage_index} >= stage_count) begin
      stage_count <= {1'b0, stage_index} + 8'd1;
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      locked <= 1'b0;
      error <= 1'b0;
      root_valid <= 1'b0;
      gen <= 1'b0;
      upd_valid <= '0;
      settle <= 3'd0;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (bist_finished) begin
        root_valid <= 1'b0;
      end
      if (release_buffer) begin
        locked <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (commit_start) begin
            word_index <= 8'd0;
            word_count <= stage_count;
            root_word <= root;
            locked <= 1'b1;
            error <= 1'b0;
            state <= FETCH_HEADER;
          end
        end

        FETCH_HEADER: begin
          if (fetch) begin
            word_index <= word_index + 8'd1;
            state <= HEADER;
          end else begin
            upd_valid <= 4'hF;
            upd_kind <= KIND_SWAP;
            upd_data <= {64'd0, root_word};
            state <= SWAP;
          end
        end

        HEADER: begin
          header <= ram_rdata[63:50];
          second_word <= 1'b0;
          if (ram_rdata[63:62] == TARGET_RESERVED) begin
            error <= 1'b1;
            state <= FINISH;
          end else begin
            state <= FETCH_DATA;
          end
        end

        // A batch that ends inside an entry is an error, like a reserved target.
        FETCH_DATA: begin
          if (fetch) begin
            word_index <= word_index + 8'd1;
            state <= DATA;
          end else begin
            error <= 1'b1;
            state <= FINISH;
          end
        end

        DATA: begin
          if (header[13:12] == TARGET_RULE && !second_word) begin
            upd_data[127:64] <= ram_rdata;
            second_word <= 1'b1;
            state <= FETCH_DATA;
          end else if (header[13:12] == TARGET_ACTION) begin
            action_index <= header[9:0];
            action_data <= ram_rdata;
            state <= WRITE_ACTION;
          end else begin
            upd_data[63:0] <= ram_rdata;
            upd_kind <= header[13:12] == TARGET_NODE ? KIND_NODE : KIND_RULE;
            upd_bank <= header[11:10];
            upd_row <= header[7:0];
            upd_valid <= 4'hF;
            state <= WAIT_ENGINES;
          end
        end

        WAIT_ENGINES: begin
          upd_valid <= upd_valid & ~upd_ready;
          if ((upd_valid & ~upd_ready) == 4'h0) begin
            state <= FETCH_HEADER;
          end
        end

        // The action table always takes a write in the cycle it is offered.
        WRITE_ACTION: begin
          state <= FETCH_HEADER;
        end

        // Engines always take a swap in the cycle it is offered, so all four change trees together.
        SWAP: begin
          upd_valid <= 4'h0;
          gen <= !gen;
          root_valid <= 1'b1;
          settle <= 3'(SETTLE_CYCLES);
          state <= IDLE;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign action_valid = state == WRITE_ACTION;
  assign busy = state != IDLE;
  assign active = busy || settle != 3'd0;

  // BIST COLLAR
  logic compare_valid;
  logic compare_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_pattern <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_valid <= bist_mode && bist_valid && bist_select && !bist_write;
      compare_pattern <= bist_pattern;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_valid && ram_rdata != {64{compare_pattern}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
