// Register port
module wlp_axi_regs
  import wlp_pkg::*;
(
  input  logic                          cfg_clk,
  input  logic                          cfg_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  // Address bits 1:0 are ignored, and no register has bits above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,

  output logic                          timeout_enable,
  output logic [TIMEOUT_WIDTH-1:0]      timeout,
  output logic [BATCH_AGE_WIDTH-1:0]    ctl_batch_age,

  input  logic [SLOT_WIDTH:0]           free_slots,
  input  logic [5:0]                    open_contexts,
  input  logic                          launched,
  input  logic [WAVE_COUNT_WIDTH-1:0]   launched_count,
  input  logic                          flushed
);

  localparam logic [9:0] WORD_CONTROL = 10'd0;
  localparam logic [9:0] WORD_TIMEOUT = 10'd1;
  localparam logic [9:0] WORD_BATCH_AGE = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_RECORD_COUNT = 10'd4;
  localparam logic [9:0] WORD_WAVE_COUNT = 10'd5;
  localparam logic [9:0] WORD_FLUSH_COUNT = 10'd6;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic                       write_ready;
  logic                       write_accept;
  logic [9:0]                 write_word;
  logic [15:0]                write_data;
  logic [1:0]                 write_strobe;
  logic                       read_ready;
  logic                       read_accept;
  logic [9:0]                 read_word;
  logic [31:0]                read_value;
  logic                       read_mapped;
  logic [BATCH_AGE_WIDTH-1:0] batch_age;
  logic [31:0]                record_count;
  logic [31:0]                wave_count;
  logic [31:0]                flush_count;

  // Raise both write readies for one edge once address and data are offered
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) write_ready <= 1'b0;
    else write_ready <= axi_awvalid & axi_wvalid & ~write_ready & ~axi_bvalid;
  end

  // Hold the request in registers so that the accepting edge works from them
  always_ff @(posedge cfg_clk) begin
    if (~write_ready) begin
      write_word <= axi_awaddr[11:2];
      write_data <= axi_wdata[15:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  // Write the settings
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      timeout_enable <= 1'b1;
      timeout <= TIMEOUT_WIDTH'(16'h0100);
      batch_age <= BATCH_AGE_WIDTH'(8'h40);
    end else if (write_accept) begin
      case (write_word)
        WORD_CONTROL: begin
          if (write_strobe[0]) timeout_enable <= write_data[0];
        end
        WORD_TIMEOUT: begin
          if (write_strobe[0]) timeout[7:0] <= write_data[7:0];
          if (write_strobe[1]) timeout[15:8] <= write_data[15:8];
        end
        WORD_BATCH_AGE: begin
          if (write_strobe[0]) batch_age <= write_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Answer the write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_accept) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= (write_word <= WORD_FLUSH_COUNT) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Accept one read at a time
  assign axi_arready = read_ready;
  assign read_accept = read_ready & axi_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) read_ready <= 1'b0;
    else read_ready <= axi_arvalid & ~read_ready & ~axi_rvalid;
  end

  always_ff @(posedge cfg_clk) begin
    if (~read_ready) read_word <= axi_araddr[11:2];
  end

  // Read the registers, core counters included, as they stand at the accepting edge
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_CONTROL: read_value[0] = timeout_enable;
      WORD_TIMEOUT: read_value[TIMEOUT_WIDTH-1:0] = timeout;
      WORD_BATCH_AGE: read_value[BATCH_AGE_WIDTH-1:0] = batch_age;
      WORD_STATUS: begin
        read_value[7:0] = free_slots;
        read_value[13:8] = open_contexts;
        read_value[16] = ~core_rst_n;
      end
      WORD_RECORD_COUNT: read_value = record_count;
      WORD_WAVE_COUNT: read_value = wave_count;
      WORD_FLUSH_COUNT: read_value = flush_count;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= '0;
    end else if (read_accept) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      axi_rdata <= read_value;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // Count launched records, waves and flushes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_count <= '0;
      wave_count <= '0;
      flush_count <= '0;
    end else begin
      if (launched) record_count <= record_count + 32'(launched_count);
      if (launched) wave_count <= wave_count + 1'b1;
      if (flushed) flush_count <= flush_count + 1'b1;
    end
  end

  // Copy BATCH_AGE into the core domain for the partitions
  always_ff @(posedge core_clk) begin
    ctl_batch_age <= batch_age;
  end

endmodule
