// Stand-in for cvl_top, to run tb_top without the image
`timescale 1ps/1ps

module cvl_top (
    input  wire        oscillator_clock,
    input  wire        link_clock_p,
    input  wire [3:0]  link_data_p,
    output reg         fe_trigger_p,
    output wire        fe_mode_p,
    output wire        sram_a_clock,
    output wire [19:0] sram_a_address,
    inout  wire [35:0] sram_a_data,
    output wire        sram_a_chip_enable_n,
    output wire        sram_a_write_enable_n,
    output wire        sram_a_advance_n,
    output wire        sram_a_clock_enable_n,
    output wire        sram_a_output_enable_n,
    output wire [3:0]  sram_a_byte_write_n,
    output wire        sram_b_clock,
    output wire [19:0] sram_b_address,
    inout  wire [35:0] sram_b_data,
    output wire        sram_b_chip_enable_n,
    output wire        sram_b_write_enable_n,
    output wire        sram_b_advance_n,
    output wire        sram_b_clock_enable_n,
    output wire        sram_b_output_enable_n,
    output wire [3:0]  sram_b_byte_write_n,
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
    input  wire        pps,
    output wire        programn_drive,
    output wire [1:0]  status_led,
    output wire        flash_select_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_write_protect_n,
    output wire        flash_hold_n
);

    // clocks and resets
    wire core_clock;
    wire core_lock;
    wire core_reset;
    wire link_clock = link_clock_p;
    wire sram_clock = core_clock;
    wire tx_clock = rgmii_rx_clock;
    wire rx_clock = rgmii_rx_clock;
    wire link_reset, sram_reset, tx_reset, rx_reset;
    wire [4:0] domain_reset_request = 5'b0;
    wire [31:0] ping_period = 32'd1000;

    stub_clocks clocks (
        .oscillator_clock(oscillator_clock), .core_clock(core_clock), .core_lock(core_lock),
        .core_reset(core_reset), .domain_reset_request(domain_reset_request),
        .link_reset(link_reset), .sram_reset(sram_reset), .tx_reset(tx_reset), .rx_reset(rx_reset));

    // Triggers at fixed edges of our own count, which the check expects to
    // find in observed.txt. +stub_trigger_shift=N moves both.
    longint core_edges = 0;
    longint trigger_shift = 0;
    initial begin
        fe_trigger_p = 1'b0;
        void'($value$plusargs("stub_trigger_shift=%d", trigger_shift));
    end

    // A ping start comes with its trigger. A trigger that came during an
    // SRAM reset starts its ping three cycles after both banks are ready,
    // because the image registers the banks' ready, the sequencer's copy of
    // it and the start decision. +stub_start_late=N adds N cycles.
    reg  [1:0] bank_ready = 2'b00;
    reg  [1:0] ready_in = 2'b00;
    reg        start_go = 1'b0;
    reg        ping_start = 1'b0;
    reg        start_due = 1'b0;
    integer    start_wait = 0;
    integer    start_late = 0;
    initial void'($value$plusargs("stub_start_late=%d", start_late));

    always @(posedge core_clock) begin
        core_edges = core_edges + 1;
        if (core_edges == 30000 + trigger_shift || core_edges == 150000 + trigger_shift)
            fe_trigger_p <= 1'b1;
        else if (core_edges == 30960 + trigger_shift || core_edges == 150960 + trigger_shift)
            fe_trigger_p <= 1'b0;

        bank_ready <= {2{!sram_reset}};
        ready_in <= bank_ready;
        start_go <= 1'b0;
        ping_start <= start_go;
        if (core_edges == 30000 + trigger_shift || core_edges == 150000 + trigger_shift) begin
            if (ready_in == 2'b11)
                ping_start <= 1'b1;
            else begin
                start_due <= 1'b1;
                start_wait <= start_late;
            end
        end else if (start_due && ready_in == 2'b11) begin
            if (start_wait == 0) begin
                start_go <= 1'b1;
                start_due <= 1'b0;
            end else begin
                start_wait <= start_wait - 1;
            end
        end
    end

    // hold sub-bus, forced by the testbench
    wire        hold_write = 1'b0;
    wire        hold_read = 1'b0;
    wire [15:0] hold_address = 16'h0;
    wire [31:0] hold_write_data = 32'h0;
    wire        hold_done;
    wire [2:0]  hold_status;

    stub_sequencer sequencer (
        .core_clock(core_clock), .ping_start(ping_start), .hold_write(hold_write),
        .hold_address(hold_address), .hold_done(hold_done), .hold_status(hold_status));

    // Register bus, forced by the testbench: a read is answered 1,200
    // cycles after the core reset ended, as after a configuration load.
    // +stub_register_silent never answers.
    wire        reg_read = 1'b0;
    wire [15:0] reg_address = 16'h0;
    wire        reg_done;
    wire [31:0] reg_read_data;
    wire [2:0]  reg_status;

    stub_registers registers (
        .core_clock(core_clock), .core_reset(core_reset), .reg_read(reg_read), .reg_address(reg_address),
        .reg_done(reg_done), .reg_read_data(reg_read_data), .reg_status(reg_status));

    // nets that the testbench watches for its rates
    wire       readback_start = 1'b0;
    wire       cell_done = 1'b0;
    wire [6:0] cell_done_index = 7'd0;
    wire       y_valid = 1'b0;
    wire       y_ready = 1'b0;
    wire       x_valid = 1'b0;
    wire       x_ready = 1'b0;
    wire [6:0] x_cell = 7'd0;
    wire [6:0] x_element = 7'd0;
    wire [5:0] x_sample = 6'd0;

    // Reconfiguration: +stub_reboots=N pulls PROGRAMN 200 us after each of
    // the first N core runs began, and each run logs the image and the
    // configuration flag that the flash agent would see.
    wire    update_image = 1'b0;
    integer reboots = 0;
    integer reboots_done = 0;
    reg     programn_pull = 1'b0;
    initial void'($value$plusargs("stub_reboots=%d", reboots));

    stub_flash_agent agent (.update_image(update_image));

    always @(negedge core_reset) begin : core_run
        #(20_000_000);
        $display("[%0t] stub: core run cold %0d update %0d", $time, clocks.cold, agent.update_image);
        if (reboots_done < reboots) begin
            reboots_done = reboots_done + 1;
            #(180_000_000);
            programn_pull = 1'b1;
            wait (core_reset);
            programn_pull = 1'b0;
        end
    end

    assign programn_drive = !(programn_pull && !core_reset);

    // SPI flash commands through USRMCLK: +stub_flash_us=T erases the
    // sector at 0x400000 at T and programs two bytes at 0x400010 1.6 ms
    // later. +stub_flash_short cuts the program command by one bit.
    reg spi_clock = 1'b0;
    reg spi_select_n = 1'b1;
    reg spi_mosi = 1'b0;

    USRMCLK spi_clock_pin (.USRMCLKI(spi_clock), .USRMCLKTS(1'b0));

    task automatic spi_command(input logic [63:0] bits, input integer count);
        spi_select_n = 1'b0;
        #20_000;
        for (int index = count - 1; index >= 0; index--) begin
            spi_mosi = bits[index];
            #16_000;
            spi_clock = 1'b1;
            #16_000;
            spi_clock = 1'b0;
        end
        #10_000;
        spi_select_n = 1'b1;
        #100_000;
    endtask

    initial begin : flash_commands
        longint start_us;
        if ($value$plusargs("stub_flash_us=%d", start_us)) begin
            #(start_us * 1_000_000);
            spi_command(64'h06, 8);
            spi_command({32'h0, 8'hD8, 24'h400000}, 32);
            #(64'd1_600_000_000);
            spi_command(64'h06, 8);
            if ($test$plusargs("stub_flash_short"))
                spi_command({16'h0, 8'h02, 24'h400010, 16'hA55A} >> 1, 47);
            else
                spi_command({16'h0, 8'h02, 24'h400010, 16'hA55A}, 48);
        end
    end

    // prepared reports
    logic [7:0] report [0:1][0:255];
    integer     report_length [0:1];
    initial begin
        string case_dir;
        integer file;
        logic [31:0] value;
        void'($value$plusargs("case=%s", case_dir));
        for (int index = 0; index < 2; index++) begin
            file = $fopen($sformatf("%s/stub_report_%0d.mem", case_dir, index), "r");
            if (file == 0)
                $fatal(1, "stub_top: no stub_report_%0d.mem", index);
            report_length[index] = 0;
            while ($fscanf(file, "%h", value) == 1) begin
                report[index][report_length[index]] = value[7:0];
                report_length[index] = report_length[index] + 1;
            end
            $fclose(file);
        end
    end

    // RGMII loopback, and 20 us after each trigger the prepared frame
    // stub_report_<k>.mem. A frame that starts while rx_reset is asserted
    // is not looped back.
    wire [4:0] rising;
    wire [4:0] falling;
    wire [4:0] receive_pins = {rgmii_rx_control, rgmii_rx_data};
    wire [4:0] transmit_pins;
    reg  [4:0] first_half;
    reg  [4:0] second_half;
    integer    sending = -1;
    integer    position = 0;
    reg        trigger_seen = 1'b0;
    integer    triggers_seen = 0;
    longint    send_at = -1;
    reg        receiving = 1'b0;
    reg        dropping = 1'b0;

    always @(posedge core_clock) begin
        if (fe_trigger_p && !trigger_seen) begin
            send_at = $time + 20_000_000;
            triggers_seen = triggers_seen + 1;
        end
        trigger_seen = fe_trigger_p;
    end

    always @(posedge rgmii_rx_clock) begin
        if (rising[4] && !receiving)
            dropping = rx_reset;
        receiving = rising[4];
        if (sending < 0 && send_at >= 0 && $time >= send_at && !rising[4]) begin
            sending = triggers_seen - 1;
            position = 0;
            send_at = -1;
        end
        if (sending >= 0) begin
            first_half <= {1'b1, report[sending][position][3:0]};
            second_half <= {1'b1, report[sending][position][7:4]};
            position = position + 1;
            if (position == report_length[sending])
                sending = -1;
        end else begin
            first_half <= dropping ? 5'b0 : rising;
            second_half <= dropping ? 5'b0 : falling;
        end
    end

    wire [4:0] delayed_pins;

    for (genvar index = 0; index < 5; index++) begin : pins
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`RGMII_DELAY_STEPS)) delay (
            .A(receive_pins[index]), .Z(delayed_pins[index]));
        IDDRX1F capture (.D(delayed_pins[index]), .SCLK(rgmii_rx_clock), .RST(1'b0),
                         .Q0(rising[index]), .Q1(falling[index]));
        ODDRX1F launch (.SCLK(rgmii_rx_clock), .RST(1'b0), .D0(first_half[index]),
                        .D1(second_half[index]), .Q(transmit_pins[index]));
    end

    // The forwarded clock is delayed behind the data as the image's is. It
    // starts four cycles late, because until its first edge the DDR register
    // holds its power-up state, which can give the PHY a short first pulse.
    wire      clock_launched;
    reg [3:0] clock_start = 4'd0;

    always @(posedge rgmii_rx_clock)
        clock_start <= {clock_start[2:0], 1'b1};

    ODDRX1F clock_out (.SCLK(rgmii_rx_clock), .RST(1'b0), .D0(clock_start[3]), .D1(1'b0),
                       .Q(clock_launched));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`RGMII_CLOCK_DELAY_STEPS)) clock_delay (
        .A(clock_launched), .Z(rgmii_tx_clock));
    assign {rgmii_tx_control, rgmii_tx_data} = transmit_pins;

    // idle pins
    assign fe_mode_p = 1'b0;
    assign sram_a_clock = 1'b0;
    assign sram_a_address = 20'h0;
    assign sram_a_data = 36'bz;
    assign sram_a_chip_enable_n = 1'b1;
    assign sram_a_write_enable_n = 1'b1;
    assign sram_a_advance_n = 1'b0;
    assign sram_a_clock_enable_n = 1'b0;
    assign sram_a_output_enable_n = 1'b1;
    assign sram_a_byte_write_n = 4'hF;
    assign sram_b_clock = 1'b0;
    assign sram_b_address = 20'h0;
    assign sram_b_data = 36'bz;
    assign sram_b_chip_enable_n = 1'b1;
    assign sram_b_write_enable_n = 1'b1;
    assign sram_b_advance_n = 1'b0;
    assign sram_b_clock_enable_n = 1'b0;
    assign sram_b_output_enable_n = 1'b1;
    assign sram_b_byte_write_n = 4'hF;
    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;
    assign phy_reset_n = 1'b1;
    assign status_led = 2'b00;
    assign flash_select_n = spi_select_n;
    assign flash_mosi = spi_mosi;
    assign flash_write_protect_n = 1'b1;
    assign flash_hold_n = 1'b1;

endmodule

// Core PLL and the domain resets of the stand-in. A request stretches its
// domain's reset over 64 core cycles, and the configuration flag is cleared
// by every core reset after the first, as in the image.
module stub_clocks (
    input  wire       oscillator_clock,
    output wire       core_clock,
    output wire       core_lock,
    output wire       core_reset,
    input  wire [4:0] domain_reset_request,
    output wire       link_reset,
    output wire       sram_reset,
    output wire       tx_reset,
    output wire       rx_reset
);

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2)
    ) core_pll (
        .CLKI(oscillator_clock), .CLKFB(core_clock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    reg [1:0] lock_sync = 2'b00;
    always @(posedge core_clock or negedge core_lock)
        if (!core_lock)
            lock_sync <= 2'b00;
        else
            lock_sync <= {lock_sync[0], 1'b1};

    reg [5:0] stretch [0:4];
    reg [4:0] held = 5'b0;
    initial
        for (int domain = 0; domain < 5; domain++)
            stretch[domain] = 6'd0;

    always @(posedge core_clock)
        for (int domain = 0; domain < 5; domain++) begin
            if (domain_reset_request[domain])
                stretch[domain] <= 6'd63;
            else if (stretch[domain] != 6'd0)
                stretch[domain] <= stretch[domain] - 6'd1;
            held[domain] <= domain_reset_request[domain] || stretch[domain] != 6'd0;
        end

    assign core_reset = !lock_sync[1] || held[4];
    assign link_reset = core_reset || held[0];
    assign sram_reset = core_reset || held[1];
    assign tx_reset = core_reset || held[2];
    assign rx_reset = held[3];

    reg core_has_run = 1'b0;
    reg cold = 1'b1;
    always @(posedge core_clock) begin
        if (!core_reset)
            core_has_run <= 1'b1;
        if (core_reset && core_has_run)
            cold <= 1'b0;
    end

endmodule

// Hold answers: status 0 for a hold in the cycle of a ping start and 4
// otherwise, two cycles later. +stub_hold_late answers after 10.
module stub_sequencer (
    input  wire        core_clock,
    input  wire        ping_start,
    input  wire        hold_write,
    input  wire [15:0] hold_address,
    output reg         hold_done,
    output reg  [2:0]  hold_status
);

    reg [2:0] hold_answer = 3'd0;
    integer   hold_count = -1;
    integer   hold_delay = 2;
    initial begin
        hold_done = 1'b0;
        hold_status = 3'd0;
        if ($test$plusargs("stub_hold_late"))
            hold_delay = 10;
    end

    always @(posedge core_clock) begin
        hold_done <= 1'b0;
        if (hold_write && hold_address == 16'h0005) begin
            hold_answer <= ping_start ? 3'd0 : 3'd4;
            hold_count <= hold_delay - 1;
        end else if (hold_count > 0) begin
            hold_count <= hold_count - 1;
        end else if (hold_count == 0) begin
            hold_done <= 1'b1;
            hold_status <= hold_answer;
            hold_count <= -1;
        end
    end

endmodule

module stub_registers (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        reg_read,
    input  wire [15:0] reg_address,
    output reg         reg_done,
    output reg  [31:0] reg_read_data,
    output reg  [2:0]  reg_status
);

    integer since_reset = 0;
    reg     pending = 1'b0;
    reg     silent = 1'b0;
    initial begin
        reg_done = 1'b0;
        reg_read_data = 32'h0;
        reg_status = 3'd0;
        silent = $test$plusargs("stub_register_silent");
    end

    always @(posedge core_clock) begin
        reg_done <= 1'b0;
        since_reset <= core_reset ? 0 : since_reset + 1;
        if (reg_read)
            pending <= 1'b1;
        if (pending && since_reset >= 1200 && !silent) begin
            pending <= 1'b0;
            reg_done <= 1'b1;
            reg_read_data <= reg_address == 16'h0022 ? 32'hC0A8010A : 32'h0;
            reg_status <= reg_address == 16'h0022 ? 3'd0 : 3'd1;
        end
    end

endmodule

// The flash agent's image input, which the testbench forces in the update
module stub_flash_agent (
    input wire update_image
);
endmodule
