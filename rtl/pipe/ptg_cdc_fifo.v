module ptg_cdc_fifo #(
    parameter FIFO_DEPTH = 4
) (
    input  wire         scan_en,

    // write side, pclk
    input  wire         wr_clk,
    input  wire         wr_rst_n,
    input  wire         wr_reset,
    input  wire         wr_peer_reset,
    input  wire         wr_valid,
    input  wire         wr_sop,
    input  wire         wr_eop,
    input  wire [255:0] wr_data,
    output wire         wr_room_next,

    // read side, cclk
    input  wire         rd_clk,
    input  wire         rd_rst_n,
    input  wire         rd_reset,
    input  wire         rd_peer_reset,
    output wire         rec_valid,
    output wire         rec_sop,
    output wire         rec_eop,
    output wire [255:0] rec_data,
    input  wire         rec_ready
);

    localparam SLOTS = FIFO_DEPTH / 3;
    localparam ENTRIES = 3 * SLOTS;
    localparam WORD = 258;
    localparam [2:0] SLOT_LIMIT = SLOTS[2:0];

    function [2:0] to_gray;
        input [2:0] count;
        begin
            to_gray = count ^ (count >> 1);
        end
    endfunction

    function [2:0] from_gray;
        input [2:0] gray;
        begin
            from_gray = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        end
    endfunction

    function [2:0] slot_base;
        input odd;
        begin
            slot_base = (SLOTS == 2 && odd) ? 3'd3 : 3'd0;
        end
    endfunction

    function single_step;
        input [2:0] current;
        input [2:0] following;
        reg   [2:0] change;
        begin
            change = current ^ following;
            single_step = (change & (change - 3'd1)) == 3'd0;
        end
    endfunction

    reg  [2:0] wr_gray;
    reg  [2:0] rd_gray;
    wire [2:0] wr_gray_seen;
    wire [2:0] rd_gray_seen;

    // record counts cross as Gray codes
    ptg_sync #(.WIDTH(3)) u_rd_gray_sync (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_seen)
    );

    ptg_sync #(.WIDTH(3)) u_wr_gray_sync (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_seen)
    );

    // write side
    reg  [2:0] wr_count;
    reg        wr_open;
    reg  [1:0] wr_beat;

    // a count is cleared only while both sides are in reset. Otherwise it holds
    // through its own reset and the read side skips to it, so the peer never
    // sees more than one bit change.
    wire       wr_held = !wr_rst_n || wr_reset || wr_peer_reset;
    wire       wr_clear = !wr_rst_n && wr_reset && wr_peer_reset;
    wire       wr_take = wr_valid && !wr_held && (wr_sop || wr_open);
    wire       wr_last = wr_take && wr_eop;
    wire [1:0] wr_beat_now = wr_sop ? 2'd0 : wr_beat;
    wire [2:0] wr_index = slot_base(wr_count[0]) + {1'b0, wr_beat_now};
    wire [2:0] wr_count_next = wr_clear ? 3'd0 : wr_count + {2'd0, wr_last};
    wire       wr_open_next = !wr_held && (wr_take ? !wr_eop : wr_open);
    wire [2:0] wr_used_next = wr_count_next + {2'd0, wr_open_next} - from_gray(rd_gray_seen);

    always @(posedge wr_clk) begin
        wr_count <= wr_count_next;
        wr_gray <= to_gray(wr_count_next);
        wr_open <= wr_open_next;
        if (wr_take)
            wr_beat <= wr_beat_now + 2'd1;
    end

    assign wr_room_next = !wr_held && (wr_used_next < SLOT_LIMIT);

    // entries
    wire [ENTRIES*WORD-1:0] entry_words;

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            localparam [2:0] INDEX = i;
            wire            entry_clk;
            reg  [WORD-1:0] word;

            ptg_clock_gate u_gate (
                .clk         (wr_clk),
                .enable      (wr_take && wr_index == INDEX),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {wr_sop, wr_eop, wr_data};
            end

            assign entry_words[i*WORD +: WORD] = word;
        end
    endgenerate

    // read side
    wire [2:0] wr_count_seen = from_gray(wr_gray_seen);

    reg  [2:0] rd_count;
    reg  [2:0] load_count;
    reg  [1:0] load_beat;
    reg        flushing;
    reg  [2:0] flush_target;
    reg        peer_reset_last;
    reg        out_valid;
    reg        out_sop;
    reg        out_eop;
    reg  [255:0] out_data;

    // the skip target follows the write count for one cycle after the peer's
    // reset flag falls, because the last count change may arrive with it.
    wire       rd_clear = !rd_rst_n && rd_reset && rd_peer_reset;
    wire       flush_track = !rd_rst_n || rd_peer_reset || peer_reset_last;
    wire       in_record = load_beat != 2'd0;
    wire       out_free = !out_valid || rec_ready;
    wire       record_present = load_count != wr_count_seen;
    wire       load = rd_rst_n && out_free && (in_record || (!flushing && !flush_track && record_present));
    wire       load_last = load && load_beat == 2'd2;
    wire       idle = !out_valid && !in_record;
    wire       skip = flushing && idle && load_count != flush_target;
    wire       take_last = rd_rst_n && out_valid && out_eop && rec_ready;
    wire [2:0] rd_index = slot_base(load_count[0]) + {1'b0, load_beat};
    wire [2:0] rd_count_next = rd_clear ? 3'd0 : rd_count + {2'd0, take_last || skip};

    // read mux, zero for the unused codes
    reg  [WORD-1:0] load_word;
    integer         e;

    always @(*) begin
        load_word = {WORD{1'b0}};
        for (e = 0; e < ENTRIES; e = e + 1) begin
            if ({29'd0, rd_index} == e)
                load_word = entry_words[e*WORD +: WORD];
        end
    end

    always @(posedge rd_clk) begin
        rd_count <= rd_count_next;
        rd_gray <= to_gray(rd_count_next);
        peer_reset_last <= rd_peer_reset;

        // A core reset drops a record that was loaded but not taken, so the
        // load count falls back to the read count and the flush skips both.
        if (rd_clear)
            load_count <= 3'd0;
        else if (!rd_rst_n)
            load_count <= rd_count_next;
        else if (load_last || skip)
            load_count <= load_count + 3'd1;

        if (flush_track)
            flush_target <= wr_count_seen;

        if (flush_track)
            flushing <= 1'b1;
        else if (idle && load_count == flush_target)
            flushing <= 1'b0;
    end

    // output register
    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            load_beat <= 2'd0;
            out_valid <= 1'b0;
            out_sop <= 1'b0;
            out_eop <= 1'b0;
        end else if (load) begin
            load_beat <= load_last ? 2'd0 : load_beat + 2'd1;
            out_valid <= 1'b1;
            out_sop <= load_word[257];
            out_eop <= load_word[256];
        end else if (rec_ready) begin
            out_valid <= 1'b0;
        end
    end

    wire out_clk;

    ptg_clock_gate u_out_gate (
        .clk         (rd_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= load_word[255:0];
    end

    assign rec_valid = out_valid;
    assign rec_sop = out_sop;
    assign rec_eop = out_eop;
    assign rec_data = out_data;

    // published counts step by one bit
    always @(posedge wr_clk) begin
        if (wr_rst_n)
            assert (single_step(wr_gray, to_gray(wr_count_next)));
    end

    always @(posedge rd_clk) begin
        if (rd_rst_n)
            assert (single_step(rd_gray, to_gray(rd_count_next)));
    end

endmodule
