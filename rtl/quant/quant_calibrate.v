// Complex trim multiply with rounding and 18-bit saturation, four cycles
`default_nettype none
module quant_calibrate (
    input  wire               core_clock,
    input  wire signed [15:0] raw_i,
    input  wire signed [15:0] raw_q,
    input  wire signed [15:0] trim_i,
    input  wire signed [15:0] trim_q,
    output reg  signed [17:0] calibrated_i,
    output reg  signed [17:0] calibrated_q,
    output reg         [17:0] magnitude_i,
    output reg         [17:0] magnitude_q
);
    localparam signed [18:0] HIGH = 19'sd131071;
    localparam signed [18:0] LOW  = -19'sd131072;

    // four products, registered inside the DSPs
    wire signed [31:0] ii, qq, iq, qi;

    dsp_product #(.A_WIDTH(16), .B_WIDTH(16), .PIPELINE(0)) product_ii (
        .clock(core_clock), .a_value(raw_i), .b_value(trim_i), .product(ii));
    dsp_product #(.A_WIDTH(16), .B_WIDTH(16), .PIPELINE(0)) product_qq (
        .clock(core_clock), .a_value(raw_q), .b_value(trim_q), .product(qq));
    dsp_product #(.A_WIDTH(16), .B_WIDTH(16), .PIPELINE(0)) product_iq (
        .clock(core_clock), .a_value(raw_i), .b_value(trim_q), .product(iq));
    dsp_product #(.A_WIDTH(16), .B_WIDTH(16), .PIPELINE(0)) product_qi (
        .clock(core_clock), .a_value(raw_q), .b_value(trim_i), .product(qi));

    // sums with the rounding constant
    // verilator lint_off UNUSEDSIGNAL
    // The low 14 bits are the fraction that the floor shift drops.
    reg signed [32:0] sum_i, sum_q;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge core_clock) begin
        sum_i <= {ii[31], ii} - {qq[31], qq} + 33'sd8192;
        sum_q <= {iq[31], iq} + {qi[31], qi} + 33'sd8192;
    end

    // floor shift and clamp
    wire signed [18:0] shifted_i = sum_i[32:14];
    wire signed [18:0] shifted_q = sum_q[32:14];

    // A sum outside 18 bits differs in its top two bits, so the clamp needs
    // no compare, and the magnitude negates in parallel with it.
    wire        over_i = shifted_i[18] != shifted_i[17];
    wire        over_q = shifted_q[18] != shifted_q[17];
    wire [17:0] negated_i = 18'd0 - shifted_i[17:0];
    wire [17:0] negated_q = 18'd0 - shifted_q[17:0];

    wire signed [17:0] clamped_i = over_i ? (shifted_i[18] ? LOW[17:0] : HIGH[17:0]) : shifted_i[17:0];
    wire signed [17:0] clamped_q = over_q ? (shifted_q[18] ? LOW[17:0] : HIGH[17:0]) : shifted_q[17:0];

    // The magnitudes are formed here, beside the multipliers, because the
    // peak tracker that compares them sits across the die.
    always @(posedge core_clock) begin
        calibrated_i <= clamped_i;
        calibrated_q <= clamped_q;
        magnitude_i  <= over_i ? (shifted_i[18] ? 18'h20000 : 18'h1FFFF) :
                        shifted_i[17] ? negated_i : shifted_i[17:0];
        magnitude_q  <= over_q ? (shifted_q[18] ? 18'h20000 : 18'h1FFFF) :
                        shifted_q[17] ? negated_q : shifted_q[17:0];
    end
endmodule
`default_nettype wire
