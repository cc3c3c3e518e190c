module ptg_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pipe_rst_n,
    input  wire         rec_valid,
    input  wire         rec_sop,
    input  wire         rec_eop,
    input  wire [255:0] rec_data,
    output reg          rec_ready,
    output reg          record_waiting,
    input  wire         grant,
    input  wire         advance,
    output reg  [255:0] beat_data,
    output reg  [31:0]  reports,
    output reg  [31:0]  discards
);

    localparam RECORD_LIMIT = 7'd85;

    // write buffer
    reg [255:0] buffer_data [0:1];
    reg         buffer_head;
    reg         buffer_tail;
    reg [1:0]   buffer_count;

    // record bookkeeping
    reg [1:0]   in_index;
    reg [7:0]   in_pointer;
    reg [7:0]   record_base;
    reg [7:0]   write_pointer;
    reg [1:0]   write_index;
    reg [6:0]   occupied;
    reg [6:0]   stored;
    reg [7:0]   read_pointer;
    reg [1:0]   reads_left;

    // memory port, registered, with port_read apart from the macro pins
    reg         port_en;
    reg         port_wr;
    reg         port_read;
    reg [7:0]   port_addr;
    reg         port_entry;
    reg         port_last_write;
    reg         port_last_read;
    reg         read_landed;

    // pipe reset, one cycle behind the synchronizer
    reg         pipe_rst_late_n;

    wire [255:0] ram_rd_data;

    // port decisions
    wire push = rec_valid && rec_ready;
    wire discard = !pipe_rst_late_n && (in_index != 2'd0);
    wire read_done = port_read && advance;
    wire write_done = port_en && port_wr;
    wire read_issue = advance && (grant || (reads_left != 2'd0));
    wire read_hold = port_read && !advance;
    wire pop = !read_issue && !read_hold && !discard && (buffer_count != 2'd0);

    // discard of a partial record keeps older buffered beats only
    wire       partly_written = (buffer_count < in_index);
    wire [1:0] dropped = partly_written ? buffer_count : in_index;
    wire [1:0] kept = buffer_count - dropped;

    // next counts
    wire [1:0] buffer_count_next = discard ? kept : buffer_count + {1'b0, push} - {1'b0, pop};
    wire [1:0] in_index_next = discard ? 2'd0 : (push ? ((in_index == 2'd2) ? 2'd0 : in_index + 2'd1) : in_index);
    wire       occupy = push && (in_index == 2'd0);
    wire       read_out = read_done && port_last_read;
    wire [6:0] occupied_next = occupied + {6'd0, occupy} - {6'd0, read_out} - {6'd0, discard};
    wire       full_next = !read_out && !discard && (occupied == RECORD_LIMIT);
    wire       store = write_done && port_last_write;
    wire       take = grant && advance;
    wire [6:0] stored_next = stored + {6'd0, store} - {6'd0, take};

    // input side
    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_rst_late_n <= 1'b0;
            rec_ready <= 1'b0;
            in_index <= 2'd0;
            in_pointer <= 8'd0;
            record_base <= 8'd0;
            occupied <= 7'd0;
            discards <= 32'd0;
        end else begin
            pipe_rst_late_n <= pipe_rst_n;
            rec_ready <= pipe_rst_n && (buffer_count_next != 2'd2) && !((in_index_next == 2'd0) && full_next);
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
        if (push) begin
            buffer_data[buffer_tail] <= rec_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_head <= 1'b0;
            buffer_tail <= 1'b0;
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= buffer_count_next;
            if (pop) begin
                buffer_head <= !buffer_head;
            end
            if (discard) begin
                buffer_tail <= buffer_tail ^ dropped[0];
            end else if (push) begin
                buffer_tail <= !buffer_tail;
            end
        end
    end

    // write and read pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            write_index <= 2'd0;
            stored <= 7'd0;
            record_waiting <= 1'b0;
            read_pointer <= 8'd0;
            reads_left <= 2'd0;
            reports <= 32'd0;
        end else begin
            if (discard) begin
                if (partly_written) begin
                    write_pointer <= record_base;
                    write_index <= 2'd0;
                end
            end else if (pop) begin
                write_pointer <= write_pointer + 8'd1;
                write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
            end
            stored <= stored_next;
            record_waiting <= (stored_next != 7'd0);
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
            end
            if (advance) begin
                if (grant) begin
                    reads_left <= 2'd2;
                    reports <= reports + 32'd1;
                end else if (reads_left != 2'd0) begin
                    reads_left <= reads_left - 2'd1;
                end
            end
        end
    end

    // memory port
    always @(posedge clk) begin
        if (!rst_n) begin
            port_en <= 1'b0;
            port_wr <= 1'b0;
            port_read <= 1'b0;
            port_last_write <= 1'b0;
            port_last_read <= 1'b0;
            read_landed <= 1'b0;
        end else begin
            if (read_issue) begin
                port_en <= 1'b1;
                port_wr <= 1'b0;
                port_read <= 1'b1;
                port_last_read <= (reads_left == 2'd1);
                port_last_write <= 1'b0;
            end else if (!read_hold) begin
                port_en <= pop;
                port_wr <= pop;
                port_read <= 1'b0;
                port_last_read <= 1'b0;
                port_last_write <= pop && (write_index == 2'd2);
            end
            if (advance) begin
                read_landed <= port_read;
            end
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            port_addr <= read_pointer;
        end else if (pop) begin
            port_addr <= write_pointer;
            port_entry <= buffer_head;
        end
    end

    // The popped entry feeds the macro directly. A push can reach that entry
    // no earlier than the edge that writes it into the macro.
    wire [255:0] port_data = buffer_data[port_entry];

    // A read that meets a stalled egress is not executed, so the macro keeps
    // its output and the read is retried from the held port registers.
    wire ram_en = port_en && (port_wr || advance);

    ptg_ram_1p_256x128 u_ram_hi (
        .clk     (clk),
        .en      (ram_en),
        .wr      (port_wr),
        .addr    (port_addr),
        .wr_data (port_data[255:128]),
        .rd_data (ram_rd_data[255:128])
    );

    ptg_ram_1p_256x128 u_ram_lo (
        .clk     (clk),
        .en      (ram_en),
        .wr      (port_wr),
        .addr    (port_addr),
        .wr_data (port_data[127:0]),
        .rd_data (ram_rd_data[127:0])
    );

    // read data register
    always @(posedge clk) begin
        if (advance && read_landed) begin
            beat_data <= ram_rd_data;
        end
    end

    // framing checks
    always @(posedge clk) begin
        if (rst_n && pipe_rst_late_n) begin
            if (push) begin
                assert (rec_sop == (in_index == 2'd0));
                assert (rec_eop == (in_index == 2'd2));
            end
            assert (!(take && (reads_left != 2'd0)));
            assert (!(take && (stored == 7'd0)));
            assert (occupied <= RECORD_LIMIT);
        end
    end

endmodule
