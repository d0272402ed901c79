// Gather crossbar from the 256 measurement slots to the gather ports. Level 1 is
// eight group tiles of 32 slots, each of which picks a slot for every port by
// the low five bits of that port's select. Level 2 picks one tile for each port
// by the upper three bits, so a port's magnitude appears in gathered two edges
// after its select is loaded with sel_advance.
module xbar
  import ermine_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   sel_advance,
  input  logic [PORTS*8-1:0]     sel_slot,
  input  logic [SLOTS*MAG_W-1:0] meas,
  output logic [PORTS*MAG_W-1:0] gathered
);

  localparam int INDEX_BITS = $clog2(GROUP_SLOTS);
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Select fields
  logic [PORTS-1:0][7:0]            slot;
  logic [PORTS-1:0][INDEX_BITS-1:0] slot_index;
  logic [PORTS-1:0][GROUP_BITS-1:0] slot_group;

  assign slot = sel_slot;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      slot_index[port] = slot[port][INDEX_BITS-1:0];
      slot_group[port] = slot[port][INDEX_BITS +: GROUP_BITS];
    end
  end

  // Level 1 tiles
  logic [GROUPS-1:0][PORTS-1:0][MAG_W-1:0] level1;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    xbar_group #(
      .PORTS (PORTS)
    ) u_group (
      .clk         (clk),
      .scan_en     (scan_en),
      .sel_advance (sel_advance),
      .slot_index  (slot_index),
      .meas        (meas[group*GROUP_SLOTS*MAG_W +: GROUP_SLOTS*MAG_W]),
      .level1      (level1[group])
    );
  end

  // Level 2 select clock
  logic select_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sel_advance),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Level 2 ports
  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    logic [GROUPS-1:0][MAG_W-1:0] candidates;

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        candidates[group] = level1[group][port];
      end
    end

    xbar_port u_port (
      .clk          (clk),
      .select_clk   (select_clk),
      .group_select (slot_group[port]),
      .level1       (candidates),
      .gathered     (gathered[port*MAG_W +: MAG_W])
    );
  end

endmodule
