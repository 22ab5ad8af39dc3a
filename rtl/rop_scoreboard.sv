// Scoreboard read path, write queues and clear
module rop_scoreboard (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Read of the fragment in I3
  input  logic           read_valid,
  input  logic [4:0]     read_tile,
  input  logic [6:0]     read_pixel,
  output logic [7:0]     snapshot_set,
  output logic [7:0]     snapshot_clear,
  output logic [7:0]     read_byte,

  // Release clears applied in R3
  input  logic [1:0]     clear_valid,
  input  logic [1:0][4:0] clear_tile,
  input  logic [1:0][6:0] clear_pixel,
  input  logic [1:0][7:0] clear_cov,
  output logic           clear_ready,

  // Grant register
  input  logic           set_valid,
  input  logic [4:0]     set_tile,
  input  logic [6:0]     set_pixel,
  input  logic [7:0]     set_cov,
  output logic [3:0]     bank_room,

  output logic           init_done,

  // Bank ports
  output logic [3:0]     bank_read_enable,
  output logic [6:0]     bank_read_address,
  input  logic [3:0][63:0] bank_read_data,
  output logic [3:0]     bank_write_enable,
  output logic [3:0][6:0] bank_write_address,
  output logic [3:0][63:0] bank_write_data,
  output logic [3:0][63:0] bank_write_mask
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0]            pending_valid;
  logic [1:0][4:0]       pending_tile;
  logic [1:0][6:0]       pending_pixel;
  logic [1:0][7:0]       pending_cov;
  logic [1:0][1:0]       pending_bank;
  logic [1:0][9:0]       pending_key;
  logic [1:0]            pending_taken;
  logic [3:0][1:0]       queue_taken;
  logic [3:0]            queue_clear_room;
  logic [1:0][1:0]       clear_bank;
  logic [1:0][3:0]       taken_by_bank;
  logic [1:0]            set_bank;
  logic [9:0]            set_key;
  logic [1:0]            read_bank;
  logic [9:0]            read_key;
  logic [3:0][7:0]       queue_set;
  logic [3:0][7:0]       queue_clear;
  logic [3:0]            queue_write_enable;
  logic [3:0][6:0]       queue_write_address;
  logic [3:0][63:0]      queue_write_data;
  logic [3:0][63:0]      queue_write_mask;
  logic [1:0]            i4_bank;
  logic [2:0]            i4_lane;
  logic [63:0]           i4_word;
  logic                  init_busy;
  logic [6:0]            init_address;

  // Hash the release clears, the grant set and the read. The key is the word (tile slot
  // and y[4:3]) and the byte lane ({y[2:1], x[4]}), and the bank recovers x[3:2].
  for (genvar k = 0; k < 2; k++) begin : g_clear_hash
    rop_bank_hash u_hash (
      .tile  (clear_tile[k]),
      .pixel (clear_pixel[k]),
      .bank  (clear_bank[k])
    );

    assign pending_key[k] = {pending_tile[k], pending_pixel[k][6:2]};
  end

  rop_bank_hash u_set_hash (
    .tile  (set_tile),
    .pixel (set_pixel),
    .bank  (set_bank)
  );

  assign set_key = {set_tile, set_pixel[6:2]};

  rop_bank_hash u_read_hash (
    .tile  (read_tile),
    .pixel (read_pixel),
    .bank  (read_bank)
  );

  assign read_key = {read_tile, read_pixel[6:2]};

  // One write queue for each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] bank_clear_valid;

    assign bank_clear_valid[0] = pending_valid[0] && pending_bank[0] == 2'(b);
    assign bank_clear_valid[1] = pending_valid[1] && pending_bank[1] == 2'(b);
    assign taken_by_bank[0][b] = queue_taken[b][0];
    assign taken_by_bank[1][b] = queue_taken[b][1];

    rop_sb_write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clear_valid   (bank_clear_valid),
      .clear_pixel   (pending_key),
      .clear_cov     (pending_cov),
      .clear_taken   (queue_taken[b]),
      .set_valid     (set_valid && set_bank == 2'(b)),
      .set_pixel     (set_key),
      .set_cov       (set_cov),
      .grant_room    (bank_room[b]),
      .clear_room    (queue_clear_room[b]),
      .query_pixel   (read_key),
      .query_set     (queue_set[b]),
      .query_clear   (queue_clear[b]),
      .write_enable  (queue_write_enable[b]),
      .write_address (queue_write_address[b]),
      .write_data    (queue_write_data[b]),
      .write_mask    (queue_write_mask[b])
    );
  end

  // Hold release clears until their bank queue takes them
  for (genvar k = 0; k < 2; k++) begin : g_pending
    assign pending_taken[k] = taken_by_bank[k][pending_bank[k]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[k] <= 1'b0;
      end else if (clear_valid[k]) begin
        pending_valid[k] <= 1'b1;
      end else if (pending_taken[k]) begin
        pending_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_valid[k]) begin
        pending_tile[k] <= clear_tile[k];
        pending_pixel[k] <= clear_pixel[k];
        pending_cov[k] <= clear_cov[k];
        pending_bank[k] <= clear_bank[k];
      end
    end
  end

  // Take new release clears when every held clear fits its queue in this cycle
  assign clear_ready = &queue_clear_room;

  // Combine the queued write and the held clears for the word read in I3
  always_comb begin
    snapshot_set = queue_set[read_bank];
    snapshot_clear = queue_clear[read_bank];
    for (int k = 0; k < 2; k++) begin
      if (pending_valid[k] && pending_tile[k] == read_tile && pending_pixel[k] == read_pixel) begin
        snapshot_set = snapshot_set & ~pending_cov[k];
        snapshot_clear = snapshot_clear | pending_cov[k];
      end
    end
  end

  // Read the bank of the fragment in I3
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign bank_read_enable[b] = read_valid && read_bank == 2'(b);
  end

  assign bank_read_address = read_key[9:3];

  // Capture the fragment's byte in the read-data register
  always_ff @(posedge clk) begin
    i4_bank <= read_bank;
    i4_lane <= read_key[2:0];
  end

  assign i4_word = bank_read_data[i4_bank];

  always_ff @(posedge clk) begin
    read_byte <= i4_word[{i4_lane, 3'd0} +: 8];
  end

  // Clear every word after reset, all banks at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= 7'd0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write
    assign bank_write_enable[b] = init_busy || queue_write_enable[b];
    assign bank_write_address[b] = init_busy ? init_address : queue_write_address[b];
    assign bank_write_data[b] = init_busy ? 64'd0 : queue_write_data[b];
    assign bank_write_mask[b] = init_busy ? {64{1'b1}} : queue_write_mask[b];
  end

  // Nothing reaches the queues before the clear is done
  quiet_during_init: assert property (@(posedge clk) disable iff (!rst_n)
    !init_busy || (!set_valid && !(|clear_valid) && !read_valid));

endmodule
