module ptg_record (
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         scan_en,

    // candidate, C0
    input  wire         cand_valid,
    input  wire [639:0] cand_data,

    // decision, C6
    input  wire         dec_valid,
    input  wire         dec_keep,
    input  wire [2:0]   dec_reason,
    input  wire [31:0]  dec_crc,
    input  wire [7:0]   dec_digest,
    input  wire [1:0]   dec_bucket,
    input  wire [15:0]  dec_ts,
    input  wire         dec_ipv6,
    input  wire         dec_ports_beyond,
    output wire         can_accept,

    // counter pulses, C7
    input  wire         cnt_accepted,
    input  wire         cnt_overflow,
    input  wire         cnt_dedup_drop,

    // beats to the FIFO
    input  wire         fifo_room_next,
    output wire         beat_valid,
    output wire         beat_sop,
    output wire         beat_eop,
    output wire [255:0] beat_data
);

    // delay line, C1 to C6
    reg  [5:0]      stage_valid;
    wire [7*640-1:0] line;
    wire [5:0]      line_valid = {stage_valid[4:0], cand_valid};

    assign line[639:0] = cand_data;

    always @(posedge pclk) begin
        if (!rst_n)
            stage_valid <= 6'd0;
        else
            stage_valid <= {stage_valid[4:0], cand_valid};
    end

    genvar k;
    generate
        for (k = 1; k <= 6; k = k + 1) begin : g_stage
            wire         stage_clk;
            reg  [639:0] data;

            ptg_clock_gate u_gate (
                .clk         (pclk),
                .enable      (line_valid[k-1]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                data <= line[(k-1)*640 +: 640];
            end

            assign line[k*640 +: 640] = data;
        end
    endgenerate

    wire [639:0] c6_data = line[6*640 +: 640];

    // accept rule
    reg        can_accept_q;
    reg  [2:0] beat_state;
    wire       accept = dec_valid && dec_keep && can_accept_q;

    always @(posedge pclk) begin
        if (!rst_n) begin
            can_accept_q <= 1'b0;
            beat_state <= 3'd0;
        end else begin
            can_accept_q <= !accept && !beat_state[0] && fifo_room_next;
            beat_state <= {beat_state[1:0], accept};
        end
    end

    assign can_accept = can_accept_q;

    // sequence and drop counts are built from the registered C7 pulses, which
    // cover every candidate up to the one before the accepted one. The drop
    // count saturates and the sequence number wraps.
    reg  [31:0] seq_count;
    reg  [31:0] drop_count;
    wire        dropped = (cnt_overflow || cnt_dedup_drop) && !(&drop_count);
    wire [31:0] seq_step = seq_count + 32'd1;
    wire [31:0] drop_step = drop_count + 32'd1;
    wire [31:0] seq_value = cnt_accepted ? seq_step : seq_count;
    wire [31:0] drop_value = cnt_accepted ? 32'd0 : dropped ? drop_step : drop_count;

    always @(posedge pclk) begin
        if (!rst_n) begin
            seq_count <= 32'd0;
            drop_count <= 32'd0;
        end else begin
            seq_count <= seq_value;
            drop_count <= drop_value;
        end
    end

    // record register
    wire         record_clk;
    reg  [639:0] rec_packet;
    reg  [31:0]  rec_crc;
    reg  [7:0]   rec_flags;
    reg  [7:0]   rec_digest;
    reg  [15:0]  rec_ts;
    reg  [31:0]  rec_seq;
    reg  [31:0]  rec_drops;

    ptg_clock_gate u_record_gate (
        .clk         (pclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        rec_packet <= c6_data;
        rec_crc <= dec_crc;
        rec_flags <= {dec_bucket, dec_ipv6, dec_ports_beyond, 1'b0, dec_reason};
        rec_digest <= dec_digest;
        rec_ts <= dec_ts;
        rec_seq <= seq_value;
        rec_drops <= drop_value;
    end

    // beats in C7, C8, C9
    wire [127:0] metadata = {rec_crc, rec_flags, rec_digest, rec_ts, rec_seq, rec_drops};

    assign beat_valid = |beat_state;
    assign beat_sop = beat_state[0];
    assign beat_eop = beat_state[2];
    assign beat_data = beat_state[0] ? rec_packet[511:256] :
                       beat_state[1] ? rec_packet[255:0] :
                                       {rec_packet[639:512], metadata};

    // delay line stays aligned with the lookup
    always @(posedge pclk) begin
        if (rst_n)
            assert (stage_valid[5] == dec_valid);
    end

endmodule
