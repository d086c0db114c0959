// =============================================================================
// tb_command_rx.v
// Serial command lane testbench of the command receiver
// =============================================================================

`timescale 1ns / 1ps

module tb_command_rx;

    parameter integer WORDS = 64;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------

    reg [1023:0] words_file;
    reg [1023:0] result_file;
    integer      core_phase;
    integer      end_ns;
    integer      reset_ns;
    integer      reset_length;
    real         advance;

    // Each entry is {start ref cycle, 32-bit word}, the start being board time / 4.
    reg [63:0] commands [0:WORDS - 1];

    initial begin
        if (!$value$plusargs("words=%s", words_file)) begin
            $display("FATAL no +words");
            $finish;
        end
        if (!$value$plusargs("result=%s", result_file)) begin
            $display("FATAL no +result");
            $finish;
        end
        if (!$value$plusargs("core_phase=%d", core_phase))     core_phase = 0;
        if (!$value$plusargs("end_ns=%d", end_ns))             end_ns = 20000;
        if (!$value$plusargs("reset_ns=%d", reset_ns))         reset_ns = -1;
        if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 0;
        if (!$value$plusargs("advance=%f", advance))                 advance = 2.0;
        $readmemh(words_file, commands);
    end

    // -------------------------------------------------------------------------
    // Core clock and board time
    // -------------------------------------------------------------------------

    localparam real ORIGIN = 1000.0;

    reg core_clock = 1'b0;
    reg reset      = 1'b1;

    initial begin
        #1;
        #(ORIGIN - 201.0 + 4.0 * core_phase);
        core_clock = 1'b1;
        forever #4.0 core_clock = ~core_clock;
    end

    // Core cycle c starts at board time 8 c + 4 core_phase.
    integer core_cycle;

    always @(posedge core_clock)
        core_cycle <= $rtoi(($realtime - ORIGIN - 4.0 * core_phase) / 8.0 + 1000.5) - 1000;

    // -------------------------------------------------------------------------
    // Command lane
    // -------------------------------------------------------------------------

    // Ref cycle k of the pins is driven from board time 4 k - advance, so that
    // the core clock edge that starts ref cycle k samples the middle of it.
    reg cmd_pad = 1'b0;

    initial begin : drive
        integer entry;
        integer bit_index;
        reg [63:0] command;
        #1;
        for (entry = 0; entry < WORDS; entry = entry + 1) begin
            command = commands[entry];
            if (command[63:32] != 32'hFFFFFFFF) begin
                for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                    #(ORIGIN + 4.0 * (command[63:32] + 31 - bit_index) - advance - $realtime);
                    cmd_pad = command[bit_index];
                end
                #(ORIGIN + 4.0 * (command[63:32] + 32) - advance - $realtime);
                cmd_pad = 1'b0;
            end
        end
    end

    wire [1:0] lane_bits;

    // delay held at tap 0 as in corrientes_top
    /* verilator lint_off PINCONNECTEMPTY */
    cmd_lane_rx lane (
        .pad             (cmd_pad),
        .clk             (core_clock),
        .reset           (reset),
        .delay_load_n    (1'b1),
        .delay_move      (1'b0),
        .delay_direction (1'b0),
        .delay_limit     (),
        .bits            (lane_bits)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Unit under test
    // -------------------------------------------------------------------------

    wire        sync_valid;
    wire [23:0] sync_frame;
    wire        sync_phase;
    wire        accept_valid;
    wire [23:0] accept_frame;
    wire [31:0] error_count_gray;

    command_rx dut (
        .clock            (core_clock),
        .reset            (reset),
        .lane_bits        (lane_bits),
        .counter_clear    (1'b0),
        .sync_valid       (sync_valid),
        .sync_frame       (sync_frame),
        .sync_phase       (sync_phase),
        .accept_valid     (accept_valid),
        .accept_frame     (accept_frame),
        .error_count_gray (error_count_gray)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    initial begin
        #(ORIGIN - 100.0);
        @(posedge core_clock) reset <= 1'b0;
    end

    initial begin
        if (reset_ns >= 0) begin
            #(ORIGIN + reset_ns - $realtime);
            @(posedge core_clock) reset <= 1'b1;
            #(reset_length);
            @(posedge core_clock) reset <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Log
    // -------------------------------------------------------------------------

    integer log;

    initial begin
        #0.5;
        log = $fopen(result_file, "w");
        #(ORIGIN + end_ns);
        $fwrite(log, "END %0d\n", error_count_gray);
        $fclose(log);
        $finish;
    end

    always @(posedge core_clock) begin
        if (sync_valid)
            $fwrite(log, "S %0d %0d %0d\n", core_cycle, sync_frame, sync_phase);
        if (accept_valid)
            $fwrite(log, "A %0d %0d\n", core_cycle, accept_frame);
    end

    reg was_reset = 1'b1;

    always @(posedge core_clock) begin
        was_reset <= reset;
        if (was_reset && !reset)
            $fwrite(log, "R %0d\n", core_cycle);
    end

endmodule
