// =============================================================================
// CLKDIVF.v
// Behavioural model of the edge clock divider
// =============================================================================

`timescale 1ns / 1ps

// Only DIV "2.0" is modelled. CDIVX toggles on rising edges of CLKI and lags
// them by SIM_DELAY_NS, so that gearing models clocked by both see the edge
// clock first. RST holds CDIVX low.
//
// The start phase picks the CLKI rising edge on which CDIVX first rises after
// RST falls. In relative mode (the default) the phase counts edges: 0 rises
// on the first edge, 1 on the second. With +CLKDIVF_ANCHOR_PS=<t> the phase
// is absolute: CDIVX rises on edges an even (phase 0) or odd (phase 1)
// number of CLKI periods after time t. The phase comes from SIM_START_PHASE,
// or from +CLKDIVF_PHASE=<0|1> for every instance. A rising ALIGNWD holds
// CDIVX for one extra CLKI period.
module CLKDIVF #(
    parameter         GSR             = "DISABLED",
    parameter         DIV             = "2.0",
    parameter integer SIM_START_PHASE = 0,
    parameter real    SIM_DELAY_NS    = 0.05
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    integer start_phase;
    integer anchor_ps;
    reg     absolute;
    integer skip;
    reg     running;
    reg     align_seen;
    real    last_edge;
    real    input_period;
    integer periods;

    initial begin
        if (DIV != "2.0") begin
            $display("CLKDIVF %m: DIV %0s is not modelled", DIV);
            $finish;
        end
        start_phase = SIM_START_PHASE;
        if ($value$plusargs("CLKDIVF_PHASE=%d", start_phase))
            start_phase = start_phase % 2;
        absolute = $value$plusargs("CLKDIVF_ANCHOR_PS=%d", anchor_ps);
        CDIVX        = 1'b0;
        skip         = start_phase;
        running      = 1'b0;
        align_seen   = 1'b0;
        last_edge    = -1.0;
        input_period = 0.0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (last_edge >= 0.0 && !RST)
            input_period = $realtime - last_edge;
        if (!RST)
            last_edge = $realtime;

        if (RST) begin
            CDIVX   <= #(SIM_DELAY_NS) 1'b0;
            running = 1'b0;
            skip    = start_phase;
            // the gap across the reset is no input period
            last_edge = -1.0;
        end else if (!running) begin
            if (absolute && input_period > 0.0) begin
                periods = $rtoi($floor(($realtime - anchor_ps / 1000.0) / input_period + 0.5));
                if ((periods % 2 + 2) % 2 == start_phase % 2) begin
                    running = 1'b1;
                    CDIVX   <= #(SIM_DELAY_NS) 1'b1;
                end
            end else if (!absolute) begin
                if (skip == 0) begin
                    running = 1'b1;
                    CDIVX   <= #(SIM_DELAY_NS) 1'b1;
                end else begin
                    skip = skip - 1;
                end
            end
        end else if (ALIGNWD && !align_seen) begin
            align_seen = 1'b1;
        end else begin
            CDIVX <= #(SIM_DELAY_NS) ~CDIVX;
        end
        if (!ALIGNWD)
            align_seen = 1'b0;
    end

endmodule
