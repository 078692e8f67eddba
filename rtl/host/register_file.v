// Registers of the interface table behind the host port's register bus.
// An access goes through two register stages, the address decode and then the write
// enables and the first level of the read mux, so plain registers answer three cycles
// after the request. Hold, PHY and flash addresses are passed on to their own sub-bus,
// and the flash agent loads and saves the configuration through a second port.
`default_nettype none
module register_file (
    input  wire        core_clock,
    input  wire        core_reset,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [15:0] reg_address,
    input  wire [31:0] reg_write_data,
    output wire        reg_done,
    output wire [3:0]  reg_status,
    output wire [31:0] reg_read_data,

    input  wire        load_busy,
    input  wire        load_write,
    input  wire [15:0] load_address,
    input  wire [31:0] load_data,
    input  wire        save_read,
    input  wire [15:0] save_address,
    output wire [31:0] save_data,

    input  wire [4:0]  status,
    input  wire        ping_held,
    input  wire        configuration_loaded,
    input  wire        update_image,

    output wire        run,
    output wire        transmit_enable,
    output wire        ping_register_hold,
    output wire [31:0] ping_period,
    output wire [7:0]  record_cells,
    output wire [6:0]  window_start,
    output wire [4:0]  window_length,
    output wire [15:0] sound_speed,
    output wire [15:0] mounting_angle,
    output wire [31:0] pps_period,
    output wire [31:0] pps_tolerance,
    output wire        window_mode,
    output wire [31:0] bottom_threshold,
    output wire [47:0] local_mac,
    output wire [31:0] local_ip,
    output wire [15:0] command_port,
    output wire [47:0] report_mac,
    output wire [31:0] report_ip,
    output wire [15:0] report_port,
    output wire [4:0]  domain_reset_request,
    output wire        slip_clear,
    output wire        trim_write,
    output wire [6:0]  trim_element,
    output wire [31:0] trim_value,

    output wire        hold_write,
    output wire        hold_read,
    output wire [15:0] hold_address,
    output wire [31:0] hold_write_data,
    input  wire        hold_done,
    input  wire [3:0]  hold_status,
    input  wire [31:0] hold_read_data,

    output wire        phy_write,
    output wire        phy_read,
    output wire [15:0] phy_address,
    output wire [31:0] phy_write_data,
    input  wire        phy_done,
    input  wire [2:0]  phy_status,
    input  wire [31:0] phy_read_data,

    output wire        flash_write,
    output wire        flash_read,
    output wire        flash_page,
    output wire [15:0] flash_address,
    output wire [31:0] flash_write_data,
    input  wire        flash_done,
    input  wire [3:0]  flash_status,
    input  wire [31:0] flash_read_data
);
    localparam [31:0] IDENTITY   = 32'h43564C31;
    localparam [31:0] UNITY_TRIM = 32'h40000000;

    localparam [1:0] TO_HOLD  = 2'd0;
    localparam [1:0] TO_PHY   = 2'd1;
    localparam [1:0] TO_FLASH = 2'd2;

    // host requests wait while the flash agent loads
    // The packet engine holds the address and data until reg_done, so only the kind
    // of a waiting request is kept here.
    reg  host_pending, host_pending_write;
    wire host_request = reg_write || reg_read;
    wire load_owns    = load_busy || load_write;
    wire host_issue   = (host_request || host_pending) && !load_owns;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            host_pending       <= 1'b0;
            host_pending_write <= 1'b0;
        end else begin
            if (host_request)
                host_pending_write <= reg_write;
            host_pending <= (host_request || host_pending) && load_owns;
        end

    // stage 1, the access and its address group
    reg        access_valid, access_host, access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;
    reg        in_low, in_ping, in_network, in_trim;
    reg        ping_listed, network_listed, listed;
    reg        hold_target, phy_target, flash_target, page_target;

    wire [15:0] next_address = load_write ? load_address : reg_address;
    wire        next_write   = load_write || (host_request ? reg_write : host_pending_write);
    wire [3:0]  next_low     = next_address[3:0];
    wire        next_low_group     = next_address[15:4] == 12'h000;
    wire        next_ping_group    = next_address[15:4] == 12'h001;
    wire        next_network_group = next_address[15:4] == 12'h002;
    wire        next_flash_group   = next_address[15:4] == 12'h003;
    wire        next_trim_group    = next_address[15:7] == 9'h002;
    wire        next_page_group    = next_address[15:6] == 10'h010;
    wire        next_ping_listed    = next_ping_group && next_low <= 4'h9;
    wire        next_network_listed = next_network_group && !next_low[3];

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            access_valid <= 1'b0;
            access_host  <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_valid <= load_write || host_issue;
            access_host  <= !load_write;
            access_write <= next_write;
        end

    always @(posedge core_clock) begin
        access_address <= next_address;
        access_data    <= load_write ? load_data : reg_write_data;
        in_low         <= next_low_group;
        in_ping        <= next_ping_group;
        in_network     <= next_network_group;
        in_trim        <= next_trim_group;
        ping_listed    <= next_ping_listed;
        network_listed <= next_network_listed;
        listed         <= next_write ?
            (next_low_group && ((next_low >= 4'h2 && next_low <= 4'h4) || next_low == 4'h7)) ||
                next_ping_listed || next_network_listed || next_trim_group :
            (next_low_group && (next_low <= 4'h4 || next_low == 4'h6 || next_low == 4'h7)) ||
                next_ping_listed || next_network_listed || next_trim_group ||
                (next_flash_group && next_low == 4'h1);
        hold_target    <= next_low_group && (next_low == 4'h5 || (next_write && next_low == 4'h6));
        phy_target     <= next_network_group && (next_low == 4'h8 || (!next_write && next_low == 4'h9));
        page_target    <= next_page_group;
        flash_target   <= next_page_group ||
                          (next_flash_group && (next_write ? next_low <= 4'h1 :
                                                             (next_low == 4'h0 || next_low == 4'h2)));
    end

    // The address decode is registered with the address, because decoding
    // it in the next stage crossed the die in the full route.
    wire [3:0] low_bits = access_address[3:0];
    wire       forward  = access_host && (hold_target || phy_target || flash_target);

    // stage 2, write enables and the first read level
    localparam integer SELECT_CONTROL = 0;
    localparam integer SELECT_RESET   = 1;
    localparam integer SELECT_CLEAR   = 2;
    localparam integer SELECT_PING    = 3;     // 0x0010 to 0x0019
    localparam integer SELECT_NETWORK = 13;    // 0x0020 to 0x0027
    localparam integer SELECT_HOLD    = 21;    // 0x0007

    reg [21:0] write_select;
    reg        write_trim;
    reg [6:0]  write_element;
    reg [31:0] write_value;
    reg [7:0]  record_value;
    reg [6:0]  window_start_value;
    reg [4:0]  window_length_value;

    integer index;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            write_select <= 22'd0;
            write_trim   <= 1'b0;
        end else begin
            write_select <= 22'd0;
            write_trim   <= 1'b0;
            if (access_valid && access_write) begin
                write_select[SELECT_CONTROL] <= in_low && low_bits == 4'h2;
                write_select[SELECT_RESET]   <= in_low && low_bits == 4'h3;
                write_select[SELECT_CLEAR]   <= in_low && low_bits == 4'h4;
                write_select[SELECT_HOLD]    <= in_low && low_bits == 4'h7;
                for (index = 0; index < 10; index = index + 1)
                    write_select[SELECT_PING + index] <= in_ping && low_bits == index[3:0];
                for (index = 0; index < 8; index = index + 1)
                    write_select[SELECT_NETWORK + index] <= in_network && low_bits == index[3:0];
                write_trim <= in_trim;
            end
        end

    always @(posedge core_clock) begin
        write_element       <= access_address[6:0];
        write_value         <= access_data;
        record_value        <= (access_data == 32'd0)  ? 8'd1   :
                               (access_data > 32'd128) ? 8'd128 : access_data[7:0];
        window_start_value  <= (access_data > 32'd127) ? 7'd127 : access_data[6:0];
        window_length_value <= (access_data == 32'd0)  ? 5'd1   :
                               (access_data > 32'd16)  ? 5'd16  : access_data[4:0];
    end

    // plain registers
    reg [1:0]  control;
    reg        ping_hold_reg;
    reg [31:0] ping_period_reg;
    reg [7:0]  record_cells_reg;
    reg [6:0]  window_start_reg;
    reg [4:0]  window_length_reg;
    reg [15:0] sound_speed_reg;
    reg [15:0] mounting_angle_reg;
    reg [31:0] pps_period_reg;
    reg [31:0] pps_tolerance_reg;
    reg        window_mode_reg;
    reg [31:0] bottom_threshold_reg;
    reg [15:0] local_mac_high;
    reg [31:0] local_mac_low;
    reg [31:0] local_ip_reg;
    reg [15:0] command_port_reg;
    reg [15:0] report_mac_high;
    reg [31:0] report_mac_low;
    reg [31:0] report_ip_reg;
    reg [15:0] report_port_reg;

    wire [31:0] value = write_value;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            control              <= 2'b00;
            ping_hold_reg        <= 1'b0;
            ping_period_reg      <= 32'd100000;
            record_cells_reg     <= 8'd16;
            window_start_reg     <= 7'd0;
            window_length_reg    <= 5'd4;
            sound_speed_reg      <= 16'd24000;
            mounting_angle_reg   <= 16'd0;
            pps_period_reg       <= 32'd120000000;
            pps_tolerance_reg    <= 32'd120000;
            window_mode_reg      <= 1'b0;
            bottom_threshold_reg <= 32'd0;
            local_mac_high       <= 16'h0200;
            local_mac_low        <= 32'h00000001;
            local_ip_reg         <= 32'hC0A8010A;
            command_port_reg     <= 16'd5000;
            report_mac_high      <= 16'hFFFF;
            report_mac_low       <= 32'hFFFFFFFF;
            report_ip_reg        <= 32'hC0A801FF;
            report_port_reg      <= 16'd5001;
        end else begin
            if (write_select[SELECT_CONTROL])     control              <= value[1:0];
            if (write_select[SELECT_HOLD])        ping_hold_reg        <= value[0];
            if (write_select[SELECT_PING + 0])    ping_period_reg      <= value;
            if (write_select[SELECT_PING + 1])    record_cells_reg     <= record_value;
            if (write_select[SELECT_PING + 2])    window_start_reg     <= window_start_value;
            if (write_select[SELECT_PING + 3])    window_length_reg    <= window_length_value;
            if (write_select[SELECT_PING + 4])    sound_speed_reg      <= value[15:0];
            if (write_select[SELECT_PING + 5])    mounting_angle_reg   <= value[15:0];
            if (write_select[SELECT_PING + 6])    pps_period_reg       <= value;
            if (write_select[SELECT_PING + 7])    pps_tolerance_reg    <= value;
            if (write_select[SELECT_PING + 8])    window_mode_reg      <= value[0];
            if (write_select[SELECT_PING + 9])    bottom_threshold_reg <= value;
            if (write_select[SELECT_NETWORK + 0]) local_mac_high       <= value[15:0];
            if (write_select[SELECT_NETWORK + 1]) local_mac_low        <= value;
            if (write_select[SELECT_NETWORK + 2]) local_ip_reg         <= value;
            if (write_select[SELECT_NETWORK + 3]) command_port_reg     <= value[15:0];
            if (write_select[SELECT_NETWORK + 4]) report_mac_high      <= value[15:0];
            if (write_select[SELECT_NETWORK + 5]) report_mac_low       <= value;
            if (write_select[SELECT_NETWORK + 6]) report_ip_reg        <= value;
            if (write_select[SELECT_NETWORK + 7]) report_port_reg      <= value[15:0];
        end

    // request pulses
    reg [4:0]  domain_reset_pulse;
    reg        slip_clear_pulse;
    reg        trim_write_pulse;
    reg [6:0]  trim_element_reg;
    reg [31:0] trim_value_reg;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            domain_reset_pulse <= 5'd0;
            slip_clear_pulse   <= 1'b0;
            trim_write_pulse   <= 1'b0;
        end else begin
            domain_reset_pulse <= write_select[SELECT_RESET] ? value[4:0] : 5'd0;
            slip_clear_pulse   <= write_select[SELECT_CLEAR] && value[0];
            trim_write_pulse   <= write_trim;
        end

    always @(posedge core_clock)
        if (write_trim) begin
            trim_element_reg <= write_element;
            trim_value_reg   <= value;
        end

    // trim copy
    // The save port reads its own copy, so a save never waits for a host access.
    (* ram_style = "block" *) reg [31:0] trim_memory [0:127];
    (* ram_style = "block" *) reg [31:0] trim_save_memory [0:127];
    reg [31:0]  trim_read;
    reg [127:0] trim_written;

    always @(posedge core_clock)
        if (write_trim) begin
            trim_memory[write_element]      <= value;
            trim_save_memory[write_element] <= value;
        end

    always @(posedge core_clock)
        trim_read <= trim_memory[access_address[6:0]];

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            trim_written <= 128'd0;
        else if (write_trim)
            trim_written[write_element] <= 1'b1;

    // first read level
    reg [31:0] low_value, ping_value, network_value;
    reg        read_low, read_ping, read_network, read_trim, read_trim_written;
    reg        local_answer;
    reg [3:0]  local_status;

    always @(posedge core_clock) begin
        case (low_bits[2:0])
            3'd0:    low_value <= IDENTITY;
            3'd1:    low_value <= {24'd0, update_image, configuration_loaded, ping_held, status};
            3'd2:    low_value <= {30'd0, control};
            3'd7:    low_value <= {31'd0, ping_hold_reg};
            default: low_value <= 32'd0;
        endcase
        case (low_bits)
            4'h0:    ping_value <= ping_period_reg;
            4'h1:    ping_value <= {24'd0, record_cells_reg};
            4'h2:    ping_value <= {25'd0, window_start_reg};
            4'h3:    ping_value <= {27'd0, window_length_reg};
            4'h4:    ping_value <= {16'd0, sound_speed_reg};
            4'h5:    ping_value <= {16'd0, mounting_angle_reg};
            4'h6:    ping_value <= pps_period_reg;
            4'h7:    ping_value <= pps_tolerance_reg;
            4'h8:    ping_value <= {31'd0, window_mode_reg};
            4'h9:    ping_value <= bottom_threshold_reg;
            default: ping_value <= 32'd0;
        endcase
        case (low_bits[2:0])
            3'd0:    network_value <= {16'd0, local_mac_high};
            3'd1:    network_value <= local_mac_low;
            3'd2:    network_value <= local_ip_reg;
            3'd3:    network_value <= {16'd0, command_port_reg};
            3'd4:    network_value <= {16'd0, report_mac_high};
            3'd5:    network_value <= report_mac_low;
            3'd6:    network_value <= report_ip_reg;
            default: network_value <= {16'd0, report_port_reg};
        endcase
        read_low          <= in_low && (low_bits <= 4'h2 || low_bits == 4'h7);
        read_ping         <= ping_listed;
        read_network      <= network_listed;
        read_trim         <= in_trim;
        read_trim_written <= trim_written[access_address[6:0]];
    end

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            local_answer <= 1'b0;
            local_status <= 4'd0;
        end else begin
            local_answer <= access_valid && access_host && !forward;
            local_status <= listed ? 4'd0 : 4'd1;
        end

    // sub-buses
    reg        sub_write, sub_read;
    reg [1:0]  sub_target;
    reg        sub_waiting;
    reg [15:0] sub_address;
    reg        sub_page;
    reg [31:0] sub_data;
    wire       sub_done = sub_waiting && (sub_target == TO_HOLD  ? hold_done :
                                          sub_target == TO_PHY   ? phy_done  : flash_done);

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            sub_write   <= 1'b0;
            sub_read    <= 1'b0;
            sub_target  <= TO_HOLD;
            sub_waiting <= 1'b0;
        end else begin
            sub_write <= access_valid && forward && access_write;
            sub_read  <= access_valid && forward && !access_write;
            if (access_valid && forward) begin
                sub_target  <= hold_target ? TO_HOLD : phy_target ? TO_PHY : TO_FLASH;
                sub_waiting <= 1'b1;
            end else if (sub_done) begin
                sub_waiting <= 1'b0;
            end
        end

    // Only a forwarded host access is followed by another one after its answer, so the
    // address and data can be taken from every host access.
    always @(posedge core_clock)
        if (access_valid && access_host) begin
            sub_address <= access_address;
            sub_page    <= page_target;
            sub_data    <= access_data;
        end

    // answer
    reg        answered_done, answered_from_sub;
    reg [3:0]  answered_status;
    reg        answered_trim, answered_written;
    reg [31:0] plain_value, trim_word, sub_value;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            answered_done     <= 1'b0;
            answered_from_sub <= 1'b0;
            answered_status   <= 4'd0;
        end else begin
            answered_done <= 1'b0;
            if (local_answer) begin
                answered_done     <= 1'b1;
                answered_from_sub <= 1'b0;
                answered_status   <= local_status;
            end else if (sub_done) begin
                answered_done     <= 1'b1;
                answered_from_sub <= 1'b1;
                answered_status   <= sub_target == TO_HOLD ? hold_status :
                                     sub_target == TO_PHY  ? {1'b0, phy_status} : flash_status;
            end
        end

    always @(posedge core_clock) begin
        plain_value      <= ({32{read_low}} & low_value) | ({32{read_ping}} & ping_value) |
                            ({32{read_network}} & network_value);
        trim_word        <= trim_read;
        answered_trim    <= read_trim;
        answered_written <= read_trim_written;
        if (sub_done)
            sub_value <= sub_target == TO_HOLD ? hold_read_data :
                         sub_target == TO_PHY  ? phy_read_data  : flash_read_data;
    end

    assign reg_done      = answered_done;
    assign reg_status    = answered_status;
    assign reg_read_data = answered_from_sub ? sub_value  :
                           !answered_trim    ? plain_value :
                           answered_written  ? trim_word  : UNITY_TRIM;

    // save port, two cycles from address to data
    reg [31:0] save_plain, save_trim, save_value;
    reg        save_stage, save_is_trim, save_written;

    always @(posedge core_clock) begin
        save_stage <= save_read;
        if (save_read) begin
            save_trim    <= trim_save_memory[save_address[6:0]];
            save_written <= trim_written[save_address[6:0]];
            save_is_trim <= save_address[15:7] == 9'h002;
            case (save_address)
                16'h0010: save_plain <= ping_period_reg;
                16'h0011: save_plain <= {24'd0, record_cells_reg};
                16'h0012: save_plain <= {25'd0, window_start_reg};
                16'h0013: save_plain <= {27'd0, window_length_reg};
                16'h0014: save_plain <= {16'd0, sound_speed_reg};
                16'h0015: save_plain <= {16'd0, mounting_angle_reg};
                16'h0016: save_plain <= pps_period_reg;
                16'h0017: save_plain <= pps_tolerance_reg;
                16'h0018: save_plain <= {31'd0, window_mode_reg};
                16'h0019: save_plain <= bottom_threshold_reg;
                16'h0020: save_plain <= {16'd0, local_mac_high};
                16'h0021: save_plain <= local_mac_low;
                16'h0022: save_plain <= local_ip_reg;
                16'h0023: save_plain <= {16'd0, command_port_reg};
                16'h0024: save_plain <= {16'd0, report_mac_high};
                16'h0025: save_plain <= report_mac_low;
                16'h0026: save_plain <= report_ip_reg;
                16'h0027: save_plain <= {16'd0, report_port_reg};
                default:  save_plain <= 32'd0;
            endcase
        end
        if (save_stage)
            save_value <= !save_is_trim ? save_plain : save_written ? save_trim : UNITY_TRIM;
    end

    assign save_data = save_value;

    // sub-bus outputs
    assign hold_write       = sub_write && sub_target == TO_HOLD;
    assign hold_read        = sub_read  && sub_target == TO_HOLD;
    assign phy_write        = sub_write && sub_target == TO_PHY;
    assign phy_read         = sub_read  && sub_target == TO_PHY;
    assign flash_write      = sub_write && sub_target == TO_FLASH;
    assign flash_read       = sub_read  && sub_target == TO_FLASH;
    assign hold_address     = sub_address;
    assign phy_address      = sub_address;
    assign flash_address    = sub_address;
    assign flash_page       = sub_page;
    assign hold_write_data  = sub_data;
    assign phy_write_data   = sub_data;
    assign flash_write_data = sub_data;

    // settings out
    assign run              = control[0];
    assign transmit_enable  = control[1];
    assign ping_register_hold = ping_hold_reg;
    assign ping_period      = ping_period_reg;
    assign record_cells     = record_cells_reg;
    assign window_start     = window_start_reg;
    assign window_length    = window_length_reg;
    assign sound_speed      = sound_speed_reg;
    assign mounting_angle   = mounting_angle_reg;
    assign pps_period       = pps_period_reg;
    assign pps_tolerance    = pps_tolerance_reg;
    assign window_mode      = window_mode_reg;
    assign bottom_threshold = bottom_threshold_reg;
    assign local_mac        = {local_mac_high, local_mac_low};
    assign local_ip         = local_ip_reg;
    assign command_port     = command_port_reg;
    assign report_mac       = {report_mac_high, report_mac_low};
    assign report_ip        = report_ip_reg;
    assign report_port      = report_port_reg;
    assign domain_reset_request = domain_reset_pulse;
    assign slip_clear       = slip_clear_pulse;
    assign trim_write       = trim_write_pulse;
    assign trim_element     = trim_element_reg;
    assign trim_value       = trim_value_reg;
endmodule
`default_nettype wire
