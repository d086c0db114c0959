// =============================================================================
// tb_distribution.v
// Trigger distribution: reference clock and command stream
// =============================================================================

`timescale 1ps / 1ps
`default_nettype none

module tb_distribution #(
    parameter integer MAX_WORDS  = 4096,
    parameter integer MAX_LOSSES = 16
) (
    output reg ref_clk,
    output reg cmd_in
);

    `include "tb_time.vh"

    reg [8*600-1:0] path;
    integer         file;
    integer         fields;

    // -------------------------------------------------------------------------
    // Clock losses, board time in ns
    // -------------------------------------------------------------------------

    integer loss_start [0:MAX_LOSSES-1];
    integer loss_end   [0:MAX_LOSSES-1];
    integer loss_count;

    initial begin
        time_setup;
        loss_count = 0;
        $sformat(path, "%0s/clock_loss.txt", time_case_dir);
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR distribution: cannot open %0s", path);
            $finish;
        end
        while (!$feof(file) && loss_count < MAX_LOSSES) begin
            fields = $fscanf(file, "%d %d\n", loss_start[loss_count], loss_end[loss_count]);
            if (fields == 2)
                loss_count = loss_count + 1;
        end
        $fclose(file);
    end

    function clock_present;
        input real board_ps;
        integer index;
        begin
            clock_present = 1'b1;
            for (index = 0; index < loss_count; index = index + 1)
                if (board_ps >= 1000.0 * loss_start[index] && board_ps < 1000.0 * loss_end[index])
                    clock_present = 1'b0;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Reference clock
    // -------------------------------------------------------------------------

    // Rising edges fall on board time multiples of 4 ns, from the start of
    // the lead-in. A lost clock is held low.
    integer half_cycle;
    reg     next_level;

    initial begin
        ref_clk = 1'b0;
        #1;
        half_cycle = -(time_lead_ns / 2);
        while (1000.0 * half_cycle <= 1000.0 * (time_end_ns + time_tail_ns)) begin
            next_level = (half_cycle % 2 == 0) && clock_present(2000.0 * half_cycle);
            if (next_level != ref_clk) begin
                wait_board(2000.0 * half_cycle);
                ref_clk = next_level;
            end
            half_cycle = half_cycle + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Command stream
    // -------------------------------------------------------------------------

    // One bit per ref cycle, 0 between words. The bit of ref cycle k changes
    // at board time 4 k ns plus the command phase, and the n-th change adds
    // (389 n) modulo (spread + 1) ps to it, so a spread sweeps the phase.
    integer      word_start [0:MAX_WORDS-1];
    reg [31:0]   word_value [0:MAX_WORDS-1];
    integer      word_count;
    integer      word;
    integer      position;
    reg          bit_value;
    integer      command_phase_ps;
    integer      command_spread_ps;
    integer      change_count;

    initial begin
        cmd_in = 1'b0;
        if (!$value$plusargs("command_phase_ps=%d", command_phase_ps))
            command_phase_ps = -2000;
        if (!$value$plusargs("command_spread_ps=%d", command_spread_ps))
            command_spread_ps = 0;
        change_count = 0;
        #1;
        word_count = 0;
        $sformat(path, "%0s/commands.txt", time_case_dir);
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR distribution: cannot open %0s", path);
            $finish;
        end
        while (!$feof(file) && word_count < MAX_WORDS) begin
            fields = $fscanf(file, "%d %h\n", word_start[word_count], word_value[word_count]);
            if (fields == 2)
                word_count = word_count + 1;
        end
        $fclose(file);

        for (word = 0; word < word_count; word = word + 1) begin
            for (position = 0; position < 33; position = position + 1) begin
                bit_value = (position < 32) ? word_value[word][31 - position] : 1'b0;
                if (bit_value != cmd_in) begin
                    wait_board(4000.0 * (word_start[word] + position) + command_phase_ps
                               + (389 * change_count) % (command_spread_ps + 1));
                    cmd_in       = bit_value;
                    change_count = change_count + 1;
                end
            end
        end
    end

endmodule

`default_nettype wire
