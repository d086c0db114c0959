// =============================================================================
// board_time_link.v
// Board superframe time carried into a link domain
// =============================================================================

`default_nettype none

module board_time_link #(
    parameter FREE_RUN = 0
) (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        synced,
    input  wire [23:0] frame,
    input  wire [1:0]  frame_phase,
    input  wire        core_phase,

    input  wire        link_clock,
    input  wire        link_reset,
    output reg  [18:0] time_superframe,
    output reg  [4:0]  time_cycle,
    output reg         time_valid,
    output reg         time_core_phase,
    output reg         time_reload
);

    // =========================================================================
    // Core side
    // =========================================================================

    // The superframe count runs on from the frame count loaded by a sync.
    // The frame number wraps at 15 x 2^20, a multiple of 5 x 2^19, so the
    // 19-bit superframe count runs on through the wrap unchanged.
    localparam [3:0]  HOLD_FRAMES = 4'd8;
    localparam [23:0] FRAME_LAST  = 24'd15728639;

    reg [23:0] next_frame;
    reg        follow;
    reg        dividing;
    reg [3:0]  divide_steps;
    reg [23:0] dividend;
    reg [2:0]  remainder;
    reg [16:0] quotient;
    reg [3:0]  pending;
    reg        tracking;
    reg [2:0]  frame_in_superframe;
    reg [18:0] superframe;
    reg [3:0]  hold_count;

    reg        superframe_toggle;
    reg [18:0] superframe_number;
    reg        superframe_valid;
    reg        superframe_core_phase;

    wire new_frame  = (frame_phase == 2'd0);
    wire continuing = follow && (frame == next_frame);

    // Two quotient bits per cycle, dividing by five
    wire [3:0] partial_1  = {remainder, dividend[23]};
    wire       bit_1      = (partial_1 >= 4'd5);
    wire [2:0] remain_1   = bit_1 ? partial_1[2:0] - 3'd5 : partial_1[2:0];
    wire [3:0] partial_2  = {remain_1, dividend[22]};
    wire       bit_2      = (partial_2 >= 4'd5);
    wire [2:0] remain_2   = bit_2 ? partial_2[2:0] - 3'd5 : partial_2[2:0];

    wire       advance    = tracking && (pending != 4'd0);
    wire       wrap       = advance && (frame_in_superframe == 3'd4);

    always @(posedge core_clock) begin
        if (core_reset || !synced) begin
            follow            <= 1'b0;
            dividing          <= 1'b0;
            tracking          <= 1'b0;
            pending           <= 4'd0;
            hold_count        <= 4'd0;
            superframe_valid  <= 1'b0;
        end else begin
            if (new_frame) begin
                next_frame <= (frame == FRAME_LAST) ? 24'd0 : frame + 24'd1;
                follow     <= 1'b1;
            end

            // a frame count that does not continue starts a new division
            if (new_frame && !continuing) begin
                dividing     <= 1'b1;
                divide_steps <= 4'd12;
                dividend     <= frame;
                remainder    <= 3'd0;
                tracking     <= 1'b0;
                pending      <= 4'd0;
                hold_count   <= 4'd0;
            end else begin
                if (dividing) begin
                    dividend     <= {dividend[21:0], 2'b00};
                    remainder    <= remain_2;
                    quotient     <= {quotient[14:0], bit_1, bit_2};
                    divide_steps <= divide_steps - 4'd1;
                    if (divide_steps == 4'd1) begin
                        dividing <= 1'b0;
                        tracking <= 1'b1;
                    end
                end

                pending <= pending + {3'd0, new_frame} - {3'd0, advance};

                if (new_frame && hold_count != HOLD_FRAMES)
                    hold_count <= hold_count + 4'd1;
            end

            // Division result is the frame and superframe of the first frame,
            // and later frames are replayed one per cycle.
            if (dividing && divide_steps == 4'd1) begin
                frame_in_superframe <= remain_2;
                superframe          <= {quotient[16:0], bit_1, bit_2};
            end else if (advance) begin
                if (wrap) begin
                    frame_in_superframe <= 3'd0;
                    superframe          <= superframe + 19'd1;
                end else begin
                    frame_in_superframe <= frame_in_superframe + 3'd1;
                end
            end

            // Every superframe start is signalled, and the time counts as valid
            // from the first one at least eight frames after the load.
            if (wrap && !(new_frame && !continuing)) begin
                superframe_toggle     <= ~superframe_toggle;
                superframe_number     <= superframe + 19'd1;
                superframe_valid      <= (hold_count == HOLD_FRAMES) && (pending == 4'd1);
                superframe_core_phase <= core_phase;
            end
        end
    end

    initial superframe_toggle = 1'b0;

    // =========================================================================
    // Link side
    // =========================================================================

    // The number, valid bit and phase are held for the whole superframe after
    // the toggle, so they are captured without synchronizers when the toggle
    // edge arrives.
    reg       toggle_meta;
    reg       toggle_sync;
    reg       toggle_seen;
    reg       synced_meta;
    reg       synced_link;
    reg [4:0] count;

    always @(posedge link_clock) begin
        toggle_meta <= superframe_toggle;
        toggle_sync <= toggle_meta;
        toggle_seen <= toggle_sync;
        synced_meta <= synced;
        synced_link <= synced_meta;
    end

    // With FREE_RUN the time runs on by itself while the board stays
    // synchronized and the core rederives it after a load, so that a header
    // in that gap is still checked against the old count. Toggles that carry
    // no valid time are then passed over, and a superframe that ends without
    // a toggle starts one cycle late, at the latest cycle a toggle can come.
    wire running     = (FREE_RUN != 0) && synced_link && time_valid;
    wire toggle_edge = (toggle_sync ^ toggle_seen) && (superframe_valid || !running);

    always @(posedge link_clock) begin
        if (link_reset) begin
            count           <= 5'd31;
            time_superframe <= 19'd0;
            time_cycle      <= 5'd0;
            time_valid      <= 1'b0;
            time_core_phase <= 1'b0;
            time_reload     <= 1'b0;
        end else begin
            time_reload <= 1'b0;

            if (toggle_edge) begin
                count           <= 5'd0;
                time_cycle      <= 5'd0;
                time_superframe <= superframe_number;
                time_core_phase <= superframe_core_phase;
                time_valid      <= superframe_valid;
                // one link cycle early or late is the crossing's own jitter
                time_reload     <= superframe_valid
                                && (!time_valid || count < 5'd22 || count > 5'd24
                                    || superframe_number != time_superframe + 19'd1);
            end else if (running && count == 5'd24) begin
                count           <= 5'd1;
                time_cycle      <= 5'd1;
                time_superframe <= time_superframe + 19'd1;
            end else begin
                if (count != 5'd31)
                    count <= count + 5'd1;
                if (count < 5'd23)
                    time_cycle <= count + 5'd1;
                if (count >= 5'd24)
                    time_valid <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
