// ============================================================================
// engine.v
// Seed queue, cluster sums, mean time and flags
// ============================================================================

`default_nettype none

module engine #(
    // The datapath does not depend on the group, which only names the unit.
    /* verilator lint_off UNUSEDPARAM */
    parameter GROUP      = 0,
    /* verilator lint_on UNUSEDPARAM */
    parameter RECIP_FILE = "rtl/engine/recip_table.hex"
) (
    input  wire          clock,
    input  wire          reset,

    input  wire          config_update,
    input  wire [12:0]   cfg_pattern_threshold,
    input  wire [8:0]    cfg_late_threshold,
    input  wire [135:0]  cfg_energy_cut,
    input  wire [31:0]   cfg_narrow_count,
    input  wire [55:0]   cfg_narrow_fraction,

    input  wire [1:0]    seed_valid,
    // Only the low three frame bits are queued
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [121:0]  seed_descriptor,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [23:0]   capture_frame,
    input  wire [1:0]    capture_band,

    output wire          window_request,
    output wire [24:0]   window_seed,
    // Present bits are not used: a present hit always has a nonzero energy
    // and an empty entry is all zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [295:0]  window_slots,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg           cluster_valid,
    output reg  [84:0]   cluster,
    output reg           drop_valid,
    output reg  [23:0]   drop_frame
);

    // Cycles from the start of a seed to its cluster_valid, which the
    // cluster queue is built with
    /* verilator lint_off UNUSEDPARAM */
    localparam ENGINE_LATENCY = 14;
    /* verilator lint_on UNUSEDPARAM */

    // Queue entry fields, bits 39:0 of the seed descriptor
    localparam ENTRY     = 40;
    localparam ROWS      = 0;
    localparam RAW_TIME  = 8;
    localparam TOUCH     = 14;
    localparam SET       = 26;
    localparam POSITION  = 29;
    localparam FRAME_LOW = 37;

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    reg [12:0]  pattern_threshold_meta, pattern_threshold;
    reg [8:0]   late_threshold_meta, late_threshold;
    reg [135:0] energy_cut_meta, energy_cut;
    reg [31:0]  narrow_count_meta, narrow_count;
    reg [55:0]  narrow_fraction_meta, narrow_fraction;

    always @(posedge clock) begin
        if (config_update) begin
            pattern_threshold_meta <= cfg_pattern_threshold;
            pattern_threshold      <= (pattern_threshold_meta == 13'd0) ? 13'd1 : pattern_threshold_meta;
            late_threshold_meta    <= cfg_late_threshold;
            late_threshold         <= late_threshold_meta;
            energy_cut_meta        <= cfg_energy_cut;
            energy_cut             <= energy_cut_meta;
            narrow_count_meta      <= cfg_narrow_count;
            narrow_count           <= narrow_count_meta;
            narrow_fraction_meta   <= cfg_narrow_fraction;
            narrow_fraction        <= narrow_fraction_meta;
        end
    end

    // ------------------------------------------------------------------------
    // Seed queues
    // ------------------------------------------------------------------------

    // One queue per port, each written at most once per cycle. Entries of a
    // queue are in capture order, so the seeds of the frame at its deadline
    // form a prefix, which ends at the write pointer after the frame's last
    // band and leaves in one step.

    // The queues run on their own copy of the capture count. A jump in the
    // capture count is a new frame count (flush or reset): the queues finish
    // that cycle on the old count and are emptied in the next, because what
    // they hold belongs to no frame that will be sent. The compare takes 22
    // bits, which stay exact across the frame wrap at 15 x 2^20.
    wire [25:0] capture_count = {capture_frame, capture_band};
    wire [25:0] count_next    = capture_count + 1'b1;
    reg  [25:0] count;
    wire        jumping = capture_count[21:0] != count[21:0];
    reg         capture_jump;

    always @(posedge clock) begin
        count        <= count_next;
        capture_jump <= jumping;
    end

    // Every queued seed carries a tag, its place in queue order modulo 16,
    // given on arrival: the two seeds of one band are ordered by position.
    // The next seed to start is the queue head whose tag is the next tag, so
    // the start decision needs no compare of frames and positions. Modulo 16
    // is enough, because the seeds between the next one and the other head
    // are all in one queue, which holds at most 15.
    wire       arrive_0 = seed_valid[0] && !capture_jump;
    wire       arrive_1 = seed_valid[1] && !capture_jump;
    wire       swapped  = seed_descriptor[61 + POSITION +: 8] < seed_descriptor[POSITION +: 8];
    reg  [3:0] write_tag;
    reg  [3:0] next_tag;
    wire [7:0] arrival_tag = {arrive_1 && swapped ? write_tag + 4'd1 : write_tag,
                              arrive_0 && !swapped ? write_tag + 4'd1 : write_tag};

    // Each queue keeps its head entry's frame bits and tag in registers. The
    // next head is read ahead from two copies of the head RAM, at the entry
    // after the head and at the entry after the expiring frame.
    reg  [ENTRY-1:0] queue_ram_0 [0:15];
    reg  [ENTRY-1:0] queue_ram_1 [0:15];
    reg  [6:0]       step_ram_0  [0:15];
    reg  [6:0]       step_ram_1  [0:15];
    reg  [6:0]       skip_ram_0  [0:15];
    reg  [6:0]       skip_ram_1  [0:15];

    wire [2*ENTRY-1:0] entry;
    wire [13:0]        arrival;
    reg  [7:0]         write_pointer;
    reg  [7:0]         read_pointer;
    reg  [7:0]         frame_end;
    reg  [13:0]        head;
    reg  [1:0]         ready;
    wire [13:0]        head_next;
    wire [1:0]         ready_next;
    wire [7:0]         expired;
    wire [1:0]         jump_kept;
    wire [1:0]         jump_taken;
    wire [1:0]         take;

    genvar b, j;

    generate
        for (b = 0; b < 2; b = b + 1) begin : port
            wire [ENTRY-1:0] descriptor = seed_descriptor[61*b +: ENTRY];

            wire [3:0]  write_at = write_pointer[4*b +: 4];
            wire [3:0]  read_at  = read_pointer[4*b +: 4];
            wire [3:0]  end_at   = frame_end[4*b +: 4];
            wire [6:0]  incoming = {descriptor[FRAME_LOW +: 3], arrival_tag[4*(1-b) +: 4]};

            assign entry[ENTRY*b +: ENTRY] = descriptor;
            assign arrival[7*b +: 7]       = incoming;

            wire       write      = seed_valid[b] && !capture_jump;

            // Seeds of the expiring frame left at the deadline, counted one
            // cycle ahead, in the last band of the next frame. They are the
            // entries from the read pointer up to frame_end, the write
            // pointer after the expiring frame's last band. A queue holds at
            // most four seeds of a frame and the read pointer runs at most
            // five entries past frame_end, so bit 3 of the distance tells
            // the two apart. No seed of the expiring frame arrives in the
            // cycle before its deadline, so only a start changes the count.
            wire [3:0] step_at       = read_at + 4'd1;
            wire [3:0] distance_all  = end_at - read_at;
            wire [3:0] distance_less = end_at - step_at;
            wire [3:0] upcoming_all  = distance_all[3] ? 4'd0 : distance_all;
            wire [3:0] upcoming_less = distance_less[3] ? 4'd0 : distance_less;
            wire [3:0] upcoming      = take[b] ? upcoming_less : upcoming_all;
            reg  [3:0] expiring;
            reg        clear_frame;
            reg  [3:0] skip_at;

            // A jump cycle can set up a deadline for the frame two before the
            // new count. As the queue empties in the next cycle, that only
            // rewrites the frame of drops still being reported, which happens
            // in bands 0 to 2 of the old count. There the frame in question
            // is the one two before the old count (expiring, band 0), the one
            // before (from skip_at or the read pointer to frame_end), the old
            // frame (from frame_end or the read pointer to the write pointer)
            // or none. Both outcomes of the start decision are registered and
            // chosen in the next cycle, which keeps the decision out of it.
            wire [1:0] jump_frame  = capture_frame[1:0] - 2'd1 - count[3:2];
            wire [3:0] older_left  = end_at - skip_at;
            wire [3:0] newest_left = write_at - (distance_all[3] ? read_at : end_at);
            wire       band_zero   = count[1:0] == 2'd0;
            wire       band_early  = count[1:0] == 2'd1 || count[1:0] == 2'd2;
            assign jump_kept[b]  = band_zero ? (jump_frame == 2'd2 && expiring != 4'd0)
                                             || (jump_frame == 2'd3 && older_left != 4'd0)
                                 : band_early && ((jump_frame == 2'd3 && upcoming_all != 4'd0)
                                             || (jump_frame == 2'd0 && newest_left != 4'd0));
            assign jump_taken[b] = band_zero ? (jump_frame == 2'd2 && expiring[3:1] != 3'd0)
                                             || (jump_frame == 2'd3 && older_left != 4'd0
                                                 && !(expiring == 4'd0 && older_left == 4'd1))
                                 : band_early && ((jump_frame == 2'd3 && upcoming_less != 4'd0)
                                             || (jump_frame == 2'd0 && newest_left != 4'd0
                                                 && !(upcoming_all == 4'd0 && newest_left == 4'd1)));

            // At a deadline every seed of the expiring frame leaves the queue,
            // started or dropped; the one started now is the head. Like the
            // count, clear_frame is set up in the cycle before.
            assign expired[4*b +: 4] = clear_frame ? expiring : 4'd0;

            // The entry after the expiring frame, set up in the cycle before
            // the deadline, which is never a deadline itself
            wire [3:0] skip_moved = distance_less[3] ? step_at : end_at;
            wire [3:0] skip_held  = distance_all[3] ? read_at : end_at;
            wire [6:0] step_head = (b == 0) ? step_ram_0[step_at] : step_ram_1[step_at];
            wire [6:0] skip_head = (b == 0) ? skip_ram_0[skip_at] : skip_ram_1[skip_at];
            wire [3:0] write_next = write_at + {3'd0, write};

            // Both outcomes of the start decision are prepared, so that the
            // decision only drives the last multiplexer
            wire [6:0] skipped     = skip_at == write_at ? incoming : skip_head;
            wire [6:0] stepped     = step_at == write_at ? incoming : step_head;
            wire [6:0] moved       = clear_frame ? skipped : stepped;
            wire [6:0] held        = clear_frame ? skipped : ready[b] ? head[7*b +: 7] : incoming;
            wire [3:0] read_moved  = clear_frame ? skip_at : step_at;
            wire [3:0] read_held   = clear_frame ? skip_at : read_at;
            wire       ready_moved = write_next != read_moved;
            wire       ready_held  = write_next != read_held;

            assign head_next[7*b +: 7] = take[b] ? moved : held;
            assign ready_next[b]       = take[b] ? ready_moved : ready_held;

            always @(posedge clock) begin
                head[7*b +: 7] <= head_next[7*b +: 7];
                if (reset || capture_jump) begin
                    write_pointer[4*b +: 4] <= 4'd0;
                    read_pointer[4*b +: 4]  <= 4'd0;
                    frame_end[4*b +: 4]     <= 4'd0;
                    ready[b]                <= 1'b0;
                    expiring                <= 4'd0;
                    clear_frame             <= 1'b0;
                    skip_at                 <= 4'd0;
                end else begin
                    expiring                <= upcoming;
                    skip_at                 <= take[b] ? skip_moved : skip_held;
                    clear_frame             <= count_next[1:0] == 2'd0 && !jumping && upcoming != 4'd0;
                    write_pointer[4*b +: 4] <= write_next;
                    read_pointer[4*b +: 4]  <= take[b] ? read_moved : read_held;
                    ready[b]                <= ready_next[b];
                    if (count[1:0] == 2'd3) begin
                        frame_end[4*b +: 4] <= write_next;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clock) begin
        if (seed_valid[0]) begin
            queue_ram_0[write_pointer[3:0]] <= entry[0 +: ENTRY];
            step_ram_0[write_pointer[3:0]]  <= arrival[6:0];
            skip_ram_0[write_pointer[3:0]]  <= arrival[6:0];
        end
        if (seed_valid[1]) begin
            queue_ram_1[write_pointer[7:4]] <= entry[ENTRY +: ENTRY];
            step_ram_1[write_pointer[7:4]]  <= arrival[13:7];
            skip_ram_1[write_pointer[7:4]]  <= arrival[13:7];
        end
    end

    // The next seed is the head carrying the next tag. keep holds the
    // decision to its own few levels of logic ahead of its wide fan-out.
    (* keep *) wire tag_match  = head[3:0] == next_tag;
    (* keep *) wire first_next = ready[0] && (!ready[1] || tag_match);
    wire       pick_second = !first_next;
    wire       start       = (ready[0] || ready[1]) && !capture_jump;
    wire [3:0] leaving     = expired[3:0] + expired[7:4];

    assign take[0] = start && first_next;
    assign take[1] = start && !first_next;

    always @(posedge clock) begin
        if (reset || capture_jump) begin
            write_tag <= 4'd0;
            next_tag  <= 4'd0;
        end else begin
            write_tag <= write_tag + {3'd0, arrive_0} + {3'd0, arrive_1};
            next_tag  <= next_tag + (leaving != 4'd0 ? leaving : {3'd0, start});
        end
    end

    // ------------------------------------------------------------------------
    // Seed drops
    // ------------------------------------------------------------------------

    // At most four seeds of a frame drop at its deadline, because the four
    // cycles up to it start seeds of that frame alone, so each frame's drops
    // are reported one per cycle before the next deadline.
    // The oldest queued frame is the expiring one, so whenever it has seeds
    // left, exactly one of them starts in this cycle and the rest drop.
    reg  [3:0]  pending_drops;
    reg  [23:0] pending_frame;
    reg  [1:0]  jump_kept_1;
    reg  [1:0]  jump_taken_1;
    reg  [1:0]  take_1;
    wire [1:0]  jump_expired  = (take_1 & jump_taken_1) | (~take_1 & jump_kept_1);
    wire        jump_deadline = jump_expired != 2'b00;
    wire        emit_drop = pending_drops != 4'd0;
    wire [3:0]  new_drops = (leaving == 4'd0 || capture_jump) ? 4'd0 : leaving - 4'd1;

    always @(posedge clock) begin
        if (reset) begin
            pending_drops <= 4'd0;
            drop_valid    <= 1'b0;
        end else begin
            pending_drops <= pending_drops - {3'd0, emit_drop} + new_drops;
            drop_valid    <= emit_drop;
        end
        take_1 <= take;
        if (jumping && count_next[1:0] == 2'd0 && !reset && !capture_jump) begin
            jump_kept_1  <= jump_kept;
            jump_taken_1 <= jump_taken;
        end else begin
            jump_kept_1  <= 2'b00;
            jump_taken_1 <= 2'b00;
        end
        if (leaving != 4'd0 || jump_deadline) begin
            pending_frame <= count[25:2] - 24'd2;
        end
        drop_frame <= pending_frame;
    end

    // ------------------------------------------------------------------------
    // Window fetch
    // ------------------------------------------------------------------------

    // The request leaves the start cycle unregistered, which holds the
    // engine latency at 14. Both head entries are read at the read pointers,
    // so the start decision only drives the last multiplexer.
    wire [ENTRY-1:0] head_entry_0 = queue_ram_0[read_pointer[3:0]];
    wire [ENTRY-1:0] head_entry_1 = queue_ram_1[read_pointer[7:4]];
    wire [ENTRY-1:0] started      = pick_second ? head_entry_1 : head_entry_0;

    assign window_request = start && !reset;
    assign window_seed    = {started[FRAME_LOW +: 3], started[POSITION +: 8],
                             started[RAW_TIME +: 6], started[ROWS +: 8]};

    reg         go_valid;
    reg  [2:0]  go_low;
    reg  [23:0] go_capture;
    reg  [7:0]  go_position;
    reg  [2:0]  go_set;
    reg  [11:0] go_touch;

    always @(posedge clock) begin
        if (reset) begin
            go_valid <= 1'b0;
        end else begin
            go_valid <= start;
        end
        go_low      <= pick_second ? head[11 +: 3] : head[4 +: 3];
        go_capture  <= count[25:2];
        go_position <= started[POSITION +: 8];
        go_set      <= started[SET +: 3];
        go_touch    <= started[TOUCH +: 12];
    end

    // Full frame number: the newest frame at or before the capture frame
    // with these low bits
    wire [2:0]  go_age   = go_capture[2:0] - go_low;
    wire [23:0] go_frame = go_capture - {21'd0, go_age};

    // Seed fields wait for the window slots
    reg         await_valid,    answer_valid;
    reg  [23:0] await_frame,    answer_frame;
    reg  [7:0]  await_position, answer_position;
    reg  [2:0]  await_set,      answer_set;
    reg  [11:0] await_touch,    answer_touch;

    always @(posedge clock) begin
        await_valid     <= go_valid && !reset;
        await_frame     <= go_frame;
        await_position  <= go_position;
        await_set       <= go_set;
        await_touch     <= go_touch;
        answer_valid    <= await_valid && !reset;
        answer_frame    <= await_frame;
        answer_position <= await_position;
        answer_set      <= await_set;
        answer_touch    <= await_touch;
    end

    // ------------------------------------------------------------------------
    // Stage 1: window entries
    // ------------------------------------------------------------------------

    reg         valid_1;
    reg  [23:0] frame_1;
    reg  [7:0]  position_1;
    reg  [7:0]  set_1;
    reg  [11:0] touch_1;
    // The multiplier operands have their own registers, next to the
    // multipliers. The clock enable on the others keeps Yosys from merging
    // the two copies.
    reg  [12:0] energy_1 [0:11];
    reg  [9:0]  time_1   [0:11];
    reg  [12:0] energy_sum_1 [0:11];
    reg  [7:0]  row_map_1;

    integer s, slot_2, slot_3, slot_4;

    always @(posedge clock) begin
        valid_1    <= answer_valid && !reset;
        frame_1    <= answer_frame;
        position_1 <= answer_position;
        set_1      <= 8'd1 << answer_set;
        touch_1    <= answer_touch;
        for (s = 0; s < 12; s = s + 1) begin
            energy_1[s] <= window_slots[24*s + 10 +: 13];
            time_1[s]   <= window_slots[24*s +: 10];
            if (answer_valid) begin
                energy_sum_1[s] <= window_slots[24*s + 10 +: 13];
            end
        end
        if (answer_valid) begin
            row_map_1 <= window_slots[295:288];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: products, partial sums, pattern compares
    // ------------------------------------------------------------------------

    reg         valid_2;
    reg  [23:0] frame_2;
    reg  [7:0]  position_2;
    reg  [11:0] touch_2;
    reg  [22:0] product_2 [0:11];
    reg  [14:0] partial_2 [0:3];
    reg  [11:0] above_2;
    reg  [7:0]  row_map_2;
    reg  [12:0] seed_energy_2;
    reg  [16:0] cut_2;
    reg  [3:0]  narrow_count_2;
    reg  [6:0]  narrow_fraction_2;

    // Cut set choice, an AND-OR over the one-hot set, which maps to fewer
    // LUTs than an eight-way multiplexer
    reg  [16:0] cut_chosen;
    reg  [3:0]  narrow_count_chosen;
    reg  [6:0]  narrow_fraction_chosen;

    integer n, k;

    always @(*) begin
        cut_chosen             = 17'd0;
        narrow_count_chosen    = 4'd0;
        narrow_fraction_chosen = 7'd0;
        for (n = 0; n < 8; n = n + 1) begin
            cut_chosen             = cut_chosen | ({17{set_1[n]}} & energy_cut[17*n +: 17]);
            narrow_count_chosen    = narrow_count_chosen | ({4{set_1[n]}} & narrow_count[4*n +: 4]);
            narrow_fraction_chosen = narrow_fraction_chosen | ({7{set_1[n]}} & narrow_fraction[7*n +: 7]);
        end
    end

    // Entries are in bank order. Only the pattern and the seed energy need
    // the window row, which the row map gives for each bank row; the sums
    // take the entries in any order. The pattern bits are placed in stage 3,
    // because the threshold compare leaves no room for the map here.
    reg  [12:0] seed_energy_chosen;

    always @(*) begin
        seed_energy_chosen = 13'd0;
        for (k = 0; k < 4; k = k + 1) begin
            seed_energy_chosen = seed_energy_chosen | ({13{row_map_1[2*k +: 2] == 2'd1}} & energy_sum_1[3*k+1]);
        end
    end

    // A sum of three is two adders in series. Bit 0 of the first sum trades
    // places with bit 0 of the third operand, because Yosys otherwise merges
    // the two into a carry-save adder that takes two more LUTs per bit.
    wire [59:0] partial;

    generate
        for (j = 0; j < 4; j = j + 1) begin : energy_partial
            wire [13:0] pair  = {1'b0, energy_sum_1[3*j]} + {1'b0, energy_sum_1[3*j+1]};
            wire [12:0] third = energy_sum_1[3*j+2];
            assign partial[15*j +: 15] = {1'b0, pair[13:1], third[0]} + {2'b00, third[12:1], pair[0]};
        end
    endgenerate

    always @(posedge clock) begin
        valid_2    <= valid_1 && !reset;
        frame_2    <= frame_1;
        position_2 <= position_1;
        touch_2    <= touch_1;
        for (slot_2 = 0; slot_2 < 12; slot_2 = slot_2 + 1) begin
            product_2[slot_2] <= $signed({1'b0, energy_1[slot_2]}) * $signed(time_1[slot_2]);
            above_2[slot_2]   <= energy_sum_1[slot_2] >= pattern_threshold;
        end
        for (slot_2 = 0; slot_2 < 4; slot_2 = slot_2 + 1) begin
            partial_2[slot_2] <= partial[15*slot_2 +: 15];
        end
        row_map_2         <= row_map_1;
        seed_energy_2     <= seed_energy_chosen;
        cut_2             <= cut_chosen;
        narrow_count_2    <= narrow_count_chosen;
        narrow_fraction_2 <= narrow_fraction_chosen;
    end

    // ------------------------------------------------------------------------
    // Stage 3: sums, pattern and count
    // ------------------------------------------------------------------------

    // Bit count in plain logic, which maps to fewer LUTs than an adder tree
    function automatic [3:0] population;
        input [8:0] bits;
        reg   [2:0] ones, twos;
        reg   [3:0] pairs;
        integer i;
        begin
            for (i = 0; i < 3; i = i + 1) begin
                ones[i] = ^bits[3*i +: 3];
                twos[i] = (bits[3*i] & bits[3*i+1]) | (bits[3*i+2] & (bits[3*i] ^ bits[3*i+1]));
            end
            pairs = {twos, (ones[0] & ones[1]) | (ones[2] & (ones[0] ^ ones[1]))};
            population[0] = ^ones;
            population[1] = ^pairs;
            population[2] = ((pairs[0] & pairs[1]) | (pairs[0] & pairs[2]) | (pairs[0] & pairs[3])
                           | (pairs[1] & pairs[2]) | (pairs[1] & pairs[3]) | (pairs[2] & pairs[3]))
                          & !(&pairs);
            population[3] = &pairs;
        end
    endfunction

    reg         valid_3;
    reg  [23:0] frame_3;
    reg  [7:0]  position_3;
    reg  [11:0] touch_3;
    // The products are registered once more, so that the first register
    // sits next to its multiplier. The numerator has the cycles to spare
    // before the quotient multipliers.
    reg  [22:0] product_3 [0:11];
    reg  [16:0] sum_3;
    reg  [16:0] fraction_sum_3;
    reg  [8:0]  pattern_3;
    reg  [3:0]  count_3;
    reg  [12:0] seed_energy_3;
    reg  [16:0] cut_3;
    reg  [3:0]  narrow_count_3;
    reg  [6:0]  narrow_fraction_3;

    // Window rows of the bank rows
    reg  [8:0] pattern;
    integer    h, c;

    always @(*) begin
        pattern = 9'd0;
        for (h = 0; h < 4; h = h + 1) begin
            for (c = 0; c < 3; c = c + 1) begin
                pattern[c]     = pattern[c]     | (above_2[3*h+c] && row_map_2[2*h +: 2] == 2'd0);
                pattern[3 + c] = pattern[3 + c] | (above_2[3*h+c] && row_map_2[2*h +: 2] == 2'd1);
                pattern[6 + c] = pattern[6 + c] | (above_2[3*h+c] && row_map_2[2*h +: 2] == 2'd2);
            end
        end
    end

    // Two pairs, then their total with bit 0 swapped as in stage 2
    wire [15:0] sum_low  = {1'b0, partial_2[0]} + {1'b0, partial_2[1]};
    wire [15:0] sum_high = {1'b0, partial_2[2]} + {1'b0, partial_2[3]};
    wire [16:0] sum      = {1'b0, sum_low[15:1], sum_high[0]} + {1'b0, sum_high[15:1], sum_low[0]};

    always @(posedge clock) begin
        valid_3    <= valid_2 && !reset;
        frame_3    <= frame_2;
        position_3 <= position_2;
        touch_3    <= touch_2;
        for (slot_3 = 0; slot_3 < 12; slot_3 = slot_3 + 1) begin
            product_3[slot_3] <= product_2[slot_3];
        end
        sum_3             <= sum;
        if (valid_2) begin
            fraction_sum_3 <= sum;
        end
        pattern_3         <= pattern;
        count_3           <= population(pattern);
        seed_energy_3     <= seed_energy_2;
        cut_3             <= cut_2;
        narrow_count_3    <= narrow_count_2;
        narrow_fraction_3 <= narrow_fraction_2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: numerator partials, leading one, cuts
    // ------------------------------------------------------------------------

    // Leading zeros of the 17-bit sum, which is 16 - floor(log2 S)
    function automatic [4:0] leading_zeros;
        input [16:0] value;
        integer i;
        begin
            leading_zeros = 5'd16;
            for (i = 0; i < 17; i = i + 1) begin
                if (value[i]) leading_zeros = 5'd16 - i[4:0];
            end
        end
    endfunction

    reg         valid_4;
    reg  [23:0] frame_4;
    reg  [7:0]  position_4;
    reg  [11:0] touch_4;
    reg  [24:0] moment_4 [0:3];
    reg  [16:0] sum_4;
    reg  [4:0]  scale_4;
    reg  [8:0]  pattern_4;
    reg  [3:0]  count_4;
    reg  [12:0] seed_energy_4;
    reg  [23:0] fraction_4;
    reg         energy_flag_4;
    reg         few_4;

    // Numerator sums in series, as in stage 2
    wire [99:0] moment;

    generate
        for (j = 0; j < 4; j = j + 1) begin : product_partial
            wire [23:0] pair  = {product_3[3*j][22], product_3[3*j]} + {product_3[3*j+1][22], product_3[3*j+1]};
            wire [22:0] third = product_3[3*j+2];
            assign moment[25*j +: 25] = {pair[23], pair[23:1], third[0]} + {{2{third[22]}}, third[22:1], pair[0]};
        end
    endgenerate

    always @(posedge clock) begin
        valid_4       <= valid_3 && !reset;
        frame_4       <= frame_3;
        position_4    <= position_3;
        touch_4       <= touch_3;
        for (slot_4 = 0; slot_4 < 4; slot_4 = slot_4 + 1) begin
            moment_4[slot_4] <= moment[25*slot_4 +: 25];
        end
        sum_4         <= sum_3;
        scale_4       <= leading_zeros(sum_3);
        pattern_4     <= pattern_3;
        count_4       <= count_3;
        seed_energy_4 <= seed_energy_3;
        fraction_4    <= narrow_fraction_3 * fraction_sum_3;
        energy_flag_4 <= sum_3 >= cut_3;
        few_4         <= count_3 <= narrow_count_3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: numerator, normalization
    // ------------------------------------------------------------------------

    // With k = floor(log2 S), both the table index and the numerator are
    // shifted left by 16 - k. The quotient then has a fixed scale:
    // (M RECIP + 2^(16+k)) >> (17+k) = (M 2^(16-k) RECIP + 2^32) >> 33.
    // Bit 16 of the normalized sum is always set and bits 6:0 are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] normal = sum_4 << scale_4;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         valid_5;
    reg  [23:0] frame_5;
    reg  [7:0]  position_5;
    reg  [11:0] touch_5;
    reg  [24:0] moment_5;
    reg  [4:0]  scale_5;
    reg  [16:0] sum_5;
    reg  [8:0]  pattern_5;
    reg  [3:0]  count_5;
    reg         energy_flag_5;
    reg         narrow_5;
    reg  [8:0]  recip_address;

    wire [24:0] moment_low  = moment_4[0] + moment_4[1];
    wire [24:0] moment_high = moment_4[2] + moment_4[3];
    wire [24:0] moment_all  = {moment_low[24:1], moment_high[0]} + {moment_high[24:1], moment_low[0]};

    // 64 E >= F, with F below 2^19, holds when E exceeds F[18:6], or equals
    // it and F[5:0] is zero
    wire fraction_high = fraction_4[23:19] != 5'd0;
    wire fraction_rest = fraction_4[5:0] != 6'd0;
    wire seed_narrow   = !fraction_high && {seed_energy_4, 1'b1} > {fraction_4[18:6], fraction_rest};

    always @(posedge clock) begin
        valid_5       <= valid_4 && !reset;
        frame_5       <= frame_4;
        position_5    <= position_4;
        touch_5       <= touch_4;
        moment_5      <= moment_all;
        scale_5       <= scale_4;
        sum_5         <= sum_4;
        pattern_5     <= pattern_4;
        count_5       <= count_4;
        energy_flag_5 <= energy_flag_4;
        narrow_5      <= few_4 && seed_narrow;
        recip_address <= normal[15:7];
    end

    // ------------------------------------------------------------------------
    // Stage 6: reciprocal table, numerator shift
    // ------------------------------------------------------------------------

    reg  [17:0] recip_table [0:511];
    reg  [17:0] recip_data;

    initial begin
        $readmemh(RECIP_FILE, recip_table);
    end

    always @(posedge clock) begin
        recip_data <= recip_table[recip_address];
    end

    reg         valid_6;
    reg  [23:0] frame_6;
    reg  [7:0]  position_6;
    reg  [11:0] touch_6;
    reg  [25:0] numerator_6;
    reg  [16:0] sum_6;
    reg  [8:0]  pattern_6;
    reg  [3:0]  count_6;
    reg         energy_flag_6;
    reg         narrow_6;

    always @(posedge clock) begin
        valid_6       <= valid_5 && !reset;
        frame_6       <= frame_5;
        position_6    <= position_5;
        touch_6       <= touch_5;
        numerator_6   <= $signed({moment_5[24], moment_5}) <<< scale_5;
        sum_6         <= sum_5;
        pattern_6     <= pattern_5;
        count_6       <= count_5;
        energy_flag_6 <= energy_flag_5;
        narrow_6      <= narrow_5;
    end

    // ------------------------------------------------------------------------
    // Stage 7: quotient products
    // ------------------------------------------------------------------------

    // RECIP[512] = 2^17 is the only entry with bit 17 set. Its product is the
    // numerator shifted by 17, so the multipliers take the low 17 bits and
    // that one case is patched after the sum.
    reg  [16:0] recip_low_7;
    reg         recip_power_7;
    reg  [25:0] numerator_7;
    reg  [10:0] shifted_7;
    reg         valid_7;
    reg  [23:0] frame_7;
    reg  [7:0]  position_7;
    reg  [11:0] touch_7;
    reg  [16:0] sum_7;
    reg  [8:0]  pattern_7;
    reg  [3:0]  count_7;
    reg         energy_flag_7;
    reg         narrow_7;

    always @(posedge clock) begin
        recip_low_7   <= recip_data[16:0];
        recip_power_7 <= recip_data[17];
        numerator_7   <= numerator_6;
        if (valid_6) begin
            shifted_7 <= numerator_6[25:15];
        end
        valid_7       <= valid_6 && !reset;
        frame_7       <= frame_6;
        position_7    <= position_6;
        touch_7       <= touch_6;
        sum_7         <= sum_6;
        pattern_7     <= pattern_6;
        count_7       <= count_6;
        energy_flag_7 <= energy_flag_6;
        narrow_7      <= narrow_6;
    end

    reg  [26:0] high_8;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [33:0] low_8;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         recip_power_8;
    reg  [10:0] shifted_8;
    reg         valid_8;
    reg  [23:0] frame_8;
    reg  [7:0]  position_8;
    reg  [11:0] touch_8;
    reg  [16:0] sum_8;
    reg  [8:0]  pattern_8;
    reg  [3:0]  count_8;
    reg         energy_flag_8;
    reg         narrow_8;

    always @(posedge clock) begin
        high_8        <= $signed(numerator_7[25:17]) * $signed({1'b0, recip_low_7});
        low_8         <= numerator_7[16:0] * recip_low_7;
        recip_power_8 <= recip_power_7;
        shifted_8     <= shifted_7;
        valid_8       <= valid_7 && !reset;
        frame_8       <= frame_7;
        position_8    <= position_7;
        touch_8       <= touch_7;
        sum_8         <= sum_7;
        pattern_8     <= pattern_7;
        count_8       <= count_7;
        energy_flag_8 <= energy_flag_7;
        narrow_8      <= narrow_7;
    end

    // ------------------------------------------------------------------------
    // Stage 9: product bits 42:32
    // ------------------------------------------------------------------------

    // Bits 16:0 of the full product come from the low product alone, so the
    // upper part is the high product plus the low product's bits 33:17.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [26:0] upper = high_8 + {10'd0, low_8[33:17]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [10:0] quotient_9;
    reg         valid_9;
    reg  [23:0] frame_9;
    reg  [7:0]  position_9;
    reg  [11:0] touch_9;
    reg  [16:0] sum_9;
    reg  [8:0]  pattern_9;
    reg  [3:0]  count_9;
    reg         energy_flag_9;
    reg         narrow_9;

    always @(posedge clock) begin
        quotient_9    <= recip_power_8 ? shifted_8 : upper[25:15];
        valid_9       <= valid_8 && !reset;
        frame_9       <= frame_8;
        position_9    <= position_8;
        touch_9       <= touch_8;
        sum_9         <= sum_8;
        pattern_9     <= pattern_8;
        count_9       <= count_8;
        energy_flag_9 <= energy_flag_8;
        narrow_9      <= narrow_8;
    end

    // ------------------------------------------------------------------------
    // Stage 10: rounding and clamp
    // ------------------------------------------------------------------------

    // Bit 32 is the rounding bit, so (P + 2^32) >> 33 = (P[42:32] + 1) >> 1.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] rounded = {quotient_9[10], quotient_9} + 12'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] mean_wide = rounded[11:1];
    wire [7:0]  mean_clamped = ($signed(mean_wide) > 11'sd127)  ? 8'h7F
                             : ($signed(mean_wide) < -11'sd128) ? 8'h80
                             :                                    mean_wide[7:0];

    reg  [7:0]  mean_10;
    reg         valid_10;
    reg  [23:0] frame_10;
    reg  [7:0]  position_10;
    reg  [11:0] touch_10;
    reg  [16:0] sum_10;
    reg  [8:0]  pattern_10;
    reg  [3:0]  count_10;
    reg         energy_flag_10;
    reg         narrow_10;

    always @(posedge clock) begin
        mean_10        <= mean_clamped;
        valid_10       <= valid_9 && !reset;
        frame_10       <= frame_9;
        position_10    <= position_9;
        touch_10       <= touch_9;
        sum_10         <= sum_9;
        pattern_10     <= pattern_9;
        count_10       <= count_9;
        energy_flag_10 <= energy_flag_9;
        narrow_10      <= narrow_9;
    end

    // ------------------------------------------------------------------------
    // Stage 11: late flag and record
    // ------------------------------------------------------------------------

    wire late = $signed({mean_10[7], mean_10}) >= $signed(late_threshold);

    always @(posedge clock) begin
        if (reset) begin
            cluster_valid <= 1'b0;
        end else begin
            cluster_valid <= valid_10;
        end
        cluster <= {frame_10, position_10, sum_10, pattern_10, count_10, mean_10,
                    late, narrow_10, energy_flag_10, touch_10};
    end

endmodule

`default_nettype wire
