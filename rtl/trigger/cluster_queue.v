// ============================================================================
// cluster_queue.v
// Candidate choice, frame word and fixed-latency retimer
// ============================================================================

`default_nettype none

module cluster_queue #(
    // Engine latency counted on the sweep count, which runs two cycles
    // behind the capture count that the engines start seeds by
    parameter ENGINE_LATENCY = 12
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         config_update,
    input  wire [2:0]   cfg_class0_mask,
    input  wire         counter_clear,

    // Frames in the queue lie within a few frames of the sweep, so only the
    // low bits of frame numbers are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   cluster_valid,
    input  wire [679:0] cluster,
    input  wire [7:0]   drop_valid,
    input  wire [191:0] drop_frame,
    input  wire [23:0]  sweep_frame,
    input  wire [1:0]   sweep_band,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         map_read_valid,
    input  wire [23:0]  map_read_frame,
    output reg  [23:0]  status_read_frame,
    input  wire [7:0]   status_link_valid,
    input  wire [7:0]   status_link_late,
    input  wire [3:0]   status_halo_code,

    input  wire         release_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  release_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         release_flush,

    output reg          word_valid,
    output reg  [63:0]  word,

    input  wire         history_clock,
    input  wire         history_read_enable,
    input  wire [8:0]   history_read_address,
    output wire [71:0]  history_read_data,
    output wire [9:0]   history_write_pointer,
    output wire         history_loss_valid,
    output wire [5:0]   history_loss_block,
    output wire [7:0]   history_loss_frames,

    output reg          stray_record,
    output reg  [31:0]  seed_drop_count,
    output reg  [31:0]  missed_release_count,
    output reg  [31:0]  flush_frame_count,
    output reg  [31:0]  candidate_frame_count
);

    // Records of frame N are taken while the sweep count 4 sweep_frame +
    // sweep_band lies in [4 N + 1 + ENGINE_LATENCY, 4 N + 8 + ENGINE_LATENCY].
    localparam [9:0] WINDOW_NEWEST = 1 + ENGINE_LATENCY;
    localparam [9:0] WINDOW_OLDEST = 5 + ENGINE_LATENCY;

    // Core cycles from the map read start of frame N to its status read
    localparam STATUS_READ = 37;

    // Cycles that a record waits for its frame's status before it goes into
    // the history. With the map store and core latencies as built, the
    // status of frame N is in the table from sweep count 4 N + 25, and the
    // first record of frame N leaves the input register at 4 N + 2 +
    // ENGINE_LATENCY and is looked up HISTORY_DELAY - 2 cycles later, so 13
    // covers ENGINE_LATENCY 12 and above.
    localparam HISTORY_DELAY = 13;

    // Record fields in input_cluster, engine g at bit 77 g: frame[15:0],
    // position, sum, pattern, count, mean, late, narrow, energy, touch mask
    localparam RECORD   = 77;
    localparam FRAME    = 61;
    localparam POSITION = 53;
    localparam SUM      = 36;
    localparam PATTERN  = 27;
    localparam MEAN     = 15;
    localparam LATE     = 14;
    localparam NARROW   = 13;
    localparam ENERGY   = 12;

    // Candidate payload: position, sum, mean, pattern, touch mask
    localparam PAYLOAD       = 54;
    localparam BEST_POSITION = 46;
    localparam BEST_SUM      = 29;

    // Status entry of a frame: frame flags {late hits, invalid link,
    // incomplete halo}, then per halo side duplicate, partial and invalid
    // over frames N - 1 to N + 1, then the links invalid in any of them.
    // A frame without an entry reads as if every record were missing.
    localparam [16:0] NO_STATUS = {3'b010, 2'b11, 2'b00, 2'b11, 8'hFF};

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // Larger sum ranks above, then the lower position. Written as the borrow
    // of a subtraction so that it maps onto a carry chain.
    function automatic ranks_above;
        input [16:0] sum;
        input [7:0]  position;
        input [16:0] other_sum;
        input [7:0]  other_position;
        // Only the borrow is used
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [25:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference  = {1'b0, other_sum, ~other_position} - {1'b0, sum, ~position};
            ranks_above = difference[25];
        end
    endfunction

    // CRC-4 as four parities over constant masks, so that each bit is a
    // balanced XOR tree rather than the serial chain of the definition
    function automatic [59:0] crc4_mask;
        input [1:0] position;
        integer i, b;
        reg [3:0] state;
        reg       feedback;
        begin
            for (i = 0; i < 60; i = i + 1) begin
                state = 4'h0;
                for (b = 59; b >= 0; b = b - 1) begin
                    feedback = state[3] ^ (b == i);
                    state    = {state[2:0], 1'b0} ^ {2'b00, feedback, feedback};
                end
                crc4_mask[i] = state[position];
            end
        end
    endfunction

    function automatic [3:0] crc4_zero;
        input integer width;
        integer b;
        reg [3:0] state;
        begin
            state = 4'hF;
            for (b = 0; b < width; b = b + 1) begin
                state = {state[2:0], 1'b0} ^ {2'b00, state[3], state[3]};
            end
            crc4_zero = state;
        end
    endfunction

    localparam [59:0] CRC_MASK0 = crc4_mask(0);
    localparam [59:0] CRC_MASK1 = crc4_mask(1);
    localparam [59:0] CRC_MASK2 = crc4_mask(2);
    localparam [59:0] CRC_MASK3 = crc4_mask(3);
    localparam [3:0]  CRC_ZERO  = crc4_zero(60);

    function automatic [3:0] crc4;
        input [59:0] data;
        begin
            crc4 = CRC_ZERO ^ {^(data & CRC_MASK3), ^(data & CRC_MASK2),
                               ^(data & CRC_MASK1), ^(data & CRC_MASK0)};
        end
    endfunction

    function automatic [3:0] population;
        input [7:0] bits;
        integer i;
        begin
            population = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                population = population + {3'd0, bits[i]};
            end
        end
    endfunction

    // Invalid touch, incomplete halo and possible duplicate of a cluster
    function automatic [2:0] touch_flags;
        input [11:0] touch;
        input [13:0] status;
        begin
            touch_flags = {|(touch[7:0] & status[7:0]) || |(touch[9:8] & status[9:8]),
                           |(touch[9:8] & status[11:10]),
                           |(touch[11:10] & status[13:12])};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    reg [2:0] class0_mask_meta, class0_mask;

    always @(posedge clock) begin
        if (config_update) begin
            class0_mask_meta <= cfg_class0_mask;
            class0_mask      <= class0_mask_meta;
        end
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg  [7:0]   input_valid;
    reg  [615:0] input_cluster;
    reg  [7:0]   input_drop_valid;
    reg  [63:0]  input_drop_frame;
    reg  [7:0]   drop_base;
    reg  [7:0]   window_newest;
    reg  [7:0]   window_oldest;
    reg  [7:0]   input_newest;
    reg  [7:0]   input_oldest;

    wire [9:0]   sweep_count  = {sweep_frame[7:0], sweep_band};

    // Only the frame part of these counts is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]   newest_count = sweep_count - WINDOW_NEWEST;
    wire [9:0]   oldest_count = sweep_count - WINDOW_OLDEST;
    /* verilator lint_on UNUSEDSIGNAL */

    integer g, e, l, d, k, w, h;
    genvar  p, n;

    always @(posedge clock) begin
        if (reset) begin
            input_valid      <= 8'd0;
            input_drop_valid <= 8'd0;
        end else begin
            input_valid      <= cluster_valid;
            input_drop_valid <= drop_valid;
        end
        for (g = 0; g < 8; g = g + 1) begin
            input_cluster[RECORD*g +: RECORD] <= cluster[85*g +: RECORD];
            input_drop_frame[8*g +: 8]        <= drop_frame[24*g +: 8];
            input_newest[g]                   <= cluster[85*g + FRAME +: 8] == newest_count[9:2];
            input_oldest[g]                   <= cluster[85*g + FRAME +: 8] == oldest_count[9:2];
        end
        window_newest <= newest_count[9:2];
        window_oldest <= oldest_count[9:2];
        drop_base     <= oldest_count[9:2] - 8'd1;
    end

    // ------------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------------

    // The map store reads frames N - 1, N and N + 1 at one instant, the
    // cycle after status_read_frame changes to N - 1, which is STATUS_READ
    // cycles after the map read of frame N starts. The frame is held
    // between reads. Map read starts are queued in order and leave the
    // queue when their delay has run out.
    reg  [23:0]            start_frame [0:15];
    reg  [3:0]             start_write;
    reg  [3:0]             start_read;
    reg  [STATUS_READ-2:0] start_delay;
    reg  [4:0]             read_sequence;
    wire                   read_due  = start_delay[STATUS_READ-2];
    wire                   read_next = start_delay[STATUS_READ-3];

    always @(posedge clock) begin
        if (map_read_valid) begin
            start_frame[start_write] <= map_read_frame;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            start_write       <= 4'd0;
            start_read        <= 4'd0;
            start_delay       <= {(STATUS_READ-1){1'b0}};
            read_sequence     <= 5'd0;
            status_read_frame <= 24'd0;
        end else begin
            start_write   <= start_write + {3'd0, map_read_valid};
            start_read    <= start_read + {3'd0, read_next};
            start_delay   <= {start_delay[STATUS_READ-3:0], map_read_valid};
            read_sequence <= {read_sequence[3:0], read_due};
            if (read_next) begin
                status_read_frame <= start_frame[start_read] - 24'd1;
            end
        end
    end

    // Results arrive in the third to fifth cycle after the change, N - 1
    // first
    reg  [7:0] last_valid;
    reg  [3:0] last_codes;
    reg  [7:0] now_valid;
    reg  [7:0] now_late;
    reg  [3:0] now_codes;
    reg  [7:0] entry_frame;

    always @(posedge clock) begin
        if (read_sequence[2]) begin
            last_valid  <= status_link_valid;
            last_codes  <= status_halo_code;
            entry_frame <= status_read_frame[7:0] + 8'd1;
        end
        if (read_sequence[3]) begin
            now_valid <= status_link_valid;
            now_late  <= status_link_late;
            now_codes <= status_halo_code;
        end
    end

    // Status entry of frame N
    wire [7:0]  links_bad = ~(last_valid & now_valid & status_link_valid);
    wire [1:0]  halo_invalid, halo_partial, halo_duplicate, now_invalid, now_partial;

    generate
        for (n = 0; n < 2; n = n + 1) begin : halo_side
            wire [1:0] code_last = last_codes[2*n +: 2];
            wire [1:0] code_now  = now_codes[2*n +: 2];
            wire [1:0] code_next = status_halo_code[2*n +: 2];
            assign now_invalid[n]    = code_now == 2'd3;
            assign now_partial[n]    = code_now == 2'd1 || code_now == 2'd2;
            assign halo_invalid[n]   = code_last == 2'd3 || now_invalid[n] || code_next == 2'd3;
            assign halo_partial[n]   = code_last == 2'd1 || code_last == 2'd2 || now_partial[n]
                                    || code_next == 2'd1 || code_next == 2'd2;
            assign halo_duplicate[n] = code_last[1] || code_now[1] || code_next[1];
        end
    endgenerate

    wire [2:0]  frame_flags = {|now_late, !(&now_valid) || |now_invalid, |now_partial};
    wire [16:0] new_entry   = {frame_flags, halo_duplicate, halo_partial, halo_invalid, links_bad};

    // Entries are indexed by N mod 16 and tagged with N[7:4], and rewritten
    // 16 frames later. The accumulators look their frame's entry up in every
    // cycle. At ENGINE_LATENCY 12 the last lookup before frame N closes is
    // the first cycle after its entry is written, with no cycle to spare.
    reg  [3:0]  status_tag   [0:15];
    reg  [16:0] status_entry [0:15];
    reg  [15:0] status_written;

    always @(posedge clock) begin
        if (reset) begin
            status_written <= 16'd0;
        end else if (read_sequence[4]) begin
            status_written[entry_frame[3:0]] <= 1'b1;
        end
        if (read_sequence[4]) begin
            status_tag[entry_frame[3:0]]   <= entry_frame[7:4];
            status_entry[entry_frame[3:0]] <= new_entry;
        end
    end

    // The entry at N mod 16 belongs to frame N
    function automatic status_found;
        input [7:0]  frame;
        input [15:0] written;
        input [3:0]  tag;
        begin
            status_found = written[frame[3:0]] && tag == frame[7:4];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Leaf selection
    // ------------------------------------------------------------------------

    reg  [15:0]        leaf_valid;
    reg  [PAYLOAD-1:0] leaf_payload [0:7];
    reg  [3:0]         leaf_greater;
    reg  [7:0]         leaf_stray;
    reg  [7:0]         leaf_newest;
    reg  [7:0]         leaf_oldest;

    reg  [7:0]   in_window;
    reg  [7:0]   is_class0;
    reg  [3:0]   pair_greater;

    always @(*) begin
        for (e = 0; e < 8; e = e + 1) begin
            in_window[e] = input_newest[e] || input_oldest[e];
            is_class0[e] = (input_cluster[RECORD*e + LATE] || !class0_mask[0])
                           && (input_cluster[RECORD*e + NARROW] || !class0_mask[1])
                           && (input_cluster[RECORD*e + ENERGY] || !class0_mask[2]);
        end
        for (e = 0; e < 4; e = e + 1) begin
            pair_greater[e] = ranks_above(input_cluster[RECORD*(2*e+1) + SUM +: 17],
                                          input_cluster[RECORD*(2*e+1) + POSITION +: 8],
                                          input_cluster[RECORD*(2*e) + SUM +: 17],
                                          input_cluster[RECORD*(2*e) + POSITION +: 8]);
        end
    end

    always @(posedge clock) begin
        for (l = 0; l < 8; l = l + 1) begin
            leaf_valid[l]     <= !reset && input_valid[l] && in_window[l] && is_class0[l]
                                && !input_cluster[RECORD*l + FRAME];
            leaf_valid[8 + l] <= !reset && input_valid[l] && in_window[l] && is_class0[l]
                                && input_cluster[RECORD*l + FRAME];
            leaf_payload[l]   <= {input_cluster[RECORD*l + POSITION +: 8], input_cluster[RECORD*l + SUM +: 17],
                                  input_cluster[RECORD*l + MEAN +: 8], input_cluster[RECORD*l + PATTERN +: 9],
                                  input_cluster[RECORD*l +: 12]};
        end
        leaf_greater <= pair_greater;
        leaf_newest  <= window_newest;
        leaf_oldest  <= window_oldest;
        leaf_stray   <= reset ? 8'd0 : input_valid & ~in_window;
        stray_record <= |leaf_stray;
    end

    // ------------------------------------------------------------------------
    // Candidate selection, one per frame parity
    // ------------------------------------------------------------------------

    // In any cycle the window holds exactly two frames, one of each parity,
    // so each selection sees records of a single frame. Pairs of engines are
    // decided first, then the four pair winners are compared all against
    // all and the one that ranks above the other three is taken. A tie
    // goes to the lower index, which cannot arise between two clusters of
    // one frame because their positions differ.
    wire               choice_valid  [0:1];
    wire [PAYLOAD-1:0] choice_best   [0:1];
    wire [3:0]         choice_count  [0:1];
    reg  [7:0]         stage_newest  [0:2];
    reg  [7:0]         stage_oldest  [0:2];

    always @(posedge clock) begin
        stage_newest[0] <= leaf_newest;
        stage_oldest[0] <= leaf_oldest;
        stage_newest[1] <= stage_newest[0];
        stage_oldest[1] <= stage_oldest[0];
        stage_newest[2] <= stage_newest[1];
        stage_oldest[2] <= stage_oldest[1];
    end

    generate
        for (p = 0; p < 2; p = p + 1) begin : parity
            reg  [3:0]         pair_valid;
            reg  [PAYLOAD-1:0] pair_best [0:3];
            reg  [3:0]         cross_valid;
            reg  [PAYLOAD-1:0] cross_best [0:3];
            reg  [5:0]         cross_greater;
            reg                select_valid;
            reg  [PAYLOAD-1:0] select_best;
            reg  [3:0]         count [0:2];
            reg  [3:0]         winner;
            reg  [PAYLOAD-1:0] chosen;
            integer            i, j;

            // Pair winners
            for (n = 0; n < 4; n = n + 1) begin : pairs
                always @(posedge clock) begin
                    pair_valid[n] <= leaf_valid[8*p + 2*n] || leaf_valid[8*p + 2*n + 1];
                    if (leaf_valid[8*p + 2*n + 1] && (!leaf_valid[8*p + 2*n] || leaf_greater[n])) begin
                        pair_best[n] <= leaf_payload[2*n + 1];
                    end else begin
                        pair_best[n] <= leaf_payload[2*n];
                    end
                end
            end

            // cross_greater is set where the lower pair winner ranks at or
            // above the higher one, for (0, 1), (0, 2), (0, 3), (1, 2),
            // (1, 3) and (2, 3) in that order
            always @(posedge clock) begin
                cross_valid <= pair_valid;
                for (i = 0; i < 4; i = i + 1) begin
                    cross_best[i] <= pair_best[i];
                end
                cross_greater[0] <= !ranks_above(pair_best[1][BEST_SUM +: 17], pair_best[1][BEST_POSITION +: 8],
                                                 pair_best[0][BEST_SUM +: 17], pair_best[0][BEST_POSITION +: 8]);
                cross_greater[1] <= !ranks_above(pair_best[2][BEST_SUM +: 17], pair_best[2][BEST_POSITION +: 8],
                                                 pair_best[0][BEST_SUM +: 17], pair_best[0][BEST_POSITION +: 8]);
                cross_greater[2] <= !ranks_above(pair_best[3][BEST_SUM +: 17], pair_best[3][BEST_POSITION +: 8],
                                                 pair_best[0][BEST_SUM +: 17], pair_best[0][BEST_POSITION +: 8]);
                cross_greater[3] <= !ranks_above(pair_best[2][BEST_SUM +: 17], pair_best[2][BEST_POSITION +: 8],
                                                 pair_best[1][BEST_SUM +: 17], pair_best[1][BEST_POSITION +: 8]);
                cross_greater[4] <= !ranks_above(pair_best[3][BEST_SUM +: 17], pair_best[3][BEST_POSITION +: 8],
                                                 pair_best[1][BEST_SUM +: 17], pair_best[1][BEST_POSITION +: 8]);
                cross_greater[5] <= !ranks_above(pair_best[3][BEST_SUM +: 17], pair_best[3][BEST_POSITION +: 8],
                                                 pair_best[2][BEST_SUM +: 17], pair_best[2][BEST_POSITION +: 8]);
            end

            // One-hot winner and its payload
            always @(*) begin
                winner[0] = cross_valid[0] && (!cross_valid[1] || cross_greater[0])
                            && (!cross_valid[2] || cross_greater[1])
                            && (!cross_valid[3] || cross_greater[2]);
                winner[1] = cross_valid[1] && (!cross_valid[0] || !cross_greater[0])
                            && (!cross_valid[2] || cross_greater[3])
                            && (!cross_valid[3] || cross_greater[4]);
                winner[2] = cross_valid[2] && (!cross_valid[0] || !cross_greater[1])
                            && (!cross_valid[1] || !cross_greater[3])
                            && (!cross_valid[3] || cross_greater[5]);
                winner[3] = cross_valid[3] && (!cross_valid[0] || !cross_greater[2])
                            && (!cross_valid[1] || !cross_greater[4])
                            && (!cross_valid[2] || !cross_greater[5]);
                chosen = {PAYLOAD{1'b0}};
                for (j = 0; j < 4; j = j + 1) begin
                    chosen = chosen | (cross_best[j] & {PAYLOAD{winner[j]}});
                end
            end

            always @(posedge clock) begin
                select_valid <= |cross_valid;
                select_best  <= chosen;
                count[0] <= population(leaf_valid[8*p +: 8]);
                count[1] <= count[0];
                count[2] <= count[1];
            end

            assign choice_valid[p] = select_valid;
            assign choice_best[p]  = select_best;
            assign choice_count[p] = count[2];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Frame accumulators
    // ------------------------------------------------------------------------

    // A frame closes when its parity's window moves to the frame two later,
    // the cycle after its last record. The candidate is kept as its key
    // (position and sum) and the rest of its payload. The rest follows the
    // key one cycle later, so that the key compare enables only the key
    // flops, and it is read straight from the accumulator at assembly.
    reg          accumulator_open  [0:1];
    reg  [7:0]   accumulator_frame [0:1];
    reg  [3:0]   accumulator_count [0:1];
    reg          accumulator_valid [0:1];
    reg  [24:0]  accumulator_key   [0:1];
    reg  [28:0]  accumulator_rest  [0:1];
    reg  [28:0]  rest_waiting      [0:1];
    reg          rest_update       [0:1];

    reg          closed_valid;
    reg  [7:0]   closed_frame;
    reg  [3:0]   closed_count;
    reg          closed_best_valid;
    reg  [24:0]  closed_key;
    reg          closed_parity;
    reg  [16:0]  closed_status;

    wire [7:0]  expected_frame [0:1];
    wire [7:0]  expected_ahead [0:1];
    reg         moving         [0:1];
    wire [4:0]  count_sum      [0:1];

    // The accumulator always holds the previous cycle's expected frame, so
    // a move is known one cycle ahead and comes from a flop. A selection
    // without a candidate is all zeros, and so is an empty accumulator. Their
    // key {0, 8'hFF} ranks below every cluster because a cluster's sum is at
    // least 1, so the key compare alone decides the update.
    generate
        for (p = 0; p < 2; p = p + 1) begin : accumulate
            wire [24:0] choice_key = choice_best[p][PAYLOAD-1:29];
            wire        better     = ranks_above(choice_key[16:0], choice_key[24:17],
                                                 accumulator_key[p][16:0], accumulator_key[p][24:17]);

            assign expected_frame[p] = stage_newest[2][0] == p ? stage_newest[2] : stage_oldest[2];
            assign expected_ahead[p] = stage_newest[1][0] == p ? stage_newest[1] : stage_oldest[1];
            assign count_sum[p]      = {1'b0, accumulator_count[p]} + {1'b0, choice_count[p]};

            always @(posedge clock) begin
                if (reset) begin
                    accumulator_open[p] <= 1'b0;
                    moving[p]           <= 1'b1;
                end else begin
                    accumulator_open[p] <= 1'b1;
                    moving[p]           <= expected_ahead[p] != expected_frame[p];
                end
                if (moving[p]) begin
                    accumulator_frame[p] <= expected_frame[p];
                    accumulator_count[p] <= choice_count[p];
                    accumulator_valid[p] <= choice_valid[p];
                    accumulator_key[p]   <= choice_key;
                end else begin
                    accumulator_count[p] <= count_sum[p][4] ? 4'd15 : count_sum[p][3:0];
                    accumulator_valid[p] <= accumulator_valid[p] || choice_valid[p];
                    if (better) begin
                        accumulator_key[p] <= choice_key;
                    end
                end
                rest_update[p]  <= moving[p] || better;
                rest_waiting[p] <= choice_best[p][28:0];
                if (rest_update[p]) begin
                    accumulator_rest[p] <= rest_waiting[p];
                end
            end
        end
    endgenerate

    // Status entry of the frame closing next. The even parity moves in the
    // next cycle when its expected frame two stages back changes, and wins
    // when both move, so one lookup serves both accumulators.
    wire [7:0]  even_ahead   = stage_newest[0][0] ? stage_oldest[0] : stage_newest[0];
    reg         lookup_odd;
    reg         close_found;
    reg  [16:0] close_status;
    wire [7:0]  close_lookup = lookup_odd ? accumulator_frame[1] : accumulator_frame[0];

    always @(posedge clock) begin
        lookup_odd   <= even_ahead == expected_ahead[0];
        close_found  <= status_found(close_lookup, status_written, status_tag[close_lookup[3:0]]);
        close_status <= status_entry[close_lookup[3:0]];
    end

    // Both parities move together only when the sweep jumps at a load; the
    // odd frame is then dropped, and frames near a load are flush words.
    wire close_even = accumulator_open[0] && moving[0];
    wire close_odd  = accumulator_open[1] && moving[1];

    always @(posedge clock) begin
        if (reset) begin
            closed_valid <= 1'b0;
        end else begin
            closed_valid <= close_even || close_odd;
        end
        closed_parity <= !close_even;
        if (close_even) begin
            closed_frame      <= accumulator_frame[0];
            closed_count      <= accumulator_count[0];
            closed_best_valid <= accumulator_valid[0];
            closed_key        <= accumulator_key[0];
            closed_status     <= close_found ? close_status : NO_STATUS;
        end else begin
            closed_frame      <= accumulator_frame[1];
            closed_count      <= accumulator_count[1];
            closed_best_valid <= accumulator_valid[1];
            closed_key        <= accumulator_key[1];
            closed_status     <= close_found ? close_status : NO_STATUS;
        end
    end

    // ------------------------------------------------------------------------
    // Seed drops
    // ------------------------------------------------------------------------

    // Drop flags are indexed by N mod 8 and cleared when their frame is
    // assembled. A drop sets a flag only if its frame lies between the frame
    // closing next and four frames past the window, so a late drop is
    // counted without flagging the frame eight later.
    reg  [7:0]  drop_seen;
    reg  [7:0]  drop_set;
    reg  [7:0]  drop_decode;
    reg  [7:0]  drop_clear;

    reg  [7:0]  drop_accept;
    reg  [23:0] drop_index;
    wire [63:0] drop_offset;

    generate
        for (n = 0; n < 8; n = n + 1) begin : drop_window
            assign drop_offset[8*n +: 8] = input_drop_frame[8*n +: 8] - drop_base;
        end
    endgenerate

    always @(posedge clock) begin
        for (d = 0; d < 8; d = d + 1) begin
            drop_accept[d]       <= !reset && input_drop_valid[d] && drop_offset[8*d +: 8] < 8'd7;
            drop_index[3*d +: 3] <= input_drop_frame[8*d +: 3];
        end
    end

    always @(*) begin
        drop_decode = 8'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (drop_accept[k]) begin
                drop_decode[drop_index[3*k +: 3]] = 1'b1;
            end
        end
        drop_clear = 8'd0;
        if (closed_valid) begin
            drop_clear[closed_frame[2:0]] = 1'b1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            drop_set  <= 8'd0;
            drop_seen <= 8'd0;
        end else begin
            drop_set  <= drop_decode;
            drop_seen <= (drop_seen | drop_set) & ~drop_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    wire [28:0] closed_rest     = accumulator_rest[closed_parity];
    wire [2:0]  candidate_flags = touch_flags(closed_rest[11:0], closed_status[13:0]);
    wire        seed_drain      = drop_seen[closed_frame[2:0]] || drop_set[closed_frame[2:0]];

    reg        assembled_valid;
    reg [7:0]  assembled_frame;
    reg [59:0] assembled_bits;

    always @(posedge clock) begin
        if (reset) begin
            assembled_valid <= 1'b0;
        end else begin
            assembled_valid <= closed_valid;
        end
        assembled_frame <= closed_frame;
        assembled_bits  <= {closed_frame[3:0], closed_count, 1'b0, seed_drain, closed_status[16:14], 2'b00,
                            closed_best_valid ? {closed_key, closed_rest[28:12], candidate_flags} : 45'd0};
    end

    // ------------------------------------------------------------------------
    // Retimer store
    // ------------------------------------------------------------------------

    // Entry N mod 16 holds the word of frame N with N[7:4] as its tag. Every
    // frame is assembled once while the sweep runs, so an entry is rewritten
    // every 16 frames and the tag tells the laps apart. A release may
    // therefore come at most 63 cycles after the first cycle at which its
    // word is ready, where the timeline needs at most 5. It is distributed
    // RAM because a block RAM read without its output register takes most
    // of a cycle at 167 MHz. The frame bits of the word follow from the
    // entry, and the class-1, missed and flush bits are 0, so none of them
    // is kept.
    reg  [60:0] store [0:15];
    reg  [15:0] store_written;
    reg         store_write;
    reg  [3:0]  store_address;
    reg  [60:0] store_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] store_word = {assembled_bits, crc4(assembled_bits)};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clock) begin
        if (reset) begin
            store_write <= 1'b0;
        end else begin
            store_write <= assembled_valid;
        end
        store_address <= assembled_frame[3:0];
        store_data    <= {assembled_frame[7:4], store_word[59:56], store_word[54:51], store_word[48:0]};
    end

    always @(posedge clock) begin
        if (store_write) begin
            store[store_address] <= store_data;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            store_written <= 16'd0;
        end else if (store_write) begin
            store_written[store_address] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------

    reg        request_valid;
    reg [7:0]  request_frame;
    reg        request_flush;
    reg        lookup_valid;
    reg [3:0]  lookup_frame;
    reg        lookup_flush;
    reg        lookup_hit;
    reg [63:0] lookup_word;

    wire [60:0] stored = store[request_frame[3:0]];

    always @(posedge clock) begin
        if (reset) begin
            request_valid <= 1'b0;
            lookup_valid  <= 1'b0;
        end else begin
            request_valid <= release_valid;
            lookup_valid  <= request_valid;
        end
        request_frame <= release_frame[7:0];
        request_flush <= release_flush;
        lookup_frame  <= request_frame[3:0];
        lookup_flush  <= request_flush;
        lookup_hit    <= store_written[request_frame[3:0]] && stored[60:57] == request_frame[7:4];
        lookup_word   <= {request_frame[3:0], stored[56:53], 1'b0, stored[52:49], 2'b00, stored[48:0]};
    end

    wire [59:0] flush_bits   = {lookup_frame, 4'd0, 7'b0000001, 45'd0};
    wire [59:0] missed_bits  = {lookup_frame, 4'd0, 7'b0000010, 45'd0};

    // A word is handed over to the trigger link as lookup_valid rises, at the
    // end of the cycle after its release strobe. A core reset seen from the
    // next edge on must not stop it, so the word stage has no reset.
    always @(posedge clock) begin
        word_valid <= lookup_valid;
        if (lookup_valid) begin
            if (lookup_flush) begin
                word <= {flush_bits, crc4(flush_bits)};
            end else if (lookup_hit) begin
                word <= lookup_word;
            end else begin
                word <= {missed_bits, crc4(missed_bits)};
            end
        end
    end

    initial begin
        word_valid = 1'b0;
        word       = 64'd0;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Counters survive domain resets and clear only on COUNTER_CLEAR
    initial begin
        seed_drop_count       = 32'd0;
        missed_release_count  = 32'd0;
        flush_frame_count     = 32'd0;
        candidate_frame_count = 32'd0;
    end

    always @(posedge clock) begin
        if (counter_clear) begin
            seed_drop_count       <= 32'd0;
            missed_release_count  <= 32'd0;
            flush_frame_count     <= 32'd0;
            candidate_frame_count <= 32'd0;
        end else begin
            if (!reset)
                seed_drop_count <= seed_drop_count + {28'd0, population(input_drop_valid)};
            if (lookup_valid) begin
                if (lookup_flush) begin
                    flush_frame_count <= flush_frame_count + 32'd1;
                end else if (!lookup_hit) begin
                    missed_release_count <= missed_release_count + 32'd1;
                end else if (lookup_word[59:56] != 4'd0) begin
                    candidate_frame_count <= candidate_frame_count + 32'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cluster history
    // ------------------------------------------------------------------------

    // The bodies of every cycle's records go into the history's block RAMs
    // at once, and each record enters its engine queue HISTORY_DELAY cycles
    // later, when the status of its frame is in the table. Meanwhile the
    // window frames, touch masks and window matches wait in block RAMs of
    // their own and leave through the blocks' output registers. Then the
    // status entries of the two frames are looked up, then the flags of each
    // record are formed, so that no step holds a RAM read and further logic.
    // A record of neither window frame is a stray and takes the flags of a
    // frame without status.
    reg  [3:0]   pending_write;
    reg  [7:0]   pending_valid  [0:15];
    reg  [3:0]   pending_age;
    wire [3:0]   window_slot = pending_write - (HISTORY_DELAY - 4);
    wire [3:0]   touch_slot  = pending_write - (HISTORY_DELAY - 3);
    wire [15:0]  window_read;
    // The blocks' spare bits read back as written, zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0]  window_spare;
    wire [143:0] touch_read;
    /* verilator lint_on UNUSEDSIGNAL */

    // Each record splits into its history fields, and its window match and
    // touch mask
    reg  [519:0] arriving_body;
    reg  [143:0] arriving_touch;

    always @(*) begin
        arriving_touch = 144'd0;
        for (w = 0; w < 8; w = w + 1) begin
            arriving_body[65*w +: 65]  = input_cluster[RECORD*w + 12 +: 65];
            arriving_touch[14*w +: 14] = {input_newest[w], input_oldest[w], input_cluster[RECORD*w +: 12]};
        end
    end

    map_ram pending_window (
        .clock         (clock),
        .write_enable  (1'b1),
        .write_address ({5'd0, pending_write}),
        .write_data    ({20'd0, window_newest, window_oldest}),
        .read_address  ({5'd0, window_slot}),
        .read_data     ({window_spare, window_read})
    );

    generate
        for (n = 0; n < 4; n = n + 1) begin : pending_touch
            map_ram block (
                .clock         (clock),
                .write_enable  (1'b1),
                .write_address ({5'd0, pending_write}),
                .write_data    (arriving_touch[36*n +: 36]),
                .read_address  ({5'd0, touch_slot}),
                .read_data     (touch_read[36*n +: 36])
            );
        end
    endgenerate

    // The valid marks wait HISTORY_DELAY cycles in distributed RAM. A slot
    // is read only once it has been written since the last reset, which
    // pending_age counts, so the RAM itself needs no reset.
    wire [3:0] valid_slot   = pending_write - HISTORY_DELAY;
    wire [7:0] record_valid = (pending_age == HISTORY_DELAY) ? pending_valid[valid_slot] : 8'd0;

    always @(posedge clock) begin
        pending_valid[pending_write] <= input_valid;
        if (reset) begin
            pending_write <= 4'd0;
            pending_age   <= 4'd0;
        end else begin
            pending_write <= pending_write + 4'd1;
            if (pending_age != HISTORY_DELAY)
                pending_age <= pending_age + 4'd1;
        end
    end

    // Status entries of the window frames
    wire [7:0]  frame_newest = window_read[15:8];
    wire [7:0]  frame_oldest = window_read[7:0];

    // The frame flags of these entries are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] entry_newest = status_entry[frame_newest[3:0]];
    wire [16:0] entry_oldest = status_entry[frame_oldest[3:0]];
    /* verilator lint_on UNUSEDSIGNAL */

    reg         found_newest;
    reg         found_oldest;
    reg  [13:0] status_newest;
    reg  [13:0] status_oldest;

    always @(posedge clock) begin
        found_newest  <= status_found(frame_newest, status_written, status_tag[frame_newest[3:0]]);
        found_oldest  <= status_found(frame_oldest, status_written, status_tag[frame_oldest[3:0]]);
        status_newest <= entry_newest[13:0];
        status_oldest <= entry_oldest[13:0];
    end

    wire [13:0] usable_newest = found_newest ? status_newest : NO_STATUS[13:0];
    wire [13:0] usable_oldest = found_oldest ? status_oldest : NO_STATUS[13:0];

    // Flags of each record, and its window frame for the loss notes
    wire [111:0] waiting_touch = touch_read[111:0];
    reg  [23:0]  history_flags;
    reg  [7:0]   history_newest;
    reg  [7:0]   window_frame;
    reg  [7:0]   history_frame;

    always @(posedge clock) begin
        for (h = 0; h < 8; h = h + 1) begin
            history_flags[3*h +: 3] <= touch_flags(waiting_touch[14*h +: 12],
                                                   waiting_touch[14*h + 13] ? usable_newest
                                                   : waiting_touch[14*h + 12] ? usable_oldest
                                                   : NO_STATUS[13:0]);
            history_newest[h]       <= waiting_touch[14*h + 13];
        end
        window_frame  <= frame_newest;
        history_frame <= window_frame;
    end

    cluster_history #(
        .DELAY (HISTORY_DELAY)
    ) history (
        .clock         (clock),
        .reset         (reset),
        .body          (arriving_body),
        .record_valid  (record_valid),
        .record_flags  (history_flags),
        .record_newest (history_newest),
        .record_frame  (history_frame),
        .read_clock    (history_clock),
        .read_enable   (history_read_enable),
        .read_address  (history_read_address),
        .read_data     (history_read_data),
        .write_pointer (history_write_pointer),
        .loss_valid    (history_loss_valid),
        .loss_block    (history_loss_block),
        .loss_frames   (history_loss_frames)
    );

endmodule

`default_nettype wire
