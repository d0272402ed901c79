// APB3 slave on pclk. We check each transfer here first: anything that can be
// refused without the core (a bad address, an unmatched high half, the core in
// reset) gets PSLVERR after one wait state. Everything else goes to csr over a
// four-phase request and acknowledge handshake. The map holding register lives
// here, so a committing high-half write carries the whole entry across.
module apb_slave #(
  parameter int LANES = 8
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to csr
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [63:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_err
);

  // Last register offset (PARAM) as a word index
  localparam logic [2:0] REGISTER_LAST = 3'd4;

  // Port registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= psel;
      penable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q  <= paddr;
    pwdata_q <= pwdata;
  end

  // Synchronizers
  logic ack_seen;
  logic core_running;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // Holding register, with lane and entry
  logic        hold_valid;
  logic [11:0] hold_address;
  logic [31:0] hold_low;

  // Local checks
  logic map_window;
  logic misaligned;
  logic lane_missing;
  logic register_missing;
  logic high_half_write;
  logic held_entry_matches;
  logic map_refused;
  logic refuse;

  assign map_window         = !paddr_q[15];
  assign misaligned         = paddr_q[1:0] != 2'b00;
  assign lane_missing       = 32'(paddr_q[14:11]) >= LANES;
  assign register_missing   = paddr_q[14:5] != '0 || paddr_q[4:2] > REGISTER_LAST;
  assign high_half_write    = map_window && pwrite_q && paddr_q[2];
  assign held_entry_matches = hold_valid && paddr_q[14:3] == hold_address;
  assign map_refused        = lane_missing || (high_half_write && !held_entry_matches);
  assign refuse             = core_in_reset || misaligned || (map_window ? map_refused : register_missing);

  // Transfer state
  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    PENDING,
    ANSWER
  } state_t;

  state_t state;
  state_t state_next;
  logic   fresh;
  logic   start;
  logic   answer_core;
  logic   answer_local;

  // A transfer normally starts from its setup phase. Right after our reset the
  // master may already be in the access phase, so psel alone starts the first one.
  assign start = state == IDLE && psel_q && (!penable_q || fresh);

  always_comb begin
    state_next   = state;
    answer_core  = 1'b0;
    answer_local = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          answer_local = refuse;
          state_next   = refuse ? ANSWER : LAUNCH;
        end
      end
      LAUNCH: begin
        if (!ack_seen) begin
          state_next = PENDING;
        end
      end
      PENDING: begin
        if (ack_seen) begin
          answer_core  = 1'b1;
          state_next   = ANSWER;
        end else if (core_in_reset) begin
          answer_local = 1'b1;
          state_next   = ANSWER;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state    <= IDLE;
      fresh    <= 1'b1;
      xfer_req <= 1'b0;
    end else begin
      state    <= state_next;
      xfer_req <= state_next == PENDING;
      if (start) begin
        fresh <= 1'b0;
      end
    end
  end

  // Request contents, loaded only while xfer_req is low
  always_ff @(posedge pclk) begin
    if (start) begin
      xfer_write        <= pwrite_q;
      xfer_addr         <= paddr_q;
      xfer_wdata[63:32] <= pwdata_q;
      xfer_wdata[31:0]  <= high_half_write ? hold_low : pwdata_q;
    end
  end

  // Answer registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= answer_core || answer_local;
      pslverr <= answer_local || (answer_core && xfer_err);
      prdata  <= answer_core ? xfer_rdata : '0;
    end
  end

  // Holding register follows the core's OKAY answers
  logic map_write_done;

  assign map_write_done = pready && !pslverr && xfer_write && !xfer_addr[15];

  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      hold_valid <= 1'b0;
    end else if (map_write_done) begin
      hold_valid <= !xfer_addr[2];
    end
  end

  always_ff @(posedge pclk) begin
    if (map_write_done && !xfer_addr[2]) begin
      hold_address <= xfer_addr[14:3];
      hold_low     <= xfer_wdata[31:0];
    end
  end

endmodule
