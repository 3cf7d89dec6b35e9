// AHB-Lite register port, clock crossings, configuration and counters.
module tsr_host
  import tsr_pkg::*;
(
  // FABRIC SIDE
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        key_clear_fabric,
  input  logic        scan_shift_fabric,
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

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        key_clear_core,
  input  logic        test_entered_core,
  input  logic        scan_shift_core,
  input  logic        core_ready,
  output cfg_t        cfg,
  output logic [NUM_PORTS-1:0] flush,

  // TIME COMMANDS AND READINGS
  output logic        time_set,
  output logic [47:0] set_sec,
  output logic [29:0] set_ns,
  output logic        time_step,
  output logic signed [31:0] step_sec,
  output logic signed [31:0] step_ns,
  output logic        time_snap,
  input  logic [47:0] snap_sec,
  input  logic [29:0] snap_ns,
  input  logic [47:0] pps_capt_sec,
  input  logic [29:0] pps_capt_ns,
  input  logic [31:0] pps_count,

  // KEY COMMIT
  output logic         kw_valid,
  output logic [8:0]   kw_key_id,
  output logic [255:0] kw_data,
  input  logic         kw_done,

  // EVENT PULSES
  input  logic [NUM_PORTS-1:0][NUM_EVENTS-1:0] ev
);

  localparam logic [31:0] BLOCK_ID = 32'h5453_5201;

  // REGISTER MAP
  localparam logic [11:0] A_ID               = 12'h000;
  localparam logic [11:0] A_STATUS           = 12'h004;
  localparam logic [11:0] A_KEY_COMMIT       = 12'h008;
  localparam logic [11:0] A_CTRL             = 12'h100;
  localparam logic [11:0] A_LAT_AUTH         = 12'h104;
  localparam logic [11:0] A_LAT_PLAIN        = 12'h108;
  localparam logic [11:0] A_LAT_PTP          = 12'h10C;
  localparam logic [11:0] A_NTP_CFG          = 12'h110;
  localparam logic [11:0] A_NTP_ROOT_DELAY   = 12'h114;
  localparam logic [11:0] A_NTP_ROOT_DISP    = 12'h118;
  localparam logic [11:0] A_NTP_REFID        = 12'h11C;
  localparam logic [11:0] A_NTP_REF_SEC      = 12'h120;
  localparam logic [11:0] A_NTP_REF_FRAC     = 12'h124;
  localparam logic [11:0] A_NTP_SEC_OFFSET   = 12'h128;
  localparam logic [11:0] A_PTP_CLOCK_ID_HI  = 12'h130;
  localparam logic [11:0] A_PTP_CLOCK_ID_LO  = 12'h134;
  localparam logic [11:0] A_PTP_CFG          = 12'h138;
  localparam logic [11:0] A_LIM_INTERVAL     = 12'h140;
  localparam logic [11:0] A_LIM_TOLERANCE    = 12'h144;
  localparam logic [11:0] A_LIM_PRESCALE     = 12'h148;
  localparam logic [11:0] A_LIM_SEED         = 12'h14C;
  localparam logic [11:0] A_TIME_ADDEND_NS   = 12'h180;
  localparam logic [11:0] A_TIME_ADDEND_FRAC = 12'h184;
  localparam logic [11:0] A_TIME_SET_SEC_HI  = 12'h188;
  localparam logic [11:0] A_TIME_SET_SEC_LO  = 12'h18C;
  localparam logic [11:0] A_TIME_SET_NS      = 12'h190;
  localparam logic [11:0] A_TIME_STEP_SEC    = 12'h194;
  localparam logic [11:0] A_TIME_STEP_NS     = 12'h198;
  localparam logic [11:0] A_TIME_CMD         = 12'h19C;
  localparam logic [11:0] A_TIME_SNAP_SEC_HI = 12'h1A0;
  localparam logic [11:0] A_TIME_SNAP_SEC_LO = 12'h1A4;
  localparam logic [11:0] A_TIME_SNAP_NS     = 12'h1A8;
  localparam logic [11:0] A_PPS_CTRL         = 12'h1C0;
  localparam logic [11:0] A_PPS_CAPT_SEC_HI  = 12'h1C4;
  localparam logic [11:0] A_PPS_CAPT_SEC_LO  = 12'h1C8;
  localparam logic [11:0] A_PPS_CAPT_NS      = 12'h1CC;
  localparam logic [11:0] A_PPS_COUNT        = 12'h1D0;

  // offsets in the 0x80 bytes of a port, at 0x200 + 0x80 N
  localparam logic [6:0]  P_MAC_HI           = 7'h00;
  localparam logic [6:0]  P_MAC_LO           = 7'h04;
  localparam logic [6:0]  P_IPV4             = 7'h08;
  localparam logic [6:0]  P_LINK_SPEED       = 7'h0C;
  localparam logic [6:0]  P_EGRESS_LAT       = 7'h10;
  localparam logic [6:0]  P_INGRESS_LAT      = 7'h14;

  // counters at offset 0x40 + 4k, k = 0 to 12
  function automatic logic counter_address(input logic [11:0] address);
    return (address[11:8] == 4'h2) & address[6] & (address[5:2] < 4'(NUM_EVENTS));
  endfunction

  // FABRIC SIDE

  // CROSSINGS INTO THE FABRIC
  // These synchronizers stay out of the fabric reset and keep sampling through it, so the
  // first transfer after a fabric reset already sees the core's state.
  logic reg_ack;
  logic key_ack;
  logic ready;
  logic reg_ack_seen;
  logic key_ack_seen;

  tsr_sync #(
    .WIDTH (3)
  ) u_fabric_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     ({core_ready, reg_ack, key_ack}),
    .q     ({ready, reg_ack_seen, key_ack_seen})
  );

  // ADDRESS PHASE
  logic        take;
  logic [11:0] address;
  logic        size_ok;
  logic        core_space;
  logic        commit_write;
  logic        key_data_write;
  logic        read_only;
  logic        needs_core;
  logic        refuse;
  logic        commit_busy;
  logic [31:0] local_data;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address = {ahb_haddr[11:2], 2'b00};
  assign size_ok = ahb_hsize == 3'd2;
  assign core_space = address[11:8] != 4'h0;
  assign commit_write = ahb_hwrite & (address == A_KEY_COMMIT);
  assign key_data_write = ahb_hwrite & (address[11:5] == 7'h01);
  assign needs_core = core_space | commit_write;

  assign read_only = (address == A_ID)
                   | (address == A_STATUS)
                   | (address == A_TIME_SNAP_SEC_HI)
                   | (address == A_TIME_SNAP_SEC_LO)
                   | (address == A_TIME_SNAP_NS)
                   | (address == A_PPS_CAPT_SEC_HI)
                   | (address == A_PPS_CAPT_SEC_LO)
                   | (address == A_PPS_CAPT_NS)
                   | (address == A_PPS_COUNT)
                   | counter_address(address);

  assign refuse = ~size_ok | (ahb_hwrite & read_only) | (needs_core & ~ready);

  always_comb begin
    if (address == A_ID) begin
      local_data = BLOCK_ID;
    end else if (address == A_STATUS) begin
      local_data = {30'd0, commit_busy, ready};
    end else begin
      local_data = '0;
    end
  end

  // TRANSFER CONTROL
  // A core access or a key commit holds the bus with wait states until the core answers.
  // The request waits until the acknowledge of the previous one has fallen.
  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_START,
    FABRIC_WAIT,
    FABRIC_REQUEST,
    FABRIC_ERROR
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          fabric_up;
  logic          reg_req;
  logic          key_req;
  logic          held_commit;
  logic          key_store;
  logic [2:0]    key_index;
  logic          answer;
  logic          start;
  logic          finish;

  assign answer = held_commit ? key_ack_seen : reg_ack_seen;
  assign start = (fabric_state == FABRIC_IDLE) & take & ~refuse & needs_core;
  assign finish = (fabric_state == FABRIC_REQUEST) & ready & answer;
  assign commit_busy = held_commit & (fabric_state != FABRIC_IDLE) & (fabric_state != FABRIC_ERROR);

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_state <= FABRIC_IDLE;
      fabric_up <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      reg_req <= 1'b0;
      key_req <= 1'b0;
      held_commit <= 1'b0;
      key_store <= 1'b0;
      key_index <= '0;
    end else begin
      fabric_up <= 1'b1;
      key_store <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (take & refuse) begin
            fabric_state <= FABRIC_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (start) begin
            fabric_state <= FABRIC_START;
            ahb_hreadyout <= 1'b0;
            held_commit <= commit_write;
          end else if (take) begin
            key_store <= key_data_write;
            key_index <= address[4:2];
          end
        end

        // second cycle of the error response
        FABRIC_ERROR: begin
          fabric_state <= FABRIC_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        FABRIC_START,
        FABRIC_WAIT: begin
          if (!ready) begin
            fabric_state <= FABRIC_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!reg_ack_seen && !key_ack_seen) begin
            fabric_state <= FABRIC_REQUEST;
            reg_req <= ~held_commit;
            key_req <= held_commit;
          end else begin
            fabric_state <= FABRIC_WAIT;
          end
        end

        FABRIC_REQUEST: begin
          if (!ready) begin
            fabric_state <= FABRIC_ERROR;
            ahb_hresp <= 1'b1;
            reg_req <= 1'b0;
            key_req <= 1'b0;
          end else if (answer) begin
            fabric_state <= FABRIC_IDLE;
            ahb_hreadyout <= 1'b1;
            reg_req <= 1'b0;
            key_req <= 1'b0;
          end
        end

        default: begin
          fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // The core takes these while the request is high. They have no reset, so a fabric reset
  // cannot change them under a core that is just taking them.
  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        held_address_clk;
  logic        held_wdata_clk;

  tsr_clock_gate u_held_address_gate (
    .clk     (clk_fabric),
    .en      (start),
    .test_en (scan_shift_fabric),
    .gclk    (held_address_clk)
  );

  always_ff @(posedge held_address_clk) begin
    held_word <= ahb_haddr[11:2];
    held_write <= ahb_hwrite;
  end

  tsr_clock_gate u_held_wdata_gate (
    .clk     (clk_fabric),
    .en      ((fabric_state == FABRIC_START) & held_write),
    .test_en (scan_shift_fabric),
    .gclk    (held_wdata_clk)
  );

  always_ff @(posedge held_wdata_clk) begin
    held_wdata <= ahb_hwdata;
  end

  // READ DATA
  logic        read_load;
  logic [31:0] rsp_data;

  assign read_load = ((fabric_state == FABRIC_IDLE) & take & ~refuse & ~needs_core & ~ahb_hwrite)
                   | (finish & ~held_write);

  tsr_host_reg u_hrdata (
    .clk     (clk_fabric),
    .rst_n   (rst_fabric_n),
    .test_en (scan_shift_fabric),
    .en      (read_load),
    .d       ((fabric_state == FABRIC_IDLE) ? local_data : rsp_data),
    .q       (ahb_hrdata)
  );

  // KEY STAGING
  // No reset here: a fabric reset during a commit must leave the words the core may be taking.
  logic [31:0] key_data [8];

  for (genvar i = 0; i < 8; i++) begin : g_key_data
    logic        key_clk;
    logic [31:0] word;

    tsr_clock_gate u_gate (
      .clk     (clk_fabric),
      .en      ((key_store & (key_index == 3'(i))) | key_clear_fabric),
      .test_en (scan_shift_fabric),
      .gclk    (key_clk)
    );

    always_ff @(posedge key_clk) begin
      word <= key_clear_fabric ? 32'd0 : ahb_hwdata;
    end

    assign key_data[i] = word;
  end

  // CORE SIDE

  // CROSSINGS INTO THE CORE
  logic reg_req_seen;
  logic key_req_seen;
  logic fabric_up_seen;

  tsr_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({reg_req, key_req, fabric_up}),
    .q     ({reg_req_seen, key_req_seen, fabric_up_seen})
  );

  // REGISTER ACCESS
  // Requests are ignored while the core is not ready or the fabric is in reset. Once taken, an
  // access completes, and it is only acknowledged if the fabric is still up.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_ACK
  } access_state_t;

  // Synthesis keeps the state encoding, so that the netlist flops are those of the RTL
  (* fsm_encoding = "none" *)
  access_state_t access_state;
  logic          access_take;
  logic [9:0]    req_word;
  logic [11:0]   req_address;
  logic          req_write;
  logic [31:0]   req_wdata;
  logic          execute;
  logic          execute_write;
  logic          req_clk;

  assign access_take = (access_state == ACCESS_IDLE) & reg_req_seen & core_ready & fabric_up_seen;
  assign execute = access_state == ACCESS_EXECUTE;
  assign execute_write = execute & req_write;
  assign req_address = {req_word, 2'b00};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_state <= ACCESS_IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_take) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (fabric_up_seen) begin
            access_state <= ACCESS_ACK;
          end else begin
            access_state <= ACCESS_IDLE;
          end
          reg_ack <= fabric_up_seen;
        end
        ACCESS_ACK: begin
          if (!reg_req_seen || !fabric_up_seen) begin
            access_state <= ACCESS_IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  tsr_clock_gate u_req_gate (
    .clk     (clk_core),
    .en      (access_take),
    .test_en (scan_shift_core),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_word <= held_word;
    req_write <= held_write;
    req_wdata <= held_wdata;
  end

  // KEY COMMIT
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WRITE,
    COMMIT_ACK
  } commit_state_t;

  (* fsm_encoding = "none" *)
  commit_state_t commit_state;
  logic          commit_take;
  logic          commit_clk;

  // No commit starts once the core has seen test mode: the fabric may clear its staged words
  // several core cycles after the core's own clear, and a commit taken in between would hold
  // the staged key in kw_data through the scan unload.
  assign commit_take = (commit_state == COMMIT_IDLE) & key_req_seen & core_ready & fabric_up_seen
                     & ~test_entered_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_state <= COMMIT_IDLE;
      kw_valid <= 1'b0;
      key_ack <= 1'b0;
    end else begin
      kw_valid <= commit_take;
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_take) begin
            commit_state <= COMMIT_WRITE;
          end
        end
        COMMIT_WRITE: begin
          if (kw_done && fabric_up_seen) begin
            commit_state <= COMMIT_ACK;
            key_ack <= 1'b1;
          end else if (kw_done) begin
            commit_state <= COMMIT_IDLE;
          end
        end
        COMMIT_ACK: begin
          if (!key_req_seen || !fabric_up_seen) begin
            commit_state <= COMMIT_IDLE;
            key_ack <= 1'b0;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
          key_ack <= 1'b0;
        end
      endcase
    end
  end

  // The whole key and subkey are taken in one cycle and held until the key bank is done
  tsr_clock_gate u_commit_gate (
    .clk     (clk_core),
    .en      (commit_take | key_clear_core),
    .test_en (scan_shift_core),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (key_clear_core) begin
      kw_data <= '0;
      kw_key_id <= '0;
    end else begin
      kw_data <= {key_data[7], key_data[6], key_data[5], key_data[4],
                  key_data[3], key_data[2], key_data[1], key_data[0]};
      kw_key_id <= held_wdata[8:0];
    end
  end

  // CONFIGURATION REGISTERS
  logic                        write_port_space;
  logic [NUM_PORTS-1:0]        write_port;
  logic [4:0]                  ctrl;
  logic [15:0]                 lat_auth;
  logic [15:0]                 lat_plain;
  logic [15:0]                 lat_ptp;
  logic [17:0]                 ntp_cfg;           // precision, stratum, leap
  logic [31:0]                 root_delay;
  logic [31:0]                 root_disp;
  logic [31:0]                 refid;
  logic [31:0]                 ref_sec;
  logic [31:0]                 ref_frac;
  logic [31:0]                 sec_offset;
  logic [31:0]                 clock_id_hi;
  logic [31:0]                 clock_id_lo;
  logic [15:0]                 ptp_cfg;           // log interval, domain
  logic [15:0]                 lim_interval;
  logic [15:0]                 lim_tolerance;
  logic [23:0]                 lim_prescale;
  logic [31:0]                 lim_seed;
  logic [7:0]                  addend_ns;
  logic [31:0]                 addend_frac;
  logic [15:0]                 set_sec_hi;
  logic [31:0]                 set_sec_lo;
  logic                        pps_ctrl;
  logic [NUM_PORTS-1:0][15:0]  mac_hi;
  logic [NUM_PORTS-1:0][31:0]  mac_lo;
  logic [NUM_PORTS-1:0][31:0]  ipv4;
  logic [NUM_PORTS-1:0][1:0]   link_speed;
  logic [NUM_PORTS-1:0][15:0]  egress_lat;
  logic [NUM_PORTS-1:0][15:0]  ingress_lat;

  assign write_port_space = execute_write & (req_address[11:8] == 4'h2);

  tsr_host_reg #(.WIDTH(16), .RESET_VALUE(16'd74)) u_lat_auth (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LAT_AUTH)), .d(req_wdata[15:0]), .q(lat_auth)
  );

  // The plain and PTP reset values cover a time reading 12 cycles late together with the
  // other writes to the port's buffer, so that every reply is complete before its launch.
  tsr_host_reg #(.WIDTH(16), .RESET_VALUE(16'd50)) u_lat_plain (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LAT_PLAIN)), .d(req_wdata[15:0]), .q(lat_plain)
  );

  tsr_host_reg #(.WIDTH(16), .RESET_VALUE(16'd50)) u_lat_ptp (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LAT_PTP)), .d(req_wdata[15:0]), .q(lat_ptp)
  );

  tsr_host_reg #(.WIDTH(18), .RESET_VALUE({8'hE5, 8'h10, 2'd3})) u_ntp_cfg (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_CFG)),
    .d({req_wdata[23:16], req_wdata[15:8], req_wdata[1:0]}), .q(ntp_cfg)
  );

  tsr_host_reg u_root_delay (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_ROOT_DELAY)), .d(req_wdata), .q(root_delay)
  );

  tsr_host_reg u_root_disp (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_ROOT_DISP)), .d(req_wdata), .q(root_disp)
  );

  tsr_host_reg u_refid (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_REFID)), .d(req_wdata), .q(refid)
  );

  tsr_host_reg u_ref_sec (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_REF_SEC)), .d(req_wdata), .q(ref_sec)
  );

  tsr_host_reg u_ref_frac (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_REF_FRAC)), .d(req_wdata), .q(ref_frac)
  );

  tsr_host_reg #(.WIDTH(32), .RESET_VALUE(32'h83AA_7E5B)) u_sec_offset (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_NTP_SEC_OFFSET)), .d(req_wdata), .q(sec_offset)
  );

  tsr_host_reg u_clock_id_hi (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_PTP_CLOCK_ID_HI)), .d(req_wdata), .q(clock_id_hi)
  );

  tsr_host_reg u_clock_id_lo (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_PTP_CLOCK_ID_LO)), .d(req_wdata), .q(clock_id_lo)
  );

  tsr_host_reg #(.WIDTH(16)) u_ptp_cfg (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_PTP_CFG)), .d(req_wdata[15:0]), .q(ptp_cfg)
  );

  tsr_host_reg #(.WIDTH(16)) u_lim_interval (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LIM_INTERVAL)), .d(req_wdata[15:0]), .q(lim_interval)
  );

  tsr_host_reg #(.WIDTH(16)) u_lim_tolerance (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LIM_TOLERANCE)), .d(req_wdata[15:0]), .q(lim_tolerance)
  );

  tsr_host_reg #(.WIDTH(24), .RESET_VALUE(24'h0F_FFFF)) u_lim_prescale (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LIM_PRESCALE)), .d(req_wdata[23:0]), .q(lim_prescale)
  );

  tsr_host_reg u_lim_seed (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_LIM_SEED)), .d(req_wdata), .q(lim_seed)
  );

  tsr_host_reg #(.WIDTH(8), .RESET_VALUE(8'd7)) u_addend_ns (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_ADDEND_NS)), .d(req_wdata[7:0]), .q(addend_ns)
  );

  tsr_host_reg #(.WIDTH(32), .RESET_VALUE(32'h849B_A5E3)) u_addend_frac (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_ADDEND_FRAC)), .d(req_wdata), .q(addend_frac)
  );

  tsr_host_reg #(.WIDTH(16)) u_set_sec_hi (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_SET_SEC_HI)), .d(req_wdata[15:0]), .q(set_sec_hi)
  );

  tsr_host_reg u_set_sec_lo (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_SET_SEC_LO)), .d(req_wdata), .q(set_sec_lo)
  );

  tsr_host_reg #(.WIDTH(30)) u_set_ns (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_SET_NS)), .d(req_wdata[29:0]), .q(set_ns)
  );

  tsr_host_reg u_step_sec (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_STEP_SEC)), .d(req_wdata), .q(step_sec)
  );

  tsr_host_reg u_step_ns (
    .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
    .en(execute_write & (req_address == A_TIME_STEP_NS)), .d(req_wdata), .q(step_ns)
  );

  // narrow registers on plain enables
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl <= '0;
      pps_ctrl <= 1'b0;
    end else begin
      if (execute_write && req_address == A_CTRL) begin
        ctrl <= req_wdata[4:0];
      end
      if (execute_write && req_address == A_PPS_CTRL) begin
        pps_ctrl <= req_wdata[0];
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign write_port[p] = write_port_space & (req_address[7] == 1'(p));

    tsr_host_reg #(.WIDTH(16)) u_mac_hi (
      .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
      .en(write_port[p] & (req_address[6:0] == P_MAC_HI)), .d(req_wdata[15:0]), .q(mac_hi[p])
    );

    tsr_host_reg u_mac_lo (
      .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
      .en(write_port[p] & (req_address[6:0] == P_MAC_LO)), .d(req_wdata), .q(mac_lo[p])
    );

    tsr_host_reg u_ipv4 (
      .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
      .en(write_port[p] & (req_address[6:0] == P_IPV4)), .d(req_wdata), .q(ipv4[p])
    );

    tsr_host_reg #(.WIDTH(16)) u_egress_lat (
      .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
      .en(write_port[p] & (req_address[6:0] == P_EGRESS_LAT)), .d(req_wdata[15:0]),
      .q(egress_lat[p])
    );

    tsr_host_reg #(.WIDTH(16)) u_ingress_lat (
      .clk(clk_core), .rst_n(rst_core_n), .test_en(scan_shift_core),
      .en(write_port[p] & (req_address[6:0] == P_INGRESS_LAT)), .d(req_wdata[15:0]),
      .q(ingress_lat[p])
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        link_speed[p] <= '0;
      end else if (write_port[p] && req_address[6:0] == P_LINK_SPEED) begin
        link_speed[p] <= req_wdata[1:0];
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_set <= 1'b0;
      time_step <= 1'b0;
      time_snap <= 1'b0;
      flush <= '0;
    end else begin
      time_set <= execute_write & (req_address == A_TIME_CMD) & req_wdata[0];
      time_step <= execute_write & (req_address == A_TIME_CMD) & req_wdata[1];
      time_snap <= execute_write & (req_address == A_TIME_CMD) & req_wdata[2];
      for (int p = 0; p < NUM_PORTS; p++) begin
        flush[p] <= write_port[p]
                  & ((req_address[6:0] == P_LINK_SPEED) | (req_address[6:0] == P_EGRESS_LAT));
      end
    end
  end

  // COUNTERS
  logic [31:0] counter [NUM_PORTS][NUM_EVENTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_counter_port
    for (genvar k = 0; k < NUM_EVENTS; k++) begin : g_counter
      tsr_host_reg u_count (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .test_en (scan_shift_core),
        .en      (ev[p][k]),
        .d       (counter[p][k] + 32'd1),
        .q       (counter[p][k])
      );
    end
  end

  // READ DATA
  logic [31:0] read_data;
  logic        port_read;
  logic        rsp_clk;

  assign port_read = req_address[7];

  always_comb begin
    read_data = '0;
    case (req_address)
      A_CTRL:             read_data = {27'd0, ctrl};
      A_LAT_AUTH:         read_data = {16'd0, lat_auth};
      A_LAT_PLAIN:        read_data = {16'd0, lat_plain};
      A_LAT_PTP:          read_data = {16'd0, lat_ptp};
      A_NTP_CFG:          read_data = {8'd0, ntp_cfg[17:10], ntp_cfg[9:2], 6'd0, ntp_cfg[1:0]};
      A_NTP_ROOT_DELAY:   read_data = root_delay;
      A_NTP_ROOT_DISP:    read_data = root_disp;
      A_NTP_REFID:        read_data = refid;
      A_NTP_REF_SEC:      read_data = ref_sec;
      A_NTP_REF_FRAC:     read_data = ref_frac;
      A_NTP_SEC_OFFSET:   read_data = sec_offset;
      A_PTP_CLOCK_ID_HI:  read_data = clock_id_hi;
      A_PTP_CLOCK_ID_LO:  read_data = clock_id_lo;
      A_PTP_CFG:          read_data = {16'd0, ptp_cfg};
      A_LIM_INTERVAL:     read_data = {16'd0, lim_interval};
      A_LIM_TOLERANCE:    read_data = {16'd0, lim_tolerance};
      A_LIM_PRESCALE:     read_data = {8'd0, lim_prescale};
      A_LIM_SEED:         read_data = lim_seed;
      A_TIME_ADDEND_NS:   read_data = {24'd0, addend_ns};
      A_TIME_ADDEND_FRAC: read_data = addend_frac;
      A_TIME_SET_SEC_HI:  read_data = {16'd0, set_sec_hi};
      A_TIME_SET_SEC_LO:  read_data = set_sec_lo;
      A_TIME_SET_NS:      read_data = {2'd0, set_ns};
      A_TIME_STEP_SEC:    read_data = step_sec;
      A_TIME_STEP_NS:     read_data = step_ns;
      A_TIME_SNAP_SEC_HI: read_data = {16'd0, snap_sec[47:32]};
      A_TIME_SNAP_SEC_LO: read_data = snap_sec[31:0];
      A_TIME_SNAP_NS:     read_data = {2'd0, snap_ns};
      A_PPS_CTRL:         read_data = {31'd0, pps_ctrl};
      A_PPS_CAPT_SEC_HI:  read_data = {16'd0, pps_capt_sec[47:32]};
      A_PPS_CAPT_SEC_LO:  read_data = pps_capt_sec[31:0];
      A_PPS_CAPT_NS:      read_data = {2'd0, pps_capt_ns};
      A_PPS_COUNT:        read_data = pps_count;
      default: begin
        if (req_address[11:8] == 4'h2) begin
          if (counter_address(req_address)) begin
            read_data = counter[port_read][req_address[5:2]];
          end else begin
            case (req_address[6:0])
              P_MAC_HI:      read_data = {16'd0, mac_hi[port_read]};
              P_MAC_LO:      read_data = mac_lo[port_read];
              P_IPV4:        read_data = ipv4[port_read];
              P_LINK_SPEED:  read_data = {30'd0, link_speed[port_read]};
              P_EGRESS_LAT:  read_data = {16'd0, egress_lat[port_read]};
              P_INGRESS_LAT: read_data = {16'd0, ingress_lat[port_read]};
              default:       read_data = '0;
            endcase
          end
        end
      end
    endcase
  end

  tsr_clock_gate u_rsp_gate (
    .clk     (clk_core),
    .en      (execute & ~req_write),
    .test_en (scan_shift_core),
    .gclk    (rsp_clk)
  );

  // held for the fabric, which loads it once the acknowledge is seen
  always_ff @(posedge rsp_clk) begin
    rsp_data <= read_data;
  end

  // CONFIGURATION OUTPUTS
  port_cfg_t [NUM_PORTS-1:0] port_cfg;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_cfg
    assign port_cfg[p].mac = {mac_hi[p], mac_lo[p]};
    assign port_cfg[p].ip = ipv4[p];
    assign port_cfg[p].link_speed = link_speed[p];
    assign port_cfg[p].egress_ns = egress_lat[p];
    assign port_cfg[p].ingress_ns = ingress_lat[p];
  end

  always_comb begin
    cfg.port_en = ctrl[1:0];
    cfg.ntp_en = ctrl[2];
    cfg.ptp_en = ctrl[3];
    cfg.lim_en = ctrl[4];
    cfg.lat_auth = lat_auth;
    cfg.lat_plain = lat_plain;
    cfg.lat_ptp = lat_ptp;
    cfg.ntp_leap = ntp_cfg[1:0];
    cfg.ntp_stratum = ntp_cfg[9:2];
    cfg.ntp_precision = ntp_cfg[17:10];
    cfg.ntp_root_delay = root_delay;
    cfg.ntp_root_disp = root_disp;
    cfg.ntp_refid = refid;
    cfg.ntp_ref_ts = {ref_sec, ref_frac};
    cfg.ntp_sec_offset = sec_offset;
    cfg.ptp_clock_id = {clock_id_hi, clock_id_lo};
    cfg.ptp_domain = ptp_cfg[7:0];
    cfg.ptp_log_interval = ptp_cfg[15:8];
    cfg.lim_interval = lim_interval;
    cfg.lim_tolerance = lim_tolerance;
    cfg.lim_prescale = lim_prescale;
    cfg.lim_seed = lim_seed;
    cfg.addend_ns = addend_ns;
    cfg.addend_frac = addend_frac;
    cfg.pps_align = pps_ctrl;
    cfg.port = port_cfg;
  end

  assign set_sec = {set_sec_hi, set_sec_lo};

endmodule
