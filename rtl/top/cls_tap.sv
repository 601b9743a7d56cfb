// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST control and status registers.
module cls_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1C1A_5001
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST START TO CLK
  output logic        start_request,
  input  logic        start_ack,                 // from clk, not yet synchronized

  // BIST STATUS FROM CLK
  input  logic        status_request,            // from clk, not yet synchronized
  input  logic [40:0] status_hold,               // stable while status_request is high
  output logic        status_ack
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // CONTROLLER
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // UPDATE RESET
  // The instruction register and the start request update on the falling edge of tck, in Update-IR and
  // Update-DR. trst_n cannot meet recovery to that edge, so those flops take a copy of it that is released
  // at the next rising edge, while the controller is still in Test-Logic-Reset.
  logic update_rst_n;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      update_rst_n <= 1'b0;
    end else begin
      update_rst_n <= 1'b1;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'd0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge update_rst_n) begin
    if (!update_rst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // STATUS COPY
  // The copy is taken only while the synchronized request is high, when the held word is stable.
  logic        status_request_sync;
  logic [40:0] status;

  cls_sync u_status_sync (
    .clk (tck),
    .in  (status_request),
    .out (status_request_sync)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status <= '0;
    end else begin
      status_ack <= status_request_sync;
      if (status_request_sync && !status_ack) begin
        status <= status_hold;
      end
    end
  end

  // DATA REGISTERS
  // BIST_STATUS holds the fail bits in [36:0] and busy, done, refused and owner in [43:40].
  logic [47:0] dr_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {16'd0, IDCODE_VALUE};
        IR_BIST_STATUS: dr_shift <= {4'd0, status[40:37], 3'd0, status[36:0]};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {16'd0, tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {tdi, dr_shift[47:1]};
        default:        dr_shift <= {47'd0, tdi};
      endcase
    end
  end

  // BIST START
  // A start is dropped while the previous one is still in its handshake.
  logic start_ack_sync;

  cls_sync u_start_sync (
    .clk (tck),
    .in  (start_ack),
    .out (start_ack_sync)
  );

  always_ff @(negedge tck or negedge update_rst_n) begin
    if (!update_rst_n) begin
      start_request <= 1'b0;
    end else if (start_ack_sync) begin
      start_request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL && dr_shift[0]) begin
      start_request <= 1'b1;
    end
  end

  // TDO
  // Launched on the falling edge of tck from the register beside the pin, and low outside the shift states.
  // It has no asynchronous reset, because trst_n cannot meet recovery to the falling edge. trst_n holds
  // the controller in Test-Logic-Reset, so the first falling edge after it loads 0.
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
