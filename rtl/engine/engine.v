// ============================================================================
// engine.v
// Seed queue, cluster sums, mean time and flags
// ============================================================================

`default_nettype none

module engine #(
    // The datapath does not depend on the group, which only names the unit.
    /* verilator lint_off UNUSEDPARAM */
    parameter GROUP          = 0,
    /* verilator lint_on UNUSEDPARAM */
    parameter WINDOW_LATENCY = 3,
    parameter RECIP_FILE     = "rtl/engine/recip_table.hex"
) (
    input  wire          clock,
    input  wire          reset,

    input  wire [8:0]    cfg_late_threshold,
    input  wire [135:0]  cfg_energy_cut,
    input  wire [31:0]   cfg_narrow_count,
    input  wire [55:0]   cfg_narrow_fraction,

    input  wire [1:0]    seed_valid,
    // The queue takes bits 39:0 of each descriptor
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [121:0]  seed_descriptor,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [23:0]   capture_frame,
    input  wire [1:0]    capture_band,

    output wire          window_request,
    output wire [24:0]   window_seed,
    // Present bits are not read, because an empty entry is all zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [307:0]  window_slots,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg           cluster_valid,
    output reg  [84:0]   cluster,
    output reg           drop_valid,
    output reg  [23:0]   drop_frame
);

    // Cycles from a start to its cluster_valid. The datapath takes eleven
    // cycles after the answer.
    localparam ENGINE_LATENCY = WINDOW_LATENCY + 11;

    // Cycles from a start to the registering of its record
    localparam [3:0] SEED_LAG = ENGINE_LATENCY - 1;
    localparam [4:0] LEAD     = ENGINE_LATENCY - 1;

    // Queue entry fields
    localparam ENTRY     = 40;
    localparam FRAME_LOW = 22;
    localparam POSITION  = 14;
    localparam TOUCH     = 25;
    localparam SET       = 37;

    // ------------------------------------------------------------------------
    // Capture count
    // ------------------------------------------------------------------------

    // A jump in the capture count is a new frame count. The queue is emptied
    // in the next cycle, because what it holds belongs to no frame that will
    // be sent. The compare takes the count modulo 256, which stays exact
    // across the frame wrap. A jump by a multiple of 256 is not seen. The
    // queue then drains by the deadline rule within nine cycles, well inside
    // the flush that every jump starts, during which no seed arrives.
    wire [7:0]  capture_count = {capture_frame[5:0], capture_band};
    reg  [7:0]  expected_count;
    reg         jumped;

    always @(posedge clock) begin
        expected_count <= capture_count + 8'd1;
        jumped         <= capture_count != expected_count;
    end

    wire queue_clear = reset || jumped;

    // ------------------------------------------------------------------------
    // Seed queue
    // ------------------------------------------------------------------------

    // One row per capture cycle that brings a seed, port 0 in bank 0 and
    // port 1 in bank 1, with the valid bits of both ports. Port 0 goes first,
    // since it carries the lower position. The pointers below count seeds,
    // and the row pointers follow them.
    reg  [ENTRY-1:0] bank_0    [0:15];
    reg  [ENTRY-1:0] bank_1    [0:15];
    reg  [1:0]       row_valid [0:15];

    wire [ENTRY-1:0] seed_0 = {seed_descriptor[28:14], seed_descriptor[39:29], seed_descriptor[13:0]};
    wire [ENTRY-1:0] seed_1 = {seed_descriptor[89:75], seed_descriptor[100:90], seed_descriptor[74:61]};

    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [3:0] end_newer;
    reg  [3:0] end_older;
    reg  [3:0] write_row;
    reg  [3:0] read_row;
    reg  [3:0] end_newer_row;
    reg  [3:0] end_older_row;
    reg        head_second;

    wire       any_seed   = seed_valid[0] || seed_valid[1];
    wire [3:0] write_next = write_pointer + {2'd0, seed_valid[0] && seed_valid[1], seed_valid[0] ^ seed_valid[1]};
    wire [3:0] row_next   = write_row + {3'd0, any_seed};

    always @(posedge clock) begin
        if (any_seed) begin
            bank_0[write_row]    <= seed_0;
            bank_1[write_row]    <= seed_1;
            row_valid[write_row] <= seed_valid;
        end
    end

    // The head is the second seed of its row once the first has started, or
    // when port 0 brought none.
    wire [1:0] head_valid = row_valid[read_row];
    wire       head_half  = head_second || !head_valid[0];
    wire       row_done   = head_half || !head_valid[1];

    // Every queued seed arrived in an earlier cycle, and the read pointer
    // never rests on an expired one, so the start needs no frame compare.
    wire start = read_pointer != write_pointer && !queue_clear;

    // Band 0 of frame M is the last cycle of the seeds of frame M - 2, which
    // end at end_older. What is left of them after it is dropped. A frame
    // leaves at most five seeds for its last cycle and the read pointer runs
    // at most five entries past its end, so bit 3 of the distance tells the
    // two apart. A start in that cycle takes one of them, which the drop
    // count takes back below.
    wire       deadline     = capture_band == 2'd0;
    wire [3:0] step         = read_pointer + 4'd1;
    wire [3:0] left         = end_older - read_pointer;
    wire       expire_held  = deadline && left != 4'd0 && !left[3];
    wire       expire_moved = deadline && left[2:1] != 2'd0 && !left[3];
    wire       expire       = start ? expire_moved : expire_held;
    wire [2:0] expiring     = expire ? left[2:0] : 3'd0;

    always @(posedge clock) begin
        if (queue_clear) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            end_newer     <= 4'd0;
            end_older     <= 4'd0;
            write_row     <= 4'd0;
            read_row      <= 4'd0;
            end_newer_row <= 4'd0;
            end_older_row <= 4'd0;
            head_second   <= 1'b0;
        end else begin
            write_pointer <= write_next;
            write_row     <= row_next;
            if (expire) begin
                read_pointer <= end_older;
                read_row     <= end_older_row;
                head_second  <= 1'b0;
            end else if (start) begin
                read_pointer <= step;
                read_row     <= read_row + {3'd0, row_done};
                head_second  <= !row_done;
            end
            if (capture_band == 2'd3) begin
                end_newer     <= write_next;
                end_older     <= end_newer;
                end_newer_row <= row_next;
                end_older_row <= end_newer_row;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Seed drops
    // ------------------------------------------------------------------------

    // The drops of frame M - 2 are reported one per cycle from band 2 of
    // frame M, at most four, before the next frame's.
    reg  [2:0]  owed;
    reg  [23:0] previous_frame;
    reg  [23:0] older_frame;
    wire        owing = owed != 3'd0;

    always @(posedge clock) begin
        if (queue_clear) begin
            owed       <= 3'd0;
            drop_valid <= 1'b0;
        end else begin
            owed       <= owed - {2'd0, owing} - {2'd0, expire && start} + expiring;
            drop_valid <= owing;
        end
        if (capture_band == 2'd1) begin
            previous_frame <= capture_frame;
            older_frame    <= previous_frame;
            drop_frame     <= older_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Window request
    // ------------------------------------------------------------------------

    wire [ENTRY-1:0] head = head_half ? bank_1[read_row] : bank_0[read_row];

    assign window_request = start;
    assign window_seed    = head[24:0];

    // Frames from the seed's own to the capture frame of the cycle in which
    // its cluster is registered. A queued seed is at most two frames old.
    wire [1:0] age    = capture_frame[1:0] - head[FRAME_LOW +: 2];
    wire       carry  = {1'b0, LEAD[1:0]} + {1'b0, capture_band} > 3'd3;
    wire [2:0] behind = LEAD[4:2] + {2'd0, carry} + {1'b0, age};

    // Seed fields that only the record needs wait in distributed RAM,
    // written every cycle and read ENGINE_LATENCY - 1 cycles later.
    reg  [3:0]  slot;
    reg  [3:0]  seed_slot;
    reg  [22:0] seed_store [0:15];

    always @(posedge clock) begin
        if (reset) begin
            slot      <= 4'd0;
            seed_slot <= 4'd0 - SEED_LAG;
        end else begin
            slot      <= slot + 4'd1;
            seed_slot <= seed_slot + 4'd1;
        end
        seed_store[slot] <= {head[TOUCH +: 12], head[POSITION +: 8], behind};
    end

    // Valid and cut set wait for the answer
    reg       asked_valid [1:WINDOW_LATENCY];
    reg [2:0] asked_set   [1:WINDOW_LATENCY];
    integer   wait_stage;

    always @(posedge clock) begin
        asked_valid[1] <= start;
        asked_set[1]   <= head[SET +: 3];
        for (wait_stage = 2; wait_stage <= WINDOW_LATENCY; wait_stage = wait_stage + 1) begin
            asked_valid[wait_stage] <= asked_valid[wait_stage - 1] && !reset;
            asked_set[wait_stage]   <= asked_set[wait_stage - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: bank rows to multipliers
    // ------------------------------------------------------------------------

    // One bank row is in no window row and holds zeros. The other three, in
    // bank order, go to the multipliers of rank 0, 1 and 2 of each column,
    // rank n taking bank row n or n + 1. Window row w is then rank
    // (w + rotation) mod 3, rotation being 1 when bank row 1 is the unused
    // one, 2 when bank row 2 is, and 0 otherwise.
    wire [5:0] row_map  = window_slots[305:300];
    wire       unused_0 = row_map[1:0] == 2'd3;
    wire       unused_1 = row_map[3:2] == 2'd3;
    wire       unused_2 = row_map[5:4] == 2'd3;
    wire [2:0] moved    = {unused_0 || unused_1 || unused_2, unused_0 || unused_1, unused_0};
    wire [1:0] rotation = unused_1 ? 2'd1 : unused_2 ? 2'd2 : 2'd0;

    // Window row w is bank row (unused + 1 + w) mod 4, which gives the
    // pattern its window order directly
    wire [1:0] unused   = {!unused_0 && !unused_1, !unused_0 && !unused_2};

    wire [206:0] ranked;
    wire [8:0]   pattern_entry;

    genvar rank, column, bank, j;

    generate
        for (j = 0; j < 9; j = j + 1) begin : pattern_choice
            // Pattern bits of column j mod 3, indexed by the unused bank row
            wire [3:0] by_unused;
            for (bank = 0; bank < 4; bank = bank + 1) begin : bank_pick
                assign by_unused[bank] = window_slots[25 * (3 * ((bank + j / 3 + 1) % 4) + j % 3) + 23];
            end
            assign pattern_entry[j] = by_unused[unused];
        end
    endgenerate

    generate
        for (rank = 0; rank < 3; rank = rank + 1) begin : rank_choice
            for (column = 0; column < 3; column = column + 1) begin : column_choice
                wire [22:0] lower = window_slots[25 * (3 * rank + column) +: 23];
                wire [22:0] upper = window_slots[25 * (3 * rank + 3 + column) +: 23];
                assign ranked[23 * (3 * rank + column) +: 23] = moved[rank] ? upper : lower;
            end
        end
    endgenerate

    reg          valid_1;
    reg  [2:0]   set_1;
    reg  [116:0] energy_1;
    reg  [8:0]   pattern_1;
    reg  [1:0]   rotation_1;
    integer      s;

    always @(posedge clock) begin
        valid_1    <= asked_valid[WINDOW_LATENCY] && !reset;
        set_1      <= asked_set[WINDOW_LATENCY];
        rotation_1 <= rotation;
        for (s = 0; s < 9; s = s + 1) begin
            energy_1[13*s +: 13] <= ranked[23*s + 10 +: 13];
            pattern_1[s]         <= pattern_entry[s];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: products, energy partials, pattern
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

    // Rank of the seed row
    reg  [1:0] seed_rank;

    always @(*) begin
        case (rotation_1)
            2'd1:    seed_rank = 2'd2;
            2'd2:    seed_rank = 2'd0;
            default: seed_rank = 2'd1;
        endcase
    end

    wire [3:0] count_1 = population(pattern_1);

    // Pattern and count wait for the record in flip-flops
    reg  [12:0] pattern_wait [2:10];
    integer     pattern_stage;

    always @(posedge clock) begin
        pattern_wait[2] <= {pattern_1, count_1};
        for (pattern_stage = 3; pattern_stage <= 10; pattern_stage = pattern_stage + 1) begin
            pattern_wait[pattern_stage] <= pattern_wait[pattern_stage - 1];
        end
    end

    // A sum of three is two adders in series. Bit 0 of the first sum trades
    // places with bit 0 of the third operand, because Yosys otherwise merges
    // the two into a carry-save adder that takes two more LUTs per bit.
    wire [44:0] energy_partial;

    generate
        for (j = 0; j < 3; j = j + 1) begin : energy_sum
            wire [13:0] pair  = {1'b0, energy_1[39*j +: 13]} + {1'b0, energy_1[39*j + 13 +: 13]};
            wire [12:0] third = energy_1[39*j + 26 +: 13];
            assign energy_partial[15*j +: 15] = {1'b0, pair[13:1], third[0]} + {2'b00, third[12:1], pair[0]};
        end
    endgenerate

    reg          valid_2;
    reg  [2:0]   set_2;
    wire [206:0] product_2;
    reg  [44:0]  energy_2;
    reg  [12:0]  seed_energy_2;
    reg  [3:0]   count_2;

    always @(posedge clock) begin
        valid_2       <= valid_1 && !reset;
        set_2         <= set_1;
        energy_2      <= energy_partial;
        seed_energy_2 <= energy_1[13 * (3 * seed_rank + 1) +: 13];
        count_2       <= count_1;
    end

    // The products take their operands from the answer, because the
    // multipliers register both sides themselves.
    generate
        for (j = 0; j < 9; j = j + 1) begin : product
            // An energy of 13 bits times a time of 10 fits 23 bits
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] full;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [9:0]  time_ranked = ranked[23*j +: 10];

            engine_multiplier #(.A_SIGNED(0), .B_SIGNED(1)) multiplier (
                .clock   (clock),
                .a       ({5'd0, ranked[23*j + 10 +: 13]}),
                .b       ({{8{time_ranked[9]}}, time_ranked}),
                .product (full)
            );

            assign product_2[23*j +: 23] = full[22:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 3: numerator partials, sum, cut set
    // ------------------------------------------------------------------------

    wire [74:0] moment_partial;

    generate
        for (j = 0; j < 3; j = j + 1) begin : moment_sum
            wire [22:0] first  = product_2[69*j +: 23];
            wire [22:0] second = product_2[69*j + 23 +: 23];
            wire [22:0] third  = product_2[69*j + 46 +: 23];
            wire [23:0] pair   = {first[22], first} + {second[22], second};
            assign moment_partial[25*j +: 25] = {pair[23], pair[23:1], third[0]} + {{2{third[22]}}, third[22:1], pair[0]};
        end
    endgenerate

    wire [15:0] energy_pair  = {1'b0, energy_2[14:0]} + {1'b0, energy_2[29:15]};
    wire [14:0] energy_third = energy_2[44:30];
    wire [16:0] energy_total = {1'b0, energy_pair[15:1], energy_third[0]} + {2'b00, energy_third[14:1], energy_pair[0]};

    // Cut set of the seed, chosen from the static buses
    reg  [16:0] cut_chosen;
    reg  [3:0]  limit_chosen;
    reg  [6:0]  fraction_chosen;
    integer     n;

    always @(*) begin
        cut_chosen      = 17'd0;
        limit_chosen    = 4'd0;
        fraction_chosen = 7'd0;
        for (n = 0; n < 8; n = n + 1) begin
            if (set_2 == n[2:0]) begin
                cut_chosen      = cfg_energy_cut[17*n +: 17];
                limit_chosen    = cfg_narrow_count[4*n +: 4];
                fraction_chosen = cfg_narrow_fraction[7*n +: 7];
            end
        end
    end

    reg         valid_3;
    reg  [74:0] moment_3;
    reg  [16:0] sum_3;
    reg  [12:0] seed_energy_3;
    reg  [3:0]  count_3;
    reg  [16:0] cut_3;
    reg  [3:0]  limit_3;

    always @(posedge clock) begin
        valid_3       <= valid_2 && !reset;
        moment_3      <= moment_partial;
        sum_3         <= energy_total;
        seed_energy_3 <= seed_energy_2;
        count_3       <= count_2;
        cut_3         <= cut_chosen;
        limit_3       <= limit_chosen;
    end

    // ------------------------------------------------------------------------
    // Stage 4: numerator, exponent, energy and count cuts
    // ------------------------------------------------------------------------

    // k = floor(log2 S) of the 17-bit sum
    function automatic [4:0] exponent;
        input [16:0] value;
        integer i;
        begin
            exponent = 5'd0;
            for (i = 0; i < 17; i = i + 1) begin
                if (value[i]) exponent = i[4:0];
            end
        end
    endfunction

    wire [24:0] moment_pair  = moment_3[24:0] + moment_3[49:25];
    wire [24:0] moment_third = moment_3[74:50];
    wire [24:0] moment_total = {moment_pair[24:1], moment_third[0]} + {moment_third[24:1], moment_pair[0]};

    // Both operands are taken a cycle early
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] fraction_product;
    /* verilator lint_on UNUSEDSIGNAL */

    engine_multiplier #(.A_SIGNED(0), .B_SIGNED(0)) fraction_multiplier (
        .clock   (clock),
        .a       ({11'd0, fraction_chosen}),
        .b       ({1'b0, energy_total}),
        .product (fraction_product)
    );

    wire [23:0] fraction_4 = fraction_product[23:0];

    reg         valid_4;
    reg  [24:0] moment_4;
    reg  [4:0]  exponent_4;
    reg  [16:0] sum_4;
    reg  [12:0] seed_energy_4;
    reg         energy_flag_4;
    reg         few_4;

    always @(posedge clock) begin
        valid_4       <= valid_3 && !reset;
        moment_4      <= moment_total;
        exponent_4    <= exponent(sum_3);
        sum_4         <= sum_3;
        seed_energy_4 <= seed_energy_3;
        energy_flag_4 <= sum_3 >= cut_3;
        few_4         <= count_3 <= limit_3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: table address, narrow flag
    // ------------------------------------------------------------------------

    // The table index is the nine bits of S below its leading one, which
    // are bits k + 8 to k of {S, 9'd0}. The shifts take the largest step
    // first, so that each step keeps only the bits still needed.
    wire [15:0] index_8 = exponent_4[3] ? {sum_4[14:0], 1'b0} : {sum_4[6:0], 9'd0};
    wire [11:0] index_4 = exponent_4[2] ? index_8[15:4] : index_8[11:0];
    wire [9:0]  index_2 = exponent_4[1] ? index_4[11:2] : index_4[9:0];
    wire [8:0]  index_1 = exponent_4[0] ? index_2[9:1]  : index_2[8:0];
    wire [8:0]  index   = exponent_4[4] ? sum_4[15:7]   : index_1;

    // 64 E >= F, with F below 2^19, holds when E exceeds F[18:6], or equals
    // it and F[5:0] is zero
    wire fraction_high = fraction_4[23:19] != 5'd0;
    wire fraction_rest = fraction_4[5:0] != 6'd0;
    wire seed_narrow   = !fraction_high && {seed_energy_4, 1'b1} > {fraction_4[18:6], fraction_rest};

    reg         valid_5;
    reg  [8:0]  recip_address;
    reg  [24:0] moment_5;
    reg  [4:0]  exponent_5;
    reg  [16:0] sum_5;
    reg         energy_flag_5;
    reg         narrow_5;

    always @(posedge clock) begin
        valid_5       <= valid_4 && !reset;
        recip_address <= index;
        moment_5      <= moment_4;
        exponent_5    <= exponent_4;
        sum_5         <= sum_4;
        energy_flag_5 <= energy_flag_4;
        narrow_5      <= few_4 && seed_narrow;
    end

    // ------------------------------------------------------------------------
    // Stage 6: reciprocal table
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
    reg  [24:0] moment_6;
    reg  [4:0]  exponent_6;
    reg  [16:0] sum_6;
    reg         energy_flag_6;
    reg         narrow_6;

    always @(posedge clock) begin
        valid_6       <= valid_5 && !reset;
        moment_6      <= moment_5;
        exponent_6    <= exponent_5;
        sum_6         <= sum_5;
        energy_flag_6 <= energy_flag_5;
        narrow_6      <= narrow_5;
    end

    // ------------------------------------------------------------------------
    // Stages 7 and 8: quotient products
    // ------------------------------------------------------------------------

    // The table word is unsigned, RECIP[512] = 2^17 included. The numerator
    // is split into a signed high part of 8 bits and an unsigned low part of
    // 17. Both operands are registered in the fabric, because the block
    // RAM's clock-to-output left no time for routing to a multiplier's own
    // operand register, and nextpnr times a multiplier with one operand
    // register as if it had none.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] high_product;
    wire [35:0] low_product;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [17:0] recip_7;
    reg  [24:0] numerator_7;
    reg  [4:0]  exponent_7, exponent_8;

    always @(posedge clock) begin
        recip_7     <= recip_data;
        numerator_7 <= moment_6;
        exponent_7  <= exponent_6;
        exponent_8  <= exponent_7;
    end

    engine_multiplier #(.A_SIGNED(1), .B_SIGNED(0), .REGISTERS(1)) high_multiplier (
        .clock   (clock),
        .a       ({{10{numerator_7[24]}}, numerator_7[24:17]}),
        .b       (recip_7),
        .product (high_product)
    );

    engine_multiplier #(.A_SIGNED(0), .B_SIGNED(0), .REGISTERS(1)) low_multiplier (
        .clock   (clock),
        .a       ({1'b0, numerator_7[16:0]}),
        .b       (recip_7),
        .product (low_product)
    );

    reg         valid_7,       valid_8;
    reg  [16:0] sum_7,         sum_8;
    reg         energy_flag_7, energy_flag_8;
    reg         narrow_7,      narrow_8;

    always @(posedge clock) begin
        valid_7       <= valid_6 && !reset;
        sum_7         <= sum_6;
        energy_flag_7 <= energy_flag_6;
        narrow_7      <= narrow_6;
        valid_8       <= valid_7 && !reset;
        sum_8         <= sum_7;
        energy_flag_8 <= energy_flag_7;
        narrow_8      <= narrow_7;
    end

    // ------------------------------------------------------------------------
    // Stage 9: product bits 42:16
    // ------------------------------------------------------------------------

    // Bits 16:0 of M RECIP come from the low product alone, so bits 42:17
    // are the high product plus the low product's bits 33:17.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] upper = high_product[25:0] + {9'd0, low_product[33:17]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg         valid_9;
    reg  [26:0] scaled_9;
    reg  [4:0]  exponent_9;
    reg  [16:0] sum_9;
    reg         energy_flag_9;
    reg         narrow_9;

    always @(posedge clock) begin
        valid_9       <= valid_8 && !reset;
        scaled_9      <= {upper, low_product[16]};
        exponent_9    <= exponent_8;
        sum_9         <= sum_8;
        energy_flag_9 <= energy_flag_8;
        narrow_9      <= narrow_8;
    end

    // ------------------------------------------------------------------------
    // Stage 10: quotient before rounding
    // ------------------------------------------------------------------------

    // Eleven bits of (M RECIP) >> (16 + k), largest step first
    wire [17:0] quotient_8 = exponent_9[3] ? scaled_9[25:8]   : scaled_9[17:0];
    wire [13:0] quotient_4 = exponent_9[2] ? quotient_8[17:4] : quotient_8[13:0];
    wire [11:0] quotient_2 = exponent_9[1] ? quotient_4[13:2] : quotient_4[11:0];
    wire [10:0] quotient_1 = exponent_9[0] ? quotient_2[11:1] : quotient_2[10:0];
    wire [10:0] quotient   = exponent_9[4] ? scaled_9[26:16]  : quotient_1;

    reg         valid_10;
    reg  [10:0] quotient_10;
    reg  [16:0] sum_10;
    reg         energy_flag_10;
    reg         narrow_10;

    always @(posedge clock) begin
        valid_10       <= valid_9 && !reset;
        quotient_10    <= quotient;
        sum_10         <= sum_9;
        energy_flag_10 <= energy_flag_9;
        narrow_10      <= narrow_9;
    end

    // ------------------------------------------------------------------------
    // Stage 11: late flag and record
    // ------------------------------------------------------------------------

    wire [22:0] seed_fields    = seed_store[seed_slot];
    wire [12:0] pattern_fields = pattern_wait[10];
    // Bit 0 of the quotient is the rounding bit, so the mean is q + b with
    // q = quotient >> 1 and b its bit 0. The late compare forms q + b - T in
    // a chain of its own, b entering through the extra low bit, in parallel
    // with the rounding, because the two in series did not fit the cycle.
    wire [9:0]  half_quotient = quotient_10[10:1];
    wire        round_up      = quotient_10[0];
    wire [10:0] mean_wide     = {half_quotient[9], half_quotient} + {10'd0, round_up};
    wire        above         = !mean_wide[10] && mean_wide[9:7] != 3'b000;
    wire        below         = mean_wide[10] && mean_wide[9:7] != 3'b111;
    wire [7:0]  mean_10       = above ? 8'h7F : below ? 8'h80 : mean_wide[7:0];

    // The clamp decides every threshold outside -127 to 127
    wire [10:0] threshold_negated = 11'd0 - {{2{cfg_late_threshold[8]}}, cfg_late_threshold};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] late_margin       = {half_quotient[9], half_quotient, 1'b1} + {threshold_negated, round_up};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        late_always       = cfg_late_threshold[8] && (!cfg_late_threshold[7] || cfg_late_threshold[6:0] == 7'd0);
    wire        late_never        = !cfg_late_threshold[8] && cfg_late_threshold[7];
    wire        late              = late_always || (!late_never && !late_margin[11]);

    always @(posedge clock) begin
        if (reset) begin
            cluster_valid <= 1'b0;
        end else begin
            cluster_valid <= valid_10;
        end
        cluster <= {capture_frame - {21'd0, seed_fields[2:0]}, seed_fields[10:3], sum_10,
                    pattern_fields, mean_10, late, narrow_10, energy_flag_10, seed_fields[22:11]};
    end

endmodule

// ============================================================================
// Registered multiplier
// ============================================================================

// The product of operands given in cycle t is valid in cycle t + 2. In
// synthesis both registers are those of the MULT18X18D, because with fabric
// registers its routing alone took most of the cycle. With REGISTERS = 1
// the operand registers are left out and the product of operands given in
// cycle t is valid in cycle t + 1.
/* verilator lint_off DECLFILENAME */
module engine_multiplier #(
/* verilator lint_on DECLFILENAME */
    parameter A_SIGNED  = 1,
    parameter B_SIGNED  = 1,
    parameter REGISTERS = 2
) (
    input  wire        clock,
    input  wire [17:0] a,
    input  wire [17:0] b,
    output wire [35:0] product
);

`ifndef SYNTHESIS
    reg  [17:0] a_held;
    reg  [17:0] b_held;
    reg  [35:0] product_held;
    wire [17:0] a_used = (REGISTERS == 2) ? a_held : a;
    wire [17:0] b_used = (REGISTERS == 2) ? b_held : b;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [37:0] full = $signed({A_SIGNED != 0 && a_used[17], a_used})
                            * $signed({B_SIGNED != 0 && b_used[17], b_used});
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clock) begin
        a_held       <= a;
        b_held       <= b;
        product_held <= full[35:0];
    end

    assign product = product_held;
`else
    MULT18X18D #(
        .REG_INPUTA_CLK (REGISTERS == 2 ? "CLK0" : "NONE"),
        .REG_INPUTB_CLK (REGISTERS == 2 ? "CLK0" : "NONE"),
        .REG_OUTPUT_CLK ("CLK0")
    ) multiplier (
        .A17 (a[17]), .A16 (a[16]), .A15 (a[15]), .A14 (a[14]), .A13 (a[13]), .A12 (a[12]),
        .A11 (a[11]), .A10 (a[10]), .A9  (a[9]),  .A8  (a[8]),  .A7  (a[7]),  .A6  (a[6]),
        .A5  (a[5]),  .A4  (a[4]),  .A3  (a[3]),  .A2  (a[2]),  .A1  (a[1]),  .A0  (a[0]),
        .B17 (b[17]), .B16 (b[16]), .B15 (b[15]), .B14 (b[14]), .B13 (b[13]), .B12 (b[12]),
        .B11 (b[11]), .B10 (b[10]), .B9  (b[9]),  .B8  (b[8]),  .B7  (b[7]),  .B6  (b[6]),
        .B5  (b[5]),  .B4  (b[4]),  .B3  (b[3]),  .B2  (b[2]),  .B1  (b[1]),  .B0  (b[0]),
        .C17 (1'b0),  .C16 (1'b0),  .C15 (1'b0),  .C14 (1'b0),  .C13 (1'b0),  .C12 (1'b0),
        .C11 (1'b0),  .C10 (1'b0),  .C9  (1'b0),  .C8  (1'b0),  .C7  (1'b0),  .C6  (1'b0),
        .C5  (1'b0),  .C4  (1'b0),  .C3  (1'b0),  .C2  (1'b0),  .C1  (1'b0),  .C0  (1'b0),
        .SIGNEDA (A_SIGNED != 0), .SIGNEDB (B_SIGNED != 0),
        .SOURCEA (1'b0), .SOURCEB (1'b0),
        .CLK0 (clock), .CLK1 (1'b0), .CLK2 (1'b0), .CLK3 (1'b0),
        .CE0  (1'b1),  .CE1  (1'b0), .CE2  (1'b0), .CE3  (1'b0),
        .RST0 (1'b0),  .RST1 (1'b0), .RST2 (1'b0), .RST3 (1'b0),
        .P35 (product[35]), .P34 (product[34]), .P33 (product[33]), .P32 (product[32]),
        .P31 (product[31]), .P30 (product[30]), .P29 (product[29]), .P28 (product[28]),
        .P27 (product[27]), .P26 (product[26]), .P25 (product[25]), .P24 (product[24]),
        .P23 (product[23]), .P22 (product[22]), .P21 (product[21]), .P20 (product[20]),
        .P19 (product[19]), .P18 (product[18]), .P17 (product[17]), .P16 (product[16]),
        .P15 (product[15]), .P14 (product[14]), .P13 (product[13]), .P12 (product[12]),
        .P11 (product[11]), .P10 (product[10]), .P9  (product[9]),  .P8  (product[8]),
        .P7  (product[7]),  .P6  (product[6]),  .P5  (product[5]),  .P4  (product[4]),
        .P3  (product[3]),  .P2  (product[2]),  .P1  (product[1]),  .P0  (product[0])
    );
`endif

endmodule

`default_nettype wire
