// Issue decision, made in phase 0 of every internal tCK once init is done.
// When 5 tCK have passed since the last burst, we pick the next rank with a
// candidate after the rank granted last, then the next core of that rank after
// its own last one, and register the winner as the grant for phase 1. Without
// a burst, a requested refresh gets the decision's bus tCK if the burst in
// flight has no command there.

module rank_scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire [1:0]   phase,
    input  wire         init_done,
    input  wire [1:0]   cfg_cl,
    input  wire [1:0]   cfg_trcd,
    input  wire [15:0]  candidate_valid,
    input  wire [15:0]  candidate_write,
    input  wire [31:0]  candidate_bank,
    input  wire [207:0] candidate_row,
    input  wire [95:0]  candidate_column,
    input  wire [63:0]  candidate_id,
    input  wire [31:0]  candidate_slot,
    input  wire [31:0]  candidate_position,
    input  wire [3:0]   refresh_request,
    output reg          grant_valid,
    output reg  [1:0]   grant_rank,
    output reg  [1:0]   grant_core,
    output reg          grant_write,
    output reg  [1:0]   grant_bank,
    output reg  [12:0]  grant_row,
    output reg  [5:0]   grant_column,
    output reg  [3:0]   grant_id,
    output reg  [1:0]   grant_slot,
    output reg  [1:0]   grant_position,
    output reg          refresh_grant_valid,
    output reg  [1:0]   refresh_grant_rank
);

    function [1:0] next_in_turn;
        input [3:0] request;
        input [1:0] last;
        begin
            next_in_turn = last;
            if (request[last + 2'd3])
                next_in_turn = last + 2'd3;
            if (request[last + 2'd2])
                next_in_turn = last + 2'd2;
            if (request[last + 2'd1])
                next_in_turn = last + 2'd1;
        end
    endfunction

    reg [7:0] core_pointer;
    reg [2:0] burst_age;

    // Round robin over ranks, then cores
    wire [3:0] rank_active;
    wire [7:0] core_choices;

    genvar rank;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_rank
            assign rank_active[rank] = |candidate_valid[4*rank +: 4];
            assign core_choices[2*rank +: 2] = next_in_turn(candidate_valid[4*rank +: 4], core_pointer[2*rank +: 2]);
        end
    endgenerate

    wire [1:0] rank_choice = next_in_turn(rank_active, grant_rank);

    // Command slots of the burst in flight, as tCK after its D
    wire [1:0] activate_offset = grant_write ? (2'd3 - cfg_trcd) : (2'd0 - cfg_cl - cfg_trcd);
    wire [1:0] access_offset = grant_write ? 2'd3 : (2'd0 - cfg_cl);
    wire slot_taken = (burst_age == {1'b0, activate_offset}) || (burst_age == {1'b0, access_offset});

    wire decision_phase = init_done && (phase == 2'd0);
    wire burst_decision = decision_phase && (burst_age == 3'd5) && (candidate_valid != 16'd0);
    wire refresh_decision = decision_phase && !burst_decision && (refresh_request != 4'd0) && !slot_taken;

    // Winning candidate, the core within each rank chosen beside the rank
    function [29:0] select_entry;
        input [119:0] group;
        input [1:0]   which;
        begin
            case (which)
                2'd0:    select_entry = group[29:0];
                2'd1:    select_entry = group[59:30];
                2'd2:    select_entry = group[89:60];
                default: select_entry = group[119:90];
            endcase
        end
    endfunction

    wire [479:0] entries;
    wire [119:0] rank_entries;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
            assign entries[30*pair +: 30] = {candidate_write[pair],
                                             candidate_bank[2*pair +: 2],
                                             candidate_row[13*pair +: 13],
                                             candidate_column[6*pair +: 6],
                                             candidate_id[4*pair +: 4],
                                             candidate_slot[2*pair +: 2],
                                             candidate_position[2*pair +: 2]};
        end
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_rank_entry
            assign rank_entries[30*rank +: 30] = select_entry(entries[120*rank +: 120], core_choices[2*rank +: 2]);
        end
    endgenerate

    wire [29:0] chosen = select_entry(rank_entries, rank_choice);
    wire        chosen_write = chosen[29];

    // Burst grant. The grant fields hold until the next burst decision,
    // because ddr_command reads them for the whole burst timeline.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
        end else begin
            grant_valid <= burst_decision;
        end
    end

    wire grant_clock;

    clock_gate u_gate_grant (
        .clk         (clk),
        .enable      (burst_decision),
        .test_enable (scan_enable),
        .gated_clk   (grant_clock)
    );

    always @(posedge grant_clock or negedge rst_n) begin
        if (!rst_n) begin
            grant_rank <= 2'd0;
            grant_core <= 2'd0;
            grant_write <= 1'b0;
            grant_bank <= 2'd0;
            grant_row <= 13'd0;
            grant_column <= 6'd0;
            grant_id <= 4'd0;
            grant_slot <= 2'd0;
            grant_position <= 2'd0;
        end else begin
            grant_rank <= rank_choice;
            grant_core <= core_choices[2*rank_choice +: 2];
            grant_write <= chosen_write;
            grant_bank <= chosen[28:27];
            grant_row <= chosen[26:14];
            grant_column <= chosen[13:8];
            grant_id <= chosen[7:4];
            grant_slot <= chosen[3:2];
            grant_position <= chosen[1:0];
        end
    end

    // Core pointer of each rank. Each slice has its own register with a fixed
    // index, because the slang front end drops a part-select written at a
    // variable index.
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_pointer
            always @(posedge grant_clock or negedge rst_n) begin
                if (!rst_n)
                    core_pointer[2*rank +: 2] <= 2'd0;
                else if (burst_decision && (rank_choice == rank))
                    core_pointer[2*rank +: 2] <= core_choices[2*rank +: 2];
            end
        end
    endgenerate

    // tCK since the last burst decision, which is also the offset from that
    // burst's D to the bus tCK of the current decision
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            burst_age <= 3'd5;
        else if (burst_decision)
            burst_age <= 3'd1;
        else if ((phase == 2'd0) && (burst_age != 3'd5))
            burst_age <= burst_age + 3'd1;
    end

    // Refresh grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_grant_valid <= 1'b0;
            refresh_grant_rank <= 2'd0;
        end else begin
            refresh_grant_valid <= refresh_decision;
            if (refresh_decision)
                refresh_grant_rank <= next_in_turn(refresh_request, refresh_grant_rank);
        end
    end

endmodule
