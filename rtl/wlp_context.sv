// Node contexts
module wlp_context
  import wlp_pkg::*;
#(
  parameter int NODE_CONTEXTS = 24
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   a_valid,
  input  logic [NODE_WIDTH-1:0]                  a_node_id,
  input  logic [BEAT_COUNT_WIDTH-1:0]            a_count,
  input  logic [BEAT_LANES*INDEX_WIDTH-1:0]      a_index,
  output logic                                   b_valid,
  output logic                                   c_valid,

  input  logic [SLOT_WIDTH-1:0]                  next_slot,
  output logic                                   take,

  output logic [WAVE_LANES-1:0]                  fill,
  output logic [BANKS-1:0]                       fresh,
  output logic [BEAT_LANES-1:0]                  lane_enable,
  output logic [BEAT_LANES*INDEX_WIDTH-1:0]      lanes,
  output logic [SLOT_WIDTH-1:0]                  slot,

  input  logic [NODE_CONTEXTS-1:0]               flush_request,
  output logic [NODE_CONTEXTS-1:0]               context_open,
  output logic [NODE_CONTEXTS-1:0]               busy,
  output logic [NODE_CONTEXTS-1:0]               restart,
  output logic [5:0]                             open_count,

  output logic                                   push_valid,
  output logic [SLOT_WIDTH-1:0]                  push_slot,
  output logic [NODE_WIDTH-1:0]                  push_node_id,
  output logic [WAVE_COUNT_WIDTH-1:0]            push_count,
  output logic                                   flushed
);

  // context table
  logic [NODE_CONTEXTS-1:0][NODE_WIDTH-1:0]      node_id;
  logic [NODE_CONTEXTS-1:0][SLOT_WIDTH-1:0]      wave_slot;
  logic [NODE_CONTEXTS-1:0][WAVE_LANES-1:0]      fill_position;
  logic [NODE_CONTEXTS-1:0][POSITION_WIDTH-1:0]  fill_count;
  logic [NODE_CONTEXTS-1:0][NODE_CONTEXTS-1:0]   older;

  // stage A
  logic [NODE_CONTEXTS-1:0]                      match;
  logic [BEAT_LANES-1:0]                         a_lane_enable;
  logic [BEAT_LANES-1:0]                         a_shift;

  // stage B
  logic [NODE_WIDTH-1:0]                         b_node_id;
  logic [BEAT_COUNT_WIDTH-1:0]                   b_count;
  logic [BEAT_LANES*INDEX_WIDTH-1:0]             b_index;
  logic [BEAT_LANES-1:0]                         b_lane_enable;
  logic [BEAT_LANES-1:0]                         b_shift;
  logic [NODE_CONTEXTS-1:0]                      b_match;
  logic                                          b_forward;
  logic [NODE_CONTEXTS-1:0]                      hit;
  logic [NODE_CONTEXTS-1:0]                      free;
  logic [NODE_CONTEXTS-1:0]                      free_pick;
  logic [NODE_CONTEXTS-1:0]                      candidates;
  logic [NODE_CONTEXTS-1:0]                      victim;
  logic [NODE_CONTEXTS-1:0]                      pick;
  logic                                          pick_open;
  logic                                          pick_evict;

  // stage C
  logic [NODE_WIDTH-1:0]                         c_node_id;
  logic [BEAT_COUNT_WIDTH-1:0]                   c_count;
  logic [BEAT_LANES-1:0]                         c_shift;
  logic [NODE_CONTEXTS-1:0]                      c_select;
  logic                                          c_open;
  logic                                          c_evict;
  logic [WAVE_LANES-1:0]                         fill_selected;
  logic [BEAT_LANES-1:0][WAVE_LANES-1:0]         rotated;
  logic [WAVE_LANES-1:0]                         fill_next;
  logic [POSITION_WIDTH-1:0]                     count_selected;
  logic                                          empty;
  logic [POSITION_WIDTH-1:0]                     count_next;
  logic [NODE_WIDTH-1:0]                         current_node_id;
  logic [POSITION_WIDTH-1:0]                     current_count;
  logic [BEAT_LANES-1:0]                         fill_tail;
  logic                                          complete;
  logic                                          wrap;
  logic                                          close;
  logic [SLOT_WIDTH-1:0]                         flush_slot;
  logic [NODE_WIDTH-1:0]                         flush_node_id;
  logic [POSITION_WIDTH-1:0]                     flush_count;
  logic                                          flush_block;
  logic                                          flush_go;
  logic [5:0]                                    open_total;

  // Compare the beat in A with the table as stage C leaves it
  always_comb begin
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      match[index] = (busy[index] ? c_node_id : node_id[index]) == a_node_id;
    end
  end

  // Decode the count into lane enables and a rotation
  always_comb begin
    for (int lane = 0; lane < BEAT_LANES; lane++) begin
      a_lane_enable[lane] = a_valid & (a_count > BEAT_COUNT_WIDTH'(lane));
      a_shift[lane] = a_count == BEAT_COUNT_WIDTH'(lane + 1);
    end
  end

  // Register stage B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_lane_enable <= '0;
    end else begin
      b_valid <= a_valid;
      b_lane_enable <= a_lane_enable;
    end
  end

  always_ff @(posedge clk) begin
    b_node_id <= a_node_id;
    b_count <= a_count;
    b_index <= a_index;
    b_shift <= a_shift;
    b_match <= match;
    b_forward <= b_valid & (b_node_id == a_node_id);
  end

  // Look up without the context that stage C is changing
  assign hit = b_match & context_open & ~busy;
  assign free = ~context_open & ~busy;
  assign free_pick = free & (~free + NODE_CONTEXTS'(1));

  // Choose the victim with the oldest record, away from C and from a pending flush
  assign candidates = context_open & ~busy & ~flush_request;

  always_comb begin
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      victim[index] = candidates[index] & (&(~candidates | older[index]));
    end
  end

  // Follow the beat in C, then a hit, then a free context, then the victim
  always_comb begin
    pick = victim;
    pick_open = 1'b1;
    pick_evict = 1'b1;
    if (b_forward) begin
      pick = busy;
      pick_open = 1'b0;
      pick_evict = 1'b0;
    end else if (|hit) begin
      pick = hit;
      pick_open = 1'b0;
      pick_evict = 1'b0;
    end else if (|free) begin
      pick = free_pick;
      pick_evict = 1'b0;
    end
  end

  // Register stage C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      busy <= '0;
      c_select <= '0;
      c_open <= 1'b0;
      c_evict <= 1'b0;
      lane_enable <= '0;
    end else begin
      c_valid <= b_valid;
      busy <= b_valid ? pick : '0;
      c_select <= (b_valid & ~pick_open) ? pick : '0;
      c_open <= b_valid & pick_open;
      c_evict <= b_valid & pick_evict;
      lane_enable <= b_lane_enable;
    end
  end

  always_ff @(posedge clk) begin
    c_node_id <= b_node_id;
    c_count <= b_count;
    c_shift <= b_shift;
    lanes <= b_index;
  end

  // Select the fill of the context in C, starting an opened context at position 0
  always_comb begin
    fill_selected = '0;
    count_selected = '0;
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      fill_selected = fill_selected | (fill_position[index] & {WAVE_LANES{c_select[index]}});
      count_selected = count_selected | (fill_count[index] & {POSITION_WIDTH{c_select[index]}});
    end
  end

  assign fill = {fill_selected[WAVE_LANES-1:1], fill_selected[0] | c_open};

  // Mark the banks written into the next free slot: every bank of an empty wave, and the banks below the fill position,
  // which only wrapped positions reach. Decoding them from the count keeps them off the one-hot fill's fan-out.
  assign empty = count_selected == '0;

  for (genvar bank = 0; bank < BANKS - 1; bank++) begin : g_fresh
    assign fresh[bank] = empty | (count_selected[POSITION_WIDTH-1:2] > (POSITION_WIDTH - 2)'(bank));
  end

  assign fresh[BANKS-1] = empty;

  // Select the slot, node and count that C may push
  always_comb begin
    slot = '0;
    current_node_id = '0;
    current_count = '0;
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      slot = slot | (wave_slot[index] & {SLOT_WIDTH{busy[index]}});
      current_node_id = current_node_id | (node_id[index] & {NODE_WIDTH{busy[index]}});
      current_count = current_count | (fill_count[index] & {POSITION_WIDTH{busy[index]}});
    end
  end

  // Detect a completed wave and positions that wrap into the next one
  for (genvar lane = 0; lane < BEAT_LANES; lane++) begin : g_tail
    assign fill_tail[lane] = fill[WAVE_LANES-1-lane];
  end

  assign complete = |(fill_tail & lane_enable);
  assign wrap = |(fill_tail[BEAT_LANES-2:0] & lane_enable[BEAT_LANES-1:1]);

  // Take a slot for every wave that starts in this cycle
  assign take = fill[0] | wrap;
  assign close = complete & ~wrap;
  assign restart = busy & {NODE_CONTEXTS{take}};

  // Rotate the fill by the count
  for (genvar shift = 0; shift < BEAT_LANES; shift++) begin : g_rotate
    assign rotated[shift] = {fill[WAVE_LANES-2-shift:0], fill[WAVE_LANES-1:WAVE_LANES-1-shift]};
  end

  always_comb begin
    fill_next = '0;
    for (int shift = 0; shift < BEAT_LANES; shift++) begin
      fill_next = fill_next | (rotated[shift] & {WAVE_LANES{c_shift[shift]}});
    end
  end

  assign count_next = count_selected + POSITION_WIDTH'(c_count);

  // Update the context in C, each on its own gated clock
  for (genvar index = 0; index < NODE_CONTEXTS; index++) begin : g_context
    logic                      context_clk;
    logic [NODE_WIDTH-1:0]     context_node_id;
    logic [WAVE_LANES-1:0]     context_position;
    logic [POSITION_WIDTH-1:0] context_count;

    wlp_clock_gate u_gate (
      .clk         (clk),
      .enable      (busy[index]),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      context_node_id <= c_node_id;
      context_position <= fill_next;
      context_count <= count_next;
    end

    assign node_id[index] = context_node_id;
    assign fill_position[index] = context_position;
    assign fill_count[index] = context_count;
  end

  // Move a context to the next free slot when a wave starts
  always_ff @(posedge clk) begin
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      if (restart[index]) wave_slot[index] <= next_slot;
    end
  end

  // Flush only in a cycle that queues no other wave, and never on the context of the beat in B or C
  assign flush_block = c_evict | complete | (|(flush_request & busy)) | (b_valid & (|(flush_request & b_match & context_open)));
  assign flush_go = (|flush_request) & ~flush_block;

  always_comb begin
    flush_slot = '0;
    flush_node_id = '0;
    flush_count = '0;
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      flush_slot = flush_slot | (wave_slot[index] & {SLOT_WIDTH{flush_request[index]}});
      flush_node_id = flush_node_id | (node_id[index] & {NODE_WIDTH{flush_request[index]}});
      flush_count = flush_count | (fill_count[index] & {POSITION_WIDTH{flush_request[index]}});
    end
  end

  // Close a context on an exact completion or a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_open <= '0;
    end else begin
      for (int index = 0; index < NODE_CONTEXTS; index++) begin
        if (busy[index]) context_open[index] <= ~close;
        else if (flush_go & flush_request[index]) context_open[index] <= 1'b0;
      end
    end
  end

  // Make a context that starts a wave the youngest
  for (genvar first = 0; first < NODE_CONTEXTS; first++) begin : g_row
    assign older[first][first] = 1'b1;
    for (genvar second = first + 1; second < NODE_CONTEXTS; second++) begin : g_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (restart[second]) first_older <= 1'b1;
        else if (restart[first]) first_older <= 1'b0;
      end

      assign older[first][second] = first_older;
      assign older[second][first] = ~first_older;
    end
  end

  // Queue an evicted, completed or flushed wave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      flushed <= 1'b0;
    end else begin
      push_valid <= c_evict | complete | flush_go;
      flushed <= flush_go;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_go) begin
      push_slot <= flush_slot;
      push_node_id <= flush_node_id;
      push_count <= {1'b0, flush_count};
    end else begin
      push_slot <= slot;
      push_node_id <= current_node_id;
      push_count <= c_evict ? {1'b0, current_count} : WAVE_COUNT_WIDTH'(WAVE_LANES);
    end
  end

  // Count the open contexts
  always_comb begin
    open_total = '0;
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      open_total = open_total + 6'(context_open[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) open_count <= '0;
    else open_count <= open_total;
  end

endmodule
