// Unit testbench of the packer's bank writes
`timescale 1ns/1ps

module packer_tb;
  import ermine_pkg::*;

  localparam real CLK_HALF_NS = 0.444;
  localparam real DRIVE_NS = 0.1;
  localparam int ROUNDS = 200;
  localparam int WORDS = ENTRIES / 8;
  localparam int BANK_WORDS = ROUND_SLOTS * WORDS;
  localparam int REPORT_LIMIT = 3;
  localparam real WATCHDOG_US = 100.0;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   entry_valid = 1'b0;
  logic                   entry_last = 1'b0;
  logic [BANK_ADDR_W-1:0] entry_address = '0;
  logic [2:0]             entry_byte = '0;
  logic [WEIGHT_W-1:0]    weight = '0;

  wire                   write;
  wire [BANK_ADDR_W-1:0] write_address;
  wire [WORD_W-1:0]      write_data;
  wire [7:0]             write_bytes;
  wire                   round_end;

  packer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (entry_valid),
    .entry_last    (entry_last),
    .entry_address (entry_address),
    .entry_byte    (entry_byte),
    .weight        (weight),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_bytes   (write_bytes),
    .round_end     (round_end)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  // Random source, the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned draw(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return draw(100) < percent;
  endfunction

  // Stimulus, one record a cycle
  typedef struct packed {
    logic                   reset;
    logic                   valid;
    logic                   last;
    logic [BANK_ADDR_W-1:0] address;
    logic [2:0]             byte_index;
    logic [WEIGHT_W-1:0]    weight;
  } stimulus_t;

  typedef struct {
    int first;
    int count;
    bit complete;
    int slot;
  } round_t;

  stimulus_t schedule [$];
  round_t    rounds [$];

  function automatic void add_idle(int cycles);
    stimulus_t idle;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      idle.reset = 1'b0;
      idle.valid = 1'b0;
      idle.last = 1'b0;
      idle.address = BANK_ADDR_W'(draw(BANK_WORDS));
      idle.byte_index = 3'(draw(8));
      idle.weight = WEIGHT_W'(draw(256));
      schedule.push_back(idle);
    end
  endfunction

  // Inputs under reset are random, valid and last included, and must be ignored
  function automatic void add_reset(int cycles);
    stimulus_t held_in_reset;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      held_in_reset.reset = 1'b1;
      held_in_reset.valid = chance(50);
      held_in_reset.last = chance(30);
      held_in_reset.address = BANK_ADDR_W'(draw(BANK_WORDS));
      held_in_reset.byte_index = 3'(draw(8));
      held_in_reset.weight = WEIGHT_W'(draw(256));
      schedule.push_back(held_in_reset);
    end
  endfunction

  // One round of 256 entries in one of five edge orders. A cut at entry k (1 to 255) ends the
  // round there for a reset, and a cut at 256 puts the reset in the cycle after the last entry.
  int densities [6] = '{100, 95, 85, 60, 30, 8};
  int previous_last_word;

  function automatic void add_round(int slot, int cut, bit join_previous, bit start_valid);
    round_t round;
    int style;
    int density;
    int word;
    int previous_word;
    int order [8];
    int position;
    int last_word;

    style = draw(5);
    density = chance(3) ? 0 : densities[draw(6)];
    word = draw(WORDS);
    previous_word = draw(WORDS);
    position = 8;
    last_word = -1;

    round.first = schedule.size();
    round.count = (cut > 0 && cut < ENTRIES) ? cut : ENTRIES;
    round.complete = round.count == ENTRIES;
    round.slot = slot;

    for (int entry = 0; entry < round.count; entry++) begin
      stimulus_t stimulus;
      int edge_address;

      // Edges in order, words shuffled, a walk that stays or turns back, uniform, two words
      case (style)
        0: edge_address = entry;
        1: begin
          if (position == 8) begin
            previous_word = word;
            word = draw(WORDS);
            for (int index = 0; index < 8; index++) begin
              order[index] = index;
            end
            for (int index = 7; index > 0; index--) begin
              int other;
              int swapped;
              other = draw(index + 1);
              swapped = order[index];
              order[index] = order[other];
              order[other] = swapped;
            end
            position = 0;
          end
          edge_address = 8 * word + order[position];
          position++;
        end
        2: begin
          if (!chance(75)) begin
            if (chance(40)) begin
              int swapped;
              swapped = word;
              word = previous_word;
              previous_word = swapped;
            end else begin
              previous_word = word;
              word = draw(WORDS);
            end
          end
          edge_address = 8 * word + draw(8);
        end
        3: edge_address = draw(ENTRIES);
        default: begin
          if (chance(10)) begin
            int swapped;
            swapped = word;
            word = previous_word;
            previous_word = swapped;
          end
          edge_address = 8 * word + draw(8);
        end
      endcase

      stimulus.valid = chance(density) || (entry == 0 && start_valid);
      if (entry == 0 && join_previous && previous_last_word >= 0) begin
        edge_address = 8 * previous_last_word + draw(8);
        stimulus.valid = 1'b1;
      end

      // Last entry invalid, in the word held, or in a new word
      if (entry == ENTRIES - 1) begin
        case (draw(10))
          0, 1: stimulus.valid = 1'b0;
          2: if (last_word >= 0) begin
            edge_address = 8 * last_word + draw(8);
            stimulus.valid = 1'b1;
          end
          3: if (last_word >= 0) begin
            edge_address = 8 * ((last_word + 1 + draw(WORDS - 1)) % WORDS) + draw(8);
            stimulus.valid = 1'b1;
          end
          default: ;
        endcase
      end

      stimulus.reset = 1'b0;
      stimulus.last = entry == ENTRIES - 1;
      stimulus.address = {2'(slot), 5'(edge_address / 8)};
      stimulus.byte_index = 3'(edge_address % 8);
      stimulus.weight = WEIGHT_W'(draw(256));
      if (stimulus.valid) begin
        last_word = edge_address / 8;
      end
      schedule.push_back(stimulus);
    end

    previous_last_word = round.complete ? last_word : -1;
    rounds.push_back(round);
  endfunction

  // Rounds with gaps or back to back, resets in rounds and between them. After a reset the
  // rounds count from slot 0 again. Where a round follows the last one directly, it sometimes
  // keeps its slot and starts in the word held at the end, which the issue controller never gives.
  function automatic void build_schedule();
    int slot;
    int gap;
    int cut;
    bit join_previous;
    bit after_reset;

    add_reset(4);
    after_reset = 1'b1;
    slot = 0;
    previous_last_word = -1;
    for (int round = 0; round < ROUNDS; round++) begin
      gap = chance(after_reset ? 60 : 45) ? 0 : 1 + draw(12);
      if (chance(5)) begin
        add_idle(draw(3));
        add_reset(1 + draw(4));
        slot = 0;
        previous_last_word = -1;
        after_reset = 1'b1;
      end
      add_idle(gap);

      join_previous = 1'b0;
      if (gap == 0 && round > 0 && previous_last_word >= 0 && chance(15)) begin
        slot = (slot + ROUND_SLOTS - 1) % ROUND_SLOTS;
        join_previous = 1'b1;
      end

      cut = 0;
      if (chance(10)) begin
        cut = chance(30) ? ENTRIES : 1 + draw(ENTRIES - 1);
      end
      add_round(slot, cut, join_previous, after_reset && chance(50));

      after_reset = cut > 0;
      if (cut > 0) begin
        add_reset(1 + draw(4));
        slot = 0;
        previous_last_word = -1;
      end else begin
        slot = (slot + 1) % ROUND_SLOTS;
      end
    end
    add_idle(20);
  endfunction

  // Reference model. The valid entries of a round fall into runs of one word. A run is written
  // once, with the bytes it collected, in the cycle of the next run's first entry, or for the last
  // run in the cycle after the round's last entry. A reset drops the word held. Where the reset
  // starts in the cycle that a write or round_end is due, either outcome is accepted.
  typedef struct {
    logic [BANK_ADDR_W-1:0] address;
    logic [7:0]             bytes;
    logic [WORD_W-1:0]      data;
    int first;
    int latest;
    int due;
    bit optional;
    int entries;
    int writes;
    bit repeated_byte;
    bit unordered;
  } run_t;

  localparam byte END_NONE = 0;
  localparam byte END_DUE = 1;
  localparam byte END_OPTIONAL = 2;

  run_t runs [$];
  int   due_run [];
  byte  round_end_due [];
  int   round_starting [];
  int   round_ending [];

  // Cases the stimulus must reach
  localparam int CASES = 14;
  string case_name [CASES] = '{
    "runs of two or more entries", "bytes out of order in a run", "a byte written twice in a run",
    "invalid entries inside a run", "a word in two runs of one round", "last entry invalid with a word held",
    "rounds without a valid entry", "back-to-back rounds", "a round starting in the word held",
    "resets in a round", "resets in the cycle of a write", "entries in the first cycle after a reset",
    "last entry in the word held", "last entry in a new word"};
  int case_count [CASES] = '{default: 0};

  function automatic void derive_expectations();
    int cycles;
    cycles = schedule.size();
    due_run = new[cycles];
    round_end_due = new[cycles];
    round_starting = new[cycles];
    round_ending = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      due_run[cycle] = -1;
      round_end_due[cycle] = END_NONE;
      round_starting[cycle] = -1;
      round_ending[cycle] = -1;
    end

    for (int round = 0; round < rounds.size(); round++) begin
      int first_run;
      int end_cycle;
      int written [BANK_WORDS];
      bit any_valid;

      first_run = runs.size();
      end_cycle = rounds[round].first + rounds[round].count;
      any_valid = 1'b0;
      round_starting[rounds[round].first] = round;
      for (int word = 0; word < BANK_WORDS; word++) begin
        written[word] = 0;
      end

      for (int cycle = rounds[round].first; cycle < end_cycle; cycle++) begin
        stimulus_t entry;
        int index;
        entry = schedule[cycle];
        if (entry.valid) begin
          any_valid = 1'b1;
          if (runs.size() == first_run || runs[runs.size() - 1].address != entry.address) begin
            run_t run;
            run.address = entry.address;
            run.bytes = '0;
            run.data = '0;
            run.first = cycle;
            run.latest = cycle;
            run.entries = 0;
            run.writes = 0;
            run.repeated_byte = 1'b0;
            run.unordered = 1'b0;
            run.optional = 1'b0;
            runs.push_back(run);
            written[entry.address]++;
          end
          index = runs.size() - 1;
          if (runs[index].bytes[entry.byte_index]) begin
            runs[index].repeated_byte = 1'b1;
          end
          if (runs[index].entries > 0 && entry.byte_index < schedule[runs[index].latest].byte_index) begin
            runs[index].unordered = 1'b1;
          end
          runs[index].bytes[entry.byte_index] = 1'b1;
          runs[index].data[8*entry.byte_index +: 8] = entry.weight;
          runs[index].latest = cycle;
          runs[index].entries++;
        end
      end

      for (int index = first_run; index < runs.size(); index++) begin
        int due;
        due = index + 1 < runs.size() ? runs[index + 1].first : end_cycle;
        runs[index].due = due;
        runs[index].optional = schedule[due].reset;
        if (due_run[due] >= 0) begin
          $fatal(1, "model: two writes due in cycle %0d", due);
        end
        due_run[due] = index;
      end

      if (rounds[round].complete) begin
        round_end_due[end_cycle] = schedule[end_cycle].reset ? END_OPTIONAL : END_DUE;
        if (!schedule[end_cycle].reset) begin
          round_ending[end_cycle] = round;
        end
      end

      // Stimulus cases of this round
      for (int index = first_run; index < runs.size(); index++) begin
        case_count[0] += runs[index].entries > 1;
        case_count[1] += runs[index].unordered;
        case_count[2] += runs[index].repeated_byte;
        case_count[3] += runs[index].latest - runs[index].first + 1 > runs[index].entries;
      end
      for (int word = 0; word < BANK_WORDS; word++) begin
        case_count[4] += written[word] > 1;
      end
      if (rounds[round].complete && runs.size() > first_run && !schedule[end_cycle - 1].valid) begin
        case_count[5]++;
      end
      case_count[6] += rounds[round].complete && !any_valid;
      if (rounds[round].complete && runs.size() > first_run && schedule[end_cycle - 1].valid) begin
        if (runs[runs.size() - 1].first < end_cycle - 1) begin
          case_count[12]++;
        end else if (runs.size() > first_run + 1) begin
          case_count[13]++;
        end
      end
      if (round > 0 && rounds[round - 1].complete
          && rounds[round - 1].first + ENTRIES == rounds[round].first) begin
        case_count[7]++;
        if (runs.size() > first_run && first_run > 0 && runs[first_run].first == rounds[round].first
            && runs[first_run - 1].first >= rounds[round - 1].first
            && runs[first_run - 1].address == runs[first_run].address) begin
          case_count[8]++;
        end
      end
      case_count[9] += !rounds[round].complete;
    end

    for (int cycle = 1; cycle < cycles; cycle++) begin
      if (schedule[cycle].reset && !schedule[cycle - 1].reset && due_run[cycle] >= 0) begin
        case_count[10]++;
      end
      if (!schedule[cycle].reset && schedule[cycle - 1].reset && schedule[cycle].valid) begin
        case_count[11]++;
      end
    end
  endfunction

  // Checks
  localparam int CHECKS = 9;
  localparam int CHECK_CYCLES = 0;
  localparam int CHECK_RUNS = 1;
  localparam int CHECK_ADDRESS = 2;
  localparam int CHECK_MASK = 3;
  localparam int CHECK_EMPTY = 4;
  localparam int CHECK_DATA = 5;
  localparam int CHECK_ROUND_END = 6;
  localparam int CHECK_BANK = 7;
  localparam int CHECK_KNOWN = 8;

  string check_name [CHECKS] = '{
    "write cycles", "one write per run", "write address", "byte mask", "no empty byte mask", "write data",
    "round end", "bank image", "known outputs"};
  int failures [CHECKS] = '{default: 0};
  int cycle = 0;

  function automatic void fail(int check, string message);
    failures[check]++;
    if (failures[check] <= REPORT_LIMIT) begin
      $display("FAIL %s: cycle %0d: %s", check_name[check], cycle, message);
    end
  endfunction

  // Bank as written by the packer, and the slot of the round in progress before its writes
  logic [WORD_W-1:0] bank [BANK_WORDS];
  logic [WORD_W-1:0] slot_before [WORDS];
  int writes_seen = 0;
  int stray_writes = 0;
  int next_run = 0;
  int rounds_compared = 0;

  function automatic void check_cycle();
    int run;
    bit wrote;

    if ($isunknown(write) || $isunknown(round_end)) begin
      fail(CHECK_KNOWN, $sformatf("write %b, round_end %b", write, round_end));
    end
    run = due_run[cycle];
    wrote = write === 1'b1;
    if (wrote && ($isunknown(write_address) || $isunknown(write_bytes))) begin
      fail(CHECK_KNOWN, $sformatf("write to address %h with bytes %b", write_address, write_bytes));
    end

    // Strobe against the runs due
    if (run >= 0 && !runs[run].optional && !wrote) begin
      fail(CHECK_CYCLES, $sformatf("no write, run of address %h with bytes %b due", runs[run].address,
                                   runs[run].bytes));
    end
    if (run < 0 && wrote) begin
      fail(CHECK_CYCLES, $sformatf("write to address %h with bytes %b, none due", write_address, write_bytes));
    end

    // The write itself
    while (next_run < runs.size() && runs[next_run].first < cycle) begin
      next_run++;
    end
    if (wrote) begin
      writes_seen++;
      if (write_bytes == '0) begin
        fail(CHECK_EMPTY, $sformatf("write to address %h", write_address));
      end
      if (run >= 0) begin
        runs[run].writes++;
        if (write_address !== runs[run].address) begin
          fail(CHECK_ADDRESS, $sformatf("%h, expected %h", write_address, runs[run].address));
        end
        if (write_bytes !== runs[run].bytes) begin
          fail(CHECK_MASK, $sformatf("%b, expected %b at address %h", write_bytes, runs[run].bytes,
                                     runs[run].address));
        end
        for (int index = 0; index < 8; index++) begin
          if (runs[run].bytes[index] && write_data[8*index +: 8] !== runs[run].data[8*index +: 8]) begin
            fail(CHECK_DATA, $sformatf("byte %0d of address %h is %h, expected %h", index, runs[run].address,
                                       write_data[8*index +: 8], runs[run].data[8*index +: 8]));
          end
        end
      end else if (next_run > 0 && runs[next_run - 1].due >= cycle
                   && runs[next_run - 1].address === write_address) begin
        runs[next_run - 1].writes++;
      end else begin
        stray_writes++;
      end
      if (!$isunknown(write_address)) begin
        for (int index = 0; index < 8; index++) begin
          if (write_bytes[index] === 1'b1) begin
            bank[write_address][8*index +: 8] = write_data[8*index +: 8];
          end
        end
      end
    end

    // Round end pulse
    if (round_end_due[cycle] == END_DUE && round_end !== 1'b1) begin
      fail(CHECK_ROUND_END, "no pulse in the cycle after the round's last entry");
    end
    if (round_end_due[cycle] == END_NONE && round_end !== 1'b0) begin
      fail(CHECK_ROUND_END, "pulse in a cycle after no last entry");
    end

    // Slot image of a finished round, from the slot as it stood before the round. The later
    // entry of an edge wins and bytes that no valid entry names keep their content.
    if (round_ending[cycle] >= 0) begin
      logic [WORD_W-1:0] expected [WORDS];
      round_t round;
      round = rounds[round_ending[cycle]];
      expected = slot_before;
      for (int entry = round.first; entry < round.first + round.count; entry++) begin
        if (schedule[entry].valid) begin
          expected[schedule[entry].address[4:0]][8*schedule[entry].byte_index +: 8] = schedule[entry].weight;
        end
      end
      for (int word = 0; word < WORDS; word++) begin
        if (bank[WORDS * round.slot + word] !== expected[word]) begin
          fail(CHECK_BANK, $sformatf("slot %0d word %0d is %h, expected %h", round.slot, word,
                                     bank[WORDS * round.slot + word], expected[word]));
        end
      end
      rounds_compared++;
    end
    if (round_starting[cycle] >= 0) begin
      for (int word = 0; word < WORDS; word++) begin
        slot_before[word] = bank[WORDS * rounds[round_starting[cycle]].slot + word];
      end
    end
  endfunction

  function automatic void check_runs();
    for (int index = 0; index < runs.size(); index++) begin
      if (runs[index].optional ? runs[index].writes > 1 : runs[index].writes != 1) begin
        cycle = runs[index].due;
        fail(CHECK_RUNS, $sformatf("address %h, entries in cycles %0d to %0d, written %0d times",
                                   runs[index].address, runs[index].first, runs[index].latest, runs[index].writes));
      end
    end
    if (stray_writes > 0) begin
      cycle = schedule.size();
      fail(CHECK_RUNS, $sformatf("%0d writes belong to no run", stray_writes));
    end
  endfunction

  // Results
  function automatic void report();
    int passed;
    int failed;
    int missing;
    string result [CHECKS];

    result[CHECK_CYCLES] = $sformatf("%0d writes, each in the cycle due", writes_seen);
    result[CHECK_RUNS] = $sformatf("%0d runs, each written once", runs.size());
    result[CHECK_ADDRESS] = "every write to its run's word";
    result[CHECK_MASK] = "every mask the bytes of its run";
    result[CHECK_EMPTY] = "no write without a byte";
    result[CHECK_DATA] = "every masked byte the run's latest weight";
    result[CHECK_ROUND_END] = "one pulse after each round's last entry";
    result[CHECK_BANK] = $sformatf("%0d rounds compared", rounds_compared);
    result[CHECK_KNOWN] = $sformatf("%0d cycles after the first reset", schedule.size() - 1);

    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (failures[check] == 0) begin
        passed++;
        $display("PASS %s: %s", check_name[check], result[check]);
      end else begin
        failed++;
        $display("FAIL %s: %0d failures", check_name[check], failures[check]);
      end
    end

    missing = 0;
    for (int index = 0; index < CASES; index++) begin
      $display("  %6d %s", case_count[index], case_name[index]);
      if (case_count[index] == 0) begin
        missing++;
        $display("FAIL stimulus: no %s", case_name[index]);
      end
    end
    if (missing == 0) begin
      passed++;
      $display("PASS stimulus: %0d rounds, %0d cycles, each of %0d cases reached", rounds.size(), schedule.size(),
               CASES);
    end else begin
      failed++;
    end

    $display("packer_bench: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("packer bank writes differ from the model");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  endfunction

  // Run
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      random_state = seed;
    end
    build_schedule();
    derive_expectations();

    for (cycle = 0; cycle < schedule.size(); cycle++) begin
      @(posedge clk);
      #(DRIVE_NS);
      rst_n = !schedule[cycle].reset;
      entry_valid = schedule[cycle].valid;
      entry_last = schedule[cycle].last;
      entry_address = schedule[cycle].address;
      entry_byte = schedule[cycle].byte_index;
      weight = schedule[cycle].weight;
      @(negedge clk);
      if (cycle > 0) begin
        check_cycle();
      end
    end

    check_runs();
    report();
    $finish;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("FAIL watchdog: %0.1f us of simulated time at cycle %0d", WATCHDOG_US, cycle);
    $display("packer_bench: 0 passed, 1 failed");
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
