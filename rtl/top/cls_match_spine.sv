// Match path of one engine from its edge to the action crossbar.
module cls_match_spine #(
  parameter int STAGES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       match_valid,
  output logic       match_ready,
  input  logic       match_hit,
  input  logic [7:0] match_tag,
  input  logic [9:0] match_action,
  input  logic       match_gen,
  output logic       request_valid,
  input  logic       request_grant,
  output logic       request_hit,
  output logic [7:0] request_tag,
  output logic [9:0] request_action,
  output logic       request_gen,
  output logic       empty
);

  // STAGES
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] unload;
  logic [19:0]       entry [STAGES];

  assign match_ready = !valid[0];
  assign load[0] = match_valid && match_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    if (s == STAGES - 1) begin : g_last
      assign unload[s] = valid[s] && request_grant;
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

    if (s == 0) begin : g_edge
      always_ff @(posedge clk) begin
        if (load[s]) begin
          entry[s] <= {match_hit, match_tag, match_action, match_gen};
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

  // CROSSBAR REQUEST
  assign request_valid = valid[STAGES-1];
  assign request_hit = entry[STAGES-1][19];
  assign request_tag = entry[STAGES-1][18:11];
  assign request_action = entry[STAGES-1][10:1];
  assign request_gen = entry[STAGES-1][0];
  assign empty = valid == '0;

endmodule
