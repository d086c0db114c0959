// ======================================================================
// host_buffer.v  Two-clock frame buffer, one block RAM
// ======================================================================
`default_nettype none

module host_buffer (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [17:0] write_data,

    input  wire        read_clock,
    input  wire [9:0]  read_address,
    output reg  [17:0] read_data
);

    reg [17:0] memory [0:1023];

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clock)
        read_data <= memory[read_address];

endmodule
`default_nettype wire
