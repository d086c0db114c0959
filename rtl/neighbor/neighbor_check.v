// =============================================================================
// neighbor_check.v
// CRC-2 step over one nibble of a superframe
// =============================================================================

`default_nettype none

// Polynomial x^2 + x + 1, most significant bit first. half is the state after
// the first two bits of the nibble, which the last nibble of a superframe
// needs because its low two bits are the check itself.
module neighbor_check (
    input  wire [1:0] state,
    input  wire [3:0] nibble,
    output wire [1:0] half,
    output wire [1:0] full
);

    function automatic [1:0] step;
        input [1:0] value;
        input       data;
        reg         feedback;
        begin
            feedback = value[1] ^ data;
            step     = {value[0], 1'b0} ^ {feedback, feedback};
        end
    endfunction

    assign half = step(step(state, nibble[3]), nibble[2]);
    assign full = step(step(half, nibble[1]), nibble[0]);

endmodule

`default_nettype wire
