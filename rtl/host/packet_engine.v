// Core-side protocol logic of the host port: ARP, ICMP echo, the UDP command port,
// readback and the reports. Received frames land in a two-frame buffer and are handled
// one at a time by a single state machine, which executes commands on the register bus,
// keeps a reply for each of four clients for retries, and streams each outgoing frame as
// whole 32-bit words to the transmit MAC.
// Both buffers carry two zero bytes ahead of the destination address so that the IPv4
// header and the UDP payload start on word boundaries.
`default_nettype none
module packet_engine (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         receive_valid,
    input  wire [33:0]  receive_data,
    output wire         receive_ready,
    output wire         transmit_valid,
    output wire [33:0]  transmit_data,
    input  wire         transmit_ready,
    output wire         reg_write,
    output wire         reg_read,
    output wire [15:0]  reg_address,
    output wire [31:0]  reg_write_data,
    input  wire         reg_done,
    input  wire [3:0]   reg_status,
    input  wire [31:0]  reg_read_data,
    output wire         readback_start,
    output wire [1:0]   readback_region,
    output wire [31:0]  readback_ping,
    output wire [31:0]  readback_offset,
    output wire [8:0]   readback_count,
    input  wire         readback_done,
    input  wire [3:0]   readback_status,
    output wire [7:0]   readback_index,
    input  wire [31:0]  readback_word,
    input  wire [47:0]  local_mac,
    input  wire [31:0]  local_ip,
    input  wire [15:0]  command_port,
    input  wire [47:0]  report_mac,
    input  wire [31:0]  report_ip,
    input  wire [15:0]  report_port,
    input  wire         report_valid,
    input  wire [383:0] report_payload,
    output wire         report_ready
);
    localparam [1:0] KIND_DATA    = 2'b00;
    localparam [1:0] KIND_FIRST   = 2'b01;
    localparam [1:0] KIND_TRAILER = 2'b10;

    // frame kinds built for transmit
    localparam [2:0] BUILD_ARP      = 3'd0;
    localparam [2:0] BUILD_REPLY    = 3'd1;
    localparam [2:0] BUILD_REPORT   = 3'd2;
    localparam [2:0] BUILD_READBACK = 3'd3;
    localparam [2:0] BUILD_ECHO     = 3'd4;

    localparam [4:0] IDLE          = 5'd0;
    localparam [4:0] CAPTURE       = 5'd1;
    localparam [4:0] CHECK         = 5'd2;
    localparam [4:0] DECIDE        = 5'd3;
    localparam [4:0] EXEC_HEADER   = 5'd4;
    localparam [4:0] EXEC_WRITE    = 5'd5;
    localparam [4:0] EXEC_READ     = 5'd6;
    localparam [4:0] FINISH        = 5'd7;
    localparam [4:0] RELEASE       = 5'd8;
    localparam [4:0] PREPARE       = 5'd9;
    localparam [4:0] SUM           = 5'd10;
    localparam [4:0] FOLD          = 5'd11;
    localparam [4:0] BUILD         = 5'd12;
    localparam [4:0] DONE          = 5'd13;
    localparam [4:0] READBACK_WAIT = 5'd14;
    localparam [4:0] ECHO_SUM      = 5'd15;
    localparam [4:0] ECHO_CHECK    = 5'd16;
    localparam [4:0] LENGTHS       = 5'd17;

    reg [4:0] state;
    reg [2:0] wait_count;

    // receive buffer, two halves of 256 words
    (* ram_style = "block" *) reg [31:0] frame_buffer [0:511];
    reg        write_half;
    reg [8:0]  write_index;
    reg        collecting;
    reg        overflow;
    reg [1:0]  half_full;
    reg [11:0] half_length [0:1];
    reg        parse_half;
    wire       release_half;

    wire [1:0]  receive_kind  = receive_data[33:32];
    wire [31:0] receive_word  = receive_data[31:0];
    wire        trailer_good  = receive_word[31];
    wire        append_word   = receive_valid && collecting && !write_index[8] &&
                                receive_kind == KIND_DATA;
    wire        start_word    = receive_valid && receive_kind == KIND_FIRST && !half_full[write_half];

    assign receive_ready = 1'b1;
    assign release_half  = state == RELEASE;

    always @(posedge core_clock)
        if (start_word || append_word)
            frame_buffer[{write_half, start_word ? 8'd0 : write_index[7:0]}] <= receive_word;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            write_half  <= 1'b0;
            write_index <= 9'd0;
            collecting  <= 1'b0;
            overflow    <= 1'b0;
            half_full   <= 2'b00;
        end else begin
            if (release_half)
                half_full[parse_half] <= 1'b0;
            if (receive_valid)
                case (receive_kind)
                    KIND_FIRST: begin
                        collecting  <= start_word;
                        overflow    <= 1'b0;
                        write_index <= 9'd1;
                    end
                    KIND_DATA:
                        if (collecting) begin
                            if (write_index[8])
                                overflow <= 1'b1;
                            else
                                write_index <= write_index + 9'd1;
                        end
                    KIND_TRAILER: begin
                        collecting <= 1'b0;
                        if (collecting && trailer_good && !overflow) begin
                            half_full[write_half] <= 1'b1;
                            write_half <= ~write_half;
                        end
                    end
                    default: ;
                endcase
        end

    always @(posedge core_clock)
        if (receive_valid && receive_kind == KIND_TRAILER && collecting)
            half_length[write_half] <= receive_word[11:0];

    // buffer read port
    // The block RAM output goes straight into a fabric register because its clock-to-out
    // alone takes most of a cycle, so a word appears two cycles after its read_index.
    reg  [7:0]  read_index;
    reg  [31:0] buffer_read;
    reg  [31:0] buffer_word;

    always @(posedge core_clock) begin
        buffer_read <= frame_buffer[{parse_half, read_index}];
        buffer_word <= buffer_read;
    end

    // header capture
    (* mem2reg *) reg [31:0] header [0:16];
    reg         capture_request, capture_valid;
    reg  [4:0]  capture_request_index, capture_index;
    reg  [19:0] header_sum;

    always @(posedge core_clock)
        if (capture_valid)
            header[capture_index] <= buffer_word;

    // received fields
    wire [47:0] destination_mac = {header[0][15:0], header[1]};
    wire [47:0] source_mac      = {header[2], header[3][31:16]};
    wire [15:0] ether_type      = header[3][15:0];
    wire [15:0] total_length    = header[4][15:0];
    wire [31:0] source_ip       = header[7];
    wire [31:0] target_ip       = header[8];
    wire [15:0] source_port     = header[9][31:16];
    wire [15:0] target_port     = header[9][15:0];
    wire [15:0] udp_length      = header[10][31:16];
    wire [7:0]  opcode          = header[11][7:0];
    wire [31:0] command_session = header[12];
    wire [31:0] command_sequence = header[13];
    wire [15:0] first_address   = header[14][31:16];
    wire [15:0] word_count      = header[14][15:0];
    wire [47:0] arp_sender_mac  = {header[6], header[7][31:16]};
    wire [31:0] arp_sender_ip   = {header[7][15:0], header[8][31:16]};
    wire [15:0] echo_head       = header[9][31:16];
    wire [15:0] echo_checksum   = header[9][15:0];
    reg  [11:0] frame_length;
    wire [15:0] payload_length  = udp_length - 16'd8;

    // retry table, one entry per client (source IP and port)
    reg [3:0]  entry_valid;
    (* mem2reg *) reg [31:0] entry_ip       [0:3];
    (* mem2reg *) reg [15:0] entry_port     [0:3];
    (* mem2reg *) reg [31:0] entry_session  [0:3];
    (* mem2reg *) reg [31:0] entry_sequence [0:3];
    (* mem2reg *) reg [8:0]  entry_length   [0:3];
    (* mem2reg *) reg [1:0]  entry_age      [0:3];
    reg [1:0]  reply_entry;
    reg        send_answer;
    reg        release_after;

    // checks
    // They register in two levels from the captured header, so DECIDE waits for both.
    reg        for_us, arp_ok, ipv4_ok, udp_protocol, length_ok, udp_ok, echo_ok;
    reg        count_ok, write_length_ok, read_length_ok, readback_ok;
    reg [16:0] range_first, range_last;
    reg        is_arp, is_command, is_echo, writable_ok, action_in_range;
    reg        take_arp, take_readback, take_resend, take_drop, take_command, take_echo;
    reg        readback_go;
    reg [7:0]  command_status;
    reg [10:0] command_length;
    reg [7:0]  echo_last;
    reg [31:0] echo_tail_mask;

    // writable ranges of the register map
    // A write is refused as a whole before it starts, so these copy the register table
    // and must change with register_file.
    function within_range;
        input [16:0] low, high, first, last;
        within_range = first >= low && last <= high;
    endfunction

    function covers;
        input [16:0] address, first, last;
        covers = first <= address && last >= address;
    endfunction

    wire range_writable = within_range(17'h00002, 17'h00007, range_first, range_last) ||
                          within_range(17'h00010, 17'h00019, range_first, range_last) ||
                          within_range(17'h00020, 17'h00028, range_first, range_last) ||
                          within_range(17'h00030, 17'h00031, range_first, range_last) ||
                          within_range(17'h00100, 17'h0017F, range_first, range_last) ||
                          within_range(17'h00400, 17'h0043F, range_first, range_last);

    // hold, release, PHY management and flash command take one word only
    wire range_has_action = covers(17'h00005, range_first, range_last) ||
                            covers(17'h00006, range_first, range_last) ||
                            covers(17'h00028, range_first, range_last) ||
                            covers(17'h00031, range_first, range_last);

    wire [16:0] header_fold = {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
    reg  [15:0] header_check;

    // the header sum is complete from word 8 on, long before the checks are used
    always @(posedge core_clock) begin
        header_check <= header_fold[15:0] + {15'd0, header_fold[16]};
        for_us    <= destination_mac == local_mac || destination_mac == 48'hFFFF_FFFF_FFFF;
        arp_ok    <= ether_type == 16'h0806 && header[4] == 32'h00010800 &&
                     header[5] == 32'h06040001 && header[10] == local_ip && frame_length >= 12'd46;
        ipv4_ok   <= ether_type == 16'h0800 && header[4][31:24] == 8'h45 &&
                     header[5][13:0] == 14'd0 && target_ip == local_ip && header_check == 16'hFFFF;
        udp_protocol <= header[6][23:16] == 8'd17;
        length_ok <= total_length >= 16'd44 && {4'd0, frame_length} >= total_length + 16'd18 &&
                     udp_length >= 16'd24 && udp_length <= total_length - 16'd20;
        udp_ok    <= target_port == command_port && header[11][31:8] == 24'h434301;
        echo_ok   <= header[6][23:16] == 8'd1 && echo_head == 16'h0800 && total_length >= 16'd28 &&
                     {4'd0, frame_length} >= total_length + 16'd18;
        count_ok        <= word_count >= 16'd1 && word_count <= 16'd64;
        write_length_ok <= payload_length == {word_count[13:0], 2'b00} + 16'd16;
        read_length_ok  <= payload_length == 16'd16;
        readback_ok     <= word_count >= 16'd1 && word_count <= 16'd256 && first_address <= 16'd2 &&
                           payload_length == 16'd24;
        range_first     <= {1'b0, first_address};
        range_last      <= {1'b0, first_address} + {1'b0, word_count} - 17'd1;

        // last buffer word of the echo message, and its bytes that belong to it
        echo_last       <= total_length[9:2] + {7'd0, total_length[1:0] != 2'd0} + 8'd3;
        case (total_length[1:0])
            2'd1:    echo_tail_mask <= 32'hFF000000;
            2'd2:    echo_tail_mask <= 32'hFFFF0000;
            2'd3:    echo_tail_mask <= 32'hFFFFFF00;
            default: echo_tail_mask <= 32'hFFFFFFFF;
        endcase

        is_arp          <= arp_ok;
        is_command      <= ipv4_ok && udp_protocol && length_ok && udp_ok;
        is_echo         <= ipv4_ok && echo_ok;
        writable_ok     <= !range_last[16] && range_writable;
        action_in_range <= range_first != range_last && range_has_action;
    end

    // retry match
    // The sequence is compared modulo 2**32, so a command 1 to 2**31 behind the stored
    // one is a delayed copy and is dropped. Like the checks above, the match takes two
    // levels, and a third turns both into what DECIDE does.
    reg [3:0]  client_match, session_match, sequence_match, sequence_older;
    reg        is_retry, is_stale;
    reg [1:0]  target_entry;
    integer    entry;

    // verilator lint_off UNUSEDSIGNAL
    function older;
        input [31:0] sequence_number, stored;
        reg   [31:0] difference;
        begin
            difference = sequence_number - stored;
            older      = difference[31];
        end
    endfunction

    function [1:0] encode;
        input [3:0] one_hot;
        encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    wire [3:0] oldest = {entry_age[3] == 2'd3, entry_age[2] == 2'd3,
                         entry_age[1] == 2'd3, entry_age[0] == 2'd3};

    always @(posedge core_clock) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            client_match[entry]   <= entry_valid[entry] && entry_ip[entry] == source_ip &&
                                     entry_port[entry] == source_port;
            session_match[entry]  <= entry_session[entry] == command_session;
            sequence_match[entry] <= entry_sequence[entry] == command_sequence;
            sequence_older[entry] <= older(command_sequence, entry_sequence[entry]);
        end
        is_retry     <= |(client_match & session_match & sequence_match);
        is_stale     <= |(client_match & session_match & sequence_older);
        target_entry <= |client_match ? encode(client_match) : encode(oldest);
    end

    // A readback never meets the retry table. It runs every time and leaves the entry as
    // it was, age included.
    wire is_readback = opcode == 8'h03;

    // third level, what DECIDE does
    always @(posedge core_clock) begin
        take_arp      <= for_us && is_arp;
        take_readback <= for_us && is_command && is_readback;
        take_resend   <= for_us && is_command && !is_readback && is_retry;
        take_drop     <= for_us && is_command && !is_readback && is_stale;
        take_command  <= for_us && is_command && !is_readback && !is_retry && !is_stale;
        take_echo     <= for_us && is_echo && !is_arp && !is_command;
        readback_go   <= readback_ok;
        if (opcode != 8'h01 && opcode != 8'h02)
            command_status <= 8'd3;
        else if (!count_ok || (opcode == 8'h01 ? !write_length_ok : !read_length_ok) ||
                 (opcode == 8'h01 && action_in_range))
            command_status <= 8'd2;
        else if (opcode == 8'h01 && !writable_ok)
            command_status <= 8'd1;
        else
            command_status <= 8'd0;
        command_length <= (opcode == 8'h02 && count_ok && read_length_ok) ?
                          11'd20 + {2'd0, word_count[6:0], 2'b00} : 11'd20;
    end

    // least recently used order
    // Ages stay a permutation of 0 to 3, and an entry never used is older than every
    // used one, so the oldest entry is also the first free one.
    wire       touch       = state == FINISH || (state == DECIDE && take_resend);
    wire [1:0] touch_entry = state == FINISH ? reply_entry : target_entry;
    integer    position;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            entry_valid <= 4'd0;
            for (position = 0; position < 4; position = position + 1)
                entry_age[position] <= position[1:0];
        end else if (touch) begin
            if (state == FINISH)
                entry_valid[reply_entry] <= 1'b1;
            for (position = 0; position < 4; position = position + 1)
                if (position[1:0] == touch_entry)
                    entry_age[position] <= 2'd0;
                else if (entry_age[position] < entry_age[touch_entry])
                    entry_age[position] <= entry_age[position] + 2'd1;
        end

    // reply store, 128 words for each entry
    (* ram_style = "block" *) reg [31:0] reply_store [0:511];
    reg        store_write;
    reg [8:0]  store_address;
    reg [31:0] store_data;
    reg [31:0] store_read;
    reg [31:0] store_word;
    reg [8:0]  store_read_address;
    reg        store_read_enable;

    always @(posedge core_clock)
        if (store_write)
            reply_store[store_address] <= store_data;

    // a fabric register behind the block RAM, as on the receive buffer
    always @(posedge core_clock)
        if (store_read_enable) begin
            store_read <= reply_store[store_read_address];
            store_word <= store_read;
        end

    // register bus
    // Each access waits for reg_done, which is registered here before the state
    // machine looks at it, together with the status and the read data.
    reg        bus_write, bus_read;
    reg [15:0] bus_address;
    reg [31:0] bus_data;
    reg        bus_busy;
    reg        captured_done;
    reg [3:0]  captured_status;
    reg [31:0] captured_data;

    assign reg_write      = bus_write;
    assign reg_read       = bus_read;
    assign reg_address    = bus_address;
    assign reg_write_data = bus_data;

    always @(posedge core_clock) begin
        captured_data   <= reg_read_data;
        captured_status <= reg_status;
    end

    // command execution
    reg [1:0]  header_step;
    reg [6:0]  issue_count;
    reg [6:0]  done_count;

    // Both counts are compared with the word count as they change, and the results are
    // kept in issue_more and done_all, so the bus register enables start from flip-flops.
    reg        issue_more, done_all;

    reg [1:0]  data_age;
    reg        data_request, data_valid;
    reg        data_last_request, data_last;
    reg [7:0]  status;

    // readback request, held until the engine is done
    reg        start_pulse;
    reg [1:0]  region_value;
    reg [31:0] ping_value;
    reg [31:0] offset_value;
    reg [8:0]  count_value;

    assign readback_start  = start_pulse;
    assign readback_region = region_value;
    assign readback_ping   = ping_value;
    assign readback_offset = offset_value;
    assign readback_count  = count_value;

    // echo checksum
    // The message after its first word is summed once. The request is good when that
    // sum with type, code and checksum added folds to 0xFFFF, and the reply checksum is
    // the complement of the same sum, since the reply's type and code are 0.
    reg [16:0] word_halves;
    reg        halves_valid, halves_last;
    reg        echo_issued;
    reg [25:0] echo_sum;
    reg [26:0] check_total;
    reg [16:0] check_fold, reply_fold;
    reg [15:0] reply_checksum;

    wire [31:0] echo_word   = buffer_word & (data_last ? echo_tail_mask : 32'hFFFFFFFF);
    wire [15:0] check_value = check_fold[15:0] + {15'd0, check_fold[16]};

    always @(posedge core_clock) begin
        word_halves <= {1'b0, echo_word[31:16]} + {1'b0, echo_word[15:0]};
        halves_last <= data_last;
        check_total <= {1'b0, echo_sum} + {11'd0, echo_head} + {11'd0, echo_checksum};
        check_fold  <= {1'b0, check_total[15:0]} + {6'd0, check_total[26:16]};
        reply_fold  <= {1'b0, echo_sum[15:0]} + {7'd0, echo_sum[25:16]};
    end

    // frame to build
    reg [2:0]  build_kind;
    reg [47:0] frame_source_mac;
    reg [31:0] frame_source_ip;
    reg [15:0] frame_source_port;
    reg [47:0] frame_destination_mac;
    reg [31:0] frame_destination_ip;
    reg [15:0] frame_destination_port;
    reg [10:0] frame_payload_length;     // bytes after the IPv4 header, UDP header excluded
    reg [15:0] identification;
    reg [16:0] sum_lengths;
    reg [17:0] sum_addresses;
    reg [19:0] sum_total;
    reg [15:0] ip_checksum;

    reg  [15:0] frame_udp_length;
    reg  [15:0] frame_total_length;
    wire        building_echo      = build_kind == BUILD_ECHO;
    wire [16:0] sum_fold           = {1'b0, sum_total[15:0]} + {13'd0, sum_total[19:16]};

    // The kind and length settle in IDLE, DECIDE or the readback and echo states, three
    // cycles or more before BUILD reads the last word, so it is registered.
    reg [8:0] frame_last_word;
    reg [8:0] header_last_word;

    always @(posedge core_clock) begin
        frame_last_word  <= (build_kind == BUILD_ARP) ? 9'd10 :
                            building_echo ? frame_payload_length[10:2] + {8'd0, frame_payload_length[1:0] != 2'd0} + 9'd8 :
                                            frame_payload_length[10:2] + 9'd10;
        header_last_word <= building_echo ? 9'd9 : 9'd10;
    end

    // payload prefetch
    // Readback words and echo data come from memories with a fixed two-cycle latency
    // that cannot stall, so they are fetched ahead into a small queue that the transmit
    // pipeline pops. Five credits cover the three cycles in flight and keep a word
    // waiting at every pop.
    reg        fetch_from_buffer;
    reg [8:0]  fetch_total;
    reg [8:0]  fetch_remaining;
    reg [7:0]  fetch_next, fetch_address;
    reg [2:0]  fetch_flight, fetch_flight_last;
    reg [2:0]  fetch_credits;
    reg [31:0] fetch_queue [0:7];
    reg [2:0]  queue_write, queue_read;
    wire       fetch_issue = state == BUILD && fetch_remaining != 9'd0 && fetch_credits != 3'd5;
    wire [31:0] fetch_word = fetch_from_buffer ?
                             buffer_word & (fetch_flight_last[2] ? echo_tail_mask : 32'hFFFFFFFF) :
                             readback_word;

    assign readback_index = fetch_address;

    always @(posedge core_clock)
        if (fetch_flight[2])
            fetch_queue[queue_write] <= fetch_word;

    // transmit pipeline
    // The stages move together: build_index counts words and addresses the reply store,
    // the pick registers hold the header and report candidates, the stage registers hold
    // the choice beside the reply store output, and the out registers offer the word to
    // the FIFO.
    reg        build_active;
    reg [8:0]  build_index;
    reg [8:0]  payload_word;
    reg [11:0] payload_select;           // payload_word as one-hot, held at 11
    reg        in_payload;
    reg        pick_valid, pick_first, pick_last, pick_report, pick_from_store, pick_from_queue;
    reg [31:0] pick_header, pick_payload;
    reg        stage_valid, stage_first, stage_last, stage_from_store;
    reg [31:0] stage_word;
    reg        out_valid;
    reg [33:0] out_data;
    reg        spare_valid;
    reg [33:0] spare_data;
    reg        out_room;

    // The pipeline moves on out_room, a register, because the transmit
    // FIFO's full flag would otherwise drive every pipeline enable. The
    // spare word catches the one word in flight when the FIFO fills.
    wire       advance   = out_room;
    wire       push      = advance && state == BUILD && stage_valid;
    wire       take      = !out_valid || transmit_ready;
    wire [33:0] push_data = {stage_first, stage_last, stage_from_store ? store_word : stage_word};
    wire       queue_pop = state == BUILD && advance && pick_valid && pick_from_queue;

    assign transmit_valid = out_valid;
    assign transmit_data  = out_data;
    assign report_ready   = state == DONE && build_kind == BUILD_REPORT;

    // The solver sits across the die, so its request is registered before it
    // fans out to the frame registers. The copy clears in the cycle the
    // report is taken, so it never asks for the same report twice.
    reg report_waiting;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            report_waiting <= 1'b0;
        else
            report_waiting <= report_valid && !report_ready;

    reg [31:0] header_word;
    reg [31:0] report_word;
    reg [31:0] readback_header;
    integer    word;

    always @(*) begin
        case (build_index[3:0])
            4'd0:    header_word = {16'h0000, frame_destination_mac[47:32]};
            4'd1:    header_word = frame_destination_mac[31:0];
            4'd2:    header_word = frame_source_mac[47:16];
            4'd3:    header_word = {frame_source_mac[15:0], build_kind == BUILD_ARP ? 16'h0806 : 16'h0800};
            4'd4:    header_word = build_kind == BUILD_ARP ? 32'h00010800 : {16'h4500, frame_total_length};
            4'd5:    header_word = build_kind == BUILD_ARP ? 32'h06040002 : {identification, 16'h4000};
            4'd6:    header_word = build_kind == BUILD_ARP ? frame_source_mac[47:16] :
                                   {8'h40, building_echo ? 8'h01 : 8'h11, ip_checksum};
            4'd7:    header_word = build_kind == BUILD_ARP ? {frame_source_mac[15:0], frame_source_ip[31:16]} :
                                                             frame_source_ip;
            4'd8:    header_word = build_kind == BUILD_ARP ? {frame_source_ip[15:0], frame_destination_mac[47:32]} :
                                                             frame_destination_ip;
            4'd9:    header_word = build_kind == BUILD_ARP ? frame_destination_mac[31:0] :
                                   building_echo ? {16'h0000, reply_checksum} :
                                                   {frame_source_port, frame_destination_port};
            4'd10:   header_word = build_kind == BUILD_ARP ? frame_destination_ip : {frame_udp_length, 16'h0000};
            default: header_word = 32'd0;
        endcase
        report_word = 32'd0;
        for (word = 0; word < 12; word = word + 1)
            report_word = report_word | ({32{payload_select[word]}} & report_payload[383 - 32 * word -: 32]);
        readback_header = ({32{payload_select[0]}} & {24'h435201, 8'h83}) |
                          ({32{payload_select[1]}} & command_session) |
                          ({32{payload_select[2]}} & command_sequence) |
                          ({32{payload_select[3]}} & header[14]) |
                          ({32{payload_select[4]}} & {status, 24'd0});
    end

    wire readback_words = !(|payload_select[4:0]);

    always @(*) begin
        store_read_enable  = advance;
        store_read_address = {reply_entry, payload_word[6:0]};
    end

    // entry keys, written when a command finishes
    always @(posedge core_clock)
        if (state == FINISH) begin
            entry_ip[reply_entry]       <= source_ip;
            entry_port[reply_entry]     <= source_port;
            entry_session[reply_entry]  <= command_session;
            entry_sequence[reply_entry] <= command_sequence;
            entry_length[reply_entry]   <= frame_payload_length[8:0];
        end

    // main command_sequence
    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            state          <= IDLE;
            wait_count     <= 3'd0;
            parse_half     <= 1'b0;
            read_index     <= 8'd0;
            capture_request       <= 1'b0;
            capture_request_index <= 5'd0;
            capture_valid         <= 1'b0;
            capture_index         <= 5'd0;
            header_sum     <= 20'd0;
            store_write    <= 1'b0;
            bus_write      <= 1'b0;
            bus_read       <= 1'b0;
            bus_busy       <= 1'b0;
            captured_done  <= 1'b0;
            data_request   <= 1'b0;
            data_valid     <= 1'b0;
            data_last_request <= 1'b0;
            data_last      <= 1'b0;
            data_age       <= 2'd0;
            halves_valid   <= 1'b0;
            header_step    <= 2'd0;
            issue_count    <= 7'd0;
            done_count     <= 7'd0;
            issue_more     <= 1'b0;
            done_all       <= 1'b0;
            status         <= 8'd0;
            start_pulse    <= 1'b0;
            send_answer    <= 1'b0;
            release_after  <= 1'b0;
            identification <= 16'd0;
            build_kind     <= BUILD_ARP;
            build_active   <= 1'b0;
            build_index    <= 9'd0;
            payload_word   <= 9'd0;
            in_payload     <= 1'b0;
            pick_valid     <= 1'b0;
            stage_valid    <= 1'b0;
            payload_select <= 12'd1;
            fetch_total     <= 9'd0;
            fetch_remaining <= 9'd0;
            fetch_flight    <= 3'd0;
            fetch_credits   <= 3'd0;
            queue_write     <= 3'd0;
            queue_read      <= 3'd0;
        end else begin
            capture_request <= 1'b0;
            capture_valid   <= capture_request;
            capture_index   <= capture_request_index;
            store_write   <= 1'b0;
            bus_write     <= 1'b0;
            bus_read      <= 1'b0;
            captured_done <= reg_done;
            data_request  <= 1'b0;
            data_valid    <= data_request;
            data_last     <= data_last_request;
            halves_valid  <= data_valid;
            start_pulse   <= 1'b0;

            case (state)
                IDLE: begin
                    frame_source_mac  <= local_mac;
                    frame_source_ip   <= local_ip;
                    frame_source_port <= command_port;
                    read_index        <= 8'd0;
                    header_sum        <= 20'd0;
                    frame_length      <= half_length[parse_half];
                    if (report_waiting) begin
                        build_kind             <= BUILD_REPORT;
                        frame_destination_mac  <= report_mac;
                        frame_destination_ip   <= report_ip;
                        frame_destination_port <= report_port;
                        frame_payload_length   <= 11'd48;
                        fetch_total            <= 9'd0;
                        state                  <= PREPARE;
                    end else if (half_full[parse_half]) begin
                        state <= CAPTURE;
                    end
                end

                // read words 0 to 16 into the header registers
                CAPTURE: begin
                    capture_request       <= 1'b1;
                    capture_request_index <= read_index[4:0];
                    read_index    <= read_index + 8'd1;
                    wait_count    <= 3'd0;
                    if (read_index == 8'd16)
                        state <= CHECK;
                end

                // the last header word lands two cycles on, then the checks take three
                CHECK: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd4)
                        state <= DECIDE;
                end

                DECIDE: begin
                    send_answer  <= 1'b0;
                    reply_entry  <= target_entry;
                    header_step  <= 2'd0;
                    issue_count  <= 7'd0;
                    done_count   <= 7'd0;
                    issue_more   <= word_count[6:0] != 7'd0;
                    done_all     <= word_count[6:0] == 7'd0;
                    bus_busy     <= 1'b0;
                    fetch_total  <= 9'd0;
                    region_value <= first_address[1:0];
                    ping_value   <= header[15];
                    offset_value <= header[16];
                    count_value  <= word_count[8:0];
                    if (take_arp) begin
                        build_kind            <= BUILD_ARP;
                        frame_destination_mac <= arp_sender_mac;
                        frame_destination_ip  <= arp_sender_ip;
                        send_answer           <= 1'b1;
                        state                 <= RELEASE;
                    end else if (take_readback) begin
                        build_kind             <= BUILD_READBACK;
                        frame_destination_mac  <= source_mac;
                        frame_destination_ip   <= source_ip;
                        frame_destination_port <= source_port;
                        frame_payload_length   <= 11'd20;
                        if (readback_go) begin
                            status      <= 8'd0;
                            start_pulse <= 1'b1;
                            state       <= READBACK_WAIT;
                        end else begin
                            status      <= 8'd2;
                            send_answer <= 1'b1;
                            state       <= RELEASE;
                        end
                    end else if (take_resend || take_drop) begin
                        build_kind             <= BUILD_REPLY;
                        frame_destination_mac  <= source_mac;
                        frame_destination_ip   <= source_ip;
                        frame_destination_port <= source_port;
                        send_answer            <= take_resend;
                        frame_payload_length   <= {2'd0, entry_length[target_entry]};
                        state                  <= RELEASE;
                    end else if (take_command) begin
                        build_kind             <= BUILD_REPLY;
                        frame_destination_mac  <= source_mac;
                        frame_destination_ip   <= source_ip;
                        frame_destination_port <= source_port;
                        send_answer            <= 1'b1;
                        status                 <= command_status;
                        frame_payload_length   <= command_length;
                        state                  <= EXEC_HEADER;
                    end else if (take_echo) begin
                        build_kind            <= BUILD_ECHO;
                        frame_destination_mac <= source_mac;
                        frame_destination_ip  <= source_ip;
                        frame_payload_length  <= total_length[10:0] - 11'd20;
                        read_index            <= 8'd10;
                        echo_issued           <= 1'b0;
                        echo_sum              <= 26'd0;
                        state                 <= ECHO_SUM;
                    end else begin
                        state <= RELEASE;
                    end
                end

                // reply words 0 to 3 echo the command
                EXEC_HEADER: begin
                    store_write   <= 1'b1;
                    store_address <= {reply_entry, 5'd0, header_step};
                    case (header_step)
                        2'd0:    store_data <= {24'h435201, opcode | 8'h80};
                        2'd1:    store_data <= command_session;
                        2'd2:    store_data <= command_sequence;
                        default: store_data <= header[14];
                    endcase
                    header_step <= header_step + 2'd1;
                    read_index  <= 8'd15;
                    data_age    <= 2'd0;
                    if (header_step == 2'd3)
                        state <= (status != 8'd0) ? FINISH :
                                 (opcode == 8'h01) ? EXEC_WRITE : EXEC_READ;
                end

                // Data words follow the command header at word 15. A word is written
                // once it has been two cycles at the buffer output, and the next one
                // only after the register file has answered.
                EXEC_WRITE: begin
                    data_age <= (data_age == 2'd2) ? 2'd2 : data_age + 2'd1;
                    if (!bus_busy && issue_more && data_age == 2'd2) begin
                        bus_write   <= 1'b1;
                        bus_address <= first_address + {9'd0, issue_count};
                        bus_data    <= buffer_word;
                        bus_busy    <= 1'b1;
                        issue_count <= issue_count + 7'd1;
                        issue_more  <= issue_count + 7'd1 != word_count[6:0];
                        read_index  <= read_index + 8'd1;
                        data_age    <= 2'd0;
                    end
                    if (captured_done) begin
                        bus_busy   <= 1'b0;
                        done_count <= done_count + 7'd1;
                        done_all   <= done_count + 7'd1 == word_count[6:0];
                        if (status == 8'd0)
                            status <= {4'd0, captured_status};
                    end
                    if (done_all)
                        state <= FINISH;
                end

                // a word whose access failed reads 0, and the first failure is the status
                EXEC_READ: begin
                    if (!bus_busy && issue_more) begin
                        bus_read    <= 1'b1;
                        bus_address <= first_address + {9'd0, issue_count};
                        bus_busy    <= 1'b1;
                        issue_count <= issue_count + 7'd1;
                        issue_more  <= issue_count + 7'd1 != word_count[6:0];
                    end
                    if (captured_done) begin
                        bus_busy      <= 1'b0;
                        store_write   <= 1'b1;
                        store_address <= {reply_entry, 7'd5 + done_count};
                        store_data    <= (captured_status != 4'd0) ? 32'd0 : captured_data;
                        done_count    <= done_count + 7'd1;
                        done_all      <= done_count + 7'd1 == word_count[6:0];
                        if (status == 8'd0)
                            status <= {4'd0, captured_status};
                    end
                    if (done_all)
                        state <= FINISH;
                end

                FINISH: begin
                    store_write     <= 1'b1;
                    store_address   <= {reply_entry, 7'd4};
                    store_data      <= {status, 24'd0};
                    state           <= RELEASE;
                end

                // Words come only with status 0 or 7. The reply is not stored.
                READBACK_WAIT:
                    if (readback_done) begin
                        status      <= {4'd0, readback_status};
                        send_answer <= 1'b1;
                        if (readback_status == 4'd0 || readback_status == 4'd7) begin
                            frame_payload_length <= 11'd20 + {count_value, 2'b00};
                            fetch_total          <= count_value;
                        end
                        state <= RELEASE;
                    end

                // words 10 to the last of the echo message
                ECHO_SUM: begin
                    data_last_request <= 1'b0;
                    if (!echo_issued) begin
                        data_request      <= 1'b1;
                        data_last_request <= read_index == echo_last;
                        echo_issued       <= read_index == echo_last;
                        read_index        <= read_index + 8'd1;
                    end
                    if (halves_valid)
                        echo_sum <= echo_sum + {9'd0, word_halves};
                    wait_count <= 3'd0;
                    if (halves_valid && halves_last)
                        state <= ECHO_CHECK;
                end

                // the sum folds in two register levels
                ECHO_CHECK: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd3) begin
                        reply_checksum <= ~(reply_fold[15:0] + {15'd0, reply_fold[16]});
                        if (check_value == 16'hFFFF) begin
                            send_answer   <= 1'b1;
                            release_after <= 1'b1;
                            fetch_total   <= {1'b0, echo_last} - 9'd9;
                            state         <= PREPARE;
                        end else begin
                            state <= RELEASE;
                        end
                    end
                end

                RELEASE: begin
                    parse_half   <= ~parse_half;
                    state        <= send_answer ? PREPARE : IDLE;
                end

                // header checksum over the fixed and variable fields
                PREPARE: begin
                    frame_udp_length   <= {5'd0, frame_payload_length} + 16'd8;
                    frame_total_length <= {5'd0, frame_payload_length} + (building_echo ? 16'd20 : 16'd28);
                    sum_addresses <= {2'd0, frame_source_ip[31:16]} + {2'd0, frame_source_ip[15:0]} +
                                     {2'd0, frame_destination_ip[31:16]} + {2'd0, frame_destination_ip[15:0]};
                    state         <= LENGTHS;
                end

                LENGTHS: begin
                    sum_lengths <= {1'b0, frame_total_length} + {1'b0, identification};
                    state       <= SUM;
                end

                SUM: begin
                    sum_total <= {3'd0, sum_lengths} + {2'd0, sum_addresses} +
                                 (building_echo ? 20'h0C501 : 20'h0C511);
                    state     <= FOLD;
                end

                FOLD: begin
                    ip_checksum     <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});
                    build_active    <= 1'b1;
                    build_index     <= 9'd0;
                    payload_word    <= 9'd0;
                    payload_select  <= 12'd1;
                    in_payload      <= 1'b0;
                    fetch_from_buffer <= building_echo;
                    fetch_remaining <= fetch_total;
                    fetch_next      <= building_echo ? 8'd10 : 8'd0;
                    fetch_flight    <= 3'd0;
                    fetch_credits   <= 3'd0;
                    queue_write     <= 3'd0;
                    queue_read      <= 3'd0;
                    state           <= BUILD;
                end

                BUILD: begin
                    if (advance) begin
                        pick_valid       <= build_active;
                        pick_header      <= header_word;
                        pick_payload     <= (build_kind == BUILD_REPORT) ? report_word : readback_header;
                        pick_report      <= in_payload && (build_kind == BUILD_REPORT ||
                                                           (build_kind == BUILD_READBACK && !readback_words));
                        pick_from_store  <= in_payload && build_kind == BUILD_REPLY;
                        pick_from_queue  <= in_payload && (building_echo ||
                                                           (build_kind == BUILD_READBACK && readback_words));
                        pick_first       <= build_index == 9'd0;
                        pick_last        <= build_index == frame_last_word;
                        stage_valid      <= pick_valid;
                        stage_word       <= pick_from_queue ? fetch_queue[queue_read] :
                                            pick_report     ? pick_payload : pick_header;
                        stage_from_store <= pick_from_store;
                        stage_first      <= pick_first;
                        stage_last       <= pick_last;
                        if (build_active) begin
                            build_index <= build_index + 9'd1;
                            if (in_payload) begin
                                payload_word   <= payload_word + 9'd1;
                                payload_select <= {payload_select[10:0], 1'b0} | {payload_select[11], 11'd0};
                            end
                            if (build_index == header_last_word)
                                in_payload <= 1'b1;
                            if (build_index == frame_last_word)
                                build_active <= 1'b0;
                        end else if (!pick_valid && !stage_valid) begin
                            state <= DONE;
                        end
                    end

                    // prefetch, three cycles from issue to the queue
                    fetch_flight      <= {fetch_flight[1:0], fetch_issue};
                    fetch_flight_last <= {fetch_flight_last[1:0], fetch_issue && fetch_remaining == 9'd1};
                    if (fetch_issue) begin
                        fetch_address   <= fetch_next;
                        fetch_next      <= fetch_next + 8'd1;
                        fetch_remaining <= fetch_remaining - 9'd1;
                        if (fetch_from_buffer)
                            read_index <= fetch_next;
                    end
                    fetch_credits <= fetch_credits + {2'd0, fetch_issue} - {2'd0, queue_pop};
                    if (fetch_flight[2])
                        queue_write <= queue_write + 3'd1;
                    if (queue_pop)
                        queue_read <= queue_read + 3'd1;
                end

                DONE: begin
                    if (build_kind != BUILD_ARP)
                        identification <= identification + 16'd1;
                    release_after <= 1'b0;
                    send_answer   <= 1'b0;
                    state         <= release_after ? RELEASE : IDLE;
                end

                default:
                    state <= IDLE;
            endcase

            // running sum of the received IPv4 header
            if (capture_valid && capture_index >= 5'd4 && capture_index <= 5'd8)
                header_sum <= header_sum + {4'd0, buffer_word[31:16]} + {4'd0, buffer_word[15:0]};
        end

    // output slice
    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            out_room    <= 1'b0;
        end else if (take) begin
            out_valid   <= spare_valid || push;
            spare_valid <= 1'b0;
            out_room    <= 1'b1;
        end else if (push) begin
            spare_valid <= 1'b1;
            out_room    <= 1'b0;
        end else begin
            out_room    <= !spare_valid;
        end

    always @(posedge core_clock) begin
        if (take)
            out_data <= spare_valid ? spare_data : push_data;
        if (!take && push)
            spare_data <= push_data;
    end
endmodule
`default_nettype wire
