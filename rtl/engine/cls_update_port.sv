// Update port: one pending node or rule write, the root register and the generation bit.
module cls_update_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [1:0]   upd_kind,
  input  logic [1:0]   upd_bank,
  input  logic [7:0]   upd_row,
  input  logic [127:0] upd_data,
  input  logic         bist_active,
  input  logic         write_done,
  output logic         write_pending,
  output logic         write_rule,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  output logic         write_aged,
  output logic [63:0]  root_word,
  output logic         root_valid,
  output logic         generation,
  output logic         swap_wait
);

  localparam logic [1:0] KIND_SWAP = 2'b10;

  logic         ready_q;
  logic         pending_q;
  logic         pending_d;
  logic         rule_q;
  logic [1:0]   bank_q;
  logic [7:0]   row_q;
  logic [127:0] data_q;
  logic [4:0]   age_q;
  logic [63:0]  root_q;
  logic         root_valid_q;
  logic         generation_q;
  logic         swap_wait_q;
  logic         accept;
  logic         swap;

  // HANDSHAKE
  // Ready is a register because the port budget leaves no time for a path from upd_kind.
  // A swap is taken in any cycle it is presented, whatever ready shows.
  assign accept = upd_valid && ready_q && !upd_kind[1];
  assign swap = upd_valid && upd_kind == KIND_SWAP;
  assign pending_d = accept || (pending_q && !write_done);

  // WRITE BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pending_q <= 1'b0;
      rule_q <= 1'b0;
      bank_q <= '0;
      row_q <= '0;
      data_q <= '0;
      age_q <= '0;
    end else begin
      ready_q <= !pending_d;
      pending_q <= pending_d;
      if (accept) begin
        rule_q <= upd_kind[0];
        bank_q <= upd_bank;
        row_q <= upd_row;
        data_q <= upd_data;
        age_q <= '0;
      end else if (pending_q && !age_q[4]) begin
        age_q <= age_q + 5'd1;
      end
    end
  end

  // ROOT SWAP
  // Keys wait in the queue while a write taken before the swap is still pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_q <= '0;
      root_valid_q <= 1'b0;
      generation_q <= 1'b0;
      swap_wait_q <= 1'b0;
    end else begin
      if (swap) begin
        root_q <= upd_data[63:0];
        generation_q <= !generation_q;
      end
      if (bist_active) begin
        root_valid_q <= 1'b0;
      end else if (swap) begin
        root_valid_q <= 1'b1;
      end
      swap_wait_q <= (swap_wait_q || (swap && pending_q)) && !write_done;
    end
  end

  assign upd_ready = ready_q;
  assign write_pending = pending_q;
  assign write_rule = rule_q;
  assign write_bank = bank_q;
  assign write_row = row_q;
  assign write_data = data_q;
  assign write_aged = age_q[4];
  assign root_word = root_q;
  assign root_valid = root_valid_q;
  assign generation = generation_q;
  assign swap_wait = swap_wait_q;

endmodule
