// Reply builder and launcher of one MAC port.
module tsr_tx_builder
  import tsr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t        cfg,
  // verilator lint_on UNUSEDSIGNAL

  // BUILD COMMANDS FROM DISPATCH
  input  logic        bc_valid,
  input  logic        bc_pslot,
  input  logic [2:0]  bc_bslot,
  input  logic [1:0]  bc_cls,

  // REQUEST RECORDS FROM THE PARSER
  // verilator lint_off UNUSEDSIGNAL
  input  req_t [REQ_SLOTS-1:0] slot_rec,
  // verilator lint_on UNUSEDSIGNAL
  output logic        bld_release,
  output logic        bld_release_slot,

  // ENGINE RESULTS
  input  logic        vr_valid,
  input  logic        vr_port,
  input  logic [2:0]  vr_bslot,
  input  logic        vr_pass,
  input  logic        dg_valid,
  input  logic        dg_port,
  input  logic [2:0]  dg_bslot,
  input  logic [127:0] dg_tag,

  // LAUNCH
  input  logic        launch_valid,
  input  logic [2:0]  launch_bslot,
  input  logic        launch_late,
  input  logic        flush,
  output logic        leave,       // in L - 1: the reply goes on the wire in L
  output logic [1:0]  leave_cls,
  output logic        leave_vlan,

  // SLOT STATE
  output logic [BUF_SLOTS-1:0] buf_free,
  output logic [3:0]  buf_used,

  // MAC TRANSMIT
  output logic [31:0] tx_tdata,
  output logic [3:0]  tx_tkeep,
  output logic        tx_tvalid,
  input  logic        tx_tready,
  output logic        tx_tlast,
  output logic        tx_sof,

  output logic [NUM_EVENTS-1:0] ev
);

  localparam logic [31:0] PTP_GROUP_IP  = 32'hE000_0181;
  localparam logic [47:0] PTP_GROUP_MAC = 48'h0100_5E00_0181;
  localparam logic [4:0]  TIMES_WORD    = 5'd18;   // first untagged word holding T2 or T3
  localparam logic [4:0]  DIGEST_WORD   = 5'd23;   // first untagged word holding the digest

  logic [47:0] port_mac;
  logic [31:0] port_ip;

  assign port_mac = cfg.port[PORT].mac;
  assign port_ip = cfg.port[PORT].ip;

  // Buffer words carry the first frame byte in bits 7:0.
  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // REPLY BUFFER
  logic        wr_enable;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_enable;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;

  tsr_sram_2p_256x32 u_buf (
    .clk    (clk),
    .a_men  (wr_enable),
    .a_wen  (wr_enable),
    .a_addr (wr_addr),
    .a_din  (wr_data),
    .b_men  (rd_enable),
    .b_ren  (rd_enable),
    .b_addr (rd_addr),
    .b_dout (rd_data)
  );

  // ENGINE RESULTS
  logic                 vr_here;
  logic                 vr_fail;
  logic [2:0]           vr_slot;
  logic                 dg_here;
  logic [BUF_SLOTS-1:0] free_auth;
  logic [BUF_SLOTS-1:0] engine_done;

  assign vr_here = vr_valid & (vr_port == 1'(PORT));
  assign dg_here = dg_valid & (dg_port == 1'(PORT));

  // A failed verdict is acted on a cycle later, out of the path into the build logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vr_fail <= 1'b0;
      vr_slot <= '0;
    end else begin
      vr_fail <= vr_here & !vr_pass;
      vr_slot <= vr_bslot;
    end
  end

  // REPLY SLOTS
  logic [BUF_SLOTS-1:0] busy;
  logic [BUF_SLOTS-1:0] complete;
  logic [BUF_SLOTS-1:0] flushed;
  logic [BUF_SLOTS-1:0] eng_wait;
  logic [BUF_SLOTS-1:0] slot_ptp;
  logic [BUF_SLOTS-1:0] slot_auth;
  logic [BUF_SLOTS-1:0] slot_vlan;
  logic [BUF_SLOTS-1:0] slot_pslot;
  logic [BUF_SLOTS-1:0] digest_due;
  logic                 digest_start;
  logic [BUF_SLOTS-1:0] alloc_mask;
  logic [BUF_SLOTS-1:0] free_drop;     // one cycle after the decision
  logic [BUF_SLOTS-1:0] free_sent;     // one cycle after the last read
  logic [BUF_SLOTS-1:0] freeing;
  logic [BUF_SLOTS-1:0] done_mask;
  logic [BUF_SLOTS-1:0] busy_next;
  logic [BUF_SLOTS-1:0] wait_next;
  logic [BUF_SLOTS-1:0] taken_next;
  logic [3:0]           taken_count;

  assign alloc_mask = bc_valid ? (BUF_SLOTS'(1) << bc_bslot) : '0;
  assign free_auth = (vr_fail & busy[vr_slot] & !free_drop[vr_slot])
                   ? (BUF_SLOTS'(1) << vr_slot) : '0;
  assign engine_done = (vr_fail ? (BUF_SLOTS'(1) << vr_slot) : '0)
                     | (dg_here ? (BUF_SLOTS'(1) << dg_bslot) : '0);
  assign freeing = free_auth | free_drop | free_sent;

  // A slot whose exchange is still running stays taken after a drop, so that a late
  // verdict or digest never lands in a reply built after it.
  assign busy_next = (busy & ~freeing) | alloc_mask;
  assign wait_next = (eng_wait & ~engine_done)
                   | (alloc_mask & {BUF_SLOTS{bc_cls == CLS_NTP_AUTH}});
  assign taken_next = busy_next | wait_next;

  always_comb begin
    taken_count = '0;
    for (int b = 0; b < BUF_SLOTS; b++) begin
      taken_count = taken_count + {3'd0, taken_next[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      complete <= '0;
      flushed <= '0;
      eng_wait <= '0;
      slot_ptp <= '0;
      slot_auth <= '0;
      slot_vlan <= '0;
      slot_pslot <= '0;
      digest_due <= '0;
      buf_free <= '1;
      buf_used <= '0;
    end else begin
      busy <= busy_next;
      eng_wait <= wait_next;
      buf_free <= ~taken_next;
      buf_used <= taken_count;
      for (int b = 0; b < BUF_SLOTS; b++) begin
        if (alloc_mask[b]) begin
          complete[b] <= 1'b0;
          flushed[b] <= flush;
          slot_ptp[b] <= bc_cls == CLS_PTP;
          slot_auth[b] <= bc_cls == CLS_NTP_AUTH;
          slot_vlan[b] <= slot_rec[bc_pslot].vlan;
          slot_pslot[b] <= bc_pslot;
          digest_due[b] <= bc_cls == CLS_NTP_AUTH;
        end else begin
          if (freeing[b] || (digest_start && dg_bslot == 3'(b))) begin
            digest_due[b] <= 1'b0;
          end
          if (done_mask[b]) begin
            complete[b] <= 1'b1;
          end
          if (flush && busy[b]) begin
            flushed[b] <= 1'b1;
          end
        end
      end
    end
  end

  // HEADER CHECKSUM
  // The IPv4 header sum is started at the build command, in two stages, and is ready long
  // before its word is written.
  logic        cmd_ptp;
  logic [31:0] cmd_dest_ip;
  logic [15:0] cmd_fixed;
  logic [18:0] cmd_sum;
  logic        sum_valid;
  logic        sum_job;
  logic [18:0] sum_value;
  logic        sum_clk;
  logic [16:0] sum_fold;
  logic [15:0] sum_total;

  assign cmd_ptp = bc_cls == CLS_PTP;
  assign cmd_dest_ip = (cmd_ptp & slot_rec[bc_pslot].mcast) ? PTP_GROUP_IP
                                                            : slot_rec[bc_pslot].client_ip;

  // version, total length, flags, TTL and protocol
  assign cmd_fixed = cmd_ptp ? 16'hC563 : ((bc_cls == CLS_NTP_AUTH) ? 16'hC571 : 16'hC55D);
  assign cmd_sum = {3'd0, port_ip[31:16]} + {3'd0, port_ip[15:0]}
                 + {3'd0, cmd_dest_ip[31:16]} + {3'd0, cmd_dest_ip[15:0]} + {3'd0, cmd_fixed};

  tsr_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (bc_valid),
    .test_en (scan_shift),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_value <= cmd_sum;
    sum_job <= bc_pslot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= bc_valid;
    end
  end

  assign sum_fold = {1'b0, sum_value[15:0]} + {14'd0, sum_value[18:16]};
  assign sum_total = sum_fold[15:0] + {15'd0, sum_fold[16]};

  // BUILD JOBS
  // One job per parser slot, since a parser slot is held until its build is released.
  logic [1:0]  job_active;
  logic [1:0]  job_ptp;
  logic [1:0]  job_auth;
  logic [1:0]  job_main_done;
  logic [1:0]  job_digest_done;
  logic [2:0]  job_bslot [2];
  logic [4:0]  job_word [2];
  logic [4:0]  job_last [2];
  logic [15:0] job_csum [2];
  logic        job_old;
  logic [1:0]  abandon;
  logic [1:0]  finish;
  logic [1:0]  writable;
  logic [1:0]  main_done_next;
  logic [1:0]  digest_done_next;
  logic [1:0]  release_pend;
  logic        pick;

  // W1 SELECT AND W2 WRITE
  // W1 picks a job and decodes its next word into one-hot selects; W2 forms the word.
  logic        w_hold;
  logic        w2_write;
  logic        sel_vlan;
  logic [4:0]  sel_word;
  logic [4:0]  sel_index;
  logic        sel_tag;
  logic        w1_valid;
  logic        w1_job;
  logic [4:0]  w1_word;
  logic        w1_last;
  logic        w1_tag;
  logic [9:0]  w1_head;      // Ethernet, IPv4 and UDP words
  logic [12:0] w1_ntp;       // NTP payload words
  logic [13:0] w1_ptp;       // PTP payload words
  logic        header_job;   // job of the last NTP word selected
  logic        select_clk;

  // DIGEST WRITER
  logic         dg_job;
  logic         dw_active;
  logic         dw_job;
  logic [1:0]   dw_count;
  logic [2:0]   dw_bslot;
  logic [4:0]   dw_word;
  logic [111:0] dw_shift;
  logic         dw_clk;
  logic         dw_last;

  for (genvar j = 0; j < 2; j++) begin : g_job
    logic        vlan;
    logic        csum_clk;
    logic [15:0] csum;
    logic        command_clk;
    logic        ptp;
    logic        auth;
    logic [2:0]  bslot;
    logic        vlan_held;

    tsr_clock_gate u_command_gate (
      .clk     (clk),
      .en      (bc_valid & (bc_pslot == 1'(j))),
      .test_en (scan_shift),
      .gclk    (command_clk)
    );

    always_ff @(posedge command_clk) begin
      ptp <= bc_cls == CLS_PTP;
      auth <= bc_cls == CLS_NTP_AUTH;
      bslot <= bc_bslot;
      vlan_held <= slot_rec[bc_pslot].vlan;
    end

    assign job_ptp[j] = ptp;
    assign job_auth[j] = auth;
    assign job_bslot[j] = bslot;
    assign job_last[j] = 5'd22 + {4'd0, ptp} + {4'd0, vlan_held};

    assign vlan = slot_rec[j].vlan;
    assign abandon[j] = job_active[j] & freeing[job_bslot[j]];
    assign writable[j] = job_active[j] & (job_word[j] <= job_last[j])
                       & ((job_word[j] < TIMES_WORD + {4'd0, vlan}) | slot_rec[j].times_valid);
    assign main_done_next[j] = job_main_done[j] | (w2_write & (w1_job == 1'(j)) & w1_last);
    assign digest_done_next[j] = job_digest_done[j] | (dw_last & (dw_job == 1'(j)));
    assign finish[j] = job_active[j] & !abandon[j] & main_done_next[j]
                     & (!job_auth[j] | digest_done_next[j]);

    tsr_clock_gate u_csum_gate (
      .clk     (clk),
      .en      (sum_valid & (sum_job == 1'(j))),
      .test_en (scan_shift),
      .gclk    (csum_clk)
    );

    always_ff @(posedge csum_clk) begin
      csum <= ~sum_total;
    end

    assign job_csum[j] = csum;
  end

  assign pick = writable[job_old] ? job_old : !job_old;
  assign sel_vlan = slot_rec[pick].vlan;
  assign sel_word = job_word[pick];

  // A tag is the fourth word and shifts every later word by one.
  assign sel_tag = sel_vlan & (sel_word == 5'd3);
  assign sel_index = (sel_vlan & (sel_word >= 5'd4)) ? (sel_word - 5'd1) : sel_word;
  assign w_hold = digest_start | dw_active;
  assign w2_write = w1_valid & !w_hold;

  tsr_clock_gate u_select_gate (
    .clk     (clk),
    .en      (!w_hold),
    .test_en (scan_shift),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    w1_job <= pick;
    w1_word <= sel_word;
    w1_last <= sel_word == job_last[pick];
    w1_tag <= sel_tag;
    for (int i = 0; i < 10; i++) begin
      w1_head[i] <= !sel_tag & (sel_index == 5'(i));
    end
    for (int i = 0; i < 13; i++) begin
      w1_ntp[i] <= !job_ptp[pick] & (sel_index == 5'(i + 10));
    end
    for (int i = 0; i < 14; i++) begin
      w1_ptp[i] <= job_ptp[pick] & (sel_index == 5'(i + 10));
    end
    if (!job_ptp[pick]) begin
      header_job <= pick;
    end
  end

  always_comb begin
    done_mask = '0;
    for (int j = 0; j < 2; j++) begin
      if (finish[j]) begin
        done_mask[job_bslot[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= '0;
      job_main_done <= '0;
      job_digest_done <= '0;
      job_old <= 1'b0;
      release_pend <= '0;
      bld_release <= 1'b0;
      bld_release_slot <= 1'b0;
      w1_valid <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        job_word[j] <= '0;
      end
    end else begin
      // select the next word, oldest job first
      if (!w_hold) begin
        w1_valid <= |writable;
        if (|writable) begin
          job_word[pick] <= job_word[pick] + 5'd1;
        end
      end else if (abandon[w1_job]) begin
        w1_valid <= 1'b0;
      end

      // end of a job
      for (int j = 0; j < 2; j++) begin
        job_main_done[j] <= main_done_next[j];
        job_digest_done[j] <= digest_done_next[j];
        if (finish[j] || abandon[j]) begin
          job_active[j] <= 1'b0;
        end
      end

      // one release a cycle
      bld_release <= |release_pend;
      bld_release_slot <= !release_pend[0];
      if (release_pend[0]) begin
        release_pend[0] <= 1'b0;
      end else begin
        release_pend[1] <= 1'b0;
      end
      for (int j = 0; j < 2; j++) begin
        if (finish[j] || abandon[j]) begin
          release_pend[j] <= 1'b1;
        end
      end

      // new job
      if (bc_valid) begin
        job_active[bc_pslot] <= 1'b1;
        job_main_done[bc_pslot] <= 1'b0;
        job_digest_done[bc_pslot] <= 1'b0;
        job_word[bc_pslot] <= '0;
        job_old <= (job_active[!bc_pslot] & !finish[!bc_pslot] & !abandon[!bc_pslot])
                 ? !bc_pslot : bc_pslot;
      end
    end
  end

  // FRAME WORDS
  req_t         rec_w;
  logic         ptp_w;
  logic         auth_w;
  logic         group_w;
  logic [47:0]  dest_mac;
  logic [31:0]  dest_ip;
  logic [15:0]  total_length;
  logic [15:0]  udp_length;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;
  logic [383:0] ntp_header;
  logic [431:0] ptp_body;
  logic [9:0][31:0]  head;
  logic [12:0][31:0] ntp_tail;
  logic [13:0][31:0] ptp_tail;
  logic [31:0]  frame_word;

  assign rec_w = slot_rec[w1_job];
  assign ptp_w = job_ptp[w1_job];
  assign auth_w = job_auth[w1_job];
  assign group_w = ptp_w & rec_w.mcast;

  assign dest_mac = group_w ? PTP_GROUP_MAC : rec_w.client_mac;
  assign dest_ip = group_w ? PTP_GROUP_IP : rec_w.client_ip;
  assign total_length = ptp_w ? 16'd82 : (auth_w ? 16'd96 : 16'd76);
  assign udp_length = ptp_w ? 16'd62 : (auth_w ? 16'd76 : 16'd56);
  assign src_port = ptp_w ? 16'd320 : 16'd123;
  assign dst_port = ptp_w ? 16'd320 : rec_w.client_port;

  // The sampled header fields are selected by header_job, which equals w1_job for every NTP
  // word, because w1_job already sets the slowest path into the buffer.
  assign ntp_header = ntp_reply_header(rec_w, slot_rec[header_job].ntp_config);

  // Ethernet, IPv4 and UDP, untagged
  assign head = {
    dest_mac[47:16],
    dest_mac[15:0], port_mac[47:32],
    port_mac[31:0],
    32'h0800_4500,
    total_length, 16'h0000,
    32'h4000_4011,
    job_csum[w1_job], port_ip[31:16],
    port_ip[15:0], dest_ip[31:16],
    dest_ip[15:0], src_port,
    dst_port, udp_length
  };

  // Delay_Resp, from the Delay_Req held in the payload field
  assign ptp_body = {
    rec_w.payload[383:380], 4'h9,
    rec_w.payload[375:368],
    16'd54,
    rec_w.payload[351:344],
    8'h00,
    5'd0, rec_w.payload[330], 2'd0,
    8'h00,
    rec_w.payload[319:256],
    32'd0,
    cfg.ptp_clock_id,
    16'(PORT + 1),
    rec_w.payload[143:128],
    8'h03,
    cfg.ptp_log_interval,
    rec_w.t2,
    rec_w.payload[223:144]
  };

  // UDP checksum (zero) and payload
  assign ntp_tail = {16'd0, ntp_header, (auth_w ? rec_w.key_id[31:16] : 16'd0)};
  assign ptp_tail = {16'd0, ptp_body};

  always_comb begin
    frame_word = {32{w1_tag}} & {16'h8100, rec_w.vlan_tci};
    for (int i = 0; i < 10; i++) begin
      frame_word = frame_word | ({32{w1_head[i]}} & head[9 - i]);
    end
    for (int i = 0; i < 13; i++) begin
      frame_word = frame_word | ({32{w1_ntp[i]}} & ntp_tail[12 - i]);
    end
    for (int i = 0; i < 14; i++) begin
      frame_word = frame_word | ({32{w1_ptp[i]}} & ptp_tail[13 - i]);
    end
  end

  // DIGEST WRITER
  // The digest goes straight to the buffer, ahead of other writes, because it comes only a
  // few cycles before the launch.
  assign dg_job = slot_pslot[dg_bslot];
  assign digest_start = dg_here & digest_due[dg_bslot] & !dw_active;
  assign dw_last = dw_active & (dw_count == 2'd0);

  tsr_clock_gate u_dw_gate (
    .clk     (clk),
    .en      (digest_start | dw_active),
    .test_en (scan_shift),
    .gclk    (dw_clk)
  );

  always_ff @(posedge dw_clk) begin
    if (digest_start) begin
      dw_shift <= dg_tag[111:0];
      dw_job <= dg_job;
      dw_bslot <= dg_bslot;
      dw_word <= DIGEST_WORD + 5'd1 + {4'd0, slot_vlan[dg_bslot]};
    end else begin
      dw_shift <= {dw_shift[79:0], 32'd0};
      dw_word <= dw_word + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dw_active <= 1'b0;
      dw_count <= '0;
    end else if (digest_start) begin
      dw_active <= 1'b1;
      dw_count <= 2'd3;
    end else if (dw_active) begin
      dw_count <= dw_count - 2'd1;
      if (dw_last || freeing[dw_bslot]) begin
        dw_active <= 1'b0;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_enable <= 1'b0;
    end else begin
      wr_enable <= digest_start | dw_active | w2_write;
    end
  end

  always_ff @(posedge clk) begin
    if (digest_start) begin
      wr_addr <= {dg_bslot, DIGEST_WORD + {4'd0, slot_vlan[dg_bslot]}};
      wr_data <= wire_order({slot_rec[dg_job].key_id[15:0], dg_tag[127:112]});
    end else if (dw_active) begin
      wr_addr <= {dw_bslot, dw_word};
      wr_data <= wire_order(dw_shift[111:80]);
    end else begin
      wr_addr <= {job_bslot[w1_job], w1_word};
      wr_data <= wire_order(frame_word);
    end
  end

  // LAUNCH
  // The launch pulse puts word 0 at the macro in L - 3. The capture flop takes it at the end
  // of L - 2 and the output register at the end of L - 1, where the launch is decided.
  logic       stall;
  logic       start;
  logic       mid_valid;
  logic [2:0] mid_slot;
  logic       mid_started;
  logic       mid_void;
  logic       mid_gen;
  logic       end_valid;
  logic [2:0] end_slot;
  logic       end_started;
  logic       end_void;
  logic       end_gen;
  logic       end_cancel;
  logic       launch_ok;
  logic       launch_drop;
  logic       drop_flush;
  logic       abort;
  logic       rd_active;
  logic [2:0] rd_slot;
  logic [4:0] rd_word;
  logic [4:0] rd_last;
  logic       rd_ptp;
  logic       rd_gen;
  logic       rd_stop;
  logic       sent;
  logic       m_valid;
  logic       m_first;
  logic       m_last;
  logic       m_ptp;
  logic       m_gen;
  logic       c_valid;
  logic       c_first;
  logic       c_last;
  logic       c_ptp;
  logic       c_gen;
  logic [31:0] c_data;
  logic       c_clk;
  logic       o_take;
  logic       o_clk;
  logic       tx_upper;   // bytes 3:2 of the beat valid

  assign stall = tx_tvalid & !tx_tready;
  assign start = launch_valid & !launch_late & busy[launch_bslot] & !flushed[launch_bslot]
               & !flush & !free_auth[launch_bslot] & !rd_active & !stall;

  // a launch whose slot failed its digest check in the meantime was already counted
  assign end_cancel = end_void | free_auth[end_slot];
  assign launch_ok = end_valid & !end_cancel & end_started & c_valid & c_first
                   & (c_gen == end_gen) & complete[end_slot] & !flushed[end_slot] & !flush
                   & tx_tready;
  assign launch_drop = end_valid & !end_cancel & !launch_ok;
  assign drop_flush = flushed[end_slot] | flush;
  assign abort = end_valid & end_started & !launch_ok;

  // Dispatch keeps the end of the wire time of the port's last reply sent, which a flush needs
  assign leave = launch_ok;
  assign leave_cls = slot_ptp[end_slot] ? CLS_PTP : (slot_auth[end_slot] ? CLS_NTP_AUTH : CLS_NTP);
  assign leave_vlan = slot_vlan[end_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      mid_valid <= launch_valid;
      end_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_slot <= launch_bslot;
    mid_started <= start;
    mid_void <= !busy[launch_bslot] | free_auth[launch_bslot];
    mid_gen <= !rd_gen;
    end_slot <= mid_slot;
    end_started <= mid_started;
    end_void <= mid_void | free_auth[mid_slot];
    end_gen <= mid_gen;
  end

  // BUFFER READ

  // The macro holds its read data until the next read, so a stall holds every stage by
  // withholding the read and the clocks of the capture and output registers.
  assign rd_enable = !stall & (start | rd_active);
  assign rd_addr = start ? {launch_bslot, 5'd0} : {rd_slot, rd_word};
  assign rd_stop = abort & (rd_gen == end_gen);
  assign sent = rd_active & !stall & (rd_word == rd_last) & !rd_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_slot <= '0;
      rd_word <= '0;
      rd_last <= '0;
      rd_ptp <= 1'b0;
      rd_gen <= 1'b0;
    end else if (start) begin
      rd_active <= 1'b1;
      rd_slot <= launch_bslot;
      rd_word <= 5'd1;
      rd_last <= (slot_ptp[launch_bslot] ? 5'd23 : (slot_auth[launch_bslot] ? 5'd27 : 5'd22))
               + {4'd0, slot_vlan[launch_bslot]};
      rd_ptp <= slot_ptp[launch_bslot];
      rd_gen <= !rd_gen;
    end else if (rd_stop) begin
      rd_active <= 1'b0;
    end else if (rd_active && !stall) begin
      rd_word <= rd_word + 5'd1;
      if (rd_word == rd_last) begin
        rd_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
      m_last <= 1'b0;
      m_ptp <= 1'b0;
      m_gen <= 1'b0;
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_ptp <= 1'b0;
      c_gen <= 1'b0;
    end else if (!stall) begin
      m_valid <= rd_enable & !rd_stop;
      m_first <= start;
      m_last <= !start & (rd_word == rd_last);
      m_ptp <= start ? slot_ptp[launch_bslot] : rd_ptp;
      m_gen <= start ? !rd_gen : rd_gen;
      c_valid <= m_valid & !(abort & (m_gen == end_gen));
      c_first <= m_first;
      c_last <= m_last;
      c_ptp <= m_ptp;
      c_gen <= m_gen;
    end else begin
      m_valid <= m_valid & !(abort & (m_gen == end_gen));
      c_valid <= c_valid & !(abort & (c_gen == end_gen));
    end
  end

  tsr_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (!stall & m_valid),
    .test_en (scan_shift),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_data <= rd_data;
  end

  // OUTPUT REGISTER
  // Every reply ends with two or four bytes, so only the upper half of tx_tkeep is held.
  assign tx_tkeep = {tx_upper, tx_upper, 2'b11};

  assign o_take = c_valid & (!c_first | launch_ok) & !(abort & (c_gen == end_gen));

  tsr_clock_gate u_output_gate (
    .clk     (clk),
    .en      ((!stall & o_take) | ~rst_n),
    .test_en (scan_shift),
    .gclk    (o_clk)
  );

  always_ff @(posedge o_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_tdata <= '0;
    end else begin
      tx_tdata <= c_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      tx_sof <= 1'b0;
      tx_tlast <= 1'b0;
      tx_upper <= 1'b1;
    end else if (!stall) begin
      tx_tvalid <= o_take;
      tx_sof <= o_take & c_first;
      tx_tlast <= o_take & c_last;
      tx_upper <= !(c_last & !c_ptp);
    end
  end

  // SLOT RELEASE
  // Drops and sent replies free their slots a cycle later, to keep tx_tready out of the
  // slot and build logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_drop <= '0;
      free_sent <= '0;
    end else begin
      free_drop <= launch_drop ? (BUF_SLOTS'(1) << end_slot) : '0;
      free_sent <= sent ? (BUF_SLOTS'(1) << rd_slot) : '0;
    end
  end

  // EVENTS
  logic event_auth;
  logic event_launch;
  logic event_flush;
  logic event_sent;
  logic event_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_auth <= 1'b0;
      event_launch <= 1'b0;
      event_flush <= 1'b0;
      event_sent <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      event_auth <= |free_auth;
      event_launch <= launch_drop & !drop_flush;
      event_flush <= launch_drop & drop_flush;
      event_sent <= sent;
      event_stall <= stall;
    end
  end

  always_comb begin
    ev = '0;
    ev[EV_DROP_AUTH] = event_auth;
    ev[EV_DROP_LAUNCH] = event_launch;
    ev[EV_DROP_FLUSH] = event_flush;
    ev[EV_TX_REPLIES] = event_sent;
    ev[EV_TX_STALLS] = event_stall;
  end

  // CHECKS
  header_job_held : assert property (@(posedge clk) !((|w1_ntp) && header_job != w1_job));

endmodule
