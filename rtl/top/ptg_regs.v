module ptg_regs (
    input  wire         clk,
    input  wire         rst_n,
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
    output reg  [63:0]  rate,
    output reg  [63:0]  depth,
    output reg  [511:0] template,
    output reg  [3:0]   cfg_valid,
    output reg  [23:0]  cfg_window,
    output reg  [15:0]  cfg_tick_shift,
    output reg  [95:0]  cfg_lat_t0,
    output reg  [95:0]  cfg_lat_t1,
    output reg  [95:0]  cfg_lat_t2
);

    integer n;

    function [31:0] merge;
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

    // filter settings per pipe
    reg [5:0]  window [0:3];
    reg [3:0]  tick_shift [0:3];
    reg [23:0] lat_t0 [0:3];
    reg [23:0] lat_t1 [0:3];
    reg [23:0] lat_t2 [0:3];

    reg [31:0] filter_word;
    reg [31:0] lat_t0_word;
    reg [31:0] lat_t1_word;
    reg [31:0] lat_t2_word;

    always @(*) begin
        filter_word = merge({20'd0, tick_shift[wr_pipe], 2'd0, window[wr_pipe]}, wr_data, wr_strb);
        lat_t0_word = merge({8'd0, lat_t0[wr_pipe]}, wr_data, wr_strb);
        lat_t1_word = merge({8'd0, lat_t1[wr_pipe]}, wr_data, wr_strb);
        lat_t2_word = merge({8'd0, lat_t2[wr_pipe]}, wr_data, wr_strb);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1) begin
                window[n] <= 6'd0;
                tick_shift[n] <= 4'd0;
                lat_t0[n] <= 24'd0;
                lat_t1[n] <= 24'd0;
                lat_t2[n] <= 24'd0;
            end
        end else if (write && wr_filter) begin
            case (wr_addr[4:2])
                3'd0: begin
                    window[wr_pipe] <= filter_word[5:0];
                    tick_shift[wr_pipe] <= filter_word[11:8];
                end
                3'd1: lat_t0[wr_pipe] <= lat_t0_word[23:0];
                3'd2: lat_t1[wr_pipe] <= lat_t1_word[23:0];
                3'd3: lat_t2[wr_pipe] <= lat_t2_word[23:0];
                default: ;
            endcase
        end
    end

    // Settings reach a pipe under a level qualifier: cfg_valid falls with the
    // write, the outputs change two cycles later and cfg_valid rises one cycle
    // after that, so the pipe never loads a value while it changes.
    reg [1:0] cfg_step [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 4'b0000;
            cfg_window <= 24'd0;
            cfg_tick_shift <= 16'd0;
            cfg_lat_t0 <= 96'd0;
            cfg_lat_t1 <= 96'd0;
            cfg_lat_t2 <= 96'd0;
            for (n = 0; n < 4; n = n + 1) begin
                cfg_step[n] <= 2'd3;
            end
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (write && wr_filter && !wr_addr[4] && (wr_pipe == n[1:0])) begin
                    cfg_valid[n] <= 1'b0;
                    cfg_step[n] <= 2'd3;
                end else if (cfg_step[n] != 2'd0) begin
                    cfg_step[n] <= cfg_step[n] - 2'd1;
                    if (cfg_step[n] == 2'd2) begin
                        cfg_window[6*n +: 6] <= window[n];
                        cfg_tick_shift[4*n +: 4] <= tick_shift[n];
                        cfg_lat_t0[24*n +: 24] <= lat_t0[n];
                        cfg_lat_t1[24*n +: 24] <= lat_t1[n];
                        cfg_lat_t2[24*n +: 24] <= lat_t2[n];
                    end
                    if (cfg_step[n] == 2'd1) begin
                        cfg_valid[n] <= 1'b1;
                    end
                end
            end
        end
    end

    // token settings per queue
    reg [31:0] rate_word;
    reg [31:0] depth_word;

    always @(*) begin
        rate_word = merge({16'd0, rate[16*wr_queue_index +: 16]}, wr_data, wr_strb);
        depth_word = merge({16'd0, depth[16*wr_queue_index +: 16]}, wr_data, wr_strb);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rate <= 64'd0;
            depth <= 64'd0;
        end else if (write && wr_queue) begin
            if (wr_addr[3:2] == 2'd0) begin
                rate[16*wr_queue_index +: 16] <= rate_word[15:0];
            end
            if (wr_addr[3:2] == 2'd1) begin
                depth[16*wr_queue_index +: 16] <= depth_word[15:0];
            end
        end
    end

    // report template, word 0 holds bytes 0 to 3
    wire [3:0] template_index = wr_addr[5:2];
    reg [31:0] template_word;

    always @(*) begin
        template_word = merge(template[511-32*template_index -: 32], wr_data, wr_strb);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            template <= 512'd0;
        end else if (write && wr_template) begin
            template[511-32*template_index -: 32] <= template_word;
        end
    end

    // read data
    wire [1:0] rd_queue_index = rd_addr[5:4];

    always @(*) begin
        rd_data = 32'd0;
        if (rd_global) begin
            case (rd_addr[3:2])
                2'd0: rd_data = {31'd0, ctrl_enable};
                2'd1: rd_data = {27'd0, !core_rst_n, ~pipe_rst_n};
                2'd2: rd_data = {16'd0, ipid_start};
                default: rd_data = seq_start;
            endcase
        end
        if (rd_filter) begin
            case (rd_addr[4:2])
                3'd0: rd_data = {20'd0, tick_shift[rd_pipe], 2'd0, window[rd_pipe]};
                3'd1: rd_data = {8'd0, lat_t0[rd_pipe]};
                3'd2: rd_data = {8'd0, lat_t1[rd_pipe]};
                3'd3: rd_data = {8'd0, lat_t2[rd_pipe]};
                3'd4: rd_data = sts_candidates[32*rd_pipe +: 32];
                3'd5: rd_data = sts_records[32*rd_pipe +: 32];
                3'd6: rd_data = sts_dedup_drops[32*rd_pipe +: 32];
                default: rd_data = sts_overflow_drops[32*rd_pipe +: 32];
            endcase
        end
        if (rd_queue) begin
            case (rd_addr[3:2])
                2'd0: rd_data = {16'd0, rate[16*rd_queue_index +: 16]};
                2'd1: rd_data = {16'd0, depth[16*rd_queue_index +: 16]};
                2'd2: rd_data = reports[32*rd_queue_index +: 32];
                default: rd_data = discards[32*rd_queue_index +: 32];
            endcase
        end
        if (rd_template) begin
            rd_data = template[511-32*rd_addr[5:2] -: 32];
        end
    end

endmodule
