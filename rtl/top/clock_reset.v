// Clock generation and the reset of every clock domain.
// Three PLLs make the core and SRAM clocks from the board oscillator, the
// Ethernet transmit clock from the same oscillator, and the link clock from
// the forwarded clock. Each domain's reset is asserted at once by its PLL's
// loss of lock or by a request, and released on its own clock. A core reset
// request takes effect 2,400 cycles later, so that the reply of the command
// that asked for it can leave first, and resets the core domain alone.
`default_nettype none
module clock_reset (
    input  wire oscillator_clock,
    input  wire link_forwarded_clock,
    input  wire rx_clock,
    output wire core_clock,
    output wire sram_clock,
    output wire tx_clock,
    output wire link_clock,
    /* verilator lint_off SYNCASYNCNET */
    output wire core_reset,                   // also sampled as a level for cold_start
    /* verilator lint_on SYNCASYNCNET */
    output wire core_lock_reset,              // core reset from the PLL lock alone
    output wire cold_start,                   // core level: this core run began with configuration
    output wire [5:0] start_count,            // core resets since configuration, modulo 64
    output wire sram_reset,
    output wire tx_reset,
    output wire rx_reset,
    output wire link_reset,
    input  wire [4:0] domain_reset_request,   // core pulses: link, sram, tx, rx, core
    input  wire link_stopped,                 // core level from the clock monitor
    output wire phy_reset_n
);
    wire core_lock;
    wire tx_lock;
    wire link_lock;

    // core and SRAM clocks, PFD 5 MHz, VCO 600 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "120" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    /* verilator lint_off PINMISSING */
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
    ) core_pll (
        .RST(1'b0), .STDBY(1'b0), .CLKI(oscillator_clock), .CLKFB(core_clock),
        .CLKOP(core_clock), .CLKOS(sram_clock),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(core_lock));
    /* verilator lint_on PINMISSING */

    // Ethernet transmit clock, VCO 625 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    /* verilator lint_off PINMISSING */
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) tx_pll (
        .RST(1'b0), .STDBY(1'b0), .CLKI(oscillator_clock), .CLKFB(tx_clock),
        .CLKOP(tx_clock),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(tx_lock));
    /* verilator lint_on PINMISSING */

    wire link_pll_output;

    // Link clock from the forwarded clock. The front end centres its clock in
    // the data eye, so the PLL keeps zero phase against the pin. CLKFB is taken
    // behind the global buffer, so nextpnr routes it from the global network and
    // the loop takes in the buffer and the network. A buffer that nextpnr adds
    // itself leaves CLKFB on CLKOP, routed through fabric. FEEDBK_PATH stays
    // CLKOP because nextpnr derives the clock's constraint only from a named
    // output, and USERCLOCK would set the same bits.
    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    /* verilator lint_off PINMISSING */
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) link_pll (
        .RST(1'b0), .STDBY(1'b0), .CLKI(link_forwarded_clock), .CLKFB(link_clock),
        .CLKOP(link_pll_output),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(link_lock));
    /* verilator lint_on PINMISSING */

    DCCA link_clock_buffer (.CLKI(link_pll_output), .CE(1'b1), .CLKO(link_clock));

    // core resets
    // The request counter runs on the lock reset only, because the reset it
    // makes would otherwise end itself on its first cycle.
    reset_synchronizer core_lock_reset_sync (
        .clock(core_clock), .async_reset(!core_lock), .reset(core_lock_reset));

    localparam [11:0] CORE_RESET_DELAY = 12'd2400;
    localparam [11:0] CORE_RESET_HOLD  = 12'd64;

    reg        core_request_pending;
    reg        core_request_active;
    reg [11:0] core_request_count;

    always @(posedge core_clock or posedge core_lock_reset)
        if (core_lock_reset) begin
            core_request_pending <= 1'b0;
            core_request_active  <= 1'b0;
            core_request_count   <= 12'd0;
        end else if (core_request_pending) begin
            core_request_count <= core_request_count - 12'd1;
            if (core_request_count == 12'd1) begin
                core_request_pending <= 1'b0;
                core_request_active  <= 1'b1;
                core_request_count   <= CORE_RESET_HOLD;
            end
        end else if (core_request_active) begin
            core_request_count <= core_request_count - 12'd1;
            if (core_request_count == 12'd1)
                core_request_active <= 1'b0;
        end else if (domain_reset_request[4]) begin
            core_request_pending <= 1'b1;
            core_request_count   <= CORE_RESET_DELAY - 12'd1;
        end

    reset_synchronizer core_reset_sync (
        .clock(core_clock), .async_reset(!core_lock || core_request_active), .reset(core_reset));

    // The first core reset is the one of configuration. Any later one clears
    // the flag, and only a reconfiguration sets it again.
    /* verilator lint_off PROCASSINIT */
    reg core_has_run = 1'b0;
    reg cold         = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clock) begin
        if (!core_reset)
            core_has_run <= 1'b1;
        if (core_reset && core_has_run)
            cold <= 1'b0;
    end

    assign cold_start = cold;

    // The start count steps as a core reset ends, because core_clock may stop
    // while the PLL is out of lock, and it lives on its initial value like
    // cold, so the reset it counts leaves it alone.
    /* verilator lint_off PROCASSINIT */
    reg [5:0] start_count_value = 6'd0;
    reg       reset_seen        = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clock) begin
        reset_seen <= core_reset;
        if (reset_seen && !core_reset && core_has_run)
            start_count_value <= start_count_value + 6'd1;
    end

    assign start_count = start_count_value;

    // Requests are stretched to 64 core cycles so that the slowest domain
    // sees its reset for several of its own edges.
    reg [5:0] stretch [0:3];
    reg [3:0] request_held;
    integer domain;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            for (domain = 0; domain < 4; domain = domain + 1)
                stretch[domain] <= 6'd0;
            request_held <= 4'b0000;
        end else begin
            for (domain = 0; domain < 4; domain = domain + 1) begin
                if (domain_reset_request[domain])
                    stretch[domain] <= 6'd63;
                else if (stretch[domain] != 6'd0)
                    stretch[domain] <= stretch[domain] - 6'd1;
                request_held[domain] <= domain_reset_request[domain] || stretch[domain] != 6'd0;
            end
        end

    // domain resets
    // A requested core reset leaves the other domains running, so they take
    // only the core's lock reset.
    reset_synchronizer link_reset_sync (
        .clock(link_clock),
        .async_reset(!link_lock || request_held[0] || link_stopped || core_lock_reset),
        .reset(link_reset));
    reset_synchronizer sram_reset_sync (
        .clock(sram_clock), .async_reset(!core_lock || request_held[1]), .reset(sram_reset));
    reset_synchronizer tx_reset_sync (
        .clock(tx_clock), .async_reset(!tx_lock || request_held[2] || core_lock_reset),
        .reset(tx_reset));
    reset_synchronizer rx_reset_sync (
        .clock(rx_clock), .async_reset(request_held[3] || core_lock_reset), .reset(rx_reset));

    // PHY reset, held for 1.09 ms after the core comes up. The PHY has had
    // power for the whole configuration time by then, so only its reset
    // pulse width applies, which this covers with margin (assumed board figure).
    // The counter takes the lock reset alone, so a requested core reset
    // leaves the PHY, its link and its settings alone.
    reg [16:0] phy_reset_count;
    reg        phy_released;

    always @(posedge core_clock or posedge core_lock_reset)
        if (core_lock_reset) begin
            phy_reset_count <= 17'd0;
            phy_released    <= 1'b0;
        end else if (!phy_released) begin
            phy_reset_count <= phy_reset_count + 17'd1;
            phy_released    <= &phy_reset_count;
        end

    assign phy_reset_n = phy_released;
endmodule
`default_nettype wire
