// Scoreboard bank model
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [0:127];

    // Read the old word; a write in the same cycle is not seen
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // Flip one stored bit when the bench arms this instance
    logic        flip;
    logic [63:0] flip_mask;

    // Compare scopes without the "u_" prefixes, since a flattened netlist adds one to each instance name
    function automatic string plain_scope(string scope);
        string plain;
        plain = "";
        for (int i = 0; i < scope.len(); i++) begin
            if (i + 1 < scope.len() && scope[i] == "u" && scope[i + 1] == "_") begin
                i++;
            end else begin
                plain = {plain, scope.substr(i, i)};
            end
        end
        return plain;
    endfunction

    assign flip = rop_tb_pkg::sram_flip_armed && plain_scope(rop_tb_pkg::sram_flip_scope) == plain_scope($sformatf("%m"));
    assign flip_mask = 64'd1 << rop_tb_pkg::sram_flip_bit;

    // Write under mask, with the flip folded into a write of the same word
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ (flip && rop_tb_pkg::sram_flip_word == int'(waddr_in) ? flip_mask : 64'd0);
        end
        if (flip && !(wen_in && rop_tb_pkg::sram_flip_word == int'(waddr_in))) begin
            mem[rop_tb_pkg::sram_flip_word] <= mem[rop_tb_pkg::sram_flip_word] ^ flip_mask;
        end
        if (flip) begin
            rop_tb_pkg::sram_flip_armed <= 1'b0;
        end
    end

endmodule
