// Ping timing, slot ownership, hold, bottom tracking, drops and the solver's
// ping context. A ping starts once its period has run out and the previous
// ping has left the pipeline, and the start shadows the ping registers,
// places the window, pulses the front end and every pipeline unit, and points
// both bank streams at their slots. Drops, resets and parity errors go into
// the report flags, and every wait has a time-out, so a dead unit or domain
// costs pings but never stops them.
`default_nettype none
module ping_sequencer (
    input  wire        core_clock,
    input  wire        core_reset,

    // register file
    input  wire        run,
    input  wire        transmit_enable,
    input  wire [31:0] ping_period,
    input  wire [7:0]  record_cells,
    input  wire [6:0]  window_start,
    input  wire [4:0]  window_length,
    input  wire [15:0] sound_speed,
    input  wire [15:0] mounting_angle,
    input  wire        window_mode,
    input  wire [31:0] bottom_threshold,
    input  wire [31:0] pps_period,
    input  wire [31:0] pps_tolerance,
    input  wire        slip_clear,
    input  wire        configuration_valid,
    input  wire        ping_register_hold,
    input  wire [6:0]  start_count,
    output reg         pinging,
    output wire        pps_locked,
    output wire        pps_slip,

    // hold sub-bus of the register file
    input  wire        hold_write,
    input  wire        hold_read,
    input  wire [15:0] hold_address,
    input  wire [31:0] hold_write_data,
    output reg         hold_done,
    output reg  [3:0]  hold_status,
    output reg  [31:0] hold_read_data,

    // held ping and slot contexts, for readback
    output reg         held_valid,
    output reg  [23:0] held_ping,
    output wire        held_bank,
    output wire        held_slot,
    output reg  [7:0]  held_record_cells,
    input  wire [1:0]  context_read_slot,
    input  wire [2:0]  context_read_index,
    output reg  [31:0] context_read_word,

    // pads
    input  wire        pps,
    output reg         fe_trigger,
    output reg         fe_mode,

    // link receiver
    output reg         link_arm,
    output wire [13:0] link_record_samples,
    output reg         link_abort,
    input  wire        link_ping_started,
    input  wire [15:0] link_ping_number,
    input  wire        link_ping_complete,
    input  wire        link_ping_error,
    input  wire [2:0]  link_error_cause,
    input  wire        link_sample_valid,
    input  wire [6:0]  link_sample_element,
    input  wire [12:0] link_sample_index,
    input  wire        link_stopped,

    // ping pipeline
    output reg         ping_start,
    output reg         ping_take,
    output reg         mac_ping_start,
    output reg         binning_ping_start,
    output reg         mac_abort,
    output wire [1:0]  write_slot,
    output reg  [1:0]  partner_slot,
    output reg  [7:0]  partner_cells,
    output reg  [6:0]  active_window_start,
    output reg  [4:0]  active_window_length,
    input  wire        quantizer_overrun,
    input  wire        energy_valid,
    input  wire [6:0]  energy_cell,
    input  wire [51:0] energy_value,
    input  wire        mac_idle,
    input  wire        surface_ready,

    // bank controllers
    output reg         write_bank,
    output wire        replay_bank,
    output reg  [1:0]  bank_write_start,
    output reg  [1:0]  bank_write_stop,
    output wire [19:0] bank_write_base,
    input  wire [1:0]  bank_write_idle,
    output reg  [1:0]  bank_replay_start,
    output reg  [1:0]  bank_replay_stop,
    output wire [19:0] bank_replay_base,
    output wire [19:0] bank_replay_words,
    input  wire [1:0]  bank_replay_parity_error,
    input  wire [1:0]  bank_ready,
    input  wire [1:0]  bank_peer_reset,
    input  wire        link_reset_request,        // pulse, the link domain is reset alone

    // velocity solver
    output reg         solver_start,
    output reg  [31:0] context_ping_count,
    output reg  [31:0] context_pps_seconds,
    output reg  [31:0] context_pps_cycles,
    output reg  [31:0] context_interval,
    output reg  [15:0] context_flags,
    output reg  [7:0]  context_window_start,
    output reg  [7:0]  context_window_length,
    output reg  [15:0] context_sound_speed,
    output reg  [15:0] context_mounting,
    output reg  [15:0] context_front_end_ping,
    input  wire        solver_busy
);
    localparam [9:0]  TRIGGER_CYCLES     = 10'd960;
    localparam [23:0] SAMPLE_ZERO_LIMIT  = 24'd30720;
    localparam [17:0] SURFACE_START      = 18'd131072 - 18'd122880;
    localparam [14:0] WRITE_IDLE_LIMIT   = 15'd30720;
    localparam [16:0] BANK_WAIT_START    = 17'd65536 - 17'd61440;
    localparam [10:0] DROP_DRAIN_CYCLES  = 11'd1024;
    localparam [10:0] END_DRAIN_CYCLES   = 11'd4;

    // cells times 61,440 core cycles
    function [23:0] cell_time(input [7:0] cells);
        cell_time = {cells, 16'd0} - {4'd0, cells, 12'd0};
    endfunction

    localparam [2:0] CAUSE_LINK_STOPPED = 3'd6;
    localparam [2:0] CAUSE_OVERRUN      = 3'd7;

    localparam [3:0] STATUS_OK            = 4'd0;
    localparam [3:0] STATUS_BAD_ADDRESS   = 4'd1;
    localparam [3:0] STATUS_NOT_AVAILABLE = 4'd4;
    localparam [3:0] STATUS_OTHER_START   = 4'd8;

    // settings for the next start
    // They pass a few register stages behind the register file, so that a
    // register write reaches the next start some cycles later and the clamps
    // and the window arithmetic stay off the paths into the start.
    wire [7:0] record_clamped = (record_cells == 8'd0) ? 8'd1 :
                                (record_cells > 8'd128) ? 8'd128 : record_cells;
    wire [4:0] length_clamped = (window_length > 5'd16) ? 5'd16 : window_length;

    reg [7:0]  next_record;
    reg [4:0]  next_length;
    reg [6:0]  next_window_start;
    reg        next_mode;
    reg        mode_late;
    reg [31:0] next_threshold;

    // While the ping register hold is set, the window inputs run on what the
    // last start took and a start loads nothing new. The hold is delayed to
    // match each input's stages, so that every input of one start sees the
    // hold as it stood six cycles before the decision.
    reg  [6:0] hold_line;
    reg  [7:0] taken_record;
    reg  [4:0] taken_length;
    reg  [6:0] taken_window_start;
    reg        taken_mode;
    reg [39:0] taken_period;
    wire       start_takes = !hold_line[6];

    always @(posedge core_clock) begin
        hold_line         <= {hold_line[5:0], ping_register_hold};
        next_record       <= hold_line[0] ? taken_record : record_clamped;
        next_length       <= hold_line[0] ? taken_length : length_clamped;
        next_window_start <= hold_line[0] ? taken_window_start : window_start;
        next_mode         <= hold_line[4] ? taken_mode : window_mode;
        mode_late         <= next_mode;
        next_threshold    <= bottom_threshold;
    end

    // The period is converted in two stages per register value, so the
    // start itself only loads a counter. The counter runs out when it passes
    // below zero, so the load is three short of the period in cycles: one for
    // the pass below zero, one for the counter's own end and one for the
    // registered start.
    reg [38:0] period_cycles;
    reg        period_zero;
    reg [39:0] period_load;

    // verilator lint_off UNUSEDSIGNAL
    wire [32:0] period_less = {1'b0, ping_period} - 33'd1;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge core_clock) begin
        period_cycles <= {ping_period, 7'd0} - {4'd0, ping_period, 3'd0};
        period_zero   <= period_less[32];
        period_load   <= period_zero ? {40{1'b1}} : {1'b0, period_cycles} - 40'd3;
    end

    // slot table
    reg [3:0]  slot_complete;
    reg [7:0]  slot_cells [0:3];
    reg [23:0] slot_ping [0:3];
    reg        has_previous;
    reg [1:0]  previous_slot;
    reg [7:0]  previous_cells;

    always @(posedge core_clock)
        previous_cells <= slot_cells[previous_slot];

    // bottom of the ping in flight, kept for the next start
    reg [51:0] best_energy;
    reg [6:0]  best_cell;
    reg [31:0] active_threshold;
    reg        bottom_found;

    // Both energy compares are the sign of a difference, so that each stays
    // one carry chain.
    // verilator lint_off UNUSEDSIGNAL
    wire [52:0] bottom_margin = {3'b000, active_threshold, 18'd0} - {1'b0, best_energy};
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge core_clock)
        bottom_found <= bottom_margin[52];

    // Window start candidates: the register, the window of the ping before
    // and the tracked window. Each gets its window checks ahead of the start,
    // which only picks one. Record and length pass the same stages, so that
    // a start never mixes an old and a new value of one register. Every
    // stage holds one adder or one compare.
    reg  [4:0] place_early;
    reg  [3:0] half_early;
    reg  [7:0] record_early, record_middle, record_late, record_sums;
    reg  [4:0] length_early, length_middle, length_late, length_sums;
    reg  [6:0] window_early, window_middle, window_late, window_sums;
    reg  [6:0] track_upper;
    reg  [6:0] track_low;
    reg  [6:0] track_start, track_sums;
    reg  [7:0] register_stop, previous_stop, track_stop;
    reg [23:0] record_time;

    always @(posedge core_clock) begin
        place_early   <= (next_length == 5'd0) ? 5'd1 : next_length;
        half_early    <= (next_length == 5'd0) ? 4'd0 : next_length[4:1] - {3'd0, !next_length[0]};
        record_early  <= next_record;
        length_early  <= next_length;
        window_early  <= next_window_start;

        track_upper   <= (record_early > {3'd0, place_early}) ? record_early[6:0] - {2'd0, place_early} : 7'd0;
        track_low     <= (best_cell > {3'd0, half_early}) ? best_cell - {3'd0, half_early} : 7'd0;
        record_middle <= record_early;
        length_middle <= length_early;
        window_middle <= window_early;

        track_start   <= (track_low > track_upper) ? track_upper : track_low;
        record_late   <= record_middle;
        length_late   <= length_middle;
        window_late   <= window_middle;

        register_stop <= {1'b0, window_late} + {3'd0, length_late};
        previous_stop <= {1'b0, active_window_start} + {3'd0, length_late};
        track_stop    <= {1'b0, track_start} + {3'd0, length_late};
        record_time   <= cell_time(record_late);
        track_sums    <= track_start;
        record_sums   <= record_late;
        length_sums   <= length_late;
        window_sums   <= window_late;
    end

    reg [2:0]  candidate_outside;
    reg [2:0]  candidate_partner;
    reg [6:0]  candidate_register;
    reg [6:0]  candidate_track;
    reg [7:0]  start_record;
    reg [4:0]  start_length;
    reg [7:0]  partner_covered;
    reg [23:0] start_record_limit;
    reg [23:0] start_finish_limit;
    reg [23:0] start_abandon_limit;

    // A candidate can have a partner when the ping before exists, covers its
    // window and the length is not 0. The partner's complete bit is checked
    // at the start itself.
    always @(posedge core_clock) begin
        candidate_outside   <= {track_stop > record_sums, previous_stop > record_sums,
                                register_stop > record_sums} | {3{length_sums == 5'd0}};
        candidate_partner   <= {previous_cells >= track_stop, previous_cells >= previous_stop,
                                previous_cells >= register_stop} & {3{has_previous && length_sums != 5'd0}};
        candidate_register  <= window_sums;
        candidate_track     <= track_sums;
        start_record        <= record_sums;
        start_length        <= length_sums;
        partner_covered     <= (previous_cells < record_sums) ? previous_cells : record_sums;
        start_record_limit  <= record_time + cell_time(8'd1);
        start_finish_limit  <= record_time + cell_time(8'd4);
        start_abandon_limit <= record_time + cell_time(8'd5);
    end

    // ping state, where ping_running is ping_active without the ping_start cycle
    reg        ping_active;
    reg        ping_running;
    reg [39:0] period_left;
    reg [9:0]  trigger_left;
    reg        period_overdue;
    reg [16:0] bank_wait;
    reg [31:0] ping_count;
    reg [31:0] current_count;
    reg        write_second;
    reg [7:0]  active_record;
    reg [15:0] active_sound;
    reg [15:0] active_mounting;
    reg [15:0] front_end_ping;
    reg [23:0] ping_timer;
    reg [23:0] record_limit;
    reg [23:0] finish_limit;
    reg [23:0] abandon_limit;

    reg        waiting_sample_zero;
    reg        link_busy;
    reg        quantizer_busy;
    reg        ended_clean;
    reg        dropped;
    reg        window_closed;
    reg        link_reset_seen;
    reg        surface_seen;
    reg [17:0] surface_timer;
    reg        report_issued;
    reg        report_go;
    reg [1:0]  report_settle;
    reg        report_done;
    reg [10:0] idle_run;
    reg        drained;
    reg [14:0] write_timer;
    reg        write_resolved;
    reg        write_done;
    reg        energy_candidate;

    // report flags
    reg        flag_drop;
    reg [2:0]  flag_cause;
    reg        flag_no_partner;
    reg        flag_outside;
    reg        flag_stretched;
    reg        flag_reset_start;
    reg        flag_reset_link;
    reg        flag_reset_sram;
    reg        flag_parity;

    // PPS
    wire [31:0] stamp_time;
    wire [31:0] stamp_seconds;
    wire [31:0] stamp_cycles;
    wire        stamp_virtual;
    wire        stamp_slip;
    wire        stamp_final;
    reg  [31:0] previous_start_time;
    reg         interval_valid;
    reg  [31:0] ping_interval;

    pps_stamper stamper (
        .core_clock(core_clock), .core_reset(core_reset),
        .pps(pps), .pps_period(pps_period), .pps_tolerance(pps_tolerance), .slip_clear(slip_clear),
        .stamp_request(ping_start), .stamp_time(stamp_time), .stamp_seconds(stamp_seconds),
        .stamp_cycles(stamp_cycles), .stamp_virtual(stamp_virtual), .stamp_slip(stamp_slip),
        .stamp_final(stamp_final), .locked(pps_locked), .slip(pps_slip));

    // Inputs from other units are registered once, and time-outs are
    // compared a cycle late, to keep them off the paths into the ping state.
    reg        started_in;
    reg [15:0] started_number_in;
    reg        complete_in;
    reg        close_in;
    reg        error_in;
    reg [2:0]  link_cause_in;
    reg        window_sample_in;
    reg        overrun_in;
    reg        energy_in;
    reg [6:0]  energy_cell_in;
    reg [51:0] energy_value_in;
    reg        last_energy_in;
    reg        mac_idle_in;
    reg        surface_in;
    reg        parity_in;
    reg [1:0]  ready_in;
    reg        peer_reset_in;
    reg        link_reset_in;
    reg        solver_busy_in;
    reg        sample_zero_expired;
    reg        surface_expired;
    reg        finish_expired;
    reg        abandon_expired;
    reg        link_fault_in;
    reg        write_idle_selected;

    // The active window and record stay fixed through a ping, so their
    // last sample and last cell are registered behind them.
    wire [7:0]  window_end = {1'b0, active_window_start} + {3'b0, active_window_length};
    reg  [13:0] window_last_sample;
    reg  [7:0]  last_cell;

    // Wide compares are the signs of differences, so that each stays one
    // carry chain. Two signs make the sample index compare.
    // verilator lint_off UNUSEDSIGNAL
    wire [14:0] sample_past    = {2'b00, link_sample_index} - {1'b0, window_last_sample};
    wire [14:0] sample_short   = {1'b0, window_last_sample} - {2'b00, link_sample_index};
    wire [24:0] zero_margin    = {1'b0, ping_timer} - {1'b0, SAMPLE_ZERO_LIMIT};
    wire [24:0] record_margin  = {1'b0, ping_timer} - {1'b0, record_limit};
    wire [24:0] finish_margin  = {1'b0, ping_timer} - {1'b0, finish_limit};
    wire [24:0] abandon_margin = {1'b0, ping_timer} - {1'b0, abandon_limit};
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge core_clock) begin
        window_last_sample  <= {window_end, 6'd0} - 14'd1;
        last_cell           <= active_record - 8'd1;
        started_in          <= link_ping_started;
        started_number_in   <= link_ping_number;
        complete_in         <= link_ping_complete;
        error_in            <= link_ping_error;
        link_cause_in       <= link_ping_error ? link_error_cause : CAUSE_LINK_STOPPED;
        window_sample_in    <= link_sample_valid && link_sample_element == 7'd127 &&
                               !sample_past[14] && !sample_short[14] && !flag_outside;
        close_in            <= (link_sample_valid && link_sample_element == 7'd127 &&
                                !sample_past[14] && !sample_short[14] && !flag_outside) || link_ping_complete;
        overrun_in          <= quantizer_overrun;
        energy_in           <= energy_valid;
        energy_cell_in      <= energy_cell;
        energy_value_in     <= energy_value;
        last_energy_in      <= energy_valid && {1'b0, energy_cell} == last_cell;
        mac_idle_in         <= mac_idle;
        surface_in          <= surface_ready;
        parity_in           <= bank_replay_parity_error[!write_bank];
        ready_in            <= bank_ready;
        peer_reset_in       <= |bank_peer_reset;
        link_reset_in       <= link_reset_request;
        solver_busy_in      <= solver_busy;
        sample_zero_expired <= !zero_margin[24];
        surface_expired     <= surface_timer[17];
        finish_expired      <= !finish_margin[24];
        abandon_expired     <= !abandon_margin[24];

        // The link drop terms are also merged as they are registered, so that
        // any_drop is two LUT levels from registers. write_bank changes only
        // at a start, well before a write completion can be judged.
        link_fault_in       <= link_ping_error || link_stopped || !record_margin[24];
        write_idle_selected <= bank_write_idle[write_bank];
    end

    // The largest energy is compared a cycle after it arrives and taken a
    // cycle later again. Energies come one per cell, so a compare never
    // misses the update before it.
    reg        energy_larger;
    reg [51:0] energy_value_late;
    reg [6:0]  energy_cell_late;

    // verilator lint_off UNUSEDSIGNAL
    wire [52:0] energy_margin = {1'b0, best_energy} - {1'b0, energy_value_in};
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge core_clock) begin
        energy_larger     <= energy_margin[52];
        energy_value_late <= energy_value_in;
        energy_cell_late  <= energy_cell_in;
    end

    // start decision
    reg  run_in;
    reg  bank_wait_over;
    wire period_done = period_left[39];

    // The decision is registered as start_go and the start acts a cycle
    // later, because the start loads a few hundred registers across the
    // sequencer and would otherwise follow the decision logic in one cycle.
    // start_overdue keeps period_overdue as it was at the decision. The
    // start_load and start_clear copies of start_go share out its loads.
    reg  start_go;
    reg  start_load;
    reg  start_clear;
    reg  start_overdue;

    wire banks_ok     = &ready_in;
    wire start_wanted = run_in && period_done && !ping_active && !fe_trigger && !start_go;
    wire start_ready  = start_wanted && (banks_ok || bank_wait_over);

    // Window of the next ping. The ping before has ended a cycle before the
    // start at the latest, so the choice registered from its drop state and
    // bottom is final at the start.
    reg        choose_track;
    reg        choose_keep;

    always @(posedge core_clock) begin
        choose_track <= next_mode && has_previous && ended_clean && !flag_drop && bottom_found;
        choose_keep  <= next_mode && has_previous && !(ended_clean && !flag_drop && bottom_found);
    end

    wire [6:0] chosen_start   = choose_track ? candidate_track : choose_keep ? active_window_start :
                                candidate_register;
    wire       chosen_outside = choose_track ? candidate_outside[2] : choose_keep ? candidate_outside[1] :
                                candidate_outside[0];
    wire       chosen_partner = choose_track ? candidate_partner[2] : choose_keep ? candidate_partner[1] :
                                candidate_partner[0];
    wire       partner_ok     = chosen_partner && slot_complete[previous_slot];

    // hold and release
    reg        hold_request;
    reg        hold_written;
    reg        hold_low_five;
    reg        hold_low_six;
    reg        hold_high_zero;
    reg [23:0] hold_count;
    reg        hold_same_start;
    reg [11:0] hold_part;
    reg        hold_evaluate;
    reg [1:0]  hold_evaluate_operation;
    reg        hold_evaluate_known;
    reg        hold_evaluate_start;
    reg [23:0] hold_evaluate_count;
    reg [3:0]  hold_match;
    reg [1:0]  held_index;
    reg        second_ahead;

    localparam [1:0] HOLD_OTHER   = 2'd0;
    localparam [1:0] HOLD_HOLD    = 2'd1;
    localparam [1:0] HOLD_RELEASE = 2'd2;
    localparam [1:0] HOLD_READ    = 2'd3;

    // The address is decoded in two halves as it is registered.
    wire       hold_known     = hold_high_zero && (hold_low_five || hold_low_six);
    wire [1:0] hold_operation = !hold_high_zero ? HOLD_OTHER : hold_low_five ? (hold_written ? HOLD_HOLD : HOLD_READ) :
                                (hold_low_six && hold_written) ? HOLD_RELEASE : HOLD_OTHER;

    wire [3:0] hold_candidates = hold_match & slot_complete;
    wire [1:0] hold_pick       = hold_candidates[0] ? 2'd0 : hold_candidates[1] ? 2'd1 :
                                 hold_candidates[2] ? 2'd2 : 2'd3;
    wire       hold_take       = hold_evaluate && hold_evaluate_operation == HOLD_HOLD && hold_evaluate_start &&
                                 !held_valid && hold_candidates != 4'b0000;
    wire       release_take    = hold_evaluate && hold_evaluate_operation == HOLD_RELEASE && held_valid;

    // A hold or release taken in the cycle of a start counts first. The hold
    // itself is decided too late in that cycle for the start's loads, so the
    // start takes its slot from second_ahead, worked out for the request a
    // cycle earlier. By then the slot table can no longer change before the
    // start: the ping before has ended, and the sub-bus carries one request
    // at a time.
    wire [3:0] match_ahead      = {&hold_part[11:9], &hold_part[8:6], &hold_part[5:3], &hold_part[2:0]};
    wire [2:0] candidates_ahead = match_ahead[2:0] & slot_complete[2:0];
    wire       pick_zero_ahead  = ping_count[0] ? candidates_ahead[2] && candidates_ahead[1:0] == 2'b00 :
                                                  candidates_ahead[0];
    wire       held_zero        = held_valid && held_index == {ping_count[0], 1'b0};
    wire       start_second     = hold_evaluate ? second_ahead : held_zero;

    always @(posedge core_clock)
        second_ahead <= (hold_operation == HOLD_HOLD && hold_same_start && !held_valid && pick_zero_ahead) ||
                        (hold_operation != HOLD_RELEASE && held_zero);

    assign held_bank = held_index[1];
    assign held_slot = held_index[0];

    // drops of this cycle, first cause wins
    wire        drop_link     = link_busy && error_in;
    wire        drop_no_zero  = waiting_sample_zero && sample_zero_expired;
    wire        drop_overrun  = quantizer_busy && overrun_in;
    wire        drop_reset    = ping_active && peer_reset_in;
    wire        drop_surface  = window_closed && !report_issued && !surface_seen && surface_expired;
    wire        drop_finish   = finish_expired;
    wire        pipeline_drop = (link_busy && link_fault_in) || drop_no_zero || drop_overrun;
    wire        any_drop      = (ping_running && (pipeline_drop || drop_finish)) || drop_reset;
    wire [2:0]  drop_cause    = ((link_busy && link_fault_in) || drop_no_zero) ? link_cause_in : CAUSE_OVERRUN;

    // An SRAM reset, even between pings, leaves the slot written last
    // incomplete unless it is held, so the next ping has no partner.
    wire write_slot_held = held_valid && held_index == write_slot;
    wire slot_lost       = (any_drop || peer_reset_in) && !write_slot_held;

    // A drop enters the report only while the window is open, counting a
    // window that closes in this very cycle as closed. Every drop closes the
    // window, so an open window also means no drop yet.
    wire drop_in_window = !window_closed && !window_sample_in && pipeline_drop;

    // The window closes with its last sample, the end of the record or a
    // drop. The record's end needs no check of link_busy here, because a
    // ping without it has its window closed already.
    wire close_now = close_in || any_drop;

    // Flag 9 comes from a start without both banks, a link reset that cuts
    // into the window or an SRAM reset before the report.
    wire flag_reset = flag_reset_start || flag_reset_link || flag_reset_sram;

    wire no_solve   = flag_drop || flag_no_partner || flag_outside || flag_reset;
    wire report_due = ping_running && !report_issued && stamp_final && !solver_busy_in &&
                      (surface_seen || (window_closed && no_solve));

    wire finished = ping_running && !link_busy && !quantizer_busy && drained && write_resolved &&
                    report_done;

    assign replay_bank         = !write_bank;
    assign write_slot          = {write_bank, write_second};
    assign link_record_samples = {active_record, 6'd0};
    assign bank_write_base     = {write_slot[0], 19'd0};
    assign bank_replay_base    = {partner_slot[0], 19'd0};
    assign bank_replay_words   = {partner_cells, 12'd0};

    // The start goes out as three copies, each placed near its own units,
    // and keep stops yosys from merging them back into one register. The
    // decision has two more copies inside, for the same reason.
    (* keep *) always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            ping_start <= 1'b0;
        else
            ping_start <= start_go;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            ping_take <= 1'b0;
        else
            ping_take <= start_go && start_takes;

    (* keep *) always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            mac_ping_start <= 1'b0;
        else
            mac_ping_start <= start_go;

    (* keep *) always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            binning_ping_start <= 1'b0;
        else
            binning_ping_start <= start_go;

    (* keep *) always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            start_go <= 1'b0;
        else
            start_go <= start_ready;

    (* keep *) always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            start_load <= 1'b0;
        else
            start_load <= start_ready;

    (* keep *) always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            start_clear <= 1'b0;
        else
            start_clear <= start_ready;

    // settings of the ping, loaded at the start
    // The taken values start at the registers' reset values, which a start
    // under the hold before any other start after a core reset keeps.
    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            active_record        <= 8'd1;
            active_sound         <= 16'd24000;
            active_mounting      <= 16'd0;
            active_threshold     <= 32'd0;
            record_limit         <= 24'd0;
            finish_limit         <= 24'd0;
            abandon_limit        <= 24'd0;
            period_left          <= {40{1'b1}};
            current_count        <= 32'd0;
            taken_record         <= 8'd16;
            taken_length         <= 5'd4;
            taken_window_start   <= 7'd0;
            taken_mode           <= 1'b0;
            taken_period         <= 40'd11999997;      // 100 ms, three short
        end else begin
            if (!period_done)
                period_left <= period_left - 40'd1;
            if (start_load) begin
                active_record    <= start_record;
                record_limit     <= start_record_limit;
                finish_limit     <= start_finish_limit;
                abandon_limit    <= start_abandon_limit;
                period_left      <= start_takes ? period_load : taken_period;
                current_count    <= ping_count;
            end
            if (start_load && start_takes) begin
                active_sound       <= sound_speed;
                active_mounting    <= mounting_angle;
                active_threshold   <= next_threshold;
                taken_record       <= start_record;
                taken_length       <= start_length;
                taken_window_start <= candidate_register;
                taken_mode         <= mode_late;
                taken_period       <= period_load;
            end
        end

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            fe_trigger           <= 1'b0;
            fe_mode              <= 1'b0;
            pinging              <= 1'b0;
            link_arm             <= 1'b0;
            link_abort           <= 1'b0;
            mac_abort            <= 1'b0;
            partner_slot         <= 2'd0;
            partner_cells        <= 8'd0;
            active_window_start  <= 7'd0;
            active_window_length <= 5'd1;
            write_bank           <= 1'b0;
            write_second         <= 1'b0;
            bank_write_start     <= 2'b00;
            bank_write_stop      <= 2'b00;
            bank_replay_start    <= 2'b00;
            bank_replay_stop     <= 2'b00;
            slot_complete        <= 4'b0000;
            slot_cells[0]        <= 8'd0;
            slot_cells[1]        <= 8'd0;
            slot_cells[2]        <= 8'd0;
            slot_cells[3]        <= 8'd0;
            slot_ping[0]         <= 24'd0;
            slot_ping[1]         <= 24'd0;
            slot_ping[2]         <= 24'd0;
            slot_ping[3]         <= 24'd0;
            has_previous         <= 1'b0;
            previous_slot        <= 2'd0;
            held_valid           <= 1'b0;
            held_index           <= 2'd0;
            held_ping            <= 24'd0;
            held_record_cells    <= 8'd0;
            best_energy          <= 52'd0;
            best_cell            <= 7'd0;
            energy_candidate     <= 1'b0;
            ping_active          <= 1'b0;
            ping_running         <= 1'b0;
            run_in               <= 1'b0;
            bank_wait_over       <= 1'b0;
            start_overdue        <= 1'b0;
            trigger_left         <= 10'd0;
            period_overdue       <= 1'b0;
            bank_wait            <= BANK_WAIT_START;
            ping_count           <= 32'd0;
            front_end_ping       <= 16'd0;
            ping_timer           <= 24'd0;
            waiting_sample_zero  <= 1'b0;
            link_busy            <= 1'b0;
            quantizer_busy       <= 1'b0;
            ended_clean          <= 1'b0;
            dropped              <= 1'b0;
            window_closed        <= 1'b0;
            link_reset_seen      <= 1'b0;
            surface_seen         <= 1'b0;
            surface_timer        <= SURFACE_START;
            report_issued        <= 1'b0;
            report_go            <= 1'b0;
            report_settle        <= 2'd0;
            report_done          <= 1'b0;
            idle_run             <= 11'd0;
            drained              <= 1'b0;
            write_timer          <= 15'd0;
            write_resolved       <= 1'b0;
            write_done           <= 1'b0;
            flag_drop            <= 1'b0;
            flag_cause           <= 3'd0;
            flag_no_partner      <= 1'b0;
            flag_outside         <= 1'b0;
            flag_stretched       <= 1'b0;
            flag_reset_start     <= 1'b0;
            flag_reset_link      <= 1'b0;
            flag_reset_sram      <= 1'b0;
            flag_parity          <= 1'b0;
            previous_start_time  <= 32'd0;
            interval_valid       <= 1'b0;
            solver_start           <= 1'b0;
            context_ping_count     <= 32'd0;
            context_pps_seconds    <= 32'd0;
            context_pps_cycles     <= 32'd0;
            context_interval       <= 32'd0;
            context_flags          <= 16'd0;
            context_window_start   <= 8'd0;
            context_window_length  <= 8'd0;
            context_sound_speed    <= 16'd0;
            context_mounting       <= 16'd0;
            context_front_end_ping <= 16'd0;
        end else begin
            fe_mode          <= transmit_enable;
            pinging          <= run || ping_active;
            link_arm         <= 1'b0;
            link_abort       <= 1'b0;
            mac_abort        <= 1'b0;
            bank_write_start <= 2'b00;
            bank_write_stop  <= 2'b00;
            bank_replay_start <= 2'b00;
            bank_replay_stop <= 2'b00;
            solver_start     <= 1'b0;
            report_go        <= 1'b0;

            // period and trigger
            run_in         <= run;
            bank_wait_over <= bank_wait[16];
            if (trigger_left != 10'd0)
                trigger_left <= trigger_left - 10'd1;
            else
                fe_trigger <= 1'b0;

            period_overdue <= period_done;
            start_overdue  <= period_overdue;
            if (start_wanted && !banks_ok && !bank_wait[16])
                bank_wait <= bank_wait + 17'd1;

            // hold and release
            if (hold_take) begin
                held_valid        <= 1'b1;
                held_index        <= hold_pick;
                held_ping         <= hold_evaluate_count;
                held_record_cells <= slot_cells[hold_pick];
            end
            if (release_take)
                held_valid <= 1'b0;

            // ping start
            if (start_go) begin
                fe_trigger           <= 1'b1;
                trigger_left         <= TRIGGER_CYCLES - 10'd1;
                period_overdue       <= 1'b0;
                bank_wait            <= BANK_WAIT_START;
                bank_wait_over       <= 1'b0;
                link_arm             <= banks_ok;
                ping_active          <= 1'b1;
                ping_count           <= ping_count + 32'd1;
                write_bank           <= ping_count[0];
                write_second         <= start_second;
                partner_slot         <= previous_slot;
                partner_cells        <= partner_ok ? partner_covered : 8'd0;
                active_window_start  <= chosen_start;
                active_window_length <= start_length;
                slot_complete[{ping_count[0], start_second}] <= 1'b0;

                // streams
                bank_write_start[ping_count[0]]   <= 1'b1;
                bank_write_stop[!ping_count[0]]   <= 1'b1;
                bank_replay_stop[ping_count[0]]   <= 1'b1;
                bank_replay_start[!ping_count[0]] <= partner_ok;
                bank_replay_stop[!ping_count[0]]  <= !partner_ok;

                flag_no_partner  <= !partner_ok;
                flag_outside     <= chosen_outside;
                flag_stretched   <= has_previous && start_overdue;
                flag_reset_start <= !banks_ok;
            end

            // A ping that starts without both banks is dropped at once,
            // but it still triggers the front end and gets its report.
            if (start_clear) begin
                front_end_ping      <= 16'd0;
                ping_timer          <= 24'd0;
                best_energy         <= 52'd0;
                best_cell           <= 7'd0;
                energy_candidate    <= 1'b0;
                waiting_sample_zero <= banks_ok;
                link_busy           <= banks_ok;
                quantizer_busy      <= banks_ok;
                ended_clean         <= 1'b0;
                dropped             <= !banks_ok;
                window_closed       <= !banks_ok;
                link_reset_seen     <= 1'b0;
                surface_seen        <= 1'b0;
                surface_timer       <= SURFACE_START;
                report_issued       <= 1'b0;
                report_settle       <= 2'd0;
                report_done         <= 1'b0;
                idle_run            <= 11'd0;
                drained             <= 1'b0;
                write_timer         <= 15'd0;
                write_resolved      <= !banks_ok;
                write_done          <= 1'b0;
                flag_drop           <= 1'b0;
                flag_cause          <= 3'd0;
                flag_parity         <= 1'b0;
                flag_reset_link     <= 1'b0;
                flag_reset_sram     <= 1'b0;
            end

            // The slot table takes the new ping's count and record in the
            // cycle after the start. Only its complete bit is needed sooner.
            if (ping_start) begin
                ping_running           <= 1'b1;
                slot_cells[write_slot] <= active_record;
                slot_ping[write_slot]  <= current_count[23:0];
                has_previous           <= 1'b1;
                previous_slot          <= write_slot;
                previous_start_time    <= stamp_time;
                interval_valid         <= has_previous;
            end

            if (ping_running) begin
                // The timer stops at 2**23 cycles, past every limit.
                if (!ping_timer[23])
                    ping_timer <= ping_timer + 24'd1;

                // link progress
                if (waiting_sample_zero && started_in) begin
                    waiting_sample_zero <= 1'b0;
                    front_end_ping      <= started_number_in;
                end
                if (link_busy && complete_in)
                    link_busy <= 1'b0;
                if (link_busy && link_reset_in)
                    link_reset_seen <= 1'b1;

                // quantizer progress and the largest cell energy
                if (quantizer_busy && last_energy_in) begin
                    quantizer_busy <= 1'b0;
                    ended_clean    <= !dropped;
                end
                energy_candidate <= quantizer_busy && energy_in;
                if (energy_candidate && energy_larger) begin
                    best_energy <= energy_value_late;
                    best_cell   <= energy_cell_late;
                end

                // window
                if (close_now)
                    window_closed <= 1'b1;
                if (surface_in)
                    surface_seen <= 1'b1;
                if (window_closed && !surface_seen && !surface_timer[17])
                    surface_timer <= surface_timer + 18'd1;

                // parity errors in the partner
                if (!report_issued && parity_in)
                    flag_parity <= 1'b1;

                // drops
                if (drop_surface || (drop_finish && !report_issued)) begin
                    flag_drop <= 1'b1;
                    if (!flag_drop)
                        flag_cause <= CAUSE_OVERRUN;
                end

                // A link reset drops the ping through the receiver as cause 6,
                // and this marks it as dropped by a domain reset as well.
                if (drop_in_window) begin
                    flag_drop  <= 1'b1;
                    flag_cause <= drop_cause;
                    if (link_reset_seen || (link_busy && link_reset_in))
                        flag_reset_link <= 1'b1;
                end

                // MAC drain, short after a clean end and long after a drop
                if (!mac_idle_in || quantizer_busy)
                    idle_run <= 11'd0;
                else if (idle_run != DROP_DRAIN_CYCLES)
                    idle_run <= idle_run + 11'd1;
                if (!quantizer_busy && !link_busy &&
                    ((ended_clean && idle_run >= END_DRAIN_CYCLES) || idle_run == DROP_DRAIN_CYCLES))
                    drained <= 1'b1;

                // Slot completion, after the context words are in. The
                // idle bank is registered as write_done and taken a cycle
                // later, unless a drop came in between.
                write_done <= 1'b0;
                if (!write_resolved && !quantizer_busy) begin
                    if (!ended_clean || dropped) begin
                        write_resolved <= 1'b1;
                    end else begin
                        write_timer <= write_timer + 15'd1;
                        write_done  <= write_timer >= 15'd8 && write_idle_selected;
                        if (write_done) begin
                            slot_complete[write_slot] <= 1'b1;
                            write_resolved            <= 1'b1;
                        end else if (write_timer == WRITE_IDLE_LIMIT) begin
                            write_resolved <= 1'b1;
                        end
                    end
                end

                // The report is decided here and loaded a cycle later, so
                // that the wide context load hangs off a register.
                if (report_due) begin
                    report_issued <= 1'b1;
                    report_go     <= 1'b1;
                end
                if (report_issued && !report_go && !solver_start && !report_done) begin
                    if (report_settle != 2'd3)
                        report_settle <= report_settle + 2'd1;
                    else if (!solver_busy_in)
                        report_done <= 1'b1;
                end

                // The finish deadline releases every wait, so that a stuck
                // unit costs this ping and nothing more.
                if (drop_finish) begin
                    drained        <= 1'b1;
                    write_resolved <= 1'b1;
                end
                if (abandon_expired)
                    report_done <= 1'b1;

                if (finished) begin
                    ping_active  <= 1'b0;
                    ping_running <= 1'b0;
                end
            end

            if (report_go) begin
                solver_start           <= 1'b1;
                context_ping_count     <= current_count;
                context_pps_seconds    <= stamp_seconds;
                context_pps_cycles     <= stamp_cycles;
                context_interval       <= ping_interval;
                context_flags          <= {1'b0, !configuration_valid, flag_cause, flag_parity, flag_reset,
                                           stamp_slip, stamp_virtual, flag_stretched, 3'b000,
                                           flag_outside, flag_no_partner, flag_drop};
                context_window_start   <= {1'b0, active_window_start};
                context_window_length  <= {3'b0, active_window_length};
                context_sound_speed    <= active_sound;
                context_mounting       <= active_mounting;
                context_front_end_ping <= front_end_ping;
            end

            // Every drop stops the write stream and leaves the slot
            // incomplete. An SRAM reset also ends the correlation at once,
            // because the replay words that the MAC array waits for are gone.
            // It counts from the start cycle on, since the start's own stream
            // commands may be lost in it.
            if (any_drop) begin
                dropped             <= 1'b1;
                ended_clean         <= 1'b0;
                waiting_sample_zero <= 1'b0;
                link_busy           <= 1'b0;
                quantizer_busy      <= 1'b0;
                link_abort          <= link_busy && !drop_link;
                bank_write_stop[write_bank] <= !dropped;
            end
            if (slot_lost)
                slot_complete[write_slot] <= 1'b0;
            if (drop_reset) begin
                mac_abort     <= 1'b1;
                window_closed <= 1'b1;
                if (!report_issued)
                    flag_reset_sram <= 1'b1;
            end
        end

    // Context words of each slot for readback, written while the slot waits
    // for its last SRAM write, so they are in before the slot can be held.
    reg         context_write;
    reg  [4:0]  context_write_address;
    reg  [31:0] context_write_word;
    reg  [4:0]  context_read_address;
    reg  [31:0] context_memory [0:31];

    always @(posedge core_clock) begin
        ping_interval <= interval_valid ? stamp_time - previous_start_time : 32'd0;
        context_write <= ping_running && !write_resolved && !quantizer_busy && ended_clean &&
                         !dropped && write_timer < 15'd8;
        context_write_address <= {write_slot, write_timer[2:0]};
        case (write_timer[2:0])
            3'd0:    context_write_word <= current_count;
            3'd1:    context_write_word <= {16'd0, front_end_ping};
            3'd2:    context_write_word <= {24'd0, active_record};
            3'd3:    context_write_word <= {25'd0, active_window_start};
            3'd4:    context_write_word <= {27'd0, active_window_length};
            3'd5:    context_write_word <= {16'd0, active_sound};
            3'd6:    context_write_word <= {16'd0, active_mounting};
            default: context_write_word <= ping_interval;
        endcase

        if (context_write)
            context_memory[context_write_address] <= context_write_word;
        context_read_address <= {context_read_slot, context_read_index};
        context_read_word    <= context_memory[context_read_address];
    end

    // hold sub-bus, where bit 31 of a hold is not used
    // verilator lint_off UNUSEDSIGNAL
    wire hold_unused = hold_write_data[31];
    // verilator lint_on UNUSEDSIGNAL

    // The start count is compared as the request comes in, and the ping
    // count with the four slots a byte at a time. The bytes are joined in
    // the next cycle.
    integer slot;

    always @(posedge core_clock) begin
        hold_written    <= hold_write;
        hold_low_five   <= hold_address[7:0] == 8'h05;
        hold_low_six    <= hold_address[7:0] == 8'h06;
        hold_high_zero  <= hold_address[15:8] == 8'h00;
        hold_count      <= hold_write_data[23:0];
        hold_same_start <= hold_write_data[30:24] == start_count;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            hold_part[slot * 3]     <= slot_ping[slot][7:0] == hold_write_data[7:0];
            hold_part[slot * 3 + 1] <= slot_ping[slot][15:8] == hold_write_data[15:8];
            hold_part[slot * 3 + 2] <= slot_ping[slot][23:16] == hold_write_data[23:16];
        end

        hold_evaluate_known     <= hold_known;
        hold_evaluate_operation <= hold_operation;
        hold_evaluate_start     <= hold_same_start;
        hold_evaluate_count     <= hold_count;
        hold_match              <= match_ahead;
    end

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            hold_request   <= 1'b0;
            hold_evaluate  <= 1'b0;
            hold_done      <= 1'b0;
            hold_status    <= 4'd0;
            hold_read_data <= 32'd0;
        end else begin
            hold_request  <= hold_write || hold_read;
            hold_evaluate <= hold_request;
            hold_done     <= hold_evaluate;
            if (hold_evaluate) begin
                hold_read_data <= (hold_evaluate_operation != HOLD_READ) ? 32'd0 :
                                  {held_valid, start_count, held_valid ? held_ping : 24'd0};
                case (hold_evaluate_operation)
                    HOLD_HOLD:    hold_status <= !hold_evaluate_start ? STATUS_OTHER_START :
                                                 hold_take ? STATUS_OK : STATUS_NOT_AVAILABLE;
                    HOLD_RELEASE: hold_status <= release_take ? STATUS_OK : STATUS_NOT_AVAILABLE;
                    HOLD_READ:    hold_status <= STATUS_OK;
                    default:      hold_status <= hold_evaluate_known ? STATUS_OK : STATUS_BAD_ADDRESS;
                endcase
            end
        end

endmodule
`default_nettype wire
