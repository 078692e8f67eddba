// Self-checking unit test of register_file on its own bus, with stub sub-buses and flash agent
`default_nettype none
`timescale 1ps / 1ps
module tb_register_file;
    reg core_clock = 1'b0;
    always #4167 core_clock = ~core_clock;

    reg         core_reset = 1'b1;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg  [15:0] reg_address = 16'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire        reg_done;
    wire [3:0]  reg_status;
    wire [31:0] reg_read_data;
    reg  [4:0]  status = 5'b10110;
    reg         ping_held = 1'b0;
    reg         configuration_loaded = 1'b0;
    reg         update_image = 1'b0;

    reg         load_busy = 1'b0;
    reg         load_write = 1'b0;
    reg  [15:0] load_address = 16'd0;
    reg  [31:0] load_data = 32'd0;
    reg         save_read = 1'b0;
    reg  [15:0] save_address = 16'd0;
    wire [31:0] save_data;

    wire        run, transmit_enable, ping_register_hold, slip_clear, trim_write, window_mode;
    wire [31:0] ping_period, pps_period, pps_tolerance, trim_value, local_ip, report_ip, bottom_threshold;
    wire [7:0]  record_cells;
    wire [6:0]  window_start, trim_element;
    wire [4:0]  window_length;
    wire [15:0] sound_speed, mounting_angle, command_port, report_port;
    wire [47:0] local_mac, report_mac;
    wire [4:0]  domain_reset_request;

    wire        hold_write, hold_read, phy_write, phy_read, flash_write, flash_read;
    wire [15:0] hold_address, phy_address, flash_address;
    wire [31:0] hold_write_data, phy_write_data, flash_write_data;
    reg         hold_done = 1'b0, phy_done = 1'b0, flash_done = 1'b0;
    reg  [3:0]  hold_status = 4'd0, flash_status = 4'd0;
    reg  [2:0]  phy_status = 3'd0;
    reg  [31:0] hold_read_data = 32'd0, phy_read_data = 32'd0, flash_read_data = 32'd0;

    register_file registers (
        .core_clock(core_clock), .core_reset(core_reset),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .load_busy(load_busy), .load_write(load_write), .load_address(load_address),
        .load_data(load_data), .save_read(save_read), .save_address(save_address),
        .save_data(save_data),
        .status(status), .ping_held(ping_held), .configuration_loaded(configuration_loaded),
        .update_image(update_image),
        .run(run), .transmit_enable(transmit_enable), .ping_register_hold(ping_register_hold),
        .ping_period(ping_period),
        .record_cells(record_cells), .window_start(window_start), .window_length(window_length),
        .sound_speed(sound_speed), .mounting_angle(mounting_angle),
        .pps_period(pps_period), .pps_tolerance(pps_tolerance),
        .window_mode(window_mode), .bottom_threshold(bottom_threshold),
        .local_mac(local_mac), .local_ip(local_ip), .command_port(command_port),
        .report_mac(report_mac), .report_ip(report_ip), .report_port(report_port),
        .domain_reset_request(domain_reset_request), .slip_clear(slip_clear),
        .trim_write(trim_write), .trim_element(trim_element), .trim_value(trim_value),
        .hold_write(hold_write), .hold_read(hold_read), .hold_address(hold_address),
        .hold_write_data(hold_write_data), .hold_done(hold_done), .hold_status(hold_status),
        .hold_read_data(hold_read_data),
        .phy_write(phy_write), .phy_read(phy_read), .phy_address(phy_address),
        .phy_write_data(phy_write_data), .phy_done(phy_done), .phy_status(phy_status),
        .phy_read_data(phy_read_data),
        .flash_write(flash_write), .flash_read(flash_read), .flash_address(flash_address),
        .flash_write_data(flash_write_data), .flash_done(flash_done), .flash_status(flash_status),
        .flash_read_data(flash_read_data));

    integer failures = 0;
    integer checks   = 0;

    task check;
        input        condition;
        input [8*48-1:0] name;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("%t FAIL %0s", $time, name);
            end
        end
    endtask

    // the register table, independent of the design
    function listed;
        input [15:0] address;
        listed = address <= 16'h0007 || (address >= 16'h0010 && address <= 16'h0019) ||
                 (address >= 16'h0020 && address <= 16'h0029) ||
                 (address >= 16'h0030 && address <= 16'h0032) ||
                 (address >= 16'h0100 && address <= 16'h017F) ||
                 (address >= 16'h0400 && address <= 16'h043F);
    endfunction

    function read_only;
        input [15:0] address;
        read_only = address <= 16'h0001 || address == 16'h0029 || address == 16'h0032;
    endfunction

    // which sub-bus serves an access, 0 for the register file itself
    localparam [1:0] LOCAL = 2'd0, HOLD = 2'd1, PHY = 2'd2, FLASH = 2'd3;

    function [1:0] served_by;
        input [15:0] address;
        input        write;
        begin
            served_by = LOCAL;
            if (address == 16'h0005 || (write && address == 16'h0006)) served_by = HOLD;
            if (address == 16'h0028 || (!write && address == 16'h0029)) served_by = PHY;
            if ((address >= 16'h0400 && address <= 16'h043F) || address == 16'h0030 ||
                (write ? address == 16'h0031 : address == 16'h0032)) served_by = FLASH;
        end
    endfunction

    function [31:0] reset_value;
        input [15:0] address;
        case (address)
            16'h0000: reset_value = 32'h43564C31;
            16'h0001: reset_value = {24'd0, update_image, configuration_loaded, ping_held, status};
            16'h0010: reset_value = 32'd100000;
            16'h0011: reset_value = 32'd16;
            16'h0013: reset_value = 32'd4;
            16'h0014: reset_value = 32'd24000;
            16'h0016: reset_value = 32'd120000000;
            16'h0017: reset_value = 32'd120000;
            16'h0020: reset_value = 32'h00000200;
            16'h0021: reset_value = 32'h00000001;
            16'h0022: reset_value = 32'hC0A8010A;
            16'h0023: reset_value = 32'd5000;
            16'h0024: reset_value = 32'h0000FFFF;
            16'h0025: reset_value = 32'hFFFFFFFF;
            16'h0026: reset_value = 32'hC0A801FF;
            16'h0027: reset_value = 32'd5001;
            default:  reset_value = (address >= 16'h0100 && address <= 16'h017F) ? 32'h40000000 : 32'd0;
        endcase
    endfunction

    // stub sub-buses
    // Each answers its latency in cycles after the request with the status set here. Read
    // data carries the bus and the address, so a word from the wrong bus is seen. The
    // wait counts down in the cycle of the request too, because the stub sees the
    // request one edge late.
    integer    hold_latency = 2, phy_latency = 1, flash_latency = 1;
    reg  [3:0] hold_answer = 4'd0, flash_answer = 4'd0;
    reg  [2:0] phy_answer = 3'd0;
    integer    hold_accesses = 0, phy_accesses = 0, flash_accesses = 0, stray_answers = 0;
    reg [15:0] last_sub_address;
    reg [31:0] last_sub_data;
    reg        last_sub_write;
    integer    hold_wait = -1, phy_wait = -1, flash_wait = -1;
    reg [15:0] hold_at, phy_at, flash_at;
    reg        hold_was_write, phy_was_write, flash_was_write;

    always @(posedge core_clock) begin
        hold_done  <= 1'b0;
        phy_done   <= 1'b0;
        flash_done <= 1'b0;
        if (hold_write || hold_read) begin
            hold_accesses = hold_accesses + 1;
            hold_wait = hold_latency - 1; hold_at = hold_address; hold_was_write = hold_write;
            last_sub_address = hold_address; last_sub_data = hold_write_data; last_sub_write = hold_write;
        end
        if (hold_wait > 0) hold_wait = hold_wait - 1;
        else if (hold_wait == 0) begin
            hold_wait = -1; hold_done <= 1'b1; hold_status <= hold_answer;
            hold_read_data <= hold_was_write ? 32'hDEAD_0000 : {16'hA0A0, hold_at};
        end
        if (phy_write || phy_read) begin
            phy_accesses = phy_accesses + 1;
            phy_wait = phy_latency - 1; phy_at = phy_address; phy_was_write = phy_write;
            last_sub_address = phy_address; last_sub_data = phy_write_data; last_sub_write = phy_write;
        end
        if (phy_wait > 0) phy_wait = phy_wait - 1;
        else if (phy_wait == 0) begin
            phy_wait = -1; phy_done <= 1'b1; phy_status <= phy_answer;
            phy_read_data <= phy_was_write ? 32'hDEAD_0001 : {16'hB0B0, phy_at};
        end
        if (flash_write || flash_read) begin
            flash_accesses = flash_accesses + 1;
            flash_wait = flash_latency - 1; flash_at = flash_address; flash_was_write = flash_write;
            last_sub_address = flash_address; last_sub_data = flash_write_data; last_sub_write = flash_write;
        end
        if (flash_wait > 0) flash_wait = flash_wait - 1;
        else if (flash_wait == 0) begin
            flash_wait = -1; flash_done <= 1'b1; flash_status <= flash_answer;
            flash_read_data <= flash_was_write ? 32'hDEAD_0002 : {16'hC0C0, flash_at};
        end
    end

    function [31:0] sub_value;
        input [15:0] address;
        case (served_by(address, 1'b0))
            HOLD:    sub_value = {16'hA0A0, address};
            PHY:     sub_value = {16'hB0B0, address};
            FLASH:   sub_value = {16'hC0C0, address};
            default: sub_value = 32'd0;
        endcase
    endfunction

    // bus cycles, each waits for reg_done and counts the cycles from the request
    reg [31:0] read_value;
    reg [3:0]  read_status;
    integer    latency;
    integer    done_pulses = 0;

    always @(posedge core_clock) if (!core_reset && reg_done) done_pulses = done_pulses + 1;

    task bus_read;
        input [15:0] address;
        begin
            @(negedge core_clock);
            reg_read    = 1'b1;
            reg_address = address;
            @(negedge core_clock);
            reg_read    = 1'b0;
            latency     = 1;
            wait_done_from_one;
        end
    endtask

    task bus_write;
        input [15:0] address;
        input [31:0] value;
        begin
            @(negedge core_clock);
            reg_write      = 1'b1;
            reg_address    = address;
            reg_write_data = value;
            @(negedge core_clock);
            reg_write = 1'b0;
            wait_done_from_one;
        end
    endtask

    task wait_done_from_one;
        begin
            latency = 1;
            while (!reg_done && latency < 100000) begin
                @(negedge core_clock);
                latency = latency + 1;
            end
            read_value  = reg_read_data;
            read_status = reg_status;
            if (!reg_done) read_status = 4'd15;
        end
    endtask

    // save port, data exactly two cycles after the address
    reg [31:0] saved;

    task save;
        input [15:0] address;
        begin
            @(negedge core_clock);
            save_read    = 1'b1;
            save_address = address;
            @(negedge core_clock);
            save_read    = 1'b0;
            save_address = 16'hFFFF;
            @(negedge core_clock);
            saved = save_data;
        end
    endtask

    task load;
        input [15:0] address;
        input [31:0] value;
        begin
            @(negedge core_clock);
            load_write   = 1'b1;
            load_address = address;
            load_data    = value;
            @(negedge core_clock);
            load_write   = 1'b0;
        end
    endtask

    integer    address;
    integer    bad_reads, bad_values, bad_writes, bad_latency, bad_routes;
    integer    trim_pulses;
    reg [4:0]  reset_requests;
    integer    slip_pulses;
    integer    before_hold, before_phy, before_flash;
    integer    done_before;
    reg [1:0]  route;

    reg [6:0]  last_trim_element;
    reg [31:0] last_trim_value;

    always @(posedge core_clock)
        if (trim_write) begin
            last_trim_element <= trim_element;
            last_trim_value   <= trim_value;
        end

    always @(posedge core_clock) if (!core_reset) begin
        if (trim_write) trim_pulses = trim_pulses + 1;
        if (domain_reset_request != 5'd0) reset_requests = reset_requests | domain_reset_request;
        if (slip_clear) slip_pulses = slip_pulses + 1;
    end

    initial begin
        trim_pulses    = 0;
        reset_requests = 5'd0;
        slip_pulses    = 0;
        repeat (4) @(posedge core_clock);

        // a read in the first cycle after the reset ends
        @(negedge core_clock);
        core_reset = 1'b0;
        bus_read(16'h0011);
        check(read_value == 32'd16 && read_status == 3'd0, "read in the first cycle after reset");
        check(latency == 3, "plain read answers three cycles after the request");

        // every address, read side
        bad_reads   = 0;
        bad_values  = 0;
        bad_latency = 0;
        bad_routes  = 0;
        for (address = 0; address < 65536; address = address + 1) begin
            before_hold = hold_accesses; before_phy = phy_accesses; before_flash = flash_accesses;
            bus_read(address[15:0]);
            route = served_by(address[15:0], 1'b0);
            if (read_status !== (listed(address[15:0]) ? 3'd0 : 3'd1)) begin
                if (bad_reads < 5) $display("address %h read status %0d", address, read_status);
                bad_reads = bad_reads + 1;
            end
            if (read_value !== (route == LOCAL ? reset_value(address[15:0]) : sub_value(address[15:0]))) begin
                if (bad_values < 5) $display("address %h reads %h", address, read_value);
                bad_values = bad_values + 1;
            end
            if (route == LOCAL && latency != 3) begin
                if (bad_latency < 5) $display("address %h answered after %0d cycles", address, latency);
                bad_latency = bad_latency + 1;
            end
            if ((hold_accesses - before_hold) != (route == HOLD) ||
                (phy_accesses - before_phy) != (route == PHY) ||
                (flash_accesses - before_flash) != (route == FLASH) ||
                (route != LOCAL && (last_sub_address != address[15:0] || last_sub_write))) begin
                if (bad_routes < 5) $display("address %h read went to the wrong bus", address);
                bad_routes = bad_routes + 1;
            end
        end
        check(bad_reads == 0, "read statuses match the table");
        check(bad_values == 0, "reset values and sub-bus words match the table");
        check(bad_latency == 0, "every plain read takes three cycles");
        check(bad_routes == 0, "reads reach exactly their own sub-bus");
        check(hold_accesses == 1 && phy_accesses == 2 && flash_accesses == 66, "sub-bus read counts");

        // every address, write side, with the value each register keeps
        bad_writes = 0;
        bad_routes = 0;
        for (address = 0; address < 65536; address = address + 1)
            if (!(address >= 16'h0002 && address <= 16'h0004)) begin
                before_hold = hold_accesses; before_phy = phy_accesses; before_flash = flash_accesses;
                bus_write(address[15:0], 32'h0000_0008);
                route = served_by(address[15:0], 1'b1);
                if (read_status !== ((!listed(address[15:0]) || read_only(address[15:0])) ? 3'd1 : 3'd0)) begin
                    if (bad_writes < 5) $display("address %h write status %0d", address, read_status);
                    bad_writes = bad_writes + 1;
                end
                if ((hold_accesses - before_hold) != (route == HOLD) ||
                    (phy_accesses - before_phy) != (route == PHY) ||
                    (flash_accesses - before_flash) != (route == FLASH) ||
                    (route != LOCAL && (last_sub_address != address[15:0] || !last_sub_write ||
                                        last_sub_data != 32'h8))) begin
                    if (bad_routes < 5) $display("address %h write went to the wrong bus", address);
                    bad_routes = bad_routes + 1;
                end
            end
        check(bad_writes == 0, "write statuses match the table");
        check(bad_routes == 0, "writes reach exactly their own sub-bus");
        check(trim_pulses == 128, "one trim pulse per trim write");
        bus_read(16'h0100);
        check(read_value == 32'h8, "trim read back");
        bus_read(16'h0000);
        check(read_value == 32'h43564C31, "identity kept after a write");
        bus_read(16'h0018);
        check(read_value == 32'h0 && !window_mode, "window mode keeps bit 0");
        bus_read(16'h0019);
        check(read_value == 32'h8 && bottom_threshold == 32'h8, "bottom threshold written");

        // clamping and kept bits
        bus_write(16'h0011, 32'd0);     bus_read(16'h0011);
        check(read_value == 32'd1 && record_cells == 8'd1, "record length clamps to 1");
        bus_write(16'h0011, 32'd129);   bus_read(16'h0011);
        check(read_value == 32'd128 && record_cells == 8'd128, "record length clamps to 128");
        bus_write(16'h0011, 32'h100_0005); bus_read(16'h0011);
        check(read_value == 32'd128, "record length large value");
        bus_write(16'h0012, 32'd128);   bus_read(16'h0012);
        check(read_value == 32'd127 && window_start == 7'd127, "window start clamps to 127");
        bus_write(16'h0013, 32'd0);     bus_read(16'h0013);
        check(read_value == 32'd1 && window_length == 5'd1, "window length clamps to 1");
        bus_write(16'h0013, 32'd17);    bus_read(16'h0013);
        check(read_value == 32'd16 && window_length == 5'd16, "window length clamps to 16");
        bus_write(16'h0014, 32'hFFFF_5DC0); bus_read(16'h0014);
        check(read_value == 32'h5DC0 && sound_speed == 16'h5DC0, "sound speed keeps 16 bits");
        bus_write(16'h0018, 32'hFFFF_FFFF); bus_read(16'h0018);
        check(read_value == 32'd1 && window_mode, "window mode bit 0");
        bus_write(16'h0019, 32'h8765_4321); bus_read(16'h0019);
        check(read_value == 32'h8765_4321 && bottom_threshold == 32'h8765_4321, "bottom threshold keeps 32 bits");
        bus_write(16'h0020, 32'h1234_0A0B); bus_read(16'h0020);
        check(read_value == 32'h0A0B && local_mac[47:32] == 16'h0A0B, "MAC high keeps 16 bits");
        bus_write(16'h0002, 32'hFFFF_FFFE); bus_read(16'h0002);
        check(read_value == 32'd2 && !run && transmit_enable, "control keeps 2 bits");

        // ping register hold, bit 0 only, and the host sees the values written under it
        bus_write(16'h0007, 32'hFFFF_FFFF); bus_read(16'h0007);
        check(read_value == 32'd1 && ping_register_hold && read_status == 4'd0, "ping register hold set");
        bus_write(16'h0014, 32'd23456); bus_read(16'h0014);
        check(read_value == 32'd23456 && sound_speed == 16'd23456, "ping register written under the hold");
        save(16'h0014);  check(saved == 32'd23456, "save under the hold");
        bus_write(16'h0007, 32'hFFFF_FFFE); bus_read(16'h0007);
        check(read_value == 32'd0 && !ping_register_hold, "ping register hold cleared by bit 0");
        bus_write(16'h0014, 32'hFFFF_5DC0);

        // pulses and write-only registers
        bus_write(16'h0003, 32'h0000_001C);
        @(negedge core_clock);
        check(reset_requests == 5'b11100, "domain reset pulses, core bit included");
        bus_read(16'h0003);
        check(read_value == 32'd0 && read_status == 3'd0, "domain reset reads 0");
        bus_write(16'h0004, 32'd0);
        @(negedge core_clock);
        check(slip_pulses == 0, "flag clear with bit 0 low");
        bus_write(16'h0004, 32'd1);
        @(negedge core_clock);
        check(slip_pulses == 1, "flag clear pulse");
        status = 5'b01001;
        ping_held = 1'b1;
        update_image = 1'b1;
        bus_read(16'h0001);
        check(read_value == 32'hA9, "status follows its inputs, bits 7 to 5 included");
        ping_held = 1'b0;
        configuration_loaded = 1'b1;
        update_image = 1'b0;
        bus_read(16'h0001);
        check(read_value == 32'h49, "configuration loaded in status bit 6");

        // sub-buses that answer late pass their status and data through
        hold_latency = 40;
        hold_answer  = 3'd4;
        bus_write(16'h0005, 32'h0000_0007);
        check(latency == 43 && read_status == 3'd4, "late hold answer waited for, status 4");
        check(last_sub_data == 32'h7 && last_sub_write, "hold count on the sub-bus");
        hold_answer = 4'd8;
        bus_write(16'h0005, 32'h0100_0007);
        check(read_status == 4'd8, "hold status 8 passed through");
        hold_answer = 4'd0;
        bus_read(16'h0005);
        check(read_value == 32'hA0A0_0005 && read_status == 3'd0, "hold read through the sub-bus");
        hold_latency = 4;
        bus_write(16'h0006, 32'd0);
        check(latency == 7 && read_status == 3'd0, "release answered three cycles after the sub-bus");
        phy_latency = 3072;
        bus_write(16'h0028, 32'h8025_0000);
        check(latency == 3075 && read_status == 3'd0, "PHY frame answered when it ends");
        phy_latency = 1;
        flash_answer = 4'd5;
        bus_write(16'h0031, 32'd3);
        check(read_status == 4'd5, "flash status passed through");
        flash_answer = 4'd8;
        bus_write(16'h0031, 32'd9);
        check(read_status == 4'd8, "flash status 8 passed through");
        flash_answer = 4'd0;
        @(negedge core_clock);
        done_before = done_pulses;
        repeat (50) @(negedge core_clock);
        check(done_pulses == done_before, "no done without an access");

        // save port, two cycles from address to data, every saved register
        bus_write(16'h0121, 32'h1111_2222);
        save(16'h0010);  check(saved == 32'd8, "save ping period");
        save(16'h0011);  check(saved == 32'd128, "save record length");
        save(16'h0012);  check(saved == 32'd127, "save window start");
        save(16'h0013);  check(saved == 32'd16, "save window length");
        save(16'h0014);  check(saved == 32'h5DC0, "save sound speed");
        save(16'h0018);  check(saved == 32'd1, "save window mode");
        save(16'h0019);  check(saved == 32'h8765_4321, "save bottom threshold");
        save(16'h0020);  check(saved == 32'h0A0B, "save local MAC high");
        save(16'h0027);  check(saved == 32'd8, "save report port");
        save(16'h0121);  check(saved == 32'h1111_2222, "save a written trim");
        save(16'h0002);  check(saved == 32'd0, "save of a register not saved");

        // a save read in the same cycles as a host read
        fork
            bus_read(16'h0012);
            save(16'h0121);
        join
        check(read_value == 32'd127 && saved == 32'h1111_2222, "save beside a host access");

        // the start-up load, and a host write that waits for it
        load_busy = 1'b1;
        fork
            begin
                bus_write(16'h0015, 32'd1111);
            end
            begin
                repeat (3) @(negedge core_clock);
                load(16'h0015, 32'd2222);
                load(16'h0011, 32'd0);
                load(16'h0130, 32'h3333_4444);
                repeat (30) @(negedge core_clock);
                check(mounting_angle == 16'd2222 && !reg_done, "host write waits for the load");
                check(record_cells == 8'd1, "loaded record length clamps");
                load_busy = 1'b0;
            end
        join
        check(mounting_angle == 16'd1111 && read_status == 3'd0, "host value stays after the load");
        check(latency > 30, "host write answered after the load");
        bus_read(16'h0130);
        check(read_value == 32'h3333_4444, "loaded trim reads back");
        save(16'h0130);
        check(saved == 32'h3333_4444, "loaded trim saved");
        check(last_trim_element == 7'h30 && last_trim_value == 32'h3333_4444, "loaded trim reaches the quantizer");

        // reset in mid-traffic, then a write in the first cycle after it
        bus_write(16'h0007, 32'd1);
        @(negedge core_clock);
        reg_write      = 1'b1;
        reg_address    = 16'h0105;
        reg_write_data = 32'h7777_0000;
        #1000;
        core_reset = 1'b1;
        @(negedge core_clock);
        reg_write = 1'b0;
        @(negedge core_clock);
        core_reset = 1'b0;
        reg_write      = 1'b1;
        reg_address    = 16'h0016;
        reg_write_data = 32'd1000;
        @(negedge core_clock);
        reg_write = 1'b0;
        wait_done_from_one;
        check(pps_period == 32'd1000 && read_status == 3'd0, "write in the first cycle after reset");
        bus_read(16'h0105);
        check(read_value == 32'h40000000, "trims read unity after reset");
        save(16'h0105);
        check(saved == 32'h40000000, "trims save unity after reset");
        bus_read(16'h0015);
        check(read_value == 32'd0 && mounting_angle == 16'd0, "registers back to reset values");
        bus_read(16'h0007);
        check(read_value == 32'd0 && !ping_register_hold, "ping register hold clear after reset");
        check(domain_reset_request == 5'd0 && !slip_clear && !trim_write, "no pulse after reset");

        $display("register_file unit test: %0d checks, %0d failures", checks, failures);
        if (failures != 0)
            $fatal(1, "register_file unit test failed");
        $finish;
    end

endmodule
`default_nettype wire
