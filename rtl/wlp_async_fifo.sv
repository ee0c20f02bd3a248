// Batch FIFO from se_clk to core_clk
module wlp_async_fifo
  import wlp_pkg::*;
(
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic [BATCH_BITS-1:0] write_data,
  output logic                  write_open,
  output logic                  write_room,
  input  logic                  read_clk,
  input  logic                  read_reset_n,
  input  logic                  read_ready,
  output logic                  read_valid,
  output logic [BATCH_BITS-1:0] read_data
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_WIDTH = 3;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int CLEAR_CYCLES = 4;

  typedef enum logic [1:0] {
    WRITE_RUN     = 2'b00,
    WRITE_RELEASE = 2'b01,
    WRITE_HOLD    = 2'b10,
    WRITE_CLEAR   = 2'b11
  } write_state_t;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int position = POINTER_WIDTH - 2; position >= 0; position--)
      result[position] = result[position+1] ^ value[position];
    return result;
  endfunction

  write_state_t             write_state;
  write_state_t             write_next;
  logic [1:0]               clear_count;
  logic                     write_hold;
  pointer_t                 write_binary;
  pointer_t                 write_gray;
  pointer_t                 write_after;
  pointer_t                 write_used;
  logic                     read_ack_sync;
  pointer_t                 read_gray_sync;

  logic [DEPTH-1:0][BATCH_BITS-1:0] words;

  logic                     hold_sync;
  logic                     read_ack;
  pointer_t                 write_gray_sync;
  pointer_t                 read_binary;
  pointer_t                 read_gray;
  logic [DEPTH-1:0]         read_select;
  logic [BATCH_BITS-1:0]    read_word;
  pointer_t                 follow_binary;
  logic                     read_empty;
  logic                     read_now;

  // Synchronize the read pointer and the acknowledge
  wlp_sync u_ack_sync (
    .clk      (write_clk),
    .async_in (read_ack),
    .sync_out (read_ack_sync)
  );

  wlp_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // Step the reset handshake
  always_comb begin
    write_next = write_state;
    if (!write_reset_n) begin
      if (write_state == WRITE_CLEAR || (write_state == WRITE_HOLD && read_ack_sync))
        write_next = WRITE_CLEAR;
      else
        write_next = WRITE_HOLD;
    end
    else begin
      case (write_state)
        WRITE_RUN:
          write_next = WRITE_RUN;
        WRITE_HOLD:
          if (read_ack_sync)
            write_next = WRITE_CLEAR;
        WRITE_CLEAR:
          if (clear_count == 2'(CLEAR_CYCLES - 1))
            write_next = WRITE_RELEASE;
        WRITE_RELEASE:
          if (!read_ack_sync)
            write_next = WRITE_RUN;
      endcase
    end
  end

  // Keep hold in its own flop. It crosses to core_clk, and synthesis may recode the state
  // register.
  always_ff @(posedge write_clk) begin
    write_state <= write_next;
    write_hold <= write_next == WRITE_HOLD || write_next == WRITE_CLEAR;
  end

  // Count cycles in CLEAR
  always_ff @(posedge write_clk) begin
    if (write_state != WRITE_CLEAR)
      clear_count <= '0;
    else if (clear_count != 2'(CLEAR_CYCLES - 1))
      clear_count <= clear_count + 2'd1;
  end

  // Step or clear the write pointer
  always_ff @(posedge write_clk) begin
    if (write_state == WRITE_CLEAR) begin
      write_binary <= '0;
      write_gray <= '0;
    end
    else if (write_valid) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  // Open the input once RUN is reached on this edge
  assign write_open = write_state == WRITE_RUN || (write_state == WRITE_RELEASE && !read_ack_sync);

  // Leave one word free for the batch in the input register
  assign write_after = write_binary + POINTER_WIDTH'(write_valid);
  assign write_used = write_after - gray_to_binary(read_gray_sync);
  assign write_room = write_used <= POINTER_WIDTH'(DEPTH - 2);

  // Store each word behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic word_clk;
    logic [BATCH_BITS-1:0] word;

    wlp_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write_valid && write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[entry] = word;
  end

  // Synchronize hold and the write pointer
  wlp_sync u_hold_sync (
    .clk      (read_clk),
    .async_in (write_hold),
    .sync_out (hold_sync)
  );

  wlp_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  // Echo hold as the acknowledge, also in reset. A fixed ack of 1 in reset could be taken by the
  // write side as the answer to a new hold just as the core logic leaves reset and starts reading.
  always_ff @(posedge read_clk) begin
    read_ack <= hold_sync;
  end

  // Read one word when it is written and the next stage moves
  assign read_empty = read_gray == write_gray_sync;
  assign read_now = read_reset_n & ~read_ack & ~read_empty & read_ready;

  // Follow the write pointer while stopped, so that the FIFO reads as empty
  assign follow_binary = gray_to_binary(write_gray_sync);

  always_ff @(posedge read_clk) begin
    if (!read_reset_n || read_ack) begin
      read_binary <= follow_binary;
      read_gray <= write_gray_sync;
    end
    else if (read_now) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

  // Keep the word select one-hot in its own flops. Each bit fans out to a whole word.
  always_ff @(posedge read_clk) begin
    if (!read_reset_n || read_ack)
      read_select <= DEPTH'(1) << follow_binary[ADDRESS_WIDTH-1:0];
    else if (read_now)
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  end

  // Register the read word
  always_ff @(posedge read_clk) begin
    if (!read_reset_n)
      read_valid <= 1'b0;
    else if (read_ready)
      read_valid <= read_now;
  end

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_select[entry])
        read_word = read_word | words[entry];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_now)
      read_data <= read_word;
  end

endmodule
