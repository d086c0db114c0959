// ======================================================================
// energy_compare.v  Thirteen-bit energy compare on a carry chain
// ======================================================================
module energy_compare #(
    parameter STRICT = 0
) (
    input  wire [12:0] a,
    input  wire [12:0] b,
    output wire        result
);

`ifdef SYNTHESIS

    // The first half makes the carry of bit 0 without reading CIN, and the
    // result leaves on S1 of a fourteenth half, so both chain ends can stay
    // open. scripts/open_carry_ends.py removes the ties that Yosys puts on
    // them, and nextpnr then packs 7 CCU2C with no carry feed cells.
    //
    // A half's LUT4 reads INIT[{D, C, B, A}] and its generate LUT2 reads
    // INIT[3:0], so C and D are tied high to keep the two functions apart.
    localparam [15:0] FIRST_INIT = STRICT ? 16'h0002 : 16'h000B;
    localparam [15:0] BIT_INIT   = 16'h9992;
    localparam [15:0] LAST_INIT  = 16'h0000;

    wire [13:0] first  = {1'b1, a};
    wire [13:0] second = {1'b1, b};
    wire [6:0]  carry;

    // Bits 0 to 11
    genvar stage;
    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : chain
            CCU2C #(
                .INIT0     (stage == 0 ? FIRST_INIT : BIT_INIT),
                .INIT1     (BIT_INIT),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) carry_cell (
                .CIN  (carry[stage]),
                .A0   (first[2*stage]),
                .B0   (second[2*stage]),
                .C0   (1'b1),
                .D0   (1'b1),
                .A1   (first[2*stage+1]),
                .B1   (second[2*stage+1]),
                .C1   (1'b1),
                .D1   (1'b1),
                .S0   (),
                .S1   (),
                .COUT (carry[stage+1])
            );
        end
    endgenerate

    // Never read by the first half
    assign carry[0] = 1'bx;

    // Bit 12 and the result
    CCU2C #(
        .INIT0     (BIT_INIT),
        .INIT1     (LAST_INIT),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
    ) last (
        .CIN  (carry[6]),
        .A0   (first[12]),
        .B0   (second[12]),
        .C0   (1'b1),
        .D0   (1'b1),
        .A1   (first[13]),
        .B1   (second[13]),
        .C1   (1'b1),
        .D1   (1'b1),
        .S0   (),
        .S1   (result),
        .COUT ()
    );

`else

    generate
        if (STRICT) begin : greater
            assign result = a > b;
        end else begin : at_least
            assign result = a >= b;
        end
    endgenerate

`endif

endmodule
