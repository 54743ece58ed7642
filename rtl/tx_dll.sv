// Transmit link layer: sequence numbers, LCRC, replay buffer and replay on NAK or timeout.
module tx_dll
  import silistra_pkg::*;
#(
  parameter int BANKS = 4,                                // replay buffer banks of 256 words
  parameter int INDEX_ENTRIES = 128,                      // replay index entries, a power of two
  parameter bit FULL_GUARD = 1'b1                         // refuse intake when the buffer is exactly full
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_dwen,
  input  logic        in_sop,
  input  logic        in_eop,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [1:0]  out_dwen,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_ready,
  input  logic        rx_ack_valid,
  input  logic        rx_ack_nak,
  input  logic [11:0] rx_ack_seq,
  input  logic [15:0] replay_timeout,
  output logic        replay_active,
  output logic        replay_event,
  output logic        replay_timer_event,
  output logic        replay_rollover,
  output logic        nak_received
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ADDR_BITS = 8 + BANK_BITS;
  localparam int INDEX_BITS = $clog2(INDEX_ENTRIES);
  localparam int HELD_BITS = INDEX_BITS + 1;              // held TLPs, up to a full index
  localparam int MAX_WORDS = (4 + MAX_PAYLOAD_DW) / 2;    // words of the largest TLP
  localparam int COUNT_BITS = $clog2(MAX_WORDS + 1);
  localparam int ROOM_LIMIT = (1 << ADDR_BITS) - MAX_WORDS;
  localparam int TIMER_BITS = $bits(replay_timeout);
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // PARALLEL LCRC
  // The LCRC update is linear in state and data, so each next-state bit is the parity of the
  // state and data bits whose unit vectors set it in the serial definition.
  function automatic logic [95:0] beat_row(input logic [4:0] bit_index);
    logic [95:0] row;
    logic [95:0] unit;
    logic [31:0] result;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      result = lcrc_step32(lcrc_step32(unit[31:0], unit[63:32]), unit[95:64]);
      row[j] = result[bit_index];
    end
    return row;
  endfunction

  function automatic logic [63:0] dword_row(input logic [4:0] bit_index);
    logic [63:0] row;
    logic [63:0] unit;
    logic [31:0] result;
    for (int j = 0; j < 64; j++) begin
      unit = 64'd1 << j;
      result = lcrc_step32(unit[31:0], unit[63:32]);
      row[j] = result[bit_index];
    end
    return row;
  endfunction

  // ACK AND NAK INTAKE
  // A received ACK or NAK is registered, then classified against the TLPs fully accepted
  // before that cycle, then applied.
  logic [11:0] next_seq_q;                 // sequence number of the next TLP accepted
  logic [11:0] acked_q;                    // newest TLP acknowledged
  logic [11:0] last_q;                     // newest TLP fully accepted
  logic [HELD_BITS-1:0] held_q;            // TLPs fully accepted and not acknowledged
  logic        ack_in_valid_q;
  logic        ack_in_nak_q;
  logic [11:0] ack_in_seq_q;
  logic        ack_apply_valid_q;
  logic        ack_apply_nak_q;
  logic        ack_apply_purge_q;
  logic        ack_apply_ignore_q;
  logic [11:0] ack_apply_seq_q;
  logic [HELD_BITS-1:0] ack_apply_count_q;  // TLPs the purge frees
  logic [11:0] acked_seen;
  logic [11:0] ack_distance;
  logic        ack_above_last;
  logic        ack_purge;
  logic        ack_ignore;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid_q <= 1'b0;
    end else begin
      ack_in_valid_q <= rx_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_in_nak_q <= rx_ack_nak;
    ack_in_seq_q <= rx_ack_seq;
  end

  // A purge applied this cycle is seen by the DLLP being classified behind it.
  assign acked_seen = (ack_apply_valid_q && ack_apply_purge_q) ? ack_apply_seq_q : acked_q;
  assign ack_distance = ack_in_seq_q - acked_seen;
  assign ack_above_last = 12'(last_q - ack_in_seq_q) >= 12'd2048;
  assign ack_purge = ack_distance != 12'd0 && !ack_distance[11] && !ack_above_last;
  assign ack_ignore = !ack_distance[11] && ack_above_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_apply_valid_q <= 1'b0;
    end else begin
      ack_apply_valid_q <= ack_in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ack_apply_nak_q <= ack_in_nak_q;
    ack_apply_purge_q <= ack_purge;
    ack_apply_ignore_q <= ack_ignore;
    ack_apply_seq_q <= ack_in_seq_q;
    ack_apply_count_q <= ack_distance[HELD_BITS-1:0];
  end

  logic purge;
  logic nak_now;

  assign purge = ack_apply_valid_q && ack_apply_purge_q;
  assign nak_now = ack_apply_valid_q && ack_apply_nak_q && !ack_apply_ignore_q;

  // TRANSMIT INTAKE
  logic                  in_ready_q;
  logic                  in_open_q;              // a TLP is being accepted
  logic [11:0]           open_seq_q;
  logic [ADDR_BITS-1:0]  open_start_q;
  logic [COUNT_BITS-1:0] open_words_q;           // words of the open TLP written so far
  logic [ADDR_BITS-1:0]  write_addr_q;
  logic [ADDR_BITS-1:0]  oldest_start_q;
  logic [QUEUE_BITS:0]   occupancy_q;            // beats between the source and the queue output
  logic                  accept;
  logic                  accept_last;
  logic                  write;
  logic [INDEX_BITS-1:0] index_write_sel;
  logic [ADDR_BITS-1:0]  index_write_start;
  logic [COUNT_BITS-1:0] index_write_words;
  logic [ADDR_BITS-1:0]  used;
  logic                  room;
  logic                  open_next;
  logic                  queue_room;
  logic                  replay_busy;

  // The low dword of a beat is always valid.
  logic unused_dwen;

  assign unused_dwen = in_dwen[0];
  assign in_ready = in_ready_q;
  assign accept = in_valid && in_ready_q;
  assign accept_last = accept && in_eop;

  // Words past the largest TLP are sent but not kept, so a malformed TLP can't overrun the buffer.
  assign write = accept && (in_sop || open_words_q != COUNT_BITS'(MAX_WORDS));

  assign index_write_sel = in_sop ? next_seq_q[INDEX_BITS-1:0] : open_seq_q[INDEX_BITS-1:0];
  assign index_write_start = in_sop ? write_addr_q : open_start_q;
  assign index_write_words = in_sop ? COUNT_BITS'(1) : (open_words_q + COUNT_BITS'(write));

  // A buffer that is exactly full reads as empty, since the pointers carry no wrap bit. FULL_GUARD
  // tells the two apart by the held count.
  logic exactly_full;

  assign used = write_addr_q - oldest_start_q;
  assign exactly_full = FULL_GUARD && used == ADDR_BITS'(0) && held_q != HELD_BITS'(0);
  assign room = used <= ADDR_BITS'(ROOM_LIMIT) && !exactly_full;
  assign open_next = (in_open_q || (accept && in_sop)) && !accept_last;

  // The cycle after a TLP's last word is left free for its LCRC beat. A new TLP needs a free
  // index entry and room for the largest TLP, as its size is not known before its first beat.
  logic in_ready_next;

  assign queue_room = occupancy_q <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - 4);
  assign in_ready_next = !accept_last && queue_room && (open_next || (!replay_busy && !held_q[INDEX_BITS] && room));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      in_open_q <= 1'b0;
      open_words_q <= '0;
      write_addr_q <= '0;
      last_q <= 12'hFFF;
    end else begin
      in_ready_q <= in_ready_next;
      in_open_q <= open_next;
      if (write) begin
        write_addr_q <= write_addr_q + 1'b1;
      end
      if (accept && in_sop) begin
        open_words_q <= COUNT_BITS'(1);
      end else if (write) begin
        open_words_q <= open_words_q + 1'b1;
      end
      if (accept_last) begin
        last_q <= in_sop ? next_seq_q : open_seq_q;
      end
    end
  end

  // TLP start registers
  logic start_gclk;

  clock_gate u_start_gate (
    .clk     (clk),
    .enable  (!rst_n || (accept && in_sop)),
    .scan_en (scan_en),
    .gclk    (start_gclk)
  );

  always_ff @(posedge start_gclk) begin
    if (!rst_n) begin
      next_seq_q <= '0;
      open_seq_q <= '0;
      open_start_q <= '0;
    end else begin
      next_seq_q <= next_seq_q + 12'd1;
      open_seq_q <= next_seq_q;
      open_start_q <= write_addr_q;
    end
  end

  // REPLAY INDEX
  // Each entry holds the start address and word count of one TLP, written at its last word.
  logic [ADDR_BITS-1:0]  index_start [INDEX_ENTRIES];
  logic [COUNT_BITS-1:0] index_words [INDEX_ENTRIES];

  for (genvar e = 0; e < INDEX_ENTRIES; e++) begin : g_index
    logic                  entry_clk;
    logic [ADDR_BITS-1:0]  start_q;
    logic [COUNT_BITS-1:0] words_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (accept_last && index_write_sel == INDEX_BITS'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start_q <= index_write_start;
      words_q <= index_write_words;
    end

    assign index_start[e] = start_q;
    assign index_words[e] = words_q;
  end

  // REPLAY CONTROL
  localparam logic [2:0] REPLAY_IDLE = 3'd0;
  localparam logic [2:0] REPLAY_WAIT = 3'd1;    // for the open TLP's last word
  localparam logic [2:0] REPLAY_PICK = 3'd2;    // choose the next TLP
  localparam logic [2:0] REPLAY_LOAD = 3'd3;    // read its index entry
  localparam logic [2:0] REPLAY_READ = 3'd4;

  logic [2:0]            replay_state_q;
  logic [11:0]           replay_seq_q;
  logic                  replay_restart_q;     // next TLP is the oldest held
  logic [ADDR_BITS-1:0]  read_addr_q;
  logic [COUNT_BITS-1:0] read_left_q;
  logic                  read_first_q;
  logic [1:0]            replay_num_q;
  logic [TIMER_BITS-1:0] timer_q;          // as wide as REPLAY_TIMEOUT, so it reaches every setting
  logic                  timer_expired_q;
  logic                  read;
  logic                  read_last;
  logic                  tag1_valid_q;
  logic                  tag2_valid_q;
  logic                  tag3_valid_q;

  assign read = replay_state_q == REPLAY_READ && occupancy_q <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - 2);
  assign read_last = read_left_q == COUNT_BITS'(1);

  // New TLPs wait until the last replayed word has left the SRAM wrapper, because both
  // sources meet at the LCRC stage.
  assign replay_busy = replay_state_q != REPLAY_IDLE || tag1_valid_q || tag2_valid_q || tag3_valid_q;
  assign replay_active = replay_state_q != REPLAY_IDLE;

  // Oldest start address, and the index entry of the TLP about to be replayed. One read port
  // serves both, since no new TLP is accepted while a replay loads.
  logic [INDEX_BITS-1:0] index_read_sel;
  logic [ADDR_BITS-1:0]  index_read_start;
  logic [COUNT_BITS-1:0] index_read_words;
  logic [11:0]           oldest_seq;

  assign oldest_seq = acked_q + 12'd1;
  assign index_read_sel = (replay_state_q == REPLAY_LOAD) ? replay_seq_q[INDEX_BITS-1:0] : oldest_seq[INDEX_BITS-1:0];
  assign index_read_start = index_start[index_read_sel];
  assign index_read_words = index_words[index_read_sel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_start_q <= '0;
    end else if (replay_state_q != REPLAY_LOAD) begin
      if (held_q != HELD_BITS'(0)) begin
        oldest_start_q <= index_read_start;
      end else if (in_open_q) begin
        oldest_start_q <= open_start_q;
      end else begin
        oldest_start_q <= write_addr_q;
      end
    end
  end

  // Replay requests
  logic [HELD_BITS-1:0] held_after;
  logic        nak_request;
  logic        timer_request;
  logic        request;
  logic        held_remains;

  assign held_after = held_q + HELD_BITS'(accept_last) - (purge ? ack_apply_count_q : HELD_BITS'(0));
  assign held_remains = accept_last || !purge || held_q != ack_apply_count_q;
  assign nak_request = nak_now && held_remains;
  assign timer_request = timer_expired_q && replay_state_q == REPLAY_IDLE && held_q != HELD_BITS'(0) && !purge;
  assign request = nak_request || timer_request;

  // Next TLP after the one just read: its successor if still held, else the oldest held if
  // the successor was purged, else the end of the replay.
  logic [11:0] replay_distance;
  logic        successor_held;
  logic        successor_purged;

  assign replay_distance = replay_seq_q - acked_q;
  assign successor_held = replay_distance < 12'(held_q);
  assign successor_purged = replay_distance[11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_q <= 12'hFFF;
      held_q <= '0;
      replay_state_q <= REPLAY_IDLE;
      replay_seq_q <= '0;
      replay_restart_q <= 1'b0;
      replay_num_q <= '0;
      timer_q <= '0;
      timer_expired_q <= 1'b0;
      replay_event <= 1'b0;
      replay_timer_event <= 1'b0;
      replay_rollover <= 1'b0;
      nak_received <= 1'b0;
    end else begin
      held_q <= held_after;
      if (purge) begin
        acked_q <= ack_apply_seq_q;
      end

      replay_event <= request;
      replay_timer_event <= timer_request;
      nak_received <= ack_apply_valid_q && ack_apply_nak_q;

      // Four replays in a row without a purge count as a rollover.
      replay_rollover <= request && (purge ? 2'd0 : replay_num_q) == 2'd3;
      if (request) begin
        replay_num_q <= (purge ? 2'd0 : replay_num_q) + 2'd1;
      end else if (purge) begin
        replay_num_q <= '0;
      end

      // The timer runs while TLPs are held and no replay is under way.
      if (purge || held_q == HELD_BITS'(0) || replay_state_q != REPLAY_IDLE || request) begin
        timer_q <= '0;
        timer_expired_q <= 1'b0;
      end else begin
        timer_q <= timer_q + TIMER_BITS'(1);
        timer_expired_q <= timer_q >= replay_timeout;
      end

      case (replay_state_q)
        REPLAY_IDLE: begin
          if (request) begin
            replay_state_q <= REPLAY_WAIT;
            replay_restart_q <= 1'b1;
          end
        end

        REPLAY_WAIT: begin
          if (!in_open_q && !in_ready_q) begin
            replay_state_q <= REPLAY_PICK;
          end
        end

        REPLAY_PICK: begin
          replay_restart_q <= nak_request && !replay_restart_q && !successor_purged;
          if (replay_restart_q || successor_purged) begin
            if (held_q != HELD_BITS'(0)) begin
              replay_seq_q <= oldest_seq;
              replay_state_q <= REPLAY_LOAD;
            end else begin
              replay_state_q <= REPLAY_IDLE;
            end
          end else if (successor_held) begin
            replay_seq_q <= replay_seq_q + 12'd1;
            replay_state_q <= REPLAY_LOAD;
          end else begin
            replay_state_q <= REPLAY_IDLE;
          end
        end

        REPLAY_LOAD: begin
          if (nak_request) begin
            replay_restart_q <= 1'b1;
          end
          replay_state_q <= REPLAY_READ;
        end

        default: begin
          if (nak_request) begin
            replay_restart_q <= 1'b1;
          end
          if (read && read_last) begin
            replay_state_q <= REPLAY_PICK;
          end
        end
      endcase
    end
  end

  // Replay read address
  logic read_gclk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (!rst_n || replay_state_q == REPLAY_LOAD || read),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      read_addr_q <= '0;
      read_left_q <= '0;
      read_first_q <= 1'b0;
    end else if (replay_state_q == REPLAY_LOAD) begin
      read_addr_q <= index_read_start;
      read_left_q <= index_read_words;
      read_first_q <= 1'b1;
    end else begin
      read_addr_q <= read_addr_q + 1'b1;
      read_left_q <= read_left_q - 1'b1;
      read_first_q <= 1'b0;
    end
  end

  // REPLAY BUFFER
  logic [BANKS-1:0]     bank_ce;
  logic [7:0]           bank_addr;
  logic [63:0]          bank_rdata [BANKS];

  assign bank_addr = write ? write_addr_q[7:0] : read_addr_q[7:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_ce[b] = (write && write_addr_q[ADDR_BITS-1:8] == BANK_BITS'(b)) || (read && read_addr_q[ADDR_BITS-1:8] == BANK_BITS'(b));

    sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (write),
      .addr    (bank_addr),
      .wdata   (in_data),
      .rdata   (bank_rdata[b])
    );
  end

  // Read tags travel beside the wrapper's three-cycle read.
  logic        tag1_first_q;
  logic        tag1_last_q;
  logic [11:0] tag1_seq_q;
  logic [BANK_BITS-1:0] tag1_bank_q;
  logic        tag2_first_q;
  logic        tag2_last_q;
  logic [11:0] tag2_seq_q;
  logic [BANK_BITS-1:0] tag2_bank_q;
  logic        tag3_first_q;
  logic        tag3_last_q;
  logic [11:0] tag3_seq_q;
  logic [BANK_BITS-1:0] tag3_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_valid_q <= 1'b0;
      tag2_valid_q <= 1'b0;
      tag3_valid_q <= 1'b0;
    end else begin
      tag1_valid_q <= read;
      tag2_valid_q <= tag1_valid_q;
      tag3_valid_q <= tag2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    tag1_first_q <= read_first_q;
    tag1_last_q <= read_last;
    tag1_seq_q <= replay_seq_q;
    tag1_bank_q <= read_addr_q[ADDR_BITS-1:8];
    tag2_first_q <= tag1_first_q;
    tag2_last_q <= tag1_last_q;
    tag2_seq_q <= tag1_seq_q;
    tag2_bank_q <= tag1_bank_q;
    tag3_first_q <= tag2_first_q;
    tag3_last_q <= tag2_last_q;
    tag3_seq_q <= tag2_seq_q;
    tag3_bank_q <= tag2_bank_q;
  end

  // SOURCE SELECT
  // A replayed TLP's last word is full unless its dword count, from dw0, is odd.
  logic [63:0] replay_word;
  logic        replay_odd_q;
  logic        replay_odd;
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_sop;
  logic        source_eop;
  logic        source_high;                // high dword valid on the last beat
  logic [11:0] source_seq;

  logic        first_odd;

  assign replay_word = bank_rdata[tag3_bank_q];
  assign first_odd = ((tlp_header_dwords(replay_word[31:0]) + 3'(tlp_payload_dwords(replay_word[31:0]))) & 3'd1) != 3'd0;
  assign replay_odd = tag3_first_q ? first_odd : replay_odd_q;

  always_ff @(posedge clk) begin
    if (tag3_valid_q && tag3_first_q) begin
      replay_odd_q <= replay_odd;
    end
  end

  always_comb begin
    if (tag3_valid_q) begin
      source_valid = 1'b1;
      source_data = replay_word;
      source_sop = tag3_first_q;
      source_eop = tag3_last_q;
      source_high = !replay_odd;
      source_seq = tag3_seq_q;
    end else begin
      source_valid = accept;
      source_data = in_data;
      source_sop = in_sop;
      source_eop = in_eop;
      source_high = in_dwen[1];
      source_seq = next_seq_q;
    end
  end

  // REALIGNMENT
  // The sequence dword goes first, so every TLP dword moves up by one. The beat after a TLP's
  // last word carries the LCRC, alone or behind the last dword.
  localparam logic [1:0] LCRC_NONE = 2'd0;
  localparam logic [1:0] LCRC_LOW = 2'd1;
  localparam logic [1:0] LCRC_HIGH = 2'd2;

  logic        align_valid_q;
  logic [31:0] align_low_q;
  logic [31:0] align_high_q;
  logic        align_sop_q;
  logic        align_eop_q;
  logic [1:0]  align_lcrc_q;
  logic [31:0] carry_q;
  logic        extra_q;                    // LCRC beat due
  logic        extra_carry_q;              // carry holds the last TLP dword

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
      extra_q <= 1'b0;
    end else begin
      align_valid_q <= extra_q || source_valid;
      extra_q <= !extra_q && source_valid && source_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (extra_q) begin
      align_sop_q <= 1'b0;
      align_eop_q <= 1'b1;
      align_low_q <= extra_carry_q ? carry_q : 32'd0;
      align_high_q <= 32'd0;
      align_lcrc_q <= extra_carry_q ? LCRC_HIGH : LCRC_LOW;
    end else begin
      align_sop_q <= source_sop;
      align_eop_q <= 1'b0;
      align_low_q <= source_sop ? {20'd0, source_seq} : carry_q;
      align_high_q <= source_data[31:0];
      align_lcrc_q <= LCRC_NONE;
    end
    if (!extra_q && source_valid) begin
      carry_q <= source_data[63:32];
      extra_carry_q <= source_high;
    end
  end

  // LCRC
  logic [31:0] crc_q;
  logic [31:0] crc_base;
  logic [31:0] crc_beat;
  logic [31:0] crc_dword;

  assign crc_base = align_sop_q ? 32'hFFFF_FFFF : crc_q;

  for (genvar i = 0; i < 32; i++) begin : g_lcrc
    localparam logic [95:0] BEAT_ROW = beat_row(5'(i));
    localparam logic [63:0] DWORD_ROW = dword_row(5'(i));

    assign crc_beat[i] = ^({align_high_q, align_low_q, crc_base} & BEAT_ROW);
    assign crc_dword[i] = ^({align_low_q, crc_base} & DWORD_ROW);
  end

  always_ff @(posedge clk) begin
    if (align_valid_q) begin
      crc_q <= crc_beat;
    end
  end

  logic [63:0] link_data;
  logic [1:0]  link_dwen;

  always_comb begin
    case (align_lcrc_q)
      LCRC_LOW: begin
        link_data = {32'd0, ~crc_base};
        link_dwen = 2'b01;
      end
      LCRC_HIGH: begin
        link_data = {~crc_dword, align_low_q};
        link_dwen = 2'b11;
      end
      default: begin
        link_data = {align_high_q, align_low_q};
        link_dwen = 2'b11;
      end
    endcase
  end

  // OUTPUT QUEUE
  // Sources start a beat only while the queue can take every beat in flight, so it never overflows.
  logic [63:0]           queue_data [QUEUE_DEPTH];
  logic [1:0]            queue_dwen [QUEUE_DEPTH];
  logic                  queue_sop [QUEUE_DEPTH];
  logic                  queue_eop [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_q;
  logic [QUEUE_BITS-1:0] queue_read_q;
  logic [QUEUE_BITS:0]   queue_count_q;
  logic                  pop;

  assign out_valid = queue_count_q != '0;
  assign out_data = queue_data[queue_read_q];
  assign out_dwen = queue_dwen[queue_read_q];
  assign out_sop = queue_sop[queue_read_q];
  assign out_eop = queue_eop[queue_read_q];
  assign pop = out_valid && out_ready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [63:0] queue_data_q;
    logic [1:0]  queue_dwen_q;
    logic        queue_sop_q;
    logic        queue_eop_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (align_valid_q && queue_write_q == QUEUE_BITS'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data_q <= link_data;
      queue_dwen_q <= link_dwen;
      queue_sop_q <= align_sop_q;
      queue_eop_q <= align_eop_q;
    end

    assign queue_data[e] = queue_data_q;
    assign queue_dwen[e] = queue_dwen_q;
    assign queue_sop[e] = queue_sop_q;
    assign queue_eop[e] = queue_eop_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      occupancy_q <= '0;
    end else begin
      if (align_valid_q) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (QUEUE_BITS + 1)'(align_valid_q) - (QUEUE_BITS + 1)'(pop);
      occupancy_q <= occupancy_q + (QUEUE_BITS + 1)'(accept) + (QUEUE_BITS + 1)'(accept_last) + (QUEUE_BITS + 1)'(read) + (QUEUE_BITS + 1)'(read && read_last) - (QUEUE_BITS + 1)'(pop);
    end
  end

endmodule
