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
    // No setting uses bits 31:26
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  monitor_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          monitor_read_valid,
    output reg  [31:0]  monitor_read_data
);

    // ------------------------------------------------------------------------
    // Request queue into the core domain
    // ------------------------------------------------------------------------

    // Entry {write, address, data bits 25:0}, the bits that a setting uses.
    // The core side drains it during a core reset too, answering reads with
    // 0, so no read is left unanswered.
    reg  [36:0] requests [0:7];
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
            requests[request_write[2:0]] <= {monitor_write, monitor_address, monitor_write_data[25:0]};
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
    reg  [6:0]  read_pipe;
    reg         read_waiting;
    reg         request_ready;
    reg  [36:0] request;
    wire        request_pop = request_write_seen != request_read && read_pipe == 7'd0 && !read_waiting
                              && !(request_ready && !request[36]);

    initial begin
        request_ready = 1'b0;
    end

    always @(posedge clock) begin
        request_ready <= request_pop;
        request       <= requests[request_read[2:0]];
    end
    wire        request_is_write = request[36];
    wire [9:0]  request_address  = request[35:26];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] request_data     = request[25:0];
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
    // Array phase and register read periods
    // ------------------------------------------------------------------------

    // A register read waits for the next phase 0, in which no array starts
    // a record, and reads the arrays at the end of phase 1. Stages: block,
    // array read, capture, copy, engine pair sums and link choice, quad
    // sums, answer.
    reg  [2:0]  phase;

    initial begin
        phase        = 3'b001;
        read_pipe    = 7'd0;
        read_waiting = 1'b0;
    end

    always @(posedge clock) begin
        phase        <= {phase[1:0], phase[2]};
        read_waiting <= (read_waiting && !phase[2]) || (request_ready && !request_is_write);
        read_pipe    <= {read_pipe[5:0], read_waiting && phase[2]};
    end

    // ------------------------------------------------------------------------
    // Histograms
    // ------------------------------------------------------------------------

    reg  [10:0]  hit_read_address;
    reg  [8:0]   cluster_read_address;
    wire [143:0] hit_counts;
    wire [143:0] cluster_counts;
    wire [7:0]   hit_lost;
    wire [7:0]   cluster_lost;

    // One clear address for each kind of array, each cleared in full
    reg          hit_clearing;
    reg          cluster_clearing;
    reg  [10:0]  hit_clear_address;
    reg  [8:0]   cluster_clear_address;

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
            cluster_clear_address <= 9'd0;
        end else if (cluster_clearing) begin
            cluster_clear_address <= cluster_clear_address + 9'd1;
            cluster_clearing      <= cluster_clear_address != 9'h1FF;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : arrays
            // Bin {tower index, raw time} of link k
            histogram_array #(
                .ADDRESS (11),
                .PAIRED  (0)
            ) hit_time (
                .clock          (clock),
                .phase          (phase),
                .record_valid   (record_valid[k] && record[36*k + 35]),
                .record_bin     ({record[36*k + 23 +: 5], record[36*k + 4 +: 6]}),
                .record_other   (11'd0),
                .lost           (hit_lost[k]),
                .clear_command  (hit_clear),
                .clear_running  (hit_clearing),
                .clear_position (hit_clear_address),
                .read_block     (read_pipe[0]),
                .read_request   (read_pipe[1]),
                .read_capture   (read_pipe[2]),
                .read_copy      (read_pipe[3]),
                .read_address   (hit_read_address),
                .read_data      (hit_counts[18*k +: 18])
            );

            // Cluster {frame, position, sum, pattern, count, mean, flags,
            // touch}, mean at bit 15 and sum at bit 36. The mean-time bins
            // are the lower half of the block and the sum bins the upper.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [16:0] sum = cluster[85*k + 36 +: 17];
            /* verilator lint_on UNUSEDSIGNAL */

            histogram_array #(
                .ADDRESS (8),
                .PAIRED  (1)
            ) cluster_time_sum (
                .clock          (clock),
                .phase          (phase),
                .record_valid   (cluster_valid[k]),
                .record_bin     (cluster[85*k + 15 +: 8] ^ 8'h80),
                .record_other   (|sum[16:14] ? 8'd255 : sum[13:6]),
                .lost           (cluster_lost[k]),
                .clear_command  (cluster_clear),
                .clear_running  (cluster_clearing),
                .clear_position (cluster_clear_address),
                .read_block     (read_pipe[0]),
                .read_request   (read_pipe[1]),
                .read_capture   (read_pipe[2]),
                .read_copy      (read_pipe[3]),
                .read_address   (cluster_read_address),
                .read_data      (cluster_counts[18*k +: 18])
            );
        end
    endgenerate

    // Lost records, counted in groups of four by table
    function automatic [2:0] population4;
        input [3:0] bits;
        begin
            case (bits)
                4'h0:                      population4 = 3'd0;
                4'h1, 4'h2, 4'h4, 4'h8:    population4 = 3'd1;
                4'h7, 4'hB, 4'hD, 4'hE:    population4 = 3'd3;
                4'hF:                      population4 = 3'd4;
                default:                   population4 = 3'd2;
            endcase
        end
    endfunction

    reg  [31:0] lost_count;
    reg  [15:0] lost_seen;
    reg  [11:0] lost_groups;
    integer     group;
    integer     stream;
    integer     entry;
    integer     engine;

    initial begin
        lost_count  = 32'd0;
        lost_seen   = 16'd0;
        lost_groups = 12'd0;
    end

    wire [4:0]  lost_now = ({2'd0, lost_groups[2:0]} + {2'd0, lost_groups[5:3]})
                         + ({2'd0, lost_groups[8:6]} + {2'd0, lost_groups[11:9]});

    always @(posedge clock) begin
        lost_seen <= {cluster_lost, hit_lost};
        for (group = 0; group < 4; group = group + 1) begin
            lost_groups[3*group +: 3] <= population4(lost_seen[4*group +: 4]);
        end
        if (counter_clear) begin
            lost_count <= 32'd0;
        end else begin
            lost_count <= lost_count + {27'd0, lost_now};
        end
    end

    // ------------------------------------------------------------------------
    // Scope stream
    // ------------------------------------------------------------------------

    // The source is decoded once into a one-hot select, so each record bit
    // is an AND-OR over the streams that carry it. The level compared with
    // SCOPE_LEVEL is taken from the selected record.
    reg  [16:0] source_select;
    reg         source_link;
    reg         source_accept;
    reg  [23:0] cycle_count;
    reg         source_valid;
    reg  [39:0] source_record;
    reg         source_accepted;
    reg         stream_valid;
    reg  [39:0] stream_record;
    reg         stream_level;
    reg         stream_accept;
    reg  [35:0] link_record;
    reg  [39:0] engine_record;

    initial begin
        cycle_count = 24'd0;
    end

    always @(*) begin
        link_record   = 36'd0;
        engine_record = 40'd0;
        for (stream = 0; stream < 8; stream = stream + 1) begin
            link_record   = link_record | (record[36*stream +: 36] & {36{source_select[stream]}});
            engine_record = engine_record
                          | ({cluster[85*stream + 53 +: 8], cluster[85*stream + 36 +: 17],
                              cluster[85*stream + 15 +: 8], cluster[85*stream + 12 +: 3],
                              cluster[85*stream + 23 +: 4]} & {40{source_select[8 + stream]}});
        end
    end

    wire [16:0] source_level    = source_link ? {4'd0, source_record[22:10]} : source_record[31:15];
    wire        source_eligible = !source_link || source_record[35];

    always @(posedge clock) begin
        source_select <= scope_source > 5'd16 ? 17'd0 : 17'd1 << scope_source;
        source_link   <= scope_source < 5'd8;
        source_accept <= scope_source == 5'd16;
        cycle_count   <= cycle_count + 24'd1;

        source_valid    <= |(record_valid & source_select[7:0]) || |(cluster_valid & source_select[15:8])
                           || (accept_valid && source_select[16]);
        source_record   <= {4'd0, link_record} | engine_record
                           | ({accept_frame, accept_number[15:0]} & {40{source_select[16]}});
        source_accepted <= accept_valid;

        stream_valid  <= source_valid && !reset;
        stream_record <= source_record;
        stream_level  <= source_accept || (source_eligible && source_level >= scope_level);
        stream_accept <= source_accepted;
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
            scope_words[scope_write] <= {cycle_count, stream_record};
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

    // The settings and values taken with the request stay in place until
    // its answer, because no other request is taken meanwhile.
    reg  [1:0]  read_kind;
    reg  [7:0]  read_link;
    reg         read_half;
    reg  [31:0] read_value;
    reg  [18:0] pair_sum [0:3];
    reg  [19:0] quad_sum [0:1];
    reg  [17:0] hit_chosen;
    reg  [63:0] scope_word;
    reg  [31:0] response_data;
    reg         response_toggle;

    localparam [1:0] VALUE = 2'd0, HIT = 2'd1, CLUSTER = 2'd2, SCOPE = 2'd3;

    initial begin
        response_toggle = 1'b0;
    end

    wire        window    = request_address[9:8] == 2'b11;
    wire [7:0]  word      = request_address[7:0];
    wire [7:0]  tower     = {page[5:0], word[7:6]};
    wire [20:0] bin_total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

    always @(posedge clock) begin
        if (request_ready) begin
            read_kind            <= VALUE;
            read_value           <= 32'd0;
            hit_read_address     <= {tower[7:3], word[5:0]};
            read_link            <= 8'd1 << tower[2:0];
            cluster_read_address <= {page[0], word};
            scope_read_address   <= {page[2:0], word[7:1]};
            read_half            <= word[0];
            if (reset) begin
                read_kind <= VALUE;
            end else if (window) begin
                if (page[7:6] == 2'b00) begin
                    read_kind <= HIT;
                end else if (page[7:1] == 7'd32) begin
                    read_kind <= CLUSTER;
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

        if (read_pipe[1]) begin
            scope_word <= scope_read;
        end

        // Counts are valid in stage 4 only
        for (engine = 0; engine < 4; engine = engine + 1) begin
            pair_sum[engine] <= {1'b0, cluster_counts[36*engine +: 18]}
                              + {1'b0, cluster_counts[36*engine + 18 +: 18]};
        end
        for (engine = 0; engine < 8; engine = engine + 1) begin
            if (read_pipe[4] && read_link[engine]) begin
                hit_chosen <= hit_counts[18*engine +: 18];
            end
        end

        quad_sum[0] <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
        quad_sum[1] <= {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};

        if (read_pipe[6]) begin
            case (read_kind)
                HIT:      response_data <= {14'd0, hit_chosen};
                CLUSTER:  response_data <= {11'd0, bin_total};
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
