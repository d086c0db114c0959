// ============================================================================
// map_banks.v
// Four banks of 16 frame slots for the status tables
// ============================================================================

`default_nettype none

// Slot N mod 64 lives in bank N mod 4, so that three consecutive frames are
// read from three banks at once. Each bank is one distributed RAM with its
// own read address.
module map_banks (
    input  wire        clock,
    input  wire        write,
    input  wire [5:0]  address,
    input  wire [3:0]  data,
    input  wire [15:0] read_slots,
    output wire [15:0] bank_data
);

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_array
            reg [3:0] slots [0:15];

            // Configuration loads the distributed RAMs with zeros, which
            // read as missing
            integer slot;
            initial begin
                for (slot = 0; slot < 16; slot = slot + 1) begin
                    slots[slot] = 4'd0;
                end
            end

            always @(posedge clock) begin
                if (write && address[1:0] == bank) begin
                    slots[address[5:2]] <= data;
                end
            end

            assign bank_data[4*bank +: 4] = slots[read_slots[4*bank +: 4]];
        end
    endgenerate

endmodule

`default_nettype wire
