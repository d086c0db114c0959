// =============================================================================
// lane_align.v
// Header search, delay run tracking and word slip of one lane
// =============================================================================

`default_nettype none

module lane_align (
    input  wire        clock,
    input  wire        reset,

    input  wire [3:0]  bits,
    input  wire [6:0]  cycle,
    input  wire [15:0] pattern,
    input  wire [3:0]  window,

    input  wire        capture_clear,
    input  wire        capture_first,
    input  wire        setting_done,
    input  wire [4:0]  setting,
    input  wire        scan_start,

    output wire        chosen_valid,
    output wire [4:0]  chosen_setting,
    output wire [8:0]  chosen_position,

    input  wire [1:0]  slip,
    input  wire [1:0]  lag,
    input  wire [1:0]  phase,
    output reg  [15:0] word
);

    // -------------------------------------------------------------------------
    // Bit history
    // -------------------------------------------------------------------------

    // history[a] is the bit received a bit times before the newest one, and
    // history[3:0] is the nibble of the current cycle count.
    reg [18:0] history;

    always @(posedge clock) begin
        history <= {history[14:0], bits};
    end

    // -------------------------------------------------------------------------
    // Header pattern at four bit offsets
    // -------------------------------------------------------------------------

    wire [3:0] match;

    genvar offset;
    generate
        for (offset = 0; offset < 4; offset = offset + 1) begin : compare
            assign match[offset] = (history[offset + 15 : offset] == pattern);
        end
    endgenerate

    reg [3:0] found_now;
    reg [6:0] found_cycle;

    always @(posedge clock) begin
        found_now   <= match & window;
        found_cycle <= cycle;
    end

    // The earliest bit wins when two offsets match in one cycle.
    reg [1:0] found_age;

    always @(*) begin
        if (found_now[3])      found_age = 2'd3;
        else if (found_now[2]) found_age = 2'd2;
        else if (found_now[1]) found_age = 2'd1;
        else                   found_age = 2'd0;
    end

    wire [8:0] found_position = {found_cycle, ~found_age};

    // -------------------------------------------------------------------------
    // Header capture per period
    // -------------------------------------------------------------------------

    reg       current_found;
    reg [8:0] current_position;
    reg       first_found;
    reg [8:0] first_position;

    always @(posedge clock) begin
        if (reset || capture_clear) begin
            current_found    <= 1'b0;
            current_position <= 9'd0;
        end else if (!current_found && found_now != 4'd0) begin
            current_found    <= 1'b1;
            current_position <= found_position;
        end

        if (reset) begin
            first_found    <= 1'b0;
            first_position <= 9'd0;
        end else if (capture_first) begin
            first_found    <= current_found;
            first_position <= current_position;
        end
    end

    // -------------------------------------------------------------------------
    // Runs of good settings
    // -------------------------------------------------------------------------

    // A run holds settings that received both headers at one bit position,
    // so a clean shift by one bit, as an ideal edge gives, splits the run.
    reg       setting_pass;
    reg       evaluate;
    reg [4:0] evaluate_setting;
    reg [8:0] evaluate_position;
    reg       same_position;
    reg [8:0] run_position;

    always @(posedge clock) begin
        if (reset) begin
            evaluate          <= 1'b0;
            setting_pass      <= 1'b0;
            evaluate_setting  <= 5'd0;
            evaluate_position <= 9'd0;
            same_position     <= 1'b0;
        end else begin
            evaluate          <= setting_done;
            setting_pass      <= first_found && current_found
                              && (first_position == current_position);
            evaluate_setting  <= setting;
            evaluate_position <= current_position;
            // compared a cycle early, since the run moves only on evaluate
            same_position     <= (current_position == run_position);
        end
    end

    // Each run keeps its middle, the lower one for an even length, which
    // moves up by one whenever the run grows to an odd length. Steps and
    // compares go through gates, which is cheaper than short carry chains.
    reg       run_active;
    reg [4:0] run_middle;
    reg [5:0] run_length;
    reg       compare_best;
    reg [4:0] best_middle;
    reg [5:0] best_length;
    reg [8:0] best_position;
    reg [5:0] run_length_next;
    reg [4:0] run_middle_next;
    reg       run_longer;
    reg       carry;
    integer   i;

    always @(*) begin
        carry = 1'b1;
        for (i = 0; i < 6; i = i + 1) begin
            run_length_next[i] = run_length[i] ^ carry;
            carry              = carry && run_length[i];
        end

        carry = !run_length[0];
        for (i = 0; i < 5; i = i + 1) begin
            run_middle_next[i] = run_middle[i] ^ carry;
            carry              = carry && run_middle[i];
        end

        run_longer = 1'b0;
        for (i = 0; i < 6; i = i + 1)
            run_longer = (run_length[i] && !best_length[i])
                      || ((run_length[i] == best_length[i]) && run_longer);
    end

    // The run is extended or restarted first and compared with the best
    // one a cycle later.
    always @(posedge clock) begin
        if (reset || scan_start) begin
            run_active    <= 1'b0;
            run_middle    <= 5'd0;
            run_length    <= 6'd0;
            run_position  <= 9'd0;
            compare_best  <= 1'b0;
            best_middle   <= 5'd31;
            best_length   <= 6'd0;
            best_position <= 9'd0;
        end else begin
            compare_best <= evaluate;

            if (evaluate) begin
                if (setting_pass && run_active && same_position) begin
                    run_length <= run_length_next;
                    run_middle <= run_middle_next;
                end else if (setting_pass) begin
                    run_active   <= 1'b1;
                    run_middle   <= evaluate_setting;
                    run_length   <= 6'd1;
                    run_position <= evaluate_position;
                end else begin
                    run_active <= 1'b0;
                    run_length <= 6'd0;
                end
            end

            if (compare_best && run_longer) begin
                best_middle   <= run_middle;
                best_length   <= run_length;
                best_position <= run_position;
            end
        end
    end

    // An empty scan leaves the setting at 31, as start 0 less one would.
    assign chosen_valid    = (best_length != 6'd0);
    assign chosen_setting  = best_middle;
    assign chosen_position = best_position;

    // -------------------------------------------------------------------------
    // Word slip
    // -------------------------------------------------------------------------

    // slip picks the bit offset and lag the whole cycles of delay. The word
    // is read in slot phase 0, so instead of delaying the bits it is taken
    // lag + 1 cycles ahead of that and held.
    reg [3:0]  slipped;
    reg [15:0] shifted;

    always @(posedge clock) begin
        case (slip)
            2'd0:    slipped <= history[3:0];
            2'd1:    slipped <= history[4:1];
            2'd2:    slipped <= history[5:2];
            default: slipped <= history[6:3];
        endcase

        shifted <= {shifted[11:0], slipped};

        if (phase + lag == 2'd3)
            word <= shifted;
    end

endmodule

`default_nettype wire
