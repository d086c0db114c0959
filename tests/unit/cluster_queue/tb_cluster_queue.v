// ============================================================================
// tb_cluster_queue.v
// Unit testbench for cluster_queue
// ============================================================================

`timescale 1ns / 1ps

module tb_cluster_queue;

    parameter ENGINE_LATENCY = 12;

    // ------------------------------------------------------------------------
    // Stimulus settings
    // ------------------------------------------------------------------------

    integer seed;
    integer release_offset;
    integer class0_mask;
    integer cluster_rate;
    integer frames;
    integer first_frame;
    integer overload;
    integer drop_late;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("release=%d", release_offset)) release_offset = 60;
        if (!$value$plusargs("mask=%d", class0_mask)) class0_mask = 7;
        if (!$value$plusargs("rate=%d", cluster_rate)) cluster_rate = 50;
        if (!$value$plusargs("frames=%d", frames)) frames = 300;
        if (!$value$plusargs("frame=%d", first_frame)) first_frame = 5000;
        if (!$value$plusargs("overload=%d", overload)) overload = 0;
        if (!$value$plusargs("droplate=%d", drop_late)) drop_late = 999;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          clock = 1'b0;
    reg          history_clock = 1'b0;
    reg          reset = 1'b1;
    reg          counter_clear = 1'b0;
    reg  [7:0]   cluster_valid = 8'd0;
    reg  [679:0] cluster = 680'd0;
    reg  [7:0]   drop_valid = 8'd0;
    reg  [191:0] drop_frame = 192'd0;
    reg  [23:0]  sweep_frame = 24'd0;
    reg  [1:0]   sweep_band = 2'd0;
    reg          map_read_valid = 1'b0;
    reg  [23:0]  map_read_frame = 24'd0;
    reg  [7:0]   status_link_valid = 8'd0;
    reg  [7:0]   status_link_late = 8'd0;
    reg  [3:0]   status_halo_code = 4'd0;
    reg          release_valid = 1'b0;
    reg  [23:0]  release_frame = 24'd0;
    reg          release_flush = 1'b0;
    reg          history_read_enable = 1'b0;
    reg  [8:0]   history_read_address = 9'd0;

    wire [23:0]  status_read_frame;
    wire         word_valid;
    wire [63:0]  word;
    wire [71:0]  history_read_data;
    wire [9:0]   history_write_pointer;
    wire         history_loss_valid;
    wire [5:0]   history_loss_block;
    wire [7:0]   history_loss_frames;
    wire         stray_record;
    wire [31:0]  seed_drop_count;
    wire [31:0]  missed_release_count;
    wire [31:0]  flush_frame_count;
    wire [31:0]  candidate_frame_count;

    cluster_queue #(.ENGINE_LATENCY(ENGINE_LATENCY)) dut (
        .clock                 (clock),
        .reset                 (reset),
        .config_update         (1'b1),
        .cfg_class0_mask       (class0_mask[2:0]),
        .counter_clear         (counter_clear),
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
        .history_clock         (history_clock),
        .history_read_enable   (history_read_enable),
        .history_read_address  (history_read_address),
        .history_read_data     (history_read_data),
        .history_write_pointer (history_write_pointer),
        .history_loss_valid    (history_loss_valid),
        .history_loss_block    (history_loss_block),
        .history_loss_frames   (history_loss_frames),
        .stray_record          (stray_record),
        .seed_drop_count       (seed_drop_count),
        .missed_release_count  (missed_release_count),
        .flush_frame_count     (flush_frame_count),
        .candidate_frame_count (candidate_frame_count)
    );

    always #4 clock = !clock;
    always #8 history_clock = !history_clock;

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // Per frame, indexed by N mod 256
    reg  [3:0]  expect_count     [0:255];
    reg  [4:0]  expect_raw_count [0:255];
    reg         expect_valid     [0:255];
    reg  [53:0] expect_best      [0:255];
    reg         expect_drop      [0:255];
    reg  [2:0]  engine_slot      [0:2047];

    // Status records of the map store, by N mod 256: the frame, whether a
    // record exists, the sweep count from which a read sees it, and its
    // content. The map read of frame N is at sweep 4 N - 17, so the status
    // of frames N - 1, N and N + 1 is read at sweep 4 N + 20, and the record
    // of frame M at 4 M + 16, 4 M + 20 and 4 M + 24.
    reg  [23:0] record_frame   [0:255];
    reg         record_exists  [0:255];
    integer     record_visible [0:255];
    reg  [7:0]  record_valid   [0:255];
    reg  [7:0]  record_late    [0:255];
    reg  [3:0]  record_codes   [0:255];

    // Every record sent, for the history check
    reg  [67:0] sent [0:8191];
    reg         used [0:8191];
    integer     sent_count = 0;

    integer sweep;
    integer checking_from;
    integer errors = 0;
    integer strays_sent = 0;
    integer strays_seen = 0;
    integer drops_sent = 0;
    integer flushes_expected = 0;
    integer missed_expected = 0;
    integer candidates_expected = 0;
    integer words_seen = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20) $display("ERROR sweep %0d: %0s", sweep, what);
        end
    endtask

    function [3:0] crc4;
        input [59:0] data;
        integer i;
        reg [3:0] state;
        begin
            state = 4'hF;
            for (i = 59; i >= 0; i = i - 1) begin
                if (state[3] ^ data[i]) state = {state[2:0], 1'b0} ^ 4'b0011;
                else state = {state[2:0], 1'b0};
            end
            crc4 = state;
        end
    endfunction

    function is_candidate;
        input [2:0] flags;
        begin
            is_candidate = (flags[2] || !class0_mask[0]) && (flags[1] || !class0_mask[1])
                           && (flags[0] || !class0_mask[2]);
        end
    endfunction

    // A read of frame m sampled at sweep count s sees its record
    function automatic record_seen;
        input integer m;
        input integer s;
        begin
            record_seen = record_exists[m & 255] && record_frame[m & 255] == m[23:0]
                          && record_visible[m & 255] <= s;
        end
    endfunction

    // Frame flags of frame n: late hits, invalid link, incomplete halo
    function automatic [2:0] frame_flags;
        input integer n;
        integer side;
        reg [1:0] code;
        begin
            if (!record_seen(n, 4 * n + 20)) begin
                frame_flags = 3'b010;
            end else begin
                frame_flags = {|record_late[n & 255], !(&record_valid[n & 255]), 1'b0};
                for (side = 0; side < 2; side = side + 1) begin
                    code = record_codes[n & 255][2*side +: 2];
                    if (code == 2'd3) frame_flags[1] = 1'b1;
                    if (code == 2'd1 || code == 2'd2) frame_flags[0] = 1'b1;
                end
            end
        end
    endfunction

    // Invalid touch, incomplete halo and possible duplicate of a cluster of
    // frame n with this touch mask, or of a stray record
    function automatic [2:0] cluster_flags;
        input integer n;
        input [11:0] touch;
        input stray;
        integer m, side, link;
        reg [7:0] valid;
        reg [3:0] codes;
        reg [1:0] code;
        begin
            cluster_flags = 3'b000;
            for (m = n - 1; m <= n + 1; m = m + 1) begin
                if (!stray && record_seen(m, 4 * n + 20)) begin
                    valid = record_valid[m & 255];
                    codes = record_codes[m & 255];
                end else begin
                    valid = 8'h00;
                    codes = 4'hF;
                end
                for (link = 0; link < 8; link = link + 1)
                    if (touch[link] && !valid[link]) cluster_flags[2] = 1'b1;
                for (side = 0; side < 2; side = side + 1) begin
                    code = codes[2*side +: 2];
                    if (touch[8 + side] && code == 2'd3) cluster_flags[2] = 1'b1;
                    if (touch[8 + side] && (code == 2'd1 || code == 2'd2)) cluster_flags[1] = 1'b1;
                    if (touch[10 + side] && code[1]) cluster_flags[0] = 1'b1;
                end
            end
        end
    endfunction

    task open_frame;
        input integer n;
        integer g;
        begin
            expect_count[n & 255]     = 4'd0;
            expect_raw_count[n & 255] = 5'd0;
            expect_valid[n & 255]     = 1'b0;
            expect_best[n & 255]      = 54'd0;
            expect_drop[n & 255]      = 1'b0;
            for (g = 0; g < 8; g = g + 1) engine_slot[8 * (n & 255) + g] = 3'd0;
        end
    endtask

    // Status record of frame n: one frame in ten has none, and three in ten
    // become visible just before or just after one of their three reads.
    integer choice;

    task new_record;
        input integer n;
        begin
            choice = {$random(seed)} % 20;
            record_frame[n & 255]   = n;
            record_exists[n & 255]  = choice >= 2;
            record_visible[n & 255] = choice < 14 ? 4 * n - 30
                                    : 4 * n + 16 + 4 * ((choice - 14) / 2) + (choice - 14) % 2;
            record_valid[n & 255]   = {$random(seed)} % 4 == 0 ? $random(seed) : 8'hFF;
            record_late[n & 255]    = {$random(seed)} % 4 == 0 ? $random(seed) : 8'h00;
            record_codes[n & 255]   = {$random(seed)} % 3 == 0 ? $random(seed) : 4'h0;
        end
    endtask

    // Map store status port: a change of the frame X starts a read in the
    // next cycle of X, X + 1 and X + 2 at one instant, whose results come
    // in the third, fourth and fifth cycle after the change
    reg  [19:0] port_data [0:2];
    reg  [23:0] port_previous = 24'd0;
    reg  [23:0] port_base = 24'd0;
    reg         port_start = 1'b0;
    integer     port_step = 2;
    integer     port_index;

    always @(posedge clock) begin
        port_start    <= !reset && status_read_frame != port_previous;
        port_previous <= reset ? 24'd0 : status_read_frame;
        port_base     <= status_read_frame;
        if (port_start) begin
            for (port_index = 0; port_index < 3; port_index = port_index + 1) begin
                if (record_seen(port_base + port_index, sweep)) begin
                    port_data[port_index] <= {record_codes[(port_base + port_index) & 255],
                                              record_late[(port_base + port_index) & 255],
                                              record_valid[(port_base + port_index) & 255]};
                end else begin
                    port_data[port_index] <= {4'hF, 8'h00, 8'h00};
                end
            end
            port_step <= 0;
        end else if (port_step < 2) begin
            port_step <= port_step + 1;
        end
        {status_halo_code, status_link_late, status_link_valid} <= port_data[port_step];
    end

    // A history body is read within HISTORY_AGE cycles of its arrival, below
    // the 256 slots of the body RAMs
    localparam HISTORY_AGE = 157;

    genvar engine_index;
    generate
        for (engine_index = 0; engine_index < 8; engine_index = engine_index + 1) begin : body_age
            wire [7:0] age = dut.history.arrival - dut.history.engine[engine_index].next[7:0];
            always @(posedge clock) begin
                if (!reset && dut.history.engine[engine_index].refill && age > HISTORY_AGE)
                    fail("history body read too late");
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Engine traffic
    // ------------------------------------------------------------------------

    integer newest, oldest, target, g, r, position, total, forced_engine;
    reg     [84:0] record;
    reg     [2:0]  flags;
    reg     [11:0] touch;
    reg     [8:0]  pattern;
    reg     [3:0]  count;
    reg     [7:0]  mean;
    reg     [53:0] payload;
    reg     burst;
    reg     emitted;

    task make_record;
        input integer n;
        input integer engine;
        input integer counted;
        begin
            position = engine * 32 + 4 * engine_slot[8 * (n & 255) + engine] + ({$random(seed)} % 4);
            if (counted) engine_slot[8 * (n & 255) + engine] = engine_slot[8 * (n & 255) + engine] + 3'd1;
            total   = ({$random(seed)} % 6) * 1000 + 1 + ({$random(seed)} % 2);
            flags   = $random(seed);
            touch   = $random(seed);
            pattern = $random(seed);
            count   = $random(seed);
            mean    = $random(seed);
            record  = {n[23:0], position[7:0], total[16:0], pattern, count, mean, flags, touch};
            payload = {position[7:0], total[16:0], mean, pattern, touch};
            if (counted && is_candidate(flags)) begin
                if (expect_raw_count[n & 255] != 5'd31)
                    expect_raw_count[n & 255] = expect_raw_count[n & 255] + 5'd1;
                expect_count[n & 255] = expect_raw_count[n & 255] > 15 ? 4'd15 : expect_raw_count[n & 255][3:0];
                if (!expect_valid[n & 255] || {payload[45:29], ~payload[53:46]}
                                              > {expect_best[n & 255][45:29], ~expect_best[n & 255][53:46]}) begin
                    expect_valid[n & 255] = 1'b1;
                    expect_best[n & 255]  = payload;
                end
            end
            sent[sent_count] = {record[76:12], cluster_flags(n, touch, !counted)};
            used[sent_count] = 1'b0;
            sent_count = sent_count + 1;
        end
    endtask

    task drive_cycle;
        begin
            cluster_valid  = 8'd0;
            drop_valid     = 8'd0;
            map_read_valid = 1'b0;
            release_valid  = 1'b0;
            newest = (sweep - 1 - ENGINE_LATENCY) >>> 2;
            oldest = newest - 1;
            burst  = newest % 40 == 7;
            if ((sweep - 1 - ENGINE_LATENCY) % 4 == 0) begin
                open_frame(newest + 12);
                new_record(newest + 12);
            end

            // Drops of every third frame at exactly sweep 4 N + drop_late +
            // ENGINE_LATENCY, on engine N mod 8 in place of its cluster
            forced_engine = -1;
            if (drop_late != 999 && (sweep - drop_late - ENGINE_LATENCY) % 4 == 0) begin
                target = (sweep - drop_late - ENGINE_LATENCY) >>> 2;
                if (target % 3 == 0) begin
                    forced_engine = target % 8;
                    drop_valid[forced_engine] = 1'b1;
                    drop_frame[24*forced_engine +: 24] = target;
                    if (drop_late <= 12 && drop_late >= -15) expect_drop[target & 255] = 1'b1;
                    if (sweep >= checking_from + 1) drops_sent = drops_sent + 1;
                end
            end

            for (g = 0; g < 8; g = g + 1) begin
                r = {$random(seed)} % 1000;
                emitted = 1'b0;
                if (g == forced_engine) begin
                    emitted = 1'b0;
                end else if (burst || r < cluster_rate) begin
                    target = burst ? newest : ({$random(seed)} % 2 ? newest : oldest);
                    make_record(target, g, 1);
                    emitted = 1'b1;
                end else if (r < cluster_rate + 8) begin
                    // One cycle outside the window on either side
                    if ((sweep - 1 - ENGINE_LATENCY) % 4 == 3) begin
                        make_record(newest + 1, g, 0);
                        emitted = 1'b1;
                    end else if ((sweep - 1 - ENGINE_LATENCY) % 4 == 0) begin
                        make_record(newest - 2, g, 0);
                        emitted = 1'b1;
                    end
                    if (emitted) strays_sent = strays_sent + 1;
                end else if (r < cluster_rate + 30) begin
                    // Drops up to six cycles after the last cluster cycle
                    target = (sweep - 9) >>> 2;
                    if ({$random(seed)} % 2 && 4 * (target - 1) + 14 + ENGINE_LATENCY >= sweep)
                        target = target - 1;
                    if (drop_late == 999 && 4 * target + 9 <= sweep && 4 * target + 14 + ENGINE_LATENCY >= sweep) begin
                        drop_valid[g] = 1'b1;
                        drop_frame[24*g +: 24] = target;
                        if (sweep <= 4 * target + 12 + ENGINE_LATENCY) expect_drop[target & 255] = 1'b1;
                        if (sweep >= checking_from + 1) drops_sent = drops_sent + 1;
                    end
                end
                if (emitted) begin
                    cluster_valid[g] = 1'b1;
                    cluster[85*g +: 85] = record;
                end
            end

            // Map read of frame N at sweep 4 N - 17
            if ((sweep + 17) % 4 == 0) begin
                map_read_valid = 1'b1;
                map_read_frame = (sweep + 17) >>> 2;
            end

            // Release strobe of frame N at sweep 4 N + release_offset
            if ((sweep - release_offset) % 4 == 0) begin
                release_valid = 1'b1;
                release_frame = (sweep - release_offset) >>> 2;
                release_flush = {$random(seed)} % 10 == 0;
                queue_expect((sweep - release_offset) >>> 2, release_flush);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected words
    // ------------------------------------------------------------------------

    reg  [63:0] expected_word [0:63];
    integer     expected_due  [0:63];
    integer     expected_frame [0:63];
    integer     expected_in = 0;
    integer     expected_out = 0;
    integer     first_due = -1;
    reg  [59:0] bits;
    reg         missed;

    // n counts on past the 24-bit wrap, so that the sweep counts of the
    // status reads follow from it
    task queue_expect;
        input integer n;
        input         flush;
        begin
            // The store holds 16 frames, so a word is kept for 64 cycles
            missed = release_offset < 17 + ENGINE_LATENCY || release_offset > 80 + ENGINE_LATENCY;
            if (flush) begin
                bits = {n[3:0], 4'd0, 7'b0000001, 45'd0};
            end else if (missed) begin
                bits = {n[3:0], 4'd0, 7'b0000010, 45'd0};
            end else begin
                bits = {n[3:0], expect_count[n & 255], 1'b0, expect_drop[n & 255], frame_flags(n), 2'b00,
                        expect_valid[n & 255] ? {expect_best[n & 255][53:12],
                                                 cluster_flags(n, expect_best[n & 255][11:0], 1'b0)}
                                              : 45'd0};
            end
            if (sweep >= checking_from) begin
                expected_word[expected_in % 64]  = {bits, crc4(bits)};
                expected_due[expected_in % 64]   = sweep + 3;
                expected_frame[expected_in % 64] = n[23:0];
                expected_in = expected_in + 1;
                if (first_due < 0) first_due = sweep + 3;
                if (flush) flushes_expected = flushes_expected + 1;
                else if (missed) missed_expected = missed_expected + 1;
                else if (expect_count[n & 255] != 0) candidates_expected = candidates_expected + 1;
                $display("EXPECT %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                         n[23:0], bits[55:52], bits[50], bits[49], bits[48], bits[47], bits[46], bits[45],
                         bits[44:37], bits[36:20], bits[19:12], bits[11:3], bits[2], bits[1], bits[0],
                         expect_valid[n & 255] && !flush && !missed);
            end
        end
    endtask

    always @(posedge clock) begin
        if (!reset && ^{word_valid, word, stray_record, seed_drop_count, missed_release_count,
                        flush_frame_count, candidate_frame_count, history_write_pointer} === 1'bx)
            fail("unknown value on an output");
        if (!reset && stray_record) strays_seen <= strays_seen + 1;
        if (!reset && word_valid && first_due >= 0 && sweep >= first_due) begin
            words_seen = words_seen + 1;
            $display("WORD %0d %016h", word[63:60], word);
            if (expected_out == expected_in) begin
                fail("word without a release");
            end else begin
                if (expected_due[expected_out % 64] != sweep) fail("word not three cycles after its release");
                if (word !== expected_word[expected_out % 64]) begin
                    fail("word mismatch");
                    $display("  frame %0d got %016h expected %016h", expected_frame[expected_out % 64],
                             word, expected_word[expected_out % 64]);
                end
                expected_out = expected_out + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer i, j, found, history_total, binary_pointer;
    integer lost_frames = 0;
    integer loss_notes = 0;
    integer last_loss_block = -1;

    // One loss note per block of four frames, in order, each repeating the
    // block before it
    reg [3:0] previous_loss = 4'd0;

    always @(posedge clock) begin
        if (!reset && history_loss_valid && sweep >= checking_from) begin
            if (last_loss_block >= 0 && history_loss_block != ((last_loss_block + 1) & 63))
                fail("loss notes out of order");
            if (last_loss_block >= 0 && history_loss_frames[3:0] != previous_loss)
                fail("loss note without the block before it");
            last_loss_block = history_loss_block;
            previous_loss   = history_loss_frames[7:4];
            loss_notes      = loss_notes + 1;
            for (j = 4; j < 8; j = j + 1)
                if (history_loss_frames[j]) lost_frames = lost_frames + 1;
        end
    end

    reg [67:0] entry;

    initial begin
        sweep = 4 * first_frame;
        checking_from = sweep + 4 * 40;
        for (i = 0; i < 256; i = i + 1) begin
            open_frame(i);
            record_frame[i]   = 24'd0;
            record_exists[i]  = 1'b0;
            record_visible[i] = 0;
        end
        #1;
        for (i = 0; i < 8; i = i + 1) begin
            @(negedge clock);
            sweep_frame = sweep >>> 2;
            sweep_band  = sweep % 4;
        end
        reset = 1'b0;

        for (i = 0; i < 4 * frames; i = i + 1) begin
            @(negedge clock);
            sweep = sweep + 1;
            sweep_frame = sweep >>> 2;
            sweep_band  = sweep % 4;
            counter_clear = sweep == checking_from + 1;
            drive_cycle;
        end
        for (i = 0; i < 200; i = i + 1) begin
            @(negedge clock);
            sweep = sweep + 1;
            sweep_frame = sweep >>> 2;
            sweep_band  = sweep % 4;
            cluster_valid  = 8'd0;
            drop_valid     = 8'd0;
            map_read_valid = 1'b0;
            release_valid  = 1'b0;
        end

        // Counters
        if (expected_out != expected_in) fail("words missing at the end");
        if (seed_drop_count != drops_sent) fail("seed drop count");
        if (missed_release_count != missed_expected) fail("missed release count");
        if (flush_frame_count != flushes_expected) fail("flush frame count");
        if (candidate_frame_count != candidates_expected) fail("candidate frame count");
        if (strays_seen == 0 || strays_seen > strays_sent) fail("stray records");

        // History holds the newest records, in any engine order. Under
        // overload it must note lost frames and hold only records that were
        // sent.
        binary_pointer = 0;
        for (j = 9; j >= 0; j = j - 1)
            binary_pointer = binary_pointer | ((^(history_write_pointer >> j)) << j);
        if (!overload && binary_pointer != sent_count % 1024) fail("history write pointer");
        history_total = sent_count < 512 ? sent_count : 512;
        for (i = 0; i < history_total; i = i + 1) begin
            @(negedge history_clock);
            history_read_enable  = 1'b1;
            history_read_address = (binary_pointer - 1 - i) % 512;
            @(negedge history_clock);
            history_read_enable  = 1'b0;
            entry = history_read_data[67:0];
            if (history_read_data[71:68] != 4'd0) fail("history spare bits");
            found = 0;
            for (j = sent_count - 1; j >= 0 && (overload || j >= sent_count - history_total - 64) && !found;
                 j = j - 1) begin
                if (!used[j] && sent[j] == entry) begin
                    used[j] = 1'b1;
                    found = 1;
                end
            end
            if (!found) fail("history entry not among the records sent");
        end
        if (loss_notes < frames / 4 - 12) fail("too few loss notes");
        if (overload && lost_frames == 0) fail("history overload without a lost frame");
        if (!overload && lost_frames != 0) fail("history lost frame without overload");

        // Counter clear
        @(negedge clock);
        counter_clear = 1'b1;
        @(negedge clock);
        counter_clear = 1'b0;
        @(negedge clock);
        if (seed_drop_count != 0 || flush_frame_count != 0 || missed_release_count != 0
            || candidate_frame_count != 0)
            fail("counter clear");

        $display("records %0d, strays %0d, drops %0d, words %0d, flush %0d, missed %0d, candidates %0d",
                 sent_count, strays_sent, drops_sent, words_seen, flushes_expected, missed_expected,
                 candidates_expected);
        if (words_seen < frames / 2) fail("too few words");
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
