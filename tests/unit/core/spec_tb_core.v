// ============================================================================
// spec_tb_core.v
// Band stream player and engine stand-in for core
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module spec_tb_core;

    parameter IMAGE = 0;

    localparam WIDTH = 2124;

    reg              clock = 1'b0;
    reg              reset = 1'b1;
    reg  [4:0]       cfg_window;
    reg              band_valid = 1'b0;
    reg  [23:0]      band_frame = 24'd0;
    reg  [1:0]       band_index = 2'd0;
    reg  [72*29-1:0] band_entries = {72*29{1'b0}};
    reg  [7:0]       band_codes = 8'd0;
    reg  [7:0]       window_request = 8'd0;
    reg  [8*25-1:0]  window_seed = {8*25{1'b0}};

    wire [15:0]      seed_valid;
    wire [16*61-1:0] seed_descriptor;
    wire [23:0]      capture_frame;
    wire [1:0]       capture_band;
    wire [23:0]      sweep_frame;
    wire [1:0]       sweep_band;
    wire [8*308-1:0] window_slots;

    core #(
        .IMAGE (IMAGE)
    ) unit (
        .clock           (clock),
        .reset           (reset),
        .cfg_window      (cfg_window),
        .band_valid      (band_valid),
        .band_frame      (band_frame),
        .band_index      (band_index),
        .band_entries    (band_entries),
        .band_codes      (band_codes),
        .seed_valid      (seed_valid),
        .seed_descriptor (seed_descriptor),
        .capture_frame   (capture_frame),
        .capture_band    (capture_band),
        .sweep_frame     (sweep_frame),
        .sweep_band      (sweep_band),
        .window_request  (window_request),
        .window_seed     (window_seed),
        .window_slots    (window_slots)
    );

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Player
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] vectors [0:8191];
    reg  [1023:0]    vector_file;
    reg  [1023:0]    result_file;
    integer          cycles;
    integer          drain;
    integer          delay;
    integer          latency;
    integer          cycle;
    integer          out;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "FATAL no +vectors");
        if (!$value$plusargs("result=%s", result_file)) $fatal(1, "FATAL no +result");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "FATAL no +cycles");
        if (!$value$plusargs("window=%d", cfg_window)) $fatal(1, "FATAL no +window");
        if (!$value$plusargs("delay=%d", delay)) $fatal(1, "FATAL no +delay");
        if (!$value$plusargs("latency=%d", latency)) latency = 3;
        drain = 40;
        $readmemh(vector_file, vectors, 0, cycles - 1);
        out = $fopen(result_file, "w");

        for (cycle = 0; cycle < cycles + drain; cycle = cycle + 1) begin
            if (cycle < cycles) begin
                {reset, band_valid, band_codes, band_frame, band_index, band_entries} <= vectors[cycle];
            end else begin
                band_valid <= 1'b0;
            end
            @(posedge clock);
        end
        $fdisplay(out, "END");
        $fclose(out);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Recorder and engine queues
    // ------------------------------------------------------------------------

    // Line c holds the outputs seen in the cycle in which vector c is
    // applied. Each engine takes its descriptors in arrival order, lower
    // port first, and requests a window `delay` cycles after the
    // descriptor or at its next free cycle.
    integer      seen = 0;
    integer      port;
    integer      engine;
    integer      slot;
    reg  [60:0]  queue_descriptor [0:8*64-1];
    integer      queue_cycle [0:8*64-1];
    integer      head [0:7];
    integer      tail [0:7];
    reg  [7:0]   asked [0:15];
    reg  [7:0]   request_next;
    reg  [199:0] seed_next;
    reg  [60:0]  descriptor;

    initial begin
        for (engine = 0; engine < 8; engine = engine + 1) begin
            head[engine] = 0;
            tail[engine] = 0;
        end
        for (slot = 0; slot < 16; slot = slot + 1) asked[slot] = 8'd0;
    end

    always @(posedge clock) begin
        $fdisplay(out, "C %0d %h %h %h %h %h %h", seen, reset, seed_valid, capture_frame, capture_band,
                  sweep_frame, sweep_band);
        for (port = 0; port < 16; port = port + 1) begin
            if (seed_valid[port] !== 1'b0) begin
                $fdisplay(out, "D %0d %0d %h", seen, port, seed_descriptor[61*port +: 61]);
                if (seed_valid[port] === 1'b1) begin
                    engine = port / 2;
                    queue_descriptor[64*engine + tail[engine] % 64] = seed_descriptor[61*port +: 61];
                    queue_cycle[64*engine + tail[engine] % 64]      = seen;
                    tail[engine] = tail[engine] + 1;
                end
            end
        end
        if (seen >= latency) begin
            for (engine = 0; engine < 8; engine = engine + 1) begin
                if (asked[(seen - latency) % 16][engine]) begin
                    $fdisplay(out, "A %0d %0d %h", seen - latency, engine, window_slots[308*engine +: 308]);
                end
            end
        end

        request_next = 8'd0;
        seed_next    = 200'd0;
        for (engine = 0; engine < 8; engine = engine + 1) begin
            while (head[engine] != tail[engine]
                   && queue_cycle[64*engine + head[engine] % 64] + 12 < seen + 1) begin
                $fdisplay(out, "M %0d %0d", seen + 1, engine);
                head[engine] = head[engine] + 1;
            end
            if (head[engine] != tail[engine]
                && queue_cycle[64*engine + head[engine] % 64] + delay <= seen + 1) begin
                descriptor                 = queue_descriptor[64*engine + head[engine] % 64];
                request_next[engine]       = 1'b1;
                seed_next[25*engine +: 25] = {descriptor[39:37], descriptor[36:29], descriptor[13:8], descriptor[7:0]};
                $fdisplay(out, "R %0d %0d %h %0d", seen + 1, engine, seed_next[25*engine +: 25],
                          queue_cycle[64*engine + head[engine] % 64]);
                head[engine] = head[engine] + 1;
            end
        end
        asked[(seen + 1) % 16] = request_next;
        window_request <= request_next;
        window_seed    <= seed_next;
        seen = seen + 1;
    end

endmodule

`default_nettype wire
