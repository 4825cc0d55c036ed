diff -ruN a/model/lmu_model.sv b/model/lmu_model.sv
--- a/model/lmu_model.sv
+++ b/model/lmu_model.sv
@@ -34,6 +34,8 @@
     logic [7:0]  base [LANES][CONTEXTS];
     logic [7:0]  length [LANES][CONTEXTS];
     logic [3:0]  bank_of [PATTERNS][LANES];
+    logic [31:0] accepted_count;
+    logic [31:0] stall_count;
 
     function new();
       for (int b = 0; b < LANES; b++)
@@ -56,6 +58,23 @@
       for (int p = 0; p < PATTERNS; p++)
         for (int lane = 0; lane < LANES; lane++)
           bank_of[p][lane] = 4'(lane);
+      accepted_count = '0;
+      stall_count = '0;
+    endfunction
+
+    // count one rising clk edge
+    // A counter written in the cycle before the edge takes the written data, and the edge's own
+    // event is lost. Both counts stop at all ones.
+    function void count_edge(bit accepted, bit stall, bit write = 1'b0, logic [7:0] address = '0,
+                             logic [31:0] data = '0);
+      if (write && address == 8'hC2)
+        accepted_count = data;
+      else if (accepted && accepted_count != '1)
+        accepted_count++;
+      if (write && address == 8'hC3)
+        stall_count = data;
+      else if (stall && stall_count != '1)
+        stall_count++;
     endfunction
 
     // compute the circular address
@@ -169,6 +188,7 @@
     endfunction
 
     // register write
+    // Writes to 0xC0 to 0xFF do nothing here, since the counters are written through count_edge.
     function void reg_write(logic [7:0] address, logic [31:0] data);
       if (address < 8'h80) begin
         base[address[6:3]][address[2:0]] = data[7:0];
@@ -193,6 +213,10 @@
         data = IDENTIFICATION;
       end else if (address == 8'hC1) begin
         data[1:0] = status;
+      end else if (address == 8'hC2) begin
+        data = accepted_count;
+      end else if (address == 8'hC3) begin
+        data = stall_count;
       end
       return data;
     endfunction
