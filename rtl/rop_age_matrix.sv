// Wait-queue age matrix and oldest select
module rop_age_matrix #(
  parameter int DEPTH = 40
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] allocate,
  input  logic [DEPTH-1:0] request,
  output logic [DEPTH-1:0] grant
);

  logic [DEPTH-1:0][DEPTH-1:0] older;

  // Keep one flop per pair, set when i is older than j
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_pair
        logic i_older;

        // The entry being allocated becomes the youngest
        always_ff @(posedge clk) begin
          if (allocate[i]) begin
            i_older <= 1'b0;
          end else if (allocate[j]) begin
            i_older <= 1'b1;
          end
        end

        assign older[i][j] = i_older;
        assign older[j][i] = !i_older;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Grant a request when no older entry requests
  for (genvar e = 0; e < DEPTH; e++) begin : g_grant
    logic [DEPTH-1:0] blocked_by;

    for (genvar j = 0; j < DEPTH; j++) begin : g_blocker
      assign blocked_by[j] = request[j] && older[j][e];
    end

    assign grant[e] = request[e] && !(|blocked_by);
  end

endmodule
