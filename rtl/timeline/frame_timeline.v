// ============================================================================
// frame_timeline.v
// Board frame count, flush, busy and release points
// ============================================================================

`default_nettype none

module frame_timeline #(
    parameter COMMAND_LATENCY    = 18,
    parameter SYNC_EFFECT_FRAMES = 5,
    parameter CLEAR_CYCLES       = 512,
    parameter CLEAR_MARGIN       = 0,
    parameter FIRST_NORMAL       = 134,
    parameter RELEASE_LATENCY    = 3,
    parameter LINK_LATENCY       = 2,
    parameter SERIALIZER_LATENCY = 3
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        sync_valid,
    input  wire [23:0] sync_frame,
    input  wire        sync_phase,

    input  wire [4:0]  cfg_send_window,
    input  wire [5:0]  cfg_pin_offset,
    input  wire [7:0]  cfg_map_read,

    input  wire        control_reset,
    input  wire        readout_high,
    input  wire        reference_lost,
    input  wire        counter_clear,

    output reg         synced,
    output wire [23:0] frame,
    output wire [1:0]  frame_phase,
    output reg         core_phase,

    output reg         config_update,
    output reg         discard,
    output reg         flushing,
    output reg         map_clear,

    output wire        map_read_valid,
    output wire [23:0] map_read_frame,
    output wire        release_valid,
    output wire [23:0] release_frame,
    output wire        release_flush,
    output reg         release_shift,
    output wire        clock_start,
    output wire        clock_shift,

    output wire        busy_out,
    output reg         busy_core,
    output reg  [31:0] flush_count,
    output reg  [31:0] sync_match_count,
    output reg  [23:0] first_normal_frame,
    output reg         first_normal_valid
);

    // Ref cycles from the release strobe to the first bit at the pins
    localparam [9:0]  OUTPUT_LATENCY = 2 * (RELEASE_LATENCY + LINK_LATENCY) + SERIALIZER_LATENCY;
    localparam [25:0] LAG            = COMMAND_LATENCY;
    localparam [24:0] EFFECT_FRAMES  = SYNC_EFFECT_FRAMES;
    localparam [26:0] EFFECT_AHEAD   = 4 * SYNC_EFFECT_FRAMES - 1;
    localparam [26:0] LAGGED_AHEAD   = 4 * SYNC_EFFECT_FRAMES - COMMAND_LATENCY;
    localparam [24:0] NORMAL_FRAMES  = FIRST_NORMAL;
    localparam [19:0] NORMAL_END     = FIRST_NORMAL + 64;
    localparam [4:0]  EFFECT_WAIT    = 4 * SYNC_EFFECT_FRAMES - COMMAND_LATENCY - 2;
    localparam [9:0]  FLUSH_CYCLES   = 4 * (FIRST_NORMAL - SYNC_EFFECT_FRAMES);
    localparam [9:0]  CLEAR_LENGTH   = CLEAR_CYCLES + CLEAR_MARGIN;

    // The count must switch at frame F + SYNC_EFFECT_FRAMES, and the map
    // clear must end before frame F + FIRST_NORMAL opens.
    generate
        if (COMMAND_LATENCY + 2 > 4 * SYNC_EFFECT_FRAMES) begin : effect_check
            sync_decoded_after_effect invalid_parameters ();
        end
        if (COMMAND_LATENCY + 2 + CLEAR_CYCLES + CLEAR_MARGIN > 4 * FIRST_NORMAL) begin : clear_check
            clear_overlaps_first_normal_frame invalid_parameters ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Frame number wrap
    // ------------------------------------------------------------------------

    // Frame numbers run modulo 15 x 2^20 and counts of core cycles modulo
    // 15 x 2^22, so a wrap only changes the bits above bit 19 of a frame.
    // Frame numbers passed to other units agree with the board frame in
    // their low 20 bits whatever the units add to them.
    localparam [25:0] COUNT_TOP = 26'd62914560;

    // x below 2 x 15 x 2^20
    function automatic [23:0] frame_reduce;
        input [24:0] value;
        begin
            frame_reduce = (value[24:20] >= 5'd15) ? value[23:0] - 24'd15728640 : value[23:0];
        end
    endfunction

    // x below 2 x 15 x 2^22
    function automatic [25:0] count_reduce;
        input [26:0] value;
        begin
            count_reduce = (value[26:22] >= 5'd15) ? value[25:0] - COUNT_TOP : value[25:0];
        end
    endfunction

    // x at least -2^22, where the result of a subtraction that went below 0
    // has all four top bits set
    function automatic [25:0] count_borrow;
        input [25:0] value;
        begin
            count_borrow = (value[25:22] == 4'hF) ? {4'hE, value[21:0]} : value;
        end
    endfunction

    // Count of the next cycle
    function automatic [25:0] count_step;
        input [25:0] value;
        reg   [25:0] next;
        begin
            next       = value + 26'd1;
            count_step = (next[25:22] == 4'hF) ? 26'd0 : next;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration copies
    // ------------------------------------------------------------------------

    reg [4:0] send_window_meta, send_window;
    reg [5:0] pin_offset_meta,  pin_offset;
    reg [7:0] map_read_meta,    map_read;

    always @(posedge clock) begin
        if (config_update) begin
            send_window_meta <= cfg_send_window;
            pin_offset_meta  <= cfg_pin_offset;
            map_read_meta    <= cfg_map_read;
            send_window      <= send_window_meta;
            pin_offset       <= pin_offset_meta;
            map_read         <= map_read_meta;
        end
    end

    // ------------------------------------------------------------------------
    // Release point offsets
    // ------------------------------------------------------------------------

    // Frame N closes in core cycle 4 N + close_offset, the first cycle that
    // starts at or after the close. release_base is twice the release strobe
    // offset plus the two-bit shift, in ref cycles, for core phase 0. The
    // _before offsets are one cycle less, for strobes formed a cycle ahead,
    // and are kept for both phases, so that the strobe of the effect cycle
    // already uses the phase of the new count.
    reg  [8:0]  close_offset;
    reg  [9:0]  read_before;
    reg  [9:0]  release_base;
    reg  [8:0]  before_even;
    reg  [8:0]  before_odd;
    reg  [21:0] flush_end_before;
    reg         release_phase;

    wire [4:0]  pin_half       = pin_offset[5:1] + {4'd0, pin_offset[0] & !core_phase};
    wire [8:0]  release_before = release_phase ? before_odd : before_even;

    always @(posedge clock) begin
        close_offset   <= 9'd4 + {2'b00, send_window, 2'b00} + {4'd0, pin_half};
        read_before    <= {1'b0, close_offset} + {2'b00, map_read} - 10'd1;
        release_base   <= 10'd258 + {2'b00, send_window, 3'b000} + {4'd0, pin_offset}
                        - OUTPUT_LATENCY;
        before_even    <= release_base[9:1] - 9'd1;
        before_odd     <= release_base[9:1] - 9'd1 - {8'd0, !release_base[0]};
        release_shift  <= release_base[0] ^ release_phase;
    end

    // Only compared far from the load, where the phase has settled
    always @(posedge clock) begin
        flush_end_before <= {13'd0, release_before} + 4 * FIRST_NORMAL;
    end

    // ------------------------------------------------------------------------
    // Sync decode
    // ------------------------------------------------------------------------

    // lagged_count runs COMMAND_LATENCY cycles behind count, so a sync
    // matches when the count of its start bit cycle, lagged_count plus the
    // phase, is 4 F. The compare is done as the sync arrives.
    reg  [25:0] count;
    reg  [25:0] lagged_count;
    reg  [25:0] lagged_after;
    reg         decide;
    reg         sync_match;
    reg         sync_load_phase;
    reg  [25:0] sync_effect_count;
    reg  [25:0] sync_effect_ahead;
    reg  [25:0] sync_effect_lagged;
    reg  [25:0] sync_effect_after;
    reg  [21:0] sync_flush_before;

    wire [25:0] lagged_start = sync_phase ? lagged_after : lagged_count;
    wire        match_now    = synced && core_phase == sync_phase && lagged_start == {sync_frame, 2'b00};
    wire        load_now     = sync_valid && !match_now;
    wire [4:0]  effect_delay = EFFECT_WAIT + {4'd0, sync_phase};

    always @(posedge clock) begin
        if (sync_valid) begin
            sync_load_phase    <= sync_phase;
            sync_effect_count  <= {frame_reduce({1'b0, sync_frame} + EFFECT_FRAMES), 2'b00};
            sync_effect_ahead  <= count_reduce({1'b0, sync_frame, 2'b00} + EFFECT_AHEAD);
            sync_effect_lagged <= count_reduce({1'b0, sync_frame, 2'b00} + LAGGED_AHEAD);
            sync_effect_after  <= count_reduce({1'b0, sync_frame, 2'b00} + LAGGED_AHEAD + 27'd1);
            sync_flush_before  <= {sync_frame[19:0], 2'b00} + flush_end_before;
        end
    end

    // ------------------------------------------------------------------------
    // Load at the effect frame
    // ------------------------------------------------------------------------

    // The new count takes effect in the first cycle of frame F + 5, which
    // for phase 1 starts one ref cycle after that frame's board time. apply
    // is a flop, counted down from the sync.
    reg        apply;
    reg        effect_waiting;
    reg  [4:0] effect_wait;

    wire apply_next = load_now ? (effect_delay == 5'd0) : (effect_waiting && effect_wait == 5'd1);

    always @(posedge clock) begin
        if (reset) begin
            decide         <= 1'b0;
            sync_match     <= 1'b0;
            apply          <= 1'b0;
            effect_waiting <= 1'b0;
            effect_wait    <= 5'd0;
        end else begin
            decide     <= load_now;
            sync_match <= sync_valid && match_now;
            apply      <= apply_next;
            if (load_now) begin
                effect_waiting <= effect_delay != 5'd0;
                effect_wait    <= effect_delay;
            end else begin
                effect_waiting <= effect_waiting && effect_wait != 5'd1;
                effect_wait    <= effect_wait - {4'd0, effect_waiting};
            end
        end
    end

    // core_phase of the next cycle
    always @(posedge clock) begin
        if (!reset && apply_next)
            release_phase <= sync_valid ? sync_phase : sync_load_phase;
    end

    initial release_phase = 1'b0;

    // ------------------------------------------------------------------------
    // Frame count
    // ------------------------------------------------------------------------

    // core_phase and release_phase are kept through a core reset, because
    // the divider runs on at its phase.
    always @(posedge clock) begin
        if (reset) begin
            count        <= 26'd0;
            lagged_count <= COUNT_TOP - LAG;
            lagged_after <= COUNT_TOP - LAG + 26'd1;
            synced       <= 1'b0;
        end else if (apply) begin
            count        <= sync_effect_count;
            lagged_count <= sync_effect_lagged;
            lagged_after <= sync_effect_after;
            synced       <= 1'b1;
            core_phase   <= sync_load_phase;
        end else begin
            count        <= count_step(count);
            lagged_count <= count_step(lagged_count);
            lagged_after <= count_step(lagged_after);
        end
    end

    initial begin
        core_phase = 1'b0;
        synced     = 1'b0;
    end

    assign frame       = count[25:2];
    assign frame_phase = count[1:0];

    // ------------------------------------------------------------------------
    // Flush and map clear
    // ------------------------------------------------------------------------

    // The flush runs from the effect to the opening of frame F + 132. The map
    // clear starts as soon as the sync is decoded, and hits stay discarded
    // until it is done.
    reg  [9:0] flush_remaining;
    reg  [9:0] clear_remaining;
    reg        clearing;

    wire flushing_next = apply || (flushing && flush_remaining != 10'd0);
    wire clearing_next = decide || (clearing && clear_remaining != 10'd0);

    always @(posedge clock) begin
        if (reset) begin
            flushing        <= 1'b0;
            flush_remaining <= 10'd0;
            clearing        <= 1'b0;
            clear_remaining <= 10'd0;
            map_clear       <= 1'b0;
            config_update   <= 1'b1;
            discard         <= 1'b1;
        end else begin
            flushing  <= flushing_next;
            clearing  <= clearing_next;
            map_clear <= decide;
            if (apply) begin
                flush_remaining <= FLUSH_CYCLES - 10'd1;
            end else if (flush_remaining != 10'd0) begin
                flush_remaining <= flush_remaining - 10'd1;
            end
            if (decide) begin
                clear_remaining <= CLEAR_LENGTH - 10'd1;
            end else if (clear_remaining != 10'd0) begin
                clear_remaining <= clear_remaining - 10'd1;
            end
            config_update <= !(synced || apply) || flushing_next;
            discard       <= !(synced || apply) || flushing_next || clearing_next;
        end
    end

    // ------------------------------------------------------------------------
    // Map read and release strobes
    // ------------------------------------------------------------------------

    // The strobe counts are formed from the registered count one cycle
    // ahead. The map read count holds the old count in the effect cycle,
    // where its strobe is suppressed, and the release count is formed from
    // the loaded count there, so a word due 52 ns after the load leaves. A
    // release is a flush word while the count is below the release strobe
    // of frame F + 134 of the last load, which every release of the effect
    // cycle is.
    reg  [25:0] read_count;
    reg  [25:0] release_count;
    reg         strobe_enable;
    reg         flush_before_end;
    reg  [21:0] flush_before;
    reg  [19:0] loaded_frame;
    reg         flush_pending;

    // Only the sign of the distance is used, and 22 bits of it are exact
    // across the wrap.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] flush_distance = count[21:0] - flush_before;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clock) begin
        read_count       <= count_borrow(count - {16'd0, read_before});
        release_count    <= count_borrow((apply ? sync_effect_ahead : count) - {17'd0, release_before});
        flush_before_end <= apply || flush_distance[21];
        flush_before     <= apply ? sync_flush_before : {loaded_frame, 2'b00} + flush_end_before;
    end

    always @(posedge clock) begin
        if (reset) begin
            strobe_enable <= 1'b0;
            loaded_frame  <= 20'd0;
            flush_pending <= 1'b0;
        end else begin
            strobe_enable <= !apply;
            if (apply) begin
                loaded_frame  <= sync_effect_count[21:2] - EFFECT_FRAMES[19:0];
                flush_pending <= 1'b1;
            end else if (release_valid && !flush_before_end) begin
                flush_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame clock words
    // ------------------------------------------------------------------------

    // Every frame clock word at the pins starts with a clock_start strobe,
    // which reaches the trigger link with the release strobe's delay. While
    // unsynchronized the words repeat every frame on the grid of the last
    // one, through core resets as well, so none of these registers has a
    // reset. While synchronized only released words start one.
    reg  [1:0] clock_step;
    reg        clock_held;
    reg  [3:0] word_left;
    wire       release_due = synced && release_count[1:0] == 2'd0;
    wire       clock_free  = !synced && clock_step == 2'd0;

    // A new-count word whose first bit would fall inside the clock word in
    // progress is not sent. word_left is what is left of that word at the
    // pins, in ref cycles, counted from where a word of this cycle would
    // start without the shift.
    always @(posedge clock) begin
        clock_step <= clock_start ? 2'd1 : clock_step + 2'd1;
        clock_held <= clock_shift;
        if (clock_start)
            word_left <= 4'd6 + {3'd0, clock_shift};
        else
            word_left <= (word_left > 4'd2) ? word_left - 4'd2 : 4'd0;
    end

    initial begin
        clock_step = 2'd0;
        clock_held = 1'b0;
        word_left  = 4'd0;
    end

    assign clock_start    = release_valid || clock_free;
    assign clock_shift    = release_valid ? release_shift : clock_held;

    assign map_read_valid = strobe_enable && read_count[1:0] == 2'd0;
    assign map_read_frame = read_count[25:2];
    assign release_valid  = release_due && ({3'd0, release_shift} >= word_left);
    assign release_frame  = release_count[25:2];
    assign release_flush  = flush_pending && flush_before_end;

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    reg control_reset_meta, control_reset_sync;
    reg readout_high_meta,  readout_high_sync;

    always @(posedge clock) begin
        if (reset) begin
            control_reset_meta <= 1'b1;
            control_reset_sync <= 1'b1;
            readout_high_meta  <= 1'b0;
            readout_high_sync  <= 1'b0;
            busy_core          <= 1'b1;
        end else begin
            control_reset_meta <= control_reset;
            control_reset_sync <= control_reset_meta;
            readout_high_meta  <= readout_high;
            readout_high_sync  <= readout_high_meta;
            busy_core          <= !synced || flushing || control_reset_sync || readout_high_sync;
        end
    end

    // reference_lost comes from a flop on the oscillator clock and is ORed
    // after the last core flop, so busy rises even with the core clock stopped.
    assign busy_out = busy_core | reference_lost;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Counters survive domain resets, like the configuration, and clear
    // only at power-up and on COUNTER_CLEAR.
    initial begin
        flush_count      = 32'd0;
        sync_match_count = 32'd0;
    end

    always @(posedge clock) begin
        if (counter_clear) begin
            flush_count      <= 32'd0;
            sync_match_count <= 32'd0;
        end else begin
            if (apply) begin
                flush_count <= flush_count + 32'd1;
            end
            if (sync_match) begin
                sync_match_count <= sync_match_count + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // First normal frame after a load
    // ------------------------------------------------------------------------

    // Records of frames below F + FIRST_NORMAL are dropped by the map store.
    // The window closes 64 frames after that frame, long after the last such
    // record can arrive.
    initial first_normal_valid = 1'b0;

    // Window end kept beside the frame, so the compare has no adder. Its
    // low 20 bits are enough across the wrap.
    reg [19:0] first_normal_end;

    always @(posedge clock) begin
        if (reset) begin
            first_normal_valid <= 1'b0;
        end else if (load_now) begin
            first_normal_frame <= frame_reduce({1'b0, sync_frame} + NORMAL_FRAMES);
            first_normal_end   <= sync_frame[19:0] + NORMAL_END;
            first_normal_valid <= 1'b1;
        end else if (synced && frame[19:0] == first_normal_end) begin
            first_normal_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
