// Calibration, block quantizer and corner turn.
//
// Every incoming sample is trimmed by its element's complex trim and written
// to one of two cell halves at element x 64 + sample, which turns the data
// element-major, while the element's peak magnitude is tracked. On the last
// sample of a cell the exponents are fixed and the half is queued for the
// readout, which rounds the cell to INT8 for the MAC and SRAM streams while
// the next cell fills the other half.
`default_nettype none
module block_quantizer (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        trim_write,
    input  wire [6:0]  trim_element,
    input  wire [31:0] trim_value,
    input  wire        ping_start,
    input  wire        ping_take,
    input  wire        sample_valid,
    input  wire [6:0]  sample_element,
    input  wire [12:0] sample_index,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    output wire        write_valid,
    output wire [31:0] write_data,
    input  wire        write_ready,
    output wire        x_valid,
    output wire [6:0]  x_cell,
    output wire [6:0]  x_element,
    output wire [5:0]  x_sample,
    output wire [7:0]  x_i,
    output wire [7:0]  x_q,
    output wire [3:0]  x_exponent,
    input  wire        x_ready,
    output wire        energy_valid,
    output wire [6:0]  energy_cell,
    output wire [51:0] energy_value,
    output reg         overrun
);
    // input register
    reg        in_valid;
    reg [6:0]  in_element;
    reg [12:0] in_index;
    reg [15:0] in_i, in_q;

    always @(posedge core_clock) begin
        in_element <= sample_element;
        in_index   <= sample_index;
        in_i       <= sample_i;
        in_q       <= sample_q;
    end

    // trims, two cycles after the input register
    wire [31:0] trim;

    quant_trim_store trims (
        .core_clock(core_clock), .core_reset(core_reset),
        .trim_write(trim_write), .trim_element(trim_element), .trim_value(trim_value),
        .swap(ping_start && ping_take), .read_element(in_element), .read_value(trim));

    // Sample fields ride along with the multiplier. Position k of each line
    // is the sample k cycles after the input register, and the calibrated
    // sample appears at 6.
    reg [5:0]   valid_line;
    reg [62:0]  element_line;
    reg [55:0]  index_line;            // cell half and sample, positions 1 to 8
    reg         half9;
    reg [31:0]  i_line, q_line;

    always @(posedge core_clock) begin
        element_line <= {element_line[55:0], in_element};
        index_line   <= {index_line[48:0], in_index[6:0]};
        half9        <= index_line[55];
        i_line       <= {i_line[15:0], in_i};
        q_line       <= {q_line[15:0], in_q};
    end

    wire signed [17:0] calibrated_i, calibrated_q;
    wire        [17:0] abs_i, abs_q;

    quant_calibrate calibrate (
        .core_clock(core_clock),
        .raw_i(i_line[31:16]), .raw_q(q_line[31:16]), .trim_i(trim[31:16]), .trim_q(trim[15:0]),
        .calibrated_i(calibrated_i), .calibrated_q(calibrated_q),
        .magnitude_i(abs_i), .magnitude_q(abs_q));

    // cell buffer write at 6, into the half of the cell's low bit
    wire        valid6   = valid_line[5];
    wire [6:0]  element5 = element_line[34:28];
    wire [6:0]  element6 = element_line[41:35];
    wire [6:0]  index6   = index_line[41:35];
    reg  [1:0]  half_full;
    reg         dropping;
    wire        collides = half_full[index6[6]];
    wire        store6   = valid6 && !dropping && !collides;

    wire [13:0] read_address;
    wire [35:0] read_data;

    quant_cell_buffer cells (
        .core_clock(core_clock),
        .write_enable(store6), .write_address({index6[6], element6, index6[5:0]}),
        .write_data({calibrated_i, calibrated_q}),
        .read_address(read_address), .read_data(read_data));

    // peak tracking, read from 5 and written at 8
    // An element comes back 128 beats after its last write, so the read
    // never meets the write and yosys need not guard against it.
    (* no_rw_check *)
    reg  [17:0] peaks [0:127];
    reg  [17:0] peak_read, old_peak, magnitude7, peak8;
    reg         store7, store8;
    wire [5:0]  sample7  = index_line[47:42];
    wire [6:0]  element8 = element_line[55:49];
    wire [5:0]  sample8  = index_line[54:49];

    always @(posedge core_clock) begin
        peak_read  <= peaks[element5];
        old_peak   <= peak_read;
        magnitude7 <= (abs_i > abs_q) ? abs_i : abs_q;
        peak8      <= (sample7 == 6'd0 || magnitude7 > old_peak) ? magnitude7 : old_peak;
        if (store8)
            peaks[element8] <= peak8;
    end

    // exponent of the element at the last sample of the cell, 10
    reg  [11:0] fits9;
    reg  [3:0]  exponent10;
    reg  [7:0]  exponent_address10;
    reg         last9, complete9, exponent_write10, complete10;
    wire [6:0]  element9 = element_line[62:56];

    integer s;

    always @(posedge core_clock) begin
        for (s = 0; s < 12; s = s + 1)
            fits9[s] <= {1'b0, peak8} <= (19'd127 << s);
        exponent10 <= 4'd11;
        for (s = 11; s >= 0; s = s - 1)
            if (fits9[s])
                exponent10 <= s[3:0];
        exponent_address10 <= {half9, element9};
    end

    (* no_rw_check *)
    reg  [3:0] exponents [0:255];
    reg  [3:0] exponent_read;
    wire [7:0] exponent_address;

    always @(posedge core_clock) begin
        if (exponent_write10)
            exponents[exponent_address10] <= exponent10;
        exponent_read <= exponents[exponent_address];
    end

    // cell order and overrun
    reg  [6:0]  half_cell [0:1];
    reg  [59:0] cell_line;               // cell bits 6:1, positions 1 to 10
    reg         read_half;
    wire        released;
    wire [6:0]  cell10 = {cell_line[59:54], exponent_address10[7]};

    always @(posedge core_clock)
        cell_line <= {cell_line[53:0], in_index[12:7]};

    always @(posedge core_clock)
        if (complete10)
            half_cell[cell10[0]] <= cell10;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            in_valid         <= 1'b0;
            valid_line       <= 6'd0;
            store7           <= 1'b0;
            store8           <= 1'b0;
            last9            <= 1'b0;
            complete9        <= 1'b0;
            exponent_write10 <= 1'b0;
            complete10       <= 1'b0;
            half_full        <= 2'b00;
            dropping         <= 1'b0;
            overrun          <= 1'b0;
            read_half        <= 1'b0;
        end else begin
            in_valid         <= sample_valid;
            valid_line       <= {valid_line[4:0], in_valid};
            store7           <= store6;
            store8           <= store7;
            last9            <= store8 && sample8 == 6'd63;
            complete9        <= store8 && sample8 == 6'd63 && element8 == 7'd127;
            exponent_write10 <= last9;
            complete10       <= complete9;
            overrun          <= 1'b0;

            if (valid6 && !dropping && collides) begin
                dropping <= 1'b1;
                overrun  <= 1'b1;
            end

            // Halves are read in the order their cells completed. The first
            // cell after a ping start may sit in either half.
            if (released) begin
                half_full[read_half] <= 1'b0;
                read_half            <= ~read_half;
            end
            if (complete10) begin
                half_full[cell10[0]] <= 1'b1;
                if (half_full == 2'b00 || (released && half_full == (2'b01 << read_half)))
                    read_half <= cell10[0];
            end

            if (ping_start) begin
                in_valid         <= 1'b0;
                valid_line       <= 6'd0;
                store7           <= 1'b0;
                store8           <= 1'b0;
                last9            <= 1'b0;
                complete9        <= 1'b0;
                exponent_write10 <= 1'b0;
                complete10       <= 1'b0;
                half_full        <= 2'b00;
                dropping         <= 1'b0;
                read_half        <= 1'b0;
            end
        end

    // readout
    quant_readout readout (
        .core_clock(core_clock), .core_reset(core_reset), .clear(ping_start),
        .start(half_full[read_half] && !released), .start_half(read_half),
        .start_cell(half_cell[read_half]),
        .released(released),
        .read_address(read_address), .read_data(read_data),
        .exponent_address(exponent_address), .exponent(exponent_read),
        .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
        .x_valid(x_valid), .x_cell(x_cell), .x_element(x_element), .x_sample(x_sample),
        .x_i(x_i), .x_q(x_q), .x_exponent(x_exponent), .x_ready(x_ready),
        .energy_valid(energy_valid), .energy_cell(energy_cell), .energy_value(energy_value));
endmodule
`default_nettype wire
