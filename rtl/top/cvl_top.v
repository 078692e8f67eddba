// CVL spatial correlator top level.
// Echo frames from the front-end link are trimmed and quantized, written to
// one SRAM bank while the other bank replays the previous ping, correlated by
// the MAC array, binned and solved, and each ping's report leaves on the
// Ethernet port. This level holds the clocks, resets, stream steering and the
// pins that no unit owns.
`default_nettype none
module cvl_top #(
    parameter UPDATE_IMAGE = 0
) (
    input  wire        oscillator_clock,

    // front-end link
    input  wire        link_clock_p,
    input  wire [3:0]  link_data_p,
    output wire        fe_trigger_p,
    output wire        fe_mode_p,

    // SRAM bank A
    output wire        sram_a_clock,
    output wire [19:0] sram_a_address,
    inout  wire [35:0] sram_a_data,
    output wire        sram_a_chip_enable_n,
    output wire        sram_a_write_enable_n,
    output wire        sram_a_advance_n,
    output wire        sram_a_clock_enable_n,
    output wire        sram_a_output_enable_n,
    output wire [3:0]  sram_a_byte_write_n,

    // SRAM bank B
    output wire        sram_b_clock,
    output wire [19:0] sram_b_address,
    inout  wire [35:0] sram_b_data,
    output wire        sram_b_chip_enable_n,
    output wire        sram_b_write_enable_n,
    output wire        sram_b_advance_n,
    output wire        sram_b_clock_enable_n,
    output wire        sram_b_output_enable_n,
    output wire [3:0]  sram_b_byte_write_n,

    // RGMII and PHY
    input  wire        rgmii_rx_clock,
    input  wire        rgmii_rx_control,
    input  wire [3:0]  rgmii_rx_data,
    output wire        rgmii_tx_clock,
    output wire        rgmii_tx_control,
    output wire [3:0]  rgmii_tx_data,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        phy_interrupt_n,

    // board
    input  wire        pps,
    output wire        programn_drive,
    output wire [1:0]  status_led,

    // SPI configuration flash
    output wire        flash_select_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_write_protect_n,
    output wire        flash_hold_n
);
    // clocks and resets
    wire core_clock, sram_clock, tx_clock, link_clock, rx_clock;
    wire core_reset, sram_reset, tx_reset, rx_reset, link_reset;
    wire core_lock_reset, cold_start;
    wire [5:0] core_starts;
    wire [4:0] domain_reset_request;
    wire link_stopped;
    wire ping_start, ping_take, mac_ping_start, binning_ping_start, mac_abort;

    clock_reset clocks (
        .oscillator_clock(oscillator_clock), .link_forwarded_clock(link_clock_p),
        .rx_clock(rx_clock),
        .core_clock(core_clock), .sram_clock(sram_clock), .tx_clock(tx_clock),
        .link_clock(link_clock),
        .core_reset(core_reset), .core_lock_reset(core_lock_reset), .cold_start(cold_start),
        .start_count(core_starts),
        .sram_reset(sram_reset), .tx_reset(tx_reset),
        .rx_reset(rx_reset), .link_reset(link_reset),
        .domain_reset_request(domain_reset_request), .link_stopped(link_stopped),
        .phy_reset_n(phy_reset_n));

    // start count of the hold and readback, bit 6 the image
    wire       update_running = UPDATE_IMAGE != 0;
    wire [6:0] start_count    = {update_running, core_starts};

    // The monitor runs on the lock reset alone, so that a requested core reset
    // does not look like a stopped link clock and reset the link domain.
    clock_monitor monitor (
        .link_clock(link_clock), .core_clock(core_clock), .core_reset(core_lock_reset),
        .link_stopped(link_stopped));

    // register file
    wire        reg_write, reg_read, reg_done;
    wire [3:0]  reg_status;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data, reg_read_data;
    wire        window_mode;
    wire [31:0] bottom_threshold;
    wire        load_busy, load_write, save_read;
    wire [15:0] load_address, save_address;
    wire [31:0] load_data, save_data;
    wire        configuration_loaded, configuration_valid;
    wire        hold_write, hold_read, hold_done;
    wire [3:0]  hold_status;
    wire [15:0] hold_address;
    wire [31:0] hold_write_data, hold_read_data;
    wire        phy_write, phy_read, phy_done;
    wire [2:0]  phy_status;
    wire [15:0] phy_address;
    wire [31:0] phy_write_data, phy_read_data;
    wire        flash_write, flash_read, flash_done;
    wire [3:0]  flash_status;
    wire [15:0] flash_address;
    wire        flash_page;
    wire [31:0] flash_write_data, flash_read_data;
    wire        held_valid;
    wire [23:0] held_ping;
    wire        held_bank, held_slot;
    wire [7:0]  held_record_cells;
    wire [1:0]  context_read_slot;
    wire [2:0]  context_read_index;
    wire [31:0] context_read_word;
    wire        run, transmit_enable, ping_register_hold;
    wire [31:0] ping_period, pps_period, pps_tolerance;
    wire [7:0]  record_cells;
    wire [6:0]  window_start;
    wire [4:0]  window_length;
    wire [15:0] sound_speed, mounting_angle;
    wire [47:0] local_mac, report_mac;
    wire [31:0] local_ip, report_ip;
    wire [15:0] command_port, report_port;
    wire        slip_clear;
    wire        trim_write;
    wire [6:0]  trim_element;
    wire [31:0] trim_value;
    wire        link_ready, pinging, pps_locked, pps_slip;
    wire [1:0]  bank_ready;

    register_file registers (
        .core_clock(core_clock), .core_reset(core_reset),
        .reg_write(reg_write), .reg_read(reg_read), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .load_busy(load_busy), .load_write(load_write), .load_address(load_address),
        .load_data(load_data), .save_read(save_read), .save_address(save_address),
        .save_data(save_data),
        .status({pps_slip, pps_locked, pinging, &bank_ready, link_ready}),
        .ping_held(held_valid), .configuration_loaded(configuration_loaded),
        .update_image(update_running),
        .run(run), .transmit_enable(transmit_enable), .ping_register_hold(ping_register_hold),
        .ping_period(ping_period), .record_cells(record_cells),
        .window_start(window_start), .window_length(window_length),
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
        .flash_page(flash_page),
        .flash_write_data(flash_write_data), .flash_done(flash_done), .flash_status(flash_status),
        .flash_read_data(flash_read_data));

    // flash agent, its clock through USRMCLK
    wire spi_clock;
    wire flash_busy;
    wire [1:0] boot_state;

    flash_agent agent (
        .core_clock(core_clock), .core_reset(core_reset),
        .cold_start(cold_start), .update_image(update_running),
        .flash_write(flash_write), .flash_read(flash_read), .flash_address(flash_address),
        .flash_page(flash_page),
        .flash_write_data(flash_write_data), .flash_done(flash_done), .flash_status(flash_status),
        .flash_read_data(flash_read_data),
        .load_busy(load_busy), .load_write(load_write), .load_address(load_address),
        .load_data(load_data), .save_read(save_read), .save_address(save_address),
        .save_data(save_data),
        .configuration_loaded(configuration_loaded), .configuration_valid(configuration_valid),
        .boot_state(boot_state), .busy(flash_busy),
        .spi_clock(spi_clock), .spi_select_n(flash_select_n), .spi_mosi(flash_mosi),
        .spi_miso(flash_miso), .write_protect_n(flash_write_protect_n), .hold_n(flash_hold_n),
        .programn(programn_drive));

    USRMCLK spi_clock_pin (.USRMCLKI(spi_clock), .USRMCLKTS(1'b0));

    // PHY management
    wire mdio_out, mdio_oe, mdio_in;

    mdio_master management (
        .core_clock(core_clock), .core_reset(core_reset),
        .phy_write(phy_write), .phy_read(phy_read), .phy_address(phy_address),
        .phy_write_data(phy_write_data), .phy_done(phy_done), .phy_status(phy_status),
        .phy_read_data(phy_read_data),
        .mdc(phy_mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
        .phy_interrupt_n(phy_interrupt_n), .phy_out_of_reset(phy_reset_n));

`ifdef SYNTHESIS
    BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(phy_mdio));
`else
    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;
    assign mdio_in  = phy_mdio;
`endif

    // link receiver
    wire        link_arm, link_abort;
    wire [13:0] link_record_samples;
    wire        sample_valid;
    wire [6:0]  sample_element;
    wire [12:0] sample_index;
    wire [15:0] sample_i, sample_q;
    wire        link_ping_started, link_ping_complete, link_ping_error;
    wire [15:0] link_ping_number;
    wire [2:0]  link_error_cause;
    wire        link_heartbeat;

    link_receiver link (
        .link_clock(link_clock), .link_reset(link_reset), .link_data(link_data_p),
        .core_clock(core_clock), .core_reset(core_reset),
        .arm(link_arm), .record_samples(link_record_samples), .abort(link_abort),
        .sample_valid(sample_valid), .sample_element(sample_element),
        .sample_index(sample_index), .sample_i(sample_i), .sample_q(sample_q),
        .ping_started(link_ping_started), .ping_number(link_ping_number),
        .ping_complete(link_ping_complete), .ping_error(link_ping_error),
        .error_cause(link_error_cause), .link_ready(link_ready), .link_heartbeat(link_heartbeat));

    // quantizer
    wire        quantizer_write_valid, quantizer_write_ready;
    wire [31:0] quantizer_write_data;
    wire        quantizer_x_valid, quantizer_x_ready;
    wire [39:0] quantizer_x;
    wire        energy_valid;
    wire [6:0]  energy_cell;
    wire [51:0] energy_value;
    wire        quantizer_overrun;

    block_quantizer quantizer (
        .core_clock(core_clock), .core_reset(core_reset),
        .trim_write(trim_write), .trim_element(trim_element), .trim_value(trim_value),
        .ping_start(ping_start), .ping_take(ping_take),
        .sample_valid(sample_valid), .sample_element(sample_element),
        .sample_index(sample_index), .sample_i(sample_i), .sample_q(sample_q),
        .write_valid(quantizer_write_valid), .write_data(quantizer_write_data),
        .write_ready(quantizer_write_ready),
        .x_valid(quantizer_x_valid), .x_cell(quantizer_x[39:33]), .x_element(quantizer_x[32:26]),
        .x_sample(quantizer_x[25:20]), .x_i(quantizer_x[19:12]), .x_q(quantizer_x[11:4]),
        .x_exponent(quantizer_x[3:0]), .x_ready(quantizer_x_ready),
        .energy_valid(energy_valid), .energy_cell(energy_cell), .energy_value(energy_value),
        .overrun(quantizer_overrun));

    // The x stream is registered in both directions before the MAC array,
    // because the quantizer offers it straight from LUT RAM and the MAC
    // array decodes the last beat of a cell from it in the same cycle. The
    // slice is cleared with every ping start, as the quantizer's queue is.
    wire        x_valid, x_ready;
    wire [6:0]  x_cell, x_element;
    wire [5:0]  x_sample;
    wire [7:0]  x_i, x_q;
    wire [3:0]  x_exponent;

    skid_buffer #(.WIDTH(40)) x_slice (
        .clock(core_clock), .reset(core_reset), .clear(ping_start),
        .in_valid(quantizer_x_valid), .in_data(quantizer_x), .in_ready(quantizer_x_ready),
        .out_valid(x_valid), .out_data({x_cell, x_element, x_sample, x_i, x_q, x_exponent}),
        .out_ready(x_ready));

    // SRAM banks, steered by the sequencer
    wire        write_bank, replay_bank;
    wire [1:0]  bank_write_start, bank_write_stop, bank_write_idle;
    wire [19:0] bank_write_base;
    wire [1:0]  bank_replay_start, bank_replay_stop;
    wire [19:0] bank_replay_base, bank_replay_words;
    wire [1:0]  bank_write_ready, bank_replay_valid, bank_replay_parity_error, bank_peer_reset;
    wire [31:0] bank_replay_data [0:1];
    wire        y_ready;
    wire        replay_ready;
    wire [1:0]  bank_readback_start, bank_readback_stop;
    wire [19:0] bank_readback_base;
    wire [8:0]  bank_readback_words;
    wire [1:0]  bank_readback_valid, bank_readback_parity_error;
    wire [31:0] bank_readback_data_a, bank_readback_data_b;

    assign quantizer_write_ready = bank_write_ready[write_bank];

    bank_controller bank_a (
        .sram_clock(sram_clock), .sram_reset(sram_reset),
        .core_clock(core_clock), .core_reset(core_reset),
        .pad_clock(sram_a_clock), .pad_address(sram_a_address), .pad_data(sram_a_data),
        .pad_chip_enable_n(sram_a_chip_enable_n), .pad_write_enable_n(sram_a_write_enable_n),
        .pad_advance_n(sram_a_advance_n), .pad_clock_enable_n(sram_a_clock_enable_n),
        .pad_output_enable_n(sram_a_output_enable_n), .pad_byte_write_n(sram_a_byte_write_n),
        .write_start(bank_write_start[0]), .write_base(bank_write_base),
        .write_valid(quantizer_write_valid && write_bank == 1'b0), .write_data(quantizer_write_data),
        .write_ready(bank_write_ready[0]), .write_stop(bank_write_stop[0]),
        .write_idle(bank_write_idle[0]),
        .replay_start(bank_replay_start[0]), .replay_base(bank_replay_base),
        .replay_words(bank_replay_words), .replay_stop(bank_replay_stop[0]),
        .replay_valid(bank_replay_valid[0]), .replay_data(bank_replay_data[0]),
        .replay_parity_error(bank_replay_parity_error[0]),
        .replay_ready(replay_ready && replay_bank == 1'b0),
        .readback_start(bank_readback_start[0]), .readback_base(bank_readback_base),
        .readback_words(bank_readback_words), .readback_stop(bank_readback_stop[0]),
        .readback_valid(bank_readback_valid[0]), .readback_data(bank_readback_data_a),
        .readback_parity_error(bank_readback_parity_error[0]),
        .bank_ready(bank_ready[0]), .peer_reset(bank_peer_reset[0]));

    bank_controller bank_b (
        .sram_clock(sram_clock), .sram_reset(sram_reset),
        .core_clock(core_clock), .core_reset(core_reset),
        .pad_clock(sram_b_clock), .pad_address(sram_b_address), .pad_data(sram_b_data),
        .pad_chip_enable_n(sram_b_chip_enable_n), .pad_write_enable_n(sram_b_write_enable_n),
        .pad_advance_n(sram_b_advance_n), .pad_clock_enable_n(sram_b_clock_enable_n),
        .pad_output_enable_n(sram_b_output_enable_n), .pad_byte_write_n(sram_b_byte_write_n),
        .write_start(bank_write_start[1]), .write_base(bank_write_base),
        .write_valid(quantizer_write_valid && write_bank == 1'b1), .write_data(quantizer_write_data),
        .write_ready(bank_write_ready[1]), .write_stop(bank_write_stop[1]),
        .write_idle(bank_write_idle[1]),
        .replay_start(bank_replay_start[1]), .replay_base(bank_replay_base),
        .replay_words(bank_replay_words), .replay_stop(bank_replay_stop[1]),
        .replay_valid(bank_replay_valid[1]), .replay_data(bank_replay_data[1]),
        .replay_parity_error(bank_replay_parity_error[1]),
        .replay_ready(replay_ready && replay_bank == 1'b1),
        .readback_start(bank_readback_start[1]), .readback_base(bank_readback_base),
        .readback_words(bank_readback_words), .readback_stop(bank_readback_stop[1]),
        .readback_valid(bank_readback_valid[1]), .readback_data(bank_readback_data_b),
        .readback_parity_error(bank_readback_parity_error[1]),
        .bank_ready(bank_ready[1]), .peer_reset(bank_peer_reset[1]));

    // The replay stream is registered in both directions before the MAC
    // array, because its ready otherwise runs through the FIFO's fetch logic
    // and the bank multiplexer in one core cycle. The slice is cleared with
    // every ping start so that no word of an old stream survives it.
    wire        y_valid;
    wire [31:0] y_data;
    wire        y_parity_error;

    skid_buffer #(.WIDTH(33)) replay_slice (
        .clock(core_clock), .reset(core_reset), .clear(mac_ping_start),
        .in_valid(bank_replay_valid[replay_bank]),
        .in_data({bank_replay_parity_error[replay_bank], bank_replay_data[replay_bank]}),
        .in_ready(replay_ready),
        .out_valid(y_valid), .out_data({y_parity_error, y_data}), .out_ready(y_ready));

    // ping store
    wire [1:0]  write_slot, partner_slot;
    wire [7:0]  partner_cells;
    wire [1:0]  mac_exponent_slot;
    wire [6:0]  mac_exponent_cell, mac_exponent_element;
    wire [3:0]  mac_exponent_value;
    wire [1:0]  binning_energy_slot;
    wire [6:0]  binning_energy_cell;
    wire [51:0] binning_energy_value;
    wire [1:0]  readback_exponent_slot;
    wire [6:0]  readback_exponent_cell, readback_exponent_element;
    wire [3:0]  readback_exponent_value;

    ping_store store (
        .core_clock(core_clock), .core_reset(core_reset),
        .exponent_write(x_valid && x_ready && x_sample == 6'd0), .exponent_slot(write_slot),
        .exponent_cell(x_cell), .exponent_element(x_element), .exponent_value(x_exponent),
        .energy_write(energy_valid), .energy_slot(write_slot),
        .energy_cell(energy_cell), .energy_value(energy_value),
        .exponent_read_slot(mac_exponent_slot), .exponent_read_cell(mac_exponent_cell),
        .exponent_read_element(mac_exponent_element), .exponent_read_value(mac_exponent_value),
        .exponent_readback_slot(readback_exponent_slot),
        .exponent_readback_cell(readback_exponent_cell),
        .exponent_readback_element(readback_exponent_element),
        .exponent_readback_value(readback_exponent_value),
        .energy_read_slot(binning_energy_slot), .energy_read_cell(binning_energy_cell),
        .energy_read_value(binning_energy_value));

    // MAC array
    wire        pair_valid;
    wire [6:0]  pair_cell, pair_i, pair_j;
    wire [43:0] pair_re, pair_im;
    wire        cell_done;
    wire [6:0]  cell_done_index;
    wire        mac_idle;

    mac_array mac (
        .core_clock(core_clock), .core_reset(core_reset),
        .ping_start(mac_ping_start), .ping_abort(mac_abort),
        .partner_slot(partner_slot), .partner_cells(partner_cells),
        .x_valid(x_valid), .x_cell(x_cell), .x_element(x_element), .x_sample(x_sample),
        .x_i(x_i), .x_q(x_q), .x_exponent(x_exponent), .x_ready(x_ready),
        .y_valid(y_valid), .y_data(y_data),
        .y_ready(y_ready),
        .exponent_read_slot(mac_exponent_slot), .exponent_read_cell(mac_exponent_cell),
        .exponent_read_element(mac_exponent_element), .exponent_read_value(mac_exponent_value),
        .pair_valid(pair_valid), .pair_cell(pair_cell), .pair_i(pair_i), .pair_j(pair_j),
        .pair_re(pair_re), .pair_im(pair_im),
        .cell_done(cell_done), .cell_done_index(cell_done_index), .idle(mac_idle));

    // lag binning
    wire [6:0]  active_window_start;
    wire [4:0]  active_window_length;
    wire        surface_ready;
    wire [8:0]  bin_address;
    wire [55:0] bin_re, bin_im, energy_current, energy_previous;

    lag_binning binning (
        .core_clock(core_clock), .core_reset(core_reset),
        .ping_start(binning_ping_start), .window_start(active_window_start),
        .window_length(active_window_length), .partner_slot(partner_slot),
        .pair_valid(pair_valid), .pair_cell(pair_cell), .pair_i(pair_i), .pair_j(pair_j),
        .pair_re(pair_re), .pair_im(pair_im),
        .cell_done(cell_done), .cell_done_index(cell_done_index),
        .energy_valid(energy_valid), .energy_cell(energy_cell), .energy_value(energy_value),
        .energy_read_slot(binning_energy_slot), .energy_read_cell(binning_energy_cell),
        .energy_read_value(binning_energy_value),
        .surface_ready(surface_ready), .bin_address(bin_address),
        .bin_re(bin_re), .bin_im(bin_im),
        .energy_current(energy_current), .energy_previous(energy_previous));

    // velocity solver
    wire        solver_start, solver_busy;
    wire [31:0] context_ping_count, context_pps_seconds, context_pps_cycles, context_interval;
    wire [15:0] context_flags;
    wire [7:0]  context_window_start, context_window_length;
    wire [15:0] context_sound_speed, context_mounting, context_front_end_ping;
    wire         report_valid, report_ready;
    wire [383:0] report_payload;

    velocity_solver solver (
        .core_clock(core_clock), .core_reset(core_reset), .start(solver_start),
        .context_ping_count(context_ping_count), .context_pps_seconds(context_pps_seconds),
        .context_pps_cycles(context_pps_cycles), .context_interval(context_interval),
        .context_flags(context_flags),
        .context_window_start(context_window_start), .context_window_length(context_window_length),
        .context_sound_speed(context_sound_speed), .context_mounting(context_mounting),
        .context_front_end_ping(context_front_end_ping),
        .bin_address(bin_address), .bin_re(bin_re), .bin_im(bin_im),
        .energy_current(energy_current), .energy_previous(energy_previous),
        .report_valid(report_valid), .report_payload(report_payload),
        .report_ready(report_ready), .busy(solver_busy));

    // ping sequencer
    wire        fe_trigger, fe_mode;

    ping_sequencer sequencer (
        .core_clock(core_clock), .core_reset(core_reset),
        .run(run), .transmit_enable(transmit_enable), .ping_period(ping_period),
        .record_cells(record_cells), .window_start(window_start), .window_length(window_length),
        .sound_speed(sound_speed), .mounting_angle(mounting_angle),
        .pps_period(pps_period), .pps_tolerance(pps_tolerance), .slip_clear(slip_clear),
        .configuration_valid(configuration_valid),
        .ping_register_hold(ping_register_hold), .start_count(start_count),
        .window_mode(window_mode), .bottom_threshold(bottom_threshold),
        .hold_write(hold_write), .hold_read(hold_read), .hold_address(hold_address),
        .hold_write_data(hold_write_data), .hold_done(hold_done), .hold_status(hold_status),
        .hold_read_data(hold_read_data),
        .held_valid(held_valid), .held_ping(held_ping), .held_bank(held_bank),
        .held_slot(held_slot), .held_record_cells(held_record_cells),
        .context_read_slot(context_read_slot), .context_read_index(context_read_index),
        .context_read_word(context_read_word),
        .pinging(pinging), .pps_locked(pps_locked), .pps_slip(pps_slip),
        .pps(pps), .fe_trigger(fe_trigger), .fe_mode(fe_mode),
        .link_arm(link_arm), .link_record_samples(link_record_samples), .link_abort(link_abort),
        .link_ping_started(link_ping_started), .link_ping_number(link_ping_number),
        .link_ping_complete(link_ping_complete), .link_ping_error(link_ping_error),
        .link_error_cause(link_error_cause),
        .link_sample_valid(sample_valid), .link_sample_element(sample_element),
        .link_sample_index(sample_index), .link_stopped(link_stopped),
        .ping_start(ping_start), .ping_take(ping_take), .mac_ping_start(mac_ping_start),
        .binning_ping_start(binning_ping_start), .mac_abort(mac_abort), .write_slot(write_slot),
        .partner_slot(partner_slot), .partner_cells(partner_cells),
        .active_window_start(active_window_start), .active_window_length(active_window_length),
        .quantizer_overrun(quantizer_overrun),
        .energy_valid(energy_valid), .energy_cell(energy_cell), .energy_value(energy_value),
        .mac_idle(mac_idle), .surface_ready(surface_ready),
        .write_bank(write_bank), .replay_bank(replay_bank),
        .bank_write_start(bank_write_start), .bank_write_stop(bank_write_stop),
        .bank_write_base(bank_write_base), .bank_write_idle(bank_write_idle),
        .bank_replay_start(bank_replay_start), .bank_replay_stop(bank_replay_stop),
        .bank_replay_base(bank_replay_base), .bank_replay_words(bank_replay_words),
        .bank_replay_parity_error({2{y_parity_error && y_valid && y_ready}} &
                                   {replay_bank == 1'b1, replay_bank == 1'b0}),
        .bank_ready(bank_ready), .bank_peer_reset(bank_peer_reset),
        .link_reset_request(domain_reset_request[0]),
        .solver_start(solver_start),
        .context_ping_count(context_ping_count), .context_pps_seconds(context_pps_seconds),
        .context_pps_cycles(context_pps_cycles), .context_interval(context_interval),
        .context_flags(context_flags),
        .context_window_start(context_window_start), .context_window_length(context_window_length),
        .context_sound_speed(context_sound_speed), .context_mounting(context_mounting),
        .context_front_end_ping(context_front_end_ping), .solver_busy(solver_busy));

    // readback of the held ping
    wire        readback_start, readback_done;
    wire [1:0]  readback_region;
    wire [31:0] readback_ping, readback_offset, readback_word;
    wire [8:0]  readback_count;
    wire [3:0]  readback_status;
    wire [7:0]  readback_index;

    readback_engine #(.TIMEOUT_CYCLES(18000)) readback (
        .core_clock(core_clock), .core_reset(core_reset),
        .readback_start(readback_start), .readback_region(readback_region),
        .readback_ping(readback_ping), .readback_offset(readback_offset),
        .readback_count(readback_count), .readback_done(readback_done),
        .readback_status(readback_status), .readback_index(readback_index),
        .readback_word(readback_word),
        .start_count(start_count),
        .held_valid(held_valid), .held_ping(held_ping), .held_bank(held_bank),
        .held_slot(held_slot), .held_record_cells(held_record_cells),
        .context_read_slot(context_read_slot), .context_read_index(context_read_index),
        .context_read_word(context_read_word),
        .exponent_readback_slot(readback_exponent_slot),
        .exponent_readback_cell(readback_exponent_cell),
        .exponent_readback_element(readback_exponent_element),
        .exponent_readback_value(readback_exponent_value),
        .bank_ready(bank_ready),
        .bank_readback_start(bank_readback_start), .bank_readback_stop(bank_readback_stop),
        .bank_readback_base(bank_readback_base), .bank_readback_words(bank_readback_words),
        .bank_readback_valid(bank_readback_valid),
        .bank_readback_data_a(bank_readback_data_a), .bank_readback_data_b(bank_readback_data_b),
        .bank_readback_parity_error(bank_readback_parity_error));

    // host port
    wire host_ready;

    host_port host (
        .core_clock(core_clock), .core_reset(core_reset),
        .tx_clock(tx_clock), .tx_reset(tx_reset), .rx_reset(rx_reset),
        .rgmii_rx_clock(rgmii_rx_clock), .rgmii_rx_control(rgmii_rx_control),
        .rgmii_rx_data(rgmii_rx_data),
        .rgmii_tx_clock(rgmii_tx_clock), .rgmii_tx_control(rgmii_tx_control),
        .rgmii_tx_data(rgmii_tx_data), .rx_clock(rx_clock),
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
        .report_valid(report_valid), .report_payload(report_payload),
        .report_ready(report_ready), .ready(host_ready));

    // front-end control pads, one register each in the I/O cell
    reg fe_trigger_pad, fe_mode_pad;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            fe_trigger_pad <= 1'b0;
            fe_mode_pad    <= 1'b0;
        end else begin
            fe_trigger_pad <= fe_trigger;
            fe_mode_pad    <= fe_mode;
        end

    assign fe_trigger_p = fe_trigger_pad;
    assign fe_mode_p    = fe_mode_pad;

    // board pins
    assign status_led = {pinging, link_ready};

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{host_ready, link_heartbeat, flash_busy, boot_state};
    /* verilator lint_on UNUSEDSIGNAL */
endmodule
`default_nettype wire
