// Release word FIFO
module rop_release_fifo (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [7:0]     push,
  input  logic [7:0][5:0] push_word,
  input  logic           pop,
  output logic           empty,
  output logic [5:0]     head_word
);

  logic [7:0][5:0]      column_head;
  logic [5:0]           write_pointer;
  logic [5:0]           read_pointer;
  logic [6:0]           count;
  logic [7:0][3:0]      push_offset;
  logic [3:0]           push_count;

  // Count the pushes ahead of each lane, each count on its own
  for (genvar k = 0; k < 8; k++) begin : g_offset
    logic [3:0] ahead;

    always_comb begin
      ahead = 4'd0;
      for (int j = 0; j < k; j++) begin
        ahead = ahead + 4'(push[j]);
      end
    end

    assign push_offset[k] = ahead;
  end

  assign push_count = push_offset[7] + 4'(push[7]);

  // Write each column from the lane whose slot falls in it
  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [2:0] slot_offset;
    logic       column_write;
    logic [5:0] column_word;
    logic [2:0] column_row;
    logic [7:0][5:0] column_storage;

    assign slot_offset = 3'(column) - write_pointer[2:0];
    assign column_write = {1'b0, slot_offset} < push_count;
    assign column_row = 3'((write_pointer + {3'd0, slot_offset}) >> 3);

    logic [7:0][5:0] lane_word;

    // Pushed lanes have distinct offsets, so at most one lane lands here
    for (genvar k = 0; k < 8; k++) begin : g_lane
      assign lane_word[k] = (push[k] && push_offset[k] == {1'b0, slot_offset}) ? push_word[k] : 6'd0;
    end

    assign column_word = lane_word[0] | lane_word[1] | lane_word[2] | lane_word[3]
                       | lane_word[4] | lane_word[5] | lane_word[6] | lane_word[7];

    always_ff @(posedge clk) begin
      if (column_write) begin
        column_storage[column_row] <= column_word;
      end
    end

    assign column_head[column] = column_storage[read_pointer[5:3]];
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_count};
      read_pointer <= read_pointer + {5'd0, pop};
      count <= count + {3'd0, push_count} - {6'd0, pop};
    end
  end

  assign empty = count == 7'd0;
  assign head_word = column_head[read_pointer[2:0]];

  // Each word is queued at most once, so 64 entries never overflow
  fifo_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, count} + {4'd0, push_count}) <= 8'd64);
  fifo_pop_nonempty: assert property (@(posedge clk) disable iff (!rst_n) !pop || !empty || push_count != 4'd0);

endmodule
