// ============================================================================
// map_store.v
// Map builder, tower/time map store and status tables
// ============================================================================

`default_nettype none

module map_store #(
    parameter IMAGE        = 0,
    parameter READ_LATENCY = 3
) (
    input  wire              clock,
    input  wire              reset,
    input  wire              synced,
    input  wire [23:0]       frame,
    input  wire [1:0]        frame_phase,
    input  wire              config_update,
    input  wire [256*6-1:0]  cfg_time_offset,
    input  wire [32*6-1:0]   cfg_halo_offset,
    input  wire              map_clear,
    input  wire              discard,
    // Frames are compared on their low 20 bits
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
    output wire [72*28-1:0]  band_entries,
    input  wire [23:0]       status_read_frame,
    output reg  [7:0]        status_link_valid,
    output reg  [7:0]        status_link_late,
    output reg  [3:0]        status_halo_code,
    output reg  [1:0]        relay_valid,
    output reg  [2*66-1:0]   relay_hit,
    output reg  [1:0]        edge_status_valid,
    output reg  [2*24-1:0]   edge_status_frame,
    output reg  [1:0]        edge_status_ok,
    input  wire              counter_clear,
    output reg  [31:0]       overrun_count
);

    // Rows per band. The halo addresses and the edge column test are the
    // only places where the two images differ.
    localparam BAND_ROWS = (IMAGE == 0) ? 4 : 2;

    // Live span guards, in frames, above the board frame and below the
    // frame being read
    localparam [6:0]  GUARD_TOP    = 7'd2;
    localparam [23:0] GUARD_BOTTOM = 24'd2;
    localparam [23:0] FRAME_LAST   = 24'd15728639;

    generate
        if (READ_LATENCY < 2) begin : latency_check
            map_read_latency_below_two invalid_parameter ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Configuration copies
    // ------------------------------------------------------------------------

    reg [256*6-1:0] time_offset_meta, time_offset;
    reg [32*6-1:0]  halo_offset_meta, halo_offset;

    always @(posedge clock) begin
        if (config_update) begin
            time_offset_meta <= cfg_time_offset;
            halo_offset_meta <= cfg_halo_offset;
            time_offset      <= time_offset_meta;
            halo_offset      <= halo_offset_meta;
        end
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [23:0] record_frame;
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
        record_frame <= frame;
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
    // Superframe of the board frame
    // ------------------------------------------------------------------------

    // floor(F / 5) mod 2^19 and F mod 5 of the frame F that record_frame held
    // in the previous cycle. Every new frame that follows on from the last
    // one is a step. Any other change starts a serial division by 5, and the
    // steps taken while it runs are walked afterwards, so the values are
    // right 36 cycles after a reset or a count load at the latest. Records
    // are discarded for far longer than that in both cases.
    reg  [23:0] frame_plus;
    reg         frame_step;
    reg         frame_jump;
    reg         frame_zero;
    reg  [23:0] jump_frame;

    always @(posedge clock) begin
        frame_plus <= (frame == FRAME_LAST) ? 24'd0 : frame + 24'd1;
        frame_zero <= frame == 24'd0;
        jump_frame <= frame;
        if (reset) begin
            frame_step <= 1'b0;
            frame_jump <= 1'b1;
        end else begin
            frame_step <= frame_phase == 2'd0 && frame == frame_plus;
            frame_jump <= frame_phase == 2'd0 && frame != frame_plus;
        end
    end

    reg  [18:0] record_fifth;
    reg  [2:0]  record_remainder;
    reg         dividing;
    reg  [4:0]  divide_steps;
    reg  [2:0]  divide_pending;
    reg  [23:0] dividend;
    reg  [18:0] quotient;
    reg  [2:0]  remainder;

    wire [3:0]  divide_trial = {remainder, dividend[23]};
    wire        divide_fits  = divide_trial >= 4'd5;
    wire [2:0]  divide_left  = divide_fits ? divide_trial[2:0] - 3'd5 : divide_trial[2:0];

    always @(posedge clock) begin
        if (reset) begin
            dividing         <= 1'b0;
            divide_steps     <= 5'd0;
            divide_pending   <= 3'd0;
            record_fifth     <= 19'd0;
            record_remainder <= 3'd0;
        end else if (frame_jump) begin
            dividing       <= 1'b1;
            divide_steps   <= 5'd24;
            divide_pending <= 3'd0;
            dividend       <= jump_frame;
            quotient       <= 19'd0;
            remainder      <= 3'd0;
        end else if (dividing) begin
            divide_steps   <= divide_steps - 5'd1;
            divide_pending <= divide_pending + {2'd0, frame_step};
            dividend       <= {dividend[22:0], 1'b0};
            quotient       <= {quotient[17:0], divide_fits};
            remainder      <= divide_left;
            if (divide_steps == 5'd0) begin
                dividing         <= 1'b0;
                record_fifth     <= quotient;
                record_remainder <= remainder;
            end
        end else if (frame_step && frame_zero) begin
            record_fifth     <= 19'd0;
            record_remainder <= 3'd0;
        end else if (frame_step || divide_pending != 3'd0) begin
            // Steps taken during the division are walked one per cycle
            divide_pending <= divide_pending - {2'd0, !frame_step};
            if (record_remainder >= 3'd4) begin
                record_fifth     <= record_fifth + 19'd1;
                record_remainder <= 3'd0;
            end else begin
                record_remainder <= record_remainder + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Writers
    // ------------------------------------------------------------------------

    // Records without a frame count are dropped with the discarded ones
    wire drop = discard || !synced;

    wire [8*8-1:0]   link_write_enable;
    wire [8*9-1:0]   link_write_address;
    wire [8*36-1:0]  link_write_data;
    wire [2*4-1:0]   halo_write_enable;
    wire [2*9-1:0]   halo_write_address;
    wire [2*36-1:0]  halo_write_data;

    // Newest frame read for the last time, from the status reads
    reg              released_known;
    reg  [7:0]       released_frame;

    wire [9:0]       status_write;
    wire [9:0]       status_kept;
    wire [10*9-1:0]  status_write_frame;
    wire [10*2-1:0]  status_write_data;

    // Only the edge links feed the relay, so the other writers' hit outputs
    // are left open and trimmed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]       hit_written;
    wire [10*24-1:0] written_frame;
    wire [10*5-1:0]  hit_index;
    wire [10*13-1:0] hit_energy;
    wire [10*6-1:0]  hit_time;
    wire [10*5-1:0]  hit_fifths;
    wire [10*3-1:0]  hit_left;
    wire [10*3-1:0]  hit_remainder;
    wire [10*4-1:0]  hit_superframe_offset;
    wire [10*19-1:0] hit_fifth_base;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]       overrun;

    genvar link, side, tower;

    generate
        for (link = 0; link < 8; link = link + 1) begin : link_writer
            wire [32*6-1:0] offsets;
            for (tower = 0; tower < 32; tower = tower + 1) begin : offset
                assign offsets[6*tower +: 6] = time_offset[6*(8*tower+link) +: 6];
            end

            map_writer #(
                .HALO      (0),
                .RAMS      (8),
                .BAND_ROWS (BAND_ROWS)
            ) writer (
                .clock                 (clock),
                .reset                 (reset),
                .record_valid          (record_valid[link]),
                .record                (record[36*link +: 36]),
                .discard               (drop),
                .record_frame          (record_frame),
                .record_fifth          (record_fifth),
                .record_remainder      (record_remainder),
                .offsets               (offsets),
                .overrun_limit         (overrun_limit),
                .normal_check          (normal_check),
                .normal_all            (normal_all),
                .normal_limit          (normal_limit),
                .released_known        (released_known),
                .released_frame        (released_frame),
                .clear_start           (clear_start),
                .clearing              (clearing),
                .live_top              (live_top),
                .live_span             (live_span),
                .write_enable          (link_write_enable[8*link +: 8]),
                .write_address         (link_write_address[9*link +: 9]),
                .write_data            (link_write_data[36*link +: 36]),
                .status_valid          (status_write[link]),
                .status_kept           (status_kept[link]),
                .status_frame          (status_write_frame[9*link +: 9]),
                .status_data           (status_write_data[2*link +: 2]),
                .hit_written           (hit_written[link]),
                .written_frame         (written_frame[24*link +: 24]),
                .hit_index             (hit_index[5*link +: 5]),
                .hit_energy            (hit_energy[13*link +: 13]),
                .hit_time              (hit_time[6*link +: 6]),
                .hit_fifths            (hit_fifths[5*link +: 5]),
                .hit_left              (hit_left[3*link +: 3]),
                .hit_remainder         (hit_remainder[3*link +: 3]),
                .hit_superframe_offset (hit_superframe_offset[4*link +: 4]),
                .hit_fifth_base        (hit_fifth_base[19*link +: 19]),
                .overrun               (overrun[link])
            );
        end

        for (side = 0; side < 2; side = side + 1) begin : halo_writer
            map_writer #(
                .HALO      (1),
                .RAMS      (4),
                .BAND_ROWS (BAND_ROWS)
            ) writer (
                .clock                 (clock),
                .reset                 (reset),
                .record_valid          (halo_valid[side]),
                .record                (halo_record[36*side +: 36]),
                .discard               (drop),
                .record_frame          (record_frame),
                .record_fifth          (record_fifth),
                .record_remainder      (record_remainder),
                .offsets               (halo_offset[96*side +: 96]),
                .overrun_limit         (overrun_limit),
                .normal_check          (normal_check),
                .normal_all            (normal_all),
                .normal_limit          (normal_limit),
                .released_known        (released_known),
                .released_frame        (released_frame),
                .clear_start           (clear_start),
                .clearing              (clearing),
                .live_top              (live_top),
                .live_span             (live_span),
                .write_enable          (halo_write_enable[4*side +: 4]),
                .write_address         (halo_write_address[9*side +: 9]),
                .write_data            (halo_write_data[36*side +: 36]),
                .status_valid          (status_write[8+side]),
                .status_kept           (status_kept[8+side]),
                .status_frame          (status_write_frame[9*(8+side) +: 9]),
                .status_data           (status_write_data[2*(8+side) +: 2]),
                .hit_written           (hit_written[8+side]),
                .written_frame         (written_frame[24*(8+side) +: 24]),
                .hit_index             (hit_index[5*(8+side) +: 5]),
                .hit_energy            (hit_energy[13*(8+side) +: 13]),
                .hit_time              (hit_time[6*(8+side) +: 6]),
                .hit_fifths            (hit_fifths[5*(8+side) +: 5]),
                .hit_left              (hit_left[3*(8+side) +: 3]),
                .hit_remainder         (hit_remainder[3*(8+side) +: 3]),
                .hit_superframe_offset (hit_superframe_offset[4*(8+side) +: 4]),
                .hit_fifth_base        (hit_fifth_base[19*(8+side) +: 19]),
                .overrun               (overrun[8+side])
            );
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
        // The address is reset, so that the band pipeline holds zeros and no
        // unknown data before the first read.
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
    // Map RAMs
    // ------------------------------------------------------------------------

    wire [72*36-1:0] ram_data;
    wire [71:0]      ram_write_enable = {halo_write_enable, link_write_enable};
    wire [10*9-1:0]  group_address    = {halo_write_address, link_write_address};
    wire [10*36-1:0] group_data       = {halo_write_data, link_write_data};

    genvar ram;

    generate
        for (ram = 0; ram < 72; ram = ram + 1) begin : map_ram_array
            localparam GROUP = (ram < 64) ? ram / 8 : 8 + (ram - 64) / 4;

            map_ram block (
                .clock         (clock),
                .write_enable  (ram_write_enable[ram]),
                .write_address (group_address[9*GROUP +: 9]),
                .write_data    (group_data[36*GROUP +: 36]),
                .read_address  (read_address),
                .read_data     (ram_data[36*ram +: 36])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Band pipeline
    // ------------------------------------------------------------------------

    // Band k of the read started by map_read_valid in cycle t is presented in
    // cycle t + k + 4 + READ_LATENCY. READ_LATENCY counts the flops between
    // the block RAM output and band_entries: one beside the RAM,
    // READ_LATENCY - 2 transfer stages and one after the tag compare.

    // Band label, from the address cycle to the output
    localparam LABEL_STAGES = READ_LATENCY;

    reg [LABEL_STAGES-1:0]    label_valid;
    reg [LABEL_STAGES*24-1:0] label_frame;
    reg [LABEL_STAGES*2-1:0]  label_band;

    always @(posedge clock) begin
        if (reset) begin
            label_valid <= {LABEL_STAGES{1'b0}};
        end else begin
            label_valid <= {label_valid[LABEL_STAGES-2:0], address_valid};
        end
        label_frame <= {label_frame[(LABEL_STAGES-1)*24-1:0], address_frame};
        label_band  <= {label_band[(LABEL_STAGES-1)*2-1:0], address_band};
    end

    // Tag compare at the first stage after the RAM, so that the band frame
    // has a whole cycle to reach the 72 RAM sites. An absent entry leaves
    // the last stage as zeros rather than as a stale hit.
    wire [72*28-1:0] checked;
    wire [72*28-1:0] final_data;
    wire [6:0]       compare_tag = label_frame[24+7 +: 7];

    reg  [72*28-1:0] entries;
    reg              entries_valid;
    reg  [23:0]      entries_frame;
    reg  [1:0]       entries_band;

    genvar slot, stage;

    generate
        for (slot = 0; slot < 72; slot = slot + 1) begin : compare
            // bit 0 of an entry is always 0
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] data = ram_data[36*slot +: 36];
            /* verilator lint_on UNUSEDSIGNAL */
            assign checked[28*slot +: 28] = {data[35] && data[34:28] == compare_tag,
                                             data[27:1]};
        end

        if (READ_LATENCY == 2) begin : compare_last
            assign final_data = checked;
        end else begin : compare_first
            wire [(READ_LATENCY-2)*72*28-1:0] transfer;
            for (stage = 0; stage < READ_LATENCY - 2; stage = stage + 1) begin : transfer_stage
                reg [72*28-1:0] stage_data;
                always @(posedge clock) begin
                    stage_data <= (stage == 0) ? checked : transfer[72*28*(stage-1) +: 72*28];
                end
                assign transfer[72*28*stage +: 72*28] = stage_data;
            end
            assign final_data = transfer[72*28*(READ_LATENCY-3) +: 72*28];
        end

        for (slot = 0; slot < 72; slot = slot + 1) begin : clear_absent
            always @(posedge clock) begin
                if (!final_data[28*slot+27]) begin
                    entries[28*slot +: 28] <= 28'd0;
                end else begin
                    entries[28*slot +: 28] <= final_data[28*slot +: 28];
                end
            end
        end
    endgenerate

    always @(posedge clock) begin
        if (reset) begin
            entries_valid <= 1'b0;
        end else begin
            entries_valid <= label_valid[LABEL_STAGES-1];
        end
        entries_frame <= label_frame[LABEL_STAGES*24-1 -: 24];
        entries_band  <= label_band[LABEL_STAGES*2-1 -: 2];
    end

    assign band_valid   = entries_valid;
    assign band_frame   = entries_frame;
    assign band_index   = entries_band;
    assign band_entries = entries;

    // ------------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------------

    // A change of status_read_frame to X starts a read in the next cycle,
    // which takes frames X, X + 1 and X + 2 from every table at once and
    // presents them in the third, fourth and fifth cycle after the change.
    // The cluster queue holds the frame between reads, and consecutive
    // reads differ by one frame. Bank j holds the frame of the three whose
    // low bits are j.
    reg  [23:0] status_previous;
    reg         status_start;
    reg  [8:0]  status_base;
    reg  [31:0] status_slots;
    reg  [6:0]  release_slot;
    reg  [8:0]  result_frame;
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
        status_base <= status_read_frame[8:0];
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
            status_slots[4*bank_index +: 4] <= status_read_frame[6:3]
                                               + {3'd0, bank_index[2:0] < status_read_frame[2:0]};
        end
    end

    // Results of X, X + 1 and X + 2 are registered in turn
    always @(posedge clock) begin
        if (reset) begin
            result_steps <= 2'd0;
            result_frame <= 9'd0;
        end else if (status_start) begin
            result_steps <= 2'd2;
            result_frame <= status_base;
        end else if (result_steps != 2'd0) begin
            result_steps <= result_steps - 2'd1;
            result_frame <= result_frame + 9'd1;
        end
        if (status_start) begin
            release_slot <= status_base[6:0];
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

    genvar status_table;

    generate
        for (status_table = 0; status_table < 10; status_table = status_table + 1) begin : table_array
            map_status status (
                .clock          (clock),
                .reset          (reset),
                .write_valid    (status_kept[status_table]),
                .write_frame    (status_write_frame[9*status_table +: 9]),
                .write_data     (status_table < 8 ? status_write_data[2*status_table +: 2]
                                                  : ~status_write_data[2*status_table +: 2]),
                .clearing       (clearing),
                .clear_slot     (clear_count[6:0]),
                .read_start     (status_start),
                .read_slots     (status_slots),
                .release_slot   (release_slot),
                .result_tag     (result_frame[8:7]),
                .result_bank    (result_frame[2:0]),
                .read_present   (table_present[status_table]),
                .read_data      (table_data[2*status_table +: 2])
            );
        end
    endgenerate

    integer status_index;

    always @(*) begin
        for (status_index = 0; status_index < 8; status_index = status_index + 1) begin
            status_link_valid[status_index] = table_present[status_index]
                                              && table_data[2*status_index+1];
            status_link_late[status_index]  = table_present[status_index]
                                              && table_data[2*status_index];
        end
        for (status_index = 0; status_index < 2; status_index = status_index + 1) begin
            status_halo_code[2*status_index +: 2] = table_present[8+status_index]
                                                    ? ~table_data[2*(8+status_index) +: 2] : 2'd3;
        end
    end

    // ------------------------------------------------------------------------
    // Relay and edge status
    // ------------------------------------------------------------------------

    // Left edge column 0 from link 0, right edge the last column from link 7.
    // Index i is row * 8 / BAND_ROWS + column div 8. The superframe takes
    // one more stage than the edge status.
    localparam [4:0] ROW_MASK = (BAND_ROWS == 4) ? 5'd1 : 5'd3;

    generate
        for (side = 0; side < 2; side = side + 1) begin : relay
            localparam EDGE_LINK = (side == 0) ? 0 : 7;
            localparam [4:0] EDGE_INDEX = (side == 0) ? 5'd0 : ROW_MASK;

            wire [4:0] index    = hit_index[5*EDGE_LINK +: 5];
            wire       edge_hit = hit_written[EDGE_LINK] && (index & ROW_MASK) == EDGE_INDEX;

            reg        valid_a;
            reg [46:0] hit_a;
            reg [4:0]  fifths_a;
            reg [18:0] base_a;

            always @(posedge clock) begin
                if (reset) begin
                    valid_a                 <= 1'b0;
                    relay_valid[side]       <= 1'b0;
                    edge_status_valid[side] <= 1'b0;
                end else begin
                    valid_a                 <= edge_hit;
                    relay_valid[side]       <= valid_a;
                    edge_status_valid[side] <= status_write[EDGE_LINK];
                end
                hit_a    <= {written_frame[24*EDGE_LINK +: 24],
                             (BAND_ROWS == 4) ? index[4:1] : {1'b0, index[4:2]},
                             hit_energy[13*EDGE_LINK +: 13], hit_time[6*EDGE_LINK +: 6]};
                fifths_a <= hit_fifths[5*EDGE_LINK +: 5]
                          + {4'd0, hit_left[3*EDGE_LINK +: 3] > hit_remainder[3*EDGE_LINK +: 3]};
                base_a   <= hit_fifth_base[19*EDGE_LINK +: 19]
                          + {15'd0, hit_superframe_offset[4*EDGE_LINK +: 4]};

                relay_hit[66*side +: 66]         <= {hit_a, base_a - {14'd0, fifths_a}};
                edge_status_frame[24*side +: 24] <= written_frame[24*EDGE_LINK +: 24];
                edge_status_ok[side]             <= status_write_data[2*EDGE_LINK + 1];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Overrun counter
    // ------------------------------------------------------------------------

    reg [3:0] overrun_sum;
    integer   overrun_index;

    always @(*) begin
        overrun_sum = 4'd0;
        for (overrun_index = 0; overrun_index < 10; overrun_index = overrun_index + 1) begin
            overrun_sum = overrun_sum + {3'd0, overrun[overrun_index]};
        end
    end

    always @(posedge clock) begin
        if (reset || counter_clear) begin
            overrun_count <= 32'd0;
        end else begin
            overrun_count <= overrun_count + {28'd0, overrun_sum};
        end
    end

endmodule

`default_nettype wire
