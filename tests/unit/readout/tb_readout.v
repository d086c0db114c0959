// ============================================================================
// tb_readout.v
// Unit testbench for readout, driven from a stimulus file
// ============================================================================

`timescale 1ns / 1ps

module tb_readout;

    localparam SWEEP_LAG = 52;

    // ------------------------------------------------------------------------
    // Clocks and stimulus file
    // ------------------------------------------------------------------------

    reg clock       = 1'b0;
    reg event_clock = 1'b0;

    always #4 clock = !clock;

    initial begin
        #1.7;
        forever #4 event_clock = !event_clock;
    end

    integer stimulus;
    integer cycle = 0;
    integer line_cycle;
    integer kind;
    integer argument;
    reg [71:0] value;
    integer first_frame;
    reg [1023:0] path;

    initial begin
        if (!$value$plusargs("stimulus=%s", path)) begin
            $display("ERROR no stimulus file");
            $finish;
        end
        stimulus = $fopen(path, "r");
        if (stimulus == 0) begin
            $display("ERROR stimulus file not readable");
            $finish;
        end
        if ($fscanf(stimulus, "%d %d %d %h\n", line_cycle, kind, argument, value) != 4) begin
            $display("ERROR stimulus header not understood");
            $finish;
        end
        first_frame = argument;
        next_line;
    end

    task next_line;
        begin
            if ($fscanf(stimulus, "%d %d %d %h\n", line_cycle, kind, argument, value) != 4) begin
                $display("ERROR stimulus line not understood after cycle %0d", cycle);
                $finish;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          reset = 1'b1;
    reg          control_reset = 1'b0;
    reg  [2:0]   cfg_readout_frames = 3'd2;
    reg  [15:0]  cfg_tower_map_prescale = 16'd16;
    reg  [7:0]   cfg_readout_high = 8'd8;
    reg          counter_clear = 1'b0;
    reg          accept_valid = 1'b0;
    reg  [23:0]  accept_frame = 24'd0;
    reg  [31:0]  accept_number = 32'd0;
    reg  [23:0]  frame = 24'd0;
    reg  [1:0]   frame_phase = 2'd0;
    reg          synced = 1'b0;
    reg          flushing = 1'b0;
    reg  [7:0]   record_valid = 8'd0;
    reg  [287:0] record = 288'd0;
    reg          event_reset = 1'b0;
    reg          event_next = 1'b0;
    reg          event_done = 1'b0;

    wire         history_read_enable;
    wire [8:0]   history_read_address;
    reg  [71:0]  history_read_data;
    reg  [9:0]   history_write_pointer = 10'd0;
    reg          history_loss_valid = 1'b0;
    reg  [5:0]   history_loss_block = 6'd0;
    reg  [7:0]   history_loss_frames = 8'd0;
    wire         readout_high;
    wire [31:0]  accept_dropped_count;
    wire         event_ready;
    wire [10:0]  event_length;
    wire [7:0]   event_data;

    // Toggled after each change of the settings, as by the register bank,
    // which holds them still meanwhile
    reg          settings_toggle = 1'b1;
    reg  [26:0]  settings_seen = {3'd2, 16'd16, 8'd8};

    always @(posedge clock) begin
        if ({cfg_readout_frames, cfg_tower_map_prescale, cfg_readout_high} != settings_seen) begin
            settings_seen   <= {cfg_readout_frames, cfg_tower_map_prescale, cfg_readout_high};
            settings_toggle <= ~settings_toggle;
        end
    end
    wire         busy = !synced || flushing || readout_high || control_reset;
    wire [23:0]  sweep_frame = frame - SWEEP_LAG;

    readout dut (
        .clock                  (clock),
        .reset                  (reset),
        .control_reset          (control_reset),
        .settings_toggle        (settings_toggle),
        .cfg_readout_frames     (cfg_readout_frames),
        .cfg_tower_map_prescale (cfg_tower_map_prescale),
        .cfg_readout_high       (cfg_readout_high),
        .counter_clear          (counter_clear),
        .accept_valid           (accept_valid),
        .accept_frame           (accept_frame),
        .accept_number          (accept_number),
        .busy                   (busy),
        .frame                  (frame),
        .synced                 (synced),
        .flushing               (flushing),
        .sweep_frame            (sweep_frame),
        .sweep_band             (frame_phase),
        .record_valid           (record_valid),
        .record                 (record),
        .history_read_enable    (history_read_enable),
        .history_read_address   (history_read_address),
        .history_read_data      (history_read_data),
        .history_write_pointer  (history_write_pointer),
        .history_loss_valid     (history_loss_valid),
        .history_loss_block     (history_loss_block),
        .history_loss_frames    (history_loss_frames),
        .readout_high           (readout_high),
        .accept_dropped_count   (accept_dropped_count),
        .event_clock            (event_clock),
        .event_reset            (event_reset),
        .event_ready            (event_ready),
        .event_length           (event_length),
        .event_data             (event_data),
        .event_next             (event_next),
        .event_done             (event_done)
    );

    // ------------------------------------------------------------------------
    // Cluster history model
    // ------------------------------------------------------------------------

    reg [71:0] ring [0:511];
    reg [9:0]  ring_count = 10'd0;
    reg        ring_write = 1'b0;
    reg [71:0] ring_record;

    always @(posedge clock) begin
        if (ring_write) begin
            ring[ring_count[8:0]] <= ring_record;
            ring_count <= ring_count + 10'd1;
        end
        history_write_pointer <= ring_count ^ {1'b0, ring_count[9:1]};
        if (history_read_enable) begin
            history_read_data <= ring[history_read_address];
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus per cycle
    // ------------------------------------------------------------------------

    reg stall    = 1'b0;
    reg finished = 1'b0;
    reg loaded   = 1'b0;

    always @(posedge clock) begin
        #0.5;
        cycle = cycle + 1;
        record_valid  = 8'd0;
        ring_write    = 1'b0;
        history_loss_valid = 1'b0;
        if (accept_valid) begin
            accept_number = accept_number + 32'd1;
        end
        accept_valid  = 1'b0;
        counter_clear = 1'b0;

        if (!loaded) begin
            loaded = 1'b1;
            frame  = first_frame;
        end else begin
            frame_phase = frame_phase + 2'd1;
            if (frame_phase == 2'd0) begin
                frame = frame + 24'd1;
            end
        end

        while (!finished && line_cycle <= cycle) begin
            if (line_cycle < cycle) begin
                $display("ERROR stimulus line for past cycle %0d at %0d", line_cycle, cycle);
                $finish;
            end
            begin
                case (kind)
                    0: begin
                        record_valid[argument]         = 1'b1;
                        record[36*argument +: 36]      = value[35:0];
                    end
                    1: begin
                        ring_write  = 1'b1;
                        ring_record = value;
                    end
                    2: begin
                        accept_valid = 1'b1;
                        accept_frame = argument;
                        $display("ACCEPT %0d %0d %0d", cycle, argument, busy);
                    end
                    3: begin
                        synced   = argument[0];
                        flushing = argument[1];
                    end
                    4: begin
                        frame       = argument;
                        frame_phase = 2'd0;
                    end
                    5: stall = argument[0];
                    6: control_reset = argument[0];
                    7: reset = argument[0];
                    8: event_reset = argument[0];
                    9: counter_clear = 1'b1;
                    10: begin
                        cfg_readout_frames     = argument[2:0];
                        cfg_tower_map_prescale = value[15:0];
                    end
                    11: cfg_readout_high = argument[7:0];
                    12: begin
                        history_loss_valid  = 1'b1;
                        history_loss_block  = argument[5:0];
                        history_loss_frames = value[7:0];
                    end
                    99: finished = 1'b1;
                    default: begin
                        $display("ERROR unknown stimulus kind %0d", kind);
                        $finish;
                    end
                endcase
                if (!finished) begin
                    next_line;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Observations
    // ------------------------------------------------------------------------

    reg last_high = 1'b0;

    always @(posedge clock) begin
        if (cycle > 8 && readout_high !== last_high) begin
            $display("HIGH %0d %0d", cycle, readout_high);
            last_high <= readout_high;
        end
        if (dut.commit) begin
            $display("COMMIT %0d %0d", cycle, dut.commit_length);
        end
        if (dut.start_dropped) begin
            $display("START_DROP %0d", cycle);
        end
        if (cycle > 8 && (readout_high === 1'bx || event_ready === 1'bx)) begin
            $display("ERROR unknown output at cycle %0d", cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Event sink
    // ------------------------------------------------------------------------

    // Takes one byte per event clock and leaves 66 byte times of framing
    // between events, as the host port does at 1 Gb/s.
    reg [7:0] payload [0:2047];
    integer   length;
    integer   index;
    integer   events = 0;
    integer   gap;
    reg       busy_sink = 1'b0;
    reg       cut;

    initial begin
        @(negedge event_clock);
        forever begin
            @(negedge event_clock);
            if (!stall && event_ready && !event_reset) begin
                busy_sink = 1'b1;
                length = event_length;
                index = 0;
                cut = 1'b0;
                while (index < length && !cut) begin
                    if (event_reset) begin
                        cut = 1'b1;
                    end else if (event_length !== length[10:0] || !event_ready) begin
                        $display("ERROR event length or ready changed inside an event");
                    end
                    payload[index] = event_data;
                    if (cut) begin
                        $display("CUT %0d %0d", cycle, index);
                    end else if (index == length - 1) begin
                        event_done = 1'b1;
                    end else begin
                        event_next = 1'b1;
                    end
                    @(posedge event_clock);
                    #0.1;
                    event_next = 1'b0;
                    event_done = 1'b0;
                    @(negedge event_clock);
                    index = index + 1;
                end
                if (!cut) begin
                    $write("EVENT %0d ", cycle);
                    for (index = 0; index < length; index = index + 1) begin
                        $write("%02x", payload[index]);
                    end
                    $write("\n");
                    events = events + 1;
                    if (event_ready) begin
                        $display("ERROR event_ready did not fall after event_done");
                    end
                end
                for (gap = 0; gap < 66; gap = gap + 1) begin
                    @(negedge event_clock);
                end
                busy_sink = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------

    integer quiet;

    initial begin
        wait (finished);
        quiet = 0;
        while (quiet < 2000) begin
            @(posedge clock);
            if (busy_sink || event_ready || dut.state != 0 || dut.queue_write != dut.queue_read) begin
                quiet = 0;
            end else begin
                quiet = quiet + 1;
            end
            if (cycle > 4000000) begin
                $display("ERROR time-out");
                $finish;
            end
        end
        $display("DROPPED %0d", accept_dropped_count);
        $display("EVENTS %0d", events);
        $display("DONE");
        $finish;
    end

endmodule
