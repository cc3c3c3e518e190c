module ptg_aclk_gen (
    input  wire cclk,
    input  wire core_rst_n,
    input  wire axi_rst_n,
    input  wire test_mode,
    output wire aclk,
    output wire aclk_phase,
    output wire cfg_load
);

    reg toggle;
    reg started;

    // Hold the divider only while both domains are in reset, so that aclk and
    // its phase run on through a reset of either domain alone.
    wire hold = !core_rst_n && !axi_rst_n;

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

    always @(posedge cclk) begin
        if (!hold) begin
            assert (!(cfg_load && aclk_phase));
        end
    end

endmodule
