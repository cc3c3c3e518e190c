module ptg_assembly (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          cfg_load,
    input  wire          aclk_phase,
    input  wire [511:0]  cfg_template,
    input  wire [15:0]   cfg_checksum_base,
    input  wire [15:0]   cfg_ipid_start,
    input  wire [31:0]   cfg_seq_start,
    input  wire          enabled,
    input  wire [3:0]    grant,
    input  wire          grant_new,
    input  wire [1023:0] queue_beats,
    output reg  [3:0]    queue_advance,
    output reg           arbiter_advance,
    output wire [3:0]    report_sent,
    output reg           egr_valid,
    input  wire          egr_ready,
    output reg           egr_sop,
    output reg           egr_eop,
    output reg  [255:0]  egr_data
);

    localparam [15:0] TOTAL_LENGTH = 16'd146;
    localparam [15:0] UDP_LENGTH = 16'd126;

    // Template bytes outside the filled fields: 0 to 15, 20 to 23, 26 to 37,
    // 40 and 41, 47 to 63.
    function [407:0] kept_bytes;
        input [511:0] bytes;
        begin
            kept_bytes = {bytes[511:384], bytes[351:320], bytes[303:208], bytes[191:176], bytes[135:0]};
        end
    endfunction

    // settings taken from aclk registers
    reg [407:0] template;
    reg [15:0]  checksum_base;
    reg [15:0]  ipid_start;
    reg [31:0]  seq_start;

    wire settings_load = cfg_load || !rst_n;
    wire settings_clk;

    ptg_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_load),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        if (!rst_n) begin
            template <= 408'd0;
            checksum_base <= 16'd0;
            ipid_start <= 16'd0;
            seq_start <= 32'd0;
        end else begin
            template <= kept_bytes(cfg_template);
            checksum_base <= cfg_checksum_base;
            ipid_start <= cfg_ipid_start;
            seq_start <= cfg_seq_start;
        end
    end

    // ip id and report sequence, advanced by every grant
    reg [15:0] ip_id;
    reg [31:0] sequence_number;

    always @(posedge clk) begin
        if (!rst_n) begin
            ip_id <= 16'd0;
            sequence_number <= 32'd0;
        end else if (!enabled) begin
            ip_id <= ipid_start;
            sequence_number <= seq_start;
        end else if (grant_new) begin
            ip_id <= ip_id + 16'd1;
            sequence_number <= sequence_number + 32'd1;
        end
    end

    // The header of a granted report is taken whole at the edge after its
    // grant. The one's complement sum for its checksum has its end-around
    // carry chosen late.
    wire [16:0] id_sum = {1'b0, checksum_base} + {1'b0, ip_id};
    wire [15:0] id_sum_carried = checksum_base + ip_id + 16'd1;
    wire [15:0] id_folded = id_sum[16] ? id_sum_carried : id_sum[15:0];

    reg [407:0] header_template;
    reg [15:0]  header_ip_id;
    reg [15:0]  header_checksum;
    reg [31:0]  header_sequence;
    reg [1:0]   header_pipe;

    wire header_clk;

    ptg_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (grant_new),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header_template <= template;
        header_ip_id <= ip_id;
        header_checksum <= ~id_folded;
        header_sequence <= sequence_number;
        header_pipe <= {grant[3] | grant[2], grant[3] | grant[1]};
    end

    wire [255:0] header0 = {header_template[407:280], TOTAL_LENGTH, header_ip_id, header_template[279:248], header_checksum, header_template[247:200]};
    wire [255:0] header1 = {header_template[199:152], UDP_LENGTH, header_template[151:136], header_sequence, 6'd0, header_pipe, header_template[135:0]};

    // report sequence, one stage per beat
    reg       advance;
    reg       stage_header0;
    reg       stage_header1;
    reg       stage_record0;
    reg       stage_record1;
    reg       stage_record2;
    reg [3:0] source;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_header0 <= 1'b0;
            stage_header1 <= 1'b0;
            stage_record0 <= 1'b0;
            stage_record1 <= 1'b0;
            stage_record2 <= 1'b0;
            source <= 4'b0000;
        end else if (advance) begin
            stage_header0 <= (grant != 4'b0000);
            stage_header1 <= stage_header0;
            stage_record0 <= stage_header1;
            stage_record1 <= stage_record0;
            stage_record2 <= stage_record1;
            if (grant != 4'b0000) begin
                source <= grant;
            end
        end
    end

    // beat selection
    reg [255:0] record_beat;
    integer     q;

    always @(*) begin
        record_beat = 256'd0;
        for (q = 0; q < 4; q = q + 1) begin
            if (source[q]) begin
                record_beat = record_beat | queue_beats[256*q +: 256];
            end
        end
    end

    wire         in_valid = stage_header0 || stage_header1 || stage_record0 || stage_record1 || stage_record2;
    wire [255:0] in_data = stage_header0 ? header0 : (stage_header1 ? header1 : record_beat);
    wire         push = in_valid && advance;

    // Egress buffer of two entries. The head entry drives the egr_* outputs
    // from its flops, and the tail takes a beat that arrives while the head
    // waits. egr_ready reaches only the two clock gates of the entries and a
    // few control flops.
    reg         tail_valid;
    reg         tail_sop;
    reg         tail_eop;
    reg [3:0]   tail_source;
    reg [255:0] tail_data;
    reg [3:0]   head_source;
    reg         sent;

    wire head_free = !egr_valid || egr_ready;
    wire head_load = head_free && (tail_valid || push);
    wire tail_load = push && !head_free;
    wire tail_valid_next = !head_free && (tail_valid || push);

    // A beat pushed while advance is high always finds a free entry, because
    // advance is high only in cycles that start with the tail empty.
    wire advance_next = !tail_valid_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            egr_valid <= 1'b0;
            tail_valid <= 1'b0;
            sent <= 1'b0;
            advance <= 1'b1;
            queue_advance <= 4'b1111;
            arbiter_advance <= 1'b1;
        end else begin
            egr_valid <= !head_free || tail_valid || push;
            tail_valid <= tail_valid_next;
            sent <= egr_valid && egr_ready && egr_eop;
            advance <= advance_next;
            queue_advance <= {4{advance_next}};
            arbiter_advance <= advance_next;
        end
    end

    wire head_clk;
    wire tail_clk;

    ptg_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        egr_data <= tail_valid ? tail_data : in_data;
    end

    always @(posedge head_clk) begin
        if (!rst_n) begin
            egr_sop <= 1'b0;
            egr_eop <= 1'b0;
            head_source <= 4'b0000;
        end else if (tail_valid) begin
            egr_sop <= tail_sop;
            egr_eop <= tail_eop;
            head_source <= tail_source;
        end else begin
            egr_sop <= stage_header0;
            egr_eop <= stage_record2;
            head_source <= source;
        end
    end

    ptg_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_data <= in_data;
    end

    always @(posedge tail_clk) begin
        if (!rst_n) begin
            tail_sop <= 1'b0;
            tail_eop <= 1'b0;
            tail_source <= 4'b0000;
        end else begin
            tail_sop <= stage_header0;
            tail_eop <= stage_record2;
            tail_source <= source;
        end
    end

    // reports are counted one cycle after their eop beat leaves
    reg [3:0] sent_source;

    always @(posedge clk) begin
        sent_source <= head_source;
    end

    assign report_sent = sent ? sent_source : 4'b0000;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(settings_load && aclk_phase));
            assert (!(push && tail_valid));
        end
    end

endmodule
