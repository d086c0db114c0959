// =============================================================================
// neighbor_halo_fifo.v
// Halo record FIFO and fixed release into the core
// =============================================================================

`default_nettype none

// Thirty-two records in distributed RAM with Gray-coded pointers. The pointers
// are never reset, so neither side sees the other's pointer jump. A write
// side in reset accepts nothing, and a read side in reset, under discard or
// without a release timeline keeps draining and drops what it reads.
//
// Each record carries its superframe number modulo 4 and its slot (hits 0 to
// 2, status 3 to 12). Slot s of superframe q leaves in the cycle after
// release_number = q and release_slot = s, which counts 0 to 19. A record
// still missing then is late: it is dropped when it reaches the head and counted, and status leaves
// with code 3 until the receiver has been out of lock and locked again.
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
    input  wire [5:0]  clear_target,
    input  wire [39:0] sent_codes,
    input  wire        receiver_locked,
    output reg         halo_valid,
    output reg  [35:0] halo_record,
    output reg         late,
    output reg         double_hit
);

    (* ram_style = "distributed" *)
    reg [35:0] memory [0:31];

    reg [5:0] write_pointer;
    reg [5:0] write_gray;
    reg [5:0] read_pointer;
    reg [5:0] read_gray;

    initial begin
        write_pointer = 6'd0;
        write_gray    = 6'd0;
        read_pointer  = 6'd0;
        read_gray     = 6'd0;
        overflow      = 1'b0;
        halo_valid    = 1'b0;
        late          = 1'b0;
        double_hit    = 1'b0;
    end

    // =========================================================================
    // Write side
    // =========================================================================

    reg [5:0] read_gray_meta;
    reg [5:0] read_gray_sync;

    always @(posedge write_clock) begin
        read_gray_meta <= read_gray;
        read_gray_sync <= read_gray_meta;
    end

    // Room is judged from a read pointer one cycle older and one entry short,
    // so the write enable does not wait for the pointer compare. Reads only
    // add room, so the older pointer errs on the safe side.
    reg  [5:0] read_unwound;
    reg  [5:0] read_binary;
    reg        room;
    integer    bit_index;

    always @(*) begin
        read_unwound[5] = read_gray_sync[5];
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
            read_unwound[bit_index] = read_unwound[bit_index + 1] ^ read_gray_sync[bit_index];
    end

    always @(posedge write_clock)
        read_binary <= read_unwound;

    wire [5:0] write_next = write_pointer + 6'd1;
    wire [5:0] used       = write_pointer - read_binary;
    wire       full       = !room;
    wire       accept     = write_valid && !write_reset && room;

    initial room = 1'b0;

    always @(posedge write_clock)
        room <= (used < 6'd31);

    always @(posedge write_clock) begin
        if (accept) begin
            memory[write_pointer[4:0]] <= write_record;
            write_pointer              <= write_next;
            write_gray                 <= write_next ^ (write_next >> 1);
        end
        overflow <= write_valid && !write_reset && full;
    end

    // =========================================================================
    // Read side
    // =========================================================================

    reg [5:0] write_gray_meta;
    reg [5:0] write_gray_sync;

    always @(posedge read_clock) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
    end

    // The head record is held in a register ahead of the release logic, so
    // the distributed RAM read and the rows-seen read are not in one path.
    wire [5:0]  read_next = read_pointer + 6'd1;
    wire        stored    = (read_gray != write_gray_sync);
    reg         head_valid;
    reg  [35:0] head;
    wire        empty     = !head_valid;

    initial head_valid = 1'b0;

    // age 0 is the superframe being released, 1 and 2 are older, 3 is the next
    wire [1:0] age      = release_number - head[35:34];
    wire       on_slot  = ({1'b0, head[33:30]} == release_slot);
    wire       past     = ({1'b0, head[33:30]} <  release_slot);
    wire       draining = read_reset || discard || !release_valid;
    wire       due      = (age == 2'd0) && on_slot;
    wire       missed   = (age == 2'd1) || (age == 2'd2) || ((age == 2'd0) && past);
    wire       take     = !empty && (draining || due || missed);
    wire       is_hit   = (head[33:30] < 4'd3);

    wire        load      = stored && (!head_valid || take);

    always @(posedge read_clock) begin
        if (load) begin
            head         <= memory[read_pointer[4:0]];
            read_pointer <= read_next;
            read_gray    <= read_next ^ (read_next >> 1);
        end
        if (load)
            head_valid <= 1'b1;
        else if (take)
            head_valid <= 1'b0;
    end

    // status reads code 3 from a late record until the receiver relocks
    reg locked_meta, locked_sync;
    reg hold_three;
    reg seen_unlocked;

    always @(posedge read_clock) begin
        locked_meta <= receiver_locked;
        locked_sync <= locked_meta;
        if (read_reset) begin
            hold_three <= 1'b0;
        end else if (!empty && !draining && missed) begin
            hold_three    <= 1'b1;
            seen_unlocked <= 1'b0;
        end else if (hold_three) begin
            if (!locked_sync)
                seen_unlocked <= 1'b1;
            else if (seen_unlocked)
                hold_three <= 1'b0;
        end
    end

    initial hold_three = 1'b0;

    // first hit of a halo row in a frame, index frame mod 64
    (* ram_style = "distributed" *) reg [15:0] seen_rows [0:63];

    reg  [5:0]  clear_pointer;
    wire [5:0]  head_index  = head[28:23];
    wire [3:0]  head_row    = head[22:19];
    wire [15:0] head_seen   = seen_rows[head_index];
    wire        deliver     = !empty && !draining && due;
    // A double hit writes back the same row set, so the write enable does
    // not wait for the table read.
    wire        first_hit   = !head_seen[head_row];
    wire        hit_write   = deliver && is_hit;
    wire        clearing    = !hit_write && (clear_pointer != clear_target);

    always @(posedge read_clock) begin
        if (hit_write)
            seen_rows[head_index] <= head_seen | (16'd1 << head_row);
        else if (clearing)
            seen_rows[clear_pointer] <= 16'd0;

        if (read_reset)
            clear_pointer <= clear_target + 6'd2;
        else if (clearing)
            clear_pointer <= clear_pointer + 6'd1;
    end

    // status of slots 3 to 7 is that of superframe q, 8 to 12 that of q - 1
    wire [2:0] code_slot   = head[32:30] - (head[33] ? 3'd0 : 3'd3);
    wire [1:0] code_number = (head[33:30] >= 4'd8) ? head[35:34] - 2'd1 : head[35:34];
    wire [9:0] code_group  = sent_codes[10 * code_number +: 10];
    wire [1:0] sent_code   = code_group[9 - 2 * code_slot -: 2];

    // hits {1, frame, row, energy, time, 5 zero}, status {0, frame, received,
    // sent, final, 23 zero}, final set for slots 8 to 12
    always @(posedge read_clock) begin
        halo_valid <= deliver && (!is_hit || first_hit);
        double_hit <= deliver && is_hit && !first_hit;
        late       <= !empty && !draining && missed;
        if (is_hit)
            halo_record <= {1'b1, head[29:0], 5'd0};
        else
            halo_record <= {1'b0, head[29:23], hold_three ? 2'd3 : head[22:21], sent_code, head[33], 23'd0};
    end

`ifdef SIMULATION
    // The release point must leave margin over the worst crossing latency
    always @(posedge read_clock) begin
        if (!empty && !draining && missed)
            $display("ERROR %m: halo record of superframe %0d mod 4, slot %0d, missed its release point at %0t",
                     head[35:34], head[33:30], $time);
    end
`endif

endmodule

`default_nettype wire
