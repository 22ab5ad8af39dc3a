// Status and counter crossing to hclk
module rop_top_status_sync (
  input  logic        clk,
  input  logic [2:0]  events,
  input  logic        init_done,
  input  logic [31:0] fragments,
  input  logic [31:0] waited,
  input  logic [31:0] stalls,
  input  logic        hclk,
  input  logic        hresetn,
  output logic [2:0]  status_set,
  output logic        status_init_done,
  output logic [31:0] fragments_snapshot,
  output logic [31:0] waited_snapshot,
  output logic [31:0] stalls_snapshot
);

  // Hold off captures after hresetn until a clk side that saw the same reset has
  // come back through the request synchronizer, so a stale request is never taken.
  localparam logic [2:0] HOLDOFF = 3'd6;

  logic        hresetn_clk;
  logic        ack_clk;
  logic        source_idle;
  logic        request_q;
  logic [2:0]  pending_q;
  logic [2:0]  held_events_q;
  logic        held_init_done_q;
  logic [31:0] held_fragments_q;
  logic [31:0] held_waited_q;
  logic [31:0] held_stalls_q;

  logic        request_hclk;
  logic        capture;
  logic        ack_q;
  logic [2:0]  holdoff_q;
  logic [2:0]  status_set_q;
  logic        init_done_q;
  logic [31:0] fragments_q;
  logic [31:0] waited_q;
  logic [31:0] stalls_q;

  // Synchronize the AHB reset and the acknowledge into clk
  rop_sync #(
    .WIDTH (1)
  ) u_hresetn_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (hresetn_clk)
  );

  rop_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (ack_q),
    .q   (ack_clk)
  );

  // Send a new snapshot whenever the last one was acknowledged
  assign source_idle = request_q == ack_clk;

  always_ff @(posedge clk) begin
    if (!hresetn_clk) begin
      request_q <= 1'b0;
      pending_q <= '0;
    end else if (source_idle) begin
      request_q <= !request_q;
      pending_q <= '0;
    end else begin
      pending_q <= pending_q | events;
    end
  end

  always_ff @(posedge clk) begin
    if (hresetn_clk && source_idle) begin
      held_events_q <= pending_q | events;
      held_init_done_q <= init_done;
      held_fragments_q <= fragments;
      held_waited_q <= waited;
      held_stalls_q <= stalls;
    end
  end

  // Synchronize the request into hclk
  rop_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (hclk),
    .d   (request_q),
    .q   (request_hclk)
  );

  // Capture the held snapshot and acknowledge
  assign capture = holdoff_q == HOLDOFF && request_hclk != ack_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      holdoff_q <= '0;
      ack_q <= 1'b0;
      status_set_q <= '0;
      init_done_q <= 1'b0;
      fragments_q <= '0;
      waited_q <= '0;
      stalls_q <= '0;
    end else begin
      if (holdoff_q != HOLDOFF) begin
        holdoff_q <= holdoff_q + 3'd1;
      end
      status_set_q <= capture ? held_events_q : 3'b000;
      if (capture) begin
        ack_q <= request_hclk;
        init_done_q <= held_init_done_q;
        fragments_q <= held_fragments_q;
        waited_q <= held_waited_q;
        stalls_q <= held_stalls_q;
      end
    end
  end

  assign status_set = status_set_q;
  assign status_init_done = init_done_q;
  assign fragments_snapshot = fragments_q;
  assign waited_snapshot = waited_q;
  assign stalls_snapshot = stalls_q;

endmodule
