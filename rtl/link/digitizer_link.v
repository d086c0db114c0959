// =============================================================================
// digitizer_link.v
// One digitizer link, lanes to core-domain records
// =============================================================================

`default_nettype none

module digitizer_link #(
    parameter integer LINK = 0
) (
    input  wire        link_clock,
    input  wire        link_edge_clock,
    input  wire        link_gear_reset,
    input  wire        link_reset,
    input  wire [1:0]  lane_pad,

    input  wire [6:0]  cycle_count,
    input  wire [3:0]  header_window,
    input  wire [7:0]  expected_period,
    input  wire [4:0]  expected_check,
    input  wire [7:0]  pattern_period,
    input  wire [4:0]  pattern_check,
    input  wire        time_ok,
    input  wire        period_event,
    input  wire        time_restart,
    input  wire        search_start,
    input  wire [6:0]  check_offset,
    input  wire [4:0]  cfg_send_window,
    input  wire        counter_clear,

    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        discard,
    output wire        record_valid,
    output wire [35:0] record,

    output wire        locked,
    output wire [7:0]  relock_count_gray,
    output wire [31:0] late_count_gray,
    output wire [31:0] loss_count_gray,
    output wire        record_overflow
);

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    wire [3:0] lane0_bits;
    wire [3:0] lane1_bits;
    wire [1:0] delay_load_n;
    wire [1:0] delay_move;
    wire [1:0] delay_direction;

    // CFLAG is not needed, since the search never steps past either end.
    /* verilator lint_off PINCONNECTEMPTY */
    lane_rx lane0 (
        .pad             (lane_pad[0]),
        .eclk            (link_edge_clock),
        .sclk            (link_clock),
        .gear_reset      (link_gear_reset),
        .delay_load_n    (delay_load_n[0]),
        .delay_move      (delay_move[0]),
        .delay_direction (delay_direction[0]),
        .delay_limit     (),
        .bits            (lane0_bits)
    );

    lane_rx lane1 (
        .pad             (lane_pad[1]),
        .eclk            (link_edge_clock),
        .sclk            (link_clock),
        .gear_reset      (link_gear_reset),
        .delay_load_n    (delay_load_n[1]),
        .delay_move      (delay_move[1]),
        .delay_direction (delay_direction[1]),
        .delay_limit     (),
        .bits            (lane1_bits)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Link logic
    // -------------------------------------------------------------------------

    digitizer_fabric #(
        .LINK (LINK)
    ) fabric (
        .link_clock        (link_clock),
        .link_reset        (link_reset),
        .lane0_bits        (lane0_bits),
        .lane1_bits        (lane1_bits),
        .delay_load_n      (delay_load_n),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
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
        .record_valid      (record_valid),
        .record            (record),
        .locked            (locked),
        .relock_count_gray (relock_count_gray),
        .late_count_gray   (late_count_gray),
        .loss_count_gray   (loss_count_gray),
        .record_overflow   (record_overflow)
    );

endmodule

`default_nettype wire
