// =============================================================================
// range_compare.v
// Constant range check of a signed value as gates
// =============================================================================

`default_nettype none

module range_compare #(
    parameter integer LOW  = 0,
    parameter integer HIGH = 2047
) (
    input  wire [11:0] value,
    output wire        in_range
);

    // A gate chain, since a carry chain costs a cell pair per two bits and
    // another to bring out the result. HIGH 2047 leaves the top open.
    function automatic at_least;
        input [11:0] compared;
        input integer limit;
        reg          value_bit;
        reg          limit_bit;
        reg          result;
        integer      i;
        begin
            result = 1'b1;
            for (i = 0; i < 32; i = i + 1) begin
                value_bit = (i < 12) ? compared[i % 12] : compared[11];
                limit_bit = limit[i];
                if (i == 31) begin
                    value_bit = !value_bit;
                    limit_bit = !limit_bit;
                end
                result = limit_bit ? value_bit && result : value_bit || result;
            end
            at_least = result;
        end
    endfunction

    assign in_range = at_least(value, LOW) && !at_least(value, HIGH + 1);

endmodule

`default_nettype wire
