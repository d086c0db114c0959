// ============================================================================
// histogram_array.v
// Saturating counter array with its record queue
// ============================================================================

`default_nettype none

module histogram_array #(
    parameter ADDRESS = 11
) (
    input  wire               clock,

    input  wire               record_valid,
    input  wire [ADDRESS-1:0] record_bin,
    output wire               lost,

    input  wire               clear_start,
    input  wire               clearing,
    input  wire [ADDRESS-1:0] clear_address,

    input  wire               read_request,
    input  wire               read_capture,
    input  wire [ADDRESS-1:0] read_address,
    output wire [17:0]        read_data
);

    localparam BINS = 1 << ADDRESS;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // A bin is read, and its count written two cycles later, so the next
    // read of a three-cycle sequence sees it. A register read takes the
    // read port for one cycle, in which no sequence starts, and a count
    // write to the bin being read waits a cycle, because a block RAM read
    // that meets a write of its address on the other port is undefined.
    // The count register also takes the register read in the next cycle
    // and holds it for one cycle more, because no sequence can load it
    // then, so the block RAM output reaches only this register.
    (* ram_style = "block", no_rw_check *)
    reg  [17:0] counts [0:BINS-1];

    integer n;

    initial begin
        for (n = 0; n < BINS; n = n + 1) begin
            counts[n] = 18'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Queue of bins
    // ------------------------------------------------------------------------

    reg  [ADDRESS-1:0] queue [0:7];
    reg  [3:0]         queue_write;
    reg  [3:0]         queue_read;

    initial begin
        queue_write = 4'd0;
        queue_read  = 4'd0;
    end

    wire full  = (queue_write ^ queue_read) == 4'b1000;
    wire empty = queue_write == queue_read;
    wire push  = record_valid && !clearing && !clear_start && !full;

    assign lost = record_valid && !clearing && !clear_start && full;

    always @(posedge clock) begin
        if (push) begin
            queue[queue_write[2:0]] <= record_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write sequence and clear
    // ------------------------------------------------------------------------

    reg  [1:0]         step;
    reg  [ADDRESS-1:0] bin;
    reg  [17:0]        memory_data;
    reg  [17:0]        present;

    initial begin
        step = 2'd0;
    end

    wire               take          = step == 2'd0 && !empty && !clearing && !read_request;
    wire [ADDRESS-1:0] write_address = clearing ? clear_address : bin;
    // The count is zero while a clear runs, and stops at its top
    wire [17:0]        updated       = present + {17'd0, !(&present) && !clearing};
    wire               collision     = read_request && read_address == bin;
    wire               write_enable  = clearing || (step == 2'd2 && !collision);
    wire [ADDRESS-1:0] port_address  = read_request ? read_address : queue[queue_read[2:0]];

    always @(posedge clock) begin
        if (write_enable) begin
            counts[write_address] <= updated;
        end
        memory_data <= counts[port_address];
    end

    assign read_data = present;

    always @(posedge clock) begin
        queue_write <= queue_write + {3'd0, push};
        if (clear_start || clearing) begin
            present <= 18'd0;
        end else if (step == 2'd1 || read_capture) begin
            present <= memory_data;
        end

        if (clear_start) begin
            queue_read <= queue_write;
            step       <= 2'd0;
        end else if (take) begin
            bin        <= queue[queue_read[2:0]];
            queue_read <= queue_read + 4'd1;
            step       <= 2'd1;
        end else if (step == 2'd1 || (step == 2'd2 && !collision)) begin
            step <= step == 2'd2 ? 2'd0 : 2'd2;
        end
    end

endmodule

`default_nettype wire
