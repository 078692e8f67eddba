// Pipelined no-turnaround synchronous SRAM, 1M x 36
//
// Write data is taken at the second enabled clock edge after its command,
// and read data leaves the output register at the first. The simulation has
// no pad or board delays, so the figures of the SRAM timing budget are
// folded into four parameters at this model's pins. Every input must be
// stable from SETUP_PS before to HOLD_PS after each edge at which it is
// taken. A read word is shown from READ_VALID_PS after its edge to
// READ_HOLD_PS after the next one, which is the window in which the image's
// input registers would take it on the board, and its inverse is shown
// outside that window, so a capture on the wrong edge gives a parity error.
`timescale 1ps/1ps

module sync_sram_model #(
    parameter string NAME = "sram",
    parameter integer SETUP_PS      = 3129,
    parameter integer HOLD_PS       = 1869,
    parameter integer READ_VALID_PS = 10302,
    parameter integer READ_HOLD_PS  = 5343,
    // when the outputs leave high impedance, for a read after an idle edge
    parameter integer DRIVE_ON_PS   = READ_HOLD_PS
) (
    input  wire        clock,
    input  wire [19:0] address,
    inout  wire [35:0] data,
    input  wire        chip_enable_n,
    input  wire        write_enable_n,
    input  wire        advance_n,
    input  wire        clock_enable_n,
    input  wire        output_enable_n,
    input  wire [3:0]  byte_write_n
);

    localparam integer WORDS = 1 << 20;

    logic [35:0] memory [0:WORDS-1];
    bit          written [0:WORDS-1];
    integer      errors = 0;
    integer      timing_errors = 0;
    longint      reads = 0;
    longint      writes = 0;
    longint      unwritten_reads = 0;

    // inputs as they were before this time step
    wire [64:0] pins = {address, chip_enable_n, write_enable_n, advance_n, clock_enable_n,
                        byte_write_n, data};
    logic [64:0] pins_now;
    logic [64:0] pins_before;
    longint      pins_changed = -1;

    initial pins_now = pins;

    // command pipeline: 0 idle, 1 read, 2 write
    logic [1:0]  stage_operation [0:1];
    logic [19:0] stage_address [0:1];
    logic [3:0]  stage_bytes [0:1];
    logic [1:0]  last_operation = 2'd0;
    logic [19:0] burst_base = 20'd0;
    logic [1:0]  burst_count = 2'd0;

    // output register as the image sees it: {driving, word}
    logic [36:0] output_word = 37'd0;
    logic        output_valid = 1'b0;
    assign data = (output_word[36] && !output_enable_n) ? output_word[35:0] : 36'bz;

    // Each change of the output is a forked update that carries its word,
    // because a word becomes valid after the next edge and Verilator takes
    // the value of a delayed nonblocking assignment only when the delay ends.
    // The updates keep their order, because the clock period is at least
    // 10 ns.
    logic        driving_queued = 1'b0;

    task automatic output_change(input longint delay, input logic [37:0] change);
        #(delay);
        {output_valid, output_word} = change;
    endtask

    task automatic schedule(input longint delay, input logic driving, input logic valid,
                            input logic [35:0] word);
        fork
            output_change(delay, {valid, driving, word});
        join_none
        driving_queued = driving;
    endtask

    initial
        if (READ_VALID_PS >= 10000 + READ_HOLD_PS || READ_VALID_PS >= 10000 + DRIVE_ON_PS)
            $fatal(1, "%s: READ_VALID_PS must end before the next word turns bad", NAME);

    // input timing
    longint control_changed = -1_000_000;
    longint command_changed = -1_000_000;
    longint data_changed = -1_000_000;
    longint last_edge = -1_000_000;
    bit     last_edge_command = 1'b0;
    bit     last_edge_write = 1'b0;

    task automatic timing_error(input string what);
        if (timing_errors < 10)
            $display("[%0t] %s: ERROR %s", $time, NAME, what);
        timing_errors = timing_errors + 1;
        errors = errors + 1;
    endtask

    // One sensitivity on all inputs, and the groups that changed are found
    // by comparison. A list per group would cost Verilator a trigger per
    // signal on every evaluation of the whole design.
    always @(pins) begin : input_change
        logic [19:0] address_was;
        logic        select_was, write_was, advance_was, enable_was;
        logic [3:0]  bytes_was;
        logic [35:0] data_was;

        {address_was, select_was, write_was, advance_was, enable_was, bytes_was, data_was} = pins_now;

        if ({select_was, advance_was, enable_was} !== {chip_enable_n, advance_n, clock_enable_n}) begin
            if ($time - last_edge < HOLD_PS)
                timing_error("hold violated on a control input");
            control_changed = $time;
        end

        if ({address_was, write_was, bytes_was} !== {address, write_enable_n, byte_write_n}) begin
            if (last_edge_command && $time - last_edge < HOLD_PS)
                timing_error("hold violated on the address or write enable");
            command_changed = $time;
        end

        if (data_was !== data) begin
            if (!output_word[36]) begin
                if (last_edge_write && $time - last_edge < HOLD_PS)
                    timing_error("hold violated on the write data");
                data_changed = $time;
            end else if (output_enable_n === 1'b0 && data !== output_word[35:0]) begin
                $display("[%0t] %s: ERROR data bus driven by both sides", $time, NAME);
                errors = errors + 1;
            end
        end

        if (pins_changed != $time)
            pins_before = pins_now;
        pins_now = pins;
        pins_changed = $time;
    end

    initial begin
        longint seed;
        stage_operation[0] = 2'd0;
        stage_operation[1] = 2'd0;
        seed = 1;
        void'($value$plusargs("sram_seed=%d", seed));
        for (int index = 0; index < NAME.len(); index++)
            seed = seed * 31 + NAME[index];
        if (!$test$plusargs("sram_fill_x")) begin
            // random power-up contents, parity bits included
            for (int index = 0; index < WORDS; index++) begin
                seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
                memory[index] = seed[63:28];
                written[index] = 1'b0;
            end
        end else begin
            for (int index = 0; index < WORDS; index++)
                written[index] = 1'b0;
        end
    end

    // Sets every parity bit to match its byte, so that a replay of words
    // that were never written shows no parity error.
    task automatic fix_parity();
        for (int index = 0; index < WORDS; index++)
            for (int lane = 0; lane < 4; lane++)
                memory[index][32 + lane] = ^memory[index][lane * 8 +: 8];
        $display("[%0t] %s: power-up contents with good parity", $time, NAME);
    endtask

    always @(posedge clock) begin : edge_step
        logic [64:0] sampled;
        logic [19:0] sample_address;
        logic        sample_ce_n, sample_we_n, sample_adv_n, sample_cke_n;
        logic [3:0]  sample_bw_n;
        logic [35:0] sample_data;
        logic [35:0] merged;
        logic        read_now;
        logic [19:0] read_address;
        logic [35:0] read_value;

        sampled = (pins_changed == $time) ? pins_before : pins;
        {sample_address, sample_ce_n, sample_we_n, sample_adv_n, sample_cke_n,
         sample_bw_n, sample_data} = sampled;
        read_now = 1'b0;

        if ($time - control_changed < SETUP_PS)
            timing_error("setup violated on a control input");
        if ((sample_ce_n === 1'b0 || sample_adv_n === 1'b1) && $time - command_changed < SETUP_PS)
            timing_error("setup violated on the address or write enable");
        if (sample_cke_n === 1'b0 && stage_operation[1] == 2'd2 && $time - data_changed < SETUP_PS)
            timing_error("setup violated on the write data");
        last_edge = $time;
        last_edge_command = sample_cke_n === 1'b0 && (sample_ce_n === 1'b0 || sample_adv_n === 1'b1);
        last_edge_write = sample_cke_n === 1'b0 && stage_operation[1] == 2'd2;

        if (^{sample_cke_n} === 1'bx) begin
            $display("[%0t] %s: ERROR clock_enable_n unknown", $time, NAME);
            errors = errors + 1;
        end else if (!sample_cke_n) begin
            // write data of the command two enabled edges back
            if (stage_operation[1] == 2'd2) begin
                merged = memory[stage_address[1]];
                for (int lane = 0; lane < 4; lane++) begin
                    if (!stage_bytes[1][lane]) begin
                        merged[lane * 8 +: 8] = sample_data[lane * 8 +: 8];
                        merged[32 + lane] = sample_data[32 + lane];
                    end
                end
                memory[stage_address[1]] = merged;
                written[stage_address[1]] = 1'b1;
                writes = writes + 1;
            end

            // output register of the read one enabled edge back, after the
            // write above so that a read right behind a write sees it
            if (stage_operation[0] == 2'd1) begin
                read_now = 1'b1;
                read_address = stage_address[0];
                read_value = memory[read_address];
                reads = reads + 1;
                if (!written[read_address])
                    unwritten_reads = unwritten_reads + 1;
            end

            stage_operation[1] = stage_operation[0];
            stage_address[1] = stage_address[0];
            stage_bytes[1] = stage_bytes[0];

            // new command
            if (^{sample_ce_n, sample_we_n, sample_adv_n} === 1'bx) begin
                $display("[%0t] %s: ERROR unknown control input", $time, NAME);
                errors = errors + 1;
                stage_operation[0] = 2'd0;
            end else if (!sample_adv_n) begin
                if (sample_ce_n) begin
                    stage_operation[0] = 2'd0;
                end else begin
                    stage_operation[0] = sample_we_n ? 2'd1 : 2'd2;
                    if (^sample_address === 1'bx) begin
                        $display("[%0t] %s: ERROR unknown address", $time, NAME);
                        errors = errors + 1;
                    end
                end
                burst_base = sample_address;
                burst_count = 2'd0;
                last_operation = stage_operation[0];
                stage_address[0] = sample_address;
                stage_bytes[0] = sample_we_n ? 4'hF : sample_bw_n;
            end else begin
                // advance_n high continues a linear burst of four, and the
                // byte writes are taken with each command
                burst_count = burst_count + 2'd1;
                stage_operation[0] = last_operation;
                stage_address[0] = {burst_base[19:2], burst_base[1:0] + burst_count};
                stage_bytes[0] = (last_operation == 2'd2) ? sample_bw_n : 4'hF;
            end

            // The word turns bad at READ_HOLD_PS, which ends the last word,
            // or leaves high impedance at DRIVE_ON_PS, and is good at
            // READ_VALID_PS. The clock period is taken as 10 ns or more.
            if (read_now) begin
                schedule(output_word[36] ? READ_HOLD_PS : DRIVE_ON_PS, 1'b1, 1'b0, ~read_value);
                schedule(READ_VALID_PS, 1'b1, 1'b1, read_value);
            end else if (driving_queued) begin
                schedule(READ_HOLD_PS, 1'b0, 1'b0, 36'd0);
            end
        end
    end

    // bus checks
    always @(posedge output_valid)
        if (output_enable_n !== 1'b0) begin
            $display("[%0t] %s: ERROR read data held back by output enable", $time, NAME);
            errors = errors + 1;
        end

endmodule
