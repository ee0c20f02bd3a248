// Port partition
module wlp_port
  import wlp_pkg::*;
(
  input  logic                               se_clk,
  input  logic                               se_rst_n,
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               core_sync_rst_n,
  input  logic                               batch_valid,
  output logic                               batch_ready,
  input  logic [NODE_WIDTH-1:0]              batch_node_id,
  input  logic [BATCH_LANES-1:0]             batch_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0] batch_index,
  output logic                               beat_valid,
  input  logic                               beat_ready,
  output logic [NODE_WIDTH-1:0]              beat_node_id,
  output logic [BEAT_COUNT_WIDTH-1:0]        beat_count,
  output logic [BEAT_LANES*INDEX_WIDTH-1:0]  beat_index,
  input  logic [BATCH_AGE_WIDTH-1:0]         ctl_batch_age,
  input  logic                               scan_clk,
  input  logic                               test_mode,
  input  logic                               scan_en,
  // The chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_CHAINS-1:0]             scan_out
);

  localparam int COUNT_WIDTH = BEAT_COUNT_WIDTH + 1;

  logic se_root_clk;
  logic se_reset_n;
  logic se_core_reset_n;
  logic core_reset_n;
  logic core_running;

  logic                  write_valid;
  logic [BATCH_BITS-1:0] write_data;
  logic                  write_open;
  logic                  write_room;

  logic                  read_valid;
  logic [BATCH_BITS-1:0] read_data;

  logic                                    group_valid;
  logic                                    group_ready;
  logic [NODE_WIDTH-1:0]                   group_node;
  logic [COUNT_WIDTH-1:0]                  group_count;
  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] group_index;

  logic                                   push_valid;
  logic                                   push_space;
  logic [NODE_WIDTH-1:0]                  push_node;
  logic [BEAT_COUNT_WIDTH-1:0]            push_count;
  logic [BEAT_LANES-1:0][INDEX_WIDTH-1:0] push_index;

  // Select the se clock root
  wlp_clock_mux u_se_clock_mux (
    .func_clk  (se_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (se_root_clk)
  );

  // Synchronize the se reset
  wlp_reset_sync u_se_reset_sync (
    .clk       (se_root_clk),
    .test_mode (test_mode),
    .raw_rst_n (se_rst_n),
    .rst_n     (se_reset_n)
  );

  // Carry the raw core reset into se_clk
  wlp_reset_sync u_core_reset_sync (
    .clk       (se_root_clk),
    .test_mode (test_mode),
    .raw_rst_n (core_rst_n),
    .rst_n     (se_core_reset_n)
  );

  // Register the delayed core reset once at the boundary
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_rst_n;
  end

  // Flag core logic out of reset
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      core_running <= 1'b0;
    else
      core_running <= 1'b1;
  end

  wlp_batch_in u_batch_in (
    .clk             (se_root_clk),
    .reset_n         (se_reset_n),
    .core_reset_n    (se_core_reset_n),
    .core_running    (core_running),
    .write_open      (write_open),
    .write_room      (write_room),
    .batch_valid     (batch_valid),
    .batch_ready     (batch_ready),
    .batch_node_id   (batch_node_id),
    .batch_lane_mask (batch_lane_mask),
    .batch_index     (batch_index),
    .write_valid     (write_valid),
    .write_data      (write_data)
  );

  wlp_async_fifo u_fifo (
    .write_clk     (se_root_clk),
    .write_reset_n (se_reset_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_open    (write_open),
    .write_room    (write_room),
    .read_clk      (core_clk),
    .read_reset_n  (core_reset_n),
    .read_ready    (group_ready),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  wlp_compact u_compact (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .advance   (group_ready),
    .in_valid  (read_valid),
    .in_data   (read_data),
    .out_valid (group_valid),
    .out_node  (group_node),
    .out_count (group_count),
    .out_index (group_index)
  );

  wlp_coalesce u_coalesce (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .batch_age   (ctl_batch_age),
    .group_valid (group_valid),
    .group_ready (group_ready),
    .group_node  (group_node),
    .group_count (group_count),
    .group_index (group_index),
    .push_valid  (push_valid),
    .push_space  (push_space),
    .push_node   (push_node),
    .push_count  (push_count),
    .push_index  (push_index)
  );

  wlp_beat_queue u_beat_queue (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .push_valid   (push_valid),
    .push_space   (push_space),
    .push_node    (push_node),
    .push_count   (push_count),
    .push_index   (push_index),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_node_id (beat_node_id),
    .beat_count   (beat_count),
    .beat_index   (beat_index)
  );

  // Tie off the chains until the flow stitches them
  assign scan_out = '0;

endmodule
