// East strip wake registers
module rop_top_wake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      gnt_valid,
  input  logic [7:0][6:0] gnt_index,
  output logic [7:0]      wake_valid,
  output logic [79:0]     wake_id
);

  logic [7:0]      wake_valid_q;
  logic [7:0][6:0] wake_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid_q <= '0;
    end else begin
      wake_valid_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_index_q <= gnt_index;
  end

  // Rebuild the ID from index and lane
  for (genvar n = 0; n < 8; n++) begin : g_lane
    assign wake_id[10*n +: 10] = {wake_index_q[n], 3'(n)};
  end

  assign wake_valid = wake_valid_q;

endmodule
