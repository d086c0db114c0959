// =============================================================================
// neighbor_link.v
// Neighbor link, relay out and halo in
// =============================================================================

`default_nettype none

// NB_TX_LAG is LAG_CYCLES link cycles. It covers the arrival of the last
// eligible hit (EDGE_INPUT_LATENCY core cycles after its slot, which ends
// 80 ns before the superframe's digitizer time), six core cycles to stage
// and settle it, two to compose, the toggle hand-over (four link cycles to
// the load decision) and the serializer, one link cycle of board time
// uncertainty, one of synchronizer uncertainty and one core cycle of late
// composition: LAG_CYCLES = ceil((8 EDGE_INPUT_LATENCY + 45 ns) / 6.667 ns).
//
// EDGE_INPUT_LATENCY = 23 covers the edge-column records of the digitizer
// link (at most 131 ns from the slot end to the end of the presenting cycle)
// and the six core cycles of the map store from record to relay_valid.
// Slot s of received superframe q reaches the map store in core cycle
// 20 q + RELEASE_CYCLES + ceil((PIN_OFFSET - core_phase) / 2) + s.
//
// SIDE only names the instance, because both sides run the same logic.
// LANES = 0 replaces the lane primitives by fabric registers, for
// out-of-context timing, where the delay element cannot be placed.
module neighbor_link #(
    /* verilator lint_off UNUSEDPARAM */
    parameter integer SIDE               = 0,
    /* verilator lint_on UNUSEDPARAM */
    parameter integer EDGE_INPUT_LATENCY = 23,
    parameter integer RELEASE_CYCLES     = 72,
    parameter integer LANES              = 1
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

    input  wire        relay_valid,
    input  wire [65:0] relay_hit,
    input  wire        edge_status_valid,
    input  wire [23:0] edge_status_frame,
    input  wire        edge_status_ok,

    output wire        halo_valid,
    output wire [35:0] halo_record,

    output reg  [31:0] relay_discard_gray,

    // control domain, static
    input  wire [4:0]  cfg_send_window,
    input  wire [5:0]  cfg_pin_offset,
    input  wire [12:0] cfg_relay_priority_min,
    input  wire        counter_clear
);

    localparam integer LAG_CYCLES = (24 * EDGE_INPUT_LATENCY + 135 + 19) / 20;

    // =========================================================================
    // Configuration copies
    // =========================================================================

    reg [4:0]  core_send_window_meta, core_send_window;
    reg [5:0]  core_pin_offset_meta,  core_pin_offset;
    reg [12:0] core_priority_min_meta, core_priority_min;

    always @(posedge core_clock) begin
        if (config_update) begin
            core_send_window_meta  <= cfg_send_window;
            core_pin_offset_meta   <= cfg_pin_offset;
            core_priority_min_meta <= cfg_relay_priority_min;
            core_send_window       <= core_send_window_meta;
            core_pin_offset        <= core_pin_offset_meta;
            core_priority_min      <= core_priority_min_meta;
        end
    end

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

    // counter clear, edge of a control-domain level or pulse
    reg core_clear_meta, core_clear_sync, core_clear_seen;
    reg link_clear_meta, link_clear_sync, link_clear_seen;

    always @(posedge core_clock) begin
        core_clear_meta <= counter_clear;
        core_clear_sync <= core_clear_meta;
        core_clear_seen <= core_clear_sync;
    end

    always @(posedge link_clock) begin
        link_clear_meta <= counter_clear;
        link_clear_sync <= link_clear_meta;
        link_clear_seen <= link_clear_sync;
    end

    wire core_counter_clear = core_clear_sync && !core_clear_seen;
    wire link_counter_clear = link_clear_sync && !link_clear_seen;

    // =========================================================================
    // Relay, core domain
    // =========================================================================

    wire [95:0] superframe_data;
    wire [3:0]  superframe_number;
    wire        superframe_toggle;
    wire [15:0] normal_discards;
    wire [15:0] priority_discards;
    wire        release_valid;
    wire [1:0]  release_number;
    wire [4:0]  release_slot;

    neighbor_relay #(
        .EDGE_INPUT_LATENCY (EDGE_INPUT_LATENCY),
        .RELEASE_CYCLES     (RELEASE_CYCLES)
    ) relay (
        .clock             (core_clock),
        .reset             (core_reset),
        .synced            (synced),
        .frame             (frame),
        .frame_phase       (frame_phase),
        .core_phase        (core_phase),
        .send_window       (core_send_window),
        .pin_offset        (core_pin_offset),
        .priority_min      (core_priority_min),
        .relay_valid       (relay_valid),
        .relay_hit         (relay_hit),
        .edge_status_valid (edge_status_valid),
        .edge_status_frame (edge_status_frame),
        .edge_status_ok    (edge_status_ok),
        .superframe_data   (superframe_data),
        .superframe_number (superframe_number),
        .superframe_toggle (superframe_toggle),
        .release_valid     (release_valid),
        .release_number    (release_number),
        .release_slot      (release_slot),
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

    // A board without a frame count sends idle superframes, also when one was
    // composed just before the count was lost.
    reg link_synced_meta, link_synced;

    always @(posedge link_clock) begin
        link_synced_meta <= synced;
        link_synced      <= link_synced_meta;
    end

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
        .synced            (link_synced),
        .superframe_data   (superframe_data),
        .superframe_number (superframe_number),
        .superframe_toggle (superframe_toggle),
        .bits              (tx_bits)
    );


    // =========================================================================
    // Receive, link domain
    // =========================================================================

    wire [3:0]  rx_bits;
    wire        delay_load_n;
    wire        delay_move;
    wire        delay_direction;
    wire        record_valid;
    wire [35:0] record;
    wire        lost;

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
        .record_valid    (record_valid),
        .record          (record),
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

    wire link_late = link_late_sync ^ link_late_seen;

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

    // Records are released at fixed cycles, at most eight per superframe,
    // and those of one superframe are gone before the next but one arrives,
    // so the FIFO never fills and its overflow flag is left open.
    neighbor_halo_fifo halo_fifo (
        .write_clock    (link_clock),
        .write_reset    (link_reset),
        .write_valid    (record_valid),
        .write_record   (record),
        /* verilator lint_off PINCONNECTEMPTY */
        .overflow       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_clock     (core_clock),
        .read_reset     (core_reset),
        .discard        (discard),
        .release_valid  (release_valid),
        .release_number (release_number),
        .release_slot   (release_slot),
        .halo_valid     (halo_valid),
        .halo_record    (halo_record),
        .late           (halo_late)
    );

endmodule

`default_nettype wire
