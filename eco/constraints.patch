diff -ruN a/constraints/silistra_dll_func.sdc b/constraints/silistra_dll_func.sdc
--- a/constraints/silistra_dll_func.sdc	2026-12-24 09:24:40.172831747 +0000
+++ b/constraints/silistra_dll_func.sdc	2026-12-24 09:25:43.639639043 +0000
@@ -126,6 +126,11 @@
   set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
   set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage
 
+  # Gray count of dropped skip words into a two-flop synchronizer on core_clk, as the write pointer.
+  set first_stage [get_pins u_lane_rx$lane.u_sync_drop_gray.stage1_q*/D]
+  set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
+  set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage
+
   # Buffer words are read on core_clk only once the synchronized write pointer shows them written, two
   # core edges or more after the write, so the read mux needs only a bound and hold is cut.
   set words [get_pins u_lane_rx$lane.g_entry*word_q*/CLK]
diff -ruN a/constraints/silistra_dll_scan.sdc b/constraints/silistra_dll_scan.sdc
--- a/constraints/silistra_dll_scan.sdc	2026-12-24 09:24:40.172904484 +0000
+++ b/constraints/silistra_dll_scan.sdc	2026-12-24 09:25:43.640166873 +0000
@@ -81,6 +81,11 @@
   set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
   set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage
 
+  # Gray count of dropped skip words into a two-flop synchronizer on core_clk, as the write pointer.
+  set first_stage [get_pins u_lane_rx$lane.u_sync_drop_gray.stage1_q*/D]
+  set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
+  set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage
+
   # Buffer words are read on core_clk only once the synchronized write pointer shows them written, two
   # core edges or more after the write, so the read mux needs only a bound and hold is cut.
   set words [get_pins u_lane_rx$lane.g_entry*word_q*/CLK]
