// ============================================================================
// readout.v
// Readout events from the cluster and hit histories
// ============================================================================

`default_nettype none

module readout (
    input  wire         clock,
    input  wire         reset,
    input  wire         control_reset,

    input  wire         settings_toggle,
    input  wire [2:0]   cfg_readout_frames,
    input  wire [15:0]  cfg_tower_map_prescale,
    input  wire [7:0]   cfg_readout_high,
    input  wire         counter_clear,

    input  wire         accept_valid,
    input  wire [23:0]  accept_frame,
    input  wire [31:0]  accept_number,
    input  wire         busy,

    // Frames are compared on their low 20 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         synced,
    input  wire         flushing,
    // Only the block starts of the sweep count are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  sweep_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   sweep_band,

    input  wire [7:0]   record_valid,
    input  wire [287:0] record,

    output wire         history_read_enable,
    output wire [8:0]   history_read_address,
    // Bits 71:68 of a history record are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0]  history_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]   history_write_pointer,
    input  wire         history_loss_valid,
    input  wire [5:0]   history_loss_block,
    input  wire [7:0]   history_loss_frames,

    output reg          readout_high,
    output reg  [31:0]  accept_dropped_count,

    input  wire         event_clock,
    input  wire         event_reset,
    output wire         event_ready,
    output wire [10:0]  event_length,
    output wire [7:0]   event_data,
    input  wire         event_next,
    input  wire         event_done
);

    localparam [10:0] LARGEST_EVENT = 11'd368;
    localparam [10:0] PAYLOAD_LIMIT = 11'd1472;

    function automatic [3:0] lowest_of_16;
        input [15:0] bits;
        integer n;
        begin
            lowest_of_16 = 4'd0;
            for (n = 15; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    lowest_of_16 = n[3:0];
                end
            end
        end
    endfunction

    function automatic [2:0] lowest_of_8;
        input [7:0] bits;
        integer n;
        begin
            lowest_of_8 = 3'd0;
            for (n = 7; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    lowest_of_8 = n[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Settings from the control domain
    // ------------------------------------------------------------------------

    // The register bank toggles settings_toggle after each change and then
    // holds the registers for 16 control cycles, which covers the three
    // core cycles that the copy below takes to follow.
    reg  [2:0]  settings_sync;
    reg  [2:0]  frames_setting;
    reg  [15:0] prescale_setting;
    reg  [7:0]  high_setting;
    reg  [15:0] last_map;

    initial begin
        settings_sync    = 3'd0;
        frames_setting   = 3'd2;
        prescale_setting = 16'd16;
        high_setting     = 8'd8;
        last_map         = 16'd15;
    end

    always @(posedge clock) begin
        settings_sync <= {settings_sync[1:0], settings_toggle};
        if (settings_sync[2] != settings_sync[1]) begin
            frames_setting   <= cfg_readout_frames;
            prescale_setting <= cfg_tower_map_prescale;
            high_setting     <= cfg_readout_high;
        end
        last_map <= prescale_setting == 16'd0 ? 16'd0 : prescale_setting - 16'd1;
    end

    wire [1:0]  span     = frames_setting[2] ? 2'd3 : frames_setting[1:0];

    // ------------------------------------------------------------------------
    // Accept queue
    // ------------------------------------------------------------------------

    // Entry {accept number, frame, busy, tower map}
    reg  [57:0] accepts [0:15];
    reg  [4:0]  queue_write;
    reg  [4:0]  queue_read;
    reg  [15:0] prescale_count;
    wire        queue_full  = (queue_write ^ queue_read) == 5'b10000;
    wire        queue_empty = queue_write == queue_read;
    wire        enqueue     = accept_valid && !reset && !control_reset && !queue_full;
    wire        refused     = accept_valid && !reset && (control_reset || queue_full);
    reg         start_dropped;

    initial begin
        prescale_count       = 16'd0;
        start_dropped        = 1'b0;
        queue_write          = 5'd0;
        queue_read           = 5'd0;
        accept_dropped_count = 32'd0;
    end

    always @(posedge clock) begin
        if (enqueue) begin
            accepts[queue_write[3:0]] <= {accept_number, accept_frame, busy, prescale_count == 16'd0};
        end
    end

    always @(posedge clock) begin
        if (enqueue) begin
            queue_write <= queue_write + 5'd1;
        end
        if (counter_clear) begin
            prescale_count       <= 16'd0;
            accept_dropped_count <= 32'd0;
        end else begin
            if (accept_valid) begin
                prescale_count <= prescale_count >= last_map ? 16'd0 : prescale_count + 16'd1;
            end
            accept_dropped_count <= accept_dropped_count + {31'd0, refused} + {31'd0, start_dropped};
        end
    end

    // ------------------------------------------------------------------------
    // Block notes
    // ------------------------------------------------------------------------

    // History positions are noted at the start of every block of four sweep
    // frames and of eight board frames, only while synchronized and not
    // flushing. Every note is cleared at a flush, which every load of the
    // frame count starts. The cluster history gives the loss notes itself,
    // one per block of four frames, about nine sweep frames after the
    // block's last frame.
    wire        noting = synced && !flushing;
    reg  [7:0]  board_last;
    reg  [7:0]  sweep_last;
    reg  [9:0]  history_position;
    reg  [9:0]  history_gray;

    integer b;

    always @(*) begin
        history_gray = history_write_pointer;
        history_position[9] = history_gray[9];
        for (b = 8; b >= 0; b = b - 1) begin
            history_position[b] = history_position[b + 1] ^ history_gray[b];
        end
    end

    reg  [9:0]  history_written;

    always @(posedge clock) begin
        history_written <= history_position;
        board_last      <= frame[7:0];
        sweep_last      <= {sweep_frame[5:0], sweep_band};
    end

    wire        board_block = frame[7:0] != board_last && frame[2:0] == 3'd0;
    wire        sweep_block = {sweep_frame[5:0], sweep_band} != sweep_last
                              && sweep_frame[1:0] == 2'd0 && sweep_band == 2'd0;

    wire [71:0] hit_counts;
    (* ram_style = "distributed" *)
    reg  [71:0] hit_notes [0:31];
    (* ram_style = "distributed" *)
    reg  [9:0]  cluster_notes [0:63];
    (* ram_style = "distributed" *)
    reg  [7:0]  loss_notes [0:63];
    reg  [31:0] hit_noted;
    reg  [63:0] cluster_noted;
    reg  [19:0] hit_block;
    reg  [19:0] cluster_block;
    reg         hit_block_valid;
    reg         cluster_block_valid;

    always @(posedge clock) begin
        if (board_block) begin
            hit_notes[frame[7:3]] <= hit_counts;
        end
        if (sweep_block) begin
            cluster_notes[sweep_frame[7:2]] <= history_written;
        end
        if (history_loss_valid) begin
            loss_notes[history_loss_block] <= history_loss_frames;
        end
    end

    always @(posedge clock) begin
        if (reset || !noting) begin
            hit_noted           <= 32'd0;
            cluster_noted       <= 64'd0;
            hit_block_valid     <= 1'b0;
            cluster_block_valid <= 1'b0;
        end else begin
            if (board_block) begin
                hit_noted[frame[7:3]] <= 1'b1;
                hit_block             <= frame[19:0];
                hit_block_valid       <= 1'b1;
            end
            if (sweep_block) begin
                cluster_noted[sweep_frame[7:2]] <= 1'b1;
                cluster_block                   <= sweep_frame[19:0];
                cluster_block_valid             <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assembly control
    // ------------------------------------------------------------------------

    localparam [3:0] IDLE     = 4'd0,
                     LOAD     = 4'd1,
                     WAIT     = 4'd2,
                     FIRST    = 4'd3,
                     LAST     = 4'd4,
                     HITS     = 4'd5,
                     CLUSTERS = 4'd6,
                     PICK     = 4'd7,
                     INDEX    = 4'd8,
                     FETCH    = 4'd9,
                     SECOND   = 4'd10,
                     HEADER   = 4'd11,
                     COMMIT   = 4'd12,
                     SETTLE   = 4'd13;

    reg  [3:0]  state;
    reg  [31:0] number;
    reg  [23:0] accepted;
    reg         accepted_busy;
    reg         tower_map;
    reg  [1:0]  event_span;
    reg  [19:0] cluster_target;
    reg  [15:0] range_first;
    reg  [19:0] hit_target;
    reg  [5:0]  cluster_first;
    reg  [4:0]  hit_first;
    reg         incomplete;
    reg         truncated;
    reg         search_clusters;
    reg         search_hits;
    reg  [9:0]  cluster_begin;
    reg  [9:0]  cluster_end;
    reg  [5:0]  loss_last;
    reg  [11:0] loss_span;
    reg  [7:0]  loss_earlier;
    reg         frames_lost;

    reg  [10:0] committed_end;
    reg  [4:0]  committed_events;
    wire [10:0] freed_words;
    wire [4:0]  freed_events;
    wire [10:0] stored_words  = committed_end - freed_words;
    wire [4:0]  stored_events = committed_events - freed_events;

    initial begin
        committed_end    = 11'd0;
        committed_events = 5'd0;
    end

    wire [57:0] head_accept = accepts[queue_read[3:0]];

    // One read of each note memory, the first block in FIRST and the last
    // in LAST, at an address chosen a cycle ahead. The loss notes are read
    // at the block of A + R and the one before it.
    reg  [4:0]  hit_note_block;
    reg  [5:0]  cluster_note_block;
    reg  [5:0]  loss_note_block;

    always @(posedge clock) begin
        hit_note_block     <= state == FIRST ? hit_target[7:3] : hit_first;
        cluster_note_block <= state == FIRST ? cluster_target[7:2] : cluster_first;
        loss_note_block    <= state == FIRST ? loss_last : loss_last - 6'd1;
    end

    wire [71:0] hit_note     = hit_notes[hit_note_block];
    wire [9:0]  cluster_note = cluster_notes[cluster_note_block];
    wire [7:0]  loss_note    = loss_notes[loss_note_block];

    // Ages against the board and sweep counts, on the low 20 bits
    wire [19:0] board_age    = frame[19:0] - accepted[19:0];
    wire [19:0] sweep_age    = sweep_frame[19:0] - accepted[19:0];
    // Only the sign of the gaps is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] cluster_gap  = cluster_block - cluster_target;
    wire [19:0] hit_gap      = hit_block - hit_target;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         stale;
    reg         sweep_stale;
    reg         clusters_noted;
    reg         hits_noted;

    // Ages above 240 frames (0xF0), as a bit pattern without a carry chain
    function automatic past_age_limit;
        input [19:0] age;
        begin
            past_age_limit = age[19:8] != 12'd0 || (age[7:4] == 4'hF && age[3:0] != 4'd0);
        end
    endfunction

    // An accept older than 240 frames, or more than 64 frames ahead of the
    // board frame, starts at once and is flagged incomplete, so that a
    // wrong accept frame cannot hold the queue. An accept 1 to 64 frames
    // ahead has a board age in the last block of 64 below 2^20.
    always @(posedge clock) begin
        stale          <= past_age_limit(board_age) && board_age[19:6] != 14'h3FFF;
        sweep_stale    <= past_age_limit(sweep_age) && !sweep_age[19];
        clusters_noted <= cluster_block_valid && !cluster_gap[19];
        hits_noted     <= hit_block_valid && !hit_gap[19];
    end

    wire        start_now = !noting || stale
                            || ((clusters_noted || sweep_stale) && (hits_noted || !tower_map));

    // Insert and emission bookkeeping
    reg  [127:0] summary;
    reg  [7:0]   group_any;
    reg          word_emptied;
    reg  [31:0]  group_lowest;
    reg  [9:0]   list_count;
    reg  [6:0]   next_word;
    reg  [10:0]  payload;
    reg  [15:0]  cluster_count;
    reg  [15:0]  hit_count;
    reg  [10:0]  write_end;
    reg  [1:0]   header_step;
    reg  [1:0]   delay;
    reg          hit_record;
    reg  [31:0]  list_word;

    wire [3:0]   hits_busy;
    wire [3:0]   hits_damaged;
    wire         cluster_scan_busy;
    reg          cluster_scan_start;
    reg          hit_scan_start;
    reg          cluster_damaged;
    reg          insert_valid;
    reg          list_full_seen;

    reg          placing_valid;
    reg          placed_before;
    reg          placed_earlier;
    wire         insert_idle = !insert_valid && !placing_valid && !placed_before && !placed_earlier;
    wire [63:0]  list_data;

    // ------------------------------------------------------------------------
    // Event buffer
    // ------------------------------------------------------------------------

    reg          buffer_write;
    reg  [9:0]   buffer_address;
    reg  [31:0]  buffer_data;
    reg  [31:0]  list_high;
    reg          from_list;

    // The first word of a record goes from the list's output to its own
    // register, with no choice in between, because the block RAM's clock
    // to output takes most of the cycle. Other words use buffer_data.
    wire [31:0]  buffer_word = from_list ? list_high : buffer_data;
    reg          commit;
    reg  [10:0]  commit_length;

    initial begin
        commit       = 1'b0;
        buffer_write = 1'b0;
    end

    event_buffer buffer (
        .clock         (clock),
        .write_enable  (buffer_write),
        .write_address (buffer_address),
        .write_data    (buffer_word),
        .commit        (commit),
        .commit_length (commit_length),
        .freed_words   (freed_words),
        .freed_events  (freed_events),
        .event_clock   (event_clock),
        .event_reset   (event_reset),
        .event_ready   (event_ready),
        .event_length  (event_length),
        .event_data    (event_data),
        .event_next    (event_next),
        .event_done    (event_done)
    );

    wire [10:0] record_size  = hit_record ? 11'd4 : 11'd8;
    wire [11:0] payload_next = {1'b0, payload} + {1'b0, record_size};
    reg         record_fits;

    // Taken in INDEX, from the payload and record kind that FETCH uses
    always @(posedge clock) begin
        record_fits <= payload_next <= {1'b0, PAYLOAD_LIMIT};
    end

    // Room for the largest event, a cycle old, which can only understate it
    reg         buffer_short;

    always @(posedge clock) begin
        readout_high <= {3'd0, write_end - freed_words} > {high_setting, 6'd0};
        buffer_short <= stored_words > 11'd1024 - LARGEST_EVENT || stored_events >= 5'd16;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Only the block numbers of these frames are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] first_word_frame = accepted[19:0] - {18'd0, event_span} + 20'd4;
    wire [19:0] hit_first_frame  = accepted[19:0] - 20'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  last_frame       = accepted[7:0] + {6'd0, event_span};

    // Frames A - R to A + R among the twelve of the loss notes read, which
    // start eight frames before the block of A + R. The table is written
    // out by constants, so that each bit is one LUT and no compare remains.
    function automatic [11:0] span_of;
        input [1:0] last_offset;
        input [1:0] frames;
        integer n, offset, width;
        begin
            span_of = 12'd0;
            for (offset = 0; offset < 4; offset = offset + 1) begin
                for (width = 0; width < 4; width = width + 1) begin
                    if (last_offset == offset[1:0] && frames == width[1:0]) begin
                        for (n = 8 + offset - 2 * width; n <= 8 + offset; n = n + 1) begin
                            span_of[n] = 1'b1;
                        end
                    end
                end
            end
        end
    endfunction

    always @(posedge clock) begin
        cluster_scan_start <= 1'b0;
        hit_scan_start     <= 1'b0;
        start_dropped      <= 1'b0;
        buffer_write       <= 1'b0;
        commit             <= 1'b0;

        if (reset) begin
            state      <= IDLE;
            queue_read <= queue_write;
        end else begin
            case (state)
                IDLE: begin
                    if (!queue_empty) begin
                        {number, accepted, accepted_busy, tower_map} <= head_accept;
                        queue_read <= queue_read + 5'd1;
                        event_span <= span;
                        state      <= LOAD;
                    end
                end

                // Frames that bound both searches
                LOAD: begin
                    loss_last      <= last_frame[7:2];
                    loss_span      <= span_of(last_frame[1:0], event_span);
                    range_first    <= accepted[15:0] - {14'd0, event_span};
                    cluster_target <= ((accepted[19:0] + {18'd0, event_span} + 20'd48) | 20'd3) + 20'd1;
                    hit_target     <= ((accepted[19:0] + 20'd44) | 20'd7) + 20'd1;
                    cluster_first  <= first_word_frame[7:2];
                    hit_first      <= hit_first_frame[7:3];
                    state          <= WAIT;
                end

                // Three cycles pass before the registered start terms follow
                // the new accept.
                WAIT: begin
                    if (delay != 2'd3) begin
                        delay <= delay + 2'd1;
                    end
                    if (delay == 2'd3 && start_now) begin
                        incomplete      <= !noting;
                        truncated       <= 1'b0;
                        search_clusters <= noting && !stale && !sweep_stale
                                           && cluster_noted[cluster_first]
                                           && cluster_noted[cluster_target[7:2]];
                        search_hits     <= noting && !stale && tower_map
                                           && hit_noted[hit_first]
                                           && hit_noted[hit_target[7:3]];
                        if (buffer_short) begin
                            start_dropped <= 1'b1;
                            state         <= IDLE;
                        end else begin
                            state <= FIRST;
                        end
                    end
                end

                FIRST: begin
                    cluster_begin <= cluster_note;
                    loss_earlier  <= loss_note;
                    if (!search_clusters || (tower_map && !search_hits)) begin
                        incomplete <= 1'b1;
                    end
                    state <= LAST;
                end

                LAST: begin
                    cluster_end    <= cluster_note;
                    frames_lost    <= |({loss_note[7:4], loss_earlier} & loss_span);
                    hit_scan_start <= search_hits;
                    state          <= HITS;
                end

                HITS: begin
                    if (!hit_scan_start && hits_busy == 4'd0 && insert_idle) begin
                        cluster_scan_start <= search_clusters;
                        state              <= CLUSTERS;
                    end
                end

                CLUSTERS: begin
                    if (!cluster_scan_start && !cluster_scan_busy && insert_idle) begin
                        if ((search_hits && |hits_damaged)
                            || (search_clusters && (cluster_damaged || frames_lost))) begin
                            incomplete <= 1'b1;
                        end
                        if (list_full_seen) begin
                            truncated <= 1'b1;
                        end
                        state <= |group_any ? PICK : HEADER;
                    end
                end

                PICK: begin
                    state <= INDEX;
                end

                INDEX: begin
                    state <= FETCH;
                end

                FETCH: begin
                    if (!record_fits) begin
                        truncated <= 1'b1;
                        state     <= HEADER;
                    end else begin
                        buffer_write   <= 1'b1;
                        buffer_address <= write_end[9:0];
                        list_high      <= list_data[63:32];
                        from_list      <= 1'b1;
                        list_word      <= list_data[31:0];
                        payload        <= payload_next[10:0];
                        write_end      <= write_end + 11'd1;
                        if (hit_record) begin
                            hit_count <= hit_count + 16'd1;
                            state     <= word_emptied ? SECOND : PICK;
                        end else begin
                            cluster_count <= cluster_count + 16'd1;
                            state         <= SECOND;
                        end
                    end
                end

                // A hit writes nothing here. It waits only when PICK emptied
                // its bitmap word, for the search to pass that word.
                SECOND: begin
                    if (!hit_record) begin
                        buffer_write   <= 1'b1;
                        buffer_address <= write_end[9:0];
                        buffer_data    <= list_word;
                        from_list      <= 1'b0;
                        write_end      <= write_end + 11'd1;
                    end
                    if (word_emptied) begin
                        state <= SETTLE;
                    end else begin
                        state <= |group_any ? PICK : HEADER;
                    end
                end

                SETTLE: begin
                    state <= |group_any ? PICK : HEADER;
                end

                HEADER: begin
                    buffer_write   <= 1'b1;
                    buffer_address <= committed_end[9:0] + {8'd0, header_step};
                    from_list      <= 1'b0;
                    header_step    <= header_step + 2'd1;
                    case (header_step)
                        2'd0:    buffer_data <= number;
                        2'd1:    buffer_data <= {4'd0, truncated, accepted_busy, incomplete, tower_map,
                                                 accepted};
                        default: buffer_data <= {cluster_count, hit_count};
                    endcase
                    if (header_step == 2'd2) begin
                        state <= COMMIT;
                    end
                end

                default: begin
                    commit           <= 1'b1;
                    commit_length    <= payload;
                    committed_end    <= write_end;
                    committed_events <= committed_events + 5'd1;
                    state            <= IDLE;
                end
            endcase
        end

        // Counts of a new event
        if (reset || state == IDLE) begin
            payload       <= 11'd12;
            cluster_count <= 16'd0;
            hit_count     <= 16'd0;
            write_end     <= committed_end;
            header_step   <= 2'd0;
            delay         <= 2'd0;
        end else if (state == LAST) begin
            write_end   <= committed_end + 11'd3;
            header_step <= 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Hit histories
    // ------------------------------------------------------------------------

    wire [3:0]  found_valid;
    wire [31:0] found_position;
    wire [127:0] found_hit;
    reg  [3:0]  found_taken;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : pair
            hit_history #(
                .PAIR (j)
            ) history (
                .clock          (clock),
                .reset          (reset),
                .record_valid   (record_valid[2*j +: 2]),
                .record         (record[72*j +: 72]),
                .write_counts   (hit_counts[18*j +: 18]),
                .load_begin     (state == FIRST),
                .load_end       (state == LAST),
                .note           (hit_note[18*j +: 18]),
                .start          (hit_scan_start),
                .match_frame    (accepted[6:0]),
                .found_valid    (found_valid[j]),
                .found_position (found_position[8*j +: 8]),
                .found_hit      (found_hit[32*j +: 32]),
                .found_taken    (found_taken[j]),
                .busy           (hits_busy[j]),
                .damaged        (hits_damaged[j])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cluster history scan
    // ------------------------------------------------------------------------

    reg         cluster_scanning;
    reg  [9:0]  cluster_position;
    reg         cluster_pending;
    reg         cluster_lost;
    reg         cluster_found;
    reg         cluster_harm;
    reg  [10:0] cluster_key;
    reg  [63:0] cluster_record;

    // Record {frame 67:52, position 51:44, sum 43:27, pattern 26:18,
    // count 17:14, mean 13:6, late, narrow, energy, invalid touch,
    // incomplete halo, possible duplicate}
    // Frames are counted from A - R, which is taken once per event
    wire [15:0] range_offset   = history_read_data[67:52] - range_first;
    wire [2:0]  frame_offset   = range_offset[2:0] - {1'b0, event_span};
    // Ages are taken when the record is read, with two records of margin
    // for the write pointer's delay
    wire [9:0]  cluster_age    = history_written - cluster_position;
    wire        in_frames      = range_offset[15:3] == 13'd0 && range_offset[2:0] <= {event_span, 1'b0};
    wire        cluster_match  = !cluster_lost && in_frames;
    wire        cluster_taken  = cluster_found;
    wire        cluster_use    = cluster_pending && (!cluster_match || !cluster_found || cluster_taken);
    wire        cluster_more   = cluster_scanning && cluster_position != cluster_end;
    wire        cluster_issue  = cluster_more && (!cluster_pending || cluster_use);

    assign history_read_enable  = cluster_issue;
    assign history_read_address = cluster_position[8:0];
    assign cluster_scan_busy    = cluster_scanning || cluster_pending || cluster_found || cluster_harm;

    wire [2:0]  key_frame = frame_offset + 3'd3;

    always @(posedge clock) begin
        if (reset) begin
            cluster_scanning <= 1'b0;
            cluster_pending  <= 1'b0;
            cluster_found    <= 1'b0;
            cluster_damaged  <= 1'b0;
            cluster_harm     <= 1'b0;
        end else begin
            if (cluster_scan_start) begin
                cluster_scanning <= 1'b1;
                cluster_position <= cluster_begin;
                cluster_damaged  <= 1'b0;
            end else if (cluster_issue) begin
                cluster_position <= cluster_position + 10'd1;
            end else if (!cluster_more) begin
                cluster_scanning <= 1'b0;
            end

            if (cluster_issue) begin
                cluster_pending <= 1'b1;
                cluster_lost    <= cluster_age >= 10'd510;
            end else if (cluster_use) begin
                cluster_pending <= 1'b0;
            end

            // An overwritten record is marked a cycle after its use
            cluster_harm <= cluster_use && cluster_lost;
            if (cluster_harm) begin
                cluster_damaged <= 1'b1;
            end

            if (cluster_use && cluster_match) begin
                cluster_found <= 1'b1;
            end else if (cluster_taken) begin
                cluster_found <= 1'b0;
            end
        end

        // Loaded for every record used, kept or not, so that the enable
        // skips the frame compare. The found flag marks a kept record.
        if (cluster_use) begin
            cluster_key    <= {key_frame, history_read_data[51:44]};
            cluster_record <= {{5{frame_offset[2]}}, frame_offset[2:0], history_read_data[51:44],
                               history_read_data[43:27], history_read_data[13:6],
                               history_read_data[26:18], history_read_data[5:0],
                               history_read_data[17:14], 4'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Record list, key map and key bitmap
    // ------------------------------------------------------------------------

    // Keys are {frame offset + 3, position} for clusters and {7, position}
    // for hits, so ascending keys give the event's record order. A bitmap
    // word counts as zero while its summary bit is clear, which empties the
    // bitmap in one cycle.
    reg  [10:0] insert_key;
    reg  [15:0] insert_group;
    reg         placed_write;
    reg  [6:0]  placed_word_number;
    reg  [63:0] insert_record;

    // The four hit scans hand over in turn, one cycle in four each, so
    // that neither a scan's frame compare nor the insert's record choice
    // waits for the other scans. Matching hits are a small share of the
    // records scanned, so the turns cost little time.
    reg  [3:0]  hit_turn;

    initial hit_turn = 4'b0001;

    always @(posedge clock) begin
        hit_turn <= {hit_turn[2:0], hit_turn[3]};
    end

    always @(*) begin
        found_taken = found_valid & hit_turn & {4{!cluster_found}};
    end

    integer f;
    reg  [7:0]  taken_position;
    reg  [31:0] taken_hit;

    always @(*) begin
        taken_position = 8'd0;
        taken_hit      = 32'd0;
        for (f = 0; f < 4; f = f + 1) begin
            taken_position = taken_position | (found_position[8*f +: 8] & {8{hit_turn[f]}});
            taken_hit      = taken_hit | (found_hit[32*f +: 32] & {32{hit_turn[f]}});
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            insert_valid <= 1'b0;
        end else begin
            insert_valid <= cluster_taken || |found_taken;
        end
        if (cluster_taken) begin
            insert_key    <= cluster_key;
            insert_record <= cluster_record;
            insert_group  <= summary[16*cluster_key[10:8] +: 16];
        end else begin
            insert_key    <= {3'd7, taken_position};
            insert_record <= {taken_hit, 32'd0};
            insert_group  <= summary[112 +: 16];
        end
    end

    (* ram_style = "distributed" *)
    reg  [15:0] bitmap [0:127];
    // Inserts and emission never share a cycle
    (* ram_style = "block", no_rw_check *)
    reg  [8:0]  key_map [0:2047];
    (* ram_style = "block", no_rw_check *)
    reg  [63:0] list [0:511];

    // An insert reads its bitmap word in one cycle and places the key in
    // the next. A word that the placing stage writes meanwhile is
    // forwarded. Emission reads the word of next_word a cycle ahead, while
    // no insert runs, and clears its lowest bit.
    reg  [10:0] placing_key;
    reg  [63:0] placing_record;
    reg  [15:0] placing_word;

    wire        picking        = state == PICK;
    // The bitmap is read at a register that takes the word of an insert's
    // key with the key and follows next_word otherwise
    reg  [6:0]  read_address;
    wire [15:0] bitmap_word    = bitmap[read_address];
    wire [15:0] placing_bit    = 16'd1 << placing_key[3:0];
    wire        placing_new    = (placing_word & placing_bit) == 16'd0;
    wire        insert_write   = placing_valid && placing_new && !list_count[9];
    wire [15:0] placed_word    = placing_word | placing_bit;
    // The bitmap and summary are written for a key already present too,
    // with the value they hold, so their enables skip the bit test
    wire        bitmap_write   = placing_valid && !list_count[9];
    wire        same_word      = bitmap_write && placing_key[10:4] == insert_key[10:4];

    // The summary bit of an insert's word is looked up in two stages. Its
    // group of sixteen is taken with the key, and a word that the placing
    // stage marked in that cycle is forwarded.
    wire        insert_listed  = insert_group[insert_key[7:4]]
                                 || (placed_write && placed_word_number == insert_key[10:4]);

    reg  [15:0] pick_word;
    wire [15:0] pick_rest      = pick_word & (pick_word - 16'd1);
    wire [3:0]  pick_bit       = lowest_of_16(pick_word);
    reg  [8:0]  key_read;
    reg  [63:0] list_read;

    // Every placed record is written at the end of the list, where a key
    // already present leaves it to be overwritten, so the list's write
    // enable skips the bit test. The key map is written a cycle later, which
    // the idle wait of the inserts covers.
    wire        list_write     = placing_valid && !list_count[9];
    reg         key_write;
    reg  [10:0] key_address;
    reg  [8:0]  key_index;

    initial key_write = 1'b0;

    always @(posedge clock) begin
        key_write   <= insert_write;
        key_address <= placing_key;
        key_index   <= list_count[8:0];
    end

    wire [6:0]  bitmap_address = picking ? next_word : placing_key[10:4];
    wire [15:0] bitmap_data    = picking ? pick_rest : placed_word;

    always @(posedge clock) begin
        if (reset) begin
            placing_valid  <= 1'b0;
            placed_before  <= 1'b0;
            placed_earlier <= 1'b0;
        end else begin
            placing_valid  <= insert_valid;
            placed_before  <= placing_valid;
            placed_earlier <= placed_before;
        end
        placing_key        <= insert_key;
        placing_record     <= insert_record;
        placed_write       <= bitmap_write;
        placed_word_number <= placing_key[10:4];
        placing_word   <= same_word ? placed_word
                        : insert_listed ? bitmap_word : 16'd0;
        pick_word      <= bitmap_word;
    end

    always @(posedge clock) begin
        if (bitmap_write || picking) begin
            bitmap[bitmap_address] <= bitmap_data;
        end
        if (key_write) begin
            key_map[key_address] <= key_index;
        end
        if (list_write) begin
            list[list_count[8:0]] <= placing_record;
        end
        if (picking) begin
            key_read <= key_map[{next_word, pick_bit}];
        end
        if (state == INDEX) begin
            list_read <= list[key_read];
        end
    end

    assign list_data = list_read;

    // A pick that empties its word clears the summary bit a cycle later,
    // in INDEX, to keep the zero test of the word off the summary's write
    // enables. A word that is not emptied keeps its bit. An emptied word
    // is followed by SECOND and SETTLE, so the search has passed it before
    // the next pick.
    reg         emptied;
    reg  [6:0]  emptied_word;

    always @(posedge clock) begin
        emptied      <= picking && pick_rest == 16'd0;
        emptied_word <= next_word;
    end

    always @(posedge clock) begin
        if (reset || state == IDLE) begin
            summary        <= 128'd0;
            list_count     <= 10'd0;
            list_full_seen <= 1'b0;
        end else begin
            if (bitmap_write) begin
                summary[placing_key[10:4]] <= 1'b1;
            end
            if (insert_write) begin
                list_count <= list_count + 10'd1;
            end
            if (placing_valid && placing_new && list_count[9]) begin
                list_full_seen <= 1'b1;
            end
            if (emptied) begin
                summary[emptied_word] <= 1'b0;
            end
            if (picking) begin
                word_emptied <= pick_rest == 16'd0;
                hit_record   <= next_word[6:4] == 3'd7;
            end
        end
    end

    // Lowest word with a key, two levels of sixteen in two stages. The
    // search trails the summary by two cycles, which the longer idle wait
    // of the inserts and the SECOND and SETTLE cycles after a cleared word
    // cover.
    integer g;

    always @(posedge clock) begin
        for (g = 0; g < 8; g = g + 1) begin
            group_any[g]           <= |summary[16*g +: 16];
            group_lowest[4*g +: 4] <= lowest_of_16(summary[16*g +: 16]);
        end
    end

    wire [2:0]  group_first = lowest_of_8(group_any);
    reg  [3:0]  word_first;
    integer     m;

    always @(*) begin
        word_first = 4'd0;
        for (m = 0; m < 8; m = m + 1) begin
            if (group_first == m[2:0]) begin
                word_first = group_lowest[4*m +: 4];
            end
        end
    end

    always @(posedge clock) begin
        next_word    <= {group_first, word_first};
        read_address <= cluster_taken ? cluster_key[10:4]
                      : |found_taken ? {3'd7, taken_position[7:4]} : {group_first, word_first};
    end

endmodule

`default_nettype wire
