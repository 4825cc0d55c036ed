// Core reset at the register port's done edge

`timescale 1ns/1ps

module reset_race_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_PHASE = 1.3;
  localparam real OUTPUT_DELAY = 0.1;
  localparam real WINDOW = 0.3;
  localparam real CLEARANCE = 1.0;
  localparam real SAMPLE = 0.5;
  localparam int  RESET_CYCLES = 10;
  localparam int  ACK_EDGES = 6;
  localparam int  RELEASE_EDGES = 4;
  localparam real TIME_LIMIT = 50000.0;

  localparam logic [31:0] IDENTIFICATION = 32'h4C4D_5531;
  localparam logic [31:0] PATTERN_WORD = 32'h89AB_CDEF;
  localparam logic [31:0] CONTEXT_WORD = 32'h0000_1234;
  localparam logic [31:0] STATUS_WORD = 32'h0000_0003;
  localparam logic [7:0]  PATTERN_ADDR = 8'h80;
  localparam logic [7:0]  CONTEXT_ADDR = 8'h2B;
  localparam logic [7:0]  IDENTIFICATION_ADDR = 8'hC0;
  localparam logic [7:0]  STATUS_ADDR = 8'hC1;
  localparam logic [7:0]  COUNTER_ADDR = 8'hC2;

  // Done edges, counted in clk edges from the reg_clk edge that takes the request
  localparam int INFO_DONE = 5;
  localparam int CONTEXT_DONE = 8;

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             reg_rst_n = 1'b0;
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [7:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             rst_n;
  logic             quad_rst_n;
  logic             scan_en = 1'b0;
  logic             h_free = 1'b1;
  logic             status_busy = 1'b0;
  logic             status_stall = 1'b0;
  logic             command_accepted = 1'b0;
  logic             pattern_write;
  logic             pattern_read;
  logic             pattern_start;
  logic [5:0]       pattern_index;
  logic [31:0]      pattern_wdata;
  logic [31:0]      pattern_rdata;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [1:0]       cfg_lane;
  logic [2:0]       cfg_thread;
  logic [15:0]      cfg_wdata;
  logic [3:0]       cfg_done;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       cfg_active_next;

  lmu_reg_port dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .h_free           (h_free),
    .status_busy      (status_busy),
    .status_stall     (status_stall),
`ifdef COUNTERS
    .command_accepted (command_accepted),
`endif
    .pattern_write    (pattern_write),
    .pattern_read     (pattern_read),
    .pattern_start    (pattern_start),
    .pattern_index    (pattern_index),
    .pattern_wdata    (pattern_wdata),
    .pattern_rdata    (pattern_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_lane         (cfg_lane),
    .cfg_thread       (cfg_thread),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .cfg_active_next  (cfg_active_next)
  );

  // clocks, clk edge n at (n - 0.5) periods
  int clk_edges = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    clk_edges++;
  end

  initial begin
    #REG_PHASE;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  function automatic real clk_edge_time(input int edge_number);
    return CLK_PERIOD * (edge_number - 0.5);
  endfunction

  function automatic real reg_edge_after(input real moment);
    return REG_PHASE + REG_PERIOD * ($floor((moment - REG_PHASE) / REG_PERIOD) + 1.0);
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // verdict
  string case_name;
  bit    informational = 1'b0;
  bit    window_placed = 1'b0;

  task automatic fail(input string reason);
    if (informational && window_placed) begin
      $display("CASE %0s: INFORMATIONAL %0s", case_name, reason);
    end else begin
      $display("CASE %0s: FAIL %0s", case_name, reason);
    end
    $finish;
  endtask

  initial begin
    #TIME_LIMIT;
    fail($sformatf("bench time limit of %0.0f ns reached", TIME_LIMIT));
  end

  // Pattern table: word index taken at start, read register loaded in the ACCESS cycle. The words are
  // cleared to the identity by the reset, and so is the read data in this model, which is unknown
  // over the reset's window.
  logic [31:0] pattern_word [64];
  logic [5:0]  word_index;

  function automatic logic [31:0] identity(input logic [5:0] index);
    return index[0] ? 32'hFEDC_BA98 : 32'h7654_3210;
  endfunction

  always @(posedge clk) begin
    word_index <= #OUTPUT_DELAY pattern_start ? pattern_index : word_index;
    if (rst_n === 1'b1) begin
      pattern_rdata <= #OUTPUT_DELAY pattern_read ? pattern_word[word_index] : pattern_rdata;
      for (int w = 0; w < 64; w++) begin
        pattern_word[w] <= #OUTPUT_DELAY (pattern_write && word_index == 6'(w)) ? pattern_wdata : pattern_word[w];
      end
    end
  end

  // Quads: cfg_ bus registered at the quad's input and output, contexts cleared by the reset. The
  // quads leave reset one clk edge after the port.
  logic [3:0]       quad_valid;
  logic [3:0]       quad_write;
  logic [3:0][1:0]  quad_lane;
  logic [3:0][2:0]  quad_thread;
  logic [3:0][15:0] quad_wdata;
  logic [15:0]      context_word [128];

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_write[q] <= #OUTPUT_DELAY cfg_write;
      quad_lane[q] <= #OUTPUT_DELAY cfg_lane;
      quad_thread[q] <= #OUTPUT_DELAY cfg_thread;
      quad_wdata[q] <= #OUTPUT_DELAY cfg_wdata;
      if (quad_rst_n === 1'b1) begin
        quad_valid[q] <= #OUTPUT_DELAY cfg_valid[q];
        cfg_done[q] <= #OUTPUT_DELAY quad_valid[q];
        cfg_rdata[q] <= #OUTPUT_DELAY context_word[{q[1:0], quad_lane[q], quad_thread[q]}];
        for (int c = 0; c < 32; c++) begin
          context_word[32 * q + c] <= #OUTPUT_DELAY
            (quad_valid[q] && quad_write[q] && {quad_lane[q], quad_thread[q]} == 5'(c)) ?
            quad_wdata[q] : context_word[32 * q + c];
        end
      end
    end
  end

  // Make every output that the core reset clears unknown while rst_n is unknown, and take its reset
  // value once rst_n is low. A register on an unknown clear keeps the bits equal to its reset value,
  // which the table's words and the contexts do here.
  always @(rst_n) begin
    if (rst_n !== 1'b1) begin
      status_busy = (rst_n === 1'b0) ? 1'b0 : 1'bx;
      status_stall = (rst_n === 1'b0) ? 1'b0 : 1'bx;
      pattern_rdata = (rst_n === 1'b0) ? identity(word_index) : 'x;
      for (int w = 0; w < 64; w++) begin
        pattern_word[w] = rst_n ? pattern_word[w] : identity(6'(w));
      end
      quad_rst_n = rst_n;
    end
  end

  always @(quad_rst_n) begin
    if (quad_rst_n !== 1'b1) begin
      quad_valid = (quad_rst_n === 1'b0) ? '0 : 'x;
      cfg_done = (quad_rst_n === 1'b0) ? '0 : 'x;
      cfg_rdata = (quad_rst_n === 1'b0) ? '0 : 'x;
      for (int c = 0; c < 128; c++) begin
        context_word[c] = quad_rst_n ? context_word[c] : 16'd0;
      end
    end
  end

  // reg_ack is never unknown once the register side has left reset
  bit watch_ack = 1'b0;

  always @(reg_ack) begin
    if (watch_ack && $isunknown(reg_ack)) begin
      fail($sformatf("reg_ack is %b at %0.3f ns", reg_ack, $realtime));
    end
  end

  // While reg_ack is high, reg_rdata is one whole allowed word and stays
  bit          check_rdata = 1'b0;
  bit          before_allowed;
  logic [31:0] before_word;
  logic [31:0] reset_word;
  bit          acknowledged = 1'b0;
  logic [31:0] acknowledged_word;
  string       allowed;

  always @(posedge reg_clk) begin
    #SAMPLE;
    if (check_rdata && reg_ack === 1'b1) begin
      if ($isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is 0x%h with reg_ack high at %0.3f ns", reg_rdata, $realtime));
      end else if (!(reg_rdata === reset_word || (before_allowed && reg_rdata === before_word))) begin
        allowed = $sformatf("0x%h", reset_word);
        if (before_allowed) begin
          allowed = $sformatf("0x%h or %0s", before_word, allowed);
        end
        fail($sformatf("reg_rdata is 0x%h with reg_ack high at %0.3f ns, allowed %0s", reg_rdata, $realtime,
          allowed));
      end else if (acknowledged && reg_rdata !== acknowledged_word) begin
        fail($sformatf("reg_rdata changed to 0x%h while reg_ack was high at %0.3f ns", reg_rdata, $realtime));
      end
      acknowledged = 1'b1;
      acknowledged_word = reg_rdata;
    end
  end

  // Raise a request one edge ahead of a reg_clk edge that lies clear of every clk edge, so that the
  // request synchronizer takes it at the first clk edge after that reg_clk edge (R0).
  real request_time;
  int  request_edges;

  function automatic bit clear_of_clk(input real moment);
    real phase;
    phase = moment - clk_edge_time(1);
    phase = phase - CLK_PERIOD * $floor(phase / CLK_PERIOD);
    return phase > CLEARANCE && phase < CLK_PERIOD - CLEARANCE;
  endfunction

  task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b before a request at %0.3f ns", reg_ack, $realtime));
    end
    do begin
      @(posedge reg_clk);
    end while (!clear_of_clk($realtime + REG_PERIOD));
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge reg_clk);
    request_time = $realtime;
    request_edges = clk_edges;
  endtask

  function automatic real done_edge_time(input int count);
    return clk_edge_time(request_edges + count);
  endfunction

  // Wait for reg_ack until a deadline, then lower the request and wait for reg_ack to fall
  task automatic complete_request(input real deadline, input string what, output logic [31:0] value);
    real low_time;
    while (reg_ack !== 1'b1) begin
      if ($realtime > deadline) begin
        fail($sformatf("no reg_ack for %0s by %0.3f ns", what, deadline));
      end
      @(posedge reg_clk);
      #SAMPLE;
    end
    value = reg_rdata;
    repeat (2) begin
      @(posedge reg_clk);
    end
    #1.0;
    reg_req = 1'b0;
    low_time = reg_edge_after($realtime) + REG_PERIOD * (RELEASE_EDGES - 1) + SAMPLE;
    while (reg_ack !== 1'b0) begin
      if ($realtime > low_time) begin
        fail($sformatf("reg_ack for %0s still high at %0.3f ns", what, low_time));
      end
      @(posedge reg_clk);
      #SAMPLE;
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [31:0] expected);
    logic [31:0] value;
    string       what;
    if (write) begin
      what = $sformatf("the write of 0x%h", address);
    end else begin
      what = $sformatf("the read of 0x%h", address);
    end
    raise_request(write, address, data);
    complete_request(request_time + REG_PERIOD * ACK_EDGES + SAMPLE, what, value);
    if (write) begin
      $display("race: %0s done", what);
    end else if (value !== expected) begin
      fail($sformatf("%0s returned 0x%h, expected 0x%h", what, value, expected));
    end else begin
      $display("race: %0s done, 0x%h", what, value);
    end
  endtask

  // Read once without a reset and check that the engine lands on the counted edges: start in the
  // cycle before E3, the pattern table read or the quad's bus after it, and read_hold loaded at the
  // done edge and not before.
  task automatic calibrate(input logic [7:0] address, input logic [31:0] expected, input int done);
    logic [31:0] value;
    logic [31:0] held;
    int          quad;
    raise_request(1'b0, address, 32'd0);
    quad = address[6:5];
    wait_until(done_edge_time(1) + CLK_PERIOD / 2.0);
    if (pattern_start !== 1'b0) begin
      fail($sformatf("start seen in the cycle after E1 of the read of 0x%h", address));
    end
    wait_until(done_edge_time(2) + CLK_PERIOD / 2.0);
    if (pattern_start !== 1'b1) begin
      fail($sformatf("no start in the cycle before E3 of the read of 0x%h", address));
    end
    wait_until(done_edge_time(3) + CLK_PERIOD / 2.0);
    if (address[7:6] == 2'b10 && pattern_read !== 1'b1) begin
      fail($sformatf("no pattern table read in the cycle before E4 of the read of 0x%h", address));
    end
    if (!address[7]) begin
      wait_until(done_edge_time(4) + CLK_PERIOD / 2.0);
      if (cfg_valid !== 4'(1 << quad)) begin
        fail($sformatf("cfg_valid is %b in the cycle after E4 of the read of 0x%h", cfg_valid, address));
      end
      wait_until(done_edge_time(6) + CLK_PERIOD / 2.0);
      if (cfg_done !== 4'(1 << quad)) begin
        fail($sformatf("cfg_done is %b in the cycle after E6 of the read of 0x%h", cfg_done, address));
      end
    end
    wait_until(done_edge_time(done) - SAMPLE);
    held = dut.read_hold;
    if (held === expected) begin
      fail($sformatf("read_hold holds 0x%h before E%0d of the read of 0x%h", held, done, address));
    end
    wait_until(done_edge_time(done) + SAMPLE);
    if (dut.read_hold !== expected) begin
      fail($sformatf("read_hold is 0x%h after E%0d of the read of 0x%h, expected 0x%h", dut.read_hold, done,
        address, expected));
    end
    complete_request(request_time + REG_PERIOD * ACK_EDGES + SAMPLE, "the calibration read", value);
    if (value !== expected) begin
      fail($sformatf("the calibration read of 0x%h returned 0x%h, expected 0x%h", address, value, expected));
    end
    $display("race: the read of 0x%h loads read_hold at E%0d, the clk edge %0d after R0 at %0.3f ns", address,
      done, done, request_time);
  endtask

  // Drive rst_n unknown over the window around one clk edge, low for RESET_CYCLES, and release it just
  // after a clk edge, as the core reset synchronizer does. The quads follow one edge later.
  real release_time;
  bit  released;

  task automatic core_reset(input real edge_time);
    released = 1'b0;
    wait_until(edge_time - WINDOW);
    rst_n = 1'bx;
    window_placed = 1'b1;
    wait_until(edge_time + WINDOW);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    release_time = $realtime;
    #OUTPUT_DELAY;
    rst_n = 1'b1;
    released = 1'b1;
    @(posedge clk);
    #OUTPUT_DELAY;
    quad_rst_n = 1'b1;
  endtask

  // Read with the reset's window at clk edge E<count>. An abandoned access is performed again after
  // the release edge L: running at L + 1, ACCESS at L + 2, done by L + 7, ack_taken by L + 8 and
  // ack_level by L + 9 (64.3 ns), and reg_ack at the third reg_clk edge after that, 184.3 ns after L at
  // most. The bound is the sixth reg_clk edge after L, the interface's bound for a new request.
  task automatic race_read(input logic [7:0] address, input int count, input logic [31:0] old_value,
                           input logic [31:0] reset_value, input bit either);
    logic [31:0] value;
    real         edge_time;
    real         deadline;
    string       outcome;
    before_word = old_value;
    reset_word = reset_value;
    before_allowed = either;
    acknowledged = 1'b0;
    raise_request(1'b0, address, 32'd0);
    edge_time = done_edge_time(count);
    check_rdata = 1'b1;
    fork
      core_reset(edge_time);
    join_none
    wait_until(edge_time);
    #(OUTPUT_DELAY / 2.0);
    if (clk_edges != request_edges + count) begin
      fail($sformatf("the window lies at clk edge %0d after R0, not %0d", clk_edges - request_edges, count));
    end
    $display("race: rst_n unknown from %0.3f to %0.3f ns around E%0d of the read of 0x%h", edge_time - WINDOW,
      edge_time + WINDOW, count, address);
    wait_until(edge_time + WINDOW + OUTPUT_DELAY);
    $display("race: read_hold is 0x%h and ack_level %b once rst_n is low", dut.read_hold, dut.ack_level);
    forever begin
      @(posedge reg_clk);
      #SAMPLE;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (released) begin
        deadline = reg_edge_after(release_time) + REG_PERIOD * (ACK_EDGES - 1) + SAMPLE;
        if ($realtime > deadline) begin
          fail($sformatf("no reg_ack by the sixth reg_clk edge after rst_n rose at %0.3f ns", release_time));
        end
      end
    end
    value = reg_rdata;
    if (!released) begin
      outcome = $sformatf("reg_ack at %0.3f ns during the reset with 0x%h", $realtime, value);
    end else begin
      outcome = $sformatf("reg_ack at %0.3f ns, %0.3f ns after rst_n rose, with 0x%h", $realtime,
        $realtime - release_time, value);
    end
    if (value === old_value) begin
      outcome = {outcome, ", the value before the reset"};
    end else if (value === reset_value) begin
      outcome = {outcome, ", the reset value"};
    end
    complete_request($realtime + REG_PERIOD * ACK_EDGES, "the read under reset", value);
    check_rdata = 1'b0;
    wait (released);
    $display("race: %0s", outcome);

    // The next requests complete normally and return the reset value
    access(1'b0, IDENTIFICATION_ADDR, 32'd0, IDENTIFICATION);
    access(1'b0, address, 32'd0, reset_value);
    if (informational) begin
      $display("CASE %0s: INFORMATIONAL %0s", case_name, outcome);
    end else begin
      $display("CASE %0s: PASS %0s", case_name, outcome);
    end
  endtask

  // Leave both resets, with the neighbours at their reset values
  task automatic power_up;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) begin
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #OUTPUT_DELAY;
    rst_n = 1'b1;
    @(posedge clk);
    #OUTPUT_DELAY;
    quad_rst_n = 1'b1;
    repeat (4) begin
      @(posedge reg_clk);
    end
    watch_ack = 1'b1;
  endtask

  task automatic count_commands(input int commands);
    repeat (commands) begin
      @(posedge clk);
      #OUTPUT_DELAY;
      command_accepted = 1'b1;
      @(posedge clk);
      #OUTPUT_DELAY;
      command_accepted = 1'b0;
    end
  endtask

  // One register under the reset: fill it, read it once to count its edges, leave the identification
  // in read_hold, and read it again with the window at clk edge E<count>
  task automatic run_case(input string kind, input int count, input bit either);
    logic [7:0]  address;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    int          done;
    if (kind == "pattern") begin
      address = PATTERN_ADDR;
      old_value = PATTERN_WORD;
      reset_value = identity(PATTERN_ADDR[5:0]);
      done = INFO_DONE;
      access(1'b1, PATTERN_ADDR, PATTERN_WORD, 'x);
    end else if (kind == "status") begin
      address = STATUS_ADDR;
      old_value = STATUS_WORD;
      reset_value = 32'd0;
      done = INFO_DONE;
      @(posedge clk);
      #OUTPUT_DELAY;
      status_busy = 1'b1;
      status_stall = 1'b1;
    end else if (kind == "context") begin
      address = CONTEXT_ADDR;
      old_value = CONTEXT_WORD;
      reset_value = 32'd0;
      done = CONTEXT_DONE;
      access(1'b1, CONTEXT_ADDR, CONTEXT_WORD, 'x);
    end else if (kind == "counter") begin
`ifndef COUNTERS
      fail("the port has no command_accepted input, so it has no counters");
`endif
      address = COUNTER_ADDR;
      old_value = PATTERN_WORD;
      reset_value = 32'd0;
      done = INFO_DONE;
      access(1'b1, COUNTER_ADDR, PATTERN_WORD - 32'd15, 'x);
      count_commands(15);
    end else begin
      fail($sformatf("unknown register '%0s'", kind));
    end
    if (!either && count >= done) begin
      fail($sformatf("E%0d is not ahead of the done edge E%0d", count, done));
    end
    access(1'b0, IDENTIFICATION_ADDR, 32'd0, IDENTIFICATION);
    calibrate(address, old_value, done);
    access(1'b0, IDENTIFICATION_ADDR, 32'd0, IDENTIFICATION);
    race_read(address, count, old_value, reset_value, either);
  endtask

  // Cases by name: register, then the window's edge as "done", "next" (informational) or E1 to E7
  initial begin
    string kind;
    string position;
    int    count;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      fail("no +case= given");
    end
    kind = case_name.substr(0, case_name.len() - 1);
    for (int i = 0; i < case_name.len(); i++) begin
      if (case_name[i] == "-") begin
        kind = case_name.substr(0, i - 1);
        position = case_name.substr(i + 1, case_name.len() - 1);
      end
    end
    #0.5;
    power_up();
    $display("race: case %0s, clk %0.3f ns, reg_clk %0.1f ns, window %0.1f ns each side", case_name, CLK_PERIOD,
      REG_PERIOD, WINDOW);
    if (position == "done") begin
      run_case(kind, kind == "context" ? CONTEXT_DONE : INFO_DONE, 1'b1);
    end else if (position == "next") begin
      informational = 1'b1;
      run_case(kind, (kind == "context" ? CONTEXT_DONE : INFO_DONE) + 1, 1'b1);
    end else if (position.len() == 2 && position[0] == "e" && position[1] >= "1" && position[1] <= "7") begin
      count = position[1] - "0";
      run_case(kind, count, 1'b0);
    end else begin
      fail($sformatf("unknown window position '%0s'", position));
    end
    $finish;
  end

endmodule
