// Top-level testbench of the CVL image
//
// We drive cvl_top only through its pins and run the steps of the case's
// script.txt. Trigger rises and PPS edges are counted in rising edges of our
// own copy of the core PLL, and every UDP payload the image sends goes to
// observed.txt for the checker.
`timescale 1ps/1ps

module tb_top;

    // board oscillator, 25 MHz, stopped while the board has no power
    reg oscillator_clock = 1'b0;
    reg board_power = 1'b1;
    always #20000 oscillator_clock = board_power ? ~oscillator_clock : 1'b0;

    // pins
    wire        link_clock_p;
    wire [3:0]  link_data_p;
    wire        fe_trigger_p;
    wire        fe_mode_p;
    wire        sram_a_clock, sram_b_clock;
    wire [19:0] sram_a_address, sram_b_address;
    wire [35:0] sram_a_data, sram_b_data;
    wire        sram_a_chip_enable_n, sram_a_write_enable_n, sram_a_advance_n;
    wire        sram_a_clock_enable_n, sram_a_output_enable_n;
    wire [3:0]  sram_a_byte_write_n;
    wire        sram_b_chip_enable_n, sram_b_write_enable_n, sram_b_advance_n;
    wire        sram_b_clock_enable_n, sram_b_output_enable_n;
    wire [3:0]  sram_b_byte_write_n;
    wire        rgmii_rx_clock, rgmii_rx_control;
    wire [3:0]  rgmii_rx_data;
    wire        rgmii_tx_clock, rgmii_tx_control;
    wire [3:0]  rgmii_tx_data;
    wire        phy_mdc;
    tri1        phy_mdio;
    wire        phy_reset_n;
    wire        phy_interrupt_n;
    wire        pps;
    wire        programn_drive;
    wire [1:0]  status_led;
    wire        flash_select_n, flash_mosi, flash_write_protect_n, flash_hold_n;
    tri1        flash_miso;

    cvl_top dut (
        .oscillator_clock(oscillator_clock),
        .link_clock_p(link_clock_p),
        .link_data_p(link_data_p),
        .fe_trigger_p(fe_trigger_p),
        .fe_mode_p(fe_mode_p),
        .sram_a_clock(sram_a_clock),
        .sram_a_address(sram_a_address),
        .sram_a_data(sram_a_data),
        .sram_a_chip_enable_n(sram_a_chip_enable_n),
        .sram_a_write_enable_n(sram_a_write_enable_n),
        .sram_a_advance_n(sram_a_advance_n),
        .sram_a_clock_enable_n(sram_a_clock_enable_n),
        .sram_a_output_enable_n(sram_a_output_enable_n),
        .sram_a_byte_write_n(sram_a_byte_write_n),
        .sram_b_clock(sram_b_clock),
        .sram_b_address(sram_b_address),
        .sram_b_data(sram_b_data),
        .sram_b_chip_enable_n(sram_b_chip_enable_n),
        .sram_b_write_enable_n(sram_b_write_enable_n),
        .sram_b_advance_n(sram_b_advance_n),
        .sram_b_clock_enable_n(sram_b_clock_enable_n),
        .sram_b_output_enable_n(sram_b_output_enable_n),
        .sram_b_byte_write_n(sram_b_byte_write_n),
        .rgmii_rx_clock(rgmii_rx_clock),
        .rgmii_rx_control(rgmii_rx_control),
        .rgmii_rx_data(rgmii_rx_data),
        .rgmii_tx_clock(rgmii_tx_clock),
        .rgmii_tx_control(rgmii_tx_control),
        .rgmii_tx_data(rgmii_tx_data),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_reset_n(phy_reset_n),
        .phy_interrupt_n(phy_interrupt_n),
        .pps(pps),
        .programn_drive(programn_drive),
        .status_led(status_led),
        .flash_select_n(flash_select_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .flash_write_protect_n(flash_write_protect_n),
        .flash_hold_n(flash_hold_n)
    );

    // board models
    front_end_link_model front_end (
        .trigger(fe_trigger_p),
        .mode(fe_mode_p),
        .clock(link_clock_p),
        .data(link_data_p)
    );

    sync_sram_model #(.NAME("sram_a")) sram_a (
        .clock(sram_a_clock),
        .address(sram_a_address),
        .data(sram_a_data),
        .chip_enable_n(sram_a_chip_enable_n),
        .write_enable_n(sram_a_write_enable_n),
        .advance_n(sram_a_advance_n),
        .clock_enable_n(sram_a_clock_enable_n),
        .output_enable_n(sram_a_output_enable_n),
        .byte_write_n(sram_a_byte_write_n)
    );

    sync_sram_model #(.NAME("sram_b")) sram_b (
        .clock(sram_b_clock),
        .address(sram_b_address),
        .data(sram_b_data),
        .chip_enable_n(sram_b_chip_enable_n),
        .write_enable_n(sram_b_write_enable_n),
        .advance_n(sram_b_advance_n),
        .clock_enable_n(sram_b_clock_enable_n),
        .output_enable_n(sram_b_output_enable_n),
        .byte_write_n(sram_b_byte_write_n)
    );

    rgmii_phy_model phy (
        .reset_n(phy_reset_n),
        .rx_clock(rgmii_rx_clock),
        .rx_control(rgmii_rx_control),
        .rx_data(rgmii_rx_data),
        .tx_clock(rgmii_tx_clock),
        .tx_control(rgmii_tx_control),
        .tx_data(rgmii_tx_data)
    );

    // The SPI clock leaves through USRMCLK, which has no pin in the design,
    // so the flash takes it from the primitive's model inside the image.
`ifdef TB_FLASH_CLOCK
    wire flash_clock = `TB_FLASH_CLOCK;
`else
    wire flash_clock = 1'b0;
`endif
    reg  flash_power_fail = 1'b0;

`ifdef TB_SPI_FLASH
    spi_flash_model flash (
        .clock(flash_clock),
        .select_n(flash_select_n),
        .mosi(flash_mosi),
        .miso(flash_miso),
        .write_protect_n(flash_write_protect_n),
        .hold_n(flash_hold_n),
        .power_fail(flash_power_fail)
    );
`endif

`ifdef TB_PHY_MANAGEMENT
    phy_management_model #(
        .PHY_ADDRESS(5'd1), .IDENTIFIER_1(16'h0022), .IDENTIFIER_2(16'h1622)
    ) phy_management (
        .mdc(phy_mdc),
        .mdio(phy_mdio),
        .reset_n(phy_reset_n),
        .interrupt_n(phy_interrupt_n)
    );
`else
    assign phy_interrupt_n = 1'b1;
`endif

    // Core PLL copy with the image's ratio (25 MHz x 24 / 5). Phase offsets
    // are relative to the feedback output in the model, so its edges fall
    // on exactly the image's core clock edges.
    wire core_copy;
    wire core_copy_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(24), .CLKOP_DIV(5), .CLKOP_CPHASE(2),
        .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED")
    ) core_pll_copy (
        .CLKI(oscillator_clock), .CLKFB(core_copy), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_copy), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(core_copy_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    pps_source pps_generator (
        .core_copy(core_copy),
        .pps(pps)
    );

    // observations
    integer observed = 0;
    longint core_edges = 0;
    integer triggers = 0;
    integer pps_edges = 0;
    integer errors = 0;
    reg     pps_level = 1'b0;
    reg     trigger_level = 1'b0;

    // script state and time-outs
    longint report_timeout_ps = 64'd5_000_000_000;
    longint event_timeout_ps = 64'd5_000_000_000;
    longint anchor_time = 0;
    reg     script_done = 1'b0;
    reg     script_stopped = 1'b0;

    initial begin : event_timeout_setting
        longint value;
        if ($value$plusargs("event_timeout_us=%d", value))
            event_timeout_ps = value * 1_000_000;
    end

    task automatic note(input string line);
        if (observed != 0) begin
            $fdisplay(observed, "%s", line);
            $fflush(observed);
        end
    endtask

    task automatic fail(input string text);
        errors = errors + 1;
        $display("[%0t] tb: ERROR %s", $time, text);
    endtask

    // times of every trigger and PPS edge, for the script's anchors
    localparam integer MAX_EVENTS = 4096;
    longint trigger_time [0:MAX_EVENTS-1];
    longint pps_time [0:MAX_EVENTS-1];

    always @(posedge core_copy) begin
        core_edges = core_edges + 1;
        if (pps && !pps_level) begin
            if (pps_edges < MAX_EVENTS)
                pps_time[pps_edges] = $time;
            pps_edges = pps_edges + 1;
            note($sformatf("pps %0d", core_edges));
        end
        pps_level = pps;
    end

    // The image's pins change in the time step of its clock edge, so we
    // look 1 ps after our copy's edge and credit that edge. Nets inside the
    // image are sampled the same way.
    always @(posedge core_copy) begin
        #1;
        if (fe_trigger_p === 1'b1 && !trigger_level) begin
            if (triggers < MAX_EVENTS)
                trigger_time[triggers] = $time;
            triggers = triggers + 1;
            note($sformatf("trigger %0d", core_edges));
            $display("[%0t] tb: trigger at core edge %0d", $time, core_edges);
        end
        trigger_level = (fe_trigger_p === 1'b1);
    end

    // power, reconfiguration and runs
    //
    // A run is the time from a boot or a core reset to the next one. Its
    // pings count from 0, so a report is matched with its trigger through
    // the trigger count at the start of its run.
    localparam integer MAX_RUNS = 256;
    integer boots = 0;
    longint boot_time [0:MAX_RUNS-1];
    reg     update_running = 1'b0;
    reg     image_kind = 1'b0;
    reg     power_window = 1'b0;
    integer runs = 0;
    longint run_start [0:MAX_RUNS-1];
    integer run_base [0:MAX_RUNS-1];

    task automatic begin_run();
        if (runs < MAX_RUNS) begin
            run_start[runs] = $time;
            run_base[runs] = triggers;
            runs = runs + 1;
        end
    endtask

    task automatic boot(input integer cause);
        if (boots < MAX_RUNS)
            boot_time[boots] = $time;
        boots = boots + 1;
        begin_run();
        note($sformatf("boot %0d %0d %0d", core_edges, update_running, cause));
        $display("[%0t] tb: boot %0d into the %s image", $time, boots,
                 update_running ? "update" : "golden");
    endtask

    // The board loses power, or the device reconfigures, for `dark` ps.
    // Every PLL of the image loses its reference and lock, so every domain
    // is reset, and the SRAM and flash keep their contents. The flash loses
    // power only in a power cycle.
    task automatic power_down(input longint dark, input integer cause);
        power_window = 1'b1;
        board_power = 1'b0;
        flash_power_fail = (cause == 0);
        phy.allow_cut(dark / 1_000_000 + 100);
        if (cause)
            $display("[%0t] tb: reconfiguration, dark for %0d us", $time, dark / 1_000_000);
        else
            $display("[%0t] tb: power off for %0d us", $time, dark / 1_000_000);
        #(dark);
        update_running = cause ? !update_running : 1'b0;
`ifdef TB_FLASH_AGENT
        // forced either way, since a release would not reach a tied input
        image_kind = update_running;
        force `TB_FLASH_AGENT.update_image = image_kind;
`endif
`ifdef TB_UPDATE_RUNNING
        force `TB_UPDATE_RUNNING = image_kind;
`endif
        // Configuration sets every flip-flop to its initial value, and the
        // core is held in reset by the lost lock until the board powers up.
`ifdef TB_CORE_HAS_RUN
        `TB_CORE_HAS_RUN = 1'b0;
`endif
`ifdef TB_START_COUNT
        `TB_START_COUNT = 6'd0;
`endif
        flash_power_fail = 1'b0;
        board_power = 1'b1;
        phy.last_ip_id = -1;
        boot(cause);

        // The configuration flag is cleared by the reset that the lost lock
        // caused, and a reconfiguration sets it again.
        wait (dut.core_reset === 1'b1);
        wait (dut.core_reset === 1'b0);
        #1;
`ifdef TB_COLD_START
        `TB_COLD_START = 1'b1;
`endif
        power_window = 1'b0;
    endtask

    // A reboot command is recognised in the host frames, so that the
    // PROGRAMN timing is checked against the end of its reply.
    reg     reboot_requested = 1'b0;
    longint last_frame_end = -1;

    always @(negedge phy.in_frame)
        last_frame_end = $time;

    function automatic longint reboot_limit;
`ifdef TB_FLASH_AGENT
        if (`TB_FLASH_AGENT.update_image === 1'b0)
            return 64'd5_000_000_000;
`endif
        return 100_000_000;
    endfunction

    always @(negedge programn_drive) begin : reconfiguration
        longint fall_time;
        longint fall_edge;
        longint gap;
        fall_time = $time;
        fall_edge = core_edges;
        @(posedge core_copy);
        #1;
        if (programn_drive === 1'b0 && dut.core_reset === 1'b0 && board_power) begin
            note($sformatf("programn %0d", fall_edge));
            gap = fall_time - last_frame_end;
            $display("[%0t] tb: programn_drive fell %0d ns after the last frame from the image",
                     $time, gap / 1000);
            // A reboot of the golden image with the record at armed writes
            // tried before PROGRAMN falls, which takes one erase and one
            // program of the flash model, so the golden image gets 5 ms.
            if (reboot_requested && (gap <= 0 || gap > reboot_limit()))
                fail($sformatf("programn_drive fell %0d ns after the reply of the reboot command", gap / 1000));
            reboot_requested = 1'b0;
            power_down(50_000_000, 1);
        end
    end

    // Domain resets seen on the image's nets, written at their release. The
    // ones of power-up, a power cycle and a reconfiguration are left out.
    wire [4:0] domain_resets = {dut.core_reset, dut.rx_reset, dut.tx_reset, dut.sram_reset, dut.link_reset};
    reg  [4:0] resets_before = 5'b0;
    reg  [4:0] reset_counted = 5'b0;
    longint    reset_begin [0:4];
    reg        core_started = 1'b0;

    always @(domain_resets) begin
        for (int domain = 0; domain < 5; domain++) begin
            if (domain_resets[domain] === 1'b1 && resets_before[domain] !== 1'b1) begin
                reset_counted[domain] = core_started && !power_window;
                reset_begin[domain] = core_edges;
            end else if (domain_resets[domain] === 1'b0 && resets_before[domain] === 1'b1) begin
                if (reset_counted[domain])
                    note($sformatf("reset %0d %0d %0d", domain, reset_begin[domain], core_edges));
                reset_counted[domain] = 1'b0;
                if (domain == 4) begin
                    if (core_started && !power_window) begin
                        begin_run();
                        phy.last_ip_id = -1;
                    end
                    core_started = 1'b1;
                end
            end
        end
        resets_before = domain_resets;
    end

    // The PHY is reset only by configuration and a loss of the core PLL's
    // lock, which here come with a power cycle or a reconfiguration.
    reg phy_was_released = 1'b0;

    always @(phy_reset_n)
        if (phy_reset_n === 1'b1 && core_started)
            phy_was_released = 1'b1;
        else if (phy_was_released && !power_window)
            fail("phy_reset_n fell outside a power cycle or a reconfiguration");

    // Pings, ping starts and readbacks inside the image
    localparam integer MAX_STARTS = 4096;
    integer ping_starts = 0;
    longint ping_start_edge [0:MAX_STARTS-1];
    integer readbacks = 0;
    longint readback_time [0:MAX_EVENTS-1];

    always @(posedge core_copy) begin
        #1;
        if (dut.ping_start === 1'b1) begin
            if (ping_starts < MAX_STARTS)
                ping_start_edge[ping_starts] = core_edges;
            ping_starts = ping_starts + 1;
        end
`ifdef TB_READBACK
        if (dut.readback_start === 1'b1) begin
            if (readbacks < MAX_EVENTS)
                readback_time[readbacks] = $time;
            readbacks = readbacks + 1;
        end
`endif
    end

    // Flash commands on the SPI pins, mode 0. Erases and programs are
    // counted when the select rise ends a command of the right length.
    integer flash_erases = 0;
    integer flash_programs = 0;
    longint flash_erase_time [0:MAX_EVENTS-1];
    longint flash_program_time [0:MAX_EVENTS-1];
    integer spi_bits = 0;
    reg [7:0] spi_opcode = 8'h00;

    always @(negedge flash_select_n)
        spi_bits = 0;

    always @(posedge flash_clock)
        if (flash_select_n === 1'b0) begin
            if (spi_bits < 8)
                spi_opcode = {spi_opcode[6:0], flash_mosi};
            spi_bits = spi_bits + 1;
        end

    always @(posedge flash_select_n) begin
        if (spi_opcode == 8'hD8 && spi_bits == 32) begin
            if (flash_erases < MAX_EVENTS)
                flash_erase_time[flash_erases] = $time;
            flash_erases = flash_erases + 1;
        end
        if (spi_opcode == 8'h02 && spi_bits >= 40 && spi_bits % 8 == 0) begin
            if (flash_programs < MAX_EVENTS)
                flash_program_time[flash_programs] = $time;
            flash_programs = flash_programs + 1;
        end
        spi_opcode = 8'h00;
        spi_bits = 0;
    end

    // ICMP datagrams from the image. The PHY model has checked the frame up
    // to the IPv4 header, so we check the addressing and the ICMP checksum
    // and write the message.
    integer      icmp_frames = 0;
    logic [79:0] icmp_source = 80'h0;

    function automatic logic [15:0] sent_word(input integer index);
        return {phy.in_bytes[8 + index], phy.in_bytes[8 + index + 1]};
    endfunction

    always @(phy.other_frames) begin : icmp_monitor
        integer length;
        logic [31:0] sum;
        string text;
        if (sent_word(12) == 16'h0800 && phy.in_bytes[8 + 23] == 8'd1) begin
            icmp_frames = icmp_frames + 1;
            length = sent_word(16) - 20;
            text = "";
            sum = 0;
            for (int index = 0; index < length; index++) begin
                text = {text, $sformatf("%02x", phy.in_bytes[8 + 34 + index])};
                sum = sum + (index % 2 == 0 ? {phy.in_bytes[8 + 34 + index], 8'h00} : phy.in_bytes[8 + 34 + index]);
            end
            if (frame_check::ones_sum(sum) != 16'hFFFF)
                fail($sformatf("ICMP checksum %04x", sent_word(36)));
            if ({phy.in_bytes[8], phy.in_bytes[9], phy.in_bytes[10], phy.in_bytes[11], phy.in_bytes[12],
                 phy.in_bytes[13], phy.in_bytes[8 + 30], phy.in_bytes[8 + 31], phy.in_bytes[8 + 32],
                 phy.in_bytes[8 + 33]} != icmp_source)
                fail("ICMP datagram not addressed to the MAC and IPv4 address of the last echo request");
            note({"icmp ", text});
        end
    end

    // A report must leave within 2 ms of the last bottom-window sample. We
    // take the end of the frame of that sample at the link pins, counted in
    // nominal 8 us frame slots from the ping's first frame, and the end of
    // the report frame at the PHY. Dropped pings and windows outside the
    // record are left out.
    longint report_limit_ps = 64'd2_000_000_000;
    integer reports_checked = 0;
    longint worst_latency = 0;
    integer reports_timed = 0;
    integer timed_trigger [0:MAX_EVENTS-1];
    longint timed_latency [0:MAX_EVENTS-1];

    initial begin : latency_setting
        longint value;
        if ($value$plusargs("report_limit_us=%d", value))
            report_limit_ps = value * 1_000_000;
    end

    always @(phy.reports) begin : report_latency
        integer ping;
        integer flags;
        integer last_sample;
        integer trigger;
        integer run;
        longint sample_time;
        longint latency;
        if (phy.reports != reports_checked) begin
            reports_checked = phy.reports;
            ping = {phy.last_report[4], phy.last_report[5], phy.last_report[6], phy.last_report[7]};
            flags = {phy.last_report[34], phy.last_report[35]};
            last_sample = (phy.last_report[44] + phy.last_report[45]) * 64 - 1;

            // the run that was going when the report frame began
            run = runs - 1;
            while (run > 0 && run_start[run] > phy.last_report_time - 2_000_000)
                run = run - 1;
            trigger = (run >= 0 ? run_base[run] : 0) + ping;
            if ((flags & 16'h0205) == 0 && ping >= 0 && trigger < front_end.MAX_PINGS &&
                front_end.first_frame_time[trigger] >= 0) begin
                sample_time = front_end.first_frame_time[trigger] + last_sample * 64'd8_000_000 + 131 * 40_000;
                latency = phy.last_report_time - sample_time;
                if (reports_timed < MAX_EVENTS) begin
                    timed_trigger[reports_timed] = trigger;
                    timed_latency[reports_timed] = latency;
                end
                reports_timed = reports_timed + 1;
                if (latency > worst_latency)
                    worst_latency = latency;
                $display("[%0t] tb: report of ping %0d (trigger %0d) left %0d us after its last window sample",
                         $time, ping, trigger, latency / 1_000_000);
                if (latency > report_limit_ps)
                    fail($sformatf("report of ping %0d is %0d us late", ping,
                                   (latency - report_limit_ps) / 1_000_000));
            end
        end
    end

    always @(fe_mode_p)
        $display("[%0t] tb: fe_mode_p %b", $time, fe_mode_p);

    // Rates of the full-length run, from the image's own nets and the
    // models: MAC cycles per cell, SRAM words per ping interval, readback
    // replies. A cell's MAC time runs from the cycle that has both its last
    // x word and its first partner word (word 4,096 c of the ping's replay
    // stream) to its cell_done, since the pair schedule needs both.
    localparam integer CELL_WORDS = 4096;
    localparam integer MAX_CELLS = 128;
    longint replay_words = 0;
    longint cell_first_word [0:MAX_CELLS-1];
    longint cell_last_x [0:MAX_CELLS-1];
    integer mac_cells = 0;
    longint mac_cycles_max = 0;
    longint mac_cycles_min = 0;
    longint mac_cycles_total = 0;
    longint bank_words [0:MAX_EVENTS-1][0:3];
    integer readback_replies = 0;
    longint readback_words = 0;
    longint readback_first_sent = -1;
    longint readback_last_reply = -1;

`ifndef NETLIST
    always @(posedge core_copy) begin : mac_rate
        longint cycles;
        integer cell_index;
        #1;
        if (dut.ping_start === 1'b1)
            replay_words = 0;
        if (dut.cell_done === 1'b1) begin
            cell_index = dut.cell_done_index;
            if (replay_words > cell_index * CELL_WORDS) begin
                cycles = core_edges - (cell_first_word[cell_index] > cell_last_x[cell_index] ?
                                       cell_first_word[cell_index] : cell_last_x[cell_index]);
                mac_cells = mac_cells + 1;
                mac_cycles_total = mac_cycles_total + cycles;
                if (cycles > mac_cycles_max)
                    mac_cycles_max = cycles;
                if (mac_cells == 1 || cycles < mac_cycles_min)
                    mac_cycles_min = cycles;
            end
        end
        if (dut.x_valid === 1'b1 && dut.x_ready === 1'b1 && dut.x_element === 7'd127 && dut.x_sample === 6'd63)
            cell_last_x[dut.x_cell] = core_edges;
        if (dut.y_valid === 1'b1 && dut.y_ready === 1'b1) begin
            if (replay_words % CELL_WORDS == 0 && replay_words / CELL_WORDS < MAX_CELLS)
                cell_first_word[replay_words / CELL_WORDS] = core_edges;
            replay_words = replay_words + 1;
        end
    end
`endif

    always @(triggers)
        if (triggers > 0 && triggers <= MAX_EVENTS) begin
            bank_words[triggers - 1][0] = sram_a.writes;
            bank_words[triggers - 1][1] = sram_a.reads;
            bank_words[triggers - 1][2] = sram_b.writes;
            bank_words[triggers - 1][3] = sram_b.reads;
        end

    always @(phy.replies) begin : readback_rate
        if (phy.replies > 0 && phy.in_bytes[8 + 42 + 3] == 8'h83) begin
            readback_replies = readback_replies + 1;
            readback_words = readback_words + (sent_word(38) - 28) / 4;
            readback_last_reply = $time;
        end
    end

    task automatic write_summary(input integer total);
        string path;
        integer file;
        longint span;
        if (!$value$plusargs("summary=%s", path))
            return;
        file = $fopen(path, "w");
        if (file == 0) begin
            $display("tb: ERROR cannot write %s", path);
            return;
        end
        $fdisplay(file, "errors %0d", total);
        $fdisplay(file, "core_edges %0d", core_edges);
        $fdisplay(file, "triggers %0d", triggers);
        $fdisplay(file, "reports %0d", phy.reports);
        $fdisplay(file, "mac_cells %0d", mac_cells);
        $fdisplay(file, "mac_cycles_per_cell_min %0d", mac_cycles_min);
        $fdisplay(file, "mac_cycles_per_cell_max %0d", mac_cycles_max);
        $fdisplay(file, "mac_cycles_per_cell_mean %0d", mac_cells ? mac_cycles_total / mac_cells : 0);
        for (int k = 0; k + 1 < triggers && k + 1 < MAX_EVENTS; k++) begin
            span = trigger_time[k + 1] - trigger_time[k];
            $fdisplay(file, "bank_words_per_second %0d %0d %0d %0d %0d", k,
                      (bank_words[k + 1][0] - bank_words[k][0]) * 64'd1_000_000_000_000 / span,
                      (bank_words[k + 1][1] - bank_words[k][1]) * 64'd1_000_000_000_000 / span,
                      (bank_words[k + 1][2] - bank_words[k][2]) * 64'd1_000_000_000_000 / span,
                      (bank_words[k + 1][3] - bank_words[k][3]) * 64'd1_000_000_000_000 / span);
        end
        $fdisplay(file, "reports_timed %0d", reports_timed);
        for (int k = 0; k < reports_timed && k < MAX_EVENTS; k++)
            $fdisplay(file, "report_latency_us %0d %0d", timed_trigger[k], timed_latency[k] / 1_000_000);
        $fdisplay(file, "report_latency_us_max %0d", worst_latency / 1_000_000);
        $fdisplay(file, "readback_replies %0d", readback_replies);
        $fdisplay(file, "readback_words %0d", readback_words);
        if (readback_replies > 0 && readback_first_sent >= 0) begin
            span = readback_last_reply - readback_first_sent;
            $fdisplay(file, "readback_us %0d", span / 1_000_000);
            $fdisplay(file, "readback_words_per_second %0d", readback_words * 64'd1_000_000_000_000 / span);
        end
        $fclose(file);
    endtask

    reg allow_unwritten_reads = 1'b0;
    initial allow_unwritten_reads = $test$plusargs("allow_unwritten_reads");

    function automatic integer model_errors();
        integer total;
        total = errors + front_end.errors + sram_a.errors + sram_b.errors + phy.errors;
`ifdef TB_SPI_FLASH
        total = total + flash.errors;
`endif
`ifdef TB_PHY_MANAGEMENT
        total = total + phy_management.frame_errors + phy_management.timing_errors;
`endif
        return total;
    endfunction

    task automatic finish_run(input string reason);
        integer total;
        total = model_errors();
        $display("[%0t] tb: %s after %0d core edges: %0d triggers, %0d PPS edges, %0d reports, %0d replies",
                 $time, reason, core_edges, triggers, pps_edges, phy.reports, phy.replies);
        $display("[%0t] tb: longest report latency %0d us", $time, worst_latency / 1_000_000);
        $display("[%0t] tb: SRAM A %0d writes, %0d reads (%0d unwritten), SRAM B %0d writes, %0d reads (%0d unwritten)",
                 $time, sram_a.writes, sram_a.reads, sram_a.unwritten_reads,
                 sram_b.writes, sram_b.reads, sram_b.unwritten_reads);

        // The image replays and reads back only slots that it wrote in full,
        // so a read of a word never written means that it used stale memory.
        if (sram_a.unwritten_reads + sram_b.unwritten_reads != 0 && !allow_unwritten_reads) begin
            $display("[%0t] tb: ERROR the image read %0d SRAM words that it never wrote", $time,
                     sram_a.unwritten_reads + sram_b.unwritten_reads);
            total = total + 1;
        end
        if (phy.cut_frames != 0)
            $display("[%0t] tb: %0d frames cut by a reset", $time, phy.cut_frames);
        write_summary(total);
        if (observed != 0)
            $fclose(observed);
        if (total != 0)
            $fatal(1, "tb: FAIL with %0d errors", total);
        $display("tb: PASS");
        $finish;
    endtask

    // time limit, and an optional short run that ends as a pass
    longint limit_us = 200_000;
    longint stop_us = 0;
    initial begin
        void'($value$plusargs("max_us=%d", limit_us));
        #(limit_us * 1_000_000);
        errors = errors + 1;
        $display("[%0t] tb: ERROR simulated time limit of %0d us reached", $time, limit_us);
        finish_run("stopped");
    end

    initial begin
        if ($value$plusargs("stop_us=%d", stop_us)) begin
            #(stop_us * 1_000_000);
            finish_run("short run ended");
        end
    end

    // In a four-state simulator, no control output may be unknown once the
    // image is out of reset. The data buses are left out, since they float
    // between transfers.
    longint unknown_check_us = -1;
    integer unknown_outputs = 0;
    wire [76:0] control_outputs = {
        fe_trigger_p, fe_mode_p,
        sram_a_clock, sram_a_address, sram_a_chip_enable_n, sram_a_write_enable_n,
        sram_a_advance_n, sram_a_clock_enable_n, sram_a_output_enable_n, sram_a_byte_write_n,
        sram_b_clock, sram_b_address, sram_b_chip_enable_n, sram_b_write_enable_n,
        sram_b_advance_n, sram_b_clock_enable_n, sram_b_output_enable_n, sram_b_byte_write_n,
        rgmii_tx_clock, rgmii_tx_control, rgmii_tx_data, phy_mdc, phy_reset_n,
        programn_drive, status_led,
        flash_select_n, flash_mosi, flash_write_protect_n, flash_hold_n};

    initial void'($value$plusargs("unknown_check_us=%d", unknown_check_us));

    always @(posedge core_copy) begin
        if (unknown_check_us >= 0 && $time >= unknown_check_us * 1_000_000 &&
            ^control_outputs === 1'bx) begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs <= 10)
                $display("[%0t] tb: ERROR unknown control output %b", $time, control_outputs);
            errors = errors + (unknown_outputs == 1);
        end
    end

    // Accesses at a domain's boundary in the first cycle after its reset.
    // A release of each reset net is counted, so an armed access starts at
    // the next one, whatever caused it.
    integer reset_releases [0:4];
    initial
        for (int domain = 0; domain < 5; domain++)
            reset_releases[domain] = 0;

    always @(negedge dut.link_reset)  reset_releases[0] = reset_releases[0] + 1;
    always @(negedge dut.sram_reset)  reset_releases[1] = reset_releases[1] + 1;
    always @(negedge dut.tx_reset)    reset_releases[2] = reset_releases[2] + 1;
    always @(negedge dut.rx_reset)    reset_releases[3] = reset_releases[3] + 1;
    always @(negedge dut.core_reset)  reset_releases[4] = reset_releases[4] + 1;

    // first preamble byte of a host frame on the receive pins
    reg     frame_watch = 1'b0;
    longint frame_edge = -1;

    always @(posedge rgmii_rx_control)
        if (frame_watch) begin
            frame_edge = core_edges;
            frame_watch = 1'b0;
        end

    // values that the testbench forces onto the image's buses
    logic [31:0] hold_value = 32'h0;
    logic [15:0] register_address = 16'h0;

    // A host frame that waits for the next release of a domain's reset, or
    // for the release of a reset that is asserted now. The PHY model starts
    // it in its next receive clock cycle.
    task automatic send_at_reset_end(input integer domain, input integer frame, input integer once);
        integer seen;
        integer result;
        longint release_edge;
        if (domain < 0 || domain > 4) begin
            fail($sformatf("send_at_reset_end in domain %0d", domain));
            return;
        end
        seen = reset_releases[domain];
        wait (reset_releases[domain] != seen);
        release_edge = core_edges;
        frame_watch = 1'b1;
        phy.attempts = once ? 1 : 5;
        note_sent(frame);
        phy.send(frame, result);
        phy.attempts = 5;
        note($sformatf("access %0d %0d %0d", domain, release_edge, frame_edge));
        $display("[%0t] tb: host frame %0d began %0d core edges after the reset of domain %0d ended",
                 $time, frame, frame_edge - release_edge, domain);
    endtask

    // A register read driven onto the register bus in the first core cycle
    // after the next release of the core reset, as the packet engine would
    // drive it. It must wait for the configuration load.
    task automatic register_at_reset_end(input longint address);
`ifdef TB_REGISTER_BUS
        integer seen;
        longint release_edge;
        longint deadline;
        seen = reset_releases[4];
        wait (reset_releases[4] != seen);
        release_edge = core_edges;
        #1;
        register_address = address[15:0];
        force dut.reg_address = register_address;
        force dut.reg_read = 1'b1;
        @(posedge core_copy);
        #1;
        force dut.reg_read = 1'b0;
        deadline = $time + event_timeout_ps;
        while (dut.reg_done !== 1'b1 && $time < deadline) begin
            @(posedge core_copy);
            #1;
        end
        release dut.reg_read;
        release dut.reg_address;
        if (dut.reg_done !== 1'b1) begin
            fail($sformatf("no reg_done for the read of %04x after the core reset", address));
            return;
        end
        note($sformatf("access 4 %0d %0d", release_edge, core_edges));
        note($sformatf("register %04x %08x %0d", address[15:0], dut.reg_read_data, dut.reg_status));
`else
        fail("register_at_reset_end needs reg_done in the image");
`endif
    endtask

    // a frame marker on the link right after the link reset
    reg     link_frame_armed = 1'b0;
    integer link_frame_seen = 0;

    task automatic first_link_frame();
`ifdef TB_FRONT_END_RESTART
        link_frame_seen = reset_releases[0];
        link_frame_armed = 1'b1;
`else
        fail("first_link_frame needs restart_frame in the front-end model");
`endif
    endtask

`ifdef TB_FRONT_END_RESTART
    always @(posedge link_frame_armed) begin : armed_link_frame
        longint release_edge;
        longint marker;
        wait (reset_releases[0] != link_frame_seen);
        release_edge = core_edges;
        marker = front_end.restart_frame();
        if (marker < 0) begin
            fail("the link reset ended outside a ping, so no frame follows it");
        end else begin
            wait (front_end.lane_symbol[0] >= marker);
            note($sformatf("access 0 %0d %0d", release_edge, core_edges));
        end
        link_frame_armed = 1'b0;
    end
`endif

    // After an SRAM reset, a ping start that came due during it must be
    // taken as soon as both banks are ready again.
    reg     sram_access_armed = 1'b0;
    integer sram_access_seen = 0;

    task automatic first_access_sram();
        sram_access_seen = reset_releases[1];
        sram_access_armed = 1'b1;
    endtask

    always @(posedge sram_access_armed) begin : armed_sram_access
        longint ready_edge;
        longint start_edge;
        longint deadline;
        wait (reset_releases[1] != sram_access_seen);
        deadline = $time + event_timeout_ps;
        ready_edge = -1;
        start_edge = -1;
        while ((ready_edge < 0 || start_edge < 0) && $time < deadline) begin
            @(posedge core_copy);
            #1;
            if (ready_edge < 0 && dut.bank_ready === 2'b11)
                ready_edge = core_edges;
            if (start_edge < 0 && dut.ping_start === 1'b1)
                start_edge = core_edges;
        end
        if (ready_edge < 0 || start_edge < 0) begin
            fail("no ping start or no bank ready after the SRAM reset");
        end else begin
            note($sformatf("access 1 %0d %0d", ready_edge, start_edge));
            if (start_edge - ready_edge != 3)
                fail($sformatf("ping start %0d core edges after both banks were ready",
                               start_edge - ready_edge));
        end
        sram_access_armed = 1'b0;
    end

    // A hold request driven onto the hold sub-bus in a chosen core cycle
    // next to a ping start. For a cycle before the start, the start is
    // predicted from the one before and the ping period.

    task automatic hold_at_start(input longint ping, input integer count, input integer offset);
`ifdef TB_HOLD_BUS
        longint target;
        integer status;
        if (offset >= 0) begin
            wait (ping_starts >= count);
            target = ping_start_edge[count - 1] + offset;
        end else begin
            if (count < 2) begin
                fail("hold_at_start before the first ping start");
                return;
            end
            wait (ping_starts >= count - 1);
            target = ping_start_edge[count - 2] + longint'(dut.ping_period) * 120 + longint'(offset);
        end
        while (core_edges < target) begin
            @(posedge core_copy);
            #1;
        end
        if (core_edges != target) begin
            fail($sformatf("hold_at_start reached core edge %0d after its cycle %0d", core_edges, target));
            return;
        end
        hold_value = ping[31:0];
        force dut.hold_address = 16'h0005;
        force dut.hold_write_data = hold_value;
        force dut.hold_write = 1'b1;
        @(posedge core_copy);
        #1;
        release dut.hold_write;
        status = -1;
        for (int cycle = 0; cycle < 8 && status < 0; cycle++) begin
            if (dut.hold_done === 1'b1)
                status = dut.hold_status;
            else begin
                @(posedge core_copy);
                #1;
            end
        end
        release dut.hold_address;
        release dut.hold_write_data;
        if (status < 0)
            fail("no answer on the hold sub-bus within 8 cycles");
        note($sformatf("hold %0d %0d", target, status));
        $display("[%0t] tb: hold of ping %0d at core edge %0d, status %0d", $time, ping, target, status);
`else
        fail("hold_at_start needs the hold sub-bus in the image");
`endif
    endtask

    // A one-cycle request on the image's domain reset bus, as a register
    // write would give. Both kinds of reset run in the background.
    logic [31:0] reset_request_value = 32'h0;
    reg          reset_request = 1'b0;

    task automatic domain_reset(input integer domain);
        if (domain < 0 || domain >= $bits(dut.domain_reset_request)) begin
            fail($sformatf("domain_reset %0d, the image has %0d domain reset bits", domain,
                           $bits(dut.domain_reset_request)));
            return;
        end
        if (reset_request)
            fail("domain_reset while the previous request is being driven");
        reset_request_value = 1 << domain;
        reset_request = 1'b1;
    endtask

    always @(posedge reset_request) begin : reset_request_pulse
        @(posedge core_copy);
        #1;
        force dut.domain_reset_request = reset_request_value;
        @(posedge core_copy);
        #1;
        release dut.domain_reset_request;
        reset_request = 1'b0;
    end

    // A domain's reset net held high, released just after an edge of its
    // own clock as its synchronizer would release it.
    reg  [3:0] reset_hold = 4'b0;
    longint    reset_hold_ps [0:3];

    task automatic domain_reset_hold(input integer domain, input longint duration);
        if (domain < 0 || domain > 3) begin
            fail($sformatf("domain_reset_hold %0d, only domains 0 to 3 are held", domain));
            return;
        end
        if (reset_hold[domain])
            fail($sformatf("domain_reset_hold %0d while that domain is held", domain));
        reset_hold_ps[domain] = duration;
        reset_hold[domain] = 1'b1;
    endtask

    always @(posedge reset_hold[0]) begin : link_reset_hold
        force dut.link_reset = 1'b1;
        #(reset_hold_ps[0]);
        @(posedge dut.link_clock);
        #1;
        release dut.link_reset;
        reset_hold[0] = 1'b0;
    end

    always @(posedge reset_hold[1]) begin : sram_reset_hold
        force dut.sram_reset = 1'b1;
        #(reset_hold_ps[1]);
        @(posedge dut.sram_clock);
        #1;
        release dut.sram_reset;
        reset_hold[1] = 1'b0;
    end

    always @(posedge reset_hold[2]) begin : tx_reset_hold
        force dut.tx_reset = 1'b1;
        #(reset_hold_ps[2]);
        @(posedge dut.tx_clock);
        #1;
        release dut.tx_reset;
        reset_hold[2] = 1'b0;
    end

    always @(posedge reset_hold[3]) begin : rx_reset_hold
        force dut.rx_reset = 1'b1;
        #(reset_hold_ps[3]);
        @(posedge dut.rx_clock);
        #1;
        release dut.rx_reset;
        reset_hold[3] = 1'b0;
    end

    // script

    function automatic longint event_count(input string name);
        if (name == "trigger")       return triggers;
        if (name == "PPS")           return pps_edges;
        if (name == "boot")          return boots;
        if (name == "flash erase")   return flash_erases;
        if (name == "flash program") return flash_programs;
        return readbacks;
    endfunction

    function automatic longint event_time(input string name, input integer index);
        if (name == "trigger")       return trigger_time[index];
        if (name == "PPS")           return pps_time[index];
        if (name == "boot")          return boot_time[index];
        if (name == "flash erase")   return flash_erase_time[index];
        if (name == "flash program") return flash_program_time[index];
        return readback_time[index];
    endfunction

    // Waits until `count` events have been seen, or fails after the time-out.
    task automatic wait_events(input string name, input longint count);
        longint deadline;
        longint seen;
        deadline = $time + event_timeout_ps;
        seen = event_count(name);
        while (event_count(name) < count) begin
            if (event_count(name) != seen) begin
                seen = event_count(name);
                deadline = $time + event_timeout_ps;
            end
            if ($time >= deadline) begin
                errors = errors + 1;
                $display("[%0t] tb: ERROR %0d of %0d %s edges, none for %0d us", $time,
                         event_count(name), count, name, event_timeout_ps / 1_000_000);
                script_done = 1'b1;
                script_stopped = 1'b1;
                return;
            end
            #(100_000);
        end
        if (count > MAX_EVENTS || (name == "boot" && count > MAX_RUNS)) begin
            $display("tb: ERROR more than %0d %s edges", MAX_EVENTS, name);
            errors = errors + 1;
        end else if (count > 0) begin
            anchor_time = event_time(name, count - 1);
        end
    endtask

    // What a host frame asks for, as far as the checks need it: the source
    // of an echo request, a reboot command and the first readback.
    task automatic note_sent(input integer frame);
        if (frame < 0 || frame >= phy.host_frames)
            return;
        if (phy.host_length[frame] >= 34 && phy.host_byte(frame, 12) == 8'h08 &&
            phy.host_byte(frame, 13) == 8'h00 && phy.host_byte(frame, 23) == 8'd1) begin
            for (int index = 0; index < 6; index++)
                icmp_source[79 - index * 8 -: 8] = phy.host_byte(frame, 6 + index);
            for (int index = 0; index < 4; index++)
                icmp_source[31 - index * 8 -: 8] = phy.host_byte(frame, 26 + index);
        end
        if (phy.is_udp(frame) && phy.host_length[frame] >= 62 && phy.host_byte(frame, 45) == 8'h01 &&
            {phy.host_byte(frame, 54), phy.host_byte(frame, 55)} == 16'h0031 &&
            {phy.host_byte(frame, 56), phy.host_byte(frame, 57)} == 16'd1 &&
            {phy.host_byte(frame, 58), phy.host_byte(frame, 59), phy.host_byte(frame, 60),
             phy.host_byte(frame, 61)} == 32'd8)
            reboot_requested = 1'b1;
        if (phy.is_udp(frame) && phy.host_length[frame] >= 46 && phy.host_byte(frame, 45) == 8'h03 &&
            readback_first_sent < 0)
            readback_first_sent = $time;
    endtask

    // A register read repeated until its first word matches. The poll
    // client keeps one running sequence, so every attempt after the first
    // one of the run carries a new sequence number and is executed.
    reg     poll_started = 1'b0;
    logic [31:0] poll_sequence = 32'h0;

    task automatic poll(input integer frame, input longint mask, input longint value);
`ifdef TB_PHY_REPLY_CONTROL
        longint deadline;
        integer result;
        integer attempts;
        logic [31:0] word;
        string text;
        if (frame < 0 || frame >= phy.host_frames || !phy.is_udp(frame) || phy.host_length[frame] < 58) begin
            fail($sformatf("poll of host frame %0d, which is no register read", frame));
            return;
        end
        deadline = $time + event_timeout_ps;
        attempts = 0;
        phy.quiet_replies = 1'b1;
        forever begin
            if (poll_started)
                poll_sequence = poll_sequence + 1;
            else
                poll_sequence = {phy.host_byte(frame, 50), phy.host_byte(frame, 51),
                                 phy.host_byte(frame, 52), phy.host_byte(frame, 53)};
            poll_started = 1'b1;
            for (int index = 0; index < 4; index++)
                phy.host_bytes[phy.host_offset[frame] + 50 + index] = poll_sequence[31 - index * 8 -: 8];
            phy.send(frame, result);
            attempts = attempts + 1;
            word = {phy.last_reply[20], phy.last_reply[21], phy.last_reply[22], phy.last_reply[23]};
            if (result != 0 || phy.last_reply_length < 24 || (word & mask[31:0]) == value[31:0])
                break;
            if ($time >= deadline) begin
                fail($sformatf("poll of host frame %0d still reads %08x after %0d us", frame, word,
                               event_timeout_ps / 1_000_000));
                break;
            end
            #(20_000_000);
        end
        phy.quiet_replies = 1'b0;
        if (result == 0) begin
            text = "";
            for (int index = 0; index < phy.last_reply_length; index++)
                text = {text, $sformatf("%02x", phy.last_reply[index])};
            note({"poll ", text});
            $display("[%0t] tb: poll of host frame %0d ended after %0d reads", $time, frame, attempts);
        end
`else
        fail("poll needs drop_replies and quiet_replies in the PHY model");
`endif
    endtask

    task automatic flash_dump(input longint address, input longint count);
`ifdef TB_SPI_FLASH
        string text;
        if (address < 0 || count < 1 || count > 65536 || address + count > (1 << 24)) begin
            fail($sformatf("flash_dump of %0d bytes at %06x", count, address));
            return;
        end
        text = "";
        for (longint index = 0; index < count; index++)
            text = {text, $sformatf("%02x", flash.memory[address + index])};
        note($sformatf("flash %06x %s", address, text));
`else
        fail("flash_dump needs the SPI flash model");
`endif
    endtask

    // Initial flash content, loaded once after the model has erased itself.
    // Bytes the file does not list stay erased, and so does the whole flash
    // without a file.
    task automatic load_flash(input string path);
        integer file;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("tb: no %s, the flash is erased", path);
            return;
        end
        $fclose(file);
        #1;
`ifdef TB_SPI_FLASH
        $readmemh(path, flash.memory);
        $display("tb: flash content from %s", path);
`else
        $display("tb: no flash model, %s is not loaded", path);
`endif
    endtask

    // the image's steps, one per script line
    task automatic run_step(input string step, input longint first, input longint second,
                            input longint third, input integer fields, input integer line_number);
        longint argument [0:2];
        integer result;
        longint deadline;
        integer seen;
        integer needed;

        argument[0] = first;
        argument[1] = second;
        argument[2] = third;
        // Icarus compares a string with case labels of another length as an
        // empty vector, so the step names are compared one by one.
        if (step == "end" || step == "pps_stop" || step == "first_link_frame" || step == "first_access_sram")
            needed = 0;
        else if (step == "flash_dump" || step == "domain_reset_hold")
            needed = 2;
        else if (step == "poll" || step == "send_at_reset_end" || step == "hold_at_start")
            needed = 3;
        else
            needed = 1;
        if (fields - 1 < needed) begin
            if (fields < 2)
                $fatal(1, "tb: script line %0d has no argument", line_number);
            $fatal(1, "tb: script line %0d has %0d of its %0d arguments", line_number, fields - 1, needed);
        end

        if (step == "end") begin
            script_done = 1'b1;
        end else if (step == "pps_stop") begin
            pps_generator.start(0);
        end else if (step == "send") begin
            note_sent(argument[0]);
            phy.send(argument[0], result);
        end else if (step == "send_nowait") begin
            note_sent(argument[0]);
            phy.send_nowait(argument[0]);
        end else if (step == "send_once") begin
            // an access that must be answered at the first attempt
            note_sent(argument[0]);
            phy.attempts = 1;
            phy.send(argument[0], result);
            phy.attempts = 5;
        end else if (step == "send_stale") begin
            // a delayed copy of an older command, which must draw no reply
            seen = phy.replies + icmp_frames;
            phy.send_nowait(argument[0]);
            #(phy.reply_timeout_ps);
            if (phy.replies + icmp_frames != seen)
                fail($sformatf("delayed copy in host frame %0d drew %0d replies", argument[0],
                               phy.replies + icmp_frames - seen));
        end else if (step == "send_at_reset_end") begin
            send_at_reset_end(argument[0], argument[1], argument[2]);
        end else if (step == "register_at_reset_end") begin
            register_at_reset_end(argument[0]);
        end else if (step == "poll") begin
            poll(argument[0], argument[1], argument[2]);
        end else if (step == "drop_replies") begin
`ifdef TB_PHY_REPLY_CONTROL
            phy.drop_replies = phy.drop_replies + argument[0];
`else
            fail("drop_replies needs drop_replies in the PHY model");
`endif
        end else if (step == "wait_us") begin
            #(argument[0] * 1_000_000);
        end else if (step == "wait_reports") begin
            seen = phy.reports;
            deadline = $time + report_timeout_ps;
            while (phy.reports < argument[0] && !script_done) begin
                if (phy.reports != seen) begin
                    seen = phy.reports;
                    deadline = $time + report_timeout_ps;
                end
                if ($time >= deadline) begin
                    errors = errors + 1;
                    $display("[%0t] tb: ERROR %0d of %0d reports, none for %0d us",
                             $time, phy.reports, argument[0], report_timeout_ps / 1_000_000);
                    script_done = 1'b1;
                    script_stopped = 1'b1;
                end else begin
                    #(100_000);
                end
            end
        end else if (step == "wait_triggers") begin
            wait_events("trigger", argument[0]);
        end else if (step == "wait_pps") begin
            wait_events("PPS", argument[0]);
        end else if (step == "wait_boots") begin
            wait_events("boot", argument[0]);
        end else if (step == "wait_flash_erases" || step == "wait_flash_programs") begin
`ifdef TB_FLASH_CLOCK
            wait_events(step == "wait_flash_erases" ? "flash erase" : "flash program", argument[0]);
`else
            fail($sformatf("%s needs the SPI clock of the image", step));
`endif
        end else if (step == "wait_readbacks") begin
`ifdef TB_READBACK
            wait_events("readback", argument[0]);
`else
            fail("wait_readbacks needs readback_start in the image");
`endif
        end else if (step == "after_us") begin
            // a step that comes later than its anchor allows would test
            // something other than what the case describes
            if ($time > anchor_time + argument[0] * 1_000_000) begin
                errors = errors + 1;
                $display("[%0t] tb: ERROR step on line %0d is %0d ns late", $time, line_number,
                         ($time - anchor_time - argument[0] * 1_000_000) / 1000);
            end else begin
                #(anchor_time + argument[0] * 1_000_000 - $time);
            end
        end else if (step == "link_stop") begin
            front_end.stop(argument[0] * 1_000_000);
        end else if (step == "pps_start") begin
            pps_generator.start(argument[0]);
        end else if (step == "pps_glitch") begin
            pps_generator.glitch(argument[0]);
        end else if (step == "reply_timeout_us") begin
            phy.reply_timeout_ps = argument[0] * 1_000_000;
        end else if (step == "phy_allow_cut") begin
            phy.allow_cut(argument[0]);
        end else if (step == "sram_fill") begin
            if (argument[0] == 1) begin
                sram_a.fix_parity();
                sram_b.fix_parity();
            end else if (argument[0] != 0) begin
                $fatal(1, "tb: sram_fill %0d on line %0d, expected 0 or 1", argument[0], line_number);
            end
        end else if (step == "power_cycle") begin
            if (argument[0] < 1)
                $fatal(1, "tb: power_cycle %0d on line %0d, at least 1 us", argument[0], line_number);
            power_down(argument[0] * 1_000_000, 0);
        end else if (step == "flash_dump") begin
            flash_dump(argument[0], argument[1]);
        end else if (step == "domain_reset") begin
            domain_reset(argument[0]);
        end else if (step == "domain_reset_hold") begin
            domain_reset_hold(argument[0], argument[1] * 1_000_000);
        end else if (step == "first_link_frame") begin
            first_link_frame();
        end else if (step == "first_access_sram") begin
            first_access_sram();
        end else if (step == "hold_at_start") begin
            hold_at_start(argument[0], argument[1], argument[2]);
        end else if (step == "phy_interrupt") begin
`ifdef TB_PHY_MANAGEMENT
            phy_management.interrupt_pending = (argument[0] != 0);
`else
            fail("phy_interrupt needs the PHY management model");
`endif
        end else begin
            $fatal(1, "tb: unknown script step '%s' on line %0d", step, line_number);
        end
    endtask

    // The steps run from a forever loop with break, because Verilator 5.046
    // lost a flag set inside the body of a while loop that read the file in
    // its condition.
    initial begin : script
        string case_dir;
        string line;
        string step;
        integer file;
        integer fields;
        integer line_number;
        longint first, second, third;

        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "tb: no +case=<folder>");
        if ($value$plusargs("report_timeout_us=%d", first))
            report_timeout_ps = first * 1_000_000;

        if (phy.load({case_dir, "/host.mem"}) < 0)
            $fatal(1, "tb: cannot read %s/host.mem", case_dir);
        file = $fopen({case_dir, "/script.txt"}, "r");
        if (file == 0)
            $fatal(1, "tb: cannot read %s/script.txt", case_dir);
        observed = $fopen({case_dir, "/observed.txt"}, "w");
        if (observed == 0)
            $fatal(1, "tb: cannot write %s/observed.txt", case_dir);
        phy.observed = observed;
        $display("tb: case %s, %0d host frames", case_dir, phy.host_frames);
        boot(0);
        load_flash({case_dir, "/flash.mem"});

        line_number = 0;
        forever begin
            if ($fgets(line, file) <= 0)
                break;
            line_number = line_number + 1;
            step = "";
            first = 0;
            second = 0;
            third = 0;
            if ($sscanf(line, "%s", step) == 1 && step.len() > 0 && step.substr(0, 0) != "#") begin
                // The sentinel ends the line with a mismatch rather than the
                // end of input, for which $sscanf returns -1 in Verilator.
                fields = $sscanf({line, " ;"}, "%s %d %d %d", step, first, second, third);
                $display("[%0t] tb: step %0d: %s%s%s%s", $time, line_number, step,
                         fields > 1 ? $sformatf(" %0d", first) : "",
                         fields > 2 ? $sformatf(" %0d", second) : "",
                         fields > 3 ? $sformatf(" %0d", third) : "");
                run_step(step, first, second, third, fields, line_number);
            end
            if (script_done)
                break;
        end
        $fclose(file);

        if (!script_done) begin
            errors = errors + 1;
            $display("tb: ERROR script.txt has no end step");
        end
        finish_run(script_stopped ? "stopped" : "end of script");
    end

endmodule
