// Pipelined no-turnaround SRAM for the bank controller testbench.
// A read command's data leaves the output register at the next edge and a
// write command's data is taken at the second. The pins are checked against
// the SRAM's setup and hold around its own clock, and the read data is shown
// to the controller only inside the window in which the image's input
// registers could take it, so a wrong clock phase or capture edge fails.
// Both sides driving the bus, a write without data unless the controller was
// reset under it, and read data held back by output enable are errors too.
`timescale 1ps/1ps
`default_nettype none
module zbt_sram #(
    parameter ADDRESS_BITS = 20,
    // the budget's figures, as in tb/models/sync_sram_model.v
    parameter integer SETUP_PS      = 3129,
    parameter integer HOLD_PS       = 1869,
    parameter integer READ_VALID_PS = 10302,
    parameter integer READ_HOLD_PS  = 5343
) (
    input  wire                    clock,
    input  wire [ADDRESS_BITS-1:0] address,
    inout  wire [35:0]             data,
    input  wire                    chip_enable_n,
    input  wire                    write_enable_n,
    input  wire                    advance_n,
    input  wire                    clock_enable_n,
    input  wire                    output_enable_n,
    input  wire [3:0]              byte_write_n,
    input  wire                    driving_from_controller,
    input  wire                    controller_reset_recent
);
    reg [35:0] memory [0:(1 << ADDRESS_BITS) - 1];

    integer errors = 0;
    integer reads = 0;
    integer writes = 0;
    integer timing_errors = 0;

    // command pipeline
    reg [1:0]              operation [0:1];
    reg [ADDRESS_BITS-1:0] operation_address [0:1];

    // output register as the image sees it: {driving, word}
    reg [36:0] output_word = 37'd0;
    reg        output_valid = 1'b0;

    assign data = (output_word[36] && !output_enable_n) ? output_word[35:0] : 36'bz;

    initial begin
        operation[0] = 2'd0;
        operation[1] = 2'd0;
    end

    // input timing
    time control_changed = 0;
    time command_changed = 0;
    time data_changed = 0;
    time last_edge = 0;
    reg  last_edge_command = 1'b0;
    reg  last_edge_write = 1'b0;

    task timing_error(input [8*48-1:0] what);
        begin
            if (timing_errors < 10)
                $display("%0t sram: %0s", $time, what);
            timing_errors = timing_errors + 1;
            errors = errors + 1;
        end
    endtask

    always @(chip_enable_n, advance_n, clock_enable_n) begin
        if ($time > 0 && $time - last_edge < HOLD_PS)
            timing_error("hold violated on a control input");
        control_changed = $time;
    end

    always @(address, write_enable_n, byte_write_n) begin
        if (last_edge_command && $time - last_edge < HOLD_PS)
            timing_error("hold violated on the address or write enable");
        command_changed = $time;
    end

    always @(data) begin
        if (!output_word[36]) begin
            if (last_edge_write && $time - last_edge < HOLD_PS)
                timing_error("hold violated on the write data");
            data_changed = $time;
        end
    end

    always @(posedge clock) begin
        if ($time - control_changed < SETUP_PS)
            timing_error("setup violated on a control input");
        if (chip_enable_n === 1'b0 && $time - command_changed < SETUP_PS)
            timing_error("setup violated on the address or write enable");
        if (operation[1] == 2'd2 && $time - data_changed < SETUP_PS)
            timing_error("setup violated on the write data");
        last_edge = $time;
        last_edge_command = chip_enable_n === 1'b0;
        last_edge_write = operation[1] == 2'd2;

        if (clock_enable_n !== 1'b0 || advance_n !== 1'b0 || byte_write_n !== 4'h0 && !write_enable_n) begin
            $display("%0t sram: unexpected control levels", $time);
            errors = errors + 1;
        end

        // write data of the command two edges back
        if (operation[1] == 2'd2) begin
            if (^data === 1'bx && !controller_reset_recent) begin
                $display("%0t sram: unknown write data at %h", $time, operation_address[1]);
                errors = errors + 1;
            end
            memory[operation_address[1]] = data;
            writes = writes + 1;
        end

        // Read data of the command one edge back. The word turns bad at
        // READ_HOLD_PS, which is the end of the last word, and good at
        // READ_VALID_PS, both as seen by the image's input registers.
        if (operation[0] == 2'd1) begin
            output_word <= #(READ_HOLD_PS) {1'b1, ~memory[operation_address[0]]};
            output_word <= #(READ_VALID_PS) {1'b1, memory[operation_address[0]]};
            output_valid <= #(READ_HOLD_PS) 1'b0;
            output_valid <= #(READ_VALID_PS) 1'b1;
            reads = reads + 1;
        end else begin
            output_word <= #(READ_HOLD_PS) 37'd0;
            output_valid <= #(READ_HOLD_PS) 1'b0;
        end

        operation[1]         = operation[0];
        operation_address[1] = operation_address[0];
        if (chip_enable_n === 1'b0) begin
            if (^{write_enable_n, address} === 1'bx) begin
                $display("%0t sram: unknown command", $time);
                errors = errors + 1;
            end
            operation[0] = write_enable_n ? 2'd1 : 2'd2;
        end else if (chip_enable_n === 1'b1) begin
            operation[0] = 2'd0;
        end else begin
            $display("%0t sram: unknown chip enable", $time);
            errors = errors + 1;
            operation[0] = 2'd0;
        end
        operation_address[0] = address;
    end

    always @(posedge output_valid)
        if (output_enable_n !== 1'b0 && !controller_reset_recent) begin
            $display("%0t sram: read data held back by output enable", $time);
            errors = errors + 1;
        end

    always @(posedge output_enable_n)
        if (output_valid && !controller_reset_recent) begin
            $display("%0t sram: output enable dropped under valid read data", $time);
            errors = errors + 1;
        end

    always @(output_word[36], driving_from_controller)
        if (output_word[36] && driving_from_controller) begin
            $display("%0t sram: both sides drive the bus", $time);
            errors = errors + 1;
        end
endmodule
`default_nettype wire
