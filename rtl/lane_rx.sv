// Lane input registers and elastic buffer from the recovered clock into core_clk.
module lane_rx
  import silistra_pkg::*;
#(
  parameter int TARGET = 4,                  // words in the buffer at rest
  parameter int DROP_ABOVE = TARGET + 2,     // fill as the write side sees it
  parameter int REPEAT_BELOW = TARGET - 2,   // fill as the read side sees it
  parameter int START_AT = TARGET - 3        // fill as the read side sees it
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_ctrl,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        lane_valid,
  output logic [31:0] lane_data,
  output logic [1:0]  lane_kind,
  output logic        lane_symbol_error,
  output logic        lane_in_reset,
  output logic [1:0]  skip_dropped,          // skip words dropped, 0 to 2 a core cycle
  output logic        skip_repeated
);

  localparam int ENTRIES = 16;
  localparam int CLEAR_DELAY = 8;
  localparam int RESUME_DELAY = CLEAR_DELAY + 4;
  localparam logic [35:0] LANE_SKIP = {4'hF, WORD_SKIP};

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // INPUT REGISTERS
  logic [35:0] in_word_q;

  always_ff @(posedge rx_clk) begin
    in_word_q <= {rx_ctrl, rx_data};
  end

  // RESET SEQUENCE
  // The write pointer clears CLEAR_DELAY cycles after the reset asserts, and writing resumes RESUME_DELAY
  // cycles after it ends. The in-reset flag covers the pointer's jump to 0 on both sides, so the read side
  // has flushed before it can see the jump, and it waits with an empty buffer when writing resumes.
  logic [RESUME_DELAY-1:0] reset_history_q;
  logic                    in_reset_q;
  logic                    write_open;
  logic                    pointer_clear;

  always_ff @(posedge rx_clk) begin
    reset_history_q <= {reset_history_q[RESUME_DELAY-2:0], ~rx_rst_n};
    in_reset_q <= ~rx_rst_n | (|reset_history_q[CLEAR_DELAY-1:0]);
  end

  assign pointer_clear = reset_history_q[CLEAR_DELAY-1];
  assign write_open = rx_rst_n & ~(|reset_history_q);

  // WRITE CONTROL
  // Each binary pointer takes its top bit from the Gray register, where it is the same bit.
  logic [3:0] write_index_q;
  logic [4:0] write_gray_q;
  logic [4:0] write_ptr;
  logic [4:0] write_ptr_next;
  logic [4:0] read_gray_rx;
  logic       above_target_q;
  logic       in_skip;
  logic       full;
  logic       write_enable;

  assign in_skip = in_word_q == LANE_SKIP;
  assign full = write_gray_q == {~read_gray_rx[4:3], read_gray_rx[2:0]};
  assign write_enable = write_open & ~full & ~(in_skip & above_target_q);
  assign write_ptr = {write_gray_q[4], write_index_q};
  assign write_ptr_next = write_ptr + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (pointer_clear) begin
      write_index_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_index_q <= write_ptr_next[3:0];
      write_gray_q <= to_gray(write_ptr_next);
    end
  end

  always_ff @(posedge rx_clk) begin
    above_target_q <= (write_ptr - to_binary(read_gray_rx)) > 5'(DROP_ABOVE);
  end

  // SKIP-WORD DROP COUNT
  // Two skip words in a row can both be dropped, so drops cross as a two-bit Gray count, not a toggle.
  // The count clears with the pointers, inside the lane's in-reset window.
  logic       skip_drop;
  logic [1:0] drop_gray_q;

  assign skip_drop = write_open & in_skip & above_target_q;

  always_ff @(posedge rx_clk) begin
    if (pointer_clear) begin
      drop_gray_q <= '0;
    end else if (skip_drop) begin
      drop_gray_q <= {drop_gray_q[0], ~drop_gray_q[1]};
    end
  end

  // WRITE-SIDE CLASSIFICATION
  // Each word is stored with its kind and error flag, so the read side in core_clk only selects an
  // entry and the crossing bound covers no decode.
  logic [1:0]  in_kind;
  logic        in_error;

  always_comb begin
    in_kind = KIND_IDLE;
    in_error = 1'b0;
    if (in_word_q[35:32] == 4'h0) begin
      in_kind = KIND_DATA;
    end else if (in_word_q == {4'hF, WORD_MARKER}) begin
      in_kind = KIND_MARKER;
    end else if (in_word_q == LANE_SKIP) begin
      in_kind = KIND_SKIP;
    end else if (in_word_q != {4'hF, WORD_IDLE}) begin
      in_error = 1'b1;
    end
  end

  // STORAGE
  // An entry holds the error flag, the kind and the data word, from the top bit down.
  logic [34:0] entry_word [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [34:0] word_q;

    clock_gate u_gate (
      .clk     (rx_clk),
      .enable  (write_enable & (write_index_q == 4'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {in_error, in_kind, in_word_q[31:0]};
    end

    assign entry_word[i] = word_q;
  end

  // POINTER SYNCHRONIZERS
  logic [4:0] read_gray_q;
  logic [4:0] write_gray_core;

  sync_2ff #(.WIDTH(5)) u_sync_write_gray (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  sync_2ff #(.WIDTH(5)) u_sync_read_gray (
    .clk (rx_clk),
    .d   (read_gray_q),
    .q   (read_gray_rx)
  );

  sync_2ff u_sync_reset (
    .clk (core_clk),
    .d   (in_reset_q),
    .q   (lane_in_reset)
  );

  logic [1:0] drop_gray_core;

  sync_2ff #(.WIDTH(2)) u_sync_drop_gray (
    .clk (core_clk),
    .d   (drop_gray_q),
    .q   (drop_gray_core)
  );

  // HEAD WORD
  // The read index is kept once more in one-hot form, which drives the read multiplexer.
  logic [3:0]         read_index_q;
  logic [ENTRIES-1:0] read_select_q;
  logic [34:0]        head_word;
  logic [1:0]         head_kind;
  logic               head_error;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_word = head_word | (entry_word[i] & {35{read_select_q[i]}});
    end
  end

  assign head_kind = head_word[33:32];
  assign head_error = head_word[34];

  // READ CONTROL
  // The write pointer reaches the read side two to three cycles late, so the read side sees about two
  // words fewer than the buffer holds and the write side about one more. The thresholds are offset to
  // match, and reading starts three words early to cover the start-up pipeline.
  logic       read_flush;
  logic       running_q;
  logic       fill_low_q;
  logic [4:0] read_ptr;
  logic [4:0] fill_seen;
  logic       empty;
  logic       repeat_skip;
  logic       advance;
  logic [4:0] read_ptr_next;

  assign read_flush = ~core_rst_n | lane_in_reset;
  assign read_ptr = {read_gray_q[4], read_index_q};
  assign fill_seen = to_binary(write_gray_core) - read_ptr;
  assign empty = read_gray_q == write_gray_core;
  assign repeat_skip = lane_valid & (lane_kind == KIND_SKIP) & fill_low_q;
  assign advance = running_q & ~repeat_skip & ~empty;
  assign read_ptr_next = read_ptr + 5'd1;

  always_ff @(posedge core_clk) begin
    fill_low_q <= fill_seen < 5'(REPEAT_BELOW);
  end

  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      running_q <= 1'b0;
      read_index_q <= '0;
      read_select_q <= ENTRIES'(1);
      read_gray_q <= '0;
    end else begin
      if (fill_seen >= 5'(START_AT)) begin
        running_q <= 1'b1;
      end
      if (advance) begin
        read_index_q <= read_ptr_next[3:0];
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
        read_gray_q <= to_gray(read_ptr_next);
      end
    end
  end

  // OUTPUT REGISTERS
  // A skip word stays in the output register while the fill is low, which repeats it.
  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      lane_valid <= 1'b0;
      lane_kind <= KIND_IDLE;
      lane_symbol_error <= 1'b0;
    end else if (advance) begin
      lane_valid <= 1'b1;
      lane_kind <= head_kind;
      lane_symbol_error <= head_error;
    end else begin
      lane_valid <= repeat_skip;
      lane_symbol_error <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      lane_data <= head_word[31:0];
    end
  end

  // SKIP-WORD EVENTS
  // The last seen drop count has no reset. It follows the synchronized count through every reset, so a
  // count cleared in the lane's reset is never taken as drops.
  logic [1:0] drop_seen_q;
  logic [1:0] drop_count_core;
  logic [1:0] drop_count_seen;

  assign drop_count_core = {drop_gray_core[1], drop_gray_core[1] ^ drop_gray_core[0]};
  assign drop_count_seen = {drop_seen_q[1], drop_seen_q[1] ^ drop_seen_q[0]};

  always_ff @(posedge core_clk) begin
    drop_seen_q <= drop_gray_core;
  end

  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      skip_dropped <= '0;
      skip_repeated <= 1'b0;
    end else begin
      skip_dropped <= drop_count_core - drop_count_seen;
      skip_repeated <= repeat_skip;
    end
  end

endmodule
