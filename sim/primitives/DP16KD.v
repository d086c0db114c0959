// ============================================================================
// DP16KD.v
// Behavioural model of the ECP5 block RAM, 36-bit mode
// ============================================================================

// Only the pseudo-dual-port 36-bit mode is modelled: writes on port A with
// the address on ADA13:5 and byte enables on ADA3:0, reads on port B with
// the address on ADB13:5, data bits 17:0 on DIA/DOA and 35:18 on DIB/DOB.
// Any other width stops the simulation.

`timescale 1ns / 1ps
`default_nettype none

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A    = "NOREG",
    parameter REGMODE_B    = "NOREG",
    parameter RESETMODE    = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter WRITEMODE_A  = "NORMAL",
    parameter WRITEMODE_B  = "NORMAL",
    parameter CSDECODE_A   = "0b000",
    parameter CSDECODE_B   = "0b000",
    parameter GSR          = "ENABLED"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
                DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
                DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    initial begin
        if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36) begin
            $display("DP16KD model: only the 36-bit mode is modelled");
            $finish;
        end
    end

    // Ports as buses
    wire [35:0] write_data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                              DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [8:0]  write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
    wire [3:0]  byte_enable   = {ADA3, ADA2, ADA1, ADA0};
    wire [8:0]  read_address  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};

    // Storage, cleared as after configuration
    reg [35:0] memory [0:511];
    reg [35:0] memory_data;
    reg [35:0] output_data;

    integer entry;
    initial begin
        for (entry = 0; entry < 512; entry = entry + 1)
            memory[entry] = 36'd0;
        memory_data = 36'd0;
        output_data = 36'd0;
    end

    // Write port
    integer lane;
    always @(posedge CLKA)
        if (CEA && WEA)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (byte_enable[lane])
                    memory[write_address][9*lane +: 9] <= write_data[9*lane +: 9];

    // Read port and output register
    always @(posedge CLKB) begin
        if (RSTB)
            memory_data <= 36'd0;
        else if (CEB)
            memory_data <= memory[read_address];
        if (RSTB)
            output_data <= 36'd0;
        else if (OCEB)
            output_data <= memory_data;
    end

    wire [35:0] read_data = (REGMODE_B == "OUTREG") ? output_data : memory_data;

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
            DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_data;

endmodule

`default_nettype wire
