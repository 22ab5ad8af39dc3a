// Slice dispatch register and credits
module rop_top_dispatch #(
  parameter int CREDITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fragment_valid,
  input  logic [26:0] fragment,
  input  logic        credit_return,
  output logic        credit_ready,
  output logic        in_valid,
  output logic [26:0] in_fragment
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                    send;
  logic                    credits_above_one;
  logic                    credits_one;
  logic [CREDIT_WIDTH-1:0] credits_q;
  logic                    credit_ready_q;
  logic                    in_valid_q;
  logic [26:0]             in_fragment_q;

  assign send = fragment_valid && credit_ready_q;

  // Spend a credit per dispatch, regain one per grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_return);
    end
  end

  // Register the credit flag so that send never waits on the counter
  assign credits_above_one = credits_q > CREDIT_WIDTH'(1);
  assign credits_one = credits_q == CREDIT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready_q <= 1'b1;
    end else begin
      credit_ready_q <= credit_return || credits_above_one || (credits_one && !send);
    end
  end

  assign credit_ready = credit_ready_q;

  // Drive the slice intake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      in_fragment_q <= fragment;
    end
  end

  assign in_valid = in_valid_q;
  assign in_fragment = in_fragment_q;

endmodule
