// ======================================================================
// value_handshake.v  Held value into another clock domain
// ======================================================================
module value_handshake #(
    parameter WIDTH = 11
) (
    input  wire             source_clock,
    input  wire [WIDTH-1:0] source_value,

    input  wire             destination_clock,
    output reg  [WIDTH-1:0] destination_value
);

    // Source holds the value until the destination has taken it
    reg [WIDTH-1:0] held;
    reg             request, acknowledge;
    reg             acknowledge_meta, acknowledge_sync;

    always @(posedge source_clock) begin
        acknowledge_meta <= acknowledge;
        acknowledge_sync <= acknowledge_meta;
        if (acknowledge_sync == request && held != source_value) begin
            held    <= source_value;
            request <= ~request;
        end
    end

    reg request_meta, request_sync;

    always @(posedge destination_clock) begin
        request_meta <= request;
        request_sync <= request_meta;
        if (request_sync != acknowledge) begin
            destination_value <= held;
            acknowledge         <= request_sync;
        end
    end

    initial begin
        held                = {WIDTH{1'b0}};
        request             = 1'b0;
        acknowledge         = 1'b0;
        destination_value = {WIDTH{1'b0}};
        acknowledge_meta    = 1'b0;
        acknowledge_sync    = 1'b0;
        request_meta        = 1'b0;
        request_sync        = 1'b0;
    end

endmodule
