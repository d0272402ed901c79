// Compose buffer, loaded from staging at the swap and held for the round
module compose_buf
  import ermine_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [SLOTS*MAG_W-1:0] stage_mag,
  output logic [SLOTS*MAG_W-1:0] meas
);

  localparam int GROUP_BITS = GROUP_SLOTS * MAG_W;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic                  group_clk;
    logic [GROUP_BITS-1:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      value <= stage_mag[group*GROUP_BITS +: GROUP_BITS];
    end

    assign meas[group*GROUP_BITS +: GROUP_BITS] = value;
  end

endmodule
