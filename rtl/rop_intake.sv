// Intake pipeline and scoreboard bypass
module rop_intake #(
  parameter int EW = 6
) (
  input  logic           clk,
  input  logic           rst_n,

  // Fragment from the spine
  input  logic           in_valid,
  input  logic [4:0]     in_tile,
  input  logic [6:0]     in_pixel,
  input  logic [7:0]     in_cov,
  input  logic [6:0]     in_index,

  // I3: read, compare and entry
  output logic           i3_valid,
  output logic [4:0]     i3_tile,
  output logic [6:0]     i3_pixel,
  output logic [7:0]     i3_cov,
  output logic [6:0]     i3_index,
  input  logic [EW-1:0]  i3_entry,
  input  logic [7:0]     snapshot_set,
  input  logic [7:0]     snapshot_clear,

  // Scoreboard writes issued in this cycle
  input  logic           set_valid,
  input  logic [4:0]     set_tile,
  input  logic [6:0]     set_pixel,
  input  logic [7:0]     set_cov,
  input  logic [1:0]     clear_valid,
  input  logic [1:0][4:0] clear_tile,
  input  logic [1:0][6:0] clear_pixel,
  input  logic [1:0][7:0] clear_cov,

  // I5: read data and decision inputs
  input  logic [7:0]     read_byte,
  output logic           i5_valid,
  output logic [EW-1:0]  i5_entry,
  output logic [4:0]     i5_tile,
  output logic [6:0]     i5_pixel,
  output logic [7:0]     i5_cov,
  output logic [6:0]     i5_index,
  output logic [7:0]     i5_samples
);

  logic           i4_valid;
  logic [EW-1:0]  i4_entry;
  logic [4:0]     i4_tile;
  logic [6:0]     i4_pixel;
  logic [7:0]     i4_cov;
  logic [6:0]     i4_index;
  logic [7:0]     i4_set;
  logic [7:0]     i4_clear;
  logic [7:0]     i5_set;
  logic [7:0]     i5_clear;
  logic [7:0]     i3_set_next;
  logic [7:0]     i3_clear_next;
  logic [7:0]     i4_set_next;
  logic [7:0]     i4_clear_next;

  // Capture the intake register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
    end else begin
      i3_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    i3_tile <= in_tile;
    i3_pixel <= in_pixel;
    i3_cov <= in_cov;
    i3_index <= in_index;
  end

  // Track writes that the read in I3 cannot see, grant sets before release clears
  always_comb begin
    i3_set_next = snapshot_set;
    i3_clear_next = snapshot_clear;
    if (set_valid && set_tile == i3_tile && set_pixel == i3_pixel) begin
      i3_set_next = i3_set_next | set_cov;
    end
    for (int k = 0; k < 2; k++) begin
      if (clear_valid[k] && clear_tile[k] == i3_tile && clear_pixel[k] == i3_pixel) begin
        i3_set_next = i3_set_next & ~clear_cov[k];
        i3_clear_next = i3_clear_next | clear_cov[k];
      end
    end
  end

  always_comb begin
    i4_set_next = i4_set;
    i4_clear_next = i4_clear;
    if (set_valid && set_tile == i4_tile && set_pixel == i4_pixel) begin
      i4_set_next = i4_set_next | set_cov;
    end
    for (int k = 0; k < 2; k++) begin
      if (clear_valid[k] && clear_tile[k] == i4_tile && clear_pixel[k] == i4_pixel) begin
        i4_set_next = i4_set_next & ~clear_cov[k];
        i4_clear_next = i4_clear_next | clear_cov[k];
      end
    end
  end

  // Advance the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i4_valid <= 1'b0;
      i5_valid <= 1'b0;
    end else begin
      i4_valid <= i3_valid;
      i5_valid <= i4_valid;
    end
  end

  always_ff @(posedge clk) begin
    i4_entry <= i3_entry;
    i4_tile <= i3_tile;
    i4_pixel <= i3_pixel;
    i4_cov <= i3_cov;
    i4_index <= i3_index;
    i4_set <= i3_set_next;
    i4_clear <= i3_clear_next;
    i5_entry <= i4_entry;
    i5_tile <= i4_tile;
    i5_pixel <= i4_pixel;
    i5_cov <= i4_cov;
    i5_index <= i4_index;
    i5_set <= i4_set_next;
    i5_clear <= i4_clear_next;
  end

  // Apply the tracked writes to the read data
  assign i5_samples = ((read_byte & ~i5_clear) | i5_set) & i5_cov;

endmodule
