// Clock and reset unit testbench: core reset request, cold start flag, start count, domain requests
// and lock loss
//
// Every check counts core_clock edges from the cycle that carries the request
// pulse. The PLLs are the simulation models, so a stopped oscillator takes the
// core PLL out of lock as on the board.
`timescale 1ps/1ps
`default_nettype none
module clock_reset_tb;
    reg oscillator_clock = 1'b0;
    reg link_forwarded_clock = 1'b0;
    reg rx_clock = 1'b0;
    reg oscillator_running = 1'b1;

    always #20000 if (oscillator_running) oscillator_clock = ~oscillator_clock;
    always #4000 link_forwarded_clock = ~link_forwarded_clock;
    always #4100 rx_clock = ~rx_clock;

    wire core_clock, sram_clock, tx_clock, link_clock;
    wire core_reset, core_lock_reset, cold_start, sram_reset, tx_reset, rx_reset, link_reset;
    wire [5:0] start_count;
    wire phy_reset_n;
    reg  [4:0] domain_reset_request = 5'd0;
    reg  link_stopped = 1'b0;

    clock_reset dut (
        .oscillator_clock(oscillator_clock), .link_forwarded_clock(link_forwarded_clock),
        .rx_clock(rx_clock),
        .core_clock(core_clock), .sram_clock(sram_clock), .tx_clock(tx_clock), .link_clock(link_clock),
        .core_reset(core_reset), .core_lock_reset(core_lock_reset), .cold_start(cold_start),
        .start_count(start_count),
        .sram_reset(sram_reset), .tx_reset(tx_reset), .rx_reset(rx_reset), .link_reset(link_reset),
        .domain_reset_request(domain_reset_request), .link_stopped(link_stopped),
        .phy_reset_n(phy_reset_n));

    integer failures = 0;
    longint cycle = 0;

    always @(posedge core_clock)
        cycle <= cycle + 1;

    task automatic fail(input string text);
        failures = failures + 1;
        $display("[%0t] FAIL: %s", $time, text);
    endtask

    // a one-cycle request pulse
    task automatic request(input integer bit_index);
        @(posedge core_clock);
        domain_reset_request[bit_index] <= 1'b1;
        @(posedge core_clock);
        domain_reset_request[bit_index] <= 1'b0;
    endtask

    // Events are taken as the core clock samples them, so that the counts do
    // not depend on the order of processes within a time step. A cycle is
    // named by the count after the edge that starts it.
    longint pulse_cycle = -1;
    longint rise_cycle = -1;
    longint fall_cycle = -1;
    reg     reset_seen = 1'b1;

    always @(posedge core_clock) begin
        if (domain_reset_request[4])
            pulse_cycle = cycle;
        if (core_reset && !reset_seen)
            rise_cycle = cycle;
        if (!core_reset && reset_seen)
            fall_cycle = cycle;
        reset_seen = core_reset;
    end

    // Every other domain's reset must stay low while the core is reset on request.
    reg watch_others = 1'b0;

    always @(posedge core_clock)
        if (watch_others && (link_reset || tx_reset || rx_reset || sram_reset || core_lock_reset))
            fail("another domain's reset rose during a requested core reset");

    // The PHY stays out of reset through every requested core reset.
    reg watch_phy = 1'b0;

    always @(posedge core_clock)
        if (watch_phy && phy_reset_n !== 1'b1)
            fail("phy_reset_n fell during or after a requested core reset");

    // The start count may change only as a core reset ends, which shows in
    // the second cycle after the release.
    reg [5:0] count_seen;
    reg [1:0] reset_line = 2'b11;
    reg       settled = 1'b0;

    always @(posedge core_clock) begin
        if (settled && reset_line == 2'b00 && start_count !== count_seen)
            fail($sformatf("start count changed from %0d to %0d outside the end of a core reset",
                           count_seen, start_count));
        count_seen <= start_count;
        reset_line <= {reset_line[0], core_reset};
    end

    task automatic expect_count(input integer value, input string after);
        if (start_count !== value[5:0])
            fail($sformatf("start count %0d after %s, expected %0d", start_count, after, value));
    endtask

    longint first_pulse;
    integer resets;

    initial begin
        // power-up, once the core clock runs and its reset has been seen
        wait (core_reset === 1'b1);
        wait (core_reset === 1'b0 && link_reset === 1'b0 && tx_reset === 1'b0 && rx_reset === 1'b0);
        repeat (20) @(posedge core_clock);
        if (cold_start !== 1'b1)
            fail("cold_start is not 1 after configuration");
        expect_count(0, "configuration");
        settled = 1'b1;

        // PHY reset released 131,072 cycles after the core reset of configuration
        wait (phy_reset_n === 1'b1);
        $display("phy_reset_n rose %0d cycles after the core reset", cycle - fall_cycle);
        if (cycle - fall_cycle < 131072)
            fail($sformatf("phy_reset_n rose %0d cycles after the core reset", cycle - fall_cycle));
        watch_phy = 1'b1;
        rise_cycle = -1;
        fall_cycle = -1;

        // core reset request, and a second one while it is pending
        watch_others = 1'b1;
        request(4);
        first_pulse = pulse_cycle;
        repeat (100) @(posedge core_clock);
        request(4);
        wait (rise_cycle >= 0);
        $display("core reset rose %0d cycles after the request", rise_cycle - first_pulse);
        if (rise_cycle - first_pulse != 2400)
            fail($sformatf("core reset rose %0d cycles after the request, not 2400", rise_cycle - first_pulse));
        wait (fall_cycle >= 0);
        $display("core reset held for %0d cycles", fall_cycle - rise_cycle);
        if (fall_cycle - rise_cycle != 67)
            fail($sformatf("core reset held for %0d cycles, not 64 and the synchronizer's 3", fall_cycle - rise_cycle));
        if (cold_start !== 1'b0)
            fail("cold_start is still 1 after a requested core reset");
        @(posedge core_clock);
        @(posedge core_clock);
        expect_count(1, "one requested core reset");

        // the second request must not have started another reset
        rise_cycle = -1;
        fall_cycle = -1;
        repeat (3000) @(posedge core_clock);
        if (rise_cycle >= 0)
            fail("a request made while one was pending reset the core again");
        watch_others = 1'b0;

        // a request right after the reset is served again
        request(4);
        wait (rise_cycle >= 0);
        if (rise_cycle - pulse_cycle != 2400)
            fail($sformatf("a request after a reset took %0d cycles", rise_cycle - pulse_cycle));
        wait (fall_cycle >= 0);
        repeat (2) @(posedge core_clock);
        expect_count(2, "two requested core resets");

        // the other requests still reset their own domains
        repeat (10) @(posedge core_clock);
        request(0);
        fork : link_request
            wait (link_reset === 1'b1);
            begin
                repeat (20) @(posedge core_clock);
                fail("a link request did not reset the link domain");
            end
        join_any
        disable link_request;
        if (core_reset)
            fail("a link request reset the core");
        wait (link_reset === 1'b0);

        // loss of lock resets every domain and the PHY, and leaves cold_start clear
        repeat (10) @(posedge core_clock);
        watch_phy = 1'b0;
        oscillator_running = 1'b0;
        #2_000_000;
        if (core_reset !== 1'b1 || core_lock_reset !== 1'b1 || link_reset !== 1'b1 ||
            tx_reset !== 1'b1 || rx_reset !== 1'b1 || sram_reset !== 1'b1)
            fail("a lost core lock did not reset every domain");
        if (phy_reset_n !== 1'b0)
            fail("a lost core lock did not reset the PHY");
        oscillator_running = 1'b1;
        wait (core_reset === 1'b0 && link_reset === 1'b0);
        repeat (20) @(posedge core_clock);
        if (cold_start !== 1'b0)
            fail("cold_start is set again after a lock loss");
        expect_count(3, "two requested resets and a lock loss");

        // the count wraps at 64
        for (resets = 4; resets <= 65; resets = resets + 1) begin
            request(4);
            wait (core_reset === 1'b1);
            wait (core_reset === 1'b0);
            repeat (2) @(posedge core_clock);
            expect_count(resets % 64, $sformatf("%0d core resets", resets));
        end

        if (failures == 0)
            $display("PASS: clock_reset checks passed");
        else
            $display("FAIL: %0d clock_reset checks failed", failures);
        $finish;
    end

    initial begin
        #10_000_000_000;
        $display("FAIL: time-out");
        $finish;
    end
endmodule
`default_nettype wire
