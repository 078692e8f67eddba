`default_nettype none

// Simulation model of the ECP5 MULT18X18D for the configurations used in this
// design: any of the input, pipeline and output registers on CLK0 to CLK3,
// with their clock enables and synchronous resets. Asynchronous reset,
// cascade, bypass and high-speed clock modes are refused.
module MULT18X18D (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // Every parameter of the primitive is declared so that any netlist
    // instance elaborates, including those that this model ignores.
    // verilator lint_off UNUSEDPARAM
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";
    // verilator lint_on UNUSEDPARAM

    initial begin
        if (MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
                || RESETMODE != "SYNC") begin
            $display("MULT18X18D %m: configuration not modelled");
            $stop;
        end
    end

    // Cascade inputs are refused at run time, because a constant tie-off is
    // only known once the netlist is elaborated.
    always @(SOURCEA or SOURCEB) begin
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1) begin
            $display("MULT18X18D %m: cascade input not modelled");
            $stop;
        end
    end

    function select;
        input [8*4-1:0] name;   // verilator lint_off WIDTHEXPAND
        input [3:0] lines;
        begin
            case (name)
                "CLK0", "CE0", "RST0": select = lines[0];
                "CLK1", "CE1", "RST1": select = lines[1];
                "CLK2", "CE2", "RST2": select = lines[2];
                "CLK3", "CE3", "RST3": select = lines[3];
                default: select = 1'b0;
            endcase
        end
    endfunction

    wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets = {RST3, RST2, RST1, RST0};

    wire [17:0] c_value = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

    // input registers, signs travel with their operands
    wire [18:0] a_in = {SIGNEDA, {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0}};
    wire [18:0] b_in = {SIGNEDB, {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0}};
    reg  [18:0] a_register, b_register;
    wire a_clock = select(REG_INPUTA_CLK, clocks);
    wire b_clock = select(REG_INPUTB_CLK, clocks);
    wire a_reset = select(REG_INPUTA_RST, resets);
    wire b_reset = select(REG_INPUTB_RST, resets);

    always @(posedge a_clock) begin
        if (a_reset)
            a_register <= 19'd0;
        else if (select(REG_INPUTA_CE, enables))
            a_register <= a_in;
    end

    always @(posedge b_clock) begin
        if (b_reset)
            b_register <= 19'd0;
        else if (select(REG_INPUTB_CE, enables))
            b_register <= b_in;
    end

    wire [18:0] a_stage = REG_INPUTA_CLK == "NONE" ? a_in : a_register;
    wire [18:0] b_stage = REG_INPUTB_CLK == "NONE" ? b_in : b_register;

    // Only the low 36 bits of the product are used, so a 64-bit product is
    // enough. A full 74-bit one makes Verilator multiply in wide words.
    wire signed [63:0] a_extended = {{46{a_stage[18] & a_stage[17]}}, a_stage[17:0]};
    wire signed [63:0] b_extended = {{46{b_stage[18] & b_stage[17]}}, b_stage[17:0]};
    wire signed [63:0] full_product = a_extended * b_extended;
    wire [36:0] product = {a_stage[18] | b_stage[18], full_product[35:0]};

    // pipeline and output registers
    reg  [36:0] pipeline_register, output_register;
    wire pipeline_clock = select(REG_PIPELINE_CLK, clocks);
    wire pipeline_reset = select(REG_PIPELINE_RST, resets);
    wire output_clock = select(REG_OUTPUT_CLK, clocks);
    wire output_reset = select(REG_OUTPUT_RST, resets);

    always @(posedge pipeline_clock) begin
        if (pipeline_reset)
            pipeline_register <= 37'd0;
        else if (select(REG_PIPELINE_CE, enables))
            pipeline_register <= product;
    end

    wire [36:0] pipeline_stage = REG_PIPELINE_CLK == "NONE" ? product : pipeline_register;

    always @(posedge output_clock) begin
        if (output_reset)
            output_register <= 37'd0;
        else if (select(REG_OUTPUT_CE, enables))
            output_register <= pipeline_stage;
    end

    wire [36:0] result = REG_OUTPUT_CLK == "NONE" ? pipeline_stage : output_register;

    // outputs
    assign P0 = result[0];
    assign P1 = result[1];
    assign P2 = result[2];
    assign P3 = result[3];
    assign P4 = result[4];
    assign P5 = result[5];
    assign P6 = result[6];
    assign P7 = result[7];
    assign P8 = result[8];
    assign P9 = result[9];
    assign P10 = result[10];
    assign P11 = result[11];
    assign P12 = result[12];
    assign P13 = result[13];
    assign P14 = result[14];
    assign P15 = result[15];
    assign P16 = result[16];
    assign P17 = result[17];
    assign P18 = result[18];
    assign P19 = result[19];
    assign P20 = result[20];
    assign P21 = result[21];
    assign P22 = result[22];
    assign P23 = result[23];
    assign P24 = result[24];
    assign P25 = result[25];
    assign P26 = result[26];
    assign P27 = result[27];
    assign P28 = result[28];
    assign P29 = result[29];
    assign P30 = result[30];
    assign P31 = result[31];
    assign P32 = result[32];
    assign P33 = result[33];
    assign P34 = result[34];
    assign P35 = result[35];
    assign SIGNEDP = result[36];
    assign ROA0 = a_stage[0];
    assign ROA1 = a_stage[1];
    assign ROA2 = a_stage[2];
    assign ROA3 = a_stage[3];
    assign ROA4 = a_stage[4];
    assign ROA5 = a_stage[5];
    assign ROA6 = a_stage[6];
    assign ROA7 = a_stage[7];
    assign ROA8 = a_stage[8];
    assign ROA9 = a_stage[9];
    assign ROA10 = a_stage[10];
    assign ROA11 = a_stage[11];
    assign ROA12 = a_stage[12];
    assign ROA13 = a_stage[13];
    assign ROA14 = a_stage[14];
    assign ROA15 = a_stage[15];
    assign ROA16 = a_stage[16];
    assign ROA17 = a_stage[17];
    assign ROB0 = b_stage[0];
    assign ROB1 = b_stage[1];
    assign ROB2 = b_stage[2];
    assign ROB3 = b_stage[3];
    assign ROB4 = b_stage[4];
    assign ROB5 = b_stage[5];
    assign ROB6 = b_stage[6];
    assign ROB7 = b_stage[7];
    assign ROB8 = b_stage[8];
    assign ROB9 = b_stage[9];
    assign ROB10 = b_stage[10];
    assign ROB11 = b_stage[11];
    assign ROB12 = b_stage[12];
    assign ROB13 = b_stage[13];
    assign ROB14 = b_stage[14];
    assign ROB15 = b_stage[15];
    assign ROB16 = b_stage[16];
    assign ROB17 = b_stage[17];
    assign ROC0 = c_value[0];
    assign ROC1 = c_value[1];
    assign ROC2 = c_value[2];
    assign ROC3 = c_value[3];
    assign ROC4 = c_value[4];
    assign ROC5 = c_value[5];
    assign ROC6 = c_value[6];
    assign ROC7 = c_value[7];
    assign ROC8 = c_value[8];
    assign ROC9 = c_value[9];
    assign ROC10 = c_value[10];
    assign ROC11 = c_value[11];
    assign ROC12 = c_value[12];
    assign ROC13 = c_value[13];
    assign ROC14 = c_value[14];
    assign ROC15 = c_value[15];
    assign ROC16 = c_value[16];
    assign ROC17 = c_value[17];
    assign SROA0 = a_stage[0];
    assign SROA1 = a_stage[1];
    assign SROA2 = a_stage[2];
    assign SROA3 = a_stage[3];
    assign SROA4 = a_stage[4];
    assign SROA5 = a_stage[5];
    assign SROA6 = a_stage[6];
    assign SROA7 = a_stage[7];
    assign SROA8 = a_stage[8];
    assign SROA9 = a_stage[9];
    assign SROA10 = a_stage[10];
    assign SROA11 = a_stage[11];
    assign SROA12 = a_stage[12];
    assign SROA13 = a_stage[13];
    assign SROA14 = a_stage[14];
    assign SROA15 = a_stage[15];
    assign SROA16 = a_stage[16];
    assign SROA17 = a_stage[17];
    assign SROB0 = b_stage[0];
    assign SROB1 = b_stage[1];
    assign SROB2 = b_stage[2];
    assign SROB3 = b_stage[3];
    assign SROB4 = b_stage[4];
    assign SROB5 = b_stage[5];
    assign SROB6 = b_stage[6];
    assign SROB7 = b_stage[7];
    assign SROB8 = b_stage[8];
    assign SROB9 = b_stage[9];
    assign SROB10 = b_stage[10];
    assign SROB11 = b_stage[11];
    assign SROB12 = b_stage[12];
    assign SROB13 = b_stage[13];
    assign SROB14 = b_stage[14];
    assign SROB15 = b_stage[15];
    assign SROB16 = b_stage[16];
    assign SROB17 = b_stage[17];

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, full_product[63:36], {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0}, {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0}};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
