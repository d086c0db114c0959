// ============================================================================
// cluster_history.v
// Block RAM ring of recent clusters for readout
// ============================================================================

`default_nettype none

module cluster_history #(
    parameter DELAY = 13
) (
    input  wire         clock,
    input  wire         reset,

    input  wire [519:0] body,
    input  wire [7:0]   record_valid,
    input  wire [23:0]  record_flags,
    input  wire [7:0]   record_newest,
    input  wire [7:0]   record_frame,

    input  wire         read_clock,
    input  wire         read_enable,
    input  wire [8:0]   read_address,
    output reg  [71:0]  read_data,

    output reg  [9:0]   write_pointer,

    output reg          loss_valid,
    output reg  [5:0]   loss_block,
    output reg  [7:0]   loss_frames
);

    // ------------------------------------------------------------------------
    // Arrival slots
    // ------------------------------------------------------------------------

    // Every cycle's record bodies are written to slot arrival of their
    // engine's body RAM, and a record that enters its queue DELAY cycles
    // later carries only that slot and its flags. A body is read when its
    // entry becomes the head, at most DELAY + 16 x 9 = 157 cycles after it
    // was written (16 entries ahead, and a queue with entries is granted at
    // least once in every nine cycles), so 256 slots are never overwritten
    // before they are read.
    localparam [7:0] DELAY_SLOTS = DELAY;

    reg  [7:0] arrival;
    wire [7:0] entered = arrival - DELAY_SLOTS;

    always @(posedge clock) begin
        if (reset) begin
            arrival <= 8'd0;
        end else begin
            arrival <= arrival + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Engine queues
    // ------------------------------------------------------------------------

    // Each entry is {flags, slot}, and a record that finds its queue full is
    // refused. A registered head is refilled the cycle after it is taken, so
    // a queue is served at most every other cycle. The head body is the
    // block RAM's output register, two cycles after the refill, before it
    // can be granted. The read address holds the head's slot until the next
    // refill, so the register keeps the body, whose slot is rewritten only
    // 256 cycles after its arrival.
    reg  [7:0]   grant;
    wire [7:0]   head_valid;
    wire [543:0] head;
    wire [7:0]   refused;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : engine
            reg  [10:0] entries [0:15];
            reg  [4:0]  write_index;
            reg  [4:0]  read_index;
            reg  [7:0]  head_slot;
            reg  [2:0]  head_flags;
            reg         head_full;
            // Bits 71:65 are the unused top of the second block
            /* verilator lint_off UNUSEDSIGNAL */
            wire [71:0] head_body;
            /* verilator lint_on UNUSEDSIGNAL */

            wire        full   = write_index[4] != read_index[4] && write_index[3:0] == read_index[3:0];
            wire        filled = write_index != read_index;
            wire        refill = filled && (!head_full || grant[g]);
            wire [10:0] next   = entries[read_index[3:0]];
            wire [7:0]  slot   = refill ? next[7:0] : head_slot;

            map_ram low_half (
                .clock         (clock),
                .write_enable  (1'b1),
                .write_address ({1'b0, arrival}),
                .write_data    (body[65*g +: 36]),
                .read_address  ({1'b0, slot}),
                .read_data     (head_body[35:0])
            );

            map_ram high_half (
                .clock         (clock),
                .write_enable  (1'b1),
                .write_address ({1'b0, arrival}),
                .write_data    ({7'd0, body[65*g + 36 +: 29]}),
                .read_address  ({1'b0, slot}),
                .read_data     (head_body[71:36])
            );

            always @(posedge clock) begin
                if (record_valid[g] && !full) begin
                    entries[write_index[3:0]] <= {record_flags[3*g +: 3], entered};
                end
            end

            always @(posedge clock) begin
                if (reset) begin
                    write_index <= 5'd0;
                    read_index  <= 5'd0;
                    head_full   <= 1'b0;
                end else begin
                    if (record_valid[g] && !full) begin
                        write_index <= write_index + 5'd1;
                    end
                    if (refill) begin
                        read_index <= read_index + 5'd1;
                        head_full  <= 1'b1;
                    end else if (grant[g]) begin
                        head_full <= 1'b0;
                    end
                end
                if (refill) begin
                    head_slot  <= next[7:0];
                    head_flags <= next[10:8];
                end
            end

            assign refused[g]       = record_valid[g] && full;
            assign head_valid[g]    = head_full;
            assign head[68*g +: 68] = {head_body[64:0], head_flags};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin grant
    // ------------------------------------------------------------------------

    // priority_mask marks the engines from a start that rotates every cycle,
    // so that no queue waits more than eight grants.
    reg  [7:0] priority_mask;
    wire [7:0] eligible    = head_valid & ~grant;
    wire [7:0] upper       = eligible & priority_mask;
    wire [7:0] first_upper = upper & (~upper + 8'd1);
    wire [7:0] first_any   = eligible & (~eligible + 8'd1);
    wire [7:0] chosen      = |upper ? first_upper : first_any;

    always @(posedge clock) begin
        if (reset) begin
            grant         <= 8'd0;
            priority_mask <= 8'hFF;
        end else begin
            grant         <= chosen;
            priority_mask <= priority_mask[7] && !priority_mask[6] ? 8'hFF : {priority_mask[6:0], 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------

    reg        pick_valid;
    reg [67:0] pick;
    reg [67:0] selected;
    integer    k;

    always @(*) begin
        selected = 68'd0;
        for (k = 0; k < 8; k = k + 1) begin
            selected = selected | (head[68*k +: 68] & {68{grant[k]}});
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= |grant;
        end
        pick <= selected;
    end

    // ------------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------------

    reg [71:0] ring [0:511];
    reg [9:0]  write_count;

    always @(posedge clock) begin
        if (pick_valid) begin
            ring[write_count[8:0]] <= {4'b0000, pick};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            write_count   <= 10'd0;
            write_pointer <= 10'd0;
        end else begin
            if (pick_valid) begin
                write_count <= write_count + 10'd1;
            end
            write_pointer <= write_count ^ {1'b0, write_count[9:1]};
        end
    end

    always @(posedge read_clock) begin
        if (read_enable) begin
            read_data <= ring[read_address];
        end
    end

    // ------------------------------------------------------------------------
    // Loss notes
    // ------------------------------------------------------------------------

    // A refused record is noted against its own frame, record_frame (the
    // newer window frame) or the frame before it. The window moves on by
    // one frame every four cycles, and the older frame, which takes no more
    // records, is then closed. Each block of four closed frames is given
    // out with the block before it, so that any seven frames in a row lie
    // in the notes of two blocks. A record of neither window frame, which
    // only a load of the frame count can bring, is noted against the older
    // one. The refusals are registered as they leave the full test, which
    // follows the valid marks' RAM read, before they are combined.
    reg  [7:0] refused_seen;
    reg  [7:0] newest_seen;
    reg  [7:0] lost_window;

    always @(posedge clock) begin
        refused_seen <= refused;
        newest_seen  <= record_newest;
        lost_window  <= record_frame;
    end

    wire       newer_lost = |(refused_seen & newest_seen);
    wire       older_lost = |(refused_seen & ~newest_seen);

    reg  [7:0] window;
    reg        window_lost;
    reg        before_lost;
    reg  [2:0] block_lost;
    reg  [3:0] previous_block;
    wire [7:0] closing = window - 8'd1;

    initial begin
        block_lost     = 3'd0;
        previous_block = 4'd0;
    end

    always @(posedge clock) begin
        window     <= lost_window;
        loss_valid <= 1'b0;
        if (reset) begin
            window_lost <= 1'b0;
            before_lost <= 1'b0;
        end else if (lost_window != window) begin
            window_lost <= newer_lost;
            before_lost <= window_lost | older_lost;
            if (closing[1:0] == 2'd3) begin
                loss_valid     <= 1'b1;
                loss_block     <= closing[7:2];
                loss_frames    <= {before_lost, block_lost, previous_block};
                previous_block <= {before_lost, block_lost};
            end else begin
                block_lost[closing[1:0]] <= before_lost;
            end
        end else begin
            window_lost <= window_lost | newer_lost;
            before_lost <= before_lost | older_lost;
        end
    end

endmodule

`default_nettype wire
