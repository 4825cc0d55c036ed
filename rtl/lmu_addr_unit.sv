// Circular address unit

module lmu_addr_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // context access
  input  logic        config_write,
  input  logic [2:0]  config_thread,
  input  logic [15:0] config_wdata,
  output logic [15:0] config_rdata,

  // request
  input  logic        vector,
  input  logic [2:0]  thread,
  input  logic [7:0]  offset,
  output logic [7:0]  address
);

  // Hold eight contexts, length in bits 15:8 and base in bits 7:0. The gates stay open during
  // reset, as in the pattern table.
  logic [7:0][15:0] context_word;

  for (genvar t = 0; t < 8; t++) begin : g_context
    logic        context_clk;
    logic [15:0] value;

    lmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (config_write && config_thread == 3'(t))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= config_wdata;
      end
    end

    assign context_word[t] = value;
  end

  assign config_rdata = context_word[config_thread];

  // Wrap once past the length. Length 0 stands for 256 and never wraps.
  logic [15:0] selected;
  logic [7:0]  base;
  logic [7:0]  length;
  logic        wrap;
  logic [7:0]  plain_sum;
  logic [7:0]  save_sum;
  logic [6:0]  save_carry;
  logic [7:0]  wrapped_sum;

  assign selected = context_word[thread];
  assign base = selected[7:0];
  assign length = selected[15:8];
  assign wrap = (offset >= length) & (length != 8'd0);

  // Form both sums side by side, the wrapped one through a carry-save level, so that only one
  // adder lies between the context and the bank in the e2 cycle.
  assign plain_sum = base + offset;
  assign save_sum = base ^ offset ^ ~length;
  assign save_carry = (base[6:0] & offset[6:0]) | (base[6:0] & ~length[6:0]) | (offset[6:0] & ~length[6:0]);
  assign wrapped_sum = save_sum + {save_carry, 1'b1};
  assign address = vector ? offset : (wrap ? wrapped_sum : plain_sum);

endmodule
