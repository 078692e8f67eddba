// Vehicle PPS source
//
// Edges are placed 3 ns after a rising edge of the core clock copy, so the
// image samples each one at a known core clock edge with no race.
`timescale 1ps/1ps

module pps_source #(
    parameter longint OFFSET_PS = 3000,
    parameter longint MAX_WIDTH_PS = 10_000_000
) (
    input  wire core_copy,
    output wire pps
);

    integer epoch = 0;
    longint period_ps = 0;
    reg     train = 1'b0;
    reg     glitch_level = 1'b0;

    assign pps = train | glitch_level;

    // A period of 0 stops the pulses.
    task automatic start(input longint period_us);
        period_ps = period_us * 1_000_000;
        epoch = epoch + 1;
        $display("[%0t] pps: period %0d us", $time, period_us);
    endtask

    // One extra pulse of `width_us`, on top of the train. It starts at the
    // next core edge like a train pulse, so it is sampled at a known edge.
    task automatic glitch(input longint width_us);
        $display("[%0t] pps: glitch of %0d us", $time, width_us);
        @(posedge core_copy);
        #(OFFSET_PS);
        glitch_level = 1'b1;
        #(width_us * 1_000_000);
        glitch_level = 1'b0;
    endtask

    // Sleeps until `deadline` in steps of 1 us, so a new start is seen.
    task automatic sleep_until(input longint deadline, input integer my_epoch);
        while ($time < deadline && epoch == my_epoch)
            #((deadline - $time) < 1_000_000 ? (deadline - $time) : 1_000_000);
    endtask

    initial begin : pulses
        integer my_epoch;
        longint width;
        longint rise;
        forever begin
            while (epoch <= 0)
                @(epoch);
            my_epoch = epoch;
            train = 1'b0;
            if (period_ps > 0) begin
                width = period_ps / 2 < MAX_WIDTH_PS ? period_ps / 2 : MAX_WIDTH_PS;
                @(posedge core_copy);
                #(OFFSET_PS);
                rise = $time;
                while (epoch == my_epoch) begin
                    train = 1'b1;
                    sleep_until(rise + width, my_epoch);
                    train = 1'b0;
                    rise = rise + period_ps;
                    sleep_until(rise, my_epoch);
                end
            end else begin
                while (epoch == my_epoch)
                    @(epoch);
            end
        end
    end

endmodule
