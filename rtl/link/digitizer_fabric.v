// =============================================================================
// digitizer_fabric.v
// Digitizer link logic behind the lane deserializers
// =============================================================================

`default_nettype none

module digitizer_fabric #(
    parameter integer LINK = 0
) (
    input  wire        link_clock,
    input  wire        link_reset,
    input  wire [3:0]  lane0_bits,
    input  wire [3:0]  lane1_bits,
    output wire [1:0]  delay_load_n,
    output wire [1:0]  delay_move,
    output wire [1:0]  delay_direction,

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
    // Receiver
    // -------------------------------------------------------------------------

    wire        record_write;
    wire [35:0] record_data;

    digitizer_receiver #(
        .LINK (LINK)
    ) receiver (
        .clock             (link_clock),
        .reset             (link_reset),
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
        .record_write      (record_write),
        .record            (record_data),
        .locked            (locked),
        .relock_count_gray (relock_count_gray),
        .late_count_gray   (late_count_gray),
        .loss_count_gray   (loss_count_gray)
    );

    // -------------------------------------------------------------------------
    // Crossing into the core domain
    // -------------------------------------------------------------------------

    wire fifo_valid;

    record_fifo fifo (
        .write_clock  (link_clock),
        .write_reset  (link_reset),
        .write_enable (record_write),
        .write_data   (record_data),
        .overflow     (record_overflow),
        .read_clock   (core_clock),
        .read_reset   (core_reset),
        .read_valid   (fifo_valid),
        .read_data    (record)
    );

    assign record_valid = fifo_valid && !discard;

endmodule

`default_nettype wire
