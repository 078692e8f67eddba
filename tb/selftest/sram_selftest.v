// Self-test of the synchronous SRAM model
`timescale 1ps/1ps

module sram_selftest;

    reg clock = 1'b0;
    always #5000 clock = ~clock;

    reg  [19:0] address = 20'h0;
    reg         chip_enable_n = 1'b1;
    reg         write_enable_n = 1'b1;
    reg         advance_n = 1'b0;
    reg         clock_enable_n = 1'b0;
    reg         output_enable_n = 1'b0;
    reg  [3:0]  byte_write_n = 4'hF;
    reg  [35:0] drive_value = 36'h0;
    reg         drive = 1'b0;
    wire [35:0] data = drive ? drive_value : 36'bz;

    sync_sram_model #(.NAME("selftest")) sram (
        .clock(clock), .address(address), .data(data),
        .chip_enable_n(chip_enable_n), .write_enable_n(write_enable_n),
        .advance_n(advance_n), .clock_enable_n(clock_enable_n),
        .output_enable_n(output_enable_n), .byte_write_n(byte_write_n)
    );

    localparam integer STEPS = 32;

    // script
    typedef enum {NONE, WRITE, READ, BURST, STALL} operation_t;
    operation_t  operation [0:STEPS-1];
    logic [19:0] step_address [0:STEPS-1];
    logic [3:0]  step_bytes [0:STEPS-1];
    logic [35:0] write_data [0:STEPS-1];
    reg          write_due [0:STEPS-1];
    logic [35:0] expected [0:STEPS-1];
    reg          expect_due [0:STEPS-1];
    integer      errors = 0;
    integer      checks = 0;

    task automatic plan(input integer step, input operation_t kind, input logic [19:0] where,
                        input logic [3:0] bytes);
        operation[step] = kind;
        step_address[step] = where;
        step_bytes[step] = bytes;
    endtask

    task automatic put(input integer step, input logic [35:0] value);
        write_data[step] = value;
        write_due[step] = 1'b1;
    endtask

    task automatic want(input integer step, input logic [35:0] value);
        expected[step] = value;
        expect_due[step] = 1'b1;
    endtask

    initial begin
        logic [35:0] d0, d1, d2, e0, e1, e2, e3, x0, y0;
        integer shift;
        d0 = 36'h9_1234_5678; d1 = 36'h6_DEAD_BEEF; d2 = 36'hF_0F0F_0F0F;
        e0 = 36'h1_1111_1111; e1 = 36'h2_2222_2222; e2 = 36'h3_3333_3333; e3 = 36'h4_4444_4444;
        x0 = 36'hA_AAAA_AAAA; y0 = 36'h5_5555_5555;
        for (int step = 0; step < STEPS; step++) begin
            operation[step] = NONE;
            write_due[step] = 1'b0;
            expect_due[step] = 1'b0;
        end
        shift = $test$plusargs("write_early") ? 1 : 2;

        // single words, a read right behind a write to the same address
        plan(0, WRITE, 20'h12345, 4'h0);
        plan(1, WRITE, 20'hFFFFF, 4'h0);
        plan(2, READ, 20'h12345, 4'hF);   put(0 + shift, d0);
        plan(3, READ, 20'hFFFFF, 4'hF);   put(1 + shift, d1);
        plan(4, WRITE, 20'h00000, 4'h0);  want(4, d0);
        plan(5, READ, 20'h00000, 4'hF);   want(5, d1);
        put(4 + shift, d2);               want(7, d2);

        // linear burst of four from 0x54322 wraps to 0x54320
        plan(8, WRITE, 20'h54322, 4'h0);
        plan(9, BURST, 20'h0, 4'h0);
        plan(10, BURST, 20'h0, 4'h0);     put(8 + shift, e0);
        plan(11, BURST, 20'h0, 4'h0);     put(9 + shift, e1);
        plan(12, READ, 20'h54322, 4'hF);  put(10 + shift, e2);
        plan(13, BURST, 20'h0, 4'hF);     put(11 + shift, e3);
        plan(14, BURST, 20'h0, 4'hF);     want(14, e0);
        plan(15, BURST, 20'h0, 4'hF);     want(15, e1);
        plan(16, READ, 20'h54320, 4'hF);  want(16, e2);
        plan(17, READ, 20'h54323, 4'hF);  want(17, e3);
        want(18, e2);
        want(19, e1);

        // byte writes 0 and 2 over a full word
        plan(20, WRITE, 20'h0ABCD, 4'h0);
        plan(21, WRITE, 20'h0ABCD, 4'b1010);
        plan(22, READ, 20'h0ABCD, 4'hF);  put(20 + shift, x0);
        put(21 + shift, y0);
        want(24, {x0[35], y0[34], x0[33], y0[32], x0[31:24], y0[23:16], x0[15:8], y0[7:0]});

        // two stalled edges between a read and its data
        plan(25, READ, 20'h12345, 4'hF);
        plan(26, STALL, 20'h0, 4'hF);
        plan(27, STALL, 20'h0, 4'hF);
        want(29, d0);

        // The read word of step i is checked 1.5 ns after the edge that
        // ends step i + 1, inside the model's read window. Controls are set
        // 2 ns after an edge, clear of the model's hold, and write data 6.5 ns
        // after it, once the read word before it has left the bus. A read
        // placed in step i is therefore checked in step i + 2, and the data
        // of a write placed in step i is driven in step i + 2. +write_early
        // drives it one step too soon.
        for (int step = 0; step <= STEPS; step++) begin
            @(posedge clock);
            #1500;
            if (step > 0 && expect_due[step - 1]) begin
                checks = checks + 1;
                if (data !== expected[step - 1]) begin
                    $display("sram selftest: ERROR step %0d read %09x, expected %09x", step - 1, data,
                             expected[step - 1]);
                    errors = errors + 1;
                end
            end
            if (step == STEPS)
                break;
            #500;
            chip_enable_n = !(operation[step] == WRITE || operation[step] == READ);
            write_enable_n = (operation[step] != WRITE);
            advance_n = (operation[step] == BURST);
            clock_enable_n = (operation[step] == STALL);
            address = step_address[step];
            byte_write_n = step_bytes[step];
            drive = 1'b0;
            #4500;
            drive = write_due[step];
            drive_value = write_due[step] ? write_data[step] : 36'h0;
        end

        errors = errors + sram.errors;
        if (sram.writes != 9)
            $display("sram selftest: ERROR %0d writes, expected 9", sram.writes);
        if (sram.writes != 9)
            errors = errors + 1;
        if (errors != 0)
            $fatal(1, "sram selftest: FAIL with %0d errors in %0d checks", errors, checks);
        $display("sram selftest: %0d checks, %0d writes, %0d reads", checks, sram.writes, sram.reads);
        $display("sram selftest: PASS");
        $finish;
    end

endmodule
