// =============================================================================
// tb_clock_reset.v
// Clock unit frequencies, resets, core phase and reference loss
// =============================================================================

`timescale 1ns / 1ps

module tb_clock_reset;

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

    // -------------------------------------------------------------------------
    // Reference and PHY receive clock
    // -------------------------------------------------------------------------

    // Reference rising edges at 4k + 1 ns, so board time parity is that of k
    reg ref_enable = 1'b1;
    reg ref_clk = 1'b0;
    reg rgmii_rxc = 1'b0;

    initial begin
        #1.0;
        forever begin
            if (ref_enable) begin
                ref_clk = 1'b1;
                #2.0;
                ref_clk = 1'b0;
                #2.0;
            end else begin
                #4.0;
            end
        end
    end

    initial begin
        #3.0;
        forever begin
            rgmii_rxc = ~rgmii_rxc;
            #4.0;
        end
    end

    reg soft_reset_core = 1'b0;
    reg soft_reset_control = 1'b0;
    reg soft_reset_link_left = 1'b0;
    reg soft_reset_link_right = 1'b0;
    reg soft_reset_rgmii = 1'b0;

    wire trig_eclk, core_clk, control_clk, rgmii_tx_clk, rgmii_tx_clk90;
    wire link_right_eclk, link_right_clk;
    wire link_left_eclk, link_left_clk, rgmii_rx_clk, monitor_clk;
    wire trig_gear_reset, link_right_gear_reset, link_left_gear_reset;
    wire core_reset, control_reset, link_right_reset, link_left_reset;
    wire rgmii_tx_reset, rgmii_rx_reset, monitor_reset;
    wire trig_pll_lock, link_pll_lock, ref_lost;

    clock_reset dut (
        .ref_clk               (ref_clk),
        .rgmii_rxc             (rgmii_rxc),
        .soft_reset_core       (soft_reset_core),
        .soft_reset_control    (soft_reset_control),
        .soft_reset_link_left  (soft_reset_link_left),
        .soft_reset_link_right (soft_reset_link_right),
        .soft_reset_rgmii      (soft_reset_rgmii),
        .trig_eclk             (trig_eclk),
        .core_clk              (core_clk),
        .control_clk           (control_clk),
        .rgmii_tx_clk          (rgmii_tx_clk),
        .rgmii_tx_clk90        (rgmii_tx_clk90),
        .link_right_eclk       (link_right_eclk),
        .link_right_clk        (link_right_clk),
        .link_left_eclk        (link_left_eclk),
        .link_left_clk         (link_left_clk),
        .rgmii_rx_clk          (rgmii_rx_clk),
        .monitor_clk           (monitor_clk),
        .trig_gear_reset       (trig_gear_reset),
        .link_right_gear_reset (link_right_gear_reset),
        .link_left_gear_reset  (link_left_gear_reset),
        .core_reset            (core_reset),
        .control_reset         (control_reset),
        .link_right_reset      (link_right_reset),
        .link_left_reset       (link_left_reset),
        .rgmii_tx_reset        (rgmii_tx_reset),
        .rgmii_rx_reset        (rgmii_rx_reset),
        .monitor_reset         (monitor_reset),
        .trig_pll_lock         (trig_pll_lock),
        .link_pll_lock         (link_pll_lock),
        .ref_lost              (ref_lost)
    );

    // -------------------------------------------------------------------------
    // Clock period monitors
    // -------------------------------------------------------------------------

    real    core_rise = 0.0, core_period = 0.0;
    real    control_rise = 0.0, control_period = 0.0;
    real    tx_rise = 0.0, tx_period = 0.0, tx90_rise = 0.0;
    real    left_rise = 0.0, left_period = 0.0;
    real    right_rise = 0.0, right_period = 0.0;
    real    trig_eclk_rise = 0.0, trig_eclk_period = 0.0;
    real    left_eclk_rise = 0.0, left_eclk_period = 0.0;
    real    right_eclk_rise = 0.0, right_eclk_period = 0.0;
    integer core_edges = 0;

    always @(posedge core_clk) begin
        core_period = $realtime - core_rise;
        core_rise   = $realtime;
        core_edges  = core_edges + 1;
    end

    always @(posedge control_clk) begin
        control_period = $realtime - control_rise;
        control_rise   = $realtime;
    end

    always @(posedge rgmii_tx_clk) begin
        tx_period = $realtime - tx_rise;
        tx_rise   = $realtime;
    end

    always @(posedge rgmii_tx_clk90)
        tx90_rise = $realtime;

    always @(posedge link_left_clk) begin
        left_period = $realtime - left_rise;
        left_rise   = $realtime;
    end

    always @(posedge link_right_clk) begin
        right_period = $realtime - right_rise;
        right_rise   = $realtime;
    end

    always @(posedge trig_eclk) begin
        trig_eclk_period = $realtime - trig_eclk_rise;
        trig_eclk_rise   = $realtime;
    end

    always @(posedge link_left_eclk) begin
        left_eclk_period = $realtime - left_eclk_rise;
        left_eclk_rise   = $realtime;
    end

    always @(posedge link_right_eclk) begin
        right_eclk_period = $realtime - right_eclk_rise;
        right_eclk_rise   = $realtime;
    end

    // Every domain reset must fall on a rising edge of its own clock. The
    // offset to the last rise is 0 or one period, depending on which of the
    // two monitors runs first.
    real core_reset_offset, control_reset_offset, left_reset_offset, right_reset_offset;

    always @(negedge core_reset)       core_reset_offset    = $realtime - core_rise;
    always @(negedge control_reset)    control_reset_offset = $realtime - control_rise;
    always @(negedge link_left_reset)  left_reset_offset    = $realtime - left_rise;
    always @(negedge link_right_reset) right_reset_offset   = $realtime - right_rise;

    // The rgmii resets are asserted on their own clocks as well
    real tx_reset_rise_offset, rx_rise, rx_reset_rise_offset;

    always @(posedge rgmii_rx_clk)     rx_rise              = $realtime;
    always @(posedge rgmii_tx_reset)   tx_reset_rise_offset = $realtime - tx_rise;
    always @(posedge rgmii_rx_reset)   rx_reset_rise_offset = $realtime - rx_rise;

    function near;
        input real value;
        input real expected;
        input real tolerance;
        begin
            near = (value - expected <= tolerance) && (expected - value <= tolerance);
        end
    endfunction

    function on_edge;
        input real offset;
        input real period;
        begin
            on_edge = near(offset, 0.0, 0.002) || near(offset, period, 0.002);
        end
    endfunction

    task check_clocks;
        begin
            repeat (20) @(posedge control_clk);
            #0.5;
            check(near(core_period, 8.0, 0.002), "core clock is 125 MHz");
            check(near(control_period, 16.0, 0.002), "control clock is 62.5 MHz");
            check(near(tx_period, 8.0, 0.002), "rgmii_tx clock is 125 MHz");
            check(near(tx90_rise - tx_rise, 2.0, 0.002) || near(tx90_rise - tx_rise, -6.0, 0.002),
                  "rgmii_tx_clk90 lags by 2 ns");
            check(near(left_period, 20.0 / 3.0, 0.003), "link_left clock is 150 MHz");
            check(near(right_period, 20.0 / 3.0, 0.003), "link_right clock is 150 MHz");
            check(near(trig_eclk_period, 4.0, 0.002), "trigger edge clock is 250 MHz");
            check(near(left_eclk_period, 10.0 / 3.0, 0.003), "left edge clock is 300 MHz");
            check(near(right_eclk_period, 10.0 / 3.0, 0.003), "right edge clock is 300 MHz");
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer core_phase;
    integer expected_phase;
    integer anchor_ps;
    real    lost_at, back_at, stall_at;
    integer edges_at_loss;

    initial begin
        check(ref_lost, "ref_lost high from power-up");

        // Start-up: lock, gearing sequence, reset release
        wait (!core_reset && !control_reset && !link_left_reset && !link_right_reset
              && !rgmii_tx_reset && !rgmii_rx_reset);
        $display("INFO: all domains out of reset at %0.1f ns", $realtime);
        check(trig_pll_lock && link_pll_lock, "both PLLs locked before reset release");
        check(!trig_gear_reset && !link_right_gear_reset && !link_left_gear_reset, "gearing released");
        check(on_edge(core_reset_offset, 8.0), "core reset falls on a core clock edge");
        check(on_edge(control_reset_offset, 16.0), "control reset falls on its clock edge");
        check(on_edge(left_reset_offset, 20.0 / 3.0), "link_left reset falls on its clock edge");
        check(on_edge(right_reset_offset, 20.0 / 3.0), "link_right reset falls on its clock edge");
        #200.0;
        check(!ref_lost, "ref_lost low once locked");
        check_clocks;

        // Core phase against board time (reference edges at 4k + 1 ns)
        core_phase = $rtoi($floor((core_rise - 0.05 - 1.0) / 4.0 + 0.5)) % 2;
        $display("INFO: core_phase %0d", core_phase);
        if ($value$plusargs("CLKDIVF_ANCHOR_PS=%d", anchor_ps)) begin
            if (!$value$plusargs("CLKDIVF_PHASE=%d", expected_phase))
                expected_phase = 0;
            check(core_phase == expected_phase, "anchored divider gives the forced core phase");
        end

        // Soft reset of one domain leaves the others running
        soft_reset_core = 1'b1;
        #1.0;
        check(core_reset, "soft reset asserts the core reset at once");
        #100.0;
        check(!control_reset && !link_left_reset && !link_right_reset && !rgmii_tx_reset,
              "soft core reset touches no other domain");
        soft_reset_core = 1'b0;
        #40.0;
        check(!core_reset, "core reset released within five core cycles");
        check(on_edge(core_reset_offset, 8.0), "core reset release is synchronous");

        soft_reset_link_left = 1'b1;
        soft_reset_rgmii = 1'b1;
        #1.0;
        check(link_left_reset, "soft reset asserts the link_left reset at once");
        check(!rgmii_tx_reset && !rgmii_rx_reset, "rgmii resets wait for their second clock edge");
        #20.0;
        check(rgmii_tx_reset && rgmii_rx_reset, "soft reset of rgmii");
        check(on_edge(tx_reset_rise_offset, 8.0), "rgmii_tx reset rises on its clock edge");
        check(on_edge(rx_reset_rise_offset, 8.0), "rgmii_rx reset rises on its clock edge");
        check(!core_reset && !link_right_reset && !control_reset, "other domains untouched");
        soft_reset_link_left = 1'b0;
        soft_reset_rgmii = 1'b0;
        #50.0;
        check(!link_left_reset && !rgmii_tx_reset && !rgmii_rx_reset, "link_left and rgmii released");

        // Core clock stall with the PLL still locked
        force dut.trig_eclk_stop = 1'b1;
        stall_at = $realtime;
        wait (ref_lost);
        check($realtime - stall_at < 1000.0, "missing core ticks raise ref_lost within 1 us");
        $display("INFO: core stall detected after %0.1f ns", $realtime - stall_at);
        #1.0;
        check(trig_pll_lock, "PLL still locked during the stall");
        check(core_reset, "ref_lost holds the core in reset");
        // Forced back to the driven value first, since some simulators keep
        // a released value until the driver next assigns it
        force dut.trig_eclk_stop = 1'b0;
        release dut.trig_eclk_stop;
        wait (!ref_lost);
        #200.0;
        check(!core_reset, "core leaves reset after the stall");

        // Reference loss: ref_lost within 1 us, edge clocks keep running
        ref_enable = 1'b0;
        lost_at = $realtime;
        edges_at_loss = core_edges;
        wait (ref_lost);
        check($realtime - lost_at < 1000.0, "reference loss raises ref_lost within 1 us");
        $display("INFO: reference loss detected after %0.1f ns", $realtime - lost_at);
        #1.0;
        check(core_reset, "core held in reset while the reference is lost");
        #2000.0;
        check(core_edges - edges_at_loss > 200, "core clock keeps running without the reference");
        check(ref_lost, "ref_lost held while the reference is lost");

        ref_enable = 1'b1;
        back_at = $realtime;
        wait (!ref_lost && !core_reset);
        $display("INFO: core out of reset %0.1f ns after the reference returned", $realtime - back_at);
        check($realtime - back_at > 3000.0, "recovery waits for PLL lock");
        check_clocks;

        if (errors == 0)
            $display("PASS tb_clock_reset");
        else
            $display("FAIL tb_clock_reset with %0d errors", errors);
        $finish;
    end

    initial begin
        #30000.0;
        $display("FAIL tb_clock_reset timed out");
        $finish;
    end

endmodule
