// Four-state reset of a netlist from an unknown start
`timescale 1ns/1ps

module reset_tb #(
  parameter int LANES = 8
);

  localparam real CLK_HALF_NS = 0.444;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 2.3;
  localparam real RESET_NS = 60.0;
  localparam real QUIET_NS = 200.0;
  localparam int READ_TIMEOUT = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Data inputs are unknown whenever their qualifier is low, as a real source may leave them
  logic [7:0]  ro_valid = '0;
  logic [63:0] ro_llr = 'x;
  logic [39:0] ro_index = 'x;
  logic        ro_close = 1'b0;
  logic        dec_ren = 1'b0;
  logic [6:0]  dec_raddr = 'x;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 'x;
  logic [15:0] paddr = 'x;
  logic [31:0] pwdata = 'x;

  wire [64*LANES-1:0] dec_rdata;
  wire                dec_round_done;
  wire [1:0]          dec_round_slot;
  wire [31:0]         prdata;
  wire                pready;
  wire                pslverr;
  wire [11:0]         scan_out;

  ermine_swc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ro_valid       (ro_valid),
    .ro_llr         (ro_llr),
    .ro_index       (ro_index),
    .ro_close       (ro_close),
    .dec_ren        (dec_ren),
    .dec_raddr      (dec_raddr),
    .dec_rdata      (dec_rdata),
    .dec_round_done (dec_round_done),
    .dec_round_slot (dec_round_slot),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  // Clocks, asynchronous to each other
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Outputs under check, sampled on every falling edge of their clock after release. dec_rdata and
  // prdata are data, but each is 0 from its reset until a read, so an unknown there is a fault too.
  // scan_out is left out: with scan_en low it shows the last flop of each chain, and most flops have no reset.
  localparam int OUTPUTS = 6;
  string output_name [OUTPUTS] = '{"dec_round_done", "dec_round_slot", "dec_rdata", "pready", "pslverr", "prdata"};
  int unknown_samples [OUTPUTS] = '{default: 0};
  real first_unknown_ns [OUTPUTS] = '{default: -1.0};
  int samples [OUTPUTS] = '{default: 0};
  logic checking = 1'b0;

  function automatic void sample(int index, logic is_unknown);
    samples[index]++;
    if (is_unknown) begin
      unknown_samples[index]++;
      if (first_unknown_ns[index] < 0.0) begin
        first_unknown_ns[index] = $realtime;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample(0, $isunknown(dec_round_done));
      sample(1, $isunknown(dec_round_slot));
      sample(2, $isunknown(dec_rdata));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(3, $isunknown(pready));
      sample(4, $isunknown(pslverr));
      sample(5, $isunknown(prdata));
    end
  end

  // One APB read, which crosses into the core and back
  task automatic apb_read(input logic [15:0] address, output logic done, output logic [31:0] data,
                          output logic error, output int waited);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    done = 1'b0;
    for (waited = 0; waited < READ_TIMEOUT && !done; waited++) begin
      @(negedge pclk);
      done = pready === 1'b1;
    end
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 'x;
    paddr = 'x;
  endtask

  initial begin
    int passed;
    int failed;
    int waited;
    int saturation_waited;
    logic read_done;
    logic [31:0] status_word;
    logic status_error;
    logic saturation_done;
    logic [31:0] saturation_word;
    logic saturation_error;

    passed = 0;
    failed = 0;
    if ($bits(dut.dec_rdata) != 64 * LANES) begin
      $fatal(1, "the netlist has %0d bits of dec_rdata, LANES=%0d needs %0d", $bits(dut.dec_rdata), LANES, 64 * LANES);
    end

    // Both resets for the specified minimum, released between clock edges
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    #(QUIET_NS);

    // STATUS, then SATURATION, whose lane flags the core reset clears where the revision has them
    apb_read(16'h8008, read_done, status_word, status_error, waited);
    apb_read(16'h800c, saturation_done, saturation_word, saturation_error, saturation_waited);
    repeat (4) @(negedge pclk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] > 0 && unknown_samples[index] == 0) begin
        passed++;
        $display("PASS %s: known in all %0d samples after release", output_name[index], samples[index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples after release, first at %0.3f ns", output_name[index],
                 unknown_samples[index], samples[index], first_unknown_ns[index]);
      end
    end
    if (read_done && !$isunknown(status_word) && status_error === 1'b0) begin
      passed++;
      $display("PASS STATUS read: OKAY after %0d wait cycles, data %08h", waited, status_word);
    end else begin
      failed++;
      $display("FAIL STATUS read: %s, pslverr %b, data %08h", read_done ? "answered" : "no answer",
               status_error, status_word);
    end
    if (saturation_done && saturation_word === 32'h0 && saturation_error === 1'b0) begin
      passed++;
      $display("PASS SATURATION read: OKAY after %0d wait cycles, all %0d lane flags clear", saturation_waited, LANES);
    end else begin
      failed++;
      $display("FAIL SATURATION read: %s, pslverr %b, data %08h", saturation_done ? "answered" : "no answer",
               saturation_error, saturation_word);
    end
    $display("reset_sim: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
