Release 2.1: the revision reads 0x04, the value that the interface
specification gives release 2.1, in place of release 1.2's 0x02, which
release 2.0 still carries. The RTL's revision constant changes, so that
synthesis and equivalence see the value that the layout's tie cells give,
and the top-level bench expects the new ID. Nothing else changes.

diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,7 +25,7 @@
 
   // block code and interface version; the revision comes from tie cells
   localparam logic [23:0] BLOCK_CODE = 24'h5E10_01;
-  localparam logic [7:0]  REVISION   = 8'h02;
+  localparam logic [7:0]  REVISION   = 8'h04;
 
   localparam logic [5:0] ADDR_ID          = 6'd0;
   localparam logic [5:0] ADDR_CTRL        = 6'd1;
diff -ru a/tb/tb_sepiolite_enc.sv b/tb/tb_sepiolite_enc.sv
--- a/tb/tb_sepiolite_enc.sv
+++ b/tb/tb_sepiolite_enc.sv
@@ -65,7 +65,7 @@
   localparam logic [5:0] REG_TILES_OUT = 6'd6;
   localparam logic [5:0] REG_FRAME_ERR = 6'd7;
   localparam logic [5:0] REG_SET_LATENCY = 6'd8;
-  localparam logic [31:0] ID_VALUE = 32'h5E10_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5E10_0104;
 
   localparam int SMOOTH0 = 0;
   localparam int SMOOTH1 = 1;
