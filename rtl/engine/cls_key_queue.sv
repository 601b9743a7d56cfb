// Key queue of eight entries in flops between the key port and dispatch.
module cls_key_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [111:0] in_data,
  output logic         out_valid,
  input  logic         out_pop,
  output logic [111:0] out_data
);

  logic [7:0][111:0] entry_q;
  logic [2:0]        write_pointer_q;
  logic [2:0]        read_pointer_q;
  logic [3:0]        count_q;
  logic              push;
  logic              pop;

  assign in_ready = !count_q[3];
  assign out_valid = count_q != 4'd0;
  assign push = in_valid && !count_q[3];
  assign pop = out_pop && out_valid;
  assign out_data = entry_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        entry_q[write_pointer_q] <= in_data;
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

endmodule
