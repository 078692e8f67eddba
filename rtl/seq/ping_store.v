// Exponents and cell energies of the four slots, in block RAM
`default_nettype none
module ping_store (
    input  wire        core_clock,
    input  wire        core_reset,

    input  wire        exponent_write,
    input  wire [1:0]  exponent_slot,
    input  wire [6:0]  exponent_cell,
    input  wire [6:0]  exponent_element,
    input  wire [3:0]  exponent_value,

    input  wire        energy_write,
    input  wire [1:0]  energy_slot,
    input  wire [6:0]  energy_cell,
    input  wire [51:0] energy_value,

    input  wire [1:0]  exponent_read_slot,
    input  wire [6:0]  exponent_read_cell,
    input  wire [6:0]  exponent_read_element,
    output reg  [3:0]  exponent_read_value,

    // readback of the held slot, which is never written while it is held
    input  wire [1:0]  exponent_readback_slot,
    input  wire [6:0]  exponent_readback_cell,
    input  wire [6:0]  exponent_readback_element,
    output reg  [3:0]  exponent_readback_value,    // three cycles after the address

    input  wire [1:0]  energy_read_slot,
    input  wire [6:0]  energy_read_cell,
    output reg  [51:0] energy_read_value
);
    // Exponents, one 16K x 1 memory per slot and bit, so that no block RAM
    // output needs a select. A memory that is not addressed resets its read
    // register to zero, and the four slots combine with an OR. The readback
    // reads through the write port of its slot's memories, because a held
    // slot is never written, so the MAC array keeps its own port.
    wire [3:0] slot_words [0:3];
    wire [3:0] readback_words [0:3];

    // Writes are registered first, because the write strobe comes from the
    // MAC array's x handshake and each memory's address is shared with the
    // readback. A slot being written is neither a partner nor held, so the
    // cycle of delay is never seen by a read.
    reg        store_write;
    reg [1:0]  store_slot;
    reg [13:0] store_address;
    reg [3:0]  store_value;

    always @(posedge core_clock) begin
        store_slot    <= exponent_slot;
        store_address <= {exponent_cell, exponent_element};
        store_value   <= exponent_value;
    end

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            store_write <= 1'b0;
        else
            store_write <= exponent_write;

    genvar slot, bit_index;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : exponent_slot_memory
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : exponent_bit
                (* no_rw_check *) reg exponents [0:16383];
                reg word;
                reg readback_word;

                wire        writing       = store_write && store_slot == slot;
                wire [13:0] write_address = writing ? store_address :
                                                      {exponent_readback_cell, exponent_readback_element};

                always @(posedge core_clock) begin
                    if (writing)
                        exponents[write_address] <= store_value[bit_index];
                    if (exponent_readback_slot != slot)
                        readback_word <= 1'b0;
                    else
                        readback_word <= exponents[write_address];
                    if (exponent_read_slot != slot)
                        word <= 1'b0;
                    else
                        word <= exponents[{exponent_read_cell, exponent_read_element}];
                end

                assign slot_words[slot][bit_index]     = word;
                assign readback_words[slot][bit_index] = readback_word;
            end
        end
    endgenerate

    // The readback port has one more register behind each block RAM,
    // because its RAMs lie far apart and the MAC array's port takes the
    // places beside them.
    reg [3:0] readback_words_q [0:3];

    always @(posedge core_clock) begin
        exponent_read_value     <= slot_words[0] | slot_words[1] | slot_words[2] | slot_words[3];
        readback_words_q[0]     <= readback_words[0];
        readback_words_q[1]     <= readback_words[1];
        readback_words_q[2]     <= readback_words[2];
        readback_words_q[3]     <= readback_words[3];
        exponent_readback_value <= readback_words_q[0] | readback_words_q[1] | readback_words_q[2] |
                                   readback_words_q[3];
    end

    // energies, 512 x 52
    (* no_rw_check *) reg [51:0] energies [0:511];
    reg [51:0] energy_word;

    always @(posedge core_clock) begin
        if (energy_write)
            energies[{energy_slot, energy_cell}] <= energy_value;
        energy_word       <= energies[{energy_read_slot, energy_read_cell}];
        energy_read_value <= energy_word;
    end

    // Nothing else here is reset. Only the cells of a complete slot are
    // read, and its ping has written every one of them.
endmodule
`default_nettype wire
