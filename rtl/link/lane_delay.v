// =============================================================================
// lane_delay.v
// DELAYF tap stepper toward a target setting
// =============================================================================

`default_nettype none

module lane_delay #(
    parameter [6:0] HOME = 7'd0
) (
    input  wire       clock,
    input  wire       reset,

    input  wire       go,
    input  wire [6:0] target,
    output wire       busy,

    output reg        delay_load_n,
    output reg        delay_move,
    output reg        delay_direction
);

    // -------------------------------------------------------------------------
    // States
    // -------------------------------------------------------------------------

    localparam [2:0] IDLE  = 3'd0,
                     COUNT = 3'd1,
                     WEIGH = 3'd2,
                     PLAN  = 3'd3,
                     LOAD  = 3'd4,
                     SETUP = 3'd5,
                     HIGH  = 3'd6,
                     LOW   = 3'd7;

    reg [2:0] state;
    reg [6:0] taps;
    reg [6:0] goal;
    reg       queued;
    reg [6:0] queued_target;

    assign busy = (state != IDLE);

    // -------------------------------------------------------------------------
    // Path choice
    // -------------------------------------------------------------------------

    // LOADN returns the element to HOME at once, so a long way down is
    // replaced by a load and a short way up. The load wins when goal - HOME
    // is less than taps - goal. Compares are gate chains, since a carry
    // chain at these widths costs more in its end cells than in itself.
    function automatic greater;
        input [8:0] left;
        input [8:0] right;
        reg         result;
        integer     i;
        begin
            result = 1'b0;
            for (i = 0; i < 9; i = i + 1)
                result = (left[i] && !right[i]) || ((left[i] == right[i]) && result);
            greater = result;
        end
    endfunction

    reg go_up;
    reg go_none;
    reg go_load;

    always @(posedge clock) begin
        go_up   <= greater({2'b00, goal}, {2'b00, taps});
        go_none <= (goal == taps);
        go_load <= !greater({2'b00, HOME}, {2'b00, goal})
                && greater({2'b00, taps} + {2'b00, HOME}, {1'b0, goal, 1'b0});
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    // A request that arrives during a move is kept and started after it.
    always @(posedge clock) begin
        if (reset) begin
            queued        <= 1'b0;
            queued_target <= HOME;
        end else if (go && state != IDLE) begin
            queued        <= 1'b1;
            queued_target <= target;
        end else if (state == IDLE) begin
            queued <= 1'b0;
        end
    end

    // The element changes by one tap on each falling edge of MOVE, and the
    // direction is set a cycle ahead of the first pulse and held. A move ends
    // when taps reaches goal.
    wire at_goal = (taps == goal);

    // one tap up or down, through gates since the chain would cost more
    reg [6:0] taps_next;
    reg       carry;
    integer   i;

    always @(*) begin
        carry = 1'b1;
        for (i = 0; i < 7; i = i + 1) begin
            taps_next[i] = taps[i] ^ carry;
            carry        = carry && (taps[i] ^ delay_direction);
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            state           <= LOAD;
            taps            <= HOME;
            goal            <= HOME;
            delay_load_n    <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    delay_load_n <= 1'b1;
                    delay_move   <= 1'b0;
                    if (go || queued) begin
                        goal  <= go ? target : queued_target;
                        state <= COUNT;
                    end
                end

                // path flags settle
                COUNT: state <= WEIGH;
                WEIGH: state <= PLAN;

                PLAN: begin
                    if (go_none) begin
                        state <= IDLE;
                    end else if (go_up) begin
                        state           <= SETUP;
                        delay_direction <= 1'b0;
                    end else if (go_load) begin
                        state           <= LOAD;
                        delay_load_n    <= 1'b0;
                        delay_direction <= 1'b0;
                        taps            <= HOME;
                    end else begin
                        state           <= SETUP;
                        delay_direction <= 1'b1;
                    end
                end

                LOAD: begin
                    delay_load_n <= 1'b1;
                    state        <= at_goal ? IDLE : SETUP;
                end

                SETUP: begin
                    delay_move <= 1'b1;
                    state      <= HIGH;
                end

                HIGH: begin
                    delay_move <= 1'b0;
                    taps       <= taps_next;
                    state      <= LOW;
                end

                default: begin
                    if (at_goal) begin
                        state <= IDLE;
                    end else begin
                        delay_move <= 1'b1;
                        state      <= HIGH;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
