// Read return port

module lmu_return_port #(
  parameter int SETTINGS_DEPTH = lmu_pkg::REQ_DEPTH + 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // settings of each read pass, from the forward cycle
  input  logic              push,
  input  logic [15:0]       push_cross_high,
  input  logic [15:0]       push_cross_low,
  input  logic [15:0]       push_lanes,
  input  logic              push_last,
  input  logic [5:0]        push_tag,

  // quad output registers, position 4q+k
  input  logic [15:0]       ret_valid,
  input  logic [15:0][31:0] ret_data,

  // read return
  input  logic              rd_ready,
  output logic              rd_valid,
  output logic [5:0]        rd_tag,
  output logic [15:0][31:0] rd_data,

  output logic              reads_pending_next,
  output logic              returns_pending
);

  localparam int SETTINGS_POINTER = $clog2(SETTINGS_DEPTH);
  localparam int SETTINGS_COUNT = $clog2(SETTINGS_DEPTH + 1);
  localparam int SKID_DEPTH = 3;

  typedef struct packed {
    logic [5:0]  tag;
    logic        last;
    logic [15:0] lanes;
    logic [15:0] cross_low;
    logic [15:0] cross_high;
  } settings_t;

  // pass settings queue
  settings_t [SETTINGS_DEPTH-1:0]  settings;
  logic [SETTINGS_POINTER-1:0]     settings_read;
  logic [SETTINGS_POINTER-1:0]     settings_write;
  logic [SETTINGS_COUNT-1:0]       settings_count;
  logic [SETTINGS_COUNT-1:0]       settings_count_next;
  settings_t                       head;
  logic                            arrival;

  assign arrival = ret_valid[0];
  assign head = settings[settings_read];
  assign settings_count_next = settings_count + SETTINGS_COUNT'(push) - SETTINGS_COUNT'(arrival);

  for (genvar e = 0; e < SETTINGS_DEPTH; e++) begin : g_settings
    logic      entry_clk;
    settings_t value;

    lmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && settings_write == SETTINGS_POINTER'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_tag, push_last, push_lanes, push_cross_low, push_cross_high};
    end

    assign settings[e] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_read <= '0;
      settings_write <= '0;
      settings_count <= '0;
    end else begin
      if (arrival) begin
        settings_read <= (settings_read == SETTINGS_POINTER'(SETTINGS_DEPTH - 1)) ? '0 : settings_read + 1'b1;
      end
      if (push) begin
        settings_write <= (settings_write == SETTINGS_POINTER'(SETTINGS_DEPTH - 1)) ? '0 : settings_write + 1'b1;
      end
      settings_count <= settings_count_next;

      // The queue holds every read pass in flight. The check starts from a legal count, so that
      // the power-up contents before the first reset do not trip it.
      assert (settings_count > SETTINGS_COUNT'(SETTINGS_DEPTH) || settings_count_next <= SETTINGS_COUNT'(SETTINGS_DEPTH));
      assert (!arrival || settings_count != '0);
    end
  end

  // mirror the forward stages on the way back
  logic [15:0]       low_valid;
  logic [15:0][31:0] low_data;
  logic [15:0]       lane_valid;
  logic [15:0][31:0] lane_data;
  logic [15:0]       unused_select_low;
  logic [15:0]       unused_select_high;

  lmu_xbar_stage #(
    .LANES  (16),
    .STRIDE (4),
    .WIDTH  (32),
    .RETURN (1'b1)
  ) u_return_low (
    .in_valid   (ret_valid),
    .in_select  (head.cross_low),
    .in_data    (ret_data),
    .out_valid  (low_valid),
    .out_select (unused_select_low),
    .out_data   (low_data)
  );

  lmu_xbar_stage #(
    .LANES  (16),
    .STRIDE (8),
    .WIDTH  (32),
    .RETURN (1'b1)
  ) u_return_high (
    .in_valid   (low_valid),
    .in_select  (head.cross_high),
    .in_data    (low_data),
    .out_valid  (lane_valid),
    .out_select (unused_select_high),
    .out_data   (lane_data)
  );

  // merge the pass into the assembly register
  logic              assembly_clk;
  logic [15:0][31:0] assembly;
  logic [15:0][31:0] merged;
  logic              complete;

  for (genvar i = 0; i < 16; i++) begin : g_merge
    assign merged[i] = (lane_valid[i] & head.lanes[i]) ? lane_data[i] : assembly[i];
  end

  assign complete = arrival & head.last;

  // Keep the gate open during reset, as in the pattern table.
  lmu_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (arrival || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  // Clear on the last pass, so lanes outside the mask return zero.
  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= head.last ? '0 : merged;
    end
  end

  // read return register and skid
  typedef struct packed {
    logic [5:0]        tag;
    logic [15:0][31:0] data;
  } return_t;

  return_t [SKID_DEPTH-1:0] skid;
  logic [1:0]               skid_read;
  logic [1:0]               skid_write;
  logic [1:0]               skid_count;
  logic                     skid_empty;
  logic                     output_free;
  logic                     output_load;
  logic                     skid_push;
  logic                     skid_pop;
  logic                     rd_valid_next;
  return_t                  incoming;
  return_t                  outgoing;
  logic                     output_clk;

  assign incoming = {head.tag, merged};
  assign skid_empty = skid_count == 2'd0;
  assign output_free = !rd_valid | rd_ready;
  assign output_load = output_free & (!skid_empty | complete);
  assign skid_push = complete & !(output_free & skid_empty);
  assign skid_pop = output_free & !skid_empty;
  assign rd_valid_next = !output_free | !skid_empty | complete;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic    entry_clk;
    return_t value;

    lmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign skid[e] = value;
  end

  assign outgoing = skid_empty ? incoming : skid[skid_read];

  lmu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= outgoing.data;
  end

  // Reset the tag, so that rd_tag is known from reset on in a four-state simulation.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_tag <= '0;
    end else begin
      rd_tag <= outgoing.tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      rd_valid <= rd_valid_next;
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? '0 : skid_read + 1'b1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? '0 : skid_write + 1'b1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);

      // three entries cover the hold loop
      assert (!(skid_push && !skid_pop && skid_count == 2'(SKID_DEPTH)));
    end
  end

  assign reads_pending_next = settings_count_next != '0;
  assign returns_pending = (settings_count != '0) | rd_valid;

endmodule
