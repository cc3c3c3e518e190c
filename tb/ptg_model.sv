package ptg_model_pkg;

    int unsigned error_count = 0;
    int unsigned error_limit = 40;

    function automatic void report_error(string text);
        error_count++;
        if (error_count <= error_limit) begin
            $display("ERROR %0.3f ns: %s", $realtime, text);
        end
    endfunction

    // candidate fields

    function automatic bit [7:0] header_byte(bit [639:0] data, int index);
        return data[511 - 8 * index -: 8];
    endfunction

    function automatic bit [31:0] crc32_step(bit [31:0] crc, bit [7:0] value);
        bit [31:0] result;
        result = crc ^ {24'd0, value};
        for (int i = 0; i < 8; i++) begin
            result = result[0] ? (result >> 1) ^ 32'hEDB8_8320 : result >> 1;
        end
        return result;
    endfunction

    function automatic bit [31:0] crc32_of_text(string text);
        bit [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < text.len(); i++) begin
            crc = crc32_step(crc, text[i]);
        end
        return ~crc;
    endfunction

    function automatic bit [31:0] key_crc(bit [295:0] key);
        bit [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < 37; i++) begin
            crc = crc32_step(crc, key[295 - 8 * i -: 8]);
        end
        return ~crc;
    endfunction

    function automatic bit [7:0] crc8_step(bit [7:0] crc, bit [7:0] value);
        bit [7:0] result;
        result = crc ^ value;
        for (int i = 0; i < 8; i++) begin
            result = result[7] ? (result << 1) ^ 8'h07 : result << 1;
        end
        return result;
    endfunction

    function automatic bit [7:0] path_digest(bit [127:0] hop);
        bit [7:0] crc;
        crc = 8'd0;
        crc = crc8_step(crc, hop[127:120]);
        crc = crc8_step(crc, hop[119:112]);
        crc = crc8_step(crc, hop[111:104]);
        return crc;
    endfunction

    function automatic bit [1:0] latency_bucket(bit [127:0] hop, bit [23:0] t0, bit [23:0] t1, bit [23:0] t2);
        bit [39:0] latency;
        latency = hop[39:0] - hop[79:40];
        if (latency < {16'd0, t0}) return 2'd0;
        if (latency < {16'd0, t1}) return 2'd1;
        if (latency < {16'd0, t2}) return 2'd2;
        return 2'd3;
    endfunction

    typedef struct packed {
        bit         is_ip;
        bit         ipv6;
        bit         ports_beyond;
        bit [295:0] key;
        bit [31:0]  crc;
        bit [7:0]   digest;
        bit [1:0]   bucket;
    } lookup_t;

    function automatic lookup_t look_up(bit [639:0] data, bit [23:0] t0, bit [23:0] t1, bit [23:0] t2);
        lookup_t result;
        bit [7:0] b [64];
        bit [15:0] ethertype;
        int l3;
        int l4;
        bit [7:0] protocol;
        bit [127:0] source;
        bit [127:0] destination;
        bit [15:0] source_port;
        bit [15:0] destination_port;

        result = '0;
        for (int i = 0; i < 64; i++) begin
            b[i] = header_byte(data, i);
        end
        source = '0;
        destination = '0;
        source_port = '0;
        destination_port = '0;
        protocol = '0;
        l4 = 0;

        ethertype = {b[12], b[13]};
        l3 = 14;
        if (ethertype == 16'h8100) begin
            ethertype = {b[16], b[17]};
            l3 = 18;
        end

        if (ethertype == 16'h0800 && b[l3][7:4] == 4'd4 && b[l3][3:0] >= 4'd5) begin
            result.is_ip = 1'b1;
            protocol = b[l3 + 9];
            source[31:0] = {b[l3 + 12], b[l3 + 13], b[l3 + 14], b[l3 + 15]};
            destination[31:0] = {b[l3 + 16], b[l3 + 17], b[l3 + 18], b[l3 + 19]};
            l4 = l3 + 4 * int'(b[l3][3:0]);
        end else if (ethertype == 16'h86DD && b[l3][7:4] == 4'd6) begin
            result.is_ip = 1'b1;
            result.ipv6 = 1'b1;
            protocol = b[l3 + 6];
            for (int i = 0; i < 16; i++) begin
                source[127 - 8 * i -: 8] = b[l3 + 8 + i];
                destination[127 - 8 * i -: 8] = b[l3 + 24 + i];
            end
            l4 = l3 + 40;
        end

        if (result.is_ip && (protocol == 8'd6 || protocol == 8'd17)) begin
            if (l4 + 3 > 63) begin
                result.ports_beyond = 1'b1;
            end else begin
                source_port = {b[l4], b[l4 + 1]};
                destination_port = {b[l4 + 2], b[l4 + 3]};
            end
        end

        if (result.is_ip) begin
            result.key = {source, destination, source_port, destination_port, protocol};
        end
        result.crc = key_crc(result.key);
        result.digest = path_digest(data[639:512]);
        result.bucket = latency_bucket(data[639:512], t0, t1, t2);
        return result;
    endfunction

    // candidate construction

    typedef struct {
        int         kind;
        bit         vlan;
        bit [15:0]  ethertype;
        bit [3:0]   version;
        bit [3:0]   ihl;
        bit [7:0]   protocol;
        bit [127:0] source;
        bit [127:0] destination;
        bit [15:0]  source_port;
        bit [15:0]  destination_port;
    } flow_t;

    localparam int FLOW_IPV4 = 0;
    localparam int FLOW_IPV6 = 1;
    localparam int FLOW_OTHER = 2;

    typedef struct {
        bit [7:0]  ingress_port;
        bit [7:0]  egress_port;
        bit [7:0]  queue;
        bit [23:0] depth;
        bit [39:0] ingress_time;
        bit [39:0] latency;
    } hop_t;

    function automatic bit [127:0] hop_bits(hop_t hop);
        return {hop.ingress_port, hop.egress_port, hop.queue, hop.depth,
                hop.ingress_time, hop.ingress_time + hop.latency};
    endfunction

    // the tag sits in the destination MAC address, which the parser never reads
    function automatic bit [639:0] make_candidate(flow_t flow, hop_t hop, int pipe, int unsigned tag);
        bit [7:0] b [64];
        bit [511:0] header;
        bit [31:0] filler;
        int l3;
        int l4;
        bit [15:0] ethertype;

        filler = tag * 32'h9E37_79B9 + 32'h7F4A_7C15;
        for (int i = 0; i < 64; i++) begin
            filler = filler ^ (filler << 13);
            filler = filler ^ (filler >> 17);
            filler = filler ^ (filler << 5);
            b[i] = filler[7:0];
        end

        b[0] = 8'(pipe);
        b[1] = tag[31:24];
        b[2] = tag[23:16];
        b[3] = tag[15:8];
        b[4] = tag[7:0];
        b[5] = 8'hA5;
        b[6] = 8'h02;

        case (flow.kind)
            FLOW_IPV4: ethertype = 16'h0800;
            FLOW_IPV6: ethertype = 16'h86DD;
            default:   ethertype = flow.ethertype;
        endcase

        if (flow.vlan) begin
            b[12] = 8'h81;
            b[13] = 8'h00;
            b[14] = 8'h00;
            b[15] = 8'h64;
            b[16] = ethertype[15:8];
            b[17] = ethertype[7:0];
            l3 = 18;
        end else begin
            b[12] = ethertype[15:8];
            b[13] = ethertype[7:0];
            l3 = 14;
        end

        if (flow.kind == FLOW_IPV4) begin
            b[l3] = {flow.version, flow.ihl};
            b[l3 + 2] = 8'h00;
            b[l3 + 3] = 8'h80;
            b[l3 + 8] = 8'h40;
            b[l3 + 9] = flow.protocol;
            for (int i = 0; i < 4; i++) begin
                b[l3 + 12 + i] = flow.source[31 - 8 * i -: 8];
                b[l3 + 16 + i] = flow.destination[31 - 8 * i -: 8];
            end
            l4 = l3 + 4 * int'(flow.ihl);
        end else if (flow.kind == FLOW_IPV6) begin
            b[l3] = {flow.version, 4'h0};
            b[l3 + 6] = flow.protocol;
            b[l3 + 7] = 8'h40;
            for (int i = 0; i < 16; i++) begin
                b[l3 + 8 + i] = flow.source[127 - 8 * i -: 8];
                b[l3 + 24 + i] = flow.destination[127 - 8 * i -: 8];
            end
            l4 = l3 + 40;
        end else begin
            l4 = 64;
        end

        if (l4 + 0 < 64) b[l4] = flow.source_port[15:8];
        if (l4 + 1 < 64) b[l4 + 1] = flow.source_port[7:0];
        if (l4 + 2 < 64) b[l4 + 2] = flow.destination_port[15:8];
        if (l4 + 3 < 64) b[l4 + 3] = flow.destination_port[7:0];

        for (int i = 0; i < 64; i++) begin
            header[511 - 8 * i -: 8] = b[i];
        end
        return {hop_bits(hop), header};
    endfunction

    function automatic int unsigned tag_of_record(bit [767:0] record);
        return record[759 -: 32];
    endfunction

    function automatic int pipe_of_record(bit [767:0] record);
        return int'(record[767 -: 8]);
    endfunction

    // flow table

    typedef struct {
        bit        valid;
        bit [13:0] signature;
        bit [7:0]  digest;
        bit [1:0]  bucket;
        bit [6:0]  stamp;
        longint    written;
    } way_t;

    typedef struct {
        bit       keep;
        bit [2:0] reason;
        int       way;
    } decision_t;

    localparam int PENDING = 0;
    localparam int DEDUP_DROP = 1;
    localparam int ACCEPTED = 2;
    localparam int ACCEPTED_LOST = 3;
    localparam int OVERFLOW_DROP = 4;
    localparam int RESET_LOST = 5;

    typedef class pipe_life;

    class candidate;
        int unsigned tag;
        int          pipe;
        bit [639:0]  data;
        longint      edge_index;
        bit [15:0]   stamp;
        bit [5:0]    window;
        lookup_t     look;
        bit          has_alternative;
        lookup_t     alternative;
        bit          must_report;
        bit          must_not_report;
        realtime     captured_at;
        realtime     decided_at;
        int          outcome;
        pipe_life    life;
    endclass

    // a way write reaches the macro on the edge after the decision is registered,
    // edge 8 counted from the capture edge
    localparam int WRITE_EDGE = 8;
    localparam int DECIDE_EDGE = 6;

    // after a pipe reset the FIFO reports full until its write side sees the read
    // side out of reset, so early kept candidates may be overflow drops
    localparam int RESET_FULL_EDGES = 24;

    // The FIFO holds one record, and at equal clock rates its slot comes back 12 or
    // 13 pclk cycles after the record was accepted (11 fixed cycles and two
    // synchronizer phases that add up to one or two). The beats can also wait while
    // their queue reads one record, three port cycles. A kept candidate decided 16
    // cycles or more after the previous accepted record must therefore be accepted,
    // and none can be accepted fewer than 12 cycles after it.
    localparam int RECORD_SPACING = 16;
    localparam int RECORD_GAP_MIN = 12;

    // Edges that each crossing may add when a synchronizer's first stage settles
    // an edge late: 0 with the design's own synchronizers, 1 in the settling runs.
    // The slot's round trip crosses twice, so the spacing that is sure to be
    // accepted grows by one pclk and one cclk cycle.
    int crossing_slack = 0;

    function automatic int record_spacing();
        return RECORD_SPACING + 2 * crossing_slack;
    endfunction

    function automatic int reset_full_edges();
        return RESET_FULL_EDGES + 2 * crossing_slack;
    endfunction

    class pipe_life;
        int          pipe;
        int          number;
        longint      ticks[$];
        way_t        ways[128][4];
        int unsigned sequence_number;
        int unsigned drop_count;
        longint      last_accept;
        int unsigned candidates;
        int unsigned records;
        int unsigned dedup_drops;
        int unsigned overflow_drops;
        int unsigned lost_records;
        int unsigned reasons [5];
        candidate    pending[$];
        candidate    captured[$];

        function new(int pipe, int number);
            this.pipe = pipe;
            this.number = number;
            last_accept = -1000;
            foreach (ways[s, w]) begin
                ways[s][w].valid = 1'b0;
                ways[s][w].written = 0;
            end
        endfunction

        // one pclk edge out of reset; shift is the tick shift held before this edge
        function void advance(int shift);
            longint index;
            longint previous;
            longint mask;
            index = ticks.size();
            previous = (index == 0) ? 0 : ticks[index - 1];
            mask = (64'd1 << shift) - 1;
            if ((index & 'hFFFF & mask) == mask) begin
                ticks.push_back(previous + 1);
            end else begin
                ticks.push_back(previous);
            end
        endfunction

        function int edges();
            return ticks.size();
        endfunction

        function bit [15:0] stamp_at(longint index);
            return ticks[index][15:0];
        endfunction

        function int epoch_of(way_t way, longint at_edge);
            longint advances;
            if (way.written > at_edge) return 0;
            if (at_edge >= ticks.size()) at_edge = ticks.size() - 1;
            advances = ticks[at_edge] / 32 - ticks[way.written] / 32;
            return advances >= 3 ? 3 : int'(advances);
        endfunction

        function decision_t decide(candidate c);
            decision_t d;
            int set;
            bit [13:0] signature;
            int hit;
            int epochs [4];
            int ages [4];
            longint at_edge;

            d.keep = 1'b1;
            d.reason = 3'd4;
            d.way = -1;
            if (!c.look.is_ip) return d;

            set = int'(c.look.crc[6:0]);
            signature = c.look.crc[20:7];
            at_edge = c.edge_index + DECIDE_EDGE;
            hit = -1;
            for (int w = 0; w < 4; w++) begin
                epochs[w] = epoch_of(ways[set][w], at_edge);
                ages[w] = int'(7'(c.stamp[6:0] - ways[set][w].stamp));
                if (hit < 0 && ways[set][w].valid && ways[set][w].signature == signature) hit = w;
            end

            if (hit < 0) begin
                d.reason = 3'd0;
                for (int w = 0; w < 4 && d.way < 0; w++) begin
                    if (!ways[set][w].valid) d.way = w;
                end
                for (int w = 0; w < 4 && d.way < 0; w++) begin
                    if (epochs[w] == 3) d.way = w;
                end
                if (d.way < 0) begin
                    d.way = 0;
                    for (int w = 1; w < 4; w++) begin
                        if (ages[w] > ages[d.way]) d.way = w;
                    end
                end
                return d;
            end

            d.way = hit;
            if (epochs[hit] == 3) begin
                d.reason = 3'd3;
            end else if (ways[set][hit].digest != c.look.digest) begin
                d.reason = 3'd1;
            end else if (ways[set][hit].bucket != c.look.bucket) begin
                d.reason = 3'd2;
            end else if (ages[hit] >= int'(c.window)) begin
                d.reason = 3'd3;
            end else begin
                d.keep = 1'b0;
                d.reason = 3'd0;
                d.way = -1;
            end
            return d;
        endfunction

        function bit [767:0] accept(candidate c, decision_t d, bit lost);
            bit [767:0] record;
            bit [7:0] flags;
            int set;
            flags = {c.look.bucket, c.look.ipv6, c.look.ports_beyond, 1'b0, d.reason};
            record = {c.data[511:0], c.data[639:512], c.look.crc, flags, c.look.digest,
                      c.stamp, sequence_number, drop_count};
            if (d.way >= 0) begin
                set = int'(c.look.crc[6:0]);
                ways[set][d.way].valid = 1'b1;
                ways[set][d.way].signature = c.look.crc[20:7];
                ways[set][d.way].digest = c.look.digest;
                ways[set][d.way].bucket = c.look.bucket;
                ways[set][d.way].stamp = c.stamp[6:0];
                ways[set][d.way].written = c.edge_index + WRITE_EDGE;
            end
            sequence_number++;
            drop_count = 0;
            records++;
            reasons[d.reason]++;
            last_accept = c.edge_index;
            c.outcome = lost ? ACCEPTED_LOST : ACCEPTED;
            if (lost) lost_records++;
            return record;
        endfunction

        function void dedup_drop(candidate c);
            if (drop_count != 32'hFFFF_FFFF) drop_count++;
            dedup_drops++;
            c.outcome = DEDUP_DROP;
        endfunction

        function void overflow_drop(candidate c);
            if (drop_count != 32'hFFFF_FFFF) drop_count++;
            overflow_drops++;
            c.outcome = OVERFLOW_DROP;
        endfunction

        // decided counts at a time, for counter reads under traffic
        function int unsigned count_at(int which, realtime at);
            int unsigned total;
            total = 0;
            foreach (captured[i]) begin
                case (which)
                    0: if (captured[i].captured_at <= at) total++;
                    1: if (captured[i].decided_at <= at && (captured[i].outcome == ACCEPTED || captured[i].outcome == ACCEPTED_LOST)) total++;
                    2: if (captured[i].decided_at <= at && captured[i].outcome == DEDUP_DROP) total++;
                    3: if (captured[i].decided_at <= at && captured[i].outcome == OVERFLOW_DROP) total++;
                    default: ;
                endcase
            end
            return total;
        endfunction
    endclass

    function automatic string describe_record(bit [767:0] record);
        return $sformatf("tag %08x crc %08x reason %0d ipv6 %0d beyond %0d bucket %0d digest %02x ts %04x seq %0d drops %0d",
                         record[759 -: 32], record[127:96], record[90:88], record[93], record[92], record[95:94],
                         record[87:80], record[79:64], record[63:32], record[31:0]);
    endfunction

    // records are matched to candidates by tag, and the pipe sequence number of the
    // next record tells an overflow drop from a record lost to a core reset
    class pipe_checker;
        int          pipe;
        pipe_life    lives[$];
        candidate    by_tag[int unsigned];
        bit          overflow_allowed;
        realtime     overflow_from [$];
        realtime     overflow_to [$];
        int          gap_min;
        int          spacing;
        int          closest_records;
        int          farthest_overflow;
        bit          core_reset_seen;
        int unsigned matched;
        int unsigned reset_lost;
        int unsigned overflow_unexpected;

        function new(int pipe);
            pipe_life first;
            this.pipe = pipe;
            gap_min = RECORD_GAP_MIN;
            spacing = record_spacing();
            first = new(pipe, 0);
            lives.push_back(first);
        endfunction

        function void allow_overflow(realtime from, realtime to);
            overflow_from.push_back(from);
            overflow_to.push_back(to);
        endfunction

        function bit overflow_expected(candidate x);
            if (overflow_allowed) return 1'b1;
            foreach (overflow_from[i]) begin
                if (x.decided_at >= overflow_from[i] && x.decided_at <= overflow_to[i]) return 1'b1;
            end
            return 1'b0;
        endfunction

        function pipe_life current();
            return lives[lives.size() - 1];
        endfunction

        function void pipe_reset();
            pipe_life fresh;
            fresh = new(pipe, current().number + 1);
            lives.push_back(fresh);
        endfunction

        function void capture(candidate c);
            pipe_life life;
            life = current();
            c.life = life;
            c.pipe = pipe;
            c.outcome = PENDING;
            c.stamp = life.stamp_at(c.edge_index);
            life.candidates++;
            life.pending.push_back(c);
            life.captured.push_back(c);
            by_tag[c.tag] = c;
        endfunction

        function void retire_old_lives(pipe_life keep);
            while (lives.size() > 1 && lives[0] != keep) begin
                foreach (lives[0].pending[i]) begin
                    lives[0].pending[i].outcome = RESET_LOST;
                    if (lives[0].pending[i].must_report) begin
                        report_error($sformatf("pipe %0d: candidate %08x was lost to a pipe reset", pipe, lives[0].pending[i].tag));
                    end
                    by_tag.delete(lives[0].pending[i].tag);
                    reset_lost++;
                end
                void'(lives.pop_front());
            end
        endfunction

        // A kept candidate without a record was an overflow drop, or an accepted record
        // lost to a core reset. The lost ones are taken to be the first that could be
        // accepted, which holds while kept candidates stay RECORD_SPACING apart.
        function void missing(pipe_life life, candidate x, decision_t d, ref longint budget);
            longint since;
            since = x.edge_index - life.last_accept;
            by_tag.delete(x.tag);
            if (since >= gap_min && budget > 0) begin
                void'(life.accept(x, d, 1'b1));
                budget--;
                return;
            end
            if (since >= spacing && !overflow_expected(x) && x.edge_index >= reset_full_edges()) begin
                overflow_unexpected++;
                report_error($sformatf("pipe %0d: no record for kept candidate %08x (reason %0d), and no overflow was expected",
                                       pipe, x.tag, d.reason));
            end
            if (x.must_report) begin
                report_error($sformatf("pipe %0d: candidate %08x (reason %0d, edge %0d, %0d edges after the last record) must give a record but was dropped",
                                       pipe, x.tag, d.reason, x.edge_index, x.edge_index - life.last_accept));
            end
            if (since > farthest_overflow) farthest_overflow = int'(since);
            life.overflow_drop(x);
        endfunction

        function void record_seen(bit [767:0] record, output bit found, output bit [767:0] expected);
            candidate c;
            pipe_life life;
            longint budget;
            decision_t d;
            candidate x;
            bit busy;

            found = 1'b0;
            expected = '0;
            if (!by_tag.exists(tag_of_record(record))) begin
                report_error($sformatf("pipe %0d: record with unknown, stale or repeated tag: %s", pipe, describe_record(record)));
                return;
            end
            c = by_tag[tag_of_record(record)];
            if (c.must_not_report) begin
                report_error($sformatf("pipe %0d: record for candidate %08x, which the pipe reset discards", pipe, c.tag));
            end
            retire_old_lives(c.life);
            life = c.life;

            budget = longint'(record[63:32]) - longint'(life.sequence_number);
            if (budget < 0) begin
                report_error($sformatf("pipe %0d: sequence number %0d went back (expected %0d)", pipe, record[63:32], life.sequence_number));
                budget = 0;
            end
            if (budget > 0 && !core_reset_seen) begin
                report_error($sformatf("pipe %0d: %0d accepted records are missing before sequence number %0d, with no core reset",
                                       pipe, budget, record[63:32]));
            end

            while (life.pending.size() > 0) begin
                x = life.pending.pop_front();
                d = life.decide(x);
                if (x != c) begin
                    if (!d.keep) begin
                        life.dedup_drop(x);
                    end else begin
                        missing(life, x, d, budget);
                    end
                    continue;
                end
                by_tag.delete(x.tag);
                // a candidate captured while a setting changed may use the old or new thresholds
                if (x.has_alternative && record[95:94] == x.alternative.bucket && record[95:94] != x.look.bucket) begin
                    x.look = x.alternative;
                    d = life.decide(x);
                end
                if (!d.keep) begin
                    report_error($sformatf("pipe %0d: record for candidate %08x, which the table drops", pipe, x.tag));
                    d.reason = 3'd0;
                    d.way = -1;
                end
                busy = x.edge_index - life.last_accept < gap_min;
                if (life.records > 0 && x.edge_index - life.last_accept < closest_records) closest_records = int'(x.edge_index - life.last_accept);
                if (busy) begin
                    report_error($sformatf("pipe %0d: candidate %08x was accepted %0d cycles after the previous record",
                                           pipe, x.tag, x.edge_index - life.last_accept));
                end
                expected = life.accept(x, d, 1'b0);
                found = 1'b1;
                matched++;
                break;
            end
            core_reset_seen = 1'b0;
        endfunction

        // the end of a run: what is still pending got no record
        function void settle(int unsigned records_counted);
            decision_t d;
            candidate x;
            pipe_life life;
            longint budget;
            retire_old_lives(current());
            life = current();
            budget = 0;
            if (core_reset_seen && records_counted > life.records) budget = records_counted - life.records;
            while (life.pending.size() > 0) begin
                x = life.pending.pop_front();
                d = life.decide(x);
                if (!d.keep) begin
                    life.dedup_drop(x);
                end else begin
                    missing(life, x, d, budget);
                end
            end
        endfunction
    endclass

    // Record spacing in pclk cycles, r being the pclk cycles in one cclk cycle.
    // Records are more than 6 + 5r apart, and a kept candidate 7 + 9r or more
    // after the previous record is accepted.
    function automatic int gap_min_at(real r);
        return int'($floor(6.0 + 5.0 * r)) + 1;
    endfunction

    function automatic int spacing_at(real r);
        return int'($ceil(7.0 + 9.0 * r - 1.0e-6)) + crossing_slack * (1 + int'($ceil(r - 1.0e-6)));
    endfunction

    // what a pipe reset does to a record accepted before it

    localparam int FATE_NOT_RECORD = 0;
    localparam int FATE_BUILDER = 1;
    localparam int FATE_SKIPPED = 2;
    localparam int FATE_QUEUE = 3;
    localparam int FATE_HELD = 4;
    localparam int FATE_SENT = 5;

    function automatic string fate_name(int fate);
        case (fate)
            FATE_NOT_RECORD: return "not accepted";
            FATE_BUILDER:    return "lost in the builder";
            FATE_SKIPPED:    return "skipped in the FIFO";
            FATE_QUEUE:      return "discarded by the queue";
            FATE_HELD:       return "held on rec_* and sent";
            default:         return "sent";
        endcase
    endfunction

    function automatic bit fate_lost(int fate);
        return fate == FATE_BUILDER || fate == FATE_SKIPPED || fate == FATE_QUEUE;
    endfunction

    // first edge of a clock strictly after a time, from one known edge
    function automatic realtime edge_after(realtime known, real period, realtime at);
        realtime edge_time;
        edge_time = known + period * $floor((at - known) / period);
        while (edge_time <= at + 0.0005) edge_time += period;
        while (edge_time - period > at + 0.0005) edge_time -= period;
        return edge_time;
    endfunction

    // A record captured at one pclk edge, alone in its pipe, with rec_ready high
    // and the clocks at fixed periods. Accept at pclk edge 7, eop beat written
    // at edge 10, the write count seen at the second cclk edge after it, the sop
    // beat loaded at the next and the three beats taken at the three after. The
    // queue takes beats up to cclk edge 3 after the reset falls, and the read
    // side loads no new sop after the second cclk edge after the first pclk
    // edge that follows the fall.
    // The lags are the cclk edges that the count, the reset flag and the
    // queue's copy of the pipe reset may each take beyond their two.
    function automatic int reset_fate(realtime captured_at, real pipe_period, realtime core_known, real core_period, realtime reset_at,
                                      int count_lag = 0, int flag_lag = 0, int queue_lag = 0);
        realtime written;
        realtime count_seen;
        realtime loaded;
        realtime first_take;
        realtime last_take;
        realtime queue_last;
        realtime flag_seen;
        if (captured_at + 7.0 * pipe_period > reset_at) return FATE_NOT_RECORD;
        written = captured_at + 10.0 * pipe_period;
        if (written > reset_at) return FATE_BUILDER;
        count_seen = edge_after(core_known, core_period, written) + (1 + count_lag) * core_period;
        loaded = count_seen + core_period;
        first_take = loaded + core_period;
        last_take = loaded + 3.0 * core_period;
        queue_last = edge_after(core_known, core_period, reset_at) + (2 + queue_lag) * core_period;
        flag_seen = edge_after(core_known, core_period, edge_after(captured_at, pipe_period, reset_at)) + (1 + flag_lag) * core_period;
        if (last_take <= queue_last + 0.0005) return FATE_SENT;
        if (first_take <= queue_last + 0.0005) return FATE_QUEUE;
        if (loaded <= flag_seen + 0.0005) return FATE_HELD;
        return FATE_SKIPPED;
    endfunction

    // every fate that the crossings allow, one bit per fate
    function automatic bit [5:0] reset_fates(realtime captured_at, real pipe_period, realtime core_known, real core_period, realtime reset_at);
        bit [5:0] fates;
        fates = '0;
        for (int count_lag = 0; count_lag <= crossing_slack; count_lag++)
            for (int flag_lag = 0; flag_lag <= crossing_slack; flag_lag++)
                for (int queue_lag = 0; queue_lag <= crossing_slack; queue_lag++)
                    fates[reset_fate(captured_at, pipe_period, core_known, core_period, reset_at, count_lag, flag_lag, queue_lag)] = 1'b1;
        return fates;
    endfunction

    // The cclk copy of a template word written at aclk edge W changes at W + 1,
    // and a report takes its header at the edge after its grant edge, three
    // edges before its sop beat leaves with egr_ready high. A sop beat at W + 4
    // or later carries the new word.
    localparam int TEMPLATE_NEW_FROM_SOP = 4;

    // bench support

    class stimulus;
        int          gap;
        int unsigned tag;
        bit [639:0]  data;
        bit          must_report;
    endclass

    class axi_request;
        bit          write;
        bit [11:0]   address;
        bit [31:0]   data;
        bit [3:0]    strobe;
        bit [1:0]    response;
        bit [31:0]   read_data;
        bit          address_done;
        bit          data_done;
        bit          done;
        bit          aborted;
        longint      accepted_edge;
        longint      accepted_cycle;
        longint      started_edge;
        realtime     accepted_at;
        realtime     completed_at;

        function new();
            accepted_edge = -1;
            accepted_cycle = -1;
            started_edge = -1;
        endfunction
    endclass

    // xorshift64*, so that a seed gives the same traffic on every simulator
    class random_source;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
            if (state == 0) state = 64'h1;
        endfunction

        function bit [63:0] next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int unsigned below(int unsigned limit);
            bit [63:0] value;
            value = next();
            return limit == 0 ? 0 : int'(value[63:32] % limit);
        endfunction

        function int range(int low, int high);
            return low + int'(below(high - low + 1));
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction
    endclass

    // report assembly

    function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
        bit [16:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[15:0] + {15'd0, sum[16]};
    endfunction

    function automatic bit [511:0] report_header(bit [511:0] template_bits, bit [15:0] ip_id, bit [31:0] sequence_number, int pipe);
        bit [511:0] header;
        bit [15:0] checksum;
        bit [15:0] old_checksum;
        bit [15:0] old_length;
        bit [15:0] old_id;
        bit [15:0] sum;

        header = template_bits;
        old_length = template_bits[511 - 8 * 16 -: 16];
        old_id = template_bits[511 - 8 * 18 -: 16];
        old_checksum = template_bits[511 - 8 * 24 -: 16];
        sum = ones_add(~old_checksum, ~old_length);
        sum = ones_add(sum, 16'd146);
        sum = ones_add(sum, ~old_id);
        sum = ones_add(sum, ip_id);
        checksum = ~sum;

        header[511 - 8 * 16 -: 16] = 16'd146;
        header[511 - 8 * 18 -: 16] = ip_id;
        header[511 - 8 * 24 -: 16] = checksum;
        header[511 - 8 * 38 -: 16] = 16'd126;
        header[511 - 8 * 42 -: 32] = sequence_number;
        header[511 - 8 * 46 -: 8] = 8'(pipe);
        return header;
    endfunction

endpackage
