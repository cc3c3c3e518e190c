module ptg_aclk_gen (
    input  wire cclk,
    input  wire core_rst_n,
    input  wire axi_rst_n,
    input  wire test_mode,
    output wire aclk,
    output wire aclk_phase,
    output wire cfg_load
);

    reg       toggle;
    reg       started;
    reg [2:0] both_low;

    // Hold the divider only once both domains' resets have been low together
    // for four edges. Their synchronizers release two or three edges after
    // the pins, so a reset that follows the other's release overlaps it
    // inside for up to three edges although the pins never were low together.
    wire resets_low = !core_rst_n && !axi_rst_n;
    wire hold = resets_low && (&both_low);

    always @(posedge cclk) begin
        both_low <= {both_low[1:0], resets_low};
    end

    always @(posedge cclk) begin
        if (hold) begin
            toggle <= 1'b0;
        end else begin
            toggle <= !toggle;
        end
    end

    // aclk stops while the divider is held, so aclk registers are stale until
    // its first edge. Shadow loads wait for that edge.
    always @(posedge cclk) begin
        if (hold) begin
            started <= 1'b0;
        end else if (toggle) begin
            started <= 1'b1;
        end
    end

    ptg_clock_gate u_gate (
        .clk         (cclk),
        .enable      (toggle),
        .test_enable (test_mode),
        .gated_clk   (aclk)
    );

    assign aclk_phase = toggle;

    // cclk registers that take aclk values load only between two aclk edges,
    // which gives those paths a full cclk period and no same-edge hold race
    assign cfg_load = started && !toggle;

endmodule
