// =============================================================================
// clock_reset.v
// PLLs, edge clocks, domain resets and clock monitor
// =============================================================================

`default_nettype none

// The monitor domain has no reset but the configuration values of its flops
/* verilator lint_off PROCASSINIT */

module clock_reset (
    input  wire ref_clk,
    input  wire rgmii_rxc,

    input  wire soft_reset_core,
    input  wire soft_reset_control,
    input  wire soft_reset_link_left,
    input  wire soft_reset_link_right,
    input  wire soft_reset_rgmii,

    output wire trig_eclk,
    output wire core_clk,
    output wire control_clk,
    output wire rgmii_tx_clk,
    output wire rgmii_tx_clk90,
    output wire link_right_eclk,
    output wire link_right_clk,
    output wire link_left_eclk,
    output wire link_left_clk,
    output wire rgmii_rx_clk,
    output wire monitor_clk,

    output wire trig_gear_reset,
    output wire link_right_gear_reset,
    output wire link_left_gear_reset,

    output wire core_reset,
    output wire control_reset,
    output wire link_right_reset,
    output wire link_left_reset,
    output wire rgmii_tx_reset,
    output wire rgmii_rx_reset,
    output wire monitor_reset,

    output wire trig_pll_lock,
    output wire link_pll_lock,
    output wire ref_lost
);

    // -------------------------------------------------------------------------
    // Monitor clock and power-on reset
    // -------------------------------------------------------------------------

    // 310 MHz / 8
    OSCG #(.DIV(8)) monitor_osc (.OSC(monitor_clk));

    reg [4:0] power_on_count = 5'd0;
    reg       power_on_reset = 1'b1;

    always @(posedge monitor_clk) begin
        if (power_on_count != 5'd31)
            power_on_count <= power_on_count + 5'd1;
        power_on_reset <= (power_on_count != 5'd31);
    end

    assign monitor_reset = power_on_reset;

    // -------------------------------------------------------------------------
    // PLL UR: trigger edge clock, control and RGMII transmit
    // -------------------------------------------------------------------------

    wire trig_pll_clkop;
    wire trig_pll_feedback;

    // VCO 500 MHz, CLKOS3 one VCO period (90 degrees) behind CLKOS2
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "250" *)
    (* FREQUENCY_PIN_CLKOP = "250" *)
    (* FREQUENCY_PIN_CLKOS = "62.5" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* FREQUENCY_PIN_CLKOS3 = "125" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .FEEDBK_PATH      ("INT_OP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (2),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (8),
        .CLKOS_CPHASE     (7),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (4),
        .CLKOS2_CPHASE    (3),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (4),
        .CLKOS3_CPHASE    (4),
        .CLKOS3_FPHASE    (0)
    ) trig_pll (
        .CLKI         (ref_clk),
        .CLKFB        (trig_pll_feedback),
        .CLKINTFB     (trig_pll_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b1),
        .ENCLKOS3     (1'b1),
        .CLKOP        (trig_pll_clkop),
        .CLKOS        (control_clk),
        .CLKOS2       (rgmii_tx_clk),
        .CLKOS3       (rgmii_tx_clk90),
        .LOCK         (trig_pll_lock),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // -------------------------------------------------------------------------
    // PLL UL: left and right edge clocks
    // -------------------------------------------------------------------------

    wire link_pll_clkop;
    wire link_pll_feedback;

    // 250 MHz x 6 / 5, VCO 600 MHz
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "250" *)
    (* FREQUENCY_PIN_CLKOP = "300" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (5),
        .CLKFB_DIV        (6),
        .FEEDBK_PATH      ("INT_OP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (2),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0)
    ) link_pll (
        .CLKI         (ref_clk),
        .CLKFB        (link_pll_feedback),
        .CLKINTFB     (link_pll_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (link_pll_clkop),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (link_pll_lock),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // -------------------------------------------------------------------------
    // Edge clocks and dividers
    // -------------------------------------------------------------------------

    wire trig_eclk_stop;
    wire trig_ready;
    wire right_eclk_stop;
    wire right_ready;
    wire left_eclk_stop;
    wire left_ready;
    wire right_bridge_clock;

    ECLKSYNCB trig_eclk_sync (
        .ECLKI (trig_pll_clkop),
        .STOP  (trig_eclk_stop),
        .ECLKO (trig_eclk)
    );

    CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) core_divider (
        .CLKI    (trig_eclk),
        .RST     (trig_gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (core_clk)
    );

    // The right-side dividers take CLKDIV0 from ECLK0 and CLKDIV1 from ECLK1
    // of banks 2 and 3, and the trigger link holds bank 2 ECLK0, so the
    // neighbor lanes and their divider need bank 3 ECLK1. The left edge clock
    // bridge drives ECLK1 of every bank, and nextpnr keeps a bridged clock on
    // that index, so PLL UL feeds the right side through it.
    ECLKBRIDGECS right_bridge (
        .CLK0   (link_pll_clkop),
        .CLK1   (),
        .SEL    (1'b0),
        .ECSOUT (right_bridge_clock)
    );

    ECLKSYNCB right_eclk_sync (
        .ECLKI (right_bridge_clock),
        .STOP  (right_eclk_stop),
        .ECLKO (link_right_eclk)
    );

    CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) right_divider (
        .CLKI    (link_right_eclk),
        .RST     (link_right_gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (link_right_clk)
    );

    // One edge clock serves banks 7 and 6 through the neighbor connection, so
    // every digitizer lane shares one edge clock and one divider.
    ECLKSYNCB left_eclk_sync (
        .ECLKI (link_pll_clkop),
        .STOP  (left_eclk_stop),
        .ECLKO (link_left_eclk)
    );

    CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) left_divider (
        .CLKI    (link_left_eclk),
        .RST     (link_left_gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (link_left_clk)
    );

    assign rgmii_rx_clk = rgmii_rxc;

    // -------------------------------------------------------------------------
    // Gearing start sequences
    // -------------------------------------------------------------------------

    clock_reset_gearing trig_gearing (
        .monitor_clk   (monitor_clk),
        .monitor_reset (power_on_reset),
        .pll_lock      (trig_pll_lock),
        .eclk_stop     (trig_eclk_stop),
        .gear_reset    (trig_gear_reset),
        .ready         (trig_ready)
    );

    clock_reset_gearing right_gearing (
        .monitor_clk   (monitor_clk),
        .monitor_reset (power_on_reset),
        .pll_lock      (link_pll_lock),
        .eclk_stop     (right_eclk_stop),
        .gear_reset    (link_right_gear_reset),
        .ready         (right_ready)
    );

    clock_reset_gearing left_gearing (
        .monitor_clk   (monitor_clk),
        .monitor_reset (power_on_reset),
        .pll_lock      (link_pll_lock),
        .eclk_stop     (left_eclk_stop),
        .gear_reset    (link_left_gear_reset),
        .ready         (left_ready)
    );

    // -------------------------------------------------------------------------
    // Domain resets
    // -------------------------------------------------------------------------

    clock_reset_release core_reset_sync (
        .clk   (core_clk),
        .hold  (ref_lost | soft_reset_core),
        .reset (core_reset)
    );

    clock_reset_release control_reset_sync (
        .clk   (control_clk),
        .hold  (~trig_ready | soft_reset_control),
        .reset (control_reset)
    );

    clock_reset_release #(
        .SYNC_ASSERT (1)
    ) rgmii_tx_reset_sync (
        .clk   (rgmii_tx_clk),
        .hold  (~trig_ready | soft_reset_rgmii),
        .reset (rgmii_tx_reset)
    );

    clock_reset_release #(
        .SYNC_ASSERT (1)
    ) rgmii_rx_reset_sync (
        .clk   (rgmii_rx_clk),
        .hold  (power_on_reset | soft_reset_rgmii),
        .reset (rgmii_rx_reset)
    );

    clock_reset_release link_right_reset_sync (
        .clk   (link_right_clk),
        .hold  (~right_ready | soft_reset_link_right),
        .reset (link_right_reset)
    );

    clock_reset_release link_left_reset_sync (
        .clk   (link_left_clk),
        .hold  (~left_ready | soft_reset_link_left),
        .reset (link_left_reset)
    );

    // -------------------------------------------------------------------------
    // Reference loss monitor
    // -------------------------------------------------------------------------

    // Free-running so that the monitor still sees ticks while the core is reset
    reg [3:0] core_tick_count = 4'd0;

    always @(posedge core_clk)
        core_tick_count <= core_tick_count + 4'd1;

    // The tick toggles every 64 ns. 24 monitor cycles without a toggle flag a
    // stall inside 1 us even with the oscillator 15 % slow, and the divider
    // restart of the gearing sequence (12 cycles) stays below it.
    localparam [4:0] TICK_TIMEOUT = 5'd24;

    (* ASYNC_REG = "TRUE" *) reg [2:0] core_tick_sync = 3'd0;
    (* ASYNC_REG = "TRUE" *) reg [1:0] trig_lock_sync = 2'd0;
    reg [4:0] tick_timeout = 5'd0;
    reg       ref_lost_reg = 1'b1;

    always @(posedge monitor_clk) begin
        core_tick_sync <= {core_tick_sync[1:0], core_tick_count[3]};
        trig_lock_sync <= {trig_lock_sync[0], trig_pll_lock};

        if (core_tick_sync[2] != core_tick_sync[1])
            tick_timeout <= 5'd0;
        else if (tick_timeout != TICK_TIMEOUT)
            tick_timeout <= tick_timeout + 5'd1;

        ref_lost_reg <= power_on_reset | ~trig_lock_sync[1] | ~trig_ready
                        | (tick_timeout == TICK_TIMEOUT);
    end

    assign ref_lost = ref_lost_reg;

endmodule

// =============================================================================
// Gearing start sequence
// =============================================================================

// Stops the edge clock, resets the divider and the I/O gearing, then restarts
// the edge clock, so that every IDDRX2F and ODDRX2F on the edge clock starts
// on the same edge as its divided clock. Runs at power-up and after every
// relock. A lock loss alone leaves the clocks running.
module clock_reset_gearing (
    input  wire monitor_clk,
    input  wire monitor_reset,
    input  wire pll_lock,
    output reg  eclk_stop,
    output reg  gear_reset,
    output reg  ready
);

    localparam [2:0] WAIT_LOCK       = 3'd0,
                     STOP_CLOCK      = 3'd1,
                     RESET_DIVIDER   = 3'd2,
                     RELEASE_DIVIDER = 3'd3,
                     START_CLOCK     = 3'd4,
                     RUNNING         = 3'd5;

    (* ASYNC_REG = "TRUE" *) reg [1:0] lock_sync = 2'd0;
    reg [2:0] state = WAIT_LOCK;
    reg [3:0] timer = 4'd0;

    wire locked = lock_sync[1];

    initial begin
        eclk_stop  = 1'b0;
        gear_reset = 1'b1;
        ready      = 1'b0;
    end

    always @(posedge monitor_clk) begin
        lock_sync <= {lock_sync[0], pll_lock};

        if (monitor_reset) begin
            state      <= WAIT_LOCK;
            timer      <= 4'd0;
            eclk_stop  <= 1'b0;
            gear_reset <= 1'b1;
            ready      <= 1'b0;
        end else if (!locked) begin
            state     <= WAIT_LOCK;
            timer     <= 4'd0;
            eclk_stop <= 1'b0;
            ready     <= 1'b0;
        end else begin
            timer <= timer + 4'd1;
            case (state)
                WAIT_LOCK:
                    if (timer == 4'd15) begin
                        state     <= STOP_CLOCK;
                        timer     <= 4'd0;
                        eclk_stop <= 1'b1;
                    end
                STOP_CLOCK:
                    if (timer == 4'd3) begin
                        state      <= RESET_DIVIDER;
                        timer      <= 4'd0;
                        gear_reset <= 1'b1;
                    end
                RESET_DIVIDER:
                    if (timer == 4'd3) begin
                        state      <= RELEASE_DIVIDER;
                        timer      <= 4'd0;
                        gear_reset <= 1'b0;
                    end
                RELEASE_DIVIDER:
                    if (timer == 4'd3) begin
                        state     <= START_CLOCK;
                        timer     <= 4'd0;
                        eclk_stop <= 1'b0;
                    end
                START_CLOCK:
                    if (timer == 4'd7) begin
                        state <= RUNNING;
                        timer <= 4'd0;
                        ready <= 1'b1;
                    end
                default:
                    timer <= 4'd0;
            endcase
        end
    end

endmodule

// =============================================================================
// Reset synchronizer
// =============================================================================

module clock_reset_release #(
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire hold,
    output wire reset
);

    generate
        if (SYNC_ASSERT) begin : sync_assert
            // Only the first flip-flop is preset by the hold, and the reset
            // leaves the two after it on this clock. Every register of the
            // domain then takes the reset from the same edge when it is
            // asserted too, and no decision is split between registers that
            // see it and registers that do not.
            (* ASYNC_REG = "TRUE" *) reg       hold_seen = 1'b1;
            (* ASYNC_REG = "TRUE" *) reg [1:0] chain     = 2'b11;

            always @(posedge clk or posedge hold)
                if (hold)
                    hold_seen <= 1'b1;
                else
                    hold_seen <= 1'b0;

            always @(posedge clk)
                chain <= {chain[0], hold_seen};

            assign reset = chain[1];
        end else begin : async_assert
            (* ASYNC_REG = "TRUE" *) reg [2:0] chain = 3'b111;

            always @(posedge clk or posedge hold)
                if (hold)
                    chain <= 3'b111;
                else
                    chain <= {chain[1:0], 1'b0};

            assign reset = chain[2];
        end
    endgenerate

endmodule

/* verilator lint_on PROCASSINIT */

`default_nettype wire
