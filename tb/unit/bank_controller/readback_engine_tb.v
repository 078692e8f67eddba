// Readback engine unit test against stand-ins for the sequencer, the ping
// store and the two banks
`timescale 1ps/1ps
`default_nettype none
module readback_engine_tb;
    reg core_clock = 1'b0;
    reg core_reset = 1'b0;

    always #4167 core_clock = !core_clock;

    initial begin
        #1 core_reset = 1'b1;
        #50000 core_reset = 1'b0;
    end

    localparam integer TIMEOUT = 3000;

    // packet engine side
    reg         readback_start = 1'b0;
    reg  [1:0]  readback_region = 2'd0;
    reg  [31:0] readback_ping = 32'd0;
    reg  [31:0] readback_offset = 32'd0;
    reg  [8:0]  readback_count = 9'd0;
    wire        readback_done;
    wire [3:0]  readback_status;
    reg  [7:0]  readback_index = 8'd0;
    wire [31:0] readback_word;

    // sequencer stand-in
    reg         held_valid = 1'b0;
    reg  [23:0] held_ping = 24'd0;
    reg  [6:0]  start_count = 7'h23;
    reg         held_bank = 1'b0;
    reg         held_slot = 1'b0;
    reg  [7:0]  held_record_cells = 8'd0;
    wire [1:0]  context_read_slot;
    wire [2:0]  context_read_index;
    reg  [31:0] context_pipe [0:1];

    function [31:0] context_value(input [1:0] slot, input [2:0] index);
        context_value = 32'hC0DE0000 ^ (slot << 12) ^ (index * 32'h01010101);
    endfunction

    always @(posedge core_clock) begin
        context_pipe[0] <= context_value(context_read_slot, context_read_index);
        context_pipe[1] <= context_pipe[0];
    end

    // The real ping store, filled before the test. A writer keeps writing
    // slot 0 during the exponent readbacks, which share a port with it.
    wire [1:0] exponent_readback_slot;
    wire [6:0] exponent_readback_cell, exponent_readback_element;
    wire [3:0] exponent_readback_value;
    reg        exponent_write = 1'b0;
    reg  [1:0] exponent_slot = 2'd0;
    reg  [6:0] exponent_cell = 7'd0, exponent_element = 7'd0;
    reg  [3:0] exponent_write_value = 4'd0;
    reg        slot_0_writer = 1'b0;

    function [3:0] exponent_value(input [1:0] slot, input [6:0] cell_index, input [6:0] element);
        exponent_value = (slot * 5 + cell_index * 3 + element * 7) % 12;
    endfunction

    ping_store store (
        .core_clock(core_clock), .core_reset(core_reset),
        .exponent_write(exponent_write), .exponent_slot(exponent_slot),
        .exponent_cell(exponent_cell), .exponent_element(exponent_element), .exponent_value(exponent_write_value),
        .energy_write(1'b0), .energy_slot(2'd0), .energy_cell(7'd0), .energy_value(52'd0),
        .exponent_read_slot(2'd0), .exponent_read_cell(7'd0), .exponent_read_element(7'd0),
        .exponent_read_value(),
        .exponent_readback_slot(exponent_readback_slot), .exponent_readback_cell(exponent_readback_cell),
        .exponent_readback_element(exponent_readback_element), .exponent_readback_value(exponent_readback_value),
        .energy_read_slot(2'd0), .energy_read_cell(7'd0), .energy_read_value());

    task fill_store;
        integer index;
        begin
            for (index = 0; index < 4 * 16384; index = index + 1) begin
                @(posedge core_clock) #1;
                exponent_write = 1'b1;
                {exponent_slot, exponent_cell, exponent_element} = index;
                exponent_write_value = exponent_value(index >> 14, (index >> 7) & 127, index & 127);
            end
            @(posedge core_clock) #1;
            exponent_write = 1'b0;
        end
    endtask

    // slot 0 rewritten with its own values, one entry a cycle
    always @(posedge core_clock)
        if (slot_0_writer) begin
            exponent_write       <= 1'b1;
            exponent_slot        <= 2'd0;
            {exponent_cell, exponent_element} <= {exponent_cell, exponent_element} + 14'd1;
            exponent_write_value <= exponent_value(2'd0, exponent_cell, exponent_element);
        end

    // bank stand-ins: words of a readback arrive with random gaps, with data
    // made from the address, a parity error at one address, a bank that can
    // stay silent, and late words after a stop
    reg  [1:0]  bank_ready = 2'b11;
    wire [1:0]  bank_readback_start, bank_readback_stop;
    wire [19:0] bank_readback_base;
    wire [8:0]  bank_readback_words;
    reg  [1:0]  bank_readback_valid = 2'b00;
    reg  [31:0] bank_readback_data [0:1];
    reg  [1:0]  bank_readback_parity_error = 2'b00;
    reg  [1:0]  bank_silent = 2'b00;
    reg  [19:0] bad_address = 20'hFFFFF;
    integer     seed = 1;

    function [31:0] sample_value(input bank, input [19:0] address);
        sample_value = (address * 32'h9E3779B1) ^ (bank ? 32'h5A5A0000 : 32'h0000A5A5);
    endfunction

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 2; bank_index = bank_index + 1) begin : bank_stub
            reg [19:0] address;
            reg [8:0]  remaining = 9'd0;
            reg [5:0]  delay = 6'd0;
            reg [1:0]  late = 2'd0;

            always @(posedge core_clock) begin
                bank_readback_valid[bank_index] <= 1'b0;
                bank_readback_parity_error[bank_index] <= 1'b0;
                if (late != 2'd0) begin
                    // words after a stop, which the real bank drops by their
                    // tag, must not reach the buffer either
                    bank_readback_valid[bank_index] <= 1'b1;
                    bank_readback_data[bank_index]  <= 32'hDEADDEAD;
                    late <= late - 2'd1;
                end
                if (!bank_ready[bank_index]) begin
                    remaining <= 9'd0;
                end else if (bank_readback_start[bank_index]) begin
                    address   <= bank_readback_base;
                    remaining <= bank_readback_words;
                    delay     <= 6'd20;
                end else if (bank_readback_stop[bank_index]) begin
                    late      <= 2'd3;
                    remaining <= 9'd0;
                end else if (delay != 6'd0) begin
                    delay <= delay - 6'd1;
                end else if (remaining != 9'd0 && !bank_silent[bank_index] && ($random(seed) & 3) != 0) begin
                    bank_readback_valid[bank_index] <= 1'b1;
                    bank_readback_data[bank_index]  <= sample_value(bank_index, address);
                    bank_readback_parity_error[bank_index] <= address == bad_address;
                    address   <= address + 20'd1;
                    remaining <= remaining - 9'd1;
                end
            end
        end
    endgenerate

    readback_engine #(.TIMEOUT_CYCLES(TIMEOUT)) dut (
        .core_clock(core_clock), .core_reset(core_reset),
        .readback_start(readback_start), .readback_region(readback_region),
        .readback_ping(readback_ping), .readback_offset(readback_offset), .readback_count(readback_count),
        .readback_done(readback_done), .readback_status(readback_status),
        .readback_index(readback_index), .readback_word(readback_word),
        .start_count(start_count),
        .held_valid(held_valid), .held_ping(held_ping), .held_bank(held_bank), .held_slot(held_slot),
        .held_record_cells(held_record_cells),
        .context_read_slot(context_read_slot), .context_read_index(context_read_index),
        .context_read_word(context_pipe[1]),
        .exponent_readback_slot(exponent_readback_slot), .exponent_readback_cell(exponent_readback_cell),
        .exponent_readback_element(exponent_readback_element), .exponent_readback_value(exponent_readback_value),
        .bank_ready(bank_ready),
        .bank_readback_start(bank_readback_start), .bank_readback_stop(bank_readback_stop),
        .bank_readback_base(bank_readback_base), .bank_readback_words(bank_readback_words),
        .bank_readback_valid(bank_readback_valid),
        .bank_readback_data_a(bank_readback_data[0]), .bank_readback_data_b(bank_readback_data[1]),
        .bank_readback_parity_error(bank_readback_parity_error));

    integer errors = 0;
    integer requests = 0;
    integer longest = 0;

    task fail(input [8*64-1:0] message);
        begin
            $display("%0t FAIL: %0s", $time, message);
            errors = errors + 1;
        end
    endtask

    // expected word k of a region, in wire order from bits 31:24
    function [31:0] expected_word(input [1:0] region, input [31:0] k);
        reg [31:0] raw;
        reg [1:0]  slot;
        integer    lane;
        begin
            slot = {held_bank, held_slot};
            case (region)
                2'd0: begin
                    raw = sample_value(held_bank, {held_slot, k[18:0]});
                    expected_word = {raw[7:0], raw[15:8], raw[23:16], raw[31:24]};
                end
                2'd1: begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        expected_word[31 - 8 * lane -: 8] = {4'd0, exponent_value(slot, k[11:5], {k[4:0], lane[1:0]})};
                end
                default: expected_word = context_value(slot, k[2:0]);
            endcase
        end
    endfunction

    // one request: waits for done, checks the status and, for status 0 and
    // 7, every word through the two-cycle read port
    task request(input [1:0] region, input [31:0] ping, input [31:0] offset, input [8:0] count,
                 input [3:0] status, input integer limit);
        integer cycles;
        integer index;
        begin
            @(posedge core_clock) #1;
            readback_region = region; readback_ping = ping; readback_offset = offset; readback_count = count;
            readback_start = 1'b1;
            @(posedge core_clock) #1;
            readback_start = 1'b0;
            cycles = 1;
            while (!readback_done && cycles < limit) begin
                @(posedge core_clock) #1;
                cycles = cycles + 1;
            end
            requests = requests + 1;
            if (cycles > longest)
                longest = cycles;
            $display("request %0d: region %0d, offset %0d, count %0d, status %0d after %0d cycles", requests,
                     region, offset, count, readback_status, cycles);
            if (!readback_done) begin
                $display("  request %0d: no done after %0d cycles", requests, cycles);
                fail("readback never answered");
            end else if (readback_status !== status) begin
                $display("  request %0d: status %0d, expected %0d", requests, readback_status, status);
                fail("wrong readback status");
            end else if (status == 4'd0 || status == 4'd7) begin
                for (index = 0; index < count; index = index + 1) begin
                    readback_index = index;
                    @(posedge core_clock) #1;
                    @(posedge core_clock) #1;
                    if (readback_word !== expected_word(region, offset + index)) begin
                        if (errors < 10)
                            $display("  request %0d word %0d: %h, expected %h", requests, index, readback_word,
                                     expected_word(region, offset + index));
                        fail("readback word differs");
                    end
                end
            end
            repeat (3) @(posedge core_clock);
        end
    endtask

    // a ping named as the hold register reads it, with the present start count
    function [31:0] named(input [23:0] count);
        named = {1'b0, start_count, count};
    endfunction

    integer cycle;

    initial begin
        wait (!core_reset);
        repeat (5) @(posedge core_clock);
        fill_store;
        slot_0_writer = 1'b1;

        // nothing held, and the same with another start count
        request(2'd0, named(24'd7), 32'd0, 9'd16, 4'd4, 100);
        request(2'd0, {1'b0, start_count ^ 7'h01, 24'd7}, 32'd0, 9'd16, 4'd8, 100);

        // ping 7 held in slot A1 with 16 cells
        held_valid = 1'b1; held_ping = 24'd7; held_bank = 1'b0; held_slot = 1'b1; held_record_cells = 8'd16;

        // samples, exponents and context, whole and at the ends of their regions
        request(2'd0, named(24'd7), 32'd1000, 9'd256, 4'd0, 2000);
        request(2'd0, named(24'd7), 32'd65535, 9'd1, 4'd0, 2000);
        request(2'd1, named(24'd7), 32'd37, 9'd40, 4'd0, 2000);
        request(2'd1, named(24'd7), 32'd256, 9'd256, 4'd0, 2000);
        request(2'd2, named(24'd7), 32'd0, 9'd8, 4'd0, 200);
        request(2'd2, named(24'd7), 32'd3, 9'd5, 4'd0, 200);

        // other held slots
        held_bank = 1'b1; held_slot = 1'b0; held_record_cells = 8'd128; held_ping = 24'hFFFFFF;
        request(2'd0, named(24'hFFFFFF), 32'd524032, 9'd256, 4'd0, 2000);
        request(2'd1, named(24'hFFFFFF), 32'd4095, 9'd1, 4'd0, 200);
        request(2'd2, named(24'hFFFFFF), 32'd7, 9'd1, 4'd0, 200);
        request(2'd2, named(24'h7FFFFF), 32'd7, 9'd1, 4'd4, 200);
        held_bank = 1'b1; held_slot = 1'b1; held_record_cells = 8'd1; held_ping = 24'd12345;
        request(2'd0, named(24'd12345), 32'd0, 9'd256, 4'd0, 2000);

        // range: past the record, counts of 0 and 257, region 3
        request(2'd0, named(24'd12345), 32'd4095, 9'd2, 4'd2, 100);
        request(2'd0, named(24'd12345), 32'hFFFFFFFF, 9'd1, 4'd2, 100);
        request(2'd1, named(24'd12345), 32'd0, 9'd33, 4'd2, 100);
        request(2'd2, named(24'd12345), 32'd6, 9'd3, 4'd2, 100);
        request(2'd0, named(24'd12345), 32'd0, 9'd0, 4'd2, 100);
        request(2'd0, named(24'd12345), 32'd0, 9'd257, 4'd2, 100);
        request(2'd3, named(24'd12345), 32'd0, 9'd1, 4'd2, 100);

        // another ping, and the hold register's read value with bit 31 set,
        // which names the held ping because bit 31 is ignored
        request(2'd0, named(24'd12344), 32'd0, 9'd1, 4'd4, 100);
        request(2'd2, 32'h80000000 | named(24'd12345), 32'd0, 9'd1, 4'd0, 100);
        request(2'd2, 32'h80000000 | named(24'd12344), 32'd0, 9'd1, 4'd4, 100);

        // Another start count gives status 8 ahead of every other check,
        // with bit 31 set or clear, in either bit 6 or the low bits.
        request(2'd2, {1'b0, start_count ^ 7'h40, 24'd12345}, 32'd0, 9'd1, 4'd8, 100);
        request(2'd0, {1'b1, start_count + 7'h01, 24'd12345}, 32'd0, 9'd4, 4'd8, 100);
        request(2'd3, {1'b0, start_count ^ 7'h01, 24'd12345}, 32'd0, 9'd0, 4'd8, 100);
        request(2'd0, {1'b0, start_count ^ 7'h20, 24'd12344}, 32'd0, 9'd1, 4'd8, 100);
        start_count = start_count + 7'h01;
        request(2'd2, named(24'd12345), 32'd0, 9'd1, 4'd0, 100);

        // parity error in one word, sent as read
        bad_address = {1'b1, 19'd100};
        request(2'd0, named(24'd12345), 32'd90, 9'd20, 4'd7, 2000);
        bad_address = 20'hFFFFF;

        // bank in reset at the start, for every region
        bank_ready = 2'b01;
        request(2'd0, named(24'd12345), 32'd0, 9'd4, 4'd4, 100);
        request(2'd2, named(24'd12345), 32'd0, 9'd4, 4'd4, 100);
        bank_ready = 2'b11;

        // bank reset in the middle of a readback
        fork
            request(2'd0, named(24'd12345), 32'd0, 9'd256, 4'd4, 2000);
            begin
                repeat (60) @(posedge core_clock);
                #1 bank_ready = 2'b01;
                repeat (10) @(posedge core_clock);
                #1 bank_ready = 2'b11;
            end
        join

        // a silent bank: status 4 at the time-out, then late words ignored
        bank_silent = 2'b10;
        request(2'd0, named(24'd12345), 32'd0, 9'd256, 4'd4, TIMEOUT + 100);
        if (longest < TIMEOUT)
            fail("time-out came early");
        bank_silent = 2'b00;
        repeat (20) @(posedge core_clock);
        request(2'd0, named(24'd12345), 32'd512, 9'd64, 4'd0, 2000);

        // a start while the engine is busy is not taken
        fork
            request(2'd2, named(24'd12345), 32'd0, 9'd8, 4'd0, 200);
            begin
                repeat (3) @(posedge core_clock);
                #1 readback_start = 1'b1;
                @(posedge core_clock) #1;
                readback_start = 1'b0;
            end
        join
        cycle = 0;
        while (!readback_done && cycle < 100) begin
            @(posedge core_clock);
            cycle = cycle + 1;
        end
        if (readback_done)
            fail("start taken while busy");

        $display("readback engine: %0d requests, longest answer %0d cycles", requests, longest);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d", errors);
        $finish;
    end

    initial begin
        #2_000_000_000;
        $display("FAIL time-out");
        $finish;
    end
endmodule
`default_nettype wire
