// =============================================================================
// neighbor_link.v
// Neighbor link, relay out and halo in
// =============================================================================

`default_nettype none

// Superframe q is composed in core cycle 20 q + COMPOSE_CYCLES + ceil((PIN_OFFSET
// - core_phase) / 2), which begins at least 64 ns after digitizer time 160 q.
// The last hit eligible for q comes from a slot that ends 80 ns before 160 q
// and is presented by the digitizer link at most INPUT_CYCLES core cycles
// after its slot ends, so COMPOSE_CYCLES = INPUT_CYCLES - 9 puts it into the
// cache one cycle before the composition.
//
// SIDE selects the edge column (0 the first, 1 the last). LANES = 0 replaces
// the lane primitives by fabric registers, for out-of-context timing, where
// the delay element cannot be placed.
module neighbor_link #(
    parameter integer IMAGE        = 0,
    parameter integer SIDE         = 0,
    parameter integer INPUT_CYCLES = 17,
    parameter integer LAG_CYCLES   = 22,
    parameter integer NB_RELEASE   = 56,
    parameter integer LANES        = 1
) (
    // link_right domain
    input  wire        link_clock,
    input  wire        link_edge_clock,
    input  wire        link_gear_reset,
    input  wire        link_reset,
    input  wire        rx_pad,
    output wire        tx_pad,

    input  wire [18:0] time_superframe,
    input  wire [4:0]  time_cycle,
    input  wire        time_valid,
    input  wire        time_core_phase,

    output wire        locked,
    output reg  [31:0] loss_count_gray,

    // core domain
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        synced,
    input  wire [23:0] frame,
    input  wire [1:0]  frame_phase,
    input  wire        core_phase,
    input  wire        config_update,
    input  wire        discard,
    input  wire [6:0]  first_normal_frame,
    input  wire        first_normal_valid,

    input  wire        record_valid,
    input  wire [35:0] record,

    output wire        halo_valid,
    output wire [35:0] halo_record,

    output reg  [31:0] relay_discard_gray,
    output reg  [31:0] halo_double_gray,

    input  wire [4:0]  cfg_send_window,
    input  wire [5:0]  cfg_pin_offset,
    input  wire [12:0] cfg_relay_priority_min,
    input  wire        counter_clear_toggle
);

    localparam integer COMPOSE_CYCLES = INPUT_CYCLES - 9;

    // =========================================================================
    // Link-domain configuration copies
    // =========================================================================

    reg       link_update_meta, link_update;
    reg [4:0] link_send_window_meta, link_send_window;
    reg [5:0] link_pin_offset_meta,  link_pin_offset;

    always @(posedge link_clock) begin
        link_update_meta <= config_update;
        link_update      <= link_update_meta;
        if (link_update) begin
            link_send_window_meta <= cfg_send_window;
            link_pin_offset_meta  <= cfg_pin_offset;
            link_send_window      <= link_send_window_meta;
            link_pin_offset       <= link_pin_offset_meta;
        end
    end

    // counter clear, either edge of the control-domain toggle
    reg core_clear_meta, core_clear_sync, core_clear_seen;
    reg link_clear_meta, link_clear_sync, link_clear_seen;

    always @(posedge core_clock) begin
        core_clear_meta <= counter_clear_toggle;
        core_clear_sync <= core_clear_meta;
        core_clear_seen <= core_clear_sync;
    end

    always @(posedge link_clock) begin
        link_clear_meta <= counter_clear_toggle;
        link_clear_sync <= link_clear_meta;
        link_clear_seen <= link_clear_sync;
    end

    wire core_counter_clear = core_clear_sync ^ core_clear_seen;
    wire link_counter_clear = link_clear_sync ^ link_clear_seen;

`ifndef SYNTHESIS
    // A level that lasts less than 1.5 cycles of a sampling clock can fall
    // between its edges at some phase, so the simulation stops on one.
    realtime core_edge_time  = 0.0;
    realtime core_cycle_time = 0.0;
    realtime link_edge_time  = 0.0;
    realtime link_cycle_time = 0.0;
    realtime clear_time      = 0.0;

    always @(posedge core_clock) begin
        core_cycle_time = $realtime - core_edge_time;
        core_edge_time  = $realtime;
    end

    always @(posedge link_clock) begin
        link_cycle_time = $realtime - link_edge_time;
        link_edge_time  = $realtime;
    end

    always @(counter_clear_toggle) begin
        if (clear_time > 0.0 && ($realtime - clear_time < 1.5 * core_cycle_time
                                 || $realtime - clear_time < 1.5 * link_cycle_time)) begin
            $display("FATAL %m: counter clear level shorter than 1.5 clock cycles at %0t", $time);
            $finish;
        end
        clear_time = $realtime;
    end
`endif

    // =========================================================================
    // Core timeline
    // =========================================================================

    wire [5:0]  board_frame;
    wire [2:0]  board_fifth;
    wire [4:0]  board_superframe;
    wire [4:0]  board_step;

    neighbor_timeline timeline (
        .clock            (core_clock),
        .frame            (frame),
        .frame_phase      (frame_phase),
        .board_frame      (board_frame),
        .board_fifth      (board_fifth),
        .board_superframe (board_superframe),
        .board_step       (board_step)
    );

    // The timeline lags by four cycles and the events are registered, so an
    // event at core cycle 20 q + R is found at step (R - 5) mod 20. Records
    // leave the FIFO through one more register, so the release steps are one
    // cycle earlier.
    // ceil((PIN_OFFSET - core_phase) / 2)
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] half_sum = cfg_pin_offset - {5'd0, core_phase} + 6'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [4:0] half_offset;
    reg  [6:0] compose_point;
    reg  [6:0] release_point;
    reg  [4:0] compose_low, release_low;
    reg  [1:0] compose_high, release_high;

    always @(posedge core_clock) begin
        half_offset   <= half_sum[5:1];
        compose_point <= COMPOSE_CYCLES[6:0] - 7'd5 + {2'd0, half_offset};
        release_point <= NB_RELEASE[6:0] - 7'd6 + {2'd0, half_offset};
        compose_low   <= (compose_point >= 7'd40) ? compose_point[4:0] - 5'd8
                       : (compose_point >= 7'd20) ? compose_point[4:0] - 5'd20 : compose_point[4:0];
        compose_high  <= (compose_point >= 7'd40) ? 2'd2 : (compose_point >= 7'd20) ? 2'd1 : 2'd0;
        release_low   <= (release_point >= 7'd60) ? release_point[4:0] - 5'd28
                       : (release_point >= 7'd40) ? release_point[4:0] - 5'd8
                       : (release_point >= 7'd20) ? release_point[4:0] - 5'd20 : release_point[4:0];
        release_high  <= (release_point >= 7'd60) ? 2'd3 : (release_point >= 7'd40) ? 2'd2
                       : (release_point >= 7'd20) ? 2'd1 : 2'd0;
    end

    wire [5:0] compose_frames = (COMPOSE_CYCLES[5:0] + {1'b0, half_offset} - 6'd4) >> 2;

    reg        running;
    reg        flushing;
    reg        compose;
    reg  [4:0] compose_number;
    reg        release_valid;
    reg  [1:0] release_number;
    reg  [4:0] release_slot;

    wire [4:0] release_step   = (board_step >= release_low) ? board_step - release_low
                                                             : board_step + 5'd20 - release_low;
    wire [1:0] release_before = board_superframe[1:0] - release_high
                              - {1'b0, board_step < release_low};

    always @(posedge core_clock) begin
        running        <= synced && !core_reset;
        flushing       <= discard;
        compose        <= (board_step == compose_low);
        compose_number <= board_superframe - {3'd0, compose_high};
        release_valid  <= synced && !core_reset;
        release_slot   <= release_step;
        release_number <= release_before;
    end

    // =========================================================================
    // Relay, core domain
    // =========================================================================

    wire [83:0] hits_data;
    wire [9:0]  codes_data;
    wire [3:0]  hits_number;
    wire        hits_toggle;
    wire [39:0] sent_codes;
    wire [15:0] normal_discards;
    wire [15:0] priority_discards;

    neighbor_relay #(
        .IMAGE (IMAGE),
        .SIDE  (SIDE)
    ) relay (
        .clock             (core_clock),
        .reset             (core_reset),
        .running           (running),
        .flushing          (flushing),
        .first_normal      (first_normal_frame),
        .first_normal_valid (first_normal_valid),
        .board_frame       (board_frame),
        .board_fifth       (board_fifth),
        .board_superframe  (board_superframe[3:0]),
        .compose           (compose),
        .compose_number    (compose_number),
        .compose_frames    (compose_frames),
        .send_window       (cfg_send_window),
        .priority_min      (cfg_relay_priority_min),
        .record_valid      (record_valid),
        .record            (record),
        .hits_data         (hits_data),
        .codes_data        (codes_data),
        .hits_number       (hits_number),
        .hits_toggle       (hits_toggle),
        .sent_codes        (sent_codes),
        .counter_clear     (core_counter_clear),
        .normal_discards   (normal_discards),
        .priority_discards (priority_discards)
    );

    always @(posedge core_clock) begin
        relay_discard_gray <= {priority_discards ^ (priority_discards >> 1),
                               normal_discards ^ (normal_discards >> 1)};
    end

    // =========================================================================
    // Transmit, link domain
    // =========================================================================

    // A superframe composed before a core reset is sent whole, and nothing is
    // composed without a frame count, so the sender needs no copy of synced.
    wire [3:0] tx_bits;

    neighbor_transmit #(
        .LAG_CYCLES (LAG_CYCLES)
    ) transmit (
        .clock             (link_clock),
        .reset             (link_reset),
        .time_superframe   (time_superframe),
        .time_cycle        (time_cycle),
        .time_valid        (time_valid),
        .time_core_phase   (time_core_phase),
        .pin_offset        (link_pin_offset),
        .hits_data         (hits_data),
        .codes_data        (codes_data),
        .hits_number       (hits_number),
        .hits_toggle       (hits_toggle),
        .bits              (tx_bits)
    );


    // =========================================================================
    // Receive, link domain
    // =========================================================================

    wire [3:0]  rx_bits;
    wire        delay_load_n;
    wire        delay_move;
    wire        delay_direction;
    wire        link_record_valid;
    wire [35:0] link_record;
    wire        lost;
    wire        link_late;

    generate
        if (LANES != 0) begin : lanes
            lane_tx transmitter_lane (
                .eclk       (link_edge_clock),
                .sclk       (link_clock),
                .gear_reset (link_gear_reset),
                .bits       (tx_bits),
                .pad        (tx_pad)
            );

            // The search steps the delay by a fixed count, so the limit flag
            // is open.
            lane_rx receiver_lane (
                .pad             (rx_pad),
                .eclk            (link_edge_clock),
                .sclk            (link_clock),
                .gear_reset      (link_gear_reset),
                .delay_load_n    (delay_load_n),
                .delay_move      (delay_move),
                .delay_direction (delay_direction),
                /* verilator lint_off PINCONNECTEMPTY */
                .delay_limit     (),
                /* verilator lint_on PINCONNECTEMPTY */
                .bits            (rx_bits)
            );
        end else begin : fabric
            reg [3:0] rx_shift;
            reg       tx_fold;

            always @(posedge link_clock) begin
                rx_shift <= {rx_shift[2:0], rx_pad ^ delay_load_n ^ delay_move ^ delay_direction};
                tx_fold  <= ^tx_bits;
            end

            assign rx_bits = rx_shift;
            assign tx_pad  = tx_fold;
        end
    endgenerate

    neighbor_receive #(
        .LAG_CYCLES (LAG_CYCLES)
    ) receive (
        .clock           (link_clock),
        .reset           (link_reset),
        .bits            (rx_bits),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .time_superframe (time_superframe),
        .time_cycle      (time_cycle),
        .time_valid      (time_valid),
        .time_core_phase (time_core_phase),
        .pin_offset      (link_pin_offset),
        .send_window     (link_send_window),
        .force_loss      (link_late),
        .record_valid    (link_record_valid),
        .record          (link_record),
        .locked          (locked),
        .lost            (lost)
    );

    // A halo record that missed its release point counts as a loss. Each
    // late record toggles a level, and the link clock is faster than the
    // core clock, so every toggle is seen.
    wire halo_late;
    reg  core_late_toggle;
    reg  link_late_meta, link_late_sync, link_late_seen;

    initial core_late_toggle = 1'b0;

    always @(posedge core_clock) begin
        if (halo_late)
            core_late_toggle <= !core_late_toggle;
    end

    always @(posedge link_clock) begin
        link_late_meta <= core_late_toggle;
        link_late_sync <= link_late_meta;
        link_late_seen <= link_late_sync;
    end

    assign link_late = link_late_sync ^ link_late_seen;

    // counters keep their value through domain resets
    reg [31:0] loss_count;

    initial loss_count = 32'd0;

    always @(posedge link_clock) begin
        if (link_counter_clear)
            loss_count <= 32'd0;
        else if (lost || link_late)
            loss_count <= loss_count + 32'd1;
        loss_count_gray <= loss_count ^ (loss_count >> 1);
    end

    // Records are released at fixed cycles, at most 13 per superframe, and
    // those of one superframe are gone before the next but one arrives, so the
    // FIFO never fills and its overflow flag is left open.
    wire halo_double;

    neighbor_halo_fifo halo_fifo (
        .write_clock    (link_clock),
        .write_reset    (link_reset),
        .write_valid    (link_record_valid),
        .write_record   (link_record),
        /* verilator lint_off PINCONNECTEMPTY */
        .overflow       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_clock     (core_clock),
        .read_reset     (core_reset),
        .discard        (discard),
        .release_valid  (release_valid),
        .release_number (release_number),
        .release_slot   (release_slot),
        .clear_target   (board_frame + 6'd5),
        .sent_codes     (sent_codes),
        .receiver_locked (locked),
        .halo_valid     (halo_valid),
        .halo_record    (halo_record),
        .late           (halo_late),
        .double_hit     (halo_double)
    );

    reg [31:0] halo_double_count;

    initial halo_double_count = 32'd0;

    always @(posedge core_clock) begin
        if (core_counter_clear)
            halo_double_count <= 32'd0;
        else if (halo_double)
            halo_double_count <= halo_double_count + 32'd1;
        halo_double_gray <= halo_double_count ^ (halo_double_count >> 1);
    end

endmodule

`default_nettype wire
