// Two-stage synchronizer for a Gray-coded pointer
module sync_gray #(
    parameter WIDTH = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= {WIDTH{1'b0}};
            second <= {WIDTH{1'b0}};
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
