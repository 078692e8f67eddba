// ECP5 IDDRX1F simulation model
//
// Q0 carries the bit taken at a rising edge of SCLK and Q1 the bit taken at
// the falling edge after it. Both are presented together at the next rising
// edge, so Q0 is the earlier bit on the wire.
//
// Every edge of SCLK checks that D has not changed within the register's
// setup and hold, each widened by the uncertainty of the clock's arrival.
// The figures are the register's own at speed grade 8 from the Project
// Trellis timing database, referred to D and SCLK as they reach the cell.
// The input buffer's delay, which depends on the pin's I/O type, and the
// duty-cycle errors of the clocks are left to the models that drive the
// pins. A violation stops the simulation, and the margins are kept apart for
// rising and falling edges, whose budgets differ.
`timescale 1ps/1ps

module IDDRX1F #(
    parameter GSR = "ENABLED",
    // simulation only
    parameter integer SETUP_PS = 305,
    parameter integer HOLD_PS = 197,
    parameter integer CLOCK_UNCERTAINTY_PS = 100
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

    // setup and hold
    localparam longint SETUP_WINDOW = SETUP_PS + CLOCK_UNCERTAINTY_PS;
    localparam longint HOLD_WINDOW = HOLD_PS + CLOCK_UNCERTAINTY_PS;

    longint last_edge = -1;
    reg     last_edge_rising = 1'b0;
    longint last_change = -1;
    longint rising_setup = -1;
    longint rising_hold = -1;
    longint falling_setup = -1;
    longint falling_hold = -1;
    reg     clock_before = 1'bx;

    function automatic string edge_name(input reg rising);
        return rising ? "rising" : "falling";
    endfunction

    function automatic longint least(input longint so_far, input longint seen);
        return (so_far < 0 || seen < so_far) ? seen : so_far;
    endfunction

    task automatic violation(input string kind, input reg rising, input longint seen,
                             input longint needed);
        $display("[%0t] IDDRX1F %m: ERROR %s of D at a %s edge is %0d ps, the budget needs %0d ps",
                 $time, kind, edge_name(rising), seen, needed);
        $fatal(1, "IDDRX1F %m: %s violation", kind);
    endtask

    // Only a 0-to-1 or 1-to-0 change of SCLK is an edge, and nothing at time 0
    // counts, when the simulator settles its initial values. The edges are
    // named, so that Verilator reuses the triggers of the registers above.
    always @(posedge SCLK or negedge SCLK) begin
        if ($time > 0 && !RST && (clock_before === 1'b0 || clock_before === 1'b1) &&
            (SCLK === ~clock_before)) begin
            if (last_change >= 0) begin
                if (SCLK)
                    rising_setup = least(rising_setup, $time - last_change);
                else
                    falling_setup = least(falling_setup, $time - last_change);
                if ($time - last_change < SETUP_WINDOW)
                    violation("setup", SCLK, $time - last_change, SETUP_WINDOW);
            end
            last_edge = $time;
            last_edge_rising = SCLK;
        end
        clock_before = SCLK;
    end

    always @(D) begin
        if ($time > 0) begin
            if (last_edge >= 0 && !RST) begin
                if (last_edge_rising)
                    rising_hold = least(rising_hold, $time - last_edge);
                else
                    falling_hold = least(falling_hold, $time - last_edge);
                if ($time - last_edge < HOLD_WINDOW)
                    violation("hold", last_edge_rising, $time - last_edge, HOLD_WINDOW);
            end
            last_change = $time;
        end
    end

    // The smallest times seen, less the budget's, are the margins of the run.
    final begin
        if (rising_setup >= 0 && rising_hold >= 0)
            $display("IDDRX1F %m: rising edges least setup %0d ps, least hold %0d ps, margins %0d and %0d ps",
                     rising_setup, rising_hold, rising_setup - SETUP_WINDOW, rising_hold - HOLD_WINDOW);
        if (falling_setup >= 0 && falling_hold >= 0)
            $display("IDDRX1F %m: falling edges least setup %0d ps, least hold %0d ps, margins %0d and %0d ps",
                     falling_setup, falling_hold, falling_setup - SETUP_WINDOW, falling_hold - HOLD_WINDOW);
    end

endmodule
