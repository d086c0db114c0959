// ============================================================================
// tb_readout_history.v
// Cluster queue and readout together, driven from a stimulus file
// ============================================================================

`timescale 1ns / 1ps

module tb_readout_history;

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

    integer      stimulus;
    integer      cycle = 0;
    integer      line_cycle;
    integer      kind;
    integer      argument;
    reg  [84:0]  value;
    integer      first_frame;
    reg  [1023:0] path;
    reg          finished = 1'b0;

    task next_line;
        begin
            if ($fscanf(stimulus, "%d %d %d %h\n", line_cycle, kind, argument, value) != 4) begin
                $display("ERROR stimulus line not understood after cycle %0d", cycle);
                $finish;
            end
        end
    endtask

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
        next_line;
        first_frame = argument;
        next_line;
    end

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    reg          reset = 1'b1;
    reg          synced = 1'b0;
    reg  [23:0]  frame = 24'd0;
    reg  [1:0]   band = 2'd0;
    wire [23:0]  sweep_frame = frame - SWEEP_LAG;
    reg  [7:0]   cluster_valid = 8'd0;
    reg  [679:0] cluster = 680'd0;
    reg          accept_valid = 1'b0;
    reg  [23:0]  accept_frame = 24'd0;
    reg  [31:0]  accept_number = 32'd0;
    reg          event_next = 1'b0;
    reg          event_done = 1'b0;

    wire         history_read_enable;
    wire [8:0]   history_read_address;
    wire [71:0]  history_read_data;
    wire [9:0]   history_write_pointer;
    wire         history_loss_valid;
    wire [5:0]   history_loss_block;
    wire [7:0]   history_loss_frames;
    wire         readout_high;
    wire [31:0]  accept_dropped_count;
    wire         event_ready;
    wire [10:0]  event_length;
    wire [7:0]   event_data;

    cluster_queue queue (
        .clock                 (clock),
        .reset                 (reset),
        .config_update         (1'b1),
        .cfg_class0_mask       (3'd7),
        .counter_clear         (1'b0),
        .cluster_valid         (cluster_valid),
        .cluster               (cluster),
        .drop_valid            (8'd0),
        .drop_frame            (192'd0),
        .sweep_frame           (sweep_frame),
        .sweep_band            (band),
        .map_read_valid        (1'b0),
        .map_read_frame        (24'd0),
        .status_read_frame     (),
        .status_link_valid     (8'd0),
        .status_link_late      (8'd0),
        .status_halo_code      (4'd0),
        .release_valid         (1'b0),
        .release_frame         (24'd0),
        .release_flush         (1'b0),
        .word_valid            (),
        .word                  (),
        .history_clock         (clock),
        .history_read_enable   (history_read_enable),
        .history_read_address  (history_read_address),
        .history_read_data     (history_read_data),
        .history_write_pointer (history_write_pointer),
        .history_loss_valid    (history_loss_valid),
        .history_loss_block    (history_loss_block),
        .history_loss_frames   (history_loss_frames),
        .stray_record          (),
        .seed_drop_count       (),
        .missed_release_count  (),
        .flush_frame_count     (),
        .candidate_frame_count ()
    );

    readout events (
        .clock                  (clock),
        .reset                  (reset),
        .control_reset          (1'b0),
        .settings_toggle        (1'b0),
        .cfg_readout_frames     (3'd2),
        .cfg_tower_map_prescale (16'd16),
        .cfg_readout_high       (8'd8),
        .counter_clear          (1'b0),
        .accept_valid           (accept_valid),
        .accept_frame           (accept_frame),
        .accept_number          (accept_number),
        .busy                   (1'b0),
        .frame                  (frame),
        .synced                 (synced),
        .flushing               (1'b0),
        .sweep_frame            (sweep_frame),
        .sweep_band             (band),
        .record_valid           (8'd0),
        .record                 (288'd0),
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
        .event_reset            (1'b0),
        .event_ready            (event_ready),
        .event_length           (event_length),
        .event_data             (event_data),
        .event_next             (event_next),
        .event_done             (event_done)
    );

    // ------------------------------------------------------------------------
    // Stimulus per cycle
    // ------------------------------------------------------------------------

    // Board frame first_frame + cycle / 4, band cycle mod 4, and the sweep
    // count SWEEP_LAG frames behind
    always @(posedge clock) begin
        #0.5;
        cycle = cycle + 1;
        frame = first_frame + cycle / 4;
        band  = cycle % 4;
        reset = cycle < 8;
        synced = cycle >= 8;
        cluster_valid = 8'd0;
        if (accept_valid) begin
            accept_number = accept_number + 32'd1;
        end
        accept_valid = 1'b0;

        while (!finished && line_cycle <= cycle) begin
            if (line_cycle < cycle) begin
                $display("ERROR stimulus line for past cycle %0d at %0d", line_cycle, cycle);
                $finish;
            end
            case (kind)
                0: begin
                    cluster_valid[argument]  = 1'b1;
                    cluster[85*argument +: 85] = value;
                end
                1: begin
                    accept_valid = 1'b1;
                    accept_frame = argument;
                    $display("ACCEPT %0d %0d", cycle, argument);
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

    // ------------------------------------------------------------------------
    // Observations
    // ------------------------------------------------------------------------

    // Every record written into the history ring
    always @(posedge clock) begin
        if (!reset && queue.history.pick_valid) begin
            $display("KEPT %0d %017h", cycle, queue.history.pick);
        end
    end

    // ------------------------------------------------------------------------
    // Event sink
    // ------------------------------------------------------------------------

    reg [7:0] payload [0:2047];
    integer   length;
    integer   index;
    integer   gap;
    reg       sink_busy = 1'b0;

    initial begin
        @(negedge event_clock);
        forever begin
            @(negedge event_clock);
            if (event_ready) begin
                sink_busy = 1'b1;
                length = event_length;
                for (index = 0; index < length; index = index + 1) begin
                    payload[index] = event_data;
                    if (index == length - 1) begin
                        event_done = 1'b1;
                    end else begin
                        event_next = 1'b1;
                    end
                    @(posedge event_clock);
                    #0.1;
                    event_next = 1'b0;
                    event_done = 1'b0;
                    @(negedge event_clock);
                end
                $write("EVENT %0d ", cycle);
                for (index = 0; index < length; index = index + 1) begin
                    $write("%02x", payload[index]);
                end
                $write("\n");
                for (gap = 0; gap < 66; gap = gap + 1) begin
                    @(negedge event_clock);
                end
                sink_busy = 1'b0;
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
            if (sink_busy || event_ready || events.state != 0 || events.queue_write != events.queue_read) begin
                quiet = 0;
            end else begin
                quiet = quiet + 1;
            end
        end
        $display("DROPPED %0d", accept_dropped_count);
        $display("DONE");
        $finish;
    end

endmodule
