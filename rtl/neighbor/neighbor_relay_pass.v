// =============================================================================
// neighbor_relay_pass.v
// Deadline tags and expired-entry pass of a relay queue
// =============================================================================

`default_nettype none

// The deadline tags sit in two copies of eight banks by sequence modulo 8.
// Each cycle one copy reads the aligned block of the read pointer and the
// other the block after it, and both compares are registered. The pointer
// moves by at most one block a cycle, so one of the two is its block in the
// next cycle. Entries from the tail on are registered as live, which also
// covers the entry written in the cycle of the compare. After a jump of the
// pointer nothing is passed for a cycle.
module neighbor_relay_pass (
    input  wire       clock,
    input  wire       hold,
    input  wire       jump,
    input  wire       step,
    input  wire       write,
    input  wire [6:0] tail,
    input  wire [3:0] deadline,
    input  wire [6:0] read,
    input  wire [3:0] number,
    input  wire       armed,
    output wire       skip,
    output wire [6:0] passed,
    output wire [3:0] skipped
);

    // compares of the last cycle, and which block the pointer is in now
    reg  [7:0] block_expired;
    reg  [7:0] after_expired;
    reg        in_block;
    reg        in_after;

    wire [3:0] read_block = read[6:3];
    wire       tail_here  = tail[6:3] == read_block && tail[2:0] >= read[2:0];
    wire       tail_after = tail[6:3] == read_block + 4'd1;
    wire [7:0] from_tail  = 8'hFF << tail[2:0];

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

            wire unwritten_this  = tail_here && from_tail[bank];
            wire unwritten_after = tail_here || (tail_after && from_tail[bank]);

            always @(posedge clock) begin
                block_expired[bank] <= armed && this_ahead[3] && !unwritten_this;
                after_expired[bank] <= armed && after_ahead[3] && !unwritten_after;
            end
        end
    endgenerate

    wire [7:0] stop = ~((in_block ? block_expired : 8'h00) | (in_after ? after_expired : 8'h00));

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

    wire crossing = (skip && first[3]) || (step && read[2:0] == 3'd7);

    always @(posedge clock) begin
        in_block <= !jump && !crossing;
        in_after <= !jump && crossing;
    end

    // count of the entries passed, a cycle late
    reg       passing;
    reg [3:0] passed_first;
    reg [2:0] passed_from;

    always @(posedge clock) begin
        passing      <= skip;
        passed_first <= first;
        passed_from  <= read[2:0];
    end

    assign skipped = passing ? passed_first - {1'b0, passed_from} : 4'd0;

    initial begin
        in_block = 1'b0;
        in_after = 1'b0;
        passing  = 1'b0;
    end

endmodule

`default_nettype wire
