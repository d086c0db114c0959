// ============================================================================
// tb_frame_timeline.v
// Unit testbench for frame_timeline
// ============================================================================

`timescale 1ns / 1ps

module tb_frame_timeline;

    parameter COMMAND_LATENCY    = 18;
    parameter SERIALIZER_LATENCY = 3;

    localparam RELEASE_LATENCY = 3;
    localparam LINK_LATENCY    = 2;
    localparam OUTPUT_LATENCY  = 2 * (RELEASE_LATENCY + LINK_LATENCY) + SERIALIZER_LATENCY;

    // ------------------------------------------------------------------------
    // Stimulus settings
    // ------------------------------------------------------------------------

    reg  [4:0]  bus_send_window;
    reg  [5:0]  bus_pin_offset;
    reg  [7:0]  bus_map_read;
    integer send_window;
    integer pin_offset;
    integer map_read_setting;
    integer first_phase;
    integer first_frame;

    initial begin
        if (!$value$plusargs("send_window=%d", send_window)) send_window = 28;
        if (!$value$plusargs("pin_offset=%d", pin_offset)) pin_offset = 0;
        if (!$value$plusargs("map_read=%d", map_read_setting)) map_read_setting = 75;
        if (!$value$plusargs("phase=%d", first_phase)) first_phase = 0;
        if (!$value$plusargs("frame=%d", first_frame)) first_frame = 1000;
        bus_send_window = send_window;
        bus_pin_offset  = pin_offset;
        bus_map_read    = map_read_setting;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg         sync_valid = 1'b0;
    reg  [23:0] sync_frame = 24'd0;
    reg         sync_phase = 1'b0;
    reg         control_reset = 1'b0;
    reg         readout_high = 1'b0;
    reg         reference_lost = 1'b0;
    reg         counter_clear = 1'b0;

    wire        synced;
    wire [23:0] frame;
    wire [1:0]  frame_phase;
    wire        core_phase;
    wire        config_update;
    wire        discard;
    wire        flushing;
    wire        map_clear;
    wire        map_read_valid;
    wire [23:0] map_read_frame;
    wire        release_valid;
    wire [23:0] release_frame;
    wire        release_flush;
    wire        release_shift;
    wire        clock_start;
    wire        clock_shift;
    wire        busy_out;
    wire [31:0] flush_count;
    wire [31:0] sync_match_count;

    frame_timeline #(
        .COMMAND_LATENCY    (COMMAND_LATENCY),
        .RELEASE_LATENCY    (RELEASE_LATENCY),
        .LINK_LATENCY       (LINK_LATENCY),
        .SERIALIZER_LATENCY (SERIALIZER_LATENCY)
    ) dut (
        .clock             (clock),
        .reset             (reset),
        .sync_valid        (sync_valid),
        .sync_frame        (sync_frame),
        .sync_phase        (sync_phase),
        .cfg_send_window   (bus_send_window),
        .cfg_pin_offset    (bus_pin_offset),
        .cfg_map_read      (bus_map_read),
        .control_reset     (control_reset),
        .readout_high      (readout_high),
        .reference_lost    (reference_lost),
        .counter_clear     (counter_clear),
        .synced            (synced),
        .frame             (frame),
        .frame_phase       (frame_phase),
        .core_phase        (core_phase),
        .config_update     (config_update),
        .discard           (discard),
        .flushing          (flushing),
        .map_clear         (map_clear),
        .map_read_valid    (map_read_valid),
        .map_read_frame    (map_read_frame),
        .release_valid     (release_valid),
        .release_frame     (release_frame),
        .release_flush     (release_flush),
        .release_shift     (release_shift),
        .clock_start       (clock_start),
        .clock_shift       (clock_shift),
        .busy_out          (busy_out),
        .flush_count       (flush_count),
        .sync_match_count  (sync_match_count)
    );

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Reference board time
    // ------------------------------------------------------------------------

    // cycle counts core cycles from time zero. Board time in ref cycles at the
    // start of cycle k is 8 truth_frame + 2 (k - truth_start) - truth_phase.
    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;

    reg     truth_valid = 1'b0;
    reg     config_moved = 1'b0;
    integer truth_start, truth_frame, truth_phase, truth_effect;
    reg     next_valid = 1'b0;
    integer next_start, next_frame, next_phase, next_effect;
    integer clear_from = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (next_valid && cycle + 1 == next_effect) begin
            truth_valid  <= 1'b1;
            truth_start  <= next_start;
            truth_frame  <= next_frame;
            truth_phase  <= next_phase;
            truth_effect <= next_effect;
            next_valid   <= 1'b0;
            config_moved     <= bus_send_window != send_window || bus_pin_offset != pin_offset;
            send_window      <= bus_send_window;
            pin_offset       <= bus_pin_offset;
            map_read_setting <= bus_map_read;
        end
    end

    function integer board_ref;
        input integer k;
        begin
            board_ref = 8 * truth_frame + 2 * (k - truth_start) - truth_phase;
        end
    endfunction

    function integer close_ref;
        input integer n;
        begin
            close_ref = 8 * (n + 1 + send_window) + pin_offset;
        end
    endfunction

    // Frame numbers run modulo 15 x 2^20, and board time with them
    localparam integer FRAMES = 15 * (1 << 20);

    function integer wrap_ref;
        input integer value;
        begin
            wrap_ref = ((value % (8 * FRAMES)) + 8 * FRAMES) % (8 * FRAMES);
        end
    endfunction

    function integer wrap_frame;
        input integer value;
        begin
            wrap_frame = ((value % FRAMES) + FRAMES) % FRAMES;
        end
    endfunction

    function integer frame_distance;
        input integer later;
        input integer earlier;
        integer difference;
        begin
            difference = wrap_frame(later - earlier);
            frame_distance = difference >= FRAMES / 2 ? difference - FRAMES : difference;
        end
    endfunction

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("ERROR cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Command receiver model
    // ------------------------------------------------------------------------

    // The start bit lies in core cycle start_cycle, in its second half when
    // phase is 1. A loading sync changes the reference board time at frame
    // F + 5.
    task sync_at;
        input integer start_cycle;
        input integer payload;
        input integer phase;
        input integer loads;
        begin
            while (cycle < start_cycle + COMMAND_LATENCY) @(negedge clock);
            sync_valid = 1'b1;
            sync_frame = payload;
            sync_phase = phase;
            if (loads) begin
                clear_from  = start_cycle + COMMAND_LATENCY + 2;
                next_valid  = 1'b1;
                next_start  = start_cycle;
                next_frame  = wrap_frame(payload);
                next_phase  = phase;
                next_effect = start_cycle + 20 + phase;
            end
            @(negedge clock);
            sync_valid = 1'b0;
        end
    endtask

    task wait_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) @(negedge clock);
        end
    endtask

    // Start cycle of the first core cycle of frame n under the reference
    function integer frame_cycle;
        input integer n;
        begin
            frame_cycle = truth_start + 4 * (n - truth_frame) + truth_phase;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Strobe checks
    // ------------------------------------------------------------------------

    integer settled_from;
    integer last_read_frame, last_read_cycle;
    integer last_release_frame, last_release_cycle;
    integer offset;
    integer expected_count;
    integer release_count = 0;
    integer read_count = 0;
    integer flush_words = 0;
    integer normal_words = 0;
    reg     reset_held = 1'b0;
    reg     pending_load = 1'b0;
    reg     word_aligned;
    reg     word_clear;
    integer last_pin = -1000;
    integer last_clock = -1;

    always @(posedge clock) begin
        settled_from = truth_effect + 8;
        if (!reset && ^{synced, frame, frame_phase, core_phase, config_update, discard, flushing,
                        map_clear, map_read_valid, map_read_frame, release_valid, release_frame,
                        release_flush, release_shift, clock_start, clock_shift, busy_out, flush_count,
                        sync_match_count} === 1'bx)
            fail("unknown value on an output");
        if (reset) begin
            if (reset_held && release_valid) fail("release strobe during reset");
        end else if (!truth_valid) begin
            if (synced) fail("synchronized before the first effect");
            if (!busy_out) fail("busy low while unsynchronized");
            if (!config_update) fail("config_update low while unsynchronized");
            if (!discard) fail("discard low while unsynchronized");
            if (release_valid) fail("release strobe while unsynchronized");
        end else begin
            checks = checks + 1;
            if (!synced) fail("not synchronized after the effect");

            // frame count
            expected_count = (4 * truth_frame + (cycle - truth_start) - truth_phase) % (4 * FRAMES);
            if ({frame, frame_phase} != expected_count[25:0]) fail("frame count");
            if (map_read_frame >= FRAMES || release_frame >= FRAMES) fail("frame number out of range");
            if (core_phase !== truth_phase[0]) fail("core_phase");

            // flush interval, effect to the opening of frame F + 134
            if (flushing !== (cycle >= truth_effect && cycle < frame_cycle(truth_frame + 134)))
                fail("flushing interval");
            if (config_update !== (!synced || flushing)) fail("config_update");
            if (discard !== (config_update || (cycle >= clear_from && cycle < clear_from + 512)))
                fail("discard outside the flush and the clear");

            // Every word due from the effect cycle on is sent, unless its
            // first bit would fall inside the word in progress.
            word_aligned = wrap_ref(board_ref(cycle) + OUTPUT_LATENCY + (release_shift ? 1 : 0)
                                    - close_ref(0) - 250) % 8 == 0;
            word_clear   = 2 * cycle + OUTPUT_LATENCY + (release_shift ? 1 : 0) >= last_pin + 8;
            if (release_valid && !word_clear) fail("word inside the word in progress");
            if (word_aligned && word_clear && !release_valid && !(config_moved && cycle < settled_from))
                fail("word missing");

            if (cycle >= settled_from && !next_valid) begin
                // map read at the close cycle plus MAP_READ
                if (map_read_valid) begin
                    read_count = read_count + 1;
                    offset = wrap_ref(board_ref(cycle) - 2 * map_read_setting - close_ref(map_read_frame));
                    if (offset != 0 && offset != 1) fail("map read not at close + MAP_READ");
                    if (read_count > 1 && (frame_distance(map_read_frame, last_read_frame) != 1
                                           || cycle != last_read_cycle + 4))
                        fail("map read sequence");
                    last_read_frame = map_read_frame;
                    last_read_cycle = cycle;
                end

                // release at close + 1000 ns to the ref cycle
                if (release_valid) begin
                    release_count = release_count + 1;
                    if (wrap_ref(board_ref(cycle) + OUTPUT_LATENCY + release_shift
                                 - close_ref(release_frame) - 250) != 0)
                        fail("release not at close + 1000 ns");
                    if (release_count > 1 && (frame_distance(release_frame, last_release_frame) != 1
                                              || cycle != last_release_cycle + 4))
                        fail("release sequence");
                    if (release_flush !== (frame_distance(release_frame, truth_frame + 134) < 0))
                        fail("flush word marking");
                    if (release_flush) flush_words = flush_words + 1;
                    else normal_words = normal_words + 1;
                    last_release_frame = release_frame;
                    last_release_cycle = cycle;
                end
            end else begin
                read_count    = 0;
                release_count = 0;
            end
        end
        if (clock_start) last_pin = 2 * cycle + OUTPUT_LATENCY + clock_shift;

        // Frame clock words every frame on one grid while unsynchronized,
        // resets included, and only with a released word while synchronized
        if (last_clock >= 0 && clock_start !== (release_valid || (!synced && (cycle - last_clock) % 4 == 0)))
            fail("frame clock word start");
        if (clock_start) last_clock = cycle;
        reset_held  <= reset;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer start, phase_now, payload, count_before;

    // A sync on a frame boundary of the running count, ten frames ahead
    task matching_sync;
        input integer matches;
        input integer flushes;
        begin
            payload = truth_frame + ((cycle - truth_start) / 4) + 10;
            start   = frame_cycle(payload) - truth_phase;
            sync_at(start, wrap_frame(payload), truth_phase, 0);
            wait_cycles(40);
            if (sync_match_count != matches) fail("matching sync not counted");
            if (flush_count != flushes) fail("matching sync flushed");
        end
    endtask

    initial begin
        #1;
        wait_cycles(10);
        reset = 1'b0;
        wait_cycles(50);

        // First sync, loads and flushes
        sync_at(100, first_frame, first_phase, 1);
        wait_cycles(40);
        if (flush_count != 1) fail("flush count after the first sync");
        while (cycle < frame_cycle(truth_frame + 134) + 4) @(negedge clock);
        if (flushing || busy_out) fail("flush or busy after frame F + 134");
        if (normal_words == 0 && flush_words == 0) fail("no release strobes");
        wait_cycles(800);
        if (normal_words < 100) fail("too few normal words after the flush");

        // Matching sync, counted, nothing changes
        matching_sync(1, 1);
        if (flushing) fail("flushing after a matching sync");

        // Register writes while synchronized wait for the next load
        bus_send_window = send_window - 7;
        bus_pin_offset  = pin_offset ^ 6'd5;
        bus_map_read    = map_read_setting + 9;
        wait_cycles(300);
        if (release_count < 50) fail("strobes stopped after a register write");

        // Shifted sync, same phase, loads and flushes
        start   = cycle + 20;
        payload = wrap_frame(truth_frame + ((start - truth_start) / 4) + 7);
        sync_at(start, payload, truth_phase, 1);
        wait_cycles(30);
        if (flush_count != 2) fail("shifted sync did not flush");
        wait_cycles(700);

        // Same payload again, loads again
        start   = cycle + 3;
        sync_at(start, payload, truth_phase, 1);
        wait_cycles(30);
        if (flush_count != 3) fail("repeated sync did not flush");
        wait_cycles(700);

        // Other divider phase, 64 frames below the wrap, so that the count,
        // the flush end and the first normal frame all cross it
        phase_now = 1 - truth_phase;
        start   = cycle + 11;
        payload = FRAMES - 64;
        sync_at(start, payload, phase_now, 1);
        wait_cycles(700);
        if (flush_count != 4) fail("phase change did not flush");
        if (frame >= 24'd1000) fail("count did not wrap to 0");

        // A sync after the wrap matches the wrapped count
        matching_sync(2, 4);

        // Busy sources
        control_reset = 1'b1;
        wait_cycles(4);
        if (!busy_out) fail("busy low during a control reset");
        control_reset = 1'b0;
        wait_cycles(4);
        if (busy_out) fail("busy stuck after a control reset");
        readout_high = 1'b1;
        wait_cycles(4);
        if (!busy_out) fail("busy low above the high-water mark");
        readout_high = 1'b0;
        wait_cycles(4);
        reference_lost = 1'b1;
        #1;
        if (!busy_out) fail("busy not combinational on reference loss");
        wait_cycles(2);
        reference_lost = 1'b0;
        wait_cycles(2);
        if (busy_out) fail("busy stuck after reference loss");

        // Counter clear
        counter_clear = 1'b1;
        wait_cycles(1);
        counter_clear = 1'b0;
        wait_cycles(1);
        if (flush_count != 0 || sync_match_count != 0) fail("counter clear");

        // Core reset loses the count
        reset = 1'b1;
        truth_valid = 1'b0;
        wait_cycles(5);
        reset = 1'b0;
        wait_cycles(3);
        if (synced || !busy_out) fail("synchronized after a core reset");

        $display("checked %0d cycles, %0d flush and %0d normal release strobes",
                 checks, flush_words, normal_words);
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
