// Beat coalescer
module wlp_coalesce
  import wlp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic [BATCH_AGE_WIDTH-1:0]              batch_age,
  input  logic                                    group_valid,
  output logic                                    group_ready,
  input  logic [NODE_WIDTH-1:0]                   group_node,
  input  logic [BEAT_COUNT_WIDTH:0]               group_count,
  input  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] group_index,
  output logic                                    push_valid,
  input  logic                                    push_space,
  output logic [NODE_WIDTH-1:0]                   push_node,
  output logic [BEAT_COUNT_WIDTH-1:0]             push_count,
  output logic [BEAT_LANES-1:0][INDEX_WIDTH-1:0]  push_index
);

  localparam int OPEN_BATCHES = 4;
  localparam int PAIRS = OPEN_BATCHES * (OPEN_BATCHES - 1) / 2;
  localparam int HELD_LANES = BEAT_LANES - 1;
  localparam int HELD_WIDTH = BEAT_COUNT_WIDTH - 1;
  localparam int COUNT_WIDTH = BEAT_COUNT_WIDTH + 1;
  localparam int STREAM_LANES = BATCH_LANES + BEAT_LANES;

  // Bit of the age order for slots low < high, set while low holds the older first record
  function automatic int pair_index(input int low, input int high);
    return low * (2 * OPEN_BATCHES - low - 1) / 2 + high - low - 1;
  endfunction

  logic [BATCH_AGE_WIDTH-1:0] age_limit;

  logic                                    skid_valid;
  logic [NODE_WIDTH-1:0]                   skid_node;
  logic [COUNT_WIDTH-1:0]                  skid_count;
  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] skid_index;

  logic                                    work_valid;
  logic [NODE_WIDTH-1:0]                   work_node;
  logic [COUNT_WIDTH-1:0]                  work_count;
  logic [BATCH_LANES-1:0][INDEX_WIDTH-1:0] work_index;
  logic [OPEN_BATCHES-1:0]                 work_match;

  logic [OPEN_BATCHES-1:0][HELD_WIDTH-1:0]                  held_count;
  logic [OPEN_BATCHES-1:0][NODE_WIDTH-1:0]                  held_node;
  logic [OPEN_BATCHES-1:0][HELD_LANES-1:0][INDEX_WIDTH-1:0] held_index;
  logic [OPEN_BATCHES-1:0][BATCH_AGE_WIDTH-1:0]             held_age;
  logic [OPEN_BATCHES-1:0]                                  held_aged;
  logic [PAIRS-1:0]                                         order;

  logic [OPEN_BATCHES-1:0] held_live;
  logic [OPEN_BATCHES-1:0] free_pick;
  logic                    free_any;
  logic [OPEN_BATCHES-1:0] victim;
  logic                    aged_due;
  logic                    hit;
  logic [OPEN_BATCHES-1:0] target;
  logic                    has_target;

  logic [HELD_WIDTH-1:0]                   shift;
  logic [HELD_LANES-1:0][INDEX_WIDTH-1:0]  held_pick;
  logic [COUNT_WIDTH-1:0]                  total;
  logic                                    full;
  logic                                    twice;
  logic [OPEN_BATCHES-1:0]                 slot_full;
  logic [OPEN_BATCHES-1:0]                 slot_twice;
  logic [STREAM_LANES-1:0][INDEX_WIDTH-1:0] shifted;
  logic [STREAM_LANES-1:0][INDEX_WIDTH-1:0] stream;

  logic act;
  logic flush;
  logic evict;
  logic spill;
  logic place;
  logic done;
  logic take;
  logic arrive;

  logic [OPEN_BATCHES-1:0] claim;
  logic [OPEN_BATCHES-1:0] write_slot;
  logic [OPEN_BATCHES-1:0] clear_slot;
  logic [OPEN_BATCHES-1:0] restart;

  logic                                   spill_source;
  logic [HELD_WIDTH-1:0]                  spill_count;
  logic [NODE_WIDTH-1:0]                  spill_node;
  logic [HELD_LANES-1:0][INDEX_WIDTH-1:0] spill_pick;
  logic [BEAT_LANES-1:0][INDEX_WIDTH-1:0] spill_lanes;

  logic [NODE_WIDTH-1:0]   next_node;
  logic                    same_node;
  logic [OPEN_BATCHES-1:0] keep_live;
  logic [OPEN_BATCHES-1:0] match_next;

  // Register the age setting
  always_ff @(posedge clk) begin
    age_limit <= batch_age;
  end

  // Find a free slot and the slot with the oldest record
  always_comb begin
    free_pick = '0;
    free_any = 1'b0;
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      held_live[slot] = |held_count[slot];
      free_pick[slot] = !held_live[slot] && !free_any;
      free_any = free_any | !held_live[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      victim[slot] = held_live[slot];
      for (int other = 0; other < OPEN_BATCHES; other++) begin
        if (other < slot)
          victim[slot] = victim[slot] & (!held_live[other] | !order[pair_index(other, slot)]);
        else if (other > slot)
          victim[slot] = victim[slot] & (!held_live[other] | order[pair_index(slot, other)]);
      end
    end
  end

  // Check only the oldest slot, which is always the first to pass the age limit
  assign aged_due = |(victim & held_aged);

  // Pick the slot for the work group
  assign hit = |work_match;
  assign target = work_match | (hit ? '0 : free_pick);
  assign has_target = hit | free_any;

  always_comb begin
    shift = '0;
    held_pick = '0;
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      if (work_match[slot]) begin
        shift = shift | held_count[slot];
        held_pick = held_pick | held_index[slot];
      end
    end
  end

  assign total = COUNT_WIDTH'(shift) + work_count;

  // Decide full and double beats per slot in parallel, which keeps the slot mux off the take path.
  // Only the carry out of the low three count bits depends on the slot.
  for (genvar slot = 0; slot < OPEN_BATCHES; slot++) begin : g_fill
    logic [HELD_WIDTH:0] low_sum;
    logic                carry;
    assign low_sum = {1'b0, held_count[slot]} + {1'b0, work_count[HELD_WIDTH-1:0]};
    assign carry = low_sum[HELD_WIDTH];
    assign slot_full[slot] = work_count[COUNT_WIDTH-1] | work_count[HELD_WIDTH] | carry;
    assign slot_twice[slot] = work_count[COUNT_WIDTH-1] | (work_count[HELD_WIDTH] & carry);
  end

  assign full = hit ? |(work_match & slot_full) : work_count >= COUNT_WIDTH'(BEAT_LANES);
  assign twice = hit ? |(work_match & slot_twice) : work_count >= COUNT_WIDTH'(2 * BEAT_LANES);

  // Line up held records and the group as one stream
  assign shifted = {(BEAT_LANES*INDEX_WIDTH)'(0), work_index} << (shift * INDEX_WIDTH);

  always_comb begin
    stream = shifted;
    for (int lane = 0; lane < HELD_LANES; lane++) begin
      if (lane < int'(shift))
        stream[lane] = held_pick[lane];
    end
  end

  // Choose the action. An aged slot goes first, so that a stream of groups cannot starve it.
  assign act = work_valid & !aged_due;
  assign flush = aged_due & push_space;
  assign evict = act & !has_target & push_space;
  assign spill = flush | evict;
  assign place = act & has_target & (!full | push_space);
  assign done = place & !twice;
  assign take = !work_valid | done;

  assign claim = (act && has_target) ? target : '0;
  assign write_slot = place ? target : '0;
  assign clear_slot = spill ? victim : '0;
  assign restart = (full || shift == '0) ? write_slot : '0;

  // Build the partial beat of the oldest slot
  always_comb begin
    spill_count = '0;
    spill_node = '0;
    spill_pick = '0;
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      if (victim[slot]) begin
        spill_count = spill_count | held_count[slot];
        spill_node = spill_node | held_node[slot];
        spill_pick = spill_pick | held_index[slot];
      end
    end
  end

  always_comb begin
    spill_lanes = '0;
    for (int lane = 0; lane < HELD_LANES; lane++) begin
      if (lane < int'(spill_count))
        spill_lanes[lane] = spill_pick[lane];
    end
  end

  // Push a partial or a full beat
  assign spill_source = aged_due | !has_target;
  assign push_valid = spill | (place & full);
  assign push_node = spill_source ? spill_node : work_node;
  assign push_count = spill_source ? BEAT_COUNT_WIDTH'(spill_count) : BEAT_COUNT_WIDTH'(BEAT_LANES);
  assign push_index = spill_source ? spill_lanes : stream[BEAT_LANES-1:0];

  // Update the open slots
  for (genvar slot = 0; slot < OPEN_BATCHES; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n)
        held_count[slot] <= '0;
      else if (clear_slot[slot])
        held_count[slot] <= '0;
      else if (write_slot[slot])
        held_count[slot] <= twice ? '0 : total[HELD_WIDTH-1:0];
    end

    always_ff @(posedge clk) begin
      if (claim[slot])
        held_node[slot] <= work_node;
    end

    always_ff @(posedge clk) begin
      if (write_slot[slot])
        held_index[slot] <= full ? stream[BEAT_LANES +: HELD_LANES] : stream[HELD_LANES-1:0];
    end

    // Count the age from the first held record
    always_ff @(posedge clk) begin
      if (restart[slot])
        held_age[slot] <= '0;
      else if (held_age[slot] != '1)
        held_age[slot] <= held_age[slot] + 1'b1;
    end

    always_ff @(posedge clk) begin
      held_aged[slot] <= !restart[slot] && held_age[slot] >= age_limit;
    end
  end

  // Make a restarted slot the youngest
  for (genvar low = 0; low < OPEN_BATCHES; low++) begin : g_order
    for (genvar high = low + 1; high < OPEN_BATCHES; high++) begin : g_pair
      always_ff @(posedge clk) begin
        if (restart[low])
          order[pair_index(low, high)] <= 1'b0;
        else if (restart[high])
          order[pair_index(low, high)] <= 1'b1;
      end
    end
  end

  // Match the next work group against the slots as they will be after this edge. A slot that the
  // group claimed stays matched even when it ends empty, and is then reused for the same node.
  assign next_node = skid_valid ? skid_node : group_node;
  assign same_node = next_node == work_node;

  always_comb begin
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      keep_live[slot] = claim[slot] | (held_live[slot] & !clear_slot[slot]);
      if (!take)
        match_next[slot] = keep_live[slot] & (work_match[slot] | claim[slot]);
      else if (claim[slot])
        match_next[slot] = keep_live[slot] & same_node;
      else
        match_next[slot] = keep_live[slot] & (next_node == held_node[slot]);
    end
  end

  always_ff @(posedge clk) begin
    work_match <= match_next;
  end

  // Keep ready on a flop with one skid entry
  assign group_ready = !skid_valid;
  assign arrive = group_valid & !skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= !take & (skid_valid | arrive);
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_node <= group_node;
      skid_count <= group_count;
      skid_index <= group_index;
    end
  end

  // Load the next group, or keep the rest of this one after a full beat
  always_ff @(posedge clk) begin
    if (!reset_n)
      work_valid <= 1'b0;
    else if (take)
      work_valid <= skid_valid | arrive;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      work_node <= next_node;
      work_count <= skid_valid ? skid_count : group_count;
      work_index <= skid_valid ? skid_index : group_index;
    end
    else if (place && twice) begin
      work_count <= total - COUNT_WIDTH'(BEAT_LANES);
      work_index <= stream[BEAT_LANES +: BATCH_LANES];
    end
  end

endmodule
