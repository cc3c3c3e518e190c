module ptg_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_load,
    input  wire        aclk_phase,
    input  wire        cfg_enable,
    input  wire [63:0] cfg_rate,
    input  wire [63:0] cfg_depth,
    input  wire [3:0]  record_waiting,
    input  wire        advance,
    output reg  [3:0]  grant,
    output reg         enabled
);

    // one report in 16.8 fixed point
    localparam [24:0] REPORT_COST = 25'd40960;

    // settings taken from aclk registers, with the limits of the two sums
    // worked out at load time so that each compare runs beside its adder
    reg [15:0] rate [0:3];
    reg [24:0] rate_less_cost [0:3];
    reg [15:0] depth [0:3];
    reg [25:0] limit_kept [0:3];
    reg [25:0] limit_paid [0:3];

    reg [23:0] tokens [0:3];
    reg [3:0]  funded;
    reg [1:0]  last;
    reg [2:0]  spacing;

    integer i;

    // After a core reset, enable follows one load behind the other settings,
    // so that the report counters take their start values first.
    reg primed;

    always @(posedge clk) begin
        if (!rst_n) begin
            primed <= 1'b0;
            enabled <= 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                rate[i] <= 16'd0;
                rate_less_cost[i] <= 25'd0;
                depth[i] <= 16'd0;
                limit_kept[i] <= 26'd0;
                limit_paid[i] <= 26'd0;
            end
        end else if (cfg_load) begin
            primed <= 1'b1;
            enabled <= cfg_enable && primed;
            for (i = 0; i < 4; i = i + 1) begin
                rate[i] <= cfg_rate[16*i +: 16];
                rate_less_cost[i] <= {9'd0, cfg_rate[16*i +: 16]} - REPORT_COST;
                depth[i] <= cfg_depth[16*i +: 16];
                limit_kept[i] <= {2'd0, cfg_depth[16*i +: 16], 8'd0} - {10'd0, cfg_rate[16*i +: 16]};
                limit_paid[i] <= {2'd0, cfg_depth[16*i +: 16], 8'd0} - {10'd0, cfg_rate[16*i +: 16]} + {1'b0, REPORT_COST};
            end
        end
    end

    // eligibility
    reg [3:0] eligible;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            eligible[i] = enabled && record_waiting[i] && funded[i];
        end
    end

    // round robin, first eligible queue after the last one granted
    reg       pick_valid;
    reg [1:0] pick;
    reg [1:0] candidate;
    integer   step;

    always @(*) begin
        pick_valid = 1'b0;
        pick = last;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last + step[1:0];
            if (eligible[candidate]) begin
                pick_valid = 1'b1;
                pick = candidate;
            end
        end
    end

    wire       can_grant = advance && (spacing == 3'd0);
    wire [3:0] grant_now = (can_grant && pick_valid) ? (4'b0001 << pick) : 4'b0000;

    // token buckets, tokens + rate (less one report when granted), capped at depth
    reg [24:0] sum_kept [0:3];
    reg [24:0] sum_paid [0:3];
    reg [23:0] cap [0:3];
    reg [23:0] tokens_kept [0:3];
    reg [23:0] tokens_paid [0:3];
    reg [3:0]  funded_kept;
    reg [3:0]  funded_paid;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            cap[i] = {depth[i], 8'd0};
            sum_kept[i] = {1'b0, tokens[i]} + {9'd0, rate[i]};
            sum_paid[i] = {1'b0, tokens[i]} + rate_less_cost[i];
            tokens_kept[i] = ($signed({2'd0, tokens[i]}) > $signed(limit_kept[i])) ? cap[i] : sum_kept[i][23:0];
            tokens_paid[i] = ($signed({2'd0, tokens[i]}) > $signed(limit_paid[i])) ? cap[i] : sum_paid[i][23:0];
            funded_kept[i] = ({1'b0, tokens_kept[i]} >= REPORT_COST);
            funded_paid[i] = ({1'b0, tokens_paid[i]} >= REPORT_COST);
        end
    end

    // The threshold is kept as a flag beside the count, which takes the compare
    // out of the grant loop.

    always @(posedge clk) begin
        if (!rst_n) begin
            funded <= 4'b0000;
            for (i = 0; i < 4; i = i + 1) begin
                tokens[i] <= 24'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                tokens[i] <= grant_now[i] ? tokens_paid[i] : tokens_kept[i];
                funded[i] <= grant_now[i] ? funded_paid[i] : funded_kept[i];
            end
        end
    end

    // grant register holds through an egress stall, so that every unit sees it
    // on the same advancing edge
    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 4'b0000;
            last <= 2'd3;
            spacing <= 3'd0;
        end else begin
            if (advance) begin
                grant <= grant_now;
            end
            if (grant_now != 4'b0000) begin
                last <= pick;
                spacing <= 3'd4;
            end else if (advance && (spacing != 3'd0)) begin
                spacing <= spacing - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(cfg_load && aclk_phase));
        end
    end

endmodule
