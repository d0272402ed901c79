// Round sequencer. A close seen while collecting swaps the staging buffer into
// the compose buffer two cycles later, or waits (held) until the last issue
// cycle of the round before it, so back-to-back rounds follow with no gap.
// After a swap we issue entries 0 to 255 over 256 cycles, advancing the select
// pipeline that priming filled with entries 0 to 2 while the composer waited.
module issue_ctrl
  import ermine_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [SCALE_W-1:0]  scale,
  input  logic                map_access,
  input  logic [RO_LANES-1:0] cap_valid,
  input  logic                cap_close,
  input  logic                lane_done,
  output logic                stage_accept,
  output logic                stage_clear,
  output logic                compose_load,
  output logic                sel_advance,
  output logic [7:0]          map_addr,
  output logic                issue_valid,
  output logic                issue_last,
  output logic [1:0]          issue_slot,
  output logic [SCALE_W-1:0]  issue_scale,
  output logic                busy,
  output logic                primed,
  output logic                overrun_event,
  output logic                round_event,
  output logic                dec_round_done,
  output logic [1:0]          dec_round_slot
);

  localparam logic [7:0] LAST_ENTRY = 8'(ENTRIES - 1);
  localparam logic [7:0] PRIME_LAST = 8'd2;

  logic       collecting;
  logic       held;
  logic       priming;
  logic [7:0] entry_count;
  logic [1:0] in_flight;
  logic [1:0] done_slot;

  // Collection
  logic start;
  logic close_seen;

  assign stage_accept = collecting & enable;
  assign start = cap_close & enable & primed & !collecting;
  assign close_seen = cap_close & stage_accept;

  // Swap or hold
  logic issuing_next;
  logic last_next;
  logic swap_allowed;
  logic swap_next;
  logic held_next;

  assign issuing_next = compose_load | (issue_valid & !issue_last);
  assign last_next = issue_valid & (entry_count == LAST_ENTRY - 8'd1);
  assign swap_allowed = !issuing_next | last_next;
  assign swap_next = enable & (held | close_seen) & swap_allowed;
  assign held_next = enable & (held | close_seen) & !swap_allowed;

  // Rounds between their swap and their done pulse
  logic [1:0] in_flight_next;

  assign in_flight_next = in_flight + {1'b0, compose_load} - {1'b0, lane_done};

  // Priming
  logic priming_next;
  logic prime_done;

  assign prime_done = priming & (map_addr == PRIME_LAST);
  assign priming_next = enable & !primed & !map_access & (priming ? !prime_done : !issue_valid);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting    <= 1'b0;
      held          <= 1'b0;
      stage_clear   <= 1'b0;
      compose_load  <= 1'b0;
      overrun_event <= 1'b0;
      busy          <= 1'b0;
      in_flight     <= '0;
    end else begin
      collecting    <= enable & (collecting | start);
      held          <= held_next;
      stage_clear   <= start | swap_next;
      compose_load  <= swap_next;
      overrun_event <= held & enable & ((cap_valid != '0) | cap_close);
      busy          <= held_next | swap_next | (in_flight_next != '0);
      in_flight     <= in_flight_next;
    end
  end

  // Issue counter and select pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priming     <= 1'b0;
      primed      <= 1'b0;
      sel_advance <= 1'b0;
      map_addr    <= '0;
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
      entry_count <= '0;
    end else begin
      priming     <= priming_next;
      primed      <= !map_access & (primed | prime_done);
      sel_advance <= issuing_next | priming_next;
      issue_valid <= issuing_next;
      issue_last  <= last_next;

      if (sel_advance) begin
        map_addr <= map_addr + 8'd1;
      end else if (!primed) begin
        map_addr <= '0;
      end

      if (compose_load) begin
        entry_count <= '0;
      end else if (issue_valid) begin
        entry_count <= entry_count + 8'd1;
      end
    end
  end

  // Per-round values, taken at the swap. The slot starts at 3 so that
  // round 0 after reset writes bank slot 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot  <= 2'd3;
      issue_scale <= '0;
    end else if (compose_load) begin
      issue_slot  <= issue_slot + 2'd1;
      issue_scale <= scale;
    end
  end

  // Round done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_round_done <= 1'b0;
      dec_round_slot <= '0;
      done_slot      <= '0;
    end else begin
      dec_round_done <= lane_done;
      if (lane_done) begin
        dec_round_slot <= done_slot;
        done_slot      <= done_slot + 2'd1;
      end
    end
  end

  assign round_event = dec_round_done;

endmodule
