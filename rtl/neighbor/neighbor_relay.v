// =============================================================================
// neighbor_relay.v
// Relay composition of outgoing superframes
// =============================================================================

`default_nettype none

// Superframe q is composed in core cycle 20 q + COMPOSE_OFFSET of the
// continuous superframe count, or as soon after it as both queues have
// settled. A hit from slot 6 q - 4, the last one eligible, is presented by
// the map store in a cycle that starts before its slot end at the pins plus
// EDGE_INPUT_LATENCY core cycles. It reaches staging five cycles later (input
// register, two decode stages, bypass, append) and the settled flag one more
// cycle later, so the composition must start at least 48 ns after that
// cycle.
module neighbor_relay #(
    parameter integer EDGE_INPUT_LATENCY = 23,
    parameter integer RELEASE_CYCLES     = 72
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        synced,
    input  wire [23:0] frame,
    input  wire [1:0]  frame_phase,
    input  wire        core_phase,

    input  wire [4:0]  send_window,
    input  wire [5:0]  pin_offset,
    input  wire [12:0] priority_min,

    // Frames and superframes are needed modulo 256 only, and the status
    // table is indexed by the frame modulo 16.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        relay_valid,
    input  wire [65:0] relay_hit,
    input  wire        edge_status_valid,
    input  wire [23:0] edge_status_frame,
    input  wire        edge_status_ok,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [95:0] superframe_data,
    output reg  [3:0]  superframe_number,
    output reg         superframe_toggle,

    output reg         release_valid,
    output reg  [1:0]  release_number,
    output reg  [4:0]  release_slot,

    input  wire        counter_clear,
    output reg  [15:0] normal_discards,
    output reg  [15:0] priority_discards
);

    // =========================================================================
    // Functions
    // =========================================================================

    function automatic [2:0] fifth;
        input [4:0] value;
        begin
            fifth = (value >= 5'd30) ? 3'd6 : (value >= 5'd25) ? 3'd5 :
                    (value >= 5'd20) ? 3'd4 : (value >= 5'd15) ? 3'd3 :
                    (value >= 5'd10) ? 3'd2 : (value >= 5'd5)  ? 3'd1 : 3'd0;
        end
    endfunction

    // {frame[4:0], row, energy, time} to {row, energy, tag, time}
    function automatic [27:0] hit_field;
        input [27:0] entry;
        begin
            hit_field = {entry[22:19], entry[18:6], entry[27:23], entry[5:0]};
        end
    endfunction

    // a earlier than b, both modulo 16
    function automatic earlier;
        input [3:0] a;
        input [3:0] b;
        begin
            earlier = ($signed(a - b) < $signed(4'd0));
        end
    endfunction

    // =========================================================================
    // Superframe count
    // =========================================================================

    // The count is divided out of the frame number after every load and then
    // runs on through the frame wrap at 15 x 2^20, like the board time of the
    // link domains.
    localparam [23:0] FRAME_LAST = 24'd15728639;

    reg        follow;
    reg        dividing;
    reg [4:0]  divide_count;
    reg [23:0] dividend;
    reg [2:0]  remainder;
    reg [15:0] quotient;
    reg        tracking;
    reg [15:0] superframe;
    reg [2:0]  frame_index;

    // The frame is compared with the one expected in the first cycle of each
    // frame and acted on in the second, where a new count is also taken.
    reg [23:0] expected_frame;
    reg        frame_matches;

    always @(posedge clock) begin
        if (frame_phase == 2'd3)
            expected_frame <= (frame == FRAME_LAST) ? 24'd0 : frame + 24'd1;
        frame_matches <= (frame == expected_frame);
    end

    wire new_frame  = (frame_phase == 2'd1);
    wire continuing = follow && frame_matches;

    wire [3:0] trial = {remainder, dividend[23]};
    wire       fits  = (trial >= 4'd5);
    wire [2:0] left  = fits ? (trial[2:0] - 3'd5) : trial[2:0];

    // The position in the superframe is advanced in the last cycle of each
    // frame, so that it is already right in the first cycle of the next one.
    // It is loaded for frame F + 7 in the last cycle of F + 6, F being the
    // frame divided.
    wire        frame_ending    = (frame_phase == 2'd3);
    wire        load_now        = dividing && divide_count == 5'd25;

    reg  [2:0]  load_index;
    reg  [15:0] load_superframe;
    reg         load_ahead;

    always @(posedge clock) begin
        load_index      <= (remainder >= 3'd3) ? remainder - 3'd3 : remainder + 3'd2;
        load_superframe <= quotient + ((remainder >= 3'd3) ? 16'd2 : 16'd1);
    end

    always @(posedge clock) begin
        if (reset || !synced) begin
            follow       <= 1'b0;
            dividing     <= 1'b0;
            tracking     <= 1'b0;
            divide_count <= 5'd0;
        end else begin
            if (new_frame)
                follow <= 1'b1;

            if (new_frame && !continuing) begin
                dividing     <= 1'b1;
                divide_count <= 5'd0;
                dividend     <= frame;
                remainder    <= 3'd0;
                quotient     <= 16'd0;
                tracking     <= 1'b0;
            end else if (dividing) begin
                divide_count <= divide_count + 5'd1;
                if (divide_count < 5'd24) begin
                    dividend  <= {dividend[22:0], 1'b0};
                    remainder <= left;
                    quotient  <= {quotient[14:0], fits};
                end
                if (load_now) begin
                    dividing    <= 1'b0;
                    tracking    <= 1'b1;
                    frame_index <= load_index;
                    superframe  <= load_superframe;
                end
            end else if (tracking && frame_ending) begin
                frame_index <= (frame_index == 3'd4) ? 3'd0 : frame_index + 3'd1;
                if (frame_index == 3'd4)
                    superframe <= superframe + 16'd1;
            end
        end
    end

    wire [4:0] cycle_in_superframe = {frame_index, 2'b00} + {3'd0, frame_phase};

    // =========================================================================
    // Composition point
    // =========================================================================

    // COMPOSE_OFFSET = EDGE_INPUT_LATENCY - 5 + ceil((PIN_OFFSET - core_phase) / 2).
    // The due point is one cycle earlier and latches the superframe number.
    reg  [5:0] half_offset;
    reg  [6:0] compose_offset;
    reg  [4:0] compose_cycle;
    reg  [1:0] compose_lag;

    localparam integer OFFSET_VALUE = EDGE_INPUT_LATENCY - 6;
    localparam [6:0]   OFFSET_BASE  = OFFSET_VALUE[6:0];

    // whether the first due point after a load still lies ahead in its superframe
    always @(posedge clock) begin
        load_ahead <= ({(remainder >= 3'd3) ? remainder - 3'd3 : remainder + 3'd2, 2'b00}
                       > compose_cycle);
    end

    always @(posedge clock) begin
        half_offset    <= {1'b0, pin_offset[5:1]} + {5'd0, pin_offset[0] && !core_phase};
        compose_offset <= OFFSET_BASE + {1'b0, half_offset};
        if (compose_offset >= 7'd40) begin
            compose_lag   <= 2'd2;
            compose_cycle <= compose_offset[4:0] - 5'd8;
        end else if (compose_offset >= 7'd20) begin
            compose_lag   <= 2'd1;
            compose_cycle <= compose_offset[4:0] - 5'd20;
        end else begin
            compose_lag   <= 2'd0;
            compose_cycle <= compose_offset[4:0];
        end
    end

    // =========================================================================
    // Queues
    // =========================================================================

    reg  [5:0]  next_superframe;

    reg         queue_clear;

    always @(posedge clock) begin
        queue_clear <= reset || !tracking;
    end

    initial queue_clear = 1'b1;
    wire        priority_ready, normal_ready;
    wire        ready = tracking && priority_ready && normal_ready;

    // input register
    reg         hit_valid;
    reg  [7:0]  hit_frame;
    reg  [3:0]  hit_row;
    reg  [12:0] hit_energy;
    reg  [5:0]  hit_time;
    reg  [7:0]  hit_eligible;
    reg         status_valid;
    reg  [3:0]  status_index;
    reg         status_ok;

    always @(posedge clock) begin
        hit_valid    <= relay_valid && ready;
        hit_frame    <= relay_hit[49:42];
        hit_row      <= relay_hit[41:38];
        hit_energy   <= relay_hit[37:25];
        hit_time     <= relay_hit[24:19];
        hit_eligible <= relay_hit[7:0];
        status_valid <= edge_status_valid && ready;
        status_index <= edge_status_frame[3:0];
        status_ok    <= edge_status_ok;
    end

    // decode: q_dead(N) = e + floor((N + W + 7 - 5 e) / 5), the spread being 0 to W + 3
    reg  [7:0]  window_plus;
    reg         spread_valid;
    reg  [7:0]  spread;
    reg  [28:0] spread_entry;
    reg  [3:0]  spread_eligible;
    reg         spread_priority;

    always @(posedge clock) begin
        window_plus     <= {3'd0, send_window} + 8'd7;
        spread_valid    <= hit_valid && ready;
        spread          <= hit_frame + window_plus - {hit_eligible[5:0], 2'b00} - hit_eligible;
        spread_entry    <= {hit_frame[5:0], hit_row, hit_energy, hit_time};
        spread_eligible <= hit_eligible[3:0];
        spread_priority <= (hit_energy >= priority_min);
    end

    wire [2:0]  extra = spread[7] ? 3'd0 : (spread[6:5] != 2'd0) ? 3'd6 : fifth(spread[4:0]);

    reg         insert_valid;
    reg  [28:0] entry;
    reg  [3:0]  deadline;
    reg         eligible;
    reg         hit_priority;

    always @(posedge clock) begin
        insert_valid <= spread_valid && ready;
        entry        <= spread_entry;
        deadline     <= spread_eligible + {1'b0, extra};
        eligible     <= !earlier(next_superframe[3:0], spread_eligible);
        hit_priority <= spread_priority;
    end

    reg         advance;
    reg  [1:0]  taken_normal;
    wire [1:0]  taken_priority;

    wire        priority_settled, normal_settled;
    wire [1:0]  priority_count, normal_count;
    wire [83:0] priority_entries, normal_entries;
    wire        priority_overflow, normal_overflow;
    wire [4:0]  priority_dropped, normal_dropped;
    wire        priority_pending, normal_pending;

    reg         query_valid;
    reg  [5:0]  query_frame;

    neighbor_relay_queue #(.COMPACT(0)) priority_queue (
        .clock           (clock),
        .clear           (queue_clear),
        .ready           (priority_ready),
        .next_superframe (next_superframe[3:0]),
        .insert_valid    (insert_valid && hit_priority),
        .insert_entry    (entry),
        .insert_deadline (deadline),
        .insert_eligible (eligible),
        .overflow        (priority_overflow),
        .settled         (priority_settled),
        .staged_count    (priority_count),
        .staged_entries  (priority_entries),
        .advance         (advance),
        .taken           (taken_priority),
        .query_valid     (query_valid),
        .query_frame     (query_frame),
        .query_pending   (priority_pending),
        .discards        (priority_dropped)
    );

    neighbor_relay_queue #(.COMPACT(1)) normal_queue (
        .clock           (clock),
        .clear           (queue_clear),
        .ready           (normal_ready),
        .next_superframe (next_superframe[3:0]),
        .insert_valid    (insert_valid && !hit_priority),
        .insert_entry    (entry),
        .insert_deadline (deadline),
        .insert_eligible (eligible),
        .overflow        (normal_overflow),
        .settled         (normal_settled),
        .staged_count    (normal_count),
        .staged_entries  (normal_entries),
        .advance         (advance),
        .taken           (taken_normal),
        .query_valid     (query_valid),
        .query_frame     (query_frame),
        .query_pending   (normal_pending),
        .discards        (normal_dropped)
    );

    // every staged priority entry is sent
    reg [1:0] sent_priority;
    assign taken_priority = sent_priority;

    // =========================================================================
    // Discard status of the frames reported next
    // =========================================================================

    // After each composition the five frames of the next header are looked up
    // in both queues, one per cycle without an insertion.
    reg [5:0] query_base;
    reg [2:0] query_index;
    reg       query_busy;
    reg       query_starting;
    reg [2:0] result_index;
    reg       result_waiting;
    reg [2:0] issued_index;
    reg       result_issued;
    reg [2:0] read_index;
    reg       result_read;
    reg [4:0] priority_flags;
    reg [4:0] normal_flags;

    wire [5:0] next_first_frame = {next_superframe[3:0], 2'b00} + next_superframe[5:0]
                                - 6'd12 - {1'b0, send_window};
    // The queues take the query a cycle after it is issued, when the decode
    // stage shows whether they take an insertion too.
    wire       query_issue      = query_busy && !spread_valid;

    always @(posedge clock) begin
        query_valid <= query_issue && !queue_clear;
        query_frame <= query_base + {3'd0, query_index};
    end

    always @(posedge clock) begin
        if (queue_clear) begin
            query_busy     <= 1'b0;
            query_starting <= 1'b0;
            result_issued  <= 1'b0;
            result_read    <= 1'b0;
            result_waiting <= 1'b0;
            priority_flags <= 5'd0;
            normal_flags   <= 5'd0;
        end else begin
            query_starting <= advance;
            if (query_starting) begin
                query_base     <= next_first_frame;
                query_index    <= 3'd0;
                query_busy     <= 1'b1;
                priority_flags <= 5'd0;
                normal_flags   <= 5'd0;
            end else if (query_issue) begin
                query_index <= query_index + 3'd1;
                if (query_index == 3'd4)
                    query_busy <= 1'b0;
            end

            result_issued  <= query_issue;
            issued_index   <= query_index;
            result_read    <= result_issued;
            read_index     <= issued_index;
            result_waiting <= result_read;
            result_index   <= read_index;
            if (result_waiting) begin
                priority_flags[result_index] <= priority_pending;
                normal_flags[result_index]   <= normal_pending;
            end
        end
    end

    wire query_done = !query_busy && !result_issued && !result_read && !result_waiting
                   && !query_starting && !advance;

    // =========================================================================
    // Edge link status
    // =========================================================================

    // One bit per frame modulo 16, set by a valid status record and cleared
    // when the frame is reported, so a missing record reads as invalid.
    reg [15:0] status_good;

    // =========================================================================
    // Composition
    // =========================================================================

    reg        due_pending;
    reg [15:0] due_superframe;

    reg  [3:0]  first_status;

    wire        compose_due = tracking && cycle_in_superframe == compose_cycle;
    wire [15:0] due_now     = superframe - {14'd0, compose_lag};
    wire        compose     = due_pending && ready && priority_settled && normal_settled
                           && query_done;

    // slot choice: priority first, then normal, oldest first
    wire [1:0] normal_room = 2'd3 - priority_count;
    wire [1:0] normal_take = (normal_count < normal_room) ? normal_count : normal_room;

    wire [27:0] priority_0 = priority_entries[27:0];
    wire [27:0] priority_1 = priority_entries[55:28];
    wire [27:0] priority_2 = priority_entries[83:56];
    wire [27:0] normal_0   = normal_entries[27:0];
    wire [27:0] normal_1   = normal_entries[55:28];
    wire [27:0] normal_2   = normal_entries[83:56];

    reg [27:0] slot_0, slot_1, slot_2;

    always @(*) begin
        slot_0 = 28'd0;
        slot_1 = 28'd0;
        slot_2 = 28'd0;
        case (priority_count)
            2'd3: begin
                slot_0 = hit_field(priority_0);
                slot_1 = hit_field(priority_1);
                slot_2 = hit_field(priority_2);
            end
            2'd2: begin
                slot_0 = hit_field(priority_0);
                slot_1 = hit_field(priority_1);
                if (normal_take != 2'd0) slot_2 = hit_field(normal_0);
            end
            2'd1: begin
                slot_0 = hit_field(priority_0);
                if (normal_take != 2'd0) slot_1 = hit_field(normal_0);
                if (normal_take == 2'd2) slot_2 = hit_field(normal_1);
            end
            default: begin
                if (normal_take != 2'd0) slot_0 = hit_field(normal_0);
                if (normal_take >= 2'd2) slot_1 = hit_field(normal_1);
                if (normal_take == 2'd3) slot_2 = hit_field(normal_2);
            end
        endcase
    end

    // status codes, oldest frame first, the link status taken at the due point
    reg [4:0] status_bits;
    reg [9:0] codes;
    integer   report;

    always @(*) begin
        for (report = 0; report < 5; report = report + 1) begin
            if (!status_bits[report])
                codes[9 - 2 * report -: 2] = 2'd3;
            else if (priority_flags[report])
                codes[9 - 2 * report -: 2] = 2'd2;
            else if (normal_flags[report])
                codes[9 - 2 * report -: 2] = 2'd1;
            else
                codes[9 - 2 * report -: 2] = 2'd0;
        end
    end

    // two-cycle composition: body, then check
    reg        body_valid;
    reg [93:0] body;
    reg [15:0] body_superframe;

    wire [1:0] check;

    neighbor_check body_check (
        .superframe (body_superframe),
        .message    (body),
        .check      (check)
    );

    always @(posedge clock) begin
        if (queue_clear) begin
            due_pending <= 1'b0;
            body_valid  <= 1'b0;
            advance     <= 1'b0;
        end else begin
            if (compose_due) begin
                due_pending    <= 1'b1;
                due_superframe <= due_now;
            end else if (compose) begin
                due_pending <= 1'b0;
            end

            advance    <= compose;
            body_valid <= compose;
            if (compose) begin
                body            <= {codes, slot_0, slot_1, slot_2};
                body_superframe <= due_superframe;
                next_superframe <= due_superframe[5:0] + 6'd1;
                sent_priority   <= priority_count;
                taken_normal    <= normal_take;
            end
        end

        // first superframe after the count is taken up
        if (load_now)
            next_superframe <= load_superframe[5:0] - {4'd0, compose_lag} + {5'd0, load_ahead};
    end

    // =========================================================================
    // Halo release point
    // =========================================================================

    // Slot s of received superframe q reaches the map store in core cycle
    // 20 q + RELEASE_CYCLES + ceil((PIN_OFFSET - core_phase) / 2) + s, which
    // is RELEASE_AFTER cycles after the due point of superframe q. The slot
    // count is set at every due point and runs on between them. It and the
    // number describe the cycle before the one they are read in, and the
    // record register adds one more cycle.
    localparam integer RELEASE_AFTER = RELEASE_CYCLES - EDGE_INPUT_LATENCY + 4;
    localparam integer RELEASE_BACK  = (RELEASE_AFTER + 19) / 20;
    localparam integer RELEASE_START = 20 * RELEASE_BACK - RELEASE_AFTER;
    localparam [4:0]   START_SLOT    = RELEASE_START[4:0];
    localparam [1:0]   BACK_NUMBER   = RELEASE_BACK[1:0];

    always @(posedge clock) begin
        if (queue_clear) begin
            release_valid <= 1'b0;
        end else if (compose_due) begin
            release_valid  <= 1'b1;
            release_slot   <= START_SLOT;
            release_number <= due_now[1:0] - BACK_NUMBER;
        end else if (release_slot == 5'd19) begin
            release_slot   <= 5'd0;
            release_number <= release_number + 2'd1;
        end else begin
            release_slot <= release_slot + 5'd1;
        end
    end

    initial release_valid = 1'b0;

    always @(posedge clock) begin
        if (body_valid) begin
            superframe_data   <= {body[93:84], check, body[83:0]};
            superframe_number <= body_superframe[3:0];
            superframe_toggle <= !superframe_toggle;
        end
    end

    initial superframe_toggle = 1'b0;

    // Status table. The five frames of a superframe are looked up and cleared
    // at its due point, which comes after the last of their records.
    integer   index;

    reg         status_write;
    reg  [15:0] status_take;
    wire [15:0] clear_mask = ({11'd0, 5'b11111} << first_status)
                           | ({11'd0, 5'b11111} >> (5'd16 - {1'b0, first_status}));

    wire        superframe_ending = frame_ending && frame_index == 3'd4;
    wire [3:0]  due_following     = due_now[3:0] + {3'd0, superframe_ending};

    always @(posedge clock) begin
        first_status <= {due_following[1:0], 2'b00} + due_following - 4'd12 - send_window[3:0];
        status_write <= status_valid && status_ok;
        status_take  <= 16'd1 << status_index;
        if (queue_clear) begin
            status_good <= 16'd0;
            status_bits <= 5'd0;
        end else begin
            if (compose_due) begin
                for (index = 0; index < 5; index = index + 1)
                    status_bits[index] <= status_good[first_status + index[3:0]];
            end
            status_good <= (status_good & ~(compose_due ? clear_mask : 16'd0))
                         | (status_write ? status_take : 16'd0);
        end
    end

    // =========================================================================
    // Counters
    // =========================================================================

    // counted when a discarded hit leaves its queue, kept through resets
    initial begin
        normal_discards   = 16'd0;
        priority_discards = 16'd0;
    end

    always @(posedge clock) begin
        if (counter_clear) begin
            normal_discards   <= 16'd0;
            priority_discards <= 16'd0;
        end else begin
            normal_discards   <= normal_discards + {11'd0, normal_dropped}
                               + {15'd0, normal_overflow};
            priority_discards <= priority_discards + {11'd0, priority_dropped}
                               + {15'd0, priority_overflow};
        end
    end

endmodule

`default_nettype wire
