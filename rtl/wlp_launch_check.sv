// Launch latency check
module wlp_launch_check
  import wlp_pkg::*;
#(
  parameter int BOUND = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic [BANKS-1:0]                  bank_write,
  input  logic [BANKS-1:0][SLOT_WIDTH-1:0]  bank_slot,
  input  logic                              push_valid,
  input  logic [SLOT_WIDTH-1:0]             push_slot,
  input  logic [NODE_WIDTH-1:0]             push_node_id,
  input  logic [WAVE_COUNT_WIDTH-1:0]       push_count,
  input  logic                              launch_valid,
  input  logic                              launch_ready,
  input  logic [NODE_WIDTH-1:0]             launch_node_id,
  input  logic [WAVE_COUNT_WIDTH-1:0]       launch_count
);

  // Keep the whole body out of synthesis. The bookkeeping below feeds the assertions alone, and
  // synthesis gets an empty module, which flattening removes.
`ifndef SYNTHESIS
  // A slot returns to the pool when its wave is read, so a few more waves than slots can be in flight
  localparam int DEPTH = 2 * SLOTS;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                          armed = 1'b0;
  int                            cycle = 0;
  int                            slot_written [SLOTS];
  int                            ready_low = -1;
  int                            previous_launch;
  int                            checked = 0;

  logic [SLOT_WIDTH-1:0]         queued_slot [DEPTH];
  logic [NODE_WIDTH-1:0]         queued_node [DEPTH];
  logic [WAVE_COUNT_WIDTH-1:0]   queued_count [DEPTH];
  int                            queued_written [DEPTH];
  logic [POINTER_WIDTH-1:0]      head;
  logic [POINTER_WIDTH-1:0]      tail;
  int                            waiting;

  int                            start;
  int                            due;

  // A wave is timed from its last SRAM write, or for a wave closed by a flush or an eviction from the
  // edge that registers its push, and is due BOUND cycles later, or one cycle after the wave ahead of
  // it, whichever is later. An edge that samples launch_ready low restarts the count.
  always @(posedge clk) begin
    // Judge nothing while test_mode is high, nor afterwards until a core reset with test_mode low.
    // Test-mode clocking leaves the ready queue and launcher in a state that the bookkeeping does not
    // follow, and only a core reset clears both.
    if (test_mode)
      armed = 1'b0;

    if (armed) begin
      cycle = cycle + 1;

      // time the wave at the port
      if (launch_valid && launch_ready) begin
        assert (waiting > 0)
        else $error("launch latency: wave of node %h, count %0d, launched with no wave queued",
                    launch_node_id, launch_count);
        assert (queued_node[head] == launch_node_id && queued_count[head] == launch_count)
        else $error("launch latency: launched node %h count %0d, queued node %h count %0d next (slot %0d)",
                    launch_node_id, launch_count, queued_node[head], queued_count[head], queued_slot[head]);
        start = queued_written[head] > ready_low ? queued_written[head] : ready_low;
        due = previous_launch + 1 > start + BOUND ? previous_launch + 1 : start + BOUND;
        assert (cycle <= due)
        else $error("launch latency: wave in slot %0d of node %h, count %0d, taken %0d cycles after its completion, due within %0d (completed at cycle %0d, wave ahead taken at cycle %0d, launch_ready last low at cycle %0d)",
                    queued_slot[head], launch_node_id, launch_count, cycle - queued_written[head],
                    due - queued_written[head], queued_written[head], previous_launch, ready_low);
        checked = checked + 1;
        previous_launch = cycle;
        head = head + 1'b1;
        waiting = waiting - 1;
      end

      // restart the count on ready low
      if (!launch_ready)
        ready_low = cycle;

      // note SRAM writes, then the wave queued on this edge
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_write[bank])
          slot_written[bank_slot[bank]] = cycle;

      if (push_valid) begin
        assert (waiting < DEPTH)
        else $error("launch latency: more than %0d waves in flight", DEPTH);
        queued_slot[tail] = push_slot;
        queued_node[tail] = push_node_id;
        queued_count[tail] = push_count;
        queued_written[tail] = int'(push_count) == WAVE_LANES ? slot_written[push_slot] : cycle - 1;
        tail = tail + 1'b1;
        waiting = waiting + 1;
      end
    end

    // forget what a core reset clears
    if (!rst_n && !test_mode) begin
      armed = 1'b1;
      head = '0;
      tail = '0;
      waiting = 0;
      previous_launch = -1;
    end
  end

  // Fail a run that timed no wave
  final
    assert (checked > 0)
    else $error("launch latency: no wave checked against %0d cycles", BOUND);

`endif

endmodule
