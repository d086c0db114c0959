// =============================================================================
// CCU2C.v
// Behavioural model of the two-bit carry cell
// =============================================================================

`timescale 1ns / 1ps

// Each half has a LUT4 on INIT[{D, C, B, A}], which is the propagate term and
// the sum before the carry, and a LUT2 on INIT[{B, A}], which is the generate
// term. INJECT1 "YES" keeps the carry out of the sum and forces the generate
// term to 0, so the carry out is then LUT4 and CIN.
module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter        INJECT1_0 = "YES",
    parameter        INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);

    // Lower half
    wire propagate_0 = INIT0[{D0, C0, B0, A0}];
    wire generate_0  = INJECT1_0 == "YES" ? 1'b0 : INIT0[{2'b00, B0, A0}];
    wire carry_0     = propagate_0 ? CIN : generate_0;

    assign S0 = propagate_0 ^ (INJECT1_0 == "YES" ? 1'b0 : CIN);

    // Upper half
    wire propagate_1 = INIT1[{D1, C1, B1, A1}];
    wire generate_1  = INJECT1_1 == "YES" ? 1'b0 : INIT1[{2'b00, B1, A1}];

    assign S1   = propagate_1 ^ (INJECT1_1 == "YES" ? 1'b0 : carry_0);
    assign COUT = propagate_1 ? carry_0 : generate_1;

endmodule
