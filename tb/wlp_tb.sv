// Donousa-WLP top-level testbench
module wlp_tb;
  import wlp_model_pkg::*;

  localparam int SCAN_CHAINS = 37;
  localparam realtime WATCHDOG_NS = 60000.0;
  localparam realtime SCAN_PERIOD_NS = 10.0;
  localparam int SCAN_CYCLES = 200;

  // An idle AXI slave may take an offer on the first or the second edge
  localparam int ACCEPT_EDGES = 2;

  // clocks
  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic se_clock [PORTS];
  wire [PORTS-1:0] se_clk;
  real core_period;
  real se_period [PORTS];

  // resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic [PORTS-1:0] se_rst_n;

  // record-batch ports
  logic batch_valid [PORTS];
  wire batch_ready [PORTS];
  logic [11:0] batch_node [PORTS];
  logic [15:0] batch_mask [PORTS];
  logic [255:0] batch_lanes [PORTS];

  // launch port
  wire launch_valid;
  logic launch_ready;
  wire [11:0] launch_node_id;
  wire [5:0] launch_count;
  wire [511:0] launch_index;

  // AXI4-Lite
  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // scan
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  wlp_top dut (
    .core_clk (core_clk),
    .cfg_clk (cfg_clk),
    .se_clk (se_clk),
    .scan_clk (scan_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .se_rst_n (se_rst_n),
    .batch0_valid (batch_valid[0]),
    .batch0_ready (batch_ready[0]),
    .batch0_node_id (batch_node[0]),
    .batch0_lane_mask (batch_mask[0]),
    .batch0_index (batch_lanes[0]),
    .batch1_valid (batch_valid[1]),
    .batch1_ready (batch_ready[1]),
    .batch1_node_id (batch_node[1]),
    .batch1_lane_mask (batch_mask[1]),
    .batch1_index (batch_lanes[1]),
    .batch2_valid (batch_valid[2]),
    .batch2_ready (batch_ready[2]),
    .batch2_node_id (batch_node[2]),
    .batch2_lane_mask (batch_mask[2]),
    .batch2_index (batch_lanes[2]),
    .batch3_valid (batch_valid[3]),
    .batch3_ready (batch_ready[3]),
    .batch3_node_id (batch_node[3]),
    .batch3_lane_mask (batch_mask[3]),
    .batch3_index (batch_lanes[3]),
    .batch4_valid (batch_valid[4]),
    .batch4_ready (batch_ready[4]),
    .batch4_node_id (batch_node[4]),
    .batch4_lane_mask (batch_mask[4]),
    .batch4_index (batch_lanes[4]),
    .batch5_valid (batch_valid[5]),
    .batch5_ready (batch_ready[5]),
    .batch5_node_id (batch_node[5]),
    .batch5_lane_mask (batch_mask[5]),
    .batch5_index (batch_lanes[5]),
    .batch6_valid (batch_valid[6]),
    .batch6_ready (batch_ready[6]),
    .batch6_node_id (batch_node[6]),
    .batch6_lane_mask (batch_mask[6]),
    .batch6_index (batch_lanes[6]),
    .batch7_valid (batch_valid[7]),
    .batch7_ready (batch_ready[7]),
    .batch7_node_id (batch_node[7]),
    .batch7_lane_mask (batch_mask[7]),
    .batch7_index (batch_lanes[7]),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_node_id (launch_node_id),
    .launch_count (launch_count),
    .launch_index (launch_index),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata (axi_wdata),
    .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // model state, used by the monitors only once it is set up
  bit started = 1'b0;
  wlp_scoreboard scoreboard;
  wlp_registers regs;
  string test_name;
  logic [11:0] node_pool [256];

  // traffic settings of each port
  bit traffic_on [PORTS];
  int lanes_min [PORTS];
  int lanes_max [PORTS];
  bit lanes_scattered [PORTS];
  int idle_percent [PORTS];
  int pool_base [PORTS];
  int pool_size [PORTS];
  bit pool_sequential [PORTS];
  int pool_next [PORTS];

  // scripted batches
  typedef struct {
    logic [11:0] node;
    logic [15:0] mask;
  } batch_t;
  batch_t script [PORTS][$];

  // offer state of each port
  bit offer_taken [PORTS];
  bit offer_scripted [PORTS];
  longint batches_accepted [PORTS];
  realtime port_accept_time [PORTS];
  realtime last_accept_time;
  int accept_group [PORTS];
  bit every_edge [PORTS];

  // reset tracking
  int core_phase;
  int core_edges_since_assert;
  int core_edges_since_release;
  realtime core_release_time;
  int se_phase [PORTS];
  int se_edges_since_assert [PORTS];
  int se_edges_since_release [PORTS];
  int se_edges_since_core_assert [PORTS];
  realtime rise_deadline [PORTS];
  int cfg_phase;
  int cfg_edges_since_assert;
  int cfg_edges_since_release;
  int reset_group;
  bit core_started;

  // launch monitor state
  logic held_valid;
  logic [11:0] held_node;
  logic [5:0] held_count;
  logic [511:0] held_index;
  longint launched_records;
  longint launched_waves;
  realtime last_launch_time;
  bit log_waves;
  typedef struct {
    logic [11:0] node;
    int count;
  } wave_t;
  wave_t wave_log [$];
  bit random_ready;
  int ready_percent;

  // waves taken aside from the scoreboard
  typedef struct {
    logic [11:0] node;
    int count;
    logic [511:0] index;
  } captured_t;
  bit capture_waves;
  captured_t captured [$];

  // AXI monitor state
  bit write_open;
  bit read_open;
  bit write_taken;
  bit read_taken;
  bit write_held;
  bit read_held;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  realtime last_setting_time;
  realtime response_time;

  // Park every functional clock low, so that test_mode switches the clock roots without an edge
  bit clocks_parked = 1'b0;
  bit core_parked = 1'b0;
  bit se_parked [PORTS];

  // core and configuration clocks, edge-aligned 2:1
  initial begin
    core_period = 0.94;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      if (clocks_parked) begin
        core_parked = 1'b1;
        wait (!clocks_parked);
        core_parked = 1'b0;
      end
      #(core_period / 2.0);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // shader-engine clocks, each with its own phase
  for (genvar p = 0; p < PORTS; p++) begin : se_clock_gen
    assign se_clk[p] = se_clock[p];

    initial begin
      se_clock[p] = 1'b0;
      se_parked[p] = 1'b0;
      #(0.05 + 0.173 * p);
      forever begin
        #(se_period[p] / 2.0);
        if (!se_clock[p] && clocks_parked) begin
          se_parked[p] = 1'b1;
          wait (!clocks_parked);
          se_parked[p] = 1'b0;
        end
        se_clock[p] = ~se_clock[p];
      end
    end
  end

  // traffic

  // Choose the node of the next batch
  function automatic logic [11:0] pick_node(int p);
    int entry;
    if (pool_sequential[p]) begin
      entry = pool_next[p] % pool_size[p];
      pool_next[p]++;
    end
    else
      entry = $urandom_range(0, pool_size[p] - 1);
    return node_pool[(pool_base[p] + entry) % 256];
  endfunction

  // Choose the active lanes of the next batch
  function automatic logic [15:0] pick_mask(int p);
    logic [15:0] mask;
    int count;
    int filled;
    count = $urandom_range(lanes_min[p], lanes_max[p]);
    if (!lanes_scattered[p])
      return 16'((32'h1 << count) - 1);
    mask = '0;
    filled = 0;
    while (filled < count) begin
      int lane;
      lane = $urandom_range(0, 15);
      if (!mask[lane]) begin
        mask[lane] = 1'b1;
        filled++;
      end
    end
    return mask;
  endfunction

  // Put a batch on a port, with garbage in the inactive lanes
  function automatic void make_offer(int p, logic [11:0] node, logic [15:0] mask);
    batch_valid[p] = 1'b1;
    batch_node[p] = node;
    batch_mask[p] = mask;
    for (int lane = 0; lane < BATCH_LANES; lane++)
      batch_lanes[p][16*lane +: 16] = mask[lane] ? scoreboard.new_index(p) : 16'($urandom);
  endfunction

  // Drive the next offer of a port between its clock edges
  function automatic void drive_offer(int p);
    if (batch_valid[p] && !offer_taken[p]) begin
      if (offer_scripted[p] || traffic_on[p])
        return;
    end
    offer_taken[p] = 1'b0;
    offer_scripted[p] = 1'b0;
    if (script[p].size() > 0) begin
      batch_t batch;
      batch = script[p].pop_front();
      make_offer(p, batch.node, batch.mask);
      offer_scripted[p] = 1'b1;
    end
    else if (traffic_on[p] && $urandom_range(0, 99) >= idle_percent[p])
      make_offer(p, pick_node(p), pick_mask(p));
    else begin
      batch_valid[p] = 1'b0;
      batch_node[p] = 12'($urandom);
      batch_mask[p] = 16'($urandom);
      for (int word = 0; word < 8; word++)
        batch_lanes[p][32*word +: 32] = $urandom;
    end
  endfunction

  // Decide whether a port may accept a batch, by the reset rules
  function automatic bit port_closed(int p);
    bit closed;
    closed = 1'b0;
    if (core_phase == 1 && se_edges_since_core_assert[p] > READY_FALL_SE)
      closed = 1'b1;
    if (core_phase == 2 && $realtime < core_release_time + (CORE_RESET_DELAY - 1) * core_period)
      closed = 1'b1;
    if (se_phase[p] == 1 && se_edges_since_assert[p] > READY_FALL_SE)
      closed = 1'b1;
    if (se_phase[p] == 2 && se_edges_since_release[p] <= SYNC_STAGES + 1)
      closed = 1'b1;
    return closed;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : port_monitor
    // Take accepted batches and check the reset rules
    always @(posedge se_clk[p]) if (started) begin
      se_edges_since_assert[p]++;
      se_edges_since_release[p]++;
      se_edges_since_core_assert[p]++;
      if (batch_valid[p] && batch_ready[p]) begin
        if (port_closed(p))
          fail($sformatf("port %0d accepted a batch while the logic behind it was in reset", p));
        scoreboard.accept(p, batch_node[p], batch_mask[p], batch_lanes[p], accept_group[p]);
        offer_taken[p] = 1'b1;
        batches_accepted[p]++;
        port_accept_time[p] = $realtime;
        last_accept_time = $realtime;
      end
      else if (every_edge[p] && batch_valid[p])
        fail($sformatf("port %0d, se_clk %0.3f ns, below the core rate and not back-pressured, refused a batch",
                       p, se_period[p]));
      if (rise_deadline[p] > 0.0) begin
        if (batch_ready[p])
          rise_deadline[p] = 0.0;
        else if ($realtime > rise_deadline[p]) begin
          fail($sformatf("batch%0d_ready did not rise in time after a reset", p));
          rise_deadline[p] = 0.0;
        end
      end
      if (se_phase[p] == 2 && se_edges_since_release[p] > 64)
        se_phase[p] = 0;
    end

    always @(negedge se_clk[p])
      if (started)
        drive_offer(p);
  end

  // launch

  // Check every launch, and drop waiting records once the core logic is in reset
  always @(posedge core_clk) if (started) begin
    bit in_reset;
    bit dropping;
    core_edges_since_assert++;
    core_edges_since_release++;
    in_reset = (core_phase == 1 && core_edges_since_assert > CORE_RESET_DELAY + 1) ||
               (core_phase == 2 && core_edges_since_release <= CORE_RESET_DELAY);
    dropping = core_phase == 1 && core_edges_since_assert >= CORE_RESET_DELAY;
    if (core_phase == 1 && core_edges_since_assert == CORE_RESET_DELAY + 2)
      core_started = 1'b1;

    if (core_started) begin
      if (launch_valid && in_reset)
        fail($sformatf("launch_valid high while the core logic is in reset, edge %0d after the assertion, %0d after the release",
                       core_edges_since_assert, core_edges_since_release));
      if (held_valid && !dropping) begin
        if (!launch_valid || launch_node_id != held_node || launch_count != held_count || launch_index != held_index)
          fail("launch outputs changed while launch_valid was high and launch_ready low");
      end
      if (launch_valid && launch_ready) begin
        if (capture_waves)
          captured.push_back('{launch_node_id, int'(launch_count), launch_index});
        else
          scoreboard.launch(launch_node_id, int'(launch_count), launch_index);
        launched_records += longint'(launch_count);
        launched_waves++;
        last_launch_time = $realtime;
        if (log_waves)
          wave_log.push_back('{launch_node_id, int'(launch_count)});
      end
      held_valid = launch_valid && !launch_ready;
      held_node = launch_node_id;
      held_count = launch_count;
      held_index = launch_index;
    end

    if (core_phase == 1 && core_edges_since_assert == CORE_RESET_DELAY + 1)
      scoreboard.discard_all();
    if (core_phase == 2 && core_edges_since_release > 64)
      core_phase = 0;
    if (error_count >= 10)
      finish_run();
  end

  // Drive launch_ready between edges
  always @(negedge core_clk) begin
    if (started && random_ready)
      launch_ready = $urandom_range(0, 99) < ready_percent;
  end

  // AXI

  // Check the AXI handshakes on every cfg_clk edge
  always @(posedge cfg_clk) if (started) begin
    bit closed;
    bit quiet;
    bit settled;
    cfg_edges_since_assert++;
    cfg_edges_since_release++;
    closed = (cfg_phase == 1 && cfg_edges_since_assert >= SYNC_STAGES + 2) ||
             (cfg_phase == 2 && cfg_edges_since_release <= SYNC_STAGES);
    quiet = (cfg_phase == 1 && cfg_edges_since_assert >= SYNC_STAGES + 3) ||
            (cfg_phase == 2 && cfg_edges_since_release <= SYNC_STAGES);
    settled = !(cfg_phase == 1 && cfg_edges_since_assert < SYNC_STAGES + 2);

    if (closed && (axi_awready || axi_wready || axi_arready))
      fail("an AXI ready is high while the cfg reset is in effect");
    if (quiet && (axi_bvalid || axi_rvalid))
      fail("an AXI response is pending while the cfg reset is in effect");
    if (settled) begin
      if (axi_awready != axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_awready && !(axi_awvalid && axi_wvalid))
        fail("axi_awready raised without both write channels valid");
      if (axi_awready && axi_bvalid)
        fail("write accepted while its response is pending");
      if (axi_arready && !axi_arvalid)
        fail("axi_arready raised without axi_arvalid");
      if (axi_arready && axi_rvalid)
        fail("read accepted while its response is pending");
    end

    if (cfg_phase == 0) begin
      if (write_taken && !axi_bvalid)
        fail("write response did not follow in the cycle after the write was accepted");
      if (read_taken && !axi_rvalid)
        fail("read data did not follow in the cycle after the read was accepted");
      if (axi_bvalid && !write_open)
        fail("axi_bvalid without an accepted write");
      if (axi_rvalid && !read_open)
        fail("axi_rvalid without an accepted read");
      if (write_held && (!axi_bvalid || axi_bresp != held_bresp))
        fail("write response changed before axi_bready");
      if (read_held && (!axi_rvalid || axi_rresp != held_rresp || axi_rdata != held_rdata))
        fail("read response changed before axi_rready");
    end

    if (axi_bvalid && axi_bready)
      write_open = 1'b0;
    if (axi_rvalid && axi_rready)
      read_open = 1'b0;
    write_taken = axi_awvalid && axi_wvalid && axi_awready && axi_wready;
    read_taken = axi_arvalid && axi_arready;
    if (write_taken)
      write_open = 1'b1;
    if (read_taken)
      read_open = 1'b1;
    write_held = axi_bvalid && !axi_bready;
    read_held = axi_rvalid && !axi_rready;
    held_bresp = axi_bresp;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;
    if (cfg_phase != 0) begin
      write_open = 1'b0;
      read_open = 1'b0;
      write_taken = 1'b0;
      read_taken = 1'b0;
      write_held = 1'b0;
      read_held = 1'b0;
    end
    if (cfg_phase == 2 && cfg_edges_since_release > SYNC_STAGES + 2)
      cfg_phase = 0;
  end

  // Wait for the middle of the high phase of cfg_clk, where the master drives
  task automatic axi_drive_point();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  // Write one register, taking the response after a delay
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int delay, output logic [1:0] response);
    int edges;
    axi_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!(axi_awready && axi_wready) && edges < 16);
    if (!(axi_awready && axi_wready))
      fail($sformatf("write to %h not accepted", address));
    else if (edges > ACCEPT_EDGES)
      fail($sformatf("write to %h accepted on edge %0d after it was offered to an idle slave", address, edges));
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    axi_bready = delay == 0;
    edges = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_bvalid && axi_bready)
        break;
      edges++;
      if (edges > 16) begin
        fail($sformatf("no write response from %h", address));
        break;
      end
      if (edges >= delay) begin
        @(negedge core_clk);
        axi_bready = 1'b1;
      end
    end
    response = axi_bresp;
    response_time = $realtime;
    @(negedge core_clk);
    axi_bready = 1'b0;
  endtask

  // Read one register, taking the data after a delay
  task automatic axi_read(input logic [11:0] address, input int delay, output logic [31:0] data,
                          output logic [1:0] response);
    int edges;
    axi_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!axi_arready && edges < 16);
    if (!axi_arready)
      fail($sformatf("read of %h not accepted", address));
    else if (edges > ACCEPT_EDGES)
      fail($sformatf("read of %h accepted on edge %0d after it was offered to an idle slave", address, edges));
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    axi_rready = delay == 0;
    edges = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_rvalid && axi_rready)
        break;
      edges++;
      if (edges > 16) begin
        fail($sformatf("no read data from %h", address));
        break;
      end
      if (edges >= delay) begin
        @(negedge core_clk);
        axi_rready = 1'b1;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    @(negedge core_clk);
    axi_rready = 1'b0;
  endtask

  // Write a register and check the response against the map
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    expected = regs.write(address, data, strobe);
    axi_write(address, data, strobe, $urandom_range(0, 2), response);
    if (response != expected)
      fail($sformatf("write to %h answered %0d, expected %0d", address, response, expected));
    if (regs.writable(address))
      last_setting_time = response_time + SETTING_DELAY * core_period;
  endtask

  // Read a register and check the response, and the data of read-write registers
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, $urandom_range(0, 2), data, response);
    if (response != regs.response(address))
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, regs.response(address)));
    if ((regs.writable(address) || !regs.mapped(address)) && data != regs.read(address))
      fail($sformatf("read of %h returned %h, expected %h", address, data, regs.read(address)));
  endtask

  // Read a register and compare with a value
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  // Set both timers
  task automatic set_timers(input int batch_age, input int timeout);
    reg_write(ADDR_BATCH_AGE, batch_age);
    reg_write(ADDR_TIMEOUT, timeout);
  endtask

  // resets

  // Assert core_rst_n for a number of core cycles
  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_phase = 1;
    core_edges_since_assert = 0;
    for (int p = 0; p < PORTS; p++)
      se_edges_since_core_assert[p] = 0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
    core_phase = 2;
    core_edges_since_release = 0;
    core_release_time = $realtime;
    for (int p = 0; p < PORTS; p++)
      rise_deadline[p] = $realtime + (CORE_RESET_DELAY + 1 + SE_RISE_CORE) * core_period + SE_RISE_SE * se_period[p];
  endtask

  // Assert se_rst_n of one port for a number of its cycles
  task automatic se_reset(input int p, input int cycles);
    reset_group++;
    se_rst_n[p] = 1'b0;
    se_phase[p] = 1;
    se_edges_since_assert[p] = 0;
    accept_group[p] = reset_group;
    scoreboard.mark_port_optional(p, reset_group);
    #(cycles * se_period[p]);
    se_rst_n[p] = 1'b1;
    se_phase[p] = 2;
    se_edges_since_release[p] = 0;
    accept_group[p] = -1;
    if (core_phase == 0)
      rise_deadline[p] = $realtime + SE_RISE_CORE * core_period + SE_RISE_SE * se_period[p];
  endtask

  // Assert cfg_rst_n for a number of cfg cycles
  task automatic cfg_reset(input int cycles);
    cfg_rst_n = 1'b0;
    cfg_phase = 1;
    cfg_edges_since_assert = 0;
    regs.reset();
    #(cycles * 2.0 * core_period);
    cfg_rst_n = 1'b1;
    cfg_phase = 2;
    cfg_edges_since_release = 0;
    last_setting_time = $realtime + (SYNC_STAGES + 2) * 2.0 * core_period;
  endtask

  // helpers

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Hold launch_ready at a value, changing it between edges
  task automatic hold_ready(input bit value);
    @(negedge core_clk);
    random_ready = 1'b0;
    launch_ready = value;
  endtask

  // Set the traffic of one port
  task automatic set_traffic(input int p, input bit enable, input int fewest, input int most, input bit scattered,
                             input int idle, input int base, input int size, input bit sequential = 1'b0);
    lanes_min[p] = fewest;
    lanes_max[p] = most;
    lanes_scattered[p] = scattered;
    idle_percent[p] = idle;
    pool_base[p] = base;
    pool_size[p] = size;
    pool_sequential[p] = sequential;
    pool_next[p] = 0;
    traffic_on[p] = enable;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = 1'b0;
  endtask

  // Queue one scripted batch
  task automatic send(input int p, input logic [11:0] node, input logic [15:0] mask);
    script[p].push_back('{node, mask});
  endtask

  // Wait until every scripted batch of a port is accepted
  task automatic wait_sent(input int p);
    int cycles;
    cycles = 0;
    while ((script[p].size() > 0 || (offer_scripted[p] && !offer_taken[p])) && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 4000)
      fail($sformatf("port %0d did not take its scripted batches", p));
  endtask

  // Wait for a number of launched waves
  task automatic wait_waves(input longint target, input int limit, input string label);
    int cycles;
    cycles = 0;
    while (launched_waves < target && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (launched_waves < target)
      fail($sformatf("%s: %0d waves launched, expected %0d within %0d cycles", label, launched_waves, target, limit));
  endtask

  // Check the registers of an idle block against the scoreboard
  task automatic check_idle(input string label);
    logic [31:0] flushes;
    reg_expect(ADDR_STATUS, status_value(SLOTS, 0, 1'b0), label);
    reg_expect(ADDR_RECORD_COUNT, 32'(scoreboard.records_launched), label);
    reg_expect(ADDR_WAVE_COUNT, 32'(scoreboard.waves_launched), label);
    reg_read(ADDR_FLUSH_COUNT, flushes);
    if (scoreboard.nodes_seen <= NODE_CONTEXTS) begin
      if (flushes != 32'(scoreboard.partial_waves))
        fail($sformatf("%s: FLUSH_COUNT %0d, but %0d partial waves launched with no eviction possible",
                       label, flushes, scoreboard.partial_waves));
    end
    else if (flushes > 32'(scoreboard.partial_waves))
      fail($sformatf("%s: FLUSH_COUNT %0d exceeds the %0d partial waves launched", label, flushes, scoreboard.partial_waves));
  endtask

  // Stop traffic and wait for every record within the drain bound
  task automatic drain(input string label, input int rate = 0);
    realtime start;
    realtime deadline;
    int bound;
    stop_traffic();
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    hold_ready(1'b1);
    if (regs.control[0] == 1'b0)
      reg_write(ADDR_CONTROL, 32'h1);
    run_cycles(2);
    bound = regs.drain_bound();
    if (rate > 0)
      bound += scoreboard.outstanding() / rate;
    start = last_accept_time > last_setting_time ? last_accept_time : last_setting_time;
    deadline = start + bound * core_period;
    while (scoreboard.mandatory_count > 0 && $realtime < deadline + 4 * bound * core_period)
      @(posedge core_clk);
    if (scoreboard.mandatory_count > 0)
      fail($sformatf("%s: %0d records not launched within %0d core cycles of the last batch",
                     label, scoreboard.mandatory_count, 5 * bound));
    else if ($realtime > deadline)
      fail($sformatf("%s: the last record launched %0.1f core cycles after the last batch, the bound is %0d",
                     label, measure_cycles(start, $realtime), bound));
    while (scoreboard.outstanding() > 0 && $realtime < deadline)
      @(posedge core_clk);
    scoreboard.close_drain(label);
    run_cycles(8);
    if (launch_valid)
      fail($sformatf("%s: launch_valid high after every record was launched", label));
    check_idle(label);
    $display("%s: drained at %0.1f ns, %0d records in %0d waves since the core reset, %0d partial, %0d records discarded by resets",
             label, $realtime, scoreboard.records_launched, scoreboard.waves_launched, scoreboard.partial_waves,
             scoreboard.records_discarded);
  endtask

  // Check the accepted batches of a phase
  task automatic expect_progress(input longint baseline [PORTS], input string label);
    for (int p = 0; p < PORTS; p++)
      if (traffic_on[p] && batches_accepted[p] == baseline[p])
        fail($sformatf("%s: port %0d accepted no batch", label, p));
  endtask

  function automatic real measure_cycles(realtime from, realtime to);
    return (to - from) / core_period;
  endfunction

  // Send one record alone and measure its latency in core cycles
  task automatic lone_record(input int p, input logic [11:0] node, input int limit, output real latency);
    longint baseline;
    int cycles;
    baseline = launched_waves;
    send(p, node, 16'h1 << $urandom_range(0, 15));
    wait_sent(p);
    cycles = 0;
    while (launched_waves == baseline && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (launched_waves == baseline) begin
      latency = -1.0;
      return;
    end
    latency = measure_cycles(port_accept_time[p], last_launch_time);
  endtask

  // Finish the run with its verdict
  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // phases

  // Assert every reset together for the longest minimum length, at power-up and after shifting
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    se_rst_n = '0;
    core_phase = 1;
    core_edges_since_assert = 0;
    core_started = 1'b0;
    cfg_phase = 1;
    cfg_edges_since_assert = 0;
    regs.reset();
    for (int p = 0; p < PORTS; p++) begin
      se_phase[p] = 1;
      se_edges_since_assert[p] = 0;
      se_edges_since_core_assert[p] = 0;
    end

    // Start parked clocks only with every reset asserted, as the outputs come from the shifted state
    clocks_parked = 1'b0;
    #(CORE_RESET_MIN * core_period);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    se_rst_n = '1;
    core_phase = 2;
    core_edges_since_release = 0;
    core_release_time = $realtime;
    cfg_phase = 2;
    cfg_edges_since_release = 0;
    for (int p = 0; p < PORTS; p++) begin
      se_phase[p] = 2;
      se_edges_since_release[p] = 0;
      rise_deadline[p] = $realtime + (CORE_RESET_DELAY + 1 + SE_RISE_CORE) * core_period + SE_RISE_SE * se_period[p];
    end
    launch_ready = 1'b1;
    run_cycles(CORE_RESET_DELAY + 24);
  endtask

  // Read every register after reset
  task automatic check_reset_values(input string label);
    reg_expect(ADDR_CONTROL, RESET_CONTROL, label);
    reg_expect(ADDR_TIMEOUT, RESET_TIMEOUT, label);
    reg_expect(ADDR_BATCH_AGE, RESET_BATCH_AGE, label);
    reg_expect(ADDR_STATUS, status_value(SLOTS, 0, 1'b0), label);
    reg_expect(ADDR_RECORD_COUNT, 32'h0, label);
    reg_expect(ADDR_WAVE_COUNT, 32'h0, label);
    reg_expect(ADDR_FLUSH_COUNT, 32'h0, label);
  endtask

  // Mixed periods used by most runs, port 0 at the top of the range
  task automatic mixed_periods();
    se_period[0] = 0.8;
    se_period[1] = 4.0;
    se_period[2] = 1.0;
    se_period[3] = 2.5;
    se_period[4] = 1.25;
    se_period[5] = 3.2;
    se_period[6] = 0.9;
    se_period[7] = 2.0;
  endtask

  // Random traffic on every port over a shared node pool
  task automatic random_traffic(input int nodes, input int fewest, input int most, input int idle);
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, fewest, most, 1'b1, idle, 0, nodes);
  endtask

  // runs

  task automatic test_workload();
    longint baseline [PORTS];
    longint start_records;
    longint start_waves;
    realtime start;
    real window;
    real rate;
    $display("workload: eight ports saturated with full batches, two nodes each, se_clk 0.8 to 4.0 ns");
    mixed_periods();
    set_timers(32, 128);
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, 16, 16, 1'b0, 0, 2 * p, 2);
    run_cycles(1000);

    // Records parked in open partial waves make a window over many nodes
    // uncertain by hundreds of records, so the figure is taken with every
    // port on one node and the window ends on launch handshakes.
    $display("workload: every port on one node, measuring over at least 2500 core cycles");
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, 16, 16, 1'b0, 0, 40, 1);
    run_cycles(500);
    baseline = batches_accepted;
    start_waves = launched_waves;
    while (launched_waves == start_waves)
      @(posedge core_clk);
    start = last_launch_time;
    start_records = launched_records;
    run_cycles(2500);
    start_waves = launched_waves;
    while (launched_waves == start_waves)
      @(posedge core_clk);
    window = measure_cycles(start, last_launch_time);
    rate = real'(launched_records - start_records) / window;
    $display("workload: %0d records over %0.0f core cycles", launched_records - start_records, window);
    $display("FIGURE records_per_cycle %0.3f", rate);
    for (int p = 0; p < PORTS; p++)
      $display("workload: port %0d, se_clk %0.2f ns, %0d batches", p, se_period[p], batches_accepted[p] - baseline[p]);
    expect_progress(baseline, "workload");
    if (rate < 7.99)
      fail($sformatf("workload launched %0.3f records per cycle, below 7.99", rate));
    drain("workload", 8);
  endtask

  task automatic test_single_port();
    longint start_records;
    real rate;
    mixed_periods();
    set_timers(16, 64);
    for (int p = 0; p < PORTS; p++) begin
      se_period[p] = 0.8;
      $display("single_port: port %0d alone at se_clk 0.8 ns with full batches", p);
      set_traffic(p, 1'b1, 16, 16, 1'b0, 0, 3 * p, 1);
      run_cycles(p == 0 ? 200 : 100);
      start_records = launched_records;
      run_cycles(p == 0 ? 1000 : 200);
      rate = real'(launched_records - start_records) / (p == 0 ? 1000.0 : 200.0);
      $display("single_port: port %0d launched %0.3f records per cycle", p, rate);
      if (rate < 7.9)
        fail($sformatf("port %0d alone launched %0.3f records per cycle, below one full beat per cycle", p, rate));
      traffic_on[p] = 1'b0;
      run_cycles(40);
    end
    drain("single_port", 8);
  endtask

  task automatic test_se_ratio();
    real periods [7] = '{0.8, 0.9, 0.95, 1.0, 1.6, 4.0, 0.85};
    int ports [7] = '{0, 0, 0, 0, 0, 0, 5};
    set_timers(16, 64);
    for (int step = 0; step < 7; step++) begin
      int p;
      longint baseline;
      realtime start;
      real batches;
      p = ports[step];
      se_period[p] = periods[step];
      $display("se_ratio: port %0d alone at se_clk %0.2f ns with 8-record batches", p, periods[step]);
      set_traffic(p, 1'b1, 8, 8, 1'b1, 0, 10, 2);
      run_cycles(80);
      every_edge[p] = se_period[p] > core_period;
      baseline = batches_accepted[p];
      start = $realtime;
      run_cycles(400);
      every_edge[p] = 1'b0;
      batches = real'(batches_accepted[p] - baseline) / measure_cycles(start, $realtime);
      $display("se_ratio: port %0d accepted %0.3f batches per core cycle", p, batches);
      if (batches > 1.0 + 2.0 / 400.0)
        fail($sformatf("port %0d accepted %0.3f batches per core cycle, more than one", p, batches));
      if (se_period[p] < core_period && batches < 0.97)
        fail($sformatf("port %0d above the core rate accepted only %0.3f batches per core cycle", p, batches));
      traffic_on[p] = 1'b0;
      run_cycles(30);
    end

    $display("se_ratio: all ports together at mixed periods with light batches");
    mixed_periods();
    se_period[0] = 4.0;
    se_period[1] = 0.8;
    random_traffic(20, 0, 4, 30);
    run_cycles(1000);
    drain("se_ratio", 1);
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int polls;
    longint before_waves;
    mixed_periods();
    set_timers(16, 64);

    $display("backpressure: random launch_ready under random traffic");
    random_traffic(20, 1, 16, 20);
    ready_percent = 40;
    random_ready = 1'b1;
    run_cycles(600);
    ready_percent = 90;
    run_cycles(300);
    hold_ready(1'b1);
    drain("backpressure random", 2);

    $display("backpressure: launch_ready low until the slot pool is empty");
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, 16, 16, 1'b0, 0, 2 * p, 2);
    run_cycles(100);
    @(negedge core_clk);
    launch_ready = 1'b0;
    status = '0;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (status[7:0] > SLOTS || status[13:8] > NODE_CONTEXTS || status[16])
        fail($sformatf("STATUS %h out of range under backpressure", status));
    end while (status[7:0] != 0 && polls < 300);
    if (status[7:0] != 0)
      fail($sformatf("slot pool not empty after %0d polls, STATUS %h", polls, status));
    $display("backpressure: slot pool empty at %0.1f ns, STATUS %h", $realtime, status);
    before_waves = launched_waves;
    run_cycles(300);
    reg_read(ADDR_STATUS, status);
    if (status[7:0] != 0)
      fail($sformatf("slot pool refilled while launch_ready was low, STATUS %h", status));
    if (launched_waves != before_waves)
      fail("waves launched while launch_ready was low");
    if (!launch_valid)
      fail("launch_valid low with the slot pool full of waves");
    @(negedge core_clk);
    launch_ready = 1'b1;
    run_cycles(600);
    drain("backpressure held", 8);

    $display("backpressure: single-cycle launch_ready pulses");
    random_traffic(6, 8, 16, 0);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_clk);
      launch_ready = (cycle % 5) == 0;
    end
    @(negedge core_clk);
    launch_ready = 1'b1;
    drain("backpressure pulses", 4);
  endtask

  task automatic test_contexts();
    bit order_ok;
    longint waves;
    logic [31:0] flushes;
    mixed_periods();

    $display("contexts: 40 nodes in turn on port 0, oldest context evicted first");
    set_timers(2, 16'hFFFF);
    waves = launched_waves;
    log_waves = 1'b1;
    wave_log.delete();
    for (int node = 0; node < 40; node++)
      send(0, node_pool[100 + node], 16'h0007);
    wait_sent(0);
    run_cycles(200);
    order_ok = wave_log.size() == 40 - NODE_CONTEXTS;
    for (int k = 0; k < wave_log.size(); k++)
      if (k >= 40 - NODE_CONTEXTS || wave_log[k].node != node_pool[100 + k] || wave_log[k].count != 3)
        order_ok = 1'b0;
    if (!order_ok) begin
      fail($sformatf("eviction launched %0d waves, expected the first %0d nodes in order with 3 records each", wave_log.size(), 40 - NODE_CONTEXTS));
      foreach (wave_log[k])
        $display("  wave %0d: node %h count %0d", k, wave_log[k].node, wave_log[k].count);
    end
    reg_expect(ADDR_STATUS, status_value(SLOTS - NODE_CONTEXTS, NODE_CONTEXTS, 1'b0), "contexts full");
    reg_expect(ADDR_FLUSH_COUNT, 32'h0, "contexts full");
    $display("contexts: flushing the %0d open contexts", NODE_CONTEXTS);
    reg_write(ADDR_TIMEOUT, 8);
    wait_waves(waves + 40, 300, "contexts flush");
    reg_expect(ADDR_FLUSH_COUNT, 32'(NODE_CONTEXTS), "contexts flushed");
    log_waves = 1'b0;
    drain("contexts order");

    $display("contexts: every partition holds four partial beats and evicts the oldest");
    set_timers(255, 4);
    log_waves = 1'b1;
    wave_log.delete();
    for (int p = 0; p < PORTS; p++)
      for (int node = 0; node < PARTIAL_BEATS; node++)
        send(p, node_pool[150 + 7 * p + node], 16'h0700);
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    run_cycles(60);

    // send an empty batch of a fifth node, which carries no record and evicts nothing
    for (int p = 0; p < PORTS; p++)
      send(p, node_pool[150 + 7 * p + 6], 16'h0000);
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    run_cycles(40);
    if (wave_log.size() != 0)
      fail($sformatf("a partition sent a partial beat early with four nodes open (%0d waves)", wave_log.size()));

    // send a fifth and a sixth node, each evicting the oldest partial beat of its port
    for (int extra = 0; extra < 2; extra++) begin
      bit evicted [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        send(p, node_pool[150 + 7 * p + 4 + extra], 16'h0700);
        evicted[p] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++)
        wait_sent(p);
      run_cycles(40);
      foreach (wave_log[k])
        for (int p = 0; p < PORTS; p++)
          if (wave_log[k].node == node_pool[150 + 7 * p + extra] && wave_log[k].count == 3)
            evicted[p] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!evicted[p])
          fail($sformatf("node %0d on port %0d did not evict the oldest partial beat (node %h)",
                         5 + extra, p, node_pool[150 + 7 * p + extra]));
      if (wave_log.size() != PORTS * (extra + 1))
        fail($sformatf("%0d waves after node %0d of every port, expected %0d", wave_log.size(), 5 + extra, PORTS * (extra + 1)));
    end
    log_waves = 1'b0;
    reg_write(ADDR_BATCH_AGE, 1);
    drain("contexts partition");

    $display("contexts: back-to-back new nodes from every port, 40 shared nodes");
    set_timers(4, 16'hFFFF);
    reg_read(ADDR_FLUSH_COUNT, flushes);
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, 8, 8, 1'b1, 0, 100, 40);
    run_cycles(1200);
    reg_expect(ADDR_FLUSH_COUNT, flushes, "contexts eviction");
    stop_traffic();
    reg_write(ADDR_TIMEOUT, 16);
    drain("contexts eviction", 8);

    $display("contexts: 30 nodes in turn across ports, waves of one node split by evictions");
    set_timers(1, 16'hFFFF);
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, 1, 9, 1'b1, 10, 100, 30, 1'b1);
    run_cycles(1000);
    stop_traffic();
    reg_write(ADDR_TIMEOUT, 12);
    drain("contexts turns", 1);
  endtask

  task automatic test_timeout();
    real base;
    real longer;
    real aged;
    real latency;
    longint waves;
    mixed_periods();

    $display("timeout: lone records against BATCH_AGE and TIMEOUT");
    set_timers(8, 16);
    lone_record(0, node_pool[20], 400, base);
    $display("timeout: BATCH_AGE 8, TIMEOUT 16: %0.1f cycles", base);
    if (base <= 24.0 || base > 24.0 + DRAIN_MARGIN)
      fail($sformatf("lone record launched after %0.1f cycles with BATCH_AGE 8 and TIMEOUT 16", base));
    reg_expect(ADDR_FLUSH_COUNT, 32'd1, "timeout first flush");

    reg_write(ADDR_TIMEOUT, 116);
    lone_record(0, node_pool[21], 600, longer);
    $display("timeout: BATCH_AGE 8, TIMEOUT 116: %0.1f cycles", longer);
    if (longer - base < 98.0 || longer - base > 102.0)
      fail($sformatf("TIMEOUT 100 higher moved the launch by %0.1f cycles", longer - base));

    set_timers(58, 16);
    lone_record(0, node_pool[22], 600, aged);
    $display("timeout: BATCH_AGE 58, TIMEOUT 16: %0.1f cycles", aged);
    if (aged - base < 48.0 || aged - base > 52.0)
      fail($sformatf("BATCH_AGE 50 higher moved the launch by %0.1f cycles", aged - base));

    set_timers(0, 0);
    lone_record(3, node_pool[23], 200, latency);
    $display("timeout: BATCH_AGE 0, TIMEOUT 0: %0.1f cycles", latency);
    if (latency <= 0.0 || latency > DRAIN_MARGIN)
      fail($sformatf("lone record with both timers at zero launched after %0.1f cycles", latency));
    reg_expect(ADDR_FLUSH_COUNT, 32'd4, "timeout flushes");

    $display("timeout: TIMEOUT_ENABLE clear holds partial waves");
    set_timers(4, 8);
    reg_write(ADDR_CONTROL, 32'h0);
    lone_record(0, node_pool[24], 500, latency);
    if (latency >= 0.0)
      fail($sformatf("partial wave launched after %0.1f cycles with TIMEOUT_ENABLE clear", latency));
    reg_expect(ADDR_STATUS, status_value(SLOTS - 1, 1, 1'b0), "timeout disabled");
    waves = launched_waves;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_waves(waves + 1, 16, "timeout enable");
    if (measure_cycles(response_time, last_launch_time) > 16.0)
      fail("held partial wave not launched within 16 cycles of setting TIMEOUT_ENABLE");

    $display("timeout: a new TIMEOUT applies to a waiting wave");
    set_timers(4, 16'hFFFF);
    waves = launched_waves;
    send(2, node_pool[25], 16'h8001);
    wait_sent(2);
    run_cycles(300);
    if (launched_waves != waves)
      fail("partial wave launched before its TIMEOUT");
    reg_write(ADDR_TIMEOUT, 32);
    wait_waves(waves + 1, 40, "new TIMEOUT");
    if (measure_cycles(response_time, last_launch_time) > 16.0)
      fail($sformatf("waiting wave launched %0.1f cycles after the TIMEOUT write", measure_cycles(response_time, last_launch_time)));

    $display("timeout: a new BATCH_AGE applies to a waiting partial beat");
    set_timers(255, 1);
    waves = launched_waves;
    send(0, node_pool[26], 16'h0010);
    wait_sent(0);
    run_cycles(100);
    if (launched_waves != waves)
      fail("partial beat left its partition before BATCH_AGE");
    reg_write(ADDR_BATCH_AGE, 2);
    wait_waves(waves + 1, 60, "new BATCH_AGE");
    if (measure_cycles(response_time, last_launch_time) > 40.0)
      fail($sformatf("waiting beat launched %0.1f cycles after the BATCH_AGE write", measure_cycles(response_time, last_launch_time)));
    drain("timeout lone");

    $display("timeout: flushes racing beats on busy contexts");
    for (int round = 0; round < 4; round++) begin
      set_timers(round, round);
      for (int p = 0; p < PORTS; p++)
        set_traffic(p, p < 6, 1, 5, 1'b1, 30, 40, 12);
      run_cycles(400);
    end
    drain("timeout busy", 1);

    $display("timeout: full waves and timeouts together on port 0");
    set_timers(3, 6);
    set_traffic(0, 1'b1, 1, 16, 1'b1, 50, 60, 3);
    run_cycles(600);
    drain("timeout port 0");
  endtask

  task automatic test_core_reset();
    longint baseline [PORTS];
    logic [31:0] status;
    mixed_periods();
    set_timers(12, 40);
    reg_write(ADDR_CONTROL, 32'h1);
    random_traffic(16, 1, 16, 10);
    run_cycles(300);
    for (int round = 0; round < 8; round++) begin
      int length;
      length = round == 7 ? CORE_RESET_MIN + 17 : CORE_RESET_MIN;
      $display("core_reset: round %0d, %0d cycles in mid-traffic", round, length);
      @(posedge se_clk[round]);
      #(0.11 * round + 0.37 * se_period[round]);
      if (round == 3)
        stop_traffic();
      fork
        core_reset(length);
        begin
          run_cycles(CORE_RESET_DELAY + 6);
          reg_read(ADDR_STATUS, status);
          if (!status[16])
            fail($sformatf("STATUS %h does not show the core logic in reset", status));
          reg_expect(ADDR_RECORD_COUNT, 32'h0, "core reset");
          reg_expect(ADDR_WAVE_COUNT, 32'h0, "core reset");
          reg_expect(ADDR_FLUSH_COUNT, 32'h0, "core reset");
          reg_expect(ADDR_TIMEOUT, 40, "core reset");
        end
      join
      if (round == 3) begin
        run_cycles(CORE_RESET_DELAY + 8);
        check_reset_values_core("core reset idle");
        random_traffic(16, 1, 16, 10);
      end
      baseline = batches_accepted;
      run_cycles(220);
      expect_progress(baseline, "core_reset");
    end
    drain("core_reset", 2);
  endtask

  // Read the core-owned registers after a core reset
  task automatic check_reset_values_core(input string label);
    reg_expect(ADDR_STATUS, status_value(SLOTS, 0, 1'b0), label);
    reg_expect(ADDR_RECORD_COUNT, 32'h0, label);
    reg_expect(ADDR_WAVE_COUNT, 32'h0, label);
    reg_expect(ADDR_FLUSH_COUNT, 32'h0, label);
    reg_expect(ADDR_BATCH_AGE, 12, label);
  endtask

  task automatic test_se_reset();
    longint baseline [PORTS];
    mixed_periods();
    set_timers(10, 30);
    random_traffic(16, 1, 16, 10);
    run_cycles(200);
    for (int round = 0; round < 18; round++) begin
      int p;
      int length;
      p = round < 10 ? 0 : round - 10;
      if (round == 5)
        se_period[0] = 4.0;
      length = round == 9 ? SE_RESET_MIN + 9 : SE_RESET_MIN;
      $display("se_reset: round %0d, port %0d at se_clk %0.2f ns, %0d cycles", round, p, se_period[p], length);
      wait_accept(p);
      #((round % 10) * 0.625 * se_period[p] + 0.013);
      se_reset(p, length);
      baseline = batches_accepted;
      run_cycles(p == 0 ? 90 : 60);
      expect_progress(baseline, "se_reset");
    end
    $display("se_reset: all ports together");
    fork
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          se_reset(port, SE_RESET_MIN);
        join_none
      run_cycles(40);
    join
    run_cycles(100);
    drain("se_reset", 2);
  endtask

  // Wait for a batch transfer on a port
  task automatic wait_accept(input int p);
    longint baseline;
    int edges;
    baseline = batches_accepted[p];
    edges = 0;
    while (batches_accepted[p] == baseline && edges < 400) begin
      @(posedge se_clk[p]);
      edges++;
    end
  endtask

  // Registers: map, masks, strobes, read-only and unmapped addresses
  task automatic register_map();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h104, 12'h40C, 12'h800, 12'hFFC};
    $display("cfg_reset: register map, masks and strobes");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    reg_write(ADDR_BATCH_AGE, 32'hFFFF_FFFF);
    reg_read(ADDR_CONTROL, data);
    reg_read(ADDR_TIMEOUT, data);
    reg_read(ADDR_BATCH_AGE, data);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_TIMEOUT, 32'h0);
    reg_write(ADDR_BATCH_AGE, 32'h0);
    reg_read(ADDR_CONTROL, data);
    reg_read(ADDR_TIMEOUT, data);
    reg_read(ADDR_BATCH_AGE, data);
    reg_write(ADDR_TIMEOUT, 32'h1234_5678, 4'b0001);
    reg_read(ADDR_TIMEOUT, data);
    reg_write(ADDR_TIMEOUT, 32'h9ABC_DEF0, 4'b0010);
    reg_read(ADDR_TIMEOUT, data);
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    reg_read(ADDR_TIMEOUT, data);
    reg_write(ADDR_BATCH_AGE, 32'h0000_00A5, 4'b0000);
    reg_write(ADDR_BATCH_AGE, 32'h0000_005A, 4'b1110);
    reg_read(ADDR_BATCH_AGE, data);
    reg_write(ADDR_BATCH_AGE, 32'h0000_00C3, 4'b0001);
    reg_read(ADDR_BATCH_AGE, data);
    reg_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    reg_read(ADDR_CONTROL, data);
    reg_write(ADDR_CONTROL, 32'h0000_0001, 4'b0001);
    reg_read(ADDR_CONTROL, data);

    $display("cfg_reset: address bits 1:0 ignored");
    reg_write(12'h005, 32'h0000_0321);
    reg_read(12'h006, data);
    reg_read(12'h007, data);
    reg_read(12'h00B, data);
    reg_expect(12'h00E, status_value(SLOTS, 0, 1'b0), "status alias");

    $display("cfg_reset: read-only writes ignored, unmapped addresses refused");
    for (int address = 12; address <= 24; address += 4)
      reg_write(12'(address), 32'hFFFF_FFFF);
    check_idle("read-only writes");
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_read(unmapped[k], data);
    end
    reg_read(ADDR_CONTROL, data);
    reg_read(ADDR_TIMEOUT, data);
    reg_read(ADDR_BATCH_AGE, data);

    $display("cfg_reset: read and write of one register on one edge");
    for (int address = 0; address <= 8; address += 4) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [1:0] write_response;
      logic [1:0] read_response;
      realtime write_time;
      old_value = regs.read(12'(address));
      new_value = $urandom;
      void'(regs.write(12'(address), new_value, 4'hF));
      fork
        axi_write(12'(address), new_value, 4'hF, 0, write_response);
        axi_read(12'(address), 0, data, read_response);
      join
      if (data != old_value || read_response != RESP_OKAY || write_response != RESP_OKAY)
        fail($sformatf("read of %h on the edge of its write returned %h, expected the old value %h", address, data, old_value));
      reg_read(12'(address), data);
    end
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    real latency;
    int edges;
    bit accepted;
    mixed_periods();
    register_map();
    reg_write(ADDR_CONTROL, 32'h1);
    set_timers(8, 24);
    drain("registers");

    $display("cfg_reset: cfg reset during pending responses, in mid-traffic");
    random_traffic(12, 1, 16, 20);
    for (int round = 0; round < 4; round++) begin
      logic [1:0] response;
      set_timers(255, 16'hFFFF);

      // leave a write and a read response pending
      axi_drive_point();
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_awaddr = ADDR_BATCH_AGE;
      axi_wdata = 32'h77;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = ADDR_TIMEOUT;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      @(posedge cfg_clk);
      @(negedge core_clk);
      axi_awaddr = ADDR_TIMEOUT;
      axi_wdata = 32'h0000_0055;
      axi_araddr = ADDR_CONTROL;
      #(0.23 * round);
      cfg_reset(CFG_RESET_MIN);

      // offer a write and a read of TIMEOUT across the release
      axi_araddr = ADDR_TIMEOUT;
      edges = 0;
      accepted = 1'b0;
      while (!accepted && edges < 8) begin
        @(posedge cfg_clk);
        edges++;
        accepted = axi_arready && axi_awready;
      end
      if (!accepted || edges > SYNC_STAGES + 1 + ACCEPT_EDGES)
        fail($sformatf("access offered across the cfg reset release accepted on edge %0d", edges));
      @(negedge core_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      @(posedge cfg_clk);
      if (!(axi_bvalid && axi_rvalid) || axi_rdata != RESET_TIMEOUT || axi_bresp != RESP_OKAY)
        fail($sformatf("first access after the cfg reset: read %h, expected %h", axi_rdata, RESET_TIMEOUT));
      @(negedge core_clk);
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      void'(regs.write(ADDR_TIMEOUT, 32'h55, 4'hF));
      last_setting_time = $realtime + SETTING_DELAY * core_period;
      reg_read(ADDR_CONTROL, data);
      reg_read(ADDR_BATCH_AGE, data);
      reg_read(ADDR_TIMEOUT, data);
      if (round == 3)
        reg_write(ADDR_TIMEOUT, RESET_TIMEOUT);
      run_cycles(150);
    end
    drain("cfg_reset", 2);

    $display("cfg_reset: the core logic runs on with the reset values");
    set_timers(255, 16'hFFFF);
    run_cycles(10);
    cfg_reset(CFG_RESET_MIN);
    run_cycles(2 * (SYNC_STAGES + 2));
    lone_record(0, node_pool[30], 600, latency);
    $display("cfg_reset: lone record launched after %0.1f cycles", latency);
    if (latency <= real'(RESET_BATCH_AGE + RESET_TIMEOUT) || latency > real'(regs.drain_bound()))
      fail($sformatf("after a cfg reset a lone record launched after %0.1f cycles, the reset values give %0d to %0d",
                     latency, RESET_BATCH_AGE + RESET_TIMEOUT, regs.drain_bound()));
    drain("cfg_reset values");
  endtask

  task automatic test_reset_all();
    mixed_periods();
    set_timers(6, 20);
    for (int round = 0; round < 12; round++) begin
      int kind;
      int p;
      kind = round % 6;
      p = $urandom_range(0, PORTS - 1);
      random_traffic(20, 0, 16, $urandom_range(0, 40));
      run_cycles($urandom_range(20, 120));
      #($urandom_range(0, 999) / 1000.0 * core_period);
      case (kind)
        0: begin
          $display("reset_all: round %0d, every reset together at its minimum length", round);
          fork
            core_reset(CORE_RESET_MIN);
            cfg_reset(CFG_RESET_MIN);
            for (int q = 0; q < PORTS; q++)
              fork
                automatic int port = q;
                se_reset(port, SE_RESET_MIN);
              join_none
          join
          set_timers(6, 20);
        end
        1: begin
          $display("reset_all: round %0d, core reset alone", round);
          core_reset(CORE_RESET_MIN);
        end
        2: begin
          $display("reset_all: round %0d, se reset of port %0d alone", round, p);
          se_reset(p, SE_RESET_MIN);
        end
        3: begin
          $display("reset_all: round %0d, cfg reset alone", round);
          cfg_reset(CFG_RESET_MIN);
          run_cycles(2 * (SYNC_STAGES + 2));
          set_timers(6, 20);
        end
        4: begin
          $display("reset_all: round %0d, core reset and se reset of port %0d", round, p);
          fork
            core_reset(CORE_RESET_MIN);
            se_reset(p, SE_RESET_MIN);
          join
        end
        default: begin
          $display("reset_all: round %0d, se resets of ports %0d and %0d", round, p, (p + 3) % PORTS);
          fork
            se_reset(p, SE_RESET_MIN);
            se_reset((p + 3) % PORTS, SE_RESET_MIN + 1);
          join
        end
      endcase
      run_cycles(CORE_RESET_DELAY + 60);
    end
    drain("reset_all", 2);
  endtask

  task automatic test_random();
    mixed_periods();
    for (int round = 0; round < 8; round++) begin
      int nodes;
      nodes = $urandom_range(1, 40);
      $display("random: round %0d, %0d nodes", round, nodes);
      for (int p = 0; p < PORTS; p++) begin
        se_period[p] = $urandom_range(800, 4000) / 1000.0;
        set_traffic(p, $urandom_range(0, 3) != 0, $urandom_range(0, 8), $urandom_range(8, 16), $urandom_range(0, 1),
                    $urandom_range(0, 60), $urandom_range(0, 20), nodes, $urandom_range(0, 1));
      end
      set_timers($urandom_range(0, 40), $urandom_range(0, 120));
      random_ready = 1'b1;
      ready_percent = $urandom_range(30, 100);
      run_cycles(500);
    end
    hold_ready(1'b1);
    drain("random", 1);
  endtask

  // Stop every functional clock low
  task automatic park_clocks();
    clocks_parked = 1'b1;
    wait (core_parked);
    for (int p = 0; p < PORTS; p++)
      wait (se_parked[p]);
  endtask

  // Park the functional clocks and clock every domain from scan_clk for a number of cycles
  task automatic scan_clocking(input int cycles);
    park_clocks();
    test_mode = 1'b1;
    repeat (cycles) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    #(SCAN_PERIOD_NS / 2.0);
    test_mode = 1'b0;
    clocks_parked = 1'b0;
  endtask

  // Shift random data with the functional clocks parked, and leave them parked for the resets
  task automatic scan_shift(input int cycles, input bit ready_random);
    park_clocks();
    random_ready = 1'b0;
    test_mode = 1'b1;
    repeat (cycles) begin
      scan_en = $urandom_range(0, 7) != 0;
      scan_in = SCAN_CHAINS'({$urandom, $urandom});
      launch_ready = ready_random ? 1'($urandom) : 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    #(SCAN_PERIOD_NS / 2.0);
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
  endtask

  // Tell whether an index is a record that was launched earlier in the run
  function automatic bit launched_before(logic [15:0] index);
    return scoreboard.history_launches[record_port(index)][int'(index[12:0])] > 0;
  endfunction

  // Check a wave whose last seven records reached the launch buffer in test mode
  task automatic check_test_mode_wave(input int p, input logic [11:0] node, input int filled, input int first);
    captured_t wave;
    int found;
    found = -1;
    foreach (captured[w])
      if (captured[w].node == node)
        found = w;
    if (found < 0) begin
      fail($sformatf("no wave of node %h launched after test mode", node));
      return;
    end
    wave = captured[found];
    if (wave.count != filled + 7)
      fail($sformatf("wave of node %h after test mode has count %0d, expected %0d", node, wave.count, filled + 7));
    for (int lane = 0; lane < filled + 7; lane++) begin
      logic [15:0] index;
      logic [15:0] record;
      index = wave.index[16*lane +: 16];
      record = record_index(p, first + lane);
      if (lane < filled && index != record)
        fail($sformatf("node %h lane %0d, written before test mode, reads %h after it, expected %h", node, lane, index, record));
      else if (lane >= filled && index == record)
        fail($sformatf("node %h lane %0d holds record %h, which reached the launch buffer while test_mode was high",
                       node, lane, index));
      else if (lane >= filled && !launched_before(index))
        fail($sformatf("node %h lane %0d holds %h, which is not a record launched earlier from a wave slot", node, lane, index));
    end
    if (wave.index >> (16 * (filled + 7)) != '0)
      fail($sformatf("wave of node %h after test mode has records above its count", node));
    $display("test_mode: node %h, count %0d, lanes %0d to %0d checked against the slot's old records", node, wave.count,
             filled, filled + 6);
  endtask

  task automatic test_test_mode();
    logic [31:0] status;
    int polls;
    int filled [4] = '{0, 8, 16, 24};
    int first [4];
    longint waves;
    mixed_periods();
    set_timers(16, 64);
    reg_write(ADDR_CONTROL, 32'h0);

    // Fill every slot with a full wave once, so that a stale lane holds an old record and never a new one
    $display("test_mode: launch_ready low until the slot pool is empty, timeouts off");
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1'b1, 16, 16, 1'b0, 0, 2 * p, 2);
    hold_ready(1'b0);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[7:0] != 0 && polls < 300);
    if (status[7:0] != 0)
      fail($sformatf("slot pool not empty after %0d polls, STATUS %h", polls, status));
    hold_ready(1'b1);
    run_cycles(200);
    drain("test_mode fill", 8);

    $display("test_mode: waves of four nodes filled to 0, 8, 16 and 24 records, timeouts off");
    reg_write(ADDR_CONTROL, 32'h0);
    set_timers(1, 8);
    for (int p = 0; p < 4; p++) begin
      first[p] = scoreboard.next_serial[p];
      for (int sent = 0; sent < filled[p]; sent += 8)
        send(p, node_pool[60 + p], 16'h00FF);
    end
    for (int p = 0; p < 4; p++)
      wait_sent(p);
    run_cycles(40);

    $display("test_mode: seven more records of each node held in partitions 0 to 3 by BATCH_AGE");
    reg_write(ADDR_BATCH_AGE, 100);
    for (int p = 0; p < 4; p++)
      send(p, node_pool[60 + p], 16'h007F);
    for (int p = 0; p < 4; p++)
      wait_sent(p);
    run_cycles(20);

    // The held beats age out and reach the launch buffer while scan_clk runs
    $display("test_mode: functional clocks parked, scan_clk running every domain for %0d cycles", SCAN_CYCLES);
    scan_clocking(SCAN_CYCLES);

    $display("test_mode: functional mode again, flushing the four waves");
    captured.delete();
    capture_waves = 1'b1;
    waves = launched_waves;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_waves(waves + 4, 200, "test_mode flush");
    run_cycles(20);
    capture_waves = 1'b0;
    if (captured.size() != 4)
      fail($sformatf("%0d waves launched after test mode, expected 4", captured.size()));

    // The SRAM enables are held low in test mode, so each count takes in the held records while their
    // lanes keep the records of the slot's earlier wave.
    for (int p = 0; p < 4; p++)
      check_test_mode_wave(p, node_pool[60 + p], filled[p], first[p]);

    $display("test_mode: core reset, then traffic on every port");
    core_reset(CORE_RESET_MIN);
    run_cycles(CORE_RESET_DELAY + 8);
    set_timers(8, 24);
    random_traffic(16, 1, 16, 20);
    run_cycles(300);
    drain("test_mode", 2);
  endtask

  task automatic test_scan_shift();
    mixed_periods();
    for (int round = 0; round < 2; round++) begin
      int traffic_cycles;
      int shift_cycles;
      string ready_drive;
      traffic_cycles = $urandom_range(300, 1500);
      shift_cycles = $urandom_range(50, 300);
      ready_drive = "at random";
      if (round == 1)
        ready_drive = "low";
      $display("scan_shift: round %0d, traffic for %0d core cycles, then %0d scan_clk cycles with launch_ready %s",
               round, traffic_cycles, shift_cycles, ready_drive);
      set_timers(8, 24);
      random_traffic(16, 1, 16, 20);
      hold_ready(1'b1);
      run_cycles(traffic_cycles);
      stop_traffic();
      scan_shift(shift_cycles, round == 0);

      // Reset as at power-up
      $display("scan_shift: every reset asserted for %0d core cycles with launch_ready high", CORE_RESET_MIN);
      launch_ready = 1'b1;
      power_up();
      check_reset_values("scan_shift reset values");

      $display("scan_shift: traffic on every port after the resets");
      set_timers(8, 24);
      random_traffic(16, 1, 16, 20);
      run_cycles(300);
      drain("scan_shift", 2);
    end
  endtask

  // main

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    bit seen [4096];
    scoreboard = new();
    regs = new();

    // Set every bench variable, as runs may start from random values
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    launch_ready = 1'b0;
    random_ready = 1'b0;
    ready_percent = 100;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    core_phase = 1;
    core_edges_since_assert = 0;
    core_edges_since_release = 0;
    core_release_time = 0.0;
    cfg_phase = 1;
    cfg_edges_since_assert = 0;
    cfg_edges_since_release = 0;
    reset_group = 0;
    core_started = 1'b0;
    held_valid = 1'b0;
    held_node = '0;
    held_count = '0;
    held_index = '0;
    launched_records = 0;
    launched_waves = 0;
    last_launch_time = 0.0;
    last_accept_time = 0.0;
    last_setting_time = 0.0;
    response_time = 0.0;
    log_waves = 1'b0;
    capture_waves = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_held = 1'b0;
    read_held = 1'b0;
    held_bresp = '0;
    held_rresp = '0;
    held_rdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      se_period[p] = 1.0;
      batch_valid[p] = 1'b0;
      batch_node[p] = '0;
      batch_mask[p] = '0;
      batch_lanes[p] = '0;
      traffic_on[p] = 1'b0;
      lanes_min[p] = 1;
      lanes_max[p] = 16;
      lanes_scattered[p] = 1'b0;
      idle_percent[p] = 0;
      pool_base[p] = 0;
      pool_size[p] = 1;
      pool_sequential[p] = 1'b0;
      pool_next[p] = 0;
      offer_taken[p] = 1'b0;
      offer_scripted[p] = 1'b0;
      batches_accepted[p] = 0;
      port_accept_time[p] = 0.0;
      accept_group[p] = -1;
      every_edge[p] = 1'b0;
      se_phase[p] = 1;
      se_edges_since_assert[p] = 0;
      se_edges_since_release[p] = 0;
      se_edges_since_core_assert[p] = 0;
      rise_deadline[p] = 0.0;
    end

    // Draw distinct nodes, with both extreme values among them
    foreach (seen[node])
      seen[node] = 1'b0;
    node_pool[0] = 12'hFFF;
    node_pool[1] = 12'h000;
    seen[12'hFFF] = 1'b1;
    seen[12'h000] = 1'b1;
    for (int entry = 2; entry < 256; entry++) begin
      logic [11:0] node;
      do
        node = 12'($urandom);
      while (seen[node]);
      seen[node] = 1'b1;
      node_pool[entry] = node;
    end

    started = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("wlp_tb: test %s", test_name);
    mixed_periods();
    power_up();
    $display("%s: reset done at %0.1f ns", test_name, $realtime);
    check_reset_values("reset values");

    case (test_name)
      "workload": test_workload();
      "single_port": test_single_port();
      "se_ratio": test_se_ratio();
      "backpressure": test_backpressure();
      "contexts": test_contexts();
      "timeout": test_timeout();
      "core_reset": test_core_reset();
      "se_reset": test_se_reset();
      "cfg_reset": test_cfg_reset();
      "reset_all": test_reset_all();
      "random": test_random();
      // The shift rounds go with this run, as the sign-off bench takes twelve runs at most
      "test_mode": begin
        test_test_mode();
        test_scan_shift();
      end
      "scan_shift": test_scan_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
