module ptg_pipe (
    // capture, south edge
    input  wire         pclk,
    input  wire         prst_n,
    input  wire         cap_valid,
    input  wire [639:0] cap_data,

    // records, north edge
    input  wire         cclk,
    input  wire         crst_n,
    output wire         rec_valid,
    output wire         rec_sop,
    output wire         rec_eop,
    output wire [255:0] rec_data,
    input  wire         rec_ready,

    // settings and status
    input  wire         cfg_valid,
    input  wire [5:0]   cfg_window,
    input  wire [3:0]   cfg_tick_shift,
    input  wire [23:0]  cfg_lat_t0,
    input  wire [23:0]  cfg_lat_t1,
    input  wire [23:0]  cfg_lat_t2,
    input  wire         sts_req,
    output wire         sts_ack,
    output wire [31:0]  sts_candidates,
    output wire [31:0]  sts_records,
    output wire [31:0]  sts_dedup_drops,
    output wire [31:0]  sts_overflow_drops,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    wire         pipe_rst_n;
    wire         pipe_reset;
    wire         pipe_reset_seen;
    wire         core_rst_n;
    wire         core_reset;
    wire         core_reset_seen;
    wire [5:0]   window;
    wire [3:0]   tick_shift;
    wire [23:0]  lat_t0;
    wire [23:0]  lat_t1;
    wire [23:0]  lat_t2;
    wire         cand_valid;
    wire [639:0] cand_data;
    wire         look_valid;
    wire         look_is_ip;
    wire         look_ipv6;
    wire         look_ports_beyond;
    wire [31:0]  look_crc;
    wire [7:0]   look_digest;
    wire [1:0]   look_bucket;
    wire [15:0]  look_ts;
    wire         epoch_advance;
    wire         dec_valid;
    wire         dec_keep;
    wire [2:0]   dec_reason;
    wire [31:0]  dec_crc;
    wire [7:0]   dec_digest;
    wire [1:0]   dec_bucket;
    wire [15:0]  dec_ts;
    wire         dec_ipv6;
    wire         dec_ports_beyond;
    wire         can_accept;
    wire         cnt_accepted;
    wire         cnt_overflow;
    wire         cnt_dedup_drop;
    wire         fifo_room_next;
    wire         beat_valid;
    wire         beat_sop;
    wire         beat_eop;
    wire [255:0] beat_data;

    ptg_capture u_capture (
        .pclk              (pclk),
        .rst_n             (pipe_rst_n),
        .scan_en           (scan_en),
        .cap_valid         (cap_valid),
        .cap_data          (cap_data),
        .cfg_tick_shift    (tick_shift),
        .cfg_lat_t0        (lat_t0),
        .cfg_lat_t1        (lat_t1),
        .cfg_lat_t2        (lat_t2),
        .cand_valid        (cand_valid),
        .cand_data         (cand_data),
        .look_valid        (look_valid),
        .look_is_ip        (look_is_ip),
        .look_ipv6         (look_ipv6),
        .look_ports_beyond (look_ports_beyond),
        .look_crc          (look_crc),
        .look_digest       (look_digest),
        .look_bucket       (look_bucket),
        .look_ts           (look_ts),
        .epoch_advance     (epoch_advance)
    );

    ptg_dedup u_dedup (
        .pclk              (pclk),
        .rst_n             (pipe_rst_n),
        .scan_en           (scan_en),
        .look_valid        (look_valid),
        .look_is_ip        (look_is_ip),
        .look_ipv6         (look_ipv6),
        .look_ports_beyond (look_ports_beyond),
        .look_crc          (look_crc),
        .look_digest       (look_digest),
        .look_bucket       (look_bucket),
        .look_ts           (look_ts),
        .epoch_advance     (epoch_advance),
        .cfg_window        (window),
        .dec_valid         (dec_valid),
        .dec_keep          (dec_keep),
        .dec_reason        (dec_reason),
        .dec_crc           (dec_crc),
        .dec_digest        (dec_digest),
        .dec_bucket        (dec_bucket),
        .dec_ts            (dec_ts),
        .dec_ipv6          (dec_ipv6),
        .dec_ports_beyond  (dec_ports_beyond),
        .can_accept        (can_accept),
        .cnt_accepted      (cnt_accepted),
        .cnt_overflow      (cnt_overflow),
        .cnt_dedup_drop    (cnt_dedup_drop)
    );

    ptg_record u_record (
        .pclk              (pclk),
        .rst_n             (pipe_rst_n),
        .scan_en           (scan_en),
        .cand_valid        (cand_valid),
        .cand_data         (cand_data),
        .dec_valid         (dec_valid),
        .dec_keep          (dec_keep),
        .dec_reason        (dec_reason),
        .dec_crc           (dec_crc),
        .dec_digest        (dec_digest),
        .dec_bucket        (dec_bucket),
        .dec_ts            (dec_ts),
        .dec_ipv6          (dec_ipv6),
        .dec_ports_beyond  (dec_ports_beyond),
        .can_accept        (can_accept),
        .cnt_accepted      (cnt_accepted),
        .cnt_overflow      (cnt_overflow),
        .cnt_dedup_drop    (cnt_dedup_drop),
        .fifo_room_next    (fifo_room_next),
        .beat_valid        (beat_valid),
        .beat_sop          (beat_sop),
        .beat_eop          (beat_eop),
        .beat_data         (beat_data)
    );

    ptg_cdc_fifo u_fifo (
        .scan_en           (scan_en),
        .wr_clk            (pclk),
        .wr_rst_n          (pipe_rst_n),
        .wr_reset          (pipe_reset),
        .wr_peer_reset     (core_reset_seen),
        .wr_valid          (beat_valid),
        .wr_sop            (beat_sop),
        .wr_eop            (beat_eop),
        .wr_data           (beat_data),
        .wr_room_next      (fifo_room_next),
        .rd_clk            (cclk),
        .rd_rst_n          (core_rst_n),
        .rd_reset          (core_reset),
        .rd_peer_reset     (pipe_reset_seen),
        .rec_valid         (rec_valid),
        .rec_sop           (rec_sop),
        .rec_eop           (rec_eop),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready)
    );

    ptg_pipe_ctrl u_ctrl (
        .pclk               (pclk),
        .prst_n             (prst_n),
        .cclk               (cclk),
        .crst_n             (crst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .pipe_rst_n         (pipe_rst_n),
        .pipe_reset         (pipe_reset),
        .pipe_reset_seen    (pipe_reset_seen),
        .core_rst_n         (core_rst_n),
        .core_reset         (core_reset),
        .core_reset_seen    (core_reset_seen),
        .cfg_valid          (cfg_valid),
        .cfg_window         (cfg_window),
        .cfg_tick_shift     (cfg_tick_shift),
        .cfg_lat_t0         (cfg_lat_t0),
        .cfg_lat_t1         (cfg_lat_t1),
        .cfg_lat_t2         (cfg_lat_t2),
        .window             (window),
        .tick_shift         (tick_shift),
        .lat_t0             (lat_t0),
        .lat_t1             (lat_t1),
        .lat_t2             (lat_t2),
        .cand_valid         (cand_valid),
        .cnt_accepted       (cnt_accepted),
        .cnt_dedup_drop     (cnt_dedup_drop),
        .cnt_overflow       (cnt_overflow),
        .sts_req            (sts_req),
        .sts_ack            (sts_ack),
        .sts_candidates     (sts_candidates),
        .sts_records        (sts_records),
        .sts_dedup_drops    (sts_dedup_drops),
        .sts_overflow_drops (sts_overflow_drops)
    );

    // the flow stitches the scan chains
    wire unused_scan_in = |scan_in;

    assign scan_out = 4'd0;

endmodule
