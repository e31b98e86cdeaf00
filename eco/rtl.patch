diff --git a/rtl/bta.sv b/rtl/bta.sv
index 3d53f33..17b853a 100644
--- a/rtl/bta.sv
+++ b/rtl/bta.sv
@@ -158,6 +158,7 @@ module bta
   logic         head_first;
   logic [2:0]   head_number;
   logic [2:0]   start_number;
+  logic [7:0]   numbers_held;
   logic         read_issue;
   logic [127:0] buffer_data;
 
@@ -408,6 +409,7 @@ module bta
     .clk               (clk),
     .rst_n             (rst_n),
     .enable            (br_enable),
+    .numbers_held      (numbers_held),
     .fft_valid         (fft_valid),
     .fft_sob           (fft_sob),
     .fft_burst         (fft_burst),
@@ -457,6 +459,7 @@ module bta
     .head_first   (head_first),
     .head_number  (head_number),
     .start_number (start_number),
+    .numbers_held (numbers_held),
     .read_issue   (read_issue),
     .read_data    (buffer_data)
   );
diff --git a/rtl/bta_ingress.sv b/rtl/bta_ingress.sv
index 9c4a615..2cf2184 100644
--- a/rtl/bta_ingress.sv
+++ b/rtl/bta_ingress.sv
@@ -4,6 +4,7 @@ module bta_ingress (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         enable,
+  input  logic [7:0]   numbers_held,
 
   input  logic         fft_valid,
   input  logic         fft_sob,
@@ -66,6 +67,7 @@ module bta_ingress (
   block_class_t block_class;
   run_state_t   run_state;
   logic [2:0]   number;
+  logic [2:0]   next_number;
 
   logic         pair_open;
   logic         pair_taken;
@@ -151,6 +153,18 @@ module bta_ingress (
     end
   end
 
+  // Give a taken burst the next number, counting up from the last, that no
+  // occupied buffer slot carries. At most four slots hold numbers, so one of
+  // the seven after the last is always free.
+  always_comb begin
+    next_number = number + 3'd1;
+    for (int step = 7; step >= 1; step--) begin
+      if (!numbers_held[3'(number + 3'(step))]) begin
+        next_number = 3'(number + 3'(step));
+      end
+    end
+  end
+
   // Track the taken burst
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -162,7 +176,7 @@ module bta_ingress (
       case (sob_class)
         CLASS_PREAMBLE_0: begin
           run_state <= RUN_PREAMBLE_0;
-          number <= number + 3'd1;
+          number <= next_number;
         end
         CLASS_PREAMBLE_1: begin
           run_state <= RUN_PREAMBLE_1;
diff --git a/rtl/bta_payload_buffer.sv b/rtl/bta_payload_buffer.sv
index d33acf6..c7729e2 100644
--- a/rtl/bta_payload_buffer.sv
+++ b/rtl/bta_payload_buffer.sv
@@ -21,6 +21,7 @@ module bta_payload_buffer (
   output logic         head_first,
   output logic [2:0]   head_number,
   output logic [2:0]   start_number,
+  output logic [7:0]   numbers_held,
   input  logic         read_issue,
   output logic [127:0] read_data
 );
@@ -43,6 +44,8 @@ module bta_payload_buffer (
   logic [3:0] slot_burst;
   logic [3:0] slot_first;
   logic [2:0] slot_number [4];
+  logic [1:0] slots_open;
+  logic       slots_full;
 
   logic       macro_read;
   logic [6:0] macro_read_address;
@@ -119,6 +122,22 @@ module bta_payload_buffer (
   assign start_slot = head_sob ? read_slot : read_slot + 2'd1;
   assign start_number = slot_opened && next_slot == start_slot ? write_number : slot_number[start_slot];
 
+  // Name the burst numbers that occupied slots carry. A slot is occupied from
+  // the first written beat of its block until its last beat is issued: the
+  // slots from the read slot up to the one before the next slot, or all four
+  // when the pointers meet with beats still held.
+  assign slots_open = next_slot - read_slot;
+  assign slots_full = slots_open == 2'd0 && occupancy != 8'd0;
+
+  always_comb begin
+    numbers_held = 8'd0;
+    for (int index = 0; index < 4; index++) begin
+      if (slots_full || 2'(2'(index) - read_slot) < slots_open) begin
+        numbers_held[slot_number[index]] = 1'b1;
+      end
+    end
+  end
+
   // Register the head slot's fields, taking them from the write when it opens that slot
   always_ff @(posedge clk) begin
     if (slot_opened && next_slot == head_slot) begin
