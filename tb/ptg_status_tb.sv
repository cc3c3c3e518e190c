// Written only by the settling models of the synchronizers (make settle),
// which this testbench does not read.
package ptg_settle_pkg;

    bit late_release [string];

endpackage

module ptg_status_tb;

    localparam bit [11:0] CANDIDATES = 12'h110;
    localparam bit [1:0]  OKAY = 2'b00;
    localparam int        SWEEP_STEP_PS = 50;
    localparam int        SWEEP_END_PS = 12000;

    // A routed status wire arrives 300 ps plus 35 ps per bit after it changes,
    // within the maximum delays of both levels. Unequal arrival is what lets a
    // snapshot that changes while the top samples it tear.
    localparam int        WIRE_BASE_PS = 300;
    localparam int        WIRE_STEP_PS = 35;

    real         period_ns;
    bit          clocks_go;
    int unsigned clock_high_ps;
    int unsigned clock_low_ps;
    int unsigned pclk_shift_ps;
    int unsigned error_count;

    logic cclk;
    logic aclk;
    logic pclk;
    logic prst_n;
    logic crst_n;
    logic s_axil_aresetn;

    // AXI4-Lite master
    logic        s_axil_awvalid;
    wire         s_axil_awready;
    logic        s_axil_wvalid;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire  [1:0]  s_axil_bresp;
    logic        s_axil_arvalid;
    wire         s_axil_arready;
    logic [11:0] s_axil_araddr;
    wire         s_axil_rvalid;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;

    // top side, as in towhee_ptg
    wire       axi_rst_n;
    wire [3:0] pipe_rst_axi_n;
    wire       core_rst_axi_n;
    wire [3:0] cfg_valid;
    wire [23:0] cfg_window;
    wire [15:0] cfg_tick_shift;
    wire [95:0] cfg_lat_t0;
    wire [95:0] cfg_lat_t1;
    wire [95:0] cfg_lat_t2;
    wire [3:0] sts_req;
    wire       ctrl_enable;
    wire [15:0] ipid_start;
    wire [31:0] seq_start;
    wire [63:0] rate;
    wire [63:0] depth;
    wire [511:0] template;
    wire [15:0] checksum_base;

    // pipe 0 status, at the partition's pins and at the top's
    wire        sts_ack;
    wire [31:0] pipe_candidates;
    wire [31:0] pipe_records;
    wire [31:0] pipe_dedup_drops;
    wire [31:0] pipe_overflow_drops;
    logic [31:0] top_candidates;
    logic [31:0] top_records;
    logic [31:0] top_dedup_drops;
    logic [31:0] top_overflow_drops;

    ptg_reset_sync u_axi_reset (
        .clk       (aclk),
        .rst_n_in  (s_axil_aresetn),
        .test_mode (1'b0),
        .rst_n_out (axi_rst_n)
    );

    ptg_sync #(
        .WIDTH (4)
    ) u_pipe_reset_axi (
        .clk (aclk),
        .d   ({3'b000, prst_n}),
        .q   (pipe_rst_axi_n)
    );

    ptg_sync #(
        .WIDTH (1)
    ) u_core_reset_axi (
        .clk (aclk),
        .d   (crst_n),
        .q   (core_rst_axi_n)
    );

    ptg_axil u_axil (
        .aclk               (aclk),
        .rst_n              (axi_rst_n),
        .scan_en            (1'b0),
        .pipe_rst_n         (pipe_rst_axi_n),
        .core_rst_n         (core_rst_axi_n),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_awaddr      (12'd0),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_wdata       (32'd0),
        .s_axil_wstrb       (4'd0),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (1'b1),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (1'b1),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .cfg_valid          (cfg_valid),
        .cfg_window         (cfg_window),
        .cfg_tick_shift     (cfg_tick_shift),
        .cfg_lat_t0         (cfg_lat_t0),
        .cfg_lat_t1         (cfg_lat_t1),
        .cfg_lat_t2         (cfg_lat_t2),
        .sts_req            (sts_req),
        .sts_ack            ({3'b000, sts_ack}),
        .sts_candidates     ({96'd0, top_candidates}),
        .sts_records        ({96'd0, top_records}),
        .sts_dedup_drops    ({96'd0, top_dedup_drops}),
        .sts_overflow_drops ({96'd0, top_overflow_drops}),
        .reports            (128'd0),
        .discards           (128'd0),
        .ctrl_enable        (ctrl_enable),
        .ipid_start         (ipid_start),
        .seq_start          (seq_start),
        .rate               (rate),
        .depth              (depth),
        .template           (template),
        .checksum_base      (checksum_base)
    );

    ptg_pipe_ctrl u_ctrl (
        .pclk               (pclk),
        .prst_n             (prst_n),
        .cclk               (cclk),
        .crst_n             (crst_n),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .pipe_rst_n         (),
        .pipe_reset         (),
        .pipe_reset_seen    (),
        .core_rst_n         (),
        .core_reset         (),
        .core_reset_seen    (),
        .cfg_valid          (cfg_valid[0]),
        .cfg_window         (cfg_window[5:0]),
        .cfg_tick_shift     (cfg_tick_shift[3:0]),
        .cfg_lat_t0         (cfg_lat_t0[23:0]),
        .cfg_lat_t1         (cfg_lat_t1[23:0]),
        .cfg_lat_t2         (cfg_lat_t2[23:0]),
        .window             (),
        .tick_shift         (),
        .lat_t0             (),
        .lat_t1             (),
        .lat_t2             (),
        .cand_valid         (1'b0),
        .cnt_accepted       (1'b0),
        .cnt_dedup_drop     (1'b0),
        .cnt_overflow       (1'b0),
        .sts_req            (sts_req[0]),
        .sts_ack            (sts_ack),
        .sts_candidates     (pipe_candidates),
        .sts_records        (pipe_records),
        .sts_dedup_drops    (pipe_dedup_drops),
        .sts_overflow_drops (pipe_overflow_drops)
    );

    // status wires with transport delays
    for (genvar i = 0; i < 32; i++) begin : status_wire
        always @(pipe_candidates[i]) top_candidates[i] <= #((WIRE_BASE_PS + WIRE_STEP_PS * i) * 1ps) pipe_candidates[i];
        always @(pipe_records[i]) top_records[i] <= #((WIRE_BASE_PS + WIRE_STEP_PS * i) * 1ps) pipe_records[i];
        always @(pipe_dedup_drops[i]) top_dedup_drops[i] <= #((WIRE_BASE_PS + WIRE_STEP_PS * i) * 1ps) pipe_dedup_drops[i];
        always @(pipe_overflow_drops[i]) top_overflow_drops[i] <= #((WIRE_BASE_PS + WIRE_STEP_PS * i) * 1ps) pipe_overflow_drops[i];
    end

    // clocks: aclk is every other cclk pulse, as the divider's clock gate
    // gives it, and pclk runs at the same rate with its own phase
    initial begin
        bit aclk_turn;
        cclk = 1'b0;
        aclk = 1'b0;
        aclk_turn = 1'b1;
        wait (clocks_go);
        #(50ps);
        forever begin
            cclk = 1'b1;
            aclk = aclk_turn;
            #(clock_high_ps * 1ps);
            cclk = 1'b0;
            aclk = 1'b0;
            aclk_turn = !aclk_turn;
            #(clock_low_ps * 1ps);
        end
    end

    initial begin
        pclk = 1'b0;
        wait (clocks_go);
        #(50ps);
        forever begin
            #(pclk_shift_ps * 1ps);
            pclk_shift_ps = 0;
            pclk = 1'b1;
            #(clock_high_ps * 1ps);
            pclk = 1'b0;
            #(clock_low_ps * 1ps);
        end
    end

    task automatic report_error(string text);
        error_count++;
        if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
    endtask

    // AXI reads, driven on the falling aclk edge
    event read_accepted;

    task automatic read_counter(bit [11:0] address, output longint handshake_edge, output bit [31:0] data,
                                output bit [1:0] response, output longint response_edge);
        longint edge_count;
        bit accepted;
        @(negedge aclk);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
        edge_count = 0;
        accepted = 1'b0;
        handshake_edge = 0;
        forever begin
            @(posedge aclk);
            edge_count++;
            if (s_axil_rvalid && accepted) begin
                data = s_axil_rdata;
                response = s_axil_rresp;
                response_edge = edge_count;
                break;
            end
            if (s_axil_arvalid && s_axil_arready) begin
                accepted = 1'b1;
                handshake_edge = edge_count;
                -> read_accepted;
            end
            @(negedge aclk);
            if (accepted) begin
                s_axil_arvalid = 1'b0;
                s_axil_araddr = 12'(edge_count * 37);
            end
        end
    endtask

    // The counters are loaded with all ones, so that a snapshot that clears
    // under the sampling edge shows which bits arrived first.
    task automatic release_pipe();
        @(negedge pclk);
        prst_n <= 1'b1;
        repeat (4) @(negedge pclk);
        u_ctrl.candidates <= 32'hFFFF_FFFF;
        u_ctrl.records <= 32'hFFFF_FFFF;
        u_ctrl.dedup_drops <= 32'hFFFF_FFFF;
        u_ctrl.overflow_drops <= 32'hFFFF_FFFF;
        while (!pipe_rst_axi_n[0]) @(posedge aclk);
        repeat (3) @(posedge aclk);
    endtask

    // One read of CANDIDATES, with the pipe reset falling the given time after
    // the AR handshake edge. The fall is applied after that edge has sampled.
    task automatic sweep_point(int offset_ps, ref int counts [3]);
        longint handshake_edge;
        longint response_edge;
        bit [31:0] data;
        bit [1:0] response;

        release_pipe();
        fork
            read_counter(CANDIDATES, handshake_edge, data, response, response_edge);
            begin
                @(read_accepted);
                #(offset_ps * 1ps);
                prst_n <= 1'b0;
            end
        join
        if (data == 32'hFFFF_FFFF) counts[0]++;
        else if (data == 32'd0) counts[1]++;
        else counts[2]++;
        if (response != OKAY || (data != 32'hFFFF_FFFF && data != 32'd0)) begin
            report_error($sformatf("pipe reset %0.2f ns after the AR handshake: CANDIDATES read %08x, answered %0d",
                                   offset_ps / 1000.0, data, response));
        end
        if (response_edge - handshake_edge > 16) begin
            report_error($sformatf("pipe reset %0.2f ns after the AR handshake: the read took %0d aclk cycles",
                                   offset_ps / 1000.0, response_edge - handshake_edge));
        end
        while (prst_n) @(posedge pclk);
        repeat (20) @(posedge cclk);
    endtask

    initial begin
        int counts [3];
        int shifts [2];
        int phase;

        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
        clock_high_ps = int'(period_ns * 500.0);
        clock_low_ps = int'(period_ns * 1000.0 + 0.5) - clock_high_ps;
        error_count = 0;
        prst_n <= 1'b0;
        crst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'd0;

        // two pipe clock phases, about half a cycle apart
        shifts = '{348, 443};
        pclk_shift_ps = shifts[0];
        clocks_go = 1'b1;

        fork
            begin
                #(200us);
                $display("ERROR: watchdog expired after %0.1f ns", $realtime);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        repeat (6) @(posedge cclk);
        crst_n = 1'b1;
        repeat (4) @(posedge cclk);
        @(negedge aclk);
        s_axil_aresetn = 1'b1;
        repeat (8) @(posedge aclk);

        counts = '{0, 0, 0};
        phase = 0;
        for (int pass = 0; pass < 2; pass++) begin
            if (pass > 0) begin
                @(negedge pclk);
                pclk_shift_ps = shifts[pass];
            end
            phase = (phase + shifts[pass]) % int'(clock_high_ps + clock_low_ps);
            for (int offset = 0; offset <= SWEEP_END_PS; offset += SWEEP_STEP_PS) sweep_point(offset, counts);
            $display("pclk %0d ps after cclk: %0d reads swept", phase, SWEEP_END_PS / SWEEP_STEP_PS + 1);
        end

        $display("status reads across a pipe reset: %0d returned the count, %0d returned 0, %0d another value",
                 counts[0], counts[1], counts[2]);
        $display("FIGURE status_torn_reads %0d", counts[2]);
        if (counts[0] == 0 || counts[1] == 0) report_error("the sweep did not reach both outcomes of a read across a pipe reset");
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
