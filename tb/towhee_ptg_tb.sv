interface ptg_bench_if;

    logic         pclk [4];
    logic         prst_n [4];
    logic         cap_valid [4];
    logic [639:0] cap_data [4];
    logic         cclk;
    logic         crst_n;
    logic         aclk_phase;
    logic         egr_valid;
    logic         egr_ready;
    logic         egr_sop;
    logic         egr_eop;
    logic [255:0] egr_data;
    logic         s_axil_aresetn;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic [15:0]  scan_out;

    // clock settings, read by the generators in the bench module
    int unsigned  clock_high_ps [5];
    int unsigned  clock_low_ps [5];
    int unsigned  clock_start_ps [5];
    bit           clocks_go;

endinterface

// Release edges that the settling models of the synchronizers took an edge
// late, by the synchronizer's instance path. Only those models write here, so
// with the design's own synchronizers every release takes two edges.
package ptg_settle_pkg;

    bit late_release [string];

    function automatic int release_lag(string path);
        return late_release.exists(path) ? int'(late_release[path]) : 0;
    endfunction

endpackage

package ptg_bench_pkg;

    import ptg_model_pkg::*;

    // register map

    localparam bit [11:0] CTRL = 12'h000;
    localparam bit [11:0] STATUS = 12'h004;
    localparam bit [11:0] IPID_START = 12'h008;
    localparam bit [11:0] SEQ_START = 12'h00C;

    localparam int CANDIDATES = 0;
    localparam int RECORDS = 1;
    localparam int DEDUP_DROPS = 2;
    localparam int OVERFLOW_DROPS = 3;

    localparam bit [1:0] OKAY = 2'b00;
    localparam bit [1:0] SLVERR = 2'b10;

    localparam longint REPORT_TOKENS = 160 * 256;

    function automatic bit [11:0] filter_address(int pipe);
        return 12'h100 + 12'(32 * pipe);
    endfunction

    function automatic bit [11:0] threshold_address(int pipe, int which);
        return 12'h104 + 12'(32 * pipe + 4 * which);
    endfunction

    function automatic bit [11:0] counter_address(int pipe, int which);
        return 12'h110 + 12'(32 * pipe + 4 * which);
    endfunction

    function automatic bit [11:0] rate_address(int queue);
        return 12'h200 + 12'(16 * queue);
    endfunction

    function automatic bit [11:0] depth_address(int queue);
        return 12'h204 + 12'(16 * queue);
    endfunction

    function automatic bit [11:0] reports_address(int queue);
        return 12'h208 + 12'(16 * queue);
    endfunction

    function automatic bit [11:0] discards_address(int queue);
        return 12'h20C + 12'(16 * queue);
    endfunction

    function automatic bit [11:0] template_address(int word);
        return 12'h300 + 12'(4 * word);
    endfunction

    typedef struct {
        int      pipe;
        int      which;
        int      life;
        bit [31:0] value;
        realtime accepted_at;
        realtime completed_at;
    } counter_read_t;

    class ptg_bench;

        virtual ptg_bench_if bus;

        // run settings

        string       test_name;
        int unsigned seed;
        real         period_ns;
        real         watchdog_ns;
        random_source rng;

        int          window_setting [4];
        int          shift_setting [4];
        bit [23:0]   threshold_setting [4][3];
        bit [15:0]   rate_setting [4];
        bit [15:0]   depth_setting [4];
        bit [7:0]    template_bytes [64];
        bit [7:0]    template_earlier [64];
        realtime     template_changed_at;
        realtime     template_settled_at;
        bit [23:0]   threshold_alternative [4][3];
        realtime     alternative_until [4];
        bit [15:0]   ip_id_start;
        bit [31:0]   sequence_start;
        bit          enable_setting;

        // clocks

        real         clock_period_ns [5];

        function void set_clock(int which, real scale);
            int unsigned total;
            total = int'(period_ns * scale * 1000.0 + 0.5);
            bus.clock_high_ps[which] = total / 2;
            bus.clock_low_ps[which] = total - total / 2;
            clock_period_ns[which] = real'(total) / 1000.0;
        endfunction

        // capture side

        stimulus     schedule [4][$];
        stimulus     driven [4];
        bit          capture_hold [4];
        bit          pipe_reset_request [4];
        bit          pipe_release_request [4];
        int          release_edges [4];
        bit          release_waited [4];
        int unsigned pipe_resets [4];
        realtime     pipe_reset_at [4];
        int unsigned not_captured [4];
        pipe_checker pipes [4];
        int unsigned next_tag;
        longint      pclk_count [4];
        longint      first_capture_cycle [4];
        longint      last_capture_cycle [4];

        function void drive_capture(int p);
            stimulus item;
            if (pipe_reset_request[p]) begin
                bus.prst_n[p] = 1'b0;
                pipe_reset_request[p] = 1'b0;
                pipe_resets[p]++;
                pipe_reset_at[p] = $realtime;
            end
            if (pipe_release_request[p]) begin
                bus.prst_n[p] = 1'b1;
                pipe_release_request[p] = 1'b0;
                capture_hold[p] = 1'b0;
            end
            driven[p] = null;
            if (!capture_hold[p] && schedule[p].size() > 0) begin
                if (schedule[p][0].gap > 0) begin
                    schedule[p][0].gap--;
                end else begin
                    item = schedule[p].pop_front();
                    driven[p] = item;
                end
            end
            if (driven[p] != null) begin
                bus.cap_valid[p] = 1'b1;
                bus.cap_data[p] = driven[p].data;
            end else begin
                // idle data toggles so that a capture without valid is seen
                bus.cap_valid[p] = 1'b0;
                bus.cap_data[p] = ~bus.cap_data[p];
            end
        endfunction

        function string pipe_reset_path(int p);
            return $sformatf("towhee_ptg_tb.dut.u_pipe%0d.u_ctrl.u_pipe_reset_sync", p);
        endfunction

        function void sample_capture(int p);
            candidate c;
            pipe_life life;
            pclk_count[p]++;
            if (!bus.prst_n[p]) begin
                release_edges[p] = 0;
                release_waited[p] = 1'b0;
            end else if (release_edges[p] == 2 && !release_waited[p] && ptg_settle_pkg::release_lag(pipe_reset_path(p)) > 0) begin
                release_waited[p] = 1'b1;
            end else if (release_edges[p] < 3) begin
                release_edges[p]++;
                if (release_edges[p] == 3) pipes[p].pipe_reset();
            end
            if (release_edges[p] == 3) begin
                life = pipes[p].current();
                life.advance(life.edges() == 0 ? 0 : shift_setting[p]);
            end
            if (driven[p] == null) return;
            if (release_edges[p] < 3) begin
                not_captured[p]++;
                return;
            end
            c = new();
            c.tag = driven[p].tag;
            c.data = driven[p].data;
            c.must_report = driven[p].must_report;
            c.edge_index = life.edges() - 1;
            c.window = 6'(window_setting[p]);
            c.look = look_up(driven[p].data, threshold_setting[p][0], threshold_setting[p][1], threshold_setting[p][2]);
            if ($realtime < alternative_until[p]) begin
                c.has_alternative = 1'b1;
                c.alternative = look_up(driven[p].data, threshold_alternative[p][0], threshold_alternative[p][1], threshold_alternative[p][2]);
            end
            c.captured_at = $realtime;
            if ($test$plusargs("trace")) $display("TRACE %0.3f capture pipe %0d tag %08x bucket %0d thresholds %0d %0d %0d latency %0d", $realtime, p, c.tag, c.look.bucket,
                threshold_setting[p][0], threshold_setting[p][1], threshold_setting[p][2], c.data[551:512] - c.data[591:552]);
            c.decided_at = $realtime + 7.0 * clock_period_ns[p];
            pipes[p].capture(c);
            if (first_capture_cycle[p] < 0) first_capture_cycle[p] = pclk_count[p];
            last_capture_cycle[p] = pclk_count[p];
        endfunction

        // core side state

        longint      cclk_count;
        realtime     core_edge_at;
        bit          core_reset_request;
        bit          core_release_request;
        int          core_release_edges;
        bit          core_release_waited;
        bit          core_active;
        int unsigned core_resets;
        bit          axi_reset_request;
        bit          axi_release_request;
        int          axi_release_aclk_edges;
        bit          axi_release_waited;
        bit          axi_forced_low;
        int          axi_settle_edges;
        bit          phase_check;
        bit          last_phase;
        bit          aclk_edge;
        longint      aclk_edges;
        realtime     last_aclk_edge_at;
        longint      last_aclk_edge_cycle;

        // Reset pins moved between clock edges. A request with a delay moves its
        // pin that many ps after the falling cclk edge that takes it, through
        // move_core_pin and move_axi_pin of the bench module.
        int unsigned core_pin_delay_ps;
        int unsigned axi_pin_delay_ps;
        bit          core_pin_timed;
        bit          axi_pin_timed;
        bit          core_pin_level;
        bit          axi_pin_level;
        realtime     core_pin_moved_at;
        realtime     axi_pin_moved_at;
        longint      core_pin_moved_cycle;
        longint      axi_pin_moved_cycle;
        longint      axi_fall_cycle;
        bit          axi_fall_watch;
        longint      axi_fall_aclk_cycle;

        // egress

        int          ready_percent;
        bit [1279:0] report_bits;
        int          report_beats;
        bit          in_report;
        bit          beat_waiting;
        bit [257:0]  waiting_beat;
        longint      sop_cycles [$];
        int          sop_pipes [$];
        realtime     sop_times [$];
        int unsigned reports_seen [4];
        bit [511:0]  report_headers [$];
        int unsigned reports_total;
        longint      last_beat_cycle;
        bit [15:0]   expected_ip_id;
        bit [31:0]   expected_sequence;
        bit          ids_known;
        bit          core_reset_ids;
        bit          ready_steady;

        // token bucket of one queue, changes by cclk edge
        longint      rate_change_edge [$];
        bit [15:0]   rate_change_value [$];
        longint      depth_change_edge [$];
        bit [15:0]   depth_change_value [$];

        // A report offered before a template write carries the old words, and one
        // granted after its response the new ones. With egr_ready high a granted report
        // leaves within TEMPLATE_SETTLE cycles, and before that each word may be either.
        localparam int TEMPLATE_SETTLE = 32;

        // template writes judged by cycle
        bit          template_exact;
        bit [511:0]  template_base;
        axi_request  template_writes [$];

        function bit [511:0] template_by_cycle(longint sop_cycle);
            bit [511:0] bits;
            int word;
            bits = template_base;
            foreach (template_writes[i]) begin
                if (template_writes[i].accepted_edge < 0) continue;
                if (template_writes[i].accepted_cycle + TEMPLATE_NEW_FROM_SOP > sop_cycle) continue;
                word = int'(template_writes[i].address[5:2]);
                bits[511 - 32 * word -: 32] = template_writes[i].data;
            end
            return bits;
        endfunction

        function bit [511:0] template_for(realtime sop_time, bit [511:0] header, bit [15:0] ip_id, bit [31:0] sequence_number, int pipe);
            bit [511:0] earlier;
            bit [511:0] later;
            bit [511:0] mixed;
            int differ [$];
            if (template_exact) return template_by_cycle(sop_cycles[sop_cycles.size() - 1]);
            for (int i = 0; i < 64; i++) begin
                earlier[511 - 8 * i -: 8] = template_earlier[i];
                later[511 - 8 * i -: 8] = template_bytes[i];
            end
            if (sop_time < template_changed_at) return earlier;
            if (sop_time >= template_settled_at) return later;
            for (int w = 0; w < 16; w++) begin
                if (earlier[511 - 32 * w -: 32] != later[511 - 32 * w -: 32]) differ.push_back(w);
            end
            if (differ.size() > 4) return later;
            for (int m = 0; m < (1 << differ.size()); m++) begin
                mixed = later;
                foreach (differ[i]) begin
                    if (m[i]) mixed[511 - 32 * differ[i] -: 32] = earlier[511 - 32 * differ[i] -: 32];
                end
                if (report_header(mixed, ip_id, sequence_number, pipe) == header) return mixed;
            end
            return later;
        endfunction

        function void report_complete();
            bit [511:0] header;
            bit [511:0] header_expected;
            bit [767:0] record;
            bit [767:0] record_expected;
            bit [511:0] template_bits;
            bit found;
            int pipe;

            header = report_bits[1279 -: 512];
            record = report_bits[767:0];
            pipe = int'(header[511 - 8 * 46 -: 8]);
            reports_total++;
            if (pipe > 3) begin
                report_error($sformatf("report with pipe number %0d", pipe));
                return;
            end
            reports_seen[pipe]++;
            sop_pipes.push_back(pipe);
            report_headers.push_back(header);

            if (core_reset_ids) begin
                // the first report after a core reset restarts its numbering
                if ((header[511 - 8 * 18 -: 16] == ip_id_start && header[511 - 8 * 42 -: 32] == sequence_start) ||
                    (header[511 - 8 * 18 -: 16] == 16'd0 && header[511 - 8 * 42 -: 32] == 32'd0)) begin
                    $display("note: first report after the core reset carries IP ID %04x and sequence %0d",
                             header[511 - 8 * 18 -: 16], header[511 - 8 * 42 -: 32]);
                end else begin
                    report_error($sformatf("first report after the core reset carries IP ID %04x and sequence %0d",
                                           header[511 - 8 * 18 -: 16], header[511 - 8 * 42 -: 32]));
                end
                expected_ip_id = header[511 - 8 * 18 -: 16];
                expected_sequence = header[511 - 8 * 42 -: 32];
                core_reset_ids = 1'b0;
            end
            if (!ids_known) begin
                expected_ip_id = header[511 - 8 * 18 -: 16];
                expected_sequence = header[511 - 8 * 42 -: 32];
                ids_known = 1'b1;
            end
            template_bits = template_for(sop_times[sop_times.size() - 1], header, expected_ip_id, expected_sequence, pipe);
            header_expected = report_header(template_bits, expected_ip_id, expected_sequence, pipe);
            if (header != header_expected) begin
                report_error($sformatf("report header: seen id %04x seq %0d csum %04x len %04x udp %04x, expected id %04x seq %0d csum %04x",
                                       header[511 - 8 * 18 -: 16], header[511 - 8 * 42 -: 32], header[511 - 8 * 24 -: 16],
                                       header[511 - 8 * 16 -: 16], header[511 - 8 * 38 -: 16],
                                       expected_ip_id, expected_sequence, header_expected[511 - 8 * 24 -: 16]));
                for (int i = 0; i < 64; i++) begin
                    if (header[511 - 8 * i -: 8] != header_expected[511 - 8 * i -: 8]) begin
                        $display("  header byte %0d: seen %02x expected %02x", i, header[511 - 8 * i -: 8], header_expected[511 - 8 * i -: 8]);
                    end
                end
                expected_ip_id = header[511 - 8 * 18 -: 16];
                expected_sequence = header[511 - 8 * 42 -: 32];
            end
            expected_ip_id++;
            expected_sequence++;

            if (pipe_of_record(record) != pipe) begin
                report_error($sformatf("report of pipe %0d carries a record of pipe %0d", pipe, pipe_of_record(record)));
                return;
            end
            if ($test$plusargs("trace")) $display("TRACE %0.3f report pipe %0d %s", $realtime, pipe, describe_record(record));
            pipes[pipe].record_seen(record, found, record_expected);
            if (found && record != record_expected) begin
                report_error($sformatf("pipe %0d record mismatch\n  seen     %s\n  expected %s", pipe,
                                       describe_record(record), describe_record(record_expected)));
                if (record[767:128] != record_expected[767:128]) begin
                    $display("  header or hop bytes differ");
                end
            end
        endfunction

        function void egress_beat();
            if (bus.egr_sop) begin
                if (in_report) report_error($sformatf("sop after %0d beats of a report", report_beats));
                in_report = 1'b1;
                ready_steady = 1'b1;
                report_beats = 0;
                sop_cycles.push_back(cclk_count);
                sop_times.push_back($realtime);
            end else if (!in_report) begin
                report_error("egress beat outside a report");
                return;
            end
            report_bits[1279 - 256 * report_beats -: 256] = bus.egr_data;
            report_beats++;
            if (bus.egr_eop != (report_beats == 5)) begin
                report_error($sformatf("eop=%0d on beat %0d of a report", bus.egr_eop, report_beats - 1));
            end
            if (bus.egr_eop || report_beats == 5) begin
                in_report = 1'b0;
                if (report_beats == 5 && bus.egr_eop) report_complete();
            end
        endfunction

        // AXI master, driven and sampled on the cclk edges that are aclk edges

        axi_request  write_queue [$];
        axi_request  read_queue [$];
        axi_request  write_now;
        axi_request  write_early;
        bit          overlap_writes;
        bit          read_busy;
        bit          read_handshake_counter;
        longint      write_handshake_edge;
        longint      read_handshake_edge;
        bit          response_waiting;
        bit [1:0]    waiting_response;
        bit          data_waiting;
        bit [33:0]   waiting_data;
        bit [33:0]   last_read_word;
        bit          last_rvalid;
        axi_request  read_now;
        bit          bready_enable;
        bit          rready_enable;
        bit          next_awvalid;
        bit          next_wvalid;
        bit          next_bready;
        bit          next_arvalid;
        bit          next_rready;
        bit [11:0]   next_awaddr;
        bit [31:0]   next_wdata;
        bit [3:0]    next_wstrb;
        bit [11:0]   next_araddr;
        bit [35:0]   last_axi_read;
        bit [3:0]    last_axi_write;
        bit          last_axi_known;

        function void axi_abort();
            if (write_now != null) begin
                write_now.aborted = 1'b1;
                write_now.done = 1'b1;
            end
            if (write_early != null) begin
                write_early.aborted = 1'b1;
                write_early.done = 1'b1;
            end
            if (read_now != null) begin
                read_now.aborted = 1'b1;
                read_now.done = 1'b1;
            end
            write_now = null;
            write_early = null;
            read_now = null;
            next_awvalid = 1'b0;
            next_wvalid = 1'b0;
            next_arvalid = 1'b0;
            bus.s_axil_awvalid = 1'b0;
            bus.s_axil_wvalid = 1'b0;
            bus.s_axil_arvalid = 1'b0;
            read_busy = 1'b0;
            write_handshake_edge = -10;
            read_handshake_edge = -10;
            response_waiting = 1'b0;
            data_waiting = 1'b0;
        endfunction

        function bit pipe_held(int p);
            return !bus.prst_n[p] && $realtime - pipe_reset_at[p] >= 16.0 * clock_period_ns[4];
        endfunction

        function bit counter_read(bit [11:0] address);
            return address[11:8] == 4'h1 && !address[7] && address[4];
        endfunction

        function int axi_release_lag();
            return ptg_settle_pkg::release_lag("towhee_ptg_tb.dut.u_axi_reset");
        endfunction

        // handshake rules of the slave, checked at every aclk edge once it is out of reset
        function void axi_monitor();
            bit read_word_moved;

            // rdata and rresp change only at the edge that raises rvalid, and
            // hold the last response in between, also while a read waits
            read_word_moved = {bus.s_axil_rdata, bus.s_axil_rresp} != last_read_word && !(bus.s_axil_rvalid && !last_rvalid);
            last_read_word = {bus.s_axil_rdata, bus.s_axil_rresp};
            last_rvalid = bus.s_axil_rvalid;
            if (!bus.s_axil_aresetn || axi_release_aclk_edges < 3) return;
            if (read_word_moved) begin
                report_error($sformatf("read data or response changed with rvalid %0d, not at the edge that raises it", bus.s_axil_rvalid));
            end
            if (bus.s_axil_awready != bus.s_axil_wready) report_error("awready and wready differ");
            if (bus.s_axil_awready && !(bus.s_axil_awvalid && bus.s_axil_wvalid && !bus.s_axil_bvalid)) begin
                report_error($sformatf("awready high with awvalid %0d wvalid %0d bvalid %0d", bus.s_axil_awvalid, bus.s_axil_wvalid, bus.s_axil_bvalid));
            end
            if (aclk_edges == write_handshake_edge + 1 && !bus.s_axil_bvalid) report_error("bvalid did not follow the write handshake");
            if (response_waiting && (!bus.s_axil_bvalid || bus.s_axil_bresp != waiting_response)) report_error("write response changed before bready");
            if (aclk_edges == read_handshake_edge + 1 && !read_handshake_counter && !bus.s_axil_rvalid) begin
                report_error("rvalid did not follow the read handshake");
            end
            if (data_waiting && (!bus.s_axil_rvalid || {bus.s_axil_rdata, bus.s_axil_rresp} != waiting_data)) report_error("read data changed before rready");
            if (bus.s_axil_arready == read_busy) begin
                report_error($sformatf("arready %0d with %s read in progress", bus.s_axil_arready, read_busy ? "a" : "no"));
            end

            if (bus.s_axil_awvalid && bus.s_axil_awready && bus.s_axil_wvalid && bus.s_axil_wready) write_handshake_edge = aclk_edges;
            response_waiting = bus.s_axil_bvalid && !bus.s_axil_bready;
            waiting_response = bus.s_axil_bresp;
            if (bus.s_axil_arvalid && bus.s_axil_arready) begin
                read_busy = 1'b1;
                read_handshake_edge = aclk_edges;
                // a read of a pipe held in reset is answered at once, like any register
                read_handshake_counter = counter_read(bus.s_axil_araddr) && !pipe_held(int'(bus.s_axil_araddr[6:5]));
            end
            if (bus.s_axil_rvalid && bus.s_axil_rready) read_busy = 1'b0;
            data_waiting = bus.s_axil_rvalid && !bus.s_axil_rready;
            waiting_data = {bus.s_axil_rdata, bus.s_axil_rresp};
        endfunction

        function void axi_step();
            axi_request target;

            axi_monitor();
            if (bus.s_axil_bvalid && bus.s_axil_bready) begin
                if (write_now == null) begin
                    report_error("write response with no write outstanding");
                end else begin
                    if (write_now.accepted_edge < 0) report_error("write response before the write was accepted");
                    write_now.response = bus.s_axil_bresp;
                    write_now.completed_at = $realtime;
                    write_now.done = 1'b1;
                end
            end
            if ((bus.s_axil_awvalid && bus.s_axil_awready) != (bus.s_axil_wvalid && bus.s_axil_wready)) begin
                report_error("AW and W handshakes on different edges");
            end
            target = write_now;
            if (target != null && target.address_done && target.data_done) target = write_early;
            if (target != null) begin
                if (bus.s_axil_awvalid && bus.s_axil_awready) target.address_done = 1'b1;
                if (bus.s_axil_wvalid && bus.s_axil_wready) target.data_done = 1'b1;
                if (target.address_done && target.data_done && target.accepted_edge < 0) begin
                    target.accepted_edge = aclk_edges;
                    target.accepted_cycle = cclk_count;
                    target.accepted_at = $realtime;
                    if (target == write_early && write_now != null && !write_now.done) begin
                        report_error("second write accepted while the first response waited");
                    end
                end
            end
            if (write_now != null && write_now.done) begin
                write_now = write_early;
                write_early = null;
            end

            if (read_now != null) begin
                if (bus.s_axil_rvalid && bus.s_axil_rready) begin
                    if (read_now.accepted_edge < 0) begin
                        report_error("read data before the read address was accepted");
                    end
                    read_now.response = bus.s_axil_rresp;
                    read_now.read_data = bus.s_axil_rdata;
                    read_now.completed_at = $realtime;
                    read_now.done = 1'b1;
                    if (aclk_edges - read_now.accepted_edge > 16) begin
                        report_error($sformatf("read of %03x took %0d aclk cycles", read_now.address, aclk_edges - read_now.accepted_edge));
                    end
                end
                if (bus.s_axil_arvalid && bus.s_axil_arready) begin
                    read_now.address_done = 1'b1;
                    read_now.accepted_edge = aclk_edges;
                    read_now.accepted_cycle = cclk_count;
                    read_now.accepted_at = $realtime;
                end
                if (read_now.done) read_now = null;
            end else if (bus.s_axil_rvalid && bus.s_axil_rready) begin
                report_error("read data with no read outstanding");
            end

            if (bus.s_axil_aresetn) begin
                if (write_now == null && write_queue.size() > 0) begin
                    write_now = write_queue.pop_front();
                    write_now.started_edge = aclk_edges;
                end
                // with overlap set, the next write is offered while a response waits
                if (overlap_writes && write_now != null && write_now.address_done && write_now.data_done &&
                    write_early == null && write_queue.size() > 0) begin
                    write_early = write_queue.pop_front();
                    write_early.started_edge = aclk_edges;
                end
                if (read_now == null && read_queue.size() > 0) begin
                    read_now = read_queue.pop_front();
                    read_now.started_edge = aclk_edges;
                end
            end

            next_awvalid = 1'b0;
            next_wvalid = 1'b0;
            next_arvalid = 1'b0;
            next_bready = bready_enable;
            next_rready = rready_enable;
            target = write_now;
            if (target != null && target.address_done && target.data_done) target = write_early;
            if (target != null) begin
                next_awvalid = !target.address_done;
                next_wvalid = !target.data_done;
                next_awaddr = target.address;
                next_wdata = target.data;
                next_wstrb = target.strobe;
            end
            if (read_now != null) begin
                next_arvalid = !read_now.address_done;
                next_araddr = read_now.address;
            end

            // payloads are garbage while their valid is low
            if (!next_awvalid) next_awaddr = 12'(rng.next());
            if (!next_wvalid) begin
                next_wdata = 32'(rng.next());
                next_wstrb = 4'(rng.next());
            end
            if (!next_arvalid) next_araddr = 12'(rng.next());
        endfunction

        function void core_edge();
            bit was_active;
            bit [35:0] axi_read;
            bit [3:0] axi_write;

            cclk_count++;
            core_edge_at = $realtime;
            aclk_edge = bus.aclk_phase;
            axi_read = {bus.s_axil_rdata, bus.s_axil_rresp, bus.s_axil_rvalid, bus.s_axil_arready};
            axi_write = {bus.s_axil_bvalid, bus.s_axil_bresp, bus.s_axil_awready};

            // aclk phase runs through either reset alone
            if (phase_check && bus.aclk_phase == last_phase) begin
                report_error($sformatf("aclk_phase held %0d for two cclk cycles", bus.aclk_phase));
            end
            last_phase = bus.aclk_phase;

            // AXI outputs move only on aclk edges, and are low in reset
            if (cclk_count > 4 && axi_forced_low && (bus.s_axil_awready || bus.s_axil_wready || bus.s_axil_bvalid || bus.s_axil_arready || bus.s_axil_rvalid)) begin
                report_error($sformatf("AXI ready or valid high in reset: aw %0d w %0d b %0d ar %0d r %0d",
                                       bus.s_axil_awready, bus.s_axil_wready, bus.s_axil_bvalid, bus.s_axil_arready, bus.s_axil_rvalid));
            end
            if (aclk_edge && last_axi_known && axi_settle_edges == 0 && phase_check) begin
                if (axi_read != last_axi_read || axi_write != last_axi_write) begin
                    report_error("AXI outputs changed on a cclk edge that is not an aclk edge");
                end
            end
            last_axi_read = axi_read;
            last_axi_write = axi_write;
            last_axi_known = 1'b1;
            if (axi_settle_edges > 0) axi_settle_edges--;

            if (aclk_edge) begin
                aclk_edges++;
                last_aclk_edge_at = $realtime;
                last_aclk_edge_cycle = cclk_count;
                if (axi_fall_watch) begin
                    axi_fall_aclk_cycle = cclk_count;
                    axi_fall_watch = 1'b0;
                end
                if (bus.s_axil_aresetn && axi_release_aclk_edges == 1 && !axi_release_waited && axi_release_lag() > 0) begin
                    axi_release_waited = 1'b1;
                end else if (bus.s_axil_aresetn && axi_release_aclk_edges < 3) begin
                    axi_release_aclk_edges++;
                end
                axi_step();
            end
            axi_forced_low = !bus.s_axil_aresetn || axi_release_aclk_edges < 2;

            // egress, with the core's own reset
            was_active = core_active;
            if (was_active) begin
                if (beat_waiting) begin
                    if (!bus.egr_valid || {bus.egr_sop, bus.egr_eop, bus.egr_data} != waiting_beat) begin
                        report_error("egress beat changed or withdrawn while egr_ready was low");
                    end
                end
                if (in_report && ready_steady && !bus.egr_valid) report_error("idle cycle inside a report with egr_ready high");
                if (!bus.egr_ready) ready_steady = 1'b0;
                beat_waiting = bus.egr_valid && !bus.egr_ready;
                waiting_beat = {bus.egr_sop, bus.egr_eop, bus.egr_data};
                if (bus.egr_valid && bus.egr_ready) begin
                    egress_beat();
                    last_beat_cycle = cclk_count;
                end
            end else if (cclk_count > 4) begin
                if (bus.egr_valid) report_error("egr_valid high while the core is in reset or in the first cycles after it");
                beat_waiting = 1'b0;
            end
            // the FIFO write sides report full from the core reset until they see its release
            if (!bus.crst_n) begin
                if (core_active) begin
                    core_resets++;
                    core_reset_ids = 1'b1;
                    for (int p = 0; p < 4; p++) begin
                        pipes[p].core_reset_seen = 1'b1;
                        pipes[p].allow_overflow($realtime - clock_period_ns[4], 1.0e12);
                    end
                    for (int q = 0; q < 4; q++) reports_seen[q] = 0;
                end
                core_active = 1'b0;
                core_release_edges = 0;
                core_release_waited = 1'b0;
            end else if (core_release_edges == 2 && !core_release_waited && ptg_settle_pkg::release_lag("towhee_ptg_tb.dut.u_core_reset") > 0) begin
                core_release_waited = 1'b1;
            end else if (core_release_edges < 3) begin
                core_release_edges++;
                if (core_release_edges == 3) begin
                    core_active = 1'b1;
                    for (int p = 0; p < 4; p++) begin
                        if (pipes[p].overflow_to.size() > 0) pipes[p].overflow_to[pipes[p].overflow_to.size() - 1] = $realtime + 24.0 * clock_period_ns[4];
                    end
                end
            end

            if (!core_active) in_report = 1'b0;

            if (error_count >= error_limit) finish_run();
        endfunction

        function void core_pin(bit level);
            if ($test$plusargs("trace")) $display("TRACE %0.3f crst_n %s", $realtime, level ? "high" : "low");
            bus.crst_n = level;
            core_pin_moved_at = $realtime;
            core_pin_moved_cycle = cclk_count;
        endfunction

        function void axi_pin(bit level);
            bus.s_axil_aresetn = level;
            axi_pin_moved_at = $realtime;
            axi_pin_moved_cycle = cclk_count;
            axi_release_aclk_edges = 0;
            axi_release_waited = 1'b0;
            if (!level) begin
                axi_abort();
                axi_settle_edges = 4;
                axi_forced_low = 1'b1;
                axi_fall_cycle = cclk_count;
                axi_fall_watch = 1'b1;
            end
        endfunction

        function void move_core(bit level);
            if (core_pin_delay_ps > 0) begin
                core_pin_timed = 1'b1;
                core_pin_level = level;
            end else begin
                core_pin(level);
            end
        endfunction

        function void move_axi(bit level);
            if (axi_pin_delay_ps > 0) begin
                axi_pin_timed = 1'b1;
                axi_pin_level = level;
            end else begin
                axi_pin(level);
            end
        endfunction

        function void core_drive();
            if (core_reset_request) begin
                core_reset_request = 1'b0;
                move_core(1'b0);
            end
            if (core_release_request) begin
                core_release_request = 1'b0;
                move_core(1'b1);
            end
            if (axi_reset_request) begin
                axi_reset_request = 1'b0;
                move_axi(1'b0);
            end
            if (axi_release_request) begin
                axi_release_request = 1'b0;
                move_axi(1'b1);
            end
            bus.s_axil_awvalid = next_awvalid;
            bus.s_axil_wvalid = next_wvalid;
            bus.s_axil_bready = next_bready;
            bus.s_axil_arvalid = next_arvalid;
            bus.s_axil_rready = next_rready;
            bus.s_axil_awaddr = next_awaddr;
            bus.s_axil_wdata = next_wdata;
            bus.s_axil_wstrb = next_wstrb;
            bus.s_axil_araddr = next_araddr;
            bus.egr_ready = (ready_percent >= 100) ? 1'b1 : rng.chance(ready_percent);
        endfunction

        // test helpers

        task cclk_cycles(int count);
            repeat (count) @(posedge bus.cclk);
        endtask

        task aclk_cycles(int count);
            longint stop_edge;
            stop_edge = aclk_edges + count;
            while (aclk_edges < stop_edge) @(posedge bus.cclk);
        endtask

        task pclk_cycles(int p, int count);
            repeat (count) @(posedge bus.pclk[p]);
        endtask

        function axi_request issue_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
            axi_request request;
            request = new();
            request.write = 1'b1;
            request.address = address;
            request.data = data;
            request.strobe = strobe;
            write_queue.push_back(request);
            return request;
        endfunction

        function axi_request issue_read(bit [11:0] address);
            axi_request request;
            request = new();
            request.address = address;
            read_queue.push_back(request);
            return request;
        endfunction

        task wait_request(axi_request request);
            while (!request.done) @(posedge bus.cclk);
        endtask

        function void note_write(axi_request request);
            bit [11:0] address;
            bit [31:0] data;
            bit [3:0] strobe;
            bit [31:0] mask;
            int word;
            address = request.address;
            data = request.data;
            strobe = request.strobe;
            mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
            if (address == CTRL && strobe[0]) begin
                if (data[0] && !enable_setting) begin
                    expected_ip_id = ip_id_start;
                    expected_sequence = sequence_start;
                    ids_known = 1'b1;
                    core_reset_ids = 1'b0;
                end
                enable_setting = data[0];
            end
            if (address == IPID_START) ip_id_start = (ip_id_start & ~mask[15:0]) | (data[15:0] & mask[15:0]);
            if (address == SEQ_START) sequence_start = (sequence_start & ~mask) | (data & mask);
            for (int p = 0; p < 4; p++) begin
                if (address == filter_address(p)) begin
                    if (strobe[0]) window_setting[p] = int'(data[5:0]);
                    if (strobe[1]) shift_setting[p] = int'(data[11:8]);
                end
                for (int t = 0; t < 3; t++) begin
                    if (address == threshold_address(p, t)) begin
                        threshold_setting[p][t] = (threshold_setting[p][t] & ~mask[23:0]) | (data[23:0] & mask[23:0]);
                    end
                end
            end
            for (int q = 0; q < 4; q++) begin
                if (address == rate_address(q)) rate_setting[q] = (rate_setting[q] & ~mask[15:0]) | (data[15:0] & mask[15:0]);
                if (address == depth_address(q)) depth_setting[q] = (depth_setting[q] & ~mask[15:0]) | (data[15:0] & mask[15:0]);
            end
            if (address >= 12'h300 && address < 12'h340) begin
                if ($realtime >= template_settled_at) begin
                    template_earlier = template_bytes;
                    template_changed_at = request.accepted_at;
                end
                template_settled_at = request.completed_at + TEMPLATE_SETTLE * clock_period_ns[4];
                word = int'(address - 12'h300) / 4;
                for (int i = 0; i < 4; i++) begin
                    if (strobe[3 - i]) template_bytes[4 * word + i] = data[31 - 8 * i -: 8];
                end
            end
        endfunction

        task write_register(bit [11:0] address, bit [31:0] data);
            axi_request request;
            request = issue_write(address, data, 4'hF);
            wait_request(request);
            if (request.aborted) return;
            if (request.response != OKAY) report_error($sformatf("write of %03x answered %0d", address, request.response));
            note_write(request);
        endtask

        task read_register(bit [11:0] address, output bit [31:0] data);
            axi_request request;
            request = issue_read(address);
            wait_request(request);
            data = request.read_data;
            if (!request.aborted && request.response != OKAY) begin
                report_error($sformatf("read of %03x answered %0d", address, request.response));
            end
        endtask

        task write_settings();
            for (int q = 0; q < 4; q++) begin
                write_register(rate_address(q), {16'd0, rate_setting[q]});
                write_register(depth_address(q), {16'd0, depth_setting[q]});
            end
            for (int w = 0; w < 16; w++) begin
                write_register(template_address(w), {template_bytes[4 * w], template_bytes[4 * w + 1],
                                                     template_bytes[4 * w + 2], template_bytes[4 * w + 3]});
            end
            write_register(IPID_START, {16'd0, ip_id_start});
            write_register(SEQ_START, sequence_start);
            for (int p = 0; p < 4; p++) begin
                write_register(filter_address(p), {20'd0, 4'(shift_setting[p]), 2'd0, 6'(window_setting[p])});
                for (int t = 0; t < 3; t++) write_register(threshold_address(p, t), {8'd0, threshold_setting[p][t]});
            end
        endtask

        task set_enable(bit value);
            write_register(CTRL, {31'd0, value});
        endtask

        // release waits for the settings to pass the qualifier and its synchronizer
        task release_pipes();
            cclk_cycles(24);
            for (int p = 0; p < 4; p++) begin
                pipe_release_request[p] = 1'b1;
                cclk_cycles(1 + rng.below(3));
            end
            for (int p = 0; p < 4; p++) begin
                while (release_edges[p] < 3) @(posedge bus.pclk[p]);
            end
            cclk_cycles(40);
        endtask

        task start_up();
            cclk_cycles(6);
            core_release_request = 1'b1;
            cclk_cycles(3 + rng.below(3));
            axi_release_request = 1'b1;
            cclk_cycles(12);
            phase_check = 1'b1;
            write_settings();
            if (enable_setting) begin
                enable_setting = 1'b0;
                set_enable(1'b1);
            end
            release_pipes();
        endtask

        // stimulus

        function flow_t random_flow(int ipv4_percent, int ipv6_percent);
            flow_t flow;
            bit [63:0] value;
            int pick;
            pick = int'(rng.below(100));
            flow.kind = pick < ipv4_percent ? FLOW_IPV4 : (pick < ipv4_percent + ipv6_percent ? FLOW_IPV6 : FLOW_OTHER);
            flow.vlan = rng.chance(30);
            flow.version = flow.kind == FLOW_IPV6 ? 4'd6 : 4'd4;
            flow.ihl = rng.chance(80) ? 4'd5 : 4'(rng.range(6, 11));
            pick = int'(rng.below(100));
            flow.protocol = pick < 45 ? 8'd6 : (pick < 85 ? 8'd17 : (pick < 93 ? 8'd1 : 8'd47));
            value = rng.next();
            flow.source = {value, rng.next()};
            value = rng.next();
            flow.destination = {value, rng.next()};
            if (flow.kind == FLOW_IPV4) begin
                flow.source[127:32] = '0;
                flow.destination[127:32] = '0;
            end
            value = rng.next();
            flow.source_port = value[15:0];
            flow.destination_port = value[31:16];
            pick = int'(rng.below(4));
            flow.ethertype = pick == 0 ? 16'h0806 : (pick == 1 ? 16'h88CC : (pick == 2 ? 16'h8847 : 16'h22F0));
            return flow;
        endfunction

        function flow_t plain_flow();
            flow_t flow;
            flow = random_flow(100, 0);
            flow.vlan = 1'b0;
            flow.ihl = 4'd5;
            flow.protocol = 8'd17;
            return flow;
        endfunction

        function bit [31:0] flow_crc(flow_t flow);
            hop_t hop;
            lookup_t look;
            hop = '{default: 0};
            look = look_up(make_candidate(flow, hop, 0, 0), 24'd0, 24'd0, 24'd0);
            return look.crc;
        endfunction

        function flow_t flow_in_set(int set);
            flow_t flow;
            flow = plain_flow();
            while (int'(flow_crc(flow) & 32'h7F) != set) begin
                flow.source[31:0] = flow.source[31:0] + 32'd1;
            end
            return flow;
        endfunction

        function bit [39:0] latency_for(int p, int bucket);
            bit [23:0] low;
            bit [23:0] high;
            low = bucket == 0 ? 24'd0 : threshold_setting[p][bucket - 1];
            high = bucket == 3 ? low + 24'd50000 : threshold_setting[p][bucket];
            if (high <= low) return {16'd0, low};
            return {16'd0, low} + 40'(rng.below(int'(high - low)));
        endfunction

        function hop_t path_hop(int p, int path, int bucket);
            hop_t hop;
            bit [63:0] value;
            value = rng.next();
            hop.ingress_port = 8'(path * 5 + 1);
            hop.egress_port = 8'(path * 11 + 3);
            hop.queue = 8'(path % 8);
            hop.depth = value[23:0];
            hop.ingress_time = rng.chance(5) ? 40'hFF_FFFF_FF00 + 40'(value[31:24]) : value[63:24];
            hop.latency = latency_for(p, bucket);
            return hop;
        endfunction

        function int other_path(int path);
            hop_t a;
            hop_t b;
            int next;
            a = '{default: 0};
            a.ingress_port = 8'(path * 5 + 1);
            a.egress_port = 8'(path * 11 + 3);
            a.queue = 8'(path % 8);
            next = path + 1;
            forever begin
                b = '{default: 0};
                b.ingress_port = 8'(next * 5 + 1);
                b.egress_port = 8'(next * 11 + 3);
                b.queue = 8'(next % 8);
                if (path_digest(hop_bits(a)) != path_digest(hop_bits(b))) return next;
                next++;
            end
        endfunction

        function stimulus push(int p, int gap, flow_t flow, hop_t hop, bit must_report);
            stimulus item;
            item = new();
            item.gap = gap;
            item.tag = next_tag;
            next_tag++;
            item.data = make_candidate(flow, hop, p, item.tag);
            item.must_report = must_report;
            schedule[p].push_back(item);
            return item;
        endfunction

        function void push_raw(int p, int gap, bit [639:0] data, bit must_report);
            stimulus item;
            item = new();
            item.gap = gap;
            item.tag = next_tag;
            next_tag++;
            item.data = data;
            item.data[511 - 8 -: 32] = item.tag;
            item.data[511 -: 8] = 8'(p);
            item.must_report = must_report;
            schedule[p].push_back(item);
        endfunction

        function bit schedules_empty();
            for (int p = 0; p < 4; p++) begin
                if (schedule[p].size() > 0 || driven[p] != null) return 1'b0;
            end
            return 1'b1;
        endfunction

        task wait_schedules();
            while (!schedules_empty()) cclk_cycles(8);
            cclk_cycles(4);
        endtask

        // drained means no egress beat for a while with egress ready, long enough for
        // the pipe latency, the crossing and a slow token bucket
        task drain(int quiet);
            ready_percent = 100;
            wait_schedules();
            last_beat_cycle = cclk_count;
            while (cclk_count - last_beat_cycle < quiet) cclk_cycles(16);
        endtask

        // counter reads under traffic are judged once every candidate is resolved
        counter_read_t counter_reads [$];

        task read_counter_live(int p, int which);
            axi_request request;
            counter_read_t entry;
            request = issue_read(counter_address(p, which));
            wait_request(request);
            if (request.aborted) return;
            if (request.response != OKAY) report_error($sformatf("counter read of pipe %0d answered %0d", p, request.response));
            entry.pipe = p;
            entry.which = which;
            entry.life = pipes[p].current().number;
            entry.value = request.read_data;
            entry.accepted_at = request.accepted_at;
            entry.completed_at = request.completed_at;
            if (release_edges[p] == 3) counter_reads.push_back(entry);
        endtask

        function void judge_counter_reads();
            pipe_life life;
            int unsigned low;
            int unsigned high;
            realtime slack;
            foreach (counter_reads[i]) begin
                life = pipes[counter_reads[i].pipe].current();
                if (life.number != counter_reads[i].life) continue;
                // The snapshot is taken where sts_ack rises. The top sees that through two
                // aclk synchronizer stages, takes the value and raises rvalid, so the
                // snapshot is at least three aclk cycles older than the R transfer.
                slack = 3.0 * clock_period_ns[counter_reads[i].pipe];
                low = life.count_at(counter_reads[i].which, counter_reads[i].accepted_at - slack);
                high = life.count_at(counter_reads[i].which, counter_reads[i].completed_at - 6.0 * clock_period_ns[4]);
                if (counter_reads[i].value < low || counter_reads[i].value > high) begin
                    report_error($sformatf("pipe %0d counter %0d read %0d under traffic, expected %0d to %0d",
                                           counter_reads[i].pipe, counter_reads[i].which, counter_reads[i].value, low, high));
                end
            end
        endfunction

        // the pipe's counters against the model, once every candidate is resolved
        task check_pipe_counters(int p);
            bit [31:0] counts [4];
            pipe_life life;
            for (int which = 0; which < 4; which++) read_register(counter_address(p, which), counts[which]);
            pipes[p].settle(counts[RECORDS]);
            life = pipes[p].current();
            if (counts[CANDIDATES] != life.candidates) report_error($sformatf("pipe %0d CANDIDATES %0d, expected %0d", p, counts[CANDIDATES], life.candidates));
            if (counts[RECORDS] != life.records) report_error($sformatf("pipe %0d RECORDS %0d, expected %0d", p, counts[RECORDS], life.records));
            if (counts[DEDUP_DROPS] != life.dedup_drops) report_error($sformatf("pipe %0d DEDUP_DROPS %0d, expected %0d", p, counts[DEDUP_DROPS], life.dedup_drops));
            if (counts[OVERFLOW_DROPS] != life.overflow_drops) report_error($sformatf("pipe %0d OVERFLOW_DROPS %0d, expected %0d", p, counts[OVERFLOW_DROPS], life.overflow_drops));
            $display("pipe %0d: %0d candidates, %0d records (%0d lost to a core reset), %0d dedup drops, %0d overflow drops, %0d lost to pipe resets, %0d offered in reset",
                     p, life.candidates, life.records, life.lost_records, life.dedup_drops, life.overflow_drops, pipes[p].reset_lost, not_captured[p]);
            $display("pipe %0d: records by reason %0d %0d %0d %0d %0d", p, life.reasons[0], life.reasons[1], life.reasons[2], life.reasons[3], life.reasons[4]);
        endtask

        task final_checks();
            bit [31:0] value;

            if (in_report) report_error("a report was left unfinished");
            for (int p = 0; p < 4; p++) begin
                if (release_edges[p] >= 3) check_pipe_counters(p);
            end
            for (int q = 0; q < 4; q++) begin
                read_register(reports_address(q), value);
                if (value != reports_seen[q]) report_error($sformatf("queue %0d REPORTS %0d, %0d seen since the core reset", q, value, reports_seen[q]));
                read_register(discards_address(q), value);
                $display("queue %0d: %0d reports, %0d partial records discarded over %0d pipe resets", q, reports_seen[q], value, pipe_resets[q]);
                if (value > pipe_resets[q]) report_error($sformatf("queue %0d DISCARDS %0d after %0d pipe resets", q, value, pipe_resets[q]));
                if (discards_tracked && value != discards_seen[q]) report_error($sformatf("queue %0d DISCARDS %0d, %0d counted over its resets", q, value, discards_seen[q]));
            end
            read_register(STATUS, value);
            if (value[4:0] != 5'd0) report_error($sformatf("STATUS %02x with every domain out of reset", value[4:0]));
            judge_counter_reads();
        endtask

        function void finish_run();
            if (error_count == 0) begin
                $display("%0d reports checked in %0.1f ns", reports_total, $realtime);
                $display("BENCH PASS");
            end else begin
                $display("%0d errors", error_count);
                $display("BENCH FAIL");
            end
            $finish;
        endfunction

        // streams

        // a candidate every cycle, mostly repeats of a pool of flows
        task steady_stream(int p, int cycles, int pool_size, int new_every, int change_every, int ipv6_percent);
            flow_t pool [$];
            int paths [$];
            int buckets [$];
            flow_t flow;
            int j;
            for (int i = 0; i < pool_size; i++) begin
                pool.push_back(random_flow(100 - ipv6_percent, ipv6_percent));
                paths.push_back(i * 3);
                buckets.push_back(int'(rng.below(4)));
            end
            for (int i = 0; i < cycles; i++) begin
                if (new_every > 0 && i % new_every == new_every - 1) begin
                    flow = random_flow(70, 20);
                    void'(push(p, 0, flow, path_hop(p, int'(rng.below(64)), int'(rng.below(4))), 1'b0));
                end else begin
                    j = i % pool_size;
                    if (change_every > 0 && i % change_every == change_every - 1) begin
                        if (rng.chance(50)) paths[j] = other_path(paths[j]);
                        else buckets[j] = (buckets[j] + 1) % 4;
                    end
                    void'(push(p, 0, pool[j], path_hop(p, paths[j], buckets[j]), 1'b0));
                end
            end
        endtask

        // one candidate in every spacing + 1 cycles, mostly repeats of a small pool
        task sparse_stream(int p, int count, int spacing);
            flow_t pool [$];
            int paths [$];
            int buckets [$];
            int j;
            for (int i = 0; i < 6; i++) begin
                pool.push_back(random_flow(75, 20));
                paths.push_back(i * 3);
                buckets.push_back(1);
            end
            for (int i = 0; i < count; i++) begin
                if (rng.chance(40)) begin
                    void'(push(p, spacing, random_flow(70, 20), path_hop(p, int'(rng.below(64)), int'(rng.below(4))), 1'b0));
                end else begin
                    j = int'(rng.below(6));
                    if (rng.chance(12)) paths[j] = other_path(paths[j]);
                    else if (rng.chance(12)) buckets[j] = (buckets[j] + 1 + int'(rng.below(3))) % 4;
                    void'(push(p, spacing, pool[j], path_hop(p, paths[j], buckets[j]), 1'b0));
                end
            end
        endtask

        function void default_settings();
            for (int p = 0; p < 4; p++) begin
                window_setting[p] = 63;
                shift_setting[p] = 1;
                threshold_setting[p][0] = 24'd100;
                threshold_setting[p][1] = 24'd1000;
                threshold_setting[p][2] = 24'd10000;
                rate_setting[p] = 16'h4000;
                depth_setting[p] = 16'h2000;
            end
            for (int i = 0; i < 64; i++) template_bytes[i] = 8'(rng.next());
            template_bytes[12] = 8'h08;
            template_bytes[13] = 8'h00;
            template_bytes[14] = 8'h45;
            ip_id_start = 16'(rng.next());
            sequence_start = 32'(rng.next());
            enable_setting = 1'b1;
        endfunction

        // runs

        task run_workload();
            int cycles;
            longint first_sop;
            longint last_sop;
            int first_index;
            int last_index;
            int round_robin_errors;
            real figure;
            real worst;
            bit [31:0] value;
            realtime window_start;
            realtime window_end;

            cycles = 3800;
            default_settings();
            start_up();
            for (int p = 0; p < 4; p++) begin
                pipes[p].overflow_allowed = 1'b1;
                steady_stream(p, cycles, 8, 24, 97, 20);
            end
            window_start = $realtime;
            wait_schedules();
            window_end = $realtime;

            first_index = -1;
            last_index = -1;
            foreach (sop_times[i]) begin
                if (sop_times[i] >= window_start + 200.0 && sop_times[i] <= window_end) begin
                    if (first_index < 0) first_index = i;
                    last_index = i;
                end
            end
            if (first_index < 0 || last_index - first_index < 20) begin
                report_error("too few reports in the workload window");
            end else begin
                first_sop = sop_cycles[first_index];
                last_sop = sop_cycles[last_index];
                figure = real'(last_sop - first_sop) / real'(last_index - first_index);
                $display("workload: %0d reports between cclk cycles %0d and %0d", last_index - first_index + 1, first_sop, last_sop);
                $display("FIGURE egress_cycles_per_report %0.3f", figure);
                round_robin_errors = 0;
                for (int i = first_index + 1; i <= last_index && i < sop_pipes.size(); i++) begin
                    if (sop_pipes[i] != (sop_pipes[i - 1] + 1) % 4) round_robin_errors++;
                end
                if (round_robin_errors > 0) report_error($sformatf("%0d reports out of round-robin order with four queues busy", round_robin_errors));
            end

            drain(400);
            worst = 0.0;
            for (int p = 0; p < 4; p++) begin
                read_register(counter_address(p, CANDIDATES), value);
                if (value == 0) begin
                    report_error($sformatf("pipe %0d captured nothing", p));
                end else begin
                    figure = real'(last_capture_cycle[p] - first_capture_cycle[p] + 1) / real'(value);
                    if (figure > worst) worst = figure;
                end
            end
            $display("FIGURE capture_cycles_per_candidate %0.3f", worst);
            final_checks();
        endtask

        // Grant edges of one queue that holds a backlog, by the token update. A grant
        // at edge e needs the count registered at edge e - 1 and five cycles since the
        // previous grant, and the update at e uses the settings that hold at e.
        function void predict_grants(longint first_edge, longint tokens, bit [15:0] rate, bit [15:0] depth, int count, ref longint grants [$]);
            longint last;
            longint edge_index;
            bit grant;
            last = -100;
            edge_index = first_edge;
            grants.delete();
            while (grants.size() < count) begin
                foreach (rate_change_edge[i]) if (rate_change_edge[i] == edge_index) rate = rate_change_value[i];
                foreach (depth_change_edge[i]) if (depth_change_edge[i] == edge_index) depth = depth_change_value[i];
                grant = tokens >= REPORT_TOKENS && edge_index - last >= 5;
                tokens = tokens + longint'(rate) - (grant ? REPORT_TOKENS : 0);
                if (tokens > longint'(depth) * 256) tokens = longint'(depth) * 256;
                if (grant) begin
                    grants.push_back(edge_index);
                    last = edge_index;
                end
                edge_index++;
            end
        endfunction

        task wait_reports(int count);
            while (sop_cycles.size() < count || sop_pipes.size() < count) cclk_cycles(8);
        endtask

        // records wait in the queues while CTRL.enable is 0
        task fill_queues(int counts [4]);
            if (enable_setting) set_enable(1'b0);
            for (int p = 0; p < 4; p++) begin
                for (int i = 0; i < counts[p]; i++) void'(push(p, record_spacing() - 1, plain_flow(), path_hop(p, i, 1), 1'b1));
            end
            wait_schedules();
            cclk_cycles(60);
        endtask

        // grant order while the given queues hold records
        task check_grant_order(int counts [4]);
            int remaining [4];
            int expected [$];
            int pointer;
            int total;
            int first;
            string seen;
            fill_queues(counts);
            remaining = counts;
            pointer = sop_pipes.size() > 0 ? sop_pipes[sop_pipes.size() - 1] : 3;
            total = counts[0] + counts[1] + counts[2] + counts[3];
            for (int n = 0; n < total; n++) begin
                do pointer = (pointer + 1) % 4; while (remaining[pointer] == 0);
                expected.push_back(pointer);
                remaining[pointer]--;
            end
            first = sop_pipes.size();
            set_enable(1'b1);
            wait_reports(first + total);
            seen = "";
            for (int n = 0; n < total; n++) seen = {seen, $sformatf("%0d", sop_pipes[first + n])};
            $display("grant order with queues %0d %0d %0d %0d holding records: %s", counts[0], counts[1], counts[2], counts[3], seen);
            foreach (expected[n]) begin
                if (sop_pipes[first + n] != expected[n]) begin
                    report_error($sformatf("report %0d of the round robin came from queue %0d, expected %0d", n, sop_pipes[first + n], expected[n]));
                end
            end
        endtask

        // first grant at the second cclk edge after the enable's aclk edge, then by
        // the bucket; the reports must leave at fixed distances from their grants
        task check_token_reports(int queue, int first, longint first_edge, longint tokens, bit [15:0] rate, bit [15:0] depth, int count);
            longint grants [$];
            longint offset;
            string spacing;
            predict_grants(first_edge, tokens, rate, depth, count, grants);
            offset = sop_cycles[first] - grants[0];
            spacing = "";
            for (int k = 1; k < count; k++) spacing = {spacing, $sformatf(" %0d", sop_cycles[first + k] - sop_cycles[first + k - 1])};
            $display("token bucket of queue %0d: first report %0d cycles after its grant, spacing%s", queue, offset, spacing);
            if (offset < 1 || offset > 40) report_error($sformatf("first report %0d cycles after the enable allowed its grant", offset));
            for (int k = 0; k < count; k++) begin
                if (sop_pipes[first + k] != queue) report_error($sformatf("report from queue %0d while only queue %0d should send", sop_pipes[first + k], queue));
                if (sop_cycles[first + k] - grants[k] != offset) begin
                    report_error($sformatf("token report %0d left at cycle %0d, expected %0d from the bucket", k,
                                           sop_cycles[first + k] - sop_cycles[first], grants[k] - grants[0]));
                end
            end
        endtask

        // Each queue's bucket alone, from full, while every queue has its own odd
        // RATE and its own DEPTH: a queue's bucket must follow its own settings
        // in every bit, whatever the other queues' settings are.
        task check_token_queues();
            int first;
            int counts [4];
            axi_request enable;
            bit [15:0] rates [4];
            bit [15:0] depths [4];

            rates = '{16'h0A01, 16'h0C03, 16'h0E05, 16'h1007};
            depths = '{16'd480, 16'd400, 16'd360, 16'd520};
            rate_change_edge.delete();
            rate_change_value.delete();
            depth_change_edge.delete();
            depth_change_value.delete();
            set_enable(1'b0);
            for (int q = 0; q < 4; q++) begin
                write_register(rate_address(q), {16'd0, rates[q]});
                write_register(depth_address(q), {16'd0, depths[q]});
            end
            for (int q = 0; q < 4; q++) begin
                counts = '{0, 0, 0, 0};
                counts[q] = 12;
                // the queue fills while CTRL.enable is 0, and its bucket with it
                fill_queues(counts);
                cclk_cycles(40);
                first = sop_cycles.size();
                enable = issue_write(CTRL, 32'h1, 4'hF);
                wait_request(enable);
                note_write(enable);
                wait_reports(first + 12);
                check_token_reports(q, first, enable.accepted_cycle + 2, longint'(depths[q]) * 256, rates[q], depths[q], 12);
            end
        endtask

        task run_single_pipe();
            int count;
            int first;
            longint spacing;
            longint shortest;
            real average;
            axi_request enable;
            axi_request write;
            longint first_edge;

            default_settings();
            rate_setting[0] = 16'hFFFF;
            depth_setting[0] = 16'hFFFF;
            enable_setting = 1'b0;
            start_up();

            // A pipe at a depth of 4 cannot keep a queue busy, so the queue is filled
            // first and then drained alone.
            count = 40;
            fill_queues('{count, 0, 0, 0});
            first = sop_cycles.size();
            write_register(IPID_START, 32'h0000_1234);
            write_register(SEQ_START, 32'hFFFF_FFF0);
            set_enable(1'b1);
            wait_reports(first + count);
            shortest = 1000;
            for (int i = first + 1; i < first + count; i++) begin
                spacing = sop_cycles[i] - sop_cycles[i - 1];
                if (spacing < shortest) shortest = spacing;
            end
            average = real'(sop_cycles[first + count - 1] - sop_cycles[first]) / real'(count - 1);
            $display("single queue: %0d reports, %0.3f cycles per report, shortest spacing %0d", count, average, shortest);
            if (shortest < 5) report_error($sformatf("reports %0d cycles apart", shortest));
            if (average > 6.0) report_error($sformatf("one queue alone gave a report every %0.3f cycles, not every 6", average));

            // round robin over two and three busy queues
            check_grant_order('{6, 0, 9, 0});
            check_grant_order('{0, 4, 7, 5});
            check_grant_order('{3, 0, 5, 4});

            // bucket of three reports, RATE raised and DEPTH lowered under traffic
            set_enable(1'b0);
            write_register(rate_address(0), 32'h0000_0C00);
            write_register(depth_address(0), 32'd480);
            fill_queues('{count, 0, 0, 0});
            first = sop_cycles.size();
            enable = issue_write(CTRL, 32'h1, 4'hF);
            wait_request(enable);
            note_write(enable);
            first_edge = enable.accepted_cycle + 2;
            wait_reports(first + 12);
            write = issue_write(rate_address(0), 32'h0000_1400, 4'hF);
            wait_request(write);
            note_write(write);
            rate_change_edge.push_back(write.accepted_cycle + 2);
            rate_change_value.push_back(16'h1400);
            wait_reports(first + 24);
            write = issue_write(depth_address(0), 32'd170, 4'hF);
            wait_request(write);
            note_write(write);
            depth_change_edge.push_back(write.accepted_cycle + 2);
            depth_change_value.push_back(16'd170);
            wait_reports(first + count);
            check_token_reports(0, first, first_edge, 480 * 256, 16'h0C00, 16'd480, count);

            // a full bucket is cut by a lower DEPTH before the queue is enabled
            rate_change_edge.delete();
            rate_change_value.delete();
            depth_change_edge.delete();
            depth_change_value.delete();
            set_enable(1'b0);
            write_register(depth_address(0), 32'd800);
            fill_queues('{12, 0, 0, 0});
            write_register(depth_address(0), 32'd330);
            cclk_cycles(10);
            first = sop_cycles.size();
            enable = issue_write(CTRL, 32'h1, 4'hF);
            wait_request(enable);
            note_write(enable);
            wait_reports(first + 12);
            check_token_reports(0, first, enable.accepted_cycle + 2, 330 * 256, 16'h1400, 16'd330, 12);

            // every queue's bucket under odd rates on all four queues
            check_token_queues();

            drain(300);
            final_checks();
        endtask

        task run_parser();
            flow_t flow;
            flow_t copy;
            int p;
            bit [7:0] protocols [4];

            default_settings();
            for (int i = 0; i < 4; i++) shift_setting[i] = 3;
            start_up();
            protocols = '{8'd6, 8'd17, 8'd1, 8'd47};

            // Candidates that are not IP carry the CRC of the all-zero key but make no
            // table access, so four IP flows in that key's set all stay.
            for (int q = 0; q < 4; q++) begin
                flow_t fill [4];
                for (int w = 0; w < 4; w++) begin
                    fill[w] = flow_in_set(int'(key_crc('0) & 32'h7F));
                    void'(push(q, record_spacing() - 1, fill[w], path_hop(q, w, 1), 1'b1));
                end
                for (int n = 0; n < 4; n++) void'(push(q, record_spacing() - 1, random_flow(0, 0), path_hop(q, 8 + n, 1), 1'b1));
                for (int w = 0; w < 4; w++) void'(push(q, record_spacing() - 1, fill[w], path_hop(q, w, 1), 1'b0));
            end

            // IPv4 across every IHL, tagged and untagged, and each protocol
            for (int vlan = 0; vlan < 2; vlan++) begin
                for (int ihl = 0; ihl < 16; ihl++) begin
                    for (int k = 0; k < 4; k++) begin
                        p = (ihl + k) % 4;
                        flow = plain_flow();
                        flow.vlan = vlan[0];
                        flow.ihl = 4'(ihl);
                        flow.protocol = protocols[k];
                        void'(push(p, record_spacing() - 1, flow, path_hop(p, ihl, k), 1'b1));
                        // the same key with other bytes around it: a repeat
                        copy = flow;
                        void'(push(p, record_spacing() - 1, copy, path_hop(p, ihl, k), 1'b0));
                    end
                end
            end

            // ports past byte 63 are not part of the key
            for (int k = 0; k < 8; k++) begin
                p = k % 4;
                flow = plain_flow();
                flow.vlan = k[0];
                flow.ihl = k[0] ? 4'd11 : 4'd12;
                flow.protocol = k[1] ? 8'd6 : 8'd17;
                void'(push(p, record_spacing() - 1, flow, path_hop(p, 40, 1), 1'b1));
                flow.source_port = ~flow.source_port;
                flow.destination_port = ~flow.destination_port;
                void'(push(p, record_spacing() - 1, flow, path_hop(p, 40, 1), 1'b0));
            end

            // IPv6, and headers that are not IP
            for (int k = 0; k < 16; k++) begin
                p = k % 4;
                flow = random_flow(0, 100);
                flow.vlan = k[0];
                flow.protocol = protocols[k % 4];
                if (k >= 12) flow.version = 4'd4;
                void'(push(p, record_spacing() - 1, flow, path_hop(p, 50 + k, k % 4), 1'b1));
                void'(push(p, record_spacing() - 1, flow, path_hop(p, 50 + k, k % 4), 1'b0));
            end
            for (int k = 0; k < 16; k++) begin
                p = k % 4;
                flow = random_flow(0, 0);
                flow.vlan = k[0];
                case (k / 2)
                    0: flow.ethertype = 16'h0806;
                    1: flow.ethertype = 16'h8100;
                    2: flow.ethertype = 16'h88A8;
                    3: begin flow.kind = FLOW_IPV4; flow.version = 4'd6; flow.ihl = 4'd5; end
                    4: begin flow.kind = FLOW_IPV6; flow.version = 4'd4; end
                    5: begin flow.kind = FLOW_IPV4; flow.version = 4'd4; flow.ihl = 4'd4; end
                    6: flow.ethertype = 16'h86DE;
                    default: flow.ethertype = 16'h0801;
                endcase
                void'(push(p, record_spacing() - 1, flow, path_hop(p, 70 + k, k % 4), 1'b1));
            end

            drain(300);
            final_checks();
        endtask

        // A candidate of one set follows a written update at distances of one to six
        // cycles, with the update in each of the four ways. Only one record can be in
        // the FIFO, so the second is told apart by being dropped as a repeat or kept and
        // counted as an overflow drop, and probes afterwards show which ways were
        // written. The patterns:
        //   repeat    new flow, then its repeat
        //   path      flow on a new path, then its repeat on that path
        //   evicted   full set, a new flow evicts the oldest way, then the evicted flow returns
        function void hazard_pattern(int p, int kind, int set, int way, int distance);
            flow_t first;
            flow_t evicted;
            flow_t fill [$];
            for (int w = 0; w < (kind == 2 ? 4 : way); w++) begin
                fill.push_back(flow_in_set(set));
                void'(push(p, record_spacing(), fill[w], path_hop(p, 1, 1), 1'b1));
            end
            first = flow_in_set(set);
            case (kind)
                0: begin
                    void'(push(p, record_spacing(), first, path_hop(p, 1, 1), 1'b1));
                    void'(push(p, distance - 1, first, path_hop(p, 1, 1), 1'b0));
                    void'(push(p, record_spacing(), first, path_hop(p, 1, 1), 1'b0));
                end
                1: begin
                    void'(push(p, record_spacing(), first, path_hop(p, 1, 1), 1'b1));
                    void'(push(p, record_spacing(), first, path_hop(p, other_path(1), 1), 1'b1));
                    void'(push(p, distance - 1, first, path_hop(p, other_path(1), 1), 1'b0));
                    void'(push(p, record_spacing(), first, path_hop(p, 1, 1), 1'b1));
                end
                default: begin
                    evicted = fill[0];
                    void'(push(p, record_spacing(), first, path_hop(p, 1, 1), 1'b1));
                    void'(push(p, distance - 1, evicted, path_hop(p, 1, 1), 1'b0));
                    void'(push(p, record_spacing(), first, path_hop(p, 1, 1), 1'b0));
                    for (int w = 1; w < 4; w++) void'(push(p, record_spacing(), fill[w], path_hop(p, 1, 1), 1'b0));
                    void'(push(p, record_spacing(), evicted, path_hop(p, 1, 1), 1'b1));
                end
            endcase
        endfunction

        function bit hazard_set_used(int p, int set);
            for (int distance = 1; distance <= 6; distance++) begin
                for (int way = 0; way < 4; way++) begin
                    for (int offset = 0; offset < 2; offset++) begin
                        if ((distance * 21 + way * 5 + p * 37 + offset) % 128 == set) return 1'b1;
                    end
                end
                if ((distance * 21 + p * 37 + 3) % 128 == set) return 1'b1;
            end
            return 1'b0;
        endfunction

        // The four ways are filled in order and three are written again, oldest first
        // after the victim or newest first, so that the victim is the oldest way and
        // the others are ordered both ways round. A new flow then evicts the victim.
        function void victim_pattern(int p, int set, int victim, bit descending);
            flow_t fill [4];
            int way;
            for (int w = 0; w < 4; w++) begin
                fill[w] = flow_in_set(set);
                void'(push(p, record_spacing(), fill[w], path_hop(p, 1, 1), 1'b1));
            end
            for (int n = 0; n < 3; n++) begin
                way = descending ? (victim + 3 - n) % 4 : (victim + 1 + n) % 4;
                void'(push(p, record_spacing(), fill[way], path_hop(p, other_path(1), 1), 1'b1));
            end
            void'(push(p, record_spacing(), flow_in_set(set), path_hop(p, 1, 1), 1'b1));
            for (int w = 0; w < 4; w++) begin
                if (w != victim) void'(push(p, record_spacing(), fill[w], path_hop(p, other_path(1), 1), 1'b0));
            end
            void'(push(p, record_spacing(), fill[victim], path_hop(p, 1, 1), 1'b1));
        endfunction

        task run_dedup_hazard();
            flow_t first;
            flow_t second;
            int set;

            default_settings();
            for (int i = 0; i < 4; i++) shift_setting[i] = 3;
            start_up();

            // each pipe runs every pattern, in sets of its own
            for (int distance = 1; distance <= 6; distance++) begin
                for (int p = 0; p < 4; p++) begin
                    for (int way = 0; way < 4; way++) begin
                        hazard_pattern(p, 0, (distance * 21 + way * 5 + p * 37) % 128, way, distance);
                        hazard_pattern(p, 1, (distance * 21 + way * 5 + p * 37 + 1) % 128, way, distance);
                    end
                    hazard_pattern(p, 2, (distance * 21 + p * 37 + 3) % 128, 0, distance);
                end

                // the drop counters after each distance, read with the pipes idle
                wait_schedules();
                cclk_cycles(30);
                for (int p = 0; p < 4; p++) begin
                    read_counter_live(p, DEDUP_DROPS);
                    read_counter_live(p, OVERFLOW_DROPS);
                end
            end

            // full sets whose oldest way is each of the four in turn
            for (int p = 0; p < 4; p++) begin
                int n;
                n = 0;
                for (int set = 0; set < 100 && n < 8; set++) begin
                    if (hazard_set_used(p, set)) continue;
                    victim_pattern(p, set, n % 4, n / 4);
                    n++;
                end
            end
            wait_schedules();

            // dense bursts in one set
            for (int burst = 0; burst < 24; burst++) begin
                int p;
                p = burst % 4;
                set = 100 + burst;
                first = flow_in_set(set);
                second = flow_in_set(set);
                for (int i = 0; i < 6; i++) begin
                    if (rng.chance(50)) void'(push(p, i == 0 ? 24 : 0, first, path_hop(p, int'(rng.below(2)), 1), 1'b0));
                    else void'(push(p, i == 0 ? 24 : 0, second, path_hop(p, 3, int'(rng.below(2))), 1'b0));
                end
            end

            drain(300);
            final_checks();
        endtask

        // Probe flows return after ages around the epoch steps while one background flow
        // fills the other cycles. The background is kept once per window, so probes are
        // placed at least record_spacing() cycles from its refreshes, to avoid losing either
        // to a full FIFO.
        flow_t  background [4];
        int     background_written [4];
        int     ageing_cycle [4];

        function void background_until(int p, int target);
            while (ageing_cycle[p] < target) begin
                if (ageing_cycle[p] - background_written[p] >= window_setting[p]) background_written[p] = ageing_cycle[p];
                void'(push(p, 0, background[p], path_hop(p, 7, 1), 1'b0));
                ageing_cycle[p]++;
            end
        endfunction

        function void place_probe(int p, int earliest, flow_t flow, int path, bit must_report);
            int target;
            int since;
            target = earliest > ageing_cycle[p] + record_spacing() ? earliest : ageing_cycle[p] + record_spacing();
            forever begin
                since = (target - background_written[p]) % window_setting[p];
                if (since >= record_spacing() && since <= window_setting[p] - record_spacing()) break;
                target++;
            end
            background_until(p, target);
            void'(push(p, 0, flow, path_hop(p, path, 1), must_report));
            ageing_cycle[p]++;
        endfunction

        task run_ageing();
            int returns [14];
            int first;
            flow_t probe;

            default_settings();
            for (int i = 0; i < 4; i++) begin
                shift_setting[i] = 0;
                window_setting[i] = 40 + 7 * i;
            end
            start_up();
            returns = '{130, 200, 150, 64, 70, 80, 90, 96, 100, 110, 60, 255, 129, 190};

            for (int p = 0; p < 4; p++) begin
                background[p] = plain_flow();
                background_written[p] = -1000;
                ageing_cycle[p] = 0;
                background_until(p, 1);
                foreach (returns[r]) begin
                    probe = plain_flow();
                    first = ageing_cycle[p] + 1;
                    place_probe(p, first, probe, 9, 1'b1);
                    first = ageing_cycle[p] - 1;
                    if (r % 3 == 2) begin
                        // the pipe idles until the probe returns, and the background resumes later
                        void'(push(p, returns[r] + p - 1, probe, path_hop(p, r % 2 == 0 ? 9 : other_path(9), 1), 1'b0));
                        ageing_cycle[p] += returns[r] + p;
                        void'(push(p, record_spacing() - 1, background[p], path_hop(p, 7, 1), 1'b0));
                        ageing_cycle[p] += record_spacing();
                        background_written[p] = ageing_cycle[p] - 1;
                    end else begin
                        place_probe(p, first + returns[r] + p, probe, r % 2 == 0 ? 9 : other_path(9), 1'b0);
                    end
                end

                // an expired way written again and read by the next candidates, at
                // distances of one to six cycles
                for (int distance = 1 + p % 2; distance <= 6; distance += 2) begin
                    probe = plain_flow();
                    place_probe(p, ageing_cycle[p] + 1, probe, 9, 1'b1);
                    place_probe(p, ageing_cycle[p] + 140, probe, 9, 1'b1);
                    background_until(p, ageing_cycle[p] + distance - 1);
                    void'(push(p, 0, probe, path_hop(p, 9, 1), 1'b0));
                    ageing_cycle[p]++;
                end
                background_until(p, ageing_cycle[p] + 20);
            end
            for (int p = 0; p < 4; p++) begin
                set_integrity(p, 8 * 5 + (p + 9) % 8, 17, 1'b0);
                set_integrity(p, 8 * 11 + (p + 15) % 8, 19, 1'b1);
                set_integrity(p, 8 * 2 + (p + 6) % 8, 21, 1'b0);
                set_integrity(p, 8 * 14 + (p + 18) % 8, 25, 1'b1);
            end
            reset_pipes();

            // The words of those sets stay in the macros through the reset, and must
            // not be matched: each flow comes back as new.
            for (int p = 0; p < 4; p++) begin
                foreach (kept_flows[p][i]) void'(push(p, record_spacing() - 1, kept_flows[p][i], path_hop(p, kept_paths[p][i], kept_buckets[p][i]), 1'b1));
            end
            for (int p = 0; p < 4; p++) begin
                for (int way = 0; way < 4; way++) stale_victim(p, 8 * (7 + 2 * way) + (p + 1) % 8, way);
            end
            reset_pipes();
            for (int p = 0; p < 4; p++) table_sweep(p);

            drain(300);
            final_checks();
        endtask

        // every pipe reset once it is idle, its counters checked first
        task reset_pipes();
            wait_schedules();
            cclk_cycles(100);
            for (int p = 0; p < 4; p++) check_pipe_counters(p);
            for (int p = 0; p < 4; p++) pipe_reset_request[p] = 1'b1;
            cclk_cycles(40);
            for (int p = 0; p < 4; p++) pipe_release_request[p] = 1'b1;
            for (int p = 0; p < 4; p++) begin
                while (release_edges[p] < 3) @(posedge bus.pclk[p]);
            end
            cclk_cycles(40);
        endtask

        // every pipe reset and reloaded with the default filter settings
        task restart_pipes();
            wait_schedules();
            for (int p = 0; p < 4; p++) begin
                pipes[p].overflow_allowed = 1'b0;
                pipe_reset_request[p] = 1'b1;
            end
            cclk_cycles(8);
            for (int p = 0; p < 4; p++) begin
                write_register(filter_address(p), {20'd0, 4'd1, 2'd0, 6'd63});
                write_register(threshold_address(p, 0), 32'd100);
                write_register(threshold_address(p, 1), 32'd1000);
                write_register(threshold_address(p, 2), 32'd10000);
            end
            release_pipes();
            if (discards_tracked) begin
                for (int p = 0; p < 4; p++) check_discards(p, discards_seen[p], 1'b1);
            end
        endtask

        // timed pushes on one pipe, from a list of capture cycles
        function void push_timed(int p, int times [$], flow_t flows [$], int paths [$], int buckets [$], bit reports [$]);
            int order [$];
            int last;
            order.delete();
            foreach (times[i]) order.push_back(i);
            order.sort() with (times[item]);
            last = -record_spacing();
            foreach (order[n]) begin
                if (times[order[n]] == last) report_error($sformatf("pipe %0d: two timed candidates at cycle %0d", p, last));
                void'(push(p, times[order[n]] - last - 1, flows[order[n]], path_hop(p, paths[order[n]], buckets[order[n]]), reports[order[n]]));
                last = times[order[n]];
            end
        endfunction

        // Every way of every set is written in turn, in slots of 24 cycles, which keeps
        // the four pipes under the egress rate. Each flow is repeated 36 ticks after its
        // write, past one or two epoch advances, and is dropped. It returns 146 ticks
        // after the write, expired with a 7-bit age of 18, two cycles behind the next
        // write, so it is kept and counted as an overflow drop. The pipe is reset first,
        // so that the writes fill each set's ways in order.
        task table_sweep(int p);
            flow_t by_set [128][$];
            flow_t flows [512];
            flow_t flow;
            int filled;
            int set;
            int times [$];
            flow_t timed [$];
            int paths [$];
            int buckets [$];
            bit reports [$];
            filled = 0;
            while (filled < 512) begin
                flow = plain_flow();
                set = int'(flow_crc(flow) & 32'h7F);
                if (by_set[set].size() < 4) begin
                    by_set[set].push_back(flow);
                    filled++;
                end
            end
            for (int n = 0; n < 512; n++) flows[n] = by_set[n % 128][n / 128];
            for (int n = 0; n < 518; n++) begin
                if (n < 512) begin
                    times.push_back(24 * n);
                    timed.push_back(flows[n]);
                    reports.push_back(1'b1);
                end
                if (n >= 1 && n <= 512) begin
                    times.push_back(24 * n + 12);
                    timed.push_back(flows[n - 1]);
                    reports.push_back(1'b0);
                end
                if (n >= 6) begin
                    times.push_back(24 * n + 2);
                    timed.push_back(flows[n - 6]);
                    reports.push_back(1'b0);
                end
            end
            foreach (times[i]) begin
                paths.push_back(9);
                buckets.push_back(1);
            end
            push_timed(p, times, timed, paths, buckets, reports);
        endtask

        // Four flows fill one set and are written again in turn, so that every write
        // masks out the other way of its macro. Each is then probed one tick before
        // and at the end of its window, which an age off by any stamp bit would move.
        // The rewrites are an odd number of ticks apart, so that low stamp bits differ.
        // A full set in which the ways below the given one were written again 48 ticks
        // or less before a new flow, and the rest 176 or more before it. The new flow
        // takes the first expired way, and probes of the four flows show which it was.
        function void stale_victim(int p, int set, int first_expired);
            flow_t fill [4];
            for (int w = 0; w < 4; w++) begin
                fill[w] = flow_in_set(set);
                void'(push(p, record_spacing() - 1, fill[w], path_hop(p, 40 + w, 1), 1'b1));
            end
            for (int w = 0; w < first_expired; w++) begin
                void'(push(p, w == 0 ? 176 - record_spacing() * first_expired : record_spacing() - 1, fill[w], path_hop(p, other_path(40 + w), 1), 1'b1));
            end
            void'(push(p, first_expired == 0 ? 176 : record_spacing() - 1, flow_in_set(set), path_hop(p, 45, 1), 1'b1));
            for (int w = 0; w < 4; w++) begin
                void'(push(p, record_spacing() - 1, fill[w], path_hop(p, w < first_expired ? other_path(40 + w) : 40 + w, 1), 1'b0));
            end
        endfunction

        flow_t  kept_flows [4][$];
        int     kept_paths [4][$];
        int     kept_buckets [4][$];

        task set_integrity(int p, int set, int spacing, bit backwards);
            int times [$];
            flow_t flows [$];
            int paths [$];
            int buckets [$];
            bit reports [$];
            flow_t flow [4];
            int written;
            for (int w = 0; w < 4; w++) begin
                flow[w] = flow_in_set(set);
                times.push_back(record_spacing() * w);
                flows.push_back(flow[w]);
                paths.push_back(20 + w);
                buckets.push_back((w + set) % 4);
                reports.push_back(1'b1);
            end
            for (int n = 0; n < 4; n++) begin
                int w;
                w = backwards ? 3 - n : n;
                written = 4 * record_spacing() + spacing * n;
                times.push_back(written);
                flows.push_back(flow[w]);
                paths.push_back(30 + w);
                buckets.push_back((w + set) % 4);
                reports.push_back(1'b0);
                times.push_back(written + window_setting[p] - 1);
                flows.push_back(flow[w]);
                paths.push_back(30 + w);
                buckets.push_back((w + set) % 4);
                reports.push_back(1'b0);
                times.push_back(written + window_setting[p]);
                flows.push_back(flow[w]);
                paths.push_back(30 + w);
                buckets.push_back((w + set) % 4);
                reports.push_back(1'b0);
            end
            push_timed(p, times, flows, paths, buckets, reports);
            for (int w = 0; w < 4; w++) begin
                kept_flows[p].push_back(flow[w]);
                kept_paths[p].push_back(30 + w);
                kept_buckets[p].push_back((w + set) % 4);
            end
        endtask

        function void cdc_clocks();
            real scales [4];
            scales = '{0.62, 1.0, 1.73, 3.1};
            for (int p = 0; p < 4; p++) begin
                set_clock(p, scales[p]);
                bus.clock_start_ps[p] = 37 * p + 111;
            end
        endfunction

        task run_cdc_ratio();
            default_settings();
            start_up();
            // part of the slot round trip is counted in cclk cycles, so at other clock
            // rates only the builder's three cycles bound the record spacing
            for (int p = 0; p < 4; p++) begin
                pipes[p].overflow_allowed = 1'b1;
                pipes[p].gap_min = 3;
                sparse_stream(p, p == 3 ? 80 : 160, p == 0 ? 5 : 3);
            end
            ready_percent = 60;
            cclk_cycles(900);

            // slower core clock against the same pipes
            set_clock(4, 1.9);
            for (int p = 0; p < 4; p++) sparse_stream(p, 60, 4);
            cclk_cycles(600);
            set_clock(4, 1.0);
            drain(300);
            final_checks();

            // pipe clocks just faster, then just slower, than cclk under full load
            skew_phase("pclk_fast", 0.94);
            skew_phase("pclk_slow", 1.06);
            for (int p = 0; p < 4; p++) set_clock(p, 1.0);
            cclk_cycles(20);
            final_checks();
        endtask

        task run_axi_regs();
            axi_request write;
            axi_request read;
            bit [31:0] value;
            bit [31:0] pattern;
            bit [11:0] address;
            bit [11:0] writable [$];
            bit [31:0] masks [$];
            bit [11:0] read_only [$];
            bit [11:0] unmapped [$];
            bit [3:0] strobe;
            bit [31:0] strobe_mask;
            bit [31:0] old_value;
            int same_edge;
            axi_request second;

            default_settings();
            cclk_cycles(6);
            core_release_request = 1'b1;
            cclk_cycles(4);
            axi_release_request = 1'b1;
            cclk_cycles(12);
            phase_check = 1'b1;

            // every register out of reset, pipes still held
            writable.push_back(CTRL); masks.push_back(32'h1);
            writable.push_back(IPID_START); masks.push_back(32'hFFFF);
            writable.push_back(SEQ_START); masks.push_back(32'hFFFF_FFFF);
            for (int p = 0; p < 4; p++) begin
                writable.push_back(filter_address(p)); masks.push_back(32'h0F3F);
                for (int t = 0; t < 3; t++) begin writable.push_back(threshold_address(p, t)); masks.push_back(32'hFF_FFFF); end
                for (int which = 0; which < 4; which++) read_only.push_back(counter_address(p, which));
                writable.push_back(rate_address(p)); masks.push_back(32'hFFFF);
                writable.push_back(depth_address(p)); masks.push_back(32'hFFFF);
                read_only.push_back(reports_address(p));
                read_only.push_back(discards_address(p));
            end
            for (int w = 0; w < 16; w++) begin writable.push_back(template_address(w)); masks.push_back(32'hFFFF_FFFF); end
            read_only.push_back(STATUS);
            unmapped = {12'h010, 12'h014, 12'h0FC, 12'h180, 12'h1FC, 12'h240, 12'h2FC, 12'h340, 12'h400, 12'h800, 12'hFFC};

            foreach (writable[i]) begin
                read_register(writable[i], value);
                if (value != 0) report_error($sformatf("register %03x reads %08x after reset", writable[i], value));
            end
            foreach (writable[i]) begin
                pattern = 32'(rng.next());
                write_register(writable[i], pattern);
                read_register(writable[i], value);
                if (value != (pattern & masks[i])) report_error($sformatf("register %03x: wrote %08x, read %08x", writable[i], pattern, value));
                strobe = 4'(rng.range(1, 14));
                strobe_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
                old_value = value;
                pattern = ~pattern;
                write = issue_write(writable[i], pattern, strobe);
                wait_request(write);
                if (write.response != OKAY) report_error($sformatf("strobed write of %03x answered %0d", writable[i], write.response));
                read_register(writable[i], value);
                if (value != (((old_value & ~strobe_mask) | (pattern & strobe_mask)) & masks[i])) begin
                    report_error($sformatf("register %03x: strobe %b over %08x with %08x read %08x", writable[i], strobe, old_value, pattern, value));
                end
                // a read accepted with a write returns the new value; the read is
                // offered zero to two aclk cycles after the write to meet it
                for (int offset = 0; offset < 3; offset++) begin
                    old_value = value;
                    pattern = 32'(rng.next());
                    write = issue_write(writable[i], pattern, 4'hF);
                    aclk_cycles(offset);
                    read = issue_read(writable[i]);
                    wait_request(write);
                    wait_request(read);
                    value = pattern & masks[i];
                    if (read.accepted_edge == write.accepted_edge) begin
                        same_edge++;
                        if (read.read_data != value) begin
                            report_error($sformatf("register %03x: read with a write at one edge gave %08x, expected %08x", writable[i], read.read_data, value));
                        end
                    end else if (read.accepted_edge < write.accepted_edge) begin
                        if (read.read_data != old_value) report_error($sformatf("register %03x: read before a write gave %08x, expected %08x", writable[i], read.read_data, old_value));
                    end else if (read.read_data != value) begin
                        report_error($sformatf("register %03x: read after a write gave %08x, expected %08x", writable[i], read.read_data, value));
                    end
                end
            end
            if (same_edge == 0) report_error("no read was accepted at the edge of a write");

            // no strobe changes nothing; address bits 1:0 are ignored
            read_register(template_address(2), old_value);
            write = issue_write(template_address(2), ~old_value, 4'h0);
            wait_request(write);
            if (write.response != OKAY) report_error($sformatf("write with no strobe answered %0d", write.response));
            read_register(template_address(2), value);
            if (value != old_value) report_error($sformatf("write with no strobe changed %08x to %08x", old_value, value));
            for (int low = 1; low < 4; low++) begin
                write_register(template_address(7) + 12'(low), 32'h5A00_0000 + 32'(low));
                read_register(template_address(7) + 12'(3 - low), value);
                if (value != 32'h5A00_0000 + 32'(low)) report_error($sformatf("address bits 1:0 not ignored: read %08x", value));
            end

            foreach (read_only[i]) begin
                read_register(read_only[i], old_value);
                write = issue_write(read_only[i], 32'hFFFF_FFFF, 4'hF);
                wait_request(write);
                if (write.response != SLVERR) report_error($sformatf("write of read-only %03x answered %0d", read_only[i], write.response));
                read_register(read_only[i], value);
                if (value != old_value) report_error($sformatf("write of read-only %03x changed it from %08x to %08x", read_only[i], old_value, value));
            end
            foreach (unmapped[i]) begin
                read = issue_read(unmapped[i]);
                wait_request(read);
                if (read.response != SLVERR || read.read_data != 0) begin
                    report_error($sformatf("read of unmapped %03x gave %08x answered %0d", unmapped[i], read.read_data, read.response));
                end
                write = issue_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
                wait_request(write);
                if (write.response != SLVERR) report_error($sformatf("write of unmapped %03x answered %0d", unmapped[i], write.response));
            end

            // the pipes are in reset: status reads return zero at once
            read_register(STATUS, value);
            if (value[3:0] != 4'hF) report_error($sformatf("STATUS %02x with every pipe in reset", value[4:0]));
            for (int p = 0; p < 4; p++) begin
                read = issue_read(counter_address(p, CANDIDATES));
                wait_request(read);
                if (read.read_data != 0 || read.response != OKAY) report_error($sformatf("pipe %0d in reset: counter read %08x answered %0d", p, read.read_data, read.response));
            end

            // a second write waits while the response of the first is held
            overlap_writes = 1'b1;
            bready_enable = 1'b0;
            write = issue_write(template_address(9), 32'h1111_1111, 4'hF);
            second = issue_write(template_address(10), 32'h2222_2222, 4'hF);
            aclk_cycles(12);
            if (write.accepted_edge < 0 || second.accepted_edge >= 0) begin
                report_error($sformatf("with a response held, writes accepted at aclk edges %0d and %0d", write.accepted_edge, second.accepted_edge));
            end
            bready_enable = 1'b1;
            wait_request(second);
            overlap_writes = 1'b0;
            read_register(template_address(9), value);
            if (value != 32'h1111_1111) report_error($sformatf("first of two overlapped writes read back %08x", value));
            read_register(template_address(10), value);
            if (value != 32'h2222_2222) report_error($sformatf("second of two overlapped writes read back %08x", value));

            // settings written under traffic, one pipe at a time
            set_enable(1'b0);
            enable_setting = 1'b0;
            for (int p = 0; p < 4; p++) begin
                shift_setting[p] = 5;
                window_setting[p] = 63;
                threshold_setting[p] = '{24'd100, 24'd1000, 24'd10000};
                rate_setting[p] = 16'h4000;
                depth_setting[p] = 16'h2000;
            end
            write_settings();
            set_enable(1'b1);
            release_pipes();
            for (int p = 0; p < 4; p++) check_settings_under_traffic(p);

            // counter reads and template writes under traffic
            for (int p = 0; p < 4; p++) steady_stream(p, 700, 6, 40, 0, 20);
            for (int p = 0; p < 4; p++) pipes[p].overflow_allowed = 1'b1;
            for (int i = 0; i < 24; i++) begin
                read_counter_live(i % 4, (i / 4) % 4);
                cclk_cycles(int'(rng.below(20)));
                if (i % 6 == 5) begin
                    write_register(template_address(4 + 2 * (i / 6)), 32'(rng.next()));
                    cclk_cycles(TEMPLATE_SETTLE + 8);
                end
            end
            drain(300);
            final_checks();

            // template words written next to the grant edge
            restart_pipes();
            check_template_race();
        endtask

        task wait_pipe(int p, int cycles);
            while (schedule[p].size() > 0 || driven[p] != null) @(posedge bus.pclk[p]);
            pclk_cycles(p, cycles);
        endtask

        // Every candidate captured from the third pclk edge after cfg_valid rises uses
        // the new setting, which is within four aclk cycles and three pclk cycles of the
        // write's handshake. The task returns one pclk cycle before that edge, so that a
        // candidate pushed then is captured on it.
        task settings_write(int p, bit [11:0] address, bit [31:0] data, output axi_request write);
            realtime bound;
            write = issue_write(address, data, 4'hF);
            wait_request(write);
            if (write.response != OKAY) report_error($sformatf("write of %03x answered %0d", address, write.response));
            note_write(write);
            bound = write.accepted_at + 8.0 * clock_period_ns[4] + 3.0 * clock_period_ns[p];
            while ($realtime + clock_period_ns[p] < bound) @(posedge bus.pclk[p]);
        endtask

        function longint pipe_tick(int p);
            pipe_life life;
            life = pipes[p].current();
            return life.ticks[life.ticks.size() - 1];
        endfunction

        // Probes before the handshake see the old setting and probes after the bound the
        // new one, each chosen so that the two give different outcomes. The pipe is set
        // to a window of 63 and a tick of 32 cycles.
        task check_settings_under_traffic(int p);
            flow_t flow;
            axi_request write;
            longint stamp;
            longint first_edge;
            longint last_edge;

            // LAT_T1 from 1000 to 50000 ns moves a latency of 2000 ns from bucket 2 to 1
            flow = plain_flow();
            void'(push(p, 0, flow, hop_with_latency(p, 2, 40'd2000), 1'b1));
            wait_pipe(p, 40);
            void'(push(p, 0, flow, hop_with_latency(p, 2, 40'd2000), 1'b0));
            wait_pipe(p, 8);
            settings_write(p, threshold_address(p, 1), 32'd50000, write);
            void'(push(p, 0, flow, hop_with_latency(p, 2, 40'd2000), 1'b1));
            wait_pipe(p, record_spacing());

            // a window of 2 ticks keeps a repeat that 63 dropped
            flow = plain_flow();
            void'(push(p, 0, flow, path_hop(p, 1, 1), 1'b1));
            wait_pipe(p, 120);
            void'(push(p, 0, flow, path_hop(p, 1, 1), 1'b0));
            wait_pipe(p, 8);
            settings_write(p, filter_address(p), 32'h0000_0502, write);
            void'(push(p, 0, flow, path_hop(p, 1, 1), 1'b1));
            wait_pipe(p, record_spacing());

            // A tick of 64 cycles and a window of 4 ticks, with ages counted partly in the
            // old ticks. The write is placed where neither tick length has a tick, so the
            // edge at which the partition takes the new shift changes no count.
            flow = plain_flow();
            while (pipes[p].current().edges() % 64 != 0) @(posedge bus.pclk[p]);
            void'(push(p, 0, flow, path_hop(p, 3, 1), 1'b1));
            wait_pipe(p, 4);
            stamp = pipes[p].current().captured[pipes[p].current().captured.size() - 1].stamp;
            while (pipes[p].current().edges() % 64 != 34) @(posedge bus.pclk[p]);
            first_edge = pipes[p].current().edges();
            settings_write(p, filter_address(p), 32'h0000_0604, write);
            pclk_cycles(p, 2);
            last_edge = pipes[p].current().edges();
            if (last_edge / 64 != first_edge / 64 || last_edge % 64 > 62) begin
                report_error($sformatf("pipe %0d: tick shift write spread over edges %0d to %0d", p, first_edge, last_edge));
            end
            while (pipe_tick(p) < stamp + 3) @(posedge bus.pclk[p]);
            pclk_cycles(p, 20);
            void'(push(p, 0, flow, path_hop(p, 3, 1), 1'b0));
            while (pipe_tick(p) < stamp + 4) @(posedge bus.pclk[p]);
            pclk_cycles(p, 20);
            void'(push(p, 0, flow, path_hop(p, 3, 1), 1'b1));
            wait_pipe(p, record_spacing());

            // LAT_T0 from 100 to 5000 ns: a new flow captured during the reload is in
            // the old or the new bucket, and one after it in the new
            for (int t = 0; t < 3; t++) threshold_alternative[p][t] = threshold_setting[p][t];
            threshold_alternative[p][0] = 24'd5000;
            alternative_until[p] = 1.0e12;
            write = issue_write(threshold_address(p, 0), 32'd5000, 4'hF);
            while (write.accepted_edge < 0) @(posedge bus.cclk);
            flow = plain_flow();
            void'(push(p, 0, flow, hop_with_latency(p, 4, 40'd500), 1'b1));
            wait_request(write);
            threshold_alternative[p] = threshold_setting[p];
            note_write(write);
            alternative_until[p] = write.accepted_at + 8.0 * clock_period_ns[4] + 3.0 * clock_period_ns[p];
            wait_pipe(p, record_spacing());
            while ($realtime < alternative_until[p]) @(posedge bus.pclk[p]);
            flow = plain_flow();
            void'(push(p, 0, flow, hop_with_latency(p, 4, 40'd500), 1'b1));
            wait_pipe(p, record_spacing());
        endtask

        function hop_t hop_with_latency(int p, int path, bit [39:0] latency);
            hop_t hop;
            hop = path_hop(p, path, 1);
            hop.latency = latency;
            return hop;
        endfunction

        // A write with no strobe still restarts the reload of the pipe's settings. A pipe
        // released while cfg_valid is low keeps its reset settings (thresholds 0, so
        // every latency is in bucket 3) until the qualifier is back.
        task check_reload_without_strobe(int p);
            axi_request write;
            flow_t flow;
            realtime handshake;
            bit [23:0] thresholds [3];
            int window;
            candidate c;

            capture_hold[p] = 1'b1;
            pipe_reset_request[p] = 1'b1;
            pclk_cycles(p, 30);
            write = issue_write(filter_address(p), 32'hFFFF_FFFF, 4'h0);
            while (write.accepted_edge < 0) @(posedge bus.cclk);
            handshake = write.accepted_at;
            pclk_cycles(p, 2);

            thresholds = threshold_setting[p];
            window = window_setting[p];
            threshold_setting[p] = '{24'd0, 24'd0, 24'd0};
            window_setting[p] = 0;
            flow = plain_flow();
            void'(push(p, 2 + crossing_slack, flow, hop_with_latency(p, 5, 40'd10), 1'b1));
            pipe_release_request[p] = 1'b1;
            while (schedule[p].size() > 0 || driven[p] != null) @(posedge bus.pclk[p]);
            @(posedge bus.pclk[p]);
            threshold_setting[p] = thresholds;
            window_setting[p] = window;
            wait_request(write);
            if (write.response != OKAY) report_error($sformatf("write with no strobe to FILTER %0d answered %0d", p, write.response));

            if (pipes[p].current().captured.size() == 0) begin
                report_error($sformatf("pipe %0d: the reload probe was not captured", p));
                return;
            end
            c = pipes[p].current().captured[0];
            if (c.captured_at < handshake + 3.0 * clock_period_ns[p] || c.captured_at > handshake + (6.0 + crossing_slack) * clock_period_ns[p]) begin
                report_error($sformatf("pipe %0d: the reload probe was captured %0.2f ns after the write, outside its window",
                                       p, c.captured_at - handshake));
            end

            // from the fourth aclk cycle and third pclk cycle on, the settings are back
            flow = plain_flow();
            void'(push(p, 20, flow, hop_with_latency(p, 6, 40'd10), 1'b1));
            wait_schedules();
            check_discards(p, discards_seen[p], 1'b1);
        endtask

        // each pipe reset alone, in traffic and after it
        int unsigned discards_seen [4];
        bit          discards_tracked;

        task check_discards(int p, int unsigned previous, bit idle);
            bit [31:0] value;
            read_register(discards_address(p), value);
            if (value < previous || value > previous + 1 || (idle && value != previous)) begin
                report_error($sformatf("queue %0d DISCARDS went from %0d to %0d over a pipe reset%s", p, previous, value,
                                       idle ? " with no record in transfer" : ""));
            end
            discards_seen[p] = value;
        endtask

        // A pipe reset at every offset from a record's capture, so that some land while
        // the record crosses to its queue. At least one must be seen as discarded. With
        // settling synchronizers the window moves from one reset to the next, so the
        // sweep is repeated up to twice while no reset has cut a record.
        task cut_records(int p);
            int unsigned first;
            int resets;
            first = discards_seen[p];
            resets = 0;
            for (int pass = 0; pass <= 2 * crossing_slack && (pass == 0 || discards_seen[p] == first); pass++) begin
                for (int offset = 8; offset <= 28; offset++) begin
                    void'(push(p, 0, plain_flow(), path_hop(p, offset, 1), 1'b0));
                    while (schedule[p].size() > 0 || driven[p] != null) @(posedge bus.pclk[p]);
                    pclk_cycles(p, offset);
                    pipe_reset_request[p] = 1'b1;
                    pclk_cycles(p, 20);
                    pipe_release_request[p] = 1'b1;
                    pclk_cycles(p, 30);
                    check_discards(p, discards_seen[p], 1'b0);
                    resets++;
                end
            end
            $display("pipe %0d: %0d of %0d resets cut a record", p, discards_seen[p] - first, resets);
            if (discards_seen[p] == first) report_error($sformatf("pipe %0d: no reset cut a record on its way to the queue", p));
        endtask

        task run_reset_pipe();
            int victim;
            bit [31:0] value;
            axi_request read;
            flow_t probe [3];
            flow_t repeat_flow;
            bit idle;

            default_settings();
            for (int p = 0; p < 4; p++) shift_setting[p] = 0;
            start_up();
            discards_tracked = 1'b1;
            for (int p = 0; p < 4; p++) sparse_stream(p, 60, record_spacing() - 1);
            cclk_cycles(300);

            for (int p = 0; p < 4; p++) begin
                // A pipe reset with no record in transfer discards nothing. The four
                // streams together outrun egress, so the pipe's last records can still
                // wait in its queue and are awaited before the counters are judged.
                capture_hold[p] = 1'b1;
                pclk_cycles(p, 40);
                for (int waited = 0; waited < 400 && pipes[p].current().pending.size() > 0; waited += 8) cclk_cycles(8);
                check_pipe_counters(p);

                // A read that waits for the status handshake when the pipe reset comes
                // completes with zero, or with the idle count if the snapshot came first.
                read = issue_read(counter_address(p, CANDIDATES));
                while (read.accepted_edge < 0) @(posedge bus.cclk);
                pipe_reset_request[p] = 1'b1;
                wait_request(read);
                if (read.response != OKAY || (read.read_data != 0 && read.read_data != pipes[p].current().candidates)) begin
                    report_error($sformatf("pipe %0d: a counter read across its reset gave %08x, answered %0d", p, read.read_data, read.response));
                end
                pclk_cycles(p, 4);
                read_register(STATUS, value);
                if (!value[p]) report_error($sformatf("STATUS %02x with pipe %0d in reset", value[4:0], p));
                read = issue_read(counter_address(p, RECORDS));
                wait_request(read);
                if (read.read_data != 0 || read.response != OKAY) report_error($sformatf("pipe %0d in reset: RECORDS read %08x", p, read.read_data));
                if (read.completed_at - read.accepted_at > 8.0 * clock_period_ns[4]) begin
                    report_error($sformatf("pipe %0d in reset: a counter read took %0.1f ns", p, read.completed_at - read.accepted_at));
                end
                pclk_cycles(p, 30);

                // release with candidates next to the first edge that captures
                @(posedge bus.pclk[p]);
                for (int i = 0; i < 3; i++) probe[i] = plain_flow();
                repeat_flow = plain_flow();
                begin
                    stimulus keep [$];
                    keep = schedule[p];
                    schedule[p].delete();
                    // even pipes offer a candidate on edge 3 alone, odd pipes on edges 1 and 2
                    if (p % 2 == 0) begin
                        void'(push(p, 2, probe[2], path_hop(p, 3, 1), 1'b0));
                    end else begin
                        void'(push(p, 0, probe[0], path_hop(p, 1, 1), 1'b0));
                        void'(push(p, 0, probe[1], path_hop(p, 2, 1), 1'b0));
                    end
                    void'(push(p, 30, repeat_flow, path_hop(p, 4, 2), 1'b1));
                    void'(push(p, 5, repeat_flow, path_hop(p, 4, 2), 1'b0));
                    foreach (keep[i]) schedule[p].push_back(keep[i]);
                end
                pipe_release_request[p] = 1'b1;
                aclk_cycles(2);
                read_counter_live(p, CANDIDATES);
                check_discards(p, discards_seen[p], 1'b1);
                cclk_cycles(200);
            end
            wait_schedules();
            for (int p = 0; p < 4; p++) check_reload_without_strobe(p);
            fork
                cut_records(0);
                cut_records(1);
                cut_records(2);
                cut_records(3);
            join

            // dense traffic, with resets at random points of the record transfers
            for (int p = 0; p < 4; p++) begin
                pipes[p].overflow_allowed = 1'b1;
                steady_stream(p, 3600, 4, 6, 0, 20);
            end
            for (int i = 0; i < 28; i++) begin
                cclk_cycles(rng.range(40, 100));
                victim = i % 4;
                idle = pclk_count[victim] - last_capture_cycle[victim] > 40;
                pipe_reset_request[victim] = 1'b1;
                pclk_cycles(victim, rng.range(20, 32));
                pipe_release_request[victim] = 1'b1;
                check_discards(victim, discards_seen[victim], idle);
            end
            drain(300);
            final_checks();

            // resets placed against a single record
            restart_pipes();
            check_reset_fates();
        endtask

        // core reset alone in mid-traffic and across AXI accesses
        task run_reset_core();
            bit [31:0] value;
            axi_request early;
            axi_request write;

            default_settings();
            start_up();
            // Traffic stays sparse, so no FIFO fills outside the resets and the model can
            // tell records lost in a reset from overflow drops.
            for (int p = 0; p < 4; p++) sparse_stream(p, 80, record_spacing() - 1);
            cclk_cycles(350);

            early = issue_read(template_address(3));
            core_reset_request = 1'b1;
            wait_request(early);
            if (early.aborted || early.response != OKAY || early.read_data != {template_bytes[12], template_bytes[13], template_bytes[14], template_bytes[15]}) begin
                report_error($sformatf("template read across the core reset gave %08x", early.read_data));
            end
            cclk_cycles(6);
            read_register(STATUS, value);
            if (!value[4]) report_error($sformatf("STATUS %02x with the core in reset", value[4:0]));
            write_register(template_address(5), 32'hC0DE_0005);
            read_register(template_address(5), value);
            if (value != 32'hC0DE_0005) report_error($sformatf("template write in a core reset read back %08x", value));
            read_register(reports_address(0), value);
            if (value != 0) report_error($sformatf("REPORTS %0d in a core reset", value));
            read_register(discards_address(1), value);
            if (value != 0) report_error($sformatf("DISCARDS %0d in a core reset", value));
            cclk_cycles(20);
            write = issue_write(template_address(6), 32'hC0DE_0006, 4'hF);
            core_release_request = 1'b1;
            wait_request(write);
            if (write.aborted || write.response != OKAY) report_error("write across the core release failed");
            note_write(write);
            cclk_cycles(400);

            // a second reset with egress held off, which cuts a report
            ready_percent = 0;
            cclk_cycles(100);
            core_reset_request = 1'b1;
            cclk_cycles(30);
            core_release_request = 1'b1;
            ready_percent = 70;
            drain(400);
            final_checks();
        endtask

        // A short core reset near the end of a long pipe reset. Each write side
        // clears its count when it sees the core's flag, while the read side may
        // already be out of reset, so the clear can reach the read side with the
        // fall of the pipe's reset flag or a cycle after it. The core is held for
        // one to three cycles and the pipes released from two cycles before to
        // three after the core. The records that follow must all pass.
        task run_reset_overlap();
            int hold;
            int pipe_release;

            default_settings();
            start_up();
            for (int round = 0; round < 18; round++) begin
                hold = 1 + round % 3;
                pipe_release = hold + round / 3 - 2;
                if (pipe_release < 0) pipe_release = 0;
                for (int p = 0; p < 4; p++) begin
                    for (int i = 0; i <= (round + p) % 3; i++) void'(push(p, record_spacing() - 1, plain_flow(), path_hop(p, i, 1), 1'b1));
                end
                drain(200);
                for (int p = 0; p < 4; p++) check_pipe_counters(p);
                for (int p = 0; p < 4; p++) pipe_reset_request[p] = 1'b1;
                cclk_cycles(20);
                for (int t = 0; t <= hold || t <= pipe_release; t++) begin
                    if (t == 0) core_reset_request = 1'b1;
                    if (t == hold) core_release_request = 1'b1;
                    if (t == pipe_release) begin
                        for (int p = 0; p < 4; p++) pipe_release_request[p] = 1'b1;
                    end
                    cclk_cycles(1);
                end
                for (int p = 0; p < 4; p++) begin
                    while (release_edges[p] < 3) @(posedge bus.pclk[p]);
                end
                cclk_cycles(40);
                for (int p = 0; p < 4; p++) begin
                    for (int i = 0; i < 4; i++) void'(push(p, record_spacing() - 1, plain_flow(), path_hop(p, 8 + i, 1), 1'b1));
                end
                drain(200);
            end
            final_checks();
        endtask

        // AXI reset alone, in mid-traffic and then with quiet pipes
        task run_reset_axi();
            bit [31:0] value;
            axi_request read;
            axi_request write;
            longint release_edge;
            flow_t flow;

            default_settings();
            for (int p = 0; p < 4; p++) begin
                window_setting[p] = 0;
                shift_setting[p] = 0;
                for (int t = 0; t < 3; t++) threshold_setting[p][t] = 24'd0;
            end
            start_up();
            for (int p = 0; p < 4; p++) sparse_stream(p, 60, 16);
            cclk_cycles(300);

            // overflow drops are allowed in this run, since a queue whose report is
            // stalled may hold off its record writes
            for (int p = 0; p < 4; p++) pipes[p].overflow_allowed = 1'b1;

            // a write response held waiting when the reset comes
            ready_percent = 0;
            cclk_cycles(60);
            bready_enable = 1'b0;
            write = issue_write(template_address(0), {template_bytes[0], template_bytes[1], template_bytes[2], template_bytes[3]}, 4'hF);
            aclk_cycles(6);
            axi_reset_request = 1'b1;
            #(clock_period_ns[4] * 0.5 + 0.01);
            if (bus.s_axil_awready || bus.s_axil_wready || bus.s_axil_bvalid || bus.s_axil_arready || bus.s_axil_rvalid) begin
                report_error("AXI ready or valid still high just after the reset was asserted");
            end
            bready_enable = 1'b1;
            aclk_cycles(20);

            // accesses presented for the first edge after release
            read = issue_read(CTRL);
            write = issue_write(IPID_START, 32'h0000_0000, 4'hF);
            axi_release_request = 1'b1;
            @(negedge bus.cclk);
            release_edge = aclk_edges;
            wait_request(read);
            if (read.accepted_edge != release_edge + 3 + axi_release_lag()) begin
                report_error($sformatf("read after the AXI reset accepted on aclk edge %0d after release, expected %0d", read.accepted_edge - release_edge, 3 + axi_release_lag()));
            end
            if (read.read_data != 0) report_error($sformatf("CTRL reads %08x after the AXI reset", read.read_data));
            wait_request(write);
            // The ready register toggles while the valids wait in reset, so a release
            // that settles an edge late takes the write two edges later.
            if (write.accepted_edge != release_edge + 3 + 2 * axi_release_lag()) begin
                report_error($sformatf("write after the AXI reset accepted on aclk edge %0d after release, expected %0d", write.accepted_edge - release_edge, 3 + 2 * axi_release_lag()));
            end
            for (int q = 0; q < 4; q++) begin
                read_register(rate_address(q), value);
                if (value != 0) report_error($sformatf("RATE %0d reads %08x after the AXI reset", q, value));
            end
            // reports granted before the reset are completed with their numbers
            ready_percent = 100;
            cclk_cycles(60);
            enable_setting = 1'b0;
            for (int i = 0; i < 64; i++) template_bytes[i] = 8'd0;
            for (int q = 0; q < 4; q++) begin
                write_register(rate_address(q), 32'h0000_4000);
                write_register(depth_address(q), 32'h0000_2000);
            end
            write_register(IPID_START, 32'h0000_ABCD);
            write_register(SEQ_START, 32'h0123_4567);
            set_enable(1'b1);
            wait_schedules();
            drain(300);

            // settings reload after a reset while the pipes are quiet
            for (int p = 0; p < 4; p++) begin
                write_register(filter_address(p), 32'h0000_001E);
                for (int t = 0; t < 3; t++) write_register(threshold_address(p, t), 32'd100 * (10 ** t));
            end
            cclk_cycles(40);
            for (int p = 0; p < 4; p++) begin
                flow = plain_flow();
                void'(push(p, 0, flow, path_hop(p, 1, 1), 1'b1));
                void'(push(p, 20, flow, path_hop(p, 1, 1), 1'b0));
            end
            wait_schedules();
            drain(200);
            for (int p = 0; p < 4; p++) check_pipe_counters(p);

            // Pipes released just after the AXI reset has lowered cfg_valid keep their
            // reset settings (no window, every latency in bucket 3, a tick per cycle),
            // although cfg_* still hold the old values for three aclk edges.
            for (int p = 0; p < 4; p++) pipe_reset_request[p] = 1'b1;
            cclk_cycles(24);
            axi_reset_request = 1'b1;
            while (bus.s_axil_aresetn) @(posedge bus.cclk);
            for (int p = 0; p < 4; p++) begin
                window_setting[p] = 0;
                for (int t = 0; t < 3; t++) threshold_setting[p][t] = 24'd0;
                pipe_release_request[p] = 1'b1;
            end
            for (int p = 0; p < 4; p++) begin
                while (release_edges[p] < 3) @(posedge bus.pclk[p]);
            end
            cclk_cycles(40);
            for (int p = 0; p < 4; p++) begin
                flow = plain_flow();
                void'(push(p, 0, flow, hop_with_latency(p, 1, 40'd10), 1'b1));
                void'(push(p, 20, flow, hop_with_latency(p, 1, 40'd10), 1'b1));
                void'(push(p, 20, flow, hop_with_latency(p, 1, 40'd10), 1'b1));
            end
            wait_schedules();
            cclk_cycles(40);
            axi_release_request = 1'b1;
            aclk_cycles(12);
            enable_setting = 1'b0;
            rate_setting[0] = 16'h4000;
            write_register(rate_address(0), 32'h4000);
            for (int q = 1; q < 4; q++) begin
                rate_setting[q] = 16'h4000;
                write_register(rate_address(q), 32'h4000);
            end
            for (int q = 0; q < 4; q++) write_register(depth_address(q), 32'h2000);
            for (int i = 0; i < 16; i++) write_register(template_address(i), {template_bytes[4 * i], template_bytes[4 * i + 1], template_bytes[4 * i + 2], template_bytes[4 * i + 3]});
            ip_id_start = 16'd0;
            sequence_start = 32'd0;
            set_enable(1'b1);
            cclk_cycles(40);
            for (int p = 0; p < 4; p++) begin
                flow = plain_flow();
                void'(push(p, 0, flow, path_hop(p, 1, 1), 1'b1));
                void'(push(p, 20, flow, path_hop(p, 1, 1), 1'b1));
            end
            drain(300);
            final_checks();
        endtask

        // reset pins moved between clock edges

        // Pins are moved a few ps clear of the rising cclk edge, where the pin
        // and the edge would race.
        function int unsigned clear_of_edge(int unsigned delay_ps);
            int unsigned low_ps;
            low_ps = bus.clock_low_ps[4];
            if (delay_ps + 4 > low_ps && delay_ps < low_ps + 4) return low_ps + 4;
            return delay_ps;
        endfunction

        function void request_pin(bit core, bit level, int unsigned delay_ps);
            if (core) begin
                core_pin_delay_ps = delay_ps;
                if (level) core_release_request = 1'b1;
                else core_reset_request = 1'b1;
            end else begin
                axi_pin_delay_ps = delay_ps;
                if (level) axi_release_request = 1'b1;
                else axi_reset_request = 1'b1;
            end
        endfunction

        // The first pin moves first_ps after the next falling cclk edge and the
        // second gap_ps after the first. Called just after a rising edge.
        task move_pins(bit first_core, bit first_level, bit second_core, bit second_level, int unsigned first_ps, int unsigned gap_ps);
            int unsigned period_ps;
            int unsigned second_ps;
            period_ps = bus.clock_high_ps[4] + bus.clock_low_ps[4];
            first_ps = clear_of_edge(first_ps % period_ps);
            second_ps = first_ps + gap_ps;
            request_pin(first_core, first_level, first_ps);
            if (second_ps >= period_ps) begin
                cclk_cycles(int'(second_ps / period_ps));
                second_ps = second_ps % period_ps;
            end
            request_pin(second_core, second_level, clear_of_edge(second_ps));
        endtask

        function bit pin_low(bit core);
            return core ? !bus.crst_n : !bus.s_axil_aresetn;
        endfunction

        function realtime pin_moved_at(bit core);
            return core ? core_pin_moved_at : axi_pin_moved_at;
        endfunction

        function longint pin_moved_cycle(bit core);
            return core ? core_pin_moved_cycle : axi_pin_moved_cycle;
        endfunction

        function string reset_name(bit core);
            return core ? "crst_n" : "s_axil_aresetn";
        endfunction

        // One reset released and the other asserted 0.06 to 1.3 cclk cycles later,
        // in both orders and at four phases of the release. The pins are never
        // low together, so aclk_phase must alternate at every edge. Then both are
        // held low together, each falling second and each released first: aclk
        // has its last edge at most seven cclk edges after both are low, and its
        // first edge after the hold at most five after either is released.
        task run_reset_handover();
            int unsigned period_ps;
            int unsigned first_ps;
            int unsigned gap_ps;
            bit first_core;
            bit second_core;
            bit release_core;
            bit [31:0] value;
            bit [31:0] pattern;
            int handovers;
            realtime both_low_at;
            realtime released_at;
            int edges;
            int stop_worst [2];
            int restart_worst [2];
            real stop_cycles;
            real restart_cycles;
            int waited;
            int unsigned errors;
            real gap;

            default_settings();
            start_up();
            period_ps = bus.clock_high_ps[4] + bus.clock_low_ps[4];

            handovers = 0;
            for (int order = 0; order < 2; order++) begin
                first_core = order == 1;
                for (int phase = 0; phase < 4; phase++) begin
                    for (int step = 0; step < 32; step++) begin
                        first_ps = period_ps * (25 * phase + 3) / 100;
                        gap_ps = period_ps * (6 + 4 * step) / 100;
                        errors = error_count;
                        request_pin(first_core, 1'b0, 0);
                        cclk_cycles(18);
                        move_pins(first_core, 1'b1, !first_core, 1'b0, first_ps, gap_ps);
                        cclk_cycles(21);
                        released_at = pin_moved_at(first_core);
                        gap = (pin_moved_at(!first_core) - released_at) / clock_period_ns[4];
                        request_pin(!first_core, 1'b1, 0);
                        cclk_cycles(12);
                        handovers++;
                        if (error_count > errors) begin
                            $display("  at the handover: %s released at %0.3f ns, %s asserted %0.3f cclk cycles later",
                                     reset_name(first_core), released_at, reset_name(!first_core), gap);
                        end

                        // the register port works after each handover
                        pattern = 32'(rng.next());
                        write_register(template_address(step % 16), pattern);
                        read_register(template_address(step % 16), value);
                        if (value != pattern) begin
                            report_error($sformatf("template word %0d read %08x after a handover, written %08x", step % 16, value, pattern));
                        end
                    end
                end
            end
            $display("%0d handovers between the core and AXI resets, aclk_phase checked at every cclk edge", handovers);

            // Both resets low together. Edges are counted from the pin, the first
            // cclk edge after it being edge 1.
            stop_worst = '{0, 0};
            restart_worst = '{0, 0};
            stop_cycles = 0.0;
            restart_cycles = 0.0;
            for (int second = 0; second < 2; second++) begin
                second_core = second == 0;
                for (int step = 0; step < 10; step++) begin
                    for (int first_release = 0; first_release < 2; first_release++) begin
                        release_core = first_release == 0;
                        request_pin(!second_core, 1'b0, 0);
                        cclk_cycles(6);
                        phase_check = 1'b0;
                        request_pin(second_core, 1'b0, clear_of_edge(period_ps * (10 * step + 3) / 100));
                        while (!pin_low(second_core)) @(posedge bus.cclk);
                        both_low_at = pin_moved_at(second_core);
                        cclk_cycles(24);
                        edges = int'(last_aclk_edge_cycle - pin_moved_cycle(second_core));
                        if (edges < 1) begin
                            report_error($sformatf("aclk stopped before %s fell second", reset_name(second_core)));
                        end else if (edges > 7) begin
                            report_error($sformatf("last aclk edge at cclk edge %0d after %s fell second", edges, reset_name(second_core)));
                        end
                        if (edges > stop_worst[second]) stop_worst[second] = edges;
                        if ((last_aclk_edge_at - both_low_at) / clock_period_ns[4] > stop_cycles) stop_cycles = (last_aclk_edge_at - both_low_at) / clock_period_ns[4];

                        @(posedge bus.cclk);
                        request_pin(release_core, 1'b1, clear_of_edge(period_ps * ((37 * step + 50 * first_release) % 100) / 100));
                        while (pin_low(release_core)) @(posedge bus.cclk);
                        released_at = pin_moved_at(release_core);
                        waited = 0;
                        while (last_aclk_edge_at <= released_at && waited < 20) begin
                            @(posedge bus.cclk);
                            waited++;
                        end
                        edges = int'(last_aclk_edge_cycle - pin_moved_cycle(release_core));
                        if (last_aclk_edge_at <= released_at) begin
                            report_error($sformatf("aclk did not restart within 20 cclk cycles of the release of %s", reset_name(release_core)));
                        end else if (edges > 5) begin
                            report_error($sformatf("first aclk edge at cclk edge %0d after the release of %s", edges, reset_name(release_core)));
                        end
                        if (edges > restart_worst[first_release]) restart_worst[first_release] = edges;
                        if ((last_aclk_edge_at - released_at) / clock_period_ns[4] > restart_cycles) restart_cycles = (last_aclk_edge_at - released_at) / clock_period_ns[4];
                        cclk_cycles(4);
                        phase_check = 1'b1;
                        request_pin(!release_core, 1'b1, 0);
                        cclk_cycles(12);
                    end
                end
            end
            $display("last aclk edge after both resets are low: cclk edge %0d at most with crst_n falling second, %0d with s_axil_aresetn, %0.2f cclk cycles",
                     stop_worst[0], stop_worst[1], stop_cycles);
            $display("first aclk edge after the hold: cclk edge %0d at most after crst_n is released first, %0d after s_axil_aresetn, %0.2f cclk cycles",
                     restart_worst[0], restart_worst[1], restart_cycles);
            $display("FIGURE aclk_stop_edges_max %0d", stop_worst[0] > stop_worst[1] ? stop_worst[0] : stop_worst[1]);
            $display("FIGURE aclk_restart_edges_max %0d", restart_worst[0] > restart_worst[1] ? restart_worst[0] : restart_worst[1]);

            cclk_cycles(40);
            final_checks();
        endtask

        // A valid Ethernet, IPv4 and UDP header, with the IPv4 checksum correct
        // for the template's total length and identification
        function void collector_template();
            bit [15:0] sum;
            for (int i = 0; i < 64; i++) template_bytes[i] = 8'(rng.next());
            template_bytes[0] = 8'h02;
            template_bytes[6] = 8'h02;
            {template_bytes[12], template_bytes[13]} = 16'h0800;
            {template_bytes[14], template_bytes[15]} = 16'h4500;
            {template_bytes[16], template_bytes[17]} = 16'd146;
            {template_bytes[18], template_bytes[19]} = 16'd0;
            {template_bytes[20], template_bytes[21]} = 16'h4000;
            {template_bytes[22], template_bytes[23]} = 16'h4011;
            {template_bytes[24], template_bytes[25]} = 16'd0;
            template_bytes[26] = 8'd10;
            template_bytes[30] = 8'd10;
            {template_bytes[38], template_bytes[39]} = 16'd126;
            {template_bytes[40], template_bytes[41]} = 16'd0;
            sum = 16'd0;
            for (int i = 14; i < 34; i += 2) sum = ones_add(sum, {template_bytes[i], template_bytes[i + 1]});
            {template_bytes[24], template_bytes[25]} = ~sum;
        endfunction

        function bit template_byte(int i);
            return !((i >= 16 && i <= 19) || i == 24 || i == 25 || i == 38 || i == 39 || (i >= 42 && i <= 46));
        endfunction

        // AXI resets at random points of back-to-back reports. A report granted
        // up to the first aclk edge after the fall is completed with the header
        // from before the reset, and no report is granted after that edge until
        // the registers are written again and CTRL.enable is set.
        task run_axi_reset_grant();
            int unsigned period_ps;
            longint fall_cycle [$];
            longint first_aclk_cycle [$];
            longint enable_cycle [$];
            axi_request enable;
            longint grant_edge;
            int boundary_grants;
            int late_grants;
            bit [511:0] header;
            bit [15:0] sum;
            string differ;

            default_settings();
            for (int p = 0; p < 4; p++) begin
                window_setting[p] = 0;
                shift_setting[p] = 0;
                for (int t = 0; t < 3; t++) threshold_setting[p][t] = 24'd0;
                rate_setting[p] = 16'h0800;
                depth_setting[p] = 16'h0400;
            end
            collector_template();
            start_up();
            period_ps = bus.clock_high_ps[4] + bus.clock_low_ps[4];
            for (int p = 0; p < 4; p++) pipes[p].overflow_allowed = 1'b1;

            for (int round = 0; round < 40; round++) begin
                // a new flow in every pipe cycle
                for (int p = 0; p < 4; p++) begin
                    while (schedule[p].size() < 400) void'(push(p, 0, random_flow(70, 20), path_hop(p, int'(rng.below(64)), int'(rng.below(4))), 1'b0));
                end
                cclk_cycles(rng.range(30, 90));

                request_pin(1'b0, 1'b0, clear_of_edge(rng.below(period_ps)));
                while (bus.s_axil_aresetn) @(posedge bus.cclk);
                fall_cycle.push_back(axi_fall_cycle);
                enable_setting = 1'b0;
                ip_id_start = 16'd0;
                sequence_start = 32'd0;
                cclk_cycles(rng.range(16, 29));
                first_aclk_cycle.push_back(axi_fall_aclk_cycle);
                axi_release_request = 1'b1;

                for (int q = 0; q < 4; q++) begin
                    write_register(rate_address(q), 32'h0000_0800);
                    write_register(depth_address(q), 32'h0000_0400);
                end
                for (int w = 0; w < 16; w++) begin
                    write_register(template_address(w), {template_bytes[4 * w], template_bytes[4 * w + 1],
                                                         template_bytes[4 * w + 2], template_bytes[4 * w + 3]});
                end
                write_register(IPID_START, 32'(rng.next()) & 32'hFFFF);
                write_register(SEQ_START, 32'(rng.next()));
                enable = issue_write(CTRL, 32'h1, 4'hF);
                wait_request(enable);
                if (enable.aborted || enable.response != OKAY) report_error("CTRL write after an AXI reset failed");
                note_write(enable);
                enable_cycle.push_back(enable.accepted_cycle);
            end
            drain(400);

            // every report against the template, and grants against each fall
            boundary_grants = 0;
            late_grants = 0;
            for (int i = 0; i < report_headers.size(); i++) begin
                header = report_headers[i];
                grant_edge = sop_cycles[i] - 3;
                differ = "";
                for (int b = 0; b < 64; b++) begin
                    if (template_byte(b) && header[511 - 8 * b -: 8] != template_bytes[b]) differ = {differ, $sformatf(" %0d", b)};
                end
                sum = 16'd0;
                for (int b = 14; b < 34; b += 2) sum = ones_add(sum, header[511 - 8 * b -: 16]);
                foreach (fall_cycle[r]) begin
                    if (grant_edge <= fall_cycle[r] || grant_edge > enable_cycle[r]) continue;
                    if (grant_edge == first_aclk_cycle[r]) begin
                        boundary_grants++;
                    end else if (grant_edge > first_aclk_cycle[r]) begin
                        late_grants++;
                        report_error($sformatf("report granted at cclk edge %0d after AXI reset %0d fell, after its first aclk edge (edge %0d)",
                                               grant_edge - fall_cycle[r], r, first_aclk_cycle[r] - fall_cycle[r]));
                    end
                    if (differ != "") begin
                        report_error($sformatf("report granted at cclk edge %0d after AXI reset %0d fell: template bytes%s differ (EtherType %04x, version and IHL %02x)",
                                               grant_edge - fall_cycle[r], r, differ, header[511 - 8 * 12 -: 16], header[511 - 8 * 14 -: 8]));
                        differ = "";
                    end
                end
                if (differ != "") report_error($sformatf("report %0d: template bytes%s differ from the template", i, differ));
                if (sum != 16'hFFFF) report_error($sformatf("report %0d: IPv4 header checksum %04x does not verify", i, header[511 - 8 * 24 -: 16]));
            end
            $display("%0d AXI resets, %0d reports, %0d granted at the first aclk edge after a fall, %0d later",
                     fall_cycle.size(), report_headers.size(), boundary_grants, late_grants);
            if (boundary_grants == 0) report_error("no report was granted at the first aclk edge after an AXI reset fell");
            final_checks();
        endtask

        // pipe reset at a chosen distance from a record's capture

        int          fate_count [6];
        int unsigned discards_expected [4];
        int unsigned reports_expected [4];
        int unsigned records_lost;

        // Records A and B leave well before the reset, and the pipe counters are
        // checked with the pipe quiet. Record R follows, with repeats of B behind
        // it that are dropped, and the reset falls at the pclk falling edge
        // distance + 1/2 cycles after R's capture edge.
        task reset_round(int p, int distance);
            flow_t first;
            flow_t second;
            flow_t cut;
            hop_t repeat_hop;
            stimulus item;
            candidate record;
            int fate;
            bit [5:0] fates;
            bit [5:0] sent_fates;
            bit seen;
            bit [31:0] value;

            first = plain_flow();
            second = plain_flow();
            cut = plain_flow();
            repeat_hop = path_hop(p, 1, 1);
            void'(push(p, 0, first, path_hop(p, 3, 1), 1'b1));
            void'(push(p, record_spacing() - 1, second, repeat_hop, 1'b1));
            reports_expected[p] += 2;
            wait_pipe(p, 40);
            check_pipe_counters(p);

            item = push(p, 0, cut, path_hop(p, 2, 1), 1'b0);
            for (int i = 0; i < distance; i++) void'(push(p, 0, second, repeat_hop, 1'b0));
            do @(negedge bus.pclk[p]); while (!pipes[p].by_tag.exists(item.tag));
            record = pipes[p].by_tag[item.tag];
            repeat (distance) @(posedge bus.pclk[p]);
            pipe_reset_request[p] = 1'b1;
            while (pipe_reset_request[p]) @(posedge bus.pclk[p]);

            fates = reset_fates(record.captured_at, clock_period_ns[p], core_edge_at, clock_period_ns[4], pipe_reset_at[p]);
            sent_fates = fates & (6'd1 << FATE_HELD | 6'd1 << FATE_SENT);
            if (sent_fates == fates) begin
                record.must_report = 1'b1;
            end else if (sent_fates == 0) begin
                record.must_not_report = 1'b1;
            end

            pclk_cycles(p, 24);
            pipe_release_request[p] = 1'b1;
            while (release_edges[p] < 3) @(posedge bus.pclk[p]);
            cclk_cycles(120);

            // where the crossings allow more than one fate, the record and the
            // counter show which it was
            seen = record.outcome == ACCEPTED;
            read_register(discards_address(p), value);
            discards_seen[p] = value;
            fate = -1;
            for (int f = 5; f >= 0; f--) begin
                if (fates[f] && fate < 0) begin
                    if (seen && (f == FATE_HELD || f == FATE_SENT)) fate = f;
                    if (!seen && f == FATE_QUEUE && value == discards_expected[p] + 1) fate = f;
                    if (!seen && f != FATE_QUEUE && !(f == FATE_HELD || f == FATE_SENT) && value == discards_expected[p]) fate = f;
                end
            end
            if (fate < 0) fate = reset_fate(record.captured_at, clock_period_ns[p], core_edge_at, clock_period_ns[4], pipe_reset_at[p]);
            fate_count[fate]++;
            if (fate_lost(fate)) records_lost++;
            if (fate == FATE_HELD || fate == FATE_SENT) reports_expected[p]++;
            if (fate == FATE_QUEUE) discards_expected[p]++;
            $display("pipe %0d: reset %0d.5 cycles after the capture of R: %s, record %s, DISCARDS %0d, %0d fates allowed",
                     p, distance, fate_name(fate), seen ? "sent" : "not sent", value, $countones(fates));
            if (seen == (fate_lost(fate) || fate == FATE_NOT_RECORD)) begin
                report_error($sformatf("pipe %0d: record R %s, expected it to be %s", p, seen ? "sent" : "lost", fate_name(fate)));
            end
            if (value != discards_expected[p]) begin
                report_error($sformatf("pipe %0d: DISCARDS %0d after a reset %0d.5 cycles after the capture, expected %0d",
                                       p, value, distance, discards_expected[p]));
            end
        endtask

        task reset_sweep(int p);
            for (int distance = 5; distance <= 16; distance++) reset_round(p, distance);
        endtask

        task check_reset_fates();
            for (int p = 0; p < 4; p++) begin
                discards_expected[p] = discards_seen[p];
                reports_expected[p] = reports_seen[p];
            end
            fork
                reset_sweep(0);
                reset_sweep(1);
                reset_sweep(2);
                reset_sweep(3);
            join

            // a new record in every pipe after its last reset
            for (int p = 0; p < 4; p++) begin
                void'(push(p, 0, plain_flow(), path_hop(p, 4, 1), 1'b1));
                reports_expected[p]++;
            end
            drain(300);

            for (int f = 0; f < 6; f++) $display("resets with the record %s: %0d", fate_name(f), fate_count[f]);
            if (fate_count[FATE_BUILDER] + fate_count[FATE_SKIPPED] == 0 || fate_count[FATE_QUEUE] == 0 || fate_count[FATE_SENT] == 0) begin
                report_error("the resets did not land before, inside and after a record's beats");
            end
            for (int q = 0; q < 4; q++) begin
                if (reports_seen[q] != reports_expected[q]) begin
                    report_error($sformatf("queue %0d sent %0d reports, expected %0d", q, reports_seen[q], reports_expected[q]));
                end
            end
            $display("FIGURE reset_records_lost %0d", records_lost);
            $display("FIGURE reset_queue_discards %0d", fate_count[FATE_QUEUE]);
            final_checks();
        endtask

        // template words written while reports leave back to back

        task check_template_race();
            axi_request write;
            int words [4];
            int offsets [3];
            longint grant_edge;

            for (int i = 0; i < 64; i++) template_base[511 - 8 * i -: 8] = template_bytes[i];
            template_exact = 1'b1;
            for (int p = 0; p < 4; p++) begin
                pipes[p].overflow_allowed = 1'b1;
                steady_stream(p, 1800, 8, 24, 97, 20);
            end
            cclk_cycles(300);

            // word 4 holds the IP ID, word 6 the checksum
            words = '{4, 6, 2, 13};
            for (int i = 0; i < 48; i++) begin
                write = issue_write(template_address(words[i % 4]), 32'(rng.next()), 4'hF);
                template_writes.push_back(write);
                wait_request(write);
                if (write.response != OKAY) report_error($sformatf("template write answered %0d", write.response));
                cclk_cycles(int'(rng.below(7)));
            end
            wait_schedules();

            // the grant edge of each report that left next to a write
            offsets = '{0, 0, 0};
            foreach (template_writes[i]) begin
                for (int n = 1; n < sop_cycles.size(); n++) begin
                    if (sop_cycles[n] - sop_cycles[n - 1] != 5) continue;
                    grant_edge = sop_cycles[n] - 3;
                    if (grant_edge >= template_writes[i].accepted_cycle - 1 && grant_edge <= template_writes[i].accepted_cycle + 1) begin
                        offsets[int'(grant_edge - template_writes[i].accepted_cycle) + 1]++;
                    end
                end
            end
            $display("template writes: reports granted one cycle before, at and one cycle after a write: %0d %0d %0d",
                     offsets[0], offsets[1], offsets[2]);
            if (offsets[0] == 0 || offsets[1] == 0 || offsets[2] == 0) report_error("a grant offset from the template write was not reached");
            drain(300);
            final_checks();
        endtask

        task skew_phase(string name, real scale);
            real ratio;
            realtime window_start;
            realtime window_end;
            int first_index;
            int last_index;
            int uneven;
            int order;
            int low;
            int high;
            real figure;

            for (int p = 0; p < 4; p++) begin
                set_clock(p, scale + 0.003 * p);
                ratio = clock_period_ns[4] / clock_period_ns[p];
                pipes[p].overflow_allowed = 1'b0;
                pipes[p].gap_min = gap_min_at(ratio);
                pipes[p].spacing = spacing_at(ratio);
                pipes[p].closest_records = 1000;
                pipes[p].farthest_overflow = 0;
                $display("%s: pipe %0d clock %0.3f ns against %0.3f ns, records %0d to %0d pclk cycles apart",
                         name, p, clock_period_ns[p], clock_period_ns[4], pipes[p].gap_min, pipes[p].spacing);
            end
            cclk_cycles(20);
            for (int p = 0; p < 4; p++) steady_stream(p, 1400, 8, 24, 97, 20);
            window_start = $realtime;
            wait_schedules();
            window_end = $realtime;

            first_index = -1;
            last_index = -1;
            foreach (sop_times[i]) begin
                if (sop_times[i] >= window_start + 300.0 && sop_times[i] <= window_end) begin
                    if (first_index < 0) first_index = i;
                    last_index = i;
                end
            end
            if (first_index < 0 || last_index - first_index < 100) begin
                report_error($sformatf("%s: too few reports in the window", name));
            end else begin
                uneven = 0;
                order = 0;
                for (int i = first_index + 1; i <= last_index; i++) begin
                    if (sop_cycles[i] - sop_cycles[i - 1] != 5) uneven++;
                    // the pipe of a report is known once its eop beat has left
                    if (i < sop_pipes.size() && sop_pipes[i] != (sop_pipes[i - 1] + 1) % 4) order++;
                end
                figure = real'(sop_cycles[last_index] - sop_cycles[first_index]) / real'(last_index - first_index);
                $display("%s: %0d reports between cclk cycles %0d and %0d", name, last_index - first_index + 1, sop_cycles[first_index], sop_cycles[last_index]);
                $display("FIGURE %s_egress_cycles_per_report %0.3f", name, figure);
                if (uneven > 0) report_error($sformatf("%s: %0d reports not 5 cycles after the previous one", name, uneven));
                if (order > 0) report_error($sformatf("%s: %0d reports out of round-robin order", name, order));
            end
            drain(400);
            for (int p = 0; p < 4; p++) check_pipe_counters(p);
            low = 1000;
            high = 0;
            for (int p = 0; p < 4; p++) begin
                if (pipes[p].closest_records < low) low = pipes[p].closest_records;
                if (pipes[p].farthest_overflow > high) high = pipes[p].farthest_overflow;
            end
            $display("FIGURE %s_record_spacing_min %0d", name, low);
            $display("FIGURE %s_overflow_distance_max %0d", name, high);
        endtask

        task run_random();
            int pipe_cycles;
            int victim;
            default_settings();
            for (int p = 0; p < 4; p++) begin
                window_setting[p] = rng.range(0, 63);
                shift_setting[p] = rng.chance(10) ? 15 : rng.range(0, 6);
                for (int t = 0; t < 3; t++) threshold_setting[p][t] = 24'(rng.range(0, 20000));
                if (rng.chance(70)) begin
                    threshold_setting[p][0] = 24'(rng.range(1, 300));
                    threshold_setting[p][1] = threshold_setting[p][0] + 24'(rng.range(0, 3000));
                    threshold_setting[p][2] = threshold_setting[p][1] + 24'(rng.range(0, 30000));
                end
                rate_setting[p] = 16'(rng.range(16'h0C00, 16'h6000));
                depth_setting[p] = 16'(rng.range(160, 4000));
            end
            start_up();
            for (int p = 0; p < 4; p++) begin
                pipes[p].overflow_allowed = 1'b1;
                pipe_cycles = rng.range(1000, 2400);
                if (rng.chance(50)) steady_stream(p, pipe_cycles, rng.range(2, 30), rng.range(4, 60), rng.range(20, 200), rng.range(0, 40));
                else sparse_stream(p, pipe_cycles / 8, rng.range(0, 12));
            end

            // one pipe may be reset in the middle
            victim = rng.chance(50) ? int'(rng.below(4)) : -1;
            for (int i = 0; i < 10; i++) begin
                ready_percent = rng.chance(30) ? 100 : rng.range(30, 100);
                cclk_cycles(rng.range(60, 180));
                read_counter_live(int'(rng.below(4)), int'(rng.below(4)));
                if (i == 4 && victim >= 0) begin
                    pipe_reset_request[victim] = 1'b1;
                    pclk_cycles(victim, rng.range(20, 40));
                    pipe_release_request[victim] = 1'b1;
                end
            end
            drain(500);
            final_checks();
        endtask

        task run();
            if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
            if (!$value$plusargs("seed=%d", seed)) seed = 1;
            if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
            if ($test$plusargs("settle_seed=")) crossing_slack = 1;
            rng = new(64'(seed) ^ 64'(test_name.len() * 7919));
            for (int i = 0; i < test_name.len(); i++) rng.state = rng.state * 31 + 64'(test_name[i]);
            watchdog_ns = 60000.0;

            for (int p = 0; p < 4; p++) begin
                bus.prst_n[p] = 1'b0;
                bus.cap_valid[p] = 1'b0;
                bus.cap_data[p] = '0;
                pipes[p] = new(p);
                driven[p] = null;
                first_capture_cycle[p] = -1;
                set_clock(p, 1.0);
                bus.clock_start_ps[p] = 100 + rng.below(900);
            end
            set_clock(4, 1.0);
            bus.clock_start_ps[4] = 50;
            bus.crst_n = 1'b0;
            bus.s_axil_aresetn = 1'b0;
            bus.s_axil_awvalid = 1'b0;
            bus.s_axil_wvalid = 1'b0;
            bus.s_axil_arvalid = 1'b0;
            bus.s_axil_bready = 1'b1;
            bus.s_axil_rready = 1'b1;
            bus.s_axil_awaddr = '0;
            bus.s_axil_araddr = '0;
            bus.s_axil_wdata = '0;
            bus.s_axil_wstrb = '0;
            bus.egr_ready = 1'b1;
            bready_enable = 1'b1;
            rready_enable = 1'b1;
            ready_percent = 100;
            next_tag = 1;
            axi_forced_low = 1'b1;
            core_pin_delay_ps = 0;
            axi_pin_delay_ps = 0;
            core_pin_timed = 1'b0;
            axi_pin_timed = 1'b0;
            axi_fall_watch = 1'b0;
            write_handshake_edge = -10;
            read_handshake_edge = -10;
            ids_known = 1'b0;

            if (crc32_of_text("123456789") != 32'hCBF4_3926) report_error("model CRC-32 self-test failed");

            if (test_name == "cdc_ratio") cdc_clocks();
            // Fixed pipe clock phases keep every pclk edge at least 89 ps from a
            // cclk edge, and give two pipes each order of the reset flag and queue.
            if (test_name == "reset_pipe") begin
                for (int p = 0; p < 4; p++) bus.clock_start_ps[p] = 180 + 215 * p;
            end
            bus.clocks_go = 1'b1;
            fork
                begin
                    #(watchdog_ns * 1.0ns);
                    $display("ERROR: watchdog expired after %0.1f ns", watchdog_ns);
                    $display("BENCH FAIL");
                    $finish;
                end
            join_none
            case (test_name)
                "workload":     run_workload();
                "single_pipe":  run_single_pipe();
                "reset_pipe":   run_reset_pipe();
                "reset_core":   run_reset_core();
                "reset_axi":    run_reset_axi();
                "reset_overlap": run_reset_overlap();
                "reset_handover": run_reset_handover();
                "axi_reset_grant": run_axi_reset_grant();
                "dedup_hazard": run_dedup_hazard();
                "ageing":       run_ageing();
                "parser":       run_parser();
                "cdc_ratio":    run_cdc_ratio();
                "axi_regs":     run_axi_regs();
                "random":       run_random();
                default:        report_error($sformatf("unknown test %s", test_name));
            endcase
            finish_run();
        endtask

        function new(virtual ptg_bench_if bus);
            this.bus = bus;
        endfunction

    endclass

endpackage

module towhee_ptg_tb;

    import ptg_bench_pkg::*;

    ptg_bench_if bus ();
    ptg_bench    bench;

    // The design is driven from these copies and not from the interface, because
    // writes through a virtual interface do not wake the design's combinational logic
    // in the simulator.
    logic         prst_n [4];
    logic         cap_valid [4];
    logic [639:0] cap_data [4];
    logic         crst_n;
    logic         egr_ready;
    logic         s_axil_aresetn;
    logic         s_axil_awvalid;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_wvalid;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_bready;
    logic         s_axil_arvalid;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_rready;

    towhee_ptg dut (
        .pclk0          (bus.pclk[0]),
        .pclk1          (bus.pclk[1]),
        .pclk2          (bus.pclk[2]),
        .pclk3          (bus.pclk[3]),
        .prst_n0        (prst_n[0]),
        .prst_n1        (prst_n[1]),
        .prst_n2        (prst_n[2]),
        .prst_n3        (prst_n[3]),
        .cap0_valid     (cap_valid[0]),
        .cap1_valid     (cap_valid[1]),
        .cap2_valid     (cap_valid[2]),
        .cap3_valid     (cap_valid[3]),
        .cap0_data      (cap_data[0]),
        .cap1_data      (cap_data[1]),
        .cap2_data      (cap_data[2]),
        .cap3_data      (cap_data[3]),
        .cclk           (bus.cclk),
        .crst_n         (crst_n),
        .aclk_phase     (bus.aclk_phase),
        .egr_valid      (bus.egr_valid),
        .egr_ready      (egr_ready),
        .egr_sop        (bus.egr_sop),
        .egr_eop        (bus.egr_eop),
        .egr_data       (bus.egr_data),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (bus.s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (bus.s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (bus.s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (bus.s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (bus.s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (bus.s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (bus.s_axil_rdata),
        .s_axil_rresp   (bus.s_axil_rresp),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (bus.scan_out)
    );

    for (genvar i = 0; i < 4; i++) begin : pipe_side
        initial begin
            bus.pclk[i] = 1'b0;
            cap_valid[i] = 1'b0;
            cap_data[i] = '0;
            // the reset falls just after time zero, so that its asynchronous
            // clears act from any start state
            prst_n[i] = 1'b1;
            #(0.001ns);
            prst_n[i] = 1'b0;
            wait (bus.clocks_go);
            #(real'(bus.clock_start_ps[i]) / 1000.0);
            forever begin
                bus.pclk[i] = 1'b1;
                #(real'(bus.clock_high_ps[i]) / 1000.0);
                bus.pclk[i] = 1'b0;
                #(real'(bus.clock_low_ps[i]) / 1000.0);
            end
        end

        always @(negedge bus.pclk[i]) begin
            bench.drive_capture(i);
            prst_n[i] <= bus.prst_n[i];
            cap_valid[i] <= bus.cap_valid[i];
            cap_data[i] <= bus.cap_data[i];
        end

        always @(posedge bus.pclk[i]) bench.sample_capture(i);
    end

    initial begin
        bus.cclk = 1'b0;
        crst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        egr_ready = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_araddr = '0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        #(0.001ns);
        crst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        wait (bus.clocks_go);
        #(real'(bus.clock_start_ps[4]) / 1000.0);
        forever begin
            bus.cclk = 1'b1;
            #(real'(bus.clock_high_ps[4]) / 1000.0);
            bus.cclk = 1'b0;
            #(real'(bus.clock_low_ps[4]) / 1000.0);
        end
    end

    always @(posedge bus.cclk) bench.core_edge();

    task automatic move_core_pin(int unsigned delay_ps, bit level);
        #(delay_ps * 1ps);
        crst_n <= level;
        bench.core_pin(level);
    endtask

    task automatic move_axi_pin(int unsigned delay_ps, bit level);
        #(delay_ps * 1ps);
        s_axil_aresetn <= level;
        bench.axi_pin(level);
    endtask

    always @(negedge bus.cclk) begin
        bench.core_drive();
        crst_n <= bus.crst_n;
        s_axil_aresetn <= bus.s_axil_aresetn;
        if (bench.core_pin_timed) begin
            automatic int unsigned delay_ps = bench.core_pin_delay_ps;
            automatic bit level = bench.core_pin_level;
            bench.core_pin_timed = 1'b0;
            bench.core_pin_delay_ps = 0;
            fork
                move_core_pin(delay_ps, level);
            join_none
        end
        if (bench.axi_pin_timed) begin
            automatic int unsigned delay_ps = bench.axi_pin_delay_ps;
            automatic bit level = bench.axi_pin_level;
            bench.axi_pin_timed = 1'b0;
            bench.axi_pin_delay_ps = 0;
            fork
                move_axi_pin(delay_ps, level);
            join_none
        end
        egr_ready <= bus.egr_ready;
        s_axil_awvalid <= bus.s_axil_awvalid;
        s_axil_awaddr <= bus.s_axil_awaddr;
        s_axil_wvalid <= bus.s_axil_wvalid;
        s_axil_wdata <= bus.s_axil_wdata;
        s_axil_wstrb <= bus.s_axil_wstrb;
        s_axil_bready <= bus.s_axil_bready;
        s_axil_arvalid <= bus.s_axil_arvalid;
        s_axil_araddr <= bus.s_axil_araddr;
        s_axil_rready <= bus.s_axil_rready;
    end

    initial begin
        bus.clocks_go = 1'b0;
        bench = new(bus);
        bench.run();
    end

endmodule
