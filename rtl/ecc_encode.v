// SEC-DED check bytes and lane split of the write data
module ecc_encode (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] word,
    input  wire        word_valid,
    output reg  [79:0] lane_pair
);

    // Hsiao columns: rotations of 07, 0B, 13 and 25, so every check bit covers twelve data bits
    localparam [255:0] DATA_COLUMNS = {
        8'h92, 8'h49, 8'hA4, 8'h52, 8'h29, 8'h94, 8'h4A, 8'h25,
        8'h89, 8'hC4, 8'h62, 8'h31, 8'h98, 8'h4C, 8'h26, 8'h13,
        8'h85, 8'hC2, 8'h61, 8'hB0, 8'h58, 8'h2C, 8'h16, 8'h0B,
        8'h83, 8'hC1, 8'hE0, 8'h70, 8'h38, 8'h1C, 8'h0E, 8'h07
    };

    function [7:0] check_byte;
        input [31:0] beat;
        integer index;
        begin
            check_byte = 8'h00;
            for (index = 0; index < 32; index = index + 1) begin
                check_byte = check_byte ^ ({8{beat[index]}} & DATA_COLUMNS[8*index +: 8]);
            end
        end
    endfunction

    // Beat pair of every lane
    wire [79:0] pair_next;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_data_lane
            assign pair_next[16*lane +: 8] = word[8*lane +: 8];
            assign pair_next[16*lane + 8 +: 8] = word[32 + 8*lane +: 8];
        end
    endgenerate

    assign pair_next[71:64] = check_byte(word[31:0]);
    assign pair_next[79:72] = check_byte(word[63:32]);

    // The lanes read each pair during the four cycles after it loads, so it is held until the next word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_pair <= 80'd0;
        end else if (word_valid) begin
            lane_pair <= pair_next;
        end
    end

endmodule
