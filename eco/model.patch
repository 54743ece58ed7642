diff -ru a/model/silistra_ref_pkg.sv b/model/silistra_ref_pkg.sv
--- a/model/silistra_ref_pkg.sv
+++ b/model/silistra_ref_pkg.sv
@@ -46,7 +46,7 @@
   localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
   localparam logic [11:0] REG_ACKNAK_LATENCY = 12'h00C;
   localparam logic [11:0] REG_ERROR_COUNT = 12'h040;
-  localparam logic [31:0] ID_VALUE = DEEP_BUFFERS ? 32'h5D12_1500 : 32'h5D11_1400;
+  localparam logic [31:0] ID_VALUE = DEEP_BUFFERS ? 32'h5D12_1500 : 32'h5D11_1401;
   localparam logic [31:0] REPLAY_TIMEOUT_DEFAULT = DEEP_BUFFERS ? 32'd4096 : 32'd2048;
   localparam logic [31:0] ACKNAK_LATENCY_DEFAULT = 32'd256;
 
