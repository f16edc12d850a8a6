diff -ruN a/model/reduction_model.sv b/model/reduction_model.sv
--- a/model/reduction_model.sv
+++ b/model/reduction_model.sv
@@ -7,7 +7,7 @@
   localparam int SLOTS = 128;
   localparam int WORKERS = 64;
   localparam int FLIT_BITS = 528;
-  localparam int COUNTERS = 8;
+  localparam int COUNTERS = 9;
 
   // A read of SATURATIONS may or may not see a result completed this many
   // cycles before it, and a COUNTER_CLEAR within this distance may or may not
@@ -24,6 +24,7 @@
   // Register addresses
   localparam logic [7:0] REG_WORKER_COUNT = 8'h00;
   localparam logic [7:0] REG_COUNTER_CLEAR = 8'h01;
+  localparam logic [7:0] REG_SLOT_ABORT = 8'h02;
   localparam logic [7:0] REG_DATA_ACCEPTED = 8'h10;
   localparam logic [7:0] REG_RESULTS_SENT = 8'h11;
   localparam logic [7:0] REG_DUPLICATES = 8'h12;
@@ -32,6 +33,7 @@
   localparam logic [7:0] REG_FRAMING_ERRORS = 8'h15;
   localparam logic [7:0] REG_SATURATIONS = 8'h16;
   localparam logic [7:0] REG_STALE = 8'h17;
+  localparam logic [7:0] REG_ABORTS = 8'h18;
 
   typedef logic [FLIT_BITS-1:0] flit_t;
 
@@ -248,6 +250,7 @@
 
     // Events of the last accepted flit
     bit count_written;
+    bit aborted;
     bit completed;
 
     function new();
@@ -270,6 +273,7 @@
       clear_cycle.delete();
       expected.delete();
       count_written = 0;
+      aborted = 0;
       completed = 0;
     endfunction
 
@@ -283,6 +287,7 @@
 
     function void accept(logic sop, flit_t flit, longint cycle);
       count_written = 0;
+      aborted = 0;
       completed = 0;
       case (framing)
         FRAMING_SKIP: begin
@@ -414,6 +419,11 @@
           end
           count_written = 1;
         end
+      end else if (address == REG_SLOT_ABORT) begin
+        // The last completed round stays, so a restart keeps its round bit
+        bitmap[value[6:0]] = '0;
+        count(REG_ABORTS);
+        aborted = 1;
       end else if (address == REG_COUNTER_CLEAR) begin
         foreach (counters[index])
           counters[index] = '0;
@@ -459,7 +469,7 @@
         saturation_range(cycle, low, high);
         value = 32'(high);
         ranged = low != high;
-      end else if (address >= REG_DATA_ACCEPTED && address <= REG_STALE)
+      end else if (address >= REG_DATA_ACCEPTED && address <= REG_ABORTS)
         value = counters[address - REG_DATA_ACCEPTED];
 
       item.sop = 1'b1;
