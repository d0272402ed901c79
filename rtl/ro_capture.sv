// Readout input registers and measurement magnitude
module ro_capture
  import ermine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [RO_LANES-1:0]         ro_valid,
  input  logic [RO_LANES*LLR_W-1:0]   ro_llr,
  input  logic [RO_LANES*INDEX_W-1:0] ro_index,
  input  logic                        ro_close,
  output logic [RO_LANES-1:0]         cap_valid,
  output logic [RO_LANES*INDEX_W-1:0] cap_index,
  output logic [RO_LANES*MAG_W-1:0]   cap_mag,
  output logic                        cap_close
);

  localparam logic [MAG_W-1:0] MAG_MAX = '1;

  // Pin registers
  logic [RO_LANES*LLR_W-1:0] llr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= '0;
      cap_close <= 1'b0;
    end else begin
      cap_valid <= ro_valid;
      cap_close <= ro_close;
    end
  end

  always_ff @(posedge clk) begin
    llr       <= ro_llr;
    cap_index <= ro_index;
  end

  // Magnitude, saturated at 63
  for (genvar lane = 0; lane < RO_LANES; lane++) begin : gen_lane
    logic [LLR_W-1:0] value;
    logic [LLR_W-1:0] magnitude;

    assign value = llr[lane*LLR_W +: LLR_W];
    assign magnitude = value[LLR_W-1] ? (~value + 1'b1) : value;
    assign cap_mag[lane*MAG_W +: MAG_W] = (magnitude[LLR_W-1:MAG_W] != '0) ? MAG_MAX : magnitude[MAG_W-1:0];
  end

endmodule
