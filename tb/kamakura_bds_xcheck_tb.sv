`timescale 1ns/1ps

module kamakura_bds_xcheck_tb;

  localparam realtime CORE_PERIOD_NS = 0.8889;
  localparam realtime PORT_PERIOD_NS = 1.28;
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int PORT_RESET_MIN_CYCLES = 8;
  localparam int CFG_RESET_MIN_CYCLES = 8;
  localparam int CFG_AFTER_CORE_CYCLES = 20;
  localparam int CHECK_CYCLES = 600;

  // pins
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  wire cfg_clk_out;
  logic port_clk [4];
  logic [3:0] port_rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [3:0] s_axis_tdest;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire s_axis_credit_valid;
  wire [3:0] s_axis_credit_dest;
  wire [8:0] s_axis_credit_words;
  wire [6:0] s_axis_credit_descs;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  logic slot_start;
  wire [15:0] lane_data [4][4];
  wire lane_marker [4][4];
  wire lane_clk [4][4];
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  kamakura_bds dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_clk_out         (cfg_clk_out),
    .port_clk0           (port_clk[0]),
    .port_clk1           (port_clk[1]),
    .port_clk2           (port_clk[2]),
    .port_clk3           (port_clk[3]),
    .port_rst_n          (port_rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_credit_valid (s_axis_credit_valid),
    .s_axis_credit_dest  (s_axis_credit_dest),
    .s_axis_credit_words (s_axis_credit_words),
    .s_axis_credit_descs (s_axis_credit_descs),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .slot_start          (slot_start),
    .port0_lane0_data   (lane_data[0][0]),
    .port0_lane0_marker (lane_marker[0][0]),
    .port0_lane0_clk    (lane_clk[0][0]),
    .port0_lane1_data   (lane_data[0][1]),
    .port0_lane1_marker (lane_marker[0][1]),
    .port0_lane1_clk    (lane_clk[0][1]),
    .port0_lane2_data   (lane_data[0][2]),
    .port0_lane2_marker (lane_marker[0][2]),
    .port0_lane2_clk    (lane_clk[0][2]),
    .port0_lane3_data   (lane_data[0][3]),
    .port0_lane3_marker (lane_marker[0][3]),
    .port0_lane3_clk    (lane_clk[0][3]),
    .port1_lane0_data   (lane_data[1][0]),
    .port1_lane0_marker (lane_marker[1][0]),
    .port1_lane0_clk    (lane_clk[1][0]),
    .port1_lane1_data   (lane_data[1][1]),
    .port1_lane1_marker (lane_marker[1][1]),
    .port1_lane1_clk    (lane_clk[1][1]),
    .port1_lane2_data   (lane_data[1][2]),
    .port1_lane2_marker (lane_marker[1][2]),
    .port1_lane2_clk    (lane_clk[1][2]),
    .port1_lane3_data   (lane_data[1][3]),
    .port1_lane3_marker (lane_marker[1][3]),
    .port1_lane3_clk    (lane_clk[1][3]),
    .port2_lane0_data   (lane_data[2][0]),
    .port2_lane0_marker (lane_marker[2][0]),
    .port2_lane0_clk    (lane_clk[2][0]),
    .port2_lane1_data   (lane_data[2][1]),
    .port2_lane1_marker (lane_marker[2][1]),
    .port2_lane1_clk    (lane_clk[2][1]),
    .port2_lane2_data   (lane_data[2][2]),
    .port2_lane2_marker (lane_marker[2][2]),
    .port2_lane2_clk    (lane_clk[2][2]),
    .port2_lane3_data   (lane_data[2][3]),
    .port2_lane3_marker (lane_marker[2][3]),
    .port2_lane3_clk    (lane_clk[2][3]),
    .port3_lane0_data   (lane_data[3][0]),
    .port3_lane0_marker (lane_marker[3][0]),
    .port3_lane0_clk    (lane_clk[3][0]),
    .port3_lane1_data   (lane_data[3][1]),
    .port3_lane1_marker (lane_marker[3][1]),
    .port3_lane1_clk    (lane_clk[3][1]),
    .port3_lane2_data   (lane_data[3][2]),
    .port3_lane2_marker (lane_marker[3][2]),
    .port3_lane2_clk    (lane_clk[3][2]),
    .port3_lane3_data   (lane_data[3][3]),
    .port3_lane3_marker (lane_marker[3][3]),
    .port3_lane3_clk    (lane_clk[3][3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  string fault;
  bit checking = 0;
  int checked_cycles = 0;
  int core_edges = 0;
  int cfg_edges = 0;
  int unknown_samples = 0;
  bit seen [string];
  realtime port_phase_ns [4];
  realtime port_release_ns [4];
  realtime core_release_ns;

  // clocks
  initial begin : core_clock
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  for (genvar gp = 0; gp < 4; gp++) begin : g_port_clock
    initial begin
      port_clk[gp] = 1'b0;
      #(port_phase_ns[gp]);
      forever begin
        #(PORT_PERIOD_NS / 2.0) port_clk[gp] = ~port_clk[gp];
      end
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge cfg_clk_out) begin
    cfg_edges++;
  end

  // unknown outputs
  function automatic void check_output(string name, bit unknown);
    if (!unknown) begin
      return;
    end
    unknown_samples++;
    if (!seen.exists(name)) begin
      seen[name] = 1;
      $display("UNKNOWN %s at %0.3f ns, %0d cycles after the resets ended", name, $realtime, checked_cycles);
    end
  endfunction

  function automatic void check_outputs();
    check_output("s_axis_tready", $isunknown(s_axis_tready));
    check_output("s_axis_credit_valid", $isunknown(s_axis_credit_valid));
    check_output("s_axis_credit_dest", $isunknown(s_axis_credit_dest));
    check_output("s_axis_credit_words", $isunknown(s_axis_credit_words));
    check_output("s_axis_credit_descs", $isunknown(s_axis_credit_descs));
    check_output("s_axil_awready", $isunknown(s_axil_awready));
    check_output("s_axil_wready", $isunknown(s_axil_wready));
    check_output("s_axil_bvalid", $isunknown(s_axil_bvalid));
    check_output("s_axil_bresp", $isunknown(s_axil_bresp));
    check_output("s_axil_arready", $isunknown(s_axil_arready));
    check_output("s_axil_rvalid", $isunknown(s_axil_rvalid));
    check_output("s_axil_rresp", $isunknown(s_axil_rresp));
    check_output("cfg_clk_out", $isunknown(cfg_clk_out));
    check_output("scan_out", $isunknown(scan_out));
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        check_output($sformatf("port%0d_lane%0d_marker", p, l), $isunknown(lane_marker[p][l]));
        check_output($sformatf("port%0d_lane%0d_clk", p, l), $isunknown(lane_clk[p][l]));
      end
    end
  endfunction

  // once per core cycle, and on every change of a clock output or a marker in between
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_outputs();
    end
  end

  always @(cfg_clk_out or scan_out) begin
    if (checking) begin
      check_outputs();
    end
  end

  for (genvar gp = 0; gp < 4; gp++) begin : g_lane_watch
    for (genvar gl = 0; gl < 4; gl++) begin : g_lane
      always @(lane_marker[gp][gl] or lane_clk[gp][gl]) begin
        if (checking) begin
          check_outputs();
        end
      end
    end
  end

  // resets of minimum length, all asserted from power-up
  task automatic release_port(int p);
    repeat (PORT_RESET_MIN_CYCLES) @(posedge port_clk[p]);
    wait (core_edges >= PORT_RESET_MIN_CYCLES);
    @(negedge port_clk[p]);
    port_rst_n[p] = 1'b1;
    port_release_ns[p] = $realtime;
  endtask

  initial begin : main
    int core_release_edge;
    int cfg_start_edge;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault != "none" && fault != "scan_mode_x" && fault != "cfg_reset_early") begin
      $fatal(1, "XCHECK FAIL: unknown fault %s (none, scan_mode_x or cfg_reset_early)", fault);
    end
    for (int p = 0; p < 4; p++) begin
      port_phase_ns[p] = 0.31 * (p + 1);
    end

    // idle inputs
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    port_rst_n = 4'h0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    s_axis_tvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    slot_start = 1'b0;
    scan_en = 1'b0;
    scan_mode = (fault == "scan_mode_x") ? 1'bx : 1'b0;
    scan_in = '0;

    fork
      release_port(0);
      release_port(1);
      release_port(2);
      release_port(3);
      begin
        repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_ns = $realtime;
      end
    join

    // cfg_clk is stopped during the core reset, so the register reset counts only once it runs
    core_release_edge = core_edges;
    cfg_start_edge = cfg_edges;
    if (fault != "cfg_reset_early") begin
      wait (core_edges >= core_release_edge + CFG_AFTER_CORE_CYCLES && cfg_edges >= cfg_start_edge + CFG_RESET_MIN_CYCLES);
      @(negedge cfg_clk_out);
    end
    cfg_rst_n = 1'b1;
    $display("fault %s: port_rst_n released at %0.3f %0.3f %0.3f %0.3f ns, core_rst_n at %0.3f ns, cfg_rst_n at %0.3f ns",
             fault, port_release_ns[0], port_release_ns[1], port_release_ns[2], port_release_ns[3], core_release_ns,
             $realtime);

    checking = 1;
    wait (checked_cycles >= CHECK_CYCLES);
    checking = 0;
    if (seen.size() == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d core cycles after the resets", checked_cycles);
      $finish(0);
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown, in %0d samples over %0d core cycles after the resets",
               seen.size(), unknown_samples, checked_cycles);
      $fatal(1, "control outputs unknown after reset");
    end
  end

  initial begin : watchdog
    #(5000.0);
    $fatal(1, "XCHECK FAIL: watchdog after 5 us");
  end

endmodule
