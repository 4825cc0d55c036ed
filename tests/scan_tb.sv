// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
`ifdef QUAD
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 17;
`endif
  localparam int EXTRA = 64;
  localparam int DEPTH = 4096;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef QUAD
  lmu_quad dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ctl_clk_en (1'b0),
    .ctl_hold   (1'b0),
    .req_pass   (1'b0),
    .req_write  (1'b0),
    .req_vector (1'b0),
    .req_thread (3'b000),
    .req_valid  (4'b0000),
    .req_bank   (8'h00),
    .req_addr   (32'h0),
    .req_wdata  (128'h0),
    .ret_valid  (),
    .ret_data   (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_lane   (2'b00),
    .cfg_thread (3'b000),
    .cfg_wdata  (16'h0),
    .cfg_done   (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  desman_lmu dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cmd_valid    (1'b0),
    .cmd_ready    (),
    .cmd_op       (2'b00),
    .cmd_addr     (128'h0),
    .cmd_mask     (16'h0),
    .cmd_pattern  (5'h0),
    .cmd_tag      (6'h0),
    .cmd_wdata    (512'h0),
    .rd_ready     (1'b1),
    .rd_valid     (),
    .rd_tag       (),
    .rd_data      (),
    .status_busy  (),
    .status_stall (),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'h00),
    .reg_wdata    (32'h0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Both clocks shift at 40 ns, so one clock serves clk and reg_clk.
  always #(PERIOD / 2.0) clk = ~clk;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          sent [CHAINS][DEPTH];
  logic        seen [CHAINS][DEPTH];
  int          cycles;
  int unsigned state [CHAINS];

  // Read the traced chain lengths
  initial begin
    int value;
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), value)) begin
        $display("CHECK scan: FAIL no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert_%0d=%%d", k), value));
      inverted[k] = value != 0;
      cycles = length[k] + EXTRA > cycles ? length[k] + EXTRA : cycles;
      state[k] = 32'h1234_5678 ^ (k * 32'h9E37_79B9);
    end
    if (cycles > DEPTH) begin
      $display("CHECK scan: FAIL a chain of %0d flops is longer than the bench holds", cycles - EXTRA);
      $finish;
    end
  end

  // Shift a pseudo-random pattern into every chain and record what comes out
  initial begin
    #1;
    $display("scan: shifting %0d cycles at %0.1f ns with scan_en high", cycles, PERIOD);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        sent[k][t] = state[k][0];
        scan_in[k] = state[k][0];
      end
      #(PERIOD / 2.0 - 1.0);
      for (int k = 0; k < CHAINS; k++)
        seen[k][t] = scan_out[k] ^ inverted[k];
    end
    judge();
    $finish;
  end

  // Compare each chain's output with its input delayed by the chain length
  task automatic judge();
    int    failed;
    string reasons;
    int    wrong;
    int    unknown;
    int    found;
    bit    same;
    logic  value;
    failed = 0;
    reasons = "";
    for (int k = 0; k < CHAINS; k++) begin
      wrong = 0;
      unknown = 0;
      found = -1;
      for (int t = length[k]; t < cycles; t++) begin
        value = seen[k][t];
        if (value !== 1'b0 && value !== 1'b1)
          unknown++;
        else if (value !== sent[k][t - length[k]])
          wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("scan: chain %0d passes, %0d flops", k, length[k]);
        continue;
      end
      for (int delay = 1; delay < cycles - 16 && found < 0; delay++) begin
        same = 1'b1;
        for (int t = delay; t < cycles; t++)
          if (seen[k][t] !== sent[k][t - delay])
            same = 1'b0;
        if (same)
          found = delay;
      end
      failed++;
      if (found < 0)
        $display("scan: chain %0d fails: %0d wrong and %0d unknown bits after %0d flops, no delay matches", k, wrong,
                 unknown, length[k]);
      else
        $display("scan: chain %0d fails: %0d wrong and %0d unknown bits after %0d flops, the pattern arrives after %0d",
                 k, wrong, unknown, length[k], found);
      reasons = {reasons, $sformatf(" %0d", k)};
    end
    if (failed == 0)
      $display("CHECK scan: PASS");
    else
      $display("CHECK scan: FAIL %0d chains do not shift:%0s", failed, reasons);
  endtask

endmodule
