--- a/rtl/rng_pkg.sv
+++ b/rtl/rng_pkg.sv
@@ -39,7 +39,7 @@
   parameter logic [15:0] ADDR_OVERRUN1 = 16'h002C;
   parameter logic [15:0] ADDR_RECLOST = 16'h0030;
   parameter logic [15:0] ADDR_TWIDDLE = 16'h0400;
-  parameter logic [31:0] BLOCK_ID = 32'h524E4701;
+  parameter logic [31:0] BLOCK_ID = 32'h524E4702;
 
   // channel states
   parameter logic [2:0] STATE_IDLE = 3'd0;
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -37,7 +37,7 @@
 ADDR_RECLOST = 0x0030
 ADDR_TWIDDLE = 0x0400
 
-BLOCK_ID = 0x524E4701
+BLOCK_ID = 0x524E4702
 
 RESET_VALUES = {
     ADDR_ID: BLOCK_ID,
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -195,8 +195,9 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x524E4701
-     - [31:8] block code 0x524E47, [7:0] revision, 0x01 for the base layers
+     - 0x524E4702
+     - [31:8] block code 0x524E47, [7:0] revision, 0x02 for the first metal revision of the base
+       layers
    * - 0x0004
      - ``CTRL``
      - RW
