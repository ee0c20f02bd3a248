// Launch-buffer bank
module wlp_bank_ram
  import wlp_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [SLOT_WIDTH-1:0] write_slot,
  input  logic [BANK_LANES-1:0] write_mask,
  input  logic [BANK_BITS-1:0]  write_data,
  input  logic                  read_enable,
  input  logic [SLOT_WIDTH-1:0] read_slot,
  output logic [BANK_BITS-1:0]  read_data
);

  logic                 write_clk;
  logic                 read_clk;
  logic [BANK_BITS-1:0] bit_mask;

  // Gate each SRAM clock by its own enable, since the macro draws power on every edge
  wlp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  wlp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Widen the lane mask to one bit per data bit. The mask stays high while the bank is not written,
  // because the macro draws energy on every transition of its input pins, and a mask that fell after
  // each write cost 0.44 mW of its 2.25 mW at full rate.
  for (genvar lane = 0; lane < BANK_LANES; lane++) begin : g_mask
    assign bit_mask[lane*INDEX_WIDTH +: INDEX_WIDTH] = {INDEX_WIDTH{write_mask[lane] | ~write_enable}};
  end

  // Hold both enables low in shift mode
  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable & ~test_mode),
    .wen_in    (write_enable & ~test_mode),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wdata_in  (write_data),
    .wmask_in  (bit_mask),
    .rdata_out (read_data)
  );

endmodule
