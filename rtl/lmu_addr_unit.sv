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

  // hold eight contexts, length in bits 15:8 and base in bits 7:0
  logic [7:0][15:0] context_word;

  for (genvar t = 0; t < 8; t++) begin : g_context
    logic        context_clk;
    logic [15:0] value;

    lmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_write && config_thread == 3'(t)),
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
  logic [8:0]  difference;
  logic        wrap;
  logic [7:0]  window_offset;

  assign selected = context_word[thread];
  assign base = selected[7:0];
  assign length = selected[15:8];
  assign difference = {1'b0, offset} - {1'b0, length};
  assign wrap = !difference[8] & (length != 8'd0);
  assign window_offset = wrap ? difference[7:0] : offset;
  assign address = vector ? offset : base + window_offset;

endmodule
