// Reset synchronizer: asynchronous assert, two-stage release
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // scan bypass
    assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
