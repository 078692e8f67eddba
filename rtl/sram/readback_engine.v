// Readback of the held ping for the packet engine. A request is checked
// against the held ping, its region and the region's length, and then the
// words are gathered into a 256-word buffer in wire byte order: samples from
// the held slot's bank, exponents from the ping store and context words from
// the sequencer. The answer always comes within 1 ms, so a bank that is reset
// or starved turns into status 4, and its late words are dropped by the bank.
`default_nettype none
module readback_engine #(
    parameter TIMEOUT_CYCLES = 100000
) (
    input  wire        core_clock,
    input  wire        core_reset,

    // packet engine, request held until done
    input  wire        readback_start,
    input  wire [1:0]  readback_region,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] readback_ping,      // hold register layout, bit 31 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] readback_offset,
    input  wire [8:0]  readback_count,
    output reg         readback_done,
    output reg  [3:0]  readback_status,
    input  wire [7:0]  readback_index,
    output reg  [31:0] readback_word,

    // sequencer
    input  wire [6:0]  start_count,
    input  wire        held_valid,
    input  wire [23:0] held_ping,
    input  wire        held_bank,
    input  wire        held_slot,
    input  wire [7:0]  held_record_cells,
    output wire [1:0]  context_read_slot,
    output wire [2:0]  context_read_index,
    input  wire [31:0] context_read_word,

    // ping store
    output wire [1:0]  exponent_readback_slot,
    output wire [6:0]  exponent_readback_cell,
    output wire [6:0]  exponent_readback_element,
    input  wire [3:0]  exponent_readback_value,

    // bank controllers, index 0 is bank A
    input  wire [1:0]  bank_ready,
    output reg  [1:0]  bank_readback_start,
    output reg  [1:0]  bank_readback_stop,
    output reg  [19:0] bank_readback_base,
    output reg  [8:0]  bank_readback_words,
    input  wire [1:0]  bank_readback_valid,
    input  wire [31:0] bank_readback_data_a,
    input  wire [31:0] bank_readback_data_b,
    input  wire [1:0]  bank_readback_parity_error
);
    localparam [16:0] TIMEOUT = TIMEOUT_CYCLES;

    localparam [3:0] STATUS_OK          = 4'd0;
    localparam [3:0] STATUS_RANGE       = 4'd2;
    localparam [3:0] STATUS_NOT_HELD    = 4'd4;
    localparam [3:0] STATUS_PARITY      = 4'd7;
    localparam [3:0] STATUS_OTHER_START = 4'd8;

    localparam [1:0] REGION_SAMPLES   = 2'd0;
    localparam [1:0] REGION_EXPONENTS = 2'd1;
    localparam [1:0] REGION_CONTEXT   = 2'd2;

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] MEASURE   = 3'd1;
    localparam [2:0] DECIDE    = 3'd2;
    localparam [2:0] SAMPLES   = 3'd3;
    localparam [2:0] EXPONENTS = 3'd4;
    localparam [2:0] CONTEXT   = 3'd5;
    localparam [2:0] ANSWER    = 3'd6;
    localparam [2:0] COMPARE   = 3'd7;

    reg [2:0] state;

    // request and held ping, taken at the start
    reg [1:0]  region;
    reg [31:0] offset;
    reg [8:0]  count;
    reg        start_matches;
    reg        ping_matches;
    reg        bank;
    reg        slot;
    reg [7:0]  record_cells;

    // checks
    reg [32:0] request_end;
    reg [20:0] region_words;
    reg        count_bad;
    reg        region_bad;
    reg        range_bad;

    // gathering
    reg [8:0]  issued;
    reg [1:0]  lane;
    reg [11:0] word_address;
    reg [8:0]  received;
    reg        parity_seen;
    reg [16:0] timer;

    wire timed_out  = timer == 17'd0;
    wire bank_alive = bank_ready[bank];

    // buffer write port
    reg        buffer_write;
    reg [7:0]  buffer_index;
    reg [31:0] buffer_data;

    // Sample words leave in the order I0, Q0, I1, Q1, which is the SRAM
    // word's bytes from the lowest up.
    wire [31:0] sample_word = bank ? bank_readback_data_b : bank_readback_data_a;
    wire        sample_valid = bank_readback_valid[bank];

    // Exponent reads take three cycles. Context words take two and are
    // registered once more here, so both arrive three cycles after the read.
    reg [2:0]  store_read_pipe;
    reg [2:0]  word_end_pipe;
    reg [23:0] exponent_word;
    reg [31:0] context_word;

    assign exponent_readback_slot    = {bank, slot};
    assign exponent_readback_cell    = word_address[11:5];
    assign exponent_readback_element = {word_address[4:0], lane};
    assign context_read_slot         = {bank, slot};
    assign context_read_index        = word_address[2:0];

    wire reading_store = (state == EXPONENTS || state == CONTEXT) && issued != count;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset) begin
            state               <= IDLE;
            readback_done       <= 1'b0;
            readback_status     <= STATUS_OK;
            bank_readback_start <= 2'b00;
            bank_readback_stop  <= 2'b00;
            buffer_write        <= 1'b0;
            store_read_pipe     <= 3'b000;
            word_end_pipe       <= 3'b000;
            issued              <= 9'd0;
            received            <= 9'd0;
            lane                <= 2'd0;
            parity_seen         <= 1'b0;
            timer               <= 17'd0;
        end else begin
            readback_done       <= 1'b0;
            bank_readback_start <= 2'b00;
            bank_readback_stop  <= 2'b00;
            buffer_write        <= 1'b0;

            if (state != IDLE && !timed_out)
                timer <= timer - 17'd1;

            // store reads in flight
            store_read_pipe <= {store_read_pipe[1:0], reading_store};
            word_end_pipe   <= {word_end_pipe[1:0], reading_store && (state == CONTEXT || lane == 2'd3)};

            case (state)
                IDLE:
                    if (readback_start) begin
                        state         <= MEASURE;
                        timer         <= TIMEOUT;
                        region        <= readback_region;
                        offset        <= readback_offset;
                        count         <= readback_count;
                        start_matches <= readback_ping[30:24] == start_count;
                        ping_matches  <= held_valid && readback_ping[23:0] == held_ping;
                        bank          <= held_bank;
                        slot          <= held_slot;
                        record_cells  <= held_record_cells;
                    end

                MEASURE: begin
                    state        <= COMPARE;
                    request_end  <= {1'b0, offset} + {24'd0, count};
                    count_bad    <= count == 9'd0 || count > 9'd256;
                    region_bad   <= region == 2'd3;
                    region_words <= region == REGION_SAMPLES   ? {1'b0, record_cells, 12'd0} :
                                    region == REGION_EXPONENTS ? {8'd0, record_cells, 5'd0} :
                                    region == REGION_CONTEXT   ? 21'd8 : 21'd0;
                end

                // The end of the request is compared a cycle after its sum,
                // because the two carry chains in one cycle missed core_clock
                // in the full route.
                COMPARE: begin
                    state     <= DECIDE;
                    range_bad <= request_end > {12'd0, region_words};
                end

                DECIDE: begin
                    issued       <= 9'd0;
                    received     <= 9'd0;
                    lane         <= 2'd0;
                    parity_seen  <= 1'b0;
                    word_address <= offset[11:0];
                    if (!start_matches) begin
                        state           <= ANSWER;
                        readback_status <= STATUS_OTHER_START;
                    end else if (count_bad || region_bad) begin
                        state           <= ANSWER;
                        readback_status <= STATUS_RANGE;
                    end else if (!ping_matches || !bank_alive) begin
                        state           <= ANSWER;
                        readback_status <= STATUS_NOT_HELD;
                    end else if (range_bad) begin
                        state           <= ANSWER;
                        readback_status <= STATUS_RANGE;
                    end else if (region == REGION_SAMPLES) begin
                        state                     <= SAMPLES;
                        bank_readback_start[bank] <= 1'b1;
                        bank_readback_base        <= {slot, offset[18:0]};
                        bank_readback_words       <= count;
                    end else if (region == REGION_EXPONENTS) begin
                        state <= EXPONENTS;
                    end else begin
                        state <= CONTEXT;
                    end
                end

                SAMPLES:
                    if (!bank_alive || timed_out) begin
                        state                    <= ANSWER;
                        readback_status          <= STATUS_NOT_HELD;
                        bank_readback_stop[bank] <= 1'b1;
                    end else if (sample_valid) begin
                        buffer_write <= 1'b1;
                        buffer_index <= received[7:0];
                        buffer_data  <= {sample_word[7:0], sample_word[15:8], sample_word[23:16], sample_word[31:24]};
                        parity_seen  <= parity_seen || bank_readback_parity_error[bank];
                        received     <= received + 9'd1;
                        if (received + 9'd1 == count) begin
                            state           <= ANSWER;
                            readback_status <= (parity_seen || bank_readback_parity_error[bank]) ?
                                               STATUS_PARITY : STATUS_OK;
                        end
                    end

                // four exponents per word, one read a cycle
                EXPONENTS: begin
                    if (reading_store) begin
                        lane <= lane + 2'd1;
                        if (lane == 2'd3) begin
                            issued       <= issued + 9'd1;
                            word_address <= word_address + 12'd1;
                        end
                    end
                    if (word_end_pipe[2]) begin
                        buffer_write <= 1'b1;
                        buffer_index <= received[7:0];
                        buffer_data  <= {exponent_word[23:0], 4'd0, exponent_readback_value};
                        received     <= received + 9'd1;
                        if (received + 9'd1 == count) begin
                            state           <= ANSWER;
                            readback_status <= STATUS_OK;
                        end
                    end
                end

                CONTEXT: begin
                    if (reading_store) begin
                        issued       <= issued + 9'd1;
                        word_address <= word_address + 12'd1;
                    end
                    if (word_end_pipe[2]) begin
                        buffer_write <= 1'b1;
                        buffer_index <= received[7:0];
                        buffer_data  <= context_word;
                        received     <= received + 9'd1;
                        if (received + 9'd1 == count) begin
                            state           <= ANSWER;
                            readback_status <= STATUS_OK;
                        end
                    end
                end

                ANSWER: begin
                    state         <= IDLE;
                    readback_done <= 1'b1;
                end

                default: state <= IDLE;
            endcase
        end

    // The first three exponents of a word are collected here, and the
    // fourth joins them on its way into the buffer.
    always @(posedge core_clock) begin
        context_word <= context_read_word;
        if (store_read_pipe[2])
            exponent_word <= {exponent_word[15:0], 4'd0, exponent_readback_value};
    end

    // 256 x 32 buffer, read two cycles after the index
    reg [31:0] buffer [0:255];
    reg [31:0] buffer_read;

    always @(posedge core_clock) begin
        if (buffer_write)
            buffer[buffer_index] <= buffer_data;
        buffer_read   <= buffer[readback_index];
        readback_word <= buffer_read;
    end
endmodule
`default_nettype wire
