// Cheraw-CSR top-level testbench

module csr_indexer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import csr_model_pkg::*;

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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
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
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  typedef struct packed {
    logic [IN_LANE_BITS-1:0] data;
    logic last;
  } ingest_beat_t;

  typedef ingest_beat_t row_beats_t[$];

  typedef struct packed {
    logic write;
    logic read;
    logic [11:0] write_address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [11:0] read_address;
    logic [1:0] order;
    logic [3:0] gap;
  } axi_command_t;

  typedef struct packed {
    logic dropped;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
  } axi_result_t;

  localparam logic [1:0] ORDER_TOGETHER = 2'd0;
  localparam logic [1:0] ORDER_ADDRESS_FIRST = 2'd1;
  localparam logic [1:0] ORDER_DATA_FIRST = 2'd2;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.7092;
  longint cycle_limit = 40000;
  random_source generator = new(1);

  // Clock, stopped at the end of a passing run so that the run ends with no event left
  bit clock_running = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    while (clock_running) #(period_ns / 2.0) clk = ~clk;
  end

  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Failure reporting
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, edge_count, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s %0d] %s", test_name, edge_count, message);
  endfunction

  // Driven values, applied on the falling edge so that no input moves with a clock edge
  logic [3:0] in_valid_drive = '0;
  logic [1023:0] in_data_drive = '0;
  logic [3:0] in_last_drive = '0;
  logic req_valid_drive = 1'b0;
  logic [63:0] req_desc_drive = '0;
  logic [3:0] out_ready_drive = '0;
  logic axi_awvalid_drive = 1'b0;
  logic [11:0] axi_awaddr_drive = '0;
  logic axi_wvalid_drive = 1'b0;
  logic [31:0] axi_wdata_drive = '0;
  logic [3:0] axi_wstrb_drive = '0;
  logic axi_bready_drive = 1'b1;
  logic axi_arvalid_drive = 1'b0;
  logic [11:0] axi_araddr_drive = '0;
  logic axi_rready_drive = 1'b1;

  always @(negedge clk) begin
    in_valid <= in_valid_drive;
    in_data <= in_data_drive;
    in_last <= in_last_drive;
    req_valid <= req_valid_drive;
    req_desc <= req_desc_drive;
    out_ready <= out_ready_drive;
    axi_awvalid <= axi_awvalid_drive;
    axi_awaddr <= axi_awaddr_drive;
    axi_wvalid <= axi_wvalid_drive;
    axi_wdata <= axi_wdata_drive;
    axi_wstrb <= axi_wstrb_drive;
    axi_bready <= axi_bready_drive;
    axi_arvalid <= axi_arvalid_drive;
    axi_araddr <= axi_araddr_drive;
    axi_rready <= axi_rready_drive;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  ingest_beat_t ingest_queue[SLICES][$];
  int ingest_percent[SLICES] = '{100, 100, 100, 100};
  bit ingest_flush[SLICES] = '{0, 0, 0, 0};

  // Threshold window for a change in traffic
  bit threshold_window = 0;
  logic [7:0] threshold_before = '0;
  logic [7:0] threshold_after = '0;
  bit offer_neutral[SLICES] = '{1, 1, 1, 1};

  always @(posedge clk) begin : ingest_driver
    for (int k = 0; k < SLICES; k++) begin
      if (ingest_flush[k]) begin
        ingest_queue[k].delete();
        in_valid_drive[k] = 1'b0;
        offer_neutral[k] = 1;
        ingest_flush[k] = 0;
      end else if (in_valid[k] === 1'b1 && in_ready[k] === 1'b1 && in_valid_drive[k]) begin
        if (ingest_queue[k].size() > 0) void'(ingest_queue[k].pop_front());
        in_valid_drive[k] = 1'b0;
        offer_neutral[k] = 1;
      end
      if (!in_valid_drive[k] && ingest_queue[k].size() > 0 && generator.chance(ingest_percent[k])) begin
        in_valid_drive[k] = 1'b1;
        in_data_drive[IN_LANE_BITS*k +: IN_LANE_BITS] = threshold_window ?
            threshold_neutral(ingest_queue[k][0].data, threshold_before, threshold_after) : ingest_queue[k][0].data;
        in_last_drive[k] = ingest_queue[k][0].last;
        offer_neutral[k] = threshold_window;
      end
    end
  end

  logic [63:0] request_queue[$];
  int request_percent = 100;
  bit request_flush = 0;

  always @(posedge clk) begin : request_driver
    if (request_flush) begin
      request_queue.delete();
      req_valid_drive = 1'b0;
      request_flush = 0;
    end else if (req_valid === 1'b1 && req_ready === 1'b1 && req_valid_drive) begin
      if (request_queue.size() > 0) void'(request_queue.pop_front());
      req_valid_drive = 1'b0;
    end
    if (!req_valid_drive && request_queue.size() > 0 && generator.chance(request_percent)) begin
      req_valid_drive = 1'b1;
      req_desc_drive = request_queue[0];
    end
  end

  int out_ready_percent[SLICES] = '{100, 100, 100, 100};
  int out_ready_force[SLICES] = '{-1, -1, -1, -1};

  always @(posedge clk) begin : output_driver
    for (int k = 0; k < SLICES; k++)
      out_ready_drive[k] = (out_ready_force[k] >= 0) ? out_ready_force[k][0] : generator.chance(out_ready_percent[k]);
  end

  // Divider as the bench follows it. Update its state only with nonblocking assignments, so that the master and the monitor see the same edge.
  typedef enum int {
    DIVIDER_POWER_ON,
    DIVIDER_RUNNING,
    DIVIDER_STOPPED,
    DIVIDER_RESTARTING
  } divider_state_e;

  divider_state_e divider_state = DIVIDER_POWER_ON;
  bit next_edge_axi = 1'b0;
  int both_low_edges = 0;

  // Power-on reset, with both resets low from time 0 and the response readies held high
  bit power_on_reset = 1;
  int power_on_quiet_edges = 0;
  bit power_on_failed = 0;

  function automatic int both_low_count();
    return (rst_n !== 1'b1 && axi_rst_n !== 1'b1) ? both_low_edges + 1 : 0;
  endfunction

  // Let axi_clk stop on any of the first three edges with both resets low, because only the synchronizer ahead of the clear is fixed
  function automatic bit axi_edge_now();
    int both;
    both = both_low_count();
    case (divider_state)
      DIVIDER_RUNNING: begin
        if (both >= DIVIDER_STOP_EDGE) return 1'b0;
        if (both > 0) return next_edge_axi && div_phase === 1'b1;
        return next_edge_axi;
      end
      DIVIDER_RESTARTING: return both == 0 && div_phase === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  axi_command_t axi_commands[$];
  axi_result_t axi_results[$];
  int axi_ready_percent = 100;
  bit master_busy = 0;
  axi_command_t master_command;
  axi_result_t master_result;
  bit master_aw_wait = 0;
  bit master_w_wait = 0;
  bit master_ar_wait = 0;
  bit master_b_wait = 0;
  bit master_r_wait = 0;
  int master_countdown = -1;

  always @(posedge clk) begin : axi_master
    if (axi_rst_n !== 1'b1) begin
      if (master_busy) begin
        master_result.dropped = 1'b1;
        axi_results.push_back(master_result);
        master_busy = 0;
      end
      axi_awvalid_drive = 1'b0;
      axi_wvalid_drive = 1'b0;
      axi_arvalid_drive = 1'b0;
      axi_bready_drive = power_on_reset;
      axi_rready_drive = power_on_reset;
      master_countdown = -1;
    end else if (axi_edge_now()) begin
      if (master_busy) begin
        // Take the handshakes of this edge
        if (axi_awvalid && axi_awready === 1'b1) begin
          master_aw_wait = 0;
          axi_awvalid_drive = 1'b0;
          if (master_command.order == ORDER_ADDRESS_FIRST) master_countdown = int'(master_command.gap);
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          master_w_wait = 0;
          axi_wvalid_drive = 1'b0;
          if (master_command.order == ORDER_DATA_FIRST) master_countdown = int'(master_command.gap);
        end
        if (axi_arvalid && axi_arready === 1'b1) begin
          master_ar_wait = 0;
          axi_arvalid_drive = 1'b0;
        end
        if (axi_bvalid === 1'b1 && axi_bready && master_b_wait && !master_aw_wait && !master_w_wait) begin
          master_b_wait = 0;
          master_result.write_response = axi_bresp;
        end
        if (axi_rvalid === 1'b1 && axi_rready && master_r_wait && !master_ar_wait) begin
          master_r_wait = 0;
          master_result.read_data = axi_rdata;
          master_result.read_response = axi_rresp;
        end

        // Raise the second write channel after its gap
        if (master_countdown == 0) begin
          if (master_aw_wait && !axi_awvalid_drive) axi_awvalid_drive = 1'b1;
          if (master_w_wait && !axi_wvalid_drive) axi_wvalid_drive = 1'b1;
          master_countdown = -1;
        end else if (master_countdown > 0) begin
          master_countdown--;
        end

        if (!master_aw_wait && !master_w_wait && !master_ar_wait && !master_b_wait && !master_r_wait) begin
          axi_results.push_back(master_result);
          master_busy = 0;
        end
      end

      // Start the next command
      if (!master_busy && axi_commands.size() > 0) begin
        master_command = axi_commands.pop_front();
        master_result = '0;
        master_busy = 1;
        master_aw_wait = master_command.write;
        master_w_wait = master_command.write;
        master_b_wait = master_command.write;
        master_ar_wait = master_command.read;
        master_r_wait = master_command.read;
        master_countdown = -1;
        axi_awaddr_drive = master_command.write_address;
        axi_wdata_drive = master_command.data;
        axi_wstrb_drive = master_command.strobe;
        axi_araddr_drive = master_command.read_address;
        axi_arvalid_drive = master_command.read;
        axi_awvalid_drive = master_command.write && master_command.order != ORDER_DATA_FIRST;
        axi_wvalid_drive = master_command.write && master_command.order != ORDER_ADDRESS_FIRST;
      end

      axi_bready_drive = generator.chance(axi_ready_percent);
      axi_rready_drive = generator.chance(axi_ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors, reference model and scoreboard
  // ---------------------------------------------------------------------------

  slice_model model[SLICES];

  initial begin
    for (int k = 0; k < SLICES; k++) model[k] = new();
  end

  // Reset state as sampled on clk edges
  int core_low_edges = 0;
  int core_high_edges = -1;
  bit core_reset_done = 0;
  int axi_low_edges = 0;
  longint axi_first_low_edge = -1;
  bit axi_release_pending = 0;
  longint restart_edge = -1;
  longint restart_first_edge = -1;
  longint restart_quiet_until = -1;
  logic [40:0] axi_held = '0;
  longint axi_quiet_until = 0;
  longint axi_open_from = 0;
  bit axi_running = 0;
  bit last_edge_axi = 0;

  // AXI handshake outputs between resets, which change only at clk edges where axi_clk rises
  bit axi_timing_window = 0;
  logic [4:0] axi_handshake_before = '0;
  longint axi_timing_edges = 0;
  longint axi_timing_changes = 0;
  int axi_timing_misses = 0;

  // Test-mode phase, in which the bench drives the AXI port itself on clk
  bit axi_direct = 0;

  // Transfers on the two edges of a reset before the logic behind the ports enters it
  int dropped_beats = 0;
  int dropped_requests = 0;
  int closing_gather_beats = 0;
  bit gather_waiting[SLICES] = '{0, 0, 0, 0};
  logic [OUT_LANE_BITS-1:0] gather_held[SLICES];

  // Beats just past the threshold window that the two thresholds judge differently
  longint threshold_response_edge = -100000;
  int threshold_edge_beats = 0;

  // AXI slave as the interface describes it
  bit slave_aw_full = 0;
  bit slave_w_full = 0;
  bit slave_b_full = 0;
  bit slave_ar_full = 0;
  bit slave_r_full = 0;
  logic [11:0] slave_aw_address = '0;
  logic [31:0] slave_w_data = '0;
  logic [3:0] slave_w_strobe = '0;
  logic [11:0] slave_ar_address = '0;
  logic [31:0] slave_r_data = '0;
  bit slave_r_known = 0;
  bit slave_r_seen = 0;
  bit slave_b_offered = 0;
  longint write_response_edge = -1;
  logic [31:0] slave_r_held = '0;
  logic [31:0] ctrl_value = CTRL_RESET;
  logic [31:0] config_value = '0;
  bit config_known = 0;
  int readers = 0;

  // Counters as the bench counts them
  longint counter_expected[SLICES][COUNTER_KINDS];
  bit counter_exact[SLICES][COUNTER_KINDS];
  longint counter_last_event[SLICES][COUNTER_KINDS];
  longint counter_change_edge = -1000;

  // Request and output bookkeeping
  int request_sequence = 0;
  longint entries_delivered = 0;
  longint requests_taken = 0;
  bit latency_probe = 0;
  bit order_probe = 0;
  int order_windows = 0;
  bit last_beat_probe = 1;
  bit release_clip_allowed = 0;
  int worst_latency = -1;
  bit previous_one_row = 1;
  int window_latency_measured = 0;
  int worst_window_latency = -1;
  string worst_window_text = "";
  int windows_unmodelled = 0;
  int meeting_windows = 0;
  int worst_meeting_latency = -1;
  int over_limit_requests = 0;
  int over_limit_last = -1;
  int group_window_latency = -1;
  int latency_measured = 0;
  int aligned_latency_measured = 0;
  int last_beats_measured = 0;
  longint last_progress_edge = 0;
  longint release_settle[SLICES];
  int ready_run[SLICES];
  int in_ready_low_seen[SLICES];

  // Answers as they end, for the row-end checks
  typedef struct {
    int lane;
    int number;
    int beats;
    int last_count;
  } answer_t;

  answer_t answers[$];
  bit answer_log = 0;

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      release_settle[k] = 0;
      ready_run[k] = 0;
      in_ready_low_seen[k] = 0;
      for (int c = 0; c < COUNTER_KINDS; c++) begin
        counter_expected[k][c] = 0;
        counter_exact[k][c] = 1;
        counter_last_event[k][c] = -1000;
      end
    end
  end

  function automatic logic [31:0] register_value(logic [11:0] address, output bit known);
    known = 1;
    case (register_kind(address))
      REGISTER_ID: return ID_VALUE;
      REGISTER_CTRL: return ctrl_value;
      REGISTER_CLEAR: return '0;
      REGISTER_UNMAPPED: return '0;
      REGISTER_CONFIG: begin
        known = config_known;
        return config_value;
      end
      default: begin
        known = 0;
        return '0;
      end
    endcase
  endfunction

  function automatic void counters_clear();
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++) begin
        counter_expected[k][c] = 0;
        counter_exact[k][c] = 1;
      end
  endfunction

  function automatic void count_event(int slice, int kind, int amount);
    if (amount == 0) return;
    if (ctrl_value[8]) counter_expected[slice][kind] += longint'(amount);
    counter_last_event[slice][kind] = edge_count;
    if (edge_count - counter_change_edge < 2 * COUNTER_LAG + 8) counter_exact[slice][kind] = 0;
    if (kind != COUNTER_NONZERO && core_high_edges < 2 * CORE_READY_HIGH_EDGE) counter_exact[slice][kind] = 0;
  endfunction

  function automatic void counter_change();
    counter_change_edge = edge_count;
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++)
        if (edge_count - counter_last_event[k][c] < 2 * COUNTER_LAG + 8) counter_exact[k][c] = 0;
  endfunction

  // Perform one AXI write on the bench's copy of the registers
  function automatic void slave_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (register_kind(address))
      REGISTER_CTRL: begin
        logic [31:0] updated;
        updated = apply_strobe(ctrl_value, data, strobe) & CTRL_MASK;
        if (updated[8] != ctrl_value[8]) counter_change();
        ctrl_value = updated;
      end
      REGISTER_CLEAR: begin
        if (strobe[0] && data[0]) begin
          counter_change();
          counters_clear();
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void slave_reset();
    slave_aw_full = 0;
    slave_w_full = 0;
    slave_b_full = 0;
    slave_ar_full = 0;
    slave_r_full = 0;
    slave_r_seen = 0;
    slave_b_offered = 0;
    if (!ctrl_value[8]) counter_change();
    ctrl_value = CTRL_RESET;
  endfunction

  function automatic void core_reset();
    for (int k = 0; k < SLICES; k++) begin
      model[k].reset();
      release_settle[k] = 0;
      ready_run[k] = 0;
    end
    request_sequence = 0;
    previous_one_row = 1;
    counters_clear();
  endfunction

  // Check one AXI edge against the slave's rules
  function automatic void axi_edge_check(bit strict);
    bit expect_awready;
    bit expect_wready;
    bit expect_arready;
    bit perform;
    bit capture;
    bit known;
    logic [31:0] value;

    expect_awready = !slave_aw_full;
    expect_wready = !slave_w_full;
    expect_arready = !(slave_ar_full || slave_r_full);
    if (strict) begin
      if (axi_awready !== expect_awready) fail($sformatf("axi_awready is %b, expected %b", axi_awready, expect_awready));
      if (axi_wready !== expect_wready) fail($sformatf("axi_wready is %b, expected %b", axi_wready, expect_wready));
      if (axi_arready !== expect_arready) fail($sformatf("axi_arready is %b, expected %b", axi_arready, expect_arready));
    end
    if (axi_bvalid !== slave_b_full) fail($sformatf("axi_bvalid is %b, expected %b", axi_bvalid, slave_b_full));
    if (axi_rvalid !== slave_r_full) fail($sformatf("axi_rvalid is %b, expected %b", axi_rvalid, slave_r_full));
    if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00) fail($sformatf("axi_bresp is %b", axi_bresp));
    if (slave_b_full && axi_bvalid === 1'b1 && !slave_b_offered) begin
      slave_b_offered = 1;
      write_response_edge = edge_count;
    end
    if (axi_rvalid === 1'b1 && axi_rresp !== 2'b00) fail($sformatf("axi_rresp is %b", axi_rresp));

    // Read data is held while rvalid waits
    if (slave_r_full && axi_rvalid === 1'b1) begin
      if (slave_r_known && axi_rdata !== slave_r_data)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", slave_ar_address, axi_rdata, slave_r_data));
      if (slave_r_seen && axi_rdata !== slave_r_held)
        fail($sformatf("axi_rdata changed from 0x%08h to 0x%08h while rvalid waited", slave_r_held, axi_rdata));
      slave_r_seen = 1;
      slave_r_held = axi_rdata;
    end

    // No counter wraps in a run, so WRAPPED reads 0 in every STATUS read
    if (slave_r_full && axi_rvalid === 1'b1 && register_kind(slave_ar_address) == REGISTER_STATUS &&
        (axi_rdata & STATUS_WRAPPED) !== '0)
      fail($sformatf("STATUS reads 0x%08h with WRAPPED set", axi_rdata));

    perform = slave_aw_full && slave_w_full && !slave_b_full;
    capture = slave_ar_full;

    // Responses taken on this edge
    if (slave_b_full && axi_bready) slave_b_full = 0;
    if (slave_r_full && axi_rready) begin
      slave_r_full = 0;
      slave_r_seen = 0;
    end

    // Read data comes from the registers as they were before this edge
    if (capture) begin
      value = register_value(slave_ar_address, known);
      slave_r_data = value;
      slave_r_known = known;
      slave_r_full = 1;
      slave_ar_full = 0;
    end
    if (perform) begin
      slave_write(slave_aw_address, slave_w_data, slave_w_strobe);
      slave_b_full = 1;
      slave_b_offered = 0;
      slave_aw_full = 0;
      slave_w_full = 0;
    end

    // Requests taken on this edge
    if (axi_awvalid && axi_awready === 1'b1) begin
      if (!expect_awready) fail("write address taken while its buffer was full");
      slave_aw_full = 1;
      slave_aw_address = axi_awaddr;
      last_progress_edge = edge_count;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      if (!expect_wready) fail("write data taken while its buffer was full");
      slave_w_full = 1;
      slave_w_data = axi_wdata;
      slave_w_strobe = axi_wstrb;
      last_progress_edge = edge_count;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      if (!expect_arready) fail("read address taken while a read response was pending");
      slave_ar_full = 1;
      slave_ar_address = axi_araddr;
      last_progress_edge = edge_count;
    end
  endfunction

  // Check one gather beat of one lane
  function automatic void gather_beat(int k, logic [OUT_LANE_BITS-1:0] beat);
    lane_request item;
    int count;
    bit last;
    int tag;
    string problem;

    count = int'(beat[276:272]);
    last = beat[277];
    tag = int'(beat[279:278]);
    if (count <= BEAT_SLOTS) entries_delivered += longint'(count);
    last_progress_edge = edge_count;

    if (model[k].requests.size() == 0) begin
      fail($sformatf("lane %0d sent a beat with no request outstanding", k));
      return;
    end
    item = model[k].requests[0];
    if (!item.active) lane_activate(k, item);

    if (tag != item.request.tag)
      fail($sformatf("lane %0d request %0d: TAG %0d, expected %0d", k, item.number, tag, item.request.tag));
    if (count > BEAT_SLOTS) begin
      fail($sformatf("lane %0d request %0d: COUNT %0d", k, item.number, count));
      count = BEAT_SLOTS;
    end
    if (!last && count == 0)
      fail($sformatf("lane %0d request %0d: beat %0d carries no entry and is not the last", k, item.number, item.beats));

    for (int s = 0; s < BEAT_SLOTS; s++) begin
      gather_entry_t slot;
      int window_row;
      slot = beat[17*s +: 17];
      if (s >= count) begin
        if (slot !== '0) fail($sformatf("lane %0d request %0d: slot %0d above COUNT %0d is 0x%05h", k, item.number, s, count, slot));
        continue;
      end
      window_row = int'(slot.window_row);
      if (window_row >= item.request.rows) begin
        fail($sformatf("lane %0d request %0d: entry with WROW %0d in a %0d-row window", k, item.number, window_row, item.request.rows));
        continue;
      end
      if (!model[k].build_expected(item, window_row)) begin
        fail($sformatf("lane %0d request %0d: entry of row %0d sent before that row's last beat was taken",
                       k, item.number, item.row_number[window_row]));
        continue;
      end
      if (item.expected[window_row].size() == 0) begin
        fail($sformatf("lane %0d request %0d: extra entry RCOL %0d VALUE %0d in window row %0d (row %0d)",
                       k, item.number, slot.column, slot.value, window_row, item.row_number[window_row]));
        continue;
      end
      begin
        gather_entry_t expected;
        expected = item.expected[window_row].pop_front();
        assert (slot === expected)
        else fail($sformatf("lane %0d request %0d: unreleased row %0d (window row %0d) corrupted, entry RCOL %0d VALUE %0d, expected RCOL %0d VALUE %0d",
                            k, item.number, item.row_number[window_row], window_row, slot.column, slot.value,
                            expected.column, expected.value));
      end
    end

    // First beat of a window whose two rows start in one bank, where the bank's priority lies with window row 0
    if (count > 0 && item.first_entry_edge < 0 && item.order_probe) begin
      order_windows++;
      for (int s = 0; s < count; s++)
        if (beat[17*s + 15 +: 2] !== 2'd0) begin
          fail($sformatf("lane %0d request %0d: first beat carries window row %0d, but the reader of window row 0 holds the bank's priority",
                         k, item.number, beat[17*s + 15 +: 2]));
          break;
        end
    end

    // Latency from the request edge to the first beat with an entry
    if (count > 0 && item.first_entry_edge < 0) begin
      item.first_entry_edge = edge_count;
      if (item.latency_probe && item.walks_meet) begin
        int latency;
        latency = int'(edge_count - item.taken_edge);
        meeting_windows++;
        if (latency > worst_meeting_latency) worst_meeting_latency = latency;
      end else if (item.latency_probe && item.expected_latency >= 0) begin
        int latency;
        latency = int'(edge_count - item.taken_edge);
        latency_measured++;
        if (item.request.col_start % 32 == 0) aligned_latency_measured++;
        if (latency > worst_latency) worst_latency = latency;
        if (item.request.rows > 1) begin
          window_latency_measured++;
          if (latency > group_window_latency) group_window_latency = latency;
          if (latency > worst_window_latency) begin
            worst_window_latency = latency;
            worst_window_text = $sformatf("lane %0d request %0d, %0d rows, edge %0d: %s", k, item.number, item.request.rows,
                                          latency, window_text(k, item));
          end
        end
        if (latency > LATENCY_LIMIT && item.number != over_limit_last) begin
          over_limit_requests++;
          over_limit_last = item.number;
          if (over_limit_requests <= 4)
            fail($sformatf("lane %0d request %0d, %0d rows, COL_START %0d: first entry at edge %0d, limit %0d: %s",
                           k, item.number, item.request.rows, item.request.col_start, latency, LATENCY_LIMIT,
                           window_text(k, item)));
        end
        if (latency < item.expected_latency || latency > item.expected_latency_high)
          fail($sformatf("lane %0d request %0d, %0d rows, COL_START %0d: first entry at edge %0d, the latency model gives %0d to %0d: %s",
                         k, item.number, item.request.rows, item.request.col_start, latency, item.expected_latency,
                         item.expected_latency_high, window_text(k, item)));
      end
    end

    item.beats++;
    item.entries += count;

    // Last beat of an isolated request, from the words that its readers walk
    if (last && item.latency_probe && item.last_earliest >= 0) begin
      int latency;
      latency = int'(edge_count - item.taken_edge);
      last_beats_measured++;
      if (latency < item.last_earliest || latency > item.last_latest)
        fail($sformatf("lane %0d request %0d, %0d rows, columns %0d to %0d: last beat at edge %0d, the walk gives %0d to %0d",
                       k, item.number, item.request.rows, item.request.col_start,
                       item.request.col_start + item.request.width - 1, latency, item.last_earliest, item.last_latest));
    end

    if (last) begin
      for (int i = 0; i < item.request.rows; i++) begin
        if (!model[k].build_expected(item, i))
          fail($sformatf("lane %0d request %0d: LAST sent before row %0d was taken", k, item.number, item.row_number[i]));
        else if (item.expected[i].size() != 0)
          fail($sformatf("lane %0d request %0d: LAST with %0d entries of window row %0d (row %0d) missing",
                         k, item.number, item.expected[i].size(), i, item.row_number[i]));
      end
      if (answer_log) begin
        answer_t answer;
        answer.lane = k;
        answer.number = item.number;
        answer.beats = item.beats;
        answer.last_count = count;
        answers.push_back(answer);
      end
      void'(model[k].requests.pop_front());
      model[k].completed++;
      if (model[k].requests.size() > 0) lane_activate(k, model[k].requests[0]);
    end
  endfunction

  // First-entry edges that the model allows for a window of several rows. A packer that last served a one-row request
  // on an idle lane has its turn at the dispatcher's, which gives one edge. Otherwise take the range over every turn.
  function automatic void window_latency(int k, lane_request item);
    row_list_t window;
    window = model[k].window_records(item);
    if (window.size() == 0) return;
    if (item.request.rows > readers) begin
      windows_unmodelled++;
      return;
    end
    item.walks_meet = window_walks_meet(window, item.request.col_start, item.request.width);
    if (item.walks_meet) return;
    for (int offset = 0; offset < (item.turn_known ? 1 : readers); offset++) begin
      int first_edge;
      first_edge = window_first_entry(window, item.request.col_start, item.request.width, readers, offset);
      if (first_edge < 0) continue;
      if (item.expected_latency < 0 || first_edge < item.expected_latency) item.expected_latency = first_edge;
      if (first_edge > item.expected_latency_high) item.expected_latency_high = first_edge;
    end
  endfunction

  // Rows of a window as the model holds them, for messages
  function automatic string window_text(int k, lane_request item);
    row_list_t window;
    string text;
    window = model[k].window_records(item);
    text = $sformatf("COL_START %0d WIDTH %0d", item.request.col_start, item.request.width);
    foreach (window[i])
      text = {text, $sformatf("; window row %0d (base %0d, words %0d, walk %0d to %0d): columns %s", i, window[i].base,
                              window[i].words(), window[i].start_word(item.request.col_start),
                              window[i].end_word(item.request.col_start, item.request.width), window[i].columns_text())};
    return text;
  endfunction

  function automatic void lane_activate(int k, lane_request item);
    string problem;
    int released_before;
    released_before = model[k].released;
    problem = model[k].activate(item);
    if (problem != "") fail($sformatf("stimulus on lane %0d: %s", k, problem));
    if (item.freed != item.request.release_count && !release_clip_allowed)
      fail($sformatf("stimulus on lane %0d: release of %0d freed only %0d rows", k, item.request.release_count, item.freed));
    if (item.latency_probe && item.request.rows == 1) begin
      item.expected_latency = model[k].window_row_latency(item, 0);
      item.expected_latency_high = item.expected_latency;
    end
    if (item.latency_probe && item.request.rows > 1) window_latency(k, item);
    if (item.latency_probe && last_beat_probe) model[k].last_beat_window(item);
    release_settle[k] = edge_count + longint'(model[k].released) - longint'(released_before) + longint'(2 * CORE_READY_HIGH_EDGE);
  endfunction

  always @(posedge clk) begin : monitor
    bit this_axi;
    bit ports_live;
    int both;
    logic [40:0] outputs;
    logic [4:0] handshake;

    this_axi = axi_edge_now();
    both = both_low_count();
    outputs = axi_outputs();
    handshake = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};

    // Check that the handshake outputs moved only at an axi_clk edge. A sample holds what the clk edge before it
    // left, so compare it with the previous sample and ask whether that edge was an axi_clk edge.
    if (axi_timing_window) begin
      axi_timing_edges++;
      if (handshake !== axi_handshake_before) begin
        axi_timing_changes++;
        if (!last_edge_axi) begin
          axi_timing_misses++;
          fail($sformatf("AXI awready wready arready bvalid rvalid went from %b to %b at clk edge %0d, where axi_clk does not rise",
                         axi_handshake_before, handshake, edge_count - 1));
        end
      end
    end

    // AXI handshake outputs during the power-on reset, whatever their registers powered up as
    if (power_on_reset) begin
      if (edge_count == 0)
        note($sformatf("AXI outputs at power-on: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      if (both == 0) begin
        if (!power_on_failed) note($sformatf("AXI handshake outputs low on %0d edges of the power-on reset", power_on_quiet_edges));
        power_on_reset = 0;
      end else if (both > AXI_POWER_ON_QUIET_EDGE) begin
        if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === 5'b0) begin
          power_on_quiet_edges++;
        end else if (!power_on_failed) begin
          fail($sformatf("AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b after edge %0d of the power-on reset",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, both - 1));
          power_on_failed = 1;
        end
      end
    end

    // Divider and div_phase
    case (divider_state)
      DIVIDER_POWER_ON: begin
        if (both >= DIVIDER_STOP_EDGE) begin
          if (div_phase !== 1'b0) fail($sformatf("div_phase is %b with both resets low for %0d edges", div_phase, both));
          axi_held = outputs;
          divider_state <= DIVIDER_STOPPED;
        end
      end
      DIVIDER_RUNNING: begin
        if (both == 0) begin
          if (div_phase !== next_edge_axi)
            fail($sformatf("div_phase is %b on an edge that is %s", div_phase, next_edge_axi ? "an axi_clk edge" : "not an axi_clk edge"));
        end else if (both < DIVIDER_STOP_EDGE) begin
          if (div_phase !== 1'b0 && div_phase !== next_edge_axi)
            fail($sformatf("div_phase is %b on an edge that is not an axi_clk edge, %0d edges into both resets", div_phase, both));
        end else if (div_phase !== 1'b0) begin
          fail($sformatf("div_phase is %b with both resets low for %0d edges", div_phase, both));
        end
        if (both > 0 && !this_axi && (next_edge_axi || both >= DIVIDER_STOP_EDGE)) begin
          axi_held = outputs;
          divider_state <= DIVIDER_STOPPED;
        end else begin
          next_edge_axi <= !this_axi;
        end
      end
      DIVIDER_STOPPED: begin
        if (div_phase !== 1'b0) fail($sformatf("div_phase is %b while the divider is cleared", div_phase));
        if (outputs !== axi_held)
          fail($sformatf("AXI outputs changed from 0x%h to 0x%h while axi_clk is stopped", axi_held, outputs));
        axi_held = outputs;
        if (both == 0) begin
          restart_edge = edge_count;
          divider_state <= DIVIDER_RESTARTING;
        end
      end
      default: begin
        if (outputs !== axi_held)
          fail($sformatf("AXI outputs changed from 0x%h to 0x%h before axi_clk restarted", axi_held, outputs));
        axi_held = outputs;
        if (both > 0) begin
          divider_state <= DIVIDER_STOPPED;
        end else if (div_phase === 1'b1) begin
          if (edge_count - restart_edge < DIVIDER_RESTART_EARLIEST)
            fail($sformatf("axi_clk restarted %0d edges after the reset rose", edge_count - restart_edge));
          restart_first_edge = edge_count;
          restart_quiet_until = edge_count + longint'(2 * AXI_OPEN_EDGE - 2);
          if (restart_quiet_until > axi_quiet_until) axi_quiet_until = restart_quiet_until;
          if (edge_count + longint'(2 * AXI_OPEN_EDGE) > axi_open_from) axi_open_from = edge_count + longint'(2 * AXI_OPEN_EDGE);
          next_edge_axi <= 1'b0;
          divider_state <= DIVIDER_RUNNING;
        end else if (div_phase !== 1'b0) begin
          fail($sformatf("div_phase is %b before axi_clk restarts", div_phase));
        end else if (edge_count - restart_edge == DIVIDER_RESTART_LATEST) begin
          fail($sformatf("axi_clk has not restarted %0d edges after the reset rose", DIVIDER_RESTART_LATEST));
        end
      end
    endcase
    both_low_edges <= both;
    last_edge_axi = this_axi;

    // AXI domain after a restart
    if (restart_first_edge >= 0 && edge_count == restart_first_edge + 1 && $isunknown(outputs))
      fail($sformatf("AXI outputs unknown after the first edge of the restarted axi_clk: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rdata %h rresp %b",
                     axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp));
    if (restart_first_edge >= 0 && edge_count > restart_first_edge && edge_count <= restart_quiet_until &&
        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b, %0d edges after axi_clk restarted",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, edge_count - restart_first_edge));

    // AXI reset
    if (axi_rst_n !== 1'b1) begin
      if (axi_low_edges == 0) begin
        axi_first_low_edge = -1;
        axi_running = 0;
        slave_reset();
      end
      axi_low_edges++;
      if (this_axi && axi_first_low_edge < 0) axi_first_low_edge = edge_count;
      axi_release_pending = 1;
      if (axi_first_low_edge >= 0 && edge_count > axi_first_low_edge) begin
        if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
          fail($sformatf("AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b while axi_rst_n is low, %0d edges after the first axi_clk edge that sampled it",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, edge_count - axi_first_low_edge));
      end
    end else begin
      axi_low_edges = 0;
      if (axi_release_pending && this_axi) begin
        axi_release_pending = 0;
        if (edge_count + longint'(2 * AXI_OPEN_EDGE - 2) > axi_quiet_until) axi_quiet_until = edge_count + longint'(2 * AXI_OPEN_EDGE - 2);
        if (edge_count + longint'(2 * AXI_OPEN_EDGE) > axi_open_from) axi_open_from = edge_count + longint'(2 * AXI_OPEN_EDGE);
      end
    end

    // Core reset, after the AXI reset so that its counter clear comes last. The model resets on the third edge, as the logic behind the ports does.
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = -1;
      if (core_low_edges == CORE_PORT_CLOSE_EDGE) core_reset();
      if (core_low_edges >= CORE_RESET_MIN) core_reset_done = 1;
    end else begin
      core_high_edges = (core_high_edges < 0) ? 0 : core_high_edges + 1;
      core_low_edges = 0;
    end
    ports_live = core_reset_done && (rst_n === 1'b1 || core_low_edges < CORE_PORT_CLOSE_EDGE);

    // AXI port before it may accept
    if (restart_first_edge >= 0 && edge_count > restart_first_edge && axi_rst_n === 1'b1 && !axi_release_pending &&
        edge_count <= axi_quiet_until) begin
      if ({axi_awready, axi_wready, axi_arready} !== 3'b0)
        fail($sformatf("AXI readies awready %b wready %b arready %b, %0d edges before the port may accept",
                       axi_awready, axi_wready, axi_arready, axi_open_from - edge_count));
      if ({axi_bvalid, axi_rvalid} !== 2'b0) fail("AXI response valid before the port may accept");
    end

    // AXI transfers
    if (!axi_direct && axi_rst_n === 1'b1 && !axi_release_pending && edge_count > axi_quiet_until && this_axi) begin
      bit strict;
      strict = edge_count >= axi_open_from;
      if (!axi_running) begin
        axi_running = 1;
        slave_aw_full = 0;
        slave_w_full = 0;
        slave_b_full = 0;
        slave_ar_full = 0;
        slave_r_full = 0;
      end
      axi_edge_check(strict);
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("AXI handshake output unknown");
    end

    // Core ports around a reset
    if (rst_n !== 1'b1) begin
      if (core_low_edges >= CORE_PORT_CLOSE_EDGE && {in_ready, req_ready, out_valid} !== 9'b0)
        fail($sformatf("in_ready %b req_ready %b out_valid %b on edge %0d with rst_n low", in_ready, req_ready, out_valid,
                       core_low_edges));
    end else if (core_high_edges <= CORE_READY_LOW_EDGES) begin
      if ({in_ready, req_ready, out_valid} !== 9'b0)
        fail($sformatf("in_ready %b req_ready %b out_valid %b at edge %0d after rst_n rose", in_ready, req_ready, out_valid,
                       core_high_edges));
    end else if (core_high_edges == CORE_READY_HIGH_EDGE) begin
      if (in_ready !== 4'hF || req_ready !== 1'b1)
        fail($sformatf("in_ready %b req_ready %b at edge %0d after rst_n rose", in_ready, req_ready, core_high_edges));
    end
    if (core_reset_done && $isunknown({in_ready, req_ready, out_valid}))
      fail($sformatf("in_ready %b req_ready %b out_valid %b unknown", in_ready, req_ready, out_valid));

    // Count transfers on the first two edges of a reset
    if (ports_live && rst_n !== 1'b1) begin
      for (int k = 0; k < SLICES; k++) begin
        if (in_valid[k] && in_ready[k] === 1'b1) dropped_beats++;
        if (out_valid[k] === 1'b1 && out_ready[k]) closing_gather_beats++;
      end
      if (req_valid && req_ready === 1'b1) dropped_requests++;
    end

    if (ports_live) begin
      // Gather beats, each held until it is taken
      for (int k = 0; k < SLICES; k++)
        if (gather_waiting[k] && (out_valid[k] !== 1'b1 || out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS] !== gather_held[k]))
          fail($sformatf("lane %0d dropped or changed a beat before it was taken", k));
      for (int k = 0; k < SLICES; k++)
        if (out_valid[k] === 1'b1 && out_ready[k]) gather_beat(k, out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS]);

      // Lanes stay within one request of each other
      for (int k = 0; k < SLICES; k++)
        if (out_valid[k] === 1'b1 && out_ready[k]) begin
          int request_number;
          request_number = model[k].completed - ((out_data[OUT_LANE_BITS*k + 277]) ? 1 : 0);
          for (int l = 0; l < SLICES; l++)
            if (model[l].completed < request_number)
              fail($sformatf("lane %0d sent request %0d while lane %0d had not ended request %0d",
                             k, request_number, l, request_number - 1));
        end

      for (int k = 0; k < SLICES; k++)
        if (out_valid[k] === 1'b1 && $isunknown(out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS]))
          fail($sformatf("out_data lane %0d unknown while out_valid", k));
    end
    for (int k = 0; k < SLICES; k++) begin
      gather_waiting[k] = ports_live && out_valid[k] === 1'b1 && !out_ready[k];
      gather_held[k] = out_data[OUT_LANE_BITS*k +: OUT_LANE_BITS];
    end

    if (rst_n === 1'b1) begin
      // Ingest beats
      for (int k = 0; k < SLICES; k++) begin
        if (in_valid[k] && in_ready[k] === 1'b1) begin
          int kept;
          logic [IN_LANE_BITS-1:0] data;
          data = in_data[IN_LANE_BITS*k +: IN_LANE_BITS];
          kept = model[k].ingest_beat(data, in_last[k], ctrl_value[7:0]);
          count_event(k, COUNTER_NONZERO, kept);
          last_progress_edge = edge_count;
          if (edge_count > threshold_response_edge + THRESHOLD_LAG && edge_count <= threshold_response_edge + THRESHOLD_LAG + 16 &&
              threshold_neutral(data, threshold_before, threshold_after) !== data)
            threshold_edge_beats++;
        end
        if (in_valid[k] && in_ready[k] === 1'b0) begin
          count_event(k, COUNTER_INGEST_STALL, 1);
          if (core_high_edges > CORE_READY_HIGH_EDGE) in_ready_low_seen[k]++;
        end
        if (out_valid[k] === 1'b1 && !out_ready[k]) count_event(k, COUNTER_OUT_STALL, 1);
      end

      // Requests
      if (req_valid && req_ready === 1'b1) begin
        request_t request;
        request = decode_request(req_desc);
        for (int k = 0; k < SLICES; k++) begin
          lane_request item;
          item = new(request, request_sequence, edge_count);
          item.latency_probe = latency_probe;
          item.order_probe = order_probe;
          item.turn_known = previous_one_row && model[k].requests.size() == 0;
          model[k].requests.push_back(item);
          if (model[k].requests.size() == 1) lane_activate(k, item);
        end
        request_sequence++;
        requests_taken++;
        previous_one_row = request.rows == 1;
        last_progress_edge = edge_count;
      end

      // Free space that the interface says keeps in_ready high
      for (int k = 0; k < SLICES; k++) begin
        if (core_high_edges >= 2 * CORE_READY_HIGH_EDGE && edge_count >= release_settle[k] &&
            STORE_WORDS - model[k].used_words() >= READY_FREE_WORDS + 48 &&
            RING_ROWS - model[k].used_pointers() >= READY_FREE_POINTERS + 4)
          ready_run[k]++;
        else
          ready_run[k] = 0;
        if (ready_run[k] > 16 && in_ready[k] !== 1'b1) begin
          fail($sformatf("in_ready[%0d] low with %0d words and %0d pointers free", k,
                         STORE_WORDS - model[k].used_words(), RING_ROWS - model[k].used_pointers()));
          ready_run[k] = 0;
        end
      end
    end

    // Open the output timing check at the edge where the handshake outputs are defined again, the fourth axi_clk edge
    // after a divider restart or after axi_rst_n rises, and close it when axi_rst_n is sampled low. rst_n alone
    // leaves the AXI port running, so it does not close the check.
    axi_timing_window = !axi_direct && restart_first_edge >= 0 && divider_state == DIVIDER_RUNNING && axi_rst_n === 1'b1 &&
                        !axi_release_pending && edge_count >= axi_quiet_until;
    axi_handshake_before = handshake;

    // Watchdog
    if (edge_count - last_progress_edge > 4000 && (requests_pending() || ingest_pending())) begin
      fail("no transfer for 4000 cycles with work pending");
      report_pending();
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
    if (edge_count >= cycle_limit) begin
      fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  end

  // AXI outputs in test mode, sampled a quarter period after each clk edge. clk clocks the port directly then, so
  // what is seen after a falling edge must be what was seen after the rising edge before it.
  logic [40:0] test_rise_outputs = '0;
  bit test_rise_known = 0;
  int test_mode_changes = 0;
  int test_mode_fall_changes = 0;

  always @(posedge clk) begin : test_mode_rise
    #(period_ns / 4.0);
    if (axi_direct && test_mode === 1'b1) begin
      if (test_rise_known && axi_outputs() !== test_rise_outputs) test_mode_changes++;
      test_rise_outputs = axi_outputs();
      test_rise_known = 1;
    end else begin
      test_rise_known = 0;
    end
  end

  always @(negedge clk) begin : test_mode_fall
    #(period_ns / 4.0);
    if (axi_direct && test_mode === 1'b1 && test_rise_known && axi_outputs() !== test_rise_outputs) begin
      test_mode_fall_changes++;
      fail($sformatf("AXI outputs went from 0x%h to 0x%h after a falling clk edge in test mode", test_rise_outputs,
                     axi_outputs()));
      test_rise_outputs = axi_outputs();
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus functions
  // ---------------------------------------------------------------------------

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait for the falling edge after an axi_clk edge
  task automatic align_axi();
    int guard;
    guard = 0;
    do begin
      step(1);
      guard++;
    end while (!(divider_state == DIVIDER_RUNNING && last_edge_axi) && guard < 400);
    if (guard >= 400) fail("axi_clk phase not found from div_phase");
  endtask

  // Planned rows and releases, so that no request waits on a row that a full store keeps out
  int planned_words[SLICES][$];
  int planned_beats[SLICES][$];
  int plan_released = 0;
  int plan_max_read = -1;
  int plan_tag = 0;
  logic [7:0] plan_threshold = '0;

  function automatic void plan_reset();
    for (int k = 0; k < SLICES; k++) begin
      planned_words[k].delete();
      planned_beats[k].delete();
    end
    plan_released = 0;
    plan_max_read = -1;
  endfunction

  // Store word at which the next planned row of a slice starts
  function automatic int planned_next_word(int k);
    int words;
    words = 0;
    for (int n = 0; n < planned_words[k].size(); n++) words += planned_words[k][n];
    return words % STORE_WORDS;
  endfunction

  function automatic int planned_rows();
    int rows;
    rows = planned_words[0].size();
    for (int k = 1; k < SLICES; k++)
      if (planned_words[k].size() < rows) rows = planned_words[k].size();
    return rows;
  endfunction

  function automatic row_beats_t make_row(int beats, int density, bit last_on_eighth, int value_low = 1, int value_high = 255);
    row_beats_t row;
    for (int b = 0; b < beats; b++) begin
      ingest_beat_t beat;
      beat.data = '0;
      for (int j = 0; j < BEAT_LANES; j++)
        if (generator.chance(density)) beat.data[8*j +: 8] = 8'(generator.range(value_low, value_high));
      beat.last = (b == beats - 1) ? ((beats < ROW_BEATS) ? 1'b1 : last_on_eighth) : 1'b0;
      row.push_back(beat);
    end
    return row;
  endfunction

  // Full row after a first beat of a few entries, so that every later beat starts at that slot of its word
  function automatic row_beats_t make_row_lead(int lead);
    row_beats_t row;
    row_beats_t first;
    row = make_row(ROW_BEATS, 100, generator.chance(50));
    first = make_row_counted(1, lead, lead);
    row[0].data = first[0].data;
    return row;
  endfunction

  // Row with a set number of nonzero lanes in each beat
  function automatic row_beats_t make_row_counted(int beats, int low_count, int high_count);
    row_beats_t row;
    for (int b = 0; b < beats; b++) begin
      ingest_beat_t beat;
      int lanes[BEAT_LANES];
      int count;
      for (int j = 0; j < BEAT_LANES; j++) lanes[j] = j;
      for (int j = BEAT_LANES - 1; j > 0; j--) begin
        int other;
        int swap;
        other = generator.range(0, j);
        swap = lanes[j];
        lanes[j] = lanes[other];
        lanes[other] = swap;
      end
      count = generator.range(low_count, high_count);
      beat.data = '0;
      for (int j = 0; j < count; j++) beat.data[8*lanes[j] +: 8] = 8'(generator.range(1, 255));
      beat.last = (b == beats - 1) ? 1'b1 : 1'b0;
      row.push_back(beat);
    end
    return row;
  endfunction

  // Row with its entries in the lowest columns
  function automatic row_beats_t make_row_entries(int entries);
    row_beats_t row;
    int beats;
    beats = (entries + BEAT_LANES - 1) / BEAT_LANES;
    if (beats < 1) beats = 1;
    for (int b = 0; b < beats; b++) begin
      ingest_beat_t beat;
      beat.data = '0;
      for (int j = 0; j < BEAT_LANES; j++)
        if (BEAT_LANES * b + j < entries) beat.data[8*j +: 8] = 8'(generator.range(1, 255));
      beat.last = (b == beats - 1) ? 1'b1 : 1'b0;
      row.push_back(beat);
    end
    return row;
  endfunction

  function automatic int row_entries(row_beats_t row, logic [7:0] threshold);
    int entries;
    entries = 0;
    foreach (row[b]) entries += kept_lanes(row[b].data, threshold);
    return entries;
  endfunction

  function automatic void plan_row(int k, row_beats_t row);
    planned_words[k].push_back(words_for(row_entries(row, plan_threshold)));
    planned_beats[k].push_back(row.size());
  endfunction

  function automatic void send_row(int k, row_beats_t row);
    foreach (row[b]) ingest_queue[k].push_back(row[b]);
  endfunction

  function automatic void add_row(int k, row_beats_t row);
    plan_row(k, row);
    send_row(k, row);
  endfunction

  function automatic void add_rows(int count, int density, int beats_low = ROW_BEATS, int beats_high = ROW_BEATS,
                                   int value_low = 1, int value_high = 255);
    for (int n = 0; n < count; n++)
      for (int k = 0; k < SLICES; k++)
        add_row(k, make_row(generator.range(beats_low, beats_high), density, generator.chance(50), value_low, value_high));
  endfunction

  function automatic string request_problem(int first, int rows, int release_count);
    int released_after;
    int last_row;
    released_after = plan_released + release_count;
    last_row = first + rows - 1;
    if (rows < 1 || rows > WINDOW_ROWS_MAX) return "row count out of range";
    if (first < released_after) return "its release frees a row that it reads";
    if (release_count > 0 && released_after > plan_max_read + 1) return "it frees a row that no earlier request has read";
    if (last_row >= plan_released + RING_ROWS) return "it reaches a full ring ahead";

    // Store rule, at four words a beat
    for (int k = 0; k < SLICES; k++) begin
      int words;
      if (last_row >= planned_words[k].size()) return "it reads a row that is not planned";
      words = 0;
      for (int n = released_after; n <= last_row; n++) words += BEAT_WORDS_RESERVED * planned_beats[k][n];
      if (words > STORE_WORDS) return "its rows could overfill the store";
      if (last_row - released_after + 1 > RING_ROWS) return "its rows could use every pointer";
    end
    return "";
  endfunction

  function automatic bit issue_request(int first, int rows, int col_start, int width, int release_count);
    request_t request;
    if (request_problem(first, rows, release_count) != "") return 0;
    request.ring_first = first % RING_ROWS;
    request.rows = rows;
    request.col_start = col_start;
    request.width = width;
    request.release_count = release_count;
    request.tag = plan_tag;
    plan_tag = (plan_tag + 1) % 4;
    request_queue.push_back(encode_request(request));
    plan_released += release_count;
    if (first + rows - 1 > plan_max_read) plan_max_read = first + rows - 1;
    return 1;
  endfunction

  // Random request over the oldest planned rows, freeing only rows that earlier requests have read
  function automatic bit random_request(int ahead = 3, int release_percent = 60);
    int first;
    int rows;
    int release_count;
    int col_start;
    int width;
    int releasable;
    rows = generator.range(1, WINDOW_ROWS_MAX);
    releasable = plan_max_read + 1 - plan_released;
    release_count = 0;
    if (releasable > 0 && generator.chance(release_percent)) release_count = generator.range(1, (releasable < 3) ? releasable : 3);
    first = plan_released + release_count + generator.range(0, ahead);
    if (generator.chance(50)) begin
      col_start = 32 * generator.range(0, 7) + (generator.chance(50) ? 0 : generator.range(0, 31));
      width = generator.chance(50) ? 128 : generator.range(1, 128);
    end else begin
      col_start = generator.range(0, 255);
      width = generator.range(1, 128);
    end
    return issue_request(first, rows, col_start, width, release_count);
  endfunction

  // Keep rows planned ahead of the requests
  function automatic void plan_ahead(int rows_ahead, int density, int beats_low = ROW_BEATS, int beats_high = ROW_BEATS,
                                     int value_low = 1, int value_high = 255);
    while (planned_rows() < plan_max_read + 1 + rows_ahead)
      add_rows(1, density, beats_low, beats_high, value_low, value_high);
  endfunction

  // Full rows, with one sparse beat every sixteenth row
  function automatic void plan_ahead_ring(int rows_ahead);
    while (planned_rows() < plan_max_read + 1 + rows_ahead)
      for (int k = 0; k < SLICES; k++) begin
        if (planned_words[k].size() % 16 == 15) add_row(k, make_row(1, 15, 1'b1));
        else add_row(k, make_row(ROW_BEATS, 100, 1'b1));
      end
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

  function automatic int completed_minimum();
    int minimum;
    minimum = model[0].completed;
    for (int k = 1; k < SLICES; k++)
      if (model[k].completed < minimum) minimum = model[k].completed;
    return minimum;
  endfunction

  function automatic void report_pending();
    for (int k = 0; k < SLICES; k++) begin
      string text;
      text = $sformatf("lane %0d: rows taken %0d, released %0d, in_ready %b, out_valid %b, %0d beats queued, requests",
                       k, model[k].rows_taken(), model[k].released, in_ready[k], out_valid[k], ingest_queue[k].size());
      foreach (model[k].requests[i])
        if (i < 4) begin
          lane_request item;
          item = model[k].requests[i];
          text = {text, $sformatf(" [%0d rows %0d..%0d beats %0d]", item.number, item.row_number[0],
                                  item.row_number[0] + item.request.rows - 1, item.beats)};
        end
      note(text);
    end
  endfunction

  task automatic wait_requests_done(int limit = 20000);
    longint start;
    start = edge_count;
    while (requests_pending()) begin
      step(1);
      if (edge_count - start > longint'(limit)) begin
        fail($sformatf("requests still unanswered after %0d cycles", limit));
        report_pending();
        return;
      end
    end
  endtask

  task automatic wait_ingest_done(int limit = 20000);
    longint start;
    start = edge_count;
    while (ingest_pending()) begin
      step(1);
      if (edge_count - start > longint'(limit)) begin
        fail($sformatf("ingest still waiting after %0d cycles", limit));
        report_pending();
        return;
      end
    end
  endtask

  // Drop what has not been presented yet, and keep a presented beat until it is taken
  task automatic trim_ingest();
    for (int k = 0; k < SLICES; k++)
      while (ingest_queue[k].size() > (in_valid_drive[k] ? 1 : 0)) void'(ingest_queue[k].pop_back());
  endtask

  task automatic flush_core_stimulus();
    for (int k = 0; k < SLICES; k++) ingest_flush[k] = 1;
    request_flush = 1;
    step(1);
    plan_reset();
  endtask

  // Queue beats and requests for the first edges of a coming rst_n, with a TAG that the next planned request does not use
  function automatic void offer_into_reset();
    request_t request;
    for (int k = 0; k < SLICES; k++)
      while (ingest_queue[k].size() < CORE_PORT_CLOSE_EDGE) begin
        row_beats_t row;
        row = make_row(1, 60, 1'b0);
        row[0].last = generator.chance(50);
        ingest_queue[k].push_back(row[0]);
      end
    request.ring_first = 0;
    request.rows = 1;
    request.col_start = 0;
    request.width = 128;
    request.release_count = 0;
    request.tag = (plan_tag + 1) % 4;
    for (int n = 0; n < CORE_PORT_CLOSE_EDGE; n++) request_queue.push_back(encode_request(request));
  endfunction

  // Assert rst_n, keep offering on the two edges before the logic behind the ports enters reset, then drop the stimulus
  task automatic enter_core_reset();
    rst_n = 1'b0;
    step(CORE_PORT_CLOSE_EDGE - 1);
    flush_core_stimulus();
  endtask

  task automatic axi_access(axi_command_t command, output axi_result_t result);
    longint start;
    axi_commands.push_back(command);
    start = edge_count;
    while (axi_results.size() == 0) begin
      step(1);
      if (edge_count - start > 2000) begin
        fail("AXI access not answered after 2000 cycles");
        result = '0;
        result.dropped = 1'b1;
        axi_commands.delete();
        return;
      end
    end
    result = axi_results.pop_front();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] order = ORDER_TOGETHER, int gap = 0);
    axi_command_t command;
    axi_result_t result;
    command = '0;
    command.write = 1'b1;
    command.write_address = address;
    command.data = data;
    command.strobe = strobe;
    command.order = order;
    command.gap = 4'(gap);
    axi_access(command, result);
    if (result.dropped) fail($sformatf("write of 0x%03h dropped", address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_command_t command;
    axi_result_t result;
    command = '0;
    command.read = 1'b1;
    command.read_address = address;
    axi_access(command, result);
    if (result.dropped) fail($sformatf("read of 0x%03h dropped", address));
    data = result.read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  task automatic read_config();
    logic [31:0] data;
    axi_read(ADDR_CONFIG, data);
    readers = int'(data[3:0]);
    if (data[7:4] !== 4'd4 || data[31:8] !== '0 || readers < 2 || readers > 4)
      fail($sformatf("CONFIG reads 0x%08h, expected 4 slices and 2 to 4 readers", data));
    if (readers < 1) readers = 1;
    config_value = data;
    config_known = 1;
    note($sformatf("CONFIG 0x%08h: %0d readers per slice", data, readers));
  endtask

  task automatic check_counter(int slice, int kind);
    logic [31:0] data;
    axi_read(counter_address(slice, kind), data);
    if (!counter_exact[slice][kind]) return;
    if (edge_count - counter_last_event[slice][kind] < 2 * COUNTER_LAG) return;
    if (data !== 32'(counter_expected[slice][kind]))
      fail($sformatf("%s_%0d reads %0d, expected %0d", counter_name(kind), slice, data, counter_expected[slice][kind]));
  endtask

  task automatic check_counters();
    for (int k = 0; k < SLICES; k++) begin
      check_counter(k, COUNTER_NONZERO);
      check_counter(k, COUNTER_INGEST_STALL);
      check_counter(k, COUNTER_OUT_STALL);
    end
  endtask

  task automatic wait_axi_open();
    longint start;
    start = edge_count;
    while (!(divider_state == DIVIDER_RUNNING && axi_rst_n === 1'b1 && !axi_release_pending && edge_count > axi_open_from && core_high_edges > CORE_READY_HIGH_EDGE)) begin
      step(1);
      if (edge_count - start > 400) begin
        fail("ports not open 400 cycles after reset");
        return;
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(2 * CORE_RESET_MIN);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    note("resets released");
    wait_axi_open();
  endtask

  // Change the threshold with ingest idle on both sides of the write
  task automatic set_threshold(logic [7:0] threshold);
    wait_ingest_done();
    step(32);
    axi_write(ADDR_CTRL, {23'b0, ctrl_value[8], threshold});
    plan_threshold = threshold;
    step(32);
  endtask

  function automatic bit offers_neutral();
    for (int k = 0; k < SLICES; k++)
      if (!offer_neutral[k]) return 0;
    return 1;
  endfunction

  // Change the threshold with ingest running. From before the write until 8 cycles after its response, beats carry no value that the two thresholds judge differently.
  task automatic change_threshold_in_traffic(logic [7:0] threshold);
    longint start;
    threshold_before = ctrl_value[7:0];
    threshold_after = threshold;
    threshold_window = 1;

    // Let every beat offered before the window be taken first
    start = edge_count;
    while (!offers_neutral() && edge_count - start < 2000) step(1);
    if (!offers_neutral()) fail("beats offered before the threshold window were never taken");
    step(THRESHOLD_LAG);

    axi_write(ADDR_CTRL, {23'b0, ctrl_value[8], threshold});
    threshold_response_edge = write_response_edge;
    while (edge_count < write_response_edge + THRESHOLD_LAG) step(1);
    threshold_window = 0;
    plan_threshold = threshold;
    note($sformatf("threshold %0d to %0d in traffic, response at edge %0d", threshold_before, threshold, write_response_edge));
  endtask

  task automatic finish_run();
    step(4);
    trim_ingest();
    note($sformatf("AXI handshake outputs checked on %0d clk edges: %0d changes, %0d of them where axi_clk does not rise",
                   axi_timing_edges, axi_timing_changes, axi_timing_misses));
    if (axi_timing_changes == 0) fail("AXI handshake outputs never changed while their timing was checked");
    if (failures == 0 && requests_pending()) fail("requests left unanswered at the end of the run");
    if (failures == 0) begin
      $display("BENCH PASS");
      clock_running = 0;
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Entries per reader-cycle from the 16th request after a completed count to the 16th before its last
  task automatic measure_gather(int completed_before, int requests, output real figure);
    longint start_edge;
    longint start_entries;
    longint end_edge;
    longint end_entries;
    figure = 0.0;
    while (completed_minimum() < completed_before + 16 && requests_pending()) step(1);
    start_edge = edge_count;
    start_entries = entries_delivered;
    while (completed_minimum() < completed_before + requests - 16 && requests_pending()) begin
      step(1);
      if (edge_count - start_edge > 40000) break;
    end
    end_edge = edge_count;
    end_entries = entries_delivered;
    wait_requests_done();
    if (end_edge > start_edge) begin
      figure = real'(end_entries - start_entries) / (real'(end_edge - start_edge) * SLICES * readers);
      note($sformatf("%0d entries in %0d cycles", end_entries - start_entries, end_edge - start_edge));
    end else begin
      fail("no measured window");
    end
  endtask

  // Sustained three-row windows at 50% density with ingest running, first 128 columns wide at the two halves of
  // the rows, then narrower at random starts with as many windows to a row group as fill its 256 columns
  task automatic test_workload();
    int bases;
    int width;
    int windows;
    int narrow_bases;
    int first;
    int completed_before;
    real figure;
    bases = 120;
    void'($value$plusargs("bases=%d", bases));
    power_on();
    read_config();
    for (int k = 0; k < SLICES; k++) begin
      out_ready_percent[k] = 95;
      ingest_percent[k] = 35;
    end
    add_rows(bases + 2 + 40, 50);
    for (int b = 0; b < bases; b++)
      for (int half = 0; half < 2; half++)
        if (!issue_request(b, 3, 128 * half, 128, (half == 0 && b > 0) ? 1 : 0))
          fail($sformatf("stimulus: window at row %0d refused by the planner", b));
    note($sformatf("%0d requests queued over %0d rows", 2 * bases, planned_rows()));
    measure_gather(0, 2 * bases, figure);
    $display("FIGURE gather_entries_per_reader_cycle %0.3f", figure);

    // Continue over the next rows with narrow windows, freeing the rows of the first phase with the first request
    width = 64;
    void'($value$plusargs("narrow_width=%d", width));
    if (width < 1 || width > 128) fail($sformatf("narrow window width %0d is outside 1 to 128", width));
    windows = (width < 128) ? 256 / width : 2;
    if (windows < 2) windows = 2;
    narrow_bases = 2 * bases / windows;
    first = plan_max_read + 1;
    if (planned_rows() < first + narrow_bases + 2 + 40) add_rows(first + narrow_bases + 2 + 40 - planned_rows(), 50);
    completed_before = completed_minimum();
    for (int b = 0; b < narrow_bases; b++)
      for (int w = 0; w < windows; w++) begin
        int release_count;
        release_count = (w > 0) ? 0 : ((b == 0) ? first - plan_released : 1);
        if (!issue_request(first + b, 3, generator.range(0, 256 - width), width, release_count))
          fail($sformatf("stimulus: %0d-column window at row %0d refused by the planner", width, first + b));
      end
    note($sformatf("%0d requests of %0d columns at random starts queued", narrow_bases * windows, width));
    measure_gather(completed_before, narrow_bases * windows, figure);
    $display("FIGURE gather_entries_per_reader_cycle_%0d %0.3f", width, figure);
    check_counters();
    finish_run();
  endtask

  // Rows built column by column: a lead in the beats before COL_START's beat, entries just below COL_START, kept
  // entries from COL_START on, entries just above the window's last column and a tail in the beats after it
  typedef struct {
    int lead;
    int below;
    int kept;
    int above;
    int tail;
  } row_shape_t;

  typedef int column_list_t[$];
  typedef row_shape_t shape_list_t[$];

  function automatic column_list_t shape_columns(row_shape_t shape, int col_start, int col_end);
    column_list_t columns;
    for (int n = 0; n < shape.lead; n++) columns.push_back(n);
    for (int n = shape.below; n > 0; n--) columns.push_back(col_start - n);
    for (int n = 0; n < shape.kept; n++) columns.push_back(col_start + n);
    for (int n = 1; n <= shape.above; n++) columns.push_back(col_end + n);
    for (int n = 0; n < shape.tail; n++) columns.push_back(32 * (col_end / 32 + 1) + n);
    return columns;
  endfunction

  // Model row of a shape, to try it before it is sent
  function automatic row_record shape_record(row_shape_t shape, int col_start, int col_end, int base);
    row_record row;
    column_list_t columns;
    row = new();
    row.base = base;
    columns = shape_columns(shape, col_start, col_end);
    foreach (columns[n]) row.entries.push_back({8'(columns[n]), 8'd1});
    return row;
  endfunction

  // Ingest beats of a shape, up to the beat of its last column
  function automatic row_beats_t shape_beats(row_shape_t shape, int col_start, int col_end);
    row_beats_t row;
    column_list_t columns;
    logic [IN_LANE_BITS-1:0] data[ROW_BEATS];
    int beats;
    columns = shape_columns(shape, col_start, col_end);
    for (int b = 0; b < ROW_BEATS; b++) data[b] = '0;
    foreach (columns[n]) data[columns[n] / 32][8 * (columns[n] % 32) +: 8] = 8'(generator.range(1, 255));
    beats = (columns.size() == 0) ? 1 : columns[columns.size() - 1] / 32 + 1;
    for (int b = 0; b < beats; b++) begin
      ingest_beat_t beat;
      beat.data = data[b];
      beat.last = (b == beats - 1);
      row.push_back(beat);
    end
    return row;
  endfunction

  // Model rows of a window of shapes, stored one after another from word 0
  function automatic row_list_t shape_window(shape_list_t shapes, int col_start, int col_end);
    row_list_t window;
    int base;
    base = 0;
    foreach (shapes[i]) begin
      window.push_back(shape_record(shapes[i], col_start, col_end, base));
      base += window[i].words();
    end
    return window;
  endfunction

  // Row with one kept entry at COL_START, as many words past its reader's start word as a lead and entries below allow
  function automatic row_shape_t latest_shape(int col_start, int col_end);
    row_shape_t best;
    int best_edge;
    best_edge = -1;
    for (int lead = 0; lead <= 7 && lead <= 32 * (col_start / 32); lead++)
      for (int below = 0; below <= col_start % 32; below++) begin
        row_shape_t shape;
        int first_edge;
        shape = '{lead, below, 1, 0, 0};
        first_edge = shape_record(shape, col_start, col_end, 0).first_entry_latency(col_start, col_end - col_start + 1);
        if (first_edge > best_edge || (first_edge == best_edge && generator.chance(20))) begin
          best = shape;
          best_edge = first_edge;
        end
      end
    return best;
  endfunction

  // Row that keeps nothing in the window and whose reader walks the target number of words, or as many as it can
  // for a target of -1. A longer walk needs entries just above the window's last column, so the longest tries them all.
  function automatic row_shape_t scan_shape(int col_start, int col_end, int target);
    row_shape_t best;
    int best_score;
    int lead_most;
    int above_most;
    lead_most = (32 * (col_start / 32) < 7) ? 32 * (col_start / 32) : 7;
    above_most = 31 - col_end % 32;
    best_score = -1000;
    for (int attempt = 0; attempt < 240; attempt++) begin
      row_shape_t shape;
      row_record row;
      int first;
      int last;
      int walk;
      int score;
      shape.lead = (target < 0) ? attempt % (lead_most + 1) : generator.range(0, lead_most);
      shape.below = (target < 0) ? (attempt / (lead_most + 1)) % (col_start % 32 + 1) : generator.range(0, col_start % 32);
      shape.kept = 0;
      shape.above = (target < 0 || generator.chance(30)) ? above_most : generator.range(0, above_most);
      shape.tail = 0;
      row = shape_record(shape, col_start, col_end, 0);
      first = row.start_word(col_start);
      last = row.end_word(col_start, col_end - col_start + 1);
      walk = (last < first) ? 1 : last - first + 1;
      score = (target < 0) ? walk : -((walk > target) ? walk - target : target - walk);
      if (score > best_score) begin
        best = shape;
        best_score = score;
      end
      if (target >= 0 && walk == target) break;
    end
    return best;
  endfunction

  // Move each row after the first by a few banks against the row before it, with a tail on that row or a longer lead
  // on its own, until no two readers ask for one bank in one cycle. Keep the first-entry edge that the packer gives
  // with its turn at the dispatcher's.
  function automatic bit spread_banks(ref shape_list_t shapes, input int col_start, input int col_end);
    shape_list_t trial;
    int width;
    int wanted;
    int lead_room;
    int tail_room;
    width = col_end - col_start + 1;
    wanted = window_first_entry(shape_window(shapes, col_start, col_end), col_start, width, WINDOW_ROWS_MAX, 0);
    lead_room = 32 * (col_start / 32) - col_start % 32;
    tail_room = 32 * (ROW_BEATS - 1 - col_end / 32);
    for (int attempt = 0; attempt < 200; attempt++) begin
      row_list_t window;
      trial = shapes;
      if (attempt > 0)
        for (int i = 1; i < trial.size(); i++) begin
          int shift;
          shift = generator.range(0, VALUE_BANKS - 1);
          if (trial[i - 1].tail + WORD_ENTRIES * shift + 1 <= tail_room) trial[i - 1].tail += WORD_ENTRIES * shift + 1;
          else if (trial[i].lead + WORD_ENTRIES * shift <= lead_room) trial[i].lead += WORD_ENTRIES * shift;
        end
      window = shape_window(trial, col_start, col_end);
      if (!window_walks_meet(window, col_start, width) &&
          window_first_entry(window, col_start, width, WINDOW_ROWS_MAX, 0) == wanted) begin
        shapes = trial;
        return 1;
      end
    end
    return 0;
  endfunction

  // One window of the multi-row latency phase: scan rows that keep nothing, then rows with their first kept entry
  // as late as the rule allows. Row ends meet the first kept word when they reach the packer in its cycle.
  function automatic bit window_shapes(int rows, int scans, bit longest, int col_start, int col_end, ref shape_list_t shapes);
    row_shape_t latest;
    int arrival;
    shapes.delete();
    latest = latest_shape(col_start, col_end);
    arrival = scans / 2 + shape_record(latest, col_start, col_end, 0).first_entry_latency(col_start, col_end - col_start + 1) -
              LATENCY_BASE;
    for (int i = 0; i < rows; i++) begin
      if (i >= scans) shapes.push_back(latest_shape(col_start, col_end));
      else shapes.push_back(scan_shape(col_start, col_end, longest ? -1 : arrival - i / 2 + 1));
    end
    return spread_banks(shapes, col_start, col_end);
  endfunction

  // Eight windows of one kind and width, each after a one-row request so that the packer's turn is at the dispatcher's
  task automatic window_batch(int rows, int scans, bit longest, int col_start[8], int width);
    int first[8];
    int release_count;

    // Plan and send the rows of every window
    foreach (col_start[p]) begin
      shape_list_t shapes;
      int col_end;
      col_end = (col_start[p] + width - 1 > 255) ? 255 : col_start[p] + width - 1;
      if (!window_shapes(rows, scans, longest, col_start[p], col_end, shapes))
        fail($sformatf("stimulus: no layout of %0d rows at COL_START %0d WIDTH %0d without a bank met", rows, col_start[p], width));
      first[p] = planned_rows();
      foreach (shapes[i]) begin
        row_beats_t row;
        row = shape_beats(shapes[i], col_start[p], col_end);
        for (int k = 0; k < SLICES; k++) add_row(k, row);
      end
    end
    wait_ingest_done();
    step(32);

    // Free the rows of earlier windows with the first one-row request
    release_count = first[0] - plan_released;
    if (plan_released + release_count > plan_max_read + 1) release_count = plan_max_read + 1 - plan_released;
    foreach (col_start[p]) begin
      if (!issue_request(first[p], 1, 32 * generator.range(0, ROW_BEATS - 1), 128, (p == 0) ? release_count : 0))
        fail($sformatf("stimulus: one-row request ahead of row %0d refused", first[p]));
      wait_requests_done(400);
      step(4);
      if (!issue_request(first[p], rows, col_start[p], width, 0))
        fail($sformatf("stimulus: %0d-row latency request refused: %s", rows, request_problem(first[p], rows, 0)));
      wait_requests_done(400);
      step(4);
    end
  endtask

  // Windows of 2 to 4 rows at every beat phase and width, then ordinary windows over rows of 50% density
  task automatic latency_windows();
    int phases[8] = '{0, 1, 8, 9, 16, 24, 25, 31};
    int widths[4] = '{1, 32, 64, 128};
    int group;
    group = 0;
    for (int rows = 2; rows <= WINDOW_ROWS_MAX; rows++)
      for (int scans = 1; scans < rows; scans++)
        for (int longest = 0; longest < 2; longest++) begin
          int windows_before;
          windows_before = window_latency_measured;
          group_window_latency = -1;
          foreach (widths[w]) begin
            int col_start[8];
            foreach (phases[p]) col_start[p] = 32 * ((group + 3 * p + w) % ROW_BEATS) + phases[p];
            window_batch(rows, scans, longest, col_start, widths[w]);
          end
          note($sformatf("%0d-row windows, %0d scan rows %s: 32 windows, %0d lane answers timed, worst first-entry latency %0d edges",
                         rows, scans, longest ? "at their longest" : "ending with the first kept word",
                         window_latency_measured - windows_before, group_window_latency));
          group++;
        end

    // Every beat at the listed phases whose first kept entry can lie two words past the start word, behind two or
    // three scan rows whose row ends reach the packer with it
    for (int rows = 3; rows <= WINDOW_ROWS_MAX; rows++)
      for (int scans = 2; scans < rows; scans++) begin
        int windows_before;
        windows_before = window_latency_measured;
        group_window_latency = -1;
        foreach (widths[w]) begin
          int col_start[8];
          for (int b = 0; b < ROW_BEATS; b++) col_start[b] = 32 * b + ((b % 2 == 0) ? 9 : 16);
          window_batch(rows, scans, 0, col_start, widths[w]);
          for (int b = 0; b < ROW_BEATS; b++) col_start[b] = 32 * b + ((b % 2 == 0) ? 16 : 9);
          window_batch(rows, scans, 0, col_start, widths[w]);
        end
        note($sformatf("%0d-row windows, %0d scan rows, COL_START 9 and 16 in every beat: 64 windows, %0d lane answers timed, worst first-entry latency %0d edges",
                       rows, scans, window_latency_measured - windows_before, group_window_latency));
      end

    // Ordinary windows over rows of 50% density, half of them after a one-row request. Their last beats are not
    // timed, because three rows that keep an entry in most words give the packer more than two heads a cycle.
    last_beat_probe = 0;
    begin
      int first;
      int rows_planned;
      int release_count;
      int windows_before;
      windows_before = window_latency_measured;
      rows_planned = 24;
      first = planned_rows();
      add_rows(rows_planned, 50);
      wait_ingest_done();
      step(32);
      release_count = first - plan_released;
      if (plan_released + release_count > plan_max_read + 1) release_count = plan_max_read + 1 - plan_released;
      for (int n = 0; n < 64; n++) begin
        int rows;
        int row_first;
        rows = generator.range(2, WINDOW_ROWS_MAX);
        row_first = first + generator.range(0, rows_planned - rows);
        if (n % 2 == 0) begin
          if (!issue_request(row_first, 1, 32 * generator.range(0, ROW_BEATS - 1), 128, (n == 0) ? release_count : 0))
            fail("stimulus: one-row request refused");
          wait_requests_done(400);
          step(4);
        end
        if (!issue_request(row_first, rows, 32 * generator.range(0, ROW_BEATS - 1) + phases[generator.range(0, 7)],
                           widths[generator.range(0, 3)], 0))
          fail("stimulus: 50% latency request refused");
        wait_requests_done(400);
        step(4);
      end
      note($sformatf("64 windows over rows of 50%% density, %0d lane answers timed", window_latency_measured - windows_before));
    end
    last_beat_probe = 1;
  endtask

  // Two-row windows whose rows start in one value bank, each after a one-row request whose reader leaves that bank's
  // priority with the next reader, which takes window row 0. Every bank meets every pair of neighbouring readers.
  task automatic contention_windows();
    int windows_before;
    windows_before = order_windows;
    for (int n = 0; n < 4 * VALUE_BANKS; n++) begin
      int bank;
      int first;
      int release_count;
      bank = n / 4;
      first = planned_rows();

      // Plan a full row, a row that moves the next one to the bank, and two rows of eight words
      for (int k = 0; k < SLICES; k++) begin
        int pad;
        add_row(k, make_row(ROW_BEATS, 100, 1'b1));
        pad = (bank + VALUE_BANKS - planned_next_word(k) % VALUE_BANKS) % VALUE_BANKS;
        if (pad == 0) pad = VALUE_BANKS;
        add_row(k, make_row_entries(WORD_ENTRIES * pad));
        add_row(k, make_row_entries(WORD_ENTRIES * VALUE_BANKS));
        add_row(k, make_row_entries(WORD_ENTRIES * VALUE_BANKS));
      end
      wait_ingest_done();
      step(32);

      // Walk the full row through every bank on one reader
      release_count = first - plan_released;
      if (plan_released + release_count > plan_max_read + 1) release_count = plan_max_read + 1 - plan_released;
      if (!issue_request(first, 1, 0, 128, release_count)) fail("stimulus: one-row request ahead of a bank window refused");
      wait_requests_done(400);
      step(4);

      // Start both window rows in the bank on the next two readers
      order_probe = 1;
      if (!issue_request(first + 2, 2, 0, 2 * BEAT_LANES, 0)) fail("stimulus: bank window refused");
      wait_requests_done(400);
      order_probe = 0;
      step(4);
    end
    note($sformatf("%0d lane answers of two-row windows started in one bank, every first beat from window row 0",
                   order_windows - windows_before));
    if (order_windows == windows_before) fail("no two-row window started in one bank was answered");
  endtask

  // Isolated one-row requests at every beat phase
  task automatic test_latency();
    int phases[7] = '{0, 4, 9, 15, 20, 26, 31};
    int rows;
    int index;

    // Allow for the windows of several rows, which take about 41,000 cycles
    if (!$test$plusargs("cycle_limit=")) cycle_limit = 60000;
    power_on();
    read_config();
    rows = 8;
    for (int n = 0; n < rows; n++)
      for (int k = 0; k < SLICES; k++) add_row(k, make_row_counted(ROW_BEATS, 12, 16));
    wait_ingest_done();
    step(64);
    latency_probe = 1;
    index = 0;
    for (int b = 0; b < ROW_BEATS; b++) begin
      foreach (phases[p]) begin
        int col_start;
        col_start = 32 * b + phases[p];
        if (!issue_request(index % rows, 1, col_start, generator.range(32, 128), 0)) fail("stimulus: latency request refused");
        index++;
        wait_requests_done(400);
        step(4);
      end
      note($sformatf("beat %0d done, worst first-entry latency so far %0d edges", b, worst_latency));
    end

    // Two-row windows, walked by two readers side by side
    for (int b = 0; b < ROW_BEATS; b++) begin
      foreach (phases[p]) begin
        if (!issue_request(index % (rows - 1), 2, 32 * b + phases[p], generator.range(16, 128), 0))
          fail("stimulus: two-row latency request refused");
        index++;
        wait_requests_done(400);
        step(4);
      end
    end
    note($sformatf("%0d two-row windows done", ROW_BEATS * 7));

    // Three-row windows over a full row, a one-word row and a full row, so that the third row's reader must
    // walk beside the first row's
    begin
      int first;
      first = planned_rows();
      for (int k = 0; k < SLICES; k++) begin
        add_row(k, make_row(ROW_BEATS, 100, 1'b1));
        add_row(k, make_row(1, 10, 1'b1));
        add_row(k, make_row(ROW_BEATS, 100, 1'b1));
      end
      wait_ingest_done();
      step(64);
      for (int n = 0; n < 40; n++) begin
        if (!issue_request(first, 3, generator.range(0, 255), generator.range(16, 128), 0))
          fail("stimulus: three-row latency request refused");
        wait_requests_done(400);
        step(4);
      end
    end
    note($sformatf("40 three-row windows done, %0d last beats timed", last_beats_measured));
    note($sformatf("worst first-entry latency %0d edges on rows of 12 to 16 entries a beat", worst_latency));

    // Dense rows at every beat, with the beat's first entry in slot 0, 7 or 1 of its word
    begin
      int dense_phases[8] = '{0, 1, 8, 9, 16, 24, 25, 31};
      int leads[3] = '{0, 7, 1};
      int first;
      first = planned_rows();
      for (int k = 0; k < SLICES; k++)
        foreach (leads[kind]) begin
          if (leads[kind] == 0) add_row(k, make_row(ROW_BEATS, 100, 1'b1));
          else add_row(k, make_row_lead(leads[kind]));
        end
      wait_ingest_done();
      step(64);
      foreach (leads[kind]) begin
        int worst_before;
        worst_before = worst_latency;
        worst_latency = -1;
        for (int b = 0; b < ROW_BEATS; b++)
          foreach (dense_phases[p]) begin
            if (!issue_request(first + kind, 1, 32 * b + dense_phases[p], generator.range(1, 128), 0))
              fail("stimulus: dense latency request refused");
            wait_requests_done(400);
            step(4);
          end
        if (leads[kind] == 0) note($sformatf("worst first-entry latency %0d edges on full rows", worst_latency));
        else note($sformatf("worst first-entry latency %0d edges on full rows after a first beat of %0d entries", worst_latency, leads[kind]));
        if (worst_before > worst_latency) worst_latency = worst_before;
      end
    end
    latency_windows();
    latency_probe = 0;
    contention_windows();
    if (aligned_latency_measured == 0) fail("no aligned window had an entry");
    if (windows_unmodelled > 0)
      fail($sformatf("%0d windows of more rows than the %0d readers, which the latency model does not cover", windows_unmodelled,
                     readers));
    note($sformatf("%0d first entries measured, %0d of them in windows of several rows", latency_measured, window_latency_measured));
    note($sformatf("%0d lane answers of windows whose readers met in a bank, worst first-entry latency %0d edges", meeting_windows,
                   worst_meeting_latency));
    note($sformatf("worst window of several rows: %s", worst_window_text));
    if (over_limit_requests > 0)
      fail($sformatf("%0d requests with a first entry later than edge %0d", over_limit_requests, LATENCY_LIMIT));
    $display("FIGURE first_entry_latency_cycles %0d", worst_latency);
    finish_run();
  endtask

  // Reset scenarios: 0 rst_n alone, 1 axi_rst_n alone, 2 both with rst_n released first, 3 both with axi_rst_n released first
  task automatic reset_scenario(int kind, int phase);
    axi_command_t command;
    axi_result_t result;
    logic [31:0] expected_ctrl;
    bit core;
    bit axi;
    int lead;
    core = (kind != 1);
    axi = (kind != 0);
    note($sformatf("reset scenario %0d at phase %0d", kind, phase));

    if (axi) axi_write(ADDR_CTRL, 32'h0000_0000);
    else axi_write(ADDR_CTRL, CTRL_RESET);
    plan_threshold = '0;

    // Traffic in flight
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 80;
      out_ready_percent[k] = 70;
    end
    for (int r = 0; r < 6; r++) begin
      plan_ahead(8, 50, 1, ROW_BEATS);
      if (!random_request()) fail("stimulus: random request refused");
    end
    step(generator.range(10, 40));

    // AXI transfer that the reset meets
    align_axi();
    command = '0;
    if (kind == 0) begin
      command.write = 1'b1;
      command.write_address = ADDR_CTRL;
      command.data = 32'h0000_0120;
      command.strobe = 4'hF;
      expected_ctrl = 32'h0000_0120;
    end else begin
      command.read = phase[0];
      command.write = !phase[0];
      command.write_address = ADDR_CTRL;
      command.read_address = ADDR_ID;
      command.data = CTRL_RESET;
      command.strobe = 4'hF;
      expected_ctrl = CTRL_RESET;
    end
    axi_commands.push_back(command);
    lead = (core && !axi) ? phase : 2 * phase;
    if (core && lead > 0) begin
      step(lead - 1);
      offer_into_reset();
      step(1);
    end else begin
      if (core) offer_into_reset();
      step(lead);
    end

    // Assert the reset
    if (axi) axi_rst_n = 1'b0;
    if (core) begin
      enter_core_reset();
      for (int k = 0; k < SLICES; k++) begin
        row_beats_t row;
        row = make_row(1, 50, 1'b1);
        row[0].last = 1'b1;
        add_row(k, row);
      end
      if (!issue_request(0, 1, 0, 128, 0)) fail("stimulus: first request refused");
      step(CORE_RESET_MIN - CORE_PORT_CLOSE_EDGE);
    end else begin
      step(CORE_RESET_MIN);
    end

    // Queue the first AXI access so that it waits on the port
    if (kind == 0) begin
      // rst_n alone: the AXI side keeps running, so take the response of the write first
      while (axi_results.size() == 0) step(1);
      result = axi_results.pop_front();
      if (result.dropped) fail("AXI write dropped by rst_n alone");
    end
    command = '0;
    command.read = 1'b1;
    command.read_address = ADDR_CTRL;
    axi_commands.push_back(command);

    // Release in the scenario's order
    case (kind)
      0: rst_n = 1'b1;
      1: axi_rst_n = 1'b1;
      2: begin
        rst_n = 1'b1;
        align_axi();
        step(2 * generator.range(0, 3));
        axi_rst_n = 1'b1;
      end
      default: begin
        axi_rst_n = 1'b1;
        step(generator.range(1, 12));
        rst_n = 1'b1;
      end
    endcase

    // The access that the reset met ends either way, then the first access after the reset
    if (axi) begin
      while (axi_results.size() == 0) step(1);
      result = axi_results.pop_front();
      note(result.dropped ? "access dropped by axi_rst_n" : "access completed before axi_rst_n");
    end
    while (axi_results.size() == 0) step(1);
    result = axi_results.pop_front();
    if (result.dropped) fail("first AXI access after the reset dropped");
    else if (result.read_data !== expected_ctrl)
      fail($sformatf("CTRL reads 0x%08h after the reset, expected 0x%08h", result.read_data, expected_ctrl));

    wait_axi_open();
    if (kind == 0) plan_threshold = 8'h20;
    wait_requests_done(2000);
    wait_ingest_done(2000);
    step(2 * COUNTER_LAG + 4);
    if (core) check_counters();
    if (kind == 0) set_threshold(8'h00);
  endtask

  task automatic test_resets();
    logic [31:0] previous[SLICES];
    logic [31:0] data;
    power_on();
    read_config();
    for (int kind = 0; kind < 4; kind++)
      for (int phase = 0; phase < ((kind == 0) ? 6 : 4); phase++) reset_scenario(kind, phase);

    // axi_rst_n keeps the counters
    note("axi_rst_n alone with the counters at rest");
    wait_requests_done();
    wait_ingest_done();
    step(2 * COUNTER_LAG + 4);
    for (int k = 0; k < SLICES; k++) axi_read(counter_address(k, COUNTER_NONZERO), previous[k]);
    align_axi();
    axi_rst_n = 1'b0;
    step(2 * AXI_RESET_MIN);
    axi_rst_n = 1'b1;
    wait_axi_open();
    for (int k = 0; k < SLICES; k++) begin
      axi_read(counter_address(k, COUNTER_NONZERO), data);
      if (data !== previous[k]) fail($sformatf("NONZERO_%0d changed from %0d to %0d across axi_rst_n", k, previous[k], data));
    end

    // CORE_READY follows a long rst_n
    note("STATUS during a long rst_n");
    offer_into_reset();
    step(1);
    enter_core_reset();
    step(24 - CORE_PORT_CLOSE_EDGE);
    axi_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS reads 0x%08h while rst_n is low", data));
    if ((data & STATUS_WRAPPED) !== '0) fail($sformatf("STATUS reads 0x%08h with WRAPPED set while rst_n is low", data));
    step(16);
    rst_n = 1'b1;
    wait_axi_open();
    step(16);
    axi_read(ADDR_STATUS, data);
    if (data !== 32'h3) fail($sformatf("STATUS reads 0x%08h after rst_n, expected 0x3", data));

    // Traffic after every reset
    for (int k = 0; k < SLICES; k++) out_ready_percent[k] = 100;
    for (int r = 0; r < 8; r++) begin
      plan_ahead(8, 50);
      if (!random_request()) fail("stimulus: random request refused");
    end
    wait_requests_done();
    note($sformatf("first two edges of rst_n: %0d ingest beats and %0d requests dropped, %0d gather beats checked",
                   dropped_beats, dropped_requests, closing_gather_beats));
    if (dropped_beats == 0 || dropped_requests == 0)
      fail("no ingest beat or no request was taken on the first two edges of a reset");
    finish_run();
  endtask

  // Registers, write orders and counters
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped[7] = '{12'h014, 12'h018, 12'h0F0, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
    axi_command_t command;
    axi_result_t result;
    power_on();
    read_config();

    note("reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL");
    expect_register(ADDR_CLEAR, 32'h0, "CLEAR");
    expect_register(ADDR_STATUS, 32'h3, "STATUS");
    expect_register(12'h001, ID_VALUE, "ID through a low address bit");
    expect_register(12'h007, CTRL_RESET, "CTRL through low address bits");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped address");
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++) expect_register(counter_address(k, c), 32'h0, counter_name(c));

    note("CTRL byte strobes");
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDR_CTRL, 32'h0000_01FF, "CTRL after strobe 0001");
    axi_write(ADDR_CTRL, 32'h0000_0000, 4'b0010);
    expect_register(ADDR_CTRL, 32'h0000_00FF, "CTRL after strobe 0010");
    axi_write(ADDR_CTRL, 32'hA5A5_A5A5, 4'b1100);
    expect_register(ADDR_CTRL, 32'h0000_00FF, "CTRL after strobe 1100");
    axi_write(ADDR_CTRL, 32'h0000_0123, 4'b0000);
    expect_register(ADDR_CTRL, 32'h0000_00FF, "CTRL after strobe 0000");
    axi_write(ADDR_CTRL, 32'hFFFF_FE23, 4'b1111);
    expect_register(ADDR_CTRL, 32'h0000_0023, "CTRL after a full write");

    note("read-only and unmapped writes");
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_CONFIG, 32'h0);
    axi_write(counter_address(1, COUNTER_OUT_STALL), 32'hFFFF_FFFF);
    axi_write(12'h014, 32'hFFFF_FFFF);
    axi_write(12'h200, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONFIG, config_value, "CONFIG after a write");
    expect_register(counter_address(1, COUNTER_OUT_STALL), 32'h0, "OUT_STALL_1 after a write");
    expect_register(12'h014, 32'h0, "unmapped address after a write");
    expect_register(ADDR_CTRL, 32'h0000_0023, "CTRL after other writes");

    note("write address and data in either order");
    for (int gap = 0; gap < 4; gap++) begin
      axi_write(ADDR_CTRL, 32'h0000_0100 | 32'(gap + 1), 4'hF, ORDER_ADDRESS_FIRST, gap);
      expect_register(ADDR_CTRL, 32'h0000_0100 | 32'(gap + 1), "CTRL after address first");
      axi_write(ADDR_CTRL, 32'h0000_0110 | 32'(gap + 1), 4'hF, ORDER_DATA_FIRST, gap);
      expect_register(ADDR_CTRL, 32'h0000_0110 | 32'(gap + 1), "CTRL after data first");
    end
    axi_ready_percent = 40;
    for (int i = 0; i < 6; i++) begin
      axi_write(ADDR_CTRL, 32'h0000_0140 | 32'(i), 4'hF, 2'(i % 3), i % 2);
      expect_register(ADDR_CTRL, 32'h0000_0140 | 32'(i), "CTRL with slow response ready");
    end
    axi_ready_percent = 100;

    note("write and read of CTRL on one edge");
    command = '0;
    command.write = 1'b1;
    command.read = 1'b1;
    command.write_address = ADDR_CTRL;
    command.read_address = ADDR_CTRL;
    command.data = 32'h0000_01AA;
    command.strobe = 4'hF;
    axi_access(command, result);
    if (result.read_data !== 32'h0000_0145) fail($sformatf("read on the write's edge returned 0x%08h, expected 0x00000145", result.read_data));
    expect_register(ADDR_CTRL, 32'h0000_01AA, "CTRL after the same-edge write");
    axi_write(ADDR_CTRL, CTRL_RESET);
    plan_threshold = '0;

    // Counters after known traffic, with one reader per slice and no ingest, so no bank stall
    note("counters after known traffic");
    add_rows(6, 50);
    wait_ingest_done();
    step(32);
    axi_write(ADDR_CLEAR, 32'h1);
    step(2 * COUNTER_LAG + 8);
    for (int r = 0; r < 6; r++) begin
      if (!issue_request(r, 1, 0, 128, 0)) fail("stimulus: counter request refused");
      wait_requests_done(400);
    end
    step(2 * COUNTER_LAG + 8);
    for (int k = 0; k < SLICES; k++) expect_register(counter_address(k, COUNTER_BANK_STALL), 32'h0, "BANK_STALL without contention");

    // Stalls at both ends: fill the store, then hold the gather lanes
    note("stalls with COUNT_EN on");
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = 0;
    add_rows(70, 100);
    if (!issue_request(6, 4, 0, 128, 6)) fail("stimulus: stall request refused");
    step(600);
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = -1;
    for (int r = 0; r < 40; r++) begin
      plan_ahead(2, 100);
      if (!issue_request(10 + r, 1, 64, 64, (r == 0) ? 4 : 1)) fail("stimulus: draining request refused");
    end
    wait_requests_done();
    trim_ingest();
    wait_ingest_done();
    step(2 * COUNTER_LAG + 8);
    for (int k = 0; k < SLICES; k++)
      if (in_ready_low_seen[k] == 0) fail($sformatf("in_ready[%0d] never fell in the stall test", k));
    check_counters();

    note("COUNT_EN off");
    axi_write(ADDR_CTRL, 32'h0000_0000);
    step(2 * COUNTER_LAG + 8);
    for (int k = 0; k < SLICES; k++) out_ready_percent[k] = 30;
    for (int r = 0; r < 6; r++) begin
      plan_ahead(8, 60);
      if (!random_request()) fail("stimulus: random request refused");
    end
    wait_requests_done();
    wait_ingest_done();
    step(2 * COUNTER_LAG + 8);
    check_counters();

    // Only CLEAR clears, so write ones everywhere else while the counters hold counts
    note("writes to other registers keep the counters");
    if (counter_expected[0][COUNTER_NONZERO] == 0) fail("stimulus: NONZERO_0 holds no count before the writes");
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    axi_write(12'h014, 32'hFFFF_FFFF);
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++) axi_write(counter_address(k, c), 32'hFFFF_FFFF);
    axi_write(ADDR_CTRL, 32'h0000_0001);
    step(2 * COUNTER_LAG + 8);
    check_counters();
    axi_write(ADDR_CTRL, CTRL_RESET);
    step(2 * COUNTER_LAG + 8);

    note("CLEAR");
    axi_write(ADDR_CLEAR, 32'h1, 4'b0000);
    axi_write(ADDR_CLEAR, 32'hFFFF_FFFF, 4'b1110);
    axi_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    step(2 * COUNTER_LAG + 8);
    check_counters();
    expect_register(ADDR_CLEAR, 32'h0, "CLEAR");
    axi_write(ADDR_CLEAR, 32'h1, 4'b0001);
    step(2 * COUNTER_LAG + 8);
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < COUNTER_KINDS; c++) expect_register(counter_address(k, c), 32'h0, "counter after CLEAR");

    // Clear against a counter that moves every cycle
    note("CLEAR while OUT_STALL counts");
    begin
      longint clear_edge;
      longint stall_end;
      out_ready_force[2] = 0;
      for (int k = 0; k < SLICES; k++) out_ready_percent[k] = 100;
      plan_ahead(2, 100);
      if (!issue_request(plan_max_read + 1, 1, 0, 128, 0)) fail("stimulus: clear request refused");
      step(120);
      axi_write(ADDR_CLEAR, 32'h1);
      clear_edge = edge_count;
      step(80);
      stall_end = edge_count;
      out_ready_force[2] = -1;
      wait_requests_done();
      step(2 * COUNTER_LAG + 8);
      axi_read(counter_address(2, COUNTER_OUT_STALL), data);
      if (data == 0 || longint'(data) > stall_end - clear_edge + 2 * COUNTER_LAG + 8 || longint'(data) < stall_end - clear_edge - 4 * COUNTER_LAG)
        fail($sformatf("OUT_STALL_2 reads %0d after a clear %0d cycles before the stall ended", data, stall_end - clear_edge));
    end

    // IDLE while a request waits on a row that has not come
    note("STATUS IDLE");
    begin
      row_beats_t rows[SLICES];
      for (int k = 0; k < SLICES; k++) begin
        rows[k] = make_row(3, 40, 1'b1);
        plan_row(k, rows[k]);
      end
      if (!issue_request(planned_rows() - 1, 1, 0, 128, 0)) fail("stimulus: waiting request refused");
      step(40);
      expect_register(ADDR_STATUS, 32'h1, "STATUS with a request waiting");
      for (int k = 0; k < SLICES; k++) send_row(k, rows[k]);
      wait_requests_done();
      step(16);
      expect_register(ADDR_STATUS, 32'h3, "STATUS when idle");
    end
    test_mode_access();
    finish_run();
  endtask

  // One read on the AXI port while clk clocks it, which answers on the second clk edge after the address is taken
  task automatic test_mode_read(logic [11:0] address, logic [31:0] expected, string name);
    int edges;

    // Offer the address until an edge takes it
    axi_araddr_drive = address;
    axi_arvalid_drive = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!(axi_arvalid === 1'b1 && axi_arready === 1'b1) && edges < 16);
    axi_arvalid_drive = 1'b0;
    if (edges >= 16) begin
      fail($sformatf("read of %s not taken in test mode", name));
      return;
    end

    // Take the data
    @(posedge clk);
    if (axi_rvalid !== 1'b0) fail($sformatf("axi_rvalid is %b one clk edge after the read of %s was taken in test mode", axi_rvalid, name));
    @(posedge clk);
    if (axi_rvalid !== 1'b1)
      fail($sformatf("axi_rvalid is %b two clk edges after the read of %s was taken in test mode", axi_rvalid, name));
    else if (axi_rdata !== expected)
      fail($sformatf("%s reads 0x%08h in test mode, expected 0x%08h", name, axi_rdata, expected));
    step(2);
  endtask

  // AXI reads with test_mode high and the core idle. The clock mux is switched in a cycle that ends on an axi_clk
  // edge, where both of its clocks are low, so that neither switch makes an edge.
  task automatic test_mode_access();
    note("AXI reads with test_mode high");
    wait_requests_done();
    wait_ingest_done();
    step(16);
    axi_ready_percent = 100;
    axi_direct = 1;

    // Switch to clk
    do step(1); while (div_phase !== 1'b1);
    test_mode = 1'b1;
    step(4);
    test_mode_read(ADDR_ID, ID_VALUE, "ID");
    test_mode_read(ADDR_CTRL, ctrl_value, "CTRL");
    test_mode_read(ADDR_CONFIG, config_value, "CONFIG");
    note($sformatf("test mode: %0d changes of the AXI outputs after rising clk edges, %0d after falling ones",
                   test_mode_changes, test_mode_fall_changes));
    if (test_mode_changes == 0) fail("AXI outputs never changed in test mode");

    // Switch back with the port idle
    do step(1); while (div_phase !== 1'b1);
    test_mode = 1'b0;
    step(8);
    axi_direct = 0;
  endtask

  // Store full, back-to-back overlapping windows with releases, gather stalls
  task automatic test_store_full();
    int requests;
    int base;
    int ring_end;
    requests = 120;
    power_on();
    read_config();
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_percent[k] = 60;
    end
    add_rows(110, 90, 6, ROW_BEATS);
    note("filling the store");
    begin
      longint start;
      bit full;
      start = edge_count;
      do begin
        step(1);
        full = 1;
        for (int k = 0; k < SLICES; k++) if (in_ready_low_seen[k] == 0) full = 0;
      end while (!full && edge_count - start < 4000);
      if (!full) fail("store never filled");
    end
    note("store full, overlapping windows");
    base = 0;
    fork
      begin
        for (int r = 0; r < requests; r++) begin
          int rows;
          int advance;
          rows = generator.range(2, WINDOW_ROWS_MAX);
          advance = (r == 0) ? 0 : generator.range(0, 2);
          if (base + advance > plan_max_read + 1) advance = plan_max_read + 1 - base;
          base += advance;
          plan_ahead(60, 85, 4, ROW_BEATS);
          if (!issue_request(base, rows, 32 * generator.range(0, 4), 128, base - plan_released))
            fail($sformatf("stimulus: window at row %0d refused: %s", base, request_problem(base, rows, base - plan_released)));
          while (request_queue.size() > 4) step(1);
        end
      end
      begin
        for (int s = 0; s < 30; s++) begin
          int lane;
          lane = generator.range(0, SLICES - 1);
          out_ready_force[lane] = 0;
          step(generator.range(20, 60));
          out_ready_force[lane] = -1;
          step(generator.range(10, 40));
        end
      end
    join
    wait_requests_done();
    note($sformatf("%0d requests answered", requests_taken));

    // Full rows of 32 words with the last row of every sixteen a single word, so that a released row credited
    // with another row's word count shows as lost or extra space. Go four times around the ring with the store full.
    note("rows of 32 words and of one word, four times around the ring");
    for (int k = 0; k < SLICES; k++) out_ready_percent[k] = 80;
    ring_end = plan_released + 4 * RING_ROWS;
    while (plan_released < ring_end) begin
      int rows;
      rows = generator.range(1, WINDOW_ROWS_MAX);
      base += generator.range(1, 3);
      if (base > plan_max_read + 1) base = plan_max_read + 1;
      plan_ahead_ring(60);
      if (!issue_request(base, rows, 32 * generator.range(0, 7), generator.range(32, 128), base - plan_released))
        fail($sformatf("stimulus: window at row %0d refused: %s", base, request_problem(base, rows, base - plan_released)));
      while (request_queue.size() > 4) step(1);
    end
    wait_requests_done();

    // Fill the store with no request open. It must take beats until under 64 words or 8 pointers are free. The
    // model counts beats from the port, so its free space goes below zero while beats wait in the stations.
    plan_ahead_ring(plan_released + 80 - plan_max_read - 1);
    begin
      int low_run;
      longint start;
      low_run = 0;
      start = edge_count;
      while (low_run < 32 && edge_count - start < 3000) begin
        step(1);
        low_run = (in_ready === 4'h0 && ingest_pending()) ? low_run + 1 : 0;
      end
      if (low_run < 32) fail("store never filled with no request open");
    end
    for (int k = 0; k < SLICES; k++) begin
      int free_words;
      int free_pointers;
      free_words = STORE_WORDS - model[k].used_words();
      free_pointers = RING_ROWS - model[k].used_pointers();
      note($sformatf("lane %0d full: %0d words and %0d pointers free", k, free_words, free_pointers));
      if (free_words >= READY_FREE_WORDS && free_pointers >= READY_FREE_POINTERS)
        fail($sformatf("in_ready[%0d] stays low with %0d words and %0d pointers free", k, free_words, free_pointers));
    end

    // Read back the oldest rows, which a full store must not have overwritten
    for (int first = plan_released; first < plan_released + 8; first += WINDOW_ROWS_MAX)
      for (int half = 0; half < 2; half++)
        if (!issue_request(first, WINDOW_ROWS_MAX, 128 * half, 128, 0)) fail("stimulus: read-back request refused");
    wait_requests_done();

    // Releases that later requests meet: a freed index named at once, and bursts of releases
    note("freed ring indices named at once");
    restart_core();
    release_reuse_rounds();
    note("bursts of releases");
    restart_core();
    release_burst_rounds();
    finish_run();
  endtask

  // Rows whose entry counts are not multiples of eight, each waited on before it arrives
  task automatic test_partial_rows();
    int rows_total;
    rows_total = 40;
    power_on();
    read_config();
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_percent[k] = 100;
    end
    for (int i = 0; i < rows_total; i++) begin
      row_beats_t rows[SLICES];
      int window;
      int first;
      int release_count;
      int split;
      longint start;
      for (int k = 0; k < SLICES; k++) begin
        do begin
          int beats;
          beats = generator.range(1, ROW_BEATS);
          rows[k] = make_row(beats, generator.range(5, 90), generator.chance(50));
        end while (row_entries(rows[k], plan_threshold) % WORD_ENTRIES == 0);
        plan_row(k, rows[k]);
      end
      window = generator.range(1, (i + 1 - plan_released < WINDOW_ROWS_MAX) ? i + 1 - plan_released : WINDOW_ROWS_MAX);
      first = i - window + 1;
      release_count = first - plan_released;
      if (plan_released + release_count > plan_max_read + 1) release_count = plan_max_read + 1 - plan_released;
      if (release_count < 0) release_count = 0;
      if (!issue_request(first, window, generator.range(0, 255), generator.range(1, 128), release_count))
        fail($sformatf("stimulus: request for row %0d refused: %s", i, request_problem(first, window, release_count)));

      // The reader waits on the row, which then arrives in one or two parts
      step(generator.range(4, 30));
      split = generator.range(0, 3);
      for (int k = 0; k < SLICES; k++) begin
        if (split > 0 && rows[k].size() > 1) begin
          for (int b = 0; b < rows[k].size() / 2; b++) ingest_queue[k].push_back(rows[k][b]);
        end else begin
          send_row(k, rows[k]);
        end
      end
      if (split > 0) begin
        step(generator.range(4, 20));
        for (int k = 0; k < SLICES; k++)
          if (rows[k].size() > 1)
            for (int b = rows[k].size() / 2; b < rows[k].size(); b++) ingest_queue[k].push_back(rows[k][b]);
      end

      // Ingest stays idle after the last beat, and the row must still complete
      start = edge_count;
      while (requests_pending() && edge_count - start < 400) step(1);
      if (requests_pending()) begin
        fail($sformatf("row %0d not answered with ingest idle after its last beat", i));
        report_pending();
      end
      if (i % 10 == 9) note($sformatf("%0d rows answered", i + 1));
    end

    // A release beyond the complete rows drops the rest of its count
    note("release larger than the complete rows");
    step(64);
    begin
      request_t request;
      int next_row;
      next_row = planned_rows();
      request.ring_first = next_row % RING_ROWS;
      request.rows = 1;
      request.col_start = 0;
      request.width = 128;
      request.release_count = 128;
      request.tag = plan_tag;
      plan_tag = (plan_tag + 1) % 4;
      request_queue.push_back(encode_request(request));
      plan_released = next_row;
      plan_max_read = next_row;
      release_clip_allowed = 1;
      step(64);
      for (int k = 0; k < SLICES; k++) add_row(k, make_row(5, 50, 1'b1));
      wait_requests_done(1000);
      release_clip_allowed = 0;
      add_rows(2, 50);
      if (!issue_request(next_row + 1, 2, 16, 128, 1)) fail("stimulus: request after the large release refused");
      wait_requests_done(1000);
    end
    lone_row_ends();
    finish_run();
  endtask

  // As many full rows as the store rule allows, with none released and a reader waiting on the newest
  task automatic store_limit();
    int limit_rows;
    int low_before[SLICES];
    limit_rows = STORE_WORDS / (BEAT_WORDS_RESERVED * ROW_BEATS);
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_force[k] = -1;
      out_ready_percent[k] = 100;
      low_before[k] = in_ready_low_seen[k];
    end
    add_rows(limit_rows, 100);
    if (!issue_request(limit_rows - WINDOW_ROWS_MAX, WINDOW_ROWS_MAX, 128, 128, 0)) fail("stimulus: newest-row request refused");
    if (!issue_request(0, WINDOW_ROWS_MAX, 0, 128, 0)) fail("stimulus: oldest-row request refused");
    note($sformatf("%0d full rows in each slice, newest rows requested first", limit_rows));
    wait_ingest_done(4000);
    wait_requests_done(4000);

    // Expect every row taken and answered
    step(16);
    for (int k = 0; k < SLICES; k++) begin
      note($sformatf("lane %0d: %0d rows, %0d words and %0d pointers held, in_ready %b, low on %0d cycles with a beat offered", k,
                     model[k].rows_taken(), model[k].used_words(), model[k].used_pointers(), in_ready[k],
                     in_ready_low_seen[k] - low_before[k]));
      if (model[k].rows_taken() != limit_rows || model[k].used_words() != STORE_WORDS)
        fail($sformatf("lane %0d holds %0d rows and %0d words, expected %0d and %0d", k, model[k].rows_taken(),
                       model[k].used_words(), limit_rows, STORE_WORDS));
    end

    // Offer one more row, of which only the top's stations can take four beats
    add_rows(1, 100);
    step(64);
    for (int k = 0; k < SLICES; k++)
      if (model[k].partial_beats != STATION_BEATS || in_ready[k] !== 1'b0)
        fail($sformatf("lane %0d took %0d beats into a full store and in_ready is %b, expected %0d beats and 0", k,
                       model[k].partial_beats, in_ready[k], STATION_BEATS));
    note($sformatf("store full, %0d beats of the next row held ahead of each slice", model[0].partial_beats));

    // Read the oldest and the newest rows, with gather stalls
    for (int k = 0; k < SLICES; k++) out_ready_percent[k] = 60;
    for (int n = 0; n < 24; n++) begin
      int rows;
      int first;
      rows = generator.range(1, WINDOW_ROWS_MAX);
      first = (n % 2 == 0) ? generator.range(0, WINDOW_ROWS_MAX - rows) : limit_rows - rows - generator.range(0, WINDOW_ROWS_MAX - rows);
      if (!issue_request(first, rows, generator.range(0, 255), generator.range(1, 128), 0))
        fail($sformatf("stimulus: request for rows %0d to %0d refused", first, first + rows - 1));
    end
    wait_requests_done(4000);
    note($sformatf("%0d requests over the oldest and newest rows answered", requests_taken));
  endtask

  // Full density with the gather lanes held, so that the store fills against unreleased rows
  task automatic test_dense_stall();
    int requests;
    int first;
    requests = 30;
    power_on();
    read_config();
    store_limit();

    // Release the rows of the limit, then hold the gather lanes with the store full
    first = plan_max_read + 1;
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_force[k] = 0;
    end
    add_rows(72, 100);
    if (!issue_request(first, 4, 0, 128, first - plan_released)) fail("stimulus: first dense request refused");
    if (!issue_request(first, 4, 128, 128, 0)) fail("stimulus: second dense request refused");
    note("gather held, store filling");
    step(900);
    for (int k = 0; k < SLICES; k++)
      if (in_ready_low_seen[k] == 0) fail($sformatf("in_ready[%0d] never fell with the store full", k));
    for (int r = 0; r < requests; r++) begin
      int newest;
      int release_count;
      release_count = (r == 0) ? 0 : 2;
      if (plan_released + release_count > plan_max_read + 1) release_count = plan_max_read + 1 - plan_released;
      plan_ahead(8, 100);
      // Oldest unreleased rows, then the newest rows that fit beside them
      if (!issue_request(plan_released + release_count, 2, 32 * generator.range(0, 4), 128, release_count))
        fail("stimulus: oldest-row request refused");
      newest = plan_released + 58 + generator.range(0, 4);
      plan_ahead(newest - plan_max_read + 8, 100);
      if (!issue_request(newest, 2, 32 * generator.range(0, 4), 128, 0))
        fail($sformatf("stimulus: newest-row request refused: %s", request_problem(newest, 2, 0)));
      for (int k = 0; k < SLICES; k++) out_ready_force[k] = 1;
      step(generator.range(10, 40));
      for (int k = 0; k < SLICES; k++) out_ready_force[k] = 0;
      step(generator.range(60, 200));
      if (r % 10 == 9) note($sformatf("%0d dense rounds", r + 1));
    end
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = -1;
    wait_requests_done();
    finish_run();
  endtask

  // Check that one request ended on every lane, with the beat count and last-beat entries given, where not negative
  task automatic expect_ending(int number, string name, int beats, int entries);
    for (int k = 0; k < SLICES; k++) begin
      bit found;
      found = 0;
      foreach (answers[i])
        if (answers[i].lane == k && answers[i].number == number) begin
          found = 1;
          if (beats >= 0 && answers[i].beats != beats)
            fail($sformatf("lane %0d request %0d (%s): %0d beats, expected %0d", k, number, name, answers[i].beats, beats));
          if (entries > 0 && answers[i].last_count == 0)
            fail($sformatf("lane %0d request %0d (%s): last beat carries no entry", k, number, name));
          if (entries == 0 && answers[i].last_count != 0)
            fail($sformatf("lane %0d request %0d (%s): last beat carries %0d entries, expected none", k, number, name,
                           answers[i].last_count));
        end
      if (!found) fail($sformatf("lane %0d request %0d (%s) never sent LAST", k, number, name));
    end
  endtask

  // A lone row read with out_ready high has each head taken as it reaches the front of its queue, so the empty end
  // word of a full row, read after the row's last entry head left, ends the request alone. Four empty rows follow it.
  task automatic lone_row_ends();
    int full;
    int empty;
    int number;
    answer_log = 1;
    full = planned_rows();
    for (int k = 0; k < SLICES; k++) add_row(k, make_row(ROW_BEATS, 100, 1'b1));
    empty = planned_rows();
    for (int n = 0; n < WINDOW_ROWS_MAX; n++)
      for (int k = 0; k < SLICES; k++) add_row(k, make_row(1, 0, 1'b1));
    wait_ingest_done();
    step(32);

    note("lone full row, then four empty rows and the next row back to back");
    number = request_sequence;
    if (!issue_request(full, 1, 0, 64, plan_max_read + 1 - plan_released)) fail("stimulus: lone-row request refused");
    if (!issue_request(empty, WINDOW_ROWS_MAX, 0, 128, 0)) fail("stimulus: empty-row request refused");
    if (!issue_request(full, 1, 64, 64, 0)) fail("stimulus: request behind the empty rows refused");
    wait_requests_done(2000);
    expect_ending(number, "lone row with an empty end word", -1, 0);
    expect_ending(number + 1, "four empty rows", 1, 0);
    expect_ending(number + 2, "row behind the empty rows", -1, -1);
  endtask

  // Rows of eight full words in a 64-column window, each closed by an empty end word. A lane packs at most nine beats
  // of two heads ahead of its port, in rotating reader order, so over three or four such rows no row's last entry
  // head can leave before the port is released, and by then every reader has queued the row's empty end behind it.
  task automatic held_row_ends();
    int full;
    int empty;
    int number;
    answer_log = 1;
    set_threshold(8'd0);
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_percent[k] = 100;
      out_ready_force[k] = -1;
    end
    full = planned_rows();
    for (int n = 0; n < 2 * WINDOW_ROWS_MAX; n++)
      for (int k = 0; k < SLICES; k++) add_row(k, make_row(ROW_BEATS, 100, 1'b1));
    empty = planned_rows();
    for (int n = 0; n < WINDOW_ROWS_MAX; n++)
      for (int k = 0; k < SLICES; k++)
        add_row(k, (n % 2 == 0) ? make_row(1, 0, 1'b1) : make_row_entries(generator.range(1, 120)));
    wait_ingest_done();
    step(32);

    // Hold every lane while four requests are taken back to back, the second of rows with nothing in its window
    note("gather held, four requests back to back");
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = 0;
    number = request_sequence;
    if (!issue_request(full, 4, 0, 64, plan_max_read + 1 - plan_released)) fail("stimulus: held request refused");
    if (!issue_request(empty, 4, 128, 64, 0)) fail("stimulus: empty-row request refused");
    if (!issue_request(full, 4, 64, 64, 0)) fail("stimulus: request behind the empty rows refused");
    if (!issue_request(full + 4, 3, 128, 64, 0)) fail("stimulus: fourth request refused");
    step(200);
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = -1;
    wait_requests_done(2000);
    expect_ending(number, "held four-row request", -1, 1);
    expect_ending(number + 1, "four empty rows behind another request", 1, 0);
    expect_ending(number + 2, "request behind the empty rows", -1, -1);
    expect_ending(number + 3, "fourth request", -1, -1);

    note("gather held, one three-row request");
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = 0;
    number = request_sequence;
    if (!issue_request(full + 4, 3, 64, 64, 0)) fail("stimulus: held three-row request refused");
    step(200);
    for (int k = 0; k < SLICES; k++) out_ready_force[k] = -1;
    wait_requests_done(2000);
    expect_ending(number, "held three-row request", -1, 1);
  endtask

  // Random gather back-pressure, with threshold changes between rows
  task automatic test_backpressure();
    logic [7:0] thresholds[6] = '{8'd0, 8'd60, 8'd128, 8'd200, 8'd255, 8'd17};
    power_on();
    read_config();
    foreach (thresholds[t]) begin
      // Even steps change the threshold with ingest idle, odd ones in mid-traffic
      if (t % 2 == 0) begin
        set_threshold(thresholds[t]);
        note($sformatf("threshold %0d", thresholds[t]));
      end
      for (int k = 0; k < SLICES; k++) begin
        out_ready_percent[k] = generator.range(20, 90);
        ingest_percent[k] = generator.range(30, 100);
      end
      for (int r = 0; r < 24; r++) begin
        plan_ahead(8, 70, 1, ROW_BEATS, 0, 255);
        if (!random_request()) fail("stimulus: random request refused");
        while (request_queue.size() > 3) step(1);
        if (t % 2 == 1 && r == 8) begin
          plan_ahead(16, 70, 1, ROW_BEATS, 0, 255);
          change_threshold_in_traffic(thresholds[t]);
        end
      end
    end
    wait_requests_done();
    note($sformatf("%0d beats in the 16 cycles after a threshold window held values that the two thresholds judge differently",
                   threshold_edge_beats));
    if (threshold_edge_beats == 0) fail("no beat tested a threshold change just after its window");
    held_row_ends();
    finish_run();
  endtask

  // Restart the core domain with the store empty and nothing planned. Beats that a full store holds back are dropped.
  task automatic restart_core();
    wait_requests_done();
    step(32);
    enter_core_reset();
    step(CORE_RESET_MIN - CORE_PORT_CLOSE_EDGE);
    rst_n = 1'b1;
    wait_axi_open();
  endtask

  // A request that names the ring index of a row freed by the request just before it reads the row of the
  // ring's next pass, which can only arrive after that release. The two requests are taken 0 to 9 edges apart,
  // and the rows of the next pass wait at the port until both are taken.
  task automatic release_reuse_rounds();
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_percent[k] = 100;
    end
    for (int round = 0; round < 20; round++) begin
      int oldest;
      int freed;
      int reused;
      int gap;
      oldest = plan_released;
      freed = (round < 10) ? 1 : generator.range(2, 24);
      reused = oldest + RING_ROWS + generator.range(0, freed - 1);
      gap = round % 10;

      // Read every stored row once, so that the oldest may be released
      while (planned_rows() < oldest + 40) add_rows(1, 50, 1, 1);
      wait_ingest_done();
      for (int first = oldest; first < oldest + 40; first += WINDOW_ROWS_MAX)
        if (!issue_request(first, WINDOW_ROWS_MAX, 0, 8, 0))
          fail($sformatf("stimulus: read of row %0d refused: %s", first, request_problem(first, WINDOW_ROWS_MAX, 0)));
      wait_requests_done();

      // Free the oldest rows, then name a freed index
      for (int k = 0; k < SLICES; k++) ingest_percent[k] = 0;
      while (planned_rows() <= reused) add_rows(1, 50, 1, 1);
      if (!issue_request(oldest + freed, 1, 0, 128, freed))
        fail($sformatf("stimulus: release of %0d rows refused: %s", freed, request_problem(oldest + freed, 1, freed)));
      step(gap);
      if (!issue_request(reused, 1, 0, 128, 0))
        fail($sformatf("stimulus: request for row %0d refused: %s", reused, request_problem(reused, 1, 0)));
      step(24);
      for (int k = 0; k < SLICES; k++) ingest_percent[k] = 100;
      wait_requests_done();
      wait_ingest_done();
      note($sformatf("release reuse %0d: %0d rows freed, row %0d named %0d edges later", round, freed, reused, gap));
    end
  endtask

  // Requests taken on consecutive edges whose releases mix 0, 1 and 2 rows free exactly the rows that they
  // name, so that the store again takes and holds exactly 128 unreleased one-beat rows, every one intact.
  task automatic release_burst_rounds();
    for (int k = 0; k < SLICES; k++) begin
      ingest_percent[k] = 100;
      out_ready_percent[k] = 100;
    end
    for (int round = 0; round < 8; round++) begin
      int drop;
      int oldest;
      int burst;
      string counts;

      // 127 unreleased rows, of which the oldest 100 are read
      drop = (round == 0) ? 0 : 1;
      oldest = plan_released + drop;
      while (planned_rows() < oldest + RING_ROWS - 1) add_rows(1, 30, 1, 1);
      wait_ingest_done();
      for (int first = oldest; first < oldest + 100; first += WINDOW_ROWS_MAX) begin
        if (!issue_request(first, WINDOW_ROWS_MAX, 0, 8, drop))
          fail($sformatf("stimulus: read of row %0d refused: %s", first, request_problem(first, WINDOW_ROWS_MAX, drop)));
        drop = 0;
      end
      wait_requests_done();
      step(50);

      // One-row requests back to back, each freeing 0, 1 or 2 of the rows read
      burst = generator.range(13, 25);
      counts = "";
      for (int j = 0; j < burst; j++) begin
        int release_count;
        release_count = generator.range(0, 2);
        counts = {counts, $sformatf("%0d", release_count)};
        if (!issue_request(oldest + 100 + j, 1, 0, 8, release_count))
          fail($sformatf("stimulus: burst request %0d refused: %s", j, request_problem(oldest + 100 + j, 1, release_count)));
      end
      wait_requests_done();
      step(300);

      // Exactly 128 unreleased rows: the newest is read, then every one of them
      while (planned_rows() < plan_released + RING_ROWS) add_rows(1, 30, 1, 1);
      if (!issue_request(plan_released + RING_ROWS - 1, 1, 0, 128, 0)) fail("stimulus: request for the 128th row refused");
      wait_requests_done(6000);
      for (int first = plan_released; first < plan_released + RING_ROWS; first += WINDOW_ROWS_MAX)
        if (!issue_request(first, WINDOW_ROWS_MAX, 0, 128, 0)) fail("stimulus: read-back request refused");
      wait_requests_done();
      note($sformatf("release burst %0d: releases %s, 128 rows held and read back", round, counts));
    end
  endtask

  task automatic test_release_reuse();
    power_on();
    read_config();
    release_reuse_rounds();
    finish_run();
  endtask

  task automatic test_release_burst();
    power_on();
    read_config();
    release_burst_rounds();
    finish_run();
  endtask

  // Random mixed traffic
  task automatic test_random();
    int epochs;
    logic [31:0] data;
    epochs = 14;
    void'($value$plusargs("epochs=%d", epochs));
    power_on();
    read_config();
    for (int e = 0; e < epochs; e++) begin
      int density;
      int requests;
      int ahead;
      int live_threshold;
      density = generator.range(5, 100);
      requests = generator.range(10, 30);
      ahead = generator.range(0, 12);
      for (int k = 0; k < SLICES; k++) begin
        out_ready_percent[k] = generator.range(10, 100);
        ingest_percent[k] = generator.range(10, 100);
      end
      request_percent = generator.range(20, 100);
      axi_ready_percent = generator.range(30, 100);
      note($sformatf("epoch %0d: density %0d, %0d requests, %0d rows ahead", e, density, requests, ahead));
      live_threshold = -1;
      if (generator.chance(40)) begin
        if (generator.chance(50)) set_threshold(8'(generator.range(0, 160)));
        else live_threshold = generator.range(0, 160);
      end
      for (int r = 0; r < requests; r++) begin
        if (r == requests / 2 && live_threshold >= 0) change_threshold_in_traffic(8'(live_threshold));
        plan_ahead(ahead + 8, density, 1, ROW_BEATS, 0, 255);
        if (!random_request(ahead, generator.range(20, 90))) fail("stimulus: random request refused");
        while (request_queue.size() > 3) step(1);
        if (generator.chance(10)) begin
          axi_read(ADDR_STATUS, data);
          if (data[0] !== 1'b1 || data[31:2] !== '0) fail($sformatf("STATUS reads 0x%08h", data));
        end
      end
      if (generator.chance(25)) begin
        note("rst_n in mid-traffic");
        step(generator.range(0, 30));
        offer_into_reset();
        step(1);
        enter_core_reset();
        step(CORE_RESET_MIN - CORE_PORT_CLOSE_EDGE);
        rst_n = 1'b1;
        wait_axi_open();
      end
    end
    wait_requests_done();
    wait_ingest_done();
    step(2 * COUNTER_LAG + 8);
    check_counters();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    generator = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name.getc(0)));
    note($sformatf("seed %0d, clk period %0.4f ns", seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "registers": test_registers();
      "store_full": test_store_full();
      "partial_rows": test_partial_rows();
      "dense_stall": test_dense_stall();
      "backpressure": test_backpressure();
      "random": test_random();
      "release_reuse": test_release_reuse();
      "release_burst": test_release_burst();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
