// ======================================================================
// host_port.v  RGMII host port, ARP, ICMP and register protocol
// ======================================================================
module host_port #(
    parameter PHY_RESET_BITS = 20
) (
    input  wire          control_clock,
    input  wire          control_reset,
    input  wire          rx_clock,
    input  wire          rx_reset,
    input  wire          tx_clock,
    input  wire          tx_clock90,
    input  wire          tx_reset,

    output wire          rgmii_txc,
    output wire          rgmii_tx_ctl,
    output wire [3:0]    rgmii_txd,
    input  wire          rgmii_rx_ctl,
    input  wire [3:0]    rgmii_rxd,
    output wire          mdc,
    inout  wire          mdio,
    output wire          phy_reset_n,

    // network registers, control domain
    input  wire [47:0]   cfg_mac_address,
    input  wire [31:0]   cfg_ip_address,
    input  wire [31:0]   cfg_host_ip_address,
    input  wire [15:0]   cfg_host_port,
    input  wire          cfg_phy_reset,

    // PHY management
    input  wire          mdio_start,
    input  wire [26:0]   mdio_command,
    output wire [31:0]   mdio_status,

    // register bus
    output wire          reg_write,
    output wire          reg_read,
    output wire [11:0]   reg_address,
    output wire [31:0]   reg_write_data,
    input  wire [31:0]   reg_read_data,
    input  wire          reg_done,
    output wire [11:0]   check_address,
    input  wire          check_readable,
    input  wire          check_writable,

    // event buffer, rgmii_tx domain
    input  wire          event_ready,
    input  wire [10:0]   event_length,
    input  wire [7:0]    event_data,
    output wire          event_next,
    output wire          event_done,

    input  wire          counter_clear,
    output wire [8*32-1:0] host_counters
);

    // ==================================================================
    // Network registers into the MAC domains
    // ==================================================================
    wire [111:0] rx_network;
    wire [127:0] tx_network;
    wire [48:0]  rx_learned, tx_learned;

    value_handshake #(
        .WIDTH (112)
    ) network_to_rx (
        .source_clock      (control_clock),
        .source_value      ({cfg_mac_address, cfg_ip_address, cfg_host_ip_address}),
        .destination_clock (rx_clock),
        .destination_value (rx_network)
    );

    value_handshake #(
        .WIDTH (128)
    ) network_to_tx (
        .source_clock      (control_clock),
        .source_value      ({cfg_mac_address, cfg_ip_address, cfg_host_ip_address, cfg_host_port}),
        .destination_clock (tx_clock),
        .destination_value (tx_network)
    );

    value_handshake #(
        .WIDTH (49)
    ) learned_to_tx (
        .source_clock      (rx_clock),
        .source_value      (rx_learned),
        .destination_clock (tx_clock),
        .destination_value (tx_learned)
    );

    // ==================================================================
    // Receive
    // ==================================================================
    wire        rx_write_enable;
    wire [9:0]  rx_write_address;
    wire [15:0] rx_write_data;
    wire [10:0] rx_write_commit, rx_write_release;
    wire [9:0]  rx_read_address;
    wire [15:0] rx_read_data;
    wire [10:0] rx_read_release, rx_read_commit;
    wire [4:0]  rx_toggles;

    host_receive receiver (
        .clock            (rx_clock),
        .reset            (rx_reset),
        .rgmii_rx_ctl     (rgmii_rx_ctl),
        .rgmii_rxd        (rgmii_rxd),
        .mac_address      (rx_network[111:64]),
        .ip_address       (rx_network[63:32]),
        .host_ip_address  (rx_network[31:0]),
        .write_enable     (rx_write_enable),
        .write_address    (rx_write_address),
        .write_data       (rx_write_data),
        .write_commit     (rx_write_commit),
        .write_release    (rx_write_release),
        .learned_mac      (rx_learned[47:0]),
        .learned_valid    (rx_learned[48]),
        .frame_toggle     (rx_toggles[0]),
        .fcs_toggle       (rx_toggles[1]),
        .length_toggle    (rx_toggles[2]),
        .checksum_toggle  (rx_toggles[3]),
        .overflow_toggle  (rx_toggles[4])
    );

    host_buffer receive_buffer (
        .write_clock   (rx_clock),
        .write_enable  (rx_write_enable),
        .write_address (rx_write_address),
        .write_data    (rx_write_data),
        .write_commit  (rx_write_commit),
        .write_release (rx_write_release),
        .read_clock    (control_clock),
        .read_address  (rx_read_address),
        .read_data     (rx_read_data),
        .read_release  (rx_read_release),
        .read_commit   (rx_read_commit)
    );

    // ==================================================================
    // Protocol engine
    // ==================================================================
    wire        tx_write_enable;
    wire [9:0]  tx_write_address;
    wire [15:0] tx_write_data;
    wire [10:0] tx_write_commit, tx_write_release;
    wire [9:0]  tx_read_address;
    wire [15:0] tx_read_data;
    wire [10:0] tx_read_release, tx_read_commit;
    wire        request_error;

    host_protocol engine (
        .clock            (control_clock),
        .reset            (control_reset),
        .rx_read_address  (rx_read_address),
        .rx_read_data     (rx_read_data),
        .rx_release       (rx_read_release),
        .rx_commit        (rx_read_commit),
        .tx_write_enable  (tx_write_enable),
        .tx_write_address (tx_write_address),
        .tx_write_data    (tx_write_data),
        .tx_commit        (tx_write_commit),
        .tx_release       (tx_write_release),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_read_data    (reg_read_data),
        .reg_done         (reg_done),
        .check_address    (check_address),
        .check_readable   (check_readable),
        .check_writable   (check_writable),
        .request_error    (request_error)
    );

    host_buffer transmit_buffer (
        .write_clock   (control_clock),
        .write_enable  (tx_write_enable),
        .write_address (tx_write_address),
        .write_data    (tx_write_data),
        .write_commit  (tx_write_commit),
        .write_release (tx_write_release),
        .read_clock    (tx_clock),
        .read_address  (tx_read_address),
        .read_data     (tx_read_data),
        .read_release  (tx_read_release),
        .read_commit   (tx_read_commit)
    );

    // ==================================================================
    // Transmit
    // ==================================================================
    wire [1:0] tx_toggles;

    host_transmit transmitter (
        .clock                (tx_clock),
        .clock90              (tx_clock90),
        .reset                (tx_reset),
        .rgmii_txc            (rgmii_txc),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .rgmii_txd            (rgmii_txd),
        .mac_address          (tx_network[127:80]),
        .ip_address           (tx_network[79:48]),
        .host_ip_address      (tx_network[47:16]),
        .host_port            (tx_network[15:0]),
        .learned_mac          (tx_learned[47:0]),
        .learned_valid        (tx_learned[48]),
        .read_address         (tx_read_address),
        .read_data            (tx_read_data),
        .read_release         (tx_read_release),
        .read_commit          (tx_read_commit),
        .event_ready          (event_ready),
        .event_length         (event_length),
        .event_data           (event_data),
        .event_next           (event_next),
        .event_done           (event_done),
        .event_sent_toggle    (tx_toggles[0]),
        .event_discard_toggle (tx_toggles[1])
    );

    // ==================================================================
    // PHY management and reset
    // ==================================================================
    wire mdio_out, mdio_drive, mdio_busy;
    wire [15:0] mdio_read_data;

    mdio_master management (
        .clock      (control_clock),
        .reset      (control_reset),
        .start      (mdio_start),
        .command    (mdio_command),
        .busy       (mdio_busy),
        .read_data  (mdio_read_data),
        .mdc        (mdc),
        .mdio_out   (mdio_out),
        .mdio_drive (mdio_drive),
        .mdio_in    (mdio)
    );

    assign mdio        = mdio_drive ? mdio_out : 1'bz;
    assign mdio_status = {mdio_busy, 15'd0, mdio_read_data};

    // Held from power-up, not by a control-domain reset
    reg [PHY_RESET_BITS:0] power_up_count;
    reg                    phy_reset_hold;

    initial begin
        power_up_count = {(PHY_RESET_BITS + 1){1'b0}};
        phy_reset_hold = 1'b1;
    end

    always @(posedge control_clock) begin
        if (!power_up_count[PHY_RESET_BITS])
            power_up_count <= power_up_count + 1'b1;
        phy_reset_hold <= !power_up_count[PHY_RESET_BITS] || cfg_phy_reset;
    end

    assign phy_reset_n = !phy_reset_hold;

    // ==================================================================
    // Counters
    // ==================================================================
    // FRAME_COUNT, FCS_ERROR, LENGTH_ERROR, CHECKSUM_ERROR, REQUEST_ERROR,
    // RECEIVE_OVERFLOW, EVENT_SENT, EVENT_DISCARD
    wire [7:0] count_event;

    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : receive_events
            toggle_pulse receive_pulse (
                .clock  (control_clock),
                .toggle (rx_toggles[counter]),
                .pulse  (count_event[counter])
            );
        end

        toggle_pulse overflow_pulse (
            .clock  (control_clock),
            .toggle (rx_toggles[4]),
            .pulse  (count_event[5])
        );

        for (counter = 0; counter < 2; counter = counter + 1) begin : transmit_events
            toggle_pulse transmit_pulse (
                .clock  (control_clock),
                .toggle (tx_toggles[counter]),
                .pulse  (count_event[6 + counter])
            );
        end
    endgenerate

    assign count_event[4] = request_error;

    reg [31:0] counts [0:7];
    integer    index;

    always @(posedge control_clock)
        for (index = 0; index < 8; index = index + 1)
            if (counter_clear)
                counts[index] <= 32'd0;
            else if (count_event[index])
                counts[index] <= counts[index] + 32'd1;

    initial
        for (index = 0; index < 8; index = index + 1)
            counts[index] = 32'd0;

    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : counter_words
            assign host_counters[32*counter +: 32] = counts[counter];
        end
    endgenerate

endmodule
