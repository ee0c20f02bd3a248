// Port arbiter
module wlp_arbiter
  import wlp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [PORTS-1:0]                              beat_valid,
  output logic [PORTS-1:0]                              beat_ready,
  input  logic [PORTS-1:0][NODE_WIDTH-1:0]              beat_node_id,
  input  logic [PORTS-1:0][BEAT_COUNT_WIDTH-1:0]        beat_count,
  input  logic [PORTS-1:0][BEAT_LANES*INDEX_WIDTH-1:0]  beat_index,

  input  logic [SLOT_WIDTH:0]                           free_slots,
  input  logic                                          b_valid,
  input  logic                                          c_valid,

  output logic                                          a_valid,
  output logic [NODE_WIDTH-1:0]                         a_node_id,
  output logic [BEAT_COUNT_WIDTH-1:0]                   a_count,
  output logic [BEAT_LANES*INDEX_WIDTH-1:0]             a_index
);

  localparam int PORT_WIDTH = $clog2(PORTS);

  logic [PORTS-1:0]            transfer;
  logic [2:0]                  in_flight;
  logic                        room;
  logic [PORTS-1:0]            grant;
  logic [PORT_WIDTH-1:0]       grant_port;
  logic [PORT_WIDTH-1:0]       last_port;
  logic [NODE_WIDTH-1:0]       node_id;
  logic [BEAT_COUNT_WIDTH-1:0] count;
  logic [BEAT_LANES*INDEX_WIDTH-1:0] index;

  assign transfer = beat_valid & beat_ready;

  // Count the beats that may still take a slot
  assign in_flight = 3'(|transfer) + 3'(a_valid) + 3'(b_valid) + 3'(c_valid);
  assign room = free_slots > (SLOT_WIDTH + 1)'(in_flight);

  // Grant the first requester after the last one granted
  always_comb begin
    grant = '0;
    grant_port = '0;
    for (int step = PORTS; step >= 1; step--) begin
      if (beat_valid[last_port + PORT_WIDTH'(step)]) begin
        grant = '0;
        grant[last_port + PORT_WIDTH'(step)] = 1'b1;
        grant_port = last_port + PORT_WIDTH'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= '0;
      last_port <= '0;
    end else begin
      beat_ready <= room ? grant : '0;
      if (room & (|grant)) last_port <= grant_port;
    end
  end

  // Capture the beat of the granted port
  always_comb begin
    node_id = '0;
    count = '0;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      node_id = node_id | (beat_node_id[port] & {NODE_WIDTH{beat_ready[port]}});
      count = count | (beat_count[port] & {BEAT_COUNT_WIDTH{beat_ready[port]}});
      index = index | (beat_index[port] & {(BEAT_LANES * INDEX_WIDTH){beat_ready[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) a_valid <= 1'b0;
    else a_valid <= |transfer;
  end

  always_ff @(posedge clk) begin
    a_node_id <= node_id;
    a_count <= count;
    a_index <= index;
  end

endmodule
