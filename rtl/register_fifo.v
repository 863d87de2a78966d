// Flop-based FIFO
module register_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter INDEX_WIDTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_enable,
    input  wire             entry_enable,
    output wire             entry_clock,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    localparam integer LAST = DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST[INDEX_WIDTH-1:0];
    localparam [INDEX_WIDTH:0] FULL_COUNT = DEPTH[INDEX_WIDTH:0];

    reg  [INDEX_WIDTH-1:0] write_index;
    reg  [INDEX_WIDTH-1:0] read_index;
    reg  [INDEX_WIDTH:0]   count;
    wire [WIDTH*DEPTH-1:0] entries;

    // Entry clock gate. entry_enable must be high in every cycle with a push,
    // and push still selects the entry that loads.
    clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_enable),
        .gated_clk   (entry_clock)
    );

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [INDEX_WIDTH-1:0] INDEX = i;
            reg [WIDTH-1:0] value;

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    value <= {WIDTH{1'b0}};
                end else if (push && write_index == INDEX) begin
                    value <= push_data;
                end
            end

            assign entries[WIDTH*i +: WIDTH] = value;
        end
    endgenerate

    assign head = entries[WIDTH*read_index +: WIDTH];
    assign empty = (count == {(INDEX_WIDTH+1){1'b0}});
    assign full = (count == FULL_COUNT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_WIDTH{1'b0}};
            read_index <= {INDEX_WIDTH{1'b0}};
            count <= {(INDEX_WIDTH+1){1'b0}};
        end else begin
            if (push) begin
                write_index <= (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
            end
            if (pop) begin
                read_index <= (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

endmodule
