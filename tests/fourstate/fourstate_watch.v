// =============================================================================
// fourstate_watch.v
// Unknown-level watch on the board's control outputs
// =============================================================================

`timescale 1ps / 1ps
`default_nettype none

// A second simulation root beside tb_top, so the bench under sim/ stays as
// it is. It reaches the pins and the clock unit by hierarchical reference.
module fourstate_watch;

    // =========================================================================
    // Governing resets
    // =========================================================================

    // RESET index level time for every change of the power-on reset (0) and
    // of the domain resets that hold the logic behind the pins
    localparam integer RESETS = 6;

    wire [RESETS-1:0] holding = {
        tb_top.dut.clocks.trig_gear_reset,
        tb_top.dut.clocks.rgmii_tx_reset,
        tb_top.dut.clocks.control_reset,
        tb_top.dut.clocks.link_right_reset,
        tb_top.dut.clocks.core_reset,
        tb_top.dut.clocks.monitor_reset
    };

    // =========================================================================
    // Log
    // =========================================================================

    reg [8*600-1:0] path;
    integer         log_file;
    reg             closed = 1'b0;

    initial begin
        if (!$value$plusargs("fourstate_log=%s", path))
            path = "fourstate.log";
        log_file = $fopen(path, "w");
        if (log_file == 0) begin
            $display("ERROR fourstate watch: cannot open %0s", path);
            $finish;
        end
    end

    genvar domain;
    generate
        for (domain = 0; domain < RESETS; domain = domain + 1) begin : resets
            initial begin
                #0;
                $fdisplay(log_file, "RESET %0d %b %0d", domain, holding[domain], $time);
            end

            always @(holding[domain])
                if (!closed)
                    $fdisplay(log_file, "RESET %0d %b %0d", domain, holding[domain], $time);
        end
    endgenerate

    // =========================================================================
    // Pins
    // =========================================================================

    // CHANGE name level time for every change of every pin. The level is the
    // strength and value (%v), so that mdio shows its pull-up (Pu1) apart
    // from a driven level and an unknown shows as StX, HiZ and the like.
    localparam integer PINS = 17;

    wire [PINS-1:0] pin = {
        tb_top.phy_reset_n,
        tb_top.mdio,
        tb_top.mdc,
        tb_top.rgmii_txd,
        tb_top.rgmii_tx_ctl,
        tb_top.rgmii_txc,
        tb_top.nb_tx,
        tb_top.trig_data,
        tb_top.trig_clk,
        tb_top.busy_out
    };

    reg [8*16-1:0] name [0:PINS-1];

    initial begin
        name[0]  = "busy_out";
        name[1]  = "trig_clk";
        name[2]  = "trig_data[0]";
        name[3]  = "trig_data[1]";
        name[4]  = "trig_data[2]";
        name[5]  = "trig_data[3]";
        name[6]  = "nb_tx[0]";
        name[7]  = "nb_tx[1]";
        name[8]  = "rgmii_txc";
        name[9]  = "rgmii_tx_ctl";
        name[10] = "rgmii_txd[0]";
        name[11] = "rgmii_txd[1]";
        name[12] = "rgmii_txd[2]";
        name[13] = "rgmii_txd[3]";
        name[14] = "mdc";
        name[15] = "mdio";
        name[16] = "phy_reset_n";
    end

    task automatic log_change(input integer index);
        begin
            if (!closed && index == 15)
                $fdisplay(log_file, "CHANGE %0s %v %0d", name[index], tb_top.mdio, $time);
            else if (!closed)
                $fdisplay(log_file, "CHANGE %0s %b %0d", name[index], pin[index], $time);
        end
    endtask

    genvar index;
    generate
        for (index = 0; index < PINS; index = index + 1) begin : watch
            initial begin
                #0;
                log_change(index);
            end

            always @(pin[index])
                log_change(index);
        end
    endgenerate

    // =========================================================================
    // Planted unknowns
    // =========================================================================

    // +fourstate_plant=pins drives each pin to X in turn for 20 ns from board
    // time 1 us, 200 ns apart, and +fourstate_plant=monitor drives the
    // monitor's reference-lost flop to X for 100 ns at board time 1 us.
    reg [8*32-1:0] plant;
    integer        lead_ns;

    task automatic plant_window(input integer index, input integer start_ps, input integer length_ps);
        begin
            #(start_ps - $time);
            $fdisplay(log_file, "PLANT %0s %0d %0d", index < 0 ? "ref_lost_reg" : name[index],
                      start_ps, start_ps + length_ps);
            case (index)
                -1: force tb_top.dut.clocks.ref_lost_reg = 1'bx;
                0:  force tb_top.busy_out = 1'bx;
                1:  force tb_top.trig_clk = 1'bx;
                2:  force tb_top.trig_data[0] = 1'bx;
                3:  force tb_top.trig_data[1] = 1'bx;
                4:  force tb_top.trig_data[2] = 1'bx;
                5:  force tb_top.trig_data[3] = 1'bx;
                6:  force tb_top.nb_tx[0] = 1'bx;
                7:  force tb_top.nb_tx[1] = 1'bx;
                8:  force tb_top.rgmii_txc = 1'bx;
                9:  force tb_top.rgmii_tx_ctl = 1'bx;
                10: force tb_top.rgmii_txd[0] = 1'bx;
                11: force tb_top.rgmii_txd[1] = 1'bx;
                12: force tb_top.rgmii_txd[2] = 1'bx;
                13: force tb_top.rgmii_txd[3] = 1'bx;
                14: force tb_top.mdc = 1'bx;
                15: force tb_top.mdio = 1'bx;
                default: force tb_top.phy_reset_n = 1'bx;
            endcase
            #(length_ps);
            case (index)
                -1: release tb_top.dut.clocks.ref_lost_reg;
                0:  release tb_top.busy_out;
                1:  release tb_top.trig_clk;
                2:  release tb_top.trig_data[0];
                3:  release tb_top.trig_data[1];
                4:  release tb_top.trig_data[2];
                5:  release tb_top.trig_data[3];
                6:  release tb_top.nb_tx[0];
                7:  release tb_top.nb_tx[1];
                8:  release tb_top.rgmii_txc;
                9:  release tb_top.rgmii_tx_ctl;
                10: release tb_top.rgmii_txd[0];
                11: release tb_top.rgmii_txd[1];
                12: release tb_top.rgmii_txd[2];
                13: release tb_top.rgmii_txd[3];
                14: release tb_top.mdc;
                15: release tb_top.mdio;
                default: release tb_top.phy_reset_n;
            endcase
        end
    endtask

    integer planted;

    initial begin
        if (!$value$plusargs("fourstate_plant=%s", plant))
            plant = "";
        if (!$value$plusargs("lead_ns=%d", lead_ns))
            lead_ns = 6000;
        if (plant == "pins") begin
            for (planted = 0; planted < PINS; planted = planted + 1)
                plant_window(planted, 1000 * (lead_ns + 1000 + 200 * planted), 20000);
        end else if (plant == "monitor") begin
            plant_window(-1, 1000 * (lead_ns + 1000), 100000);
        end else if (plant != "") begin
            $display("ERROR fourstate watch: unknown plant %0s", plant);
        end
    end

    // =========================================================================
    // Run end
    // =========================================================================

    always @(posedge tb_top.closing) begin
        $fdisplay(log_file, "END %0d", $time);
        $fclose(log_file);
        closed = 1'b1;
    end

endmodule

`default_nettype wire
