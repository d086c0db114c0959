// =============================================================================
// tb_rgmii_phy.v
// RGMII PHY and MDIO model for testbenches
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module tb_rgmii_phy #(
    parameter [4:0]  PHY_ADDRESS = 5'd1,
    parameter [47:0] HOST_MAC    = 48'h02_00_00_00_00_01,
    parameter [31:0] HOST_IP     = 32'hC0A80101
) (
    output reg        rxc,
    output reg        rx_ctl,
    output reg  [3:0] rxd,
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    input  wire       mdc,
    inout  wire       mdio
);

    // =========================================================================
    // Receive clock
    // =========================================================================

    // Data change on the PHY's own clock and RXC leaves 2 ns later (RGMII
    // internal delay on), so the board samples mid-bit.
    reg phy_clock = 1'b0;
    always #4 phy_clock = ~phy_clock;
    always @(phy_clock) rxc <= #2 phy_clock;

    initial begin
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        rxd    = 4'd0;
    end

    // =========================================================================
    // Frames toward the board
    // =========================================================================

    reg [7:0] frame [0:2047];
    integer   frame_length;

    task drive_byte;
        input [7:0] value;
        input       valid;
        input       error;
        begin
            @(posedge phy_clock);
            rxd    <= value[3:0];
            rx_ctl <= valid;
            @(negedge phy_clock);
            rxd    <= value[7:4];
            rx_ctl <= valid ^ error;
        end
    endtask

    // frame[] holds the bytes after the SFD, FCS included; RX_ER is
    // asserted with byte error_index (none when negative)
    task send_frame;
        input integer length;
        input integer gap;
        input integer error_index;
        integer position;
        begin
            for (position = 0; position < 7; position = position + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (position = 0; position < length; position = position + 1)
                drive_byte(frame[position], 1'b1, position == error_index);
            for (position = 0; position < gap; position = position + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    function [31:0] crc_step;
        input [31:0] value;
        input [7:0]  octet;
        integer step;
        begin
            crc_step = value ^ {24'd0, octet};
            for (step = 0; step < 8; step = step + 1)
                crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    task append_fcs;
        integer position;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (position = 0; position < frame_length; position = position + 1)
                crc = crc_step(crc, frame[position]);
            crc = ~crc;
            for (position = 0; position < 4; position = position + 1)
                frame[frame_length + position] = crc[8*position +: 8];
            frame_length = frame_length + 4;
        end
    endtask

    task put16;
        input integer position;
        input [15:0] value;
        begin
            frame[position]     = value[15:8];
            frame[position + 1] = value[7:0];
        end
    endtask

    // Register request from HOST_MAC/HOST_IP port 6000 to the board
    reg [31:0] request_data [0:63];

    task register_request;
        input [47:0] board_mac;
        input [31:0] board_ip;
        input [15:0] sequence_number;
        input [7:0]  opcode;
        input [7:0]  count;
        input [31:0] address;
        integer payload, position;
        reg [31:0] sum;
        begin
            payload = (opcode == 8'd2) ? 8 + 4 * count : 8;
            for (position = 0; position < 2048; position = position + 1)
                frame[position] = 8'h00;
            put16(0, board_mac[47:32]);  put16(2, board_mac[31:16]);  put16(4, board_mac[15:0]);
            put16(6, HOST_MAC[47:32]);   put16(8, HOST_MAC[31:16]);   put16(10, HOST_MAC[15:0]);
            put16(12, 16'h0800);         put16(14, 16'h4500);         put16(16, 28 + payload);
            put16(18, 16'h0000);         put16(20, 16'h4000);         put16(22, 16'h4011);
            put16(26, HOST_IP[31:16]);   put16(28, HOST_IP[15:0]);
            put16(30, board_ip[31:16]);  put16(32, board_ip[15:0]);
            put16(34, 16'd6000);         put16(36, 16'd5000);         put16(38, 8 + payload);
            put16(40, 16'h0000);
            put16(42, sequence_number);         put16(44, {opcode, count});
            put16(46, address[31:16]);   put16(48, address[15:0]);
            if (opcode == 8'd2)
                for (position = 0; position < count; position = position + 1) begin
                    put16(50 + 4 * position, request_data[position][31:16]);
                    put16(52 + 4 * position, request_data[position][15:0]);
                end
            sum = 32'd0;
            for (position = 14; position < 34; position = position + 2)
                sum = sum + {frame[position], frame[position + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            put16(24, ~sum[15:0]);
            frame_length = 42 + payload < 60 ? 60 : 42 + payload;
            append_fcs;
            send_frame(frame_length, 12, -1);
        end
    endtask

    // =========================================================================
    // Frames from the board
    // =========================================================================

    reg [7:0]  reply [0:2047];
    integer    reply_length;
    reg        reply_fcs_good;
    integer    replies;
    event      reply_seen;

    reg [3:0]  low_nibble;
    reg        low_valid;
    reg [7:0]  octet;
    reg        in_frame, after_sfd;
    integer    byte_count;
    reg [31:0] reply_crc;

    initial begin
        replies  = 0;
        in_frame = 1'b0;
    end

    always @(posedge txc) begin
        low_nibble = txd;
        low_valid  = tx_ctl;
    end

    always @(negedge txc) begin
        octet = {txd, low_nibble};
        if (low_valid) begin
            if (!in_frame) begin
                in_frame   = 1'b1;
                after_sfd  = 1'b0;
                byte_count = 0;
                reply_crc  = 32'hFFFFFFFF;
            end
            if (after_sfd) begin
                reply[byte_count] = octet;
                reply_crc         = crc_step(reply_crc, octet);
                byte_count        = byte_count + 1;
            end else if (octet == 8'hD5)
                after_sfd = 1'b1;
        end else if (in_frame) begin
            in_frame       = 1'b0;
            reply_length   = byte_count;
            reply_fcs_good = reply_crc == 32'hDEBB20E3;
            replies        = replies + 1;
            -> reply_seen;
        end
    end

    // Waits for the next frame from the board, or for timeout_ns
    task collect_reply;
        input integer timeout_ns;
        output        received;
        integer       replies_before;
        begin
            replies_before = replies;
            fork : wait_reply
                begin
                    @(reply_seen);
                    disable wait_reply;
                end
                begin
                    #(timeout_ns);
                    disable wait_reply;
                end
            join
            received = replies != replies_before;
        end
    endtask

    // =========================================================================
    // MDIO
    // =========================================================================

    reg [15:0] phy_register [0:31];
    reg        mdio_drive, mdio_value;
    integer    ones, position_mdio, index;
    reg        mdio_frame, mdio_read;
    reg [4:0]  mdio_phy, mdio_register;
    reg [15:0] mdio_data;
    integer    mdio_writes;

    assign mdio = mdio_drive ? mdio_value : 1'bz;

    initial begin
        for (index = 0; index < 32; index = index + 1)
            phy_register[index] = 16'hA500 | index;
        mdio_drive    = 1'b0;
        mdio_value    = 1'b1;
        ones          = 0;
        mdio_frame    = 1'b0;
        mdio_writes   = 0;
        position_mdio = 0;
    end

    always @(posedge mdc) begin
        if (!mdio_frame) begin
            if (mdio === 1'b0 && ones >= 32) begin
                mdio_frame    = 1'b1;
                position_mdio = 33;
            end
            ones = (mdio === 1'b1) ? ones + 1 : 0;
        end else begin
            if (position_mdio == 34)
                mdio_read = mdio === 1'b1;
            if (position_mdio >= 36 && position_mdio <= 40)
                mdio_phy = {mdio_phy[3:0], mdio === 1'b1};
            if (position_mdio >= 41 && position_mdio <= 45)
                mdio_register = {mdio_register[3:0], mdio === 1'b1};
            if (position_mdio >= 48 && !mdio_read)
                mdio_data = {mdio_data[14:0], mdio === 1'b1};
            if (position_mdio == 63) begin
                mdio_frame = 1'b0;
                ones       = 0;
                mdio_drive <= #1 1'b0;
                if (!mdio_read && mdio_phy == PHY_ADDRESS) begin
                    phy_register[mdio_register] = mdio_data;
                    mdio_writes = mdio_writes + 1;
                end
            end
            position_mdio = position_mdio + 1;
        end
    end

    // read data change after the falling edge of MDC
    always @(negedge mdc)
        if (mdio_frame && mdio_read && mdio_phy == PHY_ADDRESS && position_mdio >= 47 &&
            position_mdio <= 63) begin
            mdio_drive <= #5 1'b1;
            mdio_value <= #5 position_mdio == 47 ? 1'b0 : phy_register[mdio_register][63 - position_mdio];
        end

endmodule
`default_nettype wire
