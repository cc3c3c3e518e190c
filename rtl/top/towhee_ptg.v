module towhee_ptg (
    input  wire          pclk0,
    input  wire          pclk1,
    input  wire          pclk2,
    input  wire          pclk3,
    input  wire          prst_n0,
    input  wire          prst_n1,
    input  wire          prst_n2,
    input  wire          prst_n3,
    input  wire          cap0_valid,
    input  wire [639:0]  cap0_data,
    input  wire          cap1_valid,
    input  wire [639:0]  cap1_data,
    input  wire          cap2_valid,
    input  wire [639:0]  cap2_data,
    input  wire          cap3_valid,
    input  wire [639:0]  cap3_data,
    input  wire          cclk,
    input  wire          crst_n,
    output wire          aclk_phase,
    output wire          egr_valid,
    input  wire          egr_ready,
    output wire          egr_sop,
    output wire          egr_eop,
    output wire [255:0]  egr_data,
    input  wire          s_axil_aresetn,
    input  wire          s_axil_awvalid,
    output wire          s_axil_awready,
    input  wire [11:0]   s_axil_awaddr,
    input  wire          s_axil_wvalid,
    output wire          s_axil_wready,
    input  wire [31:0]   s_axil_wdata,
    input  wire [3:0]    s_axil_wstrb,
    output wire          s_axil_bvalid,
    input  wire          s_axil_bready,
    output wire [1:0]    s_axil_bresp,
    input  wire          s_axil_arvalid,
    output wire          s_axil_arready,
    input  wire [11:0]   s_axil_araddr,
    output wire          s_axil_rvalid,
    input  wire          s_axil_rready,
    output wire [31:0]   s_axil_rdata,
    output wire [1:0]    s_axil_rresp,
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // clocks and resets
    wire       aclk;
    wire       cfg_load;
    wire       core_rst_n;
    wire       axi_rst_n;
    wire       axi_rst_core_n;
    wire       core_rst_axi_n;
    wire [3:0] pipe_rst_core_n;
    wire [3:0] pipe_rst_axi_n;

    // records
    wire [3:0]    rec_valid;
    wire [3:0]    rec_sop;
    wire [3:0]    rec_eop;
    wire [1023:0] rec_data;
    wire [3:0]    rec_ready;

    // settings and status
    wire [3:0]   cfg_valid;
    wire [23:0]  cfg_window;
    wire [15:0]  cfg_tick_shift;
    wire [95:0]  cfg_lat_t0;
    wire [95:0]  cfg_lat_t1;
    wire [95:0]  cfg_lat_t2;
    wire [3:0]   sts_req;
    wire [3:0]   sts_ack;
    wire [127:0] sts_candidates;
    wire [127:0] sts_records;
    wire [127:0] sts_dedup_drops;
    wire [127:0] sts_overflow_drops;
    wire         ctrl_enable;
    wire [15:0]  ipid_start;
    wire [31:0]  seq_start;
    wire [63:0]  rate;
    wire [63:0]  depth;
    wire [511:0] template;
    wire [15:0]  checksum_base;

    // queues, arbiter and assembly
    wire [3:0]    record_waiting;
    wire [3:0]    grant;
    wire          grant_new;
    wire [3:0]    queue_advance;
    wire          arbiter_advance;
    wire [3:0]    report_sent;
    wire          enabled;
    wire [1023:0] queue_beats;
    wire [127:0]  reports;
    wire [127:0]  discards;

    // The flow stitches the scan chains, so the RTL leaves them open.
    wire [15:0] pipe_scan_out;

    assign scan_out = 16'd0;

    // reset synchronizers
    ptg_reset_sync u_core_reset (
        .clk       (cclk),
        .rst_n_in  (crst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    ptg_reset_sync u_axi_reset (
        .clk       (aclk),
        .rst_n_in  (s_axil_aresetn),
        .test_mode (test_mode),
        .rst_n_out (axi_rst_n)
    );

    ptg_sync #(
        .WIDTH (4)
    ) u_pipe_reset_core (
        .clk (cclk),
        .d   ({prst_n3, prst_n2, prst_n1, prst_n0}),
        .q   (pipe_rst_core_n)
    );

    ptg_sync #(
        .WIDTH (4)
    ) u_pipe_reset_axi (
        .clk (aclk),
        .d   ({prst_n3, prst_n2, prst_n1, prst_n0}),
        .q   (pipe_rst_axi_n)
    );

    ptg_sync #(
        .WIDTH (1)
    ) u_core_reset_axi (
        .clk (aclk),
        .d   (crst_n),
        .q   (core_rst_axi_n)
    );

    ptg_sync #(
        .WIDTH (1)
    ) u_axi_reset_core (
        .clk (cclk),
        .d   (s_axil_aresetn),
        .q   (axi_rst_core_n)
    );

    ptg_aclk_gen u_aclk_gen (
        .cclk       (cclk),
        .core_rst_n (core_rst_n),
        .axi_rst_n  (axi_rst_core_n),
        .test_mode  (test_mode),
        .aclk       (aclk),
        .aclk_phase (aclk_phase),
        .cfg_load   (cfg_load)
    );

    // pipe partitions
    ptg_pipe u_pipe0 (
        .pclk               (pclk0),
        .prst_n             (prst_n0),
        .cap_valid          (cap0_valid),
        .cap_data           (cap0_data),
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rec_valid          (rec_valid[0]),
        .rec_sop            (rec_sop[0]),
        .rec_eop            (rec_eop[0]),
        .rec_data           (rec_data[255:0]),
        .rec_ready          (rec_ready[0]),
        .cfg_valid          (cfg_valid[0]),
        .cfg_window         (cfg_window[5:0]),
        .cfg_tick_shift     (cfg_tick_shift[3:0]),
        .cfg_lat_t0         (cfg_lat_t0[23:0]),
        .cfg_lat_t1         (cfg_lat_t1[23:0]),
        .cfg_lat_t2         (cfg_lat_t2[23:0]),
        .sts_req            (sts_req[0]),
        .sts_ack            (sts_ack[0]),
        .sts_candidates     (sts_candidates[31:0]),
        .sts_records        (sts_records[31:0]),
        .sts_dedup_drops    (sts_dedup_drops[31:0]),
        .sts_overflow_drops (sts_overflow_drops[31:0]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (4'b0000),
        .scan_out           (pipe_scan_out[3:0])
    );

    ptg_pipe u_pipe1 (
        .pclk               (pclk1),
        .prst_n             (prst_n1),
        .cap_valid          (cap1_valid),
        .cap_data           (cap1_data),
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rec_valid          (rec_valid[1]),
        .rec_sop            (rec_sop[1]),
        .rec_eop            (rec_eop[1]),
        .rec_data           (rec_data[511:256]),
        .rec_ready          (rec_ready[1]),
        .cfg_valid          (cfg_valid[1]),
        .cfg_window         (cfg_window[11:6]),
        .cfg_tick_shift     (cfg_tick_shift[7:4]),
        .cfg_lat_t0         (cfg_lat_t0[47:24]),
        .cfg_lat_t1         (cfg_lat_t1[47:24]),
        .cfg_lat_t2         (cfg_lat_t2[47:24]),
        .sts_req            (sts_req[1]),
        .sts_ack            (sts_ack[1]),
        .sts_candidates     (sts_candidates[63:32]),
        .sts_records        (sts_records[63:32]),
        .sts_dedup_drops    (sts_dedup_drops[63:32]),
        .sts_overflow_drops (sts_overflow_drops[63:32]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (4'b0000),
        .scan_out           (pipe_scan_out[7:4])
    );

    ptg_pipe u_pipe2 (
        .pclk               (pclk2),
        .prst_n             (prst_n2),
        .cap_valid          (cap2_valid),
        .cap_data           (cap2_data),
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rec_valid          (rec_valid[2]),
        .rec_sop            (rec_sop[2]),
        .rec_eop            (rec_eop[2]),
        .rec_data           (rec_data[767:512]),
        .rec_ready          (rec_ready[2]),
        .cfg_valid          (cfg_valid[2]),
        .cfg_window         (cfg_window[17:12]),
        .cfg_tick_shift     (cfg_tick_shift[11:8]),
        .cfg_lat_t0         (cfg_lat_t0[71:48]),
        .cfg_lat_t1         (cfg_lat_t1[71:48]),
        .cfg_lat_t2         (cfg_lat_t2[71:48]),
        .sts_req            (sts_req[2]),
        .sts_ack            (sts_ack[2]),
        .sts_candidates     (sts_candidates[95:64]),
        .sts_records        (sts_records[95:64]),
        .sts_dedup_drops    (sts_dedup_drops[95:64]),
        .sts_overflow_drops (sts_overflow_drops[95:64]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (4'b0000),
        .scan_out           (pipe_scan_out[11:8])
    );

    ptg_pipe u_pipe3 (
        .pclk               (pclk3),
        .prst_n             (prst_n3),
        .cap_valid          (cap3_valid),
        .cap_data           (cap3_data),
        .cclk               (cclk),
        .crst_n             (crst_n),
        .rec_valid          (rec_valid[3]),
        .rec_sop            (rec_sop[3]),
        .rec_eop            (rec_eop[3]),
        .rec_data           (rec_data[1023:768]),
        .rec_ready          (rec_ready[3]),
        .cfg_valid          (cfg_valid[3]),
        .cfg_window         (cfg_window[23:18]),
        .cfg_tick_shift     (cfg_tick_shift[15:12]),
        .cfg_lat_t0         (cfg_lat_t0[95:72]),
        .cfg_lat_t1         (cfg_lat_t1[95:72]),
        .cfg_lat_t2         (cfg_lat_t2[95:72]),
        .sts_req            (sts_req[3]),
        .sts_ack            (sts_ack[3]),
        .sts_candidates     (sts_candidates[127:96]),
        .sts_records        (sts_records[127:96]),
        .sts_dedup_drops    (sts_dedup_drops[127:96]),
        .sts_overflow_drops (sts_overflow_drops[127:96]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (4'b0000),
        .scan_out           (pipe_scan_out[15:12])
    );

    // report queues
    ptg_queue u_queue0 (
        .clk            (cclk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pipe_rst_n     (pipe_rst_core_n[0]),
        .rec_valid      (rec_valid[0]),
        .rec_sop        (rec_sop[0]),
        .rec_eop        (rec_eop[0]),
        .rec_data       (rec_data[255:0]),
        .rec_ready      (rec_ready[0]),
        .record_waiting (record_waiting[0]),
        .grant          (grant[0]),
        .advance        (queue_advance[0]),
        .report_sent    (report_sent[0]),
        .beat_data      (queue_beats[255:0]),
        .reports        (reports[31:0]),
        .discards       (discards[31:0])
    );

    ptg_queue u_queue1 (
        .clk            (cclk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pipe_rst_n     (pipe_rst_core_n[1]),
        .rec_valid      (rec_valid[1]),
        .rec_sop        (rec_sop[1]),
        .rec_eop        (rec_eop[1]),
        .rec_data       (rec_data[511:256]),
        .rec_ready      (rec_ready[1]),
        .record_waiting (record_waiting[1]),
        .grant          (grant[1]),
        .advance        (queue_advance[1]),
        .report_sent    (report_sent[1]),
        .beat_data      (queue_beats[511:256]),
        .reports        (reports[63:32]),
        .discards       (discards[63:32])
    );

    ptg_queue u_queue2 (
        .clk            (cclk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pipe_rst_n     (pipe_rst_core_n[2]),
        .rec_valid      (rec_valid[2]),
        .rec_sop        (rec_sop[2]),
        .rec_eop        (rec_eop[2]),
        .rec_data       (rec_data[767:512]),
        .rec_ready      (rec_ready[2]),
        .record_waiting (record_waiting[2]),
        .grant          (grant[2]),
        .advance        (queue_advance[2]),
        .report_sent    (report_sent[2]),
        .beat_data      (queue_beats[767:512]),
        .reports        (reports[95:64]),
        .discards       (discards[95:64])
    );

    ptg_queue u_queue3 (
        .clk            (cclk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pipe_rst_n     (pipe_rst_core_n[3]),
        .rec_valid      (rec_valid[3]),
        .rec_sop        (rec_sop[3]),
        .rec_eop        (rec_eop[3]),
        .rec_data       (rec_data[1023:768]),
        .rec_ready      (rec_ready[3]),
        .record_waiting (record_waiting[3]),
        .grant          (grant[3]),
        .advance        (queue_advance[3]),
        .report_sent    (report_sent[3]),
        .beat_data      (queue_beats[1023:768]),
        .reports        (reports[127:96]),
        .discards       (discards[127:96])
    );

    ptg_arbiter u_arbiter (
        .clk            (cclk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cfg_load       (cfg_load),
        .aclk_phase     (aclk_phase),
        .cfg_enable     (ctrl_enable),
        .cfg_rate       (rate),
        .cfg_depth      (depth),
        .record_waiting (record_waiting),
        .advance        (arbiter_advance),
        .grant          (grant),
        .grant_new      (grant_new),
        .enabled        (enabled)
    );

    ptg_assembly u_assembly (
        .clk               (cclk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_load          (cfg_load),
        .aclk_phase        (aclk_phase),
        .cfg_template      (template),
        .cfg_checksum_base (checksum_base),
        .cfg_ipid_start    (ipid_start),
        .cfg_seq_start     (seq_start),
        .enabled           (enabled),
        .grant             (grant),
        .grant_new         (grant_new),
        .queue_beats       (queue_beats),
        .queue_advance     (queue_advance),
        .arbiter_advance   (arbiter_advance),
        .report_sent       (report_sent),
        .egr_valid         (egr_valid),
        .egr_ready         (egr_ready),
        .egr_sop           (egr_sop),
        .egr_eop           (egr_eop),
        .egr_data          (egr_data)
    );

    // register interface
    ptg_axil u_axil (
        .aclk               (aclk),
        .rst_n              (axi_rst_n),
        .scan_en            (scan_en),
        .pipe_rst_n         (pipe_rst_axi_n),
        .core_rst_n         (core_rst_axi_n),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .cfg_valid          (cfg_valid),
        .cfg_window         (cfg_window),
        .cfg_tick_shift     (cfg_tick_shift),
        .cfg_lat_t0         (cfg_lat_t0),
        .cfg_lat_t1         (cfg_lat_t1),
        .cfg_lat_t2         (cfg_lat_t2),
        .sts_req            (sts_req),
        .sts_ack            (sts_ack),
        .sts_candidates     (sts_candidates),
        .sts_records        (sts_records),
        .sts_dedup_drops    (sts_dedup_drops),
        .sts_overflow_drops (sts_overflow_drops),
        .reports            (reports),
        .discards           (discards),
        .ctrl_enable        (ctrl_enable),
        .ipid_start         (ipid_start),
        .seq_start          (seq_start),
        .rate               (rate),
        .depth              (depth),
        .template           (template),
        .checksum_base      (checksum_base)
    );

endmodule
