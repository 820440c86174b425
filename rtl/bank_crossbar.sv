// Bank crossbar
module bank_crossbar
    import csr_pkg::*;
(
    input  logic                                   test_mode,

    input  logic [VALUE_BANKS-1:0]                 writer_write,
    input  logic [VALUE_BANKS*VALUE_ADDR_BITS-1:0] writer_address,
    input  logic [VALUE_BANKS*WORD_BITS-1:0]       writer_data,
    input  logic [READERS-1:0]                     bank_select    [VALUE_BANKS],
    input  logic [VALUE_ADDR_BITS-1:0]             reader_address [READERS],
    input  logic [VALUE_BANKS-1:0]                 reader_bank    [READERS],
    output logic [WORD_BITS-1:0]                   reader_data    [READERS],

    input  logic [1:0]                             pointer_write,
    input  logic [POINTER_ADDR_BITS-1:0]           pointer_write_address,
    input  logic [POINTER_BITS-1:0]                pointer_write_data,
    input  logic [1:0]                             pointer_read,
    input  logic [2*POINTER_ADDR_BITS-1:0]         pointer_read_address,
    output logic [2*POINTER_BITS-1:0]              pointer_read_data,

    output logic [VALUE_BANKS-1:0]                 value_ce,
    output logic [VALUE_BANKS-1:0]                 value_we,
    output logic [VALUE_ADDR_BITS-1:0]             value_address  [VALUE_BANKS],
    output logic [WORD_BITS-1:0]                   value_data     [VALUE_BANKS],
    input  logic [WORD_BITS-1:0]                   value_read     [VALUE_BANKS],

    output logic [POINTER_BANKS-1:0]               pointer_ce,
    output logic [POINTER_BANKS-1:0]               pointer_we,
    output logic [POINTER_ADDR_BITS-1:0]           pointer_address [POINTER_BANKS],
    output logic [POINTER_WORD_BITS-1:0]           pointer_data    [POINTER_BANKS],
    input  logic [POINTER_WORD_BITS-1:0]           pointer_read_word [POINTER_BANKS]
);

    // Steer the writer or the granted reader onto each value bank
    always_comb begin
        for (int b = 0; b < VALUE_BANKS; b++) begin
            value_ce[b] = !test_mode && (writer_write[b] || (|bank_select[b]));
            value_we[b] = writer_write[b];
            value_data[b] = writer_data[WORD_BITS*b +: WORD_BITS];
            if (writer_write[b]) begin
                value_address[b] = writer_address[VALUE_ADDR_BITS*b +: VALUE_ADDR_BITS];
            end else begin
                value_address[b] = '0;
                for (int r = 0; r < READERS; r++) begin
                    if (bank_select[b][r])
                        value_address[b] = value_address[b] | reader_address[r];
                end
            end
        end
    end

    // Return each reader the word of the bank it read
    always_comb begin
        for (int r = 0; r < READERS; r++) begin
            reader_data[r] = '0;
            for (int b = 0; b < VALUE_BANKS; b++) begin
                if (reader_bank[r][b])
                    reader_data[r] = reader_data[r] | value_read[b];
            end
        end
    end

    // Pointer pairs: word A in the even bank, word B in the odd bank
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int h = 0; h < 2; h++) begin
                pointer_ce[2*p+h] = !test_mode && (pointer_write[p] || pointer_read[p]);
                pointer_we[2*p+h] = pointer_write[p];
                pointer_data[2*p+h] = pointer_write_data[POINTER_WORD_BITS*h +: POINTER_WORD_BITS];
                if (pointer_write[p])
                    pointer_address[2*p+h] = pointer_write_address;
                else
                    pointer_address[2*p+h] = pointer_read_address[POINTER_ADDR_BITS*p +: POINTER_ADDR_BITS];
                pointer_read_data[POINTER_BITS*p + POINTER_WORD_BITS*h +: POINTER_WORD_BITS] = pointer_read_word[2*p+h];
            end
        end
    end

endmodule
