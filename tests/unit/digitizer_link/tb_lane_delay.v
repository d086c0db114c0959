// =============================================================================
// tb_lane_delay.v
// Unit testbench of the DELAYF tap stepper
// =============================================================================

`timescale 1ns / 1ps

module tb_lane_delay;

    parameter integer HOME  = 5;
    parameter integer MOVES = 200;
    parameter integer SEED  = 1;

    reg        clock = 1'b0;
    reg        reset = 1'b1;
    reg        go    = 1'b0;
    reg  [6:0] target = 7'd0;

    wire       busy;
    wire       delay_load_n;
    wire       delay_move;
    wire       delay_direction;
    wire       delayed;

    lane_delay #(.HOME(HOME[6:0])) dut (
        .clock           (clock),
        .reset           (reset),
        .go              (go),
        .target          (target),
        .busy            (busy),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(HOME)) element (
        .A         (1'b0),
        .LOADN     (delay_load_n),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always #3.333 clock = !clock;

    // =========================================================================
    // Checks every cycle
    // =========================================================================

    integer errors = 0;
    integer pulses = 0;
    integer loads  = 0;
    reg     move_before = 1'b0;
    reg     checking = 1'b0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR %0t ns: %0s", $time, what);
        end
    endtask

    // The element may only change while the stepper reports a move
    always @(posedge clock) begin
        if (checking) begin
            if ((delay_move || !delay_load_n) && !busy)
                fail("element driven while not busy");
            if (move_before && !delay_move)
                pulses = pulses + 1;
            if (!delay_load_n)
                loads = loads + 1;
        end
        move_before <= delay_move;
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    integer move;
    integer start_tap;
    integer expected_pulses;
    integer waited;
    integer random_state;

    task wait_idle;
        begin
            waited = 0;
            while ((busy || waited < 2) && waited < 2000) begin
                @(negedge clock);
                waited = busy ? 0 : waited + 1;
            end
            if (busy) fail("move never ended");
        end
    endtask

    task request;
        input integer value;
        begin
            target = value;
            go     = 1'b1;
            @(negedge clock);
            go     = 1'b0;
        end
    endtask

    // Fewest falling edges of MOVE from the stepper's path rule: a load
    // first when the goal is at or above HOME and nearer to it than to the
    // present tap.
    function integer path_pulses;
        input integer from;
        input integer to;
        begin
            if (to >= from)
                path_pulses = to - from;
            else if (to >= HOME && to - HOME < from - to)
                path_pulses = to - HOME;
            else
                path_pulses = from - to;
        end
    endfunction

    initial begin
        random_state = SEED;
        repeat (4) @(negedge clock);
        reset = 1'b0;
        repeat (4) @(negedge clock);
        checking = 1'b1;

        // Left alone, the stepper stays idle and never touches the element
        if (element.tap != HOME) fail("tap not at HOME after reset");
        repeat (60) begin
            @(negedge clock);
            if (busy) fail("busy without a request");
        end
        if (pulses != 0 || loads != 0) fail("element moved without a request");

        // Requests from idle, each started at once and ended at its target
        for (move = 0; move < MOVES; move = move + 1) begin
            start_tap = element.tap;
            pulses    = 0;
            request($unsigned($random(random_state)) % 128);
            if (!busy) fail("busy low in the cycle after a request");
            expected_pulses = path_pulses(start_tap, target);
            wait_idle;
            if (element.tap != target) fail("tap not at the target after the move");
            if (pulses != expected_pulses) fail("move not on the shorter path");
        end

        // A request during a move is kept and carried out after it
        request(100);
        repeat (5) @(negedge clock);
        if (!busy) fail("busy low during a move");
        request(17);
        wait_idle;
        if (element.tap != 17) fail("request during a move was lost");

        // Nothing moves after the last request
        pulses = 0;
        loads  = 0;
        repeat (40) @(negedge clock);
        if (busy || pulses != 0 || loads != 0) fail("activity after the last move");

        if (errors == 0) $display("PASS %0d moves", MOVES);
        else $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
