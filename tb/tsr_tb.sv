module tsr_tb;
  import tsr_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] A_ID              = 12'h000;
  localparam logic [11:0] A_STATUS          = 12'h004;
  localparam logic [11:0] A_KEY_COMMIT      = 12'h008;
  localparam logic [11:0] A_KEY_DATA        = 12'h020;
  localparam logic [11:0] A_CTRL            = 12'h100;
  localparam logic [11:0] A_LAT_AUTH        = 12'h104;
  localparam logic [11:0] A_LAT_PLAIN       = 12'h108;
  localparam logic [11:0] A_LAT_PTP         = 12'h10C;
  localparam logic [11:0] A_NTP_CFG         = 12'h110;
  localparam logic [11:0] A_NTP_ROOT_DELAY  = 12'h114;
  localparam logic [11:0] A_NTP_ROOT_DISP   = 12'h118;
  localparam logic [11:0] A_NTP_REFID       = 12'h11C;
  localparam logic [11:0] A_NTP_REF_SEC     = 12'h120;
  localparam logic [11:0] A_NTP_REF_FRAC    = 12'h124;
  localparam logic [11:0] A_NTP_SEC_OFFSET  = 12'h128;
  localparam logic [11:0] A_PTP_CLOCK_ID_HI = 12'h130;
  localparam logic [11:0] A_PTP_CLOCK_ID_LO = 12'h134;
  localparam logic [11:0] A_PTP_CFG         = 12'h138;
  localparam logic [11:0] A_LIM_INTERVAL    = 12'h140;
  localparam logic [11:0] A_LIM_TOLERANCE   = 12'h144;
  localparam logic [11:0] A_LIM_PRESCALE    = 12'h148;
  localparam logic [11:0] A_LIM_SEED        = 12'h14C;
  localparam logic [11:0] A_ADDEND_NS       = 12'h180;
  localparam logic [11:0] A_ADDEND_FRAC     = 12'h184;
  localparam logic [11:0] A_SET_SEC_HI      = 12'h188;
  localparam logic [11:0] A_SET_SEC_LO      = 12'h18C;
  localparam logic [11:0] A_SET_NS          = 12'h190;
  localparam logic [11:0] A_STEP_SEC        = 12'h194;
  localparam logic [11:0] A_STEP_NS         = 12'h198;
  localparam logic [11:0] A_TIME_CMD        = 12'h19C;
  localparam logic [11:0] A_SNAP_SEC_HI     = 12'h1A0;
  localparam logic [11:0] A_SNAP_SEC_LO     = 12'h1A4;
  localparam logic [11:0] A_SNAP_NS         = 12'h1A8;
  localparam logic [11:0] A_PPS_CTRL        = 12'h1C0;
  localparam logic [11:0] A_PPS_CAPT_SEC_HI = 12'h1C4;
  localparam logic [11:0] A_PPS_CAPT_SEC_LO = 12'h1C8;
  localparam logic [11:0] A_PPS_CAPT_NS     = 12'h1CC;
  localparam logic [11:0] A_PPS_COUNT       = 12'h1D0;
  localparam logic [11:0] A_MAC_HI          = 12'h200;
  localparam logic [11:0] A_MAC_LO          = 12'h204;
  localparam logic [11:0] A_IPV4            = 12'h208;
  localparam logic [11:0] A_LINK_SPEED      = 12'h20C;
  localparam logic [11:0] A_EGRESS_LAT      = 12'h210;
  localparam logic [11:0] A_INGRESS_LAT     = 12'h214;
  localparam logic [11:0] A_COUNTERS        = 12'h240;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  localparam int OUT_DROPS = (1 << OUT_SLOT) | (1 << OUT_RATE) | (1 << OUT_KEY) | (1 << OUT_AUTH) |
                             (1 << OUT_BUSY) | (1 << OUT_LAUNCH) | (1 << OUT_FLUSH);
  localparam int OUT_ADMITTED = (1 << OUT_REPLY) | (1 << OUT_AUTH) | (1 << OUT_LAUNCH) | (1 << OUT_FLUSH);

  // RUN SETTINGS
  string  test_name = "workload";
  real    core_period = 7.518;
  real    fabric_period = 10.0;
  int     seed = 1;
  longint watchdog_cycles = 2000000;

  // CLOCKS
  logic   clk_core = 1'b0;
  logic   clk_fabric = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // DUT SIGNALS
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic [31:0] rx_tdata[2];
  logic [3:0]  rx_tkeep[2];
  logic        rx_tvalid[2];
  logic        rx_tlast[2];
  logic        rx_tuser[2];
  logic        rx_sof[2];
  wire         rx_tready[2];
  wire  [31:0] tx_tdata[2];
  wire  [3:0]  tx_tkeep[2];
  wire         tx_tvalid[2];
  wire         tx_tlast[2];
  wire         tx_sof[2];
  logic        tx_tready[2];
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_data_phase = 1'b0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        pps_in = 1'b0;
  wire  [47:0] tod_sec;
  wire  [29:0] tod_nsec;
  wire         tod_valid;
  wire         tod_pps;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  tsr dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .mac0_rx_tdata  (rx_tdata[0]),
    .mac0_rx_tkeep  (rx_tkeep[0]),
    .mac0_rx_tvalid (rx_tvalid[0]),
    .mac0_rx_tready (rx_tready[0]),
    .mac0_rx_tlast  (rx_tlast[0]),
    .mac0_rx_tuser  (rx_tuser[0]),
    .mac0_rx_sof    (rx_sof[0]),
    .mac0_tx_tdata  (tx_tdata[0]),
    .mac0_tx_tkeep  (tx_tkeep[0]),
    .mac0_tx_tvalid (tx_tvalid[0]),
    .mac0_tx_tready (tx_tready[0]),
    .mac0_tx_tlast  (tx_tlast[0]),
    .mac0_tx_sof    (tx_sof[0]),
    .mac1_rx_tdata  (rx_tdata[1]),
    .mac1_rx_tkeep  (rx_tkeep[1]),
    .mac1_rx_tvalid (rx_tvalid[1]),
    .mac1_rx_tready (rx_tready[1]),
    .mac1_rx_tlast  (rx_tlast[1]),
    .mac1_rx_tuser  (rx_tuser[1]),
    .mac1_rx_sof    (rx_sof[1]),
    .mac1_tx_tdata  (tx_tdata[1]),
    .mac1_tx_tkeep  (tx_tkeep[1]),
    .mac1_tx_tvalid (tx_tvalid[1]),
    .mac1_tx_tready (tx_tready[1]),
    .mac1_tx_tlast  (tx_tlast[1]),
    .mac1_tx_sof    (tx_sof[1]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .pps_in         (pps_in),
    .tod_sec        (tod_sec),
    .tod_nsec       (tod_nsec),
    .tod_valid      (tod_valid),
    .tod_pps        (tod_pps),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FRAME RECORDS

  class rx_item;
    int           id;
    int           port;
    bytes_t       data;
    bit           tuser;
    tsr_request   request;
    longint       start;
    int           lead;
    longint       pace_q16;
    bit           jitter;
    int           tail_gap;
    bit           no_sof;
    bit           strobed;
    bit           lost;
    bit           interrupted;
    bit           done;
    int           beat;
    longint       t0_q16;
    longint       hold_until;
    longint       c_sof;
    longint       c_first;
    longint       c_dport;
    logic [31:0]  lookup_ctrl;   // CTRL at the beat of the UDP destination port
    longint       c_key;
    longint       c_last;
    int           kind;
    int           mask;
    int           force_mask;
    bit           limiter_checked;
    bit           limiter_pass;
    logic [127:0] fetch_key;
    logic [127:0] fetch_k1;
    bit           key_known;
    logic [31:0]  header[6];   // header registers sampled after the last beat
    bit           replied;
    bit           resolved;
    longint       launch;
    longint       e_lo;
    longint       e_hi;
    longint       admit_last;
    longint       wire_time;
    int           admit;
    int           latency;
    bit           use_sign_key;
    bit           no_room;     // finds no free reply slot or scheduler entry at its decision
    bytes_t       reply;

    function new();
      id = 0;
      port = 0;
      tuser = 1'b0;
      request = null;
      start = 0;
      lead = 1;
      pace_q16 = 65536;
      jitter = 1'b0;
      tail_gap = 0;
      no_sof = 1'b0;
      strobed = 1'b0;
      lost = 1'b0;
      interrupted = 1'b0;
      done = 1'b0;
      beat = 0;
      t0_q16 = 0;
      hold_until = -1;
      c_sof = -1;
      c_first = -1;
      c_dport = -1;
      lookup_ctrl = 32'hFFFFFFFF;
      c_key = -1;
      c_last = -1;
      kind = KIND_NONE;
      mask = 0;
      force_mask = -1;
      limiter_checked = 1'b0;
      limiter_pass = 1'b0;
      fetch_key = 0;
      fetch_k1 = 0;
      key_known = 1'b0;
      for (int r = 0; r < 6; r++) header[r] = 32'h0;
      replied = 1'b0;
      resolved = 1'b0;
      launch = -1;
      e_lo = 0;
      e_hi = 0;
      admit_last = 0;
      wire_time = 0;
      admit = 0;
      latency = 0;
      use_sign_key = 1'b0;
      no_room = 1'b0;
    endfunction
  endclass

  // Frames waiting at the MAC; kept in a class so that adding one is a call, not a copy
  class frame_source;
    rx_item waiting[2][$];
    int     next_id = 1;
    int     lead[2];
    longint pace[2];
    bit     jitter[2];

    function rx_item add(int port, bytes_t data, bit tuser, tsr_request request, longint start);
      rx_item item = new;
      item.id = next_id++;
      item.port = port;
      item.data = data;
      item.tuser = tuser;
      item.request = request;
      item.start = start;
      item.lead = lead[port];
      item.pace_q16 = pace[port];
      item.jitter = jitter[port];
      waiting[port].push_back(item);
      return item;
    endfunction

    function int kind_of(rx_item item, tsr_config configuration);
      bit early;
      bit late_ok;
      return tsr_frames::classify(item.data, item.tuser, configuration, item.port, early, late_ok);
    endfunction
  endclass

  class launch_event;
    int     kind = 0;   // 0 request, 1 flush in a cycle from low to high, 2 free time in the past
    rx_item item = null;
    longint low = 0;
    longint high = 0;
  endclass

  class time_segment;
    longint     c0;
    time_t      v0;
    logic [7:0] addend_ns;
    logic [31:0] addend_frac;
    longint     first;
    longint     last;
  endclass

  class time_candidate;
    bit          anchored = 1'b0;   // 1: anchored where the counter first shows value
    time_segment segment;
    time_t       value;
    bit          sets_valid = 1'b0;
    string       label = "";
  endclass

  // An addend write whose value the counter may not have taken yet, with the cycles in which
  // the counter can first add it
  class addend_record;
    int          number;
    logic [7:0]  ns;
    logic [31:0] frac;
    longint      first;
    longint      last;
  endclass

  // One course of the counter through the addend writes, with its segments oldest first
  class time_path;
    time_segment chain[$];
    int          next;   // number of the first addend record that it has not taken
  endclass

  // MODEL STATE
  tsr_config    cfg;
  tsr_config    reset_config;   // register values after a core reset
  tsr_limiter   limiter;
  logic [127:0] key_store[512];
  logic [127:0] k1_store[512];
  logic [31:0]  key_staging[8];
  int           errors = 0;
  bit           stop_now = 1'b0;

  // reset and readiness
  bit     core_in_reset = 1'b0;
  bit     fabric_in_reset = 1'b0;
  bit     reset_seen = 1'b0;
  bit     core_ready_seen = 1'b0;
  longint core_reset_end = 0;
  longint fabric_reset_end = 0;
  longint fabric_reset_start = 0;

  // scoreboard per port
  frame_source source;
  rx_item      rx_deliver[2][$];
  rx_item      pending[2][$];
  launch_event events[2][$];
  longint      free_low[2];
  longint      free_high[2];
  longint      sent_launch[2][$];   // launch cycles of the replies sent, oldest first
  longint      sent_end[2][$];      // and the ends of their wire times, L + W
  real         next_sof_ok[2];
  int          admit_window = 8;

  // expected counters
  longint exp_rx_frames[2];
  longint exp_rx_errors[2];
  longint exp_rx_ntp[2];
  longint exp_rx_ptp[2];
  longint exp_replies[2];
  longint exp_stalls[2];
  longint definite_drops[2][13];
  int     flexible_drops[2][$];
  longint total_requests = 0;
  longint total_replies = 0;

  // engine model
  longint engine_low = -1000;
  longint engine_high = -1000;
  longint engine_prev_low = -1000;
  longint engine_last_end = -1000;
  int     engine_last_port = -1;
  rx_item engine_last_item;

  // limiter time base
  longint tick_base_low = 0;
  longint tick_base_high = 0;
  longint tick_cycle_low = 0;
  longint tick_cycle_high = 0;
  longint tick_period = 64'h1000000;

  // time model
  bit            time_known = 1'b0;
  bit            sync_from_zero = 1'b0;
  time_segment   segment_now;
  time_segment   segments[$];
  time_candidate candidates[$];
  longint        candidate_deadline = 0;
  int            valid_expect = -1;
  longint        valid_window_low = 0;
  longint        valid_window_high = -1;
  bit            tod_prev_ok = 1'b0;
  logic [47:0]   tod_prev_sec;
  bit            tod_valid_hist[8];
  longint        jump_cycle = -100;
  int            step_variant = -1;
  addend_record  addend_records[$];
  int            addend_count = 0;
  time_path      paths[$];   // while addend writes are followed, every course that fits tod

  // MAC transmit state
  bit     tx_in_frame[2];
  bit     tx_hold[2];
  bytes_t tx_bytes[2];
  longint tx_launch[2];
  int     tx_launch_speed[2];   // LINK_SPEED in force when the reply was sent
  longint tx_prev_accept[2];
  real    tx_prev_wire[2];
  bit     tx_prev_valid[2];
  bit     tx_prev_ready[2];
  bit     tx_prev_last[2];
  logic [31:0] tx_prev_data[2];
  logic [3:0]  tx_prev_keep[2];
  bit     tx_prev_sof[2];
  bit     tx_pause[2];
  longint tx_release_cycle[2];
  bit     tx_stall_first[2];
  int     tx_stall_beat[2];
  int     tx_stall_length[2];   // cycles a stalled beat waits
  int     tx_stall_left[2];
  int     tx_beat_index[2];
  bit     rx_ready_sample[2];
  longint rx_reset_mark[2];
  longint core_reset_count = 0;
  longint core_reset_cycle = -1;
  bit     rx_valid_now[2];
  int     latency_max = 0;
  longint reply_count_port[2];

  // AHB transfer record
  longint xfer_core_start = 0;
  longint xfer_core_end = 0;
  longint xfer_fabric_start = 0;
  longint xfer_fabric_end = 0;
  bit     ahb_busy = 1'b0;

  // CLOCK GENERATION

  initial begin
    #(0.5);
    forever begin
      clk_core = 1'b1;
      core_cycle++;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.8);
    forever begin
      clk_fabric = 1'b1;
      fabric_cycle++;
      #(fabric_period / 2.0);
      clk_fabric = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [cycle %0d] %s", core_cycle, message);
    if (errors >= 60) stop_now = 1'b1;
  endfunction

  function automatic string hex_bytes(bytes_t data, int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < data.size(); i++) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic longint max64(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min64(longint a, longint b);
    return a < b ? a : b;
  endfunction

  // WIRE TIME

  function automatic real frame_wire_cycles(int bytes, int speed);
    real factor = speed >= 2 ? 100.0 : speed == 1 ? 10.0 : 1.0;
    return real'(bytes + 24) * 8.0 * factor / core_period;
  endfunction

  // TIME MODEL

  function automatic time_t time_at(time_segment segment, longint cycle);
    return tsr_model::time_advance(segment.v0, segment.addend_ns, segment.addend_frac, cycle - segment.c0);
  endfunction

  function automatic time_segment new_segment(longint c0, time_t v0);
    time_segment segment = new;
    segment.c0 = c0;
    segment.v0 = v0;
    segment.addend_ns = cfg.addend_ns;
    segment.addend_frac = cfg.addend_frac;
    segment.first = c0;
    segment.last = 64'h7FFFFFFFFFFFFFFF;
    return segment;
  endfunction

  function automatic time_segment shifted_segment(time_segment base, time_t v0);
    time_segment segment = new;
    segment.c0 = base.c0;
    segment.v0 = v0;
    segment.addend_ns = base.addend_ns;
    segment.addend_frac = base.addend_frac;
    segment.last = 64'h7FFFFFFFFFFFFFFF;
    return segment;
  endfunction

  function automatic void switch_segment(time_segment segment, longint first);
    if (paths.size() != 0) end_following();
    if (segment_now != null) segment_now.last = first - 1;
    segment.first = first;
    segment.last = 64'h7FFFFFFFFFFFFFFF;
    segments.push_back(segment);
    segment_now = segment;
    time_known = 1'b1;
  endfunction

  function automatic void add_candidate(time_candidate candidate, longint deadline);
    candidates.push_back(candidate);
    candidate_deadline = deadline;
  endfunction

  function automatic void add_set_candidate(time_t value, bit sets_valid, string label, longint deadline);
    time_candidate candidate = new;
    candidate.anchored = 1'b1;
    candidate.value = value;
    candidate.sets_valid = sets_valid;
    candidate.label = label;
    add_candidate(candidate, deadline);
  endfunction

  function automatic void add_trajectory_candidate(time_segment segment, bit sets_valid, string label,
                                                   longint deadline);
    time_candidate candidate = new;
    candidate.anchored = 1'b0;
    candidate.segment = segment;
    candidate.sets_valid = sets_valid;
    candidate.label = label;
    add_candidate(candidate, deadline);
  endfunction

  // Every segment on which the admission reading of a request can lie
  function automatic void reading_segments(longint low, longint high, ref time_segment found[$]);
    found.delete();
    foreach (segments[i])
      if (segments[i].first <= high && segments[i].last >= low) found.push_back(segments[i]);
    foreach (paths[p])
      foreach (paths[p].chain[i])
        if (paths[p].chain[i].first <= high && paths[p].chain[i].last >= low) found.push_back(paths[p].chain[i]);
  endfunction

  // ADDEND WRITES

  // tod shows only whole nanoseconds, so the cycle in which the counter takes a written addend
  // may show only some cycles later. Every course of the counter that fits tod so far is kept,
  // going on with its addend or taking a written one in each cycle of that write's window,
  // until one course is left and no write is open. Too many courses leave the time unknown.
  localparam int PATHS_MAX = 64;

  // A write that gives the addend ns and frac, from the cycle of the call
  function automatic addend_record addend_written(logic [7:0] ns, logic [31:0] frac);
    addend_record record;
    if (!time_known) return null;
    if (paths.size() == 0 && (segments.size() == 0 || segments[segments.size() - 1] != segment_now)) begin
      time_known = 1'b0;
      return null;
    end
    record = new;
    record.number = addend_count++;
    record.ns = ns;
    record.frac = frac;
    record.first = core_cycle;
    record.last = 64'h7FFFFFFFFFFFFFFF;
    addend_records.push_back(record);
    if (paths.size() == 0) begin
      time_path path = new;
      path.chain.push_back(segment_now);
      path.next = record.number;
      void'(segments.pop_back());
      paths.push_back(path);
    end
    return record;
  endfunction

  // The first course becomes the time
  function automatic void end_following();
    foreach (paths[0].chain[i]) segments.push_back(paths[0].chain[i]);
    segment_now = segments[segments.size() - 1];
    paths.delete();
    addend_records.delete();
  endfunction

  // Keeps the courses that show observed as the counter of cycle k. Returns 0 if none does.
  function automatic bit follow_addend(time_t observed, longint k);
    time_path kept[$];
    bit open = 1'b0;
    foreach (paths[i]) begin
      time_path path = paths[i];
      time_segment current = path.chain[path.chain.size() - 1];
      bit overdue = 1'b0;
      foreach (addend_records[r])
        if (addend_records[r].number >= path.next && k > addend_records[r].last) overdue = 1'b1;
      if (!overdue && tsr_model::time_equal_ns(observed, time_at(current, k))) kept.push_back(path);

      // the counter adds a written value for the first time in cycle k
      foreach (addend_records[r]) begin
        addend_record record = addend_records[r];
        if (record.number >= path.next && record.first <= k && k <= record.last) begin
          time_segment taken = new;
          taken.c0 = k - 1;
          taken.v0 = time_at(current, k - 1);
          taken.addend_ns = record.ns;
          taken.addend_frac = record.frac;
          taken.first = k - 1;
          taken.last = 64'h7FFFFFFFFFFFFFFF;
          if (tsr_model::time_equal_ns(observed, time_at(taken, k))) begin
            time_path branch = new;
            time_segment closed = new current;
            closed.last = k - 1;
            branch.chain = path.chain;
            branch.chain[branch.chain.size() - 1] = closed;
            branch.chain.push_back(taken);
            branch.next = record.number + 1;
            kept.push_back(branch);
          end
        end
      end
    end

    // of courses that go on alike, as after a write of the addend in use, one is kept
    for (int i = kept.size() - 1; i > 0; i--) begin
      time_segment one = kept[i].chain[kept[i].chain.size() - 1];
      for (int j = 0; j < i; j++) begin
        time_segment other = kept[j].chain[kept[j].chain.size() - 1];
        if (kept[j].next == kept[i].next && other.addend_ns == one.addend_ns && other.addend_frac == one.addend_frac &&
            time_at(other, k) == time_at(one, k)) begin
          kept.delete(i);
          break;
        end
      end
    end
    if (kept.size() == 0) return 1'b0;
    if (kept.size() > PATHS_MAX) begin
      end_following();
      time_known = 1'b0;
      return 1'b1;
    end
    paths = kept;
    segment_now = paths[0].chain[paths[0].chain.size() - 1];
    foreach (addend_records[r]) if (k <= addend_records[r].last) open = 1'b1;
    if (paths.size() == 1 && !open) end_following();
    return 1'b1;
  endfunction

  // TOD MONITOR

  // Outputs are sampled at the falling edge, inputs driven there too
  task automatic tod_step();
    time_t observed;
    bit switched;
    longint c;
    c = core_cycle;
    observed.sec = tod_sec;
    observed.ns = tod_nsec;
    observed.frac = 0;
    switched = 1'b0;
    tod_valid_hist[c % 8] = tod_valid;
    if (core_in_reset || !reset_seen) begin
      tod_prev_ok = 1'b0;
    end else begin
      if (paths.size() != 0 && !follow_addend(observed, c - 1)) end_following();
      if (time_known && tsr_model::time_equal_ns(observed, time_at(segment_now, c - 1))) begin
        if (candidates.size() != 0 && c > candidate_deadline) begin
          candidates.delete();
        end
      end else if (candidates.size() != 0) begin
        foreach (candidates[i]) begin
          if (!switched) begin
            if (candidates[i].anchored && tsr_model::time_equal_ns(observed, candidates[i].value)) begin
              automatic time_t start_value = candidates[i].value;
              start_value.frac = 0;
              switch_segment(new_segment(c - 1, start_value), c - 1);
              switched = 1'b1;
            end else if (!candidates[i].anchored &&
                         tsr_model::time_equal_ns(observed, time_at(candidates[i].segment, c - 1))) begin
              switch_segment(candidates[i].segment, c - 1);
              switched = 1'b1;
            end
            if (switched) begin
              if (candidates[i].label == "step without addend") step_variant = 1;
              if (candidates[i].label == "step with addend") step_variant = 0;
              if (candidates[i].sets_valid && valid_expect != 1) begin
                valid_expect = 1;
                valid_window_low = c - 1;
                valid_window_high = c + 1;
              end
            end
          end
        end
        if (switched) begin
          candidates.delete();
          jump_cycle = c;
        end else if (time_known) begin
          fail($sformatf("tod %0d s %0d ns, expected %0d s %0d ns or a pending command's value",
                         observed.sec, observed.ns, time_at(segment_now, c - 1).sec,
                         time_at(segment_now, c - 1).ns));
          time_known = 1'b0;
        end else if (c > candidate_deadline) begin
          fail("time command took no visible effect");
          candidates.delete();
        end
      end else if (time_known) begin
        fail($sformatf("tod %0d s %0d ns, expected %0d s %0d ns", observed.sec, observed.ns,
                       time_at(segment_now, c - 1).sec, time_at(segment_now, c - 1).ns));
        time_known = 1'b0;
      end else if (sync_from_zero && observed.sec == 0 && observed.ns > 100 && observed.ns < 2000) begin
        time_t anchor;
        automatic longint step = (longint'(cfg.addend_ns) << 32) | longint'(cfg.addend_frac);
        automatic longint count = ((longint'(observed.ns) << 32) + step - 1) / step;
        anchor = tsr_model::time_advance('0, cfg.addend_ns, cfg.addend_frac, count);
        if (!tsr_model::time_equal_ns(anchor, observed)) fail("time after core reset does not count from zero");
        else switch_segment(new_segment(c - 1, anchor), c - 1);
        sync_from_zero = 1'b0;
      end

      // pps strobe with each carry into seconds
      if (time_known && tod_prev_ok && !switched && jump_cycle != c) begin
        if (observed.sec == tod_prev_sec + 1 && tod_pps !== 1'b1) fail("tod_pps low while tod_sec increments");
        if (observed.sec == tod_prev_sec && tod_pps !== 1'b0) fail("tod_pps high while tod_sec holds");
      end
      tod_prev_sec = observed.sec;
      tod_prev_ok = time_known;

      // tod_valid, judged two cycles late to allow either alignment with tod
      if (valid_expect >= 0 && c - 2 > core_reset_end + 2) begin
        automatic bit seen = tod_valid_hist[(c - 2) % 8];
        automatic int expected = (c - 2) < valid_window_low ? 0 : valid_expect;
        automatic bit in_window = (c - 2) >= valid_window_low && (c - 2) <= valid_window_high;
        if (!in_window && seen !== 1'(expected))
          fail($sformatf("tod_valid %0d, expected %0d", seen, expected));
      end
    end
  endtask

  // AHB MASTER

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int status);
    int waits = 0;
    bit error_first = 1'b0;
    if (ahb_busy) fail("bench: two AHB transfers at once");
    ahb_busy = 1'b1;
    rdata = 32'h0;
    @(negedge clk_fabric);
    if (fabric_in_reset) begin
      status = AHB_ABORTED;
      ahb_busy = 1'b0;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    xfer_core_start = core_cycle;
    xfer_fabric_start = fabric_cycle;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'($urandom);
    ahb_data_phase = 1'b1;
    status = -1;
    while (status < 0) begin
      if (waits > 0 || error_first) @(negedge clk_fabric);
      if (fabric_in_reset) begin
        status = AHB_ABORTED;
      end else if (ahb_hreadyout === 1'b1) begin
        status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        rdata = ahb_hrdata;
        if (ahb_hresp && !error_first) fail($sformatf("AHB ERROR at 0x%03x without its first cycle", address));
      end else begin
        if (ahb_hresp === 1'b1) begin
          if (error_first) fail("AHB ERROR first cycle repeated");
          error_first = 1'b1;
        end else if (error_first) begin
          fail("AHB ERROR response withdrawn");
          error_first = 1'b0;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("AHB transfer at 0x%03x never ends", address));
          status = AHB_ERROR;
        end
      end
    end
    @(negedge clk_fabric);
    ahb_data_phase = 1'b0;
    xfer_core_end = core_cycle;
    xfer_fabric_end = fabric_cycle;
    ahb_busy = 1'b0;
  endtask

  // Writes, each address phase in the data phase of the write before it. starts and ends are
  // the core cycles of each write's transfer, as xfer_core_start and xfer_core_end.
  task automatic ahb_write_burst(input logic [11:0] addresses[$], input logic [31:0] values[$],
                                 output int statuses[$], output longint starts[$], output longint ends[$]);
    int count = addresses.size();
    if (ahb_busy) fail("bench: two AHB transfers at once");
    ahb_busy = 1'b1;
    statuses.delete();
    starts.delete();
    ends.delete();
    @(negedge clk_fabric);
    xfer_fabric_start = fabric_cycle;
    for (int i = 0; i < count; i++) begin
      int status = -1;
      int waits = 0;
      if (i == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addresses[0];
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        starts.push_back(core_cycle);
      end
      @(negedge clk_fabric);
      if (i > 0) ends.push_back(core_cycle);
      ahb_hwdata = values[i];
      ahb_data_phase = 1'b1;
      if (i + 1 < count) begin
        ahb_haddr = addresses[i + 1];
        starts.push_back(core_cycle);
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      while (status < 0) begin
        if (waits > 0) @(negedge clk_fabric);
        if (fabric_in_reset) begin
          status = AHB_ABORTED;
        end else if (ahb_hreadyout === 1'b1) begin
          status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        end else begin
          waits++;
          if (ahb_hresp === 1'b1 || waits > 400) begin
            fail($sformatf("AHB write to 0x%03x in a burst got no OKAY response", addresses[i]));
            status = AHB_ERROR;
          end
        end
      end
      statuses.push_back(status);
    end
    @(negedge clk_fabric);
    ends.push_back(core_cycle);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_phase = 1'b0;
    xfer_fabric_end = fabric_cycle;
    ahb_busy = 1'b0;
  endtask

  // LIMITER TIME BASE

  function automatic void tick_range(longint low_cycle, longint high_cycle, output longint t_low,
                                     output longint t_high);
    if (tick_period >= 64'h100000) begin
      t_low = tick_base_low;
      t_high = tick_base_high + 1;
    end else begin
      t_low = tick_base_low + (low_cycle - tick_cycle_high) / tick_period;
      t_high = tick_base_high + (high_cycle - tick_cycle_low + tick_period - 1) / tick_period + 1;
    end
  endfunction

  function automatic void prescale_written(longint low_cycle, longint high_cycle, logic [23:0] value);
    longint t_low;
    longint t_high;
    tick_range(low_cycle, high_cycle, t_low, t_high);
    tick_base_low = t_low;
    tick_base_high = t_high;
    tick_cycle_low = low_cycle;
    tick_cycle_high = high_cycle;
    tick_period = longint'(value) + 1;
  endfunction

  // REGISTER MIRROR

  logic [31:0] set_sec_hi = 0;
  logic [31:0] set_sec_lo = 0;
  logic [31:0] set_ns = 0;
  logic [31:0] step_sec = 0;
  logic [31:0] step_ns = 0;
  logic [31:0] pps_ctrl = 0;

  // Values of NTP_SEC_OFFSET and of each port's EGRESS_LAT, which a reply takes at its admission,
  // each with the core cycles of the transfer that wrote it, oldest first
  class register_value;
    logic [31:0] value;
    longint      start;
    longint      finish;
  endclass

  register_value offset_values[$];
  register_value egress_values[2][$];

  function automatic register_value value_written(logic [31:0] value, longint start, longint finish);
    register_value record = new;
    record.value = value;
    record.start = start;
    record.finish = finish;
    return record;
  endfunction

  function automatic void offset_written(logic [31:0] value, longint start, longint finish);
    offset_values.push_back(value_written(value, start, finish));
    if (offset_values.size() > 16) void'(offset_values.pop_front());
  endfunction

  function automatic void egress_written(int port, logic [31:0] value, longint start, longint finish);
    egress_values[port].push_back(value_written(value, start, finish));
    if (egress_values[port].size() > 16) void'(egress_values[port].pop_front());
  endfunction

  // Every value of a history that can be in force in some cycle from first to last
  function automatic void value_candidates(register_value history[$], longint first, longint last,
                                           ref logic [31:0] found[$]);
    found.delete();
    foreach (history[i]) begin
      bit started = history[i].start <= last;
      bit replaced = i + 1 < history.size() && history[i+1].finish < first;
      if (started && !replaced) found.push_back(history[i].value);
    end
  endfunction

  function automatic logic [31:0] mirror_value(logic [11:0] address);
    int port = address >= 12'h200 ? int'((address - 12'h200) >> 7) : 0;
    logic [11:0] local_address = address >= 12'h200 ? 12'h200 + ((address - 12'h200) & 12'h7F) : address;
    case (local_address)
      A_CTRL: return cfg.ctrl;
      A_LAT_AUTH: return {16'h0, cfg.lat_auth};
      A_LAT_PLAIN: return {16'h0, cfg.lat_plain};
      A_LAT_PTP: return {16'h0, cfg.lat_ptp};
      A_NTP_CFG: return cfg.ntp_cfg;
      A_NTP_ROOT_DELAY: return cfg.root_delay;
      A_NTP_ROOT_DISP: return cfg.root_disp;
      A_NTP_REFID: return cfg.refid;
      A_NTP_REF_SEC: return cfg.ref_sec;
      A_NTP_REF_FRAC: return cfg.ref_frac;
      A_NTP_SEC_OFFSET: return cfg.ntp_sec_offset;
      A_PTP_CLOCK_ID_HI: return cfg.clock_id_hi;
      A_PTP_CLOCK_ID_LO: return cfg.clock_id_lo;
      A_PTP_CFG: return cfg.ptp_cfg;
      A_LIM_INTERVAL: return {16'h0, cfg.lim_interval};
      A_LIM_TOLERANCE: return {16'h0, cfg.lim_tolerance};
      A_LIM_PRESCALE: return {8'h0, cfg.lim_prescale};
      A_LIM_SEED: return cfg.lim_seed;
      A_ADDEND_NS: return {24'h0, cfg.addend_ns};
      A_ADDEND_FRAC: return cfg.addend_frac;
      A_MAC_HI: return {16'h0, cfg.mac[port][47:32]};
      A_MAC_LO: return cfg.mac[port][31:0];
      A_IPV4: return cfg.ipv4[port];
      A_LINK_SPEED: return 32'(cfg.link_speed[port]);
      A_EGRESS_LAT: return {16'h0, cfg.egress[port]};
      A_INGRESS_LAT: return {16'h0, cfg.ingress[port]};
      A_SET_SEC_HI: return set_sec_hi;
      A_SET_SEC_LO: return set_sec_lo;
      A_SET_NS: return set_ns;
      A_STEP_SEC: return step_sec;
      A_STEP_NS: return step_ns;
      A_PPS_CTRL: return pps_ctrl;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] value);
    int port = address >= 12'h200 ? int'((address - 12'h200) >> 7) : 0;
    logic [11:0] local_address = address >= 12'h200 ? 12'h200 + ((address - 12'h200) & 12'h7F) : address;
    case (local_address)
      A_CTRL: cfg.ctrl = value & 32'h1F;
      A_LAT_AUTH: cfg.lat_auth = value[15:0];
      A_LAT_PLAIN: cfg.lat_plain = value[15:0];
      A_LAT_PTP: cfg.lat_ptp = value[15:0];
      A_NTP_CFG: cfg.ntp_cfg = value & 32'h00FFFF03;
      A_NTP_ROOT_DELAY: cfg.root_delay = value;
      A_NTP_ROOT_DISP: cfg.root_disp = value;
      A_NTP_REFID: cfg.refid = value;
      A_NTP_REF_SEC: cfg.ref_sec = value;
      A_NTP_REF_FRAC: cfg.ref_frac = value;
      A_NTP_SEC_OFFSET: begin
        cfg.ntp_sec_offset = value;
        offset_written(value, xfer_core_start, xfer_core_end);
      end
      A_PTP_CLOCK_ID_HI: cfg.clock_id_hi = value;
      A_PTP_CLOCK_ID_LO: cfg.clock_id_lo = value;
      A_PTP_CFG: cfg.ptp_cfg = value & 32'hFFFF;
      A_LIM_INTERVAL: cfg.lim_interval = value[15:0];
      A_LIM_TOLERANCE: cfg.lim_tolerance = value[15:0];
      A_LIM_PRESCALE: begin
        cfg.lim_prescale = value[23:0];
        prescale_written(xfer_core_start, xfer_core_end, value[23:0]);
      end
      A_LIM_SEED: cfg.lim_seed = value;
      A_ADDEND_NS: cfg.addend_ns = value[7:0];
      A_ADDEND_FRAC: cfg.addend_frac = value;
      A_SET_SEC_HI: set_sec_hi = value & 32'hFFFF;
      A_SET_SEC_LO: set_sec_lo = value;
      A_SET_NS: set_ns = value & 32'h3FFFFFFF;
      A_STEP_SEC: step_sec = value;
      A_STEP_NS: step_ns = value;
      A_PPS_CTRL: pps_ctrl = value & 32'h1;
      A_MAC_HI: cfg.mac[port][47:32] = value[15:0];
      A_MAC_LO: cfg.mac[port][31:0] = value;
      A_IPV4: cfg.ipv4[port] = value;
      A_LINK_SPEED: begin
        cfg.link_speed[port] = int'(value[1:0]);
        free_time_set(port, xfer_core_start, xfer_core_end);
      end
      A_EGRESS_LAT: begin
        cfg.egress[port] = value[15:0];
        egress_written(port, {16'h0, value[15:0]}, xfer_core_start, xfer_core_end);
        free_time_set(port, xfer_core_start, xfer_core_end);
      end
      A_INGRESS_LAT: cfg.ingress[port] = value[15:0];
      default: ;
    endcase
  endfunction

  // Each task is copied into every caller by Verilator, so the AHB master and the register mirror
  // run in one process and the register tasks only hand it requests.
  class host_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    bit          mirror = 1'b0;
    int          status = 0;
    logic [31:0] rdata = 32'h0;
    bit          done = 1'b0;
    logic [11:0] burst_address[$];   // mirrored writes in one pipelined burst, in place of address
    logic [31:0] burst_data[$];
    longint      burst_start[$];
    longint      burst_end[$];
  endclass

  host_request host_queue[$];
  event        host_done;
  event        host_wake;

  initial begin : host_server
    forever begin
      host_request request;
      logic [31:0] rdata;
      int status;
      int statuses[$];
      longint starts[$];
      longint ends[$];
      addend_record records[$];
      logic [7:0] ns;
      logic [31:0] frac;
      while (host_queue.size() == 0) @(host_wake);
      request = host_queue[0];
      if (request.burst_address.size() == 0) begin
        request.burst_address.push_back(request.address);
        request.burst_data.push_back(request.data);
      end
      records.delete();
      ns = cfg.addend_ns;
      frac = cfg.addend_frac;
      foreach (request.burst_address[i]) begin
        addend_record record;
        record = null;
        if (request.mirror && request.write && request.burst_address[i] == A_ADDEND_NS) begin
          ns = request.burst_data[i][7:0];
          record = addend_written(ns, frac);
        end
        if (request.mirror && request.write && request.burst_address[i] == A_ADDEND_FRAC) begin
          frac = request.burst_data[i];
          record = addend_written(ns, frac);
        end
        records.push_back(record);
      end
      if (request.burst_address.size() == 1) begin
        ahb_transfer(request.write, request.address, request.data, request.size, rdata, status);
        statuses = {status};
        starts = {xfer_core_start};
        ends = {xfer_core_end};
      end else begin
        ahb_write_burst(request.burst_address, request.burst_data, statuses, starts, ends);
        status = AHB_OKAY;
        foreach (statuses[i]) if (statuses[i] != AHB_OKAY) status = statuses[i];
      end
      foreach (request.burst_address[i]) begin
        xfer_core_start = starts[i];
        xfer_core_end = ends[i];
        // the counter takes a new addend at most 5 cycles after the transfer ends
        if (records[i] != null) records[i].last = ends[i] + 5;
        if (request.mirror && request.write && statuses[i] == AHB_OKAY)
          mirror_write(request.burst_address[i], request.burst_data[i]);
      end
      request.burst_start = starts;
      request.burst_end = ends;
      request.rdata = rdata;
      request.status = status;
      request.done = 1'b1;
      void'(host_queue.pop_front());
      -> host_done;
    end
  end

  task automatic host_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size, bit mirror,
                             output int status, output logic [31:0] rdata);
    host_request request = new;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.mirror = mirror;
    host_queue.push_back(request);
    -> host_wake;
    while (!request.done) @(host_done);
    status = request.status;
    rdata = request.rdata;
  endtask

  // Writes in one pipelined burst. starts and ends are the core cycles of each transfer.
  task automatic reg_write_burst(logic [11:0] addresses[$], logic [31:0] values[$], output longint starts[$],
                                 output longint ends[$]);
    host_request request = new;
    request.write = 1'b1;
    request.address = addresses[0];
    request.data = values[0];
    request.size = 3'd2;
    request.mirror = 1'b1;
    request.burst_address = addresses;
    request.burst_data = values;
    host_queue.push_back(request);
    -> host_wake;
    while (!request.done) @(host_done);
    if (request.status != AHB_OKAY)
      fail($sformatf("burst of writes from 0x%03x got response %0d", addresses[0], request.status));
    starts = request.burst_start;
    ends = request.burst_end;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    int status;
    host_access(1'b1, address, value, 3'd2, 1'b1, status, unused);
    if (status != AHB_OKAY) fail($sformatf("write 0x%03x = 0x%08x got response %0d", address, value, status));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    int status;
    host_access(1'b0, address, 32'h0, 3'd2, 1'b0, status, value);
    if (status != AHB_OKAY) fail($sformatf("read 0x%03x got response %0d", address, status));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
  endtask

  task automatic reg_access_expect(bit write, logic [11:0] address, logic [2:0] size, int expected, string name);
    logic [31:0] value;
    int status;
    host_access(write, address, 32'($urandom), size, 1'b0, status, value);
    if (status != expected) fail($sformatf("%s: %s 0x%03x size %0d got response %0d, expected %0d", name,
                                           write ? "write" : "read", address, size, status, expected));
  endtask

  // TIME COMMANDS

  task automatic time_command(logic [2:0] command, logic [28:0] other_bits = '0);
    time_t set_value;
    set_value.sec = {set_sec_hi[15:0], set_sec_lo};
    set_value.ns = set_ns[29:0];
    set_value.frac = 0;
    // candidates go in before the write so that an early effect is seen
    if (command[0]) begin
      time_t value = set_value;
      if (command[1]) value = tsr_model::time_step(value, step_sec, step_ns);
      add_set_candidate(value, 1'b1, "set", core_cycle + 400);
    end else if (command[1] && time_known) begin
      time_segment with_addend = shifted_segment(segment_now, tsr_model::time_step(segment_now.v0, step_sec, step_ns));
      time_segment without_addend = shifted_segment(segment_now, tsr_model::time_advance(with_addend.v0,
          segment_now.addend_ns, segment_now.addend_frac, -1));
      add_trajectory_candidate(with_addend, 1'b0, "step with addend", core_cycle + 400);
      add_trajectory_candidate(without_addend, 1'b0, "step without addend", core_cycle + 400);
    end
    reg_write(A_TIME_CMD, {other_bits, command});
  endtask

  task automatic time_set_body(logic [47:0] seconds, logic [29:0] ns);
    reg_write(A_SET_SEC_HI, {16'h0, seconds[47:32]});
    reg_write(A_SET_SEC_LO, seconds[31:0]);
    reg_write(A_SET_NS, {2'b00, ns});
    time_command(3'b001);
    wait_cycles(4);
    if (!time_known) fail("time SET not seen on tod");
  endtask

  // KEYS

  task automatic stage_key(logic [127:0] key, logic [127:0] k1);
    for (int i = 0; i < 4; i++) begin
      reg_write(A_KEY_DATA + 12'(4 * i), key[32*i +: 32]);
      key_staging[i] = key[32*i +: 32];
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(A_KEY_DATA + 12'(4 * (i + 4)), k1[32*i +: 32]);
      key_staging[i+4] = k1[32*i +: 32];
    end
  endtask

  function automatic void commit_mirror(int id);
    for (int i = 0; i < 4; i++) begin
      key_store[id][32*i +: 32] = key_staging[i];
      k1_store[id][32*i +: 32] = key_staging[i+4];
    end
  endfunction

  task automatic commit_key(int id, output int status);
    logic [31:0] unused;
    host_access(1'b1, A_KEY_COMMIT, 32'(id), 3'd2, 1'b0, status, unused);
    if (status == AHB_OKAY) commit_mirror(id);
  endtask

  task automatic provision_body(int id, logic [127:0] key);
    int status;
    stage_key(key, tsr_model::cmac_subkey(key));
    commit_key(id, status);
    if (status != AHB_OKAY) fail($sformatf("key commit of ID %0d got response %0d", id, status));
  endtask

  function automatic logic [127:0] key_for(int id, int version);
    return {32'(id), 32'(version), 32'hC0DE0000 ^ 32'(seed), 32'h5EED1234 ^ 32'(id * 7919)};
  endfunction

  // WAITS

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle) @(negedge clk_core);
  endtask

  // LAUNCH TRACKING

  // A flush takes effect in one cycle from low to high. F is found when the event is folded,
  // once every reply launched by then has been sent.
  function automatic void free_time_set(int port, longint low, longint high);
    launch_event event_record = new;
    event_record.kind = 1;
    event_record.low = low;
    event_record.high = high;
    events[port].push_back(event_record);
  endfunction

  // F after a flush in cycle w, from the last reply sent with its launch cycle at or before w
  function automatic longint flush_free_time(int port, longint w);
    for (int i = sent_launch[port].size() - 1; i >= 0; i--)
      if (sent_launch[port][i] <= w) return tsr_model::flush_free(w, sent_end[port][i]);
    return w <<< 16;
  endfunction

  function automatic void reply_sent(int port, longint launch, int bytes, int speed);
    sent_launch[port].push_back(launch);
    sent_end[port].push_back((launch <<< 16) + tsr_model::wire_q16(bytes, speed));
    if (sent_launch[port].size() > 16) begin
      void'(sent_launch[port].pop_front());
      void'(sent_end[port].pop_front());
    end
  endfunction

  function automatic void free_time_past(int port);
    launch_event event_record = new;
    event_record.kind = 2;
    event_record.low = 0;
    event_record.high = core_cycle <<< 16;
    events[port].push_back(event_record);
  endfunction

  function automatic void apply_request(int port, rx_item item, bit observed, longint launch);
    longint free_lo = free_low[port];
    longint free_hi = free_high[port];
    longint earliest_lo = item.e_lo <<< 16;
    longint earliest_hi = item.e_hi <<< 16;
    longint launch_q16 = launch <<< 16;
    bit case_earliest;
    bit case_free;
    longint f_lo;
    longint f_hi;
    longint m_lo;
    longint m_hi;
    longint launch_lo;
    longint launch_hi;
    longint next_lo;
    longint next_hi;
    tsr_model::launch_rule(item.e_lo, free_lo, item.wire_time, launch_lo, next_lo);
    tsr_model::launch_rule(item.e_hi, free_hi, item.wire_time, launch_hi, next_hi);
    if (!observed) begin
      if (item.admit == 1) begin
        free_low[port] = next_lo;
        free_high[port] = next_hi;
      end else if (item.admit == 2) begin
        free_high[port] = next_hi;
      end
      return;
    end
    case_earliest = item.e_lo <= launch && launch <= item.e_hi && free_lo <= launch_q16;
    f_lo = max64(max64(free_lo, launch_q16 - 65535), earliest_lo);
    f_hi = min64(free_hi, launch_q16);
    case_free = f_lo <= f_hi;
    if (!(case_earliest || case_free)) begin
      fail($sformatf("port %0d request %0d launched in cycle %0d, the rule allows %0d to %0d (last beat %0d)",
                     port, item.id, launch, launch_lo, launch_hi, item.c_last));
      free_low[port] = launch_q16 - 65535 + item.wire_time;
      free_high[port] = launch_q16 + item.wire_time;
      return;
    end
    m_lo = case_free ? f_lo : launch_q16;
    m_hi = case_earliest ? launch_q16 : f_hi;
    free_low[port] = m_lo + item.wire_time;
    free_high[port] = m_hi + item.wire_time;
  endfunction

  // Resolves a request that ended without a reply
  function automatic void resolve_drop(int port, rx_item item);
    int drops = item.mask & OUT_DROPS;
    item.resolved = 1'b1;
    if (drops == 0) begin
      fail($sformatf("port %0d request %0d (kind %0d, last beat %0d) got no reply", port, item.id, item.kind,
                     item.c_last));
      return;
    end
    if ($countones(drops) == 1) begin
      for (int k = 1; k < 8; k++)
        if (drops == (1 << k)) definite_drops[port][3 + k]++;
    end else begin
      flexible_drops[port].push_back(drops);
    end
  endfunction

  // Walks the port's events up to item (or all when item is null). An older request that is
  // still pending was admitted after item, so its event stays for its own reply. One that may
  // have been admitted before item and dropped later widens the free time.
  function automatic void fold_events(int port, rx_item item, longint launch);
    launch_event waiting[$];
    bit found = 1'b0;
    while (events[port].size() != 0 && !found) begin
      launch_event event_record = events[port].pop_front();
      if (event_record.kind == 1) begin
        free_low[port] = flush_free_time(port, event_record.low);
        free_high[port] = flush_free_time(port, event_record.high);
      end else if (event_record.kind == 2) begin
        free_low[port] = event_record.low;
        free_high[port] = event_record.high;
      end else if (event_record.item == item) begin
        apply_request(port, item, 1'b1, launch);
        found = 1'b1;
      end else if (item != null && !event_record.item.replied && !event_record.item.resolved) begin
        if (event_record.item.admit == 2) apply_request(port, event_record.item, 1'b0, 0);
        waiting.push_back(event_record);
      end else begin
        apply_request(port, event_record.item, 1'b0, 0);
      end
    end
    for (int i = waiting.size() - 1; i >= 0; i--) events[port].push_front(waiting[i]);
    if (item != null && !found) fail("bench: reply for a request with no launch record");
  endfunction

  // ADMISSION ESTIMATE AT THE LAST BEAT

  function automatic void note_admission(int port, rx_item item);
    longint latency = longint'(cfg.class_latency(item.kind));
    longint a_lo = item.c_last + 1;
    longint a_hi = item.c_last + admit_window;
    launch_event event_record = new;
    int admitted_mask = item.mask & OUT_ADMITTED;
    int other_mask = item.mask & ~OUT_ADMITTED;
    item.admit = admitted_mask == 0 ? 0 : other_mask == 0 ? 1 : 2;
    item.wire_time = tsr_model::wire_q16(tsr_model::reply_bytes(item.kind, item.request.vlan), cfg.link_speed[port]);
    if (item.kind == KIND_NTP_AUTH && item.admit != 0) begin
      longint s_lo;
      longint s_hi;
      if (engine_last_port >= 0 && engine_last_port != port && item.c_last - engine_last_end <= admit_window) begin
        // the other port's exchange may be admitted after this one
        if (engine_last_item != null && !engine_last_item.replied) engine_last_item.e_hi += 66;
        s_lo = max64(a_lo + 1, engine_prev_low + 66);
      end else begin
        s_lo = max64(a_lo + 1, engine_low + 66);
      end
      s_hi = max64(a_hi + 1, engine_high + 66);
      item.e_lo = s_lo + latency - 1;
      item.e_hi = s_hi + latency - 1;
      engine_prev_low = engine_low;
      if (item.admit == 1) engine_low = s_lo;
      engine_high = s_hi;
      engine_last_end = item.c_last;
      engine_last_port = port;
      engine_last_item = item;
    end else begin
      item.e_lo = a_lo + latency;
      item.e_hi = a_hi + latency;
    end
    item.admit_last = item.e_hi - latency;
    event_record.kind = 0;
    event_record.item = item;
    events[port].push_back(event_record);
  endfunction

  // RECEIVE SIDE SCOREBOARD

  function automatic void port_known(rx_item item, longint cycle);
    bit early;
    bit late_ok;
    int kind;
    int port = item.port;
    item.c_dport = cycle;
    item.lookup_ctrl = cfg.ctrl;
    if (item.interrupted || item.no_sof) return;
    kind = tsr_frames::classify(item.data, item.tuser, cfg, port, early, late_ok);
    if (!early || !cfg.ctrl[4]) return;
    if (kind == KIND_NONE && !late_ok) begin
      fail($sformatf("bench: frame %0d leaves the limiter credit undecided", item.id));
      return;
    end
    begin
      logic [31:0] client = tsr_model::get32(item.data, (tsr_model::get16(item.data, 12) == 16'h8100 ? 18 : 14) + 12);
      longint t_low;
      longint t_high;
      bit pass_low;
      bit pass_high;
      longint t_update;
      tick_range(cycle, cycle + 16, t_low, t_high);
      if (tick_period >= 64'h100000) begin
        // at most one tick in the run, and only forward
        t_update = t_low;
      end else begin
        // stored TATs are off by up to the same spread
        t_update = (t_low + t_high) / 2;
        t_low -= (t_high - t_low) / 2;
        t_high += (t_high - t_low) / 2;
      end
      pass_low = limiter.lookup(client, cfg.lim_seed, t_low, cfg.lim_interval, cfg.lim_tolerance, 1'b0);
      pass_high = limiter.lookup(client, cfg.lim_seed, t_high, cfg.lim_interval, cfg.lim_tolerance, 1'b0);
      if (pass_low != pass_high)
        fail($sformatf("bench: limiter decision of frame %0d depends on the unknown tick phase", item.id));
      item.limiter_pass = limiter.lookup(client, cfg.lim_seed, t_update, cfg.lim_interval, cfg.lim_tolerance,
                                         1'b1);
      item.limiter_checked = 1'b1;
    end
  endfunction

  function automatic void key_known(rx_item item, longint cycle);
    item.c_key = cycle;
    if (item.request != null && item.request.key_id < 512) begin
      item.fetch_key = key_store[item.request.key_id];
      item.fetch_k1 = k1_store[item.request.key_id];
    end else begin
      item.fetch_key = 0;
      item.fetch_k1 = 0;
    end
    item.key_known = 1'b1;
  endfunction

  function automatic void frame_done(rx_item item, longint cycle);
    int port = item.port;
    item.c_last = cycle;
    item.done = 1'b1;
    cfg.header_registers(item.header);
    exp_rx_frames[port]++;
    if (item.tuser) exp_rx_errors[port]++;
    if (item.interrupted) return;
    item.kind = tsr_frames::request_class(item.data, item.tuser, cfg, port, item.lookup_ctrl);
    if (item.kind == KIND_NONE) return;
    if (item.request == null || item.request.kind != item.kind) begin
      fail($sformatf("bench: frame %0d classifies as %0d but was built as another class", item.id, item.kind));
      return;
    end
    if (item.kind == KIND_PTP) exp_rx_ptp[port]++;
    else exp_rx_ntp[port]++;
    total_requests++;

    if (item.no_sof) begin
      item.mask = 1 << OUT_SLOT;
    end else if (item.force_mask >= 0) begin
      item.mask = item.force_mask;
      if (item.use_sign_key) begin
        item.fetch_key = item.request.key;
        item.fetch_k1 = item.request.k1;
      end
    end else begin
      bit over_rate = cfg.ctrl[4] && item.limiter_checked && !item.limiter_pass;
      bit key_unknown = 1'b0;
      bit digest_bad = 1'b0;
      if (item.kind == KIND_NTP_AUTH) begin
        if (!item.key_known) key_known(item, cycle);
        key_unknown = item.request.key_id >= 512 || item.fetch_k1 == 0;
        digest_bad = !key_unknown &&
                     tsr_model::cmac_tag(item.fetch_key, item.fetch_k1, item.request.ntp_header()) != item.request.digest();
      end
      item.mask = 1 << tsr_model::request_outcome(item.kind, over_rate, key_unknown, digest_bad, item.no_room);
    end
    pending[port].push_back(item);
    note_admission(port, item);
  endfunction

  // TRANSMIT SIDE SCOREBOARD

  function automatic rx_item match_reply(int port, bytes_t frame);
    int offset = (frame.size() >= 14 && tsr_model::get16(frame, 12) == 16'h8100) ? 18 : 14;
    int payload = offset + 28;
    if (frame.size() < payload + 48) return null;
    if (tsr_model::get16(frame, offset + 20) == 16'd320) begin
      foreach (pending[port][i]) begin
        rx_item item = pending[port][i];
        bit same = item.kind == KIND_PTP;
        if (same) begin
          same = frame[payload+30] == item.request.ptp[30] && frame[payload+31] == item.request.ptp[31];
          for (int b = 20; b < 30 && same; b++) same = frame[payload+24+b] == item.request.ptp[b];
        end
        if (same) return item;
      end
    end else begin
      foreach (pending[port][i]) begin
        rx_item item = pending[port][i];
        bit same = item.kind == KIND_NTP || item.kind == KIND_NTP_AUTH;
        for (int b = 0; b < 8 && same; b++) same = frame[payload+24+b] == item.request.ntp[40+b];
        if (same) return item;
      end
    end
    return null;
  endfunction

  // REPLY HEADER

  // One host write of a header register. start and finish are the core cycles of its transfer,
  // next is the following write of the same register.
  class header_write;
    int          register_index;
    logic [31:0] value;
    longint      start = -1;
    longint      finish = -1;
    int          next = -1;
  endclass

  // For each register, the write whose value a reply carries (-1 for the value before the sweep)
  class header_sample;
    int     port;
    int     id;
    longint last_beat;
    longint reply_end;
    bit     complete;   // every register shows a value that the host wrote
    int     written[6];
  endclass

  localparam int HEADER_NONE = 1 << 30;
  localparam int OFFSET_BASE = 100;
  localparam int OFFSET_SPAN = 400;

  string        header_names[6] = '{"NTP_CFG", "NTP_ROOT_DELAY", "NTP_ROOT_DISP", "NTP_REFID", "NTP_REF_SEC",
                                    "NTP_REF_FRAC"};
  bit           header_sweep = 1'b0;
  header_write  header_writes[$];
  header_sample header_samples[$];
  int           header_lookup[logic [34:0]];
  int           header_first[6];
  int           header_last[6];
  logic [31:0]  header_before[6];
  int           header_failures = 0;
  int           header_digest_misses = 0;
  int           header_mixes = 0;
  int           header_torn = 0;
  // Offsets from the last beat of the writes found in misses: digest wrong (0) or value torn (1),
  // by register and port
  bit           header_offsets[2][6][2][OFFSET_SPAN];

  function automatic bit same_bytes(bytes_t a, bytes_t b, int count);
    if (a.size() != b.size()) return 1'b0;
    for (int i = 0; i < count; i++)
      if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // The first failures are printed, the rest counted and summed up at the end of the sweep
  function automatic void header_fail(string message);
    header_failures++;
    if (header_failures <= 8) fail(message);
  endfunction

  function automatic int header_following(int register_index, int write_index);
    int next = write_index < 0 ? header_first[register_index] : header_writes[write_index].next;
    return next < 0 ? HEADER_NONE : next;
  endfunction

  // Register values once the first count writes of the sweep are in effect
  function automatic void header_state(int count, output logic [31:0] values[6]);
    bit found[6];
    int left = 6;
    for (int r = 0; r < 6; r++) begin
      values[r] = header_before[r];
      found[r] = 1'b0;
    end
    for (int j = count - 1; j >= 0 && left > 0; j--) begin
      int r = header_writes[j].register_index;
      if (!found[r]) begin
        values[r] = header_writes[j].value;
        found[r] = 1'b1;
        left--;
      end
    end
  endfunction

  // Core cycles from the start of a header write's transfer to its end, the shortest of the sweep
  function automatic longint transfer_length();
    longint length = 64'h7FFFFFFF;
    foreach (header_writes[j]) length = min64(length, header_writes[j].finish - header_writes[j].start);
    return length;
  endfunction

  function automatic void note_offset(int miss, int write_index, int port, longint last_beat);
    int r = header_writes[write_index].register_index;
    longint offset = header_writes[write_index].start - last_beat;
    if (offset >= -OFFSET_BASE && offset < OFFSET_SPAN - OFFSET_BASE) header_offsets[miss][r][port][offset + OFFSET_BASE] = 1'b1;
  endfunction

  function automatic string write_text(int write_index, longint last_beat);
    if (write_index < 0) return "before the sweep";
    return $sformatf("write %0d, %0d cycles from the last beat", write_index, header_writes[write_index].start - last_beat);
  endfunction

  // The digest signs other header register values than those sent. The writes between the
  // signed and the sent values are noted with their offsets from the request's last beat.
  function automatic void header_digest_miss(int port, rx_item item, bytes_t header, logic [127:0] tag, int low,
                                             int high);
    logic [31:0] values[6];
    int signed_state = -1;
    int first = 0;
    int from;
    int to;
    string between = "";
    header_digest_misses++;
    while (first < header_writes.size() && header_writes[first].finish >= 0 &&
           header_writes[first].finish < item.c_last - 200)
      first++;
    header_state(first, values);
    for (int s = first; s <= header_writes.size() && signed_state < 0; s++) begin
      if (s > first) values[header_writes[s-1].register_index] = header_writes[s-1].value;
      if (tsr_model::cmac_tag(item.fetch_key, item.fetch_k1, tsr_frames::header_with_fields(header, values)) == tag)
        signed_state = s;
    end
    if (signed_state < 0) begin
      header_fail($sformatf("port %0d reply to request %0d: digest does not match the header sent, and signs no set of header register values of the sweep",
                            port, item.id));
      return;
    end
    if (low > high) begin
      header_fail($sformatf("port %0d reply to request %0d: digest signs the header registers after %0d writes, the header sent is no set of them",
                            port, item.id, signed_state));
      return;
    end
    from = signed_state < low ? signed_state : high;
    to = signed_state < low ? low : signed_state;
    for (int j = from; j < to; j++) begin
      note_offset(0, j, port, item.c_last);
      between = {between, $sformatf(" %s at %0d", header_names[header_writes[j].register_index],
                                    header_writes[j].start - item.c_last)};
    end
    header_fail($sformatf("port %0d reply to request %0d (last beat %0d): digest signs the header registers after %0d writes, the header sent shows them after %0d; writes between, cycles from the last beat:%s",
                          port, item.id, item.c_last, signed_state, low, between));
  endfunction

  // A value that no write gave may be made of the bytes of one write and the next
  function automatic string torn_text(int port, int register_index, logic [31:0] value, longint last_beat);
    int earlier = -1;
    for (int later = header_first[register_index]; later >= 0; later = header_writes[later].next) begin
      logic [31:0] first = earlier < 0 ? header_before[register_index] : header_writes[earlier].value;
      logic [31:0] second = header_writes[later].value;
      bit torn = 1'b1;
      for (int i = 0; i < 4 && torn; i++)
        torn = value[8*i +: 8] == first[8*i +: 8] || value[8*i +: 8] == second[8*i +: 8];
      if (torn) begin
        note_offset(1, later, port, last_beat);
        return $sformatf(", made of the bytes of %s and %s", write_text(earlier, last_beat), write_text(later, last_beat));
      end
      earlier = later;
    end
    return "";
  endfunction

  // The sent header must show the registers as they were in one cycle. The rest of the reply is
  // compared with the values it carries.
  function automatic void header_reply(int port, rx_item item, bytes_t frame, bit digest_ok, tsr_config result);
    bytes_t header = tsr_frames::reply_ntp_header(frame);
    logic [31:0] carried[6];
    header_sample sample = new;
    int low = 0;
    int high = HEADER_NONE;
    bit known = 1'b1;
    tsr_frames::header_fields(header, carried);
    result.set_header_registers(carried);
    for (int r = 0; r < 6; r++) begin
      logic [34:0] key = {3'(r), carried[r]};
      if (header_lookup.exists(key)) begin
        sample.written[r] = header_lookup[key];
        if (sample.written[r] + 1 > low) low = sample.written[r] + 1;
        if (header_following(r, sample.written[r]) < high) high = header_following(r, sample.written[r]);
      end else begin
        known = 1'b0;
        header_torn++;
        header_fail($sformatf("port %0d reply to request %0d (last beat %0d) carries %s 0x%08x, which the host never wrote%s",
                              port, item.id, item.c_last, header_names[r], carried[r],
                              torn_text(port, r, carried[r], item.c_last)));
      end
    end
    sample.port = port;
    sample.id = item.id;
    sample.last_beat = item.c_last;
    sample.reply_end = core_cycle;
    sample.complete = known;
    header_samples.push_back(sample);
    if (!known) begin
      if (!digest_ok) header_digest_miss(port, item, header, tsr_frames::reply_digest(frame), 1, 0);
      return;
    end
    if (low > high) begin
      string fields = "";
      header_mixes++;
      for (int r = 0; r < 6; r++)
        fields = {fields, $sformatf(" %s from %s;", header_names[r], write_text(sample.written[r], item.c_last))};
      header_fail($sformatf("port %0d reply to request %0d (last beat %0d) mixes two sets of header registers:%s",
                            port, item.id, item.c_last, fields));
    end
    if (!digest_ok) header_digest_miss(port, item, header, tsr_frames::reply_digest(frame), low, high);
  endfunction

  // The configuration that a reply is compared with. Its header registers are those sampled
  // after the request's last beat, or during the sweep those the reply carries, which the
  // sweep's own checks judge. compared is the number of bytes left to compare, without the
  // digest once it is found wrong here.
  function automatic tsr_config reply_configuration(int port, rx_item item, bytes_t frame, output int compared);
    tsr_config result = new cfg;
    bit digest_ok = 1'b1;
    compared = frame.size();
    result.set_header_registers(item.header);
    if (item.kind != KIND_NTP && item.kind != KIND_NTP_AUTH) return result;
    if (item.kind == KIND_NTP_AUTH) begin
      digest_ok = tsr_frames::reply_digest_matches(frame, item.fetch_key, item.fetch_k1);
      if (!digest_ok) compared = frame.size() - 16;
    end
    if (header_sweep) begin
      header_reply(port, item, frame, digest_ok, result);
    end else if (!digest_ok) begin
      fail($sformatf("port %0d reply to request %0d: digest does not match the header sent", port, item.id));
    end
    return result;
  endfunction

  function automatic void tx_frame_done(int port, bytes_t frame, longint launch);
    rx_item item = match_reply(port, frame);
    time_segment readings[$];
    logic [31:0] offsets[$];
    logic [31:0] egresses[$];
    bit matched = 1'b0;
    bytes_t expected;
    tsr_config reply_cfg;
    int compared;
    if (item == null) begin
      fail($sformatf("port %0d sent a reply that answers no pending request: %s", port, hex_bytes(frame, 0, 64)));
      return;
    end

    // Replies leave in admission order. An older request without a reply was dropped, unless
    // it can still be admitted after this one, which needs this one's last beat before its
    // admission.
    begin
      rx_item waiting[$];
      while (pending[port].size() != 0 && pending[port][0] != item) begin
        rx_item older = pending[port].pop_front();
        bit may_reply = (older.mask & (1 << OUT_REPLY)) != 0;
        if (may_reply && item.c_last < older.admit_last) begin
          waiting.push_back(older);
        end else if ((older.mask & OUT_DROPS) == 0) begin
          fail($sformatf("port %0d request %0d (kind %0d, last beat %0d) got no reply before younger request %0d, whose last beat %0d came after its admission",
                         port, older.id, older.kind, older.c_last, item.id, item.c_last));
          older.resolved = 1'b1;
        end else begin
          resolve_drop(port, older);
        end
      end
      void'(pending[port].pop_front());
      for (int i = waiting.size() - 1; i >= 0; i--) pending[port].push_front(waiting[i]);
    end
    item.replied = 1'b1;
    item.resolved = 1'b1;
    item.reply = frame;
    item.launch = launch;
    item.latency = int'(launch - item.c_last);
    if ((item.mask & (1 << OUT_REPLY)) == 0)
      fail($sformatf("port %0d request %0d was answered, expected drop mask 0x%02x", port, item.id, item.mask));
    exp_replies[port]++;
    total_replies++;
    reply_count_port[port]++;
    fold_events(port, item, launch);
    reply_cfg = reply_configuration(port, item, frame, compared);

    // timestamps on the scale read after admission, with the NTP_SEC_OFFSET and EGRESS_LAT of
    // that reading; admission lies between the last beat and L - LAT, the reading at most 18
    // cycles after it
    reading_segments(item.c_last + 1, launch - longint'(cfg.class_latency(item.kind)) + 18, readings);
    if (readings.size() == 0) begin
      fail($sformatf("bench: no time scale known for request %0d", item.id));
      return;
    end
    value_candidates(offset_values, item.c_last, launch, offsets);
    value_candidates(egress_values[port], item.c_last, launch, egresses);
    foreach (readings[i]) begin
      foreach (offsets[k]) begin
        foreach (egresses[j]) begin
          if (!matched) begin
            time_t t2 = tsr_model::time_add_ns(time_at(readings[i], item.c_sof), -longint'(cfg.ingress[port]));
            time_t t3 = tsr_model::time_add_ns(time_at(readings[i], launch), longint'(egresses[j]));
            reply_cfg.ntp_sec_offset = offsets[k];
            expected = tsr_frames::expected_reply(item.request, reply_cfg, port, t2, t3, item.fetch_key, item.fetch_k1);
            if (same_bytes(expected, frame, compared)) matched = 1'b1;
          end
        end
      end
    end
    if (!matched) begin
      time_t t2 = tsr_model::time_add_ns(time_at(readings[0], item.c_sof), -longint'(cfg.ingress[port]));
      time_t t3 = tsr_model::time_add_ns(time_at(readings[0], launch), longint'(cfg.egress[port]));
      reply_cfg.ntp_sec_offset = cfg.ntp_sec_offset;
      expected = tsr_frames::expected_reply(item.request, reply_cfg, port, t2, t3, item.fetch_key, item.fetch_k1);
      if (expected.size() != frame.size()) begin
        fail($sformatf("port %0d reply to request %0d has %0d bytes, expected %0d", port, item.id, frame.size(),
                       expected.size()));
      end else begin
        for (int i = 0; i < compared; i++)
          if (frame[i] != expected[i]) begin
            fail($sformatf("port %0d reply to request %0d (kind %0d) differs from byte %0d: %s, expected %s",
                           port, item.id, item.kind, i, hex_bytes(frame, i, 12), hex_bytes(expected, i, 12)));
            break;
          end
      end
    end
  endfunction

  // MAC RECEIVE MODEL

  function automatic void rx_beat_accepted(int port, rx_item item, longint cycle);
    int ip = (item.data.size() >= 14 && tsr_model::get16(item.data, 12) == 16'h8100) ? 18 : 14;
    int first_byte = 4 * item.beat;
    if (item.beat == 0) item.c_first = cycle;
    if (ip + 23 >= first_byte && ip + 23 < first_byte + 4) port_known(item, cycle);
    if (ip + 28 + 51 >= first_byte && ip + 28 + 51 < first_byte + 4) key_known(item, cycle);
    item.beat++;
    if (4 * item.beat >= item.data.size()) begin
      void'(rx_deliver[port].pop_front());
      frame_done(item, cycle);
    end
  endfunction


  task automatic rx_step();
    longint c;
    c = core_cycle;
    for (int p = 0; p < 2; p++) begin
      rx_sof[p] <= 1'b0;

      // beat of the previous cycle
      if (rx_valid_now[p] && rx_ready_sample[p] && rx_reset_mark[p] == core_reset_count &&
          rx_deliver[p].size() != 0) begin
        automatic rx_item item = rx_deliver[p][0];
        rx_valid_now[p] = 1'b0;
        if (item.interrupted && item.tail_gap > 0 && item.hold_until < 0) item.hold_until = c + item.tail_gap;
        rx_beat_accepted(p, item, c - 1);
      end

      // start of frame
      if (source.waiting[p].size() != 0 && c >= source.waiting[p][0].start && real'(c) >= next_sof_ok[p]) begin
        automatic rx_item item = source.waiting[p].pop_front();
        next_sof_ok[p] = real'(c) + frame_wire_cycles(item.data.size(), cfg.link_speed[p]);
        if (rx_tready[p] === 1'b1 && !core_in_reset) begin
          // the MAC holds at most one frame besides the one it delivers
          automatic int waiting_first = 0;
          foreach (rx_deliver[p][i]) if (rx_deliver[p][i].beat == 0) waiting_first++;
          if (waiting_first >= 2) fail($sformatf("bench: port %0d MAC model strobes a third stamp", p));
          rx_sof[p] <= !item.no_sof;
          item.strobed = 1'b1;
          item.c_sof = c;
          item.t0_q16 = longint'(c + item.lead) <<< 16;
          item.hold_until = -1;
          rx_deliver[p].push_back(item);
        end else begin
          item.lost = 1'b1;
        end
      end

      // beat for this cycle
      if (!rx_valid_now[p] && rx_deliver[p].size() != 0) begin
        automatic rx_item item = rx_deliver[p][0];
        automatic longint due = tsr_model::ceil_q16(item.t0_q16 + longint'(item.beat) * item.pace_q16);
        automatic bit ready = c >= due && (item.hold_until < 0 || c >= item.hold_until);
        if (ready && item.jitter && $urandom_range(0, 7) == 0) begin
          item.t0_q16 += 65536;
          ready = 1'b0;
        end
        if (ready) begin
          automatic logic [31:0] word = 32'h0;
          automatic logic [3:0] keep = 4'h0;
          automatic bit last = 4 * (item.beat + 1) >= item.data.size();
          for (int b = 0; b < 4; b++)
            if (4 * item.beat + b < item.data.size()) begin
              word[8*b +: 8] = item.data[4*item.beat+b];
              keep[b] = 1'b1;
            end else begin
              word[8*b +: 8] = 8'($urandom);
            end
          rx_tdata[p] <= word;
          rx_tkeep[p] <= keep;
          rx_tlast[p] <= last;
          rx_tuser[p] <= last ? item.tuser : 1'($urandom);
          rx_tvalid[p] <= 1'b1;
          rx_valid_now[p] = 1'b1;
        end else begin
          rx_tvalid[p] <= 1'b0;
          rx_tdata[p] <= 32'($urandom);
          rx_tlast[p] <= 1'($urandom);
          rx_tuser[p] <= 1'($urandom);
        end
      end else if (!rx_valid_now[p]) begin
        rx_tvalid[p] <= 1'b0;
      end
    end
    // tready of this cycle, taken before any reset that may follow in it
    for (int p = 0; p < 2; p++) begin
      rx_ready_sample[p] = rx_tready[p] === 1'b1 && !core_in_reset;
      rx_reset_mark[p] = core_reset_count;
    end
  endtask

  // MAC TRANSMIT MODEL


  // tx_tready of this cycle, lowered only where the MAC contract allows
  function automatic bit tx_ready_for(int p, longint c);
    bit allow_low = !tx_prev_ready[p] || (tx_prev_valid[p] && tx_prev_last[p]);
    bit want_low;
    bit ready;
    if (tx_pause[p] && c >= tx_release_cycle[p]) tx_pause[p] = 1'b0;
    want_low = tx_pause[p] && c < tx_release_cycle[p];
    ready = !(want_low && allow_low);
    if (tx_stall_left[p] > 0 && tx_hold[p]) begin
      ready = 1'b0;
      tx_stall_left[p]--;
    end
    if (tx_stall_first[p] && tx_tvalid[p] === 1'b1 && !tx_in_frame[p] && !tx_hold[p]) begin
      ready = 1'b0;
      tx_stall_first[p] = 1'b0;
      tx_stall_left[p] = tx_stall_length[p] - 1;
    end
    if (tx_stall_beat[p] > 0 && tx_in_frame[p] && tx_beat_index[p] == tx_stall_beat[p] && !tx_hold[p]) begin
      ready = 1'b0;
      tx_stall_beat[p] = 0;
      tx_stall_left[p] = tx_stall_length[p] - 1;
    end
    tx_tready[p] = ready;
    return ready;
  endfunction

  task automatic tx_step();
    longint c;
    c = core_cycle;
    for (int p = 0; p < 2; p++) begin
      automatic bit valid = tx_tvalid[p] === 1'b1;
      automatic bit ready = tx_ready_for(p, c);
      automatic logic [31:0] data = tx_tdata[p];
      automatic logic [3:0] keep = tx_tkeep[p];
      automatic bit last = tx_tlast[p] === 1'b1;
      automatic bit sof = tx_sof[p] === 1'b1;
      if (core_in_reset || !core_ready_seen) begin
        if (core_in_reset && core_cycle != core_reset_cycle && valid)
          fail($sformatf("port %0d tx_tvalid high during core reset", p));
        tx_in_frame[p] = 1'b0;
        tx_hold[p] = 1'b0;
        tx_bytes[p].delete();
      end else begin
        if (tx_hold[p]) begin
          if (!valid) fail($sformatf("port %0d dropped tvalid before the beat was accepted", p));
          else if (data !== tx_prev_data[p] || keep !== tx_prev_keep[p] || last !== tx_prev_last[p] ||
                   sof !== tx_prev_sof[p])
            fail($sformatf("port %0d changed a beat before it was accepted", p));
        end
        if (valid) begin
          automatic bit first = !tx_in_frame[p];
          if (first && !tx_hold[p]) begin
            tx_launch[p] = c;
            tx_launch_speed[p] = cfg.link_speed[p];
            if (!tx_prev_ready[p]) fail($sformatf("port %0d launched in cycle %0d with tx_tready low before", p, c));
          end
          if (sof !== first) fail($sformatf("port %0d tx_sof is %0d on a %s beat", p, sof, first ? "first" : "later"));
          if (!last && keep !== 4'hF) fail($sformatf("port %0d tkeep 0x%h before the last beat", p, keep));
          if (last && !(keep == 4'h1 || keep == 4'h3 || keep == 4'h7 || keep == 4'hF))
            fail($sformatf("port %0d last tkeep 0x%h", p, keep));
          if (ready) begin
            if (first) begin
              if (tx_prev_accept[p] > 0 && real'(c - tx_prev_accept[p]) < tx_prev_wire[p] - 1.0)
                fail($sformatf("port %0d reply started %0d cycles after the previous one, whose wire time is %0.2f",
                               p, c - tx_prev_accept[p], tx_prev_wire[p]));
              tx_prev_accept[p] = c;
              tx_beat_index[p] = 0;
            end
            for (int b = 0; b < 4; b++) if (keep[b]) tx_bytes[p].push_back(data[8*b +: 8]);
            tx_beat_index[p]++;
            tx_hold[p] = 1'b0;
            if (last) begin
              tx_prev_wire[p] = frame_wire_cycles(tx_bytes[p].size(), tx_launch_speed[p]);
              tx_in_frame[p] = 1'b0;
              reply_sent(p, tx_launch[p], tx_bytes[p].size(), tx_launch_speed[p]);
              tx_frame_done(p, tx_bytes[p], tx_launch[p]);
              tx_bytes[p].delete();
            end else begin
              tx_in_frame[p] = 1'b1;
            end
          end else begin
            tx_hold[p] = 1'b1;
            exp_stalls[p]++;
          end
        end else if (sof) begin
          fail($sformatf("port %0d tx_sof high without tvalid", p));
        end
      end
      tx_prev_valid[p] = valid;
      tx_prev_ready[p] = ready;
      tx_prev_last[p] = last;
      tx_prev_data[p] = data;
      tx_prev_keep[p] = keep;
      tx_prev_sof[p] = sof;
    end
  endtask

  // RESET CHECKS

  // An AHB-Lite slave keeps HREADYOUT high and responds OKAY while in reset
  always @(negedge clk_fabric) begin : fabric_bench
    if (fabric_in_reset && reset_seen) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %0d hresp %0d during the fabric reset", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic reset_step();
    if (reset_seen) begin
      for (int p = 0; p < 2; p++) begin
        if (core_in_reset && core_cycle != core_reset_cycle && rx_tready[p] !== 1'b0)
          fail($sformatf("port %0d rx_tready high during core reset", p));
        if (!core_in_reset && core_ready_seen && rx_tready[p] !== 1'b1)
          fail($sformatf("port %0d rx_tready low while the core is ready", p));
        if (!core_in_reset && !core_ready_seen && core_reset_count > 0 && rx_tready[p] === 1'b1) begin
          if (core_cycle - core_reset_end < 256)
            fail($sformatf("port %0d rx_tready rose %0d cycles after the core reset ended, before the clear walk",
                           p, core_cycle - core_reset_end));
        end
      end
    end
  endtask

  always @(negedge clk_core) begin : core_bench
    tod_step();
    reset_step();
    tx_step();
    rx_step();
  end

  // RESET PROCEDURES

  function automatic void core_reset_effects();
    cfg.reset();
    limiter.clear();
    for (int i = 0; i < 512; i++) begin
      key_store[i] = 0;
      k1_store[i] = 0;
    end
    time_known = 1'b0;
    sync_from_zero = 1'b0;
    candidates.delete();
    segments.delete();
    segment_now = null;
    paths.delete();
    addend_records.delete();
    valid_expect = 0;
    valid_window_low = 64'h7FFFFFFFFFFFFFFF;
    valid_window_high = -1;
    tod_prev_ok = 1'b0;
    set_sec_hi = 0;
    set_sec_lo = 0;
    set_ns = 0;
    step_sec = 0;
    step_ns = 0;
    pps_ctrl = 0;
    tick_base_low = 0;
    tick_base_high = 0;
    tick_cycle_low = core_cycle;
    tick_cycle_high = core_cycle;
    tick_period = 64'h100000;
    engine_low = -1000;
    engine_high = -1000;
    engine_prev_low = -1000;
    engine_last_port = -1;
    engine_last_item = null;
    for (int p = 0; p < 2; p++) begin
      foreach (rx_deliver[p][i]) rx_deliver[p][i].interrupted = 1'b1;
      foreach (source.waiting[p][i]) source.waiting[p][i].lost = 1'b1;
      source.waiting[p].delete();
      foreach (pending[p][i]) pending[p][i].resolved = 1'b1;
      pending[p].delete();
      events[p].delete();
      exp_rx_frames[p] = 0;
      exp_rx_errors[p] = 0;
      exp_rx_ntp[p] = 0;
      exp_rx_ptp[p] = 0;
      exp_replies[p] = 0;
      exp_stalls[p] = 0;
      for (int k = 0; k < 13; k++) definite_drops[p][k] = 0;
      flexible_drops[p].delete();
      free_low[p] = 0;
      free_high[p] = core_cycle <<< 16;
      sent_launch[p].delete();
      sent_end[p].delete();
      tx_prev_accept[p] = 0;
    end
    offset_values.delete();
    offset_written(cfg.ntp_sec_offset, core_cycle, core_cycle);
    for (int p = 0; p < 2; p++) begin
      egress_values[p].delete();
      egress_written(p, {16'h0, cfg.egress[p]}, core_cycle, core_cycle);
    end
  endfunction

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_count++;
    core_reset_cycle = core_cycle;
    core_in_reset = 1'b1;
    core_ready_seen = 1'b0;
    core_reset_effects();
    #(0.05);
    if (reset_seen) begin
      for (int p = 0; p < 2; p++) begin
        if (rx_tready[p] !== 1'b0) fail($sformatf("port %0d rx_tready did not fall with the core reset", p));
        if (tx_tvalid[p] === 1'b1) fail($sformatf("port %0d tx_tvalid did not fall with the core reset", p));
      end
    end
  endtask

  task automatic assert_fabric_reset();
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1'b1;
    fabric_reset_start = fabric_cycle;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(0.05);
    if (reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %0d hresp %0d as the fabric reset is asserted", ahb_hreadyout, ahb_hresp));
  endtask

  // Holds the asserted resets for the minimum lengths and releases them
  task automatic hold_and_release(bit core, bit fabric);
    longint core_start = core_cycle;
    longint fabric_start = fabric_cycle;
    int core_edges = core ? 4 : 3;
    int fabric_edges = fabric ? 4 : 3;
    while (core_cycle - core_start < core_edges || fabric_cycle - fabric_start < fabric_edges)
      @(posedge clk_core or posedge clk_fabric);
    #(0.3);
    if (core) rst_core_n = 1'b1;
    if (fabric) rst_fabric_n = 1'b1;
    fork
      if (core) begin
        repeat (2) @(posedge clk_core);
        core_reset_end = core_cycle;
        core_in_reset = 1'b0;
        sync_from_zero = 1'b1;
        for (int p = 0; p < 2; p++) free_time_past(p);
      end
      if (fabric) begin
        repeat (2) @(posedge clk_fabric);
        fabric_reset_end = fabric_cycle;
        fabric_in_reset = 1'b0;
      end
    join
  endtask

  task automatic reset_pulse(bit core, bit fabric);
    if (core) assert_core_reset();
    if (fabric) assert_fabric_reset();
    hold_and_release(core, fabric);
  endtask

  task automatic wait_core_ready();
    longint start = core_cycle;
    logic [31:0] status;
    while (!(rx_tready[0] === 1'b1 && rx_tready[1] === 1'b1)) begin
      @(negedge clk_core);
      if (core_cycle - start > 3000) begin
        fail("the core never became ready");
        break;
      end
    end
    if (core_cycle - core_reset_end > 400)
      fail($sformatf("the core became ready %0d cycles after its reset", core_cycle - core_reset_end));
    core_ready_seen = 1'b1;
    // STATUS crosses into the fabric domain a few cycles later
    status = 32'h0;
    for (int i = 0; i < 8 && status != 32'h1; i++) reg_read(A_STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS reads 0x%08x after the core became ready", status));
  endtask

  // Both resets from the start state: 0 together, 1 core then fabric, 2 fabric then core
  task automatic power_on(int order);
    logic [31:0] value;
    int status;
    for (int p = 0; p < 2; p++) begin
      rx_valid_now[p] = 1'b0;
      rx_ready_sample[p] = 1'b0;
      rx_reset_mark[p] = 0;
      reply_count_port[p] = 0;
      tx_in_frame[p] = 1'b0;
      tx_hold[p] = 1'b0;
      tx_prev_valid[p] = 1'b0;
      tx_prev_ready[p] = 1'b1;
      tx_prev_last[p] = 1'b0;
      tx_prev_accept[p] = 0;
      tx_beat_index[p] = 0;
      rx_tvalid[p] = 1'b0;
      rx_tdata[p] = 32'h0;
      rx_tkeep[p] = 4'h0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
      rx_sof[p] = 1'b0;
      tx_tready[p] = 1'b1;
      tx_pause[p] = 1'b0;
      tx_release_cycle[p] = 0;
      next_sof_ok[p] = 0;
    end
    wait_cycles(3);
    reset_seen = 1'b1;
    if (order == 0) begin
      reset_pulse(1'b1, 1'b1);
    end else if (order == 1) begin
      reset_pulse(1'b1, 1'b0);
      wait_cycles(5);
      reset_pulse(1'b0, 1'b1);
    end else begin
      reset_pulse(1'b0, 1'b1);
      wait_cycles(5);
      reset_pulse(1'b1, 1'b0);
    end
    if (order != 2) begin
      // fabric register in the first cycle after the fabric reset
      host_access(1'b0, A_ID, 32'h0, 3'd2, 1'b0, status, value);
      if (status != AHB_OKAY || value !== 32'h54535201)
        fail($sformatf("ID read in the first cycle after reset: response %0d value 0x%08x", status, value));
    end
    reg_access_expect(1'b0, A_CTRL, 3'd2, AHB_ERROR, "core register during the clear walk");
    reg_expect(A_STATUS, 32'h0, "STATUS during the clear walk");
    wait_core_ready();
  endtask

  // CONFIGURATION

  logic [47:0] base_seconds;

  task automatic reset_latency(logic [11:0] address);
    case (address)
      A_LAT_AUTH: reg_write(address, {16'h0, reset_config.lat_auth});
      A_LAT_PLAIN: reg_write(address, {16'h0, reset_config.lat_plain});
      default: reg_write(address, {16'h0, reset_config.lat_ptp});
    endcase
  endtask

  task automatic reset_latencies();
    reset_latency(A_LAT_AUTH);
    reset_latency(A_LAT_PLAIN);
    reset_latency(A_LAT_PTP);
  endtask

  task automatic configure(bit limiter_on, bit set_time = 1'b1);
    reg_write(A_CTRL, limiter_on ? 32'h1F : 32'h0F);
    reg_write(A_MAC_HI, 32'h00000254);
    reg_write(A_MAC_LO, 32'h53520010);
    reg_write(A_IPV4, 32'hC0A80A01);
    reg_write(A_MAC_HI + 12'h080, 32'h00000254);
    reg_write(A_MAC_LO + 12'h080, 32'h53520011);
    reg_write(A_IPV4 + 12'h080, 32'hC0A80B01);
    reg_write(A_INGRESS_LAT, 32'd84);
    reg_write(A_INGRESS_LAT + 12'h080, 32'd131);
    reg_write(A_EGRESS_LAT, 32'd122);
    reg_write(A_EGRESS_LAT + 12'h080, 32'd97);
    reg_write(A_NTP_CFG, 32'h00EC0100);
    reg_write(A_NTP_ROOT_DELAY, 32'h00000123);
    reg_write(A_NTP_ROOT_DISP, 32'h00000456);
    reg_write(A_NTP_REFID, 32'h47505300);
    reg_write(A_NTP_REF_SEC, 32'hE8F1A2B3 ^ 32'(seed));
    reg_write(A_NTP_REF_FRAC, 32'h5A5AC3C3);
    reg_write(A_PTP_CLOCK_ID_HI, 32'h0011AAFF);
    reg_write(A_PTP_CLOCK_ID_LO, 32'hFE22BB33 ^ 32'(seed));
    reg_write(A_PTP_CFG, 32'h0000FE18);
    reg_write(A_LIM_PRESCALE, 32'h00FFFFFF);
    reg_write(A_LIM_INTERVAL, 32'd1);
    reg_write(A_LIM_TOLERANCE, 32'd4000);
    reg_write(A_LIM_SEED, 32'h3C5A9E17 ^ 32'(seed));
    if (set_time) time_set(base_seconds, 30'd999999000);
    for (int p = 0; p < 2; p++) free_time_past(p);
  endtask

  // REQUESTS

  function automatic tsr_request make_ntp(int port, int client, int kind, int key_id, bit vlan = 1'b0);
    bit known = key_id >= 0 && key_id < 512;
    return tsr_frames::ntp_request(cfg, port, client, kind, 32'(key_id), known ? key_store[key_id] : 128'h0,
                                   known ? k1_store[key_id] : 128'h0, vlan, source.next_id);
  endfunction

  function automatic tsr_request make_ptp(int port, int client, bit group, bit vlan = 1'b0);
    return tsr_frames::ptp_request(cfg, port, client, group, vlan, source.next_id);
  endfunction

  // Queues a request. expect_kind is the class the frame must parse as, or -1
  function automatic rx_item send(int port, tsr_request request, int expect_kind = -1, bit tuser = 1'b0,
                                  longint start = 0);
    rx_item item = source.add(port, request.build(), tuser, request, start);
    if (expect_kind >= 0 && source.kind_of(item, cfg) != expect_kind)
      fail($sformatf("bench: frame %0d does not parse as class %0d in the model", item.id, expect_kind));
    return item;
  endfunction

  function automatic rx_item send_raw(int port, bytes_t data, bit tuser = 1'b0, longint start = 0);
    return source.add(port, data, tuser, null, start);
  endfunction

  function automatic bit port_busy(int port);
    if (source.waiting[port].size() != 0 || rx_deliver[port].size() != 0) return 1'b1;
    foreach (pending[port][i])
      if (pending[port][i].mask == (1 << OUT_REPLY)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_replies_body(longint timeout);
    longint start = core_cycle;
    while (port_busy(0) || port_busy(1)) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        for (int p = 0; p < 2; p++)
          foreach (pending[p][i])
            if (pending[p][i].mask == (1 << OUT_REPLY))
              fail($sformatf("port %0d request %0d (kind %0d, last beat %0d) still has no reply", p,
                             pending[p][i].id, pending[p][i].kind, pending[p][i].c_last));
        if (source.waiting[0].size() + source.waiting[1].size() + rx_deliver[0].size() + rx_deliver[1].size() != 0)
          fail("frames still queued at the MAC");
        stop_now = 1'b1;
        break;
      end
    end
  endtask

  // Waits for quiet, then closes every request that got no reply
  task automatic settle_body(longint quiet);
    wait_replies_body(20000);
    if (quiet == 0) begin
      quiet = max64(longint'(cfg.lat_auth) + 200, max64(longint'(cfg.lat_plain), longint'(cfg.lat_ptp))) + 400;
    end
    wait_cycles(quiet);
    for (int p = 0; p < 2; p++) begin
      while (pending[p].size() != 0) resolve_drop(p, pending[p].pop_front());
      fold_events(p, null, 0);
      free_time_past(p);
    end
  endtask

  // COUNTERS

  task automatic check_counters_body(string where);
    for (int p = 0; p < 2; p++) begin
      logic [31:0] count[13];
      longint deficit[13];
      int flexible[$];
      string names[13] = '{"RX_FRAMES", "RX_ERRORS", "RX_NTP", "RX_PTP", "DROP_SLOT", "DROP_RATE", "DROP_KEY",
                           "DROP_AUTH", "DROP_BUSY", "DROP_LAUNCH", "DROP_FLUSH", "TX_REPLIES", "TX_STALLS"};
      longint drops = 0;
      for (int k = 0; k < 13; k++) reg_read(A_COUNTERS + 12'(128 * p + 4 * k), count[k]);
      $display("counters %s port %0d: %0d %0d %0d %0d | %0d %0d %0d %0d %0d %0d %0d | %0d %0d", where, p,
               count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7], count[8],
               count[9], count[10], count[11], count[12]);
      if (count[0] != exp_rx_frames[p])
        fail($sformatf("%s port %0d RX_FRAMES %0d, expected %0d", where, p, count[0], exp_rx_frames[p]));
      if (count[1] != exp_rx_errors[p])
        fail($sformatf("%s port %0d RX_ERRORS %0d, expected %0d", where, p, count[1], exp_rx_errors[p]));
      if (count[2] != exp_rx_ntp[p])
        fail($sformatf("%s port %0d RX_NTP %0d, expected %0d", where, p, count[2], exp_rx_ntp[p]));
      if (count[3] != exp_rx_ptp[p])
        fail($sformatf("%s port %0d RX_PTP %0d, expected %0d", where, p, count[3], exp_rx_ptp[p]));
      if (count[11] != exp_replies[p])
        fail($sformatf("%s port %0d TX_REPLIES %0d, expected %0d", where, p, count[11], exp_replies[p]));
      if (count[12] != exp_stalls[p])
        fail($sformatf("%s port %0d TX_STALLS %0d, expected %0d", where, p, count[12], exp_stalls[p]));

      // certain drops exactly, open ones shared out
      for (int k = 4; k <= 10; k++) begin
        deficit[k] = longint'(count[k]) - definite_drops[p][k];
        drops += count[k];
        if (deficit[k] < 0)
          fail($sformatf("%s port %0d %s %0d, expected at least %0d", where, p, names[k], count[k],
                         definite_drops[p][k]));
      end
      flexible = flexible_drops[p];
      flexible.sort() with ($countones(item));
      foreach (flexible[i]) begin
        int best = -1;
        for (int k = 4; k <= 10; k++)
          if (flexible[i][k - 3] && deficit[k] > 0 && (best < 0 || deficit[k] > deficit[best])) best = k;
        if (best < 0) begin
          fail($sformatf("%s port %0d a request dropped as one of mask 0x%02x is in no counter", where, p,
                         flexible[i]));
        end else begin
          deficit[best]--;
        end
      end
      for (int k = 4; k <= 10; k++)
        if (deficit[k] > 0)
          fail($sformatf("%s port %0d %s %0d, expected %0d", where, p, names[k], count[k], count[k] - deficit[k]));

      // counter identity
      if (longint'(count[2]) + longint'(count[3]) != drops + longint'(count[11]))
        fail($sformatf("%s port %0d RX_NTP + RX_PTP = %0d, drops + TX_REPLIES = %0d", where, p,
                       count[2] + count[3], drops + count[11]));
    end
  endtask

  function automatic int drops_of(int port, int outcome);
    return int'(definite_drops[port][3 + outcome]);
  endfunction

  // SERVICE PROCESS

  // Long procedures run here once instead of being copied into every caller
  class service_request;
    int           kind;
    longint       number;
    int           id;
    logic [127:0] key;
    logic [47:0]  seconds;
    string        text = "";
    bit           done = 1'b0;
  endclass

  service_request service_queue[$];
  event           service_wake;
  event           service_done;

  initial begin : service_process
    forever begin
      service_request request;
      while (service_queue.size() == 0) @(service_wake);
      request = service_queue[0];
      case (request.kind)
        0: wait_replies_body(request.number);
        1: settle_body(request.number);
        2: check_counters_body(request.text);
        3: provision_body(request.id, request.key);
        default: time_set_body(request.seconds, 30'(request.number));
      endcase
      request.done = 1'b1;
      void'(service_queue.pop_front());
      -> service_done;
    end
  end

  task automatic service_call(service_request request);
    service_queue.push_back(request);
    -> service_wake;
    while (!request.done) @(service_done);
  endtask

  task automatic wait_replies(longint timeout = 20000);
    service_request request = new;
    request.kind = 0;
    request.number = timeout;
    service_call(request);
  endtask

  task automatic settle(longint quiet = 0);
    service_request request = new;
    request.kind = 1;
    request.number = quiet;
    service_call(request);
  endtask

  task automatic check_counters(string where);
    service_request request = new;
    request.kind = 2;
    request.text = where;
    service_call(request);
  endtask

  task automatic provision(int id, logic [127:0] key);
    service_request request = new;
    request.kind = 3;
    request.id = id;
    request.key = key;
    service_call(request);
  endtask

  task automatic time_set(logic [47:0] seconds, logic [29:0] ns);
    service_request request = new;
    request.kind = 4;
    request.seconds = seconds;
    request.number = longint'(ns);
    service_call(request);
  endtask

  // RUN: WORKLOAD

  int provisioned[$] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 256, 300, 384, 448, 510, 511};

  task automatic provision_all();
    foreach (provisioned[i]) provision(provisioned[i], key_for(provisioned[i], 1));
  endtask

  task automatic run_workload();
    int per_port = 160;
    int early_max = 0;
    int late_max = 0;
    rx_item items[2][$];
    configure(1'b1);
    provision_all();
    source.lead[0] = 2;
    source.pace[0] = 65536;
    source.lead[1] = 0;
    source.pace[1] = longint'(32.0 / core_period * 65536.0);
    wait_cycles(20);
    next_sof_ok[0] = real'(core_cycle + 4);
    next_sof_ok[1] = real'(core_cycle + 4) + 71.3;
    for (int i = 0; i < per_port; i++)
      for (int p = 0; p < 2; p++)
        items[p].push_back(send(p, make_ntp(p, (2 * i + p) % 64, KIND_NTP_AUTH,
                                            provisioned[(i + 5 * p) % provisioned.size()]), KIND_NTP_AUTH));
    wait_replies(per_port * 150 + 2000);
    settle();
    check_counters("workload");
    $display("FIGURE answered_pct %0.2f", total_requests == 0 ? 0.0 :
             100.0 * real'(total_replies) / real'(total_requests));

    // launches keep pace with requests
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < per_port; i++) begin
        if (i < 32 && items[p][i].latency > early_max) early_max = items[p][i].latency;
        if (i >= per_port - 32 && items[p][i].latency > late_max) late_max = items[p][i].latency;
      end
    $display("workload latency: first 32 at most %0d cycles, last 32 at most %0d cycles", early_max, late_max);
    if (late_max > early_max + 2) fail("launches drift behind requests at full rate");
  endtask

  // RUN: LATENCY

  task automatic run_latency();
    int keys[4] = '{3, 77, 300, 511};
    configure(1'b0);
    reg_write(A_EGRESS_LAT, 32'd250);
    reg_write(A_EGRESS_LAT + 12'h080, 32'd310);
    reg_write(A_INGRESS_LAT, 32'd180);
    reg_write(A_INGRESS_LAT + 12'h080, 32'd95);
    foreach (keys[i]) provision(keys[i], key_for(keys[i], 1));
    for (int round = 0; round < 24; round++) begin
      int p = round % 2;
      bit vlan = (round / 2) % 2;
      rx_item item;
      source.lead[p] = round % 3 == 0 ? 0 : 3;
      source.pace[p] = round % 3 == 0 ? longint'(32.0 / core_period * 65536.0) : 65536;
      source.jitter[p] = round % 5 == 4;
      item = send(p, make_ntp(p, 300 + round, KIND_NTP_AUTH, keys[round % 4], vlan), KIND_NTP_AUTH);
      wait_replies();
      if (item.replied) begin
        if (item.latency > latency_max) latency_max = item.latency;
        if (item.latency > 81)
          fail($sformatf("authenticated exchange took %0d cycles from last beat to first beat", item.latency));
      end
      wait_cycles(200);
      if (round % 4 == 1) begin
        void'(send(p, make_ntp(p, 400 + round, KIND_NTP, 0, vlan), KIND_NTP));
        void'(send(1 - p, make_ptp(1 - p, 500 + round, round % 8 == 1, vlan), KIND_PTP));
        wait_replies();
        wait_cycles(200);
      end
    end
    settle();
    check_counters("latency");
    $display("FIGURE auth_latency_cycles %0d", latency_max);
  endtask

  // RUN: FRAMES

  logic [11:0] rw_registers[$] = '{A_CTRL, A_LAT_AUTH, A_LAT_PLAIN, A_LAT_PTP, A_NTP_CFG, A_NTP_ROOT_DELAY,
                                   A_NTP_ROOT_DISP, A_NTP_REFID, A_NTP_REF_SEC, A_NTP_REF_FRAC, A_NTP_SEC_OFFSET,
                                   A_PTP_CLOCK_ID_HI, A_PTP_CLOCK_ID_LO, A_PTP_CFG, A_LIM_INTERVAL,
                                   A_LIM_TOLERANCE, A_LIM_PRESCALE, A_LIM_SEED, A_ADDEND_NS, A_ADDEND_FRAC,
                                   A_SET_SEC_HI, A_SET_SEC_LO, A_SET_NS, A_STEP_SEC, A_STEP_NS, A_PPS_CTRL,
                                   A_MAC_HI, A_MAC_LO, A_IPV4, A_LINK_SPEED, A_EGRESS_LAT, A_INGRESS_LAT,
                                   A_MAC_HI + 12'h080, A_MAC_LO + 12'h080, A_IPV4 + 12'h080,
                                   A_LINK_SPEED + 12'h080, A_EGRESS_LAT + 12'h080, A_INGRESS_LAT + 12'h080};
  logic [11:0] ro_registers[$] = '{A_SNAP_SEC_HI, A_SNAP_SEC_LO, A_SNAP_NS, A_PPS_CAPT_SEC_HI,
                                   A_PPS_CAPT_SEC_LO, A_PPS_CAPT_NS, A_PPS_COUNT};

  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [11:0] local_address = address >= 12'h200 ? 12'h200 + ((address - 12'h200) & 12'h7F) : address;
    case (local_address)
      A_CTRL: return 32'h1F;
      A_LAT_AUTH, A_LAT_PLAIN, A_LAT_PTP, A_PTP_CFG, A_LIM_INTERVAL, A_LIM_TOLERANCE: return 32'hFFFF;
      A_NTP_CFG: return 32'h00FFFF03;
      A_LIM_PRESCALE: return 32'hFFFFFF;
      A_ADDEND_NS: return 32'hFF;
      A_SET_SEC_HI, A_MAC_HI, A_EGRESS_LAT, A_INGRESS_LAT: return 32'hFFFF;
      A_SET_NS: return 32'h3FFFFFFF;
      A_PPS_CTRL: return 32'h1;
      A_LINK_SPEED: return 32'h3;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  task automatic check_reset_values();
    reg_expect(A_ID, 32'h54535201, "ID");
    reg_expect(A_STATUS, 32'h1, "STATUS");
    foreach (rw_registers[i]) reg_expect(rw_registers[i], mirror_value(rw_registers[i]), "reset value");
    foreach (ro_registers[i]) reg_expect(ro_registers[i], 32'h0, "reset value");
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 13; k++) reg_expect(A_COUNTERS + 12'(128 * p + 4 * k), 32'h0, "counter reset value");
  endtask

  task automatic readback_cases();
    foreach (rw_registers[i]) begin
      logic [11:0] address = rw_registers[i];
      logic [31:0] mask = register_mask(address);
      logic [31:0] value = 32'($urandom) & mask;
      logic [31:0] seen;
      if ((address & 12'h7F) == (A_LINK_SPEED & 12'h7F) && address >= 12'h200) value = 32'($urandom_range(1, 2));
      reg_write(address, value);
      reg_expect(address, mirror_value(address), "read-back");
      value = ~value & mask;
      if ((address & 12'h7F) == (A_LINK_SPEED & 12'h7F) && address >= 12'h200) value = 32'd0;
      reg_write(address, value);
      reg_expect(address, mirror_value(address), "read-back");
      // bits outside the fields read zero and are not stored
      value = 32'($urandom) | ~mask;
      if ((address & 12'h7F) == (A_LINK_SPEED & 12'h7F) && address >= 12'h200) value = ~32'd2;
      reg_write(address, value);
      reg_read(address, seen);
      if (seen !== (value & mask))
        fail($sformatf("read-back of 0x%03x gives 0x%08x after writing 0x%08x", address, seen, value));
    end
    reg_write(A_ADDEND_NS, 32'd7);
    reg_write(A_ADDEND_FRAC, 32'h849BA5E3);
    for (int p = 0; p < 2; p++) reg_write(A_LINK_SPEED + 12'(128 * p), 32'd0);
    reset_latencies();
  endtask

  task automatic ahb_error_cases();
    logic [11:0] unmapped[$] = '{12'h00C, 12'h010, 12'h01C, 12'h040, 12'h0FC, 12'h12C, 12'h13C, 12'h150,
                                 12'h17C, 12'h1AC, 12'h1BC, 12'h1D4, 12'h218, 12'h23C, 12'h274, 12'h27C,
                                 12'h298, 12'h2F4, 12'h300, 12'h7FC, 12'hFFC};
    logic [11:0] read_only[$] = '{A_ID, A_STATUS, A_SNAP_SEC_HI, A_SNAP_NS, A_PPS_CAPT_SEC_HI, A_PPS_CAPT_NS,
                                  A_PPS_COUNT, A_COUNTERS, A_COUNTERS + 12'h030, A_COUNTERS + 12'h0A4};
    logic [2:0] sizes[4] = '{3'd0, 3'd1, 3'd3, 3'd4};
    foreach (sizes[i]) begin
      reg_access_expect(1'b0, A_ID, sizes[i], AHB_ERROR, "size");
      reg_access_expect(1'b0, A_CTRL, sizes[i], AHB_ERROR, "size");
      reg_access_expect(1'b1, A_LAT_PLAIN, sizes[i], AHB_ERROR, "size");
      reg_access_expect(1'b1, A_KEY_DATA + 12'h4, sizes[i], AHB_ERROR, "size");
    end
    reg_access_expect(1'b0, 12'h010, 3'd0, AHB_ERROR, "size");
    reg_access_expect(1'b1, 12'h12C, 3'd1, AHB_ERROR, "size");
    foreach (read_only[i]) reg_access_expect(1'b1, read_only[i], 3'd2, AHB_ERROR, "write to a read-only register");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(A_KEY_DATA + 12'(4 * i), 32'($urandom));
      reg_expect(A_KEY_DATA + 12'(4 * i), 32'h0, "KEY_DATA read");
    end
    reg_expect(A_LAT_PLAIN, mirror_value(A_LAT_PLAIN), "register after failed writes");
    reg_expect(A_CTRL, mirror_value(A_CTRL), "register after failed writes");
  endtask

  // Every field condition broken once, and the allowed variants
  function automatic void frame_conditions(int p);
    tsr_request r;
    int c = 600 + 40 * p;
    bytes_t raw;

    // DESTINATION MAC AND ETHERTYPE
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_mac = 48'h025453520099; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_mac = PTP_GROUP_MAC; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_mac = 48'hFFFFFFFFFFFF; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_mac = cfg.mac[1 - p]; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.ethertype = 16'h86DD; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0, 1'b1); r.inner_ethertype = 16'h86DD; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0, 1'b1); r.inner_ethertype = 16'h8100; void'(send(p, r, KIND_NONE));

    // IPV4 HEADER
    r = make_ntp(p, c, KIND_NTP, 0); r.version_ihl = 8'h46; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.version_ihl = 8'h65; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.checksum_bad = 1'b1; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.flags_fragment = 16'h2000; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.flags_fragment = 16'h4001; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.flags_fragment = 16'h1000; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.flags_fragment = 16'h0000; void'(send(p, r, KIND_NTP));
    r = make_ntp(p, c, KIND_NTP, 0); r.protocol = 8'd6; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_ip = 32'hC0A80A63; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_ip = PTP_GROUP_IPV4; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.tos = 8'hB8; r.ttl = 8'd1; void'(send(p, r, KIND_NTP));

    // LENGTHS
    r = make_ntp(p, c, KIND_NTP, 0); r.total_length_delta = 1; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.total_length_delta = -2; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.udp_length_delta = 2; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.frame_extra = 1; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.frame_extra = 4; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.frame_cut = 3; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.payload_extra = 4; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP_AUTH, 5); r.payload_extra = 4; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP_AUTH, 5); r.frame_cut = 1; void'(send(p, r, KIND_NONE));

    // NTP FIELDS
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_port = 16'd124; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.dst_port = 16'd319; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.ntp[0] = 8'h24; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.ntp[0] = 8'h21; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.ntp[0] = 8'h13; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.ntp[0] = 8'h2B; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP_AUTH, 5); r.ntp[0] = 8'h25; void'(send(p, r, KIND_NONE));
    r = make_ntp(p, c, KIND_NTP, 0); r.ntp[0] = 8'hDB; void'(send(p, r, KIND_NTP));
    r = make_ntp(p, c, KIND_NTP, 0); r.ntp[0] = 8'h63; r.ntp[2] = 8'h11; void'(send(p, r, KIND_NTP));

    // PTP FIELDS
    r = make_ptp(p, c, 1'b0); r.dst_port = 16'd320; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b0); r.ptp[0] = 8'h00; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b0); r.ptp[0] = 8'h09; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b0); r.ptp[1] = 8'h01; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b0); r.ptp[1] = 8'h12; void'(send(p, r, KIND_PTP));
    r = make_ptp(p, c, 1'b0); r.ptp[3] = 8'd45; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b0); r.payload_extra = 1; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b0); r.ptp[4] = cfg.ptp_cfg[7:0] + 8'd1; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b1); r.dst_ip = 32'hC0A80A63; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b1); r.dst_mac = 48'h025453520099; void'(send(p, r, KIND_NONE));
    r = make_ptp(p, c, 1'b1); r.dst_ip = cfg.ipv4[p]; void'(send(p, r, KIND_PTP));
    r = make_ptp(p, c, 1'b0); r.dst_ip = PTP_GROUP_IPV4; void'(send(p, r, KIND_PTP));
    r = make_ptp(p, c, 1'b0); r.ptp[0] = 8'hA1; r.ptp[6] = 8'hFF; r.ptp[7] = 8'hFF; void'(send(p, r, KIND_PTP));

    // OTHER FRAMES
    for (int i = 0; i < 20; i++) raw.push_back(8'($urandom));
    void'(send_raw(p, raw));
    raw.delete();
    for (int i = 0; i < 6; i++) raw.push_back(8'hFF);
    for (int i = 0; i < 6; i++) raw.push_back(8'(i));
    raw.push_back(8'h08);
    raw.push_back(8'h06);
    for (int i = 0; i < 46; i++) raw.push_back(8'($urandom));
    void'(send_raw(p, raw));
  endfunction

  // ENABLE CHANGES ACROSS A FRAME

  // One frame with CTRL at_lookup at the beat of its UDP destination port, at_key at its key ID
  // beat and at_last at its last beat. pace is in cycles a beat. Each CTRL write is issued two
  // cycles after the beat before it and must end by the beat after it, so that every beat reads
  // one value whichever cycle of its transfer the write takes effect in.
  task automatic enable_race(int port, tsr_request request, int pace, logic [31:0] at_lookup, logic [31:0] at_key,
                             logic [31:0] at_last, int expect_kind);
    rx_item item;
    longint key_start = -1;
    longint key_end = -1;
    longint last_start = -1;
    longint last_end = -1;
    if (cfg.ctrl != at_lookup) reg_write(A_CTRL, at_lookup);
    item = send(port, request);
    item.lead = 2;
    item.pace_q16 = longint'(pace) <<< 16;
    while (item.c_dport < 0) @(negedge clk_core);
    wait_until_cycle(item.c_dport + 2);
    if (at_key != at_lookup) begin
      reg_write(A_CTRL, at_key);
      key_start = xfer_core_start;
      key_end = xfer_core_end;
      while (item.c_key < 0) @(negedge clk_core);
      wait_until_cycle(item.c_key + 2);
    end
    if (at_last != cfg.ctrl) begin
      reg_write(A_CTRL, at_last);
      last_start = xfer_core_start;
      last_end = xfer_core_end;
    end
    while (!item.done) @(negedge clk_core);
    if (key_start >= 0 && !(key_start > item.c_dport + 1 && key_end <= item.c_key))
      fail($sformatf("bench: frame %0d CTRL write in cycles %0d to %0d, not between beats %0d and %0d", item.id,
                     key_start, key_end, item.c_dport, item.c_key));
    if (last_start >= 0 && !(last_start > (key_start >= 0 ? item.c_key : item.c_dport) + 1 && last_end <= item.c_last))
      fail($sformatf("bench: frame %0d CTRL write in cycles %0d to %0d, not before its last beat %0d", item.id,
                     last_start, last_end, item.c_last));
    if (item.kind != expect_kind)
      fail($sformatf("bench: frame %0d is taken as class %0d, the case expects %0d", item.id, item.kind, expect_kind));
  endtask

  function automatic tsr_request race_request(int port, int kind, bit variant, int client);
    if (kind == KIND_PTP) return make_ptp(port, client, variant, variant);
    return make_ntp(port, client, kind, variant ? 260 : 5, variant);
  endfunction

  // Counters after the frames of a case, then requests that must find a free slot
  task automatic port_serves(int port, logic [31:0] ctrl, string name);
    wait_replies();
    settle();
    check_counters(name);
    if (cfg.ctrl != ctrl) reg_write(A_CTRL, ctrl);
    void'(send(port, make_ntp(port, 150, KIND_NTP, 0), KIND_NTP));
    void'(send(port, make_ntp(port, 151, KIND_NTP_AUTH, 6), KIND_NTP_AUTH));
    void'(send(port, make_ptp(port, 152, 1'b0), KIND_PTP));
    wait_replies();
    settle();
    check_counters({name, ", later requests"});
  endtask

  task automatic run_frames();
    rx_item items[$];
    check_reset_values();
    ahb_error_cases();
    readback_cases();
    configure(1'b0);
    provision(5, key_for(5, 1));
    provision(6, key_for(6, 1));
    provision(260, key_for(260, 1));
    provision(511, key_for(511, 1));

    // A REQUEST WITHOUT A STAMP AS THE FIRST FRAME AFTER RESET
    // No request slot has held a frame yet, and the request must still be counted.
    for (int p = 0; p < 2; p++) begin
      rx_item item = send(p, make_ntp(p, 9, KIND_NTP, 0), KIND_NTP);
      item.no_sof = 1'b1;
    end
    wait_replies();
    settle();
    check_counters("first frame without a stamp");

    // EVERY CLASS ON BOTH PORTS
    for (int p = 0; p < 2; p++)
      for (int vlan = 0; vlan < 2; vlan++) begin
        void'(send(p, make_ntp(p, 10 + vlan, KIND_NTP, 0, vlan), KIND_NTP));
        void'(send(p, make_ntp(p, 12 + vlan, KIND_NTP_AUTH, 5, vlan), KIND_NTP_AUTH));
        void'(send(p, make_ntp(p, 14 + vlan, KIND_NTP_AUTH, 260, vlan), KIND_NTP_AUTH));
        void'(send(p, make_ntp(p, 16 + vlan, KIND_NTP_AUTH, 511, vlan), KIND_NTP_AUTH));
        void'(send(p, make_ptp(p, 18 + vlan, 1'b0, vlan), KIND_PTP));
        void'(send(p, make_ptp(p, 20 + vlan, 1'b1, vlan), KIND_PTP));
      end
    wait_replies();
    settle();
    check_counters("classes");

    // BAD FRAMES
    for (int p = 0; p < 2; p++) begin
      void'(send(p, make_ntp(p, 30, KIND_NTP, 0), KIND_NONE, 1'b1));
      void'(send(p, make_ntp(p, 31, KIND_NTP_AUTH, 5), KIND_NONE, 1'b1));
      void'(send(p, make_ptp(p, 32, 1'b0), KIND_NONE, 1'b1));
      void'(send(p, make_ntp(p, 33, KIND_NTP, 0), KIND_NTP));
    end
    wait_replies();
    settle();
    check_counters("tuser");

    // TWO STAMPS QUEUED, SOF A FRAME AHEAD OF ITS FIRST BEAT
    source.lead[0] = 150;
    for (int i = 0; i < 4; i++) void'(send(0, make_ntp(0, 37 + i, i == 2 ? KIND_NTP_AUTH : KIND_NTP, 5), -1));
    void'(send(0, make_ptp(0, 41, 1'b0), KIND_PTP));
    wait_replies();
    settle();
    source.lead[0] = 1;

    // A FRAME WITHOUT ITS SOF FINDS NO STAMP
    for (int p = 0; p < 2; p++) begin
      rx_item item = send(p, make_ntp(p, 34, KIND_NTP, 0), KIND_NTP);
      item.no_sof = 1'b1;
      void'(send(p, make_ntp(p, 35, KIND_NTP, 0), KIND_NTP));
      void'(send(p, make_ptp(p, 36, 1'b0), KIND_PTP));
    end
    wait_replies();
    settle();
    check_counters("no stamp");

    // REQUEST SLOTS FILLED BY LEGAL FRAMES
    // The authenticated request comes late and holds its slot through its exchange, and the
    // plain one behind it has just ended, so the third frame finds both slots taken. The
    // fourth comes a frame later and finds one free.
    begin
      longint start = core_cycle + 50;
      int slot_before[2];
      rx_item first[2];
      rx_item second[2];
      rx_item third[2];
      for (int p = 0; p < 2; p++) begin
        slot_before[p] = drops_of(p, OUT_SLOT);
        first[p] = send(p, make_ntp(p, 140, KIND_NTP_AUTH, 5), KIND_NTP_AUTH, 1'b0, start);
        first[p].lead = 240;
        second[p] = send(p, make_ntp(p, 141, KIND_NTP, 0), KIND_NTP, 1'b0, start);
        third[p] = send(p, make_ptp(p, 142, 1'b0), KIND_PTP, 1'b0, start);
        third[p].force_mask = 1 << OUT_SLOT;
        void'(send(p, make_ntp(p, 143, KIND_NTP, 0), KIND_NTP, 1'b0, start));
      end
      wait_replies();
      settle();
      check_counters("slots filled");
      for (int p = 0; p < 2; p++) begin
        if (third[p].c_first != second[p].c_last + 1 || second[p].c_first != first[p].c_last + 1 ||
            third[p].c_first > first[p].c_last + 66)
          fail($sformatf("bench: port %0d frames for the full slots did not follow each other", p));
        if (drops_of(p, OUT_SLOT) - slot_before[p] != 1)
          fail($sformatf("bench: port %0d expected one slot drop from full slots", p));
      end
    end

    // MALFORMED FRAMES
    frame_conditions(0);
    frame_conditions(1);
    wait_replies();
    settle();
    check_counters("malformed");

    // KEYS AND DIGESTS
    for (int p = 0; p < 2; p++) begin
      tsr_request r;
      void'(send(p, make_ntp(p, 40, KIND_NTP_AUTH, 512), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 41, KIND_NTP_AUTH, 32'h00010005), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 42, KIND_NTP_AUTH, -1), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 43, KIND_NTP_AUTH, 7), KIND_NTP_AUTH));
      r = make_ntp(p, 44, KIND_NTP_AUTH, 5);
      r.digest_bad = 1'b1;
      void'(send(p, r, KIND_NTP_AUTH));
      r = make_ntp(p, 45, KIND_NTP_AUTH, 6);
      r.key = key_store[5];
      r.k1 = k1_store[5];
      void'(send(p, r, KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 46, KIND_NTP_AUTH, 6), KIND_NTP_AUTH));
    end
    wait_replies();
    settle();
    check_counters("keys");
    for (int p = 0; p < 2; p++) begin
      if (drops_of(p, OUT_KEY) != 4) fail("bench: unknown keys were not all expected as DROP_KEY");
      if (drops_of(p, OUT_AUTH) != 2) fail("bench: failed digests were not all expected as DROP_AUTH");
    end

    // A REPLY BUILT WHILE THE DIGEST OF ANOTHER IS WRITTEN
    // The plain request ends gap cycles after the authenticated one, so its reply words meet
    // the other reply's digest words at the buffer's one write port for some gaps.
    for (int gap = 30; gap <= 70; gap += 4)
      for (int p = 0; p < 2; p++) begin
        rx_item item = send(p, make_ntp(p, 144, KIND_NTP_AUTH, 5), KIND_NTP_AUTH);
        item.lead = 100;
        item = send(p, make_ntp(p, 145, KIND_NTP, 0), KIND_NTP);
        item.lead = gap - 38;
        wait_replies();
        settle();
      end
    check_counters("digest and build");

    // KEY_COMMIT TAKES BITS 8:0 ONLY
    begin
      int status;
      logic [31:0] unused;
      logic [127:0] key = key_for(263, 1);
      stage_key(key, tsr_model::cmac_subkey(key));
      host_access(1'b1, A_KEY_COMMIT, 32'hABCDE107, 3'd2, 1'b0, status, unused);
      if (status != AHB_OKAY) fail($sformatf("key commit with high bits set got response %0d", status));
      else commit_mirror(263);
      for (int p = 0; p < 2; p++) void'(send(p, make_ntp(p, 47, KIND_NTP_AUTH, 263), KIND_NTP_AUTH));
      wait_replies();
      settle();
      check_counters("key ID bits");
    end

    // ENABLES
    reg_write(A_CTRL, 32'h0B);
    void'(send(0, make_ntp(0, 50, KIND_NTP, 0), KIND_NONE));
    void'(send(0, make_ptp(0, 51, 1'b0), KIND_PTP));
    wait_replies();
    settle();
    reg_write(A_CTRL, 32'h07);
    void'(send(1, make_ptp(1, 52, 1'b1), KIND_NONE));
    void'(send(1, make_ntp(1, 53, KIND_NTP_AUTH, 5), KIND_NTP_AUTH));
    wait_replies();
    settle();
    reg_write(A_CTRL, 32'h0E);
    void'(send(0, make_ntp(0, 54, KIND_NTP, 0), KIND_NONE));
    void'(send(1, make_ntp(1, 55, KIND_NTP, 0), KIND_NTP));
    wait_replies();
    settle();
    reg_write(A_CTRL, 32'h0D);
    void'(send(1, make_ptp(1, 56, 1'b0), KIND_NONE));
    void'(send(0, make_ptp(0, 57, 1'b0), KIND_PTP));
    wait_replies();
    settle();
    reg_write(A_CTRL, 32'h0F);

    // AN ENABLE RISES WITHIN A FRAME
    // A frame whose enable rises between the beat of its UDP destination port and its last beat
    // is counted as a frame. Each enable does so on both ports, twice in a row, which would hold
    // both request slots of the port if such a frame kept its slot.
    begin
      // port, class, VLAN tag or group, enable bit, cycles a beat
      int cases[12][5] = '{'{0, KIND_NTP, 0, 4, 8}, '{0, KIND_NTP_AUTH, 0, 4, 6},
                           '{1, KIND_NTP, 1, 4, 5}, '{1, KIND_NTP_AUTH, 1, 4, 4},
                           '{0, KIND_PTP, 0, 8, 4}, '{0, KIND_PTP, 1, 8, 5},
                           '{1, KIND_PTP, 0, 8, 6}, '{1, KIND_PTP, 1, 8, 8},
                           '{0, KIND_NTP, 0, 1, 5}, '{0, KIND_PTP, 1, 1, 4},
                           '{1, KIND_NTP_AUTH, 0, 2, 8}, '{1, KIND_PTP, 0, 2, 6}};
      for (int i = 0; i < 12; i++) begin
        int p = cases[i][0];
        logic [31:0] off = 32'h0F & ~32'(cases[i][3]);
        enable_race(p, race_request(p, cases[i][1], cases[i][2], 160 + i), cases[i][4], off, off, 32'h0F, KIND_NONE);
        if (i % 2 == 1) port_serves(p, 32'h0F, "enable rises");
      end
    end

    // AN ENABLE FALLS WITHIN A FRAME
    // The lookup has started, so the slot is freed once the lookup is answered.
    begin
      int cases[4][5] = '{'{0, KIND_NTP, 0, 4, 5}, '{0, KIND_NTP_AUTH, 1, 1, 4},
                          '{1, KIND_PTP, 0, 8, 6}, '{1, KIND_NTP_AUTH, 0, 2, 8}};
      for (int i = 0; i < 4; i++) begin
        int p = cases[i][0];
        logic [31:0] off = 32'h1F & ~32'(cases[i][3]);
        enable_race(p, race_request(p, cases[i][1], cases[i][2], 180 + i), cases[i][4], 32'h1F, 32'h1F, off, KIND_NONE);
        if (i % 2 == 1) port_serves(p, 32'h1F, "enable falls");
      end
    end

    // AN ENABLE LOW AT THE KEY ID BEAT ONLY
    // The key is fetched whatever the enables, so the request is answered.
    begin
      int cases[4][5] = '{'{0, KIND_NTP_AUTH, 0, 4, 4}, '{0, KIND_NTP_AUTH, 1, 1, 5},
                          '{1, KIND_NTP_AUTH, 0, 4, 6}, '{1, KIND_NTP_AUTH, 1, 2, 8}};
      for (int i = 0; i < 4; i++) begin
        int p = cases[i][0];
        logic [31:0] off = 32'h1F & ~32'(cases[i][3]);
        enable_race(p, race_request(p, cases[i][1], cases[i][2], 190 + i), cases[i][4], 32'h1F, off, 32'h1F,
                    KIND_NTP_AUTH);
        if (i % 2 == 1) port_serves(p, 32'h1F, "enable low at the key");
      end
    end
    reg_write(A_CTRL, 32'h0F);

    // REPLY FIELDS FROM OTHER SETTINGS
    reg_write(A_NTP_CFG, 32'h00E71302);
    reg_write(A_NTP_ROOT_DELAY, 32'hA1B2C3D4);
    reg_write(A_NTP_ROOT_DISP, 32'h0F1E2D3C);
    reg_write(A_NTP_REFID, 32'h50505300);
    reg_write(A_NTP_REF_SEC, 32'h01020304);
    reg_write(A_NTP_REF_FRAC, 32'hF0E0D0C0);
    reg_write(A_NTP_SEC_OFFSET, 32'h12345678);
    reg_write(A_PTP_CLOCK_ID_HI, 32'h8899AABB);
    reg_write(A_PTP_CLOCK_ID_LO, 32'hCCDDEEFF);
    reg_write(A_PTP_CFG, 32'h0000012A);
    for (int p = 0; p < 2; p++) begin
      void'(send(p, make_ntp(p, 60, KIND_NTP, 0), KIND_NTP));
      void'(send(p, make_ntp(p, 61, KIND_NTP_AUTH, 260, 1'b1), KIND_NTP_AUTH));
      void'(send(p, make_ptp(p, 62, 1'b0), KIND_PTP));
      void'(send(p, make_ptp(p, 63, 1'b1, 1'b1), KIND_PTP));
    end
    wait_replies();
    settle();
    check_counters("settings");

    // EIGHT REPLY SLOTS A PORT
    reg_write(A_LAT_PLAIN, 32'd3000);
    for (int i = 0; i < 10; i++) begin
      rx_item item = send(0, make_ntp(0, 70 + i, KIND_NTP, 0), KIND_NTP);
      if (i >= 8) item.force_mask = 1 << OUT_BUSY;
    end
    wait_replies();
    settle(5000);
    reset_latency(A_LAT_PLAIN);

    // A FAILED DIGEST FREES ITS SLOT AT THE CHECK
    reg_write(A_LAT_AUTH, 32'd2000);
    for (int i = 0; i < 10; i++) begin
      tsr_request r = make_ntp(1, 80 + i, KIND_NTP_AUTH, 5);
      r.digest_bad = 1'b1;
      void'(send(1, r, KIND_NTP_AUTH));
    end
    for (int i = 0; i < 4; i++) void'(send(1, make_ntp(1, 90 + i, KIND_NTP_AUTH, 6), KIND_NTP_AUTH));
    wait_replies();
    settle(3000);

    // DIGEST NOT YET WRITTEN AT THE LAUNCH
    reg_write(A_LAT_AUTH, 32'd50);
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < 2; p++) begin
        rx_item item = send(p, make_ntp(p, 95 + i, KIND_NTP_AUTH, 5), KIND_NTP_AUTH);
        item.force_mask = 1 << OUT_LAUNCH;
      end
    wait_replies();
    settle();
    reg_write(A_LAT_AUTH, 32'd74);

    // BUSY ON THE OTHER PORT
    reg_write(A_LAT_PLAIN, 32'd3000);
    for (int i = 0; i < 10; i++) begin
      rx_item item = send(1, make_ntp(1, 170 + i, KIND_NTP, 0), KIND_NTP);
      if (i >= 8) item.force_mask = 1 << OUT_BUSY;
    end
    wait_replies();
    settle(5000);
    reset_latency(A_LAT_PLAIN);
    check_counters("slots");
    if (drops_of(0, OUT_BUSY) != 2 || drops_of(1, OUT_BUSY) != 2) fail("bench: busy case did not expect two drops");
  endtask

  // RUN: LIMITER

  function automatic void same_set_clients(int count, ref int found[$]);
    logic [31:0] first = tsr_model::limiter_hash(tsr_frames::client_ip(1000), cfg.lim_seed);
    found.delete();
    found.push_back(1000);
    for (int c = 1001; c < 60000 && found.size() < count; c++) begin
      logic [31:0] hash = tsr_model::limiter_hash(tsr_frames::client_ip(c), cfg.lim_seed);
      bit fresh = hash[7:0] == first[7:0];
      foreach (found[i]) begin
        logic [31:0] other = tsr_model::limiter_hash(tsr_frames::client_ip(found[i]), cfg.lim_seed);
        if (other[22:8] == hash[22:8]) fresh = 1'b0;
      end
      if (fresh) found.push_back(c);
    end
  endfunction

  function automatic void plain_from(int port, int client, int count);
    for (int i = 0; i < count; i++) void'(send(port, make_ntp(port, client, KIND_NTP, 0), KIND_NTP));
  endfunction

  task automatic run_limiter();
    int group[$];
    longint start;
    configure(1'b1);
    provision(5, key_for(5, 1));
    reg_write(A_LIM_INTERVAL, 32'd1000);
    reg_write(A_LIM_TOLERANCE, 32'd2000);

    // clients at their limit through the tests below; the walk passes about a quarter of
    // their sets meanwhile and must keep every entry
    for (int i = 0; i < 30; i++) plain_from(i % 2, 2000 + i, 3);
    wait_replies();

    // BURSTS OF EACH CLASS
    plain_from(0, 100, 5);
    for (int i = 0; i < 4; i++) void'(send(1, make_ptp(1, 101, i % 2), KIND_PTP));
    for (int i = 0; i < 4; i++) void'(send(1, make_ntp(1, 102, KIND_NTP_AUTH, 5), KIND_NTP_AUTH));
    wait_replies();
    settle();
    check_counters("bursts");
    if (drops_of(0, OUT_RATE) != 2 || drops_of(1, OUT_RATE) != 2) fail("bench: burst case expected other drops");

    // OVER THE RATE WITH AN UNKNOWN KEY
    // The limiter decides first, so these count as rate drops. Within the limit an unknown
    // key counts as a key drop and uses its credit.
    begin
      int rate_before = drops_of(0, OUT_RATE);
      int key_before = drops_of(0, OUT_KEY);
      plain_from(0, 110, 3);
      void'(send(0, make_ntp(0, 110, KIND_NTP_AUTH, 7), KIND_NTP_AUTH));
      void'(send(0, make_ntp(0, 110, KIND_NTP_AUTH, 600), KIND_NTP_AUTH));
      void'(send(0, make_ntp(0, 111, KIND_NTP_AUTH, 7), KIND_NTP_AUTH));
      void'(send(0, make_ntp(0, 111, KIND_NTP_AUTH, 600), KIND_NTP_AUTH));
      plain_from(0, 111, 2);
      wait_replies();
      settle();
      check_counters("rate and key");
      if (drops_of(0, OUT_RATE) - rate_before != 3 || drops_of(0, OUT_KEY) - key_before != 2)
        fail("bench: rate and key case expected other drops");
    end

    // A BAD FRAME HAS USED ITS CREDIT
    begin
      tsr_request r = make_ntp(0, 104, KIND_NTP, 0);
      void'(send(0, r, KIND_NONE, 1'b1));
      r = make_ntp(0, 104, KIND_NTP, 0);
      r.frame_extra = 4;
      void'(send(0, r, KIND_NONE));
      plain_from(0, 104, 3);
    end
    wait_replies();
    settle();
    check_counters("credit");

    // WAY CHOICE IN ONE SET
    same_set_clients(6, group);
    if (group.size() < 6) fail("bench: no six clients share a set");
    plain_from(0, group[0], 3);
    plain_from(0, group[1], 1);
    plain_from(0, group[2], 3);
    plain_from(0, group[3], 3);
    plain_from(0, group[4], 1);
    plain_from(0, group[0], 1);
    plain_from(0, group[2], 1);
    plain_from(0, group[3], 1);
    plain_from(0, group[1], 1);
    plain_from(0, group[4], 3);
    plain_from(0, group[5], 1);
    plain_from(0, group[2], 1);
    plain_from(0, group[0], 1);
    wait_replies();
    settle();
    check_counters("ways");

    // TWO PORTS, ONE CLIENT, ARRIVAL ORDER
    plain_from(0, 106, 2);
    wait_replies();
    start = core_cycle + 200;
    void'(send(0, make_ntp(0, 106, KIND_NTP, 0), KIND_NTP, 1'b0, start));
    void'(send(1, make_ntp(1, 106, KIND_NTP, 0), KIND_NTP, 1'b0, start + 4));
    wait_replies();
    settle();

    // LIMITER OFF LEAVES THE TABLE ALONE
    reg_write(A_CTRL, 32'h0F);
    plain_from(0, 100, 3);
    plain_from(1, 105, 2);
    wait_replies();
    settle();
    reg_write(A_CTRL, 32'h1F);
    plain_from(0, 100, 1);
    plain_from(1, 105, 4);
    wait_replies();
    settle();
    check_counters("enable");

    // THE WALK KEEPS LIVE ENTRIES
    for (int i = 0; i < 30; i++) plain_from(i % 2, 2000 + i, 1);
    wait_replies();
    settle();
    check_counters("live entries");

    // ANOTHER SEED MOVES EVERY CLIENT
    reg_write(A_LIM_SEED, cfg.lim_seed ^ 32'h00F00F01);
    plain_from(0, 100, 1);
    plain_from(0, group[2], 1);
    plain_from(1, 2001, 1);
    wait_replies();
    settle();
    check_counters("seed");

    // REFILL WITH A SHORT TICK
    reg_write(A_LIM_PRESCALE, 32'd7);
    reg_write(A_LIM_INTERVAL, 32'd200);
    reg_write(A_LIM_TOLERANCE, 32'd400);
    plain_from(0, 200, 4);
    wait_replies();
    settle(100);
    wait_cycles(1500);
    plain_from(0, 200, 2);
    wait_replies();
    settle(100);
    wait_cycles(6000);
    plain_from(0, 200, 4);
    wait_replies();
    settle();
    check_counters("refill");

    // A CLIENT THAT POLLS SELDOM DOES NOT WRAP
    reg_write(A_LIM_PRESCALE, 32'd3);
    // 34,000 ticks, past the 16-bit wrap and short of a full turn
    plain_from(1, 201, 1);
    wait_replies();
    wait_cycles(136000);
    plain_from(1, 201, 2);
    wait_replies();
    settle();
    check_counters("walk");
  endtask

  // RUN: TIME

  int pps_convention = -1;
  int pps_count = 0;

  task automatic snap_check(logic [2:0] command, string name, logic [28:0] other_bits = '0);
    longint window_start;
    longint window_end;
    time_t snap;
    logic [31:0] word;
    bit found = 1'b0;
    time_t set_value;
    set_value.sec = {set_sec_hi[15:0], set_sec_lo};
    set_value.ns = set_ns[29:0];
    set_value.frac = 0;
    if (command[0] && command[1]) set_value = tsr_model::time_step(set_value, step_sec, step_ns);
    time_command(command, other_bits);
    window_start = xfer_core_start;
    window_end = xfer_core_end;
    wait_cycles(6);
    reg_read(A_SNAP_SEC_HI, word);
    snap.sec[47:32] = word[15:0];
    if (word[31:16] != 0) fail($sformatf("%s: TIME_SNAP_SEC_HI 0x%08x", name, word));
    reg_read(A_SNAP_SEC_LO, word);
    snap.sec[31:0] = word;
    reg_read(A_SNAP_NS, word);
    snap.ns = word[29:0];
    if (word[31:30] != 0) fail($sformatf("%s: TIME_SNAP_NS 0x%08x", name, word));
    if (!time_known) begin
      fail($sformatf("%s: time unknown after the command", name));
    end else if (command[0]) begin
      found = tsr_model::time_equal_ns(snap, set_value);
    end else begin
      reading_window_check(snap, window_start, window_end, found);
    end
    if (!found && time_known)
      fail($sformatf("%s: snapshot %0d s %0d ns is not the counter during the command (cycles %0d to %0d: %0d ns to %0d ns)",
                     name, snap.sec, snap.ns, window_start, window_end,
                     time_at(segment_now, window_start).ns, time_at(segment_now, window_end).ns));
  endtask

  function automatic void reading_window_check(time_t snap, longint first, longint last, output bit found);
    found = 1'b0;
    for (longint c = first - 2; c <= last + 2; c++) begin
      time_segment found_segments[$];
      reading_segments(c, c, found_segments);
      foreach (found_segments[i])
        if (tsr_model::time_equal_ns(snap, time_at(found_segments[i], c))) found = 1'b1;
    end
  endfunction

  task automatic step_command(logic [31:0] seconds, logic [31:0] ns, bit snap);
    reg_write(A_STEP_SEC, seconds);
    reg_write(A_STEP_NS, ns);
    if (snap) snap_check(3'b110, "step and snap");
    else time_command(3'b010);
    wait_cycles(4);
  endtask

  task automatic pps_pulse(string name);
    longint k;
    time_t expect_capture[2];
    logic [31:0] word;
    time_t capture;
    @(negedge clk_core);
    k = core_cycle;
    pps_in = 1'b1;
    for (int convention = 0; convention < 2; convention++) begin
      time_t sampled = time_at(segment_now, k + convention);
      expect_capture[convention] = sampled;
      if (pps_ctrl[0] && (pps_convention < 0 || pps_convention == convention)) begin
        time_t aligned;
        aligned.sec = sampled.sec + ((sampled.ns >= 30'd500000000) ? 48'd1 : 48'd0);
        aligned.ns = 0;
        aligned.frac = 0;
        add_trajectory_candidate(new_segment(k + convention, aligned), 1'b1, "align", k + 30);
      end
    end
    wait_cycles(60);
    pps_in = 1'b0;
    wait_cycles(20);
    pps_count++;
    reg_read(A_PPS_CAPT_SEC_HI, word);
    capture.sec[47:32] = word[15:0];
    reg_read(A_PPS_CAPT_SEC_LO, word);
    capture.sec[31:0] = word;
    reg_read(A_PPS_CAPT_NS, word);
    capture.ns = word[29:0];
    reg_expect(A_PPS_COUNT, 32'(pps_count), "PPS_COUNT");
    if (pps_convention < 0) begin
      if (tsr_model::time_equal_ns(capture, expect_capture[0])) pps_convention = 0;
      else if (tsr_model::time_equal_ns(capture, expect_capture[1])) pps_convention = 1;
      else fail($sformatf("%s: PPS capture %0d s %0d ns, expected %0d s %0d ns", name, capture.sec, capture.ns,
                          expect_capture[0].sec, expect_capture[0].ns));
      if (pps_convention == 1) $display("note: pps_in is taken as first sampled in the cycle after it rose");
    end else if (!tsr_model::time_equal_ns(capture, expect_capture[pps_convention])) begin
      fail($sformatf("%s: PPS capture %0d s %0d ns, expected %0d s %0d ns", name, capture.sec, capture.ns,
                     expect_capture[pps_convention].sec, expect_capture[pps_convention].ns));
    end
  endtask

  // First cycle whose time reaches ns, at most a second ahead
  function automatic longint cycle_for_ns(longint ns);
    longint c = core_cycle + 20;
    time_t now = time_at(segment_now, c);
    longint step = (longint'(segment_now.addend_ns) << 32) | longint'(segment_now.addend_frac);
    longint distance = ns - longint'(now.ns);
    if (distance < 0) distance += NS_PER_SEC;
    return c + ((distance <<< 32) + step - 1) / step;
  endfunction

  task automatic pending_traffic(int key_id);
    rx_item items[$];
    for (int p = 0; p < 2; p++) begin
      items.push_back(send(p, make_ntp(p, 800 + p, KIND_NTP, 0), KIND_NTP));
      items.push_back(send(p, make_ntp(p, 802 + p, KIND_NTP_AUTH, key_id, p == 1), KIND_NTP_AUTH));
      items.push_back(send(p, make_ptp(p, 804 + p, p == 0), KIND_PTP));
    end
    foreach (items[i]) while (items[i].c_last < 0) @(negedge clk_core);
    wait_cycles(20);
  endtask

  task automatic run_time();
    configure(1'b0);
    provision(9, key_for(9, 1));

    // SNAPSHOTS, SETS AND STEPS
    snap_check(3'b100, "snap");
    snap_check(3'b100, "snap with every bit above the commands set", '1);
    reg_write(A_SET_SEC_HI, 32'h00001234);
    reg_write(A_SET_SEC_LO, 32'h89ABCDEF);
    reg_write(A_SET_NS, 32'd999998000);
    snap_check(3'b101, "set and snap");
    wait_cycles(300);
    step_command(32'd1, 32'd123456789, 1'b1);
    step_command(-32'sd2, -32'sd987654321, 1'b0);
    step_command(32'd0, 32'd999999999, 1'b1);
    reg_write(A_STEP_SEC, 32'd7);
    reg_write(A_STEP_NS, -32'sd5);
    snap_check(3'b111, "set, step and snap");
    wait_cycles(200);
    time_set(base_seconds + 48'd10, 30'd999990000);
    wait_cycles(1500);

    // STEPS AND SETS WITH REPLIES PENDING
    reg_write(A_LAT_AUTH, 32'd700);
    reg_write(A_LAT_PLAIN, 32'd700);
    reg_write(A_LAT_PTP, 32'd700);
    pending_traffic(9);
    step_command(32'd0, 32'd250000, 1'b0);
    wait_replies();
    settle();
    pending_traffic(9);
    step_command(-32'sd1, -32'sd400, 1'b0);
    wait_replies();
    settle();
    pending_traffic(9);
    time_set(base_seconds + 48'd100, 30'd5);
    wait_replies();
    settle();
    begin
      int seconds[4] = '{50, -47, 20, -16};
      foreach (seconds[i]) begin
        pending_traffic(9);
        step_command(32'(seconds[i]), i % 2 ? -32'sd123456 : 32'sd654321, 1'b0);
        wait_replies();
        settle();
      end
    end

    // STEPS DURING RECEPTION
    reset_latencies();
    for (int round = 0; round < 3; round++) begin
      rx_item first;
      rx_item second;
      source.pace[0] = 6 * 65536;
      source.pace[1] = 5 * 65536;
      first = send(0, make_ntp(0, 810 + round, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
      second = send(1, round == 1 ? make_ptp(1, 820 + round, 1'b0) : make_ntp(1, 820 + round, KIND_NTP, 0));
      while (first.beat < 4 + 6 * round) @(negedge clk_core);
      if (round == 2) time_set(base_seconds + 48'd200, 30'd499999000);
      else step_command(round == 0 ? 32'd3 : -32'sd3, round == 0 ? 32'd777 : 32'd0, 1'b0);
      wait_replies();
      settle();
    end
    source.pace[0] = 65536;
    source.pace[1] = 65536;
    check_counters("steps");

    // PREDICTION OVER OTHER DISTANCES AND ADDENDS
    begin
      int latencies[8] = '{41, 63, 128, 255, 511, 1023, 2049, 4095};
      logic [39:0] addends[3] = '{40'h06_E6666666, 40'h08_55555555, 40'h0C_80000000};
      foreach (addends[a]) begin
        reg_write(A_ADDEND_NS, {24'h0, addends[a][39:32]});
        reg_write(A_ADDEND_FRAC, addends[a][31:0]);
        time_set(base_seconds + 48'd20 + 48'(a), 30'(100000000 * (a + 3)));
        for (int i = 0; i < 3; i++) begin
          reg_write(A_LAT_PLAIN, 32'(latencies[(3 * a + i) % 8]));
          reg_write(A_LAT_PTP, 32'(latencies[(3 * a + i + 4) % 8]));
          reg_write(A_LAT_AUTH, 32'(latencies[(3 * a + i + 2) % 8] + 33));
          for (int p = 0; p < 2; p++) begin
            source.lead[p] = 3 + 40 * i;
            void'(send(p, make_ntp(p, 830 + i, KIND_NTP, 0), KIND_NTP));
            void'(send(p, make_ptp(p, 833 + i, p == 1), KIND_PTP));
            void'(send(p, make_ntp(p, 836 + i, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
          end
          wait_replies();
          settle();
        end
      end
      for (int p = 0; p < 2; p++) source.lead[p] = 1;
      reset_latencies();
      reg_write(A_ADDEND_NS, 32'd7);
      reg_write(A_ADDEND_FRAC, 32'h849BA5E3);
      time_set(base_seconds + 48'd30, 30'd999000000);
    end

    // PREDICTION OVER LONG DISTANCES
    reg_write(A_ADDEND_NS, 32'd7);
    reg_write(A_ADDEND_FRAC, 32'hF3B2C1A5);
    time_set(base_seconds + 48'd40, 30'd999700000);
    reg_write(A_LINK_SPEED, 32'd2);
    reg_write(A_LINK_SPEED + 12'h080, 32'd2);
    reg_write(A_LAT_PLAIN, 32'd46811);
    reg_write(A_LAT_PTP, 32'd65535);
    reg_write(A_LAT_AUTH, 32'd60001);
    for (int p = 0; p < 2; p++) begin
      // stamp long before the first beat and slow beats, so sof lies far behind admission
      source.lead[p] = 1500 + 700 * p;
      source.pace[p] = 300 * 65536 + 12345;
    end
    void'(send(0, make_ntp(0, 850, KIND_NTP, 0), KIND_NTP));
    void'(send(0, make_ptp(0, 851, 1'b1, 1'b1), KIND_PTP));
    // replies outlast their requests on the wire, so the later launches move past LAT
    for (int i = 0; i < 4; i++) void'(send(1, make_ptp(1, 852 + i, i % 2, i % 2), KIND_PTP));
    void'(send(1, make_ntp(1, 856, KIND_NTP_AUTH, 9, 1'b1), KIND_NTP_AUTH));
    wait_replies(200000);
    settle(500);
    for (int p = 0; p < 2; p++) begin
      source.lead[p] = 1;
      source.pace[p] = 65536;
    end
    reg_write(A_LINK_SPEED, 32'd0);
    reg_write(A_LINK_SPEED + 12'h080, 32'd0);
    reset_latencies();
    reg_write(A_ADDEND_NS, 32'd7);
    reg_write(A_ADDEND_FRAC, 32'h849BA5E3);
    time_set(base_seconds + 48'd50, 30'd999000000);
    check_counters("prediction");

    // 1PPS CAPTURE WITHOUT ALIGNMENT
    pps_pulse("capture");
    wait_cycles(500);
    pps_pulse("capture");

    // EXACT ADDEND, THEN ALIGNMENTS
    reg_write(A_ADDEND_NS, 32'd8);
    reg_write(A_ADDEND_FRAC, 32'd0);
    time_set(base_seconds + 48'd300, 30'd399000000);
    reg_write(A_PPS_CTRL, 32'd1);
    pps_pulse("align down");
    wait_cycles(200);
    time_set(base_seconds + 48'd400, 30'd700000000);
    pps_pulse("align up");
    wait_cycles(200);
    begin
      longint target;
      time_set(base_seconds + 48'd500, 30'd499999000);
      target = cycle_for_ns(500000000) - (pps_convention == 1 ? 1 : 0);
      wait_until_cycle(target - 1);
      pps_pulse("align at half a second");
    end
    wait_cycles(200);
    pps_pulse("align when aligned");
    wait_cycles(200);

    // CAPTURE AND ALIGNMENT JUST BEFORE A SECOND ENDS
    reg_write(A_PPS_CTRL, 32'd0);
    for (int align = 0; align < 2; align++) begin
      longint target;
      time_set(base_seconds + 48'd550 + 48'(align), 30'd999998000);
      target = cycle_for_ns(999999992) - (pps_convention == 1 ? 1 : 0);
      wait_until_cycle(target - 1);
      pps_pulse(align == 0 ? "capture before a second ends" : "align before a second ends");
      reg_write(A_PPS_CTRL, 32'd1);
      wait_cycles(200);
    end

    // ALIGNMENT WITH REPLIES PENDING
    time_set(base_seconds + 48'd600, 30'd250000000);
    reg_write(A_LAT_AUTH, 32'd700);
    reg_write(A_LAT_PLAIN, 32'd700);
    reg_write(A_LAT_PTP, 32'd700);
    pending_traffic(9);
    pps_pulse("align with replies pending");
    wait_replies();
    settle();
    check_counters("pps");

    // TOD_VALID RISES ON THE FIRST ALIGNMENT AFTER A CORE RESET
    reset_pulse(1'b1, 1'b0);
    wait_core_ready();
    pps_count = 0;
    configure(1'b0, 1'b0);
    wait_cycles(50);
    reg_write(A_PPS_CTRL, 32'd1);
    pps_pulse("first alignment");
    wait_cycles(100);
    if (tod_valid !== 1'b1) fail("tod_valid low after the first alignment");
    time_set(base_seconds + 48'd700, 30'd999999500);
    wait_cycles(300);
    if (step_variant == 1) $display("note: a step replaces the addend in its own cycle");
    if (step_variant == 0) $display("note: a step comes with the addend of its own cycle");
    if (pps_convention == 1) $display("note: 1PPS is first sampled in the cycle after it rose");
    if (pps_convention == 0) $display("note: 1PPS is first sampled in the cycle in which it rose");
  endtask

  // RUN: LAUNCH

  // A LINK_SPEED write starts at one phase of the two clocks, in core cycle c0, so it takes
  // effect in the same cycle w - c0 of every trial. One reply of port 0 is due to launch and
  // another request to be admitted in cycle c0 + offset.
  task automatic link_write_trial(int offset, longint admission_delay, output bit launched, output bit kept);
    longint f0;
    longint c0;
    longint cycle;
    real negedge_time;
    rx_item first;
    rx_item second;
    f0 = fabric_cycle + 400;
    f0 += (3 - f0 % 3) % 3;
    negedge_time = 1.8 + real'(f0 - 1) * fabric_period + fabric_period / 2.0;
    c0 = longint'($floor((negedge_time - 0.5) / core_period)) + 1;
    cycle = c0 + offset;

    // last beats 23 cycles after the start, admissions admission_delay cycles after them
    first = send(0, make_ntp(0, 1970, KIND_NTP, 0), KIND_NTP, 1'b0, cycle - 300 - admission_delay - 23);
    second = send(0, make_ntp(0, 1971, KIND_NTP, 0), KIND_NTP, 1'b0, cycle - admission_delay - 23);
    first.force_mask = (1 << OUT_REPLY) | (1 << OUT_FLUSH);
    second.force_mask = (1 << OUT_REPLY) | (1 << OUT_FLUSH);
    while (fabric_cycle < f0 - 1) @(negedge clk_fabric);
    reg_write(A_LINK_SPEED, 32'd0);
    if (xfer_fabric_start != f0) fail("bench: the LINK_SPEED write did not start in the chosen cycle");
    settle(800);

    if (first.c_last != cycle - 300 - admission_delay || second.c_last != cycle - admission_delay)
      fail("bench: the requests around the LINK_SPEED write did not end in the chosen cycles");
    launched = first.replied;
    kept = second.replied;
    if (launched && first.launch != cycle)
      fail($sformatf("bench: reply launched in cycle %0d instead of %0d", first.launch, cycle));
    if (kept && second.launch != cycle + 300)
      fail($sformatf("bench: reply launched in cycle %0d instead of %0d", second.launch, cycle + 300));
  endtask

  task automatic run_launch();
    rx_item a;
    rx_item b;
    rx_item item;
    int delay;
    int depth;
    rx_item ordered[$];
    configure(1'b0);
    provision(9, key_for(9, 1));

    // TX_TREADY LOW AT THE LAUNCH
    tx_pause[0] = 1'b1;
    tx_release_cycle[0] = 64'h7FFFFFFFFFFF;
    a = send(0, make_ntp(0, 900, KIND_NTP, 0), KIND_NTP);
    wait_replies();
    delay = a.latency;
    b = send(0, make_ntp(0, 901, KIND_NTP, 0), KIND_NTP);
    b.force_mask = 1 << OUT_LAUNCH;
    wait_replies();
    wait_cycles(delay + 50);
    item = send(0, make_ntp(0, 902, KIND_NTP, 0), KIND_NTP);
    while (item.c_last < 0) @(negedge clk_core);
    tx_release_cycle[0] = item.c_last + delay - 1;
    wait_replies();
    if (item.launch != item.c_last + delay)
      fail($sformatf("an idle plain exchange took %0d cycles, the previous one %0d", item.launch - item.c_last, delay));
    tx_pause[0] = 1'b1;
    tx_release_cycle[0] = 64'h7FFFFFFFFFFF;
    void'(send(0, make_ntp(0, 903, KIND_NTP, 0), KIND_NTP));
    wait_replies();
    wait_cycles(50);
    item = send(0, make_ntp(0, 904, KIND_NTP, 0), KIND_NTP);
    item.force_mask = 1 << OUT_LAUNCH;
    while (item.c_last < 0) @(negedge clk_core);
    tx_release_cycle[0] = item.c_last + delay;
    wait_replies();
    settle();
    tx_pause[0] = 1'b0;
    check_counters("tready");

    // STALLED BEATS
    // TX_STALLS counts cycles, so a beat held for three cycles counts three
    tx_stall_first[1] = 1'b1;
    tx_stall_length[1] = 3;
    void'(send(1, make_ntp(1, 905, KIND_NTP, 0), KIND_NTP));
    wait_replies();
    wait_cycles(100);
    tx_stall_beat[1] = 6;
    tx_stall_length[1] = 5;
    void'(send(1, make_ntp(1, 906, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
    wait_replies();
    settle();
    tx_stall_length[1] = 1;
    check_counters("stalls");
    if (exp_stalls[1] != 8) fail($sformatf("bench: stalled beats were expected as 8 cycles, not %0d", exp_stalls[1]));

    // A LINK SPEED WRITE FLUSHES THE PORT
    reg_write(A_LAT_PLAIN, 32'd2500);
    reg_write(A_LAT_AUTH, 32'd2500);
    for (int i = 0; i < 5; i++) begin
      item = send(0, make_ntp(0, 910 + i, i == 2 ? KIND_NTP_AUTH : KIND_NTP, 9), -1);
      item.force_mask = 1 << OUT_FLUSH;
      ordered.push_back(item);
    end
    foreach (ordered[i]) while (ordered[i].c_last < 0) @(negedge clk_core);
    wait_cycles(20);
    reg_write(A_LINK_SPEED, 32'd1);
    wait_replies();
    settle(4000);
    reset_latency(A_LAT_PLAIN);
    reg_write(A_LAT_AUTH, 32'd74);
    for (int i = 0; i < 3; i++) void'(send(0, make_ntp(0, 920 + i, i == 1 ? KIND_NTP_AUTH : KIND_NTP, 9), -1));
    void'(send(0, make_ptp(0, 923, 1'b0), KIND_PTP));
    wait_replies();
    settle();
    // 3 is taken as 10 Mb/s
    reg_write(A_LINK_SPEED, 32'd3);
    void'(send(0, make_ntp(0, 924, KIND_NTP, 0), KIND_NTP));
    void'(send(0, make_ntp(0, 925, KIND_NTP, 0), KIND_NTP));
    wait_replies(60000);
    settle();
    reg_write(A_LINK_SPEED, 32'd0);

    // AN EGRESS LATENCY WRITE FLUSHES THE PORT
    reg_write(A_LAT_PLAIN, 32'd2500);
    ordered.delete();
    for (int i = 0; i < 2; i++) begin
      item = send(1, make_ntp(1, 930 + i, KIND_NTP, 0), KIND_NTP);
      item.force_mask = 1 << OUT_FLUSH;
      ordered.push_back(item);
    end
    foreach (ordered[i]) while (ordered[i].c_last < 0) @(negedge clk_core);
    wait_cycles(20);
    reg_write(A_EGRESS_LAT + 12'h080, 32'd400);
    settle(4000);
    reset_latency(A_LAT_PLAIN);
    void'(send(1, make_ntp(1, 932, KIND_NTP, 0), KIND_NTP));
    void'(send(1, make_ntp(1, 933, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
    wait_replies();
    settle();
    check_counters("flush");

    // A LINK SPEED WRITE IN THE ADMISSION CYCLE
    // The write splits a launch and an admission in one cycle: if the launch still leaves, the
    // write came in or after that cycle and the admitted request is flushed, else it is kept.
    // Across the sweep the write's own cycle is met, where the admission is flushed too.
    begin
      longint admission_delay;
      int first_flushed = -1;
      bit launched;
      bit kept;
      reg_write(A_LAT_PLAIN, 32'd300);
      item = send(0, make_ntp(0, 1969, KIND_NTP, 0), KIND_NTP);
      wait_replies();
      settle();
      admission_delay = item.launch - 300 - item.c_last;
      for (int offset = 0; offset <= 24; offset++) begin
        link_write_trial(offset, admission_delay, launched, kept);
        if (launched && kept)
          fail($sformatf("LINK_SPEED write starting %0d cycles before a launch and an admission: neither was flushed",
                         offset));
        if (!launched && !kept)
          fail($sformatf("LINK_SPEED write starting %0d cycles before a launch and an admission: both were flushed",
                         offset));
        if (!launched && first_flushed < 0) first_flushed = offset;
        if (launched && first_flushed >= 0)
          fail($sformatf("a launch %0d cycles after the LINK_SPEED write left, one %0d cycles after it was flushed",
                         offset, first_flushed));
      end
      if (first_flushed <= 0) fail("bench: the sweep did not meet the cycle of the LINK_SPEED write");
      $display("LINK_SPEED write takes effect %0d cycles after its transfer starts", first_flushed - 1);
      reset_latency(A_LAT_PLAIN);
      check_counters("write in the admission cycle");
    end

    // A YOUNGER REQUEST OVERTAKES ONE THAT WAITS FOR THE ENGINE
    // Port 1 keeps the engine busy with two exchanges, so the authenticated request of port 0
    // waits while the plain request right behind it is admitted and leaves first.
    begin
      longint start = core_cycle + 100;
      rx_item older;
      rx_item younger;
      item = send(1, make_ntp(1, 1960, KIND_NTP_AUTH, 9), KIND_NTP_AUTH, 1'b0, start);
      item.lead = 117;
      void'(send(1, make_ntp(1, 1961, KIND_NTP_AUTH, 9), KIND_NTP_AUTH, 1'b0, start));
      older = send(0, make_ntp(0, 1962, KIND_NTP_AUTH, 9), KIND_NTP_AUTH, 1'b0, start + 30);
      older.lead = 121;
      younger = send(0, make_ntp(0, 1963, KIND_NTP, 0), KIND_NTP, 1'b0, start + 30);
      wait_replies();
      settle();
      check_counters("overtaking");
      $display("overtaking: last beats %0d and %0d, launches %0d and %0d", older.c_last, younger.c_last,
               older.launch, younger.launch);
      if (!(older.replied && younger.replied && younger.launch < older.launch))
        fail("bench: the plain request did not overtake the one waiting for the engine");
    end

    // MIXED CLASSES AT LINE RATE AFTER AN IDLE PORT
    for (int p = 0; p < 2; p++) begin
      void'(send(p, make_ntp(p, 940, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 941, KIND_NTP, 0), KIND_NTP));
      void'(send(p, make_ptp(p, 942, 1'b0), KIND_PTP));
      void'(send(p, make_ntp(p, 943, KIND_NTP, 0, 1'b1), KIND_NTP));
      void'(send(p, make_ntp(p, 944, KIND_NTP_AUTH, 9, 1'b1), KIND_NTP_AUTH));
      void'(send(p, make_ptp(p, 945, 1'b1, 1'b1), KIND_PTP));
      void'(send(p, make_ntp(p, 946, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
    end
    wait_replies();
    settle();
    wait_cycles(500);
    for (int p = 0; p < 2; p++) begin
      void'(send(p, make_ptp(p, 947, 1'b0), KIND_PTP));
      void'(send(p, make_ntp(p, 948, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 949, KIND_NTP, 0), KIND_NTP));
    end
    wait_replies();
    settle();
    check_counters("line rate");

    // SCHEDULER DEPTH, SHARED BY THE PORTS
    reg_write(A_LAT_PLAIN, 32'd4000);
    ordered.delete();
    begin
      longint start = core_cycle + 100;
      for (int k = 0; k < 16; k++) begin
        item = send(k % 2, make_ntp(k % 2, 950 + k, KIND_NTP, 0), KIND_NTP, 1'b0, start + 61 * k);
        if (k >= 8) item.force_mask = (1 << OUT_REPLY) | (1 << OUT_BUSY);
        ordered.push_back(item);
      end
    end
    wait_replies();
    settle(6500);
    depth = 8;
    for (int k = 8; k < 16; k++) begin
      if (ordered[k].replied) begin
        if (depth != k) fail("a later request was admitted after an earlier one found the scheduler full");
        depth++;
      end
    end
    $display("scheduler depth seen: %0d", depth);
    reset_latency(A_LAT_PLAIN);
    check_counters("depth");

    // EIGHT REPLY SLOTS OF ONE PORT
    reg_write(A_LAT_PLAIN, 32'd4000);
    reg_write(A_LAT_PTP, 32'd4000);
    reg_write(A_LAT_AUTH, 32'd4000);
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < 2; p++) begin
        longint start = core_cycle + 100;
        for (int k = 0; k < 9; k++) begin
          int kind = round == 2 && k == 7 ? KIND_NTP_AUTH :
                     round == 0 || k % 3 == 0 ? KIND_PTP : k % 3 == 1 ? KIND_NTP : KIND_NTP_AUTH;
          tsr_request r = kind == KIND_PTP ? make_ptp(p, 1800 + 10 * round + k, k % 2, round == 0 || k % 2 == 1) :
                          make_ntp(p, 1800 + 10 * round + k, kind, 9, k % 2);
          // the ninth finds every slot of its port taken and the scheduler full
          item = send(p, r, kind, 1'b0, start + 130 * k);
          if (k == 8) item.force_mask = 1 << OUT_BUSY;
          // The seventh comes late, so the eighth, which takes reply slot 7, finds the first
          // request slot still held and is signed from the second.
          if (round == 2 && k == 6) item.lead = 100;
        end
        wait_replies();
        settle(4600);
      end
    reset_latencies();
    check_counters("slots");

    // SCHEDULER ORDER AGAINST INSERT ORDER
    for (int round = 0; round < 3; round++) begin
      longint start = core_cycle + 100;
      reg_write(A_LAT_PLAIN, round == 0 ? 32'd4000 : round == 1 ? 32'd1200 : 32'd2600);
      // every latency exceeds the 915 cycles the arrivals span, so no entry frees early
      reg_write(A_LAT_PTP, round == 0 ? 32'd1500 : round == 1 ? 32'd3900 : 32'd1100);
      reg_write(A_LAT_AUTH, round == 2 ? 32'd3300 : 32'd2200);
      for (int k = 0; k < 16; k++) begin
        int p = round == 0 ? k / 8 : k % 2;
        int kind = (k + round) % 3 == 0 ? KIND_PTP : (k + round) % 3 == 1 ? KIND_NTP : KIND_NTP_AUTH;
        tsr_request r = kind == KIND_PTP ? make_ptp(p, 990 + k, k % 2) : make_ntp(p, 990 + k, kind, 9);
        // both ports interleave in arrival, so rank is 2 (k % 8) + p in the first round
        int rank = round == 0 ? 2 * (k % 8) + p : k;
        item = send(p, r, kind, 1'b0, start + (round == 0 ? 122 * (k % 8) + 61 * p : 61 * k));
        if (rank >= depth) item.force_mask = 1 << OUT_BUSY;
      end
      wait_replies();
      settle(6000);
    end
    reset_latencies();
    check_counters("order");

    // MIXED TRAFFIC, PORTS IN STEP
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 2; p++) begin
        int kind = $urandom_range(1, 3);
        tsr_request r = kind == KIND_PTP ? make_ptp(p, 1500 + i, $urandom_range(0, 1), $urandom_range(0, 1)) :
                        make_ntp(p, 1500 + i, kind, 9, $urandom_range(0, 1));
        source.lead[p] = $urandom_range(0, 3) == 0 ? $urandom_range(20, 80) : $urandom_range(0, 4);
        source.pace[p] = $urandom_range(0, 2) == 0 ? longint'(32.0 / core_period * 65536.0) : 65536;
        source.jitter[p] = $urandom_range(0, 1);
        void'(send(p, r, kind));
      end
    for (int p = 0; p < 2; p++) begin
      source.lead[p] = 1;
      source.pace[p] = 65536;
      source.jitter[p] = 1'b0;
    end
    wait_replies();
    settle();
    check_counters("mixed");

    // PORTS IN LOCKSTEP
    for (int i = 0; i < 36; i++) begin
      int kind = 1 + i % 3;
      bit vlan = (i / 3) % 2;
      longint start = core_cycle + 20 + 140 * i;
      for (int p = 0; p < 2; p++) begin
        tsr_request r = kind == KIND_PTP ? make_ptp(p, 1700 + i, i % 4 == 2, vlan) : make_ntp(p, 1700 + i, kind, 9, vlan);
        void'(send(p, r, kind, 1'b0, start));
      end
    end
    wait_replies();
    settle();
    check_counters("lockstep");

    // LINE-RATE PTP ON BOTH PORTS WITH TX_TREADY HELD LOW
    for (int p = 0; p < 2; p++) begin
      tx_pause[p] = 1'b1;
      tx_release_cycle[p] = 64'h7FFFFFFFFFFF;
      void'(send(p, make_ntp(p, 960, KIND_NTP, 0), KIND_NTP));
    end
    wait_replies();
    for (int i = 0; i < 110; i++)
      for (int p = 0; p < 2; p++) begin
        item = send(p, make_ptp(p, 970 + i % 7, i % 3 == 0), KIND_PTP);
        // the last ones may still be pending when tx_tready rises again
        item.force_mask = (1 << OUT_LAUNCH) | (1 << OUT_BUSY) | (i >= 100 ? 1 << OUT_REPLY : 0);
      end
    wait_replies(30000);
    wait_cycles(200);
    tx_pause[0] = 1'b0;
    tx_pause[1] = 1'b0;
    settle(4000);
    for (int i = 0; i < 8; i++)
      for (int p = 0; p < 2; p++) void'(send(p, make_ptp(p, 980 + i, i % 2), KIND_PTP));
    wait_replies();
    settle();
    check_counters("held");
  endtask

  // RUN: KEYS

  task automatic fetch_trial(int offset, int version, output bit answered, output longint key_cycle);
    logic [127:0] old_key = key_for(300, 1);
    logic [127:0] new_key = key_for(300, 2);
    longint f0;
    longint c0;
    real negedge_time;
    tsr_request r;
    rx_item item;
    int status;
    provision(300, old_key);
    stage_key(new_key, tsr_model::cmac_subkey(new_key));

    // same phase of the two clocks in every trial
    f0 = fabric_cycle + 50;
    f0 += (3 - f0 % 3) % 3;
    negedge_time = 1.8 + real'(f0 - 1) * fabric_period + fabric_period / 2.0;
    c0 = longint'($floor((negedge_time - 0.5) / core_period)) + 1;

    r = make_ntp(0, 700, KIND_NTP_AUTH, 300);
    r.key = version == 2 ? new_key : old_key;
    r.k1 = tsr_model::cmac_subkey(r.key);
    item = send(0, r, KIND_NTP_AUTH, 1'b0, c0 + offset - 23 - source.lead[0]);
    item.force_mask = (1 << OUT_REPLY) | (1 << OUT_AUTH);
    item.use_sign_key = 1'b1;
    while (fabric_cycle < f0 - 1) @(negedge clk_fabric);
    commit_key(300, status);
    if (status != AHB_OKAY) fail("key commit failed during the fetch sweep");
    if (xfer_fabric_start != f0) fail("bench: the commit did not start in the chosen cycle");
    wait_replies();
    settle(300);
    answered = item.replied;
    key_cycle = item.c_key;
    if (item.c_sof != c0 + offset - 23 - source.lead[0]) fail("bench: the request did not start in the chosen cycle");
  endtask

  task automatic run_keys();
    int status;
    int first_new = -100;
    configure(1'b0);
    admit_window = 16;

    // KEYS ARE LOST WITH THE CORE
    provision(9, key_for(9, 1));
    void'(send(0, make_ntp(0, 1, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
    wait_replies();
    settle();
    reset_pulse(1'b1, 1'b0);
    commit_key(9, status);
    if (status != AHB_ERROR) fail("key commit in the first cycle after the core reset was not refused");
    commit_key(9, status);
    if (status != AHB_ERROR) fail("key commit during the clear walk was not refused");
    wait_core_ready();
    configure(1'b0);
    begin
      tsr_request r = make_ntp(1, 2, KIND_NTP_AUTH, 9);
      r.key = key_for(9, 1);
      r.k1 = tsr_model::cmac_subkey(r.key);
      void'(send(1, r, KIND_NTP_AUTH));
    end
    wait_replies();
    settle();
    provision(9, key_for(9, 2));
    void'(send(1, make_ntp(1, 3, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
    wait_replies();
    settle();
    check_counters("after reset");
    if (drops_of(1, OUT_KEY) != 1) fail("bench: the lost key was not expected as DROP_KEY");

    // TEST MODE CLEARS THE STAGED KEY
    stage_key(key_for(302, 1), tsr_model::cmac_subkey(key_for(302, 1)));
    @(negedge clk_fabric);
    test_mode = 1'b1;
    for (int i = 0; i < 8; i++) key_staging[i] = 0;
    wait_cycles(10);
    @(negedge clk_fabric);
    test_mode = 1'b0;
    wait_cycles(10);
    commit_key(302, status);
    if (status != AHB_OKAY) fail("key commit after test mode failed");
    begin
      tsr_request r = make_ntp(0, 4, KIND_NTP_AUTH, 302);
      r.key = key_for(302, 1);
      r.k1 = tsr_model::cmac_subkey(r.key);
      void'(send(0, r, KIND_NTP_AUTH));
    end
    wait_replies();
    settle();
    check_counters("test mode");
    if (drops_of(0, OUT_KEY) != 1) fail("bench: the cleared key was not expected as DROP_KEY");

    // TEST MODE DURING A VERIFY
    // The engine's key, round key and state are cleared under the running exchange, so its
    // check must fail. The stored key is untouched and serves the next request.
    begin
      rx_item item = send(0, make_ntp(0, 5, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
      item.force_mask = 1 << OUT_AUTH;
      while (item.c_last < 0) @(negedge clk_core);
      wait_cycles(12);
      test_mode = 1'b1;
      for (int i = 0; i < 8; i++) key_staging[i] = 0;
      wait_cycles(3);
      test_mode = 1'b0;
      wait_replies();
      settle();
      item = send(0, make_ntp(0, 6, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
      wait_replies();
      settle();
      if (!item.replied) fail("no reply with the stored key after test mode");
    end
    check_counters("test mode in a verify");
    if (drops_of(0, OUT_AUTH) != 1) fail("bench: the cleared exchange was not expected as DROP_AUTH");

    // A WAITING REQUEST KEEPS ITS KEY
    // Each port gets two authenticated requests back to back, the first one's beats held late.
    // Port 1 takes the engine and its next exchange, so the first request of port 0 waits with
    // its fetched key while the second one fetches another key in the other request slot.
    provision(300, key_for(300, 1));
    begin
      longint start = core_cycle + 100;
      rx_item item = send(1, make_ntp(1, 7, KIND_NTP_AUTH, 9), KIND_NTP_AUTH, 1'b0, start);
      rx_item waiting;
      rx_item second;
      item.lead = 117;
      void'(send(1, make_ntp(1, 8, KIND_NTP_AUTH, 300), KIND_NTP_AUTH, 1'b0, start + 1));
      waiting = send(0, make_ntp(0, 7, KIND_NTP_AUTH, 9), KIND_NTP_AUTH, 1'b0, start + 30);
      waiting.lead = 122;
      second = send(0, make_ntp(0, 8, KIND_NTP_AUTH, 300), KIND_NTP_AUTH, 1'b0, start + 31);
      wait_replies();
      settle();
      if (!waiting.replied) fail("no reply to a request that waited for the engine while its port fetched");
      if (!second.replied) fail("no reply to the request that fetched while the other waited");
      if (waiting.c_last >= second.c_key) fail("bench: the second key ID came before the first request ended");
    end
    check_counters("waiting key");

    // A FETCH AT EACH CYCLE AROUND A COMMIT
    for (int offset = -6; offset <= 26; offset++) begin
      bit old_answered;
      bit new_answered;
      longint old_cycle;
      longint new_cycle;
      fetch_trial(offset, 1, old_answered, old_cycle);
      fetch_trial(offset, 2, new_answered, new_cycle);
      if (old_answered == new_answered)
        fail($sformatf("fetch %0d cycles after the commit started: old key %s, new key %s", offset,
                       old_answered ? "answered" : "refused", new_answered ? "answered" : "refused"));
      if (new_answered && first_new == -100) first_new = offset;
      if (old_answered && first_new != -100)
        fail($sformatf("fetch at offset %0d used the old key after a fetch at %0d used the new one", offset,
                       first_new));
      if (offset < 0 && !old_answered) fail("a fetch before the commit did not use the old key");
    end
    $display("first fetch with the new key: %0d cycles after the commit started", first_new);
    if (first_new == -100) fail("no fetch used the new key");
    check_counters("fetch");

    // A FABRIC RESET IN EACH PHASE OF A COMMIT
    for (int phase = 0; phase < 20; phase++) begin
      logic [127:0] old_key = key_for(301, 1);
      logic [127:0] new_key = key_for(301, 2);
      logic [31:0] word;
      rx_item item;
      tsr_request r;
      int outcome;
      provision(301, old_key);
      stage_key(new_key, tsr_model::cmac_subkey(new_key));
      fork
        commit_key(301, outcome);
        begin
          repeat (phase + 1) @(negedge clk_fabric);
          #(0.1);
          reset_pulse(1'b0, 1'b1);
        end
      join
      word = 32'h2;
      for (int i = 0; i < 50 && word[1]; i++) reg_read(A_STATUS, word);
      if (word !== 32'h1) fail($sformatf("STATUS 0x%08x after a fabric reset in a commit", word));
      r = make_ntp(0, 710, KIND_NTP_AUTH, 301);
      r.key = old_key;
      r.k1 = tsr_model::cmac_subkey(old_key);
      item = send(0, r, KIND_NTP_AUTH);
      item.force_mask = (1 << OUT_REPLY) | (1 << OUT_AUTH);
      item.use_sign_key = 1'b1;
      wait_replies();
      settle(300);
      if (item.replied) begin
        if (outcome == AHB_OKAY) fail($sformatf("commit completed at phase %0d but the old key is in use", phase));
        key_store[301] = old_key;
        k1_store[301] = tsr_model::cmac_subkey(old_key);
      end else begin
        r = make_ntp(0, 711, KIND_NTP_AUTH, 301);
        r.key = new_key;
        r.k1 = tsr_model::cmac_subkey(new_key);
        item = send(0, r, KIND_NTP_AUTH);
        item.force_mask = (1 << OUT_REPLY) | (1 << OUT_AUTH);
        item.use_sign_key = 1'b1;
        wait_replies();
        settle(300);
        if (!item.replied) fail($sformatf("after a fabric reset at commit phase %0d key 301 is neither key", phase));
        key_store[301] = new_key;
        k1_store[301] = tsr_model::cmac_subkey(new_key);
      end
    end
    check_counters("commit reset");
  endtask

  // RUN: RESETS

  task automatic traffic_burst(int count, int key_id);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < 2; p++) begin
        int kind = (i + p) % 3;
        if (kind == 0) void'(send(p, make_ntp(p, 1100 + i, KIND_NTP_AUTH, key_id), KIND_NTP_AUTH));
        else if (kind == 1) void'(send(p, make_ntp(p, 1100 + i, KIND_NTP, 0), KIND_NTP));
        else void'(send(p, make_ptp(p, 1100 + i, i % 2), KIND_PTP));
      end
  endtask

  // A transfer to a core register with one reset at the given fabric cycle of it
  task automatic reset_in_transfer(bit core, bit fabric, bit write, int phase);
    logic [31:0] value = 32'($urandom) & 32'hFFFF;
    logic [31:0] old_value = {16'h0, cfg.lat_ptp};
    logic [31:0] data;
    int status;
    longint reset_fabric_cycle;
    fork
      host_access(write, A_LAT_PTP, value, 3'd2, 1'b0, status, data);
      begin
        repeat (phase + 1) @(negedge clk_fabric);
        #(0.1);
        reset_fabric_cycle = fabric_cycle;
        reset_pulse(core, fabric);
      end
    join
    // the fabric side sees the core reset through a two-flop synchronizer
    if (core && status == AHB_OKAY && reset_fabric_cycle < xfer_fabric_end - 3)
      fail($sformatf("core access ended OKAY although the core reset came in fabric cycle %0d of it", phase));
    if (fabric && !core && status == AHB_ERROR)
      fail($sformatf("fabric reset at phase %0d gave an ERROR response", phase));
    if (status == AHB_OKAY && write && !core) mirror_write(A_LAT_PTP, value);

    // an access in the first cycle after the reset
    if (core) begin
      reg_access_expect(1'b0, A_LAT_PTP, 3'd2, AHB_ERROR, "core register in the first cycle after its reset");
      wait_core_ready();
      reg_expect(A_LAT_PTP, {16'h0, reset_config.lat_ptp}, "LAT_PTP after a core reset");
    end else begin
      reg_read(A_LAT_PTP, data);
      if (data !== old_value && !(write && data === value))
        fail($sformatf("LAT_PTP 0x%08x after a fabric reset in a write of 0x%08x over 0x%08x", data, value, old_value));
      cfg.lat_ptp = data[15:0];
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int length;
    configure(1'b1);
    provision(9, key_for(9, 1));

    // A CORE RESET IN MID-TRAFFIC
    traffic_burst(12, 9);
    wait_cycles(900);
    reset_pulse(1'b1, 1'b0);
    reg_access_expect(1'b0, A_CTRL, 3'd2, AHB_ERROR, "core register in the first cycle after the core reset");
    reg_expect(A_ID, 32'h54535201, "ID after the core reset");
    wait_core_ready();
    check_counters("core reset");
    configure(1'b1);
    provision(9, key_for(9, 1));
    traffic_burst(6, 9);
    wait_replies();
    settle();
    check_counters("after core reset");

    // A FABRIC RESET IN MID-TRAFFIC
    traffic_burst(12, 9);
    wait_cycles(700);
    reset_pulse(1'b0, 1'b1);
    reg_expect(A_CTRL, cfg.ctrl, "CTRL in the first cycle after the fabric reset");
    reg_expect(A_NTP_CFG, cfg.ntp_cfg, "NTP_CFG after the fabric reset");
    reg_expect(A_IPV4 + 12'h080, cfg.ipv4[1], "IPV4 after the fabric reset");
    wait_replies();
    settle();
    check_counters("fabric reset");

    // ACCESSES WHILE THE CORE RESET IS HELD
    @(negedge clk_core);
    assert_core_reset();
    reg_access_expect(1'b0, A_CTRL, 3'd2, AHB_ERROR, "core register read during the core reset");
    reg_access_expect(1'b1, A_LAT_AUTH, 3'd2, AHB_ERROR, "core register write during the core reset");
    reg_access_expect(1'b1, A_KEY_COMMIT, 3'd2, AHB_ERROR, "key commit during the core reset");
    reg_expect(A_STATUS, 32'h0, "STATUS during the core reset");
    reg_expect(A_ID, 32'h54535201, "ID during the core reset");
    hold_and_release(1'b1, 1'b0);
    wait_core_ready();
    reg_expect(A_LAT_AUTH, 32'd74, "LAT_AUTH after a write during the core reset");

    // EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
    reg_write(A_LAT_PTP, 32'd41);
    length = int'(xfer_fabric_end - xfer_fabric_start);
    $display("core register write takes %0d fabric cycles", length);
    for (int phase = 0; phase <= length + 1; phase++) begin
      reset_in_transfer(1'b0, 1'b1, 1'b1, phase);
      reset_in_transfer(1'b0, 1'b1, 1'b0, phase);
      reset_in_transfer(1'b1, 1'b0, 1'b1, phase);
      reset_in_transfer(1'b1, 1'b0, 1'b0, phase);
      reset_in_transfer(1'b1, 1'b1, 1'b1, phase);
    end

    // A CORE RESET AT EACH BEAT OF A REQUEST
    for (int beat = 0; beat < 23; beat++) begin
      tsr_request r;
      rx_item cut;
      rx_item fresh;
      r = make_ntp(0, 1200 + beat, KIND_NTP, 0);
      // some tails end in tuser, which RX_ERRORS counts like RX_FRAMES
      cut = send(0, r, -1, beat % 3 == 1);
      cut.tail_gap = 90;
      forever begin
        @(negedge clk_core);
        #(0.1);
        if (rx_deliver[0].size() != 0 && rx_deliver[0][0] == cut && rx_valid_now[0] && cut.beat == beat) break;
      end
      reset_pulse(1'b1, 1'b0);
      wait_core_ready();
      reg_write(A_CTRL, 32'h0F);
      while (!cut.done) @(negedge clk_core);
      fresh = send(0, make_ntp(0, 1300 + beat, KIND_NTP, 0), KIND_NTP);
      wait_replies();
      settle(200);
      if (!fresh.replied) fail($sformatf("no reply after a core reset at beat %0d", beat));
      check_counters($sformatf("reset at beat %0d", beat));
    end
  endtask

  // RUN: HEADER

  logic [11:0] header_addresses[6] = '{A_NTP_CFG, A_NTP_ROOT_DELAY, A_NTP_ROOT_DISP, A_NTP_REFID, A_NTP_REF_SEC,
                                       A_NTP_REF_FRAC};

  function automatic void header_sweep_start();
    header_writes.delete();
    header_samples.delete();
    header_lookup.delete();
    cfg.header_registers(header_before);
    for (int r = 0; r < 6; r++) begin
      header_lookup[{3'(r), header_before[r]}] = -1;
      header_first[r] = -1;
      header_last[r] = -1;
      for (int miss = 0; miss < 2; miss++)
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < OFFSET_SPAN; i++) header_offsets[miss][r][p][i] = 1'b0;
    end
    header_sweep = 1'b1;
  endfunction

  // Every value is new to its register, so that a reply names the write it carries
  function automatic header_write header_record(int register_index);
    header_write record = new;
    int index = header_writes.size();
    record.register_index = register_index;
    do begin
      record.value = 32'($urandom);
      if (register_index == 0) record.value &= 32'h00FFFF03;
    end while (header_lookup.exists({3'(register_index), record.value}));
    header_lookup[{3'(register_index), record.value}] = index;
    if (header_last[register_index] >= 0) header_writes[header_last[register_index]].next = index;
    else header_first[register_index] = index;
    header_last[register_index] = index;
    header_writes.push_back(record);
    return record;
  endfunction

  function automatic string offset_ranges(int miss, int register_index, int port);
    string text = "";
    int i = 0;
    while (i < OFFSET_SPAN) begin
      if (header_offsets[miss][register_index][port][i]) begin
        int j = i;
        while (j + 1 < OFFSET_SPAN && header_offsets[miss][register_index][port][j+1]) j++;
        if (text != "") text = {text, ", "};
        if (i == j) text = {text, $sformatf("%0d", i - OFFSET_BASE)};
        else text = {text, $sformatf("%0d to %0d", i - OFFSET_BASE, j - OFFSET_BASE)};
        i = j + 1;
      end else begin
        i++;
      end
    end
    return text;
  endfunction

  // Every register must have been written in every cycle from its transfer's length before a
  // request's last beat to its reply's last beat, on both ports
  function automatic void header_coverage();
    bit covered[6][2][OFFSET_SPAN];
    longint span[2] = '{64'h7FFFFFFF, 64'h7FFFFFFF};
    longint length = transfer_length();
    for (int r = 0; r < 6; r++)
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < OFFSET_SPAN; i++) covered[r][p][i] = 1'b0;
    foreach (header_samples[i]) begin
      header_sample sample = header_samples[i];
      longint reach = sample.reply_end - sample.last_beat;
      span[sample.port] = min64(span[sample.port], reach);
      for (int r = 0; r < 6; r++)
        for (int j = header_first[r]; j >= 0; j = header_writes[j].next) begin
          longint offset = header_writes[j].start - sample.last_beat;
          if (offset >= -length && offset <= reach && offset + OFFSET_BASE < OFFSET_SPAN)
            covered[r][sample.port][offset + OFFSET_BASE] = 1'b1;
        end
    end
    for (int p = 0; p < 2; p++) begin
      if (span[p] > OFFSET_SPAN - OFFSET_BASE - 1) begin
        fail($sformatf("bench: header sweep checked no reply on port %0d", p));
        continue;
      end
      for (int r = 0; r < 6; r++)
        for (longint offset = -length; offset <= span[p]; offset++)
          if (!covered[r][p][offset + OFFSET_BASE]) begin
            fail($sformatf("bench: header sweep wrote %s in no cycle %0d from a last beat on port %0d",
                           header_names[r], offset, p));
            break;
          end
      $display("header sweep: port %0d covered from %0d to %0d cycles after each last beat", p, -length, span[p]);
    end
  endfunction

  // A request samples the header registers in the cycle after its last beat, so a write taking
  // effect in cycle w reaches the replies to requests whose last beat comes in w - 1 or later.
  // Each transfer starts at the same phase of the clocks, so w lies the same number of cycles
  // after the start of every write of a register. The check looks for that number within the
  // transfer and fails when none fits every reply.
  function automatic int rule_misses(int register_index, longint delay, bit show);
    int misses = 0;
    foreach (header_samples[i]) begin
      header_sample sample = header_samples[i];
      int carried = sample.written[register_index];
      int next = header_following(register_index, carried);
      string wrong = "";
      if (!sample.complete) continue;
      if (carried >= 0 && header_writes[carried].start + delay > sample.last_beat + 1)
        wrong = $sformatf("the value of %s, which takes effect after its sample", write_text(carried, sample.last_beat));
      else if (next != HEADER_NONE && header_writes[next].start + delay <= sample.last_beat + 1)
        wrong = $sformatf("the value before %s, which takes effect before its sample", write_text(next, sample.last_beat));
      if (wrong != "") begin
        misses++;
        if (show)
          header_fail($sformatf("port %0d reply to request %0d (last beat %0d) carries %s %s", sample.port, sample.id,
                                sample.last_beat, header_names[register_index], wrong));
      end
    end
    return misses;
  endfunction

  function automatic void header_rule();
    longint length = transfer_length();
    for (int r = 0; r < 6; r++) begin
      longint best = 0;
      int best_misses = -1;
      string fits = "";
      for (longint delay = 0; delay <= length; delay++) begin
        int misses = rule_misses(r, delay, 1'b0);
        if (misses == 0) fits = {fits, $sformatf(" %0d", delay)};
        if (best_misses < 0 || misses < best_misses) begin
          best = delay;
          best_misses = misses;
        end
      end
      if (best_misses == 0) begin
        $display("header rule: %s writes take effect%s cycles after their transfer starts", header_names[r], fits);
      end else begin
        void'(rule_misses(r, best, 1'b1));
        fail($sformatf("header rule: no cycle within the transfer fits every reply for %s; with the best, %0d cycles after its start, %0d replies carry another value",
                       header_names[r], best, best_misses));
      end
    end
  endfunction

  function automatic void header_sweep_end();
    header_sweep = 1'b0;
    header_coverage();
    header_rule();
    $display("header sweep: %0d writes, %0d replies, %0d digest misses, %0d mixed sets, %0d torn values",
             header_writes.size(), header_samples.size(), header_digest_misses, header_mixes, header_torn);
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 6; r++) begin
        string digest = offset_ranges(0, r, p);
        string torn = offset_ranges(1, r, p);
        if (digest != "" || torn != "")
          fail($sformatf("header sweep: port %0d, writes of %s starting this many cycles after a request's last beat leave its digest wrong: %s; tear its value: %s",
                         p, header_names[r], digest == "" ? "none" : digest, torn == "" ? "none" : torn));
      end
    if (header_failures > 8) fail($sformatf("header sweep: %0d more misses not listed", header_failures - 8));
  endfunction

  // Both ports at full authenticated rate. The header registers are written in turn every 12
  // fabric cycles, 16 core cycles at this run's clock ratio, each transfer starting at the
  // same phase of the two clocks. Each register comes round every 96 cycles, which is prime to
  // the 143 cycles between a port's requests, so its writes meet every cycle of an exchange.
  task automatic run_header();
    int keys[8] = '{0, 2, 16, 128, 256, 300, 448, 511};
    int writes = 6 * 143;
    int per_port = (16 * writes + 800) / 143 + 1;
    longint f;
    configure(1'b0);
    foreach (keys[i]) provision(keys[i], key_for(keys[i], 1));
    header_sweep_start();

    source.lead[0] = 2;
    source.pace[0] = 65536;
    source.lead[1] = 0;
    source.pace[1] = longint'(32.0 / core_period * 65536.0);
    wait_cycles(20);
    next_sof_ok[0] = real'(core_cycle + 4);
    next_sof_ok[1] = real'(core_cycle + 4) + 71.3;
    for (int i = 0; i < per_port; i++)
      for (int p = 0; p < 2; p++)
        void'(send(p, make_ntp(p, (2 * i + p) % 64, KIND_NTP_AUTH, keys[(i + 3 * p) % 8]), KIND_NTP_AUTH));
    wait_cycles(300);

    f = fabric_cycle + 6;
    f += (3 - f % 3) % 3;
    for (int j = 0; j < writes; j++) begin
      header_write record = header_record(j % 6);
      while (fabric_cycle < f - 1) @(negedge clk_fabric);
      reg_write(header_addresses[j % 6], record.value);
      record.start = xfer_core_start;
      record.finish = xfer_core_end;
      if (xfer_fabric_start != f) fail("bench: a header register write did not start in its chosen cycle");
      f += 12;
    end
    wait_replies(per_port * 150 + 2000);
    settle();
    check_counters("header");
    header_sweep_end();
  endtask

  // RUN: KEY DROP

  // Eight plain replies wait in the eight reply slots of the port, so the requests behind them
  // find no room. An authenticated request is decided only once its key is known, so each one
  // whose key ID is unprovisioned (stored K1 zero) or above 511 counts in DROP_KEY. A request
  // with a provisioned key and a plain one count in DROP_BUSY.
  task automatic run_key_drop();
    int unknown[4] = '{300, 351, 399, 600};
    configure(1'b0);
    provision(9, key_for(9, 1));
    for (int p = 0; p < 2; p++) begin
      logic [31:0] key_before;
      logic [31:0] busy_before;
      logic [31:0] key_after;
      logic [31:0] busy_after;
      rx_item held;
      rx_item item;
      reg_read(A_COUNTERS + 12'(128 * p + 4 * 6), key_before);
      reg_read(A_COUNTERS + 12'(128 * p + 4 * 8), busy_before);
      reg_write(A_LAT_PLAIN, 32'd3000);
      held = send(p, make_ntp(p, 2100, KIND_NTP, 0), KIND_NTP);
      for (int k = 1; k < 8; k++) void'(send(p, make_ntp(p, 2100 + k, KIND_NTP, 0), KIND_NTP));
      foreach (unknown[i]) begin
        item = send(p, make_ntp(p, 2110 + i, KIND_NTP_AUTH, unknown[i]), KIND_NTP_AUTH);
        item.no_room = 1'b1;
      end
      item = send(p, make_ntp(p, 2120, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
      item.no_room = 1'b1;
      item = send(p, make_ntp(p, 2121, KIND_NTP, 0), KIND_NTP);
      item.no_room = 1'b1;
      wait_replies();
      settle();
      reset_latency(A_LAT_PLAIN);
      if (!held.replied || held.launch <= item.c_last + admit_window)
        fail($sformatf("bench: key_drop port %0d had a free reply slot before its last request was decided", p));
      reg_read(A_COUNTERS + 12'(128 * p + 4 * 6), key_after);
      reg_read(A_COUNTERS + 12'(128 * p + 4 * 8), busy_after);
      if (key_after - key_before != 4 || busy_after - busy_before != 2)
        fail($sformatf("key_drop port %0d: with every reply slot taken, DROP_KEY rose by %0d and DROP_BUSY by %0d, expected 4 (key IDs 300, 351, 399, 600) and 2",
                       p, key_after - key_before, busy_after - busy_before));
      check_counters("key_drop");

      // with room, the same key IDs
      void'(send(p, make_ntp(p, 2122, KIND_NTP_AUTH, 351), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 2123, KIND_NTP_AUTH, 600), KIND_NTP_AUTH));
      void'(send(p, make_ntp(p, 2124, KIND_NTP_AUTH, 9), KIND_NTP_AUTH));
      wait_replies();
      settle();
      check_counters("key_drop with room");
    end
  endtask

  // RUN: WRITES WITH REPLIES PENDING

  // An authenticated request is sent, and a flushing write (address) takes effect after its
  // launch and before the admission of the last plain request behind it. With flushed set, a
  // plain request between them is admitted before the write and flushed. The flush sets F to the
  // end of the sent reply's wire time, at the link speed in force when it was sent, so the last
  // request, whose own E lies earlier, is launched there.
  task automatic flush_trial(int port, logic [11:0] address, logic [31:0] value, bit flushed, string name);
    rx_item sent_item;
    rx_item between;
    rx_item last;
    longint seen;
    longint wire_end;
    longint expected;
    int speed = cfg.link_speed[port];
    sent_item = send(port, make_ntp(port, 2200, KIND_NTP_AUTH, 9), KIND_NTP_AUTH);
    if (flushed) begin
      between = send(port, make_ntp(port, 2201, KIND_NTP, 0), KIND_NTP);
      between.force_mask = 1 << OUT_FLUSH;
    end
    last = send(port, make_ntp(port, 2202, KIND_NTP, 0), KIND_NTP);
    while (!sent_item.done) @(negedge clk_core);
    while (tx_tvalid[port] !== 1'b1) @(negedge clk_core);
    seen = core_cycle;
    reg_write(address + 12'(128 * port), value);
    wait_replies();
    settle();
    if (!sent_item.replied || sent_item.launch != seen || xfer_core_start < seen ||
        (flushed && between.c_last >= xfer_core_start) || last.c_last <= xfer_core_end)
      fail($sformatf("bench: %s port %0d write in cycles %0d to %0d is not between the launch and the last admission",
                     name, port, xfer_core_start, xfer_core_end));
    wire_end = (seen <<< 16) + tsr_model::wire_q16(tsr_model::reply_bytes(KIND_NTP_AUTH, 1'b0), speed);
    expected = tsr_model::ceil_q16(wire_end);
    if (last.e_hi >= expected) fail($sformatf("bench: %s port %0d E of the last request is not inside the wire time", name, port));
    if (!last.replied || last.launch != expected)
      fail($sformatf("%s port %0d: request %0d launched in cycle %0d, the flush in cycles %0d to %0d follows the reply sent in cycle %0d, whose wire time ends at %0.2f, so the launch must be in cycle %0d",
                     name, port, last.id, last.launch, xfer_core_start, xfer_core_end, seen,
                     real'(wire_end) / 65536.0, expected));
  endtask

  // One NTP_SEC_OFFSET write starts at one phase of the two clocks, in core cycle c0, so it takes
  // effect in the same cycle w - c0 of every trial. A request ends distance cycles after c0.
  task automatic offset_trial(int port, int kind, int distance, logic [31:0] value, output rx_item item);
    longint f0;
    longint c0;
    real negedge_time;
    int beats = kind == KIND_NTP_AUTH ? 28 : 23;
    f0 = fabric_cycle + 80;
    f0 += (3 - f0 % 3) % 3;
    negedge_time = 1.8 + real'(f0 - 1) * fabric_period + fabric_period / 2.0;
    c0 = longint'($floor((negedge_time - 0.5) / core_period)) + 1;
    item = send(port, make_ntp(port, 2300, kind, 9), kind, 1'b0, c0 + distance - beats);
    while (fabric_cycle < f0 - 1) @(negedge clk_fabric);
    reg_write(A_NTP_SEC_OFFSET, value);
    if (xfer_fabric_start != f0) fail("bench: the NTP_SEC_OFFSET write did not start in the chosen cycle");
    wait_replies();
    settle(300);
    if (item.c_last != c0 + distance) fail("bench: the request around the NTP_SEC_OFFSET write did not end in the chosen cycle");
  endtask

  function automatic string distance_text(int distance);
    if (distance < 0) return $sformatf("%0d cycles before", -distance);
    return $sformatf("%0d cycles after", distance);
  endfunction

  // The write adds or takes off one second, as at a leap second. Each trial moves the request's
  // last beat by one cycle against the write, across its admission and prediction. T2 and T3 of
  // each reply carry one offset, the old or the new, and once a reply carries the new one, the
  // replies to later requests do.
  task automatic offset_sweep(int port, int kind, string name);
    int earliest = -30;
    int first_new = -100;
    for (int distance = earliest; distance <= 4; distance++) begin
      logic [31:0] old_value = cfg.ntp_sec_offset;
      logic [31:0] new_value = distance % 2 == 0 ? old_value + 32'd1 : old_value - 32'd1;
      logic [31:0] t2_seconds;
      logic [31:0] t3_seconds;
      logic [31:0] t2_offset;
      logic [31:0] t3_offset;
      int payload;
      time_t t2;
      time_t t3;
      rx_item item;
      offset_trial(port, kind, distance, new_value, item);
      if (!item.replied) begin
        fail($sformatf("%s port %0d: no reply to the request that ended %s the write started", name, port,
                       distance_text(distance)));
        continue;
      end
      payload = tsr_frames::reply_payload(item.reply);
      t2_seconds = tsr_model::get32(item.reply, payload + 32);
      t3_seconds = tsr_model::get32(item.reply, payload + 40);
      t2 = tsr_model::time_add_ns(time_at(segment_now, item.c_sof), -longint'(cfg.ingress[port]));
      t3 = tsr_model::time_add_ns(time_at(segment_now, item.launch), longint'(cfg.egress[port]));
      t2_offset = t2_seconds - t2.sec[31:0];
      t3_offset = t3_seconds - t3.sec[31:0];
      if (t2_offset != t3_offset) begin
        fail($sformatf("%s port %0d: reply to request %0d, which ended %s the write started, has T2 with NTP_SEC_OFFSET 0x%08x and T3 with 0x%08x, so T3 - T2 is %0d s instead of %0d s",
                       name, port, item.id, distance_text(distance), t2_offset, t3_offset,
                       int'(signed'(t3_seconds - t2_seconds)), int'(t3.sec - t2.sec)));
      end else if (t3_offset != old_value && t3_offset != new_value) begin
        fail($sformatf("%s port %0d: reply to request %0d carries NTP_SEC_OFFSET 0x%08x, neither 0x%08x nor 0x%08x",
                       name, port, item.id, t3_offset, old_value, new_value));
      end else if (t3_offset == new_value) begin
        if (first_new == -100) first_new = distance;
      end else if (first_new != -100) begin
        fail($sformatf("%s port %0d: a request that ended %s the write started got the old NTP_SEC_OFFSET, one that ended %s it the new",
                       name, port, distance_text(distance), distance_text(first_new)));
      end
    end
    if (first_new == -100 || first_new == earliest) fail($sformatf("bench: %s port %0d sweep did not cross the reading", name, port));
    $display("%s: port %0d replies carry the new NTP_SEC_OFFSET from a last beat %s the write starts", name, port,
             distance_text(first_new));
  endtask

  task automatic run_pending_writes();
    configure(1'b0);
    provision(9, key_for(9, 1));

    // A FLUSH KEEPS THE WIRE TIME OF THE REPLY SENT
    reg_write(A_LAT_AUTH, 32'd200);
    flush_trial(1, A_EGRESS_LAT, 32'd123, 1'b1, "flush_wire");
    reg_write(A_LAT_AUTH, 32'd74);
    reg_write(A_LINK_SPEED, 32'd1);
    flush_trial(0, A_LINK_SPEED, 32'd0, 1'b0, "flush_wire");
    check_counters("flush_wire");

    // AN NTP_SEC_OFFSET WRITE DURING A PREDICTION
    offset_sweep(1, KIND_NTP, "offset_write");
    offset_sweep(0, KIND_NTP_AUTH, "offset_write");
    check_counters("offset_write");
  endtask

  // RUN: LATE READINGS

  // A plain NTP request and a PTP Delay_Req end on the two ports a few cycles apart, with the
  // class latencies at their reset values, and a TIME_ADDEND_NS write with a TIME_ADDEND_FRAC
  // write pipelined behind it meets their admissions. The later request's time reading then
  // waits for the other port's reading and for each addend load. Each trial moves the writes by
  // one cycle against the requests. Both replies must be sent in their launch cycles, with the
  // T2 and T3 of their readings.
  //
  // In the cases with other writes to the late reply's buffer, a request of the same port comes
  // before the late one: a reply still being written, or an authenticated reply whose digest is
  // written during the late reply's last words. Such a reply moves the port's free time F a wire
  // time past the late reply's E, so a LINK_SPEED write flushes it before the late request is
  // admitted and sets F back.
  //
  // The writes step the addend by 1 ns and then by 0.5 ns, up and down in turn, so that tod
  // shows each load within a few cycles.

  int late_trials = 0;
  int late_sent = 0;
  int late_dropped[2] = '{0, 0};   // late PTP and plain replies dropped in their launch cycles as expected
  longint late_next = 0;   // first cycle for the next trial's requests

  function automatic int request_beats(int kind, bit vlan);
    int bytes = kind == KIND_PTP ? 86 : kind == KIND_NTP_AUTH ? 110 : 90;
    return (bytes + (vlan ? 4 : 0) + 3) / 4;
  endfunction

  function automatic tsr_request late_request(int port, int kind, bit vlan, int client);
    if (kind == KIND_PTP) return make_ptp(port, client, client % 2, vlan);
    if (kind == KIND_NTP_AUTH) return make_ntp(port, client, kind, 9, vlan);
    return make_ntp(port, client, kind, 0, vlan);
  endfunction

  // The last beat of the late request comes in cycle t, that of the other port's request
  // distance cycles before, and the TIME_ADDEND_NS transfer starts in t + offset. An earlier
  // request of the late port ends right before the late one (case 1) or gap cycles before it
  // (case 2, authenticated). With drop set, the late reply must be dropped in its launch cycle.
  task automatic late_trial(int case_number, int late_port, int late_kind, bit vlan, int distance, int offset,
                            int gap, bit drop = 1'b0);
    int other_port = 1 - late_port;
    int other_kind = late_kind == KIND_PTP ? KIND_NTP : KIND_PTP;
    bit late_vlan = late_kind == KIND_PTP && vlan;
    bit other_vlan = other_kind == KIND_PTP && vlan;
    int late_beats = request_beats(late_kind, late_vlan);
    int other_beats = request_beats(other_kind, other_vlan);
    int client = 5000 + late_trials % 400;
    bit up = late_trials % 2 == 0;
    logic [11:0] addresses[$] = '{A_ADDEND_NS, A_ADDEND_FRAC};
    logic [31:0] values[$] = '{up ? 32'd8 : 32'd7, up ? 32'hC0000000 : 32'h40000000};
    longint starts[$];
    longint ends[$];
    longint f0;
    longint c0;
    longint t;
    longint earlier_last;
    real negedge_time;
    rx_item late;
    rx_item other;
    rx_item earlier = null;
    rx_item answered[2];
    string text;

    // The writes start at one phase of the two clocks, in core cycle c0. t leaves room for the
    // first stamp, after the stamps of the previous trial, and for its free times.
    t = max64(late_next, core_cycle + (case_number == 0 ? 40 : 180));
    t = max64(t, longint'($ceil(next_sof_ok[late_port])) + late_beats + (case_number == 0 ? 0 : 144));
    t = max64(t, longint'($ceil(next_sof_ok[other_port])) + distance + other_beats);
    f0 = fabric_cycle + 2;
    f0 += (3 - f0 % 3) % 3;
    do begin
      negedge_time = 1.8 + real'(f0 - 1) * fabric_period + fabric_period / 2.0;
      c0 = longint'($floor((negedge_time - 0.5) / core_period)) + 1;
      f0 += 3;
    end while (c0 - offset < t || c0 < core_cycle + 10);
    f0 -= 3;
    t = c0 - offset;

    // the earlier request's stamp comes a wire time before the late one's, its beats just ahead
    if (case_number == 1) begin
      earlier_last = t - late_beats;
      earlier = send(late_port, late_request(late_port, late_kind, late_vlan, client + 1000), late_kind, 1'b0,
                     t - late_beats - 144);
      earlier.lead = int'(earlier_last - (t - late_beats - 144)) + 1 - late_beats;
      earlier.force_mask = 1 << OUT_FLUSH;
    end else if (case_number == 2) begin
      earlier_last = t - gap;
      earlier = send(late_port, late_request(late_port, KIND_NTP_AUTH, 1'b0, client + 1000), KIND_NTP_AUTH, 1'b0,
                     t - late_beats - 144);
      earlier.lead = int'(earlier_last - (t - late_beats - 144)) + 1 - request_beats(KIND_NTP_AUTH, 1'b0);
      earlier.force_mask = 1 << OUT_FLUSH;
    end
    late = send(late_port, late_request(late_port, late_kind, late_vlan, client), late_kind, 1'b0, t - late_beats);
    if (drop) late.force_mask = 1 << OUT_LAUNCH;
    other = send(other_port, late_request(other_port, other_kind, other_vlan, client + 2000), other_kind, 1'b0,
                 t - distance - other_beats);

    // the flush after the earlier admission, over before the late request's last beat
    if (earlier != null) begin
      wait_until_cycle(earlier_last + 1);
      reg_write(A_LINK_SPEED + 12'(128 * late_port), 32'd0);
      if (earlier.c_last != earlier_last || xfer_core_start <= earlier_last || xfer_core_end >= t)
        fail($sformatf("bench: late_reading LINK_SPEED write in cycles %0d to %0d, not between the last beats %0d and %0d",
                       xfer_core_start, xfer_core_end, earlier.c_last, t));
    end

    while (fabric_cycle < f0 - 1) @(negedge clk_fabric);
    reg_write_burst(addresses, values, starts, ends);
    if (starts[0] != c0) fail("bench: late_reading addend writes did not start in the chosen cycle");
    wait_until_cycle(t + longint'(max64(cfg.lat_plain, cfg.lat_ptp)) + 30);
    if (late.c_last != t || other.c_last != t - distance)
      fail($sformatf("bench: late_reading requests ended in cycles %0d and %0d, not %0d and %0d", late.c_last,
                     other.c_last, t, t - distance));

    late_trials++;
    answered[0] = late;
    answered[1] = other;
    foreach (answered[i]) begin
      if (answered[i].replied) begin
        late_sent++;
      end else if (drop && answered[i] == late) begin
        late_dropped[late_kind == KIND_PTP ? 0 : 1]++;
      end else begin
        if (answered[i].kind == KIND_PTP) text = "PTP";
        else text = "plain";
        text = $sformatf("%s request %0d, last beat %0d", text, answered[i].id, answered[i].c_last);
        if (case_number == 1)
          text = {text, $sformatf(", after port %0d request %0d (last beat %0d)", late_port, earlier.id,
                                  earlier.c_last)};
        if (case_number == 2)
          text = {text, $sformatf(", after port %0d authenticated request %0d (last beat %0d)", late_port, earlier.id,
                                  earlier.c_last)};
        fail($sformatf("late_reading: port %0d %s was not sent in its launch cycle; the other port's last beat %0d, TIME_ADDEND_NS write in cycles %0d to %0d, TIME_ADDEND_FRAC in %0d to %0d",
                       answered[i].port, text, answered[1 - i].c_last, starts[0], ends[0], starts[1], ends[1]));
        // counted as dropped at its launch, so that the run goes on
        answered[i].mask = 1 << OUT_LAUNCH;
      end
    end
    if (paths.size() != 0 || !time_known) fail("bench: late_reading did not find the addend loads on tod");
    late_next = t + 140;
  endtask

  // One line a case: trials, replies sent and the rise of DROP_LAUNCH on both ports
  task automatic late_summary(string name, int trials_before, int sent_before, logic [31:0] drops_before[2]);
    logic [31:0] drops[2];
    settle(100);
    for (int p = 0; p < 2; p++) reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), drops[p]);
    $display("late_reading %s: %0d trials, %0d of %0d replies sent, DROP_LAUNCH rose by %0d and %0d", name,
             late_trials - trials_before, late_sent - sent_before, 2 * (late_trials - trials_before),
             drops[0] - drops_before[0], drops[1] - drops_before[1]);
    if (drops[0] != drops_before[0] || drops[1] != drops_before[1])
      fail($sformatf("late_reading %s: DROP_LAUNCH rose", name));
    check_counters({"late_reading ", name});
  endtask

  task automatic run_late_reading();
    logic [31:0] drops[2];
    int trials;
    int sent;
    configure(1'b0);
    provision(9, key_for(9, 1));
    reg_expect(A_LAT_AUTH, {16'h0, reset_config.lat_auth}, "LAT_AUTH");
    reg_expect(A_LAT_PLAIN, {16'h0, reset_config.lat_plain}, "LAT_PLAIN");
    reg_expect(A_LAT_PTP, {16'h0, reset_config.lat_ptp}, "LAT_PTP");
    reg_write(A_ADDEND_NS, 32'd7);
    reg_write(A_ADDEND_FRAC, 32'h40000000);
    time_set(base_seconds + 48'd60, 30'd999990000);

    // THE READING AFTER THE OTHER PORT'S AND TWO ADDEND LOADS
    // The PTP request ends last, 2 to 4 cycles after the plain one, since its reply has the
    // least room.
    trials = late_trials;
    sent = late_sent;
    for (int p = 0; p < 2; p++) reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), drops[p]);
    for (int late_port = 0; late_port < 2; late_port++)
      for (int vlan = 0; vlan < 2; vlan++)
        for (int distance = 2; distance <= 4; distance++)
          for (int offset = -15; offset <= 1; offset++)
            late_trial(0, late_port, KIND_PTP, vlan, distance, offset, 0);
    late_summary("readings", trials, sent, drops);

    // A REPLY OF THE SAME PORT STILL BEING WRITTEN
    // The addend writes follow the flush, so they start 6 cycles before the last beat at the
    // earliest.
    trials = late_trials;
    sent = late_sent;
    for (int p = 0; p < 2; p++) reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), drops[p]);
    for (int late_port = 0; late_port < 2; late_port++)
      for (int vlan = 0; vlan < 2; vlan++)
        for (int offset = -6; offset <= 1; offset++)
          late_trial(1, late_port, KIND_PTP, vlan, 2, offset, 0);
    late_summary("reply being written", trials, sent, drops);

    // A DIGEST OF THE SAME PORT
    // The addend writes start with the late request's last beat, where its reading waits for
    // both loads, and the authenticated request moves by one cycle a trial, so that its digest
    // comes before, during and after the late reply's last words. The late request is the PTP
    // or the plain one.
    trials = late_trials;
    sent = late_sent;
    for (int p = 0; p < 2; p++) reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), drops[p]);
    for (int late_port = 0; late_port < 2; late_port++)
      for (int kind = 0; kind < 2; kind++)
        for (int gap = 26; gap <= 42; gap++)
          late_trial(2, late_port, kind == 0 ? KIND_PTP : KIND_NTP, gap % 2, 2, 0, gap);
    late_summary("digest", trials, sent, drops);

    // THE SMALLEST LATENCIES
    // From LAT_PLAIN 45 and LAT_PTP 46 every reply is complete before its launch cycle. The trials
    // whose digest is written during the late reply's last words (gaps 29 to 35 for a PTP reply,
    // 30 to 35 for a plain one), and one gap on each side, must send every reply there. One
    // cycle lower, the late reply of such a trial (gaps 32 and 33) must be dropped in DROP_LAUNCH,
    // and no other reply.
    begin
      logic [15:0] plain_smallest = 16'd45;
      logic [15:0] ptp_smallest = 16'd46;
      logic [31:0] after[2];
      int low_trials;
      int low_sent;
      int dropped[2];
      int expected[2] = '{0, 0};
      trials = late_trials;
      sent = late_sent;
      for (int p = 0; p < 2; p++) reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), drops[p]);
      reg_write(A_LAT_PLAIN, {16'h0, plain_smallest});
      reg_write(A_LAT_PTP, {16'h0, ptp_smallest});
      for (int late_port = 0; late_port < 2; late_port++)
        for (int kind = 0; kind < 2; kind++)
          for (int gap = 28; gap <= 36; gap++)
            late_trial(2, late_port, kind == 0 ? KIND_PTP : KIND_NTP, gap % 2, 2, 0, gap);
      low_trials = late_trials - trials;
      low_sent = late_sent - sent;
      settle(100);
      for (int p = 0; p < 2; p++) begin
        reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), after[p]);
        if (after[p] != drops[p])
          fail($sformatf("late_reading: DROP_LAUNCH of port %0d rose by %0d at LAT_PLAIN %0d and LAT_PTP %0d", p,
                         after[p] - drops[p], cfg.lat_plain, cfg.lat_ptp));
      end

      // a PTP and a plain late reply on each port, the PTP request without and with a VLAN tag
      trials = late_trials;
      dropped = late_dropped;
      reg_write(A_LAT_PLAIN, {16'h0, plain_smallest - 16'd1});
      reg_write(A_LAT_PTP, {16'h0, ptp_smallest - 16'd1});
      for (int late_port = 0; late_port < 2; late_port++)
        for (int kind = 0; kind < 2; kind++)
          for (int gap = 32; gap <= 33; gap++) begin
            late_trial(2, late_port, kind == 0 ? KIND_PTP : KIND_NTP, gap % 2, 2, 0, gap, 1'b1);
            expected[late_port]++;
          end
      settle(100);
      for (int p = 0; p < 2; p++) begin
        reg_read(A_COUNTERS + 12'(128 * p + 4 * 9), drops[p]);
        if (drops[p] - after[p] != expected[p])
          fail($sformatf("late_reading: DROP_LAUNCH of port %0d rose by %0d at LAT_PLAIN %0d and LAT_PTP %0d, expected %0d",
                         p, drops[p] - after[p], cfg.lat_plain, cfg.lat_ptp, expected[p]));
      end
      for (int k = 0; k < 2; k++) dropped[k] = late_dropped[k] - dropped[k];
      if (dropped[0] + dropped[1] != expected[0] + expected[1])
        fail($sformatf("late_reading: %0d of %0d late replies dropped at LAT_PLAIN %0d and LAT_PTP %0d",
                       dropped[0] + dropped[1], expected[0] + expected[1], cfg.lat_plain, cfg.lat_ptp));
      $display("late_reading smallest latencies: %0d digest trials at LAT_PLAIN %0d and LAT_PTP %0d, %0d of %0d replies sent; %0d trials at %0d and %0d, %0d of %0d late replies dropped (%0d PTP, %0d plain), DROP_LAUNCH rose by %0d and %0d",
               low_trials, plain_smallest, ptp_smallest, low_sent, 2 * low_trials, late_trials - trials,
               cfg.lat_plain, cfg.lat_ptp, dropped[0] + dropped[1], expected[0] + expected[1], dropped[0],
               dropped[1], drops[0] - after[0], drops[1] - after[1]);
      reset_latency(A_LAT_PLAIN);
      reset_latency(A_LAT_PTP);
      reg_expect(A_LAT_PLAIN, {16'h0, reset_config.lat_plain}, "LAT_PLAIN");
      reg_expect(A_LAT_PTP, {16'h0, reset_config.lat_ptp}, "LAT_PTP");
      check_counters("late_reading smallest latencies");
    end

    reg_write(A_ADDEND_NS, 32'd7);
    reg_write(A_ADDEND_FRAC, 32'h849BA5E3);
    time_set(base_seconds + 48'd70, 30'd999990000);
  endtask

  // MAIN

  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run still going after %0d cycles", core_cycle);
      $finish;
    end
    if (stop_now) begin
      $display("BENCH FAIL %0d errors, stopped early", errors);
      $finish;
    end
  end

  event start_run;

  initial begin : main
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    // three fabric cycles to four core cycles, so that a transfer can start at one phase
    if (test_name == "keys" || test_name == "launch" || test_name == "header" || test_name == "pending_writes" ||
        test_name == "late_reading")
      fabric_period = core_period * 4.0 / 3.0;
    void'($urandom(seed));
    cfg = new;
    reset_config = new;
    limiter = new;
    source = new;
    base_seconds = 48'h00006A5B3C2D + 48'(seed);
    for (int p = 0; p < 2; p++) begin
      source.lead[p] = 1;
      source.pace[p] = 65536;
      source.jitter[p] = 1'b0;
      tx_stall_first[p] = 1'b0;
      tx_stall_beat[p] = 0;
      tx_stall_length[p] = 1;
      tx_stall_left[p] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      key_store[i] = 0;
      k1_store[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      key_staging[i] = 0;
      tod_valid_hist[i] = 1'b0;
    end
    failures = tsr_frames::self_check();
    errors += failures;
    power_on(test_name == "resets" ? 1 : test_name == "time" ? 2 : 0);
    if (test_name != "workload" && test_name != "latency" && test_name != "frames" && test_name != "limiter" &&
        test_name != "time" && test_name != "launch" && test_name != "keys" && test_name != "resets" &&
        test_name != "header" && test_name != "key_drop" && test_name != "pending_writes" &&
        test_name != "late_reading")
    begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    -> start_run;
  end

  task automatic finish_run();
    settle();
    check_counters("end");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    @(start_run);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "frames") begin
      run_frames();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "limiter") begin
      run_limiter();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "time") begin
      run_time();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "launch") begin
      run_launch();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "keys") begin
      run_keys();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "header") begin
      run_header();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "key_drop") begin
      run_key_drop();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "pending_writes") begin
      run_pending_writes();
      finish_run();
    end
  end
  initial begin
    @(start_run);
    if (test_name == "late_reading") begin
      run_late_reading();
      finish_run();
    end
  end

endmodule
