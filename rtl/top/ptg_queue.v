module ptg_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pipe_rst_n,
    input  wire         rec_valid,
    input  wire         rec_sop,
    input  wire         rec_eop,
    input  wire [255:0] rec_data,
    output reg          rec_ready,
    output reg          record_waiting,
    input  wire         grant,
    input  wire         advance,
    input  wire         report_sent,
    output reg  [255:0] beat_data,
    output reg  [31:0]  reports,
    output reg  [31:0]  discards
);

    localparam RECORD_LIMIT = 7'd85;

    // input side
    reg         pipe_rst_late_n;
    reg         discard;
    reg         resync;
    reg [1:0]   in_index;
    reg [7:0]   in_pointer;
    reg [7:0]   record_base;
    reg [6:0]   occupied;

    // write buffer, the head entry drives the macro data pins
    reg         head_valid;
    reg         tail_valid;
    reg [255:0] head_data;
    reg [255:0] tail_data;
    reg [7:0]   write_pointer;
    reg [1:0]   write_index;
    reg [6:0]   stored;

    // read side
    reg [7:0]   read_pointer;
    reg [1:0]   reads_left;
    reg         read_pending;
    reg         read_last;
    reg [7:0]   read_address;
    reg         read_landed;

    wire [255:0] ram_rd_data;

    // A partly received record is discarded in the first cycle in which the
    // pipe reset is seen. After a pipe reset the partition may finish a record
    // that the queue has discarded, so beats are taken and dropped until the
    // next sop.
    wire skip = resync && !rec_sop;
    wire push = rec_valid && rec_ready && !skip;

    // port use, reads first
    wire read_now = advance && read_pending;
    wire write_now = head_valid && !read_now && !discard;
    wire read_issue = advance && (grant || (reads_left != 2'd0));
    wire take = advance && grant;

    // write buffer moves
    wire head_free = !head_valid || write_now;
    wire head_load = head_free && (tail_valid || push);
    wire tail_load = push && !(head_free && !tail_valid);

    // A discard drops the newest in_index beats. When the buffer holds fewer,
    // part of the record is in the macro and the write pointer goes back.
    wire [1:0] buffer_count = {1'b0, head_valid} + {1'b0, tail_valid};
    wire       partly_written = (buffer_count < in_index);
    wire       head_kept = (buffer_count == 2'd2) && (in_index == 2'd1);

    reg        head_valid_next;
    reg        tail_valid_next;

    always @(*) begin
        if (discard) begin
            head_valid_next = head_kept;
            tail_valid_next = 1'b0;
        end else begin
            head_valid_next = head_free ? (tail_valid || push) : 1'b1;
            tail_valid_next = tail_load || (tail_valid && !head_free);
        end
    end

    // record counts
    wire [1:0] in_index_next = discard ? 2'd0 : (push ? ((in_index == 2'd2) ? 2'd0 : in_index + 2'd1) : in_index);
    wire       occupy = push && (in_index == 2'd0);
    wire       read_out = read_now && read_last;
    wire [6:0] occupied_next = occupied + {6'd0, occupy} - {6'd0, read_out} - {6'd0, discard};
    wire       full_next = !read_out && !discard && (occupied == RECORD_LIMIT);
    wire       store = write_now && (write_index == 2'd2);
    wire [6:0] stored_up = stored + 7'd1;
    wire [6:0] stored_down = stored - 7'd1;
    wire       room_next = !(head_valid_next && tail_valid_next);

    // input side
    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_rst_late_n <= 1'b0;
            discard <= 1'b0;
            resync <= 1'b1;
            rec_ready <= 1'b0;
            in_index <= 2'd0;
            in_pointer <= 8'd0;
            record_base <= 8'd0;
            occupied <= 7'd0;
            discards <= 32'd0;
        end else begin
            pipe_rst_late_n <= pipe_rst_n;
            discard <= !pipe_rst_n && (in_index_next != 2'd0);
            if (!pipe_rst_late_n) begin
                resync <= 1'b1;
            end else if (push) begin
                resync <= 1'b0;
            end
            rec_ready <= pipe_rst_n && room_next && !((in_index_next == 2'd0) && full_next);
            in_index <= in_index_next;
            occupied <= occupied_next;
            if (discard) begin
                in_pointer <= record_base;
                discards <= discards + 32'd1;
            end else if (push) begin
                in_pointer <= in_pointer + 8'd1;
            end
            if (occupy) begin
                record_base <= in_pointer;
            end
        end
    end

    // write buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    wire head_clk;
    wire tail_clk;

    ptg_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_data <= tail_valid ? tail_data : rec_data;
    end

    ptg_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_data <= rec_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            write_index <= 2'd0;
            stored <= 7'd0;
            record_waiting <= 1'b0;
        end else begin
            if (discard) begin
                if (partly_written) begin
                    write_pointer <= record_base;
                    write_index <= 2'd0;
                end
            end else if (write_now) begin
                write_pointer <= write_pointer + 8'd1;
                write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
            end
            // the late store and take pick a count made ahead of them
            stored <= ({7{store && !take}} & stored_up) | ({7{take && !store}} & stored_down) | ({7{store == take}} & stored);
            record_waiting <= store || (take ? (stored > 7'd1) : (stored != 7'd0));
        end
    end

    // Reads run only on advancing edges, so the three beats of a record keep
    // their places in the report. A stalled egress leaves the read pending
    // and the port to the writes, while the macro holds its last read word.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
            reads_left <= 2'd0;
            read_pending <= 1'b0;
            read_last <= 1'b0;
            read_landed <= 1'b0;
        end else if (advance) begin
            read_pending <= read_issue;
            read_landed <= read_pending;
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
                read_last <= (reads_left == 2'd1);
            end
            if (grant) begin
                reads_left <= 2'd2;
            end else if (reads_left != 2'd0) begin
                reads_left <= reads_left - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_address <= read_pointer;
        end
    end

    // memory port
    wire       ram_en = read_now || write_now;
    wire [7:0] ram_addr = read_now ? read_address : write_pointer;

    ptg_ram_1p_256x128 u_ram_hi (
        .clk     (clk),
        .en      (ram_en),
        .wr      (write_now),
        .addr    (ram_addr),
        .wr_data (head_data[255:128]),
        .rd_data (ram_rd_data[255:128])
    );

    ptg_ram_1p_256x128 u_ram_lo (
        .clk     (clk),
        .en      (ram_en),
        .wr      (write_now),
        .addr    (ram_addr),
        .wr_data (head_data[127:0]),
        .rd_data (ram_rd_data[127:0])
    );

    // read data register
    wire beat_clk;

    ptg_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (advance && read_landed),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= ram_rd_data;
    end

    // reports counted when their eop beat leaves the egress
    always @(posedge clk) begin
        if (!rst_n) begin
            reports <= 32'd0;
        end else if (report_sent) begin
            reports <= reports + 32'd1;
        end
    end

    // framing checks
    always @(posedge clk) begin
        if (rst_n && pipe_rst_late_n) begin
            if (push && !resync) begin
                assert (rec_sop == (in_index == 2'd0));
                assert (rec_eop == (in_index == 2'd2));
            end
            assert (!(push && head_valid && tail_valid && !write_now));
            assert (!(take && (reads_left != 2'd0)));
            assert (!(take && (stored == 7'd0)));
            assert (occupied <= RECORD_LIMIT);
        end
    end

endmodule
