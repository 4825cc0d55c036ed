diff -ruN a/rtl/desman_lmu.sv b/rtl/desman_lmu.sv
--- a/rtl/desman_lmu.sv
+++ b/rtl/desman_lmu.sv
@@ -245,6 +245,7 @@
     .h_free          (h_free),
     .status_busy     (status_busy),
     .status_stall    (status_stall),
+    .command_accepted (load),
     .pattern_write   (pattern_write),
     .pattern_read    (pattern_read),
     .pattern_start   (pattern_start),
diff -ruN a/rtl/lmu_reg_port.sv b/rtl/lmu_reg_port.sv
--- a/rtl/lmu_reg_port.sv
+++ b/rtl/lmu_reg_port.sv
@@ -18,6 +18,8 @@
   input  logic             h_free,
   input  logic             status_busy,
   input  logic             status_stall,
+  // ECO 1: a command is accepted at this edge (cmd_valid and cmd_ready both high)
+  input  logic             command_accepted,
 
   // pattern table
   output logic             pattern_write,
@@ -317,16 +319,127 @@
     ack_level <= ack_taken & request_seen & reg_side_ready;
   end
 
-  always_ff @(posedge clk) begin
+  // ECO 1 (release 1.4): conflict counters at 0xC2 and 0xC3, in the core clock and its reset.
+  // Each counts the rising clk edges with its event high and stops at 0xFFFFFFFF. A write of D
+  // sets the count to D at the edge where the information access is done, and an event at that
+  // edge is not counted. Like a pattern write, a started counter write is done even when the
+  // register side's reset overtakes it, unacknowledged. The gates are enabled by an event, a write
+  // or the core reset asserted, so that a reset asserted before the synchronizer's first release
+  // still reaches the flops.
+  logic        is_info;
+  logic        count_write;
+  logic        accepted_write;
+  logic        stall_write;
+  logic        accepted_clk;
+  logic        stall_clk;
+  logic [31:0] accepted_count;
+  logic [31:0] stall_count;
+
+  // Form each step from kept all-ones terms of 4-bit groups and of the groups below each one.
+  // The plain increment synthesized as a 32-stage ripple, which the layout's timing repair could
+  // not close at 140 MHz.
+  (* keep *) logic [7:0] accepted_groups;
+  (* keep *) logic [7:0] accepted_below;
+  (* keep *) logic [7:0] stall_groups;
+  (* keep *) logic [7:0] stall_below;
+  logic [31:0] accepted_step;
+  logic [31:0] stall_step;
+
+  for (genvar group = 0; group < 8; group++) begin : g_count_group
+    assign accepted_groups[group] = &accepted_count[4*group +: 4];
+    assign stall_groups[group] = &stall_count[4*group +: 4];
+    if (group == 0) begin : g_first
+      assign accepted_below[group] = 1'b1;
+      assign stall_below[group] = 1'b1;
+    end else begin : g_next
+      assign accepted_below[group] = &accepted_groups[group-1:0];
+      assign stall_below[group] = &stall_groups[group-1:0];
+    end
+    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
+      localparam int INDEX = 4 * group + bit_index;
+      if (bit_index == 0) begin : g_low
+        assign accepted_step[INDEX] = accepted_count[INDEX] ^ accepted_below[group];
+        assign stall_step[INDEX] = stall_count[INDEX] ^ stall_below[group];
+      end else begin : g_high
+        assign accepted_step[INDEX] = accepted_count[INDEX] ^
+          (accepted_below[group] & (&accepted_count[4*group +: bit_index]));
+        assign stall_step[INDEX] = stall_count[INDEX] ^ (stall_below[group] & (&stall_count[4*group +: bit_index]));
+      end
+    end
+  end
+
+  assign is_info = access_addr[7:6] == 2'b11;
+  assign count_write = (state == READ) & access_write & is_info;
+  assign accepted_write = count_write & (info_index == 6'h02);
+  assign stall_write = count_write & (info_index == 6'h03);
+
+  lmu_clock_gate u_accepted_gate (
+    .clk         (clk),
+    .enable      (command_accepted | accepted_write | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (accepted_clk)
+  );
+
+  lmu_clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (status_stall | stall_write | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (stall_clk)
+  );
+
+  always_ff @(posedge accepted_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      accepted_count <= '0;
+    end else if (accepted_write) begin
+      accepted_count <= access_wdata;
+    end else if (!(&accepted_groups)) begin
+      accepted_count <= accepted_step;
+    end
+  end
+
+  always_ff @(posedge stall_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_count <= '0;
+    end else if (stall_write) begin
+      stall_count <= access_wdata;
+    end else if (!(&stall_groups)) begin
+      stall_count <= stall_step;
+    end
+  end
+
+  // The read register's next state is release 1.3's, unchanged and kept as a net of its own, with
+  // the counters' term beside it. Release 1.3 reads 0xC2 and 0xC3 as zero, so the OR of the two
+  // gives the counts there and leaves every other access as released. Keeping both nets confines
+  // the change to the term and one gate a bit, which the layout change copies.
+  (* keep *) logic [31:0] read_hold_release;
+  (* keep *) logic [31:0] read_hold_counters;
+
+  always_comb begin
+    read_hold_release = read_hold;
     if (finish & !access_write) begin
       if (is_context) begin
-        read_hold <= {16'd0, cfg_return_data};
+        read_hold_release = {16'd0, cfg_return_data};
       end else if (is_pattern) begin
-        read_hold <= pattern_rdata;
+        read_hold_release = pattern_rdata;
       end else begin
-        read_hold <= info_data;
+        read_hold_release = info_data;
       end
     end
   end
 
+  always_comb begin
+    read_hold_counters = 32'd0;
+    if (finish & !access_write & is_info) begin
+      if (info_index == 6'h02) begin
+        read_hold_counters = accepted_count;
+      end else if (info_index == 6'h03) begin
+        read_hold_counters = stall_count;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    read_hold <= read_hold_release | read_hold_counters;
+  end
+
 endmodule
