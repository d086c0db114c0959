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
    output reg                clearing,

    input  wire [ADDRESS-1:0] read_address,
    output reg  [17:0]        read_data
);

    localparam BINS = 1 << ADDRESS;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Port A reads a bin, and writes its count two cycles later, so the
    // next read of a three-cycle sequence sees it. Port B serves the
    // register reads.
    (* ram_style = "block" *)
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
        clearing    = 1'b0;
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
    reg  [ADDRESS-1:0] clear_address;
    reg  [17:0]        present;
    reg  [17:0]        updated;

    initial begin
        step = 2'd0;
    end

    wire               take          = step == 2'd0 && !empty && !clearing;
    wire [ADDRESS-1:0] port_address  = clearing ? clear_address : step == 2'd2 ? bin : queue[queue_read[2:0]];
    wire               port_write    = clearing || step == 2'd2;
    wire [17:0]        port_data     = clearing ? 18'd0 : updated;

    always @(posedge clock) begin
        if (port_write) begin
            counts[port_address] <= port_data;
        end
        present   <= counts[port_address];
        read_data <= counts[read_address];
    end

    always @(posedge clock) begin
        queue_write <= queue_write + {3'd0, push};
        updated     <= &present ? present : present + 18'd1;

        if (clear_start) begin
            clearing      <= 1'b1;
            clear_address <= {ADDRESS{1'b0}};
            queue_read    <= queue_write;
            step          <= 2'd0;
        end else if (clearing) begin
            clear_address <= clear_address + {{(ADDRESS-1){1'b0}}, 1'b1};
            if (&clear_address) begin
                clearing <= 1'b0;
            end
        end else if (take) begin
            bin        <= queue[queue_read[2:0]];
            queue_read <= queue_read + 4'd1;
            step       <= 2'd1;
        end else if (step != 2'd0) begin
            step <= step == 2'd2 ? 2'd0 : 2'd2;
        end
    end

endmodule

`default_nettype wire
