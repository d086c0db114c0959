// ======================================================================
// host_port.v  RGMII host port with register protocol
// ======================================================================
`default_nettype none

module host_port #(
    parameter [20:0] POWER_UP_CYCLES = 21'd1048576,
    parameter        IO_CELLS       = 1
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             rgmii_rx_clock,
    input  wire             rgmii_rx_reset,
    input  wire             rgmii_tx_clock,
    input  wire             rgmii_tx_clock90,
    input  wire             rgmii_tx_reset,

    output wire             rgmii_txc,
    output wire             rgmii_tx_ctl,
    output wire [3:0]       rgmii_txd,
    input  wire             rgmii_rx_ctl,
    input  wire [3:0]       rgmii_rxd,
    output wire             mdc,
    inout  wire             mdio,
    output wire             phy_reset_n,

    // register bus
    output wire             reg_write,
    output wire             reg_read,
    output wire [11:0]      reg_address,
    output wire [31:0]      reg_write_data,
    input  wire [31:0]      reg_read_data,
    input  wire             reg_done,
    output wire [11:0]      check_address,
    input  wire             check_mapped,
    input  wire             check_readable,
    input  wire             check_writable,

    // network registers and PHY management
    input  wire [31:0]      cfg_ip_address,
    input  wire [47:0]      cfg_mac_address,
    input  wire [31:0]      cfg_host_ip_address,
    input  wire [15:0]      cfg_host_port,
    input  wire             cfg_phy_reset,
    input  wire             network_toggle,
    input  wire             mdio_start,
    input  wire [26:0]      mdio_command,
    output wire [31:0]      mdio_status,

    input  wire             counter_clear,
    input  wire [2:0]       host_count_select,
    output wire [31:0]      host_count,

    // event buffer read port, rgmii_tx domain
    input  wire             event_ready,
    input  wire [10:0]      event_length,
    input  wire [7:0]       event_data,
    output wire             event_next,
    output wire             event_done
);

    // ==================================================================
    // Network registers into the MAC domains
    // ==================================================================
    wire [47:0] rx_mac_address, tx_mac_address, tx_host_mac;
    wire [31:0] rx_ip_address, tx_ip_address;
    wire [31:0] rx_host_ip_address, tx_host_ip_address;
    wire [15:0] tx_host_port;
    wire        tx_host_mac_valid;
    wire [47:0] learnt_mac;
    wire        learnt_valid;

    // The register bank toggles network_toggle on every change and then
    // holds the registers for 16 control cycles, far longer than the three
    // MAC cycles that the copies below take to follow
    reg [2:0]   rx_network, tx_network;
    reg [111:0] rx_settings;
    reg [127:0] tx_settings;

    always @(posedge rgmii_rx_clock) begin
        rx_network <= {rx_network[1:0], network_toggle};
        if (rx_network[2] != rx_network[1])
            rx_settings <= {cfg_mac_address, cfg_ip_address, cfg_host_ip_address};
    end

    always @(posedge rgmii_tx_clock) begin
        tx_network <= {tx_network[1:0], network_toggle};
        if (tx_network[2] != tx_network[1])
            tx_settings <= {cfg_mac_address, cfg_ip_address, cfg_host_ip_address, cfg_host_port};
    end

    assign {rx_mac_address, rx_ip_address, rx_host_ip_address}              = rx_settings;
    assign {tx_mac_address, tx_ip_address, tx_host_ip_address, tx_host_port} = tx_settings;

    // the first copy follows power-up, the toggle starting at 1
    initial begin
        rx_network  = 3'd0;
        tx_network  = 3'd0;
        rx_settings = 112'd0;
        tx_settings = 128'd0;
    end

    counter_sync #(.WIDTH(49)) host_address (
        .source_clock      (rgmii_rx_clock),
        .source_count      ({learnt_valid, learnt_mac}),
        .destination_clock (rgmii_tx_clock),
        .destination_count ({tx_host_mac_valid, tx_host_mac})
    );

    // ==================================================================
    // Receive
    // ==================================================================
    wire        receive_write;
    wire [9:0]  receive_write_address;
    wire [17:0] receive_write_data;
    wire [10:0] receive_write_gray, receive_write_pointer;
    wire [10:0] receive_read_pointer, receive_read_seen;
    reg  [10:0] receive_read_gray;
    wire [9:0]  receive_read_address;
    wire [17:0] receive_read_data;
    wire        frame_toggle, fcs_toggle, length_toggle, checksum_toggle, overflow_toggle;

    host_receive #(
        .IO_CELLS (IO_CELLS)
    ) receiver (
        .clock              (rgmii_rx_clock),
        .reset              (rgmii_rx_reset),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .mac_address        (rx_mac_address),
        .ip_address         (rx_ip_address),
        .host_ip_address    (rx_host_ip_address),
        .buffer_write       (receive_write),
        .buffer_address     (receive_write_address),
        .buffer_data        (receive_write_data),
        .write_pointer_gray (receive_write_gray),
        .read_pointer       (receive_read_seen),
        .learnt_mac         (learnt_mac),
        .learnt_valid       (learnt_valid),
        .frame_toggle       (frame_toggle),
        .fcs_toggle         (fcs_toggle),
        .length_toggle      (length_toggle),
        .checksum_toggle    (checksum_toggle),
        .overflow_toggle    (overflow_toggle)
    );

    host_buffer receive_buffer (
        .write_clock   (rgmii_rx_clock),
        .write_enable  (receive_write),
        .write_address (receive_write_address),
        .write_data    (receive_write_data),
        .read_clock    (clock),
        .read_address  (receive_read_address),
        .read_data     (receive_read_data)
    );

    gray_sync #(.WIDTH(11)) receive_write_sync (
        .clock  (clock),
        .gray   (receive_write_gray),
        .binary (receive_write_pointer)
    );

    always @(posedge clock)
        receive_read_gray <= receive_read_pointer ^ (receive_read_pointer >> 1);

    gray_sync #(.WIDTH(11), .STAGED(1)) receive_read_sync (
        .clock  (rgmii_rx_clock),
        .gray   (receive_read_gray),
        .binary (receive_read_seen)
    );

    // ==================================================================
    // Protocol engine
    // ==================================================================
    wire        transmit_write;
    wire [9:0]  transmit_write_address;
    wire [17:0] transmit_write_data;
    wire [10:0] transmit_write_pointer, transmit_write_seen;
    reg  [10:0] transmit_write_gray;
    wire [10:0] transmit_read_gray, transmit_read_pointer;
    wire [9:0]  transmit_read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] transmit_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        request_error;

    host_protocol engine (
        .clock                  (clock),
        .reset                  (reset),
        .receive_address        (receive_read_address),
        .receive_data           (receive_read_data),
        .receive_write_pointer  (receive_write_pointer),
        .receive_read_pointer   (receive_read_pointer),
        .transmit_write         (transmit_write),
        .transmit_address       (transmit_write_address),
        .transmit_data          (transmit_write_data),
        .transmit_read_pointer  (transmit_read_pointer),
        .transmit_write_pointer (transmit_write_pointer),
        .reg_write              (reg_write),
        .reg_read               (reg_read),
        .reg_address            (reg_address),
        .reg_write_data         (reg_write_data),
        .reg_read_data          (reg_read_data),
        .reg_done               (reg_done),
        .check_address          (check_address),
        .check_mapped           (check_mapped),
        .check_readable         (check_readable),
        .check_writable         (check_writable),
        .request_error          (request_error)
    );

    // ==================================================================
    // Transmit
    // ==================================================================
    host_buffer transmit_buffer (
        .write_clock   (clock),
        .write_enable  (transmit_write),
        .write_address (transmit_write_address),
        .write_data    (transmit_write_data),
        .read_clock    (rgmii_tx_clock),
        .read_address  (transmit_read_address),
        .read_data     (transmit_read_data)
    );

    always @(posedge clock)
        transmit_write_gray <= transmit_write_pointer ^ (transmit_write_pointer >> 1);

    gray_sync #(.WIDTH(11), .STAGED(1)) transmit_write_sync (
        .clock  (rgmii_tx_clock),
        .gray   (transmit_write_gray),
        .binary (transmit_write_seen)
    );

    gray_sync #(.WIDTH(11)) transmit_read_sync (
        .clock  (clock),
        .gray   (transmit_read_gray),
        .binary (transmit_read_pointer)
    );

    wire sent_toggle, discard_toggle;

    host_transmit #(
        .IO_CELLS (IO_CELLS)
    ) transmitter (
        .clock             (rgmii_tx_clock),
        .clock90           (rgmii_tx_clock90),
        .reset             (rgmii_tx_reset),
        .rgmii_txc         (rgmii_txc),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_txd         (rgmii_txd),
        .buffer_address    (transmit_read_address),
        .buffer_data       (transmit_read_data[15:0]),
        .write_pointer     (transmit_write_seen),
        .read_pointer_gray (transmit_read_gray),
        .event_ready       (event_ready),
        .event_length      (event_length),
        .event_data        (event_data),
        .event_next        (event_next),
        .event_done        (event_done),
        .mac_address       (tx_mac_address),
        .ip_address        (tx_ip_address),
        .host_ip_address   (tx_host_ip_address),
        .host_port         (tx_host_port),
        .host_mac          (tx_host_mac),
        .host_mac_valid    (tx_host_mac_valid),
        .sent_toggle       (sent_toggle),
        .discard_toggle    (discard_toggle)
    );

    // ==================================================================
    // MDIO and PHY reset
    // ==================================================================
    wire mdio_out, mdio_enable;

    host_mdio #(
        .POWER_UP_CYCLES (POWER_UP_CYCLES)
    ) management (
        .clock       (clock),
        .reset       (reset),
        .start       (mdio_start),
        .command     (mdio_command),
        .status      (mdio_status),
        .phy_hold    (cfg_phy_reset),
        .mdc         (mdc),
        .mdio_out    (mdio_out),
        .mdio_enable (mdio_enable),
        .mdio_in     (mdio),
        .phy_reset_n (phy_reset_n)
    );

    // Out of context the line has no pad, so the pull-up is modelled
    generate
        if (IO_CELLS) begin : mdio_pad
            assign mdio = mdio_enable ? mdio_out : 1'bz;
        end else begin : mdio_logic
            assign mdio = mdio_enable ? mdio_out : 1'b1;
        end
    endgenerate

    // ==================================================================
    // Host counters 0x038 to 0x03F
    // ==================================================================
    // Every source counts at most once per frame, far slower than a
    // toggle crosses, so each count crosses as a toggle.
    wire [7:0] increment;

    toggle_pulse frame_pulse    (.clock(clock), .toggle(frame_toggle),    .pulse(increment[0]));
    toggle_pulse fcs_pulse      (.clock(clock), .toggle(fcs_toggle),      .pulse(increment[1]));
    toggle_pulse length_pulse   (.clock(clock), .toggle(length_toggle),   .pulse(increment[2]));
    toggle_pulse checksum_pulse (.clock(clock), .toggle(checksum_toggle), .pulse(increment[3]));
    toggle_pulse overflow_pulse (.clock(clock), .toggle(overflow_toggle), .pulse(increment[5]));
    toggle_pulse sent_pulse     (.clock(clock), .toggle(sent_toggle),     .pulse(increment[6]));
    toggle_pulse discard_pulse  (.clock(clock), .toggle(discard_toggle),  .pulse(increment[7]));
    assign increment[4] = request_error;

    // One incrementer serves the eight counts in turn from a distributed
    // RAM, and a second copy answers the register bank. A count steps at
    // most once a frame, so its turn every eight cycles is always in time.
    reg [31:0] count_memory [0:7];
    reg [31:0] count_copy [0:7];
    reg [7:0]  pending;
    reg [2:0]  turn;
    reg        clearing;

    wire [31:0] stepped = count_memory[turn] + 32'd1;

    always @(posedge clock) begin
        turn    <= turn + 3'd1;
        pending <= pending | increment;
        if (clearing || pending[turn]) begin
            count_memory[turn] <= clearing ? 32'd0 : stepped;
            count_copy[turn]   <= clearing ? 32'd0 : stepped;
            if (!clearing)
                pending[turn] <= increment[turn];
        end
        if (clearing && turn == 3'd7)
            clearing <= 1'b0;

        // the clear wins over an increment in its own cycle
        if (counter_clear) begin
            pending  <= 8'd0;
            turn     <= 3'd0;
            clearing <= 1'b1;
        end
    end

    assign host_count = count_copy[host_count_select];

    integer slot;
    initial begin
        pending  = 8'd0;
        turn     = 3'd0;
        clearing = 1'b0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            count_memory[slot] = 32'd0;
            count_copy[slot]   = 32'd0;
        end
    end

endmodule
`default_nettype wire
