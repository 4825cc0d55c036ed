// desman-lmu top-level testbench

`timescale 1ns/1ps

module desman_lmu_tb;

  import lmu_model_pkg::*;

  // bounds from the interface specification
  localparam int RELEASE_FIRST = 4;
  localparam int RELEASE_LAST = 5;
  localparam int DEPTH_MAX = 6;
  localparam int REG_ACK_EDGES = 5;
  localparam int REG_TAKE_EDGE = 3;
  localparam int REG_RELEASE_EDGES = 4;
  localparam int CORE_RESET_ACK_EDGES = 4;

  // bounds of the bench's own
  localparam int RETURN_GAP_LIMIT = 64;
  localparam int STALL_ACCEPT_LIMIT = 14;
  localparam int SETTLE_CYCLES = 40;
  localparam int READY_HISTORY = 256;

  // run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         reg_period_ns;
  int          trace_from;
  int          trace_to;
  int          failure_limit;

  // ports
  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [127:0] cmd_addr;
  logic [15:0]  cmd_mask;
  logic [4:0]   cmd_pattern;
  logic [5:0]   cmd_tag;
  logic [511:0] cmd_wdata;
  logic         cmd_ready;
  logic         rd_ready;
  logic         rd_valid;
  logic [5:0]   rd_tag;
  logic [511:0] rd_data;
  logic         status_busy;
  logic         status_stall;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  desman_lmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_mask     (cmd_mask),
    .cmd_pattern  (cmd_pattern),
    .cmd_tag      (cmd_tag),
    .cmd_wdata    (cmd_wdata),
    .cmd_ready    (cmd_ready),
    .rd_ready     (rd_ready),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_data      (rd_data),
    .status_busy  (status_busy),
    .status_stall (status_stall),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  lmu_model model;

  // core scoreboard state
  typedef struct {
    return_t result;
    int      due;
    bit      exact;
    int      accepted;
    int      passes;
    bit      after_stall;
  } pending_t;

  int           cycle;
  pending_t     pending [$];
  bit           core_reset_seen;
  bit           ready_seen;
  int           release_cycles;
  bit           ready_exact;
  int           busy_until;
  int           last_stall;
  int           accepts_after_stall;
  int           stall_run;
  int           stall_accepts;
  int           write_sure_until;
  int           write_max_until;
  int           ready_deadline;
  int           held_passes;
  bit           busy_known;
  bit           busy_expect;
  bit           stall_expect;
  int           return_gap;
  bit           prev_rd_valid;
  bit           prev_rd_ready;
  logic [5:0]   prev_rd_tag;
  logic [511:0] prev_rd_data;
  int           accepted_count;
  int           returns_checked;
  int           exact_returns;
  int           drain_timed;
  int           status_checked;
  int           passes_seen [17];

  // throughput window
  bit           steady_active;
  bit           steady_started;
  int           steady_first;
  int           steady_last;
  int           steady_accepts;

  // register scoreboard state
  int           reg_cycle;
  int           reg_checked;
  bit           reg_open;
  bit           reg_acked;
  bit           reg_is_read;
  bit           prev_reg_req;
  bit           prev_reg_ack;
  int           reg_release_wait;
  int           core_reset_reg_edges;
  int           core_high_edges;
  int           reg_high_edges;
  int           reg_edge_clk;
  int           reg_resets;
  int           reg_resets_seen;
  int           clk_edges;
  int           ready_edges;
  int           ready_count;
  bit           ready_history [READY_HISTORY];
  bit           rdata_known;
  logic [31:0]  rdata_last;

  // outputs are judged only once a reset has been asserted
  bit           armed;

  // failures and the verdict
  int failures;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    if (failures >= failure_limit) begin
      $display("%s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d commands accepted, %0d returns checked (%0d timed exactly), %0d status cycles, %0d register reads",
             test_name, accepted_count, returns_checked, exact_returns, status_checked, reg_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("%s: %0d failures", test_name, failures);
    $finish;
  endtask

  // clocks
  // reg_clk starts with an offset so that its edges drift across the core clock.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 40.0;
    if (!$value$plusargs("max_failures=%d", failure_limit))
      failure_limit = 8;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from < 0 ? -2 : trace_from + 40;
    void'($urandom(seed));

    // Optionally assert both resets before the first clock edge, a legal power-up order in which
    // the reset synchronizers have never released. The design's assertions stay off until the bench
    // arms, because from random initial values a quad can take one clock edge on its power-up
    // contents before the timed reset reaches it.
    if ($test$plusargs("reset_at_start")) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      $assertoff;
      #(0.1 * period_ns);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_period_ns * 0.31);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // core timing points: drive after the edge, sample just before the next one
  event core_drive;
  event core_sample;

  always @(posedge clk) begin
    #(0.2 * period_ns);
    ->core_drive;
    #(0.6 * period_ns);
    cycle++;
    monitor_core();
    ->core_sample;
  end

  // register timing points
  event reg_drive;
  event reg_sample;

  always @(posedge reg_clk) begin
    #(0.2 * reg_period_ns);
    ->reg_drive;
    #(0.6 * reg_period_ns);
    reg_cycle++;
    monitor_reg();
    ->reg_sample;
  end

  // command stream

  command_t command_queue [$];
  command_t current;
  bit       current_valid;
  bit       accepted_now;
  bit       refused_now;
  int       gap_percent;
  bit [5:0] next_tag;

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[32*lane +: 32] = $urandom();
    return data;
  endfunction

  function automatic logic [127:0] random_offsets();
    logic [127:0] offsets;
    for (int lane = 0; lane < LANES; lane++)
      offsets[8*lane +: 8] = 8'($urandom());
    return offsets;
  endfunction

  function automatic logic [15:0] random_mask();
    int draw;
    draw = $urandom_range(99);
    if (draw < 3)
      return '0;
    if (draw < 15)
      return 16'($urandom());
    return '1;
  endfunction

  // drive the head of the queue, or noise while no command is offered
  // A waiting command sometimes gets new write data, since only the command at the transfer edge counts.
  always @(core_drive) begin
    if (accepted_now)
      current_valid = 1'b0;
    if (current_valid && refused_now && $urandom_range(3) == 0)
      current.wdata = random_data();
    if (!current_valid && command_queue.size() > 0
        && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      current = command_queue.pop_front();
      current_valid = 1'b1;
    end
    if (current_valid) begin
      cmd_valid = 1'b1;
      cmd_op = {current.vector, current.write};
      cmd_addr = current.address;
      cmd_mask = current.mask;
      cmd_pattern = current.pattern;
      cmd_tag = current.tag;
      cmd_wdata = current.wdata;
    end else begin
      cmd_valid = 1'b0;
      cmd_op = 2'($urandom());
      cmd_addr = random_offsets();
      cmd_mask = 16'($urandom());
      cmd_pattern = 5'($urandom());
      cmd_tag = 6'($urandom());
      cmd_wdata = random_data();
    end
  end

  // queue a command without waiting for room
  function automatic void enqueue(command_t command);
    command.tag = next_tag;
    next_tag++;
    command_queue.push_back(command);
  endfunction

  // queue a command, keeping a few in hand so the port never starves
  task automatic send(command_t command);
    while (command_queue.size() >= 4)
      @(core_sample);
    enqueue(command);
  endtask

  function automatic command_t make_command(bit vector, bit write, logic [4:0] pattern,
                                            logic [127:0] address, logic [15:0] mask);
    command_t command;
    command.vector = vector;
    command.write = write;
    command.pattern = pattern;
    command.address = address;
    command.mask = mask;
    command.tag = '0;
    command.wdata = random_data();
    return command;
  endfunction

  // wait until every queued command is accepted and every read has returned
  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || current_valid || pending.size() > 0) begin
      @(core_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d queued, %0d reads outstanding",
                       command_queue.size(), pending.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet_input();
    while (command_queue.size() > 0 || current_valid)
      @(core_sample);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_sample);
  endtask

  // background traffic on the contexts and patterns that no register access touches

  bit        traffic_on;
  bit        traffic_hold;
  bit        traffic_busy;
  bit [7:0]  traffic_contexts;
  bit [31:0] traffic_patterns;
  int        traffic_private_percent;
  int        traffic_write_percent;

  function automatic logic [127:0] narrow_addresses(int choices);
    logic [127:0] address;
    logic [7:0]   words [4];
    for (int k = 0; k < 4; k++)
      words[k] = 8'($urandom());
    for (int lane = 0; lane < LANES; lane++)
      address[8*lane +: 8] = words[$urandom_range(choices - 1)];
    return address;
  endfunction

  function automatic int usable_pattern();
    int p;
    do
      p = $urandom_range(31);
    while (!traffic_patterns[p]);
    return p;
  endfunction

  function automatic int usable_context();
    int m;
    do
      m = $urandom_range(7);
    while (!traffic_contexts[m]);
    return m;
  endfunction

  function automatic command_t random_command();
    bit write;
    write = $urandom_range(99) < traffic_write_percent;
    if ($urandom_range(99) < traffic_private_percent)
      return make_command(1'b0, write, 5'(usable_context()), random_offsets(), random_mask());
    if ($urandom_range(1))
      return make_command(1'b1, write, 5'(usable_pattern()), narrow_addresses($urandom_range(4, 1)),
                          random_mask());
    return make_command(1'b1, write, 5'(usable_pattern()), random_offsets(), random_mask());
  endfunction

  task automatic traffic_loop();
    while (traffic_on) begin
      if (traffic_hold) begin
        @(core_sample);
      end else begin
        traffic_busy = 1'b1;
        send(random_command());
        traffic_busy = 1'b0;
      end
    end
  endtask

  task automatic start_traffic(int private_percent, int write_percent);
    traffic_private_percent = private_percent;
    traffic_write_percent = write_percent;
    traffic_hold = 1'b0;
    if (!traffic_on) begin
      traffic_on = 1'b1;
      fork
        traffic_loop();
      join_none
    end
  endtask

  // stop queueing and drop what is queued; the command on the port stays
  task automatic hold_traffic();
    traffic_hold = 1'b1;
    command_queue.delete();
    while (traffic_busy)
      @(core_sample);
    command_queue.delete();
  endtask

  // read-ready driver

  typedef enum {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_SPELLS, READY_MANUAL} ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_percent;
  int          spell_high_min;
  int          spell_high_max;
  int          spell_low_min;
  int          spell_low_max;
  int          spell_left;

  always @(core_drive) begin
    case (ready_mode)
      READY_HIGH:
        rd_ready = 1'b1;
      READY_TOGGLE:
        rd_ready = ~rd_ready;
      READY_RANDOM:
        rd_ready = $urandom_range(99) < ready_percent;
      READY_SPELLS: begin
        if (spell_left <= 0) begin
          rd_ready = ~rd_ready;
          if (rd_ready)
            spell_left = $urandom_range(spell_high_max, spell_high_min);
          else
            spell_left = $urandom_range(spell_low_max, spell_low_min);
        end
        spell_left--;
      end
      READY_MANUAL:
        rd_ready = rd_ready;
      default:
        rd_ready = 1'b1;
    endcase
  end

  task automatic set_ready(bit value);
    ready_mode = READY_MANUAL;
    @(core_drive);
    rd_ready = value;
  endtask

  // core scoreboard

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  function automatic command_t sampled_command();
    command_t command;
    command.vector = cmd_op[1];
    command.write = cmd_op[0];
    command.address = cmd_addr;
    command.mask = cmd_mask;
    command.pattern = cmd_pattern;
    command.tag = cmd_tag;
    command.wdata = cmd_wdata;
    return command;
  endfunction

  function automatic void compare_return(pending_t entry);
    if (rd_tag != entry.result.tag)
      fail($sformatf("rd_tag %0d, expected %0d (command accepted in cycle %0d)",
                     rd_tag, entry.result.tag, entry.accepted));
    for (int lane = 0; lane < LANES; lane++)
      if (entry.result.known[lane] && rd_data[32*lane +: 32] != entry.result.data[32*lane +: 32])
        fail($sformatf("rd_data lane %0d is %08h, expected %08h (tag %0d, accepted in cycle %0d)",
                       lane, rd_data[32*lane +: 32], entry.result.data[32*lane +: 32],
                       entry.result.tag, entry.accepted));
  endfunction

  function automatic void clear_core_state();
    model.reset_core();
    pending.delete();
    ready_seen = 1'b0;
    ready_exact = 1'b1;
    busy_until = 0;
    last_stall = -1000;
    accepts_after_stall = 1;
    stall_run = 0;
    stall_accepts = 0;
    write_sure_until = 0;
    write_max_until = 0;
    ready_deadline = 0;
    held_passes = 1;
    busy_known = 1'b1;
    busy_expect = 1'b0;
    stall_expect = 1'b0;
    return_gap = 0;
    prev_rd_valid = 1'b0;
    prev_rd_ready = 1'b0;
    accepted_now = 1'b0;
    refused_now = 1'b0;
  endfunction

  function automatic void monitor_core();
    command_t command;
    return_t  result;
    int       passes;
    bit       clean;
    bit       known_true;
    bit       known_false;

    // print the ports for a window of cycles
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %0d valid %0d ready %0d op %0d mask %04h pattern %0d tag %0d | rd_valid %0d rd_ready %0d rd_tag %0d | busy %0d stall %0d | outstanding %0d",
               cycle, rst_n, cmd_valid, cmd_ready, cmd_op, cmd_mask, cmd_pattern, cmd_tag, rd_valid,
               rd_ready, rd_tag, status_busy, status_stall, pending.size());

    if (!armed)
      return;

    // core reset: no transfer, status low, everything in flight is lost
    if (!rst_n || core_reset_seen) begin
      if (!rst_n && (cmd_ready || rd_valid || status_busy || status_stall))
        fail($sformatf("in core reset cmd_ready %0d rd_valid %0d status_busy %0d status_stall %0d",
                       cmd_ready, rd_valid, status_busy, status_stall));
      clear_core_state();
      core_reset_seen = 1'b0;
      release_cycles = rst_n ? 1 : 0;
      return;
    end

    // registered status from the previous cycle
    if (busy_known && status_busy != busy_expect)
      fail($sformatf("status_busy %0d, expected %0d", status_busy, busy_expect));
    if (status_stall != stall_expect)
      fail($sformatf("status_stall %0d, expected %0d", status_stall, stall_expect));
    if (busy_known)
      status_checked++;

    // cmd_ready rises after the third edge that samples rst_n high, or one edge later
    if (!ready_seen) begin
      accepted_now = 1'b0;
      release_cycles++;
      if (rd_valid)
        fail("rd_valid high before cmd_ready rose after core reset");
      if (cmd_ready) begin
        if (release_cycles < RELEASE_FIRST)
          fail($sformatf("cmd_ready rose %0d cycles after the core reset release", release_cycles - 1));
        ready_seen = 1'b1;
      end else begin
        if (release_cycles >= RELEASE_LAST)
          fail("cmd_ready did not rise after the core reset release");
        busy_known = 1'b1;
        busy_expect = 1'b0;
        stall_expect = 1'b0;
        return;
      end
    end

    // a waiting command issues by REQ_DEPTH + 1 cycles after the last stall
    if (!cmd_ready && cycle >= ready_deadline)
      fail($sformatf("cmd_ready still low in cycle %0d, last stall in cycle %0d, held command of %0d passes",
                     cycle, last_stall, held_passes));

    // expected status for the next cycle, from this cycle's state
    known_true = pending.size() > 0 || !cmd_ready || cycle <= write_sure_until;
    known_false = !known_true && cycle > write_max_until && cycle - last_stall > SETTLE_CYCLES;
    busy_known = known_true || known_false;
    busy_expect = known_true;
    stall_expect = !cmd_ready;

    // held return stays put
    if (prev_rd_valid && !prev_rd_ready) begin
      if (!rd_valid)
        fail("rd_valid fell while rd_ready was low");
      else if (rd_tag != prev_rd_tag || rd_data != prev_rd_data)
        fail("rd_tag or rd_data changed while rd_valid & !rd_ready");
    end

    // cmd_ready from the pass count of the held command
    if (ready_exact && cmd_ready != (cycle > busy_until))
      fail($sformatf("cmd_ready %0d, expected %0d (held command busy until cycle %0d)",
                     cmd_ready, cycle > busy_until, busy_until));

    // read returns in acceptance order
    if (rd_valid) begin
      return_gap = 0;
      if (pending.size() == 0) begin
        fail($sformatf("rd_valid with no read outstanding (rd_tag %0d)", rd_tag));
      end else begin
        if (!(prev_rd_valid && !prev_rd_ready)) begin
          if (pending[0].exact && cycle != pending[0].due)
            fail($sformatf("return of tag %0d in cycle %0d, expected in cycle %0d (%0d passes, accepted in cycle %0d)",
                           pending[0].result.tag, cycle, pending[0].due, pending[0].passes,
                           pending[0].accepted));
          if (pending[0].exact)
            exact_returns++;
          if (pending[0].exact && pending[0].after_stall)
            drain_timed++;
          if (steady_active && !steady_started) begin
            steady_started = 1'b1;
            steady_first = cycle;
          end
        end
        compare_return(pending[0]);
        if (rd_ready) begin
          void'(pending.pop_front());
          returns_checked++;
        end
      end
    end else if (pending.size() > 0) begin
      if (pending[0].exact && cycle >= pending[0].due)
        fail($sformatf("no return of tag %0d in cycle %0d (%0d passes, accepted in cycle %0d)",
                       pending[0].result.tag, pending[0].due, pending[0].passes, pending[0].accepted));
      return_gap++;
      if (return_gap == RETURN_GAP_LIMIT)
        fail($sformatf("no return for %0d cycles with %0d reads outstanding", return_gap, pending.size()));
    end

    // acceptance
    // The latency is exact for the second acceptance after the last stall, once the queues have
    // drained behind the first, and for any acceptance DEPTH_MAX cycles after it.
    accepted_now = cmd_valid && cmd_ready;
    refused_now = cmd_valid && !cmd_ready;
    if (accepted_now) begin
      command = sampled_command();
      passes = model.passes(command);
      result = model.execute(command);
      accepted_count++;
      passes_seen[passes]++;
      clean = accepts_after_stall >= 1 || cycle - last_stall >= DEPTH_MAX;
      accepts_after_stall++;
      if (clean)
        ready_exact = 1'b1;
      busy_until = cycle + passes - 1;
      held_passes = passes;
      ready_deadline = (last_stall + DEPTH_MAX + 1 > cycle + 1 ? last_stall + DEPTH_MAX + 1 : cycle + 1)
                       + passes - 1;
      if (command.write) begin
        if (command.mask != 0 && cycle + passes + 2 > write_sure_until)
          write_sure_until = cycle + passes + 2;
        if (command.mask == 0 && cycle + passes > write_sure_until)
          write_sure_until = cycle + passes;
        if (cycle + passes + 2 > write_max_until)
          write_max_until = cycle + passes + 2;
      end else begin
        pending.push_back('{result, cycle + 6 + passes, clean, cycle, passes,
                            cycle - last_stall < 3 * DEPTH_MAX});
      end
      if (steady_active) begin
        steady_last = cycle;
        if (steady_started)
          steady_accepts++;
      end
    end

    // a stall makes later timing unknown until traffic restarts on empty queues
    if (rd_valid && !rd_ready) begin
      last_stall = cycle;
      accepts_after_stall = 0;
      ready_exact = 1'b0;
      ready_deadline = cycle + DEPTH_MAX + held_passes;
      foreach (pending[i])
        if (pending[i].due > cycle)
          pending[i].exact = 1'b0;
      stall_run++;
      if (accepted_now)
        stall_accepts++;
      if (stall_accepts > STALL_ACCEPT_LIMIT)
        fail($sformatf("%0d commands accepted during %0d stalled cycles", stall_accepts, stall_run));
    end else begin
      stall_run = 0;
      stall_accepts = 0;
    end

    prev_rd_valid = rd_valid;
    prev_rd_ready = rd_ready;
    prev_rd_tag = rd_tag;
    prev_rd_data = rd_data;
  endfunction

  // register port

  always @(negedge reg_rst_n)
    reg_resets++;

  // count the reg_clk edges since rst_n fell, and the edges that sampled each reset high since it fell
  always @(posedge reg_clk) begin
    if (!rst_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    reg_high_edges = reg_rst_n ? reg_high_edges + 1 : 0;
    reg_edge_clk = clk_edges;
  end

  // restart the counts on a pulse between two edges
  always @(negedge rst_n)
    core_high_edges = 0;

  always @(negedge reg_rst_n)
    reg_high_edges = 0;

  // number the clk edges and keep cmd_ready of recent cycles, each under the edge that starts it
  always @(posedge clk)
    clk_edges++;

  always @(core_sample) begin
    ready_history[clk_edges % READY_HISTORY] = cmd_ready;
    ready_edges = clk_edges;
    if (cmd_ready)
      ready_count++;
  end

  function automatic void monitor_reg();
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace reg %0d (cycle %0d): reg_rst_n %0d req %0d write %0d addr %02h wdata %08h | ack %0d rdata %08h",
               reg_cycle, cycle, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
    if (!armed)
      return;
    if (!reg_rst_n || reg_resets != reg_resets_seen) begin
      reg_resets_seen = reg_resets;
      if (!reg_rst_n && reg_ack)
        fail("reg_ack high in register reset");
      if (reg_open && reg_is_read && !reg_acked)
        rdata_known = 1'b0;
      reg_open = 1'b0;
      reg_release_wait = 0;
      prev_reg_req = 1'b0;
      prev_reg_ack = 1'b0;
      return;
    end
    if (reg_req && !prev_reg_req) begin
      reg_open = 1'b1;
      reg_acked = 1'b0;
      reg_is_read = !reg_write;
      if (reg_ack)
        fail("reg_ack high when reg_req rose");
    end
    if (reg_ack && !prev_reg_ack) begin
      if (!reg_req || !reg_open || reg_acked)
        fail("reg_ack rose without a request waiting for it");
      if (core_reset_reg_edges > CORE_RESET_ACK_EDGES)
        fail($sformatf("reg_ack rose after reg_clk edge %0d of a core reset", CORE_RESET_ACK_EDGES));
      reg_acked = 1'b1;
      if (reg_is_read) begin
        rdata_last = reg_rdata;
        rdata_known = 1'b1;
      end
    end

    // The fall of reg_req crosses to clk and the acknowledge's fall crosses back, so reg_ack cannot fall
    // before the second edge after the one that samples reg_req low, which follows the third sample that
    // finds reg_req low. An earlier fall means an acknowledge that did not last.
    if (!reg_ack && prev_reg_ack) begin
      if (reg_req)
        fail("reg_ack fell while reg_req was high");
      else if (reg_release_wait < 3)
        fail("reg_ack fell before the second reg_clk edge after the one that sampled reg_req low");
    end

    // reg_rdata keeps the last read's data, through writes and between accesses
    if (rdata_known && !(reg_open && reg_is_read && !reg_acked) && reg_rdata != rdata_last)
      fail($sformatf("reg_rdata 0x%08h, the last read gave 0x%08h", reg_rdata, rdata_last));
    if (!reg_req && reg_ack) begin
      reg_release_wait++;
      if (reg_release_wait == REG_RELEASE_EDGES + 2)
        fail("reg_ack stayed high after reg_req fell");
    end else begin
      reg_release_wait = 0;
    end
    prev_reg_req = reg_req;
    prev_reg_ack = reg_ack;
  endfunction

  typedef struct {
    bit          done;
    logic [31:0] data;
  } reg_result_t;

  // raise a request and wait for its acknowledge
  // The request is taken at the first reg_clk edge that finds reg_ack low, and no earlier than the third
  // edge that samples reg_rst_n high. reg_ack must be high by the fifth edge after that one, or after the
  // first edge once rst_n rises again. A context write may be later by the clk cycles from the core's
  // start, at the third or fourth clk edge after that edge, to the first cycle with cmd_ready high. Those
  // cycles are rounded up to reg_clk edges, since the acknowledge crosses back on its own edges.
  task automatic reg_request(bit write, logic [7:0] address, logic [31:0] data, output reg_result_t result);
    int resets;
    bit waits_for_command;
    bit taking;
    int taken_edges;
    int stale_edges;
    int edges;
    int start_edge;
    int passed_edge;
    int previous_edge_clk;
    int ready_scan [2];
    bit ready_found [2];
    int command_wait;
    int allowed;
    bit late;
    result.done = 1'b0;
    result.data = '0;
    waits_for_command = write && address < 8'h80;
    @(reg_drive);
    resets = reg_resets;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    taking = 1'b0;
    taken_edges = -1;
    stale_edges = 0;
    command_wait = 0;
    late = 1'b0;
    forever begin
      @(reg_sample);
      if (!reg_rst_n || reg_resets != resets)
        return;

      // count the edges after the one that took the request, or after the first once rst_n rose
      if (taken_edges >= 0)
        taken_edges++;
      else if (taking)
        taken_edges = 0;
      edges = core_high_edges - 1 < taken_edges ? core_high_edges - 1 : taken_edges;

      // The core passes its acknowledge on at the seventh clk edge after the taking edge at the earliest,
      // and reg_ack rises no earlier than the second reg_clk edge after that. An earlier reg_ack is
      // another access's.
      if (taken_edges == 0)
        passed_edge = reg_edge_clk + 7;
      if (reg_ack && taken_edges >= 0) begin
        if (previous_edge_clk < passed_edge)
          fail($sformatf("reg_ack for the %0s of 0x%02h rose at reg_clk edge %0d after the taking edge",
                         write ? "write" : "read", address, taken_edges));
        break;
      end
      previous_edge_clk = reg_edge_clk;

      // An acknowledge left from the last access must fall before this request can be taken.
      if (reg_ack) begin
        stale_edges++;
        if (stale_edges == REG_RELEASE_EDGES + 2) begin
          fail($sformatf("reg_ack stayed high after the request for %0s of 0x%02h rose",
                         write ? "write" : "read", address));
          break;
        end
      end
      taking = taken_edges < 0 && !reg_ack && reg_high_edges >= REG_TAKE_EDGE - 1;

      // find the first cycle with cmd_ready high from each possible start
      if (edges == 0) begin
        start_edge = reg_edge_clk + 3;
        ready_scan = '{start_edge, start_edge + 1};
        ready_found = '{1'b0, 1'b0};
        command_wait = 0;
      end
      if (edges >= 0 && waits_for_command) begin
        for (int s = 0; s < 2; s++) begin
          while (!ready_found[s] && ready_scan[s] <= ready_edges) begin
            ready_found[s] = ready_history[ready_scan[s] % READY_HISTORY];
            if (!ready_found[s])
              ready_scan[s]++;
          end
          if (ready_scan[s] - start_edge - s > command_wait)
            command_wait = ready_scan[s] - start_edge - s;
        end
      end

      // check the bound
      allowed = REG_ACK_EDGES;
      if (waits_for_command)
        allowed += int'($ceil(real'(command_wait) * period_ns / reg_period_ns - 1.0e-6));
      if (edges >= allowed && !late) begin
        late = 1'b1;
        fail($sformatf("no reg_ack by reg_clk edge %0d after the one that took the %0s of 0x%02h",
                       allowed, waits_for_command ? "context write" : write ? "write" : "read", address));
      end
    end
    result.done = 1'b1;
    result.data = reg_rdata;
  endtask

  // lower the request and wait for the acknowledge to fall
  task automatic reg_release();
    @(reg_drive);
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 8'($urandom());
    reg_wdata = $urandom();
    forever begin
      @(reg_sample);
      if (!reg_ack || !reg_rst_n)
        break;
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output reg_result_t result);
    reg_request(write, address, data, result);
    if (result.done)
      reg_release();
  endtask

  // change the reg_clk period between accesses
  // The change is made after a sample, so the edge already scheduled keeps the old period.
  task automatic set_reg_period(real value);
    @(reg_sample);
    reg_period_ns = value;
  endtask

  // write a register and record it in the model
  task automatic reg_write_checked(logic [7:0] address, logic [31:0] data);
    reg_result_t result;
    reg_request(1'b1, address, data, result);
    if (!result.done)
      fail($sformatf("write of 0x%02h not acknowledged", address));
    else
      model.reg_write(address, data);
    reg_release();
  endtask

  // read a register and compare it with the model when acknowledged
  task automatic reg_read_checked(logic [7:0] address, logic [1:0] status = 2'b00);
    reg_result_t result;
    logic [31:0] expected;
    reg_request(1'b0, address, $urandom(), result);
    expected = model.reg_read(address, status);
    if (!result.done)
      fail($sformatf("read of 0x%02h not acknowledged", address));
    else if (result.data !== expected)
      fail($sformatf("reg_rdata 0x%08h from 0x%02h, expected 0x%08h", result.data, address, expected));
    else
      reg_checked++;
    reg_release();
  endtask

  task automatic program_pattern(int pattern, logic [63:0] banks);
    reg_write_checked(8'(8'h80 + 2 * pattern), banks[31:0]);
    reg_write_checked(8'(8'h81 + 2 * pattern), banks[63:32]);
  endtask

  function automatic logic [15:0] random_context();
    logic [15:0] value;
    value[7:0] = 8'($urandom());
    case ($urandom_range(7))
      0: value[15:8] = 8'd0;
      1: value[15:8] = 8'd1;
      2: value[15:8] = 8'd255;
      3: value[15:8] = 8'd128;
      default: value[15:8] = 8'($urandom_range(64, 2));
    endcase
    return value;
  endfunction

  task automatic program_context(int lane, int microthread, logic [15:0] value);
    reg_write_checked(8'(8 * lane + microthread), {16'($urandom()), value});
  endtask

  // common sequences

  // hold both resets, then release them together
  // The first assertion comes after both clocks have run with the resets high, so that every
  // asynchronous reset, including those of gated flops that see no clock edge in reset, gets its edge.
  task automatic reset_all(int cycles = 6);
    if (!armed) begin
      repeat (4) @(reg_sample);
      @(core_drive);
      armed = 1'b1;
      $asserton;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(cycles);
    @(core_drive);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    while (!ready_seen)
      @(core_sample);
  endtask

  // write every word of every bank through a context that is still zero
  task automatic fill_banks(int microthread = 0);
    for (int word = 0; word < WORDS; word++)
      send(make_command(1'b0, 1'b1, 5'(microthread), {16{8'(word)}}, '1));
  endtask

  function automatic logic [63:0] crowded_pattern();
    logic [63:0] banks;
    logic [3:0]  choices [4];
    int          spread;
    spread = $urandom_range(3);
    for (int k = 0; k < 4; k++)
      choices[k] = 4'($urandom());
    for (int lane = 0; lane < LANES; lane++)
      banks[4*lane +: 4] = choices[$urandom_range(spread)];
    if ($urandom_range(3) == 0)
      for (int lane = 0; lane < LANES; lane++)
        banks[4*lane +: 4] = 4'($urandom());
    return banks;
  endfunction

  // write words through microthread 0 after a core reset, then read them through microthread 1 and
  // pattern 1, which must both be back at their reset values
  task automatic check_after_core_reset();
    logic [127:0] offsets;
    offsets = random_offsets();
    send(make_command(1'b0, 1'b1, 5'd0, offsets, '1));
    send(make_command(1'b0, 1'b0, 5'd1, offsets, '1));
    send(make_command(1'b1, 1'b0, 5'd1, offsets, '1));
  endtask

  // tests

  task automatic test_idle();
    reset_all();
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int k = 0; k < 1500; k++) begin
      @(core_sample);
      if (!cmd_ready || rd_valid || status_busy || status_stall || reg_ack)
        fail($sformatf("idle outputs cmd_ready %0d rd_valid %0d status_busy %0d status_stall %0d reg_ack %0d",
                       cmd_ready, rd_valid, status_busy, status_stall, reg_ack));
      if (k % 500 == 499)
        $display("idle: %0d cycles quiet", k + 1);
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // Check the state that the first reset leaves, through commands and then every context and pattern word.
  // Started with +reset_at_start from random initial values, it shows a quad register that the reset missed.
  task automatic test_power_up();
    logic [127:0] offsets;
    reset_all();

    // write one word a lane, then read it through every microthread and pattern
    offsets = random_offsets();
    send(make_command(1'b0, 1'b1, 5'd0, offsets, '1));
    for (int microthread = 0; microthread < 8; microthread++)
      send(make_command(1'b0, 1'b0, 5'(microthread), offsets, '1));
    for (int p = 0; p < 32; p++)
      send(make_command(1'b1, 1'b0, 5'(p), offsets, '1));
    wait_quiet();
    $display("power_up: %0d returns checked", returns_checked);

    // read back the reset contexts and patterns
    for (int address = 0; address < 8'hC0; address++)
      reg_read_checked(8'(address));
    $display("power_up: %0d contexts and pattern words read back", reg_checked);
  endtask

  task automatic test_workload();
    command_t command;
    real      throughput;
    reset_all();
    program_pattern(1, rotate_pattern(1));
    program_pattern(2, rotate_pattern(6));
    program_pattern(3, rotate_pattern(11));
    fill_banks();
    wait_quiet();
    $display("workload: rotates loaded, banks filled");

    // sustained conflict-free traffic, with status reads while every pass is the last
    steady_active = 1'b1;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    fork
      begin
        wait_cycles(300);
        for (int k = 0; k < 4; k++) begin
          reg_read_checked(8'hC1, 2'b01);
          wait_cycles(200);
        end
      end
    join_none
    for (int n = 0; n < 3000; n++) begin
      int draw;
      draw = $urandom_range(99);
      if (draw < 45)
        command = make_command(1'b0, draw < 15, 5'($urandom_range(7)), random_offsets(), '1);
      else if (draw < 90)
        command = make_command(1'b1, draw < 60, 5'($urandom_range(3)), random_offsets(), '1);
      else
        command = make_command(1'b1, 1'b0, 5'($urandom_range(3)), random_offsets(), random_mask());
      send(command);
      if (n % 1000 == 999)
        $display("workload: %0d commands sent, %0d returns checked", n + 1, returns_checked);
    end
    wait_quiet();
    steady_active = 1'b0;
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (!steady_started || steady_last <= steady_first) begin
      fail("no steady window");
    end else begin
      throughput = real'(steady_accepts) / real'(steady_last - steady_first + 1) * 512.0 / period_ns;
      $display("workload: %0d commands in %0d cycles after the first return", steady_accepts,
               steady_last - steady_first + 1);
      $display("FIGURE throughput_gbps %0.3f", throughput);
      if (throughput < 71.68)
        fail($sformatf("throughput %0.3f Gb/s below 71.68", throughput));
    end
    if (exact_returns != returns_checked)
      fail("some returns were not timed");
  endtask

  task automatic test_private();
    bit done;
    reset_all();
    fill_banks();
    wait_quiet();
    $display("private: banks filled");

    // set one microthread at a time while traffic uses the ones already set
    traffic_contexts = 8'h01;
    done = 1'b0;
    fork
      begin
        for (int m = 1; m < CONTEXTS; m++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (m == 1 && lane == 0)
              program_context(lane, m, {8'd10, 8'd250});
            else
              program_context(lane, m, random_context());
          end
          for (int lane = m % 3; lane < LANES; lane += 3)
            reg_read_checked(8'(8 * lane + m));
          traffic_contexts[m] = 1'b1;
          $display("private: microthread %0d set in every lane, %0d returns checked", m, returns_checked);
        end
        done = 1'b1;
      end
      begin
        while (!done)
          send(make_command(1'b0, $urandom_range(2) == 0, 5'(usable_context()), random_offsets(),
                            random_mask()));
      end
    join

    // offsets below the length, within twice it, and beyond
    for (int n = 0; n < 600; n++) begin
      logic [127:0] offsets;
      offsets = random_offsets();
      if (n % 3 == 0)
        for (int lane = 0; lane < LANES; lane++)
          offsets[8*lane +: 8] = 8'($urandom_range(40));
      send(make_command(1'b0, $urandom_range(2) == 0, 5'($urandom_range(31)), offsets, random_mask()));
    end
    wait_quiet();

    // set microthread 0 last, since the bank fill uses it
    for (int lane = 0; lane < LANES; lane++)
      program_context(lane, 0, random_context());
    for (int lane = 0; lane < LANES; lane++)
      reg_read_checked(8'(8 * lane));
    for (int n = 0; n < 100; n++)
      send(make_command(1'b0, $urandom_range(2) == 0, 5'd0, random_offsets(), random_mask()));
    wait_quiet();
    $display("private: microthread 0 set in every lane, %0d returns checked", returns_checked);
  endtask

  task automatic test_patterns();
    logic [63:0] banks [10];
    command_t    command;
    reset_all();
    for (int p = 0; p < 32; p += 7)
      for (int half = 0; half < 2; half++)
        reg_read_checked(8'(8'h80 + 2 * p + half));
    banks[0] = rotate_pattern(1);
    banks[1] = rotate_pattern(5);
    banks[2] = rotate_pattern(15);
    banks[3] = rotate_pattern(8);
    banks[4] = bit_reversal_pattern();
    banks[5] = corner_turn_pattern();
    banks[6] = broadcast_pattern(0);
    banks[7] = broadcast_pattern(3);
    banks[8] = broadcast_pattern(14);
    banks[9] = broadcast_pattern(9);
    for (int p = 0; p < 10; p++)
      program_pattern(p + 1, banks[p]);
    for (int p = 1; p <= 11; p++)
      for (int half = 0; half < 2; half++)
        reg_read_checked(8'(8'h80 + 2 * p + half));
    fill_banks();
    wait_quiet();
    $display("patterns: table loaded, banks filled");

    // stated pass counts
    command = make_command(1'b1, 1'b0, 5'd5, random_offsets(), '1);
    if (model.passes(command) != 4)
      fail("model gives bit reversal other than four passes");
    command.pattern = 5'd6;
    if (model.passes(command) != 4)
      fail("model gives the corner turn other than four passes");
    command.pattern = 5'd2;
    if (model.passes(command) != 1)
      fail("model gives a rotate other than one pass");
    command.pattern = 5'd8;
    command.address = {16{8'h5A}};
    if (model.passes(command) != 1)
      fail("model gives a broadcast read other than one pass");
    command.write = 1'b1;
    if (model.passes(command) != 16)
      fail("model gives a broadcast write other than sixteen passes");

    // each pattern alone, then all of them mixed with private commands
    for (int p = 0; p <= 10; p++) begin
      for (int n = 0; n < 40; n++) begin
        logic [127:0] address;
        address = random_offsets();
        if (p >= 7 && n % 4 != 3)
          address = {16{8'($urandom())}};
        send(make_command(1'b1, $urandom_range(3) == 0, 5'(p), address, n % 8 == 7 ? random_mask() : '1));
      end
      wait_quiet();
      $display("patterns: pattern %0d done, %0d returns checked", p, returns_checked);
    end
    for (int n = 0; n < 800; n++) begin
      int p;
      logic [127:0] address;
      p = $urandom_range(11);
      address = (p >= 7 && $urandom_range(1)) ? {16{8'($urandom())}} : random_offsets();
      if (p == 11)
        send(make_command(1'b0, $urandom_range(2) == 0, 5'($urandom_range(7)), address, random_mask()));
      else
        send(make_command(1'b1, $urandom_range(2) == 0, 5'(p), address, random_mask()));
    end
    wait_quiet();
    for (int k = 1; k <= 16; k++)
      if (passes_seen[k] > 0)
        $display("patterns: %0d commands of %0d passes", passes_seen[k], k);
    if (passes_seen[1] == 0 || passes_seen[4] == 0 || passes_seen[16] == 0)
      fail("pass counts 1, 4 and 16 not all reached");
  endtask

  task automatic test_conflicts();
    bit done;
    reset_all();
    fill_banks();
    wait_quiet();
    $display("conflicts: banks filled");
    traffic_patterns = 32'h0000_0001;
    traffic_contexts = 8'hFF;
    done = 1'b0;
    fork
      begin
        for (int p = 1; p < 32; p++) begin
          program_pattern(p, crowded_pattern());
          traffic_patterns[p] = 1'b1;
          if (p % 8 == 7)
            $display("conflicts: %0d patterns loaded, %0d returns checked", p + 1, returns_checked);
        end
        done = 1'b1;
      end
      begin
        int n;
        n = 0;
        while (!done || n < 2400) begin
          if ($urandom_range(9) == 0)
            send(make_command(1'b0, $urandom_range(1), 5'($urandom_range(7)), random_offsets(),
                              random_mask()));
          else
            send(make_command(1'b1, $urandom_range(2) == 0, 5'(usable_pattern()),
                              narrow_addresses($urandom_range(4, 1)), random_mask()));
          n++;
        end
      end
    join
    wait_quiet();
    for (int k = 1; k <= 16; k++)
      if (passes_seen[k] > 0)
        $display("conflicts: %0d commands of %0d passes", passes_seen[k], k);
  endtask

  task automatic test_backpressure();
    int stall_lengths [5] = '{1, 2, 3, 10, 60};
    reset_all();
    program_pattern(1, rotate_pattern(3));
    program_pattern(2, bit_reversal_pattern());
    program_pattern(3, corner_turn_pattern());
    program_pattern(4, broadcast_pattern(2));
    fill_banks();
    wait_quiet();
    $display("backpressure: banks filled");

    // four reads behind a stalled return fill the skid
    set_ready(1'b0);
    for (int k = 0; k < 4; k++)
      send(make_command(1'b0, 1'b0, 5'd0, random_offsets(), '1));
    wait_cycles(20);
    set_ready(1'b1);
    wait_quiet();

    // two reads taken by the banks before the hold arrives wait in the return queues
    set_ready(1'b0);
    send(make_command(1'b0, 1'b0, 5'd0, random_offsets(), '1));
    wait_quiet_input();
    wait_cycles(3);
    send(make_command(1'b0, 1'b0, 5'd0, random_offsets(), '1));
    send(make_command(1'b0, 1'b0, 5'd0, random_offsets(), '1));
    wait_cycles(10);
    set_ready(1'b1);
    wait_quiet();

    // stalls of 1, 2, 3, 10 and 60 cycles in a stream of one-pass reads
    foreach (stall_lengths[k]) begin
      fork
        begin
          for (int n = 0; n < 40 + stall_lengths[k]; n++)
            send(make_command(1'b0, 1'b0, 5'($urandom_range(7)), random_offsets(), '1));
        end
        begin
          wait_cycles(20);
          set_ready(1'b0);
          wait_cycles(stall_lengths[k]);
          set_ready(1'b1);
        end
      join
      wait_quiet();
    end
    $display("backpressure: directed stalls done, %0d returns timed exactly within %0d cycles of a stall",
             drain_timed, 3 * DEPTH_MAX);

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: ready_mode = READY_TOGGLE;
        1: begin
          spell_high_min = 8;
          spell_high_max = 60;
          spell_low_min = 1;
          spell_low_max = 12;
          ready_mode = READY_SPELLS;
        end
        2: begin
          spell_high_min = 20;
          spell_high_max = 80;
          spell_low_min = 40;
          spell_low_max = 150;
          ready_mode = READY_SPELLS;
        end
        default: begin
          ready_percent = 60;
          ready_mode = READY_RANDOM;
        end
      endcase
      for (int n = 0; n < 700; n++) begin
        int draw;
        draw = $urandom_range(99);
        if (draw < 50)
          send(make_command(1'b0, draw < 10, 5'($urandom_range(7)), random_offsets(), random_mask()));
        else if (draw < 80)
          send(make_command(1'b1, draw < 55, 5'($urandom_range(1)), random_offsets(), '1));
        else
          send(make_command(1'b1, draw < 85, 5'($urandom_range(4, 2)),
                            draw < 95 ? random_offsets() : {16{8'($urandom())}}, random_mask()));
      end
      ready_mode = READY_HIGH;
      wait_quiet();
      $display("backpressure: phase %0d done, %0d returns checked, %0d of them timed exactly", phase,
               returns_checked, exact_returns);
    end

    // status register while the queues are full
    traffic_contexts = 8'hFF;
    traffic_patterns = 32'h0000_001F;
    start_traffic(50, 20);
    wait_cycles(20);
    ready_mode = READY_TOGGLE;
    @(core_drive);
    rd_ready = 1'b0;
    ready_mode = READY_SPELLS;
    spell_left = 400;
    spell_high_min = 400;
    spell_high_max = 400;
    spell_low_min = 400;
    spell_low_max = 400;
    wait_cycles(40);
    reg_read_checked(8'hC1, 2'b11);
    wait_cycles(400);
    hold_traffic();
    ready_mode = READY_HIGH;
    wait_quiet();
    wait_cycles(SETTLE_CYCLES + 4);
    reg_read_checked(8'hC1, 2'b00);
    $display("backpressure: %0d returns timed exactly within %0d cycles of a stall", drain_timed,
             3 * DEPTH_MAX);
    if (drain_timed < 20)
      fail("too few returns timed right after a hold drained");
  endtask

  task automatic test_regport();
    bit  done;
    real normal_period;
    reset_all();
    fill_banks();
    wait_quiet();
    $display("regport: banks filled");

    // fixed registers while idle
    reg_read_checked(8'hC0);
    reg_read_checked(8'hC1);
    reg_write_checked(8'hC0, 32'h1234_5678);
    reg_write_checked(8'hC1, 32'hFFFF_FFFF);
    reg_write_checked(8'hE7, 32'hFFFF_FFFF);
    for (int address = 8'hC0; address <= 8'hFF; address++)
      reg_read_checked(8'(address));

    // contexts of microthreads 4 to 7 and patterns 16 to 31 while traffic uses the others
    traffic_contexts = 8'h0F;
    traffic_patterns = 32'h0000_FFFF;
    for (int p = 1; p < 16; p++)
      program_pattern(p, crowded_pattern());
    start_traffic(50, 30);
    for (int n = 0; n < 40; n++) begin
      logic [7:0] address;
      address = 8'(8 * $urandom_range(15) + $urandom_range(7, 4));
      if (n % 2 == 0)
        address[6:5] = 2'b00;
      reg_write_checked(address, $urandom());
      reg_read_checked(address);
      reg_read_checked(8'(8 * $urandom_range(15) + $urandom_range(7)));
      if (n % 10 == 9)
        $display("regport: %0d register reads checked, %0d returns checked", reg_checked, returns_checked);
    end
    for (int p = 16; p < 32; p++) begin
      program_pattern(p, crowded_pattern());
      reg_read_checked(8'(8'h80 + 2 * p + $urandom_range(1)));
      reg_read_checked(8'(8'h80 + $urandom_range(31)));
    end
    $display("regport: patterns 16 to 31 loaded, %0d returns checked", returns_checked);

    // the same accesses with clk at exactly four times reg_clk, where the acknowledge bound is tightest
    normal_period = reg_period_ns;
    set_reg_period(4.0 * period_ns);
    for (int n = 0; n < 16; n++) begin
      logic [7:0] address;
      address = 8'(8 * $urandom_range(15) + $urandom_range(7, 4));
      reg_write_checked(address, $urandom());
      reg_read_checked(address);
      reg_read_checked(8'(8'h80 + $urandom_range(63)));
    end
    set_reg_period(normal_period);
    $display("regport: accesses with reg_clk at %0.3f ns done, %0d register reads checked", 4.0 * period_ns,
             reg_checked);

    // traffic on everything just written
    traffic_contexts = 8'hFF;
    traffic_patterns = 32'hFFFF_FFFF;
    wait_cycles(600);
    hold_traffic();
    wait_quiet();
    wait_cycles(SETTLE_CYCLES + 4);
    reg_read_checked(8'hC1);
  endtask

  // core reset tests

  task automatic core_reset_pulse(int cycles);
    @(core_drive);
    rst_n = 1'b0;
    if (cycles == 0) begin
      #(0.3 * period_ns);
    end else begin
      wait_cycles(cycles);
      @(core_drive);
    end
    rst_n = 1'b1;
  endtask

  // one register access with rst_n falling in a chosen phase
  // The request reaches the core side at the reg_clk edge after it rises, E, and the core starts the
  // access at the third clk edge after E, once the request has passed the two synchronizer stages. A
  // pattern access is done at the fifth clk edge after E and a context access at the eighth. The core
  // takes its acknowledge at the next edge and passes it to the synchronizer one edge later. Phases 0 to
  // 2 reset the core before the start, with the request raised in reset or the reset falling 0.3 or 1.5
  // clk periods after E. Phases 3 to 5 reset it while the access is in progress: in the middle of the
  // cycle after the start, of the second cycle of a pattern access or the cycle in which the quad answers
  // a context access, and of the cycle after the done edge. The access is then performed once after the
  // reset. Phase 6 resets the core in the middle of the cycle after it takes its acknowledge, and phase 7
  // of the cycle after it passes it on. reg_ack must then rise within four reg_clk edges while the reset
  // is held, and a write is lost to the reset. Phase 8 resets the core while reg_ack and reg_req are
  // high, and phase 9 after reg_req has fallen. The next request is a write, so that a second
  // acknowledge of the access would complete it and lose it.
  task automatic register_phase_case(int phase, bit write, bit pattern_access);
    logic [7:0]  address;
    logic [31:0] value;
    reg_result_t result;
    logic [31:0] expected;
    logic [7:0]  other;
    real         delay;
    int          edges;

    if (pattern_access)
      address = 8'(8'h80 + 2 * $urandom_range(1, 31) + $urandom_range(1));
    else
      address = 8'(8 * $urandom_range(15) + $urandom_range(7));
    value = $urandom();
    if (pattern_access)
      reg_write_checked(address, $urandom());
    else
      reg_write_checked(address, {16'h0, random_context()});
    expected = model.reg_read(address);

    case (phase)
      // request raised while the core is already in reset
      0: begin
        @(core_drive);
        rst_n = 1'b0;
        fork
          reg_request(write, address, value, result);
          begin
            repeat (12) @(reg_sample);
            @(core_drive);
            rst_n = 1'b1;
          end
        join
      end
      // reset before the start, in a chosen cycle of the access, or after it
      1, 2, 3, 4, 5, 6, 7: begin
        case (phase)
          1: delay = 0.3 * period_ns;
          2: delay = 1.5 * period_ns;
          default: delay = 0.5 * period_ns;
        endcase
        case (phase)
          3: edges = 3;
          4: edges = pattern_access ? 4 : 6;
          5: edges = pattern_access ? 5 : 8;
          6: edges = pattern_access ? 6 : 9;
          7: edges = pattern_access ? 7 : 10;
          default: edges = 0;
        endcase
        fork
          reg_request(write, address, value, result);
          begin
            @(reg_drive);
            #(0.8 * reg_period_ns);
            repeat (edges) @(posedge clk);
            #(delay);
            rst_n = 1'b0;
            if (phase >= 6) begin
              repeat (CORE_RESET_ACK_EDGES) @(posedge reg_clk);
              #(0.1 * reg_period_ns);
              if (!reg_ack)
                fail($sformatf("reg_ack for 0x%02h in phase %0d not high by reg_clk edge %0d of the core reset",
                               address, phase, CORE_RESET_ACK_EDGES));
              repeat (2) @(reg_sample);
            end else begin
              wait_cycles($urandom_range(4, 1));
            end
            @(core_drive);
            rst_n = 1'b1;
          end
        join
      end
      // acknowledge up, request still up
      8: begin
        reg_request(write, address, value, result);
        @(core_drive);
        rst_n = 1'b0;
        wait_cycles($urandom_range(6, 1));
      end
      // request down, acknowledge still up
      default: begin
        reg_request(write, address, value, result);
        @(reg_drive);
        reg_req = 1'b0;
        @(core_drive);
        rst_n = 1'b0;
        wait_cycles($urandom_range(6, 1));
        @(core_drive);
        rst_n = 1'b1;
      end
    endcase

    // phases 0 to 5 are done after the reset and see reset values, phases 6 to 9 were done before it
    if (phase < 6)
      expected = model.reg_read(address);
    if (!result.done)
      fail($sformatf("access to 0x%02h in phase %0d not acknowledged", address, phase));
    else if (write && phase < 6)
      model.reg_write(address, value);
    else if (!write && result.data !== expected)
      fail($sformatf("phase %0d read of 0x%02h gave 0x%08h, expected 0x%08h", phase, address,
                     result.data, expected));
    else if (!write)
      reg_checked++;

    if (phase == 8) begin
      repeat (2) @(reg_sample);
      if (!reg_ack)
        fail("reg_ack fell during a core reset while reg_req was high");
      @(core_drive);
      rst_n = 1'b1;
    end
    if (phase != 9)
      reg_release();
    else
      while (reg_ack)
        @(reg_sample);
    while (!ready_seen)
      @(core_sample);

    // requests in the first reg_clk cycle after the acknowledge falls
    other = address == 8'h82 ? 8'h83 : 8'h82;
    reg_write_checked(other, $urandom());
    reg_read_checked(other);
    reg_read_checked(address);
  endtask

  task automatic test_reset_core();
    reset_all();
    fill_banks();
    wait_quiet();
    $display("reset_core: banks filled");
    traffic_contexts = 8'h0F;
    traffic_patterns = 32'h0000_000F;
    ready_percent = 80;
    ready_mode = READY_RANDOM;

    // core resets in mid-traffic, the last one shorter than a cycle
    for (int r = 0; r < 4; r++) begin
      program_pattern(1, rotate_pattern(r + 1));
      program_pattern(2 + r % 2, crowded_pattern());
      for (int lane = 0; lane < LANES; lane += 3)
        program_context(lane, 1 + r % 3, random_context());
      start_traffic(50, 35);
      wait_cycles($urandom_range(300, 100));
      core_reset_pulse(r == 3 ? 0 : $urandom_range(5, 1));
      hold_traffic();
      check_after_core_reset();
      fill_banks();
      wait_quiet();
      $display("reset_core: core reset %0d in traffic done, %0d returns checked", r, returns_checked);
    end
    ready_mode = READY_HIGH;

    // core reset in each phase of a register access
    for (int phase = 0; phase < 10; phase++) begin
      register_phase_case(phase, 1'b1, 1'b0);
      register_phase_case(phase, 1'b0, 1'b0);
      register_phase_case(phase, 1'b1, 1'b1);
      register_phase_case(phase, 1'b0, 1'b1);
      $display("reset_core: register phase %0d done, %0d register reads checked", phase, reg_checked);
    end

    // traffic through the contexts and patterns set after the last reset
    fill_banks();
    program_pattern(1, rotate_pattern(7));
    for (int lane = 0; lane < LANES; lane++)
      program_context(lane, 2, random_context());
    traffic_contexts = 8'h07;
    traffic_patterns = 32'h0000_0003;
    start_traffic(50, 30);
    wait_cycles(500);
    hold_traffic();
    wait_quiet();
  endtask

  // register reset test

  // one register access cut by reg_rst_n, then a read in the first cycle after the release
  task automatic register_reset_case(int kind, bit write, logic [7:0] address, logic [31:0] value);
    reg_result_t result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          settled;

    old_value = model.reg_read(address);
    new_value = old_value;
    if (address < 8'hC0) begin
      model.reg_write(address, value);
      new_value = model.reg_read(address);
      model.reg_write(address, old_value);
    end
    settled = 1'b1;

    case (kind)
      // cut while the access is open
      0: begin
        fork
          reg_request(1'b1, address, value, result);
          begin
            @(reg_drive);
            #($urandom_range(3) * 0.5 * reg_period_ns);
            if (!reg_ack) begin
              reg_rst_n = 1'b0;
              reg_req = 1'b0;
              settled = 1'b0;
            end
          end
        join
        if (settled)
          reg_release();
      end
      // cut by a pulse shorter than a clk cycle while the core takes the access up
      // The request reaches the core side after the next reg_clk edge, so the pulse falls after it.
      4: begin
        fork
          reg_request(1'b1, address, value, result);
          begin
            @(reg_drive);
            #(0.8 * reg_period_ns + $urandom_range(60) * 0.1 * period_ns);
            if (!reg_ack) begin
              reg_rst_n = 1'b0;
              reg_req = 1'b0;
              settled = 1'b0;
              #(0.3 * period_ns);
              reg_rst_n = 1'b1;
            end
          end
        join
        if (settled)
          reg_release();
      end
      // cut while acknowledged
      1: begin
        reg_request(write, address, value, result);
        if (!write && result.data !== model.reg_read(address))
          fail($sformatf("reg_rdata 0x%08h from 0x%02h, expected 0x%08h", result.data, address,
                         model.reg_read(address)));
        @(reg_drive);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
      end
      // cut after the request fell
      2: begin
        reg_request(1'b1, address, value, result);
        @(reg_drive);
        reg_req = 1'b0;
        @(reg_sample);
        @(reg_drive);
        reg_rst_n = 1'b0;
      end
      // cut while idle
      default: begin
        @(reg_drive);
        reg_rst_n = 1'b0;
      end
    endcase
    if ((kind == 1 && write) || kind == 2)
      model.reg_write(address, value);

    // release, then read another register in the first cycle after, so that an acknowledge left from
    // the cut access would complete it with stale data
    if (reg_rst_n == 1'b0) begin
      repeat ($urandom_range(3, 1)) @(reg_sample);
      @(reg_drive);
      reg_rst_n = 1'b1;
    end
    reg_read_checked(8'(8 * $urandom_range(15) + 1));
    reg_request(1'b0, address, $urandom(), result);
    if (!result.done) begin
      fail($sformatf("first read after reg_rst_n of 0x%02h not acknowledged", address));
    end else if (!settled) begin
      if (result.data !== old_value && result.data !== new_value)
        fail($sformatf("0x%02h reads 0x%08h after a cut write, neither 0x%08h nor 0x%08h", address,
                       result.data, old_value, new_value));
      else if (address < 8'hC0)
        model.reg_write(address, result.data);
    end else if (result.data !== model.reg_read(address)) begin
      fail($sformatf("0x%02h reads 0x%08h after reg_rst_n, expected 0x%08h", address, result.data,
                     model.reg_read(address)));
    end else begin
      reg_checked++;
    end
    reg_release();
    reg_read_checked(8'hC0);
  endtask

  // a context write waiting for the command register behind a hold, cut by reg_rst_n, then a pattern
  // write whose address bits 6:0 name the same context
  // cmd_ready stays low until the register reset is over, so the reset reaches the core before the
  // context write can be sent, and the write must be dropped.
  task automatic abandoned_context_write_case();
    reg_result_t result;
    logic [31:0] old_value;
    int          ready_before;
    bit          freed;
    bit          written;
    hold_traffic();
    set_ready(1'b0);
    for (int k = 0; k < 16; k++)
      enqueue(make_command(1'b1, 1'b0, 5'($urandom_range(7)), random_offsets(), '1));
    wait_cycles(40);
    if (cmd_ready)
      fail("command register empty after 40 stalled cycles with commands offered");
    old_value = model.reg_read(8'h1A);
    ready_before = ready_count;
    $display("reset_reg: context write 0x1a waits behind a hold from cycle %0d", cycle);
    fork
      reg_request(1'b1, 8'h1A, 32'h0000_0A5A, result);
      begin
        @(reg_drive);
        #(0.8 * reg_period_ns + 10.0 * period_ns);
        @(reg_drive);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        @(reg_drive);
        reg_rst_n = 1'b1;
      end
    join
    freed = ready_count != ready_before;
    if (freed)
      fail("cmd_ready rose behind the hold before the register reset was over");
    if (result.done)
      fail("context write acknowledged while the command register could not become free");

    // Free the command register after the pattern write, or earlier if the write is held up, so that
    // a context write still waiting in the core ends the case instead of blocking it.
    written = 1'b0;
    fork
      begin
        reg_write_checked(8'h9A, 32'h0000_3C3C);
        written = 1'b1;
      end
      begin
        for (int k = 0; k < 4 * REG_ACK_EDGES && !written; k++)
          @(reg_sample);
        ready_mode = READY_HIGH;
      end
    join
    wait_quiet();
    reg_read_checked(8'h9A);
    reg_request(1'b0, 8'h1A, $urandom(), result);
    if (!result.done)
      fail("read of 0x1a not acknowledged");
    else if (result.data !== old_value && !(freed && result.data === 32'h0000_0A5A))
      fail($sformatf("context 0x1a reads 0x%08h after its write was cut before it was sent, expected 0x%08h",
                     result.data, old_value));
    else
      model.reg_write(8'h1A, result.data);
    reg_release();
    $display("reset_reg: abandoned context write case done");
  endtask

  task automatic test_reset_reg();
    reset_all();
    fill_banks();
    wait_quiet();
    for (int p = 1; p < 8; p++)
      program_pattern(p, crowded_pattern());
    for (int lane = 0; lane < LANES; lane++)
      program_context(lane, 1, random_context());
    $display("reset_reg: banks filled, patterns 1 to 7 loaded");
    traffic_contexts = 8'h03;
    traffic_patterns = 32'h0000_00FF;
    ready_percent = 85;
    ready_mode = READY_RANDOM;
    start_traffic(40, 30);

    // cuts during pattern writes, context writes and the other phases
    for (int n = 0; n < 36; n++) begin
      logic [7:0] address;
      case (n % 3)
        0: address = 8'(8'h80 + 2 * $urandom_range(16, 31) + $urandom_range(1));
        1: address = 8'(8 * $urandom_range(3) + $urandom_range(7, 4));
        default: address = 8'(8 * $urandom_range(15) + $urandom_range(7, 4));
      endcase
      register_reset_case(n < 12 ? 0 : n < 24 ? 4 : n % 4, n % 8 != 4, address,
                          n % 3 == 0 ? $urandom() : {16'h0, random_context()});
      if (n % 6 == 5)
        $display("reset_reg: %0d register resets done, %0d returns checked", n + 1, returns_checked);
    end

    abandoned_context_write_case();

    // the whole pattern table and every context are intact
    for (int address = 0; address < 8'hC0; address++)
      reg_read_checked(8'(address));
    $display("reset_reg: pattern table read back, %0d returns checked", returns_checked);

    // traffic through everything the register side wrote
    hold_traffic();
    wait_quiet();
    traffic_contexts = 8'hFF;
    traffic_patterns = 32'hFFFF_FFFF;
    start_traffic(40, 30);
    wait_cycles(600);
    hold_traffic();
    ready_mode = READY_HIGH;
    wait_quiet();
  endtask

  // mixed traffic

  task automatic test_mixed();
    bit done;
    reset_all();
    fill_banks();
    wait_quiet();
    $display("mixed: banks filled");
    traffic_contexts = 8'h0F;
    traffic_patterns = 32'h0000_FFFF;
    spell_high_min = 5;
    spell_high_max = 80;
    spell_low_min = 1;
    spell_low_max = 30;
    ready_mode = READY_SPELLS;
    gap_percent = 10;
    start_traffic(40, 35);
    for (int round = 0; round < 4; round++) begin
      bit [7:0]  register_contexts;
      bit [31:0] register_patterns;
      register_contexts = ~traffic_contexts;
      register_patterns = ~traffic_patterns;
      for (int n = 0; n < 16; n++) begin
        int m;
        int p;
        do
          m = $urandom_range(7);
        while (!register_contexts[m]);
        do
          p = $urandom_range(31);
        while (!register_patterns[p]);
        case ($urandom_range(3))
          0: program_context($urandom_range(15), m, random_context());
          1: program_pattern(p, crowded_pattern());
          2: reg_read_checked(8'(8 * $urandom_range(15) + $urandom_range(7)));
          default: reg_read_checked(8'(8'h80 + $urandom_range(63)));
        endcase
      end

      // swap the halves once nothing in flight uses the old ones
      hold_traffic();
      wait_quiet();
      traffic_contexts = ~traffic_contexts;
      traffic_patterns = ~traffic_patterns;
      gap_percent = round % 2 == 0 ? 0 : 10;
      start_traffic(40, 35);
      $display("mixed: round %0d done, %0d returns checked, %0d register reads checked", round,
               returns_checked, reg_checked);
    end
    hold_traffic();
    ready_mode = READY_HIGH;
    wait_quiet();
  endtask

  // run

  initial begin
    model = new();
    clear_core_state();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_addr = '0;
    cmd_mask = '0;
    cmd_pattern = '0;
    cmd_tag = '0;
    cmd_wdata = '0;
    rd_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_mode = READY_HIGH;
    traffic_contexts = 8'h01;
    traffic_patterns = 32'h0000_0001;
    #1;
    $display("%s: seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);
    case (test_name)
      "workload":     test_workload();
      "private":      test_private();
      "patterns":     test_patterns();
      "conflicts":    test_conflicts();
      "backpressure": test_backpressure();
      "regport":      test_regport();
      "reset_core":   test_reset_core();
      "power_up":     test_power_up();
      "reset_reg":    test_reset_reg();
      "idle":         test_idle();
      "mixed":        test_mixed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #1;
    #(period_ns * 60000.0);
    fail("watchdog: run did not finish");
    $finish;
  end

endmodule
