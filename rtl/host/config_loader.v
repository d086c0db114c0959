// ======================================================================
// config_loader.v  Configuration loads into the core domain
// ======================================================================
`default_nettype none

module config_loader (
    input  wire             clock,
    input  wire             reset,

    input  wire             synced,
    input  wire             flushing,

    // configuration memory in the control domain
    output reg              load_request,
    input  wire             load_grant,
    input  wire             load_defaults,
    output wire [9:0]       memory_read_address,
    input  wire [17:0]      memory_read_data,

    // configuration bus
    output reg              config_write,
    output reg  [9:0]       config_address,
    output reg  [17:0]      config_data,
    output reg              config_loading,

    // core-domain copies
    output reg  [4:0]       cfg_send_window,
    output reg  [5:0]       cfg_pin_offset,
    output reg  [7:0]       cfg_map_read,
    output reg  [4:0]       cfg_window,
    output reg  [12:0]      cfg_pattern_threshold,
    output reg  [12:0]      cfg_relay_priority_min,
    output reg  [8:0]       cfg_late_threshold,
    output reg  [2:0]       cfg_class0_mask,
    output reg  [8*13-1:0]  cfg_seed_threshold,
    output reg  [8*17-1:0]  cfg_energy_cut,
    output reg  [8*4-1:0]   cfg_narrow_count,
    output reg  [8*7-1:0]   cfg_narrow_fraction
);

    // ------------------------------------------------------------------
    // Load start
    // ------------------------------------------------------------------
    // A load starts at the start of every flush and runs again and again
    // while unsynchronized. A flush that restarts during a load restarts
    // the address walk, which keeps the load inside the new clear.
    reg flushing_seen;
    reg grant_meta, grant_sync;

    always @(posedge clock) begin
        flushing_seen <= flushing;
        grant_meta    <= load_grant;
        grant_sync    <= grant_meta;
    end

    wire flush_start = flushing && !flushing_seen;

    localparam IDLE    = 2'd0;
    localparam WAIT    = 2'd1;
    localparam WALK    = 2'd2;
    localparam RELEASE = 2'd3;

    reg [1:0] state;
    reg       again;
    reg       defaults;
    reg [9:0] walk_address;
    reg       read_valid;
    reg [9:0] read_address;

    assign memory_read_address = walk_address;

    // Walk order: 0x004 to 0x02F, 0x100 to 0x21F
    wire [9:0] walk_next = (walk_address == 10'h02F) ? 10'h100 : walk_address + 10'd1;
    wire       walk_last = walk_address == 10'h21F;

    initial begin
        state          = IDLE;
        load_request   = 1'b0;
        config_write   = 1'b0;
        config_loading = 1'b0;
        again          = 1'b0;
        defaults       = 1'b0;
    end

    always @(posedge clock) begin
        read_valid   <= 1'b0;
        read_address <= walk_address;

        if (flush_start)
            again <= 1'b1;

        case (state)
            IDLE: begin
                if (flush_start || again || !synced) begin
                    again        <= 1'b0;
                    load_request <= 1'b1;
                    state        <= WAIT;
                end
            end
            WAIT: begin
                walk_address <= 10'h004;
                again        <= 1'b0;
                defaults     <= load_defaults;
                if (grant_sync)
                    state <= WALK;
            end
            WALK: begin
                read_valid   <= 1'b1;
                walk_address <= walk_next;
                if (!grant_sync) begin
                    // the control domain was reset under the load
                    read_valid <= 1'b0;
                    state      <= WAIT;
                end else if (flush_start) begin
                    walk_address <= 10'h004;
                    again        <= 1'b0;
                end else if (walk_last) begin
                    state <= RELEASE;
                end
            end
            RELEASE: begin
                load_request <= 1'b0;
                if (!grant_sync)
                    state <= IDLE;
            end
        endcase

        if (reset) begin
            state        <= IDLE;
            load_request <= 1'b0;
            again        <= 1'b0;
            read_valid   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------
    // A load granted during a CONFIG_CLEAR walk takes the defaults, which
    // the register bank is writing meanwhile
    function automatic [17:0] default_value;
        input [9:0] address;
        begin
            default_value = 18'd0;
            if (address[9:6] == 4'd0)
                case (address[5:3])
                    3'd0: case (address[2:0])
                        3'd4:    default_value = 18'd28;
                        3'd6:    default_value = 18'd72;
                        3'd7:    default_value = 18'd16;
                        default: ;
                    endcase
                    3'd1: case (address[2:0])
                        3'd0:    default_value = 18'd30;
                        3'd1:    default_value = 18'd50;
                        3'd2:    default_value = 18'd16;
                        3'd3:    default_value = 18'd7;
                        default: ;
                    endcase
                    3'd2:    default_value = 18'd50;
                    3'd3:    default_value = 18'd500;
                    3'd4:    default_value = 18'd3;
                    3'd5:    default_value = 18'd40;
                    default: ;
                endcase
        end
    endfunction

    always @(posedge clock) begin
        config_write   <= read_valid;
        config_address <= read_address;
        config_data    <= defaults ? default_value(read_address) : memory_read_data;
        config_loading <= state == WALK || state == WAIT || read_valid;
        if (reset) begin
            config_write   <= 1'b0;
            config_loading <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Scalars and per-set values
    // ------------------------------------------------------------------
    initial begin
        cfg_send_window        = 5'd28;
        cfg_pin_offset         = 6'd0;
        cfg_map_read           = 8'd72;
        cfg_window             = 5'd16;
        cfg_pattern_threshold  = 13'd30;
        cfg_relay_priority_min = 13'd50;
        cfg_late_threshold     = 9'd16;
        cfg_class0_mask        = 3'd7;
        cfg_seed_threshold     = {8{13'd50}};
        cfg_energy_cut         = {8{17'd500}};
        cfg_narrow_count       = {8{4'd3}};
        cfg_narrow_fraction    = {8{7'd40}};
    end

    // Configuration survives a core reset, so these copies have no reset.
    // Each copy decodes its own address, so the data bits need no selector.
    wire [7:0] scalar_write = {8{config_write && config_address[9:4] == 6'd0}} &
                              (8'd1 << config_address[2:0]);
    wire       set_group    = config_write && config_address[9:6] == 4'd0;

    always @(posedge clock) begin
        if (scalar_write[4] && !config_address[3]) cfg_send_window        <= config_data[4:0];
        if (scalar_write[5] && !config_address[3]) cfg_pin_offset         <= config_data[5:0];
        if (scalar_write[6] && !config_address[3]) cfg_map_read           <= config_data[7:0];
        if (scalar_write[7] && !config_address[3]) cfg_window             <= config_data[4:0];
        if (scalar_write[0] &&  config_address[3]) cfg_pattern_threshold  <= config_data[12:0];
        if (scalar_write[1] &&  config_address[3]) cfg_relay_priority_min <= config_data[12:0];
        if (scalar_write[2] &&  config_address[3]) cfg_late_threshold     <= config_data[8:0];
        if (scalar_write[3] &&  config_address[3]) cfg_class0_mask        <= config_data[2:0];
    end

    genvar set;
    generate
        for (set = 0; set < 8; set = set + 1) begin : per_set
            wire this_set = set_group && config_address[2:0] == set;
            always @(posedge clock) begin
                if (this_set && config_address[5:3] == 3'd2)
                    cfg_seed_threshold[13*set +: 13] <= config_data[12:0];
                if (this_set && config_address[5:3] == 3'd3)
                    cfg_energy_cut[17*set +: 17] <= config_data[16:0];
                if (this_set && config_address[5:3] == 3'd4)
                    cfg_narrow_count[4*set +: 4] <= config_data[3:0];
                if (this_set && config_address[5:3] == 3'd5)
                    cfg_narrow_fraction[7*set +: 7] <= config_data[6:0];
            end
        end
    endgenerate

endmodule
`default_nettype wire
