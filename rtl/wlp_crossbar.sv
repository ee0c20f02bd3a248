// Beat-to-wave lane crossbar
module wlp_crossbar
  import wlp_pkg::*;
(
  input  logic [WAVE_LANES-1:0]                   fill,
  input  logic [BEAT_LANES-1:0]                   lane_enable,
  input  logic [BANKS-1:0]                        fresh,
  input  logic [BEAT_LANES-1:0][INDEX_WIDTH-1:0]  lanes,
  input  logic [SLOT_WIDTH-1:0]                   slot,
  input  logic [SLOT_WIDTH-1:0]                   next_slot,
  output logic [BANKS-1:0]                        bank_write,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]        bank_slot,
  output logic [BANKS-1:0][BANK_LANES-1:0]        bank_mask,
  output logic [BANKS-1:0][BANK_BITS-1:0]         bank_data
);

  logic [WAVE_LANES-1:0]                  position_write;
  logic [WAVE_LANES-1:0][INDEX_WIDTH-1:0] position_data;

  // Route beat lane k to wave position p when the fill stands at p-k and k is below the count
  for (genvar position = 0; position < WAVE_LANES; position++) begin : g_position
    logic [BEAT_LANES-1:0]                select;
    logic [BEAT_LANES:0][INDEX_WIDTH-1:0] merged;

    assign merged[0] = '0;

    for (genvar lane = 0; lane < BEAT_LANES; lane++) begin : g_lane
      assign select[lane] = fill[(position - lane + WAVE_LANES) % WAVE_LANES] & lane_enable[lane];
      assign merged[lane+1] = merged[lane] | (lanes[lane] & {INDEX_WIDTH{select[lane]}});
    end

    assign position_write[position] = |select;
    assign position_data[position] = merged[BEAT_LANES];
  end

  // Address a bank in the next free slot when the wave starts there or wraps into it
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_slot[bank] = fresh[bank] ? next_slot : slot;
    assign bank_mask[bank] = position_write[bank*BANK_LANES +: BANK_LANES];
    assign bank_write[bank] = |bank_mask[bank];
    assign bank_data[bank] = position_data[bank*BANK_LANES +: BANK_LANES];
  end

endmodule
