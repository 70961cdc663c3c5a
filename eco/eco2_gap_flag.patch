diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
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
diff -ru a/rtl/capture.sv b/rtl/capture.sv
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -21,6 +21,7 @@
 
   output logic         gate_start,           // registered accept, the cycle after gate_accept
   output logic         gate_short,
+  output logic         gate_gap_n,           // low while a dropped din_first awaits the next gate
   output logic [15:0]  gate_number,          // latest accepted gate
 
   output logic         bin_valid,
@@ -131,6 +132,20 @@
     end
   end
 
+  // GAP RECORD
+  // The record is kept low-active, so that the core reset marks a gap. It
+  // clears on gate_start, the edge on which out_builder samples it, so a
+  // drop sampled just before the acceptance still counts for that gate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gate_gap_n <= 1'b0;
+    end else if (count_dropped) begin
+      gate_gap_n <= 1'b0;
+    end else if (gate_start) begin
+      gate_gap_n <= 1'b1;
+    end
+  end
+
   assign count_taken = gate_start;
   assign count_short = gate_short;
 
diff -ru a/rtl/ddma_sep.sv b/rtl/ddma_sep.sv
--- a/rtl/ddma_sep.sv
+++ b/rtl/ddma_sep.sv
@@ -66,6 +66,7 @@
   logic                   configured;
   logic                   gate_accept;
   logic                   gate_set;
+  logic                   gate_gap_n;
   logic [1:0][20:0]       set_threshold;
   logic [1:0][11:0]       set_stagger;
   logic [1:0][31:0][11:0] set_cal;
@@ -218,6 +219,7 @@
     .count_short   (count_short),
     .gate_start    (gate_start),
     .gate_short    (gate_short),
+    .gate_gap_n    (gate_gap_n),
     .gate_number   (gate_number),
     .bin_valid     (bin_valid),
     .bin_index     (bin_index),
@@ -535,6 +537,7 @@
     .gate_short        (gate_short),
     .gate_number       (gate_number),
     .gate_set          (gate_set),
+    .gate_gap_n        (gate_gap_n),
     .list_valid        (list_valid),
     .list_count        (list_count),
     .list_total        (list_total),
diff -ru a/rtl/out_builder.sv b/rtl/out_builder.sv
--- a/rtl/out_builder.sv
+++ b/rtl/out_builder.sv
@@ -11,6 +11,7 @@
   input  logic                   gate_short,
   input  logic [15:0]            gate_number,
   input  logic                   gate_set,
+  input  logic                   gate_gap_n,
 
   input  logic                   list_valid,
   input  logic [3:0]             list_count,
@@ -68,6 +69,7 @@
   logic [1:0][TIME_BITS-1:0]  gate_time;
   logic [1:0][15:0]           gate_numbers;
   logic [1:0]                 gate_sets;
+  logic [1:0]                 gate_gaps_n;
   logic [1:0]                 gate_shorts;
   logic [1:0][3:0]            gate_counts;
   logic [1:0][6:0]            gate_totals;
@@ -111,6 +113,7 @@
     always_ff @(posedge number_clk) begin
       gate_numbers[p] <= gate_number;
       gate_sets[p] <= gate_set;
+      gate_gaps_n[p] <= gate_gap_n;
     end
 
     always_ff @(posedge clk) begin
@@ -137,6 +140,7 @@
   logic [STREAM_BITS-1:0] stream_time;
   logic [15:0]            stream_number;
   logic                   stream_set;
+  logic                   stream_gap_n;
   logic                   stream_short;
   logic [3:0]             stream_count;
   logic [6:0]             stream_total;
@@ -173,6 +177,7 @@
   always_ff @(posedge stream_clk) begin
     stream_number <= gate_numbers[handoff_parity];
     stream_set <= gate_sets[handoff_parity];
+    stream_gap_n <= gate_gaps_n[handoff_parity];
     stream_short <= gate_shorts[handoff_parity];
     stream_count <= gate_shorts[handoff_parity] ? 4'd0 : gate_counts[handoff_parity];
     stream_total <= gate_shorts[handoff_parity] ? 7'd0 : gate_totals[handoff_parity];
@@ -520,7 +525,7 @@
 
   assign gate_header = streaming && stream_time == STREAM_BITS'(GATE_HEADER);
   assign candidate_header = streaming && slot_time == SLOT_BITS'(CANDIDATE_HEADER) && 4'(stream_slot) < stream_count;
-  assign gate_word = {35'd0, stream_total, stream_set, stream_short, stream_count, stream_number};
+  assign gate_word = {34'd0, ~stream_gap_n, stream_total, stream_set, stream_short, stream_count, stream_number};
   assign candidate_word = {current.second, current.best, 3'b000, stream_slot, current.hypothesis, current.bin};
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/tap.sv b/rtl/tap.sv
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
