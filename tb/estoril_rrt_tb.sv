// Estoril-RRT top-level testbench
`timescale 1ns/1ps

module estoril_rrt_tb;

  import rrt_ref_pkg::*;
  import rrt_traffic_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int HISTORY = 1024;

  // Register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_COUNTER_CLEAR = 8'h03;
  localparam logic [7:0] A_SETUP_QP = 8'h04;
  localparam logic [7:0] A_SETUP_GO = 8'h07;
  localparam logic [7:0] A_COUNTER = 8'h10;

  // Ring operations
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_DONE = 2'd2;
  localparam logic [1:0] RING_WRITE_DONE = 2'd3;

  // Settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;

  // Ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [127:0] s_req_tdata;
  logic         s_req_tvalid;
  logic         s_req_tready;
  logic [127:0] s_rsp_tdata;
  logic         s_rsp_tvalid;
  logic         s_rsp_tready;
  logic [127:0] m_dsc_tdata;
  logic         m_dsc_tvalid;
  logic         m_dsc_tready;
  logic [127:0] m_rpl_tdata;
  logic         m_rpl_tvalid;
  logic         m_rpl_tready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [575:0] pt_in;
  logic [575:0] pt_out;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

  estoril_rrt dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .s_req_tdata    (s_req_tdata),
    .s_req_tvalid   (s_req_tvalid),
    .s_req_tready   (s_req_tready),
    .s_rsp_tdata    (s_rsp_tdata),
    .s_rsp_tvalid   (s_rsp_tvalid),
    .s_rsp_tready   (s_rsp_tready),
    .m_dsc_tdata    (m_dsc_tdata),
    .m_dsc_tvalid   (m_dsc_tvalid),
    .m_dsc_tready   (m_dsc_tready),
    .m_rpl_tdata    (m_rpl_tdata),
    .m_rpl_tvalid   (m_rpl_tvalid),
    .m_rpl_tready   (m_rpl_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // Bench state, all set at time zero because gate-level runs fill uninitialised variables
  longint       cycle = 0;
  longint       ring_cycle = 0;
  int           errors = 0;
  bit           started = 1'b0;
  rrt_traffic   traffic = null;
  bit           traffic_enable = 1'b0;
  rrt_plan      plan = new();
  bit           bench_idle = 1'b0;
  bit           req_busy = 1'b0;
  bit           rsp_busy = 1'b0;
  logic [127:0] req_hold = '0;
  logic [127:0] rsp_hold = '0;
  int           req_hold_outcome = -1;
  int           rsp_hold_outcome = -1;
  bit           idle_junk = 1'b0;
  int           sink_mode = 0;
  int           sink_pct = 100;
  int           pt_mode = 0;

  // Reset tracking
  bit           core_in_reset = 1'b1;
  bit           core_sync1 = 1'b0;
  bit           core_sync2 = 1'b0;
  longint       core_assert_cycle = 0;
  longint       core_release_edge = -1;
  longint       core_ready_edge = -1;
  int           resets_seen = 0;
  int           first_cycle_req = 0;
  int           first_cycle_rsp = 0;
  real          core_assert_time = 0.0;
  real          core_release_time = 0.0;

  // DUT outputs sampled at the falling edge before each rising edge, where they are settled in RTL
  // and zero-delay netlists alike
  bit           seen_req_ready = 1'b0;
  bit           seen_rsp_ready = 1'b0;
  bit           seen_dsc_valid = 1'b0;
  logic [127:0] seen_dsc_data = '0;
  bit           seen_rpl_valid = 1'b0;
  logic [127:0] seen_rpl_data = '0;
  logic [575:0] seen_pt_out = '0;
  bit           seen_ring_valid = 1'b0;
  logic [15:0]  seen_ring_data = 16'h0;

  // Pass-through reference
  logic [575:0] pt_stage [3];
  int           pt_filled = 0;
  longint       pt_checked = 0;
  longint       pt_checked_in_reset = 0;

  // Record statistics
  int           seen_verdict [8];
  int           seen_result [4];
  int           seen_retire = 0;
  int           seen_atomic_retire = 0;
  int           seen_last = 0;
  int           seen_credit_stall = 0;
  int           seen_tready_low = 0;
  int           seen_sink_stall = 0;
  int           seen_contention = 0;
  int           uncontended_checked = 0;
  longint       max_dsc_latency = 0;
  longint       max_rpl_latency = 0;
  longint       last_dsc_take = -100;
  longint       last_rpl_take = -100;
  bit           dsc_ready_history [HISTORY];
  bit           rpl_ready_history [HISTORY];
  int           directed_checked = 0;
  logic [127:0] taken_verdict [QPS];
  longint       response_grant [QPS];
  longint       trace_from = -1;
  longint       trace_to = -1;

  // Rate window
  bit           rate_window = 1'b0;
  longint       rate_headers = 0;
  longint       rate_cycles = 0;

  // Setup timing. The cycle in which a ring setup is granted cannot be seen at the ports, so the
  // bench keeps one model copy for every cycle the setup may have taken and drops each copy that
  // disagrees with the ports. Requests from the ring side are applied at the next clk_core edge.
  rrt_ref_model models [$];
  bit           setup_open_request = 1'b0;
  bit           setup_close_request = 1'b0;
  bit           setup_prune_request = 1'b0;
  bit           setup_window_open = 1'b0;
  logic [7:0]   setup_request_qp = 8'h0;
  bit           setup_activity = 1'b0;
  longint       setup_window_start = 0;

  // Counter history for reads that cross into the core domain
  logic [31:0]  counter_history [HISTORY][COUNTERS];
  longint       history_reset_cycle = 0;

  // Register shadows
  logic [15:0]  shadow_control = 16'h0001;
  logic [15:0]  shadow_setup_qp = 16'h0;
  bit           shadow_known = 1'b1;
  logic [31:0]  snapshot_min [COUNTERS];
  logic [31:0]  snapshot_max [COUNTERS];

  // Ring driver and monitor
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    longint      edge_index;
    longint      core_cycle;
    real         arrival;
  } frame_t;

  logic [15:0]  ring_tx [$];
  longint       ring_words_sent = 0;
  frame_t       ring_rx [$];
  int           ring_rx_state = 0;
  logic [15:0]  ring_rx_header = 16'h0;
  longint       ring_rx_edge = 0;
  bit           ring_stop = 1'b0;
  bit           ring_loop_running = 1'b0;
  int           ring_accesses = 0;
  longint       ring_access_cycles_max = 0;
  bit           ring_in_reset = 1'b1;
  longint       ring_release_edge = -1;
  int           ring_abandoned = 0;

  // Lane RAM accesses that the taken records allow, since the last check. The counts come from
  // probes that only the bench-activity build binds, and +activity says that they are there.
  bit           activity_probes = 1'b0;
  longint       lane_reads_allowed = 0;
  longint       lane_writes_allowed = 0;
  longint       lane_reads_checked = 0;
  longint       lane_writes_checked = 0;
  int           lane_checks = 0;

  // Outcomes of the reset sweeps
  int           write_before_reset = 0;
  int           write_after_reset = 0;
  int           write_either = 0;
  int           ring_done_before = 0;
  int           ring_abandoned_kept = 0;
  int           ring_abandoned_lost = 0;
  int           served_before_ready = 0;

  // Failure reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    if (errors >= 8) $finish;
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail({"not exercised: ", what});
  endfunction


  // Clocks

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.37;
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
    end
  end

  // Header driver, sinks and pass-through input


  always @(negedge clk_core) begin : core_driver
    seen_req_ready = s_req_tready;
    seen_rsp_ready = s_rsp_tready;
    seen_dsc_valid = m_dsc_tvalid;
    seen_dsc_data = m_dsc_tdata;
    seen_rpl_valid = m_rpl_tvalid;
    seen_rpl_data = m_rpl_tdata;
    seen_pt_out = pt_out;
    if (started) begin
      if (traffic_enable && traffic != null && plan.cycles.size() == 0) plan.add(traffic.next());
      if (plan.cycles.size() > 0) begin
        if (!((plan.cycles[0].has_req && req_busy) || (plan.cycles[0].has_rsp && rsp_busy))) begin
          cycle_t c;
          c = plan.cycles.pop_front();
          if (c.has_req) begin
            req_busy = 1'b1;
            req_hold = c.req;
            req_hold_outcome = c.req_outcome;
          end
          if (c.has_rsp) begin
            rsp_busy = 1'b1;
            rsp_hold = c.rsp;
            rsp_hold_outcome = c.rsp_outcome;
          end
          if (c.has_req && c.has_rsp) seen_contention++;
        end
      end
      s_req_tvalid = req_busy;
      s_req_tdata = (req_busy || !idle_junk) ? req_hold : {$urandom(), $urandom(), $urandom(), $urandom()};
      s_rsp_tvalid = rsp_busy;
      s_rsp_tdata = (rsp_busy || !idle_junk) ? rsp_hold : {$urandom(), $urandom(), $urandom(), $urandom()};
      case (sink_mode)
        0: begin
          m_dsc_tready = 1'b1;
          m_rpl_tready = 1'b1;
        end
        1: begin
          m_dsc_tready = $urandom_range(99, 0) < sink_pct;
          m_rpl_tready = $urandom_range(99, 0) < sink_pct;
        end
        default: begin
          m_dsc_tready = 1'b0;
          m_rpl_tready = 1'b0;
        end
      endcase
      if (pt_mode == 1) pt_in = ~pt_in;
      else pt_in = random576();
    end
  end

  // Reset synchronizer reference, used to count pass-through comparisons under reset
  always @(negedge rst_core_n) begin
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_assert_time = $realtime;
  end

  // No transfer may complete while a reset is asserted, from the moment it is asserted
  always @(negedge rst_core_n) begin
    #0.001;
    if (!rst_core_n && (s_req_tready !== 1'b0 || s_rsp_tready !== 1'b0 || m_dsc_tvalid !== 1'b0 || m_rpl_tvalid !== 1'b0))
      fail($sformatf("ready or valid not low 1 ps after rst_core_n fell: s_req_tready %b s_rsp_tready %b m_dsc_tvalid %b m_rpl_tvalid %b",
                     s_req_tready, s_rsp_tready, m_dsc_tvalid, m_rpl_tvalid));
  end

  always @(negedge rst_ring_n) begin
    #0.001;
    if (!rst_ring_n && ring_out_valid !== 1'b0) fail("ring_out_valid not low 1 ps after rst_ring_n fell");
  end

  // Model and checks at every clk_core edge

  function automatic void apply_setup_requests();
    if (setup_open_request) begin
      setup_open_request = 1'b0;
      setup_window_open = 1'b1;
      setup_window_start = cycle;
      foreach (models[i]) begin
        models[i].setup_phase = SETUP_NOT_YET;
        models[i].setup_qp = setup_request_qp;
      end
    end
    if (setup_close_request) begin
      rrt_ref_model kept [$];
      setup_close_request = 1'b0;
      setup_window_open = 1'b0;
      foreach (models[i]) if (models[i].setup_phase != SETUP_NOT_YET) kept.push_back(models[i]);
      if (kept.size() == 0) begin
        fail("no timing of the QP setup agrees with the ports: the setup was never seen pending");
        $finish;
      end
      models = kept;
    end
    if (setup_prune_request) begin
      rrt_ref_model kept [$];
      setup_prune_request = 1'b0;
      foreach (models[i])
        if (models[i].setup_phase != SETUP_NOT_YET && models[i].setup_phase != SETUP_PENDING) kept.push_back(models[i]);
      if (kept.size() == 0) begin
        fail("STATUS shows no setup busy, but no granted setup agrees with the ports");
        $finish;
      end
      models = kept;
    end
  endfunction

  function automatic void fork_setups();
    bit pending;
    if (!setup_window_open) return;
    pending = 1'b0;
    foreach (models[i]) if (models[i].setup_phase == SETUP_PENDING) pending = 1'b1;
    if (pending) return;
    foreach (models[i])
      if (models[i].setup_phase == SETUP_NOT_YET) begin
        rrt_ref_model c;
        c = models[i].copy();
        c.setup_phase = SETUP_PENDING;
        models.push_back(c);
        return;
      end
  endfunction

  function automatic void merge_models();
    for (int i = 0; i < models.size(); i++)
      for (int j = models.size() - 1; j > i; j--)
        if (models[i].equivalent(models[j], cycle)) models.delete(j);
  endfunction

  function automatic void check_expectation(record_t r, bit is_descriptor);
    if (r.outcome < 0) return;
    directed_checked++;
    if (is_descriptor) begin
      if (int'(r.data[80:79]) != r.outcome % 4 || r.data[81] != (r.outcome >= 4))
        fail($sformatf("directed expectation %s retire %0d not met by descriptor %s for %s",
                       result_name(r.outcome % 4), r.outcome >= 4, descriptor_text(r.data), response_text(r.header)));
    end else if (int'(r.data[34:32]) != r.outcome) begin
      fail($sformatf("directed expectation %s not met by verdict %s for %s", verdict_name(r.outcome),
                     verdict_text(r.data), request_text(r.header)));
    end
  endfunction

  // Lane accesses allowed to each header (Estoril-RRT specification, Pipeline). The enables are set
  // before classification: a response or a valid atomic opens every lane, a valid read its tail
  // lane only, an INVALID request none, and only a NEW request writes, its tail lane.
  function automatic void allow_lane_access(record_t r, bit is_descriptor);
    int opened;
    bit wrote;
    if (is_descriptor) begin
      lane_reads_allowed += SLOTS;
      return;
    end
    if (int'(r.data[34:32]) == V_INVALID) return;
    opened = (r.header[33:32] == OP_READ) ? 1 : SLOTS;
    wrote = int'(r.data[34:32]) == V_NEW;
    lane_writes_allowed += longint'(wrote);
    lane_reads_allowed += longint'(opened - int'(wrote));
  endfunction

  function automatic void clear_lane_activity();
    rrt_activity_pkg::lane_reads = 0;
    rrt_activity_pkg::lane_writes = 0;
    lane_reads_allowed = 0;
    lane_writes_allowed = 0;
  endfunction

  // Compare the lane RAM accesses with those allowed, once every record has been taken
  function automatic void check_lane_activity();
    if (!activity_probes || rst_core_n !== 1'b1) return;
    if (rrt_activity_pkg::lane_reads != lane_reads_allowed || rrt_activity_pkg::lane_writes != lane_writes_allowed)
      fail($sformatf("lane RAMs read %0d and written %0d times since the last check, the taken records allow %0d reads and %0d writes",
                     rrt_activity_pkg::lane_reads, rrt_activity_pkg::lane_writes, lane_reads_allowed, lane_writes_allowed));
    lane_reads_checked += lane_reads_allowed;
    lane_writes_checked += lane_writes_allowed;
    lane_checks++;
    clear_lane_activity();
  endfunction

  // Drop the accesses of headers that a core reset discards
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) clear_lane_activity();
  end

  function automatic void took_descriptor(record_t r);
    longint latency;
    latency = r.take_edge - r.xfer_edge;
    if (latency > max_dsc_latency) max_dsc_latency = latency;
    seen_result[int'(r.data[80:79])]++;
    if (r.data[81]) seen_retire++;
    if (r.data[81] && r.data[83]) seen_atomic_retire++;
    if (r.data[82]) seen_last++;
    // An uncontended descriptor reaches a ready sink exactly 7 cycles after its header
    if (r.grant_edge == r.xfer_edge + 1 && last_dsc_take <= r.grant_edge + 5 && r.take_edge - r.xfer_edge < HISTORY &&
        dsc_ready_history[(r.xfer_edge + 7) % HISTORY]) begin
      uncontended_checked++;
      if (r.take_edge != r.xfer_edge + 7)
        fail($sformatf("uncontended descriptor taken %0d cycles after its header, expected 7: %s",
                       r.take_edge - r.xfer_edge, descriptor_text(r.data)));
    end
    last_dsc_take = r.take_edge;
    response_grant[int'(r.header[7:0])] = r.grant_edge;
    allow_lane_access(r, 1'b1);
    check_expectation(r, 1'b1);
    if (traffic != null) traffic.observe_descriptor(r);
  endfunction

  function automatic void took_verdict(record_t r);
    longint latency;
    latency = r.take_edge - r.xfer_edge;
    if (latency > max_rpl_latency) max_rpl_latency = latency;
    seen_verdict[int'(r.data[34:32])]++;
    if (r.grant_edge == r.xfer_edge + 1 && last_rpl_take <= r.grant_edge + 5 && r.take_edge - r.xfer_edge < HISTORY &&
        rpl_ready_history[(r.xfer_edge + 7) % HISTORY]) begin
      uncontended_checked++;
      if (r.take_edge != r.xfer_edge + 7)
        fail($sformatf("uncontended verdict taken %0d cycles after its header, expected 7: %s",
                       r.take_edge - r.xfer_edge, verdict_text(r.data)));
    end
    last_rpl_take = r.take_edge;
    allow_lane_access(r, 1'b0);
    check_expectation(r, 1'b0);
    if (traffic != null) traffic.observe_verdict(r);
  endfunction

  always @(posedge clk_core) begin : core_monitor
    ports_t ports;
    bit req_xfer;
    bit rsp_xfer;
    cycle++;
    ports.req_valid = s_req_tvalid;
    ports.req_data = s_req_tdata;
    ports.req_outcome = req_hold_outcome;
    ports.req_ready = seen_req_ready && rst_core_n;
    ports.rsp_valid = s_rsp_tvalid;
    ports.rsp_data = s_rsp_tdata;
    ports.rsp_outcome = rsp_hold_outcome;
    ports.rsp_ready = seen_rsp_ready && rst_core_n;
    ports.dsc_valid = seen_dsc_valid && rst_core_n;
    ports.dsc_data = seen_dsc_data;
    ports.dsc_ready = m_dsc_tready;
    ports.rpl_valid = seen_rpl_valid && rst_core_n;
    ports.rpl_data = seen_rpl_data;
    ports.rpl_ready = m_rpl_tready;
    dsc_ready_history[cycle % HISTORY] = m_dsc_tready;
    rpl_ready_history[cycle % HISTORY] = m_rpl_tready;

    // Handshakes under reset
    if (!rst_core_n) begin
      if ((s_req_tvalid && s_req_tready) || (s_rsp_tvalid && s_rsp_tready) || (m_dsc_tvalid && m_dsc_tready) ||
          (m_rpl_tvalid && m_rpl_tready) || s_req_tready || s_rsp_tready || m_dsc_tvalid || m_rpl_tvalid)
        fail("a port is ready or valid while rst_core_n is asserted");
    end

    // Pass-through: pt_out at this edge holds pt_in of three edges before, every bit, core resets included
    if (pt_filled >= 3) begin
      if (seen_pt_out !== pt_stage[2]) begin
        logic [575:0] difference;
        difference = seen_pt_out ^ pt_stage[2];
        fail($sformatf("pt_out differs from pt_in three cycles earlier: data bits %0s, sideband bits %0s, first differing bit %0d",
                       (|difference[511:0]) ? "differ" : "agree", (|difference[575:512]) ? "differ" : "agree",
                       first_set(difference)));
      end
      pt_checked++;
      if (!core_sync2) pt_checked_in_reset++;
    end
    pt_stage[2] = pt_stage[1];
    pt_stage[1] = pt_stage[0];
    pt_stage[0] = pt_in;
    if (pt_filled < 3) pt_filled++;
    if (rst_core_n) begin
      core_sync2 = core_sync1;
      core_sync1 = 1'b1;
    end

    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_assert_cycle = cycle;
      end
      while (models.size() > 1) void'(models.pop_back());
      models[0].core_reset();
      setup_window_open = 1'b0;
      setup_open_request = 1'b0;
      setup_close_request = 1'b0;
      setup_prune_request = 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        snapshot_min[i] = 32'h0;
        snapshot_max[i] = 32'h0;
      end
      history_reset_cycle = cycle;
      core_ready_edge = -1;
      shadow_control = 16'h0001;
      shadow_setup_qp = 16'h0;
    end else begin
      string messages [$];
      rrt_ref_model alive [$];
      messages.delete();
      alive.delete();
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_edge = cycle;
        core_release_time = $realtime;
        resets_seen++;
      end

      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: req v%0d r%0d (%0d) rsp v%0d r%0d (%0d) | dsc v%0d r%0d rpl v%0d r%0d | model buffers %0d %0d credits v%0d d%0d last %0d pred r%0d r%0d",
                 cycle, ports.req_valid, ports.req_ready, ports.req_data[7:0], ports.rsp_valid, ports.rsp_ready, ports.rsp_data[7:0],
                 ports.dsc_valid, ports.dsc_ready, ports.rpl_valid, ports.rpl_ready, models[0].req_buffer.size(), models[0].rsp_buffer.size(),
                 models[0].verdict_credits, models[0].descriptor_credits, models[0].last_source, models[0].predicted_req_ready,
                 models[0].predicted_rsp_ready);
      apply_setup_requests();
      fork_setups();
      foreach (models[i]) begin
        string message;
        message = models[i].step(cycle, ports);
        if (message == "") alive.push_back(models[i]);
        else messages.push_back(message);
      end
      if (alive.size() == 0) begin
        foreach (messages[i])
          if (i < 3) fail($sformatf("ports disagree with the reference model%s: %s",
                                    (messages.size() > 1) ? $sformatf(" (setup timing %0d of %0d)", i + 1, messages.size()) : "",
                                    messages[i]));
        $finish;
      end
      models = alive;
      if (models.size() > 1) merge_models();

      // First transfer after the initialization
      if (core_ready_edge < 0 && models[0].init_done_edge == cycle) begin
        longint offset;
        core_ready_edge = cycle;
        offset = cycle - core_release_edge;
        if (offset < 256 || offset > 260)
          fail($sformatf("s_*_tready rose %0d cycles after rst_core_n was released, expected 2 of synchronizer and 256 of initialization",
                         offset));
        if (s_req_tvalid) first_cycle_req++;
        if (s_rsp_tvalid) first_cycle_rsp++;
      end

      req_xfer = ports.req_valid && ports.req_ready;
      rsp_xfer = ports.rsp_valid && ports.rsp_ready;
      if (req_xfer) req_busy = 1'b0;
      if (rsp_xfer) rsp_busy = 1'b0;
      if (rate_window) begin
        rate_cycles++;
        rate_headers += int'(req_xfer) + int'(rsp_xfer);
      end
      if (!models[0].init_wait && (!ports.req_ready || !ports.rsp_ready)) seen_tready_low++;
      if ((ports.dsc_valid && !ports.dsc_ready) || (ports.rpl_valid && !ports.rpl_ready)) seen_sink_stall++;
      if ((models[0].req_buffer.size() > 0 && models[0].verdict_credits == 0) ||
          (models[0].rsp_buffer.size() > 0 && models[0].descriptor_credits == 0)) seen_credit_stall++;
      if (models[0].took_dsc) took_descriptor(models[0].took_dsc_record);
      if (models[0].took_rpl) took_verdict(models[0].took_rpl_record);
      if (ports.rpl_valid && ports.rpl_ready) taken_verdict[int'(ports.rpl_data[7:0])] = ports.rpl_data;
      if (traffic != null) traffic.model = models[0];
    end
    counter_history[cycle % HISTORY] = models[0].counter;
    bench_idle = plan.cycles.size() == 0 && !req_busy && !rsp_busy && all_idle() && !(traffic_enable && traffic != null);
  end


  // Ring monitor

  always @(negedge clk_ring) begin : ring_output_sample
    seen_ring_valid = ring_out_valid;
    seen_ring_data = ring_out_data;
  end

  always @(posedge clk_ring) begin : ring_monitor
    ring_cycle++;
    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while rst_ring_n is asserted");
      ring_rx_state = 0;
      ring_in_reset = 1'b1;
    end else begin
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_release_edge = ring_cycle;
      end
      if (seen_ring_valid === 1'b1) begin
        if (ring_rx_state == 0) begin
          ring_rx_header = seen_ring_data;
          ring_rx_edge = ring_cycle;
          ring_rx_state = 1;
        end else begin
          ring_rx.push_back('{header: ring_rx_header, data: seen_ring_data, edge_index: ring_rx_edge, core_cycle: cycle,
                              arrival: $realtime});
          ring_rx_state = 0;
        end
      end else if (ring_rx_state == 1) begin
        fail($sformatf("ring frame of one word, header 0x%04h", ring_rx_header));
        ring_rx_state = 0;
      end
    end
  end

  // Ring driver: one word per clk_ring cycle from ring_tx, which tasks fill just after a rising edge
  always @(negedge clk_ring) begin : ring_driver
    if (ring_tx.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx.pop_front();
      ring_words_sent++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom());
    end
  end

  // Header builders and schedule




  function automatic void req(logic [127:0] h, int outcome = -1);
    plan.request(h, outcome);
  endfunction

  // A retried request, which the proxy marks with the retry bit
  function automatic void resend(logic [127:0] h, int outcome = -1);
    plan.request(retried(h), outcome);
  endfunction

  function automatic void rsp(logic [127:0] h, int outcome = -1);
    plan.response(h, outcome);
  endfunction

  function automatic void idle(int n);
    plan.idle(n);
  endfunction

  // Cycles that touch only QPs 100 to 199, which the directed tests never log
  task automatic filler(int n, bit headers);
    for (int i = 0; i < n; i++) begin
      int q;
      q = 100 + $urandom_range(99, 0);
      if (!headers) plan.idle(1);
      else if (i % 2 == 0) rsp(make_response(8'(q), 24'($urandom()), 8'h0, random64()), expect_response(R_NO_MATCH, 1'b0));
      else if (i % 4 == 1) resend(make_request(8'(q), 24'h80_0000 + 24'($urandom_range(1000, 0)), OP_READ, 3'd0, 32'd256,
                                               random_address()), V_DUP_READ);
      else req(make_request(8'(q), 24'($urandom()), OP_RESERVED, 3'd0, 32'd0, random_address(), 1'($urandom())),
               V_INVALID);
    end
  endtask

  function automatic bit all_idle();
    foreach (models[i]) if (!models[i].idle()) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int extra = 2);
    int guard;
    guard = 0;
    // Let the monitor see anything scheduled just before this call
    @(posedge clk_core);
    do begin
      @(negedge clk_core);
      guard++;
    end while (!bench_idle && guard < 20000);
    if (!bench_idle) begin
      fail("headers or records still waiting after 20000 cycles");
      $finish;
    end
    check_lane_activity();
    repeat (extra) @(negedge clk_core);
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (rst_core_n !== 1'b1 || core_ready_edge < 0 || models[0].init_wait) begin
      @(negedge clk_core);
      guard++;
      if (guard > 2000) begin
        fail("s_req_tready never rose after reset");
        $finish;
      end
    end
  endtask

  function automatic rrt_ref_model model();
    return models[0];
  endfunction

  // Ring access

  task automatic ring_push(logic [15:0] words [$], output longint first_edge);
    @(posedge clk_ring);
    #0.01;
    first_edge = ring_cycle + 1 + ring_tx.size();
    foreach (words[i]) ring_tx.push_back(words[i]);
  endtask


  // Wait for the done frame of an access; ok is 0 when the ring reset abandons it or on time-out
  task automatic ring_wait_done(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                                input int timeout, output bit ok, output frame_t f, output bit abandoned);
    int waited;
    waited = 0;
    ok = 1'b0;
    abandoned = 1'b0;
    while (waited < timeout) begin
      @(negedge clk_ring);
      if (!rst_ring_n) begin
        abandoned = 1'b1;
        return;
      end
      if (ring_rx.size() > 0) begin
        f = ring_rx.pop_front();
        if (f.header !== ring_header(op | 2'b10, 6'd0, address)) begin
          fail($sformatf("ring frame 0x%04h 0x%04h where the done frame of op %0d address 0x%02h was expected",
                         f.header, f.data, op, address));
          return;
        end
        if (op == RING_WRITE && f.data !== data) begin
          fail($sformatf("WRITE_DONE of address 0x%02h carries 0x%04h, written data 0x%04h", address, f.data, data));
          return;
        end
        ok = 1'b1;
        return;
      end
      if (rst_core_n) waited++;
    end
  endtask

  // One register access at hop zero; returns the done frame and the clk_core cycles around the access
  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] result, output longint send_core, output longint done_core,
                             output bit ok, input int timeout = 80);
    logic [15:0] words [$];
    longint first_edge;
    frame_t f;
    bit abandoned;
    words = '{ring_header(op, 6'd0, address), data};
    send_core = cycle;
    ring_push(words, first_edge);
    ring_wait_done(op, address, data, timeout, ok, f, abandoned);
    result = f.data;
    done_core = cycle;
    if (ok) begin
      ring_accesses++;
      if (done_core - send_core > ring_access_cycles_max) ring_access_cycles_max = done_core - send_core;
    end else if (abandoned) begin
      ring_abandoned++;
    end
  endtask

  // Counter bounds over the cycles in which the core may have served the read
  task automatic counter_bounds(int i, longint send_core, longint done_core, output logic [31:0] low,
                                output logic [31:0] high);
    longint from;
    from = send_core - 8;
    if (from < history_reset_cycle) from = history_reset_cycle;
    if (from < done_core - HISTORY + 2) from = done_core - HISTORY + 2;
    low = 32'hFFFF_FFFF;
    high = 32'h0;
    for (longint c = from; c <= done_core; c++) begin
      logic [31:0] v;
      v = counter_history[c % HISTORY][i];
      if (v < low) low = v;
      if (v > high) high = v;
    end
    if (from > done_core) begin
      low = 32'h0;
      high = 32'h0;
    end
  endtask


  // Check a register value read over the ring
  task automatic check_register(logic [7:0] address, logic [15:0] value, longint send_core, longint done_core);
    logic [15:0] want;
    bit exact;
    exact = 1'b1;
    want = 16'h0;
    if (address >= A_COUNTER && address < A_COUNTER + 2 * COUNTERS) begin
      int i;
      logic [31:0] low;
      logic [31:0] high;
      i = (address - A_COUNTER) / 2;
      if (address[0] == 1'b0) begin
        counter_bounds(i, send_core, done_core, low, high);
        snapshot_min[i] = low;
        snapshot_max[i] = high;
        if (!in_window16(value, low, high))
          fail($sformatf("COUNTER_LO %0d reads 0x%04h, the counter was between 0x%08h and 0x%08h", i, value, low, high));
      end else begin
        if (value < snapshot_min[i][31:16] || value > snapshot_max[i][31:16])
          fail($sformatf("COUNTER_HI %0d reads 0x%04h, the snapshot at the last COUNTER_LO read was between 0x%04h and 0x%04h",
                         i, value, snapshot_min[i][31:16], snapshot_max[i][31:16]));
      end
      return;
    end
    case (address)
      A_ID: want = 16'h5254;
      A_STATUS: begin
        if (value[15:2] != 14'h0) fail($sformatf("STATUS reads 0x%04h, unused bits set", value));
        if (core_assert_cycle < send_core) begin
          if (core_ready_edge >= 0 && core_ready_edge <= send_core - 2 && !value[0])
            fail("STATUS bit 0 low after the initialization finished");
          if (core_ready_edge < 0 && value[0]) fail("STATUS bit 0 high before the initialization finished");
        end
        if (!setup_activity && value[1]) fail("STATUS bit 1 (setup busy) high with no setup started");
        return;
      end
      A_CONTROL: begin
        want = shadow_control & 16'h0001;
        exact = shadow_known;
      end
      A_SETUP_QP: begin
        want = shadow_setup_qp & 16'h00FF;
        exact = shadow_known;
      end
      default: want = 16'h0;
    endcase
    if (exact && value !== want)
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, value, want));
  endtask

  // Register accesses go through one server process, so their code is built once
  typedef struct {
    logic [1:0]  op;
    logic [7:0]  address;
    logic [15:0] data;
    bit          check;
  } ring_job_t;

  ring_job_t    ring_jobs [$];
  longint       ring_jobs_done = 0;
  logic [15:0]  ring_job_result = 16'h0;
  bit           ring_job_ok = 1'b0;

  initial begin : ring_server
    forever begin
      @(negedge clk_ring);
      if (ring_jobs.size() > 0) begin
        ring_job_t job;
        longint send_core;
        longint done_core;
        job = ring_jobs[0];
        ring_access(job.op, job.address, job.data, ring_job_result, send_core, done_core, ring_job_ok);
        if (!ring_job_ok)
          fail($sformatf("no done frame for %s of register 0x%02h", (job.op == RING_WRITE) ? "WRITE" : "READ", job.address));
        else if (job.op == RING_READ && job.check)
          check_register(job.address, ring_job_result, send_core, done_core);
        else if (job.op == RING_WRITE && job.check)
          note_write(job.address, job.data);
        void'(ring_jobs.pop_front());
        ring_jobs_done++;
      end
    end
  end

  task automatic ring_call(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data, input bit check,
                           output logic [15:0] result, output bit ok);
    longint ticket;
    ticket = ring_jobs_done + 1;
    if (ring_jobs.size() != 0) fail("bench: two register accesses requested at once");
    ring_jobs.push_back('{op: op, address: address, data: data, check: check});
    while (ring_jobs_done < ticket) begin
      @(posedge clk_ring);
      #0.02;
    end
    result = ring_job_result;
    ok = ring_job_ok;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value, input bit check = 1'b1);
    bit ok;
    ring_call(RING_READ, address, 16'($urandom()), check, value, ok);
  endtask

  task automatic note_write(logic [7:0] address, logic [15:0] data);
    case (address)
      A_CONTROL: begin
        shadow_control = data & 16'h0001;
        foreach (models[i]) models[i].count_enable = data[0];
      end
      A_COUNTER_CLEAR:
        if (data[0]) foreach (models[i]) for (int c = 0; c < COUNTERS; c++) models[i].counter[c] = 32'h0;
      A_SETUP_QP: shadow_setup_qp = data & 16'h00FF;
      default: ;
    endcase
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    bit ok;
    ring_call(RING_WRITE, address, data, 1'b1, value, ok);
  endtask

  // Read STATUS until the setup has finished
  task automatic wait_setup_idle();
    logic [15:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      ring_read(A_STATUS, status);
      if (status[0] && !status[1]) begin
        setup_prune_request = 1'b1;
        @(negedge clk_core);
        @(negedge clk_core);
        setup_activity = 1'b0;
        return;
      end
    end
    fail("STATUS still shows a setup busy after 400 reads");
  endtask

  // Write SETUP_GO while the model tries every cycle in which the setup may become pending
  task automatic ring_go(logic [15:0] data = 16'h0001);
    logic [15:0] value;
    bit ok;
    if (data[0]) begin
      setup_activity = 1'b1;
      setup_request_qp = shadow_setup_qp[7:0];
      setup_open_request = 1'b1;
    end
    ring_call(RING_WRITE, A_SETUP_GO, data, 1'b0, value, ok);
    if (!ok) return;
    if (data[0]) begin
      setup_close_request = 1'b1;
      @(negedge clk_core);
      @(negedge clk_core);
    end
  endtask

  task automatic qp_setup(int q);
    ring_write(A_SETUP_QP, 16'(q));
    ring_go();
    wait_setup_idle();
  endtask

  // Frame forwarded by the node, exactly one ring cycle after it arrived
  task automatic ring_forward_check(logic [1:0] op, logic [5:0] hop, logic [7:0] address, logic [15:0] data);
    logic [15:0] words [$];
    longint first_edge;
    logic [15:0] want;
    words = '{ring_header(op, hop, address), data};
    ring_push(words, first_edge);
    want = ring_header(op, (op[1] == 1'b0) ? hop - 6'd1 : hop, address);
    for (int w = 0; w < 8 && ring_rx.size() == 0; w++) @(negedge clk_ring);
    if (ring_rx.size() == 0) begin
      fail($sformatf("frame op %0d hop %0d address 0x%02h was not forwarded", op, hop, address));
      return;
    end
    begin
      frame_t f;
      f = ring_rx.pop_front();
      if (f.header !== want || f.data !== data || f.edge_index != first_edge + 1)
        fail($sformatf("forwarded frame 0x%04h 0x%04h at ring edge %0d, expected 0x%04h 0x%04h at edge %0d",
                       f.header, f.data, f.edge_index, want, data, first_edge + 1));
    end
  endtask

  // Background register traffic on the ring
  task automatic ring_random_access(bit allow_setup);
    int roll;
    logic [15:0] value;
    roll = $urandom_range(99, 0);
    if (roll < 15) ring_read(A_ID, value);
    else if (roll < 25) ring_read(A_STATUS, value);
    else if (roll < 32) ring_read(A_CONTROL, value);
    else if (roll < 40) ring_write(A_CONTROL, ($urandom_range(1, 0) == 0) ? 16'hFFFF : (16'($urandom()) | 16'h0001));
    else if (roll < 50 && !allow_setup) ring_write(A_SETUP_QP + 8'($urandom_range(2, 0)), 16'($urandom()));
    else if (roll < 58) ring_read(A_SETUP_QP + 8'($urandom_range(2, 0)), value);
    else if (roll < 80) begin
      logic [7:0] address;
      address = A_COUNTER + 8'(2 * $urandom_range(COUNTERS - 1, 0));
      ring_read(address, value);
      ring_read(address + 8'd1, value);
    end else if (roll < 88) begin
      if ($urandom_range(1, 0) == 0) ring_read(8'($urandom_range(255, 36)), value);
      else ring_write(8'($urandom_range(255, 36)), 16'($urandom()));
    end else if (roll < 96) begin
      ring_forward_check(2'($urandom_range(3, 0)), 6'($urandom_range(63, 1)), 8'($urandom()), 16'($urandom()));
    end else if (allow_setup) begin
      qp_setup(traffic.hot[$urandom_range(7, 0)]);
    end else begin
      ring_read(A_ID, value);
    end
  endtask

  task automatic ring_loop(bit allow_setup);
    ring_loop_running = 1'b1;
    while (!ring_stop) ring_random_access(allow_setup);
    ring_loop_running = 1'b0;
  endtask

  task automatic stop_ring_loop();
    ring_stop = 1'b1;
    while (ring_loop_running) @(negedge clk_ring);
    ring_stop = 1'b0;
  endtask

  // Resets

  task automatic assert_core_reset(real low_ns);
    rst_core_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic assert_ring_reset(real low_ns);
    rst_ring_n = 1'b0;
    #(low_ns);
    rst_ring_n = 1'b1;
  endtask

  // Core reset at a random point of a cycle, at the minimum length or longer
  task automatic core_reset_now(int extra_cycles = 0);
    @(posedge clk_core);
    #(period_ns * random_fraction());
    assert_core_reset(period_ns * (4 + extra_cycles));
  endtask

  // Reset the core and the proxy's view together
  task automatic core_reset_traffic(int extra_cycles = 0);
    core_reset_now(extra_cycles);
    if (traffic != null) traffic.core_reset();
  endtask

  task automatic ring_reset_now(int extra_cycles = 0);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * random_fraction());
    assert_ring_reset(RING_PERIOD_NS * (4 + extra_cycles));
  endtask

  // Wait for the ring synchronizer: a word sampled at the third rising edge after release is taken
  task automatic ring_after_reset();
    if (!rst_ring_n) @(posedge rst_ring_n);
    @(posedge clk_ring);
  endtask

  // Tests

  task automatic test_sustained();
    real rate;
    $display("sustained: one header a cycle on 64 QPs, sinks ready");
    traffic = new(PROFILE_SUSTAINED);
    traffic.model = model();
    traffic_enable = 1'b1;
    cycles(300);
    rate_window = 1'b1;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    cycles(3600);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    rate_window = 1'b0;
    traffic_enable = 1'b0;
    drain();
    rate = real'(rate_headers) * 1000.0 / (real'(rate_cycles) * period_ns);
    $display("sustained: %0d headers accepted in %0d cycles", rate_headers, rate_cycles);
    if (rate_headers != rate_cycles) fail($sformatf("%0d bubbles in the sustained window", rate_cycles - rate_headers));
    $display("FIGURE header_rate_mps %0.2f", rate);
    $display("FIGURE match_latency_cycles %0d", max_dsc_latency);
    require(seen_verdict[V_NEW] > 500 && seen_result[R_IN_ORDER] > 1500, "sustained reads and responses");
    require(seen_atomic_retire > 50, "atomic acknowledges in the sustained mix");
    // The sustained proxy frees a slot only on its retiring descriptor, so a window is never full.
    require(seen_verdict[V_OVERFLOW] == 0, "no OVERFLOW for a proxy that frees slots on retiring descriptors");
  endtask

  task automatic test_virus();
    $display("virus: every header on a new QP and row, atomics replayed from the cache, ring busy, pt_in toggling");
    pt_mode = 1;
    idle_junk = 1'b1;
    traffic = new(PROFILE_VIRUS);
    traffic.model = model();
    traffic_enable = 1'b1;
    fork
      ring_loop(1'b0);
    join_none
    cycles(40);
    rate_window = 1'b1;
    $display("FIGURE virus_start_ns %0.1f", $realtime);
    cycles(3200);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    rate_window = 1'b0;
    traffic_enable = 1'b0;
    drain();
    stop_ring_loop();
    $display("virus: %0d headers in %0d cycles, %0d ring accesses", rate_headers, rate_cycles, ring_accesses);
    if (rate_headers != rate_cycles) fail($sformatf("%0d bubbles in the virus window", rate_cycles - rate_headers));
    require(seen_verdict[V_DUP_REPLAY] > 50, "duplicate atomics replayed from the cache");
    require(seen_atomic_retire > 100, "atomic acknowledges written to the cache");
    require(ring_accesses > 40, "register accesses during the virus");
  endtask

  task automatic test_backpressure();
    $display("backpressure: random tready on both sinks, both header ports busy");
    idle_junk = 1'b1;
    traffic = new(PROFILE_BACKPRESSURE);
    traffic.model = model();
    traffic.header_pct = 35;
    traffic.both_pct = 55;
    traffic_enable = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      case (phase % 4)
        0: begin
          sink_mode = 1;
          sink_pct = 50;
        end
        1: begin
          sink_mode = 2;
        end
        2: begin
          sink_mode = 1;
          sink_pct = 85;
        end
        default: begin
          sink_mode = 1;
          sink_pct = 20;
        end
      endcase
      $display("backpressure: phase %0d sink mode %0d at %0d%%", phase, sink_mode, sink_pct);
      cycles((phase % 4 == 1) ? 40 : 500);
    end
    traffic_enable = 1'b0;
    sink_mode = 1;
    sink_pct = 60;
    drain();
    sink_mode = 0;
    require(seen_credit_stall > 20, "grants held back by exhausted credits");
    require(seen_tready_low > 100, "s_*_tready low with full input buffers");
    require(seen_sink_stall > 500, "records held by a sink that is not ready");
    require(seen_contention > 500, "both header ports valid in one cycle");
    require(seen_retire > 50 && seen_verdict[V_NEW] > 100, "progress under backpressure");
  endtask

  task automatic test_random();
    $display("random: seed %0d, mixed traffic with setups, register accesses and resets", seed);
    idle_junk = 1'b1;
    traffic = new(PROFILE_RANDOM);
    traffic.model = model();
    traffic.header_pct = 45;
    traffic.both_pct = 20;
    traffic_enable = 1'b1;
    sink_mode = 1;
    sink_pct = 85;
    fork
      ring_loop(1'b1);
    join_none
    for (int chunk = 0; chunk < 10; chunk++) begin
      cycles(1200);
      sink_pct = (chunk % 3 == 2) ? 40 : 90;
      if (chunk == 3 || chunk == 7) begin
        stop_ring_loop();
        $display("random: core reset during traffic");
        core_reset_traffic($urandom_range(3, 0));
        wait_ready();
        fork
          ring_loop(1'b1);
        join_none
      end
    end
    traffic_enable = 1'b0;
    drain();
    stop_ring_loop();
    require(seen_result[R_OUT_OF_ORDER] > 20 && seen_result[R_DUPLICATE] > 20 && seen_result[R_NO_MATCH] > 20,
            "out-of-order, duplicate and unmatched responses");
    require(seen_verdict[V_OVERFLOW] > 5 && seen_verdict[V_DUP_PENDING] > 5 && seen_verdict[V_DUP_MISS] > 5,
            "overflow and duplicate atomic verdicts");
  endtask

  // Responses for every outstanding PSN of a QP, in order
  task automatic complete_outstanding(int q);
    drain();
    for (int j = 0; j < model().outstanding(q); j++) begin
      slot_t s;
      s = model().slots[q][(model().head[q] + j) % SLOTS];
      for (int k = 0; k < int'(s.count); k++) begin
        logic [23:0] psn;
        psn = s.start + 24'(k);
        if (j > 0 || !model().loaded[q] || at_or_ahead(psn, model().expected[q]))
          rsp(ack(q, psn), expect_response(R_IN_ORDER, k == int'(s.count) - 1));
      end
    end
    drain();
  endtask

  // Check the last verdict that the sink took on a QP
  function automatic void check_replay(int q, logic [23:0] psn, logic [63:0] original);
    logic [127:0] v;
    v = taken_verdict[q];
    if (v[31:8] !== psn || int'(v[34:32]) != V_DUP_REPLAY || v[110:47] !== original)
      fail($sformatf("last verdict on QP %0d is %s, expected DUP_ATOMIC_REPLAY of PSN 0x%06h with original 0x%016h",
                     q, verdict_text(v), psn, original));
  endfunction

  // An atomic lost between the requester and the proxy. Its later retry reaches the proxy behind a
  // read that was forwarded after it, and the proxy sends it with retry clear, so it is logged.
  task automatic retry_lost_atomic(int q);
    $display("retry: lost atomic retried behind a newer read on QP %0d", q);
    qp_setup(q);
    req(read_request(q, 24'd100, 2), V_NEW);
    req(read_request(q, 24'd103, 1), V_NEW);
    rsp(ack(q, 24'd100), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'd101), expect_response(R_IN_ORDER, 1'b1));
    idle(10);
    req(atomic_request(q, 24'd102, OP_CMP_SWAP), V_NEW);
    rsp(ack(q, 24'd103), expect_response(R_IN_ORDER, 1'b1));
    idle(10);
    rsp(make_response(8'(q), 24'd102, 8'h00, 64'h0102_0304_0506_0708), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, 24'd102, OP_CMP_SWAP), V_DUP_REPLAY);
    drain();
    check_replay(q, 24'd102, 64'h0102_0304_0506_0708);

    // The same with the newer read still outstanding when the atomic is logged
    req(read_request(q, 24'd200, 1), V_NEW);
    req(atomic_request(q, 24'd199), V_NEW);
    rsp(ack(q, 24'd200), expect_response(R_IN_ORDER, 1'b1));
    rsp(make_response(8'(q), 24'd199, 8'h00, 64'h1111_2222_3333_4444), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, 24'd199), V_DUP_REPLAY);
    drain();
    check_replay(q, 24'd199, 64'h1111_2222_3333_4444);
  endtask

  // A requester with more reads outstanding than SLOTS, which the proxy must prevent. The retried
  // read's slot has been written again, so its response finds no slot.
  task automatic retry_deep_requester(int q);
    logic [23:0] base;
    $display("retry: requester deeper than SLOTS on QP %0d", q);
    drain();
    base = model().proxy_psn[q] + 24'd10;
    for (int k = 0; k < SLOTS; k++) req(read_request(q, base + 24'(k), 1), V_NEW);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
    idle(10);
    req(read_request(q, base + 24'(SLOTS), 1), V_NEW);
    resend(read_request(q, base, 1), V_DUP_READ);
    rsp(ack(q, base), expect_response(R_NO_MATCH, 1'b0));
    complete_outstanding(q);
  endtask

  task automatic test_retry();
    int q;
    logic [23:0] base;
    $display("retry: go-back-N, out-of-order responses, lost and early acknowledges, replay, retired reads");

    // Go-back-N after a lost response
    q = 30;
    base = model().proxy_psn[q];
    req(read_request(q, base, 4, 3'd2), V_NEW);
    idle(2);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 1), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 3), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base + 3), expect_response(R_OUT_OF_ORDER, 1'b0));
    resend(read_request(q, base + 2, 2, 3'd2), V_DUP_READ);
    rsp(ack(q, base + 1), expect_response(R_DUPLICATE, 1'b0));
    rsp(ack(q, base + 2), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 3), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, base + 3), expect_response(R_DUPLICATE, 1'b0));
    drain();

    // Out of order across two reads, then both retried after retirement
    base = model().proxy_psn[q];
    req(read_request(q, base, 2, 3'd1), V_NEW);
    req(read_request(q, base + 2, 2, 3'd1), V_NEW);
    rsp(ack(q, base + 2), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base + 3), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 1), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, base + 2), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 3), expect_response(R_IN_ORDER, 1'b1));
    resend(read_request(q, base, 4, 3'd1), V_DUP_READ);
    for (int k = 0; k < 4; k++) rsp(ack(q, base + 24'(k)), expect_response(R_DUPLICATE, 1'b0));
    rsp(ack(q, base + 4), expect_response(R_NO_MATCH, 1'b0));
    drain();

    // Lost atomic acknowledge: the retry is forwarded, then replayed once the acknowledge retires
    q = 31;
    base = model().proxy_psn[q];
    req(atomic_request(q, base, OP_CMP_SWAP), V_NEW);
    idle(3);
    resend(atomic_request(q, base, OP_CMP_SWAP), V_DUP_PENDING);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, base, OP_CMP_SWAP), V_DUP_REPLAY);
    idle(4);
    resend(atomic_request(q, base, OP_CMP_SWAP), V_DUP_REPLAY);
    drain();

    // Early atomic acknowledge, ahead of an unfinished read
    q = 32;
    base = model().proxy_psn[q];
    req(read_request(q, base, 2), V_NEW);
    req(atomic_request(q, base + 2), V_NEW);
    rsp(ack(q, base + 2), expect_response(R_OUT_OF_ORDER, 1'b0));
    resend(atomic_request(q, base + 2), V_DUP_PENDING);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 1), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, base + 2), V_DUP_PENDING);
    rsp(ack(q, base + 2), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, base + 2), V_DUP_REPLAY);
    rsp(ack(q, base + 2), expect_response(R_DUPLICATE, 1'b0));
    drain();

    // The cache holds the two most recent atomics
    q = 33;
    base = model().proxy_psn[q];
    for (int k = 0; k < 3; k++) req(atomic_request(q, base + 24'(k)), V_NEW);
    for (int k = 0; k < 3; k++) rsp(ack(q, base + 24'(k)), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, base), V_DUP_MISS);
    resend(atomic_request(q, base + 1), V_DUP_REPLAY);
    resend(atomic_request(q, base + 2), V_DUP_REPLAY);
    req(read_request(q, base + 3, 4), V_NEW);
    resend(atomic_request(q, base + 4), V_DUP_PENDING);
    resend(atomic_request(q, base + 1), V_DUP_REPLAY);
    complete_outstanding(q);
    resend(atomic_request(q, base + 4), V_DUP_MISS);
    req(atomic_request(q, base + 24'd1000), V_NEW);
    resend(atomic_request(q, base + 24'd999), V_DUP_MISS);
    rsp(ack(q, base + 24'd1000), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, base + 1), V_DUP_MISS);
    resend(atomic_request(q, base + 2), V_DUP_REPLAY);
    resend(atomic_request(q, base + 24'd1000), V_DUP_REPLAY);
    drain();

    // Overflow, and the slot freed by a retirement
    q = 35;
    base = model().proxy_psn[q];
    for (int k = 0; k < SLOTS; k++) req(read_request(q, base + 24'(k), 1), V_NEW);
    req(read_request(q, base + 24'(SLOTS), 1), V_OVERFLOW);
    req(atomic_request(q, base + 24'(SLOTS)), V_OVERFLOW);
    resend(read_request(q, base + 1, 1), V_DUP_READ);
    resend(atomic_request(q, base + 2), V_DUP_PENDING);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
    idle(3);
    req(read_request(q, base + 24'(SLOTS), 1), V_NEW);
    req(read_request(q, base + 24'(SLOTS + 1), 1), V_OVERFLOW);
    complete_outstanding(q);

    // Invalid requests change no state
    q = 36;
    base = model().proxy_psn[q];
    req(make_request(8'(q), base, OP_RESERVED, 3'd0, 32'd256, random_address()), V_INVALID);
    for (int code = 5; code < 8; code++) req(make_request(8'(q), base, OP_READ, 3'(code), 32'd256, random_address()), V_INVALID);
    req(make_request(8'(q), base, OP_CMP_SWAP, 3'd6, 32'd8, random_address()), V_INVALID);
    req(make_request(8'(q), base, OP_READ, 3'd4, 32'h8000_0001, random_address()), V_INVALID);
    req(make_request(8'(q), base, OP_READ, 3'd2, 32'hFFFF_FFFF, random_address()), V_INVALID);
    req(make_request(8'(q), base, OP_FETCH_ADD, 3'd0, 32'hFFFF_FFFF, random_address()), V_NEW);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
    req(make_request(8'(q), base + 1, OP_READ, 3'd1, 32'd0, random_address()), V_NEW);
    rsp(ack(q, base + 1), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, base + 2), expect_response(R_NO_MATCH, 1'b0));
    drain();

    // Random loss, duplication and retry on a few QPs
    $display("retry: random retries on QPs 40 to 47");
    for (int round = 0; round < 60; round++) begin
      q = 40 + $urandom_range(7, 0);
      drain(0);
      if (model().outstanding(q) < SLOTS && $urandom_range(2, 0) != 0) begin
        base = model().proxy_psn[q] + 24'($urandom_range(2, 0));
        if ($urandom_range(3, 0) == 0) req(atomic_request(q, base));
        else req(read_request(q, base, $urandom_range(4, 1), 3'($urandom_range(4, 0))));
      end
      if (model().outstanding(q) > 0) begin
        slot_t s;
        logic [23:0] expect_psn;
        expect_psn = model().effective_expected(q);
        s = model().slots[q][model().head[q] % SLOTS];
        for (int k = 0; k < int'(s.count) + 1; k++) begin
          int roll;
          roll = $urandom_range(9, 0);
          if (roll < 6) rsp(ack(q, expect_psn + 24'(k)));
          else if (roll < 7) rsp(ack(q, expect_psn + 24'(k + 1)));
          else if (roll < 8) rsp(ack(q, expect_psn - 24'd1));
          else if (roll < 9) resend(make_request(8'(q), s.start, s.opcode, s.pmtu, s.length, s.address));
        end
      end
    end
    for (int k = 40; k < 48; k++) complete_outstanding(k);

    retry_lost_atomic(6);
    retry_deep_requester(8);

    require(seen_verdict[V_DUP_PENDING] > 3 && seen_verdict[V_DUP_REPLAY] > 5 && seen_verdict[V_DUP_MISS] > 3,
            "duplicate atomics pending, replayed and missed");
    require(seen_result[R_OUT_OF_ORDER] > 5 && seen_result[R_DUPLICATE] > 8, "out-of-order and duplicate responses");
  endtask


  // X on QP a, Y on QP b at distance d, then Z on QP a one cycle later
  task automatic hazard_request_request(int d, bit pair);
    int a;
    int b;
    logic [23:0] base_a;
    a = 10;
    b = pair ? 11 : 10;
    drain();
    base_a = model().proxy_psn[a];
    if (!pair) begin
      if (d % 2 == 1) begin
        req(read_request(a, base_a, 2), V_NEW);
        filler(d - 1, d % 4 == 1);
        resend(read_request(a, base_a, 2), V_DUP_READ);
        req(read_request(a, base_a + 2, 1), V_NEW);
      end else begin
        req(atomic_request(a, base_a), V_NEW);
        filler(d - 1, d % 4 == 0);
        req(atomic_request(a, base_a + 1), V_NEW);
        resend(atomic_request(a, base_a + 1), V_DUP_PENDING);
      end
    end else begin
      logic [23:0] base_b;
      base_b = model().proxy_psn[b];
      req(read_request(a, base_a, 2), V_NEW);
      filler(d - 1, d % 2 == 1);
      req(read_request(b, base_b, 1), V_NEW);
      req(read_request(a, base_a + 2, 1), V_NEW);
      resend(read_request(a, base_a, 1), V_DUP_READ);
    end
    complete_outstanding(a);
    if (pair) complete_outstanding(b);
  endtask

  task automatic hazard_request_response(int d, bit pair);
    int a;
    int b;
    logic [23:0] base_a;
    a = 12;
    b = pair ? 13 : 12;
    drain();
    base_a = model().proxy_psn[a];
    if (!pair) begin
      if (d % 2 == 1) begin
        req(read_request(a, base_a, 2), V_NEW);
        filler(d - 1, d % 4 == 1);
        rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b0));
        rsp(ack(a, base_a + 1), expect_response(R_IN_ORDER, 1'b1));
      end else begin
        req(atomic_request(a, base_a), V_NEW);
        filler(d - 1, d % 4 == 0);
        rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b1));
        resend(atomic_request(a, base_a), V_DUP_REPLAY);
      end
    end else begin
      logic [23:0] base_b;
      base_b = model().proxy_psn[b];
      req(read_request(b, base_b, 1), V_NEW);
      drain();
      req(read_request(a, base_a, 1), V_NEW);
      filler(d - 1, d % 2 == 1);
      rsp(ack(b, base_b), expect_response(R_IN_ORDER, 1'b1));
      rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b1));
    end
    complete_outstanding(a);
    if (pair) complete_outstanding(b);
  endtask

  task automatic hazard_response_response(int d, bit pair);
    int a;
    int b;
    logic [23:0] base_a;
    a = 14;
    b = pair ? 15 : 14;
    drain();
    base_a = model().proxy_psn[a];
    req(read_request(a, base_a, 2), V_NEW);
    req(read_request(a, base_a + 5, 1), V_NEW);
    if (pair) req(read_request(b, model().proxy_psn[b], 1), V_NEW);
    drain();
    if (!pair) begin
      if (d % 2 == 1) begin
        rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b0));
        filler(d - 1, d % 4 == 1);
        rsp(ack(a, base_a + 1), expect_response(R_IN_ORDER, 1'b1));
        rsp(ack(a, base_a + 5), expect_response(R_IN_ORDER, 1'b1));
      end else begin
        rsp(ack(a, base_a + 1), expect_response(R_OUT_OF_ORDER, 1'b0));
        filler(d - 1, d % 4 == 0);
        rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b0));
        rsp(ack(a, base_a + 1), expect_response(R_IN_ORDER, 1'b1));
        rsp(ack(a, base_a), expect_response(R_DUPLICATE, 1'b0));
        rsp(ack(a, base_a + 5), expect_response(R_IN_ORDER, 1'b1));
      end
    end else begin
      logic [23:0] base_b;
      base_b = model().slots[b][model().head[b] % SLOTS].start;
      rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b0));
      filler(d - 1, d % 2 == 1);
      rsp(ack(b, base_b), expect_response(R_IN_ORDER, 1'b1));
      rsp(ack(a, base_a + 1), expect_response(R_IN_ORDER, 1'b1));
      rsp(ack(a, base_a + 5), expect_response(R_IN_ORDER, 1'b1));
    end
    complete_outstanding(a);
    if (pair) complete_outstanding(b);
  endtask

  task automatic hazard_response_request(int d, bit pair);
    int a;
    int b;
    logic [23:0] base_a;
    a = 16;
    b = pair ? 17 : 16;
    drain();
    base_a = model().proxy_psn[a];
    if (!pair) begin
      if (d % 2 == 1) begin
        req(atomic_request(a, base_a), V_NEW);
        drain();
        rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b1));
        filler(d - 1, d % 4 == 1);
        resend(atomic_request(a, base_a), V_DUP_REPLAY);
        req(read_request(a, base_a + 1, 1), V_NEW);
      end else begin
        req(read_request(a, base_a, 1), V_NEW);
        drain();
        rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b1));
        filler(d - 1, d % 4 == 0);
        resend(read_request(a, base_a, 1), V_DUP_READ);
        rsp(ack(a, base_a), expect_response(R_DUPLICATE, 1'b0));
      end
    end else begin
      logic [23:0] base_b;
      base_b = model().proxy_psn[b];
      req(atomic_request(a, base_a), V_NEW);
      req(atomic_request(b, base_b), V_NEW);
      drain();
      rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b1));
      filler(d - 1, d % 2 == 1);
      rsp(ack(b, base_b), expect_response(R_IN_ORDER, 1'b1));
      resend(atomic_request(a, base_a), V_DUP_REPLAY);
      resend(atomic_request(b, base_b), V_DUP_REPLAY);
    end
    complete_outstanding(a);
    if (pair) complete_outstanding(b);
  endtask

  // Retiring response, then a request on a full window
  task automatic hazard_full_window(int d, bit pair);
    int a;
    int b;
    logic [23:0] base_a;
    logic [23:0] base_b;
    a = 18;
    b = 19;
    drain();
    base_a = model().proxy_psn[a];
    base_b = model().proxy_psn[b];
    for (int k = 0; k < SLOTS; k++) req(read_request(a, base_a + 24'(k), 1), V_NEW);
    if (pair) for (int k = 0; k < SLOTS; k++) req(read_request(b, base_b + 24'(k), 1), V_NEW);
    drain();
    rsp(ack(a, base_a), expect_response(R_IN_ORDER, 1'b1));
    filler(d - 1, d % 2 == 0);
    if (!pair) begin
      req(read_request(a, base_a + 24'(SLOTS), 1), (d < 3) ? V_OVERFLOW : V_NEW);
    end else begin
      req(read_request(b, base_b + 24'(SLOTS), 1), V_OVERFLOW);
      if (d < 2) idle(2 - d);
      req(read_request(a, base_a + 24'(SLOTS), 1), V_NEW);
    end
    complete_outstanding(a);
    if (pair) complete_outstanding(b);
  endtask

  // A stream of headers on one QP while a ring setup of that QP lands somewhere inside it
  task automatic hazard_setup_stream(int round);
    int q;
    logic [23:0] old_next;
    logic [23:0] old_expect;
    logic [23:0] fresh;
    longint stream_start;
    int length;
    q = 20 + (round % 2);
    drain();
    req(read_request(q, model().proxy_psn[q], 2), V_NEW);
    req(atomic_request(q, model().proxy_psn[q] + 2), V_NEW);
    req(read_request(q, model().proxy_psn[q] + 3, 1), V_NEW);
    drain();
    rsp(ack(q, model().proxy_psn[q] - 2), expect_response(R_OUT_OF_ORDER, 1'b0));
    drain();
    old_next = model().proxy_psn[q];
    old_expect = model().effective_expected(q);
    fresh = old_next + 24'h40_0000 + 24'(round * 16);
    ring_write(A_SETUP_QP, 16'(q));
    length = 110;
    stream_start = cycle;
    for (int k = 0; k < length; k++) begin
      case (k % 4)
        0: req(read_request(q, fresh + 24'(k / 4), 1));
        1: rsp(ack(q, old_expect + 24'(k % 3)));
        2: rsp(ack(q, fresh + 24'((k - 2) / 4)));
        default: if (k % 8 == 3) resend(atomic_request(q, old_next - 1)); else idle(1);
      endcase
    end
    // Let the stream start before SETUP_GO crosses
    cycles(6 + round * 3);
    ring_go();
    drain();
    wait_setup_idle();
    drain();
    $display("hazard: setup round %0d on QP %0d granted %0d cycles into the stream, %0d timing(s) left",
             round, q, model().setup_grant_edge - stream_start, models.size());
    if (models.size() != 1) fail("more than one setup timing still agrees with the ports");
    if (model().setup_grant_edge <= stream_start + 8 || model().setup_grant_edge >= stream_start + length)
      fail("the setup was not granted inside the header stream");
    complete_outstanding(q);
  endtask

  // A ring setup of QP 4 lands shortly after a response on QP 4 or on QP 5, which shares its
  // context row. QP 4 first gets a retired atomic and a partly answered read, so its whole
  // context differs from the one that a setup gives. Duplicate reads on other rows keep the
  // request port busy, so the grant cycle of the setup shows in the verdict timing.
  task automatic setup_after_response(bit partner, int lead, output longint distance);
    int q;
    int responder;
    logic [23:0] partner_psn;
    q = 4;
    responder = partner ? 5 : 4;
    drain();
    req(atomic_request(q, 24'h50), V_NEW);
    rsp(ack(q, 24'h50), expect_response(R_IN_ORDER, 1'b1));
    req(read_request(q, 24'h0, 2), V_NEW);
    partner_psn = model().proxy_psn[5];
    if (partner) begin
      rsp(ack(q, 24'h0), expect_response(R_IN_ORDER, 1'b0));
      req(read_request(5, partner_psn, 1), V_NEW);
    end
    drain();
    ring_write(A_SETUP_QP, 16'(q));
    fork
      ring_go();
      begin
        // Start the stream when the SETUP_GO frame enters the ring
        wait (ring_tx.size() > 0);
        for (int k = 0; k < lead + 16; k++) begin
          logic [127:0] duplicate;
          duplicate = make_request(8'(100 + k % 100), 24'h80_0000 + 24'(k), OP_READ, 3'd0, 32'd256, random_address(),
                                   1'b1);
          if (k == lead) plan.both(duplicate, ack(responder, partner ? partner_psn : 24'h0));
          else plan.request(duplicate, V_DUP_READ);
        end
      end
    join
    drain();
    wait_setup_idle();
    drain();
    if (models.size() != 1) fail("more than one setup timing still agrees with the ports");
    distance = model().setup_grant_edge - response_grant[responder];

    // Traffic on QP 4 and QP 5 after the setup
    resend(atomic_request(q, 24'h50), V_DUP_MISS);
    req(read_request(q, 24'h2, 1), V_NEW);
    rsp(ack(q, 24'h2), expect_response(R_IN_ORDER, 1'b1));
    req(read_request(5, partner_psn + 24'd1, 1), V_NEW);
    rsp(ack(5, partner_psn + 24'd1), expect_response(R_IN_ORDER, 1'b1));
    drain();
  endtask

  // Steer the setup to every distance from 1 to 4 after the response
  task automatic hazard_setup_after_response();
    bit hit [2][5];
    int lead;
    foreach (hit[p, d]) hit[p][d] = 1'b0;
    lead = 20;
    for (int partner = 0; partner < 2; partner++)
      for (int target = 1; target <= 4; target++)
        for (int tries = 0; tries < 6 && !hit[partner][target]; tries++) begin
          longint distance;
          setup_after_response(partner, lead, distance);
          $display("hazard: setup of QP 4 granted %0d cycles after a response on QP %0d", distance, 4 + partner);
          if (distance >= 1 && distance <= 4) hit[partner][int'(distance)] = 1'b1;
          lead = lead + int'(distance) - target;
          if (lead < 0) lead = 0;
        end
    for (int partner = 0; partner < 2; partner++)
      for (int d = 1; d <= 4; d++)
        require(hit[partner][d], $sformatf("setup of QP 4 granted %0d cycles after a response on QP %0d", d, 4 + partner));
  endtask

  task automatic test_hazard();
    $display("hazard: two headers on one QP or one context row at every distance from 1 to 7");
    for (int d = 1; d <= 7; d++) begin
      for (int pair = 0; pair < 2; pair++) begin
        hazard_request_request(d, pair);
        hazard_request_response(d, pair);
        hazard_response_response(d, pair);
        hazard_response_request(d, pair);
        hazard_full_window(d, pair);
      end
      $display("hazard: distance %0d done, %0d records checked", d, seen_verdict.sum() + seen_result.sum());
    end
    for (int round = 0; round < 6; round++) hazard_setup_stream(round);
    hazard_setup_after_response();
    require(seen_verdict[V_OVERFLOW] >= 2 && seen_verdict[V_DUP_REPLAY] >= 10, "overflow at distances 1 and 2, replays");
  endtask


  // Two atomics at one PSN, a full lap of the PSN space apart, so both cache entries hold it
  task automatic wrap_cache_twice(int q, bit newer_entry);
    logic [23:0] psn;
    drain();
    // Retire a spare atomic when the second write would otherwise land in the other entry
    if (model().cache_ptr[q] == newer_entry) begin
      psn = model().proxy_psn[q];
      req(atomic_request(q, psn), V_NEW);
      rsp(ack(q, psn), expect_response(R_IN_ORDER, 1'b1));
    end
    drain();
    psn = model().proxy_psn[q] + 24'h33;
    req(atomic_request(q, psn), V_NEW);
    rsp(ack(q, psn), expect_response(R_IN_ORDER, 1'b1));

    // Lap the PSN space with two reads, each past a gap just under 2^23
    req(read_request(q, psn + 24'h7F_FFFF, 1), V_NEW);
    rsp(ack(q, psn + 24'h7F_FFFF), expect_response(R_IN_ORDER, 1'b1));
    req(read_request(q, psn + 24'hFF_FFFF, 1), V_NEW);
    rsp(ack(q, psn + 24'hFF_FFFF), expect_response(R_IN_ORDER, 1'b1));
    req(atomic_request(q, psn, OP_CMP_SWAP), V_NEW);
    rsp(ack(q, psn), expect_response(R_IN_ORDER, 1'b1));
    drain();
    if (!(model().cache[q][0].valid && model().cache[q][1].valid && model().cache[q][0].psn == psn &&
          model().cache[q][1].psn == psn && model().cache_ptr[q] != newer_entry &&
          model().cache[q][0].original != model().cache[q][1].original))
      fail($sformatf("bench: QP %0d cache entries do not both hold PSN 0x%06h with the newer in entry %0d",
                     q, psn, newer_entry));

    // Replay the entry written last, at once and later
    resend(atomic_request(q, psn), V_DUP_REPLAY);
    idle(3);
    resend(atomic_request(q, psn, OP_CMP_SWAP), V_DUP_REPLAY);
    resend(atomic_request(q, psn - 1), V_DUP_MISS);
    drain();
    $display("wrap: QP %0d replays entry %0d of two holding PSN 0x%06h", q, newer_entry, psn);
  endtask

  // Retired slots of a QP that cover a PSN, as the model holds them
  function automatic int retired_covering(int q, logic [23:0] psn);
    int n;
    n = 0;
    for (int j = 1; j <= SLOTS - model().outstanding(q); j++) begin
      int s;
      s = ((model().head[q] - j + WINDOW_MOD) % WINDOW_MOD) % SLOTS;
      if (model().written[q][s] && psn_in_range(psn, model().slots[q][s].start, model().slots[q][s].count)) n++;
    end
    return n;
  endfunction

  // Reads alternate between two PSNs half the space apart, so several retired slots cover each
  task automatic wrap_retired_overlap(int q);
    logic [23:0] base;
    logic [23:0] probe [2];
    bit multi_head [SLOTS];
    int multi;
    drain();
    base = model().proxy_psn[q];
    probe[0] = base;
    probe[1] = base + 24'h80_0000;
    multi = 0;
    for (int s = 0; s < SLOTS; s++) multi_head[s] = 1'b0;
    for (int k = 0; k < 3 * SLOTS + 3; k++) begin
      logic [23:0] psn;
      int extra;
      psn = probe[k % 2];
      // One-hot addresses make a mixed placement visible in every bit
      req(read_request(q, psn, 1, 3'd0, 43'h1 << (k + 6)), V_NEW);
      rsp(ack(q, psn), expect_response(R_IN_ORDER, 1'b1));

      // Leave some newer reads outstanding, away from both probe PSNs
      extra = (k % 4 == 3) ? 1 + (k / 4) % 3 : 0;
      for (int e = 0; e < extra; e++)
        req(read_request(q, psn + 24'h100 + 24'(4 * e), 2, 3'd1, 43'h1 << (k + 6)), V_NEW);
      drain();
      for (int i = 0; i < 2; i++) begin
        if (retired_covering(q, probe[i]) >= 2) begin
          multi++;
          multi_head[model().head[q] % SLOTS] = 1'b1;
        end
        rsp(ack(q, probe[i]), expect_response((retired_covering(q, probe[i]) > 0) ? R_DUPLICATE : R_NO_MATCH, 1'b0));
      end
      complete_outstanding(q);
    end
    $display("wrap: %0d responses on QP %0d covered by two or more retired slots", multi, q);
    require(multi >= 40, "responses covered by several retired slots");
    foreach (multi_head[s]) require(multi_head[s], $sformatf("several retired slots matched with the head at slot %0d", s));
  endtask

  // Steer a read of the given packet count into one lane. Multi-packet reads on the way are
  // answered in order, at their last PSN again and just beyond it.
  task automatic wrap_lane_read(int q, int steps, logic [23:0] count);
    logic [23:0] start;
    logic [23:0] next;
    drain();
    next = model().proxy_psn[q];
    for (int k = 0; k < steps; k++) begin
      int packets;
      logic [2:0] pmtu;
      packets = (16 << (k % 3)) + $urandom_range((16 << (k % 3)) - 1, 0);
      pmtu = 3'($urandom_range(4, 0));
      start = next + 24'($urandom_range(3, 0));
      next = start + 24'(packets);
      req(read_request(q, start, packets, pmtu), V_NEW);
      for (int i = 0; i < packets; i++) rsp(ack(q, start + 24'(i)), expect_response(R_IN_ORDER, i == packets - 1));
      rsp(ack(q, start + 24'(packets - 1)), expect_response(R_DUPLICATE, 1'b0));
      rsp(ack(q, start + 24'(packets)), expect_response(R_NO_MATCH, 1'b0));
    end
    drain();
    if (model().tail[q] % SLOTS != steps % SLOTS) fail($sformatf("bench: QP %0d tail not at slot %0d", q, steps % SLOTS));

    // Answer the long read out of order at its last PSN and beyond, leaving it outstanding
    start = model().proxy_psn[q] + 24'h5;
    req(make_request(8'(q), start, OP_READ, 3'd0, 32'(count) << 8, random_address()), V_NEW);
    rsp(ack(q, start + count - 1), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, start + count), expect_response(R_NO_MATCH, 1'b0));
    rsp(ack(q, start + count - 2), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, start), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, start + 1), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, start + count - 1), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, start + count + 1), expect_response(R_NO_MATCH, 1'b0));
    drain();
    if (model().slots[q][steps % SLOTS].count != count)
      fail($sformatf("bench: QP %0d slot %0d holds count 0x%06h", q, steps % SLOTS, model().slots[q][steps % SLOTS].count));
  endtask

  // New requests far ahead of the last one, after more than 2^23 PSNs of unlogged sends and writes
  task automatic wrap_far_ahead(int q);
    $display("wrap: new requests 2^23 and more PSNs ahead on QP %0d", q);
    qp_setup(q);
    req(atomic_request(q, 24'h00_0000), V_NEW);
    rsp(make_response(8'(q), 24'h00_0000, 8'h00, 64'h1111), expect_response(R_IN_ORDER, 1'b1));
    req(atomic_request(q, 24'h80_0001), V_NEW);
    req(read_request(q, 24'h40_0002, 1), V_NEW);
    req(atomic_request(q, 24'h00_0000), V_NEW);
    rsp(ack(q, 24'h80_0001), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, 24'h40_0002), expect_response(R_IN_ORDER, 1'b1));
    rsp(make_response(8'(q), 24'h00_0000, 8'h00, 64'h2222), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, 24'h00_0000), V_DUP_REPLAY);
    drain();
    check_replay(q, 24'h00_0000, 64'h2222);
  endtask

  // Two retired atomics with one PSN in both cache entries: the one written last is replayed
  task automatic wrap_cache_same_psn(int q);
    $display("wrap: both cache entries of QP %0d hold PSN 5", q);
    qp_setup(q);
    req(atomic_request(q, 24'd5), V_NEW);
    rsp(make_response(8'(q), 24'd5, 8'h00, 64'hAAAA), expect_response(R_IN_ORDER, 1'b1));
    for (int k = 1; k < 4; k++) begin
      req(read_request(q, 24'(k) << 22, 1), V_NEW);
      rsp(ack(q, 24'(k) << 22), expect_response(R_IN_ORDER, 1'b1));
    end
    req(atomic_request(q, 24'd5), V_NEW);
    rsp(make_response(8'(q), 24'd5, 8'h00, 64'hBBBB), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, 24'd5), V_DUP_REPLAY);
    drain();
    check_replay(q, 24'd5, 64'hBBBB);

    // Again with the newest value in entry 0
    req(atomic_request(q, 24'd5), V_NEW);
    rsp(make_response(8'(q), 24'd5, 8'h00, 64'hCCCC), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(q, 24'd5), V_DUP_REPLAY);
    drain();
    check_replay(q, 24'd5, 64'hCCCC);
  endtask

  task automatic test_wrap();
    int q;
    logic [23:0] base;
    logic [42:0] address;
    $display("wrap: PSN wrap through 2^24, gaps from unlogged requests, reads of up to 2^31 bytes");

    // Window across the wrap, after a ring setup
    q = 50;
    qp_setup(q);
    req(read_request(q, 24'hFF_FFFC, 8), V_NEW);
    rsp(ack(q, 24'hFF_FFFC), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'hFF_FFFD), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'h00_0001), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, 24'hFF_FFFE), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'hFF_FFFC), expect_response(R_DUPLICATE, 1'b0));
    rsp(ack(q, 24'hFF_FFFF), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'h00_0000), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'h00_0001), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'h00_0002), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, 24'h00_0003), expect_response(R_IN_ORDER, 1'b1));
    resend(read_request(q, 24'hFF_FFFE, 1), V_DUP_READ);
    req(atomic_request(q, 24'h00_0007), V_NEW);
    rsp(ack(q, 24'h00_0005), expect_response(R_NO_MATCH, 1'b0));
    rsp(ack(q, 24'h00_0007), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, 24'hFF_FFFF), expect_response(R_DUPLICATE, 1'b0));
    resend(atomic_request(q, 24'h00_0007), V_DUP_REPLAY);
    drain();

    // Gaps left by unlogged sends and writes
    q = 51;
    base = model().proxy_psn[q];
    req(read_request(q, base + 3, 2), V_NEW);
    req(read_request(q, base + 9, 1), V_NEW);
    req(atomic_request(q, base + 12), V_NEW);
    rsp(ack(q, base + 1), expect_response(R_NO_MATCH, 1'b0));
    rsp(ack(q, base + 4), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base + 3), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 4), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, base + 6), expect_response(R_NO_MATCH, 1'b0));
    rsp(ack(q, base + 9), expect_response(R_IN_ORDER, 1'b1));
    resend(read_request(q, base + 10, 1), V_DUP_READ);
    rsp(ack(q, base + 12), expect_response(R_IN_ORDER, 1'b1));
    drain();

    // The retry bit decides at any PSN distance
    q = 52;
    base = model().proxy_psn[q];
    req(read_request(q, base + 24'h7F_FFFF, 1), V_NEW);
    resend(read_request(q, base + 24'h7F_FFFF + 24'h80_0001, 1), V_DUP_READ);
    resend(atomic_request(q, base + 24'h7F_FFFF + 24'h80_0001), V_DUP_MISS);
    req(read_request(q, base + 24'h7F_FFFF + 24'h80_0000, 1), V_NEW);
    rsp(ack(q, base + 24'h7F_FFFF), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, base + 24'hFF_FFFF), expect_response(R_IN_ORDER, 1'b1));
    drain();

    // A read of 2^31 - 1 bytes at PMTU 256 covers 2^23 PSNs
    q = 53;
    base = model().proxy_psn[q] + 24'h10;
    address = 43'h123_4567_8900;
    req(make_request(8'(q), base, OP_READ, 3'd0, 32'h7FFF_FFFF, address), V_NEW);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 1), expect_response(R_IN_ORDER, 1'b0));
    rsp(ack(q, base + 24'h40_0000), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base + 24'h7F_FFFF), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base + 24'h80_0000), expect_response(R_NO_MATCH, 1'b0));
    rsp(ack(q, base), expect_response(R_DUPLICATE, 1'b0));
    rsp(ack(q, base - 1), expect_response(R_NO_MATCH, 1'b0));
    req(read_request(q, base + 24'h80_0000, 1), V_NEW);
    rsp(ack(q, base + 24'h80_0000), expect_response(R_OUT_OF_ORDER, 1'b0));
    drain();
    if (model().slots[q][0].count != 24'h80_0000) fail("model: a read of 2^31 - 1 bytes at PMTU 256 must cover 2^23 PSNs");

    // Lengths of exactly 2^31 and just above, and the largest read at every PMTU
    q = 54;
    base = model().proxy_psn[q];
    req(make_request(8'(q), base, OP_READ, 3'd0, 32'h8000_0001, random_address()), V_INVALID);
    req(make_request(8'(q), base, OP_READ, 3'd0, 32'h8000_0000, random_address()), V_NEW);
    rsp(ack(q, base + 24'h7F_FFFF), expect_response(R_OUT_OF_ORDER, 1'b0));
    rsp(ack(q, base + 24'h80_0000), expect_response(R_NO_MATCH, 1'b0));
    for (int code = 1; code <= 4; code++) begin
      logic [23:0] count;
      q = 57 + code;
      base = model().proxy_psn[q] + 24'(code);
      count = 24'h80_0000 >> code;
      req(make_request(8'(q), base, OP_READ, 3'(code), 32'h7FFF_FFFF, random_address()), V_NEW);
      rsp(ack(q, base + count - 1), expect_response(R_OUT_OF_ORDER, 1'b0));
      rsp(ack(q, base + count), expect_response(R_NO_MATCH, 1'b0));
      rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b0));
      req(make_request(8'(q), base + count, OP_READ, 3'(code), 32'd1, random_address()), V_NEW);
      rsp(ack(q, base + count), expect_response(R_OUT_OF_ORDER, 1'b0));
    end
    drain();

    // Placement address wraps modulo 2^43
    q = 55;
    base = model().proxy_psn[q];
    req(read_request(q, base, 4, 3'd4, 43'h7FF_FFFF_F000), V_NEW);
    for (int k = 0; k < 4; k++) rsp(ack(q, base + 24'(k)), expect_response(R_IN_ORDER, k == 3));
    drain();

    // Two retired slots hold the same PSN: the most recent one is matched
    q = 56;
    base = model().proxy_psn[q];
    req(read_request(q, base, 1, 3'd0, 43'h111_0000_0000), V_NEW);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
    req(read_request(q, base + 24'h80_0000, 1, 3'd0, 43'h222_0000_0000), V_NEW);
    rsp(ack(q, base + 24'h80_0000), expect_response(R_IN_ORDER, 1'b1));
    req(read_request(q, base, 1, 3'd0, 43'h333_0000_0000), V_NEW);
    rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, base), expect_response(R_DUPLICATE, 1'b0));
    drain();

    // Retired slots are forgotten at a setup
    qp_setup(q);
    rsp(ack(q, base), expect_response(R_NO_MATCH, 1'b0));
    req(read_request(q, base + 24'h10, 2), V_NEW);
    rsp(ack(q, base + 24'h11), expect_response(R_OUT_OF_ORDER, 1'b0));
    complete_outstanding(q);

    wrap_far_ahead(6);
    wrap_cache_same_psn(7);

    // Slot indices wrap with the window counters
    q = 57;
    for (int k = 0; k < 3 * SLOTS; k++) begin
      base = model().proxy_psn[q];
      req(read_request(q, base, 1), V_NEW);
      req(read_request(q, base + 1, 2), V_NEW);
      rsp(ack(q, base), expect_response(R_IN_ORDER, 1'b1));
      rsp(ack(q, base + 2), expect_response(R_OUT_OF_ORDER, 1'b0));
      rsp(ack(q, base + 1), expect_response(R_IN_ORDER, 1'b0));
      rsp(ack(q, base + 2), expect_response(R_IN_ORDER, 1'b1));
      rsp(ack(q, base), expect_response(R_DUPLICATE, 1'b0));
      drain(0);
    end

    // Replay from two cache entries that hold one PSN, with either entry the newer
    wrap_cache_twice(65, 1'b0);
    wrap_cache_twice(66, 1'b1);
    wrap_cache_twice(65, 1'b1);
    wrap_cache_twice(66, 1'b0);

    // Match retired slots that share a PSN, with the head at every slot
    wrap_retired_overlap(64);

    // Store reads of 2^23 - 1 and 2^23 packets in every lane, which sets every bit of the stored count
    for (int lane = 0; lane < SLOTS; lane++) begin
      wrap_lane_read(200 + lane, lane, 24'h7F_FFFF);
      wrap_lane_read(200 + SLOTS + lane, lane + 1, 24'h80_0000);
    end
    $display("wrap: reads of 2^23 - 1 and 2^23 packets checked in all %0d lanes", SLOTS);
  endtask


  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] words [$];
    longint first_edge;
    longint access_cycles;
    longint send_core;
    longint done_core;
    bit ok;
    frame_t f;
    bit abandoned;
    $display("ring: register map, forwarding, dropped frames, setup, counters");

    ring_access(RING_READ, A_ID, 16'h0, value, send_core, done_core, ok);
    if (!ok || value !== 16'h5254) fail($sformatf("ID reads 0x%04h", value));
    access_cycles = done_core - send_core;
    $display("ring: one access takes %0d clk_core cycles", access_cycles);

    // Reset values at every address
    for (int a = 0; a < 256; a++) ring_read(8'(a), value);
    $display("ring: reset values of all 256 addresses checked");

    // Writes of all ones and all zeros, with read-back
    for (int pass = 0; pass < 2; pass++) begin
      logic [15:0] data;
      data = (pass == 0) ? 16'hFFFF : 16'h0000;
      for (int a = 0; a < 48; a++) if (a != A_SETUP_GO) ring_write(8'(a), data);
      ring_write(8'h80, data);
      ring_write(8'hFF, data);
      for (int a = 0; a < 48; a++) ring_read(8'(a), value);
      ring_read(8'h80, value);
      ring_read(8'hFF, value);
    end
    ring_write(A_CONTROL, 16'h0001);
    ring_write(A_SETUP_GO, 16'hFFFE);
    ring_read(A_SETUP_GO, value);
    ring_read(A_STATUS, value);
    $display("ring: read-back of all-ones and all-zeros writes checked");

    // Forwarding: READ and WRITE lose one hop, done frames pass unchanged
    for (int hop = 1; hop < 64; hop += (hop < 4) ? 1 : 13) begin
      ring_forward_check(RING_READ, 6'(hop), 8'($urandom()), 16'($urandom()));
      ring_forward_check(RING_WRITE, 6'(hop), A_CONTROL, 16'h0000);
    end
    ring_forward_check(RING_READ_DONE, 6'd0, A_CONTROL, 16'h1234);
    ring_forward_check(RING_WRITE_DONE, 6'd0, A_CONTROL, 16'h0000);
    ring_forward_check(RING_WRITE_DONE, 6'd9, A_CONTROL, 16'h0000);
    ring_read(A_CONTROL, value);

    // Two frames back to back are both forwarded
    words = '{ring_header(RING_READ, 6'd2, 8'h31), 16'hA5A5, ring_header(RING_WRITE, 6'd5, 8'h02), 16'h0000};
    ring_push(words, first_edge);
    repeat (8) @(negedge clk_ring);
    if (ring_rx.size() != 2) fail($sformatf("%0d frames forwarded from two back-to-back frames", ring_rx.size()));
    else begin
      f = ring_rx.pop_front();
      if (f.header !== ring_header(RING_READ, 6'd1, 8'h31) || f.data !== 16'hA5A5 || f.edge_index != first_edge + 1)
        fail("first of two back-to-back frames forwarded wrongly");
      f = ring_rx.pop_front();
      if (f.header !== ring_header(RING_WRITE, 6'd4, 8'h02) || f.data !== 16'h0000 || f.edge_index != first_edge + 3)
        fail("second of two back-to-back frames forwarded wrongly");
    end
    ring_read(A_CONTROL, value);

    // Frames that arrive while the node holds an access are dropped
    for (int kind = 0; kind < 4; kind++) begin
      logic [15:0] second;
      case (kind)
        0: second = ring_header(RING_WRITE, 6'd0, A_CONTROL);
        1: second = ring_header(RING_READ, 6'd3, A_ID);
        2: second = ring_header(RING_WRITE_DONE, 6'd0, A_SETUP_QP);
        default: second = ring_header(RING_WRITE, 6'd0, A_SETUP_QP);
      endcase
      words = '{ring_header(RING_READ, 6'd0, A_ID), 16'h0, second, 16'h0BAC};
      ring_push(words, first_edge);
      ring_wait_done(RING_READ, A_ID, 16'h0, 80, ok, f, abandoned);
      if (!ok || f.data !== 16'h5254) fail("access with a second frame arriving behind it failed");
      repeat (12) @(negedge clk_ring);
      if (ring_rx.size() != 0) begin
        f = ring_rx.pop_front();
        fail($sformatf("frame 0x%04h arriving while the node held an access was not dropped: 0x%04h 0x%04h came out",
                       second, f.header, f.data));
        ring_rx.delete();
      end
    end
    ring_read(A_CONTROL, value);
    ring_read(A_SETUP_QP, value);
    $display("ring: forwarding and dropped frames checked");

    // QP setup, also over outstanding requests and cached atomics
    qp_setup(60);
    req(read_request(60, 24'h34_5678, 2), V_NEW);
    resend(read_request(60, 24'h34_5677, 1), V_DUP_READ);
    rsp(ack(60, 24'h34_5678), expect_response(R_IN_ORDER, 1'b0));
    req(atomic_request(60, 24'h34_567A), V_NEW);
    rsp(ack(60, 24'h34_5679), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(60, 24'h34_567A), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(60, 24'h34_567A), V_DUP_REPLAY);
    req(read_request(60, 24'h34_567B, 3), V_NEW);
    drain();
    qp_setup(60);
    resend(atomic_request(60, 24'h34_567A), V_DUP_MISS);
    rsp(ack(60, 24'h34_567B), expect_response(R_NO_MATCH, 1'b0));
    rsp(ack(60, 24'h34_5678), expect_response(R_NO_MATCH, 1'b0));
    req(atomic_request(60, 24'h34_5700), V_NEW);
    rsp(ack(60, 24'h34_5700), expect_response(R_IN_ORDER, 1'b1));
    resend(atomic_request(60, 24'h34_5700), V_DUP_REPLAY);
    drain();
    ring_write(A_SETUP_QP, 16'd61);
    ring_go(16'hFFFE);
    ring_read(A_STATUS, value);
    req(read_request(61, 24'h00_0000, 1), V_NEW);
    rsp(ack(61, 24'h00_0000), expect_response(R_IN_ORDER, 1'b1));
    drain();
    $display("ring: QP setups checked");

    // Counters after known traffic
    ring_write(A_COUNTER_CLEAR, 16'h0001);
    test_retry();
    drain();
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(A_COUNTER + 8'(2 * i), value);
      ring_read(A_COUNTER + 8'(2 * i + 1), value);
    end
    for (int i = 0; i < COUNTERS; i++) $display("ring: counter %0d = %0d", i, model().counter[i]);
    require(model().counter[C_REQ_OVERFLOW] > 0 && model().counter[C_ATOMIC_REPLAY] > 0 && model().counter[C_RSP_NO_MATCH] > 0,
            "every counter incremented before it is read");

    // Counting stops while CONTROL bit 0 is low
    ring_write(A_CONTROL, 16'hFFFE);
    req(read_request(62, model().proxy_psn[62], 1), V_NEW);
    rsp(ack(62, model().proxy_psn[62] + 24'd5), expect_response(R_NO_MATCH, 1'b0));
    drain();
    for (int i = 0; i < COUNTERS; i++) ring_read(A_COUNTER + 8'(2 * i), value);
    ring_write(A_CONTROL, 16'h0001);
    rsp(ack(62, model().proxy_psn[62] - 1), expect_response(R_IN_ORDER, 1'b1));
    drain();
    for (int i = 0; i < COUNTERS; i++) ring_read(A_COUNTER + 8'(2 * i), value);
    ring_write(A_COUNTER_CLEAR, 16'hFFFE);
    ring_read(A_COUNTER + 8'(2 * C_RSP_IN_ORDER), value);
    if (value == 16'h0) fail("COUNTER_CLEAR with bit 0 low cleared the counters");
    ring_write(A_COUNTER_CLEAR, 16'h0001);
    for (int i = 0; i < COUNTERS; i++) ring_read(A_COUNTER + 8'(2 * i), value);

    // COUNTER_HI returns the snapshot taken by the last COUNTER_LO read. The in-order responses of
    // one read of 65,544 packets carry RSP_IN_ORDER across the 16-bit boundary, and the read retires.
    begin
      longint packets;
      logic [23:0] start;
      packets = 65544;
      start = model().proxy_psn[63];
      $display("ring: read of %0d packets on QP 63, streamed in order", packets);
      req(make_request(8'd63, start, OP_READ, 3'd0, 32'(packets * 256), 43'h7F0_0000_0000), V_NEW);
      drain();
      traffic = new(PROFILE_STREAM);
      traffic.model = model();
      traffic.stream_qp = 8'd63;
      traffic.stream_psn = start;
      traffic.stream_left = packets;
      traffic.stream_budget = 65000 - longint'(model().counter[C_RSP_IN_ORDER]);
      traffic_enable = 1'b1;
      while (traffic.stream_budget > 0) @(negedge clk_core);
      traffic_enable = 1'b0;
      drain();
      ring_read(A_COUNTER + 8'(2 * C_RSP_IN_ORDER), value);
      if (value !== 16'(65000)) fail($sformatf("RSP_IN_ORDER LO reads %0d, expected 65000", value));
      traffic.stream_budget = traffic.stream_left;
      traffic_enable = 1'b1;
      while (traffic.stream_left > 0) @(negedge clk_core);
      traffic_enable = 1'b0;
      drain();
      ring_read(A_COUNTER + 8'(2 * C_RSP_IN_ORDER + 1), value);
      if (value !== 16'h0) fail($sformatf("RSP_IN_ORDER HI reads 0x%04h, the snapshot taken below 65536 was 0", value));
      ring_read(A_COUNTER + 8'(2 * C_RSP_IN_ORDER), value);
      ring_read(A_COUNTER + 8'(2 * C_RSP_IN_ORDER + 1), value);
      if (value !== 16'h1) fail($sformatf("RSP_IN_ORDER HI reads 0x%04h after a LO read above 65536", value));
      if (model().outstanding(63) != 0) fail("model: the long read did not retire");
      rsp(ack(63, start + 24'(packets - 1)), expect_response(R_DUPLICATE, 1'b0));
      drain();
      $display("ring: RSP_IN_ORDER reached %0d, snapshot checked, long read retired", model().counter[C_RSP_IN_ORDER]);
    end

    // Carry RSP_NO_MATCH past 65,536 after a COUNTER_LO read, which must leave COUNTER_HI at the old snapshot
    begin
      longint budget;
      ring_read(A_COUNTER + 8'(2 * C_RSP_NO_MATCH), value);
      budget = 65536 + 24 - longint'(model().counter[C_RSP_NO_MATCH]);
      for (int s = 0; s < SLOTS; s++) if (model().written[64][s]) fail("bench: QP 64 has a written slot");
      $display("ring: %0d unmatched responses on QP 64", budget);
      traffic = new(PROFILE_UNMATCHED);
      traffic.model = model();
      traffic.stream_qp = 8'd64;
      traffic.stream_budget = budget;
      traffic_enable = 1'b1;
      while (traffic.stream_budget > 0) @(negedge clk_core);
      traffic_enable = 1'b0;
      drain();
      if (model().counter[C_RSP_NO_MATCH] < 32'h1_0000) fail("bench: RSP_NO_MATCH stayed below 65536");
      ring_read(A_COUNTER + 8'(2 * C_RSP_NO_MATCH + 1), value);
      if (value !== 16'h0) fail($sformatf("RSP_NO_MATCH HI reads 0x%04h, the snapshot taken below 65536 was 0", value));
      ring_read(A_COUNTER + 8'(2 * C_RSP_NO_MATCH), value);
      ring_read(A_COUNTER + 8'(2 * C_RSP_NO_MATCH + 1), value);
      if (value !== 16'h1) fail($sformatf("RSP_NO_MATCH HI reads 0x%04h after a LO read above 65536", value));
      ring_read(A_COUNTER + 8'(2 * C_RSP_IN_ORDER + 1), value);
      if (value !== 16'h1) fail($sformatf("RSP_IN_ORDER HI reads 0x%04h before the core reset", value));
    end

    // Reset the core and read every COUNTER_HI before any COUNTER_LO
    $display("ring: core reset with the RSP_IN_ORDER and RSP_NO_MATCH snapshots at 1");
    core_reset_traffic();
    wait_ready();
    for (int i = COUNTERS - 1; i >= 0; i--) begin
      ring_read(A_COUNTER + 8'(2 * i + 1), value);
      if (value !== 16'h0) fail($sformatf("COUNTER_HI %0d reads 0x%04h after a core reset", i, value));
    end
    for (int i = 0; i < COUNTERS; i++) ring_read(A_COUNTER + 8'(2 * i), value);
    ring_read(A_COUNTER + 8'(2 * C_RSP_NO_MATCH + 1), value);
    req(read_request(64, 24'h0, 1), V_NEW);
    rsp(ack(64, 24'h0), expect_response(R_IN_ORDER, 1'b1));
    drain();
    $display("ring: COUNTER_HI snapshots cleared by the core reset");
  endtask


  // Continuous register reads, each waiting out any core reset
  task automatic ring_id_loop();
    ring_loop_running = 1'b1;
    while (!ring_stop) begin
      logic [15:0] value;
      longint send_core;
      longint done_core;
      bit ok;
      bit reset_during;
      longint resets_before;
      resets_before = resets_seen;
      reset_during = !rst_core_n;
      ring_access(RING_READ, ($urandom_range(1, 0) == 0) ? A_ID : A_CONTROL, 16'h0, value, send_core, done_core, ok, 400);
      // Accesses are served from the synchronizer release, well before the initialization ends
      if (ok && reset_during) begin
        served_before_ready++;
        if (core_ready_edge >= 0)
          fail("a register read waiting out a core reset was served only after the initialization");
      end
      if (!ok) fail("a register read was lost around a core reset");
      else if (value !== 16'h5254 && value !== 16'h0001) fail($sformatf("register read 0x%04h around a core reset", value));
    end
    ring_loop_running = 1'b0;
  endtask

  // Read back SETUP_QP after a core reset hit the crossing of its write
  task automatic core_reset_in_write(int offset, logic [15:0] data);
    logic [15:0] words [$];
    longint first_edge;
    frame_t f;
    bit ok;
    bit abandoned;
    real assert_time;
    real release_time;
    real done_time;
    real data_time;
    logic [15:0] value;
    logic [15:0] held;
    held = data & 16'h00FF;
    words = '{ring_header(RING_WRITE, 6'd0, A_SETUP_QP), data};
    ring_push(words, first_edge);
    while (ring_cycle < first_edge) @(negedge clk_ring);
    data_time = $realtime + RING_PERIOD_NS / 2.0;
    repeat (offset) @(posedge clk_core);
    #(period_ns * random_fraction());
    assert_time = $realtime;
    fork
      assert_core_reset(period_ns * 4);
    join_none
    ring_wait_done(RING_WRITE, A_SETUP_QP, data, 400, ok, f, abandoned);
    done_time = f.arrival;
    release_time = assert_time + period_ns * 4;
    if (!ok) begin
      fail($sformatf("write crossing hit by a core reset %0d cycles in never completed", offset));
      return;
    end
    wait_ready();
    shadow_known = 1'b0;
    ring_read(A_SETUP_QP, value);
    shadow_known = 1'b1;
    // A reset that starts before the data word can have crossed leaves the write to be done after it
    if (assert_time < data_time + period_ns) begin
      write_after_reset++;
      if (value !== held)
        fail($sformatf("SETUP_QP 0x%04h: a write whose frame ended after the core reset began (offset %0d) was lost, expected 0x%04h",
                       value, offset, held));
    end else if (done_time < assert_time - 3.0 * RING_PERIOD_NS) write_before_reset++;
    else if (done_time > release_time + 4.0 * RING_PERIOD_NS) write_after_reset++;
    else write_either++;
    if (done_time < assert_time - 3.0 * RING_PERIOD_NS) begin
      if (value !== 16'h0) fail($sformatf("SETUP_QP 0x%04h: a write done before the core reset survived it", value));
    end else if (done_time > release_time + 4.0 * RING_PERIOD_NS) begin
      if (value !== held)
        fail($sformatf("SETUP_QP 0x%04h: the write waiting out a core reset (offset %0d) was not performed, expected 0x%04h",
                       value, offset, held));
    end else if (value !== 16'h0 && value !== held) begin
      fail($sformatf("SETUP_QP 0x%04h after a core reset at the end of its write 0x%04h", value, data));
    end
    shadow_setup_qp = value;
    shadow_control = 16'h0001;
  endtask

  // Ring reset inside the crossing of a write, then an access in the first ring cycle after it ends
  task automatic ring_reset_in_write(int offset, logic [15:0] data, logic [15:0] previous);
    logic [15:0] words [$];
    longint first_edge;
    frame_t f;
    bit ok;
    bit abandoned;
    logic [15:0] value;
    bit done_before;
    words = '{ring_header(RING_WRITE, 6'd0, A_SETUP_QP), data};
    ring_push(words, first_edge);
    while (ring_cycle < first_edge + offset) @(negedge clk_ring);
    #(RING_PERIOD_NS * random_fraction());
    fork
      assert_ring_reset(RING_PERIOD_NS * 4);
    join_none
    #0.01;
    done_before = 1'b0;
    if (ring_rx.size() > 0) begin
      f = ring_rx.pop_front();
      done_before = f.header === ring_header(RING_WRITE_DONE, 6'd0, A_SETUP_QP);
      if (!done_before) fail("unexpected ring frame before a ring reset");
    end
    ring_after_reset();
    words = '{ring_header(RING_READ, 6'd0, A_SETUP_QP), 16'h0};
    ring_push(words, first_edge);
    if (first_edge != ring_release_edge + 2)
      fail($sformatf("bench: first access after the ring reset at edge %0d, release edge %0d", first_edge, ring_release_edge));
    ring_wait_done(RING_READ, A_SETUP_QP, 16'h0, 120, ok, f, abandoned);
    if (!ok) begin
      fail($sformatf("no READ_DONE for an access in the first ring cycle after a ring reset (offset %0d)", offset));
      return;
    end
    value = f.data;
    if (done_before) ring_done_before++;
    else if (value === (data & 16'h00FF)) ring_abandoned_kept++;
    else ring_abandoned_lost++;
    if (done_before && value !== (data & 16'h00FF))
      fail($sformatf("SETUP_QP 0x%04h after a completed write of 0x%04h", value, data));
    if (!done_before && value !== (data & 16'h00FF) && value !== (previous & 16'h00FF))
      fail($sformatf("SETUP_QP 0x%04h after an abandoned write of 0x%04h over 0x%04h", value, data, previous));
    if (!done_before) ring_write(A_SETUP_QP, data);
    shadow_setup_qp = data & 16'h00FF;
    ring_read(A_SETUP_QP, value);
  endtask

  // Core reset inside the crossing of SETUP_GO, then traffic on that QP
  task automatic core_reset_in_go(int offset, int q, logic [23:0] psn);
    logic [15:0] words [$];
    longint first_edge;
    frame_t f;
    bit ok;
    bit abandoned;
    ring_write(A_SETUP_QP, 16'(q));
    setup_activity = 1'b1;
    words = '{ring_header(RING_WRITE, 6'd0, A_SETUP_GO), 16'h0001};
    ring_push(words, first_edge);
    while (ring_cycle < first_edge) @(negedge clk_ring);
    repeat (offset) @(posedge clk_core);
    #(period_ns * random_fraction());
    fork
      assert_core_reset(period_ns * 4);
    join_none
    ring_wait_done(RING_WRITE, A_SETUP_GO, 16'h0001, 400, ok, f, abandoned);
    if (!ok) fail($sformatf("SETUP_GO hit by a core reset %0d cycles in never completed", offset));
    shadow_setup_qp = 16'h0;
    shadow_control = 16'h0001;
    wait_ready();
    wait_setup_idle();
    // The QP's window is empty, whichever side of the reset the setup fell on
    req(read_request(q, 24'h0, 1), V_NEW);
    req(read_request(q, psn, 1), V_NEW);
    rsp(ack(q, 24'h0), expect_response(R_IN_ORDER, 1'b1));
    rsp(ack(q, psn), expect_response(R_IN_ORDER, 1'b1));
    req(read_request(0, 24'h0, 1), V_NEW);
    rsp(ack(0, 24'h0), expect_response(R_IN_ORDER, 1'b1));
    drain();
  endtask

  // Hold a header on each port through the reset, so both are taken in the first ready cycle
  task automatic present_during_reset(logic [127:0] request, logic [127:0] response);
    @(posedge clk_core);
    #0.01;
    if (rst_core_n) begin
      fail("bench: reset released before the headers were presented");
      return;
    end
    plan.cycles.delete();
    req_busy = 1'b1;
    req_hold = request;
    req_hold_outcome = -1;
    rsp_busy = 1'b1;
    rsp_hold = response;
    rsp_hold_outcome = -1;
  endtask

  task automatic test_reset();
    longint crossing;
    int ring_crossing;
    logic [15:0] value;
    longint send_core;
    longint done_core;
    bit ok;
    longint first_edge;
    frame_t f;
    bit abandoned;
    $display("reset: each reset alone and together, in traffic and in every cycle of a crossing");

    ring_access(RING_READ, A_ID, 16'h0, value, send_core, done_core, ok);
    crossing = done_core - send_core;
    ring_crossing = int'((real'(crossing) * period_ns) / RING_PERIOD_NS) + 2;
    $display("reset: a ring access crosses in %0d clk_core cycles, about %0d ring cycles", crossing, ring_crossing);

    // Core reset alone in traffic, ring reads waiting it out, headers presented in the first ready cycle
    traffic = new(PROFILE_RANDOM);
    traffic.model = model();
    traffic_enable = 1'b1;
    sink_mode = 1;
    sink_pct = 75;
    fork
      ring_id_loop();
    join_none
    for (int i = 0; i < 6; i++) begin
      cycles($urandom_range(400, 100));
      $display("reset: core reset %0d in traffic", i);
      traffic_enable = 1'b0;
      fork
        core_reset_traffic((i % 2 == 0) ? 0 : $urandom_range(20, 1));
      join_none
      @(negedge rst_core_n);
      present_during_reset(read_request(traffic.hot[i % 8], 24'h0, 1), ack(traffic.hot[(i + 1) % 8], 24'h0));
      wait_ready();
      traffic_enable = 1'b1;
    end
    cycles(200);
    stop_ring_loop();
    $display("reset: %0d register reads waited out a core reset", served_before_ready);
    require(first_cycle_req >= 6 && first_cycle_rsp >= 6, "headers on both ports in the first cycle after each core reset");
    require(pt_checked_in_reset >= 36, "pass-through bits compared while the core reset or its synchronizer held the core");

    // Ring reset alone in traffic, then a register access in its first cycle
    for (int i = 0; i < 6; i++) begin
      $display("reset: ring reset %0d in traffic", i);
      fork
        ring_reset_now((i % 2 == 0) ? 0 : $urandom_range(6, 1));
      join_none
      #(RING_PERIOD_NS * 2);
      // Words sent while the ring reset is asserted are never taken
      ring_tx.push_back(ring_header(RING_READ, 6'd0, A_ID));
      ring_tx.push_back(16'h0);
      ring_after_reset();
      if (ring_rx.size() != 0) fail("a frame came out of the node after words sent during its reset");
      ring_read(A_STATUS, value);
      cycles($urandom_range(300, 50));
    end

    // Both resets at their minimum lengths, together and in either order
    for (int i = 0; i < 6; i++) begin
      $display("reset: core and ring reset together, order %0d", i % 3);
      case (i % 3)
        0: fork
          core_reset_traffic();
          ring_reset_now();
        join
        1: begin
          fork
            core_reset_traffic();
          join_none
          #(period_ns * 2.5);
          ring_reset_now();
        end
        default: begin
          fork
            ring_reset_now();
          join_none
          #(RING_PERIOD_NS * 1.5);
          core_reset_traffic();
        end
      endcase
      ring_after_reset();
      if (ring_rx.size() != 0) fail("a frame came out of the node after words sent during its reset");
      ring_read(A_STATUS, value, 1'b0);
      wait_ready();
      ring_read(A_ID, value);
      cycles($urandom_range(200, 50));
    end

    // Random start states
    for (int i = 0; i < 6; i++) begin
      int kind;
      kind = $urandom_range(2, 0);
      sink_pct = $urandom_range(100, 30);
      cycles($urandom_range(600, 30));
      $display("reset: random start state %0d, kind %0d", i, kind);
      if (kind != 1) core_reset_traffic($urandom_range(8, 0));
      if (kind != 0) ring_reset_now($urandom_range(3, 0));
      ring_after_reset();
      if (ring_rx.size() != 0) fail("a frame came out of the node after words sent during its reset");
      wait_ready();
      ring_read(A_ID, value);
    end
    traffic_enable = 1'b0;
    drain();
    sink_mode = 0;
    shadow_setup_qp = 16'h0;
    shadow_control = 16'h0001;

    // Core reset in every cycle of a register write crossing
    for (int offset = 0; offset <= crossing + 16; offset++) begin
      core_reset_in_write(offset, 16'h1080 + 16'(offset));
      req(read_request(offset, 24'h0, 1), V_NEW);
      rsp(ack(offset, 24'h0), expect_response(R_IN_ORDER, 1'b1));
      drain();
    end
    $display("reset: core reset in each of %0d cycles of a write crossing and after it: %0d done before it, %0d after it, %0d at its edge",
             crossing + 17, write_before_reset, write_after_reset, write_either);
    require(write_before_reset > 0 && write_after_reset > 0, "core resets both before and after the core served a write");

    // Ring reset in every ring cycle of a register write crossing
    begin
      logic [15:0] previous;
      ring_read(A_SETUP_QP, previous);
      for (int offset = 0; offset <= ring_crossing + 1; offset++) begin
        logic [15:0] data;
        data = 16'h0040 + 16'(offset);
        ring_reset_in_write(offset, data, previous);
        previous = data;
      end
    end
    $display("reset: ring reset in each of %0d ring cycles of a write crossing checked: %0d done before it, %0d abandoned but performed, %0d abandoned before the core",
             ring_crossing + 2, ring_done_before, ring_abandoned_kept, ring_abandoned_lost);
    require(ring_done_before > 0 && ring_abandoned_kept > 0, "ring resets before and after the done frame");

    // Core reset in every cycle of a SETUP_GO crossing, then traffic on that QP
    for (int offset = 0; offset <= crossing + 6; offset++)
      core_reset_in_go(offset, 70 + offset, 24'h12_3400 + 24'(offset));
    $display("reset: core reset in each of %0d cycles of a setup crossing checked", crossing + 7);

    // Setup written during the initialization waits for it. A request held on the port is taken in
    // the first ready cycle, in which the setup is granted, so its grant waits out the two-cycle
    // request block after a setup and a setup done during the initialization shows in its timing.
    core_reset_now();
    ring_write(A_SETUP_QP, 16'd90);
    ring_go();
    if (core_ready_edge >= 0) fail("bench: SETUP_GO finished after the initialization, so it did not wait for it");
    ring_read(A_STATUS, value);
    req(read_request(90, 24'h65_4321, 1), V_NEW);
    wait_ready();
    wait_setup_idle();
    rsp(ack(90, 24'h65_4321), expect_response(R_IN_ORDER, 1'b1));
    drain();
    require(resets_seen >= 60, "core resets");
  endtask


  int watchdog_us;

  initial begin : main
    rrt_ref_model first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    activity_probes = $test$plusargs("activity");
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) seen_verdict[i] = 0;
    for (int i = 0; i < 4; i++) seen_result[i] = 0;
    for (int q = 0; q < QPS; q++) begin
      taken_verdict[q] = '0;
      response_grant[q] = -1;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      snapshot_min[i] = 32'h0;
      snapshot_max[i] = 32'h0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      dsc_ready_history[i] = 1'b0;
      rpl_ready_history[i] = 1'b0;
    end
    for (int s = 0; s < 3; s++) pt_stage[s] = '0;
    for (int c = 0; c < HISTORY; c++) for (int i = 0; i < COUNTERS; i++) counter_history[c][i] = 32'h0;
    first = new();
    models.push_back(first);

    // Ports at time zero, both resets asserted
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    s_req_tvalid = 1'b0;
    s_req_tdata = '0;
    s_rsp_tvalid = 1'b0;
    s_rsp_tdata = '0;
    m_dsc_tready = 1'b1;
    m_rpl_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    pt_in = random576();
    scan_in = 16'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("bench: test %s, seed %0d, clk_core period %0.3f ns, clk_ring period %0.1f ns, SLOTS %0d",
             test_name, seed, period_ns, RING_PERIOD_NS, SLOTS);

    case (test_name)
      "reset": watchdog_us = 400;
      "ring": watchdog_us = 400;
      "hazard": watchdog_us = 200;
      default: watchdog_us = 100;
    endcase
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: test still running after %0d us", watchdog_us));
        $finish;
      end
    join_none

    started = 1'b1;
    repeat (6) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.4);
    rst_ring_n = 1'b1;
    wait_ready();
    $display("bench: reset released, initialization finished at cycle %0d", cycle);
    if (activity_probes && (rrt_activity_pkg::lane_rams != SLOTS || rrt_activity_pkg::other_rams != 2 ||
                            rrt_activity_pkg::ring_nodes != 1))
      fail($sformatf("bench: probes found %0d lane RAMs, %0d other RAMs and %0d ring nodes, expected %0d, 2 and 1",
                     rrt_activity_pkg::lane_rams, rrt_activity_pkg::other_rams, rrt_activity_pkg::ring_nodes, SLOTS));

    case (test_name)
      "sustained": test_sustained();
      "virus": test_virus();
      "retry": test_retry();
      "hazard": test_hazard();
      "backpressure": test_backpressure();
      "wrap": test_wrap();
      "reset": test_reset();
      "ring": test_ring();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    drain(12);
    if (ring_rx.size() != 0) fail($sformatf("%0d ring frames nobody asked for", ring_rx.size()));
    if (m_dsc_tvalid || m_rpl_tvalid) fail("a record is offered after every header has been answered");
    require(pt_checked > 1000, "pass-through comparisons");
    if (activity_probes) begin
      require(lane_reads_checked > 0, "lane RAM reads compared with the records");
      $display("bench: lane RAMs read %0d and written %0d times in %0d checks, each as the taken records allow",
               lane_reads_checked, lane_writes_checked, lane_checks);
      $display("bench: ring hold check over %0d register accesses", rrt_activity_pkg::ring_requests);
      if (rrt_activity_pkg::ring_errors > 0)
        fail($sformatf("ring node access fields changed %0d times while access_req was high", rrt_activity_pkg::ring_errors));
    end else begin
      $display("bench: lane RAM access and ring hold checks not run, their probes are not bound in this build");
    end
    $display("bench: %0d cycles, %0d verdicts, %0d descriptors, %0d directed outcomes, %0d uncontended latencies, %0d pass-through cycles",
             cycle, seen_verdict.sum(), seen_result.sum(), directed_checked, uncontended_checked, pt_checked);
    $display("bench: verdicts NEW %0d OVERFLOW %0d INVALID %0d DUP_READ %0d PENDING %0d REPLAY %0d MISS %0d",
             seen_verdict[0], seen_verdict[1], seen_verdict[2], seen_verdict[3], seen_verdict[4], seen_verdict[5],
             seen_verdict[6]);
    $display("bench: results IN_ORDER %0d OUT_OF_ORDER %0d DUPLICATE %0d NO_MATCH %0d, retired %0d (atomic %0d)",
             seen_result[0], seen_result[1], seen_result[2], seen_result[3], seen_retire, seen_atomic_retire);
    $display("bench: largest latency descriptor %0d verdict %0d cycles, ring accesses %0d (longest %0d cycles)",
             max_dsc_latency, max_rpl_latency, ring_accesses, ring_access_cycles_max);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
