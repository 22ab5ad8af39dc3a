// West strip staging registers
module rop_top_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_allow,
  input  logic             scan_en,
  input  logic [7:0]       frag_valid,
  input  logic [319:0]     frag_data,
  input  logic [7:0][7:0]  taken,
  output logic [7:0]       frag_ready,
  output logic [7:0][7:0]  a_match,
  output logic [7:0][26:0] a_fragment,
  output logic             id_rule_event,
  output logic [7:0]       accepted,
  output logic             stall
);

  logic [7:0][29:0] port_lane;
  logic [7:0][26:0] port_fragment;
  logic [7:0][26:0] b_fragment;
  logic [7:0]       port_ok;
  logic [7:0]       port_broken;
  logic [7:0][7:0]  port_match;
  logic [7:0][7:0]  b_match;
  logic [7:0][7:0]  port_offer;
  logic             group_arrives;
  logic [7:0][7:0]  a_remaining;
  logic             a_drains;
  logic             b_occupied;
  logic             b_occupied_q;
  logic             b_occupied_next;
  logic             load_a;
  logic             load_b;
  logic             a_clk;
  logic             b_clk;
  logic             ready_q;
  logic [7:0][7:0]  a_match_q;
  logic [7:0]       b_valid_q;
  logic [7:0][26:0] a_lane_q;
  logic [7:0][29:0] b_lane_q;
  logic             id_rule_event_q;
  logic [7:0]       accepted_q;
  logic             stall_q;

  // Unpack lanes and check the ID rule
  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic [39:0] data;
    logic [2:0]  slice;

    assign data = frag_data[40*n +: 40];
    assign slice = {data[20], data[16:15]};
    assign port_lane[n] = {slice, data[9:3], data[14:10], data[24:21], data[19:17], data[32:25]};
    assign port_ok[n] = frag_valid[n] && data[2:0] == slice;
    assign port_broken[n] = frag_valid[n] && data[2:0] != slice;

    assign port_fragment[n] = port_lane[n][26:0];
    assign b_fragment[n] = b_lane_q[n][26:0];
    assign a_fragment[n] = a_lane_q[n];
  end

  // Keep A's lanes decoded by slice
  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar n = 0; n < 8; n++) begin : g_lane
      assign port_match[s][n] = port_ok[n] && port_lane[n][29:27] == 3'(s);
      assign b_match[s][n] = b_valid_q[n] && b_lane_q[n][29:27] == 3'(s);
    end
  end

  // Steer the incoming group to A or B
  assign group_arrives = ready_q && port_ok != 8'd0;
  assign a_remaining = a_match_q & ~taken;
  assign a_drains = a_remaining == 64'd0;
  assign b_occupied = b_occupied_q;
  assign load_a = a_drains && (b_occupied || group_arrives);
  assign load_b = group_arrives && !a_drains;
  assign b_occupied_next = b_occupied ? !a_drains : load_b;

  // Track the lanes still to leave A and B
  // The port lanes are masked with ready_q instead of steered by group_arrives,
  // so the wide next-state selects depend on registers only.
  for (genvar s = 0; s < 8; s++) begin : g_offer
    assign port_offer[s] = ready_q ? port_match[s] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_match_q <= '0;
      b_valid_q <= '0;
      b_occupied_q <= 1'b0;
    end else begin
      b_occupied_q <= b_occupied_next;
      if (!a_drains) begin
        a_match_q <= a_remaining;
      end else if (b_occupied) begin
        a_match_q <= b_match;
      end else begin
        a_match_q <= port_offer;
      end
      if (a_drains) begin
        b_valid_q <= '0;
      end else if (!b_occupied) begin
        b_valid_q <= ready_q ? port_ok : 8'd0;
      end
    end
  end

  // Compute frag_ready a cycle ahead
  always_ff @(posedge clk) begin
    ready_q <= ready_allow && !b_occupied_next;
  end

  assign frag_ready = {8{ready_q}};

  // Load group data through clock gates
  rop_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  rop_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_lane_q <= b_occupied ? b_fragment : port_fragment;
  end

  always_ff @(posedge b_clk) begin
    b_lane_q <= port_lane;
  end

  // Register port events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_rule_event_q <= 1'b0;
      accepted_q <= '0;
      stall_q <= 1'b0;
    end else begin
      id_rule_event_q <= ready_q && port_broken != 8'd0;
      accepted_q <= ready_q ? frag_valid : 8'd0;
      stall_q <= !ready_q && frag_valid != 8'd0;
    end
  end

  assign a_match = a_match_q;
  assign id_rule_event = id_rule_event_q;
  assign accepted = accepted_q;
  assign stall = stall_q;

endmodule
