// ======================================================================
// host_crc.v  Ethernet CRC-32, one byte a step
// ======================================================================
`default_nettype none

module host_crc (
    input  wire [31:0] value,
    input  wire [7:0]  octet,
    output reg  [31:0] next
);

    integer step;

    always @(*) begin
        next = value ^ {24'd0, octet};
        for (step = 0; step < 8; step = step + 1)
            next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    end

endmodule
`default_nettype wire
