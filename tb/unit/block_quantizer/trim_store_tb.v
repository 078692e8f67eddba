// Trim store testbench: writes, starts with and without the hold, and a read every cycle
`timescale 1ns/1ps
`default_nettype none
module trim_store_tb;
    reg clock = 1'b0;
    reg reset = 1'b1;

    always #4.167 clock = ~clock;

    reg         trim_write = 1'b0, start = 1'b0, take = 1'b0;
    reg  [6:0]  trim_element = 7'd0, read_element = 7'd0;
    reg  [31:0] trim_value = 32'd0;
    wire [31:0] read_value;

    quant_trim_store dut (
        .core_clock(clock), .core_reset(reset),
        .trim_write(trim_write), .trim_element(trim_element), .trim_value(trim_value),
        .swap(start && take), .read_element(read_element), .read_value(read_value));

    // Reference: the trims in force and the pending ones. A start that takes
    // them counts before a write of its own cycle.
    localparam [31:0] UNITY = 32'h40000000;

    reg [31:0] in_force [0:127];
    reg [31:0] pending  [0:127];
    reg [127:0] has_pending = 128'd0;

    // A trim written in the cycle before a taking start is in force for
    // reads from the second cycle after the start, so a read in the cycle
    // right after such a start is not checked for that element.
    reg [127:0] written_late = 128'd0, taken_late = 128'd0;

    reg [31:0] expected_line [0:1];
    reg [1:0]  check_line = 2'b00;
    reg        checking = 1'b0;
    integer    errors = 0, checks = 0, unchecked = 0, cycle = 0;
    integer    e;

    always @(posedge clock) begin
        cycle = cycle + 1;
        if (reset) begin
            check_line <= 2'b00;
        end else begin
            // the read of this cycle sees the trims in force before its own start
            expected_line[0] <= in_force[read_element];
            expected_line[1] <= expected_line[0];
            check_line       <= {check_line[0], checking && !taken_late[read_element]};
            if (checking && taken_late[read_element])
                unchecked = unchecked + 1;
            if (check_line[1]) begin
                checks = checks + 1;
                if (read_value !== expected_line[1]) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("FAIL: cycle %0d read %08h, expected %08h", cycle, read_value, expected_line[1]);
                end
            end

            taken_late = 128'd0;
            if (start && take) begin
                taken_late = written_late & has_pending;
                for (e = 0; e < 128; e = e + 1)
                    if (has_pending[e])
                        in_force[e] = pending[e];
                has_pending = 128'd0;
            end
            written_late = 128'd0;
            if (trim_write) begin
                pending[trim_element]      = trim_value;
                has_pending[trim_element]  = 1'b1;
                written_late[trim_element] = 1'b1;
            end
        end
    end

    // stimulus helpers, each call one cycle
    integer seed = 11;

    task step(input write, input [6:0] element, input [31:0] value, input starting, input taking);
        begin
            trim_write   <= write;
            trim_element <= element;
            trim_value   <= value;
            start        <= starting;
            take         <= taking;
            read_element <= $random(seed);
            @(posedge clock);
        end
    endtask

    task idle(input integer cycles);
        integer k;
        for (k = 0; k < cycles; k = k + 1)
            step(1'b0, 7'd0, 32'd0, 1'b0, 1'b0);
    endtask

    task read_all;
        integer k;
        begin
            for (k = 0; k < 128; k = k + 1) begin
                trim_write   <= 1'b0;
                start        <= 1'b0;
                read_element <= k;
                @(posedge clock);
            end
        end
    endtask

    integer k, pick;

    initial begin
        for (e = 0; e < 128; e = e + 1)
            in_force[e] = UNITY;
        repeat (3) @(posedge clock);
        reset <= 1'b0;

        // writes and a taking start during the reset fill, which must keep them
        step(1'b1, 7'd100, 32'h11110001, 1'b0, 1'b0);
        step(1'b1, 7'd3,   32'h11110002, 1'b0, 1'b0);
        idle(20);
        step(1'b1, 7'd120, 32'h11110003, 1'b1, 1'b1);
        step(1'b1, 7'd100, 32'h11110004, 1'b0, 1'b0);
        idle(200);
        checking <= 1'b1;
        read_all;

        // starts two cycles apart, writes between them and in their cycles
        step(1'b1, 7'd5,  32'h22220001, 1'b0, 1'b0);
        step(1'b1, 7'd6,  32'h22220002, 1'b1, 1'b1);
        step(1'b1, 7'd5,  32'h22220003, 1'b0, 1'b0);
        step(1'b1, 7'd6,  32'h22220004, 1'b1, 1'b1);
        step(1'b1, 7'd7,  32'h22220005, 1'b0, 1'b0);
        step(1'b1, 7'd5,  32'h22220006, 1'b1, 1'b1);
        step(1'b1, 7'd6,  32'h22220007, 1'b1, 1'b1);
        step(1'b0, 7'd0,  32'd0,        1'b1, 1'b1);
        idle(4);
        read_all;

        // the same under the hold: the held starts keep every trim
        step(1'b1, 7'd8,  32'h33330001, 1'b0, 1'b0);
        step(1'b1, 7'd9,  32'h33330002, 1'b1, 1'b0);
        step(1'b1, 7'd8,  32'h33330003, 1'b0, 1'b0);
        step(1'b1, 7'd9,  32'h33330004, 1'b1, 1'b0);
        step(1'b1, 7'd10, 32'h33330005, 1'b1, 1'b0);
        idle(4);
        read_all;
        step(1'b1, 7'd8,  32'h33330006, 1'b1, 1'b1);
        step(1'b1, 7'd9,  32'h33330007, 1'b1, 1'b0);
        step(1'b1, 7'd10, 32'h33330008, 1'b0, 1'b0);
        step(1'b0, 7'd0,  32'd0,        1'b1, 1'b1);
        idle(4);
        read_all;

        // random traffic, with runs of starts a few cycles apart
        for (k = 0; k < 40000; k = k + 1) begin
            pick = $unsigned($random(seed)) % 100;
            step(pick < 40, $random(seed), $random(seed),
                 (k % 500) < 20 ? pick % 3 == 0 : pick == 99, ($unsigned($random(seed)) % 4) != 0);
        end
        idle(4);
        read_all;
        idle(4);

        if (errors == 0 && checks > 40000)
            $display("PASS: %0d reads checked, %0d skipped in the cycle after a start", checks, unchecked);
        else
            $display("FAIL: %0d of %0d reads wrong", errors, checks);
        $finish;
    end
endmodule
`default_nettype wire
