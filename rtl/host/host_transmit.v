// ======================================================================
// host_transmit.v  RGMII transmit MAC and frame builder
// ======================================================================
module host_transmit (
    input  wire        clock,
    input  wire        clock90,
    input  wire        reset,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [31:0] host_ip_address,
    input  wire [15:0] host_port,
    input  wire [47:0] learned_mac,
    input  wire        learned_valid,

    output reg  [9:0]  read_address,
    input  wire [15:0] read_data,
    output reg  [10:0] read_release,
    input  wire [10:0] read_commit,

    input  wire        event_ready,
    input  wire [10:0] event_length,
    input  wire [7:0]  event_data,
    output wire        event_next,
    output reg         event_done,

    output reg         event_sent_toggle,
    output reg         event_discard_toggle
);

    localparam [1:0] KIND_ARP   = 2'd0;
    localparam [1:0] KIND_ICMP  = 2'd1;
    localparam [1:0] KIND_EVENT = 2'd3;

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] LOAD     = 3'd1;
    localparam [2:0] PREAMBLE = 3'd2;
    localparam [2:0] DATA     = 3'd3;
    localparam [2:0] FCS      = 3'd4;
    localparam [2:0] GAP      = 3'd5;

    // ==================================================================
    // Frame header
    // ==================================================================
    reg [2:0]  state;
    reg [3:0]  step;
    reg [10:0] position;

    reg [1:0]  kind;
    reg [10:0] payload_length;
    reg [47:0] peer_mac, local_mac;
    reg [31:0] peer_ip, local_ip;
    reg [15:0] peer_port, icmp_check, ip_check;
    reg [16:0] ip_sum;

    wire        is_arp      = kind == KIND_ARP;
    wire        is_icmp     = kind == KIND_ICMP;
    wire [10:0] start       = is_icmp ? 11'd38 : 11'd42;
    wire [10:0] body        = is_arp ? 11'd28 : (is_icmp ? 11'd24 : 11'd28) + payload_length;
    wire [10:0] data_end    = start + payload_length;
    wire [10:0] frame_bytes = (11'd14 + body < 11'd60) ? 11'd60 : 11'd14 + body;
    wire [15:0] total       = {5'd0, body};
    wire [15:0] udp_length  = {5'd0, payload_length} + 16'd8;

    // Reply payload words are fetched one byte ahead
    wire [9:0] fetch_index = position[10:1] + {9'd0, position[0]} - start[10:1];

    always @(*)
        if (state == LOAD)
            read_address = read_release[9:0] + {6'd0, step};
        else
            read_address = read_release[9:0] + 10'd13 + fetch_index;

    // ==================================================================
    // Frame bytes
    // ==================================================================
    reg [7:0] frame_byte;

    always @(*) begin
        frame_byte = 8'h00;
        if (position < 11'd6)
            frame_byte = peer_mac[8*(5 - position[2:0]) +: 8];
        else if (position < 11'd12)
            frame_byte = local_mac[8*(11 - position[3:0]) +: 8];
        else if (position == 11'd12)
            frame_byte = 8'h08;
        else if (position == 11'd13)
            frame_byte = is_arp ? 8'h06 : 8'h00;
        else if (is_arp) begin
            case (position[5:0])
                6'd15:   frame_byte = 8'h01;
                6'd16:   frame_byte = 8'h08;
                6'd18:   frame_byte = 8'h06;
                6'd19:   frame_byte = 8'h04;
                6'd21:   frame_byte = 8'h02;
                6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
                         frame_byte = local_mac[8*(27 - position[5:0]) +: 8];
                6'd28, 6'd29, 6'd30, 6'd31:
                         frame_byte = local_ip[8*(31 - position[5:0]) +: 8];
                6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
                         frame_byte = peer_mac[8*(37 - position[5:0]) +: 8];
                6'd38, 6'd39, 6'd40, 6'd41:
                         frame_byte = peer_ip[8*(41 - position[5:0]) +: 8];
                default: frame_byte = 8'h00;
            endcase
            if (position >= 11'd42)
                frame_byte = 8'h00;
        end else if (position < start) begin
            case (position[5:0])
                6'd14:   frame_byte = 8'h45;
                6'd16:   frame_byte = total[15:8];
                6'd17:   frame_byte = total[7:0];
                6'd20:   frame_byte = 8'h40;
                6'd22:   frame_byte = 8'h40;
                6'd23:   frame_byte = is_icmp ? 8'd1 : 8'd17;
                6'd24:   frame_byte = ip_check[15:8];
                6'd25:   frame_byte = ip_check[7:0];
                6'd26, 6'd27, 6'd28, 6'd29:
                         frame_byte = local_ip[8*(29 - position[5:0]) +: 8];
                6'd30, 6'd31, 6'd32, 6'd33:
                         frame_byte = peer_ip[8*(33 - position[5:0]) +: 8];
                6'd34:   frame_byte = is_icmp ? 8'h00 : 8'h13;
                6'd35:   frame_byte = is_icmp ? 8'h00 : (kind == KIND_EVENT ? 8'h89 : 8'h88);
                6'd36:   frame_byte = is_icmp ? icmp_check[15:8] : peer_port[15:8];
                6'd37:   frame_byte = is_icmp ? icmp_check[7:0] : peer_port[7:0];
                6'd38:   frame_byte = udp_length[15:8];
                6'd39:   frame_byte = udp_length[7:0];
                default: frame_byte = 8'h00;
            endcase
        end else if (position < data_end) begin
            if (kind == KIND_EVENT)
                frame_byte = event_data;
            else
                frame_byte = (position[0] == start[0]) ? read_data[15:8] : read_data[7:0];
        end
    end

    // ==================================================================
    // FCS
    // ==================================================================
    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32_step fcs_step (
        .crc  (crc),
        .data (frame_byte),
        .next (crc_next)
    );

    // ==================================================================
    // Sequence
    // ==================================================================
    reg [7:0] tx_byte;
    reg       tx_en;

    wire reply_waiting = read_commit != read_release;

    // Each event byte is taken in the cycle that event_next is high
    assign event_next = state == DATA && kind == KIND_EVENT && position >= start && position < data_end;

    always @(posedge clock) begin
        event_done <= 1'b0;
        if (reset) begin
            state <= IDLE;
            tx_en <= 1'b0;
        end else
            case (state)
                IDLE: begin
                    tx_en <= 1'b0;
                    step  <= 4'd0;
                    if (reply_waiting)
                        state <= LOAD;
                    else if (event_ready && learned_valid) begin
                        kind           <= KIND_EVENT;
                        payload_length <= event_length;
                        peer_mac       <= learned_mac;
                        peer_ip        <= host_ip_address;
                        local_mac      <= mac_address;
                        local_ip       <= ip_address;
                        peer_port      <= host_port;
                        state          <= PREAMBLE;
                    end else if (event_ready) begin
                        event_done           <= 1'b1;
                        event_discard_toggle <= ~event_discard_toggle;
                        step                 <= 4'd0;
                        state                <= GAP;
                    end
                end

                // Header words arrive one cycle after their address
                LOAD: begin
                    step <= step + 4'd1;
                    case (step)
                        4'd1:  {kind, payload_length} <= {read_data[15:14], read_data[10:0]};
                        4'd2:  peer_mac[47:32]  <= read_data;
                        4'd3:  peer_mac[31:16]  <= read_data;
                        4'd4:  peer_mac[15:0]   <= read_data;
                        4'd5:  peer_ip[31:16]   <= read_data;
                        4'd6:  peer_ip[15:0]    <= read_data;
                        4'd7:  local_mac[47:32] <= read_data;
                        4'd8:  local_mac[31:16] <= read_data;
                        4'd9:  local_mac[15:0]  <= read_data;
                        4'd10: local_ip[31:16]  <= read_data;
                        4'd11: local_ip[15:0]   <= read_data;
                        4'd12: peer_port        <= read_data;
                        4'd13: icmp_check       <= read_data;
                        default: ;
                    endcase
                    if (step == 4'd13) begin
                        step  <= 4'd0;
                        state <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    tx_en    <= 1'b1;
                    tx_byte  <= (step == 4'd7) ? 8'hD5 : 8'h55;
                    step     <= step + 4'd1;
                    position <= 11'd0;
                    crc      <= 32'hFFFFFFFF;
                    if (step == 4'd7)
                        state <= DATA;
                end

                DATA: begin
                    tx_byte  <= frame_byte;
                    crc      <= crc_next;
                    position <= position + 11'd1;
                    if (position == frame_bytes - 11'd1) begin
                        step  <= 4'd0;
                        state <= FCS;
                    end
                end

                FCS: begin
                    tx_byte <= ~crc[8*step[1:0] +: 8];
                    step    <= step + 4'd1;
                    if (step == 4'd3) begin
                        step  <= 4'd0;
                        state <= GAP;
                        if (kind == KIND_EVENT) begin
                            event_done        <= 1'b1;
                            event_sent_toggle <= ~event_sent_toggle;
                        end else
                            read_release <= read_release + 11'd13 + ((payload_length + 11'd1) >> 1);
                    end
                end

                default: begin
                    tx_en <= 1'b0;
                    step  <= step + 4'd1;
                    if (step == 4'd11)
                        state <= IDLE;
                end
            endcase
    end

    // IP header checksum, one word per preamble byte
    always @(posedge clock)
        if (state == PREAMBLE)
            case (step)
                4'd0: ip_sum <= is_icmp ? 17'h0C501 : 17'h0C511;
                4'd1: ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, total};
                4'd2: ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, local_ip[31:16]};
                4'd3: ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, local_ip[15:0]};
                4'd4: ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, peer_ip[31:16]};
                4'd5: ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, peer_ip[15:0]};
                4'd6: ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]};
                default: ip_check <= ~(ip_sum[15:0] + {15'd0, ip_sum[16]});
            endcase

    // ==================================================================
    // Pins
    // ==================================================================
    ODDRX1F clock_register (
        .SCLK (clock90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

    ODDRX1F control_register (
        .SCLK (clock),
        .RST  (1'b0),
        .D0   (tx_en),
        .D1   (tx_en),
        .Q    (rgmii_tx_ctl)
    );

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : drive
            ODDRX1F output_register (
                .SCLK (clock),
                .RST  (1'b0),
                .D0   (tx_byte[pin]),
                .D1   (tx_byte[pin + 4]),
                .Q    (rgmii_txd[pin])
            );
        end
    endgenerate

    initial begin
        state                = IDLE;
        tx_en                = 1'b0;
        tx_byte              = 8'h00;
        read_release         = 11'd0;
        event_sent_toggle    = 1'b0;
        event_discard_toggle = 1'b0;
        event_done           = 1'b0;
    end

endmodule
