// Key path of one pipeline from its south pins to the engine's key port.
module cls_key_ingress #(
  parameter int STAGES = 2                 // input register plus spine stages
) (
  input  logic         clk,                // free-running, for the input register at the pins
  input  logic         spine_clk,          // gated, for the spine stages
  input  logic         rst_n,              // core reset synchronizer output, asynchronous assertion
  input  logic         ingress_open,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [103:0] key_data,
  input  logic [7:0]   key_tag,
  output logic         engine_key_valid,
  input  logic         engine_key_ready,
  output logic [103:0] engine_key_data,
  output logic [7:0]   engine_key_tag,
  output logic         engine_key_taken,
  output logic         empty
);

  // STAGE CONTROL
  // Each stage takes a key only when it is empty, which gives one key every two cycles.
  logic              input_valid;
  logic [111:0]      input_entry;
  logic [STAGES-2:0] spine_valid;
  logic [111:0]      spine_entry [STAGES-1];
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] unload;

  assign valid = {spine_valid, input_valid};
  assign load[0] = key_valid && key_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_control
    if (s == STAGES - 1) begin : g_last
      assign unload[s] = valid[s] && engine_key_ready;
    end else begin : g_inner
      assign unload[s] = valid[s] && !valid[s+1];
      assign load[s+1] = unload[s];
    end
  end

  // INPUT REGISTER
  // The input register runs on the free-running clock, so key_valid from the pins reaches no gate
  // enable. key_ready comes from a register that equals !input_valid once ingress is open, gated by the
  // reset so that it falls as soon as rst_n asserts rather than at the next edge.
  logic input_next;
  logic accept;

  assign input_next = load[0] || (input_valid && !unload[0]);
  assign key_ready = accept && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      accept <= 1'b0;
    end else begin
      input_valid <= input_next;
      accept <= ingress_open && !input_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      input_entry <= {key_data, key_tag};
    end
  end

  // SPINE STAGES
  for (genvar s = 1; s < STAGES; s++) begin : g_spine
    always_ff @(posedge spine_clk) begin
      if (!rst_n) begin
        spine_valid[s-1] <= 1'b0;
      end else if (load[s]) begin
        spine_valid[s-1] <= 1'b1;
      end else if (unload[s]) begin
        spine_valid[s-1] <= 1'b0;
      end
    end

    if (s == 1) begin : g_first
      always_ff @(posedge spine_clk) begin
        if (load[s]) begin
          spine_entry[s-1] <= input_entry;
        end
      end
    end else begin : g_next
      always_ff @(posedge spine_clk) begin
        if (load[s]) begin
          spine_entry[s-1] <= spine_entry[s-2];
        end
      end
    end
  end

  // ENGINE PORT
  assign engine_key_valid = valid[STAGES-1];
  assign engine_key_data = spine_entry[STAGES-2][111:8];
  assign engine_key_tag = spine_entry[STAGES-2][7:0];
  assign engine_key_taken = unload[STAGES-1];
  assign empty = valid == '0;

endmodule
