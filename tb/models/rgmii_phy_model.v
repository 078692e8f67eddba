// RGMII PHY model with the host behind it
//
// The host sends the frames of host.mem and resends a command after a
// time-out until its reply arrives. Every frame from the image is checked up
// to the UDP header, and its payload goes to the observation file.
//
// The receive clock runs from the PHY's own drifting oscillator, with its
// high time set by +phy_rx_high_ps (half the period unless set). The PHY's
// receive delay is strapped off, so it launches data with its clock edges.
// Each data change is moved within the PHY's clock-to-data skew and the trace
// mismatch, a rising change to the early end and a falling one to the late
// end. The data then takes the image's input buffer delay, shortest for a
// rising change and longest for a falling one, and the clock the image's
// global clock insertion, so that the image's IDDRX1F models see clock and
// data as its registers do, at both corners. The transmit pins are checked
// against the PHY's capture at the clock edges on its pins, with its transmit
// delay strapped off, and the transmit clock's high and low times against
// RGMII's limit. All these figures are the I/O timing budget's.
`timescale 1ps/1ps

module rgmii_phy_model #(
    parameter longint HALF_PS = 4000,
    parameter longint RX_CLOCK_DELAY_PS = 0,
    parameter longint RX_SKEW_PS = 700,
    parameter longint CAPTURE_INSERTION_PS = 3000,
    // input buffer and the routes into the register, 826 to 876 ps and 150 ps
    parameter longint PAD_SHORTEST_PS = 976,
    parameter longint PAD_LONGEST_PS = 1026,
    parameter longint TX_CLOCK_DELAY_PS = 0,
    parameter longint TX_DELAY_TOLERANCE_PS = 0,
    parameter longint TX_SETUP_PS = 1000,
    parameter longint TX_HOLD_PS = 1000,
    parameter longint TX_SKEW_PS = 500,
    parameter longint TX_DUTY_PS = 200,
    // RGMII's shortest clock high or low time, and what the simulation does
    // not make of the difference between rising and falling delays
    parameter longint TX_CLOCK_PULSE_PS = 3600,
    parameter longint TX_EDGE_DIFFERENCE_PS = 84,
    parameter integer MAX_FRAMES = 1024,
    parameter integer MAX_BYTES = 1 << 20
) (
    input  wire       reset_n,
    output wire       rx_clock,
    output wire       rx_control,
    output wire [3:0] rx_data,
    input  wire       tx_clock,
    input  wire       tx_control,
    input  wire [3:0] tx_data
);

    import frame_check::*;

    // settings, overridden by plusargs
    longint drift_ppb = -60_000;
    longint drift_sweep = 300_000;
    longint drift_start = 40_000;
    longint link_up_ps = 5_000_000;
    longint reply_timeout_ps = 200_000_000;
    longint rx_high_ps = 0;
    integer attempts = 5;
    reg     allow_id_gap = 1'b0;
    integer errors = 0;

    // Until this time a frame cut short by a transmit reset is logged and
    // not counted as an error, and one identification gap is accepted.
    longint cut_allowed_until = -1;
    integer cut_frames = 0;
    reg     cut_id_gap = 1'b0;
    integer observed = 0;

    // host frames
    logic [7:0] host_bytes [0:MAX_BYTES-1];
    integer     host_offset [0:MAX_FRAMES-1];
    integer     host_length [0:MAX_FRAMES-1];
    integer     host_frames = 0;

    // frame being sent into the image, preamble to FCS
    logic [7:0] out_bytes [0:2047];
    integer     out_length = 0;
    reg         out_pending = 1'b0;
    longint     link_up_time = -1;

    // A transmission waits for the link to come up and then for its frame to
    // end. Both waits watch this count of those changes, so the simulator
    // keeps one list of waiting processes instead of two.
    integer     progress = 0;

    // what the image has sent
    integer     reports = 0;
    integer     replies = 0;
    integer     other_frames = 0;
    integer     retries = 0;
    logic [7:0] last_report [0:47];
    longint     last_report_time = 0;
    integer     last_ip_id = -1;
    integer     command_port = -1;

    // The testbench drops replies to make the host retry, and keeps the
    // replies of a poll out of the observations.
    integer     drop_replies = 0;
    reg         quiet_replies = 1'b0;
    logic [7:0] last_reply [0:1499];
    integer     last_reply_length = 0;

    // the command waiting for its reply
    reg         awaiting = 1'b0;
    reg         awaiting_udp = 1'b0;
    logic [63:0] awaiting_key = 64'h0;
    integer     awaiting_source_port = 0;
    logic [79:0] awaiting_source = 80'h0;
    reg         reply_seen = 1'b0;

    initial begin
        longint value;
        if ($value$plusargs("phy_drift_ppm=%d", value))
            drift_ppb = value * 1000;
        if ($value$plusargs("reply_timeout_us=%d", value))
            reply_timeout_ps = value * 1_000_000;
        if ($value$plusargs("phy_rx_high_ps=%d", value))
            rx_high_ps = value;
        if ($test$plusargs("allow_id_gap"))
            allow_id_gap = 1'b1;
    end

    // Loads host.mem, returns the number of frames or -1.
    function automatic integer load(input string path);
        integer file;
        integer count;
        integer total;
        logic [31:0] value;
        file = $fopen(path, "r");
        if (file == 0)
            return -1;
        total = 0;
        host_frames = 0;
        forever begin
            count = $fscanf(file, "%h", value);
            if (count != 1) begin
                $fclose(file);
                return -1;
            end
            if (value == 0)
                break;
            if (host_frames == MAX_FRAMES || total + value > MAX_BYTES || value > 1514) begin
                $fclose(file);
                return -1;
            end
            host_offset[host_frames] = total;
            host_length[host_frames] = value;
            for (int index = 0; index < value; index++) begin
                logic [31:0] item;
                if ($fscanf(file, "%h", item) != 1) begin
                    $fclose(file);
                    return -1;
                end
                host_bytes[total + index] = item[7:0];
            end
            total = total + value;
            host_frames = host_frames + 1;
        end
        $fclose(file);
        return host_frames;
    endfunction

    function automatic logic [7:0] host_byte(input integer frame, input integer index);
        return host_bytes[host_offset[frame] + index];
    endfunction

    function automatic logic is_udp(input integer frame);
        return host_length[frame] >= 42 && host_byte(frame, 12) == 8'h08 &&
               host_byte(frame, 13) == 8'h00 && host_byte(frame, 14) == 8'h45 &&
               host_byte(frame, 23) == 8'd17;
    endfunction

    // Puts host frame `frame` on the wire with preamble, padding and FCS,
    // and returns once the last byte has left.
    task automatic transmit(input integer frame);
        logic [31:0] crc;
        integer length;
        length = host_length[frame];
        for (int index = 0; index < 7; index++)
            out_bytes[index] = 8'h55;
        out_bytes[7] = 8'hD5;
        crc = 32'hFFFFFFFF;
        for (int index = 0; index < (length < 60 ? 60 : length); index++) begin
            out_bytes[8 + index] = (index < length) ? host_byte(frame, index) : 8'h00;
            crc = crc32_byte(crc, out_bytes[8 + index]);
        end
        length = (length < 60 ? 60 : length) + 8;
        crc = ~crc;
        for (int index = 0; index < 4; index++)
            out_bytes[length + index] = crc[index * 8 +: 8];
        out_length = length + 4;
        while (link_up_time < 0)
            @(progress);
        if ($time < link_up_time)
            #(link_up_time - $time);
        out_pending = 1'b1;
        while (out_pending)
            @(progress);
    endtask

    // Sends host frame `frame` without waiting for a reply, so that the next
    // frame can follow it at once.
    task automatic send_nowait(input integer frame);
        if (frame < 0 || frame >= host_frames) begin
            $display("[%0t] phy: ERROR host frame %0d does not exist", $time, frame);
            errors = errors + 1;
            return;
        end
        transmit(frame);
    endtask

    // Sends host frame `frame` and waits for its reply, resending the same
    // frame after a time-out. Returns 0 when the reply came.
    task automatic send(input integer frame, output integer result);
        result = 1;
        if (frame < 0 || frame >= host_frames) begin
            $display("[%0t] phy: ERROR host frame %0d does not exist", $time, frame);
            errors = errors + 1;
            return;
        end

        awaiting_udp = is_udp(frame);
        if (awaiting_udp) begin
            for (int index = 0; index < 8; index++)
                awaiting_key[63 - index * 8 -: 8] = host_byte(frame, 46 + index);
            awaiting_source_port = {host_byte(frame, 34), host_byte(frame, 35)};
            for (int index = 0; index < 6; index++)
                awaiting_source[79 - index * 8 -: 8] = host_byte(frame, 6 + index);
            for (int index = 0; index < 4; index++)
                awaiting_source[31 - index * 8 -: 8] = host_byte(frame, 26 + index);
            command_port = {host_byte(frame, 36), host_byte(frame, 37)};
        end

        for (int attempt = 0; attempt < attempts; attempt++) begin
            longint deadline;
            reply_seen = 1'b0;
            awaiting = 1'b1;
            transmit(frame);
            deadline = $time + reply_timeout_ps;
            while (!reply_seen && $time < deadline)
                #(1_000_000);
            if (reply_seen) begin
                awaiting = 1'b0;
                result = 0;
                return;
            end
            $display("[%0t] phy: no reply to host frame %0d, attempt %0d", $time, frame, attempt + 1);
            retries = retries + 1;
        end
        awaiting = 1'b0;
        $display("[%0t] phy: ERROR host frame %0d never answered", $time, frame);
        errors = errors + 1;
    endtask

    // link state follows the PHY reset
    initial begin
        forever begin
            while (reset_n !== 1'b1)
                @(reset_n);
            link_up_time = $time + link_up_ps;
            progress = progress + 1;
            while (reset_n === 1'b1)
                @(reset_n);
            link_up_time = -1;
        end
    end

    // receive path into the image
    // The loop sets the pins and the clock at the early end of each skew
    // window. A rising pin reaches the image there, a falling pin at the
    // late end, and the clock its delay later. Only the time between pin and
    // clock counts at the registers, so every pin keeps the buffer's shortest
    // delay and the clock loses it. Both late changes are forked updates,
    // which cost Verilator less than delayed continuous assignments, and no
    // pulse here is shorter than its delay.
    logic [4:0] pins_early = 5'd0;
    logic [4:0] pins_out = 5'd0;
    logic       clock_early;
    logic       clock_out = 1'b0;

    localparam longint CLOCK_LATE_PS = RX_SKEW_PS + RX_CLOCK_DELAY_PS + CAPTURE_INSERTION_PS
                                       - PAD_SHORTEST_PS;
    localparam longint PINS_LATE_PS = 2 * RX_SKEW_PS + PAD_LONGEST_PS - PAD_SHORTEST_PS;

    assign {rx_control, rx_data} = pins_out;
    assign rx_clock = clock_out;

    // A falling pin must reach the image before the next nibble starts.
    initial begin
        longint high;
        longint short_half;
        high = HALF_PS;
        void'($value$plusargs("phy_rx_high_ps=%d", high));
        short_half = high < HALF_PS ? high : 2 * HALF_PS - high;
        if (short_half <= 0)
            $fatal(1, "phy: receive clock high time %0d ps outside the period", high);
        if (PINS_LATE_PS >= short_half - short_half / 100 || CLOCK_LATE_PS < 0)
            $fatal(1, "phy: receive skew, buffer delays or insertion outside what the model can show");
        if (high != HALF_PS)
            $display("phy: receive clock high for %0d ps of each %0d ps", high, 2 * HALF_PS);
    end

    task automatic pins_late(input logic [4:0] pins);
        #(PINS_LATE_PS);
        pins_out = pins;
    endtask

    task automatic clock_late(input logic level);
        #(CLOCK_LATE_PS);
        clock_out = level;
    endtask

    task automatic set_pins(input logic [4:0] pins);
        pins_out = pins_out | pins;
        if ((pins_early & ~pins) !== 5'd0)
            fork
                pins_late(pins);
            join_none
        pins_early = pins;
    endtask

    task automatic set_clock(input logic level);
        if (clock_early !== level)
            fork
                clock_late(level);
            join_none
        clock_early = level;
    endtask

    // nominal time `at`, skew window start
    task automatic drive_nibble(input longint at, input logic [4:0] pins, input logic level);
        if (at - RX_SKEW_PS > $time)
            #(at - RX_SKEW_PS - $time);
        set_pins(pins);
        set_clock(level);
    endtask

    initial begin : receive_path
        longint cycle;
        longint edge_fixed;
        longint half;
        integer position;
        integer idle;
        logic [7:0] value;
        logic valid;

        clock_early = 1'b0;
        cycle = 0;
        idle = 0;
        position = -1;
        edge_fixed = 1700 * 65536;
        forever begin
            half = clock_drift::period_fixed(HALF_PS,
                clock_drift::offset_ppb(cycle, drift_ppb, drift_sweep, drift_start));
            if (reset_n !== 1'b1) begin
                // A PHY in reset stops its clock, and the pins settle a
                // period after its last edge.
                set_clock(1'b0);
                #(2 * HALF_PS);
                set_pins(5'd0);
                position = -1;
                while (reset_n !== 1'b1)
                    @(reset_n);
                edge_fixed = $time * 65536;
            end

            if (position < 0 && out_pending && idle >= 12 && link_up_time >= 0 && $time >= link_up_time)
                position = 0;
            valid = position >= 0;
            value = valid ? out_bytes[position] : 8'h00;
            if (valid) begin
                position = position + 1;
                if (position == out_length) begin
                    position = -1;
                    out_pending = 1'b0;
                    progress = progress + 1;
                    idle = 0;
                end
            end else begin
                idle = idle + 1;
            end

            drive_nibble(edge_fixed >> 16, {valid, value[3:0]}, 1'b1);
            drive_nibble((edge_fixed + (rx_high_ps > 0 ? rx_high_ps * 65536 : half)) >> 16,
                         {valid, value[7:4]}, 1'b0);
            edge_fixed = edge_fixed + 2 * half;
            cycle = cycle + 1;
        end
    end

    // transmit path from the image
    logic [3:0] rise_nibble;
    logic       rise_control;
    logic [7:0] in_bytes [0:4095];
    integer     in_length = 0;
    integer     in_idle = 1000;
    reg         in_frame = 1'b0;

    // Anything sent before the image can have left reset is ignored.
    longint     quiet_until = 30_000_000;

    // A capture takes the pins as they were before its own time step, as a
    // register would.
    wire [4:0]  transmit_pins = {tx_control, tx_data};
    logic [4:0] pins_now;
    logic [4:0] pins_before;
    longint     pins_changed = -1;

    always @(transmit_pins) begin
        if (pins_changed != $time)
            pins_before = pins_now;
        pins_now = transmit_pins;
        pins_changed = $time;
    end

    function automatic logic [4:0] settled_pins();
        return (pins_changed == $time) ? pins_before : pins_now;
    endfunction

    // Transmit timing at the PHY pins. The PHY captures at each clock edge
    // delayed by its transmit delay, within its tolerance, so a change of the
    // data or control pins within the setup and hold of that capture, widened
    // by the image's pad skew and the trace mismatch, is an error. The hold
    // side is also widened by the duty cycle error of the image's transmit
    // clock, which the simulation does not make. The window runs from
    // TX_EARLIEST to TX_LATEST after each edge, and a change and an edge in
    // the same time step are taken in either order.
    localparam longint TX_EARLIEST = TX_CLOCK_DELAY_PS - TX_DELAY_TOLERANCE_PS - TX_SETUP_PS - TX_SKEW_PS;
    localparam longint TX_LATEST = TX_CLOCK_DELAY_PS + TX_DELAY_TOLERANCE_PS + TX_HOLD_PS + TX_SKEW_PS
                                   + TX_DUTY_PS;

    longint tx_edge_last = -1;
    longint tx_edge_before = -1;
    longint tx_change_last = -1;
    longint tx_least_setup = -1;
    longint tx_least_hold = -1;
    integer tx_timing_errors = 0;
    reg     tx_clock_before = 1'bx;

    // offset of a change from one clock edge, against the capture window
    task automatic tx_check(input longint offset);
        if (offset > TX_EARLIEST && offset < TX_LATEST) begin
            tx_timing_errors = tx_timing_errors + 1;
            errors = errors + 1;
            if (tx_timing_errors <= 5)
                $display("[%0t] phy: ERROR transmit pins change %0d ps after a clock edge, inside the capture window from %0d to %0d ps",
                         $time, offset, TX_EARLIEST, TX_LATEST);
        end else if (offset > -4 * HALF_PS && offset <= TX_EARLIEST) begin
            if (tx_least_setup < 0 || TX_EARLIEST - offset < tx_least_setup)
                tx_least_setup = TX_EARLIEST - offset;
        end else if (offset >= TX_LATEST && offset < 4 * HALF_PS) begin
            if (tx_least_hold < 0 || offset - TX_LATEST < tx_least_hold)
                tx_least_hold = offset - TX_LATEST;
        end
    endtask

    // The clock's high and low times at the PHY pins. The simulated tx_clock
    // has an exact duty cycle, and the delay line moves both edges of the
    // clock together, so the duty error and the difference between rising
    // and falling delays are added to RGMII's limit instead.
    localparam longint TX_PULSE_LIMIT = TX_CLOCK_PULSE_PS + TX_DUTY_PS + TX_EDGE_DIFFERENCE_PS;

    longint tx_least_high = -1;
    longint tx_least_low = -1;
    integer tx_pulse_errors = 0;

    task automatic tx_pulse(input longint width, input logic high);
        string level;
        level = high ? "high" : "low";
        if (width < TX_PULSE_LIMIT) begin
            tx_pulse_errors = tx_pulse_errors + 1;
            errors = errors + 1;
            if (tx_pulse_errors <= 5)
                $display("[%0t] phy: ERROR transmit clock %s for %0d ps, less than %0d ps",
                         $time, level, width, TX_PULSE_LIMIT);
        end
        if (high && (tx_least_high < 0 || width < tx_least_high))
            tx_least_high = width;
        if (!high && (tx_least_low < 0 || width < tx_least_low))
            tx_least_low = width;
    endtask

    always @(posedge tx_clock or negedge tx_clock) begin
        if ($time > 0 && (tx_clock_before === 1'b0 || tx_clock_before === 1'b1) &&
            tx_clock === ~tx_clock_before) begin
            if (tx_change_last >= 0 && $time - tx_change_last < 2 * HALF_PS)
                tx_check(tx_change_last - $time);
            if (tx_edge_last >= 0)
                tx_pulse($time - tx_edge_last, tx_clock_before);
            tx_edge_before = tx_edge_last;
            tx_edge_last = $time;
        end
        tx_clock_before = tx_clock;
    end

    always @(transmit_pins) begin
        if ($time > 0) begin
            if (tx_edge_last >= 0)
                tx_check($time - tx_edge_last);
            if (tx_edge_before >= 0)
                tx_check($time - tx_edge_before);
            tx_change_last = $time;
        end
    end

    // least margins of the run
    final begin
        if (tx_least_setup >= 0 && tx_least_hold >= 0)
            $display("phy: transmit capture margins %0d ps of setup and %0d ps of hold at the least, %0d violations",
                     tx_least_setup, tx_least_hold, tx_timing_errors);
        if (tx_least_high >= 0 && tx_least_low >= 0)
            $display("phy: transmit clock high for %0d ps and low for %0d ps at the least, limit %0d ps, %0d violations",
                     tx_least_high, tx_least_low, TX_PULSE_LIMIT, tx_pulse_errors);
    end

    // The rising edge takes the low nibble and the falling edge the high
    // nibble, each after the PHY's transmit delay.
    always @(posedge tx_clock) begin
        if (TX_CLOCK_DELAY_PS > 0)
            #(TX_CLOCK_DELAY_PS);
        {rise_control, rise_nibble} = settled_pins();
    end

    always @(negedge tx_clock) begin : byte_step
        logic       fall_control;
        logic [3:0] fall_nibble;
        if (TX_CLOCK_DELAY_PS > 0)
            #(TX_CLOCK_DELAY_PS);
        {fall_control, fall_nibble} = settled_pins();
        if ($time < quiet_until) begin
            in_frame = 1'b0;
            in_idle = 1000;
        end else if (rise_control === 1'b1) begin
            if (!in_frame) begin
                if (in_idle < 12 && $time > cut_allowed_until) begin
                    $display("[%0t] phy: ERROR inter-frame gap of %0d bytes", $time, in_idle);
                    errors = errors + 1;
                end
                in_frame = 1'b1;
                in_length = 0;
            end
            if (fall_control !== 1'b1 && $time > cut_allowed_until) begin
                $display("[%0t] phy: ERROR transmit error signalled in a frame", $time);
                errors = errors + 1;
            end
            if (in_length < 4096)
                in_bytes[in_length] = {fall_nibble, rise_nibble};
            in_length = in_length + 1;
        end else begin
            if (rise_control !== 1'b0 || fall_control !== 1'b0) begin
                $display("[%0t] phy: ERROR transmit control %b%b between frames", $time,
                         rise_control, fall_control);
                errors = errors + 1;
            end
            if (in_frame) begin
                in_frame = 1'b0;
                in_idle = 0;
                take_frame();
            end
            in_idle = in_idle + 1;
        end
    end

    function automatic logic [15:0] word_at(input integer index);
        return {in_bytes[index], in_bytes[index + 1]};
    endfunction

    task automatic fail(input string text);
        $display("[%0t] phy: ERROR %s", $time, text);
        errors = errors + 1;
    endtask

    // a damaged frame inside an allowed cut window
    task automatic fail_or_cut(input string text);
        if ($time <= cut_allowed_until) begin
            cut_frames = cut_frames + 1;
            $display("[%0t] phy: frame cut by a reset (%s)", $time, text);
        end else begin
            fail(text);
        end
    endtask

    task automatic allow_cut(input longint duration_us);
        cut_allowed_until = $time + duration_us * 1_000_000;
        cut_id_gap = 1'b1;
        $display("[%0t] phy: cut frames accepted for %0d us", $time, duration_us);
    endtask

    // Checks one transmitted frame and records its payload.
    task automatic take_frame();
        integer frame_length;
        integer ip_length;
        integer udp_length;
        integer payload_length;
        logic [31:0] crc;
        logic [31:0] sum;
        logic [31:0] fcs;
        logic [63:0] key;
        logic matched;
        logic dropped;
        string text;

        if (in_length > 4096) begin
            fail($sformatf("frame of %0d bytes", in_length));
            return;
        end
        if (in_length < 8) begin
            fail_or_cut($sformatf("frame of %0d bytes", in_length));
            return;
        end
        for (int index = 0; index < 7; index++) begin
            if (in_bytes[index] != 8'h55) begin
                fail_or_cut($sformatf("preamble byte %0d is %02x", index, in_bytes[index]));
                return;
            end
        end
        if (in_bytes[7] != 8'hD5) begin
            fail_or_cut($sformatf("start delimiter is %02x", in_bytes[7]));
            return;
        end
        frame_length = in_length - 8;
        if (frame_length < 64) begin
            fail_or_cut($sformatf("frame of %0d bytes with FCS is below 64", frame_length));
            return;
        end
        crc = 32'hFFFFFFFF;
        for (int index = 8; index < in_length - 4; index++)
            crc = crc32_byte(crc, in_bytes[index]);
        crc = ~crc;
        fcs = {in_bytes[in_length - 1], in_bytes[in_length - 2], in_bytes[in_length - 3],
               in_bytes[in_length - 4]};
        if (crc != fcs) begin
            fail_or_cut($sformatf("FCS %08x, expected %08x", fcs, crc));
            return;
        end

        // Ethernet, offsets from here on count from the destination MAC
        if (word_at(8 + 12) == 16'h0806) begin
            other_frames = other_frames + 1;
            $display("[%0t] phy: ARP frame from the image", $time);
            if (awaiting && !awaiting_udp)
                reply_seen = 1'b1;
            return;
        end
        if (word_at(8 + 12) != 16'h0800) begin
            fail($sformatf("EtherType %04x", word_at(8 + 12)));
            return;
        end

        // IPv4 header
        if (in_bytes[8 + 14] != 8'h45 || in_bytes[8 + 15] != 8'h00) begin
            fail($sformatf("IPv4 version, IHL or DSCP byte %02x %02x", in_bytes[8 + 14], in_bytes[8 + 15]));
            return;
        end
        ip_length = word_at(8 + 16);
        if (ip_length < 28 || 14 + ip_length > frame_length - 4) begin
            fail($sformatf("IPv4 total length %0d in a frame of %0d bytes", ip_length, frame_length));
            return;
        end
        if (14 + ip_length < 60 && frame_length - 4 != 60) begin
            fail($sformatf("short datagram padded to %0d bytes", frame_length - 4));
            return;
        end
        if (word_at(8 + 20) != 16'h4000 || in_bytes[8 + 22] != 8'd64) begin
            fail($sformatf("IPv4 flags %04x or TTL %0d", word_at(8 + 20), in_bytes[8 + 22]));
            return;
        end
        sum = 0;
        for (int index = 0; index < 20; index += 2)
            sum = sum + word_at(8 + 14 + index);
        if (ones_sum(sum) != 16'hFFFF) begin
            fail($sformatf("IPv4 header checksum %04x", word_at(8 + 24)));
            return;
        end
        if (last_ip_id < 0 ? word_at(8 + 18) != 0 : word_at(8 + 18) != ((last_ip_id + 1) & 16'hFFFF)) begin
            if (cut_id_gap && last_ip_id >= 0)
                $display("[%0t] phy: IPv4 identification %0d after %0d, accepted after a reset",
                         $time, word_at(8 + 18), last_ip_id);
            else if (!allow_id_gap || last_ip_id < 0)
                fail($sformatf("IPv4 identification %0d after %0d", word_at(8 + 18), last_ip_id));
        end
        if ($time > cut_allowed_until)
            cut_id_gap = 1'b0;
        last_ip_id = word_at(8 + 18);

        if (in_bytes[8 + 23] == 8'd1) begin
            other_frames = other_frames + 1;
            $display("[%0t] phy: ICMP datagram from the image", $time);
            if (awaiting && !awaiting_udp)
                reply_seen = 1'b1;
            return;
        end
        if (in_bytes[8 + 23] != 8'd17) begin
            fail($sformatf("IPv4 protocol %0d", in_bytes[8 + 23]));
            return;
        end

        // UDP header
        udp_length = word_at(8 + 38);
        if (udp_length != ip_length - 20) begin
            fail($sformatf("UDP length %0d in an IPv4 datagram of %0d", udp_length, ip_length));
            return;
        end
        if (word_at(8 + 40) != 16'h0000) begin
            fail($sformatf("UDP checksum %04x is not zero", word_at(8 + 40)));
            return;
        end
        if (command_port >= 0 && word_at(8 + 34) != command_port) begin
            fail($sformatf("UDP source port %0d, command port %0d", word_at(8 + 34), command_port));
            return;
        end
        payload_length = udp_length - 8;

        text = "";
        for (int index = 0; index < payload_length; index++)
            text = {text, $sformatf("%02x", in_bytes[8 + 42 + index])};
        if (payload_length >= 2 && word_at(8 + 42) == 16'h4356) begin
            if (payload_length != 48)
                fail($sformatf("report of %0d bytes", payload_length));
            for (int index = 0; index < 48; index++)
                last_report[index] = in_bytes[8 + 42 + index];
            last_report_time = $time;
            reports = reports + 1;
            if (observed != 0)
                $fdisplay(observed, "report %s", text);
            $display("[%0t] phy: report %0d %s", $time, reports, text);
        end else begin
            matched = 1'b0;
            if (awaiting && awaiting_udp && payload_length >= 12) begin
                for (int index = 0; index < 8; index++)
                    key[63 - index * 8 -: 8] = in_bytes[8 + 42 + 4 + index];
                if (word_at(8 + 42) == 16'h4352 && key == awaiting_key) begin
                    if (word_at(8 + 36) != awaiting_source_port)
                        fail($sformatf("reply to UDP port %0d, command came from %0d",
                                       word_at(8 + 36), awaiting_source_port));
                    if ({in_bytes[8], in_bytes[9], in_bytes[10], in_bytes[11], in_bytes[12], in_bytes[13],
                         in_bytes[8 + 30], in_bytes[8 + 31], in_bytes[8 + 32], in_bytes[8 + 33]}
                        != awaiting_source)
                        fail("reply not addressed to the MAC and IPv4 address of its command");
                    matched = 1'b1;
                end
            end
            dropped = drop_replies > 0;
            if (dropped) begin
                drop_replies = drop_replies - 1;
                if (observed != 0)
                    $fdisplay(observed, "dropped %s", text);
                $display("[%0t] phy: reply dropped %s", $time, text);
            end else begin
                replies = replies + 1;
                if (observed != 0 && !(quiet_replies && matched))
                    $fdisplay(observed, "reply %s", text);
                $display("[%0t] phy: reply %s", $time, text);
                if (matched) begin
                    for (int index = 0; index < payload_length && index < 1500; index++)
                        last_reply[index] = in_bytes[8 + 42 + index];
                    last_reply_length = payload_length;
                    reply_seen = 1'b1;
                end
            end
        end
        if (observed != 0)
            $fflush(observed);
    endtask

endmodule
