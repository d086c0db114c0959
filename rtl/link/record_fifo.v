// =============================================================================
// record_fifo.v
// Block RAM record FIFO with Gray-coded pointers
// =============================================================================

`default_nettype none

module record_fifo (
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        write_enable,
    input  wire [35:0] write_data,
    output reg         overflow,

    input  wire        read_clock,
    input  wire        read_reset,
    output reg         read_valid,
    output reg  [35:0] read_data
);

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    reg [35:0] memory [0:511];

    // Pointers are never reset. A reset on one side stops its traffic, and a
    // read side in reset drains whatever the write side still adds, so the
    // two pointers never need a common reset.
    reg [9:0] write_pointer;
    reg [9:0] write_gray;
    reg [9:0] read_pointer;
    reg [9:0] read_gray;

    initial begin
        write_pointer = 10'd0;
        write_gray    = 10'd0;
        read_pointer  = 10'd0;
        read_gray     = 10'd0;
    end

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    reg [9:0] read_gray_meta;
    reg [9:0] read_gray_sync;

    always @(posedge write_clock) begin
        read_gray_meta <= read_gray;
        read_gray_sync <= read_gray_meta;
    end

    wire [9:0] write_next = write_pointer + 10'd1;
    wire [9:0] full_gray  = {~read_gray_sync[9:8], read_gray_sync[7:0]};

    // The compare is kept as five two-bit groups and one AND, because
    // synthesis otherwise chains it through five LUTs into the write
    // enable of the block RAM.
    (* keep *) wire [4:0] full_group;

    genvar group;
    generate
        for (group = 0; group < 5; group = group + 1) begin : full_compare
            assign full_group[group] = (write_gray[2*group +: 2] == full_gray[2*group +: 2]);
        end
    endgenerate

    wire       full       = &full_group;
    wire       accept     = write_enable && !write_reset && !full;

    always @(posedge write_clock) begin
        if (accept) begin
            memory[write_pointer[8:0]] <= write_data;
            write_pointer              <= write_next;
            write_gray                 <= write_next ^ (write_next >> 1);
        end
    end

    initial overflow = 1'b0;

    always @(posedge write_clock) begin
        if (write_enable && full)
            overflow <= 1'b1;
        else if (write_reset)
            overflow <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    reg [9:0] write_gray_meta;
    reg [9:0] write_gray_sync;

    always @(posedge read_clock) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
    end

    wire [9:0] read_next = read_pointer + 10'd1;
    wire       empty     = (read_gray == write_gray_sync);
    wire       fetch     = !empty;

    always @(posedge read_clock) begin
        if (fetch) begin
            read_pointer <= read_next;
            read_gray    <= read_next ^ (read_next >> 1);
        end
    end

    always @(posedge read_clock) begin
        if (fetch)
            read_data <= memory[read_pointer[8:0]];
    end

    always @(posedge read_clock) begin
        if (read_reset)
            read_valid <= 1'b0;
        else
            read_valid <= fetch;
    end

endmodule

`default_nettype wire
