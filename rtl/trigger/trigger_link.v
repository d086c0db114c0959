// ============================================================================
// trigger_link.v
// Trigger word serializer and frame clock
// ============================================================================

`default_nettype none

module trigger_link #(
    parameter SERIALIZERS = 1
) (
    input  wire        clock,
    input  wire        reset,
    // Used only with the serializers in place
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        edge_clock,
    input  wire        gear_reset,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        word_valid,
    input  wire [63:0] word,
    input  wire [1:0]  state,
    input  wire        clock_start,
    input  wire        shift,

    output wire [19:0] lane_bits,
    output wire [3:0]  trig_data,
    output wire        trig_clk
);

    // ------------------------------------------------------------------------
    // Word and frame clock shift registers
    // ------------------------------------------------------------------------

    reg [63:0] data_hold;
    reg [15:0] clock_hold;
    reg        data_enable;

    // state[1] comes from the monitor domain, state[0] from this one
    reg        lost_meta, lost_sync;

    always @(posedge clock) begin
        lost_meta <= state[1];
        lost_sync <= lost_meta;
    end

    integer d, e, k;

    // The cluster queue offers only words handed over before a core reset,
    // so a word is taken whatever the reset and sent whole. The word
    // registers have no reset and shift zeros in behind it. A clock loss
    // still stops the data at once.
    always @(posedge clock) begin
        if (lost_sync)
            data_enable <= 1'b0;
        else if (word_valid)
            data_enable <= !state[0];

        if (word_valid) begin
            data_hold <= word;
        end else begin
            for (d = 0; d < 4; d = d + 1) begin
                data_hold[16*d +: 16] <= {data_hold[16*d +: 12], 4'd0};
            end
        end
    end

    initial begin
        data_hold   = 64'd0;
        data_enable = 1'b0;
    end

    // Each frame clock word starts with clock_start, with or without a word,
    // and the clock stays low between words. The timeline sends the strobes
    // through a core reset as well, so the clock runs on at its own phase and
    // has no reset. After a clock loss it stays at zero until the first word
    // that starts after the core reset held by the loss, so that it does not
    // resume in the middle of a word.
    reg clock_quiet;

    always @(posedge clock) begin
        if (clock_start)
            clock_hold <= 16'hFF00;
        else
            clock_hold <= {clock_hold[11:0], 4'd0};
        clock_quiet <= lost_sync || (clock_quiet && (reset || !clock_start));
    end

    initial begin
        clock_hold  = 16'd0;
        clock_quiet = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Two-bit shift
    // ------------------------------------------------------------------------

    // Lane l = 0 to 3 carries word bits 16 l + 15 to 16 l, lane 4 the clock.
    // The shift is taken with each frame clock word, so that a change of
    // core_phase at a load moves neither the word in progress nor its clock.
    reg         word_shift;
    reg  [19:0] group;
    reg  [9:0]  previous;
    reg  [19:0] lane_register;

    always @(*) begin
        for (e = 0; e < 4; e = e + 1) begin
            group[4*e +: 4] = data_enable ? data_hold[16*e + 12 +: 4] : 4'd0;
        end
        group[16 +: 4] = clock_quiet ? 4'd0 : clock_hold[15:12];
    end

    // The held bits are cleared while the shift is off, so that a word that
    // turns it on starts from zeros and not from the end of the last word.
    always @(posedge clock) begin
        for (k = 0; k < 5; k = k + 1) begin
            previous[2*k +: 2] <= word_shift ? group[4*k +: 2] : 2'd0;
            if (word_shift) begin
                lane_register[4*k +: 4] <= {previous[2*k +: 2], group[4*k + 2 +: 2]};
            end else begin
                lane_register[4*k +: 4] <= group[4*k +: 4];
            end
        end
    end

    always @(posedge clock) begin
        if (clock_start)
            word_shift <= shift;
    end

    initial begin
        previous      = 10'd0;
        lane_register = 20'd0;
        word_shift    = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Clock-lost gate
    // ------------------------------------------------------------------------

    // state[1] is the reference-lost flop of the monitor domain. It gates the
    // serializer inputs after the last core flop, so the pins go to zero on
    // the next edge clock word whatever state the core logic is in.
    assign lane_bits = lane_register & {20{!state[1]}};

    // ------------------------------------------------------------------------
    // Serializers
    // ------------------------------------------------------------------------

    genvar l;
    generate
        if (SERIALIZERS != 0) begin : serializers
            for (l = 0; l < 4; l = l + 1) begin : data_lane
                lane_tx serializer (
                    .eclk       (edge_clock),
                    .sclk       (clock),
                    .gear_reset (gear_reset),
                    .bits       (lane_bits[4*l +: 4]),
                    .pad        (trig_data[l])
                );
            end

            lane_tx clock_serializer (
                .eclk       (edge_clock),
                .sclk       (clock),
                .gear_reset (gear_reset),
                .bits       (lane_bits[16 +: 4]),
                .pad        (trig_clk)
            );
        end else begin : no_serializers
            assign trig_data = 4'd0;
            assign trig_clk  = 1'b0;
        end
    endgenerate

endmodule

`default_nettype wire
