// Lane compaction
module wlp_compact
  import wlp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    advance,
  input  logic                                    in_valid,
  input  logic [BATCH_BITS-1:0]                   in_data,
  output logic                                    out_valid,
  output logic [NODE_WIDTH-1:0]                   out_node,
  output logic [BEAT_COUNT_WIDTH:0]               out_count,
  output logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] out_index
);

  localparam int LEVELS = 4;
  localparam int COUNT_WIDTH = BEAT_COUNT_WIDTH + 1;
  localparam int SHIFT_WIDTH = LEVELS;
  localparam int SUM_WIDTH = LEVELS + 1;
  localparam int INDEX_BITS = BATCH_LANES * INDEX_WIDTH;

  logic [NODE_WIDTH-1:0]                   in_node;
  logic [BATCH_LANES-1:0]                  in_mask;
  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] in_index;

  logic [BATCH_LANES-1:0][SUM_WIDTH-1:0]   gap_sum;
  logic [BATCH_LANES-1:0][SHIFT_WIDTH-1:0] lane_shift;

  logic                                    stage_valid;
  logic [NODE_WIDTH-1:0]                   stage_node;
  logic [BATCH_LANES-1:0]                  stage_mask;
  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] stage_index;
  logic [BATCH_LANES-1:0][SHIFT_WIDTH-1:0] stage_shift;
  logic [SUM_WIDTH-1:0]                    stage_gaps;

  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] dense_index;

  // Split the FIFO word
  assign in_node = in_data[BATCH_BITS-1 -: NODE_WIDTH];
  assign in_mask = in_data[INDEX_BITS +: BATCH_LANES];
  assign in_index = in_data[INDEX_BITS-1:0];

  // Count empty lanes at and below each lane, in a log-depth scan
  always_comb begin
    logic [BATCH_LANES-1:0][SUM_WIDTH-1:0] partial;
    for (int lane = 0; lane < BATCH_LANES; lane++)
      gap_sum[lane] = SUM_WIDTH'(!in_mask[lane]);
    for (int level = 0; level < LEVELS; level++) begin
      partial = gap_sum;
      for (int lane = 0; lane < BATCH_LANES; lane++)
        if (lane >= (1 << level))
          gap_sum[lane] = partial[lane] + partial[lane-(1<<level)];
    end
  end

  // Shift each lane down by the empty lanes below it
  always_comb begin
    lane_shift[0] = '0;
    for (int lane = 1; lane < BATCH_LANES; lane++)
      lane_shift[lane] = SHIFT_WIDTH'(gap_sum[lane-1]);
  end

  // Register stage 1 and drop empty batches
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else if (advance)
      stage_valid <= in_valid & |in_mask;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_node <= in_node;
      stage_mask <= in_mask;
      stage_index <= in_index;
      stage_shift <= lane_shift;
      stage_gaps <= gap_sum[BATCH_LANES-1];
    end
  end

  // Move lanes down by 1, 2, 4 and 8 in turn. Taking the shift bits from the lowest up keeps
  // every lane clear of the others, so each level is one 2:1 mux per lane.
  always_comb begin
    logic [BATCH_LANES-1:0]                  live;
    logic [BATCH_LANES-1:0][SHIFT_WIDTH-1:0] shift;
    logic [BATCH_LANES-1:0]                  live_next;
    logic [BATCH_LANES-1:0][SHIFT_WIDTH-1:0] shift_next;
    logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] index_next;
    logic [SHIFT_WIDTH-1:0]                  own_shift;
    logic [SHIFT_WIDTH-1:0]                  upper_shift;
    logic                                    move;
    live = stage_mask;
    shift = stage_shift;
    dense_index = stage_index;
    for (int level = 0; level < LEVELS; level++) begin
      for (int lane = 0; lane < BATCH_LANES; lane++) begin
        own_shift = shift[lane];
        move = 1'b0;
        shift_next[lane] = own_shift;
        index_next[lane] = dense_index[lane];
        if (lane + (1 << level) < BATCH_LANES) begin
          upper_shift = shift[lane+(1<<level)];
          move = live[lane+(1<<level)] && upper_shift[level];
          if (move) begin
            shift_next[lane] = upper_shift;
            index_next[lane] = dense_index[lane+(1<<level)];
          end
        end
        live_next[lane] = move || (live[lane] && !own_shift[level]);
      end
      live = live_next;
      shift = shift_next;
      dense_index = index_next;
    end
  end

  // Register stage 2
  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= stage_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_node <= stage_node;
      out_count <= COUNT_WIDTH'(BATCH_LANES) - COUNT_WIDTH'(stage_gaps);
      out_index <= dense_index;
    end
  end

endmodule
