// Slice intake queue
module rop_top_intake_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       lane_match,
  input  logic [7:0][26:0] lane_fragment,
  input  logic             credit_ready,
  output logic [7:0]       taken,
  output logic             out_valid,
  output logic [26:0]      out_fragment
);

  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [7:0]               first_lane;
  logic [7:0]               second_lane;
  logic [26:0]              first_fragment;
  logic [26:0]              second_fragment;
  logic                     empty;
  logic                     room_one;
  logic                     room_two;
  logic                     take_first;
  logic                     take_second;
  logic                     bypass;
  logic                     pop;
  logic                     write_first;
  logic                     write_second;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [DEPTH-1:0]         occupancy_down;
  logic [DEPTH-1:0]         occupancy_up_one;
  logic [DEPTH-1:0]         occupancy_up_two;
  logic [DEPTH-1:0]         occupancy_next;
  logic [DEPTH-1:0]         occupancy_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [DEPTH-1:0][26:0]   entry_q;

  // Pick the two oldest lanes for this slice
  always_comb begin
    first_lane = '0;
    second_lane = '0;
    for (int n = 0; n < 8; n++) begin
      if (lane_match[n] && first_lane == 8'd0) begin
        first_lane[n] = 1'b1;
      end else if (lane_match[n] && second_lane == 8'd0) begin
        second_lane[n] = 1'b1;
      end
    end
  end

  always_comb begin
    first_fragment = '0;
    second_fragment = '0;
    for (int n = 0; n < 8; n++) begin
      first_fragment = first_fragment | ({27{first_lane[n]}} & lane_fragment[n]);
      second_fragment = second_fragment | ({27{second_lane[n]}} & lane_fragment[n]);
    end
  end

  // Take what fits, counting the entry that leaves this cycle
  // occupancy_q is a thermometer code, bit k set while more than k entries are held.
  assign empty = !occupancy_q[0];
  assign room_one = !occupancy_q[DEPTH-1] || credit_ready;
  assign room_two = !occupancy_q[DEPTH-2] || (!occupancy_q[DEPTH-1] && credit_ready);
  assign take_first = first_lane != 8'd0 && room_one;
  assign take_second = second_lane != 8'd0 && room_two;
  assign taken = (take_first ? first_lane : 8'd0) | (take_second ? second_lane : 8'd0);

  // Pass the first fragment straight through when the queue is empty
  assign bypass = empty && credit_ready;
  assign out_valid = !empty || take_first;
  assign out_fragment = empty ? first_fragment : entry_q[read_pointer_q];
  assign pop = !empty && credit_ready;

  // Write the fragments that stay
  assign write_first = take_first && !bypass;
  assign write_second = take_second;
  assign second_pointer = write_pointer_q + POINTER_WIDTH'(1);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write_first && write_pointer_q == POINTER_WIDTH'(k)) begin
        entry_q[k] <= first_fragment;
      end else if (write_second && (write_first ? second_pointer : write_pointer_q) == POINTER_WIDTH'(k)) begin
        entry_q[k] <= second_fragment;
      end
    end
  end

  // Track occupancy and pointers
  assign occupancy_down = occupancy_q >> 1;
  assign occupancy_up_one = {occupancy_q[DEPTH-2:0], 1'b1};
  assign occupancy_up_two = {occupancy_q[DEPTH-3:0], 2'b11};

  always_comb begin
    case ({write_first, write_second, pop})
      3'b001: occupancy_next = occupancy_down;
      3'b100: occupancy_next = occupancy_up_one;
      3'b010: occupancy_next = occupancy_up_one;
      3'b110: occupancy_next = occupancy_up_two;
      3'b111: occupancy_next = occupancy_up_one;
      default: occupancy_next = occupancy_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
      read_pointer_q <= read_pointer_q + POINTER_WIDTH'(pop);
      write_pointer_q <= write_pointer_q + POINTER_WIDTH'(write_first) + POINTER_WIDTH'(write_second);
    end
  end

endmodule
