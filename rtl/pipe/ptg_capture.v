module ptg_capture (
    // clock and reset
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         scan_en,

    // capture port
    input  wire         cap_valid,
    input  wire [639:0] cap_data,

    // settings
    input  wire [3:0]   cfg_tick_shift,
    input  wire [23:0]  cfg_lat_t0,
    input  wire [23:0]  cfg_lat_t1,
    input  wire [23:0]  cfg_lat_t2,

    // candidate to the delay line, C0
    output wire         cand_valid,
    output wire [639:0] cand_data,

    // lookup fields, C3
    output wire         look_valid,
    output wire         look_is_ip,
    output wire         look_ipv6,
    output wire         look_ports_beyond,
    output wire [31:0]  look_crc,
    output wire [7:0]   look_digest,
    output wire [1:0]   look_bucket,
    output wire [15:0]  look_ts,

    // epoch advance
    output wire         epoch_advance
);

    // Each CRC-32 bit is the parity of a fixed set of key bits, plus the CRC of the
    // all-zero key. The sets are found here at elaboration by running the reflected
    // CRC over the key bits, byte 0 first and least significant bit first, with each
    // state bit held as the set of key bits it depends on.
    localparam [31:0] CRC32_POLY = 32'hedb88320;
    localparam [31:0] ZERO_KEY_CRC = 32'h24d17f64;

    function [32*296-1:0] crc32_masks;
        input integer key_bytes;
        reg   [295:0] feedback;
        integer       byte_index;
        integer       b;
        integer       j;
        begin
            crc32_masks = 0;
            for (byte_index = 0; byte_index < key_bytes; byte_index = byte_index + 1) begin
                for (b = 0; b < 8; b = b + 1) begin
                    feedback = crc32_masks[295:0];
                    feedback[288 - 8*byte_index + b] = ~feedback[288 - 8*byte_index + b];
                    for (j = 0; j < 31; j = j + 1)
                        crc32_masks[296*j +: 296] = crc32_masks[296*(j+1) +: 296] ^ (CRC32_POLY[j] ? feedback : 296'd0);
                    crc32_masks[296*31 +: 296] = feedback;
                end
            end
        end
    endfunction

    localparam [32*296-1:0] CRC32_MASKS = crc32_masks(37);

    // CRC-8, polynomial 0x07, most significant bit first
    function [7:0] crc8_byte;
        input [7:0] state;
        input [7:0] data;
        integer     b;
        begin
            crc8_byte = state;
            for (b = 7; b >= 0; b = b - 1)
                crc8_byte = {crc8_byte[6:0], 1'b0} ^ ((crc8_byte[7] ^ data[b]) ? 8'h07 : 8'h00);
        end
    endfunction

    // ticks
    reg  [15:0] prescaler;
    reg  [15:0] tick;
    wire [15:0] prescaler_ignored = 16'hffff << cfg_tick_shift;
    wire        tick_step = &(prescaler | prescaler_ignored);

    always @(posedge pclk) begin
        if (!rst_n) begin
            prescaler <= 16'd0;
            tick <= 16'd0;
        end else begin
            prescaler <= prescaler + 16'd1;
            if (tick_step)
                tick <= tick + 16'd1;
        end
    end

    assign epoch_advance = tick_step & (&tick[4:0]);

    // valid pipeline
    reg c0_valid;
    reg c1_valid;
    reg c2_valid;
    reg c3_valid;

    always @(posedge pclk) begin
        if (!rst_n) begin
            c0_valid <= 1'b0;
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
            c3_valid <= 1'b0;
        end else begin
            c0_valid <= cap_valid;
            c1_valid <= c0_valid;
            c2_valid <= c1_valid;
            c3_valid <= c2_valid;
        end
    end

    // capture register
    wire         c0_clk;
    reg  [639:0] c0_data;

    ptg_clock_gate u_c0_gate (
        .clk         (pclk),
        .enable      (cap_valid),
        .test_enable (scan_en),
        .gated_clk   (c0_clk)
    );

    always @(posedge c0_clk) begin
        c0_data <= cap_data;
    end

    assign cand_valid = c0_valid;
    assign cand_data = c0_data;

    // ethernet and vlan tag
    wire [15:0]  outer_type = c0_data[415:400];
    wire         vlan_tagged = outer_type == 16'h8100;
    wire [15:0]  ether_type = vlan_tagged ? c0_data[383:368] : outer_type;

    // Align the header so that L3 byte j sits at l3[511-8j -: 8]. Bytes past the
    // capture read as zero and only matter for ports, which are then flagged.
    wire [511:0] l3 = vlan_tagged ? {c0_data[367:0], 144'd0} : {c0_data[399:0], 112'd0};

    // ipv4
    wire [3:0]   version = l3[511:508];
    wire [3:0]   ihl = l3[507:504];
    wire         ipv4 = (ether_type == 16'h0800) & (version == 4'd4) & (ihl >= 4'd5);
    wire [7:0]   ipv4_protocol = l3[439:432];
    wire [31:0]  ipv4_source = l3[415:384];
    wire [31:0]  ipv4_destination = l3[383:352];
    wire [31:0]  ipv4_ports = l3[511 - 32*ihl -: 32];
    wire         ipv4_beyond = vlan_tagged ? (ihl > 4'd10) : (ihl > 4'd11);

    // ipv6
    wire         ipv6 = (ether_type == 16'h86dd) & (version == 4'd6);
    wire [7:0]   ipv6_protocol = l3[463:456];
    wire [127:0] ipv6_source = l3[447:320];
    wire [127:0] ipv6_destination = l3[319:192];
    wire [31:0]  ipv6_ports = l3[191:160];

    // key fields as found
    wire         is_ip = ipv4 | ipv6;
    wire [7:0]   protocol = ipv6 ? ipv6_protocol : ipv4_protocol;
    wire         has_ports = (protocol == 8'd6) | (protocol == 8'd17);
    wire         ports_beyond = ipv4 & has_ports & ipv4_beyond;
    wire         ports_used = is_ip & has_ports & ~ports_beyond;
    wire [31:0]  ports = ipv6 ? ipv6_ports : ipv4_ports;
    wire [127:0] source = ipv6 ? ipv6_source : {96'd0, ipv4_source};
    wire [127:0] destination = ipv6 ? ipv6_destination : {96'd0, ipv4_destination};

    // path digest and latency
    wire [7:0]   digest = crc8_byte(crc8_byte(crc8_byte(8'd0, c0_data[639:632]), c0_data[631:624]), c0_data[623:616]);
    wire [39:0]  latency = c0_data[551:512] - c0_data[591:552];

    // c1 register
    wire         c1_clk;
    reg  [295:0] c1_key;
    reg          c1_is_ip;
    reg          c1_ports_used;
    reg          c1_ipv6;
    reg          c1_ports_beyond;
    reg  [7:0]   c1_digest;
    reg  [39:0]  c1_latency;
    reg  [15:0]  c1_ts;

    ptg_clock_gate u_c1_gate (
        .clk         (pclk),
        .enable      (c0_valid),
        .test_enable (scan_en),
        .gated_clk   (c1_clk)
    );

    always @(posedge c1_clk) begin
        c1_key <= {source, destination, ports, protocol};
        c1_is_ip <= is_ip;
        c1_ports_used <= ports_used;
        c1_ipv6 <= ipv6;
        c1_ports_beyond <= ports_beyond;
        c1_digest <= digest;
        c1_latency <= latency;
        c1_ts <= tick;
    end

    // crc first stage and bucket
    wire [31:0] address_part;
    wire [31:0] port_part;

    // The key is registered with its fields as found. The CRC is linear, so a non-IP
    // key and unused ports are zeroed by dropping their parts in the second stage,
    // which keeps the zeroing out of the parser.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_crc
            localparam [295:0] MASK = CRC32_MASKS[296*bit_index +: 296];

            assign address_part[bit_index] = ^({c1_key[295:40], c1_key[7:0]} & {MASK[295:40], MASK[7:0]});
            assign port_part[bit_index] = ^(c1_key[39:8] & MASK[39:8]);
        end
    endgenerate

    wire [1:0] bucket = (c1_latency < {16'd0, cfg_lat_t0}) ? 2'd0 :
                        (c1_latency < {16'd0, cfg_lat_t1}) ? 2'd1 :
                        (c1_latency < {16'd0, cfg_lat_t2}) ? 2'd2 : 2'd3;

    // c2 register
    wire        c2_clk;
    reg  [31:0] c2_address_part;
    reg  [31:0] c2_port_part;
    reg         c2_is_ip;
    reg         c2_ports_used;
    reg         c2_ipv6;
    reg         c2_ports_beyond;
    reg  [7:0]  c2_digest;
    reg  [1:0]  c2_bucket;
    reg  [15:0] c2_ts;

    ptg_clock_gate u_c2_gate (
        .clk         (pclk),
        .enable      (c1_valid),
        .test_enable (scan_en),
        .gated_clk   (c2_clk)
    );

    always @(posedge c2_clk) begin
        c2_address_part <= address_part;
        c2_port_part <= port_part;
        c2_is_ip <= c1_is_ip;
        c2_ports_used <= c1_ports_used;
        c2_ipv6 <= c1_ipv6;
        c2_ports_beyond <= c1_ports_beyond;
        c2_digest <= c1_digest;
        c2_bucket <= bucket;
        c2_ts <= c1_ts;
    end

    // crc second stage
    wire [31:0] address_crc = c2_is_ip ? c2_address_part : 32'd0;
    wire [31:0] port_crc = c2_ports_used ? c2_port_part : 32'd0;
    wire [31:0] crc = address_crc ^ port_crc ^ ZERO_KEY_CRC;

    // c3 register
    wire        c3_clk;
    reg  [31:0] c3_crc;
    reg         c3_is_ip;
    reg         c3_ipv6;
    reg         c3_ports_beyond;
    reg  [7:0]  c3_digest;
    reg  [1:0]  c3_bucket;
    reg  [15:0] c3_ts;

    ptg_clock_gate u_c3_gate (
        .clk         (pclk),
        .enable      (c2_valid),
        .test_enable (scan_en),
        .gated_clk   (c3_clk)
    );

    always @(posedge c3_clk) begin
        c3_crc <= crc;
        c3_is_ip <= c2_is_ip;
        c3_ipv6 <= c2_ipv6;
        c3_ports_beyond <= c2_ports_beyond;
        c3_digest <= c2_digest;
        c3_bucket <= c2_bucket;
        c3_ts <= c2_ts;
    end

    assign look_valid = c3_valid;
    assign look_is_ip = c3_is_ip;
    assign look_ipv6 = c3_ipv6;
    assign look_ports_beyond = c3_ports_beyond;
    assign look_crc = c3_crc;
    assign look_digest = c3_digest;
    assign look_bucket = c3_bucket;
    assign look_ts = c3_ts;

endmodule
