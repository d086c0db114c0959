// =============================================================================
// tb_halo_release.v
// Halo FIFO release points and late records
// =============================================================================

`timescale 1ns / 1ps

// Superframe q's 13 records are written during the release window of q - 1,
// except those of LATE_SUPERFRAME, which come during their own, and those of
// the superframe after it, which follow them at once. The receiver reports
// no lock from LATE_SUPERFRAME + 2 to LATE_SUPERFRAME + 4. Every record
// released is logged with its release slot.
module tb_halo_release;

    parameter integer SUPERFRAMES     = 16;
    parameter integer LATE_SUPERFRAME = 4;

    reg write_clock = 1'b0;
    reg read_clock  = 1'b0;

    always #(10.0 / 3.0) write_clock = !write_clock;
    always #4.0           read_clock  = !read_clock;

    // release timeline, 20 core cycles per superframe
    reg       release_valid = 1'b0;
    reg [1:0] release_number = 2'd0;
    reg [4:0] release_slot = 5'd0;
    integer   superframe = 0;

    always @(posedge read_clock) begin
        if (release_valid) begin
            if (release_slot == 5'd19) begin
                release_slot   <= 5'd0;
                release_number <= release_number + 2'd1;
                superframe     <= superframe + 1;
            end else begin
                release_slot <= release_slot + 5'd1;
            end
        end
    end

    reg        write_valid = 1'b0;
    reg [35:0] write_record = 36'd0;

    // one record per link cycle: hits of frame 5 q in rows 0 to 2 with two
    // in row 1, then status of frames 5 q + slot with code 0
    task automatic put;
        input integer q;
        integer slot;
        begin
            for (slot = 0; slot < 13; slot = slot + 1) begin
                @(posedge write_clock);
                write_valid <= 1'b1;
                if (slot < 3)
                    write_record <= {q[1:0], 4'(slot), 7'(5 * q), 4'(slot == 2 ? 1 : slot), 13'd100, 6'(slot)};
                else
                    write_record <= {q[1:0], 4'(slot), 7'(5 * q + slot), 2'd0, 21'd0};
            end
            @(posedge write_clock);
            write_valid <= 1'b0;
        end
    endtask

    integer q;

    reg read_reset = 1'b1;

    initial begin
        repeat (4) @(posedge read_clock);
        read_reset    = 1'b0;
        release_valid = 1'b1;
        for (q = 1; q < SUPERFRAMES; q = q + 1) begin
            if (q == LATE_SUPERFRAME)
                wait (superframe == q && release_slot == 5'd1);
            else if (q != LATE_SUPERFRAME + 1)
                wait (superframe >= q - 1);
            put(q);
        end
        wait (superframe == SUPERFRAMES + 1);
        $display("END");
        $finish;
    end

    wire        halo_valid;
    wire [35:0] halo_record;
    wire        late;
    wire        double_hit;
    wire        locked = (superframe < LATE_SUPERFRAME + 2) || (superframe > LATE_SUPERFRAME + 4);
    integer     tick = 0;

    // the frame count moves one frame per four core cycles
    always @(posedge read_clock)
        tick <= tick + 1;

    neighbor_halo_fifo fifo (
        .write_clock    (write_clock),
        .write_reset    (1'b0),
        .write_valid    (write_valid),
        .write_record   (write_record),
        /* verilator lint_off PINCONNECTEMPTY */
        .overflow       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_clock     (read_clock),
        .read_reset     (read_reset),
        .discard        (1'b0),
        .release_valid  (release_valid),
        .release_number (release_number),
        .release_slot   (release_slot),
        .clear_target   (6'(tick / 4 + 5)),
        .sent_codes     (40'h55555_55555),
        .receiver_locked (locked),
        .halo_valid     (halo_valid),
        .halo_record    (halo_record),
        .late           (late),
        .double_hit     (double_hit)
    );

    // the slot seen here is one past the decision slot
    always @(posedge read_clock) begin
        if (halo_valid)
            $display("R %0d %0d %h", superframe, release_slot, halo_record);
        if (late)
            $display("L %0d %0d", superframe, release_slot);
        if (double_hit)
            $display("D %0d %0d", superframe, release_slot);
    end

endmodule
