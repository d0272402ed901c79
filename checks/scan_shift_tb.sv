// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;

  // Both clocks from one source, so that they stay in phase
  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ermine_swc dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .ro_valid       (8'h00),
    .ro_llr         (64'h0),
    .ro_index       (40'h0),
    .ro_close       (1'b0),
    .dec_ren        (1'b0),
    .dec_raddr      (7'h00),
    .dec_rdata      (),
    .dec_round_done (),
    .dec_round_slot (),
    .pclk           (shift_clock),
    .presetn        (1'b1),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (16'h0000),
    .pwdata         (32'h0),
    .prdata         (),
    .pready         (),
    .pslverr        (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 shift_clock = ~shift_clock;

  // Chain table: lengths in flops, then 1 where a chain inverts
  logic [31:0] table_words [2*CHAINS];
  int unsigned length [CHAINS];
  logic inverting [CHAINS];

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string table_file;
    int unsigned longest;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[chain];
      inverting[chain] = table_words[CHAINS + chain][0];
      if (length[chain] == 0 || length[chain] > MAX_LENGTH || $isunknown(table_words[chain])) begin
        $fatal(1, "chain %0d has no usable length in %s", chain, table_file);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end

      // A different pseudo-random pattern in every chain, so that crossed chains show too
      for (int word = 0; word < PATTERN_BITS / 32; word++) begin
        pattern[chain][32*word +: 32] = $urandom(1000 * chain + word + 1);
      end
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Shift: bit k enters before rising edge k+1 and leaves after edge k+length
    for (int edges = 0; edges <= longest + PATTERN_BITS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_out;
        logic expected;
        bit_out = edges - int'(length[chain]);
        if (bit_out >= 0 && bit_out < PATTERN_BITS) begin
          expected = pattern[chain][bit_out] ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            unknown[chain] += $isunknown(scan_out[chain]);
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = bit_out;
            end
          end
        end
        scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;
      end
      @(negedge shift_clock);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: %0d bits out of scan_out[%0d] after %0d flops, %s", chain, PATTERN_BITS,
                 chain, length[chain], inverting[chain] ? "inverted" : "as shifted in");
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits wrong (%0d unknown) after %0d flops, first at bit %0d", chain,
                 wrong[chain], PATTERN_BITS, unknown[chain], length[chain], first_wrong[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed in %0d chains", failed);
    end
    $finish;
  end

endmodule
