// ======================================================================
// host_mdio.v  Clause-22 MDIO master and PHY reset
// ======================================================================
`default_nettype none

module host_mdio #(
    parameter [20:0] POWER_UP_CYCLES = 21'd1048576
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        start,
    input  wire [26:0] command,
    output wire [31:0] status,
    input  wire        phy_hold,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_enable,
    input  wire        mdio_in,
    output reg         phy_reset_n
);

    // ------------------------------------------------------------------
    // PHY reset from power-up
    // ------------------------------------------------------------------
    reg [20:0] power_up_count;
    wire       powered = power_up_count == POWER_UP_CYCLES;

    always @(posedge clock) begin
        if (!powered)
            power_up_count <= power_up_count + 21'd1;
        phy_reset_n <= powered && !phy_hold;
    end

    // ------------------------------------------------------------------
    // Transaction
    // ------------------------------------------------------------------
    // mdc falls at phase 0 and rises at phase 16. MDIO changes just after
    // the fall and is sampled in the last cycle before the rise.
    reg        busy;
    reg [4:0]  phase;
    reg [5:0]  bit_number;
    reg        reading;
    reg [15:0] read_data;

    assign status = {busy, 15'd0, read_data};

    // The command stays in the register bank, which takes no new one while
    // the port is busy
    wire [31:0] frame_head = {2'b01, command[26] ? 2'b01 : 2'b10, command[25:16], 2'b10, command[15:0]};
    wire        frame_bit  = !bit_number[5] || frame_head[~bit_number[4:0]];

    always @(posedge clock) begin
        if (!busy) begin
            phase       <= 5'd0;
            bit_number  <= 6'd0;
            mdc         <= 1'b0;
            mdio_enable <= 1'b0;
            if (start) begin
                busy    <= 1'b1;
                reading <= !command[26];
            end
        end else begin
            phase <= phase + 5'd1;
            if (phase == 5'd0) begin
                mdc         <= 1'b0;
                mdio_out    <= frame_bit;
                mdio_enable <= !(reading && bit_number >= 6'd46);
            end
            if (phase == 5'd15 && reading && bit_number >= 6'd48)
                read_data <= {read_data[14:0], mdio_in};
            if (phase == 5'd16)
                mdc <= 1'b1;
            if (phase == 5'd31) begin
                bit_number <= bit_number + 6'd1;
                if (bit_number == 6'd63) begin
                    busy        <= 1'b0;
                    mdio_enable <= 1'b0;
                end
            end
        end

        if (reset) begin
            busy        <= 1'b0;
            mdc         <= 1'b0;
            mdio_enable <= 1'b0;
        end
    end

    initial begin
        power_up_count = 21'd0;
        phy_reset_n    = 1'b0;
        busy           = 1'b0;
        mdc            = 1'b0;
        mdio_enable    = 1'b0;
        read_data      = 16'd0;
    end

endmodule
`default_nettype wire
