// ======================================================================
// register_bank.v  Configuration memory, status and counter registers
// ======================================================================
`default_nettype none

module register_bank #(
    parameter IMAGE = 0
) (
    input  wire             clock,
    input  wire             reset,

    // register bus, one access at a time
    input  wire             reg_write,
    input  wire             reg_read,
    input  wire [11:0]      reg_address,
    input  wire [31:0]      reg_write_data,
    output reg  [31:0]      reg_read_data,
    output reg              reg_read_valid,
    output reg              reg_done,
    output reg              reg_error,

    // access check for the register protocol
    input  wire [11:0]      check_address,
    output wire             check_mapped,
    output wire             check_readable,
    output wire             check_writable,

    // monitor range 0x400 to 0x7FF
    output reg              monitor_write,
    output reg              monitor_read,
    output reg  [9:0]       monitor_address,
    output reg  [31:0]      monitor_write_data,
    input  wire             monitor_read_valid,
    input  wire [31:0]      monitor_read_data,

    // configuration memory toward the core domain
    input  wire             core_clock,
    input  wire             load_request,
    output reg              load_grant,
    output reg              load_defaults,
    input  wire [9:0]       memory_read_address,
    output reg  [17:0]      memory_read_data,

    // control-domain configuration
    output reg  [2:0]       cfg_readout_frames,
    output reg  [15:0]      cfg_tower_map_prescale,
    output wire [7:0]       cfg_readout_high,
    output reg  [31:0]      cfg_ip_address,
    output reg  [47:0]      cfg_mac_address,
    output reg  [31:0]      cfg_host_ip_address,
    output reg  [15:0]      cfg_host_port,
    output reg              cfg_phy_reset,

    // PHY management
    output reg              mdio_start,
    output reg  [26:0]      mdio_command,
    input  wire [31:0]      mdio_status,

    // commands
    output reg  [4:0]       soft_reset,
    output reg              counter_clear_toggle,
    output reg              counter_clear,
    output reg              network_toggle,

    // status, already in this domain
    input  wire [31:0]      status_word,
    input  wire [8*32-1:0]  link_status,
    input  wire [8*32-1:0]  late_count,
    input  wire [8*32-1:0]  loss_count,
    input  wire [2*32-1:0]  relay_discard,
    input  wire [2*32-1:0]  neighbor_loss,
    input  wire [10*32-1:0] core_counters,
    input  wire [10*32-1:0] double_hit,
    output wire [2:0]       host_count_select,
    input  wire [31:0]      host_count
);

    // ------------------------------------------------------------------
    // Defaults
    // ------------------------------------------------------------------
    localparam [2:0]  DEFAULT_READOUT_FRAMES     = 3'd2;
    localparam [15:0] DEFAULT_TOWER_MAP_PRESCALE = 16'd16;
    localparam [31:0] DEFAULT_READOUT_HIGH       = 32'd8;
    localparam [15:0] DEFAULT_HOST_PORT          = 16'd5002;
    localparam [31:0] DEFAULT_IP_ADDRESS         = 32'hC0A80110;
    localparam [47:0] DEFAULT_MAC_ADDRESS        = 48'h0200C0A80110;

    // Decodes below use bit patterns, not magnitude compares, to keep
    // carry chains out of the address paths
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

    // Stored width of each memory register
    function automatic [17:0] value_mask;
        input [9:0] address;
        begin
            value_mask = 18'd0;
            if (address[9:8] != 2'd0)
                value_mask = 18'h0003F;
            else if (address[7:6] == 2'd0)
                case (address[5:3])
                    3'd0: case (address[2:0])
                        3'd4, 3'd7: value_mask = 18'h0001F;
                        3'd5:       value_mask = 18'h0003F;
                        3'd6:       value_mask = 18'h000FF;
                        default:    ;
                    endcase
                    3'd1: case (address[2:0])
                        3'd0, 3'd1: value_mask = 18'h01FFF;
                        3'd2:       value_mask = 18'h001FF;
                        3'd3:       value_mask = 18'h00007;
                        default:    ;
                    endcase
                    3'd2:    value_mask = 18'h01FFF;
                    3'd3:    value_mask = 18'h1FFFF;
                    3'd4:    value_mask = 18'h0000F;
                    3'd5:    value_mask = 18'h0007F;
                    default: ;
                endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Address classes
    // ------------------------------------------------------------------
    function automatic in_memory;
        input [11:0] address;
        begin
            case (address[11:8])
                4'h0: case (address[7:4])
                    4'h0: case (address[3:0])
                        4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB:
                                 in_memory = 1'b1;
                        default: in_memory = 1'b0;
                    endcase
                    4'h1, 4'h2:
                             in_memory = 1'b1;
                    default: in_memory = 1'b0;
                endcase
                4'h1:    in_memory = 1'b1;
                4'h2:    in_memory = address[7:5] == 3'd0;
                default: in_memory = 1'b0;
            endcase
        end
    endfunction

    function automatic address_mapped;
        input [11:0] address;
        begin
            case (address[11:8])
                4'h0: case (address[7:4])
                    4'h0:    address_mapped = address[3:0] != 4'hF;
                    4'h1, 4'h2, 4'h3, 4'h4:
                             address_mapped = 1'b1;
                    4'h5:    address_mapped = address[3:2] != 2'd3;
                    4'h6, 4'h7:
                             address_mapped = !address[3] || address[2:1] == 2'd0;
                    default: address_mapped = 1'b0;
                endcase
                4'h1:    address_mapped = 1'b1;
                4'h2:    address_mapped = address[7:5] == 3'd0;
                4'h4, 4'h5, 4'h6, 4'h7:
                         address_mapped = 1'b1;
                default: address_mapped = 1'b0;
            endcase
        end
    endfunction

    // Writable among the mapped addresses
    function automatic address_writable;
        input [11:0] address;
        begin
            case (address[11:8])
                4'h0: case (address[7:4])
                    4'h0:    address_writable = address[3:0] != 4'h0 && address[3:0] != 4'h1 &&
                                                address[3:0] != 4'h2;
                    4'h1, 4'h2:
                             address_writable = 1'b1;
                    4'h3:    address_writable = !address[3] && address[2:0] != 3'd7;
                    default: address_writable = 1'b0;
                endcase
                4'h3:    address_writable = 1'b0;
                default: address_writable = !address[11];
            endcase
        end
    endfunction

    assign check_mapped   = address_mapped(check_address);
    assign check_writable = address_writable(check_address);
    assign check_readable = check_address != 12'h003 && check_address != 12'h036;

    // ------------------------------------------------------------------
    // Configuration memory
    // ------------------------------------------------------------------
    reg [17:0] memory [0:1023];

    reg        memory_write;
    reg [9:0]  memory_write_address;
    reg [17:0] memory_write_value;
    reg [17:0] memory_data;

    // Port A has one address, shared by the write and the register read,
    // so that the memory maps to one true dual-port block RAM.
    reg [11:0] read_address;
    wire [9:0] port_address = memory_write ? memory_write_address : read_address[9:0];

    always @(posedge clock) begin
        if (memory_write)
            memory[port_address] <= memory_write_value;
        memory_data <= memory[port_address];
    end

    always @(posedge core_clock)
        memory_read_data <= memory[memory_read_address];

    // ------------------------------------------------------------------
    // Load handshake
    // ------------------------------------------------------------------
    // While the core domain loads, register writes wait, so that no word is
    // read on port B in the cycle in which it is written on port A. The
    // CONFIG_CLEAR walk goes on under a load that starts during it, because
    // load_defaults, held with the grant, makes that load take the defaults
    // instead of the memory.
    reg request_meta, request_sync;
    reg clearing;

    always @(posedge clock) begin
        request_meta <= load_request;
        request_sync <= request_meta;
        if (!load_grant)
            load_defaults <= clearing;
        if (reset)
            load_grant <= 1'b0;
        else
            load_grant <= request_sync;
    end

    // ------------------------------------------------------------------
    // Control-domain registers and commands
    // ------------------------------------------------------------------
    // Domain resets last 64 cycles. Their timer has no reset, so that a
    // reset of this domain ends by itself.
    reg [4:0] reset_request;
    reg [5:0] reset_timer;

    always @(posedge clock)
        if (reset_request != 5'd0) begin
            soft_reset  <= soft_reset | reset_request;
            reset_timer <= 6'd63;
        end else if (reset_timer != 6'd0)
            reset_timer <= reset_timer - 6'd1;
        else
            soft_reset <= 5'd0;

    reg [31:0] readout_high;
    assign cfg_readout_high = readout_high[31:8] != 24'd0 ? 8'hFF : readout_high[7:0];

    task automatic load_control_defaults;
        begin
            cfg_readout_frames     = DEFAULT_READOUT_FRAMES;
            cfg_tower_map_prescale = DEFAULT_TOWER_MAP_PRESCALE;
            readout_high           = DEFAULT_READOUT_HIGH;
            cfg_ip_address         = DEFAULT_IP_ADDRESS;
            cfg_mac_address        = DEFAULT_MAC_ADDRESS;
            cfg_host_ip_address    = 32'd0;
            cfg_host_port          = DEFAULT_HOST_PORT;
            cfg_phy_reset          = 1'b0;
        end
    endtask

`ifdef SIMULATION
    // power-up values from a file
    reg [43:0]      preset [0:511];
    integer         preset_index;
    reg [8*256-1:0] preset_file;
`endif
    integer initial_address;

    initial begin
        load_control_defaults;
        soft_reset           = 5'd0;
        reset_request        = 5'd0;
        reset_timer          = 6'd0;
        counter_clear_toggle = 1'b0;
        counter_clear        = 1'b0;
        network_toggle       = 1'b1;
        mdio_start           = 1'b0;
        monitor_write        = 1'b0;
        monitor_read         = 1'b0;
        for (initial_address = 0; initial_address < 1024; initial_address = initial_address + 1)
            memory[initial_address] = default_value(initial_address[9:0]);
`ifdef SIMULATION
        if ($value$plusargs("registers=%s", preset_file)) begin
            for (preset_index = 0; preset_index < 512; preset_index = preset_index + 1)
                preset[preset_index] = 44'hFFF_FFFFFFFF;
            $readmemh(preset_file, preset);
            for (preset_index = 0; preset_index < 512; preset_index = preset_index + 1)
                if (preset[preset_index][43:32] != 12'hFFF) begin
                    if (in_memory(preset[preset_index][43:32]))
                        memory[preset[preset_index][41:32]] =
                            preset[preset_index][17:0] & value_mask(preset[preset_index][41:32]);
                    else
                        write_control(preset[preset_index][43:32], preset[preset_index][31:0]);
                end
        end
`endif
    end

    task automatic write_control;
        input [11:0] address;
        input [31:0] data;
        begin
            case (address)
                12'h00C: cfg_readout_frames      = data[2:0];
                12'h00D: cfg_tower_map_prescale  = data[15:0];
                12'h00E: readout_high            = data;
                12'h030: cfg_ip_address          = data;
                12'h031: cfg_mac_address[31:0]   = data;
                12'h032: cfg_mac_address[47:32]  = data[15:0];
                12'h033: cfg_host_ip_address     = data;
                12'h034: cfg_host_port           = data[15:0];
                12'h035: cfg_phy_reset           = data[0];
                default: ;
            endcase
        end
    endtask

    // ------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------
    // A memory write waits while the core domain holds the memory.
    // CONFIG_CLEAR waits in the same way, then walks the loaded addresses
    // with their defaults, one a cycle, and answers when the walk ends.
    // Each access ends with one reg_done.
    reg        pending_write;
    reg [11:0] pending_address;
    reg [31:0] pending_data;
    reg [9:0]  clear_address;
    reg        clear_owner;
    reg        pending_read;
    reg        read_stage;
    reg        read_from_memory;
    reg        monitor_wait;
    reg [4:0]  monitor_timer;
    reg [31:0] read_value;
    reg [31:0] counter_value;

    wire memory_free       = !load_grant && !request_sync;
    wire write_memory_now  = pending_write && in_memory(pending_address) && memory_free && !clearing;
    wire clear_command     = pending_address == 12'h003 && pending_data[0];
    wire clear_ready       = clear_owner ? !clearing : memory_free;
    // The MAC domains copy the network registers, and the readout its
    // registers, on network_toggle, so these registers hold still for 16
    // cycles after each change
    reg  [3:0] network_hold;
    initial network_hold = 4'd0;
    wire       network_register = pending_address[11:3] == 9'h006 &&
                                   !(pending_address[2] && pending_address[1:0] != 2'd0);
    wire       readout_register = pending_address[11:2] == 10'h003 && pending_address[1:0] != 2'd3;
    wire       toggled_register = network_register || readout_register;
    wire       write_control_now = pending_write && !in_memory(pending_address) &&
                                   (network_hold == 4'd0 || !(toggled_register || pending_address == 12'h003)) &&
                                   (!clear_command || clear_ready);

    always @(*) begin
        memory_write         = 1'b0;
        memory_write_address = 10'd0;
        memory_write_value   = 18'd0;
        if (clearing) begin
            memory_write         = 1'b1;
            memory_write_address = clear_address;
            memory_write_value   = default_value(clear_address);
        end else if (write_memory_now) begin
            memory_write         = 1'b1;
            memory_write_address = pending_address[9:0];
            memory_write_value   = pending_data[17:0] & value_mask(pending_address[9:0]);
        end
    end

    initial begin
        pending_write = 1'b0;
        pending_read  = 1'b0;
        read_stage    = 1'b0;
        monitor_wait  = 1'b0;
        clearing      = 1'b0;
        clear_address = 10'd0;
        clear_owner   = 1'b0;
        load_defaults = 1'b0;
    end

    always @(posedge clock) begin
        reg_done       <= 1'b0;
        reg_read_valid <= 1'b0;
        reg_error      <= 1'b0;
        read_stage     <= 1'b0;
        reset_request  <= 5'd0;
        counter_clear  <= 1'b0;
        mdio_start     <= 1'b0;
        monitor_write  <= 1'b0;
        monitor_read   <= 1'b0;

        if (network_hold != 4'd0)
            network_hold <= network_hold - 4'd1;

        // clear walk, in the loader's order
        if (clearing) begin
            clear_address <= clear_address == 10'h02F ? 10'h100 : clear_address + 10'd1;
            if (clear_address == 10'h21F)
                clearing <= 1'b0;
        end

        // writes
        if (reg_write) begin
            if (!address_mapped(reg_address) || !address_writable(reg_address)) begin
                reg_done  <= 1'b1;
                reg_error <= 1'b1;
            end else if (reg_address[10]) begin
                monitor_write      <= 1'b1;
                monitor_address    <= reg_address[9:0];
                monitor_write_data <= reg_write_data;
                reg_done           <= 1'b1;
            end else begin
                pending_write   <= 1'b1;
                pending_address <= reg_address;
                pending_data    <= reg_write_data;
            end
        end else if (write_memory_now || write_control_now) begin
            pending_write <= 1'b0;
            reg_done      <= 1'b1;
            if (clear_command && !clear_owner) begin
                // the command stays pending until the walk ends
                pending_write  <= 1'b1;
                reg_done       <= 1'b0;
                clear_owner    <= 1'b1;
                clearing       <= 1'b1;
                clear_address  <= 10'h004;
                load_control_defaults;
                network_toggle <= ~network_toggle;
                network_hold   <= 4'd15;
            end else if (pending_address == 12'h003) begin
                clear_owner <= 1'b0;
                if (pending_data[1]) begin
                    counter_clear_toggle <= ~counter_clear_toggle;
                    counter_clear        <= 1'b1;
                end
                reset_request <= pending_data[12:8];
            end else if (pending_address == 12'h036) begin
                // ignored while a transaction runs, which reads the
                // command from here
                if (!mdio_status[31]) begin
                    mdio_start   <= 1'b1;
                    mdio_command <= pending_data[26:0];
                end
            end else begin
                write_control(pending_address, pending_data);
                if (toggled_register) begin
                    network_toggle <= ~network_toggle;
                    network_hold   <= 4'd15;
                end
            end
        end

        // reads wait for a free memory port; the monitor answers within
        // 16 cycles, and a silent monitor reads 0 after 32
        if (reg_read) begin
            pending_read     <= 1'b1;
            read_address     <= reg_address;
            read_from_memory <= in_memory(reg_address);
        end
        if (pending_read && !memory_write) begin
            pending_read <= 1'b0;
            if (read_address[11:10] == 2'b01) begin
                monitor_read    <= 1'b1;
                monitor_address <= read_address[9:0];
                monitor_wait    <= 1'b1;
                monitor_timer   <= 5'd0;
            end else
                read_stage <= 1'b1;
        end
        if (monitor_wait) begin
            monitor_timer <= monitor_timer + 5'd1;
            if (monitor_read_valid || monitor_timer == 5'd31) begin
                monitor_wait   <= 1'b0;
                reg_done       <= 1'b1;
                reg_read_valid <= 1'b1;
                reg_read_data  <= monitor_read_valid ? monitor_read_data : 32'd0;
            end
        end
        if (read_stage) begin
            reg_done       <= 1'b1;
            reg_read_valid <= 1'b1;
            reg_error      <= !address_mapped(read_address);
            reg_read_data  <= read_from_memory ? memory_read_value(read_address[9:0], memory_data)
                                               : read_value | counter_value;
        end

        if (reset) begin
            pending_write  <= 1'b0;
            clear_owner    <= 1'b0;
            pending_read   <= 1'b0;
            monitor_wait   <= 1'b0;
            reg_done       <= 1'b0;
            reg_read_valid <= 1'b0;
            reg_error      <= 1'b0;
            read_stage     <= 1'b0;
            mdio_start     <= 1'b0;
        end
    end

    // Signed registers read back sign-extended
    function automatic [31:0] memory_read_value;
        input [9:0]  address;
        input [17:0] value;
        begin
            if (address[9:8] != 2'd0)
                memory_read_value = {{26{value[5]}}, value[5:0]};
            else if (address[7:0] == 8'h0A)
                memory_read_value = {{23{value[8]}}, value[8:0]};
            else
                memory_read_value = {14'd0, value};
        end
    endfunction

    // ------------------------------------------------------------------
    // Status, network and control registers
    // ------------------------------------------------------------------
    // Only mapped, readable addresses reach here, so the groups of eight
    // words are selected by the low address bits alone
    wire [2:0] word = read_address[2:0];

    assign host_count_select = word;

    always @(*) begin
        read_value = 32'd0;
        case (read_address[7:3])
            5'h00: case (word)
                3'd0:    read_value = 32'h434C3154;
                3'd1:    read_value[0] = (IMAGE != 0);
                3'd2:    read_value = status_word;
                default: ;
            endcase
            5'h01: case (word)
                3'd4:    read_value[2:0] = cfg_readout_frames;
                3'd5:    read_value[15:0] = cfg_tower_map_prescale;
                default: read_value = readout_high;
            endcase
            5'h06: case (word)
                3'd0:    read_value = cfg_ip_address;
                3'd1:    read_value = cfg_mac_address[31:0];
                3'd2:    read_value[15:0] = cfg_mac_address[47:32];
                3'd3:    read_value = cfg_host_ip_address;
                3'd4:    read_value[15:0] = cfg_host_port;
                3'd5:    read_value[0] = cfg_phy_reset;
                default: read_value = mdio_status;
            endcase
            5'h07:   read_value = host_count;
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // Counter words 0x040 to 0x079
    // ------------------------------------------------------------------
    // The 48 words of the other units are read through one registered
    // enable per word and an AND-OR, which maps to about three quarters of
    // the LUTs of a multiplexer on the address bits.
    localparam COUNTER_WORDS = 48;

    wire [COUNTER_WORDS*32-1:0] counter_words = {
        double_hit, core_counters, neighbor_loss, relay_discard,
        loss_count, late_count, link_status
    };

    // Word index of each mapped counter address
    function automatic [6:0] counter_index;
        input [11:0] address;
        begin
            counter_index = 7'h7F;
            if (address[11:7] == 5'd0 && address[6])
                case (address[5:3])
                    3'd0, 3'd1, 3'd2:
                             counter_index = {1'b0, address[5:0]};
                    3'd3:    if (!address[2]) counter_index = {5'd6, address[1:0]};
                    3'd4:    counter_index = {4'd3, address[2:0]} + 7'd4;
                    3'd5:    if (address[2:1] == 2'd0) counter_index = 7'd36 + {6'd0, address[0]};
                    3'd6:    counter_index = {4'd4, address[2:0]} + 7'd6;
                    default: if (address[2:1] == 2'd0) counter_index = 7'd46 + {6'd0, address[0]};
                endcase
        end
    endfunction

    reg [COUNTER_WORDS-1:0] counter_enable;
    integer                 word_index;

    initial counter_enable = {COUNTER_WORDS{1'b0}};

    genvar counter;
    generate
        for (counter = 0; counter < COUNTER_WORDS; counter = counter + 1) begin : enable
            always @(posedge clock)
                counter_enable[counter] <= pending_read && !memory_write &&
                                           counter_index(read_address) == counter;
        end
    endgenerate

    always @(*) begin
        counter_value = 32'd0;
        for (word_index = 0; word_index < COUNTER_WORDS; word_index = word_index + 1)
            counter_value = counter_value | (counter_words[32*word_index +: 32] & {32{counter_enable[word_index]}});
    end

endmodule
`default_nettype wire
