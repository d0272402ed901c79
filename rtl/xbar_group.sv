// Gather crossbar, level 1 group tile. The tile holds 32 measurement slots and
// keeps its own copy of every port's in-group select, which loads through a
// clock gate whenever the select pipeline advances. On every edge the tile
// registers, for each port, the slot that its select copy names.
module xbar_group
  import ermine_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 sel_advance,
  input  logic [PORTS*$clog2(GROUP_SLOTS)-1:0] slot_index,
  input  logic [GROUP_SLOTS*MAG_W-1:0]         meas,
  output logic [PORTS*MAG_W-1:0]               level1
);

  localparam int INDEX_BITS = $clog2(GROUP_SLOTS);

  // Select replicas
  logic select_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sel_advance),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Every tile holds an identical copy of the selects, so that the fanout of
  // each select stays inside its tile. The keep attribute stops synthesis from
  // merging the eight copies back into one.
  (* keep *) logic [PORTS-1:0][INDEX_BITS-1:0] replica;

  always_ff @(posedge select_clk) begin
    replica <= slot_index;
  end

  // Slot multiplexers and level 1 registers
  logic [GROUP_SLOTS-1:0][MAG_W-1:0] slot_mag;
  logic [PORTS-1:0][MAG_W-1:0]       picked;

  assign slot_mag = meas;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      picked[port] <= slot_mag[replica[port]];
    end
  end

  assign level1 = picked;

endmodule
