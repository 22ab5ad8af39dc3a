// East strip release registers
module rop_top_release_edge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      rel_valid,
  input  logic [79:0]     rel_id,
  output logic [7:0][7:0] rls_valid,
  output logic [55:0]     rls_index,
  output logic            repeat_event
);

  logic [7:0][7:0] lane_slice;
  logic [7:0][7:0] lane_slice_q;
  logic [7:0][6:0] index_q;
  logic [7:0][7:0] same_id;
  logic [7:0]      repeated;
  logic            repeat_event_q;

  // Decode the slice of each lane
  for (genvar n = 0; n < 8; n++) begin : g_lane
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign lane_slice[n][s] = rel_valid[n] && rel_id[10*n +: 3] == 3'(s);
    end
  end

  // Capture at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_slice_q <= '0;
    end else begin
      lane_slice_q <= lane_slice;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      index_q[n] <= rel_id[10*n+3 +: 7];
    end
  end

  // Drop a lane that repeats the ID of a lower lane
  for (genvar n = 0; n < 8; n++) begin : g_repeat
    for (genvar m = 0; m < 8; m++) begin : g_lower
      if (m < n) begin : g_compare
        assign same_id[n][m] = (lane_slice_q[m] & lane_slice_q[n]) != 8'd0 && index_q[m] == index_q[n];
      end else begin : g_none
        assign same_id[n][m] = 1'b0;
      end
    end
    assign repeated[n] = same_id[n] != 8'd0;
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar n = 0; n < 8; n++) begin : g_lane
      assign rls_valid[s][n] = lane_slice_q[n][s] && !repeated[n];
    end
  end

  assign rls_index = index_q;

  // Flag repeats as release errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_event_q <= 1'b0;
    end else begin
      repeat_event_q <= repeated != 8'd0;
    end
  end

  assign repeat_event = repeat_event_q;

endmodule
