// Self-checking unit test of host_port with register_file, through an RGMII PHY model
`default_nettype none
`timescale 1ps / 1ps
module tb_host_port;
    localparam [47:0] LOCAL_MAC  = 48'h0200_0000_0001;
    localparam [31:0] LOCAL_IP   = 32'hC0A8010A;
    localparam [47:0] HOST_MAC   = 48'h0211_2233_4455;
    localparam [31:0] HOST_IP    = 32'hC0A80164;
    localparam [47:0] OTHER_MAC  = 48'h0211_2233_4466;
    localparam [31:0] OTHER_IP   = 32'hC0A80165;
    localparam [47:0] BROADCAST  = 48'hFFFF_FFFF_FFFF;
    localparam [15:0] HOST_PORT  = 16'd40000;

    // clocks and resets
    reg core_clock = 1'b0;
    reg tx_clock   = 1'b0;
    always #4167 core_clock = ~core_clock;
    always #4000 tx_clock = ~tx_clock;

    // resets rise just after time 0, as power-up asserts them, so every flop is cleared
    reg  core_reset_in = 1'b0;
    reg  tx_reset_in   = 1'b0;
    reg  rx_reset_in   = 1'b0;

    initial begin
        #1;
        core_reset_in = 1'b1;
        tx_reset_in   = 1'b1;
        rx_reset_in   = 1'b1;
    end
    wire core_reset, tx_reset, rx_reset;
    wire rx_clock;

    reset_synchronizer core_reset_sync (.clock(core_clock), .async_reset(core_reset_in), .reset(core_reset));
    reset_synchronizer tx_reset_sync (.clock(tx_clock), .async_reset(tx_reset_in), .reset(tx_reset));
    reset_synchronizer rx_reset_sync (.clock(rx_clock), .async_reset(rx_reset_in), .reset(rx_reset));

    // PHY
    wire       phy_rx_clock, phy_rx_control;
    wire [3:0] phy_rx_data;
    wire       rgmii_tx_clock, rgmii_tx_control;
    wire [3:0] rgmii_tx_data;

    rgmii_phy phy (
        .rx_clock(phy_rx_clock), .rx_control(phy_rx_control), .rx_data(phy_rx_data),
        .tx_clock(rgmii_tx_clock), .tx_control(rgmii_tx_control), .tx_data(rgmii_tx_data));

    // design
    wire         reg_write, reg_read, reg_done;
    wire [3:0]   reg_status;
    wire [15:0]  reg_address;
    wire [31:0]  reg_write_data, reg_read_data;
    wire [47:0]  local_mac, report_mac;
    wire [31:0]  local_ip, report_ip;
    wire [15:0]  command_port, report_port;
    reg          report_valid = 1'b0;
    reg  [383:0] report_payload = 384'd0;
    wire         report_ready;
    wire         port_ready;
    reg  [4:0]   status_bits = 5'b01011;

    wire        run, transmit_enable, ping_register_hold, slip_clear, trim_write, window_mode;
    wire [31:0] ping_period, pps_period, pps_tolerance, trim_value, bottom_threshold;
    wire [7:0]  record_cells;
    wire [6:0]  window_start, trim_element;
    wire [4:0]  window_length;
    wire [15:0] sound_speed, mounting_angle;
    wire [4:0]  domain_reset_request;

    wire        readback_start, readback_done;
    wire [1:0]  readback_region;
    wire [31:0] readback_ping, readback_offset, readback_word;
    wire [8:0]  readback_count;
    wire [3:0]  readback_status;
    wire [7:0]  readback_index;

    wire        hold_write, hold_read, phy_write, phy_read, flash_write, flash_read;
    wire [15:0] hold_address, phy_address, flash_address;
    wire [31:0] hold_write_data, phy_write_data, flash_write_data;
    reg         hold_done = 1'b0, flash_done = 1'b0;
    wire        phy_done;
    reg  [3:0]  hold_status = 4'd0, flash_status = 4'd0;
    wire [2:0]  phy_status;
    reg  [31:0] hold_read_data = 32'd0, flash_read_data = 32'd0;
    wire [31:0] phy_read_data;

    reg         load_busy = 1'b0;
    reg         load_write = 1'b0;
    reg  [15:0] load_address = 16'd0;
    reg  [31:0] load_data = 32'd0;
    wire [31:0] save_data;

    host_port dut (
        .core_clock(core_clock), .core_reset(core_reset),
        .tx_clock(tx_clock), .tx_reset(tx_reset), .rx_reset(rx_reset),
        .rgmii_rx_clock(phy_rx_clock), .rgmii_rx_control(phy_rx_control), .rgmii_rx_data(phy_rx_data),
        .rgmii_tx_clock(rgmii_tx_clock), .rgmii_tx_control(rgmii_tx_control), .rgmii_tx_data(rgmii_tx_data),
        .rx_clock(rx_clock),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .readback_start(readback_start), .readback_region(readback_region),
        .readback_ping(readback_ping), .readback_offset(readback_offset),
        .readback_count(readback_count), .readback_done(readback_done),
        .readback_status(readback_status), .readback_index(readback_index),
        .readback_word(readback_word),
        .local_mac(local_mac), .local_ip(local_ip), .command_port(command_port),
        .report_mac(report_mac), .report_ip(report_ip), .report_port(report_port),
        .report_valid(report_valid), .report_payload(report_payload), .report_ready(report_ready),
        .ready(port_ready));

    register_file registers (
        .core_clock(core_clock), .core_reset(core_reset),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .load_busy(load_busy), .load_write(load_write), .load_address(load_address),
        .load_data(load_data), .save_read(1'b0), .save_address(16'd0), .save_data(save_data),
        .status(status_bits), .ping_held(1'b0), .configuration_loaded(1'b0), .update_image(1'b0),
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

    // PHY management, the line pulled up as on the board
    wire mdc, mdio_out, mdio_oe, phy_interrupt_n;
    tri1 mdio_line;

    assign mdio_line = mdio_oe ? mdio_out : 1'bz;

    mdio_master management (
        .core_clock(core_clock), .core_reset(core_reset),
        .phy_write(phy_write), .phy_read(phy_read), .phy_address(phy_address),
        .phy_write_data(phy_write_data), .phy_done(phy_done), .phy_status(phy_status),
        .phy_read_data(phy_read_data),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line),
        .phy_interrupt_n(phy_interrupt_n), .phy_out_of_reset(1'b1));

    phy_management_model phy_management (
        .mdc(mdc), .mdio(mdio_line), .reset_n(1'b1), .interrupt_n(phy_interrupt_n));

    // hold sub-bus, answered after hold_latency cycles like the sequencer would
    integer    hold_latency = 4;
    reg  [3:0] hold_answer = 4'd0;
    integer    hold_accesses = 0;
    integer    hold_wait = -1;
    reg        hold_held = 1'b0;
    reg [30:0] hold_count = 31'd0;
    reg [31:0] hold_last_data;
    reg        hold_was_write;
    reg [15:0] hold_at;

    always @(posedge core_clock) begin
        hold_done <= 1'b0;
        if (hold_write || hold_read) begin
            hold_accesses  = hold_accesses + 1;
            hold_wait      = hold_latency - 1;
            hold_was_write = hold_write;
            hold_at        = hold_address;
            hold_last_data = hold_write_data;
        end
        if (hold_wait > 0) hold_wait = hold_wait - 1;
        else if (hold_wait == 0) begin
            hold_wait = -1;
            hold_done      <= 1'b1;
            hold_status    <= hold_was_write ? hold_answer : 4'd0;
            hold_read_data <= {hold_held, hold_count};
            if (hold_was_write && hold_answer == 4'd0) begin
                hold_held  = hold_at == 16'h0005;
                hold_count = hold_at == 16'h0005 ? hold_last_data[30:0] : hold_count;
            end
        end
    end

    // flash sub-bus, answered on the next cycle with a word of its own
    integer flash_accesses = 0;

    always @(posedge core_clock) begin
        flash_done <= flash_write || flash_read;
        if (flash_write || flash_read) begin
            flash_accesses  = flash_accesses + 1;
            flash_status    <= 4'd0;
            flash_read_data <= {16'hF1A5, flash_address};
        end
    end

    // readback engine, serving readback_pattern after readback_delay cycles
    integer    readback_delay = 20;
    reg  [3:0] readback_answer = 4'd0;
    integer    readback_starts = 0;
    integer    readback_moves = 0;
    integer    readback_countdown = -1;
    reg        readback_busy = 1'b0;
    reg        readback_pulse = 1'b0;
    reg  [1:0] seen_region;
    reg [31:0] seen_ping, seen_offset;
    reg  [8:0] seen_count;
    reg [31:0] readback_stage, readback_output;

    function [31:0] readback_pattern;
        input [31:0] offset;
        input [7:0]  index;
        readback_pattern = {offset[7:0] + index, ~index, index ^ 8'h5A, offset[15:8]};
    endfunction

    always @(posedge core_clock) begin
        readback_pulse <= 1'b0;
        if (readback_start) begin
            readback_starts    = readback_starts + 1;
            readback_busy      = 1'b1;
            readback_countdown = readback_delay;
            seen_region = readback_region;
            seen_ping   = readback_ping;
            seen_offset = readback_offset;
            seen_count  = readback_count;
        end else if (readback_busy) begin
            if (readback_region != seen_region || readback_ping != seen_ping ||
                readback_offset != seen_offset || readback_count != seen_count)
                readback_moves = readback_moves + 1;
            if (readback_countdown > 0)
                readback_countdown = readback_countdown - 1;
            else begin
                readback_busy = 1'b0;
                readback_pulse <= 1'b1;
            end
        end
        readback_stage  <= readback_pattern(seen_offset, readback_index);
        readback_output <= readback_stage;
    end

    assign readback_done   = readback_pulse;
    assign readback_status = readback_answer;
    assign readback_word   = readback_output;

    // pulse monitors
    integer   trim_pulses = 0;
    reg [6:0] last_trim_element;
    reg [31:0] last_trim_value;
    reg [4:0] reset_requests = 5'd0;
    integer   slip_pulses = 0;

    always @(posedge core_clock) if (!core_reset) begin
        if (trim_write) begin
            trim_pulses       <= trim_pulses + 1;
            last_trim_element <= trim_element;
            last_trim_value   <= trim_value;
        end
        if (domain_reset_request != 5'd0)
            reset_requests <= reset_requests | domain_reset_request;
        if (slip_clear)
            slip_pulses <= slip_pulses + 1;
    end

    // bookkeeping
    integer failures = 0;
    integer checks   = 0;
    integer next_identification = 0;
    integer expected_bad_frames = 0;
    reg     corrupt_expectation = 1'b0;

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

    // host payload under construction
    reg [7:0] payload [0:1023];
    integer   payload_length;

    task add8;  input [7:0]  value; begin payload[payload_length] = value; payload_length = payload_length + 1; end endtask
    task add16; input [15:0] value; begin add8(value[15:8]); add8(value[7:0]); end endtask
    task add32; input [31:0] value; begin add16(value[31:16]); add16(value[15:0]); end endtask

    task command;
        input [7:0]  opcode;
        input [31:0] session;
        input [31:0] sequence_number;
        input [15:0] address;
        input [15:0] count;
        begin
            payload_length = 0;
            add16(16'h4343); add8(8'd1); add8(opcode);
            add32(session); add32(sequence_number);
            add16(address); add16(count);
        end
    endtask

    // frame body into the PHY
    integer body_index;

    task body8; input [7:0] value; begin phy.body[body_index] = value; body_index = body_index + 1; end endtask
    task body16; input [15:0] value; begin body8(value[15:8]); body8(value[7:0]); end endtask
    task body32; input [31:0] value; begin body16(value[31:16]); body16(value[15:0]); end endtask
    task body48; input [47:0] value; begin body16(value[47:32]); body32(value[31:0]); end endtask

    function [15:0] ones_sum;
        input [31:0] sum;
        reg [31:0] s;
        begin
            s = sum;
            s = (s & 32'hFFFF) + (s >> 16);
            s = (s & 32'hFFFF) + (s >> 16);
            ones_sum = s[15:0];
        end
    endfunction

    // UDP datagram from the host, with options to break it
    integer extra_ip_bytes = 0;

    task send_udp;
        input [47:0] destination_mac;
        input [47:0] source_mac;
        input [31:0] source_ip;
        input [31:0] destination_ip;
        input [15:0] source_port;
        input [15:0] destination_port;
        input        bad_fcs;
        input        bad_checksum;
        input integer error_at;
        integer i;
        reg [31:0] sum;
        reg [15:0] checksum;
        begin
            body_index = 0;
            body48(destination_mac); body48(source_mac); body16(16'h0800);
            body16(16'h4500); body16(16'd28 + payload_length[15:0] + extra_ip_bytes[15:0]);
            body16(16'h1234); body16(16'h4000); body16(16'h4011); body16(16'h0000);
            body32(source_ip); body32(destination_ip);
            body16(source_port); body16(destination_port);
            body16(16'd8 + payload_length[15:0]); body16(16'h0000);
            for (i = 0; i < payload_length; i = i + 1) body8(payload[i]);
            for (i = 0; i < extra_ip_bytes; i = i + 1) body8(8'd0);
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {phy.body[i], phy.body[i + 1]};
            checksum = ~ones_sum(sum);
            if (bad_checksum) checksum = checksum ^ 16'h0100;
            phy.body[24] = checksum[15:8];
            phy.body[25] = checksum[7:0];
            phy.body_length = body_index;
            phy.send_frame(bad_fcs, error_at);
        end
    endtask

    task send_command;
        begin
            send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5000, 1'b0, 1'b0, -1);
        end
    endtask

    // mounting angle writes and reads from any client, for the retry table
    task client_send;
        input [31:0] source_ip;
        input [15:0] source_port;
        begin
            send_udp(LOCAL_MAC, HOST_MAC, source_ip, LOCAL_IP, source_port, 16'd5000, 1'b0, 1'b0, -1);
        end
    endtask

    task client_write;
        input [31:0] source_ip;
        input [15:0] source_port;
        input [31:0] session;
        input [31:0] sequence_number;
        input [15:0] value;
        begin
            command(8'h01, session, sequence_number, 16'h0015, 16'd1);
            add32({16'd0, value});
            client_send(source_ip, source_port);
            reply_header(8'h01, session, sequence_number, 16'h0015, 16'd1, 8'd0);
            expect_udp(HOST_MAC, source_ip, 16'd5000, source_port);
        end
    endtask

    task client_read;
        input [31:0] source_ip;
        input [15:0] source_port;
        input [31:0] session;
        input [31:0] sequence_number;
        input [15:0] value;
        begin
            command(8'h02, session, sequence_number, 16'h0015, 16'd1);
            client_send(source_ip, source_port);
            reply_header(8'h02, session, sequence_number, 16'h0015, 16'd1, 8'd0);
            answer32({16'd0, value});
            expect_udp(HOST_MAC, source_ip, 16'd5000, source_port);
        end
    endtask

    task send_arp;
        input [47:0] destination_mac;
        input [31:0] target_ip;
        input [15:0] operation;
        begin
            body_index = 0;
            body48(destination_mac); body48(HOST_MAC); body16(16'h0806);
            body16(16'd1); body16(16'h0800); body8(8'd6); body8(8'd4); body16(operation);
            body48(HOST_MAC); body32(HOST_IP); body48(48'd0); body32(target_ip);
            repeat (18) body8(8'd0);
            phy.body_length = body_index;
            phy.send_frame(1'b0, -1);
        end
    endtask

    // expected frames
    reg [7:0] expected [0:2047];
    integer   expected_length;
    reg [7:0] answer [0:2047];
    integer   answer_length;

    task answer8;  input [7:0]  value; begin answer[answer_length] = value; answer_length = answer_length + 1; end endtask
    task answer16; input [15:0] value; begin answer8(value[15:8]); answer8(value[7:0]); end endtask
    task answer32; input [31:0] value; begin answer16(value[31:16]); answer16(value[15:0]); end endtask

    task reply_header;
        input [7:0]  opcode;
        input [31:0] session;
        input [31:0] sequence_number;
        input [15:0] address;
        input [15:0] count;
        input [7:0]  status;
        begin
            answer_length = 0;
            answer16(16'h4352); answer8(8'd1); answer8(opcode | 8'h80);
            answer32(session); answer32(sequence_number);
            answer16(address); answer16(count);
            answer8(status); answer8(8'd0); answer16(16'd0);
        end
    endtask

    task expect8; input [7:0] value; begin expected[expected_length] = value; expected_length = expected_length + 1; end endtask
    task expect16; input [15:0] value; begin expect8(value[15:8]); expect8(value[7:0]); end endtask
    task expect32; input [31:0] value; begin expect16(value[31:16]); expect16(value[15:0]); end endtask
    task expect48; input [47:0] value; begin expect16(value[47:32]); expect32(value[31:0]); end endtask

    task pad_expected;
        begin
            while (expected_length < 60) expect8(8'd0);
        end
    endtask

    task expect_udp;
        input [47:0] destination_mac;
        input [31:0] destination_ip;
        input [15:0] source_port;
        input [15:0] destination_port;
        integer i;
        reg [31:0] sum;
        reg [15:0] checksum;
        begin
            expected_length = 0;
            expect48(destination_mac); expect48(LOCAL_MAC); expect16(16'h0800);
            expect16(16'h4500); expect16(16'd28 + answer_length[15:0]);
            expect16(next_identification[15:0]); expect16(16'h4000); expect16(16'h4011); expect16(16'h0000);
            expect32(LOCAL_IP); expect32(destination_ip);
            expect16(source_port); expect16(destination_port);
            expect16(16'd8 + answer_length[15:0]); expect16(16'h0000);
            for (i = 0; i < answer_length; i = i + 1) expect8(answer[i]);
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {expected[i], expected[i + 1]};
            checksum = ~ones_sum(sum);
            expected[24] = checksum[15:8];
            expected[25] = checksum[7:0];
            pad_expected;
            next_identification = next_identification + 1;
        end
    endtask

    task expect_reply;
        begin
            expect_udp(HOST_MAC, HOST_IP, 16'd5000, HOST_PORT);
        end
    endtask

    task expect_arp_reply;
        begin
            expected_length = 0;
            expect48(HOST_MAC); expect48(LOCAL_MAC); expect16(16'h0806);
            expect16(16'd1); expect16(16'h0800); expect8(8'd6); expect8(8'd4); expect16(16'd2);
            expect48(LOCAL_MAC); expect32(LOCAL_IP); expect48(HOST_MAC); expect32(HOST_IP);
            pad_expected;
        end
    endtask

    // compare the next captured frame with the expected one
    task check_frame;
        input [8*48-1:0] name;
        integer i, base, waited, mismatches;
        begin
            waited = 0;
            while (phy.frame_head == phy.frame_tail && waited < 400) begin
                #1000000;
                waited = waited + 1;
            end
            checks = checks + 1;
            if (phy.frame_head == phy.frame_tail) begin
                failures = failures + 1;
                $display("%t FAIL %0s: no frame", $time, name);
            end else begin
                if (corrupt_expectation) expected[expected_length - 1] = expected[expected_length - 1] ^ 8'h01;
                base = (phy.frame_head % phy.SLOTS) * 2048;
                mismatches = 0;
                if (phy.frame_length[phy.frame_head % phy.SLOTS] != expected_length) begin
                    mismatches = mismatches + 1;
                    $display("%t %0s: length %0d, expected %0d", $time, name,
                             phy.frame_length[phy.frame_head % phy.SLOTS], expected_length);
                end
                for (i = 0; i < expected_length; i = i + 1)
                    if (phy.frames[base + i] !== expected[i]) begin
                        if (mismatches < 6)
                            $display("%t %0s: byte %0d is %h, expected %h", $time, name, i,
                                     phy.frames[base + i], expected[i]);
                        mismatches = mismatches + 1;
                    end
                phy.frame_head = phy.frame_head + 1;
                if (mismatches != 0) begin
                    failures = failures + 1;
                    $display("%t FAIL %0s", $time, name);
                end
            end
        end
    endtask

    task check_silence;
        input [8*48-1:0] name;
        begin
            #40000000;
            checks = checks + 1;
            if (phy.frame_head != phy.frame_tail) begin
                failures = failures + 1;
                $display("%t FAIL %0s: unexpected frame of %0d bytes", $time, name,
                         phy.frame_length[phy.frame_head % phy.SLOTS]);
                phy.frame_head = phy.frame_tail;
            end
        end
    endtask

    // report from the solver side
    task offer_report;
        input [383:0] value;
        begin
            @(posedge core_clock);
            report_payload <= value;
            report_valid   <= 1'b1;
        end
    endtask

    always @(posedge core_clock)
        if (report_valid && report_ready)
            report_valid <= 1'b0;

    task expect_report;
        input [383:0] value;
        integer i;
        begin
            answer_length = 0;
            for (i = 0; i < 48; i = i + 1) answer8(value[383 - 8 * i -: 8]);
            expect_udp(BROADCAST, 32'hC0A801FF, 16'd5000, 16'd5001);
        end
    endtask

    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while (!port_ready && waited < 2000) begin
                @(posedge core_clock);
                waited = waited + 1;
            end
            check(port_ready, "ready after reset");
        end
    endtask

    // actions that run beside a frame being sent
    localparam [1:0] ACTION_REPORT     = 2'd1;
    localparam [1:0] ACTION_RX_RESET   = 2'd2;
    localparam [1:0] ACTION_CORE_RESET = 2'd3;

    reg [1:0] action_kind = 2'd0;
    integer   action_delay = 0;
    reg       action_go = 1'b0;
    reg [383:0] action_report;

    task schedule;
        input [1:0]   kind;
        input integer delay;
        begin
            action_kind  = kind;
            action_delay = delay;
            action_go    = 1'b1;
        end
    endtask

    always begin
        wait (action_go);
        action_go = 1'b0;
        #(action_delay);
        case (action_kind)
            ACTION_REPORT:     offer_report(action_report);
            ACTION_RX_RESET:   begin rx_reset_in = 1'b1; #50000; rx_reset_in = 1'b0; end
            ACTION_CORE_RESET: begin core_reset_in = 1'b1; #50000; core_reset_in = 1'b0; end
            default: ;
        endcase
    end

    // unknown control outputs, seen only in a four-state simulator
    reg     reset_done = 1'b0;
    integer unknown_outputs = 0;

    always @(posedge core_clock)
        if (reset_done && ^{report_ready, reg_write, reg_read, reg_done, port_ready, run, transmit_enable,
                            domain_reset_request, slip_clear, trim_write, readback_start,
                            hold_write, hold_read, phy_write, phy_read, flash_write, flash_read,
                            mdc, mdio_oe} === 1'bx)
            unknown_outputs = unknown_outputs + 1;

    always @(posedge tx_clock)
        if (reset_done && ^{rgmii_tx_control, rgmii_tx_clock} === 1'bx)
            unknown_outputs = unknown_outputs + 1;

    // commands of the newer tests come from their own client port
    localparam [15:0] TEST_PORT    = 16'd42000;
    localparam [31:0] TEST_SESSION = 32'h7E57_0003;

    task port_send;
        begin
            send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, TEST_PORT, 16'd5000, 1'b0, 1'b0, -1);
        end
    endtask

    task port_expect;
        begin
            expect_udp(HOST_MAC, HOST_IP, 16'd5000, TEST_PORT);
        end
    endtask

    // one-word write or read from the test port, and its expected reply
    task port_write;
        input [31:0] sequence_number;
        input [15:0] address;
        input [31:0] value;
        input [7:0]  status;
        begin
            command(8'h01, TEST_SESSION, sequence_number, address, 16'd1);
            add32(value);
            port_send;
            reply_header(8'h01, TEST_SESSION, sequence_number, address, 16'd1, status);
            port_expect;
        end
    endtask

    task port_read;
        input [31:0] sequence_number;
        input [15:0] address;
        input [31:0] value;
        begin
            command(8'h02, TEST_SESSION, sequence_number, address, 16'd1);
            port_send;
            reply_header(8'h02, TEST_SESSION, sequence_number, address, 16'd1, 8'd0);
            answer32(value);
            port_expect;
        end
    endtask

    // readback command and its reply, words from the stub's pattern
    task readback_command;
        input [31:0] sequence_number;
        input [15:0] region;
        input [15:0] count;
        input [31:0] ping;
        input [31:0] offset;
        begin
            command(8'h03, TEST_SESSION, sequence_number, region, count);
            add32(ping);
            add32(offset);
        end
    endtask

    task readback_reply;
        input [31:0] sequence_number;
        input [15:0] region;
        input [15:0] count;
        input [7:0]  status;
        input [31:0] offset;
        integer k;
        begin
            reply_header(8'h03, TEST_SESSION, sequence_number, region, count, status);
            if (status == 8'd0 || status == 8'd7)
                for (k = 0; k < count; k = k + 1)
                    answer32(readback_pattern(offset, k[7:0]));
            port_expect;
        end
    endtask

    // ICMP echo, data bytes from the sequence number
    function [7:0] echo_byte;
        input integer position;
        input [15:0] sequence_number;
        echo_byte = position[7:0] * 8'd7 + sequence_number[7:0] + 8'h31;
    endfunction

    task send_echo;
        input [7:0]  icmp_type;
        input [31:0] destination_ip;
        input integer data_length;
        input [15:0] sequence_number;
        input        bad_checksum;
        integer i;
        reg [31:0] sum;
        reg [15:0] checksum;
        begin
            body_index = 0;
            body48(LOCAL_MAC); body48(HOST_MAC); body16(16'h0800);
            body16(16'h4500); body16(16'd28 + data_length[15:0]);
            body16(16'h2345); body16(16'h0000); body16(16'h4001); body16(16'h0000);
            body32(HOST_IP); body32(destination_ip);
            body8(icmp_type); body8(8'd0); body16(16'h0000); body16(16'hBEEF); body16(sequence_number);
            for (i = 0; i < data_length; i = i + 1) body8(echo_byte(i, sequence_number));
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {phy.body[i], phy.body[i + 1]};
            checksum = ~ones_sum(sum);
            phy.body[24] = checksum[15:8];
            phy.body[25] = checksum[7:0];
            sum = 0;
            for (i = 34; i < body_index; i = i + 2)
                sum = sum + {phy.body[i], (i + 1 < body_index) ? phy.body[i + 1] : 8'h00};
            checksum = ~ones_sum(sum);
            if (bad_checksum) checksum = checksum ^ 16'h0001;
            phy.body[36] = checksum[15:8];
            phy.body[37] = checksum[7:0];
            // padding that is not zero, so bytes past the datagram must be left out
            while (body_index < 60) body8(8'hAA);
            phy.body_length = body_index;
            phy.send_frame(1'b0, -1);
        end
    endtask

    // the reply, with its checksum computed here from the reply bytes alone
    task expect_echo;
        input integer data_length;
        input [15:0] sequence_number;
        integer i;
        reg [31:0] sum;
        reg [15:0] checksum;
        begin
            expected_length = 0;
            expect48(HOST_MAC); expect48(LOCAL_MAC); expect16(16'h0800);
            expect16(16'h4500); expect16(16'd28 + data_length[15:0]);
            expect16(next_identification[15:0]); expect16(16'h4000); expect16(16'h4001); expect16(16'h0000);
            expect32(LOCAL_IP); expect32(HOST_IP);
            expect8(8'd0); expect8(8'd0); expect16(16'h0000); expect16(16'hBEEF); expect16(sequence_number);
            for (i = 0; i < data_length; i = i + 1) expect8(echo_byte(i, sequence_number));
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {expected[i], expected[i + 1]};
            checksum = ~ones_sum(sum);
            expected[24] = checksum[15:8];
            expected[25] = checksum[7:0];
            sum = 0;
            for (i = 34; i < expected_length; i = i + 2)
                sum = sum + {expected[i], (i + 1 < expected_length) ? expected[i + 1] : 8'h00};
            checksum = ~ones_sum(sum);
            expected[36] = checksum[15:8];
            expected[37] = checksum[7:0];
            // frames leave as whole words with their two leading zero bytes
            while ((expected_length + 2) % 4 != 0) expect8(8'd0);
            pad_expected;
            next_identification = next_identification + 1;
        end
    endtask

    // time from the end of a command on the wire to the end of its reply
    realtime sent_at;
    realtime reply_delay;

    task time_reply;
        integer waited;
        begin
            sent_at = $realtime;
            waited  = 0;
            while (phy.frame_head == phy.frame_tail && waited < 400000) begin
                #1000;
                waited = waited + 1;
            end
            reply_delay = $realtime - sent_at;
        end
    endtask

    // latency from the end of a command on the wire, or from report_valid, to the first
    // preamble nibble of the answer
    realtime command_end_time = 0.0;
    realtime report_offer_time = 0.0;
    realtime first_nibble_time = 0.0;
    reg      nibble_armed = 1'b0;

    always @(negedge phy.send_busy) command_end_time = $realtime;
    always @(posedge report_valid) report_offer_time = $realtime;

    always @(posedge rgmii_tx_control)
        if (nibble_armed) begin
            first_nibble_time = $realtime;
            nibble_armed = 1'b0;
        end

    task show_latency;
        input [8*40-1:0] name;
        input realtime   from;
        begin
            $display("latency %0s: %0.2f us", name, (first_nibble_time - from) / 1.0e6);
        end
    endtask

    // test sequence
    integer i;
    reg [15:0] probe_address;
    reg [31:0] probe_value;
    reg [7:0]  probe_status;
    reg [383:0] report_value;

    initial begin
        #200000;
        core_reset_in = 1'b0;
        tx_reset_in   = 1'b0;
        rx_reset_in   = 1'b0;
        wait_ready;
        reset_done = 1'b1;
        check(ping_period == 32'd100000 && record_cells == 8'd16 && window_length == 5'd4 &&
              sound_speed == 16'd24000 && local_ip == LOCAL_IP && command_port == 16'd5000 &&
              report_port == 16'd5001 && report_mac == BROADCAST, "reset values");

        // ARP
        send_arp(BROADCAST, LOCAL_IP, 16'd1);
        expect_arp_reply;
        check_frame("arp reply");
        send_arp(BROADCAST, OTHER_IP, 16'd1);
        send_arp(BROADCAST, LOCAL_IP, 16'd2);
        check_silence("arp for another address or a reply");

        // write and read back
        command(8'h01, 32'hA5A5_0001, 32'd1, 16'h0010, 16'd4);
        add32(32'd2000); add32(32'd2); add32(32'd1); add32(32'd2);
        nibble_armed = 1'b1;
        send_command;
        reply_header(8'h01, 32'hA5A5_0001, 32'd1, 16'h0010, 16'd4, 8'd0);
        expect_reply;
        check_frame("write reply");
        show_latency("write of 4 words", command_end_time);
        check(ping_period == 32'd2000 && record_cells == 8'd2 && window_start == 7'd1 &&
              window_length == 5'd2, "write took effect");

        command(8'h02, 32'hA5A5_0001, 32'd2, 16'h0010, 16'd8);
        nibble_armed = 1'b1;
        send_command;
        reply_header(8'h02, 32'hA5A5_0001, 32'd2, 16'h0010, 16'd8, 8'd0);
        answer32(32'd2000); answer32(32'd2); answer32(32'd1); answer32(32'd2);
        answer32(32'd24000); answer32(32'd0); answer32(32'd120000000); answer32(32'd120000);
        expect_reply;
        check_frame("read reply");
        show_latency("read of 8 words", command_end_time);

        // a read over unlisted addresses reads 0 with status 1, the hold word comes
        // from its sub-bus
        command(8'h02, 32'hA5A5_0001, 32'd3, 16'h0000, 16'd10);
        send_command;
        reply_header(8'h02, 32'hA5A5_0001, 32'd3, 16'h0000, 16'd10, 8'd1);
        answer32(32'h43564C31); answer32({27'd0, status_bits}); answer32(32'd0);
        answer32(32'd0); answer32(32'd0); answer32(32'd0); answer32(32'd0);
        answer32(32'd0); answer32(32'd0); answer32(32'd0);
        expect_reply;
        check_frame("read with bad address");
        check(hold_accesses == 1, "hold read went to its sub-bus");

        // retry rule
        command(8'h01, 32'hA5A5_0001, 32'd10, 16'h0014, 16'd1);
        add32(32'd1000);
        send_command;
        reply_header(8'h01, 32'hA5A5_0001, 32'd10, 16'h0014, 16'd1, 8'd0);
        expect_reply;
        check_frame("write before retry");
        check(sound_speed == 16'd1000, "first write executed");

        command(8'h01, 32'hA5A5_0001, 32'd10, 16'h0014, 16'd1);
        add32(32'd2000);
        send_command;
        reply_header(8'h01, 32'hA5A5_0001, 32'd10, 16'h0014, 16'd1, 8'd0);
        expect_reply;
        check_frame("retry reply");
        check(sound_speed == 16'd1000, "retry not executed");

        command(8'h01, 32'h5A5A_0002, 32'd10, 16'h0014, 16'd1);
        add32(32'd3000);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd10, 16'h0014, 16'd1, 8'd0);
        expect_reply;
        check_frame("new session reply");
        check(sound_speed == 16'd3000, "new session executed");

        // the same session and sequence from another port is a new command
        command(8'h01, 32'h5A5A_0002, 32'd10, 16'h0014, 16'd1);
        add32(32'd3100);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT + 16'd1, 16'd5000, 1'b0, 1'b0, -1);
        reply_header(8'h01, 32'h5A5A_0002, 32'd10, 16'h0014, 16'd1, 8'd0);
        expect_udp(HOST_MAC, HOST_IP, 16'd5000, HOST_PORT + 16'd1);
        check_frame("other port reply");
        check(sound_speed == 16'd3100, "other port executed");

        // frames that must be dropped
        command(8'h01, 32'h5A5A_0002, 32'd11, 16'h0014, 16'd1);
        add32(32'd4000);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5000, 1'b1, 1'b0, -1);
        send_udp(OTHER_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5000, 1'b0, 1'b0, -1);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5000, 1'b0, 1'b1, -1);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, OTHER_IP, HOST_PORT, 16'd5000, 1'b0, 1'b0, -1);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5002, 1'b0, 1'b0, -1);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5000, 1'b0, 1'b0, 30);
        check_silence("dropped frames");
        check(sound_speed == 16'd3100, "dropped frames not executed");

        // a broadcast command is served
        send_udp(BROADCAST, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT, 16'd5000, 1'b0, 1'b0, -1);
        reply_header(8'h01, 32'h5A5A_0002, 32'd11, 16'h0014, 16'd1, 8'd0);
        expect_reply;
        check_frame("broadcast command reply");
        check(sound_speed == 16'd4000, "broadcast command executed");

        // status codes
        command(8'h07, 32'h5A5A_0002, 32'd12, 16'h0014, 16'd1);
        send_command;
        reply_header(8'h07, 32'h5A5A_0002, 32'd12, 16'h0014, 16'd1, 8'd3);
        expect_reply;
        check_frame("unknown opcode");

        command(8'h02, 32'h5A5A_0002, 32'd13, 16'h0010, 16'd0);
        send_command;
        reply_header(8'h02, 32'h5A5A_0002, 32'd13, 16'h0010, 16'd0, 8'd2);
        expect_reply;
        check_frame("read count 0");

        command(8'h02, 32'h5A5A_0002, 32'd14, 16'h0100, 16'd65);
        send_command;
        reply_header(8'h02, 32'h5A5A_0002, 32'd14, 16'h0100, 16'd65, 8'd2);
        expect_reply;
        check_frame("read count 65");

        command(8'h01, 32'h5A5A_0002, 32'd15, 16'h0014, 16'd2);
        add32(32'd5000);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd15, 16'h0014, 16'd2, 8'd2);
        expect_reply;
        check_frame("write length short");

        command(8'h01, 32'h5A5A_0002, 32'd16, 16'h0018, 16'd3);
        add32(32'd1); add32(32'd5001); add32(32'd5002);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd16, 16'h0018, 16'd3, 8'd1);
        expect_reply;
        check_frame("write across a gap");
        check(!window_mode && bottom_threshold == 32'd0, "bad write wrote nothing");

        command(8'h01, 32'h5A5A_0002, 32'd17, 16'h0001, 16'd2);
        add32(32'd1); add32(32'd1);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd17, 16'h0001, 16'd2, 8'd1);
        expect_reply;
        check_frame("write to read-only");
        check(run == 1'b0, "read-only write wrote nothing");

        command(8'h01, 32'h5A5A_0002, 32'd18, 16'hFFFF, 16'd2);
        add32(32'd1); add32(32'd1);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd18, 16'hFFFF, 16'd2, 8'd1);
        expect_reply;
        check_frame("write wrapping the address space");

        // clamping, control and pulses
        command(8'h01, 32'h5A5A_0002, 32'd19, 16'h0011, 16'd3);
        add32(32'd0); add32(32'd300); add32(32'd40);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd19, 16'h0011, 16'd3, 8'd0);
        expect_reply;
        check_frame("clamped write");
        check(record_cells == 8'd1 && window_start == 7'd127 && window_length == 5'd16, "clamped values");

        command(8'h01, 32'h5A5A_0002, 32'd20, 16'h0002, 16'd3);
        add32(32'd3); add32(32'h0000_0003); add32(32'd1);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd20, 16'h0002, 16'd3, 8'd0);
        expect_reply;
        check_frame("control and pulses");
        check(run && transmit_enable, "control bits");
        check(reset_requests == 5'b00011 && slip_pulses == 1, "reset and slip pulses");

        // trims
        command(8'h01, 32'h5A5A_0002, 32'd21, 16'h0105, 16'd2);
        add32(32'h1234_5678); add32(32'h3FFF_0010);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd21, 16'h0105, 16'd2, 8'd0);
        expect_reply;
        check_frame("trim write");
        check(trim_pulses == 2 && last_trim_element == 7'd6 && last_trim_value == 32'h3FFF_0010,
              "trim write port");

        command(8'h02, 32'h5A5A_0002, 32'd22, 16'h0104, 16'd4);
        send_command;
        reply_header(8'h02, 32'h5A5A_0002, 32'd22, 16'h0104, 16'd4, 8'd0);
        answer32(32'h4000_0000); answer32(32'h1234_5678); answer32(32'h3FFF_0010); answer32(32'h4000_0000);
        expect_reply;
        check_frame("trim read back");

        // largest commands
        command(8'h01, 32'h5A5A_0002, 32'd23, 16'h0140, 16'd64);
        for (i = 0; i < 64; i = i + 1) add32(32'h0101_0000 * (i + 1) + i);
        nibble_armed = 1'b1;
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd23, 16'h0140, 16'd64, 8'd0);
        expect_reply;
        check_frame("write of 64 words");
        show_latency("write of 64 words", command_end_time);

        command(8'h02, 32'h5A5A_0002, 32'd24, 16'h0140, 16'd64);
        nibble_armed = 1'b1;
        send_command;
        reply_header(8'h02, 32'h5A5A_0002, 32'd24, 16'h0140, 16'd64, 8'd0);
        for (i = 0; i < 64; i = i + 1) answer32(32'h0101_0000 * (i + 1) + i);
        expect_reply;
        check_frame("read of 64 words");
        show_latency("read of 64 words", command_end_time);

        // report alone
        report_value = {16'h4356, 8'd1, 8'd1, 32'd7, 32'd3, 32'd123456, 32'd60000000,
                        32'hFFFF_FF00, 32'd250, 32'h8000_0001, 16'd40000, 16'h0100,
                        8'd7, 8'd15, 16'hFFF0, 16'h0010, 16'h1234, 8'd2, 8'd3, 16'd77};
        nibble_armed = 1'b1;
        offer_report(report_value);
        expect_report(report_value);
        check_frame("report");
        show_latency("report with the engine idle", report_offer_time);

        // a report that meets a command on the wire leaves first
        command(8'h02, 32'h5A5A_0002, 32'd25, 16'h0000, 16'd1);
        action_report = ~report_value;
        schedule(ACTION_REPORT, 300000);
        send_command;
        expect_report(~report_value);
        check_frame("report ahead of reply");
        reply_header(8'h02, 32'h5A5A_0002, 32'd25, 16'h0000, 16'd1, 8'd0);
        answer32(32'h43564C31);
        expect_reply;
        check_frame("reply after report");

        // back-to-back commands fill both receive buffers
        command(8'h02, 32'h5A5A_0002, 32'd26, 16'h0000, 16'd1);
        send_command;
        command(8'h02, 32'h5A5A_0002, 32'd27, 16'h0000, 16'd1);
        send_command;
        reply_header(8'h02, 32'h5A5A_0002, 32'd26, 16'h0000, 16'd1, 8'd0);
        answer32(32'h43564C31);
        expect_reply;
        check_frame("first of two");
        reply_header(8'h02, 32'h5A5A_0002, 32'd27, 16'h0000, 16'd1, 8'd0);
        answer32(32'h43564C31);
        expect_reply;
        check_frame("second of two");

        // the largest frame a receive buffer half keeps is 1,022 bytes with FCS
        extra_ip_bytes = 961;
        command(8'h02, 32'h5A5A_0002, 32'd28, 16'h0000, 16'd1);
        send_command;
        check_silence("frame one byte over the buffer");
        extra_ip_bytes = 960;
        send_command;
        extra_ip_bytes = 0;
        reply_header(8'h02, 32'h5A5A_0002, 32'd28, 16'h0000, 16'd1, 8'd0);
        answer32(32'h43564C31);
        expect_reply;
        check_frame("frame that fills the buffer");

        // receive reset in the middle of a frame, then a frame at once
        command(8'h01, 32'h5A5A_0002, 32'd29, 16'h0015, 16'd1);
        add32(32'd555);
        schedule(ACTION_RX_RESET, 300000);
        send_command;
        check_silence("frame cut by a receive reset");
        check(mounting_angle == 16'd0, "cut frame not executed");
        rx_reset_in = 1'b1;
        wait (rx_reset);
        #50000;
        rx_reset_in = 1'b0;
        wait (!rx_reset);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd29, 16'h0015, 16'd1, 8'd0);
        expect_reply;
        check_frame("frame right after a receive reset");
        check(mounting_angle == 16'd555, "command after receive reset executed");

        // transmit reset while a reply is on the line
        command(8'h02, 32'h5A5A_0002, 32'd30, 16'h0140, 16'd64);
        send_command;
        wait (rgmii_tx_control);
        #1000000;
        tx_reset_in = 1'b1;
        #50000;
        tx_reset_in = 1'b0;
        expected_bad_frames = expected_bad_frames + 1;
        next_identification = next_identification + 1;
        check_silence("reply cut by a transmit reset");
        wait_ready;
        send_command;
        reply_header(8'h02, 32'h5A5A_0002, 32'd30, 16'h0140, 16'd64, 8'd0);
        for (i = 0; i < 64; i = i + 1) answer32(32'h0101_0000 * (i + 1) + i);
        expect_reply;
        check_frame("retry after a transmit reset");

        // single writes on each side of every writable range, with values that change nothing
        for (i = 0; i < 27; i = i + 1) begin
            case (i)
                0:  begin probe_address = 16'h0001; probe_value = 32'd0;        probe_status = 8'd1; end
                1:  begin probe_address = 16'h0002; probe_value = 32'd3;        probe_status = 8'd0; end
                2:  begin probe_address = 16'h0004; probe_value = 32'd0;        probe_status = 8'd0; end
                3:  begin probe_address = 16'h0007; probe_value = 32'd0;        probe_status = 8'd0; end
                4:  begin probe_address = 16'h000F; probe_value = 32'd0;        probe_status = 8'd1; end
                5:  begin probe_address = 16'h0010; probe_value = 32'd2000;     probe_status = 8'd0; end
                6:  begin probe_address = 16'h0019; probe_value = 32'd0;        probe_status = 8'd0; end
                7:  begin probe_address = 16'h001A; probe_value = 32'd0;        probe_status = 8'd1; end
                8:  begin probe_address = 16'h001F; probe_value = 32'd0;        probe_status = 8'd1; end
                9:  begin probe_address = 16'h0020; probe_value = 32'h0200;     probe_status = 8'd0; end
                10: begin probe_address = 16'h0027; probe_value = 32'd5001;     probe_status = 8'd0; end
                11: begin probe_address = 16'h0029; probe_value = 32'd0;        probe_status = 8'd1; end
                12: begin probe_address = 16'h002F; probe_value = 32'd0;        probe_status = 8'd1; end
                13: begin probe_address = 16'h0030; probe_value = 32'd0;        probe_status = 8'd0; end
                14: begin probe_address = 16'h0031; probe_value = 32'd0;        probe_status = 8'd0; end
                15: begin probe_address = 16'h0032; probe_value = 32'd0;        probe_status = 8'd1; end
                16: begin probe_address = 16'h00FF; probe_value = 32'd0;        probe_status = 8'd1; end
                17: begin probe_address = 16'h0100; probe_value = 32'h40000000; probe_status = 8'd0; end
                18: begin probe_address = 16'h017F; probe_value = 32'h40000000; probe_status = 8'd0; end
                19: begin probe_address = 16'h0180; probe_value = 32'd0;        probe_status = 8'd1; end
                20: begin probe_address = 16'h03FF; probe_value = 32'd0;        probe_status = 8'd1; end
                21: begin probe_address = 16'h0400; probe_value = 32'd0;        probe_status = 8'd0; end
                22: begin probe_address = 16'h043F; probe_value = 32'd0;        probe_status = 8'd0; end
                23: begin probe_address = 16'h0440; probe_value = 32'd0;        probe_status = 8'd1; end
                24: begin probe_address = 16'h0006; probe_value = 32'd0;        probe_status = 8'd0; end
                25: begin probe_address = 16'h0008; probe_value = 32'd0;        probe_status = 8'd1; end
                default: begin probe_address = 16'h0000; probe_value = 32'd0;   probe_status = 8'd1; end
            endcase
            command(8'h01, 32'h5A5A_0002, 32'd80 + i, probe_address, 16'd1);
            add32(probe_value);
            send_command;
            reply_header(8'h01, 32'h5A5A_0002, 32'd80 + i, probe_address, 16'd1, probe_status);
            expect_reply;
            check_frame("write at a range boundary");
        end
        check(flash_accesses == 4, "flash writes went to their sub-bus");

        // retry table, action by action for one client
        client_write(HOST_IP, 16'd40000, 32'h5A5A_0002, 32'd117, 16'd130);
        check_frame("main client before the table tests");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0001, 32'd5, 16'd101);
        check_frame("new client executed");
        check(mounting_angle == 16'd101, "new client wrote");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0001, 32'd5, 16'd102);
        check_frame("same sequence draws the stored reply");
        check(mounting_angle == 16'd101, "same sequence not executed");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0001, 32'd6, 16'd103);
        check_frame("next sequence executed");
        check(mounting_angle == 16'd103, "next sequence wrote");

        // delayed copies are dropped without a reply
        command(8'h01, 32'hC1C1_0001, 32'd5, 16'h0015, 16'd1);
        add32(32'd104);
        client_send(HOST_IP, 16'd41001);
        check_silence("delayed copy of the sequence before");
        check(mounting_angle == 16'd103, "delayed copy not executed");

        // both ends of the forward half, then back by exactly 2**31
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0001, 32'h8000_0005, 16'd105);
        check_frame("sequence 2**31 - 1 ahead executed");
        check(mounting_angle == 16'd105, "sequence 2**31 - 1 ahead wrote");
        command(8'h01, 32'hC1C1_0001, 32'd5, 16'h0015, 16'd1);
        add32(32'd106);
        client_send(HOST_IP, 16'd41001);
        check_silence("sequence 2**31 behind");
        check(mounting_angle == 16'd105, "sequence 2**31 behind not executed");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0001, 32'hFFFF_FFFF, 16'd107);
        check_frame("last sequence before the wrap");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0001, 32'd0, 16'd108);
        check_frame("sequence wraps to 0");
        check(mounting_angle == 16'd108, "wrapped sequence wrote");

        // another session replaces the entry, whatever its sequence
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0002, 32'hFFFF_FF00, 16'd109);
        check_frame("other session executed");
        check(mounting_angle == 16'd109, "other session wrote");

        // two clients interleaved, the second on another address
        client_write(OTHER_IP, 16'd41002, 32'hC2C2_0001, 32'd1, 16'd201);
        check_frame("second client executed");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0002, 32'hFFFF_FF01, 16'd110);
        check_frame("first client between");
        check(mounting_angle == 16'd110, "first client wrote");
        client_write(OTHER_IP, 16'd41002, 32'hC2C2_0001, 32'd1, 16'd202);
        check_frame("second client retry after the first client");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0002, 32'hFFFF_FF01, 16'd111);
        check_frame("first client retry after the second client");
        check(mounting_angle == 16'd110, "interleaved retries not executed");
        client_read(OTHER_IP, 16'd41002, 32'hC2C2_0001, 32'd2, 16'd110);
        check_frame("second client read");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0002, 32'hFFFF_FF02, 16'd120);
        check_frame("first client changes the value read");
        client_read(OTHER_IP, 16'd41002, 32'hC2C2_0001, 32'd2, 16'd110);
        check_frame("read retry returns the stored words");
        check(mounting_angle == 16'd120, "read retry not executed");

        // A fifth client replaces the least recently used entry, port 40001, although
        // port 40000 was created before it.
        client_write(HOST_IP, 16'd41003, 32'hC3C3_0001, 32'd1, 16'd301);
        check_frame("fifth client executed");
        client_write(HOST_IP, 16'd40000, 32'h5A5A_0002, 32'd117, 16'd131);
        check_frame("entry used since its creation kept");
        check(mounting_angle == 16'd301, "kept entry not executed");
        command(8'h01, 32'h5A5A_0002, 32'd10, 16'h0014, 16'd1);
        add32(32'd3200);
        send_udp(LOCAL_MAC, HOST_MAC, HOST_IP, LOCAL_IP, HOST_PORT + 16'd1, 16'd5000, 1'b0, 1'b0, -1);
        reply_header(8'h01, 32'h5A5A_0002, 32'd10, 16'h0014, 16'd1, 8'd0);
        expect_udp(HOST_MAC, HOST_IP, 16'd5000, HOST_PORT + 16'd1);
        check_frame("retry after eviction");
        check(sound_speed == 16'd3200, "retry after eviction executed again");
        client_read(OTHER_IP, 16'd41002, 32'hC2C2_0001, 32'd2, 16'd110);
        check_frame("second client kept");
        client_write(HOST_IP, 16'd41001, 32'hC1C1_0002, 32'hFFFF_FF02, 16'd121);
        check_frame("first client evicted by the retry");
        check(mounting_angle == 16'd121, "evicted client executed again");

        // action registers take exactly one word, otherwise status 2 and nothing runs
        i = hold_accesses;
        command(8'h01, TEST_SESSION, 32'd1, 16'h0005, 16'd2);
        add32(32'd7); add32(32'd0);
        port_send;
        reply_header(8'h01, TEST_SESSION, 32'd1, 16'h0005, 16'd2, 8'd2);
        port_expect;
        check_frame("two words to hold and release");
        command(8'h01, TEST_SESSION, 32'd2, 16'h0027, 16'd2);
        add32(32'd5009); add32(32'd0);
        port_send;
        reply_header(8'h01, TEST_SESSION, 32'd2, 16'h0027, 16'd2, 8'd2);
        port_expect;
        check_frame("two words up to PHY management");
        command(8'h01, TEST_SESSION, 32'd3, 16'h0030, 16'd2);
        add32(32'd0); add32(32'd1);
        port_send;
        reply_header(8'h01, TEST_SESSION, 32'd3, 16'h0030, 16'd2, 8'd2);
        port_expect;
        check_frame("two words up to the flash command");
        command(8'h01, TEST_SESSION, 32'd4, 16'h0004, 16'd3);
        add32(32'd0); add32(32'd0); add32(32'd0);
        port_send;
        reply_header(8'h01, TEST_SESSION, 32'd4, 16'h0004, 16'd3, 8'd2);
        port_expect;
        check_frame("three words over hold and release");
        check(hold_accesses == i && flash_accesses == 4 && report_port == 16'd5001 &&
              phy_management.frames == 0, "refused multi-word writes ran nothing");

        // a hold answered late, refused and then taken, read and released
        hold_latency = 30;
        hold_answer  = 3'd4;
        port_write(32'd5, 16'h0005, 32'd9, 8'd4);
        check_frame("hold refused by a late sub-bus");
        check(!hold_held, "refused hold not taken");
        hold_answer = 3'd0;
        port_write(32'd6, 16'h0005, 32'd9, 8'd0);
        check_frame("hold taken");
        check(hold_held && hold_count == 31'd9, "hold count on the sub-bus");
        port_read(32'd7, 16'h0005, 32'h8000_0009);
        check_frame("hold read back");
        port_write(32'd8, 16'h0006, 32'd0, 8'd0);
        check_frame("release");
        check(!hold_held, "released");
        hold_answer = 4'd8;
        port_write(32'd9, 16'h0005, 32'h0100_0009, 8'd8);
        check_frame("hold of an earlier start, status 8");
        check(!hold_held, "hold of an earlier start not taken");
        hold_answer = 4'd0;
        hold_latency = 4;

        // ping register hold, a plain register
        port_write(32'd10, 16'h0007, 32'hFFFF_FFFF, 8'd0);
        check_frame("ping register hold set");
        check(ping_register_hold, "ping register hold on");
        port_read(32'd11, 16'h0007, 32'd1);
        check_frame("ping register hold read");
        port_write(32'd12, 16'h0007, 32'd0, 8'd0);
        check_frame("ping register hold cleared");
        check(!ping_register_hold, "ping register hold off");
        command(8'h01, TEST_SESSION, 32'd13, 16'h0006, 16'd2);
        add32(32'd0); add32(32'd1);
        port_send;
        reply_header(8'h01, TEST_SESSION, 32'd13, 16'h0006, 16'd2, 8'd2);
        port_expect;
        check_frame("release and ping register hold in one write");
        check(!ping_register_hold, "refused write left the hold clear");

        // readback, words from the stub engine in order
        i = readback_starts;
        readback_command(32'd9, 16'd0, 16'd4, 32'd9, 32'h0000_0100);
        nibble_armed = 1'b1;
        port_send;
        readback_reply(32'd9, 16'd0, 16'd4, 8'd0, 32'h0000_0100);
        check_frame("readback of four words");
        show_latency("readback of 4 words, engine 20 cycles", command_end_time);
        check(readback_starts == i + 1 && seen_region == 2'd0 && seen_ping == 32'd9 &&
              seen_offset == 32'h100 && seen_count == 9'd4, "readback request fields");
        readback_command(32'd10, 16'd2, 16'd256, 32'h8000_0001, 32'h0001_2345);
        nibble_armed = 1'b1;
        port_send;
        readback_reply(32'd10, 16'd2, 16'd256, 8'd0, 32'h0001_2345);
        check_frame("readback of 256 words");
        show_latency("readback of 256 words, engine 20 cycles", command_end_time);
        check(seen_region == 2'd2 && seen_count == 9'd256, "largest readback request");
        readback_answer = 4'd7;
        readback_command(32'd11, 16'd1, 16'd5, 32'd9, 32'd7);
        port_send;
        readback_reply(32'd11, 16'd1, 16'd5, 8'd7, 32'd7);
        check_frame("readback with a parity error keeps its words");
        readback_answer = 4'd4;
        readback_command(32'd12, 16'd0, 16'd5, 32'd9, 32'd7);
        port_send;
        readback_reply(32'd12, 16'd0, 16'd5, 8'd4, 32'd7);
        check_frame("readback not available");
        readback_answer = 4'd2;
        readback_command(32'd13, 16'd0, 16'd5, 32'd9, 32'h7FFF_FFFF);
        port_send;
        readback_reply(32'd13, 16'd0, 16'd5, 8'd2, 32'd0);
        check_frame("readback out of range");
        readback_answer = 4'd8;
        readback_command(32'd18, 16'd0, 16'd5, 32'h0100_0009, 32'd7);
        port_send;
        readback_reply(32'd18, 16'd0, 16'd5, 8'd8, 32'd7);
        check_frame("readback of an earlier start, status 8");
        readback_answer = 4'd0;
        check(readback_moves == 0, "readback request held until done");

        // requests refused before the engine starts
        i = readback_starts;
        readback_command(32'd14, 16'd0, 16'd0, 32'd9, 32'd0);
        port_send;
        readback_reply(32'd14, 16'd0, 16'd0, 8'd2, 32'd0);
        check_frame("readback of 0 words");
        readback_command(32'd15, 16'd0, 16'd257, 32'd9, 32'd0);
        port_send;
        readback_reply(32'd15, 16'd0, 16'd257, 8'd2, 32'd0);
        check_frame("readback of 257 words");
        readback_command(32'd16, 16'd3, 16'd1, 32'd9, 32'd0);
        port_send;
        readback_reply(32'd16, 16'd3, 16'd1, 8'd2, 32'd0);
        check_frame("readback of region 3");
        readback_command(32'd17, 16'd0, 16'd1, 32'd9, 32'd0);
        add32(32'd0);
        port_send;
        readback_reply(32'd17, 16'd0, 16'd1, 8'd2, 32'd0);
        check_frame("readback command one word long");
        check(readback_starts == i, "refused readbacks never start the engine");

        // A readback leaves the retry entry as it was: the write before it is still the
        // stored reply, and readbacks with any sequence run.
        port_write(32'd20, 16'h0015, 32'd444, 8'd0);
        check_frame("write before the readbacks");
        i = readback_starts;
        readback_command(32'd21, 16'd0, 16'd2, 32'd9, 32'd3);
        port_send;
        readback_reply(32'd21, 16'd0, 16'd2, 8'd0, 32'd3);
        check_frame("readback after a write");
        port_write(32'd20, 16'h0015, 32'd445, 8'd0);
        check_frame("retry of the write draws its stored reply");
        check(mounting_angle == 16'd444, "write retried across a readback not run");
        readback_command(32'd20, 16'd0, 16'd2, 32'd9, 32'd4);
        port_send;
        readback_reply(32'd20, 16'd0, 16'd2, 8'd0, 32'd4);
        check_frame("readback with the stored sequence runs");
        readback_command(32'd21, 16'd0, 16'd2, 32'd9, 32'd3);
        port_send;
        readback_reply(32'd21, 16'd0, 16'd2, 8'd0, 32'd3);
        check_frame("retried readback reads again");
        check(readback_starts == i + 3, "every readback ran");

        // a report offered while a readback waits for its engine goes after the reply
        readback_delay = 2400;
        action_report  = report_value;
        readback_command(32'd22, 16'd0, 16'd3, 32'd9, 32'd5);
        schedule(ACTION_REPORT, 3000000);
        port_send;
        readback_reply(32'd22, 16'd0, 16'd3, 8'd0, 32'd5);
        check_frame("readback reply ahead of a later report");
        expect_report(report_value);
        check_frame("report after the readback");
        readback_delay = 20;

        // Three long readbacks in a row fill the transmit ring, so the third reply is
        // built with the pipeline stalling under the prefetch.
        readback_command(32'd23, 16'd0, 16'd256, 32'd9, 32'h0000_0A00);
        port_send;
        readback_command(32'd24, 16'd1, 16'd256, 32'd9, 32'h0000_0B00);
        port_send;
        readback_command(32'd25, 16'd2, 16'd256, 32'd9, 32'h0000_0C00);
        port_send;
        readback_reply(32'd23, 16'd0, 16'd256, 8'd0, 32'h0000_0A00);
        check_frame("first of three long readbacks");
        readback_reply(32'd24, 16'd1, 16'd256, 8'd0, 32'h0000_0B00);
        check_frame("second of three long readbacks");
        readback_reply(32'd25, 16'd2, 16'd256, 8'd0, 32'h0000_0C00);
        check_frame("third of three long readbacks");

        // a command waits while the flash agent loads, and its value stays
        load_busy = 1'b1;
        command(8'h01, TEST_SESSION, 32'd30, 16'h0015, 16'd1);
        add32(32'd777);
        port_send;
        check_silence("command waits for the load");
        check(mounting_angle == 16'd444, "waiting command not run");
        @(negedge core_clock);
        load_write   = 1'b1;
        load_address = 16'h0015;
        load_data    = 32'd555;
        @(negedge core_clock);
        load_write   = 1'b0;
        repeat (3) @(negedge core_clock);
        check(mounting_angle == 16'd555, "load write taken while the command waits");
        load_busy = 1'b0;
        reply_header(8'h01, TEST_SESSION, 32'd30, 16'h0015, 16'd1, 8'd0);
        port_expect;
        check_frame("command after the load");
        check(mounting_angle == 16'd777, "host value stays after the load");

        // ICMP echo
        nibble_armed = 1'b1;
        send_echo(8'd8, LOCAL_IP, 32, 16'd1, 1'b0);
        expect_echo(32, 16'd1);
        check_frame("echo reply");
        show_latency("echo of 32 data bytes", command_end_time);
        send_echo(8'd8, LOCAL_IP, 37, 16'd2, 1'b0);
        expect_echo(37, 16'd2);
        check_frame("echo reply of odd length");
        send_echo(8'd8, LOCAL_IP, 0, 16'd3, 1'b0);
        expect_echo(0, 16'd3);
        check_frame("echo reply without data");
        nibble_armed = 1'b1;
        send_echo(8'd8, LOCAL_IP, 976, 16'd4, 1'b0);
        expect_echo(976, 16'd4);
        check_frame("echo reply of the largest request");
        show_latency("echo of 976 data bytes", command_end_time);
        send_echo(8'd8, LOCAL_IP, 38, 16'd5, 1'b1);
        send_echo(8'd13, LOCAL_IP, 38, 16'd6, 1'b0);
        send_echo(8'd0, LOCAL_IP, 38, 16'd7, 1'b0);
        send_echo(8'd8, OTHER_IP, 38, 16'd8, 1'b0);
        send_echo(8'd8, LOCAL_IP, 977, 16'd9, 1'b0);
        check_silence("ICMP frames that are dropped");

        // PHY management: a write frame, then reads of registers 2, 0 and 1
        phy_management.set_link(1'b1);
        nibble_armed = 1'b1;
        port_write(32'd40, 16'h0028, {6'd0, 5'd1, 5'd0, 16'h0140}, 8'd0);
        time_reply;
        check_frame("PHY write answered after its frame");
        show_latency("PHY management write", command_end_time);
        check(reply_delay >= 25.6e6, "PHY write reply waits for the frame");
        check(phy_management.control == 16'h0140 && phy_management.writes == 1, "PHY register 0 written");
        port_write(32'd41, 16'h0028, {1'b1, 5'd0, 5'd1, 5'd2, 16'h0000}, 8'd0);
        check_frame("PHY read of register 2");
        port_read(32'd42, 16'h0028, {16'd0, 16'h1357});
        check_frame("PHY identifier read back");
        port_write(32'd43, 16'h0028, {1'b1, 5'd0, 5'd1, 5'd0, 16'h0000}, 8'd0);
        check_frame("PHY read of register 0");
        port_read(32'd44, 16'h0028, {16'd0, 16'h0140});
        check_frame("PHY control read back");
        port_read(32'd45, 16'h0029, 32'd3);
        check_frame("PHY status with the interrupt asserted");
        port_write(32'd46, 16'h0028, {1'b1, 5'd0, 5'd1, 5'd1, 16'h0000}, 8'd0);
        check_frame("PHY read of register 1");
        port_read(32'd47, 16'h0028, {16'd0, 16'h796D});
        check_frame("PHY status register with link up");
        port_read(32'd48, 16'h0029, 32'd2);
        check_frame("PHY interrupt cleared by the read");
        port_write(32'd49, 16'h0028, {1'b1, 5'd0, 5'd5, 5'd0, 16'h0000}, 8'd0);
        check_frame("PHY read of an address nobody answers");
        command(8'h02, TEST_SESSION, 32'd50, 16'h0028, 16'd2);
        port_send;
        reply_header(8'h02, TEST_SESSION, 32'd50, 16'h0028, 16'd2, 8'd0);
        answer32(32'h0000_FFFF); answer32(32'd2);
        port_expect;
        check_frame("PHY registers read as two words");
        check(phy_management.frames == 5 && phy_management.reads == 3 &&
              phy_management.frame_errors == 0 && phy_management.timing_errors == 0,
              "MDIO frames, format and timing");

        // core reset while a report is being built
        offer_report(report_value);
        wait (dut.transmit_valid);
        repeat (3) @(posedge core_clock);
        core_reset_in = 1'b1;
        #50000;
        core_reset_in = 1'b0;
        report_valid = 1'b0;
        wait (!core_reset);
        check_silence("report cut by a core reset");
        check(sound_speed == 16'd24000 && mounting_angle == 16'd0, "core reset restored registers");
        next_identification = 0;

        // a core reset clears the table, so an older sequence runs again
        command(8'h01, 32'h5A5A_0002, 32'd29, 16'h0015, 16'd1);
        add32(32'd556);
        send_command;
        reply_header(8'h01, 32'h5A5A_0002, 32'd29, 16'h0015, 16'd1, 8'd0);
        expect_reply;
        check_frame("command after a core reset");
        check(mounting_angle == 16'd556, "command after core reset executed");

        // core reset during a command, report offered in the first cycle after it
        command(8'h02, 32'h5A5A_0002, 32'd31, 16'h0140, 16'd64);
        schedule(ACTION_CORE_RESET, 1000000);
        send_command;
        wait (!core_reset);
        report_payload <= report_value;
        report_valid   <= 1'b1;
        next_identification = 0;
        expect_report(report_value);
        check_frame("report in the first cycle after a core reset");
        check_silence("no reply from a reset command");

        check(phy.bad_frames == expected_bad_frames, "malformed frames on the line");
        check(phy.short_gaps == 0, "inter-frame gaps");
        check(unknown_outputs == 0, "no unknown control output after reset");

        $display("host_port unit test: %0d checks, %0d failures, %0d frames seen",
                 checks, failures, phy.frames_seen);
        if (failures != 0)
            $fatal(1, "host_port unit test failed");
        $finish;
    end

    initial begin
        if ($test$plusargs("corrupt")) corrupt_expectation = 1'b1;
        #5000000000;
        $fatal(1, "host_port unit test timed out");
    end
endmodule
`default_nettype wire
