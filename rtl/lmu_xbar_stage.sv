// Butterfly stage

module lmu_xbar_stage #(
  parameter int LANES  = 16,
  parameter int STRIDE = 8,
  parameter int WIDTH  = 32,
  parameter bit RETURN = 1'b0
) (
  input  logic [LANES-1:0]            in_valid,
  input  logic [LANES-1:0]            in_select,
  input  logic [LANES-1:0][WIDTH-1:0] in_data,
  output logic [LANES-1:0]            out_valid,
  output logic [LANES-1:0]            out_select,
  output logic [LANES-1:0][WIDTH-1:0] out_data
);

  logic [LANES-1:0] take_partner;

  for (genvar x = 0; x < LANES; x++) begin : g_position
    localparam int PARTNER = x ^ STRIDE;
    localparam bit SIDE = (x & STRIDE) != 0;

    if (RETURN) begin : g_return
      // follow the setting recorded on the way out
      assign take_partner[x] = in_select[x];
      assign out_valid[x] = take_partner[x] ? in_valid[PARTNER] : in_valid[x];
      assign out_select[x] = in_select[x];
    end else begin : g_forward
      logic keep;
      logic partner_wants;

      // keep the own request when it wants this side, else take the partner's
      assign keep = in_valid[x] & (in_select[x] == SIDE);
      assign partner_wants = in_valid[PARTNER] & (in_select[PARTNER] == SIDE);
      assign take_partner[x] = !keep;
      assign out_valid[x] = keep | partner_wants;

      // record whether this position's request went to the partner's side
      assign out_select[x] = in_select[x] ^ SIDE;
    end

    assign out_data[x] = take_partner[x] ? in_data[PARTNER] : in_data[x];
  end

endmodule
