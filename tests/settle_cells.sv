// Flops that settle late

`timescale 1ns/1ps

package settle_pkg;

  // window each side of the active edge, clock to Q, and the time after the edge at which a flop that
  // took a window settles, in ns
  localparam real SETUP = 0.075;
  localparam real HOLD = 0.075;
  localparam real CLOCK_TO_Q = 0.1;
  localparam real SETTLE = 0.3;

  // windows taken so far, for the bench
  real   window_edges[$];
  string window_nets[$];

  function automatic void note_window(input string net, input real edge_time);
    window_edges.push_back(edge_time);
    window_nets.push_back(net);
  endfunction

endpackage

// One flop with asynchronous clear and preset, both active high. When D changes inside the window
// around a rising clock edge, Q shows one of the two values of D from clock to Q until SETTLE after
// the edge and then settles at the other. +settle_order=new-first shows the value after the change
// first, and the default, old-first, the value before it. Outside the window Q takes D at clock to Q.
// An asserted clear or preset cancels a pending edge and reaches Q at clock to Q.
module settle_flop #(
  parameter NET = ""
) (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic CLEAR,
  input  logic PRESET
);

  import settle_pkg::*;

  string path;
  string order;
  bit    new_first = 1'b0;
  int    generation = 0;
  bit    clock_seen = 1'b0;
  bit    d_seen = 1'b0;
  logic  last_clk = 1'bx;
  logic  early_d = 1'bx;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 6);
    if ($value$plusargs("settle_order=%s", order)) begin
      if (order == "new-first") begin
        new_first = 1'b1;
      end else if (order != "old-first") begin
        $display("ERROR settle: unknown +settle_order=%0s at %0s", order, path);
      end
    end
    if (!(HOLD < CLOCK_TO_Q && CLOCK_TO_Q < SETTLE)) begin
      $display("ERROR settle: hold %0.3f, clock to Q %0.3f and settling time %0.3f ns out of order", HOLD,
        CLOCK_TO_Q, SETTLE);
    end
    Q = 1'bx;

    // Take the values that time 0 gave a tied or settled input without an event. Every clock of
    // the bench is low then, and its first edge comes later.
    #0.001;
    if (!clock_seen) begin
      last_clk = CLK;
    end
    if (!d_seen) begin
      early_d = D;
    end
  end

  // D as it was SETUP earlier
  always @(D) begin
    d_seen = 1'b1;
    early_d <= #(SETUP) D;
  end

  // Decide at the end of the window, before clock to Q
  task automatic resolve(input int edge_generation, input real edge_time, input logic old_value);
    logic new_value;
    logic first_value;
    logic last_value;
    #(HOLD);
    if (edge_generation != generation) begin
      return;
    end
    new_value = D;
    if (old_value === new_value) begin
      first_value = new_value;
      last_value = new_value;
    end else begin
      first_value = new_first ? new_value : old_value;
      last_value = new_first ? old_value : new_value;
      note_window(NET, edge_time);
      $display("settle: %0s (%0s) took a window at the edge at %0.3f ns, D went from %b to %b", NET, path,
        edge_time, old_value, new_value);
      $display("settle: %0s shows %b from %0.3f ns and settles at %b at %0.3f ns", NET, first_value,
        edge_time + CLOCK_TO_Q, last_value, edge_time + SETTLE);
    end
    #(CLOCK_TO_Q - HOLD);
    if (edge_generation != generation) begin
      return;
    end
    Q = first_value;
    if (last_value !== first_value) begin
      #(SETTLE - CLOCK_TO_Q);
      if (edge_generation == generation) begin
        Q = last_value;
      end
    end
  endtask

  task automatic force_value(input int force_generation, input logic value);
    #(CLOCK_TO_Q);
    if (force_generation == generation) begin
      Q = value;
    end
  endtask

  // clock
  always @(CLK) begin
    if (CLEAR === 1'b0 && PRESET === 1'b0 && CLK !== last_clk && CLK !== 1'b0 && last_clk !== 1'b1) begin
      generation++;
      if (CLK === 1'b1 && last_clk === 1'b0) begin
        fork
          resolve(generation, $realtime, early_d);
        join_none
      end else if (D !== Q) begin
        fork
          force_value(generation, 1'bx);
        join_none
      end
    end
    last_clk = CLK;
    clock_seen = 1'b1;
  end

  // clear and preset
  always @(CLEAR or PRESET) begin
    if (CLEAR !== 1'b0 || PRESET !== 1'b0) begin
      generation++;
      fork
        force_value(generation, CLEAR === 1'b1 ? 1'b0 : (CLEAR === 1'b0 && PRESET === 1'b1) ? 1'b1 : 1'bx);
      join_none
    end
  end

endmodule

// Cells of the kit

module settle_dfrbpq_1 #(
  parameter NET = ""
) (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B
);
  settle_flop #(.NET(NET)) flop (.Q(Q), .CLK(CLK), .D(D), .CLEAR(!RESET_B), .PRESET(1'b0));
endmodule

module settle_dfrbpq_2 #(
  parameter NET = ""
) (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B
);
  settle_flop #(.NET(NET)) flop (.Q(Q), .CLK(CLK), .D(D), .CLEAR(!RESET_B), .PRESET(1'b0));
endmodule

module settle_dfrbp_1 #(
  parameter NET = ""
) (
  output Q,
  output Q_N,
  input  CLK,
  input  D,
  input  RESET_B
);
  settle_flop #(.NET(NET)) flop (.Q(Q), .CLK(CLK), .D(D), .CLEAR(!RESET_B), .PRESET(1'b0));
  assign Q_N = !Q;
endmodule

module settle_dfrbp_2 #(
  parameter NET = ""
) (
  output Q,
  output Q_N,
  input  CLK,
  input  D,
  input  RESET_B
);
  settle_flop #(.NET(NET)) flop (.Q(Q), .CLK(CLK), .D(D), .CLEAR(!RESET_B), .PRESET(1'b0));
  assign Q_N = !Q;
endmodule
