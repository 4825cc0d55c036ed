// Core reset at the edge that ends the register port's DONE state

`timescale 1ns/1ps

module reset_settle_tb;

  import settle_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_PHASE = 1.3;
  localparam real OUTPUT_DELAY = 0.1;
  localparam real REQUEST_DELAY = 1.0;
  localparam real CLEARANCE = 1.0;
  localparam real SAMPLE = 0.5;
  localparam int  RESET_CYCLES = 10;
  localparam real TIME_LIMIT = 20000.0;

  // The done edge of a pattern read is the fifth clk edge after the reg_clk edge that takes the
  // request (R0), and E, which ends DONE, the sixth.
  localparam int DONE_EDGES = 5;
  localparam int END_EDGES = DONE_EDGES + 1;

  // The state flops clear one clock to Q after rst_n falls, and the gates to the sampling flop's D
  // have no delay here, so rst_n falls RESET_LEAD plus clock to Q ahead of E to change that D
  // RESET_LEAD before E.
  localparam real RESET_LEAD = 0.02;
  localparam real RESET_FALL = RESET_LEAD + CLOCK_TO_Q;

  // A reg_clk edge after E takes the settling flop's first value cleanly when it comes one setup
  // after clock to Q and one hold before the settling time. It is placed in the middle.
  localparam real EARLIEST_REG_EDGE = CLOCK_TO_Q + SETUP;
  localparam real LATEST_REG_EDGE = SETTLE - HOLD;
  localparam real REG_EDGE_AFTER_E = (EARLIEST_REG_EDGE + LATEST_REG_EDGE) / 2.0;

  // An acknowledge that rises at reg_clk edge n after reg_req rose (n = 1 takes the request) comes
  // from the acknowledge level sampled at edge n - 2, which must follow the edge that took the
  // request. Edges 1 to 3 therefore carry an earlier request's acknowledge.
  localparam int OWN_ACK_EDGE = 4;

  // The interface's bounds: reg_ack high by the fifth reg_clk edge after the edge that takes the
  // request, and low by the fourth edge after the edge that samples reg_req low. The requester
  // sees each change one edge later.
  localparam int ACK_SEEN_EDGES = 1 + 5 + 1;
  localparam int RELEASE_SEEN_EDGES = 1 + 4 + 1;

  localparam logic [31:0] IDENTITY_LOW = 32'h7654_3210;
  localparam logic [31:0] IDENTITY_HIGH = 32'hFEDC_BA98;
  localparam logic [31:0] FIRST_WORD = 32'h1111_1111;
  localparam logic [31:0] SECOND_WORD = 32'h2222_2222;
  localparam logic [7:0]  LOW_ADDR = 8'h80;
  localparam logic [7:0]  HIGH_ADDR = 8'h81;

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

  // clk, edge n at (n - 0.5) periods
  int clk_edges = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    clk_edges++;
  end

  function automatic real clk_edge_time(input int edge_number);
    return CLK_PERIOD * (edge_number - 0.5);
  endfunction

  function automatic real clk_phase(input real moment);
    real phase;
    phase = moment - clk_edge_time(1);
    return phase - CLK_PERIOD * $floor(phase / CLK_PERIOD);
  endfunction

  // reg_clk, whose low phase can be stretched once to move every later edge
  real reg_stretch = 0.0;
  int  reg_edges = 0;

  initial begin
    #REG_PHASE;
    forever begin
      #(REG_PERIOD / 2.0 + reg_stretch);
      reg_stretch = 0.0;
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Pattern table: word index taken at start, read register loaded in the ACCESS cycle, words
  // restored to the identity by the reset
  logic [31:0] pattern_word [64];
  logic [5:0]  word_index;

  function automatic logic [31:0] identity(input logic [5:0] index);
    return index[0] ? IDENTITY_HIGH : IDENTITY_LOW;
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

  // Take every reset value while rst_n is low
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      status_busy = 1'b0;
      status_stall = 1'b0;
      pattern_rdata = identity(word_index);
      for (int w = 0; w < 64; w++) begin
        pattern_word[w] = identity(6'(w));
      end
      quad_rst_n = 1'b0;
    end
  end

  always @(quad_rst_n) begin
    if (quad_rst_n === 1'b0) begin
      quad_valid = '0;
      cfg_done = '0;
      cfg_rdata = '0;
      for (int c = 0; c < 128; c++) begin
        context_word[c] = 16'd0;
      end
    end
  end

  // Checks, each with its faults
  localparam int KNOWN = 0;
  localparam int ONE_ACK = 1;
  localparam int READ_WORD = 2;
  localparam int WRITE_LANDS = 3;
  localparam int BOUND = 4;
  localparam int SETUP_CHECK = 5;
  localparam int CHECKS = 6;

  string case_name;
  string check_names [CHECKS];
  int    fault_count [CHECKS];
  string fault_tags [$];

  initial begin
    check_names[KNOWN] = "reg_ack is never unknown";
    check_names[ONE_ACK] = "every request gets exactly one acknowledge";
    check_names[READ_WORD] = "the read of 0x80 returns one whole allowed word";
    check_names[WRITE_LANDS] = "the write of 0x22222222 to 0x81 lands";
    check_names[BOUND] = "every request completes within its bound";
    check_names[SETUP_CHECK] = "the reset and the reg_clk edge lie where planned";
  end

  task automatic fault(input int check, input string tag, input string detail);
    bit known_tag = 1'b0;
    fault_count[check]++;
    $display("settle: FAIL %0s: %0s", tag, detail);
    foreach (fault_tags[i]) begin
      if (fault_tags[i] == tag) begin
        known_tag = 1'b1;
      end
    end
    if (!known_tag) begin
      fault_tags.push_back(tag);
    end
  endtask

  task automatic finish_case(input string outcome);
    string verdict;
    for (int check = 0; check < CHECKS; check++) begin
      if (fault_count[check] == 0) begin
        $display("settle: check that %0s: PASS", check_names[check]);
      end else begin
        $display("settle: check that %0s: FAIL (%0d)", check_names[check], fault_count[check]);
      end
    end
    if (fault_tags.size() == 0) begin
      $display("CASE %0s: PASS %0s", case_name, outcome);
    end else begin
      verdict = fault_tags[0];
      for (int i = 1; i < fault_tags.size(); i++) begin
        verdict = {verdict, ", ", fault_tags[i]};
      end
      $display("CASE %0s: FAIL %0s", case_name, verdict);
    end
    $finish;
  endtask

  initial begin
    #TIME_LIMIT;
    fault(BOUND, "bound missed", $sformatf("bench time limit of %0.0f ns reached", TIME_LIMIT));
    finish_case("");
  end

  // reg_ack is never unknown once the register side has left reset
  bit watch_ack = 1'b0;

  always @(reg_ack) begin
    if (watch_ack && $isunknown(reg_ack)) begin
      fault(KNOWN, "reg_ack unknown", $sformatf("reg_ack is %b at %0.3f ns", reg_ack, $realtime));
    end
  end

  // One acknowledge for each request, which stays high until the port has sampled reg_req low
  string open_request = "";
  int    raise_edge = 0;
  int    acknowledges = 0;
  bit    request_released = 1'b0;
  real   ack_rise_time = 0.0;

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && reg_req === 1'b0) begin
      request_released = 1'b1;
    end
  end

  always @(posedge reg_ack) begin
    if (watch_ack) begin
      ack_rise_time = $realtime;
      request_released = 1'b0;
      if (reg_req !== 1'b1) begin
        fault(ONE_ACK, "double acknowledge",
          $sformatf("reg_ack rose at %0.3f ns with no request open", $realtime));
      end else begin
        acknowledges++;
        if (acknowledges > 1) begin
          fault(ONE_ACK, "double acknowledge", $sformatf("reg_ack rose again at %0.3f ns for %0s", $realtime,
            open_request));
        end else if (reg_edges - raise_edge < OWN_ACK_EDGE) begin
          fault(ONE_ACK, "double acknowledge", {
            $sformatf("reg_ack rose at %0.3f ns, reg_clk edge %0d after reg_req rose for %0s, ", $realtime,
              reg_edges - raise_edge, open_request),
            "before that request can have crossed, so it acknowledges an earlier request"});
        end
      end
    end
  end

  always @(negedge reg_ack) begin
    if (watch_ack && reg_ack === 1'b0 && !request_released) begin
      fault(ONE_ACK, "acknowledge fell early", $sformatf(
        "reg_ack fell at %0.3f ns, %0.3f ns after it rose, while reg_req of %0s was still high", $realtime,
        $realtime - ack_rise_time, open_request));
    end
  end

  // reg_rdata is whole and stays while reg_ack is high after a read
  bit          read_open = 1'b0;
  bit          read_held = 1'b0;
  logic [31:0] held_word;

  always @(posedge reg_clk) begin
    if (!read_open || reg_ack !== 1'b1) begin
      read_held = 1'b0;
    end else if ($isunknown(reg_rdata)) begin
      fault(READ_WORD, "read data", $sformatf("reg_rdata is 0x%h with reg_ack high at %0.3f ns", reg_rdata,
        $realtime));
    end else if (!read_held) begin
      read_held = 1'b1;
      held_word = reg_rdata;
    end else if (reg_rdata !== held_word) begin
      fault(READ_WORD, "read data",
        $sformatf("reg_rdata changed from 0x%h to 0x%h with reg_ack high at %0.3f ns", held_word, reg_rdata,
          $realtime));
    end
  end

  // Core reset: rst_n falls at a given time, is held for RESET_CYCLES clk edges and is released just
  // after a clk edge, as the core reset synchronizer does. The quads follow one edge later.
  bit  reset_done = 1'b0;
  int  release_edges = -1;
  real fall_time = 0.0;
  real release_time = 0.0;

  task automatic core_reset(input real moment);
    wait_until(moment);
    rst_n = 1'b0;
    fall_time = $realtime;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #OUTPUT_DELAY;
    rst_n = 1'b1;
    release_time = $realtime;
    release_edges = reg_edges;
    reset_done = 1'b1;
    @(posedge clk);
    #OUTPUT_DELAY;
    quad_rst_n = 1'b1;
  endtask

  // Requester on reg_clk. It is called just after a reg_clk edge, raises the request, takes reg_ack
  // as it was before each edge, lowers reg_req after the edge at which it sees reg_ack high and
  // returns at the edge at which it sees reg_ack low, so that the next request follows in that
  // cycle. A request open across a core reset is due by the bound counted from the first reg_clk
  // edge after rst_n rises.
  task automatic request(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] value);
    int due;
    int release_due;
    #REQUEST_DELAY;
    if (write) begin
      open_request = $sformatf("the write of 0x%h to 0x%h", data, address);
    end else begin
      open_request = $sformatf("the read of 0x%h", address);
    end
    raise_edge = reg_edges;
    acknowledges = 0;
    read_open = !write;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'd0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
      due = raise_edge + ACK_SEEN_EDGES;
      if (release_edges >= raise_edge) begin
        due = release_edges + ACK_SEEN_EDGES;
      end
      if (rst_n === 1'b1 && reg_edges > due) begin
        fault(BOUND, "bound missed", {$sformatf("no reg_ack for %0s at %0.3f ns, ", open_request, $realtime),
          "the fifth reg_clk edge after the edge that takes it"});
        finish_case("");
      end
    end
    value = reg_rdata;
    #REQUEST_DELAY;
    reg_req = 1'b0;
    release_due = reg_edges + RELEASE_SEEN_EDGES;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0) begin
        break;
      end
      if (reg_edges > release_due) begin
        fault(BOUND, "bound missed", {$sformatf("reg_ack of %0s still high at %0.3f ns, ", open_request, $realtime),
          "the fourth reg_clk edge after the edge that samples reg_req low"});
        finish_case("");
      end
    end
    read_open = 1'b0;
    if (write) begin
      $display("settle: %0s done at %0.3f ns", open_request, $realtime);
    end else begin
      $display("settle: %0s done at %0.3f ns, 0x%h", open_request, $realtime, value);
    end
  endtask

  // clk cycles in which the table registers a word for the engine
  int table_reads = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && pattern_read === 1'b1) begin
      table_reads++;
    end
  end

  // Read 0x80 with rst_n falling near E. Stretch the low phase before R0, so that R0 lies where the
  // reg_clk edge after it falls REG_EDGE_AFTER_E after E.
  string outcome;

  task automatic settle_read(input bit in_window);
    real         target_phase;
    real         stretch;
    real         end_time;
    real         reset_time;
    real         reg_after_end;
    int          request_edges;
    int          first_window;
    int          at_end;
    int          first_read;
    string       nets;
    logic [31:0] value;
    target_phase = clk_phase(clk_edge_time(1) + END_EDGES * CLK_PERIOD - REG_PERIOD + REG_EDGE_AFTER_E);
    if (target_phase < CLEARANCE || target_phase > CLK_PERIOD - CLEARANCE) begin
      fault(SETUP_CHECK, "set-up", $sformatf("R0 would lie %0.3f ns after a clk edge, closer than %0.1f ns",
        target_phase, CLEARANCE));
      finish_case("");
    end
    stretch = target_phase - clk_phase($realtime + REG_PERIOD);
    stretch = stretch - CLK_PERIOD * $floor(stretch / CLK_PERIOD);
    reg_stretch = stretch;
    first_read = table_reads;
    $display("settle: reg_clk low phase stretched by %0.3f ns, so that R0 lies %0.3f ns after a clk edge", stretch,
      target_phase);
    fork
      begin
        @(posedge reg_clk);
        request_edges = clk_edges;
        end_time = clk_edge_time(request_edges + END_EDGES);
        reset_time = in_window ? end_time - RESET_FALL : end_time + CLK_PERIOD / 2.0;
        $display("settle: R0 at %0.3f ns, the done edge E%0d at %0.3f ns, E at %0.3f ns", $realtime, DONE_EDGES,
          end_time - CLK_PERIOD, end_time);
        $display("settle: rst_n falls at %0.3f ns, %0.3f ns %0s E", reset_time, in_window ? RESET_FALL :
          CLK_PERIOD / 2.0, in_window ? "before" : "after");
        fork
          core_reset(reset_time);
        join_none

        // peek at read_hold across the done edge
        wait_until(end_time - CLK_PERIOD - SAMPLE);
        if (dut.read_hold !== FIRST_WORD) begin
          fault(SETUP_CHECK, "set-up", $sformatf("read_hold is 0x%h before the done edge, expected 0x%h",
            dut.read_hold, FIRST_WORD));
        end
        wait_until(end_time - CLK_PERIOD + SAMPLE);
        if (dut.read_hold !== IDENTITY_LOW) begin
          fault(SETUP_CHECK, "set-up", $sformatf("read_hold is 0x%h after the done edge, expected 0x%h",
            dut.read_hold, IDENTITY_LOW));
        end
        first_window = window_edges.size();
        wait_until(end_time + OUTPUT_DELAY / 2.0);
        if (clk_edges != request_edges + END_EDGES) begin
          fault(SETUP_CHECK, "set-up",
            $sformatf("E lies at clk edge %0d after R0, not %0d", clk_edges - request_edges, END_EDGES));
        end

        // windows at E and the reg_clk edge after it
        @(posedge reg_clk);
        reg_after_end = $realtime - end_time;
        if (reg_after_end <= EARLIEST_REG_EDGE || reg_after_end >= LATEST_REG_EDGE) begin
          fault(SETUP_CHECK, "set-up",
            $sformatf("the reg_clk edge after E lies %0.3f ns after it, not in %0.3f to %0.3f ns", reg_after_end,
              EARLIEST_REG_EDGE, LATEST_REG_EDGE));
        end
        wait_until(end_time + SETTLE + OUTPUT_DELAY);
        at_end = 0;
        nets = "";
        for (int i = first_window; i < window_edges.size(); i++) begin
          if (window_edges[i] > end_time - 0.001 && window_edges[i] < end_time + 0.001) begin
            at_end++;
            nets = {nets, " ", window_nets[i]};
          end
        end
        if (in_window && at_end == 0) begin
          fault(SETUP_CHECK, "set-up", "no flop took a window at E");
        end else if (!in_window && at_end != 0) begin
          fault(SETUP_CHECK, "set-up", $sformatf("flops took a window at E without a reset there:%0s", nets));
        end
        $display("settle: flops with a window at E: %0d%0s, reg_clk edge %0.3f ns after E", at_end, nets,
          reg_after_end);
      end
      request(1'b0, LOW_ADDR, 32'd0, value);
    join
    if (!reset_done) begin
      wait (reset_done);
    end
    if (value !== IDENTITY_LOW) begin
      fault(READ_WORD, "read data", $sformatf("the read of 0x%h returned 0x%h, expected 0x%h", LOW_ADDR, value,
        IDENTITY_LOW));
    end
    case (table_reads - first_read)
      1: outcome = $sformatf("the read of 0x%h taken from the table once", LOW_ADDR);
      2: outcome = $sformatf("the read of 0x%h taken from the table twice", LOW_ADDR);
      default: outcome = $sformatf("the read of 0x%h taken from the table %0d times", LOW_ADDR,
        table_reads - first_read);
    endcase
    if (ack_rise_time < release_time) begin
      outcome = {outcome, ", reg_ack during the reset"};
    end else begin
      outcome = {outcome, $sformatf(", reg_ack %0.3f ns after rst_n rose", ack_rise_time - release_time)};
    end
    $display("settle: %0s, rst_n low from %0.3f to %0.3f ns", outcome, fall_time, release_time);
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

  // Cases: the reset inside the window at E (the settling order is the models' +settle_order), or
  // half a clk period after E
  initial begin
    logic [31:0] value;
    bit          in_window;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      fault(SETUP_CHECK, "set-up", "no +case= given");
      finish_case("");
    end
    if (case_name == "old-first" || case_name == "new-first") begin
      in_window = 1'b1;
    end else if (case_name == "control") begin
      in_window = 1'b0;
    end else begin
      fault(SETUP_CHECK, "set-up", $sformatf("unknown case '%0s'", case_name));
      finish_case("");
    end
    #0.5;
    power_up();
    $display("settle: case %0s, clk %0.3f ns, reg_clk %0.1f ns", case_name, CLK_PERIOD, REG_PERIOD);
    $display("settle: flop window %0.3f ns before and %0.3f ns after the edge, clock to Q %0.3f ns", SETUP, HOLD,
      CLOCK_TO_Q);
    $display("settle: a flop that took a window settles %0.3f ns after the edge", SETTLE);

    request(1'b1, HIGH_ADDR, FIRST_WORD, value);
    request(1'b0, HIGH_ADDR, 32'd0, value);
    if (value !== FIRST_WORD) begin
      fault(SETUP_CHECK, "set-up", $sformatf("the read of 0x%h returned 0x%h before the reset, expected 0x%h",
        HIGH_ADDR, value, FIRST_WORD));
    end
    settle_read(in_window);
    request(1'b1, HIGH_ADDR, SECOND_WORD, value);
    request(1'b0, HIGH_ADDR, 32'd0, value);
    if (value === IDENTITY_HIGH) begin
      fault(WRITE_LANDS, "write lost", $sformatf("the read of 0x%h returned 0x%h, its reset value, not 0x%h",
        HIGH_ADDR, value, SECOND_WORD));
    end else if (value !== SECOND_WORD) begin
      fault(WRITE_LANDS, "write lost", $sformatf("the read of 0x%h returned 0x%h, not 0x%h", HIGH_ADDR, value,
        SECOND_WORD));
    end
    finish_case(outcome);
  end

endmodule
