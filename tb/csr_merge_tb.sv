// Reader merge testbench

module csr_merge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import csr_model_pkg::*;

  localparam int READERS = csr_pkg::READERS;
  localparam int QUEUE_PLACES = csr_pkg::QUEUE_CREDITS;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic div_phase;
  logic [3:0] in_valid = '0;
  logic [3:0] in_ready;
  logic [1023:0] in_data = '0;
  logic [3:0] in_last = '0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_desc = '0;
  logic [3:0] out_valid;
  logic [3:0] out_ready = '0;
  logic [1119:0] out_data;
  logic axi_rst_n = 1'b0;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [35:0] scan_out;

  csr_indexer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .div_phase   (div_phase),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_desc    (req_desc),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  typedef struct packed {
    logic [IN_LANE_BITS-1:0] data;
    logic last;
  } ingest_beat_t;

  typedef ingest_beat_t row_beats_t[$];
  typedef int column_list_t[$];
  typedef int count_list_t[$];

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.7092;
  longint cycle_limit = 60000;
  random_source generator = new(1);

  // Clock, stopped at the end of a passing run
  bit clock_running = 1;

  initial begin
    while (clock_running) #(period_ns / 2.0) clk = ~clk;
  end

  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Failures, each under the name of the check that found it
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string check, string message);
    failures++;
    $display("BENCH FAIL %s %s edge %0d: %s", test_name, check, edge_count, message);
    if (failures >= failure_limit) begin
      $error("stopped after %0d failures", failures);
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void abort_run(string message);
    $display("BENCH FAIL %s watchdog edge %0d: %s", test_name, edge_count, message);
    $error("%s", message);
    $display("BENCH FAIL %s: stopped", test_name);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%s %0d] %s", test_name, edge_count, message);
  endfunction

  // Driven values, applied on the falling edge
  logic [3:0] in_valid_drive = '0;
  logic [1023:0] in_data_drive = '0;
  logic [3:0] in_last_drive = '0;
  logic req_valid_drive = 1'b0;
  logic [63:0] req_desc_drive = '0;
  logic [3:0] out_ready_drive = '0;

  always @(negedge clk) begin
    in_valid <= in_valid_drive;
    in_data <= in_data_drive;
    in_last <= in_last_drive;
    req_valid <= req_valid_drive;
    req_desc <= req_desc_drive;
    out_ready <= out_ready_drive;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  ingest_beat_t ingest_queue[SLICES][$];

  always @(posedge clk) begin : ingest_driver
    for (int k = 0; k < SLICES; k++) begin
      if (in_valid[k] === 1'b1 && in_ready[k] === 1'b1 && in_valid_drive[k]) begin
        void'(ingest_queue[k].pop_front());
        in_valid_drive[k] = 1'b0;
      end
      if (!in_valid_drive[k] && ingest_queue[k].size() > 0) begin
        in_valid_drive[k] = 1'b1;
        in_data_drive[IN_LANE_BITS*k +: IN_LANE_BITS] = ingest_queue[k][0].data;
        in_last_drive[k] = ingest_queue[k][0].last;
      end
    end
  end

  logic [63:0] request_queue[$];

  always @(posedge clk) begin : request_driver
    if (req_valid === 1'b1 && req_ready === 1'b1 && req_valid_drive) begin
      void'(request_queue.pop_front());
      req_valid_drive = 1'b0;
    end
    if (!req_valid_drive && request_queue.size() > 0) begin
      req_valid_drive = 1'b1;
      req_desc_drive = request_queue[0];
    end
  end

  // Gather ready: forced on every lane, or random per lane
  int ready_force = 1;
  int ready_percent[SLICES] = '{100, 100, 100, 100};

  always @(posedge clk) begin : output_driver
    for (int k = 0; k < SLICES; k++)
      out_ready_drive[k] = (ready_force >= 0) ? ready_force[0] : generator.chance(ready_percent[k]);
  end

  // ---------------------------------------------------------------------------
  // Readers of slice 0, as their checkers see them
  // ---------------------------------------------------------------------------

  int probe_occupancy[READERS];
  logic [READERS-1:0] probe_partial;
  logic [READERS-1:0] probe_row_end;
  logic [READERS-1:0] probe_remainder;

  for (genvar r = 0; r < READERS; r++) begin : g_probe
    assign probe_occupancy[r] = dut.u_slice0.g_reader[r].u_reader.u_reader_checks.occupancy;
    assign probe_partial[r] = dut.u_slice0.g_reader[r].u_reader.u_reader_checks.merge_count_q != 3'd0;
    assign probe_row_end[r] = dut.u_slice0.g_reader[r].u_reader.u_reader_checks.row_end_word;
    assign probe_remainder[r] = dut.u_slice0.g_reader[r].u_reader.u_reader_checks.merge_flush_q;
  end

  int same_cycle_row_ends = 0;
  int same_cycle_remainders = 0;

  always @(posedge clk) begin : same_cycle_cover
    if (rst_n === 1'b1 && &probe_row_end) same_cycle_row_ends++;
    if (rst_n === 1'b1 && &probe_remainder) same_cycle_remainders++;
  end

  function automatic string occupancy_text();
    string text;
    text = "";
    for (int r = 0; r < READERS; r++)
      text = {text, $sformatf("%s%0d%s", (r == 0) ? "" : " ", probe_occupancy[r], probe_partial[r] ? "+p" : "")};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model and scoreboard
  // ---------------------------------------------------------------------------

  class merge_request extends lane_request;
    int counts[$];
    longint last_edge;

    function new(request_t request, int number, longint taken_edge);
      super.new(request, number, taken_edge);
      last_edge = -1;
    endfunction
  endclass

  slice_model model[SLICES];
  merge_request answered[SLICES][int];
  bit ports_live = 0;
  int request_sequence = 0;
  bit latency_probe = 0;
  longint last_progress_edge = 0;
  bit gather_waiting[SLICES] = '{0, 0, 0, 0};
  logic [OUT_LANE_BITS-1:0] gather_held[SLICES];

  initial begin
    for (int k = 0; k < SLICES; k++) model[k] = new();
  end

  function automatic void lane_activate(int k, merge_request item);
    string problem;
    problem = model[k].activate(item);
    if (problem != "") fail("stimulus", $sformatf("lane %0d: %s", k, problem));
    if (item.latency_probe) begin
      item.expected_latency = model[k].window_row_latency(item, 0);
      model[k].last_beat_window(item);
    end
  endfunction

  // Check one gather beat of one lane
  function automatic void gather_beat(int k, logic [OUT_LANE_BITS-1:0] beat);
    merge_request item;
    int count;
    bit last;
    int tag;

    count = int'(beat[276:272]);
    last = beat[277];
    tag = int'(beat[279:278]);
    last_progress_edge = edge_count;
    if (model[k].requests.size() == 0) begin
      fail("no_request", $sformatf("lane %0d sent a beat of %0d entries with no request outstanding", k, count));
      return;
    end
    $cast(item, model[k].requests[0]);
    if (!item.active) lane_activate(k, item);

    if (tag != item.request.tag)
      fail("tag", $sformatf("lane %0d request %0d: TAG %0d, expected %0d", k, item.number, tag, item.request.tag));
    if (count > BEAT_SLOTS) begin
      fail("count", $sformatf("lane %0d request %0d: COUNT %0d", k, item.number, count));
      count = BEAT_SLOTS;
    end
    if (!last && count == 0)
      fail("empty_beat", $sformatf("lane %0d request %0d: beat %0d carries no entry and is not the last", k, item.number,
                                   item.beats));

    for (int s = 0; s < BEAT_SLOTS; s++) begin
      gather_entry_t slot;
      gather_entry_t expected;
      int window_row;
      slot = beat[17*s +: 17];
      if (s >= count) begin
        if (slot !== '0)
          fail("zero_slots", $sformatf("lane %0d request %0d: slot %0d above COUNT %0d is 0x%05h", k, item.number, s, count, slot));
        continue;
      end
      window_row = int'(slot.window_row);
      if (window_row >= item.request.rows) begin
        fail("wrow", $sformatf("lane %0d request %0d: entry RCOL %0d VALUE %0d with WROW %0d in a %0d-row window", k,
                               item.number, slot.column, slot.value, window_row, item.request.rows));
        continue;
      end
      if (!model[k].build_expected(item, window_row)) begin
        fail("stimulus", $sformatf("lane %0d request %0d: entry of a row not yet taken", k, item.number));
        continue;
      end
      if (item.expected[window_row].size() == 0) begin
        fail("extra_entry", $sformatf("lane %0d request %0d: extra entry RCOL %0d VALUE %0d in window row %0d", k,
                                      item.number, slot.column, slot.value, window_row));
        continue;
      end
      expected = item.expected[window_row].pop_front();
      if (slot !== expected)
        fail("entry_order", $sformatf("lane %0d request %0d window row %0d: entry RCOL %0d VALUE %0d, expected RCOL %0d VALUE %0d next",
                                      k, item.number, window_row, slot.column, slot.value, expected.column, expected.value));
    end

    // First entry and last beat of an isolated request, against the latency model
    if (count > 0 && item.first_entry_edge < 0) begin
      item.first_entry_edge = edge_count;
      if (item.latency_probe) begin
        int latency;
        latency = int'(edge_count - item.taken_edge);
        if (latency != item.expected_latency || latency > LATENCY_LIMIT)
          fail("latency", $sformatf("lane %0d request %0d: first entry at edge %0d, the latency model gives %0d (limit %0d)",
                                    k, item.number, latency, item.expected_latency, LATENCY_LIMIT));
      end
    end
    if (last && item.latency_probe && item.last_earliest >= 0) begin
      int latency;
      latency = int'(edge_count - item.taken_edge);
      if (latency < item.last_earliest || latency > item.last_latest)
        fail("last_edge", $sformatf("lane %0d request %0d: last beat at edge %0d, the walk gives %0d to %0d", k, item.number,
                                    latency, item.last_earliest, item.last_latest));
    end

    item.beats++;
    item.entries += count;
    item.counts.push_back(count);

    if (last) begin
      for (int i = 0; i < item.request.rows; i++) begin
        if (!model[k].build_expected(item, i))
          fail("stimulus", $sformatf("lane %0d request %0d: LAST before window row %0d was taken", k, item.number, i));
        else if (item.expected[i].size() != 0)
          fail("missing_entries", $sformatf("lane %0d request %0d: LAST with %0d entries of window row %0d missing", k,
                                            item.number, item.expected[i].size(), i));
      end
      item.last_edge = edge_count;
      answered[k][item.number] = item;
      void'(model[k].requests.pop_front());
      model[k].completed++;
      if (model[k].requests.size() > 0) begin
        merge_request next;
        $cast(next, model[k].requests[0]);
        lane_activate(k, next);
      end
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (ports_live && rst_n === 1'b1) begin
      // Ingest beats
      for (int k = 0; k < SLICES; k++)
        if (in_valid[k] && in_ready[k] === 1'b1) begin
          void'(model[k].ingest_beat(in_data[IN_LANE_BITS*k +: IN_LANE_BITS], in_last[k], 8'd0));
          last_progress_edge = edge_count;
        end

      // Requests
      if (req_valid && req_ready === 1'b1) begin
        request_t request;
        request = decode_request(req_desc);
        for (int k = 0; k < SLICES; k++) begin
          merge_request item;
          item = new(request, request_sequence, edge_count);
          item.latency_probe = latency_probe;
          model[k].requests.push_back(item);
          if (model[k].requests.size() == 1) lane_activate(k, item);
        end
        request_sequence++;
        last_progress_edge = edge_count;
      end

      // Gather beats, each held until it is taken
      for (int k = 0; k < SLICES; k++) begin
        if (gather_waiting[k] && (out_valid[k] !== 1'b1 || out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS] !== gather_held[k]))
          fail("held_beat", $sformatf("lane %0d dropped or changed a beat before it was taken", k));
        if (out_valid[k] === 1'b1 && $isunknown(out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS]))
          fail("unknown", $sformatf("out_data lane %0d unknown while out_valid", k));
        if (out_valid[k] === 1'b1 && out_ready[k]) gather_beat(k, out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS]);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      gather_waiting[k] = ports_live && rst_n === 1'b1 && out_valid[k] === 1'b1 && !out_ready[k];
      gather_held[k] = out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS];
    end

    // Watchdog
    if (ports_live && requests_pending() && edge_count - last_progress_edge > 3000) begin
      report_pending();
      abort_run("no transfer for 3000 cycles with requests open");
    end
    if (edge_count >= cycle_limit) abort_run($sformatf("run passed its limit of %0d cycles", cycle_limit));
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Rows as planned, identical in column on every slice, from word 0 of the store after a reset
  row_record planned[$];
  column_list_t no_columns;
  int planned_next_word = 0;
  int planned_released = 0;
  int plan_tag = 0;
  int requests_issued = 0;

  function automatic void plan_reset();
    planned.delete();
    planned_next_word = 0;
    planned_released = 0;
  endfunction

  function automatic column_list_t column_range(int first, int last);
    column_list_t columns;
    for (int c = first; c <= last; c++) columns.push_back(c);
    return columns;
  endfunction

  // Queue one row on every slice, with its own values on each, and return its row number
  function automatic int add_row(column_list_t columns);
    row_record row;
    int beats;
    row = new();
    row.base = planned_next_word;
    foreach (columns[n]) row.entries.push_back({8'(columns[n]), 8'd1});
    beats = (columns.size() == 0) ? 1 : columns[columns.size() - 1] / BEAT_LANES + 1;
    for (int k = 0; k < SLICES; k++) begin
      logic [IN_LANE_BITS-1:0] data[ROW_BEATS];
      for (int b = 0; b < ROW_BEATS; b++) data[b] = '0;
      foreach (columns[n]) data[columns[n] / BEAT_LANES][8 * (columns[n] % BEAT_LANES) +: 8] = 8'(generator.range(1, 255));
      for (int b = 0; b < beats; b++) begin
        ingest_beat_t beat;
        beat.data = data[b];
        beat.last = (b == beats - 1);
        ingest_queue[k].push_back(beat);
      end
    end
    planned_next_word = (planned_next_word + row.words()) % STORE_WORDS;
    planned.push_back(row);
    return planned.size() - 1;
  endfunction

  // Queue a request and return its number. Rows below release_to are freed.
  function automatic int issue(int first, int rows, int col_start, int width, int release_to = -1);
    request_t request;
    int release_count;
    release_count = (release_to > planned_released) ? release_to - planned_released : 0;
    planned_released += release_count;
    request.ring_first = first % RING_ROWS;
    request.rows = rows;
    request.col_start = col_start;
    request.width = width;
    request.release_count = release_count;
    request.tag = plan_tag;
    plan_tag = (plan_tag + 1) % 4;
    request_queue.push_back(encode_request(request));
    requests_issued++;
    return requests_issued - 1;
  endfunction

  function automatic bit requests_pending();
    if (request_queue.size() > 0 || req_valid_drive) return 1;
    for (int k = 0; k < SLICES; k++)
      if (model[k].requests.size() > 0) return 1;
    return 0;
  endfunction

  function automatic bit ingest_pending();
    for (int k = 0; k < SLICES; k++)
      if (ingest_queue[k].size() > 0 || in_valid_drive[k]) return 1;
    return 0;
  endfunction

  function automatic void report_pending();
    for (int k = 0; k < SLICES; k++) begin
      string text;
      text = $sformatf("lane %0d: %0d rows taken, out_valid %b, open requests", k, model[k].rows_taken(), out_valid[k]);
      foreach (model[k].requests[i]) text = {text, $sformatf(" %0d (%0d beats)", model[k].requests[i].number, model[k].requests[i].beats)};
      note(text);
    end
    note($sformatf("slice 0 queues: %s", occupancy_text()));
  endfunction

  task automatic wait_ingest();
    longint start;
    start = edge_count;
    while (ingest_pending() && edge_count - start < 4000) step(1);
    if (ingest_pending()) fail("watchdog", "ingest not taken after 4000 cycles");
    step(40);
  endtask

  // Wait for every open request to end, while beats keep coming
  task automatic wait_done(int quiet_limit = 1500);
    while (requests_pending() && edge_count - last_progress_edge < quiet_limit) step(1);
    if (requests_pending()) begin
      report_pending();
      fail("never_last", $sformatf("requests still open after %0d cycles without a transfer", quiet_limit));
      finish_run();
    end
  endtask

  task automatic hold_lanes();
    ready_force = 0;
  endtask

  task automatic release_lanes();
    ready_force = 1;
  endtask

  // Let one beat leave every lane
  task automatic pulse_lanes();
    ready_force = 1;
    step(1);
    ready_force = 0;
  endtask

  task automatic power_on();
    longint start;
    ports_live = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(32);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    start = edge_count;
    while (!(req_ready === 1'b1 && in_ready === 4'hF) && edge_count - start < 200) step(1);
    if (req_ready !== 1'b1) fail("stimulus", "req_ready not high after reset");
    ports_live = 1;
    note("out of reset");
  endtask

  // Wait until a reader of slice 0 holds eight heads and a partial head
  task automatic wait_queue_one_short(int limit, output int reader);
    longint start;
    start = edge_count;
    reader = -1;
    while (reader < 0 && edge_count - start < limit) begin
      step(1);
      for (int r = 0; r < READERS; r++)
        if (probe_occupancy[r] == QUEUE_PLACES - 1 && probe_partial[r]) reader = r;
    end
  endtask

  task automatic wait_partial(int limit, output int reader);
    longint start;
    start = edge_count;
    reader = -1;
    while (reader < 0 && edge_count - start < limit) begin
      step(1);
      for (int r = 0; r < READERS; r++)
        if (probe_partial[r]) reader = r;
    end
  endtask

  // Beats of one request on every lane against a list of entry counts
  function automatic void expect_counts(int number, count_list_t counts, string what);
    for (int k = 0; k < SLICES; k++) begin
      string seen;
      string wanted;
      if (!answered[k].exists(number)) begin
        fail("never_last", $sformatf("lane %0d request %0d (%s) never ended", k, number, what));
        continue;
      end
      seen = "";
      wanted = "";
      begin
        merge_request item;
        item = answered[k][number];
        foreach (item.counts[i]) seen = {seen, $sformatf(" %0d", item.counts[i])};
      end
      foreach (counts[i]) wanted = {wanted, $sformatf(" %0d", counts[i])};
      if (seen != wanted)
        fail("merged_heads", $sformatf("lane %0d request %0d (%s): beats of%s entries, expected%s", k, number, what, seen, wanted));
      else if (k == 0)
        note($sformatf("request %0d (%s): beats of%s entries", number, what, seen));
    end
  endfunction

  // A one-row request whose reader merged from its first word: full heads, then the rest
  function automatic count_list_t merged_counts(int kept);
    count_list_t counts;
    while (kept > WORD_ENTRIES) begin
      counts.push_back(WORD_ENTRIES);
      kept -= WORD_ENTRIES;
    end
    counts.push_back(kept);
    return counts;
  endfunction

  // Fill and hold rows: a request whose rows give more heads than a held lane packs, then one whose
  // rows give one head each. The second request's heads stay in every reader's queue until release.
  function automatic int add_prime_rows();
    int first;
    first = planned.size();
    for (int r = 0; r < READERS; r++) void'(add_row(column_range(0, 5 * WORD_ENTRIES - 1)));
    for (int r = 0; r < READERS; r++) void'(add_row(column_range(0, 1)));
    return first;
  endfunction

  task automatic prime(int first);
    int empty_readers;
    hold_lanes();
    void'(issue(first, READERS, 0, 128, first));
    void'(issue(first + READERS, READERS, 0, 128));
    step(120);
    empty_readers = 0;
    for (int r = 0; r < READERS; r++)
      if (probe_occupancy[r] == 0) empty_readers++;
    if (empty_readers > 0) fail("stimulus", $sformatf("priming left %0d readers with empty queues: %s", empty_readers, occupancy_text()));
    note($sformatf("lanes held, queues primed: %s", occupancy_text()));
  endtask

  task automatic finish_run();
    string checks;
    step(8);
    if (requests_pending()) fail("never_last", "requests left open at the end of the run");
    for (int k = 0; k < SLICES; k++)
      if (ingest_queue[k].size() > 0) fail("stimulus", $sformatf("lane %0d: ingest left unsent", k));
    checks = "";
    foreach (reader_checks_pkg::check_failures[name])
      checks = {checks, $sformatf(" %s %0d", name, reader_checks_pkg::check_failures[name])};
    note($sformatf("reader checks: %0d failures%s", reader_checks_pkg::failures, checks));
    note($sformatf("covers: %0d last reads owing two heads, %0d remainders into the last free place, %0d mid-merge bank stalls, %0d partial heads queued alone, %0d resets with a partial head, %0d post-reset checks",
                   reader_checks_pkg::two_head_last_reads, reader_checks_pkg::remainder_last_place,
                   reader_checks_pkg::mid_merge_stalls, reader_checks_pkg::partial_alone_pushes,
                   reader_checks_pkg::resets_with_partial, reader_checks_pkg::reset_clear_checks));
    note($sformatf("covers, slice 0: %0d cycles with every row ending, %0d with every reader owing a remainder",
                   same_cycle_row_ends, same_cycle_remainders));
    if (reader_checks_pkg::failures > 0) fail("reader_checks", $sformatf("%0d reader check failures:%s", reader_checks_pkg::failures, checks));
    if (failures == 0) begin
      $display("BENCH PASS %s", test_name);
      clock_running = 0;
      $finish;
    end else begin
      $error("%0d failures", failures);
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // Isolated request, first entry and last beat timed against the latency model
  task automatic isolated(int first, int rows, int col_start, int width, output int number);
    release_lanes();
    step(16);
    latency_probe = rows == 1;
    number = issue(first, rows, col_start, width);
    while (request_queue.size() > 0 || req_valid_drive) step(1);
    latency_probe = 0;
    wait_done();
    step(8);
  endtask

  // One request behind primed queues, then the lanes released
  task automatic held(int prime_first, int first, int rows, int col_start, int width, output int number);
    prime(prime_first);
    number = issue(first, rows, col_start, width);
    step(100);
    note($sformatf("request %0d walked, queues %s", number, occupancy_text()));
    release_lanes();
    wait_done();
    step(8);
  endtask

  // Width 1 at COL_START 0 on a dense row: one entry in word 0, a walk of words 0 to 4 (R15)
  task automatic test_width1_dense();
    int dense;
    int sparse;
    int number;
    count_list_t counts;
    dense = add_row(column_range(0, 255));
    sparse = add_row('{0, 3, 9, 17, 33, 40, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73});
    wait_ingest();
    isolated(dense, 1, 0, 1, number);
    counts = '{1, 0};
    note($sformatf("width 1 at column 0: first entry at edge %0d, last beat at edge %0d",
                   answered[0][number].first_entry_edge - answered[0][number].taken_edge,
                   answered[0][number].last_edge - answered[0][number].taken_edge));
    expect_counts(number, counts, "width 1 at column 0 of a dense row");
    for (int b = 1; b < ROW_BEATS; b++) begin
      isolated(dense, 1, BEAT_LANES * b, 1, number);
      expect_counts(number, counts, $sformatf("width 1 at column %0d of a dense row", BEAT_LANES * b));
    end
    isolated(dense, 1, 0, 8, number);
    isolated(dense, 1, 5, 3, number);
    isolated(sparse, 1, 0, 1, number);
    finish_run();
  endtask

  // A last read that owes a full head and a remainder with one free queue place (R16)
  task automatic test_one_free_place();
    int prime_first;
    int row;
    int number;
    int reader;
    int pulses;
    int covers_before;
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 61));
    wait_ingest();
    prime(prime_first);

    // Start word keeps 5, words 1 to 6 keep 8, the last word keeps 6
    covers_before = reader_checks_pkg::remainder_last_place;
    number = issue(row, 1, 3, 128);
    wait_queue_one_short(400, reader);
    if (reader < 0) begin
      fail("stimulus", $sformatf("no reader queue reached %0d heads with a partial head: %s", QUEUE_PLACES - 1, occupancy_text()));
    end else begin
      note($sformatf("reader %0d holds %0d heads and a partial head: %s", reader, QUEUE_PLACES - 1, occupancy_text()));
    end

    // Release one beat at a time, so that each pop lets one more word in
    step(4);
    pulses = 0;
    while (reader_checks_pkg::remainder_last_place == covers_before && pulses < 60) begin
      pulse_lanes();
      step(20);
      pulses++;
    end
    note($sformatf("remainder into the last free place %s, queues %s",
                   (pulses == 0) ? "with the lanes held" : $sformatf("after %0d single beats", pulses), occupancy_text()));
    release_lanes();
    wait_done();
    expect_counts(number, merged_counts(59), "start word 5, six words of 8, last word 6");
    if (reader_checks_pkg::remainder_last_place == covers_before)
      fail("cover_one_free_place", "no remainder was written into the last free queue place");
    if (reader_checks_pkg::two_head_last_reads == 0) fail("cover_two_heads", "no last read owed two heads");
    finish_run();
  endtask

  // One kept entry in the first, a middle or the last walked word, with the queue empty or holding heads
  task automatic test_one_entry_row();
    int prime_first;
    int row;
    int rows_four;
    int number;
    count_list_t counts;
    row = add_row(column_range(0, 23));
    wait_ingest();

    // Queue empty: the entry's head leaves at once, an empty row end follows
    isolated(row, 1, 12, 1, number);
    counts = '{1, 0};
    expect_counts(number, counts, "entry in a middle word, queue empty");
    isolated(row, 1, 20, 1, number);
    counts = '{1};
    expect_counts(number, counts, "entry in the last word, queue empty");
    isolated(row, 1, 0, 1, number);
    counts = '{1, 0};
    expect_counts(number, counts, "entry in the first word, queue empty");

    // Queue holding heads: the entry waits and leaves with the row end
    for (int variant = 0; variant < 3; variant++) begin
      int col_start;
      col_start = (variant == 0) ? 12 : ((variant == 1) ? 20 : 0);
      prime_first = add_prime_rows();
      row = add_row(column_range(0, 23));
      wait_ingest();
      held(prime_first, row, 1, col_start, 1, number);
      counts = '{1};
      expect_counts(number, counts, $sformatf("entry at column %0d, queue holding heads", col_start));
    end

    // Four rows with one entry each, in different words
    prime_first = add_prime_rows();
    rows_four = add_row('{40});
    void'(add_row('{0, 1, 2, 3, 4, 5, 6, 7, 8, 40}));
    void'(add_row(column_range(0, 40)));
    void'(add_row({column_range(0, 16), column_range(40, 41)}));
    wait_ingest();
    held(prime_first, rows_four, 4, 40, 1, number);
    finish_run();
  endtask

  // Kept entries that end exactly on a head boundary
  task automatic test_head_boundary();
    int prime_first;
    int row;
    int number;
    count_list_t counts;

    // Start word 4, middle word 8, last word 4: two full heads, the second with the row end
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 19));
    wait_ingest();
    held(prime_first, row, 1, 4, 128, number);
    counts = '{8, 8};
    expect_counts(number, counts, "4 + 8 + 4 kept, queue holding heads");

    // Two full words and an empty last word
    prime_first = add_prime_rows();
    row = add_row({column_range(0, 15), column_range(32, 39)});
    wait_ingest();
    held(prime_first, row, 1, 0, 16, number);
    expect_counts(number, counts, "8 + 8 + 0 kept, queue holding heads");

    // Three heads' worth, 4 + 8 + 8 + 4
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 27));
    wait_ingest();
    held(prime_first, row, 1, 4, 128, number);
    counts = '{8, 8, 8};
    expect_counts(number, counts, "4 + 8 + 8 + 4 kept, queue holding heads");

    // Queue empty: the start word leaves at once, then full heads
    row = add_row(column_range(0, 19));
    wait_ingest();
    isolated(row, 1, 4, 128, number);
    counts = '{4, 8, 4};
    expect_counts(number, counts, "4 + 8 + 4 kept, queue empty");
    finish_run();
  endtask

  // Rows that keep nothing of the window
  task automatic test_empty_row();
    int prime_first;
    int row;
    int number;
    count_list_t counts;
    counts = '{0};

    // Queue empty: a walk that keeps nothing, a row of no entries, a row with no word to walk
    row = add_row(column_range(0, 15));
    void'(add_row(no_columns));
    wait_ingest();
    isolated(row, 1, 16, 64, number);
    expect_counts(number, counts, "two words walked, none kept");
    isolated(row, 1, 200, 50, number);
    expect_counts(number, counts, "no word to walk");
    isolated(row + 1, 1, 0, 128, number);
    expect_counts(number, counts, "row of no entries");

    // Queue holding heads: one empty row, then four (R13)
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 15));
    wait_ingest();
    held(prime_first, row, 1, 16, 64, number);
    expect_counts(number, counts, "empty row, queue holding heads");
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 15));
    void'(add_row(no_columns));
    void'(add_row(column_range(0, 15)));
    void'(add_row(no_columns));
    wait_ingest();
    held(prime_first, row, 4, 16, 64, number);
    expect_counts(number, counts, "four empty rows, queue holding heads");

    // Last word keeps nothing while a partial head is held
    prime_first = add_prime_rows();
    row = add_row({column_range(0, 15), column_range(32, 35)});
    wait_ingest();
    held(prime_first, row, 1, 4, 12, number);
    counts = '{8, 4};
    expect_counts(number, counts, "4 + 8 + 0 kept, queue holding heads");
    finish_run();
  endtask

  // Four rows whose last words reach the merge stage in one cycle: rows 0 and 1 walk one word more,
  // because rows 2 and 3 start a cycle later
  task automatic four_row_window(column_list_t long_row, column_list_t short_row, int col_start, int width, bit primed,
                                 output int number);
    int prime_first;
    int first;
    int ends_before;
    row_list_t window;
    if (primed) prime_first = add_prime_rows();
    first = add_row(long_row);
    void'(add_row(long_row));
    void'(add_row(short_row));
    void'(add_row(short_row));
    for (int i = 0; i < 4; i++) window.push_back(planned[first + i]);
    if (window_walks_meet(window, col_start, width)) fail("stimulus", "four-row window whose walks meet in a bank");
    wait_ingest();
    ends_before = same_cycle_row_ends;
    if (primed) begin
      held(prime_first, first, 4, col_start, width, number);
    end else begin
      isolated(first, 4, col_start, width, number);
    end
    if (same_cycle_row_ends == ends_before) fail("cover_same_cycle", $sformatf("request %0d: its four rows did not end in one cycle", number));
  endtask

  task automatic test_four_rows_same_cycle();
    int number;
    int remainders_before;
    count_list_t counts;

    // Every row owes a full head and a remainder at its last word
    remainders_before = same_cycle_remainders;
    four_row_window(column_range(0, 21), column_range(0, 13), 3, 128, 1, number);
    if (same_cycle_remainders == remainders_before) fail("cover_same_cycle", "no cycle in which every reader owed a remainder");

    // Every row empty, behind primed queues
    four_row_window(column_range(0, 15), column_range(0, 7), 16, 64, 1, number);
    counts = '{0};
    expect_counts(number, counts, "four empty rows ending in one cycle");

    // Queue empty
    four_row_window(column_range(0, 21), column_range(0, 13), 3, 128, 0, number);
    finish_run();
  endtask

  // Readers that meet in a value bank while one holds a partial head, first reader against reader, then
  // against the writer
  task automatic test_bank_conflict();
    int stalls_before;
    int reader_stalls;
    int writer_stalls;
    int number;
    reader_stalls = 0;
    for (int variant = 0; variant < 16; variant++) begin
      int prime_first;
      int long_row;
      int short_row;
      int reader;
      int pad;
      int gap;
      pad = variant % VALUE_BANKS;
      gap = (variant < VALUE_BANKS) ? 4 : 10;
      prime_first = add_prime_rows();
      long_row = add_row(column_range(0, 191));
      if (pad > 0) void'(add_row(column_range(0, WORD_ENTRIES * pad - 1)));
      short_row = add_row(column_range(0, 127));
      wait_ingest();
      prime(prime_first);
      stalls_before = reader_checks_pkg::mid_merge_stalls;
      void'(issue(long_row, 1, 3, 128));
      wait_partial(200, reader);
      release_lanes();
      step(gap);
      void'(issue(short_row, 1, 3 + 8 * (variant % 3), 64));
      wait_done();
      step(8);
      note($sformatf("variant %0d (pad %0d words, gap %0d): %0d mid-merge stalls", variant, pad, gap,
                     reader_checks_pkg::mid_merge_stalls - stalls_before));
      reader_stalls += reader_checks_pkg::mid_merge_stalls - stalls_before;
    end
    if (reader_stalls == 0) fail("cover_bank_stall", "no reader was stalled by another reader while it held a partial head");

    // Ingest of dense rows while a long row is read with a partial head
    begin
      int prime_first;
      int long_row;
      int reader;
      prime_first = add_prime_rows();
      long_row = add_row(column_range(0, 191));
      wait_ingest();
      prime(prime_first);
      stalls_before = reader_checks_pkg::mid_merge_stalls;
      void'(issue(long_row, 1, 3, 128));
      wait_partial(200, reader);
      for (int n = 0; n < 4; n++) void'(add_row(column_range(0, 255)));
      release_lanes();
      void'(issue(long_row, 2, 5, 128));
      wait_done();
      wait_ingest();
      writer_stalls = reader_checks_pkg::mid_merge_stalls - stalls_before;
      note($sformatf("with ingest running: %0d mid-merge stalls", writer_stalls));
      if (writer_stalls == 0) fail("cover_bank_stall", "no reader was stalled by the writer while it held a partial head");
    end
    finish_run();
  endtask

  // rst_n while readers hold partial heads, then the first requests after it
  task automatic test_reset_mid_merge();
    int prime_first;
    int row;
    int number;
    int reader;
    int resets_before;
    int clears_before;
    // A row too long for the queue: its reader stops on credits with a partial head of 5
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 127));
    wait_ingest();
    prime(prime_first);
    void'(issue(row, 1, 3, 128));
    wait_queue_one_short(400, reader);
    step(16);
    if (reader < 0 || !probe_partial[reader])
      fail("stimulus", $sformatf("no reader holds a partial head before the reset: %s", occupancy_text()));
    note($sformatf("rst_n with slice 0 queues %s", occupancy_text()));

    // Hold rst_n for the minimum length, lanes held, nothing offered
    resets_before = reader_checks_pkg::resets_with_partial;
    clears_before = reader_checks_pkg::reset_clear_checks;
    rst_n = 1'b0;
    step(CORE_PORT_CLOSE_EDGE - 1);
    ports_live = 0;
    for (int k = 0; k < SLICES; k++) model[k].reset();
    plan_reset();
    step(CORE_RESET_MIN - CORE_PORT_CLOSE_EDGE + 1);
    rst_n = 1'b1;
    step(CORE_READY_HIGH_EDGE + 2);
    ports_live = 1;
    if (reader_checks_pkg::resets_with_partial == resets_before) fail("cover_reset_partial", "no reader held a partial head when reset reached it");
    if (reader_checks_pkg::reset_clear_checks == clears_before) fail("cover_reset_partial", "no reader was checked after the reset");
    note($sformatf("out of reset: %0d readers entered it with a partial head, queues %s",
                   reader_checks_pkg::resets_with_partial - resets_before, occupancy_text()));
    release_lanes();
    step(40);

    // First request after the reset: four rows whose start words keep 5, queues empty
    prime_first = add_prime_rows();
    row = add_row(column_range(0, 61));
    void'(add_row(column_range(0, 61)));
    void'(add_row(column_range(0, 21)));
    void'(add_row(column_range(0, 21)));
    wait_ingest();
    number = issue(row, 4, 3, 128);
    wait_done();

    // The same rows merged behind primed queues
    held(prime_first, row, 4, 3, 128, number);
    finish_run();
  endtask

  // Random rows, windows and gather back-pressure with ingest running
  task automatic test_random();
    int requests;
    int epochs;
    epochs = 6;
    void'($value$plusargs("epochs=%d", epochs));
    for (int e = 0; e < epochs; e++) begin
      int density;
      int first_free;
      density = generator.range(20, 100);
      for (int k = 0; k < SLICES; k++) ready_percent[k] = generator.range(15, 100);
      ready_force = -1;
      note($sformatf("epoch %0d: density %0d, out_ready %0d %0d %0d %0d percent", e, density, ready_percent[0], ready_percent[1],
                     ready_percent[2], ready_percent[3]));
      requests = generator.range(10, 16);
      for (int n = 0; n < requests; n++) begin
        int rows;
        int first;
        int col_start;
        int width;

        // Keep a few rows planned ahead of the requests
        while (planned.size() < planned_released + 12) begin
          column_list_t columns;
          int beats;
          beats = generator.range(1, ROW_BEATS);
          for (int c = 0; c < BEAT_LANES * beats; c++)
            if (generator.chance(density)) columns.push_back(c);
          void'(add_row(columns));
        end
        rows = generator.range(1, WINDOW_ROWS_MAX);
        first = planned_released + generator.range(0, 3);
        if (first + rows > planned.size()) first = planned.size() - rows;
        col_start = generator.chance(30) ? BEAT_LANES * generator.range(0, 7) + generator.range(1, 7) : generator.range(0, 255);
        width = generator.chance(40) ? generator.range(40, 128) : generator.range(1, 128);
        void'(issue(first, rows, col_start, width, generator.chance(50) ? first : -1));
        while (request_queue.size() > 2) step(1);
        step(generator.range(0, 12));
      end
    end
    wait_done();
    wait_ingest();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    generator = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name.getc(0)));
    note($sformatf("seed %0d", seed));
    power_on();
    case (test_name)
      "width1_dense": test_width1_dense();
      "one_free_place": test_one_free_place();
      "one_entry_row": test_one_entry_row();
      "head_boundary": test_head_boundary();
      "empty_row": test_empty_row();
      "four_rows_same_cycle": test_four_rows_same_cycle();
      "bank_conflict": test_bank_conflict();
      "reset_mid_merge": test_reset_mid_merge();
      "random": test_random();
      default: begin
        fail("stimulus", $sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
