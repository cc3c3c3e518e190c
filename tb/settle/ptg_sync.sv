// Simulation model of the two-flop synchronizer with a first stage that may
// settle late. It replaces rtl/common/ptg_sync.v in the settling runs of the
// testbench (make settle) and is never synthesized.
//
// A bit whose input changed since the previous edge of clk is taken either at
// this edge or at the next one, as on silicon when the input changes close to
// the edge and the first flop resolves to the old value. The choice is made
// per bit and per edge from a generator seeded by +settle_seed=N and by the
// instance's path, so a run repeats exactly for the same seed. Without the
// plusarg every bit is taken at once, as in the RTL.
module ptg_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] d_seen;
    ptg_settle_source source ();

    always @(posedge clk) begin
        for (int i = 0; i < WIDTH; i++) begin
            if (d[i] !== d_seen[i] && source.late())
                stage1[i] <= d_seen[i];
            else
                stage1[i] <= d[i];
        end
        d_seen <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
