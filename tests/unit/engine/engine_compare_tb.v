// ============================================================================
// engine_compare_tb.v
// Engine against its previous version on random streams
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module engine_compare_tb;

    parameter RECIP_FILE   = "rtl/engine/recip_table.hex";
    parameter ANSWER_DELAY = 3;

    reg          clock = 1'b0;
    reg          reset = 1'b1;
    reg  [8:0]   cfg_late_threshold  = 9'd16;
    reg  [135:0] cfg_energy_cut      = 136'd0;
    reg  [31:0]  cfg_narrow_count    = 32'd0;
    reg  [55:0]  cfg_narrow_fraction = 56'd0;

    reg  [1:0]   seed_valid      = 2'b00;
    reg  [121:0] seed_descriptor = 122'd0;
    reg  [23:0]  capture_frame   = 24'd0;
    reg  [1:0]   capture_band    = 2'd0;

    wire         request   [0:1];
    wire [24:0]  asked     [0:1];
    reg  [307:0] slots     [0:1];
    wire         valid     [0:1];
    wire [84:0]  cluster   [0:1];
    wire         dropped   [0:1];
    wire [23:0]  drop_frame [0:1];

    engine #(.GROUP(2), .WINDOW_LATENCY(ANSWER_DELAY), .RECIP_FILE(RECIP_FILE)) current (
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
        .window_request      (request[0]),
        .window_seed         (asked[0]),
        .window_slots        (slots[0]),
        .cluster_valid       (valid[0]),
        .cluster             (cluster[0]),
        .drop_valid          (dropped[0]),
        .drop_frame          (drop_frame[0])
    );

    engine_previous #(.GROUP(2), .WINDOW_LATENCY(ANSWER_DELAY), .RECIP_FILE(RECIP_FILE)) previous (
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
        .window_request      (request[1]),
        .window_seed         (asked[1]),
        .window_slots        (slots[1]),
        .cluster_valid       (valid[1]),
        .cluster             (cluster[1]),
        .drop_valid          (dropped[1]),
        .drop_frame          (drop_frame[1])
    );

    always #4 clock = !clock;

    // ------------------------------------------------------------------------
    // Random stimulus
    // ------------------------------------------------------------------------

    integer seed;
    integer cycles;
    integer cycle;
    integer port;
    integer entry;
    integer phase;
    integer phase_left;
    integer count;
    integer next_jump;
    integer clusters   = 0;
    integer drops      = 0;
    integer mismatches = 0;

    // Energy with both ends of its range weighted
    function [12:0] energy;
        input integer draw;
        begin
            case (draw & 7)
                0:       energy = 13'd1;
                1:       energy = 13'd8191;
                2:       energy = 13'd8191 - ((draw >> 3) & 15);
                3:       energy = 13'd1 + ((draw >> 3) & 15);
                default: energy = 13'd1 + ((draw >> 3) % 8191);
            endcase
        end
    endfunction

    // Relative time from -192 to 191
    function [9:0] relative_time;
        input integer draw;
        reg [9:0] value;
        begin
            value = ((draw & 32'h7FFFFFFF) % 384) - 192;
            relative_time = value;
        end
    endfunction

    // Answer of one seed: a row map whose three window rows are consecutive
    // bank rows, the fourth bank row zero, and random entries with the seed
    // present
    function [307:0] window;
        input integer draw;
        reg   [307:0] word;
        reg   [1:0]   seed_row;
        reg   [1:0]   bank_row;
        integer       h, c, e;
        begin
            word     = 308'd0;
            seed_row = draw[1:0];
            for (h = 0; h < 4; h = h + 1) begin
                bank_row = h[1:0] - seed_row + 2'd1;
                word[300 + 2*h +: 2] = bank_row;
                for (c = 0; c < 3; c = c + 1) begin
                    e = 3 * h + c;
                    if (bank_row != 2'd3 && ($random(seed) & 3) != 0) begin
                        word[25*e +: 25] = {1'b1, $random(seed) % 2 == 0, energy($random(seed)),
                                            relative_time($random(seed))};
                    end
                end
            end
            e = 3 * seed_row + 1;
            word[25*e +: 25] = {1'b1, 1'b1, energy($random(seed)), relative_time($random(seed))};
            window = word;
        end
    endfunction

    // Seeds per port this cycle in each traffic phase: idle, light, medium,
    // one port every cycle, both ports every cycle
    function [1:0] traffic;
        input integer kind;
        input integer draw;
        begin
            case (kind)
                0:       traffic = 2'b00;
                1:       traffic = (draw & 7) == 0 ? 2'b01 << ((draw >> 3) & 1) : 2'b00;
                2:       traffic = draw[1:0] & {draw[2], 1'b1} & {1'b1, draw[3]};
                3:       traffic = 2'b01 << draw[4];
                default: traffic = 2'b11;
            endcase
        end
    endfunction

    reg  [307:0] offered [0:1];
    reg  [7:0]   position [0:1];
    reg  [1:0]   ports;
    reg  [5:0]   low, high;
    reg  [60:0]  descriptor [0:1];
    reg  [31:0]  fields;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) $fatal(1, "no +seed");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
        count      = ($random(seed) & 32'h3FFFFF) << 2;
        next_jump  = 2000 + ($random(seed) & 1023);
        phase      = 0;
        phase_left = 0;
        repeat (4) @(posedge clock);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clock);

            // Resets of one to four cycles
            reset <= ($random(seed) % 4000) == 0 || (reset && ($random(seed) & 3) != 0);

            // Capture count, with jumps to a random count or near the wrap
            if (cycle == next_jump) begin
                count     = ($random(seed) & 1) ? (32'h3FFFFF0 + ($random(seed) & 7))
                                                : ($random(seed) & 32'h3FFFFFF);
                next_jump = cycle + 500 + ($random(seed) & 4095);
            end else begin
                count = (count + 1) & 32'h3FFFFFF;
            end
            capture_frame <= count[25:2];
            capture_band  <= count[1:0];

            // Configuration, changed now and then
            if (($random(seed) % 300) == 0) begin
                cfg_late_threshold <= ($random(seed) & 1) ? $random(seed) : ($random(seed) % 12);
                for (entry = 0; entry < 8; entry = entry + 1) begin
                    cfg_energy_cut[17*entry +: 17]     <= ($random(seed) & 1) ? ($random(seed) % 80000) : 0;
                    cfg_narrow_count[4*entry +: 4]     <= $random(seed);
                    cfg_narrow_fraction[7*entry +: 7]  <= $random(seed);
                end
            end

            // Seeds of two different positions of the band, port 0 the lower
            if (phase_left == 0) begin
                phase      = ($random(seed) & 32'h7FFFFFFF) % 5;
                phase_left = 1 + (($random(seed) & 32'h7FFFFFFF) % 60);
            end
            phase_left = phase_left - 1;
            ports = reset ? 2'b00 : traffic(phase, $random(seed));
            low   = ($random(seed) & 32'h7FFFFFFF) % 63;
            high  = low + 1 + (($random(seed) & 32'h7FFFFFFF) % (63 - low));
            position[0] = {count[1:0], low};
            position[1] = {count[1:0], high};
            for (port = 0; port < 2; port = port + 1) begin
                offered[port] = window($random(seed));
                fields = $random(seed);
                descriptor[port] = {count[25:2], position[port], fields[28:0]};
            end
            seed_valid      <= ports;
            seed_descriptor <= {descriptor[1], descriptor[0]};
        end

        @(posedge clock);
        $display("COMPARE %0d cycles %0d clusters %0d drops %0d mismatches", cycles, clusters, drops, mismatches);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Window server, one per engine
    // ------------------------------------------------------------------------

    // The answer is found from the frame bits and position of the request, as
    // the core finds it, and each engine gets the answer of its own request.
    reg  [307:0] held [0:2047];
    reg  [308:0] answer [0:1][1:ANSWER_DELAY-1];
    integer      unit, stage;

    always @(posedge clock) begin
        for (port = 0; port < 2; port = port + 1) begin
            if (seed_valid[port]) begin
                held[{seed_descriptor[61*port + 37 +: 3], seed_descriptor[61*port + 29 +: 8]}] = offered[port];
            end
        end
    end

    always @(posedge clock) begin
        for (unit = 0; unit < 2; unit = unit + 1) begin
            answer[unit][1] <= {request[unit] === 1'b1 && !reset, held[asked[unit][24:14]]};
            for (stage = 2; stage < ANSWER_DELAY; stage = stage + 1) begin
                answer[unit][stage] <= answer[unit][stage - 1];
            end
            slots[unit] <= answer[unit][ANSWER_DELAY-1][308] ? answer[unit][ANSWER_DELAY-1][307:0] : 308'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset || cycle > 0) begin
            if (request[0] !== request[1] || (request[0] && asked[0] !== asked[1])) begin
                mismatches = mismatches + 1;
                $display("MISMATCH %0d request %b %h previous %b %h", cycle, request[0], asked[0], request[1], asked[1]);
            end
            if (valid[0] !== valid[1] || (valid[0] && cluster[0] !== cluster[1])) begin
                mismatches = mismatches + 1;
                $display("MISMATCH %0d cluster %b %h previous %b %h", cycle, valid[0], cluster[0], valid[1], cluster[1]);
            end
            if (dropped[0] !== dropped[1] || (dropped[0] && drop_frame[0] !== drop_frame[1])) begin
                mismatches = mismatches + 1;
                $display("MISMATCH %0d drop %b %h previous %b %h", cycle, dropped[0], drop_frame[0], dropped[1], drop_frame[1]);
            end
            clusters = clusters + (valid[0] === 1'b1);
            drops    = drops + (dropped[0] === 1'b1);
        end
    end

endmodule

`default_nettype wire
