// ECP5 TRELLIS_FF model for netlist simulation, with yosys's behaviour and a state hash
`timescale 1ps/1ps

module TRELLIS_FF (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    input  wire M,
    output reg  Q
);
    // verilator lint_off UNUSEDPARAM
    parameter GSR = "ENABLED";
    parameter [127:0] CEMUX = "1";
    parameter CLKMUX = "CLK";
    parameter LSRMUX = "LSR";
    parameter SRMODE = "LSR_OVER_CE";
    parameter REGSET = "RESET";
    parameter [127:0] LSRMODE = "LSR";
    // verilator lint_on UNUSEDPARAM

    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
    wire set_reset = LSRMUX == "INV" ? ~LSR : LSR;
    wire clock = CLKMUX == "INV" ? ~CLK : CLK;
    wire reset_value = LSRMODE == "PRLD" ? M : REGSET == "SET";

    longint unsigned owner;
    initial begin
        owner = netlist_signature::name_hash($sformatf("%m"));
        Q = reset_value;
    end

    // every change of Q goes into the state hash
    generate
        if (SRMODE == "ASYNC") begin : asynchronous
            always @(posedge clock or posedge set_reset) begin : update
                reg next;
                next = set_reset ? reset_value : enable ? DI : Q;
                if (next !== Q)
                    netlist_signature::change(owner, {63'd0, Q}, {63'd0, next});
                Q <= next;
            end
        end else begin : synchronous
            always @(posedge clock) begin : update
                reg next;
                next = set_reset ? reset_value : enable ? DI : Q;
                if (next !== Q)
                    netlist_signature::change(owner, {63'd0, Q}, {63'd0, next});
                Q <= next;
            end
        end
    endgenerate
endmodule
