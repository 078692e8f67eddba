// Ping sequencer unit test: ping starts, period stretch, drop paths, slot
// table and PPS stamps, against behavioural stand-ins for the other units
`timescale 1ps/1ps
`default_nettype none
module ping_sequencer_tb;
    localparam integer CELL   = 61440;
    localparam integer SAMPLE = 960;
    localparam integer PINGS  = 20;

    reg core_clock = 1'b0;
    reg core_reset = 1'b1;
    always #4167 core_clock = !core_clock;

    // settings
    reg         run = 1'b0;
    reg         transmit_enable = 1'b1;
    reg  [31:0] ping_period = 32'd2000;
    reg  [7:0]  record_cells = 8'd2;
    reg  [6:0]  window_start = 7'd0;
    reg  [4:0]  window_length = 5'd1;
    reg  [15:0] sound_speed = 16'd24000;
    reg  [15:0] mounting_angle = 16'h1234;
    reg  [31:0] pps_period = 32'd300000;
    reg  [31:0] pps_tolerance = 32'd3000;
    reg         slip_clear = 1'b0;
    reg         pps = 1'b0;

    // stand-in unit outputs
    reg         link_ping_started = 1'b0;
    reg  [15:0] link_ping_number = 16'd0;
    reg         link_ping_complete = 1'b0;
    reg         link_ping_error = 1'b0;
    reg  [2:0]  link_error_cause = 3'd0;
    reg         link_sample_valid = 1'b0;
    reg  [6:0]  link_sample_element = 7'd0;
    reg  [12:0] link_sample_index = 13'd0;
    reg         link_stopped = 1'b0;
    reg         quantizer_overrun = 1'b0;
    reg         energy_valid = 1'b0;
    reg  [6:0]  energy_cell = 7'd0;
    wire        mac_idle;
    reg         surface_ready = 1'b0;
    reg  [1:0]  bank_write_idle = 2'b11;
    reg  [1:0]  bank_replay_parity_error = 2'b00;
    reg  [1:0]  bank_ready = 2'b11;
    reg  [1:0]  bank_peer_reset = 2'b00;
    wire        solver_busy;

    // design outputs
    wire        pinging, pps_locked, pps_slip, fe_trigger, fe_mode;
    wire        link_arm, link_abort, ping_start, write_bank, replay_bank, solver_start;
    wire [13:0] link_record_samples;
    wire [1:0]  write_slot, partner_slot;
    wire [7:0]  partner_cells;
    wire [6:0]  active_window_start;
    wire [4:0]  active_window_length;
    wire [1:0]  bank_write_start, bank_write_stop, bank_replay_start, bank_replay_stop;
    wire [19:0] bank_write_base, bank_replay_base, bank_replay_words;
    wire [31:0] context_ping_count, context_pps_seconds, context_pps_cycles, context_interval;
    wire [15:0] context_flags;
    wire [7:0]  context_window_start, context_window_length;
    wire [15:0] context_sound_speed, context_mounting, context_front_end_ping;

    ping_sequencer dut (
        .core_clock(core_clock), .core_reset(core_reset),
        .run(run), .transmit_enable(transmit_enable), .ping_period(ping_period),
        .record_cells(record_cells), .window_start(window_start), .window_length(window_length),
        .sound_speed(sound_speed), .mounting_angle(mounting_angle),
        .pps_period(pps_period), .pps_tolerance(pps_tolerance), .slip_clear(slip_clear),
        .window_mode(1'b0), .bottom_threshold(32'd0), .configuration_valid(1'b1),
        .ping_register_hold(1'b0), .start_count(7'd0),
        .pinging(pinging), .pps_locked(pps_locked), .pps_slip(pps_slip),
        .hold_write(1'b0), .hold_read(1'b0), .hold_address(16'd0), .hold_write_data(32'd0),
        .hold_done(), .hold_status(), .hold_read_data(),
        .held_valid(), .held_ping(), .held_bank(), .held_slot(), .held_record_cells(),
        .context_read_slot(2'd0), .context_read_index(3'd0), .context_read_word(),
        .pps(pps), .fe_trigger(fe_trigger), .fe_mode(fe_mode),
        .link_arm(link_arm), .link_record_samples(link_record_samples), .link_abort(link_abort),
        .link_ping_started(link_ping_started), .link_ping_number(link_ping_number),
        .link_ping_complete(link_ping_complete), .link_ping_error(link_ping_error),
        .link_error_cause(link_error_cause),
        .link_sample_valid(link_sample_valid), .link_sample_element(link_sample_element),
        .link_sample_index(link_sample_index), .link_stopped(link_stopped),
        .ping_start(ping_start), .ping_take(), .mac_ping_start(), .binning_ping_start(), .mac_abort(),
        .write_slot(write_slot), .partner_slot(partner_slot),
        .partner_cells(partner_cells),
        .active_window_start(active_window_start), .active_window_length(active_window_length),
        .quantizer_overrun(quantizer_overrun), .energy_valid(energy_valid), .energy_cell(energy_cell),
        .energy_value(52'd0),
        .mac_idle(mac_idle), .surface_ready(surface_ready),
        .write_bank(write_bank), .replay_bank(replay_bank),
        .bank_write_start(bank_write_start), .bank_write_stop(bank_write_stop),
        .bank_write_base(bank_write_base), .bank_write_idle(bank_write_idle),
        .bank_replay_start(bank_replay_start), .bank_replay_stop(bank_replay_stop),
        .bank_replay_base(bank_replay_base), .bank_replay_words(bank_replay_words),
        .bank_replay_parity_error(bank_replay_parity_error),
        .bank_ready(bank_ready), .bank_peer_reset(bank_peer_reset), .link_reset_request(1'b0),
        .solver_start(solver_start),
        .context_ping_count(context_ping_count), .context_pps_seconds(context_pps_seconds),
        .context_pps_cycles(context_pps_cycles), .context_interval(context_interval),
        .context_flags(context_flags),
        .context_window_start(context_window_start), .context_window_length(context_window_length),
        .context_sound_speed(context_sound_speed), .context_mounting(context_mounting),
        .context_front_end_ping(context_front_end_ping), .solver_busy(solver_busy));

    // Core clock edges are numbered. A signal read at an edge is the value
    // the edge samples, so fe_trigger read high at edge k is on the pin
    // from edge k, and pps read high is the edge that counts for PPS.
    reg [63:0] edge_index = 64'd0;
    always @(posedge core_clock)
        edge_index <= edge_index + 64'd1;

    integer errors = 0;

    task fail(input [8*72-1:0] message);
        begin
            $display("%0d FAIL: %0s", edge_index, message);
            errors = errors + 1;
        end
    endtask

    // per-ping scenario, set before the ping starts
    integer silent        [0:PINGS-1];   // front end never sends sample 0
    integer error_sample  [0:PINGS-1];   // link error at this sample, -1 none
    integer error_code    [0:PINGS-1];
    integer stop_sample   [0:PINGS-1];   // link clock stops at this sample
    integer overrun_sample[0:PINGS-1];
    integer reset_sample  [0:PINGS-1];   // SRAM peer reset at this sample
    integer parity_sample [0:PINGS-1];
    integer expect_flags  [0:PINGS-1];   // bits 0 to 6 and 9 to 13
    integer expect_stretch[0:PINGS-1];

    // observed per ping
    reg [63:0] start_edge [0:PINGS-1];
    integer    started = 0;
    integer    reports = 0;

    // link, quantizer, MAC and binning stand-ins
    integer    link_ping = -1;
    integer    link_sample = 0;
    reg [63:0] link_next = 64'd0;
    reg        link_running = 1'b0;
    reg [63:0] energy_due = 64'hFFFFFFFFFFFFFFFF;
    integer    energy_cell_due = 0;
    reg [63:0] mac_busy_until = 64'd0;
    reg [63:0] surface_due = 64'hFFFFFFFFFFFFFFFF;
    integer    window_last_cell = 0;
    integer    stop_left = 0;
    integer    ready_left = 0;
    integer    front_end_number = 100;

    assign mac_idle = edge_index >= mac_busy_until;

    always @(posedge core_clock) begin
        #1;
        link_ping_started  = 1'b0;
        link_ping_complete = 1'b0;
        link_ping_error    = 1'b0;
        link_sample_valid  = 1'b0;
        quantizer_overrun  = 1'b0;
        energy_valid       = 1'b0;
        surface_ready      = 1'b0;
        bank_peer_reset    = 2'b00;
        bank_replay_parity_error = 2'b00;

        if (stop_left > 0) begin
            stop_left = stop_left - 1;
            link_stopped = stop_left != 0;
        end
        if (ready_left > 0) begin
            ready_left = ready_left - 1;
            if (ready_left == 0)
                bank_ready = 2'b11;
        end

        if (ping_start) begin
            // the quantizer and binning clear at a ping start
            energy_due  = 64'hFFFFFFFFFFFFFFFF;
            surface_due = 64'hFFFFFFFFFFFFFFFF;
            window_last_cell = window_start + window_length - 1;
        end

        if (link_arm) begin
            link_ping    = started;
            link_sample  = -1;
            link_running = !silent[link_ping];
            link_next    = edge_index + 64'd2000;
        end
        if (link_abort)
            link_running = 1'b0;

        if (link_running && edge_index >= link_next) begin
            if (link_sample == -1) begin
                link_ping_started = 1'b1;
                link_ping_number  = front_end_number;
                front_end_number  = front_end_number + 1;
                link_sample       = 0;
                link_next         = edge_index + 64'd10;
            end else if (link_sample == error_sample[link_ping]) begin
                link_ping_error  = 1'b1;
                link_error_cause = error_code[link_ping];
                link_running     = 1'b0;
            end else if (link_sample == stop_sample[link_ping]) begin
                link_stopped = 1'b1;
                stop_left    = 5000;
                link_running = 1'b0;
            end else begin
                if (link_sample == overrun_sample[link_ping])
                    quantizer_overrun = 1'b1;
                if (link_sample == reset_sample[link_ping]) begin
                    bank_peer_reset = 2'b01;
                    bank_ready      = 2'b00;
                    ready_left      = 200;
                end
                if (link_sample == parity_sample[link_ping])
                    bank_replay_parity_error[!write_bank] = 1'b1;
                link_sample_valid   = 1'b1;
                link_sample_element = 7'd127;
                link_sample_index   = link_sample;
                if (link_sample % 64 == 63) begin
                    energy_due      = edge_index + 64'd8192;
                    energy_cell_due = link_sample / 64;
                end
                link_sample = link_sample + 1;
                link_next   = edge_index + SAMPLE;
                if (link_sample == record_cells * 64) begin
                    link_ping_complete = 1'b1;
                    link_running       = 1'b0;
                end
            end
        end

        if (edge_index == energy_due) begin
            energy_valid    = 1'b1;
            energy_cell     = energy_cell_due;
            bank_write_idle[write_bank] = 1'b0;
            mac_busy_until  = edge_index + 64'd49152;
            if (energy_cell_due == window_last_cell)
                surface_due = mac_busy_until;
        end
        if (edge_index == energy_due + 64'd40)
            bank_write_idle = 2'b11;
        if (edge_index == surface_due)
            surface_ready = 1'b1;
    end

    // solver stand-in
    reg [63:0] solver_until = 64'd0;
    assign solver_busy = edge_index < solver_until;

    // PPS pad: pulses 100 us long at the listed times (in core edges)
    integer    pps_count = 0;
    reg [63:0] pps_times [0:31];
    integer    pps_next = 0;

    always @(posedge core_clock) begin
        if (pps_next < pps_count && edge_index + 64'd1 == pps_times[pps_next]) begin
            // rise between edges, so the next edge is the first to sample it
            #2000 pps = 1'b1;
            #100_000_000 pps = 1'b0;
            pps_next = pps_next + 1;
        end
    end

    // PPS reference on absolute edges. A ping belongs to the second that is
    // current at its start: an edge counts from the edge that sampled it,
    // and a virtual edge from the edge after its tolerance ran out.
    reg [63:0] second_time [0:63];
    reg [63:0] second_declared [0:63];
    integer    second_number [0:63];
    integer    second_virtual [0:63];
    integer    seconds_listed = 0;
    integer    reference_locked = 0;
    integer    reference_seconds = 0;
    reg [63:0] reference_expected = 64'd0;
    integer    chain_length = 0;
    reg [63:0] chain_last = 64'd0;
    reg [63:0] slip_time [0:15];
    integer    slips_listed = 0;
    reg [63:0] clear_time = 64'd0;
    reg        pps_before = 1'b0;

    task add_second(input [63:0] when, input integer number, input integer is_virtual);
        begin
            second_time[seconds_listed]     = when;
            second_declared[seconds_listed] = edge_index;
            second_number[seconds_listed]  = number;
            second_virtual[seconds_listed] = is_virtual;
            seconds_listed = seconds_listed + 1;
        end
    endtask

    function in_window(input [63:0] gap);
        in_window = gap + pps_tolerance >= pps_period && gap <= pps_period + pps_tolerance;
    endfunction

    always @(posedge core_clock) begin
        if (slip_clear)
            clear_time = edge_index;
        if (reference_locked && edge_index > reference_expected + pps_tolerance) begin
            reference_seconds = reference_seconds + 1;
            add_second(reference_expected, reference_seconds, 1);
            slip_time[slips_listed] = edge_index;
            slips_listed = slips_listed + 1;
            reference_expected = reference_expected + pps_period;
        end
        if (pps && !pps_before) begin
            if (reference_locked && edge_index + pps_tolerance >= reference_expected &&
                edge_index <= reference_expected + pps_tolerance) begin
                reference_seconds = reference_seconds + 1;
                add_second(edge_index, reference_seconds, 0);
                reference_expected = edge_index + pps_period;
                chain_length = 0;
            end else if (chain_length == 0 || !in_window(edge_index - chain_last)) begin
                chain_length = 1;
                chain_last = edge_index;
            end else if (chain_length == 1) begin
                chain_length = 2;
                chain_last = edge_index;
            end else begin
                if (reference_locked) begin
                    slip_time[slips_listed] = edge_index;
                    slips_listed = slips_listed + 1;
                end
                reference_locked = 1;
                reference_seconds = 0;
                add_second(edge_index, 0, 0);
                reference_expected = edge_index + pps_period;
                chain_length = 0;
            end
        end
        pps_before = pps;
    end

    // starts and their checks
    reg        trigger_before = 1'b0;
    reg [63:0] trigger_rise = 64'd0;
    integer    ping;
    integer    previous_clean [0:PINGS];
    integer    window_end;
    integer    partner_good;
    integer    ping_period_at_start [0:PINGS-1];
    integer    window_at_start [0:PINGS-1];

    always @(posedge core_clock) begin
        if (fe_trigger && !trigger_before) begin
            ping = started;
            started = started + 1;
            start_edge[ping] = edge_index;
            trigger_rise = edge_index;
            ping_period_at_start[ping] = ping_period;
            window_at_start[ping] = window_start;
            if (!ping_start || !link_arm)
                fail("fe_trigger without ping_start and link_arm");
            if (write_bank !== ping[0] || replay_bank !== !ping[0] || write_slot !== {ping[0], 1'b0})
                fail("bank or slot choice");
            if (bank_write_start !== (2'b01 << ping[0]) || bank_write_base !== 20'h00000)
                fail("write stream start");
            window_end = window_start + window_length;
            partner_good = ping > 0 && previous_clean[ping] && window_end <= record_cells;
            if (partner_cells !== (partner_good ? record_cells : 0))
                fail("partner cells");
            if (ping > 0 && partner_slot !== {!ping[0], 1'b0})
                fail("partner slot");
            if (bank_replay_start[!ping[0]] !== partner_good ||
                bank_replay_stop[!ping[0]] !== !partner_good || bank_replay_stop[ping[0]] !== 1'b1)
                fail("replay stream commands");
            if (partner_good && (bank_replay_base !== 20'h00000 ||
                                 bank_replay_words !== {partner_cells, 12'd0}))
                fail("replay base or length");
            if (link_record_samples !== record_cells * 64)
                fail("record samples");
        end else if (ping_start) begin
            fail("ping_start without a fe_trigger rise");
        end
        if (!fe_trigger && trigger_before && edge_index - trigger_rise != SAMPLE)
            fail("fe_trigger not high for one sample time");
        trigger_before = fe_trigger;
    end

    // checks at each report
    integer    report_ping;
    integer    flags_seen;
    integer    index;
    reg [63:0] start;
    integer    expected_seconds;
    reg [63:0] expected_cycles;
    integer    expected_stamp_flag;
    integer    expected_slip;

    always @(posedge core_clock) begin
        if (solver_start) begin
            report_ping = context_ping_count;
            if (report_ping != reports)
                fail("report out of order or missing");
            reports = reports + 1;
            solver_until = edge_index + 64'd3000;
            flags_seen = context_flags;
            $display("report %0d: flags %h interval %0d pps %0d/%0d front end %0d", report_ping,
                     context_flags, context_interval, context_pps_seconds, context_pps_cycles,
                     context_front_end_ping);
            if ((flags_seen & 16'h3E7F) != expect_flags[report_ping]) begin
                $display("  expected flags %h", expect_flags[report_ping]);
                fail("report flags");
            end
            if (report_ping > 0 && context_interval != start_edge[report_ping] - start_edge[report_ping - 1])
                fail("interval differs from the observed starts");
            if (report_ping > 0 && !expect_stretch[report_ping] &&
                context_interval != ping_period_at_start[report_ping - 1] * 120)
                fail("interval differs from the period");
            if (report_ping == 0 && context_interval != 0)
                fail("first interval not 0");
            if (context_window_start != window_at_start[report_ping] ||
                context_sound_speed != 16'd24000 || context_mounting != 16'h1234)
                fail("context settings");

            // stamp against the reference
            start = start_edge[report_ping];
            expected_seconds = 0;
            expected_cycles = 64'd0;
            expected_stamp_flag = 1;
            for (index = 0; index < seconds_listed; index = index + 1)
                if (second_declared[index] <= start) begin
                    expected_seconds = second_number[index];
                    expected_cycles = start - second_time[index];
                    expected_stamp_flag = second_virtual[index];
                end
            if (context_pps_seconds != expected_seconds || context_pps_cycles != expected_cycles ||
                context_flags[7] != expected_stamp_flag) begin
                $display("  expected stamp %0d/%0d flag %0d", expected_seconds, expected_cycles,
                         expected_stamp_flag);
                fail("PPS stamp");
            end
            // slips at or before the start and not cleared since
            expected_slip = 0;
            for (index = 0; index < slips_listed; index = index + 1)
                if (slip_time[index] <= start &&
                    (clear_time == 0 || clear_time >= start || slip_time[index] > clear_time))
                    expected_slip = 1;
            if (context_flags[8] != expected_slip)
                fail("slip flag");
        end
    end

    // scenario
    task expect_ping(input integer number, input integer flags, input integer clean);
        begin
            expect_flags[number] = flags;
            previous_clean[number + 1] = clean;
        end
    endtask

    integer limit;
    integer start_delay;

    initial begin
        for (index = 0; index < PINGS; index = index + 1) begin
            silent[index] = 0;
            error_sample[index] = -1;
            error_code[index] = 0;
            stop_sample[index] = -1;
            overrun_sample[index] = -1;
            reset_sample[index] = -1;
            parity_sample[index] = -1;
            expect_flags[index] = 0;
            expect_stretch[index] = 0;
            previous_clean[index] = 1;
        end
        previous_clean[0] = 0;

        // PPS: locked from the third edge, a glitch, a missing edge, then a
        // phase jump that takes three rejected edges to follow
        pps_times[0]  = 64'd50000;
        pps_times[1]  = 64'd350000;
        pps_times[2]  = 64'd650000;
        pps_times[3]  = 64'd950500;
        pps_times[4]  = 64'd1070000;
        pps_times[5]  = 64'd1249000;
        pps_times[6]  = 64'd1852000;
        pps_times[7]  = 64'd2150000;
        pps_times[8]  = 64'd2550000;
        pps_times[9]  = 64'd2850000;
        pps_times[10] = 64'd3150000;
        pps_times[11] = 64'd3450000;
        pps_times[12] = 64'd3750000;
        pps_times[13] = 64'd4050000;
        pps_times[14] = 64'd4350000;
        pps_times[15] = 64'd4650000;
        pps_count = 16;

        // pings, 240,000 cycles apart unless stretched
        expect_ping(0, 16'h0002, 1);
        expect_ping(1, 16'h0000, 1);
        expect_ping(2, 16'h0000, 1);
        error_sample[3] = 10; error_code[3] = 3;
        expect_ping(3, 16'h1801, 0);              // CRC drop inside the window
        expect_ping(4, 16'h0002, 1);              // partner dropped
        error_sample[5] = 100; error_code[5] = 5;
        expect_ping(5, 16'h0000, 0);              // drop after the window closed
        expect_ping(6, 16'h0002, 1);
        silent[7] = 1;
        expect_ping(7, 16'h3001, 0);              // no sample 0
        expect_ping(8, 16'h0002, 1);
        overrun_sample[9] = 5;
        expect_ping(9, 16'h3801, 0);              // quantizer overrun
        stop_sample[10] = 20;
        expect_ping(10, 16'h3003, 0);             // link stopped, partner dropped
        reset_sample[11] = 30;
        expect_ping(11, 16'h0202, 0);             // SRAM reset, partner dropped
        expect_ping(12, 16'h0002, 1);             // partner dropped
        parity_sample[13] = 40;
        expect_ping(13, 16'h0400, 1);             // parity error with a partner
        expect_ping(14, 16'h0000, 1);             // takes a period shorter than a ping
        expect_ping(15, 16'h0040, 1);
        expect_stretch[15] = 1;
        expect_ping(16, 16'h0046, 1);             // window beyond the record
        expect_stretch[16] = 1;
        expect_ping(17, 16'h0000, 1);
        expect_ping(18, 16'h0000, 1);

        repeat (10) @(posedge core_clock);
        #1 core_reset = 1'b0;
        // The first start is placed so that ping 6 starts inside the
        // tolerance after a missing edge's expected time. A delay of 111,988
        // puts that start on the last edge of the tolerance.
        if (!$value$plusargs("start_delay=%d", start_delay))
            start_delay = 110000;
        repeat (start_delay) @(posedge core_clock);
        #1 run = 1'b1;

        // settings changes, each before the ping it is meant for
        wait (started == 14);
        #1 ping_period = 32'd1000;
        wait (started == 16);
        #1 ping_period = 32'd2000;
        #1 window_start = 7'd1; window_length = 5'd2;
        wait (started == 17);
        #1 window_start = 7'd0; window_length = 5'd1;
        repeat (1000) @(posedge core_clock);
        @(posedge core_clock) #1 slip_clear = 1'b1;
        @(posedge core_clock) #1 slip_clear = 1'b0;
        wait (started == 19);
        #1 run = 1'b0;

        limit = 0;
        while (reports < 19 && limit < 400000) begin
            @(posedge core_clock);
            limit = limit + 1;
        end
        repeat (300000) @(posedge core_clock);
        if (reports != 19 || started != 19)
            fail("not one report per started ping");
        if (pinging)
            fail("still pinging after run cleared");
        if (!pps_locked)
            fail("PPS not locked");

        $display("%0d pings started, %0d reports", started, reports);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d", errors);
        $finish;
    end
endmodule
`default_nettype wire
