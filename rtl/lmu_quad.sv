// Lane quad partition

module lmu_quad #(
  parameter int REQ_DEPTH = lmu_pkg::REQ_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  // partition control
  input  logic         ctl_clk_en,
  input  logic         ctl_hold,

  // pass from the top stages
  input  logic         req_pass,
  input  logic         req_write,
  input  logic         req_vector,
  input  logic [2:0]   req_thread,
  input  logic [3:0]   req_valid,
  input  logic [7:0]   req_bank,
  input  logic [31:0]  req_addr,
  input  logic [127:0] req_wdata,

  // read data to the top return stages
  output logic [3:0]   ret_valid,
  output logic [127:0] ret_data,

  // context access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_lane,
  input  logic [2:0]   cfg_thread,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [15:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // gate the whole partition at its root
  logic quad_clk;

  lmu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (ctl_clk_en),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  // capture every partition input
  logic             pass;
  logic             hold;
  logic             write;
  logic             vector;
  logic [2:0]       thread;
  logic [3:0]       lane_valid;
  logic [3:0][1:0]  lane_bank;
  logic [3:0][7:0]  lane_addr;
  logic [3:0][31:0] lane_wdata;
  logic             config_valid;
  logic             config_write;
  logic [1:0]       config_lane;
  logic [2:0]       config_thread;
  logic [15:0]      config_wdata;

  always_ff @(posedge quad_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      hold <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      pass <= req_pass;
      hold <= ctl_hold;
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge quad_clk) begin
    write <= req_write;
    vector <= req_vector;
    thread <= req_thread;
    lane_valid <= req_valid;
    lane_bank <= req_bank;
    lane_addr <= req_addr;
    lane_wdata <= req_wdata;
    config_write <= cfg_write;
    config_lane <= cfg_lane;
    config_thread <= cfg_thread;
    config_wdata <= cfg_wdata;
  end

  // route the pass through the stride-2 and stride-1 stages
  logic [3:0][40:0] wide_in;
  logic [3:0]       wide_valid;
  logic [3:0]       wide_cross;
  logic [3:0][40:0] wide_out;
  logic [3:0][39:0] narrow_in;
  logic [3:0]       narrow_select;
  logic [3:0]       narrow_cross;
  logic [3:0]       bank_access;
  logic [3:0][39:0] bank_request;

  for (genvar k = 0; k < 4; k++) begin : g_forward
    assign wide_in[k] = {lane_bank[k][0], lane_addr[k], lane_wdata[k]};
    assign narrow_select[k] = wide_out[k][40];
    assign narrow_in[k] = wide_out[k][39:0];
  end

  lmu_xbar_stage #(
    .LANES  (4),
    .STRIDE (2),
    .WIDTH  (41),
    .RETURN (1'b0)
  ) u_forward_wide (
    .in_valid   (lane_valid),
    .in_select  ({lane_bank[3][1], lane_bank[2][1], lane_bank[1][1], lane_bank[0][1]}),
    .in_data    (wide_in),
    .out_valid  (wide_valid),
    .out_select (wide_cross),
    .out_data   (wide_out)
  );

  lmu_xbar_stage #(
    .LANES  (4),
    .STRIDE (1),
    .WIDTH  (40),
    .RETURN (1'b0)
  ) u_forward_narrow (
    .in_valid   (wide_valid),
    .in_select  (narrow_select),
    .in_data    (narrow_in),
    .out_valid  (bank_access),
    .out_select (narrow_cross),
    .out_data   (bank_request)
  );

  // build each lane from address unit, request queue and bank
  logic [3:0]        read_valid;
  logic [3:0][31:0]  read_data;
  logic [3:0][1:0]   read_route;
  logic [3:0][15:0]  context_data;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0]  address;
    logic [43:0] queue_in;
    logic [43:0] queue_out;
    logic        queue_valid;
    logic        queue_ready;

    lmu_addr_unit u_addr_unit (
      .clk           (quad_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .config_write  (config_valid && config_write && config_lane == 2'(k)),
      .config_thread (config_thread),
      .config_wdata  (config_wdata),
      .config_rdata  (context_data[k]),
      .vector        (vector),
      .thread        (thread),
      .offset        (bank_request[k][39:32]),
      .address       (address)
    );

    // pack write, access, address, data and both stage settings
    assign queue_in = {write, bank_access[k], address, bank_request[k][31:0], wide_cross[k], narrow_cross[k]};

    lmu_req_queue #(
      .DEPTH (REQ_DEPTH),
      .WIDTH (44)
    ) u_req_queue (
      .clk       (quad_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (pass),
      .in_data   (queue_in),
      .out_ready (queue_ready),
      .out_valid (queue_valid),
      .out_data  (queue_out)
    );

    lmu_bank u_bank (
      .clk             (quad_clk),
      .rst_n           (rst_n),
      .hold            (hold),
      .request_valid   (queue_valid),
      .request_access  (queue_out[42]),
      .request_write   (queue_out[43]),
      .request_address (queue_out[41:34]),
      .request_wdata   (queue_out[33:2]),
      .request_route   (queue_out[1:0]),
      .request_ready   (queue_ready),
      .read_valid      (read_valid[k]),
      .read_data       (read_data[k]),
      .read_route      (read_route[k])
    );
  end

  // mirror the two stages on the way back
  logic [3:0]       narrow_back_valid;
  logic [3:0][31:0] narrow_back_data;
  logic [3:0]       unused_valid_wide;
  logic [3:0][31:0] lane_back_data;
  logic [3:0]       unused_select_narrow;
  logic [3:0]       unused_select_wide;

  lmu_xbar_stage #(
    .LANES  (4),
    .STRIDE (1),
    .WIDTH  (32),
    .RETURN (1'b1)
  ) u_return_narrow (
    .in_valid   (read_valid),
    .in_select  ({read_route[3][0], read_route[2][0], read_route[1][0], read_route[0][0]}),
    .in_data    (read_data),
    .out_valid  (narrow_back_valid),
    .out_select (unused_select_narrow),
    .out_data   (narrow_back_data)
  );

  lmu_xbar_stage #(
    .LANES  (4),
    .STRIDE (2),
    .WIDTH  (32),
    .RETURN (1'b1)
  ) u_return_wide (
    .in_valid   (narrow_back_valid),
    .in_select  ({read_route[3][1], read_route[2][1], read_route[1][1], read_route[0][1]}),
    .in_data    (narrow_back_data),
    .out_valid  (unused_valid_wide),
    .out_select (unused_select_wide),
    .out_data   (lane_back_data)
  );

  // return queues and output registers
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;

  // Every pass takes all four banks together, so the four read_valid bits are always equal and
  // each queue takes its own lane's bit. Through the return stages the bit would follow the route
  // bits, which have no reset, and a four-state netlist simulation then makes it unknown.
  for (genvar k = 0; k < 4; k++) begin : g_return
    lmu_ret_queue #(
      .DEPTH (2),
      .WIDTH (32)
    ) u_ret_queue (
      .clk       (quad_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (read_valid[k]),
      .in_data   (lane_back_data[k]),
      .out_ready (!hold),
      .out_valid (return_valid[k]),
      .out_data  (return_data[k])
    );
  end

  always_ff @(posedge quad_clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= '0;
      cfg_done <= 1'b0;
    end else begin
      ret_valid <= return_valid & {4{!hold}};
      cfg_done <= config_valid;
    end
  end

  always_ff @(posedge quad_clk) begin
    ret_data <= return_data;
    cfg_rdata <= context_data[config_lane];
  end

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
