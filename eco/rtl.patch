diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-24 09:24:40.170526845 +0000
+++ b/rtl/csr.sv	2026-12-24 10:46:22.381396608 +0000
@@ -18,6 +18,10 @@
   input  logic        fc_init_done,
   input  logic        replay_active,
   input  logic [15:0] error_events,
+  input  logic [1:0]  lane0_skip_dropped,
+  input  logic [1:0]  lane1_skip_dropped,
+  input  logic        lane0_skip_repeated,
+  input  logic        lane1_skip_repeated,
   output logic [15:0] replay_timeout,
   output logic [15:0] acknak_latency
 );
@@ -39,6 +43,13 @@
   logic        hit_timeout;
   logic        hit_latency;
   logic        hit_counter;
+  logic        hit_skip;
+  logic [1:0]  skip_events [4];
+  logic [15:0] skip_count [4];
+  logic [3:0]  skip_clear;
+  logic [15:0] skip_sum [4];
+  logic [2:0]  skip_low_sum [4];
+  logic [3:0]  skip_saturates;
   logic [15:0] count_clear;
   logic [31:0] read_data;
 
@@ -77,6 +88,7 @@
   assign hit_timeout = access_addr == 10'h002;
   assign hit_latency = access_addr == 10'h003;
   assign hit_counter = access_addr[9:4] == 6'b000001;
+  assign hit_skip = access_addr[9:2] == 8'b00001000;
 
   // STATUS AND EVENT INPUTS
   always_ff @(posedge clk) begin
@@ -126,6 +138,52 @@
     end
   end
 
+  // SKIP-WORD COUNTERS
+  // Drops of lanes 0 and 1, then repeats of lanes 0 and 1. A drop count can rise by two in one cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skip_events[0] <= '0;
+      skip_events[1] <= '0;
+      skip_events[2] <= '0;
+      skip_events[3] <= '0;
+    end else begin
+      skip_events[0] <= lane0_skip_dropped;
+      skip_events[1] <= lane1_skip_dropped;
+      skip_events[2] <= {1'b0, lane0_skip_repeated};
+      skip_events[3] <= {1'b0, lane1_skip_repeated};
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      skip_clear[i] = access && !access_write && hit_skip && access_addr[1:0] == i[1:0];
+    end
+  end
+
+  // The sum saturates where the top 14 bits are all 1 and the low two bits carry, which keeps the test off
+  // the adder's carry chain.
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      skip_sum[i] = skip_count[i] + {14'd0, skip_events[i]};
+      skip_low_sum[i] = {1'b0, skip_count[i][1:0]} + {1'b0, skip_events[i]};
+      skip_saturates[i] = (&skip_count[i][15:2]) & skip_low_sum[i][2];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 4; i++) begin
+      if (!rst_n) begin
+        skip_count[i] <= '0;
+      end else if (skip_clear[i]) begin
+        skip_count[i] <= {14'd0, skip_events[i]};
+      end else if (skip_saturates[i]) begin
+        skip_count[i] <= 16'hFFFF;
+      end else begin
+        skip_count[i] <= skip_sum[i];
+      end
+    end
+  end
+
   // READ DATA
   always_comb begin
     read_data = '0;
@@ -144,6 +202,9 @@
     if (hit_counter) begin
       read_data[15:0] = error_count[access_addr[3:0]];
     end
+    if (hit_skip) begin
+      read_data[15:0] = skip_count[access_addr[1:0]];
+    end
   end
 
   // ACKNOWLEDGE
@@ -155,7 +216,7 @@
       ack_error <= 1'b1;
     end else if (access) begin
       ack_toggle <= !ack_toggle;
-      ack_error <= !(hit_id || hit_status || hit_timeout || hit_latency || hit_counter);
+      ack_error <= !(hit_id || hit_status || hit_timeout || hit_latency || hit_counter || hit_skip);
     end
   end
 
diff -ruN a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv	2026-12-24 09:24:40.170803213 +0000
+++ b/rtl/lane_rx.sv	2026-12-24 09:24:54.985964330 +0000
@@ -18,7 +18,9 @@
   output logic [31:0] lane_data,
   output logic [1:0]  lane_kind,
   output logic        lane_symbol_error,
-  output logic        lane_in_reset
+  output logic        lane_in_reset,
+  output logic [1:0]  skip_dropped,          // skip words dropped, 0 to 2 a core cycle
+  output logic        skip_repeated
 );
 
   localparam int ENTRIES = 16;
@@ -95,6 +97,22 @@
     above_target_q <= (write_ptr - to_binary(read_gray_rx)) > 5'(DROP_ABOVE);
   end
 
+  // SKIP-WORD DROP COUNT
+  // Two skip words in a row can both be dropped, so drops cross as a two-bit Gray count, not a toggle.
+  // The count clears with the pointers, inside the lane's in-reset window.
+  logic       skip_drop;
+  logic [1:0] drop_gray_q;
+
+  assign skip_drop = write_open & in_skip & above_target_q;
+
+  always_ff @(posedge rx_clk) begin
+    if (pointer_clear) begin
+      drop_gray_q <= '0;
+    end else if (skip_drop) begin
+      drop_gray_q <= {drop_gray_q[0], ~drop_gray_q[1]};
+    end
+  end
+
   // WRITE-SIDE CLASSIFICATION
   // Each word is stored with its kind and error flag, so the read side in core_clk only selects an
   // entry and the crossing bound covers no decode.
@@ -159,6 +177,14 @@
     .q   (lane_in_reset)
   );
 
+  logic [1:0] drop_gray_core;
+
+  sync_2ff #(.WIDTH(2)) u_sync_drop_gray (
+    .clk (core_clk),
+    .d   (drop_gray_q),
+    .q   (drop_gray_core)
+  );
+
   // HEAD WORD
   // The read index is kept once more in one-hot form, which drives the read multiplexer.
   logic [3:0]         read_index_q;
@@ -244,4 +270,28 @@
     end
   end
 
+  // SKIP-WORD EVENTS
+  // The last seen drop count has no reset. It follows the synchronized count through every reset, so a
+  // count cleared in the lane's reset is never taken as drops.
+  logic [1:0] drop_seen_q;
+  logic [1:0] drop_count_core;
+  logic [1:0] drop_count_seen;
+
+  assign drop_count_core = {drop_gray_core[1], drop_gray_core[1] ^ drop_gray_core[0]};
+  assign drop_count_seen = {drop_seen_q[1], drop_seen_q[1] ^ drop_seen_q[0]};
+
+  always_ff @(posedge core_clk) begin
+    drop_seen_q <= drop_gray_core;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (read_flush) begin
+      skip_dropped <= '0;
+      skip_repeated <= 1'b0;
+    end else begin
+      skip_dropped <= drop_count_core - drop_count_seen;
+      skip_repeated <= repeat_skip;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/silistra_dll.sv b/rtl/silistra_dll.sv
--- a/rtl/silistra_dll.sv	2026-12-24 09:24:40.171138161 +0000
+++ b/rtl/silistra_dll.sv	2026-12-24 09:25:16.349960517 +0000
@@ -131,11 +131,15 @@
   logic [1:0]  lane0_kind;
   logic        lane0_symbol_error;
   logic        lane0_in_reset;
+  logic [1:0]  lane0_skip_dropped;
+  logic        lane0_skip_repeated;
   logic        lane1_valid;
   logic [31:0] lane1_data;
   logic [1:0]  lane1_kind;
   logic        lane1_symbol_error;
   logic        lane1_in_reset;
+  logic [1:0]  lane1_skip_dropped;
+  logic        lane1_skip_repeated;
 
   lane_rx u_lane_rx0 (
     .rx_clk            (rx_clk0),
@@ -149,7 +153,9 @@
     .lane_data         (lane0_data),
     .lane_kind         (lane0_kind),
     .lane_symbol_error (lane0_symbol_error),
-    .lane_in_reset     (lane0_in_reset)
+    .lane_in_reset     (lane0_in_reset),
+    .skip_dropped      (lane0_skip_dropped),
+    .skip_repeated     (lane0_skip_repeated)
   );
 
   lane_rx u_lane_rx1 (
@@ -164,7 +170,9 @@
     .lane_data         (lane1_data),
     .lane_kind         (lane1_kind),
     .lane_symbol_error (lane1_symbol_error),
-    .lane_in_reset     (lane1_in_reset)
+    .lane_in_reset     (lane1_in_reset),
+    .skip_dropped      (lane1_skip_dropped),
+    .skip_repeated     (lane1_skip_repeated)
   );
 
   // DESKEW AND BONDING
@@ -626,6 +634,10 @@
     .fc_init_done   (fc_init_done),
     .replay_active  (replay_active),
     .error_events   (error_events),
+    .lane0_skip_dropped  (lane0_skip_dropped),
+    .lane1_skip_dropped  (lane1_skip_dropped),
+    .lane0_skip_repeated (lane0_skip_repeated),
+    .lane1_skip_repeated (lane1_skip_repeated),
     .replay_timeout (replay_timeout),
     .acknak_latency (acknak_latency)
   );
