// Activity counters
module rop_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  control,
  input  logic [7:0]  accepted,
  input  logic [7:0]  waited,
  input  logic        stall,
  output logic [31:0] fragments,
  output logic [31:0] waited_count,
  output logic [31:0] stalls
);

  logic [1:0]  control_sync;
  logic        count_enable;
  logic        count_clear;
  logic [3:0]  accepted_sum;
  logic [3:0]  fragments_increment;
  logic [7:0]  waited_q;
  logic [3:0]  waited_sum;
  logic [3:0]  waited_increment;
  logic        fragments_enable;
  logic        waited_enable;
  logic        stalls_enable;
  logic        fragments_clk;
  logic        waited_clk;
  logic        stalls_clk;
  logic [31:0] fragments_q;
  logic [31:0] waited_count_q;
  logic [31:0] stalls_q;

  // Bring CTRL over from hclk
  rop_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk (clk),
    .d   (control),
    .q   (control_sync)
  );

  assign count_enable = control_sync[0];
  assign count_clear = control_sync[1];

  // Sum accepted lanes and the slices' wait pulses
  always_comb begin
    accepted_sum = '0;
    waited_sum = '0;
    for (int n = 0; n < 8; n++) begin
      accepted_sum = accepted_sum + 4'(accepted[n]);
      waited_sum = waited_sum + 4'(waited_q[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragments_increment <= '0;
      waited_q <= '0;
      waited_increment <= '0;
    end else begin
      fragments_increment <= accepted_sum;
      waited_q <= waited;
      waited_increment <= waited_sum;
    end
  end

  // Clock each counter only when it changes
  assign fragments_enable = !rst_n || count_clear || (count_enable && fragments_increment != 4'd0);
  assign waited_enable = !rst_n || count_clear || (count_enable && waited_increment != 4'd0);
  assign stalls_enable = !rst_n || count_clear || (count_enable && stall);

  rop_clock_gate u_gate_fragments (
    .clk         (clk),
    .enable      (fragments_enable),
    .test_enable (scan_en),
    .gated_clk   (fragments_clk)
  );

  rop_clock_gate u_gate_waited (
    .clk         (clk),
    .enable      (waited_enable),
    .test_enable (scan_en),
    .gated_clk   (waited_clk)
  );

  rop_clock_gate u_gate_stalls (
    .clk         (clk),
    .enable      (stalls_enable),
    .test_enable (scan_en),
    .gated_clk   (stalls_clk)
  );

  // Count, or hold at zero while cleared
  always_ff @(posedge fragments_clk) begin
    if (!rst_n || count_clear) begin
      fragments_q <= '0;
    end else begin
      fragments_q <= fragments_q + 32'(fragments_increment);
    end
  end

  always_ff @(posedge waited_clk) begin
    if (!rst_n || count_clear) begin
      waited_count_q <= '0;
    end else begin
      waited_count_q <= waited_count_q + 32'(waited_increment);
    end
  end

  always_ff @(posedge stalls_clk) begin
    if (!rst_n || count_clear) begin
      stalls_q <= '0;
    end else begin
      stalls_q <= stalls_q + 32'(stall);
    end
  end

  assign fragments = fragments_q;
  assign waited_count = waited_count_q;
  assign stalls = stalls_q;

endmodule
