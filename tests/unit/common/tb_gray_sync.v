// =============================================================================
// tb_gray_sync.v
// Gray synchronizer, staged decode against direct decode
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module tb_gray_sync;

    parameter WIDTH = 11;

    reg clock = 1'b0;
    always #4 clock = ~clock;

    reg  [WIDTH-1:0] gray = {WIDTH{1'b0}};
    wire [WIDTH-1:0] direct_binary, staged_binary;

    gray_sync #(
        .WIDTH  (WIDTH),
        .STAGED (0)
    ) direct (
        .clock  (clock),
        .gray   (gray),
        .binary (direct_binary)
    );

    gray_sync #(
        .WIDTH  (WIDTH),
        .STAGED (1)
    ) staged (
        .clock  (clock),
        .gray   (gray),
        .binary (staged_binary)
    );

    // =========================================================================
    // Reference
    // =========================================================================

    function [WIDTH-1:0] to_binary;
        input [WIDTH-1:0] code;
        integer bit_index;
        begin
            to_binary[WIDTH-1] = code[WIDTH-1];
            for (bit_index = WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1)
                to_binary[bit_index] = to_binary[bit_index + 1] ^ code[bit_index];
        end
    endfunction

    // =========================================================================
    // Stimulus and checks
    // =========================================================================

    reg [8*512-1:0] values_path, log_path;
    reg [WIDTH-1:0] values [0:262143];
    integer         count, flip, log, cycle, checked;

    // Values applied one a cycle, and the direct output a cycle back
    reg [WIDTH-1:0] applied [0:3];
    reg [WIDTH-1:0] direct_before;
    reg [WIDTH-1:0] staged_seen;

    initial begin
        if (!$value$plusargs("values=%s", values_path) || !$value$plusargs("count=%d", count) ||
            !$value$plusargs("log=%s", log_path)) begin
            $display("ERROR tb_gray_sync: +values, +count and +log are needed");
            $finish;
        end
        // +flip=N inverts bit 0 of the staged output seen in cycle N, to
        // show that the compare reports it
        if (!$value$plusargs("flip=%d", flip))
            flip = -1;
        log = $fopen(log_path, "w");
        $readmemh(values_path, values, 0, count - 1);
        checked = 0;

        for (cycle = 0; cycle < count + 4; cycle = cycle + 1) begin
            @(posedge clock);
            #1;
            staged_seen = staged_binary ^ (cycle == flip);

            // direct decode three cycles after its value, staged one more
            if (cycle >= 3 && direct_binary !== to_binary(applied[2]))
                $fwrite(log, "DIRECT %0d %0h %0h %0h\n", cycle, applied[2], direct_binary, to_binary(applied[2]));
            if (cycle >= 4) begin
                checked = checked + 1;
                if (staged_seen !== direct_before)
                    $fwrite(log, "STAGED %0d %0h %0h %0h\n", cycle, applied[3], staged_seen, direct_before);
            end

            direct_before = direct_binary;
            applied[3]    = applied[2];
            applied[2]    = applied[1];
            applied[1]    = applied[0];
            applied[0]    = cycle < count ? values[cycle] : {WIDTH{1'b0}};
            gray          = applied[0];
        end

        $fwrite(log, "CHECKED %0d\n", checked);
        $fwrite(log, "END\n");
        $fclose(log);
        $finish;
    end

endmodule
`default_nettype wire
