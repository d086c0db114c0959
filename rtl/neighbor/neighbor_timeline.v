// =============================================================================
// neighbor_timeline.v
// Superframe count and step of the core clock
// =============================================================================

`default_nettype none

// The frame number is below 15 x 2^20, a multiple of 160, so frame mod 5 and
// the superframe modulo 32 run on across the wrap. Because 16 = 1 mod 5, the
// frame modulo 5 is the sum of its six nibbles modulo 5. The outputs lag the
// inputs by four cycles.
module neighbor_timeline (
    input  wire        clock,
    input  wire [23:0] frame,
    input  wire [1:0]  frame_phase,

    output reg  [5:0]  board_frame,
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

    // floor(value / 5) = floor(205 value / 1024) for value below 160
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [4:0] fifth_of;
        input [7:0] value;
        reg   [15:0] product;
        begin
            product  = {value, 7'd0} + {1'b0, value, 6'd0} + {4'd0, value, 3'd0}
                     + {5'd0, value, 2'd0} + {8'd0, value};
            fifth_of = product[14:10];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // =========================================================================
    // Nibble sums
    // =========================================================================

    reg [5:0]  frame_1, frame_2;
    reg [1:0]  phase_1, phase_2;
    reg [5:0]  sum_low, sum_high;
    reg [2:0]  fifth_2;
    reg [5:0]  frame_3;
    reg [1:0]  phase_3;
    reg [2:0]  fifth_3;
    reg [2:0]  lap_3;

    // frame mod 160 = frame mod 32 + 32 lap, with lap = 3 (fifth - low mod 5)
    // mod 5 because 32 = 2 mod 5 and 2 x 3 = 1 mod 5
    function automatic [2:0] lap_of;
        input [4:0] low;
        input [2:0] fifth;
        reg   [3:0] step;
        begin
            step   = {1'b0, fifth} + 4'd5 - {1'b0, modulo_five({3'd0, low})};
            lap_of = modulo_five({2'd0, step, 2'd0} - {4'd0, step});
        end
    endfunction

    always @(posedge clock) begin
        frame_1  <= frame[5:0];
        phase_1  <= frame_phase;
        sum_low  <= {2'd0, frame[3:0]} + {2'd0, frame[7:4]} + {2'd0, frame[11:8]};
        sum_high <= {2'd0, frame[15:12]} + {2'd0, frame[19:16]} + {2'd0, frame[23:20]};

        frame_2  <= frame_1;
        phase_2  <= phase_1;
        fifth_2  <= modulo_five({2'd0, sum_low} + {2'd0, sum_high});

        frame_3 <= frame_2;
        phase_3 <= phase_2;
        fifth_3 <= fifth_2;
        lap_3   <= lap_of(frame_2[4:0], fifth_2);

        board_frame      <= frame_3;
        board_fifth      <= fifth_3;
        board_superframe <= fifth_of({lap_3, frame_3[4:0]});
        board_step       <= {fifth_3, phase_3};
    end

endmodule

`default_nettype wire
