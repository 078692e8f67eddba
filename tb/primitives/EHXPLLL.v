// ECP5 EHXPLLL simulation model
//
// Output edges are placed by rational arithmetic on the measured input
// period, so an output follows a drifting reference and two instances with
// the same ratio put their edges at the same picosecond. Phase offsets count
// from the feedback output. When CLKI stops, the outputs stop low and LOCK
// falls.
`timescale 1ps/1ps

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    // simulation only: time from a stable reference to LOCK
    parameter integer LOCK_TIME_PS = 10_000_000
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // feedback divider and phase
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE =
        (FEEDBK_PATH == "CLKOS")  ? CLKOS_CPHASE * 8 + CLKOS_FPHASE   :
        (FEEDBK_PATH == "CLKOS2") ? CLKOS2_CPHASE * 8 + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3") ? CLKOS3_CPHASE * 8 + CLKOS3_FPHASE :
                                    CLKOP_CPHASE * 8 + CLKOP_FPHASE;

    // One unit is 1/16 of a VCO period divided by CLKI_DIV, so a VCO period
    // is 16 * CLKI_DIV units and an input period is a whole number of units.
    localparam longint UNITS_PER_INPUT = 16 * CLKFB_DIV * FEEDBACK_DIV;

    // reference tracking
    longint input_edges = 0;      // rising edges of CLKI since time zero
    longint anchor_edge = 0;      // input edge at unit position zero
    longint edge_time = 0;        // time of the latest edge
    longint edge_period = 0;      // latest measured period
    reg     running = 1'b0;
    integer epoch = 0;
    reg     wait_anchor = 1'b1;
    longint run_start = 0;

    longint interval;
    reg     trusted;

    // Every change of the reference state is counted, so that the output
    // dividers wait for the count to move instead of each evaluating its
    // own condition in every simulation step.
    integer reference_changes = 0;

    always @(posedge CLKI) begin
        interval = $time - edge_time;
        trusted = input_edges > 0 && !(edge_period > 0 && interval > 3 * edge_period);
        if (!trusted) begin
            running = 1'b0;
            wait_anchor = 1'b1;
        end else begin
            edge_period = interval;
        end
        edge_time = $time;
        input_edges = input_edges + 1;

        // The edge after a gap measures no period, so the anchor waits for
        // a trusted edge whose index keeps the CLKI_DIV alignment.
        if (wait_anchor && trusted && !RST && input_edges % CLKI_DIV == 1 % CLKI_DIV) begin
            anchor_edge = input_edges;
            wait_anchor = 1'b0;
            epoch = epoch + 1;
            running = 1'b1;
            run_start = $time;
        end
        reference_changes = reference_changes + 1;
    end

    // reference loss and reset
    always @(posedge RST) begin
        running = 1'b0;
        wait_anchor = 1'b1;
        reference_changes = reference_changes + 1;
    end

    initial begin
        LOCK = 1'b0;
        forever begin
            #(edge_period > 0 ? 4 * edge_period : 100_000);
            if (running && edge_period > 0 && ($time - edge_time) > 3 * edge_period) begin
                running = 1'b0;
                wait_anchor = 1'b1;
                reference_changes = reference_changes + 1;
            end
            LOCK = running && !RST && ($time - run_start) >= LOCK_TIME_PS;
        end
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;

    // Dynamic phase stepping, standby and the trim delays are not modelled.
    pll_output_divider #(
        .UNITS_PER_INPUT(UNITS_PER_INPUT), .CLKI_DIV(CLKI_DIV), .DIVIDER(CLKOP_DIV),
        .PHASE(CLKOP_CPHASE * 8 + CLKOP_FPHASE - FEEDBACK_PHASE),
        .ENABLED(CLKOP_ENABLE == "ENABLED")
    ) output_op (
        .running(running), .epoch(epoch), .changes(reference_changes), .input_edges(input_edges),
        .anchor_edge(anchor_edge),
        .edge_time(edge_time), .edge_period(edge_period), .clock(CLKOP)
    );

    pll_output_divider #(
        .UNITS_PER_INPUT(UNITS_PER_INPUT), .CLKI_DIV(CLKI_DIV), .DIVIDER(CLKOS_DIV),
        .PHASE(CLKOS_CPHASE * 8 + CLKOS_FPHASE - FEEDBACK_PHASE),
        .ENABLED(CLKOS_ENABLE == "ENABLED")
    ) output_os (
        .running(running), .epoch(epoch), .changes(reference_changes), .input_edges(input_edges),
        .anchor_edge(anchor_edge),
        .edge_time(edge_time), .edge_period(edge_period), .clock(CLKOS)
    );

    pll_output_divider #(
        .UNITS_PER_INPUT(UNITS_PER_INPUT), .CLKI_DIV(CLKI_DIV), .DIVIDER(CLKOS2_DIV),
        .PHASE(CLKOS2_CPHASE * 8 + CLKOS2_FPHASE - FEEDBACK_PHASE),
        .ENABLED(CLKOS2_ENABLE == "ENABLED")
    ) output_os2 (
        .running(running), .epoch(epoch), .changes(reference_changes), .input_edges(input_edges),
        .anchor_edge(anchor_edge),
        .edge_time(edge_time), .edge_period(edge_period), .clock(CLKOS2)
    );

    pll_output_divider #(
        .UNITS_PER_INPUT(UNITS_PER_INPUT), .CLKI_DIV(CLKI_DIV), .DIVIDER(CLKOS3_DIV),
        .PHASE(CLKOS3_CPHASE * 8 + CLKOS3_FPHASE - FEEDBACK_PHASE),
        .ENABLED(CLKOS3_ENABLE == "ENABLED")
    ) output_os3 (
        .running(running), .epoch(epoch), .changes(reference_changes), .input_edges(input_edges),
        .anchor_edge(anchor_edge),
        .edge_time(edge_time), .edge_period(edge_period), .clock(CLKOS3)
    );

    assign CLKINTFB = CLKOP;

endmodule

// One output divider. PHASE is in eighths of a VCO period.
module pll_output_divider #(
    parameter longint UNITS_PER_INPUT = 16,
    parameter integer CLKI_DIV = 1,
    parameter integer DIVIDER = 8,
    parameter integer PHASE = 0,
    parameter bit ENABLED = 1
) (
    input  wire    running,
    input  integer epoch,
    input  integer changes,
    input  longint input_edges,
    input  longint anchor_edge,
    input  longint edge_time,
    input  longint edge_period,
    output reg     clock
);

    localparam longint HALF_PERIOD = 8 * CLKI_DIV * DIVIDER;
    localparam longint FULL_PERIOD = 2 * HALF_PERIOD;
    localparam longint OFFSET = ((PHASE * 2 * CLKI_DIV) % FULL_PERIOD + FULL_PERIOD) % FULL_PERIOD;

    integer my_epoch;
    longint half_count;
    longint position;
    longint reference_edge;
    longint base_time;
    longint target;

    initial begin
        clock = 1'b0;
        if (ENABLED) forever begin
            while (!running)
                @(changes);
            my_epoch = epoch;
            half_count = 0;
            while (running && epoch == my_epoch) begin
                position = OFFSET + half_count * HALF_PERIOD;
                reference_edge = anchor_edge + position / UNITS_PER_INPUT;
                while (!(input_edges >= reference_edge || !running || epoch != my_epoch))
                    @(changes);
                if (!running || epoch != my_epoch) break;
                base_time = edge_time - (input_edges - reference_edge) * edge_period;
                target = base_time + ((position % UNITS_PER_INPUT) * edge_period) / UNITS_PER_INPUT;
                if (target > $time) #(target - $time);
                if (!running || epoch != my_epoch) break;
                clock = ~clock;
                half_count = half_count + 1;
            end
            clock = 1'b0;
        end
    end

endmodule
