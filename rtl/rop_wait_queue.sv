// Wait queue
module rop_wait_queue #(
  parameter int DEPTH = 40,
  localparam int EW = $clog2(DEPTH),
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Fragment in I3 takes an entry
  input  logic           alloc_valid,
  input  logic [4:0]     alloc_tile,
  input  logic [6:0]     alloc_pixel,
  input  logic [7:0]     alloc_cov,
  input  logic [6:0]     alloc_index,
  output logic [EW-1:0]  alloc_entry,

  // Grant register broadcast
  input  logic           grant_valid,
  input  logic [EW-1:0]  grant_entry,
  input  logic [4:0]     grant_tile,
  input  logic [6:0]     grant_pixel,
  input  logic [7:0]     grant_cov,

  // Release clears applied in R3
  input  logic [1:0]     clear_valid,
  input  logic [1:0][4:0] clear_tile,
  input  logic [1:0][6:0] clear_pixel,
  input  logic [1:0][7:0] clear_cov,

  // Retired release indices
  input  logic           retire_valid,
  input  logic [5:0]     retire_word,
  input  logic [1:0]     retire_mask,

  // Decision of the fragment in I5
  input  logic           decide_valid,
  input  logic [EW-1:0]  decide_entry,
  input  logic [7:0]     decide_samples,
  input  logic           decide_own,
  input  logic           decide_granted,
  output logic           decide_clear,

  // Scoreboard write queues with room for a set
  input  logic [3:0]     bank_room,

  // Oldest eligible waiter
  output logic           select_valid,
  output logic [EW-1:0]  select_entry,
  output logic [6:0]     select_index,
  output logic [4:0]     select_tile,
  output logic [6:0]     select_pixel,
  output logic [7:0]     select_cov
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            waiter;
  logic [DEPTH-1:0]            eligible;
  logic [DEPTH-1:0]            own_wait;
  logic [DEPTH-1:0][4:0]       tile;
  logic [DEPTH-1:0][6:0]       pixel;
  logic [DEPTH-1:0][7:0]       cov;
  logic [DEPTH-1:0][6:0]       index;
  logic [DEPTH-1:0][7:0]       blocking;
  logic [DEPTH-1:0]            depend_empty;
  logic [CW-1:0]               alloc_depend;
  logic [DEPTH-1:0]            alloc_now;
  logic [DEPTH-1:0]            alloc_match;
  logic [DEPTH-1:0]            grant_onehot;
  logic [DEPTH-1:0]            decide_write;
  logic [DEPTH-1:0]            candidate;
  logic [DEPTH-1:0]            select_onehot;
  logic [DEPTH-1:0]            free;
  logic [EW-1:0]               alloc_pointer;
  logic [EW-1:0]               free_first;

  // Count the older waiters and pipeline fragments that the fragment in I3 overlaps
  always_comb begin
    alloc_depend = '0;
    for (int e = 0; e < DEPTH; e++) begin
      alloc_depend = alloc_depend + CW'(alloc_match[e]);
    end
  end

  // Decode the allocation, the broadcast and the decision
  for (genvar e = 0; e < DEPTH; e++) begin : g_decode
    assign alloc_now[e] = alloc_valid && alloc_pointer == EW'(e);
    assign grant_onehot[e] = grant_valid && grant_entry == EW'(e);
    assign decide_write[e] = decide_valid && decide_entry == EW'(e);
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       field_clock;
    logic       broadcast_hit;
    logic       retire_hit;
    logic [1:0] release_hit;
    logic [7:0] release_mask;
    logic [7:0] blocking_kept;
    logic       own_next;
    logic [1:0] bank;
    logic [4:0] tile_field;
    logic [6:0] pixel_field;
    logic [7:0] cov_field;
    logic [6:0] index_field;
    logic [CW-1:0] depend_count;
    logic       state_clock;
    logic [7:0] blocking_field;
    logic       own_field;

    // Write the fields when the entry is taken
    rop_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (alloc_now[e]),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge field_clock) begin
      tile_field <= alloc_tile;
      pixel_field <= alloc_pixel;
      cov_field <= alloc_cov;
      index_field <= alloc_index;
    end

    assign tile[e] = tile_field;
    assign pixel[e] = pixel_field;
    assign cov[e] = cov_field;
    assign index[e] = index_field;

    // Compare with the fragment in I3. The fragment in the grant register has left the
    // queue already, and its set reaches I3 through the scoreboard bypass.
    assign alloc_match[e] = valid[e] && tile[e] == alloc_tile && pixel[e] == alloc_pixel
                          && |(cov[e] & alloc_cov);

    // Count the older fragments this entry depends on. A grant of one of them is seen by
    // its tile, pixel and overlap: a younger overlapping fragment is never granted while
    // an older one waits, so every valid entry that matches the grant counted it.
    assign broadcast_hit = grant_valid && valid[e] && tile[e] == grant_tile && pixel[e] == grant_pixel
                         && |(cov[e] & grant_cov);

    always_ff @(posedge state_clock) begin
      if (alloc_now[e]) begin
        depend_count <= alloc_depend;
      end else if (broadcast_hit) begin
        depend_count <= depend_count - CW'(1);
      end
    end

    assign depend_empty[e] = depend_count == '0;

    // Every entry that a grant hits counted that grant
    depend_counted: assert property (@(posedge clk) disable iff (!rst_n) !broadcast_hit || !depend_empty[e]);

    // Blocking samples: add the decision's scoreboard samples, drop released ones
    assign release_hit[0] = clear_valid[0] && tile[e] == clear_tile[0] && pixel[e] == clear_pixel[0];
    assign release_hit[1] = clear_valid[1] && tile[e] == clear_tile[1] && pixel[e] == clear_pixel[1];
    assign release_mask = (release_hit[0] ? clear_cov[0] : 8'd0) | (release_hit[1] ? clear_cov[1] : 8'd0);
    assign blocking_kept = (blocking[e] | (decide_write[e] ? decide_samples : 8'd0)) & ~release_mask;

    always_ff @(posedge state_clock) begin
      if (alloc_now[e]) begin
        blocking_field <= 8'd0;
      end else begin
        blocking_field <= blocking_kept | (broadcast_hit ? (grant_cov & cov[e]) : 8'd0);
      end
    end

    assign blocking[e] = blocking_field;

    // Own-index wait, cleared when the pending release retires
    assign retire_hit = retire_valid && index[e][6:1] == retire_word && retire_mask[index[e][0]];
    assign own_next = (decide_write[e] ? decide_own : own_wait[e]) && !retire_hit;

    always_ff @(posedge state_clock) begin
      own_field <= own_next;
    end

    assign own_wait[e] = own_field;

    // Clock the dependency count, blocking mask and own-index wait only when one may change
    rop_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (alloc_now[e] || decide_write[e] || broadcast_hit || (|release_hit) || retire_hit),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    // Entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        waiter[e] <= 1'b0;
        eligible[e] <= 1'b0;
      end else begin
        if (alloc_now[e]) begin
          valid[e] <= 1'b1;
        end else if ((select_valid && select_onehot[e]) || (decide_granted && decide_write[e])) begin
          valid[e] <= 1'b0;
        end
        if (alloc_now[e]) begin
          waiter[e] <= 1'b0;
        end else if (decide_write[e]) begin
          waiter[e] <= 1'b1;
        end
        // Eligibility from this cycle's state; a grant in this cycle is masked next cycle
        eligible[e] <= valid[e] && (waiter[e] || decide_write[e]) && depend_empty[e]
                     && blocking_kept == 8'd0 && !own_next;
      end
    end

    // Hold back waiters whose bank queue is full
    rop_bank_hash u_hash (
      .tile  (tile[e]),
      .pixel (pixel[e]),
      .bank  (bank)
    );

    assign candidate[e] = eligible[e] && !grant_onehot[e] && bank_room[bank];
  end

  // Oldest eligible waiter
  rop_age_matrix #(
    .DEPTH (DEPTH)
  ) u_age_matrix (
    .clk      (clk),
    .allocate (alloc_now),
    .request  (candidate),
    .grant    (select_onehot)
  );

  assign select_valid = |candidate;

  always_comb begin
    select_entry = '0;
    select_index = 7'd0;
    select_tile = 5'd0;
    select_pixel = 7'd0;
    select_cov = 8'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (select_onehot[e]) begin
        select_entry = select_entry | EW'(e);
        select_index = select_index | index[e];
        select_tile = select_tile | tile[e];
        select_pixel = select_pixel | pixel[e];
        select_cov = select_cov | cov[e];
      end
    end
  end

  // The fragment in I5 has no dependency and no blocking sample
  assign decide_clear = depend_empty[decide_entry] && blocking[decide_entry] == 8'd0;

  // Point at the lowest free entry for the next allocation
  assign free = ~valid & ~alloc_now;

  always_comb begin
    free_first = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_first = EW'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else begin
      alloc_pointer <= free_first;
    end
  end

  assign alloc_entry = alloc_pointer;

  // Credits keep an entry free for every fragment that reaches I3
  alloc_free: assert property (@(posedge clk) disable iff (!rst_n) !alloc_valid || !valid[alloc_pointer]);
  select_onehot_check: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select_onehot));
  // The waiter granted in the previous cycle is never granted again
  no_double_grant: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_valid || !(select_valid && select_entry == grant_entry));

endmodule
