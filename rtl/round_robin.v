// Four-way round-robin arbiter
module round_robin (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] request,
    output wire [3:0] grant
);

    reg  [1:0] last;

    // requests above the last grant win first
    wire [3:0] above_last = request & ~((4'b0010 << last) - 4'b0001);
    wire [3:0] pool = (|above_last) ? above_last : request;

    assign grant = pool & (~pool + 4'b0001);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 2'd3;
        end else if (|request) begin
            last <= {grant[3] | grant[2], grant[3] | grant[1]};
        end
    end

endmodule
