// =============================================================================
// tb_digitizer_link.v
// Serial-lane testbench of one digitizer link
// =============================================================================

`timescale 1ns / 1fs

module tb_digitizer_link;

    parameter integer LINK         = 3;
    parameter integer ARRIVAL_BIAS = -161;
    parameter integer SLOTS        = 2048;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------

    reg  [1023:0] words_file;
    reg  [1023:0] result_file;
    integer       pin_offset;
    integer       send_window;
    integer       core_phase;
    integer       end_ns;
    integer       sync_ns;
    integer       shift_ns;
    integer       link_reset_ns;
    integer       link_reset_length;
    integer       core_reset_ns;
    integer       core_reset_length;
    integer       discard_ns;
    integer       discard_length;
    integer       clear_period;
    integer       log;
    real          lane0_skew;
    real          lane1_skew;
    real          link_phase;

    reg [31:0] words [0:SLOTS - 1];

    initial begin
        if (!$value$plusargs("words=%s", words_file)) begin
            $display("FATAL no +words");
            $finish;
        end
        if (!$value$plusargs("result=%s", result_file)) begin
            $display("FATAL no +result");
            $finish;
        end
        if (!$value$plusargs("pin_offset=%d", pin_offset))   pin_offset = 0;
        if (!$value$plusargs("send_window=%d", send_window)) send_window = 6;
        if (!$value$plusargs("core_phase=%d", core_phase))   core_phase = 0;
        if (!$value$plusargs("end_ns=%d", end_ns))           end_ns = 50000;
        if (!$value$plusargs("sync_ns=%d", sync_ns))         sync_ns = 0;
        if (!$value$plusargs("shift_ns=%d", shift_ns))       shift_ns = -1;
        if (!$value$plusargs("link_reset_ns=%d", link_reset_ns))         link_reset_ns = -1;
        if (!$value$plusargs("link_reset_length=%d", link_reset_length)) link_reset_length = 0;
        if (!$value$plusargs("core_reset_ns=%d", core_reset_ns))         core_reset_ns = -1;
        if (!$value$plusargs("core_reset_length=%d", core_reset_length)) core_reset_length = 0;
        if (!$value$plusargs("discard_ns=%d", discard_ns))                discard_ns = -1;
        if (!$value$plusargs("discard_length=%d", discard_length))       discard_length = 0;
        if (!$value$plusargs("clear_period=%d", clear_period))           clear_period = 0;
        if (!$value$plusargs("lane0_skew=%f", lane0_skew)) lane0_skew = 0.0;
        if (!$value$plusargs("lane1_skew=%f", lane1_skew)) lane1_skew = 0.0;
        if (!$value$plusargs("link_phase=%f", link_phase)) link_phase = 0.37;
        $readmemh(words_file, words);
    end

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    // Board time 0 is a core clock rising edge, 4 ns later for core phase 1.
    localparam real ORIGIN = 1000.0;

    reg core_clock = 1'b0;
    reg edge_clock = 1'b0;
    reg link_clock = 1'b0;

    initial begin
        #1;
        #(ORIGIN - 201.0 + 4.0 * core_phase);
        core_clock = 1'b1;
        forever #4.0 core_clock = ~core_clock;
    end

    initial begin : edge_generator
        integer n;
        #1;
        for (n = 1; n > 0; n = n + 1) begin
            #(link_phase + n * (5.0 / 3.0) - $realtime);
            edge_clock = ~edge_clock;
        end
    end

    always @(posedge edge_clock)
        link_clock <= #0.05 ~link_clock;

    // -------------------------------------------------------------------------
    // Board time in the core domain
    // -------------------------------------------------------------------------

    reg         core_reset = 1'b1;
    reg         link_reset = 1'b1;
    reg         gear_reset = 1'b1;
    reg         synced     = 1'b0;
    reg  [25:0] core_count = 26'd0;
    real        core_cycle;

    // core_count is 4 N + phase of the current core cycle from sync_ns on,
    // as the timeline gives it. From shift_ns on a load moves the count 8 ns
    // back, in a cycle that repeats the first cycle of a frame, as a sync two
    // ref cycles off the frame grid does.
    reg shifted = 1'b0;

    always @(posedge core_clock) begin
        core_cycle = ($realtime - ORIGIN - 4.0 * core_phase) / 8.0;
        if (shift_ns >= 0 && core_cycle > shift_ns / 8.0 && $rtoi(core_cycle + 0.5) % 4 == 1)
            shifted = 1'b1;
        if (core_cycle > sync_ns / 8.0 - 0.25) begin
            synced     <= 1'b1;
            core_count <= $rtoi(core_cycle + 0.5) - (shifted ? 1 : 0);
        end
    end

    reg discard       = 1'b0;
    reg counter_clear = 1'b0;

    // -------------------------------------------------------------------------
    // Units under test
    // -------------------------------------------------------------------------

    wire [18:0] time_superframe;
    wire [4:0]  time_cycle;
    wire        time_valid;
    wire        time_core_phase;
    wire        time_reload;

    board_time_link #(
        .FREE_RUN (1)
    ) board_time (
        .core_clock      (core_clock),
        .core_reset      (core_reset),
        .synced          (synced && !core_reset),
        .frame           (core_count[25:2]),
        .frame_phase     (core_count[1:0]),
        .core_phase      (core_phase[0]),
        .link_clock      (link_clock),
        .link_reset      (link_reset),
        .time_superframe (time_superframe),
        .time_cycle      (time_cycle),
        .time_valid      (time_valid),
        .time_core_phase (time_core_phase),
        .time_reload     (time_reload)
    );

    wire [6:0]  cycle_count;
    wire [3:0]  header_window;
    wire [7:0]  expected_period;
    wire [4:0]  expected_check;
    wire [7:0]  pattern_period;
    wire [4:0]  pattern_check;
    wire        time_ok;
    wire        period_event;
    wire        time_restart;
    wire        search_start;
    wire [6:0]  check_offset;

    digitizer_timing #(
        .ARRIVAL_BIAS (ARRIVAL_BIAS)
    ) timing (
        .clock           (link_clock),
        .reset           (link_reset),
        .time_superframe (time_superframe),
        .time_cycle      (time_cycle),
        .time_valid      (time_valid),
        .time_core_phase (time_core_phase),
        .time_reload     (time_reload),
        .cfg_pin_offset  (pin_offset[5:0]),
        .cfg_send_window (send_window[4:0]),
        .cycle_count     (cycle_count),
        .header_window   (header_window),
        .expected_period (expected_period),
        .expected_check  (expected_check),
        .pattern_period  (pattern_period),
        .pattern_check   (pattern_check),
        .time_ok         (time_ok),
        .period_event    (period_event),
        .time_restart    (time_restart),
        .search_start    (search_start),
        .check_offset    (check_offset)
    );

    reg  [1:0]  lane_pad = 2'b00;
    wire        record_valid;
    wire [35:0] record;
    wire        locked;
    wire [7:0]  relock_count_gray;
    wire [31:0] late_count_gray;
    wire [31:0] loss_count_gray;
    wire        record_overflow;

    digitizer_link #(
        .LINK (LINK)
    ) dut (
        .link_clock        (link_clock),
        .link_edge_clock   (edge_clock),
        .link_gear_reset   (gear_reset),
        .link_reset        (link_reset),
        .lane_pad          (lane_pad),
        .cycle_count       (cycle_count),
        .header_window     (header_window),
        .expected_period   (expected_period),
        .expected_check    (expected_check),
        .pattern_period    (pattern_period),
        .pattern_check     (pattern_check),
        .time_ok           (time_ok),
        .period_event      (period_event),
        .time_restart      (time_restart),
        .search_start      (search_start),
        .check_offset      (check_offset),
        .cfg_send_window   (send_window[4:0]),
        .counter_clear     (counter_clear),
        .core_clock        (core_clock),
        .core_reset        (core_reset),
        .discard           (discard),
        .record_valid      (record_valid),
        .record            (record),
        .locked            (locked),
        .relock_count_gray (relock_count_gray),
        .late_count_gray   (late_count_gray),
        .loss_count_gray   (loss_count_gray),
        .record_overflow   (record_overflow)
    );

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    // Lane bit i of slot S = i / 16 leaves the digitizer at digitizer time
    // 5 i / 3 ns, that is board time 5 i / 3 + 4 PIN_OFFSET ns.
    task automatic drive_lane;
        input integer lane;
        input real    skew;
        integer i;
        reg [31:0] slot_word;
        begin
            for (i = 0; i < SLOTS * 16; i = i + 1) begin
                #(ORIGIN + 4.0 * pin_offset + skew + i * (5.0 / 3.0) - $realtime);
                slot_word      = words[i / 16];
                lane_pad[lane] = slot_word[16 * lane + 15 - (i % 16)];
            end
        end
    endtask

    initial #1 drive_lane(0, lane0_skew);
    initial #1 drive_lane(1, lane1_skew);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    initial begin
        #(ORIGIN - 300.0);
        @(posedge link_clock) gear_reset <= 1'b0;
        #(40.0);
        @(posedge link_clock) link_reset <= 1'b0;
        @(posedge core_clock) core_reset <= 1'b0;
    end

    initial begin
        #1;
        if (link_reset_ns >= 0) begin
            #(ORIGIN + link_reset_ns - $realtime);
            @(posedge link_clock) link_reset <= 1'b1;
            #(link_reset_length);
            @(posedge link_clock) link_reset <= 1'b0;
        end
    end

    initial begin
        #1;
        if (discard_ns >= 0) begin
            #(ORIGIN + discard_ns - $realtime);
            @(posedge core_clock) discard <= 1'b1;
            #(discard_length);
            @(posedge core_clock) discard <= 1'b0;
        end
    end

    initial begin
        #1;
        if (core_reset_ns >= 0) begin
            #(ORIGIN + core_reset_ns - $realtime);
            @(posedge core_clock) core_reset <= 1'b1;
            #(core_reset_length);
            @(posedge core_clock) core_reset <= 1'b0;
        end
    end

    // one link cycle of counter_clear every clear_period ns
    initial begin
        #1;
        if (clear_period > 0) begin
            forever begin
                #(clear_period);
                @(posedge link_clock) counter_clear <= 1'b1;
                @(posedge link_clock) counter_clear <= 1'b0;
            end
        end
    end

`ifdef COMPARE
    // -------------------------------------------------------------------------
    // Previous version on the same pads
    // -------------------------------------------------------------------------

    wire        previous_record_valid;
    wire [35:0] previous_record;
    wire        previous_locked;
    wire [7:0]  previous_relock_count_gray;
    wire [31:0] previous_late_count_gray;
    wire [31:0] previous_loss_count_gray;
    wire        previous_record_overflow;

    digitizer_link_previous #(
        .LINK         (LINK),
        .ARRIVAL_BIAS (ARRIVAL_BIAS)
    ) previous (
        .link_clock        (link_clock),
        .link_edge_clock   (edge_clock),
        .link_gear_reset   (gear_reset),
        .link_reset        (link_reset),
        .lane_pad          (lane_pad),
        .time_superframe   (time_superframe),
        .time_cycle        (time_cycle),
        .time_valid        (time_valid),
        .time_core_phase   (time_core_phase),
        .time_reload       (time_reload),
        .cfg_send_window   (send_window[4:0]),
        .cfg_pin_offset    (pin_offset[5:0]),
        .counter_clear     (counter_clear),
        .core_clock        (core_clock),
        .core_reset        (core_reset),
        .discard           (discard),
        .record_valid      (previous_record_valid),
        .record            (previous_record),
        .locked            (previous_locked),
        .relock_count_gray (previous_relock_count_gray),
        .late_count_gray   (previous_late_count_gray),
        .loss_count_gray   (previous_loss_count_gray),
        .record_overflow   (previous_record_overflow)
    );

    integer mismatches = 0;
    integer compared   = 0;
    integer counting   = 0;

    // locked is a register now, a link cycle after the state of e209cc7
    reg previous_locked_late = 1'b0;

    always @(posedge link_clock)
        previous_locked_late <= previous_locked;

    always @(posedge link_clock) begin
        if (!gear_reset) begin
            compared = compared + 1;
            if (late_count_gray != 32'd0 && loss_count_gray != 32'd0 && relock_count_gray != 8'd0)
                counting = counting + 1;
            if ({locked, relock_count_gray, late_count_gray, loss_count_gray, record_overflow}
                !== {previous_locked_late, previous_relock_count_gray, previous_late_count_gray,
                     previous_loss_count_gray, previous_record_overflow}) begin
                mismatches = mismatches + 1;
                $fwrite(log, "MISMATCH %0d link %b %h %h %h / %b %h %h %h\n",
                        $rtoi($realtime - ORIGIN), locked, relock_count_gray, late_count_gray,
                        loss_count_gray, previous_locked_late, previous_relock_count_gray,
                        previous_late_count_gray, previous_loss_count_gray);
            end
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset && (record_valid !== previous_record_valid
                            || (record_valid && record !== previous_record))) begin
            mismatches = mismatches + 1;
            $fwrite(log, "MISMATCH %0d record %b %09x / %b %09x\n", $rtoi($realtime - ORIGIN),
                    record_valid, record, previous_record_valid, previous_record);
        end
    end
`endif

    // -------------------------------------------------------------------------
    // Log
    // -------------------------------------------------------------------------

    reg     locked_seen = 1'b0;

    initial begin
        #0.5;
        log = $fopen(result_file, "w");
        #(ORIGIN + end_ns);
        $fwrite(log, "END %0d %0d %0d %0d\n", relock_count_gray, late_count_gray,
                loss_count_gray, record_overflow);
`ifdef COMPARE
        $fwrite(log, "COMPARE %0d %0d %0d\n", compared, mismatches, counting);
`endif
        $fclose(log);
        $finish;
    end

    always @(posedge core_clock) begin
        if (record_valid)
            $fwrite(log, "R %0d %09x\n", $rtoi($realtime - ORIGIN), record);
    end

    always @(posedge link_clock) begin
        if (locked !== locked_seen && (locked === 1'b0 || locked === 1'b1)) begin
            $fwrite(log, "L %0d %0d\n", $rtoi($realtime - ORIGIN), locked);
            locked_seen <= locked;
        end
    end

endmodule
