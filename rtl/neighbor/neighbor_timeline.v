// =============================================================================
// neighbor_timeline.v
// Superframe count and step of the core clock
// =============================================================================

`default_nettype none

// The frame number is below 15 x 2^20, a multiple of 160, so frame mod 5 and
// the superframe modulo 32 run on across the wrap. Because 16 = 1 mod 5, the
// frame modulo 5 is the sum of its six nibbles modulo 5. The outputs lag the
// inputs by three cycles.
module neighbor_timeline (
    input  wire        clock,
    input  wire [23:0] frame,
    input  wire [1:0]  frame_phase,

    output reg  [23:0] board_frame,
    output reg  [2:0]  board_fifth,
    output reg  [4:0]  board_superframe,
    output reg  [4:0]  board_step
);

    function automatic [2:0] modulo_five;
        input [7:0] value;
        reg   [7:0] rest;
        integer     round;
        begin
            rest = value;
            for (round = 0; round < 5; round = round + 1)
                if (rest >= (8'd160 >> round))
                    rest = rest - (8'd160 >> round);
            for (round = 0; round < 3; round = round + 1)
                if (rest >= 8'd5)
                    rest = rest - 8'd5;
            modulo_five = rest[2:0];
        end
    endfunction

    // superframe modulo 32 from frame mod 32 and frame mod 5, via frame mod 160
    function automatic [4:0] superframe_of;
        input [4:0] low;
        input [2:0] fifth;
        reg   [7:0] whole;
        integer     lap;
        begin
            whole = {3'd0, low};
            for (lap = 1; lap < 5; lap = lap + 1)
                if (modulo_five({3'd0, low} + 8'd32 * lap[7:0]) == fifth)
                    whole = {3'd0, low} + 8'd32 * lap[7:0];
            superframe_of = whole / 8'd5;
        end
    endfunction

    // =========================================================================
    // Nibble sums
    // =========================================================================

    reg [23:0] frame_1, frame_2;
    reg [1:0]  phase_1, phase_2;
    reg [5:0]  sum_low, sum_high;
    reg [2:0]  fifth_2;

    always @(posedge clock) begin
        frame_1  <= frame;
        phase_1  <= frame_phase;
        sum_low  <= {2'd0, frame[3:0]} + {2'd0, frame[7:4]} + {2'd0, frame[11:8]};
        sum_high <= {2'd0, frame[15:12]} + {2'd0, frame[19:16]} + {2'd0, frame[23:20]};

        frame_2  <= frame_1;
        phase_2  <= phase_1;
        fifth_2  <= modulo_five({2'd0, sum_low} + {2'd0, sum_high});

        board_frame      <= frame_2;
        board_fifth      <= fifth_2;
        board_superframe <= superframe_of(frame_2[4:0], fifth_2);
        board_step       <= {fifth_2, phase_2};
    end

endmodule

`default_nettype wire
