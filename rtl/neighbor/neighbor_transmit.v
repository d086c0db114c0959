// =============================================================================
// neighbor_transmit.v
// Superframe hand-over and lane serializer feed
// =============================================================================

`default_nettype none

// The first bit of superframe q leaves in the first bit period that starts
// at or after digitizer time 160 q ns + LAG_CYCLES link cycles, which is bit
// 4 LAG_CYCLES + ceil(2.4 PIN_OFFSET) of board superframe q. The shifter is
// loaded on the link cycle grid and the bit shift in front of the serializer
// places the start to the bit. TX_FIXED_BITS is the distance from the board
// superframe start, as the link domain sees it, to the first bit of a
// superframe loaded in send cycle 0 without shift. It is measured in
// simulation with the lane bits on the board time grid, because a lane
// clock off that grid hides a one-bit error. The two bits of core_phase hold
// when the link divider starts on the same reference phase as the core
// divider, which moves the link clock by two lane bits.
module neighbor_transmit #(
    parameter integer LAG_CYCLES    = 22,
    parameter integer TX_FIXED_BITS = 46
) (
    input  wire        clock,
    input  wire        reset,

    // the whitening needs the superframe number modulo 2^16
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0] time_superframe,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  time_cycle,
    input  wire        time_valid,
    input  wire        time_core_phase,
    input  wire [5:0]  pin_offset,

    input  wire [83:0] hits_data,
    input  wire [9:0]  codes_data,
    input  wire [3:0]  hits_number,
    input  wire        hits_toggle,

    output wire [3:0]  bits
);

    // =========================================================================
    // Start offset
    // =========================================================================

    // start_bits = 4 LAG_CYCLES - TX_FIXED_BITS + ceil(2.4 PIN_OFFSET) - 2 core_phase.
    // The receiver forms the same product, 205 (3 (PIN_OFFSET - core_phase + 5)),
    // and after flattening both use one copy. Scaled by 256 it is 4 x = 2.4
    // (PIN_OFFSET - core_phase) + 12 plus at most 0.11, and the fraction of
    // 4 x is a multiple of 0.2, so its top bits round it.
    localparam integer BITS_VALUE = 4 * LAG_CYCLES - TX_FIXED_BITS - 12;
    localparam [7:0]   BITS_BASE  = BITS_VALUE[7:0];

    wire [7:0] offset_shifted = {2'd0, pin_offset} + 8'd5 - {7'd0, time_core_phase};

    reg [7:0]  scaled;
    // the lowest bits of the fraction are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    reg [15:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [15:0] partial;
    reg [15:0] rest;
    reg [7:0]  start_bits;
    reg [6:0]  start_offset;
    reg [1:0]  bit_shift;
    reg [1:0]  offset_superframes;
    reg [4:0]  offset_cycles;

    // ceil(4 x) for core_phase 0, ceil(4 x + 0.4) for core_phase 1
    wire [1:0] round_up = !time_core_phase    ? {1'b0, product[7:5] != 3'd0}
                        : (product[7:6] == 2'b11) ? 2'd2 : 2'd1;

    always @(posedge clock) begin
        scaled       <= {offset_shifted[6:0], 1'b0} + offset_shifted;
        partial      <= {1'b0, scaled, 7'd0} + {2'b0, scaled, 6'd0};
        rest         <= {5'd0, scaled, 3'd0} + {6'd0, scaled, 2'd0} + {8'd0, scaled};
        product      <= partial + rest;
        start_bits   <= BITS_BASE + product[15:8] + {6'd0, round_up};
        start_offset <= {1'b0, start_bits[7:2]};
        bit_shift    <= start_bits[1:0];
        if (start_offset >= 7'd48) begin
            offset_superframes <= 2'd2;
            offset_cycles      <= start_offset[4:0] - 5'd16;
        end else if (start_offset >= 7'd24) begin
            offset_superframes <= 2'd1;
            offset_cycles      <= start_offset[4:0] - 5'd24;
        end else begin
            offset_superframes <= 2'd0;
            offset_cycles      <= start_offset[4:0];
        end
    end

    // =========================================================================
    // Transmit time
    // =========================================================================

    // Runs on by itself and is set from the board time in the first cycle of
    // each board superframe, so that superframes keep their 24-cycle spacing
    // when the board time stops. Its last cycles may repeat then.
    wire [5:0]  cycle_difference = {1'b0, time_cycle} - {1'b0, offset_cycles};
    wire        borrow           = cycle_difference[5];

    reg [15:0] board_number;
    reg [1:0]  board_lag;
    reg [4:0]  board_cycle;
    reg        board_start;

    always @(posedge clock) begin
        board_number <= time_superframe[15:0];
        board_lag    <= offset_superframes + {1'b0, borrow};
        board_cycle  <= borrow ? cycle_difference[4:0] + 5'd24 : cycle_difference[4:0];
        board_start  <= time_valid && time_cycle == 5'd0;
    end

    reg [15:0] send_number;
    reg [4:0]  send_cycle;

    always @(posedge clock) begin
        if (reset) begin
            send_number <= 16'd0;
            send_cycle  <= 5'd0;
        end else if (board_start) begin
            send_number <= board_number - {14'd0, board_lag};
            send_cycle  <= board_cycle;
        end else if (send_cycle == 5'd23) begin
            send_number <= send_number + 16'd1;
            send_cycle  <= 5'd0;
        end else begin
            send_cycle  <= send_cycle + 5'd1;
        end
    end


    // =========================================================================
    // Hand-over from the core domain
    // =========================================================================

    // The core holds the hit slots and their number for 160 ns after the
    // toggle, so both are read as stable once the toggle has passed two flops.
    // The codes follow 17 core cycles after the toggle and are sampled 21 link
    // cycles after the load, just before they leave, which the testbench
    // checks.
    reg        toggle_meta;
    reg        toggle_sync;
    reg        toggle_seen;
    reg        fresh;
    reg [3:0]  fresh_number;
    reg        load_now;

    wire toggle_edge = toggle_sync ^ toggle_seen;

    always @(posedge clock) begin
        toggle_meta <= hits_toggle;
        toggle_sync <= toggle_meta;
        toggle_seen <= toggle_sync;
    end

    always @(posedge clock) begin
        if (reset) begin
            fresh <= 1'b0;
        end else if (toggle_edge) begin
            fresh        <= 1'b1;
            fresh_number <= hits_number;
        end else if (load_now) begin
            fresh <= 1'b0;
        end
    end

    initial begin
        toggle_meta = 1'b0;
        toggle_sync = 1'b0;
        toggle_seen = 1'b0;
    end

    // =========================================================================
    // Whitening
    // =========================================================================

    // The seed of the next superframe is started in send cycle 8. When the
    // board time moves the send number past that cycle, as it does when the
    // sender first takes up a loaded count, the seed is started again at once,
    // and a superframe whose seed is not ready for its own number is sent as
    // zeros.
    wire [3:0]  white;
    wire        seed_ready;
    reg  [15:0] seed_number;
    reg         use_fresh;
    reg         training;

    // The restart is registered, so it starts the seed one cycle after the
    // stale number is seen, at send cycle 10 at the earliest.
    reg         seed_restart;
    wire [15:0] next_number = send_number + 16'd1;
    wire        seed_start  = (send_cycle == 5'd8) || seed_restart;

    always @(posedge clock) begin
        seed_restart <= !reset && !seed_start && send_cycle > 5'd8 && seed_number != next_number;
        if (reset)
            seed_number <= 16'd0;
        else if (seed_start)
            seed_number <= next_number;
    end

    neighbor_whitening whitening (
        .clock          (clock),
        .number         (next_number),
        .hash_start     (seed_start),
        .sequence_start (load_now),
        .sequence_step  (1'b1),
        .seed_ready     (seed_ready),
        .nibble         (white)
    );

    // =========================================================================
    // Shifter
    // =========================================================================

    // Without composed slots the lane carries zeros.
    // The choice is made in send cycle 0 and loaded in the next cycle. A stale
    // superframe differs in its number by less than 16, so four bits compare.
    always @(posedge clock) begin
        load_now  <= !reset && (send_cycle == 5'd0);
        if (send_cycle == 5'd0) begin
            use_fresh <= fresh && (fresh_number == send_number[3:0])
                      && seed_ready && (seed_number == send_number);
            training  <= (send_number[4:0] == 5'd0);
        end
    end

    reg [95:0] shifter;
    reg [4:0]  nibble_index;
    reg        sending;
    reg        masked;

    always @(posedge clock) begin
        if (reset) begin
            shifter      <= 96'd0;
            nibble_index <= 5'd0;
            sending      <= 1'b0;
        end else if (load_now) begin
            shifter      <= use_fresh ? {hits_data, 12'd0} : 96'd0;
            nibble_index <= 5'd0;
            sending      <= use_fresh;
            masked       <= training;
        end else begin
            shifter      <= {shifter[91:0], 4'b0000};
            nibble_index <= nibble_index + 5'd1;
            if (nibble_index == 5'd20)
                shifter[95:86] <= codes_data;
            if (nibble_index == 5'd13)
                masked <= 1'b0;
        end
    end

    // check over bits 95:2 as they leave, in place of bits 1:0

    reg  [1:0] check;
    wire [1:0] check_2;
    wire [1:0] check_4;

    neighbor_check crc (
        .state  (check),
        .nibble (shifter[95:92]),
        .half   (check_2),
        .full   (check_4)
    );

    always @(posedge clock) begin
        if (load_now)
            check <= 2'b11;
        else
            check <= check_4;
    end

    wire [3:0] plain  = (nibble_index == 5'd23) ? {shifter[95:94], check_2} : shifter[95:92];
    wire [3:0] nibble = sending ? plain ^ (masked ? 4'd0 : white) : 4'd0;

    // =========================================================================
    // Bit shift
    // =========================================================================

    reg [2:0] bits_before;
    reg [3:0] bits_out;

    wire [6:0] bits_window = {bits_before, nibble};

    // The serializer samples the bits at the first edge, before the reset
    // has cleared them, so they start at zero as the pins must in reset
    initial bits_out = 4'd0;

    always @(posedge clock) begin
        if (reset) begin
            bits_before <= 3'd0;
            bits_out    <= 4'd0;
        end else begin
            bits_before <= nibble[2:0];
            case (bit_shift)
                2'd0:    bits_out <= bits_window[3:0];
                2'd1:    bits_out <= bits_window[4:1];
                2'd2:    bits_out <= bits_window[5:2];
                default: bits_out <= bits_window[6:3];
            endcase
        end
    end

    assign bits = bits_out;

endmodule

`default_nettype wire
