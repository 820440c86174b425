// Slice package
package csr_pkg;

    // Row readers per slice
    localparam int READERS = 4;
    localparam int READER_BITS = (READERS > 2) ? 2 : 1;

    // Ingest beat
    localparam int LANES = 32;
    localparam int BEAT_BITS = 256;

    // Entry and word formats
    localparam int ENTRY_BITS = 16;
    localparam int WORD_ENTRIES = 8;
    localparam int WORD_BITS = 128;
    localparam int WORD_ADDR_BITS = 11;
    localparam int STORE_WORDS = 2048;

    // Value banks
    localparam int VALUE_BANKS = 8;
    localparam int VALUE_ADDR_BITS = 8;

    // Pointer banks and ring
    localparam int POINTER_BANKS = 4;
    localparam int POINTER_WORD_BITS = 28;
    localparam int POINTER_BITS = 56;
    localparam int POINTER_ADDR_BITS = 6;
    localparam int RING_ROWS = 128;
    localparam int ROW_BITS = 7;

    // Pointer word A
    localparam int PTR_BASE_LSB = 0;
    localparam int PTR_COUNT_LSB = 11;
    localparam int PTR_OFFSET1_LSB = 20;
    localparam int PTR_OFFSET2_LSB = 25;

    // Pointer word B, counted within the 56-bit pair
    localparam int PTR_OFFSET3_LSB = 30;

    // Window descriptor
    localparam int DESC_BITS = 34;
    localparam int DESC_ROW_FIRST_LSB = 0;
    localparam int DESC_ROWS_M1_LSB = 7;
    localparam int DESC_COL_START_LSB = 9;
    localparam int DESC_WIDTH_M1_LSB = 17;
    localparam int DESC_RELEASE_LSB = 24;
    localparam int DESC_TAG_LSB = 32;

    // Gather beat
    localparam int OUT_ENTRIES = 16;
    localparam int OUT_ENTRY_BITS = 17;
    localparam int OUT_BITS = 280;
    localparam int OUT_COUNT_LSB = 272;
    localparam int OUT_LAST_BIT = 277;
    localparam int OUT_TAG_LSB = 278;

    // Filtered entry {RCOL, VALUE} and reader queue
    localparam int RENTRY_BITS = 15;
    localparam int QUEUE_STORE = 8;
    localparam int QUEUE_CREDITS = QUEUE_STORE + 1;

    // Requests open in one slice, taken but last beat not yet sent
    localparam int REQUESTS_OPEN = 6;
    localparam int SEQ_BITS = 3;
    localparam int REQUEST_SLOTS = 8;

endpackage
