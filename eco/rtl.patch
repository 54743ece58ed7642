diff -ru a/rtl/rx_dll.sv b/rtl/rx_dll.sv
--- a/rtl/rx_dll.sv
+++ b/rtl/rx_dll.sv
@@ -458,7 +458,8 @@
     end else begin
       rx_ack_valid <= dllp_valid_q && dllp_good && dllp_acknak_q;
       fc_valid <= dllp_valid_q && dllp_good && dllp_fc_q;
-      dllp_error <= dllp_valid_q && !(dllp_good && (dllp_acknak_q || dllp_fc_q));
+      // Release 1.3.1: a DLLP of a reserved type with a good CRC is discarded uncounted.
+      dllp_error <= dllp_valid_q && !dllp_good;
     end
   end
 
diff -ru a/rtl/silistra_pkg.sv b/rtl/silistra_pkg.sv
--- a/rtl/silistra_pkg.sv
+++ b/rtl/silistra_pkg.sv
@@ -56,7 +56,7 @@
   localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd2048;
   localparam logic [15:0] ACKNAK_LATENCY_RESET = 16'd256;
   localparam logic [15:0] BLOCK_NUMBER = 16'h5D11;
-  localparam logic [15:0] REVISION = 16'h1300;  // release 1.3, no metal revision
+  localparam logic [15:0] REVISION = 16'h1301;  // release 1.3.1, metal revision 1 of release 1.3
 
   // HEADER CHECK, CRC-8 x^8+x^2+x+1 OVER BITS 23:0, MSB FIRST
   function automatic logic [7:0] frame_hec(input logic [23:0] fields);
