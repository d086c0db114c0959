// ============================================================================
// core_tb.v
// Band stream player, engine requests and recorder for core
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module core_tb;

    parameter IMAGE = 0;

    reg           clock = 1'b0;
    reg           reset = 1'b1;
    reg           starting = 1'b1;
    reg  [4:0]    cfg_window;

    reg           band_valid = 1'b0;
    reg  [23:0]   band_frame = 24'd0;
    reg  [1:0]    band_index = 2'd0;
    reg  [2087:0] band_entries = 2088'd0;

    reg  [7:0]    window_request = 8'd0;
    reg  [199:0]  window_seed = 200'd0;

    wire [15:0]   seed_valid;
    wire [975:0]  seed_descriptor;
    wire [23:0]   capture_frame;
    wire [1:0]    capture_band;
    wire [23:0]   sweep_frame;
    wire [1:0]    sweep_band;
    wire [2463:0] window_slots;

    core #(.IMAGE(IMAGE)) unit (
        .clock              (clock),
        .reset              (reset),
        .cfg_window         (cfg_window),
        .band_valid         (band_valid),
        .band_frame         (band_frame),
        .band_index         (band_index),
        .band_entries       (band_entries),
        .band_codes         (8'd0),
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

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg  [2115:0] stimulus [0:65535];
    integer       cycles;
    integer       drain;
    integer       cycle;
    integer       port;
    integer       out;
    reg  [1023:0] stimulus_file;
    reg  [1023:0] result_file;

    // Request list, in cycle order: {request cycle 16, descriptor cycle 16, port 4}
    reg  [35:0]   requests [0:65535];
    integer       request_count;
    reg  [1023:0] request_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
        if (!$value$plusargs("result=%s", result_file)) $fatal(1, "no +result");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
        if (!$value$plusargs("window=%d", cfg_window)) $fatal(1, "no +window");
        if (!$value$plusargs("requests=%s", request_file)) $fatal(1, "no +requests");
        if (!$value$plusargs("request_count=%d", request_count)) $fatal(1, "no +request_count");
        if (!$value$plusargs("drain=%d", drain)) drain = 32;
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        if (request_count > 0) $readmemh(request_file, requests, 0, request_count - 1);
        out = $fopen(result_file, "w");

        // Long enough for the chained window copies to settle
        repeat (40) @(posedge clock);
        reset    <= 1'b0;
        starting <= 1'b0;

        for (cycle = 0; cycle < cycles + drain; cycle = cycle + 1) begin
            @(posedge clock);
            if (cycle < cycles) begin
                {reset, band_valid, band_frame, band_index, band_entries} <= stimulus[cycle];
            end else begin
                band_valid <= 1'b0;
            end
        end
        @(posedge clock);
        $fdisplay(out, "END");
        $fclose(out);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Recorder and engines
    // ------------------------------------------------------------------------

    // Cycle c is the one in which stimulus line c is at the core inputs. The
    // outputs of cycle c are written at its closing edge, and the requests
    // of cycle c + 1 are driven from the same edge.
    integer      seen = -1;
    integer      next_request = 0;
    integer      engine;
    integer      entry;
    reg  [60:0]  history [0:511];
    reg          history_valid [0:511];
    reg  [7:0]   asked [0:3];
    reg  [7:0]   request_next;
    reg  [199:0] seed_next;
    reg  [60:0]  descriptor;

    initial begin
        for (entry = 0; entry < 4; entry = entry + 1) asked[entry] = 8'd0;
        for (entry = 0; entry < 512; entry = entry + 1) history_valid[entry] = 1'b0;
    end

    always @(posedge clock) begin
        if (!starting) begin
            if (seen >= 0) begin
                $fdisplay(out, "C %0d %h %h %h %h %h %h", seen, reset, seed_valid, capture_frame, capture_band,
                          sweep_frame, sweep_band);
                for (port = 0; port < 16; port = port + 1) begin
                    entry                = 16 * (seen % 32) + port;
                    history[entry]       = seed_descriptor[61*port +: 61];
                    history_valid[entry] = seed_valid[port] === 1'b1;
                    if (seed_valid[port] === 1'b1) begin
                        $fdisplay(out, "D %0d %h", port, seed_descriptor[61*port +: 61]);
                    end
                end
                if (seen >= 3) begin
                    for (engine = 0; engine < 8; engine = engine + 1) begin
                        if (asked[(seen - 3) % 4][engine]) begin
                            $fdisplay(out, "A %0d %0d %h", seen - 3, engine, window_slots[308*engine +: 308]);
                        end
                    end
                end
            end

            // Requests of the next cycle, from the descriptors as received
            request_next = 8'd0;
            seed_next    = 200'd0;
            while (next_request < request_count && requests[next_request][35:20] <= seen + 1) begin
                if (requests[next_request][35:20] != seen + 1) $fatal(1, "request list out of order");
                engine = requests[next_request][3:0] / 2;
                entry  = 16 * (requests[next_request][19:4] % 32) + requests[next_request][3:0];
                // The port of a lone seed is free, so it may sit on the other one
                if (!history_valid[entry]) entry = entry ^ 1;
                if (request_next[engine]) $fatal(1, "two requests of engine %0d in cycle %0d", engine, seen + 1);
                if (history_valid[entry]) begin
                    descriptor                 = history[entry];
                    request_next[engine]       = 1'b1;
                    seed_next[25*engine +: 25] = {descriptor[39:29], descriptor[13:0]};
                    $fdisplay(out, "R %0d %0d %h", seen + 1, engine, seed_next[25*engine +: 25]);
                end else begin
                    $fdisplay(out, "M %0d %0d", seen + 1, engine);
                end
                next_request = next_request + 1;
            end
            asked[(seen + 1) % 4] = request_next;
            window_request <= request_next;
            window_seed    <= seed_next;
            seen = seen + 1;
        end
    end

endmodule

`default_nettype wire
