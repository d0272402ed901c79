// Weight bank, 128 x 64, byte-masked write port and read port, each on its own gated clock
module bank_ram (
  input  logic        clk,
  input  logic        test_enable,

  // Write port
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wbytes,

  // Read port
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        wclk;
  logic        rclk;
  logic [63:0] wmask;

  clock_gate u_wclk_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (wclk)
  );

  clock_gate u_rclk_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (rclk)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_mask
    assign wmask[8*b +: 8] = {8{wbytes[b]}};
  end

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
