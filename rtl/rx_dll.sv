// Receive link layer: sequence and LCRC checks of TLPs, CRC check and decode of DLLPs.
module rx_dll
  import silistra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tlp_valid,
  input  logic [63:0] tlp_data,
  input  logic [1:0]  tlp_dwen,
  input  logic        tlp_sop,
  input  logic        tlp_eop,
  input  logic        tlp_abort,
  input  logic        dllp_valid,
  input  logic [31:0] dllp_body,
  input  logic [15:0] dllp_crc,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic [1:0]  wr_dwen,
  output logic        wr_sop,
  output logic        wr_eop,
  output logic        wr_commit,
  output logic        wr_rollback,
  input  logic        buf_overflow,
  output logic        ack_tlp_ok,
  output logic        ack_duplicate,
  output logic        ack_nak_request,
  output logic [11:0] ack_next_seq,
  output logic        rx_ack_valid,
  output logic        rx_ack_nak,
  output logic [11:0] rx_ack_seq,
  output logic        fc_valid,
  output logic        fc_init,
  output logic [1:0]  fc_type,
  output logic [7:0]  fc_hdr,
  output logic [11:0] fc_data,
  output logic        lcrc_error,
  output logic        dup_tlp,
  output logic        ooo_tlp,
  output logic        dllp_error,
  output logic        malformed_tlp
);

  // CRC MATRICES
  // Each CRC is linear in its state and data, so every result bit is one XOR tree over a constant
  // mask. The masks come from the serial definitions at elaboration.
  function automatic logic [31:0][31:0] lcrc_state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = lcrc_step32(lcrc_step32(32'(1) << i, 32'd0), 32'd0);
      for (int b = 0; b < 32; b++) masks[b][i] = column[b];
    end
    return masks;
  endfunction

  // Bits 31:0 are the low dword, which goes first.
  function automatic logic [31:0][63:0] lcrc_data_masks();
    logic [31:0][63:0] masks;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      if (i < 32) begin
        column = lcrc_step32(lcrc_step32(32'd0, 32'(1) << i), 32'd0);
      end else begin
        column = lcrc_step32(32'd0, 32'(1) << (i - 32));
      end
      for (int b = 0; b < 32; b++) masks[b][i] = column[b];
    end
    return masks;
  endfunction

  function automatic logic [15:0][31:0] dllp_crc_masks();
    logic [15:0][31:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = dllp_crc16(32'(1) << i) ^ dllp_crc16(32'd0);
      for (int b = 0; b < 16; b++) masks[b][i] = column[b];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] LCRC_STATE = lcrc_state_masks();
  localparam logic [31:0][63:0] LCRC_DATA = lcrc_data_masks();
  localparam logic [31:0] LCRC_START = lcrc_step32(lcrc_step32(32'hFFFF_FFFF, 32'd0), 32'd0);
  localparam logic [15:0][31:0] DLLP_MASK = dllp_crc_masks();
  localparam logic [15:0] DLLP_BASE = dllp_crc16(32'd0);

  // A TLP followed by its LCRC leaves this remainder whatever the TLP.
  localparam logic [31:0] LCRC_RESIDUE = lcrc_step32(32'd0, 32'hFFFF_FFFF);

  localparam logic [1:0] SEQ_EQUAL = 2'd0;
  localparam logic [1:0] SEQ_DUPLICATE = 2'd1;
  localparam logic [1:0] SEQ_LATER = 2'd2;
  localparam logic [1:0] SEQ_DISCARD = 2'd3;   // started behind a TLP that failed, goes with it

  function automatic logic [1:0] seq_compare(input logic [11:0] expected, input logic [11:0] seq);
    logic [11:0] distance;
    distance = expected - seq;
    if (distance == 12'd0) return SEQ_EQUAL;
    if (distance <= 12'd2048) return SEQ_DUPLICATE;
    return SEQ_LATER;
  endfunction

  // INPUT STAGE
  // The stream is registered on entry. The data part of the LCRC update is computed from the incoming
  // beat alongside it, one half of the tree for each dword, which leaves little more than the CRC state
  // in the tree of the update below.
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [1:0]  in_dwen_q;
  logic        in_sop_q;
  logic        in_eop_q;
  logic        in_abort_q;
  logic [31:0] in_crc_low_q;
  logic [31:0] in_crc_high_q;
  logic [31:0] crc_low;
  logic [31:0] crc_high;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      crc_low[b] = ^(LCRC_DATA[b][31:0] & tlp_data[31:0]);
      crc_high[b] = ^(LCRC_DATA[b][63:32] & tlp_data[63:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_abort_q <= 1'b0;
    end else begin
      in_valid_q <= tlp_valid;
      in_abort_q <= tlp_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= tlp_data;
    in_dwen_q <= tlp_dwen;
    in_sop_q <= tlp_sop;
    in_eop_q <= tlp_eop;
    in_crc_low_q <= crc_low;
    in_crc_high_q <= crc_high;
  end

  // SEQUENCE STATE
  logic [11:0] next_seq_q;                 // NEXT_RCV_SEQ
  logic [11:0] expect_q;                   // NEXT_RCV_SEQ plus one while a written TLP awaits its verdict

  // OPEN TLP
  logic        open_q;
  logic [1:0]  class_q;
  logic        overflow_q;
  logic        bad_length_q;               // first dword gives no legal length
  logic [6:0]  beat_q;                     // beats so far, saturating
  logic [6:0]  last_beat_q;                // index of the last beat from the first dword
  logic [1:0]  last_dwen_q;
  logic [31:0] held_q;                     // high dword of the previous beat
  logic [31:0] crc_q;
  logic        tag_q;                      // alternates from TLP to TLP

  // TLP AWAITING ITS VERDICT
  logic       fin_valid_q;
  logic       fin_alone_q;                 // the LCRC came alone in the last beat
  logic       fin_match_q;                 // that LCRC matched
  logic [1:0] fin_class_q;
  logic       fin_malformed_q;
  logic       fin_overflow_q;
  logic       fin_tag_q;

  // buf_overflow answers the write beat of the cycle before, whose TLP the tag names.
  logic       wr_tag;
  logic       wrote_q;
  logic       wrote_tag_q;
  logic       overflow_fin;
  logic       overflow_open;

  assign overflow_fin = buf_overflow && wrote_q && fin_valid_q && wrote_tag_q == fin_tag_q;
  assign overflow_open = buf_overflow && wrote_q && open_q && wrote_tag_q == tag_q;

  // VERDICT
  logic lcrc_good;
  logic fin_written;
  logic fin_overflow;
  logic verdict_commit;
  logic verdict_rollback;
  logic verdict_advance;
  logic verdict_fail;

  logic fin_counted;
  logic failed_q;                          // a written TLP failed its verdict last cycle

  assign lcrc_good = fin_alone_q ? fin_match_q : crc_q == LCRC_RESIDUE;
  assign fin_counted = fin_valid_q && fin_class_q != SEQ_DISCARD;
  assign fin_written = fin_valid_q && fin_class_q == SEQ_EQUAL;
  assign fin_overflow = fin_overflow_q || overflow_fin;
  assign verdict_advance = fin_written && lcrc_good && (fin_malformed_q || !fin_overflow);
  assign verdict_commit = verdict_advance && !fin_malformed_q;
  assign verdict_rollback = fin_written && !verdict_commit;
  assign verdict_fail = fin_written && !verdict_advance;

  // ABORT
  // An abort, or a first beat while a TLP is open, drops the open TLP at once, so its rollback
  // leaves ahead of any beat of the next TLP. An abort also comes for a TLP cut before its first
  // beat got here, and every abort requests a NAK, whatever the sequence check decided.
  logic drop_open;
  logic abort_written;
  logic abort_nak;

  assign drop_open = open_q && (in_abort_q || (in_valid_q && in_sop_q));
  assign abort_written = drop_open && class_q == SEQ_EQUAL;
  assign abort_nak = in_abort_q || abort_written;

  // SEQUENCE CHECK AT THE FIRST BEAT
  logic        start;
  logic [11:0] seq;
  logic [1:0]  class_spec;
  logic [1:0]  class_actual;
  logic        use_actual;
  logic        behind_failed;
  logic [1:0]  start_class;
  logic        seq_expected;
  logic        start_equal;

  assign start = in_valid_q && in_sop_q;
  assign seq = in_data_q[11:0];
  assign class_spec = seq_compare(expect_q, seq);
  assign class_actual = seq_compare(next_seq_q, seq);
  assign use_actual = verdict_fail || abort_written;

  // The TLP sent right behind a failed one reaches this check in the verdict cycle or the next,
  // as its first dword may wait a cycle in rx_frame for the second. Had the failed TLP passed, it
  // would have been written, so it is discarded with it: not written, not counted, no ACK or NAK.
  assign behind_failed = (verdict_fail && seq_expected) || (failed_q && seq == next_seq_q + 12'd1);
  assign start_class = behind_failed ? SEQ_DISCARD : use_actual ? class_actual : class_spec;

  // Equal class by plain compares, for the load of expect_q
  assign seq_expected = seq == expect_q;
  assign start_equal = !behind_failed && (use_actual ? seq == next_seq_q : seq_expected);

  // LENGTH FROM THE FIRST DWORD
  logic [31:0] first_dw0;
  logic [6:0]  first_payload;
  logic [7:0]  first_dwords;
  logic [6:0]  first_last_beat;

  assign first_dw0 = in_data_q[63:32];
  assign first_payload = tlp_payload_dwords(first_dw0);
  assign first_dwords = 8'(first_payload) + 8'(tlp_header_dwords(first_dw0));

  // Beats count from 0, and the sequence dword and the LCRC add two dwords.
  assign first_last_beat = 7'((first_dwords + 8'd1) >> 1);

  // BEAT HANDLING
  logic beat;
  logic finish;
  logic malformed_now;

  assign beat = in_valid_q && open_q && !in_sop_q && !in_abort_q;
  assign finish = (beat && in_eop_q) || (start && in_eop_q);

  always_comb begin
    if (start) begin
      malformed_now = 1'b1;
    end else begin
      malformed_now = bad_length_q || beat_q != last_beat_q || in_dwen_q != last_dwen_q;
    end
  end

  // LCRC
  // Only a last beat can hold one dword, and that dword is the LCRC itself. It is compared with
  // the CRC so far instead of being shifted in, so the CRC register only ever takes two dwords.
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        lcrc_alone;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      crc_state[b] = ^(LCRC_STATE[b] & crc_q);
    end
    crc_next = in_crc_low_q ^ in_crc_high_q ^ (in_sop_q ? LCRC_START : crc_state);
  end

  assign lcrc_alone = in_dwen_q == 2'b01;

  // TLP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      fin_valid_q <= 1'b0;
      failed_q <= 1'b0;
      tag_q <= 1'b0;
      next_seq_q <= '0;
      expect_q <= '0;
      wrote_q <= 1'b0;
    end else begin
      wrote_q <= wr_valid;
      fin_valid_q <= finish;
      failed_q <= verdict_fail;
      if (start) begin
        tag_q <= !tag_q;
      end

      if (start) begin
        open_q <= !in_eop_q;
      end else if (in_abort_q || (beat && in_eop_q)) begin
        open_q <= 1'b0;
      end

      if (verdict_advance) begin
        next_seq_q <= next_seq_q + 12'd1;
      end

      if (start && start_equal) begin
        expect_q <= seq + 12'd1;
      end else if (use_actual) begin
        expect_q <= next_seq_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (beat && !lcrc_alone)) begin
      crc_q <= crc_next;
    end

    if (start) begin
      class_q <= start_class;
      overflow_q <= 1'b0;
      bad_length_q <= first_payload == 7'd127 || in_dwen_q != 2'b11;
      beat_q <= 7'd1;
      last_beat_q <= first_last_beat;
      last_dwen_q <= first_dwords[0] ? 2'b01 : 2'b11;
      held_q <= first_dw0;
    end else begin
      if (overflow_open) begin
        overflow_q <= 1'b1;
      end
      if (beat) begin
        held_q <= in_data_q[63:32];
        if (beat_q != 7'd127) begin
          beat_q <= beat_q + 7'd1;
        end
      end
    end

    wrote_tag_q <= wr_tag;

    if (finish) begin
      fin_alone_q <= lcrc_alone;
      fin_match_q <= !start && crc_q == ~in_data_q[31:0];
      fin_tag_q <= start ? !tag_q : tag_q;
      fin_class_q <= start ? start_class : class_q;
      fin_malformed_q <= malformed_now;
      fin_overflow_q <= !start && (overflow_q || overflow_open);
    end
  end

  // RECEIVE BUFFER WRITES
  // Body beats are the TLP shifted down one dword: the sequence dword is dropped and the LCRC
  // dword is left out.
  logic write_beat;

  assign write_beat = beat && class_q == SEQ_EQUAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_commit <= 1'b0;
      wr_rollback <= 1'b0;
    end else begin
      wr_valid <= write_beat;
      wr_commit <= verdict_commit;
      wr_rollback <= verdict_rollback || abort_written;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= {in_data_q[31:0], held_q};
    wr_tag <= tag_q;
    wr_sop <= beat_q == 7'd1;
    wr_eop <= in_eop_q;
    wr_dwen <= (in_eop_q && in_dwen_q == 2'b01) ? 2'b01 : 2'b11;
  end

  // ACK/NAK EVENTS AND COUNTERS
  // The sequence check counts a duplicate or out-of-order TLP whatever its LCRC, which is counted
  // on its own. A duplicate is acknowledged only with a good LCRC.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_tlp_ok <= 1'b0;
      ack_duplicate <= 1'b0;
      ack_nak_request <= 1'b0;
      lcrc_error <= 1'b0;
      dup_tlp <= 1'b0;
      ooo_tlp <= 1'b0;
      malformed_tlp <= 1'b0;
    end else begin
      ack_tlp_ok <= verdict_advance;
      ack_duplicate <= fin_valid_q && lcrc_good && fin_class_q == SEQ_DUPLICATE;
      ack_nak_request <= (fin_counted && !lcrc_good)
                      || (fin_valid_q && fin_class_q == SEQ_LATER)
                      || (verdict_rollback && !fin_malformed_q)
                      || abort_nak;
      lcrc_error <= fin_counted && !lcrc_good;
      dup_tlp <= fin_valid_q && fin_class_q == SEQ_DUPLICATE;
      ooo_tlp <= fin_valid_q && fin_class_q == SEQ_LATER;
      malformed_tlp <= fin_written && lcrc_good && fin_malformed_q;
    end
  end

  assign ack_next_seq = next_seq_q;

  // DLLP CHECK AND DECODE
  // The CRC difference and the type are registered first, and the results leave a cycle later.
  logic [15:0] dllp_check;
  logic [7:0]  dllp_type;
  logic        dllp_valid_q;
  logic [15:0] dllp_syndrome_q;            // zero for a good CRC
  logic        dllp_acknak_q;
  logic        dllp_fc_q;
  logic        dllp_init_q;
  logic [1:0]  dllp_kind_q;                // type bits 5:4, FC type or NAK flag
  logic [7:0]  dllp_hdr_q;
  logic [11:0] dllp_value_q;               // ACK/NAK sequence number or data credits
  logic        dllp_good;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      dllp_check[b] = DLLP_BASE[b] ^ (^(DLLP_MASK[b] & dllp_body));
    end
  end

  assign dllp_type = dllp_body[31:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dllp_valid_q <= 1'b0;
    end else begin
      dllp_valid_q <= dllp_valid;
    end
  end

  always_ff @(posedge clk) begin
    dllp_syndrome_q <= dllp_check ^ dllp_crc;
    dllp_acknak_q <= dllp_type == DLLP_ACK || dllp_type == DLLP_NAK;
    dllp_fc_q <= dllp_type == DLLP_INITFC_P || dllp_type == DLLP_INITFC_NP || dllp_type == DLLP_INITFC_CPL
              || dllp_type == DLLP_UPDATEFC_P || dllp_type == DLLP_UPDATEFC_NP || dllp_type == DLLP_UPDATEFC_CPL;
    dllp_init_q <= !dllp_type[7];
    dllp_kind_q <= dllp_type[5:4];
    dllp_hdr_q <= dllp_body[23:16];
    dllp_value_q <= dllp_body[11:0];
  end

  assign dllp_good = dllp_syndrome_q == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_valid <= 1'b0;
      fc_valid <= 1'b0;
      dllp_error <= 1'b0;
    end else begin
      rx_ack_valid <= dllp_valid_q && dllp_good && dllp_acknak_q;
      fc_valid <= dllp_valid_q && dllp_good && dllp_fc_q;
      // A DLLP of a reserved type with a good CRC is discarded uncounted (counted up to release 1.3).
      dllp_error <= dllp_valid_q && !dllp_good;
    end
  end

  always_ff @(posedge clk) begin
    rx_ack_nak <= dllp_kind_q[0];
    rx_ack_seq <= dllp_value_q;
    fc_init <= dllp_init_q;
    fc_type <= dllp_kind_q;
    fc_hdr <= dllp_hdr_q;
    fc_data <= dllp_value_q;
  end

endmodule
