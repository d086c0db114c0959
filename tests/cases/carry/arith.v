// ======================================================================
// arith.v  Adder, subtractor and counter on carry chains
// ======================================================================
module arith (
    input  wire       clock,
    input  wire       reset,
    input  wire       enable,
    input  wire [6:0] a,
    input  wire [6:0] b,
    input  wire [7:0] left,
    input  wire [7:0] right,
    output wire [6:0] sum,
    output wire [6:0] difference,
    output wire       less,
    output wire       below,
    output reg  [6:0] count
);

    assign sum        = a + b;
    assign difference = a - b;
    assign less       = a < b;
    assign below      = left < right;

    always @(posedge clock) begin
        if (reset)
            count <= 7'd0;
        else if (enable)
            count <= count + 7'd1;
    end

endmodule
