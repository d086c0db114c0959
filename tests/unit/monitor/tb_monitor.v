// ============================================================================
// tb_monitor.v
// Unit testbench for monitor, checked by test_monitor.py
// ============================================================================

`timescale 1ns / 1ps

module tb_monitor;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    integer seed;
    integer spacing;
    integer traffic;
    integer scope_source;
    integer scope_mode;
    integer scope_post;
    integer scope_level;
    integer reset_test;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("spacing=%d", spacing)) spacing = 3;
        if (!$value$plusargs("traffic=%d", traffic)) traffic = 3000;
        if (!$value$plusargs("source=%d", scope_source)) scope_source = 0;
        if (!$value$plusargs("mode=%d", scope_mode)) scope_mode = 0;
        if (!$value$plusargs("post=%d", scope_post)) scope_post = 20;
        if (!$value$plusargs("level=%d", scope_level)) scope_level = 0;
        if (!$value$plusargs("reset=%d", reset_test)) reset_test = 0;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          clock = 1'b0;
    reg          control_clock = 1'b0;
    reg          reset = 1'b1;
    reg          control_reset = 1'b0;
    reg          counter_clear = 1'b0;
    reg  [7:0]   record_valid = 8'd0;
    reg  [287:0] record = 288'd0;
    reg  [7:0]   cluster_valid = 8'd0;
    reg  [679:0] cluster = 680'd0;
    reg          accept_valid = 1'b0;
    reg  [23:0]  accept_frame = 24'd0;
    reg  [31:0]  accept_number = 32'd0;
    reg          monitor_write = 1'b0;
    reg          monitor_read = 1'b0;
    reg  [9:0]   monitor_address = 10'd0;
    reg  [31:0]  monitor_write_data = 32'd0;
    wire         monitor_read_valid;
    wire [31:0]  monitor_read_data;

    always #4 clock = !clock;

    initial begin
        #3;
        forever #8 control_clock = !control_clock;
    end

    monitor dut (
        .clock              (clock),
        .reset              (reset),
        .counter_clear      (counter_clear),
        .record_valid       (record_valid),
        .record             (record),
        .cluster_valid      (cluster_valid),
        .cluster            (cluster),
        .accept_valid       (accept_valid),
        .accept_frame       (accept_frame),
        .accept_number      (accept_number),
        .control_clock      (control_clock),
        .control_reset      (control_reset),
        .monitor_write      (monitor_write),
        .monitor_read       (monitor_read),
        .monitor_address    (monitor_address),
        .monitor_write_data (monitor_write_data),
        .monitor_read_valid (monitor_read_valid),
        .monitor_read_data  (monitor_read_data)
    );

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task control_write(input [9:0] address, input [31:0] data);
        begin
            @(posedge control_clock);
            #1;
            monitor_write      = 1'b1;
            monitor_address    = address;
            monitor_write_data = data;
            @(posedge control_clock);
            #1;
            monitor_write = 1'b0;
        end
    endtask

    integer waited;

    task control_read(input [9:0] address, output [31:0] data);
        begin
            @(posedge control_clock);
            #1;
            monitor_read    = 1'b1;
            monitor_address = address;
            @(posedge control_clock);
            #1;
            monitor_read = 1'b0;
            waited = 1;
            while (!monitor_read_valid) begin
                @(posedge control_clock);
                #1;
                waited = waited + 1;
                if (waited > 16) begin
                    $display("ERROR read of %h not answered within 16 control cycles", address);
                    $finish;
                end
            end
            data = monitor_read_data;
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    integer cycle = 0;
    reg     sending = 1'b0;
    reg     burst = 1'b0;
    integer wait_link [0:7];
    integer wait_engine [0:7];
    integer link;
    integer index;
    integer time_count;
    integer energy;
    integer position;
    integer reads_checked = 0;
    integer sum;
    integer mean;
    integer flags;
    integer count;

    initial begin
        for (link = 0; link < 8; link = link + 1) begin
            wait_link[link]   = 0;
            wait_engine[link] = 0;
        end
    end

    always @(posedge clock) begin
        #0.5;
        cycle         = cycle + 1;
        record_valid  = 8'd0;
        cluster_valid = 8'd0;
        if (accept_valid) begin
            accept_number = accept_number + 32'd1;
        end
        accept_valid = 1'b0;
        // The stream reaches the capture two stages after its record, one
        // more than the arm, so records from the period before are taken
        if (dut.arm) begin
            $display("ARM %0d", cycle - 1);
        end

        if (burst) begin
            time_count = $random(seed) & 63;
            record_valid[0] = 1'b1;
            record[35:0]    = {1'b1, 7'd0, 5'd1, 13'd100, time_count[5:0], 4'd0};
            $display("BURST_HIT %0d 0 1 %0d 100", cycle, time_count);
        end

        for (link = 0; sending && link < 8; link = link + 1) begin
            if (wait_link[link] > 0) begin
                wait_link[link] = wait_link[link] - 1;
            end else if (($random(seed) & 3) == 0) begin
                wait_link[link] = spacing - 1;
                record_valid[link] = 1'b1;
                if (($random(seed) & 15) == 0) begin
                    record[36*link +: 36] = {1'b0, 7'd5, 1'b1, 27'd0};
                    $display("STATUS %0d %0d %h", cycle, link, record[36*link +: 36]);
                end else begin
                    index      = $random(seed) & 3;
                    time_count = ($random(seed) & 7) * 8;
                    energy     = $random(seed) & 8191;
                    record[36*link +: 36] = {1'b1, 7'd9, index[4:0], energy[12:0], time_count[5:0], 4'd3};
                    $display("HIT %0d %0d %0d %0d %0d", cycle, link, index, time_count, energy);
                end
            end
        end

        for (link = 0; sending && link < 8; link = link + 1) begin
            if (wait_engine[link] > 0) begin
                wait_engine[link] = wait_engine[link] - 1;
            end else if (($random(seed) & 7) == 0) begin
                wait_engine[link] = spacing - 1;
                cluster_valid[link] = 1'b1;
                position = $random(seed) & 255;
                sum      = ($random(seed) & 1) ? ($random(seed) & 32767) : ($random(seed) & 131071);
                mean     = ($random(seed) & 3) * 64 + ($random(seed) & 7);
                flags    = $random(seed) & 7;
                count    = $random(seed) & 15;
                cluster[85*link +: 85] = {24'd77, position[7:0], sum[16:0], 9'h1FF, count[3:0], mean[7:0],
                                          flags[2:0], 12'hABC};
                $display("CLUSTER %0d %0d %0d %0d %0d %0d %0d", cycle, link, position, sum, mean, flags, count);
            end
        end

        if (sending && ($random(seed) & 63) == 0) begin
            accept_valid = 1'b1;
            accept_frame = $random(seed) & 24'hFFFFFF;
            $display("ACCEPT %0d %0d %0d", cycle, accept_frame, accept_number);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] value;
    integer    page;
    integer    word;

    task read_page(input integer number);
        begin
            control_write(10'h002, number);
            for (word = 0; word < 256; word = word + 1) begin
                control_read(10'h300 + word, value);
                $display("READ %0d %0d %0d", number, word, value);
            end
        end
    endtask

    task settle;
        begin
            repeat (60) @(posedge clock);
        end
    endtask

    initial begin
        repeat (10) @(posedge clock);
        reset = 1'b0;
        repeat (10) @(posedge clock);

        // Counts of steady traffic
        sending = 1'b1;
        repeat (traffic) @(posedge clock);
        sending = 1'b0;
        settle;
        for (page = 0; page < 8; page = page + 1) begin
            read_page(page);
        end
        read_page(64);
        read_page(65);
        read_page(66);
        control_read(10'h006, value);
        $display("LOST %0d", value);

        // Scope capture during traffic
        control_write(10'h003, scope_source);
        control_write(10'h004, {6'd0, scope_post[9:0], 14'd0, scope_mode[1:0]});
        control_write(10'h005, scope_level);
        control_read(10'h004, value);
        $display("SETTING 4 %0d", value);
        control_write(10'h000, 32'd4);
        sending = 1'b1;
        repeat (traffic) @(posedge clock);
        sending = 1'b0;
        settle;
        control_read(10'h001, value);
        $display("STATUS_WORD %0d", value);
        for (page = 128; page < 136; page = page + 1) begin
            read_page(page);
        end

        // Clears
        control_write(10'h000, 32'd1);
        control_read(10'h001, value);
        $display("CLEARING %0d", value);
        value = 1;
        while (value[0]) begin
            control_read(10'h001, value);
        end
        read_page(0);
        control_write(10'h000, 32'd2);
        value = 2;
        while (value[1]) begin
            control_read(10'h001, value);
        end
        read_page(64);
        read_page(65);

        // Saturation: the bin is set just below the limit
        dut.arrays[2].hit_time.counts[{5'd1, 6'd5}] = 18'd262140;
        repeat (6) begin
            @(posedge clock);
            #0.6;
            record_valid[2] = 1'b1;
            record[72 +: 36] = {1'b1, 7'd9, 5'd1, 13'd50, 6'd5, 4'd0};
            @(posedge clock);
            @(posedge clock);
            @(posedge clock);
        end
        settle;
        control_write(10'h002, 32'd2);
        control_read(10'h300 + 10'd5 + 10'd64 * 2, value);
        $display("SATURATED %0d", value);

        // A burst on one link
        burst = 1'b1;
        repeat (40) @(posedge clock);
        burst = 1'b0;
        settle;
        control_read(10'h006, value);
        $display("LOST %0d", value);
        control_write(10'h002, 32'd2);
        for (word = 0; word < 64; word = word + 1) begin
            control_read(10'h300 + word, value);
            $display("BURST %0d %0d", word, value);
        end

        // Core reset: reads give 0 and the settings return to 0
        if (reset_test) begin
            reset = 1'b1;
            control_read(10'h004, value);
            $display("IN_RESET %0d", value);
            control_write(10'h004, 32'd3);
            repeat (5) @(posedge clock);
            reset = 1'b0;
            control_read(10'h004, value);
            $display("AFTER_RESET %0d", value);
            control_read(10'h001, value);
            $display("AFTER_RESET_STATUS %0d", value);
        end

        $display("READS_CHECKED %0d", reads_checked);
        $display("DONE");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Read operands and count registers held through the read stages
    // ------------------------------------------------------------------------

    reg  [80:0]  operands_taken;
    wire [80:0]  operands = {dut.read_kind, dut.read_link, dut.read_half, dut.read_value,
                             dut.hit_read_address, dut.cluster_read_address, dut.scope_read_address,
                             dut.page};
    reg  [287:0] counts_taken;
    wire [287:0] counts_held = {dut.cluster_counts, dut.hit_counts};
    wire [287:0] counts_read;

    genvar array;
    generate
        for (array = 0; array < 8; array = array + 1) begin : read_data
            assign counts_read[18*array +: 18]       = dut.arrays[array].hit_time.memory_data;
            assign counts_read[144 + 18*array +: 18] = dut.arrays[array].cluster_time_sum.memory_data;
        end
    endgenerate

    always @(posedge clock) begin
        if (dut.read_pipe[0]) begin
            operands_taken <= operands;
        end else if (|dut.read_pipe[6:1] && operands !== operands_taken) begin
            $display("ERROR read operands changed in stage %b", dut.read_pipe);
        end
        if (dut.read_pipe[2]) begin
            counts_taken <= counts_read;
        end
        if (dut.read_pipe[4]) begin
            reads_checked = reads_checked + 1;
            if (counts_held !== counts_taken) begin
                $display("ERROR count registers changed before the engine sum");
            end
        end
    end

endmodule
