// ===========================================================================
// cla_part_tb.sv  Partition-level testbench of the line accumulator
// ===========================================================================

`timescale 1ns/1ps

module cla_part_tb;

  import cla_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic            clk;
  logic            rst_n;
  logic [1151:0]   lnk_data;
  logic            lnk_beat;
  logic            seq_clk_en;
  logic            seq_plan_load;
  logic [11:0]     seq_plan;
  logic            drn_rd_en;
  logic [1:0]      drn_rd_buf;
  logic [6:0]      drn_rd_col;
  logic            drn_rd_half;
  wire  [255:0]    drn_data;
  logic            scan_en;
  logic            test_mode;
  logic [7:0]      scan_in;
  wire  [7:0]      scan_out;

  cla_part dut (.*);

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6734;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BUFFERS        = 4;
  localparam int COLUMNS        = 128;
  localparam int SLOTS          = 3;
  localparam int LANES          = 16;
  localparam int RESET_CYCLES   = 16;
  localparam int IDLE_CYCLES    = 12;
  localparam int WAKE_CYCLES    = 4;
  localparam int WRITE_DELAY    = 4;
  localparam int DRAIN_DELAY    = 4;
  localparam int SCAN_DEPTH     = 8;
  localparam int HISTORY        = 8;
  localparam int ROUNDS         = 6;

  localparam int GAPS_NONE      = 0;
  localparam int GAPS_RANDOM    = 1;
  localparam int GAPS_PATTERN   = 2;

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct {
    longint     land;
    int         buffer;
    int         column;
    bit         known;
    bit [511:0] value;
  } write_t;

  typedef struct {
    longint     due;
    int         buffer;
    int         column;
    int         half;
    bit         known;
    bit [255:0] value;
  } check_t;

  typedef struct {
    int         buffer;
    int         column;
    int         half;
  } read_t;

  int          error_count;
  longint      cycle;
  longint      cycle_limit;
  bit [31:0]   random_state;
  bit          trace;

  // Reference of the four row buffers
  bit [511:0]  row_word [BUFFERS][COLUMNS];
  bit          word_known [BUFFERS][COLUMNS];
  write_t      writes [$];
  check_t      checks [$];
  read_t       reads [$];

  // Link and plans
  int          passes_left;
  int          gap_mode;
  int          gap_percent;
  bit [15:0]   gap_pattern;
  int          gap_length;
  int          pass_column;
  longint      pass_start;
  bit [11:0]   plan_current;
  bit [11:0]   plan_next;
  bit          plan_next_loaded;
  longint      plan_load_cycle;
  bit          offer_valid;
  int          offer_column;
  bit [11:0]   offer_plan;
  bit [1151:0] offer_data;
  bit          beat_history [HISTORY];
  bit [3:0]    read_history [HISTORY];
  bit [3:0]    write_history [HISTORY];
  bit          parity_history [HISTORY];
  longint      last_beat_cycle;
  longint      last_load_cycle;
  longint      link_hold_until;

  // Drain reads
  int          drain_percent;
  longint      drain_hold_until;
  longint      last_read_cycle;

  // Reset and sleep
  bit          reset_active;
  bit          reset_request;
  int          reset_length;
  int          reset_left;
  longint      lost_from;
  longint      lost_to;
  bit          sleep_wanted;
  bit          asleep;
  longint      sleep_until;
  longint      awake_from;

  // Counters
  longint      passes_done;
  longint      beats_done;
  longint      slot_first_beats [SLOTS];
  longint      words_read;
  longint      words_checked;
  longint      words_checked_after_reset;
  int          resets_done;
  int          sleeps_done;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count == 25)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void end_run();
    $display("run part: %0d cycles, %0d row-passes, %0d beats, %0d words read, %0d checked (%0d after a reset)",
             cycle, passes_done, beats_done, words_read, words_checked, words_checked_after_reset);
    $display("run part: first-writes of slots 0, 1, 2 in %0d, %0d, %0d beats, %0d resets, %0d sleeps",
             slot_first_beats[0], slot_first_beats[1], slot_first_beats[2], resets_done, sleeps_done);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic bit [31:0] random_word();
    random_state = random_step(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [1151:0] random_data();
    bit [1151:0] data;
    for (int i = 0; i < 36; i++)
      data[32*i +: 32] = random_word();
    return data;
  endfunction

  // ==========================================================================
  // Plans
  // ==========================================================================

  function automatic bit slot_write(bit [11:0] plan, int slot);
    return plan[4*slot+3];
  endfunction

  function automatic bit slot_first(bit [11:0] plan, int slot);
    return plan[4*slot+2];
  endfunction

  function automatic int slot_buffer(bit [11:0] plan, int slot);
    return int'(plan[4*slot +: 2]);
  endfunction

  function automatic bit buffer_unknown(int buffer);
    for (int c = 0; c < COLUMNS; c++) begin
      if (!word_known[buffer][c])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Writing slots name different buffers. The fields of a slot that does
  // not write are drawn freely, since the partition must ignore them.
  function automatic bit [11:0] random_plan();
    bit [11:0] plan;
    int order [BUFFERS];
    int other;
    int swap;
    bit write;
    bit first;
    int buffer;

    for (int b = 0; b < BUFFERS; b++)
      order[b] = b;
    for (int b = BUFFERS - 1; b > 0; b--) begin
      other = random_below(b + 1);
      swap = order[b];
      order[b] = order[other];
      order[other] = swap;
    end

    plan = '0;
    for (int k = 0; k < SLOTS; k++) begin
      write = random_percent(75);
      if (write) begin
        buffer = order[k];
        first = random_percent(buffer_unknown(buffer) ? 60 : 25);
      end else begin
        buffer = random_below(BUFFERS);
        first = random_percent(50);
      end
      plan[4*k +: 4] = {write, first, 2'(buffer)};
    end
    return plan;
  endfunction

  function automatic bit [3:0] plan_reads(bit [11:0] plan);
    bit [3:0] buffers;
    buffers = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_write(plan, k) && !slot_first(plan, k))
        buffers[slot_buffer(plan, k)] = 1'b1;
    end
    return buffers;
  endfunction

  function automatic bit [3:0] plan_writes(bit [11:0] plan);
    bit [3:0] buffers;
    buffers = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_write(plan, k))
        buffers[slot_buffer(plan, k)] = 1'b1;
    end
    return buffers;
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  // A write-back lands at the end of the fourth cycle after lnk_beat. One
  // that falls into a reset is lost, and its word becomes unknown.
  function automatic void apply_writes(longint last_edge);
    write_t write;
    while (writes.size() != 0 && writes[0].land <= last_edge) begin
      write = writes.pop_front();
      if (write.land >= lost_from && write.land <= lost_to) begin
        word_known[write.buffer][write.column] = 1'b0;
      end else begin
        row_word[write.buffer][write.column] = write.value;
        word_known[write.buffer][write.column] = write.known;
      end
    end
  endfunction

  function automatic void accumulate(bit [11:0] plan, int column, bit [1151:0] data);
    write_t write;
    bit [23:0] value;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_write(plan, k)) begin
        write.land = cycle + WRITE_DELAY;
        write.buffer = slot_buffer(plan, k);
        write.column = column;
        write.known = slot_first(plan, k) || word_known[write.buffer][column];
        for (int j = 0; j < LANES; j++) begin
          value = data[72*j + 24*k +: 24];
          if (slot_first(plan, k))
            write.value[32*j +: 32] = {{8{value[23]}}, value};
          else
            write.value[32*j +: 32] = row_word[write.buffer][column][32*j +: 32] + {{8{value[23]}}, value};
        end
        if (slot_first(plan, k))
          slot_first_beats[k]++;
        writes.push_back(write);
      end
    end
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Inputs change at the falling edge of clk and drn_data is sampled there.
  // Step x drives the inputs of cycle x.
  always @(negedge clk) begin
    if ($time != 0) begin
      cycle_step();
      if (cycle > cycle_limit) begin
        fail("watchdog: the run took too many cycles");
        end_run();
      end
      if (error_count > 60)
        end_run();
    end
  end

  // The filler is drawn in every cycle, because Verilator also evaluates a
  // wide function call in the branch that is not taken.
  function automatic void cycle_step();
    bit [1151:0] filler;
    cycle++;
    check_step();
    reset_step();
    apply_writes(cycle + 1);
    beat_step();
    load_step();
    offer_step();
    read_step();
    sleep_step();
    filler = random_data();
    lnk_data = offer_valid ? offer_data : filler;
    scan_in = 8'(random_word());
  endfunction

  // ==========================================================================
  // Drained words
  // ==========================================================================

  function automatic void check_step();
    check_t check;
    while (checks.size() != 0 && checks[0].due <= cycle) begin
      check = checks.pop_front();
      if (check.due != cycle) begin
        fail($sformatf("check of buffer %0d column %0d half %0d missed its cycle", check.buffer, check.column, check.half));
        continue;
      end
      if (!check.known)
        continue;
      words_checked++;
      if (resets_done > 1)
        words_checked_after_reset++;
      if (drn_data !== check.value) begin
        for (int j = 0; j < 8; j++) begin
          if (drn_data[32*j +: 32] !== check.value[32*j +: 32]) begin
            fail($sformatf("drain word of buffer %0d column %0d half %0d: lane %0d is %08h, expected %08h",
                           check.buffer, check.column, check.half, 8 * check.half + j,
                           drn_data[32*j +: 32], check.value[32*j +: 32]));
            break;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Everything in flight when the pin falls is dropped. Write-backs that
  // land from the next edge on are taken as lost, and words due from then
  // on are not checked, but words written before keep their values. The
  // root gate opens with the reset, as the sequencer's enables reset open.
  function automatic void reset_step();
    if (reset_request && !reset_active) begin
      reset_request = 1'b0;
      reset_active = 1'b1;
      reset_left = reset_length;
      rst_n = 1'b0;
      seq_clk_en = 1'b1;
      asleep = 1'b0;
      resets_done++;
      lost_from = cycle + 1;
      lost_to = longint'(1) << 60;
      while (checks.size() != 0 && checks[checks.size() - 1].due >= cycle + 1)
        void'(checks.pop_back());
      reads.delete();
      if (trace)
        $display("trace %0d reset for %0d cycles", cycle, reset_length);
    end

    if (!reset_active)
      return;

    if (reset_left > 0) begin
      reset_left--;
      return;
    end

    // Release, then read back every buffer, columns 0 and 1 first
    rst_n = 1'b1;
    reset_active = 1'b0;
    lost_to = cycle + 8;
    seq_clk_en = 1'b1;
    asleep = 1'b0;
    sleep_wanted = 1'b0;
    pass_column = 0;
    pass_start = -1;
    plan_next_loaded = 1'b0;
    offer_valid = 1'b0;
    link_hold_until = cycle + 20 + random_below(40);
    drain_hold_until = cycle + 2;
    awake_from = cycle + 2;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int b = 0; b < BUFFERS; b++)
        queue_column(b, c);
    end
  endfunction

  function automatic bit quiet();
    return reset_active || reset_request || asleep;
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  // The beat offered in the last step has lnk_beat high in this cycle. Its
  // data was on lnk_data in the last cycle, where the ingress took it.
  function automatic void beat_step();
    int slot;
    slot = int'(cycle % HISTORY);
    lnk_beat = offer_valid;
    beat_history[slot] = offer_valid;
    read_history[slot] = '0;
    write_history[slot] = '0;
    parity_history[slot] = 1'b0;
    if (!offer_valid)
      return;

    if (offer_column == 0) begin
      plan_current = offer_plan;
      pass_start = cycle;
    end
    read_history[slot] = plan_reads(offer_plan);
    write_history[slot] = plan_writes(offer_plan);
    parity_history[slot] = offer_column[0];
    accumulate(offer_plan, offer_column, offer_data);
    last_beat_cycle = cycle;
    beats_done++;
  endfunction

  function automatic bit beat_at(longint at);
    if (at < 1 || at <= cycle - HISTORY)
      return 1'b0;
    return beat_history[int'(at % HISTORY)];
  endfunction

  // The plan of the next row-pass is loaded once the first beat of the
  // running row-pass has been seen, two cycles after its lnk_beat.
  function automatic void load_step();
    seq_plan_load = 1'b0;
    seq_plan = 12'(random_word());
    if (quiet() || cycle < awake_from)
      return;
    if (plan_next_loaded || passes_left == 0)
      return;
    if (pass_start >= 0 && cycle < pass_start + 2)
      return;
    if (!random_percent(pass_column > 120 ? 60 : 10))
      return;
    plan_next = random_plan();
    plan_next_loaded = 1'b1;
    plan_load_cycle = cycle;
    last_load_cycle = cycle;
    seq_plan_load = 1'b1;
    seq_plan = plan_next;
    if (trace)
      $display("trace %0d plan %03h", cycle, plan_next);
  endfunction

  // A beat offered now has lnk_beat high in the next cycle, so the parity
  // rule looks at the lnk_beat of this cycle and the two before.
  function automatic void offer_step();
    bit offer;
    offer_valid = 1'b0;
    if (quiet() || cycle < link_hold_until)
      return;
    if (pass_column == 0 && (passes_left == 0 || !plan_next_loaded || plan_load_cycle >= cycle))
      return;
    if (beat_at(cycle - 2) && (beat_at(cycle - 1) ^ beat_at(cycle)))
      return;
    case (gap_mode)
      GAPS_RANDOM:  offer = !random_percent(gap_percent);
      GAPS_PATTERN: offer = gap_pattern[int'(cycle % longint'(gap_length))];
      default:      offer = 1'b1;
    endcase
    if (!offer)
      return;

    offer_valid = 1'b1;
    offer_column = pass_column;
    offer_plan = pass_column == 0 ? plan_next : plan_current;
    offer_data = random_data();
    if (pass_column == 0)
      plan_next_loaded = 1'b0;
    pass_column++;
    if (pass_column == COLUMNS) begin
      pass_column = 0;
      passes_left--;
      passes_done++;
    end
  endfunction

  // ==========================================================================
  // Drain reads
  // ==========================================================================

  function automatic void queue_column(int buffer, int column);
    read_t read;
    read.buffer = buffer;
    read.column = column;
    for (int h = 0; h < 2; h++) begin
      read.half = h;
      reads.push_back(read);
    end
  endfunction

  function automatic void queue_buffer(int buffer);
    for (int c = 0; c < COLUMNS; c++)
      queue_column(buffer, c);
  endfunction

  function automatic void queue_random_words(int count);
    read_t read;
    for (int i = 0; i < count; i++) begin
      read.buffer = random_below(BUFFERS);
      read.column = random_below(COLUMNS);
      read.half = random_below(2);
      reads.push_back(read);
    end
  endfunction

  // A drain read never meets an accumulation read of its buffer, nor a
  // write-back on its macro, in the same cycle. Write-backs claim their
  // macros three cycles after lnk_beat.
  function automatic bit read_allowed(read_t read);
    int slot;
    slot = int'(cycle % HISTORY);
    if (read_history[slot][read.buffer])
      return 1'b0;
    if (beat_at(cycle - 3)) begin
      slot = int'((cycle - 3) % HISTORY);
      if (write_history[slot][read.buffer] && parity_history[slot] == 1'(read.column))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void read_step();
    read_t read;
    check_t check;
    int found;

    drn_rd_en = 1'b0;
    drn_rd_buf = 2'(random_word());
    drn_rd_col = 7'(random_word());
    drn_rd_half = 1'(random_word());
    if (quiet() || cycle < drain_hold_until || reads.size() == 0)
      return;
    if (!random_percent(drain_percent))
      return;

    found = -1;
    for (int i = 0; i < reads.size() && i < SCAN_DEPTH; i++) begin
      if (read_allowed(reads[i])) begin
        found = i;
        break;
      end
    end
    if (found < 0)
      return;

    read = reads[found];
    reads.delete(found);
    drn_rd_en = 1'b1;
    drn_rd_buf = 2'(read.buffer);
    drn_rd_col = 7'(read.column);
    drn_rd_half = 1'(read.half);
    check.due = cycle + DRAIN_DELAY;
    check.buffer = read.buffer;
    check.column = read.column;
    check.half = read.half;
    check.known = word_known[read.buffer][read.column];
    check.value = row_word[read.buffer][read.column][256*read.half +: 256];
    checks.push_back(check);
    last_read_cycle = cycle;
    words_read++;
  endfunction

  // ==========================================================================
  // Sleep
  // ==========================================================================

  // The root gate closes only after twelve idle cycles, and nothing is
  // sent until four cycles after it opens again.
  function automatic void sleep_step();
    longint resume;
    if (reset_active || reset_request)
      return;
    if (asleep) begin
      if (cycle >= sleep_until) begin
        asleep = 1'b0;
        seq_clk_en = 1'b1;
        resume = cycle + WAKE_CYCLES;
        awake_from = resume;
        if (link_hold_until < resume)
          link_hold_until = resume;
        if (drain_hold_until < resume)
          drain_hold_until = resume;
      end
      return;
    end
    if (!sleep_wanted)
      return;
    if (offer_valid || writes.size() != 0 || checks.size() != 0)
      return;
    if (cycle < last_beat_cycle + IDLE_CYCLES || cycle < last_read_cycle + IDLE_CYCLES
        || cycle < last_load_cycle + IDLE_CYCLES)
      return;
    sleep_wanted = 1'b0;
    asleep = 1'b1;
    seq_clk_en = 1'b0;
    sleep_until = cycle + 5 + random_below(60);
    sleeps_done++;
    if (trace)
      $display("trace %0d asleep until %0d", cycle, sleep_until);
  endfunction

  // ==========================================================================
  // Test thread tasks
  // ==========================================================================

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reset_done();
    while (reset_request || reset_active)
      @(posedge clk);
  endtask

  task automatic partition_reset();
    reset_length = RESET_CYCLES + random_below(9);
    reset_request = 1'b1;
    wait_reset_done();
  endtask

  // A reset that falls among the write-backs of a running row-pass
  task automatic reset_in_stream(int limit);
    int waited;
    waited = 0;
    while (!(pass_column >= 2 && last_beat_cycle == cycle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    clocks(random_below(4));
    partition_reset();
  endtask

  // Link and drain pause together, and the root gate closes once the
  // partition has been idle long enough
  task automatic pause(int length);
    longint finish;
    finish = cycle + longint'(length);
    if (link_hold_until < finish)
      link_hold_until = finish;
    if (drain_hold_until < finish)
      drain_hold_until = finish;
    sleep_wanted = 1'b1;
  endtask

  task automatic choose_modes();
    gap_mode = random_below(3);
    gap_percent = 5 + random_below(55);
    gap_pattern = 16'(random_word()) | 16'h1;
    gap_length = 2 + random_below(9);
    case (random_below(3))
      0:       drain_percent = 100;
      1:       drain_percent = 60;
      default: drain_percent = 25;
    endcase
  endtask

  task automatic drain_everything(int limit);
    int waited;
    for (int b = 0; b < BUFFERS; b++)
      queue_buffer(b);
    drain_percent = 100;
    waited = 0;
    while (reads.size() != 0 || checks.size() != 0 || writes.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d drain reads and %0d words still waiting", reads.size(), checks.size()));
        end_run();
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic void bench_defaults();
    error_count = 0;
    cycle = 0;
    cycle_limit = 60000;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        row_word[b][c] = '0;
        word_known[b][c] = 1'b0;
      end
    end
    writes.delete();
    checks.delete();
    reads.delete();

    passes_left = 0;
    gap_mode = GAPS_NONE;
    gap_percent = 0;
    gap_pattern = 16'h1;
    gap_length = 1;
    pass_column = 0;
    pass_start = -1;
    plan_current = '0;
    plan_next = '0;
    plan_next_loaded = 1'b0;
    plan_load_cycle = 0;
    offer_valid = 1'b0;
    offer_column = 0;
    offer_plan = '0;
    offer_data = '0;
    for (int i = 0; i < HISTORY; i++) begin
      beat_history[i] = 1'b0;
      read_history[i] = '0;
      write_history[i] = '0;
      parity_history[i] = 1'b0;
    end
    last_beat_cycle = 0;
    last_load_cycle = 0;
    link_hold_until = 0;
    drain_percent = 100;
    drain_hold_until = 0;
    last_read_cycle = 0;

    // The pin is low from time 0, so no flop leaves its start state before
    // the reset has acted
    reset_active = 1'b1;
    reset_request = 1'b0;
    reset_length = 0;
    reset_left = RESET_CYCLES;
    lost_from = 0;
    lost_to = longint'(1) << 60;
    sleep_wanted = 1'b0;
    asleep = 1'b0;
    sleep_until = 0;
    awake_from = 0;

    passes_done = 0;
    beats_done = 0;
    for (int k = 0; k < SLOTS; k++)
      slot_first_beats[k] = 0;
    words_read = 0;
    words_checked = 0;
    words_checked_after_reset = 0;
    resets_done = 1;
    sleeps_done = 0;
  endfunction

  initial begin
    int seed;
    bench_defaults();
    rst_n = 1'b0;
    seq_clk_en = 1'b1;
    lnk_beat = 1'b0;
    lnk_data = '0;
    seq_plan_load = 1'b0;
    seq_plan = '0;
    drn_rd_en = 1'b0;
    drn_rd_buf = '0;
    drn_rd_col = '0;
    drn_rd_half = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = random_step(32'(seed) ^ 32'h9A27_0000);
    reset_left = RESET_CYCLES + random_below(9);
    $display("run part, seed %0d", seed);
    wait_reset_done();

    for (int round = 0; round < ROUNDS; round++) begin
      choose_modes();
      passes_left += 4 + random_below(5);
      while (passes_left > 0 || pass_column != 0) begin
        clocks(60 + random_below(400));
        case (random_below(9))
          0:       partition_reset();
          1, 2:    reset_in_stream(400);
          3:       pause(20 + random_below(100));
          4, 5:    queue_buffer(random_below(BUFFERS));
          6:       queue_random_words(1 + random_below(12));
          7:       choose_modes();
          default: ;
        endcase
      end
    end

    drain_everything(20000);
    if (words_checked < 1000)
      fail($sformatf("only %0d drained words were checked", words_checked));
    if (slot_first_beats[2] == 0)
      fail("no beat first-wrote through slot 2");
    if (resets_done < 2 || words_checked_after_reset == 0)
      fail("no word was checked after a reset in traffic");
    clocks(8);
    end_run();
  end

endmodule
