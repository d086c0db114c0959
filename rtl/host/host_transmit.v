// ======================================================================
// host_transmit.v  RGMII transmit MAC for replies and events
// ======================================================================
`default_nettype none

module host_transmit #(
    parameter IO_CELLS = 1
) (
    input  wire        clock,
    input  wire        clock90,
    input  wire        reset,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    // transmit buffer read side
    output wire [9:0]  buffer_address,
    input  wire [15:0] buffer_data,
    input  wire [10:0] write_pointer,
    output reg  [10:0] read_pointer_gray,

    // event buffer read port
    input  wire        event_ready,
    input  wire [10:0] event_length,
    input  wire [7:0]  event_data,
    output wire        event_next,
    output reg         event_done,

    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [31:0] host_ip_address,
    input  wire [15:0] host_port,
    input  wire [47:0] host_mac,
    input  wire        host_mac_valid,

    output reg         sent_toggle,
    output reg         discard_toggle
);

    localparam [15:0] EVENT_PORT = 16'd5001;

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] START    = 3'd1;
    localparam [2:0] PREAMBLE = 3'd2;
    localparam [2:0] BODY     = 3'd3;
    localparam [2:0] FCS      = 3'd4;
    localparam [2:0] GAP      = 3'd5;

    reg [2:0]  state;
    reg        from_event;
    reg [10:0] index;
    reg [10:0] frame_length;
    reg [31:0] crc;
    reg [10:0] read_pointer;
    reg [9:0]  word_index;
    reg [7:0]  out_byte;
    reg        out_enable;

    assign buffer_address = read_pointer[9:0] + word_index;


    // ------------------------------------------------------------------
    // Event headers
    // ------------------------------------------------------------------
    reg  [17:0] address_sum;
    reg  [19:0] header_sum;
    reg  [16:0] folded;
    reg  [15:0] header_checksum;
    wire [15:0] event_total = {5'd0, event_length} + 16'd28;
    reg  [15:0] total_length;
    reg  [15:0] udp_length;

    always @(posedge clock) begin
        address_sum     <= {2'd0, ip_address[31:16]} + {2'd0, ip_address[15:0]} +
                           {2'd0, host_ip_address[31:16]} + {2'd0, host_ip_address[15:0]};
        header_sum      <= {2'd0, address_sum} + {4'd0, total_length} + 20'h0C511;
        folded          <= {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
        header_checksum <= ~(folded[15:0] + {15'd0, folded[16]});
        total_length    <= event_total;
        udp_length      <= {5'd0, event_length} + 16'd8;
    end

    // Header words in order of sending
    function automatic [15:0] header_word;
        input [4:0] number;
        begin
            case (number)
                5'd0:    header_word = host_mac[47:32];
                5'd1:    header_word = host_mac[31:16];
                5'd2:    header_word = host_mac[15:0];
                5'd3:    header_word = mac_address[47:32];
                5'd4:    header_word = mac_address[31:16];
                5'd5:    header_word = mac_address[15:0];
                5'd6:    header_word = 16'h0800;
                5'd7:    header_word = 16'h4500;
                5'd8:    header_word = total_length;
                5'd10:   header_word = 16'h4000;
                5'd11:   header_word = 16'h4011;
                5'd12:   header_word = header_checksum;
                5'd13:   header_word = ip_address[31:16];
                5'd14:   header_word = ip_address[15:0];
                5'd15:   header_word = host_ip_address[31:16];
                5'd16:   header_word = host_ip_address[15:0];
                5'd17:   header_word = EVENT_PORT;
                5'd18:   header_word = host_port;
                5'd19:   header_word = udp_length;
                default: header_word = 16'd0;
            endcase
        end
    endfunction

    // Header word selection in two stages. Each word is sent over two
    // cycles, so its group of four is chosen in the cycle of the high byte
    // before it, from the word after the current one, and the word itself
    // in the cycle of the low byte. ahead_word is 0 until the last preamble
    // byte, and both steps load in every cycle outside the body.
    reg  [4:0]  ahead_word;
    reg  [15:0] group_word [0:4];
    reg  [2:0]  group_select;
    reg  [15:0] event_word_held;
    reg         group_step, held_step;
    integer     group;

    always @(posedge clock) begin
        if (group_step) begin
            for (group = 0; group < 5; group = group + 1)
                group_word[group] <= header_word({group[2:0], ahead_word[1:0]});
            group_select <= ahead_word[4:2];
        end
        if (held_step)
            event_word_held <= group_select > 3'd4 ? 16'd0 : group_word[group_select];
    end

    // ------------------------------------------------------------------
    // Byte stream
    // ------------------------------------------------------------------
    // Down-counters in place of index compares, for timing
    reg [10:0] frame_left;
    reg [10:0] body_left;
    reg [5:0]  header_left;

    wire       in_frame   = frame_left != 11'd0;
    wire       in_header  = header_left != 6'd0;
    // The buffer's read data are registered once more, so each word is
    // addressed two cycles ahead of its first byte
    reg  [15:0] buffer_held;

    always @(posedge clock)
        buffer_held <= buffer_data;

    wire [15:0] body_word = from_event ? event_word_held : buffer_held;
    wire [7:0] body_byte  = !in_frame ? 8'h00 :
                            (from_event && !in_header) ? event_data :
                            index[0] ? body_word[7:0] : body_word[15:8];
    wire       body_last  = body_left == 11'd1;

    // One register stage between the byte choice and the CRC, which the
    // output stage applies and follows with the FCS
    reg [7:0] stage_byte;
    reg       stage_enable, stage_body, stage_last;
    reg [2:0] fcs_left;

    wire [31:0] crc_next;

    host_crc check (
        .value (crc),
        .octet (stage_byte),
        .next  (crc_next)
    );

    always @(posedge clock) begin
        out_enable <= stage_enable;
        out_byte   <= stage_byte;
        if (stage_enable && !stage_body)
            crc <= 32'hFFFFFFFF;
        if (stage_body)
            crc <= crc_next;
        if (fcs_left != 3'd0) begin
            out_enable <= 1'b1;
            out_byte   <= ~crc[8*(3'd4 - fcs_left) +: 8];
            fcs_left   <= fcs_left - 3'd1;
        end
        if (stage_last)
            fcs_left <= 3'd4;
        if (reset) begin
            out_enable <= 1'b0;
            fcs_left   <= 3'd0;
        end
    end

    assign event_next = state == BODY && from_event && !in_header && in_frame;

    reg [3:0] count;

    wire frame_done = state == FCS && count == 4'd4 && !reset;

    // A reply waits when the pointers differ. The compare is registered,
    // for timing. The read pointer moves only when a reply is done, at
    // least 13 cycles before IDLE samples the compare.
    reg reply_waiting;

    always @(posedge clock)
        reply_waiting <= write_pointer != read_pointer;

    // Index bit 0 alternates in the body from 0, so the steps of the next
    // cycle follow from this one
    wire in_body_next = (state == BODY && !body_last) || (state == PREAMBLE && count == 4'd7);

    always @(posedge clock) begin
        group_step <= !in_body_next || state != BODY || index[0];
        held_step  <= !in_body_next || (state == BODY && !index[0]);
    end

    always @(posedge clock) begin
        event_done   <= 1'b0;
        stage_enable <= 1'b0;
        stage_body   <= 1'b0;
        stage_last   <= 1'b0;
        stage_byte   <= 8'h00;

        case (state)
            IDLE: begin
                word_index <= 10'd0;
                count      <= 4'd0;
                index      <= 11'd0;
                if (reply_waiting) begin
                    from_event <= 1'b0;
                    state      <= START;
                end else if (event_ready) begin
                    from_event   <= 1'b1;
                    frame_length <= event_length + 11'd42;
                    if (host_mac_valid)
                        state <= PREAMBLE;
                    else if (!reset) begin
                        // no host address yet, so the event is dropped here
                        event_done     <= 1'b1;
                        discard_toggle <= ~discard_toggle;
                        state          <= GAP;
                    end
                end
            end

            // length word of the reply, then its first data word
            START: begin
                count <= count + 4'd1;
                if (count == 4'd2) begin
                    frame_length <= buffer_held[10:0];
                    word_index   <= 10'd1;
                    count        <= 4'd0;
                    state        <= PREAMBLE;
                end
            end

            PREAMBLE: begin
                stage_enable <= 1'b1;
                stage_byte   <= count == 4'd7 ? 8'hD5 : 8'h55;
                count        <= count + 4'd1;
                frame_left   <= frame_length;
                ahead_word   <= count == 4'd7 ? 5'd1 : 5'd0;
                if (count == 4'd7)
                    word_index <= 10'd2;
                body_left    <= frame_length < 11'd60 ? 11'd60 : frame_length;
                header_left  <= 6'd42;
                if (count == 4'd7) begin
                    count <= 4'd0;
                    state <= BODY;
                end
            end

            BODY: begin
                stage_enable <= 1'b1;
                stage_body   <= 1'b1;
                stage_byte   <= body_byte;
                stage_last   <= body_last;
                index        <= index + 11'd1;
                body_left    <= body_left - 11'd1;
                if (in_frame)
                    frame_left <= frame_left - 11'd1;
                if (in_header)
                    header_left <= header_left - 6'd1;
                if (index[0])
                    word_index <= word_index + 10'd1;
                else
                    ahead_word <= ahead_word + 5'd1;
                if (body_last)
                    state <= FCS;
            end

            // The output stage sends the FCS meanwhile. The frame is done
            // only as its last FCS byte enters the output cells, where a reset
            // can no longer cut it, so that a cut frame is always sent again.
            FCS: begin
                count <= count + 4'd1;
                if (frame_done) begin
                    count <= 4'd0;
                    state <= GAP;
                    if (from_event) begin
                        event_done  <= 1'b1;
                        sent_toggle <= ~sent_toggle;
                    end else
                        read_pointer <= read_pointer + 11'd1 + ((frame_length + 11'd1) >> 1);
                end
            end

            default: begin
                count <= count + 4'd1;
                if (count == 4'd12)
                    state <= IDLE;
            end
        endcase

        read_pointer_gray <= read_pointer ^ (read_pointer >> 1);

        // a cut frame is sent again whole after the reset
        if (reset) begin
            state        <= IDLE;
            stage_enable <= 1'b0;
            stage_body   <= 1'b0;
            stage_last   <= 1'b0;
            event_done   <= 1'b0;
        end
    end

`ifdef SIMULATION
    always @(posedge clock) begin
        if (frame_done && fcs_left != 3'd1)
            $display("ERROR %m: frame done without its last FCS byte at %0t", $time);
    end
`endif

    initial begin
        state          = IDLE;
        read_pointer   = 11'd0;
        reply_waiting  = 1'b0;
        sent_toggle    = 1'b0;
        discard_toggle = 1'b0;
        event_done     = 1'b0;
        stage_enable   = 1'b0;
        stage_body     = 1'b0;
        stage_last     = 1'b0;
        fcs_left       = 3'd0;
        out_enable     = 1'b0;
    end

    // ------------------------------------------------------------------
    // DDR outputs
    // ------------------------------------------------------------------
    genvar pin;
    generate
        if (IO_CELLS) begin : cells
            for (pin = 0; pin < 4; pin = pin + 1) begin : drive
                ODDRX1F driver (
                    .SCLK (clock),
                    .RST  (1'b0),
                    .D0   (out_byte[pin]),
                    .D1   (out_byte[pin + 4]),
                    .Q    (rgmii_txd[pin])
                );
            end

            ODDRX1F control_cell (
                .SCLK (clock),
                .RST  (1'b0),
                .D0   (out_enable),
                .D1   (out_enable),
                .Q    (rgmii_tx_ctl)
            );

            // TXC leaves 2 ns after the data so that the PHY samples mid-bit
            ODDRX1F clock_cell (
                .SCLK (clock90),
                .RST  (1'b0),
                .D0   (1'b1),
                .D1   (1'b0),
                .Q    (rgmii_txc)
            );
        end else begin : fabric
            // out of context only: fabric DDR registers, the output being
            // the exclusive or of a rising-edge and a falling-edge register
            reg [4:0] rise_half, fall_half;
            reg       clock_rise, clock_fall;
            always @(posedge clock)
                rise_half <= {out_enable, out_byte[3:0]} ^ fall_half;
            always @(negedge clock)
                fall_half <= {out_enable, out_byte[7:4]} ^ rise_half;
            always @(posedge clock90)
                clock_rise <= ~clock_fall;
            always @(negedge clock90)
                clock_fall <= clock_rise;
            assign {rgmii_tx_ctl, rgmii_txd} = rise_half ^ fall_half;
            assign rgmii_txc = clock_rise ^ clock_fall;
        end
    endgenerate

endmodule
`default_nettype wire
