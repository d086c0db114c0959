// ======================================================================
// corrientes_top.v  Delayed-cluster trigger board top level
// ======================================================================
`default_nettype none

module corrientes_top #(
    parameter IMAGE = 0
) (
    input  wire        ref_clk,
    input  wire        cmd_in,
    output wire        busy_out,
    output wire        trig_clk,
    output wire [3:0]  trig_data,

    input  wire [15:0] dig_lane,

    input  wire [1:0]  nb_rx,
    output wire [1:0]  nb_tx,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n
);

    // ==================================================================
    // Clocks and resets
    // ==================================================================
    wire trig_eclk, core_clk, control_clk, rgmii_tx_clk, rgmii_tx_clk90;
    wire link_right_eclk, link_right_clk, link_left_eclk, link_left_clk;
    wire rgmii_rx_clk, monitor_clk;
    wire trig_gear_reset, link_right_gear_reset, link_left_gear_reset;
    wire core_reset, control_reset, link_right_reset, link_left_reset;
    wire rgmii_tx_reset, rgmii_rx_reset, monitor_reset;
    wire trig_pll_lock, link_pll_lock, ref_lost;
    wire [4:0] soft_reset;

    clock_reset clocks (
        .ref_clk               (ref_clk),
        .rgmii_rxc             (rgmii_rxc),
        .soft_reset_core       (soft_reset[0]),
        .soft_reset_control    (soft_reset[1]),
        .soft_reset_link_left  (soft_reset[2]),
        .soft_reset_link_right (soft_reset[3]),
        .soft_reset_rgmii      (soft_reset[4]),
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

    // ==================================================================
    // Register bank and host port
    // ==================================================================
    wire        reg_write, reg_read, reg_done;
    wire [11:0] reg_address, check_address;
    wire [31:0] reg_write_data, reg_read_data;
    wire        check_mapped, check_readable, check_writable;
    wire        counter_clear_toggle, counter_clear, network_toggle;
    wire        load_request, load_grant, load_defaults;
    wire [9:0]  memory_read_address;
    wire [17:0] memory_read_data;

    wire             config_write;
    wire [9:0]       config_address;
    // The units that read the whole bus are not built yet
    /* verilator lint_off UNUSEDSIGNAL */
    wire             config_loading;
    wire [17:0]      config_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]       cfg_send_window;
    wire [5:0]       cfg_pin_offset;
    wire [7:0]       cfg_map_read;
    wire [4:0]       cfg_window;
    wire [12:0]      cfg_pattern_threshold;
    wire [12:0]      cfg_relay_priority_min;
    wire [8:0]       cfg_late_threshold;
    wire [2:0]       cfg_class0_mask;
    wire [8*13-1:0]  cfg_seed_threshold;
    wire [8*17-1:0]  cfg_energy_cut;
    wire [8*4-1:0]   cfg_narrow_count;
    wire [8*7-1:0]   cfg_narrow_fraction;
    wire [2:0]       cfg_readout_frames;
    wire [15:0]      cfg_tower_map_prescale;
    wire [7:0]       cfg_readout_high;
    wire [31:0]      cfg_ip_address;
    wire [47:0]      cfg_mac_address;
    wire [31:0]      cfg_host_ip_address;
    wire [15:0]      cfg_host_port;
    wire             cfg_phy_reset;
    wire             mdio_start;
    wire [26:0]      mdio_command;
    wire [31:0]      mdio_status;
    wire [2:0]       host_count_select;
    wire [31:0]      host_count;

    wire [31:0]      status_word;
    wire [8*32-1:0]  link_status_word;
    wire [8*32-1:0]  late_count;
    wire [8*32-1:0]  loss_count;
    wire [2*32-1:0]  relay_discard;
    wire [2*32-1:0]  neighbor_loss;
    wire [10*32-1:0] core_counters;

    wire             monitor_write, monitor_read, monitor_read_valid;
    wire [9:0]       monitor_address;
    wire [31:0]      monitor_write_data, monitor_read_data;
    wire             event_ready, event_next, event_done;
    wire [10:0]      event_length;
    wire [7:0]       event_data;
    wire             readout_high;
    wire [10*32-1:0] double_hit;

    register_bank #(
        .IMAGE (IMAGE)
    ) registers (
        .clock                  (control_clk),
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
        .core_clock             (core_clk),
        .load_request           (load_request),
        .load_grant             (load_grant),
        .load_defaults          (load_defaults),
        .memory_read_address    (memory_read_address),
        .memory_read_data       (memory_read_data),
        .cfg_readout_frames     (cfg_readout_frames),
        .cfg_tower_map_prescale (cfg_tower_map_prescale),
        .cfg_readout_high       (cfg_readout_high),
        .cfg_ip_address         (cfg_ip_address),
        .cfg_mac_address        (cfg_mac_address),
        .cfg_host_ip_address    (cfg_host_ip_address),
        .cfg_host_port          (cfg_host_port),
        .cfg_phy_reset          (cfg_phy_reset),
        .mdio_start             (mdio_start),
        .mdio_command           (mdio_command),
        .mdio_status            (mdio_status),
        .soft_reset             (soft_reset),
        .counter_clear_toggle   (counter_clear_toggle),
        .counter_clear          (counter_clear),
        .network_toggle         (network_toggle),
        .status_word            (status_word),
        .link_status            (link_status_word),
        .late_count             (late_count),
        .loss_count             (loss_count),
        .relay_discard          (relay_discard),
        .neighbor_loss          (neighbor_loss),
        .core_counters          (core_counters),
        .double_hit             (double_hit),
        .host_count_select      (host_count_select),
        .host_count             (host_count)
    );

    host_port host (
        .clock               (control_clk),
        .reset               (control_reset),
        .rgmii_rx_clock      (rgmii_rx_clk),
        .rgmii_rx_reset      (rgmii_rx_reset),
        .rgmii_tx_clock      (rgmii_tx_clk),
        .rgmii_tx_clock90    (rgmii_tx_clk90),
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
        .cfg_ip_address      (cfg_ip_address),
        .cfg_mac_address     (cfg_mac_address),
        .cfg_host_ip_address (cfg_host_ip_address),
        .cfg_host_port       (cfg_host_port),
        .network_toggle      (network_toggle),
        .cfg_phy_reset       (cfg_phy_reset),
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

    // ==================================================================
    // Counter clear into each domain
    // ==================================================================
    wire core_counter_clear, link_left_counter_clear;

    toggle_pulse core_clear_pulse (
        .clock  (core_clk),
        .toggle (counter_clear_toggle),
        .pulse  (core_counter_clear)
    );

    toggle_pulse link_left_clear_pulse (
        .clock  (link_left_clk),
        .toggle (counter_clear_toggle),
        .pulse  (link_left_counter_clear)
    );

    // ==================================================================
    // Commands and frame timeline
    // ==================================================================
    wire [1:0]  command_bits;
    wire        sync_valid, sync_phase, accept_valid;
    wire [23:0] sync_frame, accept_frame;
    wire [31:0] command_error_gray;

    // The delay is never moved. Each bit is then taken by the core clock
    // edge that starts its ref cycle, and a move across that edge would
    // shift every later word by a ref cycle.
    cmd_lane_rx command_lane (
        .pad             (cmd_in),
        .clk             (core_clk),
        .reset           (core_reset),
        .delay_load_n    (1'b1),
        .delay_move      (1'b0),
        .delay_direction (1'b0),
        .delay_limit     (),
        .bits            (command_bits)
    );

    command_rx commands (
        .clock            (core_clk),
        .reset            (core_reset),
        .lane_bits        (command_bits),
        .counter_clear    (core_counter_clear),
        .sync_valid       (sync_valid),
        .sync_frame       (sync_frame),
        .sync_phase       (sync_phase),
        .accept_valid     (accept_valid),
        .accept_frame     (accept_frame),
        .error_count_gray (command_error_gray)
    );

    wire        synced, core_phase, config_update, discard, flushing, map_clear;
    wire [23:0] frame;
    wire [1:0]  frame_phase;
    wire        map_read_valid, release_valid, release_flush;
    wire        clock_start, clock_shift;
    wire [23:0] map_read_frame, release_frame;
    wire        busy_pin, busy_core;
    wire [31:0] flush_count, sync_match_count;
    wire [23:0] first_normal_frame;
    wire        first_normal_valid;

    wire control_reset_core;
    bit_sync control_reset_to_core (
        .clock    (core_clk),
        .data_in  (control_reset),
        .data_out (control_reset_core)
    );

    frame_timeline timeline (
        .clock              (core_clk),
        .reset              (core_reset),
        .sync_valid         (sync_valid),
        .sync_frame         (sync_frame),
        .sync_phase         (sync_phase),
        .cfg_send_window    (cfg_send_window),
        .cfg_pin_offset     (cfg_pin_offset),
        .cfg_map_read       (cfg_map_read),
        .control_reset      (control_reset_core),
        .readout_high       (readout_high),
        .reference_lost     (ref_lost),
        .counter_clear      (core_counter_clear),
        .synced             (synced),
        .frame              (frame),
        .frame_phase        (frame_phase),
        .core_phase         (core_phase),
        .config_update      (config_update),
        .discard            (discard),
        .flushing           (flushing),
        .map_clear          (map_clear),
        .map_read_valid     (map_read_valid),
        .map_read_frame     (map_read_frame),
        .release_valid      (release_valid),
        .release_frame      (release_frame),
        .release_flush      (release_flush),
        .release_shift      (),
        .clock_start        (clock_start),
        .clock_shift        (clock_shift),
        .busy_out           (busy_pin),
        .busy_core          (busy_core),
        .flush_count        (flush_count),
        .sync_match_count   (sync_match_count),
        .first_normal_frame (first_normal_frame),
        .first_normal_valid (first_normal_valid)
    );

    assign busy_out = busy_pin;

    // ==================================================================
    // Configuration loads
    // ==================================================================
    config_loader loader (
        .clock                  (core_clk),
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
    // accepts
    reg [31:0] accept_count;
    always @(posedge core_clk)
        if (core_counter_clear)
            accept_count <= 32'd0;
        else if (accept_valid)
            accept_count <= accept_count + 32'd1;

    initial accept_count = 32'd0;

    // ==================================================================
    // Board time in the link domains
    // ==================================================================
    wire [18:0] left_superframe, right_superframe;
    wire [4:0]  left_cycle, right_cycle;
    wire        left_time_valid, right_time_valid;
    wire        left_core_phase, right_core_phase;
    wire        left_reload, right_reload;

    board_time_link #(
        .FREE_RUN (1)
    ) left_time (
        .core_clock      (core_clk),
        .core_reset      (core_reset),
        .synced          (synced),
        .frame           (frame),
        .frame_phase     (frame_phase),
        .core_phase      (core_phase),
        .link_clock      (link_left_clk),
        .link_reset      (link_left_reset),
        .time_superframe (left_superframe),
        .time_cycle      (left_cycle),
        .time_valid      (left_time_valid),
        .time_core_phase (left_core_phase),
        .time_reload     (left_reload)
    );

    board_time_link #(
        .FREE_RUN (1)
    ) right_time (
        .core_clock      (core_clk),
        .core_reset      (core_reset),
        .synced          (synced),
        .frame           (frame),
        .frame_phase     (frame_phase),
        .core_phase      (core_phase),
        .link_clock      (link_right_clk),
        .link_reset      (link_right_reset),
        .time_superframe (right_superframe),
        .time_cycle      (right_cycle),
        .time_valid      (right_time_valid),
        .time_core_phase (right_core_phase),
        .time_reload     (right_reload)
    );

    // link-domain configuration copies
    reg        left_update_meta, left_update;
    reg [4:0]  left_send_window_meta, left_send_window;
    reg [5:0]  left_pin_offset_meta, left_pin_offset;
    always @(posedge link_left_clk) begin
        left_update_meta <= config_update;
        left_update      <= left_update_meta;
        if (left_update) begin
            left_send_window_meta <= cfg_send_window;
            left_send_window      <= left_send_window_meta;
            left_pin_offset_meta  <= cfg_pin_offset;
            left_pin_offset       <= left_pin_offset_meta;
        end
    end

    // ==================================================================
    // Digitizer links
    // ==================================================================
    wire [7:0]      record_valid;
    wire [8*36-1:0] record;
    wire [7:0]      link_locked;
    wire [7:0]      record_overflow;
    wire [8*8-1:0]  relock_count_gray;
    wire [8*32-1:0] late_count_gray;
    wire [8*32-1:0] loss_count_gray;

    wire [6:0]      left_cycle_count;
    wire [3:0]      left_header_window;
    wire [7:0]      left_expected_period;
    wire [4:0]      left_expected_check;
    wire [7:0]      left_pattern_period;
    wire [4:0]      left_pattern_check;
    wire            left_time_ok;
    wire            left_period_event;
    wire            left_time_restart;
    wire            left_search_start;
    wire [6:0]      left_check_offset;

    digitizer_timing left_timing (
        .clock           (link_left_clk),
        .reset           (link_left_reset),
        .time_superframe (left_superframe),
        .time_cycle      (left_cycle),
        .time_valid      (left_time_valid),
        .time_core_phase (left_core_phase),
        .time_reload     (left_reload),
        .cfg_pin_offset  (left_pin_offset),
        .cfg_send_window (left_send_window),
        .cycle_count     (left_cycle_count),
        .header_window   (left_header_window),
        .expected_period (left_expected_period),
        .expected_check  (left_expected_check),
        .pattern_period  (left_pattern_period),
        .pattern_check   (left_pattern_check),
        .time_ok         (left_time_ok),
        .period_event    (left_period_event),
        .time_restart    (left_time_restart),
        .search_start    (left_search_start),
        .check_offset    (left_check_offset)
    );

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : digitizer
            digitizer_link #(
                .LINK (link)
            ) receiver (
                .link_clock        (link_left_clk),
                .link_edge_clock   (link_left_eclk),
                .link_gear_reset   (link_left_gear_reset),
                .link_reset        (link_left_reset),
                .lane_pad          (dig_lane[2*link +: 2]),
                .cycle_count       (left_cycle_count),
                .header_window     (left_header_window),
                .expected_period   (left_expected_period),
                .expected_check    (left_expected_check),
                .pattern_period    (left_pattern_period),
                .pattern_check     (left_pattern_check),
                .time_ok           (left_time_ok),
                .period_event      (left_period_event),
                .time_restart      (left_time_restart),
                .search_start      (left_search_start),
                .check_offset      (left_check_offset),
                .cfg_send_window   (left_send_window),
                .counter_clear     (link_left_counter_clear),
                .core_clock        (core_clk),
                .core_reset        (core_reset),
                .discard           (discard),
                .record_valid      (record_valid[link]),
                .record            (record[36*link +: 36]),
                .locked            (link_locked[link]),
                .relock_count_gray (relock_count_gray[8*link +: 8]),
                .late_count_gray   (late_count_gray[32*link +: 32]),
                .loss_count_gray   (loss_count_gray[32*link +: 32]),
                .record_overflow   (record_overflow[link])
            );
        end
    endgenerate

    // ==================================================================
    // Map store
    // ==================================================================
    wire              band_valid;
    wire [23:0]       band_frame;
    wire [1:0]        band_index;
    wire [72*29-1:0]  band_entries;
    wire [7:0]        band_codes;
    wire [23:0]       status_read_frame;
    wire [7:0]        status_link_valid, status_link_late;
    wire [3:0]        status_halo_code;
    wire [31:0]       overrun_count;
    wire [8*32-1:0]   double_hit_count;
    wire [2*32-1:0]   halo_double_hit_count;
    wire [1:0]        halo_valid;
    wire [2*36-1:0]   halo_record;

    map_store #(
        .IMAGE (IMAGE)
    ) map (
        .clock              (core_clk),
        .reset              (core_reset),
        .synced             (synced),
        .frame              (frame),
        .config_write       (config_write),
        .config_address     (config_address),
        .config_data        (config_data),
        .config_loading     (config_loading),
        .cfg_seed_threshold (cfg_seed_threshold),
        .cfg_pattern_threshold (cfg_pattern_threshold),
        .cfg_relay_priority_min (cfg_relay_priority_min),
        .map_clear          (map_clear),
        .discard            (discard),
        .first_normal_frame (first_normal_frame),
        .first_normal_valid (first_normal_valid),
        .map_read_valid     (map_read_valid),
        .map_read_frame     (map_read_frame),
        .record_valid       (record_valid),
        .record             (record),
        .halo_valid         (halo_valid),
        .halo_record        (halo_record),
        .band_valid         (band_valid),
        .band_frame         (band_frame),
        .band_index         (band_index),
        .band_entries       (band_entries),
        .band_codes         (band_codes),
        .status_read_frame  (status_read_frame),
        .status_link_valid  (status_link_valid),
        .status_link_late   (status_link_late),
        .status_halo_code   (status_halo_code),
        .counter_clear      (core_counter_clear),
        .overrun_count      (overrun_count),
        .double_hit_count   (double_hit_count),
        .halo_double_hit_count (halo_double_hit_count)
    );

    // ==================================================================
    // Neighbor links
    // ==================================================================
    wire [1:0]      neighbor_locked;
    wire [2*32-1:0] neighbor_loss_gray;
    wire [2*32-1:0] relay_discard_gray;
    wire [2*32-1:0] halo_double_gray;

    // side 0 relays column 0 from link 0, side 1 the last column from link 7
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : neighbor
            neighbor_link #(
                .IMAGE (IMAGE),
                .SIDE  (side)
            ) link (
                .link_clock             (link_right_clk),
                .link_edge_clock        (link_right_eclk),
                .link_gear_reset        (link_right_gear_reset),
                .link_reset             (link_right_reset),
                .rx_pad                 (nb_rx[side]),
                .tx_pad                 (nb_tx[side]),
                .time_superframe        (right_superframe),
                .time_cycle             (right_cycle),
                .time_valid             (right_time_valid),
                .time_core_phase        (right_core_phase),
                .locked                 (neighbor_locked[side]),
                .loss_count_gray        (neighbor_loss_gray[32*side +: 32]),
                .core_clock             (core_clk),
                .core_reset             (core_reset),
                .synced                 (synced),
                .frame                  (frame),
                .frame_phase            (frame_phase),
                .core_phase             (core_phase),
                .config_update          (config_update),
                .discard                (discard),
                .first_normal_frame     (first_normal_frame[6:0]),
                .first_normal_valid     (first_normal_valid),
                .record_valid           (record_valid[7*side]),
                .record                 (record[36*7*side +: 36]),
                .halo_valid             (halo_valid[side]),
                .halo_record            (halo_record[36*side +: 36]),
                .relay_discard_gray     (relay_discard_gray[32*side +: 32]),
                .halo_double_gray       (halo_double_gray[32*side +: 32]),
                .cfg_send_window        (cfg_send_window),
                .cfg_pin_offset         (cfg_pin_offset),
                .cfg_relay_priority_min (cfg_relay_priority_min),
                .counter_clear_toggle   (counter_clear_toggle)
            );
        end
    endgenerate

    // ==================================================================
    // Core and engines
    // ==================================================================
    wire [15:0]       seed_valid;
    wire [16*61-1:0]  seed_descriptor;
    wire [23:0]       capture_frame;
    wire [1:0]        capture_band;
    wire [23:0]       sweep_frame;
    wire [1:0]        sweep_band;
    wire [7:0]        window_request;
    wire [8*25-1:0]   window_seed;
    wire [8*308-1:0]  window_slots;

    core #(
        .IMAGE (IMAGE)
    ) cluster_core (
        .clock              (core_clk),
        .reset              (core_reset),
        .cfg_window         (cfg_window),
        .band_valid         (band_valid),
        .band_frame         (band_frame),
        .band_index         (band_index),
        .band_entries       (band_entries),
        .band_codes         (band_codes),
        .seed_valid         (seed_valid),
        .seed_descriptor    (seed_descriptor),
        .capture_frame      (capture_frame),
        .capture_band       (capture_band),
        .sweep_frame        (sweep_frame),
        .sweep_band         (sweep_band),
        .window_request     (window_request),
        .window_seed        (window_seed),
        .window_slots       (window_slots)
    );

    wire [7:0]      cluster_valid;
    wire [8*85-1:0] cluster;
    wire [7:0]      drop_valid;
    wire [8*24-1:0] drop_frame;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : engines
            engine #(
                .GROUP (group)
            ) shape_engine (
                .clock                 (core_clk),
                .reset                 (core_reset),
                .cfg_late_threshold    (cfg_late_threshold),
                .cfg_energy_cut        (cfg_energy_cut),
                .cfg_narrow_count      (cfg_narrow_count),
                .cfg_narrow_fraction   (cfg_narrow_fraction),
                .seed_valid            (seed_valid[2*group +: 2]),
                .seed_descriptor       (seed_descriptor[122*group +: 122]),
                .capture_frame         (capture_frame),
                .capture_band          (capture_band),
                .window_request        (window_request[group]),
                .window_seed           (window_seed[25*group +: 25]),
                .window_slots          (window_slots[308*group +: 308]),
                .cluster_valid         (cluster_valid[group]),
                .cluster               (cluster[85*group +: 85]),
                .drop_valid            (drop_valid[group]),
                .drop_frame            (drop_frame[24*group +: 24])
            );
        end
    endgenerate

    // ==================================================================
    // Cluster queue, retimer and trigger link
    // ==================================================================
    wire        word_valid;
    wire [63:0] word;
    wire        history_read_enable;
    wire [8:0]  history_read_address;
    wire [71:0] history_read_data;
    wire [9:0]  history_write_pointer;
    wire        history_loss_valid;
    wire [5:0]  history_loss_block;
    wire [7:0]  history_loss_frames;
    wire [31:0] seed_drop_count, missed_release_count;
    wire [31:0] flush_frame_count, candidate_frame_count;

    cluster_queue queue (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .config_update         (config_update),
        .cfg_class0_mask       (cfg_class0_mask),
        .counter_clear         (core_counter_clear),
        .cluster_valid         (cluster_valid),
        .cluster               (cluster),
        .drop_valid            (drop_valid),
        .drop_frame            (drop_frame),
        .sweep_frame           (sweep_frame),
        .sweep_band            (sweep_band),
        .map_read_valid        (map_read_valid),
        .map_read_frame        (map_read_frame),
        .status_read_frame     (status_read_frame),
        .status_link_valid     (status_link_valid),
        .status_link_late      (status_link_late),
        .status_halo_code      (status_halo_code),
        .release_valid         (release_valid),
        .release_frame         (release_frame),
        .release_flush         (release_flush),
        .word_valid            (word_valid),
        .word                  (word),
        .history_clock         (core_clk),
        .history_read_enable   (history_read_enable),
        .history_read_address  (history_read_address),
        .history_read_data     (history_read_data),
        .history_write_pointer (history_write_pointer),
        .history_loss_valid    (history_loss_valid),
        .history_loss_block    (history_loss_block),
        .history_loss_frames   (history_loss_frames),
        .stray_record          (),
        .seed_drop_count       (seed_drop_count),
        .missed_release_count  (missed_release_count),
        .flush_frame_count     (flush_frame_count),
        .candidate_frame_count (candidate_frame_count)
    );

    // Bit 1 gates the pins at once, bit 0 is the core's own state. Bit 0
    // lags by one cycle. The link takes a word two cycles after its handover,
    // and a core reset seen in between has already cleared synced, so the
    // lag keeps that word's data enabled.
    reg unsynced_late;
    always @(posedge core_clk) unsynced_late <= !synced;

    initial unsynced_late = 1'b1;

    wire [1:0] trigger_state = {ref_lost, unsynced_late};

    // Frame clock strobes and their shift are delayed by the cluster queue's
    // three cycles from release_valid to word_valid, so that they reach the
    // trigger link with their word. They run on through a core reset.
    reg [2:0] clock_start_delay, clock_shift_delay;
    always @(posedge core_clk) begin
        clock_start_delay <= {clock_start_delay[1:0], clock_start};
        clock_shift_delay <= {clock_shift_delay[1:0], clock_shift};
    end

    initial begin
        clock_start_delay = 3'd0;
        clock_shift_delay = 3'd0;
    end

    trigger_link trigger (
        .clock       (core_clk),
        .reset       (core_reset),
        .edge_clock  (trig_eclk),
        .gear_reset  (trig_gear_reset),
        .word_valid  (word_valid),
        .word        (word),
        .state       (trigger_state),
        .clock_start (clock_start_delay[2]),
        .shift       (clock_shift_delay[2]),
        .lane_bits   (),
        .trig_data   (trig_data),
        .trig_clk    (trig_clk)
    );

    // ==================================================================
    // Event readout
    // ==================================================================
    wire [31:0] accept_dropped_count;

    // busy_out carries the oscillator-domain clock-loss bit after its last
    // core flop, so the readout's copy is synchronized to the core clock.
    // The event flag then lags the pin by two core cycles.
    wire busy_readout;
    bit_sync busy_to_readout (
        .clock    (core_clk),
        .data_in  (busy_pin),
        .data_out (busy_readout)
    );

    readout events (
        .clock                  (core_clk),
        .reset                  (core_reset),
        .control_reset          (control_reset_core),
        .settings_toggle        (network_toggle),
        .cfg_readout_frames     (cfg_readout_frames),
        .cfg_tower_map_prescale (cfg_tower_map_prescale),
        .cfg_readout_high       (cfg_readout_high),
        .counter_clear          (core_counter_clear),
        .accept_valid           (accept_valid),
        .accept_frame           (accept_frame),
        .accept_number          (accept_count),
        .busy                   (busy_readout),
        .frame                  (frame),
        .synced                 (synced),
        .flushing               (flushing),
        .sweep_frame            (sweep_frame),
        .sweep_band             (sweep_band),
        .record_valid           (record_valid),
        .record                 (record),
        .history_read_enable    (history_read_enable),
        .history_read_address   (history_read_address),
        .history_read_data      (history_read_data),
        .history_write_pointer  (history_write_pointer),
        .history_loss_valid     (history_loss_valid),
        .history_loss_block     (history_loss_block),
        .history_loss_frames    (history_loss_frames),
        .readout_high           (readout_high),
        .accept_dropped_count   (accept_dropped_count),
        .event_clock            (rgmii_tx_clk),
        .event_reset            (rgmii_tx_reset),
        .event_ready            (event_ready),
        .event_length           (event_length),
        .event_data             (event_data),
        .event_next             (event_next),
        .event_done             (event_done)
    );

    // ==================================================================
    // Time histograms and scope
    // ==================================================================
    monitor histograms (
        .clock              (core_clk),
        .reset              (core_reset),
        .counter_clear      (core_counter_clear),
        .record_valid       (record_valid),
        .record             (record),
        .cluster_valid      (cluster_valid),
        .cluster            (cluster),
        .accept_valid       (accept_valid),
        .accept_frame       (accept_frame),
        .accept_number      (accept_count),
        .control_clock      (control_clk),
        .control_reset      (control_reset),
        .monitor_write      (monitor_write),
        .monitor_read       (monitor_read),
        .monitor_address    (monitor_address),
        .monitor_write_data (monitor_write_data),
        .monitor_read_valid (monitor_read_valid),
        .monitor_read_data  (monitor_read_data)
    );

    // ==================================================================
    // Status and counters into the control domain
    // ==================================================================
    wire [31:0] status_core = {14'd0, neighbor_locked, link_locked, 3'd0,
                               core_phase, ref_lost, busy_core, flushing, synced};
    wire [31:0] status_synced;

    bit_sync #(
        .WIDTH (32)
    ) status_to_control (
        .clock    (control_clk),
        .data_in  (status_core),
        .data_out (status_synced)
    );

    // The busy bit is the core's busy and the clock-loss bit ORed after
    // their synchronizers, because their OR before them could glitch.
    assign status_word = {status_synced[31:3], status_synced[2] | status_synced[3], status_synced[1:0]};

    genvar counter;
    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : link_counters
            wire [7:0] relock_count;
            gray_sync #(.WIDTH (8)) relock_sync (
                .clock  (control_clk),
                .gray   (relock_count_gray[8*counter +: 8]),
                .binary (relock_count)
            );
            assign link_status_word[32*counter +: 32] =
                {16'd0, relock_count, 7'd0, status_word[8 + counter]};
            gray_sync #(.WIDTH (32)) late_sync (
                .clock  (control_clk),
                .gray   (late_count_gray[32*counter +: 32]),
                .binary (late_count[32*counter +: 32])
            );
            gray_sync #(.WIDTH (32)) loss_sync (
                .clock  (control_clk),
                .gray   (loss_count_gray[32*counter +: 32]),
                .binary (loss_count[32*counter +: 32])
            );
        end

        for (counter = 0; counter < 2; counter = counter + 1) begin : neighbor_counters
            // two 16-bit counts side by side, each decoded alone
            gray_sync #(.WIDTH (16)) normal_discard_sync (
                .clock  (control_clk),
                .gray   (relay_discard_gray[32*counter +: 16]),
                .binary (relay_discard[32*counter +: 16])
            );
            gray_sync #(.WIDTH (16)) priority_discard_sync (
                .clock  (control_clk),
                .gray   (relay_discard_gray[32*counter + 16 +: 16]),
                .binary (relay_discard[32*counter + 16 +: 16])
            );
            gray_sync #(.WIDTH (32)) neighbor_loss_sync (
                .clock  (control_clk),
                .gray   (neighbor_loss_gray[32*counter +: 32]),
                .binary (neighbor_loss[32*counter +: 32])
            );
        end
    endgenerate

    wire [10*32-1:0] core_counts = {
        candidate_frame_count,
        overrun_count,
        accept_dropped_count,
        accept_count,
        32'd0,
        sync_match_count,
        flush_frame_count,
        flush_count,
        missed_release_count,
        seed_drop_count
    };

    // The neighbor links drop a second halo hit of a row before the map
    // store sees it, so HALO_DOUBLE_HIT comes from their counts
    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : double_hit_sync
            counter_sync #(.WIDTH (32)) count_sync (
                .source_clock      (core_clk),
                .source_count      (double_hit_count[32*counter +: 32]),
                .destination_clock (control_clk),
                .destination_count (double_hit[32*counter +: 32])
            );
        end

        for (counter = 0; counter < 2; counter = counter + 1) begin : halo_double_sync
            gray_sync #(.WIDTH (32)) count_sync (
                .clock  (control_clk),
                .gray   (halo_double_gray[32*counter +: 32]),
                .binary (double_hit[32*(8 + counter) +: 32])
            );
        end
    endgenerate

    generate
        for (counter = 0; counter < 10; counter = counter + 1) begin : core_counter_sync
            if (counter == 5) begin : command_errors
                gray_sync #(.WIDTH (32)) error_sync (
                    .clock  (control_clk),
                    .gray   (command_error_gray),
                    .binary (core_counters[32*counter +: 32])
                );
            end else begin : binary
                counter_sync #(.WIDTH (32)) count_sync (
                    .source_clock      (core_clk),
                    .source_count      (core_counts[32*counter +: 32]),
                    .destination_clock (control_clk),
                    .destination_count (core_counters[32*counter +: 32])
                );
            end
        end
    endgenerate

endmodule

`default_nettype wire
