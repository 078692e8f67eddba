// Gigabit Ethernet host port: RGMII pads and MACs in the two Ethernet domains, frame FIFOs
// into core_clock, and the packet engine that serves ARP, ICMP echo, commands, readback
// and reports.
`default_nettype none
module host_port (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         tx_clock,
    input  wire         tx_reset,
    /* verilator lint_off SYNCASYNCNET */ input wire rx_reset, /* verilator lint_on SYNCASYNCNET */ // also a level for ready
    input  wire         rgmii_rx_clock,
    input  wire         rgmii_rx_control,
    input  wire [3:0]   rgmii_rx_data,
    output wire         rgmii_tx_clock,
    output wire         rgmii_tx_control,
    output wire [3:0]   rgmii_tx_data,
    output wire         rx_clock,
    output wire         reg_write,
    output wire         reg_read,
    output wire [15:0]  reg_address,
    output wire [31:0]  reg_write_data,
    input  wire         reg_done,
    input  wire [3:0]   reg_status,
    input  wire [31:0]  reg_read_data,
    output wire         readback_start,
    output wire [1:0]   readback_region,
    output wire [31:0]  readback_ping,
    output wire [31:0]  readback_offset,
    output wire [8:0]   readback_count,
    input  wire         readback_done,
    input  wire [3:0]   readback_status,
    output wire [7:0]   readback_index,
    input  wire [31:0]  readback_word,
    input  wire [47:0]  local_mac,
    input  wire [31:0]  local_ip,
    input  wire [15:0]  command_port,
    input  wire [47:0]  report_mac,
    input  wire [31:0]  report_ip,
    input  wire [15:0]  report_port,
    input  wire         report_valid,
    input  wire [383:0] report_payload,
    output wire         report_ready,
    output wire         ready
);
    // receive pads
    // The receive clock goes to the fabric as it is, and nextpnr puts it on a global
    // network from the PCLK pin.
    assign rx_clock = rgmii_rx_clock;

    wire [4:0] rise_sample;
    wire [4:0] fall_sample;
    wire [4:0] rx_pins = {rgmii_rx_control, rgmii_rx_data};

    // The PHY's receive delay is strapped off, so data and clock leave it
    // together, and the clock reaches the registers about 3 ns later through
    // the global network. The data pins' own input buffers and routes take up
    // most of that, and 13 more steps (0.325 ns) centre the nibble for the
    // shortest clock high or low time that RGMII allows (3.24 ns).
    localparam integer RECEIVE_DELAY_STEPS = 13;

    genvar pin;
    generate
        for (pin = 0; pin < 5; pin = pin + 1) begin : receive_pad
            wire delayed;

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RECEIVE_DELAY_STEPS)) delay (
                .A(rx_pins[pin]), .Z(delayed));
            IDDRX1F capture (
                .D(delayed), .SCLK(rx_clock), .RST(1'b0),
                .Q0(rise_sample[pin]), .Q1(fall_sample[pin]));
        end
    endgenerate

    // receive MAC
    wire        rx_word_valid;
    wire [33:0] rx_word;
    wire        rx_word_ready;

    rgmii_receive receiver (
        .rx_clock(rx_clock), .rx_reset(rx_reset),
        .rise_data(rise_sample[3:0]), .rise_control(rise_sample[4]),
        .fall_data(fall_sample[3:0]), .fall_control(fall_sample[4]),
        .write_valid(rx_word_valid), .write_data(rx_word), .write_ready(rx_word_ready));

    // receive crossing
    wire        receive_valid;
    wire [33:0] receive_data;
    wire        receive_ready;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) receive_fifo (
        .write_clock(rx_clock), .write_reset(rx_reset),
        .write_valid(rx_word_valid), .write_data(rx_word),
        .write_ready(rx_word_ready), /* verilator lint_off PINCONNECTEMPTY */ .write_level(), /* verilator lint_on PINCONNECTEMPTY */ // the core drains every word
        .read_clock(core_clock), .read_reset(core_reset),
        .read_valid(receive_valid), .read_data(receive_data), .read_ready(receive_ready));

    // protocol engine
    wire        transmit_valid;
    wire [33:0] transmit_data;
    wire        transmit_ready;

    packet_engine engine (
        .core_clock(core_clock), .core_reset(core_reset),
        .receive_valid(receive_valid), .receive_data(receive_data), .receive_ready(receive_ready),
        .transmit_valid(transmit_valid), .transmit_data(transmit_data), .transmit_ready(transmit_ready),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .readback_start(readback_start), .readback_region(readback_region),
        .readback_ping(readback_ping), .readback_offset(readback_offset),
        .readback_count(readback_count), .readback_done(readback_done),
        .readback_status(readback_status), .readback_index(readback_index),
        .readback_word(readback_word),
        .local_mac(local_mac), .local_ip(local_ip), .command_port(command_port),
        .report_mac(report_mac), .report_ip(report_ip), .report_port(report_port),
        .report_valid(report_valid), .report_payload(report_payload), .report_ready(report_ready));

    // transmit crossing
    wire        tx_word_valid;
    wire [33:0] tx_word;
    wire        tx_word_ready;
    wire [4:0]  transmit_level;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) transmit_fifo (
        .write_clock(core_clock), .write_reset(core_reset),
        .write_valid(transmit_valid), .write_data(transmit_data),
        .write_ready(transmit_ready), .write_level(transmit_level),
        .read_clock(tx_clock), .read_reset(tx_reset),
        .read_valid(tx_word_valid), .read_data(tx_word), .read_ready(tx_word_ready));

    // transmit MAC
    wire [7:0] tx_byte;
    wire       tx_enable;

    rgmii_transmit transmitter (
        .tx_clock(tx_clock), .tx_reset(tx_reset),
        .read_valid(tx_word_valid), .read_data(tx_word), .read_ready(tx_word_ready),
        .tx_byte(tx_byte), .tx_enable(tx_enable));

    // transmit pads
    // The PHY's transmit delay is strapped off. The clock pad's output delay
    // moves the forwarded clock 76 steps (1.9 ns) behind the data, just short
    // of the quarter period, because the duty cycle of tx_clock shortens only
    // the hold side of the PHY's capture.
    localparam integer TRANSMIT_CLOCK_DELAY_STEPS = 76;

    wire tx_clock_launched;

    ODDRX1F clock_pad (.SCLK(tx_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(tx_clock_launched));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TRANSMIT_CLOCK_DELAY_STEPS)) clock_delay (
        .A(tx_clock_launched), .Z(rgmii_tx_clock));

    // Control and data pass a delay line of zero steps, so that they carry
    // the same fixed delay of the cell as the clock and only the 76 steps
    // stay between them.
    wire [4:0] tx_launched;

    ODDRX1F control_pad (.SCLK(tx_clock), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(tx_launched[4]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) control_delay (
        .A(tx_launched[4]), .Z(rgmii_tx_control));

    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : transmit_pad
            ODDRX1F drive (
                .SCLK(tx_clock), .RST(1'b0),
                .D0(tx_byte[pin]), .D1(tx_byte[pin + 4]), .Q(tx_launched[pin]));
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(tx_launched[pin]), .Z(rgmii_tx_data[pin]));
        end
    endgenerate

    // port status
    // A full transmit FIFO holds words, so a zero level with no room means its reset
    // handshake is still running.
    wire rx_reset_seen;
    reg  ready_flag;

    synchronizer rx_reset_sync (.clock(core_clock), .in(rx_reset), .out(rx_reset_seen));

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            ready_flag <= 1'b0;
        else
            ready_flag <= (transmit_ready || transmit_level != 5'd0) && !rx_reset_seen;

    assign ready = ready_flag;
endmodule
`default_nettype wire
