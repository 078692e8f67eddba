// Front-end link receiver.
//
// Four lanes are captured, aligned and decoded on link_clock, deskewed on the
// frame marker and checked against the frame CRC before anything leaves the
// link domain. Checked frames and error words cross to core_clock through the
// sample FIFO, where the ping tracker applies the arm, ping number and sample
// index rules and streams the elements out one per beat.
`default_nettype none
module link_receiver #(
    // delay of each lane before its IDDRX1F, in steps of the input delay line
    parameter integer INPUT_DELAY_STEPS = 0
) (
    input  wire        link_clock,
    input  wire        link_reset,
    input  wire [3:0]  link_data,
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        arm,
    input  wire [13:0] record_samples,
    // The port name is fixed by the unit boundary and clashes only with C++.
    // verilator lint_off SYMRSVDWORD
    input  wire        abort,
    // verilator lint_on SYMRSVDWORD
    output wire        sample_valid,
    output wire [6:0]  sample_element,
    output wire [12:0] sample_index,
    output wire [15:0] sample_i,
    output wire [15:0] sample_q,
    output wire        ping_started,
    output wire [15:0] ping_number,
    output wire        ping_complete,
    output wire        ping_error,
    output wire [2:0]  error_cause,
    output wire        link_ready,
    output wire        link_heartbeat
);
    // DDR capture in the I/O cells
    // The link PLL's feedback runs through the global network, so link_clock
    // reaches these registers about 0.6 ns after its pin, as late as a lane's
    // own buffer and routes, and the bits arrive centred at 0 steps. The delay
    // lines stay so that the lanes can still be trimmed on the board.
    wire [3:0] delayed_data, early_bits, late_bits;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : capture
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_STEPS)) pad_delay (
                .A(link_data[lane]), .Z(delayed_data[lane]));
            IDDRX1F pad_register (
                .D(delayed_data[lane]), .SCLK(link_clock), .RST(1'b0),
                .Q0(early_bits[lane]), .Q1(late_bits[lane]));
        end
    endgenerate

    link_receive_path path (
        .link_clock(link_clock), .link_reset(link_reset),
        .early_bits(early_bits), .late_bits(late_bits),
        .core_clock(core_clock), .core_reset(core_reset),
        .arm(arm), .record_samples(record_samples), .abort(abort),
        .sample_valid(sample_valid), .sample_element(sample_element),
        .sample_index(sample_index), .sample_i(sample_i), .sample_q(sample_q),
        .ping_started(ping_started), .ping_number(ping_number),
        .ping_complete(ping_complete), .ping_error(ping_error), .error_cause(error_cause),
        .link_ready(link_ready), .link_heartbeat(link_heartbeat));
endmodule
`default_nettype wire
