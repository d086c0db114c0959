// ======================================================================
// mdio_master.v  Clause-22 PHY management master
// ======================================================================
module mdio_master (
    input  wire        clock,
    input  wire        reset,

    input  wire        start,
    input  wire [26:0] command,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_drive,
    input  wire        mdio_in
);

    reg [4:0]  divider;
    reg [5:0]  bit_index;
    reg [63:0] frame;
    reg        write;

    // Data change after the falling edge of MDC and are sampled one
    // control cycle before the rising edge
    always @(posedge clock) begin
        if (reset) begin
            busy       <= 1'b0;
            mdc        <= 1'b0;
            mdio_drive <= 1'b0;
        end else if (!busy) begin
            divider    <= 5'd0;
            bit_index  <= 6'd0;
            mdc        <= 1'b0;
            mdio_drive <= 1'b0;
            if (start) begin
                busy  <= 1'b1;
                write <= command[26];
                frame <= {32'hFFFFFFFF, 2'b01, command[26] ? 2'b01 : 2'b10,
                          command[25:21], command[20:16], 2'b10, command[15:0]};
            end
        end else begin
            divider <= divider + 5'd1;
            if (divider == 5'd0) begin
                mdio_out   <= frame[63];
                mdio_drive <= write || bit_index < 6'd46;
            end
            if (divider == 5'd15 && !write && bit_index >= 6'd48)
                read_data <= {read_data[14:0], mdio_in};
            if (divider == 5'd15)
                mdc <= 1'b1;
            if (divider == 5'd31) begin
                mdc       <= 1'b0;
                frame     <= {frame[62:0], 1'b0};
                bit_index <= bit_index + 6'd1;
                if (bit_index == 6'd63) begin
                    busy       <= 1'b0;
                    mdio_drive <= 1'b0;
                end
            end
        end
    end

    initial begin
        busy       = 1'b0;
        mdc        = 1'b0;
        mdio_drive = 1'b0;
        mdio_out   = 1'b1;
        read_data  = 16'd0;
    end

endmodule
