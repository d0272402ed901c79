// Reference model of Ermine-SWC, bit-exact at the ports
package ermine_ref;

  // Sizes. The edge-lane count must match the build of the design, which
  // PARAM reports; every run checks it.
`ifdef ERMINE_LANES
  localparam int LANES = `ERMINE_LANES;
`else
  localparam int LANES = 10;
`endif
  localparam int RO_LANES = 8;
  localparam int RO_SLOTS = 32;
  localparam int SLOTS = RO_LANES * RO_SLOTS;
  localparam int ENTRIES = 256;
  localparam int ROUND_SLOTS = 4;
  localparam int ROUND_WORDS = 32;
  localparam int BANK_WORDS = ROUND_SLOTS * ROUND_WORDS;

  // Round timing in clk cycles, from the close on the pins
  localparam int SWAP_CYCLE = 2;
  localparam int DONE_CYCLE = 268;
  localparam int ROUND_CYCLES = 256;
  localparam int READ_LATENCY = 3;
  localparam int RESET_CYCLES = 3;

  // APB side in pclk cycles, where cycle 0 ends with the first rising edge that
  // sees presetn high. The slave takes up the bus from cycle 2 on, and answers a
  // transfer that it refuses by itself two cycles after taking it up.
  localparam int APB_RELEASE_CYCLE = 2;
  localparam int APB_LOCAL_ANSWER = 2;

  // Register addresses
  localparam logic [15:0] ADDR_CTRL = 16'h8000;
  localparam logic [15:0] ADDR_SCALE = 16'h8004;
  localparam logic [15:0] ADDR_STATUS = 16'h8008;
  localparam logic [15:0] ADDR_SATURATION = 16'h800C;
  localparam logic [15:0] ADDR_PARAM = 16'h8010;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Arithmetic

  function automatic int log_correction(int index);
    if (index <= 0) return 6;
    if (index <= 2) return 5;
    if (index <= 4) return 4;
    if (index <= 8) return 3;
    if (index <= 12) return 2;
    if (index <= 21) return 1;
    return 0;
  endfunction

  function automatic int boxplus(int a, int b);
    int low;
    int diff;
    int sum;
    low = (a < b) ? a : b;
    diff = (a > b) ? a - b : b - a;
    sum = low + log_correction(a + b) - log_correction(diff);
    return (sum < 0) ? 0 : sum;
  endfunction

  function automatic int merge(int mag_a, int mag_b, int prior_a, int prior_b);
    return boxplus(boxplus(mag_a, mag_b), boxplus(prior_a, prior_b));
  endfunction

  function automatic logic [7:0] quantize(int merged, int scale);
    int scaled;
    scaled = (merged << scale) >> 3;
    return scaled[7:0];
  endfunction

  function automatic int magnitude(logic [7:0] llr);
    int value;
    value = int'($signed(llr));
    if (value < 0) value = -value;
    return (value > 63) ? 63 : value;
  endfunction

  // Answer cycle of such a transfer set up in cycle `setup` after presetn, or
  // held through it when `setup` is below 0
  function automatic int refused_answer_cycle(int setup);
    return ((setup > APB_RELEASE_CYCLE) ? setup : APB_RELEASE_CYCLE) + APB_LOCAL_ANSWER;
  endfunction

  function automatic int slot_of(int lane, int index);
    return RO_SLOTS * lane + index;
  endfunction

  // Map entries

  function automatic logic [63:0] make_entry(int slot_a, int slot_b, int prior_a, int prior_b,
                                             int edge_addr, bit valid, logic [22:0] reserved);
    logic [63:0] entry;
    entry[7:0] = slot_a[7:0];
    entry[15:8] = slot_b[7:0];
    entry[23:16] = prior_a[7:0];
    entry[31:24] = prior_b[7:0];
    entry[39:32] = edge_addr[7:0];
    entry[40] = valid;
    entry[63:41] = reserved;
    return entry;
  endfunction

  function automatic logic [15:0] map_address(int lane, int entry, bit high);
    logic [15:0] address;
    address = 16'h0000;
    address[14:11] = lane[3:0];
    address[10:3] = entry[7:0];
    address[2] = high;
    return address;
  endfunction

  // One round as the model tracks it

  class round_record;
    int number;
    int bank_slot;
    longint close_cycle;
    longint swap_cycle;
    longint done_cycle;
    longint last_measurement;
    bit contended;
    bit tentative;
    bit resolved;
    int magnitudes[SLOTS];
  endclass

  // Map, banks, registers and round sequence

  class ermine_model;

    // Maps and banks, with a known mask wherever content can be unknown
    logic [63:0] map_entry[LANES][ENTRIES];
    bit map_known[LANES][ENTRIES];
    logic [63:0] bank_word[LANES][BANK_WORDS];
    logic [63:0] bank_known[LANES][BANK_WORDS];

    // Holding register of the map window
    bit hold_valid;
    int hold_lane;
    int hold_entry;
    logic [31:0] hold_data;

    // Core state
    bit enabled;
    bit primed;
    bit collecting;
    int stage[SLOTS];
    longint stage_last;
    longint last_swap;
    int next_round;
    int scale;
    int scale_next;
    bit scale_open;

    // Held close
    round_record held;
    longint held_boundary;

    // Rounds closed and not yet done, in order
    round_record pending[$];
    round_record history[$];

    // Registers seen on the APB side
    int done_count;
    longint done_cycles[$];
    int done_base;
    int round_slot_out;
    bit overrun_must;
    bit overrun_may;
    longint overrun_must_since;
    longint overrun_last;

    longint reset_cycle;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          map_entry[lane][entry] = '0;
          map_known[lane][entry] = 0;
        end
        for (int word = 0; word < BANK_WORDS; word++) begin
          bank_word[lane][word] = '0;
          bank_known[lane][word] = '0;
        end
      end
      reset_cycle = -NEVER;
      held = null;
      clear_core(0);
      clear_holding();
    endfunction

    function void clear_holding();
      hold_valid = 0;
      hold_lane = 0;
      hold_entry = 0;
      hold_data = '0;
    endfunction

    function void clear_stage();
      for (int slot = 0; slot < SLOTS; slot++) stage[slot] = 0;
      stage_last = -NEVER;
    endfunction

    function void clear_core(longint now);
      enabled = 0;
      primed = 0;
      collecting = 0;
      last_swap = -NEVER;
      next_round = 0;
      scale = 0;
      scale_next = 0;
      scale_open = 0;
      held = null;
      held_boundary = NEVER;
      pending.delete();
      done_count = 0;
      done_cycles.delete();
      done_base = 0;
      round_slot_out = 0;
      overrun_must = 0;
      overrun_may = 0;
      overrun_must_since = NEVER;
      overrun_last = -NEVER;
      clear_stage();
    endfunction

    // Map window

    // A low half goes to the holding register
    function void map_write_low(int lane, int entry, logic [31:0] data);
      hold_valid = 1;
      hold_lane = lane;
      hold_entry = entry;
      hold_data = data;
    endfunction

    // Returns 1 when the high half commits, 0 when it must answer PSLVERR
    function bit map_write_high(int lane, int entry, logic [31:0] data);
      if (!hold_valid || hold_lane != lane || hold_entry != entry) return 0;
      map_entry[lane][entry] = {data, hold_data};
      map_known[lane][entry] = 1;
      hold_valid = 0;
      return 1;
    endfunction

    function void set_entry(int lane, int entry, logic [63:0] value);
      map_entry[lane][entry] = value;
      map_known[lane][entry] = 1;
    endfunction

    // Composition of one round into the bank image

    function void compose_lane(int lane, round_record round, int scale_a, int scale_b);
      logic [63:0] entry;
      int merged;
      int word;
      int position;
      logic [7:0] weight_a;
      logic [7:0] weight_b;
      for (int k = 0; k < ENTRIES; k++) begin
        if (!map_known[lane][k]) begin
          for (int w = 0; w < ROUND_WORDS; w++) bank_known[lane][round.bank_slot * ROUND_WORDS + w] = '0;
          return;
        end
      end
      for (int k = 0; k < ENTRIES; k++) begin
        entry = map_entry[lane][k];
        if (entry[40]) begin
          merged = merge(round.magnitudes[entry[7:0]], round.magnitudes[entry[15:8]],
                         int'(entry[23:16]), int'(entry[31:24]));
          weight_a = quantize(merged, scale_a);
          weight_b = quantize(merged, scale_b);
          word = round.bank_slot * ROUND_WORDS + int'(entry[39:35]);
          position = 8 * int'(entry[34:32]);
          bank_word[lane][word][position +: 8] = weight_a;
          bank_known[lane][word][position +: 8] = ~(weight_a ^ weight_b);
        end
      end
    endfunction

    function void compose(round_record round);
      int scale_b;
      scale_b = scale_open ? scale_next : scale;
      for (int lane = 0; lane < LANES; lane++) compose_lane(lane, round, scale, scale_b);
    endfunction

    function void forget_slot(int bank_slot);
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < ROUND_WORDS; w++) bank_known[lane][bank_slot * ROUND_WORDS + w] = '0;
    endfunction

    // Registers as written over APB

    function void scale_write_start(int value);
      scale_next = value & 7;
      scale_open = 1;
    endfunction

    function void scale_write_end(bit accepted);
      if (accepted) scale = scale_next;
      scale_open = 0;
    endfunction

    // A disable takes effect for the model when its transfer starts: the bench
    // keeps closes and held swaps away from the transfer.
    function void disable_start();
      enabled = 0;
      collecting = 0;
      if (held != null) begin
        next_round--;
        pending.pop_back();
        held = null;
        held_boundary = NEVER;
      end
      clear_stage();
    endfunction

    function void enable_end();
      enabled = 1;
      collecting = 0;
    endfunction

    function void map_access_accepted();
      primed = 0;
    endfunction

    // A W1C write clears overrun at some point of its transfer
    function void overrun_clear(longint start_cycle);
      overrun_must = 0;
      overrun_must_since = NEVER;
      overrun_may = (overrun_last >= start_cycle);
    endfunction

    function void note_overrun(longint now, bit certain);
      overrun_may = 1;
      if (certain && !overrun_must) begin
        overrun_must = 1;
        overrun_must_since = now;
      end
      overrun_last = now;
    endfunction

    // Readout, one cycle on the pins

    function bit collecting_now();
      return enabled && primed && collecting;
    endfunction

    function round_record open_round(longint now);
      round_record round;
      round = new();
      round.number = next_round;
      round.bank_slot = next_round % ROUND_SLOTS;
      round.close_cycle = now;
      round.contended = 0;
      round.tentative = 0;
      round.resolved = 0;
      next_round++;
      return round;
    endfunction

    function void swap_round(round_record round, longint swap_cycle);
      for (int slot = 0; slot < SLOTS; slot++) round.magnitudes[slot] = stage[slot];
      round.last_measurement = stage_last;
      round.swap_cycle = swap_cycle;
      round.done_cycle = swap_cycle + (DONE_CYCLE - SWAP_CYCLE);
      last_swap = swap_cycle;
      clear_stage();
    endfunction

    function void readout(longint now, logic [7:0] valid, logic [63:0] llr, logic [39:0] index, bit close);
      round_record round;
      longint swap_cycle;
      bit merged;
      if (!(enabled && primed)) return;
      if (!collecting) begin
        if (close) begin
          collecting = 1;
          clear_stage();
        end
        return;
      end

      // Measurements of this cycle, later ones replacing earlier ones
      for (int lane = 0; lane < RO_LANES; lane++) begin
        if (valid[lane]) begin
          stage[slot_of(lane, int'(index[5*lane +: 5]))] = magnitude(llr[8*lane +: 8]);
          stage_last = now;
          if (held != null) note_overrun(now, now > held.close_cycle);
        end
      end

      // A close up to the held round's last cycle merges into it, like the
      // measurements beside it, so it is taken before the swap.
      merged = 0;
      if (close && held != null) begin
        note_overrun(now, 1);
        merged = 1;
      end

      // A held round swaps once the previous issue has ended
      if (held != null && now == held_boundary) begin
        swap_round(held, now + SWAP_CYCLE);
        held = null;
        held_boundary = NEVER;
      end

      if (close && !merged) begin
        swap_cycle = now + SWAP_CYCLE;
        round = open_round(now);
        pending.push_back(round);
        history.push_back(round);
        if (history.size() > 12) void'(history.pop_front());
        if (last_swap + ROUND_CYCLES > swap_cycle) begin
          round.contended = 1;
          held = round;
          held_boundary = last_swap + ROUND_CYCLES - SWAP_CYCLE;
        end else begin
          swap_round(round, swap_cycle);
        end
      end
    endfunction

    // The bench calls this once a cycle so that rounds are composed with the
    // scale that stands at their swap.
    function void tick(longint now);
      foreach (pending[i]) begin
        if (pending[i].swap_cycle == now && !pending[i].resolved && pending[i] != held) begin
          if (pending[i].tentative) begin
            // composed when its done pulse confirms it
          end else begin
            compose(pending[i]);
          end
          pending[i].resolved = 1;
        end
      end
    endfunction

    // Round-done pulses: 1 expected, 0 not, 2 either way
    function int done_expected(longint now);
      if (now >= reset_cycle && now < reset_cycle + RESET_CYCLES) return 2;
      foreach (pending[i]) begin
        if (pending[i] != held && pending[i].resolved && pending[i].done_cycle == now)
          return pending[i].tentative ? 2 : 1;
      end
      return 0;
    endfunction

    // Retires the round whose pulse came; returns it, or null
    function round_record round_done(longint now, bit seen);
      round_record round;
      if (pending.size() == 0) return null;
      round = pending[0];
      if (round == held || !round.resolved || round.done_cycle != now) return null;
      void'(pending.pop_front());
      if (round.tentative && !seen) begin
        round.done_cycle = round.close_cycle;
        next_round--;
        foreach (pending[i]) begin
          pending[i].number--;
          pending[i].bank_slot = pending[i].number % ROUND_SLOTS;
        end
        return null;
      end
      if (round.tentative) compose(round);
      done_count++;
      done_cycles.push_back(now);
      if (done_cycles.size() > 16) begin
        void'(done_cycles.pop_front());
        done_base++;
      end
      round_slot_out = round.bank_slot;
      return round;
    endfunction

    function int count_at(longint now);
      int count;
      count = done_base;
      foreach (done_cycles[i]) if (done_cycles[i] <= now) count++;
      return count & 16'hFFFF;
    endfunction

    // Busy as STATUS shows it: 1, 0, or 2 where the edges of an interval blur it
    function int busy_at(longint now);
      int result;
      result = 0;
      if (now >= reset_cycle - 2 && now < reset_cycle + 2 * RESET_CYCLES) return 2;
      foreach (history[i]) begin
        if (now >= history[i].close_cycle - 1 && now <= history[i].done_cycle + 3) begin
          if (history[i].tentative || now < history[i].close_cycle + 3 || now > history[i].done_cycle - 1) result = 2;
          else return 1;
        end
      end
      if (held != null && now >= held.close_cycle - 1) return (now >= held.close_cycle + 3) ? 1 : 2;
      return result;
    endfunction

    // A decoder read of this slot issued now may see a round in progress
    function bit slot_unstable(int bank_slot, longint now);
      foreach (history[i]) begin
        if (history[i].bank_slot == bank_slot && now >= history[i].close_cycle - 1 &&
            now <= history[i].done_cycle + 1) return 1;
      end
      return 0;
    endfunction

    // Core reset: every round not yet done is lost, and its slot with it
    function void core_reset(longint now);
      foreach (pending[i]) forget_slot(pending[i].bank_slot);
      foreach (history[i]) begin
        if (history[i].done_cycle >= now - 1) forget_slot(history[i].bank_slot);
      end
      history.delete();
      clear_core(now);
      clear_holding();
      reset_cycle = now;
    endfunction

    function void apb_reset();
      clear_holding();
    endfunction

    // Mark a round whose place in the sequence the bench cannot fix in advance
    function void make_tentative(round_record round);
      round.tentative = 1;
    endfunction

  endclass

endpackage
