// ============================================================================
// MULT18X18D.v
// Behavioural model of the ECP5 multiplier
// ============================================================================

// Only what the engine uses is modelled: the A and B registers, the output
// register, all on CLK0 with CE0 and a synchronous RST0, and the signed
// and unsigned operands. The C inputs, the shift inputs and the pipeline
// register are not modelled, and a setting that would need them stops the
// simulation.

`timescale 1ns / 1ps
`default_nettype none

module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter GSR              = "ENABLED",
    parameter RESETMODE        = "SYNC",
    parameter MULT_BYPASS      = "DISABLED"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
                P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

    initial begin
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0")
                || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0")
                || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0")
                || REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_OUTPUT_CE != "CE0"
                || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_OUTPUT_RST != "RST0"
                || REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE"
                || RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED") begin
            $fatal(1, "MULT18X18D model: unsupported setting in %m");
        end
    end

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    reg  [17:0] a_held;
    reg  [17:0] b_held;
    reg         signed_a_held;
    reg         signed_b_held;
    reg  [35:0] p_held;

    always @(posedge CLK0) begin
        if (RST0) begin
            a_held        <= 18'd0;
            b_held        <= 18'd0;
            signed_a_held <= 1'b0;
            signed_b_held <= 1'b0;
        end else if (CE0) begin
            a_held        <= a_in;
            b_held        <= b_in;
            signed_a_held <= SIGNEDA;
            signed_b_held <= SIGNEDB;
        end
    end

    wire [17:0] a_used   = (REG_INPUTA_CLK == "CLK0") ? a_held : a_in;
    wire [17:0] b_used   = (REG_INPUTB_CLK == "CLK0") ? b_held : b_in;
    wire        signed_a = (REG_INPUTA_CLK == "CLK0") ? signed_a_held : SIGNEDA;
    wire        signed_b = (REG_INPUTB_CLK == "CLK0") ? signed_b_held : SIGNEDB;
    wire signed [37:0] full = $signed({signed_a && a_used[17], a_used})
                            * $signed({signed_b && b_used[17], b_used});

    always @(posedge CLK0) begin
        if (RST0) begin
            p_held <= 36'd0;
        end else if (CE0) begin
            p_held <= full[35:0];
        end
    end

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = (REG_OUTPUT_CLK == "CLK0") ? p_held : full[35:0];

endmodule

`default_nettype wire
