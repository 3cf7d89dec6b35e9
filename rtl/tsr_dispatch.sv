// Admission, launch cycle assignment and engine queueing.
module tsr_dispatch
  import tsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  cfg_t        cfg,
  input  logic [31:0] cycle_now,

  // PARSERS
  input  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] req_ready,
  input  req_t [NUM_PORTS-1:0][REQ_SLOTS-1:0] slot_rec,
  output logic [NUM_PORTS-1:0]       adm_valid,
  output logic [NUM_PORTS-1:0]       adm_slot,
  output logic [NUM_PORTS-1:0]       adm_drop,
  output logic [NUM_PORTS-1:0]       times_valid,
  output logic [NUM_PORTS-1:0]       times_slot,
  output logic [NUM_PORTS-1:0][79:0] times_t2,
  output logic [NUM_PORTS-1:0][63:0] times_t3,

  // ENGINE
  input  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] key_ready,
  input  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] key_known,
  output logic        ex_valid,
  output logic        ex_port,
  output logic        ex_pslot,
  output logic [2:0]  ex_bslot,
  input  logic        ex_ready,
  input  logic [6:0]  eng_wait,

  // BUILDERS
  input  logic [NUM_PORTS-1:0][BUF_SLOTS-1:0] buf_free,
  output logic [NUM_PORTS-1:0]       bc_valid,
  output logic [NUM_PORTS-1:0]       bc_pslot,
  output logic [NUM_PORTS-1:0][2:0]  bc_bslot,
  output logic [NUM_PORTS-1:0][1:0]  bc_cls,
  input  logic [NUM_PORTS-1:0]       leave,
  input  logic [NUM_PORTS-1:0][1:0]  leave_cls,
  input  logic [NUM_PORTS-1:0]       leave_vlan,

  // SCHEDULER
  output logic        sch_ins_valid,
  output logic        sch_ins_port,
  output logic [2:0]  sch_ins_bslot,
  output logic [31:0] sch_ins_launch,
  input  logic        sch_full,

  // TIME PREDICTION
  output logic        pr_valid,
  output logic signed [23:0] pr_off_a,
  output logic signed [17:0] pr_adj_a,
  output logic signed [23:0] pr_off_b,
  output logic signed [17:0] pr_adj_b,
  input  logic        pr_ready,
  input  logic        pr_done,
  input  logic [47:0] pr_sec_a,
  input  logic [29:0] pr_ns_a,
  input  logic [63:0] pr_ntp_a,
  input  logic [47:0] pr_sec_b,
  input  logic [29:0] pr_ns_b,
  input  logic [63:0] pr_ntp_b,

  // HOST
  input  logic [NUM_PORTS-1:0] flush,

  output logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev
);

  // WIRE TIME TABLE
  // Cycles on the wire of each reply, 16 fraction bits, indexed by {link speed, class, VLAN}.
  // Speed 3 is taken as 10 Mb/s and class 3 as plain NTP.
  typedef logic [31:0][29:0] wire_table_t;

  function automatic wire_table_t build_wire_table();
    wire_table_t table_out;
    for (int index = 0; index < 32; index++) begin
      logic [4:0] key;
      longint     reply_bytes;
      longint     per_byte;
      key = 5'(index);
      case (key[2:1])
        CLS_NTP_AUTH: reply_bytes = 110;
        CLS_PTP:      reply_bytes = 96;
        default:      reply_bytes = 90;
      endcase
      if (key[0]) begin
        reply_bytes = reply_bytes + 4;
      end
      case (key[4:3])
        2'd0:    per_byte = longint'(BYTE_CYCLES_1G);
        2'd1:    per_byte = longint'(BYTE_CYCLES_100M);
        default: per_byte = longint'(BYTE_CYCLES_10M);
      endcase
      table_out[index] = 30'((reply_bytes + 24) * per_byte);
    end
    return table_out;
  endfunction

  localparam wire_table_t WIRE_CYCLES = build_wire_table();

  // PIPELINE STATE
  // Each port has at most one admission in flight, from its decision until its times are
  // written, while the two ports overlap. Admissions are two cycles apart at least, so every
  // stage below holds one admission at a time and carries its port along.
  logic [4:0]                stage;       // admission cycle a in bit 0, a + 4 in bit 4
  logic [4:0]                stage_port;
  logic [NUM_PORTS-1:0]      port_busy;
  logic                      decided;     // decision outputs showing
  logic                      last_port;
  logic [NUM_PORTS-1:0]      hold_pslot;
  logic [NUM_PORTS-1:0][2:0] hold_bslot;
  logic [NUM_PORTS-1:0][1:0] hold_cls;
  logic [NUM_PORTS-1:0]      hold_vlan;
  logic [NUM_PORTS-1:0]      hold_auth;
  logic [NUM_PORTS-1:0]      free_write;  // update F, no flush since the decision

  assign decided = |adm_valid;

  // REQUEST STATUS
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] is_auth;
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] drop_rate;
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] drop_key;
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] drop_busy;
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] admit;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < REQ_SLOTS; s++) begin
        logic key_here;
        logic passed;
        logic bad_key;
        logic no_room;
        is_auth[p][s]   = slot_rec[p][s].cls == CLS_NTP_AUTH;
        key_here        = key_ready[p][s];
        passed          = slot_rec[p][s].lim_done & ~slot_rec[p][s].lim_over;
        bad_key         = is_auth[p][s] & (slot_rec[p][s].key_unknown | (key_here & ~key_known[p][s]));
        no_room         = ~|buf_free[p] | sch_full;
        drop_rate[p][s] = req_ready[p][s] & slot_rec[p][s].lim_done & slot_rec[p][s].lim_over;
        drop_key[p][s]  = req_ready[p][s] & passed & bad_key;
        drop_busy[p][s] = req_ready[p][s] & passed & ~bad_key & no_room & (~is_auth[p][s] | key_here);
        admit[p][s]     = req_ready[p][s] & passed & ~bad_key & ~no_room & ~port_busy[p]
                        & (~is_auth[p][s] | (key_here & ex_ready));
      end
    end
  end

  // SLOT AGE
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] ready_seen;
  logic [NUM_PORTS-1:0]                older;  // slot that became ready first

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      older      <= '0;
    end else begin
      ready_seen <= req_ready;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_ready[p][0] & ~ready_seen[p][0]) begin
          older[p] <= ready_seen[p][1];
        end else if (req_ready[p][1] & ~ready_seen[p][1]) begin
          older[p] <= ~ready_seen[p][0];
        end
      end
    end
  end

  // SELECTION
  logic [NUM_PORTS-1:0]                candidate;
  logic [NUM_PORTS-1:0]                pick_slot;
  logic [NUM_PORTS-1:0][BUF_SLOTS-1:0] free_one;
  logic [NUM_PORTS-1:0][2:0]           free_slot;
  logic                                take;
  logic [NUM_PORTS-1:0]                chosen;
  logic                                pick_port;
  logic                                pick_admit;
  logic                                pick_auth;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [REQ_SLOTS-1:0] able;
      able = drop_rate[p] | drop_key[p] | drop_busy[p] | admit[p];
      candidate[p] = |able & ~decided;
      pick_slot[p] = (&able) ? older[p] : able[1];

      free_one[p]  = buf_free[p] & (~buf_free[p] + 1'b1);
      free_slot[p] = '0;
      for (int b = 0; b < BUF_SLOTS; b++) begin
        free_slot[p] = free_slot[p] | (free_one[p][b] ? 3'(b) : 3'd0);
      end
    end

    take       = |candidate;
    pick_port  = (&candidate) ? ~last_port : candidate[1];
    chosen     = take ? NUM_PORTS'(1 << pick_port) : '0;
    pick_admit = admit[pick_port][pick_slot[pick_port]];
    pick_auth  = is_auth[pick_port][pick_slot[pick_port]];
  end

  // DECISION OUTPUTS
  logic [NUM_PORTS-1:0] rate_pulse;
  logic [NUM_PORTS-1:0] key_pulse;
  logic [NUM_PORTS-1:0] busy_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid  <= '0;
      bc_valid   <= '0;
      ex_valid   <= 1'b0;
      rate_pulse <= '0;
      key_pulse  <= '0;
      busy_pulse <= '0;
      last_port  <= 1'b1;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        adm_valid[p]  <= chosen[p];
        bc_valid[p]   <= chosen[p] & pick_admit;
        rate_pulse[p] <= chosen[p] & drop_rate[p][pick_slot[p]];
        key_pulse[p]  <= chosen[p] & drop_key[p][pick_slot[p]];
        busy_pulse[p] <= chosen[p] & drop_busy[p][pick_slot[p]];
      end
      ex_valid <= take & pick_admit & pick_auth;
      if (take) begin
        last_port <= pick_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      adm_slot[p] <= pick_slot[p];
      adm_drop[p] <= ~admit[p][pick_slot[p]];
      bc_bslot[p] <= free_slot[p];
      bc_cls[p]   <= slot_rec[p][pick_slot[p]].cls;
    end
    ex_pslot <= pick_slot[pick_port];
    ex_bslot <= free_slot[pick_port];
  end

  assign bc_pslot = adm_slot;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ev[p]               = '0;
      ev[p][EV_DROP_RATE] = rate_pulse[p];
      ev[p][EV_DROP_KEY]  = key_pulse[p];
      ev[p][EV_DROP_BUSY] = busy_pulse[p];
    end
  end

  // HELD ADMISSIONS
  // A port's held fields load in every cycle while it has no admission in flight, so also in
  // its decision cycle, which keeps the decision out of their enable.
  logic [NUM_PORTS-1:0] times_port_done;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_hold
    logic       hold_clk;
    logic       held_pslot;
    logic [2:0] held_bslot;
    logic [1:0] held_cls;
    logic       held_vlan;
    logic       held_auth;

    tsr_clock_gate u_gate (
      .clk     (clk),
      .en      (~port_busy[p]),
      .test_en (scan_shift),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_pslot <= pick_slot[p];
      held_bslot <= free_slot[p];
      held_cls   <= slot_rec[p][pick_slot[p]].cls;
      held_vlan  <= slot_rec[p][pick_slot[p]].vlan;
      held_auth  <= is_auth[p][pick_slot[p]];
    end

    assign hold_pslot[p] = held_pslot;
    assign hold_bslot[p] = held_bslot;
    assign hold_cls[p]   = held_cls;
    assign hold_vlan[p]  = held_vlan;
    assign hold_auth[p]  = held_auth;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_busy[p]  <= 1'b0;
        free_write[p] <= 1'b0;
      end else begin
        if (chosen[p] & pick_admit) begin
          port_busy[p] <= 1'b1;
        end else if (times_port_done[p]) begin
          port_busy[p] <= 1'b0;
        end
        if (chosen[p] & pick_admit) begin
          free_write[p] <= 1'b1;
        end else if (flush[p]) begin
          free_write[p] <= 1'b0;
        end
      end
    end
  end

  // LAUNCH CYCLE
  // The lower bound E = a + LAT + B and the later of E and the free time F are formed in
  // two-operand steps, one a cycle, since L is needed only well ahead of its launch:
  //   a      LAT + B
  //   a + 1  E, F read, low half of ceil(F)
  //   a + 2  M = max(E, F) and L = ceil(M)
  //   a + 3  low 30 bits of M + W
  //   a + 4  F = M + W, insertion
  // F carries 16 fraction bits and W is below 2^30.
  logic [16:0]                early_offset;
  logic [31:0]                early_cycle;
  logic [31:0]                max_early;
  logic [47:0]                max_free;
  logic                       max_known;
  logic [16:0]                ceil_low;    // ceil(F) bits 15:0 and carry
  logic [31:0]                launch_ceil;
  logic [47:0]                launch_max;
  logic [29:1]                launch_wire; // wire times are even
  logic [30:0]                free_low;
  logic [17:0]                free_high;
  logic [NUM_PORTS-1:0][47:0] free_time;
  logic [NUM_PORTS-1:0]       free_known;
  logic signed [31:0]         free_lead;
  logic [15:0]                latency;
  logic                       port_a;   // port in stage a
  logic                       port_b;   // port in stage a + 1
  logic                       port_c;   // port in stage a + 2
  logic                       port_d;   // port in stage a + 3

  assign port_a = stage_port[0];
  assign ex_port = port_a;
  assign port_b = stage_port[1];
  assign port_c = stage_port[2];
  assign port_d = stage_port[3];

  always_comb begin
    case (hold_cls[port_a])
      CLS_NTP_AUTH: latency = cfg.lat_auth;
      CLS_PTP:      latency = cfg.lat_ptp;
      default:      latency = cfg.lat_plain;
    endcase
  end

  assign free_lead = max_free[47:16] - max_early;

  always_ff @(posedge clk) begin
    early_offset <= {1'b0, latency} + (hold_auth[port_a] ? 17'(eng_wait) : 17'd0);
    early_cycle  <= cycle_now;

    max_early <= early_cycle + 32'(early_offset);
    max_free  <= free_time[port_b];
    max_known <= free_known[port_b];
    ceil_low  <= {1'b0, free_time[port_b][31:16]} + 17'(|free_time[port_b][15:0]);

    if (max_known && free_lead >= 0) begin
      launch_max  <= max_free;
      launch_ceil <= {max_free[47:32] + 16'(ceil_low[16]), ceil_low[15:0]};
    end else begin
      launch_max  <= {max_early, 16'd0};
      launch_ceil <= max_early;
    end
    launch_wire <= WIRE_CYCLES[{cfg.port[port_c].link_speed, hold_cls[port_c], hold_vlan[port_c]}][29:1];

    sch_ins_launch <= launch_ceil;
    sch_ins_bslot  <= hold_bslot[port_d];
    free_low       <= {1'b0, launch_max[29:0]} + {1'b0, launch_wire, 1'b0};
    free_high      <= launch_max[47:30];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], take & pick_admit};
    end
  end

  assign sch_ins_valid = stage[4];
  assign sch_ins_port  = stage_port[4];

  always_ff @(posedge clk) begin
    stage_port <= {stage_port[3:0], pick_port};
  end

  // FREE TIME
  // A flush sets F to the end of the wire time of the port's last reply sent, L + W counted
  // from its launch cycle L, or to the current cycle once that end has passed, and cancels the
  // update of an admission in flight, whose reply the builder flushes as well. The builder
  // reports a reply sent in L - 1, so a reply sent in the flush cycle is in sent_now and every
  // earlier one in sent_end. F is forgotten once it lies 2^30 cycles behind, before the signed
  // compare could wrap; a forgotten F counts as in the past.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_free
    logic        free_clk;
    logic        free_update;
    logic        far_behind;
    logic [31:0] lag;
    logic [47:0] free_value;
    logic        sent;       // a reply of the port goes on the wire in this cycle
    logic [29:1] sent_wire;  // its wire time, which is even
    logic [47:0] sent_now;   // its end, L + W
    logic        sent_clk;
    logic [47:0] sent_end;   // end of the last reply sent before this cycle
    logic        sent_live;  // that end is not yet passed
    logic [31:0] sent_lead;
    logic [47:0] flush_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent <= 1'b0;
      end else begin
        sent <= leave[p];
      end
    end

    always_ff @(posedge clk) begin
      sent_wire <= WIRE_CYCLES[{cfg.port[p].link_speed, leave_cls[p], leave_vlan[p]}][29:1];
    end

    assign sent_now = {cycle_now, 16'd0} + {18'd0, sent_wire, 1'b0};

    tsr_clock_gate u_sent_gate (
      .clk     (clk),
      .en      (sent),
      .test_en (scan_shift),
      .gclk    (sent_clk)
    );

    always_ff @(posedge sent_clk) begin
      sent_end <= sent_now;
    end

    // An end lies at most 2^16 cycles after its launch, so the sign of the lead tells a passed
    // end until long after it has been cleared.
    assign sent_lead = sent_end[47:16] - cycle_now;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent_live <= 1'b0;
      end else if (sent) begin
        sent_live <= 1'b1;
      end else if (sent_lead[31]) begin
        sent_live <= 1'b0;
      end
    end

    always_comb begin
      if (sent) begin
        flush_value = sent_now;
      end else if (sent_live) begin
        flush_value = sent_end;
      end else begin
        flush_value = {cycle_now, 16'd0};
      end
    end

    assign free_update = stage[4] & (stage_port[4] == 1'(p)) & free_write[p];
    assign lag         = cycle_now - free_value[47:16];
    assign far_behind  = (lag >= 32'h4000_0000) & (lag < 32'h8000_0000);

    tsr_clock_gate u_gate (
      .clk     (clk),
      .en      (flush[p] | free_update),
      .test_en (scan_shift),
      .gclk    (free_clk)
    );

    always_ff @(posedge free_clk) begin
      if (flush[p]) begin
        free_value <= flush_value;
      end else begin
        free_value <= {free_high + 18'(free_low[30]), free_low[29:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_known[p] <= 1'b0;
      end else if (flush[p] | free_update) begin
        free_known[p] <= 1'b1;
      end else if (far_behind & ~port_busy[p]) begin
        free_known[p] <= 1'b0;
      end
    end

    assign free_time[p] = free_value;
  end

  // PREDICTION REQUESTS
  // In a + 4 both offsets are parked, counted from the next cycle so that they can go to the
  // outputs as they are, and they step down by one in every cycle until presented. The
  // outputs then step down until the request is taken. With one admission a port in flight,
  // at most one request is parked behind a waiting one, and at most two results are
  // outstanding, the later one being that of the presented port.
  logic        park_valid;
  logic        park_clk;
  logic        park_port;
  logic [23:0] park_a;
  logic [23:0] park_b;
  logic [23:0] cycle_ahead;   // cycle_now + 1
  logic [23:1] ahead_high;
  logic [23:0] park_rx;       // receive cycle, read in a + 3
  logic        issue_take;
  logic        present_port;  // port of the request on the pr_* outputs
  logic [1:0]  result_count;
  logic        result_port;   // port of the oldest result to come
  logic        waiting;
  logic        accepted;

  // Bit 0 of cycle_now + 2 is that of cycle_now, which early_cycle already holds
  assign cycle_ahead = {ahead_high, early_cycle[0]};

  assign waiting    = pr_valid & ~pr_ready;
  assign accepted   = pr_valid & pr_ready;
  assign issue_take = park_valid & ~waiting;

  always_ff @(posedge clk) begin
    ahead_high  <= cycle_now[23:1] + 23'd1;
    park_rx     <= slot_rec[port_d][hold_pslot[port_d]].rx_cycle[23:0];
  end

  tsr_clock_gate u_park_gate (
    .clk     (clk),
    .en      (stage[4] | park_valid),
    .test_en (scan_shift),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    if (stage[4]) begin
      park_port <= stage_port[4];
      park_a    <= park_rx + ~cycle_ahead;
      park_b    <= sch_ins_launch[23:0] + ~cycle_ahead;
    end else begin
      park_a <= park_a - 1'b1;
      park_b <= park_b - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (stage[4]) begin
      park_valid <= 1'b1;
    end else if (issue_take) begin
      park_valid <= 1'b0;
    end
  end

  // The outputs hold the presented request and step its offsets down while it waits
  logic               request_clk;
  logic signed [16:0] adjust_ingress;  // negated ingress latency
  logic [15:0]        adjust_egress;

  assign pr_adj_a = 18'(adjust_ingress);
  assign pr_adj_b = {2'b00, adjust_egress};

  tsr_clock_gate u_request_gate (
    .clk     (clk),
    .en      (issue_take | waiting),
    .test_en (scan_shift),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (issue_take) begin
      pr_off_a       <= park_a;
      pr_off_b       <= park_b;
      adjust_ingress <= -17'(cfg.port[park_port].ingress_ns);
      adjust_egress  <= cfg.port[park_port].egress_ns;
      present_port   <= park_port;
    end else begin
      pr_off_a <= pr_off_a - 1'b1;
      pr_off_b <= pr_off_b - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
    end else begin
      pr_valid <= issue_take | waiting;
    end
  end

  // RESULTS
  // Results come back in request order.
  logic result_done;

  assign result_done = pr_done & (result_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
      result_port  <= 1'b0;
    end else begin
      if (accepted & ~result_done) begin
        result_count <= result_count + 1'b1;
      end else if (result_done & ~accepted) begin
        result_count <= result_count - 1'b1;
      end
      if ((accepted & (result_count == 2'd0)) | (result_done & (result_count == 2'd2))
          | (accepted & result_done & (result_count == 2'd1))) begin
        result_port <= present_port;
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_done
    assign times_port_done[p] = result_done & (result_port == 1'(p));
  end

  // TIMES TO THE PARSERS
  logic        times_clk;
  logic        times_pslot;
  logic [79:0] times_receive;
  logic [63:0] times_transmit;

  tsr_clock_gate u_times_gate (
    .clk     (clk),
    .en      (result_done),
    .test_en (scan_shift),
    .gclk    (times_clk)
  );

  always_ff @(posedge times_clk) begin
    times_pslot <= hold_pslot[result_port];
    if (hold_cls[result_port] == CLS_PTP) begin
      times_receive <= {pr_sec_a, 2'b00, pr_ns_a};
    end else begin
      times_receive <= {16'd0, pr_ntp_a};
    end
    times_transmit <= pr_ntp_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      times_valid <= '0;
    end else begin
      times_valid <= times_port_done;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      times_slot[p] = times_pslot;
      times_t2[p]   = times_receive;
      times_t3[p]   = times_transmit;
    end
  end

  // CHECKS
  park_free : assert property (@(posedge clk) !(stage[4] && park_valid && !issue_take));

  // UNUSED INPUTS
  logic unused_inputs;

  assign unused_inputs = ^{cfg, slot_rec, pr_sec_b, pr_ns_b};

endmodule
