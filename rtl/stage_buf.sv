// Staging buffer, one clock gate per measurement slot
module stage_buf
  import ermine_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        accept,
  input  logic                        clear,
  input  logic [RO_LANES-1:0]         cap_valid,
  input  logic [RO_LANES*INDEX_W-1:0] cap_index,
  input  logic [RO_LANES*MAG_W-1:0]   cap_mag,
  output logic [SLOTS*MAG_W-1:0]      stage_mag
);

  for (genvar lane = 0; lane < RO_LANES; lane++) begin : gen_lane
    logic               lane_write;
    logic [INDEX_W-1:0] index;
    logic [MAG_W-1:0]   mag;

    assign lane_write = accept & cap_valid[lane];
    assign index = cap_index[lane*INDEX_W +: INDEX_W];
    assign mag = cap_mag[lane*MAG_W +: MAG_W];

    for (genvar slot = 0; slot < RO_SLOTS; slot++) begin : gen_slot
      logic             hit;
      logic             slot_clk;
      logic [MAG_W-1:0] value;

      assign hit = lane_write & (index == INDEX_W'(slot));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clear | hit),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // A write at the clearing edge wins, because that measurement
      // already belongs to the next round.
      always_ff @(posedge slot_clk) begin
        value <= hit ? mag : '0;
      end

      assign stage_mag[(lane*RO_SLOTS+slot)*MAG_W +: MAG_W] = value;
    end
  end

endmodule
