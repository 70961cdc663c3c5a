diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -54,7 +54,7 @@
   localparam logic [5:0] REG_DROPPED = 6'd10;
   localparam logic [5:0] REG_SHORT = 6'd11;
 
-  localparam logic [31:0] ID_VALUE = {16'hDD5A, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hDD5A, 8'h02, 8'(LANES)};
 
   // CORE READ SELECT
   localparam logic [2:0] READ_STATUS = 3'd0;
diff -ru a/rtl/candidate.sv b/rtl/candidate.sv
--- a/rtl/candidate.sv
+++ b/rtl/candidate.sv
@@ -12,6 +12,7 @@
 
   output logic                  list_valid,  // pulse, list taken on the following edge
   output logic [3:0]            list_count,
+  output logic [6:0]            list_total,  // base bins above threshold, kept or not
   output logic [7:0][5:0]       list_bins,
   output logic [15:0]           list_number,
   output logic                  list_set,
@@ -186,6 +187,8 @@
   logic [7:0][20:0] strength;
   logic [3:0]       count;
   logic [3:0]       count_before;
+  logic [6:0]       total;
+  logic [6:0]       total_before;
   logic             above;
   logic [7:0]       stronger;
   logic [7:0]       kept;                    // entry stays ahead of the new one
@@ -195,6 +198,7 @@
   logic [7:0][5:0]  bin_above;
 
   assign count_before = (fold_index == 8'd192) ? 4'd0 : count;
+  assign total_before = (fold_index == 8'd192) ? 7'd0 : total;
   assign above = fold_sum > set_threshold[list_set];
 
   for (genvar j = 0; j < 8; j++) begin : compare
@@ -228,11 +232,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= '0;
+      total <= '0;
       list_done <= 1'b0;
       list_valid <= 1'b0;
     end else begin
       if (fold_valid && fold_index >= 8'd192) begin
         count <= (above && count_before != 4'd8) ? count_before + 4'd1 : count_before;
+        total <= total_before + 7'(above);
       end
       list_done <= fold_valid && fold_index == 8'd255;
       list_valid <= list_done;
@@ -240,6 +246,7 @@
   end
 
   assign list_count = count;
+  assign list_total = total;
   assign busy = abs_valid | magnitude_valid | pair_valid | power_valid | fold_read_valid | fold_valid | list_done | list_valid;
 
 endmodule
diff -ru a/rtl/ddma_sep.sv b/rtl/ddma_sep.sv
--- a/rtl/ddma_sep.sv
+++ b/rtl/ddma_sep.sv
@@ -187,6 +187,7 @@
   logic [255:0] write_data;
   logic         list_valid;
   logic [3:0]   list_count;
+  logic [6:0]   list_total;
   logic [7:0][5:0] list_bins;
   logic [15:0]  list_number;
   logic         list_set;
@@ -238,6 +239,7 @@
     .set_threshold (set_threshold),
     .list_valid    (list_valid),
     .list_count    (list_count),
+    .list_total    (list_total),
     .list_bins     (list_bins),
     .list_number   (list_number),
     .list_set      (list_set),
@@ -528,6 +530,7 @@
     .gate_set          (gate_set),
     .list_valid        (list_valid),
     .list_count        (list_count),
+    .list_total        (list_total),
     .list_parity       (list_number[0]),
     .slot_load         (slot_load),
     .slot_candidate    (slot_candidate),
diff -ru a/rtl/out_builder.sv b/rtl/out_builder.sv
--- a/rtl/out_builder.sv
+++ b/rtl/out_builder.sv
@@ -13,6 +13,7 @@
 
   input  logic                   list_valid,
   input  logic [3:0]             list_count,
+  input  logic [6:0]             list_total,
   input  logic                   list_parity,
 
   input  logic                   slot_load,
@@ -68,6 +69,7 @@
   logic [1:0]                 gate_sets;
   logic [1:0]                 gate_shorts;
   logic [1:0][3:0]            gate_counts;
+  logic [1:0][6:0]            gate_totals;
   logic                       handoff;
   logic                       handoff_parity;
 
@@ -99,12 +101,14 @@
         gate_sets[p] <= gate_set;
         gate_shorts[p] <= 1'b0;
         gate_counts[p] <= '0;
+        gate_totals[p] <= '0;
       end else begin
         if (gate_short && gate_number[0] == 1'(p)) begin
           gate_shorts[p] <= 1'b1;
         end
         if (list_valid && list_parity == 1'(p)) begin
           gate_counts[p] <= list_count;
+          gate_totals[p] <= list_total;
         end
       end
     end
@@ -119,6 +123,7 @@
   logic                   stream_set;
   logic                   stream_short;
   logic [3:0]             stream_count;
+  logic [6:0]             stream_total;
   logic [2:0]             stream_slot;
   logic [SLOT_BITS-1:0]   slot_time;
 
@@ -146,6 +151,7 @@
       stream_set <= gate_sets[handoff_parity];
       stream_short <= gate_shorts[handoff_parity];
       stream_count <= gate_shorts[handoff_parity] ? 4'd0 : gate_counts[handoff_parity];
+      stream_total <= gate_shorts[handoff_parity] ? 7'd0 : gate_totals[handoff_parity];
     end
   end
 
@@ -433,7 +439,7 @@
 
   assign gate_header = streaming && stream_time == STREAM_BITS'(GATE_HEADER);
   assign candidate_header = streaming && slot_time == SLOT_BITS'(CANDIDATE_HEADER) && 4'(stream_slot) < stream_count;
-  assign gate_word = {42'd0, stream_set, stream_short, stream_count, stream_number};
+  assign gate_word = {35'd0, stream_total, stream_set, stream_short, stream_count, stream_number};
   assign candidate_word = {current.second, current.best, 3'b000, stream_slot, current.hypothesis, current.bin};
 
   always_ff @(posedge clk or negedge rst_n) begin
