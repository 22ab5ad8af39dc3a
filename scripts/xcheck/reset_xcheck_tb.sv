// Reset four-state check
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CLK_HALF = 588;
  localparam int HCLK_HALF = 1250;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_TIMEOUT = 2000;
  localparam int CHECK_CYCLES = 1000;
  localparam int REPORT_LIMIT = 10;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [7:0]   frag_valid = '0;
  logic [319:0] frag_data = '0;
  logic [7:0]   rel_valid = '0;
  logic [79:0]  rel_id = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  // Hold HREADY high, because a low HREADY would stall the bus and no read could be taken
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [34:0]  scan_in = '0;

  wire [7:0]    frag_ready;
  wire [7:0]    wake_valid;
  wire [79:0]   wake_id;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [34:0]   scan_out;

  bit           skip_rst_n;
  bit           checking;
  bit           hrdata_checked;
  int           failures;
  int           wait_cycles;
  int           checked_cycles;
  int           wake_id_x_cycles;
  int           wake_id_x_bits_max;
  logic [31:0]  status_word;

  rop_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_ready    (frag_ready),
    .rel_valid     (rel_valid),
    .rel_id        (rel_id),
    .wake_valid    (wake_valid),
    .wake_id       (wake_id),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run the two clocks
  // Start hclk off the clk grid, since the two clocks are unrelated.
  always #CLK_HALF clk = ~clk;

  initial begin
    #317;
    forever #HCLK_HALF hclk = ~hclk;
  end

  function automatic int unknown_bits(logic [79:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 80; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // Check the clk outputs every cycle
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(frag_ready)) begin
        fail($sformatf("frag_ready = %b", frag_ready));
      end
      if ($isunknown(wake_valid)) begin
        fail($sformatf("wake_valid = %b", wake_valid));
      end
      if ($isunknown(wake_id)) begin
        wake_id_x_cycles++;
        if (unknown_bits(wake_id) > wake_id_x_bits_max) begin
          wake_id_x_bits_max = unknown_bits(wake_id);
        end
      end
    end
  end

  // Check the hclk outputs every cycle
  // HRDATA is judged only from the first read's data phase on, because a slave's HRDATA means nothing before it.
  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) begin
        fail($sformatf("ahb_hreadyout = %b", ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        fail($sformatf("ahb_hresp = %b", ahb_hresp));
      end
      if (hrdata_checked && $isunknown(ahb_hrdata)) begin
        fail($sformatf("ahb_hrdata = %h", ahb_hrdata));
      end
    end
  end

  // Read STATUS in one AHB transfer
  task automatic read_status();
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= STATUS_ADDRESS;
    ahb_hsize <= 3'b010;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= '0;
    ahb_hsize <= '0;
    status_word = ahb_hrdata;
    hrdata_checked = 1'b1;
    if ($isunknown(status_word)) begin
      fail($sformatf("STATUS read returned %h", status_word));
    end
    $display("XCHECK read STATUS = %h", status_word);
  endtask

  initial begin
    skip_rst_n = $test$plusargs("skip_rst_n");

    // Hold both resets
    // The bad-input run leaves rst_n high from time zero, so no register sees a core reset.
    if (skip_rst_n) begin
      rst_n = 1'b1;
      $display("XCHECK bad input: rst_n is never driven low");
    end
    $display("XCHECK holding resets for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release the resets
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    $display("XCHECK resets released at %0t ps", $time);

    // Wait for the scoreboard clear
    wait_cycles = 0;
    @(negedge clk);
    while (frag_ready !== 8'hFF && wait_cycles < INIT_TIMEOUT) begin
      wait_cycles++;
      @(negedge clk);
    end
    if (frag_ready !== 8'hFF) begin
      fail($sformatf("time-out, frag_ready = %b after %0d clk cycles", frag_ready, INIT_TIMEOUT));
      $display("XCHECK FAIL %0d failures", failures);
      $finish;
    end
    $display("XCHECK frag_ready high %0d clk cycles after release", wait_cycles);

    // Check every cycle, with one STATUS read inside the window
    checking = 1'b1;
    $display("XCHECK checking outputs every cycle");
    repeat (20) @(posedge hclk);
    read_status();
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Report
    $display("XCHECK wake_id unknown in %0d of %0d cycles, at most %0d of 80 bits", wake_id_x_cycles, checked_cycles, wake_id_x_bits_max);
    if (failures == 0) begin
      $display("XCHECK PASS frag_ready, wake_valid, ahb_hreadyout, ahb_hresp and ahb_hrdata known after reset");
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
    end
    $finish;
  end

  // Stop a hung simulation
  initial begin
    #50_000_000;
    $display("XCHECK FAIL simulation time-out");
    $finish;
  end

endmodule
