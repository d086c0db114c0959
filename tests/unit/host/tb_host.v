// =============================================================================
// tb_host.v
// Host port and register bank testbench driven by a script
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module tb_host;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    reg control_clock = 1'b0;
    reg core_clock    = 1'b0;
    reg tx_clock      = 1'b0;
    reg tx_clock90    = 1'b0;

    always #8 control_clock = ~control_clock;
    always #4 core_clock    = ~core_clock;
    initial begin
        #1.3;
        forever #4 tx_clock = ~tx_clock;
    end
    always @(tx_clock) tx_clock90 <= #2 tx_clock;

    reg  control_hold = 1'b1;
    reg  rx_hold      = 1'b1;
    reg  tx_hold      = 1'b1;
    wire [4:0] soft_reset;

    // Holds and COMMAND resets pass through the board's reset release, so
    // each reset is asserted and released on its domain's clock
    wire control_hold_all = control_hold | soft_reset[1];
    wire rx_hold_all      = rx_hold | soft_reset[4];
    wire tx_hold_all      = tx_hold | soft_reset[4];
    wire control_reset, rx_reset, tx_reset;

    // =========================================================================
    // Design
    // =========================================================================

    wire        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_rxd, rgmii_txd;
    wire        mdc, phy_reset_n;
    tri1        mdio;

    wire        reg_write, reg_read, reg_done, reg_read_valid, reg_error;
    wire [11:0] reg_address, check_address;
    wire [31:0] reg_write_data, reg_read_data;
    wire        check_mapped, check_readable, check_writable;
    wire [31:0] ip_address, host_ip_address;
    wire [47:0] mac_address;
    wire [15:0] host_port;
    wire        phy_reset, mdio_start, counter_clear, network_toggle;
    wire [26:0] mdio_command;
    wire [31:0] mdio_status;
    wire [2:0]       host_count_select;
    wire [31:0]      host_count;

    // Counter words of the other units, each with its own pattern
    reg  [48*32-1:0] counter_words;
    integer          counter_word;

    initial
        for (counter_word = 0; counter_word < 48; counter_word = counter_word + 1)
            counter_words[32*counter_word +: 32] = {counter_word[7:0], ~counter_word[7:0],
                                                    8'h3C ^ counter_word[7:0], 8'hC3 + counter_word[7:0]};

    // Configuration loads one after another, as while the board is
    // unsynchronized, each holding the memory for 340 core cycles
    reg         loads_on     = 1'b0;
    reg         load_request = 1'b0;
    reg  [1:0]  grant_seen   = 2'b00;
    reg  [9:0]  load_cycles  = 10'd0;
    integer     loads        = 0;
    integer     default_loads = 0;
    wire        load_grant, load_defaults;

    always @(posedge core_clock) begin
        grant_seen <= {grant_seen[0], load_grant};
        if (!load_request) begin
            if (loads_on && !grant_seen[1]) begin
                load_request <= 1'b1;
                load_cycles  <= 10'd0;
            end
        end else if (grant_seen[1]) begin
            load_cycles <= load_cycles + 10'd1;
            if (load_cycles == 10'd0) begin
                loads = loads + 1;
                if (load_defaults)
                    default_loads = default_loads + 1;
            end
            if (load_cycles == 10'd339)
                load_request <= 1'b0;
        end
    end

    // Event source, ready gated by the transmit reset as in the event buffer
    reg         event_waiting = 1'b0;
    reg  [10:0] event_length = 11'd0;
    reg  [7:0]  event_data = 8'd0;
    wire        event_next, event_done;
    wire        event_ready = event_waiting && !tx_reset;

    host_port #(
        .POWER_UP_CYCLES (200)
    ) dut (
        .clock               (control_clock),
        .reset               (control_reset),
        .rgmii_rx_clock      (rgmii_rxc),
        .rgmii_rx_reset      (rx_reset),
        .rgmii_tx_clock      (tx_clock),
        .rgmii_tx_clock90    (tx_clock90),
        .rgmii_tx_reset      (tx_reset),
        .rgmii_txc           (rgmii_txc),
        .rgmii_tx_ctl        (rgmii_tx_ctl),
        .rgmii_txd           (rgmii_txd),
        .rgmii_rx_ctl        (rgmii_rx_ctl),
        .rgmii_rxd           (rgmii_rxd),
        .mdc                 (mdc),
        .mdio                (mdio),
        .phy_reset_n         (phy_reset_n),
        .reg_write           (reg_write),
        .reg_read            (reg_read),
        .reg_address         (reg_address),
        .reg_write_data      (reg_write_data),
        .reg_read_data       (reg_read_data),
        .reg_done            (reg_done),
        .check_address       (check_address),
        .check_mapped        (check_mapped),
        .check_readable      (check_readable),
        .check_writable      (check_writable),
        .cfg_ip_address      (ip_address),
        .cfg_mac_address     (mac_address),
        .cfg_host_ip_address (host_ip_address),
        .cfg_host_port       (host_port),
        .network_toggle      (network_toggle),
        .cfg_phy_reset       (phy_reset),
        .mdio_start          (mdio_start),
        .mdio_command        (mdio_command),
        .mdio_status         (mdio_status),
        .counter_clear       (counter_clear),
        .host_count_select   (host_count_select),
        .host_count          (host_count),
        .event_ready         (event_ready),
        .event_length        (event_length),
        .event_data          (event_data),
        .event_next          (event_next),
        .event_done          (event_done)
    );

    register_bank #(
        .IMAGE (0)
    ) bank (
        .clock                  (control_clock),
        .reset                  (control_reset),
        .reg_write              (reg_write),
        .reg_read               (reg_read),
        .reg_address            (reg_address),
        .reg_write_data         (reg_write_data),
        .reg_read_data          (reg_read_data),
        .reg_read_valid         (reg_read_valid),
        .reg_done               (reg_done),
        .reg_error              (reg_error),
        .check_address          (check_address),
        .check_mapped           (check_mapped),
        .check_readable         (check_readable),
        .check_writable         (check_writable),
        .monitor_write          (),
        .monitor_read           (),
        .monitor_address        (),
        .monitor_write_data     (),
        .monitor_read_valid     (1'b0),
        .monitor_read_data      (32'd0),
        .core_clock             (core_clock),
        .load_request           (load_request),
        .load_grant             (load_grant),
        .load_defaults          (load_defaults),
        .memory_read_address    (10'd0),
        .memory_read_data       (),
        .cfg_readout_frames     (),
        .cfg_tower_map_prescale (),
        .cfg_readout_high       (),
        .cfg_ip_address         (ip_address),
        .cfg_mac_address        (mac_address),
        .cfg_host_ip_address    (host_ip_address),
        .cfg_host_port          (host_port),
        .cfg_phy_reset          (phy_reset),
        .mdio_start             (mdio_start),
        .mdio_command           (mdio_command),
        .mdio_status            (mdio_status),
        .soft_reset             (soft_reset),
        .counter_clear_toggle   (),
        .counter_clear          (counter_clear),
        .network_toggle         (network_toggle),
        .status_word            (32'h0000_0001),
        .link_status            (counter_words[0 +: 256]),
        .late_count             (counter_words[256 +: 256]),
        .loss_count             (counter_words[512 +: 256]),
        .relay_discard          (counter_words[768 +: 64]),
        .neighbor_loss          (counter_words[832 +: 64]),
        .core_counters          (counter_words[896 +: 320]),
        .double_hit             (counter_words[1216 +: 320]),
        .host_count_select      (host_count_select),
        .host_count             (host_count)
    );

    clock_reset_release control_release (
        .clk   (control_clock),
        .hold  (control_hold_all),
        .reset (control_reset)
    );

    clock_reset_release #(
        .SYNC_ASSERT (1)
    ) rx_release (
        .clk   (rgmii_rxc),
        .hold  (rx_hold_all),
        .reset (rx_reset)
    );

    clock_reset_release #(
        .SYNC_ASSERT (1)
    ) tx_release (
        .clk   (tx_clock),
        .hold  (tx_hold_all),
        .reset (tx_reset)
    );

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
    // Log
    // =========================================================================

    integer   log;
    integer   position;
    reg [7:0] frames [0:262143];

    always @(phy.reply_seen) begin
        $fwrite(log, "RX %0d %0d ", $time, phy.reply_fcs_good);
        for (position = 0; position < phy.reply_length; position = position + 1)
            $fwrite(log, "%02x", phy.reply[position]);
        $fwrite(log, "\n");
    end

    always @(phy_reset_n)
        $fwrite(log, "PHY_RESET %0d %0d\n", $time, phy_reset_n);

    // Start of every frame toward the board, at the first RXC edge with RX_DV
    reg receive_valid = 1'b0;

    always @(posedge rgmii_rxc) begin
        if (rgmii_rx_ctl && !receive_valid)
            $fwrite(log, "FRAME_START %0d\n", $time);
        receive_valid <= rgmii_rx_ctl;
    end

    always @(posedge control_clock)
        if (soft_reset != 5'd0 && !control_hold)
            $fwrite(log, "SOFT_RESET %0d %0d\n", $time, soft_reset);

    // the memory is written under a load only if that load takes the defaults
    always @(posedge control_clock)
        if (load_grant && !load_defaults && bank.memory_write)
            $fwrite(log, "ERROR memory written at %0d under a load of the memory\n", $time);

    // Transmit pins and reset
    always @(negedge rgmii_tx_ctl)
        if ($time > 0)
            $fwrite(log, "TX_END %0d\n", $time);

    always @(tx_hold_all)
        if ($time > 0)
            $fwrite(log, "TX_RESET %0d %0d\n", $time, tx_hold_all);

    // Event source: bytes 0, 1, 2 ... of the given length. A transmit reset
    // returns it to byte 0 of the event, so that a cut event is sent again.
    // As in the event buffer, a finish is taken under reset too.
    always @(posedge tx_clock) begin
        if (event_ready && event_next)
            event_data <= event_data + 8'd1;
        if (event_waiting && event_done) begin
            event_waiting <= 1'b0;
            event_data    <= 8'd0;
            $fwrite(log, "EVENT_DONE %0d\n", $time);
        end
        if (tx_reset)
            event_data <= 8'd0;
    end

    // =========================================================================
    // Script
    // =========================================================================

    // Script holds end together at the latest end asked for. The end time is
    // taken when the command is read, because the script reuses its value
    // fields at once.
    reg [63:0] hold_end = 64'd0;
    event      hold_start;

    always begin
        @(hold_start);
        while ($time < hold_end)
            #(hold_end - $time);
        control_hold = 1'b0;
        rx_hold      = 1'b0;
        tx_hold      = 1'b0;
    end

    reg [8*512-1:0] script_path, frames_path, log_path;
    integer script, fields, offset, length, gap, error_index, domain, value, count;
    reg [8*16-1:0] command;

    initial begin
        if (!$value$plusargs("script=%s", script_path) || !$value$plusargs("frames=%s", frames_path) ||
            !$value$plusargs("log=%s", log_path)) begin
            $display("ERROR tb_host: +script, +frames and +log are needed");
            $finish;
        end
        log = $fopen(log_path, "w");
        $readmemh(frames_path, frames);
        script = $fopen(script_path, "r");
        if (script == 0 || log == 0) begin
            $display("ERROR tb_host: cannot open the script or the log");
            $finish;
        end

        #200;
        control_hold = 1'b0;
        rx_hold      = 1'b0;
        tx_hold      = 1'b0;
        #2000;

        while (!$feof(script)) begin
            fields = $fscanf(script, "%s", command);
            if (fields == 1) begin
                if (command == "frame") begin
                    fields = $fscanf(script, "%d %d %d %d\n", offset, length, gap, error_index);
                    for (position = 0; position < length; position = position + 1)
                        phy.frame[position] = frames[offset + position];
                    phy.send_frame(length, gap, error_index);
                end else if (command == "wait") begin
                    fields = $fscanf(script, "%d\n", value);
                    #(value);
                end else if (command == "reset") begin
                    fields = $fscanf(script, "%d %d\n", domain, value);
                    case (domain)
                        0: control_hold = 1'b1;
                        1: rx_hold      = 1'b1;
                        default: tx_hold = 1'b1;
                    endcase
                    if ($time + value > hold_end)
                        hold_end = $time + value;
                    -> hold_start;
                end else if (command == "until") begin
                    fields = $fscanf(script, "%d\n", value);
                    if ($time > value)
                        $fwrite(log, "ERROR until %0d is already past at %0d\n", value, $time);
                    else
                        #(value - $time);
                end else if (command == "loads") begin
                    fields = $fscanf(script, "%d\n", value);
                    loads_on = value != 0;
                end else if (command == "event") begin
                    fields = $fscanf(script, "%d\n", value);
                    @(posedge tx_clock);
                    event_length  <= value;
                    event_data    <= 8'd0;
                    event_waiting <= 1'b1;
                end else if (command == "request") begin
                    // a register read built by the PHY model's own task
                    fields = $fscanf(script, "%d %h\n", count, value);
                    phy.register_request(48'h0200C0A80110, 32'hC0A80110, 16'h7777, 8'd1, count, value);
                end else begin
                    $fwrite(log, "ERROR unknown script command %0s\n", command);
                end
            end
        end

        #40000;
        for (position = 0; position < 8; position = position + 1)
            $fwrite(log, "COUNT %0d %0d\n", position, dut.count_copy[position]);
        $fwrite(log, "MDIO_WRITES %0d\n", phy.mdio_writes);
        $fwrite(log, "LOADS %0d %0d\n", loads, default_loads);
        for (position = 0; position < 32; position = position + 1)
            $fwrite(log, "PHY_REGISTER %0d %04x\n", position, phy.phy_register[position]);
        $fwrite(log, "END %0d\n", $time);
        $fclose(log);
        $finish;
    end

endmodule
`default_nettype wire
