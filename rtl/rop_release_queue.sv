// Release queue and release pipeline
module rop_release_queue (
  input  logic           clk,
  input  logic           rst_n,

  // Release lanes from the spine
  input  logic [7:0]     rls_valid,
  input  logic [55:0]    rls_index,

  // Grant register and the release-table entry it writes
  input  logic           grant_valid,
  input  logic [6:0]     grant_index,
  input  logic [19:0]    grant_entry,

  // Scoreboard clear register has room
  input  logic           clear_ready,

  // Release table read port
  output logic           table_read_enable,
  output logic [5:0]     table_read_address,
  input  logic [63:0]    table_read_data,

  // Release clears applied in R3
  output logic [1:0]     clear_valid,
  output logic [1:0][4:0] clear_tile,
  output logic [1:0][6:0] clear_pixel,
  output logic [1:0][7:0] clear_cov,

  // Retired indices
  output logic           retire_valid,
  output logic [5:0]     retire_word,
  output logic [1:0]     retire_mask,

  // Own-index test of the fragment in I5
  input  logic [6:0]     query_index,
  output logic           query_pending,

  output logic           err_release
);

  logic [7:0]           lane_valid;
  logic [7:0][6:0]      lane_index;
  logic [127:0]         inflight;
  logic [127:0]         pending;
  logic [7:0]           lane_inflight;
  logic [7:0]           lane_partner_pending;
  logic [7:0]           lane_duplicate;
  logic [7:0]           lane_accept;
  logic [7:0]           lane_partner_selected;
  logic [7:0]           lane_word_taken;
  logic [7:0]           lane_push;
  logic [7:0][5:0]      lane_word;
  logic [127:0]         accept_set;
  logic                 r3_valid;
  logic [5:0]           r3_word;
  logic [1:0]           r3_retire;
  logic                 consume;
  logic                 hold;
  logic                 fifo_empty;
  logic [5:0]           head_word;
  logic                 select_head;
  logic                 select_bypass;
  logic                 select_valid;
  logic [5:0]           bypass_word;
  logic [7:0]           first_accept;
  logic [7:0][5:0]      bypass_lane_word;
  logic [5:0]           select_word;
  logic [1:0]           select_pending;
  logic [1:0]           select_accept;
  logic [1:0]           select_retire;
  logic                 forward_valid;
  logic                 forward_half;
  logic [19:0]          forward_entry;
  logic [1:0][19:0]     r3_entry;
  logic [7:0][1:0]      lane_word_pending;
  logic [7:0][7:0]      lane_same_word;
  logic [1:0]           head_pending;
  logic [1:0]           head_accept;
  logic [1:0]           bypass_pending;
  logic [1:0]           bypass_accept;
  logic [7:0]           query_lane;

  // Capture the release lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
    end else begin
      lane_valid <= rls_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_index <= rls_index;
  end

  // Test each lane against the in-flight flags and the older lanes
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [7:0] older_same_index;
    logic [7:0] older_same_word;

    assign lane_word[k] = lane_index[k][6:1];
    assign lane_partner_pending[k] = pending[{lane_index[k][6:1], ~lane_index[k][0]}];
    assign lane_partner_selected[k] = r3_valid && r3_word == lane_word[k] && r3_retire[~lane_index[k][0]];

    // The fragment in the grant register is in flight already
    assign lane_inflight[k] = inflight[lane_index[k]] || (grant_valid && grant_index == lane_index[k]);

    for (genvar j = 0; j < 8; j++) begin : g_older
      if (j < k) begin : g_compare
        assign older_same_index[j] = lane_valid[j] && lane_index[j] == lane_index[k];
        assign older_same_word[j] = lane_accept[j] && lane_word[j] == lane_word[k];
      end else begin : g_none
        assign older_same_index[j] = 1'b0;
        assign older_same_word[j] = 1'b0;
      end
    end

    assign lane_duplicate[k] = |older_same_index;
    assign lane_word_taken[k] = |older_same_word;

    assign lane_accept[k] = lane_valid[k] && lane_inflight[k] && !lane_duplicate[k];

    // Push the word unless it is queued or pushed by an older lane. A word that the
    // bypass selects is pushed and popped in the same cycle, which keeps the select
    // off the push path.
    assign lane_push[k] = lane_accept[k]
                        && !(lane_partner_pending[k] && !lane_partner_selected[k])
                        && !lane_word_taken[k];
  end

  // Decode the accepted indices
  always_comb begin
    accept_set = 128'd0;
    for (int k = 0; k < 8; k++) begin
      if (lane_accept[k]) begin
        accept_set[lane_index[k]] = 1'b1;
      end
    end
  end

  // Select the FIFO head, else the oldest accepted word of this cycle
  assign consume = r3_valid && clear_ready;
  assign hold = r3_valid && !clear_ready;
  assign select_head = !hold && !fifo_empty;
  assign select_bypass = !hold && fifo_empty && |lane_accept;
  assign select_valid = select_head || select_bypass;

  assign first_accept = lane_accept & (~lane_accept + 8'd1);

  for (genvar k = 0; k < 8; k++) begin : g_bypass
    assign bypass_lane_word[k] = first_accept[k] ? lane_word[k] : 6'd0;
  end

  assign bypass_word = bypass_lane_word[0] | bypass_lane_word[1] | bypass_lane_word[2] | bypass_lane_word[3]
                     | bypass_lane_word[4] | bypass_lane_word[5] | bypass_lane_word[6] | bypass_lane_word[7];

  assign select_word = select_head ? head_word : bypass_word;

  // Look up each lane's word in the pending bits and compare the lanes' words ahead of the accept, so that
  // the retire mask of a bypassed word waits only for the first accepted lane. The timing of the slice's
  // first layout missed setup on the lookup by the selected word.
  for (genvar k = 0; k < 8; k++) begin : g_lane_word
    for (genvar b = 0; b < 2; b++) begin : g_half
      assign lane_word_pending[k][b] = pending[{lane_word[k], 1'(b)}]
                                     && !(r3_valid && r3_word == lane_word[k] && r3_retire[b]);
    end

    for (genvar j = 0; j < 8; j++) begin : g_other
      assign lane_same_word[k][j] = lane_word[j] == lane_word[k];
    end
  end

  // Retire every entry of the word that is pending and not already in R3
  always_comb begin
    head_accept = 2'd0;
    bypass_pending = 2'd0;
    bypass_accept = 2'd0;
    for (int k = 0; k < 8; k++) begin
      if (lane_accept[k] && lane_word[k] == head_word) begin
        head_accept[lane_index[k][0]] = 1'b1;
      end
      if (first_accept[k]) begin
        bypass_pending = bypass_pending | lane_word_pending[k];
        for (int j = 0; j < 8; j++) begin
          if (lane_accept[j] && lane_same_word[k][j]) begin
            bypass_accept[lane_index[j][0]] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_entry
    assign head_pending[b] = pending[{head_word, 1'(b)}]
                           && !(r3_valid && r3_word == head_word && r3_retire[b]);
    assign select_pending[b] = select_head ? head_pending[b] : bypass_pending[b];
    assign select_accept[b] = select_head ? head_accept[b] : bypass_accept[b];
    assign select_retire[b] = select_pending[b] || select_accept[b];
  end

  rop_release_fifo u_release_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lane_push),
    .push_word (lane_word),
    .pop       (select_valid),
    .empty     (fifo_empty),
    .head_word (head_word)
  );

  // Read the selected word
  assign table_read_enable = select_valid;
  assign table_read_address = select_word;

  // Hold R3 until the scoreboard takes its clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else if (select_valid) begin
      r3_valid <= 1'b1;
    end else if (consume) begin
      r3_valid <= 1'b0;
    end
  end

  // The table read misses the entry that the grant register writes in the same cycle,
  // so that entry is carried into R3 beside the read.
  always_ff @(posedge clk) begin
    if (select_valid) begin
      r3_word <= select_word;
      r3_retire <= select_retire;
      forward_valid <= grant_valid && grant_index[6:1] == select_word;
      forward_half <= grant_index[0];
      forward_entry <= grant_entry;
    end
  end

  // Apply the table data of R3
  for (genvar b = 0; b < 2; b++) begin : g_clear
    assign r3_entry[b] = (forward_valid && forward_half == 1'(b)) ? forward_entry : table_read_data[32*b +: 20];
    assign clear_valid[b] = consume && r3_retire[b];
    assign clear_tile[b] = r3_entry[b][4:0];
    assign clear_pixel[b] = r3_entry[b][11:5];
    assign clear_cov[b] = r3_entry[b][19:12];
  end

  assign retire_valid = consume;
  assign retire_word = r3_word;
  assign retire_mask = r3_retire;

  // Update the in-flight flags and pending bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 128'd0;
      pending <= 128'd0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        // A release accepted in the grant register's cycle is that fragment's release
        if (accept_set[i]) begin
          inflight[i] <= 1'b0;
        end else if (grant_valid && grant_index == 7'(i)) begin
          inflight[i] <= 1'b1;
        end
        if (accept_set[i]) begin
          pending[i] <= 1'b1;
        end else if (consume && r3_word == i[6:1] && r3_retire[i%2]) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // Own-index test, counting releases accepted in this cycle. A lane that carries the index is accepted
  // exactly when the index is in flight, since a repeated lane has an older lane with the same index, so the
  // test reads the in-flight flag by the queried index and not by the lanes. The timing of the slice's first
  // layout missed setup through the lanes' lookups.
  for (genvar k = 0; k < 8; k++) begin : g_query
    assign query_lane[k] = lane_valid[k] && lane_index[k] == query_index;
  end

  assign query_pending = pending[query_index]
                      || ((|query_lane) && (inflight[query_index] || (grant_valid && grant_index == query_index)));

  // Flag a release that is not in flight or repeats an older lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_release <= 1'b0;
    end else begin
      err_release <= |(lane_valid & ~lane_accept);
    end
  end

  // A grant never reuses an index that is in flight or pending
  grant_index_free: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_valid || (!inflight[grant_index] && !pending[grant_index]));
  retire_nonempty: assert property (@(posedge clk) disable iff (!rst_n)
    !select_valid || (|select_retire));

endmodule
