// ======================================================================
// host_ooc.v  Host port, register bank and loader for timing
// ======================================================================
`default_nettype none

module host_ooc (
    input  wire             control_clock,
    input  wire             control_reset,
    input  wire             core_clock,
    input  wire             core_reset,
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
    output wire             mdio_level,
    output wire             phy_reset_n,

    input  wire             synced,
    input  wire             flushing,
    output wire             config_write,
    output wire [9:0]       config_address,
    output wire [17:0]      config_data,
    output wire             config_loading,
    output wire [4:0]       cfg_send_window,
    output wire [5:0]       cfg_pin_offset,
    output wire [7:0]       cfg_map_read,
    output wire [4:0]       cfg_window,
    output wire [12:0]      cfg_pattern_threshold,
    output wire [12:0]      cfg_relay_priority_min,
    output wire [8:0]       cfg_late_threshold,
    output wire [2:0]       cfg_class0_mask,
    output wire [8*13-1:0]  cfg_seed_threshold,
    output wire [8*17-1:0]  cfg_energy_cut,
    output wire [8*4-1:0]   cfg_narrow_count,
    output wire [8*7-1:0]   cfg_narrow_fraction,
    output wire [2:0]       cfg_readout_frames,
    output wire [15:0]      cfg_tower_map_prescale,
    output wire [7:0]       cfg_readout_high,

    output wire             monitor_write,
    output wire             monitor_read,
    output wire [9:0]       monitor_address,
    output wire [31:0]      monitor_write_data,
    input  wire             monitor_read_valid,
    input  wire [31:0]      monitor_read_data,

    output wire [4:0]       soft_reset,
    output wire             counter_clear_toggle,
    input  wire [31:0]      status_word,
    input  wire [8*32-1:0]  link_status,
    input  wire [8*32-1:0]  late_count,
    input  wire [8*32-1:0]  loss_count,
    input  wire [2*32-1:0]  relay_discard,
    input  wire [2*32-1:0]  neighbor_loss,
    input  wire [10*32-1:0] core_counters,
    input  wire [10*32-1:0] double_hit,

    input  wire             event_ready,
    input  wire [10:0]      event_length,
    input  wire [7:0]       event_data,
    output wire             event_next,
    output wire             event_done
);

    // MDIO has no pad out of context, so its line stays inside
    wire        mdio;
    assign mdio_level = mdio;

    wire        reg_write, reg_read, reg_done;
    wire [11:0] reg_address, check_address;
    wire [31:0] reg_write_data, reg_read_data;
    wire        check_mapped, check_readable, check_writable;
    wire        load_request, load_grant, load_defaults;
    wire [9:0]  memory_read_address;
    wire [17:0] memory_read_data;
    wire [31:0] ip_address, host_ip_address;
    wire [47:0] mac_address;
    wire [15:0] host_port;
    wire        phy_reset, mdio_start, counter_clear, network_toggle;
    wire [26:0] mdio_command;
    wire [31:0] mdio_status;
    wire [2:0]       host_count_select;
    wire [31:0]      host_count;

    register_bank registers (
        .clock                  (control_clock),
        .reset                  (control_reset),
        .reg_write              (reg_write),
        .reg_read               (reg_read),
        .reg_address            (reg_address),
        .reg_write_data         (reg_write_data),
        .reg_read_data          (reg_read_data),
        .reg_read_valid         (),
        .reg_done               (reg_done),
        .reg_error              (),
        .check_address          (check_address),
        .check_mapped           (check_mapped),
        .check_readable         (check_readable),
        .check_writable         (check_writable),
        .monitor_write          (monitor_write),
        .monitor_read           (monitor_read),
        .monitor_address        (monitor_address),
        .monitor_write_data     (monitor_write_data),
        .monitor_read_valid     (monitor_read_valid),
        .monitor_read_data      (monitor_read_data),
        .core_clock             (core_clock),
        .load_request           (load_request),
        .load_grant             (load_grant),
        .load_defaults          (load_defaults),
        .memory_read_address    (memory_read_address),
        .memory_read_data       (memory_read_data),
        .cfg_readout_frames     (cfg_readout_frames),
        .cfg_tower_map_prescale (cfg_tower_map_prescale),
        .cfg_readout_high       (cfg_readout_high),
        .cfg_ip_address         (ip_address),
        .cfg_mac_address        (mac_address),
        .cfg_host_ip_address    (host_ip_address),
        .cfg_host_port          (host_port),
        .cfg_phy_reset          (phy_reset),
        .mdio_start             (mdio_start),
        .mdio_command           (mdio_command),
        .mdio_status            (mdio_status),
        .soft_reset             (soft_reset),
        .counter_clear_toggle   (counter_clear_toggle),
        .counter_clear          (counter_clear),
        .network_toggle         (network_toggle),
        .status_word            (status_word),
        .link_status            (link_status),
        .late_count             (late_count),
        .loss_count             (loss_count),
        .relay_discard          (relay_discard),
        .neighbor_loss          (neighbor_loss),
        .core_counters          (core_counters),
        .double_hit             (double_hit),
        .host_count_select      (host_count_select),
        .host_count             (host_count)
    );

    config_loader loader (
        .clock                  (core_clock),
        .reset                  (core_reset),
        .synced                 (synced),
        .flushing               (flushing),
        .load_request           (load_request),
        .load_grant             (load_grant),
        .load_defaults          (load_defaults),
        .memory_read_address    (memory_read_address),
        .memory_read_data       (memory_read_data),
        .config_write           (config_write),
        .config_address         (config_address),
        .config_data            (config_data),
        .config_loading         (config_loading),
        .cfg_send_window        (cfg_send_window),
        .cfg_pin_offset         (cfg_pin_offset),
        .cfg_map_read           (cfg_map_read),
        .cfg_window             (cfg_window),
        .cfg_pattern_threshold  (cfg_pattern_threshold),
        .cfg_relay_priority_min (cfg_relay_priority_min),
        .cfg_late_threshold     (cfg_late_threshold),
        .cfg_class0_mask        (cfg_class0_mask),
        .cfg_seed_threshold     (cfg_seed_threshold),
        .cfg_energy_cut         (cfg_energy_cut),
        .cfg_narrow_count       (cfg_narrow_count),
        .cfg_narrow_fraction    (cfg_narrow_fraction)
    );

    host_port #(
        .IO_CELLS (0)
    ) host (
        .clock               (control_clock),
        .reset               (control_reset),
        .rgmii_rx_clock      (rgmii_rx_clock),
        .rgmii_rx_reset      (rgmii_rx_reset),
        .rgmii_tx_clock      (rgmii_tx_clock),
        .rgmii_tx_clock90    (rgmii_tx_clock90),
        .rgmii_tx_reset      (rgmii_tx_reset),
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

endmodule
`default_nettype wire
