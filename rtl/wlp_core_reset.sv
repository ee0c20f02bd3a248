// Core reset synchronizer and delay
module wlp_core_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_rst_n,
  output logic port_rst_n,
  output logic rst_n
);

  localparam int DELAY_CYCLES = 20;

  logic                    sync_rst_n;
  logic [DELAY_CYCLES-1:0] delay_line;
  logic                    delayed_rst_n;

  wlp_reset_sync u_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (raw_rst_n),
    .rst_n     (sync_rst_n)
  );

  // Delay both edges so that every batch_ready has closed before the core logic enters reset
  always_ff @(posedge clk) begin
    delay_line <= {delay_line[DELAY_CYCLES-2:0], sync_rst_n};
  end

  // Bypass the delay in shift mode
  assign delayed_rst_n = test_mode ? sync_rst_n : delay_line[DELAY_CYCLES-1];

  // Register once for the partitions and once more for the top.
  // Each partition registers port_rst_n at its input, so both levels leave reset on one edge.
  always_ff @(posedge clk) begin
    port_rst_n <= delayed_rst_n;
    rst_n <= port_rst_n;
  end

endmodule
