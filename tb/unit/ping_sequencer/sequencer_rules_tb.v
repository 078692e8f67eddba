// Ping sequencer unit test: hold and release, start count, ping register hold, slot contexts,
// bottom tracking, report validity of late drops, SRAM resets and flag 14
`timescale 1ps/1ps
`default_nettype none
module sequencer_rules_tb;
    localparam integer PINGS      = 60;
    localparam integer SAMPLE_GAP = 40;      // cycles between stand-in samples
    localparam integer MAC_TIME   = 2000;    // stand-in MAC time per position
    localparam integer PERIOD_US  = 300;

    reg core_clock = 1'b0;
    reg core_reset = 1'b1;
    always #4167 core_clock = !core_clock;

    // settings
    reg         run = 1'b0;
    reg  [7:0]  record_cells = 8'd6;
    reg  [6:0]  window_start = 7'd0;
    reg  [4:0]  window_length = 5'd3;
    reg         window_mode = 1'b0;
    reg  [31:0] bottom_threshold = 32'd1000;
    reg  [31:0] ping_period = PERIOD_US;
    reg  [15:0] sound_speed = 16'd24000;
    reg  [15:0] mounting_angle = 16'h1234;
    reg         ping_register_hold = 1'b0;
    reg  [6:0]  start_count = 7'h45;
    reg         configuration_valid = 1'b1;

    // hold sub-bus and context port
    reg         hold_write = 1'b0;
    reg         hold_read = 1'b0;
    reg  [15:0] hold_address = 16'd0;
    reg  [31:0] hold_write_data = 32'd0;
    wire        hold_done;
    wire [3:0]  hold_status;
    wire [31:0] hold_read_data;
    wire        held_valid, held_bank, held_slot;
    wire [23:0] held_ping;
    wire [7:0]  held_record_cells;
    reg  [1:0]  context_read_slot = 2'd0;
    reg  [2:0]  context_read_index = 3'd0;
    wire [31:0] context_read_word;

    // stand-in unit outputs
    reg         link_ping_started = 1'b0;
    reg  [15:0] link_ping_number = 16'd0;
    reg         link_ping_complete = 1'b0;
    reg         link_ping_error = 1'b0;
    reg  [2:0]  link_error_cause = 3'd0;
    reg         link_sample_valid = 1'b0;
    reg  [6:0]  link_sample_element = 7'd0;
    reg  [12:0] link_sample_index = 13'd0;
    reg         link_reset_request = 1'b0;
    reg         energy_valid = 1'b0;
    reg  [6:0]  energy_cell = 7'd0;
    reg  [51:0] energy_value = 52'd0;
    wire        mac_idle;
    reg         surface_ready = 1'b0;
    reg  [1:0]  bank_write_idle = 2'b11;
    reg  [1:0]  bank_ready = 2'b11;
    reg  [1:0]  bank_peer_reset = 2'b00;
    wire        solver_busy;

    // design outputs
    wire        pinging, pps_locked, pps_slip, fe_trigger, fe_mode;
    wire        link_arm, link_abort, ping_start, ping_take, mac_ping_start, binning_ping_start, mac_abort;
    wire        write_bank, replay_bank, solver_start;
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
        .run(run), .transmit_enable(1'b1), .ping_period(ping_period),
        .record_cells(record_cells), .window_start(window_start), .window_length(window_length),
        .sound_speed(sound_speed), .mounting_angle(mounting_angle),
        .window_mode(window_mode), .bottom_threshold(bottom_threshold),
        .pps_period(32'd120000000), .pps_tolerance(32'd120000), .slip_clear(1'b0),
        .configuration_valid(configuration_valid),
        .ping_register_hold(ping_register_hold), .start_count(start_count),
        .pinging(pinging), .pps_locked(pps_locked), .pps_slip(pps_slip),
        .hold_write(hold_write), .hold_read(hold_read), .hold_address(hold_address),
        .hold_write_data(hold_write_data), .hold_done(hold_done), .hold_status(hold_status),
        .hold_read_data(hold_read_data),
        .held_valid(held_valid), .held_ping(held_ping), .held_bank(held_bank), .held_slot(held_slot),
        .held_record_cells(held_record_cells),
        .context_read_slot(context_read_slot), .context_read_index(context_read_index),
        .context_read_word(context_read_word),
        .pps(1'b0), .fe_trigger(fe_trigger), .fe_mode(fe_mode),
        .link_arm(link_arm), .link_record_samples(link_record_samples), .link_abort(link_abort),
        .link_ping_started(link_ping_started), .link_ping_number(link_ping_number),
        .link_ping_complete(link_ping_complete), .link_ping_error(link_ping_error),
        .link_error_cause(link_error_cause),
        .link_sample_valid(link_sample_valid), .link_sample_element(link_sample_element),
        .link_sample_index(link_sample_index), .link_stopped(1'b0),
        .ping_start(ping_start), .ping_take(ping_take), .mac_ping_start(mac_ping_start),
        .binning_ping_start(binning_ping_start),
        .mac_abort(mac_abort), .write_slot(write_slot), .partner_slot(partner_slot),
        .partner_cells(partner_cells),
        .active_window_start(active_window_start), .active_window_length(active_window_length),
        .quantizer_overrun(1'b0), .energy_valid(energy_valid), .energy_cell(energy_cell),
        .energy_value(energy_value), .mac_idle(mac_idle), .surface_ready(surface_ready),
        .write_bank(write_bank), .replay_bank(replay_bank),
        .bank_write_start(bank_write_start), .bank_write_stop(bank_write_stop),
        .bank_write_base(bank_write_base), .bank_write_idle(bank_write_idle),
        .bank_replay_start(bank_replay_start), .bank_replay_stop(bank_replay_stop),
        .bank_replay_base(bank_replay_base), .bank_replay_words(bank_replay_words),
        .bank_replay_parity_error(2'b00),
        .bank_ready(bank_ready), .bank_peer_reset(bank_peer_reset), .link_reset_request(link_reset_request),
        .solver_start(solver_start),
        .context_ping_count(context_ping_count), .context_pps_seconds(context_pps_seconds),
        .context_pps_cycles(context_pps_cycles), .context_interval(context_interval),
        .context_flags(context_flags),
        .context_window_start(context_window_start), .context_window_length(context_window_length),
        .context_sound_speed(context_sound_speed), .context_mounting(context_mounting),
        .context_front_end_ping(context_front_end_ping), .solver_busy(solver_busy));

    // Edges are numbered as in the other sequencer test: a value read at edge
    // k is the value the design samples there. A stimulus set just after edge
    // k is therefore sampled at edge k + 1.
    reg [63:0] edge_index = 64'd0;
    always @(posedge core_clock)
        edge_index <= edge_index + 64'd1;

    integer errors = 0;

    task fail(input [8*80-1:0] message);
        begin
            $display("%0d FAIL: %0s", edge_index, message);
            errors = errors + 1;
        end
    endtask

    // per-ping scenario, indexed by ping count since the last core reset
    integer    error_sample  [0:PINGS-1];   // link drop at this sample, -1 none
    integer    error_code    [0:PINGS-1];
    integer    error_with_sample [0:PINGS-1];   // the drop comes with the sample before it
    integer    link_reset_at [0:PINGS-1];   // link reset request, then a cause 6 drop a sample later
    integer    abort_after   [0:PINGS-1];   // SRAM reset this many cycles after the last window energy
    integer    expect_flags  [0:PINGS-1];   // bits 0 to 2, 9 and 11 to 14
    reg [51:0] energy_table  [0:PINGS*8-1];

    // observed per ping
    reg [63:0] start_edge [0:PINGS-1];
    integer    started = 0;
    integer    reports = 0;
    integer    aborts_seen = 0;

    // stand-ins for the link receiver, quantizer, MAC array, binning and banks
    integer    link_ping = -1;
    integer    link_sample = 0;
    integer    link_cells = 0;
    reg [63:0] link_next = 64'd0;
    reg        link_running = 1'b0;
    integer    window_last_cell = 0;
    integer    window_outside = 0;
    integer    pending_energy_cell = -1;
    reg [63:0] energy_due = 64'hFFFFFFFFFFFFFFFF;
    reg [63:0] mac_busy_until = 64'd0;
    reg [63:0] surface_due = 64'hFFFFFFFFFFFFFFFF;
    reg [63:0] peer_reset_due = 64'hFFFFFFFFFFFFFFFF;
    integer    ready_left = 0;
    integer    front_end_number = 500;

    assign mac_idle = edge_index >= mac_busy_until;

    always @(posedge core_clock) begin
        #1;
        link_ping_started  = 1'b0;
        link_ping_complete = 1'b0;
        link_ping_error    = 1'b0;
        link_sample_valid  = 1'b0;
        link_reset_request = 1'b0;
        energy_valid       = 1'b0;
        surface_ready      = 1'b0;
        bank_peer_reset    = 2'b00;
        if (ready_left > 0) begin
            ready_left = ready_left - 1;
            if (ready_left == 0)
                bank_ready = 2'b11;
        end

        if (ping_start) begin
            energy_due       = 64'hFFFFFFFFFFFFFFFF;
            surface_due      = 64'hFFFFFFFFFFFFFFFF;
            window_last_cell = active_window_start + active_window_length - 1;
            window_outside   = active_window_start + active_window_length > link_record_samples / 64;
        end
        if (mac_abort) begin
            aborts_seen = aborts_seen + 1;
            if (mac_busy_until > edge_index + 5)
                mac_busy_until = edge_index + 5;
            surface_due = 64'hFFFFFFFFFFFFFFFF;
        end

        if (link_arm) begin
            link_ping    = started;
            link_sample  = -1;
            link_cells   = link_record_samples / 64;
            link_running = 1'b1;
            link_next    = edge_index + 64'd500;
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
            end else if (link_sample == error_sample[link_ping] && !error_with_sample[link_ping]) begin
                link_ping_error  = 1'b1;
                link_error_cause = error_code[link_ping];
                link_running     = 1'b0;
            end else if (link_sample == link_reset_at[link_ping]) begin
                link_reset_request       = 1'b1;
                error_sample[link_ping]  = link_sample + 1;
                error_code[link_ping]    = 6;
                link_reset_at[link_ping] = -1;
                link_next                = edge_index + 64'd20;
            end else begin
                link_sample_valid   = 1'b1;
                link_sample_element = 7'd127;
                link_sample_index   = link_sample;
                if (link_sample % 64 == 63) begin
                    energy_due          = edge_index + 64'd300;
                    pending_energy_cell = link_sample / 64;
                end
                if (link_sample == error_sample[link_ping] && error_with_sample[link_ping]) begin
                    link_ping_error  = 1'b1;
                    link_error_cause = error_code[link_ping];
                    link_running     = 1'b0;
                end
                link_sample = link_sample + 1;
                link_next   = edge_index + SAMPLE_GAP;
                if (link_sample == link_cells * 64) begin
                    link_ping_complete = 1'b1;
                    link_running       = 1'b0;
                end
            end
        end

        if (edge_index == energy_due) begin
            energy_valid   = 1'b1;
            energy_cell    = pending_energy_cell;
            energy_value   = energy_table[link_ping * 8 + pending_energy_cell];
            bank_write_idle[write_bank] = 1'b0;
            mac_busy_until = edge_index + MAC_TIME;
            if (pending_energy_cell == window_last_cell && !window_outside)
                surface_due = mac_busy_until;
            if (pending_energy_cell == window_last_cell && abort_after[link_ping] >= 0)
                peer_reset_due = edge_index + abort_after[link_ping];
        end
        if (edge_index == energy_due + 64'd40)
            bank_write_idle = 2'b11;
        if (edge_index == surface_due)
            surface_ready = 1'b1;
        // An SRAM reset throws away the replay words that the MAC array
        // waits for, so the stand-in stays busy until it is aborted.
        if (edge_index == peer_reset_due) begin
            bank_peer_reset = 2'b01;
            bank_ready      = 2'b00;
            ready_left      = 200;
            peer_reset_due  = 64'hFFFFFFFFFFFFFFFF;
            if (!mac_idle)
                mac_busy_until = 64'hFFFFFFFFFFFFFFFF;
        end
    end

    // solver stand-in
    reg [63:0] solver_until = 64'd0;
    assign solver_busy = edge_index < solver_until;

    // the start copies and the abort
    always @(posedge core_clock)
        if (mac_ping_start !== ping_start || binning_ping_start !== ping_start)
            fail("a copy of ping_start differs from ping_start");

    // Reference of the slot table, the hold and the window. Each start is
    // checked against what the rules give from the pings before it.
    integer    slot_ping [0:3];
    integer    slot_cells [0:3];
    integer    model_held = 0;
    integer    model_held_slot = 0;
    integer    model_held_ping = 0;
    integer    ping_slot [0:PINGS-1];
    integer    ping_window [0:PINGS-1];
    integer    ping_length [0:PINGS-1];
    integer    ping_record [0:PINGS-1];
    integer    ping_clean [0:PINGS-1];
    integer    ping_threshold [0:PINGS-1];
    integer    ping_front_end [0:PINGS-1];
    integer    ping_mode [0:PINGS-1];
    integer    ping_window_register [0:PINGS-1];
    integer    ping_sound [0:PINGS-1];
    integer    ping_mounting [0:PINGS-1];
    integer    ping_period_us [0:PINGS-1];
    integer    held_start [0:PINGS-1];        // the start keeps the settings of the start before
    integer    hold_override = -1;            // slot the start must write, set by the race checks
    integer    expect_unarmed = -1;
    integer    length_override = -1;          // length the start must use, set by the late write
    integer    first_ping = 0;                // first ping since the last core reset
    integer    period_checks_from = PINGS;    // starts after this one come at the period taken before

    // Settings that the last start took. A core reset returns them to the
    // registers' reset values, which a start under the ping register hold keeps.
    integer    taken_record = 16, taken_length = 4, taken_window = 0, taken_mode = 0;
    integer    taken_threshold = 0, taken_sound = 24000, taken_mounting = 0, taken_period = 100000;

    // bottom of ping k: first position of the largest energy, -1 when none
    function integer bottom_of(input integer k);
        integer position;
        reg [51:0] best;
        begin
            best = 52'd0;
            bottom_of = 0;
            for (position = 0; position < ping_record[k]; position = position + 1)
                if (energy_table[k * 8 + position] > best) begin
                    best = energy_table[k * 8 + position];
                    bottom_of = position;
                end
            if (!(best > {ping_threshold[k], 18'd0}))
                bottom_of = -1;
        end
    endfunction

    function integer expected_window(input integer k);
        integer length, bottom, upper, low;
        begin
            length = ping_length[k] == 0 ? 1 : ping_length[k];
            if (!ping_mode[k] || k == first_ping) begin
                expected_window = ping_window_register[k];
            end else begin
                bottom = bottom_of(k - 1);
                if (!ping_clean[k - 1] || bottom < 0) begin
                    expected_window = ping_window[k - 1];
                end else begin
                    upper = ping_record[k] > length ? ping_record[k] - length : 0;
                    low = bottom - (length - 1) / 2;
                    expected_window = low < 0 ? 0 : low > upper ? upper : low;
                end
            end
        end
    endfunction

    reg        trigger_before = 1'b0;
    integer    ping;
    integer    expected_slot;
    integer    expected_partner;
    integer    index;

    always @(posedge core_clock) begin
        if (fe_trigger && !trigger_before) begin
            ping = started;
            started = started + 1;
            start_edge[ping] = edge_index;
            if (!ping_start || link_arm !== (ping != expect_unarmed))
                fail("fe_trigger without ping_start, or link_arm wrong");
            if (ping_take !== !held_start[ping])
                fail("ping_take");
            expected_slot = hold_override >= 0 ? hold_override :
                            {ping[0] ^ first_ping[0], model_held && model_held_slot == {ping[0] ^ first_ping[0], 1'b0}};
            hold_override = -1;
            if (write_slot !== expected_slot[1:0] || bank_write_base !== {expected_slot[0], 19'd0})
                fail("write slot");
            if (!held_start[ping]) begin
                taken_record    = record_cells;
                taken_length    = length_override >= 0 ? length_override : window_length;
                taken_window    = window_start;
                taken_mode      = window_mode;
                taken_threshold = bottom_threshold;
                taken_sound     = sound_speed;
                taken_mounting  = mounting_angle;
                taken_period    = ping_period;
            end
            length_override = -1;
            ping_record[ping]          = taken_record;
            ping_length[ping]          = taken_length;
            ping_window_register[ping] = taken_window;
            ping_mode[ping]            = taken_mode;
            ping_threshold[ping]       = taken_threshold;
            ping_sound[ping]           = taken_sound;
            ping_mounting[ping]        = taken_mounting;
            ping_period_us[ping]       = taken_period;
            if (link_record_samples !== ping_record[ping] * 64)
                fail("record length");
            if (active_window_length !== ping_length[ping])
                fail("window length");
            ping_window[ping] = expected_window(ping);
            if (active_window_start !== ping_window[ping]) begin
                $display("  ping %0d window %0d, expected %0d", ping, active_window_start, ping_window[ping]);
                fail("window start");
            end
            expected_partner = ping > first_ping && ping_clean[ping - 1] &&
                               ping_window[ping] + ping_length[ping] <= ping_record[ping - 1];
            if (partner_cells !== (expected_partner ? (ping_record[ping] < ping_record[ping - 1] ?
                                                       ping_record[ping] : ping_record[ping - 1]) : 0))
                fail("partner cells");
            if (ping > first_ping && (partner_slot !== ping_slot[ping - 1] ||
                             (expected_partner && bank_replay_base !== {partner_slot[0], 19'd0})))
                fail("partner slot");
            if (ping > period_checks_from && ping > first_ping &&
                start_edge[ping] - start_edge[ping - 1] != ping_period_us[ping - 1] * 120)
                fail("start not at the period that the start before took");
            ping_slot[ping] = expected_slot;
            slot_ping[expected_slot] = ping;
            slot_cells[expected_slot] = ping_record[ping];
        end
        trigger_before = fe_trigger;
    end

    // checks at each report
    integer report_ping;
    always @(posedge core_clock) begin
        if (solver_start) begin
            report_ping = context_ping_count + first_ping;
            if (report_ping != reports)
                fail("report out of order or missing");
            reports = reports + 1;
            solver_until = edge_index + 64'd3000;
            $display("report %0d: flags %h window %0d interval %0d", report_ping, context_flags,
                     context_window_start, context_interval);
            if ((context_flags & 16'hFA07) != expect_flags[report_ping]) begin
                $display("  expected flags %h", expect_flags[report_ping]);
                fail("report flags");
            end
            if (context_window_start != ping_window[report_ping])
                fail("report window start");
            if (context_sound_speed != ping_sound[report_ping] || context_mounting != ping_mounting[report_ping])
                fail("report sound speed or mounting");
            if (report_ping > 0 && abort_after[report_ping - 1] >= 0 &&
                ((context_flags & 16'h0040) != 0 || context_interval != PERIOD_US * 120))
                fail("the ping after an SRAM reset was late");
            if (report_ping > first_ping &&
                context_interval != start_edge[report_ping] - start_edge[report_ping - 1])
                fail("interval");
            ping_front_end[report_ping] = context_front_end_ping;
        end
    end

    // hold sub-bus access: the request is sampled at edge at + 1
    integer    access_status;
    reg [31:0] access_data;

    task access(input integer write, input [15:0] address, input [31:0] data, input [63:0] at);
        integer waited;
        begin
            while (edge_index < at)
                @(posedge core_clock);
            #1;
            hold_write = write;
            hold_read = !write;
            hold_address = address;
            hold_write_data = data;
            @(posedge core_clock) #1;
            hold_write = 1'b0;
            hold_read = 1'b0;
            waited = 1;
            while (!hold_done && waited < 10) begin
                @(posedge core_clock) #1;
                waited = waited + 1;
            end
            if (!hold_done || waited > 4)
                fail("hold sub-bus answer not within 4 cycles");
            access_status = hold_status;
            access_data = hold_read_data;
            @(posedge core_clock) #1;
            if (hold_done)
                fail("hold_done longer than one cycle");
        end
    endtask

    task hold(input integer count, input integer status, input [63:0] at);
        begin
            access(1, 16'h0005, {1'b0, start_count, count[23:0]}, at);
            if (access_status != status) begin
                $display("  hold of ping %0d: status %0d, expected %0d", count, access_status, status);
                fail("hold status");
            end
            if (status == 0) begin
                model_held = 1;
                model_held_ping = count;
                model_held_slot = ping_slot[count];
            end
            check_held();
        end
    endtask

    // a hold whose start count is not the present one, status 8 and nothing held
    task hold_other_start(input integer count, input [6:0] other, input [63:0] at);
        begin
            access(1, 16'h0005, {1'b1, other, count[23:0]}, at);
            if (access_status != 8) begin
                $display("  hold of ping %0d, start count %h: status %0d", count, other, access_status);
                fail("hold of another start");
            end
            check_held();
        end
    endtask

    task release_held(input integer status, input [63:0] at);
        begin
            access(1, 16'h0006, 0, at);
            if (access_status != status) begin
                $display("  release: status %0d, expected %0d", access_status, status);
                fail("release status");
            end
            if (status == 0)
                model_held = 0;
            check_held();
        end
    endtask

    task check_held;
        begin
            if (held_valid !== model_held[0] ||
                (model_held && (held_ping !== model_held_ping || {held_bank, held_slot} !== model_held_slot ||
                                held_record_cells !== slot_cells[model_held_slot])))
                fail("held outputs");
            access(0, 16'h0005, 0, edge_index);
            if (access_status != 0 ||
                access_data !== {model_held[0], start_count, model_held ? model_held_ping[23:0] : 24'd0})
                fail("hold register read");
        end
    endtask

    // the eight context words of a slot, as the readback engine reads them
    integer    word_index;
    reg [31:0] word;
    reg [31:0] expected_word;

    task check_context(input integer slot);
        integer k;
        begin
            k = slot_ping[slot];
            for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
                @(posedge core_clock) #1;
                context_read_slot = slot;
                context_read_index = word_index;
                @(posedge core_clock) #1;
                context_read_slot = ~slot;
                context_read_index = ~word_index;
                @(posedge core_clock) #1;
                word = context_read_word;
                case (word_index)
                    0: expected_word = k;
                    1: expected_word = ping_front_end[k];
                    2: expected_word = ping_record[k];
                    3: expected_word = ping_window[k];
                    4: expected_word = ping_length[k];
                    5: expected_word = ping_sound[k];
                    6: expected_word = ping_mounting[k];
                    default: expected_word = k == first_ping ? 0 : start_edge[k] - start_edge[k - 1];
                endcase
                if (word !== expected_word) begin
                    $display("  slot %0d word %0d: %h, expected %h", slot, word_index, word, expected_word);
                    fail("context word");
                end
            end
        end
    endtask

    // scenario helpers
    task energies(input integer k, input integer peak, input [51:0] level);
        integer position;
        begin
            for (position = 0; position < 8; position = position + 1)
                energy_table[k * 8 + position] = 52'd100 + position;
            if (peak >= 0)
                energy_table[k * 8 + peak] = level;
        end
    endtask

    task expect_ping(input integer k, input integer flags, input integer clean);
        begin
            expect_flags[k] = flags;
            ping_clean[k] = clean;
        end
    endtask

    task wait_started(input integer count);
        begin
            while (started < count)
                @(posedge core_clock);
            #1;
        end
    endtask

    task wait_reports(input integer count);
        integer limit;
        begin
            limit = 0;
            while (reports < count && limit < 4000000) begin
                @(posedge core_clock);
                limit = limit + 1;
            end
            if (reports < count)
                fail("report missing");
            // past the slot completion of the reported ping
            repeat (10000) @(posedge core_clock);
            #1;
        end
    endtask

    reg [63:0] next_start;
    integer    phase_base;

    initial begin
        for (index = 0; index < PINGS; index = index + 1) begin
            error_sample[index]  = -1;
            error_code[index]    = 3;
            error_with_sample[index] = 0;
            link_reset_at[index] = -1;
            abort_after[index]   = -1;
            expect_flags[index]  = 0;
            ping_clean[index]    = 1;
            ping_front_end[index] = 0;
            held_start[index]    = 0;
            energies(index, 2, 52'd1 << 40);
        end
        for (index = 0; index < 4; index = index + 1) begin
            slot_ping[index] = -1;
            slot_cells[index] = 0;
        end

        // Ping 0 has a fixed window, and tracking starts with ping 1. Each
        // ping's energies place the next ping's window (record 6, length 3):
        // bottoms in the middle, at both ends, a tie, one at its own ping's
        // threshold (which a later threshold would pass) and one in a ping
        // dropped after its window.
        energies(0, 4, 52'd1 << 40);            // window 3 for ping 1
        expect_ping(0, 16'h0002, 1);
        energies(1, 4, 52'd1 << 40);            // window 3
        energies(2, 0, 52'd1 << 40);            // window 0, clamped below
        energies(3, 5, 52'd1 << 40);            // window 3, clamped above
        energies(4, 3, 52'd1 << 40);            // a tie with position 5, window 2
        energy_table[4 * 8 + 5] = 52'd1 << 40;
        energies(5, 1, {32'd1500, 18'd0});      // below ping 5's threshold, window kept
        error_sample[6] = 330;                  // drop after the window (2 to 4) closed
        energies(6, 0, 52'd1 << 40);            // ignored, window kept
        expect_ping(6, 16'h0000, 0);
        expect_ping(7, 16'h0002, 1);            // partner dropped
        energies(7, 4, 52'd1 << 40);            // window 3
        error_sample[8] = 100;                  // drop inside the window
        expect_ping(8, 16'h1801, 0);
        expect_ping(9, 16'h0002, 1);            // energies of ping 9 give window 1

        // link reset after and before the window (1 to 3) closes
        link_reset_at[10] = 300;
        expect_ping(10, 16'h0000, 0);
        expect_ping(11, 16'h0002, 1);
        link_reset_at[12] = 150;
        expect_ping(12, 16'h3201, 0);
        expect_ping(13, 16'h0002, 1);

        // SRAM reset while the MAC array correlates the window, and the next
        // ping on time
        abort_after[14] = 500;
        expect_ping(14, 16'h0200, 0);
        expect_ping(15, 16'h0002, 1);

        // A drop reported with the last window sample (255) is found at
        // sample 256, after the window.
        error_sample[16] = 255;
        error_with_sample[16] = 1;
        expect_ping(16, 16'h0000, 0);

        // no valid configuration at the report of ping 17
        expect_ping(17, 16'h4002, 1);

        repeat (10) @(posedge core_clock);
        #1 core_reset = 1'b0;
        repeat (100) @(posedge core_clock);
        #1 run = 1'b1;

        wait_started(1);
        window_mode = 1'b1;
        wait_started(2);
        window_start = 7'd1;                    // stored, used from ping 18 on
        wait_started(5);
        bottom_threshold = 32'd2000;            // for ping 5 only
        wait_started(6);
        bottom_threshold = 32'd1000;
        wait_reports(17);
        configuration_valid = 1'b0;
        wait_started(18);
        window_mode = 1'b0;

        // Hold of a complete ping, then every refusal
        wait_reports(18);
        configuration_valid = 1'b1;
        hold(17, 0, edge_index);
        check_context(ping_slot[17]);
        hold(16, 4, edge_index);                // another ping is held
        release_held(0, edge_index);
        release_held(4, edge_index);            // none is held
        hold(3, 4, edge_index);                 // its slot was taken long ago
        hold(999, 4, edge_index);               // never recorded
        access(1, 16'h0007, 0, edge_index);
        if (access_status != 1)
            fail("bad address on the hold sub-bus");
        access(0, 16'h0006, 0, edge_index);
        if (access_status != 0 || access_data != 0)
            fail("read of the release register");
        wait_started(19);
        repeat (1000) @(posedge core_clock);
        hold(18, 4, edge_index);                // the ping being recorded

        // ping 17 held in B0, so pings 19, 21 and 23 write B1
        hold(17, 0, edge_index);
        wait_reports(24);
        check_context(ping_slot[17]);
        check_context(ping_slot[23]);
        if (ping_slot[19] != 3 || ping_slot[21] != 3 || ping_slot[23] != 3)
            fail("a held slot was written");

        // A release evaluated in the cycle of the start is taken first, so
        // ping 25 writes the released B0.
        wait_started(25);
        next_start = start_edge[24] + PERIOD_US * 120;
        hold_override = 2;
        release_held(0, next_start - 4);

        // A hold evaluated in the cycle of the start is taken first, so ping
        // 27 writes B1 while B0 keeps ping 25.
        wait_started(27);
        next_start = start_edge[26] + PERIOD_US * 120;
        hold_override = 3;
        hold(25, 0, next_start - 4);
        wait_started(28);
        release_held(0, edge_index);

        // A hold a cycle later finds B0 already taken by ping 29.
        wait_started(29);
        next_start = start_edge[28] + PERIOD_US * 120;
        hold(25, 4, next_start - 3);

        // A release a cycle after the start: ping 31 still finds B0 held.
        wait_reports(30);
        hold(29, 0, edge_index);
        wait_started(31);
        next_start = start_edge[30] + PERIOD_US * 120;
        hold_override = 3;
        release_held(0, next_start - 3);

        // An SRAM reset pulse in the cycle of ping_start drops that ping and
        // aborts the MAC array. One a cycle earlier comes with the banks not
        // ready at the start, which then starts unarmed. The stand-in's times
        // are read after the edge, so they are one above the edge numbers of
        // the checks.
        wait_started(33);
        next_start = start_edge[32] + PERIOD_US * 120;
        peer_reset_due = next_start - 1;
        expect_ping(33, 16'h0200, 0);
        expect_ping(34, 16'h0002, 1);
        wait_started(35);
        next_start = start_edge[34] + PERIOD_US * 120;
        peer_reset_due = next_start - 2;
        expect_unarmed = 35;
        expect_ping(35, 16'h0200, 0);
        expect_ping(36, 16'h0002, 1);
        wait_started(37);

        // A window length written just after edge 7 before a start is too
        // late for it, and that ping keeps the old length throughout. One a
        // cycle earlier would reach the start.
        wait_started(38);
        next_start = start_edge[37] + PERIOD_US * 120;
        while (edge_index < next_start - 7)
            @(posedge core_clock);
        #1 window_length = 5'd5;
        length_override = 3;
        wait_started(40);

        // An SRAM reset between pings leaves the slot written last
        // incomplete, so ping 40 has no partner. A held slot stays complete,
        // so ping 41 still correlates against the held ping 40.
        wait_reports(40);
        peer_reset_due = edge_index + 10;
        ping_clean[39] = 0;
        expect_ping(40, 16'h0002, 1);
        wait_reports(41);
        hold(40, 0, edge_index);
        peer_reset_due = edge_index + 10;
        wait_reports(42);
        release_held(0, edge_index);

        // A hold whose start count is not the present one gets status 8 and
        // holds nothing. In the cycle of a start it must not move the start
        // off slot 0 of its bank, where ping 41 lies.
        hold_other_start(40, start_count ^ 7'h01, edge_index);
        hold_other_start(40, start_count ^ 7'h40, edge_index);
        wait_started(43);
        if (ping_slot[41] != 2)
            fail("ping 41 is not in B0");
        next_start = start_edge[42] + PERIOD_US * 120;
        hold_other_start(41, start_count + 7'h01, next_start - 4);

        // Ping register hold. Ping 44 takes the settings, 45 keeps them, and
        // so does 46, because the hold is cleared in the cycle of its start.
        // Ping 47 then takes every value written under the hold.
        period_checks_from = 43;
        wait_started(45);
        #1 ping_register_hold = 1'b1;
        held_start[45] = 1;
        record_cells     = 8'd5;
        window_length    = 5'd2;
        window_start     = 7'd3;
        window_mode      = 1'b1;
        bottom_threshold = 32'd3000;
        sound_speed      = 16'd25000;
        mounting_angle   = 16'h4321;
        ping_period      = 350;
        wait_started(46);
        held_start[46] = 1;
        next_start = start_edge[45] + ping_period_us[45] * 120;
        while (edge_index < next_start - 1)
            @(posedge core_clock);
        #1 ping_register_hold = 1'b0;

        // The hold counts for a start when the design samples it eight edges
        // before the start's edge or earlier: set just after edge 8 before
        // ping 48 it is too late for 48, and cleared just after edge 8 before
        // ping 50 it still holds 50. Set and cleared an edge earlier, it holds
        // ping 52 and releases ping 53. Record, mode and sound speed change
        // before each of these starts, so that a start mixing held and new
        // values shows.
        wait_started(48);
        record_cells = 8'd6;
        window_mode  = 1'b0;
        window_start = 7'd3;
        sound_speed  = 16'd26000;
        next_start = start_edge[47] + ping_period_us[47] * 120;
        while (edge_index < next_start - 8)
            @(posedge core_clock);
        #1 ping_register_hold = 1'b1;
        held_start[49] = 1;
        held_start[50] = 1;
        wait_started(49);
        record_cells = 8'd5;
        window_mode  = 1'b1;
        sound_speed  = 16'd27000;
        wait_started(50);
        next_start = start_edge[49] + ping_period_us[49] * 120;
        while (edge_index < next_start - 8)
            @(posedge core_clock);
        #1 ping_register_hold = 1'b0;
        wait_started(52);
        record_cells = 8'd6;
        window_mode  = 1'b0;
        sound_speed  = 16'd28000;
        next_start = start_edge[51] + ping_period_us[51] * 120;
        while (edge_index < next_start - 9)
            @(posedge core_clock);
        #1 ping_register_hold = 1'b1;
        held_start[52] = 1;
        wait_started(53);
        next_start = start_edge[52] + ping_period_us[52] * 120;
        while (edge_index < next_start - 9)
            @(posedge core_clock);
        #1 ping_register_hold = 1'b0;

        // a ping started under the hold keeps its own settings in its context
        wait_reports(53);
        hold(52, 0, edge_index);
        check_context(ping_slot[52]);
        release_held(0, edge_index);

        // a core reset releases the hold
        wait_reports(55);
        hold(54, 0, edge_index);
        run = 1'b0;
        @(posedge core_clock) #1 core_reset = 1'b1;
        repeat (5) @(posedge core_clock);
        #1 core_reset = 1'b0;
        if (held_valid)
            fail("hold survives a core reset");
        model_held = 0;
        check_held();

        // After a core reset the settings of the last start are the
        // registers' reset values, which a first start under the ping
        // register hold keeps.
        repeat (100) @(posedge core_clock);
        first_ping = started;
        taken_record    = 16;
        taken_length    = 4;
        taken_window    = 0;
        taken_mode      = 0;
        taken_threshold = 0;
        taken_sound     = 24000;
        taken_mounting  = 0;
        taken_period    = 100000;
        held_start[first_ping] = 1;
        expect_ping(first_ping, 16'h0002, 1);
        #1 ping_register_hold = 1'b1;
        repeat (20) @(posedge core_clock);
        #1 run = 1'b1;
        wait_started(first_ping + 1);
        run = 1'b0;
        wait_reports(first_ping + 1);

        repeat (100000) @(posedge core_clock);
        if (reports != started || started != first_ping + 1 || first_ping < 55)
            fail("not one report per started ping");
        if (aborts_seen != 2)
            fail("not one MAC abort for each SRAM reset");
        $display("%0d MAC aborts", aborts_seen);
        for (index = 0; index < started; index = index + 1)
            $display("ping %0d: slot %0d window %0d%0s", index, ping_slot[index], ping_window[index],
                     held_start[index] ? ", settings held" : "");
        $display("%0d pings started, %0d reports", started, reports);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d", errors);
        $finish;
    end

    // The SRAM reset of ping 14 must abort the MAC array's schedule
    always @(posedge core_clock)
        if (mac_abort && (started - 1) != 14 && (started - 1) != 33)
            fail("MAC abort without an SRAM reset");
endmodule
`default_nettype wire
