// ======================================================================
// host_protocol.v  ARP, echo and register request engine
// ======================================================================
`default_nettype none

module host_protocol (
    input  wire        clock,
    input  wire        reset,

    // receive buffer read side
    output wire [9:0]  receive_address,
    input  wire [17:0] receive_data,
    input  wire [10:0] receive_write_pointer,
    output reg  [10:0] receive_read_pointer,

    // transmit buffer write side
    output reg         transmit_write,
    output reg  [9:0]  transmit_address,
    output reg  [17:0] transmit_data,
    input  wire [10:0] transmit_read_pointer,
    output reg  [10:0] transmit_write_pointer,

    // register bus
    output reg         reg_write,
    output reg         reg_read,
    output reg  [11:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire [31:0] reg_read_data,
    input  wire        reg_done,

    output wire [11:0] check_address,
    input  wire        check_mapped,
    input  wire        check_readable,
    input  wire        check_writable,

    output reg         request_error
);

    localparam [1:0] KIND_ARP      = 2'd1;
    localparam [1:0] KIND_ECHO     = 2'd2;
    localparam [1:0] KIND_REGISTER = 2'd3;

    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] CAPTURE   = 4'd1;
    localparam [3:0] DECIDE    = 4'd2;
    localparam [3:0] CHECK     = 4'd3;
    localparam [3:0] ROOM      = 4'd4;
    localparam [3:0] HEADER    = 4'd5;
    localparam [3:0] COPY      = 4'd6;
    localparam [3:0] READ      = 4'd7;
    localparam [3:0] READ_LOW  = 4'd8;
    localparam [3:0] FETCH     = 4'd9;
    localparam [3:0] WRITE     = 4'd10;
    localparam [3:0] COMMIT    = 4'd11;
    localparam [3:0] RELEASE   = 4'd12;
    localparam [3:0] FETCH_HIGH = 4'd13;
    localparam [3:0] FETCH_LOW  = 4'd14;

    reg [3:0]  state;
    reg [1:0]  settle;
    reg [15:0] reply_total;

    // ------------------------------------------------------------------
    // Receive buffer reads
    // ------------------------------------------------------------------
    reg [9:0] read_index;
    reg [9:0] data_index;
    reg       data_valid;

    assign receive_address = receive_read_pointer[9:0] + read_index;

    // ------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------
    reg [1:0]  kind;
    reg [9:0]  record_words;
    reg [47:0] peer_mac, own_mac;
    reg [31:0] peer_ip, own_ip;
    reg [15:0] total_length;
    reg [15:0] peer_port;
    reg [15:0] echo_checksum;
    reg [15:0] sequence_number;
    reg [7:0]  opcode;
    reg [7:0]  count;
    reg [31:0] first_address;
    reg [19:0] address_sum;

    wire [15:0] word = receive_data[15:0];
    wire        arp  = kind == KIND_ARP;

    always @(posedge clock) begin
        if (state == IDLE)
            address_sum <= 20'd0;
        if (state == CAPTURE && data_valid)
            case (data_index[4:0])
                5'd0: begin
                    kind         <= receive_data[17:16];
                    record_words <= receive_data[9:0];
                end
                5'd1:  own_mac[47:32]  <= word;
                5'd2:  own_mac[31:16]  <= word;
                5'd3:  own_mac[15:0]   <= word;
                5'd4:  if (!arp) peer_mac[47:32] <= word;
                5'd5:  if (!arp) peer_mac[31:16] <= word;
                5'd6:  if (!arp) peer_mac[15:0]  <= word;
                5'd9:  total_length    <= word;
                5'd12: if (arp) peer_mac[47:32] <= word;
                5'd13: if (arp) peer_mac[31:16] <= word;
                5'd14: if (arp) peer_mac[15:0]  <= word;
                       else peer_ip[31:16] <= word;
                5'd15: if (arp) peer_ip[31:16]  <= word;
                       else peer_ip[15:0]  <= word;
                5'd16: if (arp) peer_ip[15:0]   <= word;
                       else own_ip[31:16]  <= word;
                5'd17: if (!arp) own_ip[15:0]   <= word;
                5'd18: peer_port       <= word;
                5'd19: echo_checksum   <= word;
                5'd20: if (arp) own_ip[31:16]   <= word;
                5'd21: if (arp) own_ip[15:0]    <= word;
                5'd22: sequence_number        <= word;
                5'd23: {opcode, count} <= word;
                5'd24: first_address[31:16] <= word;
                5'd25: first_address[15:0]  <= word;
                default: ;
            endcase

        // reply length and constant words, then two folds
        if (state == ROOM && settle == 2'd1)
            address_sum <= address_sum + {4'd0, reply_total} +
                           (kind == KIND_ECHO ? 20'h0C501 : 20'h0C511);
        else if (state == ROOM && settle != 2'd0)
            address_sum <= {4'd0, address_sum[15:0]} + {16'd0, address_sum[19:16]};

        // the four address words of the IPv4 header checksum
        if (state == CAPTURE && data_valid && !arp &&
            data_index[4:0] >= 5'd14 && data_index[4:0] <= 5'd17)
            address_sum <= address_sum + {4'd0, word};
    end

    // ------------------------------------------------------------------
    // Reply fields
    // ------------------------------------------------------------------
    reg [2:0]  error_code;
    reg [10:0] reply_length;
    reg [6:0]  walk;
    reg [9:0]  header_last;
    reg [10:0] copy_last;

    wire        request_write  = opcode == 8'd2;
    wire [15:0] payload_length = total_length - 16'd28;
    wire [12:0] walk_address   = {1'b0, first_address[11:0]} + {6'd0, walk};
    wire        walk_beyond    = first_address[31:12] != 20'd0 || walk_address[12:11] != 2'd0;
    wire [19:0] error_high     = first_address[31:12] + {19'd0, walk_address[12]};
    wire [10:0] echo_words     = (total_length[10:0] + 11'd13) >> 1;

    assign check_address = walk_address[11:0];

    // The IPv4 header checksum is the address sum with the reply's length
    // and constant words added and folded twice, while the reply waits for
    // room
    wire [15:0] header_checksum = ~address_sum[15:0];

    // Echo reply checksum: the type word changes from 0x0800 to 0
    wire [16:0] echo_partial  = {1'b0, ~echo_checksum} + 17'h0F7FF;
    wire [15:0] echo_reply    = ~(echo_partial[15:0] + {15'd0, echo_partial[16]});

    // ------------------------------------------------------------------
    // Header words, index j holds bytes 2j-2 and 2j-1
    // ------------------------------------------------------------------
    reg [9:0]  emit;
    reg [15:0] header_word;

    always @(*) begin
        header_word = 16'd0;
        case (emit[4:0])
            5'd1:  header_word = peer_mac[47:32];
            5'd2:  header_word = peer_mac[31:16];
            5'd3:  header_word = peer_mac[15:0];
            5'd4:  header_word = own_mac[47:32];
            5'd5:  header_word = own_mac[31:16];
            5'd6:  header_word = own_mac[15:0];
            5'd7:  header_word = arp ? 16'h0806 : 16'h0800;
            default: ;
        endcase
        if (arp)
            case (emit[4:0])
                5'd8:  header_word = 16'h0001;
                5'd9:  header_word = 16'h0800;
                5'd10: header_word = 16'h0604;
                5'd11: header_word = 16'h0002;
                5'd12: header_word = own_mac[47:32];
                5'd13: header_word = own_mac[31:16];
                5'd14: header_word = own_mac[15:0];
                5'd15: header_word = own_ip[31:16];
                5'd16: header_word = own_ip[15:0];
                5'd17: header_word = peer_mac[47:32];
                5'd18: header_word = peer_mac[31:16];
                5'd19: header_word = peer_mac[15:0];
                5'd20: header_word = peer_ip[31:16];
                5'd21: header_word = peer_ip[15:0];
                default: ;
            endcase
        else
            case (emit[4:0])
                5'd8:  header_word = 16'h4500;
                5'd9:  header_word = reply_total;
                5'd11: header_word = 16'h4000;
                5'd12: header_word = kind == KIND_ECHO ? 16'h4001 : 16'h4011;
                5'd13: header_word = header_checksum;
                5'd14: header_word = own_ip[31:16];
                5'd15: header_word = own_ip[15:0];
                5'd16: header_word = peer_ip[31:16];
                5'd17: header_word = peer_ip[15:0];
                5'd18: header_word = kind == KIND_ECHO ? 16'h0000 : 16'd5000;
                5'd19: header_word = kind == KIND_ECHO ? echo_reply : peer_port;
                5'd20: header_word = reply_total - 16'd20;
                5'd22: header_word = sequence_number;
                5'd23: header_word = error_code != 3'd0 ? {8'hFF, 5'd0, error_code}
                                                        : {opcode | 8'h80, count};
                // the request's address, or the failing one of an error
                5'd24: header_word = error_high[19:4];
                5'd25: header_word = {error_high[3:0], walk_address[11:0]};
                default: ;
            endcase
    end

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------
    wire [10:0] transmit_used = transmit_write_pointer - transmit_read_pointer;
    wire [10:0] reply_words   = 11'd1 + ((reply_length + 11'd1) >> 1);
    wire [9:0]  transmit_base = transmit_write_pointer[9:0];
    wire [9:0]  data_word     = 10'd26 + {2'd0, walk, 1'b0};

    reg        access_wait;
    reg [9:0]  cursor;

    always @(posedge clock) begin
        transmit_write <= 1'b0;
        reg_write      <= 1'b0;
        reg_read       <= 1'b0;
        request_error  <= 1'b0;
        data_valid     <= 1'b0;
        data_index     <= read_index;

        case (state)
            IDLE: begin
                read_index <= 10'd0;
                if (receive_write_pointer != receive_read_pointer)
                    state <= CAPTURE;
            end

            CAPTURE: begin
                data_valid <= 1'b1;
                if (read_index != 10'd25)
                    read_index <= read_index + 10'd1;
                if (data_valid && data_index == 10'd25)
                    state <= DECIDE;
            end

            DECIDE: begin
                walk          <= 7'd0;
                error_code    <= 3'd0;
                settle        <= 2'd0;
                emit          <= 10'd1;
                case (kind)
                    KIND_ARP: begin
                        reply_length <= 11'd42;
                        header_last  <= 10'd21;
                        state        <= ROOM;
                    end
                    KIND_ECHO: begin
                        reply_total  <= total_length;
                        reply_length <= total_length[10:0] + 11'd14;
                        header_last  <= 10'd19;
                        copy_last    <= echo_words + 11'd1;
                        state        <= ROOM;
                    end
                    default: begin
                        header_last <= 10'd25;
                        if (total_length < 16'd36) begin
                            request_error <= 1'b1;
                            state         <= RELEASE;
                        end else if (opcode != 8'd1 && opcode != 8'd2)
                            error_code <= 3'd1;
                        else if (count == 8'd0 || count > 8'd64)
                            error_code <= 3'd2;
                        else if (payload_length != (request_write ? 16'd8 + {6'd0, count, 2'd0} : 16'd8))
                            error_code <= 3'd3;
                        if (total_length >= 16'd36)
                            state <= CHECK;
                    end
                endcase
            end

            // every word address of the request, lowest first
            // a failing word keeps walk, which names it in the reply
            CHECK: begin
                state <= ROOM;
                if (error_code != 3'd0)
                    ;
                else if (walk_beyond || !check_mapped)
                    error_code <= 3'd4;
                else if (request_write && !check_writable)
                    error_code <= 3'd5;
                else if (!request_write && !check_readable)
                    error_code <= 3'd6;
                else if (walk == count[6:0] - 7'd1)
                    walk <= 7'd0;
                else begin
                    walk  <= walk + 7'd1;
                    state <= CHECK;
                end
            end

            ROOM: begin
                if (kind == KIND_REGISTER) begin
                    reply_total  <= (error_code == 3'd0 && !request_write) ?
                                    16'd36 + {6'd0, count, 2'd0} : 16'd36;
                    reply_length <= (error_code == 3'd0 && !request_write) ?
                                    11'd50 + {1'd0, count, 2'd0} : 11'd50;
                end
                cursor <= transmit_base + 10'd1;

                // the lengths settle first, then the checksum is formed
                if (settle != 2'd3)
                    settle <= settle + 2'd1;
                if (settle == 2'd3 && transmit_used + reply_words <= 11'd1024)
                    state <= HEADER;
            end

            HEADER: begin
                transmit_write   <= 1'b1;
                transmit_address <= cursor;
                cursor           <= cursor + 10'd1;
                transmit_data    <= {2'b00, header_word};
                emit             <= emit + 10'd1;
                read_index       <= 10'd20;
                if (emit == header_last) begin
                    if (kind == KIND_ECHO)
                        state <= COPY;
                    else if (kind == KIND_REGISTER && error_code == 3'd0)
                        state <= request_write ? FETCH : READ;
                    else
                        state <= COMMIT;
                end
            end

            // echo data, one word a cycle behind its read
            COPY: begin
                if ({1'b0, read_index} != copy_last + 11'd1) begin
                    read_index <= read_index + 10'd1;
                    data_valid <= 1'b1;
                end
                if (data_valid) begin
                    transmit_write   <= 1'b1;
                    transmit_address <= cursor;
                    cursor           <= cursor + 10'd1;
                    transmit_data    <= receive_data;
                    if ({1'b0, data_index} == copy_last)
                        state <= COMMIT;
                end
            end

            READ: begin
                if (!access_wait) begin
                    reg_read    <= 1'b1;
                    reg_address <= walk_address[11:0];
                    access_wait <= 1'b1;
                end else if (reg_done) begin
                    access_wait      <= 1'b0;
                    transmit_write   <= 1'b1;
                    transmit_address <= cursor;
                    cursor           <= cursor + 10'd1;
                    transmit_data    <= {2'b00, reg_read_data[31:16]};
                    state            <= READ_LOW;
                end
            end

            READ_LOW: begin
                transmit_write   <= 1'b1;
                // the register bank holds its read data until the next read
                transmit_address <= cursor;
                cursor           <= cursor + 10'd1;
                transmit_data    <= {2'b00, reg_read_data[15:0]};
                walk             <= walk + 7'd1;
                state            <= walk == count[6:0] - 7'd1 ? COMMIT : READ;
            end

            // write data, high half then low half
            FETCH: begin
                read_index <= data_word;
                state      <= FETCH_HIGH;
            end

            FETCH_HIGH: begin
                read_index <= data_word + 10'd1;
                state      <= FETCH_LOW;
            end

            FETCH_LOW: begin
                reg_write_data[31:16] <= word;
                state                 <= WRITE;
            end

            WRITE: begin
                if (!access_wait) begin
                    reg_write_data[15:0] <= word;
                    reg_write            <= 1'b1;
                    reg_address          <= walk_address[11:0];
                    access_wait          <= 1'b1;
                end else if (reg_done) begin
                    access_wait <= 1'b0;
                    walk        <= walk + 7'd1;
                    // a write that resets the control or rgmii domains ends
                    // the request without a reply, because the reset cuts it
                    if (reg_address == 12'h003 && (reg_write_data[9] || reg_write_data[12]))
                        state <= RELEASE;
                    else
                        state <= walk == count[6:0] - 7'd1 ? COMMIT : FETCH;
                end
            end

            // The pointer moves only with the length word, so that a reset
            // here drops the reply whole rather than leave a word unwritten
            COMMIT: begin
                request_error          <= kind == KIND_REGISTER && error_code != 3'd0;
                transmit_write         <= 1'b1;
                transmit_address       <= transmit_base;
                transmit_data          <= {7'd0, reply_length};
                if (!reset)
                    transmit_write_pointer <= transmit_write_pointer + reply_words;
                state                  <= RELEASE;
            end

            default: begin
                receive_read_pointer <= receive_read_pointer + {1'b0, record_words};
                state                <= IDLE;
            end
        endcase

        // requests that wait are dropped with the reset
        if (reset) begin
            state                <= IDLE;
            access_wait          <= 1'b0;
            reg_write            <= 1'b0;
            reg_read             <= 1'b0;
            transmit_write       <= 1'b0;
            request_error        <= 1'b0;
            receive_read_pointer <= receive_write_pointer;
        end
    end

    initial begin
        state                  = IDLE;
        access_wait            = 1'b0;
        receive_read_pointer   = 11'd0;
        transmit_write_pointer = 11'd0;
    end

endmodule
`default_nettype wire
