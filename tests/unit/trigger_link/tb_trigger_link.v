// ============================================================================
// tb_trigger_link.v
// Unit testbench for trigger_link at the pins
// ============================================================================

`timescale 1ns / 1ps

module tb_trigger_link;

    // Core cycles from word_valid to the serializer inputs, and ns from the
    // start of that cycle to the first bit at the pin
    localparam LINK_LATENCY      = 2;
    localparam SERIALIZER_NS     = 12;

    integer shift_setting;
    integer seed;
    integer step;
    integer link_shift;
    reg     load_run;

    initial begin
        if (!$value$plusargs("shift=%d", shift_setting)) shift_setting = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        link_shift = shift_setting;
        load_run   = $test$plusargs("loads");
    end

    // ------------------------------------------------------------------------
    // Clocks and device under test
    // ------------------------------------------------------------------------

    reg         edge_clock = 1'b0;
    reg         gear_reset = 1'b1;
    reg         reset = 1'b1;
    reg         word_valid = 1'b0;
    reg  [63:0] word = 64'd0;
    reg  [1:0]  state = 2'd1;
    reg         shift_input = 1'b0;
    reg         scramble = 1'b0;
    reg         gap_check = 1'b0;
    reg         reset_with_word = 1'b0;
    reg  [1:0]  clock_step = 2'd0;
    wire        clock_start;
    wire        clock;
    wire [19:0] lane_bits;
    wire [3:0]  trig_data;
    wire        trig_clk;

    always #2 edge_clock = !edge_clock;

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI    (edge_clock),
        .RST     (gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (clock)
    );

    trigger_link #(.SERIALIZERS(1)) dut (
        .clock      (clock),
        .reset      (reset),
        .edge_clock (edge_clock),
        .gear_reset (gear_reset),
        .word_valid  (word_valid),
        .word        (word),
        .state       (state),
        .clock_start (clock_start),
        .shift       (shift_input),
        .lane_bits   (lane_bits),
        .trig_data   (trig_data),
        .trig_clk    (trig_clk)
    );

    // Frame clock strobes as the timeline gives them, with each word and,
    // while unsynchronized, every frame on the grid of the last one. The
    // cluster queue offers no word during a core reset but may finish one in
    // the cycle that the reset starts.
    assign clock_start = word_valid || (state[0] && clock_step == 2'd0);

    always @(posedge clock) clock_step <= clock_start ? 2'd1 : clock_step + 2'd1;

    // ------------------------------------------------------------------------
    // Expected streams
    // ------------------------------------------------------------------------

    // A word handed over in the cycle starting at t leaves its first bit at
    // t + 8 LINK_LATENCY + SERIALIZER_NS, 4 ns later with the shift. Times are
    // taken from the edge clock, which leads the divided clock slightly.
    real        cycle_start;
    real        last_edge;
    real        first_bit  [0:15];
    reg  [63:0] sent_word  [0:15];
    reg         sent_data  [0:15];
    integer     words_in = 0;
    integer     words_done = 0;
    integer     errors = 0;
    integer     data_checked = 0;
    integer     zero_checked = 0;
    real        zero_from = 1.0e9;
    real        zero_until = 0.0;
    real        lost_at = 1.0e9;
    real        quiet_from = 1.0e9;
    real        idle_from = 1.0e9;
    real        idle_until = 0.0;
    integer     idle_checked = 0;
    integer     cycle = 0;
    integer     last_word_cycle = 0;

    always @(posedge edge_clock) last_edge = $realtime;
    always @(posedge clock) cycle_start = last_edge;
    always @(posedge clock) cycle = cycle + 1;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20) $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    // Mid-bit samples
    real    now, offset;
    integer bit_index, lane;
    reg     expect_bit;
    reg  [8*64-1:0] note;

    always @(posedge edge_clock or negedge edge_clock) begin
        #1;
        now = $realtime;
        if (!gear_reset && now > 200.0 && ^{trig_data, trig_clk} === 1'bx) fail("unknown value at the pins");
        if (now >= zero_from && now < zero_until) begin
            zero_checked = zero_checked + 1;
            if (trig_data != 4'd0 || trig_clk != 1'b0) fail("pins not zero while the clock is lost");
        end else if (now >= quiet_from && now < zero_from) begin
            zero_checked = zero_checked + 1;
            if (trig_data != 4'd0) fail("data not zero while unsynchronized");
        end
        while (words_done < words_in && now > first_bit[words_done % 16] + 32.0) begin
            words_done = words_done + 1;
        end
        if (words_done < words_in && now > first_bit[words_done % 16]
            && !(now >= lost_at && now < zero_until)) begin
            offset    = now - first_bit[words_done % 16];
            bit_index = $rtoi(offset / 2.0);
            if (sent_data[words_done % 16]) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    expect_bit = sent_word[words_done % 16][16 * lane + 15 - bit_index];
                    if (trig_data[lane] !== expect_bit) fail("data bit");
                end
                data_checked = data_checked + 1;
            end
            if (trig_clk !== (bit_index < 8)) fail("frame clock bit");
        end else if (now >= idle_from && now < idle_until) begin
            idle_checked = idle_checked + 1;
            if (trig_data !== 4'd0) begin
                $sformat(note, "data %b not zero between words", trig_data);
                fail(note);
            end
            if (trig_clk !== 1'b0) fail("frame clock not low between words");
        end
    end

    // Frame clock without words, one rising edge every 32 ns
    real    free_from = 1.0e9;
    real    free_until = 0.0;
    real    last_rise = -1.0;
    integer free_edges = 0;

    integer recent;
    reg     at_word;
    real    rise_at = -1.0;

    // Every clock word is high for eight bits, unless a clock loss cuts it
    always @(negedge trig_clk) begin
        if (rise_at > 0.0 && !($realtime >= lost_at && $realtime < lost_at + 20.0)
            && ($realtime - rise_at < 15.5 || $realtime - rise_at > 16.5))
            fail("frame clock high time");
    end

    always @(posedge trig_clk) begin
        if ($realtime > free_from && $realtime < free_until) begin
            if (last_rise > free_from && $realtime - last_rise != 32.0) fail("frame clock period without words");
            free_edges = free_edges + 1;
        end
        last_rise = $realtime;

        rise_at = $realtime;

        // Between words spaced out while synchronized the clock stays low
        at_word = 1'b0;
        for (recent = 0; recent < 16; recent = recent + 1)
            if (recent < words_in && $realtime - first_bit[recent] < 1.0 && first_bit[recent] - $realtime < 1.0)
                at_word = 1'b1;
        if (gap_check && !at_word) fail("frame clock word between words");
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg     tail_marked = 1'b0;
    integer loads_done = 0;
    integer tight_loads = 0;

    // Words on the grid of the frame clock, as the timeline releases them:
    // the first one comes a whole number of clock words after the last
    task send_words;
        input integer frames;
        input integer sent;
        begin
            while (clock_step != 2'd3) @(negedge clock);
            send_spaced(frames, sent, 0);
        end
    endtask

    task send_spaced;
        input integer frames;
        input integer sent;
        input integer gap;
        integer f, k, pair;
        begin
            for (f = 0; f < frames; f = f + 1) begin
                @(negedge clock);
                word_valid  = 1'b1;
                shift_input = link_shift[0];
                if (reset_with_word) reset = 1'b1;
                word = {$random(seed), $random(seed)};
                if (tail_marked) begin
                    for (pair = 0; pair < 4; pair = pair + 1)
                        word[16 * pair +: 2] = (words_in + pair) % 3 + 1;
                end
                first_bit[words_in % 16] = cycle_start + 8.0 * LINK_LATENCY + SERIALIZER_NS
                                           + 4.0 * link_shift;
                last_word_cycle = cycle;
                sent_word[words_in % 16] = word;
                sent_data[words_in % 16] = sent;
                words_in = words_in + 1;
                @(negedge clock);
                word_valid = 1'b0;
                if (reset_with_word) state = 2'd1;
                // only the shift handed over with a word may count
                if (scramble) shift_input = !link_shift[0];
                for (k = 0; k < 2 + gap; k = k + 1) @(negedge clock);
            end
        end
    endtask

    // First word of the new count at a load, due offset cycles after the
    // last word of the old count. A word whose first bit would fall inside
    // that one is not sent, so the count goes on with the next frame.
    task send_load;
        input integer offset;
        input integer shift_new;
        input integer frames;
        integer due;
        begin
            due = offset;
            while (8 * due + 4 * shift_new < 32 + 4 * link_shift) due = due + 4;
            if (due == 4 && shift_new != link_shift) tight_loads = tight_loads + 1;
            while (cycle < last_word_cycle + due - 1) @(negedge clock);
            if (cycle != last_word_cycle + due - 1) fail("load later than its offset");
            link_shift  = shift_new;
            loads_done  = loads_done + 1;
            send_spaced(frames, 1, 0);
        end
    endtask

    // Every load turns the shift on or off. The last two bits of every pair
    // are never both 0, so that a word sent again in the gap before the
    // new count cannot pass as the zeros expected there.
    task shift_loads;
        integer offset;
        begin
            repeat (12) @(negedge clock);
            idle_from   = $realtime;
            idle_until  = 1.0e9;
            tail_marked = 1'b1;
            gap_check   = 1'b1;
            link_shift  = 0;
            send_words(8, 1);

            for (offset = 1; offset <= 7; offset = offset + 1) begin
                send_load(offset, 1, 3);
                send_load(offset, 0, 3);
            end

            repeat (12) @(negedge clock);
            idle_until  = $realtime;
            tail_marked = 1'b0;
            gap_check   = 1'b0;

            $display("shift loads: %0d loads, %0d tight, %0d data samples, %0d samples between words",
                     loads_done, tight_loads, data_checked, idle_checked);
            if (loads_done != 14 || tight_loads != 1 || idle_checked < 150)
                fail("too few loads or samples checked");
        end
    endtask

    task conclude;
        begin
            if (errors == 0) $display("PASS");
            else $display("FAIL %0d errors", errors);
            $finish;
        end
    endtask

    initial begin
        #100;
        gear_reset = 1'b0;
        repeat (6) @(negedge clock);
        reset = 1'b0;
        state = 2'd0;
        repeat (5) @(negedge clock);

        // Loads that turn the two-bit shift on and off
        if (load_run) begin
            shift_loads;
            conclude;
        end

        // Running
        shift_input = shift_setting[0];
        send_words(40, 1);

        // Shift input changing between words
        scramble = 1'b1;
        send_words(10, 1);
        scramble = 1'b0;

        // Words spaced by one to three extra cycles, as at a load
        gap_check = 1'b1;
        send_spaced(1, 1, 1);
        send_spaced(1, 1, 2);
        send_spaced(1, 1, 3);
        send_spaced(1, 1, 2);
        send_spaced(3, 1, 0);
        repeat (8) @(negedge clock);
        gap_check = 1'b0;

        // Unsynchronized, data held at zero, frame clock kept
        @(negedge clock);
        state = 2'd1;
        quiet_from = $realtime + 40.0;
        send_words(20, 0);
        @(negedge clock);
        state = 2'd0;
        zero_from = 1.0e9;
        quiet_from = 1.0e9;
        repeat (8) @(negedge clock);
        send_words(10, 1);

        // Unsynchronized with no words, frame clock free-running
        @(negedge clock);
        state = 2'd1;
        quiet_from = $realtime + 40.0;
        free_from  = $realtime + 80.0;
        free_until = 1.0e9;
        repeat (64) @(negedge clock);
        free_until = $realtime;
        quiet_from = 1.0e9;
        state = 2'd0;
        repeat (4) @(negedge clock);
        send_words(10, 1);
        if (free_edges < 10) fail("too few frame clock edges without words");

        // Core reset while unsynchronized, frame clock running on at its phase
        @(negedge clock);
        state = 2'd1;
        quiet_from = $realtime + 40.0;
        repeat (8) @(negedge clock);
        free_edges = 0;
        free_from  = $realtime;
        free_until = 1.0e9;
        reset = 1'b1;
        repeat (64) @(negedge clock);
        reset = 1'b0;
        repeat (16) @(negedge clock);
        free_until = $realtime;
        quiet_from = 1.0e9;
        state = 2'd0;
        repeat (4) @(negedge clock);
        send_words(10, 1);
        if (free_edges < 18) fail("frame clock stopped in the core reset");

        // Core reset with words on their way to the pins: the word taken in
        // the reset's first cycle was handed over before it and is sent
        // whole, and the state turns unsynchronized one cycle later, as the
        // top level gives it
        send_words(2, 1);
        reset_with_word = 1'b1;
        send_spaced(1, 1, 0);
        reset_with_word = 1'b0;
        quiet_from = first_bit[(words_in - 1) % 16] + 33.0;
        repeat (24) @(negedge clock);
        reset = 1'b0;
        repeat (8) @(negedge clock);
        quiet_from = 1.0e9;
        state = 2'd0;
        repeat (4) @(negedge clock);
        send_words(10, 1);

        // Clock lost, with the core in reset as well, ending at each step of
        // the frame clock word
        for (step = 0; step < 4; step = step + 1) begin
            @(negedge clock);
            state = 2'd3;
            lost_at    = $realtime;
            zero_from  = $realtime + 20.0;
            zero_until = 1.0e9;
            repeat (3) @(negedge clock);
            reset = 1'b1;
            repeat (80 + step) @(negedge clock);
            zero_until = $realtime;
            state = 2'd1;
            reset = 1'b0;
            repeat (12) @(negedge clock);
            state = 2'd0;
            repeat (4) @(negedge clock);
            send_words(10, 1);
            repeat (12) @(negedge clock);
        end

        $display("checked %0d data samples and %0d zero samples over %0d words",
                 data_checked, zero_checked, words_in);
        if (data_checked < 58 * 16 || zero_checked < 100) fail("too few samples checked");
        conclude;
    end

    initial begin
        #200000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
