// =============================================================================
// neighbor_relay_pass.v
// Deadline tags and expired-entry pass of a relay queue
// =============================================================================

`default_nettype none

// The deadline tags sit in two copies of eight banks by sequence modulo 8.
// Each cycle one copy reads the aligned block of the read pointer and the
// other the block after it, and both compares are registered. The pointer
// moves by at most one block a cycle, so one of the two is its block in the
// next cycle. After a jump of the pointer neither matches, and nothing is
// passed for a cycle.
module neighbor_relay_pass (
    input  wire       clock,
    input  wire       hold,
    input  wire       write,
    input  wire [6:0] tail,
    input  wire [3:0] deadline,
    input  wire [6:0] read,
    input  wire [3:0] number,
    input  wire       armed,
    output wire       skip,
    output wire [6:0] passed,
    output reg  [3:0] skipped
);

    // compares of the last cycle
    reg  [3:0] block;
    reg  [3:0] block_after;
    reg  [7:0] block_expired;
    reg  [7:0] after_expired;

    wire [3:0] read_block = read[6:3];
    wire [7:0] expired_now;
    wire       write_this  = write && tail[6:3] == read_block;
    wire       write_after = write && tail[6:3] == read_block + 4'd1;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : tag_bank
            (* ram_style = "distributed" *) reg [3:0] this_tags [0:15];
            (* ram_style = "distributed" *) reg [3:0] after_tags [0:15];

            always @(posedge clock) begin
                if (write && tail[2:0] == bank) begin
                    this_tags[tail[6:3]]  <= deadline;
                    after_tags[tail[6:3]] <= deadline;
                end
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0] this_ahead  = this_tags[read_block] - number;
            wire [3:0] after_ahead = after_tags[read_block + 4'd1] - number;
            /* verilator lint_on UNUSEDSIGNAL */

            // the entry written in this cycle is read old, and is live
            wire fresh_this  = write_this && tail[2:0] == bank;
            wire fresh_after = write_after && tail[2:0] == bank;

            always @(posedge clock) begin
                block_expired[bank] <= armed && this_ahead[3] && !fresh_this;
                after_expired[bank] <= armed && after_ahead[3] && !fresh_after;
            end

            assign expired_now[bank] = (read_block == block) ? block_expired[bank]
                                     : (read_block == block_after) ? after_expired[bank] : 1'b0;
        end
    endgenerate

    always @(posedge clock) begin
        block       <= read_block;
        block_after <= read_block + 4'd1;
    end

    // entries from the tail on are not written yet
    wire       end_block = tail[6:3] == read_block && tail[2:0] >= read[2:0];
    wire [7:0] stop      = ~expired_now | (end_block ? 8'hFF << tail[2:0] : 8'h00);

    // first stop at or after the pointer, 8 if none
    reg  [7:0] masked;
    reg  [3:0] first;
    integer    position;

    always @(*) begin
        masked = stop & (8'hFF << read[2:0]);
        first  = 4'd8;
        for (position = 7; position >= 0; position = position - 1)
            if (masked[position])
                first = position[3:0];
    end

    assign skip   = !hold && !stop[read[2:0]];
    assign passed = first[3] ? {read_block + 4'd1, 3'd0} : {read_block, first[2:0]};

    always @(posedge clock)
        skipped <= skip ? first - {1'b0, read[2:0]} : 4'd0;

    initial skipped = 4'd0;

endmodule

`default_nettype wire
