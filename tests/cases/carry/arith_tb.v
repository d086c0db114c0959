// ======================================================================
// arith_tb.v  Netlist before the carry pass against after
// ======================================================================
`timescale 1ns / 1ps

module arith_tb;

    reg        clock  = 1'b0;
    reg        reset  = 1'b1;
    reg        enable = 1'b0;
    reg  [6:0] a      = 7'd0;
    reg  [6:0] b      = 7'd0;
    reg  [7:0] left   = 8'd0;
    reg  [7:0] right  = 8'd0;

    wire [6:0] gold_sum, gate_sum, gold_difference, gate_difference, gold_count, gate_count;
    wire       gold_less, gate_less, gold_below, gate_below;

    arith_gold gold (
        .clock(clock), .reset(reset), .enable(enable), .a(a), .b(b), .left(left), .right(right),
        .sum(gold_sum), .difference(gold_difference), .less(gold_less), .below(gold_below), .count(gold_count)
    );

    arith_gate gate (
        .clock(clock), .reset(reset), .enable(enable), .a(a), .b(b), .left(left), .right(right),
        .sum(gate_sum), .difference(gate_difference), .less(gate_less), .below(gate_below), .count(gate_count)
    );

    always #5 clock = ~clock;

    integer cycle;
    integer mismatches = 0;

    // Every pair of operands, then random ones while the counter wraps
    initial begin
        for (cycle = 0; cycle < 65536 + 512; cycle = cycle + 1) begin
            @(negedge clock);
            if ({gold_sum, gold_difference, gold_less, gold_below, gold_count} !==
                {gate_sum, gate_difference, gate_less, gate_below, gate_count}) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("arith_tb: mismatch at cycle %0d: a %0d b %0d sum %0d/%0d difference %0d/%0d less %b/%b below %b/%b count %0d/%0d",
                             cycle, a, b, gold_sum, gate_sum, gold_difference, gate_difference,
                             gold_less, gate_less, gold_below, gate_below, gold_count, gate_count);
            end
            reset  = cycle < 2;
            enable = cycle >= 65536 ? $random : 1'b1;
            {a, b} = cycle < 65536 ? cycle[13:0] : $random;
            {left, right} = cycle < 65536 ? cycle[15:0] : $random;
        end
        if (mismatches == 0)
            $display("arith_tb: PASS after %0d cycles", cycle);
        else
            $display("arith_tb: FAIL with %0d mismatches", mismatches);
        $finish;
    end

endmodule
