// ======================================================================
// gray_sync.v  Gray-coded count into another domain
// ======================================================================
module gray_sync #(
    parameter WIDTH  = 32,
    parameter STAGED = 0
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] gray,
    output reg  [WIDTH-1:0] binary
);

    localparam GROUPS = (WIDTH + 3) / 4;

    reg  [WIDTH-1:0] gray_meta, gray_sync;
    always @(posedge clock) begin
        gray_meta <= gray;
        gray_sync <= gray_meta;
    end

    wire [WIDTH-1:0] decoded;

    genvar bit_index, group;
    generate
        if (STAGED) begin : staged
            // Decoded over two cycles for timing, where a count a cycle
            // later is safe. The first cycle takes the parity of each bit
            // up to the top of its group of four, the second adds the
            // parities of the groups above.
            reg  [WIDTH-1:0]  partial;
            wire [GROUPS-1:0] above;

            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : first
                localparam TOP = (bit_index / 4) * 4 + 3 < WIDTH ? (bit_index / 4) * 4 + 3 : WIDTH - 1;
                always @(posedge clock)
                    partial[bit_index] <= ^gray_sync[TOP:bit_index];
            end

            assign above[GROUPS-1] = 1'b0;
            for (group = 0; group < GROUPS - 1; group = group + 1) begin : groups
                assign above[group] = above[group + 1] ^ partial[4 * group + 4];
            end

            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : second
                assign decoded[bit_index] = partial[bit_index] ^ above[bit_index / 4];
            end
        end else begin : direct
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : decode
                assign decoded[bit_index] = ^gray_sync[WIDTH-1:bit_index];
            end
        end
    endgenerate

    always @(posedge clock)
        binary <= decoded;

endmodule
