// ============================================================================
// hit_history.v
// Hit records of two links and their tower map scan
// ============================================================================

`default_nettype none

module hit_history #(
    parameter PAIR = 0
) (
    input  wire        clock,
    input  wire        reset,

    input  wire [1:0]  record_valid,
    // Status records and the eligible superframe are not kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0] record,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [17:0] write_counts,

    input  wire        load_begin,
    input  wire        load_end,
    input  wire [17:0] note,
    input  wire        start,
    input  wire [6:0]  match_frame,
    output wire        found_valid,
    output reg  [7:0]  found_position,
    output reg  [31:0] found_hit,
    input  wire        found_taken,
    output wire        busy,
    output reg         damaged
);

    // ------------------------------------------------------------------------
    // Write port shared by the two links
    // ------------------------------------------------------------------------

    // Entry {lost mark, frame mod 128, index, energy, raw time}. A link that
    // sends while its held record still waits loses the new one, and the
    // held record, stored in the next cycle, carries the lost mark. Each link
    // delivers at most one hit per slot, so this needs records of both links
    // in two cycles running.
    (* ram_style = "block", no_rw_check *)
    reg  [31:0] entries [0:511];

    reg  [1:0]  held_valid;
    reg  [61:0] held_data;
    reg  [1:0]  lost;
    reg  [8:0]  count [0:1];
    reg         turn;

    initial begin
        held_valid = 2'b00;
        lost       = 2'b00;
        count[0]   = 9'd0;
        count[1]   = 9'd0;
        turn       = 1'b0;
    end

    wire [1:0]  arriving = record_valid & {record[71], record[35]};
    wire [61:0] incoming = {record[40 +: 31], record[4 +: 31]};

    reg         write_valid;
    reg         select;
    reg         bypass;

    always @(*) begin
        write_valid = 1'b1;
        bypass      = 1'b0;
        if (held_valid == 2'b11) begin
            select = turn;
        end else if (held_valid[0]) begin
            select = 1'b0;
        end else if (held_valid[1]) begin
            select = 1'b1;
        end else begin
            bypass = 1'b1;
            select = !arriving[0];
            write_valid = |arriving;
        end
    end

    wire [30:0] written = bypass ? incoming[31*select +: 31] : held_data[31*select +: 31];
    wire [7:0]  written_slot = count[select][7:0];

    always @(posedge clock) begin
        if (write_valid) begin
            entries[{select, written_slot}] <= {lost[select], written};
        end
    end

    integer x;

    always @(posedge clock) begin
        turn <= !turn;
        for (x = 0; x < 2; x = x + 1) begin
            if (write_valid && select == x[0]) begin
                count[x] <= count[x] + 9'd1;
                lost[x]  <= 1'b0;
                if (!bypass) begin
                    held_valid[x]         <= arriving[x];
                    held_data[31*x +: 31] <= incoming[31*x +: 31];
                end
            end else if (held_valid[x]) begin
                if (arriving[x]) begin
                    lost[x] <= 1'b1;
                end
            end else if (arriving[x]) begin
                held_valid[x]         <= 1'b1;
                held_data[31*x +: 31] <= incoming[31*x +: 31];
            end
        end
        if (reset) begin
            held_valid <= 2'b00;
        end
    end

    assign write_counts = {count[1], count[0]};

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    reg         scanning;
    reg         link;
    reg  [8:0]  position;
    reg  [8:0]  begin_second;
    reg  [17:0] ends;
    // Each scan keeps its own copy of the wanted frame, next to its compare
    (* keep *)
    reg  [6:0]  wanted;
    reg         pending;
    reg         pending_link;
    reg         overwritten;
    reg  [31:0] read_data;
    reg         held;
    reg  [6:0]  held_frame;
    reg         held_overwritten;

    // The records left on the current link are counted down, so that the
    // scan's enable does not wait for a compare of positions
    reg  [8:0]  left;
    reg         any_left;
    wire        more        = scanning && any_left;
    // A record is overwritten once 256 later ones of its link are stored.
    // Its age is taken when it is read, one record short of that, because
    // one more can be stored in the cycle of the read.
    wire [8:0]  age         = count[link] - position;
    // Every record used is held, and its frame is compared in the next
    // cycle, so that the block RAM output reaches only registers. A held
    // record that does not match is replaced by the next.
    assign found_valid      = held && !held_overwritten && held_frame == wanted;
    wire        consume     = pending && (!found_valid || found_taken);
    wire        issue       = more && (!pending || consume);

    always @(posedge clock) begin
        if (issue) begin
            read_data <= entries[{link, position[7:0]}];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            scanning    <= 1'b0;
            pending     <= 1'b0;
            held        <= 1'b0;
            damaged     <= 1'b0;
        end else begin
            // The write positions of both links at the first and last block
            if (load_begin) begin
                position     <= note[8:0];
                begin_second <= note[17:9];
            end
            if (load_end) begin
                ends <= note;
            end

            if (start) begin
                scanning <= 1'b1;
                link     <= 1'b0;
                wanted   <= match_frame;
                damaged  <= 1'b0;
                left     <= ends[8:0] - position;
                any_left <= ends[8:0] != position;
            end else if (issue) begin
                position <= position + 9'd1;
                left     <= left - 9'd1;
                any_left <= left != 9'd1;
            end else if (scanning && !more) begin
                if (link) begin
                    scanning <= 1'b0;
                end else begin
                    link     <= 1'b1;
                    position <= begin_second;
                    left     <= ends[17:9] - begin_second;
                    any_left <= ends[17:9] != begin_second;
                end
            end

            if (issue) begin
                pending      <= 1'b1;
                pending_link <= link;
                overwritten  <= age >= 9'd255;
            end else if (consume) begin
                pending <= 1'b0;
            end

            if (consume && (overwritten || read_data[31])) begin
                damaged <= 1'b1;
            end

            if (start) begin
                held <= 1'b0;
            end else if (consume) begin
                held <= 1'b1;
            end else if (found_taken) begin
                held <= 1'b0;
            end
        end
    end

    // Position p = 8 index + link
    always @(posedge clock) begin
        if (consume) begin
            held_frame       <= read_data[30:24];
            held_overwritten <= overwritten;
            found_position   <= {read_data[23:19], PAIR[1:0], pending_link};
            found_hit        <= {read_data[23:19], PAIR[1:0], pending_link, read_data[18:0], 5'd0};
        end
    end

    assign busy = scanning || pending || found_valid;

endmodule

`default_nettype wire
