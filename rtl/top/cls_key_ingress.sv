// Key path of one pipeline from its south pins to the engine's key port.
module cls_key_ingress #(
  parameter int STAGES = 2                 // input register plus spine stages
) (
  input  logic         clk,
  input  logic         rst_n,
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

  // STAGES
  // Each stage takes a key only when it is empty, which gives one key every two cycles.
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] unload;
  logic [111:0]      entry [STAGES];

  assign key_ready = !valid[0] && ingress_open && rst_n;
  assign load[0] = key_valid && key_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    if (s == STAGES - 1) begin : g_last
      assign unload[s] = valid[s] && engine_key_ready;
    end else begin : g_inner
      assign unload[s] = valid[s] && !valid[s+1];
      assign load[s+1] = unload[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else if (load[s]) begin
        valid[s] <= 1'b1;
      end else if (unload[s]) begin
        valid[s] <= 1'b0;
      end
    end

    if (s == 0) begin : g_input
      always_ff @(posedge clk) begin
        if (load[s]) begin
          entry[s] <= {key_data, key_tag};
        end
      end
    end else begin : g_spine
      always_ff @(posedge clk) begin
        if (load[s]) begin
          entry[s] <= entry[s-1];
        end
      end
    end
  end

  // ENGINE PORT
  assign engine_key_valid = valid[STAGES-1];
  assign engine_key_data = entry[STAGES-1][111:8];
  assign engine_key_tag = entry[STAGES-1][7:0];
  assign engine_key_taken = unload[STAGES-1];
  assign empty = valid == '0;

endmodule
