// Register port

module lmu_reg_port (
  // register clock side
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             h_free,
  input  logic             status_busy,
  input  logic             status_stall,

  // pattern table
  output logic             pattern_write,
  output logic             pattern_read,
  output logic             pattern_start,
  output logic [5:0]       pattern_index,
  output logic [31:0]      pattern_wdata,
  input  logic [31:0]      pattern_rdata,

  // context access over the quads' cfg_ buses
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [1:0]       cfg_lane,
  output logic [2:0]       cfg_thread,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0]       cfg_done,
  input  logic [3:0][15:0] cfg_rdata,
  output logic [3:0]       cfg_active_next
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C4D_5531;

  // register clock reset
  logic reg_side_rst_n;

  lmu_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .scan_en     (scan_en),
    .sync_rst_n  (reg_side_rst_n)
  );

  // take a request and hold it until acknowledged
  logic        request_level;
  logic        ack_seen;
  logic        ack_level;
  logic        take_request;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  assign take_request = reg_req & !request_level & !reg_ack;

  lmu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_side_rst_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take_request) begin
        request_level <= 1'b1;
      end else if (reg_ack & !reg_req) begin
        request_level <= 1'b0;
      end
      reg_ack <= ack_seen;
    end
  end

  // Holding registers have no reset. They are stable while their level is up, so the other
  // clock samples them as qualified data.
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (ack_seen & !reg_ack) begin
      reg_rdata <= read_hold;
    end
  end

  // Bring the register side's reset into the core clock. The first synchronizer catches a short
  // pulse and the second one delivers it synchronously, so a started access is never cut.
  logic reg_reset_caught_n;
  logic reg_side_ready;
  logic request_seen;

  lmu_reset_sync u_reg_reset_core (
    .clk         (clk),
    .async_rst_n (reg_rst_n),
    .scan_en     (scan_en),
    .sync_rst_n  (reg_reset_caught_n)
  );

  lmu_sync #(
    .WIDTH (1)
  ) u_reg_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reg_reset_caught_n),
    .sync_out (reg_side_ready)
  );

  lmu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // access engine
  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ,
    WAIT,
    DONE
  } engine_t;

  engine_t     state;
  engine_t     state_next;
  logic        running;
  logic        start;
  logic        send;
  logic        abandon;
  logic        cfg_returned;
  logic [15:0] cfg_return_data;
  logic        finish;

  logic        ack_taken;

  assign start = running & reg_side_ready & request_seen & !ack_taken & !ack_level & (state == IDLE);

  // Capture the held request once the synchronized request shows it is stable, so that every
  // later step works on registers of this clock.
  logic        access_clk;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  lmu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // decode the captured address
  logic        is_context;
  logic        is_pattern;
  logic [5:0]  info_index;
  logic [31:0] info_data;
  logic [3:0]  quad_select;

  assign is_context = !access_addr[7];
  assign is_pattern = access_addr[7:6] == 2'b10;
  assign info_index = access_addr[5:0];
  assign quad_select = 4'b0001 << access_addr[6:5];

  always_comb begin
    case (info_index)
      6'h00: info_data = IDENTIFICATION;
      6'h01: info_data = {30'd0, status_stall, status_busy};
      default: info_data = 32'd0;
    endcase
  end

  // A context write waits until H has been free once, so that a command accepted before the
  // request still sees the old context. The register side's reset drops it while it waits.
  assign send = h_free | !access_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (!is_context) begin
          state_next = READ;
        end else if (!reg_side_ready) begin
          state_next = IDLE;
        end else if (send) begin
          state_next = WAIT;
        end
      end
      READ: begin
        if (finish) begin
          state_next = DONE;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (finish) begin
          state_next = DONE;
        end else if (cfg_returned) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign cfg_active_next = (state_next == WAIT) ? quad_select : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      state <= IDLE;
      abandon <= 1'b0;
      cfg_valid <= '0;
      cfg_returned <= 1'b0;
    end else begin
      running <= 1'b1;
      state <= state_next;
      // A context access overtaken by the register side's reset is finished but never acknowledged.
      abandon <= (state == WAIT) & (abandon | !reg_side_ready);
      cfg_valid <= (state == ACCESS && state_next == WAIT) ? quad_select : 4'b0000;
      cfg_returned <= |cfg_done;
    end
  end

  // The context fields get their own register, loaded with cfg_valid, so that the captured address
  // drives only the table's word select and not the wires to all four quads.
  logic cfg_load;
  logic cfg_clk;

  assign cfg_load = (state == ACCESS) & (state_next == WAIT);

  lmu_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= access_write;
    cfg_lane <= access_addr[4:3];
    cfg_thread <= access_addr[2:0];
    cfg_wdata <= access_wdata[15:0];
  end

  // capture the context answer
  logic [15:0] returned_data;

  always_comb begin
    returned_data = '0;
    for (int q = 0; q < 4; q++) begin
      returned_data = returned_data | (cfg_done[q] ? cfg_rdata[q] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    cfg_return_data <= returned_data;
  end

  // Pattern and information accesses take the two cycles after the capture. The table writes or
  // registers its word in the first and the answer is taken in the second.
  assign pattern_write = (state == ACCESS) & is_pattern & access_write;
  assign pattern_read = (state == ACCESS) & is_pattern & !access_write;
  // The table captures its own copy of the word index when the engine starts, as the engine does.
  assign pattern_start = start;
  assign pattern_index = hold_addr[5:0];
  assign pattern_wdata = access_wdata;

  assign finish = reg_side_ready & !abandon & ((state == READ) | ((state == WAIT) & cfg_returned));

  // The acknowledge belongs to the register side's reset domain, so a core reset leaves it. rst_n
  // clears the engine and the status, counter, pattern and context answers asynchronously, so a core
  // reset that falls inside the done edge's window can leave read_hold a mix of two words. ack_taken
  // samples DONE one edge after the done edge, and the same reset has cleared DONE by then, so the
  // access is performed again after the reset. A reset at the edge that ends DONE can leave ack_taken
  // undecided. It then has one full clk cycle to settle before ack_level, the one flop that reg_clk
  // samples, takes it. ack_level's input depends on no register that rst_n clears.
  always_ff @(posedge clk) begin
    if ((state == DONE) & reg_side_ready) begin
      ack_taken <= 1'b1;
    end else if (!request_seen | !reg_side_ready) begin
      ack_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ack_level <= ack_taken & request_seen & reg_side_ready;
  end

  always_ff @(posedge clk) begin
    if (finish & !access_write) begin
      if (is_context) begin
        read_hold <= {16'd0, cfg_return_data};
      end else if (is_pattern) begin
        read_hold <= pattern_rdata;
      end else begin
        read_hold <= info_data;
      end
    end
  end

endmodule
