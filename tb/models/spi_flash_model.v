// 128 Mbit SPI NOR flash, mode 0, with the timing checks of its pins
`timescale 1ps/1ps
module spi_flash_model #(
    parameter         INIT_FILE       = "",

    // A typical part takes about 0.7 ms to program a page and 150 ms to erase
    // a 64 KB sector. The defaults are a hundredth of that.
    parameter integer PROGRAM_TIME_NS = 7000,
    parameter integer ERASE_TIME_NS   = 1500000,
    parameter integer BUSY_STEP_NS    = 20,
    parameter integer SETUP_PS        = 2000,
    parameter integer HOLD_PS         = 3000,
    parameter integer SELECT_SETUP_PS = 5000,
    parameter integer SELECT_HOLD_PS  = 5000,
    parameter integer DESELECT_PS     = 50000,
    parameter integer CLOCK_HIGH_PS   = 9000,
    parameter integer CLOCK_LOW_PS    = 9000,
    parameter integer OUTPUT_DELAY_PS = 7000
) (
    input  wire clock,
    input  wire select_n,
    input  wire mosi,
    output wire miso,
    input  wire write_protect_n,
    input  wire hold_n,
    input  wire power_fail
);
    localparam integer SIZE = 1 << 24;

    reg [7:0] memory [0:SIZE-1];
    integer   errors;
    integer   index;

    // command state
    reg        selected;
    reg        ignore;
    reg [7:0]  shift_in;
    integer    bit_count;
    integer    byte_count;
    integer    rises;
    reg [7:0]  opcode;
    reg [23:0] address;
    reg        write_enable_latch;

    // program and erase
    reg        busy;
    reg        erasing;
    reg [23:0] operation_address;
    time       busy_start;
    time       busy_end;
    integer    operations = 0;
    reg [7:0]  page_data [0:255];
    reg        page_given [0:255];
    integer    page_count;

    // output
    reg        output_enable;
    reg [7:0]  out_byte;
    integer    out_bit;
    reg        miso_value;

    time last_rise;
    time last_fall;
    time last_mosi;
    time select_time;
    time deselect_time;

    assign #(OUTPUT_DELAY_PS) miso = (selected && output_enable) ? miso_value : 1'bz;

    wire [7:0] status = {6'd0, write_enable_latch, busy};

    task complain;
        input [8*48-1:0] message;
        begin
            errors = errors + 1;
            $display("[%0t] spi_flash_model: ERROR %0s", $time, message);
        end
    endtask

    task erase_all;
        begin
            for (index = 0; index < SIZE; index = index + 1)
                memory[index] = 8'hFF;
        end
    endtask

    // Erases the whole array and loads a $readmemh file on top.
    task load_image;
        input [8*256-1:0] file_name;
        begin
            erase_all;
            $readmemh(file_name, memory);
        end
    endtask

    initial begin
        errors             = 0;
        selected           = 1'b0;
        ignore             = 1'b0;
        shift_in           = 8'd0;
        bit_count          = 0;
        byte_count         = 0;
        rises              = 0;
        opcode             = 8'd0;
        address            = 24'd0;
        write_enable_latch = 1'b0;
        busy               = 1'b0;
        erasing            = 1'b0;
        operation_address  = 24'd0;
        page_count         = 0;
        busy_start         = 0;
        busy_end           = 0;
        output_enable      = 1'b0;
        out_byte           = 8'd0;
        out_bit            = 0;
        miso_value         = 1'b0;
        last_rise          = 0;
        last_fall          = 0;
        last_mosi          = 0;
        select_time        = 0;
        deselect_time      = 0;
        erase_all;
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, memory);
    end

    // command bytes
    task take_byte;
        input [7:0] value;
        begin
            if (byte_count == 0) begin
                opcode = value;
                if (busy && value != 8'h05) begin
                    complain("command while busy");
                    ignore = 1'b1;
                end else
                    case (value)
                        8'h03, 8'h02, 8'hD8, 8'h06: ;
                        8'h05: begin
                            output_enable = 1'b1;
                            out_byte      = status;
                            out_bit       = 0;
                        end
                        default: begin
                            complain("unsupported opcode");
                            ignore = 1'b1;
                        end
                    endcase
            end else if (!ignore) begin
                if (opcode == 8'h03 || opcode == 8'h02 || opcode == 8'hD8) begin
                    if (byte_count <= 3) begin
                        address = {address[15:0], value};
                        if (byte_count == 3 && opcode == 8'h03) begin
                            output_enable = 1'b1;
                            out_byte      = memory[address];
                            out_bit       = 0;
                        end
                        if (byte_count == 3 && opcode == 8'h02)
                            for (index = 0; index < 256; index = index + 1)
                                page_given[index] = 1'b0;
                    end else if (opcode == 8'h02) begin
                        page_data[address[7:0]]  = value;
                        page_given[address[7:0]] = 1'b1;
                        address[7:0]             = address[7:0] + 8'd1;
                    end else if (opcode == 8'hD8)
                        complain("bytes after the erase address");
                end else if (opcode == 8'h06)
                    complain("bytes after write enable");
            end
            byte_count = byte_count + 1;
        end
    endtask

    task start_operation;
        input erase;
        input integer length_ns;
        begin
            busy              = 1'b1;
            erasing           = erase;
            operation_address = address;
            busy_start        = $time;
            busy_end          = $time + length_ns * 64'd1000;
            operations        = operations + 1;
            fork
                busy_timer(operations, length_ns * 64'd1000);
            join_none
        end
    endtask

    // Applies the first share of the operation: count of the bytes given to a
    // program, in column order, or count of the 65,536 bytes of a sector.
    task apply;
        input integer count;
        integer given;
        begin
            if (erasing) begin
                for (index = 0; index < count && index < 65536; index = index + 1)
                    memory[{operation_address[23:16], 16'd0} + index] = 8'hFF;
                if (count < 65536)
                    memory[{operation_address[23:16], 16'd0} + count] =
                        memory[{operation_address[23:16], 16'd0} + count] | 8'h5A;
            end else begin
                given = 0;
                for (index = 0; index < 256; index = index + 1)
                    if (page_given[index]) begin
                        if (given < count)
                            memory[{operation_address[23:8], 8'd0} + index] =
                                memory[{operation_address[23:8], 8'd0} + index] & page_data[index];
                        given = given + 1;
                    end
            end
        end
    endtask

    // An operation ends at the first busy step at or after its length, and
    // its timer sleeps until then. A power failure leaves the timer of the
    // cut operation without effect.
    task automatic busy_timer(input integer operation, input time length);
        time step;
        time steps;
        step = BUSY_STEP_NS * 64'd1000;
        steps = (length + step - 1) / step;
        #((steps > 0 ? steps : 1) * step);
        if (operation == operations && busy && !power_fail) begin
            apply(65536);
            busy               = 1'b0;
            write_enable_latch = 1'b0;
        end
    endtask

    // A power failure stops the device at once. A program has programmed the
    // share of its bytes that its elapsed time gives, an erase has erased that
    // share of its sector from the bottom and left one byte half erased, and
    // nothing is answered until power_fail falls.
    always @(posedge power_fail) begin
        if (busy) begin
            page_count = 0;
            for (index = 0; index < 256; index = index + 1)
                page_count = page_count + page_given[index];
            apply(((($time - busy_start) * (erasing ? 65536 : page_count)) / (busy_end - busy_start)));
        end
        busy               = 1'b0;
        write_enable_latch = 1'b0;
        selected           = 1'b0;
        output_enable      = 1'b0;
    end

    always @(negedge power_fail)
        deselect_time = $time;

    // pins
    always @(mosi)
        if (!power_fail) begin
            if (selected && rises > 0 && $time - last_rise < HOLD_PS)
                complain("MOSI hold after SCK rise");
            last_mosi = $time;
        end

    always @(negedge select_n)
        if (!power_fail) begin
            if (clock !== 1'b0)
                complain("SCK not low when selected (mode 0)");
            if ($time - deselect_time < DESELECT_PS)
                complain("select high time too short");
            if (hold_n !== 1'b1)
                complain("HOLD asserted at select");
            selected      = 1'b1;
            ignore        = 1'b0;
            select_time   = $time;
            bit_count     = 0;
            byte_count    = 0;
            rises         = 0;
            output_enable = 1'b0;
        end

    always @(negedge hold_n)
        if (!power_fail && selected)
            complain("HOLD asserted while selected");

    always @(posedge select_n)
        if (!power_fail && selected) begin
            if (clock !== 1'b0)
                complain("SCK not low when deselected (mode 0)");
            if (rises > 0 && $time - last_rise < SELECT_HOLD_PS)
                complain("select hold after SCK rise");
            selected      = 1'b0;
            output_enable = 1'b0;
            deselect_time = $time;
            if (!ignore && byte_count > 0 && opcode != 8'h03 && opcode != 8'h05) begin
                if (bit_count % 8 != 0)
                    complain("deselected inside a byte");
                else if (opcode == 8'h06) begin
                    if (byte_count == 1)
                        write_enable_latch = 1'b1;
                end else if (!write_enable_latch)
                    complain("program or erase without write enable");
                else if (opcode == 8'h02 && byte_count >= 5)
                    start_operation(1'b0, PROGRAM_TIME_NS);
                else if (opcode == 8'hD8 && byte_count == 4)
                    start_operation(1'b1, ERASE_TIME_NS);
                else
                    complain("short program or erase command");
            end
        end

    always @(posedge clock)
        if (!power_fail && selected) begin
            if ($time - last_mosi < SETUP_PS)
                complain("MOSI setup before SCK rise");
            if (rises == 0 && $time - select_time < SELECT_SETUP_PS)
                complain("select setup before SCK rise");
            if (rises > 0 && $time - last_fall < CLOCK_LOW_PS)
                complain("SCK low time too short");
            rises     = rises + 1;
            last_rise = $time;
            shift_in  = {shift_in[6:0], mosi};
            bit_count = bit_count + 1;
            if (bit_count % 8 == 0)
                take_byte(shift_in);
        end

    always @(negedge clock)
        if (!power_fail && selected) begin
            if (rises > 0 && $time - last_rise < CLOCK_HIGH_PS)
                complain("SCK high time too short");
            last_fall = $time;
            if (output_enable) begin
                miso_value = out_byte[7 - out_bit];
                if (out_bit == 7) begin
                    out_bit = 0;
                    if (opcode == 8'h05)
                        out_byte = status;
                    else begin
                        address  = address + 24'd1;
                        out_byte = memory[address];
                    end
                end else
                    out_bit = out_bit + 1;
            end
        end
endmodule
