// ============================================================================
// spec_tb_engine.v
// Seed player and window server for engine
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module spec_tb_engine;

    parameter GROUP          = 0;
    parameter WINDOW_LATENCY = 3;
    parameter RECIP_FILE     = "recip_table.hex";

    localparam WIDTH = 151;

    reg          clock = 1'b0;
    reg          reset = 1'b1;
    reg  [8:0]   cfg_late_threshold;
    reg  [135:0] cfg_energy_cut;
    reg  [31:0]  cfg_narrow_count;
    reg  [55:0]  cfg_narrow_fraction;
    reg  [1:0]   seed_valid = 2'b00;
    reg  [121:0] seed_descriptor = 122'd0;
    reg  [23:0]  capture_frame = 24'd0;
    reg  [1:0]   capture_band = 2'd0;
    reg  [307:0] window_slots = {308{1'bx}};

    wire         window_request;
    wire [24:0]  window_seed;
    wire         cluster_valid;
    wire [84:0]  cluster;
    wire         drop_valid;
    wire [23:0]  drop_frame;

    engine #(
        .GROUP          (GROUP),
        .WINDOW_LATENCY (WINDOW_LATENCY),
        .RECIP_FILE     (RECIP_FILE)
    ) unit (
        .clock               (clock),
        .reset               (reset),
        .cfg_late_threshold  (cfg_late_threshold),
        .cfg_energy_cut      (cfg_energy_cut),
        .cfg_narrow_count    (cfg_narrow_count),
        .cfg_narrow_fraction (cfg_narrow_fraction),
        .seed_valid          (seed_valid),
        .seed_descriptor     (seed_descriptor),
        .capture_frame       (capture_frame),
        .capture_band        (capture_band),
        .window_request      (window_request),
        .window_seed         (window_seed),
        .window_slots        (window_slots),
        .cluster_valid       (cluster_valid),
        .cluster             (cluster),
        .drop_valid          (drop_valid),
        .drop_frame          (drop_frame)
    );

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Player
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] vectors [0:16383];
    reg  [307:0]     windows [0:2047];
    reg  [1023:0]    vector_file;
    reg  [1023:0]    window_file;
    reg  [1023:0]    result_file;
    integer          cycles;
    integer          cycle;
    integer          out;
    integer          idle_unknown;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "FATAL no +vectors");
        if (!$value$plusargs("windows=%s", window_file)) $fatal(1, "FATAL no +windows");
        if (!$value$plusargs("result=%s", result_file)) $fatal(1, "FATAL no +result");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "FATAL no +cycles");
        if (!$value$plusargs("late=%h", cfg_late_threshold)) $fatal(1, "FATAL no +late");
        if (!$value$plusargs("energy=%h", cfg_energy_cut)) $fatal(1, "FATAL no +energy");
        if (!$value$plusargs("count=%h", cfg_narrow_count)) $fatal(1, "FATAL no +count");
        if (!$value$plusargs("fraction=%h", cfg_narrow_fraction)) $fatal(1, "FATAL no +fraction");
        if (!$value$plusargs("idle_unknown=%d", idle_unknown)) idle_unknown = 1;
        $readmemh(vector_file, vectors, 0, cycles - 1);
        $readmemh(window_file, windows);
        out = $fopen(result_file, "w");

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            {reset, seed_valid, seed_descriptor, capture_frame, capture_band} <= vectors[cycle];
            @(posedge clock);
        end
        $fdisplay(out, "END");
        $fclose(out);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Window server and recorder
    // ------------------------------------------------------------------------

    // Line c holds the outputs seen in the cycle in which vector c is
    // applied. The answer to a request of cycle t is driven in cycle
    // t + WINDOW_LATENCY only, and is unknown in every other cycle unless
    // +idle_unknown=0.
    integer      seen = 0;
    integer      source;
    reg          asked [0:15];
    reg  [10:0]  asked_index [0:15];

    initial begin
        for (source = 0; source < 16; source = source + 1) asked[source] = 1'b0;
    end

    always @(posedge clock) begin
        if (window_request !== 1'b0) begin
            $fdisplay(out, "Q %0d %h %h", seen, window_request, window_seed);
        end
        if (cluster_valid !== 1'b0) begin
            $fdisplay(out, "K %0d %h %h", seen, cluster_valid, cluster);
        end
        if (drop_valid !== 1'b0) begin
            $fdisplay(out, "P %0d %h %h", seen, drop_valid, drop_frame);
        end
        asked[seen % 16]       = window_request === 1'b1;
        asked_index[seen % 16] = {window_seed[24:22], window_seed[21:14]};

        source = seen + 1 - WINDOW_LATENCY;
        if (source >= 0 && asked[source % 16]) begin
            window_slots <= windows[asked_index[source % 16]];
        end else begin
            window_slots <= idle_unknown ? {308{1'bx}} : 308'd0;
        end
        seen = seen + 1;
    end

endmodule

`default_nettype wire
