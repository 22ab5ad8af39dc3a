// AHB-Lite register block
module rop_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  input  logic [2:0]  status_set,
  input  logic        init_done,
  input  logic [31:0] fragments,
  input  logic [31:0] waited,
  input  logic [31:0] stalls,
  output logic [1:0]  control
);

  localparam logic [31:0] ID_VALUE = 32'h524F_5001;

  logic        transfer;
  logic [9:0]  word;
  logic [5:0]  read_select;
  logic [5:0]  read_select_q;
  logic        write_control_q;
  logic        write_status_q;
  logic [1:0]  control_q;
  logic [2:0]  status_q;
  logic [2:0]  status_clear;
  logic [31:0] status_word;
  logic [5:0][31:0] read_word;

  // Decode the address phase
  assign transfer = hsel && htrans[1] && hready;
  assign word = haddr[11:2];

  for (genvar r = 0; r < 6; r++) begin : g_select
    assign read_select[r] = transfer && !hwrite && word == 10'(r);
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_select_q <= '0;
      write_control_q <= 1'b0;
      write_status_q <= 1'b0;
    end else begin
      read_select_q <= read_select;
      write_control_q <= transfer && hwrite && word == 10'd1;
      write_status_q <= transfer && hwrite && word == 10'd2;
    end
  end

  // Write CTRL in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_q <= '0;
    end else if (write_control_q) begin
      control_q <= hwdata[1:0];
    end
  end

  // Keep STATUS sticky, an event beats a clear in the same cycle
  assign status_clear = write_status_q ? hwdata[2:0] : 3'b000;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_q <= '0;
    end else begin
      status_q <= status_set | (status_q & ~status_clear);
    end
  end

  // Return read data in the data phase
  assign status_word = {23'd0, init_done, 5'd0, status_q};

  assign read_word[0] = ID_VALUE;
  assign read_word[1] = {30'd0, control_q};
  assign read_word[2] = status_word;
  assign read_word[3] = fragments;
  assign read_word[4] = waited;
  assign read_word[5] = stalls;

  always_comb begin
    hrdata = '0;
    for (int r = 0; r < 6; r++) begin
      hrdata = hrdata | ({32{read_select_q[r]}} & read_word[r]);
    end
  end

  assign control = control_q;

endmodule
