// ======================================================================
// digitizer_links_ooc.v  Eight digitizer links and their shared timing
// ======================================================================
`default_nettype none

module digitizer_links_ooc (
    input  wire             link_clock,
    input  wire             link_reset,
    input  wire [63:0]      lane_bits,
    output wire [15:0]      delay_load_n,
    output wire [15:0]      delay_move,
    output wire [15:0]      delay_direction,

    input  wire [18:0]      time_superframe,
    input  wire [4:0]       time_cycle,
    input  wire             time_valid,
    input  wire             time_core_phase,
    input  wire             time_reload,
    input  wire [4:0]       cfg_send_window,
    input  wire [5:0]       cfg_pin_offset,
    input  wire             counter_clear,

    input  wire             core_clock,
    input  wire             core_reset,
    input  wire             discard,
    output wire [7:0]       record_valid,
    output wire [8*36-1:0]  record,

    output wire [7:0]       locked,
    output wire [8*8-1:0]   relock_count_gray,
    output wire [8*32-1:0]  late_count_gray,
    output wire [8*32-1:0]  loss_count_gray,
    output wire [7:0]       record_overflow
);

    // ------------------------------------------------------------------
    // Shared timing
    // ------------------------------------------------------------------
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

    digitizer_timing timing (
        .clock           (link_clock),
        .reset           (link_reset),
        .time_superframe (time_superframe),
        .time_cycle      (time_cycle),
        .time_valid      (time_valid),
        .time_core_phase (time_core_phase),
        .time_reload     (time_reload),
        .cfg_pin_offset  (cfg_pin_offset),
        .cfg_send_window (cfg_send_window),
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

    // ------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------
    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : digitizer
            digitizer_fabric #(
                .LINK (link)
            ) fabric (
                .link_clock        (link_clock),
                .link_reset        (link_reset),
                .lane0_bits        (lane_bits[8*link +: 4]),
                .lane1_bits        (lane_bits[8*link+4 +: 4]),
                .delay_load_n      (delay_load_n[2*link +: 2]),
                .delay_move        (delay_move[2*link +: 2]),
                .delay_direction   (delay_direction[2*link +: 2]),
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
                .cfg_send_window   (cfg_send_window),
                .counter_clear     (counter_clear),
                .core_clock        (core_clock),
                .core_reset        (core_reset),
                .discard           (discard),
                .record_valid      (record_valid[link]),
                .record            (record[36*link +: 36]),
                .locked            (locked[link]),
                .relock_count_gray (relock_count_gray[8*link +: 8]),
                .late_count_gray   (late_count_gray[32*link +: 32]),
                .loss_count_gray   (loss_count_gray[32*link +: 32]),
                .record_overflow   (record_overflow[link])
            );
        end
    endgenerate

endmodule

`default_nettype wire
