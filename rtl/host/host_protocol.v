// ======================================================================
// host_protocol.v  Register request engine and reply builder
// ======================================================================
module host_protocol (
    input  wire        clock,
    input  wire        reset,

    output reg  [9:0]  rx_read_address,
    input  wire [15:0] rx_read_data,
    output reg  [10:0] rx_release,
    input  wire [10:0] rx_commit,

    output reg         tx_write_enable,
    output reg  [9:0]  tx_write_address,
    output reg  [15:0] tx_write_data,
    output reg  [10:0] tx_commit,
    input  wire [10:0] tx_release,

    output reg         reg_write,
    output reg         reg_read,
    output reg  [11:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire [31:0] reg_read_data,
    input  wire        reg_done,

    output wire [11:0] check_address,
    input  wire        check_readable,
    input  wire        check_writable,

    output reg         request_error
);

    localparam [1:0] KIND_UDP = 2'd2;

    localparam [3:0] IDLE     = 4'd0;
    localparam [3:0] HEAD     = 4'd1;
    localparam [3:0] ROOM     = 4'd2;
    localparam [3:0] COPY     = 4'd3;
    localparam [3:0] PARSE    = 4'd4;
    localparam [3:0] VALIDATE = 4'd5;
    localparam [3:0] ADDRESS  = 4'd6;
    localparam [3:0] ACCESS   = 4'd7;
    localparam [3:0] WAIT     = 4'd8;
    localparam [3:0] STORE    = 4'd9;
    localparam [3:0] REPLY    = 4'd10;
    localparam [3:0] COMMIT   = 4'd11;
    localparam [3:0] RELEASE  = 4'd12;

    localparam [7:0] ERROR_OPCODE = 8'd1;
    localparam [7:0] ERROR_COUNT  = 8'd2;
    localparam [7:0] ERROR_LENGTH = 8'd3;
    localparam [7:0] ERROR_MAPPED = 8'd4;
    localparam [7:0] ERROR_WRITE  = 8'd5;
    localparam [7:0] ERROR_READ   = 8'd6;

    reg [3:0]  state;
    reg [2:0]  step;
    reg [1:0]  kind;
    reg [10:0] length;
    reg [10:0] request_end;
    reg [10:0] words, index;
    reg        fetch_valid, copy_valid;
    reg [9:0]  fetch_address, copy_address;

    reg [15:0] sequence_number;
    reg [7:0]  opcode, count;
    reg [31:0] first_address;
    reg [7:0]  error_code;
    reg [31:0] error_address;
    reg [15:0] data_low;
    reg        abort;

    wire [10:0] rx_base    = rx_release;
    wire [10:0] tx_base    = tx_commit;
    wire [10:0] record     = 11'd13 + ((length + 11'd1) >> 1);
    wire [10:0] needed     = (kind == KIND_UDP) ? 11'd145 : record;
    wire [10:0] tx_used    = tx_commit - tx_release;
    wire        room       = {1'b0, tx_used} + {1'b0, needed} <= 12'd1024;
    wire        is_write   = opcode == 8'd2;
    wire [10:0] last_index = {3'd0, count} - 11'd1;
    wire [32:0] word_at    = {1'b0, first_address} + {22'd0, index};
    wire        word_high  = word_at[32:11] != 22'd0;
    wire [9:0]  data_word  = 10'd17 + {index[8:0], 1'b0};
    wire [10:0] data_bytes = {2'd0, count[6:0], 2'b00};
    wire [10:0] reply_size = (is_write || error_code != 8'd0) ? 11'd8 : 11'd8 + data_bytes;

    wire bad_opcode = opcode != 8'd1 && opcode != 8'd2;
    wire bad_count  = count == 8'd0 || count > 8'd64;
    wire bad_length = length != (is_write ? 11'd8 + data_bytes : 11'd8);

    assign check_address = word_at[11:0];

    // A COMMAND reset of the control or rgmii domain would cut the reply
    wire ends_request = reg_address == 12'h003 && (reg_write_data[9] || reg_write_data[12]);

    always @(posedge clock) begin
        tx_write_enable <= 1'b0;
        reg_write       <= 1'b0;
        reg_read        <= 1'b0;
        request_error   <= 1'b0;

        if (reset) begin
            state      <= IDLE;
            rx_release <= rx_commit;
        end else
            case (state)
                IDLE: begin
                    rx_read_address <= rx_base[9:0];
                    step            <= 3'd0;
                    if (rx_commit != rx_release)
                        state <= HEAD;
                end

                HEAD: begin
                    step <= step + 3'd1;
                    if (step == 3'd1) begin
                        kind        <= rx_read_data[15:14];
                        length      <= rx_read_data[10:0];
                        request_end <= rx_base + 11'd13 + ((rx_read_data[10:0] + 11'd1) >> 1);
                        state       <= ROOM;
                    end
                end

                // Whole record for ARP and echo, header only for a request
                ROOM: begin
                    index       <= 11'd0;
                    words       <= (kind == KIND_UDP) ? 11'd13 : record;
                    fetch_valid <= 1'b0;
                    copy_valid  <= 1'b0;
                    if (room)
                        state <= COPY;
                end

                COPY: begin
                    rx_read_address <= rx_base[9:0] + index[9:0];
                    fetch_valid     <= index != words;
                    fetch_address   <= index[9:0];
                    copy_valid      <= fetch_valid;
                    copy_address    <= fetch_address;
                    if (index != words)
                        index <= index + 11'd1;
                    if (copy_valid) begin
                        tx_write_enable  <= 1'b1;
                        tx_write_address <= tx_base[9:0] + copy_address;
                        tx_write_data    <= rx_read_data;
                    end
                    if (index == words && !fetch_valid && !copy_valid) begin
                        step <= 3'd0;
                        if (kind != KIND_UDP)
                            state <= COMMIT;
                        else if (length < 11'd8) begin
                            request_error <= 1'b1;
                            state         <= RELEASE;
                        end else
                            state <= PARSE;
                    end
                end

                PARSE: begin
                    rx_read_address <= rx_base[9:0] + 10'd13 + {7'd0, step};
                    step            <= step + 3'd1;
                    case (step)
                        3'd2: sequence_number      <= rx_read_data;
                        3'd3: {opcode, count}      <= rx_read_data;
                        3'd4: first_address[31:16] <= rx_read_data;
                        3'd5: begin
                            first_address[15:0] <= rx_read_data;
                            state               <= VALIDATE;
                        end
                        default: ;
                    endcase
                end

                VALIDATE: begin
                    index         <= 11'd0;
                    step          <= 3'd0;
                    abort         <= 1'b0;
                    error_address <= first_address;
                    error_code    <= bad_opcode ? ERROR_OPCODE :
                                     bad_count  ? ERROR_COUNT  :
                                     bad_length ? ERROR_LENGTH : 8'd0;
                    state         <= (bad_opcode || bad_count || bad_length) ? REPLY : ADDRESS;
                end

                ADDRESS: begin
                    index <= index + 11'd1;
                    if (word_high || !(check_readable || check_writable))
                        error_code <= ERROR_MAPPED;
                    else if (is_write && !check_writable)
                        error_code <= ERROR_WRITE;
                    else if (!is_write && !check_readable)
                        error_code <= ERROR_READ;
                    if (word_high || !(is_write ? check_writable : check_readable)) begin
                        error_address <= word_at[31:0];
                        state         <= REPLY;
                    end else if (index == last_index) begin
                        index <= 11'd0;
                        state <= ACCESS;
                    end
                end

                // Write data arrive in two words from the request
                ACCESS: begin
                    reg_address     <= word_at[11:0];
                    rx_read_address <= rx_base[9:0] + data_word + {9'd0, step[0]};
                    step            <= step + 3'd1;
                    if (!is_write) begin
                        reg_read <= 1'b1;
                        state    <= WAIT;
                    end else if (step == 3'd2)
                        reg_write_data[31:16] <= rx_read_data;
                    else if (step == 3'd3) begin
                        reg_write_data[15:0] <= rx_read_data;
                        reg_write            <= 1'b1;
                        state                <= WAIT;
                    end
                end

                WAIT: begin
                    step <= 3'd0;
                    if (reg_done && !is_write) begin
                        tx_write_enable  <= 1'b1;
                        tx_write_address <= tx_base[9:0] + data_word;
                        tx_write_data    <= reg_read_data[31:16];
                        data_low         <= reg_read_data[15:0];
                        state            <= STORE;
                    end else if (reg_done) begin
                        abort <= ends_request;
                        index <= index + 11'd1;
                        state <= (ends_request || index == last_index) ? REPLY : ACCESS;
                    end
                end

                STORE: begin
                    tx_write_enable  <= 1'b1;
                    tx_write_address <= tx_base[9:0] + data_word + 10'd1;
                    tx_write_data    <= data_low;
                    index            <= index + 11'd1;
                    state            <= (index == last_index) ? REPLY : ACCESS;
                end

                REPLY: begin
                    step            <= step + 3'd1;
                    tx_write_enable <= 1'b1;
                    case (step)
                        3'd0: begin
                            tx_write_address <= tx_base[9:0] + 10'd13;
                            tx_write_data    <= sequence_number;
                            request_error    <= error_code != 8'd0;
                        end
                        3'd1: begin
                            tx_write_address <= tx_base[9:0] + 10'd14;
                            tx_write_data    <= (error_code != 8'd0) ? {8'hFF, error_code}
                                                                     : {opcode | 8'h80, count};
                        end
                        3'd2: begin
                            tx_write_address <= tx_base[9:0] + 10'd15;
                            tx_write_data    <= error_address[31:16];
                        end
                        3'd3: begin
                            tx_write_address <= tx_base[9:0] + 10'd16;
                            tx_write_data    <= error_address[15:0];
                        end
                        default: begin
                            tx_write_address <= tx_base[9:0];
                            tx_write_data    <= {KIND_UDP, 3'd0, reply_size};
                            length           <= reply_size;
                            state            <= abort ? RELEASE : COMMIT;
                        end
                    endcase
                end

                COMMIT: begin
                    tx_commit <= tx_base + record;
                    state     <= RELEASE;
                end

                default: begin
                    rx_release <= request_end;
                    state      <= IDLE;
                end
            endcase
    end

    initial begin
        state      = IDLE;
        rx_release = 11'd0;
        tx_commit  = 11'd0;
        abort      = 1'b0;
        error_code = 8'd0;
    end

endmodule
