// Wave slot pool
module wlp_slot_pool
  import wlp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  take,
  input  logic                  return_valid,
  input  logic [SLOT_WIDTH-1:0] return_slot,
  output logic [SLOT_WIDTH-1:0] next_slot,
  output logic [SLOT_WIDTH:0]   free_slots
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = SLOTS / GROUP_SIZE;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int MEMBER_WIDTH = $clog2(GROUP_SIZE);

  logic [SLOTS-1:0]        free_map;
  logic                    next_valid;
  logic [SLOTS-1:0]        others;
  logic [GROUPS-1:0]       group_free;
  logic [GROUPS-1:0]       group_first;
  logic [GROUP_WIDTH-1:0]  group_index;
  logic [GROUP_SIZE-1:0]   member_free;
  logic [GROUP_SIZE-1:0]   member_first;
  logic [MEMBER_WIDTH-1:0] member_index;
  logic                    candidate_valid;
  logic [SLOT_WIDTH-1:0]   candidate;

  // Look past the slot already offered
  assign others = free_map & ~(SLOTS'(1) << next_slot);

  // Find the lowest free slot, one group of eight at a time
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_free[group] = |others[group*GROUP_SIZE +: GROUP_SIZE];
  end

  assign group_first = group_free & (~group_free + GROUPS'(1));

  always_comb begin
    group_index = '0;
    member_free = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_index = group_index | (GROUP_WIDTH'(group) & {GROUP_WIDTH{group_first[group]}});
      member_free = member_free | (others[group*GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{group_first[group]}});
    end
  end

  assign member_first = member_free & (~member_free + GROUP_SIZE'(1));

  always_comb begin
    member_index = '0;
    for (int member = 0; member < GROUP_SIZE; member++) begin
      member_index = member_index | (MEMBER_WIDTH'(member) & {MEMBER_WIDTH{member_first[member]}});
    end
  end

  assign candidate_valid = |group_free;
  assign candidate = {group_index, member_index};

  // Take the offered slot, return a launched one, and offer the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      next_slot <= '0;
      next_valid <= 1'b1;
      free_slots <= (SLOT_WIDTH + 1)'(SLOTS);
    end else begin
      free_map <= (free_map & ~({SLOTS{take}} & (SLOTS'(1) << next_slot))) | ({SLOTS{return_valid}} & (SLOTS'(1) << return_slot));
      if (take | ~next_valid) begin
        next_valid <= candidate_valid | return_valid;
        next_slot <= candidate_valid ? candidate : return_slot;
      end
      free_slots <= free_slots - (SLOT_WIDTH + 1)'(take) + (SLOT_WIDTH + 1)'(return_valid);
    end
  end

endmodule
