// Two-port 256x32 SRAM macro with the BIST port tied off
module sram_2p_256x32 (
    input  wire        clk,
    input  wire        a_enable,
    input  wire        a_write,
    input  wire [7:0]  a_address,
    input  wire [31:0] a_data_in,
    output wire [31:0] a_data_out,
    input  wire        b_enable,
    input  wire        b_write,
    input  wire [7:0]  b_address,
    input  wire [31:0] b_data_in,
    output wire [31:0] b_data_out
);

    // A write keeps the last read data on the output, because REN is low
    // during a write and the macro's write-through mode is never used.
    // The macro has no conflict handling, so a read of an address written
    // on the same edge through the other port returns undefined data.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_memory (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_data_in),
        .A_DLY       (1'b1),
        .A_DOUT      (a_data_out),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_data_in),
        .B_DLY       (1'b1),
        .B_DOUT      (b_data_out),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
