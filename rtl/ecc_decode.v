// SEC-DED correction of read beat pairs toward the read-line store
module ecc_decode (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pair_valid,
    input  wire [79:0] pair,
    input  wire        pair_error,
    input  wire        pair_last,
    input  wire        line_error_in,
    output reg         word_valid,
    output reg  [63:0] word,
    output reg         word_error,
    output reg         word_last,
    output reg         line_error,
    output reg  [1:0]  ecc_corrected_count,
    output reg  [1:0]  ecc_uncorrected_count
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

    // Per-beat syndrome and correction
    wire [63:0] corrected;
    wire [1:0]  beat_corrected;
    wire [1:0]  beat_uncorrectable;

    genvar beat;
    genvar position;
    generate
        for (beat = 0; beat < 2; beat = beat + 1) begin : g_beat
            wire [31:0] data = pair[32*beat +: 32];
            wire [7:0]  syndrome = pair[64 + 8*beat +: 8] ^ check_byte(data);
            wire [31:0] flip;

            for (position = 0; position < 32; position = position + 1) begin : g_position
                assign flip[position] = (syndrome == DATA_COLUMNS[8*position +: 8]);
            end

            // A one-hot syndrome is a check-bit error and leaves the data alone
            wire check_bit_error = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);

            assign corrected[32*beat +: 32] = data ^ flip;
            assign beat_corrected[beat] = pair_valid & ((|flip) | check_bit_error);
            assign beat_uncorrectable[beat] = pair_valid & (syndrome != 8'h00) & ~(|flip) & ~check_bit_error;
        end
    endgenerate

    wire word_uncorrectable = |beat_uncorrectable;

    // Uncorrectable beats of the line so far
    reg line_uncorrectable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_uncorrectable <= 1'b0;
        end else if (pair_valid) begin
            line_uncorrectable <= ~pair_last & (line_uncorrectable | word_uncorrectable);
        end
    end

    // Output stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= 64'd0;
            word_error <= 1'b0;
            word_last <= 1'b0;
            line_error <= 1'b0;
            ecc_corrected_count <= 2'd0;
            ecc_uncorrected_count <= 2'd0;
        end else begin
            word_valid <= pair_valid;
            word <= corrected;
            word_error <= pair_valid & (pair_error | word_uncorrectable);
            word_last <= pair_valid & pair_last;
            line_error <= pair_valid & pair_last & (line_uncorrectable | word_uncorrectable | line_error_in);
            ecc_corrected_count <= {1'b0, beat_corrected[0]} + {1'b0, beat_corrected[1]};
            ecc_uncorrected_count <= {1'b0, beat_uncorrectable[0]} + {1'b0, beat_uncorrectable[1]};
        end
    end

endmodule
