// Flash update agent: configuration copies, boot record, host flash commands and reboot.
// After every core reset it reads both boot record copies and both configuration copies,
// keeps the newest valid of each, and writes the saved registers through the load port.
// A configuration copy carries its own value count, so we read and check it whole and load
// only the values we know. Host commands then run one at a time as flash transfers (read,
// program, erase, status poll) on a mode 0 SPI master, and a copy is written by erasing the
// copy that does not count, programming it with the next sequence count and reading it back.
`default_nettype none
module flash_agent #(
    parameter integer BUSY_LIMIT   = 600000000,
    parameter integer REBOOT_DELAY = 2400
) (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        cold_start,
    input  wire        update_image,

    input  wire        flash_write,
    input  wire        flash_read,
    input  wire [15:0] flash_address,
    input  wire        flash_page,
    input  wire [31:0] flash_write_data,
    output reg         flash_done,
    output reg  [3:0]  flash_status,
    output wire [31:0] flash_read_data,

    output reg         load_busy,
    output reg         load_write,
    output reg  [15:0] load_address,
    output reg  [31:0] load_data,
    output reg         save_read,
    output reg  [15:0] save_address,
    input  wire [31:0] save_data,

    output wire        configuration_loaded,
    output wire        configuration_valid,
    output wire [1:0]  boot_state,
    output wire        busy,

    output wire        spi_clock,
    output wire        spi_select_n,
    output wire        spi_mosi,
    input  wire        spi_miso,
    output wire        write_protect_n,
    output wire        hold_n,
    output reg         programn
);
    // copy layout
    localparam [31:0] CONFIG_MAGIC = 32'h43464731;
    localparam [31:0] BOOT_MAGIC   = 32'h424F4F54;
    localparam [13:0] CONFIG_WORDS = 14'd150;
    localparam [13:0] BOOT_WORDS   = 14'd4;
    localparam [13:0] PAGE_WORDS   = 14'd64;
    localparam [7:0]  SAVED_VALUES = 8'd146;
    localparam [13:0] MOST_VALUES  = 14'd16380;

    localparam [1:0] EMPTY     = 2'd0;
    localparam [1:0] ARMED     = 2'd1;
    localparam [1:0] TRIED     = 2'd2;
    localparam [1:0] CONFIRMED = 2'd3;

    // task states
    localparam [3:0] T_CLEAR        = 4'd0;
    localparam [3:0] T_SETTLE       = 4'd1;
    localparam [3:0] T_READ_COPY    = 4'd2;
    localparam [3:0] T_CHOOSE       = 4'd3;
    localparam [3:0] T_LOAD_WRITE   = 4'd4;
    localparam [3:0] T_LOAD_END     = 4'd5;
    localparam [3:0] T_IDLE         = 4'd6;
    localparam [3:0] T_ERASE_COPY   = 4'd7;
    localparam [3:0] T_PROGRAM_COPY = 4'd8;
    localparam [3:0] T_CHECK_COPY   = 4'd9;
    localparam [3:0] T_COPY_END     = 4'd10;
    localparam [3:0] T_COMMAND      = 4'd11;
    localparam [3:0] T_REBOOT       = 4'd12;
    localparam [3:0] T_HALT         = 4'd13;
    localparam [3:0] T_COMPARE      = 4'd14;

    // transfer kinds, streams and states
    localparam [1:0] K_READ    = 2'd0;
    localparam [1:0] K_PROGRAM = 2'd1;
    localparam [1:0] K_ERASE   = 2'd2;
    localparam [1:0] K_WAIT    = 2'd3;

    localparam [1:0] S_PAGE  = 2'd0;
    localparam [1:0] S_LOAD  = 2'd1;
    localparam [1:0] S_CHECK = 2'd2;
    localparam [1:0] S_COPY  = 2'd3;

    localparam [2:0] X_IDLE   = 3'd0;
    localparam [2:0] X_ENABLE = 3'd1;
    localparam [2:0] X_HEADER = 3'd2;
    localparam [2:0] X_FETCH  = 3'd3;
    localparam [2:0] X_DATA   = 3'd4;
    localparam [2:0] X_STORE  = 3'd5;
    localparam [2:0] X_POLL   = 3'd6;

    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 0; i < 8; i = i + 1)
                value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
            crc_step = value;
        end
    endfunction

    // register of saved value k, in the order of a configuration copy
    function [15:0] saved_register;
        input [7:0] k;
        begin
            if (k < 8'd10)
                saved_register = 16'h0010 + {8'd0, k};
            else if (k < 8'd18)
                saved_register = 16'h0020 + {8'd0, k - 8'd10};
            else
                saved_register = 16'h0100 + {8'd0, k - 8'd18};
        end
    endfunction

    // count a is newer than count b when a - b, mod 2**32, lies in 1 .. 2**31 - 1
    function newer;
        input [31:0] difference;
        begin
            newer = difference != 32'd0 && !difference[31];
        end
    endfunction

    reg [3:0]  task_state;
    reg        task_started;
    reg [23:0] byte_address;

    // transfer request
    reg        transfer_start;
    reg [1:0]  transfer_kind;
    reg [23:0] transfer_base;
    reg [13:0] transfer_words;
    reg [1:0]  stream;
    reg        copy_boot;
    reg        copy_half;
    reg        transfer_done;
    reg        transfer_failed;

    // copy check results
    reg        check_magic;
    reg        check_crc;
    reg        check_state_ok;
    reg        check_length;
    reg [7:0]  check_last;
    reg [31:0] check_sequence;
    reg [1:0]  check_state;
    wire       check_valid = check_magic && check_crc && (copy_boot ? check_state_ok : check_length);

    // counting copies
    reg        boot_known;
    reg        boot_index;
    reg [31:0] boot_sequence;
    reg [1:0]  boot_record;
    reg        config_known;
    reg        config_index;
    reg [31:0] config_sequence;

    // SPI shifter
    reg        spi_start;
    reg [7:0]  spi_byte;
    reg        spi_last;
    wire       spi_ready;
    wire       spi_done;
    wire [7:0] spi_byte_in;

    flash_spi spi (
        .core_clock(core_clock), .core_reset(core_reset),
        .start(spi_start), .byte_out(spi_byte), .last(spi_last),
        .ready(spi_ready), .done(spi_done), .byte_in(spi_byte_in),
        .spi_clock(spi_clock), .spi_select_n(spi_select_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso));

    // Write protect stays asserted, which keeps a locked status register
    // locked. The agent never writes the status register.
    assign write_protect_n = 1'b0;
    assign hold_n          = 1'b1;

    // host register decode
    wire request         = flash_write || flash_read;
    wire is_address      = flash_address == 16'h0030;
    wire is_command      = flash_address == 16'h0031;
    wire is_status       = flash_address == 16'h0032;
    // The register file decodes the page buffer's range with the address,
    // which keeps that compare off the buffer RAM's address.
    wire is_page         = flash_page;
    reg  page_command;
    wire agent_owns_page = load_busy || page_command;
    wire host_page       = request && is_page && !agent_owns_page;

    wire [31:0] command          = flash_write_data;
    wire        page_aligned     = byte_address[7:0] == 8'd0;
    wire        sector_aligned   = byte_address[15:0] == 16'd0;
    wire        protected_region = byte_address[23:22] == 2'b00 || byte_address[23:18] == 6'b111111;
    wire        update_locked    = byte_address[23:22] == 2'b01 && boot_record != EMPTY;

    // A reboot names its target, so a retry of it that reaches the image it
    // started gets status 8 and never runs twice.
    wire record_settled = boot_record == EMPTY || boot_record == TRIED;

    reg [3:0] command_status;
    always @(*)
        if (command == 32'd0 || command > 32'd9)
            command_status = 4'd2;
        else if (busy)
            command_status = 4'd4;
        else
            case (command[3:0])
                4'd1:    command_status = page_aligned ? 4'd0 : 4'd2;
                4'd2:    command_status = !page_aligned ? 4'd2 :
                                          (protected_region || update_locked) ? 4'd5 : 4'd0;
                4'd3:    command_status = !sector_aligned ? 4'd2 :
                                          (protected_region || update_locked) ? 4'd5 : 4'd0;
                4'd5:    command_status = update_image ? 4'd6 : 4'd0;
                4'd7:    command_status = (!update_image || boot_record != TRIED) ? 4'd6 : 4'd0;
                4'd8:    command_status = update_image ? 4'd8 : record_settled ? 4'd6 : 4'd0;
                4'd9:    command_status = !update_image ? 4'd8 : !record_settled ? 4'd6 : 4'd0;
                default: command_status = 4'd0;
            endcase

    wire accept = flash_write && is_command && command_status == 4'd0;

    // An accepted command starts in the cycle of its answer, one after the
    // request, to keep the status decode off the task sequencer.
    reg       command_start;
    reg [3:0] command_code;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            command_start <= 1'b0;
            command_code  <= 4'd0;
        end else begin
            command_start <= accept;
            command_code  <= command[3:0];
        end

    reg [3:0] request_status;
    always @(*)
        if (is_page)
            request_status = agent_owns_page ? 4'd4 : 4'd0;
        else if (is_address)
            request_status = 4'd0;
        else if (is_command)
            request_status = flash_write ? command_status : 4'd0;
        else if (is_status)
            request_status = flash_write ? 4'd1 : 4'd0;
        else
            request_status = 4'd1;

    wire [31:0] status_word = {26'd0, load_busy, config_known, boot_record, update_image, busy};

    // Host side. A page buffer read answers one cycle later than the other
    // accesses, because the buffer RAM's read is registered twice for timing.
    reg [31:0] read_value;
    reg        page_read_pending;
    reg        page_read;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            flash_done        <= 1'b0;
            flash_status      <= 4'd0;
            read_value        <= 32'd0;
            page_read_pending <= 1'b0;
            page_read         <= 1'b0;
            byte_address      <= 24'd0;
        end else begin
            page_read_pending <= flash_read && host_page;
            page_read         <= page_read_pending;
            flash_done        <= (request && !(flash_read && host_page)) || page_read_pending;
            flash_status      <= page_read_pending ? 4'd0 : request_status;
            read_value        <= !flash_read ? 32'd0 :
                                 is_address  ? {8'd0, byte_address} :
                                 is_status   ? status_word : 32'd0;
            if (flash_write && is_address)
                byte_address <= flash_write_data[23:0];
        end

    // Page buffer and load buffer share one RAM: copy 0 of the configuration at
    // 0x000, copy 1 at 0x100 and the page buffer at 0x1C0. The host reaches the
    // page buffer only while the agent does not use the RAM.
    reg [31:0] buffer [0:511];
    reg [31:0] buffer_read;
    reg [31:0] buffer_out;
    reg [8:0]  agent_buffer_address;
    reg        agent_buffer_write;
    reg [31:0] agent_buffer_data;
    reg [5:0]  clear_index;
    reg [7:0]  load_index;
    reg [1:0]  load_step;

    reg [2:0]   x_state;
    reg [15:0]  data_index;
    reg [31:0]  word_register;
    wire [13:0] word_index = data_index[15:2];
    reg  [13:0] penultimate_index;
    reg         last_word;

    always @(*) begin
        agent_buffer_write   = 1'b0;
        agent_buffer_data    = word_register;
        agent_buffer_address = {3'b111, word_index[5:0]};
        if (task_state == T_CLEAR) begin
            agent_buffer_write   = 1'b1;
            agent_buffer_data    = 32'd0;
            agent_buffer_address = {3'b111, clear_index};
        end else if (task_state == T_LOAD_WRITE) begin
            agent_buffer_address = {config_index, load_index + 8'd3};
        end else if (x_state == X_STORE && stream == S_LOAD) begin
            agent_buffer_write   = word_index < {6'd0, SAVED_VALUES} + 14'd3;
            agent_buffer_address = {copy_half, word_index[7:0]};
        end else if (x_state == X_STORE && stream == S_PAGE) begin
            agent_buffer_write   = 1'b1;
        end
    end

    wire [8:0]  buffer_address    = host_page ? {3'b111, flash_address[5:0]} : agent_buffer_address;
    wire        buffer_write      = host_page ? flash_write : agent_buffer_write;
    wire [31:0] buffer_write_data = host_page ? flash_write_data : agent_buffer_data;

    // No read in a write cycle, so no read-during-write bypass is built.
    always @(posedge core_clock) begin
        if (buffer_write)
            buffer[buffer_address] <= buffer_write_data;
        else
            buffer_read <= buffer[buffer_address];
        buffer_out <= buffer_read;
    end

    assign flash_read_data = page_read ? buffer_out : read_value;

    // transfers
    reg [1:0]  header_count;
    reg [23:0] flash_pointer;
    reg [1:0]  fetch_step;
    reg        poll_read;
    reg [29:0] wait_count;
    reg [31:0] crc;
    reg        byte_pending;
    reg [31:0] write_sequence;
    reg [1:0]  write_state;

    reg         page_end;
    wire        last_byte   = last_word && data_index[1:0] == 2'd3;
    wire        value_word  = !copy_boot && word_index >= 14'd3 && !last_word;
    wire [7:0]  value_index = word_index[7:0] - 8'd3;
    wire [31:0] magic       = copy_boot ? BOOT_MAGIC : CONFIG_MAGIC;

    // value count of a configuration copy, 1 to MOST_VALUES
    wire        count_ok    = word_register[31:14] == 18'd0 && word_register[13:0] != 14'd0 &&
                              word_register[13:0] <= MOST_VALUES;

    reg [7:0] header_byte;
    always @(*)
        case (header_count)
            2'd0:    header_byte = transfer_kind == K_READ ? 8'h03 : transfer_kind == K_PROGRAM ? 8'h02 : 8'hD8;
            2'd1:    header_byte = flash_pointer[23:16];
            2'd2:    header_byte = flash_pointer[15:8];
            default: header_byte = flash_pointer[7:0];
        endcase

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            x_state           <= X_IDLE;
            spi_start         <= 1'b0;
            spi_byte          <= 8'd0;
            spi_last          <= 1'b0;
            byte_pending      <= 1'b0;
            transfer_done     <= 1'b0;
            transfer_failed   <= 1'b0;
            header_count      <= 2'd0;
            flash_pointer     <= 24'd0;
            data_index        <= 16'd0;
            penultimate_index <= 14'd0;
            last_word         <= 1'b0;
            page_end          <= 1'b0;
            word_register     <= 32'd0;
            fetch_step        <= 2'd0;
            poll_read         <= 1'b0;
            wait_count        <= 30'd0;
            crc               <= 32'hFFFFFFFF;
            check_magic       <= 1'b0;
            check_crc         <= 1'b0;
            check_state_ok    <= 1'b0;
            check_length      <= 1'b0;
            check_last        <= 8'd0;
            check_sequence    <= 32'd0;
            check_state       <= 2'd0;
            save_read         <= 1'b0;
            save_address      <= 16'd0;
        end else begin
            spi_start     <= 1'b0;
            transfer_done <= 1'b0;
            save_read     <= 1'b0;

            if (x_state != X_POLL)
                wait_count <= 30'd0;
            else if (wait_count != BUSY_LIMIT[29:0])
                wait_count <= wait_count + 30'd1;

            case (x_state)
                X_IDLE:
                    if (transfer_start) begin
                        flash_pointer     <= transfer_base;
                        data_index        <= 16'd0;
                        penultimate_index <= transfer_words - 14'd2;
                        last_word         <= transfer_words == 14'd1;
                        page_end          <= transfer_base[7:0] == 8'hFF;
                        header_count      <= 2'd0;
                        poll_read         <= 1'b0;
                        fetch_step        <= 2'd0;
                        crc               <= 32'hFFFFFFFF;
                        transfer_failed   <= 1'b0;
                        check_magic       <= 1'b0;
                        check_crc         <= 1'b0;
                        check_state_ok    <= 1'b0;
                        check_length      <= 1'b0;
                        case (transfer_kind)
                            K_READ:  x_state <= X_HEADER;
                            K_WAIT:  x_state <= X_POLL;
                            default: x_state <= X_ENABLE;
                        endcase
                    end

                // write enable ahead of every program and erase
                X_ENABLE:
                    if (!byte_pending && spi_ready) begin
                        spi_start    <= 1'b1;
                        spi_byte     <= 8'h06;
                        spi_last     <= 1'b1;
                        byte_pending <= 1'b1;
                    end else if (spi_done) begin
                        byte_pending <= 1'b0;
                        header_count <= 2'd0;
                        x_state      <= X_HEADER;
                    end

                // opcode and address
                X_HEADER:
                    if (!byte_pending && spi_ready) begin
                        spi_start    <= 1'b1;
                        spi_byte     <= header_byte;
                        spi_last     <= transfer_kind == K_ERASE && header_count == 2'd3;
                        byte_pending <= 1'b1;
                    end else if (spi_done) begin
                        byte_pending <= 1'b0;
                        header_count <= header_count + 2'd1;
                        if (header_count == 2'd3)
                            x_state <= transfer_kind == K_ERASE ? X_POLL :
                                       transfer_kind == K_READ  ? X_DATA : X_FETCH;
                    end

                // Next program word. Saved values come from the register file
                // two cycles after save_read, page words two cycles after the
                // buffer address, so the word is taken at step 3 in both cases.
                X_FETCH:
                    case (fetch_step)
                        2'd0: begin
                            save_read    <= stream == S_COPY && value_word;
                            save_address <= saved_register(value_index);
                            fetch_step   <= 2'd1;
                        end
                        2'd1: fetch_step <= 2'd2;
                        2'd2: fetch_step <= 2'd3;
                        default: begin
                            fetch_step <= 2'd0;
                            x_state    <= X_DATA;
                            if (stream != S_COPY)
                                word_register <= buffer_out;
                            else if (word_index == 14'd0)
                                word_register <= magic;
                            else if (word_index == 14'd1)
                                word_register <= write_sequence;
                            else if (last_word)
                                word_register <= ~crc;
                            else if (copy_boot)
                                word_register <= {30'd0, write_state};
                            else if (word_index == 14'd2)
                                word_register <= {24'd0, SAVED_VALUES};
                            else
                                word_register <= save_data;
                        end
                    endcase

                X_DATA:
                    if (!byte_pending && spi_ready) begin
                        spi_start    <= 1'b1;
                        spi_byte     <= transfer_kind == K_PROGRAM ? word_register[31:24] : 8'h00;
                        spi_last     <= last_byte || (transfer_kind == K_PROGRAM && page_end);
                        byte_pending <= 1'b1;
                    end else if (spi_done) begin
                        byte_pending <= 1'b0;
                        if (transfer_kind == K_READ) begin
                            word_register <= {word_register[23:0], spi_byte_in};
                            if (!last_word)
                                crc <= crc_step(crc, spi_byte_in);
                            if (data_index[1:0] == 2'd3)
                                x_state <= X_STORE;
                            else
                                data_index <= data_index + 16'd1;
                        end else begin
                            word_register <= {word_register[23:0], 8'd0};
                            flash_pointer <= flash_pointer + 24'd1;
                            page_end      <= flash_pointer[7:0] == 8'hFE;
                            data_index    <= data_index + 16'd1;
                            if (data_index[1:0] == 2'd3)
                                last_word <= word_index == penultimate_index;
                            if (!last_word)
                                crc <= crc_step(crc, word_register[31:24]);
                            if (last_byte || page_end)
                                x_state <= X_POLL;
                            else if (data_index[1:0] == 2'd3)
                                x_state <= X_FETCH;
                        end
                    end

                // a complete word read, written to the buffer and checked
                X_STORE: begin
                    if (word_index == 14'd0)
                        check_magic <= word_register == magic;
                    if (word_index == 14'd1)
                        check_sequence <= word_register;
                    if (word_index == 14'd2) begin
                        check_state    <= word_register[1:0];
                        check_state_ok <= word_register[31:2] == 30'd0;
                        check_length   <= count_ok;
                        check_last     <= word_register[13:0] > {6'd0, SAVED_VALUES} ?
                                          SAVED_VALUES - 8'd1 : word_register[7:0] - 8'd1;
                    end
                    if (last_word) begin
                        check_crc     <= word_register == ~crc;
                        transfer_done <= 1'b1;
                        x_state       <= X_IDLE;
                    end else begin
                        data_index <= data_index + 16'd1;
                        last_word  <= word_index == penultimate_index;
                        x_state    <= X_DATA;
                    end

                    // A configuration copy ends after its N values and the
                    // CRC. With a wrong magic or count we stop after one more
                    // word, because the copy is invalid anyway and a bad count
                    // could run far past the sector.
                    if (word_index == 14'd2 && stream != S_PAGE && !copy_boot) begin
                        penultimate_index <= word_register[13:0] + 14'd2;
                        last_word         <= !(check_magic && count_ok);
                    end
                end

                // status register until the write in progress bit clears
                X_POLL:
                    if (!byte_pending && spi_ready) begin
                        spi_start    <= 1'b1;
                        spi_byte     <= poll_read ? 8'h00 : 8'h05;
                        spi_last     <= poll_read;
                        byte_pending <= 1'b1;
                    end else if (spi_done) begin
                        byte_pending <= 1'b0;
                        poll_read    <= !poll_read;
                        if (poll_read && !spi_byte_in[0]) begin
                            if (transfer_kind == K_PROGRAM && word_index != transfer_words) begin
                                x_state <= X_ENABLE;
                            end else begin
                                transfer_done <= 1'b1;
                                x_state       <= X_IDLE;
                            end
                        end else if (poll_read && wait_count == BUSY_LIMIT[29:0]) begin
                            transfer_failed <= 1'b1;
                            transfer_done   <= 1'b1;
                            x_state         <= X_IDLE;
                        end
                    end

                default: x_state <= X_IDLE;
            endcase
        end

    // tasks
    reg [1:0]  load_copy;
    reg [1:0]  boot_valid;
    reg [31:0] boot_sequence_0, boot_sequence_1;
    reg [1:0]  boot_state_0, boot_state_1;
    reg [1:0]  config_valid;
    reg [31:0] config_sequence_0, config_sequence_1;
    reg [7:0]  config_last_0, config_last_1;
    reg [7:0]  load_last;
    reg        write_boot;
    reg        write_target;
    reg        write_ok;
    reg        reboot_after;
    reg [11:0] reboot_count;
    reg [1:0]  command_kind;

    reg [31:0] boot_difference;
    reg [31:0] config_difference;
    reg        sequence_match;

    // Sequence comparisons one cycle ahead of their use (T_COMPARE and the
    // end of a read-back), which keeps the subtractors off the state logic.
    always @(posedge core_clock) begin
        boot_difference   <= boot_sequence_1 - boot_sequence_0;
        config_difference <= config_sequence_1 - config_sequence_0;
        sequence_match    <= check_sequence == write_sequence;
    end

    wire boot_pick   = boot_valid[1] && (!boot_valid[0] || newer(boot_difference));
    wire config_pick = config_valid[1] && (!config_valid[0] || newer(config_difference));
    wire golden_rule = cold_start && !update_image;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            reboot_count <= 12'd0;
        // loaded a cycle after the answer, from the registered command, to
        // keep the 32-bit status decode off the counter's enable
        else if (command_start && (command_code == 4'd8 || command_code == 4'd9))
            reboot_count <= REBOOT_DELAY[11:0] - 12'd2;
        else if (reboot_count != 12'd0)
            reboot_count <= reboot_count - 12'd1;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            task_state        <= T_CLEAR;
            task_started      <= 1'b0;
            transfer_start    <= 1'b0;
            transfer_kind     <= K_WAIT;
            transfer_base     <= 24'd0;
            transfer_words    <= 14'd0;
            stream            <= S_CHECK;
            copy_boot         <= 1'b0;
            copy_half         <= 1'b0;
            clear_index       <= 6'd0;
            load_index        <= 8'd0;
            load_step         <= 2'd0;
            load_copy         <= 2'd0;
            load_busy         <= 1'b1;
            load_write        <= 1'b0;
            load_address      <= 16'd0;
            load_data         <= 32'd0;
            boot_valid        <= 2'b00;
            boot_sequence_0   <= 32'd0;
            boot_sequence_1   <= 32'd0;
            boot_state_0      <= EMPTY;
            boot_state_1      <= EMPTY;
            config_valid      <= 2'b00;
            config_sequence_0 <= 32'd0;
            config_sequence_1 <= 32'd0;
            config_last_0     <= 8'd0;
            config_last_1     <= 8'd0;
            load_last         <= 8'd0;
            boot_known        <= 1'b0;
            boot_index        <= 1'b0;
            boot_sequence     <= 32'd0;
            boot_record       <= EMPTY;
            config_known      <= 1'b0;
            config_index      <= 1'b0;
            config_sequence   <= 32'd0;
            write_boot        <= 1'b0;
            write_target      <= 1'b0;
            write_sequence    <= 32'd0;
            write_state       <= EMPTY;
            write_ok          <= 1'b0;
            reboot_after      <= 1'b0;
            page_command      <= 1'b0;
            command_kind      <= K_READ;
            programn          <= 1'b1;
        end else begin
            transfer_start <= 1'b0;
            load_write     <= 1'b0;

            case (task_state)
                // page buffer reads 0 after a reset
                T_CLEAR: begin
                    clear_index <= clear_index + 6'd1;
                    if (clear_index == 6'd63)
                        task_state <= T_SETTLE;
                end

                // A core reset can fall into a program or erase, so the load
                // waits for the flash to finish it first.
                T_SETTLE:
                    if (!task_started) begin
                        task_started   <= 1'b1;
                        transfer_start <= 1'b1;
                        transfer_kind  <= K_WAIT;
                    end else if (transfer_done) begin
                        task_started <= 1'b0;
                        load_copy    <= 2'd0;
                        task_state   <= T_READ_COPY;
                    end

                // boot record copies 0 and 1, then configuration copies 0 and 1
                T_READ_COPY:
                    if (!task_started) begin
                        task_started   <= 1'b1;
                        transfer_start <= 1'b1;
                        transfer_kind  <= K_READ;
                        transfer_base  <= {6'b111111, !load_copy[1], load_copy[0], 16'd0};
                        transfer_words <= load_copy[1] ? CONFIG_WORDS : BOOT_WORDS;
                        stream         <= load_copy[1] ? S_LOAD : S_CHECK;
                        copy_boot      <= !load_copy[1];
                        copy_half      <= load_copy[0];
                    end else if (transfer_done) begin
                        task_started <= 1'b0;
                        load_copy    <= load_copy + 2'd1;
                        case (load_copy)
                            2'd0: begin
                                boot_valid[0]   <= check_valid;
                                boot_sequence_0 <= check_sequence;
                                boot_state_0    <= check_state;
                            end
                            2'd1: begin
                                boot_valid[1]   <= check_valid;
                                boot_sequence_1 <= check_sequence;
                                boot_state_1    <= check_state;
                            end
                            2'd2: begin
                                config_valid[0]   <= check_valid;
                                config_sequence_0 <= check_sequence;
                                config_last_0     <= check_last;
                            end
                            default: begin
                                config_valid[1]   <= check_valid;
                                config_sequence_1 <= check_sequence;
                                config_last_1     <= check_last;
                                task_state        <= T_COMPARE;
                            end
                        endcase
                    end

                T_COMPARE: task_state <= T_CHOOSE;

                T_CHOOSE: begin
                    boot_known      <= |boot_valid;
                    boot_index      <= boot_pick;
                    boot_sequence   <= boot_pick ? boot_sequence_1 : boot_sequence_0;
                    boot_record     <= !(|boot_valid) ? EMPTY : boot_pick ? boot_state_1 : boot_state_0;
                    config_known    <= |config_valid;
                    config_index    <= config_pick;
                    config_sequence <= config_pick ? config_sequence_1 : config_sequence_0;
                    load_last       <= config_pick ? config_last_1 : config_last_0;
                    load_index      <= 8'd0;
                    load_step       <= 2'd0;
                    task_state      <= |config_valid ? T_LOAD_WRITE : T_LOAD_END;
                end

                // One saved value every four cycles, read from the load buffer.
                // A shorter copy leaves the registers after its last value at
                // their reset values.
                T_LOAD_WRITE: begin
                    load_step <= load_step + 2'd1;
                    if (load_step == 2'd3) begin
                        load_write   <= 1'b1;
                        load_address <= saved_register(load_index);
                        load_data    <= buffer_out;
                        load_index   <= load_index + 8'd1;
                        if (load_index == load_last)
                            task_state <= T_LOAD_END;
                    end
                end

                // boot rule, golden image after configuration only
                T_LOAD_END: begin
                    load_busy <= 1'b0;
                    if (golden_rule && boot_record == ARMED) begin
                        write_boot   <= 1'b1;
                        write_target <= boot_known ? !boot_index : 1'b0;
                        write_sequence <= boot_known ? boot_sequence + 32'd1 : 32'd1;
                        write_state  <= TRIED;
                        reboot_after <= 1'b1;
                        task_state   <= T_ERASE_COPY;
                    end else if (golden_rule && boot_record == CONFIRMED) begin
                        task_state <= T_REBOOT;
                    end else begin
                        task_state <= T_IDLE;
                    end
                end

                T_IDLE:
                    if (command_start) begin
                        case (command_code)
                            4'd1, 4'd2, 4'd3: begin
                                task_state     <= T_COMMAND;
                                transfer_base  <= byte_address;
                                transfer_words <= PAGE_WORDS;
                                stream         <= S_PAGE;
                                command_kind   <= command_code == 4'd1 ? K_READ :
                                                  command_code == 4'd2 ? K_PROGRAM : K_ERASE;
                                page_command   <= command_code != 4'd3;
                            end
                            4'd4: begin
                                write_boot     <= 1'b0;
                                write_target   <= config_known ? !config_index : 1'b0;
                                write_sequence <= config_known ? config_sequence + 32'd1 : 32'd1;
                                task_state     <= T_ERASE_COPY;
                            end
                            4'd8, 4'd9: begin
                                if (!update_image && boot_record == ARMED) begin
                                    write_boot     <= 1'b1;
                                    write_target   <= boot_known ? !boot_index : 1'b0;
                                    write_sequence <= boot_known ? boot_sequence + 32'd1 : 32'd1;
                                    write_state    <= TRIED;
                                    reboot_after   <= 1'b1;
                                    task_state     <= T_ERASE_COPY;
                                end else begin
                                    task_state <= T_REBOOT;
                                end
                            end
                            default: begin
                                write_boot     <= 1'b1;
                                write_target   <= boot_known ? !boot_index : 1'b0;
                                write_sequence <= boot_known ? boot_sequence + 32'd1 : 32'd1;
                                write_state    <= command_code == 4'd5 ? ARMED :
                                                  command_code == 4'd6 ? EMPTY : CONFIRMED;
                                task_state     <= T_ERASE_COPY;
                            end
                        endcase
                    end

                // host read, program or erase
                T_COMMAND:
                    if (!task_started) begin
                        task_started   <= 1'b1;
                        transfer_start <= 1'b1;
                        transfer_kind  <= command_kind;
                    end else if (transfer_done) begin
                        task_started <= 1'b0;
                        page_command <= 1'b0;
                        task_state   <= T_IDLE;
                    end

                // copy write: erase, program, read back
                T_ERASE_COPY:
                    if (!task_started) begin
                        task_started   <= 1'b1;
                        transfer_start <= 1'b1;
                        transfer_kind  <= K_ERASE;
                        transfer_base  <= {6'b111111, write_boot, write_target, 16'd0};
                    end else if (transfer_done) begin
                        task_started <= 1'b0;
                        write_ok     <= 1'b0;
                        task_state   <= transfer_failed ? T_COPY_END : T_PROGRAM_COPY;
                    end

                T_PROGRAM_COPY:
                    if (!task_started) begin
                        task_started   <= 1'b1;
                        transfer_start <= 1'b1;
                        transfer_kind  <= K_PROGRAM;
                        transfer_words <= write_boot ? BOOT_WORDS : CONFIG_WORDS;
                        stream         <= S_COPY;
                        copy_boot      <= write_boot;
                    end else if (transfer_done) begin
                        task_started <= 1'b0;
                        task_state   <= transfer_failed ? T_COPY_END : T_CHECK_COPY;
                    end

                T_CHECK_COPY:
                    if (!task_started) begin
                        task_started   <= 1'b1;
                        transfer_start <= 1'b1;
                        transfer_kind  <= K_READ;
                        stream         <= S_CHECK;
                    end else if (transfer_done) begin
                        task_started <= 1'b0;
                        write_ok     <= check_valid && sequence_match &&
                                        (!write_boot || check_state == write_state);
                        task_state   <= T_COPY_END;
                    end

                T_COPY_END: begin
                    write_ok     <= 1'b0;
                    reboot_after <= 1'b0;
                    task_state   <= T_IDLE;
                    if (write_ok) begin
                        if (write_boot) begin
                            boot_known    <= 1'b1;
                            boot_index    <= write_target;
                            boot_sequence <= write_sequence;
                            boot_record   <= write_state;
                        end else begin
                            config_known    <= 1'b1;
                            config_index    <= write_target;
                            config_sequence <= write_sequence;
                        end
                        if (reboot_after)
                            task_state <= T_REBOOT;
                    end
                end

                // programn follows the reply of a reboot command by 2,400 cycles
                T_REBOOT:
                    if (reboot_count == 12'd0) begin
                        programn   <= 1'b0;
                        task_state <= T_HALT;
                    end

                default: ;
            endcase
        end

    assign configuration_loaded = config_known;
    assign configuration_valid  = config_known;
    assign boot_state           = boot_record;
    assign busy                 = task_state != T_IDLE;
endmodule
`default_nettype wire
