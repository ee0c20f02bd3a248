// Donousa-WLP shared parameters
package wlp_pkg;

  // record batch
  localparam int NODE_WIDTH = 12;
  localparam int INDEX_WIDTH = 16;
  localparam int BATCH_LANES = 16;
  localparam int BATCH_BITS = NODE_WIDTH + BATCH_LANES + BATCH_LANES * INDEX_WIDTH;

  // beat and wave
  localparam int BEAT_LANES = 8;
  localparam int BEAT_COUNT_WIDTH = 4;
  localparam int WAVE_LANES = 32;
  localparam int WAVE_COUNT_WIDTH = 6;
  localparam int POSITION_WIDTH = 5;

  // launch buffer
  localparam int PORTS = 8;
  localparam int SLOTS = 128;
  localparam int SLOT_WIDTH = 7;
  localparam int BANKS = 8;
  localparam int BANK_LANES = WAVE_LANES / BANKS;
  localparam int BANK_BITS = BANK_LANES * INDEX_WIDTH;

  // settings
  localparam int BATCH_AGE_WIDTH = 8;
  localparam int TIMEOUT_WIDTH = 16;

  // scan chains
  localparam int PORT_CHAINS = 4;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_CHAINS = PORTS * PORT_CHAINS + TOP_CHAINS;

endpackage
