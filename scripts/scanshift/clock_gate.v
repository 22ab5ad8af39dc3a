// Integrated clock gate model
// The kit's Liberty describes the ICG cells only as latch_posedge_precontrol clock gates, which Yosys does not turn
// into logic, so this model stands in for every ICG size and flavour.
module scanshift_clock_gate (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // Hold the enable while the clock is high
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
