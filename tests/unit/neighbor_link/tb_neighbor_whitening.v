// =============================================================================
// tb_neighbor_whitening.v
// Whitening sequence of listed superframe numbers
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module tb_neighbor_whitening;

    reg        clock = 1'b0;
    reg [15:0] number = 16'd0;
    reg        hash_start = 1'b0;
    reg        sequence_start = 1'b0;
    reg        sequence_step = 1'b0;
    wire [3:0] nibble;

    neighbor_whitening dut (
        .clock          (clock),
        .number         (number),
        .hash_start     (hash_start),
        .sequence_start (sequence_start),
        .sequence_step  (sequence_step),
        .nibble         (nibble)
    );

    always #4 clock = !clock;

    reg [15:0] numbers [0:255];
    reg [95:0] value;
    integer    count;
    integer    index;
    integer    step;
    integer    handle;
    reg [8*256-1:0] numbers_path;
    reg [8*256-1:0] result_path;

    initial begin
        if (!$value$plusargs("numbers=%s", numbers_path) || !$value$plusargs("result=%s", result_path)
            || !$value$plusargs("count=%d", count)) begin
            $display("FATAL missing plusargs");
            $finish;
        end
        $readmemh(numbers_path, numbers);
        handle = $fopen(result_path, "w");

        for (index = 0; index < count; index = index + 1) begin
            @(negedge clock);
            number     = numbers[index];
            hash_start = 1'b1;
            @(negedge clock);
            hash_start = 1'b0;
            number     = ~numbers[index];
            repeat (9) @(negedge clock);
            sequence_start = 1'b1;
            @(negedge clock);
            sequence_start = 1'b0;
            sequence_step  = 1'b1;
            value = 96'd0;
            for (step = 0; step < 24; step = step + 1) begin
                value = {value[91:0], nibble};
                @(negedge clock);
            end
            sequence_step = 1'b0;
            $fdisplay(handle, "%04x %024x", numbers[index], value);
        end
        $fdisplay(handle, "END");
        $fclose(handle);
        $finish;
    end

endmodule

`default_nettype wire
