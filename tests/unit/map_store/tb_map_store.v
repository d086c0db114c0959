// ============================================================================
// tb_map_store.v
// Cycle-vector testbench of the map store
// ============================================================================

`timescale 1ns / 1ps

module tb_map_store;

    parameter IMAGE = 0;

    // ------------------------------------------------------------------------
    // Run files
    // ------------------------------------------------------------------------

    reg [1023:0] vector_file;
    reg [1023:0] threshold_file;
    reg [1023:0] result_file;
    integer      vectors;
    integer      result;

    reg [12:0] threshold_values [0:8];

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("FATAL no +vectors");
            $finish;
        end
        if (!$value$plusargs("thresholds=%s", threshold_file)) begin
            $display("FATAL no +thresholds");
            $finish;
        end
        if (!$value$plusargs("result=%s", result_file)) begin
            $display("FATAL no +result");
            $finish;
        end
        $readmemh(threshold_file, threshold_values);
        vectors = $fopen(vector_file, "r");
        result  = $fopen(result_file, "w");
        if (vectors == 0 || result == 0) begin
            $display("FATAL cannot open the run files");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    reg clock = 1'b0;
    always #4 clock = ~clock;

    reg              reset = 1'b1;
    reg              synced = 1'b0;
    reg  [23:0]      frame = 24'd0;
    reg              config_write = 1'b0;
    reg  [9:0]       config_address = 10'd0;
    reg  [17:0]      config_data = 18'd0;
    reg              config_loading = 1'b0;
    wire [8*13-1:0]  cfg_seed_threshold;
    wire [12:0]      cfg_pattern_threshold;
    wire [12:0]      cfg_relay_priority_min = 13'd400;
    reg              map_clear = 1'b0;
    reg              discard = 1'b1;
    reg  [23:0]      first_normal_frame = 24'd0;
    reg              first_normal_valid = 1'b0;
    reg              map_read_valid = 1'b0;
    reg  [23:0]      map_read_frame = 24'd0;
    reg  [7:0]       record_valid = 8'd0;
    reg  [8*36-1:0]  record = {8*36{1'b0}};
    reg  [1:0]       halo_valid = 2'd0;
    reg  [2*36-1:0]  halo_record = {2*36{1'b0}};
    reg  [23:0]      status_read_frame = 24'd0;
    reg              counter_clear = 1'b0;

    wire             band_valid;
    wire [23:0]      band_frame;
    wire [1:0]       band_index;
    wire [72*29-1:0] band_entries;
    wire [7:0]       status_link_valid;
    wire [7:0]       status_link_late;
    wire [3:0]       status_halo_code;
    wire [31:0]      overrun_count;
    wire [8*32-1:0]  double_hit_count;
    wire [2*32-1:0]  halo_double_hit_count;

    map_store #(
        .IMAGE (IMAGE)
    ) unit (
        .clock                 (clock),
        .reset                 (reset),
        .synced                (synced),
        .frame                 (frame),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data),
        .config_loading        (config_loading),
        .cfg_seed_threshold    (cfg_seed_threshold),
        .cfg_pattern_threshold (cfg_pattern_threshold),
        .cfg_relay_priority_min (cfg_relay_priority_min),
        .map_clear             (map_clear),
        .discard               (discard),
        .first_normal_frame    (first_normal_frame),
        .first_normal_valid    (first_normal_valid),
        .map_read_valid        (map_read_valid),
        .map_read_frame        (map_read_frame),
        .record_valid          (record_valid),
        .record                (record),
        .halo_valid            (halo_valid),
        .halo_record           (halo_record),
        .band_valid            (band_valid),
        .band_frame            (band_frame),
        .band_index            (band_index),
        .band_entries          (band_entries),
        .band_codes            (),
        .status_read_frame     (status_read_frame),
        .status_link_valid     (status_link_valid),
        .status_link_late      (status_link_late),
        .status_halo_code      (status_halo_code),
        .counter_clear         (counter_clear),
        .overrun_count         (overrun_count),
        .double_hit_count      (double_hit_count),
        .halo_double_hit_count (halo_double_hit_count)
    );

    genvar set;

    generate
        for (set = 0; set < 8; set = set + 1) begin : threshold
            assign cfg_seed_threshold[13*set +: 13] = threshold_values[set];
        end
    endgenerate

    assign cfg_pattern_threshold = threshold_values[8];

    // ------------------------------------------------------------------------
    // Output log
    // ------------------------------------------------------------------------

    integer cycle;
    integer slot;
    integer side;
    integer address;
    integer dump;

    task log_outputs;
        begin
            if (band_valid) begin
                $fwrite(result, "B %0d %06h %0d", cycle, band_frame, band_index);
                for (slot = 0; slot < 72; slot = slot + 1) begin
                    $fwrite(result, " %08h", band_entries[29*slot +: 29]);
                end
                $fwrite(result, "\n");
            end
            $fwrite(result, "S %0d %02h %02h %01h\n", cycle, status_link_valid, status_link_late,
                    status_halo_code);
            if (^{band_valid, status_link_valid, status_link_late, status_halo_code,
                  overrun_count, double_hit_count, halo_double_hit_count} === 1'bx) begin
                $fwrite(result, "X %0d\n", cycle);
            end

            // Data outputs settle once the pipelines have run after reset
            if (cycle > 24 && ^{band_entries, band_frame} === 1'bx) begin
                $fwrite(result, "X %0d\n", cycle);
            end
        end
    endtask

    // Valid entries of every map RAM, read through the hierarchy
    task dump_rams;
        begin
            for (address = 0; address < 512; address = address + 1) begin
                `define MAP_DUMP(n) \
                    if (unit.map_ram_array[n].block.memory[address][35]) \
                        $fwrite(result, "M %0d %0d %0d %09h\n", cycle, n, address, \
                                unit.map_ram_array[n].block.memory[address]);
                `MAP_DUMP(0)  `MAP_DUMP(1)  `MAP_DUMP(2)  `MAP_DUMP(3)
                `MAP_DUMP(4)  `MAP_DUMP(5)  `MAP_DUMP(6)  `MAP_DUMP(7)
                `MAP_DUMP(8)  `MAP_DUMP(9)  `MAP_DUMP(10) `MAP_DUMP(11)
                `MAP_DUMP(12) `MAP_DUMP(13) `MAP_DUMP(14) `MAP_DUMP(15)
                `MAP_DUMP(16) `MAP_DUMP(17) `MAP_DUMP(18) `MAP_DUMP(19)
                `MAP_DUMP(20) `MAP_DUMP(21) `MAP_DUMP(22) `MAP_DUMP(23)
                `MAP_DUMP(24) `MAP_DUMP(25) `MAP_DUMP(26) `MAP_DUMP(27)
                `MAP_DUMP(28) `MAP_DUMP(29) `MAP_DUMP(30) `MAP_DUMP(31)
                `MAP_DUMP(32) `MAP_DUMP(33) `MAP_DUMP(34) `MAP_DUMP(35)
                `MAP_DUMP(36) `MAP_DUMP(37) `MAP_DUMP(38) `MAP_DUMP(39)
                `MAP_DUMP(40) `MAP_DUMP(41) `MAP_DUMP(42) `MAP_DUMP(43)
                `MAP_DUMP(44) `MAP_DUMP(45) `MAP_DUMP(46) `MAP_DUMP(47)
                `MAP_DUMP(48) `MAP_DUMP(49) `MAP_DUMP(50) `MAP_DUMP(51)
                `MAP_DUMP(52) `MAP_DUMP(53) `MAP_DUMP(54) `MAP_DUMP(55)
                `MAP_DUMP(56) `MAP_DUMP(57) `MAP_DUMP(58) `MAP_DUMP(59)
                `MAP_DUMP(60) `MAP_DUMP(61) `MAP_DUMP(62) `MAP_DUMP(63)
                `MAP_DUMP(64) `MAP_DUMP(65) `MAP_DUMP(66) `MAP_DUMP(67)
                `MAP_DUMP(68) `MAP_DUMP(69) `MAP_DUMP(70) `MAP_DUMP(71)
                `undef MAP_DUMP
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Write port monitors
    // ------------------------------------------------------------------------

    // In cycle c the write registers hold the write that lands at the end
    // of c, and the second delayed address the read at the same edge. A hit or scrub write
    // on the address being read is a collision. A scrub write to a slot of a
    // frame after the newest read that finished before c, up to the board
    // frame, clears a live slot. Clear writes are exempt while the flush
    // clear runs.
    reg  [9:0]  read_history_valid = 10'd0;
    reg  [23:0] read_history [0:9];
    reg  [23:0] read_done = 24'd0;
    reg         read_done_known = 1'b0;
    reg         clear_window = 1'b0;
    integer     clear_left = 0;
    integer     history;

    task check_group;
        input integer      group;
        input [7:0]        enables;
        input [8:0]        address;
        input              valid_bit;
        integer            ram;
        reg   [23:0]       span;
        reg   [6:0]        depth;
        begin
            for (ram = 0; ram < 8; ram = ram + 1) begin
                if (enables[ram] && !clear_window) begin
                    if (unit.label_valid[1] && address == unit.delayed_address[1]) begin
                        $fwrite(result, "C %0d %0d %0d\n", cycle, group, address);
                    end
                    span  = frame - read_done;
                    depth = frame[6:0] - address[8:2];
                    if (!valid_bit && read_done_known && span < 24'd128 && depth < span[6:0]) begin
                        $fwrite(result, "V %0d %0d %0d\n", cycle, group, address);
                    end
                end
            end
        end
    endtask

    task monitor_writes;
        begin
            `define MAP_GROUP(n, width) \
                check_group(n, {{(8-width){1'b0}}, unit.writer_array[n].writer.write_enable}, \
                            unit.writer_array[n].writer.write_address, \
                            unit.writer_array[n].writer.write_data[35]);
            `MAP_GROUP(0, 8)
            `MAP_GROUP(1, 8)
            `MAP_GROUP(2, 8)
            `MAP_GROUP(3, 8)
            `MAP_GROUP(4, 8)
            `MAP_GROUP(5, 8)
            `MAP_GROUP(6, 8)
            `MAP_GROUP(7, 8)
            `MAP_GROUP(8, 4)
            `MAP_GROUP(9, 4)
            `undef MAP_GROUP
        end
    endtask

    // Read history and clear window, advanced once per cycle after the check
    task advance_monitor;
        begin
            if (read_history_valid[9]) begin
                read_done       = read_history[9];
                read_done_known = 1'b1;
            end
            for (history = 9; history > 0; history = history - 1) begin
                read_history[history] = read_history[history-1];
            end
            read_history_valid = {read_history_valid[8:0], map_read_valid && !reset};
            read_history[0]    = map_read_frame;
            if (reset) begin
                read_done_known = 1'b0;
            end
            if (map_clear) begin
                clear_left = 520;
            end else if (clear_left > 0) begin
                clear_left = clear_left - 1;
            end
            clear_window = map_clear || clear_left > 0 || reset;
        end
    endtask

    // ------------------------------------------------------------------------
    // Vector loop
    // ------------------------------------------------------------------------

    // Cycle c runs from rising edge c to rising edge c + 1. Outputs are
    // logged and inputs applied at the falling edge inside it.
    reg [23:0] v_frame, v_first_normal, v_read_frame, v_status_frame;
    reg [1:0]  v_halo_valid;
    reg        v_reset, v_synced, v_clear, v_discard, v_normal_valid, v_read_valid;
    reg        v_counter_clear, v_config_write, v_config_loading, v_dump;
    reg [9:0]  v_config_address;
    reg [17:0] v_config_data;
    reg [7:0]  v_record_valid;
    reg [35:0] v_record [0:7];
    reg [35:0] v_halo [0:1];
    integer    fields;
    integer    link;

    initial begin
        cycle = 0;
        #1;
        forever begin
            @(negedge clock);
            fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h",
                             v_frame, v_reset, v_synced, v_clear, v_discard,
                             v_normal_valid, v_first_normal, v_read_valid, v_read_frame,
                             v_record_valid);
            if (fields != 10) begin
                if (fields > 0) begin
                    $display("FATAL short vector line at cycle %0d", cycle);
                end
                log_outputs;
                $fwrite(result, "END %0d %0d", cycle, overrun_count);
                for (link = 0; link < 8; link = link + 1) begin
                    $fwrite(result, " %0d", double_hit_count[32*link +: 32]);
                end
                $fwrite(result, " %0d %0d\n", halo_double_hit_count[31:0], halo_double_hit_count[63:32]);
                $fclose(result);
                $finish;
            end
            for (link = 0; link < 8; link = link + 1) begin
                fields = $fscanf(vectors, "%h", v_record[link]);
            end
            fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h", v_halo_valid, v_halo[0],
                             v_halo[1], v_status_frame, v_counter_clear, v_config_write,
                             v_config_address, v_config_data, v_config_loading, v_dump);
            if (fields != 10) begin
                $display("FATAL short vector line at cycle %0d", cycle);
                $finish;
            end

            log_outputs;
            if (v_dump) begin
                dump_rams;
            end

            reset              = v_reset;
            synced             = v_synced;
            frame              = v_frame;
            map_clear          = v_clear;
            discard            = v_discard;
            first_normal_valid = v_normal_valid;
            first_normal_frame = v_first_normal;
            map_read_valid     = v_read_valid;
            map_read_frame     = v_read_frame;
            record_valid       = v_record_valid;
            for (link = 0; link < 8; link = link + 1) begin
                record[36*link +: 36] = v_record[link];
            end
            halo_valid            = v_halo_valid;
            halo_record[35:0]     = v_halo[0];
            halo_record[71:36]    = v_halo[1];
            status_read_frame     = v_status_frame;
            counter_clear         = v_counter_clear;
            config_write          = v_config_write;
            config_address        = v_config_address;
            config_data           = v_config_data;
            config_loading        = v_config_loading;
            monitor_writes;
            advance_monitor;
            cycle = cycle + 1;
        end
    end

endmodule
