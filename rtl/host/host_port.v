// ======================================================================
// host_port.v  RGMII host port, held idle
// ======================================================================
// The MAC, ARP, UDP register protocol and readout are not built yet. The
// PHY is held in reset and every output is driven to a defined idle level.
module host_port (
    input  wire        clock,
    input  wire        reset,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    output wire        reg_write,
    output wire        reg_read,
    output wire [11:0] reg_address,
    output wire [31:0] reg_write_data,
    input  wire [31:0] reg_read_data,
    input  wire        reg_read_valid,
    input  wire        reg_error,

    output wire        readout_high
);

    assign rgmii_txc      = 1'b0;
    assign rgmii_tx_ctl   = 1'b0;
    assign rgmii_txd      = 4'd0;
    assign mdc            = 1'b0;
    assign phy_reset_n    = 1'b0;

    assign reg_write      = 1'b0;
    assign reg_read       = 1'b0;
    assign reg_address    = 12'd0;
    assign reg_write_data = 32'd0;
    assign readout_high   = 1'b0;

endmodule
