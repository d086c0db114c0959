// ======================================================================
// host_buffer.v  Dual-clock record buffer of 1,024 words
// ======================================================================
module host_buffer (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [15:0] write_data,
    input  wire [10:0] write_commit,
    output wire [10:0] write_release,

    input  wire        read_clock,
    input  wire [9:0]  read_address,
    output reg  [15:0] read_data,
    input  wire [10:0] read_release,
    output wire [10:0] read_commit
);

    // ------------------------------------------------------------------
    // Block RAM
    // ------------------------------------------------------------------
    reg [15:0] memory [0:1023];

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clock)
        read_data <= memory[read_address];

    // ------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------
    // A pointer jumps by a whole record, so it crosses by handshake
    value_handshake commit_crossing (
        .source_clock        (write_clock),
        .source_value        (write_commit),
        .destination_clock   (read_clock),
        .destination_value   (read_commit)
    );

    value_handshake release_crossing (
        .source_clock        (read_clock),
        .source_value        (read_release),
        .destination_clock   (write_clock),
        .destination_value   (write_release)
    );

endmodule
