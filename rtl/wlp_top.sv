// Donousa-WLP top
module wlp_top
  import wlp_pkg::*;
#(
  parameter int NODE_CONTEXTS = 16
) (
  input  logic                                batch0_valid,
  output logic                                batch0_ready,
  input  logic [NODE_WIDTH-1:0]               batch0_node_id,
  input  logic [BATCH_LANES-1:0]              batch0_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch0_index,

  input  logic                                batch1_valid,
  output logic                                batch1_ready,
  input  logic [NODE_WIDTH-1:0]               batch1_node_id,
  input  logic [BATCH_LANES-1:0]              batch1_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch1_index,

  input  logic                                batch2_valid,
  output logic                                batch2_ready,
  input  logic [NODE_WIDTH-1:0]               batch2_node_id,
  input  logic [BATCH_LANES-1:0]              batch2_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch2_index,

  input  logic                                batch3_valid,
  output logic                                batch3_ready,
  input  logic [NODE_WIDTH-1:0]               batch3_node_id,
  input  logic [BATCH_LANES-1:0]              batch3_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch3_index,

  input  logic                                batch4_valid,
  output logic                                batch4_ready,
  input  logic [NODE_WIDTH-1:0]               batch4_node_id,
  input  logic [BATCH_LANES-1:0]              batch4_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch4_index,

  input  logic                                batch5_valid,
  output logic                                batch5_ready,
  input  logic [NODE_WIDTH-1:0]               batch5_node_id,
  input  logic [BATCH_LANES-1:0]              batch5_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch5_index,

  input  logic                                batch6_valid,
  output logic                                batch6_ready,
  input  logic [NODE_WIDTH-1:0]               batch6_node_id,
  input  logic [BATCH_LANES-1:0]              batch6_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch6_index,

  input  logic                                batch7_valid,
  output logic                                batch7_ready,
  input  logic [NODE_WIDTH-1:0]               batch7_node_id,
  input  logic [BATCH_LANES-1:0]              batch7_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0]  batch7_index,

  output logic                                launch_valid,
  input  logic                                launch_ready,
  output logic [NODE_WIDTH-1:0]               launch_node_id,
  output logic [WAVE_COUNT_WIDTH-1:0]         launch_count,
  output logic [WAVE_LANES*INDEX_WIDTH-1:0]   launch_index,

  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  input  logic [11:0]                         axi_awaddr,
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  input  logic [31:0]                         axi_wdata,
  input  logic [3:0]                          axi_wstrb,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  output logic [1:0]                          axi_bresp,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  input  logic [11:0]                         axi_araddr,
  output logic                                axi_rvalid,
  input  logic                                axi_rready,
  output logic [31:0]                         axi_rdata,
  output logic [1:0]                          axi_rresp,

  input  logic                                core_clk,
  input  logic                                cfg_clk,
  input  logic [PORTS-1:0]                    se_clk,
  input  logic                                scan_clk,
  input  logic                                core_rst_n,
  input  logic                                cfg_rst_n,
  input  logic [PORTS-1:0]                    se_rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  // The top chains are stitched after placement, so their scan_in bits have no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  logic                                          core_clock;
  logic                                          cfg_clock;
  logic                                          core_port_rst_n;
  logic                                          core_logic_rst_n;
  logic                                          cfg_logic_rst_n;
  logic [BATCH_AGE_WIDTH-1:0]                    ctl_batch_age;
  logic                                          timeout_enable;
  logic [TIMEOUT_WIDTH-1:0]                      timeout;

  logic [PORTS-1:0]                              beat_valid;
  logic [PORTS-1:0]                              beat_ready;
  logic [PORTS-1:0][NODE_WIDTH-1:0]              beat_node_id;
  logic [PORTS-1:0][BEAT_COUNT_WIDTH-1:0]        beat_count;
  logic [PORTS-1:0][BEAT_LANES*INDEX_WIDTH-1:0]  beat_index;

  logic                                          a_valid;
  logic [NODE_WIDTH-1:0]                         a_node_id;
  logic [BEAT_COUNT_WIDTH-1:0]                   a_count;
  logic [BEAT_LANES*INDEX_WIDTH-1:0]             a_index;
  logic                                          b_valid;
  logic                                          c_valid;
  logic                                          take;
  logic [WAVE_LANES-1:0]                         fill;
  logic [BANKS-1:0]                              fresh;
  logic [BEAT_LANES-1:0]                         lane_enable;
  logic [BEAT_LANES*INDEX_WIDTH-1:0]             lanes;
  logic [SLOT_WIDTH-1:0]                         slot;
  logic [NODE_CONTEXTS-1:0]                      flush_request;
  logic [NODE_CONTEXTS-1:0]                      context_open;
  logic [NODE_CONTEXTS-1:0]                      busy;
  logic [NODE_CONTEXTS-1:0]                      restart;
  logic [5:0]                                    open_count;

  logic [SLOT_WIDTH-1:0]                         next_slot;
  logic [SLOT_WIDTH:0]                           free_slots;
  logic                                          return_valid;
  logic [SLOT_WIDTH-1:0]                         return_slot;

  logic [BANKS-1:0]                              bank_write;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]              bank_slot;
  logic [BANKS-1:0][BANK_LANES-1:0]              bank_mask;
  logic [BANKS-1:0][BANK_BITS-1:0]               bank_data;
  logic                                          read_enable;
  logic [SLOT_WIDTH-1:0]                         read_slot;
  logic [BANKS-1:0][BANK_BITS-1:0]               read_data;

  logic                                          push_valid;
  logic [SLOT_WIDTH-1:0]                         push_slot;
  logic [NODE_WIDTH-1:0]                         push_node_id;
  logic [WAVE_COUNT_WIDTH-1:0]                   push_count;
  logic                                          flushed;
  logic                                          head_valid;
  logic [SLOT_WIDTH-1:0]                         head_slot;
  logic [NODE_WIDTH-1:0]                         head_node_id;
  logic [WAVE_COUNT_WIDTH-1:0]                   head_count;
  logic                                          pop;
  logic                                          launched;
  logic [WAVE_COUNT_WIDTH-1:0]                   launched_count;

  // Clock roots
  wlp_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  wlp_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  // Resets
  wlp_core_reset u_core_reset (
    .clk        (core_clock),
    .test_mode  (test_mode),
    .raw_rst_n  (core_rst_n),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_logic_rst_n)
  );

  wlp_reset_sync u_cfg_reset (
    .clk       (cfg_clock),
    .test_mode (test_mode),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (cfg_logic_rst_n)
  );

  // Port partitions
  wlp_port u_port0 (
    .se_clk          (se_clk[0]),
    .se_rst_n        (se_rst_n[0]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch0_valid),
    .batch_ready     (batch0_ready),
    .batch_node_id   (batch0_node_id),
    .batch_lane_mask (batch0_lane_mask),
    .batch_index     (batch0_index),
    .beat_valid      (beat_valid[0]),
    .beat_ready      (beat_ready[0]),
    .beat_node_id    (beat_node_id[0]),
    .beat_count      (beat_count[0]),
    .beat_index      (beat_index[0]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  wlp_port u_port1 (
    .se_clk          (se_clk[1]),
    .se_rst_n        (se_rst_n[1]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch1_valid),
    .batch_ready     (batch1_ready),
    .batch_node_id   (batch1_node_id),
    .batch_lane_mask (batch1_lane_mask),
    .batch_index     (batch1_index),
    .beat_valid      (beat_valid[1]),
    .beat_ready      (beat_ready[1]),
    .beat_node_id    (beat_node_id[1]),
    .beat_count      (beat_count[1]),
    .beat_index      (beat_index[1]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  wlp_port u_port2 (
    .se_clk          (se_clk[2]),
    .se_rst_n        (se_rst_n[2]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch2_valid),
    .batch_ready     (batch2_ready),
    .batch_node_id   (batch2_node_id),
    .batch_lane_mask (batch2_lane_mask),
    .batch_index     (batch2_index),
    .beat_valid      (beat_valid[2]),
    .beat_ready      (beat_ready[2]),
    .beat_node_id    (beat_node_id[2]),
    .beat_count      (beat_count[2]),
    .beat_index      (beat_index[2]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  wlp_port u_port3 (
    .se_clk          (se_clk[3]),
    .se_rst_n        (se_rst_n[3]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch3_valid),
    .batch_ready     (batch3_ready),
    .batch_node_id   (batch3_node_id),
    .batch_lane_mask (batch3_lane_mask),
    .batch_index     (batch3_index),
    .beat_valid      (beat_valid[3]),
    .beat_ready      (beat_ready[3]),
    .beat_node_id    (beat_node_id[3]),
    .beat_count      (beat_count[3]),
    .beat_index      (beat_index[3]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  wlp_port u_port4 (
    .se_clk          (se_clk[4]),
    .se_rst_n        (se_rst_n[4]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch4_valid),
    .batch_ready     (batch4_ready),
    .batch_node_id   (batch4_node_id),
    .batch_lane_mask (batch4_lane_mask),
    .batch_index     (batch4_index),
    .beat_valid      (beat_valid[4]),
    .beat_ready      (beat_ready[4]),
    .beat_node_id    (beat_node_id[4]),
    .beat_count      (beat_count[4]),
    .beat_index      (beat_index[4]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  wlp_port u_port5 (
    .se_clk          (se_clk[5]),
    .se_rst_n        (se_rst_n[5]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch5_valid),
    .batch_ready     (batch5_ready),
    .batch_node_id   (batch5_node_id),
    .batch_lane_mask (batch5_lane_mask),
    .batch_index     (batch5_index),
    .beat_valid      (beat_valid[5]),
    .beat_ready      (beat_ready[5]),
    .beat_node_id    (beat_node_id[5]),
    .beat_count      (beat_count[5]),
    .beat_index      (beat_index[5]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  wlp_port u_port6 (
    .se_clk          (se_clk[6]),
    .se_rst_n        (se_rst_n[6]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch6_valid),
    .batch_ready     (batch6_ready),
    .batch_node_id   (batch6_node_id),
    .batch_lane_mask (batch6_lane_mask),
    .batch_index     (batch6_index),
    .beat_valid      (beat_valid[6]),
    .beat_ready      (beat_ready[6]),
    .beat_node_id    (beat_node_id[6]),
    .beat_count      (beat_count[6]),
    .beat_index      (beat_index[6]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  wlp_port u_port7 (
    .se_clk          (se_clk[7]),
    .se_rst_n        (se_rst_n[7]),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_port_rst_n),
    .batch_valid     (batch7_valid),
    .batch_ready     (batch7_ready),
    .batch_node_id   (batch7_node_id),
    .batch_lane_mask (batch7_lane_mask),
    .batch_index     (batch7_index),
    .beat_valid      (beat_valid[7]),
    .beat_ready      (beat_ready[7]),
    .beat_node_id    (beat_node_id[7]),
    .beat_count      (beat_count[7]),
    .beat_index      (beat_index[7]),
    .ctl_batch_age   (ctl_batch_age),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // Tie the top chain outputs until they are stitched
  assign scan_out[SCAN_CHAINS-1:PORTS*PORT_CHAINS] = '0;

  // Stage A
  wlp_arbiter u_arbiter (
    .clk          (core_clock),
    .rst_n        (core_logic_rst_n),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_node_id (beat_node_id),
    .beat_count   (beat_count),
    .beat_index   (beat_index),
    .free_slots   (free_slots),
    .b_valid      (b_valid),
    .c_valid      (c_valid),
    .a_valid      (a_valid),
    .a_node_id    (a_node_id),
    .a_count      (a_count),
    .a_index      (a_index)
  );

  // Stages B and C
  wlp_context #(
    .NODE_CONTEXTS (NODE_CONTEXTS)
  ) u_context (
    .clk           (core_clock),
    .rst_n         (core_logic_rst_n),
    .scan_en       (scan_en),
    .a_valid       (a_valid),
    .a_node_id     (a_node_id),
    .a_count       (a_count),
    .a_index       (a_index),
    .b_valid       (b_valid),
    .c_valid       (c_valid),
    .next_slot     (next_slot),
    .take          (take),
    .fill          (fill),
    .fresh         (fresh),
    .lane_enable   (lane_enable),
    .lanes         (lanes),
    .slot          (slot),
    .flush_request (flush_request),
    .context_open  (context_open),
    .busy          (busy),
    .restart       (restart),
    .open_count    (open_count),
    .push_valid    (push_valid),
    .push_slot     (push_slot),
    .push_node_id  (push_node_id),
    .push_count    (push_count),
    .flushed       (flushed)
  );

  wlp_crossbar u_crossbar (
    .fill        (fill),
    .lane_enable (lane_enable),
    .fresh       (fresh),
    .lanes       (lanes),
    .slot        (slot),
    .next_slot   (next_slot),
    .bank_write  (bank_write),
    .bank_slot   (bank_slot),
    .bank_mask   (bank_mask),
    .bank_data   (bank_data)
  );

  wlp_slot_pool u_slot_pool (
    .clk          (core_clock),
    .rst_n        (core_logic_rst_n),
    .take         (take),
    .return_valid (return_valid),
    .return_slot  (return_slot),
    .next_slot    (next_slot),
    .free_slots   (free_slots)
  );

  wlp_timeout #(
    .NODE_CONTEXTS (NODE_CONTEXTS)
  ) u_timeout (
    .clk            (core_clock),
    .rst_n          (core_logic_rst_n),
    .timeout_enable (timeout_enable),
    .timeout        (timeout),
    .context_open   (context_open),
    .busy           (busy),
    .restart        (restart),
    .flush_request  (flush_request)
  );

  wlp_launch_buffer u_launch_buffer (
    .clk         (core_clock),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bank_write  (bank_write),
    .bank_slot   (bank_slot),
    .bank_mask   (bank_mask),
    .bank_data   (bank_data),
    .read_enable (read_enable),
    .read_slot   (read_slot),
    .read_data   (read_data)
  );

  // Stage D
  wlp_ready_queue u_ready_queue (
    .clk          (core_clock),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_node_id (push_node_id),
    .push_count   (push_count),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_node_id (head_node_id),
    .head_count   (head_count)
  );

  // Stage E
  wlp_launcher u_launcher (
    .clk            (core_clock),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_node_id   (head_node_id),
    .head_count     (head_count),
    .pop            (pop),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_data      (read_data),
    .return_valid   (return_valid),
    .return_slot    (return_slot),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_node_id (launch_node_id),
    .launch_count   (launch_count),
    .launch_index   (launch_index),
    .launched       (launched),
    .launched_count (launched_count)
  );

  // Registers
  wlp_axi_regs u_axi_regs (
    .cfg_clk        (cfg_clock),
    .cfg_rst_n      (cfg_logic_rst_n),
    .core_clk       (core_clock),
    .core_rst_n     (core_logic_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .timeout_enable (timeout_enable),
    .timeout        (timeout),
    .ctl_batch_age  (ctl_batch_age),
    .free_slots     (free_slots),
    .open_contexts  (open_count),
    .launched       (launched),
    .launched_count (launched_count),
    .flushed        (flushed)
  );

  // Check the launch latency bound in simulation
  wlp_launch_check u_launch_check (
    .clk            (core_clock),
    .rst_n          (core_logic_rst_n),
    .test_mode      (test_mode),
    .bank_write     (bank_write),
    .bank_slot      (bank_slot),
    .push_valid     (push_valid),
    .push_slot      (push_slot),
    .push_node_id   (push_node_id),
    .push_count     (push_count),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_node_id (launch_node_id),
    .launch_count   (launch_count)
  );

endmodule
