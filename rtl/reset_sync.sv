// Reset synchronizer. Assertion and release both pass through two flops, so
// every reset flop downstream sees a change only on a clock edge and the
// output is timed as an ordinary one-cycle path.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
