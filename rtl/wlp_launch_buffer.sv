// Launch buffer
module wlp_launch_buffer
  import wlp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [BANKS-1:0]                     bank_write,
  input  logic [BANKS-1:0][SLOT_WIDTH-1:0]     bank_slot,
  input  logic [BANKS-1:0][BANK_LANES-1:0]     bank_mask,
  input  logic [BANKS-1:0][BANK_BITS-1:0]      bank_data,
  input  logic                                 read_enable,
  input  logic [SLOT_WIDTH-1:0]                read_slot,
  output logic [BANKS-1:0][BANK_BITS-1:0]      read_data
);

  // Bank b holds wave positions 4b to 4b+3 of every slot
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wlp_bank_ram u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .write_enable (bank_write[bank]),
      .write_slot   (bank_slot[bank]),
      .write_mask   (bank_mask[bank]),
      .write_data   (bank_data[bank]),
      .read_enable  (read_enable),
      .read_slot    (read_slot),
      .read_data    (read_data[bank])
    );
  end

endmodule
