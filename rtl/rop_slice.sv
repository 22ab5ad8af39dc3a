// Interlock slice
module rop_slice #(
  parameter int WQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [4:0]  in_tile,
  input  logic [6:0]  in_pixel,
  input  logic [7:0]  in_cov,
  input  logic [6:0]  in_index,

  input  logic [7:0]  rls_valid,
  input  logic [55:0] rls_index,

  output logic        gnt_valid,
  output logic [6:0]  gnt_index,

  output logic        err_release,
  output logic        err_parity,
  output logic        stat_init_done,
  output logic        stat_waited,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int EW = $clog2(WQ_DEPTH);

  logic                 reset_n;

  logic                 i3_valid;
  logic [4:0]           i3_tile;
  logic [6:0]           i3_pixel;
  logic [7:0]           i3_cov;
  logic [6:0]           i3_index;
  logic [EW-1:0]        i3_entry;
  logic [7:0]           snapshot_set;
  logic [7:0]           snapshot_clear;
  logic [7:0]           read_byte;
  logic                 i5_valid;
  logic [EW-1:0]        i5_entry;
  logic [4:0]           i5_tile;
  logic [6:0]           i5_pixel;
  logic [7:0]           i5_cov;
  logic [6:0]           i5_index;
  logic [7:0]           i5_samples;
  logic                 i5_clear;
  logic                 i5_own;
  logic                 i5_granted;
  logic                 select_valid;
  logic [EW-1:0]        select_entry;
  logic [6:0]           select_index;
  logic [4:0]           select_tile;
  logic [6:0]           select_pixel;
  logic [7:0]           select_cov;
  logic [EW-1:0]        gnt_entry;
  logic [4:0]           gnt_tile;
  logic [6:0]           gnt_pixel;
  logic [7:0]           gnt_cov;
  logic [1:0]           clear_valid;
  logic [1:0][4:0]      clear_tile;
  logic [1:0][6:0]      clear_pixel;
  logic [1:0][7:0]      clear_cov;
  logic                 clear_ready;
  logic                 retire_valid;
  logic [5:0]           retire_word;
  logic [1:0]           retire_mask;
  logic [3:0]           bank_room;
  logic                 table_read_enable;
  logic [5:0]           table_read_address;
  logic [63:0]          table_read_data;
  logic                 table_write_enable;
  logic [5:0]           table_write_address;
  logic [63:0]          table_write_data;
  logic [63:0]          table_write_mask;
  logic [3:0]           bank_read_enable;
  logic [6:0]           bank_read_address;
  logic [3:0][63:0]     bank_read_data;
  logic [3:0]           bank_write_enable;
  logic [3:0][6:0]      bank_write_address;
  logic [3:0][63:0]     bank_write_data;
  logic [3:0][63:0]     bank_write_mask;

  // Register the reset at the edge, because it fans out to every control flop
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Intake pipeline
  rop_intake #(
    .EW (EW)
  ) u_intake (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (in_valid),
    .in_tile        (in_tile),
    .in_pixel       (in_pixel),
    .in_cov         (in_cov),
    .in_index       (in_index),
    .i3_valid       (i3_valid),
    .i3_tile        (i3_tile),
    .i3_pixel       (i3_pixel),
    .i3_cov         (i3_cov),
    .i3_index       (i3_index),
    .i3_entry       (i3_entry),
    .snapshot_set   (snapshot_set),
    .snapshot_clear (snapshot_clear),
    .set_valid      (gnt_valid),
    .set_tile       (gnt_tile),
    .set_pixel      (gnt_pixel),
    .set_cov        (gnt_cov),
    .clear_valid    (clear_valid),
    .clear_tile     (clear_tile),
    .clear_pixel    (clear_pixel),
    .clear_cov      (clear_cov),
    .read_byte      (read_byte),
    .i5_valid       (i5_valid),
    .i5_entry       (i5_entry),
    .i5_tile        (i5_tile),
    .i5_pixel       (i5_pixel),
    .i5_cov         (i5_cov),
    .i5_index       (i5_index),
    .i5_samples     (i5_samples)
  );

  // Wait queue
  rop_wait_queue #(
    .DEPTH (WQ_DEPTH)
  ) u_wait_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .alloc_valid    (i3_valid),
    .alloc_tile     (i3_tile),
    .alloc_pixel    (i3_pixel),
    .alloc_cov      (i3_cov),
    .alloc_index    (i3_index),
    .alloc_entry    (i3_entry),
    .grant_valid    (gnt_valid),
    .grant_entry    (gnt_entry),
    .grant_tile     (gnt_tile),
    .grant_pixel    (gnt_pixel),
    .grant_cov      (gnt_cov),
    .clear_valid    (clear_valid),
    .clear_tile     (clear_tile),
    .clear_pixel    (clear_pixel),
    .clear_cov      (clear_cov),
    .retire_valid   (retire_valid),
    .retire_word    (retire_word),
    .retire_mask    (retire_mask),
    .decide_valid   (i5_valid),
    .decide_entry   (i5_entry),
    .decide_samples (i5_samples),
    .decide_own     (i5_own),
    .decide_granted (i5_granted),
    .decide_clear   (i5_clear),
    .bank_room      (bank_room),
    .select_valid   (select_valid),
    .select_entry   (select_entry),
    .select_index   (select_index),
    .select_tile    (select_tile),
    .select_pixel   (select_pixel),
    .select_cov     (select_cov)
  );

  // Grant decision and grant register
  rop_grant #(
    .EW (EW)
  ) u_grant (
    .clk                 (clk),
    .rst_n               (reset_n),
    .select_valid        (select_valid),
    .select_entry        (select_entry),
    .select_index        (select_index),
    .select_tile         (select_tile),
    .select_pixel        (select_pixel),
    .select_cov          (select_cov),
    .i5_valid            (i5_valid),
    .i5_entry            (i5_entry),
    .i5_index            (i5_index),
    .i5_tile             (i5_tile),
    .i5_pixel            (i5_pixel),
    .i5_cov              (i5_cov),
    .i5_samples          (i5_samples),
    .i5_clear            (i5_clear),
    .i5_own              (i5_own),
    .bank_room           (bank_room),
    .i5_granted          (i5_granted),
    .gnt_valid           (gnt_valid),
    .gnt_index           (gnt_index),
    .gnt_entry           (gnt_entry),
    .gnt_tile            (gnt_tile),
    .gnt_pixel           (gnt_pixel),
    .gnt_cov             (gnt_cov),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .stat_waited         (stat_waited)
  );

  // Release queue and release pipeline
  rop_release_queue u_release_queue (
    .clk                (clk),
    .rst_n              (reset_n),
    .rls_valid          (rls_valid),
    .rls_index          (rls_index),
    .grant_valid        (gnt_valid),
    .grant_index        (gnt_index),
    .grant_entry        ({gnt_cov, gnt_pixel, gnt_tile}),
    .clear_ready        (clear_ready),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .clear_valid        (clear_valid),
    .clear_tile         (clear_tile),
    .clear_pixel        (clear_pixel),
    .clear_cov          (clear_cov),
    .retire_valid       (retire_valid),
    .retire_word        (retire_word),
    .retire_mask        (retire_mask),
    .query_index        (i5_index),
    .query_pending      (i5_own),
    .err_release        (err_release)
  );

  // Scoreboard read path, write queues and clear
  rop_scoreboard u_scoreboard (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .read_valid         (i3_valid),
    .read_tile          (i3_tile),
    .read_pixel         (i3_pixel),
    .snapshot_set       (snapshot_set),
    .snapshot_clear     (snapshot_clear),
    .read_byte          (read_byte),
    .clear_valid        (clear_valid),
    .clear_tile         (clear_tile),
    .clear_pixel        (clear_pixel),
    .clear_cov          (clear_cov),
    .clear_ready        (clear_ready),
    .set_valid          (gnt_valid),
    .set_tile           (gnt_tile),
    .set_pixel          (gnt_pixel),
    .set_cov            (gnt_cov),
    .bank_room          (bank_room),
    .init_done          (stat_init_done),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask)
  );

  // Scoreboard banks
  rop_sram_128x64 u_scoreboard_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .write_mask    (bank_write_mask[0])
  );

  rop_sram_128x64 u_scoreboard_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .write_mask    (bank_write_mask[1])
  );

  rop_sram_128x64 u_scoreboard_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .write_mask    (bank_write_mask[2])
  );

  rop_sram_128x64 u_scoreboard_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .write_mask    (bank_write_mask[3])
  );

  // Release table
  rop_sram_64x64 u_release_table (
    .clk           (clk),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask)
  );

  // Parity is added by a later change; chains are stitched in the flow
  assign err_parity = 1'b0;
  assign scan_out = 4'd0;

endmodule
