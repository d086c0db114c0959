// ============================================================================
// map_ram.v
// Map RAM, 512 x 36 pseudo-dual-port
// ============================================================================

`default_nettype none

// The read data leave through the block's own output register, so the long
// route to the core starts at a register and no fabric flip-flops are
// spent on it. Yosys does not infer that register, so synthesis places the
// primitive itself, and simulation and lint take the behavioural form with
// the same two read stages.
`ifdef SYNTHESIS
`ifndef VERILATOR
`define MAP_RAM_PRIMITIVE
`endif
`endif

module map_ram (
    input  wire        clock,

    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [35:0] write_data,

    input  wire [8:0]  read_address,
    output wire [35:0] read_data
);

`ifdef MAP_RAM_PRIMITIVE

    // 36-bit mode: the write address on ADA13:5 with the four byte enables
    // on ADA3:0, the read address on ADB13:5. Port A carries data bits
    // 17:0 and port B bits 35:18, on both sides.
    wire [13:0] address_a = {write_address, 1'b0, {4{write_enable}}};
    wire [13:0] address_b = {read_address, 5'd0};

    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
    ) block (
        .CLKA (clock), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0 (address_a[0]),   .ADA1 (address_a[1]),   .ADA2 (address_a[2]),
        .ADA3 (address_a[3]),   .ADA4 (address_a[4]),   .ADA5 (address_a[5]),
        .ADA6 (address_a[6]),   .ADA7 (address_a[7]),   .ADA8 (address_a[8]),
        .ADA9 (address_a[9]),   .ADA10 (address_a[10]), .ADA11 (address_a[11]),
        .ADA12 (address_a[12]), .ADA13 (address_a[13]),
        .DIA0 (write_data[0]),   .DIA1 (write_data[1]),   .DIA2 (write_data[2]),
        .DIA3 (write_data[3]),   .DIA4 (write_data[4]),   .DIA5 (write_data[5]),
        .DIA6 (write_data[6]),   .DIA7 (write_data[7]),   .DIA8 (write_data[8]),
        .DIA9 (write_data[9]),   .DIA10 (write_data[10]), .DIA11 (write_data[11]),
        .DIA12 (write_data[12]), .DIA13 (write_data[13]), .DIA14 (write_data[14]),
        .DIA15 (write_data[15]), .DIA16 (write_data[16]), .DIA17 (write_data[17]),
        .DIB0 (write_data[18]),  .DIB1 (write_data[19]),  .DIB2 (write_data[20]),
        .DIB3 (write_data[21]),  .DIB4 (write_data[22]),  .DIB5 (write_data[23]),
        .DIB6 (write_data[24]),  .DIB7 (write_data[25]),  .DIB8 (write_data[26]),
        .DIB9 (write_data[27]),  .DIB10 (write_data[28]), .DIB11 (write_data[29]),
        .DIB12 (write_data[30]), .DIB13 (write_data[31]), .DIB14 (write_data[32]),
        .DIB15 (write_data[33]), .DIB16 (write_data[34]), .DIB17 (write_data[35]),
        .CLKB (clock), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (address_b[0]),   .ADB1 (address_b[1]),   .ADB2 (address_b[2]),
        .ADB3 (address_b[3]),   .ADB4 (address_b[4]),   .ADB5 (address_b[5]),
        .ADB6 (address_b[6]),   .ADB7 (address_b[7]),   .ADB8 (address_b[8]),
        .ADB9 (address_b[9]),   .ADB10 (address_b[10]), .ADB11 (address_b[11]),
        .ADB12 (address_b[12]), .ADB13 (address_b[13]),
        .DOA0 (read_data[0]),   .DOA1 (read_data[1]),   .DOA2 (read_data[2]),
        .DOA3 (read_data[3]),   .DOA4 (read_data[4]),   .DOA5 (read_data[5]),
        .DOA6 (read_data[6]),   .DOA7 (read_data[7]),   .DOA8 (read_data[8]),
        .DOA9 (read_data[9]),   .DOA10 (read_data[10]), .DOA11 (read_data[11]),
        .DOA12 (read_data[12]), .DOA13 (read_data[13]), .DOA14 (read_data[14]),
        .DOA15 (read_data[15]), .DOA16 (read_data[16]), .DOA17 (read_data[17]),
        .DOB0 (read_data[18]),  .DOB1 (read_data[19]),  .DOB2 (read_data[20]),
        .DOB3 (read_data[21]),  .DOB4 (read_data[22]),  .DOB5 (read_data[23]),
        .DOB6 (read_data[24]),  .DOB7 (read_data[25]),  .DOB8 (read_data[26]),
        .DOB9 (read_data[27]),  .DOB10 (read_data[28]), .DOB11 (read_data[29]),
        .DOB12 (read_data[30]), .DOB13 (read_data[31]), .DOB14 (read_data[32]),
        .DOB15 (read_data[33]), .DOB16 (read_data[34]), .DOB17 (read_data[35])
    );

`else

    // The protocol never reads and writes one address in one cycle outside
    // the flush clear, whose reads are discarded, so no bypass is built.
    (* no_rw_check *)
    reg [35:0] memory [0:511];
    reg [35:0] memory_data;
    reg [35:0] output_data;

    // Configuration loads the block with zeros
    integer entry;
    initial begin
        for (entry = 0; entry < 512; entry = entry + 1) begin
            memory[entry] = 36'd0;
        end
        memory_data = 36'd0;
        output_data = 36'd0;
    end

    always @(posedge clock) begin
        if (write_enable) begin
            memory[write_address] <= write_data;
        end
        memory_data <= memory[read_address];
        output_data <= memory_data;
    end

    assign read_data = output_data;

`endif

endmodule

`ifdef MAP_RAM_PRIMITIVE
`undef MAP_RAM_PRIMITIVE
`endif

`default_nettype wire
