diff -ruN a/tb/desman_lmu_tb.sv b/tb/desman_lmu_tb.sv
--- a/tb/desman_lmu_tb.sv
+++ b/tb/desman_lmu_tb.sv
@@ -160,6 +160,23 @@
   bit           rdata_known;
   logic [31:0]  rdata_last;
 
+  // counter state
+  // An access to 0xC0 to 0xFF is timed when it is taken at its first reg_clk edge by a core that is
+  // serving, so that the bench knows the clk cycle in which it is done.
+  int           counter_events;
+  int           core_resets;
+  int           reg_settled;
+  int           timed_serial;
+  bit           timed_open;
+  bit           timed_taken;
+  int           timed_done;
+  bit           timed_write;
+  logic [7:0]   timed_address;
+  logic [31:0]  timed_data;
+  logic [31:0]  timed_count;
+  int           write_event_cases [2];
+  logic [31:0]  read_result;
+
   // outputs are judged only once a reset has been asserted
   bit           armed;
 
@@ -491,8 +508,10 @@
 
   // core scoreboard
 
-  always @(negedge rst_n)
+  always @(negedge rst_n) begin
     core_reset_seen = 1'b1;
+    core_resets++;
+  end
 
   function automatic command_t sampled_command();
     command_t command;
@@ -539,6 +558,30 @@
     prev_rd_ready = 1'b0;
     accepted_now = 1'b0;
     refused_now = 1'b0;
+    timed_open = 1'b0;
+  endfunction
+
+  // advance the model's counters over the edge that ends this cycle
+  // A timed access to a counter is done in this cycle: a read takes the count of this cycle, and a
+  // write sets the count at the edge instead of the edge's own event.
+  function automatic void count_cycle();
+    bit accepted;
+    bit done;
+    bit write;
+    accepted = cmd_valid && cmd_ready;
+    done = timed_open && cycle == timed_done;
+    write = done && timed_write;
+    if (done) begin
+      timed_taken = 1'b1;
+      timed_count = model.reg_read(timed_address, {status_stall, status_busy});
+    end
+    if (write && timed_address == 8'hC2 && accepted)
+      write_event_cases[0]++;
+    if (write && timed_address == 8'hC3 && status_stall)
+      write_event_cases[1]++;
+    if (accepted || status_stall)
+      counter_events++;
+    model.count_edge(accepted, status_stall, write, timed_address, timed_data);
   endfunction
 
   function automatic void monitor_core();
@@ -569,6 +612,8 @@
       return;
     end
 
+    count_cycle();
+
     // registered status from the previous cycle
     if (busy_known && status_busy != busy_expect)
       fail($sformatf("status_busy %0d, expected %0d", status_busy, busy_expect));
@@ -721,8 +766,10 @@
 
   // register port
 
-  always @(negedge reg_rst_n)
+  always @(negedge reg_rst_n) begin
     reg_resets++;
+    timed_open = 1'b0;
+  end
 
   // count the reg_clk edges since rst_n fell, and the edges that sampled each reset high since it fell
   always @(posedge reg_clk) begin
@@ -757,6 +804,10 @@
     if (cycle >= trace_from && cycle <= trace_to)
       $display("trace reg %0d (cycle %0d): reg_rst_n %0d req %0d write %0d addr %02h wdata %08h | ack %0d rdata %08h",
                reg_cycle, cycle, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
+    if (reg_rst_n && reg_resets == reg_resets_seen)
+      reg_settled++;
+    else
+      reg_settled = 0;
     if (!armed)
       return;
     if (!reg_rst_n || reg_resets != reg_resets_seen) begin
@@ -814,11 +865,30 @@
     prev_reg_ack = reg_ack;
   endfunction
 
+  // timed: the done cycle of an access to 0xC0 to 0xFF was known and reached, and count holds the
+  // model's count in it; events and core_reset tell what happened between the request and the
+  // acknowledge, and low is the model's count when the request rose
   typedef struct {
     bit          done;
     logic [31:0] data;
+    bit          timed;
+    logic [31:0] count;
+    int          events;
+    bit          core_reset;
+    logic [31:0] low;
   } reg_result_t;
 
+  // find the done cycle of a timed access
+  // The request level rises at the reg_clk edge E that samples reg_req and passes the two
+  // synchronizer stages at the next two clk edges. The core starts the access at the third clk edge
+  // after E, and an identification, status or counter access is done in the second cycle after that.
+  task automatic time_access(int serial);
+    @(posedge reg_clk);
+    repeat (4) @(posedge clk);
+    if (serial == timed_serial && timed_open)
+      timed_done = cycle + 1;
+  endtask
+
   // raise a request and wait for its acknowledge
   // The request is taken at the first reg_clk edge that finds reg_ack low, and no earlier than the third
   // edge that samples reg_rst_n high. reg_ack must be high by the fifth edge after that one, or after the
@@ -827,6 +897,8 @@
   // cycles are rounded up to reg_clk edges, since the acknowledge crosses back on its own edges.
   task automatic reg_request(bit write, logic [7:0] address, logic [31:0] data, output reg_result_t result);
     int resets;
+    int events;
+    int core_resets_before;
     bit waits_for_command;
     bit taking;
     int taken_edges;
@@ -842,6 +914,9 @@
     bit late;
     result.done = 1'b0;
     result.data = '0;
+    result.timed = 1'b0;
+    result.count = '0;
+    result.core_reset = 1'b0;
     waits_for_command = write && address < 8'h80;
     @(reg_drive);
     resets = reg_resets;
@@ -854,6 +929,22 @@
     stale_edges = 0;
     command_wait = 0;
     late = 1'b0;
+
+    // note the counters' state and time the access in the core
+    events = counter_events;
+    core_resets_before = core_resets;
+    result.low = (rst_n && !core_reset_seen) ? model.reg_read(address) : '0;
+    timed_serial++;
+    timed_open = rst_n && ready_seen && !core_reset_seen && reg_settled >= 4 && address >= 8'hC0;
+    timed_taken = 1'b0;
+    timed_done = -1;
+    timed_write = write;
+    timed_address = address;
+    timed_data = data;
+    if (timed_open)
+      fork
+        time_access(timed_serial);
+      join_none
     forever begin
       @(reg_sample);
       if (!reg_rst_n || reg_resets != resets)
@@ -921,6 +1012,13 @@
     end
     result.done = 1'b1;
     result.data = reg_rdata;
+    result.events = counter_events - events;
+    result.core_reset = core_resets != core_resets_before || !rst_n;
+    if (timed_open && !timed_taken)
+      fail($sformatf("reg_ack for 0x%02h rose before the clk cycle in which the access is done", address));
+    result.timed = timed_open && timed_taken;
+    result.count = timed_count;
+    timed_open = 1'b0;
   endtask
 
   // lower the request and wait for the acknowledge to fall
@@ -950,29 +1048,60 @@
     reg_period_ns = value;
   endtask
 
+  function automatic bit is_counter(logic [7:0] address);
+    return address == 8'hC2 || address == 8'hC3;
+  endfunction
+
+  // set a counter in the model after an acknowledged write
+  // A timed write was counted in its done cycle. Any other write is known only when nothing was
+  // counted between the request and the acknowledge.
+  function automatic void counter_written(logic [7:0] address, logic [31:0] data, reg_result_t result);
+    if (result.timed)
+      return;
+    if (result.events != 0 || result.core_reset)
+      fail($sformatf("write of 0x%02h while counting, with no known done cycle", address));
+    else
+      model.count_edge(1'b0, 1'b0, 1'b1, address, data);
+  endfunction
+
   // write a register and record it in the model
   task automatic reg_write_checked(logic [7:0] address, logic [31:0] data);
     reg_result_t result;
     reg_request(1'b1, address, data, result);
     if (!result.done)
       fail($sformatf("write of 0x%02h not acknowledged", address));
+    else if (is_counter(address))
+      counter_written(address, data, result);
     else
       model.reg_write(address, data);
     reg_release();
   endtask
 
   // read a register and compare it with the model when acknowledged
+  // A counter read that is not timed must lie between the model's counts at the request and at the
+  // acknowledge, since a count only grows between writes and core resets.
   task automatic reg_read_checked(logic [7:0] address, logic [1:0] status = 2'b00);
     reg_result_t result;
     logic [31:0] expected;
     reg_request(1'b0, address, $urandom(), result);
     expected = model.reg_read(address, status);
-    if (!result.done)
+    if (is_counter(address) && result.timed)
+      expected = result.count;
+    if (!result.done) begin
       fail($sformatf("read of 0x%02h not acknowledged", address));
-    else if (result.data !== expected)
+    end else if (is_counter(address) && !result.timed) begin
+      if ($isunknown(result.data) || result.data > expected
+          || (!result.core_reset && result.data < result.low))
+        fail($sformatf("reg_rdata 0x%08h from 0x%02h, expected 0x%08h to 0x%08h", result.data, address,
+                       result.core_reset ? 32'd0 : result.low, expected));
+      else
+        reg_checked++;
+    end else if (result.data !== expected) begin
       fail($sformatf("reg_rdata 0x%08h from 0x%02h, expected 0x%08h", result.data, address, expected));
-    else
+    end else begin
       reg_checked++;
+    end
+    read_result = result.data;
     reg_release();
   endtask
 
@@ -1642,6 +1771,8 @@
       start_traffic(50, 35);
       wait_cycles($urandom_range(300, 100));
       core_reset_pulse(r == 3 ? 0 : $urandom_range(5, 1));
+      reg_read_checked(8'hC2);
+      reg_read_checked(8'hC3);
       hold_traffic();
       check_after_core_reset();
       fill_banks();
@@ -1951,6 +2082,386 @@
     wait_quiet();
   endtask
 
+  // counter test
+
+  // wait until no command is held or in flight, so that two counter reads form a matched pair
+  task automatic wait_idle();
+    int waited;
+    wait_quiet();
+    waited = 0;
+    while (status_busy) begin
+      @(core_sample);
+      waited++;
+      if (waited > SETTLE_CYCLES) begin
+        fail("status_busy still high with no traffic");
+        return;
+      end
+    end
+  endtask
+
+  task automatic read_pair(output logic [31:0] accepted, output logic [31:0] stalls);
+    wait_idle();
+    reg_read_checked(8'hC2);
+    accepted = read_result;
+    reg_read_checked(8'hC3);
+    stalls = read_result;
+  endtask
+
+  task automatic write_pair(logic [31:0] accepted, logic [31:0] stalls);
+    wait_idle();
+    reg_write_checked(8'hC2, accepted);
+    reg_write_checked(8'hC3, stalls);
+  endtask
+
+  // one command alone adds one acceptance and a stall cycle for every pass after the first
+  task automatic single_command_case(command_t command, string name);
+    logic [31:0] accepted_before;
+    logic [31:0] stalls_before;
+    logic [31:0] accepted_after;
+    logic [31:0] stalls_after;
+    int          passes;
+    passes = model.passes(command);
+    read_pair(accepted_before, stalls_before);
+    send(command);
+    read_pair(accepted_after, stalls_after);
+    if (accepted_after - accepted_before != 1 || stalls_after - stalls_before != passes - 1)
+      fail($sformatf("%s of %0d passes added %0d accepted and %0d stall cycles, expected 1 and %0d", name,
+                     passes, accepted_after - accepted_before, stalls_after - stalls_before, passes - 1));
+    $display("counters: %s of %0d passes added %0d accepted and %0d stall cycles", name, passes,
+             accepted_after - accepted_before, stalls_after - stalls_before);
+  endtask
+
+  // a counter write cut by reg_rst_n on the idle core, then a read in the first cycle after the release
+  // The write is done at most once, so the count is the old one or the written one.
+  task automatic counter_write_cut(logic [7:0] address, output bit performed);
+    reg_result_t result;
+    logic [31:0] old_value;
+    logic [31:0] value;
+    bit          cut;
+    wait_idle();
+    old_value = model.reg_read(address);
+    value = $urandom();
+    cut = 1'b0;
+    fork
+      reg_request(1'b1, address, value, result);
+      begin
+        @(reg_drive);
+        #(0.8 * reg_period_ns + $urandom_range(50) * 0.1 * period_ns);
+        if (!reg_ack) begin
+          reg_rst_n = 1'b0;
+          reg_req = 1'b0;
+          cut = 1'b1;
+        end
+      end
+    join
+    performed = 1'b1;
+    if (!cut) begin
+      counter_written(address, value, result);
+      reg_release();
+      return;
+    end
+    repeat ($urandom_range(3, 1)) @(reg_sample);
+    @(reg_drive);
+    reg_rst_n = 1'b1;
+    reg_request(1'b0, address, $urandom(), result);
+    if (!result.done) begin
+      fail($sformatf("first read of 0x%02h after reg_rst_n not acknowledged", address));
+    end else if (result.data !== old_value && result.data !== value) begin
+      fail($sformatf("0x%02h reads 0x%08h after a cut write, neither 0x%08h nor 0x%08h", address,
+                     result.data, old_value, value));
+    end else begin
+      model.count_edge(1'b0, 1'b0, 1'b1, address, result.data);
+      performed = result.data === value;
+      reg_checked++;
+    end
+    reg_release();
+  endtask
+
+  // a counter write with rst_n falling in a chosen phase
+  // Phase 0 raises the request during the reset, phase 1 resets the core in the cycle after it starts
+  // the access, and phase 2 in the cycle after the write is done, before the core takes its
+  // acknowledge. The write is then done once more after the reset. Phase 3 resets the core in the cycle
+  // after it takes its acknowledge, and phase 4 while reg_ack is high, so the reset clears the count.
+  task automatic counter_write_core_reset(logic [7:0] address, int phase);
+    reg_result_t result;
+    logic [31:0] value;
+    int          edges;
+    value = $urandom() | 32'h1;
+    wait_idle();
+    case (phase)
+      0: begin
+        @(core_drive);
+        rst_n = 1'b0;
+        fork
+          reg_request(1'b1, address, value, result);
+          begin
+            repeat (12) @(reg_sample);
+            @(core_drive);
+            rst_n = 1'b1;
+          end
+        join
+      end
+      1, 2, 3: begin
+        case (phase)
+          1: edges = 3;
+          2: edges = 5;
+          default: edges = 6;
+        endcase
+        fork
+          reg_request(1'b1, address, value, result);
+          begin
+            @(reg_drive);
+            @(posedge reg_clk);
+            repeat (edges) @(posedge clk);
+            #(0.5 * period_ns);
+            rst_n = 1'b0;
+            wait_cycles($urandom_range(4, 1));
+            @(core_drive);
+            rst_n = 1'b1;
+          end
+        join
+      end
+      default: begin
+        reg_request(1'b1, address, value, result);
+        @(core_drive);
+        rst_n = 1'b0;
+        wait_cycles($urandom_range(6, 1));
+        @(core_drive);
+        rst_n = 1'b1;
+      end
+    endcase
+    if (!result.done)
+      fail($sformatf("write of 0x%02h with a core reset in phase %0d not acknowledged", address, phase));
+    else if (phase < 3)
+      model.count_edge(1'b0, 1'b0, 1'b1, address, value);
+    reg_release();
+    while (!ready_seen)
+      @(core_sample);
+    reg_read_checked(address);
+    if (phase < 3 && read_result !== value)
+      fail($sformatf("0x%02h reads 0x%08h after a write cut by rst_n in phase %0d, expected 0x%08h",
+                     address, read_result, phase, value));
+    if (phase >= 3 && read_result !== 32'd0)
+      fail($sformatf("0x%02h reads 0x%08h after rst_n in phase %0d, expected zero", address, read_result,
+                     phase));
+  endtask
+
+  task automatic test_counters();
+    logic [31:0] accepted;
+    logic [31:0] stalls;
+    command_t    command;
+    bit          done;
+    bit          performed;
+    int          performed_cuts;
+    logic [7:0]  neighbours [6] = '{8'h02, 8'h03, 8'h42, 8'h43, 8'h82, 8'h83};
+
+    // first accesses after the power-up reset
+    reset_all();
+    reg_read_checked(8'hC2);
+    reg_read_checked(8'hC3);
+    if (model.reg_read(8'hC2) !== 32'd0 || model.reg_read(8'hC3) !== 32'd0)
+      fail("counts not zero after the power-up reset");
+    fill_banks();
+    wait_idle();
+    read_pair(accepted, stalls);
+    if (accepted != WORDS || stalls != 0)
+      fail($sformatf("bank fill counted %0d accepted and %0d stall cycles, expected %0d and 0", accepted,
+                     stalls, WORDS));
+    $display("counters: banks filled, %0d accepted and %0d stall cycles counted", accepted, stalls);
+
+    // released addresses and neighbours in the other maps leave the counts alone
+    write_pair(32'h1357_9BDF, 32'h2468_ACE0);
+    for (int address = 8'hC0; address <= 8'hFF; address++)
+      if (!is_counter(8'(address)))
+        reg_write_checked(8'(address), $urandom());
+    foreach (neighbours[k])
+      reg_write_checked(neighbours[k], $urandom());
+    read_pair(accepted, stalls);
+    for (int address = 8'hC0; address <= 8'hFF; address++)
+      reg_read_checked(8'(address));
+    foreach (neighbours[k])
+      reg_read_checked(neighbours[k]);
+    $display("counters: released addresses done, %0d register reads checked", reg_checked);
+
+    // each command alone
+    program_pattern(1, rotate_pattern(5));
+    program_pattern(2, bit_reversal_pattern());
+    program_pattern(3, corner_turn_pattern());
+    program_pattern(4, broadcast_pattern(6));
+    write_pair(32'd0, 32'd0);
+    command = make_command(1'b1, 1'b0, 5'd2, random_offsets(), '1);
+    if (model.passes(command) != 4)
+      fail("model gives bit reversal other than four passes");
+    single_command_case(command, "bit reversal read");
+    command = make_command(1'b1, 1'b1, 5'd3, random_offsets(), '1);
+    if (model.passes(command) != 4)
+      fail("model gives the corner turn other than four passes");
+    single_command_case(command, "corner turn write");
+    single_command_case(make_command(1'b1, 1'b0, 5'd3, random_offsets(), '1), "corner turn read");
+    single_command_case(make_command(1'b1, 1'b0, 5'd1, random_offsets(), '1), "rotate read");
+    single_command_case(make_command(1'b1, 1'b1, 5'd4, {16{8'($urandom())}}, '1), "broadcast write");
+    single_command_case(make_command(1'b0, 1'b0, 5'd0, random_offsets(), random_mask()), "private read");
+
+    // reads during back-pressure, then the pair once idle
+    write_pair(32'd0, 32'd0);
+    traffic_contexts = 8'hFF;
+    traffic_patterns = 32'h0000_001F;
+    spell_high_min = 5;
+    spell_high_max = 40;
+    spell_low_min = 1;
+    spell_low_max = 30;
+    ready_mode = READY_SPELLS;
+    start_traffic(40, 25);
+    for (int n = 0; n < 12; n++) begin
+      wait_cycles($urandom_range(40, 5));
+      reg_read_checked(n % 2 == 0 ? 8'hC3 : 8'hC2);
+    end
+    hold_traffic();
+    ready_mode = READY_HIGH;
+    read_pair(accepted, stalls);
+    if (stalls == 0)
+      fail("no stall cycle counted under back-pressure");
+    $display("counters: back-pressure done, %0d accepted and %0d stall cycles, %0d returns checked",
+             accepted, stalls, returns_checked);
+
+    // writes in cycles with an acceptance, one command a cycle
+    done = 1'b0;
+    fork
+      while (!done)
+        send(make_command(1'b0, 1'b0, 5'($urandom_range(7)), random_offsets(), '1));
+      begin
+        wait_cycles(20);
+        reg_write_checked(8'hC2, $urandom());
+        reg_read_checked(8'hC2);
+        reg_write_checked(8'hC2, 32'hFFFF_FFFE);
+        reg_read_checked(8'hC2);
+        reg_write_checked(8'hC2, 32'd0);
+        reg_read_checked(8'hC2);
+        reg_write_checked(8'hC3, $urandom());
+        reg_read_checked(8'hC3);
+        done = 1'b1;
+      end
+    join
+    wait_idle();
+    $display("counters: writes during acceptances done, %0d writes met an acceptance", write_event_cases[0]);
+
+    // writes in stalled cycles, with the command register held behind a hold
+    start_traffic(50, 20);
+    wait_cycles(20);
+    set_ready(1'b0);
+    wait_cycles(40);
+    reg_write_checked(8'hC3, $urandom());
+    reg_read_checked(8'hC3);
+    reg_write_checked(8'hC3, 32'hFFFF_FFF8);
+    reg_read_checked(8'hC3);
+    reg_write_checked(8'hC3, 32'd0);
+    reg_read_checked(8'hC3);
+    reg_write_checked(8'hC2, $urandom());
+    reg_read_checked(8'hC2);
+    hold_traffic();
+    ready_mode = READY_HIGH;
+    wait_idle();
+    $display("counters: writes during stalls done, %0d writes met a stall cycle", write_event_cases[1]);
+
+    // carries, then both counts run into their end and stop there
+    write_pair(32'h00FF_FFFE, 32'h7FFF_FFFD);
+    for (int n = 0; n < 4; n++)
+      send(make_command(1'b1, 1'b0, 5'd2, random_offsets(), '1));
+    read_pair(accepted, stalls);
+    write_pair(32'hFFFF_FFF0, 32'hFFFF_FFF0);
+    fork
+      for (int n = 0; n < 8; n++) begin
+        send(make_command(1'b1, 1'b0, 5'd2, random_offsets(), '1));
+        send(make_command(1'b0, 1'b0, 5'd0, random_offsets(), '1));
+        send(make_command(1'b0, 1'b1, 5'd0, random_offsets(), '1));
+      end
+      begin
+        wait_cycles(4);
+        reg_read_checked(8'hC2);
+        reg_read_checked(8'hC3);
+      end
+    join
+    read_pair(accepted, stalls);
+    if (accepted !== 32'hFFFF_FFFF || stalls !== 32'hFFFF_FFFF)
+      fail($sformatf("counts 0x%08h and 0x%08h after 24 events each from 0xfffffff0, expected 0xffffffff",
+                     accepted, stalls));
+    for (int n = 0; n < 3; n++)
+      send(make_command(1'b1, 1'b0, 5'd3, random_offsets(), '1));
+    read_pair(accepted, stalls);
+    if (accepted !== 32'hFFFF_FFFF || stalls !== 32'hFFFF_FFFF)
+      fail("counts left 0xffffffff after more events");
+    write_pair(32'd0, 32'd0);
+    read_pair(accepted, stalls);
+    if (accepted !== 32'd0 || stalls !== 32'd0)
+      fail("a write of zero did not clear the stopped counts");
+    $display("counters: saturation done");
+
+    // core resets in mid-count and on the idle core, each followed by both reads
+    for (int r = 0; r < 3; r++) begin
+      write_pair(32'h0001_0000, 32'h0002_0000);
+      if (r < 2) begin
+        ready_mode = READY_SPELLS;
+        start_traffic(40, 25);
+        wait_cycles($urandom_range(150, 60));
+      end
+      core_reset_pulse(r == 1 ? 0 : $urandom_range(4, 1));
+      reg_read_checked(8'hC2);
+      reg_read_checked(8'hC3);
+      hold_traffic();
+      ready_mode = READY_HIGH;
+      read_pair(accepted, stalls);
+      if (accepted >= 32'h0001_0000 || stalls >= 32'h0002_0000)
+        fail($sformatf("counts 0x%08h and 0x%08h after rst_n, not cleared", accepted, stalls));
+      if (r == 2 && (accepted != 0 || stalls != 0))
+        fail("counts not zero after rst_n on the idle core");
+    end
+    $display("counters: core resets done, %0d returns checked", returns_checked);
+
+    // register resets in mid-count, one shorter than a clk cycle
+    for (int r = 0; r < 2; r++) begin
+      write_pair(32'h4000_0000, 32'h5000_0000);
+      ready_mode = READY_SPELLS;
+      start_traffic(40, 25);
+      wait_cycles($urandom_range(100, 40));
+      @(reg_drive);
+      reg_rst_n = 1'b0;
+      if (r == 0)
+        wait_cycles($urandom_range(60, 20));
+      else
+        #(0.3 * period_ns);
+      @(reg_drive);
+      reg_rst_n = 1'b1;
+      reg_read_checked(8'hC2);
+      reg_read_checked(8'hC3);
+      hold_traffic();
+      ready_mode = READY_HIGH;
+      read_pair(accepted, stalls);
+      if (accepted < 32'h4000_0000 || stalls < 32'h5000_0000)
+        fail($sformatf("counts 0x%08h and 0x%08h after reg_rst_n alone, cleared", accepted, stalls));
+    end
+    $display("counters: register resets done");
+
+    // counter writes cut by reg_rst_n
+    performed_cuts = 0;
+    for (int n = 0; n < 12; n++) begin
+      counter_write_cut(n % 2 == 0 ? 8'hC2 : 8'hC3, performed);
+      performed_cuts += performed;
+      reg_read_checked(n % 2 == 0 ? 8'hC3 : 8'hC2);
+    end
+    $display("counters: 12 writes cut by reg_rst_n, %0d of them done", performed_cuts);
+
+    // counter writes with rst_n in each phase
+    for (int phase = 0; phase < 5; phase++) begin
+      counter_write_core_reset(8'hC2, phase);
+      counter_write_core_reset(8'hC3, phase);
+    end
+    $display("counters: core resets during writes done");
+
+    if (write_event_cases[0] == 0 || write_event_cases[1] == 0)
+      fail($sformatf("writes met %0d acceptances and %0d stall cycles of their own counter, expected some of both",
+                     write_event_cases[0], write_event_cases[1]));
+  endtask
+
   // run
 
   initial begin
@@ -1988,6 +2499,7 @@
       "reset_reg":    test_reset_reg();
       "idle":         test_idle();
       "mixed":        test_mixed();
+      "counters":     test_counters();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=reset_core +seed=11 +reset_at_start",
       "+test=reset_reg +seed=8",
       "+test=idle +seed=9",
-      "+test=mixed +seed=10"
+      "+test=mixed +seed=10",
+      "+test=counters +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
