// Trims of the calibration, taken at a ping start without a copy.
//
// Two banks hold each element's trim in force and its pending trim, and an
// active bit per element says which bank is in force. A trim write goes to its
// element's other bank and marks the element written, and a swap flips the
// active bit of every written element at once. After a reset bank zero is
// filled with unity.
`default_nettype none
module quant_trim_store (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        trim_write,
    input  wire [6:0]  trim_element,
    input  wire [31:0] trim_value,
    input  wire        swap,
    input  wire [6:0]  read_element,
    output wire [31:0] read_value          // two cycles after read_element
);
    localparam [31:0] UNITY = 32'h40000000;

    (* no_rw_check *)
    reg  [31:0]  bank_zero [0:127];
    (* no_rw_check *)
    reg  [31:0]  bank_one  [0:127];
    reg  [127:0] active;
    reg  [127:0] written;
    reg          filling;
    reg  [6:0]   fill_element;

    // Swap, and the element bits. A write in the swap cycle counts after the
    // swap, so the next start takes it.
    wire [127:0] active_next = swap ? active ^ written : active;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            active  <= 128'd0;
            written <= 128'd0;
        end else begin
            active <= active_next;
            if (swap)
                written <= 128'd0;
            if (trim_write)
                written[trim_element] <= 1'b1;
        end

    // reset fill
    // The fill takes the cycles that no trim write uses, and leaves an
    // element alone once a swap has made bank one its active bank.
    wire fill_step = filling && !trim_write;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            filling      <= 1'b1;
            fill_element <= 7'd0;
        end else if (fill_step) begin
            fill_element <= fill_element + 7'd1;
            if (fill_element == 7'd127)
                filling <= 1'b0;
        end

    // Bank writes. The element's active bit is looked up from the bits as
    // they stand after a swap of the request's own cycle, and the write is
    // registered once more to keep the lookup off the block RAM inputs. A
    // trim written in the cycle before a swap is therefore read from the
    // second cycle after the swap on. A 128-way select does not fit one
    // cycle, so each lookup picks one element of every group of sixteen in
    // its first cycle and the group in its second.
    integer group;

    reg        request_valid, request_fill;
    reg [6:0]  request_element;
    reg [31:0] request_value;
    reg [7:0]  request_groups;

    wire [6:0] element = trim_write ? trim_element : fill_element;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            request_valid <= 1'b0;
            request_fill  <= 1'b0;
        end else begin
            request_valid <= trim_write || fill_step;
            request_fill  <= !trim_write;
        end

    always @(posedge core_clock) begin
        request_element <= element;
        request_value   <= trim_write ? trim_value : UNITY;
        for (group = 0; group < 8; group = group + 1)
            request_groups[group] <= active_next[{group[2:0], element[3:0]}];
    end

    wire request_active = request_groups[request_element[6:4]];

    reg        zero_write, one_write;
    reg [6:0]  write_element;
    reg [31:0] write_value;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            zero_write <= 1'b0;
            one_write  <= 1'b0;
        end else begin
            zero_write <= request_valid && (request_fill ? !request_active : request_active);
            one_write  <= request_valid && !request_fill && !request_active;
        end

    always @(posedge core_clock) begin
        write_element <= request_element;
        write_value   <= request_value;
    end

    always @(posedge core_clock)
        if (zero_write)
            bank_zero[write_element] <= write_value;

    always @(posedge core_clock)
        if (one_write)
            bank_one[write_element] <= write_value;

    // Calibration reads both banks and selects with the element's active
    // bit as it stood in the read cycle, looked up in two steps as above.
    // Both block RAM outputs are registered before the select, because
    // their clock-to-output time leaves no room for logic.
    reg [31:0] read_zero, read_one, held_zero, held_one;
    reg [7:0]  read_groups;
    reg [2:0]  read_group;
    reg        held_select;
    integer    slice;

    always @(posedge core_clock) begin
        read_zero   <= bank_zero[read_element];
        read_one    <= bank_one[read_element];
        for (slice = 0; slice < 8; slice = slice + 1)
            read_groups[slice] <= active[{slice[2:0], read_element[3:0]}];
        read_group  <= read_element[6:4];
        held_zero   <= read_zero;
        held_one    <= read_one;
        held_select <= read_groups[read_group];
    end

    assign read_value = held_select ? held_one : held_zero;
endmodule
`default_nettype wire
