// =============================================================================
// tb_neighbor_link.v
// Two neighbor links connected back to back
// =============================================================================

`timescale 1ns / 1fs

// Board a sends its right edge column to board b and b its left edge column
// back. Both boards share the clocks and the board time, and the testbench
// plays the record stream of the edge digitizer link of each board from an
// event file.
module tb_neighbor_link;

    parameter integer EVENTS = 65536;
    parameter integer SIDE_A = 1;
    parameter integer SIDE_B = 0;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------

    reg  [1023:0] events_file;
    reg  [1023:0] result_file;
    integer       pin_offset_a;
    integer       pin_offset_b;
    integer       core_phase;
    integer       send_window;
    integer       priority_min;
    integer       end_ns;
    integer       sync_ns;
    integer       frame_base;
    integer       cable_ab_ps;
    integer       cable_ba_ps;
    integer       flip_ns;
    integer       flip_length_ps;
    integer       slip_ns;
    integer       slip_ps;
    integer       down_ab_ns;
    integer       down_ab_length;
    integer       down_ba_ns;
    integer       down_ba_length;
    integer       link_reset_ns;
    integer       link_reset_length;
    integer       core_reset_ns;
    integer       core_reset_length;
    integer       discard_ns;
    integer       discard_length;
    integer       first_normal;
    integer       unsync_ns;
    integer       unsync_length;
    real          link_phase;

    reg [68:0] events [0:EVENTS - 1];

    initial begin
        if (!$value$plusargs("events=%s", events_file)) begin
            $display("FATAL no +events");
            $finish;
        end
        if (!$value$plusargs("result=%s", result_file)) begin
            $display("FATAL no +result");
            $finish;
        end
        if (!$value$plusargs("pin_offset_a=%d", pin_offset_a))     pin_offset_a = 0;
        if (!$value$plusargs("pin_offset_b=%d", pin_offset_b))     pin_offset_b = pin_offset_a;
        if (!$value$plusargs("core_phase=%d", core_phase))         core_phase = 0;
        if (!$value$plusargs("send_window=%d", send_window))       send_window = 28;
        if (!$value$plusargs("priority_min=%d", priority_min))     priority_min = 50;
        if (!$value$plusargs("end_ns=%d", end_ns))                 end_ns = 40000;
        if (!$value$plusargs("sync_ns=%d", sync_ns))               sync_ns = 400;
        if (!$value$plusargs("frame_base=%d", frame_base))         frame_base = 1000;
        if (!$value$plusargs("cable_ab_ps=%d", cable_ab_ps))       cable_ab_ps = 5000;
        if (!$value$plusargs("cable_ba_ps=%d", cable_ba_ps))       cable_ba_ps = 12000;
        if (!$value$plusargs("flip_ns=%d", flip_ns))               flip_ns = -1;
        if (!$value$plusargs("flip_length_ps=%d", flip_length_ps)) flip_length_ps = 0;
        if (!$value$plusargs("slip_ns=%d", slip_ns))               slip_ns = -1;
        if (!$value$plusargs("slip_ps=%d", slip_ps))               slip_ps = 0;
        if (!$value$plusargs("down_ab_ns=%d", down_ab_ns))         down_ab_ns = -1;
        if (!$value$plusargs("down_ab_length=%d", down_ab_length)) down_ab_length = 0;
        if (!$value$plusargs("down_ba_ns=%d", down_ba_ns))         down_ba_ns = -1;
        if (!$value$plusargs("down_ba_length=%d", down_ba_length)) down_ba_length = 0;
        if (!$value$plusargs("link_reset_ns=%d", link_reset_ns))   link_reset_ns = -1;
        if (!$value$plusargs("link_reset_length=%d", link_reset_length)) link_reset_length = 0;
        if (!$value$plusargs("core_reset_ns=%d", core_reset_ns))   core_reset_ns = -1;
        if (!$value$plusargs("core_reset_length=%d", core_reset_length)) core_reset_length = 0;
        if (!$value$plusargs("discard_ns=%d", discard_ns))         discard_ns = -1;
        if (!$value$plusargs("discard_length=%d", discard_length)) discard_length = 0;
        if (!$value$plusargs("first_normal=%d", first_normal))     first_normal = -1;
        if (!$value$plusargs("unsync_ns=%d", unsync_ns))           unsync_ns = -1;
        if (!$value$plusargs("unsync_length=%d", unsync_length))   unsync_length = 0;
        if (!$value$plusargs("link_phase=%f", link_phase))         link_phase = 1.3;
        $readmemh(events_file, events);
    end

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    // Board time 0 is at ORIGIN, and core cycles start 4 ns later for core
    // phase 1.
    localparam real ORIGIN = 1000.0;

    reg core_clock = 1'b0;
    reg edge_clock = 1'b0;
    reg link_clock = 1'b0;

    initial begin
        #1;
        #(ORIGIN - 201.0 + 4.0 * core_phase);
        forever begin
            core_clock = 1'b1;
            #4.0;
            core_clock = 1'b0;
            #4.0;
        end
    end

    // the divided clock lags its edge clock slightly, like CLKDIVF
    initial begin : edge_generator
        integer half;
        real    next;
        half = 0;
        next = ORIGIN - 200.0 + link_phase;
        #(next);
        forever begin
            edge_clock = (half % 2 == 0);
            if (half % 4 == 0)
                link_clock <= #0.05 1'b1;
            else if (half % 4 == 2)
                link_clock <= #0.05 1'b0;
            half = half + 1;
            next = ORIGIN - 200.0 + link_phase + half * (5.0 / 3.0);
            #(next - $realtime);
        end
    end

    // -------------------------------------------------------------------------
    // Board timeline
    // -------------------------------------------------------------------------

    reg        core_reset = 1'b1;
    reg        link_reset = 1'b1;
    reg        synced = 1'b0;
    reg [23:0] frame = 24'd0;
    reg [1:0]  frame_phase = 2'd0;
    reg        config_update = 1'b1;
    reg        discard = 1'b0;
    reg        first_normal_valid = 1'b0;
    integer    cycle;

    always @(posedge core_clock) begin
        cycle        = $rtoi(($realtime - ORIGIN - 4.0 * core_phase + 0.5) / 8.0);
        if ($realtime < ORIGIN + 4.0 * core_phase - 0.5)
            cycle = -$rtoi((ORIGIN + 4.0 * core_phase - $realtime + 0.5) / 8.0);
        frame_phase   <= cycle & 3;
        frame         <= frame_base + (cycle >>> 2);
        synced        <= ($realtime - ORIGIN >= sync_ns)
                      && !(unsync_ns >= 0 && $realtime - ORIGIN >= unsync_ns
                           && $realtime - ORIGIN < unsync_ns + unsync_length);
        config_update <= ($realtime - ORIGIN < sync_ns + 4000);
        core_reset    <= ($realtime - ORIGIN < -100.0)
                      || (core_reset_ns >= 0 && $realtime - ORIGIN >= core_reset_ns
                          && $realtime - ORIGIN < core_reset_ns + core_reset_length);
        discard       <= (discard_ns >= 0 && $realtime - ORIGIN >= discard_ns
                          && $realtime - ORIGIN < discard_ns + discard_length);
        first_normal_valid <= (first_normal >= 0 && discard_ns >= 0 && $realtime - ORIGIN >= discard_ns
                               && frame_base + (cycle >>> 2) < first_normal + 64);
    end

    always @(posedge link_clock) begin
        link_reset <= ($realtime - ORIGIN < -100.0)
                   || (link_reset_ns >= 0 && $realtime - ORIGIN >= link_reset_ns
                       && $realtime - ORIGIN < link_reset_ns + link_reset_length);
    end

    wire [18:0] time_superframe;
    wire [4:0]  time_cycle;
    wire        time_valid;
    wire        time_core_phase;
    wire        time_reload;

    board_time_link board_time (
        .core_clock      (core_clock),
        .core_reset      (core_reset),
        .synced          (synced),
        .frame           (frame),
        .frame_phase     (frame_phase),
        .core_phase      (core_phase[0]),
        .link_clock      (link_clock),
        .link_reset      (link_reset),
        .time_superframe (time_superframe),
        .time_cycle      (time_cycle),
        .time_valid      (time_valid),
        .time_core_phase (time_core_phase),
        .time_reload     (time_reload)
    );

    // -------------------------------------------------------------------------
    // Edge digitizer links of both boards
    // -------------------------------------------------------------------------

    // event: cycle[68:37], side[36], record[35:0]
    reg        record_valid [0:1];
    reg [35:0] record [0:1];
    integer    next_event;

    initial begin
        next_event      = 0;
        record_valid[0] = 1'b0;
        record_valid[1] = 1'b0;
    end

    always @(posedge core_clock) begin : links
        integer side;
        record_valid[0] <= 1'b0;
        record_valid[1] <= 1'b0;
        while (next_event < EVENTS && events[next_event][68:37] != 32'hFFFFFFFF
               && $signed(events[next_event][68:37]) <= cycle) begin
            side = events[next_event][36];
            if ($signed(events[next_event][68:37]) == cycle) begin
                record_valid[side] <= 1'b1;
                record[side]       <= events[next_event][35:0];
            end else begin
                $display("FATAL event %0d for cycle %0d missed", next_event,
                         $signed(events[next_event][68:37]));
                $finish;
            end
            next_event = next_event + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Boards
    // -------------------------------------------------------------------------

    wire        tx_a, tx_b;
    reg         rx_a = 1'b0;
    reg         rx_b = 1'b0;
    reg         flip = 1'b0;

    wire        halo_valid_a, halo_valid_b;
    wire [35:0] halo_record_a, halo_record_b;
    wire        locked_a, locked_b;
    wire [31:0] loss_gray_a, loss_gray_b;
    wire [31:0] discard_gray_a, discard_gray_b;
    wire [31:0] double_gray_a, double_gray_b;

    // Transport delays for the cables. A slip changes the a-to-b delay by
    // slip_ps, which repeats or drops bits, and a link that is down carries 0.
    real delay_ab;
    reg  down_ab = 1'b0;
    reg  down_ba = 1'b0;

    initial begin
        #0.5;
        delay_ab = cable_ab_ps / 1000.0;
        if (slip_ns >= 0) begin
            #(ORIGIN + slip_ns - 0.5);
            delay_ab = (cable_ab_ps + slip_ps) / 1000.0;
        end
    end

    // With +stream the lane into board b carries the listed bits instead, one
    // per edge clock edge from the first edge at or after time 0.
    reg [1023:0] stream_file;
    reg          streaming = 1'b0;
    reg          stream_lane [0:262143];
    integer      stream_index = 0;

    initial begin
        if ($value$plusargs("stream=%s", stream_file)) begin
            streaming = 1'b1;
            $readmemb(stream_file, stream_lane);
        end
    end

    always @(edge_clock) begin
        if (streaming) begin
            #0.05;
            if ($realtime - 0.05 - ORIGIN >= -0.8) begin
                rx_b <= #(delay_ab) (stream_lane[stream_index] === 1'b1) && !down_ab;
                stream_index = stream_index + 1;
            end
        end
    end

    always @(tx_a) if (!streaming) rx_b <= #(delay_ab) (tx_a ^ flip) && !down_ab;
    always @(tx_b) rx_a <= #(cable_ba_ps / 1000.0) tx_b && !down_ba;

    always @(posedge core_clock) begin
        down_ab <= down_ab_ns >= 0 && $realtime - ORIGIN >= down_ab_ns
                && $realtime - ORIGIN < down_ab_ns + down_ab_length;
        down_ba <= down_ba_ns >= 0 && $realtime - ORIGIN >= down_ba_ns
                && $realtime - ORIGIN < down_ba_ns + down_ba_length;
    end

    initial begin
        #1;
        if (flip_ns >= 0) begin
            #(ORIGIN + flip_ns - 1.0);
            flip = 1'b1;
            rx_b <= #(delay_ab) !tx_a;
            #(flip_length_ps / 1000.0);
            flip = 1'b0;
            rx_b <= #(delay_ab) tx_a;
        end
    end

    neighbor_link #(
        .SIDE (SIDE_A)
    ) board_a (
        .link_clock             (link_clock),
        .link_edge_clock        (edge_clock),
        .link_gear_reset        (link_reset),
        .link_reset             (link_reset),
        .rx_pad                 (rx_a),
        .tx_pad                 (tx_a),
        .time_superframe        (time_superframe),
        .time_cycle             (time_cycle),
        .time_valid             (time_valid),
        .time_core_phase        (time_core_phase),
        .locked                 (locked_a),
        .loss_count_gray        (loss_gray_a),
        .core_clock             (core_clock),
        .core_reset             (core_reset),
        .synced                 (synced),
        .frame                  (frame),
        .frame_phase            (frame_phase),
        .core_phase             (core_phase[0]),
        .config_update          (config_update),
        .discard                (discard),
        .first_normal_frame     (first_normal[6:0]),
        .first_normal_valid     (first_normal_valid),
        .record_valid           (record_valid[0]),
        .record                 (record[0]),
        .halo_valid             (halo_valid_a),
        .halo_record            (halo_record_a),
        .relay_discard_gray     (discard_gray_a),
        .halo_double_gray       (double_gray_a),
        .cfg_send_window        (send_window[4:0]),
        .cfg_pin_offset         (pin_offset_a[5:0]),
        .cfg_relay_priority_min (priority_min[12:0]),
        .counter_clear_toggle   (1'b0)
    );

    neighbor_link #(
        .SIDE (SIDE_B)
    ) board_b (
        .link_clock             (link_clock),
        .link_edge_clock        (edge_clock),
        .link_gear_reset        (link_reset),
        .link_reset             (link_reset),
        .rx_pad                 (rx_b),
        .tx_pad                 (tx_b),
        .time_superframe        (time_superframe),
        .time_cycle             (time_cycle),
        .time_valid             (time_valid),
        .time_core_phase        (time_core_phase),
        .locked                 (locked_b),
        .loss_count_gray        (loss_gray_b),
        .core_clock             (core_clock),
        .core_reset             (core_reset),
        .synced                 (synced),
        .frame                  (frame),
        .frame_phase            (frame_phase),
        .core_phase             (core_phase[0]),
        .config_update          (config_update),
        .discard                (discard),
        .first_normal_frame     (first_normal[6:0]),
        .first_normal_valid     (first_normal_valid),
        .record_valid           (record_valid[1]),
        .record                 (record[1]),
        .halo_valid             (halo_valid_b),
        .halo_record            (halo_record_b),
        .relay_discard_gray     (discard_gray_b),
        .halo_double_gray       (double_gray_b),
        .cfg_send_window        (send_window[4:0]),
        .cfg_pin_offset         (pin_offset_b[5:0]),
        .cfg_relay_priority_min (priority_min[12:0]),
        .counter_clear_toggle   (1'b0)
    );

    // -------------------------------------------------------------------------
    // Observation
    // -------------------------------------------------------------------------

    integer result;
    reg     started = 1'b0;

    function integer now_ps;
        input dummy;
        begin
            now_ps = $rtoi(($realtime - ORIGIN) * 1000.0 + 0.5);
        end
    endfunction

    initial begin
        result = $fopen(result_file, "w");
        if (result == 0) begin
            $display("FATAL cannot open result file");
            $finish;
        end
        $fdisplay(result, "LAG %0d", board_a.LAG_CYCLES);
        $fdisplay(result, "RELEASE %0d", board_a.NB_RELEASE);
    end

    // pad bits, one per edge clock edge, sampled in the middle of the bit
    always @(edge_clock) begin
        #0.8;
        if ($realtime - ORIGIN >= 0.0) begin
            if (!started) begin
                started = 1'b1;
                $fdisplay(result, "BITS0 %0d", $rtoi(($realtime - 0.8 - ORIGIN) * 1000.0 + 0.5));
            end
            $fdisplay(result, "B %b%b%b", tx_a, tx_b, link_reset);
        end
    end

    always @(posedge core_clock) begin
        if (halo_valid_a)
            $fdisplay(result, "H 0 %0d %h", now_ps(0), halo_record_a);
        if (halo_valid_b)
            $fdisplay(result, "H 1 %0d %h", now_ps(0), halo_record_b);
        if (board_a.halo_fifo.late)
            $fdisplay(result, "X 0 %0d", now_ps(0));
        if (board_b.halo_fifo.late)
            $fdisplay(result, "X 1 %0d", now_ps(0));
        if (board_a.halo_fifo.double_hit)
            $fdisplay(result, "D 0 %0d", now_ps(0));
        if (board_b.halo_fifo.double_hit)
            $fdisplay(result, "D 1 %0d", now_ps(0));
    end

    // receiver states and taken superframes
    reg [1:0] state_seen_a = 2'd0;
    reg [1:0] state_seen_b = 2'd0;

    always @(posedge link_clock) begin
        if (board_a.receive.state != state_seen_a) begin
            state_seen_a <= board_a.receive.state;
            $fdisplay(result, "S 0 %0d %0d %0d %0d", now_ps(0), board_a.receive.state,
                      board_a.receive.kept_offset, board_a.receive.delay_target);
        end
        if (board_b.receive.state != state_seen_b) begin
            state_seen_b <= board_b.receive.state;
            $fdisplay(result, "S 1 %0d %0d %0d %0d", now_ps(0), board_b.receive.state,
                      board_b.receive.kept_offset, board_b.receive.delay_target);
        end
        if (board_a.receive.decided)
            $fdisplay(result, "T 0 %0d %0d %0d %0d", now_ps(0), board_a.receive.ended_number,
                      board_a.receive.state_takes, board_a.receive.ended_found);
        if (board_b.receive.decided)
            $fdisplay(result, "T 1 %0d %0d %0d %0d", now_ps(0), board_b.receive.ended_number,
                      board_b.receive.state_takes, board_b.receive.ended_found);
        if (board_a.receive.lost)
            $fdisplay(result, "L 0 %0d", now_ps(0));
        if (board_b.receive.lost)
            $fdisplay(result, "L 1 %0d", now_ps(0));
    end

    // Codes are sampled 21 link cycles after the load and must have been
    // stable for at least two link cycles by then.
    realtime codes_changed_a = 0.0;
    realtime codes_changed_b = 0.0;

    always @(board_a.codes_data) codes_changed_a = $realtime;
    always @(board_b.codes_data) codes_changed_b = $realtime;

    always @(posedge link_clock) begin
        if (board_a.transmit.nibble_index == 5'd20 && !board_a.transmit.load_now
            && board_a.transmit.sending && $realtime - codes_changed_a < 13.3)
            $display("ERROR board a codes changed %0t before their sampling", $realtime - codes_changed_a);
        if (board_b.transmit.nibble_index == 5'd20 && !board_b.transmit.load_now
            && board_b.transmit.sending && $realtime - codes_changed_b < 13.3)
            $display("ERROR board b codes changed %0t before their sampling", $realtime - codes_changed_b);
        if (board_a.transmit.load_now && synced && !board_a.transmit.use_fresh)
            $fdisplay(result, "Z 0 %0d", now_ps(0));
        if (board_b.transmit.load_now && synced && !board_b.transmit.use_fresh)
            $fdisplay(result, "Z 1 %0d", now_ps(0));
    end

    // composed superframes at the hand-over
    always @(posedge core_clock) begin
        if (board_a.relay.do_compose)
            $fdisplay(result, "C 0 %0d %0d", now_ps(0), board_a.relay.compose_number);
        if (board_b.relay.do_compose)
            $fdisplay(result, "C 1 %0d %0d", now_ps(0), board_b.relay.compose_number);
    end

    initial begin
        #1;
        if ($test$plusargs("dump")) begin
            $dumpfile("tb_neighbor_link.vcd");
            $dumpvars(0, tb_neighbor_link);
        end
    end

    initial begin
        #1;
        #(ORIGIN + end_ns - 1.0);
        $fdisplay(result, "DISCARDS 0 %0d %0d", board_a.relay.normal_discards,
                  board_a.relay.priority_discards);
        $fdisplay(result, "DISCARDS 1 %0d %0d", board_b.relay.normal_discards,
                  board_b.relay.priority_discards);
        $fdisplay(result, "LOSSES 0 %0d", board_a.loss_count);
        $fdisplay(result, "LOSSES 1 %0d", board_b.loss_count);
        $fdisplay(result, "DOUBLES 0 %0d", board_a.halo_double_count);
        $fdisplay(result, "DOUBLES 1 %0d", board_b.halo_double_count);
        $fdisplay(result, "END");
        $fclose(result);
        $finish;
    end

endmodule
