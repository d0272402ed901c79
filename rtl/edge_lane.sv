// Edge lane. Each issued map entry leaves the map register for the crossbar's
// select replicas, while its priors, edge address and round tags follow the
// crossbar's two levels in registers of their own. The gathered magnitudes and
// the priors then pass through the boxplus tree, the quantizer and the packer
// into this lane's weight bank, which the decoder reads through pin registers.
module edge_lane
  import ermine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Issue
  input  logic                   sel_advance,
  input  logic [7:0]             map_addr,
  input  logic                   issue_valid,
  input  logic                   issue_last,
  input  logic [1:0]             issue_slot,
  input  logic [SCALE_W-1:0]     issue_scale,

  // Map access
  input  logic                   map_req,
  input  logic                   map_we,
  input  logic [7:0]             map_entry,
  input  logic [ENTRY_W-1:0]     map_wdata,
  input  logic                   map_half,
  output logic [31:0]            map_rdata,

  // Crossbar
  output logic [7:0]             slot_a,
  output logic [7:0]             slot_b,
  input  logic [MAG_W-1:0]       mag_a,
  input  logic [MAG_W-1:0]       mag_b,

  // Decoder read
  input  logic                   dec_ren,
  input  logic [BANK_ADDR_W-1:0] dec_raddr,
  output logic [WORD_W-1:0]      dec_rdata,
  output logic                   lane_done
);

  // Map memory
  logic               map_enable;
  logic               map_write;
  logic [7:0]         map_address;
  logic [ENTRY_W-1:0] map_out;

  assign map_enable = sel_advance | map_req;
  assign map_write = map_req & map_we;
  assign map_address = map_req ? map_entry : map_addr;

  map_ram u_map_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (map_enable),
    .write       (map_write),
    .addr        (map_address),
    .wdata       (map_wdata),
    .rdata       (map_out)
  );

  // Map register
  logic               map_read;
  logic               map_clk;
  logic [ENTRY_W-1:0] map_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_read <= 1'b0;
    end else begin
      map_read <= map_req & !map_we;
    end
  end

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (sel_advance | map_read),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_word <= map_out;
  end

  assign slot_a = map_word[F_SLOT_A +: 8];
  assign slot_b = map_word[F_SLOT_B +: 8];
  assign map_rdata = map_half ? map_word[63:32] : map_word[31:0];

  // Entry fields beside the select replicas
  logic               select_clk;
  logic [PRIOR_W-1:0] select_prior_a;
  logic [PRIOR_W-1:0] select_prior_b;
  logic [7:0]         select_edge;
  logic               select_valid;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (sel_advance),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_prior_a <= map_word[F_PRIOR_A +: PRIOR_W];
    select_prior_b <= map_word[F_PRIOR_B +: PRIOR_W];
    select_edge    <= map_word[F_EDGE +: 8];
    select_valid   <= map_word[F_VALID];
  end

  // Entry tags, stage 0 beside crossbar level 1 through stage 6 beside the
  // quantizer register
  localparam int STAGES = 7;

  logic [STAGES-1:0]  tag_valid;
  logic [STAGES-1:0]  tag_last;
  logic [1:0]         tag_slot [STAGES];
  logic [7:0]         tag_edge [STAGES];
  logic [SCALE_W-1:0] tag_scale [STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], issue_valid & select_valid};
      tag_last  <= {tag_last[STAGES-2:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0]  <= issue_slot;
    tag_edge[0]  <= select_edge;
    tag_scale[0] <= issue_scale;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_slot[stage] <= tag_slot[stage-1];
      tag_edge[stage] <= tag_edge[stage-1];
    end
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      tag_scale[stage] <= tag_scale[stage-1];
    end
  end

  // Priors beside the crossbar levels
  logic [PRIOR_W-1:0] level1_prior_a;
  logic [PRIOR_W-1:0] level1_prior_b;
  logic [PRIOR_W-1:0] level2_prior_a;
  logic [PRIOR_W-1:0] level2_prior_b;

  always_ff @(posedge clk) begin
    level1_prior_a <= select_prior_a;
    level1_prior_b <= select_prior_b;
    level2_prior_a <= level1_prior_a;
    level2_prior_b <= level1_prior_b;
  end

  // Boxplus tree, (m_a [+] m_b) [+] (p_a [+] p_b)
  logic [MAG_W-1:0]   measured;
  logic [PRIOR_W-1:0] priors;
  logic [MAG_W-1:0]   merged;

  boxplus #(
    .A_WIDTH (MAG_W),
    .B_WIDTH (MAG_W)
  ) u_measured (
    .clk    (clk),
    .a      (mag_a),
    .b      (mag_b),
    .result (measured)
  );

  boxplus #(
    .A_WIDTH (PRIOR_W),
    .B_WIDTH (PRIOR_W)
  ) u_priors (
    .clk    (clk),
    .a      (level2_prior_a),
    .b      (level2_prior_b),
    .result (priors)
  );

  boxplus #(
    .A_WIDTH (MAG_W),
    .B_WIDTH (PRIOR_W)
  ) u_merge (
    .clk    (clk),
    .a      (measured),
    .b      (priors),
    .result (merged)
  );

  // Quantizer
  logic [WEIGHT_W-1:0] weight;

  quantizer u_quantizer (
    .clk    (clk),
    .merged (merged),
    .scale  (tag_scale[STAGES-2]),
    .weight (weight)
  );

  // Packer and bank write port
  logic                   bank_write;
  logic [BANK_ADDR_W-1:0] bank_waddr;
  logic [WORD_W-1:0]      bank_wdata;
  logic [7:0]             bank_wbytes;
  logic                   round_end;

  packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (tag_valid[STAGES-1]),
    .entry_last    (tag_last[STAGES-1]),
    .entry_address ({tag_slot[STAGES-1], tag_edge[STAGES-1][7:3]}),
    .entry_byte    (tag_edge[STAGES-1][2:0]),
    .weight        (weight),
    .write         (bank_write),
    .write_address (bank_waddr),
    .write_data    (bank_wdata),
    .write_bytes   (bank_wbytes),
    .round_end     (round_end)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= 1'b0;
    end else begin
      lane_done <= round_end;
    end
  end

  // Decoder read, registered at the pins in every lane
  (* keep *) logic                   read_enable;
  (* keep *) logic [BANK_ADDR_W-1:0] read_address;
  logic                              read_pending;
  logic [WORD_W-1:0]                 bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_enable  <= dec_ren;
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= dec_raddr;
  end

  bank_ram u_bank_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .write       (bank_write),
    .waddr       (bank_waddr),
    .wdata       (bank_wdata),
    .wbytes      (bank_wbytes),
    .read        (read_enable),
    .raddr       (read_address),
    .rdata       (bank_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_rdata <= '0;
    end else if (read_pending) begin
      dec_rdata <= bank_rdata;
    end
  end

endmodule
