// ============================================================================
// map_writer.v
// Record decode and write port of one map RAM group
// ============================================================================

`default_nettype none

// One writer serves the RAMs of one digitizer link (HALO = 0, eight RAMs) or
// of one halo side (HALO = 1, four RAMs). The RAMs of a group share the
// write address and data, so a hit writes one RAM of the group and a clear
// or scrub write clears the same address in all of them.
module map_writer #(
    parameter HALO      = 0,
    parameter RAMS      = 8,
    parameter BAND_ROWS = 4
) (
    input  wire                clock,
    input  wire                reset,

    // Record at the unit's port and its discard level
    input  wire                record_valid,
    input  wire [35:0]         record,
    input  wire                discard,

    // Board frame of the record's port cycle, one cycle later, and its
    // quotient and remainder by 5 a cycle after that
    input  wire [23:0]         record_frame,
    input  wire [18:0]         record_fifth,
    input  wire [2:0]          record_remainder,

    input  wire [RAMS*24-1:0]  offsets,

    // Frame distance limits, two cycles after the record's port cycle
    input  wire [7:0]          overrun_limit,
    input  wire                normal_check,
    input  wire                normal_all,
    input  wire [7:0]          normal_limit,

    // Newest frame whose status was read for the last time
    input  wire                released_known,
    input  wire [7:0]          released_frame,

    // Flush clear and scrub window
    input  wire                clear_start,
    input  wire                clearing,
    input  wire [6:0]          live_top,
    input  wire [7:0]          live_span,

    output reg  [RAMS-1:0]     write_enable,
    output reg  [8:0]          write_address,
    output reg  [35:0]         write_data,

    // Accepted status record, and the same record if it is in time for
    // its table
    output reg                 status_valid,
    output reg                 status_kept,
    output reg  [8:0]          status_frame,
    output reg  [1:0]          status_data,

    // Written hit, for the relay
    output reg                 hit_written,
    output reg  [23:0]         written_frame,
    output reg  [4:0]          hit_index,
    output reg  [12:0]         hit_energy,
    output reg  [5:0]          hit_time,
    output reg  [4:0]          hit_fifths,
    output reg  [2:0]          hit_left,
    output reg  [2:0]          hit_remainder,
    output reg  [3:0]          hit_superframe_offset,
    output reg  [18:0]         hit_fifth_base,

    output reg                 overrun
);

    // ------------------------------------------------------------------------
    // Stage 1: input register and decode
    // ------------------------------------------------------------------------

    reg        valid_1;
    reg [35:0] record_1;

    always @(posedge clock) begin
        if (reset) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= record_valid && !discard;
        end
        record_1 <= record;
    end

    wire        is_hit_1 = record_1[35];
    wire [6:0]  low_1    = record_1[34:28];
    wire [4:0]  index_1  = HALO ? {1'b0, record_1[27:24]} : record_1[27:23];
    wire [12:0] energy_1 = HALO ? record_1[23:11] : record_1[22:10];
    wire [5:0]  time_1   = HALO ? record_1[10:5]  : record_1[9:4];
    wire [3:0]  offset_1 = HALO ? 4'd0 : record_1[3:0];
    wire [1:0]  status_1 = record_1[27:26];

    // RAM and band address of the tower
    wire [2:0]  ram_1;
    wire [1:0]  band_1;
    wire        row_ok_1;

    generate
        if (HALO == 0) begin : link_address
            assign ram_1    = index_1[2:0];
            assign band_1   = index_1[4:3];
            assign row_ok_1 = 1'b1;
        end else if (BAND_ROWS == 4) begin : barrel_halo_address
            assign ram_1    = {1'b0, index_1[1:0]};
            assign band_1   = index_1[3:2];
            assign row_ok_1 = 1'b1;
        end else begin : endcap_halo_address
            assign ram_1    = {2'b00, index_1[0]};
            assign band_1   = index_1[2:1];
            assign row_ok_1 = !index_1[3];
        end
    endgenerate

    // Frame restored from its low bits, at most 127 frames back, and from
    // before the wrap at 15 x 2^20 where the board frame has just wrapped
    wire [7:0]  behind_1   = {1'b0, record_frame[6:0]} - {1'b0, low_1};
    wire        wrapped_1  = record_frame[23:7] == 17'd0 && behind_1[7];
    wire [16:0] upper_1    = wrapped_1 ? 17'h1DFFF : record_frame[23:7] - {16'd0, behind_1[7]};

    // Tower offset
    wire [4:0]  select_1       = HALO ? {1'b0, index_1[3:0]} : index_1;
    wire [5:0]  offset_value_1 = offsets[6*select_1 +: 6];

    // ------------------------------------------------------------------------
    // Stage 2: limit checks and corrected time
    // ------------------------------------------------------------------------

    reg        valid_2;
    reg        is_hit_2;
    reg        row_ok_2;
    reg [6:0]  distance_2;
    reg [23:0] frame_2;
    reg [2:0]  ram_2;
    reg [1:0]  band_2;
    reg [4:0]  index_2;
    reg [12:0] energy_2;
    reg [5:0]  time_2;
    reg [5:0]  offset_value_2;
    reg [3:0]  superframe_offset_2;
    reg [1:0]  status_2;

    always @(posedge clock) begin
        if (reset) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
        is_hit_2            <= is_hit_1;
        row_ok_2            <= row_ok_1;
        distance_2          <= behind_1[6:0];
        frame_2             <= {upper_1, low_1};
        ram_2               <= ram_1;
        band_2              <= band_1;
        index_2             <= index_1;
        energy_2            <= energy_1;
        time_2              <= time_1;
        offset_value_2      <= offset_value_1;
        superframe_offset_2 <= offset_1;
        status_2            <= status_1;
    end

    // A record whose frame is already read, or older than the first normal
    // frame, is dropped.
    wire       read_2      = {1'b0, distance_2} >= overrun_limit;
    wire       too_old_2   = normal_check && (normal_all || {1'b0, distance_2} > normal_limit);
    wire [7:0] corrected_2 = {2'b00, time_2} + {{2{offset_value_2[5]}}, offset_value_2};

    // With the distance d = 16 a + b, floor(d / 5) = 3 a + floor((a + b) / 5)
    // and d mod 5 = (a + b) mod 5.
    wire [4:0] digit_sum_2    = {2'b00, distance_2[6:4]} + {1'b0, distance_2[3:0]};
    wire [4:0] digit_triple_2 = {1'b0, distance_2[6:4], 1'b0} + {2'b00, distance_2[6:4]};

    // ------------------------------------------------------------------------
    // Stage 3: write port choice
    // ------------------------------------------------------------------------

    reg        valid_3;
    reg        read_3;
    reg        is_hit_3;
    reg        row_ok_3;
    reg [23:0] frame_3;
    reg [2:0]  ram_3;
    reg [1:0]  band_3;
    reg [4:0]  index_3;
    reg [12:0] energy_3;
    reg [5:0]  time_3;
    reg [7:0]  corrected_3;
    reg [3:0]  superframe_offset_3;
    reg [1:0]  status_3;
    reg [4:0]  digit_sum_3;
    reg [4:0]  digit_triple_3;
    reg [18:0] fifth_3;
    reg [2:0]  remainder_3;

    always @(posedge clock) begin
        if (reset) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2 && !too_old_2;
        end
        read_3              <= read_2;
        is_hit_3            <= is_hit_2;
        row_ok_3            <= row_ok_2;
        frame_3             <= frame_2;
        ram_3               <= ram_2;
        band_3              <= band_2;
        index_3             <= index_2;
        energy_3            <= energy_2;
        time_3              <= time_2;
        corrected_3         <= corrected_2;
        superframe_offset_3 <= superframe_offset_2;
        status_3            <= status_2;
        digit_sum_3         <= digit_sum_2;
        digit_triple_3      <= digit_triple_2;
        fifth_3             <= record_fifth;
        remainder_3         <= record_remainder;
    end

    // floor(N / 5) = floor(F / 5) - floor((d + 4 - r) / 5) for the record's
    // frame N = F - d and r = F mod 5, and the second term is
    // floor(d / 5) + (d mod 5 > r), of which the relay adds the last part.
    // Across the frame wrap F stands for F + 15 x 2^20, whose remainder is
    // the same and whose quotient differs by 6 x 2^19, so nothing changes.

    wire [2:0]  sum_fifth_3 = (digit_sum_3 >= 5'd20) ? 3'd4 : (digit_sum_3 >= 5'd15) ? 3'd3 :
                              (digit_sum_3 >= 5'd10) ? 3'd2 : (digit_sum_3 >= 5'd5)  ? 3'd1 : 3'd0;
    wire [2:0]  sum_five_3  = (sum_fifth_3 == 3'd1) ? 3'd5 : (sum_fifth_3 == 3'd2) ? 3'd2 :
                              (sum_fifth_3 == 3'd3) ? 3'd7 : (sum_fifth_3 == 3'd4) ? 3'd4 : 3'd0;
    wire [2:0]  sum_left_3  = digit_sum_3[2:0] - sum_five_3;
    wire [4:0]  fifths_3    = digit_triple_3 + {2'b00, sum_fifth_3};

    // A status record of a frame at or before the newest frame read for
    // the last time is late and does not go into the table. The distance
    // is taken on 8 bits, which is exact because a record is at most 127
    // frames older than the board frame.
    wire [7:0] released_distance_3 = frame_3[7:0] - released_frame;
    wire       late_3              = released_known
                                     && (released_distance_3 == 8'd0 || released_distance_3[7]);

    wire accept_3  = valid_3 && !clearing;
    wire hit_ok_3  = accept_3 && is_hit_3 && row_ok_3 && !read_3;
    wire overrun_3 = accept_3 && is_hit_3 && row_ok_3 && read_3;

    // ------------------------------------------------------------------------
    // Scrub pointer
    // ------------------------------------------------------------------------

    // The pointer walks down one address per free write cycle and waits at a
    // slot that is live. The dead flag is formed from the pointer and the
    // window of two cycles earlier, and a clear lands a cycle after it is
    // chosen. The pointer enters the live span only at its top, whose guard
    // frames cannot receive a hit within those three cycles, and a chosen
    // clear that loses the port to a hit is chosen again from a new flag.
    reg  [8:0] pointer;
    reg  [6:0] slot_depth;
    reg        slot_dead;

    wire       scrub_3 = slot_dead && !hit_ok_3;
    wire       sweep_3 = clearing || scrub_3;

    always @(posedge clock) begin
        if (reset) begin
            pointer   <= 9'd511;
            slot_dead <= 1'b0;
        end else begin
            slot_dead <= {1'b0, slot_depth} > live_span;
            if (clear_start) begin
                pointer <= 9'd511;
            end else if (sweep_3) begin
                pointer <= pointer - 9'd1;
            end
        end
        slot_depth <= live_top - pointer[8:2];
    end

    // ------------------------------------------------------------------------
    // Stage 4: write port, status and relay
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            write_enable <= {RAMS{1'b0}};
            status_valid <= 1'b0;
            status_kept  <= 1'b0;
            hit_written  <= 1'b0;
            overrun      <= 1'b0;
        end else begin
            write_enable <= sweep_3    ? {RAMS{1'b1}}
                          : hit_ok_3   ? ({{(RAMS-1){1'b0}}, 1'b1} << ram_3)
                          :              {RAMS{1'b0}};
            status_valid <= accept_3 && !is_hit_3;
            status_kept  <= accept_3 && !is_hit_3 && !late_3;
            hit_written  <= hit_ok_3;
            overrun      <= overrun_3;
        end
        write_address         <= sweep_3 ? pointer : {frame_3[6:0], band_3};
        write_data            <= {hit_ok_3, frame_3[13:7], energy_3, time_3, corrected_3, 1'b0};
        status_frame          <= frame_3[8:0];
        status_data           <= status_3;
        written_frame         <= frame_3;
        hit_index             <= index_3;
        hit_energy            <= energy_3;
        hit_time              <= time_3;
        hit_fifths            <= fifths_3;
        hit_left              <= sum_left_3;
        hit_remainder         <= remainder_3;
        hit_superframe_offset <= superframe_offset_3;
        hit_fifth_base        <= fifth_3;
    end

endmodule

`default_nettype wire
