// =============================================================================
// tb_top.v
// Pin-level testbench of the trigger board
// =============================================================================

`timescale 1ps / 1ps
`default_nettype none

`ifndef TB_DUT
`define TB_DUT corrientes_top
`endif

module tb_top #(
    parameter integer IMAGE = 0
);

    `include "tb_time.vh"

    // =========================================================================
    // Pins
    // =========================================================================

    wire        ref_clk;
    wire        cmd_in;
    wire        busy_out;
    wire        trig_clk;
    wire [3:0]  trig_data;
    wire [15:0] dig_lane;
    wire [1:0]  nb_rx;
    wire [1:0]  nb_tx;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_rxc;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;

    pullup (mdio);

    reg closing = 1'b0;

    // =========================================================================
    // Board
    // =========================================================================

    `TB_DUT #(
        .IMAGE (IMAGE)
    ) dut (
        .ref_clk      (ref_clk),
        .cmd_in       (cmd_in),
        .busy_out     (busy_out),
        .trig_clk     (trig_clk),
        .trig_data    (trig_data),
        .dig_lane     (dig_lane),
        .nb_rx        (nb_rx),
        .nb_tx        (nb_tx),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n)
    );

    // =========================================================================
    // Drivers
    // =========================================================================

    tb_distribution distribution (
        .ref_clk (ref_clk),
        .cmd_in  (cmd_in)
    );

    tb_lane_driver #(.NAME("dig00")) dig00 (.pad(dig_lane[0]));
    tb_lane_driver #(.NAME("dig01")) dig01 (.pad(dig_lane[1]));
    tb_lane_driver #(.NAME("dig02")) dig02 (.pad(dig_lane[2]));
    tb_lane_driver #(.NAME("dig03")) dig03 (.pad(dig_lane[3]));
    tb_lane_driver #(.NAME("dig04")) dig04 (.pad(dig_lane[4]));
    tb_lane_driver #(.NAME("dig05")) dig05 (.pad(dig_lane[5]));
    tb_lane_driver #(.NAME("dig06")) dig06 (.pad(dig_lane[6]));
    tb_lane_driver #(.NAME("dig07")) dig07 (.pad(dig_lane[7]));
    tb_lane_driver #(.NAME("dig08")) dig08 (.pad(dig_lane[8]));
    tb_lane_driver #(.NAME("dig09")) dig09 (.pad(dig_lane[9]));
    tb_lane_driver #(.NAME("dig10")) dig10 (.pad(dig_lane[10]));
    tb_lane_driver #(.NAME("dig11")) dig11 (.pad(dig_lane[11]));
    tb_lane_driver #(.NAME("dig12")) dig12 (.pad(dig_lane[12]));
    tb_lane_driver #(.NAME("dig13")) dig13 (.pad(dig_lane[13]));
    tb_lane_driver #(.NAME("dig14")) dig14 (.pad(dig_lane[14]));
    tb_lane_driver #(.NAME("dig15")) dig15 (.pad(dig_lane[15]));

    tb_lane_driver #(.NAME("nb0")) neighbor0 (.pad(nb_rx[0]));
    tb_lane_driver #(.NAME("nb1")) neighbor1 (.pad(nb_rx[1]));

    tb_rgmii_phy phy (
        .rxc    (rgmii_rxc),
        .rx_ctl (rgmii_rx_ctl),
        .rxd    (rgmii_rxd),
        .txc    (rgmii_txc),
        .tx_ctl (rgmii_tx_ctl),
        .txd    (rgmii_txd),
        .mdc    (mdc),
        .mdio   (mdio)
    );

    // =========================================================================
    // Monitors
    // =========================================================================

    tb_trigger_receiver trigger_receiver (
        .trig_clk  (trig_clk),
        .trig_data (trig_data),
        .closing   (closing)
    );

    tb_busy_monitor busy_monitor (
        .busy_out (busy_out),
        .closing  (closing)
    );

    tb_neighbor_capture neighbor_capture (
        .nb_tx   (nb_tx),
        .closing (closing)
    );

    // =========================================================================
    // Bench log
    // =========================================================================

    reg [8*600-1:0] path;
    integer         bench_log;
    integer         file;
    integer         fields;

    initial begin
        time_setup;
        $sformat(path, "%0s/bench.log", time_case_dir);
        bench_log = $fopen(path, "w");
        if (bench_log == 0) begin
            $display("ERROR bench: cannot open %0s", path);
            $finish;
        end
        $fdisplay(bench_log, "BENCH image %0d lead_ns %0d end_ns %0d drift_ps %0d drift_period_ns %0d",
                  IMAGE, time_lead_ns, time_end_ns, time_drift_ps, time_drift_period_ns);
    end

    // =========================================================================
    // Host frames
    // =========================================================================

    // host_in.txt holds per frame its preamble start (board ns), its length
    // and its bytes from the destination address through the FCS. The PHY
    // model sends each on its own receive clock, so a frame starts at the
    // first PHY clock edge after its time and is followed by 12 idle bytes.
    integer   host_in;
    integer   host_start;
    integer   host_length;
    integer   host_position;
    integer   host_fields;
    reg [7:0] host_octet;
    real      host_free_ps;

    initial begin
        #5;
        $sformat(path, "%0s/host_in.txt", time_case_dir);
        host_in = $fopen(path, "r");
        if (host_in == 0) begin
            $display("ERROR bench: cannot open %0s", path);
            $finish;
        end
        host_free_ps = 0.0;
        while (!$feof(host_in)) begin
            host_fields = $fscanf(host_in, "%d %d", host_start, host_length);
            if (host_fields == 2) begin
                for (host_position = 0; host_position < host_length; host_position = host_position + 1) begin
                    host_fields = $fscanf(host_in, "%h", host_octet);
                    phy.frame[host_position] = host_octet;
                end
                if (board_to_sim(1000.0 * host_start) < host_free_ps)
                    $fdisplay(bench_log, "ERROR host frame at %0d ns starts before the one ahead of it ends",
                              host_start);
                wait_board(1000.0 * host_start);
                $fdisplay(bench_log, "HOST %0d %0d %0d", host_start, host_length, $time);
                phy.send_frame(host_length, 12, -1);
                host_free_ps = $realtime;
            end
        end
        $fclose(host_in);
    end

    // HF t length fcs_good bytes, t in simulation ps at the end of the frame
    integer host_log;
    integer reply_position;

    initial begin
        #5;
        $sformat(path, "%0s/host.log", time_case_dir);
        host_log = $fopen(path, "w");
        if (host_log == 0) begin
            $display("ERROR bench: cannot open %0s", path);
            $finish;
        end
        forever begin
            @(phy.reply_seen);
            $fwrite(host_log, "HF %0d %0d %0d ", $time, phy.reply_length, phy.reply_fcs_good);
            for (reply_position = 0; reply_position < phy.reply_length; reply_position = reply_position + 1)
                $fwrite(host_log, "%02x", phy.reply[reply_position]);
            $fwrite(host_log, "\n");
        end
    end

    always @(posedge closing)
        $fclose(host_log);

    // =========================================================================
    // Register writes
    // =========================================================================

    // The host port has no MAC yet, so writes enter the register bank's
    // write port by hierarchical reference, with the same release sequence
    // as the domain resets below. Values before the first sync go in as
    // power-up presets (+registers), so registers.txt holds timed writes.
    localparam integer MAX_WRITES = 2048;

    integer    write_time    [0:MAX_WRITES-1];
    reg [11:0] write_address [0:MAX_WRITES-1];
    reg [31:0] write_value   [0:MAX_WRITES-1];
    integer    write_count;
    integer    write;

    initial begin
        #1;
        write_count = 0;
        $sformat(path, "%0s/registers.txt", time_case_dir);
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR bench: cannot open %0s", path);
            $finish;
        end
        while (!$feof(file) && write_count < MAX_WRITES) begin
            fields = $fscanf(file, "%d %h %h\n", write_time[write_count],
                             write_address[write_count], write_value[write_count]);
            if (fields == 3)
                write_count = write_count + 1;
        end
        $fclose(file);

`ifdef TB_REGISTER_BANK
        for (write = 0; write < write_count; write = write + 1) begin
            wait_board(1000.0 * write_time[write]);
            @(negedge `TB_REGISTER_BANK.clock);
            force `TB_REGISTER_BANK.reg_address    = write_address[write];
            force `TB_REGISTER_BANK.reg_write_data = write_value[write];
            force `TB_REGISTER_BANK.reg_write      = 1'b1;
            @(negedge `TB_REGISTER_BANK.clock);
            release `TB_REGISTER_BANK.reg_write;
            release `TB_REGISTER_BANK.reg_address;
            release `TB_REGISTER_BANK.reg_write_data;
            force `TB_REGISTER_BANK.reg_write = 1'b0;
            release `TB_REGISTER_BANK.reg_write;
            $fdisplay(bench_log, "REG %0d %03h %08h %0d", write_time[write], write_address[write],
                      write_value[write], $time);
        end
`else
        if (write_count > 0)
            $fdisplay(bench_log, "ERROR %0d register writes but no register bank in this top", write_count);
`endif
    end

    // =========================================================================
    // Domain resets
    // =========================================================================

    // Each line holds a domain (0 core, 1 control, 2 link_left, 3 link_right,
    // 4 rgmii, 5 rgmii_rx alone, 6 rgmii_tx alone) and its reset interval in
    // board ns. The soft reset inputs of the clock unit are forced, so the
    // reset takes the board's own path. One rgmii domain alone has no soft
    // reset of its own, so the hold input of its synchronizer is forced.
    //
    // A released net keeps its forced value in Verilator until its driver
    // changes, and these drivers idle at 0. Every release is therefore
    // followed by a force to 0 and a second release.
    localparam integer MAX_RESETS = 64;

    integer reset_domain [0:MAX_RESETS-1];
    integer reset_start  [0:MAX_RESETS-1];
    integer reset_end    [0:MAX_RESETS-1];
    integer reset_count;

    task force_domain;
        input integer domain;
        input         level;
        begin
`ifdef TB_CLOCK_RESET
            if (level) begin
                case (domain)
                    0: force `TB_CLOCK_RESET.soft_reset_core       = 1'b1;
                    1: force `TB_CLOCK_RESET.soft_reset_control    = 1'b1;
                    2: force `TB_CLOCK_RESET.soft_reset_link_left  = 1'b1;
                    3: force `TB_CLOCK_RESET.soft_reset_link_right = 1'b1;
                    5: force `TB_CLOCK_RESET.rgmii_rx_reset_sync.hold = 1'b1;
                    6: force `TB_CLOCK_RESET.rgmii_tx_reset_sync.hold = 1'b1;
                    default: force `TB_CLOCK_RESET.soft_reset_rgmii = 1'b1;
                endcase
            end else begin
                case (domain)
                    0: begin
                        release `TB_CLOCK_RESET.soft_reset_core;
                        force `TB_CLOCK_RESET.soft_reset_core = 1'b0;
                        release `TB_CLOCK_RESET.soft_reset_core;
                    end
                    1: begin
                        release `TB_CLOCK_RESET.soft_reset_control;
                        force `TB_CLOCK_RESET.soft_reset_control = 1'b0;
                        release `TB_CLOCK_RESET.soft_reset_control;
                    end
                    2: begin
                        release `TB_CLOCK_RESET.soft_reset_link_left;
                        force `TB_CLOCK_RESET.soft_reset_link_left = 1'b0;
                        release `TB_CLOCK_RESET.soft_reset_link_left;
                    end
                    3: begin
                        release `TB_CLOCK_RESET.soft_reset_link_right;
                        force `TB_CLOCK_RESET.soft_reset_link_right = 1'b0;
                        release `TB_CLOCK_RESET.soft_reset_link_right;
                    end
                    5: begin
                        release `TB_CLOCK_RESET.rgmii_rx_reset_sync.hold;
                        force `TB_CLOCK_RESET.rgmii_rx_reset_sync.hold = 1'b0;
                        release `TB_CLOCK_RESET.rgmii_rx_reset_sync.hold;
                    end
                    6: begin
                        release `TB_CLOCK_RESET.rgmii_tx_reset_sync.hold;
                        force `TB_CLOCK_RESET.rgmii_tx_reset_sync.hold = 1'b0;
                        release `TB_CLOCK_RESET.rgmii_tx_reset_sync.hold;
                    end
                    default: begin
                        release `TB_CLOCK_RESET.soft_reset_rgmii;
                        force `TB_CLOCK_RESET.soft_reset_rgmii = 1'b0;
                        release `TB_CLOCK_RESET.soft_reset_rgmii;
                    end
                endcase
            end
            $fdisplay(bench_log, "RESET %0d %0d %0d", domain, level, $time);
`else
            $fdisplay(bench_log, "ERROR reset of domain %0d but no clock unit in this top", domain);
`endif
        end
    endtask

    initial begin
        #2;
        reset_count = 0;
        $sformat(path, "%0s/resets.txt", time_case_dir);
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR bench: cannot open %0s", path);
            $finish;
        end
        while (!$feof(file) && reset_count < MAX_RESETS) begin
            fields = $fscanf(file, "%d %d %d\n", reset_domain[reset_count],
                             reset_start[reset_count], reset_end[reset_count]);
            if (fields == 3)
                reset_count = reset_count + 1;
        end
        $fclose(file);
    end

    // Starts and ends are taken in time order from both lists, which the
    // case writer sorts by start, so overlapping domains are handled.
    integer next_start;
    integer next_end;
    integer pending_end [0:MAX_RESETS-1];
    integer pending_count;
    integer earliest;
    integer slot;

    initial begin
        #3;
        next_start    = 0;
        pending_count = 0;
        while (next_start < reset_count || pending_count > 0) begin
            earliest = -1;
            for (slot = 0; slot < pending_count; slot = slot + 1)
                if (earliest < 0 || reset_end[pending_end[slot]] < reset_end[pending_end[earliest]])
                    earliest = slot;
            if (next_start < reset_count
                && (earliest < 0 || reset_start[next_start] < reset_end[pending_end[earliest]])) begin
                wait_board(1000.0 * reset_start[next_start]);
                force_domain(reset_domain[next_start], 1'b1);
                pending_end[pending_count] = next_start;
                pending_count = pending_count + 1;
                next_start    = next_start + 1;
            end else begin
                next_end = pending_end[earliest];
                wait_board(1000.0 * reset_end[next_end]);
                force_domain(reset_domain[next_end], 1'b0);
                pending_end[earliest] = pending_end[pending_count - 1];
                pending_count = pending_count - 1;
            end
        end
    end

    // =========================================================================
    // Domain reset outputs
    // =========================================================================

    // DOMAIN number level t for every edge of a domain reset, numbered as in
    // resets.txt with 7 for the monitor domain
    reg logging = 1'b0;

    initial begin
        #1;
        logging = 1'b1;
    end

`ifdef TB_CLOCK_RESET
    always @(`TB_CLOCK_RESET.core_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 0 %b %0d", `TB_CLOCK_RESET.core_reset, $time);
    always @(`TB_CLOCK_RESET.control_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 1 %b %0d", `TB_CLOCK_RESET.control_reset, $time);
    always @(`TB_CLOCK_RESET.link_left_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 2 %b %0d", `TB_CLOCK_RESET.link_left_reset, $time);
    always @(`TB_CLOCK_RESET.link_right_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 3 %b %0d", `TB_CLOCK_RESET.link_right_reset, $time);
    always @(`TB_CLOCK_RESET.rgmii_rx_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 5 %b %0d", `TB_CLOCK_RESET.rgmii_rx_reset, $time);
    always @(`TB_CLOCK_RESET.rgmii_tx_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 6 %b %0d", `TB_CLOCK_RESET.rgmii_tx_reset, $time);
    always @(`TB_CLOCK_RESET.monitor_reset)
        if (logging) $fdisplay(bench_log, "DOMAIN 7 %b %0d", `TB_CLOCK_RESET.monitor_reset, $time);
`endif

    // =========================================================================
    // Run end
    // =========================================================================

    initial begin
        #4;
        wait_board(0.0);
`ifdef TB_CLOCK_RESET
        if (`TB_CLOCK_RESET.core_reset !== 1'b0 || `TB_CLOCK_RESET.control_reset !== 1'b0
            || `TB_CLOCK_RESET.link_left_reset !== 1'b0 || `TB_CLOCK_RESET.link_right_reset !== 1'b0)
            $fdisplay(bench_log, "ERROR a domain is still in reset at board time 0, lengthen the lead-in");
`endif

        // Counters as the register bank sees them at the end of the run
        wait_board(1000.0 * time_end_ns);
`ifdef TB_REGISTER_BANK
        $fdisplay(bench_log, "COUNTERS %08h %064h %064h %064h %016h %016h %080h %080h",
                  `TB_REGISTER_BANK.status_word, `TB_REGISTER_BANK.link_status,
                  `TB_REGISTER_BANK.late_count, `TB_REGISTER_BANK.loss_count,
                  `TB_REGISTER_BANK.relay_discard, `TB_REGISTER_BANK.neighbor_loss,
                  `TB_REGISTER_BANK.core_counters, `TB_REGISTER_BANK.double_hit);
`endif

        wait_board(1000.0 * (time_end_ns + time_tail_ns));
        $fdisplay(bench_log, "END %0d", $time);
        $fclose(bench_log);
        closing = 1'b1;
        #1;
        $finish;
    end

endmodule

`default_nettype wire
