// ============================================================================
// core.v
// Boundary-hit seed test and window memories
// ============================================================================

`default_nettype none

module core #(
    parameter IMAGE = 0
) (
    input  wire              clock,
    input  wire              reset,

    input  wire [4:0]        cfg_window,

    input  wire              band_valid,
    input  wire [23:0]       band_frame,
    input  wire [1:0]        band_index,
    // The endcap leaves halo RAMs 2 and 3 of each side unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2087:0]     band_entries,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]        band_codes,

    output reg  [15:0]       seed_valid,
    output reg  [975:0]      seed_descriptor,
    output reg  [23:0]       capture_frame,
    output reg  [1:0]        capture_band,
    output reg  [23:0]       sweep_frame,
    output reg  [1:0]        sweep_band,

    input  wire [7:0]        window_request,
    input  wire [199:0]      window_seed,
    output reg  [2463:0]     window_slots
);

    // ------------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------------

    localparam COLUMNS    = (IMAGE == 0) ? 16 : 32;
    localparam BAND_ROWS  = (IMAGE == 0) ? 4 : 2;
    localparam WIDE       = COLUMNS + 2;
    localparam SPAN       = BAND_ROWS * WIDE;
    localparam VIEW       = SPAN + WIDE;
    localparam ENTRY      = 29;
    localparam BAND_BITS  = 72 * ENTRY;
    localparam STAGES     = 7;
    localparam FOLLOWS    = 11;
    localparam SEQUENCE   = 26;
    localparam DESCRIPTOR = 61;
    localparam PAIRS      = 4 * VIEW;

    // Entry fields
    localparam PRESENT   = 28;
    localparam ENERGY    = 15;
    localparam RAW       = 9;
    localparam ELIGIBLE  = 1;

    // Band positions use view columns: 0 is the left halo, WIDE - 1 the right
    // halo. CORE_ENTRY is the bit offset of the entry of band row y, view
    // column x in delay line stage s. These are macros rather than constant
    // functions, because Yosys evaluates constant functions slowly in large
    // generate loops.
    `define CORE_RAM(y, x) ((x) == 0 ? 64 + (y) : (x) == WIDE - 1 ? 68 + (y) \
        : 8 * (((x) - 1) % 8) + (COLUMNS / 8) * (y) + ((x) - 1) / 8)
    `define CORE_ENTRY(s, y, x) (((s) * 72 + `CORE_RAM(y, x)) * ENTRY)

    // Pairs run from position (r, x) to its east, south-west, south and
    // south-east neighbors (d = 0 to 3). Row r = -1 is the last row of the
    // band before, so view index (r + 1) WIDE + x.
    `define CORE_DX(d) ((d) == 0 ? 1 : (d) - 2)
    `define CORE_DY(d) ((d) == 0 ? 0 : 1)
    `define CORE_INSIDE(x) ((x) >= 1 && (x) <= COLUMNS)
    `define CORE_PAIR_EXISTS(r, x, d) ((x) + `CORE_DX(d) >= 0 && (x) + `CORE_DX(d) <= WIDE - 1 \
        && ((r) < 0 ? (d) != 0 : ((d) == 0 || (r) < BAND_ROWS - 1)) \
        && (`CORE_INSIDE(x) || `CORE_INSIDE((x) + `CORE_DX(d))))

    // Engine port and block origin. Port 2g + b serves the 2x2 block b of
    // engine group g, and candidate a = 2 (row % 2) + (column % 2) of it.
    `define CORE_BLOCK_ROW(port) ((IMAGE == 0) ? 2 * ((port) % 2) : 0)
    `define CORE_BLOCK_COLUMN(port) ((IMAGE == 0) ? 2 * ((port) / 2) : 4 * ((port) / 2) + 2 * ((port) % 2))

    // Time compares are written as plain logic. Yosys would map each >= to
    // a carry chain, and nextpnr adds two CCU2C to every chain to feed its
    // carry in and out, which costs more than the compare itself. The bits
    // are taken in pairs and the pairs combined as a tree, because the
    // rippled form maps to a chain of five LUTs.
    function automatic at_least(input [5:0] value, input [5:0] bound);
        reg [2:0] greater, equal;
        integer   i;
        begin
            for (i = 0; i < 3; i = i + 1) begin
                greater[i] = value[2*i +: 2] > bound[2*i +: 2];
                equal[i]   = value[2*i +: 2] == bound[2*i +: 2];
            end
            at_least = greater[2] || (equal[2] && (greater[1] || (equal[1] && (greater[0] || equal[0]))));
        end
    endfunction

    // Touch mask of a seed in a column: links of columns C - 1 to C + 1
    // inside the tile, and the halo side of an edge column, which is also
    // its edge bit
    function automatic [11:0] place_touch(input integer column);
        reg [7:0] links;
        reg [1:0] sides;
        begin
            links = (8'd1 << (column % 8))
                  | ((column > 0) ? 8'd1 << ((column + 7) % 8) : 8'd0)
                  | ((column < COLUMNS - 1) ? 8'd1 << ((column + 1) % 8) : 8'd0);
            sides = {column == COLUMNS - 1, column == 0};
            place_touch = {sides, sides, links};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Window register copies
    // ------------------------------------------------------------------------

    // WINDOW drives a hundred adders and compares spread over the band and
    // the eight engines, so each group takes its own registered copy, and
    // keep stops Yosys from merging them. Every copy follows the bus one
    // cycle later, so the first request after a reset already sees it.
    localparam COPIES = 24;
    wire [5*COPIES-1:0] window_copy;

    genvar copy;

    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : window_register
            reg [4:0] value;

            (* keep *) always @(posedge clock) begin
                value <= cfg_window;
            end

            assign window_copy[5*copy +: 5] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Band delay line
    // ------------------------------------------------------------------------

    // Stage s holds the band read s + 1 cycles ago. Stage s "follows" when it
    // is the band directly after the one in stage s + 1. Data are not reset,
    // because every use is gated by the valid and follows bits.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [STAGES*BAND_BITS-1:0] delay_line;
    reg  [9*SEQUENCE-1:0]       stage_sequence;
    reg  [FOLLOWS-1:0]          stage_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [FOLLOWS-1:0]          stage_follows;

    wire [SEQUENCE-1:0] band_sequence = {band_frame, band_index};

    // 22 bits stay exact across the frame wrap at 15 x 2^20. The sequence
    // that follows is summed as the band arrives, which keeps the adder off
    // the follows terms.
    reg  [21:0]         head_sequence;
    wire                band_follows  = band_valid && stage_valid[0] && band_sequence[21:0] == head_sequence;

    always @(posedge clock) begin
        delay_line     <= {delay_line[(STAGES-1)*BAND_BITS-1:0], band_entries};
        head_sequence  <= band_sequence[21:0] + 22'd1;
        stage_sequence <= {stage_sequence[8*SEQUENCE-1:0], band_sequence};
        if (reset) begin
            stage_valid   <= {FOLLOWS{1'b0}};
            stage_follows <= {FOLLOWS{1'b0}};
        end else begin
            stage_valid   <= {stage_valid[FOLLOWS-2:0], band_valid};
            stage_follows <= {stage_follows[FOLLOWS-2:0], band_follows};
        end
    end

    genvar y, x, d, r, q, a, b, g;

    // ------------------------------------------------------------------------
    // Control copies
    // ------------------------------------------------------------------------

    // Each follows term reaches a few hundred LUTs spread over the band, so
    // it is formed a cycle ahead and registered in copies that keep stops
    // Yosys from merging. Copy c serves the positions of group c of the
    // band, and the row-above gate has a copy per column.
    localparam CONTROLS = 4;
    wire [1:0] coming_k = stage_sequence[4*SEQUENCE +: 2];

    genvar c;
    generate
        for (c = 0; c < CONTROLS; c = c + 1) begin : control
            reg later_follows, next_soon, last_soon, next_band;

            (* keep *) always @(posedge clock) begin
                if (reset) begin
                    later_follows <= 1'b0;
                    next_soon     <= 1'b0;
                    last_soon     <= 1'b0;
                    next_band     <= 1'b0;
                end else begin
                    later_follows <= band_follows && &stage_follows[2:0];
                    next_soon     <= &stage_follows[3:0];
                    last_soon     <= &stage_follows[7:4];
                    next_band     <= &stage_follows[4:1];
                end
            end
        end
        for (c = 0; c < COLUMNS + 2; c = c + 1) begin : column_control
            reg pair_above;

            (* keep *) always @(posedge clock) begin
                pair_above <= !reset && coming_k != 2'd0 && stage_follows[4];
            end
        end
    endgenerate


    // ------------------------------------------------------------------------
    // Boundary records
    // ------------------------------------------------------------------------

    // The band at stage 4 is frame N, the one at stage 0 frame N + 1 at the
    // same band index when the four stages between follow. The boundary
    // record of a position is its frame-N hit if that lies within WINDOW of
    // the frame edge, otherwise its frame N + 1 hit if that does. Its value
    // orders edge distances: 2 (t + WINDOW - 64) + 1 for an earlier hit and
    // 2t for a later one, so an earlier and a later hit lie within WINDOW of
    // each other exactly when the later value is the smaller.
    wire [SPAN-1:0]    early_next;
    wire [5*SPAN-1:0]  early_value_next;
    reg  [SPAN-1:0]    early;
    reg  [5*SPAN-1:0]  early_value;

    wire [SPAN-1:0]    record_early, record_later, record_priority;
    wire [13*SPAN-1:0] record_energy;
    wire [6*SPAN-1:0]  record_value;

    generate
        for (y = 0; y < BAND_ROWS; y = y + 1) begin : record_row
            for (x = 0; x < WIDE; x = x + 1) begin : record_column
                localparam integer N = y * WIDE + x;
                localparam integer K = N * 8 / SPAN;
                wire [4:0]       window_near = window_copy[5*K +: 5];
                wire [4:0]       window_far  = window_copy[5*(8+K) +: 5];
                wire [ENTRY-1:0] coming      = delay_line[`CORE_ENTRY(3, y, x) +: ENTRY];
                wire [12:0]      now_energy  = delay_line[`CORE_ENTRY(4, y, x) + ENERGY +: 13];
                wire             now_bit     = delay_line[`CORE_ENTRY(4, y, x) + ELIGIBLE];
                wire [ENTRY-1:0] next_entry  = delay_line[`CORE_ENTRY(0, y, x) +: ENTRY];
                // Bit 5 of the reach is never read: an earlier hit's value
                // t + WINDOW - 64 is at most 30.
                /* verilator lint_off UNUSEDSIGNAL */
                wire [6:0]       reach       = {1'b0, coming[RAW +: 6]} + {2'b00, window_near};
                /* verilator lint_on UNUSEDSIGNAL */
                wire [5:0]       next_time   = next_entry[RAW +: 6];
                wire             next_near   = next_entry[PRESENT] && !next_time[5]
                                            && !at_least({1'b0, next_time[4:0]}, {1'b0, window_far});

                assign early_next[N]           = coming[PRESENT] && reach[6];
                assign early_value_next[5*N +: 5] = reach[4:0];

                assign record_early[N]  = early[N];
                assign record_later[N]  = !early[N] && next_near && control[K * CONTROLS / 8].later_follows;
                assign record_energy[13*N +: 13] = early[N] ? now_energy : next_entry[ENERGY +: 13];
                assign record_priority[N]        = !`CORE_INSIDE(x) && (early[N] ? now_bit : next_entry[ELIGIBLE]);
                assign record_value[6*N +: 6]    = early[N] ? {early_value[5*N +: 5], 1'b1} : {next_time[4:0], 1'b0};
            end
        end
    endgenerate

    // Records of the last band row, for the pairs with the next band
    reg  [WIDE-1:0]    last_early, last_later, last_priority;
    reg  [13*WIDE-1:0] last_energy;
    reg  [6*WIDE-1:0]  last_value;
    reg  [SPAN-1:0]    early_1, later_1, early_2, later_2;

    always @(posedge clock) begin
        early       <= early_next;
        early_value <= early_value_next;
        last_early  <= record_early[SPAN-1 -: WIDE];
        last_later  <= record_later[SPAN-1 -: WIDE];
        last_priority <= record_priority[SPAN-1 -: WIDE];
        last_energy <= record_energy[13*SPAN-1 -: 13*WIDE];
        last_value  <= record_value[6*SPAN-1 -: 6*WIDE];
        early_1     <= record_early;
        later_1     <= record_later;
        early_2     <= early_1;
        later_2     <= later_1;
    end

    // ------------------------------------------------------------------------
    // Ownership at the tile edge
    // ------------------------------------------------------------------------

    // The codes come with frame N + 1 and serve the compares of frame N,
    // which run while that band is at stage 0. For each side and each pair
    // of frames compared, win means that the edge hit beats every halo hit,
    // and yield that it loses to a priority halo hit. Without a band the
    // order alone decides. The codes are gated by band_valid rather than by
    // the follows term, whose fanout sets the worst path: a valid band that
    // does not follow frame N comes only after a jump, whose frames are
    // flushed.
    reg  [1:0] same_win, same_yield, early_win, early_yield, later_win, later_yield;

    genvar s;

    generate
        for (s = 0; s < 2; s = s + 1) begin : side_codes
            wire code_early = band_codes[4*s];
            wire code_sent  = band_codes[4*s+1];
            wire next_early = band_codes[4*s+2];
            wire next_sent  = band_codes[4*s+3];

            always @(posedge clock) begin
                same_win[s]    <= band_valid && code_early && !code_sent;
                same_yield[s]  <= band_valid && code_sent && !code_early;
                early_win[s]   <= band_valid && next_early && !code_sent;
                early_yield[s] <= band_valid && code_sent && !next_early;
                later_win[s]   <= band_valid && code_early && !next_sent;
                later_yield[s] <= band_valid && next_sent && !code_early;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pair compares
    // ------------------------------------------------------------------------

    // Views of the band with the row above: frame N at stage 4 (row above at
    // stage 5) and the boundary records (row above from the last cycle).
    wire [VIEW-1:0]    view_early, view_later, view_edge_priority, view_same_priority;
    wire [13*VIEW-1:0] view_edge_energy, view_same_energy;
    wire [6*VIEW-1:0]  view_value;

    generate
        for (x = 0; x < WIDE; x = x + 1) begin : view_above
            assign view_early[x]                 = last_early[x];
            assign view_later[x]                 = last_later[x];
            assign view_edge_energy[13*x +: 13]  = last_energy[13*x +: 13];
            assign view_value[6*x +: 6]          = last_value[6*x +: 6];
            assign view_same_energy[13*x +: 13]  = delay_line[`CORE_ENTRY(5, BAND_ROWS - 1, x) + ENERGY +: 13];
            assign view_edge_priority[x]         = last_priority[x];
            assign view_same_priority[x]         = !`CORE_INSIDE(x) && delay_line[`CORE_ENTRY(5, BAND_ROWS - 1, x) + ELIGIBLE];
        end
        for (y = 0; y < BAND_ROWS; y = y + 1) begin : view_row
            for (x = 0; x < WIDE; x = x + 1) begin : view_column
                localparam integer N = y * WIDE + x;
                localparam integer V = N + WIDE;
                assign view_early[V]                = record_early[N];
                assign view_later[V]                = record_later[N];
                assign view_edge_energy[13*V +: 13] = record_energy[13*N +: 13];
                assign view_value[6*V +: 6]         = record_value[6*N +: 6];
                assign view_same_energy[13*V +: 13] = delay_line[`CORE_ENTRY(4, y, x) + ENERGY +: 13];
                assign view_edge_priority[V]        = record_priority[N];
                assign view_same_priority[V]        = !`CORE_INSIDE(x) && delay_line[`CORE_ENTRY(4, y, x) + ELIGIBLE];
            end
        end
    endgenerate

    // The band of the compares reaches stage 5 in the next cycle, its row
    // above stage 6. A position then loses a pair to a present frame-N
    // neighbor that beats it, or to a boundary record of the other frame
    // within WINDOW that beats its own record. The pairs with the row above
    // are also the pairs below the band at stage 6, which is decided in
    // that cycle.
    wire [VIEW-1:0]  view_present;

    generate
        for (x = 0; x < WIDE; x = x + 1) begin : present_above
            assign view_present[x] = delay_line[`CORE_ENTRY(6, BAND_ROWS - 1, x) + PRESENT];
        end
        for (y = 0; y < BAND_ROWS; y = y + 1) begin : present_row
            for (x = 0; x < WIDE; x = x + 1) begin : present_column
                assign view_present[WIDE + y * WIDE + x] = delay_line[`CORE_ENTRY(5, y, x) + PRESENT];
            end
        end
    endgenerate

    // For pair (a, b), a the earlier position in (row, column) order and so
    // the winner of an energy tie: same_ge when a's frame-N energy is at
    // least b's, edge_ge likewise for the boundary records, and edge_near
    // when one record is earlier, the other later and the two lie within
    // WINDOW. The losses are those of a and of b a cycle later.
    wire [PAIRS-1:0] same_ge_next, edge_ge_next, edge_near_next;
    reg  [PAIRS-1:0] same_ge, edge_ge, edge_near;
    wire [PAIRS-1:0] same_loses_a, same_loses_b, edge_loses_a, edge_loses_b;

    generate
        for (r = 0; r <= BAND_ROWS; r = r + 1) begin : pair_row
            for (x = 0; x < WIDE; x = x + 1) begin : pair_column
                for (d = 0; d < 4; d = d + 1) begin : pair
                    localparam integer P = 4 * (r * WIDE + x) + d;
                    localparam integer A = r * WIDE + x;
                    localparam integer B = (r + `CORE_DY(d)) * WIDE + x + `CORE_DX(d);
                    if (`CORE_PAIR_EXISTS(r - 1, x, d)) begin : used
                        // A pair with a halo position follows the ownership
                        // rule, written as the result of the core position.
                        localparam integer XB     = x + `CORE_DX(d);
                        localparam         A_HALO = !`CORE_INSIDE(x);
                        localparam         HALO   = A_HALO || !`CORE_INSIDE(XB);
                        localparam integer SIDE   = (x == 0 || XB == 0) ? 0 : 1;
                        localparam integer H      = A_HALO ? A : B;
                        localparam integer E      = A_HALO ? B : A;

                        wire [5:0] value_a = view_value[6*A +: 6];
                        wire [5:0] value_b = view_value[6*B +: 6];
                        wire       greater = !at_least(value_b, value_a);
                        wire       gate    = (r == 0) ? column_control[x].pair_above : 1'b1;
                        wire       same_order, edge_order;

                        energy_compare #(.STRICT(0)) same_compare (
                            .a      (view_same_energy[13*A +: 13]),
                            .b      (view_same_energy[13*B +: 13]),
                            .result (same_order)
                        );

                        energy_compare #(.STRICT(0)) edge_compare (
                            .a      (view_edge_energy[13*A +: 13]),
                            .b      (view_edge_energy[13*B +: 13]),
                            .result (edge_order)
                        );

                        if (HALO) begin : owned
                            wire edge_early = view_early[E];
                            wire same_wins  = same_win[SIDE] || (!(same_yield[SIDE] && view_same_priority[H])
                                                                 && (same_order != A_HALO));
                            wire edge_force = edge_early ? early_win[SIDE] : later_win[SIDE];
                            wire edge_yield = edge_early ? early_yield[SIDE] : later_yield[SIDE];
                            wire edge_wins  = edge_force || (!(edge_yield && view_edge_priority[H])
                                                             && (edge_order != A_HALO));

                            assign same_ge_next[P] = same_wins != A_HALO;
                            assign edge_ge_next[P] = edge_wins != A_HALO;
                        end else begin : ordered
                            assign same_ge_next[P] = same_order;
                            assign edge_ge_next[P] = edge_order;
                        end

                        assign edge_near_next[P] = (view_early[A] && view_later[B] && greater)
                                                || (view_later[A] && view_early[B] && !greater);

                        assign same_loses_a[P] = gate && view_present[B] && !same_ge[P];
                        assign same_loses_b[P] = gate && view_present[A] && same_ge[P];
                        assign edge_loses_a[P] = gate && edge_near[P] && !edge_ge[P];
                        assign edge_loses_b[P] = gate && edge_near[P] && edge_ge[P];
                    end else begin : unused
                        assign same_ge_next[P]   = 1'b0;
                        assign edge_ge_next[P]   = 1'b0;
                        assign edge_near_next[P] = 1'b0;
                        assign same_loses_a[P]   = 1'b0;
                        assign same_loses_b[P]   = 1'b0;
                        assign edge_loses_a[P]   = 1'b0;
                        assign edge_loses_b[P]   = 1'b0;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clock) begin
        same_ge   <= same_ge_next;
        edge_ge   <= edge_ge_next;
        edge_near <= edge_near_next;
    end

    // ------------------------------------------------------------------------
    // Losses per position
    // ------------------------------------------------------------------------

    // Partial losses of the band at stage 5 (pairs inside the band and with
    // the row above), kept for its decision in the next cycle, and the
    // losses below the last row of the band at stage 6.
    wire [63:0]        same_partial_next, edge_partial_next;
    reg  [63:0]        edge_partial;
    wire [COLUMNS-1:0] same_below, edge_below;

    generate
        for (q = 0; q < 64; q = q + 1) begin : partial
            localparam integer Y = q / COLUMNS;
            localparam integer X = q % COLUMNS + 1;
            localparam integer R = Y + 1;
            wire [7:0] same_lost, edge_lost;

            for (d = 0; d < 4; d = d + 1) begin : as_first
                localparam integer P = 4 * (R * WIDE + X) + d;
                assign same_lost[d] = same_loses_a[P];
                assign edge_lost[d] = edge_loses_a[P];
            end

            for (d = 0; d < 4; d = d + 1) begin : as_second
                localparam integer RA = R - `CORE_DY(d);
                localparam integer XA = X - `CORE_DX(d);
                localparam integer P  = 4 * (RA * WIDE + XA) + d;
                if (XA >= 0 && XA < WIDE && `CORE_PAIR_EXISTS(RA - 1, XA, d)) begin : used
                    assign same_lost[4+d] = same_loses_b[P];
                    assign edge_lost[4+d] = edge_loses_b[P];
                end else begin : unused
                    assign same_lost[4+d] = 1'b0;
                    assign edge_lost[4+d] = 1'b0;
                end
            end

            assign same_partial_next[q] = |same_lost;
            assign edge_partial_next[q] = |edge_lost;
        end

        for (x = 1; x <= COLUMNS; x = x + 1) begin : below_pairs
            wire [2:0] same_lost, edge_lost;
            for (d = 1; d < 4; d = d + 1) begin : pair
                localparam integer P = 4 * x + d;
                assign same_lost[d-1] = same_loses_a[P];
                assign edge_lost[d-1] = edge_loses_a[P];
            end
            assign same_below[x-1] = |same_lost;
            assign edge_below[x-1] = |edge_lost;
        end
    endgenerate

    always @(posedge clock) begin
        edge_partial <= edge_partial_next;
    end

    // ------------------------------------------------------------------------
    // Seed decision
    // ------------------------------------------------------------------------

    // Frame N is at stage 6. Every term but the pairs below the band is
    // taken a cycle earlier into standing, which is one-hot in each 2x2
    // block because a block lies inside the band, so it also selects the
    // descriptor fields. A hit whose record lies in frame N + 1 and that
    // loses across the edge is kept for four cycles, when the same band of
    // frame N + 1 is decided.
    wire [SEQUENCE-1:0] decide_sequence = stage_sequence[6*SEQUENCE +: SEQUENCE];
    wire [1:0]          decide_k        = decide_sequence[1:0];
    wire                has_above       = decide_k != 2'd0;
    wire                has_below       = decide_k != 2'd3;
    wire                next_band       = &stage_follows[5:2];
    wire                last_band       = &stage_follows[9:6];
    wire [7:0]          rows_now        = {last_band && has_below, last_band && has_above && stage_follows[10],
                                           last_band, next_band && has_below && stage_follows[1],
                                           next_band && has_above, next_band,
                                           has_below && stage_follows[5], has_above && stage_follows[6]};

    wire [63:0]  standing_next, seed_now, late_next;
    reg  [63:0]  standing;
    reg  [191:0] late_store;

    generate
        for (q = 0; q < 64; q = q + 1) begin : decide
            localparam integer Y = q / COLUMNS;
            localparam integer X = q % COLUMNS + 1;
            localparam integer N = Y * WIDE + X;
            localparam integer K = q * CONTROLS / 64;
            wire [ENTRY-1:0] entry     = delay_line[`CORE_ENTRY(5, Y, X) +: ENTRY];
            wire             below     = Y == BAND_ROWS - 1;
            wire             edge_lost = edge_partial[q] || (below && edge_below[X-1]);

            assign standing_next[q] = stage_valid[5] && entry[PRESENT] && entry[ELIGIBLE] && !same_partial_next[q]
                                   && !(early_1[N] && control[K].next_soon && edge_partial_next[q])
                                   && !(late_store[128 + q] && control[K].last_soon);
            assign seed_now[q]      = standing[q] && !(below && same_below[X-1])
                                   && !(below && early_2[N] && control[K].next_band && edge_below[X-1]);
            assign late_next[q]     = later_2[N] && edge_lost;
        end
    endgenerate

    always @(posedge clock) begin
        standing   <= standing_next;
        late_store <= {late_store[127:0], late_next};
    end

    // ------------------------------------------------------------------------
    // Seed descriptors
    // ------------------------------------------------------------------------

    // Port 2g + b takes the seed of block b of engine group g, of which at
    // most one candidate is set, so that port 2g carries the lower position.
    // An endcap block spans both rows of the band, so when the seed of block
    // 0 lies in the lower row and that of block 1 in the upper one, the two
    // ports exchange blocks. The exchange is decided from standing, which
    // differs from the seeds only where a lone seed is left, whose port is
    // free.
    wire [15:0]  port_valid_now;
    wire [975:0] descriptor_now;

    generate
        for (g = 0; g < 8; g = g + 1) begin : describe
            wire [7:0]  hit, pick;
            wire [47:0] times;

            // Candidate a is block a / 4, row (a % 4) / 2 of the block and
            // column a % 2 of the block
            for (a = 0; a < 8; a = a + 1) begin : candidate
                localparam integer R = `CORE_BLOCK_ROW(2 * g + a / 4) + (a % 4) / 2;
                localparam integer C = `CORE_BLOCK_COLUMN(2 * g + a / 4) + a % 2;

                assign hit[a]          = seed_now[R * COLUMNS + C];
                assign pick[a]         = standing[R * COLUMNS + C];
                assign times[6*a +: 6] = delay_line[`CORE_ENTRY(6, R, C + 1) + RAW +: 6];
            end

            wire       exchange = (IMAGE != 0) && |pick[3:2] && |pick[5:4];
            wire [7:0] first    = exchange ? 8'h33 : 8'h0F;
            wire [7:0] second   = exchange ? 8'hCC : 8'hF0;

            // Raw time of the candidate picked in each block row, shared by
            // the two ports: group 2 b + r is row r of block b
            wire [23:0] group_time;

            for (a = 0; a < 4; a = a + 1) begin : time_group
                assign group_time[6*a +: 6] = ({6{pick[2*a]}} & times[12*a +: 6])
                                            | ({6{pick[2*a+1]}} & times[12*a+6 +: 6]);
            end

            for (b = 0; b < 2; b = b + 1) begin : port_output
                wire [7:0] own  = (b == 0) ? first : second;
                wire [7:0] take = pick & own;

                // The other fields depend on the row or the column of the
                // chosen candidate only, so both are gathered first.
                reg  [3:0]  row_taken, column_taken;
                reg  [5:0]  offset;
                reg  [11:0] touch;
                integer     option, place, column_value;

                always @(*) begin
                    row_taken    = 4'd0;
                    column_taken = 4'd0;
                    for (option = 0; option < 8; option = option + 1) begin
                        row_taken[`CORE_BLOCK_ROW(2 * g + option / 4) + (option % 4) / 2]
                            = row_taken[`CORE_BLOCK_ROW(2 * g + option / 4) + (option % 4) / 2] | take[option];
                        column_taken[`CORE_BLOCK_COLUMN(2 * g + option / 4) + option % 2 - (COLUMNS / 8) * g]
                            = column_taken[`CORE_BLOCK_COLUMN(2 * g + option / 4) + option % 2 - (COLUMNS / 8) * g]
                              | take[option];
                    end
                    offset = 6'd0;
                    touch  = 12'd0;
                    for (place = 0; place < 4; place = place + 1) begin
                        offset = offset | ({6{row_taken[place]}} & place[5:0] * COLUMNS[5:0]);
                        if (place < COLUMNS / 8) begin
                            column_value = COLUMNS / 8 * g + place;
                            offset = offset | ({6{column_taken[place]}} & column_value[5:0]);
                            touch  = touch | ({12{column_taken[place]}} & place_touch(column_value));
                        end
                    end
                end

                wire [5:0]  same_time  = group_time[6*(3*b) +: 6];
                wire [5:0]  block_time = group_time[6*(1+b) +: 6];
                wire [5:0]  other_time = group_time[6*(2-b) +: 6];
                wire [5:0]  raw        = same_time | (exchange ? other_time : block_time);
                wire [2:0]  set        = (IMAGE == 0) ? 3'd0 : {decide_k, row_taken[1]};

                assign port_valid_now[2*g+b] = |(hit & own);
                assign descriptor_now[DESCRIPTOR*(2*g+b) +: DESCRIPTOR] =
                    {decide_sequence[25:2], decide_k, offset, set, touch, raw, rows_now};
            end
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
    localparam STORED        = 28;

    // Stored entry {present, energy 13, raw time 6, corrected time plus 32
    // (7), pattern}, the seed-eligible bit dropped
    localparam S_PRESENT = 27;
    localparam S_ENERGY  = 14;
    localparam S_RAW     = 8;
    localparam S_CORRECT = 1;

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

    // Bits 9:5 of the relative time, (corrected time bits 6:5) - 1 + 2
    // (frame offset). An empty entry comes with minus set and other clear,
    // a code no hit uses, so that its bits stay zero.
    function automatic [4:0] relative_upper(input other, input minus, input [1:0] corrected);
        begin
            if (!other && minus) begin
                relative_upper = 5'd0;
            end else begin
                relative_upper = {3'b000, corrected} - 5'd1 + (!other ? 5'd0 : minus ? 5'b11110 : 5'd2);
            end
        end
    endfunction

    genvar row, column;

    generate
        for (g = 0; g < 8; g = g + 1) begin : store
            // Each engine writes its memories from its own copy of the
            // stage 0 sequence. A single copy drove every memory of the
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
            wire [4:0] window        = window_copy[5*(16+g) +: 5];

            // Request as it comes: {frame 3, position 8, time 6, rows 8}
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
            // frame, N + 1 for a seed time of 32 or more and N - 1 below,
            // from |T - Ts| <= WINDOW
            wire [6:0]  reach       = {1'b0, asked_time} + {2'b00, window};
            wire [6:0]  base        = {1'b0, asked_time} - {2'b00, window};
            wire [5:0]  now_low     = base[6] ? 6'd0 : base[5:0];
            wire [5:0]  now_high    = reach[6] ? 6'd63 : reach[5:0];
            wire        other_none  = asked_late ? !reach[6] : !base[6];
            wire [5:0]  other_low   = asked_late ? 6'd0 : base[5:0];
            wire [5:0]  other_high  = asked_late ? reach[5:0] : 6'd63;

            reg         odd_1;
            reg         late_1;
            reg  [1:0]  shift_1;
            reg  [1:0]  row_1;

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
                assign other_exists[row] = used && !other_none
                                        && (asked_late ? (above ? asked_rows[3] : below ? asked_rows[4] : asked_rows[2])
                                                       : (above ? asked_rows[6] : below ? asked_rows[7] : asked_rows[5]));
                assign even_address[4*row +: 4] = asked_frame[0] ? other_at : now_at;
                assign odd_address[4*row +: 4]  = asked_frame[0] ? now_at : other_at;
            end

            wire [3:0] even_exists = asked_frame[0] ? other_exists : now_exists;
            wire [3:0] odd_exists  = asked_frame[0] ? now_exists : other_exists;

            always @(posedge clock) begin
                if (window_request[g]) begin
                    odd_1   <= asked_frame[0];
                    late_1  <= asked_late;
                    shift_1 <= asked_shift;
                    row_1   <= asked_row[1:0];
                end
            end

            reg         odd_2;
            reg         late_2;
            reg  [1:0]  shift_2;
            reg  [1:0]  row_2;

            always @(posedge clock) begin
                odd_2   <= odd_1;
                late_2  <= late_1;
                shift_2 <= shift_1;
                row_2   <= row_1;
            end

            // Frame choice per memory, frame N first: {present, other, minus
            // or empty, pattern, energy 13, corrected time 7}
            wire [24*MEMORIES-1:0] chosen_now;

            // Window bounds of the reads of two strip columns, and below
            // each memory its own read address and existence, so that no
            // register drives the reads of a whole engine. keep stops Yosys
            // from merging the copies.
            for (column = 0; column < STRIP / 2; column = column + 1) begin : column_pair
                reg [5:0] even_low_1, even_high_1, odd_low_1, odd_high_1;

                (* keep *) always @(posedge clock) begin
                    if (window_request[g]) begin
                        even_low_1  <= asked_frame[0] ? other_low : now_low;
                        even_high_1 <= asked_frame[0] ? other_high : now_high;
                        odd_low_1   <= asked_frame[0] ? now_low : other_low;
                        odd_high_1  <= asked_frame[0] ? now_high : other_high;
                    end
                end
            end

            for (column = 0; column < STRIP; column = column + 1) begin : bank_column
                for (row = 0; row < MEMORY_ROWS; row = row + 1) begin : bank
                    localparam integer X       = GROUP_COLUMNS * g + column;
                    localparam integer X_UPPER = GROUP_COLUMNS * g + (column + 3) % STRIP;
                    localparam integer SLOT    = MEMORY_ROWS * column + row;

                    wire [ENTRY-1:0]  lower_entry = delay_line[`CORE_ENTRY(1, row, X) +: ENTRY];
                    wire [ENTRY-1:0]  upper_entry = delay_line[`CORE_ENTRY(1, row, X_UPPER) +: ENTRY];
                    // The seed-eligible bit is not stored
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [ENTRY-1:0]  incoming    = (BAND_ROWS != 4 && write_k[0]) ? upper_entry : lower_entry;
                    /* verilator lint_on UNUSEDSIGNAL */
                    wire [STORED-1:0] stored      = {incoming[ENTRY-1:2], incoming[0]};

                    // A write meets a read of its own address only 32 cycles
                    // after the entry was last needed, so the read data of
                    // that case are never used.
                    reg  [STORED-1:0] even_memory [0:15];
                    reg  [STORED-1:0] odd_memory  [0:15];

                    // Configuration loads the memories with zeros, which the
                    // answer of a frame never delivered relies on
                    integer entry;
                    initial begin
                        for (entry = 0; entry < 16; entry = entry + 1) begin
                            even_memory[entry] = {STORED{1'b0}};
                            odd_memory[entry]  = {STORED{1'b0}};
                        end
                    end

                    always @(posedge clock) begin
                        if (write_valid && !write_parity) begin
                            even_memory[write_address] <= stored;
                        end
                        if (write_valid && write_parity) begin
                            odd_memory[write_address] <= stored;
                        end
                    end

                    wire [1:0]  bank_now = odd_band[column] ? row + 2 : row;
                    reg  [3:0]  even_address_1, odd_address_1;
                    reg         even_exists_1, odd_exists_1;

                    (* keep *) always @(posedge clock) begin
                        if (window_request[g]) begin
                            even_address_1 <= even_address[4*bank_now +: 4];
                            odd_address_1  <= odd_address[4*bank_now +: 4];
                            even_exists_1  <= even_exists[bank_now];
                            odd_exists_1   <= odd_exists[bank_now];
                        end
                    end

                    wire [STORED-1:0] even_read = even_memory[even_address_1];
                    wire [STORED-1:0] odd_read  = odd_memory[odd_address_1];
                    wire [5:0]        even_time = even_read[S_RAW +: 6];
                    wire [5:0]        odd_time  = odd_read[S_RAW +: 6];

                    // The two bounds are tested apart and joined in the
                    // next cycle, to keep the read to its register short.
                    reg         even_above, even_below, odd_above, odd_below;
                    reg  [20:0] even_data, odd_data;
                    wire        even_in = even_above && even_below;
                    wire        odd_in  = odd_above && odd_below;

                    always @(posedge clock) begin
                        even_above <= even_read[S_PRESENT] && at_least(even_time, column_pair[column / 2].even_low_1);
                        even_below <= even_exists_1 && at_least(column_pair[column / 2].even_high_1, even_time);
                        odd_above  <= odd_read[S_PRESENT] && at_least(odd_time, column_pair[column / 2].odd_low_1);
                        odd_below  <= odd_exists_1 && at_least(column_pair[column / 2].odd_high_1, odd_time);
                        even_data <= {even_read[0], even_read[S_ENERGY +: 13], even_read[S_CORRECT +: 7]};
                        odd_data  <= {odd_read[0], odd_read[S_ENERGY +: 13], odd_read[S_CORRECT +: 7]};
                    end

                    wire now_in     = odd_2 ? odd_in : even_in;
                    wire other_in   = odd_2 ? even_in : odd_in;
                    wire take_other = other_in && !now_in;
                    wire take_even  = odd_2 ? take_other : now_in;
                    wire take_odd   = odd_2 ? now_in : take_other;

                    assign chosen_now[24*SLOT +: 24] = {now_in || take_other, take_other,
                        take_other ? !late_2 : !now_in,
                        ({21{take_even}} & even_data) | ({21{take_odd}} & odd_data)};
                end
            end

            // Entry 3 h + c is bank (shift + c, h). The engine sums in any
            // order, so bank rows are not rotated into window rows: the map
            // gives the window row of each bank row instead. An endcap bank
            // of row h >= 2 lives in the memory of column + 3 mod 6, row h - 2.
            wire [299:0] entries_now;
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

                    wire [4:0] upper = relative_upper(picked[22], picked[21], picked[6:5]);
                    assign entries_now[25*(3*row + column) +: 25] = {picked[23], picked[20:7], upper, picked[4:0]};
                end
            end

            always @(posedge clock) begin
                window_slots[308*g +: 308] <= {map_now, entries_now};
            end
        end
    endgenerate

endmodule

`undef CORE_RAM
`undef CORE_ENTRY
`undef CORE_DX
`undef CORE_DY
`undef CORE_INSIDE
`undef CORE_PAIR_EXISTS
`undef CORE_BLOCK_ROW
`undef CORE_BLOCK_COLUMN

`default_nettype wire
