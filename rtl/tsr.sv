// Two-port NTP and PTP time-server responder.
module tsr #(
  parameter int SCHED_DEPTH = 8
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  // MAC PORT 0
  input  logic [31:0] mac0_rx_tdata,
  input  logic [3:0]  mac0_rx_tkeep,
  input  logic        mac0_rx_tvalid,
  output logic        mac0_rx_tready,
  input  logic        mac0_rx_tlast,
  input  logic        mac0_rx_tuser,
  input  logic        mac0_rx_sof,
  output logic [31:0] mac0_tx_tdata,
  output logic [3:0]  mac0_tx_tkeep,
  output logic        mac0_tx_tvalid,
  input  logic        mac0_tx_tready,
  output logic        mac0_tx_tlast,
  output logic        mac0_tx_sof,

  // MAC PORT 1
  input  logic [31:0] mac1_rx_tdata,
  input  logic [3:0]  mac1_rx_tkeep,
  input  logic        mac1_rx_tvalid,
  output logic        mac1_rx_tready,
  input  logic        mac1_rx_tlast,
  input  logic        mac1_rx_tuser,
  input  logic        mac1_rx_sof,
  output logic [31:0] mac1_tx_tdata,
  output logic [3:0]  mac1_tx_tkeep,
  output logic        mac1_tx_tvalid,
  input  logic        mac1_tx_tready,
  output logic        mac1_tx_tlast,
  output logic        mac1_tx_sof,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // TIME
  input  logic        pps_in,
  output logic [47:0] tod_sec,
  output logic [29:0] tod_nsec,
  output logic        tod_valid,
  output logic        tod_pps,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tsr_pkg::*;

  // RESETS AND TEST CONTROL
  logic rst_core_sync_n;
  logic rst_fabric_sync_n;
  logic key_clear_core;
  logic test_entered_core;
  logic key_clear_fabric;
  logic scan_shift_core;
  logic scan_shift_fabric;

  tsr_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_sync_n)
  );

  tsr_reset_sync u_rst_fabric (
    .clk       (clk_fabric),
    .rst_pin_n (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n     (rst_fabric_sync_n)
  );

  tsr_test_ctrl u_test_core (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .entered    (test_entered_core),
    .key_clear  (key_clear_core),
    .scan_shift (scan_shift_core)
  );

  tsr_test_ctrl u_test_fabric (
    .clk        (clk_fabric),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .entered    (),
    .key_clear  (key_clear_fabric),
    .scan_shift (scan_shift_fabric)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // SHARED CORE SIGNALS
  cfg_t                      cfg;
  logic [31:0]               cycle_now;
  logic                      core_ready;
  logic                      key_walk_done;
  logic                      lim_walk_done;
  logic [NUM_PORTS-1:0]      flush;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= key_walk_done & lim_walk_done;
    end
  end

  // PORT SIGNALS
  logic [NUM_PORTS-1:0][31:0] rx_tdata;
  logic [NUM_PORTS-1:0][3:0]  rx_tkeep;
  logic [NUM_PORTS-1:0]       rx_tvalid;
  logic [NUM_PORTS-1:0]       rx_tlast;
  logic [NUM_PORTS-1:0]       rx_tuser;
  logic [NUM_PORTS-1:0]       rx_sof;
  logic [NUM_PORTS-1:0]       rx_tready;
  logic [NUM_PORTS-1:0][31:0] tx_tdata;
  logic [NUM_PORTS-1:0][3:0]  tx_tkeep;
  logic [NUM_PORTS-1:0]       tx_tvalid;
  logic [NUM_PORTS-1:0]       tx_tready;
  logic [NUM_PORTS-1:0]       tx_tlast;
  logic [NUM_PORTS-1:0]       tx_sof;

  assign rx_tdata[0]    = mac0_rx_tdata;
  assign rx_tkeep[0]    = mac0_rx_tkeep;
  assign rx_tvalid[0]   = mac0_rx_tvalid;
  assign rx_tlast[0]    = mac0_rx_tlast;
  assign rx_tuser[0]    = mac0_rx_tuser;
  assign rx_sof[0]      = mac0_rx_sof;
  assign mac0_rx_tready = rx_tready[0];
  assign rx_tdata[1]    = mac1_rx_tdata;
  assign rx_tkeep[1]    = mac1_rx_tkeep;
  assign rx_tvalid[1]   = mac1_rx_tvalid;
  assign rx_tlast[1]    = mac1_rx_tlast;
  assign rx_tuser[1]    = mac1_rx_tuser;
  assign rx_sof[1]      = mac1_rx_sof;
  assign mac1_rx_tready = rx_tready[1];

  assign mac0_tx_tdata  = tx_tdata[0];
  assign mac0_tx_tkeep  = tx_tkeep[0];
  assign mac0_tx_tvalid = tx_tvalid[0];
  assign mac0_tx_tlast  = tx_tlast[0];
  assign mac0_tx_sof    = tx_sof[0];
  assign tx_tready[0]   = mac0_tx_tready;
  assign mac1_tx_tdata  = tx_tdata[1];
  assign mac1_tx_tkeep  = tx_tkeep[1];
  assign mac1_tx_tvalid = tx_tvalid[1];
  assign mac1_tx_tlast  = tx_tlast[1];
  assign mac1_tx_sof    = tx_sof[1];
  assign tx_tready[1]   = mac1_tx_tready;

  // UNIT INTERCONNECT
  logic [NUM_PORTS-1:0]       lim_req_valid;
  logic [NUM_PORTS-1:0]       lim_req_slot;
  logic [NUM_PORTS-1:0][31:0] lim_req_ip;
  logic [NUM_PORTS-1:0]       lim_req_ready;
  logic [NUM_PORTS-1:0]       lim_rsp_valid;
  logic [NUM_PORTS-1:0]       lim_rsp_slot;
  logic [NUM_PORTS-1:0]       lim_rsp_over;

  logic [NUM_PORTS-1:0]       kf_valid;
  logic [NUM_PORTS-1:0]       kf_slot;
  logic [NUM_PORTS-1:0][8:0]  kf_key_id;

  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] req_ready;
  req_t [NUM_PORTS-1:0][REQ_SLOTS-1:0] slot_rec;
  logic [NUM_PORTS-1:0]       adm_valid;
  logic [NUM_PORTS-1:0]       adm_slot;
  logic [NUM_PORTS-1:0]       adm_drop;
  logic [NUM_PORTS-1:0]       times_valid;
  logic [NUM_PORTS-1:0]       times_slot;
  logic [NUM_PORTS-1:0][79:0] times_t2;
  logic [NUM_PORTS-1:0][63:0] times_t3;

  logic [NUM_PORTS-1:0]       bld_release;
  logic [NUM_PORTS-1:0]       bld_release_slot;
  logic [NUM_PORTS-1:0]       eng_release;
  logic [NUM_PORTS-1:0]       eng_release_slot;

  logic                       blk_req;
  logic                       blk_port;
  logic                       blk_slot;
  logic [2:0]                 blk_sel;
  logic [NUM_PORTS-1:0][127:0] blk_data;

  logic                       kw_valid;
  logic [8:0]                 kw_key_id;
  logic [255:0]               kw_data;
  logic                       kw_done;
  logic                       kd_valid;
  logic                       kd_port;
  logic                       kd_slot;
  logic                       kd_known;
  logic [127:0]               kd_key;
  logic [127:0]               kd_sub;

  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] key_ready;
  logic [NUM_PORTS-1:0][REQ_SLOTS-1:0] key_known;
  logic                       ex_valid;
  logic                       ex_port;
  logic                       ex_pslot;
  logic [2:0]                 ex_bslot;
  logic                       ex_ready;
  logic [6:0]                 eng_wait;

  logic                       vr_valid;
  logic                       vr_port;
  logic [2:0]                 vr_bslot;
  logic                       vr_pass;
  logic                       dg_valid;
  logic                       dg_port;
  logic [2:0]                 dg_bslot;
  logic [127:0]               dg_tag;
  logic                       rel_valid;
  logic                       rel_port;
  logic                       rel_pslot;

  logic [NUM_PORTS-1:0][BUF_SLOTS-1:0] buf_free;
  logic [NUM_PORTS-1:0][3:0]  buf_used;
  logic [NUM_PORTS-1:0]       leave;
  logic [NUM_PORTS-1:0][1:0]  leave_cls;
  logic [NUM_PORTS-1:0]       leave_vlan;
  logic [NUM_PORTS-1:0]       bc_valid;
  logic [NUM_PORTS-1:0]       bc_pslot;
  logic [NUM_PORTS-1:0][2:0]  bc_bslot;
  logic [NUM_PORTS-1:0][1:0]  bc_cls;

  logic                       sch_ins_valid;
  logic                       sch_ins_port;
  logic [2:0]                 sch_ins_bslot;
  logic [31:0]                sch_ins_launch;
  logic                       sch_full;
  logic [NUM_PORTS-1:0]       launch_valid;
  logic [NUM_PORTS-1:0][2:0]  launch_bslot;
  logic [NUM_PORTS-1:0]       launch_late;

  logic                       pr_valid;
  logic signed [23:0]         pr_off_a;
  logic signed [17:0]         pr_adj_a;
  logic signed [23:0]         pr_off_b;
  logic signed [17:0]         pr_adj_b;
  logic                       pr_ready;
  logic                       pr_done;
  logic [47:0]                pr_sec_a;
  logic [29:0]                pr_ns_a;
  logic [63:0]                pr_ntp_a;
  logic [47:0]                pr_sec_b;
  logic [29:0]                pr_ns_b;
  logic [63:0]                pr_ntp_b;

  logic                       time_set;
  logic [47:0]                set_sec;
  logic [29:0]                set_ns;
  logic                       time_step;
  logic signed [31:0]         step_sec;
  logic signed [31:0]         step_ns;
  logic                       time_snap;
  logic [47:0]                snap_sec;
  logic [29:0]                snap_ns;
  logic [47:0]                pps_capt_sec;
  logic [29:0]                pps_capt_ns;
  logic [31:0]                pps_count;

  logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev_parser;
  logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev_dispatch;
  logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev_builder;
  logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev;

  assign ev = ev_parser | ev_dispatch | ev_builder;

  // PARSERS AND BUILDERS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    tsr_rx_parser #(
      .PORT (p)
    ) u_parser (
      .clk              (clk_core),
      .rst_n            (rst_core_sync_n),
      .scan_shift       (scan_shift_core),
      .cfg              (cfg),
      .core_ready       (core_ready),
      .cycle_now        (cycle_now),
      .rx_tdata         (rx_tdata[p]),
      .rx_tkeep         (rx_tkeep[p]),
      .rx_tvalid        (rx_tvalid[p]),
      .rx_tlast         (rx_tlast[p]),
      .rx_tuser         (rx_tuser[p]),
      .rx_sof           (rx_sof[p]),
      .rx_tready        (rx_tready[p]),
      .lim_req_valid    (lim_req_valid[p]),
      .lim_req_slot     (lim_req_slot[p]),
      .lim_req_ip       (lim_req_ip[p]),
      .lim_req_ready    (lim_req_ready[p]),
      .lim_rsp_valid    (lim_rsp_valid[p]),
      .lim_rsp_slot     (lim_rsp_slot[p]),
      .lim_rsp_over     (lim_rsp_over[p]),
      .kf_valid         (kf_valid[p]),
      .kf_slot          (kf_slot[p]),
      .kf_key_id        (kf_key_id[p]),
      .req_ready        (req_ready[p]),
      .slot_rec         (slot_rec[p]),
      .adm_valid        (adm_valid[p]),
      .adm_slot         (adm_slot[p]),
      .adm_drop         (adm_drop[p]),
      .times_valid      (times_valid[p]),
      .times_slot       (times_slot[p]),
      .times_t2         (times_t2[p]),
      .times_t3         (times_t3[p]),
      .bld_release      (bld_release[p]),
      .bld_release_slot (bld_release_slot[p]),
      .eng_release      (eng_release[p]),
      .eng_release_slot (eng_release_slot[p]),
      .blk_req          (blk_req & (blk_port == 1'(p))),
      .blk_slot         (blk_slot),
      .blk_sel          (blk_sel),
      .blk_data         (blk_data[p]),
      .ev               (ev_parser[p])
    );

    assign eng_release[p]      = rel_valid & (rel_port == 1'(p));
    assign eng_release_slot[p] = rel_pslot;

    tsr_tx_builder #(
      .PORT (p)
    ) u_builder (
      .clk              (clk_core),
      .rst_n            (rst_core_sync_n),
      .scan_shift       (scan_shift_core),
      .cfg              (cfg),
      .bc_valid         (bc_valid[p]),
      .bc_pslot         (bc_pslot[p]),
      .bc_bslot         (bc_bslot[p]),
      .bc_cls           (bc_cls[p]),
      .slot_rec         (slot_rec[p]),
      .bld_release      (bld_release[p]),
      .bld_release_slot (bld_release_slot[p]),
      .vr_valid         (vr_valid),
      .vr_port          (vr_port),
      .vr_bslot         (vr_bslot),
      .vr_pass          (vr_pass),
      .dg_valid         (dg_valid),
      .dg_port          (dg_port),
      .dg_bslot         (dg_bslot),
      .dg_tag           (dg_tag),
      .launch_valid     (launch_valid[p]),
      .launch_bslot     (launch_bslot[p]),
      .launch_late      (launch_late[p]),
      .flush            (flush[p]),
      .leave            (leave[p]),
      .leave_cls        (leave_cls[p]),
      .leave_vlan       (leave_vlan[p]),
      .buf_free         (buf_free[p]),
      .buf_used         (buf_used[p]),
      .tx_tdata         (tx_tdata[p]),
      .tx_tkeep         (tx_tkeep[p]),
      .tx_tvalid        (tx_tvalid[p]),
      .tx_tready        (tx_tready[p]),
      .tx_tlast         (tx_tlast[p]),
      .tx_sof           (tx_sof[p]),
      .ev               (ev_builder[p])
    );
  end

  // RATE LIMITER
  tsr_limiter u_limiter (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_shift (scan_shift_core),
    .cfg        (cfg),
    .req_valid  (lim_req_valid),
    .req_slot   (lim_req_slot),
    .req_ip     (lim_req_ip),
    .req_ready  (lim_req_ready),
    .rsp_valid  (lim_rsp_valid),
    .rsp_slot   (lim_rsp_slot),
    .rsp_over   (lim_rsp_over),
    .buf_used   (buf_used),
    .walk_done  (lim_walk_done)
  );

  // KEYS AND ENGINE
  tsr_key_bank u_key_bank (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_shift (scan_shift_core),
    .test_mode  (test_mode),
    .key_clear  (key_clear_core),
    .kf_valid   (kf_valid),
    .kf_slot    (kf_slot),
    .kf_key_id  (kf_key_id),
    .kw_valid   (kw_valid),
    .kw_key_id  (kw_key_id),
    .kw_data    (kw_data),
    .kw_done    (kw_done),
    .kd_valid   (kd_valid),
    .kd_port    (kd_port),
    .kd_slot    (kd_slot),
    .kd_known   (kd_known),
    .kd_key     (kd_key),
    .kd_sub     (kd_sub),
    .walk_done  (key_walk_done)
  );

  tsr_cmac u_cmac (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_shift (scan_shift_core),
    .key_clear  (key_clear_core),
    .kd_valid   (kd_valid),
    .kd_port    (kd_port),
    .kd_slot    (kd_slot),
    .kd_known   (kd_known),
    .kd_key     (kd_key),
    .kd_sub     (kd_sub),
    .kf_issued  (kf_valid),
    .kf_slot    (kf_slot),
    .key_ready  (key_ready),
    .key_known  (key_known),
    .ex_valid   (ex_valid),
    .ex_port    (ex_port),
    .ex_pslot   (ex_pslot),
    .ex_bslot   (ex_bslot),
    .ex_ready   (ex_ready),
    .eng_wait   (eng_wait),
    .blk_req    (blk_req),
    .blk_port   (blk_port),
    .blk_slot   (blk_slot),
    .blk_sel    (blk_sel),
    .blk_data   (blk_data),
    .vr_valid   (vr_valid),
    .vr_port    (vr_port),
    .vr_bslot   (vr_bslot),
    .vr_pass    (vr_pass),
    .dg_valid   (dg_valid),
    .dg_port    (dg_port),
    .dg_bslot   (dg_bslot),
    .dg_tag     (dg_tag),
    .rel_valid  (rel_valid),
    .rel_port   (rel_port),
    .rel_pslot  (rel_pslot)
  );

  // ADMISSION AND SCHEDULING
  tsr_dispatch u_dispatch (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_shift     (scan_shift_core),
    .cfg            (cfg),
    .cycle_now      (cycle_now),
    .req_ready      (req_ready),
    .slot_rec       (slot_rec),
    .adm_valid      (adm_valid),
    .adm_slot       (adm_slot),
    .adm_drop       (adm_drop),
    .times_valid    (times_valid),
    .times_slot     (times_slot),
    .times_t2       (times_t2),
    .times_t3       (times_t3),
    .key_ready      (key_ready),
    .key_known      (key_known),
    .ex_valid       (ex_valid),
    .ex_port        (ex_port),
    .ex_pslot       (ex_pslot),
    .ex_bslot       (ex_bslot),
    .ex_ready       (ex_ready),
    .eng_wait       (eng_wait),
    .buf_free       (buf_free),
    .bc_valid       (bc_valid),
    .bc_pslot       (bc_pslot),
    .bc_bslot       (bc_bslot),
    .bc_cls         (bc_cls),
    .leave          (leave),
    .leave_cls      (leave_cls),
    .leave_vlan     (leave_vlan),
    .sch_ins_valid  (sch_ins_valid),
    .sch_ins_port   (sch_ins_port),
    .sch_ins_bslot  (sch_ins_bslot),
    .sch_ins_launch (sch_ins_launch),
    .sch_full       (sch_full),
    .pr_valid       (pr_valid),
    .pr_off_a       (pr_off_a),
    .pr_adj_a       (pr_adj_a),
    .pr_off_b       (pr_off_b),
    .pr_adj_b       (pr_adj_b),
    .pr_ready       (pr_ready),
    .pr_done        (pr_done),
    .pr_sec_a       (pr_sec_a),
    .pr_ns_a        (pr_ns_a),
    .pr_ntp_a       (pr_ntp_a),
    .pr_sec_b       (pr_sec_b),
    .pr_ns_b        (pr_ns_b),
    .pr_ntp_b       (pr_ntp_b),
    .flush          (flush),
    .ev             (ev_dispatch)
  );

  tsr_scheduler #(
    .DEPTH (SCHED_DEPTH)
  ) u_scheduler (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_shift   (scan_shift_core),
    .cycle_now    (cycle_now),
    .ins_valid    (sch_ins_valid),
    .ins_port     (sch_ins_port),
    .ins_bslot    (sch_ins_bslot),
    .ins_launch   (sch_ins_launch),
    .full         (sch_full),
    .rm_valid     (vr_valid & ~vr_pass),
    .rm_port      (vr_port),
    .rm_bslot     (vr_bslot),
    .launch_valid (launch_valid),
    .launch_bslot (launch_bslot),
    .launch_late  (launch_late)
  );

  // TIME
  tsr_time u_time (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_shift   (scan_shift_core),
    .cfg          (cfg),
    .cycle_now    (cycle_now),
    .time_set     (time_set),
    .set_sec      (set_sec),
    .set_ns       (set_ns),
    .time_step    (time_step),
    .step_sec     (step_sec),
    .step_ns      (step_ns),
    .time_snap    (time_snap),
    .snap_sec     (snap_sec),
    .snap_ns      (snap_ns),
    .pps_in       (pps_in),
    .pps_capt_sec (pps_capt_sec),
    .pps_capt_ns  (pps_capt_ns),
    .pps_count    (pps_count),
    .pr_valid     (pr_valid),
    .pr_off_a     (pr_off_a),
    .pr_adj_a     (pr_adj_a),
    .pr_off_b     (pr_off_b),
    .pr_adj_b     (pr_adj_b),
    .pr_ready     (pr_ready),
    .pr_done      (pr_done),
    .pr_sec_a     (pr_sec_a),
    .pr_ns_a      (pr_ns_a),
    .pr_ntp_a     (pr_ntp_a),
    .pr_sec_b     (pr_sec_b),
    .pr_ns_b      (pr_ns_b),
    .pr_ntp_b     (pr_ntp_b),
    .tod_sec      (tod_sec),
    .tod_nsec     (tod_nsec),
    .tod_valid    (tod_valid),
    .tod_pps      (tod_pps)
  );

  // HOST PORT
  tsr_host u_host (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_sync_n),
    .key_clear_fabric  (key_clear_fabric),
    .scan_shift_fabric (scan_shift_fabric),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .key_clear_core    (key_clear_core),
    .test_entered_core (test_entered_core),
    .scan_shift_core   (scan_shift_core),
    .core_ready        (core_ready),
    .cfg               (cfg),
    .flush             (flush),
    .time_set          (time_set),
    .set_sec           (set_sec),
    .set_ns            (set_ns),
    .time_step         (time_step),
    .step_sec          (step_sec),
    .step_ns           (step_ns),
    .time_snap         (time_snap),
    .snap_sec          (snap_sec),
    .snap_ns           (snap_ns),
    .pps_capt_sec      (pps_capt_sec),
    .pps_capt_ns       (pps_capt_ns),
    .pps_count         (pps_count),
    .kw_valid          (kw_valid),
    .kw_key_id         (kw_key_id),
    .kw_data           (kw_data),
    .kw_done           (kw_done),
    .ev                (ev)
  );

endmodule
