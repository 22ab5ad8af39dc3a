// Release table model
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [0:63];

    // Read the old word; a write in the same cycle is not seen
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // Write under mask, then apply an armed bit flip
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
        if (rop_tb_pkg::sram_flip_armed && rop_tb_pkg::sram_flip_scope == $sformatf("%m")) begin
            mem[rop_tb_pkg::sram_flip_word][rop_tb_pkg::sram_flip_bit] <= ~mem[rop_tb_pkg::sram_flip_word][rop_tb_pkg::sram_flip_bit];
            rop_tb_pkg::sram_flip_armed <= 1'b0;
        end
    end

endmodule
