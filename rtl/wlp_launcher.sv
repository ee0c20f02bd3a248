// Wave launcher
module wlp_launcher
  import wlp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                head_valid,
  input  logic [SLOT_WIDTH-1:0]               head_slot,
  input  logic [NODE_WIDTH-1:0]               head_node_id,
  input  logic [WAVE_COUNT_WIDTH-1:0]         head_count,
  output logic                                pop,

  output logic                                read_enable,
  output logic [SLOT_WIDTH-1:0]               read_slot,
  input  logic [WAVE_LANES*INDEX_WIDTH-1:0]   read_data,
  output logic                                return_valid,
  output logic [SLOT_WIDTH-1:0]               return_slot,

  output logic                                launch_valid,
  input  logic                                launch_ready,
  output logic [NODE_WIDTH-1:0]               launch_node_id,
  output logic [WAVE_COUNT_WIDTH-1:0]         launch_count,
  output logic [WAVE_LANES*INDEX_WIDTH-1:0]   launch_index,

  output logic                                launched,
  output logic [WAVE_COUNT_WIDTH-1:0]         launched_count
);

  logic                                read_pending;
  logic [NODE_WIDTH-1:0]               read_node_id;
  logic [WAVE_COUNT_WIDTH-1:0]         read_count;
  logic [WAVE_LANES-1:0]               read_lanes;
  logic [WAVE_LANES-1:0]               head_lanes;
  logic [WAVE_LANES-1:0]               read_take;
  logic [WAVE_LANES-1:0]               skid_take;
  logic [WAVE_LANES*INDEX_WIDTH-1:0]   launch_wave;
  logic                                skid_valid;
  logic [NODE_WIDTH-1:0]               skid_node_id;
  logic [WAVE_COUNT_WIDTH-1:0]         skid_count;
  logic [WAVE_LANES-1:0]               skid_lanes;
  logic [WAVE_LANES*INDEX_WIDTH-1:0]   skid_index;
  logic                                launch_load;
  logic                                skid_load;
  logic                                read_clk;
  logic                                launch_tag;
  logic                                seen_valid;
  logic                                seen_tag;

  // Issue a read only when the data of the previous one is sure to be captured in this cycle.
  // The SRAM holds its output until the next read, so that data can wait there while the skid register is full.
  assign pop = head_valid & ~(read_pending & skid_valid);
  assign read_enable = pop;
  assign read_slot = head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) read_pending <= 1'b0;
    else read_pending <= pop | (read_pending & skid_valid);
  end

  // Mark the lanes below the count
  always_comb begin
    for (int lane = 0; lane < WAVE_LANES; lane++) begin
      head_lanes[lane] = head_count > WAVE_COUNT_WIDTH'(lane);
    end
  end

  wlp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    return_slot <= head_slot;
    read_node_id <= head_node_id;
    read_count <= head_count;
    read_lanes <= head_lanes;
  end

  // Return the slot once its data is captured in the launch or skid register
  assign return_valid = read_pending & ~skid_valid;

  // Load the launch register when it is empty or taken
  assign launch_load = ~launch_valid | launch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_tag <= 1'b0;
    end else if (launch_load) begin
      launch_valid <= skid_valid | read_pending;
      launch_tag <= ~launch_tag;
    end
  end

  // Take the skid register first, zeroing the lanes at and above the count on the way in
  assign read_take = read_lanes & {WAVE_LANES{~skid_valid}};
  assign skid_take = skid_lanes & {WAVE_LANES{skid_valid}};

  for (genvar lane = 0; lane < WAVE_LANES; lane++) begin : g_lane
    assign launch_wave[lane*INDEX_WIDTH +: INDEX_WIDTH] = (read_data[lane*INDEX_WIDTH +: INDEX_WIDTH] & {INDEX_WIDTH{read_take[lane]}})
                                                        | (skid_index[lane*INDEX_WIDTH +: INDEX_WIDTH] & {INDEX_WIDTH{skid_take[lane]}});
  end

  // Load enables rather than clock gates: launch_ready arrives late in the cycle, and a clock gate
  // needs its enable ahead of a clock edge that reaches it earlier than its registers' own
  always_ff @(posedge clk) begin
    if (launch_load) begin
      launch_node_id <= skid_valid ? skid_node_id : read_node_id;
      launch_count <= skid_valid ? skid_count : read_count;
      launch_index <= launch_wave;
    end
  end

  // Hold the read data in the skid register while the launch register is held
  always_ff @(posedge clk) begin
    if (!rst_n) skid_valid <= 1'b0;
    else if (launch_ready) skid_valid <= 1'b0;
    else if (read_pending & launch_valid) skid_valid <= 1'b1;
  end

  // The skid register follows the read data while it is empty and holds it once skid_valid is set,
  // which happens in the cycle that it loads. Its content counts only while skid_valid is set, so
  // launch_ready needs no part in its enable, and feeds only the launch register's.
  assign skid_load = ~skid_valid;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_node_id <= read_node_id;
      skid_count <= read_count;
      skid_lanes <= read_lanes;
      skid_index <= read_data;
    end
  end

  // Detect a transfer from the toggle bit, so that launch_ready feeds nothing but the launch enable and the skid flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_tag <= 1'b0;
    end else begin
      seen_valid <= launch_valid;
      seen_tag <= launch_tag;
    end
  end

  always_ff @(posedge clk) begin
    launched_count <= launch_count;
  end

  assign launched = seen_valid & (launch_tag ^ seen_tag);

endmodule
