// =============================================================================
// neighbor_receive.v
// Neighbor lane alignment, lock and halo records
// =============================================================================

`default_nettype none

// The check of every 96-bit window that ends in this cycle (four bit
// offsets) is found from running parities: the CRC-2 contribution of a bit
// depends only on its distance to the end of the message modulo 3, so the
// window needs three class parities, its first twelve bits and the term of
// the superframe number.
//
// A full search lasts SEARCH_PERIODS periods of 24 link cycles. The first 96
// step through 32 delay settings, three periods each, and score every bit
// offset by the run of settings at which its clean window passed the check.
// The longest run gives the offset and, at its middle, the delay, which is
// applied during the remaining seven periods.
module neighbor_receive #(
    parameter integer LAG_CYCLES = 22,
    parameter integer RX_FIXED   = 9
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [3:0]  bits,

    output wire        delay_load_n,
    output wire        delay_move,
    output wire        delay_direction,

    // the check needs the superframe number modulo 2^16
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0] time_superframe,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  time_cycle,
    input  wire        time_valid,
    input  wire        time_core_phase,
    input  wire [5:0]  pin_offset,
    input  wire [4:0]  send_window,

    output reg         record_valid,
    output reg  [35:0] record,

    output wire        locked,
    output reg         lost
);

    localparam integer SEARCH_PERIODS = 103;
    localparam [3:0]   LOCK_LAST      = 4'd7;

    // CRC-2 contribution of a message bit 0, 1 or 2 places (mod 3) from the end
    localparam [1:0] TERM_0 = 2'b11;
    localparam [1:0] TERM_1 = 2'b01;
    localparam [1:0] TERM_2 = 2'b10;

    function automatic [1:0] term;
        input integer distance;
        begin
            case (distance % 3)
                0:       term = TERM_0;
                1:       term = TERM_1;
                default: term = TERM_2;
            endcase
        end
    endfunction

    // floor(value / 5) = floor(13 value / 64) for value below 64, the low
    // bits of the product being the fraction
    function automatic [5:0] fifth;
        input [5:0] value;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [9:0] product;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            product = {4'd0, value} + {2'd0, value, 2'b00} + {1'b0, value, 3'b000};
            fifth   = {2'd0, product[9:6]};
        end
    endfunction

    // contribution of the seed and of q[15:0]
    function automatic [1:0] number_term;
        input [15:0] number;
        integer      position;
        begin
            number_term = TERM_2;
            for (position = 0; position < 16; position = position + 1)
                if (number[position])
                    number_term = number_term ^ term(position + 1);
        end
    endfunction

    integer index;

    // =========================================================================
    // Bit history and class parities
    // =========================================================================

    // history[0] is the newest bit. parity[c] covers history[95:0] and
    // counts the bits of absolute position class c, while third is that class
    // for history[0].
    reg [99:0] history;
    reg [1:0]  third;
    reg [2:0]  parity;

    wire [1:0] class_0 = (third == 2'd2) ? 2'd0 : third + 2'd1;
    wire [1:0] class_1 = third;
    wire [1:0] class_2 = (third == 2'd0) ? 2'd2 : third - 2'd1;

    wire toggle_0 = bits[0] ^ bits[3] ^ history[92] ^ history[95];
    wire toggle_1 = bits[1] ^ history[93];
    wire toggle_2 = bits[2] ^ history[94];

    always @(posedge clock) begin
        if (reset) begin
            history <= 100'd0;
            third   <= 2'd0;
            parity  <= 3'd0;
        end else begin
            history   <= {history[95:0], bits};
            third     <= class_0;
            parity[0] <= parity[0] ^ (class_0 == 2'd0 && toggle_0) ^ (class_1 == 2'd0 && toggle_1)
                                   ^ (class_2 == 2'd0 && toggle_2);
            parity[1] <= parity[1] ^ (class_0 == 2'd1 && toggle_0) ^ (class_1 == 2'd1 && toggle_1)
                                   ^ (class_2 == 2'd1 && toggle_2);
            parity[2] <= parity[2] ^ (class_0 == 2'd2 && toggle_0) ^ (class_1 == 2'd2 && toggle_1)
                                   ^ (class_2 == 2'd2 && toggle_2);
        end
    end

    // parity of history[95:0] over positions t with t mod 3 = 0, 1, 2
    wire [1:0] class_t1 = (third == 2'd0) ? 2'd2 : third - 2'd1;
    wire [1:0] class_t2 = (third == 2'd2) ? 2'd0 : third + 2'd1;
    wire [2:0] position_parity = {parity[class_t2], parity[class_t1], parity[third]};

    // =========================================================================
    // Arrival superframe
    // =========================================================================

    // The superframe of an arrival is floor((y - arrival_offset) / 24) for the
    // link cycle y in which its first bit enters the history.
    // arrival_offset = LAG_CYCLES - RX_FIXED + floor(0.6 (PIN_OFFSET - core_phase) + 0.1),
    // one less below because the board time is taken a cycle earlier.
    localparam integer OFFSET_VALUE = LAG_CYCLES - RX_FIXED - 4;
    localparam [6:0]   OFFSET_BASE  = OFFSET_VALUE[6:0];

    // scaled = 3 (PIN_OFFSET - core_phase + 5), product = 205 scaled, and
    // product / 1024 = floor(scaled / 5) for scaled below 256
    wire [7:0] offset_shifted = {2'd0, pin_offset} + 8'd5 - {7'd0, time_core_phase};

    // only the integer part of the scaled product is used
    reg [7:0]  scaled;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [15:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [15:0] partial;
    reg [15:0] rest;
    reg [6:0]  arrival_offset;
    reg [1:0]  offset_superframes;
    reg [4:0]  offset_cycles;

    always @(posedge clock) begin
        scaled         <= {offset_shifted[6:0], 1'b0} + offset_shifted;
        partial        <= {1'b0, scaled, 7'd0} + {2'b0, scaled, 6'd0};
        rest           <= {5'd0, scaled, 3'd0} + {6'd0, scaled, 2'd0} + {8'd0, scaled};
        product        <= partial + rest;
        arrival_offset <= OFFSET_BASE + {1'b0, product[15:10]};
        if (arrival_offset >= 7'd48) begin
            offset_superframes <= 2'd2;
            offset_cycles      <= arrival_offset[4:0] - 5'd16;
        end else if (arrival_offset >= 7'd24) begin
            offset_superframes <= 2'd1;
            offset_cycles      <= arrival_offset[4:0] - 5'd24;
        end else begin
            offset_superframes <= 2'd0;
            offset_cycles      <= arrival_offset[4:0];
        end
    end

    wire [5:0]  cycle_difference = {1'b0, time_cycle} - {1'b0, offset_cycles};
    wire        borrow           = cycle_difference[5];

    // The arrival time runs on by itself and is set from the board time in
    // the first cycle of each board superframe.
    reg  [15:0] board_number;
    reg  [1:0]  board_lag;
    reg  [4:0]  board_cycle;
    reg         board_start;
    reg  [15:0] arrival_number;
    reg  [15:0] arrival_before;
    reg  [4:0]  arrival_cycle;
    reg         arrival_valid;

    always @(posedge clock) begin
        board_number <= time_superframe[15:0];
        board_lag    <= offset_superframes + {1'b0, borrow};
        board_cycle  <= borrow ? cycle_difference[4:0] + 5'd24 : cycle_difference[4:0];
        board_start  <= time_valid && time_cycle == 5'd0;
        if (board_start) begin
            arrival_number <= board_number - {14'd0, board_lag};
            arrival_before <= board_number - {14'd0, board_lag} - 16'd1;
            arrival_cycle  <= board_cycle;
        end else if (arrival_cycle == 5'd23) begin
            arrival_number <= arrival_number + 16'd1;
            arrival_before <= arrival_number;
            arrival_cycle  <= 5'd0;
        end else begin
            arrival_cycle  <= arrival_cycle + 5'd1;
        end
    end

    // Superframe numbers of the windows that end in the next cycle: windows 0
    // to 2 started 24 cycles before, window 3 started 23 cycles before.
    reg [15:0] number_early;
    reg [15:0] number_late;

    always @(posedge clock) begin
        number_early  <= (arrival_cycle >= 5'd22) ? arrival_number : arrival_before;
        number_late   <= (arrival_cycle >= 5'd21) ? arrival_number : arrival_before;
        arrival_valid <= time_valid && !reset;
    end

    wire [1:0] term_early = number_term(number_early);
    wire [1:0] term_late  = number_term(number_late);

    // =========================================================================
    // Window checks
    // =========================================================================

    // Window w ends at history[3 - w] and starts at history[98 - w].
    reg [3:0] pass_now;
    reg [1:0] syndrome;
    reg [2:0] window_parity;
    integer   window;
    integer   head;

    always @(*) begin
        for (window = 0; window < 4; window = window + 1) begin
            window_parity = position_parity;
            for (index = 0; index < 3; index = index + 1)
                if (index <= 2 - window)
                    window_parity[index] = window_parity[index] ^ history[index] ^ history[index + 96];

            syndrome = (window == 3) ? term_late : term_early;
            for (index = 0; index < 3; index = index + 1)
                if (window_parity[index])
                    syndrome = syndrome ^ term(index + window);
            for (head = 0; head < 10; head = head + 1)
                if (history[98 - window - head])
                    syndrome = syndrome ^ term(1 - head + 30);
            if (history[88 - window])
                syndrome = syndrome ^ 2'b11;
            if (history[87 - window])
                syndrome = syndrome ^ 2'b10;

            pass_now[window] = (syndrome == 2'b00);
        end
    end

    // free-running period grid
    reg [4:0] grid;

    always @(posedge clock) begin
        if (reset || grid == 5'd23)
            grid <= 5'd0;
        else
            grid <= grid + 5'd1;
    end

    // results one cycle after the window ends
    reg [3:0] pass;
    reg [4:0] pass_grid;
    reg [6:0] pass_number_early;
    reg [6:0] pass_number_late;

    always @(posedge clock) begin
        pass              <= (arrival_valid && !reset) ? pass_now : 4'd0;
        pass_grid         <= grid;
        pass_number_early <= number_early[6:0];
        pass_number_late  <= number_late[6:0];
    end

    // =========================================================================
    // Delay control
    // =========================================================================

    // One tap moves on each falling edge of delay_move. A way down longer than
    // the target is replaced by a load to tap 0 and a way up, so no move takes
    // more than 62 taps.
    reg        delay_go;
    reg  [6:0] delay_target;
    reg  [6:0] delay_taps;
    reg  [6:0] delay_remaining;
    reg        delay_load;
    reg        delay_pulse;
    reg        delay_down;
    reg        delay_start;
    reg        target_above;
    reg        target_nearer;

    reg  [6:0] way_up;
    reg  [6:0] way_down;

    assign delay_load_n    = !delay_load;
    assign delay_move      = delay_pulse;
    assign delay_direction = delay_down;

    always @(posedge clock) begin
        if (reset) begin
            delay_taps      <= 7'd0;
            delay_remaining <= 7'd0;
            delay_load      <= 1'b1;
            delay_pulse     <= 1'b0;
            delay_down      <= 1'b0;
            delay_start     <= 1'b0;
        end else begin
            delay_load    <= 1'b0;
            delay_start   <= delay_go;
            way_up        <= delay_target - delay_taps;
            way_down      <= delay_taps - delay_target;
            target_above  <= (delay_target >= delay_taps);
            target_nearer <= (way_down <= delay_target);
            if (delay_start) begin
                delay_pulse <= 1'b0;
                if (target_above) begin
                    delay_down      <= 1'b0;
                    delay_remaining <= way_up;
                end else if (target_nearer) begin
                    delay_down      <= 1'b1;
                    delay_remaining <= way_down;
                end else begin
                    delay_load      <= 1'b1;
                    delay_taps      <= 7'd0;
                    delay_down      <= 1'b0;
                    delay_remaining <= delay_target;
                end
            end else if (delay_pulse) begin
                delay_pulse     <= 1'b0;
                delay_remaining <= delay_remaining - 7'd1;
                delay_taps      <= delay_down ? delay_taps - 7'd1 : delay_taps + 7'd1;
            end else if (delay_remaining != 7'd0 && !delay_load) begin
                delay_pulse <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Lock state
    // =========================================================================

    localparam [1:0] SEARCH = 2'd0,
                     COUNT  = 2'd1,
                     LOCKED = 2'd2,
                     WAIT   = 2'd3;

    reg  [1:0]  state;
    reg  [11:0] search_time;
    reg  [4:0]  setting;
    reg  [6:0]  setting_cycle;
    reg  [3:0]  run_count;
    reg  [3:0]  good_run;

    reg  [4:0]  lock_grid;
    reg  [1:0]  lock_window;

    assign locked = (state == LOCKED);

    // result of the locked window, a cycle after the window results
    reg       window_here;
    reg       window_good;
    reg [6:0] window_number;

    always @(posedge clock) begin
        window_here   <= !reset && (pass_grid == lock_grid);
        window_good   <= pass[lock_window];
        window_number <= (lock_window == 2'd3) ? pass_number_late : pass_number_early;
    end

    initial window_here = 1'b0;

    wire search_start = window_here && !window_good && (state == COUNT || state == WAIT);

    // scan bookkeeping
    localparam [11:0] SCAN_END   = 12'd2304;
    localparam integer SEARCH_CYCLES = SEARCH_PERIODS * 24 - 1;
    localparam [11:0]  SEARCH_END    = SEARCH_CYCLES[11:0];

    wire scanning = (state == SEARCH) && (search_time < SCAN_END);
    wire scoring  = scanning && setting_cycle >= 7'd41 && setting_cycle < 7'd65;

    // Points of the search, registered. Each delay step starts a cycle into
    // its setting.
    reg setting_begins;
    reg scan_ends;
    reg search_ends;

    always @(posedge clock) begin
        setting_begins <= scanning && setting_cycle == 7'd0;
        scan_ends      <= (state == SEARCH) && search_time == SCAN_END;
        search_ends    <= (state == SEARCH) && search_time == SEARCH_END - 12'd1;
    end

    initial begin
        setting_begins = 1'b0;
        scan_ends      = 1'b0;
        search_ends    = 1'b0;
    end

    // Run of passing settings per offset, addressed by the grid cycle. The
    // update is written back two cycles after the read, and the same address
    // comes round again only 24 cycles later.
    (* ram_style = "distributed" *)
    reg  [19:0] run_memory [0:31];

    reg         read_valid;
    reg  [19:0] read_runs;
    reg  [3:0]  read_pass;
    reg  [4:0]  read_grid;
    reg  [4:0]  read_setting;

    always @(posedge clock) begin
        read_valid   <= scoring;
        read_runs    <= (setting == 5'd0) ? 20'd0 : run_memory[pass_grid];
        read_pass    <= pass;
        read_grid    <= pass_grid;
        read_setting <= setting;
    end

    reg  [19:0] run_update;
    reg  [4:0]  run_length;

    integer run_window;

    always @(*) begin
        for (run_window = 0; run_window < 4; run_window = run_window + 1) begin
            run_length = read_runs[5 * run_window +: 5];
            if (!read_pass[run_window])
                run_length = 5'd0;
            else if (run_length != 5'd31)
                run_length = run_length + 5'd1;
            run_update[5 * run_window +: 5] = run_length;
        end
    end

    reg         score_valid;
    reg  [19:0] score_runs;
    reg  [4:0]  score_grid;
    reg  [4:0]  score_setting;

    always @(posedge clock) begin
        score_valid   <= read_valid;
        score_runs    <= run_update;
        score_grid    <= read_grid;
        score_setting <= read_setting;
        if (score_valid)
            run_memory[score_grid] <= score_runs;
    end

    // longest of the four runs, the lowest window on a tie, in two steps
    wire [4:0] run_0 = score_runs[4:0];
    wire [4:0] run_1 = score_runs[9:5];
    wire [4:0] run_2 = score_runs[14:10];
    wire [4:0] run_3 = score_runs[19:15];

    reg        pair_valid;
    reg [4:0]  low_pair, high_pair;
    reg        low_pick, high_pick;
    reg [4:0]  pair_grid;
    reg [4:0]  pair_setting;

    always @(posedge clock) begin
        pair_valid   <= score_valid;
        pair_grid    <= score_grid;
        pair_setting <= score_setting;
        low_pick     <= (run_1 > run_0);
        low_pair     <= (run_1 > run_0) ? run_1 : run_0;
        high_pick    <= (run_3 > run_2);
        high_pair    <= (run_3 > run_2) ? run_3 : run_2;
    end

    reg        candidate_valid;
    reg [4:0]  candidate_length;
    reg [1:0]  candidate_window;
    reg [4:0]  candidate_grid;
    reg [4:0]  candidate_setting;

    always @(posedge clock) begin
        candidate_valid   <= pair_valid;
        candidate_grid    <= pair_grid;
        candidate_setting <= pair_setting;
        if (high_pair > low_pair) begin
            candidate_length <= high_pair;
            candidate_window <= {1'b1, high_pick};
        end else begin
            candidate_length <= low_pair;
            candidate_window <= {1'b0, low_pick};
        end
    end

    reg  [4:0]  best_length;
    reg  [4:0]  best_setting;
    reg  [4:0]  best_grid;
    reg  [1:0]  best_window;

    // the position of a new best run follows its length by a cycle
    reg         best_taken;
    reg  [4:0]  taken_setting;
    reg  [4:0]  taken_grid;
    reg  [1:0]  taken_window;

    always @(posedge clock) begin
        best_taken    <= (state == SEARCH) && candidate_valid && candidate_length > best_length;
        taken_setting <= candidate_setting;
        taken_grid    <= candidate_grid;
        taken_window  <= candidate_window;
    end

    wire [4:0] middle_setting = best_setting - ((best_length - 5'd1) >> 1);

    always @(posedge clock) begin
        if (reset) begin
            state         <= SEARCH;
            search_time   <= 12'd0;
            setting       <= 5'd0;
            setting_cycle <= 7'd0;
            run_count     <= 4'd0;
            good_run      <= 4'd0;
            lock_grid     <= 5'd0;
            lock_window   <= 2'd0;
            best_length   <= 5'd0;
            delay_go      <= 1'b0;
            delay_target  <= 7'd0;
            lost          <= 1'b0;
        end else begin
            delay_go <= 1'b0;
            lost     <= 1'b0;

            case (state)
                SEARCH: begin
                    search_time <= search_time + 12'd1;
                    if (setting_cycle == 7'd71) begin
                        setting_cycle <= 7'd0;
                        setting       <= setting + 5'd1;
                    end else begin
                        setting_cycle <= setting_cycle + 7'd1;
                    end

                    if (setting_begins) begin
                        delay_go     <= 1'b1;
                        delay_target <= {setting, 2'b00};
                    end

                    if (candidate_valid && candidate_length > best_length)
                        best_length <= candidate_length;
                    if (best_taken) begin
                        best_setting <= taken_setting;
                        best_grid    <= taken_grid;
                        best_window  <= taken_window;
                    end

                    if (scan_ends && best_length != 5'd0) begin
                        delay_go     <= 1'b1;
                        delay_target <= {middle_setting, 2'b00};
                        lock_grid    <= best_grid;
                        lock_window  <= best_window;
                    end

                    if (search_ends) begin
                        state     <= COUNT;
                        run_count <= 4'd0;
                    end
                end

                COUNT: begin
                    if (window_here) begin
                        if (!window_good) begin
                            state <= SEARCH;
                        end else if (run_count == LOCK_LAST) begin
                            state    <= LOCKED;
                            good_run <= 4'd1;
                        end else begin
                            run_count <= run_count + 4'd1;
                        end
                    end
                end

                LOCKED: begin
                    if (window_here) begin
                        if (window_good) begin
                            if (good_run != 4'd15)
                                good_run <= good_run + 4'd1;
                        end else begin
                            state    <= WAIT;
                            good_run <= 4'd0;
                            lost     <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (window_here) begin
                        if (window_good) begin
                            state     <= COUNT;
                            run_count <= 4'd1;
                        end else begin
                            state <= SEARCH;
                        end
                    end
                end
            endcase

            if (search_start) begin
                search_time   <= 12'd0;
                setting       <= 5'd0;
                setting_cycle <= 7'd0;
                best_length   <= 5'd0;
            end
        end
    end

    // =========================================================================
    // Window data
    // =========================================================================

    // The stream is slipped by the locked window so that its superframe fills
    // the shift register in the cycle after it ends.
    reg [95:0] window_bits;
    reg [3:0]  slipped_nibble;

    wire [3:0] slipped = (lock_window == 2'd0) ? history[6:3] :
                         (lock_window == 2'd1) ? history[5:2] :
                         (lock_window == 2'd2) ? history[4:1] : history[3:0];

    always @(posedge clock) begin
        slipped_nibble <= slipped;
        window_bits    <= {window_bits[91:0], slipped_nibble};
    end

    // =========================================================================
    // Records
    // =========================================================================

    // Five status records, then the non-empty hits. The superframe is latched
    // when its window is taken, its frame numbers are formed in the next two
    // cycles, and the records follow one per cycle. Each record carries its
    // superframe modulo 4 and its slot for the release in the core.
    wire take_window = window_here && window_good
                && (state == LOCKED || (state == COUNT && run_count == LOCK_LAST));

    wire [3:0]  run_after = (state == LOCKED) ? ((good_run == 4'd15) ? 4'd15 : good_run + 4'd1)
                                              : 4'd1;

    reg  [9:0]  received_codes;
    reg  [83:0] received_hits;
    reg  [6:0]  received_number;
    reg  [3:0]  received_run;
    reg  [1:0]  latch_delay;

    // the superframe is latched at every locked window, used only if taken
    always @(posedge clock) begin
        latch_delay <= {latch_delay[0], take_window && !reset};
        if (window_here) begin
            received_codes  <= window_bits[95:86];
            received_hits   <= window_bits[83:0];
            received_number <= window_number;
            received_run    <= run_after;
        end
    end

    initial latch_delay = 2'd0;

    // N0 = 5 q - 12 - W and N_max = 5 q - 4, modulo 128
    reg [6:0] five_number;
    reg [6:0] first_frame;
    reg [6:0] newest_frame;
    reg [6:0] hit_frame_0, hit_frame_1, hit_frame_2;

    function automatic [6:0] hit_frame;
        input [6:0] newest;
        input [4:0] tag;
        reg   [4:0] distance;
        begin
            distance  = newest[4:0] - tag;
            hit_frame = newest - {2'd0, distance};
        end
    endfunction

    always @(posedge clock) begin
        five_number  <= {received_number[4:0], 2'b00} + received_number;
        first_frame  <= five_number - 7'd12 - {2'd0, send_window};
        newest_frame <= five_number - 7'd4;
        hit_frame_0  <= hit_frame(newest_frame, received_hits[66:62]);
        hit_frame_1  <= hit_frame(newest_frame, received_hits[38:34]);
        hit_frame_2  <= hit_frame(newest_frame, received_hits[10:6]);
    end

    // runs needed by frame k of the header: ceil((W + 9 - k) / 5) = floor(13 x / 64),
    // x = W + 13 - k
    reg [5:0] needed_base;
    reg [5:0] needed_span [0:4];
    reg [5:0] needed [0:4];
    integer   report;

    always @(posedge clock) begin
        needed_base <= {1'b0, send_window} + 6'd13;
        for (report = 0; report < 5; report = report + 1) begin
            needed_span[report] <= needed_base - report[5:0];
            needed[report]      <= fifth(needed_span[report]);
        end
    end

    // frames of the header for which the run of good superframes suffices
    reg [4:0] run_enough;
    integer   enough_frame;

    always @(posedge clock) begin
        for (enough_frame = 0; enough_frame < 5; enough_frame = enough_frame + 1)
            run_enough[enough_frame] <= ({2'b00, received_run} >= needed[enough_frame]);
    end

    reg  [3:0]  step;
    reg         emitting;

    wire [2:0]  status_step = step[2:0];
    wire [1:0]  code_in     = received_codes[9 - 2 * status_step -: 2];

    // fields of the step, then the record a cycle later
    reg         field_valid;
    reg         field_status;
    reg  [2:0]  field_slot;
    reg  [6:0]  field_frame;
    reg  [1:0]  field_code;
    reg  [3:0]  field_row;
    reg  [12:0] field_energy;
    reg  [5:0]  field_time;

    always @(posedge clock) begin
        if (reset) begin
            emitting    <= 1'b0;
            step        <= 4'd0;
            field_valid <= 1'b0;
        end else begin
            field_valid <= emitting;
            if (latch_delay[1]) begin
                emitting <= 1'b1;
                step     <= 4'd0;
            end else if (emitting) begin
                step <= step + 4'd1;
                if (step == 4'd7)
                    emitting <= 1'b0;
            end
        end

        field_status <= (step <= 4'd4);
        field_slot   <= status_step;
        field_code   <= run_enough[status_step] ? code_in : 2'd3;
        case (step)
            4'd5: begin
                field_frame  <= hit_frame_0;
                field_row    <= received_hits[83:80];
                field_energy <= received_hits[79:67];
                field_time   <= received_hits[61:56];
            end
            4'd6: begin
                field_frame  <= hit_frame_1;
                field_row    <= received_hits[55:52];
                field_energy <= received_hits[51:39];
                field_time   <= received_hits[33:28];
            end
            4'd7: begin
                field_frame  <= hit_frame_2;
                field_row    <= received_hits[27:24];
                field_energy <= received_hits[23:11];
                field_time   <= received_hits[5:0];
            end
            default: begin
                field_frame  <= first_frame + {4'd0, status_step};
                field_row    <= 4'd0;
                field_energy <= 13'd0;
                field_time   <= 6'd0;
            end
        endcase
    end

    always @(posedge clock) begin
        if (reset) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= field_valid && (field_status || field_energy != 13'd0);
            record       <= field_status
                          ? {received_number[1:0], field_slot, 1'b0, field_frame, field_code, 21'd0}
                          : {received_number[1:0], field_slot, 1'b1, field_frame, field_row, field_energy,
                             field_time};
        end
    end

endmodule

`default_nettype wire
