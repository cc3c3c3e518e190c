module ptg_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_load,
    input  wire        aclk_phase,
    input  wire        cfg_enable,
    input  wire [63:0] cfg_rate,
    input  wire [63:0] cfg_depth,
    input  wire [3:0]  record_waiting,
    input  wire        advance,
    output reg  [3:0]  grant,
    output reg         grant_new,
    output reg         enabled
);

    // one report in 16.8 fixed point
    localparam [25:0] REPORT_COST = 26'd40960;

    integer i;

    // Settings are taken from aclk registers with the bounds of the token
    // update worked out at load time, so that no adder sits in front of a
    // compare inside the loop.
    reg [15:0] rate [0:3];
    reg [23:0] rate_less_cost [0:3];
    reg [15:0] depth [0:3];
    reg [25:0] limit_kept [0:3];
    reg [25:0] limit_paid [0:3];
    reg [25:0] floor_kept [0:3];
    reg [25:0] floor_paid [0:3];
    reg [3:0]  deep_enough;

    // After a core reset, enable follows one load behind the other settings,
    // so that the report counters take their start values first.
    reg primed;

    wire settings_load = cfg_load || !rst_n;
    wire settings_clk;

    ptg_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_load),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        if (!rst_n) begin
            primed <= 1'b0;
            enabled <= 1'b0;
            deep_enough <= 4'b0000;
            for (i = 0; i < 4; i = i + 1) begin
                rate[i] <= 16'd0;
                rate_less_cost[i] <= 24'd0;
                depth[i] <= 16'd0;
                limit_kept[i] <= 26'd0;
                limit_paid[i] <= 26'd0;
                floor_kept[i] <= 26'd0;
                floor_paid[i] <= 26'd0;
            end
        end else begin
            primed <= 1'b1;
            enabled <= cfg_enable && primed;
            for (i = 0; i < 4; i = i + 1) begin
                rate[i] <= cfg_rate[16*i +: 16];
                rate_less_cost[i] <= {8'd0, cfg_rate[16*i +: 16]} - REPORT_COST[23:0];
                depth[i] <= cfg_depth[16*i +: 16];
                limit_kept[i] <= {2'd0, cfg_depth[16*i +: 16], 8'd0} - {10'd0, cfg_rate[16*i +: 16]};
                limit_paid[i] <= {2'd0, cfg_depth[16*i +: 16], 8'd0} - {10'd0, cfg_rate[16*i +: 16]} + REPORT_COST;
                floor_kept[i] <= REPORT_COST - {10'd0, cfg_rate[16*i +: 16]};
                floor_paid[i] <= {REPORT_COST[24:0], 1'b0} - {10'd0, cfg_rate[16*i +: 16]};
                deep_enough[i] <= ({cfg_depth[16*i +: 16], 8'd0} >= REPORT_COST[23:0]);
            end
        end
    end

    reg [23:0] tokens [0:3];
    reg [3:0]  funded;
    reg [2:0]  spacing;
    reg        spaced;

    // Round robin, first eligible queue after the last one granted. The order
    // is kept as a mask per queue of the queues offered before it, so the
    // grant is two gates deep.
    reg [3:0] ahead [0:3];
    reg [3:0] eligible;
    reg [3:0] grant_now;

    // A report takes its header from the copies at the edge after its grant,
    // so no grant is made at an edge at which the copies load a cleared
    // enable. The enable reaches the grant only through this cell, whose
    // other input cfg_load is low at every edge that coincides with an aclk
    // edge, and the constraints relax the hold of that one input.
    wire enable_clearing;

    AO22x1_ASAP7_75t_R u_enable_clearing (
        .A1 (cfg_load),
        .A2 (!cfg_enable),
        .B1 (1'b0),
        .B2 (1'b0),
        .Y  (enable_clearing)
    );

    wire can_grant = advance && spaced && !enable_clearing;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            eligible[i] = enabled && record_waiting[i] && funded[i];
        end
        for (i = 0; i < 4; i = i + 1) begin
            grant_now[i] = can_grant && eligible[i] && ((eligible & ahead[i]) == 4'b0000);
        end
    end

    // order after a grant to queue g: g + 1, g + 2, g + 3, g
    function [3:0] ahead_after;
        input [1:0] granted;
        input [1:0] queue;
        reg   [1:0] rank;
        reg   [1:0] other_rank;
        integer     other;
        begin
            rank = queue - granted - 2'd1;
            for (other = 0; other < 4; other = other + 1) begin
                other_rank = other[1:0] - granted - 2'd1;
                ahead_after[other] = (other_rank < rank);
            end
        end
    endfunction

    reg [3:0] ahead_next [0:3];
    integer   g;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            ahead_next[i] = ahead[i];
            for (g = 0; g < 4; g = g + 1) begin
                if (grant_now[g]) begin
                    ahead_next[i] = ahead_after(g[1:0], i[1:0]);
                end
            end
        end
    end

    // Token update, min(tokens + rate - cost, depth), with and without the
    // cost, in two adders. The funded flag is kept beside the count so that
    // the grant reads no compare. min(a, b) >= cost holds exactly when
    // a >= cost and b >= cost, which turns the flag into a compare of the old
    // count.
    reg [23:0] tokens_kept [0:3];
    reg [23:0] tokens_paid [0:3];
    reg [3:0]  funded_kept;
    reg [3:0]  funded_paid;
    reg [23:0] sum_kept;
    reg [23:0] sum_paid;
    reg [25:0] tokens_wide;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            tokens_wide = {2'd0, tokens[i]};
            sum_kept = tokens[i] + {8'd0, rate[i]};
            sum_paid = tokens[i] + rate_less_cost[i];
            tokens_kept[i] = ($signed(tokens_wide) > $signed(limit_kept[i])) ? {depth[i], 8'd0} : sum_kept;
            tokens_paid[i] = ($signed(tokens_wide) > $signed(limit_paid[i])) ? {depth[i], 8'd0} : sum_paid;
            funded_kept[i] = deep_enough[i] && ($signed(tokens_wide) >= $signed(floor_kept[i]));
            funded_paid[i] = deep_enough[i] && ($signed(tokens_wide) >= $signed(floor_paid[i]));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            funded <= 4'b0000;
            for (i = 0; i < 4; i = i + 1) begin
                tokens[i] <= 24'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                // The grant picks the result with masks, after both adders,
                // rather than choosing an operand of one adder ahead of it.
                tokens[i] <= (tokens_paid[i] & {24{grant_now[i]}}) | (tokens_kept[i] & {24{!grant_now[i]}});
                funded[i] <= (funded_paid[i] && grant_now[i]) || (funded_kept[i] && !grant_now[i]);
            end
        end
    end

    // The grant holds through an egress stall and is taken by the queue and
    // the assembly at the next advancing edge. grant_new marks the cycle
    // after the grant, whatever the egress does.
    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 4'b0000;
            grant_new <= 1'b0;
            spacing <= 3'd0;
            spaced <= 1'b1;
            for (i = 0; i < 4; i = i + 1) begin
                ahead[i] <= ahead_after(2'd3, i[1:0]);
            end
        end else begin
            grant_new <= (grant_now != 4'b0000);
            if (advance) begin
                grant <= grant_now;
            end
            for (i = 0; i < 4; i = i + 1) begin
                ahead[i] <= ahead_next[i];
            end
            if (grant_now != 4'b0000) begin
                spacing <= 3'd4;
                spaced <= 1'b0;
            end else if (advance && (spacing != 3'd0)) begin
                spacing <= spacing - 3'd1;
                spaced <= (spacing == 3'd1);
            end
        end
    end

    // the hold exceptions on aclk data stand only while both stay low at every
    // aclk edge
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(settings_load && aclk_phase));
            assert (!(enable_clearing && aclk_phase));
        end
    end

endmodule
