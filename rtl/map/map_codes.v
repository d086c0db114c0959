// ============================================================================
// map_codes.v
// Early and sent halo codes of one side for the seed test
// ============================================================================

`default_nettype none

// 64 frames in distributed RAM, slot N mod 64, tag N[7:6], each entry the
// two flags that the ownership rule reads: early code 2 and sent code 2. A
// cleared entry reads as neither. A take registers frames F - 2, F - 1 and
// F at one instant, after which F - 2 is read no more: its slot is cleared
// in a free write cycle and later records of it are dropped.
module map_codes (
    input  wire        clock,
    input  wire        reset,

    input  wire        write_valid,
    input  wire [7:0]  write_frame,
    input  wire [1:0]  write_early,
    input  wire [1:0]  write_sent,

    // Flush clear, every slot in turn
    input  wire        clearing,
    input  wire [5:0]  clear_slot,

    // Take of F - 2 to F, F held from the cycle before
    input  wire        take,
    input  wire [7:0]  take_frame,

    // {sent 2, early 2} of F - 2, F - 1 and F, from the last take
    output wire [5:0]  taken
);

    // ------------------------------------------------------------------------
    // Released frames
    // ------------------------------------------------------------------------

    // Slots from clear_next up to clear_end belong to released frames. The
    // range grows by one slot a take and shrinks by one a free write cycle.
    // Records come at most five in a row, so it never holds more than three.
    wire [7:0] oldest = take_frame - 8'd2;

    reg        released_known;
    reg  [7:0] released_frame;
    reg  [5:0] clear_next, clear_end;

    wire [7:0] released_distance = write_frame - released_frame;
    wire       stale             = released_known && (released_distance == 8'd0 || released_distance[7]);
    wire       record            = write_valid && !clearing && !stale;
    wire       retire            = !record && !clearing && released_known && clear_next != clear_end;

    always @(posedge clock) begin
        if (reset || clearing) begin
            released_known <= 1'b0;
        end else if (take) begin
            released_known <= 1'b1;
        end
        if (take) begin
            released_frame <= oldest;
            clear_end      <= oldest[5:0] + 6'd1;
        end
        if (take && !released_known) begin
            clear_next <= oldest[5:0];
        end else if (retire) begin
            clear_next <= clear_next + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Write port: flush clear, record, retire clear
    // ------------------------------------------------------------------------

    wire       write   = clearing || record || retire;
    wire [5:0] address = clearing ? clear_slot : record ? write_frame[5:0] : clear_next;
    wire [3:0] data    = record ? {write_frame[7:6], write_sent == 2'd2, write_early == 2'd2} : 4'd0;

    reg  [15:0] read_slots;
    wire [15:0] bank_data;

    map_banks banks (
        .clock      (clock),
        .write      (write),
        .address    (address),
        .data       (data),
        .read_slots (read_slots),
        .bank_data  (bank_data)
    );

    // ------------------------------------------------------------------------
    // Take
    // ------------------------------------------------------------------------

    integer bank_index;

    always @(posedge clock) begin
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
            read_slots[4*bank_index +: 4] <= oldest[5:2] + {3'd0, bank_index[1:0] < oldest[1:0]};
        end
    end

    // The reset keeps unknown values off the output before the first take
    reg  [15:0] snapshot;
    reg  [7:0]  snapshot_frame;

    always @(posedge clock) begin
        if (reset) begin
            snapshot       <= 16'd0;
            snapshot_frame <= 8'd0;
        end else if (take) begin
            snapshot       <= bank_data;
            snapshot_frame <= oldest;
        end
    end

    genvar step;

    generate
        for (step = 0; step < 3; step = step + 1) begin : result
            // Bits 5:2 of the frame are the slot, which the take used
            /* verilator lint_off UNUSEDSIGNAL */
            wire [7:0] frame = snapshot_frame + step;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [3:0] entry = snapshot[4*frame[1:0] +: 4];

            assign taken[2*step +: 2] = (entry[3:2] == frame[7:6]) ? entry[1:0] : 2'd0;
        end
    endgenerate

endmodule

`default_nettype wire
