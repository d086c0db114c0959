// =============================================================================
// digitizer_receiver.v
// Digitizer link alignment, checks and records
// =============================================================================

`default_nettype none

module digitizer_receiver #(
    parameter integer LINK = 0
) (
    input  wire        clock,
    input  wire        reset,

    input  wire [3:0]  lane0_bits,
    input  wire [3:0]  lane1_bits,
    output wire [1:0]  delay_load_n,
    output wire [1:0]  delay_move,
    output wire [1:0]  delay_direction,

    input  wire [6:0]  cycle_count,
    input  wire [3:0]  header_window,
    input  wire [7:0]  expected_period,
    input  wire [4:0]  expected_check,
    input  wire [7:0]  pattern_period,
    input  wire [4:0]  pattern_check,
    input  wire        time_ok,
    input  wire        period_event,
    input  wire        time_restart,
    input  wire        search_start,
    input  wire [6:0]  check_offset,

    input  wire [4:0]  cfg_send_window,
    input  wire        counter_clear,

    output reg         record_write,
    output reg  [35:0] record,

    output reg         locked,
    output reg  [7:0]  relock_count_gray,
    output reg  [31:0] late_count_gray,
    output reg  [31:0] loss_count_gray
);

    // =========================================================================
    // Link constants
    // =========================================================================

    function automatic [28:0] key_mask;
        input integer link;
        integer j;
        begin
            for (j = 0; j < 29; j = j + 1)
                key_mask[j] = (((link + 1) >> (j % 4)) % 2) == 1;
        end
    endfunction

    function automatic [31:0] data_word;
        input [28:0] data;
        input [28:0] key;
        reg          key_bit;
        reg          high_parity;
        reg          low_parity;
        begin
            key_bit     = ^(data & key);
            high_parity = ~(^data[28:14]);
            low_parity  = ~(^{data[13:0], key_bit});
            data_word   = {data[28:14], high_parity, data[13:0], key_bit, low_parity};
        end
    endfunction

    function automatic [4:0] header_crc;
        input [7:0] period;
        input [2:0] link;
        reg   [10:0] message;
        reg   [4:0]  crc;
        integer      i;
        begin
            message = {period, link};
            crc     = 5'b11111;
            for (i = 10; i >= 0; i = i - 1)
                crc = {crc[3:0], 1'b0} ^ ((crc[4] ^ message[i]) ? 5'b00101 : 5'b00000);
            header_crc = crc;
        end
    endfunction

    // Short counters step through gates rather than a carry chain, whose
    // end cells cost more than the chain itself at these widths.
    function automatic [6:0] plus_one;
        input [6:0] value;
        reg         carry;
        integer     i;
        begin
            carry = 1'b1;
            for (i = 0; i < 7; i = i + 1) begin
                plus_one[i] = value[i] ^ carry;
                carry       = carry && value[i];
            end
        end
    endfunction

    // compare of two values as a gate chain
    function automatic greater;
        input [8:0] left;
        input [8:0] right;
        reg         result;
        integer     i;
        begin
            result = 1'b0;
            for (i = 0; i < 9; i = i + 1)
                result = (left[i] && !right[i]) || ((left[i] == right[i]) && result);
            greater = result;
        end
    endfunction

    // floor(x / 5) for x up to 44 as a table, since a chain of compares
    // costs carry cells
    function automatic [3:0] fifths;
        input [5:0] value;
        begin
            case (value)
                6'd0,  6'd1,  6'd2,  6'd3,  6'd4:  fifths = 4'd0;
                6'd5,  6'd6,  6'd7,  6'd8,  6'd9:  fifths = 4'd1;
                6'd10, 6'd11, 6'd12, 6'd13, 6'd14: fifths = 4'd2;
                6'd15, 6'd16, 6'd17, 6'd18, 6'd19: fifths = 4'd3;
                6'd20, 6'd21, 6'd22, 6'd23, 6'd24: fifths = 4'd4;
                6'd25, 6'd26, 6'd27, 6'd28, 6'd29: fifths = 4'd5;
                6'd30, 6'd31, 6'd32, 6'd33, 6'd34: fifths = 4'd6;
                6'd35, 6'd36, 6'd37, 6'd38, 6'd39: fifths = 4'd7;
                default:                           fifths = 4'd8;
            endcase
        end
    endfunction

    // eligible superframe offset of slot v, 9 or 14 less the frames since
    // the superframe start
    function automatic [3:0] elig_table;
        input [2:0] v;
        begin
            case (v)
                3'd0, 3'd1: elig_table = 4'd9;
                3'd2:       elig_table = 4'd8;
                3'd3:       elig_table = 4'd12;
                3'd4:       elig_table = 4'd11;
                default:    elig_table = 4'd10;
            endcase
        end
    endfunction

    localparam [2:0]  LINK_NUMBER = LINK[2:0];
    localparam [28:0] KEY         = key_mask(LINK);
    // Idle words from the specification's table, chosen so that a one-bit
    // slip of either lane in a run of idle words always breaks the pattern.
    localparam [255:0] IDLE_TABLE = {32'hE00002AA, 32'hD00004AA, 32'hB0000554, 32'h800002AA,
                                     32'h700002AA, 32'h400004AA, 32'h2000052A, 32'h100004AA};
    localparam [31:0]  IDLE_WORD  = IDLE_TABLE[32*LINK +: 32];
    localparam [7:0]  HEADER_MARK = 8'hF8;

    // The header CRC is affine in {period, link}, so this link's CRC is the
    // shared one for link 0 with these bits inverted.
    localparam [4:0] LINK_CRC = header_crc(8'd0, LINK_NUMBER) ^ header_crc(8'd0, 3'd0);

    // Expected header halves of the coming period
    wire [15:0] lane1_pattern = {HEADER_MARK, pattern_period};
    wire [15:0] lane0_pattern = {HEADER_MARK, LINK_NUMBER, pattern_check ^ LINK_CRC};


    // =========================================================================
    // Lanes
    // =========================================================================

    reg         capture_clear;
    reg         capture_first;
    reg         setting_done;
    reg         scan_start;
    reg  [4:0]  setting;
    reg  [4:0]  setting_next;
    reg  [3:0]  lane_slip;
    reg  [3:0]  lane_lag;
    reg         delay_go;
    reg         final_move;

    reg  [6:0]  slot_cycle;
    wire [1:0]  slot_phase = slot_cycle[1:0];

    wire [1:0]  chosen_valid;
    wire [9:0]  chosen_setting;
    wire [17:0] chosen_position;
    wire [31:0] lane_word;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  delay_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [7:0]  lane_bits    = {lane1_bits, lane0_bits};
    wire [31:0] lane_pattern = {lane1_pattern, lane0_pattern};

    // next setting through gates
    reg     setting_carry;
    integer setting_bit;

    always @(*) begin
        setting_carry = 1'b1;
        for (setting_bit = 0; setting_bit < 5; setting_bit = setting_bit + 1) begin
            setting_next[setting_bit] = setting[setting_bit] ^ setting_carry;
            setting_carry             = setting_carry && setting[setting_bit];
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            lane_align align (
                .clock           (clock),
                .reset           (reset),
                .bits            (lane_bits[4 * lane +: 4]),
                .cycle           (cycle_count),
                .pattern         (lane_pattern[16 * lane +: 16]),
                .window          (header_window),
                .capture_clear   (capture_clear),
                .capture_first   (capture_first),
                .setting_done    (setting_done),
                .setting         (setting),
                .scan_start      (scan_start),
                .chosen_valid    (chosen_valid[lane]),
                .chosen_setting  (chosen_setting[5 * lane +: 5]),
                .chosen_position (chosen_position[9 * lane +: 9]),
                .slip            (lane_slip[2 * lane +: 2]),
                .lag             (lane_lag[2 * lane +: 2]),
                .phase           (slot_phase),
                .word            (lane_word[16 * lane +: 16])
            );

            // Moves end before the next header window, so busy is only
            // watched by the simulation checks.
            lane_delay delay (
                .clock           (clock),
                .reset           (reset),
                .go              (delay_go),
                .target          ({final_move ? chosen_setting[5 * lane +: 5] : setting, 2'b00}),
                .busy            (delay_busy[lane]),
                .delay_load_n    (delay_load_n[lane]),
                .delay_move      (delay_move[lane]),
                .delay_direction (delay_direction[lane])
            );
        end
    endgenerate

    // =========================================================================
    // Search and lock states
    // =========================================================================

    localparam [2:0] SEARCH_WAIT  = 3'd0,
                     SEARCH_SCAN  = 3'd1,
                     SEARCH_MOVE  = 3'd2,
                     SEARCH_FINAL = 3'd3,
                     LINK_LOCKED  = 3'd4,
                     LINK_LOST    = 3'd5;

    reg  [2:0] state;
    reg        search_odd;
    reg  [2:0] choose_delay;

    wire aligning = (state == SEARCH_MOVE) && period_event;

    wire searching = (state == SEARCH_WAIT) || (state == SEARCH_SCAN)
                  || (state == SEARCH_MOVE) || (state == SEARCH_FINAL);

    wire in_lock = (state == LINK_LOCKED);

    // registered, since it crosses into the control domain
    always @(posedge clock)
        locked <= in_lock;

    // Decisions of phase 2, formed further down
    wire       header_decided;
    wire       header_pass;
    reg        header_kept;
    wire       word_failed;
    wire       time_lost;

    // =========================================================================
    // Deskew from the chosen header positions
    // =========================================================================

    // These are registered step by step. The chosen positions are final a
    // whole period before they are applied.
    reg signed [10:0] position_difference;
    reg               skew_negative;
    reg               skew_small;
    reg        [3:0]  skew_low;
    reg        [3:0]  skew_size;
    reg               skew_fits;
    reg               late_lane;
    reg        [8:0]  late_position;
    reg               align_ok;
    reg        [1:0]  late_age;
    reg        [3:0]  early_age;
    reg        [6:0]  late_cycle;
    reg        [7:0]  slot_difference;
    reg        [6:0]  slot_ahead;

    // The skew is the difference folded into -192 to 191, so its low four
    // bits are those of the difference.
    wire [11:0] difference = {position_difference[10], position_difference};
    wire        above;
    wire        below;
    wire        under_384;
    wire        under_minus_384;
    wire        from_372;
    wire        under_minus_371;
    wire        within_12;

    range_compare #(.LOW (192),   .HIGH (2047)) above_check     (.value (difference), .in_range (above));
    range_compare #(.LOW (-2048), .HIGH (-193)) below_check     (.value (difference), .in_range (below));
    range_compare #(.LOW (-2048), .HIGH (383))  under_384_check (.value (difference), .in_range (under_384));
    range_compare #(.LOW (-2048), .HIGH (-385)) under_minus_384_check
        (.value (difference), .in_range (under_minus_384));
    range_compare #(.LOW (372),   .HIGH (2047)) from_372_check  (.value (difference), .in_range (from_372));
    range_compare #(.LOW (-2048), .HIGH (-372)) under_minus_371_check
        (.value (difference), .in_range (under_minus_371));
    range_compare #(.LOW (-12),   .HIGH (12))   within_12_check (.value (difference), .in_range (within_12));

    always @(posedge clock) begin
        position_difference <= $signed({2'b00, chosen_position[17:9]})
                             - $signed({2'b00, chosen_position[8:0]});

        skew_negative <= above ? under_384
                       : below ? under_minus_384
                       : position_difference[10];
        skew_small    <= above ? from_372
                       : below ? under_minus_371
                       : within_12;
        skew_low      <= position_difference[3:0];

        skew_size     <= skew_negative ? {skew_low[3] ^ (|skew_low[2:0]),
                                          skew_low[2] ^ (|skew_low[1:0]),
                                          skew_low[1] ^ skew_low[0], skew_low[0]}
                                       : skew_low;
        skew_fits     <= skew_small;
        late_lane     <= !skew_negative;
        late_position <= skew_negative ? chosen_position[8:0] : chosen_position[17:9];

        late_age   <= ~late_position[1:0];
        early_age  <= {2'd0, late_age} + skew_size;

        // The header end is newest at free cycle c and sits in the lane words
        // at c + 3, so slot_cycle must run at cycle_count + 93 - c. slot_ahead
        // is one ahead of that, ready to be loaded.
        late_cycle      <= late_position[8:2];
        slot_difference <= {1'b0, cycle_count} - {1'b0, late_cycle};
        slot_ahead      <= slot_difference[7] ? {slot_difference[6] ~^ slot_difference[5],
                                                 !slot_difference[5], slot_difference[4:0]}
                                              : slot_difference[6:0];
    end

    // =========================================================================
    // Search sequence
    // =========================================================================

    // A failing header can be decided after the search event of its own
    // period, depending on the lane phase. The search then starts at once
    // rather than a period late. In SEARCH_FINAL that event ends the lock
    // header's period, since a header decided later cannot be in its window.
    reg  start_passed;
    wire header_failed = header_decided && !header_pass;
    wire restart_final = (state == SEARCH_FINAL) && search_start && !(header_decided && header_pass);
    wire restart_lost  = (state == LINK_LOST) && header_failed && !header_kept
                      && (start_passed || search_start);
    wire begin_search  = ((state == SEARCH_WAIT) && search_start) || restart_final || restart_lost;

    always @(posedge clock) begin
        if (slot_cycle == 7'd93)
            start_passed <= 1'b0;
        else if (search_start)
            start_passed <= 1'b1;
    end

    always @(posedge clock) begin
        capture_clear <= 1'b0;
        capture_first <= 1'b0;
        setting_done  <= 1'b0;
        scan_start    <= 1'b0;
        delay_go      <= 1'b0;

        if (reset) begin
            state         <= SEARCH_WAIT;
            search_odd    <= 1'b0;
            setting       <= 5'd0;
            choose_delay  <= 3'd0;
            align_ok      <= 1'b0;
            lane_slip     <= 4'd0;
            lane_lag      <= 4'd0;
            final_move    <= 1'b0;
        end else if (time_restart && (searching || restart_lost)) begin
            state <= SEARCH_WAIT;
        end else if (begin_search) begin
            state           <= SEARCH_SCAN;
            scan_start      <= 1'b1;
            capture_clear   <= 1'b1;
            delay_go        <= 1'b1;
            final_move      <= 1'b0;
            setting         <= 5'd0;
            search_odd      <= 1'b1;
        end else begin
            case (state)
                SEARCH_SCAN: begin
                    if (period_event) begin
                        search_odd    <= !search_odd;
                        capture_clear <= 1'b1;
                        if (search_odd) begin
                            capture_first <= 1'b1;
                        end else begin
                            setting_done <= 1'b1;
                            if (setting == 5'd31) begin
                                state        <= SEARCH_MOVE;
                                choose_delay <= 3'd4;
                            end else begin
                                setting         <= setting_next;
                                delay_go        <= 1'b1;
                            end
                        end
                    end
                end

                SEARCH_MOVE: begin
                    if (choose_delay != 3'd0) begin
                        choose_delay <= choose_delay - 3'd1;
                        if (choose_delay == 3'd1) begin
                            delay_go        <= 1'b1;
                            final_move      <= 1'b1;
                        end
                    end

                    if (period_event) begin
                        align_ok <= chosen_valid[0] && chosen_valid[1] && skew_fits;
                        if (late_lane) begin
                            lane_slip <= {late_age, early_age[1:0]};
                            lane_lag  <= {2'd0, early_age[3:2]};
                        end else begin
                            lane_slip <= {early_age[1:0], late_age};
                            lane_lag  <= {early_age[3:2], 2'd0};
                        end
                        state <= SEARCH_FINAL;
                    end
                end

                SEARCH_FINAL: begin
                    if (header_decided)
                        state <= header_pass ? LINK_LOCKED : SEARCH_WAIT;
                end

                // A header of this link that fails only the period count or
                // finds the board unsynchronized keeps the alignment, so a
                // core reset or a sync that leaves the slot grid in place
                // never costs a full search.
                LINK_LOST: begin
                    if (header_decided)
                        state <= header_pass ? LINK_LOCKED
                               : header_kept ? LINK_LOST : SEARCH_WAIT;
                end

                LINK_LOCKED: begin
                    if (header_decided && !header_pass)
                        state <= LINK_LOST;
                    else if (word_failed)
                        state <= LINK_LOST;
                    else if (time_lost)
                        state <= LINK_LOST;
                end

                default: ;
            endcase
        end
    end

    // =========================================================================
    // Slot timeline
    // =========================================================================

    // slot_cycle is 0 in the cycle in which the lane words hold a header.
    always @(posedge clock) begin
        if (reset)
            slot_cycle <= 7'd0;
        else if (aligning)
            slot_cycle <= slot_ahead;
        else
            slot_cycle <= (slot_cycle == 7'd95) ? 7'd0 : plus_one(slot_cycle);
    end

    // Window of the later lane's last header bit, taken when it is the newest
    // one, three cycles ahead of the header word
    reg        header_in_window;
    reg  [7:0] header_period;
    reg  [4:0] header_check;
    reg        header_time_ok;

    always @(posedge clock) begin
        if (slot_cycle == 7'd93) begin
            header_in_window <= header_window[late_age];
            header_period    <= expected_period;
            header_check     <= expected_check ^ LINK_CRC;
            header_time_ok   <= time_ok;
        end
    end

    // =========================================================================
    // Slot counters
    // =========================================================================

    // The slot number S is kept as v = S mod 6, g = floor(5 S / 6) mod 128,
    // the frame in which the slot begins, and the frame whose check slot S
    // is, modulo 128. All three step with the slot and reload from board
    // time at every good header, so no per-slot division is needed.
    reg [2:0] slot_v;
    reg [6:0] slot_g;
    reg [6:0] slot_check_frame;
    reg [6:0] reload_g;
    reg [6:0] reload_check_frame;

    // A good header at slot 24 P reloads for slot 24 P + 1.
    always @(posedge clock) begin
        reload_g           <= {header_period[2:0], 4'b0000} + {header_period[4:0], 2'b00};
        reload_check_frame <= reload_g + check_offset;
    end

    always @(posedge clock) begin
        if (reset) begin
            slot_v           <= 3'd0;
            slot_g           <= 7'd0;
            slot_check_frame <= 7'd0;
        end else if (header_decided && header_pass) begin
            slot_v           <= 3'd1;
            slot_g           <= reload_g;
            slot_check_frame <= reload_check_frame;
        end else if (slot_phase == 2'd3) begin
            slot_v <= (slot_v == 3'd5) ? 3'd0 : slot_v + 3'd1;
            if (slot_v != 3'd0)
                slot_g <= plus_one(slot_g);
            if (slot_v != 3'd1)
                slot_check_frame <= plus_one(slot_check_frame);
        end
    end

    // =========================================================================
    // Phase 0, word capture
    // =========================================================================

    reg        word_is_header;
    reg [2:0]  word_v;
    reg [6:5]  word_g;
    reg [6:0]  word_check_frame;
    reg [3:0]  elig_offset;
    reg        check_slot;
    reg        slot_edge_early;

    always @(posedge clock) begin
        if (reset || aligning)
            word_is_header <= 1'b0;
        else if (slot_phase == 2'd0)
            word_is_header <= (slot_cycle == 7'd0);

        if (slot_phase == 2'd0) begin
            word_v           <= slot_v;
            word_g           <= slot_g[6:5];
            word_check_frame <= slot_check_frame;
            // eligible superframe minus floor(N / 5) is floor((d + this) / 5)
            elig_offset      <= elig_table(slot_v);
            check_slot       <= (slot_v != 3'd2);
            slot_edge_early  <= (slot_v == 3'd0) || (slot_v == 3'd5);
        end
    end

    // =========================================================================
    // Phase 0 and 1, checks
    // =========================================================================

    // The word checks read the lane words in phase 0, the one phase in
    // which both lanes hold the slot's word whatever their lag. The hit
    // fields are moved into the record register in phase 3.
    wire [31:0] word = lane_word;
    wire [28:0] data = {word[31:17], word[15:2]};

    reg        pattern_ok;
    reg        crc_ok;
    reg        own_crc_ok;
    reg        link_ok;
    reg        timing_ok;
    reg        count_ok;
    reg        synced_ok;
    reg        energy_zero;
    reg        idle_ok;
    reg        parity_ok;
    reg        key_ok;
    reg [23:0] hit_fields;
    reg [4:0]  hit_d;
    reg        hit_wrap;
    reg [4:0]  hit_tag;
    reg [4:0]  late_by;

    always @(posedge clock) begin
        if (slot_phase == 2'd0) begin
            pattern_ok  <= (word[31:24] == HEADER_MARK) && (word[15:8] == HEADER_MARK);
            link_ok     <= (word[7:5] == LINK_NUMBER);
            count_ok    <= (word[23:16] == header_period);
            // the expected CRC is enough, since the count and link must match
            crc_ok      <= (word[4:0] == header_check);
            own_crc_ok  <= (word[4:0] == header_crc(word[23:16], LINK_NUMBER));
            energy_zero <= (data[23:11] == 13'd0);
            idle_ok     <= (word == IDLE_WORD);
            parity_ok   <= (^word[31:16]) && (^word[15:0]);
            key_ok      <= ((^(data & KEY)) == word[1]);
            hit_fields  <= {data[28:11], data[5:0]};

            // d = (g - tag) mod 32, the frame being g - d
            {hit_wrap, hit_d} <= {1'b0, slot_g[4:0]} - {1'b0, data[10:6]};
            hit_tag     <= data[10:6];
            late_by     <= slot_g[4:0] - cfg_send_window - data[10:6];
        end

        if (slot_phase == 2'd1) begin
            timing_ok   <= header_in_window;
            synced_ok   <= header_time_ok;
        end
    end

    // =========================================================================
    // Phase 2, frame and lateness of the hit
    // =========================================================================

    reg        header_good;
    reg        data_good;
    reg        hit_early;
    reg        hit_at_close;
    reg        late_flagged;
    reg [6:0]  hit_frame;
    reg [5:0]  elig_base;

    always @(posedge clock) begin
        if (slot_phase == 2'd2) begin
            // align_ok only changes while aligning, which holds off phase 3
            header_good     <= pattern_ok && crc_ok && link_ok && timing_ok && count_ok
                            && synced_ok && align_ok;
            header_kept     <= pattern_ok && own_crc_ok && link_ok && align_ok;
            data_good       <= energy_zero ? idle_ok : (parity_ok && key_ok);
            hit_early       <= greater({4'd0, cfg_send_window}, {4'd0, hit_d});
            hit_at_close    <= (late_by == 5'd0) && slot_edge_early;
            late_flagged    <= ((late_by[4:2] == 3'd0) && (late_by[1:0] != 2'd3))
                            || ((late_by == 5'd3) && (word_v != 3'd1) && (word_v != 3'd2));
            // g - d ends in the tag, and its top bits drop by one when g - tag wrapped
            hit_frame       <= {word_g[6] ^ (hit_wrap && !word_g[5]), word_g[5] ^ hit_wrap, hit_tag};
            elig_base       <= {1'b0, hit_d} + {2'b00, elig_offset};
        end
    end

    // =========================================================================
    // Phase 3, lock decisions
    // =========================================================================

    wire       on_time   = hit_early || hit_at_close;
    wire       data_ok   = data_good;
    wire       header_ok = header_good;

    // Phase 3 flags are registered in phase 2. A realignment clears them,
    // since it moves the phase.
    reg decide_header;
    reg decide_hit;

    always @(posedge clock) begin
        decide_header <= !aligning && (slot_phase == 2'd2) && word_is_header;
        decide_hit    <= !aligning && (slot_phase == 2'd2) && !word_is_header;
    end

    // A locked link is lost in the first slot without board time, so that
    // every link counts that loss whether or not a header falls in the gap.
    wire       header_slot_now = decide_header;
    wire       hit_slot_now    = decide_hit && (state == LINK_LOCKED) && time_ok;
    assign time_lost      = (decide_header || decide_hit) && (state == LINK_LOCKED) && !time_ok;

    assign word_failed    = hit_slot_now && !data_ok;
    assign header_decided = header_slot_now
                         && ((state == SEARCH_FINAL) || (state == LINK_LOCKED) || (state == LINK_LOST));
    assign header_pass    = header_ok;

    wire       lock_now  = header_slot_now && header_ok
                         && ((state == SEARCH_FINAL) || (state == LINK_LOST));
    wire       loss_now  = (state == LINK_LOCKED)
                         && (word_failed || (header_decided && !header_ok) || time_lost);
    wire       hit_now   = hit_slot_now && data_ok && !energy_zero;
    wire       late_now  = hit_now && !on_time;

    reg        slot_was_locked;
    reg [5:0]  lock_age;
    reg [6:0]  lock_frame;
    reg [5:0]  lock_age_next;
    reg        lock_age_carry;
    integer    age_bit;
    reg [7:0]  late_flags;
    integer    flag;
    reg        hit_pending;

    // next lock age through gates
    always @(*) begin
        lock_age_carry = 1'b1;
        for (age_bit = 0; age_bit < 6; age_bit = age_bit + 1) begin
            lock_age_next[age_bit] = lock_age[age_bit] ^ lock_age_carry;
            lock_age_carry         = lock_age_carry && lock_age[age_bit];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            slot_was_locked <= 1'b0;
            hit_pending     <= 1'b0;
            lock_age        <= 6'd0;
            late_flags      <= 8'd0;
        end else begin
            if (slot_phase == 2'd3) begin
                slot_was_locked <= (state == LINK_LOCKED);
                hit_pending     <= hit_now && on_time;
            end

            if (lock_now) begin
                lock_age   <= 6'd0;
                lock_frame <= reload_g;
            end else if (slot_phase == 2'd3 && state == LINK_LOCKED && lock_age != 6'd63)
                lock_age <= lock_age_next;

            for (flag = 0; flag < 8; flag = flag + 1) begin
                if (lock_now)
                    late_flags[flag] <= 1'b0;
                else if (late_now && late_flagged)
                    late_flags[flag] <= late_flags[flag] || (hit_frame[2:0] == flag[2:0]);
                else if (slot_phase == 2'd0 && slot_was_locked && check_slot)
                    late_flags[flag] <= late_flags[flag] && (word_check_frame[2:0] != flag[2:0]);
            end
        end
    end

    // =========================================================================
    // Records, in phases 0 to 2 of the next slot
    // =========================================================================

    // A frame is valid when its window opened after the lock slot 24 P,
    // that is from frame 20 P + 1 on. Until lock_age saturates, the checked
    // frame lies within 64 frames of frame 20 P, so the sign of the
    // difference modulo 128 decides, taken through gates.
    wire after_lock = (word_check_frame != lock_frame)
                   && !(word_check_frame[6] ^ lock_frame[6]
                        ^ greater({3'd0, lock_frame[5:0]}, {3'd0, word_check_frame[5:0]}));

    reg [3:0]  elig_value;
    reg        status_pending;
    reg [35:0] status_record;
    reg        hit_turn;
    reg        status_turn;

    // The record register has its own phase flags because of its width.
    always @(posedge clock) begin
        hit_turn    <= (slot_phase == 2'd0) && hit_pending;
        status_turn <= (slot_phase == 2'd1);
    end

    always @(posedge clock) begin
        if (reset) begin
            record_write   <= 1'b0;
            status_pending <= 1'b0;
        end else begin
            record_write <= 1'b0;

            if (slot_phase == 2'd0) begin
                elig_value     <= fifths(elig_base);
                status_pending <= slot_was_locked && check_slot;
                status_record  <= {1'b0, word_check_frame,
                                   in_lock && (lock_age == 6'd63 || after_lock),
                                   late_flags[word_check_frame[2:0]], 26'd0};
            end

            if (slot_phase == 2'd3)
                record[27:4] <= hit_fields;

            if (hit_turn) begin
                record_write <= 1'b1;
                record       <= {1'b1, hit_frame, record[27:4], elig_value};
            end

            if (status_turn && status_pending) begin
                record_write <= 1'b1;
                record       <= status_record;
            end
        end
    end

    // =========================================================================
    // Counters
    // =========================================================================

    // The three events never fall in one cycle, so the counts share one
    // distributed RAM, one incrementer and one Gray encoder. Each Gray output
    // follows its count a cycle later and changes in one bit at a time, so it
    // can be sampled by a two-flop synchronizer. Counts are not reset with
    // the link domain, so that a link reset keeps them.
    localparam [1:0] RELOCK_WORD = 2'd0,
                     LATE_WORD   = 2'd1,
                     LOSS_WORD   = 2'd2,
                     ZERO_WORD   = 2'd3;

    reg  [31:0] count_memory [0:3];
    reg  [2:0]  count_zero;
    reg  [1:0]  count_address;
    reg         lock_seen;
    reg         late_seen;
    reg         loss_seen;
    reg         lock_counted;
    reg         late_counted;
    reg         loss_counted;
    reg         clear_seen;

    integer word_index;

    // A clear marks a count as zero rather than writing the RAM. The marked
    // count is read from ZERO_WORD, which is never written.
    initial begin
        for (word_index = 0; word_index < 4; word_index = word_index + 1)
            count_memory[word_index] = 32'd0;
        count_zero        = 3'b111;
        relock_count_gray = 8'd0;
        late_count_gray   = 32'd0;
        loss_count_gray   = 32'd0;
    end

    // Events come only in slot phase 3, so no count changes between the
    // event and its step, except by a clear, which the chosen word follows.
    // A header decides a lock or, when locked, a loss. A hit word decides a
    // late hit or, when broken, a loss. The RAM has one read port, which
    // reads the chosen count in the cycle of its step and the new count in
    // the cycle after, for the Gray copy. Steps are four cycles apart, so
    // the two reads never meet.
    wire [1:0]  count_select  = decide_header ? (in_lock ? LOSS_WORD : RELOCK_WORD)
                              : (data_good && time_ok) ? LATE_WORD : LOSS_WORD;
    wire [1:0]  count_written = lock_seen ? RELOCK_WORD : late_seen ? LATE_WORD : LOSS_WORD;
    wire        count_step    = lock_seen || late_seen || loss_seen;
    wire [31:0] count_value   = count_memory[count_address];
    wire [31:0] count_next    = count_value + 32'd1;
    wire [31:0] count_gray    = count_value ^ (count_value >> 1);

    always @(posedge clock) begin
        lock_seen <= lock_now;
        late_seen <= late_now;
        loss_seen <= loss_now;

        if (count_step)
            count_address <= count_written;
        else
            count_address <= (counter_clear || count_zero[count_select]) ? ZERO_WORD : count_select;

        if (count_step)
            count_memory[count_written] <= count_next;

        if (counter_clear) begin
            count_zero <= 3'b111;
        end else begin
            if (lock_seen)
                count_zero[0] <= 1'b0;
            if (late_seen)
                count_zero[1] <= 1'b0;
            if (loss_seen)
                count_zero[2] <= 1'b0;
        end

        lock_counted <= lock_seen;
        late_counted <= late_seen;
        loss_counted <= loss_seen;
        clear_seen   <= counter_clear;

        // The relock count is eight bits wide, so its Gray top bit is taken
        // from bit 7 alone and the wrap to zero stays a one-bit step.
        if (clear_seen) begin
            relock_count_gray <= 8'd0;
            late_count_gray   <= 32'd0;
            loss_count_gray   <= 32'd0;
        end else begin
            if (lock_counted)
                relock_count_gray <= {count_value[7], count_gray[6:0]};
            if (late_counted)
                late_count_gray <= count_gray;
            if (loss_counted)
                loss_count_gray <= count_gray;
        end
    end

    // =========================================================================
    // Simulation checks
    // =========================================================================

`ifndef SYNTHESIS
    // The shared counter select, the phase 2 header check and the unwatched
    // delay steppers rest on these properties, so a change that breaks one
    // stops the simulation.
    reg checks_armed;
    reg align_ok_before;
    reg align_may_change;

    initial checks_armed = 1'b0;

    always @(posedge clock) begin
        checks_armed     <= checks_armed || reset;
        align_ok_before  <= align_ok;
        align_may_change <= reset || aligning;

        if (checks_armed && !reset) begin
            if ((lock_now || late_now || loss_now) && slot_phase != 2'd3) begin
                $display("FATAL %m: counter event outside slot phase 3 at %0t", $time);
                $finish;
            end
            if ({1'b0, lock_now} + {1'b0, late_now} + {1'b0, loss_now} > 2'd1) begin
                $display("FATAL %m: two counter events in one cycle at %0t", $time);
                $finish;
            end
            if (align_ok !== align_ok_before && !align_may_change) begin
                $display("FATAL %m: align_ok changed outside alignment at %0t", $time);
                $finish;
            end
            if (delay_busy != 2'b00 && header_window != 4'd0
                    && state != SEARCH_WAIT && state != SEARCH_MOVE) begin
                $display("FATAL %m: delay move in a header window at %0t", $time);
                $finish;
            end
        end
    end
`endif

endmodule

`default_nettype wire
