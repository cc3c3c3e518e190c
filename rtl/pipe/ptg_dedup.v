module ptg_dedup (
    // clock and reset
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         scan_en,

    // lookup fields, C3
    input  wire         look_valid,
    input  wire         look_is_ip,
    input  wire         look_ipv6,
    input  wire         look_ports_beyond,
    input  wire [31:0]  look_crc,
    input  wire [7:0]   look_digest,
    input  wire [1:0]   look_bucket,
    input  wire [15:0]  look_ts,

    // ticks and settings
    input  wire         epoch_advance,
    input  wire [5:0]   cfg_window,

    // decision, C6
    output wire         dec_valid,
    output wire         dec_keep,
    output wire [2:0]   dec_reason,
    output wire [31:0]  dec_crc,
    output wire [7:0]   dec_digest,
    output wire [1:0]   dec_bucket,
    output wire [15:0]  dec_ts,
    output wire         dec_ipv6,
    output wire         dec_ports_beyond,
    input  wire         can_accept,

    // counter pulses, C7
    output wire         cnt_accepted,
    output wire         cnt_overflow,
    output wire         cnt_dedup_drop
);

    // valid pipeline
    reg         c4_valid;
    reg         c5_valid;
    reg         c6_valid;

    always @(posedge pclk) begin
        if (!rst_n) begin
            c4_valid <= 1'b0;
            c5_valid <= 1'b0;
            c6_valid <= 1'b0;
        end else begin
            c4_valid <= look_valid;
            c5_valid <= c4_valid;
            c6_valid <= c5_valid;
        end
    end

    // update register and last write
    reg         update_valid;
    reg  [6:0]  update_set;
    reg  [1:0]  update_way;
    reg  [30:0] update_entry;
    reg         written1_valid;
    reg  [6:0]  written1_set;
    reg  [1:0]  written1_way;
    reg  [30:0] written1_entry;

    // flow table
    wire        read_enable = look_valid & look_is_ip;
    wire [63:0] ram0_rd_data;
    wire [63:0] ram1_rd_data;
    wire        ram0_wr_en = update_valid & ~update_way[1];
    wire        ram1_wr_en = update_valid & update_way[1];
    wire [63:0] write_data = {1'b1, update_entry, 1'b1, update_entry};
    wire [63:0] write_mask = update_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    ptg_ram_2p_128x64 u_ram0 (
        .clk     (pclk),
        .rd_en   (read_enable),
        .rd_addr (look_crc[6:0]),
        .rd_data (ram0_rd_data),
        .wr_en   (ram0_wr_en),
        .wr_addr (update_set),
        .wr_data (write_data),
        .wr_mask (write_mask)
    );

    ptg_ram_2p_128x64 u_ram1 (
        .clk     (pclk),
        .rd_en   (read_enable),
        .rd_addr (look_crc[6:0]),
        .rd_data (ram1_rd_data),
        .wr_en   (ram1_wr_en),
        .wr_addr (update_set),
        .wr_data (write_data),
        .wr_mask (write_mask)
    );

    // Epoch and live flops. The macros are never cleared, so a live flop per way,
    // cleared by reset and set on the write edge, makes the table read as empty.
    wire [1023:0] epoch_all;
    wire [511:0]  live_all;
    wire [511:0]  way_write = update_valid ? (512'd1 << {update_set, update_way}) : 512'd0;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_epoch
            localparam [3:0] GROUP = group;

            wire        group_write = update_valid & (update_set[6:3] == GROUP);
            wire        group_enable = ~rst_n | epoch_advance | group_write;
            wire        group_clk;
            reg  [63:0] epochs;
            reg  [31:0] live;
            integer     i;

            ptg_clock_gate u_gate (
                .clk         (pclk),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            // a write clears the epoch even when an advance falls on the same edge
            always @(posedge group_clk) begin
                for (i = 0; i < 32; i = i + 1) begin
                    if (!rst_n) begin
                        epochs[2*i +: 2] <= 2'd0;
                        live[i] <= 1'b0;
                    end else if (way_write[32*group + i]) begin
                        epochs[2*i +: 2] <= 2'd0;
                        live[i] <= 1'b1;
                    end else if (epoch_advance && epochs[2*i +: 2] != 2'd3) begin
                        epochs[2*i +: 2] <= epochs[2*i +: 2] + 2'd1;
                    end
                end
            end

            assign epoch_all[64*group +: 64] = epochs;
            assign live_all[32*group +: 32] = live;
        end
    endgenerate

    // entry against candidate: {sig equal, digest equal, bucket equal, age reached, age}
    function [10:0] compare_entry;
        input [30:0] entry;
        input [13:0] signature;
        input [7:0]  digest;
        input [1:0]  bucket;
        input [6:0]  ts;
        input [5:0]  window;
        reg   [6:0]  age;
        begin
            age = ts - entry[6:0];
            compare_entry = {entry[30:17] == signature, entry[16:9] == digest, entry[8:7] == bucket,
                             age >= {1'b0, window}, age};
        end
    endfunction

    // c4 fields
    wire        c4_clk;
    reg         c4_is_ip;
    reg         c4_ipv6;
    reg         c4_ports_beyond;
    reg  [31:0] c4_crc;
    reg  [7:0]  c4_digest;
    reg  [1:0]  c4_bucket;
    reg  [15:0] c4_ts;

    ptg_clock_gate u_c4_gate (
        .clk         (pclk),
        .enable      (look_valid),
        .test_enable (scan_en),
        .gated_clk   (c4_clk)
    );

    always @(posedge c4_clk) begin
        c4_is_ip <= look_is_ip;
        c4_ipv6 <= look_ipv6;
        c4_ports_beyond <= look_ports_beyond;
        c4_crc <= look_crc;
        c4_digest <= look_digest;
        c4_bucket <= look_bucket;
        c4_ts <= look_ts;
    end

    // c6 fields
    reg         c6_is_ip;
    reg         c6_ipv6;
    reg         c6_ports_beyond;
    reg  [31:0] c6_crc;
    reg  [7:0]  c6_digest;
    reg  [1:0]  c6_bucket;
    reg  [15:0] c6_ts;
    wire [6:0]  c6_set = c6_crc[6:0];
    wire [30:0] c6_entry = {c6_crc[20:7], c6_digest, c6_bucket, c6_ts[6:0]};

    // c4 compare with updates in flight
    genvar      way;

    // Every update that the table word will miss is compared with the candidate one
    // cycle before it is merged, from the register that holds it then. This keeps the
    // set compare and the age arithmetic out of the C5 merge and the C6 loop. In C4 the
    // candidate two ahead is still deciding in C6, so only its fields are known.
    wire [6:0]  c4_set = c4_crc[6:0];
    wire [13:0] c4_signature = c4_crc[20:7];
    wire        ahead2_same_set = c6_set == c4_set;
    wire [10:0] ahead2_match = compare_entry(c6_entry, c4_signature, c4_digest, c4_bucket, c4_ts[6:0], cfg_window);
    wire [3:0]  ahead3_hit = (update_valid && update_set == c4_set) ? 4'b0001 << update_way : 4'd0;
    wire [10:0] ahead3_match = compare_entry(update_entry, c4_signature, c4_digest, c4_bucket, c4_ts[6:0], cfg_window);
    wire [3:0]  ahead4_hit = (written1_valid && written1_set == c4_set) ? 4'b0001 << written1_way : 4'd0;
    wire [10:0] ahead4_match = compare_entry(written1_entry, c4_signature, c4_digest, c4_bucket, c4_ts[6:0], cfg_window);

    // epochs of the set, carried over the edge that starts C5
    wire [7:0]  c4_epochs = epoch_all[{c4_set, 3'b000} +: 8];
    wire [3:0]  c4_live = live_all[{c4_set, 2'b00} +: 4];
    wire [7:0]  epochs_next;

    generate
        for (way = 0; way < 4; way = way + 1) begin : g_epoch_next
            wire [1:0] epoch = c4_epochs[2*way +: 2];

            assign epochs_next[2*way +: 2] = ahead3_hit[way] ? 2'd0 :
                                             (epoch_advance && epoch != 2'd3) ? epoch + 2'd1 : epoch;
        end
    endgenerate

    // c5 fields and table word
    wire         c5_clk;
    reg          c5_is_ip;
    reg          c5_ipv6;
    reg          c5_ports_beyond;
    reg  [31:0]  c5_crc;
    reg  [7:0]   c5_digest;
    reg  [1:0]   c5_bucket;
    reg  [15:0]  c5_ts;
    reg  [5:0]   c5_window;
    reg  [7:0]   c5_epochs;
    reg  [3:0]   c5_live;
    reg  [127:0] c5_word;
    reg          c5_ahead2_same_set;
    reg  [10:0]  c5_ahead2_match;
    reg  [3:0]   c5_ahead3_hit;
    reg  [10:0]  c5_ahead3_match;
    reg  [3:0]   c5_ahead4_hit;
    reg  [10:0]  c5_ahead4_match;

    ptg_clock_gate u_c5_gate (
        .clk         (pclk),
        .enable      (c4_valid),
        .test_enable (scan_en),
        .gated_clk   (c5_clk)
    );

    always @(posedge c5_clk) begin
        c5_is_ip <= c4_is_ip;
        c5_ipv6 <= c4_ipv6;
        c5_ports_beyond <= c4_ports_beyond;
        c5_crc <= c4_crc;
        c5_digest <= c4_digest;
        c5_bucket <= c4_bucket;
        c5_ts <= c4_ts;
        c5_window <= cfg_window;
        c5_epochs <= epochs_next;
        c5_live <= c4_live;
        c5_word <= {ram1_rd_data, ram0_rd_data};
        c5_ahead2_same_set <= ahead2_same_set;
        c5_ahead2_match <= ahead2_match;
        c5_ahead3_hit <= ahead3_hit;
        c5_ahead3_match <= ahead3_match;
        c5_ahead4_hit <= ahead4_hit;
        c5_ahead4_match <= ahead4_match;
    end

    // c5 merge
    wire [6:0]  c5_set = c5_crc[6:0];
    wire [13:0] c5_signature = c5_crc[20:7];
    wire [3:0]  c5_way_valid;
    wire [3:0]  c5_expired;
    wire [43:0] c5_match;

    // The table word misses every update decided in the four cycles before this
    // candidate's decision. The three older ones are merged here, newest first, and
    // the one decided in the previous cycle is merged in C6.
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_merge
            wire        from_ahead2 = update_valid & c5_ahead2_same_set & (update_way == way);
            wire        from_ahead3 = c5_ahead3_hit[way];
            wire        from_ahead4 = c5_ahead4_hit[way];
            wire [31:0] read_entry = c5_word[32*way +: 32];
            wire [10:0] read_match = compare_entry(read_entry[30:0], c5_signature, c5_digest, c5_bucket, c5_ts[6:0], c5_window);
            wire [1:0]  epoch = c5_epochs[2*way +: 2];

            assign c5_way_valid[way] = from_ahead2 | from_ahead3 | from_ahead4 | (c5_live[way] & read_entry[31]);
            assign c5_match[11*way +: 11] = from_ahead2 ? c5_ahead2_match :
                                            from_ahead3 ? c5_ahead3_match :
                                            from_ahead4 ? c5_ahead4_match : read_match;

            // epoch as it will stand after the edge that starts C6
            assign c5_expired[way] = ~from_ahead2 & ((epoch == 2'd3) | ((epoch == 2'd2) & epoch_advance));
        end
    endgenerate

    // c6 way flags
    wire        c6_clk;
    reg  [3:0]  c6_way_valid;
    reg  [3:0]  c6_expired;
    reg  [43:0] c6_match;
    reg         c6_ahead1_same_set;
    reg  [10:0] c6_ahead1_match;

    ptg_clock_gate u_c6_gate (
        .clk         (pclk),
        .enable      (c5_valid),
        .test_enable (scan_en),
        .gated_clk   (c6_clk)
    );

    always @(posedge c6_clk) begin
        c6_is_ip <= c5_is_ip;
        c6_ipv6 <= c5_ipv6;
        c6_ports_beyond <= c5_ports_beyond;
        c6_crc <= c5_crc;
        c6_digest <= c5_digest;
        c6_bucket <= c5_bucket;
        c6_ts <= c5_ts;
        c6_way_valid <= c5_way_valid;
        c6_expired <= c5_expired;
        c6_match <= c5_match;
        c6_ahead1_same_set <= c6_set == c5_set;
        c6_ahead1_match <= compare_entry(c6_entry, c5_signature, c5_digest, c5_bucket, c5_ts[6:0], c5_window);
    end

    // previous decision forwarded
    wire [3:0]  forward;
    wire [3:0]  way_valid;
    wire [3:0]  way_hit;
    wire [3:0]  digest_equal;
    wire [3:0]  bucket_equal;
    wire [3:0]  age_reached;
    wire [3:0]  expired;
    wire [27:0] age;

    generate
        for (way = 0; way < 4; way = way + 1) begin : g_forward
            wire [10:0] match = forward[way] ? c6_ahead1_match : c6_match[11*way +: 11];

            assign forward[way] = update_valid & c6_ahead1_same_set & (update_way == way);
            assign way_valid[way] = forward[way] | c6_way_valid[way];
            assign way_hit[way] = way_valid[way] & match[10];
            assign digest_equal[way] = match[9];
            assign bucket_equal[way] = match[8];
            assign age_reached[way] = match[7];
            assign age[7*way +: 7] = match[6:0];
            assign expired[way] = ~forward[way] & c6_expired[way];
        end
    endgenerate

    // hit way
    wire       hit = |way_hit;
    wire [1:0] hit_way = way_hit[0] ? 2'd0 : way_hit[1] ? 2'd1 : way_hit[2] ? 2'd2 : 2'd3;

    // victim way
    wire [3:0] way_free = ~way_valid;
    wire [3:0] way_stale = way_valid & expired;
    wire [1:0] free_way = way_free[0] ? 2'd0 : way_free[1] ? 2'd1 : way_free[2] ? 2'd2 : 2'd3;
    wire [1:0] stale_way = way_stale[0] ? 2'd0 : way_stale[1] ? 2'd1 : way_stale[2] ? 2'd2 : 2'd3;

    wire [6:0] age0 = age[6:0];
    wire [6:0] age1 = age[13:7];
    wire [6:0] age2 = age[20:14];
    wire [6:0] age3 = age[27:21];
    wire       older10 = age1 > age0;
    wire       older20 = age2 > age0;
    wire       older30 = age3 > age0;
    wire       older21 = age2 > age1;
    wire       older31 = age3 > age1;
    wire       older32 = age3 > age2;
    wire       oldest0 = ~older10 & ~older20 & ~older30;
    wire       oldest1 = older10 & ~older21 & ~older31;
    wire       oldest2 = older20 & older21 & ~older32;
    wire [1:0] oldest_way = oldest0 ? 2'd0 : oldest1 ? 2'd1 : oldest2 ? 2'd2 : 2'd3;

    wire [1:0] victim_way = (|way_free) ? free_way : (|way_stale) ? stale_way : oldest_way;

    // decide
    reg        keep;
    reg  [2:0] reason;

    always @* begin
        keep = 1'b1;
        reason = 3'd0;
        if (!c6_is_ip) begin
            reason = 3'd4;
        end else if (!hit) begin
            reason = 3'd0;
        end else if (expired[hit_way]) begin
            reason = 3'd3;
        end else if (!digest_equal[hit_way]) begin
            reason = 3'd1;
        end else if (!bucket_equal[hit_way]) begin
            reason = 3'd2;
        end else if (age_reached[hit_way]) begin
            reason = 3'd3;
        end else begin
            keep = 1'b0;
        end
    end

    wire       table_write = c6_valid & c6_is_ip & keep & can_accept;
    wire [1:0] write_way = hit ? hit_way : victim_way;

    // update register
    wire update_clk;
    wire written1_clk;

    ptg_clock_gate u_update_gate (
        .clk         (pclk),
        .enable      (c6_valid),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    ptg_clock_gate u_written1_gate (
        .clk         (pclk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (written1_clk)
    );

    always @(posedge pclk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            written1_valid <= 1'b0;
        end else begin
            update_valid <= table_write;
            written1_valid <= update_valid;
        end
    end

    always @(posedge update_clk) begin
        update_set <= c6_set;
        update_way <= write_way;
        update_entry <= c6_entry;
    end

    always @(posedge written1_clk) begin
        written1_set <= update_set;
        written1_way <= update_way;
        written1_entry <= update_entry;
    end

    // counter pulses
    reg accepted_pulse;
    reg overflow_pulse;
    reg dedup_drop_pulse;

    always @(posedge pclk) begin
        if (!rst_n) begin
            accepted_pulse <= 1'b0;
            overflow_pulse <= 1'b0;
            dedup_drop_pulse <= 1'b0;
        end else begin
            accepted_pulse <= c6_valid & keep & can_accept;
            overflow_pulse <= c6_valid & keep & ~can_accept;
            dedup_drop_pulse <= c6_valid & ~keep;
        end
    end

    // outputs
    assign dec_valid = c6_valid;
    assign dec_keep = keep;
    assign dec_reason = reason;
    assign dec_crc = c6_crc;
    assign dec_digest = c6_digest;
    assign dec_bucket = c6_bucket;
    assign dec_ts = c6_ts;
    assign dec_ipv6 = c6_ipv6;
    assign dec_ports_beyond = c6_ports_beyond;
    assign cnt_accepted = accepted_pulse;
    assign cnt_overflow = overflow_pulse;
    assign cnt_dedup_drop = dedup_drop_pulse;

endmodule
