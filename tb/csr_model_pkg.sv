// Cheraw-CSR reference model

package csr_model_pkg;

  // Geometry
  localparam int SLICES = 4;
  localparam int BEAT_LANES = 32;
  localparam int ROW_BEATS = 8;
  localparam int RING_ROWS = 128;
  localparam int STORE_WORDS = 2048;
  localparam int WORD_ENTRIES = 8;
  localparam int VALUE_BANKS = 8;
  localparam int BEAT_SLOTS = 16;
  localparam int WINDOW_ROWS_MAX = 4;
  localparam int IN_LANE_BITS = 256;
  localparam int OUT_LANE_BITS = 280;

  // Timing rules
  localparam int LATENCY_BASE = 14;
  localparam int LATENCY_LIMIT = 17;
  localparam int CORE_RESET_MIN = 16;
  localparam int CORE_PORT_CLOSE_EDGE = 3;
  localparam int AXI_RESET_MIN = 8;
  localparam int CORE_READY_LOW_EDGES = 8;
  localparam int CORE_READY_HIGH_EDGE = 12;
  localparam int AXI_OPEN_EDGE = 5;
  localparam int DIVIDER_STOP_EDGE = 4;
  localparam int DIVIDER_RESTART_EARLIEST = 2;
  localparam int DIVIDER_RESTART_LATEST = 3;
  localparam int AXI_POWER_ON_QUIET_EDGE = 3;
  localparam int COUNTER_LAG = 8;
  localparam int THRESHOLD_LAG = 8;
  localparam int READY_FREE_WORDS = 64;
  localparam int READY_FREE_POINTERS = 8;
  localparam int BEAT_WORDS_RESERVED = 4;
  localparam int STATION_BEATS = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CLEAR = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4353_5202;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0100;
  localparam logic [31:0] CTRL_MASK = 32'h0000_01FF;
  localparam logic [31:0] STATUS_WRAPPED = 32'h0000_0004;

  localparam int COUNTER_NONZERO = 0;
  localparam int COUNTER_INGEST_STALL = 1;
  localparam int COUNTER_BANK_STALL = 2;
  localparam int COUNTER_OUT_STALL = 3;
  localparam int COUNTER_KINDS = 4;

  typedef enum int {
    REGISTER_ID,
    REGISTER_CTRL,
    REGISTER_CLEAR,
    REGISTER_STATUS,
    REGISTER_CONFIG,
    REGISTER_COUNTER,
    REGISTER_UNMAPPED
  } register_kind_e;

  typedef struct packed {
    logic [7:0] column;
    logic [7:0] value;
  } entry_t;

  typedef struct packed {
    logic [1:0] window_row;
    logic [6:0] column;
    logic [7:0] value;
  } gather_entry_t;

  typedef gather_entry_t gather_queue_t[$];

  typedef struct {
    int ring_first;
    int rows;
    int col_start;
    int width;
    int release_count;
    int tag;
  } request_t;

  function automatic logic [11:0] counter_address(int slice, int kind);
    return ADDR_COUNTERS + 12'(16 * slice + 4 * kind);
  endfunction

  function automatic string counter_name(int kind);
    case (kind)
      COUNTER_NONZERO: return "NONZERO";
      COUNTER_INGEST_STALL: return "INGEST_STALL";
      COUNTER_BANK_STALL: return "BANK_STALL";
      default: return "OUT_STALL";
    endcase
  endfunction

  function automatic register_kind_e register_kind(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address == ADDR_ID) return REGISTER_ID;
    if (word_address == ADDR_CTRL) return REGISTER_CTRL;
    if (word_address == ADDR_CLEAR) return REGISTER_CLEAR;
    if (word_address == ADDR_STATUS) return REGISTER_STATUS;
    if (word_address == ADDR_CONFIG) return REGISTER_CONFIG;
    if (word_address >= ADDR_COUNTERS && word_address < ADDR_COUNTERS + 12'(16 * SLICES)) return REGISTER_COUNTER;
    return REGISTER_UNMAPPED;
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] previous, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = previous;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  function automatic logic [63:0] encode_request(request_t request);
    logic [63:0] descriptor;
    descriptor = '0;
    descriptor[6:0] = 7'(request.ring_first);
    descriptor[8:7] = 2'(request.rows - 1);
    descriptor[16:9] = 8'(request.col_start);
    descriptor[23:17] = 7'(request.width - 1);
    descriptor[31:24] = 8'(request.release_count);
    descriptor[33:32] = 2'(request.tag);
    return descriptor;
  endfunction

  function automatic request_t decode_request(logic [63:0] descriptor);
    request_t request;
    request.ring_first = int'(descriptor[6:0]);
    request.rows = int'(descriptor[8:7]) + 1;
    request.col_start = int'(descriptor[16:9]);
    request.width = int'(descriptor[23:17]) + 1;
    request.release_count = int'(descriptor[31:24]);
    request.tag = int'(descriptor[33:32]);
    return request;
  endfunction

  function automatic int kept_lanes(logic [IN_LANE_BITS-1:0] data, logic [7:0] threshold);
    int kept;
    kept = 0;
    for (int j = 0; j < BEAT_LANES; j++)
      if (data[8*j +: 8] > threshold) kept++;
    return kept;
  endfunction

  // Clear every lane that the old and the new threshold would judge differently
  function automatic logic [IN_LANE_BITS-1:0] threshold_neutral(logic [IN_LANE_BITS-1:0] data, logic [7:0] first,
                                                                logic [7:0] second);
    logic [7:0] low;
    logic [7:0] high;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    for (int j = 0; j < BEAT_LANES; j++)
      if (data[8*j +: 8] > low && data[8*j +: 8] <= high) data[8*j +: 8] = '0;
    return data;
  endfunction

  function automatic int words_for(int entries);
    return (entries == 0) ? 1 : (entries + WORD_ENTRIES - 1) / WORD_ENTRIES;
  endfunction

  // Stimulus random source, the same sequence in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One row as stored
  class row_record;
    entry_t entries[$];
    int base;

    function int words();
      return words_for(entries.size());
    endfunction

    // Word that holds the first entry of a beat, or where it would go
    function int beat_offset(int beat);
      int earlier;
      earlier = 0;
      foreach (entries[e])
        if (int'(entries[e].column) < 32 * beat) earlier++;
      return earlier / WORD_ENTRIES;
    endfunction

    // Last word of a reader's walk, the word after the window's last beat or the row's last word
    function int end_word(int col_start, int width);
      int end_column;
      int last;
      end_column = col_start + width - 1;
      if (end_column > 255) end_column = 255;
      last = (end_column / 32 == ROW_BEATS - 1) ? 31 : beat_offset(end_column / 32 + 1);
      if (last > words() - 1) last = words() - 1;
      return last;
    endfunction

    // Words that a reader walks for a window, from its start word to its end word
    function int walked_words(int col_start, int width);
      int first_word;
      int last_word;
      first_word = start_word(col_start);
      last_word = end_word(col_start, width);
      return (first_word > last_word) ? 1 : last_word - first_word + 1;
    endfunction

    // Entries of one word that lie in the window
    function int kept_in_word(int word, int col_start, int width);
      int kept;
      kept = 0;
      for (int e = WORD_ENTRIES * word; e < WORD_ENTRIES * (word + 1) && e < entries.size(); e++)
        if (int'(entries[e].column) >= col_start && int'(entries[e].column) <= col_start + width - 1) kept++;
      return kept;
    endfunction

    // Columns as ranges, for messages
    function string columns_text();
      string text;
      int first;
      text = "";
      first = -1;
      foreach (entries[e]) begin
        int column;
        column = int'(entries[e].column);
        if (first < 0) first = column;
        if (e + 1 == entries.size() || int'(entries[e + 1].column) != column + 1) begin
          if (text != "") text = {text, " "};
          text = {text, (first == column) ? $sformatf("%0d", column) : $sformatf("%0d-%0d", first, column)};
          first = -1;
        end
      end
      return (text == "") ? "none" : text;
    endfunction

    // Word at which a reader starts, skipping the words that cannot hold the start column
    function int start_word(int col_start);
      int beat;
      int skip;
      beat = col_start / 32;
      skip = beat_offset(beat + 1) - beat_offset(beat) - (BEAT_LANES - col_start % 32 + WORD_ENTRIES - 1) / WORD_ENTRIES;
      return beat_offset(beat) + ((skip > 0) ? skip : 0);
    endfunction

    function int first_walked_bank(int col_start);
      return (base + start_word(col_start)) % VALUE_BANKS;
    endfunction

    function gather_queue_t window_entries(int col_start, int width, int window_row);
      gather_queue_t result;
      foreach (entries[e]) begin
        int column;
        column = int'(entries[e].column);
        if (column >= col_start && column <= col_start + width - 1)
          result.push_back({2'(window_row), 7'(column - col_start), entries[e].value});
      end
      return result;
    endfunction

    // Latency rule: base edges plus each word walked past the start word before the first kept entry
    function int first_entry_latency(int col_start, int width);
      int first;
      first = -1;
      foreach (entries[e]) begin
        int column;
        column = int'(entries[e].column);
        if (first < 0 && column >= col_start && column <= col_start + width - 1) first = e;
      end
      if (first < 0) return -1;
      return LATENCY_BASE + first / WORD_ENTRIES - start_word(col_start);
    endfunction
  endclass

  typedef row_record row_list_t[$];

  // Two readers of one window that ask for one value bank in one cycle. Each reader asks for a word a cycle from its
  // start word, rows 2 and 3 a cycle after rows 0 and 1, and a walk that ends before it starts asks for its start bank once.
  function automatic bit window_walks_meet(row_list_t window, int col_start, int width);
    bit asked[int];
    foreach (window[i]) begin
      int first;
      int last;
      first = window[i].start_word(col_start);
      last = window[i].end_word(col_start, width);
      if (last < first) last = first;
      for (int word = first; word <= last; word++) begin
        int slot;
        slot = VALUE_BANKS * (i / 2 + word - first) + (window[i].base + word) % VALUE_BANKS;
        if (asked.exists(slot)) return 1;
        asked[slot] = 1;
      end
    end
    return 0;
  endfunction

  // First-entry edge of an isolated window whose readers never meet in a bank, or -1 when it keeps nothing. Window
  // row i walks on the i-th reader after the dispatcher's turn and queues each word that keeps an entry or ends the
  // row. The packer takes two queue heads a cycle in rotating reader order, from a turn that lies turn_offset readers
  // after the dispatcher's, heads that carry entries before empty row ends, and moves its turn past the last taken.
  function automatic int window_first_entry(row_list_t window, int col_start, int width, int readers, int turn_offset);
    int head_cycle[WINDOW_ROWS_MAX][$];
    int head_kept[WINDOW_ROWS_MAX][$];
    int turn;
    if (window.size() > readers || window.size() > WINDOW_ROWS_MAX) return -1;

    // Queue heads of each reader, by the cycle they reach the packer
    foreach (window[i]) begin
      int first;
      int last;
      first = window[i].start_word(col_start);
      last = window[i].end_word(col_start, width);
      if (last < first) begin
        head_cycle[i].push_back(i / 2);
        head_kept[i].push_back(0);
      end else begin
        for (int word = first; word <= last; word++) begin
          int kept;
          kept = window[i].kept_in_word(word, col_start, width);
          if (kept > 0 || word == last) begin
            head_cycle[i].push_back(i / 2 + word - first);
            head_kept[i].push_back(kept);
          end
        end
      end
    end

    // Pack two heads a cycle until one carries an entry
    turn = turn_offset % readers;
    for (int cycle = 0; cycle < 2 * WORD_ENTRIES * ROW_BEATS; cycle++) begin
      int taken;
      int last_reader;
      bit entry;
      taken = 0;
      last_reader = -1;
      entry = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int step = 0; step < readers && taken < 2; step++) begin
          int reader;
          reader = (turn + step) % readers;
          if (reader < window.size() && head_cycle[reader].size() > 0 && head_cycle[reader][0] <= cycle &&
              (head_kept[reader][0] > 0) == (pass == 0)) begin
            if (head_kept[reader][0] > 0) entry = 1;
            void'(head_cycle[reader].pop_front());
            void'(head_kept[reader].pop_front());
            taken++;
            last_reader = reader;
          end
        end
      if (entry) return LATENCY_BASE + cycle;
      if (taken > 0) turn = (last_reader + 1) % readers;
    end
    return -1;
  endfunction

  // One request as seen by one slice
  class lane_request;
    request_t request;
    int number;
    longint taken_edge;
    bit active;
    bit latency_probe;
    bit order_probe;
    int row_number[WINDOW_ROWS_MAX];
    bit built[WINDOW_ROWS_MAX];
    gather_queue_t expected[WINDOW_ROWS_MAX];
    int freed;
    int beats;
    int entries;
    int expected_latency;
    int expected_latency_high;
    bit turn_known;
    bit walks_meet;
    int last_earliest;
    int last_latest;
    longint first_entry_edge;

    function new(request_t request, int number, longint taken_edge);
      this.request = request;
      this.number = number;
      this.taken_edge = taken_edge;
      active = 0;
      latency_probe = 0;
      order_probe = 0;
      freed = 0;
      beats = 0;
      entries = 0;
      expected_latency = -1;
      expected_latency_high = -1;
      turn_known = 0;
      walks_meet = 0;
      last_earliest = -1;
      last_latest = -1;
      first_entry_edge = -1;
      for (int i = 0; i < WINDOW_ROWS_MAX; i++) begin
        row_number[i] = -1;
        built[i] = 0;
      end
    endfunction
  endclass

  // Row store of one slice
  class slice_model;
    row_record rows[$];
    entry_t partial[$];
    int partial_beats;
    int released;
    int unreleased_words;
    int next_word;
    lane_request requests[$];
    int completed;

    function new();
      reset();
    endfunction

    function void reset();
      rows.delete();
      partial.delete();
      partial_beats = 0;
      released = 0;
      unreleased_words = 0;
      next_word = 0;
      requests.delete();
      completed = 0;
    endfunction

    // Take one ingest beat and return the entries kept
    function int ingest_beat(logic [IN_LANE_BITS-1:0] data, bit last, logic [7:0] threshold);
      int kept;
      kept = 0;
      for (int j = 0; j < BEAT_LANES; j++) begin
        logic [7:0] value;
        value = data[8*j +: 8];
        if (value > threshold) begin
          partial.push_back({8'(32 * partial_beats + j), value});
          kept++;
        end
      end
      partial_beats++;
      if (last || partial_beats == ROW_BEATS) begin
        row_record row;
        row = new();
        row.entries = partial;
        row.base = next_word;
        next_word = (next_word + row.words()) % STORE_WORDS;
        rows.push_back(row);
        unreleased_words += row.words();
        partial.delete();
        partial_beats = 0;
      end
      return kept;
    endfunction

    function int rows_taken();
      return rows.size();
    endfunction

    function int ring_row_number(int ring_index);
      return released + ((ring_index - released) & (RING_ROWS - 1));
    endfunction

    function int used_words();
      return unreleased_words + ((partial_beats > 0) ? words_for(partial.size()) : 0);
    endfunction

    function int used_pointers();
      return rows.size() - released + ((partial_beats > 0) ? 1 : 0);
    endfunction

    // Free the oldest rows, never more than have been taken
    function int release_rows(int count);
      int freed;
      freed = count;
      if (freed > rows.size() - released) freed = rows.size() - released;
      for (int n = released; n < released + freed; n++) unreleased_words -= rows[n].words();
      released += freed;
      return freed;
    endfunction

    // Map the window rows and apply the release, once every earlier request has ended
    function string activate(lane_request item);
      for (int i = 0; i < item.request.rows; i++)
        item.row_number[i] = ring_row_number((item.request.ring_first + i) % RING_ROWS);
      item.freed = release_rows(item.request.release_count);
      item.active = 1;
      for (int i = 0; i < item.request.rows; i++)
        if (item.row_number[i] < released)
          return $sformatf("request %0d frees row %0d that it reads", item.number, item.row_number[i]);
      return "";
    endfunction

    // Expected entries of one window row, once that row has been taken
    function bit build_expected(lane_request item, int window_row);
      int number;
      if (item.built[window_row]) return 1;
      number = item.row_number[window_row];
      if (number < 0 || number >= rows.size()) return 0;
      item.expected[window_row] = rows[number].window_entries(item.request.col_start, item.request.width, window_row);
      item.built[window_row] = 1;
      return 1;
    endfunction

    // Stored rows of a window, or none while one of them has not been taken
    function row_list_t window_records(lane_request item);
      row_list_t window;
      for (int i = 0; i < item.request.rows; i++) begin
        int number;
        number = item.row_number[i];
        if (number < 0 || number >= rows.size()) begin
          window.delete();
          return window;
        end
        window.push_back(rows[number]);
      end
      return window;
    endfunction

    function int window_row_latency(lane_request item, int window_row);
      int number;
      number = item.row_number[window_row];
      if (number < 0 || number >= rows.size()) return -1;
      return rows[number].first_entry_latency(item.request.col_start, item.request.width);
    endfunction

    // Edges from an isolated request of up to three rows to its last beat. Readers walk a word an edge, rows
    // are handed out two a cycle and the packer takes two words a cycle, so the longest walk sets the edge.
    // Allow one edge more for two rows that start in one bank, or for a third reader that the packer defers.
    function void last_beat_window(lane_request item);
      int longest;
      item.last_earliest = -1;
      item.last_latest = -1;
      if (item.request.rows > 3) return;
      longest = 0;
      for (int i = 0; i < item.request.rows; i++) begin
        int number;
        int walk;
        number = item.row_number[i];
        if (number < 0 || number >= rows.size()) return;
        walk = rows[number].walked_words(item.request.col_start, item.request.width) + i / 2;
        if (walk > longest) longest = walk;
      end
      item.last_earliest = LATENCY_BASE + longest - 1;
      item.last_latest = item.last_earliest;
      if (item.request.rows == 3)
        item.last_latest++;
      else if (item.request.rows == 2 &&
               rows[item.row_number[0]].first_walked_bank(item.request.col_start) ==
               rows[item.row_number[1]].first_walked_bank(item.request.col_start))
        item.last_latest++;
    endfunction

  endclass

endpackage
