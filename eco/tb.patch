diff --git a/tb/bta_tb.sv b/tb/bta_tb.sv
index 9259226..1717bcf 100644
--- a/tb/bta_tb.sv
+++ b/tb/bta_tb.sv
@@ -1458,7 +1458,7 @@ module bta_tb;
   // ---------------------------------------------------------------------------
   // Generated cases
 
-  logic [31:0] case_meta[0:5];
+  logic [31:0] case_meta[0:6];
   logic [131:0] case_north[0:MAX_NORTH - 1];
   logic [31:0] case_desc[0:MAX_DESC - 1];
   logic [43:0] case_config[0:MAX_CONFIG - 1];
@@ -1466,6 +1466,8 @@ module bta_tb;
   logic [51:0] case_results[0:MAX_RESULTS - 1];
   logic [43:0] case_expect[0:MAX_EXPECT - 1];
   int case_counts[6];
+  int case_gap_permille = 60;
+  int backlog_check = 1;
 
   task automatic read_case_file(input string path, input string kind);
     int handle;
@@ -1499,6 +1501,12 @@ module bta_tb;
       end
     end
 
+    // Take the rate of valid-low gaps from an optional seventh word
+    case_gap_permille = case_meta[6] == 32'hFFFFFFFF ? 60 : int'(case_meta[6]);
+    if (case_gap_permille < 0 || case_gap_permille > 1000) begin
+      fail($sformatf("%smeta.hex word 6 asks for %0d valid-low gaps per mille", directory, case_gap_permille));
+    end
+
     // Fill with a word that no file holds, to find short files
     foreach (case_north[index]) case_north[index] = {132{1'b1}};
     foreach (case_south[index]) case_south[index] = {132{1'b1}};
@@ -1709,8 +1717,15 @@ module bta_tb;
     apply_case_config(0, config_index);
     analyse_case_bursts(leaves, last_preamble);
     queue_case_expectations(north_beats_sent);
+    north_gap_permille = case_gap_permille;
     $display("bench: traffic with valid-low gaps at %0d per mille", north_gap_permille);
 
+    // Hold the ports within one block of each other at the full input rate
+    occupancy_check = north_gap_permille == 0 && backlog_check != 0;
+    occupancy_worst = 0;
+    north_leaving_sampled = 0;
+    south_count = 0;
+
     // Stop the north stream at each pause mark for the writes that follow it.
     // Queue a valid-low cycle at the mark, so that a mark without writes is a
     // gap at an exact beat, also inside a block.
@@ -1730,6 +1745,10 @@ module bta_tb;
     end
     queue_case_north(leaves, last_preamble, 1'b0, sent, case_counts[0]);
     run_traffic_and_drain(name);
+    if (occupancy_check) begin
+      $display("bench: %s at the full input rate, worst backlog %0d beats", name, occupancy_worst);
+      occupancy_check = 1'b0;
+    end
     check_case_registers();
     if (name == "quality_order") begin
       check_quality_order(first_taken);
@@ -2735,6 +2754,7 @@ module bta_tb;
     void'($value$plusargs("case=%s", case_names));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("sweep_step=%d", sweep_step));
+    void'($value$plusargs("backlog_check=%d", backlog_check));
     if ($value$plusargs("period_ns=%f", period)) begin
       dsp_period = period;
     end
@@ -2774,7 +2794,6 @@ module bta_tb;
         end
         if (name.len() > 0) names.push_back(name);
         if (names.size() == 0) fail("+case= names no case");
-        north_gap_permille = 60;
         result_ready_mode = 1;
         foreach (names[index]) begin
           run_case(names[index]);
