diff -ruN a/tb/silistra_dll_tb.sv b/tb/silistra_dll_tb.sv
--- a/tb/silistra_dll_tb.sv	2026-12-24 09:45:15.604884207 +0000
+++ b/tb/silistra_dll_tb.sv	2026-12-24 10:41:46.938899704 +0000
@@ -7,6 +7,8 @@
   localparam real RX_FAST_NS = 0.79976;                  // +300 ppm
   localparam real RX_SLOW_NS = 0.80024;                  // -300 ppm
   localparam real HCLK_NS = 2.5;
+  localparam logic [11:0] REG_SKIP_DROP = 12'h080;       // lane 1 at +4
+  localparam logic [11:0] REG_SKIP_REPEAT = 12'h088;     // lane 1 at +4
 
   // CLOCKS
   logic core_clk = 1'b0;
@@ -16,6 +18,7 @@
   real core_period = 0.8;
   real rx_period [2];
   real rx_phase [2];
+  bit rx_stopped [2] = '{1'b0, 1'b0};                   // held low from the next falling edge
   real lane_delay [2];
   bit clocks_on = 1'b0;
 
@@ -126,7 +129,8 @@
     .scan_out         (scan_out)
   );
 
-  // Each edge is placed from the run's start, so rounding to the time precision never accumulates.
+  // Each edge is placed from the run's start, or from the falling edge at which a recovered clock took a new
+  // period or restarted, so rounding to the time precision never accumulates.
   initial begin
     longint half;
     real start;
@@ -143,28 +147,44 @@
   initial begin
     longint half;
     real start;
+    real period;
     wait (clocks_on);
     #(rx_phase[0]);
     start = $realtime;
+    period = rx_period[0];
     half = 0;
     forever begin
       half++;
-      #(start + half * rx_period[0] / 2.0 - $realtime);
+      #(start + half * period / 2.0 - $realtime);
       rx_clk0 = ~rx_clk0;
+      if (!rx_clk0 && (rx_stopped[0] || rx_period[0] != period)) begin
+        wait (!rx_stopped[0]);
+        start = $realtime;
+        period = rx_period[0];
+        half = 0;
+      end
     end
   end
 
   initial begin
     longint half;
     real start;
+    real period;
     wait (clocks_on);
     #(rx_phase[1]);
     start = $realtime;
+    period = rx_period[1];
     half = 0;
     forever begin
       half++;
-      #(start + half * rx_period[1] / 2.0 - $realtime);
+      #(start + half * period / 2.0 - $realtime);
       rx_clk1 = ~rx_clk1;
+      if (!rx_clk1 && (rx_stopped[1] || rx_period[1] != period)) begin
+        wait (!rx_stopped[1]);
+        start = $realtime;
+        period = rx_period[1];
+        half = 0;
+      end
     end
   end
 
@@ -223,12 +243,16 @@
   // end's last restart, for the skew and clock-compensation figures.
   longint rx_edges [2] = '{0, 0};
   longint skips_sent [2] = '{0, 0};
+  longint last_skip_cycle [2] = '{0, 0};
   real marker_ns0[$];
   real marker_ns1[$];
 
   function automatic void lane_note(int lane, lane_word_t word);
     rx_edges[lane]++;
-    if (word == {4'hF, LINK_SKIP}) skips_sent[lane]++;
+    if (word == {4'hF, LINK_SKIP}) begin
+      skips_sent[lane]++;
+      last_skip_cycle[lane] = cycle;
+    end
     if (word != {4'hF, LINK_MARKER}) return;
     if (lane == 0) marker_ns0.push_back($realtime);
     else marker_ns1.push_back($realtime);
@@ -247,19 +271,51 @@
   endfunction
 
   // LANE INPUTS
-  // Words change lane_delay after the recovered clock edge; the block samples them at the next edge.
+  // Words change lane_delay after the recovered clock edge; the block samples them at the next edge. The
+  // bench's own skip words take no slot of the far end's stream, and the deskew buffers discard them, so
+  // they change neither the data nor the pairing of the lanes.
+  localparam int LANE_FAR_END = 0;
+  localparam int LANE_SKIP_BETWEEN = 1;    // a skip word after each word of the far end that is not one
+  localparam int LANE_SKIP_ONLY = 2;
+
+  int lane_mode [2] = '{LANE_FAR_END, LANE_FAR_END};
+  bit lane_sent_skip [2] = '{1'b0, 1'b0};
+
+  // Each drop steps the lane's Gray count once, an edge after the block samples the skip word, and the
+  // core side tells at most two steps apart between its samples. Neither the far end nor the bench may
+  // therefore put three skip words into one core period at a lane's input register.
+  real skip_sampled_ns [2][2] = '{'{-1.0e9, -1.0e9}, '{-1.0e9, -1.0e9}};
+
+  function automatic void skip_spacing(int lane, lane_word_t sampled, real edge_ns);
+    if (garbage_inputs || sampled != {4'hF, LINK_SKIP}) return;
+    if (edge_ns - skip_sampled_ns[lane][0] < core_period)
+      ref_fail($sformatf("lane %0d takes three skip words within %0.4f ns, at most two a core period allowed", lane,
+                         edge_ns - skip_sampled_ns[lane][0]));
+    skip_sampled_ns[lane][0] = skip_sampled_ns[lane][1];
+    skip_sampled_ns[lane][1] = edge_ns;
+  endfunction
+
+  function automatic bit bench_skip(int lane);
+    return lane_mode[lane] == LANE_SKIP_ONLY || (lane_mode[lane] == LANE_SKIP_BETWEEN && !lane_sent_skip[lane]);
+  endfunction
+
   always @(posedge rx_clk0) begin
     lane_word_t word;
     int tag;
     real edge_ns;
     edge_ns = $realtime;
+    skip_spacing(0, {rx0_ctrl, rx0_data}, edge_ns);
     #(lane_delay[0]);
     if (garbage_inputs) begin
       word = {4'(rng.next32()), rng.next32()};
       tag = -1;
+    end else if (bench_skip(0)) begin
+      word = {4'hF, LINK_SKIP};
+      tag = -1;
     end else begin
       word = peer.lane_pop(0, edge_ns, tag);
     end
+    lane_sent_skip[0] = word == {4'hF, LINK_SKIP};
     {rx0_ctrl, rx0_data} = word;
     if (tag >= 0) peer.note_tlp_in(tag, edge_ns + rx_period[0]);
     lane_note(0, word);
@@ -270,13 +326,18 @@
     int tag;
     real edge_ns;
     edge_ns = $realtime;
+    skip_spacing(1, {rx1_ctrl, rx1_data}, edge_ns);
     #(lane_delay[1]);
     if (garbage_inputs) begin
       word = {4'(rng.next32()), rng.next32()};
       tag = -1;
+    end else if (bench_skip(1)) begin
+      word = {4'hF, LINK_SKIP};
+      tag = -1;
     end else begin
       word = peer.lane_pop(1, edge_ns, tag);
     end
+    lane_sent_skip[1] = word == {4'hF, LINK_SKIP};
     {rx1_ctrl, rx1_data} = word;
     if (tag >= 0) peer.note_tlp_in(tag, edge_ns + rx_period[1]);
     lane_note(1, word);
@@ -904,6 +965,54 @@
     $display("%0.3f ns %s: counters %p", $realtime, check_label, values);
   endtask
 
+  // SKIP-WORD COUNTERS
+  // A lane's drop and repeat counters are read as one burst.
+  task automatic skip_read(int lane, output int drops, output int repeats);
+    bit writes[$];
+    logic [11:0] addrs[$];
+    logic [31:0] wdatas[$];
+    logic [2:0] sizes[$];
+    logic [31:0] rdatas[$];
+    int resps[$];
+    writes = '{1'b0, 1'b0};
+    addrs = '{REG_SKIP_DROP + 12'(4 * lane), REG_SKIP_REPEAT + 12'(4 * lane)};
+    wdatas = '{32'd0, 32'd0};
+    sizes = '{3'd2, 3'd2};
+    ahb_burst(writes, addrs, wdatas, sizes, rdatas, resps);
+    foreach (resps[i]) begin
+      if (resps[i] != RESP_OKAY) ref_fail($sformatf("read of %03h answered %0d", addrs[i], resps[i]));
+      else if (rdatas[i][31:16] != 16'd0) ref_fail($sformatf("skip-word counter %03h reads %08h", addrs[i], rdatas[i]));
+    end
+    drops = int'(rdatas[0][15:0]);
+    repeats = int'(rdatas[1][15:0]);
+  endtask
+
+  // A skip word's correction is counted within SKIP_QUIET core cycles of its arrival at the pins: up to 16
+  // words ahead of it in the buffer, the pointer crossing, and the six cycles that a drop may take to be
+  // counted. A read taken after that long without a skip word, and with none arriving during it, has no
+  // correction in flight at its boundary. The bench's counts are taken at the start of that read, and the
+  // values of every read, the retried ones too, are summed.
+  localparam int SKIP_QUIET = 40;
+
+  task automatic skip_quiet_read(int lane, output int drops, output int repeats, output longint edges,
+                                 output longint cycles);
+    int new_drops;
+    int new_repeats;
+    longint last;
+    drops = 0;
+    repeats = 0;
+    forever begin
+      while (cycle - last_skip_cycle[lane] < SKIP_QUIET) wait_cycles(1);
+      edges = rx_edges[lane];
+      cycles = cycle;
+      last = last_skip_cycle[lane];
+      skip_read(lane, new_drops, new_repeats);
+      drops += new_drops;
+      repeats += new_repeats;
+      if (last_skip_cycle[lane] == last) break;
+    end
+  endtask
+
   // SERVICES
   // Long sequences run in these processes and are compiled once; a test posts a request and waits.
   localparam int SVC_COUNTERS = 1;
@@ -985,9 +1094,14 @@
   endfunction
 
   // Asserts the chosen resets together for length_ns and returns once every domain is out of reset.
+  longint fall_edges [2];       // at the latest reset's fall
+  longint fall_cycle;
+
   task automatic reset_body(int which, real length_ns);
     real fall_ns;
     fall_ns = $realtime;
+    fall_edges = rx_edges;
+    fall_cycle = cycle;
     if (which & RST_CORE) core_fall_ns = fall_ns;
     if (which & RST_CORE) begin
       peer_rx_on = 1'b0;
@@ -1062,6 +1176,30 @@
     repeat (count) @(posedge core_clk);
   endtask
 
+  // SKIP-WORD EVENTS ON DEMAND
+  // A lane at twice its rate with a skip word between the far end's words keeps the far end's stream at
+  // its rate, and its buffer drops nearly one skip word in every core cycle. The far end never sends two
+  // skip words in a row here, so drops stay at least two edges, 799.76 ps, apart, as at the nominal rate.
+  task automatic lane_boost(int lane, bit on);
+    lane_mode[lane] = on ? LANE_SKIP_BETWEEN : LANE_FAR_END;
+    rx_period[lane] = on ? RX_FAST_NS / 2.0 : RX_FAST_NS;
+  endtask
+
+  // Both lanes send skip words only and then their clocks stop, so each read side holds a skip word in
+  // an empty buffer and repeats it in every core cycle. The wait after the stop covers 16 entries and the
+  // read pipeline.
+  task automatic lanes_stop();
+    lane_mode = '{LANE_SKIP_ONLY, LANE_SKIP_ONLY};
+    wait_cycles(24);
+    rx_stopped = '{1'b1, 1'b1};
+    wait_cycles(24);
+  endtask
+
+  task automatic lanes_start();
+    rx_stopped = '{1'b0, 1'b0};
+    lane_mode = '{LANE_FAR_END, LANE_FAR_END};
+  endtask
+
   task automatic link_body(real limit_ns);
     logic [31:0] status;
     real start;
@@ -1277,6 +1415,8 @@
   // extra skip words on each lane at different words. +ppm_cycles=N sets the core cycles of traffic, and
   // the short default suits the regular bench list. At 300 ppm a lane gains or loses one word every 3,333
   // cycles, so a 16-entry buffer resting at 4 words is forced to drop skip words only after some 40,000.
+  localparam int PPM_SETTLE_CYCLES = 5000;   // a word of drift into the +300 ppm band takes 3,333 cycles
+
   task automatic test_ppm(bit faster, int skew_words);
     int early;
     int lag;
@@ -1285,6 +1425,17 @@
     real measured;
     longint first_cycle;
     longint first_edges [2];
+    longint traffic_end;
+    int drops [2];
+    int repeats [2];
+    int new_drops;
+    int new_repeats;
+    longint start_edges [2];
+    longint start_cycles [2];
+    longint settled_edges [2];
+    longint settled_cycles [2];
+    longint end_edges [2];
+    longint end_cycles [2];
     if (!$value$plusargs("ppm_cycles=%d", traffic_cycles)) traffic_cycles = 22000;
     watchdog_ns = 42400.0 + core_period * real'(traffic_cycles);   // bring-up and drain limits, margin
     lag = faster ? 1 : 0;
@@ -1309,13 +1460,35 @@
     bring_up();
     first_cycle = cycle;
     first_edges = rx_edges;
+
+    // Skip-word counts of the start-up, then from link-up on
+    for (int lane = 0; lane < 2; lane++) begin
+      start_edges[lane] = rx_edges[lane];
+      start_cycles[lane] = cycle;
+      skip_read(lane, new_drops, new_repeats);
+      $display("%0.3f ns lane %0d counted %0d skip words dropped and %0d repeated before link-up", $realtime, lane,
+               new_drops, new_repeats);
+      if ((faster ? new_repeats : new_drops) != 0)
+        ref_fail($sformatf("lane %0d %s skip words before link-up at %s300 ppm", lane, faster ? "repeated" : "dropped",
+                           faster ? "+" : "-"));
+      drops[lane] = 0;
+      repeats[lane] = 0;
+    end
+
+    traffic_end = cycle + longint'(traffic_cycles);
     peer.tlp_auto = 1'b1;
     peer.rtr_auto = 1'b1;
     peer.frame_idle_percent = 2;
     src_mode = SRC_RANDOM;
     rx_ready_mode = READY_RANDOM;
     rx_ready_percent = 90;
-    wait_cycles(traffic_cycles);
+    wait_cycles(PPM_SETTLE_CYCLES);
+    for (int lane = 0; lane < 2; lane++) begin
+      skip_quiet_read(lane, new_drops, new_repeats, settled_edges[lane], settled_cycles[lane]);
+      drops[lane] += new_drops;
+      repeats[lane] += new_repeats;
+    end
+    while (cycle < traffic_end) wait_cycles(1);
     drain(20000.0);
     if (peer.rtr_dropped_room + peer.rtr_dropped_other != 0) ref_fail("router frames lost");
     if (peer.rtr_delivered < 100) ref_fail("too few router frames");
@@ -1325,13 +1498,55 @@
     if (measured > skew_ns + 0.002 || measured < skew_ns - 0.002)
       ref_fail($sformatf("skew at the pins is %0.3f ns, %0.3f ns intended", measured, skew_ns));
     expect_counters_zero(test_name);
-    ppm_summary(cycle - first_cycle, rx_edges[0] - first_edges[0], rx_edges[1] - first_edges[1]);
-  endtask
+    for (int lane = 0; lane < 2; lane++) begin
+      skip_quiet_read(lane, new_drops, new_repeats, end_edges[lane], end_cycles[lane]);
+      skip_ppm_check(faster, lane, drops[lane] + new_drops, repeats[lane] + new_repeats,
+                     (end_edges[lane] - start_edges[lane]) - (end_cycles[lane] - start_cycles[lane]), new_drops,
+                     new_repeats, (end_edges[lane] - settled_edges[lane]) - (end_cycles[lane] - settled_cycles[lane]));
+      drops[lane] += new_drops;
+      repeats[lane] += new_repeats;
+    end
+    ppm_summary(cycle - first_cycle, rx_edges[0] - first_edges[0], rx_edges[1] - first_edges[1], drops, repeats);
+  endtask
+
+  // The counts of a lane from link-up on must hold the corrections that a buffer resting at 4 words has
+  // to make, since it can take 12 words more or give up 4 before it is full or empty, and none in the
+  // other direction. From the settled read on, drops less repeats equal the net recovered-clock edges
+  // less the change of fill, and both reads find the fill inside its band (5 to 6 words at +300 ppm, 3 to
+  // 5 at -300 ppm), so the two may differ by the band's width at most.
+  function automatic void skip_ppm_check(bit faster, int lane, int run_drops, int run_repeats, longint run_net,
+                                         int settled_drops, int settled_repeats, longint settled_net);
+    int wanted;
+    int unwanted;
+    longint least;
+    longint band;
+    longint off;
+    wanted = faster ? run_drops : run_repeats;
+    unwanted = faster ? run_repeats : run_drops;
+    least = faster ? run_net - 12 : -run_net - 4;
+    if (least < 0) least = 0;
+    band = faster ? 1 : 2;
+    off = longint'(settled_drops - settled_repeats) - settled_net;
+    $display("%0.3f ns lane %0d: %0d skip words dropped and %0d repeated from link-up, net %0d edges, at least %0d %s expected",
+             $realtime, lane, run_drops, run_repeats, run_net, least, faster ? "drops" : "repeats");
+    $display("%0.3f ns lane %0d: %0d dropped and %0d repeated once settled, net %0d edges, fill change %0d",
+             $realtime, lane, settled_drops, settled_repeats, settled_net, -off);
+    if (unwanted != 0)
+      ref_fail($sformatf("lane %0d %s %0d skip words at %s300 ppm", lane, faster ? "repeated" : "dropped", unwanted,
+                         faster ? "+" : "-"));
+    if (wanted < least)
+      ref_fail($sformatf("lane %0d %s only %0d skip words, at least %0d expected", lane, faster ? "dropped" : "repeated",
+                         wanted, least));
+    if (off > band || off < -band)
+      ref_fail($sformatf("lane %0d: drops less repeats %0d against %0d net edges, a fill change of %0d words where the band allows %0d",
+                         lane, settled_drops - settled_repeats, settled_net, -off, band));
+  endfunction
 
   // Skip words inserted and dropped are the net corrections that each elastic buffer must make over the
-  // run, from the bench's count of recovered-clock against core-clock edges. The block's own count
-  // differs from it by the change in fill, a few words. Neither the ports nor the registers show it.
-  function automatic void ppm_summary(longint core_cycles, longint lane0_edges, longint lane1_edges);
+  // run, from the bench's count of recovered-clock against core-clock edges. The block's own counts, as
+  // its skip-word counters give them from link-up on, differ from them by the change in fill.
+  function automatic void ppm_summary(longint core_cycles, longint lane0_edges, longint lane1_edges, int drops [2],
+                                      int repeats [2]);
     longint excess [2];
     real skew;
     skew = pin_skew_ns();
@@ -1339,10 +1554,10 @@
     excess[1] = lane1_edges - core_cycles;
     $display("%0.3f ns far end sent %0d skip words on lane 0 and %0d on lane 1; %0d core cycles, %0d and %0d recovered-clock edges",
              $realtime, skips_sent[0], skips_sent[1], core_cycles, lane0_edges, lane1_edges);
-    $display("PPM SUMMARY test=%s skew_ns=%s%0.2f cycles=%0d tl_rx_words=%0d tl_rx_tlps=%0d rtr_words=%0d rtr_frames=%0d lane0_skip_inserted=%0d lane0_skip_dropped=%0d lane1_skip_inserted=%0d lane1_skip_dropped=%0d",
+    $display("PPM SUMMARY test=%s skew_ns=%s%0.2f cycles=%0d tl_rx_words=%0d tl_rx_tlps=%0d rtr_words=%0d rtr_frames=%0d lane0_skip_inserted=%0d lane0_skip_dropped=%0d lane1_skip_inserted=%0d lane1_skip_dropped=%0d lane0_drop_count=%0d lane0_repeat_count=%0d lane1_drop_count=%0d lane1_repeat_count=%0d",
              test_name, skew < 0.0 ? "-" : "+", skew < 0.0 ? -skew : skew, core_cycles, tl_rx_words, peer.tl_rx_delivered, rtr_words, peer.rtr_delivered,
              excess[0] < 0 ? -excess[0] : 0, excess[0] > 0 ? excess[0] : 0,
-             excess[1] < 0 ? -excess[1] : 0, excess[1] > 0 ? excess[1] : 0);
+             excess[1] < 0 ? -excess[1] : 0, excess[1] > 0 ? excess[1] : 0, drops[0], repeats[0], drops[1], repeats[1]);
   endfunction
 
   // RATES
@@ -2300,6 +2515,7 @@
     traffic_on();
     foreach (kinds[k]) begin
       wait_cycles(rng.range(600, 1200));
+      skip_before_reset(kinds[k]);
       $display("%0.3f ns reset %0d in mid-traffic", $realtime, kinds[k]);
       if (kinds[k] == RST_H) begin
         fork
@@ -2314,6 +2530,7 @@
         pulse_reset(kinds[k], reset_min_ns(kinds[k]));
       end
       check_first_access($sformatf("reset %0d", kinds[k]), shadow_replay_timeout);
+      skip_after_reset(kinds[k]);
       if (kinds[k] & RST_CORE) begin
         traffic_on();
         wait_link(20000.0);
@@ -2334,6 +2551,69 @@
     drain(20000.0);
   endtask
 
+  // SKIP-WORD COUNTERS ACROSS A RESET
+  // Ahead of the reset the counters are cleared, the lanes repeat a skip word in each of 100 cycles, and
+  // then both lanes are boosted, so every counter holds a count that the bench bounds. A lane keeps its
+  // boost through a lane or bus reset, and the reads after the reset find the counts kept and grown. A
+  // core reset clears all four; the lanes are back at their rate before it, so none can count again
+  // before the reads.
+  localparam int SKIP_REPEAT_CYCLES = 100;
+
+  longint skip_clear_cycle;
+  longint skip_clear_sent [2];
+  longint boost_cycle;
+  longint boost_edges [2];
+
+  task automatic skip_before_reset(int which);
+    int drops;
+    int repeats;
+    for (int lane = 0; lane < 2; lane++) begin
+      skip_read(lane, drops, repeats);
+      skip_clear_sent[lane] = skips_sent[lane];
+    end
+    skip_clear_cycle = cycle;
+    lanes_stop();
+    wait_cycles(SKIP_REPEAT_CYCLES);
+    lanes_start();
+    for (int lane = 0; lane < 2; lane++) begin
+      lane_boost(lane, 1'b1);
+      boost_edges[lane] = rx_edges[lane];
+    end
+    boost_cycle = cycle;
+    wait_cycles(200);
+    if (which & RST_CORE) begin
+      lane_boost(0, 1'b0);
+      lane_boost(1, 1'b0);
+    end
+  endtask
+
+  task automatic skip_after_reset(int which);
+    int drops;
+    int repeats;
+    longint least;
+    longint sent;
+    for (int lane = 0; lane < 2; lane++) begin
+      // Drops of a lane in reset count up to its reset's fall; the other lane's go on being counted.
+      if (which & (lane == 0 ? RST_RX0 : RST_RX1)) least = (fall_edges[lane] - boost_edges[lane]) - (fall_cycle - boost_cycle) - 16;
+      else least = (rx_edges[lane] - boost_edges[lane]) - (cycle - boost_cycle) - 16;
+      skip_read(lane, drops, repeats);
+      sent = skips_sent[lane] - skip_clear_sent[lane];
+      $display("%0.3f ns lane %0d after reset %0d: %0d skip words dropped and %0d repeated", $realtime, lane, which, drops,
+               repeats);
+      if (which & RST_CORE) begin
+        if (drops != 0 || repeats != 0)
+          ref_fail($sformatf("lane %0d counts %0d drops and %0d repeats after a core reset, 0 expected", lane, drops, repeats));
+      end else begin
+        if (drops < least || drops > sent)
+          ref_fail($sformatf("lane %0d counts %0d drops after reset %0d, %0d to %0d expected", lane, drops, which, least, sent));
+        if (repeats < SKIP_REPEAT_CYCLES || longint'(repeats) > cycle - skip_clear_cycle)
+          ref_fail($sformatf("lane %0d counts %0d repeats after reset %0d, %0d to %0d expected", lane, repeats, which,
+                             SKIP_REPEAT_CYCLES, cycle - skip_clear_cycle));
+      end
+      lane_boost(lane, 1'b0);
+    end
+  endtask
+
   // RESETS AGAINST EACH CYCLE OF A REGISTER ACCESS
   task automatic test_reset_ahb();
     int kinds [5];
@@ -2396,11 +2676,74 @@
         shadow_replay_timeout = data;
       end
     end
+    foreach (kinds[k]) skip_reset_reads(kinds[k]);
     wait_link(20000.0);
     reg_write(REG_REPLAY_TIMEOUT, 32'd1234);
     reg_expect(REG_REPLAY_TIMEOUT, 32'd1234);
   endtask
 
+  // A read of SKIP_DROP0 at every fifth step of the reset, with lane 0 boosted since the clear before it,
+  // and SKIP_DROP0 read once more as the first access after the reset. The two reads hold every drop since
+  // the clear, and no more than the skip words sent since, except where the reset clears or loses them:
+  // a core reset leaves 0 for the first access, since lane 0 runs at its rate again before it, and a read
+  // that hresetn aborts may have cleared the counter without returning the count.
+  localparam int SKIP_BOOST_CYCLES = 60;
+
+  task automatic skip_reset_reads(int which);
+    real step_ns;
+    int steps;
+    logic [31:0] interrupted;
+    logic [31:0] after;
+    int resp;
+    int resp_after;
+    longint clear_edges;
+    longint clear_cycle;
+    longint clear_sent;
+    longint least;
+    longint sent;
+    string outcomes;
+    outcomes = "";
+    step_ns = (which & (RST_CORE | RST_H)) ? core_period : HCLK_NS;
+    steps = int'(30.0 / step_ns);
+    for (int i = 0; i < steps; i += 5) begin
+      lane_boost(0, 1'b1);
+      reg_read(REG_SKIP_DROP, after);
+      clear_edges = rx_edges[0];
+      clear_cycle = cycle;
+      clear_sent = skips_sent[0];
+      wait_cycles(SKIP_BOOST_CYCLES);
+      if (which & RST_CORE) lane_boost(0, 1'b0);
+      fork
+        ahb_access(1'b0, REG_SKIP_DROP, 32'd0, 3'd2, interrupted, resp);
+        begin
+          @(negedge hclk);
+          #(real'(i) * step_ns + 0.05 + 0.1 * real'(i % 6));
+          pulse_reset(which, reset_min_ns(which));
+        end
+      join
+      if (which & RST_RX0) least = (fall_edges[0] - clear_edges) - (fall_cycle - clear_cycle) - 16;
+      else least = (rx_edges[0] - clear_edges) - (cycle - clear_cycle) - 16;
+      ahb_access(1'b0, REG_SKIP_DROP, 32'd0, 3'd2, after, resp_after);
+      sent = skips_sent[0] - clear_sent;
+      lane_boost(0, 1'b0);
+      if (resp == RESP_HANG || resp_after != RESP_OKAY) begin
+        ref_fail($sformatf("SKIP_DROP0 read with reset %0d at step %0d answers %0d, then %0d", which, i, resp, resp_after));
+        continue;
+      end
+      if (!(which & (RST_CORE | RST_H)) && resp != RESP_OKAY)
+        ref_fail($sformatf("lane reset %0d breaks a read of SKIP_DROP0 (response %0d)", which, resp));
+      outcomes = {outcomes, $sformatf(" %0d:%0d/%0d", resp, resp == RESP_OKAY ? interrupted : 0, after)};
+      if (resp != RESP_OKAY) interrupted = 32'd0;
+      if (which & RST_CORE) begin
+        if (after != 32'd0) ref_fail($sformatf("SKIP_DROP0 reads %0d as the first access after reset %0d", after, which));
+      end else if (longint'(interrupted) + longint'(after) > sent ||
+                   ((resp == RESP_OKAY) && longint'(interrupted) + longint'(after) < least))
+        ref_fail($sformatf("SKIP_DROP0 reads %0d and %0d across reset %0d at step %0d, %0d to %0d drops expected",
+                           interrupted, after, which, i, least, sent));
+    end
+    $display("%0.3f ns SKIP_DROP0 across reset %0d, response:interrupted/after at each step:%s", $realtime, which, outcomes);
+  endtask
+
   // REGISTERS
   task automatic bad_access(bit write, logic [11:0] addr, logic [2:0] size, string label);
     logic [31:0] data;
@@ -2422,7 +2765,9 @@
     int total;
     int resp;
     real start;
-    watchdog_ns = 100000.0;
+    longint boost_edges [2];
+    longint boost_cycle;
+    watchdog_ns = 180000.0;
     peer.lag_words = 3;
     start_clocks();
     bring_up();
@@ -2434,6 +2779,7 @@
     reg_expect(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_DEFAULT);
     reg_expect(REG_ACKNAK_LATENCY, ACKNAK_LATENCY_DEFAULT);
     for (int i = 0; i < 16; i++) reg_expect(REG_ERROR_COUNT + 12'(4 * i), 32'd0);
+    for (int i = 0; i < 4; i++) reg_expect(REG_SKIP_DROP + 12'(4 * i), 32'd0);
     reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_1234);
     reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234);
     reg_write(REG_ACKNAK_LATENCY, 32'hABCD_0011);
@@ -2441,12 +2787,14 @@
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_write(REG_ERROR_COUNT + 12'h01C, 32'hFFFF);
+    reg_write(REG_SKIP_REPEAT + 12'd4, 32'hFFFF);
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_STATUS, status);
     reg_expect(REG_ERROR_COUNT + 12'h01C, 32'd0);
+    reg_expect(REG_SKIP_REPEAT + 12'd4, 32'd0);
 
     // Addresses outside the map, sizes other than word, unaligned addresses.
-    bad_addrs = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    bad_addrs = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h090, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
     foreach (bad_addrs[i]) begin
       bad_access(1'b0, bad_addrs[i], 3'd2, "unmapped");
       bad_access(1'b1, bad_addrs[i], 3'd2, "unmapped");
@@ -2467,6 +2815,7 @@
     bad_access(1'b0, REG_ERROR_COUNT + 12'd2, 3'd2, "unaligned");
     reg_expect(REG_ERROR_COUNT, 32'd9);
     reg_expect(REG_ERROR_COUNT, 32'd0);
+    skip_refused_read();
 
     // Not selected, and BUSY: no access.
     @(negedge hclk);
@@ -2505,6 +2854,7 @@
     reg_read(REG_ERROR_COUNT + 12'd4, data);
     total += int'(data[15:0]);
     if (total != 300) ref_fail($sformatf("read-to-clear lost events: %0d of 300 counted", total));
+    skip_read_to_clear();
 
     // ERROR while the core is in reset, registers back to their reset values after it.
     src_hold = 1'b1;
@@ -2515,6 +2865,7 @@
     bad_access(1'b0, REG_ID, 3'd2, "core in reset");
     bad_access(1'b1, REG_REPLAY_TIMEOUT, 3'd2, "core in reset");
     bad_access(1'b0, REG_ERROR_COUNT, 3'd2, "core in reset");
+    bad_access(1'b0, REG_SKIP_DROP, 3'd2, "core in reset");
     peer.restart_receiver();
     core_rst_n = 1'b1;
     peer_rx_on = 1'b1;
@@ -2534,20 +2885,136 @@
 
     // Counters saturate: lane 0 sends exactly 65,535 symbol errors and lane 1 another 300 beyond that,
     // one on nearly every word, with no read in between. A read then clears each to 0.
+    // The drop counters saturate alongside, with both lanes boosted until each must have dropped 300 more.
+    for (int lane = 0; lane < 2; lane++) begin
+      lane_boost(lane, 1'b1);
+      reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
+      boost_edges[lane] = rx_edges[lane];
+    end
+    boost_cycle = cycle;
     peer.symbol_errors_left[0] = 65535;
     peer.symbol_errors_left[1] = 65535 + 300;
     start = $realtime;
     while ((peer.symbol_errors_left[0] > 0 || peer.symbol_errors_left[1] > 0) && $realtime - start < 60000.0) wait_cycles(1000);
     if (peer.symbol_errors_left[0] > 0 || peer.symbol_errors_left[1] > 0)
       ref_fail($sformatf("only %0d and %0d symbol errors sent", 65535 - peer.symbol_errors_left[0], 65835 - peer.symbol_errors_left[1]));
+    for (int lane = 0; lane < 2; lane++) begin
+      while (rx_edges[lane] - boost_edges[lane] - (cycle - boost_cycle) - 16 < 65535 + 300 && $realtime - start < 70000.0)
+        wait_cycles(100);
+      lane_boost(lane, 1'b0);
+    end
     wait_cycles(100);
     reg_expect(REG_ERROR_COUNT, 32'h0000_FFFF);
     reg_expect(REG_ERROR_COUNT + 12'd4, 32'h0000_FFFF);
     reg_expect(REG_ERROR_COUNT, 32'd0);
     reg_expect(REG_ERROR_COUNT + 12'd4, 32'd0);
+    skip_saturation();
     expect_counters_zero("registers");
   endtask
 
+  // SKIP-WORD COUNTERS OVER THE BUS
+  // A refused read leaves the count alone: the lanes repeat a skip word in every cycle for the 200 cycles
+  // before it, and a cleared counter would hold only the cycles since.
+  task automatic skip_refused_read();
+    logic [31:0] data;
+    lanes_stop();
+    reg_read(REG_SKIP_REPEAT, data);
+    wait_cycles(200);
+    bad_access(1'b0, REG_SKIP_REPEAT, 3'd1, "size");
+    bad_access(1'b0, REG_SKIP_REPEAT + 12'd2, 3'd2, "unaligned");
+    reg_read(REG_SKIP_REPEAT, data);
+    if (data < 32'd200) ref_fail($sformatf("SKIP_REPEAT0 reads %0d after refused reads, at least 200 expected", data));
+    lanes_start();
+  endtask
+
+  // Read-to-clear while events arrive. With the lanes stopped each repeat counter counts every cycle, so
+  // its reads add up to the cycles between its first and its last read. With the lanes boosted, the drops
+  // add up to the recovered-clock edges less the core cycles, less a change of fill of 16 words at most.
+  // The bus completes a read within a bus cycle and a core cycle of the register access, which is 4 core
+  // cycles at each end.
+  localparam int SKIP_READS = 64;
+  localparam int SKIP_JITTER = 8;
+
+  task automatic skip_read_to_clear();
+    logic [31:0] data;
+    longint total [2];
+    longint first_cycle [2];
+    longint first_edges [2];
+    longint span;
+
+    lanes_stop();
+    for (int lane = 0; lane < 2; lane++) begin
+      reg_read(REG_SKIP_REPEAT + 12'(4 * lane), data);
+      first_cycle[lane] = cycle;
+      total[lane] = 0;
+    end
+    for (int i = 0; i < SKIP_READS; i++) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        reg_read(REG_SKIP_REPEAT + 12'(4 * lane), data);
+        total[lane] += longint'(data[15:0]);
+        if (i == SKIP_READS - 1) begin
+          span = cycle - first_cycle[lane];
+          $display("%0.3f ns SKIP_REPEAT%0d: %0d repeats over %0d reads in %0d cycles", $realtime, lane, total[lane],
+                   SKIP_READS, span);
+          if (total[lane] > span + SKIP_JITTER || total[lane] < span - SKIP_JITTER)
+            ref_fail($sformatf("read-to-clear of SKIP_REPEAT%0d: %0d repeats in %0d cycles of repeating", lane,
+                               total[lane], span));
+        end
+      end
+    end
+    lanes_start();
+
+    lane_boost(0, 1'b1);
+    lane_boost(1, 1'b1);
+    wait_cycles(100);
+    for (int lane = 0; lane < 2; lane++) begin
+      reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
+      first_cycle[lane] = cycle;
+      first_edges[lane] = rx_edges[lane];
+      total[lane] = 0;
+    end
+    for (int i = 0; i < SKIP_READS; i++) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
+        total[lane] += longint'(data[15:0]);
+        if (i == SKIP_READS - 1) begin
+          span = (rx_edges[lane] - first_edges[lane]) - (cycle - first_cycle[lane]);
+          $display("%0.3f ns SKIP_DROP%0d: %0d drops over %0d reads, %0d net edges", $realtime, lane, total[lane],
+                   SKIP_READS, span);
+          if (total[lane] > span + 16 + SKIP_JITTER || total[lane] < span - 16 - SKIP_JITTER)
+            ref_fail($sformatf("read-to-clear of SKIP_DROP%0d: %0d drops against %0d net edges", lane, total[lane], span));
+        end
+      end
+    end
+    lane_boost(0, 1'b0);
+    lane_boost(1, 1'b0);
+  endtask
+
+  // The drop counters went past 0xFFFF while the symbol errors ran. The repeat counters follow with the
+  // lanes stopped for 65,835 cycles. Once the lanes are back in their +300 ppm band, each counter reads
+  // 0xFFFF and then only what came after: no repeat, and a drop only for a skip word sent since.
+  task automatic skip_saturation();
+    logic [31:0] data;
+    longint sent [2];
+    lanes_stop();
+    wait_cycles(65535 + 300);
+    lanes_start();
+    wait_cycles(2000);
+    for (int lane = 0; lane < 2; lane++) begin
+      while (cycle - last_skip_cycle[lane] < SKIP_QUIET) wait_cycles(1);
+      sent[lane] = skips_sent[lane];
+      reg_expect(REG_SKIP_DROP + 12'(4 * lane), 32'h0000_FFFF);
+      reg_expect(REG_SKIP_REPEAT + 12'(4 * lane), 32'h0000_FFFF);
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      reg_read(REG_SKIP_DROP + 12'(4 * lane), data);
+      if (data > 32'(skips_sent[lane] - sent[lane]))
+        ref_fail($sformatf("SKIP_DROP%0d reads %0d after its clear, with %0d skip words sent since", lane, data,
+                           skips_sent[lane] - sent[lane]));
+      reg_expect(REG_SKIP_REPEAT + 12'(4 * lane), 32'd0);
+    end
+  endtask
+
   // Each test runs in its own process, which keeps each compiled coroutine small.
   bit test_go = 1'b0;
   bit test_done = 1'b0;
