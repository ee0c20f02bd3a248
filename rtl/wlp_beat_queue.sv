// Beat queue and output register
module wlp_beat_queue
  import wlp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   push_valid,
  output logic                                   push_space,
  input  logic [NODE_WIDTH-1:0]                  push_node,
  input  logic [BEAT_COUNT_WIDTH-1:0]            push_count,
  input  logic [BEAT_LANES-1:0][INDEX_WIDTH-1:0] push_index,
  output logic                                   beat_valid,
  input  logic                                   beat_ready,
  output logic [NODE_WIDTH-1:0]                  beat_node_id,
  output logic [BEAT_COUNT_WIDTH-1:0]            beat_count,
  output logic [BEAT_LANES*INDEX_WIDTH-1:0]      beat_index
);

  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = 2;
  localparam int FILL_WIDTH = POINTER_WIDTH + 1;
  localparam int ENTRY_BITS = NODE_WIDTH + BEAT_COUNT_WIDTH + BEAT_LANES * INDEX_WIDTH;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [POINTER_WIDTH-1:0]         write_pointer;
  logic [POINTER_WIDTH-1:0]         read_pointer;
  logic [FILL_WIDTH-1:0]            fill;
  logic                             queue_full;
  logic                             queue_any;
  logic                             pop;

  assign queue_full = fill == FILL_WIDTH'(DEPTH);
  assign queue_any = fill != '0;
  assign push_space = !queue_full;

  // Pop into the output register. Only beat_ready and the fill level steer it, to keep the port
  // path short.
  assign pop = queue_any & (!beat_valid | beat_ready);

  // Write the tail entry on every edge while there is room. Its data only counts once the
  // pointer moves, and this keeps the late push decision off the entry enables.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!queue_full && write_pointer == POINTER_WIDTH'(entry))
        entries[entry] <= {push_node, push_count, push_index};
    end
  end

  // Move the pointers and the fill level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      if (push_valid && !pop)
        fill <= fill + 1'b1;
      else if (pop && !push_valid)
        fill <= fill - 1'b1;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else if (!beat_valid || beat_ready)
      beat_valid <= queue_any;
  end

  always_ff @(posedge clk) begin
    if (pop)
      {beat_node_id, beat_count, beat_index} <= entries[read_pointer];
  end

endmodule
