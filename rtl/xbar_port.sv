// Gather crossbar, level 2 for one port
module xbar_port
  import ermine_pkg::*;
(
  input  logic                           clk,
  input  logic                           select_clk,
  input  logic [$clog2(GROUPS)-1:0]      group_select,
  input  logic [GROUPS*MAG_W-1:0]        level1,
  output logic [MAG_W-1:0]               gathered
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  // Group select replica
  (* keep *) logic [GROUP_BITS-1:0] group_replica;

  always_ff @(posedge select_clk) begin
    group_replica <= group_select;
  end

  // Delayed to line up with level 1
  logic [GROUP_BITS-1:0] group_delayed;

  always_ff @(posedge clk) begin
    group_delayed <= group_replica;
  end

  // Group multiplexer and gathered register
  logic [GROUPS-1:0][MAG_W-1:0] group_mag;

  assign group_mag = level1;

  always_ff @(posedge clk) begin
    gathered <= group_mag[group_delayed];
  end

endmodule
