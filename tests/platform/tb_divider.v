// =============================================================================
// tb_divider.v
// ECLKSYNCB stop and CLKDIVF ratio and start phase
// =============================================================================

`timescale 1ns / 1ps

module tb_divider;

    integer errors = 0;

    task check;
        input condition;
        input [8*96-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL: %0s at %0t ps", message, $time);
            end
        end
    endtask

    // Edge clock rises at 4k + 1 ns
    reg eclk_in = 1'b0;

    initial begin
        #1.0;
        forever begin
            eclk_in = 1'b1;
            #2.0;
            eclk_in = 1'b0;
            #2.0;
        end
    end

    reg stop = 1'b1;
    reg reset = 1'b1;
    reg align = 1'b0;

    wire eclk;
    wire sclk_phase0, sclk_phase1;

    ECLKSYNCB sync (.ECLKI (eclk_in), .STOP (stop), .ECLKO (eclk));

    CLKDIVF #(.DIV ("2.0"), .SIM_START_PHASE (0)) divider0 (
        .CLKI (eclk), .RST (reset), .ALIGNWD (align), .CDIVX (sclk_phase0)
    );

    CLKDIVF #(.DIV ("2.0"), .SIM_START_PHASE (1)) divider1 (
        .CLKI (eclk), .RST (reset), .ALIGNWD (1'b0), .CDIVX (sclk_phase1)
    );

    // -------------------------------------------------------------------------
    // Pulse width and edge monitors
    // -------------------------------------------------------------------------

    real    eclk_change = 0.0;
    real    shortest_eclk = 100.0;
    real    eclk_rise_time;
    integer eclk_rises = 0;

    always @(eclk) begin
        if (eclk_change > 0.0 && $realtime - eclk_change < shortest_eclk)
            shortest_eclk = $realtime - eclk_change;
        eclk_change = $realtime;
        if (eclk) begin
            eclk_rises     = eclk_rises + 1;
            eclk_rise_time = $realtime;
        end
    end

    real    phase0_rise = -1.0, phase1_rise = -1.0;
    real    phase0_period, phase0_high, phase0_fall;
    integer phase0_rises = 0, phase1_rises = 0;
    integer phase0_first_edge = -1, phase1_first_edge = -1;

    always @(posedge sclk_phase0) begin
        if (phase0_rise >= 0.0)
            phase0_period = $realtime - phase0_rise;
        phase0_rise  = $realtime;
        phase0_rises = phase0_rises + 1;
        if (phase0_first_edge < 0)
            phase0_first_edge = eclk_rises;
    end

    always @(negedge sclk_phase0) begin
        phase0_high = $realtime - phase0_rise;
        phase0_fall = $realtime;
    end

    always @(posedge sclk_phase1) begin
        phase1_rise  = $realtime;
        phase1_rises = phase1_rises + 1;
        if (phase1_first_edge < 0)
            phase1_first_edge = eclk_rises;
    end

    integer anchor_ps;
    integer start_phase;
    integer rises_before;
    integer periods;
    integer released_at_edge;
    integer toggle;

    initial begin
        // STOP takes two edge clock cycles to gate, then holds the edge
        // clock low while the divider sits in reset
        #12.0;
        rises_before = eclk_rises;
        #38.0;
        check(eclk_rises == rises_before, "STOP holds the edge clock low");
        check(phase0_rises == 0 && phase1_rises == 0, "RST holds CDIVX low");
        reset = 1'b0;
        #20.0;
        released_at_edge = eclk_rises;
        stop = 1'b0;
        #200.0;

        if ($value$plusargs("CLKDIVF_ANCHOR_PS=%d", anchor_ps)) begin
            // Absolute phase: the first rise is an even or odd number of
            // edge clock periods after the anchor, for both instances
            if (!$value$plusargs("CLKDIVF_PHASE=%d", start_phase))
                start_phase = 0;
            periods = $rtoi($floor((phase0_rise - 0.05 - anchor_ps / 1000.0) / 4.0 + 0.5));
            check(periods % 2 == start_phase, "absolute phase of instance 0");
            periods = $rtoi($floor((phase1_rise - 0.05 - anchor_ps / 1000.0) / 4.0 + 0.5));
            check(periods % 2 == start_phase, "absolute phase of instance 1");
            $display("INFO: anchored phase %0d, CDIVX rises at %0.3f ns", start_phase, phase0_rise);
        end else begin
            check(phase0_first_edge == released_at_edge + 1, "phase 0 rises on the first edge after release");
            check(phase1_first_edge == released_at_edge + 2, "phase 1 rises on the second edge after release");
        end

        check(phase0_period > 7.999 && phase0_period < 8.001, "CDIVX period is two edge clock periods");
        check(phase0_high > 3.999 && phase0_high < 4.001, "CDIVX duty cycle is 50 %");
        check(phase0_rise - eclk_rise_time < 0.1 || phase0_rise - eclk_rise_time > 3.9,
              "CDIVX follows an edge clock rising edge");

        // Stop and start at awkward times, never a short edge clock pulse
        for (toggle = 0; toggle < 20; toggle = toggle + 1) begin
            #(7.3 + toggle * 0.37);
            stop = ~stop;
        end
        stop = 1'b0;
        #100.0;
        check(shortest_eclk > 1.999, "ECLKSYNCB never emits a short pulse");

        // ALIGNWD holds CDIVX for one extra edge clock period
        @(posedge sclk_phase0);
        #1.0;
        align = 1'b1;
        #10.0;
        align = 1'b0;
        @(posedge sclk_phase0);
        #0.01;
        check(phase0_period > 11.999 && phase0_period < 12.001, "ALIGNWD slips CDIVX by one edge clock period");

        // A reset with the edge clock running, as at a gearing restart after
        // a PLL relock, restarts on the anchored phase again
        if ($value$plusargs("CLKDIVF_ANCHOR_PS=%d", anchor_ps)) begin
            for (toggle = 0; toggle < 2; toggle = toggle + 1) begin
                #3.3;
                reset = 1'b1;
                #(57.7 + 8.0 * toggle);
                reset = 1'b0;
                #60.0;
                periods = $rtoi($floor((phase0_rise - 0.05 - anchor_ps / 1000.0) / 4.0 + 0.5));
                check(periods % 2 == start_phase, "absolute phase of instance 0 after a reset");
                periods = $rtoi($floor((phase1_rise - 0.05 - anchor_ps / 1000.0) / 4.0 + 0.5));
                check(periods % 2 == start_phase, "absolute phase of instance 1 after a reset");
            end
        end

        if (errors == 0)
            $display("PASS tb_divider");
        else
            $display("FAIL tb_divider with %0d errors", errors);
        $finish;
    end

endmodule
