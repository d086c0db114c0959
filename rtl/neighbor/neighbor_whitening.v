// =============================================================================
// neighbor_whitening.v
// Superframe whitening sequence from its number
// =============================================================================

`default_nettype none

// The seed of the next superframe takes 48 register steps, six per cycle, so
// hash_start must come at least 9 cycles before sequence_start. Six steps
// leave room for a seed started as late as send cycle 14, which the sender
// needs when it takes up a new board time.
module neighbor_whitening (
    input  wire        clock,
    input  wire [15:0] number,
    input  wire        hash_start,
    input  wire        sequence_start,
    input  wire        sequence_step,
    output wire        seed_ready,
    output wire [3:0]  nibble
);

    function automatic [16:0] mix;
        input [16:0] state;
        input        value;
        begin
            mix = {state[15:0], state[16] ^ state[13] ^ value ^ (state[4] & state[11])
                                ^ (state[7] & state[9])};
        end
    endfunction

    // =========================================================================
    // Seed
    // =========================================================================

    reg [16:0] hash;
    reg [15:0] bits_left;
    reg [3:0]  steps_left;

    always @(posedge clock) begin
        if (hash_start) begin
            hash       <= 17'h00001;
            bits_left  <= number;
            steps_left <= 4'd8;
        end else if (steps_left != 4'd0) begin
            hash       <= mix(mix(mix(mix(mix(mix(hash, bits_left[15]), bits_left[14]), bits_left[13]),
                                      bits_left[12]), bits_left[11]), bits_left[10]);
            bits_left  <= {bits_left[9:0], 6'd0};
            steps_left <= steps_left - 4'd1;
        end
    end

    initial steps_left = 4'd0;

    assign seed_ready = (steps_left == 4'd0);

    // =========================================================================
    // Sequence, four bits a cycle
    // =========================================================================

    reg [16:0] stream;

    always @(posedge clock) begin
        if (sequence_start)
            stream <= hash | 17'h10000;
        else if (sequence_step)
            stream <= {stream[12:0], stream[16] ^ stream[13], stream[15] ^ stream[12],
                       stream[14] ^ stream[11], stream[13] ^ stream[10]};
    end

    assign nibble = stream[16:13];

endmodule

`default_nettype wire
