`timescale 1ns/1ps
module silistra_dll_tb;
  import silistra_ref_pkg::*;

  localparam int DESKEW_DEPTH = 32;                      // the block's default
  localparam int MAX_SKEW_WORDS = DESKEW_DEPTH - 8;
  localparam real RX_FAST_NS = 0.79976;                  // +300 ppm
  localparam real RX_SLOW_NS = 0.80024;                  // -300 ppm
  localparam real HCLK_NS = 2.5;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic hclk = 1'b0;
  real core_period = 0.8;
  real rx_period [2];
  real rx_phase [2];
  real lane_delay [2];
  bit clocks_on = 1'b0;

  // PORTS
  logic        rx_rst0_n = 1'b0;
  logic [31:0] rx0_data = 32'h7C7C_7C7C;
  logic [3:0]  rx0_ctrl = 4'hF;
  logic [31:0] tx0_data;
  logic [3:0]  tx0_ctrl;
  logic        rx_rst1_n = 1'b0;
  logic [31:0] rx1_data = 32'h7C7C_7C7C;
  logic [3:0]  rx1_ctrl = 4'hF;
  logic [31:0] tx1_data;
  logic [3:0]  tx1_ctrl;
  logic        core_rst_n = 1'b0;
  logic        tl_rx_valid;
  logic [63:0] tl_rx_data;
  logic        tl_rx_sop;
  logic        tl_rx_eop;
  logic [1:0]  tl_rx_dwen;
  logic        tl_rx_ready = 1'b0;
  logic        tl_tx_valid = 1'b0;
  logic [63:0] tl_tx_data = 64'd0;
  logic        tl_tx_sop = 1'b0;
  logic        tl_tx_eop = 1'b0;
  logic [1:0]  tl_tx_dwen = 2'b00;
  logic        tl_tx_ready;
  logic        tl_tx_credit_p;
  logic        tl_tx_credit_np;
  logic        tl_tx_credit_cpl;
  logic        rtr_valid;
  logic [63:0] rtr_data;
  logic        rtr_sop;
  logic        rtr_eop;
  logic        rtr_next;
  logic [1:0]  rtr_dwen;
  logic        rtr_ready = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  silistra_dll dut (
    .rx_clk0          (rx_clk0),
    .rx_rst0_n        (rx_rst0_n),
    .rx0_data         (rx0_data),
    .rx0_ctrl         (rx0_ctrl),
    .tx0_data         (tx0_data),
    .tx0_ctrl         (tx0_ctrl),
    .rx_clk1          (rx_clk1),
    .rx_rst1_n        (rx_rst1_n),
    .rx1_data         (rx1_data),
    .rx1_ctrl         (rx1_ctrl),
    .tx1_data         (tx1_data),
    .tx1_ctrl         (tx1_ctrl),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tl_rx_valid      (tl_rx_valid),
    .tl_rx_data       (tl_rx_data),
    .tl_rx_sop        (tl_rx_sop),
    .tl_rx_eop        (tl_rx_eop),
    .tl_rx_dwen       (tl_rx_dwen),
    .tl_rx_ready      (tl_rx_ready),
    .tl_tx_valid      (tl_tx_valid),
    .tl_tx_data       (tl_tx_data),
    .tl_tx_sop        (tl_tx_sop),
    .tl_tx_eop        (tl_tx_eop),
    .tl_tx_dwen       (tl_tx_dwen),
    .tl_tx_ready      (tl_tx_ready),
    .tl_tx_credit_p   (tl_tx_credit_p),
    .tl_tx_credit_np  (tl_tx_credit_np),
    .tl_tx_credit_cpl (tl_tx_credit_cpl),
    .rtr_valid        (rtr_valid),
    .rtr_data         (rtr_data),
    .rtr_sop          (rtr_sop),
    .rtr_eop          (rtr_eop),
    .rtr_next         (rtr_next),
    .rtr_dwen         (rtr_dwen),
    .rtr_ready        (rtr_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Each edge is placed from the run's start, so rounding to the time precision never accumulates.
  initial begin
    longint half;
    real start;
    wait (clocks_on);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint half;
    real start;
    wait (clocks_on);
    #(rx_phase[0]);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * rx_period[0] / 2.0 - $realtime);
      rx_clk0 = ~rx_clk0;
    end
  end

  initial begin
    longint half;
    real start;
    wait (clocks_on);
    #(rx_phase[1]);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * rx_period[1] / 2.0 - $realtime);
      rx_clk1 = ~rx_clk1;
    end
  end

  initial begin
    longint half;
    real start;
    wait (clocks_on);
    #(0.37);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * HCLK_NS / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  // RUN CONTROL
  link_peer peer;
  ref_rng rng;
  string test_name;
  int seed;
  real watchdog_ns;
  longint cycle = 0;
  bit peer_rx_on = 1'b0;
  bit monitors_on = 1'b0;      // outputs are judged once a reset has acted
  real core_fall_ns = -1.0;    // latest fall of core_rst_n
  bit garbage_inputs = 1'b0;   // lanes and streams carry random values
  string figures[$];

  function automatic void figure(string name, longint value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  task automatic finish_run();
    foreach (figures[i]) $display("%s", figures[i]);
    $display("FIGURE cycles %0d", cycle);
    $display("%0.3f ns %s: %0d errors, %0d TLPs to tl_rx, %0d TLPs from tl_tx, %0d router frames",
             $realtime, test_name, error_count, peer.tl_rx_delivered, peer.dut_tlps_new, peer.rtr_delivered);
    $display("%0.3f ns block sent %0d ACKs, %0d NAKs and %0d replayed TLPs; far end sent %0d NAKs and %0d replayed TLPs",
             $realtime, peer.dut_acks, peer.dut_naks, peer.dut_tlps_dup, peer.peer_naks_sent, peer.peer_dups_sent);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  initial begin
    wait (clocks_on);
    while ($realtime < watchdog_ns) #(1000.0);
    ref_fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  // LANE INPUT RECORD
  // Recovered-clock edges, skip words sent, and the time each marker appears at the pins since the far
  // end's last restart, for the skew and clock-compensation figures.
  longint rx_edges [2] = '{0, 0};
  longint skips_sent [2] = '{0, 0};
  real marker_ns0[$];
  real marker_ns1[$];

  function automatic void lane_note(int lane, lane_word_t word);
    rx_edges[lane]++;
    if (word == {4'hF, LINK_SKIP}) skips_sent[lane]++;
    if (word != {4'hF, LINK_MARKER}) return;
    if (lane == 0) marker_ns0.push_back($realtime);
    else marker_ns1.push_back($realtime);
  endfunction

  // Lane 1 against lane 0 at the pins, the largest over all marker sets seen by both lanes.
  function automatic real pin_skew_ns();
    real skew;
    real largest;
    largest = 0.0;
    for (int i = 0; i < marker_ns0.size() && i < marker_ns1.size(); i++) begin
      skew = marker_ns1[i] - marker_ns0[i];
      if ((skew < 0.0 ? -skew : skew) > (largest < 0.0 ? -largest : largest)) largest = skew;
    end
    return largest;
  endfunction

  // LANE INPUTS
  // Words change lane_delay after the recovered clock edge; the block samples them at the next edge.
  always @(posedge rx_clk0) begin
    lane_word_t word;
    int tag;
    real edge_ns;
    edge_ns = $realtime;
    #(lane_delay[0]);
    if (garbage_inputs) begin
      word = {4'(rng.next32()), rng.next32()};
      tag = -1;
    end else begin
      word = peer.lane_pop(0, edge_ns, tag);
    end
    {rx0_ctrl, rx0_data} = word;
    if (tag >= 0) peer.note_tlp_in(tag, edge_ns + rx_period[0]);
    lane_note(0, word);
  end

  always @(posedge rx_clk1) begin
    lane_word_t word;
    int tag;
    real edge_ns;
    edge_ns = $realtime;
    #(lane_delay[1]);
    if (garbage_inputs) begin
      word = {4'(rng.next32()), rng.next32()};
      tag = -1;
    end else begin
      word = peer.lane_pop(1, edge_ns, tag);
    end
    {rx1_ctrl, rx1_data} = word;
    if (tag >= 0) peer.note_tlp_in(tag, edge_ns + rx_period[1]);
    lane_note(1, word);
  end

  // RESET SYNCHRONIZER MODELS
  // A reset is in effect from the third edge after its pin falls until the fifth edge after it rises.
  logic core_sync1;
  logic core_sync2;
  logic core_sync3;
  logic core_sync4;
  logic h_sync1;
  logic h_sync2;
  logic h_sync3;
  logic h_sync4;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  always @(posedge core_clk) begin
    core_sync3 <= core_sync2;
    core_sync4 <= core_sync3;
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_sync1 <= 1'b0;
      h_sync2 <= 1'b0;
    end else begin
      h_sync1 <= 1'b1;
      h_sync2 <= h_sync1;
    end
  end

  always @(posedge hclk) begin
    h_sync3 <= h_sync2;
    h_sync4 <= h_sync3;
  end

  // While the bus domain is in reset the slave shows hreadyout high, as AHB-Lite asks of every slave.
  bit h_reset_prev = 1'b0;

  always @(negedge hclk) begin
    if (h_reset_prev && monitors_on && hreadyout !== 1'b1)
      ref_fail("hreadyout low while the bus domain is in reset");
    h_reset_prev = (h_sync4 === 1'b0);
  end

  // TRANSACTION-LAYER TRANSMIT SOURCE
  localparam int SRC_OFF = 0;
  localparam int SRC_MWR256 = 1;
  localparam int SRC_MWR64 = 2;
  localparam int SRC_RANDOM = 3;
  localparam int SRC_SHORT = 4;
  localparam int SRC_TYPED = 5;
  localparam int SRC_LIST = 6;

  int src_mode = SRC_OFF;
  bit src_follow_flags = 1'b0;
  int src_gap_percent = 0;
  longint src_limit = -1;
  longint src_accepted = 0;
  int src_typed_percent [3] = '{40, 30, 30};
  bit src_hold = 1'b1;
  tlp_item src_pending [3];
  tlp_item src_cur;
  int src_beat = 0;
  bit src_transfer = 1'b0;
  bit src_presented = 1'b0;
  int src_next_id = 100000;
  tlp_item src_list[$];                    // offered in order in SRC_LIST mode

  function automatic tlp_item src_make(int credit_class);
    tlp_item item;
    int kind;
    case (src_mode)
      SRC_MWR256: item = make_tlp(rng, TLP_MWR, 64, src_next_id, 4);
      SRC_MWR64: item = make_tlp(rng, TLP_MWR, 16, src_next_id, 4);
      SRC_SHORT: begin
        kind = rng.range(0, 3);
        if (kind == 0) item = make_tlp(rng, TLP_MWR, rng.range(1, 2), src_next_id);
        else if (kind == 1) item = make_tlp(rng, TLP_MRD, 0, src_next_id, 3);
        else if (kind == 2) item = make_tlp(rng, TLP_CPL, 0, src_next_id);
        else item = make_tlp(rng, TLP_MSG, 0, src_next_id);
      end
      SRC_TYPED: begin
        if (credit_class == FC_P) item = make_tlp(rng, TLP_MWR, rng.range(1, 16), src_next_id);
        else if (credit_class == FC_NP) item = make_tlp(rng, TLP_MRD, 0, src_next_id);
        else item = make_tlp(rng, TLP_CPLD, rng.range(1, 16), src_next_id);
      end
      default: item = make_random_tlp(rng, src_next_id, 64);
    endcase
    src_next_id++;
    return item;
  endfunction

  function automatic bit src_flag(int credit_class);
    case (credit_class)
      FC_P: return tl_tx_credit_p;
      FC_NP: return tl_tx_credit_np;
      default: return tl_tx_credit_cpl;
    endcase
  endfunction

  // Chooses the next TLP to offer; with src_follow_flags only a type whose flag shows credit.
  function automatic tlp_item src_choose();
    tlp_item item;
    int order [3];
    int first;
    if (src_mode == SRC_OFF) return null;
    if (src_limit >= 0 && src_accepted >= src_limit) return null;
    if (src_mode == SRC_LIST) begin
      if (src_list.size() == 0) return null;
      if (src_follow_flags && !src_flag(src_list[0].credit_class)) return null;
      return src_list.pop_front();
    end
    if (src_mode != SRC_TYPED) begin
      if (src_pending[0] == null) src_pending[0] = src_make(0);
      item = src_pending[0];
      if (src_follow_flags && !src_flag(item.credit_class)) return null;
      src_pending[0] = null;
      return item;
    end
    for (int c = 0; c < 3; c++) if (src_pending[c] == null) src_pending[c] = src_make(c);
    first = rng.range(0, 99);
    if (first < src_typed_percent[0]) first = 0;
    else if (first < src_typed_percent[0] + src_typed_percent[1]) first = 1;
    else first = 2;
    for (int k = 0; k < 3; k++) order[k] = (first + k) % 3;
    for (int k = 0; k < 3; k++) begin
      if (!src_follow_flags || src_flag(order[k])) begin
        item = src_pending[order[k]];
        src_pending[order[k]] = null;
        return item;
      end
    end
    return null;
  endfunction

  function automatic void src_drive();
    int beats;
    int low;
    if (src_cur == null) begin
      tl_tx_valid = 1'b0;
      tl_tx_sop = 1'b0;
      tl_tx_eop = 1'b0;
      tl_tx_dwen = 2'b00;
      tl_tx_data = {rng.next32(), rng.next32()};
      return;
    end
    beats = (src_cur.body.size() + 1) / 2;
    low = 2 * src_beat;
    tl_tx_valid = 1'b1;
    tl_tx_sop = src_beat == 0;
    tl_tx_eop = src_beat == beats - 1;
    tl_tx_data[31:0] = src_cur.body[low];
    if (low + 1 < src_cur.body.size()) begin
      tl_tx_data[63:32] = src_cur.body[low + 1];
      tl_tx_dwen = 2'b11;
    end else begin
      tl_tx_data[63:32] = rng.next32();
      tl_tx_dwen = 2'b01;
    end
  endfunction

  // One step of the source, a quarter period after each core_clk edge.
  function automatic void src_step();
    int beats;
    if (src_transfer) begin
      src_beat++;
      beats = (src_cur.body.size() + 1) / 2;
      if (src_beat == beats) begin
        peer.tl_log.push_back(src_cur);
        src_accepted++;
        src_cur = null;
        src_beat = 0;
      end
    end
    src_transfer = 1'b0;
    if (src_hold || garbage_inputs) begin
      src_cur = null;
      src_beat = 0;
      src_presented = 1'b0;
      if (garbage_inputs) begin
        tl_tx_valid = rng.chance(50);
        tl_tx_sop = rng.chance(50);
        tl_tx_eop = rng.chance(50);
        tl_tx_dwen = 2'(rng.next32());
        tl_tx_data = {rng.next32(), rng.next32()};
      end else begin
        tl_tx_valid = 1'b0;
      end
      return;
    end
    if (src_cur == null && !rng.chance(src_gap_percent)) src_cur = src_choose();
    if (src_cur != null && src_beat > 0 && !src_presented && rng.chance(src_gap_percent)) begin
      tl_tx_valid = 1'b0;
      return;
    end
    src_drive();
    src_transfer = tl_tx_valid && tl_tx_ready;
    src_presented = tl_tx_valid && !tl_tx_ready;
  endfunction

  // TRANSACTION-LAYER RECEIVE SINK
  bit core_reset_prev = 1'b0;             // the core domain was in reset at the last edge

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int rx_ready_mode = READY_ALWAYS;
  int rx_ready_percent = 100;
  bit rxs_open = 1'b0;
  logic [31:0] rxs_dwords[$];
  longint rxs_sop_cycle = 0;
  longint rx_prev_sop_cycle = -1;
  int rx_intervals[$];
  longint rx_payload_bytes = 0;
  real rx_window_start_ns = 0.0;
  bit rx_window_on = 1'b0;

  bit rx_hold = 1'b0;
  logic [67:0] rx_hold_beat;
  longint tl_rx_words = 0;                 // beats taken

  function automatic void tl_rx_step();
    bit ready;
    if (rx_hold && !garbage_inputs && core_sync4 === 1'b1 && !core_reset_prev &&
        (tl_rx_valid !== 1'b1 || {tl_rx_data, tl_rx_sop, tl_rx_eop, tl_rx_dwen} !== rx_hold_beat))
      ref_fail("tl_rx beat changed before it was taken");
    case (rx_ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = rng.chance(rx_ready_percent);
      default: ready = 1'b0;
    endcase
    if (garbage_inputs || !monitors_on) ready = rng.chance(50);
    tl_rx_ready = ready;
    if (!monitors_on) return;
    rx_hold = tl_rx_valid === 1'b1 && !ready;
    rx_hold_beat = {tl_rx_data, tl_rx_sop, tl_rx_eop, tl_rx_dwen};
    if (!(tl_rx_valid && ready) || garbage_inputs) return;
    tl_rx_words++;
    if (tl_rx_sop) begin
      if (rxs_open) ref_fail("tl_rx_sop inside a TLP");
      rxs_open = 1'b1;
      rxs_dwords.delete();
      rxs_sop_cycle = cycle;
    end else if (!rxs_open) begin
      ref_fail("tl_rx beat without tl_rx_sop");
      return;
    end
    if (tl_rx_dwen != 2'b01 && tl_rx_dwen != 2'b11) ref_fail($sformatf("tl_rx_dwen %b", tl_rx_dwen));
    if (!tl_rx_eop && tl_rx_dwen != 2'b11) ref_fail("tl_rx beat with one dword before tl_rx_eop");
    rxs_dwords.push_back(tl_rx_data[31:0]);
    if (tl_rx_dwen[1]) rxs_dwords.push_back(tl_rx_data[63:32]);
    if (tl_rx_eop) begin
      rxs_open = 1'b0;
      if (rxs_dwords.size() == 68 && rxs_dwords[0][31:24] == 8'h60 && rxs_dwords[0][9:0] == 10'd64) begin
        if (rx_prev_sop_cycle >= 0) rx_intervals.push_back(int'(rxs_sop_cycle - rx_prev_sop_cycle));
        rx_prev_sop_cycle = rxs_sop_cycle;
      end else begin
        rx_prev_sop_cycle = -1;
      end
      if (rx_window_on) rx_payload_bytes += 4 * tlp_payload_dwords(rxs_dwords[0]);
      peer.tl_rx_tlp(rxs_dwords, rxs_sop_cycle);
    end
  endfunction

  // ROUTER SINK
  int rtr_ready_mode = READY_ALWAYS;
  int rtr_ready_percent = 100;
  bit rts_open = 1'b0;
  logic [31:0] rts_dwords[$];
  longint rtr_frames_seen = 0;
  longint rtr_dwords_seen = 0;            // since the last core reset, so the FIFO position is known
  longint rtr_words = 0;                  // beats taken
  bit rtr_hold = 1'b0;
  logic [68:0] rtr_hold_beat;

  function automatic void rtr_frame_end();
    int length;
    rts_open = 1'b0;
    length = int'(rts_dwords[0][6:0]);
    if (rts_dwords.size() != length + 1)
      ref_fail($sformatf("router frame with header %08h has %0d dwords", rts_dwords[0], rts_dwords.size()));
    rtr_frames_seen++;
    rtr_dwords_seen += rts_dwords.size();
    peer.rtr_rx(rts_dwords);
  endfunction

  function automatic void rtr_step();
    bit ready;
    if (rtr_hold && core_sync4 === 1'b1 && !core_reset_prev &&
        (rtr_valid !== 1'b1 || {rtr_data, rtr_sop, rtr_eop, rtr_next, rtr_dwen} !== rtr_hold_beat))
      ref_fail("rtr beat changed before it was taken");
    case (rtr_ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = rng.chance(rtr_ready_percent);
      default: ready = 1'b0;
    endcase
    if (garbage_inputs || !monitors_on) ready = rng.chance(50);
    rtr_ready = ready;
    rtr_hold = monitors_on && rtr_valid === 1'b1 && !ready;
    rtr_hold_beat = {rtr_data, rtr_sop, rtr_eop, rtr_next, rtr_dwen};
    if (!monitors_on) return;
    if (!(rtr_valid && ready) || garbage_inputs) return;
    rtr_words++;
    if (rtr_dwen != 2'b01 && rtr_dwen != 2'b11) ref_fail($sformatf("rtr_dwen %b", rtr_dwen));
    if (rtr_next && rtr_dwen != 2'b11) ref_fail("rtr_next on a beat with one dword");
    if (rtr_next && rtr_sop) ref_fail("rtr_next and rtr_sop on one beat");
    if (rtr_sop) begin
      if (rts_open) ref_fail("rtr_sop inside a frame");
      rts_open = 1'b1;
      rts_dwords.delete();
    end else if (!rts_open) begin
      ref_fail("rtr beat outside a frame");
      return;
    end
    rts_dwords.push_back(rtr_data[31:0]);
    if (rtr_next) begin
      rtr_frame_end();
      rts_open = 1'b1;
      rts_dwords.delete();
      rts_dwords.push_back(rtr_data[63:32]);
    end else if (rtr_dwen[1]) begin
      rts_dwords.push_back(rtr_data[63:32]);
    end
    if (rtr_eop) rtr_frame_end();
    else if (rts_dwords.size() > 65) begin
      ref_fail("router frame longer than 65 dwords");
      rts_open = 1'b0;
    end
  endfunction

  // RESET CHECKS ON THE CORE_CLK PORTS

  function automatic void core_reset_step();
    bit in_reset;
    in_reset = core_reset_prev;
    core_reset_prev = (core_sync4 === 1'b0);
    if (!in_reset || !monitors_on) return;
    if (tl_tx_ready !== 1'b0) ref_fail("tl_tx_ready high while the core is in reset");
    if (tl_rx_valid !== 1'b0) ref_fail("tl_rx_valid high while the core is in reset");
    if (rtr_valid !== 1'b0) ref_fail("rtr_valid high while the core is in reset");
    if ({tx0_ctrl, tx0_data} !== {4'hF, LINK_IDLE} || {tx1_ctrl, tx1_data} !== {4'hF, LINK_IDLE})
      ref_fail("lane outputs not idle while the core is in reset");
    rxs_open = 1'b0;
    rts_open = 1'b0;
  endfunction

  // CORE_CLK STEP
  always @(posedge core_clk) begin
    real edge_ns;
    edge_ns = $realtime;
    cycle++;
    #(core_period / 4.0);
    core_reset_step();
    if (peer_rx_on) peer.rx_slot({tx0_ctrl, tx0_data}, {tx1_ctrl, tx1_data}, cycle, edge_ns);
    tl_rx_step();
    rtr_step();
    src_step();
  end

  // AHB MASTER
  // Bus values change at the falling edge of hclk; what the slave shows there is what the rising edge takes.
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_HANG = 3;

  bit ahb_busy = 1'b0;
  logic [31:0] shadow_replay_timeout = REPLAY_TIMEOUT_DEFAULT;
  logic [31:0] shadow_acknak_latency = ACKNAK_LATENCY_DEFAULT;

  // One server process runs every bus transfer, so the bus sequence exists once in the compiled bench.
  bit ahb_q_write[$];
  logic [11:0] ahb_q_addr[$];
  logic [31:0] ahb_q_wdata[$];
  logic [2:0] ahb_q_size[$];
  int ahb_q_last[$];            // 1 on the last transfer of a burst
  logic [31:0] ahb_r_data[$];
  int ahb_r_resp[$];
  longint ahb_bursts_posted = 0;
  longint ahb_bursts_done = 0;
  real ahb_done_ns = 0.0;
  bit ahb_d_write;
  logic [31:0] ahb_d_wdata;
  logic [11:0] ahb_d_addr;
  int ahb_d_last;
  bit ahb_d_write_next;
  logic [31:0] ahb_d_wdata_next;
  logic [11:0] ahb_d_addr_next;
  int ahb_d_last_next;
  int ahb_expected_results = 0;

  initial begin
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    bit accepted;
    bit last_posted;
    bit abort;
    wait (clocks_on);
    forever begin
      @(negedge hclk);
      while (ahb_q_write.size() == 0) @(negedge hclk);
      if (hresetn && h_sync4 === 1'b1 && monitors_on) begin
        if (!hreadyout) ref_fail("hreadyout low while the bus is idle");
        if (hresp) ref_fail("hresp high while the bus is idle");
      end
      address_index = -1;
      data_index = -1;
      accepted = 1'b1;
      waits = 0;
      error_first = 1'b0;
      last_posted = 1'b0;
      abort = 1'b0;
      forever begin
        if (!hresetn) begin
          hsel = 1'b0;
          htrans = 2'b00;
          abort = 1'b1;
          break;
        end
        if (accepted) begin
          data_index = address_index;
          if (!last_posted && ahb_q_write.size() > 0) begin
            address_index = 0;
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = ahb_q_addr[0];
            hwrite = ahb_q_write[0];
            hsize = ahb_q_size[0];
            last_posted = ahb_q_last[0] != 0;
          end else begin
            address_index = -1;
            hsel = 1'b0;
            htrans = 2'b00;
            haddr = 12'(rng.next32());
            hwrite = rng.chance(50);
          end
          if (data_index >= 0 && ahb_d_write) hwdata = ahb_d_wdata;
          else hwdata = rng.next32();
          if (address_index >= 0) begin
            ahb_d_write_next = ahb_q_write.pop_front();
            ahb_d_wdata_next = ahb_q_wdata.pop_front();
            ahb_d_addr_next = ahb_q_addr.pop_front();
            void'(ahb_q_size.pop_front());
            ahb_d_last_next = ahb_q_last.pop_front();
          end
          waits = 0;
          error_first = 1'b0;
        end
        if (data_index < 0 && address_index < 0) break;
        accepted = hreadyout;
        if (data_index >= 0) begin
          if (hreadyout) begin
            ahb_r_data.push_back(hrdata);
            if (hresp) begin
              if (!error_first) ref_fail($sformatf("ERROR response to %03h without its first cycle", ahb_d_addr));
              ahb_r_resp.push_back(RESP_ERROR);
            end else begin
              if (error_first) ref_fail($sformatf("ERROR response to %03h ends with hresp low", ahb_d_addr));
              ahb_r_resp.push_back(RESP_OKAY);
            end
            ahb_done_ns = $realtime + HCLK_NS / 2.0;
            if (ahb_d_last) ahb_bursts_done++;
          end else begin
            if (hresp) error_first = 1'b1;
            else if (error_first) ref_fail("hresp falls within an ERROR response");
            waits++;
            if (waits > 400) begin
              ref_fail($sformatf("AHB transfer to %03h hangs", ahb_d_addr));
              ahb_r_data.push_back(32'd0);
              ahb_r_resp.push_back(RESP_HANG);
              if (ahb_d_last) ahb_bursts_done++;
              hsel = 1'b0;
              htrans = 2'b00;
              abort = 1'b1;
              break;
            end
          end
        end else if (hresp) begin
          ref_fail("hresp high outside a data phase");
        end
        if (accepted && address_index >= 0) begin
          ahb_d_write = ahb_d_write_next;
          ahb_d_wdata = ahb_d_wdata_next;
          ahb_d_addr = ahb_d_addr_next;
          ahb_d_last = ahb_d_last_next;
        end
        @(negedge hclk);
      end
      // A reset of the bus ends the burst: the rest of it is answered as aborted.
      if (abort) begin
        while (ahb_r_resp.size() < ahb_expected_results) begin
          ahb_r_data.push_back(32'd0);
          ahb_r_resp.push_back(RESP_ABORT);
        end
        while (ahb_q_write.size() > 0 && !last_posted) begin
          last_posted = ahb_q_last[0] != 0;
          void'(ahb_q_write.pop_front());
          void'(ahb_q_addr.pop_front());
          void'(ahb_q_wdata.pop_front());
          void'(ahb_q_size.pop_front());
          void'(ahb_q_last.pop_front());
        end
        ahb_bursts_done = ahb_bursts_posted;
      end
    end
  end

  task automatic ahb_burst(input bit writes[$], input logic [11:0] addrs[$], input logic [31:0] wdatas[$],
                           input logic [2:0] sizes[$], output logic [31:0] rdatas[$], output int resps[$]);
    longint ticket;
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_r_data.delete();
    ahb_r_resp.delete();
    ahb_expected_results = writes.size();
    foreach (writes[i]) begin
      ahb_q_write.push_back(writes[i]);
      ahb_q_addr.push_back(addrs[i]);
      ahb_q_wdata.push_back(wdatas[i]);
      ahb_q_size.push_back(sizes[i]);
      ahb_q_last.push_back(i == writes.size() - 1);
    end
    ahb_bursts_posted++;
    ticket = ahb_bursts_posted;
    wait (ahb_bursts_done >= ticket);
    rdatas = ahb_r_data;
    resps = ahb_r_resp;
    while (resps.size() < writes.size()) begin
      rdatas.push_back(32'd0);
      resps.push_back(RESP_ABORT);
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    longint ticket;
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_r_data.delete();
    ahb_r_resp.delete();
    ahb_expected_results = 1;
    ahb_q_write.push_back(write);
    ahb_q_addr.push_back(addr);
    ahb_q_wdata.push_back(wdata);
    ahb_q_size.push_back(size);
    ahb_q_last.push_back(1);
    ahb_bursts_posted++;
    ticket = ahb_bursts_posted;
    wait (ahb_bursts_done >= ticket);
    rdata = (ahb_r_data.size() > 0) ? ahb_r_data[0] : 32'd0;
    resp = (ahb_r_resp.size() > 0) ? ahb_r_resp[0] : RESP_ABORT;
    ahb_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_access(1'b0, addr, 32'd0, 3'd2, data, resp);
    if (resp != RESP_OKAY) ref_fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    ahb_access(1'b1, addr, data, 3'd2, unused, resp);
    if (resp != RESP_OKAY) ref_fail($sformatf("write of %03h answered %0d", addr, resp));
    if (resp == RESP_OKAY && addr == REG_REPLAY_TIMEOUT) shadow_replay_timeout = {16'd0, data[15:0]};
    if (resp == RESP_OKAY && addr == REG_ACKNAK_LATENCY) shadow_acknak_latency = {16'd0, data[15:0]};
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) ref_fail($sformatf("register %03h reads %08h, %08h expected", addr, data, value));
  endtask

  // Bounds for the next counter check; a high of -1 means no upper bound.
  int bound_low [16];
  int bound_high [16];
  string check_label;

  function automatic void bounds_zero();
    for (int i = 0; i < 16; i++) begin
      bound_low[i] = 0;
      bound_high[i] = 0;
    end
  endfunction

  function automatic void bounds_any();
    for (int i = 0; i < 16; i++) begin
      bound_low[i] = 0;
      bound_high[i] = -1;
    end
  endfunction

  function automatic void bound(int index, int min_value, int max_value);
    bound_low[index] = min_value;
    bound_high[index] = max_value;
  endfunction

  task automatic counters_body();
    logic [31:0] data;
    int values [16];
    for (int i = 0; i < 16; i++) begin
      reg_read(REG_ERROR_COUNT + 12'(4 * i), data);
      if (data[31:16] != 16'd0) ref_fail($sformatf("error counter %0d reads %08h", i, data));
      values[i] = int'(data[15:0]);
      if (values[i] < bound_low[i] || (bound_high[i] >= 0 && values[i] > bound_high[i]))
        ref_fail($sformatf("%s: error counter %0d is %0d, expected %0d to %0d", check_label, i, values[i], bound_low[i], bound_high[i]));
    end
    $display("%0.3f ns %s: counters %p", $realtime, check_label, values);
  endtask

  // SERVICES
  // Long sequences run in these processes and are compiled once; a test posts a request and waits.
  localparam int SVC_COUNTERS = 1;
  localparam int SVC_DRAIN = 2;
  localparam int SVC_LINK = 3;

  int svc_cmd = 0;
  real svc_limit = 0.0;
  longint svc_posted = 0;
  longint svc_done = 0;
  bit svc_busy = 1'b0;

  task automatic run_service(int cmd, real limit_ns);
    longint ticket;
    wait (!svc_busy);
    svc_busy = 1'b1;
    svc_cmd = cmd;
    svc_limit = limit_ns;
    svc_posted++;
    ticket = svc_posted;
    wait (svc_done >= ticket);
    svc_busy = 1'b0;
  endtask

  task automatic check_counters(string label);
    check_label = label;
    run_service(SVC_COUNTERS, 0.0);
  endtask

  task automatic expect_counters_zero(string label);
    bounds_zero();
    check_counters(label);
  endtask

  task automatic clear_counters();
    bounds_any();
    check_label = "clear";
    run_service(SVC_COUNTERS, 0.0);
  endtask

  task automatic drain(real limit_ns);
    run_service(SVC_DRAIN, limit_ns);
  endtask

  task automatic wait_link(real limit_ns);
    run_service(SVC_LINK, limit_ns);
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      wait (svc_posted != svc_done);
      case (svc_cmd)
        SVC_COUNTERS: counters_body();
        SVC_DRAIN: drain_body(svc_limit);
        default: link_body(svc_limit);
      endcase
      svc_done = svc_posted;
    end
  end

  // RESET PULSES
  localparam int RST_RX0 = 1;
  localparam int RST_RX1 = 2;
  localparam int RST_CORE = 4;
  localparam int RST_H = 8;

  function automatic real reset_min_ns(int which);
    real length;
    length = 16.0 * core_period;
    if (which & RST_RX0) length = (16.0 * rx_period[0] > length) ? 16.0 * rx_period[0] : length;
    if (which & RST_RX1) length = (16.0 * rx_period[1] > length) ? 16.0 * rx_period[1] : length;
    if (which & (RST_CORE | RST_H)) length = 16.0 * HCLK_NS;
    if (which & RST_CORE) begin
      if (16.0 * rx_period[0] > length) length = 16.0 * rx_period[0];
      if (16.0 * rx_period[1] > length) length = 16.0 * rx_period[1];
    end
    return length;
  endfunction

  // Asserts the chosen resets together for length_ns and returns once every domain is out of reset.
  task automatic reset_body(int which, real length_ns);
    real fall_ns;
    fall_ns = $realtime;
    if (which & RST_CORE) core_fall_ns = fall_ns;
    if (which & RST_CORE) begin
      peer_rx_on = 1'b0;
      peer.link_down();
      src_hold = 1'b1;
    end
    if (which & RST_RX0) rx_rst0_n = 1'b0;
    if (which & RST_RX1) rx_rst1_n = 1'b0;
    if (which & RST_CORE) core_rst_n = 1'b0;
    if (which & RST_H) hresetn = 1'b0;
    if (which & (RST_RX0 | RST_RX1)) peer.mark_loss(fall_ns - 150.0, fall_ns + length_ns + 60.0);
    #(length_ns);
    if (which & RST_CORE) begin
      peer.restart_receiver();
      rx_prev_sop_cycle = -1;
    end
    if (which & RST_RX0) rx_rst0_n = 1'b1;
    if (which & RST_RX1) rx_rst1_n = 1'b1;
    if (which & RST_CORE) core_rst_n = 1'b1;
    if (which & RST_H) hresetn = 1'b1;
    if (which & RST_CORE) begin
      shadow_replay_timeout = REPLAY_TIMEOUT_DEFAULT;
      shadow_acknak_latency = ACKNAK_LATENCY_DEFAULT;
      peer_rx_on = 1'b1;
      monitors_on = 1'b1;
      rxs_open = 1'b0;
      rts_open = 1'b0;
      rx_hold = 1'b0;
      rtr_hold = 1'b0;
      rtr_dwords_seen = 0;
    end
    fork
      repeat (5) @(posedge core_clk);
      repeat (5) @(posedge rx_clk0);
      repeat (5) @(posedge rx_clk1);
      if (which & (RST_H | RST_CORE)) repeat (5) @(posedge hclk);
    join
    if (which & RST_CORE) begin
      peer.restart_transmitter($realtime);
      marker_ns0.delete();
      marker_ns1.delete();
      src_hold = 1'b0;
    end
  endtask

  int rst_which = 0;
  real rst_length = 0.0;
  longint rst_posted = 0;
  longint rst_done = 0;

  task automatic pulse_reset(int which, real length_ns);
    longint ticket;
    wait (rst_posted == rst_done);
    rst_which = which;
    rst_length = length_ns;
    rst_posted++;
    ticket = rst_posted;
    wait (rst_done >= ticket);
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      wait (rst_posted != rst_done);
      reset_body(rst_which, rst_length);
      rst_done = rst_posted;
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic link_body(real limit_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      if (peer.dut_init_seen[0] && peer.dut_init_seen[1] && peer.dut_init_seen[2]) begin
        reg_read(REG_STATUS, status);
        if (status[3] && status[2]) break;
      end
      if ($realtime - start > limit_ns) begin
        ref_fail("link does not come up");
        finish_run();
      end
      wait_cycles(100);
    end
  endtask

  // Full reset of block and far end, then link training and a clean start of the counters.
  task automatic bring_up();
    peer_rx_on = 1'b0;
    pulse_reset(RST_RX0 | RST_RX1 | RST_CORE | RST_H, 60.0);
    wait_link(20000.0);
    clear_counters();
  endtask

  // Stops new traffic and waits until everything sent has arrived and been acknowledged.
  task automatic drain_body(real limit_ns);
    real start;
    logic [31:0] status;
    start = $realtime;
    src_limit = src_accepted;
    peer.tlp_auto = 1'b0;
    peer.rtr_auto = 1'b0;
    forever begin
      wait_cycles(64);
      if (!peer.withhold_acks && src_cur == null) peer.acknowledge_all($realtime);
      if (src_cur == null && peer.tlp_new.size() == 0 && peer.held.size() == 0 && peer.tl_rx_outstanding() == 0 &&
          peer.block_acknowledged() &&
          peer.rcv_index == peer.tl_log_base + peer.tl_log.size() && peer.rtr_outstanding() == 0 &&
          peer.ack_due_ns.size() == 0 && !peer.ack_ready && peer.release_due_ns.size() == 0 && peer.ev_ns.size() == 0)
        break;
      if ($realtime - start > limit_ns) begin
        ref_fail($sformatf("drain: %0d TLPs to send, %0d held, %0d missing at tl_rx, %0d of %0d block TLPs seen, %0d router frames missing",
                           peer.tlp_new.size(), peer.held.size(), peer.tl_rx_outstanding(), peer.rcv_index - peer.tl_log_base,
                           peer.tl_log.size(), peer.rtr_outstanding()));
        break;
      end
    end
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[4]) ref_fail("STATUS shows a replay after the drain");
    // InitFC goes out at most every 1,024 cycles until the far end's arrive, and once more.
    if (core_fall_ns >= 0.0 && $realtime - core_fall_ns > 6000.0 && peer.last_initfc_ns > core_fall_ns + 4000.0)
      ref_fail($sformatf("block still sends InitFC %0.0f ns after its reset", peer.last_initfc_ns - core_fall_ns));
    peer.rtr_settle();
    src_limit = -1;
    src_mode = SRC_OFF;
  endtask

  function automatic void print_median(string name, int values[$], int skip, int limit);
    int sample[$];
    int value;
    for (int i = skip; i < values.size(); i++) sample.push_back(values[i]);
    value = median_of(sample);
    if (sample.size() < 10) ref_fail($sformatf("%s: only %0d samples", name, sample.size()));
    figure(name, value);
    if (limit > 0 && value > limit) ref_fail($sformatf("%s is %0d, at most %0d allowed", name, value, limit));
  endfunction

  // TESTS
  // SELF-CHECK OF THE REFERENCE CRC
  function automatic void lcrc_self_check();
    logic [31:0] word;
    logic [31:0] table_state;
    logic [31:0] serial_state;
    table_state = 32'hFFFF_FFFF;
    serial_state = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      word = rng.next32();
      table_state = lcrc_step(table_state, word);
      serial_state = lcrc_step_serial(serial_state, word);
    end
    if (table_state != serial_state) ref_fail("reference LCRC table disagrees with the bit-serial form");
  endfunction

  task automatic start_clocks();
    clocks_on = 1'b1;
    #(0.01);
  endtask

  task automatic wait_delivered(longint to_rx, longint from_tx, real limit_ns);
    real start;
    start = $realtime;
    while (peer.tl_rx_delivered < to_rx || peer.dut_tlps_new < from_tx) begin
      wait_cycles(50);
      if ($realtime - start > limit_ns) begin
        ref_fail($sformatf("traffic stalls: %0d of %0d TLPs at tl_rx, %0d of %0d from tl_tx",
                           peer.tl_rx_delivered, to_rx, peer.dut_tlps_new, from_tx));
        break;
      end
    end
  endtask

  // Pushes one TLP into the far end's queue and returns it.
  function automatic tlp_item peer_push(int kind, int payload, int header = 0);
    tlp_item item;
    item = make_tlp(rng, kind, payload, peer.next_tlp_id, header);
    peer.next_tlp_id++;
    peer.tlp_new.push_back(item);
    return item;
  endfunction

  // WORKLOAD
  // 256-byte writes both ways. The far end's ACK for each of our TLPs reaches the lane inputs at most
  // 800 ns after the TLP's first word left the lane outputs; the far end applies our UpdateFCs after a
  // short delay, so the receive buffer covers the credit loop.
  task automatic test_workload();
    watchdog_ns = 40000.0;
    peer.lag_lane = 1;
    peer.lag_words = 3;
    rx_phase[1] = 0.3;
    peer.urgent_ns = 90.0;
    peer.ack_delay_ns = 800.0 - 90.0 - 30.0;
    peer.dllp_delay_ns = 20.0;
    peer.marker_interval = 1000;
    peer.clean_link = 1'b1;
    peer.coalesce_check_on = 1'b1;
    peer.tlp_auto_kind = TLP_MWR;
    peer.tlp_auto_payload = 64;
    peer.tlp_auto_header = 4;
    start_clocks();
    bring_up();
    peer.tlp_auto = 1'b1;
    src_mode = SRC_MWR256;
    wait_delivered(300, 300, 30000.0);
    drain(10000.0);
    print_median("tx_tlp_cycles", peer.tx_start_cycles, 30, 36);
    print_median("rx_tlp_cycles", rx_intervals, 30, 36);
    $display("%0.3f ns DLLP frames %0d, TLP starts %0d, DLLP frames sent while a TLP waited %0d",
             $realtime, peer.dut_dllp_frames, peer.dut_tlp_starts, peer.coalesce_violations);
    if (peer.coalesce_violations * 50 > peer.dut_dllp_frames)
      ref_fail("DLLP frames go between back-to-back TLPs more often than once every three TLPs");
    expect_counters_zero("workload");
  endtask

  // ACKNOWLEDGE LATENCY
  task automatic test_ack_latency();
    int worst;
    int bound;
    watchdog_ns = 40000.0;
    peer.lag_words = 0;
    rx_phase[1] = rx_phase[0];
    lane_delay[1] = lane_delay[0];
    peer.clean_link = 1'b1;
    peer.ack_delay_ns = 30.0;
    start_clocks();
    bring_up();
    wait_cycles(2600);
    peer.measure_ack = 1'b1;
    for (int i = 0; i < 32; i++) begin
      if (i % 4 == 3) void'(peer_push(TLP_MWR, 64));
      else void'(peer_push(rng.range(0, 6), rng.range(1, 64)));
      wait_cycles(rng.range(160, 240));
    end
    wait_cycles(200);
    peer.measure_ack = 1'b0;
    worst = int'($ceil(peer.ack_worst_cycles));
    $display("%0.3f ns ACK latency over %0d TLPs, worst %0.2f cycles", $realtime, peer.ack_samples, peer.ack_worst_cycles);
    if (peer.ack_samples < 24) ref_fail($sformatf("only %0d ACK latency samples", peer.ack_samples));
    figure("ack_cycles", worst);
    if (worst > 28) ref_fail($sformatf("ACK latency %0d cycles, at most 28 allowed", worst));

    // Under transmit load the ACK waits for three TLPs or the AckNak latency timer.
    reg_write(REG_ACKNAK_LATENCY, 32'd30);
    src_mode = SRC_MWR256;
    wait_cycles(600);
    peer.ack_worst_cycles = 0.0;
    peer.ack_samples = 0;
    peer.measure_ack = 1'b1;
    for (int i = 0; i < 12; i++) begin
      void'(peer_push(TLP_MRD, 0));
      wait_cycles(rng.range(250, 350));
    end
    peer.measure_ack = 1'b0;
    bound = 30 + 36 + 28;
    $display("%0.3f ns ACK latency under load with ACKNAK_LATENCY 30: worst %0.2f cycles over %0d", $realtime,
             peer.ack_worst_cycles, peer.ack_samples);
    if (peer.ack_samples < 8) ref_fail("too few ACK latency samples under load");
    if (peer.ack_worst_cycles > real'(bound)) ref_fail($sformatf("ACK under load took %0.1f cycles, bound %0d", peer.ack_worst_cycles, bound));

    // A second TLP lands just after the first one's DLLP frame has gone, so only the timer can send
    // its ACK before three more TLPs.
    peer.ack_worst_cycles = 0.0;
    peer.ack_samples = 0;
    peer.measure_ack = 1'b1;
    for (int i = 0; i < 10; i++) begin
      void'(peer_push(TLP_MRD, 0));
      wait_cycles(rng.range(20, 70));
      void'(peer_push(TLP_MRD, 0));
      wait_cycles(rng.range(250, 300));
    end
    peer.measure_ack = 1'b0;
    $display("%0.3f ns ACK latency of TLP pairs under load: worst %0.2f cycles over %0d", $realtime,
             peer.ack_worst_cycles, peer.ack_samples);
    if (peer.ack_samples < 14) ref_fail("too few ACK latency samples of TLP pairs");
    if (peer.ack_worst_cycles > real'(bound)) ref_fail($sformatf("ACK of a TLP pair under load took %0.1f cycles, bound %0d", peer.ack_worst_cycles, bound));
    drain(10000.0);
    expect_counters_zero("ack latency");
  endtask

  // PPM AND SKEW
  // Both lanes at the same offset, the lagging lane skew_words words of 0.8 ns behind at the pins, with
  // extra skip words on each lane at different words. +ppm_cycles=N sets the core cycles of traffic, and
  // the short default suits the regular bench list. At 300 ppm a lane gains or loses one word every 3,333
  // cycles, so a 16-entry buffer resting at 4 words is forced to drop skip words only after some 40,000.
  task automatic test_ppm(bit faster, int skew_words);
    int early;
    int lag;
    int traffic_cycles;
    real skew_ns;
    real measured;
    longint first_cycle;
    longint first_edges [2];
    if (!$value$plusargs("ppm_cycles=%d", traffic_cycles)) traffic_cycles = 22000;
    watchdog_ns = 42400.0 + core_period * real'(traffic_cycles);   // bring-up and drain limits, margin
    lag = faster ? 1 : 0;
    early = 1 - lag;
    rx_period[0] = faster ? RX_FAST_NS : RX_SLOW_NS;
    rx_period[1] = rx_period[0];
    // The lagging lane's phase absorbs the lane delays and the clock offset, so the skew at the pins is
    // exactly skew_words times 0.8 ns.
    skew_ns = 0.8 * real'(skew_words);
    rx_phase[early] = 0.35;
    rx_phase[lag] = 0.35 + skew_ns - real'(skew_words) * rx_period[0] - (lane_delay[lag] - lane_delay[early]);
    peer.lag_lane = lag;
    peer.lag_words = skew_words;
    peer.extra_skip_min = 40;
    peer.extra_skip_max = 160;
    peer.clean_link = 1'b1;
    peer.tlp_auto_kind = -1;
    peer.rtr_len_min = 1;
    peer.rtr_len_max = 64;
    peer.router_percent = 35;
    start_clocks();
    bring_up();
    first_cycle = cycle;
    first_edges = rx_edges;
    peer.tlp_auto = 1'b1;
    peer.rtr_auto = 1'b1;
    peer.frame_idle_percent = 2;
    src_mode = SRC_RANDOM;
    rx_ready_mode = READY_RANDOM;
    rx_ready_percent = 90;
    wait_cycles(traffic_cycles);
    drain(20000.0);
    if (peer.rtr_dropped_room + peer.rtr_dropped_other != 0) ref_fail("router frames lost");
    if (peer.rtr_delivered < 100) ref_fail("too few router frames");
    if (peer.tl_rx_delivered < 200 || peer.dut_tlps_new < 200) ref_fail("too few TLPs");
    if (marker_ns0.size() < 20 || marker_ns1.size() < 20) ref_fail("too few marker sets to measure the skew");
    measured = (lag == 1) ? pin_skew_ns() : -pin_skew_ns();
    if (measured > skew_ns + 0.002 || measured < skew_ns - 0.002)
      ref_fail($sformatf("skew at the pins is %0.3f ns, %0.3f ns intended", measured, skew_ns));
    expect_counters_zero(test_name);
    ppm_summary(cycle - first_cycle, rx_edges[0] - first_edges[0], rx_edges[1] - first_edges[1]);
  endtask

  // Skip words inserted and dropped are the net corrections that each elastic buffer must make over the
  // run, from the bench's count of recovered-clock against core-clock edges. The block's own count
  // differs from it by the change in fill, a few words. Neither the ports nor the registers show it.
  function automatic void ppm_summary(longint core_cycles, longint lane0_edges, longint lane1_edges);
    longint excess [2];
    real skew;
    skew = pin_skew_ns();
    excess[0] = lane0_edges - core_cycles;
    excess[1] = lane1_edges - core_cycles;
    $display("%0.3f ns far end sent %0d skip words on lane 0 and %0d on lane 1; %0d core cycles, %0d and %0d recovered-clock edges",
             $realtime, skips_sent[0], skips_sent[1], core_cycles, lane0_edges, lane1_edges);
    $display("PPM SUMMARY test=%s skew_ns=%s%0.2f cycles=%0d tl_rx_words=%0d tl_rx_tlps=%0d rtr_words=%0d rtr_frames=%0d lane0_skip_inserted=%0d lane0_skip_dropped=%0d lane1_skip_inserted=%0d lane1_skip_dropped=%0d",
             test_name, skew < 0.0 ? "-" : "+", skew < 0.0 ? -skew : skew, core_cycles, tl_rx_words, peer.tl_rx_delivered, rtr_words, peer.rtr_delivered,
             excess[0] < 0 ? -excess[0] : 0, excess[0] > 0 ? excess[0] : 0,
             excess[1] < 0 ? -excess[1] : 0, excess[1] > 0 ? excess[1] : 0);
  endfunction

  // RATES
  task automatic test_rates();
    real loop_ns;
    real rate;
    real bound;
    watchdog_ns = 50000.0;
    peer.lag_words = 2;
    peer.clean_link = 1'b1;
    peer.tlp_auto_kind = TLP_MWR;
    peer.tlp_auto_payload = 64;
    peer.tlp_auto_header = 4;
    peer.dllp_delay_ns = 0.0;
    peer.urgent_ns = 90.0;
    peer.ack_delay_ns = 800.0 - 90.0 - 30.0;
    start_clocks();
    bring_up();

    // Receive rate: first the block's own share of the credit loop, then the far end's delay added up to 800 ns.
    peer.tlp_auto = 1'b1;
    wait_cycles(3000);
    loop_ns = peer.loop_sum_ns / real'(peer.loop_samples);
    peer.dllp_delay_ns = 800.0 - loop_ns;
    $display("%0.3f ns block's part of the credit loop %0.1f ns, far end adds %0.1f ns", $realtime, loop_ns, peer.dllp_delay_ns);
    wait_cycles(3000);
    peer.loop_sum_ns = 0.0;
    peer.loop_samples = 0;
    rx_payload_bytes = 0;
    rx_window_start_ns = $realtime;
    rx_window_on = 1'b1;
    wait_cycles(8000);
    rx_window_on = 1'b0;
    rate = 8.0 * real'(rx_payload_bytes) / ($realtime - rx_window_start_ns);
    loop_ns = peer.loop_sum_ns / real'(peer.loop_samples);
    $display("%0.3f ns receive payload rate %0.2f Gb/s over a %0.1f ns credit loop", $realtime, rate, loop_ns);
    figure("rx_credit_loop_ns", longint'(loop_ns));
    figure("rx_rate_800ns_gbps", longint'(rate));
    bound = 8.0 * 192.0 * 16.0 / loop_ns;
    if (rate < 0.85 * bound) ref_fail($sformatf("receive rate %0.2f Gb/s is below the credit bound %0.2f Gb/s", rate, bound));
    peer.tlp_auto = 1'b0;
    peer.dllp_delay_ns = 20.0;
    drain(10000.0);

    // Transmit rate of 64-byte writes with an 800 ns acknowledge round trip.
    peer.tx_measure_payload = 16;
    src_mode = SRC_MWR64;
    wait_cycles(2500);
    peer.tx_start_cycles.delete();
    wait_cycles(4000);
    print_median("tx64_tlp_cycles", peer.tx_start_cycles, 0, 12);
    drain(10000.0);
    expect_counters_zero("rates");
  endtask

  // Rounds of replay in the start log: each start at or before the previous start's sequence number.
  function automatic int replay_rounds(int from);
    int rounds;
    rounds = 0;
    for (int i = from + 1; i < peer.start_seq.size(); i++) begin
      if (seq_diff(12'(peer.start_seq[i - 1]), 12'(peer.start_seq[i])) < 2048) rounds++;
    end
    return rounds;
  endfunction

  // Fills every advertised credit while tl_rx_ready is low: 252 of the 256 buffer entries.
  task automatic fill_receive_buffer();
    real start;
    rx_ready_mode = READY_LOW;
    for (int i = 0; i < 12; i++) void'(peer_push(TLP_MWR, 64, 4));
    for (int i = 0; i < 4; i++) void'(peer_push(TLP_MRD, 0));
    for (int i = 0; i < 4; i++) void'(peer_push(TLP_CPLD, 40));
    start = $realtime;
    while (peer.tlp_new.size() > 0 && $realtime - start < 5000.0) wait_cycles(20);
    if (peer.tlp_new.size() > 0) ref_fail("far end can't send 20 TLPs within the advertised credits");
    wait_cycles(600);
  endtask

  function automatic int first_nak_since(int index);
    if (peer.dut_nak_log.size() <= index) return -1;
    return peer.dut_nak_log[index];
  endfunction

  // RECEIVE LINK LAYER
  task automatic test_rx_link();
    tlp_item a;
    tlp_item b;
    longint base;
    longint naks;
    int nak_index;
    int nak_seq;
    watchdog_ns = 80000.0;
    peer.lag_words = 5;
    peer.replay_timeout_ns = 1500.0;
    peer.ack_delay_ns = 40.0;
    start_clocks();
    bring_up();

    // Broken LCRC followed at once by a good TLP: both are discarded, one NAK, both replayed.
    naks = peer.dut_naks;
    peer.glue_next = 2;
    a = peer_push(TLP_MWR, 40);
    a.corrupt_lcrc = 1;
    b = peer_push(TLP_CPLD, 8);
    drain(10000.0);
    if (peer.dut_naks != naks + 1) ref_fail($sformatf("%0d NAKs for one broken LCRC", peer.dut_naks - naks));
    else if (peer.last_dut_nak_seq != a.seq - 12'd1) ref_fail($sformatf("NAK %0d for broken seq %0d", peer.last_dut_nak_seq, a.seq));
    bounds_zero();
    bound(EV_LCRC, 1, 1);
    check_counters("broken LCRC then good TLP");

    // Lost ACKs: the far end replays four TLPs and sends a new one right behind them.
    base = peer.tl_rx_delivered;
    peer.drop_acks_until_ns = 1.0e9;
    for (int i = 0; i < 4; i++) void'(peer_push(rng.range(0, 6), rng.range(1, 64)));
    wait_delivered(base + 4, 0, 5000.0);
    wait_cycles(600);
    peer.glue_next = 5;
    peer.replay_request = 1'b1;
    void'(peer_push(TLP_MWR, 64));
    wait_cycles(4);
    while (peer.replay_pos >= 0 || peer.replay_request) wait_cycles(1);
    peer.drop_acks_until_ns = 0.0;
    drain(10000.0);
    bounds_zero();
    bound(EV_DUP, 4, 4);
    check_counters("lost ACKs");

    // Duplicates while tl_rx_ready is low and the buffer is full, then one TLP past the credits.
    // The far end's own timer is off here, so exactly one round of duplicates goes out.
    peer.replay_timeout_ns = 0.0;
    peer.drop_acks_until_ns = 1.0e9;
    fill_receive_buffer();
    peer.replay_request = 1'b1;
    wait_cycles(1500);
    bounds_zero();
    bound(EV_DUP, 20, 20);
    check_counters("duplicates with the buffer full");
    naks = peer.dut_naks;
    peer.replay_timeout_ns = 1500.0;
    peer.honour_credits = 1'b0;
    void'(peer_push(TLP_MWR, 64, 4));
    wait_cycles(100);
    peer.honour_credits = 1'b1;
    wait_cycles(800);
    if (peer.dut_naks == naks) ref_fail("no NAK for a TLP that found the buffer full");
    peer.drop_acks_until_ns = 0.0;
    rx_ready_mode = READY_ALWAYS;
    drain(20000.0);
    bounds_zero();
    bound(EV_OVERFLOW, 1, -1);
    bound(EV_DUP, 0, -1);
    bound(EV_OOO, 0, -1);
    check_counters("TLP past the credits");

    // A good TLP, then one that meets the full buffer within the first one's LCRC check: both go.
    fill_receive_buffer();
    nak_index = peer.dut_nak_log.size();
    peer.honour_credits = 1'b0;
    peer.glue_next = 2;
    a = peer_push(TLP_MWR, 13, 3);
    b = peer_push(TLP_MWR, 64, 4);
    wait_cycles(100);
    peer.honour_credits = 1'b1;
    wait_cycles(600);
    nak_seq = first_nak_since(nak_index);
    if (nak_seq != int'(a.seq - 12'd1) && nak_seq != int'(a.seq))
      ref_fail($sformatf("NAK %0d after a TLP met the full buffer behind seq %0d", nak_seq, a.seq));
    rx_ready_mode = READY_ALWAYS;
    drain(20000.0);
    bounds_zero();
    bound(EV_OVERFLOW, 1, -1);
    bound(EV_DUP, 0, -1);
    bound(EV_OOO, 0, -1);
    check_counters("good TLP then a full buffer");

    // A good TLP fills the buffer and a short TLP right behind it is refused as it ends.
    fill_receive_buffer();
    nak_index = peer.dut_nak_log.size();
    peer.honour_credits = 1'b0;
    peer.glue_next = 2;
    a = peer_push(TLP_MWR, 13, 3);
    case (rng.range(0, 2))
      0: b = peer_push(TLP_MRD, 0, 3);
      1: b = peer_push(TLP_CPL, 0);
      default: b = peer_push(TLP_MSG, 0);
    endcase
    wait_cycles(100);
    peer.honour_credits = 1'b1;
    wait_cycles(600);
    nak_seq = first_nak_since(nak_index);
    if (nak_seq != int'(a.seq - 12'd1) && nak_seq != int'(a.seq))
      ref_fail($sformatf("NAK %0d after short seq %0d met the full buffer behind seq %0d", nak_seq, b.seq, a.seq));
    rx_ready_mode = READY_ALWAYS;
    drain(20000.0);
    bounds_zero();
    bound(EV_OVERFLOW, 1, -1);
    bound(EV_DUP, 0, -1);
    bound(EV_OOO, 0, -1);
    check_counters("short TLP into a full buffer");

    // A good TLP, then one cut by a marker set within three cycles of its end.
    nak_index = peer.dut_nak_log.size();
    peer.glue_next = 2;
    a = peer_push(TLP_CPLD, 9);
    b = peer_push(TLP_MWR, 30);
    b.cut_first = 1'b1;
    drain(10000.0);
    nak_seq = first_nak_since(nak_index);
    if (nak_seq != int'(a.seq - 12'd1) && nak_seq != int'(a.seq))
      ref_fail($sformatf("NAK %0d after seq %0d was cut behind seq %0d", nak_seq, b.seq, a.seq));
    bounds_zero();
    bound(EV_FRAME, 1, 1);
    bound(EV_OOO, 0, -1);
    bound(EV_DUP, 0, -1);
    check_counters("TLP cut by a marker");

    // A TLP cut after three dwords, then at once its replay with the header in the high dword.
    peer.cut_dwords = 3;
    peer.cut_idle = 1'b1;
    peer.glue_next = 2;
    peer.replay_after_new = 1;
    b = peer_push(TLP_MWR, 20);
    b.cut_first = 1'b1;
    drain(10000.0);
    peer.cut_dwords = 2;
    peer.cut_idle = 1'b0;
    bounds_zero();
    bound(EV_FRAME, 1, 1);
    bound(EV_DUP, 0, 1);
    check_counters("TLP cut after three dwords, replayed at once");

    // TLP n lost, n+1 with a broken LCRC, n replayed right behind it.
    nak_index = peer.dut_nak_log.size();
    peer.glue_next = 3;
    a = peer_push(TLP_MWR, 8);
    a.lose_first = 1'b1;
    b = peer_push(TLP_CPLD, 4);
    b.corrupt_lcrc = 1;
    peer.replay_after_new = 2;
    drain(10000.0);
    nak_seq = first_nak_since(nak_index);
    if (nak_seq != int'(a.seq - 12'd1)) ref_fail($sformatf("NAK %0d when seq %0d was lost, %0d expected", nak_seq, a.seq, a.seq - 12'd1));
    bounds_zero();
    bound(EV_LCRC, 1, 1);
    bound(EV_OOO, 1, 1);
    bound(EV_DUP, 0, 2);
    check_counters("lost TLP then broken LCRC");

    // Lost NAK: the far end's replay timer recovers.
    naks = peer.dut_naks;
    peer.lose_dut_naks = 1;
    a = peer_push(TLP_MWR, 16);
    a.corrupt_lcrc = 1;
    wait_cycles(200);
    void'(peer_push(TLP_MSG, 0));
    wait_cycles(200);
    void'(peer_push(TLP_CPL, 0));
    drain(10000.0);
    if (peer.dut_naks != naks + 1) ref_fail($sformatf("%0d NAKs for one lost TLP", peer.dut_naks - naks));
    bounds_zero();
    bound(EV_LCRC, 1, 1);
    bound(EV_OOO, 2, 2);
    check_counters("lost NAK");

    // DLLP errors and a malformed TLP.
    peer.inject_body.push_back(dllp_flow(1'b0, FC_P, 3, 4));
    peer.inject_bad_crc.push_back(1'b1);
    peer.inject_body.push_back(32'h3000_0000);
    peer.inject_bad_crc.push_back(1'b0);
    a = peer_push(TLP_CPLD, 12);
    a.body.push_back(32'h1234_5678);
    a.malformed = 1'b1;
    drain(10000.0);
    bounds_zero();
    bound(EV_DLLP, 2, 2);
    bound(EV_MALFORMED, 1, 1);
    check_counters("DLLP errors and a malformed TLP");
  endtask

  // Starts of the block's TLPs at the lane outputs from log index first on.
  function automatic string start_list(int first);
    string text;
    text = "";
    for (int i = first; i < peer.start_seq.size(); i++) text = {text, $sformatf(" %0d", peer.start_seq[i])};
    return text;
  endfunction

  function automatic int count_starts(int first, int seq);
    int count;
    count = 0;
    for (int i = first; i < peer.start_seq.size(); i++) if (peer.start_seq[i] == seq) count++;
    return count;
  endfunction

  task automatic wait_starts(int count, real limit_ns);
    real start;
    start = $realtime;
    while (peer.start_seq.size() < count && $realtime - start < limit_ns) wait_cycles(2);
    if (peer.start_seq.size() < count) ref_fail($sformatf("only %0d of %0d TLP starts at the lane outputs", peer.start_seq.size(), count));
  endtask

  // TRANSMIT LINK LAYER AND REPLAY
  task automatic test_tx_replay();
    longint base;
    int first;
    int rounds;
    int s0;
    int position;
    int offset;
    logic [31:0] status;
    bit seen_active;
    real start;
    watchdog_ns = 80000.0;
    peer.lag_words = 3;
    peer.replay_timeout_ns = 3000.0;
    peer.ack_delay_ns = 40.0;
    start_clocks();
    bring_up();
    peer.start_log_on = 1'b1;

    // Replay timer: no ACK for three of our TLPs; five rounds, then ACKs resume.
    reg_write(REG_REPLAY_TIMEOUT, 32'd600);
    peer.withhold_acks = 1'b1;
    first = peer.start_seq.size();
    src_mode = SRC_MWR256;
    src_limit = src_accepted + 3;
    seen_active = 1'b0;
    start = $realtime;
    while (replay_rounds(first) < 5 && $realtime - start < 10000.0) begin
      reg_read(REG_STATUS, status);
      if (status[4]) seen_active = 1'b1;
    end
    peer.withhold_acks = 1'b0;
    rounds = replay_rounds(first);
    if (rounds < 5) ref_fail($sformatf("only %0d replay rounds without ACKs", rounds));
    if (!seen_active) ref_fail("STATUS never showed a replay in progress");
    s0 = peer.start_seq[first];
    for (int i = first + 1; i < peer.start_seq.size(); i++) begin
      if (peer.start_seq[i] == s0) begin
        if (peer.start_cycle[i] - peer.start_cycle[first] < 590 || peer.start_cycle[i] - peer.start_cycle[first] > 700)
          ref_fail($sformatf("first replay %0d cycles after the TLP, REPLAY_TIMEOUT is 600", peer.start_cycle[i] - peer.start_cycle[first]));
        break;
      end
    end
    drain(10000.0);
    rounds = replay_rounds(first);
    bounds_zero();
    bound(EV_REPLAY, rounds, rounds);
    bound(EV_REPLAY_TIMER, rounds, rounds);
    bound(EV_ROLLOVER, 1, rounds - 3);
    check_counters("replay timer");

    // The last two TLPs of a burst lost with nothing behind them: the timer replays them.
    reg_write(REG_REPLAY_TIMEOUT, 32'd800);
    first = peer.start_seq.size();
    base = peer.rcv_index;
    src_mode = SRC_MWR64;
    src_limit = src_accepted + 6;
    start = $realtime;
    while (peer.rcv_index < base + 4 && $realtime - start < 3000.0) wait_cycles(1);
    peer.silent_drop = 2;
    drain(10000.0);
    if (peer.start_seq.size() < first + 8) ref_fail($sformatf("lost TLPs were not replayed:%s", start_list(first)));
    else if (peer.start_cycle[first + 6] - peer.start_cycle[first + 5] < 800 - 100 ||
             peer.start_cycle[first + 6] - peer.start_cycle[first + 5] > 800 + 250)
      ref_fail($sformatf("replay %0d cycles after the last TLP, REPLAY_TIMEOUT is 800", peer.start_cycle[first + 6] - peer.start_cycle[first + 5]));
    bounds_zero();
    bound(EV_REPLAY, 1, 1);
    bound(EV_REPLAY_TIMER, 1, 1);
    check_counters("last TLPs lost");

    // NAK during a replay, after an ACK beyond the newest TLP that must be ignored.
    reg_write(REG_REPLAY_TIMEOUT, 32'd6000);
    peer.withhold_acks = 1'b1;
    first = peer.start_seq.size();
    src_mode = SRC_MWR256;
    src_limit = src_accepted + 8;
    wait_starts(first + 8, 5000.0);
    s0 = peer.start_seq[first];
    wait_cycles(100);
    peer.inject_body.push_back(dllp_acknak(1'b0, 12'(s0 + 100)));
    peer.inject_bad_crc.push_back(1'b0);
    peer.inject_body.push_back(dllp_acknak(1'b0, 12'(s0 + 7 + rng.range(1100, 1900))));
    peer.inject_bad_crc.push_back(1'b0);
    wait_cycles(100);
    peer.nak_ready = 1'b1;
    peer.nak_ready_seq = 12'(s0 - 1);
    start = $realtime;
    while (!(peer.start_seq.size() > first + 10 && peer.start_seq[peer.start_seq.size() - 1] == (s0 + 2) % 4096) &&
           $realtime - start < 5000.0) wait_cycles(1);
    if (peer.start_seq.size() <= first + 10 || peer.start_seq[first + 8] != s0)
      ref_fail($sformatf("NAK older than every held TLP gave no full replay, or an ACK beyond the newest purged:%s", start_list(first)));
    base = peer.start_seq.size();
    peer.nak_ready = 1'b1;
    peer.nak_ready_seq = 12'(s0);
    wait_cycles(800);
    position = -1;
    for (int i = base; i < peer.start_seq.size() && i < base + 3; i++) begin
      if (peer.start_seq[i] == (s0 + 1) % 4096) begin
        position = i;
        break;
      end
    end
    if (position < 0) ref_fail($sformatf("replay does not start again from the oldest TLP after a NAK during the replay:%s", start_list(first)));
    else begin
      for (int k = 1; k < 7; k++) begin
        if (position + k >= peer.start_seq.size() || peer.start_seq[position + k] != (s0 + 1 + k) % 4096) begin
          ref_fail($sformatf("replay after the second NAK is not in order:%s", start_list(first)));
          break;
        end
      end
    end
    peer.withhold_acks = 1'b0;
    drain(10000.0);
    bounds_zero();
    bound(EV_NAK_RECEIVED, 2, 2);
    bound(EV_REPLAY, 2, 2);
    bound(EV_DLLP, 0, 1);
    check_counters("NAK during a replay");

    // A lower REPLAY_TIMEOUT written while the timer runs takes effect at once.
    reg_write(REG_REPLAY_TIMEOUT, 32'd6000);
    peer.withhold_acks = 1'b1;
    first = peer.start_seq.size();
    src_mode = SRC_MWR64;
    src_limit = src_accepted + 1;
    wait_starts(first + 1, 3000.0);
    wait_cycles(300);
    base = cycle;
    reg_write(REG_REPLAY_TIMEOUT, 32'd100);
    wait_starts(first + 2, 3000.0);
    if (peer.start_seq.size() > first + 1 && peer.start_cycle[first + 1] - base > 120)
      ref_fail($sformatf("replay %0d cycles after REPLAY_TIMEOUT fell below the running timer", peer.start_cycle[first + 1] - base));
    peer.withhold_acks = 1'b0;
    drain(10000.0);

    // Three TLPs held, a timer replay, and an ACK of the second near the replay's start.
    reg_write(REG_REPLAY_TIMEOUT, 32'd400);
    for (int k = 0; k < 5; k++) begin
      peer.withhold_acks = 1'b1;
      first = peer.start_seq.size();
      src_mode = SRC_MWR64;
      src_limit = src_accepted + 3;
      wait_starts(first + 3, 3000.0);
      s0 = peer.start_seq[first];
      offset = 360 + 12 * k + rng.range(0, 11);
      while (cycle - peer.start_cycle[first] < offset) wait_cycles(1);
      peer.inject_body.push_back(dllp_acknak(1'b0, 12'(s0 + 1)));
      peer.inject_bad_crc.push_back(1'b0);
      wait_cycles(550);
      if (count_starts(first, (s0 + 1) % 4096) > 2 || count_starts(first, (s0 + 2) % 4096) < 2)
        ref_fail($sformatf("replay around an ACK of the second TLP:%s", start_list(first)));
      peer.withhold_acks = 1'b0;
      drain(10000.0);
    end

    // One TLP held, a NAK, an ACK of it during its replay, and a new TLP offered at once.
    reg_write(REG_REPLAY_TIMEOUT, 32'd6000);
    for (int k = 0; k < 5; k++) begin
      peer.withhold_acks = 1'b1;
      first = peer.start_seq.size();
      src_mode = SRC_MWR256;
      src_limit = src_accepted + 1;
      wait_starts(first + 1, 3000.0);
      s0 = peer.start_seq[first];
      peer.nak_ready = 1'b1;
      peer.nak_ready_seq = 12'(s0 - 1);
      wait_cycles(30 + rng.range(0, 10));
      src_limit = src_accepted + 1;
      wait_cycles(6 * k + rng.range(0, 5));
      peer.inject_body.push_back(dllp_acknak(1'b0, 12'(s0)));
      peer.inject_bad_crc.push_back(1'b0);
      wait_cycles(200);
      peer.withhold_acks = 1'b0;
      drain(10000.0);
      if (count_starts(first, (s0 + 1) % 4096) != 1) ref_fail($sformatf("new TLP after a replay sent %0d times:%s", count_starts(first, (s0 + 1) % 4096), start_list(first)));
    end

    // NAK while short TLPs are taken back to back.
    for (int k = 0; k < 5; k++) begin
      first = peer.start_seq.size();
      src_mode = SRC_SHORT;
      src_limit = src_accepted + 30;
      wait_starts(first + 4 + 3 * k, 3000.0);
      peer.nak_ready = 1'b1;
      peer.nak_ready_seq = peer.rcv_next - 12'd2;
      drain(10000.0);
    end

    // ACK naming the TLP that is being taken: it stays held, or is purged once fully taken.
    for (int k = 0; k < 5; k++) begin
      peer.withhold_acks = 1'b1;
      first = peer.start_seq.size();
      s0 = int'(peer.rcv_next);
      peer.inject_body.push_back(dllp_acknak(1'b0, 12'(s0)));
      peer.inject_bad_crc.push_back(1'b0);
      wait_cycles(18 + k);
      src_mode = SRC_MWR64;
      src_limit = src_accepted + 1;
      wait_starts(first + 1, 3000.0);
      wait_cycles(100);
      peer.nak_ready = 1'b1;
      peer.nak_ready_seq = 12'(s0 - 1);
      wait_cycles(200);
      peer.withhold_acks = 1'b0;
      drain(10000.0);
    end
    peer.start_log_on = 1'b0;
    bounds_any();
    bound(EV_DUP, 0, 0);
    bound(EV_OOO, 0, 0);
    bound(EV_LCRC, 0, 0);
    check_counters("replay corners");
  endtask

  // FRAMING, LANES, ROUTER PORT AND CREDIT FLAGS
  task automatic test_framing();
    logic [31:0] status;
    longint frames;
    longint reads;
    longint dropped;
    longint counts [3];
    int first;
    int s0;
    longint cycles_start;
    real start;
    watchdog_ns = 80000.0;
    peer.lag_lane = 0;
    peer.lag_words = 6;
    rx_phase[0] = 0.2;
    peer.replay_timeout_ns = 1500.0;
    peer.marker_interval = 300;
    peer.tlp_auto_kind = -1;
    peer.rtr_len_min = 1;
    peer.rtr_len_max = 64;
    peer.router_percent = 40;
    start_clocks();
    bring_up();

    // Symbol errors on idle words only.
    peer.symbol_errors_left[0] = 5;
    peer.symbol_errors_left[1] = 7;
    wait_cycles(600);
    bounds_zero();
    bound(EV_SYMBOL0, 5, 5);
    bound(EV_SYMBOL1, 7, 7);
    check_counters("symbol errors");

    // Header errors under traffic, with idle dwords inside frames and pauses at tl_tx.
    peer.rx_marker_max = 100000;
    peer.frame_idle_percent = 3;
    src_gap_percent = 10;
    traffic_on();
    wait_cycles(800);
    for (int i = 0; i < 3; i++) begin
      peer.corrupt_header_router_only = i == 0;
      peer.corrupt_header_next = 1'b1;
      wait_cycles(rng.range(600, 900));
    end
    drain(20000.0);
    bounds_any();
    bound(EV_HEADER, 3, 3);
    bound(EV_SYMBOL0, 0, 0);
    bound(EV_SYMBOL1, 0, 0);
    bound(EV_BOND_LOST, 0, 0);
    bound(EV_ROUTER_DROP, 0, 0);
    bound(EV_LCRC, 0, 0);
    bound(EV_DLLP, 0, 0);
    bound(EV_MALFORMED, 0, 0);
    bound(EV_OVERFLOW, 0, 0);
    check_counters("header errors");

    // Lane resets of minimum length in mid-frame.
    traffic_on();
    for (int i = 0; i < 4; i++) begin
      wait_cycles(rng.range(300, 700));
      pulse_reset((i % 2 == 0) ? RST_RX0 : RST_RX1, reset_min_ns((i % 2 == 0) ? RST_RX0 : RST_RX1));
      wait_cycles(1200);
    end
    drain(20000.0);
    bounds_any();
    bound(EV_BOND_LOST, 4, 12);
    bound(EV_SYMBOL0, 0, 0);
    bound(EV_SYMBOL1, 0, 0);
    bound(EV_HEADER, 0, 0);
    bound(EV_ROUTER_DROP, 0, 0);
    bound(EV_DLLP, 0, 0);
    bound(EV_MALFORMED, 0, 0);
    bound(EV_OVERFLOW, 0, 0);
    check_counters("lane resets");
    src_gap_percent = 0;
    peer.frame_idle_percent = 0;

    // A long lane reset shows in STATUS.
    for (int lane = 0; lane < 2; lane++) begin
      if (lane == 0) rx_rst0_n = 1'b0;
      else rx_rst1_n = 1'b0;
      wait_cycles(60);
      reg_read(REG_STATUS, status);
      if (status[lane] !== 1'b1 || status[2] !== 1'b0) ref_fail($sformatf("STATUS %08h during a reset of lane %0d", status, lane));
      wait_cycles(200);
      if (lane == 0) rx_rst0_n = 1'b1;
      else rx_rst1_n = 1'b1;
      start = $realtime;
      forever begin
        wait_cycles(100);
        reg_read(REG_STATUS, status);
        if (status[1:0] == 2'b00 && status[2]) break;
        if ($realtime - start > 5000.0) begin
          ref_fail($sformatf("STATUS %08h after a reset of lane %0d", status, lane));
          break;
        end
      end
    end
    clear_counters();

    // Maximum router frames back to back with rtr_ready high: nothing may be dropped.
    peer.rtr_len_min = 64;
    peer.rtr_len_max = 64;
    peer.router_percent = 100;
    peer.rtr_auto = 1'b1;
    wait_cycles(3000);
    peer.rtr_auto = 1'b0;
    drain(10000.0);
    if (peer.rtr_delivered < 100) ref_fail($sformatf("only %0d maximum router frames delivered", peer.rtr_delivered));

    // Three-dword frames back to back: two frames every three cycles.
    peer.rtr_len_min = 2;
    peer.rtr_len_max = 2;
    peer.rtr_auto = 1'b1;
    wait_cycles(500);
    frames = rtr_frames_seen;
    cycles_start = cycle;
    wait_cycles(2500);
    frames = rtr_frames_seen - frames;
    $display("%0.3f ns three-dword router frames: %0d in %0d cycles", $realtime, frames, cycle - cycles_start);
    if (real'(frames) < 0.64 * real'(cycle - cycles_start)) ref_fail("three-dword router frames leave below two per three cycles");
    peer.rtr_auto = 1'b0;
    drain(10000.0);
    expect_counters_zero("router at full rate");

    // rtr_ready low in mid-frame for longer than the FIFO holds, then at random.
    peer.rtr_len_min = 20;
    peer.rtr_len_max = 64;
    peer.rtr_auto = 1'b1;
    wait_cycles(400);
    start = $realtime;
    while (!(rtr_valid && !rtr_sop && rts_open) && $realtime - start < 2000.0) #(core_period);
    @(posedge core_clk);
    peer.mark_room($realtime - 200.0);
    rtr_ready_mode = READY_LOW;
    wait_cycles(1500);
    rtr_ready_mode = READY_ALWAYS;
    wait_cycles(200);
    peer.rtr_auto = 1'b0;
    wait_cycles(400);
    peer.rtr_fate_mode = FATE_DELIVER;
    peer.rtr_auto = 1'b1;
    wait_cycles(600);
    peer.mark_room($realtime - 200.0);
    rtr_ready_mode = READY_RANDOM;
    rtr_ready_percent = 40;
    wait_cycles(2000);
    rtr_ready_mode = READY_ALWAYS;
    wait_cycles(200);
    peer.rtr_auto = 1'b0;
    wait_cycles(400);
    peer.rtr_fate_mode = FATE_DELIVER;
    drain(10000.0);
    $display("%0.3f ns router frames dropped for room: %0d", $realtime, peer.rtr_dropped_room);
    if (peer.rtr_dropped_room == 0) ref_fail("rtr_ready held low did not drop any frame");
    bounds_zero();
    bound(EV_ROUTER_DROP, int'(peer.rtr_dropped_room), int'(peer.rtr_dropped_room));
    check_counters("router drops");

    // The router FIFO filled to its last dword with rtr_ready low and its write position odd. The
    // oldest frame must come out intact after the idle cycles in which nothing is written.
    if (rtr_dwords_seen % 2 == 0) begin
      peer.rtr_new.push_back(make_rtr_frame(rng, 2, peer.next_rtr_id));
      peer.next_rtr_id++;
      wait_cycles(200);
    end
    frames = peer.rtr_delivered;
    dropped = peer.rtr_dropped_room;
    rtr_ready_mode = READY_LOW;
    for (int i = 0; i < 2; i++) begin
      peer.rtr_new.push_back(make_rtr_frame(rng, 64, peer.next_rtr_id));
      peer.next_rtr_id++;
    end
    while (peer.rtr_new.size() > 0) wait_cycles(1);
    peer.mark_room($realtime);
    for (int i = 0; i < 12; i++) begin
      peer.rtr_new.push_back(make_rtr_frame(rng, 1, peer.next_rtr_id));
      peer.next_rtr_id++;
    end
    wait_cycles(400);
    rtr_ready_mode = READY_ALWAYS;
    wait_cycles(200);
    peer.rtr_fate_mode = FATE_DELIVER;
    drain(10000.0);
    dropped = peer.rtr_dropped_room - dropped;
    if (peer.rtr_delivered - frames < 2 || dropped == 0)
      ref_fail($sformatf("full router FIFO: %0d frames delivered, %0d dropped", peer.rtr_delivered - frames, dropped));
    bounds_zero();
    bound(EV_ROUTER_DROP, int'(dropped), int'(dropped));
    check_counters("router FIFO full");

    // A read without credit: posted writes and completions go on. The far end advertises two
    // non-posted headers from a new link start and returns none of them.
    peer.adv_hdr[FC_NP] = 2;
    peer.hold_release[FC_NP] = 1'b1;
    pulse_reset(RST_CORE, reset_min_ns(RST_CORE));
    wait_link(20000.0);
    // Reads go first, back to back whenever the flag allows, which is the worst case that the rule permits.
    src_typed_percent = '{0, 100, 0};
    src_mode = SRC_TYPED;
    src_follow_flags = 1'b1;
    frames = peer.dut_new_by_class[FC_P] + peer.dut_new_by_class[FC_CPL];
    reads = peer.dut_new_by_class[FC_NP];
    wait_cycles(40);
    src_typed_percent = '{40, 20, 40};
    wait_cycles(2960);
    if (peer.dut_new_by_class[FC_NP] - reads != 2) ref_fail($sformatf("%0d reads sent on 2 credits", peer.dut_new_by_class[FC_NP] - reads));
    if (tl_tx_credit_np !== 1'b0) ref_fail("tl_tx_credit_np high without non-posted credit");
    if (tl_tx_credit_p !== 1'b1 || tl_tx_credit_cpl !== 1'b1) ref_fail("tl_tx_credit_p or tl_tx_credit_cpl low with infinite credit");
    frames = peer.dut_new_by_class[FC_P] + peer.dut_new_by_class[FC_CPL] - frames;
    if (frames < 100) ref_fail($sformatf("only %0d writes and completions pass while reads wait for credit", frames));
    peer.hold_release[FC_NP] = 1'b0;
    wait_cycles(1500);
    if (peer.dut_new_by_class[FC_NP] - reads < 10) ref_fail("reads do not resume once credit returns");
    drain(10000.0);
    src_follow_flags = 1'b0;
    expect_counters_zero("credit flags");

    // Three headers of every type, returned only by UpdateFC. UpdateFCs ahead of the InitFCs, a
    // repeated InitFC set that would mean infinite credit and DLLPs of unknown types with good CRCs
    // must all leave the limits alone.
    for (int c = 0; c < 3; c++) begin
      peer.adv_hdr[c] = 3;
      peer.adv_data[c] = 48;
      peer.hold_release[c] = 1'b1;
      peer.early_body.push_back(dllp_flow(1'b0, c, 100, 2000));
    end
    peer.initfc_delay_ns = 200.0;
    pulse_reset(RST_CORE, reset_min_ns(RST_CORE));
    wait_link(20000.0);
    peer.initfc_delay_ns = 0.0;
    if (tl_tx_credit_p !== 1'b1 || tl_tx_credit_np !== 1'b1 || tl_tx_credit_cpl !== 1'b1)
      ref_fail("credit flags low with three headers and 48 data credits of every type");
    for (int c = 0; c < 3; c++) counts[c] = peer.dut_new_by_class[c];
    src_typed_percent = '{34, 33, 33};
    src_mode = SRC_TYPED;
    src_follow_flags = 1'b1;
    wait_cycles(400);
    for (int c = 0; c < 3; c++) begin
      peer.inject_body.push_back(dllp_flow(1'b1, c, 0, 0));
      peer.inject_bad_crc.push_back(1'b0);
      peer.inject_body.push_back({8'hC0 + 8'(16 * c), 8'd100, 4'd0, 12'd2000});
      peer.inject_bad_crc.push_back(1'b0);
    end
    wait_cycles(600);
    for (int c = 0; c < 3; c++) begin
      if (peer.dut_new_by_class[c] - counts[c] != 3)
        ref_fail($sformatf("%0d TLPs of credit type %0d sent on 3 headers", peer.dut_new_by_class[c] - counts[c], c));
      counts[c] = peer.dut_new_by_class[c];
      peer.hold_release[c] = 1'b0;
    end
    if (tl_tx_credit_p !== 1'b0 || tl_tx_credit_np !== 1'b0 || tl_tx_credit_cpl !== 1'b0)
      ref_fail("a credit flag high with no header credit left");
    wait_cycles(2000);
    for (int c = 0; c < 3; c++)
      if (peer.dut_new_by_class[c] - counts[c] < 10)
        ref_fail($sformatf("credit type %0d: only %0d TLPs once UpdateFCs return the credits", c, peer.dut_new_by_class[c] - counts[c]));
    drain(10000.0);
    src_follow_flags = 1'b0;
    bounds_zero();
    bound(EV_DLLP, 3, 3);
    check_counters("credits returned by UpdateFC");

    // Two posted headers and one of each other type left, then a write, a read and a completion
    // taken while a replay holds the gate. Each flag counts only the waiting TLPs of its own type.
    reg_write(REG_REPLAY_TIMEOUT, 32'd6000);
    peer.withhold_acks = 1'b1;
    peer.start_log_on = 1'b1;
    first = peer.start_seq.size();
    src_mode = SRC_MWR256;
    src_limit = src_accepted + 4;
    wait_starts(first + 4, 3000.0);
    wait_cycles(300);
    for (int c = 0; c < 3; c++) peer.hold_release[c] = 1'b1;
    src_list.push_back(make_tlp(rng, TLP_MWR, 1, src_next_id, 3));
    for (int i = 0; i < 2; i++) begin
      src_list.push_back(make_tlp(rng, TLP_MRD, 0, src_next_id + 1 + 2 * i, 3));
      src_list.push_back(make_tlp(rng, TLP_CPL, 0, src_next_id + 2 + 2 * i));
    end
    src_next_id += 5;
    src_mode = SRC_LIST;
    src_limit = src_accepted + 5;
    wait_starts(first + 9, 3000.0);
    wait_cycles(100);
    if (tl_tx_credit_p !== 1'b1 || tl_tx_credit_np !== 1'b1 || tl_tx_credit_cpl !== 1'b1)
      ref_fail("a credit flag low with a header and 47 or more data credits left");
    s0 = peer.start_seq[first];
    peer.nak_ready = 1'b1;
    peer.nak_ready_seq = 12'(s0 - 1);
    start = $realtime;
    while (count_starts(first, s0) < 2 && $realtime - start < 3000.0) wait_cycles(1);
    src_list.push_back(make_tlp(rng, TLP_MWR, 1, src_next_id, 3));
    src_list.push_back(make_tlp(rng, TLP_MRD, 0, src_next_id + 1, 3));
    src_list.push_back(make_tlp(rng, TLP_CPL, 0, src_next_id + 2));
    src_next_id += 3;
    src_limit = src_accepted + 3;
    wait_cycles(20);
    if (tl_tx_ready !== 1'b0) ref_fail("the replay ended before the credit flags were sampled");
    if (tl_tx_credit_p !== 1'b1 || tl_tx_credit_np !== 1'b0 || tl_tx_credit_cpl !== 1'b0)
      ref_fail($sformatf("credit flags p %b np %b cpl %b with a read and a completion waiting on one header each, 1 0 0 expected",
                         tl_tx_credit_p, tl_tx_credit_np, tl_tx_credit_cpl));
    peer.start_log_on = 1'b0;
    peer.withhold_acks = 1'b0;
    for (int c = 0; c < 3; c++) peer.hold_release[c] = 1'b0;
    drain(10000.0);
    src_follow_flags = 1'b0;
    bounds_zero();
    bound(EV_NAK_RECEIVED, 1, 1);
    bound(EV_REPLAY, 1, 1);
    check_counters("credit flags during a replay");

    // UpdateFCs of one more posted header each arrive while short posted TLPs pass the gate, so some meet
    // the credit check of a first beat. That TLP may wait a cycle, but neither its header nor the new
    // limit may be lost: exactly 40 + 60 TLPs leave before the credits run out.
    for (int c = 0; c < 3; c++) begin
      peer.adv_hdr[c] = 0;
      peer.adv_data[c] = 0;
    end
    peer.adv_hdr[FC_P] = 40;
    peer.hold_release[FC_P] = 1'b1;
    pulse_reset(RST_CORE, reset_min_ns(RST_CORE));
    wait_link(20000.0);
    counts[FC_P] = peer.dut_new_by_class[FC_P];
    for (int i = 0; i < 110; i++) src_list.push_back(make_tlp(rng, TLP_MWR, 1, src_next_id + i, 3));
    src_next_id += 110;
    src_mode = SRC_LIST;
    for (int i = 0; i < 60; i++) begin
      wait_cycles(rng.range(4, 12));
      peer.peer_alloc_hdr[FC_P]++;
      peer.peer_sent_hdr[FC_P] = peer.peer_alloc_hdr[FC_P];
      peer.inject_body.push_back(dllp_flow(1'b0, FC_P, peer.peer_alloc_hdr[FC_P] & 255, 0));
      peer.inject_bad_crc.push_back(1'b0);
    end
    wait_cycles(400);
    if (peer.dut_new_by_class[FC_P] - counts[FC_P] != 100)
      ref_fail($sformatf("%0d posted TLPs sent on 100 headers with UpdateFCs at the credit check", peer.dut_new_by_class[FC_P] - counts[FC_P]));
    if (tl_tx_credit_p !== 1'b0) ref_fail("tl_tx_credit_p high with every posted header used");
    peer.hold_release[FC_P] = 1'b0;
    drain(10000.0);
    expect_counters_zero("UpdateFC at the credit check");
  endtask

  // SEQUENCE WRAP
  task automatic test_seq_wrap();
    bit injected_lcrc;
    bit injected_drop;
    tlp_item a;
    real start;
    watchdog_ns = 120000.0;
    peer.lag_words = 2;
    peer.tlp_auto_kind = -1;
    peer.tlp_max_payload = 2;
    peer.ack_delay_ns = 60.0;
    peer.replay_timeout_ns = 2000.0;
    peer.dllp_delay_ns = 10.0;
    start_clocks();
    bring_up();
    peer.tlp_auto = 1'b1;
    src_mode = SRC_SHORT;
    injected_lcrc = 1'b0;
    injected_drop = 1'b0;
    start = $realtime;
    while ((peer.tl_rx_delivered < 4200 || peer.dut_tlps_new < 4200) && $realtime - start < 100000.0) begin
      wait_cycles(1);
      if (!injected_lcrc && peer.peer_tlps_sent >= 4093) begin
        a = peer_push(TLP_MWR, 2);
        a.corrupt_lcrc = 1;
        injected_lcrc = 1'b1;
      end
      if (!injected_drop && peer.rcv_index >= 4094) begin
        peer.drop_dut_tlps = 1;
        injected_drop = 1'b1;
      end
    end
    if (peer.tl_rx_delivered < 4200 || peer.dut_tlps_new < 4200) ref_fail("sequence numbers did not wrap in time");
    drain(20000.0);
    bounds_zero();
    bound(EV_LCRC, 1, 1);
    bound(EV_OOO, 0, -1);
    bound(EV_NAK_RECEIVED, 1, 1);
    bound(EV_REPLAY, 1, 1);
    bound(EV_DUP, 0, -1);
    check_counters("sequence wrap");
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic check_first_access(string label, logic [31:0] expected);
    logic [31:0] data;
    int resp;
    ahb_access(1'b0, REG_REPLAY_TIMEOUT, 32'd0, 3'd2, data, resp);
    if (resp != RESP_OKAY || data !== expected)
      ref_fail($sformatf("%s: first access after the reset answers %0d with %08h, %08h expected", label, resp, data, expected));
  endtask

  task automatic traffic_on();
    peer.tlp_auto = 1'b1;
    peer.rtr_auto = 1'b1;
    src_mode = SRC_RANDOM;
    src_limit = -1;
  endtask

  task automatic test_resets();
    int kinds [5];
    longint to_rx;
    longint from_tx;
    logic [31:0] value;
    int resp;
    watchdog_ns = 80000.0;
    peer.lag_lane = 1;
    peer.lag_words = 8;
    peer.replay_timeout_ns = 1500.0;
    peer.marker_interval = 400;
    peer.tlp_auto_kind = -1;
    peer.rtr_len_min = 1;
    peer.rtr_len_max = 64;
    start_clocks();

    // Random start: a short reset, random inputs, then all resets together at their minimum length.
    #(reset_min_ns(RST_CORE));
    garbage_inputs = 1'b1;
    rx_rst0_n = 1'b1;
    rx_rst1_n = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_cycles(1500);
    garbage_inputs = 1'b0;
    pulse_reset(RST_RX0 | RST_RX1 | RST_CORE | RST_H, reset_min_ns(RST_CORE));
    check_first_access("all resets from a random state", REPLAY_TIMEOUT_DEFAULT);
    wait_link(20000.0);
    expect_counters_zero("after the reset from a random state");
    reg_write(REG_REPLAY_TIMEOUT, 32'd3000);

    kinds[0] = RST_RX0;
    kinds[1] = RST_RX1;
    kinds[2] = RST_H;
    kinds[3] = RST_CORE;
    kinds[4] = RST_RX0 | RST_RX1 | RST_CORE | RST_H;
    traffic_on();
    foreach (kinds[k]) begin
      wait_cycles(rng.range(600, 1200));
      $display("%0.3f ns reset %0d in mid-traffic", $realtime, kinds[k]);
      if (kinds[k] == RST_H) begin
        fork
          pulse_reset(kinds[k], reset_min_ns(kinds[k]));
          begin
            #(reset_min_ns(kinds[k]) / 3.0);
            ahb_access(1'b0, REG_ID, 32'd0, 3'd2, value, resp);
            if (resp == RESP_OKAY && value !== ID_VALUE) ref_fail($sformatf("ID reads %08h across hresetn", value));
          end
        join
      end else begin
        pulse_reset(kinds[k], reset_min_ns(kinds[k]));
      end
      check_first_access($sformatf("reset %0d", kinds[k]), shadow_replay_timeout);
      if (kinds[k] & RST_CORE) begin
        traffic_on();
        wait_link(20000.0);
      end
      to_rx = peer.tl_rx_delivered + 30;
      from_tx = peer.dut_tlps_new + 30;
      wait_delivered(to_rx, from_tx, 20000.0);
    end
    drain(20000.0);

    // Lane resets at many points of a TLP's passage.
    traffic_on();
    for (int i = 0; i < 8; i++) begin
      wait_cycles(300 + 7 * i);
      pulse_reset((i % 2 == 0) ? RST_RX0 : RST_RX1, reset_min_ns(RST_RX0 | RST_RX1));
    end
    wait_cycles(1000);
    drain(20000.0);
  endtask

  // RESETS AGAINST EACH CYCLE OF A REGISTER ACCESS
  task automatic test_reset_ahb();
    int kinds [5];
    int steps;
    real step_ns;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    int resp;
    int resp_interrupted;
    bit write;
    watchdog_ns = 120000.0;
    peer.lag_words = 1;
    start_clocks();
    bring_up();
    kinds[0] = RST_RX0;
    kinds[1] = RST_RX1;
    kinds[2] = RST_CORE;
    kinds[3] = RST_H;
    kinds[4] = RST_RX0 | RST_RX1 | RST_CORE | RST_H;
    foreach (kinds[k]) begin
      step_ns = (kinds[k] & (RST_CORE | RST_H)) ? core_period : HCLK_NS;
      steps = int'(30.0 / step_ns);
      for (int i = 0; i < steps; i++) begin
        write = i % 2 == 1;
        written = {16'd0, 16'(rng.range(100, 60000))};
        previous = shadow_replay_timeout;
        fork
          begin
            ahb_access(write, REG_REPLAY_TIMEOUT, written, 3'd2, data, resp);
          end
          begin
            @(negedge hclk);
            #(real'(i) * step_ns + 0.05 + 0.1 * real'(rng.range(0, 5)));
            pulse_reset(kinds[k], reset_min_ns(kinds[k]));
          end
        join
        // What the interrupted access may have returned.
        resp_interrupted = resp;
        if (resp == RESP_HANG) ref_fail($sformatf("access hangs with reset %0d at step %0d", kinds[k], i));
        if (!(kinds[k] & (RST_CORE | RST_H)) && resp != RESP_OKAY)
          ref_fail($sformatf("lane reset %0d breaks a register access (response %0d)", kinds[k], resp));
        // The bus side learns of a core reset through its own reset_sync, three hclk edges after the pin.
        if ((kinds[k] & RST_CORE) && resp == RESP_OKAY && ahb_done_ns > core_fall_ns + 4.0 * HCLK_NS)
          ref_fail($sformatf("access ends OKAY %0.1f ns after the core reset began, ERROR expected", ahb_done_ns - core_fall_ns));
        if (resp == RESP_OKAY && !write && data !== previous && data !== REPLAY_TIMEOUT_DEFAULT)
          ref_fail($sformatf("read during reset %0d returns %08h", kinds[k], data));
        if (resp == RESP_OKAY && write && !(kinds[k] & RST_CORE)) shadow_replay_timeout = written;
        // The first access after the reset tells which value the register holds.
        ahb_access(1'b0, REG_REPLAY_TIMEOUT, 32'd0, 3'd2, data, resp);
        if (resp != RESP_OKAY) ref_fail($sformatf("first access after reset %0d at step %0d answers %0d", kinds[k], i, resp));
        if (kinds[k] & RST_CORE) begin
          if (data !== REPLAY_TIMEOUT_DEFAULT) ref_fail($sformatf("REPLAY_TIMEOUT %08h after a core reset", data));
        end else if (write && resp_interrupted != RESP_OKAY) begin
          if (data !== previous && data !== written)
            ref_fail($sformatf("REPLAY_TIMEOUT %08h after an interrupted write of %08h over %08h", data, written, previous));
        end else if (data !== shadow_replay_timeout) begin
          ref_fail($sformatf("REPLAY_TIMEOUT %08h after reset %0d, %08h expected", data, kinds[k], shadow_replay_timeout));
        end
        shadow_replay_timeout = data;
      end
    end
    wait_link(20000.0);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1234);
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1234);
  endtask

  // REGISTERS
  task automatic bad_access(bit write, logic [11:0] addr, logic [2:0] size, string label);
    logic [31:0] data;
    int resp;
    ahb_access(write, addr, rng.next32(), size, data, resp);
    if (resp != RESP_ERROR) ref_fail($sformatf("%s %s at %03h size %0d answers %0d, ERROR expected", label, write ? "write" : "read", addr, size, resp));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] bad_addrs[$];
    bit writes[$];
    logic [11:0] addrs[$];
    logic [31:0] wdatas[$];
    logic [2:0] sizes[$];
    logic [31:0] rdatas[$];
    int resps[$];
    int total;
    int resp;
    real start;
    watchdog_ns = 100000.0;
    peer.lag_words = 3;
    start_clocks();
    bring_up();

    // Reset values and access types.
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_000C) ref_fail($sformatf("STATUS %08h on an idle link, 0000000c expected", status));
    reg_expect(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_DEFAULT);
    reg_expect(REG_ACKNAK_LATENCY, ACKNAK_LATENCY_DEFAULT);
    for (int i = 0; i < 16; i++) reg_expect(REG_ERROR_COUNT + 12'(4 * i), 32'd0);
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_1234);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234);
    reg_write(REG_ACKNAK_LATENCY, 32'hABCD_0011);
    reg_expect(REG_ACKNAK_LATENCY, 32'h0000_0011);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_COUNT + 12'h01C, 32'hFFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, status);
    reg_expect(REG_ERROR_COUNT + 12'h01C, 32'd0);

    // Addresses outside the map, sizes other than word, unaligned addresses.
    bad_addrs = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (bad_addrs[i]) begin
      bad_access(1'b0, bad_addrs[i], 3'd2, "unmapped");
      bad_access(1'b1, bad_addrs[i], 3'd2, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bad_access(1'b1, REG_REPLAY_TIMEOUT, 3'(size), "size");
      bad_access(1'b0, REG_ID, 3'(size), "size");
    end
    bad_access(1'b1, REG_REPLAY_TIMEOUT + 12'd2, 3'd2, "unaligned");
    bad_access(1'b0, REG_ID + 12'd1, 3'd2, "unaligned");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234);

    // A refused read must not clear a counter.
    peer.symbol_errors_left[0] = 9;
    wait_cycles(300);
    bad_access(1'b0, REG_ERROR_COUNT, 3'd1, "size");
    bad_access(1'b0, REG_ERROR_COUNT + 12'd2, 3'd2, "unaligned");
    reg_expect(REG_ERROR_COUNT, 32'd9);
    reg_expect(REG_ERROR_COUNT, 32'd0);

    // Not selected, and BUSY: no access.
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_REPLAY_TIMEOUT;
    @(negedge hclk);
    hwdata = 32'd77;
    htrans = 2'b01;
    hsel = 1'b1;
    @(negedge hclk);
    if (!hreadyout || hresp) ref_fail("BUSY transfer got a response");
    htrans = 2'b00;
    hsel = 1'b0;
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234);

    // Back-to-back transfers.
    writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    addrs = '{REG_REPLAY_TIMEOUT, REG_REPLAY_TIMEOUT, REG_ACKNAK_LATENCY, REG_ACKNAK_LATENCY, REG_ID, 12'h044};
    wdatas = '{32'd4321, 32'd0, 32'd99, 32'd0, 32'd0, 32'd0};
    sizes = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    ahb_burst(writes, addrs, wdatas, sizes, rdatas, resps);
    foreach (resps[i]) if (resps[i] != RESP_OKAY) ref_fail($sformatf("back-to-back transfer %0d answers %0d", i, resps[i]));
    if (rdatas[1] !== 32'd4321 || rdatas[3] !== 32'd99 || rdatas[4] !== ID_VALUE || rdatas[5] !== 32'd0)
      ref_fail($sformatf("back-to-back reads return %p", rdatas));

    // Read-to-clear while events arrive: no event is lost.
    peer.symbol_errors_left[1] = 300;
    total = 0;
    while (peer.symbol_errors_left[1] > 0) begin
      reg_read(REG_ERROR_COUNT + 12'd4, data);
      total += int'(data[15:0]);
    end
    wait_cycles(100);
    reg_read(REG_ERROR_COUNT + 12'd4, data);
    total += int'(data[15:0]);
    if (total != 300) ref_fail($sformatf("read-to-clear lost events: %0d of 300 counted", total));

    // ERROR while the core is in reset, registers back to their reset values after it.
    src_hold = 1'b1;
    peer_rx_on = 1'b0;
    peer.link_down();
    core_rst_n = 1'b0;
    wait_cycles(20);
    bad_access(1'b0, REG_ID, 3'd2, "core in reset");
    bad_access(1'b1, REG_REPLAY_TIMEOUT, 3'd2, "core in reset");
    bad_access(1'b0, REG_ERROR_COUNT, 3'd2, "core in reset");
    peer.restart_receiver();
    core_rst_n = 1'b1;
    peer_rx_on = 1'b1;
    wait_cycles(6);
    repeat (5) @(posedge hclk);
    peer.restart_transmitter($realtime);
    src_hold = 1'b0;
    check_first_access("core reset", REPLAY_TIMEOUT_DEFAULT);
    reg_expect(REG_ACKNAK_LATENCY, ACKNAK_LATENCY_DEFAULT);
    wait_link(20000.0);

    // hresetn alone keeps the registers.
    reg_write(REG_ACKNAK_LATENCY, 32'd777);
    pulse_reset(RST_H, reset_min_ns(RST_H));
    reg_expect(REG_ACKNAK_LATENCY, 32'd777);
    reg_write(REG_ACKNAK_LATENCY, ACKNAK_LATENCY_DEFAULT);

    // Counters saturate: lane 0 sends exactly 65,535 symbol errors and lane 1 another 300 beyond that,
    // one on nearly every word, with no read in between. A read then clears each to 0.
    peer.symbol_errors_left[0] = 65535;
    peer.symbol_errors_left[1] = 65535 + 300;
    start = $realtime;
    while ((peer.symbol_errors_left[0] > 0 || peer.symbol_errors_left[1] > 0) && $realtime - start < 60000.0) wait_cycles(1000);
    if (peer.symbol_errors_left[0] > 0 || peer.symbol_errors_left[1] > 0)
      ref_fail($sformatf("only %0d and %0d symbol errors sent", 65535 - peer.symbol_errors_left[0], 65835 - peer.symbol_errors_left[1]));
    wait_cycles(100);
    reg_expect(REG_ERROR_COUNT, 32'h0000_FFFF);
    reg_expect(REG_ERROR_COUNT + 12'd4, 32'h0000_FFFF);
    reg_expect(REG_ERROR_COUNT, 32'd0);
    reg_expect(REG_ERROR_COUNT + 12'd4, 32'd0);
    expect_counters_zero("registers");
  endtask

  // Each test runs in its own process, which keeps each compiled coroutine small.
  bit test_go = 1'b0;
  bit test_done = 1'b0;
  string test_names[$] = '{"workload", "ack_latency", "ppm_plus", "ppm_minus", "rates", "rx_link", "tx_replay", "framing", "seq_wrap", "resets", "reset_ahb", "ahb", "skew_beyond"};

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ack_latency") begin
      test_ack_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ppm_plus") begin
      test_ppm(1'b1, MAX_SKEW_WORDS);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ppm_minus") begin
      test_ppm(1'b0, MAX_SKEW_WORDS);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "skew_beyond") begin
      test_ppm(1'b1, MAX_SKEW_WORDS + 1);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "rates") begin
      test_rates();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "rx_link") begin
      test_rx_link();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tx_replay") begin
      test_tx_replay();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "framing") begin
      test_framing();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "seq_wrap") begin
      test_seq_wrap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

  task automatic run_test();
    bit known;
    known = 1'b0;
    foreach (test_names[i]) if (test_names[i] == test_name) known = 1'b1;
    if (!known) begin
      ref_fail($sformatf("unknown test %s", test_name));
      return;
    end
    test_go = 1'b1;
    wait (test_done);
    if (peer.clean_link && (peer.peer_replays != 0 || peer.dut_naks != 0))
      ref_fail($sformatf("clean link saw %0d far-end replays and %0d NAKs", peer.peer_replays, peer.dut_naks));
  endtask

  // START
  initial begin
    real period;
    rx_period[0] = RX_FAST_NS;
    rx_period[1] = RX_FAST_NS;
    rx_phase[0] = 0.11;
    rx_phase[1] = 0.11;
    lane_delay[0] = 0.2;
    lane_delay[1] = 0.2;
    watchdog_ns = 100000.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    peer = new(64'(seed));
    peer.core_period_ns = core_period;
    lane_delay[0] = 0.06 + 0.3 * real'(rng.range(0, 100)) / 100.0;
    lane_delay[1] = 0.06 + 0.3 * real'(rng.range(0, 100)) / 100.0;
    lcrc_self_check();
    $display("%0.3f ns test %s seed %0d core %0.5f ns", $realtime, test_name, seed, core_period);
    run_test();
    finish_run();
  end

endmodule
