`timescale 1ns/1ps

module xprop_tb;

    localparam int SETTLE_CYCLES = 4;
    localparam int TIMEOUT_CYCLES = 400;

    // clocks
    logic       cclk = 1'b0;
    logic [3:0] pclk = 4'b0000;

    always #0.4705 cclk = !cclk;
    always #0.4700 pclk[0] = !pclk[0];
    always #0.4712 pclk[1] = !pclk[1];
    always #0.4693 pclk[2] = !pclk[2];
    always #0.4721 pclk[3] = !pclk[3];

    // ports
    logic [3:0]   prst_n = 4'b0000;
    logic         crst_n = 1'b0;
    logic         s_axil_aresetn = 1'b0;
    logic [3:0]   cap_valid = 4'b0000;
    logic [639:0] cap_data [4];
    logic         egr_ready = 1'b1;
    logic         s_axil_awvalid = 1'b0;
    logic [11:0]  s_axil_awaddr = '0;
    logic         s_axil_wvalid = 1'b0;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = 4'hf;
    logic         s_axil_bready = 1'b1;
    logic         s_axil_arvalid = 1'b0;
    logic [11:0]  s_axil_araddr = '0;
    logic         s_axil_rready = 1'b1;

    wire          aclk_phase;
    wire          egr_valid;
    wire          egr_sop;
    wire          egr_eop;
    wire [255:0]  egr_data;
    wire          s_axil_awready;
    wire          s_axil_wready;
    wire          s_axil_bvalid;
    wire [1:0]    s_axil_bresp;
    wire          s_axil_arready;
    wire          s_axil_rvalid;
    wire [31:0]   s_axil_rdata;
    wire [1:0]    s_axil_rresp;
    wire [15:0]   scan_out;

    initial begin
        for (int n = 0; n < 4; n++) begin
            cap_data[n] = '0;
        end
    end

    towhee_ptg dut (
        .pclk0          (pclk[0]),
        .pclk1          (pclk[1]),
        .pclk2          (pclk[2]),
        .pclk3          (pclk[3]),
        .prst_n0        (prst_n[0]),
        .prst_n1        (prst_n[1]),
        .prst_n2        (prst_n[2]),
        .prst_n3        (prst_n[3]),
        .cap0_valid     (cap_valid[0]),
        .cap0_data      (cap_data[0]),
        .cap1_valid     (cap_valid[1]),
        .cap1_data      (cap_data[1]),
        .cap2_valid     (cap_valid[2]),
        .cap2_data      (cap_data[2]),
        .cap3_valid     (cap_valid[3]),
        .cap3_data      (cap_data[3]),
        .cclk           (cclk),
        .crst_n         (crst_n),
        .aclk_phase     (aclk_phase),
        .egr_valid      (egr_valid),
        .egr_ready      (egr_ready),
        .egr_sop        (egr_sop),
        .egr_eop        (egr_eop),
        .egr_data       (egr_data),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // control outputs of the top and of each partition
    localparam int CONTROLS = 13 + 4 * 4;

    wire [CONTROLS-1:0] controls = {
        aclk_phase, egr_valid, egr_sop, egr_eop,
        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
        s_axil_arready, s_axil_rvalid, s_axil_rresp,
        dut.u_pipe0.rec_valid, dut.u_pipe0.rec_sop, dut.u_pipe0.rec_eop, dut.u_pipe0.sts_ack,
        dut.u_pipe1.rec_valid, dut.u_pipe1.rec_sop, dut.u_pipe1.rec_eop, dut.u_pipe1.sts_ack,
        dut.u_pipe2.rec_valid, dut.u_pipe2.rec_sop, dut.u_pipe2.rec_eop, dut.u_pipe2.sts_ack,
        dut.u_pipe3.rec_valid, dut.u_pipe3.rec_sop, dut.u_pipe3.rec_eop, dut.u_pipe3.sts_ack
    };

    string names [CONTROLS] = '{
        "aclk_phase", "egr_valid", "egr_sop", "egr_eop",
        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
        "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]",
        "u_pipe0.rec_valid", "u_pipe0.rec_sop", "u_pipe0.rec_eop", "u_pipe0.sts_ack",
        "u_pipe1.rec_valid", "u_pipe1.rec_sop", "u_pipe1.rec_eop", "u_pipe1.sts_ack",
        "u_pipe2.rec_valid", "u_pipe2.rec_sop", "u_pipe2.rec_eop", "u_pipe2.sts_ack",
        "u_pipe3.rec_valid", "u_pipe3.rec_sop", "u_pipe3.rec_eop", "u_pipe3.sts_ack"
    };

    // x and z check
    bit          checking = 1'b0;
    int unsigned samples = 0;
    int unsigned failures = 0;
    int unsigned ones [CONTROLS];

    task automatic check_controls(input string clock);
        if (!checking) begin
            return;
        end
        samples++;
        for (int i = 0; i < CONTROLS; i++) begin
            if ($isunknown(controls[CONTROLS-1-i])) begin
                failures++;
                if (failures <= 20) begin
                    $error("%t: %s is %b at the %s falling edge", $realtime, names[i], controls[CONTROLS-1-i], clock);
                end
            end else if (controls[CONTROLS-1-i]) begin
                ones[i]++;
            end
        end
    endtask

    // the run proves nothing if the simulator starts its registers at a known value
    int unsigned unknown_at_start = 0;

    initial begin
        #0.2;
        for (int i = 0; i < CONTROLS; i++) begin
            if ($isunknown(controls[CONTROLS-1-i])) begin
                unknown_at_start++;
            end
        end
    end

    always @(negedge cclk) check_controls("cclk");

    for (genvar n = 0; n < 4; n++) begin : g_pipe_check
        always @(negedge pclk[n]) check_controls($sformatf("pclk%0d", n));
    end

    // aclk rises on the cclk edges that end a cycle with aclk_phase high
    logic phase_before = 1'b0;
    logic ready_before = 1'b0;
    logic bvalid_before = 1'b0;
    logic arready_before = 1'b0;
    logic rvalid_before = 1'b0;
    logic [1:0] bresp_before = 2'b00;
    logic [1:0] rresp_before = 2'b00;
    logic [31:0] rdata_before = '0;

    always @(negedge cclk) begin
        phase_before = aclk_phase;
        ready_before = s_axil_awready && s_axil_wready;
        bvalid_before = s_axil_bvalid;
        arready_before = s_axil_arready;
        rvalid_before = s_axil_rvalid;
        bresp_before = s_axil_bresp;
        rresp_before = s_axil_rresp;
        rdata_before = s_axil_rdata;
    end

    task automatic aclk_edge;
        int unsigned waited = 0;
        do begin
            @(posedge cclk);
            waited++;
            if (waited > TIMEOUT_CYCLES) begin
                $fatal(1, "%t: aclk stopped", $realtime);
            end
        end while (phase_before !== 1'b1);
        #0.1;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
        int unsigned waited = 0;
        aclk_edge();
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        do begin
            aclk_edge();
            if (++waited > TIMEOUT_CYCLES) $fatal(1, "%t: write to %h not accepted", $realtime, address);
        end while (ready_before !== 1'b1);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        while (bvalid_before !== 1'b1) begin
            aclk_edge();
            if (++waited > TIMEOUT_CYCLES) $fatal(1, "%t: no response to the write to %h", $realtime, address);
        end
        if (bresp_before !== expected) begin
            $error("%t: write to %h answered %b, expected %b", $realtime, address, bresp_before, expected);
            failures++;
        end
    endtask

    task automatic axi_read(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
        int unsigned waited = 0;
        aclk_edge();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        do begin
            aclk_edge();
            if (++waited > TIMEOUT_CYCLES) $fatal(1, "%t: read of %h not accepted", $realtime, address);
        end while (arready_before !== 1'b1);
        s_axil_arvalid = 1'b0;
        while (rvalid_before !== 1'b1) begin
            aclk_edge();
            if (++waited > TIMEOUT_CYCLES) $fatal(1, "%t: no data for the read of %h", $realtime, address);
        end
        data = rdata_before;
        if (rresp_before !== expected) begin
            $error("%t: read of %h answered %b, expected %b", $realtime, address, rresp_before, expected);
            failures++;
        end
    endtask

    // one candidate that is not IP, which is kept and sent as a report
    task automatic send_candidate(input int n);
        @(posedge pclk[n]);
        #0.1;
        cap_data[n] = {128'h0001_0203_0000_0000_0000_0000_0000_0010, 512'd0};
        cap_valid[n] = 1'b1;
        @(posedge pclk[n]);
        #0.1;
        cap_valid[n] = 1'b0;
        cap_data[n] = '0;
    endtask

    int unsigned reports = 0;

    always @(posedge cclk) begin
        if (egr_valid === 1'b1 && egr_ready && egr_eop === 1'b1) begin
            reports++;
        end
    end

    task automatic wait_reports(input int unsigned count);
        int unsigned waited = 0;
        while (reports < count) begin
            @(posedge cclk);
            if (++waited > 4 * TIMEOUT_CYCLES) $fatal(1, "%t: %0d reports sent, %0d expected", $realtime, reports, count);
        end
    endtask

    task automatic settings;
        logic [31:0] data;
        for (int q = 0; q < 3; q++) begin
            axi_write(12'h200 + 12'h010 * q, 32'h0000_2000, 2'b00);
            axi_write(12'h204 + 12'h010 * q, 32'h0000_1000, 2'b00);
        end
        axi_write(12'h100, 32'h0000_0010, 2'b00);
        axi_write(12'h000, 32'h0000_0001, 2'b00);
        axi_write(12'h004, 32'h0000_0000, 2'b10);
        axi_read(12'h004, 2'b00, data);
        axi_read(12'hffc, 2'b10, data);
    endtask

    logic [31:0] counter;

    initial begin
        // all resets together, then released one by one
        repeat (20) @(posedge cclk);
        #0.3;
        prst_n[2] = 1'b1;
        repeat (3) @(posedge cclk);
        #0.2;
        crst_n = 1'b1;
        repeat (2) @(posedge cclk);
        #0.4;
        prst_n[0] = 1'b1;
        prst_n[1] = 1'b1;
        repeat (5) @(posedge cclk);
        #0.1;
        s_axil_aresetn = 1'b1;
        repeat (4) @(posedge cclk);
        #0.3;
        prst_n[3] = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cclk);
        checking = 1'b1;

        // accesses and idle traffic
        settings();
        send_candidate(0);
        send_candidate(1);
        wait_reports(2);
        axi_read(12'h110, 2'b00, counter);
        if (counter !== 32'd1) begin
            $error("%t: pipe 0 counted %h candidates, expected 1", $realtime, counter);
            failures++;
        end

        // pipe reset alone
        #0.2;
        prst_n[1] = 1'b0;
        repeat (24) @(posedge pclk[1]);
        #0.2;
        prst_n[1] = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cclk);
        send_candidate(1);
        wait_reports(3);

        // core reset alone
        #0.3;
        crst_n = 1'b0;
        repeat (24) @(posedge cclk);
        #0.2;
        crst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cclk);
        send_candidate(2);
        wait_reports(4);

        // axi reset alone, then the settings again
        #0.1;
        s_axil_aresetn = 1'b0;
        repeat (24) @(posedge cclk);
        #0.4;
        s_axil_aresetn = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cclk);
        settings();
        send_candidate(0);
        wait_reports(5);
        axi_read(12'h130, 2'b00, counter);
        repeat (SETTLE_CYCLES) @(posedge cclk);

        $display("XPROP unknown at start: %0d of %0d outputs", unknown_at_start, CONTROLS);
        $display("XPROP samples %0d reports %0d", samples, reports);
        for (int i = 0; i < CONTROLS; i++) begin
            $display("XPROP %s high in %0d samples", names[i], ones[i]);
        end
        if (unknown_at_start == 0) begin
            $error("XPROP FAIL: no output was unknown before reset, so the run is not in four states");
        end else if (failures == 0 && samples > 0) begin
            $display("XPROP PASS: %0d control outputs known in %0d samples", CONTROLS, samples);
        end else begin
            $error("XPROP FAIL: %0d unknown or wrong samples of %0d", failures, samples);
        end
        $finish;
    end

    initial begin
        #20000;
        $fatal(1, "watchdog: the run did not end by 20 us");
    end

endmodule
