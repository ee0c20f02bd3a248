// Four-state reset testbench
`timescale 1ns/1ps
module xprop_tb;
  import wlp_pkg::*;

  localparam realtime CORE_PERIOD = 0.94;
  localparam realtime CFG_PERIOD = 1.88;
  localparam realtime FAST_SE_PERIOD = 0.8;
  localparam realtime SLOW_SE_PERIOD = 4.0;
  localparam realtime SE_PHASE_STEP = 0.11;

  // Minimum reset lengths, in cycles of each clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int SE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;

  // Delay from assertion until each reset has taken hold, in cycles of the clock behind it
  localparam int SE_READY_CYCLES = 4;
  localparam int CORE_LOGIC_CYCLES = 25;
  localparam int CFG_READY_CYCLES = 4;

  localparam int RUN_CYCLES = 400;
  localparam int SHOWN_ERRORS = 10;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [PORTS-1:0] se_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [PORTS-1:0] se_rst_n = '0;

  wire [PORTS-1:0] batch_ready;
  wire launch_valid;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;
  wire [SCAN_CHAINS-1:0] scan_out;

  realtime se_period [PORTS];
  realtime release_time;
  realtime end_time;
  integer samples = 0;
  integer errors = 0;

  wlp_top dut (
    .batch0_valid(1'b0), .batch0_ready(batch_ready[0]), .batch0_node_id('0), .batch0_lane_mask('0), .batch0_index('0),
    .batch1_valid(1'b0), .batch1_ready(batch_ready[1]), .batch1_node_id('0), .batch1_lane_mask('0), .batch1_index('0),
    .batch2_valid(1'b0), .batch2_ready(batch_ready[2]), .batch2_node_id('0), .batch2_lane_mask('0), .batch2_index('0),
    .batch3_valid(1'b0), .batch3_ready(batch_ready[3]), .batch3_node_id('0), .batch3_lane_mask('0), .batch3_index('0),
    .batch4_valid(1'b0), .batch4_ready(batch_ready[4]), .batch4_node_id('0), .batch4_lane_mask('0), .batch4_index('0),
    .batch5_valid(1'b0), .batch5_ready(batch_ready[5]), .batch5_node_id('0), .batch5_lane_mask('0), .batch5_index('0),
    .batch6_valid(1'b0), .batch6_ready(batch_ready[6]), .batch6_node_id('0), .batch6_lane_mask('0), .batch6_index('0),
    .batch7_valid(1'b0), .batch7_ready(batch_ready[7]), .batch7_node_id('0), .batch7_lane_mask('0), .batch7_index('0),
    .launch_valid(launch_valid), .launch_ready(1'b0), .launch_node_id(), .launch_count(), .launch_index(),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr('0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata('0), .axi_wstrb('0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr('0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b0), .axi_rdata(), .axi_rresp(),
    .core_clk(core_clk), .cfg_clk(cfg_clk), .se_clk(se_clk), .scan_clk(1'b0),
    .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n), .se_rst_n(se_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Run core_clk and cfg_clk edge-aligned at 2:1
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Mix fast and slow se_clk, each at its own phase
  for (genvar port = 0; port < PORTS; port++) begin : g_se_clock
    initial begin
      se_period[port] = port % 2 ? SLOW_SE_PERIOD : FAST_SE_PERIOD;
      #(SE_PHASE_STEP * port);
      forever #(se_period[port] / 2) se_clk[port] = ~se_clk[port];
    end
  end

  // Report one failed sample
  task automatic fail(input [8*24-1:0] signal, input integer port, input [8*40-1:0] rule);
    errors = errors + 1;
    if (errors <= SHOWN_ERRORS)
      $display("xprop: %0.2f ns: %0s%0s %0s", $realtime, signal, port >= 0 ? $sformatf("[%0d]", port) : "", rule);
  endtask

  // Sample the control outputs on every clock edge
  always @(posedge core_clk or posedge cfg_clk or posedge se_clk[0] or posedge se_clk[1] or posedge se_clk[2]
           or posedge se_clk[3] or posedge se_clk[4] or posedge se_clk[5] or posedge se_clk[6] or posedge se_clk[7]) begin
    if ($realtime >= release_time && $realtime < end_time) begin
      samples = samples + 1;
      for (int port = 0; port < PORTS; port++)
        if ($isunknown(batch_ready[port])) fail("batch_ready", port, "is unknown after reset");
      if ($isunknown(launch_valid)) fail("launch_valid", -1, "is unknown after reset");
      if ($isunknown(axi_awready)) fail("axi_awready", -1, "is unknown after reset");
      if ($isunknown(axi_wready)) fail("axi_wready", -1, "is unknown after reset");
      if ($isunknown(axi_bvalid)) fail("axi_bvalid", -1, "is unknown after reset");
      if ($isunknown(axi_arready)) fail("axi_arready", -1, "is unknown after reset");
      if ($isunknown(axi_rvalid)) fail("axi_rvalid", -1, "is unknown after reset");
      if (scan_out !== '0) fail("scan_out", -1, "is not 0 after reset");
    end else if ($realtime < release_time) begin
      samples = samples + 1;
      for (int port = 0; port < PORTS; port++)
        if ($realtime > SE_READY_CYCLES * se_period[port] + SE_PHASE_STEP * port && batch_ready[port] !== 1'b0)
          fail("batch_ready", port, "is not 0 in reset");
      if ($realtime > CORE_LOGIC_CYCLES * CORE_PERIOD && launch_valid !== 1'b0)
        fail("launch_valid", -1, "is not 0 in reset");
      if ($realtime > CFG_READY_CYCLES * CFG_PERIOD
          && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail("axi ready", -1, "is not 0 in reset");
    end
  end

  // Note when each batch port opens
  realtime opened [PORTS];
  for (genvar port = 0; port < PORTS; port++) begin : g_ready_watch
    initial begin
      opened[port] = -1.0;
      wait (release_time > 0.0);
      #(release_time);
      @(posedge batch_ready[port]);
      opened[port] = $realtime - release_time;
    end
  end

  // Assert every reset together for the longest minimum length, then release
  initial begin
    release_time = CORE_RESET_CYCLES * CORE_PERIOD;
    release_time = release_time > SE_RESET_CYCLES * SLOW_SE_PERIOD ? release_time : SE_RESET_CYCLES * SLOW_SE_PERIOD;
    release_time = release_time > CFG_RESET_CYCLES * CFG_PERIOD ? release_time : CFG_RESET_CYCLES * CFG_PERIOD;
    end_time = release_time + RUN_CYCLES * CORE_PERIOD;
    $display("xprop: resets asserted for %0.2f ns with every register unknown", release_time);
    #(CORE_PERIOD);
    $display("xprop: after one core cycle %0d of %0d batch_ready bits are unknown and launch_valid is %b",
             $countbits(batch_ready, 1'bx), PORTS, launch_valid);
    #(release_time - CORE_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    se_rst_n = '1;
    $display("xprop: resets released, checking %0d core cycles with idle inputs", RUN_CYCLES);
    #(RUN_CYCLES * CORE_PERIOD);
    for (int port = 0; port < PORTS; port++)
      if (opened[port] < 0.0) $display("xprop: batch_ready[%0d] did not rise", port);
      else $display("xprop: batch_ready[%0d] rose %0.1f ns after release", port, opened[port]);
    $display("xprop: %0d samples, %0d errors", samples, errors);
    $finish;
  end

endmodule
