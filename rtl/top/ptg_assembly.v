module ptg_assembly (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          cfg_load,
    input  wire          aclk_phase,
    input  wire [511:0]  cfg_template,
    input  wire [15:0]   cfg_ipid_start,
    input  wire [31:0]   cfg_seq_start,
    input  wire          enabled,
    input  wire [3:0]    grant,
    input  wire [1023:0] queue_beats,
    output wire          advance,
    output reg           egr_valid,
    input  wire          egr_ready,
    output reg           egr_sop,
    output reg           egr_eop,
    output reg  [255:0]  egr_data
);

    localparam [15:0] TOTAL_LENGTH = 16'd146;
    localparam [15:0] UDP_LENGTH = 16'd126;

    // settings taken from aclk registers
    reg [511:0] template;
    reg [15:0]  ipid_start;
    reg [31:0]  seq_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            template <= 512'd0;
            ipid_start <= 16'd0;
            seq_start <= 32'd0;
        end else if (cfg_load) begin
            template <= cfg_template;
            ipid_start <= cfg_ipid_start;
            seq_start <= cfg_seq_start;
        end
    end

    // report sequence, one stage per beat
    reg       stage_header0;
    reg       stage_header1;
    reg       stage_record0;
    reg       stage_record1;
    reg       stage_record2;
    reg [1:0] source;
    reg [3:0] source_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_header0 <= 1'b0;
            stage_header1 <= 1'b0;
            stage_record0 <= 1'b0;
            stage_record1 <= 1'b0;
            stage_record2 <= 1'b0;
            source <= 2'd0;
            source_select <= 4'b0000;
        end else if (advance) begin
            stage_header0 <= (grant != 4'b0000);
            stage_header1 <= stage_header0;
            stage_record0 <= stage_header1;
            stage_record1 <= stage_record0;
            stage_record2 <= stage_record1;
            if (grant != 4'b0000) begin
                source <= {grant[3] | grant[2], grant[3] | grant[1]};
                source_select <= grant;
            end
        end
    end

    // ip id and report sequence
    reg [15:0] ip_id;
    reg [31:0] sequence_number;

    always @(posedge clk) begin
        if (!rst_n) begin
            ip_id <= 16'd0;
            sequence_number <= 32'd0;
        end else if (!enabled) begin
            ip_id <= ipid_start;
            sequence_number <= seq_start;
        end else if (stage_header1 && advance) begin
            ip_id <= ip_id + 16'd1;
            sequence_number <= sequence_number + 32'd1;
        end
    end

    // header checksum, RFC 1624 eq. 3, in two stages
    wire [15:0] old_checksum = template[319:304];
    wire [15:0] old_length = template[383:368];
    wire [15:0] old_id = template[367:352];

    reg  [17:0] fixed_sum;
    wire [16:0] fixed_fold = {1'b0, fixed_sum[15:0]} + {15'd0, fixed_sum[17:16]};
    wire [16:0] fixed_fold_plus = {1'b0, fixed_sum[15:0]} + {15'd0, fixed_sum[17:16]} + 17'd1;
    wire [15:0] fixed_folded = fixed_fold[16] ? fixed_fold_plus[15:0] : fixed_fold[15:0];

    reg  [15:0] partial_sum;
    reg  [16:0] id_sum;
    reg  [15:0] checksum;

    wire [15:0] id_folded = id_sum[15:0] + {15'd0, id_sum[16]};

    // The checksum settles two cycles after the IP ID advances, and the next
    // header beat is pushed no earlier than four cycles after it. After a new
    // template it settles in four cycles.
    always @(posedge clk) begin
        if (!rst_n) begin
            fixed_sum <= 18'd0;
            partial_sum <= 16'd0;
            id_sum <= 17'd0;
            checksum <= 16'd0;
        end else begin
            fixed_sum <= {2'd0, ~old_checksum} + {2'd0, ~old_length} + {2'd0, ~old_id} + {2'd0, TOTAL_LENGTH};
            partial_sum <= fixed_folded;
            id_sum <= {1'b0, partial_sum} + {1'b0, ip_id};
            checksum <= ~id_folded;
        end
    end

    // header beats
    reg [255:0] header0;
    reg [255:0] header1;

    always @(*) begin
        header0 = template[511:256];
        header0[127:112] = TOTAL_LENGTH;
        header0[111:96] = ip_id;
        header0[63:48] = checksum;
        header1 = template[255:0];
        header1[207:192] = UDP_LENGTH;
        header1[175:144] = sequence_number;
        header1[143:136] = {6'd0, source};
    end

    // beat selection
    reg [255:0] record_beat;
    integer     q;

    always @(*) begin
        record_beat = 256'd0;
        for (q = 0; q < 4; q = q + 1) begin
            if (source_select[q]) begin
                record_beat = record_beat | queue_beats[256*q +: 256];
            end
        end
    end

    wire         in_valid = stage_header0 || stage_header1 || stage_record0 || stage_record1 || stage_record2;
    wire [255:0] in_data = stage_header0 ? header0 : (stage_header1 ? header1 : record_beat);
    wire         push = in_valid && advance;

    // egress skid buffer
    reg         skid_valid;
    reg         skid_sop;
    reg         skid_eop;
    reg [255:0] skid_data;

    assign advance = !skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            egr_valid <= 1'b0;
            egr_sop <= 1'b0;
            egr_eop <= 1'b0;
            skid_valid <= 1'b0;
            skid_sop <= 1'b0;
            skid_eop <= 1'b0;
        end else if (!egr_valid || egr_ready) begin
            egr_valid <= skid_valid || push;
            egr_sop <= skid_valid ? skid_sop : stage_header0;
            egr_eop <= skid_valid ? skid_eop : stage_record2;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_sop <= stage_header0;
            skid_eop <= stage_record2;
        end
    end

    always @(posedge clk) begin
        if (!egr_valid || egr_ready) begin
            if (skid_valid) begin
                egr_data <= skid_data;
            end else if (push) begin
                egr_data <= in_data;
            end
        end else if (push) begin
            skid_data <= in_data;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(cfg_load && aclk_phase));
        end
    end

endmodule
