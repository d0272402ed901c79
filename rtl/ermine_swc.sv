// Ermine-SWC soft edge-weight composer
module ermine_swc #(
  parameter int LANES = 10
) (
  // Core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // Readout
  input  logic [7:0]            ro_valid,
  input  logic [63:0]           ro_llr,
  input  logic [39:0]           ro_index,
  input  logic                  ro_close,

  // Decoder
  input  logic                  dec_ren,
  input  logic [6:0]            dec_raddr,
  output logic [64*LANES-1:0]   dec_rdata,
  output logic                  dec_round_done,
  output logic [1:0]            dec_round_slot,

  // APB3
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [15:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // Scan, stitched by the layout flow
  input  logic                  scan_en,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out
);

  import ermine_pkg::*;

  localparam int PORTS = 2 * LANES;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // Readout capture and staging
  logic [RO_LANES-1:0]         cap_valid;
  logic [RO_LANES*INDEX_W-1:0] cap_index;
  logic [RO_LANES*MAG_W-1:0]   cap_mag;
  logic                        cap_close;

  ro_capture u_ro_capture (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ro_valid  (ro_valid),
    .ro_llr    (ro_llr),
    .ro_index  (ro_index),
    .ro_close  (ro_close),
    .cap_valid (cap_valid),
    .cap_index (cap_index),
    .cap_mag   (cap_mag),
    .cap_close (cap_close)
  );

  logic                     stage_accept;
  logic                     stage_clear;
  logic [SLOTS*MAG_W-1:0]   stage_mag;

  stage_buf u_stage_buf (
    .clk       (clk),
    .scan_en   (scan_en),
    .accept    (stage_accept),
    .clear     (stage_clear),
    .cap_valid (cap_valid),
    .cap_index (cap_index),
    .cap_mag   (cap_mag),
    .stage_mag (stage_mag)
  );

  logic                     compose_load;
  logic [SLOTS*MAG_W-1:0]   meas;

  compose_buf u_compose_buf (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (compose_load),
    .stage_mag (stage_mag),
    .meas      (meas)
  );

  // Gather crossbar
  logic                     sel_advance;
  logic [PORTS*8-1:0]       sel_slot;
  logic [PORTS*MAG_W-1:0]   gathered;

  xbar #(
    .PORTS (PORTS)
  ) u_xbar (
    .clk         (clk),
    .scan_en     (scan_en),
    .sel_advance (sel_advance),
    .sel_slot    (sel_slot),
    .meas        (meas),
    .gathered    (gathered)
  );

  // Round sequencer
  logic                     enable;
  logic [SCALE_W-1:0]       scale;
  logic                     map_access;
  logic [7:0]               map_addr;
  logic                     issue_valid;
  logic                     issue_last;
  logic [1:0]               issue_slot;
  logic [SCALE_W-1:0]       issue_scale;
  logic [LANES-1:0]         lane_done;
  logic                     busy;
  logic                     primed;
  logic                     overrun_event;
  logic                     round_event;

  issue_ctrl u_issue_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .scale          (scale),
    .map_access     (map_access),
    .cap_valid      (cap_valid),
    .cap_close      (cap_close),
    .lane_done      (lane_done[0]),
    .stage_accept   (stage_accept),
    .stage_clear    (stage_clear),
    .compose_load   (compose_load),
    .sel_advance    (sel_advance),
    .map_addr       (map_addr),
    .issue_valid    (issue_valid),
    .issue_last     (issue_last),
    .issue_slot     (issue_slot),
    .issue_scale    (issue_scale),
    .busy           (busy),
    .primed         (primed),
    .overrun_event  (overrun_event),
    .round_event    (round_event),
    .dec_round_done (dec_round_done),
    .dec_round_slot (dec_round_slot)
  );

  // APB slave, clock crossing and registers
  logic                     xfer_req;
  logic                     xfer_write;
  logic [15:0]              xfer_addr;
  logic [63:0]              xfer_wdata;
  logic                     xfer_ack;
  logic [31:0]              xfer_rdata;
  logic                     xfer_err;

  apb_slave #(
    .LANES (LANES)
  ) u_apb_slave (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (core_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .xfer_err   (xfer_err)
  );

  logic [LANES-1:0]         map_req;
  logic                     map_we;
  logic [7:0]               map_entry;
  logic [63:0]              map_wdata;
  logic                     map_half;
  logic [LANES*32-1:0]      map_rdata;

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .xfer_err      (xfer_err),
    .enable        (enable),
    .scale         (scale),
    .map_access    (map_access),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_entry     (map_entry),
    .map_wdata     (map_wdata),
    .map_half      (map_half),
    .map_rdata     (map_rdata),
    .busy          (busy),
    .primed        (primed),
    .overrun_event (overrun_event),
    .round_event   (round_event)
  );

  // Edge lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    edge_lane u_edge_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .sel_advance (sel_advance),
      .map_addr    (map_addr),
      .issue_valid (issue_valid),
      .issue_last  (issue_last),
      .issue_slot  (issue_slot),
      .issue_scale (issue_scale),
      .map_req     (map_req[lane]),
      .map_we      (map_we),
      .map_entry   (map_entry),
      .map_wdata   (map_wdata),
      .map_half    (map_half),
      .map_rdata   (map_rdata[lane*32 +: 32]),
      .slot_a      (sel_slot[(2*lane)*8 +: 8]),
      .slot_b      (sel_slot[(2*lane+1)*8 +: 8]),
      .mag_a       (gathered[(2*lane)*MAG_W +: MAG_W]),
      .mag_b       (gathered[(2*lane+1)*MAG_W +: MAG_W]),
      .dec_ren     (dec_ren),
      .dec_raddr   (dec_raddr),
      .dec_rdata   (dec_rdata[lane*64 +: 64]),
      .lane_done   (lane_done[lane])
    );
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
