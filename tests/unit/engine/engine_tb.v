// ============================================================================
// engine_tb.v
// Seed player, window server and recorder for engine
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module engine_tb;

    parameter RECIP_FILE   = "rtl/engine/recip_table.hex";
    parameter ANSWER_DELAY = 3;

    reg          clock = 1'b0;
    reg          reset = 1'b1;
    reg          running = 1'b0;
    reg  [8:0]   cfg_late_threshold;
    reg  [135:0] cfg_energy_cut;
    reg  [31:0]  cfg_narrow_count;
    reg  [55:0]  cfg_narrow_fraction;

    reg  [1:0]   seed_valid = 2'b00;
    reg  [121:0] seed_descriptor = 122'd0;
    reg  [23:0]  capture_frame = 24'd0;
    reg  [1:0]   capture_band = 2'd0;
    reg  [615:0] offered_windows = 616'd0;

    wire         window_request;
    wire [24:0]  window_seed;
    reg  [307:0] window_slots = 308'd0;

    wire         cluster_valid;
    wire [84:0]  cluster;
    wire         drop_valid;
    wire [23:0]  drop_frame;

    engine #(.GROUP(3), .WINDOW_LATENCY(ANSWER_DELAY), .RECIP_FILE(RECIP_FILE)) unit (
        .clock                 (clock),
        .reset                 (reset),
        .cfg_late_threshold    (cfg_late_threshold),
        .cfg_energy_cut        (cfg_energy_cut),
        .cfg_narrow_count      (cfg_narrow_count),
        .cfg_narrow_fraction   (cfg_narrow_fraction),
        .seed_valid            (seed_valid),
        .seed_descriptor       (seed_descriptor),
        .capture_frame         (capture_frame),
        .capture_band          (capture_band),
        .window_request        (window_request),
        .window_seed           (window_seed),
        .window_slots          (window_slots),
        .cluster_valid         (cluster_valid),
        .cluster               (cluster),
        .drop_valid            (drop_valid),
        .drop_frame            (drop_frame)
    );

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg  [766:0]  stimulus [0:262143];
    integer       cycles;
    integer       cycle;
    integer       out;
    reg           idle_unknown;
    reg  [1023:0] stimulus_file;
    reg  [1023:0] result_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
        if (!$value$plusargs("result=%s", result_file)) $fatal(1, "no +result");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
        if (!$value$plusargs("late=%h", cfg_late_threshold)) $fatal(1, "no +late");
        if (!$value$plusargs("cut=%h", cfg_energy_cut)) $fatal(1, "no +cut");
        if (!$value$plusargs("count=%h", cfg_narrow_count)) $fatal(1, "no +count");
        if (!$value$plusargs("fraction=%h", cfg_narrow_fraction)) $fatal(1, "no +fraction");
        idle_unknown = $test$plusargs("idle_unknown");
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        out = $fopen(result_file, "w");

        repeat (4) @(posedge clock);
        reset   <= 1'b0;
        running <= 1'b1;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clock);
            {reset, seed_valid, capture_frame, capture_band, seed_descriptor, offered_windows} <= stimulus[cycle];
        end
        @(posedge clock);
        $fdisplay(out, "END");
        $fclose(out);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Window server
    // ------------------------------------------------------------------------

    // Every seed given to the engine gets a serial number, and the frame bits
    // and position of a request find the newest seed given with them. The
    // checks on the request are made from the log. The answer itself, row
    // map and twelve entries in bank order, comes with the stimulus.
    reg  [307:0] held_window [0:2047];
    integer      held_serial [0:2047];
    reg          fetched [0:262143];
    integer      serial;
    integer      entry;
    integer      found;
    integer      port;
    integer      stage;
    reg  [10:0]  arrival_key;
    reg  [308:0] answer [1:ANSWER_DELAY-1];

    initial begin
        serial = 0;
        for (entry = 0; entry < 2048; entry = entry + 1) begin
            held_serial[entry] = -1;
        end
        for (stage = 1; stage < ANSWER_DELAY; stage = stage + 1) begin
            answer[stage] = 309'd0;
        end
    end

    // Requests made while reset is asserted are not answered, because the
    // core shares the engine's reset.
    always @(posedge clock) begin
        answer[1] <= 309'd0;
        if (running && !reset && window_request === 1'b1 && ^window_seed !== 1'bx) begin
            found = held_serial[window_seed[24:14]];
            if (found < 0) begin
                $fdisplay(out, "R %h %h %h -1 0", capture_frame, capture_band, window_seed);
            end else begin
                $fdisplay(out, "R %h %h %h %0d %0d", capture_frame, capture_band, window_seed,
                          found, fetched[found]);
                if (!fetched[found]) begin
                    answer[1] <= {1'b1, held_window[window_seed[24:14]]};
                end
                fetched[found] = 1'b1;
            end
        end

        for (port = 0; port < 2; port = port + 1) begin
            if (seed_valid[port]) begin
                arrival_key              = {seed_descriptor[61*port + 37 +: 3], seed_descriptor[61*port + 29 +: 8]};
                held_serial[arrival_key] = serial;
                held_window[arrival_key] = offered_windows[308*port +: 308];
                fetched[serial]          = 1'b0;
                serial                   = serial + 1;
            end
        end

        for (stage = 2; stage < ANSWER_DELAY; stage = stage + 1) begin
            answer[stage] <= answer[stage - 1];
        end
        if (answer[ANSWER_DELAY-1][308]) begin
            window_slots <= answer[ANSWER_DELAY-1][307:0];
        end else begin
            window_slots <= idle_unknown ? {308{1'bx}} : 308'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Recorder
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (running) begin
            if (cluster_valid === 1'bx || drop_valid === 1'bx || window_request === 1'bx
                    || (window_request === 1'b1 && ^window_seed === 1'bx)) begin
                $fdisplay(out, "X %h %h %b %b %b %h", capture_frame, capture_band, cluster_valid, drop_valid,
                          window_request, window_seed);
            end
            if (cluster_valid) begin
                $fdisplay(out, "K %h %h %h", capture_frame, capture_band, cluster);
            end
            if (drop_valid) begin
                $fdisplay(out, "D %h %h %h", capture_frame, capture_band, drop_frame);
            end
        end
    end

endmodule

`default_nettype wire
