// Record-batch input stage
module wlp_batch_in
  import wlp_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               core_reset_n,
  input  logic                               core_running,
  input  logic                               write_open,
  input  logic                               write_room,
  input  logic                               batch_valid,
  output logic                               batch_ready,
  input  logic [NODE_WIDTH-1:0]              batch_node_id,
  input  logic [BATCH_LANES-1:0]             batch_lane_mask,
  input  logic [BATCH_LANES*INDEX_WIDTH-1:0] batch_index,
  output logic                               write_valid,
  output logic [BATCH_BITS-1:0]              write_data
);

  logic running_sync;

  // Bring the core running flag into se_clk
  wlp_sync u_running_sync (
    .clk      (clk),
    .async_in (core_running),
    .sync_out (running_sync)
  );

  // Open the port for the next edge
  always_ff @(posedge clk) begin
    if (!reset_n)
      batch_ready <= 1'b0;
    else
      batch_ready <= core_reset_n & running_sync & write_open & write_room;
  end

  // Capture the handshake
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= batch_valid & batch_ready;
  end

  // Capture the batch on every edge
  always_ff @(posedge clk) begin
    write_data <= {batch_node_id, batch_lane_mask, batch_index};
  end

endmodule
