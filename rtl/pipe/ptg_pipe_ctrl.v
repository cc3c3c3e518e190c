module ptg_pipe_ctrl (
    input  wire        pclk,
    input  wire        prst_n,
    input  wire        cclk,
    input  wire        crst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // resets
    output wire        pipe_rst_n,
    output reg         pipe_reset,
    output wire        pipe_reset_seen,
    output wire        core_rst_n,
    output reg         core_reset,
    output wire        core_reset_seen,

    // settings
    input  wire        cfg_valid,
    input  wire [5:0]  cfg_window,
    input  wire [3:0]  cfg_tick_shift,
    input  wire [23:0] cfg_lat_t0,
    input  wire [23:0] cfg_lat_t1,
    input  wire [23:0] cfg_lat_t2,
    output reg  [5:0]  window,
    output reg  [3:0]  tick_shift,
    output reg  [23:0] lat_t0,
    output reg  [23:0] lat_t1,
    output reg  [23:0] lat_t2,

    // events
    input  wire        cand_valid,
    input  wire        cnt_accepted,
    input  wire        cnt_dedup_drop,
    input  wire        cnt_overflow,

    // status
    input  wire        sts_req,
    output reg         sts_ack,
    output reg  [31:0] sts_candidates,
    output reg  [31:0] sts_records,
    output reg  [31:0] sts_dedup_drops,
    output reg  [31:0] sts_overflow_drops
);

    // own-domain resets
    ptg_reset_sync u_pipe_reset_sync (
        .clk       (pclk),
        .rst_n_in  (prst_n),
        .test_mode (test_mode),
        .rst_n_out (pipe_rst_n)
    );

    ptg_reset_sync u_core_reset_sync (
        .clk       (cclk),
        .rst_n_in  (crst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // each domain publishes its reset as a flag one register behind the
    // synchronizer, so the FIFO can order its count changes against it.
    always @(posedge pclk) begin
        pipe_reset <= !pipe_rst_n;
    end

    always @(posedge cclk) begin
        core_reset <= !core_rst_n;
    end

    ptg_sync u_pipe_reset_cross (
        .clk (cclk),
        .d   (pipe_reset),
        .q   (pipe_reset_seen)
    );

    ptg_sync u_core_reset_cross (
        .clk (pclk),
        .d   (core_reset),
        .q   (core_reset_seen)
    );

    // settings shadow
    wire cfg_loaded;
    wire cfg_clk;

    ptg_sync u_cfg_sync (
        .clk (pclk),
        .d   (cfg_valid),
        .q   (cfg_loaded)
    );

    ptg_clock_gate u_cfg_gate (
        .clk         (pclk),
        .enable      (cfg_loaded || !pipe_rst_n),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        if (!pipe_rst_n) begin
            window <= 6'd0;
            tick_shift <= 4'd0;
            lat_t0 <= 24'd0;
            lat_t1 <= 24'd0;
            lat_t2 <= 24'd0;
        end else begin
            window <= cfg_window;
            tick_shift <= cfg_tick_shift;
            lat_t0 <= cfg_lat_t0;
            lat_t1 <= cfg_lat_t1;
            lat_t2 <= cfg_lat_t2;
        end
    end

    // counters
    reg [31:0] candidates;
    reg [31:0] records;
    reg [31:0] dedup_drops;
    reg [31:0] overflow_drops;

    always @(posedge pclk) begin
        if (!pipe_rst_n) begin
            candidates <= 32'd0;
            records <= 32'd0;
            dedup_drops <= 32'd0;
            overflow_drops <= 32'd0;
        end else begin
            if (cand_valid)
                candidates <= candidates + 32'd1;
            if (cnt_accepted)
                records <= records + 32'd1;
            if (cnt_dedup_drop)
                dedup_drops <= dedup_drops + 32'd1;
            if (cnt_overflow)
                overflow_drops <= overflow_drops + 32'd1;
        end
    end

    // status handshake
    wire sts_requested;
    wire snapshot = sts_requested && !sts_ack;
    wire snapshot_clk;

    ptg_sync u_sts_sync (
        .clk (pclk),
        .d   (sts_req),
        .q   (sts_requested)
    );

    always @(posedge pclk) begin
        if (!pipe_rst_n)
            sts_ack <= 1'b0;
        else if (snapshot)
            sts_ack <= 1'b1;
        else if (!sts_requested)
            sts_ack <= 1'b0;
    end

    // The snapshot keeps its value through a pipe reset, because the top can
    // still take it for two aclk edges after the acknowledge falls. Its gate
    // takes the registered reset flag, so that the reset's asynchronous
    // assertion cannot clip a snapshot edge.
    ptg_clock_gate u_snapshot_gate (
        .clk         (pclk),
        .enable      (snapshot && !pipe_reset),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        sts_candidates <= candidates;
        sts_records <= records;
        sts_dedup_drops <= dedup_drops;
        sts_overflow_drops <= overflow_drops;
    end

endmodule
