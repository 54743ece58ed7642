`timescale 1ns/1ps
`ifndef SILISTRA_DLL_DEEP_BUFFERS
`define SILISTRA_DLL_DEEP_BUFFERS 0
`endif

package silistra_ref_pkg;

  // CONFIGURATION
  // The deep-buffer derivative doubles the replay buffer, the replay index, the receive buffer, the credits
  // advertised and the replay timer's reset value.
  localparam bit DEEP_BUFFERS = `SILISTRA_DLL_DEEP_BUFFERS;
  localparam int REPLAY_BUFFER_WORDS = DEEP_BUFFERS ? 2048 : 1024;  // 64-bit words, 256 to a bank
  localparam int REPLAY_BANKS = REPLAY_BUFFER_WORDS / 256;
  localparam int REPLAY_INDEX_ENTRIES = DEEP_BUFFERS ? 256 : 128;   // TLPs held at most
  localparam int REPLAY_TLP_WORDS_MAX = 34;                         // words of a 256-byte TLP in the buffer
  localparam int RX_BUFFER_ENTRIES = DEEP_BUFFERS ? 512 : 256;      // 128-bit entries
  localparam int CREDIT_SCALE = RX_BUFFER_ENTRIES / 256;

  // LANE WORDS
  localparam logic [31:0] LINK_IDLE = 32'h7C7C_7C7C;
  localparam logic [31:0] LINK_MARKER = 32'hBCBC_BCBC;
  localparam logic [31:0] LINK_SKIP = 32'h1C1C_1C1C;

  localparam logic [1:0] DW_DATA = 2'd0;
  localparam logic [1:0] DW_IDLE = 2'd1;
  localparam logic [1:0] DW_MARKER = 2'd2;
  localparam logic [1:0] DW_SKIP = 2'd3;

  // Tags of link dwords: -1 for none, a far-end TLP's sequence number on its last dword, ACKNAK_TAG
  // less the sequence number on the CRC dword of a far-end ACK or NAK, and CUT_TAG on both markers of the
  // marker set that cuts a TLP.
  localparam int ACKNAK_TAG = -2;
  localparam int CUT_TAG = -8192;

  typedef logic [33:0] link_dword_t;  // {kind, data}
  typedef logic [35:0] lane_word_t;   // {ctrl, data}

  // CREDIT TYPES AND ADVERTISED RECEIVE CREDITS
  localparam int FC_P = 0;
  localparam int FC_NP = 1;
  localparam int FC_CPL = 2;
  localparam int DUT_ADV_HDR [3] = '{12 * CREDIT_SCALE, 4 * CREDIT_SCALE, 4 * CREDIT_SCALE};
  localparam int DUT_ADV_DATA [3] = '{192 * CREDIT_SCALE, 4 * CREDIT_SCALE, 40 * CREDIT_SCALE};

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_ACKNAK_LATENCY = 12'h00C;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = DEEP_BUFFERS ? 32'h5D12_1500 : 32'h5D11_1500;
  localparam logic [31:0] REPLAY_TIMEOUT_DEFAULT = DEEP_BUFFERS ? 32'd4096 : 32'd2048;
  localparam logic [31:0] ACKNAK_LATENCY_DEFAULT = 32'd256;

  // ERROR COUNTER INDEX
  localparam int EV_SYMBOL0 = 0;
  localparam int EV_SYMBOL1 = 1;
  localparam int EV_BOND_LOST = 2;
  localparam int EV_HEADER = 3;
  localparam int EV_FRAME = 4;
  localparam int EV_ROUTER_DROP = 5;
  localparam int EV_LCRC = 6;
  localparam int EV_DUP = 7;
  localparam int EV_OOO = 8;
  localparam int EV_DLLP = 9;
  localparam int EV_MALFORMED = 10;
  localparam int EV_OVERFLOW = 11;
  localparam int EV_NAK_RECEIVED = 12;
  localparam int EV_REPLAY = 13;
  localparam int EV_REPLAY_TIMER = 14;
  localparam int EV_ROLLOVER = 15;

  // ROUTER FRAME FATES
  localparam int FATE_DELIVER = 0;
  localparam int FATE_MAY_ROOM = 1;  // may be dropped for room, and is then counted
  localparam int FATE_MAY_LOSS = 2;  // may be lost with bonding
  localparam int FATE_DROP = 3;      // sent behind a broken header, must never arrive

  // FAILURE REPORTING
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;

  function automatic void ref_fail(string msg);
    error_count++;
    if (error_count <= error_print_limit) $display("%0.3f ns ERROR %s", $realtime, msg);
    if (error_count == error_print_limit) $display("%0.3f ns ERROR further errors not printed", $realtime);
  endfunction

  function automatic void ref_note(string msg);
    $display("%0.3f ns %s", $realtime, msg);
  endfunction

  // RANDOM NUMBERS
  class ref_rng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) state = 64'd1;
      repeat (4) void'(next32());
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next32() % span);
    endfunction

    function bit chance(int percent);
      return int'(next32() % 32'd100) < percent;
    endfunction
  endclass

  // LANE WORD CODING
  function automatic lane_word_t lane_encode(link_dword_t dword);
    case (dword[33:32])
      DW_DATA: return {4'h0, dword[31:0]};
      DW_IDLE: return {4'hF, LINK_IDLE};
      DW_MARKER: return {4'hF, LINK_MARKER};
      default: return {4'hF, LINK_SKIP};
    endcase
  endfunction

  // Returns 0 for a word outside the four legal ones.
  function automatic bit lane_decode(lane_word_t word, output link_dword_t dword);
    dword = {DW_IDLE, LINK_IDLE};
    if (word[35:32] == 4'h0) begin
      dword = {DW_DATA, word[31:0]};
      return 1'b1;
    end
    if (word[35:32] != 4'hF) return 1'b0;
    if (word[31:0] == LINK_IDLE) return 1'b1;
    if (word[31:0] == LINK_MARKER) begin
      dword = {DW_MARKER, LINK_MARKER};
      return 1'b1;
    end
    if (word[31:0] == LINK_SKIP) begin
      dword = {DW_SKIP, LINK_SKIP};
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // HEADER CHECK, CRC-8 x^8+x^2+x+1
  function automatic logic [7:0] header_hec(logic [23:0] fields);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'hFF;
    for (int i = 23; i >= 0; i--) begin
      feedback = remainder[7] ^ fields[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) remainder = remainder ^ 8'b0000_0111;
    end
    return remainder;
  endfunction

  function automatic logic [31:0] frame_header(logic [3:0] path, logic [1:0] kind, bit first, bit last, int length);
    logic [23:0] fields;
    fields = {path, kind, first, last, 9'd0, 7'(length)};
    return {header_hec(fields), fields};
  endfunction

  // DLLP CHECK, CRC-16 0x100B
  function automatic logic [15:0] dllp_crc(logic [31:0] body);
    logic [15:0] remainder;
    logic feedback;
    remainder = 16'hFFFF;
    for (int i = 31; i >= 0; i--) begin
      feedback = remainder[15] ^ body[i];
      remainder = {remainder[14:0], 1'b0};
      if (feedback) remainder = remainder ^ 16'h100B;
    end
    return ~remainder;
  endfunction

  // LCRC, CRC-32 0x04C11DB7, BYTE TABLE
  logic [31:0] lcrc_table [256];
  bit lcrc_table_ready = 1'b0;

  function automatic void lcrc_table_build();
    logic [31:0] value;
    for (int b = 0; b < 256; b++) begin
      value = 32'(b) << 24;
      for (int k = 0; k < 8; k++) begin
        if (value[31]) value = {value[30:0], 1'b0} ^ 32'h04C1_1DB7;
        else value = {value[30:0], 1'b0};
      end
      lcrc_table[b] = value;
    end
    lcrc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] lcrc_step(logic [31:0] state, logic [31:0] dword);
    logic [7:0] index;
    if (!lcrc_table_ready) lcrc_table_build();
    for (int k = 3; k >= 0; k--) begin
      index = state[31:24] ^ dword[8*k +: 8];
      state = {state[23:0], 8'd0} ^ lcrc_table[index];
    end
    return state;
  endfunction

  // Bit-serial form, used once at start to cross-check the table.
  function automatic logic [31:0] lcrc_step_serial(logic [31:0] state, logic [31:0] dword);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = state[31] ^ dword[i];
      state = {state[30:0], 1'b0};
      if (feedback) state = state ^ 32'h04C1_1DB7;
    end
    return state;
  endfunction

  function automatic logic [31:0] link_crc(logic [11:0] seq, logic [31:0] body[$]);
    logic [31:0] state;
    state = lcrc_step(32'hFFFF_FFFF, {20'd0, seq});
    foreach (body[i]) state = lcrc_step(state, body[i]);
    return ~state;
  endfunction

  // SEQUENCE NUMBERS
  function automatic int seq_diff(logic [11:0] a, logic [11:0] b);
    logic [11:0] d;
    d = a - b;
    return int'(d);
  endfunction

  // a is b or later, within half the space
  function automatic bit seq_at_or_after(logic [11:0] a, logic [11:0] b);
    return seq_diff(a, b) < 2048;
  endfunction

  // TLP HEADER FIELDS
  function automatic int tlp_header_dwords(logic [31:0] dw0);
    return dw0[29] ? 4 : 3;
  endfunction

  function automatic int tlp_payload_dwords(logic [31:0] dw0);
    if (!dw0[30]) return 0;
    if (dw0[9:0] == 10'd0) return 1024;
    return int'(dw0[9:0]);
  endfunction

  function automatic int tlp_credit_class(logic [31:0] dw0);
    logic [4:0] kind;
    kind = dw0[28:24];
    if (kind == 5'b00000 && dw0[30]) return FC_P;
    if (kind[4:3] == 2'b10) return FC_P;
    if (kind[4:1] == 4'b0101) return FC_CPL;
    return FC_NP;
  endfunction

  function automatic int tlp_data_credits(logic [31:0] dw0);
    return (tlp_payload_dwords(dw0) + 3) / 4;
  endfunction

  // Modular credit fit: (limit - (consumed + need)) mod 2^N <= 2^(N-1).
  function automatic bit credit_fits(int limit, int consumed, int need, int bits);
    int modulus;
    int margin;
    modulus = 1 << bits;
    margin = (limit - consumed - need) % modulus;
    if (margin < 0) margin = margin + modulus;
    return margin <= (modulus >> 1);
  endfunction

  // DLLP BODIES
  function automatic logic [31:0] dllp_acknak(bit nak, logic [11:0] seq);
    return {nak ? 8'h10 : 8'h00, 12'd0, seq};
  endfunction

  function automatic logic [31:0] dllp_flow(bit init, int credit_class, int hdr, int data);
    logic [7:0] kind;
    kind = (init ? 8'h40 : 8'h80) + 8'(credit_class * 16);
    return {kind, 8'(hdr), 4'd0, 12'(data)};
  endfunction

  // TLP RECORD
  localparam int TLP_MWR = 0;
  localparam int TLP_MRD = 1;
  localparam int TLP_CPLD = 2;
  localparam int TLP_CPL = 3;
  localparam int TLP_MSG = 4;
  localparam int TLP_MSGD = 5;
  localparam int TLP_IOWR = 6;

  class tlp_item;
    logic [31:0] body[$];
    int id;
    logic [11:0] seq;
    bit malformed;
    int corrupt_lcrc;   // transmissions still to be sent with a broken LCRC
    int good_copies;
    int credit_class;
    int data_credits;
    real first_sent_ns;
    bit lose_first;     // numbered and held, but its first copy never leaves
    bit cut_first;      // its first copy is cut by a marker set after cut_dwords dwords

    function new();
      id = 0;
      seq = 12'd0;
      malformed = 1'b0;
      corrupt_lcrc = 0;
      good_copies = 0;
      credit_class = 0;
      data_credits = 0;
      first_sent_ns = 0.0;
      lose_first = 1'b0;
      cut_first = 1'b0;
    endfunction

    function void classify();
      credit_class = tlp_credit_class(body[0]);
      data_credits = tlp_data_credits(body[0]);
    endfunction

    function bit same_body(logic [31:0] other[$]);
      if (other.size() != body.size()) return 1'b0;
      foreach (body[i]) if (body[i] !== other[i]) return 1'b0;
      return 1'b1;
    endfunction

    function bit is_mwr256();
      return body.size() == 68 && body[0][31:24] == 8'h60 && body[0][9:0] == 10'd64;
    endfunction

    function bit is_long_mwr(int payload);
      return body.size() == 4 + payload && body[0][31:24] == 8'h60 && int'(body[0][9:0]) == payload;
    endfunction

    function string describe();
      return $sformatf("TLP %0d (dw0 %08h, %0d dwords)", id, body[0], body.size());
    endfunction
  endclass

  function automatic tlp_item make_tlp(ref_rng rng, int kind, int payload, int id, int header_dwords = 0);
    tlp_item item;
    logic [2:0] fmt;
    logic [4:0] kind_bits;
    int header;
    int length;
    item = new();
    item.id = id;
    length = payload;
    case (kind)
      TLP_MWR: begin
        fmt = rng.chance(70) ? 3'b011 : 3'b010;
        kind_bits = 5'b00000;
      end
      TLP_MRD: begin
        fmt = rng.chance(50) ? 3'b001 : 3'b000;
        kind_bits = 5'b00000;
        length = rng.range(1, 64);
      end
      TLP_CPLD: begin
        fmt = 3'b010;
        kind_bits = 5'b01010;
      end
      TLP_CPL: begin
        fmt = 3'b000;
        kind_bits = 5'b01010;
        length = 0;
      end
      TLP_MSG: begin
        fmt = 3'b001;
        kind_bits = 5'b10100;
        length = 0;
      end
      TLP_MSGD: begin
        fmt = 3'b011;
        kind_bits = 5'b10000;
      end
      default: begin
        fmt = 3'b010;
        kind_bits = 5'b00010;
        length = 1;
      end
    endcase
    if (header_dwords == 4 && (kind == TLP_MWR || kind == TLP_MRD)) fmt[0] = 1'b1;
    if (header_dwords == 3 && (kind == TLP_MWR || kind == TLP_MRD)) fmt[0] = 1'b0;
    header = fmt[0] ? 4 : 3;
    item.body.push_back({fmt, kind_bits, 14'd0, 10'(length)});
    for (int i = 1; i < header; i++) item.body.push_back(rng.next32());
    if (fmt[1]) for (int i = 0; i < length; i++) item.body.push_back(rng.next32());
    item.classify();
    return item;
  endfunction

  function automatic tlp_item make_random_tlp(ref_rng rng, int id, int max_payload);
    int pick;
    pick = rng.range(0, 99);
    if (pick < 40) return make_tlp(rng, TLP_MWR, rng.range(1, max_payload), id);
    if (pick < 55) return make_tlp(rng, TLP_MRD, 0, id);
    if (pick < 75) return make_tlp(rng, TLP_CPLD, rng.range(1, max_payload), id);
    if (pick < 83) return make_tlp(rng, TLP_CPL, 0, id);
    if (pick < 89) return make_tlp(rng, TLP_MSG, 0, id);
    if (pick < 95) return make_tlp(rng, TLP_MSGD, rng.range(1, max_payload), id);
    return make_tlp(rng, TLP_IOWR, 1, id);
  endfunction

  // ROUTER FRAME RECORD
  class rtr_frame;
    logic [31:0] dwords[$];
    int id;
    int fate;
    real sent_ns;

    function new();
      id = 0;
      fate = FATE_DELIVER;
      sent_ns = 0.0;
    endfunction

    function bit same(logic [31:0] other[$]);
      if (other.size() != dwords.size()) return 1'b0;
      foreach (dwords[i]) if (dwords[i] !== other[i]) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  function automatic rtr_frame make_rtr_frame(ref_rng rng, int length, int id);
    rtr_frame frame;
    logic [3:0] path;
    frame = new();
    frame.id = id;
    path = 4'(rng.range(1, 15));
    frame.dwords.push_back(frame_header(path, 2'(rng.range(0, 3)), rng.chance(50), rng.chance(50), length));
    frame.dwords.push_back({8'hA5, 12'(id), 12'(length)});
    for (int i = 1; i < length; i++) frame.dwords.push_back(rng.next32());
    return frame;
  endfunction

  // MEDIAN OF A SAMPLE
  function automatic int median_of(int values[$]);
    int sorted[$];
    if (values.size() == 0) return -1;
    sorted = values;
    sorted.sort();
    return sorted[sorted.size() / 2];
  endfunction

  // FAR END OF THE LINK
  // Transmitter towards the lane inputs, receiver of the lane outputs, and the scoreboards of both
  // directions and of the router port.
  class link_peer;
    ref_rng rng;

    // CONFIGURATION
    int marker_interval;       // slots from one marker set to the next
    real ack_delay_ns;         // from a TLP's first word at the peer to its ACK being due
    real dllp_delay_ns;        // a DLLP from the block takes effect at the peer after this
    real release_delay_ns;     // the peer frees a received TLP's credits after this
    real replay_timeout_ns;    // the peer's own replay timer, 0 = off
    real urgent_ns;            // a pending DLLP becomes urgent after this
    real initfc_repeat_ns;
    int adv_hdr [3];           // peer's InitFC values, 0 = infinite
    int adv_data [3];
    bit hold_release [3];      // keep a type's credits from being returned
    bit honour_credits;
    int lag_lane;
    int lag_words;
    int extra_skip_min;        // slots between extra skip pairs, 0 = none
    int extra_skip_max;
    int router_percent;        // share of frame boundaries given to router frames when TLPs also wait
    bit tlp_auto;              // keep the TLP queue filled
    int tlp_auto_kind;         // -1 random mix
    int tlp_auto_payload;
    int tlp_auto_header;
    int tlp_max_payload;
    int malformed_percent;
    int frame_idle_percent;    // idle dwords inside frames
    int glue_next;             // TLPs sent back to back, ahead of DLLPs and marker sets
    int replay_after_new;      // request a replay once this many new TLPs have gone
    int silent_drop;           // block's TLPs discarded without a NAK
    int cut_dwords;            // dwords of a cut TLP sent ahead of the marker set
    bit cut_idle;              // an idle dword follows the marker set of a cut
    real initfc_delay_ns;      // the first InitFC set waits this long after a restart
    logic [3:0] initfc_reserved;  // reserved bits 15:12 of every InitFC sent
    logic [31:0] early_body[$];  // DLLPs sent once after the next restart, ahead of the InitFCs
    bit rtr_auto;
    int rtr_len_min;
    int rtr_len_max;
    int rtr_fate_mode;
    bit check_ordering;        // the block must never send out of order
    bit clean_link;            // no NAK and no replay are expected
    real core_period_ns;

    // TRANSMIT STATE
    link_dword_t outq[$];
    int outq_tag[$];
    lane_word_t lane_q0[$];
    lane_word_t lane_q1[$];
    int lane_tag0[$];
    int lane_tag1[$];
    int prefill [2];
    longint lane_slot [2];
    longint skip_at [2];
    bit skip_done [2];
    int symbol_errors_left [2];
    longint dwords_appended;
    int slots_since_marker;
    bit force_marker;
    bit link_up;               // transmitter active
    logic [11:0] tx_next_seq;
    int next_tlp_id;
    int next_rtr_id;
    tlp_item tlp_new[$];
    tlp_item held[$];
    tlp_item stray[$];         // sent once with the sequence number they carry, never numbered or held
    int replay_pos;            // -1 when no replay runs
    bit replay_request;
    real replay_deadline;
    int tlps_since_dllp;
    bit dut_init_seen [3];
    bit dut_inf_hdr [3];
    bit dut_inf_data [3];
    int dut_lim_hdr [3];
    int dut_lim_data [3];
    int cons_hdr [3];
    int cons_data [3];
    real ack_due_ns[$];
    logic [11:0] ack_due_seq[$];
    bit ack_ready;
    logic [11:0] ack_ready_seq;
    logic [11:0] last_ack_sent;
    bit any_ack_sent;
    real ack_ready_since;
    bit nak_ready;
    logic [11:0] nak_ready_seq;
    int peer_alloc_hdr [3];
    int peer_alloc_data [3];
    int peer_sent_hdr [3];     // last values advertised to the block
    int peer_sent_data [3];
    bit update_ready [3];
    real update_since [3];
    real release_due_ns[$];
    int release_class[$];
    int release_data[$];
    int update_turn;
    int initfc_sets_left;
    bit initfc_done;
    real initfc_next_ns;
    logic [31:0] initfc_q[$];
    real initfc_all_sent_ns;
    logic [31:0] inject_body[$];
    bit inject_bad_crc[$];
    logic [47:0] exact_dllp[$];  // CRC and body of DLLP frames sent as given, ahead of all others
    int exact_count[$];          // DLLPs in each of those frames, 1 or 2
    rtr_frame rtr_new[$];
    bit corrupt_header_next;
    bit corrupt_header_router_only;
    bit discard_until_marker;
    real loss_until_ns;
    bit loss_open;

    // RECEIVE STATE
    bit rx_hunting;
    bit rx_expect_skip;
    bit rx_marker_seen;
    longint rx_slots_since_marker;
    int rx_marker_min;
    int rx_marker_max;
    bit rx_in_frame;
    logic [31:0] rx_header;
    int rx_left;
    logic [31:0] rx_payload[$];
    real rx_header_ns;
    longint rx_header_cycle;
    bit rx_tlp_open;
    logic [31:0] rx_tlp[$];
    longint rx_tlp_cycle;
    real rx_tlp_ns;
    logic [11:0] rcv_next;
    bit rcv_nak_scheduled;
    bit gap_allowed;
    int drop_dut_tlps;
    int lose_naks;
    int lose_dut_naks;
    logic [11:0] last_dut_nak_seq;
    int dut_nak_log[$];
    real dut_nak_ns[$];        // each NAK's frame header at the lane outputs
    real cut_in_ns;            // the later lane's sample of the latest cut's marker
    bit withhold_acks;
    real drop_acks_until_ns;
    real ev_ns[$];
    logic [31:0] ev_body[$];
    tlp_item tl_log[$];
    longint tl_log_base;
    longint rcv_index;
    int dut_cons_hdr [3];
    int dut_cons_data [3];
    int model_alloc_hdr [3];
    int model_alloc_data [3];
    int last_update_hdr [3];
    int last_update_data [3];
    real last_initfc_ns;         // the block's latest InitFC

    // SCOREBOARDS
    tlp_item rx_expect[$];
    rtr_frame rtr_expect[$];
    longint tl_rx_delivered;
    longint rtr_delivered;
    longint rtr_dropped_room;
    longint rtr_dropped_other;

    // TLP STARTS AT THE LANE OUTPUTS, NEW AND REPLAYED
    bit start_log_on;
    int start_seq[$];
    longint start_cycle[$];
    longint dut_new_by_class [3];

    // STATISTICS AND FIGURES
    longint dut_tlps_new;
    longint dut_tlps_dup;
    longint dut_acks;
    longint dut_naks;
    longint dut_dllp_frames;
    longint dut_tlp_starts;
    longint peer_naks_sent;
    longint peer_replays;
    longint peer_tlps_sent;
    longint peer_dups_sent;
    int tx_start_cycles[$];
    int tx_measure_payload;
    longint last_tx256_cycle;
    int tlp_starts_since_dllp;
    longint coalesce_violations;
    longint last_frame_end_cycle;
    int last_frame_end_half;
    bit measure_ack;
    real ack_worst_cycles;
    int ack_samples;
    longint marker_out_cycle;
    longint prev_dllp_cycle;

    function new(logic [63:0] seed);
      rng = new(seed);
      marker_interval = 900;
      ack_delay_ns = 40.0;
      dllp_delay_ns = 0.0;
      release_delay_ns = 10.0;
      replay_timeout_ns = 4000.0;
      urgent_ns = 80.0;
      initfc_repeat_ns = 300.0;
      for (int c = 0; c < 3; c++) begin
        adv_hdr[c] = 0;
        adv_data[c] = 0;
        hold_release[c] = 1'b0;
      end
      honour_credits = 1'b1;
      lag_lane = 1;
      lag_words = 0;
      extra_skip_min = 0;
      extra_skip_max = 0;
      router_percent = 30;
      tlp_auto = 1'b0;
      tlp_auto_kind = -1;
      tlp_auto_payload = 16;
      tlp_auto_header = 0;
      tlp_max_payload = 64;
      malformed_percent = 0;
      frame_idle_percent = 0;
      glue_next = 0;
      replay_after_new = 0;
      silent_drop = 0;
      cut_dwords = 2;
      cut_idle = 1'b0;
      initfc_delay_ns = 0.0;
      initfc_reserved = 4'd0;
      rtr_auto = 1'b0;
      rtr_len_min = 1;
      rtr_len_max = 64;
      rtr_fate_mode = FATE_DELIVER;
      check_ordering = 1'b1;
      clean_link = 1'b0;
      core_period_ns = 0.8;
      measure_ack = 1'b0;
      round_trip_on = 1'b0;
      trip_sum_ns = 0.0;
      trip_max_ns = 0.0;
      trip_samples = 0;
      coalesce_check_on = 1'b0;
      tx_measure_payload = 64;
      start_log_on = 1'b0;
      for (int c = 0; c < 3; c++) dut_new_by_class[c] = 0;
      lose_dut_naks = 0;
      last_dut_nak_seq = 12'd0;
      cut_in_ns = -1.0;
      loop_sum_ns = 0.0;
      loop_samples = 0;
      rx_marker_min = 1024;
      rx_marker_max = 1056;
      next_tlp_id = 0;
      next_rtr_id = 0;
      tl_rx_delivered = 0;
      rtr_delivered = 0;
      rtr_dropped_room = 0;
      rtr_dropped_other = 0;
      dut_tlps_new = 0;
      dut_tlps_dup = 0;
      dut_acks = 0;
      dut_naks = 0;
      dut_dllp_frames = 0;
      dut_tlp_starts = 0;
      peer_naks_sent = 0;
      peer_replays = 0;
      peer_tlps_sent = 0;
      peer_dups_sent = 0;
      coalesce_violations = 0;
      ack_worst_cycles = 0.0;
      ack_samples = 0;
      symbol_errors_left[0] = 0;
      symbol_errors_left[1] = 0;
      drop_dut_tlps = 0;
      lose_naks = 0;
      withhold_acks = 1'b0;
      drop_acks_until_ns = 0.0;
      corrupt_header_next = 1'b0;
      corrupt_header_router_only = 1'b0;
      loss_until_ns = 0.0;
      loss_open = 1'b0;
      restart_transmitter(0.0);
      restart_receiver();
      link_up = 1'b0;
    endfunction

    // RESETS OF THE FAR END
    function void restart_transmitter(real now);
      outq.delete();
      outq_tag.delete();
      lane_q0.delete();
      lane_q1.delete();
      lane_tag0.delete();
      lane_tag1.delete();
      prefill[0] = 0;
      prefill[1] = 0;
      prefill[lag_lane] = lag_words;
      lane_slot[0] = 0;
      lane_slot[1] = 0;
      skip_done[0] = 1'b1;
      skip_done[1] = 1'b1;
      skip_at[0] = 0;
      skip_at[1] = 0;
      dwords_appended = 0;
      slots_since_marker = 0;
      force_marker = 1'b1;
      link_up = 1'b1;
      tx_next_seq = 12'd0;
      tlp_new.delete();
      held.delete();
      stray.delete();
      replay_pos = -1;
      replay_request = 1'b0;
      replay_deadline = 0.0;
      tlps_since_dllp = 0;
      for (int c = 0; c < 3; c++) begin
        dut_init_seen[c] = 1'b0;
        dut_inf_hdr[c] = 1'b0;
        dut_inf_data[c] = 1'b0;
        dut_lim_hdr[c] = 0;
        dut_lim_data[c] = 0;
        cons_hdr[c] = 0;
        cons_data[c] = 0;
        peer_alloc_hdr[c] = adv_hdr[c];
        peer_alloc_data[c] = adv_data[c];
        peer_sent_hdr[c] = adv_hdr[c];
        peer_sent_data[c] = adv_data[c];
        update_ready[c] = 1'b0;
        update_since[c] = 0.0;
      end
      ack_due_ns.delete();
      ack_due_seq.delete();
      ack_ready = 1'b0;
      ack_ready_seq = 12'd0;
      ack_ready_since = 0.0;
      last_ack_sent = 12'd0;
      any_ack_sent = 1'b0;
      nak_ready = 1'b0;
      nak_ready_seq = 12'd0;
      release_due_ns.delete();
      release_class.delete();
      release_data.delete();
      update_turn = 0;
      initfc_sets_left = 1;
      initfc_done = 1'b0;
      initfc_next_ns = now + initfc_delay_ns;
      initfc_q.delete();
      initfc_all_sent_ns = -1.0;
      inject_body.delete();
      inject_bad_crc.delete();
      exact_dllp.delete();
      exact_count.delete();
      foreach (early_body[i]) begin
        inject_body.push_back(early_body[i]);
        inject_bad_crc.push_back(1'b0);
      end
      early_body.delete();
      rtr_new.delete();
      discard_until_marker = 1'b0;
      repeat (48) push_dword(DW_IDLE, LINK_IDLE, -1);
      ev_ns.delete();
      ev_body.delete();
      plan_skips();
    endfunction

    function void restart_receiver();
      rx_hunting = 1'b1;
      rx_expect_skip = 1'b0;
      rx_marker_seen = 1'b0;
      rx_slots_since_marker = 0;
      rx_in_frame = 1'b0;
      rx_header = 32'd0;
      rx_left = 0;
      rx_payload.delete();
      rx_tlp_open = 1'b0;
      rx_tlp.delete();
      rcv_next = 12'd0;
      rcv_nak_scheduled = 1'b0;
      gap_allowed = 1'b0;
      tl_log.delete();
      tl_log_base = 0;
      rcv_index = 0;
      for (int c = 0; c < 3; c++) begin
        dut_cons_hdr[c] = 0;
        dut_cons_data[c] = 0;
        model_alloc_hdr[c] = DUT_ADV_HDR[c];
        model_alloc_data[c] = DUT_ADV_DATA[c];
        last_update_hdr[c] = DUT_ADV_HDR[c];
        last_update_data[c] = DUT_ADV_DATA[c];
      end
      last_initfc_ns = 0.0;
      rx_expect.delete();
      rtr_expect.delete();
      tx_start_cycles.delete();
      last_tx256_cycle = -1;
      tlp_starts_since_dllp = 0;
      last_frame_end_cycle = -10;
      last_frame_end_half = 0;
      marker_out_cycle = -1;
      prev_dllp_cycle = -1;
      watch_seq.delete();
      watch_ns.delete();
      dllp_candidate = 1'b0;
      dllp_adjacent = 1'b0;
      dllp_end_cycle = -10;
      dllp_end_half = 0;
      p_sent_ns.delete();
    endfunction

    // Far end goes quiet while the block is reset with it.
    function void link_down();
      link_up = 1'b0;
      outq.delete();
      outq_tag.delete();
      rx_hunting = 1'b1;
      rx_in_frame = 1'b0;
      rx_tlp_open = 1'b0;
    endfunction

    // EXTRA SKIP WORDS
    // The early lane gets its skip first and the late lane a few words later, so the
    // skew never grows past the configured lag while the two lanes differ at every pair.
    function void plan_skips();
      longint base;
      int early;
      if (extra_skip_min <= 0) return;
      early = (lag_words > 0) ? 1 - lag_lane : 0;
      base = (lane_slot[0] > lane_slot[1]) ? lane_slot[0] : lane_slot[1];
      skip_at[early] = base + rng.range(extra_skip_min, extra_skip_max);
      skip_at[1 - early] = skip_at[early] + rng.range(1, 24);
      skip_done[0] = 1'b0;
      skip_done[1] = 1'b0;
    endfunction

    // LANE INPUTS
    // Called at each rx clock edge of the lane; tag returns the TLP whose last dword the word carries.
    function lane_word_t lane_pop(int lane, real now, output int tag);
      lane_word_t word;
      tag = -1;
      if (prefill[lane] > 0) begin
        prefill[lane]--;
        return {4'hF, LINK_IDLE};
      end
      if (!skip_done[lane] && lane_slot[lane] >= skip_at[lane]) begin
        skip_done[lane] = 1'b1;
        if (skip_done[0] && skip_done[1]) plan_skips();
        return {4'hF, LINK_SKIP};
      end
      if (lane == 0 && lane_q0.size() == 0) generate_slot(now);
      if (lane == 1 && lane_q1.size() == 0) generate_slot(now);
      if (lane == 0) begin
        word = lane_q0.pop_front();
        tag = lane_tag0.pop_front();
      end else begin
        word = lane_q1.pop_front();
        tag = lane_tag1.pop_front();
      end
      lane_slot[lane]++;
      if (symbol_errors_left[lane] > 0 && word == {4'hF, LINK_IDLE}) begin
        symbol_errors_left[lane]--;
        word = (rng.chance(50)) ? {4'hF, rng.next32() | 32'h0000_0001} : {4'b0101, rng.next32()};
        if (word == {4'hF, LINK_IDLE} || word == {4'hF, LINK_MARKER} || word == {4'hF, LINK_SKIP}) word = {4'h3, LINK_IDLE};
      end
      return word;
    endfunction

    function void generate_slot(real now);
      link_dword_t low;
      link_dword_t high;
      int tag_low;
      int tag_high;
      process_events(now);
      while (outq.size() < 2) refill(now);
      low = outq.pop_front();
      high = outq.pop_front();
      tag_low = outq_tag.pop_front();
      tag_high = outq_tag.pop_front();
      if (low[33:32] == DW_MARKER) slots_since_marker = 0;
      else slots_since_marker++;
      lane_q0.push_back(lane_encode(low));
      lane_q1.push_back(lane_encode(high));
      lane_tag0.push_back(tag_low);
      lane_tag1.push_back(tag_high);
    endfunction

    function void push_frame_dword(logic [31:0] data, int tag);
      if (frame_idle_percent > 0 && rng.chance(frame_idle_percent)) push_dword(DW_IDLE, LINK_IDLE, -1);
      push_dword(DW_DATA, data, tag);
    endfunction

    function void push_dword(logic [1:0] kind, logic [31:0] data, int tag);
      outq.push_back({kind, data});
      outq_tag.push_back(tag);
      dwords_appended++;
    endfunction

    function void push_marker_set(real now, int tag = -1);
      if (dwords_appended % 2 == 1) push_dword(DW_IDLE, LINK_IDLE, -1);
      push_dword(DW_MARKER, LINK_MARKER, tag);
      push_dword(DW_MARKER, LINK_MARKER, tag);
      push_dword(DW_SKIP, LINK_SKIP, -1);
      push_dword(DW_SKIP, LINK_SKIP, -1);
      force_marker = 1'b0;
      discard_until_marker = 1'b0;
      if (loss_open && now > loss_until_ns) loss_open = 1'b0;
    endfunction

    function logic [31:0] maybe_corrupt_header(logic [31:0] header, bit is_router);
      int bit_index;
      if (corrupt_header_next && (!corrupt_header_router_only || is_router)) begin
        corrupt_header_next = 1'b0;
        discard_until_marker = 1'b1;
        bit_index = rng.range(0, 23);
        header[bit_index] = ~header[bit_index];
        ref_note("far end sends a frame header with a bit error");
      end
      return header;
    endfunction

    // TRANSMIT ARBITRATION AT A FRAME BOUNDARY
    function void refill(real now);
      bit dllp_due;
      bit dllp_urgent;
      bit tlp_waiting;
      bit rtr_waiting;
      if (!link_up) begin
        push_dword(DW_IDLE, LINK_IDLE, -1);
        return;
      end
      if (glue_next > 0 && tlp_available(now)) begin
        glue_next--;
        emit_next_tlp(now);
        return;
      end
      if (stray.size() > 0 && dut_init_seen[0] && dut_init_seen[1] && dut_init_seen[2]) begin
        emit_stray_tlp(now);
        return;
      end
      if (force_marker || slots_since_marker + int'(outq.size() / 2) >= marker_interval) begin
        push_marker_set(now);
        return;
      end
      dllp_state(now, dllp_due, dllp_urgent);
      tlp_waiting = tlp_available(now);
      if (rtr_auto && rtr_new.size() == 0) begin
        rtr_new.push_back(make_rtr_frame(rng, rng.range(rtr_len_min, rtr_len_max), next_rtr_id));
        next_rtr_id++;
      end
      rtr_waiting = rtr_new.size() > 0;
      if (dllp_due && (!tlp_waiting || tlps_since_dllp >= 3 || dllp_urgent)) begin
        emit_dllp_frame(now);
        return;
      end
      if (rtr_waiting && (!tlp_waiting || rng.chance(router_percent))) begin
        emit_router_frame(now);
        return;
      end
      if (tlp_waiting) begin
        emit_next_tlp(now);
        return;
      end
      push_dword(DW_IDLE, LINK_IDLE, -1);
      if (dwords_appended % 2 == 1) push_dword(DW_IDLE, LINK_IDLE, -1);
    endfunction

    function bit in_loss_window(real now);
      return loss_open;
    endfunction

    // Frames sent from from_ns on may be lost, until the first marker set after until_ns.
    function void mark_loss(real from_ns, real until_ns);
      foreach (rtr_expect[i]) begin
        if (rtr_expect[i].sent_ns >= from_ns && rtr_expect[i].fate == FATE_DELIVER) rtr_expect[i].fate = FATE_MAY_LOSS;
      end
      loss_open = 1'b1;
      loss_until_ns = until_ns;
    endfunction

    // Frames sent from from_ns on may be dropped for room.
    function void mark_room(real from_ns);
      foreach (rtr_expect[i]) begin
        if (rtr_expect[i].sent_ns >= from_ns && rtr_expect[i].fate == FATE_DELIVER) rtr_expect[i].fate = FATE_MAY_ROOM;
      end
      rtr_fate_mode = FATE_MAY_ROOM;
    endfunction

    function void emit_router_frame(real now);
      rtr_frame frame;
      logic [31:0] header;
      frame = rtr_new.pop_front();
      frame.sent_ns = now;
      header = maybe_corrupt_header(frame.dwords[0], 1'b1);
      if (discard_until_marker) frame.fate = FATE_DROP;
      else if (in_loss_window(now)) frame.fate = FATE_MAY_LOSS;
      else frame.fate = rtr_fate_mode;
      push_dword(DW_DATA, header, -1);
      for (int i = 1; i < frame.dwords.size(); i++) push_frame_dword(frame.dwords[i], -1);
      rtr_expect.push_back(frame);
    endfunction

    // TLP SOURCE OF THE FAR END
    function bit tlp_available(real now);
      if (replay_request || replay_pos >= 0) begin
        if (held.size() > 0) return 1'b1;
        replay_request = 1'b0;
        replay_pos = -1;
      end
      if (!(dut_init_seen[0] && dut_init_seen[1] && dut_init_seen[2])) return 1'b0;
      if (tlp_auto && tlp_new.size() == 0) auto_tlp();
      if (tlp_new.size() == 0) return 1'b0;
      if (held.size() >= 2000) return 1'b0;
      if (!honour_credits) return 1'b1;
      return credit_ok(tlp_new[0]);
    endfunction

    function void auto_tlp();
      tlp_item item;
      if (tlp_auto_kind < 0) item = make_random_tlp(rng, next_tlp_id, tlp_max_payload);
      else item = make_tlp(rng, tlp_auto_kind, tlp_auto_payload, next_tlp_id, tlp_auto_header);
      next_tlp_id++;
      if (malformed_percent > 0 && rng.chance(malformed_percent)) begin
        item.body.push_back(rng.next32());
        item.malformed = 1'b1;
      end
      tlp_new.push_back(item);
    endfunction

    function bit credit_ok(tlp_item item);
      int c;
      c = item.credit_class;
      if (!dut_inf_hdr[c] && !credit_fits(dut_lim_hdr[c], cons_hdr[c], 1, 8)) return 1'b0;
      if (item.data_credits > 0 && !dut_inf_data[c] && !credit_fits(dut_lim_data[c], cons_data[c], item.data_credits, 12)) return 1'b0;
      return 1'b1;
    endfunction

    function void emit_next_tlp(real now);
      tlp_item item;
      bit first_copy;
      if (replay_request && replay_pos < 0) begin
        replay_request = 1'b0;
        replay_pos = 0;
        peer_replays++;
      end
      if (replay_pos >= 0) begin
        item = held[replay_pos];
        replay_pos++;
        if (replay_pos >= held.size()) replay_pos = -1;
        first_copy = 1'b0;
        peer_dups_sent++;
      end else begin
        item = tlp_new.pop_front();
        item.seq = tx_next_seq;
        tx_next_seq = tx_next_seq + 12'd1;
        item.first_sent_ns = now;
        cons_hdr[item.credit_class] += 1;
        if (item.credit_class == FC_P) p_sent_ns.push_back(now);
        cons_data[item.credit_class] += item.data_credits;
        if (held.size() == 0 && replay_timeout_ns > 0.0) replay_deadline = now + replay_timeout_ns;
        held.push_back(item);
        rx_expect.push_back(item);
        first_copy = 1'b1;
        peer_tlps_sent++;
      end
      if (first_copy && item.lose_first) begin
        ref_note($sformatf("far end loses seq %0d on the link", item.seq));
      end else begin
        send_tlp_frames(item, now, first_copy && item.cut_first);
      end
      if (first_copy && replay_after_new > 0) begin
        replay_after_new--;
        if (replay_after_new == 0) replay_request = 1'b1;
      end
      tlps_since_dllp++;
    endfunction

    // A copy of an acknowledged TLP, or one numbered out of order, as a faulty far end might send it.
    function void emit_stray_tlp(real now);
      tlp_item item;
      item = stray.pop_front();
      ref_note($sformatf("far end sends seq %0d outside its numbering, %0d expected", item.seq, tx_next_seq));
      send_tlp_frames(item, now, item.cut_first);
      tlps_since_dllp++;
    endfunction

    function void send_tlp_frames(tlp_item item, real now, bit cut);
      logic [31:0] link[$];
      logic [31:0] crc;
      logic [31:0] header;
      int total;
      int position;
      int count;
      int bit_index;
      bit broken;
      broken = 1'b0;
      link.push_back({20'd0, item.seq});
      foreach (item.body[i]) link.push_back(item.body[i]);
      crc = link_crc(item.seq, item.body);
      if (item.corrupt_lcrc > 0) begin
        item.corrupt_lcrc--;
        bit_index = rng.range(0, 31);
        crc[bit_index] = ~crc[bit_index];
        broken = 1'b1;
        ref_note($sformatf("far end sends seq %0d with a broken LCRC", item.seq));
      end
      link.push_back(crc);
      total = link.size();
      position = 0;
      while (position < total) begin
        count = (total - position > 64) ? 64 : total - position;
        header = maybe_corrupt_header(frame_header(4'd0, 2'd0, position == 0, position + count == total, count), 1'b0);
        if (discard_until_marker) broken = 1'b1;
        push_dword(DW_DATA, header, -1);
        if (cut) begin
          for (int i = 0; i < cut_dwords; i++) push_frame_dword(link[i], -1);
          push_marker_set(now, CUT_TAG);
          if (cut_idle) push_dword(DW_IDLE, LINK_IDLE, -1);
          broken = 1'b1;
          ref_note($sformatf("far end cuts seq %0d with a marker set", item.seq));
          break;
        end
        for (int i = 0; i < count; i++) begin
          push_frame_dword(link[position + i], (position + i == total - 1) ? int'(item.seq) : -1);
        end
        position += count;
      end
      if (!broken) item.good_copies++;
    endfunction

    // DLLPS OF THE FAR END
    function void dllp_state(real now, output bit due, output bit urgent);
      due = 1'b0;
      urgent = 1'b0;
      while (ack_due_ns.size() > 0 && ack_due_ns[0] <= now) begin
        if (!ack_ready) ack_ready_since = ack_due_ns[0];
        ack_ready = 1'b1;
        ack_ready_seq = ack_due_seq[0];
        void'(ack_due_ns.pop_front());
        void'(ack_due_seq.pop_front());
      end
      while (release_due_ns.size() > 0 && release_due_ns[0] <= now && !hold_release[release_class[0]]) begin
        peer_alloc_hdr[release_class[0]] += 1;
        peer_alloc_data[release_class[0]] += release_data[0];
        if (!update_ready[release_class[0]]) update_since[release_class[0]] = now;
        update_ready[release_class[0]] = 1'b1;
        void'(release_due_ns.pop_front());
        void'(release_class.pop_front());
        void'(release_data.pop_front());
      end
      if (!initfc_done && now >= initfc_next_ns && initfc_q.size() == 0) begin
        for (int c = 0; c < 3; c++) initfc_q.push_back(dllp_flow(1'b1, c, adv_hdr[c], adv_data[c]) | {16'd0, initfc_reserved, 12'd0});
        initfc_next_ns = now + initfc_repeat_ns;
        if (dut_init_seen[0] && dut_init_seen[1] && dut_init_seen[2]) begin
          initfc_sets_left--;
          if (initfc_sets_left < 0) initfc_done = 1'b1;
        end
      end
      if (initfc_q.size() > 0 || inject_body.size() > 0 || exact_count.size() > 0 || nak_ready) begin
        due = 1'b1;
        urgent = 1'b1;
      end
      if (ack_ready) begin
        due = 1'b1;
        if (now - ack_ready_since >= urgent_ns) urgent = 1'b1;
      end
      for (int c = 0; c < 3; c++) begin
        if (update_ready[c]) begin
          due = 1'b1;
          if (now - update_since[c] >= urgent_ns) urgent = 1'b1;
        end
      end
    endfunction

    function void emit_dllp_frame(real now);
      logic [31:0] bodies[$];
      bit bad[$];
      logic [15:0] crc0;
      logic [15:0] crc1;
      int c;
      int tag;
      tag = -1;
      if (exact_count.size() > 0) begin
        push_dllp_frame(exact_dllp[0], exact_count[0] == 2 ? exact_dllp[1] : 48'd0, exact_count[0]);
        repeat (exact_count.pop_front()) void'(exact_dllp.pop_front());
        tlps_since_dllp = 0;
        return;
      end
      while (bodies.size() < 2 && initfc_q.size() > 0) begin
        bodies.push_back(initfc_q.pop_front());
        bad.push_back(1'b0);
        if (initfc_q.size() == 0 && initfc_all_sent_ns < 0.0) initfc_all_sent_ns = now;
      end
      if (bodies.size() < 2 && inject_body.size() > 0) begin
        bodies.push_back(inject_body.pop_front());
        bad.push_back(inject_bad_crc.pop_front());
      end
      if (bodies.size() < 2 && nak_ready) begin
        last_ack_sent = nak_ready_seq;
        any_ack_sent = 1'b1;
        bodies.push_back(dllp_acknak(1'b1, nak_ready_seq));
        bad.push_back(1'b0);
        tag = ACKNAK_TAG - int'(nak_ready_seq);
        nak_ready = 1'b0;
        ack_ready = 1'b0;
        peer_naks_sent++;
      end
      if (bodies.size() < 2 && ack_ready) begin
        last_ack_sent = ack_ready_seq;
        any_ack_sent = 1'b1;
        bodies.push_back(dllp_acknak(1'b0, ack_ready_seq));
        bad.push_back(1'b0);
        tag = ACKNAK_TAG - int'(ack_ready_seq);
        ack_ready = 1'b0;
      end
      for (int k = 0; k < 3 && bodies.size() < 2; k++) begin
        c = (update_turn + k) % 3;
        if (update_ready[c]) begin
          bodies.push_back(dllp_flow(1'b0, c, peer_alloc_hdr[c] & 255, peer_alloc_data[c] & 4095));
          bad.push_back(1'b0);
          peer_sent_hdr[c] = peer_alloc_hdr[c];
          peer_sent_data[c] = peer_alloc_data[c];
          update_ready[c] = 1'b0;
          update_turn = (c + 1) % 3;
        end
      end
      if (bodies.size() == 0) begin
        push_dword(DW_IDLE, LINK_IDLE, -1);
        return;
      end
      crc0 = dllp_crc(bodies[0]) ^ (bad[0] ? 16'h0100 : 16'h0000);
      crc1 = (bodies.size() == 2) ? dllp_crc(bodies[1]) ^ (bad[1] ? 16'h0020 : 16'h0000) : 16'h0000;
      push_dllp_frame({crc0, bodies[0]}, (bodies.size() == 2) ? {crc1, bodies[1]} : 48'd0, bodies.size(), tag);
      tlps_since_dllp = 0;
    endfunction

    // One or two DLLPs, each given as its CRC and body. The CRC dword carries the tag.
    function void push_dllp_frame(logic [47:0] first, logic [47:0] second, int count, int tag = -1);
      if (count == 1) begin
        push_dword(DW_DATA, maybe_corrupt_header(frame_header(4'd0, 2'd1, 1'b0, 1'b0, 2), 1'b0), -1);
        push_dword(DW_DATA, first[31:0], -1);
        push_dword(DW_DATA, {16'd0, first[47:32]}, tag);
      end else begin
        push_dword(DW_DATA, maybe_corrupt_header(frame_header(4'd0, 2'd1, 1'b0, 1'b0, 3), 1'b0), -1);
        push_dword(DW_DATA, first[31:0], -1);
        push_dword(DW_DATA, second[31:0], -1);
        push_dword(DW_DATA, {second[47:32], first[47:32]}, tag);
      end
    endfunction

    // EVENTS FROM THE BLOCK'S DLLPS, APPLIED AFTER THE LINK DELAY
    function void post_event(real when, logic [31:0] body);
      int i;
      i = ev_ns.size();
      while (i > 0 && ev_ns[i - 1] > when) i--;
      ev_ns.insert(i, when);
      ev_body.insert(i, body);
    endfunction

    function void process_events(real now);
      logic [31:0] body;
      int c;
      if (replay_timeout_ns > 0.0 && held.size() > 0 && replay_deadline > 0.0 && now >= replay_deadline) begin
        replay_request = 1'b1;
        replay_deadline = now + replay_timeout_ns;
        ref_note($sformatf("far end replay timer expires with %0d TLPs held", held.size()));
      end
      while (ev_ns.size() > 0 && ev_ns[0] <= now) begin
        body = ev_body.pop_front();
        void'(ev_ns.pop_front());
        case (body[31:24])
          8'h00: apply_acknak(1'b0, body[11:0], now);
          8'h10: apply_acknak(1'b1, body[11:0], now);
          8'h40, 8'h50, 8'h60: begin
            c = (body[31:24] - 8'h40) / 16;
            if (!dut_init_seen[c]) begin
              dut_init_seen[c] = 1'b1;
              dut_inf_hdr[c] = body[23:16] == 8'd0;
              dut_inf_data[c] = body[11:0] == 12'd0;
              dut_lim_hdr[c] = int'(body[23:16]);
              dut_lim_data[c] = int'(body[11:0]);
            end
          end
          8'h80, 8'h90, 8'hA0: begin
            c = (body[31:24] - 8'h80) / 16;
            if (dut_init_seen[c]) begin
              dut_lim_hdr[c] = int'(body[23:16]);
              dut_lim_data[c] = int'(body[11:0]);
            end
          end
          default: ;
        endcase
      end
    endfunction

    function void apply_acknak(bit nak, logic [11:0] seq, real now);
      int purged;
      tlp_item item;
      logic [11:0] newest;
      purged = 0;
      newest = tx_next_seq - 12'd1;
      if (seq_diff(seq, newest) > 0 && seq_diff(seq, newest) < 2048) begin
        ref_fail($sformatf("%s %0d from the block is beyond the newest TLP sent (%0d)", nak ? "NAK" : "ACK", seq, newest));
        return;
      end
      while (held.size() > 0 && seq_at_or_after(seq, held[0].seq)) begin
        item = held.pop_front();
        if (item.good_copies == 0)
          ref_fail($sformatf("block acknowledged seq %0d, which never left the far end intact", item.seq));
        purged++;
        if (replay_pos > 0) replay_pos--;
      end
      if (replay_pos >= held.size()) replay_pos = -1;
      if (purged > 0) replay_deadline = (held.size() > 0 && replay_timeout_ns > 0.0) ? now + replay_timeout_ns : 0.0;
      if (nak && held.size() > 0) begin
        replay_request = 1'b1;
        replay_pos = -1;
      end
    endfunction

    // LANE OUTPUTS OF THE BLOCK
    function void rx_slot(lane_word_t word0, lane_word_t word1, longint cycle, real now);
      link_dword_t d0;
      link_dword_t d1;
      bit ok0;
      bit ok1;
      ok0 = lane_decode(word0, d0);
      ok1 = lane_decode(word1, d1);
      if (!ok0) ref_fail($sformatf("lane 0 output carries an illegal word %09h", word0));
      if (!ok1) ref_fail($sformatf("lane 1 output carries an illegal word %09h", word1));
      if (d0[33:32] == DW_MARKER || d1[33:32] == DW_MARKER) begin
        if (d0[33:32] != DW_MARKER || d1[33:32] != DW_MARKER)
          ref_fail("marker on one lane output only");
        if (rx_in_frame && !rx_hunting) ref_fail("marker set inside a frame at the lane outputs");
        if (rx_expect_skip) ref_fail("marker where the skip of a marker set belongs");
        if (rx_marker_seen && (rx_slots_since_marker + 1 < rx_marker_min || rx_slots_since_marker + 1 > rx_marker_max))
          ref_fail($sformatf("marker sets %0d words apart at the lane outputs", rx_slots_since_marker + 1));
        rx_marker_seen = 1'b1;
        rx_slots_since_marker = 0;
        rx_expect_skip = 1'b1;
        rx_hunting = 1'b0;
        rx_in_frame = 1'b0;
        dllp_candidate = 1'b0;
        marker_out_cycle = cycle;
        return;
      end
      rx_slots_since_marker++;
      if (rx_expect_skip) begin
        rx_expect_skip = 1'b0;
        if (d0[33:32] != DW_SKIP || d1[33:32] != DW_SKIP) ref_fail("marker not followed by skip on both lane outputs");
        return;
      end
      if (d0[33:32] == DW_SKIP || d1[33:32] == DW_SKIP) ref_fail("skip word outside a marker set at the lane outputs");
      if (rx_marker_seen && rx_slots_since_marker == rx_marker_max + 1)
        ref_fail("no marker set at the lane outputs for too long");
      rx_dword(d0, 0, cycle, now);
      rx_dword(d1, 1, cycle, now);
    endfunction

    function void rx_dword(link_dword_t dword, int half, longint cycle, real now);
      logic [31:0] data;
      int length;
      if (rx_hunting) return;
      if (dword[33:32] != DW_DATA) begin
        dllp_candidate = 1'b0;
        return;
      end
      data = dword[31:0];
      if (rx_in_frame) begin
        rx_payload.push_back(data);
        rx_left--;
        if (rx_left == 0) begin
          rx_in_frame = 1'b0;
          last_frame_end_cycle = cycle;
          last_frame_end_half = half;
          rx_frame_done(cycle, now);
        end
        return;
      end
      if (header_hec(data[23:0]) != data[31:24]) begin
        ref_fail($sformatf("frame header %08h from the block fails its check", data));
        rx_hunting = 1'b1;
        rx_tlp_open = 1'b0;
        return;
      end
      length = int'(data[6:0]);
      if (dllp_candidate && data[19:18] == 2'd0 && data[17] && follows_dllp(cycle, half)) coalesce_violations++;
      dllp_candidate = 1'b0;
      if (data[23:20] != 4'd0) ref_fail($sformatf("block sent a frame of path %0d", data[23:20]));
      if (data[15:7] != 9'd0) ref_fail($sformatf("frame header %08h has reserved bits set", data));
      if (length == 0 || length > 64) begin
        ref_fail($sformatf("frame header %08h has length %0d", data, length));
        rx_hunting = 1'b1;
        return;
      end
      if (data[19:18] == 2'd1) begin
        if (data[17] || data[16]) ref_fail("DLLP frame with first or last set");
        if (length != 2 && length != 3) ref_fail($sformatf("DLLP frame of %0d dwords", length));
        if (rx_tlp_open) ref_fail("DLLP frame between the frames of one TLP");
        check_coalescing(cycle, half);
        prev_dllp_cycle = cycle;
        tlp_starts_since_dllp = 0;
        dut_dllp_frames++;
      end else if (data[19:18] == 2'd0) begin
        if (data[17]) begin
          if (rx_tlp_open) ref_fail("TLP frame with first while a TLP is open");
          rx_tlp_open = 1'b1;
          rx_tlp.delete();
          rx_tlp_cycle = cycle;
          rx_tlp_ns = now;
          tlp_starts_since_dllp++;
          dut_tlp_starts++;
        end else if (!rx_tlp_open) begin
          ref_fail("TLP frame without first while no TLP is open");
        end
      end else begin
        ref_fail($sformatf("frame header %08h has a reserved kind", data));
      end
      rx_in_frame = 1'b1;
      rx_header = data;
      rx_left = length;
      rx_payload.delete();
      rx_header_ns = now;
      rx_header_cycle = cycle;
    endfunction

    // A DLLP frame that sits directly between two TLP frames, with fewer than three TLP starts and
    // well under ACKNAK_LATENCY cycles since the previous one, was sent while a TLP was waiting.
    bit coalesce_check_on;
    bit dllp_adjacent;
    bit dllp_candidate;
    longint dllp_end_cycle;
    int dllp_end_half;

    function void check_coalescing(longint cycle, int half);
      dllp_adjacent = (cycle == last_frame_end_cycle && half == 1 && last_frame_end_half == 0) ||
                      (cycle == last_frame_end_cycle + 1 && half == 0 && last_frame_end_half == 1);
      dllp_adjacent = dllp_adjacent && coalesce_check_on && tlp_starts_since_dllp < 3 &&
                      prev_dllp_cycle >= 0 && cycle - prev_dllp_cycle < 200;
    endfunction

    function bit follows_dllp(longint cycle, int half);
      return (cycle == dllp_end_cycle && half == 1 && dllp_end_half == 0) ||
             (cycle == dllp_end_cycle + 1 && half == 0 && dllp_end_half == 1);
    endfunction

    function void rx_frame_done(longint cycle, real now);
      logic [31:0] body0;
      logic [31:0] body1;
      if (rx_header[19:18] == 2'd1) begin
        dllp_candidate = dllp_adjacent && rx_payload[0][31:24] != 8'h10 &&
                         !(rx_payload.size() == 3 && rx_payload[1][31:24] == 8'h10);
        dllp_end_cycle = cycle;
        dllp_end_half = last_frame_end_half;
        if (rx_payload.size() == 2) begin
          body0 = rx_payload[0];
          if (rx_payload[1][15:0] != dllp_crc(body0)) ref_fail($sformatf("DLLP %08h from the block has a bad CRC", body0));
          else dut_dllp(body0, now);
        end else if (rx_payload.size() == 3) begin
          body0 = rx_payload[0];
          body1 = rx_payload[1];
          if (rx_payload[2][15:0] != dllp_crc(body0)) ref_fail($sformatf("DLLP %08h from the block has a bad CRC", body0));
          else dut_dllp(body0, now);
          if (rx_payload[2][31:16] != dllp_crc(body1)) ref_fail($sformatf("DLLP %08h from the block has a bad CRC", body1));
          else dut_dllp(body1, now);
        end
        return;
      end
      if (rx_header[19:18] != 2'd0) return;
      if (!rx_tlp_open) return;
      foreach (rx_payload[i]) rx_tlp.push_back(rx_payload[i]);
      if (!rx_header[16]) begin
        if (rx_payload.size() != 64) ref_fail($sformatf("TLP frame without last carries %0d dwords", rx_payload.size()));
        return;
      end
      rx_tlp_open = 1'b0;
      rx_tlp_done(cycle, now);
    endfunction

    // A TLP FROM THE BLOCK
    function void rx_tlp_done(longint cycle, real now);
      logic [31:0] body[$];
      logic [11:0] seq;
      logic [31:0] crc;
      int distance;
      longint index;
      tlp_item expected;
      int c;
      if (rx_tlp.size() < 5) begin
        ref_fail($sformatf("TLP of %0d dwords at the lane outputs", rx_tlp.size()));
        return;
      end
      if (rx_tlp[0][31:12] != 20'd0) ref_fail($sformatf("sequence dword %08h has bits 31:12 set", rx_tlp[0]));
      seq = rx_tlp[0][11:0];
      for (int i = 1; i < rx_tlp.size() - 1; i++) body.push_back(rx_tlp[i]);
      crc = rx_tlp[rx_tlp.size() - 1];
      if (crc != link_crc(seq, body)) begin
        ref_fail($sformatf("TLP seq %0d at the lane outputs has a bad LCRC", seq));
        return;
      end
      if (body.size() != tlp_header_dwords(body[0]) + tlp_payload_dwords(body[0]))
        ref_fail($sformatf("TLP seq %0d at the lane outputs disagrees with its header", seq));
      if (start_log_on) begin
        start_seq.push_back(int'(seq));
        start_cycle.push_back(rx_tlp_cycle);
      end
      if (silent_drop > 0) begin
        silent_drop--;
        gap_allowed = 1'b1;
        ref_note($sformatf("far end loses the block's seq %0d without a NAK", seq));
        return;
      end
      if (drop_dut_tlps > 0) begin
        drop_dut_tlps--;
        gap_allowed = 1'b1;
        ref_note($sformatf("far end discards seq %0d as if corrupted", seq));
        schedule_nak(now);
        return;
      end
      if (seq == rcv_next) begin
        index = rcv_index - tl_log_base;
        if (index < 0 || index >= tl_log.size()) begin
          ref_fail($sformatf("TLP seq %0d at the lane outputs was never offered at tl_tx", seq));
        end else begin
          expected = tl_log[index];
          if (!expected.same_body(body)) ref_fail($sformatf("TLP seq %0d at the lane outputs differs from %s", seq, expected.describe()));
          c = expected.credit_class;
          dut_new_by_class[c]++;
          if (adv_hdr[c] != 0) begin
            dut_cons_hdr[c] += 1;
            if (!credit_fits(peer_sent_hdr[c], dut_cons_hdr[c], 0, 8))
              ref_fail($sformatf("block sent seq %0d beyond the far end's header credits", seq));
          end
          if (adv_data[c] != 0 && expected.data_credits > 0) begin
            dut_cons_data[c] += expected.data_credits;
            if (!credit_fits(peer_sent_data[c], dut_cons_data[c], 0, 12))
              ref_fail($sformatf("block sent seq %0d beyond the far end's data credits", seq));
          end
          if (adv_hdr[c] != 0 || adv_data[c] != 0) begin
            release_due_ns.push_back(now + release_delay_ns);
            release_class.push_back(c);
            release_data.push_back(expected.data_credits);
          end
          if (expected.is_long_mwr(tx_measure_payload)) begin
            if (last_tx256_cycle >= 0) tx_start_cycles.push_back(int'(rx_tlp_cycle - last_tx256_cycle));
            last_tx256_cycle = rx_tlp_cycle;
          end else begin
            last_tx256_cycle = -1;
          end
        end
        if (initfc_all_sent_ns < 0.0 || rx_tlp_ns < initfc_all_sent_ns)
          ref_fail($sformatf("block sent TLP seq %0d before the far end's InitFC DLLPs", seq));
        rcv_index++;
        rcv_next = rcv_next + 12'd1;
        rcv_nak_scheduled = 1'b0;
        gap_allowed = 1'b0;
        dut_tlps_new++;
        if (round_trip_on) begin
          trip_seq.push_back(seq);
          trip_sent_ns.push_back(rx_tlp_ns);
        end
        if (!withhold_acks) begin
          ack_due_ns.push_back(rx_tlp_ns + ack_delay_ns);
          ack_due_seq.push_back(seq);
        end
        return;
      end
      distance = seq_diff(rcv_next, seq);
      if (distance >= 1 && distance <= 2048) begin
        dut_tlps_dup++;
        if (clean_link) ref_fail($sformatf("block replayed seq %0d on a clean link", seq));
        index = rcv_index - distance - tl_log_base;
        if (index >= 0 && index < tl_log.size()) begin
          if (!tl_log[index].same_body(body)) ref_fail($sformatf("replayed seq %0d differs from the TLP first sent", seq));
        end
        if (!withhold_acks) begin
          ack_due_ns.push_back(now + 4.0);
          ack_due_seq.push_back(rcv_next - 12'd1);
        end
        return;
      end
      if (!gap_allowed && check_ordering) ref_fail($sformatf("TLP seq %0d at the lane outputs is out of order, %0d expected", seq, rcv_next));
      schedule_nak(now);
    endfunction

    function void schedule_nak(real now);
      if (rcv_nak_scheduled) return;
      rcv_nak_scheduled = 1'b1;
      if (lose_naks > 0) begin
        lose_naks--;
        ref_note("far end loses its NAK");
        return;
      end
      nak_ready = 1'b1;
      nak_ready_seq = rcv_next - 12'd1;
    endfunction

    // A DLLP FROM THE BLOCK
    function void dut_dllp(logic [31:0] body, real now);
      int c;
      logic [11:0] seq;
      case (body[31:24])
        8'h00, 8'h10: begin
          if (body[23:12] != 12'd0) ref_fail($sformatf("ACK/NAK %08h has reserved bits set", body));
          seq = body[11:0];
          if (body[31:24] == 8'h10) begin
            dut_naks++;
            last_dut_nak_seq = seq;
            dut_nak_log.push_back(int'(seq));
            dut_nak_ns.push_back(rx_header_ns);
            if (lose_dut_naks > 0) begin
              lose_dut_naks--;
              ref_note($sformatf("far end loses the block's NAK %0d", seq));
              return;
            end
            if (clean_link) ref_fail($sformatf("block sent NAK %0d on a clean link", seq));
          end else begin
            dut_acks++;
          end
          ack_measure(seq, now);
          if (now < drop_acks_until_ns && body[31:24] == 8'h00) return;
          post_event(now + dllp_delay_ns, body);
        end
        8'h40, 8'h50, 8'h60: begin
          c = (body[31:24] - 8'h40) / 16;
          if (body[15:12] != 4'd0) ref_fail($sformatf("InitFC %08h has reserved bits set", body));
          if (int'(body[23:16]) != DUT_ADV_HDR[c] || int'(body[11:0]) != DUT_ADV_DATA[c])
            ref_fail($sformatf("InitFC %08h advertises other credits than %0d and %0d", body, DUT_ADV_HDR[c], DUT_ADV_DATA[c]));
          last_initfc_ns = now;
          post_event(now + dllp_delay_ns, body);
        end
        8'h80, 8'h90, 8'hA0: begin
          c = (body[31:24] - 8'h80) / 16;
          if (body[15:12] != 4'd0) ref_fail($sformatf("UpdateFC %08h has reserved bits set", body));
          check_update(c, int'(body[23:16]), int'(body[11:0]));
          post_event(now + dllp_delay_ns, body);
        end
        default: ref_fail($sformatf("block sent a DLLP of type %02h", body[31:24]));
      endcase
    endfunction

    // CREDIT LOOP OF POSTED TLPS
    real p_sent_ns[$];
    real loop_sum_ns;
    int loop_samples;

    function void loop_measure(int freed, real now);
      for (int i = 0; i < freed && p_sent_ns.size() > 0; i++) begin
        loop_sum_ns += now - p_sent_ns.pop_front() + dllp_delay_ns;
        loop_samples++;
      end
    endfunction

    // An UpdateFC carries the credits allocated at some moment since the previous one.
    function void check_update(int c, int hdr, int data);
      int span;
      int step;
      if (c == FC_P) loop_measure((hdr - last_update_hdr[c]) & 255, $realtime);
      span = (model_alloc_hdr[c] - last_update_hdr[c]) & 255;
      step = (hdr - last_update_hdr[c]) & 255;
      if (step > span) ref_fail($sformatf("UpdateFC type %0d header credits %0d, allocated %0d", c, hdr, model_alloc_hdr[c] & 255));
      span = (model_alloc_data[c] - last_update_data[c]) & 4095;
      step = (data - last_update_data[c]) & 4095;
      if (step > span) ref_fail($sformatf("UpdateFC type %0d data credits %0d, allocated %0d", c, data, model_alloc_data[c] & 4095));
      last_update_hdr[c] = hdr;
      last_update_data[c] = data;
    endfunction

    // ACKNOWLEDGE ROUND TRIP
    // From the first word of each new TLP of the block at the lane outputs to the lane input edge that
    // samples the CRC dword of the first ACK or NAK of the far end that covers it.
    bit round_trip_on;
    logic [11:0] trip_seq[$];
    real trip_sent_ns[$];
    real trip_sum_ns;
    real trip_max_ns;
    int trip_samples;

    function void note_acknak_in(logic [11:0] seq, real sampled_ns);
      real trip;
      while (trip_seq.size() > 0 && seq_diff(seq, trip_seq[0]) < 2048) begin
        trip = sampled_ns - trip_sent_ns[0];
        trip_sum_ns += trip;
        if (trip > trip_max_ns) trip_max_ns = trip;
        trip_samples++;
        void'(trip_seq.pop_front());
        void'(trip_sent_ns.pop_front());
      end
    endfunction

    // ACKNOWLEDGE LATENCY
    int watch_seq[$];
    real watch_ns[$];

    function void note_cut_in(real sampled_ns);
      if (sampled_ns > cut_in_ns) cut_in_ns = sampled_ns;
    endfunction

    function void note_tlp_in(int seq, real sampled_ns);
      if (!measure_ack) return;
      watch_seq.push_back(seq);
      watch_ns.push_back(sampled_ns);
    endfunction

    // Samples whose ACK met a marker set at the lane outputs are left out, since the marker went first.
    function void ack_measure(logic [11:0] seq, real now);
      real latency;
      while (watch_seq.size() > 0 && seq_at_or_after(seq, 12'(watch_seq[0]))) begin
        latency = (rx_header_ns - watch_ns[0]) / core_period_ns;
        if (marker_out_cycle < 0 || rx_header_cycle - marker_out_cycle > 40) begin
          if (latency > ack_worst_cycles) ack_worst_cycles = latency;
          ack_samples++;
        end
        void'(watch_seq.pop_front());
        void'(watch_ns.pop_front());
      end
    endfunction

    // TRANSACTION-LAYER RECEIVE SCOREBOARD
    function void tl_rx_tlp(logic [31:0] dwords[$], longint cycle);
      tlp_item expected;
      int c;
      while (rx_expect.size() > 0 && rx_expect[0].malformed) begin
        expected = rx_expect[0];
        if (expected.same_body(dwords)) begin
          ref_fail($sformatf("malformed %s was released at tl_rx", expected.describe()));
          void'(rx_expect.pop_front());
          return;
        end
        void'(rx_expect.pop_front());
      end
      if (rx_expect.size() == 0) begin
        ref_fail($sformatf("TLP at tl_rx (dw0 %08h, %0d dwords) that the far end never sent", dwords[0], dwords.size()));
        return;
      end
      expected = rx_expect.pop_front();
      if (!expected.same_body(dwords)) begin
        ref_fail($sformatf("TLP at tl_rx (dw0 %08h, %0d dwords) differs from %s seq %0d", dwords[0], dwords.size(), expected.describe(), expected.seq));
        return;
      end
      tl_rx_delivered++;
      if (expected.good_copies == 0)
        ref_fail($sformatf("seq %0d released at tl_rx, but every copy sent had a broken LCRC or frame", expected.seq));
      c = expected.credit_class;
      model_alloc_hdr[c] += 1;
      model_alloc_data[c] += expected.data_credits;
    endfunction

    // The block may still hold TLPs that the far end has taken but not acknowledged.
    function bit block_acknowledged();
      if (rcv_index == 0) return 1'b1;
      return any_ack_sent && last_ack_sent == rcv_next - 12'd1;
    endfunction

    function void acknowledge_all(real now);
      if (!block_acknowledged() && ack_due_ns.size() == 0 && !ack_ready) begin
        ack_due_ns.push_back(now);
        ack_due_seq.push_back(rcv_next - 12'd1);
      end
    endfunction

    function int tl_rx_outstanding();
      int count;
      count = 0;
      foreach (rx_expect[i]) if (!rx_expect[i].malformed) count++;
      return count;
    endfunction

    // ROUTER SCOREBOARD
    function void rtr_rx(logic [31:0] dwords[$]);
      int found;
      rtr_frame frame;
      found = -1;
      for (int i = 0; i < rtr_expect.size() && i < 600; i++) begin
        if (rtr_expect[i].same(dwords)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        ref_fail($sformatf("router frame (header %08h, %0d dwords) never sent or corrupted", dwords[0], dwords.size()));
        return;
      end
      for (int i = 0; i < found; i++) begin
        frame = rtr_expect.pop_front();
        rtr_dropped(frame);
      end
      frame = rtr_expect.pop_front();
      if (frame.fate == FATE_DROP) ref_fail($sformatf("router frame %0d sent behind a broken header was delivered", frame.id));
      rtr_delivered++;
    endfunction

    function void rtr_dropped(rtr_frame frame);
      case (frame.fate)
        FATE_DELIVER: ref_fail($sformatf("router frame %0d (header %08h) was lost", frame.id, frame.dwords[0]));
        FATE_MAY_ROOM: rtr_dropped_room++;
        default: rtr_dropped_other++;
      endcase
    endfunction

    // Frames still expected at the end of a run are lost unless their fate allows it.
    function void rtr_settle();
      rtr_frame frame;
      while (rtr_expect.size() > 0) begin
        frame = rtr_expect.pop_front();
        rtr_dropped(frame);
      end
    endfunction

    function int rtr_outstanding();
      int count;
      count = 0;
      foreach (rtr_expect[i]) if (rtr_expect[i].fate == FATE_DELIVER) count++;
      return count;
    endfunction
  endclass

endpackage
