// Partial-wave timeout
module wlp_timeout
  import wlp_pkg::*;
#(
  parameter int NODE_CONTEXTS = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      timeout_enable,
  input  logic [TIMEOUT_WIDTH-1:0]  timeout,
  input  logic [NODE_CONTEXTS-1:0]  context_open,
  input  logic [NODE_CONTEXTS-1:0]  busy,
  input  logic [NODE_CONTEXTS-1:0]  restart,
  output logic [NODE_CONTEXTS-1:0]  flush_request
);

  logic [NODE_CONTEXTS-1:0][TIMEOUT_WIDTH-1:0] age;
  logic [NODE_CONTEXTS-1:0]                    expired;
  logic [NODE_CONTEXTS-1:0]                    eligible;

  // Count each wave's age from its first record, saturating
  always_ff @(posedge clk) begin
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      if (restart[index]) age[index] <= '0;
      else if (age[index] != '1) age[index] <= age[index] + 1'b1;
    end
  end

  // Mark a wave once its age passes the timeout
  always_ff @(posedge clk) begin
    for (int index = 0; index < NODE_CONTEXTS; index++) begin
      expired[index] <= ~restart[index] & (age[index] >= timeout);
    end
  end

  // Skip the context that stage C is changing and the one requested last cycle,
  // because both may have changed by the time the request is used
  assign eligible = context_open & expired & ~busy & ~flush_request & {NODE_CONTEXTS{timeout_enable}};

  // Request the lowest eligible context
  always_ff @(posedge clk) begin
    if (!rst_n) flush_request <= '0;
    else flush_request <= eligible & (~eligible + NODE_CONTEXTS'(1));
  end

endmodule
