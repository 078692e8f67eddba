// SRAM pad registers of one bank, all on sram_clock
`default_nettype none
module bank_pads #(
    parameter CLOCK_DELAY_STEPS = 100
) (
    input  wire        sram_clock,
    input  wire        reset,                 // synchronous to sram_clock

    // command, registered into the pads on the next edge
    input  wire        command_valid,
    input  wire        command_write,
    input  wire [19:0] command_address,
    input  wire        reading,

    // write data, two edges after its command reached the pads
    input  wire        drive,
    input  wire [31:0] drive_data,

    // read capture, every edge
    output wire [35:0] captured,

    output wire        pad_clock,
    output wire [19:0] pad_address,
    inout  wire [35:0] pad_data,
    output wire        pad_chip_enable_n,
    output wire        pad_write_enable_n,
    output wire        pad_advance_n,
    output wire        pad_clock_enable_n,
    output wire        pad_output_enable_n,
    output wire [3:0]  pad_byte_write_n
);
    // The forwarded clock is inverted and then delayed by 2.5 ns in the
    // output delay of its own I/O cell, so the SRAM samples 7.5 ns after the
    // pads change. In phase, its hold time would fail at the SRAM pins.
    wire inverted_clock;

    ODDRX1F clock_forward (.SCLK(sram_clock), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(inverted_clock));

`ifdef SYNTHESIS
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY_STEPS)) clock_delay (
        .A(inverted_clock), .Z(pad_clock));
`else
    // 25 ps per step, as the timing budget assumes
    assign #(CLOCK_DELAY_STEPS * 25ps) pad_clock = inverted_clock;
`endif

    // control and address
    (* syn_useioff = 1 *) reg [19:0] address_q;
    (* syn_useioff = 1 *) reg        chip_enable_n_q;
    (* syn_useioff = 1 *) reg        write_enable_n_q;
    (* syn_useioff = 1 *) reg        output_enable_n_q;

    // Every pad register starts deselected, because the SRAM clock can run
    // before the first reset edge reaches the pads.
    initial begin
        address_q         = 20'd0;
        chip_enable_n_q   = 1'b1;
        write_enable_n_q  = 1'b1;
        output_enable_n_q = 1'b1;
    end

    // reads on the pads, newest first
    // A pad register that also fed the fabric could not sit in its I/O cell,
    // so the read on the pads is registered again from the command.
    reg       read_on_pads;
    reg [2:0] read_history;

    initial begin
        read_on_pads = 1'b0;
        read_history = 3'd0;
    end

    always @(posedge sram_clock) begin
        read_on_pads <= !reset && command_valid && !command_write;
        read_history <= {read_history[1:0], read_on_pads};
    end

    // The pad reset is synchronous, so an SRAM pin never changes between
    // two clock edges, also when a reset begins. Output enable stays on
    // through a reset until the reads already in the SRAM's pipeline have
    // left it, because the SRAM still drives their words.
    always @(posedge sram_clock)
        if (reset) begin
            address_q         <= 20'd0;
            chip_enable_n_q   <= 1'b1;
            write_enable_n_q  <= 1'b1;
            output_enable_n_q <= !read_on_pads && read_history == 3'd0;
        end else begin
            address_q         <= command_address;
            chip_enable_n_q   <= !command_valid;
            write_enable_n_q  <= !(command_valid && command_write);
            output_enable_n_q <= !reading;
        end

    // Every data pin keeps its own output, tristate and input register so
    // that each one can sit in its I/O cell. All three share the reset.
    wire [35:0] parity_word = {^drive_data[31:24], ^drive_data[23:16], ^drive_data[15:8], ^drive_data[7:0],
                               drive_data};

    wire release_bus = !drive;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : data_bit
            (* syn_useioff = 1 *) reg out_q;
            (* syn_useioff = 1 *) reg in_q;
            wire pad_in;

            initial begin
                out_q = 1'b0;
                in_q  = 1'b0;
            end

            always @(posedge sram_clock)
                if (reset) begin
                    out_q <= 1'b0;
                    in_q  <= 1'b0;
                end else begin
                    out_q <= parity_word[bit_index];
                    in_q  <= pad_in;
                end

            // The 36 tristate flops share one input, and yosys would merge
            // inferred copies into one flop that no I/O cell can hold. Each
            // pin therefore gets its own flop primitive, wired straight to
            // the T input of its buffer so that no inverter sits between.
            // Its unused inputs stay unconnected, because nextpnr 0.11.1
            // crashed while packing copies with constant inputs beside the
            // clock's output delay.
`ifdef SYNTHESIS
            wire tristate_q;

            (* syn_useioff = 1 *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                         .SRMODE("LSR_OVER_CE"), .REGSET("SET"))
                tristate_flop (.CLK(sram_clock), .LSR(reset), .DI(release_bus), .Q(tristate_q));

            BB data_buffer (.I(out_q), .T(tristate_q), .O(pad_in), .B(pad_data[bit_index]));
`else
            reg tristate_q;

            initial tristate_q = 1'b1;

            always @(posedge sram_clock)
                if (reset)
                    tristate_q <= 1'b1;
                else
                    tristate_q <= release_bus;

            assign pad_data[bit_index] = tristate_q ? 1'bz : out_q;
            assign pad_in = pad_data[bit_index];
`endif

            assign captured[bit_index] = in_q;
        end
    endgenerate

    assign pad_address         = address_q;
    assign pad_chip_enable_n   = chip_enable_n_q;
    assign pad_write_enable_n  = write_enable_n_q;
    assign pad_output_enable_n = output_enable_n_q;

    // Every access loads a new address and writes whole words, so these
    // controls are tied and need no register.
    assign pad_advance_n      = 1'b0;
    assign pad_clock_enable_n = 1'b0;
    assign pad_byte_write_n   = 4'h0;
endmodule
`default_nettype wire
