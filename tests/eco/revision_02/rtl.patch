--- a/rtl/bf_axi_regs.sv
+++ b/rtl/bf_axi_regs.sv
@@ -42,7 +42,7 @@
 );
 
   localparam logic [23:0] PRODUCT = 24'h574246;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -40,7 +40,7 @@
 DROP_COUNT = 0x0008
 FRAME = 0x000C
 USER_STATE = 0x0010
-ID_VALUE = 0x57424601
+ID_VALUE = 0x57424602
 CORE_REGISTERS = {STATUS: "STATUS", DROP_COUNT: "DROP_COUNT", FRAME: "FRAME", USER_STATE: "USER_STATE"}
 FIELD_WIDTH = {0x0: 0x1, 0x4: 0xFF, 0x8: 0xFFFF, 0xC: 0xFFFFFFFF}   # CTRL, LENGTH, DWELL, START
 
