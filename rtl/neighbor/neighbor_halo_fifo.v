// =============================================================================
// neighbor_halo_fifo.v
// Halo record FIFO and fixed release into the core
// =============================================================================

`default_nettype none

// Sixteen records in distributed RAM with Gray-coded pointers. The pointers
// are never reset, so neither side sees the other's pointer jump. A write
// side in reset accepts nothing, and a read side in reset, under discard or
// without a release timeline keeps draining and drops what it reads.
//
// Each record carries its superframe number modulo 4 and its slot (status 0
// to 4, hit 5 to 7). Slot s of superframe q leaves in the cycle after
// release_number = q and release_slot = s. A record still missing then is
// late: it is dropped when it reaches the head and counted, and the status
// records of the window in which it is found and of the eight windows after
// it leave with code 3, so the side is invalid for every frame that the
// lost record could belong to.
module neighbor_halo_fifo (
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        write_valid,
    input  wire [35:0] write_record,
    output reg         overflow,

    input  wire        read_clock,
    input  wire        read_reset,
    input  wire        discard,
    input  wire        release_valid,
    input  wire [1:0]  release_number,
    input  wire [4:0]  release_slot,
    output reg         halo_valid,
    output reg  [35:0] halo_record,
    output reg         late
);

    (* ram_style = "distributed" *)
    reg [35:0] memory [0:15];

    reg [4:0] write_pointer;
    reg [4:0] write_gray;
    reg [4:0] read_pointer;
    reg [4:0] read_gray;

    initial begin
        write_pointer = 5'd0;
        write_gray    = 5'd0;
        read_pointer  = 5'd0;
        read_gray     = 5'd0;
        overflow      = 1'b0;
        halo_valid    = 1'b0;
        late          = 1'b0;
    end

    // =========================================================================
    // Write side
    // =========================================================================

    reg [4:0] read_gray_meta;
    reg [4:0] read_gray_sync;

    always @(posedge write_clock) begin
        read_gray_meta <= read_gray;
        read_gray_sync <= read_gray_meta;
    end

    wire [4:0] write_next = write_pointer + 5'd1;
    wire       full       = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
    wire       accept     = write_valid && !write_reset && !full;

    always @(posedge write_clock) begin
        if (accept) begin
            memory[write_pointer[3:0]] <= write_record;
            write_pointer              <= write_next;
            write_gray                 <= write_next ^ (write_next >> 1);
        end
        overflow <= write_valid && !write_reset && full;
    end

    // =========================================================================
    // Read side
    // =========================================================================

    reg [4:0] write_gray_meta;
    reg [4:0] write_gray_sync;

    always @(posedge read_clock) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
    end

    wire [4:0]  read_next = read_pointer + 5'd1;
    wire        empty     = (read_gray == write_gray_sync);
    wire [35:0] head      = memory[read_pointer[3:0]];

    // age 0 is the superframe being released, 1 and 2 are older, 3 is the next
    wire [1:0] age      = release_number - head[35:34];
    wire       on_slot  = ({2'd0, head[33:31]} == release_slot);
    wire       past     = ({2'd0, head[33:31]} <  release_slot);
    wire       draining = read_reset || discard || !release_valid;
    wire       due      = (age == 2'd0) && on_slot;
    wire       missed   = (age == 2'd1) || (age == 2'd2) || ((age == 2'd0) && past);
    wire       take     = !empty && (draining || due || missed);

    // superframes whose status leaves as code 3 after a late record
    reg [3:0] late_hold;

    initial late_hold = 4'd0;

    always @(posedge read_clock) begin
        if (take) begin
            read_pointer <= read_next;
            read_gray    <= read_next ^ (read_next >> 1);
        end

        // counted down after the status slots of each window
        if (!empty && !draining && missed)
            late_hold <= 4'd9;
        else if (release_slot == 5'd5 && late_hold != 4'd0)
            late_hold <= late_hold - 4'd1;

        // hit and status records keep their fields in place, five zero bits below
        halo_valid  <= !empty && !draining && due;
        late        <= !empty && !draining && missed;
        halo_record <= {head[30:0], 5'd0};
        if (!head[30] && late_hold != 4'd0)
            halo_record[27:26] <= 2'd3;
    end

`ifdef SIMULATION
    // The release point must leave margin over the worst crossing latency
    always @(posedge read_clock) begin
        if (!empty && !draining && missed)
            $display("ERROR %m: halo record of superframe %0d mod 4, slot %0d, missed its release point at %0t",
                     head[35:34], head[33:31], $time);
    end
`endif

endmodule

`default_nettype wire
