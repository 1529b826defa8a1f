--- a/rtl/rng_pkg.sv
+++ b/rtl/rng_pkg.sv
@@ -5,7 +5,7 @@
 // RNG_TIME_TAG, when defined, adds the 48-bit time count, the TIMEL and TIMEH registers and the
 // time tag of every epoch record; left undefined, the RTL is that of the released levels
 `ifndef RNG_MASK_REVISION
-`define RNG_MASK_REVISION 1
+`define RNG_MASK_REVISION 2
 `endif
 
 package rng_pkg;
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
@@ -195,11 +195,9 @@
    * - 0x0000
      - ``ID``
      - RO
-     - by level
+     - 0x524E4702
      - [31:8] block code 0x524E47, [7:4] speed grade (0 for 117.5 MHz, 1 for 130 MHz), [3:0] mask
-       revision of the grade. The 117.5 MHz grade reads 0x524E4701 in its base layers, 0x524E4702
-       in the metal revision and 0x524E4703 in ``valbonne_rng_feco``. The 130 MHz grade reads
-       0x524E4711.
+       revision of the grade. The first metal revision of the 117.5 MHz grade reads 0x524E4702.
    * - 0x0004
      - ``CTRL``
      - RW
