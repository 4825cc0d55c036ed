// Request queue with bypass

module lmu_req_queue #(
  parameter int DEPTH = lmu_pkg::REQ_DEPTH,
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [COUNT-1:0]            count;
  logic                        empty;
  logic                        push;
  logic                        pop;

  // An arriving request goes straight out when the queue is empty and the bank takes it.
  assign empty = count == '0;
  assign out_valid = !empty | in_valid;
  assign out_data = empty ? in_data : entry[read_pointer];
  assign push = in_valid & !(empty & out_ready);
  assign pop = !empty & out_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    lmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT'(push) - COUNT'(pop);

      // the scheduler never overfills the queue
      assert (!(push && !pop && count == COUNT'(DEPTH)));
    end
  end

endmodule
