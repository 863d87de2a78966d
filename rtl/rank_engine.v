// Timing state of one rank. We keep one tCK down-counter per bank and per
// rank-wide rule, reload it from the programmed timings when this rank is
// granted a burst or a refresh, and turn the counters into the ok bits that
// the queues sample in phase 3. Refresh falls due on a staggered timer. A bank
// reservation holds a busy bank for a core whose head request waits on it, and
// a write hold stops writes of the rank for a core whose head read waits on
// tWTR or the refresh lockout.

module rank_engine #(
    parameter RANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire [1:0]  phase,
    input  wire        init_done,
    input  wire [1:0]  cfg_cl,
    input  wire [1:0]  cfg_trcd,
    input  wire [1:0]  cfg_trp,
    input  wire [2:0]  cfg_tras,
    input  wire [1:0]  cfg_twr,
    input  wire [1:0]  cfg_twtr,
    input  wire [3:0]  cfg_trc,
    input  wire [3:0]  cfg_trfc,
    input  wire [15:0] cfg_trefi,
    input  wire        grant_valid,
    input  wire [1:0]  grant_rank,
    input  wire [1:0]  grant_core,
    input  wire        grant_write,
    input  wire [1:0]  grant_bank,
    input  wire [1:0]  grant_position,
    input  wire        refresh_grant_valid,
    input  wire [1:0]  refresh_grant_rank,
    input  wire [3:0]  head_ready,
    input  wire [3:0]  head_write,
    input  wire [7:0]  head_bank,
    output reg  [3:0]  bank_read_ok,
    output reg  [3:0]  bank_write_ok,
    output reg         rank_read_ok,
    output reg         rank_write_ok,
    output reg         refresh_request,
    output reg  [3:0]  reserve_valid,
    output reg  [7:0]  reserve_core,
    output wire [3:0]  head_only
);

    // Bursts to this rank stop 8 tCK before its refresh is due. A write
    // decided at the last moment keeps the rank busy for up to 15 tCK, and the
    // next burst of another rank can take the following command slots, so
    // without the lead a REFRESH could come tREFI + 17 tCK after the previous
    // one, one more than the DRAM allows. The lead also leaves room for the
    // refreshes of other ranks that fall due at the same time.
    localparam [15:0] REFRESH_LEAD = 16'd8;

    localparam [1:0] RANK_ID = RANK[1:0];

    // Each busy counter holds the distance in tCK from the current internal
    // tCK to the earliest D that its rule allows for a read burst, or for
    // precharge_busy the earliest bus tCK of a REFRESH. A decision in the next
    // phase 0 has D two tCK ahead, so it is allowed at a count of 2 or less.
    // A write activates CL-1 tCK later than a read with the same D, which
    // gives the activate counters CL-1 tCK of slack for writes.
    reg  [19:0] bank_busy;
    reg  [4:0]  precharge_busy;
    reg  [3:0]  turnaround_busy;
    reg  [4:0]  refresh_lockout;
    reg  [15:0] refresh_timer;
    reg         write_hold_valid;
    reg  [1:0]  write_hold_core;

    wire tick = (phase == 2'd3);
    wire granted = grant_valid && (grant_rank == RANK_ID);
    wire refreshed = refresh_grant_valid && (refresh_grant_rank == RANK_ID);

    // The timers change only on a tick, a grant or refresh of this rank, or before init is done
    wire timers_clock;

    clock_gate u_gate_timers (
        .clk         (clk),
        .enable      (tick | granted | refreshed | ~init_done),
        .test_enable (scan_enable),
        .gated_clk   (timers_clock)
    );

    // Burst shape from the timing registers
    wire [1:0] read_activate = 2'd0 - cfg_cl - cfg_trcd;
    wire [1:0] write_activate = 2'd3 - cfg_trcd;
    wire [3:0] read_access_end = {2'b00, cfg_trcd} + 4'd4;
    wire [3:0] write_access_end = {2'b00, cfg_trcd} + {2'b00, cfg_twr} + 4'd5;
    wire [3:0] read_precharge = (read_access_end > {1'b0, cfg_tras}) ? read_access_end : {1'b0, cfg_tras};
    wire [3:0] write_precharge = (write_access_end > {1'b0, cfg_tras}) ? write_access_end : {1'b0, cfg_tras};
    wire [4:0] read_recovery = {1'b0, read_precharge} + {3'b000, cfg_trp};
    wire [4:0] write_recovery = {1'b0, write_precharge} + {3'b000, cfg_trp};
    wire [4:0] read_cycle = (read_recovery > {1'b0, cfg_trc}) ? read_recovery : {1'b0, cfg_trc};
    wire [4:0] write_cycle = (write_recovery > {1'b0, cfg_trc}) ? write_recovery : {1'b0, cfg_trc};

    // Counter loads, registered because the timings are static
    reg [4:0] read_bank_load;
    reg [4:0] write_bank_load;
    reg [4:0] read_precharge_load;
    reg [4:0] write_precharge_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank_load <= 5'd0;
            write_bank_load <= 5'd0;
            read_precharge_load <= 5'd0;
            write_precharge_load <= 5'd0;
        end else begin
            read_bank_load <= read_cycle + 5'd1;
            write_bank_load <= write_cycle + {3'b000, cfg_cl};
            read_precharge_load <= read_recovery + {3'b000, read_activate} + 5'd1;
            write_precharge_load <= write_recovery + {3'b000, write_activate} + 5'd1;
        end
    end

    wire [3:0] turnaround_load = {2'b00, cfg_cl} + {2'b00, cfg_twtr} + 4'd5;
    wire [4:0] lockout_load = {1'b0, cfg_trfc} + {3'b000, cfg_cl} + {3'b000, cfg_trcd} - 5'd3;
    wire [4:0] precharge_load = grant_write ? write_precharge_load : read_precharge_load;
    wire [2:0] write_slack = {1'b0, cfg_cl} + 3'd1;

    // Bank timers
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            always @(posedge timers_clock or negedge rst_n) begin
                if (!rst_n)
                    bank_busy[5*bank +: 5] <= 5'd0;
                else if (granted && (grant_bank == bank))
                    bank_busy[5*bank +: 5] <= grant_write ? write_bank_load : read_bank_load;
                else if (tick && (bank_busy[5*bank +: 5] != 5'd0))
                    bank_busy[5*bank +: 5] <= bank_busy[5*bank +: 5] - 5'd1;
            end
        end
    endgenerate

    // Rank timers
    always @(posedge timers_clock or negedge rst_n) begin
        if (!rst_n) begin
            precharge_busy <= 5'd0;
            turnaround_busy <= 4'd0;
            refresh_lockout <= 5'd0;
        end else begin
            if (granted && (precharge_load > precharge_busy))
                precharge_busy <= precharge_load;
            else if (tick && (precharge_busy != 5'd0))
                precharge_busy <= precharge_busy - 5'd1;

            if (granted && grant_write)
                turnaround_busy <= turnaround_load;
            else if (tick && (turnaround_busy != 4'd0))
                turnaround_busy <= turnaround_busy - 4'd1;

            if (refreshed)
                refresh_lockout <= lockout_load;
            else if (tick && (refresh_lockout != 5'd0))
                refresh_lockout <= refresh_lockout - 5'd1;
        end
    end

    // Refresh timer, held at its staggered start of (RANK+1)*tREFI/4 until
    // init is done
    wire [15:0] stagger;

    generate
        if (RANK == 0) begin : g_quarter
            assign stagger = {2'b00, cfg_trefi[15:2]};
        end else if (RANK == 1) begin : g_half
            assign stagger = {1'b0, cfg_trefi[15:1]};
        end else if (RANK == 2) begin : g_three_quarters
            assign stagger = cfg_trefi - {2'b00, cfg_trefi[15:2]} - {15'd0, |cfg_trefi[1:0]};
        end else begin : g_whole
            assign stagger = cfg_trefi;
        end
    endgenerate

    always @(posedge timers_clock or negedge rst_n) begin
        if (!rst_n)
            refresh_timer <= 16'd0;
        else if (!init_done)
            refresh_timer <= stagger;
        else if (refreshed)
            refresh_timer <= cfg_trefi;
        else if (tick && (refresh_timer != 16'd0))
            refresh_timer <= refresh_timer - 16'd1;
    end

    // Ok bits for the next decision
    wire refresh_near = (refresh_timer <= REFRESH_LEAD);

    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_ok <= 4'd0;
            bank_write_ok <= 4'd0;
            rank_read_ok <= 1'b0;
            rank_write_ok <= 1'b0;
            refresh_request <= 1'b0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                bank_read_ok[index] <= (bank_busy[5*index +: 5] <= 5'd2);
                bank_write_ok[index] <= (bank_busy[5*index +: 5] <= {2'b00, write_slack}) && (!write_hold_valid || reserve_valid[index]);
            end
            rank_read_ok <= !refresh_near && (refresh_lockout <= 5'd2) && (turnaround_busy <= 4'd2);
            rank_write_ok <= !refresh_near && (refresh_lockout <= {2'b00, write_slack});
            refresh_request <= (refresh_timer == 16'd0) && (precharge_busy <= 5'd2);
        end
    end

    // Bank reservations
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

    // Why each core's head request waits. A head is ready when its order tag
    // and line allow it, so only bank or rank timing can hold it back, and it
    // stays ready until that core issues. The decision in phase 0 used ok
    // bits registered from the rank counters before the tick that opened
    // this phase 0, and rank_waiting is sampled in the same phase 0 from
    // the counters after that tick, one lower unless already at 0 (a grant
    // or refresh reloads them only in phase 1). A count above 1 here is
    // therefore exactly the count above 2 that kept the read back at the
    // decision, for tWTR and the refresh lockout alike, at every CL.
    wire [3:0] bank_waiting;
    wire [3:0] rank_waiting;

    genvar core;
    generate
        for (core = 0; core < 4; core = core + 1) begin : g_head
            wire [1:0] bank_of_head = head_bank[2*core +: 2];
            wire       bank_ok = head_write[core] ? bank_write_ok[bank_of_head] : bank_read_ok[bank_of_head];

            assign bank_waiting[core] = head_ready[core] && !bank_ok;
            assign rank_waiting[core] = head_ready[core] && !head_write[core] &&
                                        ((turnaround_busy > 4'd1) || (refresh_lockout > 5'd1));
        end
    endgenerate

    // The ok bits move on in phase 1, so the claims use what the queues saw
    // in the decision cycle. Otherwise a bank that frees up in the next tCK
    // looks ready at the grant and the losing core never reserves it.
    reg [3:0] bank_waiting_seen;
    reg [3:0] rank_waiting_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_waiting_seen <= 4'd0;
            rank_waiting_seen <= 4'd0;
        end else if (phase == 2'd0) begin
            bank_waiting_seen <= bank_waiting;
            rank_waiting_seen <= rank_waiting;
        end
    end

    // Cores whose head was passed over at this grant: those after the last
    // granted core of this rank and before the granted one, and the granted
    // core itself when it issues a younger entry of its window. Only they may
    // claim, so the core whose turn was lost gets the bank, not the one that
    // follows the winner.
    reg  [1:0] last_core;
    wire [3:0] passed_over;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_core <= 2'd3;
        else if (granted)
            last_core <= grant_core;
    end

    generate
        for (core = 0; core < 4; core = core + 1) begin : g_passed
            localparam [1:0] CORE_ID = core;

            // a core that wins twice in a row has passed over all the others
            wire [1:0] distance = CORE_ID - last_core;
            wire [2:0] winner_distance = (grant_core == last_core) ? 3'd4 : {1'b0, grant_core - last_core};

            assign passed_over[core] = ((distance != 2'd0) && ({1'b0, distance} < winner_distance)) ||
                                       ((CORE_ID == grant_core) && (grant_position != 2'd0));
        end
    endgenerate

    // Bank reservations. A reservation also ends when its core's head is no
    // longer ready, which happens only when that core issued another request
    // and used up its read slots; otherwise a stalled read port could keep
    // the bank from the other cores for ever.
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_reserve
            localparam [1:0] BANK_ID = bank;

            wire [3:0] claim;
            wire [1:0] owner = reserve_core[2*bank +: 2];

            for (core = 0; core < 4; core = core + 1) begin : g_claim
                assign claim[core] = bank_waiting_seen[core] && passed_over[core] && (head_bank[2*core +: 2] == BANK_ID) &&
                                     !(write_hold_valid && head_write[core]);
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    reserve_valid[bank] <= 1'b0;
                    reserve_core[2*bank +: 2] <= 2'd0;
                end else if (granted && !reserve_valid[bank] && (claim != 4'd0)) begin
                    reserve_valid[bank] <= 1'b1;
                    reserve_core[2*bank +: 2] <= next_in_turn(claim, grant_core);
                end else if (granted && (grant_bank == BANK_ID) && (owner == grant_core)) begin
                    reserve_valid[bank] <= 1'b0;
                end else if (!head_ready[owner]) begin
                    reserve_valid[bank] <= 1'b0;
                end
            end
        end
    endgenerate

    // Write hold. Under a stream of writes a read of the same rank never
    // meets tWTR at its turn, and after a REFRESH a write clears the lockout
    // first, because a write's slack covers both. The first core whose head
    // read waits on either when it is passed over stops further writes of the
    // rank until it has issued. A write that already holds its bank still
    // goes, since the read may need that bank too, and no new write takes a
    // bank meanwhile. The hold acts through bank_write_ok.
    wire [3:0] hold_claim = rank_waiting_seen & passed_over;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_hold_valid <= 1'b0;
            write_hold_core <= 2'd0;
        end else if (granted && !write_hold_valid && (hold_claim != 4'd0)) begin
            write_hold_valid <= 1'b1;
            write_hold_core <= next_in_turn(hold_claim, grant_core);
        end else if (granted && !grant_write && (write_hold_core == grant_core)) begin
            write_hold_valid <= 1'b0;
        end else if (!head_ready[write_hold_core] || head_write[write_hold_core]) begin
            write_hold_valid <= 1'b0;
        end
    end

    // A core that holds a bank or the write hold offers only its head, so its
    // younger reads cannot use up the read slots that the head needs
    generate
        for (core = 0; core < 4; core = core + 1) begin : g_head_only
            localparam [1:0] CORE_ID = core;

            wire [3:0] owns_bank;

            for (bank = 0; bank < 4; bank = bank + 1) begin : g_owns
                assign owns_bank[bank] = reserve_valid[bank] && (reserve_core[2*bank +: 2] == CORE_ID);
            end

            assign head_only[core] = (|owns_bank) || (write_hold_valid && (write_hold_core == CORE_ID));
        end
    endgenerate

endmodule
