// ======================================================================
// host_receive.v  RGMII receive MAC and frame parser
// ======================================================================
`default_nettype none

module host_receive #(
    parameter IO_CELLS = 1
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [31:0] host_ip_address,

    // receive buffer write side
    output reg         buffer_write,
    output reg  [9:0]  buffer_address,
    output reg  [17:0] buffer_data,
    output reg  [10:0] write_pointer_gray,
    input  wire [10:0] read_pointer,

    output reg  [47:0] learnt_mac,
    output reg         learnt_valid,

    // one toggle per counted frame
    output reg         frame_toggle,
    output reg         fcs_toggle,
    output reg         length_toggle,
    output reg         checksum_toggle,
    output reg         overflow_toggle
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [15:0] REG_PORT    = 16'd5000;

    localparam [1:0] KIND_ARP      = 2'd1;
    localparam [1:0] KIND_ECHO     = 2'd2;
    localparam [1:0] KIND_REGISTER = 2'd3;

    // ------------------------------------------------------------------
    // DDR capture
    // ------------------------------------------------------------------
    wire [4:0] pads = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rise, fall;

    // Out of context the cells are replaced by fabric flip-flops on both
    // edges, because they need a pad
    genvar pin;
    generate
        if (IO_CELLS) begin : cells
            for (pin = 0; pin < 5; pin = pin + 1) begin : capture
                IDDRX1F sampler (
                    .D    (pads[pin]),
                    .SCLK (clock),
                    .RST  (1'b0),
                    .Q0   (rise[pin]),
                    .Q1   (fall[pin])
                );
            end
        end else begin : fabric
            reg [4:0] rise_sample, rise_held, fall_sample, fall_held;
            always @(negedge clock)
                fall_sample <= pads;
            always @(posedge clock) begin
                rise_sample <= pads;
                rise_held   <= rise_sample;
                fall_held   <= fall_sample;
            end
            assign rise = rise_held;
            assign fall = fall_held;
        end
    endgenerate

    reg [7:0] data;
    reg       data_valid;
    reg       data_error;

    // The capture delays the pins by two cycles, so the reset is delayed to
    // match. A frame that was on the pins during the reset reads as idle to
    // its end, instead of being taken from a 0xD5 byte of its preamble or body.
    reg [1:0] reset_delay;
    reg       skip_frame;

    initial begin
        reset_delay = 2'b11;
        skip_frame  = 1'b0;
    end

    always @(posedge clock) begin
        reset_delay <= {reset_delay[0], reset};
        skip_frame  <= rise[4] && (reset_delay[1] || skip_frame);
        data        <= {fall[3:0], rise[3:0]};
        data_valid  <= rise[4] && !(reset_delay[1] || skip_frame);
        data_error  <= rise[4] ^ fall[4];
    end

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------
    // A sum is good when it is all ones once its last carry is added
    function automatic all_ones;
        input [16:0] sum;
        begin
            all_ones = sum[15:0] == (sum[16] ? 16'hFFFE : 16'hFFFF);
        end
    endfunction

    function automatic [7:0] octet_of;
        input [31:0] value;
        input [1:0]  position;
        begin
            case (position)
                2'd0:    octet_of = value[31:24];
                2'd1:    octet_of = value[23:16];
                2'd2:    octet_of = value[15:8];
                default: octet_of = value[7:0];
            endcase
        end
    endfunction

    function automatic [7:0] arp_constant;
        input [2:0] position;
        begin
            case (position)
                3'd1:    arp_constant = 8'h01;
                3'd2:    arp_constant = 8'h08;
                3'd4:    arp_constant = 8'h06;
                3'd5:    arp_constant = 8'h04;
                3'd7:    arp_constant = 8'h01;
                default: arp_constant = 8'h00;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Frame delimiting
    // ------------------------------------------------------------------
    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] BODY     = 2'd2;
    localparam [1:0] SKIP     = 2'd3;

    reg [1:0]  state;
    reg [10:0] index;
    reg [31:0] crc;
    reg        error_seen;
    reg [7:0]  previous;
    reg [3:0]  closing;

    wire       body_end  = state == BODY && !data_valid;

    wire [15:0] word     = {previous, data};
    wire [31:0] crc_next;

    host_crc check (
        .value (crc),
        .octet (data),
        .next  (crc_next)
    );

    always @(posedge clock) begin
        case (state)
            IDLE:
                if (data_valid)
                    state <= closing != 4'd0 ? SKIP : data == 8'hD5 ? BODY : PREAMBLE;
            PREAMBLE:
                if (!data_valid)
                    state <= IDLE;
                else if (data == 8'hD5)
                    state <= BODY;
            BODY:
                if (!data_valid)
                    state <= IDLE;
            default:
                if (!data_valid)
                    state <= IDLE;
        endcase

        if (state != BODY) begin
            index      <= 11'd0;
            crc        <= 32'hFFFFFFFF;
            error_seen <= 1'b0;
        end else if (data_valid) begin
            if (index != 11'h7FF)
                index <= index + 11'd1;
            crc        <= crc_next;
            error_seen <= error_seen | data_error;
            previous   <= data;
        end

        if (reset)
            state <= IDLE;
    end

    // ------------------------------------------------------------------
    // Field checks, one byte a cycle
    // ------------------------------------------------------------------
    reg        mac_match, broadcast;
    reg [47:0] source_mac;
    reg        arp_type, ip_type;
    reg        arp_fields;
    reg        ip_version;
    reg [15:0] total_length;
    reg        whole_datagram;
    reg [7:0]  protocol;
    reg        destination_match;
    reg        source_is_host;
    reg        sender_is_host;
    reg        target_match;
    reg        echo_request;
    reg [15:0] destination_port;
    reg [15:0] udp_length;
    reg [15:0] udp_checksum;
    reg [16:0] header_sum;
    reg [16:0] payload_sum;
    reg [15:0] payload_term;
    reg        payload_add;


    // The ranges and the first bytes of the address fields are decoded a
    // cycle ahead of their byte. The index steps on every byte of the body,
    // so the byte before each range is decoded.
    function automatic [8:0] ranges_after;
        input [5:0] position;
        begin
            ranges_after[0] = position >= 6'd5  && position <= 6'd10;
            ranges_after[1] = position >= 6'd13 && position <= 6'd20;
            ranges_after[2] = position >= 6'd25 && position <= 6'd28;
            ranges_after[3] = position >= 6'd27 && position <= 6'd30;
            ranges_after[4] = position >= 6'd29 && position <= 6'd32;
            ranges_after[5] = position >= 6'd37 && position <= 6'd40;
            ranges_after[6] = position >= 6'd14 && position <= 6'd32;
            ranges_after[7] = position >= 6'd26 && position <= 6'd32;
            ranges_after[8] = position >= 6'd33;
        end
    endfunction

    reg  [8:0] field;
    reg  [3:0] field_first;
    wire       early = index[10:6] == 5'd0;

    always @(posedge clock) begin
        field       <= state != BODY ? 9'd0 : early ? ranges_after(index[5:0]) : 9'h100;
        field_first <= {4{state == BODY && early}} &
                       {index[5:0] == 6'd37, index[5:0] == 6'd29, index[5:0] == 6'd27, index[5:0] == 6'd25};
    end
    reg  [10:0] payload_left;

    // Terms of the ICMP or UDP sum. A UDP datagram adds its pseudo-header
    // on the way: the protocol byte, both addresses, and its length twice
    // (once as a ones' complement rotation).
    // The protocol test and the count of payload bytes left are kept as
    // flags beside their registers, off the path into the sums
    reg  udp;
    reg  payload_live, payload_last;

    always @(*) begin
        payload_add  = 1'b0;
        payload_term = word;
        if (early && index[5:0] == 6'd23 && data == 8'd17) begin
            payload_add  = 1'b1;
            payload_term = {8'd0, data};
        end else if (index[0] && field[7] && udp)
            payload_add = 1'b1;
        else if (field[8] && payload_live) begin
            payload_add = index[0] || payload_last;
            if (!index[0])
                payload_term = {data, 8'd0};
            else if (early && index[5:0] == 6'd39 && udp)
                payload_term = {word[14:0], word[15]};
        end
    end

    // Addresses of the frame, taken while no frame is received or closing,
    // so that a frame is checked and learnt against the addresses in force
    // when its reception started
    wire       between = state == IDLE && closing == 4'd0;
    reg [39:0] frame_mac;
    reg [31:0] frame_ip;
    reg [31:0] frame_host_ip;

    always @(posedge clock)
        if (between) begin
            frame_mac     <= mac_address[39:0];
            frame_ip      <= ip_address;
            frame_host_ip <= host_ip_address;
        end

    // The address bytes are chosen a cycle ahead, so that the compares do
    // not wait for the index decode. The destination MAC address steps
    // one-hot, and the IPv4 addresses by the index, whose low bits give
    // the byte of each field.
    reg [5:0] mac_step;
    reg [7:0] mac_expected;
    reg [7:0] mac_previous;
    reg [7:0] ip_expected;
    reg [7:0] host_expected;
    reg [7:0] sender_expected;

    always @(posedge clock) begin
        if (between) begin
            mac_expected    <= mac_address[47:40];
            ip_expected     <= octet_of(ip_address, 2'd2);
            host_expected   <= octet_of(host_ip_address, 2'd2);
            sender_expected <= octet_of(host_ip_address, 2'd0);
        end else if (state == BODY && data_valid) begin
            ip_expected     <= octet_of(frame_ip, index[1:0] + 2'd3);
            host_expected   <= octet_of(frame_host_ip, index[1:0] + 2'd3);
            sender_expected <= octet_of(frame_host_ip, index[1:0] + 2'd1);
        end

        if (state != BODY) begin
            mac_step     <= 6'b000001;
        end else if (data_valid) begin
            mac_step     <= {mac_step[4:0], 1'b0};
            mac_previous <= mac_expected;
            case (1'b1)
                mac_step[0]: mac_expected <= frame_mac[39:32];
                mac_step[1]: mac_expected <= frame_mac[31:24];
                mac_step[2]: mac_expected <= frame_mac[23:16];
                mac_step[3]: mac_expected <= frame_mac[15:8];
                default:     mac_expected <= frame_mac[7:0];
            endcase
            if (mac_step != 6'd0) begin
                mac_match <= (mac_step[0] || mac_match) && data == mac_expected;
                broadcast <= (mac_step[0] || broadcast) && data == 8'hFF;
            end
        end
    end

    always @(posedge clock) begin
        // take_arp samples the ARP fields two cycles after the frame, so
        // they are set again only once no frame is closing
        if (state != BODY) begin
            header_sum <= 17'd0;
            if (closing == 4'd0)
                arp_fields <= 1'b1;
        end else if (data_valid) begin
            // addresses and type, all within the first 64 bytes
            if (index[10:6] == 5'd0)
                case (index[5:0])
                    6'd13: begin
                        arp_type <= word == 16'h0806;
                        ip_type  <= word == 16'h0800;
                    end
                    6'd14: ip_version <= data == 8'h45;
                    6'd17: total_length <= word;
                    6'd21: whole_datagram <= (word & 16'h3FFF) == 16'd0;
                    6'd23: begin
                        protocol <= data;
                        udp      <= data == 8'd17;
                    end
                    6'd34: echo_request <= data == 8'h08;
                    6'd35: echo_request <= echo_request & (data == 8'h00);
                    6'd37: destination_port <= word;
                    6'd39: udp_length <= word;
                    6'd41: udp_checksum <= word;
                    default: ;
                endcase

            // bytes of the ICMP message or UDP datagram still to come
            if (index == 11'd33) begin
                payload_left <= total_length[15:11] != 5'd0 ? 11'd0 : total_length[10:0] - 11'd20;
                payload_live <= total_length[15:11] == 5'd0 && total_length[10:0] != 11'd20;
                payload_last <= total_length[15:11] == 5'd0 && total_length[10:0] == 11'd21;
            end else if (field[8] && payload_live) begin
                payload_left <= payload_left - 11'd1;
                payload_live <= payload_left != 11'd1;
                payload_last <= payload_left == 11'd2;
            end

            if (field[0])
                source_mac <= {source_mac[39:0], data};

            if (field[1])
                arp_fields <= arp_fields & (data == arp_constant(index[2:0] - 3'd6));

            // byte-serial address compares
            if (field[2])
                source_is_host <= (field_first[0] || source_is_host) && data == host_expected;
            if (field[3])
                sender_is_host <= (field_first[1] || sender_is_host) && data == sender_expected;
            if (field[4])
                destination_match <= (field_first[2] || destination_match) && data == ip_expected;
            if (field[5])
                target_match <= (field_first[3] || target_match) && data == ip_expected;

            // ones' complement sums, each carry added back with the next
            // word
            if (index[0] && field[6])
                header_sum <= {1'b0, header_sum[15:0]} + {1'b0, word} + {16'd0, header_sum[16]};
        end
    end

    // ------------------------------------------------------------------
    // Buffer writes
    // ------------------------------------------------------------------
    reg [10:0] record_start;
    reg [10:0] write_pointer;
    reg        overflow;

    wire full = write_pointer - read_pointer > 11'd1023;

    reg        commit;
    reg [1:0]  commit_kind;

    always @(posedge clock) begin
        buffer_write <= 1'b0;

        if (state != BODY && closing == 4'd0) begin
            write_pointer <= record_start + 11'd1;
            overflow      <= 1'b0;
        end else if (data_valid && index[0]) begin
            if (full) begin
                overflow <= 1'b1;
            end else begin
                buffer_write   <= 1'b1;
                buffer_address <= write_pointer[9:0];
                buffer_data    <= {2'b00, word};
                write_pointer  <= write_pointer + 11'd1;
                // The record keeps the address that the destination was
                // compared with, so that an ARP reply, whose request may be a
                // broadcast, leaves from the MAC address it was taken under
                if (mac_step[1] || mac_step[3] || mac_step[5])
                    buffer_data <= {2'b00, mac_previous, mac_expected};
            end
        end

        // the record's own word goes first in the buffer, written last
        if (commit) begin
            buffer_write   <= 1'b1;
            buffer_address <= record_start[9:0];
            buffer_data    <= {commit_kind, 6'd0, write_pointer[9:0] - record_start[9:0]};
            record_start   <= write_pointer;
        end

        write_pointer_gray <= record_start ^ (record_start >> 1);
    end

    // ------------------------------------------------------------------
    // End of frame
    // ------------------------------------------------------------------
    reg [10:0] length;
    reg [10:0] length_limit;
    reg        fcs_good;
    reg        header_good;
    reg        l4_good;

    // the payload sum takes its terms one cycle late, for timing
    reg [15:0] term;
    reg        term_valid;

    always @(posedge clock) begin
        term_valid <= state == BODY && data_valid && payload_add;
        term       <= payload_term;
        if (term_valid)
            payload_sum <= {1'b0, payload_sum[15:0]} + {1'b0, term} + {16'd0, payload_sum[16]};
        else if (state != BODY)
            payload_sum <= 17'd0;
        if (closing[0])
            l4_good <= all_ones(payload_sum);
    end

    always @(posedge clock) begin
        closing <= {closing[2:0], body_end};

        if (body_end) begin
            length       <= index;
            length_limit <= index - 11'd18;
            fcs_good     <= crc == CRC_RESIDUE && !error_seen;
            header_good  <= all_ones(header_sum);
        end

        if (reset)
            closing <= 4'd0;
    end

    reg length_good, lengths_bad;

    always @(posedge clock)
        if (closing[0]) begin
            length_good <= length >= 11'd64 && length <= 11'd1518;
            lengths_bad <= total_length < 16'd28 || total_length > {5'd0, length_limit} ||
                           (protocol == 8'd17 && udp_length != total_length - 16'd20);
        end

    wire ipv4 = ip_type && mac_match && ip_version && whole_datagram && destination_match;

    // frame classes, registered a cycle before the decision for timing
    reg ipv4_seen, sums_bad, take_arp, take_echo, take_request, from_host;

    always @(posedge clock)
        if (closing[1]) begin
            ipv4_seen    <= ipv4;
            sums_bad     <= (protocol == 8'd1 || (protocol == 8'd17 && udp_checksum != 16'd0)) && !l4_good;
            take_arp     <= arp_type && (mac_match || broadcast) && arp_fields && target_match;
            take_echo    <= ipv4 && protocol == 8'd1 && echo_request;
            take_request <= ipv4 && protocol == 8'd17 && destination_port == REG_PORT;
            from_host    <= (ip_type && source_is_host) || (arp_type && sender_is_host);
        end

    reg [31:0] learnt_host_ip;
    reg        learn;

    always @(posedge clock) begin
        commit <= 1'b0;
        learn  <= 1'b0;

        if (closing[2] && !reset) begin
            if (!fcs_good)
                fcs_toggle <= ~fcs_toggle;
            else if (!length_good)
                length_toggle <= ~length_toggle;
            else begin
                frame_toggle <= ~frame_toggle;
                if (ipv4_seen && !header_good)
                    checksum_toggle <= ~checksum_toggle;
                else if (ipv4_seen && lengths_bad)
                    length_toggle <= ~length_toggle;
                else if (ipv4_seen && sums_bad)
                    checksum_toggle <= ~checksum_toggle;
                else begin
                    if ((take_echo || take_request) && overflow)
                        overflow_toggle <= ~overflow_toggle;
                    else if (take_arp || take_echo || take_request) begin
                        commit      <= !overflow;
                        commit_kind <= take_arp ? KIND_ARP : take_echo ? KIND_ECHO : KIND_REGISTER;
                    end
                    learn <= from_host;
                end
            end
        end

        // learnt a cycle after the decision, because its enable reaches
        // 81 flip-flops
        if (learn) begin
            learnt_mac     <= source_mac;
            learnt_valid   <= 1'b1;
            learnt_host_ip <= frame_host_ip;
        end

        // a new host address forgets the learnt MAC
        if (learnt_valid && learnt_host_ip != host_ip_address)
            learnt_valid <= 1'b0;
    end

    initial begin
        state           = IDLE;
        closing         = 4'd0;
        commit          = 1'b0;
        record_start    = 11'd0;
        learnt_valid    = 1'b0;
        learn           = 1'b0;
        frame_toggle    = 1'b0;
        fcs_toggle      = 1'b0;
        length_toggle   = 1'b0;
        checksum_toggle = 1'b0;
        overflow_toggle = 1'b0;
    end

endmodule
`default_nettype wire
