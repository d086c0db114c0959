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
    output reg  [975:0]      seed_descriptor,
    output reg  [23:0]       capture_frame,
    output reg  [1:0]        capture_band,
    output reg  [23:0]       sweep_frame,
    output reg  [1:0]        sweep_band,

    input  wire [7:0]        window_request,
    input  wire [199:0]      window_seed,
    output reg  [2367:0]     window_slots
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
    localparam STAGES    = 11;
    localparam SEQUENCE  = 26;
    localparam DESCRIPTOR = 61;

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
    // A reach t + WINDOW is at most 94, so a reach of 64 or more has bit 5
    // clear and is reached only by times below 32: the window tests against
    // frame N + 1 compare five bits.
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
    // The last stage is needed only for the row above frame N - 1.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [STAGES*BAND_BITS-1:0] delay_line;
    reg  [STAGES*SEQUENCE-1:0]  stage_sequence;
    reg  [STAGES-1:0]           stage_valid;
    reg  [STAGES-1:0]           stage_follows;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [SEQUENCE-1:0] band_sequence = {band_frame, band_index};

    // 22 bits stay exact across the frame wrap at 15 x 2^20
    wire [21:0]         head_sequence = stage_sequence[21:0] + 22'd1;
    wire                band_follows  = band_valid && stage_valid[0] && band_sequence[21:0] == head_sequence;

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
    // off the compare paths. The reach of frame N - 1 at the halo columns is
    // summed early likewise.
    localparam BAND_REACH = 7 * WIDE * BAND_ROWS;
    wire [BAND_REACH-1:0] reach_early;
    // Halo columns are never seeds, so their reach is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [BAND_REACH-1:0] reach_0;
    /* verilator lint_on UNUSEDSIGNAL */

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
                        energy_compare #(.STRICT(0)) compare (
                            .a      (now_energy[13*N +: 13]),
                            .b      (now_energy[13*N2 +: 13]),
                            .result (pair_ge_next[4*N + d])
                        );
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
            // Bit 5 of the reach is used only below 64
            /* verilator lint_off UNUSEDSIGNAL */
            wire [6:0]  seed_reach  = reach_0[7*`CORE_SPOT(q) +: 7];
            /* verilator lint_on UNUSEDSIGNAL */

            wire reaches_threshold;

            energy_compare #(.STRICT(0)) threshold_compare (
                .a      (seed_energy),
                .b      (row_threshold[13*(Y-1) +: 13]),
                .result (reaches_threshold)
            );

            assign above_threshold_next[q] = now_present[H] && reaches_threshold;

            for (j = 0; j < 9; j = j + 1) begin : slot
                localparam integer DR = j / 3 - 1;
                localparam integer DC = j % 3 - 1;
                localparam integer G  = (Y + DR) * WIDE + X + DC;
                localparam integer B  = 9 * q + j;

                // The hit at q is beaten by the neighbor (order of energy,
                // row, column, frame).
                energy_compare #(.STRICT((DR < 0 || (DR == 0 && DC < 0)) ? 0 : 1)) next_compare (
                    .a      (next_energy[13*G +: 13]),
                    .b      (seed_energy),
                    .result (next_beaten_next[B])
                );
                assign next_inside_next[B] = seed_reach[6] && !next_time[6*G + 5]
                                          && at_least({1'b0, seed_reach[4:0]}, {1'b0, next_time[6*G +: 5]});

                if (X + DC == 0 || X + DC == WIDE - 1) begin : halo
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [6:0] halo_reach = last_reach[7*G +: 7];
                    /* verilator lint_on UNUSEDSIGNAL */
                    energy_compare #(.STRICT((DR < 0 || (DR == 0 && DC <= 0)) ? 0 : 1)) last_compare (
                        .a      (last_energy[13*G +: 13]),
                        .b      (seed_energy),
                        .result (last_beaten_next[B])
                    );
                    assign last_inside_next[B] = halo_reach[6] && !now_time[6*H + 5]
                                              && at_least({1'b0, halo_reach[4:0]}, {1'b0, now_time[6*H +: 5]});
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
    reg  [7:0]        rows_1;

    always @(posedge clock) begin
        rows_1          <= {last_below, last_above, last_center, next_below, next_above, next_center,
                            now_below, now_above};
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
    // winning is set when the frame N + 1 position at slot j is in the
    // window of the position q and the hit at q also beats it. The consumer
    // looks them up 3, 4 or 5 cycles later and applies the presence of the
    // hit at q itself, as frame N - 1.
    wire [575:0]     winning_now;
    reg  [5*576-1:0] winning_store;

    always @(posedge clock) begin
        winning_store <= {winning_store[4*576-1:0], winning_now};
    end

    wire [63:0] seed_now;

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
                assign next_ok[j]     = !(next_present_1[G] && next_inside[B] && next_beaten[B]);
                assign winning_now[B] = next_inside[B] && !next_beaten[B];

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
                    assign last_ok[j] = !(last_present_1[G] && last_inside[B] && last_beaten[B]);
                end else begin : stored
                    localparam integer DELAY   = (YM == 0) ? 5 : (YM == HIGH - 1) ? 3 : 4;
                    localparam integer PRODUCE = ((YM == 0) ? BAND_ROWS - 1 : (YM == HIGH - 1) ? 0 : YM - 1)
                                                 * COLUMNS + XM - 1;
                    localparam integer INDEX   = 576 * (DELAY - 1) + 9 * PRODUCE + 8 - j;
                    assign last_ok[j] = !(last_present_1[G] && winning_store[INDEX]);
                end
            end

            assign seed_now[q] = above_threshold[q] && &same_ok && &next_ok && &last_ok;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Seed descriptors
    // ------------------------------------------------------------------------

    // Frame N is at stage 6 now. Port 2g + b takes the seed of block b of
    // engine group g, of which at most one candidate is set.
    wire [SEQUENCE-1:0] decide_sequence = stage_sequence[6*SEQUENCE +: SEQUENCE];
    wire [1:0]          decide_k        = decide_sequence[1:0];
    wire [15:0]         port_valid_now;
    wire [975:0]        descriptor_now;

    generate
        for (port = 0; port < 16; port = port + 1) begin : describe
            localparam integer ROW0 = `CORE_BLOCK_ROW(port);
            localparam integer COL0 = `CORE_BLOCK_COLUMN(port);
            wire [3:0]   hit;
            wire [115:0] fields;

            for (a = 0; a < 4; a = a + 1) begin : candidate
                localparam integer R  = ROW0 + a / 2;
                localparam integer C  = COL0 + a % 2;
                localparam integer QA = R * COLUMNS + C;
                localparam [5:0]  OFFSET = QA[5:0];
                localparam [2:0]  ROW    = R[2:0];

                // Links of columns C - 1 to C + 1 inside the tile, and the
                // halo side of an edge column, which is also its edge bit
                localparam [7:0]  LINKS  = (8'd1 << (C % 8))
                                         | ((C > 0) ? 8'd1 << ((C + 7) % 8) : 8'd0)
                                         | ((C < COLUMNS - 1) ? 8'd1 << ((C + 1) % 8) : 8'd0);
                localparam [1:0]  SIDES  = {C == COLUMNS - 1, C == 0};
                localparam [11:0] TOUCH  = {SIDES, SIDES, LINKS};

                wire [2:0] set = (IMAGE == 0) ? 3'd0 : {decide_k, 1'b0} + ROW;
                wire [5:0] raw = delay_line[`CORE_ENTRY(6, R + 1, C + 1) + RAW +: 6];

                assign hit[a]             = seed_now[QA];
                assign fields[29*a +: 29] = {decide_k, OFFSET, set, TOUCH, raw};
            end

            wire [28:0] chosen = ({29{hit[0]}} & fields[28:0]) | ({29{hit[1]}} & fields[57:29])
                               | ({29{hit[2]}} & fields[86:58]) | ({29{hit[3]}} & fields[115:87]);

            assign port_valid_now[port] = |hit;
            assign descriptor_now[DESCRIPTOR*port +: DESCRIPTOR] = {decide_sequence[25:2], chosen, rows_1};
        end
    endgenerate

    always @(posedge clock) begin
        seed_descriptor <= descriptor_now;
        if (reset) begin
            seed_valid <= 16'd0;
        end else begin
            seed_valid <= port_valid_now;
        end
    end

    // ------------------------------------------------------------------------
    // Capture and sweep counts
    // ------------------------------------------------------------------------

    // The capture count names the band of the descriptors, the sweep count
    // the same band two cycles later. The capture count restarts at two, so
    // that it runs two ahead of the sweep count after a reset as well.
    wire [SEQUENCE-1:0] capture_next = stage_valid[6] ? decide_sequence : {capture_frame, capture_band} + 1'b1;
    wire [SEQUENCE-1:0] sweep_next   = stage_valid[8] ? stage_sequence[8*SEQUENCE +: SEQUENCE]
                                                      : {sweep_frame, sweep_band} + 1'b1;

    always @(posedge clock) begin
        if (reset) begin
            {capture_frame, capture_band} <= 26'd2;
            {sweep_frame, sweep_band}     <= {SEQUENCE{1'b0}};
        end else begin
            {capture_frame, capture_band} <= capture_next;
            {sweep_frame, sweep_band}     <= sweep_next;
        end
    end

    // ------------------------------------------------------------------------
    // Window memories
    // ------------------------------------------------------------------------

    // Each engine keeps the band rows of its columns and one column on each
    // side. Bank (column, row mod 4) holds one entry per frame and band, in
    // the copy of the frame's parity, so a window reads every bank once in
    // each copy: frame N from one, the other frame from the other. Entries
    // are written at stage 1 and live 32 cycles, which covers a request up
    // to 12 cycles after the descriptor.
    //
    // An endcap band holds two rows, so it writes only half of the banks.
    // One memory there holds bank (column, h) for even bands and bank
    // (column + 3 mod 6, h + 2) for odd bands: a window never spans both
    // of two columns three apart, so it never reads both at once.
    localparam GROUP_COLUMNS = COLUMNS / 8;
    localparam STRIP         = GROUP_COLUMNS + 2;
    localparam MEMORY_ROWS   = (BAND_ROWS == 4) ? 4 : 2;
    localparam MEMORIES      = MEMORY_ROWS * STRIP;

    // Memory of window bank (strip column, row mod 4)
    function automatic integer memory_slot(input integer column, input integer row);
        begin
            if (BAND_ROWS == 4 || row < 2) begin
                memory_slot = MEMORY_ROWS * column + row;
            end else begin
                memory_slot = MEMORY_ROWS * ((column + 3) % STRIP) + row - 2;
            end
        end
    endfunction


    // Frame offset (+1, 0 or -1) added to the sign-extended corrected time
    // bits 7:6, read from a table so that it maps to LUTs
    localparam [63:0] UPPER = 64'hED0F_DCFE_0F21_FE10;

    genvar g, row, column;

    generate
        for (g = 0; g < 8; g = g + 1) begin : store
            // Each engine writes its memories from its own copy of the
            // stage 1 sequence. A single copy drove every memory of the
            // core across the device and was the most congested net after
            // placement. keep stops Yosys from merging the copies.
            reg  [4:0] write_sequence;
            reg        write_valid;

            (* keep *) always @(posedge clock) begin
                write_sequence <= stage_sequence[4:0];
                write_valid    <= !reset && stage_valid[0];
            end

            wire [1:0] write_k       = write_sequence[1:0];
            wire       write_parity  = write_sequence[2];
            wire [3:0] write_address = {write_sequence[4:3], write_k};

            // Request, registered as it comes: {frame 3, position 8, time 6, rows 8}
            wire [24:0] asked       = window_seed[25*g +: 25];
            wire [2:0]  asked_frame = asked[24:22];
            // The column inside the group needs only the low place bits.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [7:0]  asked_place = asked[21:14];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [5:0]  asked_time  = asked[13:8];
            wire [7:0]  asked_rows  = asked[7:0];
            wire [1:0]  asked_k     = asked_place[7:6];
            wire [1:0]  asked_y     = (BAND_ROWS == 4) ? asked_place[5:4] : {1'b0, asked_place[5]};
            wire [1:0]  asked_shift = (GROUP_COLUMNS == 2) ? {1'b0, asked_place[0]} : asked_place[1:0];
            wire [3:0]  asked_row   = (BAND_ROWS == 4) ? {asked_k, asked_y} : {1'b0, asked_k, asked_y[0]};
            wire        asked_late  = asked_time[5];
            wire [2:1]  other_frame = asked_late ? asked_frame[2:1] + {1'b0, asked_frame[0]}
                                                 : asked_frame[2:1] - {1'b0, !asked_frame[0]};

            // Time ranges of an in-window hit of frame N and of the other
            // frame, from |T - Ts| <= WINDOW
            wire [6:0]  reach       = {1'b0, asked_time} + {2'b00, window};
            wire [6:0]  base        = {1'b0, asked_time} - {2'b00, window};
            wire [5:0]  now_low     = base[6] ? 6'd0 : base[5:0];
            wire [5:0]  now_high    = reach[6] ? 6'd63 : reach[5:0];
            wire        other_none  = asked_late ? !reach[6] : !base[6];
            wire [5:0]  other_low   = asked_late ? 6'd0 : base[5:0];
            wire [5:0]  other_high  = asked_late ? reach[5:0] : 6'd63;
            // The other frame's hit is nearer when the halved sum of the
            // two raw times is below Ts - 32 (frame N + 1) or at least
            // Ts + 32 (frame N - 1); the earlier frame wins a tie.
            wire [5:0]  near_bound  = {!asked_late, asked_time[4:0]};

            reg         odd_1;
            reg         late_1;
            reg  [1:0]  shift_1;
            reg  [1:0]  row_1;
            reg  [5:0]  even_low_1, even_high_1, odd_low_1, odd_high_1;
            reg         even_none_1, odd_none_1;
            reg  [5:0]  near_bound_1;
            reg  [15:0] even_address_1, odd_address_1;
            reg  [3:0]  even_exists_1, odd_exists_1;
            reg  [STRIP-1:0] odd_band_1;

            // Endcap memories whose column lies outside the window serve
            // their odd-band bank
            wire [STRIP-1:0] odd_band;

            for (column = 0; column < STRIP; column = column + 1) begin : member
                localparam [2:0] C = column;
                assign odd_band[column] = (BAND_ROWS != 4) && (C - {1'b0, asked_shift} > 3'd2);
            end

            wire [15:0] even_address, odd_address;
            wire [3:0]  now_exists, other_exists;

            // Bank row h holds window row d = h - row (mod 4) of the seed,
            // or none when that is 2
            for (row = 0; row < 4; row = row + 1) begin : bank_row
                localparam [1:0] H      = row;
                localparam [1:0] LAST_Y = (BAND_ROWS == 4) ? 2'd3 : 2'd1;
                wire [1:0] distance = H - asked_row[1:0];
                wire       used     = distance != 2'd2;
                wire       above    = distance == 2'd3 && asked_y == 2'd0;
                wire       below    = distance == 2'd1 && asked_y == LAST_Y;
                // Only the band (or half) bits of the target row are used
                /* verilator lint_off UNUSEDSIGNAL */
                wire [3:0] target   = asked_row + {{2{distance[1]}}, distance};
                /* verilator lint_on UNUSEDSIGNAL */
                wire [1:0] index    = (BAND_ROWS == 4) ? target[3:2] : target[2:1];
                wire [3:0] now_at   = {asked_frame[2:1], index};
                wire [3:0] other_at = {other_frame, index};

                assign now_exists[row]   = used && (above ? asked_rows[0] : below ? asked_rows[1] : 1'b1);
                assign other_exists[row] = used && (asked_late ? (above ? asked_rows[3] : below ? asked_rows[4] : asked_rows[2])
                                                               : (above ? asked_rows[6] : below ? asked_rows[7] : asked_rows[5]));
                assign even_address[4*row +: 4] = asked_frame[0] ? other_at : now_at;
                assign odd_address[4*row +: 4]  = asked_frame[0] ? now_at : other_at;
            end

            always @(posedge clock) begin
                if (window_request[g]) begin
                    odd_1          <= asked_frame[0];
                    late_1         <= asked_late;
                    shift_1        <= asked_shift;
                    row_1          <= asked_row[1:0];
                    near_bound_1   <= near_bound;
                    even_address_1 <= even_address;
                    odd_address_1  <= odd_address;
                    even_exists_1  <= asked_frame[0] ? other_exists : now_exists;
                    odd_exists_1   <= asked_frame[0] ? now_exists : other_exists;
                    even_low_1     <= asked_frame[0] ? other_low : now_low;
                    even_high_1    <= asked_frame[0] ? other_high : now_high;
                    even_none_1    <= asked_frame[0] && other_none;
                    odd_low_1      <= asked_frame[0] ? now_low : other_low;
                    odd_high_1     <= asked_frame[0] ? now_high : other_high;
                    odd_none_1     <= !asked_frame[0] && other_none;
                    odd_band_1     <= odd_band;
                end
            end

            reg         odd_2;
            reg         late_2;
            reg  [1:0]  shift_2;
            reg  [1:0]  row_2;

            always @(posedge clock) begin
                odd_2        <= odd_1;
                late_2       <= late_1;
                shift_2      <= shift_1;
                row_2        <= row_1;
            end

            // Frame choice per memory: {present, other, minus, energy 13,
            // corrected time 8}
            wire [24*MEMORIES-1:0] chosen_now;

            for (column = 0; column < STRIP; column = column + 1) begin : bank_column
                for (row = 0; row < MEMORY_ROWS; row = row + 1) begin : bank
                    localparam integer X       = GROUP_COLUMNS * g + column;
                    localparam integer X_UPPER = GROUP_COLUMNS * g + (column + 3) % STRIP;
                    localparam integer Y       = row;
                    localparam integer SLOT    = MEMORY_ROWS * column + row;

                    wire [ENTRY-1:0] lower_entry = delay_line[`CORE_ENTRY(1, Y + 1, X) +: ENTRY];
                    wire [ENTRY-1:0] upper_entry = delay_line[`CORE_ENTRY(1, Y + 1, X_UPPER) +: ENTRY];
                    wire [ENTRY-1:0] incoming    = (BAND_ROWS != 4 && write_k[0]) ? upper_entry : lower_entry;
                    wire             write       = write_valid;
                    wire [ENTRY-1:0] even_read, odd_read;
                    wire [1:0]       bank_at     = odd_band_1[column] ? row + 2 : row;

                    // The memories are read in the cycle after the request,
                    // with the window and nearer tests, and the frame choice
                    // is made in the next. The memories of column 0 are
                    // block RAMs, which take the request's address at its
                    // clock edge, to ease the distributed RAM of the device.
                    if (column == 0) begin : block
                        wire [1:0] bank_now = odd_band[column] ? row + 2 : row;

                        // A write meets a read of its own address only 32
                        // cycles after the entry was last needed, so the
                        // read data of that case are never used.
                        (* ram_style = "block", no_rw_check *) reg [ENTRY-1:0] even_memory [0:15];
                        (* ram_style = "block", no_rw_check *) reg [ENTRY-1:0] odd_memory  [0:15];
                        reg [ENTRY-1:0] even_word, odd_word;

                        always @(posedge clock) begin
                            if (write && !write_parity) begin
                                even_memory[write_address] <= incoming;
                            end
                            if (write && write_parity) begin
                                odd_memory[write_address] <= incoming;
                            end
                            if (window_request[g]) begin
                                even_word <= even_memory[even_address[4*bank_now +: 4]];
                                odd_word  <= odd_memory[odd_address[4*bank_now +: 4]];
                            end
                        end

                        assign even_read = even_word;
                        assign odd_read  = odd_word;
                    end else begin : distributed
                        reg [ENTRY-1:0] even_memory [0:15];
                        reg [ENTRY-1:0] odd_memory  [0:15];

                        always @(posedge clock) begin
                            if (write && !write_parity) begin
                                even_memory[write_address] <= incoming;
                            end
                            if (write && write_parity) begin
                                odd_memory[write_address] <= incoming;
                            end
                        end

                        assign even_read = even_memory[even_address_1[4*bank_at +: 4]];
                        assign odd_read  = odd_memory[odd_address_1[4*bank_at +: 4]];
                    end

                    wire [5:0]       even_time = even_read[RAW +: 6];
                    wire [5:0]       odd_time  = odd_read[RAW +: 6];
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [6:0]       sum       = {1'b0, even_time} + {1'b0, odd_time};
                    /* verilator lint_on UNUSEDSIGNAL */

                    reg         even_in, odd_in, nearer;
                    reg  [20:0] even_data, odd_data;

                    always @(posedge clock) begin
                        even_in   <= even_read[PRESENT] && even_exists_1[bank_at] && !even_none_1
                                  && at_least(even_time, even_low_1) && at_least(even_high_1, even_time);
                        odd_in    <= odd_read[PRESENT] && odd_exists_1[bank_at] && !odd_none_1
                                  && at_least(odd_time, odd_low_1) && at_least(odd_high_1, odd_time);
                        nearer    <= late_1 ? !at_least(sum[6:1], near_bound_1) : at_least(sum[6:1], near_bound_1);
                        even_data <= {even_read[ENERGY +: 13], even_read[7:0]};
                        odd_data  <= {odd_read[ENERGY +: 13], odd_read[7:0]};
                    end

                    wire       now_in  = odd_2 ? odd_in : even_in;
                    wire       other_in = odd_2 ? even_in : odd_in;
                    wire       take_other = other_in && (!now_in || nearer);
                    wire       take_now   = now_in && !take_other;
                    wire       take_even  = odd_2 ? take_other : take_now;
                    wire       take_odd   = odd_2 ? take_now : take_other;

                    assign chosen_now[24*SLOT +: 24] = {take_now || take_other, take_other, take_other && !late_2,
                        ({21{take_even}} & even_data) | ({21{take_odd}} & odd_data)};
                end
            end

            // Entry 3 h + c is bank (shift + c, h). The engine sums in any
            // order, so bank rows are not rotated into window rows: the map
            // gives the window row of each bank row instead. An endcap bank
            // of row h >= 2 lives in the memory of column + 3 mod 6, row h - 2.
            wire [287:0] entries_now;
            wire [7:0]   map_now;

            for (row = 0; row < 4; row = row + 1) begin : answer_row
                localparam [1:0] H = row;
                wire [1:0] distance = H - row_2;

                assign map_now[2*row +: 2] = (distance == 2'd0) ? 2'd1 : (distance == 2'd1) ? 2'd2
                                           : (distance == 2'd3) ? 2'd0 : 2'd3;

                for (column = 0; column < 3; column = column + 1) begin : answer_column
                    reg [23:0] picked;
                    integer    shift_option;

                    always @(*) begin
                        picked = 24'd0;
                        for (shift_option = 0; shift_option < GROUP_COLUMNS; shift_option = shift_option + 1) begin
                            if (shift_2 == shift_option[1:0]) begin
                                picked = chosen_now[24 * memory_slot(shift_option + column, row) +: 24];
                            end
                        end
                    end

                    wire [3:0] upper = UPPER[4*{picked[21], picked[22], picked[7:6]} +: 4];
                    assign entries_now[24*(3*row + column) +: 24] = {picked[23], picked[20:8], upper, picked[5:0]};
                end
            end

            always @(posedge clock) begin
                window_slots[296*g +: 296] <= {map_now, entries_now};
            end
        end
    endgenerate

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
