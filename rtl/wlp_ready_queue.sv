// Ready queue
module wlp_ready_queue
  import wlp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push_valid,
  input  logic [SLOT_WIDTH-1:0]       push_slot,
  input  logic [NODE_WIDTH-1:0]       push_node_id,
  input  logic [WAVE_COUNT_WIDTH-1:0] push_count,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [SLOT_WIDTH-1:0]       head_slot,
  output logic [NODE_WIDTH-1:0]       head_node_id,
  output logic [WAVE_COUNT_WIDTH-1:0] head_count
);

  localparam int ENTRY_BITS = SLOT_WIDTH + NODE_WIDTH + WAVE_COUNT_WIDTH;

  logic [SLOTS-1:0][ENTRY_BITS-1:0] entries;
  logic [SLOT_WIDTH:0]              write_pointer;
  logic [SLOT_WIDTH:0]              read_pointer;
  logic [SLOTS-1:0]                 write_select;
  logic [SLOTS-1:0]                 read_select;
  logic [ENTRY_BITS-1:0]            read_entry;
  logic                             stored;
  logic                             load_head;
  logic                             head_enable;
  logic                             head_clk;

  // Decode the write pointer
  assign write_select = {SLOTS{push_valid}} & (SLOTS'(1) << write_pointer[SLOT_WIDTH-1:0]);

  // Write each entry on its own gated clock
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_data;

    wlp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_slot, push_node_id, push_count};
    end

    assign entries[entry] = entry_data;
  end

  // Read through an AND-OR mux on the one-hot select, in groups of neighbouring entries. Each
  // group's result is kept as a net, so that synthesis pairs entries only within their group and
  // the placer can keep a group's registers, clock gates and mux together.
  localparam int GROUP_ENTRIES = 8;
  localparam int GROUPS = SLOTS / GROUP_ENTRIES;

  (* keep *) logic [GROUPS-1:0][ENTRY_BITS-1:0] group_read;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      group_read[group] = '0;
      for (int entry = group * GROUP_ENTRIES; entry < (group + 1) * GROUP_ENTRIES; entry++) begin
        group_read[group] = group_read[group] | (entries[entry] & {ENTRY_BITS{read_select[entry]}});
      end
    end
  end

  always_comb begin
    read_entry = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_entry = read_entry | group_read[group];
    end
  end

  // Refill the head register whenever it empties or pops
  assign stored = write_pointer != read_pointer;
  assign load_head = stored & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push_valid) write_pointer <= write_pointer + 1'b1;
      if (~head_valid | pop) head_valid <= stored;
    end
  end

  // Clock the read pointers with the head register, to keep the read mux within one clock branch.
  // Open the gate during reset as well, so that the pointers take their reset values. The head
  // then loads stale entries, which head_valid low marks as empty.
  assign head_enable = load_head | ~rst_n;

  wlp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Advance both read pointers on every head load
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= SLOTS'(1);
    end else begin
      read_pointer <= read_pointer + 1'b1;
      read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
    end
  end

  // Load the head
  always_ff @(posedge head_clk) begin
    {head_slot, head_node_id, head_count} <= read_entry;
  end

endmodule
