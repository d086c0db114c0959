// ============================================================================
// map_writer.v
// Map builder and write port of one RAM group
// ============================================================================

`default_nettype none

// One writer serves the RAMs of one digitizer link (HALO = 0, eight RAMs) or
// of one halo side (HALO = 1, four RAMs). The RAMs of a group share the
// write address and data, so a hit writes one RAM of the group and a clear
// or scrub write clears the same address in all of them. SOURCE is the link
// or the side, for the offset decode.
module map_writer #(
    parameter HALO      = 0,
    parameter SOURCE    = 0,
    parameter RAMS      = 8,
    parameter BAND_ROWS = 4
) (
    input  wire                clock,
    input  wire                reset,

    // Record at the unit's port, without the bits that only the relay
    // uses, and its discard level
    input  wire                record_valid,
    input  wire [35:4]         record,
    input  wire                discard,

    // Low bits of the board frame of the record's port cycle, one cycle
    // later
    input  wire [13:0]         record_frame,

    // Configuration bus, registered once, the seed threshold of set 0 and
    // the endcap's rolling copy of one set per cycle, and the pattern
    // threshold
    input  wire                config_write,
    input  wire [9:0]          config_address,
    input  wire [5:0]          config_data,
    // Each image and writer kind uses one of the two seed threshold sources
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [12:0]         first_threshold,
    input  wire [2:0]          refresh_set,
    input  wire [12:0]         refresh_threshold,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [12:0]         pattern_threshold,
    input  wire [12:0]         priority_threshold,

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

    // Status record in time for its table
    output reg                 status_kept,
    output reg  [7:0]          status_frame,
    output reg  [1:0]          status_data,
    output reg  [1:0]          status_sent,
    output reg                 status_final,

    output reg                 overrun,
    output reg                 double_hit
);

    localparam       TOWERS = HALO ? 16 : 32;
    localparam       SELECT = HALO ? 4 : 5;
    localparam [2:0] NUMBER = SOURCE[2:0];
    localparam       RAM_BITS = (RAMS == 8) ? 3 : 2;

    // ------------------------------------------------------------------------
    // Tower offsets
    // ------------------------------------------------------------------------

    // TIME_OFFSET at 0x100 + 8 i + L, HALO_OFFSET at 0x200 + 16 s + r
    wire              offset_write;
    wire [SELECT-1:0] offset_address;

    generate
        if (HALO == 0) begin : link_decode
            assign offset_write   = config_write && config_address[9:8] == 2'b01
                                    && config_address[2:0] == NUMBER;
            assign offset_address = config_address[7:3];
        end else begin : halo_decode
            assign offset_write   = config_write && config_address[9:5] == 5'b10000
                                    && config_address[4] == NUMBER[0];
            assign offset_address = config_address[3:0];
        end
    endgenerate

    reg [5:0] offsets [0:TOWERS-1];

    // Configuration loads the distributed RAM with zeros, the default
    integer tower;
    initial begin
        for (tower = 0; tower < TOWERS; tower = tower + 1) begin
            offsets[tower] = 6'd0;
        end
    end

    always @(posedge clock) begin
        if (offset_write) begin
            offsets[offset_address] <= config_data;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: input register and decode
    // ------------------------------------------------------------------------

    reg        valid_1;
    reg [35:4] record_1;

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
    wire [4:0]  status_1 = record_1[27:23];

    // RAM and band address of the tower, and the cut set (the endcap row)
    wire [2:0]  ram_1;
    wire [1:0]  band_1;
    wire        row_ok_1;
    wire [2:0]  set_1 = (BAND_ROWS == 2) ? index_1[4:2] : 3'd0;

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

    // Address {frame slot, band} of a record, also formed at the port
    function [8:0] address_of;
        input [34:25] word;
        begin
            address_of = (HALO && BAND_ROWS == 2) ? {word[34:28], word[26:25]}
                                                  : {word[34:28], word[27:26]};
        end
    endfunction

    // Frame restored from its low bits, at most 127 frames back. Only the
    // tag bits 13:7 are kept, and across the wrap at 15 x 2^20 the frame
    // before 0 has the same low 14 bits as 0 - 1.
    wire [7:0]  behind_1 = {1'b0, record_frame[6:0]} - {1'b0, low_1};
    wire [6:0]  tag_1    = record_frame[13:7] - {6'd0, behind_1[7]};

    // Corrected time plus 32: the offset plus 32 is the offset with its
    // sign bit inverted
    wire [5:0]  offset_1    = offsets[index_1[SELECT-1:0]];
    wire [6:0]  corrected_1 = {1'b0, time_1} + {1'b0, ~offset_1[5], offset_1[4:0]};

    // ------------------------------------------------------------------------
    // Stage 2: limit checks and thresholds
    // ------------------------------------------------------------------------

    reg        valid_2;
    reg        is_hit_2;
    reg        row_ok_2;
    reg [6:0]  distance_2;
    reg [6:0]  tag_2;
    reg [6:0]  slot_2;
    reg [2:0]  ram_2;
    reg [1:0]  band_2;
    reg [12:0] energy_2;
    reg [5:0]  time_2;
    reg [6:0]  corrected_2;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [2:0]  set_2;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [4:0]  status_2;

    always @(posedge clock) begin
        if (reset) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
        is_hit_2    <= is_hit_1;
        row_ok_2    <= row_ok_1;
        distance_2  <= behind_1[6:0];
        tag_2       <= tag_1;
        slot_2      <= low_1;
        ram_2       <= ram_1;
        band_2      <= band_1;
        energy_2    <= energy_1;
        time_2      <= time_1;
        corrected_2 <= corrected_1;
        set_2       <= set_1;
        status_2    <= status_1;
    end

    // A record whose frame is already read, or older than the first normal
    // frame, is dropped.
    wire read_2    = {1'b0, distance_2} >= overrun_limit;
    wire too_old_2 = normal_check && (normal_all || {1'b0, distance_2} > normal_limit);

    // The endcap's cut set is the row, and its eight thresholds are read
    // from a small RAM that takes one set from the static bus every cycle.
    // The bus changes only during a load, inside the flush clear, so every
    // hit after the clear sees the loaded values. The barrel has one set.
    wire [12:0] threshold_2;

    generate
        if (BAND_ROWS == 2 && HALO == 0) begin : endcap_thresholds
            reg [12:0] thresholds [0:7];

            initial begin
                for (tower = 0; tower < 8; tower = tower + 1) begin
                    thresholds[tower] = 13'd0;
                end
            end

            always @(posedge clock) begin
                thresholds[refresh_set] <= refresh_threshold;
            end

            assign threshold_2 = thresholds[set_2];
        end else begin : single_threshold
            assign threshold_2 = first_threshold;
        end
    endgenerate

    // A seed threshold of 0 acts as 1, which needs no term of its own
    // because a hit record never has energy 0. Halo towers are never seeds,
    // and their entries carry the priority bit in its place.
    wire        eligible_2  = energy_2 >= (HALO ? priority_threshold : threshold_2);
    wire        pattern_2   = energy_2 >= pattern_threshold;

    // ------------------------------------------------------------------------
    // Stage 3: one-hit check and write port choice
    // ------------------------------------------------------------------------

    reg        valid_3;
    reg        is_hit_3;
    reg        candidate_3;
    reg        fresh_3;
    reg [6:0]  tag_3;
    reg [6:0]  slot_3;
    reg [2:0]  ram_3;
    reg [1:0]  band_3;
    reg [12:0] energy_3;
    reg [5:0]  time_3;
    reg [6:0]  corrected_3;
    reg        eligible_3;
    reg        pattern_3;
    reg [4:0]  status_3;

    always @(posedge clock) begin
        if (reset) begin
            valid_3     <= 1'b0;
            candidate_3 <= 1'b0;
            fresh_3     <= 1'b0;
        end else begin
            valid_3     <= valid_2 && !too_old_2;
            candidate_3 <= valid_2 && !too_old_2 && is_hit_2 && row_ok_2;
            fresh_3     <= valid_2 && !too_old_2 && is_hit_2 && row_ok_2 && !read_2;
        end
        is_hit_3    <= is_hit_2;
        tag_3       <= tag_2;
        slot_3      <= slot_2;
        ram_3       <= ram_2;
        band_3      <= band_2;
        energy_3    <= energy_2;
        time_3      <= time_2;
        corrected_3 <= corrected_2;
        eligible_3  <= eligible_2;
        pattern_3   <= pattern_2;
        status_3    <= status_2;
    end

    // A status record of a frame at or before the newest frame read for
    // the last time is late and does not go into the table. The distance
    // is taken on 8 bits, which is exact because a record is at most 127
    // frames older than the board frame.
    wire [7:0] released_distance_3 = {tag_3[0], slot_3} - released_frame;
    wire       late_3              = released_known
                                     && (released_distance_3 == 8'd0 || released_distance_3[7]);

    wire accept_3  = valid_3 && !clearing;
    wire overrun_3 = candidate_3 && !fresh_3 && !clearing;
    wire check_3   = fresh_3 && !clearing;

    // ------------------------------------------------------------------------
    // Kept hits per map address
    // ------------------------------------------------------------------------

    // Each writer keeps one word per address of its RAM group: the frame tag
    // of the last hit write and one bit per RAM for the towers of that frame
    // that hold a kept hit. A word of another tag holds no hit of the frame.
    // The flush clear and the scrub write zeros with the map RAMs, so the
    // word is exactly as stale as the entries it describes.
    //
    // The table is read at the port and answers in stage 2. A record writes
    // its word at the end of stage 3, so the words of the three records
    // ahead land after the read and are passed on from the pipeline. Two
    // live hits at one address belong to one frame, so a passed word needs
    // no tag compare.
    wire [8:0]      port_address = address_of(record[34:25]);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0]     kept_read;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]      kept_tag  = kept_read[RAMS+6:RAMS];
    wire [RAMS-1:0] kept_row  = kept_read[RAMS-1:0];

    // Last word written, with write_address
    reg             kept_write;
    reg  [RAMS-1:0] kept_bits;

    // Check in stage 3
    reg  [RAMS-1:0] found_3;
    reg             present_3;

    wire double_3 = check_3 && present_3;
    wire hit_ok_3 = check_3 && !present_3;

    wire [RAMS-1:0] ahead_row = found_3 | ({{(RAMS-1){1'b0}}, 1'b1} << ram_3);

    // Stage 1: the words of the records three and two ahead. The second
    // is compared only as a hit write, because a scrub never clears a
    // live address and a flush clear is covered by flushed_2 below.
    reg             passed_2;
    reg  [RAMS-1:0] passed_bits_2;
    reg             near_2;
    reg             ahead_2;
    reg             flushed_2;

    always @(posedge clock) begin
        passed_2      <= kept_write && write_address == {low_1, band_1};
        passed_bits_2 <= kept_bits;
        near_2        <= hit_ok_3 && {slot_3, band_3} == {low_1, band_1};
        ahead_2       <= {slot_2, band_2} == {low_1, band_1};
        flushed_2     <= clearing;
    end

    // Stage 2: kept hits of the frame at the address, with the record ahead
    // deciding its write now. No hit is written while the flush clear runs,
    // so a hit checked within two cycles of its end finds every word clear
    // except the one that the record ahead writes.
    //
    // The table word enters last, through one gate, because it arrives
    // late from the block RAM.
    wire [RAM_BITS-1:0] bit_2 = ram_2[RAM_BITS-1:0];

    wire ahead_hit_2 = ahead_2 && hit_ok_3;
    wire flush_2     = clearing || flushed_2;
    wire stored_2    = !ahead_hit_2 && !flush_2 && !near_2 && !passed_2;
    wire current_2   = stored_2 && kept_tag == tag_2;

    wire [RAMS-1:0] passed_row_2 = ahead_hit_2 ? ahead_row
                                 : flush_2     ? {RAMS{1'b0}}
                                 : near_2      ? kept_bits
                                 : passed_2    ? passed_bits_2
                                 :               {RAMS{1'b0}};
    wire            passed_hit_2 = ahead_hit_2 ? (ram_2 == ram_3 || found_3[bit_2])
                                 : flush_2     ? 1'b0
                                 : near_2      ? kept_bits[bit_2]
                                 :               passed_2 && passed_bits_2[bit_2];

    wire [RAMS-1:0] found_2   = passed_row_2 | ({RAMS{current_2}} & kept_row);
    wire            present_2 = passed_hit_2 || (current_2 && kept_row[bit_2]);

    always @(posedge clock) begin
        found_3   <= found_2;
        present_3 <= present_2;
    end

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
    wire       clear_3 = clearing || scrub_3;

    always @(posedge clock) begin
        if (reset) begin
            pointer   <= 9'd511;
            slot_dead <= 1'b0;
        end else begin
            slot_dead <= {1'b0, slot_depth} > live_span;
            if (clear_start) begin
                pointer <= 9'd511;
            end else if (clear_3) begin
                pointer <= pointer - 9'd1;
            end
        end
        slot_depth <= live_top - pointer[8:2];
    end

    // ------------------------------------------------------------------------
    // Kept-hit table write, end of stage 3
    // ------------------------------------------------------------------------

    // A write and a read of one address can meet in one cycle. The read
    // data of that cycle are never used, because passed_2 takes the word.
    wire [8:0]      next_address = clear_3 ? pointer : {slot_3, band_3};
    wire            table_write  = clear_3 || hit_ok_3;
    wire [RAMS-1:0] table_row    = clear_3 ? {RAMS{1'b0}} : ahead_row;

    map_ram kept (
        .clock         (clock),
        .write_enable  (table_write),
        .write_address (next_address),
        .write_data    ({{(29-RAMS){1'b0}}, tag_3, table_row}),
        .read_address  (port_address),
        .read_data     (kept_read)
    );

    // ------------------------------------------------------------------------
    // Stage 4: write port and status
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            write_enable <= {RAMS{1'b0}};
            kept_write   <= 1'b0;
            status_kept  <= 1'b0;
            overrun      <= 1'b0;
            double_hit   <= 1'b0;
        end else begin
            write_enable <= clear_3  ? {RAMS{1'b1}}
                          : hit_ok_3 ? ({{(RAMS-1){1'b0}}, 1'b1} << ram_3)
                          :            {RAMS{1'b0}};
            kept_write   <= table_write;
            status_kept  <= accept_3 && !is_hit_3 && !late_3;
            overrun      <= overrun_3;
            double_hit   <= double_3;
        end
        write_address <= next_address;
        kept_bits     <= table_row;
        write_data    <= {hit_ok_3, tag_3, energy_3, time_3, corrected_3, eligible_3, pattern_3};
        status_frame  <= {tag_3[0], slot_3};
        status_data   <= status_3[4:3];
        status_sent   <= status_3[2:1];
        status_final  <= status_3[0];
    end

endmodule

`default_nettype wire
