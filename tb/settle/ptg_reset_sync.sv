// Simulation model of the reset synchronizer with a release edge that may
// settle late, for the settling runs of the testbench (make settle). It is
// never synthesized.
//
// Assertion stays asynchronous. At the first edge after rst_n_in rose, the
// first stage takes the release either at that edge or at the next one,
// chosen as in the settling model of ptg_sync, and the choice is written to
// ptg_settle_pkg for the testbench's reference model.
module ptg_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg    stage1;
    reg    stage2;
    reg    released_seen;
    bit    late;
    string path;
    wire   functional;
    ptg_settle_source source ();

    initial path = $sformatf("%m");

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            released_seen <= 1'b0;
        end else begin
            if (!released_seen) begin
                late = source.late();
                ptg_settle_pkg::late_release[path] = late;
                stage1 <= !late;
            end else begin
                stage1 <= 1'b1;
            end
            stage2 <= stage1;
            released_seen <= 1'b1;
        end
    end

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
