module ptg_axil (
    input  wire         aclk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   pipe_rst_n,
    input  wire         core_rst_n,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output reg  [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output reg  [31:0]  s_axil_rdata,
    output reg  [1:0]   s_axil_rresp,
    output wire [3:0]   cfg_valid,
    output wire [23:0]  cfg_window,
    output wire [15:0]  cfg_tick_shift,
    output wire [95:0]  cfg_lat_t0,
    output wire [95:0]  cfg_lat_t1,
    output wire [95:0]  cfg_lat_t2,
    output reg  [3:0]   sts_req,
    input  wire [3:0]   sts_ack,
    input  wire [127:0] sts_candidates,
    input  wire [127:0] sts_records,
    input  wire [127:0] sts_dedup_drops,
    input  wire [127:0] sts_overflow_drops,
    input  wire [127:0] reports,
    input  wire [127:0] discards,
    output wire         ctrl_enable,
    output wire [15:0]  ipid_start,
    output wire [31:0]  seq_start,
    output wire [63:0]  rate,
    output wire [63:0]  depth,
    output wire [511:0] template,
    output wire [15:0]  checksum_base
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg         write_ready;
    reg         write_response;
    reg         read_ready;
    reg         read_wait;
    reg         read_response;
    reg  [1:0]  wait_pipe;
    reg  [1:0]  wait_word;
    reg  [11:0] write_address;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;

    wire        wr_error;
    wire [31:0] rd_data;
    wire        rd_error;
    wire        rd_pipe_status;
    wire [1:0]  rd_pipe;
    wire [31:0] status_data;
    wire [3:0]  ack;

    // handshake outputs fall with the asynchronous assertion of the reset
    assign s_axil_awready = write_ready && rst_n;
    assign s_axil_wready = write_ready && rst_n;
    assign s_axil_bvalid = write_response && rst_n;
    assign s_axil_arready = read_ready && rst_n;
    assign s_axil_rvalid = read_response && rst_n;

    // write channel
    wire write = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
    wire write_seen = !write_ready && !write_response && s_axil_awvalid && s_axil_wvalid;

    // The payload is taken one cycle ahead of the handshake, while the master
    // must hold it, so that the register decode starts from flops.
    always @(posedge aclk) begin
        if (write_seen) begin
            write_address <= s_axil_awaddr;
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // The ready register has no reset, so valids seen at the edge that
    // releases the synchronizer raise the readies for the first edge out of
    // reset. rst_n holds the outputs low until then.
    always @(posedge aclk) begin
        write_ready <= write_seen;
    end

    always @(posedge aclk) begin
        if (!rst_n) begin
            write_response <= 1'b0;
            s_axil_bresp <= OKAY;
        end else begin
            if (write) begin
                write_response <= 1'b1;
                s_axil_bresp <= wr_error ? SLVERR : OKAY;
            end else if (s_axil_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    // status acknowledge from the pipes
    ptg_sync #(
        .WIDTH (4)
    ) u_ack_sync (
        .clk (aclk),
        .d   (sts_ack),
        .q   (ack)
    );

    // read channel
    integer n;

    // The register is read at the AR handshake, from the address on the port,
    // so that rvalid follows in the next cycle. A pipe counter read keeps its
    // address until the status handshake ends.
    wire        read = s_axil_arvalid && s_axil_arready;

    always @(posedge aclk) begin
        if (!rst_n) begin
            read_ready <= 1'b1;
            read_wait <= 1'b0;
            read_response <= 1'b0;
            wait_pipe <= 2'd0;
            wait_word <= 2'd0;
            sts_req <= 4'b0000;
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= OKAY;
        end else begin
            if (read) begin
                read_ready <= 1'b0;
                wait_pipe <= s_axil_araddr[6:5];
                wait_word <= s_axil_araddr[3:2];
                if (rd_pipe_status && pipe_rst_n[rd_pipe]) begin
                    read_wait <= 1'b1;
                end else begin
                    read_response <= 1'b1;
                    s_axil_rdata <= rd_data;
                    s_axil_rresp <= rd_error ? SLVERR : OKAY;
                end
            end

            // four-phase request, raised only after the previous acknowledge fell
            if (read_wait) begin
                if (!pipe_rst_n[wait_pipe]) begin
                    read_wait <= 1'b0;
                    read_response <= 1'b1;
                    s_axil_rdata <= 32'd0;
                    s_axil_rresp <= OKAY;
                end else if (sts_req[wait_pipe] && ack[wait_pipe]) begin
                    read_wait <= 1'b0;
                    read_response <= 1'b1;
                    s_axil_rdata <= status_data;
                    s_axil_rresp <= OKAY;
                    sts_req[wait_pipe] <= 1'b0;
                end else if (!sts_req[wait_pipe] && !ack[wait_pipe]) begin
                    sts_req[wait_pipe] <= 1'b1;
                end
            end

            if (read_response && s_axil_rready) begin
                read_response <= 1'b0;
                read_ready <= 1'b1;
            end

            for (n = 0; n < 4; n = n + 1) begin
                if (!pipe_rst_n[n]) begin
                    sts_req[n] <= 1'b0;
                end
            end
        end
    end

    ptg_regs u_regs (
        .clk                (aclk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .wr_en              (write),
        .wr_addr            (write_address),
        .wr_data            (write_data),
        .wr_strb            (write_strobe),
        .wr_error           (wr_error),
        .rd_addr            (s_axil_araddr),
        .rd_data            (rd_data),
        .rd_error           (rd_error),
        .rd_pipe_status     (rd_pipe_status),
        .rd_pipe            (rd_pipe),
        .status_pipe        (wait_pipe),
        .status_word        (wait_word),
        .status_data        (status_data),
        .pipe_rst_n         (pipe_rst_n),
        .core_rst_n         (core_rst_n),
        .sts_candidates     (sts_candidates),
        .sts_records        (sts_records),
        .sts_dedup_drops    (sts_dedup_drops),
        .sts_overflow_drops (sts_overflow_drops),
        .reports            (reports),
        .discards           (discards),
        .ctrl_enable        (ctrl_enable),
        .ipid_start         (ipid_start),
        .seq_start          (seq_start),
        .rate               (rate),
        .depth              (depth),
        .template           (template),
        .checksum_base      (checksum_base),
        .cfg_valid          (cfg_valid),
        .cfg_window         (cfg_window),
        .cfg_tick_shift     (cfg_tick_shift),
        .cfg_lat_t0         (cfg_lat_t0),
        .cfg_lat_t1         (cfg_lat_t1),
        .cfg_lat_t2         (cfg_lat_t2)
    );

endmodule
