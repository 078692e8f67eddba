// ECP5 DCCA simulation model
//
// The global buffer passes CLKI while CE is high. The device stops and
// restarts its output without a glitch, which this model does not show. A
// plain gate is exact for a CE tied high, as every DCCA of the image has it,
// and adds no process on the clock's edges.
`timescale 1ps/1ps

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
