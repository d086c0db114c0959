// ============================================================================
// monitor.v
// Time histograms, scope and their register access
// ============================================================================

`default_nettype none

module monitor (
    input  wire         clock,
    input  wire         reset,
    input  wire         counter_clear,

    // Status records are seen by the scope only, and only the low bits of
    // the accept number are captured
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   record_valid,
    input  wire [287:0] record,
    input  wire [7:0]   cluster_valid,
    input  wire [679:0] cluster,
    input  wire         accept_valid,
    input  wire [23:0]  accept_frame,
    input  wire [31:0]  accept_number,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         control_clock,
    input  wire         control_reset,
    input  wire         monitor_write,
    input  wire         monitor_read,
    input  wire [9:0]   monitor_address,
    input  wire [31:0]  monitor_write_data,
    output reg          monitor_read_valid,
    output reg  [31:0]  monitor_read_data
);

    // ------------------------------------------------------------------------
    // Request queue into the core domain
    // ------------------------------------------------------------------------

    // Entry {write, address, data}. The core side drains it during a core
    // reset too, answering reads with 0, so no read is left unanswered.
    reg  [42:0] requests [0:7];
    reg  [3:0]  request_write;
    reg  [3:0]  request_write_gray;
    reg  [3:0]  request_read;
    reg  [3:0]  request_read_gray;
    wire [3:0]  request_read_seen;
    wire [3:0]  request_write_seen;

    initial begin
        request_write      = 4'd0;
        request_write_gray = 4'd0;
        request_read       = 4'd0;
        request_read_gray  = 4'd0;
    end

    wire        request_full = (request_write ^ request_read_seen) == 4'b1000;
    wire        request_push = (monitor_write || monitor_read) && !request_full;
    wire [3:0]  request_next = request_write + {3'd0, request_push};

    always @(posedge control_clock) begin
        if (request_push) begin
            requests[request_write[2:0]] <= {monitor_write, monitor_address, monitor_write_data};
        end
        request_write      <= request_next;
        request_write_gray <= request_next ^ {1'b0, request_next[3:1]};
    end

    gray_sync #(
        .WIDTH (4)
    ) request_write_to_core (
        .clock  (clock),
        .gray   (request_write_gray),
        .binary (request_write_seen)
    );

    gray_sync #(
        .WIDTH (4)
    ) request_read_to_control (
        .clock  (control_clock),
        .gray   (request_read_gray),
        .binary (request_read_seen)
    );

    // ------------------------------------------------------------------------
    // Settings and commands (core)
    // ------------------------------------------------------------------------

    localparam [9:0] MONITOR_COMMAND = 10'h000,
                     MONITOR_STATUS  = 10'h001,
                     MONITOR_PAGE    = 10'h002,
                     SCOPE_SOURCE    = 10'h003,
                     SCOPE_TRIGGER   = 10'h004,
                     SCOPE_LEVEL     = 10'h005,
                     MONITOR_LOST    = 10'h006;

    // A request is taken from the queue into a register before it acts
    reg  [4:0]  read_pipe;
    reg         request_ready;
    reg  [42:0] request;
    wire        request_pop = request_write_seen != request_read && read_pipe == 5'd0
                              && !(request_ready && !request[42]);

    initial begin
        request_ready = 1'b0;
    end

    always @(posedge clock) begin
        request_ready <= request_pop;
        request       <= requests[request_read[2:0]];
    end
    wire        request_is_write = request[42];
    wire [9:0]  request_address  = request[41:32];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] request_data     = request[31:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        command          = request_ready && request_is_write && !reset
                                   && request_address == MONITOR_COMMAND;

    reg  [7:0]  page;
    reg  [4:0]  scope_source;
    reg  [1:0]  scope_mode;
    reg  [9:0]  scope_post;
    reg  [16:0] scope_level;

    reg         hit_clear;
    reg         cluster_clear;
    reg         arm;

    initial begin
        hit_clear     = 1'b0;
        cluster_clear = 1'b0;
        arm           = 1'b0;
    end

    always @(posedge clock) begin
        hit_clear     <= command && request_data[0];
        cluster_clear <= command && request_data[1];
        arm           <= command && request_data[2];
    end

    wire [3:0]  request_after = request_read + 4'd1;

    always @(posedge clock) begin
        if (request_pop) begin
            request_read      <= request_after;
            request_read_gray <= request_after ^ {1'b0, request_after[3:1]};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            page         <= 8'd0;
            scope_source <= 5'd0;
            scope_mode   <= 2'd0;
            scope_post   <= 10'd0;
            scope_level  <= 17'd0;
        end else if (request_ready && request_is_write) begin
            case (request_address)
                MONITOR_PAGE:  page         <= request_data[7:0];
                SCOPE_SOURCE:  scope_source <= request_data[4:0];
                SCOPE_TRIGGER: {scope_post, scope_mode} <= {request_data[25:16], request_data[1:0]};
                SCOPE_LEVEL:   scope_level  <= request_data[16:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Histograms
    // ------------------------------------------------------------------------

    reg  [10:0]  hit_read_address;
    reg  [7:0]   cluster_read_address;
    wire [143:0] hit_counts;
    wire [143:0] mean_counts;
    wire [143:0] sum_counts;
    wire [7:0]   hit_lost;
    wire [7:0]   cluster_lost;

    // One clear address for each kind of array, each cleared in full
    reg          hit_clearing;
    reg          cluster_clearing;
    reg  [10:0]  hit_clear_address;
    reg  [7:0]   cluster_clear_address;

    initial begin
        hit_clearing     = 1'b0;
        cluster_clearing = 1'b0;
    end

    always @(posedge clock) begin
        if (hit_clear) begin
            hit_clearing      <= 1'b1;
            hit_clear_address <= 11'd0;
        end else if (hit_clearing) begin
            hit_clear_address <= hit_clear_address + 11'd1;
            hit_clearing      <= hit_clear_address != 11'h7FF;
        end
        if (cluster_clear) begin
            cluster_clearing      <= 1'b1;
            cluster_clear_address <= 8'd0;
        end else if (cluster_clearing) begin
            cluster_clear_address <= cluster_clear_address + 8'd1;
            cluster_clearing      <= cluster_clear_address != 8'hFF;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : arrays
            // Bin {tower index, raw time} of link k
            histogram_array #(
                .ADDRESS (11)
            ) hit_time (
                .clock         (clock),
                .record_valid  (record_valid[k] && record[36*k + 35]),
                .record_bin    ({record[36*k + 23 +: 5], record[36*k + 4 +: 6]}),
                .lost          (hit_lost[k]),
                .clear_start   (hit_clear),
                .clearing      (hit_clearing),
                .clear_address (hit_clear_address),
                .read_request  (read_pipe[0]),
                .read_capture  (read_pipe[1]),
                .read_address  (hit_read_address),
                .read_data     (hit_counts[18*k +: 18])
            );

            // Cluster {frame, position, sum, pattern, count, mean, flags,
            // touch}, mean at bit 15 and sum at bit 36
            /* verilator lint_off UNUSEDSIGNAL */
            wire [16:0] sum = cluster[85*k + 36 +: 17];
            wire        sum_lost;
            /* verilator lint_on UNUSEDSIGNAL */

            histogram_array #(
                .ADDRESS (8)
            ) mean_time (
                .clock         (clock),
                .record_valid  (cluster_valid[k]),
                .record_bin    (cluster[85*k + 15 +: 8] ^ 8'h80),
                .lost          (cluster_lost[k]),
                .clear_start   (cluster_clear),
                .clearing      (cluster_clearing),
                .clear_address (cluster_clear_address),
                .read_request  (read_pipe[0]),
                .read_capture  (read_pipe[1]),
                .read_address  (cluster_read_address),
                .read_data     (mean_counts[18*k +: 18])
            );

            // Both arrays of an engine hold the same queue, so one reports
            // the lost clusters
            histogram_array #(
                .ADDRESS (8)
            ) cluster_sum (
                .clock         (clock),
                .record_valid  (cluster_valid[k]),
                .record_bin    (|sum[16:14] ? 8'd255 : sum[13:6]),
                .lost          (sum_lost),
                .clear_start   (cluster_clear),
                .clearing      (cluster_clearing),
                .clear_address (cluster_clear_address),
                .read_request  (read_pipe[0]),
                .read_capture  (read_pipe[1]),
                .read_address  (cluster_read_address),
                .read_data     (sum_counts[18*k +: 18])
            );
        end
    endgenerate

    reg  [31:0] lost_count;
    reg  [7:0]  hit_lost_seen;
    reg  [7:0]  cluster_lost_seen;
    reg  [4:0]  lost_now;
    integer     source;
    integer     stream;
    integer     entry;
    integer     engine;

    initial begin
        lost_count        = 32'd0;
        hit_lost_seen     = 8'd0;
        cluster_lost_seen = 8'd0;
    end

    always @(*) begin
        lost_now = 5'd0;
        for (source = 0; source < 8; source = source + 1) begin
            lost_now = lost_now + {4'd0, hit_lost_seen[source]} + {4'd0, cluster_lost_seen[source]};
        end
    end

    always @(posedge clock) begin
        hit_lost_seen     <= hit_lost;
        cluster_lost_seen <= cluster_lost;
        if (counter_clear) begin
            lost_count <= 32'd0;
        end else begin
            lost_count <= lost_count + {27'd0, lost_now};
        end
    end

    // ------------------------------------------------------------------------
    // Scope stream
    // ------------------------------------------------------------------------

    reg  [23:0] cycle_count;
    reg         source_valid;
    reg  [39:0] source_record;
    reg  [16:0] source_level;
    reg         source_eligible;
    reg         source_accept;
    reg  [23:0] source_cycle;
    reg         stream_valid;
    reg  [39:0] stream_record;
    reg         stream_level;
    reg         stream_accept;
    reg  [23:0] stream_cycle;

    initial begin
        cycle_count = 24'd0;
    end

    // The selected stream is registered before its level is compared, and
    // the accepts follow it through both stages.
    always @(posedge clock) begin
        cycle_count     <= cycle_count + 24'd1;
        source_valid    <= 1'b0;
        source_record   <= 40'd0;
        source_level    <= 17'd0;
        source_eligible <= 1'b0;
        if (scope_source == 5'd16) begin
            source_valid    <= accept_valid;
            source_record   <= {accept_frame, accept_number[15:0]};
            source_level    <= 17'h1FFFF;
            source_eligible <= 1'b1;
        end
        for (stream = 0; stream < 8; stream = stream + 1) begin
            if (scope_source == stream[4:0]) begin
                source_valid    <= record_valid[stream];
                source_record   <= {4'd0, record[36*stream +: 36]};
                source_level    <= {4'd0, record[36*stream + 10 +: 13]};
                source_eligible <= record[36*stream + 35];
            end
            if (scope_source == stream[4:0] + 5'd8) begin
                source_valid    <= cluster_valid[stream];
                source_record   <= {cluster[85*stream + 53 +: 8], cluster[85*stream + 36 +: 17],
                                    cluster[85*stream + 15 +: 8], cluster[85*stream + 12 +: 3],
                                    cluster[85*stream + 23 +: 4]};
                source_level    <= cluster[85*stream + 36 +: 17];
                source_eligible <= 1'b1;
            end
        end
        source_accept <= accept_valid;
        source_cycle  <= cycle_count;

        stream_valid  <= source_valid && !reset;
        stream_record <= source_record;
        stream_level  <= source_eligible && source_level >= scope_level;
        stream_accept <= source_accept;
        stream_cycle  <= source_cycle;
    end

    // ------------------------------------------------------------------------
    // Scope capture
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE = 2'd0, ARMED = 2'd1, TRIGGERED = 2'd2, DONE = 2'd3;

    // A register read meeting a capture write of its word is undefined
    (* ram_style = "block", no_rw_check *)
    reg  [63:0] scope_words [0:1023];
    reg  [1:0]  scope_state;
    reg  [1:0]  capture_mode;
    reg  [9:0]  capture_post;
    reg  [9:0]  scope_write;
    reg  [9:0]  trigger_index;
    reg  [9:0]  remaining;
    reg         accept_seen;
    reg  [9:0]  scope_read_address;
    reg  [63:0] scope_read;

    initial begin
        for (entry = 0; entry < 1024; entry = entry + 1) begin
            scope_words[entry] = 64'd0;
        end
    end

    wire        scope_take = stream_valid && (scope_state == ARMED || scope_state == TRIGGERED);
    wire        triggers   = capture_mode == 2'd1 ? accept_seen || stream_accept
                           : capture_mode == 2'd2 ? stream_level
                           : 1'b1;

    always @(posedge clock) begin
        if (scope_take) begin
            scope_words[scope_write] <= {stream_cycle, stream_record};
        end
        scope_read <= scope_words[scope_read_address];
    end

    always @(posedge clock) begin
        if (reset) begin
            scope_state   <= IDLE;
            trigger_index <= 10'd0;
        end else if (arm) begin
            scope_state  <= ARMED;
            capture_mode <= scope_mode;
            capture_post <= scope_post;
            scope_write  <= 10'd0;
            accept_seen  <= 1'b0;
        end else begin
            if (stream_accept) begin
                accept_seen <= 1'b1;
            end
            if (scope_take) begin
                scope_write <= scope_write + 10'd1;
                if (scope_state == ARMED) begin
                    if (triggers) begin
                        trigger_index <= scope_write;
                        remaining     <= capture_post;
                        scope_state   <= capture_post == 10'd0 ? DONE : TRIGGERED;
                    end
                end else begin
                    remaining <= remaining - 10'd1;
                    if (remaining == 10'd1) begin
                        scope_state <= DONE;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // Stages: request, memory read, count registers, then two levels of
    // the engine sum and the total with the answer select. A read occupies
    // the stages alone, so the settings and values taken with the request
    // stay in place until its answer.
    reg  [2:0]  read_kind;
    reg  [2:0]  read_link;
    reg         read_half;
    reg  [31:0] read_value;
    reg  [18:0] pair_sum [0:3];
    reg  [19:0] quad_sum [0:1];
    reg  [17:0] hit_chosen;
    reg  [63:0] scope_word;
    reg  [31:0] response_data;
    reg         response_toggle;

    localparam [2:0] VALUE = 3'd0, HIT = 3'd1, MEAN = 3'd2, SUM = 3'd3, SCOPE = 3'd4;

    initial begin
        read_pipe       = 5'd0;
        response_toggle = 1'b0;
    end

    wire        window    = request_address[9:8] == 2'b11;
    wire [7:0]  word      = request_address[7:0];
    wire [7:0]  tower     = {page[5:0], word[7:6]};
    wire [20:0] bin_total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

    always @(posedge clock) begin
        read_pipe <= {read_pipe[3:0], request_ready && !request_is_write};

        if (request_ready) begin
            read_kind        <= VALUE;
            read_value       <= 32'd0;
            hit_read_address <= {tower[7:3], word[5:0]};
            read_link        <= tower[2:0];
            cluster_read_address <= word;
            scope_read_address   <= {page[2:0], word[7:1]};
            read_half        <= word[0];
            if (reset) begin
                read_kind <= VALUE;
            end else if (window) begin
                if (page[7:6] == 2'b00) begin
                    read_kind <= HIT;
                end else if (page == 8'd64) begin
                    read_kind <= MEAN;
                end else if (page == 8'd65) begin
                    read_kind <= SUM;
                end else if (page[7:3] == 5'b10000) begin
                    read_kind <= SCOPE;
                end
            end else begin
                case (request_address)
                    MONITOR_STATUS: read_value <= {6'd0, trigger_index, 12'd0, scope_state,
                                                   cluster_clearing, hit_clearing};
                    MONITOR_PAGE:   read_value <= {24'd0, page};
                    SCOPE_SOURCE:   read_value <= {27'd0, scope_source};
                    SCOPE_TRIGGER:  read_value <= {6'd0, scope_post, 14'd0, scope_mode};
                    SCOPE_LEVEL:    read_value <= {15'd0, scope_level};
                    MONITOR_LOST:   read_value <= lost_count;
                    default:        read_value <= 32'd0;
                endcase
            end
        end

        // Scope word one stage after the request, counts one stage later
        if (read_pipe[1]) begin
            scope_word <= scope_read;
        end

        for (engine = 0; engine < 4; engine = engine + 1) begin
            pair_sum[engine] <= read_kind == MEAN
                           ? {1'b0, mean_counts[36*engine +: 18]} + {1'b0, mean_counts[36*engine + 18 +: 18]}
                           : {1'b0, sum_counts[36*engine +: 18]} + {1'b0, sum_counts[36*engine + 18 +: 18]};
        end
        for (engine = 0; engine < 8; engine = engine + 1) begin
            if (read_pipe[2] && read_link == engine[2:0]) begin
                hit_chosen <= hit_counts[18*engine +: 18];
            end
        end

        quad_sum[0] <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
        quad_sum[1] <= {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};

        if (read_pipe[4]) begin
            case (read_kind)
                HIT:      response_data <= {14'd0, hit_chosen};
                MEAN,
                SUM:      response_data <= {11'd0, bin_total};
                SCOPE:    response_data <= read_half ? scope_word[63:32] : scope_word[31:0];
                default:  response_data <= read_value;
            endcase
            response_toggle <= !response_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Answer in the control domain
    // ------------------------------------------------------------------------

    reg  [1:0] toggle_sync;
    reg        toggle_seen;

    initial begin
        toggle_seen        = 1'b0;
        monitor_read_valid = 1'b0;
    end

    always @(posedge control_clock) begin
        toggle_sync        <= {toggle_sync[0], response_toggle};
        toggle_seen        <= toggle_sync[1];
        monitor_read_valid <= toggle_sync[1] != toggle_seen && !control_reset;
        if (toggle_sync[1] != toggle_seen) begin
            monitor_read_data <= response_data;
        end
    end

endmodule

`default_nettype wire
