// ============================================================================
// event_buffer.v
// Readout event buffer with its byte read port
// ============================================================================

`default_nettype none

module event_buffer (
    input  wire        clock,

    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        commit,
    input  wire [10:0] commit_length,

    output wire [10:0] freed_words,
    output wire [4:0]  freed_events,

    input  wire        event_clock,
    input  wire        event_reset,
    output wire        event_ready,
    output wire [10:0] event_length,
    output wire [7:0]  event_data,
    input  wire        event_next,
    input  wire        event_done
);

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    (* ram_style = "block" *)
    reg  [31:0] words [0:1023];
    reg  [10:0] lengths [0:15];

    // ------------------------------------------------------------------------
    // Write side (core)
    // ------------------------------------------------------------------------

    // The pointers start at power-up only. Committed events stay through
    // every reset, because the read side may still be sending them.
    reg  [4:0]  commit_count;
    reg  [4:0]  commit_gray;

    initial begin
        commit_count = 5'd0;
        commit_gray  = 5'd0;
    end

    always @(posedge clock) begin
        if (write_enable) begin
            words[write_address] <= write_data;
        end
        if (commit) begin
            lengths[commit_count[3:0]] <= commit_length;
        end
    end

    wire [4:0] commit_next = commit_count + {4'd0, commit};

    always @(posedge clock) begin
        commit_count <= commit_next;
        commit_gray  <= commit_next ^ {1'b0, commit_next[4:1]};
    end

    // ------------------------------------------------------------------------
    // Read side (event clock)
    // ------------------------------------------------------------------------

    wire [4:0]  commit_seen;
    reg  [4:0]  head_index;
    reg  [10:0] head_word;
    reg  [10:0] byte_position;
    reg  [4:0]  head_gray;
    reg  [10:0] head_word_gray;
    reg  [31:0] read_word;
    reg  [1:0]  byte_select;

    initial begin
        head_index     = 5'd0;
        head_word      = 11'd0;
        byte_position  = 11'd0;
        head_gray      = 5'd0;
        head_word_gray = 11'd0;
    end

    gray_sync #(
        .WIDTH (5)
    ) commit_to_event (
        .clock  (event_clock),
        .gray   (commit_gray),
        .binary (commit_seen)
    );

    // Readiness is registered, and low for one cycle after a finish, so the
    // block RAM address does not follow the synchronized count's compare.
    // The head index does not move in a cycle without a finish.
    reg         waiting;
    reg         last_byte;

    initial begin
        waiting   = 1'b0;
        last_byte = 1'b0;
    end

    assign event_ready    = waiting && !event_reset;
    assign event_length   = lengths[head_index[3:0]];

    // The word after the head event and the word address of the next byte
    // are kept in registers, so that the block RAM address is a select of
    // registers.
    reg  [10:0] following;
    reg  [9:0]  word_address;
    reg  [9:0]  word_after;

    initial begin
        word_address = 10'd0;
        word_after   = 10'd1;
    end

    // A finish is taken in the first cycle of a reset too, because the
    // transmitter signals one only for a frame already sent whole.
    wire        step       = event_ready && event_next;
    wire        finish     = waiting && event_done;
    wire        word_step  = step && last_byte;
    wire [10:0] next_head  = finish ? following : head_word;
    wire [10:0] next_byte  = (finish || event_reset) ? 11'd0 : byte_position + {10'd0, step};
    wire [4:0]  next_index = head_index + {4'd0, finish};
    wire [3:0]  index_after  = head_index[3:0] + 4'd1;
    // Lengths are whole words
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] length_after = lengths[index_after];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]  read_address = finish ? following[9:0]
                             : event_reset ? head_word[9:0]
                             : word_step ? word_after : word_address;

    always @(posedge event_clock) begin
        following    <= finish ? following + {2'd0, length_after[10:2]}
                               : head_word + {2'd0, event_length[10:2]};
        word_address <= read_address;
        word_after   <= finish ? following[9:0] + 10'd1
                      : event_reset ? head_word[9:0] + 10'd1
                      : word_step ? word_after + 10'd1 : word_after;
    end

    // A reset of the event clock's domain returns to the first byte of the
    // head event, so that it is sent again whole.
    always @(posedge event_clock) begin
        head_index     <= next_index;
        head_word      <= next_head;
        byte_position  <= next_byte;
        waiting        <= !finish && commit_seen != head_index;
        last_byte      <= next_byte[1:0] == 2'd3;
        head_gray      <= next_index ^ {1'b0, next_index[4:1]};
        head_word_gray <= next_head ^ {1'b0, next_head[10:1]};
    end

    // The word under the next byte is read every cycle, so a new head shows
    // its first byte without a request.
    always @(posedge event_clock) begin
        read_word   <= words[read_address];
        byte_select <= next_byte[1:0];
    end

    assign event_data = byte_select == 2'd0 ? read_word[31:24]
                      : byte_select == 2'd1 ? read_word[23:16]
                      : byte_select == 2'd2 ? read_word[15:8]
                      : read_word[7:0];

    // ------------------------------------------------------------------------
    // Freed space back to the core
    // ------------------------------------------------------------------------

    gray_sync #(
        .WIDTH (11)
    ) words_to_core (
        .clock  (clock),
        .gray   (head_word_gray),
        .binary (freed_words)
    );

    gray_sync #(
        .WIDTH (5)
    ) events_to_core (
        .clock  (clock),
        .gray   (head_gray),
        .binary (freed_events)
    );

endmodule

`default_nettype wire
