// Front-end link model
//
// Each trigger rise starts the frames of link_<k>.mem, one per 200 symbol
// times on four 8b/10b lanes with K28.5 between frames. Lane skews are whole
// bits, so the forwarded clock stays in the centre of every lane's bits.
// Each lane change is moved within the lane-to-clock skew and the untracked
// clock jitter of the I/O timing budget: a rising change to the early end of
// the window and a falling one to the late end, so the image's input registers
// are checked at both corners.
// The pins are shown as the image's registers see them. A lane reaches them
// after its input buffer, a rising change after the buffer's shortest delay
// and a falling one after its longest, and the clock after the image's clock
// insertion, the part of its path that the link PLL's feedback leaves out.
// stop() freezes the clock and the lanes while the front end's frame timer
// runs on, so the frames that fall in a stop are lost.
`timescale 1ps/1ps

module front_end_link_model #(
    parameter longint BIT_PS = 4000,
    parameter longint LANE_SKEW_PS = 600,
    parameter longint CAPTURE_INSERTION_PS = 587,
    parameter longint PAD_SHORTEST_PS = 587,
    parameter longint PAD_LONGEST_PS = 587,
    // The image's link_clock falling edge may sit this far from the middle of
    // its period. The bits it takes start this much later and end this much
    // earlier, so both corners of the falling capture are met in one run. The
    // bits of the rising edges grow by as much.
    parameter longint LINK_CLOCK_DUTY_PS = 200,
    parameter integer LANE1_SKEW_BITS = 2,
    parameter integer LANE2_SKEW_BITS = 5,
    parameter integer LANE3_SKEW_BITS = 3,
    parameter integer SYMBOLS_PER_FRAME = 200,
    parameter integer FRAME_BYTES = 520
) (
    input  wire       trigger,
    input  wire       mode,
    output reg        clock,
    output wire [3:0] data
);

    import line_code_8b10b::*;

    localparam integer RING = 64;
    localparam integer SYMBOLS_AHEAD = 8;

    // settings, overridden by plusargs
    string  case_dir = ".";
    longint latency_ps = 20_000_000;
    longint drift_ppb = 100_000;
    longint drift_sweep_bits = 500_000;
    longint drift_start_bits = 125_000;
    integer errors = 0;
    longint flip_symbol = -1;

    // emitted code groups per lane, and the running disparity after each
    logic [9:0] ring [0:3][0:RING-1];
    logic       ring_disparity [0:3][0:RING-1];
    longint produced = 0;
    longint lane_symbol [0:3];

    // stop control
    reg     stopped = 1'b0;
    longint time_shift = 0;
    longint skip_symbols = 0;

    // The producer and the serializer wait on this count of the changes they
    // look for. Verilator keeps a list of waiting processes per distinct
    // condition and visits every list in every pass, so one shared variable
    // is cheaper than a wait on each condition.
    integer progress = 0;

    // trigger and ping state
    integer triggers = 0;
    reg     start_pending = 1'b0;
    longint start_time = 0;
    integer pending_index = 0;
    integer file = 0;
    reg     ping_active = 1'b0;
    longint content = 0;
    longint ping_origin = 0;
    integer ping_index = 0;
    integer frames_sent = 0;
    reg     frame_loaded = 1'b0;
    longint frame_read_at = -1;
    reg     keep_frame = 1'b0;
    logic [7:0] frame [0:FRAME_BYTES-1];
    logic [3:0] disparity = 4'b0000;

    // marker time of sample 0 of each ping, for the report latency check
    localparam integer MAX_PINGS = 4096;
    longint first_frame_time [0:MAX_PINGS-1];

    initial begin
        string text;
        longint value;
        if ($value$plusargs("case=%s", text))
            case_dir = text;
        if ($value$plusargs("link_latency_us=%d", value))
            latency_ps = value * 1_000_000;
        if ($value$plusargs("link_drift_ppm=%d", value))
            drift_ppb = value * 1000;
        if ($value$plusargs("link_drift_start_bits=%d", value))
            drift_start_bits = value;
        if ($value$plusargs("link_flip_symbol=%d", value))
            flip_symbol = value;
        for (int lane = 0; lane < 4; lane++)
            lane_symbol[lane] = 0;
        for (int ping = 0; ping < MAX_PINGS; ping++)
            first_frame_time[ping] = -1;
    end

    function automatic integer lane_skew(input integer lane);
        case (lane)
            0: return 0;
            1: return LANE1_SKEW_BITS;
            2: return LANE2_SKEW_BITS;
            default: return LANE3_SKEW_BITS;
        endcase
    endfunction

    // trigger input
    always @(posedge trigger) begin
        start_pending = 1'b1;
        start_time = $time + latency_ps;
        pending_index = triggers;
        triggers = triggers + 1;
        $display("[%0t] link: trigger %0d, fe_mode_p %b", $time, pending_index, mode);
    end

    // Stops the forwarded clock and the lanes for `duration` picoseconds.
    task automatic stop(input longint duration);
        $display("[%0t] link: clock stopped for %0d ps", $time, duration);
        stopped = 1'b1;
        progress = progress + 1;
        #(duration);
        time_shift = time_shift + duration;
        skip_symbols = skip_symbols + duration / (10 * BIT_PS);
        stopped = 1'b0;
        progress = progress + 1;
        $display("[%0t] link: clock restarted", $time);
    endtask

    // Lane 0's next symbol becomes a frame marker. The symbols produced
    // ahead of it are thrown away and the frame timer restarts there, so the
    // frame on the wire is cut and the next frame of the file follows. The
    // other lanes lag lane 0 by less than a symbol, so none of them has
    // started the symbols that are replaced. Returns the symbol number of the
    // marker, or -1 when no ping is being sent.
    function automatic longint restart_frame();
        longint next;
        if (!ping_active)
            return -1;
        next = lane_symbol[0] + 1;
        content = content - (produced - next);
        produced = next;
        progress = progress + 1;
        for (int lane = 0; lane < 4; lane++)
            disparity[lane] = ring_disparity[lane][(next - 1) % RING];
        ping_origin = content;
        if (frame_read_at >= next) begin
            keep_frame = frame_loaded;
            frames_sent = frames_sent - (frame_loaded ? 1 : 0);
        end
        $display("[%0t] link: frame restarted at symbol %0d", $time, next);
        return next;
    endfunction

    task automatic read_frame();
        integer count;
        logic [31:0] value;
        frame_loaded = 1'b0;
        for (int index = 0; index < FRAME_BYTES; index++) begin
            count = $fscanf(file, "%h", value);
            if (count != 1) begin
                if (index != 0) begin
                    $display("[%0t] link: ERROR link_%0d.mem ends inside frame %0d",
                             $time, ping_index, frames_sent);
                    errors = errors + 1;
                end
                $fclose(file);
                file = 0;
                ping_active = 1'b0;
                $display("[%0t] link: ping %0d done, %0d frames", $time, ping_index, frames_sent);
                return;
            end
            frame[index] = value[7:0];
        end
        frame_loaded = 1'b1;
    endtask

    task automatic open_ping(input integer index);
        string path;
        if (file != 0)
            $fclose(file);
        path = $sformatf("%s/link_%0d.mem", case_dir, index);
        file = $fopen(path, "r");
        ping_index = index;
        frames_sent = 0;
        frame_loaded = 1'b0;
        ping_active = (file != 0);
        ping_origin = content;
        if (file == 0)
            $display("[%0t] link: no %s, front end sends idles", $time, path);
    endtask

    // symbol producer, a few symbols ahead of lane 0
    initial begin : producer
        longint offset;
        logic [7:0] value;
        logic control;
        logic [10:0] encoded;
        forever begin
            while (produced >= lane_symbol[0] + SYMBOLS_AHEAD)
                @(progress);

            if (skip_symbols > 0) begin
                // a frame cut by the stop is not resumed, and frames whose
                // slot began inside the stop are read and dropped
                frame_loaded = 1'b0;
                while (skip_symbols > 0) begin
                    if (ping_active && (content - ping_origin) % SYMBOLS_PER_FRAME == 0) begin
                        read_frame();
                        frame_loaded = 1'b0;
                    end
                    content = content + 1;
                    skip_symbols = skip_symbols - 1;
                end
            end

            if (start_pending && $time + (produced - lane_symbol[0]) * 10 * BIT_PS >= start_time) begin
                start_pending = 1'b0;
                open_ping(pending_index);
            end

            for (int lane = 0; lane < 4; lane++) begin
                control = 1'b1;
                value = K28_5;
                if (ping_active) begin
                    offset = (content - ping_origin) % SYMBOLS_PER_FRAME;
                    if (offset == 0 && lane == 0) begin
                        if (keep_frame)
                            keep_frame = 1'b0;
                        else
                            read_frame();
                        frame_read_at = produced;
                        if (frame_loaded && frames_sent == 0 && ping_index < MAX_PINGS)
                            first_frame_time[ping_index] = $time + (produced - lane_symbol[0]) * 10 * BIT_PS;
                        if (frame_loaded)
                            frames_sent = frames_sent + 1;
                    end
                    if (frame_loaded && offset == 0) begin
                        value = K27_7;
                    end else if (frame_loaded && offset <= FRAME_BYTES / 4) begin
                        control = 1'b0;
                        value = frame[(offset - 1) * 4 + lane];
                    end
                end
                encoded = encode(value, control, disparity[lane]);
                disparity[lane] = encoded[10];
                ring_disparity[lane][produced % RING] = encoded[10];
                // fault injection: one flipped bit makes a code or disparity error
                if (lane == 0 && produced == flip_symbol)
                    encoded[4] = ~encoded[4];
                ring[lane][produced % RING] = encoded[9:0];
            end
            content = content + 1;
            produced = produced + 1;
        end
    end

    // The serializer sets the lanes at the early end of each skew window. A
    // rising change reaches the pins there and a falling one at the late
    // end, through a delayed update that is started only when a lane falls.
    // Only the time between lane and clock counts at the registers, so every
    // lane keeps the buffer's shortest delay and the clock loses it.
    logic [3:0] lanes;
    logic [3:0] pins = 4'h0;

    assign data = pins;

    localparam longint FALL_LATE_PS = 2 * LANE_SKEW_PS + PAD_LONGEST_PS - PAD_SHORTEST_PS;
    localparam longint CLOCK_LATE_PS = CAPTURE_INSERTION_PS - PAD_SHORTEST_PS;

    initial
        if (CLOCK_LATE_PS < 0 || FALL_LATE_PS >= BIT_PS - 2 * LINK_CLOCK_DUTY_PS)
            $fatal(1, "link: insertion, buffer delays or skew outside what the model can show");

    task automatic fall_late(input logic [3:0] value);
        #(FALL_LATE_PS);
        pins = value;
    endtask

    task automatic clock_late(input logic level);
        #(CLOCK_LATE_PS);
        clock = level;
    endtask

    // The level is a task argument, because a forked call's arguments are
    // read only when the new process first runs, after the serializer has
    // moved on to the next bit. A clock that is not late is set at once,
    // because the simulation is built to stop on a #0 delay.
    task automatic clock_edge(input logic level);
        if (CLOCK_LATE_PS == 0)
            clock = level;
        else
            fork
                clock_late(level);
            join_none
    endtask

    // Serializer and forwarded clock. Lane k sends bit n - skew(k) at the
    // boundary of bit n, and the clock rises in the centre of even bits. The
    // drift is updated every 1024 bits.
    initial begin : serializer
        longint bit_index;
        longint edge_fixed;
        longint period;
        longint target;
        longint duty_shift;
        longint lane_bit;
        logic [9:0] code;
        logic [3:0] next_data;

        lanes = 4'h0;
        clock = 1'b0;
        bit_index = 0;
        edge_fixed = 1000 * 65536;
        period = clock_drift::period_fixed(BIT_PS,
            clock_drift::offset_ppb(0, drift_ppb, drift_sweep_bits, drift_start_bits));
        forever begin
            // bit boundary, from the early end of its skew window
            duty_shift = (bit_index % 2 == 1) ? LINK_CLOCK_DUTY_PS : -LINK_CLOCK_DUTY_PS;
            target = (edge_fixed >> 16) + time_shift - LANE_SKEW_PS + duty_shift;
            if (target > $time) #(target - $time);
            while (stopped) begin
                while (stopped)
                    @(progress);
                target = (edge_fixed >> 16) + time_shift - LANE_SKEW_PS + duty_shift;
                if (target > $time) #(target - $time);
            end
            next_data = lanes;
            for (int lane = 0; lane < 4; lane++) begin
                lane_bit = bit_index - lane_skew(lane);
                if (lane_bit >= 0) begin
                    if (lane_bit % 10 == 0) begin
                        lane_symbol[lane] = lane_bit / 10;
                        if (lane == 0)
                            progress = progress + 1;
                    end
                    code = ring[lane][(lane_bit / 10) % RING];
                    next_data[lane] = code[9 - lane_bit % 10];
                end
            end
            pins = pins | next_data;
            if ((lanes & ~next_data) !== 4'h0)
                fork
                    fall_late(next_data);
                join_none
            lanes = next_data;

            // bit centre
            target = ((edge_fixed + period / 2) >> 16) + time_shift;
            if (target > $time) #(target - $time);
            while (stopped) begin
                while (stopped)
                    @(progress);
                target = ((edge_fixed + period / 2) >> 16) + time_shift;
                if (target > $time) #(target - $time);
            end
            clock_edge(bit_index % 2 == 0);

            edge_fixed = edge_fixed + period;
            bit_index = bit_index + 1;
            if (bit_index % 1024 == 0)
                period = clock_drift::period_fixed(BIT_PS,
                    clock_drift::offset_ppb(bit_index, drift_ppb, drift_sweep_bits, drift_start_bits));
        end
    end

endmodule
