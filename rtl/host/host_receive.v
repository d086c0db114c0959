// ======================================================================
// host_receive.v  RGMII receive MAC and frame parser
// ======================================================================
module host_receive (
    input  wire        clock,
    input  wire        reset,

    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [31:0] host_ip_address,

    output reg         write_enable,
    output reg  [9:0]  write_address,
    output reg  [15:0] write_data,
    output reg  [10:0] write_commit,
    input  wire [10:0] write_release,

    output reg  [47:0] learned_mac,
    output reg         learned_valid,

    output reg         frame_toggle,
    output reg         fcs_toggle,
    output reg         length_toggle,
    output reg         checksum_toggle,
    output reg         overflow_toggle
);

    localparam [15:0] REG_PORT    = 16'd5000;
    localparam [31:0] FCS_RESIDUE = 32'hDEBB20E3;

    localparam [1:0] KIND_ARP  = 2'd0;
    localparam [1:0] KIND_ICMP = 2'd1;
    localparam [1:0] KIND_UDP  = 2'd2;

    // ==================================================================
    // Pins
    // ==================================================================
    wire [4:0] rise, fall;
    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};

    genvar pin;
    generate
        for (pin = 0; pin < 5; pin = pin + 1) begin : capture
            IDDRX1F input_register (
                .D    (pins[pin]),
                .SCLK (clock),
                .RST  (1'b0),
                .Q0   (rise[pin]),
                .Q1   (fall[pin])
            );
        end
    endgenerate

    reg [7:0] rx_byte;
    reg       rx_dv, rx_er;

    always @(posedge clock) begin
        rx_byte <= {fall[3:0], rise[3:0]};
        rx_dv   <= rise[4];
        rx_er   <= rise[4] ^ fall[4];
    end

    // ==================================================================
    // Framing
    // ==================================================================
    reg         in_frame;
    reg  [10:0] count;
    reg  [1:0]  finish;
    reg  [3:0]  header_word;
    reg         header_busy;

    wire take_byte = in_frame && rx_dv;
    wire frame_end = in_frame && !rx_dv;
    wire odd       = count[0];

    always @(posedge clock)
        if (reset) begin
            in_frame <= 1'b0;
            count    <= 11'd0;
        end else if (!in_frame) begin
            count <= 11'd0;
            if (rx_dv && rx_byte == 8'hD5 && finish == 2'd0 && !header_busy)
                in_frame <= 1'b1;
        end else if (!rx_dv) begin
            in_frame <= 1'b0;
        end else if (count != 11'h7FF) begin
            count <= count + 11'd1;
        end

    // ==================================================================
    // FCS
    // ==================================================================
    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32_step fcs_step (
        .crc  (crc),
        .data (rx_byte),
        .next (crc_next)
    );

    reg error_seen;

    always @(posedge clock)
        if (!in_frame) begin
            crc        <= 32'hFFFFFFFF;
            error_seen <= 1'b0;
        end else if (take_byte) begin
            crc        <= crc_next;
            error_seen <= error_seen | rx_er;
        end

    // ==================================================================
    // Header fields
    // ==================================================================
    reg  [7:0]  high_byte;
    wire [15:0] word = {high_byte, rx_byte};

    reg         dest_ours, dest_broadcast;
    reg  [47:0] source_mac, peer_mac;
    reg  [15:0] ethertype;
    reg         version_ok, fragment_ok, arp_ok;
    reg  [15:0] total_length;
    reg  [7:0]  protocol;
    reg  [31:0] peer_ip, local_ip;
    reg  [7:0]  icmp_type, icmp_code;
    reg  [15:0] peer_port, destination_port, udp_length;
    reg         udp_checksum_zero;

    wire        is_arp  = ethertype == 16'h0806;
    wire        is_ipv4 = ethertype == 16'h0800;
    wire        is_icmp = protocol == 8'd1;
    wire        is_udp  = protocol == 8'd17;
    wire [7:0]  mac_byte = mac_address[8*(5 - count[2:0]) +: 8];
    wire [16:0] ip_end  = {1'b0, total_length} + 17'd14;
    wire        in_ip   = {6'd0, count} < ip_end;

    always @(posedge clock)
        if (take_byte) begin
            if (!odd)
                high_byte <= rx_byte;

            // Ethernet header
            if (count < 11'd6) begin
                dest_ours      <= (count == 11'd0 || dest_ours) && rx_byte == mac_byte;
                dest_broadcast <= (count == 11'd0 || dest_broadcast) && rx_byte == 8'hFF;
            end
            if (count >= 11'd6 && count < 11'd12) begin
                source_mac <= {source_mac[39:0], rx_byte};
                peer_mac   <= {peer_mac[39:0], rx_byte};
            end
            if (count == 11'd13)
                ethertype <= word;

            // IPv4 header
            if (count == 11'd14)
                version_ok <= rx_byte == 8'h45;
            if (count == 11'd17)
                total_length <= word;
            if (count == 11'd21)
                fragment_ok <= word[13:0] == 14'd0;
            if (count == 11'd23)
                protocol <= rx_byte;
            if (is_ipv4 && count >= 11'd26 && count < 11'd30)
                peer_ip <= {peer_ip[23:0], rx_byte};
            if (is_ipv4 && count >= 11'd30 && count < 11'd34)
                local_ip <= {local_ip[23:0], rx_byte};

            // ARP body
            if (count == 11'd15)
                arp_ok <= word == 16'h0001;
            if ((count == 11'd17 && word != 16'h0800) || (count == 11'd18 && rx_byte != 8'd6)
                || (count == 11'd19 && rx_byte != 8'd4) || (count == 11'd21 && word != 16'h0001))
                arp_ok <= 1'b0;
            if (is_arp && count >= 11'd22 && count < 11'd28)
                peer_mac <= {peer_mac[39:0], rx_byte};
            if (is_arp && count >= 11'd28 && count < 11'd32)
                peer_ip <= {peer_ip[23:0], rx_byte};
            if (is_arp && count >= 11'd38 && count < 11'd42)
                local_ip <= {local_ip[23:0], rx_byte};

            // ICMP and UDP headers
            if (count == 11'd34)
                icmp_type <= rx_byte;
            if (count == 11'd35) begin
                icmp_code <= rx_byte;
                peer_port <= word;
            end
            if (count == 11'd37)
                destination_port <= word;
            if (count == 11'd39)
                udp_length <= word;
            if (count == 11'd41)
                udp_checksum_zero <= word == 16'd0;
        end

    // ==================================================================
    // Checksums
    // ==================================================================
    // Sums keep their carry in bit 16 and add it back with the next word
    reg  [16:0] ip_sum, transport_sum, data_sum;

    wire        last_odd_byte = in_ip && !odd && {6'd0, count} == ip_end - 17'd1;
    wire [15:0] payload_word  = last_odd_byte ? {rx_byte, 8'h00} : word;
    wire        payload_step  = take_byte && in_ip && (odd || last_odd_byte);

    function [16:0] ones_add;
        input [16:0] sum;
        input [15:0] value;
        begin
            ones_add = {1'b0, sum[15:0]} + {16'd0, sum[16]} + {1'b0, value};
        end
    endfunction

    always @(posedge clock)
        if (!in_frame) begin
            ip_sum        <= 17'd0;
            transport_sum <= 17'd0;
            data_sum      <= 17'd0;
        end else if (take_byte) begin
            if (odd && count >= 11'd15 && count <= 11'd33)
                ip_sum <= ones_add(ip_sum, word);

            if (payload_step && count >= 11'd34)
                transport_sum <= ones_add(transport_sum, payload_word);
            else if (is_udp && odd && count >= 11'd27 && count <= 11'd33)
                transport_sum <= ones_add(transport_sum, word);
            else if (is_udp && count == 11'd36)
                transport_sum <= ones_add(transport_sum, 16'h0011);
            else if (is_udp && count == 11'd40)
                transport_sum <= ones_add(transport_sum, udp_length);

            if (payload_step && count >= 11'd38)
                data_sum <= ones_add(data_sum, payload_word);
        end

    function [15:0] ones_fold;
        input [16:0] sum;
        reg   [16:0] once;
        begin
            once      = {1'b0, sum[15:0]} + {16'd0, sum[16]};
            ones_fold = once[15:0] + {15'd0, once[16]};
        end
    endfunction

    // ==================================================================
    // Payload writes
    // ==================================================================
    reg  [10:0] base;
    reg         overflow;

    wire        candidate   = is_ipv4 && dest_ours && (is_icmp || (is_udp && destination_port == REG_PORT));
    wire [10:0] start       = is_icmp ? 11'd38 : 11'd42;
    wire [10:0] word_index  = (count - start) >> 1;
    wire [10:0] payload_at  = base + 11'd13 + word_index;
    wire [10:0] payload_gap = payload_at - write_release;
    wire        payload_put = payload_step && candidate && count >= start;

    // ==================================================================
    // Frame decision
    // ==================================================================
    reg  [10:0] length;
    reg  [15:0] ip_check, transport_check, reply_check;

    wire fcs_bad        = crc != FCS_RESIDUE || error_seen;
    wire length_bad     = length < 11'd64 || length > 11'd1518;
    wire ipv4_for_us    = is_ipv4 && dest_ours && version_ok && fragment_ok && local_ip == ip_address;
    wire ip_check_bad   = ipv4_for_us && ip_check != 16'hFFFF;
    wire ip_length_bad  = ipv4_for_us && (total_length < 16'd28 || {5'd0, length} < total_length + 16'd18
                                          || (is_udp && udp_length != total_length - 16'd20));
    wire transport_bad  = ipv4_for_us && transport_check != 16'hFFFF
                          && (is_icmp || (is_udp && !udp_checksum_zero));
    wire arp_for_us     = is_arp && (dest_ours || dest_broadcast) && arp_ok && local_ip == ip_address;
    wire echo_for_us    = is_icmp && icmp_type == 8'd8 && icmp_code == 8'd0;
    wire request_for_us = is_udp && destination_port == REG_PORT;
    wire frame_good     = !fcs_bad && !length_bad;
    wire taken          = frame_good && (arp_for_us || (ipv4_for_us && !ip_check_bad && !ip_length_bad
                                                        && !transport_bad && (echo_for_us || request_for_us)));

    wire [1:0]  kind        = is_arp ? KIND_ARP : (is_icmp ? KIND_ICMP : KIND_UDP);
    wire [10:0] payload_len = is_arp ? 11'd0 : (is_icmp ? total_length[10:0] - 11'd24
                                                        : total_length[10:0] - 11'd28);
    wire [10:0] record_end  = base + 11'd13 + ((payload_len + 11'd1) >> 1);
    wire [10:0] header_gap  = base + 11'd12 - write_release;
    wire        fits        = !overflow && header_gap < 11'd1024;

    // finish 1 folds the sums, finish 2 decides
    always @(posedge clock)
        if (reset)
            finish <= 2'd0;
        else if (frame_end)
            finish <= 2'd1;
        else if (finish == 2'd1)
            finish <= 2'd2;
        else
            finish <= 2'd0;

    always @(posedge clock) begin
        if (frame_end)
            length <= count;
        if (finish == 2'd1) begin
            ip_check        <= ones_fold(ip_sum);
            transport_check <= ones_fold(transport_sum);
            reply_check     <= ~ones_fold(data_sum);
        end
    end

    // ==================================================================
    // Counts
    // ==================================================================
    always @(posedge clock)
        if (finish == 2'd2) begin
            if (frame_good)
                frame_toggle <= ~frame_toggle;
            if (fcs_bad)
                fcs_toggle <= ~fcs_toggle;
            if (!fcs_bad && (length_bad || (!ip_check_bad && ip_length_bad)))
                length_toggle <= ~length_toggle;
            if (frame_good && (ip_check_bad || (!ip_length_bad && transport_bad)))
                checksum_toggle <= ~checksum_toggle;
            if (taken && !fits)
                overflow_toggle <= ~overflow_toggle;
        end

    // ==================================================================
    // Host MAC address for events
    // ==================================================================
    reg [31:0] host_ip_seen;

    always @(posedge clock) begin
        host_ip_seen <= host_ip_address;
        if (host_ip_seen != host_ip_address)
            learned_valid <= 1'b0;
        else if (finish == 2'd2 && frame_good && (is_ipv4 || is_arp) && peer_ip == host_ip_address) begin
            learned_mac   <= source_mac;
            learned_valid <= 1'b1;
        end
    end

    // ==================================================================
    // Buffer writes and record header
    // ==================================================================
    reg [15:0] header_data;

    always @(*)
        case (header_word)
            4'd0:    header_data = {kind, 3'd0, payload_len};
            4'd1:    header_data = peer_mac[47:32];
            4'd2:    header_data = peer_mac[31:16];
            4'd3:    header_data = peer_mac[15:0];
            4'd4:    header_data = peer_ip[31:16];
            4'd5:    header_data = peer_ip[15:0];
            4'd6:    header_data = mac_address[47:32];
            4'd7:    header_data = mac_address[31:16];
            4'd8:    header_data = mac_address[15:0];
            4'd9:    header_data = local_ip[31:16];
            4'd10:   header_data = local_ip[15:0];
            4'd11:   header_data = is_udp ? peer_port : 16'd0;
            default: header_data = is_icmp ? reply_check : 16'd0;
        endcase

    always @(posedge clock) begin
        write_enable <= 1'b0;
        if (reset) begin
            header_busy <= 1'b0;
            overflow    <= 1'b0;
        end else if (header_busy) begin
            write_enable  <= 1'b1;
            write_address <= base[9:0] + {6'd0, header_word};
            write_data    <= header_data;
            header_word   <= header_word + 4'd1;
            if (header_word == 4'd12) begin
                header_busy  <= 1'b0;
                write_commit <= record_end;
                base         <= record_end;
            end
        end else if (finish == 2'd2) begin
            header_word <= 4'd0;
            header_busy <= taken && fits;
        end else if (!in_frame) begin
            if (finish == 2'd0)
                overflow <= 1'b0;
        end else if (payload_put) begin
            if (payload_gap >= 11'd1024)
                overflow <= 1'b1;
            else begin
                write_enable  <= 1'b1;
                write_address <= payload_at[9:0];
                write_data    <= payload_word;
            end
        end
    end

    initial begin
        write_commit    = 11'd0;
        base            = 11'd0;
        learned_valid   = 1'b0;
        learned_mac     = 48'd0;
        frame_toggle    = 1'b0;
        fcs_toggle      = 1'b0;
        length_toggle   = 1'b0;
        checksum_toggle = 1'b0;
        overflow_toggle = 1'b0;
        header_busy     = 1'b0;
        finish          = 2'd0;
        in_frame        = 1'b0;
    end

endmodule
