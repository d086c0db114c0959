// =============================================================================
// command_rx.v
// Command word receiver
// =============================================================================

`default_nettype none

module command_rx (
    input  wire        clock,
    input  wire        reset,

    input  wire [1:0]  lane_bits,

    input  wire        counter_clear,

    output reg         sync_valid,
    output reg  [23:0] sync_frame,
    output reg         sync_phase,
    output reg         accept_valid,
    output reg  [23:0] accept_frame,
    output reg  [31:0] error_count_gray
);

    // sync_valid rises this many core cycles after the cycle whose two samples
    // held the start bit. The lane register adds one and the word ends at most
    // sixteen cycles after its start. The value is fixed by the structure and
    // is stated here for frame_timeline.
    /* verilator lint_off UNUSEDPARAM */
    localparam integer COMMAND_LATENCY = 18;
    /* verilator lint_on UNUSEDPARAM */

    localparam [2:0] TYPE_SYNC   = 3'd1,
                     TYPE_ACCEPT = 3'd2;

    // =========================================================================
    // Idle qualification
    // =========================================================================

    // Only the first word after a reset waits for 64 idle bits.
    reg [4:0] idle_count;
    reg       armed;
    reg       receiving;

    always @(posedge clock) begin
        if (reset) begin
            idle_count <= 5'd0;
            armed      <= 1'b0;
        end else if (!armed) begin
            if (lane_bits != 2'b00)
                idle_count <= 5'd0;
            else if (idle_count == 5'd31)
                armed <= 1'b1;
            else
                idle_count <= idle_count + 5'd1;
        end
    end

    // =========================================================================
    // Start bit and word assembly
    // =========================================================================

    // history[1:0] holds the samples of the cycle before lane_bits. The start
    // bit itself is not kept.
    reg [30:0] history;
    reg [4:0]  word_cycle;
    reg        word_phase;

    always @(posedge clock) begin
        history <= {history[28:0], lane_bits};
    end

    wire        start_seen = armed && !receiving && (lane_bits != 2'b00);
    wire        word_done  = receiving && (word_cycle == 5'd15);
    wire [30:0] word       = word_phase ? {history[29:0], lane_bits[1]} : history;

    always @(posedge clock) begin
        if (reset || !armed) begin
            receiving  <= 1'b0;
            word_cycle <= 5'd0;
            word_phase <= 1'b0;
        end else if (start_seen) begin
            receiving  <= 1'b1;
            word_cycle <= 5'd0;
            word_phase <= !lane_bits[1];
        end else if (receiving) begin
            word_cycle <= word_cycle + 5'd1;
            if (word_done)
                receiving <= 1'b0;
        end
    end

    // =========================================================================
    // Check and decode
    // =========================================================================

    // The CRC runs over bits 31 to 4 as they arrive, so at the end of the
    // word only its last four bits remain to be compared.
    function automatic [3:0] crc_step;
        input [3:0] crc;
        input       data;
        begin
            crc_step = {crc[2:0], 1'b0} ^ ((crc[3] ^ data) ? 4'b0011 : 4'b0000);
        end
    endfunction

    reg [3:0] crc;
    reg [4:0] crc_count;

    always @(posedge clock) begin
        if (start_seen) begin
            if (lane_bits[1]) begin
                crc       <= crc_step(crc_step(4'hF, lane_bits[1]), lane_bits[0]);
                crc_count <= 5'd2;
            end else begin
                crc       <= crc_step(4'hF, lane_bits[0]);
                crc_count <= 5'd1;
            end
        end else if (receiving) begin
            if (crc_count <= 5'd26) begin
                crc       <= crc_step(crc_step(crc, lane_bits[1]), lane_bits[0]);
                crc_count <= crc_count + 5'd2;
            end else if (crc_count == 5'd27) begin
                crc       <= crc_step(crc, lane_bits[1]);
                crc_count <= 5'd28;
            end
        end
    end

    wire crc_ok = (word[3:0] == crc);

    reg        word_error;
    reg [31:0] error_count;

    initial error_count = 32'd0;

    always @(posedge clock) begin
        if (reset) begin
            sync_valid   <= 1'b0;
            accept_valid <= 1'b0;
            word_error   <= 1'b0;
        end else begin
            sync_valid   <= word_done && crc_ok && (word[30:28] == TYPE_SYNC);
            accept_valid <= word_done && crc_ok && (word[30:28] == TYPE_ACCEPT);
            word_error   <= word_done && !(crc_ok && (word[30:28] == TYPE_SYNC
                                                   || word[30:28] == TYPE_ACCEPT));
        end

        if (word_done) begin
            sync_frame   <= word[27:4];
            sync_phase   <= word_phase;
            accept_frame <= word[27:4];
        end

        if (counter_clear)
            error_count <= 32'd0;
        else if (word_error)
            error_count <= error_count + 32'd1;

        error_count_gray <= error_count ^ (error_count >> 1);
    end

endmodule

`default_nettype wire
