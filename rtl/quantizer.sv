// Weight quantizer, floor(L * 2^s / 8) keeping the low 8 bits
module quantizer
  import ermine_pkg::*;
(
  input  logic                clk,
  input  logic [MAG_W-1:0]    merged,
  input  logic [SCALE_W-1:0]  scale,
  output logic [WEIGHT_W-1:0] weight
);

  localparam int PRODUCT_W = WEIGHT_W + 3;

  logic [PRODUCT_W-1:0] product;

  assign product = PRODUCT_W'(merged) << scale;

  // Revision A wraps, so product bits above the weight are never formed
  always_ff @(posedge clk) begin
    weight <= WEIGHT_W'(product >> 3);
  end

endmodule
