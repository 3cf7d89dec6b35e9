`timescale 1ns/1ps

module tsr_xsim_tb #(
  parameter logic [31:0] BLOCK_ID = 32'h54535201   // the revision's ID register value
);

  // RUN SETTINGS
  localparam real CORE_HALF   = 3.759;
  localparam real FABRIC_HALF = 5.0;
  localparam int  IDLE_CYCLES = 600;   // clk_core cycles after the core reset ends
  localparam int  TAIL_CYCLES = 100;
  localparam int  READY_LIMIT = 400;
  localparam int  AHB_LIMIT   = 400;   // wait states

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // DUT SIGNALS
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  wire         mac0_rx_tready;
  wire         mac1_rx_tready;
  wire  [31:0] mac0_tx_tdata;
  wire  [31:0] mac1_tx_tdata;
  wire  [3:0]  mac0_tx_tkeep;
  wire  [3:0]  mac1_tx_tkeep;
  wire         mac0_tx_tvalid;
  wire         mac1_tx_tvalid;
  wire         mac0_tx_tlast;
  wire         mac1_tx_tlast;
  wire         mac0_tx_sof;
  wire         mac1_tx_sof;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_data_phase = 1'b0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [47:0] tod_sec;
  wire  [29:0] tod_nsec;
  wire         tod_valid;
  wire         tod_pps;
  wire  [7:0]  scan_out;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  tsr dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .mac0_rx_tdata  (32'h0),
    .mac0_rx_tkeep  (4'h0),
    .mac0_rx_tvalid (1'b0),
    .mac0_rx_tready (mac0_rx_tready),
    .mac0_rx_tlast  (1'b0),
    .mac0_rx_tuser  (1'b0),
    .mac0_rx_sof    (1'b0),
    .mac0_tx_tdata  (mac0_tx_tdata),
    .mac0_tx_tkeep  (mac0_tx_tkeep),
    .mac0_tx_tvalid (mac0_tx_tvalid),
    .mac0_tx_tready (1'b1),
    .mac0_tx_tlast  (mac0_tx_tlast),
    .mac0_tx_sof    (mac0_tx_sof),
    .mac1_rx_tdata  (32'h0),
    .mac1_rx_tkeep  (4'h0),
    .mac1_rx_tvalid (1'b0),
    .mac1_rx_tready (mac1_rx_tready),
    .mac1_rx_tlast  (1'b0),
    .mac1_rx_tuser  (1'b0),
    .mac1_rx_sof    (1'b0),
    .mac1_tx_tdata  (mac1_tx_tdata),
    .mac1_tx_tkeep  (mac1_tx_tkeep),
    .mac1_tx_tvalid (mac1_tx_tvalid),
    .mac1_tx_tready (1'b1),
    .mac1_tx_tlast  (mac1_tx_tlast),
    .mac1_tx_sof    (mac1_tx_sof),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .pps_in         (1'b0),
    .tod_sec        (tod_sec),
    .tod_nsec       (tod_nsec),
    .tod_valid      (tod_valid),
    .tod_pps        (tod_pps),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // RESULT
  int    failures = 0;
  string first_failure = "";
  int    core_edges = -2;      // 0 at the clk_core edge that ends the core reset
  int    fabric_edges = -2;
  int    core_checks = 0;
  int    fabric_checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = $sformatf("%0.3f ns: %s", $realtime, message);
    if (failures <= 10) $display("XSIM error at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string bits(logic [47:0] value, int width);
    string text = "";
    if (width > 1) text = $sformatf("%0d'b", width);
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" : value[i] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  function automatic int unknown_bits(logic [47:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    return count;
  endfunction

  // RESET
  // Each reset is held for its minimum length in both clocks and released on its own. Its
  // domain leaves reset at the second rising edge after the pin rises, where checking starts.
  logic core_released = 1'b0;
  logic fabric_released = 1'b0;
  int   core_count = 0;
  int   fabric_count = 0;

  always @(posedge clk_core) core_count++;
  always @(posedge clk_fabric) fabric_count++;

  task automatic reset_both();
    int core_start;
    int fabric_start;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_start = core_count;
    fabric_start = fabric_count;
    while (!core_released || !fabric_released) begin
      @(posedge clk_core or posedge clk_fabric);
      #0.3;
      if (!core_released && core_count - core_start >= 4 && fabric_count - fabric_start >= 3) begin
        rst_core_n = 1'b1;
        core_released = 1'b1;
        $display("XSIM rst_core_n low for %0d clk_core and %0d clk_fabric edges", core_count - core_start,
                 fabric_count - fabric_start);
      end
      if (!fabric_released && fabric_count - fabric_start >= 4 && core_count - core_start >= 3) begin
        rst_fabric_n = 1'b1;
        fabric_released = 1'b1;
        $display("XSIM rst_fabric_n low for %0d clk_fabric and %0d clk_core edges", fabric_count - fabric_start,
                 core_count - core_start);
      end
    end
  endtask

  // DATA OUTPUTS
  // Unknown data is allowed while its valid is low and only counted.
  int data_unknown_at_reset;

  function automatic int data_unknown();
    return unknown_bits(mac0_tx_tdata, 32) + unknown_bits(mac1_tx_tdata, 32) + unknown_bits(ahb_hrdata, 32) +
           unknown_bits(tod_sec, 48) + unknown_bits(tod_nsec, 30);
  endfunction

  // CONTROL OUTPUTS
  // Sampled at the rising edge, where a receiving flop would capture them.
  localparam int CONTROLS = 16;   // scan_out counts once per clock

  string control_name[CONTROLS];
  string control_first[CONTROLS];
  int    control_misses[CONTROLS];

  function automatic void control(int index, string name, logic [47:0] value, int width, string clock,
                                  int edge_count);
    string message;
    control_name[index] = name;
    if (unknown_bits(value, width) == 0) return;
    message = $sformatf("control output %s = %s, %s edge %0d after its reset ended", name, bits(value, width),
                        clock, edge_count);
    if (control_misses[index] == 0)
      control_first[index] = $sformatf("%0.3f ns, %s edge %0d after its reset ended, value %s", $realtime, clock,
                                       edge_count, bits(value, width));
    control_misses[index]++;
    fail(message);
  endfunction

  always @(posedge clk_core) begin
    if (core_released) core_edges++;
    if (core_edges == 0) data_unknown_at_reset = data_unknown();
    if (core_edges >= 0) begin
      control(0, "mac0_rx_tready", mac0_rx_tready, 1, "clk_core", core_edges);
      control(1, "mac1_rx_tready", mac1_rx_tready, 1, "clk_core", core_edges);
      control(2, "mac0_tx_tvalid", mac0_tx_tvalid, 1, "clk_core", core_edges);
      control(3, "mac1_tx_tvalid", mac1_tx_tvalid, 1, "clk_core", core_edges);
      control(4, "mac0_tx_tlast", mac0_tx_tlast, 1, "clk_core", core_edges);
      control(5, "mac1_tx_tlast", mac1_tx_tlast, 1, "clk_core", core_edges);
      control(6, "mac0_tx_sof", mac0_tx_sof, 1, "clk_core", core_edges);
      control(7, "mac1_tx_sof", mac1_tx_sof, 1, "clk_core", core_edges);
      control(8, "mac0_tx_tkeep", mac0_tx_tkeep, 4, "clk_core", core_edges);
      control(9, "mac1_tx_tkeep", mac1_tx_tkeep, 4, "clk_core", core_edges);
      control(10, "tod_valid", tod_valid, 1, "clk_core", core_edges);
      control(11, "tod_pps", tod_pps, 1, "clk_core", core_edges);
      control(12, "scan_out[6:0]", scan_out[6:0], 7, "clk_core", core_edges);
      if (mac0_tx_tvalid === 1'b1 && unknown_bits(mac0_tx_tdata, 32) > 0)
        fail($sformatf("mac0_tx_tdata = %s with tx_tvalid high", bits(mac0_tx_tdata, 32)));
      if (mac1_tx_tvalid === 1'b1 && unknown_bits(mac1_tx_tdata, 32) > 0)
        fail($sformatf("mac1_tx_tdata = %s with tx_tvalid high", bits(mac1_tx_tdata, 32)));
      core_checks++;
    end
  end

  always @(posedge clk_fabric) begin
    if (fabric_released) fabric_edges++;
    if (fabric_edges >= 0) begin
      control(13, "ahb_hreadyout", ahb_hreadyout, 1, "clk_fabric", fabric_edges);
      control(14, "ahb_hresp", ahb_hresp, 1, "clk_fabric", fabric_edges);
      control(15, "scan_out[7]", scan_out[7], 1, "clk_fabric", fabric_edges);
      fabric_checks++;
    end
  end

  // MACRO PINS
  // Called by the macro wrappers at each of their clock edges. Every macro is on clk_core.
  function automatic void macro_pins(string macro, string side, logic bist_enable, logic enable, logic write,
                                     logic read, logic [7:0] address);
    if (core_edges < 0) return;
    if (bist_enable !== 1'b0 || (enable !== 1'b0 && enable !== 1'b1) ||
        (enable === 1'b1 && unknown_bits({write, read, address}, 10) > 0))
      fail($sformatf("SRAM %s port %s pins BIST_EN %s MEN %s WEN %s REN %s ADDR %s", macro, side,
                     bits(bist_enable, 1), bits(enable, 1), bits(write, 1), bits(read, 1), bits(address, 8)));
  endfunction

  // AHB READ
  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waits = 0;
    logic [31:0] data;
    logic error;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_phase = 1'b1;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_LIMIT) begin
      @(negedge clk_fabric);
      waits++;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
    @(negedge clk_fabric);
    ahb_data_phase = 1'b0;
    $display("XSIM read %-6s 0x%03x: %h after %0d wait states", name, address, data, waits);
    if (waits >= AHB_LIMIT)
      fail($sformatf("AHB read of %s never ended", name));
    else if (error !== 1'b0)
      fail($sformatf("AHB read of %s got hresp %s", name, bits(error, 1)));
    else if (unknown_bits(data, 32) > 0)
      fail($sformatf("AHB read of %s returned %s", name, bits(data, 32)));
    else if (data !== expected)
      fail($sformatf("AHB read of %s returned 0x%08x, expected 0x%08x", name, data, expected));
  endtask

  // SEQUENCE
  int ready_edge = -1;

  initial begin
    repeat (3) @(posedge clk_core);
    reset_both();

    while (core_edges < IDLE_CYCLES) begin
      @(negedge clk_core);
      if (ready_edge < 0 && mac0_rx_tready === 1'b1 && mac1_rx_tready === 1'b1) ready_edge = core_edges;
    end
    if (ready_edge < 0 || ready_edge > READY_LIMIT)
      fail($sformatf("rx_tready did not rise within %0d cycles of the core reset", READY_LIMIT));
    else
      $display("XSIM core ready %0d clk_core cycles after its reset ended", ready_edge);

    ahb_read(12'h000, BLOCK_ID, "ID");
    ahb_read(12'h004, 32'h00000001, "STATUS");
    ahb_read(12'h100, 32'h00000000, "CTRL");
    repeat (TAIL_CYCLES) @(negedge clk_core);

    $display("XSIM control outputs: 15 ports, 28 bits, checked at %0d clk_core and %0d clk_fabric edges",
             core_checks, fabric_checks);
    for (int i = 0; i < CONTROLS; i++)
      if (control_misses[i] > 0)
        $display("XSIM unknown control output %s at %0d edges, first at %s", control_name[i], control_misses[i],
                 control_first[i]);
    $display("XSIM data outputs unknown: %0d of 174 bits as the core reset ended, %0d at the end (%s)",
             data_unknown_at_reset, data_unknown(),
             $sformatf("mac0_tx_tdata %0d, mac1_tx_tdata %0d, ahb_hrdata %0d, tod_sec %0d, tod_nsec %0d",
                       unknown_bits(mac0_tx_tdata, 32), unknown_bits(mac1_tx_tdata, 32), unknown_bits(ahb_hrdata, 32),
                       unknown_bits(tod_sec, 48), unknown_bits(tod_nsec, 30)));
    if (failures == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL (%0d errors), first at %s", failures, first_failure);
    $finish;
  end

  initial begin
    #200000;
    fail("the run did not finish within 200 us");
    $display("XSIM FAIL (%0d errors), first at %s", failures, first_failure);
    $finish;
  end

endmodule
