diff -u a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -1,7 +1,7 @@
 // AHB-Lite register slave with the configuration sets, counters and readback of the core.
 module ahb_regs #(
   parameter int LANES = 16,
-  parameter logic [7:0] ID_VERSION = 8'h02,
+  parameter logic [7:0] ID_VERSION = 8'h03,
   parameter int SET_HOLD_CYCLES = 304 + 9 * (512 / LANES) + 18
 ) (
   input  logic                   hclk,
diff -u a/rtl/tap.sv b/rtl/tap.sv
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -1,6 +1,6 @@
 // IEEE 1149.1 TAP controller with IDCODE, BYPASS and the memory BIST registers.
 module tap #(
-  parameter logic [3:0] IDCODE_VERSION = 4'h1
+  parameter logic [3:0] IDCODE_VERSION = 4'h2
 ) (
   input  logic        tck,
   input  logic        trst_n,
