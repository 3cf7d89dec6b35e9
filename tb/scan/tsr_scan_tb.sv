module tsr_scan_tb;
  import tsr_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_KEY_COMMIT = 12'h008;
  localparam logic [11:0] A_KEY_DATA   = 12'h020;
  localparam logic [11:0] A_CTRL       = 12'h100;
  localparam logic [11:0] A_MAC_HI     = 12'h200;
  localparam logic [11:0] A_MAC_LO     = 12'h204;
  localparam logic [11:0] A_IPV4       = 12'h208;
  localparam logic [11:0] PORT_STRIDE  = 12'h080;

  localparam real CORE_PERIOD   = 7.518;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real SLOT          = 50.0;   // one scan clock period
  localparam int  SLOT_LIMIT    = 32768;
  localparam int  REPLY_BYTES   = 110;
  localparam int  NTP_START     = 42;     // NTP header within a frame without a tag

  // RUN SETTINGS
  string        stimulus_file = "scan_stimulus.mem";
  string        response_file = "scan_response.txt";
  int           slots = 0;
  logic [127:0] key[2];
  logic [127:0] k1[2];
  int           key_id[2];
  int           errors = 0;
  int           response;

  // Slot word: probe after the pulse, scan_en, clk_core pulse, clk_fabric pulse, scan_in
  logic [11:0]  stimulus[SLOT_LIMIT];

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  bit   free_clocks = 1'b1;
  bit   core_parked = 1'b0;
  bit   fabric_parked = 1'b0;

  initial begin
    #(0.5);
    while (free_clocks) begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
    core_parked = 1'b1;
  end

  initial begin
    #(1.8);
    while (free_clocks) begin
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
    fabric_parked = 1'b1;
  end

  // DUT SIGNALS
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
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

  // REPORTING

  function automatic void fail(string message);
    errors++;
    $display("SCAN BENCH FAIL %s", message);
  endfunction

  // AHB MASTER

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    ahb_data_phase = 1'b1;
    while (ahb_hreadyout !== 1'b1 && waits < 400) begin
      @(negedge clk_fabric);
      waits++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1 || waits >= 400;
    @(negedge clk_fabric);
    ahb_data_phase = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, value, unused, error);
    if (error) fail($sformatf("write 0x%03x = 0x%08x got an error response", address, value));
  endtask

  // FUNCTIONAL PHASE

  tsr_config  cfg;
  bit         watch_replies = 1'b0;
  bytes_t     reply_bytes[2];
  bytes_t     replies[2][$];

  // A beat with tvalid at a falling edge is taken at the next rising edge
  always @(negedge clk_core) begin
    if (watch_replies) begin
      for (int p = 0; p < 2; p++) begin
        if (tx_tvalid[p] === 1'b1) begin
          for (int b = 0; b < 4; b++) begin
            if (tx_tkeep[p][b]) reply_bytes[p].push_back(tx_tdata[p][8*b +: 8]);
          end
          if (tx_tlast[p] === 1'b1) begin
            replies[p].push_back(reply_bytes[p]);
            reply_bytes[p] = {};
          end
        end
      end
    end
  end

  // scan_en stays high and scan_in toggles while test_mode is low, and neither may reach a flop
  bit scan_noise = 1'b0;

  always @(negedge clk_core) begin
    if (scan_noise) scan_in <= 8'($urandom);
  end

  task automatic wait_ready();
    logic [31:0] status = 32'h0;
    bit error;
    int reads = 0;
    while (status[0] !== 1'b1 && reads < 400) begin
      ahb_transfer(1'b0, A_STATUS, 32'h0, status, error);
      reads++;
    end
    if (status[0] !== 1'b1) fail("the core never became ready");
  endtask

  task automatic configure();
    reg_write(A_CTRL, 32'h0000000F);
    for (int p = 0; p < 2; p++) begin
      cfg.mac[p] = {16'h0254, 32'h53520010 + 32'(p)};
      cfg.ipv4[p] = 32'hC0A80A01 + 32'(p << 8);
      reg_write(A_MAC_HI + PORT_STRIDE * 12'(p), {16'h0, cfg.mac[p][47:32]});
      reg_write(A_MAC_LO + PORT_STRIDE * 12'(p), cfg.mac[p][31:0]);
      reg_write(A_IPV4 + PORT_STRIDE * 12'(p), cfg.ipv4[p]);
    end
  endtask

  task automatic provision(int index);
    k1[index] = tsr_model::cmac_subkey(key[index]);
    $display("SCAN BENCH K1 %0d %032h", index, k1[index]);
    for (int w = 0; w < 4; w++) reg_write(A_KEY_DATA + 12'(4 * w), key[index][32*w +: 32]);
    for (int w = 0; w < 4; w++) reg_write(A_KEY_DATA + 12'(4 * (w + 4)), k1[index][32*w +: 32]);
    reg_write(A_KEY_COMMIT, 32'(key_id[index]));
  endtask

  task automatic send_frame(int port, bytes_t frame);
    int beats = (frame.size() + 3) / 4;
    @(negedge clk_core);
    if (rx_tready[port] !== 1'b1) fail($sformatf("port %0d rx_tready is low", port));
    rx_sof[port] = 1'b1;
    @(negedge clk_core);
    rx_sof[port] = 1'b0;
    for (int b = 0; b < beats; b++) begin
      logic [31:0] word = 32'h0;
      logic [3:0]  keep = 4'h0;
      for (int k = 0; k < 4; k++) begin
        if (4 * b + k < frame.size()) begin
          word[8*k +: 8] = frame[4*b+k];
          keep[k] = 1'b1;
        end
      end
      rx_tdata[port] = word;
      rx_tkeep[port] = keep;
      rx_tlast[port] = b == beats - 1;
      rx_tuser[port] = 1'b0;
      rx_tvalid[port] = 1'b1;
      @(negedge clk_core);
    end
    rx_tvalid[port] = 1'b0;
    rx_tlast[port] = 1'b0;
  endtask

  // The reply must carry the request's transmit time as its originate time, the key ID and a
  // digest made with the provisioned key, which shows that the engine has used that key.
  task automatic exchange(int port, int index);
    tsr_request request;
    bytes_t     frame;
    bytes_t     reply;
    bytes_t     header;
    logic [127:0] digest;
    logic [127:0] expected;
    logic [31:0]  id;
    int waited = 0;
    request = tsr_frames::ntp_request(cfg, port, 11 + port, KIND_NTP_AUTH, 32'(key_id[index]), key[index],
                                      k1[index], 1'b0, 100 + port);
    frame = request.build();
    send_frame(port, frame);
    while (replies[port].size() == 0 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (replies[port].size() == 0) begin
      fail($sformatf("port %0d sent no reply to the authenticated request with key ID %0d", port, key_id[index]));
      return;
    end
    reply = replies[port].pop_front();
    if (reply.size() != REPLY_BYTES) begin
      fail($sformatf("port %0d reply has %0d bytes, expected %0d", port, reply.size(), REPLY_BYTES));
      return;
    end
    for (int i = 0; i < 48; i++) header.push_back(reply[NTP_START+i]);
    for (int i = 0; i < 4; i++) id[31-8*i -: 8] = reply[NTP_START+48+i];
    for (int i = 0; i < 16; i++) digest[127-8*i -: 8] = reply[NTP_START+52+i];
    expected = tsr_model::cmac_tag(key[index], k1[index], header);
    for (int i = 0; i < 8; i++) begin
      if (header[24+i] != request.ntp[40+i]) begin
        fail($sformatf("port %0d reply does not answer the request", port));
        return;
      end
    end
    if (id != 32'(key_id[index])) fail($sformatf("port %0d reply carries key ID %0d", port, id));
    if (digest !== expected) fail($sformatf("port %0d reply digest %032h, expected %032h", port, digest, expected));
    else $display("SCAN BENCH exchange on port %0d with key ID %0d signed correctly", port, key_id[index]);
  endtask

  task automatic run_functional();
    cfg = new;
    for (int p = 0; p < 2; p++) begin
      rx_tdata[p] = 32'h0;
      rx_tkeep[p] = 4'h0;
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
      rx_sof[p] = 1'b0;
      tx_tready[p] = 1'b1;
    end
    scan_en = 1'b1;
    scan_noise = 1'b1;
    repeat (8) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_ready();
    configure();
    provision(0);
    provision(1);
    watch_replies = 1'b1;
    exchange(0, 0);
    exchange(1, 1);
    repeat (20) @(negedge clk_core);
    watch_replies = 1'b0;
    scan_noise = 1'b0;
    scan_en = 1'b0;
  endtask

  // TEST-MODE ENTRY
  // test_mode rises with both clocks stopped low, with +entry=running while both run, 0.1 ns
  // before a clk_core edge, or with +entry=commit while a key commit is in flight. Each clock
  // then gives at least four rising edges with scan_en low before the first slot: the entry
  // synchronizer raises key_clear on the second, the keys are cleared on the third, and scan_en
  // reaches the flops from the fourth on.
  localparam int ENTRY_EDGES = 4;

  string   entry = "stopped";
  int      core_edges = 0;
  int      fabric_edges = 0;
  bit      record_edges = 1'b0;
  realtime entry_rise;
  realtime core_after[$];    // rising edges after the rise of test_mode
  realtime fabric_after[$];

  always @(posedge clk_core) begin
    core_edges++;
    if (record_edges) core_after.push_back($realtime - entry_rise);
  end

  always @(posedge clk_fabric) begin
    fabric_edges++;
    if (record_edges) fabric_after.push_back($realtime - entry_rise);
  end

  task automatic enter_stopped();
    free_clocks = 1'b0;
    wait (core_parked && fabric_parked);
    #(SLOT);
    test_mode = 1'b1;
    #(SLOT);
    repeat (ENTRY_EDGES) begin
      #(SLOT * 0.4);
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(SLOT * 0.3);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
      #(SLOT * 0.3);
    end
  endtask

  task automatic enter_running();
    int core_start;
    int fabric_start;
    @(posedge clk_core);
    #(CORE_PERIOD - 0.1);
    test_mode = 1'b1;
    core_start = core_edges;
    fabric_start = fabric_edges;
    wait (core_edges >= core_start + ENTRY_EDGES && fabric_edges >= fabric_start + ENTRY_EDGES);
    free_clocks = 1'b0;
    wait (core_parked && fabric_parked);
    $display("SCAN BENCH entry with the clocks running: %0d clk_core and %0d clk_fabric edges after test_mode rose",
             core_edges - core_start, fabric_edges - fabric_start);
    #(SLOT);
  endtask

  // KEY COMMIT IN FLIGHT
  // The staging words hold key 0 and a KEY_COMMIT write is in its wait states. The bench drives
  // both clocks itself to fix their phases. The fabric takes the address phase on its second
  // edge and raises the commit request on its third, and test_mode rises half a fabric period
  // before that third edge and 1 ns before a clk_core edge. The core clears the commit register
  // on its third edge after the rise and would take the commit on its fourth, which comes before
  // the fabric's third edge, where the staging words are cleared.
  localparam real COMMIT_RISE      = 1.5 * FABRIC_PERIOD;  // after the first fabric edge
  localparam real COMMIT_CORE_LEAD = 1.0;                  // from the rise to a clk_core edge

  bit entry_clocks = 1'b0;
  bit entry_core_stopped = 1'b0;
  bit entry_fabric_stopped = 1'b0;

  task automatic enter_commit();
    int core_start;
    int fabric_start;
    for (int w = 0; w < 4; w++) reg_write(A_KEY_DATA + 12'(4 * w), key[0][32*w +: 32]);
    for (int w = 0; w < 4; w++) reg_write(A_KEY_DATA + 12'(4 * (w + 4)), k1[0][32*w +: 32]);
    free_clocks = 1'b0;
    wait (core_parked && fabric_parked);
    #(SLOT);
    entry_rise = $realtime + COMMIT_RISE;
    entry_clocks = 1'b1;
    fork
      begin
        while (entry_clocks) begin
          clk_fabric = 1'b1;
          #(FABRIC_PERIOD / 2.0);
          clk_fabric = 1'b0;
          #(FABRIC_PERIOD / 2.0);
        end
        entry_fabric_stopped = 1'b1;
      end
      begin
        #(COMMIT_RISE + COMMIT_CORE_LEAD - 2.0 * CORE_PERIOD);
        while (entry_clocks) begin
          clk_core = 1'b1;
          #(CORE_PERIOD / 2.0);
          clk_core = 1'b0;
          #(CORE_PERIOD / 2.0);
        end
        entry_core_stopped = 1'b1;
      end
    join_none

    // KEY_COMMIT write, left in its wait states
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_KEY_COMMIT;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'(key_id[0]);
    ahb_data_phase = 1'b1;

    #(entry_rise - $realtime);
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) fail("the key commit does not hold the bus when test_mode rises");
    test_mode = 1'b1;
    record_edges = 1'b1;
    core_start = core_edges;
    fabric_start = fabric_edges;
    wait (core_edges >= core_start + ENTRY_EDGES && fabric_edges >= fabric_start + ENTRY_EDGES);
    entry_clocks = 1'b0;
    wait (entry_core_stopped && entry_fabric_stopped);
    record_edges = 1'b0;
    ahb_data_phase = 1'b0;
    if (!(core_after[0] < fabric_after[0] && fabric_after[0] < core_after[1] && core_after[3] < fabric_after[2]))
      fail("the clock phases of the commit entry are not as planned");
    $display("SCAN BENCH entry with a key commit in flight: after test_mode rose, clk_fabric rose at %.3f ns (commit request) and %.3f ns (third edge), clk_core at %.3f, %.3f, %.3f and %.3f ns",
             fabric_after[0], fabric_after[2], core_after[0], core_after[1], core_after[2], core_after[3]);
    #(SLOT);
  endtask

  // SCAN PHASE
  // After the entry the clocks pulse only as the slot list says. Each slot samples scan_out
  // first, then applies its inputs and pulses.

  `include "scan_probe.svh"

  task automatic play_slot(logic [11:0] word);
    $fdisplay(response, "s %b", scan_out);
    scan_en = word[10];
    scan_in = word[7:0];
    #(SLOT * 0.4);
    clk_core = word[9];
    clk_fabric = word[8];
    #(SLOT * 0.3);
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    #(SLOT * 0.3);
    if (word[11]) probe_macros();
  endtask

  task automatic run_scan();
    if (entry == "running") enter_running();
    else if (entry == "commit") enter_commit();
    else enter_stopped();
    for (int s = 0; s < slots; s++) play_slot(stimulus[s]);
  endtask

  // MAIN

  initial begin : main
    int seed = 1;
    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("response=%s", response_file));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("entry=%s", entry));
    void'($urandom(seed));
    if (!$value$plusargs("slots=%d", slots) || slots <= 0 || slots > SLOT_LIMIT ||
        !$value$plusargs("key0=%h", key[0]) || !$value$plusargs("key1=%h", key[1]) ||
        !$value$plusargs("id0=%d", key_id[0]) || !$value$plusargs("id1=%d", key_id[1]) ||
        entry != "stopped" && entry != "running" && entry != "commit") begin
      $display("SCAN BENCH FAIL missing or bad plusargs (slots, key0, key1, id0, id1, entry)");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, slots - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN BENCH FAIL cannot write %s", response_file);
      $finish;
    end
    run_functional();
    run_scan();
    $fclose(response);
    if (errors == 0) $display("SCAN BENCH DONE");
    else $display("SCAN BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
