// ECP5 DP16KD block RAM model for netlist simulation
//
// yosys ships DP16KD only as a blackbox. This model covers the configurations
// that synth_ecp5 writes and stops the simulation on any other.
//
// A port that reads a word in the same clock edge as the other port writes
// it gets unknown data, because yosys's RAM library for the device promises
// nothing for that case. Verilator turns the unknown into a random value, so
// a design that depends on such a read should fail its checks. To show that
// no such read is used, two runs give it the old word and the inverted old
// word, and the hash of every flip-flop and block RAM word of the netlist
// must be the same in both.
`timescale 1ps/1ps
`default_nettype none

module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    // verilator lint_off UNUSEDPARAM
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0;
    parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0;
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0;
    parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0;
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0;
    parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0;
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0;
    parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0;
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0;
    parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0;
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0;
    parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0;
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0;
    parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0;
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0;
    parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0;
    // verilator lint_on UNUSEDPARAM

    localparam WIDE = DATA_WIDTH_A == 36;

    function automatic legal_width(input integer width);
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    initial begin
        if (WIDE ? DATA_WIDTH_B != 36 : !legal_width(DATA_WIDTH_A) || DATA_WIDTH_B != DATA_WIDTH_A)
            $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD %m: chip select decode not modelled");
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: register mode not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: reset mode %0s not modelled", RESETMODE);
        if (!WIDE && ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" &&
                       WRITEMODE_A != "READBEFOREWRITE") ||
                      (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" &&
                       WRITEMODE_B != "READBEFOREWRITE")))
            $fatal(1, "DP16KD %m: write mode not modelled");
    end

    // storage as 1,024 words of 18 bits, the layout of INITVAL
    reg [17:0] memory [0:1023];

    function automatic [319:0] initial_row(input [5:0] index);
        case (index)
            6'h00: initial_row = INITVAL_00;
            6'h01: initial_row = INITVAL_01;
            6'h02: initial_row = INITVAL_02;
            6'h03: initial_row = INITVAL_03;
            6'h04: initial_row = INITVAL_04;
            6'h05: initial_row = INITVAL_05;
            6'h06: initial_row = INITVAL_06;
            6'h07: initial_row = INITVAL_07;
            6'h08: initial_row = INITVAL_08;
            6'h09: initial_row = INITVAL_09;
            6'h0A: initial_row = INITVAL_0A;
            6'h0B: initial_row = INITVAL_0B;
            6'h0C: initial_row = INITVAL_0C;
            6'h0D: initial_row = INITVAL_0D;
            6'h0E: initial_row = INITVAL_0E;
            6'h0F: initial_row = INITVAL_0F;
            6'h10: initial_row = INITVAL_10;
            6'h11: initial_row = INITVAL_11;
            6'h12: initial_row = INITVAL_12;
            6'h13: initial_row = INITVAL_13;
            6'h14: initial_row = INITVAL_14;
            6'h15: initial_row = INITVAL_15;
            6'h16: initial_row = INITVAL_16;
            6'h17: initial_row = INITVAL_17;
            6'h18: initial_row = INITVAL_18;
            6'h19: initial_row = INITVAL_19;
            6'h1A: initial_row = INITVAL_1A;
            6'h1B: initial_row = INITVAL_1B;
            6'h1C: initial_row = INITVAL_1C;
            6'h1D: initial_row = INITVAL_1D;
            6'h1E: initial_row = INITVAL_1E;
            6'h1F: initial_row = INITVAL_1F;
            6'h20: initial_row = INITVAL_20;
            6'h21: initial_row = INITVAL_21;
            6'h22: initial_row = INITVAL_22;
            6'h23: initial_row = INITVAL_23;
            6'h24: initial_row = INITVAL_24;
            6'h25: initial_row = INITVAL_25;
            6'h26: initial_row = INITVAL_26;
            6'h27: initial_row = INITVAL_27;
            6'h28: initial_row = INITVAL_28;
            6'h29: initial_row = INITVAL_29;
            6'h2A: initial_row = INITVAL_2A;
            6'h2B: initial_row = INITVAL_2B;
            6'h2C: initial_row = INITVAL_2C;
            6'h2D: initial_row = INITVAL_2D;
            6'h2E: initial_row = INITVAL_2E;
            6'h2F: initial_row = INITVAL_2F;
            6'h30: initial_row = INITVAL_30;
            6'h31: initial_row = INITVAL_31;
            6'h32: initial_row = INITVAL_32;
            6'h33: initial_row = INITVAL_33;
            6'h34: initial_row = INITVAL_34;
            6'h35: initial_row = INITVAL_35;
            6'h36: initial_row = INITVAL_36;
            6'h37: initial_row = INITVAL_37;
            6'h38: initial_row = INITVAL_38;
            6'h39: initial_row = INITVAL_39;
            6'h3A: initial_row = INITVAL_3A;
            6'h3B: initial_row = INITVAL_3B;
            6'h3C: initial_row = INITVAL_3C;
            6'h3D: initial_row = INITVAL_3D;
            6'h3E: initial_row = INITVAL_3E;
            6'h3F: initial_row = INITVAL_3F;
        endcase
    endfunction

    integer     word;
    reg [319:0] row;

    initial
        for (word = 0; word < 1024; word = word + 1) begin
            row = initial_row(word[9:4]);
            memory[word] = row[(word % 16) * 20 +: 18];
        end

    // port pins
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                             ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                             ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
    wire sync_reset_a = RESETMODE == "SYNC" && RSTA;
    wire sync_reset_b = RESETMODE == "SYNC" && RSTB;

    // address decode
    // Narrow words sit in the two 9-bit halves of a stored word, with the
    // ninth bit of each half unused below 9 bits.
    function automatic [9:0] word_of(input [13:0] address);
        word_of = WIDE ? {address[13:5], 1'b0} : address[13:4];
    endfunction

    function automatic [17:0] lane_mask(input [13:0] address, input integer width);
        reg [17:0] field;
        integer    offset;
        begin
            field = (width >= 18) ? 18'h3FFFF : (18'd1 << width) - 18'd1;
            case (width)
                1:       offset = address[3] * 9 + address[2:0];
                2:       offset = address[3] * 9 + address[2:1] * 2;
                4:       offset = address[3] * 9 + address[2] * 4;
                9:       offset = address[3] * 9;
                default: offset = 0;
            endcase
            lane_mask = field << offset;
        end
    endfunction

    function automatic [4:0] lane_offset(input [13:0] address, input integer width);
        case (width)
            1:       lane_offset = address[3] * 9 + address[2:0];
            2:       lane_offset = address[3] * 9 + address[2:1] * 2;
            4:       lane_offset = address[3] * 9 + address[2] * 4;
            9:       lane_offset = address[3] * 9;
            default: lane_offset = 0;
        endcase
    endfunction

    // write masks, with the byte enables on the low address pins at 18 and 36 bits
    wire [9:0]  word_a = word_of(address_a);
    wire [9:0]  word_b = word_of(address_b);
    wire [17:0] write_mask_a = (DATA_WIDTH_A >= 18) ? {{9{address_a[1]}}, {9{address_a[0]}}} :
                                                       lane_mask(address_a, DATA_WIDTH_A);
    wire [17:0] write_mask_high = {{9{address_a[3]}}, {9{address_a[2]}}};
    wire [17:0] write_mask_b = (DATA_WIDTH_B >= 18) ? {{9{address_b[1]}}, {9{address_b[0]}}} :
                                                       lane_mask(address_b, DATA_WIDTH_B);
    wire [17:0] placed_a = data_a << lane_offset(address_a, DATA_WIDTH_A);
    wire [17:0] placed_b = data_b << lane_offset(address_b, DATA_WIDTH_B);
    wire [17:0] read_mask_a = (DATA_WIDTH_A >= 18) ? 18'h3FFFF : (18'd1 << DATA_WIDTH_A) - 18'd1;
    wire [17:0] read_mask_b = (DATA_WIDTH_B >= 18) ? 18'h3FFFF : (18'd1 << DATA_WIDTH_B) - 18'd1;
    wire [4:0]  shift_a = lane_offset(address_a, DATA_WIDTH_A);
    wire [4:0]  shift_b = lane_offset(address_b, DATA_WIDTH_B);

    // edge times of each clock, so that either port can tell whether the
    // other one has an edge in the same time step
    longint rise_a = -1, fall_a = -1, rise_b = -1, fall_b = -1;

    always @(negedge clock_a) fall_a = $time;
    always @(negedge clock_b) fall_b = $time;

    // A write with every byte enable low leaves the word alone.
    wire writing_a = CEA && select_a && WEA && (write_mask_a != 18'd0 || (WIDE && write_mask_high != 18'd0));
    wire writing_b = !WIDE && CEB && select_b && WEB && write_mask_b != 18'd0;
    wire same_word = word_a == word_b && shift_a == shift_b;

    reg  [35:0] latch_a, latch_b, output_a, output_b;

    // collision data and the state hash runs
    //   +dp16kd_collision=old       the word before the write, as the RTL reads it
    //   +dp16kd_collision=inverted  that word inverted
    //   +dp16kd_collision_match=TEXT  only in RAMs whose path contains TEXT, old elsewhere
    //   +dp16kd_collision_skip=TEXT   old in RAMs whose path contains TEXT
    //   +dp16kd_log_collisions      print every colliding read, not only the first
    //   +dp16kd_invert_read=TEXT +dp16kd_invert_after_us=T +dp16kd_invert_reads=N
    //                               invert N plain reads (1 if not given) of a matching RAM from T
    //   +signature_interval_us=N    print the state hash every N us
    string           collision_mode = "unknown";
    string           collision_match = "";
    bit              log_collisions = 1'b0;
    string           invert_match = "";
    longint          invert_after = 0;
    longint          invert_left = 1;
    bit              invert_done = 1'b0;
    longint unsigned owner;
    longint          collisions_a = 0, collisions_b = 0;
    longint          first_a = -1, first_b = -1, last_a = -1, last_b = -1;
    bit              reporter = 1'b0;

    initial begin
        longint interval_us;
        owner = netlist_signature::name_hash($sformatf("%m"));
        void'($value$plusargs("dp16kd_collision=%s", collision_mode));
        if (collision_mode != "unknown" && collision_mode != "old" && collision_mode != "inverted")
            $fatal(1, "DP16KD: +dp16kd_collision=%0s is not unknown, old or inverted", collision_mode);
        if ($value$plusargs("dp16kd_collision_match=%s", collision_match) &&
                !contains($sformatf("%m"), collision_match))
            collision_mode = "old";
        if ($value$plusargs("dp16kd_collision_skip=%s", collision_match) &&
                contains($sformatf("%m"), collision_match))
            collision_mode = "old";
        log_collisions = $test$plusargs("dp16kd_log_collisions");
        if ($value$plusargs("dp16kd_invert_read=%s", invert_match)) begin
            void'($value$plusargs("dp16kd_invert_after_us=%d", invert_after));
            void'($value$plusargs("dp16kd_invert_reads=%d", invert_left));
            invert_after = invert_after * 1_000_000;
            if (!contains($sformatf("%m"), invert_match))
                invert_done = 1'b1;
        end else begin
            invert_done = 1'b1;
        end
        if (!netlist_signature::reporter_taken) begin
            netlist_signature::reporter_taken = 1'b1;
            reporter = 1'b1;
            if ($value$plusargs("signature_interval_us=%d", interval_us) && interval_us > 0)
                forever begin
                    #(interval_us * 1_000_000);
                    $display("[%0t] netlist state %016h", $time, netlist_signature::state);
                end
        end
    end

    function automatic bit contains(input string text, input string part);
        for (int index = 0; index + part.len() <= text.len(); index++)
            if (text.substr(index, index + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // the word a colliding read returns
    function automatic [35:0] collision_word(input [35:0] old_word);
        if (collision_mode == "old")
            return old_word;
        if (collision_mode == "inverted")
            return ~old_word;
        return 36'bx;
    endfunction

    function automatic [35:0] planted(input [35:0] word);
        if (invert_done || $time < invert_after)
            return word;
        invert_left = invert_left - 1;
        invert_done = invert_left <= 0;
        if (invert_done)
            $display("[%0t] DP16KD %m: last read inverted for the state check", $time);
        return ~word;
    endfunction

    final begin
        if (collisions_a > 0)
            $display("DP16KD %m: port A read %0d words in the edge that port B wrote them, first at %0d ps, last at %0d ps",
                     collisions_a, first_a, last_a);
        if (collisions_b > 0)
            $display("DP16KD %m: port B read %0d words in the edge that port A wrote them, first at %0d ps, last at %0d ps",
                     collisions_b, first_b, last_b);
        if (reporter)
            $display("netlist state %016h after %0d changes", netlist_signature::state,
                     netlist_signature::changes);
    end

    // port A
    always @(posedge clock_a or posedge async_reset_a) begin : port_a
        reg [35:0] next_latch;
        reg [17:0] next_word;
        reg [17:0] next_high;
        rise_a = $time;
        next_latch = latch_a;
        if (async_reset_a || sync_reset_a) begin
            next_latch = 36'd0;
            output_a <= 36'd0;
        end else begin
            if (CEA && select_a) begin
                if (WIDE) begin
                    if (WEA) begin
                        next_word = (memory[word_a] & ~write_mask_a) | (data_a & write_mask_a);
                        next_high = (memory[word_a + 10'd1] & ~write_mask_high) | (data_b & write_mask_high);
                        netlist_signature::change(owner + {54'd0, word_a},
                                                  {28'd0, memory[word_a + 10'd1], memory[word_a]},
                                                  {28'd0, next_high, next_word});
                        memory[word_a]         <= next_word;
                        memory[word_a + 10'd1] <= next_high;
                    end
                end else if (WEA) begin
                    next_word = (memory[word_a] & ~write_mask_a) | (placed_a & write_mask_a);
                    netlist_signature::change(owner + {54'd0, word_a}, {46'd0, memory[word_a]},
                                              {46'd0, next_word});
                    memory[word_a] <= next_word;
                    if (WRITEMODE_A == "WRITETHROUGH")
                        next_latch = {18'd0, data_a & read_mask_a};
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        next_latch = {18'd0, (memory[word_a] >> shift_a) & read_mask_a};
                end else if (writing_b && same_word && clock_b && (rise_b == $time || fall_b >= rise_b)) begin
                    next_latch = collision_word({18'd0, (memory[word_a] >> shift_a) & read_mask_a});
                    if (collisions_a == 0 || log_collisions)
                        $display("[%0t] DP16KD %m: word %0d read and written in one edge, read data unknown",
                                 $time, word_a);
                    collisions_a = collisions_a + 1;
                    if (first_a < 0)
                        first_a = $time;
                    last_a = $time;
                end else begin
                    next_latch = planted({18'd0, (memory[word_a] >> shift_a) & read_mask_a});
                end
            end
            if (OCEA)
                output_a <= latch_a;
        end
        latch_a <= next_latch;
    end

    // port B
    always @(posedge clock_b or posedge async_reset_b) begin : port_b
        reg [35:0] next_latch;
        reg [17:0] next_word;
        rise_b = $time;
        next_latch = latch_b;
        if (async_reset_b || sync_reset_b) begin
            next_latch = 36'd0;
            output_b <= 36'd0;
        end else begin
            if (CEB && select_b) begin
                if (!WIDE && WEB) begin
                    next_word = (memory[word_b] & ~write_mask_b) | (placed_b & write_mask_b);
                    netlist_signature::change(owner + {54'd0, word_b}, {46'd0, memory[word_b]},
                                              {46'd0, next_word});
                    memory[word_b] <= next_word;
                    if (WRITEMODE_B == "WRITETHROUGH")
                        next_latch = {18'd0, data_b & read_mask_b};
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        next_latch = {18'd0, (memory[word_b] >> shift_b) & read_mask_b};
                end else if (writing_a && same_word && clock_a && (rise_a == $time || fall_a >= rise_a)) begin
                    next_latch = collision_word(WIDE ? {memory[word_b + 10'd1], memory[word_b]} :
                                                       {18'd0, (memory[word_b] >> shift_b) & read_mask_b});
                    if (collisions_b == 0 || log_collisions)
                        $display("[%0t] DP16KD %m: word %0d read and written in one edge, read data unknown",
                                 $time, word_b);
                    collisions_b = collisions_b + 1;
                    if (first_b < 0)
                        first_b = $time;
                    last_b = $time;
                end else if (WIDE) begin
                    next_latch = planted({memory[word_b + 10'd1], memory[word_b]});
                end else begin
                    next_latch = planted({18'd0, (memory[word_b] >> shift_b) & read_mask_b});
                end
            end
            if (OCEB)
                output_b <= latch_b;
        end
        latch_b <= next_latch;
    end

    // outputs, the 36-bit read shared over both ports
    wire [35:0] read_a = REGMODE_A == "OUTREG" ? output_a : latch_a;
    wire [35:0] read_b = REGMODE_B == "OUTREG" ? output_b : latch_b;
    wire [17:0] out_a = WIDE ? read_b[17:0] : read_a[17:0];
    wire [17:0] out_b = WIDE ? read_b[35:18] : read_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
endmodule

`default_nettype wire
