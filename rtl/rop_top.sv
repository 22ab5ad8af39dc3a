// Interlock top level
module rop_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [7:0]   frag_valid,
  input  logic [319:0] frag_data,
  output logic [7:0]   frag_ready,
  input  logic [7:0]   rel_valid,
  input  logic [79:0]  rel_id,
  output logic [7:0]   wake_valid,
  output logic [79:0]  wake_id,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // Must equal the default WQ_DEPTH of rop_slice, which is instantiated without override.
  localparam int WQ_DEPTH = 32;

  logic              core_rst_n;
  logic              ready_allow;
  logic              init_done_all;

  logic [7:0][7:0]   a_match;
  logic [7:0][26:0]  a_fragment;
  logic [7:0][7:0]   lane_taken;
  logic              id_rule_event;
  logic [7:0]        accepted;
  logic              stall;

  logic [7:0]        queue_valid;
  logic [7:0][26:0]  queue_fragment;
  logic [7:0]        credit_ready;
  logic [7:0]        dispatch_valid;
  logic [7:0][26:0]  dispatch_fragment;

  logic [7:0][7:0]   rls_valid;
  logic [55:0]       rls_index;
  logic              repeat_event;

  logic [7:0]        gnt_valid;
  logic [7:0][6:0]   gnt_index;
  logic [7:0]        err_release;
  logic [7:0]        err_parity;
  logic [7:0]        stat_init_done;
  logic [7:0]        stat_waited;
  logic [7:0][3:0]   slice_scan_out;

  logic [2:0]        status_events;
  logic [31:0]       fragments_count;
  logic [31:0]       waited_count;
  logic [31:0]       stalls_count;
  logic [2:0]        status_set;
  logic              status_init_done;
  logic [31:0]       fragments_snapshot;
  logic [31:0]       waited_snapshot;
  logic [31:0]       stalls_snapshot;
  logic [1:0]        control;

  // Core reset sequencing
  rop_reset_control u_reset_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (stat_init_done),
    .core_rst_n    (core_rst_n),
    .ready_allow   (ready_allow),
    .init_done_all (init_done_all)
  );

  // West strip staging
  rop_top_staging u_staging (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ready_allow   (ready_allow),
    .scan_en       (scan_en),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .taken         (lane_taken),
    .frag_ready    (frag_ready),
    .a_match       (a_match),
    .a_fragment    (a_fragment),
    .id_rule_event (id_rule_event),
    .accepted      (accepted),
    .stall         (stall)
  );

  // Intake queues and dispatch registers
  for (genvar s = 0; s < 8; s++) begin : g_intake
    rop_top_intake_queue u_queue (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .lane_match    (a_match[s]),
      .lane_fragment (a_fragment),
      .credit_ready  (credit_ready[s]),
      .taken         (lane_taken[s]),
      .out_valid     (queue_valid[s]),
      .out_fragment  (queue_fragment[s])
    );

    rop_top_dispatch #(
      .CREDITS (WQ_DEPTH)
    ) u_dispatch (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .fragment_valid (queue_valid[s]),
      .fragment       (queue_fragment[s]),
      .credit_return  (wake_valid[s]),
      .credit_ready   (credit_ready[s]),
      .in_valid       (dispatch_valid[s]),
      .in_fragment    (dispatch_fragment[s])
    );
  end

  // East strip release registers
  rop_top_release_edge u_release_edge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rel_valid    (rel_valid),
    .rel_id       (rel_id),
    .rls_valid    (rls_valid),
    .rls_index    (rls_index),
    .repeat_event (repeat_event)
  );

  // Slices
  for (genvar n = 0; n < 8; n++) begin : g_slice
    rop_slice u_slice (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .in_valid       (dispatch_valid[n]),
      .in_tile        (dispatch_fragment[n][19:15]),
      .in_pixel       (dispatch_fragment[n][14:8]),
      .in_cov         (dispatch_fragment[n][7:0]),
      .in_index       (dispatch_fragment[n][26:20]),
      .rls_valid      (rls_valid[n]),
      .rls_index      (rls_index),
      .gnt_valid      (gnt_valid[n]),
      .gnt_index      (gnt_index[n]),
      .err_release    (err_release[n]),
      .err_parity     (err_parity[n]),
      .stat_init_done (stat_init_done[n]),
      .stat_waited    (stat_waited[n]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*n +: 4]),
      .scan_out       (slice_scan_out[n])
    );
  end

  // East strip wake registers
  rop_top_wake u_wake (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .gnt_valid  (gnt_valid),
    .gnt_index  (gnt_index),
    .wake_valid (wake_valid),
    .wake_id    (wake_id)
  );

  // Activity counters
  rop_top_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .control      (control),
    .accepted     (accepted),
    .waited       (stat_waited),
    .stall        (stall),
    .fragments    (fragments_count),
    .waited_count (waited_count),
    .stalls       (stalls_count)
  );

  // Status and counters to hclk
  assign status_events[0] = id_rule_event;
  assign status_events[1] = repeat_event || (|err_release);
  assign status_events[2] = |err_parity;

  rop_top_status_sync u_status_sync (
    .clk                (clk),
    .events             (status_events),
    .init_done          (init_done_all),
    .fragments          (fragments_count),
    .waited             (waited_count),
    .stalls             (stalls_count),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .status_set         (status_set),
    .status_init_done   (status_init_done),
    .fragments_snapshot (fragments_snapshot),
    .waited_snapshot    (waited_snapshot),
    .stalls_snapshot    (stalls_snapshot)
  );

  // AHB-Lite register block
  rop_ahb_regs u_ahb_regs (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .status_set (status_set),
    .init_done  (status_init_done),
    .fragments  (fragments_snapshot),
    .waited     (waited_snapshot),
    .stalls     (stalls_snapshot),
    .control    (control)
  );

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Scan chains are stitched in the flow
  assign scan_out[31:0] = slice_scan_out;
  assign scan_out[34:32] = 3'b000;

endmodule
