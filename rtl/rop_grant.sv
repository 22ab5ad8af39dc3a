// Grant decision and grant register
module rop_grant #(
  parameter int EW = 6
) (
  input  logic           clk,
  input  logic           rst_n,

  // Oldest eligible waiter
  input  logic           select_valid,
  input  logic [EW-1:0]  select_entry,
  input  logic [6:0]     select_index,
  input  logic [4:0]     select_tile,
  input  logic [6:0]     select_pixel,
  input  logic [7:0]     select_cov,

  // Fragment in I5
  input  logic           i5_valid,
  input  logic [EW-1:0]  i5_entry,
  input  logic [6:0]     i5_index,
  input  logic [4:0]     i5_tile,
  input  logic [6:0]     i5_pixel,
  input  logic [7:0]     i5_cov,
  input  logic [7:0]     i5_samples,
  input  logic           i5_clear,
  input  logic           i5_own,
  input  logic [3:0]     bank_room,
  output logic           i5_granted,

  // Grant register
  output logic           gnt_valid,
  output logic [6:0]     gnt_index,
  output logic [EW-1:0]  gnt_entry,
  output logic [4:0]     gnt_tile,
  output logic [6:0]     gnt_pixel,
  output logic [7:0]     gnt_cov,

  // Release table write
  output logic           table_write_enable,
  output logic [5:0]     table_write_address,
  output logic [63:0]    table_write_data,
  output logic [63:0]    table_write_mask,

  output logic           stat_waited
);

  logic [1:0]  i5_bank;
  logic [31:0] table_entry;

  rop_bank_hash u_hash (
    .tile  (i5_tile),
    .pixel (i5_pixel),
    .bank  (i5_bank)
  );

  // Grant the intake fragment only when no waiter is eligible
  assign i5_granted = i5_valid && !select_valid && i5_clear && i5_samples == 8'd0
                    && !i5_own && bank_room[i5_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      stat_waited <= 1'b0;
    end else begin
      gnt_valid <= select_valid || i5_granted;
      stat_waited <= i5_valid && !i5_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      gnt_index <= select_index;
      gnt_entry <= select_entry;
      gnt_tile <= select_tile;
      gnt_pixel <= select_pixel;
      gnt_cov <= select_cov;
    end else begin
      gnt_index <= i5_index;
      gnt_entry <= i5_entry;
      gnt_tile <= i5_tile;
      gnt_pixel <= i5_pixel;
      gnt_cov <= i5_cov;
    end
  end

  // Write the granted fragment's release-table entry, with bit 31 left for parity
  assign table_entry = {12'd0, gnt_cov, gnt_pixel, gnt_tile};
  assign table_write_enable = gnt_valid;
  assign table_write_address = gnt_index[6:1];
  assign table_write_data = {table_entry, table_entry};
  assign table_write_mask = gnt_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
