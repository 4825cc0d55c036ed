// Command and forward registers

module lmu_cmd_port (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // command pins
  input  logic [1:0]                cmd_op,
  input  logic [15:0][7:0]          cmd_addr,
  input  logic [2:0]                cmd_thread,
  input  logic [5:0]                cmd_tag,
  input  logic [15:0][31:0]         cmd_wdata,
  input  logic [15:0][3:0]          pattern_bank,
  input  logic                      load,

  // held command
  output logic                      h_vector,
  output logic                      h_write,
  output logic [15:0][3:0]          h_bank,
  output logic [119:0]              h_addr_equal,

  // the ready check's own copy of the held vector flag, write flag and bank indices
  output logic                      ready_vector,
  output logic                      ready_write,
  output logic [15:0][3:0]          ready_bank,

  // pass
  input  logic                      issue,
  input  logic [15:0]               issue_lanes,
  input  logic                      issue_last,
  output logic                      fwd_pass,
  output logic                      fwd_write,
  output logic                      fwd_vector,
  output logic                      fwd_last,
  output logic [2:0]                fwd_thread,
  output logic [5:0]                fwd_tag,
  output logic [15:0]               fwd_lanes,
  output logic [15:0][3:0]          fwd_bank,
  output logic [15:0][7:0]          fwd_addr,
  output logic [15:0][31:0]         fwd_wdata
);

  // compare lane addresses ahead of H
  logic [119:0] addr_equal;

  for (genvar i = 0; i < 16; i++) begin : g_low
    for (genvar j = i + 1; j < 16; j++) begin : g_high
      assign addr_equal[lmu_pkg::pair_index(i, j)] = cmd_addr[i] == cmd_addr[j];
    end
  end

  // command register H
  logic              command_clk;
  logic [2:0]        h_thread;
  logic [5:0]        h_tag;
  logic [15:0][7:0]  h_addr;
  logic [15:0][31:0] h_wdata;

  lmu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    h_vector <= cmd_op[1];
    h_write <= cmd_op[0];
    h_thread <= cmd_thread;
    h_tag <= cmd_tag;
    h_bank <= pattern_bank;
    // A copy for cmd_ready's conflict check alone, so that the check drives cmd_ready without the
    // load of H's other readers. Global placement places it. Synthesis keeps the copy
    // (flow/desman_lmu/synth_keep.tcl).
    ready_vector <= cmd_op[1];
    ready_write <= cmd_op[0];
    ready_bank <= pattern_bank;
    h_addr_equal <= addr_equal;
    h_addr <= cmd_addr;
    h_wdata <= cmd_wdata;
  end

  // route private commands straight to their own banks
  logic [15:0][3:0] route_bank;

  for (genvar i = 0; i < 16; i++) begin : g_bank
    assign route_bank[i] = h_vector ? h_bank[i] : 4'(i);
  end

  // forward register
  logic forward_clk;

  lmu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_pass <= 1'b0;
    end else begin
      fwd_pass <= issue;
    end
  end

  always_ff @(posedge forward_clk) begin
    fwd_write <= h_write;
    fwd_vector <= h_vector;
    fwd_last <= issue_last;
    fwd_thread <= h_thread;
    fwd_tag <= h_tag;
    fwd_lanes <= issue_lanes;
    fwd_bank <= route_bank;
    fwd_addr <= h_addr;
    fwd_wdata <= h_wdata;
  end

endmodule
