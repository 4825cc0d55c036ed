// Four-state reset bench

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real REG_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 6;
  localparam int  IDLE_CYCLES = 300;
  localparam int  AFTER_CYCLES = 200;
  localparam int  WAIT_LIMIT = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_op = '0;
  logic [127:0] cmd_addr = '0;
  logic [15:0]  cmd_mask = '0;
  logic [4:0]   cmd_pattern = '0;
  logic [5:0]   cmd_tag = '0;
  logic [511:0] cmd_wdata = '0;
  logic         rd_ready = 1'b1;
  logic         rd_valid;
  logic [5:0]   rd_tag;
  logic [511:0] rd_data;
  logic         status_busy;
  logic         status_stall;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  desman_lmu dut (.*);

  // clocks, reg_clk offset so that its edges drift across clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_PERIOD * 0.31);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // sample every control output before each rising clk edge
  localparam int SIGNALS = 6;
  string names [SIGNALS] = '{"cmd_ready", "rd_valid", "reg_ack", "status_busy", "status_stall", "rd_tag"};

  string phase = "reset";
  bit    checking = 1'b0;
  int    samples = 0;
  int    unknown [SIGNALS] = '{0, 0, 0, 0, 0, 0};
  string first [SIGNALS];

  task automatic sample(int index, logic [5:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = $sformatf("%0.3f ns in phase %0s", $realtime, phase);
        $display("reset: %0s is %b at %0s", names[index], value, first[index]);
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample(0, 6'(cmd_ready));
      sample(1, 6'(rd_valid));
      sample(2, 6'(reg_ack));
      sample(3, 6'(status_busy));
      sample(4, 6'(status_stall));
      sample(5, rd_tag);
    end
  end

  function automatic int unknown_total();
    int total = 0;
    foreach (unknown[i])
      total += unknown[i];
    return total;
  endfunction

  // register access: four-phase handshake on reg_clk
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited == WAIT_LIMIT)
        finish_fail($sformatf("no reg_ack within %0d reg_clk cycles", WAIT_LIMIT));
    end
    $display("reset: register %0s of 0x%02h acknowledged, reg_rdata %h", write ? "write" : "read", address,
             reg_rdata);
    if (!write && $isunknown(reg_rdata))
      finish_fail($sformatf("reg_rdata of 0x%02h is %h", address, reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited == WAIT_LIMIT)
        finish_fail($sformatf("reg_ack did not fall within %0d reg_clk cycles", WAIT_LIMIT));
    end
  endtask

  // one private read of every lane, microthread 2
  task automatic command(logic [5:0] tag);
    int waited;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 2'b00;
    cmd_mask = '1;
    cmd_pattern = 5'd2;
    cmd_tag = tag;
    for (int lane = 0; lane < 16; lane++)
      cmd_addr[8 * lane +: 8] = 8'(3 * lane + 1);
    waited = 0;
    forever begin
      @(posedge clk);
      if (cmd_ready === 1'b1)
        break;
      if (++waited == WAIT_LIMIT)
        finish_fail($sformatf("cmd_ready stayed low for %0d cycles", WAIT_LIMIT));
    end
    #(CLK_PERIOD * 0.2);
    cmd_valid = 1'b0;
    cmd_mask = '0;
    cmd_addr = '0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (rd_valid === 1'b1)
        break;
      if (++waited == WAIT_LIMIT)
        finish_fail($sformatf("no read return within %0d cycles", WAIT_LIMIT));
    end
    $display("reset: rd_valid rose %0d edges after acceptance, rd_tag %h", waited, rd_tag);
    if (rd_tag !== tag)
      finish_fail($sformatf("rd_tag %b, expected %b", rd_tag, tag));
  endtask

  function automatic string unknown_summary();
    string summary;
    summary = "unknown after reset:";
    foreach (unknown[i])
      if (unknown[i] != 0)
        summary = {summary, $sformatf(" %0s in %0d of %0d samples from %0s,", names[i], unknown[i], samples,
                                      first[i])};
    return summary.substr(0, summary.len() - 2);
  endfunction

  task automatic finish_fail(string reason);
    if (unknown_total() != 0)
      reason = {reason, "; ", unknown_summary()};
    $display("CHECK reset: FAIL %0s", reason);
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Assert both resets after time 0, so that every flop sees the falling edge.
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset: both resets asserted, inputs held at known values");
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset: both resets released at %0.3f ns", $realtime);
    checking = 1'b1;

    phase = "idle";
    cycles(IDLE_CYCLES);
    $display("reset: %0d idle cycles sampled, %0d unknown values", samples, unknown_total());

    // Read the conflict counters of release 1.4 first when asked, as their flops sit behind clock gates.
    if ($test$plusargs("read_counters")) begin
      phase = "counter reads";
      reg_access(1'b0, 8'hC2, 32'h0);
      reg_access(1'b0, 8'hC3, 32'h0);
    end

    phase = "register access";
    reg_access(1'b1, 8'h2A, 32'h0000_2010);

    phase = "command";
    command(6'h2B);

    phase = "after";
    cycles(AFTER_CYCLES);
    $display("reset: %0d samples in all, %0d unknown values", samples, unknown_total());
    if (unknown_total() == 0)
      $display("CHECK reset: PASS");
    else
      $display("CHECK reset: FAIL %0s", unknown_summary());
    $finish;
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * 5000);
    finish_fail("watchdog: the bench did not finish");
  end

endmodule
