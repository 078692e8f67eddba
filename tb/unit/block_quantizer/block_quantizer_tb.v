// Block quantizer unit testbench: stimulus lines in, stream transfers out
//
// Stimulus lines: "ping", "held" (a ping start under the ping register hold,
// which keeps the trims), "trim E VALUE", "idle N", "ready X W" (0 low, 1 high,
// 2 half the cycles, 3 nine cycles in ten), "frame INDEX" followed by 128
// lines of I and Q, and "end". A transfer on the cycle of a ping start is
// logged before the ping start, because it belongs to the ping before.
`timescale 1ns/1ps
`default_nettype none
module block_quantizer_tb;
    reg clock = 1'b0;
    reg reset = 1'b1;

    always #4.167 clock = ~clock;

    reg         trim_write = 1'b0, ping_start = 1'b0, ping_take = 1'b0, sample_valid = 1'b0;
    reg  [6:0]  trim_element = 7'd0, sample_element = 7'd0;
    reg  [31:0] trim_value = 32'd0;
    reg  [12:0] sample_index = 13'd0;
    reg  [15:0] sample_i = 16'd0, sample_q = 16'd0;
    reg         write_ready = 1'b0, x_ready = 1'b0;
    wire        write_valid, x_valid, energy_valid, overrun;
    wire [31:0] write_data;
    wire [6:0]  x_cell, x_element, energy_cell;
    wire [5:0]  x_sample;
    wire [7:0]  x_i, x_q;
    wire [3:0]  x_exponent;
    wire [51:0] energy_value;

    block_quantizer dut (
        .core_clock(clock), .core_reset(reset),
        .trim_write(trim_write), .trim_element(trim_element), .trim_value(trim_value),
        .ping_start(ping_start), .ping_take(ping_take),
        .sample_valid(sample_valid), .sample_element(sample_element),
        .sample_index(sample_index), .sample_i(sample_i), .sample_q(sample_q),
        .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
        .x_valid(x_valid), .x_cell(x_cell), .x_element(x_element), .x_sample(x_sample),
        .x_i(x_i), .x_q(x_q), .x_exponent(x_exponent), .x_ready(x_ready),
        .energy_valid(energy_valid), .energy_cell(energy_cell), .energy_value(energy_value),
        .overrun(overrun));

    // consumers
    integer x_mode = 0, write_mode = 0;
    integer seed = 7;

    function ready_for(input integer mode, input integer draw);
        case (mode)
            0:       ready_for = 1'b0;
            1:       ready_for = 1'b1;
            2:       ready_for = (draw % 2) == 0;
            default: ready_for = (draw % 10) != 0;
        endcase
    endfunction

    always @(posedge clock) begin
        x_ready     <= ready_for(x_mode, $unsigned($random(seed)));
        write_ready <= ready_for(write_mode, $unsigned($random(seed)));
    end

    // transfers, and the latency from a cell's last sample to its energy
    integer observed;
    integer cycle_count = 0, last_sample_cycle = 0;

    always @(posedge clock) begin
        cycle_count = cycle_count + 1;
        if (sample_valid && sample_element == 7'd127 && sample_index[5:0] == 6'd63)
            last_sample_cycle = cycle_count;
    end

    always @(posedge clock) if (!reset) begin
        if (x_valid && x_ready)
            $fwrite(observed, "x %02h %02h %02h %02h %02h %0h\n", {1'b0, x_cell}, {1'b0, x_element},
                    {2'b0, x_sample}, x_i, x_q, x_exponent);
        if (write_valid && write_ready)
            $fwrite(observed, "w %08h\n", write_data);
        if (energy_valid) begin
            $fwrite(observed, "e %02h %013h\n", {1'b0, energy_cell}, energy_value);
            $display("cell %0d energy %0d cycles after its last sample", energy_cell,
                     cycle_count - last_sample_cycle);
        end
        if (overrun)
            $fwrite(observed, "o\n");
        if (ping_start)
            $fwrite(observed, "ping\n");
    end

    // Control outputs must be known from the first clock after reset, which
    // only a four-state simulator can show.
    integer unknown = 0;

    always @(posedge clock)
        if (!reset && ^{x_valid, write_valid, energy_valid, overrun} === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 3)
                $display("FAIL: unknown control output at %0t", $time);
        end

    // stimulus
    reg [8*256-1:0] folder;
    reg [8*16-1:0]  word;
    integer file, count, argument, element, beats, cycles;
    reg     done = 1'b0;
    reg [31:0] value, value_i, value_q;

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $display("FAIL: no +case= folder given");
            $finish;
        end
        file = $fopen({folder, "/stimulus.txt"}, "r");
        observed = $fopen({folder, "/observed.txt"}, "w");
        if (file == 0 || observed == 0) begin
            $display("FAIL: cannot open the case files");
            $finish;
        end
        cycles = 0;
        repeat (4) @(posedge clock);
        reset <= 1'b0;
        repeat (4) @(posedge clock);
        while (!done && !$feof(file)) begin
            count = $fscanf(file, "%s", word);
            if (count != 1) begin
                $display("FAIL: unreadable stimulus");
                $finish;
            end
            case (word)
                "ping", "held": begin
                    ping_start <= 1'b1;
                    ping_take  <= word == "ping";
                    @(posedge clock);
                    ping_start <= 1'b0;
                    ping_take  <= 1'b0;
                end
                "trim": begin
                    count = $fscanf(file, "%h %h", argument, value);
                    trim_write   <= 1'b1;
                    trim_element <= argument[6:0];
                    trim_value   <= value;
                    @(posedge clock);
                    trim_write <= 1'b0;
                end
                "idle": begin
                    count = $fscanf(file, "%d", argument);
                    repeat (argument) @(posedge clock);
                end
                "ready": begin
                    count = $fscanf(file, "%d %d", x_mode, write_mode);
                end
                "frame": begin
                    count = $fscanf(file, "%h", argument);
                    beats = 0;
                    for (element = 0; element < 128; element = element + 1) begin
                        count = $fscanf(file, "%h %h", value_i, value_q);
                        // a gap every 40 beats, as from the link FIFO
                        if (beats == 40) begin
                            sample_valid <= 1'b0;
                            @(posedge clock);
                            beats = 0;
                        end
                        sample_valid   <= 1'b1;
                        sample_element <= element[6:0];
                        sample_index   <= argument[12:0];
                        sample_i       <= value_i[15:0];
                        sample_q       <= value_q[15:0];
                        @(posedge clock);
                        beats = beats + 1;
                    end
                    sample_valid <= 1'b0;
                end
                "end": begin
                    @(posedge clock);
                    $fclose(observed);
                    if (unknown == 0)
                        $display("stimulus done at %0t", $time);
                    done = 1'b1;
                    $finish;
                end
                default: begin
                    $display("FAIL: unknown stimulus %0s", word);
                    $finish;
                end
            endcase
        end
        if (!done)
            $display("FAIL: stimulus ended without end");
        $finish;
    end
endmodule
`default_nettype wire
