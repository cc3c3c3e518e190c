module ptg_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg  stage1;
    reg  stage2;
    wire functional;

    // asynchronous assertion, synchronous release
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The test bypass is built from kit cells because synthesis otherwise adds
    // a consensus term that lets the raw reset past the synchronizer.
    INVx1_ASAP7_75t_R u_mode_inv (
        .A(test_mode),
        .Y(functional)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1(test_mode),
        .A2(rst_n_in),
        .B1(functional),
        .B2(stage2),
        .Y(rst_n_out)
    );

endmodule
