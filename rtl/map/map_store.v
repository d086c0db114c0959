// ============================================================================
// map_store.v
// Map builder, tower/time map store and status tables
// ============================================================================

`default_nettype none

module map_store #(
    parameter IMAGE = 0
) (
    input  wire              clock,
    input  wire              reset,
    input  wire              synced,
    // Frames are compared on their low 20 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]       frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              config_write,
    input  wire [9:0]        config_address,
    // Offsets are six bits wide
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0]       config_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              config_loading,
    input  wire [8*13-1:0]   cfg_seed_threshold,
    input  wire [12:0]       cfg_pattern_threshold,
    input  wire [12:0]       cfg_relay_priority_min,
    input  wire              map_clear,
    input  wire              discard,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]       first_normal_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              first_normal_valid,
    input  wire              map_read_valid,
    input  wire [23:0]       map_read_frame,
    input  wire [7:0]        record_valid,
    input  wire [8*36-1:0]   record,
    input  wire [1:0]        halo_valid,
    input  wire [2*36-1:0]   halo_record,
    output wire              band_valid,
    output wire [23:0]       band_frame,
    output wire [1:0]        band_index,
    output wire [72*29-1:0]  band_entries,
    output wire [7:0]        band_codes,
    input  wire [23:0]       status_read_frame,
    output reg  [7:0]        status_link_valid,
    output reg  [7:0]        status_link_late,
    output reg  [3:0]        status_halo_code,
    input  wire              counter_clear,
    output reg  [31:0]       overrun_count,
    output wire [8*32-1:0]   double_hit_count,
    output wire [2*32-1:0]   halo_double_hit_count
);

    // Rows per band. The halo addresses and the endcap's per-row seed
    // thresholds are the only places where the two images differ.
    localparam BAND_ROWS = (IMAGE == 0) ? 4 : 2;

    // Live span guards, in frames, above the board frame and below the
    // frame being read
    localparam [6:0]  GUARD_TOP    = 7'd2;
    localparam [23:0] GUARD_BOTTOM = 24'd2;

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------

    // Registered once, then decoded by every writer into its offset RAM
    reg        offset_write;
    reg [9:0]  offset_address;
    reg [5:0]  offset_data;

    always @(posedge clock) begin
        if (reset) begin
            offset_write <= 1'b0;
        end else begin
            offset_write <= config_write && config_loading;
        end
        offset_address <= config_address;
        offset_data    <= config_data[5:0];
    end

    // Endcap thresholds, one set per cycle in turn
    reg [2:0]  refresh_count;
    reg [2:0]  refresh_set;
    reg [12:0] refresh_threshold;

    always @(posedge clock) begin
        if (reset) begin
            refresh_count <= 3'd0;
        end else begin
            refresh_count <= refresh_count + 3'd1;
        end
        refresh_set       <= refresh_count;
        refresh_threshold <= cfg_seed_threshold[13*refresh_count +: 13];
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [19:0] record_frame;
    reg        clear_start;
    reg        read_start;
    reg [23:0] read_frame;

    always @(posedge clock) begin
        if (reset) begin
            clear_start <= 1'b0;
            read_start  <= 1'b0;
        end else begin
            clear_start <= map_clear;
            read_start  <= map_read_valid;
        end
        record_frame <= frame[19:0];
        read_frame   <= map_read_frame;
    end

    // ------------------------------------------------------------------------
    // Flush clear
    // ------------------------------------------------------------------------

    reg       clearing;
    reg [8:0] clear_count;

    always @(posedge clock) begin
        if (reset) begin
            clearing    <= 1'b0;
            clear_count <= 9'd0;
        end else if (clear_start) begin
            clearing    <= 1'b1;
            clear_count <= 9'd511;
        end else if (clearing) begin
            clearing    <= clear_count != 9'd0;
            clear_count <= clear_count - 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read progress
    // ------------------------------------------------------------------------

    // A record presented in cycle w is written at the end of cycle w + 4 and
    // is dropped as an overrun when the read of its frame, or of a later one,
    // started in cycle w + 1 or earlier. last_read is the newest frame whose
    // read has started, up to the previous cycle. The limits hold the
    // distance of the newest read, including this cycle's, behind the board
    // frame of the records in their first stage, which are checked against
    // them in the next cycle.
    reg        read_seen;
    reg [19:0] last_read;
    reg [7:0]  last_bottom;

    always @(posedge clock) begin
        if (reset || clear_start) begin
            read_seen <= 1'b0;
        end else if (map_read_valid) begin
            read_seen <= 1'b1;
        end
        if (reset) begin
            last_read   <= 20'd0;
            last_bottom <= 8'd0;
        end else if (map_read_valid) begin
            last_read   <= map_read_frame[19:0];
            last_bottom <= map_read_frame[7:0] - GUARD_BOTTOM[7:0];
        end
    end

    // The distances are taken on the low 8 bits, which is exact while the
    // read lags the board frame by 0 to 255 frames. A 20-bit distance a
    // cycle older marks any other case, which only arises for a few cycles
    // after a count load, inside the flush. 20 bits stay exact across the
    // frame wrap at 15 x 2^20.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] full_distance = record_frame[19:0] - last_read;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [11:0] slow_distance;
    reg         far_behind;
    reg         far_ahead;

    always @(posedge clock) begin
        slow_distance <= full_distance[19:8];
        far_behind    <= slow_distance[11];
        far_ahead     <= !slow_distance[11] && slow_distance[10:0] != 11'd0;
    end

    wire        read_known   = read_seen || map_read_valid;
    wire [7:0]  port_behind  = record_frame[7:0] - map_read_frame[7:0];
    wire [7:0]  last_behind  = record_frame[7:0] - last_read[7:0];
    wire [7:0]  read_behind  = map_read_valid ? port_behind : last_behind;

    reg  [7:0]  overrun_limit;

    always @(posedge clock) begin
        if (!read_known || far_ahead || read_behind[7]) begin
            overrun_limit <= 8'd128;
        end else if (far_behind) begin
            overrun_limit <= 8'd0;
        end else begin
            overrun_limit <= read_behind;
        end
    end

    // The first normal frame changes only at a count load, so its distance
    // is formed a cycle ahead from the ports.
    reg  [19:0] normal_distance;
    reg         normal_valid;
    reg         normal_check;
    reg         normal_all;
    reg  [7:0]  normal_limit;

    always @(posedge clock) begin
        normal_distance <= frame[19:0] - first_normal_frame[19:0];
        normal_valid    <= first_normal_valid;
        normal_check    <= normal_valid;
        normal_all      <= normal_distance[19];
        normal_limit    <= (normal_distance[18:8] != 11'd0) ? 8'd255 : normal_distance[7:0];
    end

    // ------------------------------------------------------------------------
    // Scrub window
    // ------------------------------------------------------------------------

    // A slot is live from GUARD_BOTTOM frames below the newest read frame to
    // GUARD_TOP frames above the board frame. Until the first read after a
    // clear every slot counts as live.
    wire [7:0]  live_length = frame[7:0] + {1'b0, GUARD_TOP} - last_bottom;

    reg  [6:0]  live_top;
    reg  [7:0]  live_span;

    always @(posedge clock) begin
        live_top <= frame[6:0] + GUARD_TOP;
        if (!read_seen || far_behind || far_ahead || live_length[7]) begin
            live_span <= 8'd127;
        end else begin
            live_span <= live_length;
        end
    end

    // ------------------------------------------------------------------------
    // Writers
    // ------------------------------------------------------------------------

    // Records without a frame count are dropped with the discarded ones
    wire drop = discard || !synced;

    wire [71:0]      ram_write_enable;
    wire [10*9-1:0]  group_address;
    wire [10*36-1:0] group_data;

    // Newest frame read for the last time, from the status reads
    reg              released_known;
    reg  [7:0]       released_frame;

    wire [9:0]       status_kept;
    wire [10*8-1:0]  status_write_frame;
    wire [10*2-1:0]  status_write_data;
    // Only the halo writers' records carry a sent code
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10*2-1:0]  status_write_sent;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]       status_write_final;
    wire [9:0]       overrun;
    wire [9:0]       double_hit;

    wire [9:0]       source_valid  = {halo_valid, record_valid};
    // The low four bits of a link record serve only the relay
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10*36-1:0] source_record = {halo_record, record};
    /* verilator lint_on UNUSEDSIGNAL */

    genvar writer_index;

    generate
        for (writer_index = 0; writer_index < 10; writer_index = writer_index + 1) begin : writer_array
            localparam HALO   = writer_index >= 8;
            localparam SOURCE = HALO ? writer_index - 8 : writer_index;
            localparam RAMS   = HALO ? 4 : 8;
            localparam FIRST  = HALO ? 64 + 4 * (writer_index - 8) : 8 * writer_index;

            wire [RAMS-1:0] enables;

            map_writer #(
                .HALO      (HALO),
                .SOURCE    (SOURCE),
                .RAMS      (RAMS),
                .BAND_ROWS (BAND_ROWS)
            ) writer (
                .clock             (clock),
                .reset             (reset),
                .record_valid      (source_valid[writer_index]),
                .record            (source_record[36*writer_index+4 +: 32]),
                .discard           (drop),
                .record_frame      (record_frame[13:0]),
                .config_write      (offset_write),
                .config_address    (offset_address),
                .config_data       (offset_data),
                .first_threshold   (cfg_seed_threshold[12:0]),
                .refresh_set       (refresh_set),
                .refresh_threshold (refresh_threshold),
                .pattern_threshold (cfg_pattern_threshold),
                .priority_threshold (cfg_relay_priority_min),
                .overrun_limit     (overrun_limit),
                .normal_check      (normal_check),
                .normal_all        (normal_all),
                .normal_limit      (normal_limit),
                .released_known    (released_known),
                .released_frame    (released_frame),
                .clear_start       (clear_start),
                .clearing          (clearing),
                .live_top          (live_top),
                .live_span         (live_span),
                .write_enable      (enables),
                .write_address     (group_address[9*writer_index +: 9]),
                .write_data        (group_data[36*writer_index +: 36]),
                .status_kept       (status_kept[writer_index]),
                .status_frame      (status_write_frame[8*writer_index +: 8]),
                .status_data       (status_write_data[2*writer_index +: 2]),
                .status_sent       (status_write_sent[2*writer_index +: 2]),
                .status_final      (status_write_final[writer_index]),
                .overrun           (overrun[writer_index]),
                .double_hit        (double_hit[writer_index])
            );

            assign ram_write_enable[FIRST +: RAMS] = enables;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------------

    reg        band_active;
    reg [1:0]  band_count;
    reg [23:0] band_read_frame;
    reg [8:0]  read_address;
    reg        address_valid;
    reg [23:0] address_frame;
    reg [1:0]  address_band;

    // The read waits one cycle, so that the last write that passed the
    // overrun check lands a cycle before the first band is read.
    reg        read_next;
    reg [23:0] read_next_frame;

    always @(posedge clock) begin
        if (reset) begin
            read_next <= 1'b0;
        end else begin
            read_next <= read_start;
        end
        read_next_frame <= read_frame;
    end

    always @(posedge clock) begin
        if (reset) begin
            band_active   <= 1'b0;
            band_count    <= 2'd0;
            address_valid <= 1'b0;
        end else if (read_next) begin
            band_active   <= 1'b1;
            band_count    <= 2'd1;
            address_valid <= 1'b1;
        end else begin
            band_active   <= band_active && band_count != 2'd3;
            band_count    <= band_count + {1'b0, band_active};
            address_valid <= band_active;
        end
        if (reset) begin
            band_read_frame <= 24'd0;
            read_address    <= 9'd0;
            address_frame   <= 24'd0;
            address_band    <= 2'd0;
        end else if (read_next) begin
            band_read_frame <= read_next_frame;
            read_address    <= {read_next_frame[6:0], 2'd0};
            address_frame   <= read_next_frame;
            address_band    <= 2'd0;
        end else begin
            read_address    <= {band_read_frame[6:0], band_count};
            address_frame   <= band_read_frame;
            address_band    <= band_count;
        end
    end

    // ------------------------------------------------------------------------
    // Address and label delay
    // ------------------------------------------------------------------------

    // The read data leave the block RAMs' own output registers, so the two
    // fabric stages of band data that the timing allows are spent on the
    // address side instead, where they hold 9 bits rather than 2,088.
    // Band k of the read started by map_read_valid in cycle t is presented
    // in cycle t + 7 + k. The label keeps the address company up to the
    // output. The reset keeps the pipeline free of unknown values.
    localparam LABEL_STAGES = 4;

    reg [8:0]                 delayed_address [0:1];
    reg [LABEL_STAGES-1:0]    label_valid;
    reg [LABEL_STAGES*24-1:0] label_frame;
    reg [LABEL_STAGES*2-1:0]  label_band;

    always @(posedge clock) begin
        if (reset) begin
            delayed_address[0] <= 9'd0;
            delayed_address[1] <= 9'd0;
            label_valid        <= {LABEL_STAGES{1'b0}};
            label_frame        <= {LABEL_STAGES*24{1'b0}};
            label_band         <= {LABEL_STAGES*2{1'b0}};
        end else begin
            delayed_address[0] <= read_address;
            delayed_address[1] <= delayed_address[0];
            label_valid        <= {label_valid[LABEL_STAGES-2:0], address_valid};
            label_frame        <= {label_frame[(LABEL_STAGES-1)*24-1:0], address_frame};
            label_band         <= {label_band[(LABEL_STAGES-1)*2-1:0], address_band};
        end
    end

    // ------------------------------------------------------------------------
    // Map RAMs
    // ------------------------------------------------------------------------

    wire [72*36-1:0] ram_data;

    genvar ram;

    generate
        for (ram = 0; ram < 72; ram = ram + 1) begin : map_ram_array
            localparam GROUP = (ram < 64) ? ram / 8 : 8 + (ram - 64) / 4;

            map_ram block (
                .clock         (clock),
                .write_enable  (ram_write_enable[ram]),
                .write_address (group_address[9*GROUP +: 9]),
                .write_data    (group_data[36*GROUP +: 36]),
                .read_address  (delayed_address[1]),
                .read_data     (ram_data[36*ram +: 36])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Band output
    // ------------------------------------------------------------------------

    // An entry is present if it is valid and its tag is that of the frame
    // read. The other fields pass as stored, present or not.
    wire [6:0] band_tag = label_frame[LABEL_STAGES*24-11 -: 7];

    genvar slot;

    generate
        for (slot = 0; slot < 72; slot = slot + 1) begin : compare
            wire [35:0] data = ram_data[36*slot +: 36];
            assign band_entries[29*slot +: 29] = {data[35] && data[34:28] == band_tag, data[27:0]};
        end
    endgenerate

    assign band_valid = label_valid[LABEL_STAGES-1];
    assign band_frame = label_frame[LABEL_STAGES*24-1 -: 24];
    assign band_index = label_band[LABEL_STAGES*2-1 -: 2];

    // ------------------------------------------------------------------------
    // Halo codes of the seed test
    // ------------------------------------------------------------------------

    // The early status record of a frame carries the early code received
    // and the code that the board sent, kept per side apart from the final
    // code. Frames F - 2 to F are taken in cycle t + 6 of the read of F
    // started in cycle t, the last cycle in which the read sequencer holds
    // F, so a record presented up to cycle t + 1 counts. They leave with
    // every band of F.
    reg  [6:0] take_line;
    reg  [3:0] taken_frame;

    always @(posedge clock) begin
        if (reset) begin
            take_line <= 7'd0;
        end else begin
            take_line <= {take_line[5:0], map_read_valid};
        end
        if (take_line[5]) begin
            taken_frame <= band_read_frame[3:0];
        end
    end

    // Frame F - 1 is incomplete in both directions on a side when it sent
    // code 2 and received 2 for F - 2, F - 1 or F. The flag is kept by the
    // low four bits of the frame until the status read of its clusters.
    wire [11:0] taken;
    wire [3:0]  both_slot = taken_frame[3:0] - 4'd1;

    genvar side;

    generate
        for (side = 0; side < 2; side = side + 1) begin : codes_array
            map_codes side_table (
                .clock       (clock),
                .reset       (reset),
                .write_valid (status_kept[8+side] && !status_write_final[8+side]),
                .write_frame (status_write_frame[8*(8+side) +: 8]),
                .write_early (status_write_data[2*(8+side) +: 2]),
                .write_sent  (status_write_sent[2*(8+side) +: 2]),
                .clearing    (clearing),
                .clear_slot  (clear_count[5:0]),
                .take        (take_line[5]),
                .take_frame  (band_read_frame[7:0]),
                .taken       (taken[6*side +: 6])
            );

            // The sent code of F - 2 is not needed
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] flags = taken[6*side +: 6];
            /* verilator lint_on UNUSEDSIGNAL */

            assign band_codes[4*side +: 4] = flags[5:2];

            // One register per side, so that each has a single writer
            reg [15:0] both_ways;

            always @(posedge clock) begin
                if (reset) begin
                    both_ways <= 16'd0;
                end else if (take_line[6]) begin
                    both_ways[both_slot] <= flags[3] && (flags[0] || flags[2] || flags[4]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------------

    // A change of status_read_frame to X starts a read in the next cycle,
    // which takes frames X, X + 1 and X + 2 from every table at once and
    // presents them in the third, fourth and fifth cycle after the change.
    // The cluster queue holds the frame between reads, and consecutive
    // reads differ by one frame. Bank j holds the frames whose low two bits
    // are j, so the three frames lie in three banks.
    reg  [23:0] status_previous;
    reg         status_start;
    reg  [7:0]  status_base;
    reg  [15:0] status_slots;
    reg  [5:0]  release_slot;
    reg  [7:0]  result_frame;
    reg  [1:0]  result_steps;

    integer bank_index;

    always @(posedge clock) begin
        if (reset) begin
            status_previous <= 24'd0;
            status_start    <= 1'b0;
        end else begin
            status_previous <= status_read_frame;
            status_start    <= status_read_frame != status_previous;
        end
        status_base <= status_read_frame[7:0];
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
            status_slots[4*bank_index +: 4] <= status_read_frame[5:2]
                                               + {3'd0, bank_index[1:0] < status_read_frame[1:0]};
        end
    end

    // Results of X, X + 1 and X + 2 are registered in turn
    always @(posedge clock) begin
        if (reset) begin
            result_steps <= 2'd0;
            result_frame <= 8'd0;
        end else if (status_start) begin
            result_steps <= 2'd2;
            result_frame <= status_base;
        end else if (result_steps != 2'd0) begin
            result_steps <= result_steps - 2'd1;
            result_frame <= result_frame + 8'd1;
        end
        if (status_start) begin
            release_slot <= status_base[5:0];
        end
    end

    // Records at or before the newest frame read for the last time are
    // dropped, from the first read after a reset or a flush clear
    always @(posedge clock) begin
        if (reset || clear_start) begin
            released_known <= 1'b0;
        end else if (status_start && !clearing) begin
            released_known <= 1'b1;
        end
        if (status_start && !clearing) begin
            released_frame <= status_base[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Status tables
    // ------------------------------------------------------------------------

    wire [9:0]  table_present;
    wire [19:0] table_data;
    wire [5:0]  clear_slot = clearing ? clear_count[5:0] : release_slot;

    genvar status_table;

    generate
        for (status_table = 0; status_table < 10; status_table = status_table + 1) begin : table_array
            map_status status (
                .clock          (clock),
                .reset          (reset),
                .write_valid    (status_kept[status_table]
                                 && (status_table < 8 || status_write_final[status_table])),
                .write_frame    (status_write_frame[8*status_table +: 8]),
                .write_data     (status_table < 8 ? status_write_data[2*status_table +: 2]
                                                  : ~status_write_data[2*status_table +: 2]),
                .clearing       (clearing),
                .clear_slot     (clear_slot),
                .read_start     (status_start),
                .read_slots     (status_slots),
                .result_tag     (result_frame[7:6]),
                .result_bank    (result_frame[1:0]),
                .read_present   (table_present[status_table]),
                .read_data      (table_data[2*status_table +: 2])
            );
        end
    endgenerate

    // A final code 2 reads as 1 unless frame X + 1 is incomplete in both
    // directions on that side. The cluster queue flags a possible duplicate
    // on bit 1 of the codes of X to X + 2, and a code 2 among them can only
    // come from an early code 2, so the flag follows section 4.6 exactly.
    reg  [1:0] status_both;
    reg  [1:0] final_code;

    wire [3:0] collected = status_base[3:0] + 4'd1;

    always @(posedge clock) begin
        if (status_start) begin
            status_both <= {codes_array[1].both_ways[collected], codes_array[0].both_ways[collected]};
        end
    end

    integer status_index;

    always @(*) begin
        for (status_index = 0; status_index < 8; status_index = status_index + 1) begin
            status_link_valid[status_index] = table_present[status_index]
                                              && table_data[2*status_index+1];
            status_link_late[status_index]  = table_present[status_index]
                                              && table_data[2*status_index];
        end
        for (status_index = 0; status_index < 2; status_index = status_index + 1) begin
            final_code = ~table_data[2*(8+status_index) +: 2];
            status_halo_code[2*status_index +: 2] = !table_present[8+status_index] ? 2'd3
                                                  : (final_code == 2'd2 && !status_both[status_index]) ? 2'd1
                                                  : final_code;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [3:0] overrun_sum;
    integer   counter_index;

    always @(*) begin
        overrun_sum = 4'd0;
        for (counter_index = 0; counter_index < 10; counter_index = counter_index + 1) begin
            overrun_sum = overrun_sum + {3'd0, overrun[counter_index]};
        end
    end

    always @(posedge clock) begin
        if (reset || counter_clear) begin
            overrun_count <= 32'd0;
        end else begin
            overrun_count <= overrun_count + {28'd0, overrun_sum};
        end
    end

    // Second hits, per link and per halo side
    genvar counter;

    generate
        for (counter = 0; counter < 10; counter = counter + 1) begin : double_counter
            reg [31:0] count;

            always @(posedge clock) begin
                if (reset || counter_clear) begin
                    count <= 32'd0;
                end else begin
                    count <= count + {31'd0, double_hit[counter]};
                end
            end

            if (counter < 8) begin : link_count
                assign double_hit_count[32*counter +: 32] = count;
            end else begin : halo_count
                assign halo_double_hit_count[32*(counter-8) +: 32] = count;
            end
        end
    endgenerate

endmodule

`default_nettype wire
