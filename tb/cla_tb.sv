// ===========================================================================
// cla_tb.sv  Top-level testbench of the line accumulator
// ===========================================================================

`timescale 1ns/1ps

module cla_tb;

  import cla_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic            clk;
  logic            aclk;
  logic            rst_n;
  logic            aresetn;
  logic            scan_en;
  logic            test_mode;
  logic [35:0]     scan_in;
  wire  [35:0]     scan_out;

  logic            lnk_valid;
  wire             lnk_ready;
  logic [4607:0]   lnk_data;
  logic [10:0]     lnk_row;
  logic [5:0]      lnk_pass;

  wire             drn_valid;
  logic            drn_ready;
  wire  [1023:0]   drn_data;
  wire  [10:0]     drn_row;
  wire  [6:0]      drn_col;
  wire             drn_half;

  logic            s_axi_awvalid;
  wire             s_axi_awready;
  logic [11:0]     s_axi_awaddr;
  logic [2:0]      s_axi_awprot;
  logic            s_axi_wvalid;
  wire             s_axi_wready;
  logic [31:0]     s_axi_wdata;
  logic [3:0]      s_axi_wstrb;
  wire             s_axi_bvalid;
  logic            s_axi_bready;
  wire  [1:0]      s_axi_bresp;
  logic            s_axi_arvalid;
  wire             s_axi_arready;
  logic [11:0]     s_axi_araddr;
  logic [2:0]      s_axi_arprot;
  wire             s_axi_rvalid;
  logic            s_axi_rready;
  wire  [31:0]     s_axi_rdata;
  wire  [1:0]      s_axi_rresp;
  wire             irq;

  cla_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  // aclk toggles on every rising edge of clk, so its rising edges fall on
  // every second rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6734;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LAYERS_MAX       = 64;
  localparam int SLOTS            = 8;
  localparam int REQUESTS         = 1024;
  localparam int LATENCY_BOUND    = 12;
  localparam int STALL_BOUND      = LATENCY_BOUND + 3;
  localparam int SETTLE_CYCLES    = 24;
  localparam int SLEEP_CYCLES     = 52;
  localparam int WAKE_BOUND       = 16;

  localparam int OPEN_BY_WRITE    = 0;
  localparam int OPEN_ALREADY     = 1;
  localparam int OPEN_AFTER_RESET = 2;

  localparam int LINK_STREAM      = 0;
  localparam int LINK_PATTERN     = 1;
  localparam int LINK_RANDOM      = 2;

  localparam int DRAIN_HIGH       = 0;
  localparam int DRAIN_RANDOM     = 1;
  localparam int DRAIN_PULSE      = 2;

  localparam int WRITE_IDLE       = 0;
  localparam int WRITE_REQUEST    = 1;
  localparam int WRITE_RESPONSE   = 2;

  localparam int READ_IDLE        = 0;
  localparam int READ_REQUEST     = 1;
  localparam int READ_RESPONSE    = 2;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string      test_name;
  bit         trace;
  int         error_count;
  longint     cycle;
  longint     axi_cycle;
  longint     cycle_limit;
  bit [31:0]  random_state;

  bit [7:0]   core_pin_history;
  bit [7:0]   axi_pin_history;
  bit         start_mode;
  bit         core_armed;
  bit         axi_armed;
  bit         core_reset_now;
  bit         core_reset_data;
  bit         core_reset_held;
  bit         axi_reset_now;
  bit         axi_reset_data;
  bit         axi_reset_held;
  int         core_resets_seen;
  int         axi_resets_seen;

  // ==========================================================================
  // Link stream state
  // ==========================================================================

  int         sequence_layers;
  int         sequence_height [LAYERS_MAX];
  int         sequence_passes [LAYERS_MAX];
  int         open_mode;
  bit         keep_enabled;
  bit         stream_active;
  int         send_layer;
  int         send_row;
  int         send_pass;
  int         send_column;
  longint     beat_index;
  bit [31:0]  stimulus_seed;
  longint     row_base;
  longint     sequence_beats_total;
  longint     sequence_beats_accepted;
  longint     sequence_row_passes;
  longint     first_accept_cycle;
  longint     last_accept_cycle;
  realtime    first_accept_time;
  realtime    last_accept_time;
  longint     last_valid_cycle;
  longint     beat_offer_cycle;
  int         beat_wait_last;
  bit [23:0]  beat_value [192];
  bit         link_taken_last;
  bit [2:0]   accept_history;

  int         auto_state [LAYERS_MAX + 1];
  int         auto_id [LAYERS_MAX + 1];
  longint     auto_first_due;

  int         link_mode;
  bit [15:0]  link_pattern;
  int         link_pattern_length;
  int         link_gap_percent;
  longint     link_hold_at;
  bit         link_hold;
  int         tag_error_percent;
  bit         no_refusal_check;
  int         refusal_check_layer;
  longint     refusals_checked;
  bit         refused_last;
  bit         forbid_accept;
  bit         expect_link_closed;
  bit         no_layer_ahead;
  longint     history_110_refusals;
  longint     history_101_refusals;
  longint     link_refusals;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    int      row_a;
    int      row_b;
    int      slot_a;
    int      slot_b;
    bit      pair;
    bit      last;
    int      layer;
    longint  complete_cycle;
    longint  serial;
    int      backlog;
    int      held;
    int      head_taken;
    bit      window_stall;
  } job_t;

  bit [31:0]  row_store [SLOTS][8192];
  bit         slot_pending [SLOTS];
  job_t       jobs [$];
  int         job_word;
  longint     jobs_pushed;
  longint     words_drained;
  longint     rows_drained;
  longint     last_drain_cycle;
  longint     last_ready_low_cycle;
  int         latency_max;
  int         latency_expect;
  int         latency_expect_layer;
  int         latency_expect_row;
  bit         latency_expect_seen;
  longint     latency_rows;
  longint     latency_checked;

  bit         drain_hold_last;
  bit [1023:0] held_data;
  bit [10:0]  held_row;
  bit [6:0]   held_col;
  bit         held_half;

  int         drain_mode;
  int         drain_low_percent;
  int         drain_pulse_period;
  int         drain_stall_left;
  longint     stall_job [$];
  int         stall_word [$];
  int         stall_length [$];
  int         window_stall_length;
  int         window_words_bound;
  longint     window_row_stalled;
  int         window_words [4];
  bit [7:0]   ready_history;
  int         window_rows;
  int         window_misses;
  int         window_unpredicted;
  int         window_latency_max;

  bit         case_mode;
  int         case_row_layer [$];
  int         case_row_index [$];
  bit [31:0]  case_row_checksum [$];
  int         case_row_next;
  bit [31:0]  checksum_slot [SLOTS];

  // ==========================================================================
  // Register state
  // ==========================================================================

  typedef struct {
    bit [11:0]  address;
    bit [31:0]  data;
    bit [3:0]   strobe;
    int         id;
    bit         automatic_write;
  } request_t;

  request_t   write_queue [$];
  request_t   read_queue [$];
  bit         request_done [REQUESTS];
  bit         request_aborted [REQUESTS];
  bit [1:0]   request_response [REQUESTS];
  bit [31:0]  request_data [REQUESTS];
  longint     request_handshake [REQUESTS];
  int         next_request_id;
  int         after_reset_read;

  int         write_state;
  request_t   write_current;
  longint     write_seen_cycle;
  longint     write_handshake_cycle;
  longint     write_handshake_cycle_clk;
  bit         write_response_seen;
  bit [1:0]   write_response_held;
  bit         write_apply;

  int         read_state;
  request_t   read_current;
  longint     read_seen_cycle;
  longint     read_handshake_cycle;
  bit         read_response_seen;
  bit [33:0]  read_response_held;
  bit         read_expect_valid;
  bit [31:0]  read_expect_value;
  bit [31:0]  read_expect_mask;

  int         response_delay_percent;

  bit [31:0]  shadow_ctrl;
  bit [31:0]  shadow_layer;
  bit [31:0]  shadow_irq_enable;
  bit [31:0]  model_irq_status;
  int         model_tag_errors;
  bit [31:0]  model_layers_done;
  longint     core_event_cycle;
  longint     irq_settle_until;
  longint     layer_done_cycle;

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
    if (jobs.size() != 0 && error_count == 0)
      fail($sformatf("%0d drain jobs never drained", jobs.size()));
    $display("run %s: %0d cycles, %0d words, %0d rows, latency max %0d, %0d errors",
             test_name, cycle, words_drained, rows_drained, latency_max, error_count);
    $display("run %s: %0d core and %0d AXI resets, %0d cycles with a beat refused",
             test_name, core_resets_seen, axi_resets_seen, link_refusals);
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

  // ==========================================================================
  // Reset pins seen at the clock edges
  // ==========================================================================

  // A clock edge t is in reset when the pin was low at edge t-2: the
  // synchronizer's second stage shows it after edge t-1, and the flops behind
  // it take their reset value at edge t. In test mode the pin acts at once,
  // and the bench then moves the pins only in the first half of a cycle.
  always @(posedge clk)
    core_pin_history = {core_pin_history[6:0], rst_n === 1'b1};

  always @(posedge aclk)
    axi_pin_history = {axi_pin_history[6:0], aresetn === 1'b1};

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Every input changes at a falling edge of clk and every output is
  // sampled there, so a transfer is known in the cycle in which it happens.
  // A four-state clk falls from its unknown start at time 0: that edge is
  // not a cycle.
  always @(negedge clk) begin
    if ($time != 0) begin
      cycle_step();
      if (aclk == 1'b0)
        axi_step();
      if (cycle > cycle_limit) begin
        fail("watchdog: the run took too many cycles");
        end_run();
      end
      if (error_count > 60)
        end_run();
    end
  end

  function automatic void cycle_step();
    cycle++;
    core_reset_now = !core_pin_history[1];
    core_reset_data = !core_pin_history[1] && !core_pin_history[2];
    if (test_mode === 1'b1) begin
      core_reset_now = rst_n !== 1'b1;
      core_reset_data = core_reset_now && !core_pin_history[0];
    end

    if (start_mode) begin
      random_core_inputs();
      return;
    end

    if (!core_armed && !core_reset_now) begin
      lnk_valid = 1'b0;
      drn_ready = 1'b1;
      return;
    end

    if (core_reset_now) begin
      if (!core_reset_held)
        core_reset_begin();
      core_reset_held = 1'b1;
      core_armed = 1'b1;
    end else if (core_reset_held) begin
      core_reset_held = 1'b0;
      core_event_cycle = cycle;
    end

    drain_step();
    link_step();
    auto_write_step();
  endfunction

  function automatic void random_core_inputs();
    lnk_valid = random_word() % 2 == 0;
    for (int i = 0; i < 144; i++)
      lnk_data[32*i +: 32] = random_word();
    lnk_row = 11'(random_word());
    lnk_pass = 6'(random_word());
    drn_ready = random_word() % 2 == 0;
    scan_in[31:0] = random_word();
    scan_in[35:32] = 4'(random_word());
    scan_en = 1'b0;
  endfunction

  function automatic void core_reset_begin();
    core_resets_seen++;
    if (stream_active || jobs.size() != 0)
      $display("note: core reset at cycle %0d drops %0d drain jobs", cycle, jobs.size());
    stream_active = 1'b0;
    jobs.delete();
    job_word = 0;
    for (int s = 0; s < SLOTS; s++)
      slot_pending[s] = 1'b0;
    drain_hold_last = 1'b0;
    drain_stall_left = 0;
    model_irq_status = 32'd0;
    model_tag_errors = 0;
    model_layers_done = 32'd0;
    core_event_cycle = cycle;
    irq_settle_until = cycle + SETTLE_CYCLES;
    for (int i = write_queue.size() - 1; i >= 0; i--) begin
      if (write_queue[i].automatic_write) begin
        request_aborted[write_queue[i].id % REQUESTS] = 1'b1;
        write_queue.delete(i);
      end
    end
    for (int i = 0; i <= LAYERS_MAX; i++)
      auto_state[i] = 2;
    no_layer_ahead = shadow_ctrl[0] == 1'b0;
  endfunction

  // ==========================================================================
  // Link driver and checks
  // ==========================================================================

  function automatic bit link_may_offer();
    int height;
    int passes;
    if (!stream_active || rst_n !== 1'b1 || core_reset_now)
      return 1'b0;
    if (sequence_beats_accepted >= sequence_beats_total)
      return 1'b0;
    if (link_hold || sequence_beats_accepted == link_hold_at)
      return 1'b0;
    height = sequence_height[send_layer];
    passes = sequence_passes[send_layer];
    if (send_row == height - 1 && send_pass == passes - 1 && send_column == 0) begin
      if (auto_required(send_layer + 1) && auto_state[send_layer + 1] != 2)
        return 1'b0;
    end
    case (link_mode)
      LINK_PATTERN: return link_pattern[int'(cycle % longint'(link_pattern_length))];
      LINK_RANDOM:  return !random_percent(link_gap_percent);
      default:      return 1'b1;
    endcase
  endfunction

  function automatic void build_beat();
    bit [31:0] value;
    bit [31:0] index;
    index = 32'(beat_index) * 32'd192;
    for (int n = 0; n < 64; n++) begin
      for (int k = 0; k < 3; k++) begin
        value = stimulus_hash(stimulus_seed, index + 32'(3 * n + k));
        beat_value[3 * n + k] = value[23:0];
        lnk_data[72 * n + 24 * k +: 24] = value[23:0];
      end
    end
    lnk_row = 11'(send_row);
    lnk_pass = 6'(send_pass);
    if (tag_error_percent > 0 && random_percent(tag_error_percent)) begin
      case (random_below(3))
        0:       lnk_row = lnk_row ^ 11'(1 << random_below(11));
        1:       lnk_pass = lnk_pass ^ 6'(1 << random_below(6));
        default: begin
          lnk_row = lnk_row + 11'd1;
          lnk_pass = lnk_pass + 6'd1;
        end
      endcase
    end
  endfunction

  function automatic void link_step();
    bit ready;
    bit transfer;
    bit refuse;

    ready = lnk_ready === 1'b1;
    refuse = accept_history[2] && (accept_history[1] ^ accept_history[0]);

    if (core_reset_now) begin
      lnk_valid = 1'b0;
    end else if (!(lnk_valid === 1'b1 && !link_taken_last)) begin
      lnk_valid = 1'b0;
      if (link_may_offer()) begin
        build_beat();
        lnk_valid = 1'b1;
        beat_offer_cycle = cycle;
      end
    end
    if (lnk_valid === 1'b1)
      last_valid_cycle = cycle;

    if (core_armed) begin
      if (core_reset_now) begin
        if (lnk_ready !== 1'b0)
          fail("lnk_ready is not low during the core reset");
      end else begin
        if ($isunknown(lnk_ready))
          fail("lnk_ready is unknown");
        if (refuse && ready)
          fail("lnk_ready is high against the parity rule");
        if (expect_link_closed && ready)
          fail("lnk_ready is high while the core should be asleep");
        if (no_layer_ahead && ready)
          fail("lnk_ready is high with every beat of the open layers taken and CTRL.EN clear");
      end
    end

    if (lnk_valid === 1'b1 && refuse) begin
      if (accept_history[1])
        history_110_refusals++;
      else
        history_101_refusals++;
    end

    transfer = lnk_valid === 1'b1 && ready;
    if (lnk_valid === 1'b1 && !ready)
      link_refusals++;
    if (no_refusal_check && stream_active && lnk_valid === 1'b1 && !ready && sequence_beats_accepted > 0
        && send_layer >= refusal_check_layer) begin
      refusals_checked++;
      // One failure for each hold, and its length at the end of the sequence
      if (!refused_last)
        fail($sformatf("beat %0d of the sequence (layer %0d, row %0d, pass %0d, column %0d) refused with %0d words waiting, in a run where the link is never refused",
                     sequence_beats_accepted, send_layer, send_row, send_pass, send_column, words_to_take()));
    end
    refused_last = lnk_valid === 1'b1 && !ready;

    accept_history = {accept_history[1:0], transfer};
    link_taken_last = transfer;
    if (trace)
      $display("trace %0d link valid %b ready %b drain valid %b ready %b random %h", cycle, lnk_valid, lnk_ready, drn_valid, drn_ready, random_state);
    if (transfer)
      accept_beat();
  endfunction

  function automatic int words_to_take();
    int words;
    words = -job_word;
    foreach (jobs[i]) begin
      words += job_words(jobs[i]);
      if (i > 0)
        words -= jobs[i].head_taken;
    end
    return words;
  endfunction

  function automatic void zero_row(int y);
    int slot;
    slot = int'((row_base + longint'(y)) % SLOTS);
    if (slot_pending[slot])
      fail($sformatf("row %0d starts while the row held %0d rows earlier is still draining", y, SLOTS));
    for (int i = 0; i < 8192; i++)
      row_store[slot][i] = 32'd0;
  endfunction

  function automatic void push_job(int row_a, int row_b, bit pair, bit last);
    job_t job;
    job.row_a = row_a;
    job.row_b = row_b;
    job.slot_a = int'((row_base + longint'(row_a)) % SLOTS);
    job.slot_b = int'((row_base + longint'(row_b)) % SLOTS);
    job.pair = pair;
    job.last = last;
    job.layer = send_layer;
    job.complete_cycle = cycle;
    job.serial = jobs_pushed;
    job.backlog = words_to_take();
    job.held = beat_wait_last;
    job.head_taken = 0;
    job.window_stall = window_stall_length > 0 && ready_history == ~(8'((1 << window_stall_length) - 1) << 1);
    if (window_stall_length > 0 && !job.window_stall) begin
      if (pair || window_words_bound < 0)
        window_unpredicted++;
      else
        window_misses++;
    end
    if (window_stall_length > 0 && beat_wait_last > 0)
      window_words_bound = window_words[3];
    jobs_pushed++;
    slot_pending[job.slot_a] = 1'b1;
    if (pair)
      slot_pending[job.slot_b] = 1'b1;
    jobs.push_back(job);
    if (trace)
      $display("trace %0d job of row %0d, pair %b, %0d words ahead", cycle, row_a, pair, job.backlog);
  endfunction

  function automatic void accept_beat();
    int height;
    int passes;
    int y;
    int slot;
    int column_base;
    bit [23:0] value;

    if (forbid_accept)
      fail("beat accepted while no layer is open");
    if (!stream_active) begin
      fail("beat accepted outside a sequence");
      return;
    end
    height = sequence_height[send_layer];
    passes = sequence_passes[send_layer];

    if (lnk_row !== 11'(send_row) || lnk_pass !== 6'(send_pass)) begin
      if (model_tag_errors < 16'hFFFF)
        model_tag_errors++;
      model_irq_status = model_irq_status | IRQ_TAG_ERROR;
      core_event_cycle = cycle;
      irq_settle_until = cycle + SETTLE_CYCLES;
    end

    if (sequence_beats_accepted == 0) begin
      first_accept_cycle = cycle;
      first_accept_time = $realtime;
    end
    last_accept_cycle = cycle;
    last_accept_time = $realtime;
    beat_wait_last = int'(cycle - beat_offer_cycle);
    sequence_beats_accepted++;
    if (send_column == 0)
      sequence_row_passes++;

    // First touch of a row
    if (send_pass == 0 && send_column == 0) begin
      if (send_row == 0) begin
        zero_row(0);
        if (height > 1)
          zero_row(1);
      end else if (send_row + 1 < height) begin
        zero_row(send_row + 1);
      end
    end

    // Accumulate
    column_base = send_column * 64;
    for (int k = 0; k < 3; k++) begin
      y = send_row + 1 - k;
      if (y >= 0 && y < height) begin
        slot = int'((row_base + longint'(y)) % SLOTS);
        for (int n = 0; n < 64; n++) begin
          value = beat_value[3 * n + k];
          row_store[slot][column_base + n] = row_store[slot][column_base + n] + {{8{value[23]}}, value};
        end
      end
    end

    // Completed rows
    if (send_column == 127 && send_pass == passes - 1) begin
      if (send_row == height - 1) begin
        if (height == 1)
          push_job(0, 0, 1'b0, 1'b1);
        else
          push_job(height - 2, height - 1, 1'b1, 1'b1);
      end else if (send_row >= 1) begin
        push_job(send_row - 1, 0, 1'b0, 1'b0);
      end
    end

    // Register writes for the layers ahead
    if (send_row == height - 1 && send_pass == passes - 1 && send_column == 31)
      auto_trigger(send_layer + 2);
    if (open_mode == OPEN_AFTER_RESET && sequence_beats_accepted == 1)
      auto_trigger(1);

    // Next position
    beat_index++;
    send_column++;
    if (send_column == 128) begin
      send_column = 0;
      send_pass++;
      if (send_pass == passes) begin
        send_pass = 0;
        send_row++;
        if (send_row == height) begin
          send_row = 0;
          row_base += longint'(height);
          send_layer++;
        end
      end
    end
    if (sequence_beats_accepted >= sequence_beats_total) begin
      stream_active = 1'b0;
      no_layer_ahead = !keep_enabled;
    end
  endfunction

  // ==========================================================================
  // Register writes that follow the layer sequence
  // ==========================================================================

  // Write i sets LAYER for layer i, or clears CTRL.EN after the last layer.
  // It must land after layer i-1 has opened and before layer i-1's last
  // row-pass starts, when layer i opens.
  function automatic bit auto_required(int index);
    if (index < 1 || index > sequence_layers)
      return 1'b0;
    if (index == sequence_layers)
      return !keep_enabled;
    return 1'b1;
  endfunction

  function automatic void auto_trigger(int index);
    request_t request;
    if (!auto_required(index) || auto_state[index] != 0)
      return;
    request.id = next_request_id;
    next_request_id++;
    request.strobe = 4'hF;
    request.automatic_write = 1'b1;
    if (index == sequence_layers) begin
      request.address = ADDRESS_CTRL;
      request.data = 32'd0;
    end else begin
      request.address = ADDRESS_LAYER;
      request.data = layer_word(sequence_height[index], sequence_passes[index]);
    end
    request_done[request.id % REQUESTS] = 1'b0;
    request_aborted[request.id % REQUESTS] = 1'b0;
    write_queue.push_back(request);
    auto_id[index] = request.id;
    auto_state[index] = 1;
  endfunction

  function automatic void auto_write_step();
    if (stream_active && open_mode != OPEN_AFTER_RESET && auto_state[1] == 0 && cycle >= auto_first_due)
      auto_trigger(1);
    for (int i = 1; i <= sequence_layers; i++) begin
      if (auto_state[i] == 1 && request_done[auto_id[i] % REQUESTS])
        auto_state[i] = 2;
    end
  endfunction

  // ==========================================================================
  // Drain port
  // ==========================================================================

  function automatic int job_words(job_t job);
    return job.pair ? 512 : 256;
  endfunction

  function automatic int head_words(job_t job);
    return job.pair ? 4 : 2;
  endfunction

  // Place of word w of a job's head or body: the row (second row of a pair
  // or not), the column and the half
  function automatic void word_place(job_t job, bit head, int w, output bit second, output int column,
                                     output int half);
    half = w % 2;
    if (head) begin
      second = w >= 2;
      column = 0;
    end else begin
      second = w >= 254;
      column = (w % 254) / 2 + 1;
    end
  endfunction

  function automatic void drain_step();
    bit transfer;

    for (int i = 3; i > 0; i--)
      window_words[i] = window_words[i - 1];
    window_words[0] = words_to_take();

    if (jobs.size() != 0) begin
      for (int i = 0; i < stall_job.size(); i++) begin
        if (stall_job[i] == jobs[0].serial && stall_word[i] == job_word) begin
          drain_stall_left = stall_length[i];
          stall_job.delete(i);
          stall_word.delete(i);
          stall_length.delete(i);
          break;
        end
      end
    end

    if (window_stall_length > 0 && drain_stall_left == 0 && completing_beat_due()) begin
      drain_stall_left = window_stall_length;
      window_row_stalled = sequence_row_passes;
    end

    if (drain_stall_left < 0) begin
      drn_ready = write_handshake_now();
      if (drn_ready)
        drain_stall_left = 0;
    end else if (drain_stall_left > 0) begin
      drn_ready = 1'b0;
      drain_stall_left--;
    end else begin
      case (drain_mode)
        DRAIN_RANDOM: drn_ready = !random_percent(drain_low_percent);
        DRAIN_PULSE:  drn_ready = (cycle % longint'(drain_pulse_period)) != 0;
        default:      drn_ready = 1'b1;
      endcase
    end
    if (!drn_ready)
      last_ready_low_cycle = cycle;
    ready_history = {ready_history[6:0], drn_ready};

    if (core_armed) begin
      if (core_reset_now) begin
        if (drn_valid !== 1'b0)
          fail("drn_valid is not low during the core reset");
        if (core_reset_data && (drn_data !== '0 || drn_row !== '0 || drn_col !== '0 || drn_half !== 1'b0))
          fail("drain word and tags are not at their reset value during the core reset");
      end else begin
        if ($isunknown(drn_valid))
          fail("drn_valid is unknown");
        if (drain_hold_last) begin
          if (drn_valid !== 1'b1)
            fail("drn_valid dropped before the word was taken");
          else if (drn_data !== held_data || drn_row !== held_row || drn_col !== held_col || drn_half !== held_half)
            fail("drain word or tags changed while drn_valid waited for drn_ready");
        end
      end
    end

    transfer = drn_valid === 1'b1 && drn_ready;
    if (transfer && core_reset_now)
      fail("drain word transferred in the core reset");
    else if (transfer)
      check_word();

    drain_hold_last = drn_valid === 1'b1 && !drn_ready && !core_reset_now && core_armed;
    if (drain_hold_last) begin
      held_data = drn_data;
      held_row = drn_row;
      held_col = drn_col;
      held_half = drn_half;
    end
  endfunction

  // Cycle a of a completing beat is predicted in cycle t = a - L, where L is
  // the stall length, from what the bench sees: the position it offers now,
  // lnk_ready of this cycle, and the words still to take in cycle a - 3, when
  // the permit for a is decided. A beat of column 127 - L taken now is
  // followed back to back. A refused completing beat is expected to be taken
  // once the words still to take in a - 3 have fallen to the count seen at
  // the last refused completing beat of the case. Every prediction is checked
  // against the drn_ready history when the beat is accepted. The first refused
  // beat and the row pair have no earlier example and are not measured.
  function automatic bit completing_beat_due();
    if (!stream_active || core_reset_now || !link_may_offer() || send_pass != sequence_passes[send_layer] - 1
        || window_row_stalled == sequence_row_passes)
      return 1'b0;
    if (send_column < 127 && !(lnk_ready === 1'b1 && send_column == 127 - window_stall_length))
      return 1'b0;
    if (send_column == 127 && lnk_ready === 1'b1)
      return 1'b0;
    return window_words_bound < 0 || window_words[3 - window_stall_length] <= window_words_bound;
  endfunction

  // A stall of length -1 holds the word until the cycle in which a register
  // write completes its handshake, so that both meet on one clock edge.
  function automatic bit write_handshake_now();
    return aclk == 1'b0 && write_state == WRITE_REQUEST && s_axi_awready === 1'b1 && !axi_reset_now;
  endfunction

  // Heads leave in job order and bodies in job order, and a head goes
  // between two columns of the body in progress. Where either may come
  // next, the tags choose.
  function automatic void check_word();
    job_t job;
    int h;
    int j;
    int w;
    int body_w;
    bit head;
    int row;
    int slot;
    int column;
    int half;
    bit second;
    bit [31:0] expected;
    bit [31:0] got;
    int channel;
    int latency;
    int bad_lanes;
    string detail;

    last_drain_cycle = cycle;
    if (jobs.size() == 0) begin
      fail($sformatf("drain word (row %0d, column %0d, half %0d) with no completed row",
                     drn_row, drn_col, drn_half));
      return;
    end

    // Stream of the word
    h = -1;
    foreach (jobs[i]) begin
      if (h < 0 && jobs[i].head_taken < head_words(jobs[i]))
        h = i;
    end
    body_w = job_word - head_words(jobs[0]);
    if (h >= 0 && jobs[h].head_taken > 0)
      head = 1'b1;
    else if (h == 0)
      head = 1'b1;
    else if (h < 0 || body_w % 2 == 1)
      head = 1'b0;
    else
      head = drn_row === 11'(jobs[h].row_a) && drn_col === 7'd0 && drn_half === 1'b0;
    j = head ? h : 0;
    job = jobs[j];
    w = head ? job.head_taken : body_w;
    word_place(job, head, w, second, column, half);
    row = second ? job.row_b : job.row_a;
    slot = second ? job.slot_b : job.slot_a;

    if (drn_row !== 11'(row) || drn_col !== 7'(column) || drn_half !== 1'(half))
      fail($sformatf("drain tags row %0d column %0d half %0d, expected row %0d column %0d half %0d",
                     drn_row, drn_col, drn_half, row, column, half));

    // Data
    bad_lanes = 0;
    detail = "";
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        channel = 16 * p + 8 * half + k;
        expected = row_store[slot][column * 64 + channel];
        got = drn_data[256 * p + 32 * k +: 32];
        if (got !== expected) begin
          if (bad_lanes == 0)
            detail = $sformatf("channel %0d is %08h, expected %08h", channel, got, expected);
          bad_lanes++;
        end
        if (case_mode)
          checksum_slot[slot] = checksum_slot[slot] + got * checksum_weight(column, channel);
      end
    end
    if (bad_lanes != 0) begin
      fail($sformatf("drain data of row %0d column %0d half %0d (layer %0d): %0d channels wrong, %s",
                     row, column, half, job.layer, bad_lanes, detail));
    end

    // Latency of the row's first word
    if (column == 0 && half == 0) begin
      latency = int'(cycle - job.complete_cycle);
      latency_rows++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency_expect >= 0 && job.layer == latency_expect_layer && row == latency_expect_row) begin
        latency_expect_seen = 1'b1;
        if (latency != latency_expect)
          fail($sformatf("row %0d of layer %0d: first word %0d cycles after its completing beat, expected %0d",
                         row, job.layer, latency, latency_expect));
      end
      if (last_ready_low_cycle < job.complete_cycle - 3) begin
        latency_checked++;
        if (latency > LATENCY_BOUND)
          fail($sformatf("row %0d of layer %0d: first word %0d cycles after its completing beat (%0d words ahead, beat held %0d cycles, drn_ready last low %0d cycles before it)",
                         row, job.layer, latency, job.backlog, job.held, job.complete_cycle - last_ready_low_cycle));
      end else if (job.window_stall && last_ready_low_cycle < job.complete_cycle) begin
        latency_checked++;
        window_rows++;
        if (latency > window_latency_max)
          window_latency_max = latency;
        if (latency > STALL_BOUND)
          fail($sformatf("row %0d of layer %0d: first word %0d cycles after its completing beat, with drn_ready low in the %0d cycles before it (%0d words ahead)",
                         row, job.layer, latency, window_stall_length, job.backlog));
      end
    end

    // End of a row
    if (!head && w % 254 == 253) begin
      rows_drained++;
      slot_pending[slot] = 1'b0;
      if (case_mode)
        case_compare(job.layer, row, checksum_slot[slot]);
      checksum_slot[slot] = 32'd0;
    end

    words_drained++;
    if (head)
      jobs[h].head_taken++;
    if (j == 0)
      job_word++;
    if (j == 0 && job_word == job_words(job)) begin
      void'(jobs.pop_front());
      job_word = jobs.size() != 0 ? jobs[0].head_taken : 0;
      if (job.last) begin
        model_layers_done++;
        model_irq_status = model_irq_status | IRQ_LAYER_DONE;
        layer_done_cycle = cycle;
        core_event_cycle = cycle;
        irq_settle_until = cycle + SETTLE_CYCLES;
      end
    end
  endfunction

  function automatic void case_compare(int layer, int row, bit [31:0] checksum);
    if (case_row_next >= case_row_layer.size()) begin
      fail($sformatf("row %0d of layer %0d drained beyond the case file", row, layer));
      return;
    end
    if (case_row_layer[case_row_next] != layer || case_row_index[case_row_next] != row)
      fail($sformatf("drained row %0d of layer %0d, the case file has row %0d of layer %0d next",
                     row, layer, case_row_index[case_row_next], case_row_layer[case_row_next]));
    else if (case_row_checksum[case_row_next] != checksum)
      fail($sformatf("row %0d of layer %0d: checksum %08h, the case file has %08h",
                     row, layer, checksum, case_row_checksum[case_row_next]));
    case_row_next++;
  endfunction

  // ==========================================================================
  // AXI4-Lite master and checks
  // ==========================================================================

  function automatic void axi_step();
    bit pin_high;
    axi_cycle++;
    axi_reset_now = !axi_pin_history[1];
    axi_reset_data = !axi_pin_history[1] && !axi_pin_history[2];
    if (test_mode === 1'b1) begin
      axi_reset_now = aresetn !== 1'b1;
      axi_reset_data = axi_reset_now && !axi_pin_history[0];
    end

    if (start_mode) begin
      random_axi_inputs();
      return;
    end

    if (!axi_armed && !axi_reset_now) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      return;
    end

    if (axi_reset_now) begin
      if (!axi_reset_held)
        axi_reset_begin();
      axi_reset_held = 1'b1;
      axi_armed = 1'b1;
    end else if (axi_reset_held) begin
      axi_reset_held = 1'b0;
    end

    if (axi_armed)
      axi_output_checks();

    pin_high = aresetn === 1'b1;
    write_apply = 1'b0;
    write_channel_step(pin_high);
    read_channel_step(pin_high);
    if (write_apply)
      apply_write(write_current);

    if (axi_armed && !axi_reset_now && core_armed && cycle > irq_settle_until) begin
      if (irq !== |(model_irq_status & shadow_irq_enable))
        fail($sformatf("irq is %b with IRQ_STATUS %0h and IRQ_ENABLE %0h",
                       irq, model_irq_status, shadow_irq_enable));
    end
  endfunction

  function automatic void random_axi_inputs();
    s_axi_awvalid = random_word() % 2 == 0;
    s_axi_awaddr = 12'(random_word());
    s_axi_awprot = 3'(random_word());
    s_axi_wvalid = random_word() % 2 == 0;
    s_axi_wdata = random_word();
    s_axi_wstrb = 4'(random_word());
    s_axi_bready = random_word() % 2 == 0;
    s_axi_arvalid = random_word() % 2 == 0;
    s_axi_araddr = 12'(random_word());
    s_axi_arprot = 3'(random_word());
    s_axi_rready = random_word() % 2 == 0;
  endfunction

  function automatic void axi_reset_begin();
    axi_resets_seen++;
    if (write_state != WRITE_IDLE)
      request_aborted[write_current.id % REQUESTS] = 1'b1;
    if (read_state != READ_IDLE)
      request_aborted[read_current.id % REQUESTS] = 1'b1;
    write_state = WRITE_IDLE;
    read_state = READ_IDLE;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    for (int i = write_queue.size() - 1; i >= 0; i--) begin
      if (write_queue[i].automatic_write) begin
        request_aborted[write_queue[i].id % REQUESTS] = 1'b1;
        write_queue.delete(i);
      end
    end
    shadow_ctrl = 32'd0;
    shadow_layer = 32'd0;
    shadow_irq_enable = 32'd0;
    irq_settle_until = cycle + SETTLE_CYCLES;
  endfunction

  function automatic void axi_output_checks();
    if (axi_reset_now) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("an AXI handshake output is not low during the AXI reset");
      if (axi_reset_data && (s_axi_bresp !== 2'd0 || s_axi_rresp !== 2'd0 || s_axi_rdata !== 32'd0 || irq !== 1'b0))
        fail("an AXI data output or irq is not at its reset value during the AXI reset");
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("an AXI handshake output or irq is unknown");
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
    end
  endfunction

  function automatic void write_channel_step(bit pin_high);
    bit ready;
    bit response;
    ready = s_axi_awready === 1'b1 && !axi_reset_now;
    response = s_axi_bvalid === 1'b1 && !axi_reset_now;

    case (write_state)
      WRITE_IDLE: begin
        if (ready)
          fail("s_axi_awready without a write request");
        if (response)
          fail("s_axi_bvalid without a write");
        s_axi_bready = !random_percent(response_delay_percent);
        if (pin_high && write_queue.size() != 0) begin
          write_current = write_queue.pop_front();
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_awaddr = write_current.address;
          s_axi_awprot = 3'(random_word());
          s_axi_wdata = write_current.data;
          s_axi_wstrb = write_current.strobe;
          write_state = WRITE_REQUEST;
          write_seen_cycle = axi_reset_now ? -1 : axi_cycle;
        end else begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
      WRITE_REQUEST: begin
        if (ready) begin
          if (write_seen_cycle < 0 || axi_cycle != write_seen_cycle + 1)
            fail("s_axi_awready not in the cycle after the write request");
          write_handshake_cycle = axi_cycle;
          write_handshake_cycle_clk = cycle;
          request_handshake[write_current.id % REQUESTS] = axi_cycle;
          write_state = WRITE_RESPONSE;
          write_response_seen = 1'b0;
          write_apply = 1'b1;
        end else begin
          if (write_seen_cycle >= 0 && axi_cycle == write_seen_cycle + 1)
            fail("s_axi_awready missing in the cycle after the write request");
          if (write_seen_cycle < 0 && !axi_reset_now)
            write_seen_cycle = axi_cycle;
        end
        if (response)
          fail("s_axi_bvalid before the write handshake");
      end
      default: begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (axi_cycle == write_handshake_cycle + 1 && !response)
          fail("s_axi_bvalid missing in the cycle after the write handshake");
        if (write_response_seen && !response)
          fail("s_axi_bvalid dropped before s_axi_bready");
        if (write_response_seen && response && s_axi_bresp !== write_response_held)
          fail("s_axi_bresp changed while waiting for s_axi_bready");
        if (response) begin
          write_response_seen = 1'b1;
          write_response_held = s_axi_bresp;
        end
        s_axi_bready = !random_percent(response_delay_percent);
        if (response && s_axi_bready) begin
          if (s_axi_bresp !== (register_mapped(write_current.address) ? RESPONSE_OKAY : RESPONSE_SLVERR))
            fail($sformatf("write of %03h answered %b", write_current.address, s_axi_bresp));
          request_response[write_current.id % REQUESTS] = s_axi_bresp;
          request_done[write_current.id % REQUESTS] = 1'b1;
          write_state = WRITE_IDLE;
        end
      end
    endcase
  endfunction

  function automatic void read_channel_step(bit pin_high);
    bit ready;
    bit response;
    ready = s_axi_arready === 1'b1 && !axi_reset_now;
    response = s_axi_rvalid === 1'b1 && !axi_reset_now;

    case (read_state)
      READ_IDLE: begin
        if (ready)
          fail("s_axi_arready without a read request");
        if (response)
          fail("s_axi_rvalid without a read");
        s_axi_rready = !random_percent(response_delay_percent);
        if (pin_high && read_queue.size() != 0) begin
          read_current = read_queue.pop_front();
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_current.address;
          s_axi_arprot = 3'(random_word());
          read_state = READ_REQUEST;
          read_seen_cycle = axi_reset_now ? -1 : axi_cycle;
        end else begin
          s_axi_arvalid = 1'b0;
        end
      end
      READ_REQUEST: begin
        if (ready) begin
          if (read_seen_cycle < 0 || axi_cycle != read_seen_cycle + 1)
            fail("s_axi_arready not in the cycle after the read request");
          read_handshake_cycle = axi_cycle;
          request_handshake[read_current.id % REQUESTS] = axi_cycle;
          read_state = READ_RESPONSE;
          read_response_seen = 1'b0;
          read_expectation(read_current.address);
        end else begin
          if (read_seen_cycle >= 0 && axi_cycle == read_seen_cycle + 1)
            fail("s_axi_arready missing in the cycle after the read request");
          if (read_seen_cycle < 0 && !axi_reset_now)
            read_seen_cycle = axi_cycle;
        end
        if (response)
          fail("s_axi_rvalid before the read handshake");
      end
      default: begin
        s_axi_arvalid = 1'b0;
        if (axi_cycle == read_handshake_cycle + 1 && !response)
          fail("s_axi_rvalid missing in the cycle after the read handshake");
        if (read_response_seen && !response)
          fail("s_axi_rvalid dropped before s_axi_rready");
        if (read_response_seen && response && {s_axi_rresp, s_axi_rdata} !== read_response_held)
          fail("s_axi_rdata or s_axi_rresp changed while waiting for s_axi_rready");
        if (response) begin
          read_response_seen = 1'b1;
          read_response_held = {s_axi_rresp, s_axi_rdata};
        end
        s_axi_rready = !random_percent(response_delay_percent);
        if (response && s_axi_rready) begin
          read_response_check();
          request_response[read_current.id % REQUESTS] = s_axi_rresp;
          request_data[read_current.id % REQUESTS] = s_axi_rdata;
          request_done[read_current.id % REQUESTS] = 1'b1;
          read_state = READ_IDLE;
        end
      end
    endcase
  endfunction

  // The expected value is taken at the end of the handshake cycle, before a
  // write that completes in the same cycle takes effect.
  function automatic void read_expectation(bit [11:0] address);
    bit quiet;
    bit in_reset;
    read_expect_valid = 1'b1;
    read_expect_mask = 32'hFFFF_FFFF;
    quiet = !core_reset_now && !core_reset_held && cycle > core_event_cycle + SETTLE_CYCLES;
    in_reset = core_pin_history[5:1] == 5'd0;
    case (address[11:2])
      10'd0: read_expect_value = shadow_ctrl;
      10'd1: read_expect_value = shadow_layer;
      10'd2: begin
        read_expect_value = 32'd0;
        read_expect_mask = in_reset ? 32'hFFFF_FFFF : ~(STATUS_LAYER_OPEN | STATUS_ASLEEP | STATUS_DRAIN_BUSY | STATUS_ROW);
      end
      10'd3: begin
        read_expect_value = in_reset ? 32'd0 : model_irq_status;
        read_expect_mask = (quiet || in_reset) ? 32'hFFFF_FFFF : ~MASK_IRQ;
      end
      10'd4: read_expect_value = shadow_irq_enable;
      10'd5: begin
        read_expect_value = in_reset ? 32'd0 : 32'(model_tag_errors);
        read_expect_mask = (quiet || in_reset) ? 32'hFFFF_FFFF : 32'hFFFF_0000;
      end
      10'd6: begin
        read_expect_value = in_reset ? 32'd0 : model_layers_done;
        read_expect_valid = quiet || in_reset;
      end
      default: read_expect_value = 32'd0;
    endcase
  endfunction

  function automatic void read_response_check();
    bit [1:0] expected_response;
    expected_response = register_mapped(read_current.address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    if (s_axi_rresp !== expected_response)
      fail($sformatf("read of %03h answered %b", read_current.address, s_axi_rresp));
    if (read_expect_valid && ((s_axi_rdata ^ read_expect_value) & read_expect_mask) != 32'd0)
      fail($sformatf("read of %03h returned %08h, expected %08h under mask %08h",
                     read_current.address, s_axi_rdata, read_expect_value, read_expect_mask));
    if ($isunknown(s_axi_rdata))
      fail($sformatf("read of %03h returned unknown bits", read_current.address));
  endfunction

  function automatic void apply_write(request_t request);
    bit [31:0] mask;
    case (request.address[11:2])
      10'd0: begin
        shadow_ctrl = strobe_merge(shadow_ctrl, request.data, request.strobe) & MASK_CTRL;
        if (shadow_ctrl[0])
          no_layer_ahead = 1'b0;
      end
      10'd1: shadow_layer = strobe_merge(shadow_layer, request.data, request.strobe) & MASK_LAYER;
      10'd3: begin
        mask = strobe_merge(32'd0, request.data, request.strobe) & MASK_IRQ;
        if (layer_done_cycle == cycle)
          mask = mask & ~IRQ_LAYER_DONE;
        model_irq_status = model_irq_status & ~mask;
        core_event_cycle = cycle;
        irq_settle_until = cycle + SETTLE_CYCLES;
      end
      10'd4: begin
        shadow_irq_enable = strobe_merge(shadow_irq_enable, request.data, request.strobe) & MASK_IRQ;
        irq_settle_until = cycle + SETTLE_CYCLES;
      end
      10'd5: begin
        model_tag_errors = 0;
        core_event_cycle = cycle;
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Test thread tasks
  // ==========================================================================

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_request(int id, int limit);
    int waited;
    waited = 0;
    while (!request_done[id % REQUESTS] && !request_aborted[id % REQUESTS]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("AXI request %0d not answered", id));
        end_run();
      end
    end
  endtask

  function automatic int queue_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = next_request_id;
    request.automatic_write = 1'b0;
    next_request_id++;
    request_done[request.id % REQUESTS] = 1'b0;
    request_aborted[request.id % REQUESTS] = 1'b0;
    write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int queue_read(bit [11:0] address);
    request_t request;
    request.address = address;
    request.data = 32'd0;
    request.strobe = 4'h0;
    request.id = next_request_id;
    request.automatic_write = 1'b0;
    next_request_id++;
    request_done[request.id % REQUESTS] = 1'b0;
    request_aborted[request.id % REQUESTS] = 1'b0;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int id;
    id = queue_write(address, data, strobe);
    wait_request(id, 400);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    int id;
    id = queue_read(address);
    wait_request(id, 400);
    data = request_data[id % REQUESTS];
  endtask

  task automatic same_cycle_check(int write_id, int read_id, string label);
    wait_request(write_id, 400);
    wait_request(read_id, 400);
    if (request_handshake[write_id % REQUESTS] != request_handshake[read_id % REQUESTS])
      fail({label, ": the write and the read did not meet in one cycle"});
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string label);
    bit [31:0] data;
    read_register(address, data);
    if (((data ^ expected) & mask) != 32'd0)
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     label, address, data, expected, mask));
  endtask

  task automatic expect_core_registers(string label);
    wait_quiet();
    expect_register(ADDRESS_IRQ_STATUS, model_irq_status, 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_TAG_ERRORS, 32'(model_tag_errors), 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_LAYERS_DONE, model_layers_done, 32'hFFFF_FFFF, label);
  endtask

  task automatic wait_quiet();
    while (cycle <= core_event_cycle + SETTLE_CYCLES + 2 || cycle <= irq_settle_until + 2)
      @(posedge clk);
  endtask

  task automatic wait_axi_idle();
    while (write_state != WRITE_IDLE || read_state != READ_IDLE || write_queue.size() != 0 || read_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_until_beats(longint count, int limit);
    int waited;
    waited = 0;
    while (sequence_beats_accepted < count && stream_active) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d beats accepted in time", sequence_beats_accepted, count));
        end_run();
      end
    end
  endtask

  task automatic wait_until_jobs(longint count, int limit);
    int waited;
    waited = 0;
    while (jobs_pushed < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d rows completed in time", jobs_pushed, count));
        end_run();
      end
    end
  endtask

  // ==========================================================================
  // Layer sequences
  // ==========================================================================

  function automatic void sequence_clear();
    sequence_layers = 0;
  endfunction

  function automatic void sequence_add(int height, int passes);
    sequence_height[sequence_layers] = height;
    sequence_passes[sequence_layers] = passes;
    sequence_layers++;
  endfunction

  function automatic void sequence_arm(int mode, bit keep);
    open_mode = mode;
    keep_enabled = keep;
    send_layer = 0;
    send_row = 0;
    send_pass = 0;
    send_column = 0;
    sequence_beats_accepted = 0;
    sequence_row_passes = 0;
    sequence_beats_total = 0;
    for (int i = 0; i < sequence_layers; i++)
      sequence_beats_total += 128 * longint'(sequence_height[i]) * longint'(sequence_passes[i]);
    for (int i = 0; i <= LAYERS_MAX; i++)
      auto_state[i] = 0;
    auto_first_due = mode == OPEN_ALREADY ? cycle + 16 : longint'(1) << 60;
  endfunction

  // Programs and opens layer 0 (unless the design opens it by itself) and
  // lets the link driver run. Later LAYER writes follow the stream.
  task automatic sequence_start(int mode, bit keep = 1'b0, bit early_offer = 1'b0);
    sequence_arm(mode, keep);
    if (mode == OPEN_BY_WRITE) begin
      write_register(ADDRESS_LAYER, layer_word(sequence_height[0], sequence_passes[0]));
      if (early_offer) begin
        forbid_accept = 1'b1;
        stream_active = 1'b1;
        clocks(80);
        forbid_accept = 1'b0;
      end
      write_register(ADDRESS_CTRL, 32'd1);
      auto_first_due = cycle + 16;
    end
    stream_active = 1'b1;
  endtask

  task automatic sequence_wait(int limit = 200000);
    int waited;
    waited = 0;
    while (stream_active || jobs.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sequence not finished: %0d of %0d beats, %0d jobs waiting",
                       sequence_beats_accepted, sequence_beats_total, jobs.size()));
        end_run();
      end
    end
    wait_axi_idle();
    clocks(4);
  endtask

  task automatic run_sequence(int mode = OPEN_BY_WRITE);
    sequence_start(mode);
    sequence_wait();
  endtask

  task automatic layers_done_check(string label);
    expect_core_registers(label);
    if ((model_irq_status & IRQ_LAYER_DONE) != 32'd0) begin
      write_register(ADDRESS_IRQ_STATUS, IRQ_LAYER_DONE);
      wait_quiet();
      expect_register(ADDRESS_IRQ_STATUS, model_irq_status, 32'hFFFF_FFFF, {label, " after W1C"});
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pins change a fraction of a clk period after a rising edge, never on
  // an edge, so the bench and the synchronizers agree on every sample.
  task automatic core_reset_pulse(real offset, int edges);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(offset * period_ns);
    rst_n = 1'b1;
  endtask

  // A read of CTRL is queued while the pin is low, so that the request
  // stands in the first cycle after the release.
  task automatic axi_reset_pulse(real offset, int edges);
    @(posedge aclk);
    #(offset * period_ns);
    aresetn = 1'b0;
    repeat (edges) @(posedge aclk);
    after_reset_read = queue_read(ADDRESS_CTRL);
    #(offset * period_ns);
    aresetn = 1'b1;
  endtask

  task automatic both_resets_pulse(real offset);
    @(posedge aclk);
    #(offset * period_ns);
    rst_n = 1'b0;
    aresetn = 1'b0;
    start_mode = 1'b0;
    idle_inputs();
    repeat (16) @(posedge clk);
    #(offset * period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
  endtask

  function automatic void idle_inputs();
    lnk_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    scan_en = 1'b0;
  endfunction

  task automatic reset_values_check(string label);
    expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_LAYER, 32'd0, 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_TAG_ERRORS, 32'd0, 32'hFFFF_FFFF, label);
    expect_register(ADDRESS_LAYERS_DONE, 32'd0, 32'hFFFF_FFFF, label);
  endtask

  task automatic random_phase(int count);
    start_mode = 1'b1;
    core_armed = 1'b0;
    axi_armed = 1'b0;
    clocks(count);
  endtask

  // Both pins are low from time 0, so that no flop leaves its start state
  // before the reset has acted. They rise together after the 16th clk edge,
  // which gives both resets exactly their minimum lengths.
  task automatic first_reset_release(real offset, int edges);
    start_mode = 1'b0;
    idle_inputs();
    clocks(edges);
    #(offset * period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
  endtask

  // Every run starts from random inputs inside the first reset, with the
  // first register read queued for the first cycle after the release. The
  // main thread has already waited for the first edge.
  task automatic start_run();
    int status_id;
    int edges;
    edges = 3 + random_below(4);
    random_phase(edges);
    drain_mode = DRAIN_RANDOM;
    drain_low_percent = 50;
    status_id = queue_read(ADDRESS_STATUS);
    first_reset_release(0.2 + 0.1 * real'(random_below(3)), 15 - edges);
    drain_mode = DRAIN_HIGH;
    wait_request(status_id, 200);
    if (request_data[status_id % REQUESTS] !== 32'd0)
      fail($sformatf("STATUS reads %08h right after reset", request_data[status_id % REQUESTS]));
    reset_values_check("reset value");
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic longint last_activity_cycle();
    longint last;
    last = last_accept_cycle;
    if (last_drain_cycle > last)
      last = last_drain_cycle;
    if (last_valid_cycle > last)
      last = last_valid_cycle;
    return last;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    real row_pass_cycles;
    realtime window_start;
    realtime window_end;
    longint idle_from;

    // Sustained part
    no_refusal_check = 1'b1;
    sequence_clear();
    sequence_add(1, 2);
    sequence_add(6, 2);
    sequence_add(5, 2);
    run_sequence();
    no_refusal_check = 1'b0;
    row_pass_cycles = real'(last_accept_cycle - first_accept_cycle + 1) / real'(sequence_row_passes);
    $display("FIGURE row_pass_cycles %0.3f", row_pass_cycles);
    $display("FIGURE drain_latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0.3f", first_accept_time);
    $display("FIGURE workload_end_ns %0.3f", last_accept_time);
    if (row_pass_cycles > 128.0)
      fail($sformatf("row_pass_cycles %0.3f above 128 at P = 2", row_pass_cycles));
    layers_done_check("after the workload");

    // Idle without a layer
    idle_from = last_activity_cycle();
    while (cycle < idle_from + SLEEP_CYCLES)
      @(posedge clk);
    window_start = $realtime + 2000.0;
    window_end = window_start + 1000.0;
    while ($realtime < window_end)
      @(posedge clk);
    $display("FIGURE idle_nolayer_start_ns %0.3f", window_start);
    $display("FIGURE idle_nolayer_end_ns %0.3f", window_end);
    expect_register(ADDRESS_STATUS, STATUS_ASLEEP, 32'hFFFF_FFFF, "idle without a layer");

    // Paused in the middle of a row-pass
    sequence_clear();
    sequence_add(2, 2);
    link_hold_at = 320;
    sequence_start(OPEN_BY_WRITE);
    wait_until_beats(320, 5000);
    wait_axi_idle();
    idle_from = last_activity_cycle();
    while (cycle < idle_from + SLEEP_CYCLES)
      @(posedge clk);
    window_start = $realtime + 2000.0;
    window_end = window_start + 1000.0;
    while ($realtime < window_end)
      @(posedge clk);
    $display("FIGURE idle_paused_start_ns %0.3f", window_start);
    $display("FIGURE idle_paused_end_ns %0.3f", window_end);
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN | STATUS_ASLEEP | (32'd1 << 16), 32'hFFFF_FFFF,
                    "paused in a row-pass");
    resume_link(-1, "after the paused window");
    sequence_wait();
    layers_done_check("after the paused layer");
  endtask

  // ==========================================================================
  // Run: layers
  // ==========================================================================

  task automatic refusal_sequence(string label, int passes);
    longint refused_before;
    refused_before = refusals_checked;
    run_sequence();
    no_refusal_check = 1'b0;
    $display("layers %s at P = %0d: %0d checked cycles with a beat refused, latency max %0d",
             label, passes, refusals_checked - refused_before, latency_max);
  endtask

  task automatic test_layers();
    real row_pass_cycles;
    for (int passes = 1; passes <= 3; passes++) begin
      no_refusal_check = passes >= 2;
      sequence_clear();
      sequence_add(1, passes);
      sequence_add(6, passes);
      sequence_add(2, passes);
      sequence_add(5, passes);
      sequence_add(3, passes);
      run_sequence();
      no_refusal_check = 1'b0;
      row_pass_cycles = real'(last_accept_cycle - first_accept_cycle + 1) / real'(sequence_row_passes);
      $display("layers at P = %0d: row_pass_cycles %0.3f, latency max %0d", passes, row_pass_cycles, latency_max);
      if (passes == 3)
        $display("FIGURE layers_p3_row_pass_cycles %0.3f", row_pass_cycles);
      if (passes >= 2 && row_pass_cycles > 128.0)
        fail($sformatf("row_pass_cycles %0.3f above 128 at P = %0d", row_pass_cycles, passes));

      // At P = 1 the south port sets the pace, so a drain read deferred
      // without cause or a completing beat held too long shows as a slower
      // sequence than the design's 233.529 cycles
      if (passes == 1 && row_pass_cycles > 234.0)
        fail($sformatf("row_pass_cycles %0.3f above 234 at P = 1", row_pass_cycles));
      layers_done_check($sformatf("after the layers at P = %0d", passes));

      // Single-row layers after a pair
      no_refusal_check = passes >= 2;
      sequence_clear();
      sequence_add(6, passes);
      sequence_add(1, passes);
      sequence_add(1, passes);
      refusal_sequence("(6,P),(1,P),(1,P)", passes);
      layers_done_check($sformatf("after the single-row layers at P = %0d", passes));

      // A single-row layer between a pair and the next layer
      if (passes >= 2) begin
        no_refusal_check = 1'b1;
        sequence_clear();
        sequence_add(3, passes);
        sequence_add(1, passes);
        sequence_add(2, passes);
        refusal_sequence("(3,P),(1,P),(2,P)", passes);
        layers_done_check($sformatf("after the single row between pairs at P = %0d", passes));
      end
    end

    // Two-pass layers after one-pass layers: refusals are checked from the
    // second layer on, and its row 0 must leave at the design's latency
    no_refusal_check = 1'b1;
    refusal_check_layer = 1;
    latency_expect = 9;
    latency_expect_layer = 1;
    latency_expect_row = 0;
    sequence_clear();
    sequence_add(5, 1);
    sequence_add(3, 2);
    refusal_sequence("(5,1),(3,2)", 2);
    if (!latency_expect_seen)
      fail("row 0 of the (3,2) layer never had its latency measured");
    latency_expect = -1;
    layers_done_check("after the (5,1),(3,2) layers");

    latency_expect = 9;
    latency_expect_seen = 1'b0;
    sequence_clear();
    sequence_add(4, 1);
    sequence_add(5, 2);
    refusal_sequence("(4,1),(5,2)", 2);
    if (!latency_expect_seen)
      fail("row 0 of the (5,2) layer never had its latency measured");
    latency_expect = -1;
    refusal_check_layer = 0;
    layers_done_check("after the (4,1),(5,2) layers");

    // A tall layer
    sequence_clear();
    sequence_add(37, 1);
    run_sequence();
    layers_done_check("after the tall layer");

    // Mixed passes, single-row layers back to back
    sequence_clear();
    sequence_add(1, 1);
    sequence_add(1, 2);
    sequence_add(1, 1);
    sequence_add(3, 1);
    sequence_add(2, 3);
    sequence_add(1, 1);
    run_sequence();
    layers_done_check("after the mixed layers");
  endtask

  // ==========================================================================
  // Run: bubbles
  // ==========================================================================

  task automatic use_pattern(bit [15:0] pattern, int length);
    link_mode = LINK_PATTERN;
    link_pattern = pattern;
    link_pattern_length = length;
  endtask

  task automatic test_bubbles();
    sequence_clear();
    sequence_add(3, 2);
    sequence_add(2, 2);
    sequence_start(OPEN_BY_WRITE);

    // Bit 0 is offered first: 110, 101, then longer patterns
    use_pattern(16'b011, 3);
    wait_until_beats(200, 20000);
    use_pattern(16'b101, 3);
    wait_until_beats(400, 20000);
    use_pattern(16'b1011, 4);
    wait_until_beats(550, 20000);
    use_pattern(16'b0111, 4);
    wait_until_beats(700, 20000);
    use_pattern(16'b01, 2);
    wait_until_beats(800, 20000);
    use_pattern(16'b00101, 5);
    wait_until_beats(900, 20000);
    link_mode = LINK_RANDOM;
    link_gap_percent = 30;
    sequence_wait();

    // Random gaps at one pass
    sequence_clear();
    sequence_add(3, 1);
    link_gap_percent = 45;
    run_sequence();
    link_mode = LINK_STREAM;

    $display("parity refusals seen: %0d after 1,1,0 and %0d after 1,0,1",
             history_110_refusals, history_101_refusals);
    if (history_110_refusals == 0 || history_101_refusals == 0)
      fail("the bubble patterns did not reach both refused histories");
    layers_done_check("after the bubbles");
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic plan_stall(longint job, int word, int length);
    stall_job.push_back(jobs_pushed + job);
    stall_word.push_back(word);
    stall_length.push_back(length);
  endtask

  // Every row of one layer with drn_ready low in the last cycles before its
  // completing beat, which the permit can't see
  task automatic window_stall_case(int height, int passes, int length);
    window_stall_length = length;
    window_rows = 0;
    window_misses = 0;
    window_unpredicted = 0;
    window_latency_max = 0;
    window_words_bound = -1;
    window_row_stalled = -1;
    sequence_clear();
    sequence_add(height, passes);
    run_sequence();
    window_stall_length = 0;

    $display("stall of %0d cycles before each completing beat at P = %0d: %0d rows measured, %0d completing beats without an earlier example, %0d missed, latency max %0d",
             length, passes, window_rows, window_unpredicted, window_misses, window_latency_max);
    $display("FIGURE stall_row_latency_p%0d_cycles %0d", passes, window_latency_max);
    if (window_misses != 0 || window_rows < height - 4)
      fail($sformatf("stall window at P = %0d met %0d of %0d rows", passes, window_rows, height));
  endtask

  task automatic test_stalls();
    // Single-cycle stalls
    drain_mode = DRAIN_PULSE;
    drain_pulse_period = 37;
    sequence_clear();
    sequence_add(4, 2);
    run_sequence();
    drain_mode = DRAIN_HIGH;

    // 200 cycles at the start of a drain, one and two passes
    for (int passes = 1; passes <= 2; passes++) begin
      sequence_clear();
      sequence_add(3, passes);
      plan_stall(0, 0, 200);
      plan_stall(1, 0, 200);
      run_sequence();
    end

    // Longer than the queue holds, at several points of a row
    sequence_clear();
    sequence_add(5, 2);
    sequence_add(2, 1);
    plan_stall(0, 0, 300);
    plan_stall(1, 100, 300);
    plan_stall(2, 200, 300);
    plan_stall(3, 3, 300);
    plan_stall(3, 300, 300);
    plan_stall(4, 255, 200);
    run_sequence();

    // Short layers behind stalled drains, reusing buffers from layer to layer
    sequence_clear();
    sequence_add(1, 1);
    sequence_add(2, 1);
    sequence_add(1, 2);
    sequence_add(2, 1);
    sequence_add(1, 1);
    sequence_add(1, 1);
    plan_stall(0, 3, 300);
    plan_stall(2, 250, 300);
    plan_stall(4, 0, 200);
    run_sequence();

    // A stalled drain keeps the core awake
    sequence_clear();
    sequence_add(2, 1);
    plan_stall(0, 10, 400);
    sequence_start(OPEN_BY_WRITE);
    wait_until_jobs(jobs_pushed + 1, 20000);
    clocks(200);
    expect_register(ADDRESS_STATUS, STATUS_DRAIN_BUSY, 32'hFFFF_FFFF, "drain stalled with the link idle");
    sequence_wait();
    expect_register(ADDRESS_STATUS, 32'd0, STATUS_DRAIN_BUSY | STATUS_LAYER_OPEN, "drain finished");

    // Link pauses after completing beats
    sequence_clear();
    sequence_add(4, 1);
    sequence_start(OPEN_BY_WRITE);
    for (int row = 1; row <= 3; row++) begin
      link_hold_at = longint'(row + 1) * 128;
      wait_until_beats(link_hold_at, 20000);
      clocks(60);
    end
    link_hold_at = -1;
    sequence_wait();

    // Random drn_ready
    drain_mode = DRAIN_RANDOM;
    drain_low_percent = 40;
    sequence_clear();
    sequence_add(4, 2);
    sequence_add(3, 1);
    run_sequence();
    drain_mode = DRAIN_HIGH;

    // Stalls the permit can't see
    window_stall_case(40, 2, 2);
    window_stall_case(40, 1, 3);

    $display("latency bound checked on %0d of %0d rows", latency_checked, latency_rows);
    layers_done_check("after the stalls");
  endtask

  // ==========================================================================
  // Run: tags
  // ==========================================================================

  task automatic test_tags();
    write_register(ADDRESS_IRQ_ENABLE, IRQ_TAG_ERROR);

    // Mismatches, some of them on refused beats
    tag_error_percent = 6;
    use_pattern(16'b011, 3);
    sequence_clear();
    sequence_add(3, 2);
    run_sequence();
    link_mode = LINK_STREAM;
    tag_error_percent = 0;
    wait_quiet();
    if (model_tag_errors == 0)
      fail("no tag mismatch was sent");
    $display("tag mismatches sent: %0d", model_tag_errors);
    expect_core_registers("after the mismatches");
    if (irq !== 1'b1)
      fail("irq low with TAG_ERROR set and enabled");

    // W1C of TAG_ERROR alone, then the count cleared by a write
    write_register(ADDRESS_IRQ_STATUS, IRQ_TAG_ERROR);
    wait_quiet();
    expect_register(ADDRESS_IRQ_STATUS, IRQ_LAYER_DONE, 32'hFFFF_FFFF, "TAG_ERROR cleared");
    if (irq !== 1'b0)
      fail("irq high after TAG_ERROR was cleared");
    write_register(ADDRESS_TAG_ERRORS, 32'h0000_0000, 4'b0001);
    wait_quiet();
    expect_register(ADDRESS_TAG_ERRORS, 32'd0, 32'hFFFF_FFFF, "TAG_ERRORS cleared");

    // Mismatches in layers of three and of 64 passes
    tag_error_percent = 2;
    sequence_clear();
    sequence_add(2, 3);
    sequence_add(1, 1);
    sequence_add(2, 64);
    run_sequence();
    tag_error_percent = 0;
    expect_core_registers("after the second mismatches");
    write_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_TAG_ERRORS, 32'hFFFF_FFFF);
    expect_core_registers("after clearing");
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  task automatic test_axi();
    bit [31:0] data;
    int write_id;
    int read_id;

    // Fields and reserved bits
    write_register(ADDRESS_LAYER, 32'hFFFF_FFFF);
    expect_register(ADDRESS_LAYER, MASK_LAYER, 32'hFFFF_FFFF, "LAYER fields");
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, MASK_IRQ, 32'hFFFF_FFFF, "IRQ_ENABLE fields");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    write_register(ADDRESS_LAYER, 32'h0000_0000);
    expect_register(ADDRESS_LAYER, 32'd0, 32'hFFFF_FFFF, "LAYER cleared");

    // Strobes on LAYER
    write_register(ADDRESS_LAYER, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDRESS_LAYER, 32'h0000_00FF, 32'hFFFF_FFFF, "LAYER byte 0");
    write_register(ADDRESS_LAYER, 32'hFFFF_FFFF, 4'b0010);
    expect_register(ADDRESS_LAYER, 32'h0000_07FF, 32'hFFFF_FFFF, "LAYER byte 1");
    write_register(ADDRESS_LAYER, 32'h0000_0000, 4'b0001);
    expect_register(ADDRESS_LAYER, 32'h0000_0700, 32'hFFFF_FFFF, "LAYER byte 0 cleared");
    write_register(ADDRESS_LAYER, 32'h00AA_0000, 4'b0100);
    expect_register(ADDRESS_LAYER, 32'h002A_0700, 32'hFFFF_FFFF, "LAYER byte 2");
    write_register(ADDRESS_LAYER, 32'hFFFF_FFFF, 4'b1000);
    expect_register(ADDRESS_LAYER, 32'h002A_0700, 32'hFFFF_FFFF, "LAYER byte 3");
    write_register(ADDRESS_LAYER, 32'h0015_0055, 4'b0101);
    expect_register(ADDRESS_LAYER, 32'h0015_0755, 32'hFFFF_FFFF, "LAYER bytes 0 and 2");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0002, 4'b0000);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE without strobes");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0002, 4'b0001);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF, "IRQ_ENABLE byte 0");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL reserved bits");

    // Only addr[11:2] selects a register
    expect_register(12'h005, shadow_layer, 32'hFFFF_FFFF, "LAYER at 005");
    expect_register(12'h007, shadow_layer, 32'hFFFF_FFFF, "LAYER at 007");
    write_register(12'h013, 32'h0000_0001);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE written at 013");

    // Unmapped addresses and read-only registers
    write_register(12'h01C, 32'hFFFF_FFFF);
    write_register(12'h020, 32'hFFFF_FFFF);
    write_register(12'h804, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    write_register(12'h100, 32'hFFFF_FFFF);
    expect_register(12'h01C, 32'd0, 32'hFFFF_FFFF, "unmapped 01C");
    expect_register(12'h020, 32'd0, 32'hFFFF_FFFF, "unmapped 020");
    expect_register(12'h404, 32'd0, 32'hFFFF_FFFF, "unmapped 404");
    expect_register(12'hFFF, 32'd0, 32'hFFFF_FFFF, "unmapped FFF");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_LAYERS_DONE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    expect_register(ADDRESS_LAYER, 32'h0015_0755, 32'hFFFF_FFFF, "LAYER after unmapped writes");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
    expect_core_registers("after unmapped writes");
    expect_register(ADDRESS_STATUS, STATUS_ASLEEP, STATUS_LAYER_OPEN | STATUS_DRAIN_BUSY | STATUS_ROW | STATUS_ASLEEP,
                    "STATUS idle");

    // Read and write of one register in the same cycle
    write_id = queue_write(ADDRESS_LAYER, layer_word(1, 1), 4'hF);
    read_id = queue_read(ADDRESS_LAYER);
    same_cycle_check(write_id, read_id, "same-cycle access");
    if (request_data[read_id % REQUESTS] !== 32'h0015_0755)
      fail("a read in the cycle of a write does not return the old value");
    expect_register(ADDRESS_LAYER, layer_word(1, 1), 32'hFFFF_FFFF, "LAYER after the same-cycle write");

    // CTRL with all bits set opens a layer of LAYER's size
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    clocks(20);
    expect_register(ADDRESS_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL.EN");
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN, STATUS_LAYER_OPEN | STATUS_DRAIN_BUSY | STATUS_ROW,
                    "layer open");
    sequence_clear();
    sequence_add(1, 1);
    sequence_start(OPEN_ALREADY);
    sequence_wait();
    expect_register(ADDRESS_STATUS, 32'd0, STATUS_LAYER_OPEN | STATUS_DRAIN_BUSY, "layer closed");
    expect_core_registers("after one layer");

    // LAYER_DONE and TAG_ERROR with irq, W1C, write-clear and same-cycle reads
    tag_error_percent = 3;
    sequence_clear();
    sequence_add(2, 2);
    run_sequence();
    tag_error_percent = 0;
    expect_core_registers("after a layer with mismatches");
    write_register(ADDRESS_IRQ_ENABLE, 32'h3);
    clocks(8);
    if (irq !== 1'b1)
      fail("irq low with both events set and enabled");
    write_register(ADDRESS_IRQ_STATUS, 32'h0, 4'hF);
    wait_quiet();
    expect_core_registers("after a W1C of no bits");
    write_id = queue_write(ADDRESS_IRQ_STATUS, IRQ_LAYER_DONE, 4'hF);
    read_id = queue_read(ADDRESS_IRQ_STATUS);
    same_cycle_check(write_id, read_id, "same-cycle access");
    if (request_data[read_id % REQUESTS] !== 32'h3)
      fail("IRQ_STATUS read in the cycle of its W1C does not return the old value");
    wait_quiet();
    expect_register(ADDRESS_IRQ_STATUS, IRQ_TAG_ERROR, 32'hFFFF_FFFF, "IRQ_STATUS after clearing LAYER_DONE");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_LAYER_DONE);
    clocks(8);
    if (irq !== 1'b0)
      fail("irq high with only a disabled event set");
    data = 32'(model_tag_errors);
    write_id = queue_write(ADDRESS_TAG_ERRORS, 32'h0, 4'h0);
    read_id = queue_read(ADDRESS_TAG_ERRORS);
    same_cycle_check(write_id, read_id, "same-cycle access");
    if (request_data[read_id % REQUESTS] !== data)
      fail("TAG_ERRORS read in the cycle of its clearing write does not return the old count");
    wait_quiet();
    expect_core_registers("after the write to TAG_ERRORS");

    // W1C of LAYER_DONE in the cycle in which the layer ends
    write_register(ADDRESS_IRQ_STATUS, 32'h3);
    sequence_clear();
    sequence_add(1, 1);
    plan_stall(0, 255, -1);
    sequence_start(OPEN_BY_WRITE);
    while (!(jobs.size() != 0 && job_word == 255 && drn_valid === 1'b1))
      @(posedge clk);
    clocks(6);
    write_id = queue_write(ADDRESS_IRQ_STATUS, IRQ_LAYER_DONE, 4'hF);
    sequence_wait();
    wait_request(write_id, 400);
    if (layer_done_cycle != write_handshake_cycle_clk)
      fail("the W1C did not meet the end of the layer");
    wait_quiet();
    expect_register(ADDRESS_IRQ_STATUS, IRQ_LAYER_DONE, 32'hFFFF_FFFF, "LAYER_DONE set in the cycle of its W1C");

    // Register writes while a layer runs
    response_delay_percent = 40;
    sequence_clear();
    sequence_add(3, 1);
    sequence_add(2, 1);
    sequence_start(OPEN_BY_WRITE);
    wait_until_beats(60, 20000);
    link_hold = 1'b1;
    write_register(ADDRESS_LAYER, layer_word(7, 5));
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register(ADDRESS_LAYER, layer_word(7, 5), 32'hFFFF_FFFF, "LAYER written in a layer");
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN, STATUS_LAYER_OPEN, "in a layer");
    write_register(ADDRESS_LAYER, layer_word(2, 1));
    link_hold = 1'b0;
    for (int i = 0; i < 12; i++) begin
      read_id = queue_read(random_below(2) == 0 ? ADDRESS_STATUS : ADDRESS_LAYERS_DONE);
      wait_request(read_id, 400);
    end
    sequence_wait();
    response_delay_percent = 0;
    layers_done_check("after the layers with writes");
    expect_register(ADDRESS_STATUS, 32'd0, STATUS_LAYER_OPEN | STATUS_DRAIN_BUSY, "no layer open");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // A core reset in the middle of traffic. The sequence keeps CTRL.EN set,
  // so a layer of LAYER's size opens after the reset and its first beat is
  // offered in the first cycle after the release.
  task automatic core_reset_in_traffic(real offset, int point_kind, int point);
    bit [31:0] layer_value;
    int read_id;
    sequence_clear();
    sequence_add(3, 2);
    sequence_add(2, 1);
    sequence_start(OPEN_BY_WRITE, 1'b1);
    case (point_kind)
      0: wait_until_beats(point, 20000);
      1: begin
        wait_until_jobs(jobs_pushed + 1, 20000);
        while (job_word < point)
          @(posedge clk);
      end
      default: wait_until_beats(point, 20000);
    endcase
    wait_axi_idle();
    layer_value = shadow_layer;

    fork
      core_reset_pulse(offset, 16);
      begin
        clocks(5);
        read_id = queue_read(ADDRESS_STATUS);
        wait_request(read_id, 100);
        read_id = queue_read(ADDRESS_IRQ_STATUS);
        wait_request(read_id, 100);
        read_id = queue_read(ADDRESS_CTRL);
        wait_request(read_id, 100);
        read_id = queue_read(ADDRESS_LAYER);
        wait_request(read_id, 100);
      end
      begin
        while (rst_n !== 1'b0)
          @(posedge clk);
        clocks(8);
        sequence_clear();
        sequence_add(int'(layer_value[10:0]) + 1, int'(layer_value[21:16]) + 1);
        sequence_arm(OPEN_AFTER_RESET, 1'b0);
        stream_active = 1'b1;
      end
    join
    if (shadow_layer != layer_value || shadow_ctrl != 32'd1)
      fail("the AXI registers changed around the core reset");
    sequence_wait();
    layers_done_check("after a core reset");
  endtask

  // With hold_response the master holds s_axi_bready or s_axi_rready low
  // until the reset is in force, so that the response is still waiting when
  // the AXI side enters reset. It must not complete there.
  task automatic axi_reset_in_write(int delay, bit read_kind, bit hold_response = 1'b0);
    int id;
    int after_id;
    bit [31:0] written;
    if (hold_response)
      response_delay_percent = 100;
    if (read_kind)
      id = queue_read(ADDRESS_LAYER);
    else
      id = queue_write(ADDRESS_LAYER, layer_word(9, 9), 4'hF);
    while (read_kind ? read_state == READ_IDLE : write_state == WRITE_IDLE)
      @(posedge clk);
    if (hold_response) begin
      while (read_kind ? !(read_state == READ_RESPONSE && read_response_seen)
                       : !(write_state == WRITE_RESPONSE && write_response_seen))
        @(posedge clk);
    end
    clocks(delay);
    fork
      begin
        #(0.35 * period_ns);
        aresetn = 1'b0;
        repeat (8) @(posedge aclk);
        after_id = queue_read(ADDRESS_LAYER);
        #(0.7 * period_ns);
        aresetn = 1'b1;
      end
      begin
        if (hold_response) begin
          while (!axi_reset_held)
            @(posedge clk);
          response_delay_percent = 0;
        end
      end
    join
    wait_request(id, 200);
    wait_request(after_id, 200);
    if (request_data[after_id % REQUESTS] !== 32'd0)
      fail($sformatf("LAYER reads %08h after the AXI reset", request_data[after_id % REQUESTS]));
    expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the AXI reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE after the AXI reset");
    write_register(ADDRESS_LAYER, layer_word(2, 3));
    written = shadow_layer;
    expect_register(ADDRESS_LAYER, written, 32'hFFFF_FFFF, "LAYER after the AXI reset");
  endtask

  task automatic test_resets();
    bit [31:0] layers_done;
    real offsets [4];
    offsets[0] = 0.1;
    offsets[1] = 0.35;
    offsets[2] = 0.65;
    offsets[3] = 0.9;

    // Core reset alone in traffic, at four points within a clk cycle
    write_register(ADDRESS_IRQ_ENABLE, 32'h3);
    core_reset_in_traffic(offsets[0], 0, 300);
    core_reset_in_traffic(offsets[1], 1, 100);
    drain_mode = DRAIN_RANDOM;
    drain_low_percent = 70;
    core_reset_in_traffic(offsets[2], 1, 400);
    drain_mode = DRAIN_HIGH;
    core_reset_in_traffic(offsets[3], 0, 767);
    core_reset_in_traffic(0.45, 0, 513);

    // AXI reset alone in a layer, at two points: the layer runs to its end
    // and none follows
    for (int point = 0; point < 2; point++) begin
      sequence_clear();
      sequence_add(3, 2);
      sequence_start(OPEN_BY_WRITE, 1'b1);
      if (point == 0) begin
        wait_until_beats(200, 20000);
      end else begin
        drain_mode = DRAIN_RANDOM;
        drain_low_percent = 30;
        wait_until_beats(600, 20000);
      end
      wait_axi_idle();
      layers_done = model_layers_done;
      axi_reset_pulse(point == 0 ? 0.45 : 1.2, 8);
      wait_request(after_reset_read, 200);
      sequence_wait();
      drain_mode = DRAIN_HIGH;
      clocks(40);
      expect_register(ADDRESS_STATUS, 32'd0, STATUS_LAYER_OPEN | STATUS_DRAIN_BUSY, "no layer after the AXI reset");
      expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the AXI reset");
      expect_core_registers("core registers through the AXI reset");
      if (model_layers_done != layers_done + 1)
        fail("the open layer did not end after the AXI reset");
    end

    // The link is refused with no layer open, then the layer opens
    sequence_clear();
    sequence_add(1, 2);
    sequence_start(OPEN_BY_WRITE, 1'b0, 1'b1);
    sequence_wait();

    // AXI reset in each clk cycle of a write and of a read
    for (int delay = 0; delay < 6; delay++) begin
      axi_reset_in_write(delay, 1'b0);
      axi_reset_in_write(delay, 1'b1);
    end

    // AXI reset while a write response and a read response wait for ready
    for (int delay = 0; delay < 2; delay++) begin
      axi_reset_in_write(delay, 1'b0, 1'b1);
      axi_reset_in_write(delay, 1'b1, 1'b1);
    end

    // Core reset at its minimum length with the AXI reset at a different
    // phase, then both together, each followed by a layer
    core_reset_pulse(0.8, 16);
    clocks(4);
    expect_core_registers("after a bare core reset");
    axi_reset_pulse(1.3, 8);
    clocks(4);
    reset_values_check("after an AXI reset");
    random_phase(3);
    both_resets_pulse(0.55);
    reset_values_check("after both resets");
    sequence_clear();
    sequence_add(2, 2);
    run_sequence();
    layers_done_check("after both resets");

    // Test mode passes the reset pins around the synchronizers
    test_mode = 1'b1;
    both_resets_pulse(0.3);
    reset_values_check("after both resets in test mode");
    sequence_clear();
    sequence_add(2, 1);
    run_sequence();
    layers_done_check("in test mode");
    test_mode = 1'b0;
    both_resets_pulse(0.3);
    reset_values_check("after leaving test mode");
  endtask

  // ==========================================================================
  // Run: sleep
  // ==========================================================================

  task automatic resume_link(longint hold_at, string label);
    longint accepted;
    accepted = sequence_beats_accepted;
    link_hold_at = hold_at;
    while (sequence_beats_accepted == accepted)
      @(posedge clk);
    if (beat_wait_last > WAKE_BOUND)
      fail($sformatf("the first beat %s waited %0d cycles", label, beat_wait_last));
  endtask

  task automatic test_sleep();
    longint idle_from;

    sequence_clear();
    sequence_add(3, 2);
    link_hold_at = 200;
    sequence_start(OPEN_BY_WRITE);
    wait_until_beats(200, 20000);
    wait_axi_idle();
    idle_from = last_activity_cycle();

    // Awake shortly after the pause, asleep after the idle count
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN, 32'hFFFF_FFFF, "just paused");
    while (cycle < idle_from + SLEEP_CYCLES + 16)
      @(posedge clk);
    expect_link_closed = 1'b1;
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN | STATUS_ASLEEP, 32'hFFFF_FFFF, "paused long");
    clocks(300);
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN | STATUS_ASLEEP, 32'hFFFF_FFFF, "still asleep");

    // A beat wakes the core
    expect_link_closed = 1'b0;
    resume_link(420, "after sleep");
    wait_until_beats(420, 20000);
    expect_register(ADDRESS_STATUS, STATUS_LAYER_OPEN | (32'd1 << 16), 32'hFFFF_FFFF, "awake after the beat");

    // A beat between the permit drop and the gate closing
    idle_from = last_activity_cycle();
    while (cycle < idle_from + 38)
      @(posedge clk);
    resume_link(600, "between the permit drop and the gate closing");
    wait_until_beats(600, 20000);

    // Asleep again in the layer
    idle_from = last_activity_cycle();
    while (cycle < idle_from + 200)
      @(posedge clk);
    resume_link(-1, "after sleep in a row-pass");
    sequence_wait();
    layers_done_check("after the paused layer");

    // Idle with no layer open, then a layer opened while asleep
    idle_from = last_activity_cycle();
    while (cycle < idle_from + SLEEP_CYCLES + 16)
      @(posedge clk);
    expect_link_closed = 1'b1;
    expect_register(ADDRESS_STATUS, STATUS_ASLEEP, 32'hFFFF_FFFF, "idle without a layer");
    clocks(100);
    expect_link_closed = 1'b0;
    sequence_clear();
    sequence_add(2, 1);
    sequence_start(OPEN_BY_WRITE);
    sequence_wait();

    // Asleep without a layer, a beat offered before the layer opens
    idle_from = last_activity_cycle();
    while (cycle < idle_from + 200)
      @(posedge clk);
    expect_register(ADDRESS_STATUS, STATUS_ASLEEP, 32'hFFFF_FFFF, "asleep again");
    sequence_clear();
    sequence_add(1, 2);
    sequence_start(OPEN_BY_WRITE, 1'b0, 1'b1);
    sequence_wait();
    layers_done_check("after the sleep run");
  endtask

  // ==========================================================================
  // Run: case
  // ==========================================================================

  task automatic run_case_file(string path);
    int file;
    int count;
    string line;
    string word;
    int first;
    int second;
    bit [31:0] checksum;
    bit [31:0] seed;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    sequence_clear();
    case_row_layer.delete();
    case_row_index.delete();
    case_row_checksum.delete();
    case_row_next = 0;
    seed = 32'd0;
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count <= 0)
        break;
      if ($sscanf(line, "seed %d", seed) == 1)
        continue;
      if ($sscanf(line, "layer %d %d", first, second) == 2) begin
        sequence_add(first, second);
        continue;
      end
      if ($sscanf(line, "row %d %d %h", first, second, checksum) == 3) begin
        case_row_layer.push_back(first);
        case_row_index.push_back(second);
        case_row_checksum.push_back(checksum);
      end
    end
    $fclose(file);
    $display("case %s: seed %0d, %0d layers, %0d rows", path, seed, sequence_layers, case_row_layer.size());
    if (sequence_layers == 0 || case_row_layer.size() == 0) begin
      fail($sformatf("%s holds no layer or no row", path));
      return;
    end

    stimulus_seed = seed;
    beat_index = 0;
    case_mode = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      checksum_slot[s] = 32'd0;
    run_sequence();
    case_mode = 1'b0;
    if (case_row_next != case_row_layer.size())
      fail($sformatf("%s: %0d of %0d rows drained", path, case_row_next, case_row_layer.size()));
    layers_done_check(path);
  endtask

  task automatic test_case();
    string list;
    string name;
    int start;
    if (!$value$plusargs("cases=%s", list))
      list = "six_rows,three_rows_then_one,two_rows_then_five";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        name = list.substr(start, i - 1);
        if (name.len() != 0)
          run_case_file({"tests/cases/", name, ".case"});
        start = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic test_random();
    int layers;
    int height;
    int passes;
    int stall_at;
    int word;
    int length;
    for (int round = 0; round < 4; round++) begin
      link_mode = random_below(3);
      link_pattern = 16'(random_word()) | 16'h1;
      link_pattern_length = 2 + random_below(7);
      link_gap_percent = random_below(60);
      drain_mode = random_below(3);
      drain_low_percent = random_below(70);
      drain_pulse_period = 2 + random_below(40);
      response_delay_percent = random_below(50);
      tag_error_percent = random_below(3) == 0 ? 2 : 0;
      sequence_clear();
      layers = 1 + random_below(4);
      for (int i = 0; i < layers; i++) begin
        height = 1 + random_below(7);
        passes = 1 + random_below(3);
        sequence_add(height, passes);
      end
      if (random_below(3) == 0) begin
        stall_at = random_below(3);
        word = random_below(256);
        length = 100 + random_below(300);
        plan_stall(stall_at, word, length);
      end
      sequence_start(OPEN_BY_WRITE);
      while (stream_active) begin
        clocks(100 + random_below(400));
        if (random_below(2) == 0)
          expect_register(ADDRESS_LAYERS_DONE, 32'd0, 32'd0, "random read");
        if (random_below(4) == 0) begin
          link_hold = 1'b1;
          clocks(random_below(120));
          link_hold = 1'b0;
        end
      end
      sequence_wait();
      stall_job.delete();
      stall_word.delete();
      stall_length.delete();
      drain_mode = DRAIN_HIGH;
      layers_done_check($sformatf("after random round %0d", round));
    end
    link_mode = LINK_STREAM;
    tag_error_percent = 0;
    response_delay_percent = 0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic void bench_defaults();
    error_count = 0;
    cycle = 0;
    axi_cycle = 0;
    cycle_limit = 120000;
    core_pin_history = 8'hFF;
    axi_pin_history = 8'hFF;
    start_mode = 1'b1;
    core_armed = 1'b0;
    axi_armed = 1'b0;
    core_reset_now = 1'b0;
    core_reset_data = 1'b0;
    core_reset_held = 1'b0;
    axi_reset_now = 1'b0;
    axi_reset_data = 1'b0;
    axi_reset_held = 1'b0;
    core_resets_seen = 0;
    axi_resets_seen = 0;

    sequence_layers = 0;
    open_mode = OPEN_BY_WRITE;
    keep_enabled = 1'b0;
    stream_active = 1'b0;
    send_layer = 0;
    send_row = 0;
    send_pass = 0;
    send_column = 0;
    beat_index = 0;
    row_base = 0;
    sequence_beats_total = 0;
    sequence_beats_accepted = 0;
    sequence_row_passes = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    first_accept_time = 0.0;
    last_accept_time = 0.0;
    last_valid_cycle = 0;
    beat_offer_cycle = 0;
    beat_wait_last = 0;
    link_taken_last = 1'b0;
    accept_history = 3'b000;
    for (int i = 0; i <= LAYERS_MAX; i++) begin
      auto_state[i] = 2;
      auto_id[i] = 0;
    end
    auto_first_due = 0;
    link_mode = LINK_STREAM;
    link_pattern = 16'h1;
    link_pattern_length = 1;
    link_gap_percent = 0;
    link_hold_at = -1;
    link_hold = 1'b0;
    tag_error_percent = 0;
    no_refusal_check = 1'b0;
    refusal_check_layer = 0;
    refusals_checked = 0;
    refused_last = 1'b0;
    latency_expect = -1;
    latency_expect_layer = 0;
    latency_expect_row = 0;
    latency_expect_seen = 1'b0;
    forbid_accept = 1'b0;
    expect_link_closed = 1'b0;
    no_layer_ahead = 1'b0;
    history_110_refusals = 0;
    history_101_refusals = 0;
    link_refusals = 0;

    for (int s = 0; s < SLOTS; s++)
      slot_pending[s] = 1'b0;
    jobs.delete();
    job_word = 0;
    jobs_pushed = 0;
    words_drained = 0;
    rows_drained = 0;
    last_drain_cycle = 0;
    last_ready_low_cycle = 0;
    latency_max = 0;
    latency_rows = 0;
    latency_checked = 0;
    drain_hold_last = 1'b0;
    drain_mode = DRAIN_HIGH;
    drain_low_percent = 0;
    drain_pulse_period = 1000;
    drain_stall_left = 0;
    window_stall_length = 0;
    window_rows = 0;
    window_misses = 0;
    window_latency_max = 0;
    ready_history = 8'hFF;
    case_mode = 1'b0;
    case_row_next = 0;
    for (int s = 0; s < SLOTS; s++)
      checksum_slot[s] = 32'd0;

    for (int i = 0; i < REQUESTS; i++) begin
      request_done[i] = 1'b0;
      request_aborted[i] = 1'b0;
      request_response[i] = 2'd0;
      request_data[i] = 32'd0;
      request_handshake[i] = 0;
    end
    next_request_id = 0;
    after_reset_read = 0;
    write_state = WRITE_IDLE;
    read_state = READ_IDLE;
    write_seen_cycle = -1;
    read_seen_cycle = -1;
    write_handshake_cycle = 0;
    write_handshake_cycle_clk = 0;
    read_handshake_cycle = 0;
    write_response_seen = 1'b0;
    read_response_seen = 1'b0;
    write_response_held = 2'd0;
    read_response_held = 34'd0;
    write_apply = 1'b0;
    read_expect_valid = 1'b0;
    read_expect_value = 32'd0;
    read_expect_mask = 32'd0;
    response_delay_percent = 0;
    shadow_ctrl = 32'd0;
    shadow_layer = 32'd0;
    shadow_irq_enable = 32'd0;
    model_irq_status = 32'd0;
    model_tag_errors = 0;
    model_layers_done = 32'd0;
    core_event_cycle = 0;
    irq_settle_until = 0;
    layer_done_cycle = -1;
  endfunction

  initial begin
    int seed;
    bench_defaults();
    rst_n = 1'b0;
    aresetn = 1'b0;
    test_mode = 1'b0;
    idle_inputs();
    lnk_data = '0;
    lnk_row = '0;
    lnk_pass = '0;
    drn_ready = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = random_step(32'(seed) ^ 32'h5EED_0000);
    stimulus_seed = 32'(seed) * 32'd1000 + 32'(test_name.len());
    $display("run %s, seed %0d", test_name, seed);

    @(posedge clk);
    start_run();
    case (test_name)
      "workload": test_workload();
      "layers":   test_layers();
      "bubbles":  test_bubbles();
      "stalls":   test_stalls();
      "tags":     test_tags();
      "axi":      test_axi();
      "resets":   test_resets();
      "sleep":    test_sleep();
      "case":     test_case();
      "random":   test_random();
      default:    fail({"unknown test ", test_name});
    endcase
    clocks(20);
    end_run();
  end

endmodule
