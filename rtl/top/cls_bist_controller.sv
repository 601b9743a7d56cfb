// March C- controller for every macro, started from the TAP or from AXI4-Lite.
module cls_bist_controller (
  input  logic       clk,
  input  logic       rst_n,

  // STARTS
  input  logic       tap_start,
  input  logic       axi_start,
  input  logic       can_start,                  // ingress closed, engines and actions empty, no commit
  output logic       tap_accept,
  output logic       axi_accept,

  // COMMAND BUS
  output logic       bist_mode,
  output logic       bist_valid,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_pattern,
  output logic [7:0] engine_select,
  output logic       action_select,
  output logic       staging_select,
  output logic       bist_clear,

  // STATUS
  output logic       busy,
  output logic       done,
  output logic       refused,
  output logic       owner,                      // 1: TAP
  output logic       finished
);

  // Compares in the engines end a few cycles after the last command, behind the bus registers.
  localparam int DRAIN_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SETTLE,
    RUN,
    DRAIN,
    TAIL,
    FINISH
  } state_t;

  state_t state;

  // STARTS
  // The TAP wins a start in the same cycle as one from AXI4-Lite.
  logic idle;
  logic refuse;

  assign idle = state == IDLE;
  assign tap_accept = tap_start && can_start && idle;
  assign axi_accept = axi_start && can_start && idle && !tap_start;
  assign refuse = (tap_start && !tap_accept) || (axi_start && !axi_accept);

  // MARCH C- SEQUENCE
  // Elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  logic [2:0] element;
  logic       step;                             // second operation of a two-operation element
  logic [7:0] count;
  logic       group;                            // 0: node and action banks, 1: rule banks and staging
  logic       single;
  logic       down;
  logic       op_write;
  logic       op_pattern;
  logic [7:0] op_addr;
  logic       last_op;

  assign single = element == 3'd0 || element == 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || (!single && step);
  assign op_pattern = (element == 3'd1 || element == 3'd3) ? step
                    : (element == 3'd2 || element == 3'd4) ? !step
                    : 1'b0;
  assign op_addr = down ? ~count : count;
  assign last_op = single || step;

  // CONTROL
  logic [4:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      refused <= 1'b0;
      owner <= 1'b0;
      wait_count <= 5'd0;
      element <= 3'd0;
      step <= 1'b0;
      count <= 8'd0;
      group <= 1'b0;
    end else begin
      if (refuse) begin
        refused <= 1'b1;
      end else if (tap_accept || axi_accept) begin
        refused <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (tap_accept || axi_accept) begin
            owner <= tap_accept;
            done <= 1'b0;
            element <= 3'd0;
            step <= 1'b0;
            count <= 8'd0;
            group <= 1'b0;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          wait_count <= 5'(SETTLE_CYCLES);
          state <= SETTLE;
        end

        SETTLE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (!last_op) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'hFF) begin
              if (element != 3'd5) begin
                element <= element + 3'd1;
              end else if (!group) begin
                element <= 3'd0;
                group <= 1'b1;
              end else begin
                wait_count <= 5'(DRAIN_CYCLES);
                state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            wait_count <= 5'(SETTLE_CYCLES);
            state <= TAIL;
          end
        end

        // Mode is already low here, so the collars are back on the functional path before busy falls.
        TAIL: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = !idle;
  assign finished = state == FINISH;

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_pattern <= 1'b0;
      engine_select <= 8'd0;
      action_select <= 1'b0;
      staging_select <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= state == CLEAR || state == SETTLE || state == RUN || state == DRAIN;
      bist_valid <= state == RUN;
      bist_write <= op_write;
      bist_addr <= op_addr;
      bist_pattern <= op_pattern;
      engine_select <= group ? 8'hF0 : 8'h0F;
      action_select <= !group;
      staging_select <= group && !op_addr[7];
      bist_clear <= state == CLEAR;
    end
  end

endmodule
