// =============================================================================
// neighbor_relay.v
// Edge hit relay and superframe composition
// =============================================================================

`default_nettype none

// Each class (urgent, normal) is one queue in arrival order. Its oldest
// three entries sit in registers and the rest in a block RAM of its own, so
// that a hit presented in one cycle can be sent by a composition in the next.
// Entries past their deadline are dropped from the registers two cycles
// after each composition, and up to eight a cycle from the block RAM by their
// deadline tags.
//
// Per frame (index frame mod 64) a table holds the rows already seen, the
// superframe of the frame and its deadline slack, and smaller tables the last
// sequence number of each class. A pointer clears the entry of frame F + 5
// while frame F is on the timeline, which keeps the 64 entries clear of the
// frames F - 59 to F that records can name. The timeline runs four cycles
// behind the frame count, which moves the cleared entry by at most one frame.
module neighbor_relay #(
    parameter integer IMAGE = 0,
    parameter integer SIDE  = 0
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        running,
    input  wire        flushing,
    input  wire [6:0]  first_normal,
    input  wire        first_normal_valid,

    input  wire [5:0]  board_frame,
    input  wire [2:0]  board_fifth,
    input  wire [3:0]  board_superframe,

    input  wire        compose,
    input  wire [4:0]  compose_number,
    input  wire [5:0]  compose_frames,

    input  wire [4:0]  send_window,
    input  wire [12:0] priority_min,

    // the frame is needed modulo 64
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        record_valid,
    input  wire [35:0] record,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [83:0] hits_data,
    output reg  [9:0]  codes_data,
    output reg  [3:0]  hits_number,
    output reg         hits_toggle,
    output reg  [39:0] sent_codes,

    input  wire        counter_clear,
    output reg  [15:0] normal_discards,
    output reg  [15:0] priority_discards
);

    localparam [55:0] TRAINING = 56'h3F_EE7E_E416_9510;


    // =========================================================================
    // Record decode
    // =========================================================================

    wire        is_hit   = record[35];
    wire [5:0]  index    = record[33:28];
    wire [4:0]  tower    = record[27:23];
    wire [12:0] energy   = record[22:10];
    wire [3:0]  delta    = record[3:0];

    wire        on_edge  = (IMAGE == 0) ? (tower[0] == SIDE[0])
                                        : (tower[1:0] == ((SIDE == 0) ? 2'd0 : 2'd3));
    wire [3:0]  row      = (IMAGE == 0) ? tower[4:1] : {1'b0, tower[4:2]};
    wire        urgent   = (energy >= priority_min);

    // Records of frames below the first normal frame of a load are dropped,
    // as the map store drops them. Such records reach the relay at most 41
    // frames late, so the frame modulo 128 tells them apart.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  normal_distance = record[34:28] - first_normal;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        before_normal   = first_normal_valid && normal_distance[6];
    wire        accept          = running && !flushing && record_valid && !before_normal;

    reg  [6:0]  priority_sequence, normal_sequence;

    // =========================================================================
    // Frame table
    // =========================================================================

    (* ram_style = "distributed" *) reg [22:0] frame_table [0:63];
    (* ram_style = "distributed" *) reg [7:0]  last_priority [0:63];
    (* ram_style = "distributed" *) reg [7:0]  last_normal [0:63];

    wire [22:0] entry      = frame_table[index];
    wire [15:0] seen       = entry[22:7];
    wire [3:0]  hit_sf     = entry[6:3];
    wire [2:0]  slack      = entry[2:0];
    wire        first      = !seen[row];
    wire        edge_hit   = accept && is_hit && on_edge;
    wire        relay_late = (delta > {1'b0, slack});
    wire        queued     = edge_hit && first && !relay_late;
    wire        late_hit   = edge_hit && first && relay_late;
    wire        status     = accept && !is_hit;

    wire        table_busy   = edge_hit || status;

    // Clear pointer, moved in cycles without a record write. It carries the
    // superframe and the frame modulo 5 of the frame that it clears, and it
    // is set from the timeline in every cycle of a reset or a flush (the flush
    // input is also high without a frame count). After a flush it walks from
    // frame F - 2, because the first normal frame is at least F + 1 when the
    // flush ends and older records are dropped. After a reset alone it walks
    // the whole table from frame F - 57. Every load of the count or of the
    // configuration falls inside a flush, so no entry that a record reads
    // keeps a superframe or SEND_WINDOW from before it.
    reg  [5:0]  clear_target;

    always @(posedge clock)
        clear_target <= board_frame + 6'd5;

    reg  [5:0]  clear_pointer;
    reg  [2:0]  clear_fifth;
    reg  [3:0]  clear_sf;
    wire        restart      = reset || flushing;
    wire        start_early  = (board_fifth < 3'd2);
    wire        whole_table  = !flushing;

    // slack = floor((frame mod 5 + SEND_WINDOW + 2) / 5), one register per
    // frame mod 5
    function automatic [2:0] slack_for;
        input [4:0] window;
        input [2:0] rest;
        reg   [5:0] span;
        begin
            span      = {1'b0, window} + {3'd0, rest} + 6'd2;
            slack_for = (span >= 6'd30) ? 3'd6 : (span >= 6'd25) ? 3'd5 : (span >= 6'd20) ? 3'd4
                      : (span >= 6'd15) ? 3'd3 : (span >= 6'd10) ? 3'd2 : (span >= 6'd5) ? 3'd1 : 3'd0;
        end
    endfunction

    reg  [2:0]  slack_of [0:4];
    wire [2:0]  clear_slack  = slack_of[clear_fifth];
    wire        clearing     = !table_busy && !restart && (clear_pointer != clear_target);

    always @(posedge clock) begin
        slack_of[0] <= slack_for(send_window, 3'd0);
        slack_of[1] <= slack_for(send_window, 3'd1);
        slack_of[2] <= slack_for(send_window, 3'd2);
        slack_of[3] <= slack_for(send_window, 3'd3);
        slack_of[4] <= slack_for(send_window, 3'd4);
    end

    always @(posedge clock) begin
        if (restart) begin
            clear_pointer <= board_frame - (whole_table ? 6'd57 : 6'd2);
            clear_fifth   <= start_early ? board_fifth + 3'd3 : board_fifth - 3'd2;
            clear_sf      <= board_superframe - {3'd0, start_early} - (whole_table ? 4'd11 : 4'd0);
        end else if (clearing) begin
            clear_pointer <= clear_pointer + 6'd1;
            clear_fifth   <= (clear_fifth == 3'd4) ? 3'd0 : clear_fifth + 3'd1;
            if (clear_fifth == 3'd4)
                clear_sf <= clear_sf + 4'd1;
        end
    end

    always @(posedge clock) begin
        if (edge_hit && first)
            frame_table[index] <= {seen | (16'd1 << row), hit_sf, slack};
        else if (clearing)
            frame_table[clear_pointer] <= {16'd0, clear_sf, clear_slack};

        if (clearing) begin
            last_priority[clear_pointer] <= 8'd0;
            last_normal[clear_pointer]   <= 8'd0;
        end else begin
            if (queued && urgent)
                last_priority[index] <= {1'b1, priority_sequence};
            if (queued && !urgent)
                last_normal[index] <= {1'b1, normal_sequence};
        end
    end

    // =========================================================================
    // New entry
    // =========================================================================

    // {hit 28: row, energy, tag, time; eligible superframe 4; deadline 4}
    wire [27:0] hit_field = {row, energy, record[32:28], record[9:4]};
    wire [3:0]  eligible  = hit_sf + delta;
    wire [3:0]  deadline  = hit_sf + {1'b0, slack};
    wire [35:0] new_entry = {hit_field, eligible, deadline};

    // =========================================================================
    // Validity by deadline superframe
    // =========================================================================

    // Per deadline superframe modulo 4: the superframe, the count of valid
    // link status records of its five frames and a relay-late mark.
    reg [3:0] deadline_tag [0:3];
    reg [2:0] deadline_valid [0:3];
    reg       deadline_late [0:3];

    wire [1:0] deadline_index = deadline[1:0];
    wire       deadline_same  = (deadline_tag[deadline_index] == deadline);

    // An entry is emptied once the codes that read it are written, and every
    // entry at a flush. A lost link sends no status records, so an entry left
    // full would match its tag again 16 superframes later.
    reg        finish;
    wire [1:0] previous_index;
    integer    deadline_position;

    always @(posedge clock) begin
        for (deadline_position = 0; deadline_position < 4; deadline_position = deadline_position + 1) begin
            if (reset || flushing) begin
                deadline_valid[deadline_position] <= 3'd0;
                deadline_tag[deadline_position]   <= 4'd0;
                deadline_late[deadline_position]  <= 1'b0;
            end else if ((status || late_hit) && deadline_index == deadline_position[1:0]) begin
                deadline_tag[deadline_position] <= deadline;
                if (!deadline_same) begin
                    deadline_valid[deadline_position] <= {2'd0, status && record[27]};
                    deadline_late[deadline_position]  <= late_hit;
                end else begin
                    deadline_valid[deadline_position] <= deadline_valid[deadline_position]
                                                       + {2'd0, status && record[27]};
                    if (late_hit)
                        deadline_late[deadline_position] <= 1'b1;
                end
            end else if (finish && previous_index == deadline_position[1:0]) begin
                deadline_valid[deadline_position] <= 3'd0;
                deadline_late[deadline_position]  <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Queues
    // =========================================================================

    reg  [3:0]  next_number;
    reg         composed_once;

    reg  [6:0]  priority_read, normal_read;
    reg  [6:0]  priority_sent, normal_sent;

    // one block RAM per class, so that both classes fetch in one cycle
    (* ram_style = "block" *) reg [35:0] priority_memory [0:127];
    (* ram_style = "block" *) reg [35:0] normal_memory [0:127];

    // fetch stages: block RAM read, then output register
    reg         priority_read_valid,    priority_fetch_valid;
    reg  [6:0]  priority_read_sequence, priority_fetch_sequence;
    reg  [35:0] priority_read_entry,    priority_fetch_entry;
    reg         normal_read_valid,      normal_fetch_valid;
    reg  [6:0]  normal_read_sequence,   normal_fetch_sequence;
    reg  [35:0] normal_read_entry,      normal_fetch_entry;

    // cache: valid, entry 36, sequence 7
    reg  [43:0] priority_cache [0:2];
    reg  [43:0] normal_cache [0:2];

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic expired;
        input [43:0] cached;
        input [3:0]  number;
        reg   [3:0]  ahead;
        begin
            ahead   = cached[10:7] - number;
            expired = cached[43] && ahead[3];
        end
    endfunction

    function automatic ready;
        input [43:0] cached;
        input [3:0]  number;
        reg   [3:0]  behind;
        begin
            behind = number - cached[14:11];
            ready  = cached[43] && !behind[3];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // eligible prefix of each cache for this composition
    wire [3:0] compose_low = compose_number[3:0];
    wire       training    = (compose_number == 5'd0);
    wire [1:0] slots       = training ? 2'd1 : 2'd3;

    wire       priority_0 = ready(priority_cache[0], compose_low);
    wire       priority_1 = priority_0 && ready(priority_cache[1], compose_low);
    wire       priority_2 = priority_1 && ready(priority_cache[2], compose_low);
    wire       normal_0   = ready(normal_cache[0], compose_low);
    wire       normal_1   = normal_0 && ready(normal_cache[1], compose_low);
    wire       normal_2   = normal_1 && ready(normal_cache[2], compose_low);

    wire [1:0] priority_ready = {1'b0, priority_0} + {1'b0, priority_1} + {1'b0, priority_2};
    wire [1:0] normal_ready   = {1'b0, normal_0} + {1'b0, normal_1} + {1'b0, normal_2};
    wire [1:0] priority_taken = (priority_ready < slots) ? priority_ready : slots;
    wire [1:0] normal_room    = slots - priority_taken;
    wire [1:0] normal_taken   = (normal_ready < normal_room) ? normal_ready : normal_room;

    wire do_compose = running && compose;

    // The slots are filled in the cycle after the composition, from the
    // counts taken then. The sent entries are still at the head of each
    // cache in that cycle. Slot j takes urgent entry j or normal entry
    // j - priority_sending.
    reg         filling;
    reg         filling_training;
    reg  [1:0]  priority_sending, normal_sending;

    wire [2:0]  filled = {1'b0, priority_sending} + {1'b0, normal_sending};
    wire [27:0] slot_0 = (priority_sending != 2'd0) ? priority_cache[0][42:15]
                       : (filled != 3'd0)           ? normal_cache[0][42:15] : 28'd0;
    wire [27:0] slot_1 = (priority_sending >= 2'd2) ? priority_cache[1][42:15]
                       : (filled < 3'd2)            ? 28'd0
                       : (priority_sending == 2'd1) ? normal_cache[0][42:15] : normal_cache[1][42:15];
    wire [27:0] slot_2 = (priority_sending == 2'd3) ? priority_cache[2][42:15]
                       : (filled < 3'd3)            ? 28'd0
                       : (priority_sending == 2'd2) ? normal_cache[0][42:15]
                       : (priority_sending == 2'd1) ? normal_cache[1][42:15] : normal_cache[2][42:15];
    wire [83:0] slot_fields = {slot_0, slot_1, slot_2};

    always @(posedge clock) begin
        filling          <= do_compose && !reset;
        filling_training <= training;
        if (do_compose)
            hits_number <= compose_number[3:0];
        if (filling) begin
            hits_data   <= filling_training ? {TRAINING, slot_fields[83:56]} : slot_fields;
            hits_toggle <= !hits_toggle;
        end
    end

    initial begin
        hits_toggle = 1'b0;
        codes_data  = 10'h3FF;
    end

    // Removals, compaction and one append per class. The append is a new hit
    // when the block RAM holds nothing of the class, otherwise the entry
    // fetched from it.
    //
    // Entries can only expire when the composition moves next_number on.
    // The sent entries are marked in the composition cycle, the expiring ones
    // in the next, and both leave in the cycle after that. This keeps the slot
    // choice and the deadline compare off the cache inputs. Compositions are
    // at least 20 cycles apart and nothing leaves before the marks are used,
    // so they still name the same positions. Entries appended meanwhile are
    // checked on the way in.
    reg        removing;
    reg [2:0]  priority_expiring, normal_expiring;
    reg [2:0]  priority_leaving, normal_leaving;
    reg [43:0] priority_next [0:2];
    reg [43:0] normal_next [0:2];
    reg [1:0]  priority_count, normal_count;
    reg        priority_append, normal_append;
    reg [43:0] priority_append_entry, normal_append_entry;
    integer    position;
    integer    cache_position;
    integer    mark_position;
    integer    kept;

    wire priority_fetching = priority_read_valid || priority_fetch_valid;
    wire normal_fetching   = normal_read_valid || normal_fetch_valid;
    wire priority_empty = (priority_read == priority_sequence) && !priority_fetching;
    wire normal_empty   = (normal_read == normal_sequence) && !normal_fetching;
    wire priority_to_cache = queued && urgent && priority_empty && priority_count != 2'd3;
    wire normal_to_cache   = queued && !urgent && normal_empty && normal_count != 2'd3;
    wire priority_late  = expired({1'b1, priority_fetch_entry, priority_fetch_sequence}, next_number)
                          && composed_once;
    wire normal_late    = expired({1'b1, normal_fetch_entry, normal_fetch_sequence}, next_number)
                          && composed_once;
    wire new_late       = expired({1'b1, new_entry, 7'd0}, next_number) && composed_once;

    always @(*) begin
        // compaction
        kept = 0;
        for (position = 0; position < 3; position = position + 1)
            priority_next[position] = 44'd0;
        for (position = 0; position < 3; position = position + 1)
            if (priority_cache[position][43] && !priority_leaving[position]) begin
                priority_next[kept] = priority_cache[position];
                kept = kept + 1;
            end
        priority_count = kept[1:0];

        kept = 0;
        for (position = 0; position < 3; position = position + 1)
            normal_next[position] = 44'd0;
        for (position = 0; position < 3; position = position + 1)
            if (normal_cache[position][43] && !normal_leaving[position]) begin
                normal_next[kept] = normal_cache[position];
                kept = kept + 1;
            end
        normal_count = kept[1:0];

        // appends
        priority_append       = 1'b0;
        normal_append         = 1'b0;
        priority_append_entry = {1'b1, new_entry, priority_sequence};
        normal_append_entry   = {1'b1, new_entry, normal_sequence};
        if (priority_fetch_valid && !priority_late) begin
            priority_append       = 1'b1;
            priority_append_entry = {1'b1, priority_fetch_entry, priority_fetch_sequence};
        end
        if (normal_fetch_valid && !normal_late) begin
            normal_append       = 1'b1;
            normal_append_entry = {1'b1, normal_fetch_entry, normal_fetch_sequence};
        end
        if (priority_to_cache && !new_late)
            priority_append = 1'b1;
        if (normal_to_cache && !new_late)
            normal_append = 1'b1;
    end

    // A flush empties the queues and drops every record, while superframes
    // are still composed, empty and with all-3 codes.
    wire empty_queues = !running || flushing;

    always @(posedge clock) begin
        if (empty_queues || reset) begin
            for (cache_position = 0; cache_position < 3; cache_position = cache_position + 1) begin
                priority_cache[cache_position] <= 44'd0;
                normal_cache[cache_position]   <= 44'd0;
            end
        end else begin
            for (cache_position = 0; cache_position < 3; cache_position = cache_position + 1) begin
                priority_cache[cache_position] <= (priority_append && cache_position[1:0] == priority_count)
                                          ? priority_append_entry : priority_next[cache_position];
                normal_cache[cache_position]   <= (normal_append && cache_position[1:0] == normal_count)
                                          ? normal_append_entry : normal_next[cache_position];
            end
        end
    end

    // sent and expiring marks, taken in the two cycles after a composition
    always @(posedge clock) begin
        if (empty_queues || reset) begin
            priority_sending  <= 2'd0;
            normal_sending    <= 2'd0;
            priority_expiring <= 3'd0;
            normal_expiring   <= 3'd0;
            priority_leaving  <= 3'd0;
            normal_leaving    <= 3'd0;
            removing          <= 1'b0;
        end else if (do_compose) begin
            priority_sending <= priority_taken;
            normal_sending   <= normal_taken;
        end else if (filling) begin
            removing <= 1'b1;
            for (mark_position = 0; mark_position < 3; mark_position = mark_position + 1) begin
                priority_expiring[mark_position] <= !(mark_position < priority_sending)
                                            && expired(priority_cache[mark_position], next_number);
                normal_expiring[mark_position]   <= !(mark_position < normal_sending)
                                            && expired(normal_cache[mark_position], next_number);
                priority_leaving[mark_position]  <= mark_position < priority_sending
                                            || expired(priority_cache[mark_position], next_number);
                normal_leaving[mark_position]    <= mark_position < normal_sending
                                            || expired(normal_cache[mark_position], next_number);
            end
        end else if (removing) begin
            priority_sending  <= 2'd0;
            normal_sending    <= 2'd0;
            priority_expiring <= 3'd0;
            normal_expiring   <= 3'd0;
            priority_leaving  <= 3'd0;
            normal_leaving    <= 3'd0;
            removing          <= 1'b0;
        end
    end

    // Expired entries of the block RAMs are passed over by their deadline
    // tags, up to eight a cycle. Neither class passes or fetches in the cycle
    // after a composition, whose compares still use the old number.
    wire stored     = queued && !priority_to_cache && !normal_to_cache;
    wire pass_hold  = reset || empty_queues || filling;

    wire       priority_skip, normal_skip;
    wire [6:0] priority_passed, normal_passed;
    wire [3:0] priority_skipped, normal_skipped;

    // Sequence numbers, block RAM writes and fetches. A live entry is fetched
    // only while its cache has room for it and for every fetch in flight, so
    // a fetched entry is never refused.
    wire [1:0] priority_held   = {1'b0, priority_cache[0][43]} + {1'b0, priority_cache[1][43]}
                               + {1'b0, priority_cache[2][43]};
    wire [1:0] normal_held     = {1'b0, normal_cache[0][43]} + {1'b0, normal_cache[1][43]}
                               + {1'b0, normal_cache[2][43]};
    wire [2:0] priority_claimed = {1'b0, priority_held} + {2'd0, priority_read_valid}
                                + {2'd0, priority_fetch_valid};
    wire [2:0] normal_claimed   = {1'b0, normal_held} + {2'd0, normal_read_valid}
                                + {2'd0, normal_fetch_valid};
    wire       priority_refill = (priority_read != priority_sequence) && !priority_skip
                              && !filling && priority_claimed < 3'd3;
    wire       normal_refill   = (normal_read != normal_sequence) && !normal_skip
                              && !filling && normal_claimed < 3'd3;

    neighbor_relay_pass priority_pass (
        .clock    (clock),
        .hold     (pass_hold),
        .jump     (reset || empty_queues),
        .step     (priority_refill || priority_to_cache),
        .write    (stored && urgent),
        .tail     (priority_sequence),
        .deadline (deadline),
        .read     (priority_read),
        .number   (next_number),
        .armed    (composed_once),
        .skip     (priority_skip),
        .passed   (priority_passed),
        .skipped  (priority_skipped)
    );

    neighbor_relay_pass normal_pass (
        .clock    (clock),
        .hold     (pass_hold),
        .jump     (reset || empty_queues),
        .step     (normal_refill || normal_to_cache),
        .write    (stored && !urgent),
        .tail     (normal_sequence),
        .deadline (deadline),
        .read     (normal_read),
        .number   (next_number),
        .armed    (composed_once),
        .skip     (normal_skip),
        .passed   (normal_passed),
        .skipped  (normal_skipped)
    );

    always @(posedge clock) begin
        if (stored && urgent)
            priority_memory[priority_sequence] <= new_entry;
        if (priority_refill)
            priority_read_entry <= priority_memory[priority_read];
        priority_fetch_entry <= priority_read_entry;
    end

    always @(posedge clock) begin
        if (stored && !urgent)
            normal_memory[normal_sequence] <= new_entry;
        if (normal_refill)
            normal_read_entry <= normal_memory[normal_read];
        normal_fetch_entry <= normal_read_entry;
    end

    always @(posedge clock) begin
        if (reset) begin
            priority_sequence <= 7'd0;
            normal_sequence   <= 7'd0;
            priority_read     <= 7'd0;
            normal_read       <= 7'd0;
            priority_sent     <= 7'd127;
            normal_sent       <= 7'd127;
            priority_read_valid  <= 1'b0;
            priority_fetch_valid <= 1'b0;
            normal_read_valid    <= 1'b0;
            normal_fetch_valid   <= 1'b0;
        end else if (empty_queues) begin
            priority_read <= priority_sequence;
            normal_read   <= normal_sequence;
            priority_sent <= priority_sequence - 7'd1;
            normal_sent   <= normal_sequence - 7'd1;
            priority_read_valid  <= 1'b0;
            priority_fetch_valid <= 1'b0;
            normal_read_valid    <= 1'b0;
            normal_fetch_valid   <= 1'b0;
        end else begin
            if (queued && urgent) begin
                priority_sequence <= priority_sequence + 7'd1;
                if (priority_to_cache)
                    priority_read <= priority_read + 7'd1;
            end
            if (queued && !urgent) begin
                normal_sequence <= normal_sequence + 7'd1;
                if (normal_to_cache)
                    normal_read <= normal_read + 7'd1;
            end

            priority_read_valid     <= priority_refill;
            priority_fetch_valid    <= priority_read_valid;
            priority_fetch_sequence <= priority_read_sequence;
            normal_read_valid       <= normal_refill;
            normal_fetch_valid      <= normal_read_valid;
            normal_fetch_sequence   <= normal_read_sequence;
            if (priority_refill) begin
                priority_read_sequence <= priority_read;
                priority_read          <= priority_read + 7'd1;
            end
            if (normal_refill) begin
                normal_read_sequence <= normal_read;
                normal_read          <= normal_read + 7'd1;
            end
            if (priority_skip)
                priority_read <= priority_passed;
            if (normal_skip)
                normal_read <= normal_passed;

            if (filling && priority_sending != 2'd0)
                priority_sent <= priority_cache[priority_sending - 2'd1][6:0];
            if (filling && normal_sending != 2'd0)
                normal_sent <= normal_cache[normal_sending - 2'd1][6:0];
        end
    end

`ifndef SYNTHESIS
    // The room rule of the fetches is what lets the read pointers skip ahead
    // while a fetch is in flight, so a refused fetch stops the simulation.
    always @(posedge clock) begin
        if (!reset && !empty_queues && ((priority_fetch_valid && !priority_late && priority_count == 2'd3)
                || (normal_fetch_valid && !normal_late && normal_count == 2'd3))) begin
            $display("FATAL %m: fetched entry finds its cache full at %0t", $time);
            $finish;
        end
    end
`endif

    always @(posedge clock) begin
        if (reset || !running) begin
            composed_once <= 1'b0;
        end else if (do_compose) begin
            composed_once <= 1'b1;
            next_number   <= compose_number[3:0] + 4'd1;
        end
    end

    // =========================================================================
    // Codes
    // =========================================================================

    // Frames N0(q) + k are read in five cycles from the second after the
    // composition, once the last sent sequence numbers are in.
    // The validity of the frames of q - 1 is known only 16 cycles after it, so
    // the all-3 rule is applied then, and the codes are sampled by the link
    // side shortly before they leave.
    reg        walking;
    reg [4:0]  walk_step;
    reg [5:0]  walk_frame;
    reg [9:0]  walk_codes;
    reg [1:0]  walk_number;
    reg [3:0]  walk_previous;

    // the table reads are registered, so each code is formed a step later
    reg  [7:0] walk_priority;
    reg  [7:0] walk_normal;

    always @(posedge clock) begin
        walk_priority <= last_priority[walk_frame];
        walk_normal   <= last_normal[walk_frame];
    end

    wire [6:0] priority_ahead = walk_priority[6:0] - priority_sent;
    wire [6:0] normal_ahead   = walk_normal[6:0] - normal_sent;
    wire       priority_left  = walk_priority[7] && priority_ahead != 7'd0 && !priority_ahead[6];
    wire       normal_left    = walk_normal[7] && normal_ahead != 7'd0 && !normal_ahead[6];
    wire [1:0] walk_code      = priority_left ? 2'd2 : normal_left ? 2'd1 : 2'd0;

    assign     previous_index = walk_previous[1:0];
    wire       previous_bad   = deadline_tag[previous_index] != walk_previous
                             || deadline_valid[previous_index] != 3'd5 || deadline_late[previous_index];

    // A walk runs to its end through a core reset, so that the codes of the
    // superframe before it, still waiting for their sampling, are kept. A
    // walk that a reset or a lost count breaks gives codes 3.
    reg walk_broken;

    always @(posedge clock) begin
        if (do_compose) begin
            walking       <= 1'b1;
            walk_broken   <= reset;
            walk_step     <= 5'd31;
            walk_frame    <= board_frame - compose_frames - {1'b0, send_window} - 6'd3;
            walk_number   <= compose_number[1:0];
            walk_previous <= compose_number[3:0] - 4'd1;
        end else if (walking) begin
            walk_broken <= walk_broken || reset || !running;
            if (walk_step >= 5'd1 && walk_step <= 5'd5)
                walk_codes <= {walk_codes[7:0], walk_code};
            walk_frame <= walk_frame + 6'd1;
            walk_step  <= walk_step + 5'd1;
            if (walk_step == 5'd15)
                walking <= 1'b0;
        end
    end

    initial walking = 1'b0;

    wire [9:0] finished_codes = (previous_bad || walk_broken || reset) ? 10'h3FF : walk_codes;

    always @(posedge clock) begin
        finish <= walking && walk_step == 5'd15;
        if (finish)
            codes_data <= finished_codes;
        if (reset) begin
            sent_codes <= {40{1'b1}};
        end else if (finish) begin
            case (walk_number)
                2'd0:    sent_codes[9:0]   <= finished_codes;
                2'd1:    sent_codes[19:10] <= finished_codes;
                2'd2:    sent_codes[29:20] <= finished_codes;
                default: sent_codes[39:30] <= finished_codes;
            endcase
        end
    end

    initial finish = 1'b0;

    // =========================================================================
    // Discard counters
    // =========================================================================

    wire [1:0] priority_dropped = {1'b0, priority_expiring[0]} + {1'b0, priority_expiring[1]};
    wire [1:0] normal_dropped   = {1'b0, normal_expiring[0]} + {1'b0, normal_expiring[1]};

    wire [3:0] priority_lost = {2'd0, priority_dropped}
                             + priority_skipped
                             + {3'd0, priority_expiring[2]}
                             + {3'd0, priority_fetch_valid && priority_late}
                             + {3'd0, late_hit && urgent}
                             + {3'd0, priority_to_cache && new_late};
    wire [3:0] normal_lost   = {2'd0, normal_dropped}
                             + normal_skipped
                             + {3'd0, normal_expiring[2]}
                             + {3'd0, normal_fetch_valid && normal_late}
                             + {3'd0, late_hit && !urgent}
                             + {3'd0, normal_to_cache && new_late};

    // the sums are registered to keep the record path off the counters
    reg [3:0] priority_lost_sum, normal_lost_sum;

    always @(posedge clock) begin
        priority_lost_sum <= 4'd0;
        normal_lost_sum   <= 4'd0;
        if (running) begin
            priority_lost_sum <= priority_lost;
            normal_lost_sum   <= normal_lost;
        end
        if (counter_clear) begin
            priority_discards <= 16'd0;
            normal_discards   <= 16'd0;
        end else begin
            priority_discards <= priority_discards + {12'd0, priority_lost_sum};
            normal_discards   <= normal_discards + {12'd0, normal_lost_sum};
        end
    end

    initial begin
        priority_lost_sum = 4'd0;
        normal_lost_sum   = 4'd0;
        priority_discards = 16'd0;
        normal_discards   = 16'd0;
    end

endmodule

`default_nettype wire
