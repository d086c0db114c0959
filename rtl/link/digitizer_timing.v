// =============================================================================
// digitizer_timing.v
// Header timing shared by the digitizer links
// =============================================================================

`default_nettype none

module digitizer_timing #(
    parameter integer ARRIVAL_BIAS = -161
) (
    input  wire        clock,
    input  wire        reset,

    // Only the superframe modulo 1024 is needed, for the header count.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0] time_superframe,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  time_cycle,
    input  wire        time_valid,
    input  wire        time_core_phase,
    input  wire        time_reload,
    input  wire [5:0]  cfg_pin_offset,
    input  wire [4:0]  cfg_send_window,

    output reg  [6:0]  cycle_count,
    output reg  [3:0]  header_window,
    output reg  [7:0]  expected_period,
    output reg  [4:0]  expected_check,
    output reg  [7:0]  pattern_period,
    output reg  [4:0]  pattern_check,
    output reg         time_ok,
    output reg         period_event,
    output reg         time_restart,
    output wire        search_start,
    output reg  [6:0]  check_offset
);

    // =========================================================================
    // Helpers
    // =========================================================================

    // CRC of the header over {period, link number} for link 0. The CRC is
    // affine in the message, so a link takes its own by inverting fixed bits.
    function automatic [4:0] header_crc;
        input [7:0] period;
        reg   [10:0] message;
        reg   [4:0]  crc;
        integer      i;
        begin
            message = {period, 3'd0};
            crc     = 5'b11111;
            for (i = 10; i >= 0; i = i - 1)
                crc = {crc[3:0], 1'b0} ^ ((crc[4] ^ message[i]) ? 5'b00101 : 5'b00000);
            header_crc = crc;
        end
    endfunction

    function automatic [6:0] plus_one;
        input [6:0] value;
        reg         carry;
        integer     i;
        begin
            carry = 1'b1;
            for (i = 0; i < 7; i = i + 1) begin
                plus_one[i] = value[i] ^ carry;
                carry       = carry && value[i];
            end
        end
    endfunction

    // =========================================================================
    // Free cycle count
    // =========================================================================

    // Lane bit positions are counted on this, never on board time, so that a
    // board time reload cannot move a lane's alignment.
    always @(posedge clock) begin
        if (reset)
            cycle_count <= 7'd0;
        else
            cycle_count <= (cycle_count == 7'd95) ? 7'd0 : plus_one(cycle_count);
    end

    // =========================================================================
    // Board time at the lanes
    // =========================================================================

    // Offsets are in thirds of a ns, one bit being 5 of them. The offset of
    // the newest received bit from the expected first-bit time of the nearest
    // header is 4 m - ARRIVAL_BIAS, with m = 5 t - 3 (PIN_OFFSET - core
    // phase) and t the period time in link cycles, so every window and fold
    // limit is a fixed range of m. ARRIVAL_BIAS is the lane latency less the
    // board time lag and the five pipeline stages. The default was measured
    // with the primitive models and centres a lane without skew at core
    // phase 0.
    function automatic integer floor_quarter;
        input integer value;
        begin
            floor_quarter = (value >= 0) ? value / 4 : -((3 - value) / 4);
        end
    endfunction

    function automatic integer ceil_quarter;
        input integer value;
        begin
            ceil_quarter = -floor_quarter(-value);
        end
    endfunction

    localparam integer FOLD_DOWN = ceil_quarter(960 + ARRIVAL_BIAS);
    localparam integer FOLD_UP   = ceil_quarter(ARRIVAL_BIAS - 960);

    function automatic integer window_low;
        input integer age;
        begin
            window_low = ceil_quarter(5 * age + ARRIVAL_BIAS);
        end
    endfunction

    function automatic integer window_high;
        input integer age;
        begin
            window_high = floor_quarter(120 + 5 * age + ARRIVAL_BIAS);
        end
    endfunction

    // The fold decision sees the offset a cycle older than the unfolded
    // value, as in a pipeline with the limits one stage further on.
    reg  [8:0]         offset_1;
    reg  [8:0]         offset_2;
    reg  [6:0]         period_time_1;
    reg  [7:0]         period_1;
    reg                valid_1;
    reg  [9:0]         scaled_time_2;
    reg  [7:0]         period_2;
    reg                valid_2;
    reg  [11:0]        distance_3;
    reg  [11:0]        distance_3_fold;
    reg  [7:0]         period_3;
    reg                valid_3;
    reg                fold_down_4;
    reg                fold_up_4;
    reg  [3:0]         window_4;
    reg  [3:0]         window_4_down;
    reg  [3:0]         window_4_up;
    reg  [7:0]         expected_period_4;
    reg                valid_4;
    reg                search_gate;
    reg                search_open;
    reg  [9:0]         search_superframe;

    reg  [6:0] period_base;

    always @(*) begin
        case (time_superframe[1:0])
            2'd0:    period_base = 7'd0;
            2'd1:    period_base = 7'd24;
            2'd2:    period_base = 7'd48;
            default: period_base = 7'd72;
        endcase
    end

    wire [6:0] period_time_now = period_base + {2'b00, time_cycle};

    wire       fold_down_3;
    wire       fold_up_3;
    wire [3:0] window_3;
    wire [3:0] window_3_down;
    wire [3:0] window_3_up;

    range_compare #(.LOW (FOLD_DOWN), .HIGH (2047)) fold_down_check
        (.value (distance_3_fold), .in_range (fold_down_3));
    range_compare #(.LOW (-2048), .HIGH (FOLD_UP - 1)) fold_up_check
        (.value (distance_3_fold), .in_range (fold_up_3));

    genvar age;
    generate
        for (age = 0; age < 4; age = age + 1) begin : windows
            range_compare #(.LOW (window_low(age)), .HIGH (window_high(age))) unfolded
                (.value (distance_3), .in_range (window_3[age]));
            range_compare #(.LOW (window_low(age) + 480), .HIGH (window_high(age) + 480)) down
                (.value (distance_3_fold), .in_range (window_3_down[age]));
            range_compare #(.LOW (window_low(age) - 480), .HIGH (window_high(age) - 480)) up
                (.value (distance_3_fold), .in_range (window_3_up[age]));
        end
    endgenerate

    // nearest period, one up or down through gates
    reg [7:0] period_step;
    reg       period_carry;
    integer   period_bit;

    always @(*) begin
        period_carry = fold_up_3 || fold_down_3;
        for (period_bit = 0; period_bit < 8; period_bit = period_bit + 1) begin
            period_step[period_bit] = period_3[period_bit] ^ period_carry;
            period_carry            = period_carry && (period_3[period_bit] ^ fold_up_3);
        end
    end

    // PIN_OFFSET less the core phase, through gates
    reg [8:0] pin_less_phase;
    reg       pin_borrow;
    reg       pin_bit;
    integer   pin_index;

    always @(*) begin
        pin_borrow = time_core_phase;
        for (pin_index = 0; pin_index < 9; pin_index = pin_index + 1) begin
            pin_bit                   = (pin_index < 6) ? cfg_pin_offset[pin_index % 6] : 1'b0;
            pin_less_phase[pin_index] = pin_bit ^ pin_borrow;
            pin_borrow                = pin_borrow && !pin_bit;
        end
    end

    always @(posedge clock) begin
        offset_1 <= {pin_less_phase[7:0], 1'b0} + pin_less_phase;
        offset_2 <= offset_1;
    end

    always @(posedge clock) begin
        if (reset) begin
            valid_1      <= 1'b0;
            valid_2      <= 1'b0;
            valid_3      <= 1'b0;
            valid_4      <= 1'b0;
            time_ok      <= 1'b0;
            period_event <= 1'b0;
            time_restart <= 1'b0;
        end else begin
            valid_1 <= time_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            time_ok <= valid_4;

            period_event <= valid_4 && time_ok && (expected_period_4 != expected_period);

            // Held while the time is away, so that no search steps its
            // delays on the frozen header window of the last superframe.
            time_restart <= time_reload || !(valid_4 && time_ok);
        end

        // period time in link cycles, then times 5
        period_time_1   <= period_time_now;
        period_1        <= time_superframe[9:2];
        scaled_time_2   <= {1'b0, period_time_1, 2'b00} + {3'b000, period_time_1};
        period_2        <= period_1;
        distance_3      <= {2'b00, scaled_time_2} - {{3{offset_1[8]}}, offset_1};
        distance_3_fold <= {2'b00, scaled_time_2} - {{3{offset_2[8]}}, offset_2};
        period_3        <= period_2;

        // each range is tried folded both ways and chosen a stage later
        fold_down_4       <= fold_down_3;
        fold_up_4         <= fold_up_3;
        expected_period_4 <= period_step;
        window_4          <= window_3;
        window_4_down     <= window_3_down;
        window_4_up       <= window_3_up;

        // header end at age j passes the window when its first bit is within
        // 20 ns (60 thirds) of the expected time
        expected_period <= expected_period_4;
        header_window   <= fold_down_4 ? window_4_down : fold_up_4 ? window_4_up : window_4;
    end

    // First search after board time returns. A search needs board time, and
    // its first header period P must satisfy 640 P + 4 PIN_OFFSET + 200 >=
    // 160 q, q being the superframe that brought the time. The event of
    // period P comes with expected_period P + 1, so search_superframe holds
    // q + 4 and the gate tests 4 (P + 1) - (q + 4) >= -1, or -2 for
    // PIN_OFFSET 30 and above. This keeps the start clear of the crossing
    // jitter of the time.
    wire [9:0] search_distance = {expected_period_4, 2'b00} - search_superframe;

    // open from the first period that passes, whatever the state
    always @(posedge clock) begin
        if (reset || time_restart)
            search_open <= 1'b0;
        else if (period_event && search_gate)
            search_open <= 1'b1;
    end

    always @(posedge clock) begin
        if (time_reload || (valid_4 && !time_ok))
            search_superframe <= time_superframe[9:0] + 10'd4;
        search_gate <= !search_distance[9] || search_distance == 10'h3FF
                    || (search_distance == 10'h3FE && cfg_pin_offset >= 6'd30);
    end

    assign search_start = period_event && (search_open || search_gate);

    // Expected header of the coming period, for link 0
    always @(posedge clock) begin
        expected_check <= header_crc(expected_period_4);
        pattern_period <= expected_period;
        pattern_check  <= expected_check;
    end

    // =========================================================================
    // Check frame offset
    // =========================================================================

    always @(posedge clock)
        check_offset <= 7'd126 - {2'b00, cfg_send_window};

endmodule

`default_nettype wire
