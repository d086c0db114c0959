// ============================================================================
// core.v
// Seed array and window capture, one band per cycle
// ============================================================================

`default_nettype none

module core #(
    parameter IMAGE = 0
) (
    input  wire              clock,
    input  wire              reset,

    input  wire              config_update,
    input  wire [4:0]        cfg_window,
    input  wire [103:0]      cfg_seed_threshold,

    input  wire              band_valid,
    input  wire [23:0]       band_frame,
    input  wire [1:0]        band_index,
    // The endcap leaves halo RAMs 2 and 3 of each side unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2015:0]     band_entries,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [15:0]       seed_valid,
    output reg  [4207:0]     seed_window,
    output reg  [23:0]       sweep_frame,
    output reg  [1:0]        sweep_band
);

    // ------------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------------

    localparam COLUMNS   = (IMAGE == 0) ? 16 : 32;
    localparam BAND_ROWS = (IMAGE == 0) ? 4 : 2;
    localparam WIDE      = COLUMNS + 2;
    localparam HIGH      = BAND_ROWS + 2;
    localparam VIEW      = WIDE * HIGH;
    localparam ENTRY     = 28;
    localparam BAND_BITS = 72 * ENTRY;
    localparam STAGES    = 14;
    localparam SEQUENCE  = 26;
    localparam WINDOW    = 263;

    // Entry fields
    localparam PRESENT   = 27;
    localparam ENERGY    = 14;
    localparam RAW       = 8;

    // A view is one frame's band with the row above and the row below, in
    // extended coordinates: row 0 is the last row of the band above, column 0
    // the left halo and column WIDE-1 the right halo. CORE_ENTRY gives the bit
    // offset of an entry inside the delay line, for the band at stage center.
    // These are macros rather than constant functions, because Yosys
    // evaluates constant functions slowly in large generate loops.
    `define CORE_BAND_ROW(row) ((row) == 0 ? BAND_ROWS - 1 : (row) == HIGH - 1 ? 0 : (row) - 1)
    `define CORE_STAGE(center, row) ((row) == 0 ? (center) + 1 : (row) == HIGH - 1 ? (center) - 1 : (center))
    `define CORE_RAM(row, column) ((column) == 0 ? 64 + `CORE_BAND_ROW(row) \
        : (column) == WIDE - 1 ? 68 + `CORE_BAND_ROW(row) \
        : 8 * (((column) - 1) % 8) + (COLUMNS / 8) * `CORE_BAND_ROW(row) + ((column) - 1) / 8)
    `define CORE_ENTRY(center, row, column) ((`CORE_STAGE(center, row) * 72 + `CORE_RAM(row, column)) * ENTRY)

    // Engine port and block origin. Port 2g + b serves the 2x2 block b of
    // engine group g, and candidate a = 2 (row % 2) + (column % 2) of it.
    `define CORE_BLOCK_ROW(port) ((IMAGE == 0) ? 2 * ((port) % 2) : 0)
    `define CORE_BLOCK_COLUMN(port) ((IMAGE == 0) ? 2 * ((port) / 2) : 4 * ((port) / 2) + 2 * ((port) % 2))

    // Forward neighbor directions d: east, south-west, south, south-east
    `define CORE_DIRECTION(row_offset, column_offset) ((row_offset) == 0 ? 0 : (column_offset) + 2)
    `define CORE_ROW_STEP(d) ((d) == 0 ? 0 : 1)
    `define CORE_COLUMN_STEP(d) ((d) == 0 ? 1 : (d) - 2)

    // Place of band position q among the band rows, halo columns included
    `define CORE_SPOT(q) (((q) / COLUMNS) * WIDE + (q) % COLUMNS + 1)

    // Time compares are written as plain logic. Yosys would map each >= to
    // a carry chain, and nextpnr adds two CCU2C to every chain to feed its
    // carry in and out, which costs more than the compare itself.
    function automatic at_least(input [5:0] value, input [5:0] bound);
        integer i;
        reg     result;
        begin
            result = 1'b1;
            for (i = 0; i < 6; i = i + 1) begin
                result = (value[i] && !bound[i]) || (value[i] == bound[i] && result);
            end
            at_least = result;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    reg [4:0]   window_meta, window;
    reg [103:0] threshold_meta, threshold;

    always @(posedge clock) begin
        if (config_update) begin
            window_meta    <= cfg_window;
            window         <= window_meta;
            threshold_meta <= cfg_seed_threshold;
            threshold      <= threshold_meta;
        end
    end

    // The window drives about a hundred adders spread over the whole band,
    // so each view row gets its own copy and the band positions share eight
    // more. The copies are chained rather than loaded in parallel, which
    // keeps Yosys from merging them; config_update is held far longer than
    // the chain takes to settle.
    localparam COPIES = HIGH + 8;
    reg [5*COPIES-1:0] window_copy;

    always @(posedge clock) begin
        if (config_update) begin
            window_copy <= {window_copy[5*(COPIES-1)-1:0], window};
        end
    end

    // ------------------------------------------------------------------------
    // Band delay line
    // ------------------------------------------------------------------------

    // Stage s holds the band read s + 1 cycles ago. Stage s "follows" when it
    // is the band directly after the one in stage s + 1. Data are not reset,
    // because every use is gated by the valid and follows bits.
    // The last stage is needed only for the band data of its last row.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [STAGES*BAND_BITS-1:0] delay_line;
    reg  [STAGES*SEQUENCE-1:0]  stage_sequence;
    reg  [STAGES-1:0]           stage_valid;
    reg  [STAGES-1:0]           stage_follows;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [SEQUENCE-1:0] band_sequence = {band_frame, band_index};
    wire [SEQUENCE-1:0] head_sequence = stage_sequence[SEQUENCE-1:0] + 1'b1;
    wire                band_follows  = band_valid && stage_valid[0] && band_sequence == head_sequence;

    always @(posedge clock) begin
        delay_line     <= {delay_line[(STAGES-1)*BAND_BITS-1:0], band_entries};
        stage_sequence <= {stage_sequence[(STAGES-1)*SEQUENCE-1:0], band_sequence};
        if (reset) begin
            stage_valid   <= {STAGES{1'b0}};
            stage_follows <= {STAGES{1'b0}};
        end else begin
            stage_valid   <= {stage_valid[STAGES-2:0], band_valid};
            stage_follows <= {stage_follows[STAGES-2:0], band_follows};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: pairwise compares
    // ------------------------------------------------------------------------

    // Frame N is at stage 5, N + 1 at stage 1 and N - 1 at stage 9.
    wire [1:0] band_k    = stage_sequence[5*SEQUENCE +: 2];
    wire       has_above = band_k != 2'd0;
    wire       has_below = band_k != 2'd3;

    wire now_center  = stage_valid[5];
    wire now_above   = now_center && stage_follows[5] && has_above;
    wire now_below   = now_center && stage_follows[4] && has_below;
    wire next_center = now_center && &stage_follows[4:1];
    wire next_above  = next_center && has_above;
    wire next_below  = next_center && stage_follows[0] && has_below;
    wire last_center = now_center && &stage_follows[8:5];
    wire last_above  = last_center && stage_follows[9] && has_above;
    wire last_below  = last_center && has_below;

    genvar y, x, d, q, j, port, a;

    // Thresholds of the band rows; a threshold of 0 acts as 1. The band at
    // stage 4 reaches stage 5 in the next cycle.
    wire [1:0]              coming_k = stage_sequence[4*SEQUENCE +: 2];
    wire [13*BAND_ROWS-1:0] row_threshold_next;
    reg  [13*BAND_ROWS-1:0] row_threshold;

    generate
        for (y = 0; y < BAND_ROWS; y = y + 1) begin : threshold_row
            localparam [2:0] ROW = y;
            wire [2:0]  set   = (IMAGE == 0) ? 3'd0 : {coming_k, 1'b0} + ROW;
            wire [12:0] value = threshold[13*set +: 13];
            assign row_threshold_next[13*y +: 13] = (value == 13'd0) ? 13'd1 : value;
        end
    endgenerate

    always @(posedge clock) begin
        row_threshold <= row_threshold_next;
    end

    // Views of the three frames
    wire [VIEW-1:0]    now_present, next_present, last_present;
    wire [13*VIEW-1:0] next_energy;
    wire [6*VIEW-1:0]  next_time;
    // Frame N - 1 is compared here only at the halo columns, and the times
    // of frame N only at band positions and against the halo. The energies
    // of the row above are compared a cycle earlier.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13*VIEW-1:0] now_energy;
    wire [6*VIEW-1:0]  now_time;
    wire [13*VIEW-1:0] last_energy;
    reg  [7*VIEW-1:0]  last_reach;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7*VIEW-1:0]  last_reach_early;

    generate
        for (y = 0; y < HIGH; y = y + 1) begin : view_row
            for (x = 0; x < WIDE; x = x + 1) begin : view_column
                localparam integer N = y * WIDE + x;
                wire [ENTRY-1:0] now_entry  = delay_line[`CORE_ENTRY(5, y, x) +: ENTRY];
                wire [ENTRY-1:0] next_entry = delay_line[`CORE_ENTRY(1, y, x) +: ENTRY];
                wire [ENTRY-1:0] last_entry = delay_line[`CORE_ENTRY(9, y, x) +: ENTRY];
                wire now_row  = (y == 0) ? now_above  : (y == HIGH - 1) ? now_below  : now_center;
                wire next_row = (y == 0) ? next_above : (y == HIGH - 1) ? next_below : next_center;
                wire last_row = (y == 0) ? last_above : (y == HIGH - 1) ? last_below : last_center;

                assign now_present[N]          = now_entry[PRESENT] && now_row;
                assign next_present[N]         = next_entry[PRESENT] && next_row;
                assign last_present[N]         = last_entry[PRESENT] && last_row;
                assign now_energy[13*N +: 13]  = now_entry[ENERGY +: 13];
                assign next_energy[13*N +: 13] = next_entry[ENERGY +: 13];
                assign last_energy[13*N +: 13] = last_entry[ENERGY +: 13];
                assign now_time[6*N +: 6]      = now_entry[RAW +: 6];
                assign next_time[6*N +: 6]     = next_entry[RAW +: 6];
                assign last_reach_early[7*N +: 7]
                    = {1'b0, delay_line[`CORE_ENTRY(8, y, x) + RAW +: 6]} + {2'b00, window_copy[5*y +: 5]};
            end
        end
    endgenerate

    // Reach (t + WINDOW) of every band position, halo columns included, is
    // summed one stage early, so that the window copies and the adders stay
    // off the compare paths. It follows the band to stage 8 for the capture.
    // The reach of frame N - 1 at the halo columns is summed early likewise.
    localparam BAND_REACH = 7 * WIDE * BAND_ROWS;
    wire [BAND_REACH-1:0] reach_early;
    reg  [BAND_REACH-1:0] reach_0, reach_1, reach_2;
    reg  [7*WIDE-1:0]     reach_3;

    generate
        for (y = 0; y < BAND_ROWS; y = y + 1) begin : reach_row
            for (x = 0; x < WIDE; x = x + 1) begin : reach_column
                localparam integer M = y * WIDE + x;
                localparam integer K = HIGH + M * 8 / (BAND_ROWS * WIDE);
                assign reach_early[7*M +: 7]
                    = {1'b0, delay_line[`CORE_ENTRY(4, y + 1, x) + RAW +: 6]} + {2'b00, window_copy[5*K +: 5]};
            end
        end
    endgenerate

    always @(posedge clock) begin
        last_reach <= last_reach_early;
        reach_0    <= reach_early;
        reach_1    <= reach_0;
        reach_2    <= reach_1;
        reach_3    <= reach_2[BAND_REACH-7*WIDE +: 7*WIDE];
    end

    // Same-frame pairs: each pair of neighbors in frame N is compared once.
    // ge is set when the earlier hit of the pair (row, then column) has the
    // larger or equal energy, so it wins the order.
    wire [4*VIEW-1:0] pair_ge_next;
    reg  [4*VIEW-1:0] pair_ge;

    generate
        for (y = 0; y < HIGH; y = y + 1) begin : pair_row
            for (x = 0; x < WIDE; x = x + 1) begin : pair_column
                for (d = 0; d < 4; d = d + 1) begin : pair
                    localparam integer Y2 = y + `CORE_ROW_STEP(d);
                    localparam integer X2 = x + `CORE_COLUMN_STEP(d);
                    localparam integer N  = y * WIDE + x;
                    localparam integer N2 = Y2 * WIDE + X2;
                    localparam INSIDE = Y2 >= 0 && Y2 < HIGH && X2 >= 0 && X2 < WIDE;
                    localparam FIRST  = y >= 1 && y <= BAND_ROWS && x >= 1 && x <= COLUMNS;
                    localparam SECOND = Y2 >= 1 && Y2 <= BAND_ROWS && X2 >= 1 && X2 <= COLUMNS;
                    localparam BELOW  = y == BAND_ROWS && d != 0 && X2 >= 1 && X2 <= COLUMNS;
                    if (INSIDE && y == 0 && d != 0 && SECOND) begin : above
                        // The pairs between the row above and the first band row were
                        // compared one cycle earlier as the pairs below that band.
                        assign pair_ge_next[4*N + d] = pair_ge[4*(BAND_ROWS*WIDE + x) + d];
                    end else if (INSIDE && (FIRST || SECOND || BELOW)) begin : used
                        assign pair_ge_next[4*N + d] = now_energy[13*N +: 13] >= now_energy[13*N2 +: 13];
                    end else begin : unused
                        assign pair_ge_next[4*N + d] = 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Cross-frame pairs against frame N + 1, for every position q and slot
    // j. Frame N - 1 reuses the same pairs from the evaluation of frame
    // N - 1, except at the halo columns, which are never evaluated and so are
    // compared here directly.
    wire [64*9-1:0] next_beaten_next, next_inside_next;
    wire [64*9-1:0] last_beaten_next, last_inside_next;
    wire [63:0]     above_threshold_next;

    generate
        for (q = 0; q < 64; q = q + 1) begin : versus
            localparam integer Y = q / COLUMNS + 1;
            localparam integer X = q % COLUMNS + 1;
            localparam integer H = Y * WIDE + X;
            wire [12:0] seed_energy = now_energy[13*H +: 13];
            wire [6:0]  seed_reach  = reach_0[7*`CORE_SPOT(q) +: 7];

            assign above_threshold_next[q] = now_present[H] && seed_energy >= row_threshold[13*(Y-1) +: 13];

            for (j = 0; j < 9; j = j + 1) begin : slot
                localparam integer DR = j / 3 - 1;
                localparam integer DC = j % 3 - 1;
                localparam integer G  = (Y + DR) * WIDE + X + DC;
                localparam integer B  = 9 * q + j;

                // The hit at q is beaten by the neighbor (order of energy,
                // row, column, frame).
                if (DR < 0 || (DR == 0 && DC < 0)) begin : earlier
                    assign next_beaten_next[B] = next_energy[13*G +: 13] >= seed_energy;
                end else begin : later
                    assign next_beaten_next[B] = next_energy[13*G +: 13] > seed_energy;
                end
                assign next_inside_next[B] = seed_reach[6] && at_least(seed_reach[5:0], next_time[6*G +: 6]);

                if (X + DC == 0 || X + DC == WIDE - 1) begin : halo
                    wire [6:0] halo_reach = last_reach[7*G +: 7];
                    if (DR < 0 || (DR == 0 && DC <= 0)) begin : earlier
                        assign last_beaten_next[B] = last_energy[13*G +: 13] >= seed_energy;
                    end else begin : later
                        assign last_beaten_next[B] = last_energy[13*G +: 13] > seed_energy;
                    end
                    assign last_inside_next[B] = halo_reach[6] && at_least(halo_reach[5:0], now_time[6*H +: 6]);
                end else begin : reused
                    assign last_beaten_next[B] = 1'b0;
                    assign last_inside_next[B] = 1'b0;
                end
            end
        end
    endgenerate

    reg  [VIEW-1:0]   now_present_1, next_present_1, last_present_1;
    reg  [64*9-1:0]   next_beaten, next_inside;
    // Only the slots that reach a halo column are used.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [64*9-1:0]   last_beaten, last_inside;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [63:0]       above_threshold;

    always @(posedge clock) begin
        pair_ge         <= pair_ge_next;
        now_present_1   <= now_present;
        next_present_1  <= next_present;
        last_present_1  <= last_present;
        next_beaten     <= next_beaten_next;
        next_inside     <= next_inside_next;
        last_beaten     <= last_beaten_next;
        last_inside     <= last_inside_next;
        above_threshold <= above_threshold_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: seed decision
    // ------------------------------------------------------------------------

    // Pairs of frame N with N + 1, kept for the evaluation of frame N + 1:
    // held is set when the frame N + 1 position at slot j is in the window
    // of the position q, and winning when the hit at q also beats it. The
    // consumer looks them up 3, 4 or 5 cycles later and applies the
    // presence of the hit at q itself, as frame N - 1.
    wire [575:0]     held_now, winning_now;
    reg  [5*576-1:0] held_store, winning_store;

    always @(posedge clock) begin
        held_store    <= {held_store[4*576-1:0], held_now};
        winning_store <= {winning_store[4*576-1:0], winning_now};
    end

    wire [63:0]  seed_now;
    wire [575:0] inside_next_now, inside_last_now;

    generate
        for (q = 0; q < 64; q = q + 1) begin : decide
            localparam integer Y = q / COLUMNS + 1;
            localparam integer X = q % COLUMNS + 1;
            localparam integer H = Y * WIDE + X;
            wire [8:0] same_ok, next_ok, last_ok;

            for (j = 0; j < 9; j = j + 1) begin : slot
                localparam integer DR = j / 3 - 1;
                localparam integer DC = j % 3 - 1;
                localparam integer G  = (Y + DR) * WIDE + X + DC;
                localparam integer YM = Y + DR;
                localparam integer XM = X + DC;
                localparam integer B  = 9 * q + j;

                // Frame N + 1
                assign next_ok[j]         = !(next_present_1[G] && next_inside[B] && next_beaten[B]);
                assign inside_next_now[B] = next_inside[B];
                assign held_now[B]        = next_inside[B];
                assign winning_now[B]     = next_inside[B] && !next_beaten[B];

                // Frame N
                if (j == 4) begin : center
                    assign same_ok[j] = 1'b1;
                end else if (DR > 0 || (DR == 0 && DC > 0)) begin : forward
                    assign same_ok[j] = !now_present_1[G] || pair_ge[4*H + `CORE_DIRECTION(DR, DC)];
                end else begin : backward
                    assign same_ok[j] = !now_present_1[G] || !pair_ge[4*G + `CORE_DIRECTION(-DR, -DC)];
                end

                // Frame N - 1
                if (XM == 0 || XM == WIDE - 1) begin : halo
                    assign last_ok[j]         = !(last_present_1[G] && last_inside[B] && last_beaten[B]);
                    assign inside_last_now[B] = last_inside[B];
                end else begin : stored
                    localparam integer DELAY   = (YM == 0) ? 5 : (YM == HIGH - 1) ? 3 : 4;
                    localparam integer PRODUCE = ((YM == 0) ? BAND_ROWS - 1 : (YM == HIGH - 1) ? 0 : YM - 1)
                                                 * COLUMNS + XM - 1;
                    localparam integer INDEX   = 576 * (DELAY - 1) + 9 * PRODUCE + 8 - j;
                    assign last_ok[j]         = !(last_present_1[G] && winning_store[INDEX]);
                    assign inside_last_now[B] = held_store[INDEX];
                end
            end

            assign seed_now[q] = above_threshold[q] && &same_ok && &next_ok && &last_ok;
        end
    endgenerate

    // Sums of raw times per position, for the nearest-hit choice: the
    // frame N + 1 hit is nearer than the frame N hit when their sum is below
    // 2 t - 64, the frame N - 1 hit when their sum is at least 2 t + 64, t
    // being the seed time. Bit 0 of a sum never decides, so it is dropped.
    // Only the band rows are summed, one stage early (stages 1, 5 and 9):
    // the row below the band is the next band's first row, summed now, and
    // the row above is the last band row of two cycles ago.
    localparam BAND_SUMS = 6 * WIDE * BAND_ROWS;
    wire [BAND_SUMS-1:0] next_half_early, last_half_early;

    generate
        for (y = 0; y < BAND_ROWS; y = y + 1) begin : sum_row
            for (x = 0; x < WIDE; x = x + 1) begin : sum_column
                localparam integer M = y * WIDE + x;
                wire [5:0] now_raw  = delay_line[`CORE_ENTRY(5, y + 1, x) + RAW +: 6];
                wire [5:0] next_raw = delay_line[`CORE_ENTRY(1, y + 1, x) + RAW +: 6];
                wire [5:0] last_raw = delay_line[`CORE_ENTRY(9, y + 1, x) + RAW +: 6];
                /* verilator lint_off UNUSEDSIGNAL */
                wire [6:0] next_sum = {1'b0, now_raw} + {1'b0, next_raw};
                wire [6:0] last_sum = {1'b0, now_raw} + {1'b0, last_raw};
                /* verilator lint_on UNUSEDSIGNAL */
                assign next_half_early[6*M +: 6] = next_sum[6:1];
                assign last_half_early[6*M +: 6] = last_sum[6:1];
            end
        end
    endgenerate

    // Seed candidates: raw time, frame N at stage 6
    wire [64*6-1:0] candidate_time;
    wire [63:0]     seed_late_now;

    generate
        for (q = 0; q < 64; q = q + 1) begin : candidate
            localparam integer Y = q / COLUMNS + 1;
            localparam integer X = q % COLUMNS + 1;
            wire [5:0] raw = delay_line[`CORE_ENTRY(6, Y, X) + RAW +: 6];
            assign candidate_time[6*q +: 6] = raw;
            assign seed_late_now[q]         = raw[5];
        end
    endgenerate

    // The time and reach of each block's seed are chosen here, as soon as
    // the seed is known, so that stage 3 starts from registers. A block
    // without a seed takes zeros, which stage 3 never uses.
    wire [16*6-1:0] port_time_now;
    wire [16*7-1:0] port_reach_now;

    generate
        for (port = 0; port < 16; port = port + 1) begin : choose_port
            localparam integer ROW0 = `CORE_BLOCK_ROW(port);
            localparam integer COL0 = `CORE_BLOCK_COLUMN(port);
            localparam integer Q0   = ROW0 * COLUMNS + COL0;
            wire [3:0] chosen = {seed_now[Q0 + COLUMNS + 1], seed_now[Q0 + COLUMNS], seed_now[Q0 + 1], seed_now[Q0]};
            wire [5:0] time_0 = candidate_time[6*Q0 +: 6];
            wire [5:0] time_1 = candidate_time[6*(Q0 + 1) +: 6];
            wire [5:0] time_2 = candidate_time[6*(Q0 + COLUMNS) +: 6];
            wire [5:0] time_3 = candidate_time[6*(Q0 + COLUMNS + 1) +: 6];

            wire [5:0] seed_time = ({6{chosen[0]}} & time_0) | ({6{chosen[1]}} & time_1)
                                 | ({6{chosen[2]}} & time_2) | ({6{chosen[3]}} & time_3);

            assign port_time_now[6*port +: 6]  = seed_time;
            assign port_reach_now[7*port +: 7] = ({7{chosen[0]}} & reach_1[7*`CORE_SPOT(Q0) +: 7])
                                               | ({7{chosen[1]}} & reach_1[7*`CORE_SPOT(Q0 + 1) +: 7])
                                               | ({7{chosen[2]}} & reach_1[7*`CORE_SPOT(Q0 + COLUMNS) +: 7])
                                               | ({7{chosen[3]}} & reach_1[7*`CORE_SPOT(Q0 + COLUMNS + 1) +: 7]);
        end
    endgenerate

    reg  [63:0]          seed, seed_late;
    reg  [575:0]         inside_next, inside_last;
    reg  [BAND_SUMS-1:0] next_half_band, last_half_band;
    reg  [6*VIEW-1:0]    next_half, last_half;
    reg  [16*6-1:0]      port_time;
    reg  [16*7-1:0]      port_reach;
    reg  [VIEW-1:0]      now_present_2, next_present_2, last_present_2;

    always @(posedge clock) begin
        seed           <= reset ? 64'd0 : seed_now;
        now_present_2  <= now_present_1;
        next_present_2 <= next_present_1;
        last_present_2 <= last_present_1;
        seed_late      <= seed_late_now;
        inside_next    <= inside_next_now;
        inside_last    <= inside_last_now;
        port_time      <= port_time_now;
        port_reach     <= port_reach_now;
        next_half_band <= next_half_early;
        last_half_band <= last_half_early;
        next_half      <= {next_half_early[6*WIDE-1:0], next_half_band, next_half[BAND_SUMS +: 6*WIDE]};
        last_half      <= {last_half_early[6*WIDE-1:0], last_half_band, last_half[BAND_SUMS +: 6*WIDE]};
    end

    // ------------------------------------------------------------------------
    // Stage 3: capture decisions per engine port
    // ------------------------------------------------------------------------

    // Frame N at stage 7: the band's sequence, raw times and their reach.
    // The row below the band is the next band's first row, one stage
    // behind, and the row above the last band row of the band before.
    wire [1:0]        capture_k = stage_sequence[7*SEQUENCE +: 2];
    wire [6*VIEW-1:0] capture_time;
    wire [7*VIEW-1:0] capture_reach = {reach_1[7*WIDE-1:0], reach_2, reach_3};

    generate
        for (y = 0; y < HIGH; y = y + 1) begin : capture_row
            for (x = 0; x < WIDE; x = x + 1) begin : capture_column
                localparam integer N = y * WIDE + x;
                assign capture_time[6*N +: 6] = delay_line[`CORE_ENTRY(7, y, x) + RAW +: 6];
            end
        end
    endgenerate

    // Each port looks at the 4x4 neighborhood of its 2x2 block and chooses
    // the frame of every position for the block's seed; the seed's 3x3
    // window is cut out of it in stage 4 by a row and a column shift.
    wire [15:0]      port_valid_now;
    wire [16*8-1:0]  port_header_now;
    wire [16*15-1:0] port_tail_now;
    wire [15:0]      port_row_now, port_column_now;
    wire [16*16-1:0] pick_now_now, pick_next_now, pick_last_now;

    generate
        for (port = 0; port < 16; port = port + 1) begin : decide_port
            localparam integer ROW0 = `CORE_BLOCK_ROW(port);
            localparam integer COL0 = `CORE_BLOCK_COLUMN(port);
            wire [3:0]  hit;
            wire [3:0]  hit_late;
            wire [3:0]  hit_early;
            wire [31:0] hit_position;
            wire [11:0] hit_set;
            wire [47:0] hit_touch;

            for (a = 0; a < 4; a = a + 1) begin : candidate
                localparam integer R  = ROW0 + a / 2;
                localparam integer C  = COL0 + a % 2;
                localparam integer QA = R * COLUMNS + C;
                localparam [7:0]  OFFSET = QA[7:0];
                localparam [2:0]  ROW    = R[2:0];

                // Links of columns C - 1 to C + 1 inside the tile, and the
                // halo side of an edge column, which is also its edge bit
                localparam [7:0]  LINKS  = (8'd1 << (C % 8))
                                         | ((C > 0) ? 8'd1 << ((C + 7) % 8) : 8'd0)
                                         | ((C < COLUMNS - 1) ? 8'd1 << ((C + 1) % 8) : 8'd0);
                localparam [1:0]  SIDES  = {C == COLUMNS - 1, C == 0};
                localparam [11:0] TOUCH  = {SIDES, SIDES, LINKS};

                assign hit[a]                 = seed[QA];
                assign hit_late[a]            = seed[QA] && seed_late[QA];
                assign hit_early[a]           = seed[QA] && !seed_late[QA];
                assign hit_position[8*a +: 8] = {capture_k, 6'd0} + OFFSET;
                assign hit_set[3*a +: 3]      = (IMAGE == 0) ? 3'd0 : {capture_k, 1'b0} + ROW;
                assign hit_touch[12*a +: 12]  = TOUCH;
            end

            // Block seed: at most one candidate is set
            wire [5:0] seed_time  = port_time[6*port +: 6];
            wire       late       = seed_time[5];
            wire [6:0] seed_reach = port_reach[7*port +: 7];

            for (y = 0; y < 4; y = y + 1) begin : around_row
                for (x = 0; x < 4; x = x + 1) begin : around_column
                    localparam integer N = (ROW0 + y) * WIDE + COL0 + x;
                    localparam integer U = 4 * y + x;
                    wire [5:0] raw       = capture_time[6*N +: 6];
                    wire [5:0] next_sum  = next_half[6*N +: 6];
                    wire [5:0] last_sum  = last_half[6*N +: 6];
                    wire [5:0] near_sum  = late ? next_sum : last_sum;
                    wire       nearer    = (near_sum[5] ^ late) && (at_least({1'b0, near_sum[4:0]}, {1'b0, seed_time[4:0]}) ^ late);
                    wire [6:0] reach     = capture_reach[7*N +: 7];
                    wire       close     = (seed_reach[6] || at_least(seed_reach[5:0], raw))
                                        && (reach[6] || at_least(reach[5:0], seed_time));
                    wire [3:0] now_a, other_next, other_last;

                    for (a = 0; a < 4; a = a + 1) begin : candidate
                        localparam integer QA = (ROW0 + a / 2) * COLUMNS + COL0 + a % 2;
                        localparam integer SY = y - a / 2;
                        localparam integer SX = x - a % 2;
                        if (SY >= 0 && SY <= 2 && SX >= 0 && SX <= 2) begin : covered
                            localparam integer B = 9 * QA + 3 * SY + SX;
                            assign now_a[a]      = hit[a];
                            assign other_next[a] = hit_late[a] && inside_next[B];
                            assign other_last[a] = hit_early[a] && inside_last[B];
                        end else begin : outside
                            assign now_a[a]      = 1'b0;
                            assign other_next[a] = 1'b0;
                            assign other_last[a] = 1'b0;
                        end
                    end

                    // The frame N entry counts only when present and in
                    // the window; the seed itself always is.
                    wire present    = now_present_2[N];
                    wire other      = (next_present_2[N] && |other_next) || (last_present_2[N] && |other_last);
                    wire take_now_a = |now_a && present && close;
                    wire take_other = other && (!take_now_a || nearer);
                    assign pick_now_now[16*port + U]  = take_now_a && !take_other;
                    assign pick_next_now[16*port + U] = take_other && late;
                    assign pick_last_now[16*port + U] = take_other && !late;
                end
            end

            assign port_valid_now[port]           = |hit;
            assign port_row_now[port]             = hit[2] || hit[3];
            assign port_column_now[port]          = hit[1] || hit[3];
            assign port_header_now[8*port +: 8]   = ({8{hit[0]}} & hit_position[7:0])
                                                  | ({8{hit[1]}} & hit_position[15:8])
                                                  | ({8{hit[2]}} & hit_position[23:16])
                                                  | ({8{hit[3]}} & hit_position[31:24]);
            assign port_tail_now[15*port +: 15]   = ({15{hit[0]}} & {hit_set[2:0], hit_touch[11:0]})
                                                  | ({15{hit[1]}} & {hit_set[5:3], hit_touch[23:12]})
                                                  | ({15{hit[2]}} & {hit_set[8:6], hit_touch[35:24]})
                                                  | ({15{hit[3]}} & {hit_set[11:9], hit_touch[47:36]});
        end
    endgenerate

    reg  [15:0]      port_valid;
    reg  [16*8-1:0]  port_header;
    reg  [16*15-1:0] port_tail;
    reg  [15:0]      port_row, port_column;
    reg  [16*16-1:0] pick_now, pick_next, pick_last;

    always @(posedge clock) begin
        port_valid  <= reset ? 16'd0 : port_valid_now;
        port_header <= port_header_now;
        port_tail   <= port_tail_now;
        port_row    <= port_row_now;
        port_column <= port_column_now;
        pick_now    <= pick_now_now;
        pick_next   <= pick_next_now;
        pick_last   <= pick_last_now;
    end

    // ------------------------------------------------------------------------
    // Stage 4: window capture
    // ------------------------------------------------------------------------

    // Frame N is at stage 8 now, N + 1 at stage 4 and N - 1 at stage 12.
    // Unselected positions contribute zero, so an empty slot is all zero.
    wire [23:0]   capture_frame = stage_sequence[8*SEQUENCE + 2 +: 24];
    localparam [63:0] UPPER = 64'hED0F_DCFE_0F21_FE10;
    wire [4207:0] seed_window_next;

    generate
        for (port = 0; port < 16; port = port + 1) begin : capture_port
            localparam integer ROW0 = `CORE_BLOCK_ROW(port);
            localparam integer COL0 = `CORE_BLOCK_COLUMN(port);
            wire [16*24-1:0] around;
            wire [12*24-1:0] rows;
            wire [215:0]     slots;

            // Chosen entry of each neighborhood position: {present, frame
            // offset, energy, corrected time}
            for (y = 0; y < 4; y = y + 1) begin : around_row
                for (x = 0; x < 4; x = x + 1) begin : around_column
                    localparam integer U = 4 * y + x;
                    wire pick_z = pick_now[16*port + U];
                    wire pick_p = pick_next[16*port + U];
                    wire pick_m = pick_last[16*port + U];
                    wire [20:0] now_data  = {delay_line[`CORE_ENTRY(8, ROW0 + y, COL0 + x) + ENERGY +: 13],
                                             delay_line[`CORE_ENTRY(8, ROW0 + y, COL0 + x) +: 8]};
                    wire [20:0] next_data = {delay_line[`CORE_ENTRY(4, ROW0 + y, COL0 + x) + ENERGY +: 13],
                                             delay_line[`CORE_ENTRY(4, ROW0 + y, COL0 + x) +: 8]};
                    wire [20:0] last_data = {delay_line[`CORE_ENTRY(12, ROW0 + y, COL0 + x) + ENERGY +: 13],
                                             delay_line[`CORE_ENTRY(12, ROW0 + y, COL0 + x) +: 8]};
                    assign around[24*U +: 24] = {pick_z || pick_p || pick_m, pick_p || pick_m, pick_m,
                                                 ({21{pick_z}} & now_data) | ({21{pick_p}} & next_data)
                                                 | ({21{pick_m}} & last_data)};
                end
            end

            // Row shift, then column shift, by the seed's place in its block
            for (y = 0; y < 3; y = y + 1) begin : shift_row
                for (x = 0; x < 4; x = x + 1) begin : shift_column
                    assign rows[24*(4*y + x) +: 24] = port_row[port] ? around[24*(4*(y+1) + x) +: 24]
                                                                     : around[24*(4*y + x) +: 24];
                end
            end

            for (j = 0; j < 9; j = j + 1) begin : slot
                localparam integer SY = j / 3;
                localparam integer SX = j % 3;
                wire [23:0] chosen = port_column[port] ? rows[24*(4*SY + SX + 1) +: 24]
                                                       : rows[24*(4*SY + SX) +: 24];
                // Relative time: bits 9:6 are the sign-extended corrected
                // time bits 7:6 plus the frame offset (+1, 0 or -1), read
                // from a table so that they map to LUTs.
                wire [3:0]  upper_index = {chosen[21], chosen[22], chosen[7:6]};
                wire [3:0]  upper       = UPPER[4*upper_index +: 4];
                assign slots[24*j +: 24] = {chosen[23], chosen[20:8], upper, chosen[5:0]};
            end

            assign seed_window_next[WINDOW*port +: WINDOW] = {capture_frame, port_header[8*port +: 8],
                                                              port_tail[15*port +: 15], slots};
        end
    endgenerate

    always @(posedge clock) begin
        seed_window <= seed_window_next;
        if (reset) begin
            seed_valid <= 16'd0;
        end else begin
            seed_valid <= port_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep count
    // ------------------------------------------------------------------------

    wire [SEQUENCE-1:0] capture_sequence = stage_sequence[8*SEQUENCE +: SEQUENCE];
    wire [SEQUENCE-1:0] sweep_next       = stage_valid[8] ? capture_sequence : {sweep_frame, sweep_band} + 1'b1;

    always @(posedge clock) begin
        if (reset) begin
            {sweep_frame, sweep_band} <= {SEQUENCE{1'b0}};
        end else begin
            {sweep_frame, sweep_band} <= sweep_next;
        end
    end

endmodule

`undef CORE_BAND_ROW
`undef CORE_STAGE
`undef CORE_RAM
`undef CORE_ENTRY
`undef CORE_BLOCK_ROW
`undef CORE_BLOCK_COLUMN
`undef CORE_DIRECTION
`undef CORE_ROW_STEP
`undef CORE_COLUMN_STEP
`undef CORE_SPOT

`default_nettype wire
