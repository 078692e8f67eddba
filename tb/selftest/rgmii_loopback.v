// RGMII loopback through the DDR primitives, standing in for a MAC
`timescale 1ps/1ps

module rgmii_loopback (
    input  wire       enable,
    input  wire       rx_clock,
    input  wire       rx_control,
    input  wire [3:0] rx_data,
    output wire       tx_clock,
    output wire       tx_control,
    output wire [3:0] tx_data
);

    wire [4:0] rising;
    wire [4:0] falling;
    wire [4:0] pins = {rx_control, rx_data};
    wire [4:0] out_pins;
    wire [4:0] gate = {enable, 4'hF};

    wire [4:0] delayed;

    for (genvar index = 0; index < 5; index++) begin : lane
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`RGMII_DELAY_STEPS)) delay (
            .A(pins[index]), .Z(delayed[index]));
        IDDRX1F capture (.D(delayed[index]), .SCLK(rx_clock), .RST(1'b0),
                         .Q0(rising[index]), .Q1(falling[index]));
        ODDRX1F launch (.SCLK(rx_clock), .RST(1'b0), .D0(rising[index] & gate[index]),
                        .D1(falling[index] & gate[index]), .Q(out_pins[index]));
    end

    // The forwarded clock starts four cycles late. Until its first edge the
    // DDR register holds its power-up state, which can give the PHY a short
    // first pulse.
    wire      clock_launched;
    reg [3:0] clock_start = 4'd0;

    always @(posedge rx_clock)
        clock_start <= {clock_start[2:0], 1'b1};

    ODDRX1F clock_out (.SCLK(rx_clock), .RST(1'b0), .D0(clock_start[3]), .D1(1'b0), .Q(clock_launched));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`RGMII_CLOCK_DELAY_STEPS)) clock_delay (
        .A(clock_launched), .Z(tx_clock));

    assign {tx_control, tx_data} = out_pins;

endmodule
