// Core reset sequencing
module rop_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] init_done,
  output logic       core_rst_n,
  output logic       ready_allow,
  output logic       init_done_all
);

  logic       rst_sync_n;
  logic [7:0] init_done_q;
  logic       core_rst_n_q;

  // Synchronize the reset pin
  rop_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Sample the slices' init_done
  // No reset here, because the stretch below must see the slices' own values.
  always_ff @(posedge clk) begin
    init_done_q <= init_done;
  end

  // Hold the core reset until every slice has dropped init_done
  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_sync_n && (core_rst_n_q || init_done_q == 8'd0);
  end

  assign core_rst_n = core_rst_n_q;
  assign init_done_all = &init_done_q;

  // Clear frag_ready one cycle ahead of the core reset
  assign ready_allow = rst_sync_n && core_rst_n_q && init_done_all;

endmodule
