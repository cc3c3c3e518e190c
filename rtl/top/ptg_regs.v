module ptg_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         wr_en,
    input  wire [11:0]  wr_addr,
    input  wire [31:0]  wr_data,
    input  wire [3:0]   wr_strb,
    output wire         wr_error,
    input  wire [11:0]  rd_addr,
    output reg  [31:0]  rd_data,
    output wire         rd_error,
    output wire         rd_pipe_status,
    output wire [1:0]   rd_pipe,
    input  wire [1:0]   status_pipe,
    input  wire [1:0]   status_word,
    output wire [31:0]  status_data,
    input  wire [3:0]   pipe_rst_n,
    input  wire         core_rst_n,
    input  wire [127:0] sts_candidates,
    input  wire [127:0] sts_records,
    input  wire [127:0] sts_dedup_drops,
    input  wire [127:0] sts_overflow_drops,
    input  wire [127:0] reports,
    input  wire [127:0] discards,
    output reg          ctrl_enable,
    output reg  [15:0]  ipid_start,
    output reg  [31:0]  seq_start,
    output wire [63:0]  rate,
    output wire [63:0]  depth,
    output wire [511:0] template,
    output reg  [15:0]  checksum_base,
    output wire [3:0]   cfg_valid,
    output wire [23:0]  cfg_window,
    output wire [15:0]  cfg_tick_shift,
    output wire [95:0]  cfg_lat_t0,
    output wire [95:0]  cfg_lat_t1,
    output wire [95:0]  cfg_lat_t2
);

    function automatic [31:0] merge;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1) begin
                merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
            end
        end
    endfunction

    // address map
    wire       wr_global = (wr_addr[11:4] == 8'h00);
    wire       wr_filter = (wr_addr[11:8] == 4'h1) && !wr_addr[7];
    wire       wr_queue = (wr_addr[11:8] == 4'h2) && (wr_addr[7:6] == 2'd0);
    wire       wr_template = (wr_addr[11:8] == 4'h3) && (wr_addr[7:6] == 2'd0);
    wire       wr_status = wr_global && (wr_addr[3:2] == 2'd1);
    wire       wr_counter = (wr_filter && wr_addr[4]) || (wr_queue && wr_addr[3]);

    assign wr_error = !(wr_global || wr_filter || wr_queue || wr_template) || wr_status || wr_counter;

    wire       write = wr_en && !wr_error;
    wire [1:0] wr_pipe = wr_addr[6:5];
    wire [1:0] wr_queue_index = wr_addr[5:4];

    wire       rd_global = (rd_addr[11:4] == 8'h00);
    wire       rd_filter = (rd_addr[11:8] == 4'h1) && !rd_addr[7];
    wire       rd_queue = (rd_addr[11:8] == 4'h2) && (rd_addr[7:6] == 2'd0);
    wire       rd_template = (rd_addr[11:8] == 4'h3) && (rd_addr[7:6] == 2'd0);

    assign rd_error = !(rd_global || rd_filter || rd_queue || rd_template);
    assign rd_pipe_status = rd_filter && rd_addr[4];
    assign rd_pipe = rd_addr[6:5];

    // global registers
    reg [31:0] ipid_word;
    reg [31:0] seq_word;

    always @(*) begin
        ipid_word = merge({16'd0, ipid_start}, wr_data, wr_strb);
        seq_word = merge(seq_start, wr_data, wr_strb);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ipid_start <= 16'd0;
            seq_start <= 32'd0;
        end else if (write && wr_global) begin
            case (wr_addr[3:2])
                2'd0: ctrl_enable <= wr_strb[0] ? wr_data[0] : ctrl_enable;
                2'd2: ipid_start <= ipid_word[15:0];
                2'd3: seq_start <= seq_word;
                default: ;
            endcase
        end
    end

    // The partitions' copies take their reset values at the third edge after
    // the reset is asserted, two cycles after cfg_valid has fallen, so that
    // no partition loads a value that is changing.
    reg reset_seen;
    reg reset_held;

    always @(posedge clk) begin
        reset_seen <= rst_n;
        reset_held <= reset_seen;
    end

    // filter settings per pipe, one clock gate each
    wire [23:0] window;
    wire [15:0] tick_shift;
    wire [95:0] lat_t0;
    wire [95:0] lat_t1;
    wire [95:0] lat_t2;
    wire [3:0]  cfg_ready;

    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pipe
            reg  [5:0]  window_value;
            reg  [3:0]  tick_shift_value;
            reg  [23:0] lat_t0_value;
            reg  [23:0] lat_t1_value;
            reg  [23:0] lat_t2_value;
            reg  [1:0]  step;
            reg         ready;
            reg  [5:0]  window_copy;
            reg  [3:0]  tick_shift_copy;
            reg  [23:0] lat_t0_copy;
            reg  [23:0] lat_t1_copy;
            reg  [23:0] lat_t2_copy;
            wire        selected = write && wr_filter && (wr_pipe == p);
            wire        settings_clk;
            wire        copy_clk;
            wire [31:0] filter_word = merge({20'd0, tick_shift_value, 2'd0, window_value}, wr_data, wr_strb);
            wire [31:0] lat_t0_word = merge({8'd0, lat_t0_value}, wr_data, wr_strb);
            wire [31:0] lat_t1_word = merge({8'd0, lat_t1_value}, wr_data, wr_strb);
            wire [31:0] lat_t2_word = merge({8'd0, lat_t2_value}, wr_data, wr_strb);

            ptg_clock_gate u_settings_gate (
                .clk         (clk),
                .enable      (selected || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (settings_clk)
            );

            always @(posedge settings_clk) begin
                if (!rst_n) begin
                    window_value <= 6'd0;
                    tick_shift_value <= 4'd0;
                    lat_t0_value <= 24'd0;
                    lat_t1_value <= 24'd0;
                    lat_t2_value <= 24'd0;
                end else begin
                    case (wr_addr[3:2])
                        2'd0: begin
                            window_value <= filter_word[5:0];
                            tick_shift_value <= filter_word[11:8];
                        end
                        2'd1: lat_t0_value <= lat_t0_word[23:0];
                        2'd2: lat_t1_value <= lat_t1_word[23:0];
                        default: lat_t2_value <= lat_t2_word[23:0];
                    endcase
                end
            end

            // A write lowers cfg_valid at once, the copy changes two cycles
            // later and cfg_valid rises one cycle after that.
            always @(posedge clk) begin
                if (!rst_n) begin
                    ready <= 1'b0;
                    step <= 2'd1;
                end else if (selected) begin
                    ready <= 1'b0;
                    step <= 2'd3;
                end else if (step != 2'd0) begin
                    step <= step - 2'd1;
                    ready <= (step == 2'd1);
                end
            end

            ptg_clock_gate u_copy_gate (
                .clk         (clk),
                .enable      ((step == 2'd2) || !reset_held),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk) begin
                if (!reset_held) begin
                    window_copy <= 6'd0;
                    tick_shift_copy <= 4'd0;
                    lat_t0_copy <= 24'd0;
                    lat_t1_copy <= 24'd0;
                    lat_t2_copy <= 24'd0;
                end else begin
                    window_copy <= window_value;
                    tick_shift_copy <= tick_shift_value;
                    lat_t0_copy <= lat_t0_value;
                    lat_t1_copy <= lat_t1_value;
                    lat_t2_copy <= lat_t2_value;
                end
            end

            assign window[6*p +: 6] = window_value;
            assign tick_shift[4*p +: 4] = tick_shift_value;
            assign lat_t0[24*p +: 24] = lat_t0_value;
            assign lat_t1[24*p +: 24] = lat_t1_value;
            assign lat_t2[24*p +: 24] = lat_t2_value;
            assign cfg_ready[p] = ready;
            assign cfg_window[6*p +: 6] = window_copy;
            assign cfg_tick_shift[4*p +: 4] = tick_shift_copy;
            assign cfg_lat_t0[24*p +: 24] = lat_t0_copy;
            assign cfg_lat_t1[24*p +: 24] = lat_t1_copy;
            assign cfg_lat_t2[24*p +: 24] = lat_t2_copy;
        end
    endgenerate

    // cfg_valid falls with the asynchronous assertion of the reset
    assign cfg_valid = cfg_ready & {4{rst_n}};

    // token settings per queue, one clock gate each
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_queue
            reg  [15:0] rate_value;
            reg  [15:0] depth_value;
            wire        selected = write && wr_queue && (wr_queue_index == p);
            wire        token_clk;
            wire [31:0] rate_word = merge({16'd0, rate_value}, wr_data, wr_strb);
            wire [31:0] depth_word = merge({16'd0, depth_value}, wr_data, wr_strb);

            ptg_clock_gate u_token_gate (
                .clk         (clk),
                .enable      (selected || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (token_clk)
            );

            always @(posedge token_clk) begin
                if (!rst_n) begin
                    rate_value <= 16'd0;
                    depth_value <= 16'd0;
                end else if (wr_addr[3:2] == 2'd0) begin
                    rate_value <= rate_word[15:0];
                end else if (wr_addr[3:2] == 2'd1) begin
                    depth_value <= depth_word[15:0];
                end
            end

            assign rate[16*p +: 16] = rate_value;
            assign depth[16*p +: 16] = depth_value;
        end
    endgenerate

    // report template, word 0 holds bytes 0 to 3, one clock gate per word
    wire [511:0] template_next;

    generate
        for (p = 0; p < 16; p = p + 1) begin : g_template
            reg  [31:0] word;
            wire        selected = write && wr_template && (wr_addr[5:2] == p);
            wire        word_clk;
            wire [31:0] word_next = merge(word, wr_data, wr_strb);

            ptg_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (selected || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n) begin
                    word <= 32'd0;
                end else begin
                    word <= word_next;
                end
            end

            assign template[511-32*p -: 32] = word;
            assign template_next[511-32*p -: 32] = (wr_template && (wr_addr[5:2] == p)) ? word_next : word;
        end
    endgenerate

    // The template's part of the IPv4 checksum update, ~C + ~L + 146 + ~I in
    // one's complement, is kept here and changes at the edge that writes the
    // template. It is worked out from the held write payload, so only the
    // enable waits for the handshake.
    function [15:0] base_of;
        input [511:0] words;
        reg   [17:0]  total;
        reg   [16:0]  folded;
        begin
            total = {2'd0, ~words[319:304]} + {2'd0, ~words[383:368]} + {2'd0, ~words[367:352]} + 18'd146;
            folded = {1'b0, total[15:0]} + {15'd0, total[17:16]};
            base_of = folded[15:0] + {15'd0, folded[16]};
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            checksum_base <= base_of(512'd0);
        end else if (write && wr_template) begin
            checksum_base <= base_of(template_next);
        end
    end

    // read data
    wire [1:0] rd_queue_index = rd_addr[5:4];
    reg [31:0] rd_value;
    reg [31:0] rd_writable;

    always @(*) begin
        rd_value = 32'd0;
        rd_writable = 32'd0;
        if (rd_global) begin
            case (rd_addr[3:2])
                2'd0: begin
                    rd_value = {31'd0, ctrl_enable};
                    rd_writable = 32'h0000_0001;
                end
                2'd1: rd_value = {27'd0, !core_rst_n, ~pipe_rst_n};
                2'd2: begin
                    rd_value = {16'd0, ipid_start};
                    rd_writable = 32'h0000_FFFF;
                end
                default: begin
                    rd_value = seq_start;
                    rd_writable = 32'hFFFF_FFFF;
                end
            endcase
        end
        if (rd_filter) begin
            case (rd_addr[4:2])
                3'd0: begin
                    rd_value = {20'd0, tick_shift[4*rd_pipe +: 4], 2'd0, window[6*rd_pipe +: 6]};
                    rd_writable = 32'h0000_0F3F;
                end
                3'd1: begin
                    rd_value = {8'd0, lat_t0[24*rd_pipe +: 24]};
                    rd_writable = 32'h00FF_FFFF;
                end
                3'd2: begin
                    rd_value = {8'd0, lat_t1[24*rd_pipe +: 24]};
                    rd_writable = 32'h00FF_FFFF;
                end
                3'd3: begin
                    rd_value = {8'd0, lat_t2[24*rd_pipe +: 24]};
                    rd_writable = 32'h00FF_FFFF;
                end
                default: ;
            endcase
        end
        if (rd_queue) begin
            case (rd_addr[3:2])
                2'd0: begin
                    rd_value = {16'd0, rate[16*rd_queue_index +: 16]};
                    rd_writable = 32'h0000_FFFF;
                end
                2'd1: begin
                    rd_value = {16'd0, depth[16*rd_queue_index +: 16]};
                    rd_writable = 32'h0000_FFFF;
                end
                2'd2: rd_value = reports[32*rd_queue_index +: 32];
                default: rd_value = discards[32*rd_queue_index +: 32];
            endcase
        end
        if (rd_template) begin
            rd_value = template[511-32*rd_addr[5:2] -: 32];
            rd_writable = 32'hFFFF_FFFF;
        end
    end

    // Pipe counters are read from the snapshot when the status handshake ends,
    // with the address held since the AR handshake.
    wire [31:0] status_words [0:3];

    assign status_words[0] = sts_candidates[32*status_pipe +: 32];
    assign status_words[1] = sts_records[32*status_pipe +: 32];
    assign status_words[2] = sts_dedup_drops[32*status_pipe +: 32];
    assign status_words[3] = sts_overflow_drops[32*status_pipe +: 32];
    assign status_data = status_words[status_word];

    // A write accepted at the edge of the read takes effect first, so the read
    // returns what the write leaves in the register.
    wire same_word = write && (wr_addr[11:2] == rd_addr[11:2]);

    always @(*) begin
        rd_data = rd_value;
        if (same_word) begin
            rd_data = (merge(rd_value, wr_data, wr_strb) & rd_writable) | (rd_value & ~rd_writable);
        end
    end

endmodule
