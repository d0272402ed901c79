// Self-checking top-level testbench of Ermine-SWC
`timescale 1ns/1ps

module ermine_swc_tb;

  import ermine_ref::*;

  // Clocks

  real clk_period = 0.888;
  real pclk_period = 10.0;
  real pclk_phase = 3.217;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
  end

  realtime clk_edge_last = 0.0;
  realtime clk_edge_next = 0.0;
  realtime pclk_edge_last = 0.0;
  realtime pclk_edge_next = 0.0;

  always begin
    clk_edge_next = $realtime + clk_period / 2.0;
    #(clk_period / 2.0);
    clk_edge_last = $realtime;
    clk = ~clk;
  end

  initial begin
    pclk_edge_next = pclk_phase;
    #(pclk_phase);
    forever begin
      pclk_edge_last = $realtime;
      pclk = ~pclk;
      pclk_edge_next = $realtime + pclk_period / 2.0;
      #(pclk_period / 2.0);
    end
  end

  function automatic bit near(realtime a, realtime b);
    return (a - b < 0.002) && (b - a < 0.002);
  endfunction

  function automatic bit on_clock_edge();
    return near($realtime, clk_edge_last) || near($realtime, clk_edge_next) ||
           near($realtime, pclk_edge_last) || near($realtime, pclk_edge_next);
  endfunction

  // Device under test

  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic [7:0]             ro_valid = '0;
  logic [63:0]            ro_llr = '0;
  logic [39:0]            ro_index = '0;
  logic                   ro_close = 1'b0;
  logic                   dec_ren = 1'b0;
  logic [6:0]             dec_raddr = '0;
  logic [64*LANES-1:0]    dec_rdata;
  logic                   dec_round_done;
  logic [1:0]             dec_round_slot;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [15:0]            paddr = '0;
  logic [31:0]            pwdata = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  wire                    scan_en = 1'b0;
  wire  [11:0]            scan_in = '0;
  logic [11:0]            scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Failures

  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0t ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  ermine_model model = new();

  always @(posedge clk) cycle <= cycle + 1;

  // Readout stimulus settings

  typedef struct {
    longint at;
    int lane;
    logic [7:0] llr;
    int index;
  } measurement_t;

  int traffic_percent = 0;
  int extreme_percent = 10;
  int magnitude_limit = 72;
  logic [31:0] index_allowed[RO_LANES];
  measurement_t forced[$];
  bit close_at[longint];
  longint close_every = 0;
  longint close_next = 0;
  bit tentative_close = 1'b0;
  longint quiet_first = 0;
  longint quiet_last = -1;
  bit idle_noise = 1'b0;

  // Decoder read settings

  int read_percent = 0;
  bit reads_blocked = 1'b0;
  longint reads_resume = 0;
  int read_queue[$];

  typedef struct {
    longint due;
    int address;
    bit defined;
    logic [64*LANES-1:0] data;
    logic [64*LANES-1:0] mask;
  } read_t;

  read_t reads_due[$];
  logic [64*LANES-1:0] rdata_last = '0;
  longint rdata_free_until = 0;
  bit checks_on = 1'b0;

  // Observed rounds and figures

  int dones_seen = 0;
  longint done_last = -1;
  bit measure_figures = 1'b0;
  int figure_round_cycles = 0;
  int figure_latency = 0;
  int steady_rounds = 0;
  longint reads_checked = 0;
  longint bytes_checked = 0;
  int rounds_checked = 0;

  function automatic logic [7:0] random_llr();
    int value;
    if ($urandom_range(99) < extreme_percent) begin
      case ($urandom_range(5))
        0: return 8'h80;
        1: return 8'h7F;
        2: return 8'h00;
        3: return 8'd63;
        4: return 8'hC1;
        default: return 8'd64;
      endcase
    end
    value = $urandom_range(magnitude_limit);
    if ($urandom_range(1)) value = -value;
    if (value < -128) value = -128;
    if (value > 127) value = 127;
    return value[7:0];
  endfunction

  function automatic int random_index(int lane);
    int index;
    for (int tries = 0; tries < 64; tries++) begin
      index = $urandom_range(31);
      if (index_allowed[lane][index]) return index;
    end
    for (index = 0; index < 32; index++) if (index_allowed[lane][index]) return index;
    return -1;
  endfunction

  // Expected decoder word for a read issued now
  function automatic read_t expect_read(int address, longint now);
    read_t read;
    read.due = now + READ_LATENCY;
    read.address = address;
    read.defined = !model.slot_unstable(address / ROUND_WORDS, now);
    for (int lane = 0; lane < LANES; lane++) begin
      read.data[64*lane +: 64] = model.bank_word[lane][address];
      read.mask[64*lane +: 64] = read.defined ? model.bank_known[lane][address] : 64'h0;
    end
    return read;
  endfunction

  // Output checks of one clk cycle, sampled mid-cycle

  function automatic void check_core_outputs(longint now);
    int expected_done;
    round_record round;
    read_t read;
    logic [64*LANES-1:0] difference;

    // Round done and its slot
    expected_done = model.done_expected(now);
    if (expected_done == 1 && dec_round_done !== 1'b1)
      fail($sformatf("dec_round_done missing for round %0d", model.pending[0].number));
    if (expected_done == 0 && dec_round_done !== 1'b0)
      fail($sformatf("dec_round_done unexpected (%b)", dec_round_done));
    round = null;
    if (expected_done != 0) round = model.round_done(now, dec_round_done === 1'b1);
    if (dec_round_done === 1'b1) begin
      dones_seen++;
      if (measure_figures && done_last >= 0 && now - done_last > figure_round_cycles)
        figure_round_cycles = int'(now - done_last);
      done_last = now;
    end
    if (round != null) begin
      rounds_checked++;
      if (measure_figures && !round.contended && round.last_measurement > 0) begin
        if (now - round.last_measurement > figure_latency) figure_latency = int'(now - round.last_measurement);
        steady_rounds++;
      end
      for (int word = 0; word < ROUND_WORDS; word++) read_queue.push_back(round.bank_slot * ROUND_WORDS + word);
    end
    if (!(now >= model.reset_cycle && now < model.reset_cycle + RESET_CYCLES) && dec_round_slot !== model.round_slot_out[1:0])
      fail($sformatf("dec_round_slot %0d, expected %0d", dec_round_slot, model.round_slot_out));

    // Read data arrives three cycles after the read and holds until the next
    if (now <= rdata_free_until) begin
      while (reads_due.size() > 0 && reads_due[0].due <= now) void'(reads_due.pop_front());
      return;
    end
    if (reads_due.size() > 0 && reads_due[0].due == now) begin
      read = reads_due.pop_front();
      difference = (dec_rdata ^ read.data) & read.mask;
      if (difference !== '0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (difference[64*lane +: 64] !== 64'h0)
            fail($sformatf("dec_rdata word %0d lane %0d: %h, expected %h (known %h)", read.address, lane,
                           dec_rdata[64*lane +: 64], read.data[64*lane +: 64], read.mask[64*lane +: 64]));
        end
      end
      reads_checked++;
      for (int b = 0; b < 8 * LANES; b++) if (read.mask[8*b] === 1'b1) bytes_checked++;
      rdata_last = dec_rdata;
    end else if (dec_rdata !== rdata_last) begin
      fail("dec_rdata changed without a read");
      rdata_last = dec_rdata;
    end
  endfunction

  // Readout and decoder stimulus of one clk cycle

  function automatic void drive_core_inputs(longint now);
    logic [7:0] valid;
    logic [63:0] llr;
    logic [39:0] index;
    bit close;
    int index_value;
    int address;

    valid = '0;
    llr = '0;
    index = '0;
    close = 1'b0;

    if (close_every > 0 && now == close_next) begin
      close = 1'b1;
      close_next = now + close_every;
    end
    if (close_at.exists(now)) begin
      close = 1'b1;
      close_at.delete(now);
    end

    // Random readout, in every lane on a close
    if (traffic_percent > 0 && !(now >= quiet_first && now <= quiet_last)) begin
      for (int lane = 0; lane < RO_LANES; lane++) begin
        index_value = random_index(lane);
        if (index_value >= 0 && (close || $urandom_range(99) < traffic_percent)) begin
          valid[lane] = 1'b1;
          llr[8*lane +: 8] = random_llr();
          index[5*lane +: 5] = index_value[4:0];
        end
      end
    end
    if (forced.size() > 0) for (int i = forced.size() - 1; i >= 0; i--) begin
      if (forced[i].at == now) begin
        valid[forced[i].lane] = 1'b1;
        llr[8*forced[i].lane +: 8] = forced[i].llr;
        index[5*forced[i].lane +: 5] = forced[i].index[4:0];
        forced.delete(i);
      end
    end

    // Lanes without a measurement carry random llr and index, which must be ignored
    if (idle_noise) begin
      for (int lane = 0; lane < RO_LANES; lane++) begin
        if (!valid[lane]) begin
          llr[8*lane +: 8] = 8'($urandom);
          index[5*lane +: 5] = 5'($urandom);
        end
      end
    end

    ro_valid <= valid;
    ro_llr <= llr;
    ro_index <= index;
    ro_close <= close;
    model.readout(now, valid, llr, index, close);
    if (close && tentative_close && model.pending.size() > 0 && model.pending[$].close_cycle == now) begin
      model.make_tentative(model.pending[$]);
      tentative_close = 1'b0;
    end
    model.tick(now);

    // Decoder reads: sweeps of finished rounds first, random words otherwise
    if (reads_blocked || now < reads_resume) begin
      dec_ren <= (rst_n == 1'b0) ? 1'($urandom_range(1)) : 1'b0;
      dec_raddr <= 7'($urandom_range(127));
    end else if (read_queue.size() > 0 || $urandom_range(99) < read_percent) begin
      address = (read_queue.size() > 0) ? read_queue.pop_front() : $urandom_range(BANK_WORDS - 1);
      dec_ren <= 1'b1;
      dec_raddr <= address[6:0];
      reads_due.push_back(expect_read(address, now));
    end else begin
      dec_ren <= 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    if (checks_on) check_core_outputs(cycle);
    drive_core_inputs(cycle);
  end

  // APB master

  typedef struct {
    bit error;
    bit aborted;
    logic [31:0] data;
    int waits;
    longint start_cycle;
    longint end_cycle;
  } apb_result_t;

  realtime apb_free_at = 0;
  int apb_transfers = 0;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output apb_result_t result);
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.data = '0;
    result.waits = 0;
    result.start_cycle = cycle;
    result.end_cycle = cycle;

    // Setup phase, straight after the previous transfer where possible
    if ($realtime != apb_free_at) @(negedge pclk);
    while (presetn !== 1'b1) @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'($urandom);
    result.start_cycle = cycle;

    // Access phase until pready
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      psel <= 1'b0;
      result.aborted = 1'b1;
      return;
    end
    penable <= 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        psel <= 1'b0;
        penable <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
      result.waits++;
      if (result.waits > 400) begin
        fail($sformatf("APB transfer to %h never answered", address));
        psel <= 1'b0;
        penable <= 1'b0;
        result.aborted = 1'b1;
        return;
      end
    end
    result.error = pslverr;
    result.data = prdata;
    if (pslverr === 1'bx || ^prdata === 1'bx) fail($sformatf("APB answer from %h is unknown", address));
    if ((write || pslverr) && prdata !== 32'h0) fail($sformatf("prdata %h on a write or error at %h", prdata, address));

    // The transfer ends at the next rising edge
    @(posedge pclk);
    result.end_cycle = cycle;
    apb_transfers++;
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output apb_result_t result);
    apb_transfer(1'b1, address, data, result);
  endtask

  task automatic apb_read(input logic [15:0] address, output apb_result_t result);
    apb_transfer(1'b0, address, 32'h0, result);
  endtask

  task automatic expect_okay(input apb_result_t result, input string what);
    if (result.aborted) fail({what, ": transfer aborted"});
    else if (result.error) fail({what, ": PSLVERR"});
  endtask

  // Address errors answer within two wait states and change nothing
  task automatic expect_refused(input bit write, input logic [15:0] address, input bit fast, input string what);
    apb_result_t result;
    apb_transfer(write, address, 32'($urandom), result);
    if (!result.error) fail($sformatf("%s at %h: no PSLVERR", what, address));
    if (fast && result.waits > 2) fail($sformatf("%s at %h: %0d wait states", what, address, result.waits));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_write(address, data, result);
    expect_okay(result, $sformatf("write %h", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_read(address, result);
    expect_okay(result, $sformatf("read %h", address));
    data = result.data;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  // STATUS against the model over the cycles the transfer spans
  task automatic check_status(input apb_result_t result);
    int busy_start;
    int busy_end;
    int count_low;
    int count_high;
    int count;
    bit busy_steady;
    if (result.aborted || result.error) return;
    if (result.data[15:3] !== '0) fail($sformatf("STATUS unused bits set: %h", result.data));
    busy_start = model.busy_at(result.start_cycle);
    busy_end = model.busy_at(result.end_cycle);
    busy_steady = (busy_start != 2 && busy_start == busy_end);
    for (longint c = result.start_cycle; c <= result.end_cycle && busy_steady; c += 4)
      if (model.busy_at(c) != busy_start) busy_steady = 0;
    if (busy_steady && result.data[0] !== busy_start[0])
      fail($sformatf("STATUS.busy %b, expected %0d", result.data[0], busy_start));
    if (model.overrun_must && model.overrun_must_since + 6 < result.start_cycle && result.data[1] !== 1'b1)
      fail("STATUS.overrun not set");
    if (!model.overrun_may && result.data[1] !== 1'b0) fail("STATUS.overrun set without cause");
    count_low = model.count_at(result.start_cycle - 1);
    count_high = model.count_at(result.end_cycle);
    count = int'(result.data[31:16]);
    if (result.start_cycle > model.reset_cycle + 2 * RESET_CYCLES && !(count >= count_low && count <= count_high))
      fail($sformatf("STATUS.round_count %0d, expected %0d to %0d", count, count_low, count_high));
  endtask

  task automatic read_status(output logic [31:0] data);
    apb_result_t result;
    apb_read(ADDR_STATUS, result);
    expect_okay(result, "STATUS read");
    check_status(result);
    data = result.data;
  endtask

  // Map window

  task automatic write_entry(input int lane, input int entry, input logic [63:0] value);
    apb_result_t result;
    apb_write(map_address(lane, entry, 1'b0), value[31:0], result);
    expect_okay(result, $sformatf("map low write lane %0d entry %0d", lane, entry));
    if (!result.error && !result.aborted) begin
      model.map_write_low(lane, entry, value[31:0]);
      model.map_access_accepted();
    end
    apb_write(map_address(lane, entry, 1'b1), value[63:32], result);
    expect_okay(result, $sformatf("map high write lane %0d entry %0d", lane, entry));
    if (!result.error && !result.aborted) begin
      if (!model.map_write_high(lane, entry, value[63:32])) fail("model refused a high half the bench sent");
      model.map_access_accepted();
    end
  endtask

  task automatic read_entry(input int lane, input int entry, output logic [63:0] value, output bit okay);
    apb_result_t result;
    okay = 1'b1;
    for (int half = 0; half < 2; half++) begin
      apb_read(map_address(lane, entry, half[0]), result);
      if (result.error || result.aborted) okay = 1'b0;
      else model.map_access_accepted();
      value[32*half +: 32] = result.data;
    end
  endtask

  task automatic check_entry(input int lane, input int entry);
    logic [63:0] value;
    bit okay;
    read_entry(lane, entry, value, okay);
    if (!okay) fail($sformatf("map read lane %0d entry %0d refused", lane, entry));
    else if (!model.map_known[lane][entry]) fail("bench checks an unknown entry");
    else if (value !== model.map_entry[lane][entry])
      fail($sformatf("map lane %0d entry %0d reads %h, expected %h", lane, entry, value, model.map_entry[lane][entry]));
  endtask

  // After a transfer that may or may not have committed, the entry must hold
  // one of the two values; the readback tells the model which.
  task automatic resolve_entry(input int lane, input int entry, input logic [63:0] old_value, input logic [63:0] new_value,
                               input string what);
    logic [63:0] value;
    bit okay;
    read_entry(lane, entry, value, okay);
    if (!okay) fail({what, ": readback refused"});
    else if (value !== old_value && value !== new_value)
      fail($sformatf("%s: entry reads %h, neither %h nor %h", what, value, old_value, new_value));
    else model.set_entry(lane, entry, value);
  endtask

  // Map contents

  logic [63:0] plan[LANES][ENTRIES];

  function automatic logic [63:0] random_entry(int valid_percent, int prior_style);
    int prior_a;
    int prior_b;
    case (prior_style)
      0: begin prior_a = $urandom_range(40); prior_b = $urandom_range(40); end
      1: begin prior_a = ($urandom_range(1) != 0) ? 255 : 0; prior_b = ($urandom_range(1) != 0) ? 255 : 0; end
      default: begin prior_a = $urandom_range(255); prior_b = $urandom_range(255); end
    endcase
    return make_entry($urandom_range(255), $urandom_range(255), prior_a, prior_b, $urandom_range(255),
                      $urandom_range(99) < valid_percent, 23'($urandom));
  endfunction

  // Most entries valid, edges a permutation with a few repeats
  function automatic void plan_random(int lane, int valid_percent);
    int order[ENTRIES];
    int pick;
    int swap;
    for (int k = 0; k < ENTRIES; k++) order[k] = k;
    for (int k = ENTRIES - 1; k > 0; k--) begin
      pick = $urandom_range(k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      plan[lane][k] = random_entry(valid_percent, $urandom_range(2));
      if ($urandom_range(15) == 0) plan[lane][k][39:32] = 8'($urandom_range(255));
      else plan[lane][k][39:32] = 8'(order[k]);
    end
  endfunction

  task automatic load_plan(input int first_lane, input int last_lane, input int first_entry, input int last_entry);
    for (int lane = first_lane; lane <= last_lane; lane++)
      for (int entry = first_entry; entry <= last_entry; entry++)
        write_entry(lane, entry, plan[lane][entry]);
  endtask

  // Control

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    wait_cycle(cycle + count);
  endtask

  task automatic set_enable(input bit value);
    apb_result_t result;
    if (!value) model.disable_start();
    apb_write(ADDR_CTRL, {31'h0, value}, result);
    expect_okay(result, "CTRL write");
    if (value && !result.error) model.enable_end();
  endtask

  task automatic set_scale(input int value);
    apb_result_t result;
    model.scale_write_start(value);
    apb_write(ADDR_SCALE, 32'(value), result);
    expect_okay(result, "SCALE write");
    model.scale_write_end(!result.error && !result.aborted);
  endtask

  task automatic wait_primed();
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      read_status(status);
      if (status[2] === 1'b1) begin
        model.primed = 1'b1;
        return;
      end
    end
    fail("STATUS.primed never set after enable");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_status(status);
      if (status[0] === 1'b0) return;
    end
    fail("STATUS.busy never cleared");
  endtask

  // Enable, prime and give the first close, which only starts collection
  task automatic start_collection();
    set_enable(1'b1);
    wait_primed();
    close_at[cycle + 4] = 1'b1;
    wait_cycles(6);
    if (!model.collecting) fail("bench: first close not taken by the model");
  endtask

  // Back-to-back closes from the next cycle on
  task automatic run_closes(input longint period);
    close_next = cycle + 2;
    close_every = period;
  endtask

  task automatic stop_closes();
    close_every = 0;
  endtask

  // Wait for round-done pulses, with STATUS reads going on meanwhile
  task automatic wait_dones(input int count, input bit status_traffic);
    int target;
    logic [31:0] status;
    longint limit;
    target = dones_seen + count;
    limit = cycle + longint'(count + 2) * 600 + 2000;
    while (dones_seen < target && cycle < limit) begin
      if (status_traffic) begin
        read_status(status);
        repeat ($urandom_range(3)) @(negedge pclk);
      end else begin
        @(negedge clk);
      end
    end
    if (dones_seen < target) fail($sformatf("waited for %0d round-done pulses, saw %0d", count, count - (target - dones_seen)));
  endtask

  // Wait until every pending round is done and its sweep has been read
  task automatic drain_rounds();
    longint limit;
    stop_closes();
    limit = cycle + 1200;
    while ((model.pending.size() > 0 || read_queue.size() > 0 || reads_due.size() > 0) && cycle < limit) @(negedge clk);
    if (model.pending.size() > 0) fail("rounds still pending after drain");
    wait_cycles(8);
  endtask

  // Resets

  task automatic core_reset_fall();
    rst_n = 1'b0;
    model.core_reset(cycle);
    reads_due.delete();
    read_queue.delete();
    rdata_free_until = cycle + RESET_CYCLES - 1;
    rdata_last = '0;
    reads_blocked = 1'b1;
    close_every = 0;
    close_at.delete();
    forced.delete();
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    reads_blocked = 1'b0;
    reads_resume = cycle + 6;
  endtask

  task automatic apb_reset_fall();
    presetn = 1'b0;
    model.apb_reset();
  endtask

  task automatic apb_reset_rise();
    presetn = 1'b1;
  endtask

  // The minimum reset, 60 ns, of one domain or both
  int resets_started = 0;
  int resets_done = 0;

  // Edges are kept off clock edges, where the order of events would decide
  // which cycle the synchronizer catches them in.
  task automatic pulse_reset(input bit core, input bit apb);
    while (on_clock_edge()) #0.003;
    resets_started++;
    if (core) core_reset_fall();
    if (apb) apb_reset_fall();
    #60.0;
    while (on_clock_edge()) #0.003;
    if (core) core_reset_rise();
    if (apb) apb_reset_rise();
    resets_done++;
  endtask

  // APB outputs stay 0 while presetn holds the slave
  initial begin
    forever begin
      @(negedge presetn);
      repeat (3) @(posedge pclk);
      while (presetn === 1'b0) begin
        @(negedge pclk);
        if (presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0))
          fail($sformatf("APB outputs during presetn: pready %b pslverr %b prdata %h", pready, pslverr, prdata));
      end
    end
  end

  // Power-up: both resets from time 0, outputs judged once they have acted
  task automatic power_up();
    for (int lane = 0; lane < RO_LANES; lane++) index_allowed[lane] = 32'hFFFF_FFFF;
    rst_n = 1'b0;
    presetn = 1'b0;
    model.core_reset(0);
    reads_blocked = 1'b1;
    rdata_free_until = 6;
    #100.0;
    @(negedge clk);
    checks_on = 1'b1;
    #(1.3);
    rst_n = 1'b1;
    #(2.9);
    presetn = 1'b1;
    reads_blocked = 1'b0;
    reads_resume = cycle + 6;
    repeat (4) @(negedge pclk);
    reg_expect(ADDR_PARAM, 32'(LANES), "PARAM against the lane count the bench is built for");
  endtask

  // Register checks after any reset of the core
  task automatic expect_core_reset_values();
    logic [31:0] status;
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_expect(ADDR_SCALE, 32'h0, "SCALE after reset");
    read_status(status);
    if (status !== 32'h0) fail($sformatf("STATUS after reset %h", status));
  endtask

  // Tests

  // Sustained rounds every 256 cycles with random readout, STATUS reads and
  // decoder reads in every cycle; the round figures come from this run.
  task automatic test_workload();
    logic [31:0] status;
    int rounds;
    rounds = 12;
    for (int lane = 0; lane < LANES; lane++) plan_random(lane, 88);
    load_lanes('1);
    set_scale(3);
    traffic_percent = 70;
    read_percent = 100;
    start_collection();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_closes(ROUND_CYCLES);
    wait_dones(2, 1'b1);
    measure_figures = 1'b1;
    wait_dones(rounds - 2, 1'b1);
    measure_figures = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    drain_rounds();
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
    read_status(status);
    if (status[31:16] !== 16'(model.done_count)) fail($sformatf("round_count %0d after %0d rounds", status[31:16], model.done_count));
    if (steady_rounds < rounds - 3) fail($sformatf("only %0d steady rounds measured", steady_rounds));
    $display("FIGURE round_cycles %0d", figure_round_cycles);
    $display("FIGURE round_latency_cycles %0d", figure_latency);
  endtask

  // Registers, address errors and the holding register of the map window
  task automatic test_registers();
    apb_result_t result;
    logic [31:0] status;
    logic [63:0] value;
    logic [63:0] kept;
    logic [15:0] refused[$];

    // Reset values and read-only registers
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    reg_expect(ADDR_SCALE, 32'h0, "SCALE reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_SATURATION, 32'h0, "SATURATION reset value");
    reg_expect(ADDR_PARAM, 32'(LANES), "PARAM");
    reg_write(ADDR_SATURATION, 32'hFFFF_FFFF);
    reg_write(ADDR_PARAM, 32'hFFFF_FFFF);
    reg_expect(ADDR_SATURATION, 32'h0, "SATURATION after a write");
    reg_expect(ADDR_PARAM, 32'(LANES), "PARAM after a write");

    // CTRL and SCALE keep only their own bits
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL with enable 0 and the other bits set");
    for (int scale = 0; scale < 8; scale++) begin
      reg_write(ADDR_SCALE, {29'($urandom), scale[2:0]});
      reg_expect(ADDR_SCALE, 32'(scale), "SCALE");
    end
    set_enable(1'b1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL enable");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL with every bit written");
    wait_primed();

    // Map accesses while enabled are refused and leave primed alone
    expect_refused(1'b0, map_address(0, 9, 1'b0), 1'b0, "map read while enabled");
    expect_refused(1'b1, map_address(0, 9, 1'b0), 1'b0, "map low write while enabled");
    expect_refused(1'b1, map_address(0, 9, 1'b1), 1'b0, "map high write while enabled");
    read_status(status);
    if (status[2] !== 1'b1) fail("refused map access cleared primed");
    set_enable(1'b0);
    read_status(status);
    if (status[2] !== 1'b1) fail("disable cleared primed");

    // Writes to read-only bits of STATUS change nothing
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_status(status);
    if (status !== 32'h4) fail($sformatf("STATUS after writing ones %h", status));

    // Address errors answer within two wait states, with no effect anywhere
    reg_write(ADDR_SCALE, 32'd5);
    refused = '{16'h8001, 16'h8002, 16'h8003, 16'h8005, 16'h800A, 16'h800F, 16'h8011, 16'h0001, 16'h0006, 16'h7FFF,
                16'h8014, 16'h8018, 16'h801C, 16'h8020, 16'h8040, 16'h8100, 16'h9000, 16'hC000, 16'hFFFC, 16'h8804};
    for (int lane = LANES; lane < 16; lane++) begin
      refused.push_back(map_address(lane, $urandom_range(255), 1'b0));
      refused.push_back(map_address(lane, $urandom_range(255), 1'b1));
    end
    foreach (refused[i]) begin
      expect_refused(1'b0, refused[i], 1'b1, "read of a refused address");
      expect_refused(1'b1, refused[i], 1'b1, "write to a refused address");
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after refused writes");
    reg_expect(ADDR_SCALE, 32'd5, "SCALE after refused writes");
    read_status(status);
    if (status !== 32'h4) fail($sformatf("STATUS after refused writes %h", status));

    // An accepted map access clears primed
    write_entry(0, 3, random_entry(100, 2));
    read_status(status);
    if (status[2] !== 1'b0) fail("map write left primed set");
    check_entry(0, 3);

    // High half with nothing held, to another entry, to another lane
    for (int entry = 4; entry < 8; entry++) write_entry(0, entry, random_entry(50, 2));
    write_entry(1, 4, random_entry(50, 2));
    expect_refused(1'b1, map_address(0, 6, 1'b1), 1'b0, "high half with nothing held");
    value = random_entry(100, 2);
    apb_write(map_address(0, 4, 1'b0), value[31:0], result);
    expect_okay(result, "low half");
    model.map_write_low(0, 4, value[31:0]);
    expect_refused(1'b1, map_address(0, 5, 1'b1), 1'b0, "high half to another entry");
    expect_refused(1'b1, map_address(1, 4, 1'b1), 1'b0, "high half to another lane");
    expect_refused(1'b1, map_address(LANES, 4, 1'b1), 1'b1, "high half to a lane beyond LANES");
    check_entry(0, 5);
    check_entry(1, 4);

    // The held half survives refused writes and reads of other entries
    apb_write(map_address(0, 4, 1'b1), value[63:32], result);
    expect_okay(result, "high half after refused ones");
    if (!model.map_write_high(0, 4, value[63:32])) fail("model refused the high half");
    check_entry(0, 4);
    expect_refused(1'b1, map_address(0, 4, 1'b1), 1'b0, "second high half after a commit");
    check_entry(0, 4);

    // A later low half replaces the held one
    kept = random_entry(100, 2);
    value = random_entry(100, 2);
    apb_write(map_address(0, 6, 1'b0), kept[31:0], result);
    expect_okay(result, "low half");
    apb_write(map_address(0, 6, 1'b0), value[31:0], result);
    expect_okay(result, "second low half");
    model.map_write_low(0, 6, value[31:0]);
    check_entry(0, 7);
    apb_write(map_address(0, 6, 1'b1), value[63:32], result);
    expect_okay(result, "high half after two low halves");
    void'(model.map_write_high(0, 6, value[63:32]));
    check_entry(0, 6);

    // Low half to one lane, high half to another lane's same entry
    value = random_entry(100, 2);
    apb_write(map_address(2, 7, 1'b0), value[31:0], result);
    expect_okay(result, "low half");
    model.map_write_low(2, 7, value[31:0]);
    expect_refused(1'b1, map_address(3, 7, 1'b1), 1'b0, "high half to the held entry of another lane");
    apb_write(map_address(2, 7, 1'b1), value[63:32], result);
    expect_okay(result, "high half");
    void'(model.map_write_high(2, 7, value[63:32]));
    check_entry(2, 7);

    // Every lane and the last entry, reserved bits included
    for (int lane = 0; lane < LANES; lane++) begin
      write_entry(lane, 255, random_entry(100, 2) | {23'h7F_FFFF, 41'h0});
      write_entry(lane, 128 + lane, random_entry(100, 2));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_entry(lane, 255);
      check_entry(lane, 128 + lane);
    end

    // A low half held across an enable is refused in between and committed later
    value = random_entry(100, 2);
    apb_write(map_address(5, 200, 1'b0), value[31:0], result);
    expect_okay(result, "low half before enable");
    model.map_write_low(5, 200, value[31:0]);
    set_enable(1'b1);
    expect_refused(1'b1, map_address(5, 201, 1'b0), 1'b0, "low half while enabled");
    expect_refused(1'b1, map_address(5, 200, 1'b1), 1'b0, "high half while enabled");
    set_enable(1'b0);
    apb_write(map_address(5, 200, 1'b1), value[63:32], result);
    expect_okay(result, "high half after disable");
    void'(model.map_write_high(5, 200, value[63:32]));
    check_entry(5, 200);
    reg_expect(ADDR_SCALE, 32'd5, "SCALE at the end");
  endtask

  // Maps are loaded with a fast pclk to save simulation time; every check runs at 10 ns.
  // The power run loads at 10 ns too (+load_pclk_ns=10), so that no clock runs faster than signed off.
  real load_pclk = 1.3;

  task automatic set_pclk(input real period);
    @(negedge pclk);
    pclk_period = period;
    apb_free_at = -1.0;
  endtask

  task automatic load_lanes(input logic [LANES-1:0] lanes);
    real kept;
    kept = pclk_period;
    set_pclk(load_pclk);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) load_plan(lane, lane, 0, ENTRIES - 1);
    set_pclk(kept);
  endtask

  // Wait for the next swap and return at least one cycle after it
  task automatic wait_swap();
    longint seen;
    seen = model.last_swap;
    while (model.last_swap == seen) @(negedge clk);
    wait_cycle(model.last_swap + 1);
  endtask

  // Corner values: priors 0 and 255, duplicate edges, invalid entries, slots
  // never written, llr extremes, every scale, and an all-invalid lane.
  task automatic test_values();
    int scales[$];
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) plan_random(lane, 100);
    for (int k = 0; k < ENTRIES; k++) begin
      plan[0][k] = random_entry(100, 1) & ~64'hFF_0000_0000 | (plan[0][k] & 64'hFF_0000_0000);
      plan[1][k] = random_entry(95, $urandom_range(2)) & ~64'hFF_0000_0000 | {24'h0, 8'($urandom_range(15)), 32'h0};
      plan[2][k][40] = ($urandom_range(1) != 0);
      if ($urandom_range(1)) plan[3][k][7:0] = 8'(32 * $urandom_range(7) + 31);
      if ($urandom_range(3) == 0) plan[3][k][15:8] = 8'(208 + $urandom_range(15));
      plan[4][k][15:8] = plan[4][k][7:0];
      plan[5][k][23:16] = 8'($urandom_range(12));
      plan[5][k][31:24] = 8'($urandom_range(12));
    end
    load_lanes('1);
    idle_noise = 1'b1;

    // Index 31 is never written in any lane, and lane 6 writes only 0 to 15
    for (int lane = 0; lane < RO_LANES; lane++) index_allowed[lane] = 32'h7FFF_FFFF;
    index_allowed[6] = 32'h0000_FFFF;
    extreme_percent = 30;
    magnitude_limit = 90;
    traffic_percent = 60;
    read_percent = 20;

    // A new scale for every round, written just after the previous swap
    scales = '{1, 2, 3, 4, 5, 6, 7, 7, 6, 0, 3};
    set_scale(0);
    start_collection();
    run_closes(ROUND_CYCLES);
    foreach (scales[i]) begin
      wait_swap();
      set_scale(scales[i]);
    end
    wait_swap();
    drain_rounds();
    set_enable(1'b0);
    wait_idle();

    // The last lane all invalid: its bank keeps the earlier weights
    for (int k = 0; k < ENTRIES; k++) plan[LANES - 1][k][40] = 1'b0;
    for (int k = 0; k < 3; k++) plan[4][k] = random_entry(100, 0);
    load_lanes(LANES'(1) << (LANES - 1));
    load_plan(4, 4, 0, 2);
    set_scale(4);
    start_collection();
    run_closes(ROUND_CYCLES);
    wait_dones(5, 1'b1);
    drain_rounds();
    set_enable(1'b0);
    wait_idle();
    read_status(status);
    if (status[31:16] !== 16'(model.done_count)) fail("round_count at the end");
  endtask

  // Map entries that read one measurement slot twice, for direct checks
  task automatic plan_slot_watch(input int lane, input int first, input int slots[$]);
    foreach (slots[i]) plan[lane][first + i] = make_entry(slots[i], slots[i], 255, 255, first + i, 1'b1, 23'($urandom));
  endtask

  function automatic logic [7:0] signed_llr(int magnitude_value);
    int value;
    value = ($urandom_range(1) != 0) ? -magnitude_value : magnitude_value;
    return value[7:0];
  endfunction

  // Close-cycle measurements in every readout lane, and measurements in the
  // cycles around the close, with the round boundary checked by weight.
  task automatic close_edge_round(input longint close_cycle);
    for (int lane = 0; lane < RO_LANES; lane++) begin
      forced.push_back('{close_cycle - 1, lane, signed_llr(8 + $urandom_range(55)), 7});
      forced.push_back('{close_cycle, lane, signed_llr(8 + $urandom_range(55)), (lane % 2) ? 7 : 5});
      forced.push_back('{close_cycle + 1, lane, signed_llr(8 + $urandom_range(55)), (lane % 2) ? 5 : 6});
    end
    close_at[close_cycle] = 1'b1;
  endtask

  // First rounds after a map load, a reload, a readback and an enable with a
  // close straight after it; close-cycle measurements in every lane.
  task automatic test_rounds();
    int watched[$];
    longint close_cycle;
    longint start;
    int rounds_seen;
    int rounds_missing;
    int count;
    bit certain_first;
    bit certain_discard;
    apb_result_t result;

    for (int lane = 0; lane < LANES; lane++) plan_random(lane, 90);
    for (int lane = 0; lane < RO_LANES; lane++) for (int index = 4; index < 9; index++) watched.push_back(slot_of(lane, index));
    plan_slot_watch(0, 8, watched);
    plan_slot_watch(2, 100, watched);
    load_lanes(LANES'('h05));
    idle_noise = 1'b1;
    set_scale(3);
    read_percent = 30;

    // First round after the load, then close-cycle rounds on a quiet readout
    start_collection();
    close_at[cycle + 20] = 1'b1;
    wait_dones(1, 1'b0);
    close_cycle = cycle + 40;
    for (int i = 0; i < 4; i++) close_edge_round(close_cycle + i * ROUND_CYCLES);
    wait_dones(4, 1'b1);

    // The same with random readout in every other lane and cycle
    traffic_percent = 50;
    close_cycle = cycle + 40;
    for (int i = 0; i < 4; i++) close_edge_round(close_cycle + i * ROUND_CYCLES);
    wait_dones(4, 1'b1);
    drain_rounds();

    // First round after a reload of entries 0 to 2
    set_enable(1'b0);
    wait_idle();
    for (int k = 0; k < 3; k++) begin
      plan[0][k] = make_entry(watched[$urandom_range(watched.size() - 1)], $urandom_range(255), $urandom_range(20),
                              $urandom_range(20), 8'(200 + k), 1'b1, 23'($urandom));
      plan[2][k] = random_entry(100, 0);
    end
    load_plan(0, 0, 0, 2);
    load_plan(2, 2, 0, 2);
    start_collection();
    close_at[cycle + ROUND_CYCLES] = 1'b1;
    wait_dones(1, 1'b1);
    drain_rounds();

    // First round after a map readback, which moves the map output
    set_enable(1'b0);
    wait_idle();
    check_entry(0, 200);
    check_entry(2, 255);
    start_collection();
    close_at[cycle + ROUND_CYCLES] = 1'b1;
    wait_dones(1, 1'b1);
    drain_rounds();

    // A close at each point of the enable write. One in the first cycles of
    // the write is discarded, since enable cannot have reached the core. One
    // after the answer is the first close, since priming takes three cycles
    // once enable is set; here a short round follows it. In between, either.
    rounds_seen = 0;
    rounds_missing = 0;
    for (int offset = 0; offset < 130; offset += 9) begin
      set_enable(1'b0);
      wait_idle();
      check_entry(0, $urandom_range(255));
      traffic_percent = 0;
      @(negedge pclk);
      start = cycle;
      close_cycle = start + 1 + offset;
      close_at[close_cycle] = 1'b1;
      apb_free_at = $realtime;
      apb_write(ADDR_CTRL, 32'h1, result);
      expect_okay(result, "CTRL enable");
      model.enable_end();
      certain_first = close_cycle >= result.end_cycle + 4;
      certain_discard = close_cycle <= start + 5;
      if (certain_first) begin
        model.primed = 1'b1;
        close_at[close_cycle + 3] = 1'b1;
        forced.push_back('{close_cycle + 2, 3, 8'd40, 9});
      end
      wait_cycle(close_cycle + 4);
      wait_primed();
      if (!certain_first) begin
        model.collecting = !certain_discard;
        model.clear_stage();
      end
      traffic_percent = 50;
      tentative_close = !certain_first && !certain_discard;
      count = model.done_count;
      close_at[cycle + 60] = 1'b1;
      wait_cycles(62 + DONE_CYCLE + 4);
      if (tentative_close) fail("bench: tentative close not placed");
      if (!certain_first && !certain_discard) begin
        if (model.done_count > count) rounds_seen++;
        else rounds_missing++;
      end
      close_at[cycle + 5] = 1'b1;
      wait_dones(1, 1'b0);
      drain_rounds();
    end
    $display("close during the enable write, where either outcome is allowed: %0d times the first close, %0d times discarded",
             rounds_seen, rounds_missing);
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
  endtask

  // Readout indices 24 to 29 of every lane carry the measurements around a
  // held swap, one index a cycle. Random readout leaves them alone, and
  // entries at the start of lane 0 and the end of lane 1 read them.
  localparam int EDGE_INDEX = 24;
  localparam int EDGE_SPAN = 6;

  task automatic plan_edge_watch();
    int slots[$];
    for (int lane = 0; lane < RO_LANES; lane++)
      for (int j = 0; j < EDGE_SPAN; j++) slots.push_back(slot_of(lane, EDGE_INDEX + j));
    for (int k = 0; k < ENTRIES; k++) plan[0][k][39:32] = 8'(k);
    plan_slot_watch(0, 0, slots);
    plan_slot_watch(1, ENTRIES - slots.size(), slots);
  endtask

  // Round H closes `early` cycles before the previous round's issue ends, so
  // its swap is held to S = base + 259. With `chain` above 1, more rounds
  // follow 256 cycles apart and are held by as much. Every readout lane
  // measures in each cycle from S - 4 to S + 1 of each held swap. With
  // `quiet`, nothing is measured after H's close up to S - 3, its last cycle,
  // so overrun must stay clear.
  task automatic held_swap_case(input int early, input int chain, input int second, input bit quiet);
    longint base;
    longint held_close;
    longint swap;
    longint at;
    apb_result_t result;
    logic [31:0] status;

    // No held round and overrun cleared
    while (model.held != null) @(negedge clk);
    read_status(status);
    apb_write(ADDR_STATUS, 32'h2, result);
    expect_okay(result, "overrun clear");
    model.overrun_clear(result.start_cycle - 4);

    // Closes and the measurements around each held swap
    base = cycle + 40;
    if (base < model.last_swap + ROUND_CYCLES) base = model.last_swap + ROUND_CYCLES;
    close_at[base] = 1'b1;
    held_close = base + ROUND_CYCLES - early;
    if (second > 0) close_at[held_close + second] = 1'b1;
    swap = base + 3;
    for (int h = 0; h < chain; h++) begin
      close_at[held_close + h * ROUND_CYCLES] = 1'b1;
      swap += ROUND_CYCLES;
      for (int j = 0; j < EDGE_SPAN; j++) begin
        at = swap - 4 + j;
        if (!(quiet && at > held_close && at <= swap - 3))
          for (int lane = 0; lane < RO_LANES; lane++)
            forced.push_back('{at, lane, signed_llr(8 + $urandom_range(55)), EDGE_INDEX + j});
      end
    end
    if (quiet) begin
      quiet_first = held_close + 1;
      quiet_last = swap - 3;
    end

    // Overrun just after the last held swap
    wait_cycle(swap + 8);
    if (model.last_swap != swap - 1) fail($sformatf("bench: held swap at %0d, planned at %0d", model.last_swap, swap - 1));
    read_status(status);
    if (status[1] !== !quiet)
      fail($sformatf("STATUS.overrun %b after a swap held by %0d cycles (close at %0d, swap edge after cycle %0d)",
                     status[1], early, held_close, swap - 1));
  endtask

  // Held closes, a double close, overrun, closes while disabled, enable
  // cleared during a round, and map accesses refused while busy.
  task automatic test_contention();
    logic [31:0] status;
    logic [63:0] held_value;
    apb_result_t result;
    longint base;
    int count;

    for (int lane = 0; lane < LANES; lane++) plan_random(lane, 85);
    plan_edge_watch();
    load_lanes('1);
    idle_noise = 1'b1;
    set_scale(3);
    for (int lane = 0; lane < RO_LANES; lane++) index_allowed[lane] = ~(32'(2 ** EDGE_SPAN - 1) << EDGE_INDEX);
    read_percent = 35;
    traffic_percent = 60;

    // A low half held across the enabled period
    held_value = random_entry(100, 0);
    apb_write(map_address(0, 40, 1'b0), held_value[31:0], result);
    expect_okay(result, "low half before enable");
    model.map_write_low(0, 40, held_value[31:0]);
    model.map_access_accepted();

    // Early close, held, with readout meanwhile, then a second close
    start_collection();
    base = cycle + 10;
    close_at[base] = 1'b1;
    close_at[base + 100] = 1'b1;
    close_at[base + 220] = 1'b1;
    close_at[base + 512] = 1'b1;
    wait_cycle(base + 104);
    read_status(status);
    if (status[1:0] !== 2'b11) fail($sformatf("STATUS %h while a close is held after readout", status));
    wait_dones(3, 1'b1);

    // Overrun is sticky until a one is written to it
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    read_status(status);
    if (status[1] !== 1'b1) fail("overrun cleared by writing 0 to it");
    apb_write(ADDR_STATUS, 32'h2, result);
    expect_okay(result, "STATUS write");
    model.overrun_clear(result.start_cycle - 4);
    read_status(status);

    // Swaps held by 1 to 5 cycles, alone and three in a row
    held_swap_case(1, 1, 0, 1'b0);
    held_swap_case(1, 1, 0, 1'b1);
    held_swap_case(2, 1, 0, 1'b0);
    held_swap_case(3, 1, 0, 1'b1);
    held_swap_case(5, 1, 0, 1'b0);
    held_swap_case(2, 3, 0, 1'b0);

    // A second close within the held window merges, up to and including the
    // held round's last cycle. One cycle later it closes a round of its own.
    held_swap_case(6, 1, 3, 1'b0);
    held_swap_case(4, 1, 4, 1'b0);
    held_swap_case(4, 1, 5, 1'b0);

    // The round after the last held swap closes uncontended
    while (model.held != null) @(negedge clk);
    base = cycle + 20;
    if (base < model.last_swap + ROUND_CYCLES) base = model.last_swap + ROUND_CYCLES;
    close_at[base] = 1'b1;
    wait_cycle(base + 1);
    drain_rounds();
    read_status(status);

    // Map accesses during rounds are refused and disturb nothing
    run_closes(ROUND_CYCLES);
    expect_refused(1'b1, map_address(0, 41, 1'b0), 1'b0, "low half during rounds");
    expect_refused(1'b1, map_address(0, 40, 1'b1), 1'b0, "high half during rounds");
    expect_refused(1'b0, map_address(2, 7, 1'b0), 1'b0, "map read during rounds");
    read_status(status);
    if (status[2] !== 1'b1) fail("refused map access cleared primed");
    wait_dones(2, 1'b1);
    stop_closes();
    wait_cycles(300);

    // Enable cleared during a round, with a close held: the round finishes, the held close is dropped
    base = cycle + 10;
    close_at[base] = 1'b1;
    close_at[base + 40] = 1'b1;
    wait_cycle(base + 45);
    set_enable(1'b0);
    if (cycle > base + 200) fail("bench: disable took too long to cover the held close");
    expect_refused(1'b0, map_address(0, 40, 1'b0), 1'b0, "map read while busy");
    expect_refused(1'b1, map_address(0, 41, 1'b0), 1'b0, "map write while busy");
    wait_idle();
    wait_cycles(600);
    read_status(status);
    if (status[31:16] !== 16'(model.done_count)) fail("round_count after the dropped close");

    // Closes while disabled are discarded and nothing hangs
    for (int i = 0; i < 6; i++) close_at[cycle + 20 + i * 97] = 1'b1;
    wait_dones(0, 1'b0);
    for (int i = 0; i < 8; i++) begin
      read_status(status);
      wait_cycles(80);
    end
    if (model.pending.size() != 0) fail("bench: round pending while disabled");

    // Map loading still works, and the held low half commits now
    apb_write(map_address(0, 40, 1'b1), held_value[63:32], result);
    expect_okay(result, "held high half after the rounds");
    if (!model.map_write_high(0, 40, held_value[63:32])) fail("model lost the held half");
    check_entry(0, 40);
    check_entry(0, 41);
    for (int k = 0; k < 6; k++) plan[0][k] = random_entry(100, 0);
    load_plan(0, 0, 0, 5);
    for (int k = 0; k < 6; k++) check_entry(0, k);

    // Rounds again, with the new entries
    start_collection();
    run_closes(ROUND_CYCLES);
    wait_dones(3, 1'b1);
    drain_rounds();
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
  endtask

  // Rounds running back to back with readout, decoder reads and STATUS reads
  task automatic start_traffic(input int read_share);
    traffic_percent = 60;
    read_percent = read_share;
    start_collection();
    run_closes(ROUND_CYCLES);
    wait_dones(2, 1'b1);
  endtask

  // A map transfer with a reset asserted a given time after its setup phase.
  // Writes may commit or not; the readback tells which, and an OKAY must mean
  // committed. Reads that answer OKAY must return the entry.
  task automatic reset_during_map_transfer(input bit write, input int lane, input int entry, input real delay,
                                           input bit core, input bit apb);
    logic [63:0] old_value;
    logic [63:0] new_value;
    apb_result_t result;
    old_value = model.map_entry[lane][entry];
    new_value = random_entry(100, 2);
    if (write) begin
      apb_write(map_address(lane, entry, 1'b0), new_value[31:0], result);
      expect_okay(result, "low half before the reset");
      model.map_write_low(lane, entry, new_value[31:0]);
    end
    @(negedge pclk);
    apb_free_at = $realtime;
    fork
      apb_transfer(write, map_address(lane, entry, write), new_value[63:32], result);
      begin
        #(delay);
        pulse_reset(core, apb);
      end
    join
    repeat (12) @(negedge pclk);
    if (write) begin
      if (!result.error && !result.aborted) model.set_entry(lane, entry, new_value);
      else resolve_entry(lane, entry, old_value, new_value, "map write under reset");
    end else if (!result.error && !result.aborted && result.data !== old_value[31:0]) begin
      fail($sformatf("map read under reset returned %h without an error, entry holds %h", result.data, old_value));
    end
    check_entry(lane, entry);
  endtask

  // Core reset: alone in mid-traffic, in each pclk cycle of a transfer, right
  // after a map read's answer, between the halves, and an access straight after.
  task automatic test_core_reset();
    logic [31:0] status;
    logic [63:0] value;
    apb_result_t result;
    apb_result_t during;
    realtime fall;
    int lane;

    for (int l = 0; l < LANES; l++) plan_random(l, 85);
    load_lanes(LANES'('h09));
    set_scale(2);

    // rst_n alone while rounds run and a STATUS read is in flight
    for (int trial = 0; trial < 2; trial++) begin
      start_traffic(40);
      wait_cycles($urandom_range(255));
      fork
        repeat (4) begin
          apb_read(ADDR_STATUS, result);
          repeat ($urandom_range(2)) @(negedge pclk);
        end
        begin
          #($urandom_range(20000) / 1000.0);
          pulse_reset(1'b1, 1'b0);
        end
      join
      traffic_percent = 0;
      repeat (10) @(negedge pclk);
      expect_core_reset_values();

      // Banks keep what finished rounds wrote
      for (int word = 0; word < BANK_WORDS; word++) read_queue.push_back(word);
      wait_cycles(BANK_WORDS + 10);
    end

    // A transfer that starts while the core is in reset is refused
    fall = $realtime;
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        #45.0;
        apb_write(ADDR_SCALE, 32'd6, during);
      end
    join
    if (!during.error) fail("SCALE write during the core reset answered OKAY");
    repeat (8) @(negedge pclk);
    reg_expect(ADDR_SCALE, 32'h0, "SCALE after a write refused in reset");

    // An access in the first pclk cycle after rst_n rises: refused with no effect, or served
    pulse_reset(1'b1, 1'b0);
    apb_free_at = -1.0;
    apb_write(ADDR_SCALE, 32'd5, result);
    repeat (8) @(negedge pclk);
    reg_expect(ADDR_SCALE, result.error ? 32'd0 : 32'd5, "SCALE after a write straight after the reset");
    pulse_reset(1'b1, 1'b0);
    apb_read(map_address(0, 77, 1'b1), result);
    if (!result.error && result.data !== model.map_entry[0][77][63:32]) fail("map read straight after the reset returned wrong data");

    // A reset between the halves clears the held low half
    value = random_entry(100, 2);
    apb_write(map_address(3, 12, 1'b0), value[31:0], result);
    expect_okay(result, "low half");
    repeat (2) @(negedge pclk);
    pulse_reset(1'b1, 1'b0);
    repeat (8) @(negedge pclk);
    expect_refused(1'b1, map_address(3, 12, 1'b1), 1'b0, "high half after a core reset");
    check_entry(3, 12);

    // A reset in each pclk cycle of a map write and of a map read
    for (int k = 0; k < 12; k++) begin
      lane = (k % 2) ? 3 : 0;
      reset_during_map_transfer(1'b1, lane, 20 + k, k * pclk_period + 0.37, 1'b1, 1'b0);
      reset_during_map_transfer(1'b0, lane, 60 + k, k * pclk_period + 0.37, 1'b1, 1'b0);
    end

    // Resets in fine steps across a map read, past its answer
    for (real delay = 1.0; delay < 110.0; delay += 3.3) reset_during_map_transfer(1'b0, 0, 100, delay, 1'b1, 1'b0);

    // Rounds after all that, numbered from 0 again
    start_traffic(40);
    wait_dones(3, 1'b1);
    drain_rounds();
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
  endtask

  // presetn at its minimum length with a transfer on the bus. With `setup`
  // below 0 the transfer is set up during the reset and psel and penable stay
  // high through it. Otherwise it is set up in that pclk cycle after the
  // release, and with `cut` another transfer, which the reset cut short, holds
  // psel and penable high until then. Returns the cycle with pready high.
  task automatic presetn_with_bus(input int setup, input bit cut, input bit write, input logic [15:0] address,
                                  input logic [31:0] data, output apb_result_t result, output int answer);
    realtime fall;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.data = '0;
    result.waits = 0;
    answer = -1;
    if (pclk_period != 10.0) fail("bench: presetn_with_bus needs a 10 ns pclk");

    // presetn falls 1 ns after a rising edge, with the bus idle
    @(posedge pclk);
    #1.0;
    fall = $realtime;
    apb_reset_fall();
    if (setup < 0 || cut) begin
      @(negedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= cut ? 1'b1 : write;
      paddr <= cut ? ADDR_SCALE : address;
      pwdata <= cut ? 32'd7 : data;
      @(negedge pclk);
      penable <= 1'b1;
    end

    // Released 60 ns later, 1 ns into cycle 0
    #(fall + 60.0 - $realtime);
    apb_reset_rise();
    result.start_cycle = cycle;
    for (int k = 0; k < 40 && answer < 0; k++) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        answer = k;
        result.error = pslverr;
        result.data = prdata;
      end else if (pslverr !== 1'b0 || prdata !== 32'h0) begin
        fail($sformatf("APB outputs in cycle %0d after presetn: pslverr %b prdata %h", k, pslverr, prdata));
      end else if (k == setup) begin
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
      end else if (k == setup + 1) begin
        penable <= 1'b1;
      end
    end
    if (answer < 0) fail($sformatf("transfer to %h across presetn never answered", address));
    else if ((write || result.error) && result.data !== 32'h0)
      fail($sformatf("prdata %h on a write or error", result.data));
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    result.end_cycle = cycle;
    apb_free_at = $realtime;
    apb_transfers++;
  endtask

  // A transfer across presetn that the slave refuses by itself, answered in the stated cycle
  task automatic presetn_refused(input int setup, input bit cut, input bit write, input logic [15:0] address,
                                 input string what);
    apb_result_t result;
    int answer;
    presetn_with_bus(setup, cut, write, address, 32'($urandom), result, answer);
    if (!result.error) fail($sformatf("%s across presetn (setup in cycle %0d): no PSLVERR", what, setup));
    if (answer != refused_answer_cycle(setup))
      fail($sformatf("%s across presetn (setup in cycle %0d): pready in cycle %0d, expected %0d", what, setup, answer,
                     refused_answer_cycle(setup)));
  endtask

  // One served across presetn, answered after the refused ones would be
  task automatic presetn_served(input int setup, input bit cut, input bit write, input logic [15:0] address,
                                input logic [31:0] data, output logic [31:0] read_data, input string what);
    apb_result_t result;
    int answer;
    presetn_with_bus(setup, cut, write, address, data, result, answer);
    if (result.error) fail($sformatf("%s across presetn (setup in cycle %0d): PSLVERR", what, setup));
    if (answer >= 0 && answer <= refused_answer_cycle(setup))
      fail($sformatf("%s across presetn (setup in cycle %0d): pready in cycle %0d, before the handshake", what, setup,
                     answer));
    read_data = result.data;
  endtask

  // APB reset: alone in mid-traffic while the core keeps composing, in each
  // pclk cycle of a transfer, between the halves, and an access straight after.
  task automatic test_apb_reset();
    logic [31:0] status;
    logic [31:0] scale_seen;
    logic [31:0] read_data;
    logic [63:0] value;
    apb_result_t result;
    int lane;

    for (int l = 0; l < LANES; l++) plan_random(l, 85);
    load_lanes(LANES'('h11));
    set_scale(2);
    start_traffic(40);

    // presetn alone during STATUS reads and SCALE writes: rounds go on unchanged
    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles($urandom_range(300));
      fork
        begin
          if (trial % 2) begin
            model.scale_write_start(trial + 3);
            apb_write(ADDR_SCALE, 32'(trial + 3), result);
          end else begin
            apb_read(ADDR_STATUS, result);
          end
        end
        begin
          #($urandom_range(40000) / 1000.0);
          pulse_reset(1'b0, 1'b1);
        end
      join

      // The first transfer after the reset is served
      apb_free_at = -1.0;
      apb_read(ADDR_STATUS, result);
      expect_okay(result, "STATUS straight after presetn");
      check_status(result);
      if (result.data[2] !== 1'b1 || result.data[0] !== 1'b1) fail($sformatf("STATUS %h after presetn", result.data));
      if (trial % 2) begin
        reg_read(ADDR_SCALE, scale_seen);
        if (scale_seen != 32'(trial + 3) && scale_seen != 32'(model.scale)) fail($sformatf("SCALE %0d after presetn", scale_seen));
        model.scale_write_end(scale_seen == 32'(trial + 3));
      end
      wait_dones(1, 1'b1);
    end
    drain_rounds();
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();

    // A reset between the halves clears the held low half
    value = random_entry(100, 2);
    apb_write(map_address(4, 12, 1'b0), value[31:0], result);
    expect_okay(result, "low half");
    pulse_reset(1'b0, 1'b1);
    expect_refused(1'b1, map_address(4, 12, 1'b1), 1'b0, "high half after presetn");
    check_entry(4, 12);

    // A reset in each pclk cycle of a map write and of a map read, each
    // followed by a transfer in the first cycle after the reset
    for (int k = 0; k < 12; k++) begin
      lane = (k % 2) ? 4 : 0;
      reset_during_map_transfer(1'b1, lane, 20 + k, k * pclk_period + 0.53, 1'b0, 1'b1);
      reset_during_map_transfer(1'b0, lane, 60 + k, k * pclk_period + 0.53, 1'b0, 1'b1);
    end
    for (int k = 0; k < 4; k++) begin
      pulse_reset(1'b0, 1'b1);
      apb_free_at = -1.0;
      write_entry(0, 90 + k, random_entry(100, 2));
      check_entry(0, 90 + k);
    end

    // Held through presetn: refused ones answer in cycle 4, the rest are served
    presetn_refused(-1, 1'b0, 1'b0, 16'h8014, "unmapped read");
    presetn_refused(-1, 1'b0, 1'b1, 16'h8006, "misaligned write");
    value = random_entry(100, 2);
    apb_write(map_address(4, 13, 1'b0), value[31:0], result);
    expect_okay(result, "low half");
    presetn_refused(-1, 1'b0, 1'b1, map_address(4, 13, 1'b1), "high half after its low half");
    check_entry(4, 13);
    presetn_served(-1, 1'b0, 1'b0, ADDR_PARAM, 32'h0, read_data, "PARAM read");
    if (read_data !== 32'(LANES)) fail($sformatf("PARAM read held through presetn: %h", read_data));
    model.scale_write_start(6);
    presetn_served(-1, 1'b0, 1'b1, ADDR_SCALE, 32'd6, read_data, "SCALE write");
    model.scale_write_end(1'b1);
    reg_expect(ADDR_SCALE, 32'd6, "SCALE written across presetn");
    value = random_entry(100, 2);
    presetn_served(-1, 1'b0, 1'b1, map_address(4, 14, 1'b0), value[31:0], read_data, "low half");
    model.map_write_low(4, 14, value[31:0]);
    model.map_access_accepted();
    apb_write(map_address(4, 14, 1'b1), value[63:32], result);
    expect_okay(result, "high half after a low half across presetn");
    void'(model.map_write_high(4, 14, value[63:32]));
    check_entry(4, 14);

    // Cut short by presetn (a SCALE write of 7, never taken), then a new one
    // set up in cycle 0, 1 or 2
    for (int setup = 0; setup < 3; setup++) begin
      presetn_refused(setup, 1'b1, 1'b0, 16'h8020, "unmapped read after a cut transfer");
      presetn_served(setup, 1'b1, 1'b0, ADDR_PARAM, 32'h0, read_data, "PARAM read after a cut transfer");
      if (read_data !== 32'(LANES)) fail($sformatf("PARAM read after a cut transfer: %h", read_data));
    end
    reg_expect(ADDR_SCALE, 32'd6, "SCALE after transfers cut by presetn");

    // Set up in each of cycles 0 to 3 after presetn with the bus idle before
    for (int setup = 0; setup < 4; setup++) begin
      presetn_refused(setup, 1'b0, 1'b1, 16'h8018, "unmapped write");
      presetn_refused(setup, 1'b0, 1'b1, map_address(0, 3, 1'b1), "high half");
      presetn_served(setup, 1'b0, 1'b0, ADDR_SCALE, 32'h0, read_data, "SCALE read");
      if (read_data !== 32'd6) fail($sformatf("SCALE read after presetn: %h", read_data));
    end

    // Rounds again
    start_traffic(40);
    wait_dones(2, 1'b1);
    drain_rounds();
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
  endtask

  // Both resets together at the minimum length, at random moments of heavy traffic
  task automatic test_both_reset();
    int start_resets;
    logic [31:0] status;
    apb_result_t result;
    logic [63:0] value;

    for (int l = 0; l < LANES; l++) plan_random(l, 85);
    load_lanes(LANES'('h41));
    for (int trial = 0; trial < 3; trial++) begin
      set_scale($urandom_range(7));
      start_traffic(100);
      fork
        begin
          start_resets = resets_started;
          for (int i = 0; i < 40 && resets_started == start_resets; i++) begin
            if (i % 3 == 2) apb_write(ADDR_SCALE, 32'($urandom_range(7)), result);
            else apb_read(ADDR_STATUS, result);
          end
        end
        begin
          #($urandom_range(300000) / 1000.0);
          pulse_reset(1'b1, 1'b1);
        end
      join
      traffic_percent = 0;
      repeat (10) @(negedge pclk);
      expect_core_reset_values();
      expect_refused(1'b1, map_address(0, 5, 1'b1), 1'b0, "high half after both resets");
    end

    // Both in each pclk cycle of a map write
    for (int k = 0; k < 12; k++) reset_during_map_transfer(1'b1, (k % 2) ? 6 : 0, 30 + k, k * pclk_period + 0.71, 1'b1, 1'b1);

    // Rounds again after the last reset
    start_traffic(60);
    wait_dones(3, 1'b1);
    drain_rounds();
    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
  endtask

  // Arithmetic run. Slot s below 64 carries magnitude s in a sweep round, and
  // slot TRIGGER_SLOT + l feeds the trigger entries of lane l.
  localparam int SWEEP_SLOTS = 64;
  localparam int TRIGGER_SLOT = 64;
  localparam int TRIGGER_READERS = 100;

  // Entry k is written to the bank at the edge that ends cycle 11 + k after
  // its round's close
  localparam int FIRST_WRITE = 11;

  int trigger_magnitude[LANES];
  int merged_top = 0;

  function automatic logic [7:0] llr_of(int magnitude_value);
    logic [7:0] clipped[7] = '{8'd63, 8'hC1, 8'd64, 8'd100, 8'd127, 8'h80, 8'h81};
    if (magnitude_value == 63) return clipped[$urandom_range(6)];
    return signed_llr(magnitude_value);
  endfunction

  // Lane 0, entries 0 to 63: entry k merges to L = k wherever the arithmetic
  // reaches it, from a random pair of sweep slots under priors of 255
  function automatic void plan_merged_sweep();
    int pick[SWEEP_SLOTS];
    int seen[SWEEP_SLOTS];
    int merged;
    for (int value = 0; value < SWEEP_SLOTS; value++) seen[value] = 0;
    for (int a = 0; a < SWEEP_SLOTS; a++) begin
      for (int b = 0; b < SWEEP_SLOTS; b++) begin
        merged = merge(a, b, 255, 255);
        if (merged < SWEEP_SLOTS) begin
          seen[merged]++;
          if ($urandom_range(seen[merged] - 1) == 0) pick[merged] = SWEEP_SLOTS * a + b;
        end
      end
    end
    merged_top = -1;
    for (int value = 0; value < SWEEP_SLOTS; value++) begin
      if (seen[value] > 0) begin
        if (merged_top != value - 1) fail($sformatf("bench: merged value %0d reached, %0d not", value, value - 1));
        merged_top = value;
        plan[0][value] = make_entry(pick[value] / SWEEP_SLOTS, pick[value] % SWEEP_SLOTS, 255, 255, value, 1'b1,
                                    23'($urandom));
      end
    end
  endfunction

  function automatic void plan_arithmetic();
    int corners[5] = '{0, 47, 48, 49, 63};
    int priors[3][2] = '{'{255, 255}, '{40, 255}, '{10, 20}};
    int k;
    int source;

    // Random entries over the sweep slots, each writing its own byte
    for (int lane = 0; lane < LANES; lane++) begin
      plan_random(lane, lane < 3 ? 90 : 80);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        plan[lane][entry][7:0] = plan[lane][entry][7:0] % SWEEP_SLOTS;
        plan[lane][entry][15:8] = plan[lane][entry][15:8] % SWEEP_SLOTS;
        if (lane != 1) plan[lane][entry][39:32] = 8'(entry);
        if (lane >= 3) begin
          plan[lane][entry][23:16] = 8'($urandom_range(15));
          plan[lane][entry][31:24] = 8'($urandom_range(15));
        end
      end
    end

    // Lane 0: the merged values, then the corner magnitudes in both slots
    plan_merged_sweep();
    k = SWEEP_SLOTS;
    foreach (priors[p]) begin
      foreach (corners[a]) begin
        foreach (corners[b]) begin
          plan[0][k] = make_entry(corners[a], corners[b], priors[p][0], priors[p][1], k, 1'b1, 23'($urandom));
          k++;
        end
      end
    end

    // Trigger entries, and invalid entries that read every trigger slot. The
    // last lane has nothing but trigger entries.
    for (int lane = 3; lane < LANES - 1; lane++) begin
      plan[lane][0] = make_entry(TRIGGER_SLOT + lane, TRIGGER_SLOT + lane, 255, 255, 0, 1'b1, 23'($urandom));
      for (int other = 0; other < LANES; other++) begin
        source = TRIGGER_SLOT + other;
        plan[lane][TRIGGER_READERS + other] = make_entry(source, source, 255, 255, TRIGGER_READERS + other, 1'b0,
                                                         23'($urandom));
      end
    end
    for (k = 0; k < ENTRIES; k++)
      plan[LANES - 1][k] = make_entry(TRIGGER_SLOT + LANES - 1, TRIGGER_SLOT + LANES - 1, 255, 255, k, 1'b1,
                                      23'($urandom));
  endfunction

  // SATURATION reads 0 in revisions A and B, whatever is written to it
  task automatic read_saturation(output logic [31:0] flags);
    apb_result_t result;
    apb_read(ADDR_SATURATION, result);
    expect_okay(result, "SATURATION read");
    flags = result.data;
    if (!result.error && !result.aborted && result.data !== 32'h0)
      fail($sformatf("SATURATION %h, expected 0", result.data));
  endtask

  task automatic write_saturation(input logic [31:0] value);
    apb_result_t result;
    apb_write(ADDR_SATURATION, value, result);
    expect_okay(result, "SATURATION write");
  endtask

  function automatic void clear_triggers();
    for (int lane = 0; lane < LANES; lane++) trigger_magnitude[lane] = -1;
  endfunction

  // One round at `scale`: the sweep slots carry their magnitudes if `sweep`,
  // and slot TRIGGER_SLOT + l carries trigger_magnitude[l] where that is set.
  // SATURATION is read while the round is composed. With `clear_mask`, each
  // read follows a write of `clear_mask` and one idle pclk cycle, from the
  // moment that entry 0 has been written.
  task automatic arithmetic_round(input int scale, input bit sweep, input logic [31:0] clear_mask);
    longint start;
    logic [31:0] flags;
    int target;
    longint limit;
    set_scale(scale);
    start = cycle + 4;
    if (sweep) begin
      for (int j = 0; j < RO_SLOTS; j++) begin
        forced.push_back('{start + j, 0, llr_of(j), j});
        forced.push_back('{start + j, 1, llr_of(RO_SLOTS + j), j});
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      if (trigger_magnitude[lane] >= 0) forced.push_back('{start + lane, 2, llr_of(trigger_magnitude[lane]), lane});
    close_at[start + RO_SLOTS] = 1'b1;

    target = dones_seen + 1;
    limit = cycle + 1000;
    if (clear_mask != 0) wait_cycle(start + RO_SLOTS + FIRST_WRITE + 2);
    while (dones_seen < target && cycle < limit) begin
      if (clear_mask != 0) begin
        write_saturation(clear_mask);
        @(negedge pclk);
      end
      read_saturation(flags);
    end
    if (dones_seen < target) fail("arithmetic round never done");
    drain_rounds();
  endtask

  // Merged values and corner magnitudes at every scale, then rounds whose
  // trigger slots saturate chosen lanes, with SATURATION read, written,
  // and both resets alone between rounds
  task automatic test_arithmetic();
    logic [31:0] flags;

    plan_arithmetic();
    load_lanes('1);
    idle_noise = 1'b1;
    read_percent = 10;
    clear_triggers();
    start_collection();

    // Every scale
    for (int scale = 0; scale < 8; scale++) arithmetic_round(scale, 1'b1, '0);
    $display("merged values 0 to %0d at every scale", merged_top);
    write_saturation('1);
    read_saturation(flags);

    // L of 16 in lane 3 and 15 in lane 4 at scale 7
    trigger_magnitude[3] = 22;
    trigger_magnitude[4] = 21;
    arithmetic_round(7, 1'b0, '0);
    write_saturation('0);
    read_saturation(flags);
    write_saturation(~32'((1 << LANES) - 1));
    read_saturation(flags);
    write_saturation(32'h10);
    read_saturation(flags);
    write_saturation(32'h8);
    read_saturation(flags);

    // L of 31 in lane 6 and 32 in lane 7 at scale 6, then each reset alone
    clear_triggers();
    trigger_magnitude[6] = 37;
    trigger_magnitude[7] = 38;
    arithmetic_round(6, 1'b0, '0);
    pulse_reset(1'b0, 1'b1);
    read_saturation(flags);
    pulse_reset(1'b1, 1'b0);
    repeat (10) @(negedge pclk);
    read_saturation(flags);
    start_collection();

    // Lane 5 at L = 42 in entry 0 and the last lane in every entry, with both
    // flags cleared again and again during the round
    clear_triggers();
    trigger_magnitude[5] = 48;
    trigger_magnitude[LANES - 1] = 48;
    arithmetic_round(7, 1'b0, 32'h20 | 32'(1) << (LANES - 1));
    write_saturation(32'h20 | 32'(1) << (LANES - 1));
    read_saturation(flags);

    // Every trigger lane at the largest magnitude, then all cleared at once
    for (int lane = 3; lane < LANES; lane++) trigger_magnitude[lane] = 63;
    arithmetic_round(7, 1'b0, '0);
    arithmetic_round(6, 1'b0, '0);
    write_saturation('1);
    read_saturation(flags);

    traffic_percent = 0;
    set_enable(1'b0);
    wait_idle();
  endtask

  // Run control

  real watchdog_us = 2000.0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("load_pclk_ns=%f", load_pclk));
    $display("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period);
    power_up();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "values": test_values();
      "rounds": test_rounds();
      "contention": test_contention();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_reset": test_both_reset();
      "arithmetic": test_arithmetic();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    $display("%0d rounds, %0d decoder reads (%0d weight bytes) and %0d APB transfers checked",
             rounds_checked, reads_checked, bytes_checked, apb_transfers);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(watchdog_us * 1000.0);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
