`timescale 1ns/1ps
module silistra_dll_tb;
  import silistra_ref_pkg::*;

  localparam int DESKEW_DEPTH = 32;                      // the block's default
  localparam int MAX_SKEW_WORDS = DESKEW_DEPTH - 8;
  localparam real LANE_PPM = 300.0;
  localparam real HCLK_NS = 2.5;
  localparam logic [11:0] REG_SKIP_DROP = 12'h080;       // lane 1 at +4
  localparam logic [11:0] REG_SKIP_REPEAT = 12'h088;     // lane 1 at +4

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic hclk = 1'b0;
  real core_period = 0.8;                                // from +period_ns
  real rx_fast_ns;                                       // core_period at +300 ppm
  real rx_slow_ns;                                       // core_period at -300 ppm
  real rx_period [2];
  real rx_phase [2];
  bit rx_stopped [2] = '{1'b0, 1'b0};                   // held low from the next falling edge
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

  // Each edge is placed from the run's start, or from the falling edge at which a recovered clock took a new
  // period or restarted, so rounding to the time precision never accumulates.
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
    real period;
    wait (clocks_on);
    #(rx_phase[0]);
    start = $realtime;
    period = rx_period[0];
    half = 0;
    forever begin
      half++;
      #(start + half * period / 2.0 - $realtime);
      rx_clk0 = ~rx_clk0;
      if (!rx_clk0 && (rx_stopped[0] || rx_period[0] != period)) begin
        wait (!rx_stopped[0]);
        start = $realtime;
        period = rx_period[0];
        half = 0;
      end
    end
  end

  initial begin
    longint half;
    real start;
    real period;
    wait (clocks_on);
    #(rx_phase[1]);
    start = $realtime;
    period = rx_period[1];
    half = 0;
    forever begin
      half++;
      #(start + half * period / 2.0 - $realtime);
      rx_clk1 = ~rx_clk1;
      if (!rx_clk1 && (rx_stopped[1] || rx_period[1] != period)) begin
        wait (!rx_stopped[1]);
        start = $realtime;
        period = rx_period[1];
        half = 0;
      end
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
  real round_trip_ns = 800.0;  // acknowledge round trip and credit loop of the rates run's long phases
  bit size_checks = 1'b0;      // phases that fill the buffers and the replay index to their sizes

  function automatic void figure(string name, longint value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  function automatic void figure_real(string name, real value);
    figures.push_back($sformatf("FIGURE %s %0.2f", name, value));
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
  longint last_skip_cycle [2] = '{0, 0};
  real marker_ns0[$];
  real marker_ns1[$];

  // A drop is counted up to seven core cycles after the edge that loads its skip word, so a count cleared
  // by a read can still take skip words sent up to eight cycles before the read began.
  localparam int SKIP_COUNT_LAG = 8;
  longint skips_by_cycle [2][16];

  function automatic longint skips_sent_before(int lane, int cycles);
    return skips_by_cycle[lane][(cycle - longint'(cycles)) % 16];
  endfunction

  function automatic void lane_note(int lane, lane_word_t word, real pin_ns);
    rx_edges[lane]++;
    if (word == {4'hF, LINK_SKIP}) begin
      skips_sent[lane]++;
      last_skip_cycle[lane] = cycle;
    end
    if (word != {4'hF, LINK_MARKER}) return;
    if (lane == 0) marker_ns0.push_back(pin_ns);
    else marker_ns1.push_back(pin_ns);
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
  // Words change lane_delay after the recovered clock edge; the block samples them at the next edge. The
  // bench's own skip words take no slot of the far end's stream, and the deskew buffers discard them, so
  // they change neither the data nor the pairing of the lanes.
  localparam int LANE_FAR_END = 0;
  localparam int LANE_SKIP_BETWEEN = 1;    // a skip word after each word of the far end that is not one
  localparam int LANE_SKIP_ONLY = 2;

  int lane_mode [2] = '{LANE_FAR_END, LANE_FAR_END};
  // Lane words change at the recovered-clock edge itself, and the core_clk step runs at the falling edge,
  // which saves the simulator three of its six steps per core cycle. Only the ahb run, for its 200,000
  // cycles of counter saturation, and the workload set it, since both give the same log either way.
  bit coarse_steps = 1'b0;
  bit lane_sent_skip [2] = '{1'b0, 1'b0};

  // Each drop steps the lane's Gray count once, an edge after the block samples the skip word, and the
  // core side tells at most two steps apart between its samples. Neither the far end nor the bench may
  // therefore put three skip words into one core period at a lane's input register.
  real skip_sampled_ns [2][2] = '{'{-1.0e9, -1.0e9}, '{-1.0e9, -1.0e9}};

  function automatic void skip_spacing(int lane, lane_word_t sampled, real edge_ns);
    if (garbage_inputs || sampled != {4'hF, LINK_SKIP}) return;
    if (edge_ns - skip_sampled_ns[lane][0] < core_period)
      ref_fail($sformatf("lane %0d takes three skip words within %0.4f ns, at most two a core period allowed", lane,
                         edge_ns - skip_sampled_ns[lane][0]));
    skip_sampled_ns[lane][0] = skip_sampled_ns[lane][1];
    skip_sampled_ns[lane][1] = edge_ns;
  endfunction

  function automatic bit bench_skip(int lane);
    return lane_mode[lane] == LANE_SKIP_ONLY || (lane_mode[lane] == LANE_SKIP_BETWEEN && !lane_sent_skip[lane]);
  endfunction

  always @(posedge rx_clk0) begin
    lane_word_t word;
    int tag;
    real edge_ns;
    edge_ns = $realtime;
    skip_spacing(0, {rx0_ctrl, rx0_data}, edge_ns);
    if (!coarse_steps) #(lane_delay[0]);
    if (garbage_inputs) begin
      word = {4'(rng.next32()), rng.next32()};
      tag = -1;
    end else if (bench_skip(0)) begin
      word = {4'hF, LINK_SKIP};
      tag = -1;
    end else begin
      word = peer.lane_pop(0, edge_ns, tag);
    end
    lane_sent_skip[0] = word == {4'hF, LINK_SKIP};
    {rx0_ctrl, rx0_data} <= word;
    if (tag >= 0) peer.note_tlp_in(tag, edge_ns + rx_period[0]);
    else if (tag == CUT_TAG) peer.note_cut_in(edge_ns + rx_period[0]);
    else if (tag <= ACKNAK_TAG) peer.note_acknak_in(12'(ACKNAK_TAG - tag), edge_ns + rx_period[0]);
    lane_note(0, word, coarse_steps ? $realtime + lane_delay[0] : $realtime);
  end

  always @(posedge rx_clk1) begin
    lane_word_t word;
    int tag;
    real edge_ns;
    edge_ns = $realtime;
    skip_spacing(1, {rx1_ctrl, rx1_data}, edge_ns);
    if (!coarse_steps) #(lane_delay[1]);
    if (garbage_inputs) begin
      word = {4'(rng.next32()), rng.next32()};
      tag = -1;
    end else if (bench_skip(1)) begin
      word = {4'hF, LINK_SKIP};
      tag = -1;
    end else begin
      word = peer.lane_pop(1, edge_ns, tag);
    end
    lane_sent_skip[1] = word == {4'hF, LINK_SKIP};
    {rx1_ctrl, rx1_data} <= word;
    if (tag >= 0) peer.note_tlp_in(tag, edge_ns + rx_period[1]);
    else if (tag == CUT_TAG) peer.note_cut_in(edge_ns + rx_period[1]);
    else if (tag <= ACKNAK_TAG) peer.note_acknak_in(12'(ACKNAK_TAG - tag), edge_ns + rx_period[1]);
    lane_note(1, word, coarse_steps ? $realtime + lane_delay[1] : $realtime);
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
  longint src_beats = 0;                   // beats taken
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
      src_beats++;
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
    skips_by_cycle[0][cycle % 16] = skips_sent[0];
    skips_by_cycle[1][cycle % 16] = skips_sent[1];
    if (coarse_steps) @(negedge core_clk);
    else #(core_period / 4.0);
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

  // Requests wait on a change of the done count. A wait on an expression with the caller's ticket would add
  // a trigger at every call site, and the simulator evaluates each trigger at every time step.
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
    while (ahb_bursts_done < ticket) @(ahb_bursts_done);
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
    while (ahb_bursts_done < ticket) @(ahb_bursts_done);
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

  // SKIP-WORD COUNTERS
  // A lane's drop and repeat counters are read as one burst.
  task automatic skip_read(int lane, output int drops, output int repeats);
    bit writes[$];
    logic [11:0] addrs[$];
    logic [31:0] wdatas[$];
    logic [2:0] sizes[$];
    logic [31:0] rdatas[$];
    int resps[$];
    writes = '{1'b0, 1'b0};
    addrs = '{REG_SKIP_DROP + 12'(4 * lane), REG_SKIP_REPEAT + 12'(4 * lane)};
    wdatas = '{32'd0, 32'd0};
    sizes = '{3'd2, 3'd2};
    ahb_burst(writes, addrs, wdatas, sizes, rdatas, resps);
    foreach (resps[i]) begin
      if (resps[i] != RESP_OKAY) ref_fail($sformatf("read of %03h answered %0d", addrs[i], resps[i]));
      else if (rdatas[i][31:16] != 16'd0) ref_fail($sformatf("skip-word counter %03h reads %08h", addrs[i], rdatas[i]));
    end
    drops = int'(rdatas[0][15:0]);
    repeats = int'(rdatas[1][15:0]);
  endtask

  // A skip word's correction is counted within SKIP_QUIET core cycles of its arrival at the pins: up to 16
  // words ahead of it in the buffer, the pointer crossing, and the six cycles that a drop may take to be
  // counted. A read taken after that long without a skip word, and with none arriving during it, has no
  // correction in flight at its boundary. The bench's counts are taken at the start of that read, and the
  // values of every read, the retried ones too, are summed.
  localparam int SKIP_QUIET = 40;

  task automatic skip_quiet_read(int lane, output int drops, output int repeats, output longint edges,
                                 output longint cycles);
    int new_drops;
    int new_repeats;
    longint last;
    drops = 0;
    repeats = 0;
    forever begin
      while (cycle - last_skip_cycle[lane] < SKIP_QUIET) wait_cycles(1);
      edges = rx_edges[lane];
      cycles = cycle;
      last = last_skip_cycle[lane];
      skip_read(lane, new_drops, new_repeats);
      drops += new_drops;
      repeats += new_repeats;
      if (last_skip_cycle[lane] == last) break;
    end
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
    while (svc_done < ticket) @(svc_done);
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
  longint fall_edges [2];       // at the latest reset's fall
  longint fall_cycle;

  task automatic reset_body(int which, real length_ns);
    real fall_ns;
    fall_ns = $realtime;
    fall_edges = rx_edges;
    fall_cycle = cycle;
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
    while (rst_done < ticket) @(rst_done);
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

  // SKIP-WORD EVENTS ON DEMAND
  // A lane at twice its rate with a skip word between the far end's words keeps the far end's stream at
  // its rate, and its buffer drops nearly one skip word in every core cycle. The far end never sends two
  // skip words in a row here, so drops stay at least two edges, one +300 ppm period, apart, as at the nominal
  // rate.
  task automatic lane_boost(int lane, bit on);
    lane_mode[lane] = on ? LANE_SKIP_BETWEEN : LANE_FAR_END;
    rx_period[lane] = on ? rx_fast_ns / 2.0 : rx_fast_ns;
  endtask

  // Both lanes send skip words only and then their clocks stop, so each read side holds a skip word in
  // an empty buffer and repeats it in every core cycle. The wait after the stop covers 16 entries and the
  // read pipeline.
  task automatic lanes_stop();
    lane_mode = '{LANE_SKIP_ONLY, LANE_SKIP_ONLY};
    wait_cycles(24);
    rx_stopped = '{1'b1, 1'b1};
    wait_cycles(24);
  endtask

  task automatic lanes_start();
    rx_stopped = '{1'b0, 1'b0};
    lane_mode = '{LANE_FAR_END, LANE_FAR_END};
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

  // ACKs that free several TLPs at once gather a stall into one long gap, which the median does not show.
  function automatic void print_mean(string name, int values[$], int skip);
    longint sum;
    int count;
    sum = 0;
    count = 0;
    for (int i = skip; i < values.size(); i++) begin
      sum += values[i];
      count++;
    end
    if (count < 10) begin
      ref_fail($sformatf("%s: only %0d samples", name, count));
      return;
    end
    figure_real(name, real'(sum) / real'(count));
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

  // A FetchAdd with a 4-dword header and one payload dword: a non-posted TLP with data that takes as many
  // receive buffer entries as credits, two.
  function automatic tlp_item peer_push_fetch_add();
    tlp_item item;
    item = new();
    item.id = peer.next_tlp_id;
    peer.next_tlp_id++;
    item.body.push_back({3'b011, 5'b01100, 14'd0, 10'd1});
    repeat (4) item.body.push_back(rng.next32());
    item.classify();
    peer.tlp_new.push_back(item);
    return item;
  endfunction

  // WORKLOAD
  // 256-byte writes both ways. The far end's ACK for each of our TLPs reaches the lane inputs at most
  // 800 ns after the TLP's first word left the lane outputs; the far end applies our UpdateFCs after a
  // short delay, so the receive buffer covers the credit loop.
  task automatic test_workload();
    watchdog_ns = 40000.0;
    coarse_steps = 1'b1;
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
    peer.round_trip_on = 1'b1;
    src_mode = SRC_MWR256;
    wait_delivered(300, 300, 30000.0);
    peer.round_trip_on = 1'b0;
    drain(10000.0);
    print_median("tx_tlp_cycles", peer.tx_start_cycles, 30, 36);
    print_median("rx_tlp_cycles", rx_intervals, 30, 36);
    print_mean("tx_tlp_mean_cycles", peer.tx_start_cycles, 30);
    print_mean("rx_tlp_mean_cycles", rx_intervals, 30);
    $display("%0.3f ns DLLP frames %0d, TLP starts %0d, DLLP frames sent while a TLP waited %0d",
             $realtime, peer.dut_dllp_frames, peer.dut_tlp_starts, peer.coalesce_violations);
    $display("%0.3f ns acknowledge round trip of %0d TLPs: mean %0.1f ns, largest %0.1f ns", $realtime, peer.trip_samples,
             peer.trip_sum_ns / real'(peer.trip_samples), peer.trip_max_ns);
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
  // Both lanes at the same offset, the lagging lane skew_words nominal periods behind at the pins, with
  // extra skip words on each lane at different words. +ppm_cycles=N sets the core cycles of traffic, and
  // the short default suits the regular bench list. At 300 ppm a lane gains or loses one word every 3,333
  // cycles, so a 16-entry buffer resting at 4 words is forced to drop skip words only after some 40,000.
  localparam int PPM_SETTLE_CYCLES = 5000;   // a word of drift into the +300 ppm band takes 3,333 cycles

  task automatic test_ppm(bit faster, int skew_words);
    int early;
    int lag;
    int traffic_cycles;
    real skew_ns;
    real measured;
    longint first_cycle;
    longint first_edges [2];
    longint traffic_end;
    int drops [2];
    int repeats [2];
    int new_drops;
    int new_repeats;
    longint start_edges [2];
    longint start_cycles [2];
    longint settled_edges [2];
    longint settled_cycles [2];
    longint end_edges [2];
    longint end_cycles [2];
    if (!$value$plusargs("ppm_cycles=%d", traffic_cycles)) traffic_cycles = 22000;
    watchdog_ns = 42400.0 + core_period * real'(traffic_cycles);   // bring-up and drain limits, margin
    lag = faster ? 1 : 0;
    early = 1 - lag;
    rx_period[0] = faster ? rx_fast_ns : rx_slow_ns;
    rx_period[1] = rx_period[0];
    // The lagging lane's phase absorbs the lane delays and the clock offset, so the skew at the pins is
    // exactly skew_words times the nominal period.
    skew_ns = core_period * real'(skew_words);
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

    // Skip-word counts of the start-up, then from link-up on
    for (int lane = 0; lane < 2; lane++) begin
      start_edges[lane] = rx_edges[lane];
      start_cycles[lane] = cycle;
      skip_read(lane, new_drops, new_repeats);
      $display("%0.3f ns lane %0d counted %0d skip words dropped and %0d repeated before link-up", $realtime, lane,
               new_drops, new_repeats);
      if ((faster ? new_repeats : new_drops) != 0)
        ref_fail($sformatf("lane %0d %s skip words before link-up at %s300 ppm", lane, faster ? "repeated" : "dropped",
                           faster ? "+" : "-"));
      drops[lane] = 0;
      repeats[lane] = 0;
    end

    traffic_end = cycle + longint'(traffic_cycles);
    peer.tlp_auto = 1'b1;
    peer.rtr_auto = 1'b1;
    peer.frame_idle_percent = 2;
    src_mode = SRC_RANDOM;
    rx_ready_mode = READY_RANDOM;
    rx_ready_percent = 90;
    wait_cycles(PPM_SETTLE_CYCLES);
    for (int lane = 0; lane < 2; lane++) begin
      skip_quiet_read(lane, new_drops, new_repeats, settled_edges[lane], settled_cycles[lane]);
      drops[lane] += new_drops;
      repeats[lane] += new_repeats;
    end
    while (cycle < traffic_end) wait_cycles(1);
    drain(20000.0);
    if (peer.rtr_dropped_room + peer.rtr_dropped_other != 0) ref_fail("router frames lost");
    if (peer.rtr_delivered < 100) ref_fail("too few router frames");
    if (peer.tl_rx_delivered < 200 || peer.dut_tlps_new < 200) ref_fail("too few TLPs");
    if (marker_ns0.size() < 20 || marker_ns1.size() < 20) ref_fail("too few marker sets to measure the skew");
    measured = (lag == 1) ? pin_skew_ns() : -pin_skew_ns();
    if (measured > skew_ns + 0.002 || measured < skew_ns - 0.002)
      ref_fail($sformatf("skew at the pins is %0.3f ns, %0.3f ns intended", measured, skew_ns));
    expect_counters_zero(test_name);
    for (int lane = 0; lane < 2; lane++) begin
      skip_quiet_read(lane, new_drops, new_repeats, end_edges[lane], end_cycles[lane]);
      skip_ppm_check(faster, lane, drops[lane] + new_drops, repeats[lane] + new_repeats,
                     (end_edges[lane] - start_edges[lane]) - (end_cycles[lane] - start_cycles[lane]), new_drops,
                     new_repeats, (end_edges[lane] - settled_edges[lane]) - (end_cycles[lane] - settled_cycles[lane]));
      drops[lane] += new_drops;
      repeats[lane] += new_repeats;
    end
    ppm_summary(cycle - first_cycle, rx_edges[0] - first_edges[0], rx_edges[1] - first_edges[1], drops, repeats);
  endtask

  // The counts of a lane from link-up on must hold the corrections that a buffer resting at 4 words has
  // to make, since it can take 12 words more or give up 4 before it is full or empty, and none in the
  // other direction. From the settled read on, drops less repeats equal the net recovered-clock edges
  // less the change of fill, and both reads find the fill inside its band (5 to 6 words at +300 ppm, 3 to
  // 5 at -300 ppm), so the two may differ by the band's width at most.
  function automatic void skip_ppm_check(bit faster, int lane, int run_drops, int run_repeats, longint run_net,
                                         int settled_drops, int settled_repeats, longint settled_net);
    int wanted;
    int unwanted;
    longint least;
    longint band;
    longint off;
    wanted = faster ? run_drops : run_repeats;
    unwanted = faster ? run_repeats : run_drops;
    least = faster ? run_net - 12 : -run_net - 4;
    if (least < 0) least = 0;
    band = faster ? 1 : 2;
    off = longint'(settled_drops - settled_repeats) - settled_net;
    $display("%0.3f ns lane %0d: %0d skip words dropped and %0d repeated from link-up, net %0d edges, at least %0d %s expected",
             $realtime, lane, run_drops, run_repeats, run_net, least, faster ? "drops" : "repeats");
    $display("%0.3f ns lane %0d: %0d dropped and %0d repeated once settled, net %0d edges, fill change %0d",
             $realtime, lane, settled_drops, settled_repeats, settled_net, -off);
    if (unwanted != 0)
      ref_fail($sformatf("lane %0d %s %0d skip words at %s300 ppm", lane, faster ? "repeated" : "dropped", unwanted,
                         faster ? "+" : "-"));
    if (wanted < least)
      ref_fail($sformatf("lane %0d %s only %0d skip words, at least %0d expected", lane, faster ? "dropped" : "repeated",
                         wanted, least));
    if (off > band || off < -band)
      ref_fail($sformatf("lane %0d: drops less repeats %0d against %0d net edges, a fill change of %0d words where the band allows %0d",
                         lane, settled_drops - settled_repeats, settled_net, -off, band));
  endfunction

  // Skip words inserted and dropped are the net corrections that each elastic buffer must make over the
  // run, from the bench's count of recovered-clock against core-clock edges. The block's own counts, as
  // its skip-word counters give them from link-up on, differ from them by the change in fill.
  function automatic void ppm_summary(longint core_cycles, longint lane0_edges, longint lane1_edges, int drops [2],
                                      int repeats [2]);
    longint excess [2];
    real skew;
    skew = pin_skew_ns();
    excess[0] = lane0_edges - core_cycles;
    excess[1] = lane1_edges - core_cycles;
    $display("%0.3f ns far end sent %0d skip words on lane 0 and %0d on lane 1; %0d core cycles, %0d and %0d recovered-clock edges",
             $realtime, skips_sent[0], skips_sent[1], core_cycles, lane0_edges, lane1_edges);
    $display("PPM SUMMARY test=%s skew_ns=%s%0.3f cycles=%0d tl_rx_words=%0d tl_rx_tlps=%0d rtr_words=%0d rtr_frames=%0d lane0_skip_inserted=%0d lane0_skip_dropped=%0d lane1_skip_inserted=%0d lane1_skip_dropped=%0d lane0_drop_count=%0d lane0_repeat_count=%0d lane1_drop_count=%0d lane1_repeat_count=%0d",
             test_name, skew < 0.0 ? "-" : "+", skew < 0.0 ? -skew : skew, core_cycles, tl_rx_words, peer.tl_rx_delivered, rtr_words, peer.rtr_delivered,
             excess[0] < 0 ? -excess[0] : 0, excess[0] > 0 ? excess[0] : 0,
             excess[1] < 0 ? -excess[1] : 0, excess[1] > 0 ? excess[1] : 0, drops[0], repeats[0], drops[1], repeats[1]);
  endfunction

  // RATES
  // The far end's ACK reaches the lane inputs about 2 ns after it falls due, with nothing else to send.
  localparam real TRIP_LATENCY_NS = 2.0;

  task automatic test_rates();
    real loop_ns;
    real own_ns;
    real rate;
    real bound;
    watchdog_ns = 50000.0;
    if (round_trip_ns != 800.0) watchdog_ns += 20.0 * round_trip_ns;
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
    own_ns = loop_ns;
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
    bound = 8.0 * real'(DUT_ADV_DATA[FC_P]) * 16.0 / loop_ns;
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

    // Transmit spacing of 256-byte writes with every ACK at the lane inputs 800 ns after its TLP left.
    peer.tx_measure_payload = 64;
    peer.ack_delay_ns = 800.0 - TRIP_LATENCY_NS;
    src_mode = SRC_MWR256;
    wait_cycles(2500);
    peer.tx_start_cycles.delete();
    peer.round_trip_on = 1'b1;
    wait_cycles(4000);
    peer.round_trip_on = 1'b0;
    $display("%0.3f ns acknowledge round trip of %0d TLPs: mean %0.1f ns, largest %0.1f ns", $realtime, peer.trip_samples,
             peer.trip_sum_ns / real'(peer.trip_samples), peer.trip_max_ns);
    print_median("tx_tlp_800ns_cycles", peer.tx_start_cycles, 0, 0);
    print_mean("tx_tlp_mean_800ns_cycles", peer.tx_start_cycles, 0);
    drain(10000.0);
    if (round_trip_ns != 800.0) rates_long_loop(round_trip_ns, own_ns);
    expect_counters_zero("rates");
  endtask

  // RATES OVER A LONGER LOOP
  // The receive rate over whole credit loops of trip_ns, and the spacing of 64-byte and 256-byte writes
  // with every ACK at the lane inputs trip_ns after its TLP left. The far end adds to the block's own part
  // of the credit loop, own_ns, what makes up trip_ns. Each window spans whole loops or round trips, since
  // a buffer that is short for the loop sends or takes its TLPs in one burst per loop. The lanes take the
  // coarse steps of the workload, which save simulation time and give the same figures.
  localparam int LONG_RX_LOOPS = 4;

  task automatic rates_long_loop(real trip_ns, real own_ns);
    string tag;
    real start;
    real loop_ns;
    real rate;
    real bound;
    real trip_mean;
    int trip_cycles;
    tag = $sformatf("%0dns", longint'(trip_ns));
    trip_cycles = int'(trip_ns / core_period);
    coarse_steps = 1'b1;

    // Receive rate
    peer.dllp_delay_ns = trip_ns - own_ns;
    peer.tlp_auto = 1'b1;
    wait_cycles(trip_cycles + 500);
    peer.loop_sum_ns = 0.0;
    peer.loop_samples = 0;
    rx_payload_bytes = 0;
    start = $realtime;
    rx_window_start_ns = start;
    rx_window_on = 1'b1;
    while ($realtime - start < real'(LONG_RX_LOOPS) * trip_ns) wait_cycles(1);
    rx_window_on = 1'b0;
    rate = 8.0 * real'(rx_payload_bytes) / ($realtime - start);
    loop_ns = peer.loop_sum_ns / real'(peer.loop_samples);
    $display("%0.3f ns receive payload rate %0.2f Gb/s over %0d credit loops of %0.1f ns", $realtime, rate, LONG_RX_LOOPS,
             loop_ns);
    if (loop_ns < 0.99 * trip_ns || loop_ns > 1.01 * trip_ns)
      ref_fail($sformatf("credit loop %0.1f ns, %0.1f ns intended", loop_ns, trip_ns));
    figure_real({"rx_rate_", tag, "_gbps"}, rate);
    bound = 8.0 * real'(DUT_ADV_DATA[FC_P]) * 16.0 / loop_ns;
    if (rate < 0.85 * bound) ref_fail($sformatf("receive rate %0.2f Gb/s is below the credit bound %0.2f Gb/s", rate, bound));
    peer.tlp_auto = 1'b0;

    // Transmit spacing of 64-byte and then of 256-byte writes. Each warm-up covers a round trip, so the
    // TLPs of the phase before are acknowledged by then.
    peer.ack_delay_ns = trip_ns - TRIP_LATENCY_NS;
    for (int size = 0; size < 2; size++) begin
      peer.tx_measure_payload = (size == 0) ? 16 : 64;
      src_mode = (size == 0) ? SRC_MWR64 : SRC_MWR256;
      wait_cycles(trip_cycles + 500);
      peer.tx_start_cycles.delete();
      peer.trip_sum_ns = 0.0;
      peer.trip_max_ns = 0.0;
      peer.trip_samples = 0;
      peer.round_trip_on = 1'b1;
      wait_cycles(2 * trip_cycles);
      peer.round_trip_on = 1'b0;
      trip_mean = peer.trip_sum_ns / real'(peer.trip_samples);
      $display("%0.3f ns %0d-byte writes: acknowledge round trip of %0d TLPs: mean %0.1f ns, largest %0.1f ns", $realtime,
               4 * peer.tx_measure_payload, peer.trip_samples, trip_mean, peer.trip_max_ns);
      if (trip_mean < 0.99 * trip_ns || trip_mean > 1.01 * trip_ns)
        ref_fail($sformatf("acknowledge round trip %0.1f ns, %0.1f ns intended", trip_mean, trip_ns));
      if (size == 0) begin
        print_mean({"tx64_tlp_mean_", tag, "_cycles"}, peer.tx_start_cycles, 0);
      end else begin
        print_median({"tx_tlp_", tag, "_cycles"}, peer.tx_start_cycles, 0, 0);
        print_mean({"tx_tlp_mean_", tag, "_cycles"}, peer.tx_start_cycles, 0);
      end
    end
    drain(10000.0 + 2.0 * trip_ns);
    coarse_steps = 1'b0;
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

  // Fills the receive buffer while tl_rx_ready is low with TLPs that use every advertised credit but spare
  // non-posted data credits. Each of them takes as many entries as credits, and the buffer holds exactly the
  // advertised credits, so all entries but spare are then in use. Non-posted TLPs with data are FetchAdds,
  // the others reads.
  localparam int LAST_TLP_ENTRIES = 4;    // a 13-dword write with a 3-dword header, which fills the buffer

  task automatic fill_receive_buffer(int spare);
    real start;
    int fetch_adds;
    int tlps;
    rx_ready_mode = READY_LOW;
    fetch_adds = DUT_ADV_DATA[FC_NP] - spare;
    tlps = DUT_ADV_HDR[FC_P] + DUT_ADV_HDR[FC_NP] + DUT_ADV_HDR[FC_CPL];
    for (int i = 0; i < DUT_ADV_HDR[FC_P]; i++) void'(peer_push(TLP_MWR, 4 * DUT_ADV_DATA[FC_P] / DUT_ADV_HDR[FC_P], 4));
    for (int i = 0; i < DUT_ADV_HDR[FC_NP]; i++) begin
      if (i < fetch_adds) void'(peer_push_fetch_add());
      else void'(peer_push(TLP_MRD, 0));
    end
    for (int i = 0; i < DUT_ADV_HDR[FC_CPL]; i++) void'(peer_push(TLP_CPLD, 4 * DUT_ADV_DATA[FC_CPL] / DUT_ADV_HDR[FC_CPL]));
    start = $realtime;
    while (peer.tlp_new.size() > 0 && $realtime - start < 5000.0) wait_cycles(20);
    if (peer.tlp_new.size() > 0) ref_fail($sformatf("far end can't send %0d TLPs within the advertised credits", tlps));
    wait_cycles(600);
  endtask

  // Every entry of the receive buffer is free after reset: TLPs that use every advertised credit fill all
  // of them, and each is taken and acknowledged while tl_rx_ready is low.
  task automatic receive_buffer_from_reset();
    longint naks;
    int credits;
    naks = peer.dut_naks;
    credits = 0;
    for (int c = 0; c < 3; c++) credits += DUT_ADV_HDR[c] + DUT_ADV_DATA[c];
    if (credits != RX_BUFFER_ENTRIES)
      ref_fail($sformatf("%0d credits advertised for %0d receive buffer entries", credits, RX_BUFFER_ENTRIES));
    fill_receive_buffer(0);
    $display("%0.3f ns receive buffer filled from reset: %0d TLPs on %0d credits, %0d held by the far end, %0d NAKs",
             $realtime, DUT_ADV_HDR[FC_P] + DUT_ADV_HDR[FC_NP] + DUT_ADV_HDR[FC_CPL], credits, peer.held.size(),
             peer.dut_naks - naks);
    if (peer.held.size() != 0 || peer.dut_naks != naks)
      ref_fail($sformatf("receive buffer from reset: %0d of the TLPs unacknowledged, %0d NAKs", peer.held.size(),
                         peer.dut_naks - naks));
    expect_counters_zero("receive buffer filled from reset");
    rx_ready_mode = READY_ALWAYS;
    drain(20000.0);
  endtask

  function automatic int first_nak_since(int index);
    if (peer.dut_nak_log.size() <= index) return -1;
    return peer.dut_nak_log[index];
  endfunction

  // NAKS FOR CUT TLPS
  // The marker set that cuts a TLP takes the path of a TLP's last word, and the NAK that of an ACK, whose
  // budget from the lane inputs to the lane outputs is 28 cycles with the transmitter idle. The NAK may
  // also wait behind one DLLP frame and one marker set of the block, two words each. The delay counts from
  // the later lane's marker, so the run's lane skew adds nothing.
  localparam int CUT_NAK_CYCLES = 32;
  localparam int CUT_NAK_WAIT = 300;     // cycles watched for a NAK that never comes

  real cut_nak_worst = 0.0;
  real cut_nak_best = 1.0e9;
  int cut_nak_count = 0;

  // Waits for the cut's marker set and the first NAK since index, which must name the TLP named. Sequence
  // numbers are read once the far end has sent both TLPs, and seen stays 0 when no NAK came.
  task automatic expect_cut_nak(int index, tlp_item named, tlp_item cut, string description, output bit seen);
    longint start;
    real delay;
    logic [11:0] seq;
    string label;
    seen = 1'b0;
    start = cycle;
    while (peer.cut_in_ns < 0.0 && cycle - start < 1000) wait_cycles(1);
    if (peer.cut_in_ns < 0.0) begin
      ref_fail($sformatf("%s: the far end sent no marker set to cut the TLP", description));
      return;
    end
    seq = named.seq;
    label = $sformatf("seq %0d %s", cut.seq, description);
    start = cycle;
    while (peer.dut_nak_log.size() <= index && cycle - start < CUT_NAK_WAIT) wait_cycles(1);
    if (peer.dut_nak_log.size() <= index) begin
      ref_fail($sformatf("%s: no NAK within %0d cycles of the marker set, NAK %0d expected", label, CUT_NAK_WAIT, seq));
      return;
    end
    seen = 1'b1;
    delay = (peer.dut_nak_ns[index] - peer.cut_in_ns) / core_period;
    if (peer.dut_nak_log[index] != int'(seq))
      ref_fail($sformatf("%s: NAK %0d, NAK %0d expected", label, peer.dut_nak_log[index], seq));
    else if (delay < 0.0 || delay > real'(CUT_NAK_CYCLES))
      ref_fail($sformatf("%s: NAK %0.1f cycles after the marker set, at most %0d allowed", label, delay, CUT_NAK_CYCLES));
    if (delay > cut_nak_worst) cut_nak_worst = delay;
    if (delay < cut_nak_best) cut_nak_best = delay;
    cut_nak_count++;
  endtask

  // Waits until the far end holds nothing and every TLP it sent has reached tl_rx.
  task automatic settle(string label);
    longint start;
    start = cycle;
    while (!(peer.tlp_new.size() == 0 && peer.stray.size() == 0 && peer.held.size() == 0 &&
             peer.tl_rx_outstanding() == 0 && peer.ev_ns.size() == 0) && cycle - start < 5000) wait_cycles(8);
    if (cycle - start >= 5000)
      ref_fail($sformatf("%s: %0d TLPs held by the far end, %0d missing at tl_rx", label, peer.held.size(),
                         peer.tl_rx_outstanding()));
    wait_cycles(40);
  endtask

  task automatic cut_nak_summary(string label);
    if (cut_nak_count == 0) $display("%0.3f ns %s: no NAKs", $realtime, label);
    else $display("%0.3f ns %s: %0d NAKs, %0.1f to %0.1f cycles after the marker set", $realtime, label, cut_nak_count,
                  cut_nak_best, cut_nak_worst);
    cut_nak_worst = 0.0;
    cut_nak_best = 1.0e9;
    cut_nak_count = 0;
  endtask

  // TLP n is good and TLP n+1's first frame is cut after its header or its sequence dword, directly behind
  // TLP n or 40 cycles after it. Each cut must bring one NAK naming TLP n, and n+1 arrives once by replay.
  task automatic cut_before_first_beat();
    tlp_item a;
    tlp_item b;
    longint naks;
    int index;
    string label;
    bit seen;
    for (int k = 0; k < 16; k++) begin
      naks = peer.dut_naks;
      index = peer.dut_nak_log.size();
      peer.cut_in_ns = -1.0;
      peer.cut_dwords = k % 2;
      if (k < 8) peer.glue_next = 2;
      a = peer_push(TLP_MWR, 1 + (k / 4) % 2, 3 + (k / 2) % 2);
      // TLP n's frame takes up to five cycles to leave.
      if (k >= 8) begin
        while (peer.tlp_new.size() > 0) wait_cycles(1);
        wait_cycles(45);
      end
      b = peer_push(TLP_MWR, 32, 4);
      b.cut_first = 1'b1;
      label = $sformatf("cut after its %s, %0s a TLP with %0d header and %0d payload dwords",
                        k % 2 == 0 ? "header" : "sequence dword", k < 8 ? "directly behind" : "40 cycles after",
                        3 + (k / 2) % 2, 1 + (k / 4) % 2);
      expect_cut_nak(index, a, b, label, seen);
      label = $sformatf("seq %0d %s", b.seq, label);
      settle(label);
      if (seen && peer.dut_naks != naks + 1) ref_fail($sformatf("%s: %0d NAKs, one expected", label, peer.dut_naks - naks));
    end
    peer.cut_dwords = 2;
    cut_nak_summary("TLPs cut after the header or the sequence dword");
  endtask

  // A TLP whose sequence check found a duplicate or an out-of-order number is cut after its fourth to sixth
  // dword. It is the acknowledged TLP sent again, or one numbered 20 to 2,047 ahead or 100 to 2,048 behind
  // the expected number. A good TLP goes first in each case, so that its commit clears NAK_SCHEDULED.
  localparam int STRAY_AHEAD [3] = '{20, 2047, 0};
  localparam int STRAY_BEHIND [3] = '{100, 2048, 0};

  task automatic cut_after_sequence_check();
    tlp_item a;
    tlp_item b;
    longint naks;
    int index;
    int offset;
    string label;
    bit seen;
    for (int k = 0; k < 10; k++) begin
      a = peer_push(rng.chance(50) ? TLP_MWR : TLP_CPLD, rng.range(4, 16));
      settle("good TLP ahead of a cut one");
      naks = peer.dut_naks;
      index = peer.dut_nak_log.size();
      peer.cut_in_ns = -1.0;
      peer.cut_dwords = 3 + (k / 3) % 3;
      case (k % 3)
        0: begin
          b = new();
          b.body = a.body;
          b.classify();
          b.seq = a.seq;
          label = "sent again after its ACK";
        end
        1: begin
          offset = (STRAY_AHEAD[k / 3 % 3] > 0) ? STRAY_AHEAD[k / 3 % 3] : rng.range(21, 2046);
          b = make_tlp(rng, TLP_MWR, rng.range(4, 16), peer.next_tlp_id);
          b.seq = peer.tx_next_seq + 12'(offset);
          label = $sformatf("numbered %0d ahead of the expected one", offset);
        end
        default: begin
          offset = (STRAY_BEHIND[k / 3 % 3] > 0) ? STRAY_BEHIND[k / 3 % 3] : rng.range(101, 2047);
          b = make_tlp(rng, TLP_CPLD, rng.range(4, 16), peer.next_tlp_id);
          b.seq = peer.tx_next_seq - 12'(offset);
          label = $sformatf("numbered %0d behind the expected one", offset);
        end
      endcase
      label = $sformatf("%s, cut after dword %0d", label, peer.cut_dwords + 1);
      b.cut_first = 1'b1;
      peer.stray.push_back(b);
      expect_cut_nak(index, a, b, label, seen);
      label = $sformatf("seq %0d %s", b.seq, label);
      settle(label);
      if (seen && peer.dut_naks != naks + 1) ref_fail($sformatf("%s: %0d NAKs, one expected", label, peer.dut_naks - naks));
    end
    peer.cut_dwords = 2;
    cut_nak_summary("duplicate and out-of-order TLPs cut after the sequence check");
  endtask

  // Amid traffic: a good TLP, a lost one, and the out-of-order TLP behind it cut after its fourth to sixth
  // dword, back to back. The NAK names the good TLP, and the replay brings the other two once each.
  task automatic cut_behind_lost();
    tlp_item a;
    tlp_item lost;
    tlp_item b;
    longint naks;
    int index;
    string label;
    bit seen;
    for (int k = 0; k < 3; k++) begin
      naks = peer.dut_naks;
      index = peer.dut_nak_log.size();
      peer.cut_in_ns = -1.0;
      peer.cut_dwords = 3 + k;
      peer.glue_next = 3;
      a = peer_push(rng.range(0, 6), rng.range(1, 16));
      lost = peer_push(TLP_MWR, rng.range(4, 16));
      lost.lose_first = 1'b1;
      b = peer_push(TLP_CPLD, rng.range(4, 16));
      b.cut_first = 1'b1;
      label = $sformatf("cut after dword %0d behind a lost TLP", peer.cut_dwords + 1);
      expect_cut_nak(index, a, b, label, seen);
      label = $sformatf("seq %0d %s", b.seq, label);
      settle(label);
      if (seen && peer.dut_naks != naks + 1) ref_fail($sformatf("%s: %0d NAKs, one expected", label, peer.dut_naks - naks));
    end
    peer.cut_dwords = 2;
    cut_nak_summary("out-of-order TLPs cut behind a lost one");
  endtask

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
    if (size_checks) begin
      coarse_steps = 1'b1;
      receive_buffer_from_reset();
      coarse_steps = 1'b0;
    end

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
    fill_receive_buffer(LAST_TLP_ENTRIES);
    peer.replay_request = 1'b1;
    wait_cycles(1500);
    bounds_zero();
    bound(EV_DUP, DUT_ADV_HDR[FC_P] + DUT_ADV_HDR[FC_NP] + DUT_ADV_HDR[FC_CPL], DUT_ADV_HDR[FC_P] + DUT_ADV_HDR[FC_NP] + DUT_ADV_HDR[FC_CPL]);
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

    // A good TLP, then one that meets the full buffer within the first one's LCRC check: both go. The first
    // is released and the NAK names it, so it is never sent again, and the second arrives once by replay.
    fill_receive_buffer(LAST_TLP_ENTRIES);
    nak_index = peer.dut_nak_log.size();
    peer.honour_credits = 1'b0;
    peer.glue_next = 2;
    a = peer_push(TLP_MWR, 13, 3);
    b = peer_push(TLP_MWR, 64, 4);
    wait_cycles(100);
    peer.honour_credits = 1'b1;
    wait_cycles(600);
    nak_seq = first_nak_since(nak_index);
    if (nak_seq != int'(a.seq))
      ref_fail($sformatf("NAK %0d after a TLP met the full buffer behind seq %0d, NAK %0d expected", nak_seq, a.seq, a.seq));
    rx_ready_mode = READY_ALWAYS;
    drain(20000.0);
    bounds_zero();
    bound(EV_OVERFLOW, 1, -1);
    bound(EV_DUP, 0, -1);
    bound(EV_OOO, 0, -1);
    check_counters("good TLP then a full buffer");

    // A good TLP fills the buffer and a short TLP right behind it is refused as it ends. The NAK names the
    // good TLP.
    fill_receive_buffer(LAST_TLP_ENTRIES);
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
    if (nak_seq != int'(a.seq))
      ref_fail($sformatf("NAK %0d after short seq %0d met the full buffer behind seq %0d, NAK %0d expected", nak_seq, b.seq,
                         a.seq, a.seq));
    rx_ready_mode = READY_ALWAYS;
    drain(20000.0);
    bounds_zero();
    bound(EV_OVERFLOW, 1, -1);
    bound(EV_DUP, 0, -1);
    bound(EV_OOO, 0, -1);
    check_counters("short TLP into a full buffer");

    // A good TLP, then one cut by a marker set within three cycles of its end. The NAK names the good TLP.
    nak_index = peer.dut_nak_log.size();
    peer.glue_next = 2;
    a = peer_push(TLP_CPLD, 9);
    b = peer_push(TLP_MWR, 30);
    b.cut_first = 1'b1;
    drain(10000.0);
    nak_seq = first_nak_since(nak_index);
    if (nak_seq != int'(a.seq))
      ref_fail($sformatf("NAK %0d after seq %0d was cut behind seq %0d, NAK %0d expected", nak_seq, b.seq, a.seq, a.seq));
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

    // TLPs cut before their first beat reached the sequence check.
    cut_before_first_beat();
    drain(10000.0);
    bounds_zero();
    bound(EV_FRAME, 16, 16);
    bound(EV_DUP, 0, -1);
    check_counters("TLPs cut after the header or the sequence dword");

    // Duplicate and out-of-order TLPs cut after the sequence check, alone and behind a lost TLP.
    cut_after_sequence_check();
    cut_behind_lost();
    drain(10000.0);
    bounds_zero();
    bound(EV_FRAME, 13, 13);
    bound(EV_DUP, 0, -1);
    bound(EV_OOO, 0, -1);
    check_counters("duplicate and out-of-order TLPs cut");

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

    // DLLP errors and a malformed TLP. Only the UpdateFC with the failed CRC is counted, since the reserved
    // type behind it has a good CRC.
    peer.inject_body.push_back(dllp_flow(1'b0, FC_P, 3, 4));
    peer.inject_bad_crc.push_back(1'b1);
    peer.inject_body.push_back(32'h3000_0000);
    peer.inject_bad_crc.push_back(1'b0);
    a = peer_push(TLP_CPLD, 12);
    a.body.push_back(32'h1234_5678);
    a.malformed = 1'b1;
    drain(10000.0);
    bounds_zero();
    bound(EV_DLLP, 1, 1);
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

  // REPLAY TIMER, BUFFER AND INDEX AT THEIR RESET VALUE AND SIZES
  // These phases, like the receive buffer's from reset, run with the workload's coarse steps to save
  // simulation time. One TLP without an ACK is replayed once the timer reaches its reset value, counted from
  // the TLP's start.
  task automatic replay_timer_at_reset();
    int first;
    longint gap;
    peer.withhold_acks = 1'b1;
    first = peer.start_seq.size();
    src_mode = SRC_MWR64;
    src_limit = src_accepted + 1;
    wait_starts(first + 1, 3000.0);
    wait_starts(first + 2, core_period * real'(REPLAY_TIMEOUT_DEFAULT + 400));
    if (peer.start_seq.size() >= first + 2) begin
      gap = peer.start_cycle[first + 1] - peer.start_cycle[first];
      $display("%0.3f ns replay %0d cycles after the TLP, REPLAY_TIMEOUT at its reset value %0d", $realtime, gap,
               REPLAY_TIMEOUT_DEFAULT);
      if (peer.start_seq[first + 1] != peer.start_seq[first] || gap < longint'(REPLAY_TIMEOUT_DEFAULT) ||
          gap > longint'(REPLAY_TIMEOUT_DEFAULT) + 40)
        ref_fail($sformatf("replay at the reset value of REPLAY_TIMEOUT:%s, %0d cycles apart", start_list(first), gap));
    end
    peer.withhold_acks = 1'b0;
    drain(10000.0);
    bounds_zero();
    bound(EV_REPLAY, 1, 1);
    bound(EV_REPLAY_TIMER, 1, 1);
    check_counters("replay timer at its reset value");
  endtask

  // Offers the TLPs of src_list. The block must number and send exactly count of them, and then hold the
  // next one back with tl_tx_ready low. The beats that the port's input queue takes beyond those TLPs are
  // reported.
  localparam int HELD_BACK_CYCLES = 200;

  task automatic expect_taken(int count, string label);
    int first;
    int beats;
    longint base;
    real start;
    beats = 0;
    for (int i = 0; i < count && i < src_list.size(); i++) beats += (src_list[i].body.size() + 1) / 2;
    first = peer.start_seq.size();
    base = src_beats;
    src_mode = SRC_LIST;
    start = $realtime;
    while (peer.start_seq.size() - first < count && $realtime - start < core_period * real'(40 * count + 500)) wait_cycles(4);
    wait_cycles(HELD_BACK_CYCLES);
    $display("%0.3f ns %s: %0d TLPs sent, tl_tx_ready %b, %0d beats taken beyond them", $realtime, label,
             peer.start_seq.size() - first, tl_tx_ready, src_beats - base - longint'(beats));
    if (peer.start_seq.size() - first != count || src_cur == null || tl_tx_ready !== 1'b0)
      ref_fail($sformatf("%s: %0d TLPs sent, %0d expected, and the next one held back", label, peer.start_seq.size() - first,
                         count));
  endtask

  // With ACKs withheld, 256-byte writes and one shorter write leave one word less than the room of a maximum
  // TLP, where the next TLP waits, and then exactly that room, where one more is still taken and fills the
  // buffer. A TLP takes one word of the replay buffer for each two dwords of header and payload. A NAK then
  // replays the full buffer, and the far end compares every TLP with the one first sent.
  task automatic replay_buffer_full();
    int full_tlps;
    int rest;
    int first;
    int taken;
    longint replayed;
    real start;
    full_tlps = (REPLAY_BUFFER_WORDS - REPLAY_TLP_WORDS_MAX) / REPLAY_TLP_WORDS_MAX;
    rest = REPLAY_BUFFER_WORDS - REPLAY_TLP_WORDS_MAX - full_tlps * REPLAY_TLP_WORDS_MAX;
    reg_write(REG_REPLAY_TIMEOUT, 32'd60000);
    for (int free_words = REPLAY_TLP_WORDS_MAX - 1; free_words <= REPLAY_TLP_WORDS_MAX; free_words++) begin
      peer.withhold_acks = 1'b1;
      first = peer.start_seq.size();
      taken = full_tlps + 1 + int'(free_words == REPLAY_TLP_WORDS_MAX);
      for (int i = 0; i < full_tlps; i++) src_list.push_back(make_tlp(rng, TLP_MWR, 64, src_next_id + i, 4));
      src_list.push_back(make_tlp(rng, TLP_MWR, 2 * (rest + REPLAY_TLP_WORDS_MAX - free_words) - 4, src_next_id + full_tlps, 4));
      for (int i = 0; i < 2; i++) src_list.push_back(make_tlp(rng, TLP_MWR, 64, src_next_id + full_tlps + 1 + i, 4));
      src_next_id += full_tlps + 3;
      expect_taken(taken, $sformatf("replay buffer with %0d words free", free_words));
      if (free_words == REPLAY_TLP_WORDS_MAX) begin
        wait_starts(first + taken, 2000.0);
        replayed = peer.dut_tlps_dup;
        peer.nak_ready = 1'b1;
        peer.nak_ready_seq = 12'(peer.start_seq[first] - 1);
        start = $realtime;
        while (peer.dut_tlps_dup - replayed < taken && $realtime - start < core_period * real'(40 * taken + 500)) wait_cycles(8);
        $display("%0.3f ns NAK with the replay buffer full: %0d of %0d TLPs replayed", $realtime, peer.dut_tlps_dup - replayed, taken);
        if (peer.dut_tlps_dup - replayed != taken)
          ref_fail($sformatf("NAK with the replay buffer full replayed %0d of %0d TLPs", peer.dut_tlps_dup - replayed, taken));
      end
      peer.withhold_acks = 1'b0;
      peer.acknowledge_all($realtime);
      drain(10000.0);
      src_list.delete();
    end
    bounds_zero();
    bound(EV_NAK_RECEIVED, 1, 1);
    bound(EV_REPLAY, 1, 1);
    check_counters("replay buffer full");
  endtask

  // Memory writes of several payload sizes with 3- and 4-dword headers, and reads (payload 0). They take 2
  // to 34 words of the replay buffer, 15.4 on average, so a full buffer leaves about half the index free.
  localparam int MIXED_SHAPES = 10;
  localparam int MIXED_HEADER [MIXED_SHAPES] = '{3, 3, 4, 3, 4, 4, 3, 4, 3, 4};
  localparam int MIXED_PAYLOAD [MIXED_SHAPES] = '{1, 0, 16, 29, 0, 47, 64, 8, 40, 63};

  function automatic int mixed_words(int shape);
    return (MIXED_HEADER[shape] + MIXED_PAYLOAD[shape] + 1) / 2;
  endfunction

  // Queues TLPs of the mixed shapes, from first_shape on, that take exactly words words of the replay buffer
  // (at least a maximum TLP's), and returns their number. Two writes sized to the remainder close the list,
  // since no TLP takes fewer than two words.
  function automatic int queue_mixed(int words, int first_shape);
    int left;
    int shape;
    int count;
    int tail;
    left = words;
    shape = first_shape;
    count = 0;
    while (left - mixed_words(shape) >= REPLAY_TLP_WORDS_MAX) begin
      src_list.push_back(make_tlp(rng, MIXED_PAYLOAD[shape] == 0 ? TLP_MRD : TLP_MWR, MIXED_PAYLOAD[shape],
                                  src_next_id + count, MIXED_HEADER[shape]));
      left -= mixed_words(shape);
      shape = (shape + 1) % MIXED_SHAPES;
      count++;
    end
    tail = left / 2;
    src_list.push_back(make_tlp(rng, TLP_MWR, 2 * tail - 3, src_next_id + count, 3));
    src_list.push_back(make_tlp(rng, TLP_MWR, 2 * (left - tail) - 4, src_next_id + count + 1, 4));
    count += 2;
    src_next_id += count;
    return count;
  endfunction

  // With ACKs withheld, mixed sizes leave exactly the room of a maximum TLP, and two maximum TLPs follow. The
  // first fills the buffer and the second must wait. The index keeps free entries, so only the buffer holds
  // it back.
  task automatic fill_mixed(int first_shape, string label, output int taken);
    peer.withhold_acks = 1'b1;
    taken = queue_mixed(REPLAY_BUFFER_WORDS - REPLAY_TLP_WORDS_MAX, first_shape) + 1;
    if (taken >= REPLAY_INDEX_ENTRIES) ref_fail($sformatf("%s: %0d TLPs also fill the replay index", label, taken));
    for (int i = 0; i < 2; i++) src_list.push_back(make_tlp(rng, TLP_MWR, 2 * REPLAY_TLP_WORDS_MAX - 4, src_next_id + i, 4));
    src_next_id += 2;
    expect_taken(taken, label);
  endtask

  // The taken TLPs held since start first must each be replayed once, in order, within limit cycles. The
  // far end compares every replayed TLP with the one first sent, and the buffer is still full after the
  // replay, so the next TLP still waits. An ACK of the newest then frees room, and it must go out.
  task automatic expect_full_replay(int first, int taken, int limit, string label);
    int s0;
    bit ordered;
    s0 = peer.start_seq[first];
    wait_starts(first + 2 * taken, core_period * real'(limit));
    wait_cycles(HELD_BACK_CYCLES);
    ordered = peer.start_seq.size() == first + 2 * taken;
    for (int i = 0; i < 2 * taken && first + i < peer.start_seq.size(); i++)
      if (peer.start_seq[first + i] != (s0 + i % taken) % 4096) ordered = 1'b0;
    $display("%0.3f ns %s: %0d starts for %0d TLPs held, %0s, tl_tx_ready %b", $realtime, label,
             peer.start_seq.size() - first, taken, ordered ? "each replayed once in order" : "out of order", tl_tx_ready);
    if (!ordered) ref_fail($sformatf("%s: %0d TLPs held, starts since the first:%s", label, taken, start_list(first)));
    if (src_cur == null || tl_tx_ready !== 1'b0)
      ref_fail($sformatf("%s: the next TLP was taken while the replay buffer was full", label));
    peer.withhold_acks = 1'b0;
    peer.acknowledge_all($realtime);
    wait_starts(first + 2 * taken + 1, 2000.0);
    if (peer.start_seq.size() > first + 2 * taken && peer.start_seq[first + 2 * taken] != (s0 + taken) % 4096)
      ref_fail($sformatf("%s: seq %0d after the ACK, %0d expected", label, peer.start_seq[first + 2 * taken],
                         (s0 + taken) % 4096));
    drain(10000.0);
    src_list.delete();
  endtask

  // A NAK replays a buffer filled by mixed sizes.
  task automatic replay_buffer_mixed();
    int first;
    int taken;
    reg_write(REG_REPLAY_TIMEOUT, 32'd60000);
    first = peer.start_seq.size();
    fill_mixed(0, "replay buffer full of mixed sizes", taken);
    peer.nak_ready = 1'b1;
    peer.nak_ready_seq = 12'(peer.start_seq[first] - 1);
    expect_full_replay(first, taken, 40 * taken + 500, "NAK with the replay buffer full of mixed sizes");
    bounds_zero();
    bound(EV_NAK_RECEIVED, 1, 1);
    bound(EV_REPLAY, 1, 1);
    check_counters("replay buffer full of mixed sizes");
  endtask

  // The replay timer expires with the buffer full. It is set beyond the time the fill and the check of the
  // waiting TLP take, which is about one cycle a word. The timer starts at the first TLP's last word, so the
  // replay's delay from that TLP's start may exceed REPLAY_TIMEOUT by its words as well as the pipeline's.
  task automatic replay_timer_buffer_full();
    int first;
    int taken;
    int timeout;
    longint gap;
    timeout = 2 * REPLAY_BUFFER_WORDS + HELD_BACK_CYCLES;
    reg_write(REG_REPLAY_TIMEOUT, 32'(timeout));
    first = peer.start_seq.size();
    fill_mixed(MIXED_SHAPES / 2, "replay buffer full ahead of the replay timer", taken);
    expect_full_replay(first, taken, timeout + 40 * taken + 500, "replay timer with the replay buffer full");
    if (peer.start_seq.size() > first + taken) begin
      gap = peer.start_cycle[first + taken] - peer.start_cycle[first];
      $display("%0.3f ns replay timer with the replay buffer full: replay %0d cycles after the first TLP, REPLAY_TIMEOUT %0d",
               $realtime, gap, timeout);
      if (gap < longint'(timeout) || gap > longint'(timeout + mixed_words(MIXED_SHAPES / 2)) + 40)
        ref_fail($sformatf("replay timer with the replay buffer full: replay %0d cycles after the first TLP, REPLAY_TIMEOUT %0d",
                           gap, timeout));
    end
    bounds_zero();
    bound(EV_REPLAY, 1, 1);
    bound(EV_REPLAY_TIMER, 1, 1);
    check_counters("replay timer with the replay buffer full");
  endtask

  // Short TLPs fill the index, and the next one waits. The replay timer still runs and replays them all.
  // One ACK of the newest then purges them all, so the index takes exactly as many again. One NAK replays
  // all of those in order, and new TLPs follow only once an ACK frees the index. Each replayed TLP is
  // compared with the one first sent. The first TLPs take two words of the replay buffer and the next ones
  // three, so each index entry is replayed from two start addresses and with two word counts.
  task automatic replay_index_full();
    int first;
    int s0;
    int timeout;
    int offset;
    longint gap;
    bit ordered;
    timeout = 4 * REPLAY_INDEX_ENTRIES + 400;
    reg_write(REG_REPLAY_TIMEOUT, 32'(timeout));
    peer.withhold_acks = 1'b1;
    for (int i = 0; i < 2 * REPLAY_INDEX_ENTRIES + 8; i++) begin
      if (i < REPLAY_INDEX_ENTRIES) src_list.push_back(make_tlp(rng, TLP_MRD, 0, src_next_id + i, 3));
      else src_list.push_back(make_tlp(rng, TLP_MWR, 3, src_next_id + i, 3));
    end
    src_next_id += 2 * REPLAY_INDEX_ENTRIES + 8;
    first = peer.start_seq.size();
    expect_taken(REPLAY_INDEX_ENTRIES, "replay index full");
    s0 = peer.start_seq[first];
    wait_starts(first + 2 * REPLAY_INDEX_ENTRIES, core_period * real'(timeout + 6 * REPLAY_INDEX_ENTRIES));
    reg_write(REG_REPLAY_TIMEOUT, 32'd60000);
    if (peer.start_seq.size() > first + REPLAY_INDEX_ENTRIES) begin
      gap = peer.start_cycle[first + REPLAY_INDEX_ENTRIES] - peer.start_cycle[first];
      $display("%0.3f ns replay timer with the index full: replay %0d cycles after the first TLP, REPLAY_TIMEOUT %0d",
               $realtime, gap, timeout);
      if (gap < longint'(timeout) || gap > longint'(timeout) + 40)
        ref_fail($sformatf("replay timer with the index full: replay %0d cycles after the first TLP, REPLAY_TIMEOUT %0d", gap,
                           timeout));
    end
    peer.inject_body.push_back(dllp_acknak(1'b0, 12'(s0 + REPLAY_INDEX_ENTRIES - 1)));
    peer.inject_bad_crc.push_back(1'b0);
    expect_taken(REPLAY_INDEX_ENTRIES, "replay index after one ACK of every TLP held");
    peer.nak_ready = 1'b1;
    peer.nak_ready_seq = 12'(s0 + REPLAY_INDEX_ENTRIES - 1);
    wait_starts(first + 4 * REPLAY_INDEX_ENTRIES, 5000.0);
    wait_cycles(HELD_BACK_CYCLES);
    peer.withhold_acks = 1'b0;
    peer.acknowledge_all($realtime);
    wait_starts(first + 4 * REPLAY_INDEX_ENTRIES + 1, 2000.0);

    // Sequence numbers of the starts: the first TLPs, their timer replay, the next TLPs, their NAK replay,
    // and new TLPs.
    ordered = peer.start_seq.size() > first + 4 * REPLAY_INDEX_ENTRIES;
    for (int i = 0; first + i < peer.start_seq.size(); i++) begin
      if (i < REPLAY_INDEX_ENTRIES) offset = i;
      else if (i < 3 * REPLAY_INDEX_ENTRIES) offset = i - REPLAY_INDEX_ENTRIES;
      else offset = i - 2 * REPLAY_INDEX_ENTRIES;
      if (peer.start_seq[first + i] != (s0 + offset) % 4096) ordered = 1'b0;
    end
    $display("%0.3f ns %0d TLPs held: %0d starts since the first of them, %0s", $realtime, REPLAY_INDEX_ENTRIES,
             peer.start_seq.size() - first, ordered ? "each round replayed once in order, then new TLPs" : "out of order");
    if (!ordered)
      ref_fail($sformatf("%0d TLPs held, starts since the first:%s", REPLAY_INDEX_ENTRIES, start_list(first)));
    drain(10000.0);
    src_list.delete();
    bounds_zero();
    bound(EV_NAK_RECEIVED, 1, 1);
    bound(EV_REPLAY, 2, 2);
    bound(EV_REPLAY_TIMER, 1, 1);
    check_counters("replay index full");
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
    if (size_checks) watchdog_ns += 30000.0;
    start_clocks();
    bring_up();
    peer.start_log_on = 1'b1;
    if (size_checks) begin
      coarse_steps = 1'b1;
      replay_timer_at_reset();
      replay_buffer_full();
      replay_buffer_mixed();
      replay_timer_buffer_full();
      replay_index_full();
      coarse_steps = 1'b0;
    end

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

  // DLLPS THAT THE BLOCK MUST DROP
  // Rounds 0 to 3 carry reserved types with type bit 2 set, rounds 4 to 7 other reserved types. Rounds 8 to 11
  // carry an ACK, NAK or UpdateFC whose type bit 2 (body bit 26) flipped after its CRC was made, so only the
  // CRC tells it from a DLLP that acts. Every valid type has that bit at 0.
  localparam logic [7:0] RESERVED_TYPES [24] = '{
    8'h04, 8'h84, 8'h14, 8'h44, 8'h94, 8'hA4, 8'h54, 8'h64, 8'h0C, 8'h1C, 8'h8C, 8'hFC,
    8'h01, 8'h20, 8'h30, 8'h02, 8'h70, 8'h48, 8'h08, 8'hB0, 8'hC0, 8'h11, 8'hE0, 8'hF0};

  // CRC and body. The fields name the newest TLP of the block and more posted headers than the far end has
  // granted, so the DLLP would show if it were taken as an ACK, NAK or flow-control DLLP.
  function automatic logic [47:0] dropped_dllp(int round, int index);
    logic [7:0] kind;
    logic [31:0] body;
    logic [11:0] newest;
    int header;
    newest = peer.rcv_next - 12'd1;
    header = (peer.peer_alloc_hdr[FC_P] + 4) & 255;
    if (round >= 8) begin
      case ((index + round) % 3)
        0: body = dllp_flow(1'b0, FC_P, header, 0);
        1: body = dllp_acknak(1'b0, newest);
        default: body = dllp_acknak(1'b1, newest);
      endcase
      return {dllp_crc(body), body ^ 32'h0400_0000};
    end
    kind = RESERVED_TYPES[index];
    if (kind[7:5] == 3'd0) body = {kind, 12'd0, newest};
    else body = {kind, 8'(header), 16'd0};
    return {dllp_crc(body), body};
  endfunction

  // One more posted header from the far end.
  function automatic logic [47:0] posted_grant();
    logic [31:0] body;
    peer.peer_alloc_hdr[FC_P]++;
    peer.peer_sent_hdr[FC_P] = peer.peer_alloc_hdr[FC_P];
    body = dllp_flow(1'b0, FC_P, peer.peer_alloc_hdr[FC_P] & 255, 0);
    return {dllp_crc(body), body};
  endfunction

  function automatic void send_dllps(logic [47:0] first, logic [47:0] second, int count);
    peer.exact_dllp.push_back(first);
    if (count == 2) peer.exact_dllp.push_back(second);
    peer.exact_count.push_back(count);
  endfunction

  task automatic wait_posted(longint target, string label);
    real start;
    start = $realtime;
    while (peer.dut_new_by_class[FC_P] < target && $realtime - start < 2000.0) wait_cycles(4);
    wait_cycles(24);
    if (peer.dut_new_by_class[FC_P] != target)
      ref_fail($sformatf("%s: %0d posted TLPs sent, %0d granted", label, peer.dut_new_by_class[FC_P], target));
  endtask

  // ACK AND NAK BESIDE RESERVED TYPES, RESERVED BODY BITS
  // Each round holds four TLPs and sends one ACK or NAK naming the second, first or second in a frame
  // beside a reserved type with a good CRC, or alone with reserved bits 23:12 set. The reserved types are
  // those of an ACK, UpdateFC P, NAK and InitFC P with type bit 2 set, and each names the newest TLP, so it
  // would purge all four if it were taken as an ACK. A taken ACK leaves the last two
  // held, and a NAK older than every held TLP then replays exactly those. A taken NAK replays them itself.
  task automatic acknak_beside_reserved();
    logic [31:0] body;
    logic [31:0] reserved;
    logic [47:0] acknak;
    logic [47:0] other;
    logic [7:0] kind;
    string label;
    int first;
    int s0;
    bit nak;
    real start;
    reg_write(REG_REPLAY_TIMEOUT, 32'd60000);
    peer.start_log_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      nak = round % 2 == 1;
      peer.withhold_acks = 1'b1;
      first = peer.start_seq.size();
      src_mode = SRC_MWR64;
      src_limit = src_accepted + 4;
      wait_starts(first + 4, 3000.0);
      wait_cycles(50);
      s0 = peer.start_seq[first];
      body = dllp_acknak(nak, 12'(s0 + 1));
      if (round >= 4) body[23:12] = 12'(rng.range(1, 4095));
      acknak = {dllp_crc(body), body};
      kind = RESERVED_TYPES[round];
      reserved = {kind, 12'(rng.next32()), 12'(s0 + 3)};
      other = {dllp_crc(reserved), reserved};
      case (round)
        0, 3: send_dllps(other, acknak, 2);
        1, 2: send_dllps(acknak, other, 2);
        default: send_dllps(acknak, 48'd0, 1);
      endcase
      label = $sformatf("%s naming seq %0d", nak ? "NAK" : "ACK", (s0 + 1) % 4096);
      if (round >= 4) label = {label, $sformatf(" with reserved bits %03h", body[23:12])};
      else if (round == 0 || round == 3) label = {label, $sformatf(" after reserved type %02h", kind)};
      else label = {label, $sformatf(" before reserved type %02h", kind)};
      wait_cycles(150);
      if (!nak) begin
        peer.nak_ready = 1'b1;
        peer.nak_ready_seq = 12'(s0 - 1);
      end
      start = $realtime;
      while (count_starts(first + 4, (s0 + 3) % 4096) == 0 && $realtime - start < 2000.0) wait_cycles(2);
      wait_cycles(100);
      if (peer.start_seq.size() != first + 6 || peer.start_seq[first + 4] != (s0 + 2) % 4096 ||
          peer.start_seq[first + 5] != (s0 + 3) % 4096)
        ref_fail($sformatf("%s: starts%s, the last two of seq %0d to %0d replayed once expected", label,
                           start_list(first), s0, (s0 + 3) % 4096));
      peer.withhold_acks = 1'b0;
      drain(10000.0);
    end
    peer.start_log_on = 1'b0;
    bounds_zero();
    bound(EV_NAK_RECEIVED, 6, 6);
    bound(EV_REPLAY, 6, 6);
    check_counters("ACK and NAK beside reserved types and with reserved bits");
  endtask

  // UpdateFCs with reserved bits 15:12 set, alone and on either side of a reserved type, each granting one
  // more posted header.
  task automatic updatefc_reserved_bits();
    logic [47:0] grant;
    logic [47:0] other;
    logic [31:0] body;
    longint granted;
    peer.hold_release[FC_P] = 1'b1;
    granted = peer.dut_new_by_class[FC_P] + peer.peer_alloc_hdr[FC_P] - peer.dut_cons_hdr[FC_P];
    for (longint i = peer.dut_new_by_class[FC_P]; i < granted + 8; i++) begin
      src_list.push_back(make_tlp(rng, TLP_MWR, 1, src_next_id, 3));
      src_next_id++;
    end
    src_mode = SRC_LIST;
    wait_posted(granted, "posted headers left before the UpdateFCs with reserved bits");
    for (int k = 0; k < 4; k++) begin
      grant = posted_grant();
      body = grant[31:0];
      body[15:12] = 4'(rng.range(1, 15));
      grant = {dllp_crc(body), body};
      body = {RESERVED_TYPES[rng.range(0, 23)], 8'((peer.peer_alloc_hdr[FC_P] + 4) & 255), 16'd0};
      other = {dllp_crc(body), body};
      case (k)
        1: send_dllps(grant, other, 2);
        2: send_dllps(other, grant, 2);
        default: send_dllps(grant, 48'd0, 1);
      endcase
      granted++;
      wait_posted(granted, $sformatf("UpdateFC with reserved bits %0h", grant[15:12]));
    end
    peer.hold_release[FC_P] = 1'b0;
    drain(10000.0);
    src_list.delete();
    expect_counters_zero("UpdateFC with reserved bits");
  endtask

  // InitFCs with reserved bits 15:12 set bring the link up with their credits: two non-posted headers,
  // which are never returned, and infinite credit of the other types.
  task automatic initfc_reserved_bits();
    longint reads;
    for (int c = 0; c < 3; c++) begin
      peer.adv_hdr[c] = 0;
      peer.adv_data[c] = 0;
    end
    peer.adv_hdr[FC_NP] = 2;
    peer.hold_release[FC_NP] = 1'b1;
    peer.initfc_reserved = 4'(rng.range(1, 15));
    pulse_reset(RST_CORE, reset_min_ns(RST_CORE));
    wait_link(20000.0);
    src_typed_percent = '{0, 100, 0};
    src_mode = SRC_TYPED;
    src_follow_flags = 1'b1;
    reads = peer.dut_new_by_class[FC_NP];
    wait_cycles(40);
    src_typed_percent = '{40, 20, 40};
    wait_cycles(1000);
    if (peer.dut_new_by_class[FC_NP] - reads != 2)
      ref_fail($sformatf("%0d reads sent on 2 credits of InitFCs with reserved bits %0h", peer.dut_new_by_class[FC_NP] - reads,
                         peer.initfc_reserved));
    if (tl_tx_credit_np !== 1'b0 || tl_tx_credit_p !== 1'b1 || tl_tx_credit_cpl !== 1'b1)
      ref_fail($sformatf("credit flags p %b np %b cpl %b after InitFCs with reserved bits, 1 0 1 expected", tl_tx_credit_p,
                         tl_tx_credit_np, tl_tx_credit_cpl));
    peer.hold_release[FC_NP] = 1'b0;
    peer.initfc_reserved = 4'd0;
    drain(10000.0);
    src_follow_flags = 1'b0;
    expect_counters_zero("InitFC with reserved bits");
  endtask

  // An AtomicOp request with a 4-dword header: a FetchAdd of one or two payload dwords, or a CAS of four.
  function automatic tlp_item make_atomic(int payload);
    tlp_item item;
    item = new();
    item.id = src_next_id;
    src_next_id++;
    item.body.push_back({3'b011, payload == 4 ? 5'b01110 : 5'b01100, 14'd0, 10'(payload)});
    repeat (3 + payload) item.body.push_back(rng.next32());
    item.classify();
    return item;
  endfunction

  // NON-POSTED CREDITS OF A PEER LIKE THIS BLOCK
  // The far end starts with headers and data credits of its own non-posted type and infinite credit of
  // the other types, and returns no credit until told. Every flag must be high once the InitFCs are in.
  localparam int NP_FLAG_CYCLES = 200;

  task automatic nonposted_link_start(int headers, int data_credits);
    for (int c = 0; c < 3; c++) begin
      peer.adv_hdr[c] = 0;
      peer.adv_data[c] = 0;
    end
    peer.adv_hdr[FC_NP] = headers;
    peer.adv_data[FC_NP] = data_credits;
    peer.hold_release[FC_NP] = 1'b1;
    pulse_reset(RST_CORE, reset_min_ns(RST_CORE));
    wait_link(20000.0);
    wait_cycles(4);
    if (tl_tx_credit_np !== 1'b1 || tl_tx_credit_p !== 1'b1 || tl_tx_credit_cpl !== 1'b1)
      ref_fail($sformatf("credit flags p %b np %b cpl %b with non-posted credits of %0d headers and %0d data, 1 1 1 expected",
                         tl_tx_credit_p, tl_tx_credit_np, tl_tx_credit_cpl, headers, data_credits));
    src_follow_flags = 1'b1;
    src_mode = SRC_LIST;
  endtask

  // The queued TLPs, offered only on the flag, must leave until count have gone and then find the flag low,
  // with two still queued and none waiting at the gate. Returned credit then lets the rest go.
  task automatic nonposted_expect_sent(longint sent, int count, string label);
    longint start;
    wait_cycles(400);
    if (peer.dut_new_by_class[FC_NP] - sent != count || src_list.size() != 2 || src_cur != null || tl_tx_credit_np !== 1'b0)
      ref_fail($sformatf("%s: %0d non-posted TLPs sent, %0d expected, %0d offered TLPs left, %0s waiting at the gate, flag %b",
                         label, peer.dut_new_by_class[FC_NP] - sent, count, src_list.size(), src_cur == null ? "none" : "one",
                         tl_tx_credit_np));
    peer.hold_release[FC_NP] = 1'b0;
    start = cycle;
    while (src_list.size() > 0 && cycle - start < 2000) wait_cycles(4);
    if (src_list.size() > 0) ref_fail($sformatf("%s: non-posted TLPs do not resume once credit returns", label));
    drain(10000.0);
    src_follow_flags = 1'b0;
    src_list.delete();
  endtask

  // With this block's own non-posted credits, a memory read offered on tl_tx_credit_np must go out. Reads
  // and atomics of at most four payload dwords then use every header. With half as many data credits as
  // headers, atomics use every data credit.
  task automatic nonposted_own_credits();
    longint sent;
    longint start;
    int headers;
    int data_credits;
    headers = DUT_ADV_HDR[FC_NP];
    data_credits = DUT_ADV_DATA[FC_NP];
    nonposted_link_start(headers, data_credits);
    sent = peer.dut_new_by_class[FC_NP];
    src_list.push_back(make_tlp(rng, TLP_MRD, 0, src_next_id, 3));
    src_next_id++;
    start = cycle;
    while (peer.dut_new_by_class[FC_NP] == sent && cycle - start < NP_FLAG_CYCLES) wait_cycles(1);
    if (peer.dut_new_by_class[FC_NP] == sent)
      ref_fail($sformatf("memory read on tl_tx_credit_np not sent within %0d cycles, flag %b", NP_FLAG_CYCLES, tl_tx_credit_np));
    else
      $display("%0.3f ns non-posted credits of %0d headers and %0d data: memory read sent %0d cycles after its offer", $realtime,
               headers, data_credits, cycle - start);
    for (int i = 0; i < headers + 1; i++) begin
      case (i % 4)
        0: src_list.push_back(make_atomic(4));
        1: src_list.push_back(make_atomic(1 + (i / 4) % 2));
        default: begin
          src_list.push_back(make_tlp(rng, TLP_MRD, 0, src_next_id, 3 + i % 2));
          src_next_id++;
        end
      endcase
    end
    nonposted_expect_sent(sent, headers, $sformatf("%0d non-posted headers and %0d data credits", headers, data_credits));
    expect_counters_zero("non-posted credits as this block advertises them");

    data_credits = DUT_ADV_DATA[FC_NP] / 2;
    nonposted_link_start(headers, data_credits);
    sent = peer.dut_new_by_class[FC_NP];
    for (int i = 0; i < data_credits + 2; i++) src_list.push_back(make_atomic(i % 3 == 2 ? 4 : 1 + i % 3));
    nonposted_expect_sent(sent, data_credits, $sformatf("%0d non-posted headers and %0d data credits", headers, data_credits));
    peer.adv_hdr[FC_NP] = 0;
    peer.adv_data[FC_NP] = 0;
    expect_counters_zero("non-posted data credits below the headers");
  endtask

  // FRAMING, LANES, ROUTER PORT AND CREDIT FLAGS
  task automatic test_framing();
    logic [31:0] status;
    logic [47:0] odd_dllp [3];
    logic [11:0] first_seq;
    longint granted;
    longint replayed;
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
    // must all leave the limits alone, and none of them is counted.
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
    expect_counters_zero("credits returned by UpdateFC");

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

    // Reserved types and type bit errors, alone and on either side of an UpdateFC that grants one posted
    // header. The far end sends no other DLLP meanwhile, so each round moves the three positions five DLLPs
    // on, and four rounds of a kind put each position at every DLLP count modulo 4. In even rounds the single
    // frame goes first, so the pair behind it starts in a high dword. ACKs are withheld, so the closing NAK
    // must replay every TLP of the rounds. The reserved types have good CRCs and are discarded uncounted, so
    // counter 9 is read after round 7 and must still be 0. The type bit errors fail their CRCs and are
    // counted once each.
    peer.hold_release[FC_P] = 1'b1;
    granted = peer.dut_new_by_class[FC_P] + peer.peer_alloc_hdr[FC_P] - peer.dut_cons_hdr[FC_P];
    for (longint i = peer.dut_new_by_class[FC_P]; i < granted + 32; i++) begin
      src_list.push_back(make_tlp(rng, TLP_MWR, 1, src_next_id, 3));
      src_next_id++;
    end
    src_mode = SRC_LIST;
    wait_posted(granted, "posted headers left before the rounds");
    start = $realtime;
    while (!peer.block_acknowledged() && $realtime - start < 2000.0) wait_cycles(16);
    reg_write(REG_REPLAY_TIMEOUT, 32'd60000);
    peer.withhold_acks = 1'b1;
    first_seq = peer.rcv_next;
    for (int round = 0; round < 12; round++) begin
      if (round == 8) expect_counters_zero("reserved DLLP types with good CRCs");
      for (int k = 0; k < 3; k++) odd_dllp[k] = dropped_dllp(round, 3 * (round % 8) + k);
      if (round % 2 == 0) begin
        send_dllps(odd_dllp[0], 48'd0, 1);
        send_dllps(odd_dllp[1], posted_grant(), 2);
      end else begin
        send_dllps(odd_dllp[1], posted_grant(), 2);
        send_dllps(odd_dllp[0], 48'd0, 1);
      end
      granted++;
      wait_posted(granted, $sformatf("round %0d, UpdateFC second", round));
      send_dllps(posted_grant(), odd_dllp[2], 2);
      granted++;
      wait_posted(granted, $sformatf("round %0d, UpdateFC first", round));
    end
    replayed = peer.dut_tlps_dup;
    peer.nak_ready = 1'b1;
    peer.nak_ready_seq = first_seq - 12'd1;
    start = $realtime;
    while (peer.dut_tlps_dup - replayed < 24 && $realtime - start < 3000.0) wait_cycles(8);
    wait_cycles(100);
    replayed = peer.dut_tlps_dup - replayed;
    if (replayed != 24) ref_fail($sformatf("NAK replayed %0d of the 24 TLPs sent since the ACKs stopped", replayed));
    peer.withhold_acks = 1'b0;
    peer.hold_release[FC_P] = 1'b0;
    drain(10000.0);
    src_list.delete();
    bounds_zero();
    bound(EV_DLLP, 12, 12);
    bound(EV_NAK_RECEIVED, 1, 1);
    bound(EV_REPLAY, 1, 1);
    check_counters("reserved DLLP types and type bit errors");
    acknak_beside_reserved();
    updatefc_reserved_bits();
    initfc_reserved_bits();
    nonposted_own_credits();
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
      skip_before_reset(kinds[k]);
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
      skip_after_reset(kinds[k]);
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

  // SKIP-WORD COUNTERS ACROSS A RESET
  // Ahead of the reset the counters are cleared, the lanes repeat a skip word in each of 100 cycles, and
  // then both lanes are boosted, so every counter holds a count that the bench bounds. A lane keeps its
  // boost through a lane or bus reset, and the reads after the reset find the counts kept and grown. A
  // core reset clears all four; the lanes are back at their rate before it, so none can count again
  // before the reads.
  localparam int SKIP_REPEAT_CYCLES = 100;

  longint skip_clear_cycle;
  longint skip_clear_sent [2];
  longint boost_cycle;
  longint boost_edges [2];

  task automatic skip_before_reset(int which);
    int drops;
    int repeats;
    for (int lane = 0; lane < 2; lane++) begin
      skip_clear_sent[lane] = skips_sent_before(lane, SKIP_COUNT_LAG);
      skip_read(lane, drops, repeats);
    end
    skip_clear_cycle = cycle;
    lanes_stop();
    wait_cycles(SKIP_REPEAT_CYCLES);
    lanes_start();
    for (int lane = 0; lane < 2; lane++) begin
      lane_boost(lane, 1'b1);
      boost_edges[lane] = rx_edges[lane];
    end
    boost_cycle = cycle;
    wait_cycles(200);
    if (which & RST_CORE) begin
      lane_boost(0, 1'b0);
      lane_boost(1, 1'b0);
    end
  endtask

  task automatic skip_after_reset(int which);
    int drops;
    int repeats;
    longint least;
    longint sent;
    for (int lane = 0; lane < 2; lane++) begin
      // Drops of a lane in reset count up to its reset's fall; the other lane's go on being counted.
      if (which & (lane == 0 ? RST_RX0 : RST_RX1)) least = (fall_edges[lane] - boost_edges[lane]) - (fall_cycle - boost_cycle) - 16;
      else least = (rx_edges[lane] - boost_edges[lane]) - (cycle - boost_cycle) - 16;
      skip_read(lane, drops, repeats);
      sent = skips_sent[lane] - skip_clear_sent[lane];
      $display("%0.3f ns lane %0d after reset %0d: %0d skip words dropped and %0d repeated", $realtime, lane, which, drops,
               repeats);
      if (which & RST_CORE) begin
        if (drops != 0 || repeats != 0)
          ref_fail($sformatf("lane %0d counts %0d drops and %0d repeats after a core reset, 0 expected", lane, drops, repeats));
      end else begin
        if (drops < least || drops > sent)
          ref_fail($sformatf("lane %0d counts %0d drops after reset %0d, %0d to %0d expected", lane, drops, which, least, sent));
        if (repeats < SKIP_REPEAT_CYCLES || longint'(repeats) > cycle - skip_clear_cycle)
          ref_fail($sformatf("lane %0d counts %0d repeats after reset %0d, %0d to %0d expected", lane, repeats, which,
                             SKIP_REPEAT_CYCLES, cycle - skip_clear_cycle));
      end
      lane_boost(lane, 1'b0);
    end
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
    foreach (kinds[k]) skip_reset_reads(kinds[k]);
    wait_link(20000.0);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1234);
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1234);
  endtask

  // A read of SKIP_DROP0 at every fifth step of the reset, with lane 0 boosted since the clear before it,
  // and SKIP_DROP0 read once more as the first access after the reset. The two reads hold every drop since
  // the clear, and no more than the skip words sent from SKIP_COUNT_LAG cycles before it, except where the
  // reset clears or loses them:
  // a core reset leaves 0 for the first access, since lane 0 runs at its rate again before it, and a read
  // that hresetn aborts may have cleared the counter without returning the count.
  localparam int SKIP_BOOST_CYCLES = 60;

  task automatic skip_reset_reads(int which);
    real step_ns;
    int steps;
    logic [31:0] interrupted;
    logic [31:0] after;
    int resp;
    int resp_after;
    longint clear_edges;
    longint clear_cycle;
    longint clear_sent;
    longint least;
    longint sent;
    string outcomes;
    outcomes = "";
    step_ns = (which & (RST_CORE | RST_H)) ? core_period : HCLK_NS;
    steps = int'(30.0 / step_ns);
    for (int i = 0; i < steps; i += 5) begin
      lane_boost(0, 1'b1);
      clear_sent = skips_sent_before(0, SKIP_COUNT_LAG);
      reg_read(REG_SKIP_DROP, after);
      clear_edges = rx_edges[0];
      clear_cycle = cycle;
      wait_cycles(SKIP_BOOST_CYCLES);
      if (which & RST_CORE) lane_boost(0, 1'b0);
      fork
        ahb_access(1'b0, REG_SKIP_DROP, 32'd0, 3'd2, interrupted, resp);
        begin
          @(negedge hclk);
          #(real'(i) * step_ns + 0.05 + 0.1 * real'(i % 6));
          pulse_reset(which, reset_min_ns(which));
        end
      join
      if (which & RST_RX0) least = (fall_edges[0] - clear_edges) - (fall_cycle - clear_cycle) - 16;
      else least = (rx_edges[0] - clear_edges) - (cycle - clear_cycle) - 16;
      ahb_access(1'b0, REG_SKIP_DROP, 32'd0, 3'd2, after, resp_after);
      sent = skips_sent[0] - clear_sent;
      lane_boost(0, 1'b0);
      if (resp == RESP_HANG || resp_after != RESP_OKAY) begin
        ref_fail($sformatf("SKIP_DROP0 read with reset %0d at step %0d answers %0d, then %0d", which, i, resp, resp_after));
        continue;
      end
      if (!(which & (RST_CORE | RST_H)) && resp != RESP_OKAY)
        ref_fail($sformatf("lane reset %0d breaks a read of SKIP_DROP0 (response %0d)", which, resp));
      outcomes = {outcomes, $sformatf(" %0d:%0d/%0d", resp, resp == RESP_OKAY ? interrupted : 0, after)};
      if (resp != RESP_OKAY) interrupted = 32'd0;
      if (which & RST_CORE) begin
        if (after != 32'd0) ref_fail($sformatf("SKIP_DROP0 reads %0d as the first access after reset %0d", after, which));
      end else if (longint'(interrupted) + longint'(after) > sent ||
                   ((resp == RESP_OKAY) && longint'(interrupted) + longint'(after) < least))
        ref_fail($sformatf("SKIP_DROP0 reads %0d and %0d across reset %0d at step %0d, %0d to %0d drops expected",
                           interrupted, after, which, i, least, sent));
    end
    $display("%0.3f ns SKIP_DROP0 across reset %0d, response:interrupted/after at each step:%s", $realtime, which, outcomes);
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
    longint boost_edges [2];
    longint boost_cycle;
    watchdog_ns = 240000.0;
    peer.lag_words = 3;
    coarse_steps = 1'b1;
    start_clocks();
    bring_up();

    // Reset values and access types.
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_000C) ref_fail($sformatf("STATUS %08h on an idle link, 0000000c expected", status));
    reg_expect(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_DEFAULT);
    reg_expect(REG_ACKNAK_LATENCY, ACKNAK_LATENCY_DEFAULT);
    for (int i = 0; i < 16; i++) reg_expect(REG_ERROR_COUNT + 12'(4 * i), 32'd0);
    for (int i = 0; i < 4; i++) reg_expect(REG_SKIP_DROP + 12'(4 * i), 32'd0);
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_1234);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234);
    reg_write(REG_ACKNAK_LATENCY, 32'hABCD_0011);
    reg_expect(REG_ACKNAK_LATENCY, 32'h0000_0011);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_COUNT + 12'h01C, 32'hFFFF);
    reg_write(REG_SKIP_REPEAT + 12'd4, 32'hFFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, status);
    reg_expect(REG_ERROR_COUNT + 12'h01C, 32'd0);
    reg_expect(REG_SKIP_REPEAT + 12'd4, 32'd0);

    // Addresses outside the map, sizes other than word, unaligned addresses.
    bad_addrs = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h090, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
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
    skip_refused_read();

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
    skip_read_to_clear();

    // ERROR while the core is in reset, registers back to their reset values after it.
    src_hold = 1'b1;
    peer_rx_on = 1'b0;
    peer.link_down();
    core_rst_n = 1'b0;
    wait_cycles(20);
    bad_access(1'b0, REG_ID, 3'd2, "core in reset");
    bad_access(1'b1, REG_REPLAY_TIMEOUT, 3'd2, "core in reset");
    bad_access(1'b0, REG_ERROR_COUNT, 3'd2, "core in reset");
    bad_access(1'b0, REG_SKIP_DROP, 3'd2, "core in reset");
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
    // The drop counters saturate alongside, with both lanes boosted until each must have dropped 300 more.
    for (int lane = 0; lane < 2; lane++) begin
      lane_boost(lane, 1'b1);
      reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
      boost_edges[lane] = rx_edges[lane];
    end
    boost_cycle = cycle;
    peer.symbol_errors_left[0] = 65535;
    peer.symbol_errors_left[1] = 65535 + 300;
    start = $realtime;
    while ((peer.symbol_errors_left[0] > 0 || peer.symbol_errors_left[1] > 0) && $realtime - start < 60000.0) wait_cycles(1000);
    if (peer.symbol_errors_left[0] > 0 || peer.symbol_errors_left[1] > 0)
      ref_fail($sformatf("only %0d and %0d symbol errors sent", 65535 - peer.symbol_errors_left[0], 65835 - peer.symbol_errors_left[1]));
    for (int lane = 0; lane < 2; lane++) begin
      while (rx_edges[lane] - boost_edges[lane] - (cycle - boost_cycle) - 16 < 65535 + 300 && $realtime - start < 70000.0)
        wait_cycles(100);
      lane_boost(lane, 1'b0);
    end
    wait_cycles(100);
    reg_expect(REG_ERROR_COUNT, 32'h0000_FFFF);
    reg_expect(REG_ERROR_COUNT + 12'd4, 32'h0000_FFFF);
    reg_expect(REG_ERROR_COUNT, 32'd0);
    reg_expect(REG_ERROR_COUNT + 12'd4, 32'd0);
    skip_saturation();
    dllp_saturation();
    expect_counters_zero("registers");
  endtask

  // SKIP-WORD COUNTERS OVER THE BUS
  // A refused read leaves the count alone: the lanes repeat a skip word in every cycle for the 200 cycles
  // before it, and a cleared counter would hold only the cycles since.
  task automatic skip_refused_read();
    logic [31:0] data;
    lanes_stop();
    reg_read(REG_SKIP_REPEAT, data);
    wait_cycles(200);
    bad_access(1'b0, REG_SKIP_REPEAT, 3'd1, "size");
    bad_access(1'b0, REG_SKIP_REPEAT + 12'd2, 3'd2, "unaligned");
    reg_read(REG_SKIP_REPEAT, data);
    if (data < 32'd200) ref_fail($sformatf("SKIP_REPEAT0 reads %0d after refused reads, at least 200 expected", data));
    lanes_start();
  endtask

  // Read-to-clear while events arrive. With the lanes stopped each repeat counter counts every cycle, so
  // its reads add up to the cycles between its first and its last read. With the lanes boosted, the drops
  // add up to the recovered-clock edges less the core cycles, less a change of fill of 16 words at most.
  // The bus completes a read within a bus cycle and a core cycle of the register access, which is 4 core
  // cycles at each end.
  localparam int SKIP_READS = 64;
  localparam int SKIP_JITTER = 8;

  task automatic skip_read_to_clear();
    logic [31:0] data;
    longint total [2];
    longint first_cycle [2];
    longint first_edges [2];
    longint span;

    lanes_stop();
    for (int lane = 0; lane < 2; lane++) begin
      reg_read(REG_SKIP_REPEAT + 12'(4 * lane), data);
      first_cycle[lane] = cycle;
      total[lane] = 0;
    end
    for (int i = 0; i < SKIP_READS; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        reg_read(REG_SKIP_REPEAT + 12'(4 * lane), data);
        total[lane] += longint'(data[15:0]);
        if (i == SKIP_READS - 1) begin
          span = cycle - first_cycle[lane];
          $display("%0.3f ns SKIP_REPEAT%0d: %0d repeats over %0d reads in %0d cycles", $realtime, lane, total[lane],
                   SKIP_READS, span);
          if (total[lane] > span + SKIP_JITTER || total[lane] < span - SKIP_JITTER)
            ref_fail($sformatf("read-to-clear of SKIP_REPEAT%0d: %0d repeats in %0d cycles of repeating", lane,
                               total[lane], span));
        end
      end
    end
    lanes_start();

    lane_boost(0, 1'b1);
    lane_boost(1, 1'b1);
    wait_cycles(100);
    for (int lane = 0; lane < 2; lane++) begin
      reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
      first_cycle[lane] = cycle;
      first_edges[lane] = rx_edges[lane];
      total[lane] = 0;
    end
    for (int i = 0; i < SKIP_READS; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
        total[lane] += longint'(data[15:0]);
        if (i == SKIP_READS - 1) begin
          span = (rx_edges[lane] - first_edges[lane]) - (cycle - first_cycle[lane]);
          $display("%0.3f ns SKIP_DROP%0d: %0d drops over %0d reads, %0d net edges", $realtime, lane, total[lane],
                   SKIP_READS, span);
          if (total[lane] > span + 16 + SKIP_JITTER || total[lane] < span - 16 - SKIP_JITTER)
            ref_fail($sformatf("read-to-clear of SKIP_DROP%0d: %0d drops against %0d net edges", lane, total[lane], span));
        end
      end
    end
    lane_boost(0, 1'b0);
    lane_boost(1, 1'b0);
  endtask

  // The drop counters went past 0xFFFF while the symbol errors ran. The repeat counters follow with the
  // lanes stopped for 65,835 cycles. Once the lanes are back in their +300 ppm band, each counter reads
  // 0xFFFF and then only what came after: no repeat, and a drop only for a skip word sent since.
  task automatic skip_saturation();
    logic [31:0] data;
    longint sent [2];
    lanes_stop();
    wait_cycles(65535 + 300);
    lanes_start();
    wait_cycles(2000);
    for (int lane = 0; lane < 2; lane++) begin
      while (cycle - last_skip_cycle[lane] < SKIP_QUIET) wait_cycles(1);
      sent[lane] = skips_sent[lane];
      reg_expect(REG_SKIP_DROP + 12'(4 * lane), 32'h0000_FFFF);
      reg_expect(REG_SKIP_REPEAT + 12'(4 * lane), 32'h0000_FFFF);
    end
    for (int lane = 0; lane < 2; lane++) begin
      reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
      if (data > 32'(skips_sent[lane] - sent[lane]))
        ref_fail($sformatf("SKIP_DROP%0d reads %0d after its clear, with %0d skip words sent since", lane, data,
                           skips_sent[lane] - sent[lane]));
      reg_expect(REG_SKIP_REPEAT + 12'(4 * lane), 32'd0);
    end
  endtask

  // Counter 9 saturates on 65,536 DLLPs with failed CRCs, one more than it holds, sent two to a frame
  // back to back. ACK, NAK, UpdateFC and a reserved type take turns, each with one CRC bit inverted. A
  // read then returns 0xFFFF and clears it.
  localparam int DLLP_SATURATION_FRAMES = 32768;

  task automatic dllp_saturation();
    logic [31:0] body [2];
    logic [47:0] dllps [2];
    real start;
    for (int i = 0; i < DLLP_SATURATION_FRAMES; i++) begin
      for (int k = 0; k < 2; k++) begin
        case ((2 * i + k) % 4)
          0: body[k] = dllp_acknak(1'b0, 12'(i));
          1: body[k] = dllp_acknak(1'b1, 12'(i));
          2: body[k] = dllp_flow(1'b0, FC_P, i & 255, i & 4095);
          default: body[k] = 32'h3000_0000;
        endcase
        dllps[k] = {dllp_crc(body[k]) ^ 16'(1 << (i % 16)), body[k]};
      end
      send_dllps(dllps[0], dllps[1], 2);
    end
    start = $realtime;
    while (peer.exact_count.size() > 0 && $realtime - start < 60000.0) wait_cycles(100);
    if (peer.exact_count.size() > 0)
      ref_fail($sformatf("only %0d of %0d DLLP frames with failed CRCs sent", DLLP_SATURATION_FRAMES - peer.exact_count.size(),
                         DLLP_SATURATION_FRAMES));
    wait_cycles(100);
    reg_expect(REG_ERROR_COUNT + 12'(4 * EV_DLLP), 32'h0000_FFFF);
    reg_expect(REG_ERROR_COUNT + 12'(4 * EV_DLLP), 32'd0);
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
    real trip;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    rx_fast_ns = core_period * (1.0 - LANE_PPM * 1.0e-6);
    rx_slow_ns = core_period * (1.0 + LANE_PPM * 1.0e-6);
    rx_period[0] = rx_fast_ns;
    rx_period[1] = rx_fast_ns;
    rx_phase[0] = 0.11;
    rx_phase[1] = 0.11;
    lane_delay[0] = 0.2;
    lane_delay[1] = 0.2;
    watchdog_ns = 100000.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("round_trip_ns=%f", trip)) round_trip_ns = trip;
    size_checks = $test$plusargs("size_checks");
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
