// =============================================================================
// neighbor_timeline.v
// Superframe count and step of the core clock
// =============================================================================

`default_nettype none

// The frame number is below 15 x 2^20, a multiple of 160, so frame mod 5 and
// the superframe modulo 32 run on across the wrap. Because 256 = 1 mod 5, the
// frame modulo 5 is the sum of its three bytes modulo 5. The outputs lag the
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

    // =========================================================================
    // Residues
    // =========================================================================

    // Stage 1 takes every byte and the low five bits modulo 5, stage 2 the
    // frame modulo 5, and stage 3 the superframe part that depends on it.
    // Residues and quotients are tables, so that synthesis builds no divider
    function automatic [2:0] rest_of_nibble;
        input [3:0] value;
        begin
            case (value)
                4'd0, 4'd5, 4'd10, 4'd15: rest_of_nibble = 3'd0;
                4'd1, 4'd6, 4'd11:        rest_of_nibble = 3'd1;
                4'd2, 4'd7, 4'd12:        rest_of_nibble = 3'd2;
                4'd3, 4'd8, 4'd13:        rest_of_nibble = 3'd3;
                default:                  rest_of_nibble = 3'd4;
            endcase
        end
    endfunction

    function automatic [2:0] rest_of_byte;
        input [7:0] value;
        begin
            rest_of_byte = rest_of_nibble({1'b0, rest_of_nibble(value[7:4])} + {1'b0, rest_of_nibble(value[3:0])});
        end
    endfunction

    function automatic [4:0] fifths_of;
        input [4:0] value;
        begin
            case (value)
                5'd0,  5'd1,  5'd2,  5'd3,  5'd4:  fifths_of = 5'd0;
                5'd5,  5'd6,  5'd7,  5'd8,  5'd9:  fifths_of = 5'd1;
                5'd10, 5'd11, 5'd12, 5'd13, 5'd14: fifths_of = 5'd2;
                5'd15, 5'd16, 5'd17, 5'd18, 5'd19: fifths_of = 5'd3;
                5'd20, 5'd21, 5'd22, 5'd23, 5'd24: fifths_of = 5'd4;
                5'd25, 5'd26, 5'd27, 5'd28, 5'd29: fifths_of = 5'd5;
                default:                           fifths_of = 5'd6;
            endcase
        end
    endfunction

    reg [2:0] residue [0:2];
    reg [1:0] phase_1, phase_2, phase_3;
    reg [5:0] frame_1, frame_2, frame_3;
    reg [2:0] low_rest_1, low_rest_2;
    reg [4:0] low_fifths_1, low_fifths_2, low_fifths_3;
    reg [2:0] fifth_2, fifth_3;
    reg [4:0] lap_fifths_3;

    always @(posedge clock) begin
        residue[0]   <= rest_of_byte(frame[7:0]);
        residue[1]   <= rest_of_byte(frame[15:8]);
        residue[2]   <= rest_of_byte(frame[23:16]);
        frame_1      <= frame[5:0];
        phase_1      <= frame_phase;
        low_rest_1   <= rest_of_nibble({1'b0, rest_of_nibble(frame[3:0])} + {3'd0, frame[4]});
        low_fifths_1 <= fifths_of(frame[4:0]);
    end

    wire [3:0] residue_sum = {1'd0, residue[0]} + {1'd0, residue[1]} + {1'd0, residue[2]};

    // Frame mod 160 = frame mod 32 + 32 lap with lap = 3 (fifth - low mod 5)
    // mod 5, because 32 = 2 mod 5 and 2 x 3 = 1 mod 5. The superframe part of
    // 32 lap + low mod 5 is then a table of the two residues.
    function automatic [4:0] lap_fifths;
        input [2:0] fifth;
        input [2:0] rest;
        reg   [2:0] gap;
        begin
            gap = (fifth >= rest) ? fifth - rest : fifth + 3'd5 - rest;
            case (gap)
                3'd0:    lap_fifths = 5'd0;
                3'd1:    lap_fifths = (rest >= 3'd4) ? 5'd20 : 5'd19;
                3'd2:    lap_fifths = (rest >= 3'd3) ? 5'd7  : 5'd6;
                3'd3:    lap_fifths = (rest >= 3'd2) ? 5'd26 : 5'd25;
                default: lap_fifths = (rest >= 3'd1) ? 5'd13 : 5'd12;
            endcase
        end
    endfunction

    always @(posedge clock) begin
        frame_2      <= frame_1;
        phase_2      <= phase_1;
        low_rest_2   <= low_rest_1;
        low_fifths_2 <= low_fifths_1;
        fifth_2      <= rest_of_nibble(residue_sum);

        frame_3      <= frame_2;
        phase_3      <= phase_2;
        fifth_3      <= fifth_2;
        low_fifths_3 <= low_fifths_2;
        lap_fifths_3 <= lap_fifths(fifth_2, low_rest_2);

        board_frame      <= frame_3;
        board_fifth      <= fifth_3;
        board_superframe <= lap_fifths_3 + low_fifths_3;
        board_step       <= {fifth_3, phase_3};
    end

endmodule

`default_nettype wire
