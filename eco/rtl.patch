diff -ru a/rtl/silistra_dll.sv b/rtl/silistra_dll.sv
--- a/rtl/silistra_dll.sv
+++ b/rtl/silistra_dll.sv
@@ -503,7 +503,7 @@
   tx_dll #(
     .BANKS         (REPLAY_BANKS),
     .INDEX_ENTRIES (REPLAY_INDEX_ENTRIES),
-    .FULL_GUARD    (DEEP_BUFFERS)
+    .FULL_GUARD    (1'b1)
   ) u_tx_dll (
     .clk                (core_clk),
     .rst_n              (core_rst_sync_n),
diff -ru a/rtl/silistra_pkg.sv b/rtl/silistra_pkg.sv
--- a/rtl/silistra_pkg.sv
+++ b/rtl/silistra_pkg.sv
@@ -57,7 +57,7 @@
 
   // IDENTITY AND REPLAY TIMER, RELEASE 1.4 AND DEEP-BUFFER DERIVATIVE
   localparam logic [15:0] BLOCK_NUMBER = 16'h5D11;
-  localparam logic [15:0] REVISION = 16'h1400;  // release 1.4, no metal revision
+  localparam logic [15:0] REVISION = 16'h1401;  // release 1.4.1, metal revision 1 of release 1.4
   localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd2048;
   localparam logic [15:0] DEEP_BLOCK_NUMBER = 16'h5D12;
   localparam logic [15:0] DEEP_REVISION = 16'h1500;  // release 1.5, no metal revision
