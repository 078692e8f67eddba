// Self-test of the front-end link model, captured and decoded as the image would
`timescale 1ps/1ps

module link_selftest;

    import line_code_8b10b::*;
    import frame_check::*;

    reg        trigger = 1'b0;
    wire       forwarded_clock;
    wire [3:0] lanes;

    front_end_link_model front_end (
        .trigger(trigger), .mode(1'b1), .clock(forwarded_clock), .data(lanes)
    );

    // capture as the image does it
    wire       link_clock;
    wire       lock;
    wire [3:0] first_bit;
    wire [3:0] second_bit;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .FEEDBK_PATH("CLKOP")
    ) link_pll (
        .CLKI(forwarded_clock), .CLKFB(link_clock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // the image's input delay, given by the self-test script
    wire [3:0] delayed;

    for (genvar lane = 0; lane < 4; lane++) begin : capture
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`LINK_DELAY_STEPS)) delay (
            .A(lanes[lane]), .Z(delayed[lane])
        );
        IDDRX1F iddr (
            .D(delayed[lane]), .SCLK(link_clock), .RST(!lock),
            .Q0(first_bit[lane]), .Q1(second_bit[lane])
        );
    end

    // expected frames, by ping and sample
    logic [7:0] expected [0:2][0:15][0:519];
    integer     expected_frames [0:2];
    integer     received [0:2];
    reg         seen [0:2][0:15];
    string      case_dir;

    // receiver state per lane
    logic [9:0]  history [0:3];
    longint      bits [0:3];
    integer      phase [0:3];
    reg          aligned [0:3];
    reg          disparity [0:3];
    integer      position [0:3];
    logic [7:0]  lane_bytes [0:3][0:129];
    logic [7:0]  lane_frame [0:3][0:129];
    longint      lane_done [0:3];
    longint      cycle = 0;
    integer      errors = 0;
    integer      line_errors = 0;
    integer      cut_frames = 0;
    integer      worst_spread = 0;
    reg          expect_clean = 1'b1;

    task automatic fail(input string text);
        $display("[%0t] link selftest: ERROR %s", $time, text);
        errors = errors + 1;
    endtask

    task automatic take_frame();
        logic [7:0]  frame [0:519];
        logic [31:0] crc;
        integer      ping;
        integer      sample;
        longint      first;
        longint      last;
        first = lane_done[0];
        last = lane_done[0];
        for (int lane = 1; lane < 4; lane++) begin
            if (lane_done[lane] < first) first = lane_done[lane];
            if (lane_done[lane] > last) last = lane_done[lane];
        end
        if (first < 0 || last - first > 8)
            return;
        if (last - first > worst_spread)
            worst_spread = last - first;
        for (int lane = 0; lane < 4; lane++)
            lane_done[lane] = -1;

        for (int index = 0; index < 520; index++)
            frame[index] = lane_frame[index & 3][index >> 2];
        crc = 32'hFFFFFFFF;
        for (int index = 0; index < 516; index++)
            crc = crc32_byte(crc, frame[index]);
        crc = ~crc;
        if (crc != {frame[516], frame[517], frame[518], frame[519]}) begin
            fail($sformatf("CRC %08x in frame of ping %0d sample %0d", crc, {frame[0], frame[1]},
                           {frame[2], frame[3]}));
            return;
        end
        ping = {frame[0], frame[1]} - 11;
        sample = {frame[2], frame[3]};
        if (ping < 0 || ping > 2 || sample >= expected_frames[ping]) begin
            fail($sformatf("frame of unknown ping %0d sample %0d", ping + 11, sample));
            return;
        end
        for (int index = 0; index < 520; index++) begin
            if (frame[index] != expected[ping][sample][index]) begin
                fail($sformatf("ping %0d sample %0d byte %0d is %02x, sent %02x", ping, sample,
                               index, frame[index], expected[ping][sample][index]));
                return;
            end
        end
        if (seen[ping][sample])
            fail($sformatf("ping %0d sample %0d received twice", ping, sample));
        seen[ping][sample] = 1'b1;
        received[ping] = received[ping] + 1;
    endtask

    task automatic take_symbol(input integer lane, input logic [9:0] code);
        logic [11:0] decoded;
        decoded = decode(code, disparity[lane]);
        disparity[lane] = decoded[0];
        if (decoded[11] || decoded[10]) begin
            line_errors = line_errors + 1;
            if (expect_clean)
                fail($sformatf("lane %0d %s error on %010b", lane, decoded[11] ? "code" : "disparity", code));
            position[lane] = -1;
            return;
        end
        if (decoded[9] && decoded[8:1] == K27_7) begin
            if (position[lane] >= 0)
                cut_frames = cut_frames + 1;
            position[lane] = 0;
        end else if (decoded[9]) begin
            if (position[lane] >= 0) begin
                cut_frames = cut_frames + 1;
                if (expect_clean)
                    fail($sformatf("lane %0d frame cut after %0d bytes", lane, position[lane]));
            end
            position[lane] = -1;
        end else if (position[lane] >= 0) begin
            lane_bytes[lane][position[lane]] = decoded[8:1];
            position[lane] = position[lane] + 1;
            if (position[lane] == 130) begin
                for (int index = 0; index < 130; index++)
                    lane_frame[lane][index] = lane_bytes[lane][index];
                lane_done[lane] = cycle;
                position[lane] = -1;
                take_frame();
            end
        end
    endtask

    task automatic take_bit(input integer lane, input logic value);
        history[lane] = {history[lane][8:0], value};
        bits[lane] = bits[lane] + 1;
        if (!aligned[lane]) begin
            if (history[lane] == 10'b0011111010 || history[lane] == 10'b1100000101) begin
                aligned[lane] = 1'b1;
                phase[lane] = bits[lane] % 10;
                disparity[lane] = (history[lane] == 10'b0011111010);
            end
        end else if (bits[lane] % 10 == phase[lane]) begin
            take_symbol(lane, history[lane]);
        end
    endtask

    always @(posedge link_clock or negedge lock) begin
        cycle = cycle + 1;
        for (int lane = 0; lane < 4; lane++) begin
            if (!lock) begin
                aligned[lane] = 1'b0;
                bits[lane] = 0;
                position[lane] = -1;
                lane_done[lane] = -1;
            end else begin
                take_bit(lane, first_bit[lane]);
                take_bit(lane, second_bit[lane]);
            end
        end
    end

    // The forwarded clock, less the model's clock insertion, must sit in
    // the middle of lane 0's bits, give or take the lane-to-clock skew and
    // the duty shift of the bits that falling edges take. The
    // insertion can put the edge after the next bit's early change, so the
    // change before that one is kept as well.
    longint lane0_change = 0;
    longint lane0_before = 0;
    integer clock_checks = 0;
    wire    lane0 = lanes[0];
    always @(posedge lane0 or negedge lane0) begin
        lane0_before = lane0_change;
        lane0_change = $time;
    end
    always @(forwarded_clock) begin : centre_check
        longint edge_time;
        longint since;
        edge_time = $time - front_end.CLOCK_LATE_PS;
        since = edge_time - (lane0_change <= edge_time ? lane0_change : lane0_before);
        if (!front_end.stopped && lane0_before > 0 && since < 4000) begin
            clock_checks = clock_checks + 1;
            if (since < 1900 - front_end.LANE_SKEW_PS - front_end.LINK_CLOCK_DUTY_PS ||
                since > 2100 + front_end.LANE_SKEW_PS + front_end.LINK_CLOCK_DUTY_PS)
                fail($sformatf("clock edge %0d ps after a lane 0 change", since));
        end
    end

    task automatic load(input integer ping);
        integer file;
        logic [31:0] value;
        file = $fopen($sformatf("%s/link_%0d.mem", case_dir, ping), "r");
        if (file == 0)
            $fatal(1, "link selftest: no link_%0d.mem in %s", ping, case_dir);
        expected_frames[ping] = 0;
        while ($fscanf(file, "%h", value) == 1) begin
            expected[ping][expected_frames[ping]][0] = value[7:0];
            for (int index = 1; index < 520; index++) begin
                if ($fscanf(file, "%h", value) != 1)
                    $fatal(1, "link selftest: short link_%0d.mem", ping);
                expected[ping][expected_frames[ping]][index] = value[7:0];
            end
            expected_frames[ping] = expected_frames[ping] + 1;
        end
        $fclose(file);
        received[ping] = 0;
        for (int sample = 0; sample < 16; sample++)
            seen[ping][sample] = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "link selftest: no +case=<folder>");
        for (int ping = 0; ping < 3; ping++)
            load(ping);

        // two clean pings, then one with a stop inside frame 3
        #20_000_000 trigger = 1'b1;
        #8_000_000 trigger = 1'b0;
        #42_000_000 trigger = 1'b1;
        #8_000_000 trigger = 1'b0;
        #42_000_000 trigger = 1'b1;
        #8_000_000 trigger = 1'b0;
        #37_000_000 expect_clean = 1'b0;
        front_end.stop(20_000_000);
        #70_000_000;

        for (int ping = 0; ping < 2; ping++)
            if (received[ping] != expected_frames[ping])
                fail($sformatf("ping %0d: %0d of %0d frames", ping, received[ping], expected_frames[ping]));
        for (int sample = 0; sample < 3; sample++)
            if (!seen[2][sample])
                fail($sformatf("ping 2 sample %0d before the stop is missing", sample));
        if (seen[2][3])
            fail("ping 2 sample 3, cut by the stop, arrived whole");
        for (int sample = 10; sample < 12; sample++)
            if (!seen[2][sample])
                fail($sformatf("ping 2 sample %0d after the stop is missing", sample));
        if (clock_checks < 1000)
            fail($sformatf("only %0d clock edges checked", clock_checks));
        errors = errors + front_end.errors;

        $display("link selftest: %0d + %0d + %0d frames, %0d cut, %0d line errors in the stop, lane spread %0d cycles, %0d clock edges checked",
                 received[0], received[1], received[2], cut_frames, line_errors, worst_spread, clock_checks);
        if (errors != 0)
            $fatal(1, "link selftest: FAIL with %0d errors", errors);
        $display("link selftest: PASS");
        $finish;
    end

endmodule
