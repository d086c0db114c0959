// ============================================================================
// map_status.v
// Tagged per-frame status table of one writer
// ============================================================================

`default_nettype none

// 64 frames in distributed RAM, slot N mod 64, tag N[7:6]. An entry of
// zeros reads as missing: the writer stores a link's valid and late bits
// as they are and a halo side's code inverted, so a cleared entry reads as
// invalid or as code 3. A read takes frames X, X + 1 and X + 2 at one
// instant and clears the slot of X, which is read then for the last time.
// The frames that can still be written lie after the newest frame read for
// the last time and at or before the board frame, fewer than 64.
module map_status (
    input  wire        clock,
    input  wire        reset,

    // Records of frames already read for the last time are not presented
    input  wire        write_valid,
    input  wire [7:0]  write_frame,
    input  wire [1:0]  write_data,

    // The slot of the flush clear while it runs, else that of the
    // last-read clear, chosen once for every table
    input  wire        clearing,
    input  wire [5:0]  clear_slot,

    // Read of X: the slot of each bank, and the tag and bank of the frame
    // whose result is registered in this cycle
    input  wire        read_start,
    input  wire [15:0] read_slots,
    input  wire [1:0]  result_tag,
    input  wire [1:0]  result_bank,

    output reg         read_present,
    output reg  [1:0]  read_data
);

    // ------------------------------------------------------------------------
    // Write port: flush clear, record, last-read clear
    // ------------------------------------------------------------------------

    // The last-read clear waits for a cycle without a record. Records come
    // at most one a frame, so it lands within two cycles of its read.
    reg        release_wait;

    always @(posedge clock) begin
        if (reset || clearing) begin
            release_wait <= 1'b0;
        end else if (read_start) begin
            release_wait <= 1'b1;
        end else if (!write_valid) begin
            release_wait <= 1'b0;
        end
    end

    wire       record  = write_valid && !clearing;
    wire       write   = clearing || write_valid || release_wait;
    wire [5:0] address = record ? write_frame[5:0] : clear_slot;
    wire [3:0] data    = record ? {write_frame[7:6], write_data} : 4'd0;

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
    // Read port
    // ------------------------------------------------------------------------

    // The banks are registered at the read and held, and the results of X,
    // X + 1 and X + 2 are taken from them in the next three cycles. The
    // reset keeps unknown values off the port before the first read.
    reg  [15:0] snapshot;

    always @(posedge clock) begin
        if (reset) begin
            snapshot <= 16'd0;
        end else if (read_start) begin
            snapshot <= bank_data;
        end
    end

    wire [3:0] entry = snapshot[4*result_bank +: 4];

    always @(posedge clock) begin
        if (reset) begin
            read_present <= 1'b0;
            read_data    <= 2'd0;
        end else begin
            read_present <= entry[3:2] == result_tag;
            read_data    <= entry[1:0];
        end
    end

endmodule

`default_nettype wire
