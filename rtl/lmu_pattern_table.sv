// Pattern table

module lmu_pattern_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // register port
  input  logic             write,
  input  logic             read,
  input  logic             start,
  input  logic [5:0]       held_index,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,

  // command lookup
  input  logic [4:0]       pattern,
  output logic [15:0][3:0] pattern_bank
);

  logic [63:0][31:0] word;

  // The register port's held address is stable while its request is up, so the table captures the
  // word index in the cycle the engine starts, beside its own word selects.
  logic       index_clk;
  logic [5:0] word_index;

  lmu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    word_index <= held_index;
  end

  // Each word has its own gate, so the table takes no clock between writes. The gates stay open
  // during reset, so that a reset asserted before the synchronizer has ever released (power-up)
  // still loads the identity in simulation, where the reset then has no falling edge.
  for (genvar w = 0; w < 64; w++) begin : g_word
    localparam bit HIGH_HALF = (w % 2) == 1;
    localparam logic [31:0] IDENTITY = HIGH_HALF ? 32'hFEDC_BA98 : 32'h7654_3210;
    logic        word_clk;
    logic [31:0] value;

    lmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && word_index == 6'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= IDENTITY;
      end else begin
        value <= write_data;
      end
    end

    assign word[w] = value;
  end

  assign pattern_bank = {word[{pattern, 1'b1}], word[{pattern, 1'b0}]};

  // The register read has its own output register, so the word select stays beside the table and the
  // access takes one more clk cycle.
  logic read_clk;

  lmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= word[word_index];
  end

endmodule
