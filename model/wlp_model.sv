// Donousa-WLP reference model
package wlp_model_pkg;

  // design sizes
  localparam int PORTS = 8;
  localparam int NODES = 4096;
  localparam int BATCH_LANES = 16;
  localparam int BEAT_LANES = 8;
  localparam int WAVE_LANES = 32;
  localparam int NODE_CONTEXTS = 16;
  localparam int PARTIAL_BEATS = 4;
  localparam int SLOTS = 128;
  localparam int SERIAL_BITS = 13;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_BATCH_AGE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h010;
  localparam logic [11:0] ADDR_WAVE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_FLUSH_COUNT = 12'h018;

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam logic [31:0] RESET_TIMEOUT = 32'h0000_0100;
  localparam logic [31:0] RESET_BATCH_AGE = 32'h0000_0040;

  localparam logic [31:0] MASK_CONTROL = 32'h0000_0001;
  localparam logic [31:0] MASK_TIMEOUT = 32'h0000_FFFF;
  localparam logic [31:0] MASK_BATCH_AGE = 32'h0000_00FF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // reset rules, in cycles of the clock named
  localparam int CORE_RESET_MIN = 32;
  localparam int SE_RESET_MIN = 4;
  localparam int CFG_RESET_MIN = 4;
  localparam int CORE_RESET_DELAY = 24;
  localparam int READY_FALL_SE = 4;
  localparam int SE_RISE_CORE = 16;
  localparam int SE_RISE_SE = 8;
  localparam int SYNC_STAGES = 2;

  // delivery rules, in core cycles
  localparam int DRAIN_MARGIN = 64;
  localparam int SETTING_DELAY = 4;

  // error count of the whole run
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Encode a record as its serial, with the port folded into the top bits.
  // The port is XORed with the low serial bits so that every index bit
  // toggles on every port.
  function automatic logic [15:0] record_index(int port, int serial);
    logic [15:0] index;
    index[15:13] = port[2:0] ^ serial[2:0];
    index[12:0] = serial[12:0];
    return index;
  endfunction

  function automatic int record_port(logic [15:0] index);
    return int'(index[15:13] ^ index[2:0]);
  endfunction

  // STATUS fields
  function automatic logic [31:0] status_value(int free_slots, int open_contexts, bit in_reset);
    logic [31:0] value;
    value = '0;
    value[7:0] = free_slots[7:0];
    value[13:8] = open_contexts[5:0];
    value[16] = in_reset;
    return value;
  endfunction

  // byte lanes of a write strobe
  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  // AXI register map
  class wlp_registers;
    logic [31:0] control;
    logic [31:0] timeout;
    logic [31:0] batch_age;

    function new();
      reset();
    endfunction

    function void reset();
      control = RESET_CONTROL;
      timeout = RESET_TIMEOUT;
      batch_age = RESET_BATCH_AGE;
    endfunction

    function bit mapped(logic [11:0] address);
      return address[11:2] <= 10'd6;
    endfunction

    function bit writable(logic [11:0] address);
      return address[11:2] <= 10'd2;
    endfunction

    function logic [1:0] response(logic [11:0] address);
      return mapped(address) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    // Apply a write and return the expected response
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] bytes;
      bytes = strobe_mask(strobe);
      case (address[11:2])
        10'd0: control = ((control & ~bytes) | (data & bytes)) & MASK_CONTROL;
        10'd1: timeout = ((timeout & ~bytes) | (data & bytes)) & MASK_TIMEOUT;
        10'd2: batch_age = ((batch_age & ~bytes) | (data & bytes)) & MASK_BATCH_AGE;
        default: ;
      endcase
      return response(address);
    endfunction

    // Expected data of a read-write register, or zero outside the map
    function logic [31:0] read(logic [11:0] address);
      case (address[11:2])
        10'd0: return control;
        10'd1: return timeout;
        10'd2: return batch_age;
        default: return '0;
      endcase
    endfunction

    function int drain_bound();
      return int'(batch_age) + int'(timeout) + DRAIN_MARGIN;
    endfunction
  endclass

  // one accepted record waiting for launch
  typedef struct {
    int serial;
    bit optional;
    int group;
  } record_t;

  // Delivery rules: every record once, in a wave of its node, in order per (port, node)
  class wlp_scoreboard;
    record_t streams [PORTS*NODES][$];
    int last_serial [PORTS];
    int next_serial [PORTS];
    int mandatory_count;
    int optional_count;

    // discard tracking of the latest se reset of each port
    int floor_group [PORTS];
    int floor_serial [PORTS];
    int launched_top [PORTS];

    // totals since the last core reset
    longint records_launched;
    longint waves_launched;
    longint partial_waves;
    bit node_seen [NODES];
    int nodes_seen;

    // totals of the run
    longint records_accepted;
    longint records_discarded;

    // history of each serial, to explain a record that is not waiting
    logic [11:0] history_node [PORTS][8192];
    bit history_known [PORTS][8192];
    bit history_dropped [PORTS][8192];
    int history_launches [PORTS][8192];

    function new();
      for (int port = 0; port < PORTS; port++) begin
        next_serial[port] = $urandom_range(0, 8191);
        last_serial[port] = next_serial[port] - 1;
        floor_group[port] = -1;
        floor_serial[port] = 32'h7fff_ffff;
        launched_top[port] = -1;
      end
      mandatory_count = 0;
      optional_count = 0;
      records_accepted = 0;
      records_discarded = 0;
      for (int port = 0; port < PORTS; port++)
        for (int serial = 0; serial < 8192; serial++) begin
          history_node[port][serial] = '0;
          history_known[port][serial] = 1'b0;
          history_dropped[port][serial] = 1'b0;
          history_launches[port][serial] = 0;
        end
      clear_totals();
    endfunction

    // Say why a launched record was not waiting
    function string history(int port, logic [15:0] index, logic [11:0] node);
      int serial;
      serial = int'(index[12:0]);
      if (!history_known[port][serial])
        return "it was never accepted";
      if (history_node[port][serial] != node)
        return $sformatf("it was accepted for node %h", history_node[port][serial]);
      if (history_launches[port][serial] > 0)
        return $sformatf("it was launched %0d times before", history_launches[port][serial]);
      if (history_dropped[port][serial])
        return "a reset had discarded it";
      return "it was skipped earlier";
    endfunction

    function void clear_totals();
      records_launched = 0;
      waves_launched = 0;
      partial_waves = 0;
      nodes_seen = 0;
      for (int node = 0; node < NODES; node++)
        node_seen[node] = 1'b0;
    endfunction

    function int outstanding();
      return mandatory_count + optional_count;
    endfunction

    // Hand out the index of the next record of a port
    function logic [15:0] new_index(int port);
      logic [15:0] index;
      index = record_index(port, next_serial[port]);
      next_serial[port]++;
      return index;
    endfunction

    // Take in an accepted batch, lanes in order
    function void accept(int port, logic [11:0] node, logic [15:0] lane_mask, logic [255:0] lanes, int group);
      for (int lane = 0; lane < BATCH_LANES; lane++) begin
        if (lane_mask[lane]) begin
          logic [15:0] index;
          record_t entry;
          int low;
          index = lanes[16*lane +: 16];
          if (record_port(index) != port)
            fail($sformatf("bench drove index %h on port %0d", index, port));
          low = int'(index[12:0]);
          entry.serial = last_serial[port] + 1 + ((low - (last_serial[port] + 1)) & 8191);
          entry.optional = group >= 0;
          entry.group = group;
          last_serial[port] = entry.serial;
          streams[port*NODES + int'(node)].push_back(entry);
          history_node[port][low] = node;
          history_known[port][low] = 1'b1;
          history_dropped[port][low] = 1'b0;
          history_launches[port][low] = 0;
          if (entry.optional)
            optional_count++;
          else
            mandatory_count++;
          records_accepted++;
        end
      end
      if (!node_seen[node]) begin
        node_seen[node] = 1'b1;
        nodes_seen++;
      end
    endfunction

    // Make every waiting record of a port optional, as an se reset may discard it
    function void mark_port_optional(int port, int group);
      for (int node = 0; node < NODES; node++) begin
        int key;
        key = port*NODES + node;
        for (int k = 0; k < streams[key].size(); k++) begin
          if (!streams[key][k].optional) begin
            streams[key][k].optional = 1'b1;
            streams[key][k].group = group;
            mandatory_count--;
            optional_count++;
          end
        end
      end
      floor_group[port] = group;
      floor_serial[port] = 32'h7fff_ffff;
      launched_top[port] = -1;
    endfunction

    // Note a record that a reset discarded
    function void discarded(int port, record_t entry);
      records_discarded++;
      history_dropped[port][entry.serial & 8191] = 1'b1;
      optional_count--;
      if (entry.group == floor_group[port]) begin
        if (entry.serial < floor_serial[port])
          floor_serial[port] = entry.serial;
        if (launched_top[port] > entry.serial)
          fail($sformatf("port %0d record serial %0d was discarded by an se reset after the later record serial %0d had been launched",
                         port, entry.serial, launched_top[port]));
      end
    endfunction

    // Check one launched record against its stream
    function void launch_record(logic [11:0] node, logic [15:0] index);
      int port;
      int key;
      int position;
      int skipped;
      logic [15:0] first_skipped;
      record_t entry;
      port = record_port(index);
      key = port*NODES + int'(node);
      position = -1;
      for (int k = 0; k < streams[key].size() && position < 0; k++)
        if (streams[key][k].serial[12:0] == index[12:0])
          position = k;
      if (position < 0) begin
        fail($sformatf("record %h launched in a wave of node %h, but it is not waiting: %s",
                       index, node, history(port, index, node)));
        history_launches[port][int'(index[12:0])]++;
        return;
      end

      // skip records that a reset discarded
      skipped = 0;
      for (int k = 0; k < position; k++) begin
        if (!streams[key][0].optional) begin
          if (skipped == 0)
            first_skipped = record_index(port, streams[key][0].serial);
          skipped++;
          mandatory_count--;
        end
        else
          discarded(port, streams[key][0]);
        void'(streams[key].pop_front());
      end
      if (skipped > 0)
        fail($sformatf("record %h of node %h launched ahead of %0d earlier records of its stream, from %h, which were not launched before it",
                       index, node, skipped, first_skipped));

      entry = streams[key].pop_front();
      if (entry.optional) begin
        optional_count--;
        if (entry.group == floor_group[port]) begin
          if (entry.serial > floor_serial[port])
            fail($sformatf("record %h of node %h launched although the earlier record serial %0d of port %0d was discarded by the same se reset",
                           index, node, floor_serial[port], port));
          if (entry.serial > launched_top[port])
            launched_top[port] = entry.serial;
        end
      end
      else
        mandatory_count--;
      history_launches[port][entry.serial & 8191]++;
      records_launched++;
    endfunction

    // Check a launched wave
    function void launch(logic [11:0] node, int count, logic [511:0] lanes);
      if (count < 1 || count > WAVE_LANES) begin
        fail($sformatf("wave of node %h launched with count %0d", node, count));
        return;
      end
      for (int lane = 0; lane < WAVE_LANES; lane++) begin
        if (lane < count)
          launch_record(node, lanes[16*lane +: 16]);
        else if (lanes[16*lane +: 16] != 16'h0)
          fail($sformatf("wave of node %h, count %0d, has %h in lane %0d, which must read zero",
                         node, count, lanes[16*lane +: 16], lane));
      end
      waves_launched++;
      if (count < WAVE_LANES)
        partial_waves++;
    endfunction

    // Drop every waiting record, as a core reset does
    function void discard_all();
      for (int key = 0; key < PORTS*NODES; key++) begin
        records_discarded += streams[key].size();
        foreach (streams[key][k])
          history_dropped[key / NODES][streams[key][k].serial & 8191] = 1'b1;
        streams[key].delete();
      end
      mandatory_count = 0;
      optional_count = 0;
      for (int port = 0; port < PORTS; port++) begin
        floor_group[port] = -1;
        floor_serial[port] = 32'h7fff_ffff;
        launched_top[port] = -1;
      end
      clear_totals();
    endfunction

    // Drop optional records left after a drain, and report mandatory ones
    function void close_drain(string label);
      int shown;
      shown = 0;
      for (int key = 0; key < PORTS*NODES; key++) begin
        for (int k = 0; k < streams[key].size(); k++) begin
          if (!streams[key][k].optional && shown < 8) begin
            fail($sformatf("%s: record %h of node %h never launched",
                           label, record_index(key / NODES, streams[key][k].serial), key % NODES));
            shown++;
          end
          if (streams[key][k].optional)
            discarded(key / NODES, streams[key][k]);
        end
        streams[key].delete();
      end
      mandatory_count = 0;
      optional_count = 0;
    endfunction
  endclass

endpackage
