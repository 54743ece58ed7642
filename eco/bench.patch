diff -ru a/tb/silistra_dll_tb.sv b/tb/silistra_dll_tb.sv
--- a/tb/silistra_dll_tb.sv
+++ b/tb/silistra_dll_tb.sv
@@ -1823,7 +1823,8 @@
     bound(EV_OOO, 2, 2);
     check_counters("lost NAK");
 
-    // DLLP errors and a malformed TLP.
+    // DLLP errors and a malformed TLP. Only the UpdateFC with the failed CRC is counted, since the reserved
+    // type behind it has a good CRC.
     peer.inject_body.push_back(dllp_flow(1'b0, FC_P, 3, 4));
     peer.inject_bad_crc.push_back(1'b1);
     peer.inject_body.push_back(32'h3000_0000);
@@ -1833,7 +1834,7 @@
     a.malformed = 1'b1;
     drain(10000.0);
     bounds_zero();
-    bound(EV_DLLP, 2, 2);
+    bound(EV_DLLP, 1, 1);
     bound(EV_MALFORMED, 1, 1);
     check_counters("DLLP errors and a malformed TLP");
   endtask
@@ -2354,7 +2355,7 @@
 
     // Three headers of every type, returned only by UpdateFC. UpdateFCs ahead of the InitFCs, a
     // repeated InitFC set that would mean infinite credit and DLLPs of unknown types with good CRCs
-    // must all leave the limits alone.
+    // must all leave the limits alone, and none of them is counted.
     for (int c = 0; c < 3; c++) begin
       peer.adv_hdr[c] = 3;
       peer.adv_data[c] = 48;
@@ -2393,9 +2394,7 @@
         ref_fail($sformatf("credit type %0d: only %0d TLPs once UpdateFCs return the credits", c, peer.dut_new_by_class[c] - counts[c]));
     drain(10000.0);
     src_follow_flags = 1'b0;
-    bounds_zero();
-    bound(EV_DLLP, 3, 3);
-    check_counters("credits returned by UpdateFC");
+    expect_counters_zero("credits returned by UpdateFC");
 
     // Two posted headers and one of each other type left, then a write, a read and a completion
     // taken while a replay holds the gate. Each flag counts only the waiting TLPs of its own type.
@@ -2479,7 +2478,9 @@
     // header. The far end sends no other DLLP meanwhile, so each round moves the three positions five DLLPs
     // on, and four rounds of a kind put each position at every DLLP count modulo 4. In even rounds the single
     // frame goes first, so the pair behind it starts in a high dword. ACKs are withheld, so the closing NAK
-    // must replay every TLP of the rounds.
+    // must replay every TLP of the rounds. The reserved types have good CRCs and are discarded uncounted, so
+    // counter 9 is read after round 7 and must still be 0. The type bit errors fail their CRCs and are
+    // counted once each.
     peer.hold_release[FC_P] = 1'b1;
     granted = peer.dut_new_by_class[FC_P] + peer.peer_alloc_hdr[FC_P] - peer.dut_cons_hdr[FC_P];
     for (longint i = peer.dut_new_by_class[FC_P]; i < granted + 32; i++) begin
@@ -2494,6 +2495,7 @@
     peer.withhold_acks = 1'b1;
     first_seq = peer.rcv_next;
     for (int round = 0; round < 12; round++) begin
+      if (round == 8) expect_counters_zero("reserved DLLP types with good CRCs");
       for (int k = 0; k < 3; k++) odd_dllp[k] = dropped_dllp(round, 3 * (round % 8) + k);
       if (round % 2 == 0) begin
         send_dllps(odd_dllp[0], 48'd0, 1);
@@ -2521,7 +2523,7 @@
     drain(10000.0);
     src_list.delete();
     bounds_zero();
-    bound(EV_DLLP, 36, 36);
+    bound(EV_DLLP, 12, 12);
     bound(EV_NAK_RECEIVED, 1, 1);
     bound(EV_REPLAY, 1, 1);
     check_counters("reserved DLLP types and type bit errors");
@@ -2877,7 +2879,7 @@
     real start;
     longint boost_edges [2];
     longint boost_cycle;
-    watchdog_ns = 180000.0;
+    watchdog_ns = 240000.0;
     peer.lag_words = 3;
     start_clocks();
     bring_up();
@@ -3019,6 +3021,7 @@
     reg_expect(REG_ERROR_COUNT, 32'd0);
     reg_expect(REG_ERROR_COUNT + 12'd4, 32'd0);
     skip_saturation();
+    dllp_saturation();
     expect_counters_zero("registers");
   endtask
 
@@ -3125,6 +3128,37 @@
     end
   endtask
 
+  // Counter 9 saturates on 65,536 DLLPs with failed CRCs, one more than it holds, sent two to a frame
+  // back to back. ACK, NAK, UpdateFC and a reserved type take turns, each with one CRC bit inverted. A
+  // read then returns 0xFFFF and clears it.
+  localparam int DLLP_SATURATION_FRAMES = 32768;
+
+  task automatic dllp_saturation();
+    logic [31:0] body [2];
+    logic [47:0] dllps [2];
+    real start;
+    for (int i = 0; i < DLLP_SATURATION_FRAMES; i++) begin
+      for (int k = 0; k < 2; k++) begin
+        case ((2 * i + k) % 4)
+          0: body[k] = dllp_acknak(1'b0, 12'(i));
+          1: body[k] = dllp_acknak(1'b1, 12'(i));
+          2: body[k] = dllp_flow(1'b0, FC_P, i & 255, i & 4095);
+          default: body[k] = 32'h3000_0000;
+        endcase
+        dllps[k] = {dllp_crc(body[k]) ^ 16'(1 << (i % 16)), body[k]};
+      end
+      send_dllps(dllps[0], dllps[1], 2);
+    end
+    start = $realtime;
+    while (peer.exact_count.size() > 0 && $realtime - start < 60000.0) wait_cycles(100);
+    if (peer.exact_count.size() > 0)
+      ref_fail($sformatf("only %0d of %0d DLLP frames with failed CRCs sent", DLLP_SATURATION_FRAMES - peer.exact_count.size(),
+                         DLLP_SATURATION_FRAMES));
+    wait_cycles(100);
+    reg_expect(REG_ERROR_COUNT + 12'(4 * EV_DLLP), 32'h0000_FFFF);
+    reg_expect(REG_ERROR_COUNT + 12'(4 * EV_DLLP), 32'd0);
+  endtask
+
   // Each test runs in its own process, which keeps each compiled coroutine small.
   bit test_go = 1'b0;
   bit test_done = 1'b0;
