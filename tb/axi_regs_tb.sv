// Register block testbench

module axi_regs_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import csr_model_pkg::*;

  // Largest events per clk cycle: the entries one slice keeps, and its readers
  localparam int NONZERO_STEP = BEAT_LANES;
  localparam int BANK_STALL_STEP = csr_pkg::READERS;
  localparam longint COUNTER_SPAN = 64'h1_0000_0000;
  localparam int RAMP_NOTE_CYCLES = 1 << 28;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [SLICES*6-1:0] nonzero_event = '0;
  logic [SLICES*3-1:0] bank_stall_event = '0;
  logic [SLICES-1:0] ingest_stall_event = '0;
  logic [SLICES-1:0] output_stall_event = '0;
  logic idle;
  logic core_ready;
  logic [7:0] threshold;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Clocks and resets as the top makes them
  logic spine_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic north_open;
  logic south_open;
  logic axi_rst_n_sync;
  logic divided_clk;
  logic axi_clk;
  logic axi_high;
  logic div_phase;
  logic restart_hold;
  logic axi_open;

  reset_pipeline #(
    .SLICES(SLICES)
  ) u_reset_pipeline (
    .clk        (clk),
    .rst_n      (rst_n),
    .spine_rst_n(spine_rst_n),
    .slice_rst_n(slice_rst_n),
    .done       ({core_ready, north_open, south_open})
  );

  sync_2ff u_axi_rst_sync (
    .clk(clk),
    .d  (axi_rst_n),
    .q  (axi_rst_n_sync)
  );

  clock_divider u_clock_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n_sync(axi_rst_n_sync),
    .divided_clk   (divided_clk),
    .axi_high      (axi_high),
    .div_phase     (div_phase),
    .restart_hold  (restart_hold),
    .axi_open      (axi_open)
  );

  clock_mux u_axi_clock_mux (
    .functional_clk(divided_clk),
    .test_clk      (clk),
    .test_mode     (1'b0),
    .clk_out       (axi_clk)
  );

  axi_regs #(
    .READERS(csr_pkg::READERS)
  ) dut (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .axi_high          (axi_high),
    .nonzero_event     (nonzero_event),
    .bank_stall_event  (bank_stall_event),
    .ingest_stall_event(ingest_stall_event),
    .output_stall_event(output_stall_event),
    .core_ready        (core_ready),
    .idle              (idle),
    .threshold         (threshold),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .restart_hold      (restart_hold),
    .axi_open          (axi_open),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr[11:2]),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr[11:2]),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // The spine counts as idle while no event is offered
  assign idle = ~((|nonzero_event) | (|bank_stall_event) | (|ingest_stall_event) | (|output_stall_event));

  // Run settings
  string phase = "start";
  string wrap_kinds = "nonzero";

  // Clock, stopped at the end of a passing run. The half period is a constant,
  // since a delay computed in every half cycle slows the long counts down.
  localparam realtime HALF_PERIOD = 0.3546ns;
  bit clock_running = 1;

  initial begin
    while (clock_running) #(HALF_PERIOD) clk = ~clk;
  end

  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Failure reporting
  int failures = 0;
  int failure_limit = 10;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s edge %0d: %s", phase, edge_count, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1, "unit bench failed");
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0d] %s", phase, edge_count, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Flag monitor
  // ---------------------------------------------------------------------------

  // Counters in register map order, k * 4 + kind
  localparam int COUNTERS = SLICES * COUNTER_KINDS;

  logic [COUNTERS-1:0] top_bit;
  logic [COUNTERS-1:0] terms;

  for (genvar k = 0; k < SLICES; k++) begin : g_top_bit
    for (genvar kind = 0; kind < COUNTER_KINDS; kind++) begin : g_kind
      assign top_bit[k * COUNTER_KINDS + kind] = dut.count[k][kind][31];
    end
  end

  assign terms = dut.wrap;

  // Keep what the wrap rule reads from before each edge. The records lag by
  // one edge, since they are taken from values before the edge.
  logic rst_n_before;
  logic enable_before;
  logic clear_before;
  logic [COUNTERS-1:0] top_before;
  logic flag_before;
  logic expected_flag;
  logic [COUNTERS-1:0] wraps;
  longint wrap_edge [COUNTERS];
  longint flag_rise_edge = -1;
  longint clear_edge = -1;
  int wraps_seen = 0;
  bit monitor_on = 0;

  initial
    for (int i = 0; i < COUNTERS; i++) wrap_edge[i] = -1;

  always @(posedge clk) begin
    rst_n_before <= dut.rst_n;
    enable_before <= dut.count_enable_q;
    clear_before <= dut.clear_pulse_q;
    top_before <= top_bit;
    flag_before <= dut.wrapped_q;
    expected_flag <= dut.rst_n && !(dut.clear_pulse_q && !dut.restart_hold) && (expected_flag || (|wraps));
    if (|wraps) begin
      for (int i = 0; i < COUNTERS; i++)
        if (wraps[i]) wrap_edge[i] <= edge_count;
      wraps_seen <= wraps_seen + $countones(wraps);
    end
    if (dut.wrapped_q === 1'b1 && flag_before === 1'b0) flag_rise_edge <= edge_count;
    if (dut.clear_pulse_q === 1'b1 && clear_before === 1'b0) clear_edge <= edge_count + 1;
  end

  // A counter wraps on an edge at which it counts and its bit 31 falls. Its
  // term is set on that edge, and the flag on the next one unless a clear or
  // rst_n is taken there.
  assign wraps = {COUNTERS{rst_n_before && enable_before && !clear_before}} & top_before & ~top_bit;

  // Compare after every edge on which anything differs
  logic monitor_wrong;

  assign monitor_wrong = monitor_on && (dut.wrapped_q !== expected_flag || terms !== wraps);

  always @(posedge monitor_wrong) begin
    @(negedge clk);
    if (monitor_wrong)
      fail($sformatf("wrapped_q %b and wrap terms 0x%04h after this edge, expected %b and 0x%04h", dut.wrapped_q, terms,
                     expected_flag, wraps));
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Events are driven on the falling edge. An event driven after edge E-1 is
  // sampled on edge E, called its input edge below.
  function automatic void set_event(int slice, int kind, int amount);
    case (kind)
      COUNTER_NONZERO: nonzero_event[6*slice +: 6] = 6'(amount);
      COUNTER_INGEST_STALL: ingest_stall_event[slice] = 1'(amount);
      COUNTER_BANK_STALL: bank_stall_event[3*slice +: 3] = 3'(amount);
      default: output_stall_event[slice] = 1'(amount);
    endcase
  endfunction

  function automatic void stop_events();
    nonzero_event = '0;
    bank_stall_event = '0;
    ingest_stall_event = '0;
    output_stall_event = '0;
  endfunction

  function automatic int full_step(int kind);
    case (kind)
      COUNTER_NONZERO: return NONZERO_STEP;
      COUNTER_BANK_STALL: return BANK_STALL_STEP;
      default: return 1;
    endcase
  endfunction

  function automatic string counter_label(int slice, int kind);
    return $sformatf("%s_%0d", counter_name(kind), slice);
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait for the falling edge that follows the given clk edge
  task automatic wait_edge(longint target, string what);
    if (edge_count > target) fail($sformatf("stimulus: %s planned for edge %0d, now %0d", what, target, edge_count));
    while (edge_count < target) @(negedge clk);
  endtask

  // One event on one counter's input, sampled on the given edge
  task automatic pulse_event(int slice, int kind, int amount, longint input_edge);
    wait_edge(input_edge - 1, "event");
    set_event(slice, kind, amount);
    @(negedge clk);
    set_event(slice, kind, 0);
  endtask

  // Planned events, applied by a process of their own while the main thread
  // runs an AXI access
  longint planned_edge = -1;
  int planned_slice = 0;
  int planned_kind = 0;
  int planned_amount = 0;
  longint witness_first = -1;
  longint witness_last = -1;
  bit planned = 0;

  initial forever begin : planned_events
    wait (planned);
    while (edge_count <= planned_edge || edge_count <= witness_last) begin
      if (edge_count + 1 == planned_edge) set_event(planned_slice, planned_kind, planned_amount);
      if (edge_count == planned_edge) set_event(planned_slice, planned_kind, 0);
      if (edge_count + 1 == witness_first) set_event(0, COUNTER_OUT_STALL, 1);
      if (edge_count == witness_last) set_event(0, COUNTER_OUT_STALL, 0);
      @(negedge clk);
    end
    planned = 0;
  end

  function automatic void plan_event(int slice, int kind, int amount, longint input_edge);
    if (input_edge <= edge_count + 1) fail($sformatf("stimulus: event planned for edge %0d, now %0d", input_edge, edge_count));
    planned_slice = slice;
    planned_kind = kind;
    planned_amount = amount;
    planned_edge = input_edge;
    planned = 1;
  endfunction

  // One event a cycle on OUT_STALL_0, sampled on edges first to last
  function automatic void plan_witness(longint first, longint last);
    if (first <= edge_count + 1) fail($sformatf("stimulus: witness planned for edge %0d, now %0d", first, edge_count));
    witness_first = first;
    witness_last = last;
    planned = 1;
  endfunction

  task automatic wait_planned();
    while (planned) step(1);
  endtask

  // Count the chosen counters of one kind up by amount in each of a number of cycles
  task automatic ramp(int kind, bit [SLICES-1:0] slices, int amount, longint cycles);
    longint done;
    int chunk;
    done = 0;
    for (int k = 0; k < SLICES; k++)
      if (slices[k]) set_event(k, kind, amount);
    while (done < cycles) begin
      chunk = (cycles - done > RAMP_NOTE_CYCLES) ? RAMP_NOTE_CYCLES : int'(cycles - done);
      step(chunk);
      done += chunk;
      if (done < cycles) note($sformatf("  %0d of %0d cycles", done, cycles));
    end
    for (int k = 0; k < SLICES; k++)
      if (slices[k]) set_event(k, kind, 0);
  endtask

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  // Wait for the falling clk edge after the next axi_clk edge. Inputs change
  // and outputs are sampled there, half a clk period from any edge.
  task automatic axi_tick(int ticks = 1);
    repeat (ticks) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
  endtask

  // Wait until the port takes requests again after a reset. The readies rise
  // on an axi_clk edge, so this ends on the falling edge after it.
  task automatic wait_axi_open();
    int guard;
    guard = 0;
    while (!(axi_arready === 1'b1 && axi_awready === 1'b1 && axi_wready === 1'b1) && guard < 400) begin
      step(1);
      guard++;
    end
    if (guard >= 400) fail("AXI port did not open");
  endtask

  // Read one register. With a take edge given, the address is offered so
  // that exactly that axi_clk edge takes it.
  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input longint take_edge = -1);
    int guard;
    data = 'x;
    if (take_edge < 0) begin
      axi_tick();
    end else begin
      if ((take_edge - edge_count) % 2 != 0) fail($sformatf("stimulus: edge %0d is not an axi_clk edge", take_edge));
      while (edge_count + 2 < take_edge) axi_tick();
      if (axi_arready !== 1'b1) fail($sformatf("read of 0x%03h cannot be taken on edge %0d", address, take_edge));
    end

    // Address
    axi_araddr = address;
    axi_arvalid = 1'b1;
    guard = 0;
    while (axi_arready !== 1'b1 && guard < 64) begin
      axi_tick();
      guard++;
    end
    axi_tick();
    axi_arvalid = 1'b0;
    if (guard >= 64) begin
      fail($sformatf("read of 0x%03h not taken", address));
      return;
    end

    // Data, on the next axi_clk edge
    if (axi_rvalid !== 1'b0) fail("axi_rvalid high on the edge that took the address");
    axi_tick();
    if (axi_rvalid !== 1'b1) begin
      fail($sformatf("no read data for 0x%03h on the axi_clk edge after the address", address));
      return;
    end
    if (axi_rresp !== 2'b00) fail($sformatf("axi_rresp is %b", axi_rresp));
    data = axi_rdata;
    axi_tick();
  endtask

  // Write one register. With a start edge given, address and data are
  // offered from the falling edge after that axi_clk edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           input longint start_edge = -1);
    int guard;
    bit take_address;
    bit take_data;
    if (start_edge < 0) axi_tick();
    else wait_edge(start_edge, "write");
    if (start_edge >= 0 && !(axi_awready === 1'b1 && axi_wready === 1'b1))
      fail($sformatf("write of 0x%03h cannot start at edge %0d", address, start_edge));

    // Address and data together
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    guard = 0;
    while ((axi_awvalid || axi_wvalid) && guard < 64) begin
      take_address = axi_awvalid && axi_awready === 1'b1;
      take_data = axi_wvalid && axi_wready === 1'b1;
      axi_tick();
      if (take_address) axi_awvalid = 1'b0;
      if (take_data) axi_wvalid = 1'b0;
      guard++;
    end

    // Response
    guard = 0;
    while (axi_bvalid !== 1'b1 && guard < 64) begin
      axi_tick();
      guard++;
    end
    if (guard >= 64) begin
      fail($sformatf("write of 0x%03h got no response", address));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      return;
    end
    if (axi_bresp !== 2'b00) fail($sformatf("axi_bresp is %b", axi_bresp));
    axi_tick();
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic expect_counter(int slice, int kind, longint expected);
    expect_register(counter_address(slice, kind), 32'(expected), counter_label(slice, kind));
  endtask

  task automatic expect_wrapped(bit expected, string when);
    logic [31:0] data;
    axi_read(ADDR_STATUS, data);
    if ((data & STATUS_WRAPPED) !== (expected ? STATUS_WRAPPED : '0))
      fail($sformatf("STATUS reads 0x%08h %s, expected WRAPPED %0d", data, when, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic power_on();
    phase = "power_on";
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(4 * CORE_RESET_MIN);
    monitor_on = 1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi_open();
    step(2 * CORE_READY_HIGH_EDGE);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after power-on");
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++) expect_counter(k, c, 0);
  endtask

  // rst_n alone for its minimum length, released just before an axi_clk edge
  // that takes a read of STATUS, the first access after the reset
  task automatic core_reset(string when);
    logic [31:0] data;
    longint reset_edge;
    note($sformatf("rst_n for %0d cycles %s", CORE_RESET_MIN, when));
    axi_tick();
    reset_edge = edge_count;
    rst_n = 1'b0;
    step(4);
    axi_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0 || (data & STATUS_WRAPPED) !== '0)
      fail($sformatf("STATUS reads 0x%08h while rst_n is low, expected CORE_READY and WRAPPED 0", data));
    wait_edge(reset_edge + CORE_RESET_MIN, "rst_n release");
    rst_n = 1'b1;
    axi_read(ADDR_STATUS, data, reset_edge + CORE_RESET_MIN + 2);
    if ((data & STATUS_WRAPPED) !== '0) fail($sformatf("STATUS reads 0x%08h on the first edge after rst_n", data));
  endtask

  // axi_rst_n alone for its minimum length, then a read of STATUS on the first edge that takes one
  task automatic axi_reset(output logic [31:0] status);
    note($sformatf("axi_rst_n for %0d axi_clk cycles", AXI_RESET_MIN));
    axi_tick();
    axi_rst_n = 1'b0;
    step(2 * AXI_RESET_MIN);
    axi_rst_n = 1'b1;
    wait_axi_open();
    axi_read(ADDR_STATUS, status, edge_count + 2);
  endtask

  // ---------------------------------------------------------------------------
  // Measurements
  // ---------------------------------------------------------------------------

  // Offset of a read: its take edge less an event's input edge
  int count_delay = -1;
  int flag_delay = -1;
  longint clear_delay = -1;

  // Read a register on a take edge that follows an event's input edge by an offset
  task automatic read_after_event(int slice, int kind, int amount, int offset, logic [11:0] address,
                                  output logic [31:0] data, output longint input_edge);
    longint take_edge;
    axi_tick();
    take_edge = edge_count + 2 + 2 * 16;
    input_edge = take_edge - offset;
    plan_event(slice, kind, amount, input_edge);
    axi_read(address, data, take_edge);
    wait_planned();
  endtask

  // The smallest offset at which a read sees a counter's new value, the same for every counter
  task automatic measure_count_delay();
    logic [31:0] previous;
    logic [31:0] after;
    longint input_edge;
    int first_seen;
    phase = "count_delay";
    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < COUNTER_KINDS; c++) begin
        first_seen = -1;
        axi_read(counter_address(k, c), previous);
        for (int offset = 0; offset <= 16; offset++) begin
          read_after_event(k, c, 1, offset, counter_address(k, c), after, input_edge);
          step(16);
          if (after === previous + 32'd1) begin
            if (first_seen < 0) first_seen = offset;
          end else if (after !== previous || first_seen >= 0) begin
            fail($sformatf("%s reads %0d at offset %0d after one event, had %0d", counter_label(k, c), after, offset, previous));
          end
          axi_read(counter_address(k, c), previous);
        end
        if (first_seen < 0) fail($sformatf("%s never showed an event within 16 cycles", counter_label(k, c)));
        else if (count_delay < 0) count_delay = first_seen;
        else if (first_seen != count_delay)
          fail($sformatf("%s shows an event after %0d cycles, other counters after %0d", counter_label(k, c), first_seen, count_delay));
      end
    end
    note($sformatf("a read taken at offset %0d or more from an event's input edge sees the event", count_delay));
    if (count_delay < 0) count_delay = 8;
    flag_delay = count_delay + 1;
    note($sformatf("so a STATUS read sees WRAPPED from offset %0d, one clk cycle after the count", flag_delay));
  endtask

  // The last input edge whose events a CLEAR write removes, counted from the
  // write's first edge, from what OUT_STALL_0 keeps of one event a cycle
  task automatic measure_clear_delay();
    logic [31:0] kept;
    longint start_edge;
    longint last_event;
    phase = "clear_delay";
    axi_tick();
    start_edge = edge_count + 2 * 8;
    last_event = start_edge + 64;
    plan_witness(start_edge - 8, last_event);
    axi_write(ADDR_CLEAR, 32'h1, 4'hF, start_edge);
    wait_planned();
    step(32);
    axi_read(counter_address(0, COUNTER_OUT_STALL), kept);
    clear_delay = last_event - longint'(kept) - start_edge;
    note($sformatf("a CLEAR write started on edge S removes events up to input edge S+%0d", clear_delay));
    if (clear_delay < 2 || clear_delay > 24) begin
      fail($sformatf("OUT_STALL_0 kept %0d events, so the clear came %0d edges after the write started", kept, clear_delay));
      clear_delay = 8;
    end

    // The last input edge removed is the first edge that takes the clear,
    // because an event is counted on the edge after its input edge.
    if (clear_edge != start_edge + clear_delay)
      fail($sformatf("the clear was taken from edge %0d, expected %0d", clear_edge, start_edge + clear_delay));
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++)
        if (!(k == 0 && c == COUNTER_OUT_STALL)) expect_counter(k, c, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Wrap tests
  // ---------------------------------------------------------------------------

  // Bring counters of one kind to a value from zero, at their full step
  task automatic count_to(int kind, bit [SLICES-1:0] slices, longint value);
    int amount;
    longint cycles;
    amount = full_step(kind);
    cycles = value / amount;
    note($sformatf("count %s of slices %b to 0x%08h, %0d cycles at %0d a cycle", counter_name(kind), slices, value,
                   cycles, amount));
    if (value % amount != 0) begin
      ramp(kind, slices, int'(value % amount), 1);
    end
    ramp(kind, slices, amount, cycles);
    step(32);
    for (int k = 0; k < SLICES; k++)
      if (slices[k]) expect_counter(k, kind, value);
    expect_wrapped(0, "after counting up to the wrap");
  endtask

  // Wrap one counter with one event, read STATUS at an offset from its input
  // edge, and check by edge that the flag rose on the edge after the wrap
  task automatic wrap_one(int slice, int kind, longint previous, int amount, int offset);
    logic [31:0] data;
    longint input_edge;
    int index;
    bit seen;
    index = slice * COUNTER_KINDS + kind;
    seen = offset >= flag_delay;
    note($sformatf("wrap %s from 0x%08h by %0d, STATUS read taken at offset %0d", counter_label(slice, kind),
                   previous, amount, offset));
    read_after_event(slice, kind, amount, offset, ADDR_STATUS, data, input_edge);
    if ((data & STATUS_WRAPPED) !== (seen ? STATUS_WRAPPED : '0))
      fail($sformatf("STATUS reads 0x%08h at offset %0d from the wrapping event, WRAPPED is due from offset %0d",
                     data, offset, flag_delay));
    step(8);
    if (wrap_edge[index] <= input_edge || wrap_edge[index] > input_edge + COUNTER_LAG)
      fail($sformatf("%s did not wrap within %0d edges of its input edge %0d (last wrap on edge %0d)",
                     counter_label(slice, kind), COUNTER_LAG, input_edge, wrap_edge[index]));
    else if (flag_rise_edge != wrap_edge[index] + 1)
      fail($sformatf("wrapped_q rose on edge %0d, %s wrapped on edge %0d", flag_rise_edge, counter_label(slice, kind),
                     wrap_edge[index]));
    else
      note($sformatf("%s wrapped on edge %0d, wrapped_q rose on edge %0d", counter_label(slice, kind), wrap_edge[index],
                     flag_rise_edge));
    expect_wrapped(1, "after the wrap");
    expect_counter(slice, kind, (previous + amount) % COUNTER_SPAN);
  endtask

  // Clear every counter and the flag before counting up
  task automatic start_clean();
    stop_events();
    axi_write(ADDR_CLEAR, 32'h0000_0001);
    step(16);
  endtask

  // Set by NONZERO_0, COUNT_EN at 0, hold, ignored writes, axi_rst_n, then both resets
  task automatic test_set_and_hold();
    logic [31:0] data;
    logic [31:0] status;
    longint stall_cycles;
    longint top;
    phase = "set_and_hold";
    top = COUNTER_SPAN - NONZERO_STEP;
    start_clean();
    count_to(COUNTER_NONZERO, 4'b1111, top);

    // COUNT_EN at 0: counters hold and nothing wraps
    note("COUNT_EN 0 with every NONZERO counter at the wrap");
    axi_write(ADDR_CTRL, 32'h0000_0000);
    step(16);
    ramp(COUNTER_NONZERO, 4'b1111, NONZERO_STEP, 8);
    step(32);
    for (int k = 0; k < SLICES; k++) expect_counter(k, COUNTER_NONZERO, top);
    expect_wrapped(0, "after events with COUNT_EN 0");
    axi_write(ADDR_CTRL, CTRL_RESET);
    step(16);

    wrap_one(0, COUNTER_NONZERO, top, NONZERO_STEP, flag_delay);

    // Hold through later wraps and events
    note("hold through events and the other NONZERO counters' wraps");
    for (int k = 1; k < SLICES; k++) pulse_event(k, COUNTER_NONZERO, NONZERO_STEP, edge_count + 2);
    for (int k = 0; k < SLICES; k++) begin
      set_event(k, COUNTER_INGEST_STALL, 1);
      set_event(k, COUNTER_BANK_STALL, BANK_STALL_STEP);
      set_event(k, COUNTER_OUT_STALL, 1);
    end
    stall_cycles = edge_count;
    for (int r = 0; r < 4; r++) begin
      step(100);
      expect_wrapped(1, "while the stall counters count");
    end
    stop_events();
    stall_cycles = edge_count - stall_cycles;
    step(32);
    for (int k = 1; k < SLICES; k++) expect_counter(k, COUNTER_NONZERO, 0);
    expect_counter(1, COUNTER_BANK_STALL, BANK_STALL_STEP * stall_cycles);

    note("hold while idle and through writes that do not clear");
    step(2000);
    expect_wrapped(1, "after 2000 idle cycles");
    axi_write(ADDR_CTRL, 32'h0000_0000);
    axi_write(ADDR_CTRL, CTRL_RESET);
    expect_wrapped(1, "after COUNT_EN 0 and back to 1");
    axi_write(ADDR_STATUS, 32'h0000_0000);
    expect_wrapped(1, "after a write to STATUS");
    axi_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    expect_wrapped(1, "after a CLEAR write with bit 0 at 0");
    axi_write(ADDR_CLEAR, 32'h0000_0001, 4'b1110);
    expect_wrapped(1, "after a CLEAR write with its low byte strobe off");
    expect_counter(2, COUNTER_OUT_STALL, stall_cycles);

    // axi_rst_n alone keeps the flag and the counters
    axi_read(counter_address(2, COUNTER_OUT_STALL), data);
    axi_reset(status);
    if ((status & STATUS_WRAPPED) === '0) fail($sformatf("STATUS reads 0x%08h on the first read after axi_rst_n", status));
    expect_register(counter_address(2, COUNTER_OUT_STALL), data, "OUT_STALL_2 after axi_rst_n");

    // Both resets together, with events running
    note($sformatf("rst_n and axi_rst_n together for %0d cycles, with events running", CORE_RESET_MIN));
    axi_write(ADDR_CTRL, 32'h0000_0155);
    for (int k = 0; k < SLICES; k++) set_event(k, COUNTER_NONZERO, 5);
    axi_tick();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(CORE_RESET_MIN);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi_open();
    axi_read(ADDR_STATUS, status, edge_count + 2);
    if ((status & STATUS_WRAPPED) !== '0) fail($sformatf("STATUS reads 0x%08h on the first read after both resets", status));
    step(2 * CORE_READY_HIGH_EDGE);
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
    stop_events();
    step(32);
    axi_read(counter_address(1, COUNTER_NONZERO), data);
    if (data > 32'd1000) fail($sformatf("NONZERO_1 reads %0d after both resets", data));
    expect_register(ADDR_STATUS, 32'h3, "STATUS after both resets");
  endtask

  // Set by NONZERO_1 through a step that does not wrap, then rst_n while idle
  task automatic test_reset_while_idle();
    longint top;
    phase = "reset_idle";
    top = COUNTER_SPAN - NONZERO_STEP;
    start_clean();
    count_to(COUNTER_NONZERO, 4'b0010, top);
    pulse_event(1, COUNTER_NONZERO, NONZERO_STEP / 2, edge_count + 2);
    step(32);
    expect_counter(1, COUNTER_NONZERO, top + NONZERO_STEP / 2);
    expect_wrapped(0, "after a step that stays below the wrap");
    wrap_one(1, COUNTER_NONZERO, top + NONZERO_STEP / 2, NONZERO_STEP - 1, flag_delay - 1);
    step(2000);
    expect_wrapped(1, "after 2000 idle cycles");
    core_reset("while idle");
    step(32);
    expect_wrapped(0, "after rst_n");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after rst_n");
    expect_counter(1, COUNTER_NONZERO, 0);
  endtask

  // Set by NONZERO_2, then CLEAR while idle
  task automatic test_clear_while_idle();
    longint top;
    phase = "clear_idle";
    top = COUNTER_SPAN - NONZERO_STEP;
    start_clean();
    count_to(COUNTER_NONZERO, 4'b0100, top);
    wrap_one(2, COUNTER_NONZERO, top, NONZERO_STEP, flag_delay + 1);
    step(2000);
    expect_wrapped(1, "after 2000 idle cycles");
    note("CLEAR while idle");
    axi_write(ADDR_CLEAR, 32'h0000_0001);
    expect_wrapped(0, "after a CLEAR write while idle");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after the CLEAR");
  endtask

  // Set by NONZERO_3, then rst_n with events running
  task automatic test_reset_in_traffic();
    longint top;
    phase = "reset_traffic";
    top = COUNTER_SPAN - 11;
    start_clean();
    count_to(COUNTER_NONZERO, 4'b1000, top);
    wrap_one(3, COUNTER_NONZERO, top, NONZERO_STEP, flag_delay - 2);
    for (int k = 0; k < SLICES; k++) begin
      set_event(k, COUNTER_NONZERO, 3 + k);
      set_event(k, COUNTER_OUT_STALL, 1);
    end
    step(50);
    core_reset("with events running");
    step(100);
    expect_wrapped(0, "after rst_n in traffic");
    stop_events();
    step(32);
    expect_wrapped(0, "after the events stopped");
  endtask

  // A CLEAR write whose clear meets a wrap. The wrap falls gap edges before
  // the first edge that takes the clear, so gap 0 is the same edge and gap 1
  // the edge before. OUT_STALL_0 confirms where the clear fell in this run.
  task automatic clear_against_wrap(int slice, int gap);
    logic [31:0] kept;
    longint top;
    longint start_edge;
    longint first_cleared;
    longint wrap_planned;
    longint last_event;
    longint wrap_before;
    longint rise_before;
    int index;
    index = slice * COUNTER_KINDS + COUNTER_NONZERO;
    top = COUNTER_SPAN - NONZERO_STEP;
    start_clean();
    count_to(COUNTER_NONZERO, 4'(1 << slice), top);
    axi_tick();
    start_edge = edge_count + 2 * 8;
    first_cleared = start_edge + clear_delay;
    wrap_planned = first_cleared - gap;
    last_event = first_cleared + 24;
    note($sformatf("wrap %s on edge %0d, %0d before the first edge that takes the clear", counter_label(slice,
                   COUNTER_NONZERO), wrap_planned, gap));
    wrap_before = wrap_edge[index];
    rise_before = flag_rise_edge;
    plan_event(slice, COUNTER_NONZERO, NONZERO_STEP, wrap_planned - 1);
    plan_witness(start_edge - 8, last_event);
    axi_write(ADDR_CLEAR, 32'h0000_0001, 4'hF, start_edge);
    wait_planned();
    step(32);
    axi_read(counter_address(0, COUNTER_OUT_STALL), kept);
    if (longint'(kept) != last_event - first_cleared)
      fail($sformatf("OUT_STALL_0 kept %0d events, expected %0d: the clear moved", kept, last_event - first_cleared));
    if (clear_edge != first_cleared) fail($sformatf("the clear was taken from edge %0d, expected %0d", clear_edge, first_cleared));

    // By edge: a clear on the wrap's own edge stops the wrap, and a later one
    // clears the pending term and the flag
    if (gap == 0 && wrap_edge[index] != wrap_before)
      fail($sformatf("%s wrapped on edge %0d against a clear on the same edge", counter_label(slice, COUNTER_NONZERO),
                     wrap_edge[index]));
    if (gap > 0 && wrap_edge[index] != wrap_planned)
      fail($sformatf("%s wrapped on edge %0d, planned for %0d", counter_label(slice, COUNTER_NONZERO), wrap_edge[index],
                     wrap_planned));
    if (gap < 2 && flag_rise_edge != rise_before) fail($sformatf("wrapped_q rose on edge %0d", flag_rise_edge));
    if (gap >= 2 && flag_rise_edge != wrap_planned + 1)
      fail($sformatf("wrapped_q rose on edge %0d, expected %0d before the clear", flag_rise_edge, wrap_planned + 1));
    expect_wrapped(0, $sformatf("after a clear taken %0d edges after the wrap", gap));
    expect_counter(slice, COUNTER_NONZERO, 0);
  endtask

  task automatic test_clear_against_wrap();
    phase = "clear_vs_wrap";
    for (int gap = 0; gap < 3; gap++) clear_against_wrap(gap + 1, gap);
  endtask

  // Each counter of one kind wraps alone from zero and sets the flag, and CLEAR resets it
  task automatic test_wrap_each(int kind);
    longint top;
    phase = $sformatf("wrap_%s", counter_name(kind));
    top = COUNTER_SPAN - full_step(kind);
    for (int k = 0; k < SLICES; k++) begin
      start_clean();
      expect_wrapped(0, "after CLEAR");
      count_to(kind, 4'(1 << k), top);
      wrap_one(k, kind, top, full_step(kind), flag_delay - k % 2);
    end
    axi_write(ADDR_CLEAR, 32'h0000_0001);
    expect_wrapped(0, "after CLEAR");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("wrap=%s", wrap_kinds));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    if (wrap_kinds != "nonzero" && wrap_kinds != "bank" && wrap_kinds != "all") begin
      $display("BENCH FAIL unknown +wrap=%s (nonzero, bank or all)", wrap_kinds);
      $fatal(1, "unit bench failed");
    end
    note($sformatf("clk period %0.4f ns, real wraps of %s counters", 2 * HALF_PERIOD, wrap_kinds));
    power_on();
    measure_count_delay();
    measure_clear_delay();
    test_set_and_hold();
    test_reset_while_idle();
    test_clear_while_idle();
    test_reset_in_traffic();
    test_clear_against_wrap();
    if (wrap_kinds != "nonzero") test_wrap_each(COUNTER_BANK_STALL);
    if (wrap_kinds == "all") begin
      test_wrap_each(COUNTER_INGEST_STALL);
      test_wrap_each(COUNTER_OUT_STALL);
    end

    phase = "end";
    expect_register(ADDR_ID, ID_VALUE, "ID");
    note($sformatf("wrap terms set the flag by real wraps: NONZERO_0-3%s%s", (wrap_kinds != "nonzero") ? ", BANK_STALL_0-3" : "",
                   (wrap_kinds == "all") ? ", INGEST_STALL_0-3, OUT_STALL_0-3" : ""));
    note($sformatf("%0d wraps seen, wrapped_q and the sixteen wrap terms checked against the wrap rule after every edge",
                   wraps_seen));
    note($sformatf("%0d clk cycles", edge_count));
    if (failures == 0) begin
      $display("BENCH PASS");
      clock_running = 0;
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $fatal(1, "unit bench failed");
    end
  end

endmodule
