// Scoreboard bank write queue
module rop_sb_write_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Release clears waiting in the clear register
  input  logic [1:0]  clear_valid,
  input  logic [1:0][9:0] clear_pixel,
  input  logic [1:0][7:0] clear_cov,
  output logic [1:0]  clear_taken,

  // Grant set, always taken
  input  logic        set_valid,
  input  logic [9:0]  set_pixel,
  input  logic [7:0]  set_cov,

  // Room for a grant set in the next cycle, and for every held clear now
  output logic        grant_room,
  output logic        clear_room,

  // Pending write of the pixel read in I3
  input  logic [9:0]  query_pixel,
  output logic [7:0]  query_set,
  output logic [7:0]  query_clear,

  // Bank write port
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0]         slot_valid;
  logic [DEPTH-1:0][9:0]    slot_pixel;
  logic [DEPTH-1:0][7:0]    slot_set;
  logic [DEPTH-1:0][7:0]    slot_clear;
  logic [PW-1:0]            head;
  logic [PW:0]              count;
  logic                     pop;
  logic [PW:0]              room;
  logic [PW-1:0]            tail;
  logic [DEPTH-1:0]         set_hit;
  logic [1:0][DEPTH-1:0]    clear_hit;
  logic                     set_queued;
  logic [1:0]               clear_queued;
  logic [1:0]               clear_with_set;
  logic                     clears_same_pixel;
  logic                     set_new;
  logic [1:0]               clear_need;
  logic [1:0]               clear_new;
  logic [PW-1:0]            set_position;
  logic [1:0][PW-1:0]       clear_position;
  logic [DEPTH-1:0]         set_target;
  logic [1:0][DEPTH-1:0]    clear_target;
  logic [DEPTH-1:0]         slot_allocate;
  logic [DEPTH-1:0][9:0]    allocate_pixel;
  logic [PW+1:0]            clear_bound;
  logic [9:0]               head_pixel;

  // Write the oldest slot every cycle, one pixel under its byte mask
  assign pop = slot_valid[head];
  assign head_pixel = slot_pixel[head];
  assign write_enable = pop;
  assign write_address = head_pixel[9:3];
  assign write_data = 64'(slot_set[head]) << {head_pixel[2:0], 3'd0};
  assign write_mask = 64'(slot_set[head] | slot_clear[head]) << {head_pixel[2:0], 3'd0};

  // Match the incoming writes against the slots that stay
  for (genvar s = 0; s < DEPTH; s++) begin : g_match
    logic stays;

    assign stays = slot_valid[s] && !(pop && head == PW'(s));
    assign set_hit[s] = set_valid && stays && slot_pixel[s] == set_pixel;
    assign clear_hit[0][s] = clear_valid[0] && stays && slot_pixel[s] == clear_pixel[0];
    assign clear_hit[1][s] = clear_valid[1] && stays && slot_pixel[s] == clear_pixel[1];
  end

  assign set_queued = |set_hit;
  assign clear_queued[0] = |clear_hit[0];
  assign clear_queued[1] = |clear_hit[1];
  assign clear_with_set[0] = clear_valid[0] && set_valid && clear_pixel[0] == set_pixel;
  assign clear_with_set[1] = clear_valid[1] && set_valid && clear_pixel[1] == set_pixel;
  assign clears_same_pixel = clear_valid[0] && clear_valid[1] && clear_pixel[0] == clear_pixel[1];

  // Allocate new slots, the grant set first because its room was reserved
  assign room = (PW+1)'(DEPTH) - count + (PW+1)'(pop);
  assign tail = head + count[PW-1:0];
  assign set_new = set_valid && !set_queued;
  assign clear_need[0] = clear_valid[0] && !clear_queued[0] && !clear_with_set[0];
  assign clear_need[1] = clear_valid[1] && !clear_queued[1] && !clear_with_set[1] && !clears_same_pixel;
  assign clear_new[0] = clear_need[0] && room > (PW+1)'(set_new);
  assign clear_new[1] = clear_need[1] && room > ((PW+1)'(set_new) + (PW+1)'(clear_new[0]));

  assign set_position = tail;
  assign clear_position[0] = tail + PW'(set_new);
  assign clear_position[1] = tail + PW'(set_new) + PW'(clear_new[0]);

  // Clears of one pixel move together, and a clear joins the set's slot
  assign clear_taken[0] = clear_queued[0] || clear_with_set[0] || clear_new[0];
  assign clear_taken[1] = clear_queued[1] || clear_with_set[1]
                        || (clears_same_pixel && clear_taken[0]) || clear_new[1];

  for (genvar s = 0; s < DEPTH; s++) begin : g_target
    assign set_target[s] = set_queued ? set_hit[s] : (set_new && set_position == PW'(s));
    assign clear_target[0][s] = clear_queued[0] ? clear_hit[0][s]
                              : clear_with_set[0] ? set_target[s]
                              : (clear_new[0] && clear_position[0] == PW'(s));
    assign clear_target[1][s] = clear_queued[1] ? clear_hit[1][s]
                              : clear_with_set[1] ? set_target[s]
                              : clears_same_pixel ? clear_target[0][s]
                              : (clear_new[1] && clear_position[1] == PW'(s));
    assign slot_allocate[s] = (set_new && set_position == PW'(s))
                            || (clear_new[0] && clear_position[0] == PW'(s))
                            || (clear_new[1] && clear_position[1] == PW'(s));
    assign allocate_pixel[s] = (set_new && set_position == PW'(s)) ? set_pixel
                             : (clear_new[0] && clear_position[0] == PW'(s)) ? clear_pixel[0]
                             : clear_pixel[1];
  end

  // Merge into each slot, clears before the set
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic       slot_clock;
    logic       slot_write;
    logic [7:0] clear_in;
    logic [7:0] set_in;
    logic [9:0] pixel_field;
    logic [7:0] set_field;
    logic [7:0] clear_field;

    assign clear_in = ((clear_taken[0] && clear_target[0][s]) ? clear_cov[0] : 8'd0)
                    | ((clear_taken[1] && clear_target[1][s]) ? clear_cov[1] : 8'd0);
    assign set_in = (set_valid && set_target[s]) ? set_cov : 8'd0;
    assign slot_write = slot_allocate[s] || (set_valid && set_target[s])
                      || (clear_taken[0] && clear_target[0][s])
                      || (clear_taken[1] && clear_target[1][s]);

    rop_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      clear_field <= (slot_allocate[s] ? 8'd0 : clear_field) | clear_in;
      set_field <= ((slot_allocate[s] ? 8'd0 : set_field) & ~clear_in) | set_in;
      if (slot_allocate[s]) begin
        pixel_field <= allocate_pixel[s];
      end
    end

    assign slot_pixel[s] = pixel_field;
    assign slot_set[s] = set_field;
    assign slot_clear[s] = clear_field;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (slot_allocate[s]) begin
        slot_valid[s] <= 1'b1;
      end else if (pop && head == PW'(s)) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  // Advance the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + PW'(pop);
      count <= count - (PW+1)'(pop) + (PW+1)'(set_new) + (PW+1)'(clear_new[0]) + (PW+1)'(clear_new[1]);
    end
  end

  // Bound the occupancy after this cycle by counting every incoming write as new. The grant
  // set selects between two bounds from registers alone at the end, because it arrives late
  // from the grant register and the room feeds the select and release loops.
  assign clear_bound = (PW+2)'(count) - (PW+2)'(pop) + (PW+2)'(clear_valid[0]) + (PW+2)'(clear_valid[1]);
  assign grant_room = set_valid ? clear_bound < (PW+2)'(DEPTH - 1) : clear_bound < (PW+2)'(DEPTH);
  assign clear_room = set_valid ? clear_bound < (PW+2)'(DEPTH) : clear_bound <= (PW+2)'(DEPTH);

  // Look up the pixel read in I3
  always_comb begin
    query_set = 8'd0;
    query_clear = 8'd0;
    for (int s = 0; s < DEPTH; s++) begin
      if (slot_valid[s] && slot_pixel[s] == query_pixel) begin
        query_set = slot_set[s];
        query_clear = slot_clear[s];
      end
    end
  end

  // The reserved room always takes the grant set
  set_has_room: assert property (@(posedge clk) disable iff (!rst_n) !set_new || room != '0);
  clears_fit: assert property (@(posedge clk) disable iff (!rst_n) !clear_room || clear_taken == clear_valid);
  one_slot_per_pixel: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(set_hit) && $onehot0(clear_hit[0]) && $onehot0(clear_hit[1]));

endmodule
