// ============================================================================
// spec_tb_map_store.v
// Vector player and recorder for map_store
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module spec_tb_map_store;

    parameter IMAGE = 0;

    localparam WIDTH = 503;

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------

    reg              clock = 1'b0;
    reg              reset = 1'b1;
    reg              synced = 1'b0;
    reg  [23:0]      frame = 24'd0;
    reg              map_clear = 1'b0;
    reg              discard = 1'b0;
    reg              first_normal_valid = 1'b0;
    reg  [23:0]      first_normal_frame = 24'd0;
    reg              map_read_valid = 1'b0;
    reg  [23:0]      map_read_frame = 24'd0;
    reg  [7:0]       record_valid = 8'd0;
    reg  [8*36-1:0]  record = {8*36{1'b0}};
    reg  [1:0]       halo_valid = 2'd0;
    reg  [2*36-1:0]  halo_record = {2*36{1'b0}};
    reg  [23:0]      status_read_frame = 24'd0;
    reg              config_loading = 1'b0;
    reg              config_write = 1'b0;
    reg  [9:0]       config_address = 10'd0;
    reg  [17:0]      config_data = 18'd0;
    reg              counter_clear = 1'b0;
    reg  [103:0]     cfg_seed_threshold;
    reg  [12:0]      cfg_pattern_threshold;
    reg  [12:0]      cfg_relay_priority_min;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    wire             band_valid;
    wire [23:0]      band_frame;
    wire [1:0]       band_index;
    wire [72*29-1:0] band_entries;
    wire [7:0]       band_codes;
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
        .map_clear             (map_clear),
        .discard               (discard),
        .first_normal_valid    (first_normal_valid),
        .first_normal_frame    (first_normal_frame),
        .map_read_valid        (map_read_valid),
        .map_read_frame        (map_read_frame),
        .config_loading        (config_loading),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data),
        .cfg_seed_threshold    (cfg_seed_threshold),
        .cfg_pattern_threshold (cfg_pattern_threshold),
        .cfg_relay_priority_min (cfg_relay_priority_min),
        .record_valid          (record_valid),
        .record                (record),
        .halo_valid            (halo_valid),
        .halo_record           (halo_record),
        .band_valid            (band_valid),
        .band_frame            (band_frame),
        .band_index            (band_index),
        .band_entries          (band_entries),
        .band_codes            (band_codes),
        .status_read_frame     (status_read_frame),
        .status_link_valid     (status_link_valid),
        .status_link_late      (status_link_late),
        .status_halo_code      (status_halo_code),
        .counter_clear         (counter_clear),
        .overrun_count         (overrun_count),
        .double_hit_count      (double_hit_count),
        .halo_double_hit_count (halo_double_hit_count)
    );

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Player
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] vectors [0:65535];
    reg  [1023:0]    vector_file;
    reg  [1023:0]    result_file;
    integer          cycles;
    integer          cycle;
    integer          out;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "FATAL no +vectors");
        if (!$value$plusargs("result=%s", result_file)) $fatal(1, "FATAL no +result");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "FATAL no +cycles");
        if (!$value$plusargs("seed_threshold=%h", cfg_seed_threshold)) $fatal(1, "FATAL no +seed_threshold");
        if (!$value$plusargs("pattern_threshold=%h", cfg_pattern_threshold)) $fatal(1, "FATAL no +pattern_threshold");
        if (!$value$plusargs("priority_min=%h", cfg_relay_priority_min)) $fatal(1, "FATAL no +priority_min");
        $readmemh(vector_file, vectors, 0, cycles - 1);
        out = $fopen(result_file, "w");

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            {reset, synced, frame, map_clear, discard, first_normal_valid,
             first_normal_frame, map_read_valid, map_read_frame, record_valid, record,
             halo_valid, halo_record, status_read_frame, config_loading, config_write,
             config_address, config_data, counter_clear} <= vectors[cycle];
            @(posedge clock);
        end
        $fdisplay(out, "K %h %h %h", overrun_count, double_hit_count, halo_double_hit_count);
        $fdisplay(out, "END");
        $fclose(out);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Recorder
    // ------------------------------------------------------------------------

    // Line c holds the outputs seen in the cycle in which vector c is applied
    integer seen = 0;

    always @(posedge clock) begin
        if (band_valid !== 1'b0) begin
            $fdisplay(out, "B %0d %h %h %h %h %h", seen, band_valid, band_frame, band_index, band_codes, band_entries);
        end
        $fdisplay(out, "S %0d %h %h %h", seen, status_link_valid, status_link_late, status_halo_code);
        seen = seen + 1;
    end

endmodule

`default_nettype wire
