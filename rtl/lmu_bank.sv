// Bank port

module lmu_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // queue head or bypassing request
  input  logic        request_valid,
  input  logic        request_access,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic [1:0]  request_route,
  output logic        request_ready,

  // capture stage
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [1:0]  read_route
);

  logic        take;
  logic        sram_read;
  logic [1:0]  sram_route;
  logic [31:0] sram_data;

  // take nothing while the hold is up
  assign request_ready = !hold;
  assign take = request_valid & !hold;

  lmu_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (take & request_access),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_wdata),
    .read_data  (sram_data)
  );

  // follow the read through the SRAM cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_read <= take & !request_write;
      read_valid <= sram_read;
    end
  end

  // The capture register sits at the SRAM output pins with no logic in between, because the
  // SRAM's clock-to-output leaves about 1.2 ns of the period at the slow corner.
  always_ff @(posedge clk) begin
    sram_route <= request_route;
    read_route <= sram_route;
    read_data <= sram_data;
  end

endmodule
