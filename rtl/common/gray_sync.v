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

    reg [WIDTH-1:0] gray_meta, gray_sync;
    always @(posedge clock) begin
        gray_meta <= gray;
        gray_sync <= gray_meta;
    end

    integer bit_index;
    reg [WIDTH-1:0] decoded;

    generate
        if (STAGED) begin : staged
            // Decoded over two cycles for timing, where a count a cycle
            // later is safe. The first cycle takes the parity of each bit
            // up to the top of its group of four, the second adds the
            // parities of the groups above.
            reg [WIDTH-1:0] partial_next, partial;
            integer         other;

            always @(*) begin
                for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                    partial_next[bit_index] = 1'b0;
                    for (other = bit_index; other < WIDTH; other = other + 1)
                        if (other / 4 == bit_index / 4)
                            partial_next[bit_index] = partial_next[bit_index] ^ gray_sync[other];
                end
            end

            always @(posedge clock)
                partial <= partial_next;

            always @(*) begin
                for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                    decoded[bit_index] = partial[bit_index];
                    for (other = 4 * (bit_index / 4 + 1); other < WIDTH; other = other + 4)
                        decoded[bit_index] = decoded[bit_index] ^ partial[other];
                end
            end
        end else begin : direct
            always @(*) begin
                decoded[WIDTH-1] = gray_sync[WIDTH-1];
                for (bit_index = WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1)
                    decoded[bit_index] = decoded[bit_index + 1] ^ gray_sync[bit_index];
            end
        end
    endgenerate

    always @(posedge clock)
        binary <= decoded;

endmodule
