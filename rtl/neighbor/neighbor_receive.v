// =============================================================================
// neighbor_receive.v
// Neighbor lane training, lock, check and halo records
// =============================================================================

`default_nettype none

// Every superframe is searched for in a window of 36 bit offsets that opens
// in cycle 0 of the arrival grid. The training pattern is looked for at four
// offsets per cycle, in cycles 13 to 22 of the grid, by comparing the last
// 56 bits that end at each bit of the newest nibble. Once an offset is kept,
// nibble j of a superframe is aligned and read in cycle floor(b / 4) + 1 + j,
// so the data of superframe q runs into the window of q + 1.
module neighbor_receive #(
    parameter integer LAG_CYCLES = 22,
    parameter integer RX_FIXED   = 6
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [3:0]  bits,

    output wire        delay_load_n,
    output wire        delay_move,
    output wire        delay_direction,

    // the whitening needs the superframe number modulo 2^16
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0] time_superframe,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  time_cycle,
    input  wire        time_valid,
    input  wire        time_core_phase,
    input  wire [5:0]  pin_offset,
    input  wire [4:0]  send_window,
    input  wire        force_loss,

    output reg         record_valid,
    output reg  [35:0] record,

    output reg         locked,
    output reg         lost
);

    localparam [55:0] TRAINING = 56'h3F_EE7E_E416_9510;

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


    reg         arrival_valid;

    always @(posedge clock)
        arrival_valid <= time_valid && !reset;

    // Superframes numbered below the first one whose board time arrives
    // began without it. Every one of them has ended by the fourth board
    // superframe, so the number compare is needed no longer than that.
    reg  [2:0]  return_age;
    reg  [15:0] return_number;

    always @(posedge clock) begin
        if (!arrival_valid) begin
            return_age <= 3'd0;
        end else if (board_start && return_age != 3'd4) begin
            return_age <= return_age + 3'd1;
            if (return_age == 3'd0)
                return_number <= board_number;
        end
    end

    // =========================================================================
    // Training pattern at four offsets
    // =========================================================================

    reg [54:0] raw;
    reg [3:0]  previous_bits;

    always @(posedge clock) begin
        raw           <= {raw[50:0], bits};
        previous_bits <= bits;
    end

    wire [58:0] raw_now = {raw, bits};
    wire [3:0]  match;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : training
            assign match[position] = (raw_now[58 - position -: 56] == TRAINING);
        end
    endgenerate

    // offset of a match at bit i of this cycle: 4 arrival_cycle + i - 55
    wire        training_superframe = (arrival_number[4:0] == 5'd0);
    reg         found;
    reg  [5:0]  found_offset;
    reg         found_at_kept;
    reg  [5:0]  kept_offset;
    reg  [6:0]  match_offset;
    integer     bit_index;

    always @(*) begin
        match_offset = 7'd0;
        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
            if (match[bit_index])
                match_offset = {arrival_cycle, 2'b00} + bit_index[6:0] - 7'd55;
    end

    // the pattern ends at bit (b + 55) mod 4 of cycle (b + 55) / 4
    wire [6:0] kept_end   = {1'b0, kept_offset} + 7'd55;
    wire       kept_match = match[kept_end[1:0]] && arrival_cycle == kept_end[6:2];

    wire match_in_window = (match != 4'd0) && arrival_cycle >= 5'd13 && arrival_cycle <= 5'd22
                        && !match_offset[6] && match_offset < 7'd36;

    always @(posedge clock) begin
        if (arrival_cycle == 5'd0) begin
            found         <= 1'b0;
            found_at_kept <= 1'b0;
        end else if (training_superframe && arrival_valid) begin
            if (match_in_window && !found) begin
                found        <= 1'b1;
                found_offset <= match_offset[5:0];
            end
            if (kept_match)
                found_at_kept <= 1'b1;
        end
    end

    // =========================================================================
    // Aligned data
    // =========================================================================

    // nibble j of the superframe is read in cycle kept_cycle + j of the grid
    wire [4:0] kept_cycle = {1'b0, kept_offset[5:2]} + 5'd1;
    wire [7:0] two_nibbles = {previous_bits, bits};
    wire [3:0] aligned = two_nibbles[7 - kept_offset[1:0] -: 4];

    reg  [4:0]  data_index;
    reg  [15:0] data_number;

    wire [4:0]  index_now = (arrival_cycle >= kept_cycle) ? arrival_cycle - kept_cycle
                                                          : arrival_cycle + 5'd24 - kept_cycle;

    always @(posedge clock) begin
        data_index  <= index_now;
        data_number <= (arrival_cycle >= kept_cycle) ? arrival_number : arrival_before;
    end

    reg  [3:0] data_nibble;

    always @(posedge clock)
        data_nibble <= aligned;

    wire [3:0] white;

    neighbor_whitening whitening (
        .clock          (clock),
        .number         (data_number + 16'd1),
        .hash_start     (data_index == 5'd8),
        .sequence_start (data_index == 5'd23),
        .sequence_step  (1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .seed_ready     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .nibble         (white)
    );

    wire       data_training = (data_number[4:0] == 5'd0);
    wire [3:0] plain = data_nibble ^ ((data_training && data_index < 5'd14) ? 4'd0 : white);


    reg  [1:0]  check;
    reg  [91:0] capture;
    wire [1:0]  check_2;
    wire [1:0]  check_4;

    neighbor_check crc (
        .state  (check),
        .nibble (plain),
        .half   (check_2),
        .full   (check_4)
    );

    always @(posedge clock) begin
        check   <= (data_index == 5'd23) ? 2'b11 : check_4;
        capture <= {capture[87:0], plain};
    end

    // =========================================================================
    // Superframe decision
    // =========================================================================

    wire [95:2] frame_bits  = {capture, plain[3:2]};
    wire        check_good  = (check_2 == plain[1:0]);
    // A new offset can make the end of one superframe come twice. The end is
    // found a cycle ahead, in arrival cycle kept_cycle - 1, where the data
    // number is arrival_before, against the number that has ended by then.
    reg  [15:0] ended_number;
    reg  [4:0]  ended_newest;
    reg         at_end;
    wire        repeated = reset  ? (arrival_before == 16'hFFFF)
                         : at_end ? (arrival_before == data_number) : (arrival_before == ended_number);

    always @(posedge clock)
        at_end <= arrival_valid && arrival_cycle == {1'b0, kept_offset[5:2]} && !repeated;

    wire        return_below = (data_number - return_number) >= 16'h8000;

    reg         ended;
    reg         ended_early;
    reg         ended_good;
    reg         ended_training;
    reg         ended_found;
    reg         ended_kept;
    reg  [95:2] ended_bits;

    always @(posedge clock) begin
        ended <= at_end && !reset;
        if (reset) begin
            ended_number <= 16'hFFFF;
        end else if (at_end) begin
            ended_early    <= return_age != 3'd4 && return_below;
            ended_good     <= check_good;
            ended_training <= data_training;
            ended_bits     <= frame_bits;
            ended_number   <= data_number;
            ended_newest   <= {data_number[2:0], 2'b00} + data_number[4:0] - 5'd4;
        end
    end

    // The training result of the window is kept until the superframe ends,
    // which is after the next window has opened.
    always @(posedge clock) begin
        if (arrival_cycle == 5'd23 && arrival_valid) begin
            ended_found <= found || (training_superframe && match_in_window);
            ended_kept  <= found_at_kept;
        end
    end

    reg  [5:0] window_offset;

    always @(posedge clock)
        if (arrival_cycle == 5'd23)
            window_offset <= (found || !match_in_window) ? found_offset : match_offset[5:0];

    // superframe rules
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic slot_empty;
        input [27:0] slot;
        begin
            slot_empty = (slot[23:11] == 13'd0);
        end
    endfunction

    function automatic slot_broken;
        input [27:0] slot;
        input [4:0]  newest;
        input [5:0]  limit;
        reg   [4:0]  distance;
        begin
            distance    = newest - slot[10:6];
            slot_broken = slot_empty(slot) ? (slot != 28'd0) : (limit[5] || {1'b0, distance} > limit);
        end
    endfunction

    // a hit is broken when its frame lies more than send_window - 2 frames back
    reg [5:0] window_limit;

    always @(posedge clock)
        window_limit <= {1'b0, send_window} - 6'd2;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [27:0] slot_0 = ended_bits[95:68];
    wire [27:0] slot_1 = ended_bits[67:40];
    wire [27:0] slot_2 = ended_bits[39:12];

    // rules of each slot a cycle after the end of the superframe, decision a
    // cycle later
    reg         ruled;
    reg  [2:0]  empty_slots;
    reg  [2:0]  broken_slots;
    reg         decided;
    reg         training_pass;
    reg         superframe_pass;

    always @(posedge clock) begin
        ruled        <= ended && !reset;
        empty_slots  <= {slot_empty(slot_0), slot_empty(slot_1), slot_empty(slot_2)};
        broken_slots <= {slot_broken(slot_0, ended_newest, window_limit),
                         slot_broken(slot_1, ended_newest, window_limit),
                         slot_broken(slot_2, ended_newest, window_limit)};
    end

    wire rules_broken = ended_training
        ? broken_slots[0]
        : (broken_slots != 3'd0 || (empty_slots[2] && !empty_slots[1]) || (empty_slots[1] && !empty_slots[0]));

    always @(posedge clock) begin
        decided         <= ruled && !reset;
        training_pass   <= ended_kept && ended_good && !rules_broken;
        superframe_pass <= ended_good && !rules_broken && (!ended_training || ended_kept);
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

    localparam [1:0] IDLE   = 2'd0,
                     SEARCH = 2'd1,
                     WAIT   = 2'd2,
                     LOCKED = 2'd3;

    reg  [1:0] state;
    reg        setting_done;
    reg  [4:0] time_age;
    reg  [3:0] setting;
    reg  [3:0] run_start;
    reg  [4:0] run_length;
    reg  [5:0] run_offset;
    reg  [3:0] best_start;
    reg  [4:0] best_length;
    reg  [5:0] best_offset;

    // registered, since it crosses into the core and control domains
    always @(posedge clock)
        locked <= (state == LOCKED);

    // lower middle of the best run
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] best_last   = best_length - 5'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] best_middle = best_start + best_last[4:1];

    // A search starts a cycle after a training window opens 200 ns or more
    // after board time arrives.
    reg window_opens;

    always @(posedge clock)
        window_opens <= arrival_valid && arrival_cycle == 5'd0 && training_superframe;

    // time_ready is time_age == 31 taken a cycle ahead, off the search path
    reg time_ready;

    always @(posedge clock) begin
        if (reset || !arrival_valid)
            time_age <= 5'd0;
        else if (time_age != 5'd31)
            time_age <= time_age + 5'd1;
        time_ready <= !reset && arrival_valid && time_age >= 5'd30;
    end

`ifdef SIMULATION
    always @(posedge clock) begin
        if (!reset && time_ready !== (time_age == 5'd31))
            $display("ERROR %m: time_ready differs from time_age at %0t", $time);
    end
`endif

    // The run compares are taken a cycle ahead. Their inputs change only at
    // a decision, at least 24 cycles apart, or in cycle 23 of the arrival
    // grid, and decisions fall in cycles 3 to 22, which the simulation checks.
    wire run_continues_now = ended_found && run_length != 5'd0 && window_offset == run_offset;
    wire run_longer_now    = (run_length >= best_length);
    reg  run_continues;
    reg  run_longer;

    always @(posedge clock) begin
        run_continues <= run_continues_now;
        run_longer    <= run_longer_now;
    end

`ifdef SIMULATION
    always @(posedge clock) begin
        if (!reset && decided && state == SEARCH
                && (run_continues != run_continues_now || run_longer != run_longer_now))
            $display("ERROR %m: run compare changed in the cycle before a decision at %0t", $time);
    end
`endif

    always @(posedge clock) begin
        delay_go <= 1'b0;
        lost     <= 1'b0;
        if (reset) begin
            state        <= IDLE;
            kept_offset  <= 6'd0;
            delay_target <= 7'd0;
        end else if (!arrival_valid || force_loss) begin
            if (state == LOCKED)
                lost <= !force_loss;
            if (state == LOCKED || state == WAIT)
                state <= WAIT;
            if (!arrival_valid && state == SEARCH) begin
                state        <= IDLE;
                delay_go     <= 1'b1;
                delay_target <= 7'd0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (window_opens && time_ready) begin
                        state        <= SEARCH;
                        setting      <= 4'd0;
                        run_length   <= 5'd0;
                        best_length  <= 5'd0;
                    end
                end

                SEARCH: begin
                    if (decided && ended_training) begin
                        if (run_continues) begin
                            run_length <= run_length + 5'd1;
                            if (run_longer) begin
                                best_length <= run_length + 5'd1;
                                best_start  <= run_start;
                                best_offset <= run_offset;
                            end
                        end else if (ended_found) begin
                            run_length <= 5'd1;
                            run_start  <= setting;
                            run_offset <= window_offset;
                            if (best_length == 5'd0) begin
                                best_length <= 5'd1;
                                best_start  <= setting;
                                best_offset <= window_offset;
                            end
                        end else begin
                            run_length <= 5'd0;
                        end

                        setting  <= setting + 4'd1;
                        delay_go <= 1'b1;
                        if (setting == 4'd15) begin
                            if (best_length != 5'd0 || ended_found) begin
                                state <= WAIT;
                            end else begin
                                delay_target <= 7'd0;
                            end
                        end else begin
                            delay_target <= {setting + 4'd1, 3'b000};
                        end
                    end
                end

                WAIT: begin
                    if (decided && ended_training && !ended_early) begin
                        if (training_pass) begin
                            state <= LOCKED;
                        end else begin
                            state       <= SEARCH;
                            setting     <= 4'd0;
                            run_length  <= 5'd0;
                            best_length <= 5'd0;
                            delay_go     <= 1'b1;
                            delay_target <= 7'd0;
                        end
                    end
                end

                default: begin
                    if (decided) begin
                        if (!superframe_pass) begin
                            state <= WAIT;
                            lost  <= 1'b1;
                        end
                    end
                end
            endcase
        end

        // the chosen setting and offset, after the last search step
        if (!reset && setting_done) begin
            delay_go     <= 1'b1;
            delay_target <= {best_middle, 3'b000};
            kept_offset  <= best_offset;
        end
    end

    always @(posedge clock)
        setting_done <= !reset && arrival_valid && !force_loss && state == SEARCH && decided
                     && ended_training && setting == 4'd15 && (best_length != 5'd0 || ended_found);

    // =========================================================================
    // Records
    // =========================================================================

    // taken at the end of the superframe, in the cycle before the records
    wire state_takes = (state == LOCKED && superframe_pass)
                    || (state == WAIT && ended_training && !ended_early && training_pass);

    // slot s of superframe q: 0 to 2 hits, 3 to 7 early status of q, 8 to 12
    // final status of q - 1. The fields are shifted out, one slot a cycle.
    reg  [6:0]  taken_history;
    reg  [9:0]  codes_now;
    reg  [83:0] hits_out;
    reg  [19:0] codes_out;
    reg  [6:0]  newest;
    reg  [6:0]  status_frame;
    reg  [1:0]  quarter_now;
    reg         emitting;
    reg  [3:0]  slot;

    // frames: N_max = 5 q - 4, N0 = 5 q - W - 2, modulo 128
    wire [6:0]  five_q     = {ended_number[4:0], 2'b00} + ended_number[6:0];
    wire        final_bad  = !state_takes || (taken_history != 7'h7F) || ended_bits[11:10] == 2'd3;
    wire [9:0]  codes_next = state_takes ? ended_bits[11:2] : 10'h3FF;

    always @(posedge clock) begin
        if (reset) begin
            emitting      <= 1'b0;
            taken_history <= 7'd0;
        end else if (decided) begin
            emitting      <= arrival_valid;
            slot          <= 4'd0;
            taken_history <= {taken_history[5:0], state_takes};
            codes_now     <= codes_next;
            codes_out     <= {codes_next, final_bad ? 10'h3FF : codes_now};
            hits_out      <= state_takes ? (ended_training ? {56'd0, ended_bits[39:12]} : ended_bits[95:12])
                                         : 84'd0;
            newest        <= five_q - 7'd4;
            status_frame  <= five_q - {2'd0, send_window} - 7'd2;
            quarter_now   <= ended_number[1:0];
        end else if (emitting) begin
            slot <= slot + 4'd1;
            if (slot < 4'd2)
                hits_out <= {hits_out[55:0], 28'd0};
            if (slot >= 4'd3)
                codes_out <= {codes_out[17:0], 2'b00};
            if (slot >= 4'd3)
                status_frame <= (slot == 4'd7) ? status_frame - 7'd9 : status_frame + 7'd1;
            if (slot == 4'd12)
                emitting <= 1'b0;
        end
    end

    wire [27:0] hit_slot  = hits_out[83:56];
    wire [4:0]  distance  = newest[4:0] - hit_slot[10:6];
    wire [6:0]  hit_frame = newest - {2'd0, distance};

    always @(posedge clock) begin
        record_valid <= 1'b0;
        if (emitting && !reset) begin
            record_valid <= (slot >= 4'd3) || !slot_empty(hit_slot);
            if (slot < 4'd3)
                record <= {quarter_now, slot, hit_frame, hit_slot[27:24], hit_slot[23:11], hit_slot[5:0]};
            else
                record <= {quarter_now, slot, status_frame, codes_out[19:18], 21'd0};
        end
    end

endmodule

`default_nettype wire
