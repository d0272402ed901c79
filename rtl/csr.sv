// Register block on clk and the core end of the APB crossing. We synchronize
// xfer_req, capture the request once and serve it: a register access is
// answered in the cycle after the capture, and a map access goes to one lane's
// map port and is answered four cycles after its map_req with that lane's read
// data. The answer stays on xfer_rdata and xfer_err, which have no reset, until
// the next request.
module csr
  import ermine_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Crossing from apb_slave. The address's byte offset is always 0 here,
  // because misaligned addresses are refused on the APB side.
  input  logic                xfer_req,
  input  logic                xfer_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         xfer_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]         xfer_wdata,
  output logic                xfer_ack,
  output logic [31:0]         xfer_rdata,
  output logic                xfer_err,

  // Composer settings
  output logic                enable,
  output logic [SCALE_W-1:0]  scale,

  // Map port
  output logic                map_access,
  output logic [LANES-1:0]    map_req,
  output logic                map_we,
  output logic [7:0]          map_entry,
  output logic [63:0]         map_wdata,
  output logic                map_half,
  input  logic [LANES*32-1:0] map_rdata,

  // Sequencer status
  input  logic                busy,
  input  logic                primed,
  input  logic                overrun_event,
  input  logic                round_event
);

  // Register word offsets from 0x8000
  localparam logic [2:0] REG_CTRL       = 3'd0;
  localparam logic [2:0] REG_SCALE      = 3'd1;
  localparam logic [2:0] REG_STATUS     = 3'd2;
  localparam logic [2:0] REG_SATURATION = 3'd3;

  // STATUS write bit
  localparam int STATUS_OVERRUN = 1;

  // Request synchronizer
  logic request;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request)
  );

  // Service state
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    MAP_WAIT,
    ANSWER
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       capture;

  assign capture = state == IDLE && request;

  // Captured request
  logic        write;
  logic [15:2] address;
  logic [63:0] wdata;

  always_ff @(posedge clk) begin
    if (capture) begin
      write   <= xfer_write;
      address <= xfer_addr[15:2];
      wdata   <= xfer_wdata;
    end
  end

  // Map port fields, stable until the next request
  logic [3:0] lane;

  assign lane      = address[14:11];
  assign map_entry = address[10:3];
  assign map_half  = address[2];
  assign map_we    = write;
  assign map_wdata = wdata;

  // Decode
  logic       map_window;
  logic       map_refused;
  logic       refused;
  logic       map_accepted;
  logic       map_start;
  logic [2:0] register_index;
  logic       register_write;

  assign map_window     = !address[15];
  assign map_refused    = map_window && (enable || busy);
  assign refused        = state == DECODE && map_refused;
  assign map_accepted   = state == DECODE && map_window && !map_refused;
  assign map_start      = map_accepted && (!write || map_half);
  assign register_index = address[4:2];
  assign register_write = state == DECODE && !map_window && write;

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_write && register_index == REG_CTRL) begin
      enable <= wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= '0;
    end else if (register_write && register_index == REG_SCALE) begin
      scale <= wdata[SCALE_W-1:0];
    end
  end

  // Status. A new overrun wins over a clear in the same cycle, so none is lost.
  logic        overrun;
  logic [15:0] round_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (overrun_event) begin
      overrun <= 1'b1;
    end else if (register_write && register_index == REG_STATUS && wdata[STATUS_OVERRUN]) begin
      overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_count <= '0;
    end else if (round_event) begin
      round_count <= round_count + 16'd1;
    end
  end

  // Saturation flags come with a later revision of the quantizer
  logic [31:0] saturation;

  assign saturation = '0;

  // Register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (register_index)
      REG_CTRL: begin
        read_value[0] = enable;
      end
      REG_SCALE: begin
        read_value[SCALE_W-1:0] = scale;
      end
      REG_STATUS: begin
        read_value[0]     = busy;
        read_value[1]     = overrun;
        read_value[2]     = primed;
        read_value[31:16] = round_count;
      end
      REG_SATURATION: begin
        read_value = saturation;
      end
      // PARAM. Offsets above it are refused on the APB side.
      default: begin
        read_value[7:0] = 8'(LANES);
      end
    endcase
  end

  // Lane read data
  logic [31:0] lane_rdata;

  always_comb begin
    lane_rdata = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane == 4'(index)) begin
        lane_rdata = map_rdata[index*32 +: 32];
      end
    end
  end

  // Sequence
  logic answer;

  assign answer = (state == DECODE && !map_start) || (state == MAP_WAIT && wait_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      xfer_ack   <= 1'b0;
      map_access <= 1'b0;
      map_req    <= '0;
    end else begin
      map_access <= map_accepted;
      for (int index = 0; index < LANES; index++) begin
        map_req[index] <= map_start && lane == 4'(index);
      end
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= map_start ? MAP_WAIT : ANSWER;
        end
        MAP_WAIT: begin
          // Wraps back to 0 as the wait ends
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= ANSWER;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
      // An acknowledge is raised only while the request is still up. A request
      // cut short by presetn is carried out but never acknowledged.
      if (answer) begin
        xfer_ack <= request;
      end else if (!request) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // Answer, not reset so that it survives a core reset until taken
  always_ff @(posedge clk) begin
    if (answer) begin
      xfer_err <= refused;
      if (write || refused) begin
        xfer_rdata <= '0;
      end else if (map_window) begin
        xfer_rdata <= lane_rdata;
      end else begin
        xfer_rdata <= read_value;
      end
    end
  end

endmodule
