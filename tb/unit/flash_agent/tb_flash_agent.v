// Flash agent unit test against the SPI flash model: start-up load, host commands and
// statuses, copy writes with power failure, boot rule and reboot
`timescale 1ps/1ps
`default_nettype none
module tb_flash_agent;
    localparam integer BUSY_LIMIT = 100000;
    localparam [1:0]   EMPTY = 2'd0, ARMED = 2'd1, TRIED = 2'd2, CONFIRMED = 2'd3;

    reg core_clock = 1'b0;
    always #4167 core_clock = !core_clock;

    reg         core_reset = 1'b1;
    reg         cold_start = 1'b1;
    reg         update_image = 1'b0;
    reg         flash_write = 1'b0;
    reg         flash_read = 1'b0;
    reg  [15:0] flash_address = 16'd0;
    reg  [31:0] flash_write_data = 32'd0;
    wire        flash_done;
    wire [3:0]  flash_status;
    wire [31:0] flash_read_data;
    wire        load_busy, load_write, save_read;
    wire [15:0] load_address, save_address;
    wire [31:0] load_data;
    reg  [31:0] save_data = 32'd0;
    wire        configuration_loaded, configuration_valid, busy;
    wire [1:0]  boot_state;
    wire        spi_clock, spi_select_n, spi_mosi, spi_miso, write_protect_n, hold_n, programn;
    reg         power_fail = 1'b0;
    reg         miso_stuck = 1'b0;

    flash_agent #(.BUSY_LIMIT(BUSY_LIMIT)) dut (
        .core_clock(core_clock), .core_reset(core_reset), .cold_start(cold_start),
        .update_image(update_image),
        .flash_write(flash_write), .flash_read(flash_read), .flash_address(flash_address),
        .flash_page(flash_address[15:6] == 10'h010),
        .flash_write_data(flash_write_data), .flash_done(flash_done), .flash_status(flash_status),
        .flash_read_data(flash_read_data),
        .load_busy(load_busy), .load_write(load_write), .load_address(load_address), .load_data(load_data),
        .save_read(save_read), .save_address(save_address), .save_data(save_data),
        .configuration_loaded(configuration_loaded), .configuration_valid(configuration_valid),
        .boot_state(boot_state), .busy(busy),
        .spi_clock(spi_clock), .spi_select_n(spi_select_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .write_protect_n(write_protect_n), .hold_n(hold_n), .programn(programn));

    // board: the clock leaves through USRMCLK, and each pin has 4 ns out or 3 ns in
    USRMCLK usrmclk (.USRMCLKI(spi_clock), .USRMCLKTS(1'b0));

    wire flash_clock, flash_select_n, flash_mosi;
    tri1 flash_miso;
    assign #(4000) flash_clock    = usrmclk.master_clock;
    assign #(4000) flash_select_n = spi_select_n;
    assign #(4000) flash_mosi     = spi_mosi;
    assign #(3000) spi_miso       = miso_stuck ? 1'b1 : flash_miso;

    // busy times a hundredth (program) and a thousandth (erase) of a typical part
    spi_flash_model #(.PROGRAM_TIME_NS(7000), .ERASE_TIME_NS(150000)) flash (
        .clock(flash_clock), .select_n(flash_select_n), .mosi(flash_mosi), .miso(flash_miso),
        .write_protect_n(write_protect_n), .hold_n(hold_n), .power_fail(power_fail));

    // bookkeeping
    integer failures = 0;
    integer checks = 0;
    integer cycle = 0;
    integer programn_cycle = -1;
    integer done_cycle = 0;
    integer load_writes = 0;
    integer load_cycles = 0;
    integer load_end_cycle = 0;
    integer longest_load = 0;
    integer full_load = 0;
    integer load_limit = 300000;
    integer k;
    reg [8*32-1:0]  scenario;
    reg [8*256-1:0] images;
    reg [8*256-1:0] file;

    always @(posedge core_clock)
        cycle <= cycle + 1;

    always @(negedge core_clock)
        if (programn === 1'b0 && programn_cycle < 0)
            programn_cycle = cycle;

    // shortest select high time at the agent's pins
    time deselect_time = 0;
    time shortest_deselect = 0;
    always @(posedge spi_select_n)
        deselect_time = $time;
    always @(negedge spi_select_n)
        if (!core_reset && deselect_time > 0 && (shortest_deselect == 0 || $time - deselect_time < shortest_deselect))
            shortest_deselect = $time - deselect_time;

    task check;
        input [8*48-1:0] name;
        input [31:0]     got;
        input [31:0]     want;
        begin
            checks = checks + 1;
            if (got !== want) begin
                failures = failures + 1;
                $display("FAIL %0s: %0s: got %h, expected %h", scenario, name, got, want);
            end
        end
    endtask

    // register file stand-in
    function [15:0] saved_register;
        input integer k;
        begin
            saved_register = k < 10 ? 16'h0010 + k : k < 18 ? 16'h0020 + k - 10 : 16'h0100 + k - 18;
        end
    endfunction

    function is_saved;
        input [15:0] address;
        begin
            is_saved = (address >= 16'h0010 && address <= 16'h0019) ||
                       (address >= 16'h0020 && address <= 16'h0027) ||
                       (address >= 16'h0100 && address <= 16'h017F);
        end
    endfunction

    reg [31:0] registers [0:511];
    reg        save_stage = 1'b0;
    reg [15:0] save_stage_address = 16'd0;

    always @(posedge core_clock) begin
        if (load_write) begin
            load_writes = load_writes + 1;
            if (!load_busy || !is_saved(load_address))
                check("load write outside load_busy or saved registers", {load_busy, load_address}, 0);
            registers[load_address[8:0]] <= load_data;
        end
        if (save_read && (load_busy || !is_saved(save_address)))
            check("save read outside the saved registers", {load_busy, save_address}, 0);

        // save data is right exactly two cycles after save_read and wrong otherwise
        save_stage         <= save_read;
        save_stage_address <= save_address;
        save_data          <= save_stage ? registers[save_stage_address[8:0]] : 32'hBAD0BAD0;
    end

    task fill_registers;
        input [31:0] base;
        begin
            for (k = 0; k < 512; k = k + 1)
                registers[k] = base ^ k;
        end
    endtask

    // Host accesses: one request cycle, the answer in the next, or one later
    // for a page buffer read that is served.
    task access;
        input         is_write;
        input  [15:0] address;
        input  [31:0] data;
        output [3:0]  status;
        output [31:0] value;
        integer waited;
        begin
            @(negedge core_clock);
            flash_write      = is_write;
            flash_read       = !is_write;
            flash_address    = address;
            flash_write_data = data;
            @(negedge core_clock);
            flash_write = 1'b0;
            flash_read  = 1'b0;
            waited = 1;
            while (!flash_done && waited < 4) begin
                @(negedge core_clock);
                waited = waited + 1;
            end
            status     = flash_status;
            value      = flash_read_data;
            done_cycle = cycle;
            check("answer latency", waited,
                  (!is_write && address[15:6] == 10'h010 && status == 3'd0) ? 2 : 1);
        end
    endtask

    reg [3:0]  answer_status;
    reg [31:0] answer_value;

    task write_register;
        input [15:0] address;
        input [31:0] data;
        input [3:0]  want;
        begin
            access(1'b1, address, data, answer_status, answer_value);
            check("write status", answer_status, want);
        end
    endtask

    task read_register;
        input [15:0] address;
        input [3:0]  want;
        begin
            access(1'b0, address, 32'd0, answer_status, answer_value);
            check("read status", answer_status, want);
        end
    endtask

    task command;
        input [31:0] value;
        input [3:0]  want;
        begin
            access(1'b1, 16'h0031, value, answer_status, answer_value);
            check("command status", answer_status, want);
        end
    endtask

    task set_address;
        input [23:0] address;
        begin
            write_register(16'h0030, {8'hA5, address}, 3'd0);
        end
    endtask

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(negedge core_clock);
        end
    endtask

    // polls the busy bit as a host would
    task wait_idle;
        input integer limit;
        integer start;
        begin
            start = cycle;
            answer_value = 32'd1;
            while (answer_value[0] && cycle - start < limit) begin
                wait_cycles(100);
                read_register(16'h0032, 3'd0);
            end
            check("agent idle within the limit", answer_value[0], 0);
        end
    endtask

    task wait_programn;
        input integer limit;
        integer start;
        begin
            start = cycle;
            while (programn_cycle < 0 && cycle - start < limit)
                wait_cycles(1);
            check("programn asserted", programn, 0);
        end
    endtask

    // A reset of the core, with the flash image reloaded first unless image is "".
    task power_up;
        input [8*32-1:0] image;
        input            cold;
        input            update;
        integer start;
        begin
            if (image != 0) begin
                $sformat(file, "%0s/%0s.hex", images, image);
                flash.load_image(file);
            end
            @(negedge core_clock);
            core_reset     = 1'b1;
            cold_start     = cold;
            update_image   = update;
            fill_registers(32'hEE000000);
            wait_cycles(4);
            programn_cycle = -1;
            load_writes    = 0;
            core_reset  = 1'b0;
            start       = cycle;
            while (load_busy && cycle - start < load_limit)
                wait_cycles(1);
            check("load ends", load_busy, 0);
            load_cycles    = cycle - start;
            load_end_cycle = cycle;
            if (load_cycles > longest_load && !miso_stuck)
                longest_load = load_cycles;
        end
    endtask

    // loaded flag, boot state, values loaded, then the 146 values
    reg [31:0] expected [0:148];

    task check_load;
        input [8*32-1:0] name;
        begin
            $sformat(file, "%0s/%0s.expect", images, name);
            $readmemh(file, expected);
            check("configuration loaded", configuration_loaded, expected[0][0]);
            check("configuration valid", configuration_valid, expected[0][0]);
            check("boot record state", boot_state, expected[1][1:0]);
            check("load writes", load_writes, expected[2]);
            for (k = 0; k < 146; k = k + 1)
                check(k < expected[2] ? "loaded value" : "register left at reset",
                      registers[saved_register(k)],
                      k < expected[2] ? expected[3 + k] : 32'hEE000000 ^ saved_register(k));
        end
    endtask

    function [31:0] flash_word;
        input [23:0] address;
        begin
            flash_word = {flash.memory[address], flash.memory[address + 1],
                          flash.memory[address + 2], flash.memory[address + 3]};
        end
    endfunction

    // position-weighted sum of the first 1,024 bytes of a sector
    function [31:0] sector_sum;
        input [23:0] base;
        integer i;
        begin
            sector_sum = 32'd0;
            for (i = 0; i < 1024; i = i + 1)
                sector_sum = sector_sum + (i + 1) * flash.memory[base + i];
        end
    endfunction

    function [31:0] page_sum;
        input [23:0] base;
        integer i;
        begin
            page_sum = 32'd0;
            for (i = 0; i < 256; i = i + 1)
                page_sum = page_sum + (i + 1) * flash.memory[base + i];
        end
    endfunction

    task check_status_word;
        input [31:0] want;
        begin
            read_register(16'h0032, 3'd0);
            check("flash status register", answer_value, want);
        end
    endtask

    task saved_values;
        input [31:0] seed;
        begin
            for (k = 0; k < 146; k = k + 1)
                registers[saved_register(k)] = seed * 32'h01000193 + k * 32'h9E3779B9;
        end
    endtask

    task check_saved_values;
        input [31:0] seed;
        begin
            for (k = 0; k < 146; k = k + 1)
                check("reloaded value", registers[saved_register(k)], seed * 32'h01000193 + k * 32'h9E3779B9);
        end
    endtask

    // reboot command in one image and record state, with the expected status
    task reboot_case;
        input [8*32-1:0] image;
        input            update;
        input [31:0]     value;
        input [3:0]      want;
        begin
            power_up(image, update, update);
            command(value, want);
            if (want == 4'd0) begin
                wait_programn(40000);
                if (update || boot_state == CONFIRMED)
                    check("programn 2,400 cycles after the reply", programn_cycle - done_cycle, 2400);
                else
                    check("programn at least 2,400 cycles after the reply", programn_cycle - done_cycle >= 2400, 1);
                read_register(16'h0032, 3'd0);
                check("busy after the reboot", answer_value[0], 1);
                command(32'd1, 3'd4);
            end else begin
                wait_cycles(30000);
                check("programn not asserted", programn, 1);
            end
        end
    endtask

    // cold start or core reset in one image and record state
    task boot_rule_case;
        input [8*32-1:0] image;
        input            cold;
        input            update;
        input            expect_reboot;
        input [1:0]      state_after;
        reg [31:0] record_sum;
        begin
            $sformat(file, "%0s/%0s.hex", images, image);
            flash.load_image(file);
            record_sum = sector_sum(24'hFE0000) ^ sector_sum(24'hFF0000);
            power_up("", cold, update);
            if (expect_reboot) begin
                wait_programn(40000);
                check("record state at the reboot", boot_state, state_after);
            end else begin
                wait_cycles(30000);
                check("programn not asserted", programn, 1);
                check("boot record untouched", sector_sum(24'hFE0000) ^ sector_sum(24'hFF0000), record_sum);
                check("boot record state", boot_state, state_after);
            end
        end
    endtask

    // power failure while the model is erasing (erase 1) or programming (erase 0)
    task interrupt_copy_write;
        input [31:0] write_command;
        input        during_erase;
        integer start;
        begin
            command(write_command, 3'd0);
            start = cycle;
            while (!(flash.busy && flash.erasing == during_erase) && cycle - start < 40000)
                wait_cycles(1);
            check("model busy with the expected operation", flash.busy && flash.erasing == during_erase, 1);
            wait_cycles(during_erase ? 9000 : 400);
            @(negedge core_clock);
            power_fail = 1'b1;
            core_reset = 1'b1;
            #(2000000);
            power_fail = 1'b0;
            power_up("", 1'b1, update_image);
        end
    endtask

    // Power failure once the last page of a copy is programmed, while the
    // agent reads it back. A command of 0 cuts into the boot rule's write.
    task interrupt_read_back;
        input [31:0] write_command;
        integer start;
        begin
            if (write_command != 0)
                command(write_command, 3'd0);
            start = cycle;
            while (dut.task_state != 4'd9 && cycle - start < 60000)
                wait_cycles(1);
            check("agent reads the copy back", dut.task_state, 4'd9);
            check("model idle at the read-back", flash.busy, 0);
            wait_cycles(200);
            @(negedge core_clock);
            power_fail = 1'b1;
            core_reset = 1'b1;
            #(2000000);
            power_fail = 1'b0;
        end
    endtask

    // power failure while the model programs the last page of a configuration copy
    task interrupt_last_page;
        integer start;
        begin
            command(32'd4, 3'd0);
            start = cycle;
            while (!(flash.busy && !flash.erasing && dut.word_index == 14'd150) && cycle - start < 60000)
                wait_cycles(1);
            check("model programs the last page", flash.busy && dut.word_index == 14'd150, 1);
            wait_cycles(300);
            @(negedge core_clock);
            power_fail = 1'b1;
            core_reset = 1'b1;
            #(2000000);
            power_fail = 1'b0;
            power_up("", 1'b1, update_image);
        end
    endtask

    // Erase and program in the update region with the expected status. A
    // refused command changes nothing, an accepted one erases or programs.
    task update_region_case;
        input [2:0] want;
        reg [31:0] sums;
        begin
            for (k = 0; k < 64; k = k + 1)
                write_register(16'h0400 + k, 32'h600DF00D ^ k, 3'd0);
            flash.memory[24'h400000] = 8'h12;
            flash.memory[24'h7F0000] = 8'h34;
            sums = sector_sum(24'h400000) ^ page_sum(24'h7FFF00) ^ sector_sum(24'h7F0000);
            set_address(24'h400000);
            command(32'd3, want);
            if (want == 3'd0) wait_idle(40000);
            set_address(24'h7F0000);
            command(32'd3, want);
            if (want == 3'd0) wait_idle(40000);
            set_address(24'h400000);
            command(32'd2, want);
            if (want == 3'd0) wait_idle(20000);
            set_address(24'h7FFF00);
            command(32'd2, want);
            if (want == 3'd0) begin
                wait_idle(20000);
                check("update region first page programmed", flash_word(24'h400004), 32'h600DF00D ^ 1);
                check("update region sector erased", flash.memory[24'h7F0000], 8'hFF);
                check("update region last page programmed", flash_word(24'h7FFFFC), 32'h600DF00D ^ 63);
            end else begin
                wait_cycles(2000);
                check("update region untouched", sector_sum(24'h400000) ^ page_sum(24'h7FFF00) ^
                                                  sector_sum(24'h7F0000), sums);
                check("update region first byte kept", flash.memory[24'h400000], 8'h12);
            end
        end
    endtask

    // MISO held high while the agent reads a copy back
    task fail_read_back;
        integer start;
        begin
            start = cycle;
            while (dut.task_state != 4'd9 && cycle - start < 60000)
                wait_cycles(1);
            check("agent reads the copy back", dut.task_state, 4'd9);
            miso_stuck = 1'b1;
            wait_idle(40000);
            miso_stuck = 1'b0;
        end
    endtask

    reg [31:0] sum_before;
    reg [31:0] sum_other;
    reg [31:0] pattern [0:63];

    initial begin
        if (!$value$plusargs("images=%s", images)) begin
            $display("FAIL: give the image folder as +images=DIR");
            $finish;
        end

        // load with no valid copy, and the reset contents of the registers
        scenario = "load blank";
        power_up("blank", 1'b1, 1'b0);
        check_load("blank");
        check_status_word(32'h0);
        for (k = 0; k < 64; k = k + 1) begin
            read_register(16'h0400 + k, 3'd0);
            check("page buffer after reset", answer_value, 32'd0);
        end
        wait_cycles(3000);
        check("programn idle", programn, 1);

        // newest valid copy
        scenario = "load one copy";
        power_up("one_copy", 1'b1, 1'b0);
        check_load("one_copy");
        check_status_word(32'h10);
        scenario = "load wrap to copy 1";
        power_up("wrap_copy_1", 1'b1, 1'b0);
        check_load("wrap_copy_1");
        full_load = load_cycles;
        scenario = "load wrap to copy 0";
        power_up("wrap_copy_0", 1'b1, 1'b0);
        check_load("wrap_copy_0");
        scenario = "load half turn";
        power_up("half_turn", 1'b1, 1'b0);
        check_load("half_turn");
        scenario = "load corrupt CRC";
        power_up("corrupt_crc", 1'b1, 1'b0);
        check_load("corrupt_crc");
        scenario = "load corrupt magic";
        power_up("corrupt_magic", 1'b1, 1'b0);
        check_load("corrupt_magic");
        scenario = "load only copy corrupt";
        power_up("corrupt_only", 1'b1, 1'b0);
        check_load("corrupt_only");
        scenario = "load boot record bad state";
        power_up("boot_bad_state", 1'b0, 1'b0);
        check_load("boot_bad_state");
        scenario = "load boot record corrupt";
        power_up("boot_corrupt", 1'b0, 1'b0);
        check_load("boot_corrupt");

        // value counts: longer and shorter copies, the largest count, and
        // counts out of range in the newer copy
        scenario = "load 200 values";
        power_up("count_200", 1'b1, 1'b0);
        check_load("count_200");
        scenario = "load 100 values";
        power_up("count_100", 1'b1, 1'b0);
        check_load("count_100");
        scenario = "load 16,380 values";
        load_limit = 3000000;
        power_up("count_most", 1'b1, 1'b0);
        load_limit = 300000;
        check_load("count_most");
        check("whole copy read", load_cycles > 65536 * 32, 1);
        scenario = "load count 0";
        power_up("count_zero", 1'b1, 1'b0);
        check_load("count_zero");
        scenario = "load count 16,381";
        power_up("count_over", 1'b1, 1'b0);
        check_load("count_over");
        scenario = "load count above 16 bits";
        power_up("count_high", 1'b1, 1'b0);
        check_load("count_high");

        // registers of the agent
        scenario = "registers";
        power_up("one_copy", 1'b1, 1'b0);
        write_register(16'h0030, 32'hAB123456, 3'd0);
        read_register(16'h0030, 3'd0);
        check("flash address bits 23:0", answer_value, 32'h00123456);
        read_register(16'h0031, 3'd0);
        check("command register reads 0", answer_value, 32'd0);
        write_register(16'h0032, 32'd1, 3'd1);
        read_register(16'h0033, 3'd1);
        write_register(16'h003F, 32'd1, 3'd1);
        for (k = 0; k < 64; k = k + 1)
            write_register(16'h0400 + k, 32'h01020304 * (k + 1), 3'd0);
        for (k = 0; k < 64; k = k + 1) begin
            read_register(16'h0400 + k, 3'd0);
            check("page buffer word", answer_value, 32'h01020304 * (k + 1));
        end
        power_up("", 1'b0, 1'b0);
        for (k = 0; k < 64; k = k + 1) begin
            read_register(16'h0400 + k, 3'd0);
            check("page buffer cleared by a reset", answer_value, 32'd0);
        end
        command(32'd0, 3'd2);
        command(32'd10, 3'd2);
        command(32'h80000009, 3'd2);

        // read a page
        scenario = "command 1";
        set_address(24'hFC0010);
        command(32'd1, 3'd2);
        set_address(24'hFC0000);
        command(32'd1, 3'd0);
        read_register(16'h0400, 3'd4);
        write_register(16'h0401, 32'd0, 3'd4);
        wait_idle(20000);
        for (k = 0; k < 64; k = k + 1) begin
            read_register(16'h0400 + k, 3'd0);
            check("page read", answer_value, flash_word(24'hFC0000 + 4 * k));
        end
        check("page read holds the magic", flash_word(24'hFC0000), 32'h43464731);

        // erase
        scenario = "command 3";
        for (k = 0; k < 65536; k = k + 1)
            flash.memory[24'h410000 + k] = k[7:0];
        flash.memory[24'h420000] = 8'h33;
        set_address(24'h410100);
        command(32'd3, 3'd2);
        sum_before = sector_sum(24'h3F0000);
        set_address(24'h3F0000);
        command(32'd3, 3'd5);
        set_address(24'h000000);
        command(32'd3, 3'd5);
        set_address(24'hFC0000);
        command(32'd3, 3'd5);
        set_address(24'hFD0000);
        command(32'd3, 3'd5);
        set_address(24'hFE0000);
        command(32'd3, 3'd5);
        set_address(24'hFF0000);
        command(32'd3, 3'd5);
        wait_cycles(2000);
        check("protected sector untouched", sector_sum(24'h3F0000), sum_before);
        check("configuration copy untouched", flash_word(24'hFC0000), 32'h43464731);
        set_address(24'h410000);
        command(32'd3, 3'd0);
        read_register(16'h0032, 3'd0);
        check("busy bit while erasing", answer_value[0], 1);
        for (k = 1; k <= 9; k = k + 1)
            command(k, 3'd4);
        command(32'd0, 3'd2);
        command(32'd12, 3'd2);
        write_register(16'h0400, 32'h11223344, 3'd0);
        read_register(16'h0400, 3'd0);
        check("page buffer usable during an erase", answer_value, 32'h11223344);
        wait_idle(40000);
        check("sector erased, first byte", flash.memory[24'h410000], 8'hFF);
        check("sector erased, last byte", flash.memory[24'h41FFFF], 8'hFF);
        check("next sector untouched", flash.memory[24'h420000], 8'h33);

        // program
        scenario = "command 2";
        for (k = 0; k < 64; k = k + 1) begin
            pattern[k] = 32'hF0E1D2C3 ^ (k * 32'h00010203);
            write_register(16'h0400 + k, pattern[k], 3'd0);
        end
        set_address(24'h410004);
        command(32'd2, 3'd2);
        sum_before = page_sum(24'h3FFF00) ^ page_sum(24'h000000);
        sum_other  = page_sum(24'hFCFF00) ^ page_sum(24'hFF0000);
        set_address(24'h3FFF00);
        command(32'd2, 3'd5);
        set_address(24'h000000);
        command(32'd2, 3'd5);
        set_address(24'hFCFF00);
        command(32'd2, 3'd5);
        set_address(24'hFF0000);
        command(32'd2, 3'd5);
        wait_cycles(2000);
        check("protected pages untouched", page_sum(24'h3FFF00) ^ page_sum(24'h000000), sum_before);
        check("copy sectors untouched", page_sum(24'hFCFF00) ^ page_sum(24'hFF0000), sum_other);
        set_address(24'h410100);
        command(32'd2, 3'd0);
        read_register(16'h0401, 3'd4);
        write_register(16'h0402, 32'd0, 3'd4);
        command(32'd2, 3'd4);
        wait_idle(20000);
        for (k = 0; k < 64; k = k + 1)
            check("programmed word", flash_word(24'h410100 + 4 * k), pattern[k]);
        check("page buffer kept during the program", pattern[2], flash_word(24'h410108));
        check("byte after the page", flash.memory[24'h410200], 8'hFF);
        for (k = 0; k < 64; k = k + 1)
            write_register(16'h0400 + k, 32'h0F0F0F0F, 3'd0);
        command(32'd2, 3'd0);
        wait_idle(20000);
        check("second program ANDs", flash_word(24'h410100), pattern[0] & 32'h0F0F0F0F);
        set_address(24'hFBFF00);
        command(32'd2, 3'd0);
        wait_idle(20000);
        check("last free page programmed", flash_word(24'hFBFF00), 32'h0F0F0F0F);

        // save and reload, copy 0 counts with sequence 1
        scenario = "save";
        sum_before = sector_sum(24'hFC0000);
        saved_values(32'd21);
        command(32'd4, 3'd0);
        command(32'd4, 3'd4);
        wait_idle(100000);
        check("copy 0 untouched", sector_sum(24'hFC0000), sum_before);
        check("copy 1 magic", flash_word(24'hFD0000), 32'h43464731);
        check("copy 1 sequence", flash_word(24'hFD0004), 32'd2);
        check("copy 1 value count", flash_word(24'hFD0008), 32'd146);
        check("copy 1 first value", flash_word(24'hFD000C), registers[16'h0010]);
        check("copy 1 last value", flash_word(24'hFD000C + 145 * 4), registers[16'h017F]);
        check("copy 1 ends after the CRC", flash_word(24'hFD0000 + 150 * 4), 32'hFFFFFFFF);
        check("configuration still valid", configuration_valid, 1);
        sum_before = sector_sum(24'hFD0000);
        saved_values(32'd22);
        command(32'd4, 3'd0);
        wait_idle(100000);
        check("copy 1 untouched", sector_sum(24'hFD0000), sum_before);
        check("copy 0 sequence", flash_word(24'hFC0004), 32'd3);
        power_up("", 1'b1, 1'b0);
        check("loaded after the saves", configuration_loaded, 1);
        check_saved_values(32'd22);
        power_up("", 1'b0, 1'b0);
        check_saved_values(32'd22);

        // boot record written by the golden image
        scenario = "boot record commands, golden";
        check("record empty", boot_state, EMPTY);
        command(32'd7, 3'd6);
        command(32'd8, 3'd6);
        command(32'd9, 4'd8);
        command(32'd5, 3'd0);
        wait_idle(40000);
        check("record armed", boot_state, ARMED);
        check("copy 0 sequence 1", flash_word(24'hFE0004), 32'd1);
        check_status_word(32'h14);
        command(32'd6, 3'd0);
        wait_idle(40000);
        check("record empty again", boot_state, EMPTY);
        check("copy 1 sequence 2", flash_word(24'hFF0004), 32'd2);
        command(32'd5, 3'd0);
        wait_idle(40000);
        check("record armed again", boot_state, ARMED);
        check("copy 0 sequence 3", flash_word(24'hFE0004), 32'd3);
        $sformat(file, "%0s/../copies.hex", images);
        $writememh(file, flash.memory, 24'hFC0000, 24'hFFFFFF);

        // trial: golden writes tried and reboots, the update confirms and stays,
        // since a reboot into golden would start the confirmed update again
        scenario = "update trial";
        power_up("", 1'b1, 1'b0);
        wait_programn(40000);
        check("tried written before the reboot", boot_state, TRIED);
        power_up("", 1'b1, 1'b1);
        check("update image sees tried", boot_state, TRIED);
        check_status_word(32'h1A);
        wait_cycles(30000);
        check("update does not reboot at start", programn, 1);
        command(32'd5, 3'd6);
        command(32'd7, 3'd0);
        wait_idle(40000);
        check("record confirmed", boot_state, CONFIRMED);
        command(32'd7, 3'd6);
        command(32'd8, 4'd8);
        command(32'd9, 3'd6);
        wait_cycles(5000);
        check("update stays when confirmed", programn, 1);
        power_up("", 1'b1, 1'b0);
        wait_programn(5000);
        check("golden starts a confirmed update at once", programn_cycle - load_end_cycle < 10, 1);
        power_up("", 1'b1, 1'b1);
        check("confirmed stays", boot_state, CONFIRMED);

        // Replacing a confirmed update: the update region is locked until the
        // record is empty, command 6 works in the update image, and golden
        // stays at power-up while the region is rewritten.
        scenario = "replace, confirmed";
        update_region_case(3'd5);
        set_address(24'h800000);
        command(32'd3, 3'd0);
        wait_idle(40000);
        check("free region erased", flash.memory[24'h800000], 8'hFF);
        command(32'd6, 3'd0);
        wait_idle(40000);
        check("record empty from the update image", boot_state, EMPTY);
        scenario = "replace, empty, update image";
        update_region_case(3'd0);
        command(32'd8, 4'd8);
        command(32'd9, 3'd0);
        wait_programn(5000);
        check("update reboot into golden 2,400 cycles after the reply", programn_cycle - done_cycle, 2400);
        scenario = "replace, golden";
        power_up("", 1'b1, 1'b0);
        wait_cycles(30000);
        check("golden stays with the record empty", programn, 1);
        update_region_case(3'd0);
        scenario = "replace, power failure in erase";
        set_address(24'h410000);
        interrupt_copy_write(32'd3, 1'b1);
        wait_cycles(30000);
        check("golden stays after the cut", programn, 1);
        check("record still empty", boot_state, EMPTY);
        set_address(24'h410000);
        command(32'd3, 3'd0);
        wait_idle(40000);
        scenario = "replace, armed";
        command(32'd5, 3'd0);
        wait_idle(40000);
        check("record armed", boot_state, ARMED);
        update_region_case(3'd5);
        scenario = "replace, tried";
        power_up("", 1'b1, 1'b0);
        wait_programn(40000);
        check("tried before the trial", boot_state, TRIED);
        power_up("", 1'b1, 1'b1);
        update_region_case(3'd5);
        command(32'd6, 3'd0);
        wait_idle(40000);
        check("trial given up", boot_state, EMPTY);
        update_region_case(3'd0);

        // boot rule in every image and record state
        scenario = "boot rule golden cold empty";
        boot_rule_case("boot_empty", 1'b1, 1'b0, 1'b0, EMPTY);
        scenario = "boot rule golden cold armed";
        boot_rule_case("boot_armed", 1'b1, 1'b0, 1'b1, TRIED);
        scenario = "boot rule golden cold tried";
        boot_rule_case("boot_tried", 1'b1, 1'b0, 1'b0, TRIED);
        scenario = "boot rule golden cold confirmed";
        boot_rule_case("boot_confirmed", 1'b1, 1'b0, 1'b1, CONFIRMED);
        scenario = "boot rule golden reset armed";
        boot_rule_case("boot_armed", 1'b0, 1'b0, 1'b0, ARMED);
        scenario = "boot rule golden reset confirmed";
        boot_rule_case("boot_confirmed", 1'b0, 1'b0, 1'b0, CONFIRMED);
        scenario = "boot rule update cold empty";
        boot_rule_case("boot_empty", 1'b1, 1'b1, 1'b0, EMPTY);
        scenario = "boot rule update cold armed";
        boot_rule_case("boot_armed", 1'b1, 1'b1, 1'b0, ARMED);
        scenario = "boot rule update cold tried";
        boot_rule_case("boot_tried", 1'b1, 1'b1, 1'b0, TRIED);
        scenario = "boot rule update cold confirmed";
        boot_rule_case("boot_confirmed", 1'b1, 1'b1, 1'b0, CONFIRMED);

        // both reboot commands in every image and record state
        scenario = "reboot to golden, golden empty";
        reboot_case("boot_empty", 1'b0, 32'd9, 4'd8);
        scenario = "reboot to golden, golden armed";
        reboot_case("boot_armed", 1'b0, 32'd9, 4'd8);
        scenario = "reboot to golden, golden tried";
        reboot_case("boot_tried", 1'b0, 32'd9, 4'd8);
        scenario = "reboot to golden, golden confirmed";
        reboot_case("boot_confirmed", 1'b0, 32'd9, 4'd8);
        scenario = "reboot to update, golden empty";
        reboot_case("boot_empty", 1'b0, 32'd8, 4'd6);
        scenario = "reboot to update, golden tried";
        reboot_case("boot_tried", 1'b0, 32'd8, 4'd6);
        scenario = "reboot to update, golden confirmed";
        reboot_case("boot_confirmed", 1'b0, 32'd8, 4'd0);
        scenario = "reboot to update, golden armed";
        $sformat(file, "%0s/boot_armed.hex", images);
        flash.load_image(file);
        power_up("", 1'b0, 1'b0);
        check("armed after a core reset", boot_state, ARMED);
        command(32'd8, 3'd0);
        wait_programn(40000);
        check("programn after the reply and the tried write", programn_cycle - done_cycle > 2400, 1);
        check("tried written by the reboot", boot_state, TRIED);
        scenario = "reboot to update, update empty";
        reboot_case("boot_empty", 1'b1, 32'd8, 4'd8);
        scenario = "reboot to update, update armed";
        reboot_case("boot_armed", 1'b1, 32'd8, 4'd8);
        scenario = "reboot to update, update tried";
        reboot_case("boot_tried", 1'b1, 32'd8, 4'd8);
        scenario = "reboot to update, update confirmed";
        reboot_case("boot_confirmed", 1'b1, 32'd8, 4'd8);
        scenario = "reboot to golden, update empty";
        reboot_case("boot_empty", 1'b1, 32'd9, 4'd0);
        scenario = "reboot to golden, update armed";
        reboot_case("boot_armed", 1'b1, 32'd9, 4'd6);
        scenario = "reboot to golden, update tried";
        reboot_case("boot_tried", 1'b1, 32'd9, 4'd0);
        scenario = "reboot to golden, update confirmed";
        reboot_case("boot_confirmed", 1'b1, 32'd9, 4'd6);

        // confirm only in the update image with the record at tried
        scenario = "confirm golden tried";
        power_up("boot_tried", 1'b0, 1'b0);
        command(32'd7, 3'd6);
        scenario = "confirm update armed";
        power_up("boot_armed", 1'b1, 1'b1);
        command(32'd7, 3'd6);
        scenario = "confirm update empty";
        power_up("boot_empty", 1'b1, 1'b1);
        command(32'd7, 3'd6);

        // power failure during copy writes: the older copy loads
        scenario = "power failure, save, erase";
        power_up("one_copy", 1'b1, 1'b0);
        for (k = 0; k < 65536; k = k + 1)
            flash.memory[24'hFD0000 + k] = 8'h00;
        saved_values(32'd31);
        interrupt_copy_write(32'd4, 1'b1);
        check_load("one_copy");
        check("copy 1 left partly erased", flash_word(24'hFD0000) != 32'hFFFFFFFF ||
                                           flash_word(24'hFDFFFC) != 32'hFFFFFFFF, 1);
        scenario = "power failure, save, program";
        saved_values(32'd32);
        interrupt_copy_write(32'd4, 1'b0);
        check_load("one_copy");
        scenario = "power failure, record, program";
        power_up("boot_tried", 1'b0, 1'b0);
        command(32'd6, 3'd0);
        wait_idle(40000);
        check("record empty", boot_state, EMPTY);
        interrupt_copy_write(32'd5, 1'b0);
        check("older record state", boot_state, EMPTY);
        check("copy 0 counts", flash_word(24'hFE0004), 32'h80000001);
        scenario = "power failure, then save";
        saved_values(32'd33);
        command(32'd4, 3'd0);
        wait_idle(100000);
        power_up("", 1'b1, 1'b0);
        check_saved_values(32'd33);

        // the older copy until the last page is programmed, the new one after it
        scenario = "power failure, save, last page";
        saved_values(32'd34);
        interrupt_last_page;
        check_saved_values(32'd33);
        scenario = "power failure, save, read-back";
        saved_values(32'd35);
        interrupt_read_back(32'd4);
        power_up("", 1'b1, 1'b0);
        check("new copy loaded", configuration_loaded, 1);
        check_saved_values(32'd35);
        scenario = "power failure, record, read-back";
        interrupt_read_back(32'd5);
        power_up("", 1'b0, 1'b0);
        check("new record state", boot_state, ARMED);
        scenario = "power cut, boot rule, read-back";
        power_up("", 1'b1, 1'b0);
        interrupt_read_back(32'd0);
        power_up("", 1'b1, 1'b0);
        wait_cycles(30000);
        check("tried counts without the read-back", boot_state, TRIED);
        check("golden stays", programn, 1);

        // a read-back that fails leaves the older copy counting, and no reboot follows
        scenario = "read-back failure";
        power_up("boot_empty", 1'b0, 1'b0);
        command(32'd5, 3'd0);
        fail_read_back;
        check("record still empty", boot_state, EMPTY);
        power_up("boot_armed", 1'b0, 1'b0);
        command(32'd8, 3'd0);
        fail_read_back;
        wait_cycles(5000);
        check("no reboot after a failed read-back", programn, 1);
        check("record still armed", boot_state, ARMED);

        // core reset while the flash erases: the load waits for it
        scenario = "reset during an erase";
        power_up("one_copy", 1'b1, 1'b0);
        set_address(24'h420000);
        command(32'd3, 3'd0);
        while (!flash.busy)
            wait_cycles(1);
        wait_cycles(100);
        while (spi_select_n)
            wait_cycles(1);
        while (!spi_select_n)
            wait_cycles(1);
        power_up("", 1'b0, 1'b0);
        check_load("one_copy");
        check("load longer than the erase", load_cycles > 15000, 1);

        // a flash that never finishes: every wait ends at the busy limit
        scenario = "flash stuck busy";
        miso_stuck = 1'b1;
        power_up("one_copy", 1'b1, 1'b0);
        check("nothing loaded", configuration_loaded, 0);
        check("stuck load ends after the busy limit", load_cycles > BUSY_LIMIT, 1);
        set_address(24'h430000);
        command(32'd3, 3'd0);
        wait_cycles(BUSY_LIMIT / 2);
        read_register(16'h0032, 3'd0);
        check("busy within the limit", answer_value[0], 1);
        wait_idle(BUSY_LIMIT);
        miso_stuck = 1'b0;
        wait_cycles(20000);

        check("model errors", flash.errors, 0);
        $display("flash agent: %0d checks, %0d failed, load of two valid copies %0d cycles, longest load %0d cycles",
                 checks, failures, full_load, longest_load);
        $display("flash agent: shortest select high time %0d ps", shortest_deselect);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #(400000000000);
        $display("FAIL: time limit");
        $finish;
    end
endmodule
`default_nettype wire
