// ECP5 DELAYG simulation model
//
// A fixed delay of DEL_VALUE steps on an input or an output. The step and
// its spread over process, voltage and temperature are the assumed figures of
// the I/O timing budget. On a data line a rising change passes at the
// shortest delay and a falling one at the longest, which matches the
// testbench models that put rising changes at the early end of their skew
// window and falling ones at the late end, so the register behind sees both
// corners. A forwarded clock is different, because the spread belongs to the
// die and moves both edges of one line together. Opposite corners would
// stretch its high time by 0.2 D and shorten its low time as much.
`timescale 1ps/1ps

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0,
    // simulation only
    parameter integer STEP_PS = 25,
    parameter integer SPREAD_PERCENT = 10,
    parameter SPREAD_EDGES = "BY_NAME"
) (
    input  wire A,
    output wire Z
);

    localparam integer NOMINAL_PS = DEL_VALUE * STEP_PS;
    localparam integer SHORTEST_PS = NOMINAL_PS - NOMINAL_PS * SPREAD_PERCENT / 100;
    localparam integer LONGEST_PS = NOMINAL_PS + NOMINAL_PS * SPREAD_PERCENT / 100;

    // delays of a rising and a falling change
    integer rise_ps = SHORTEST_PS;
    integer fall_ps = LONGEST_PS;

    // Every forwarded clock of the image and of the testbenches leaves
    // through an instance named clock_delay, in the netlist too. By default
    // such a line takes one delay for both edges, the longest unless
    // +delayg_corner=shortest, and every other line the opposite corners.
    // The netlist cannot carry a simulation parameter, hence the name.
    string path;
    string corner = "longest";
    bit    same_edges;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "DELAYG %m: only DEL_MODE USER_DEFINED is modelled");
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $fatal(1, "DELAYG %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);

        path = $sformatf("%m");
        if (SPREAD_EDGES == "SAME")
            same_edges = 1'b1;
        else if (SPREAD_EDGES == "OPPOSITE")
            same_edges = 1'b0;
        else if (SPREAD_EDGES == "BY_NAME")
            same_edges = path.len() >= 11 && path.substr(path.len() - 11, path.len() - 1) == "clock_delay";
        else
            $fatal(1, "DELAYG %m: SPREAD_EDGES must be BY_NAME, SAME or OPPOSITE");

        if (same_edges) begin
            void'($value$plusargs("delayg_corner=%s", corner));
            if (corner == "shortest") begin
                rise_ps = SHORTEST_PS;
                fall_ps = SHORTEST_PS;
            end else if (corner == "longest") begin
                rise_ps = LONGEST_PS;
            end else begin
                $fatal(1, "DELAYG %m: +delayg_corner must be shortest or longest");
            end
        end
    end

    // A zero delay is a plain wire, because the top-level simulation is built
    // without zero-delay scheduling.
    generate
        if (NOMINAL_PS == 0) begin : none
            assign Z = A;
        end else begin : line
            // Z is the OR of an early and a late inertial copy of A, delayed
            // by rise_ps and fall_ps. A copy's change is lost exactly when A
            // changes again within its delay, so we bring both copies up to
            // date at the next change of A and schedule only the updates
            // that move Z, normally one per change. Two delayed continuous
            // assignments would wake the simulator twice per change and
            // cost Verilator far more.
            logic   early = 1'bx;
            logic   late = 1'bx;
            logic   previous;
            longint previous_time = -1;
            longint changes = 0;

            assign Z = early | late;

            task automatic update(input longint change, input longint delay, input logic both,
                                  input logic value);
                #(delay);
                if (changes == change) begin
                    early = value;
                    if (both)
                        late = value;
                end
            endtask

            always @(A) begin : follow
                logic first;

                if (previous_time >= 0) begin
                    if ($time - previous_time >= rise_ps)
                        early = previous;
                    if ($time - previous_time >= fall_ps)
                        late = previous;
                end
                previous = A;
                previous_time = $time;
                changes = changes + 1;

                // Z after the early copy has taken A, and after both have
                first = A | late;
                if (first !== (early | late))
                    fork
                        update(changes, rise_ps, 1'b0, A);
                    join_none
                if ((A | A) !== first)
                    fork
                        update(changes, fall_ps, 1'b1, A);
                    join_none
            end

            // An input that never changes is passed once both copies have it
            initial
                #(LONGEST_PS) if (changes == 0) begin
                    early = A;
                    late = A;
                end
        end
    endgenerate

endmodule
