// ============================================================================
// numbat_tm_tb.sv
// Self-checking testbench for the Numbat-TM traffic manager
// ============================================================================

`timescale 1ns/1ps

module numbat_tm_tb;

  import numbat_model_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam real REF_PERIOD_NS   = 40.0;
  localparam real REF_OFFSET_NS   = 7.371;
  localparam int  WALK_SLACK      = 64;       // synchronizer and pipeline after the 512-cycle walk
  localparam int  SWEEP_CYCLES    = 1024;     // one subscriber refilled every two cycles
  localparam int  SWEEP_MAX_TICKS = 411;      // a sweep stretched by 27% by visit accesses, in ticks
  localparam int  LATENCY_TARGET  = 11;
  localparam int  ALL_ONES_RATE   = 65535;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real         clk_period;
  logic        clk;
  logic        ref_clk;
  logic        ref_clk_run;
  logic        rst_n;
  logic        ref_rst_n;

  logic        in_valid;
  logic [63:0] in_data;
  wire         in_ready;
  wire         drop_valid;
  wire  [19:0] drop_handle;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready;
  wire  [7:0]  scan_out;

  numbat_tm dut (
    .clk         (clk),
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .ref_rst_n   (ref_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .drop_valid  (drop_valid),
    .drop_handle (drop_handle),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  numbat_model  model;
  numbat_random random;
  numbat_random port_random;
  string        test_name;
  int           seed;
  longint       cycle;
  longint       cycle_budget;
  event         tick;
  bit           finished;

  // Ingress driver
  bit [63:0]    ingress[$];
  bit           ingress_taken;
  longint       pushed_count;
  longint       taken_count;
  longint       last_taken_cycle;

  // Egress ready
  int           out_ready_percent;
  int           out_ready_period;
  bit           out_stall;

  // Reset tracking
  bit           walking;
  longint       release_cycle;
  bit           first_access_due;
  bit           first_access_seen;
  longint       ref_release_cycle;
  bit           ref_access_due;
  longint       ref_access_cycle;

  // Measurement records
  longint       quick_reads[$];
  bit           recording;
  longint       descriptor_cycles[$];
  longint       egress_copy_cycles[$];
  bit [63:0]    egress_copy_words[$];

  // Configuration mirror
  int           fanout_subscriber[NUM_FANOUT];
  int           next_handle;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    string text;
    clk_period = 12.66;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The reference clock starts at an odd offset so its edges walk across the core clock.
  initial begin
    ref_clk = 0;
    ref_clk_run = 1;
    #(REF_OFFSET_NS);
    forever begin
      #(REF_PERIOD_NS / 2.0);
      if (ref_clk_run)
        ref_clk = ~ref_clk;
      else
        ref_clk = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    if (!rst_n) begin
      walking = 1;
      release_cycle = -1;
      model.check(in_ready === 1'b0, "in_ready high during core reset");
      model.check(out_valid === 1'b0, "out_valid high during core reset");
      model.check(drop_valid === 1'b0, "drop_valid high during core reset");
    end else begin
      if (walking) begin
        if (release_cycle < 0)
          release_cycle = cycle;
        if (in_ready === 1'b1) begin
          walking = 0;
          model.check(cycle - release_cycle >= WALK_CYCLES && cycle - release_cycle <= WALK_CYCLES + WALK_SLACK,
                      $sformatf("in_ready rose %0d cycles after core reset release", cycle - release_cycle));
          if (first_access_due) begin
            model.check(in_valid === 1'b1, "no access presented in the first ready cycle");
            first_access_seen = in_valid;
            first_access_due = 0;
          end
        end else begin
          model.check(out_valid === 1'b0 && drop_valid === 1'b0, "egress or release during the memory walk");
        end
      end
      if (in_valid && in_ready === 1'b1) begin
        model.accept(in_data);
        ingress_taken = 1;
        last_taken_cycle = cycle;
        if (ref_access_due) begin
          ref_access_cycle = cycle;
          ref_access_due = 0;
        end
        if (recording && in_data[63:62] == TYPE_MULTICAST)
          descriptor_cycles.push_back(cycle);
      end
      if (drop_valid === 1'b1)
        model.drop(int'(drop_handle));
      if (out_valid === 1'b1 && out_ready) begin
        model.egress(out_data);
        if (recording && out_data[63:62] == TYPE_UNICAST) begin
          egress_copy_cycles.push_back(cycle);
          egress_copy_words.push_back(out_data);
        end
      end
      model.check(!$isunknown({in_ready, out_valid, drop_valid}), "control output unknown after reset");
    end
    if (model.errors != 0)
      finish_fail("check failed");
    if (cycle > cycle_budget)
      finish_fail($sformatf("watchdog: %0d cycles used, %s", cycle, model.pending_summary()));
  end

  // --------------------------------------------------------------------------
  // Ingress and egress drivers
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, and tests resume after this block.
  always @(negedge clk) begin
    if (ingress_taken) begin
      void'(ingress.pop_front());
      ingress_taken = 0;
      taken_count++;
    end
    if (ingress.size() != 0) begin
      in_valid = 1;
      in_data  = ingress[0];
    end else begin
      in_valid = 0;
      in_data  = {port_random.next(), port_random.next()};
    end
    if (out_stall)
      out_ready = 0;
    else if (out_ready_period > 0)
      out_ready = cycle % out_ready_period == 0;
    else
      out_ready = port_random.range(0, 99) < out_ready_percent;
    -> tick;
  end

  // --------------------------------------------------------------------------
  // Bench services
  // --------------------------------------------------------------------------

  // The first failure ends the run, and nothing passes after it.
  function automatic void finish_fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("checks done: %0d", model.checks);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endfunction

  task automatic finish_pass();
    if (model.errors != 0)
      finish_fail("check failed");
    if (finished)
      wait (0);
    finished = 1;
    $display("checks done: %0d, copies out %0d, releases %0d, readbacks %0d, cycles %0d",
             model.checks, model.copies_out, model.drops, model.readbacks, cycle);
    $display("BENCH PASS");
    $finish;
    wait (0);
  endtask

  task automatic expect_true(bit condition, string message);
    model.check(condition, message);
    if (!condition) begin
      finish_fail(message);
      wait (0);
    end
  endtask

  task automatic step(int cycles);
    repeat (cycles) @(tick);
  endtask

  function automatic longint send(bit [63:0] word);
    ingress.push_back(word);
    pushed_count++;
    return pushed_count - 1;
  endfunction

  task automatic wait_taken(longint index, int timeout = 20000);
    longint start;
    start = cycle;
    while (taken_count <= index) begin
      @(tick);
      if (cycle - start > timeout)
        finish_fail($sformatf("ingress word %0d not accepted within %0d cycles", index, timeout));
    end
  endtask

  task automatic flush_ingress();
    if (pushed_count != 0)
      wait_taken(pushed_count - 1);
  endtask

  task automatic write_config(int table_number, int index, bit [31:0] value);
    void'(send(write_word(table_number, index, value)));
  endtask

  // Returns the value of one readback, after the request and its response.
  task automatic read_table(int table_number, int index, output bit [31:0] value);
    longint word_index;
    longint serial;
    longint start;
    word_index = send(read_word(table_number, index));
    wait_taken(word_index);
    serial = model.read_serial - 1;
    start = cycle;
    while (!model.has_response(serial)) begin
      @(tick);
      if (cycle - start > 20000)
        finish_fail($sformatf("no readback for table %0d index %0d", table_number, index));
    end
    value = model.responses[serial];
  endtask

  function automatic int token_field(bit [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  // Unique handles with every bit in use: an odd multiplier permutes 20 bits.
  function automatic int handle();
    next_handle = (next_handle + 1) % (1 << 20);
    return (next_handle * 40503 + 12345) % (1 << 20);
  endfunction

  task automatic set_subscriber(int s, int quantum_bytes, int rate_value);
    write_config(TABLE_QUANTUM, s, quantum_bytes);
    write_config(TABLE_RATE, s, rate_value);
  endtask

  task automatic set_fanout(int entry, int s, int tag);
    fanout_subscriber[entry] = s;
    write_config(TABLE_FANOUT, entry, fanout_value(s, tag));
  endtask

  task automatic set_group(int group, int first_entry, int count);
    write_config(TABLE_GROUP, group, group_value(fanout_subscriber[first_entry], first_entry, count));
  endtask

  task automatic set_limit(int drop_class, int bytes);
    write_config(TABLE_LIMIT, drop_class, bytes);
  endtask

  // Waits until every copy has left or been released and state has settled.
  task automatic drain(int timeout = 60000);
    longint start;
    start = cycle;
    flush_ingress();
    while (!(model.idle() && model.settled())) begin
      @(tick);
      if (cycle - start > timeout)
        finish_fail($sformatf("drain timed out: %s", model.pending_summary()));
    end
  endtask

  // Waits until every copy has left or been released, without settling.
  task automatic drain_quick(int timeout = 20000);
    longint start;
    start = cycle;
    flush_ingress();
    while (!model.idle()) begin
      @(tick);
      if (cycle - start > timeout)
        finish_fail($sformatf("drain timed out: %s", model.pending_summary()));
    end
  endtask

  task automatic wait_eligible(int s, int timeout = 20000);
    bit [31:0] value;
    longint start;
    start = cycle;
    read_table(TABLE_ACTIVE, s, value);
    while (!value[1]) begin
      step(64);
      if (cycle - start > timeout)
        finish_fail($sformatf("subscriber %0d never became eligible", s));
      read_table(TABLE_ACTIVE, s, value);
    end
  endtask

  // Free nodes, heads, tails and activity after a drain.
  task automatic check_settled_tables(int subscribers[$]);
    bit [31:0] head;
    bit [31:0] tail;
    bit [31:0] active;
    bit [31:0] status;
    bit [31:0] deficit;
    drain();
    read_table(TABLE_STATUS, 0, status);
    expect_true(status == NUM_NODES, $sformatf("%0d free nodes after drain", status));
    foreach (subscribers[i]) begin
      read_table(TABLE_HEAD, subscribers[i], head);
      read_table(TABLE_TAIL, subscribers[i], tail);
      read_table(TABLE_ACTIVE, subscribers[i], active);
      read_table(TABLE_QUANTUM, subscribers[i], deficit);
      expect_true(deficit[15:0] == 0, $sformatf("subscriber %0d deficit %0d after drain", subscribers[i], deficit[15:0]));
      // An emptying visit skips the head write-back, so bytes sent may lag.
      expect_true(head[31:10] <= tail[31:10],
                  $sformatf("subscriber %0d bytes sent %0d above bytes received %0d after drain",
                            subscribers[i], head[31:10], tail[31:10]));
      expect_true(active[0] == 0, $sformatf("subscriber %0d active after drain", subscribers[i]));
    end
    model.final_accounting();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_walk_end();
    longint start;
    start = cycle;
    while (walking || !rst_n) begin
      @(tick);
      if (cycle - start > WALK_CYCLES + 4 * WALK_SLACK + 1000)
        finish_fail("in_ready never rose after core reset");
    end
  endtask

  // Both resets fall just after time zero so that they act before the first
  // clock edge, whatever the flip-flops started with. Every rate is then
  // written (undefined after power-up) and a second core reset clears the
  // tokens that the power-up rates may have earned.
  task automatic power_up();
    #0.5;
    rst_n = 0;
    ref_rst_n = 0;
    repeat (6) @(posedge clk);
    #(clk_period * 0.29);
    ref_rst_n = 1;
    repeat (3) @(posedge clk);
    #(clk_period * 0.43);
    rst_n = 1;
    wait_walk_end();
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      write_config(TABLE_RATE, s, 0);
    flush_ingress();
    core_reset(3, read_word(TABLE_STATUS, 0));
  endtask

  // Asserted and released between clock edges at odd offsets.
  task automatic core_reset(int hold_cycles, bit [63:0] first_word);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 0;
    model.core_reset();
    taken_count += ingress.size();
    ingress.delete();
    ingress_taken = 0;
    void'(send(first_word));
    first_access_due = 1;
    first_access_seen = 0;
    repeat (hold_cycles) @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1;
    wait_walk_end();
    expect_true(first_access_seen, "first access after core reset was not taken in the first ready cycle");
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------

  function automatic int random_length();
    int pick;
    pick = random.range(0, 99);
    if (pick < 2)
      return 0;
    if (pick < 22)
      return 64;
    if (pick < 92)
      return random.range(1, 1518);
    return random.range(1519, MAX_LENGTH);
  endfunction

  // Reserved and ignored descriptor bits carry noise.
  function automatic bit [63:0] noisy(bit [63:0] word);
    word[61:59] = random.range(0, 7);
    if (word[63:62] == TYPE_MULTICAST) begin
      word[58]    = random.range(0, 1);
      word[49:36] = random.range(0, 16383);
    end
    return word;
  endfunction

  // Shaping expectation in bytes for a window of core cycles.
  function automatic real credit_bytes(int rate_value, longint cycles);
    return (real'(rate_value) / 256.0) * (real'(cycles) * clk_period / REF_PERIOD_NS);
  endfunction

  // ==========================================================================
  // Test: multicast groups of many members
  // ==========================================================================

  // One descriptor to each group, with the scheduler idle. Every member is
  // empty and eligible, with the largest quantum and saturated tokens, and
  // no subscriber serves two groups. Each copy is printed against 11 + k,
  // and the run fails after the last group when any copy was late.
  task automatic test_multicast_groups();
    localparam int TWICE_GROUP = 8;
    localparam int TWICE_FIRST = 300;
    int sizes[8]   = '{8, 12, 15, 16, 24, 32, 64, 100};
    int lengths[8] = '{64, 1463, 64, 700, 1463, 64, 1000, 64};
    int firsts[8];
    int members[$];
    int entry;
    int late;
    int late_in_group;
    int left;
    int h;
    int s;
    int k;
    bit named_before;
    longint index;
    longint accepted;
    longint latency;
    longint last_out;
    longint start;
    bit [31:0] value;

    // groups, fan-out entry e serving subscriber e
    entry = 0;
    foreach (sizes[i]) begin
      firsts[i] = entry;
      for (int e = entry; e < entry + sizes[i]; e++) begin
        set_fanout(e, e, (e * 53) % 16384);
        members.push_back(e);
      end
      set_group(i, entry, sizes[i]);
      entry += sizes[i];
    end

    // entry 6 names the subscriber of entry 4
    for (int j = 0; j < 8; j++) begin
      set_fanout(TWICE_FIRST + j, TWICE_FIRST + (j == 6 ? 4 : j), j);
      if (j != 6)
        members.push_back(TWICE_FIRST + j);
    end
    set_group(TWICE_GROUP, TWICE_FIRST, 8);

    foreach (members[i]) begin
      set_subscriber(members[i], QUANTUM_MAX, ALL_ONES_RATE);
      model.tokens_ample[members[i]] = 1;
    end
    flush_ingress();

    // saturated tokens
    foreach (members[i]) begin
      start = cycle;
      read_table(TABLE_RATE, members[i], value);
      while (token_field(value) != TOKEN_CEILING) begin
        expect_true(cycle - start < 4 * SWEEP_CYCLES,
                    $sformatf("subscriber %0d holds %0d tokens, never saturated", members[i], token_field(value)));
        step(64);
        read_table(TABLE_RATE, members[i], value);
      end
    end

    // groups of distinct members
    late = 0;
    foreach (sizes[i]) begin
      drain_live();
      h = handle();
      void'(send(multicast_word(i, h, lengths[i], 0)));
      drain_live();
      late_in_group = 0;
      last_out = 0;
      for (int j = 0; j < sizes[i]; j++) begin
        latency = model.copy_latency(h, firsts[i] + j);
        $display("FIGURE multicast_members%0d_copy%0d_latency_cycles %0d", sizes[i], j, latency);
        if (latency < 0 || latency > LATENCY_TARGET + j)
          late_in_group++;
        if (latency > last_out)
          last_out = latency;
      end
      $display("%0d-member group, %0d-byte copies: %0d copies later than 11 + k, last out after %0d cycles",
               sizes[i], lengths[i], late_in_group, last_out);
      late += late_in_group;
    end

    // Copies of one subscriber leave in order, so the second copy of the
    // packet to the subscriber of entry 4 is copy 6. That copy joins a queue
    // that is not empty, so it is printed without a figure.
    drain_live();
    h = handle();
    egress_copy_cycles.delete();
    egress_copy_words.delete();
    recording = 1;
    index = send(multicast_word(TWICE_GROUP, h, 64, 0));
    wait_taken(index);
    accepted = last_taken_cycle;
    drain_live();
    recording = 0;
    left = 0;
    named_before = 0;
    foreach (egress_copy_words[i]) begin
      if (int'(egress_copy_words[i][19:0]) != h)
        continue;
      s = int'(egress_copy_words[i][58:50]);
      k = s - TWICE_FIRST;
      if (k == 4 && named_before)
        k = 6;
      if (s == TWICE_FIRST + 4)
        named_before = 1;
      latency = egress_copy_cycles[i] - accepted;
      left++;
      if (k == 6) begin
        $display("member named twice: copy 6 to subscriber %0d, behind copy 4, left after %0d cycles", s, latency);
      end else begin
        $display("FIGURE multicast_member_twice_copy%0d_latency_cycles %0d", k, latency);
        if (latency > LATENCY_TARGET + k)
          late++;
      end
    end
    expect_true(left == 8, $sformatf("%0d of 8 copies of a group naming one member twice left", left));

    check_settled_tables(members);
    expect_true(late == 0, $sformatf("%0d copies of the groups left later than 11 + k", late));
  endtask

  // ==========================================================================
  // Test: dequeue rate of two backlogged subscribers
  // ==========================================================================

  // Each pair is two backlogged subscribers at the largest rate, each topped
  // up to six queued copies, with out_ready at 1. Every pair is printed, and
  // the run fails after the last pair when any gets fewer than 500 dequeues
  // per 1,000 cycles.
  task automatic test_drr_pairs();
    localparam int PAIRS = 7;
    localparam int BASE  = 100;
    int quanta[PAIRS][2]  = '{'{65, 65}, '{65, 64}, '{100, 64}, '{100, 64}, '{100, 100}, '{100, 350}, '{1518, 1518}};
    int lengths[PAIRS][2] = '{'{64, 64}, '{64, 64}, '{64, 64}, '{60, 64}, '{60, 60}, '{60, 90}, '{64, 64}};
    int slow;
    real rate;
    string slow_pairs;

    for (int p = 0; p < PAIRS; p++)
      for (int i = 0; i < 2; i++)
        set_subscriber(BASE + 2 * p + i, quanta[p][i], ALL_ONES_RATE);
    flush_ingress();
    for (int s = BASE; s < BASE + 2 * PAIRS; s++)
      wait_eligible(s);

    slow = 0;
    slow_pairs = "";
    for (int p = 0; p < PAIRS; p++) begin
      drr_pair_rate(BASE + 2 * p, quanta[p][0], lengths[p][0], quanta[p][1], lengths[p][1], rate);
      if (rate < 500.0) begin
        slow++;
        slow_pairs = {slow_pairs, $sformatf(" %0d/%0d (%0.1f)", quanta[p][0], quanta[p][1], rate)};
      end
    end
    expect_true(slow == 0, $sformatf("%0d of %0d pairs below 500 dequeues per 1,000 cycles, quanta%s",
                                     slow, PAIRS, slow_pairs));
  endtask

  // Pairs from a sweep of quanta and lengths that lose one or two dequeues
  // in the window, run apart from the pairs above
  task automatic test_drr_pairs_swept();
    localparam int PAIRS = 5;
    localparam int BASE  = 100;
    int quanta[PAIRS][2]  = '{'{178, 130}, '{178, 132}, '{119, 65}, '{119, 130}, '{127, 92}};
    int lengths[PAIRS][2] = '{'{90, 128}, '{90, 128}, '{60, 64}, '{60, 128}, '{64, 90}};
    int slow;
    real rate;
    string slow_pairs;

    for (int p = 0; p < PAIRS; p++)
      for (int i = 0; i < 2; i++)
        set_subscriber(BASE + 2 * p + i, quanta[p][i], ALL_ONES_RATE);
    flush_ingress();
    for (int s = BASE; s < BASE + 2 * PAIRS; s++)
      wait_eligible(s);

    slow = 0;
    slow_pairs = "";
    for (int p = 0; p < PAIRS; p++) begin
      drr_pair_rate(BASE + 2 * p, quanta[p][0], lengths[p][0], quanta[p][1], lengths[p][1], rate);
      if (rate < 500.0) begin
        slow++;
        slow_pairs = {slow_pairs, $sformatf(" %0d/%0d (%0.1f)", quanta[p][0], quanta[p][1], rate)};
      end
    end
    expect_true(slow == 0, $sformatf("%0d of %0d pairs below 500 dequeues per 1,000 cycles, quanta%s",
                                     slow, PAIRS, slow_pairs));
  endtask

  // Copy words of both subscribers are counted over 12,000 cycles after
  // 3,000 cycles of warm-up. Every pair spends less than a saturated refill
  // gives in a sweep, so no visit ends on tokens.
  task automatic drr_pair_rate(int base, int first_quantum, int first_length, int second_quantum,
                               int second_length, output real rate);
    localparam int WARMUP = 3000;
    localparam int WINDOW = 12000;
    localparam int QUEUED = 6;
    int lengths[2];
    int queued;
    longint mark[2];
    longint copies[2];
    longint start;

    lengths = '{first_length, second_length};
    for (int i = 0; i < 2; i++)
      model.tokens_ample[base + i] = lengths[i] < 1518;

    start = cycle;
    while (cycle < start + WARMUP + WINDOW) begin
      for (int i = 0; i < 2; i++) begin
        queued = model.pending[base + i].size();
        foreach (ingress[j])
          if (int'(ingress[j][58:50]) == base + i)
            queued++;
        if (queued < QUEUED)
          void'(send(unicast_word(base + i, handle(), lengths[i], 0, i)));
      end
      if (cycle == start + WARMUP)
        for (int i = 0; i < 2; i++)
          mark[i] = model.sent_copies[base + i];
      step(1);
    end
    for (int i = 0; i < 2; i++)
      copies[i] = model.sent_copies[base + i] - mark[i];
    rate = 1000.0 * real'(copies[0] + copies[1]) / real'(WINDOW);

    $display("2 backlogged, quanta %0d and %0d, %0d- and %0d-byte copies: %0d and %0d copies in %0d cycles",
             first_quantum, second_quantum, first_length, second_length, copies[0], copies[1], WINDOW);
    $display("FIGURE dequeues_per_kcycle_quantum%0d_%0d_length%0d_%0d %0.1f",
             first_quantum, second_quantum, first_length, second_length, rate);
    expect_true(copies[0] > 0 && copies[1] > 0, "a backlogged subscriber sent nothing in the window");
    drain();
    for (int i = 0; i < 2; i++)
      model.tokens_ample[base + i] = 0;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int subscribers[$];
    int handles[$];
    longint start;
    longint window_start;
    int first;
    int last;
    int count;
    real copies_rate;
    real dequeue_rate;
    longint worst_latency;
    longint latency;
    int backlogged;
    int s;
    int h;

    // subscribers, groups and limits
    for (int i = 0; i < 128; i++) begin
      set_subscriber(i, random.range(64, 128), ALL_ONES_RATE);
      set_fanout(i, i, random.range(0, 16383));
      model.tokens_ample[i] = 1;
      subscribers.push_back(i);
    end
    for (int g = 0; g < 4; g++)
      set_group(g, 32 * g, 32);
    set_limit(0, 6 * 64);
    flush_ingress();
    wait_eligible(0);
    wait_eligible(127);

    // sustained multicast
    recording = 1;
    start = cycle;
    while (cycle < start + 14000) begin
      if (ingress.size() < 4)
        void'(send(multicast_word(int'(pushed_count % 4), handle(), 64, 0)));
      if (cycle == start + 3000 || cycle == start + 13000) begin
        backlogged = 0;
        foreach (subscribers[i])
          if (model.pending[subscribers[i]].size() >= 2)
            backlogged++;
        $display("backlogged subscribers at cycle %0d: %0d", cycle, backlogged);
        expect_true(backlogged >= 64, "fewer than 64 subscribers backlogged in the dequeue window");
      end
      step(1);
    end
    recording = 0;

    // copies per kilocycle between two descriptor acceptances
    first = 4;
    last = first;
    while (last < descriptor_cycles.size() - 1 && descriptor_cycles[last] - descriptor_cycles[first] < 10000)
      last++;
    expect_true(descriptor_cycles[last] - descriptor_cycles[first] >= 10000, "copy window shorter than 10,000 cycles");
    copies_rate = 1000.0 * 32.0 * (last - first) / real'(descriptor_cycles[last] - descriptor_cycles[first]);

    // dequeues per kilocycle from a copy egress onwards
    first = 0;
    while (egress_copy_cycles[first] < start + 3000)
      first++;
    window_start = egress_copy_cycles[first];
    count = 0;
    for (int i = first; i < egress_copy_cycles.size() && egress_copy_cycles[i] < window_start + 10000; i++)
      count++;
    expect_true(egress_copy_cycles[egress_copy_cycles.size() - 1] >= window_start + 10000, "dequeue window shorter than 10,000 cycles");
    dequeue_rate = 1000.0 * count / 10000.0;
    drain();

    // unicast latency, empty eligible subscriber, idle scheduler
    worst_latency = 0;
    for (int i = 0; i < 16; i++) begin
      s = 8 * i + 3;
      h = handle();
      drain();
      void'(send(unicast_word(s, h, 64, 0, i)));
      flush_ingress();
      drain();
      latency = model.copy_latency(h, s);
      if (latency > worst_latency)
        worst_latency = latency;
    end

    check_settled_tables(subscribers);
    $display("FIGURE dequeues_per_kcycle %0.1f", dequeue_rate);
    $display("FIGURE copies_per_kcycle %0.1f", copies_rate);
    $display("FIGURE unicast_latency_cycles %0d", worst_latency);
    expect_true(dequeue_rate >= 500.0, "dequeues_per_kcycle below 500");
    expect_true(copies_rate >= 1000.0, "copies_per_kcycle below 1000");
    expect_true(worst_latency <= LATENCY_TARGET, "unicast latency above 11 cycles");
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  // Unicast and multicast to subscribers 0 to 63, groups 0 to 15 of four members.
  task automatic setup_background();
    for (int i = 0; i < 64; i++) begin
      set_subscriber(i, random.range(64, 2000), ALL_ONES_RATE);
      set_fanout(i, i, random.range(0, 16383));
    end
    for (int g = 0; g < 16; g++)
      set_group(g, 4 * g, 4);
    flush_ingress();
  endtask

  // About 0.35 copies per cycle at a load of 20, below the egress rate.
  task automatic background(int cycles, int load_percent);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if (ingress.size() < 2 && random.chance(load_percent) && model.pending_total < 600) begin
        if (random.chance(75))
          void'(send(noisy(unicast_word(random.range(0, 63), handle(), random.range(1, 1518), 0, random.range(0, 16383)))));
        else
          void'(send(noisy(multicast_word(random.range(0, 15), handle(), random.range(1, 600), 0))));
      end
      step(1);
    end
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    bit [31:0] value;
    longint release_time_cycle;
    real bound;
    int probe[$];
    int kept_quantum[4];

    setup_background();
    for (int i = 0; i < 4; i++) begin
      kept_quantum[i] = 100 + 7 * i;
      set_subscriber(200 + i, kept_quantum[i], 4096);
      probe.push_back(200 + i);
    end
    set_subscriber(210, 64, 0);
    set_limit(1, 5000);
    set_limit(2, 77);
    flush_ingress();
    wait_eligible(200);

    // traffic, then the reset with a descriptor held at the port
    background(3000, 30);
    for (int i = 0; i < 20; i++)
      void'(send(unicast_word(210, handle(), 100, 0, i)));
    background(200, 60);
    core_reset(17, unicast_word(5, handle(), 200, 0, 77));
    release_time_cycle = release_cycle;

    // tokens restart from 0 with no burst of credit
    foreach (probe[i]) begin
      read_table(TABLE_RATE, probe[i], value);
      bound = credit_bytes(4096, cycle - release_time_cycle) + 16.0 * 4.0 + 1.0;
      expect_true(value[31:16] == 4096, "rate lost over core reset");
      expect_true(token_field(value) >= 0 && real'(token_field(value)) <= bound,
                  $sformatf("subscriber %0d holds %0d tokens %0d cycles after core reset (bound %0.0f)",
                            probe[i], token_field(value), cycle - release_time_cycle, bound));
    end

    // configuration kept, limits and queues restarted
    for (int c = 0; c < NUM_CLASSES; c++)
      void'(send(read_word(TABLE_LIMIT, c)));
    for (int i = 0; i < 4; i++)
      void'(send(read_word(TABLE_QUANTUM, 200 + i)));
    for (int g = 0; g < 4; g++)
      void'(send(read_word(TABLE_GROUP, g)));
    for (int e = 0; e < 64; e += 9)
      void'(send(read_word(TABLE_FANOUT, e)));
    read_table(TABLE_ACTIVE, 210, value);
    expect_true(value[0] == 0, "queue of subscriber 210 survived core reset");
    read_table(TABLE_LIMIT, 2, value);
    expect_true(value == LIMIT_CEILING, "class limit not restored by core reset");

    // traffic resumes
    background(2000, 30);
    step(3 * SWEEP_CYCLES);
    foreach (probe[i]) begin
      read_table(TABLE_ACTIVE, probe[i], value);
      expect_true(value[1] == 1, $sformatf("subscriber %0d not refilled after core reset", probe[i]));
    end
    probe.delete();
    for (int i = 0; i < 64; i++)
      probe.push_back(i);
    probe.push_back(5);
    check_settled_tables(probe);
  endtask

  // ==========================================================================
  // Test: reference reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_ref();
    localparam int SHAPED = 300;
    localparam int SHAPED_RATE = 2560;
    bit [31:0] value;
    longint mark;
    longint sent;
    longint window;
    real expected;
    real tolerance;
    int held;
    int subscribers[$];

    setup_background();
    set_subscriber(SHAPED, 4096, SHAPED_RATE);
    flush_ingress();
    for (int i = 0; i < 400; i++)
      void'(send(unicast_word(SHAPED, handle(), 128, 0, i)));
    flush_ingress();
    step(2000);

    // shaped rate before the reset
    // Tokens at either end of a window lie within one sweep's credit and one copy.
    tolerance = SHAPED_RATE / 256.0 * SWEEP_MAX_TICKS + 2 * 128;
    mark = model.sent_bytes[SHAPED];
    window = 4000;
    background(window, 20);
    sent = model.sent_bytes[SHAPED] - mark;
    expected = credit_bytes(SHAPED_RATE, window);
    $display("shaped subscriber sent %0d bytes before reference reset, %0.0f expected", sent, expected);
    expect_true(real'(sent) <= expected + tolerance && real'(sent) >= expected - tolerance, "shaped rate off before reference reset");

    // no credit while the reference clock is in reset, once the sweep under way has credited its ticks
    @(posedge clk);
    #(clk_period * 0.23 + 0.011);
    ref_rst_n = 0;
    background(SWEEP_CYCLES + 300, 20);
    read_table(TABLE_RATE, SHAPED, value);
    held = token_field(value);
    mark = model.sent_bytes[SHAPED];
    background(2500, 20);
    sent = model.sent_bytes[SHAPED] - mark;
    $display("shaped subscriber sent %0d bytes during reference reset on %0d tokens", sent, held);
    expect_true(sent <= spend_bound(held), "credit given during reference reset");
    read_table(TABLE_RATE, SHAPED, value);
    expect_true(token_field(value) <= 0, $sformatf("%0d tokens late in reference reset", token_field(value)));

    // release, with a readback accepted on the first core edge after it
    quiet_ingress();
    void'(send(read_word(TABLE_RATE, SHAPED)));
    @(negedge clk);
    #(clk_period * 0.1);
    ref_rst_n = 1;
    ref_access_due = 1;
    ref_release_cycle = cycle;
    @(tick);
    @(tick);
    expect_true(ref_access_cycle == ref_release_cycle + 1, "access after reference reset not taken on the first edge");
    // Credit resumes at the second sweep start after release, with no burst.
    mark = model.sent_bytes[SHAPED];
    window = 2 * SWEEP_CYCLES + 200;
    background(window, 20);
    sent = model.sent_bytes[SHAPED] - mark;
    expected = credit_bytes(SHAPED_RATE, window);
    $display("shaped subscriber sent %0d bytes in the two sweeps after reference reset", sent);
    expect_true(real'(sent) <= expected + tolerance, "burst of credit after reference reset");
    mark = model.sent_bytes[SHAPED];
    window = 4000;
    background(window, 20);
    sent = model.sent_bytes[SHAPED] - mark;
    expected = credit_bytes(SHAPED_RATE, window);
    $display("shaped subscriber sent %0d bytes after reference reset, %0.0f expected", sent, expected);
    expect_true(real'(sent) <= expected + tolerance, "burst of credit after reference reset");
    expect_true(real'(sent) >= expected - tolerance, "credit did not resume after reference reset");
    read_table(TABLE_RATE, SHAPED, value);
    expect_true(real'(token_field(value)) <= 2 * SHAPED_RATE / 256.0 * SWEEP_MAX_TICKS,
                $sformatf("%0d tokens after reference reset", token_field(value)));

    // no credit while the reference clock stops, once the sweep under way has credited its ticks
    step(200);
    ref_clk_run = 0;
    background(3 * SWEEP_CYCLES, 20);
    read_table(TABLE_RATE, SHAPED, value);
    held = token_field(value);
    mark = model.sent_bytes[SHAPED];
    background(2500, 20);
    sent = model.sent_bytes[SHAPED] - mark;
    $display("shaped subscriber sent %0d bytes with the reference clock stopped on %0d tokens", sent, held);
    expect_true(sent <= spend_bound(held), "credit given with the reference clock stopped");
    ref_clk_run = 1;
    mark = model.sent_bytes[SHAPED];
    background(4000, 20);
    sent = model.sent_bytes[SHAPED] - mark;
    expected = credit_bytes(SHAPED_RATE, 4000);
    expect_true(real'(sent) <= expected + tolerance, "burst of credit after the reference clock restarted");

    // drain
    write_config(TABLE_RATE, SHAPED, ALL_ONES_RATE);
    for (int i = 0; i < 64; i++)
      subscribers.push_back(i);
    subscribers.push_back(SHAPED);
    check_settled_tables(subscribers);
  endtask

  // Bytes that may leave on a token balance with no credit: the balance, the
  // last copy's overdraft and copies already dequeued into the egress FIFO.
  function automatic longint spend_bound(int tokens);
    return (tokens > 0 ? tokens : 0) + 127 + EGRESS_DEPTH * 128;
  endfunction

  // ==========================================================================
  // Test: random mixed traffic
  // ==========================================================================

  task automatic test_random();
    int subscribers[$];
    int groups[$];
    int group_first[NUM_GROUPS];
    int group_count[NUM_GROUPS];
    int zero_quantum_subscriber;
    int entry;
    int count;
    int pick;
    int s;
    int g;
    int length;
    int gap_percent;
    int multicast_percent;
    longint stop;
    bit [31:0] value;
    bit [63:0] word;

    // knobs drawn from the seed
    out_ready_percent = seed % 2 ? 85 : 45;
    gap_percent       = random.range(5, 40);
    multicast_percent = seed % 2 ? 15 : 30;

    // subscribers
    while (subscribers.size() < 96) begin
      s = random.range(0, NUM_SUBSCRIBERS - 1);
      if (!(s inside {subscribers}))
        subscribers.push_back(s);
    end
    foreach (subscribers[i]) begin
      pick = random.range(0, 99);
      set_subscriber(subscribers[i],
                     pick < 40 ? random.range(64, 1600) : pick < 80 ? random.range(1600, 9000) : random.range(9000, QUANTUM_MAX),
                     random.chance(40) ? ALL_ONES_RATE : random.range(3000, 30000));
    end
    zero_quantum_subscriber = subscribers[0];
    write_config(TABLE_QUANTUM, zero_quantum_subscriber, 0);
    set_limit(0, 32'hFFFF_FFFF);
    set_limit(1, random.range(20000, 200000));
    set_limit(2, random.range(2000, 10000));
    set_limit(3, random.range(50000, 500000));

    // groups of 0, 1 and many members, one wrapping the fan-out table
    entry = 480;
    for (g = 0; g < 24; g++) begin
      count = g == 0 ? 0 : g == 1 ? 1 : random.range(2, 40);
      group_first[g] = entry;
      group_count[g] = count;
      for (int k = 0; k < (count == 0 ? 1 : count); k++)
        set_fanout((entry + k) % NUM_FANOUT, subscribers[random.range(0, subscribers.size() - 1)], random.range(0, 16383));
      set_group(g, entry, count);
      groups.push_back(g);
      entry = (entry + (count == 0 ? 1 : count)) % NUM_FANOUT;
    end
    flush_ingress();
    step(3 * SWEEP_CYCLES);

    // mixed stream
    stop = cycle + 20000;
    while (cycle < stop) begin
      if (model.pending_total > 800) begin
        while (model.pending_total > 600)
          step(1);
      end
      if (random.chance(gap_percent) || ingress.size() > 2) begin
        step(1);
        continue;
      end
      pick = random.range(0, 99);
      length = random_length();
      if (pick < 100 - multicast_percent - 20) begin
        word = unicast_word(subscribers[random.range(0, subscribers.size() - 1)], handle(), length, random.range(0, 3), random.range(0, 16383));
        void'(send(noisy(word)));
      end else if (pick < 100 - 20) begin
        g = groups[random.range(0, groups.size() - 1)];
        void'(send(noisy(multicast_word(g, handle(), length, random.range(0, 3)))));
      end else if (pick < 92) begin
        random_write(subscribers, zero_quantum_subscriber, group_first, group_count);
      end else begin
        random_read(subscribers);
      end
    end

    // Full quantum and rate for all, then drain. A random quantum can be a
    // few bytes against a 16,383-byte copy, which would take thousands of
    // visits to leave.
    foreach (subscribers[i]) begin
      write_config(TABLE_QUANTUM, subscribers[i], MAX_LENGTH);
      write_config(TABLE_RATE, subscribers[i], ALL_ONES_RATE);
    end
    check_settled_tables(subscribers);
  endtask

  // Group and fan-out words change only with no multicast in flight.
  task automatic random_write(int subscribers[$], int zero_quantum_subscriber, ref int group_first[NUM_GROUPS], ref int group_count[NUM_GROUPS]);
    int pick;
    int s;
    int g;
    int entry;
    pick = random.range(0, 99);
    s = subscribers[random.range(0, subscribers.size() - 1)];
    if (pick < 30) begin
      if (s != zero_quantum_subscriber)
        write_config(TABLE_QUANTUM, s, random.range(1, QUANTUM_MAX) | (random.next() & 32'hFFFF_8000));
    end else if (pick < 55) begin
      write_config(TABLE_RATE, s, random.range(1000, ALL_ONES_RATE) | (random.next() & 32'hFFFF_0000));
    end else if (pick < 65) begin
      quiet_ingress();
      set_limit(random.range(1, 3), random.chance(20) ? 32'h003F_FFFF : random.range(1000, 300000));
      quiet_ingress();
    end else if (pick < 80) begin
      // A walk in progress reads the old entry, so no quiet period is needed.
      g = random.range(2, 23);
      entry = (group_first[g] + random.range(0, group_count[g] - 1)) % NUM_FANOUT;
      set_fanout(entry, fanout_subscriber[entry], random.range(0, 16383));
    end else if (pick < 88) begin
      g = random.range(2, 23);
      set_group(g, group_first[g], random.range(1, group_count[g]));
    end else begin
      // ignored writes: read-only tables, unused tables, indices out of range
      case (random.range(0, 3))
        0: write_config(random.range(TABLE_HEAD, TABLE_ACTIVE), random.range(0, 511), random.next());
        1: write_config(random.range(9, 15), random.range(0, 1023), random.next());
        2: write_config(TABLE_GROUP, random.range(NUM_GROUPS, 1023), random.next());
        default: write_config(TABLE_LIMIT, random.range(NUM_CLASSES, 1023), random.next());
      endcase
    end
  endtask

  task automatic random_read(int subscribers[$]);
    int table_number;
    int index;
    table_number = random.range(0, 15);
    index = random.chance(85) ? subscribers[random.range(0, subscribers.size() - 1)] : random.range(0, 1023);
    if (table_number == TABLE_LIMIT && random.chance(80))
      index = random.range(0, 3);
    if (table_number == TABLE_STATUS && random.chance(80))
      index = 0;
    if (table_number == TABLE_GROUP && random.chance(80))
      index = random.range(0, 30);
    void'(send(read_word(table_number, index)));
  endtask

  // Lets every copy of earlier descriptors form before a table write lands.
  task automatic quiet_ingress();
    flush_ingress();
    while (cycle <= model.last_formation + ENQUEUE_MARGIN)
      step(1);
  endtask

  // ==========================================================================
  // Test: drops
  // ==========================================================================

  task automatic test_drops();
    localparam int BIG = 300;
    bit [31:0] value;
    int subscribers[$];
    int h;
    int drops_before;
    longint start;
    longint index;
    int first;
    int last;
    real overload_rate;
    int used[2];
    int free_nodes[2];
    int frozen_subscribers[$];
    bit [31:0] tail;
    int tail_bank[NUM_SUBSCRIBERS];
    int free_bank;
    int target;
    int count;
    longint mark_copies;
    int members[$];

    // largest class limit with 16,383-byte copies
    set_limit(3, 32'h003F_FFFF);
    set_subscriber(BIG, 16383, 0);
    flush_ingress();
    read_table(TABLE_LIMIT, 3, value);
    expect_true(value == LIMIT_CEILING, $sformatf("largest class limit reads %0d", value));
    drops_before = model.drops;
    for (int i = 0; i < 256; i++)
      void'(send(unicast_word(BIG, handle(), MAX_LENGTH, 3, i)));
    void'(send(unicast_word(BIG, handle(), LIMIT_CEILING - 255 * MAX_LENGTH, 3, 1000)));
    void'(send(unicast_word(BIG, handle(), 1, 3, 1001)));
    drain_releases();
    expect_true(model.drops - drops_before == 2, $sformatf("%0d releases at the class limit, 2 expected", model.drops - drops_before));
    read_table(TABLE_TAIL, BIG, value);
    expect_true(value[31:10] == LIMIT_CEILING, $sformatf("bytes received %0d at the class limit", value[31:10]));

    // tail drop per class against frozen queues
    set_limit(0, 1000);
    set_limit(1, 5000);
    set_limit(2, 0);
    for (int s = 301; s < 305; s++) begin
      set_subscriber(s, 4000, 0);
      set_fanout(s, s, s);
    end
    set_group(10, 301, 4);
    flush_ingress();
    for (int i = 0; i < 300; i++) begin
      if (random.chance(25))
        void'(send(multicast_word(10, handle(), random.range(0, 700), random.range(0, 2))));
      else
        void'(send(unicast_word(random.range(301, 304), handle(), random.range(0, 700), random.range(0, 2), i)));
    end
    drain_releases();
    for (int s = 301; s < 305; s++) begin
      read_table(TABLE_ACTIVE, s, value);
      read_table(TABLE_TAIL, s, value);
      read_table(TABLE_HEAD, s, value);
    end
    read_table(TABLE_STATUS, 0, value);

    // Tail drop against bytes sent that a visit has just written back. The
    // visit of subscriber 10 ends after nine 1,000-byte copies with two left,
    // and copies to idle queues keep the head write buffer from draining. A
    // copy that follows must count the nine copies as sent: 3,000 bytes
    // against a limit of 11,500.
    set_subscriber(10, 9000, ALL_ONES_RATE);
    set_subscriber(11, 64, ALL_ONES_RATE);
    for (int i = 0; i < 16; i++) begin
      set_subscriber(400 + i, 64, ALL_ONES_RATE);
      set_fanout(400 + i, 400 + i, i);
    end
    set_group(21, 400, 16);
    set_limit(1, 11500);
    flush_ingress();
    wait_eligible(415);
    for (int delay = 0; delay <= 24; delay++) begin
      drain_live();
      mark_copies = model.sent_copies[10];
      for (int i = 0; i < 40; i++)
        void'(send(unicast_word(11, handle(), 64, 0, i)));
      for (int i = 0; i < 11; i++)
        void'(send(unicast_word(10, handle(), 1000, 1, i)));
      while (model.sent_copies[10] < mark_copies + 9)
        step(1);
      step(delay % 8);
      if (delay >= 8)
        void'(send(multicast_word(21, handle(), 64, 0)));
      void'(send(unicast_word(10, handle(), 1000, 1, 100 + delay)));
      if (delay >= 16)
        void'(send(multicast_word(21, handle(), 64, 0)));
      drain_releases();
    end
    drain_live();
    set_limit(1, LIMIT_CEILING);

    // Bytes received wraps past 2^22 on a queue that stays active: 258
    // copies of 16,383 bytes arrive, three leave on 32,767 tokens at rate 0,
    // and the limit then admits 255 bytes more and not one more.
    set_subscriber(BIG - 1, MAX_LENGTH, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(BIG - 1);
    step(SWEEP_CYCLES + 200);
    write_config(TABLE_RATE, BIG - 1, 0);
    for (int i = 0; i < 258; i++)
      void'(send(unicast_word(BIG - 1, handle(), MAX_LENGTH, 3, i)));
    drain_releases();
    expect_true(model.sent_copies[BIG - 1] == 3, $sformatf("%0d copies left on 32,767 tokens, 3 expected", model.sent_copies[BIG - 1]));
    drops_before = model.drops;
    void'(send(unicast_word(BIG - 1, handle(), LIMIT_CEILING - 255 * MAX_LENGTH, 3, 1000)));
    void'(send(unicast_word(BIG - 1, handle(), 1, 3, 1001)));
    drain_releases();
    expect_true(model.drops - drops_before == 1, $sformatf("%0d releases at the class limit with wrapped counters, 1 expected",
                                                           model.drops - drops_before));
    read_table(TABLE_TAIL, BIG - 1, value);
    expect_true(value[31:10] == (258 * MAX_LENGTH + 255) % (1 << 22), $sformatf("bytes received %0d after the wrap", value[31:10]));
    read_table(TABLE_HEAD, BIG - 1, value);
    expect_true(value[31:10] == 3 * MAX_LENGTH, $sformatf("bytes sent %0d after three copies", value[31:10]));

    // A core reset clears 4 MiB of queued copies faster than the shaper can send them.
    core_reset(9, read_word(TABLE_STATUS, 0));
    read_table(TABLE_STATUS, 0, value);
    expect_true(value == NUM_NODES, $sformatf("%0d free nodes after core reset", value));

    // Subscriber X sends 33 copies of 1,000 bytes on 32,767 tokens at rate 0
    // and keeps seven, so its last visit writes bytes sent back through the
    // head write buffer. A multicast to empty frozen queues then keeps the
    // head table's write port busy, and a copy of class 1 follows: 8,000
    // bytes against a limit of 8,500, unless bytes sent is taken stale. One
    // X in each 32-subscriber word of the bitmaps.
    members.delete();
    for (int s = NUM_SUBSCRIBERS - 1; s >= 10 && members.size() < 16 * 16; s--)
      if (s % 32 != 20)
        members.push_back(s);
    for (int i = 0; i < 16; i++)
      set_subscriber(32 * i + 20, QUANTUM_MAX, ALL_ONES_RATE);
    foreach (members[i]) begin
      set_subscriber(members[i], 64, 0);
      set_fanout(i, members[i], i);
    end
    for (int i = 0; i < 16; i++)
      set_group(30 + i, 16 * i, 16);
    set_limit(1, 8500);
    flush_ingress();
    wait_eligible(32 * 15 + 20);
    step(SWEEP_CYCLES + 200);
    for (int i = 0; i < 16; i++) begin
      target = 32 * i + 20;
      mark_copies = model.sent_copies[target];
      write_config(TABLE_RATE, target, 0);
      for (int k = 0; k < 40; k++)
        void'(send(unicast_word(target, handle(), 1000, 0, k)));
      while (model.sent_copies[target] < mark_copies + 24 + i % 8)
        step(1);
      void'(send(multicast_word(30 + i, handle(), 64, 0)));
      void'(send(unicast_word(target, handle(), 1000, 1, 99)));
      flush_ingress();
      step(120);
      expect_true(model.sent_copies[target] - mark_copies == 33,
                  $sformatf("subscriber %0d sent %0d copies on 32,767 tokens, 33 expected", target, model.sent_copies[target] - mark_copies));
    end
    drain_releases();
    set_limit(1, LIMIT_CEILING);
    for (int i = 0; i < 16; i++)
      write_config(TABLE_RATE, 32 * i + 20, ALL_ONES_RATE);
    foreach (members[i])
      write_config(TABLE_RATE, members[i], ALL_ONES_RATE);
    drain();
    set_limit(0, 128 * 1024);

    // Copy rate with the pool full of backlogged queues at default limits.
    for (int i = 0; i < 64; i++) begin
      set_subscriber(100 + i, 64 + 64 * (i % 2), ALL_ONES_RATE);
      set_fanout(100 + i, 100 + i, i);
      subscribers.push_back(100 + i);
    end
    set_group(22, 100, 64);
    flush_ingress();
    wait_eligible(163);
    descriptor_cycles.delete();
    recording = 1;
    start = cycle;
    while (cycle < start + 6000) begin
      if (ingress.size() < 4)
        void'(send(multicast_word(22, handle(), 64, 0)));
      step(1);
    end
    recording = 0;
    first = 0;
    while (descriptor_cycles[first] < start + 3000)
      first++;
    last = descriptor_cycles.size() - 1;
    overload_rate = 1000.0 * 64.0 * (last - first) / real'(descriptor_cycles[last] - descriptor_cycles[first]);
    $display("FIGURE pool_full_copies_per_kcycle %0.1f", overload_rate);
    expect_true(overload_rate >= 1000.0, "copies formed below one per cycle with the pool full");
    drain();

    // Frozen queues hold all but 14 nodes while one queue fills and empties
    // in bursts, so a bank runs dry and appends take their second cycle.
    core_reset(9, read_word(TABLE_STATUS, 0));
    for (int s = 200; s < 210; s++)
      set_subscriber(s, 64, 0);
    set_subscriber(8, 64, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(8);
    model.tokens_ample[8] = 1;
    for (int i = 0; i < 1010; i++)
      void'(send(unicast_word(200 + i % 10, handle(), 64, 0, i)));
    for (int burst = 0; burst < 400; burst++) begin
      for (int i = random.range(1, 6); i > 0; i--)
        void'(send(unicast_word(8, handle(), 64, 0, i)));
      flush_ingress();
      step(random.range(0, 14));
    end
    drain_live();
    for (int s = 200; s < 210; s++) begin
      write_config(TABLE_RATE, s, ALL_ONES_RATE);
      subscribers.push_back(s);
    end
    drain();

    // Frozen queues of two copies hold all but two nodes, both in one bank
    // (node n sits in bank n mod 2, read from the head and tail nodes). An
    // eligible queue then appends under its running visit, and a frozen queue
    // whose tail shares that bank appends, each taking the second cycle. One
    // round for each bank.
    set_subscriber(8, 64, ALL_ONES_RATE);
    model.tokens_ample[8] = 1;
    frozen_subscribers.delete();
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      if (!(s inside {[7:9]}))
        frozen_subscribers.push_back(s);
    for (int round = 0; round < 2; round++) begin
      core_reset(9, read_word(TABLE_STATUS, 0));
      if (round == 0)
        foreach (frozen_subscribers[i])
          set_subscriber(frozen_subscribers[i], 64, 0);
      flush_ingress();
      wait_eligible(8);
      foreach (frozen_subscribers[i]) begin
        void'(send(unicast_word(frozen_subscribers[i], handle(), 64, 0, 0)));
        void'(send(unicast_word(frozen_subscribers[i], handle(), 64, 0, 1)));
      end
      flush_ingress();
      step(SETTLE_CYCLES + 1);
      used[0] = 0;
      used[1] = 0;
      foreach (tail_bank[s])
        tail_bank[s] = -1;
      foreach (frozen_subscribers[i]) begin
        read_table(TABLE_HEAD, frozen_subscribers[i], value);
        read_table(TABLE_TAIL, frozen_subscribers[i], tail);
        expect_true(value[9:0] != tail[9:0], $sformatf("subscriber %0d head and tail on one node", frozen_subscribers[i]));
        used[value[0]]++;
        used[tail[0]]++;
        tail_bank[frozen_subscribers[i]] = tail[0];
      end
      free_nodes[0] = NUM_NODES / 2 - used[0];
      free_nodes[1] = NUM_NODES / 2 - used[1];
      expect_true(free_nodes[0] >= 0 && free_nodes[1] >= 0 && free_nodes[0] + free_nodes[1] == NUM_NODES - 2 * frozen_subscribers.size(),
                  $sformatf("head nodes imply %0d and %0d free nodes per bank", free_nodes[0], free_nodes[1]));
      free_bank = free_nodes[round] >= 2 ? round : 1 - round;

      // empty the other bank, then this one down to two nodes
      while (free_nodes[!free_bank] > 0) begin
        target = tail_in(tail_bank, free_bank);
        void'(send(unicast_word(target, handle(), 64, 0, 1)));
        tail_bank[target] = !free_bank;
        free_nodes[!free_bank]--;
      end
      while (free_nodes[free_bank] > 2) begin
        target = tail_in(tail_bank, !free_bank);
        void'(send(unicast_word(target, handle(), 64, 0, 2)));
        tail_bank[target] = free_bank;
        free_nodes[free_bank]--;
      end
      flush_ingress();
      step(SETTLE_CYCLES + 1);
      read_table(TABLE_STATUS, 0, value);
      expect_true(value == 2, $sformatf("%0d free nodes, 2 expected", value));

      // eligible queue appends under its running visit
      for (int delay = 0; delay <= 12; delay++) begin
        void'(send(unicast_word(8, handle(), 64, 0, 1)));
        if (delay > 0) begin
          flush_ingress();
          step(delay - 1);
        end
        void'(send(unicast_word(8, handle(), 64, 0, 2)));
        drain_live();
      end

      // frozen queue appends with its tail in the free bank, then the pool runs out
      target = tail_in(tail_bank, free_bank);
      void'(send(unicast_word(target, handle(), 64, 0, 3)));
      flush_ingress();
      step(SETTLE_CYCLES + 1);
      read_table(TABLE_TAIL, target, value);
      expect_true(value[0] == free_bank, "two-cycle append did not take the node of the tail's own bank");
      void'(send(unicast_word(tail_in(tail_bank, !free_bank), handle(), 64, 0, 4)));
      void'(send(unicast_word(target, handle(), 64, 0, 5)));
      drain_releases();
      read_table(TABLE_STATUS, 0, value);
      expect_true(value == 0, $sformatf("%0d free nodes, none expected", value));
    end
    foreach (frozen_subscribers[i]) begin
      write_config(TABLE_RATE, frozen_subscribers[i], ALL_ONES_RATE);
      if (i % 32 == 0)
        subscribers.push_back(frozen_subscribers[i]);
    end
    for (int s = 7; s < 10; s++)
      subscribers.push_back(s);
    drain();

    // 1,024 copies to a frozen subscriber exhaust the node pool
    set_subscriber(7, 64, 0);
    set_subscriber(8, 64, ALL_ONES_RATE);
    set_subscriber(9, 64, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(8);
    for (int i = 0; i < NUM_NODES; i++)
      void'(send(unicast_word(7, handle(), 64, 0, i)));
    flush_ingress();
    step(SETTLE_CYCLES + 1);
    read_table(TABLE_STATUS, 0, value);
    expect_true(value == 0, $sformatf("%0d free nodes with 1,024 copies queued", value));
    drops_before = model.drops;
    h = handle();
    void'(send(unicast_word(8, h, 64, 0, 1)));
    index = send(write_word(TABLE_RATE, 9, 1234));
    wait_taken(index, 200);
    drain_releases();
    expect_true(model.drops - drops_before == 1, "copy to subscriber 8 not released with the pool exhausted");
    read_table(TABLE_RATE, 9, value);
    expect_true(value[31:16] == 1234, "rate write behind the dropped copy lost");

    // overload with the pool exhausted
    for (int i = 0; i < 16; i++)
      set_fanout(400 + i, 8 + (i % 2), i);
    set_group(20, 400, 16);
    flush_ingress();
    step(SETTLE_CYCLES + 1);
    descriptor_cycles.delete();
    recording = 1;
    start = cycle;
    while (cycle < start + 2200) begin
      if (ingress.size() < 4)
        void'(send(multicast_word(20, handle(), 64, 0)));
      step(1);
    end
    recording = 0;
    flush_ingress();
    first = 2;
    last = descriptor_cycles.size() - 1;
    overload_rate = 1000.0 * 16.0 * (last - first) / real'(descriptor_cycles[last] - descriptor_cycles[first]);
    $display("FIGURE overload_copies_per_kcycle %0.1f", overload_rate);
    expect_true(overload_rate >= 1000.0, "copies formed below one per cycle with the pool exhausted");
    drain_releases();

    // drain the pool
    write_config(TABLE_RATE, 7, ALL_ONES_RATE);
    drain();

    // With the free nodes back in the memory lists, a lone quantum-0
    // subscriber restarts its visit every cycle while copies to a rate-0
    // subscriber use up the ready nodes: the ingress must keep taking words.
    set_subscriber(12, 0, ALL_ONES_RATE);
    set_subscriber(13, 64, 0);
    flush_ingress();
    wait_eligible(12);
    void'(send(unicast_word(12, handle(), 64, 0, 1)));
    for (int i = 0; i < 200; i++)
      index = send(unicast_word(13, handle(), 64, 0, i));
    wait_taken(index, 3000);
    write_config(TABLE_QUANTUM, 12, 64);
    write_config(TABLE_RATE, 13, ALL_ONES_RATE);
    subscribers.push_back(12);
    subscribers.push_back(13);
    drain();

    check_settled_tables(subscribers);
  endtask

  // A frozen queue whose tail node sits in the given bank.
  function automatic int tail_in(ref int tail_bank[NUM_SUBSCRIBERS], input int bank);
    for (int s = 10; s < NUM_SUBSCRIBERS; s++)
      if (tail_bank[s] == bank)
        return s;
    finish_fail($sformatf("no frozen queue with its tail in bank %0d", bank));
    return 10;
  endfunction

  // Waits for the releases that the model knows are due.
  task automatic drain_releases();
    longint start;
    flush_ingress();
    start = cycle;
    while (model.sure_drops.size() != 0 || !model.settled()) begin
      @(tick);
      if (cycle - start > 20000)
        finish_fail($sformatf("releases missing: %s", model.pending_summary()));
    end
  endtask

  // ==========================================================================
  // Test: configuration and readback against live traffic
  // ==========================================================================

  task automatic test_config();
    longint mark_sent;
    longint write_cycle;
    bit [31:0] value;
    bit [31:0] earlier;
    int subscribers[$];
    int q;
    int r;
    int held;

    // every table written and read back
    for (int e = 0; e < NUM_FANOUT; e++)
      set_fanout(e, random.range(0, NUM_SUBSCRIBERS - 1), random.range(0, 16383));
    for (int g = 0; g < NUM_GROUPS; g++)
      set_group(g, random.range(0, NUM_FANOUT - 1), random.range(0, NUM_FANOUT));
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      set_subscriber(s, random.range(0, QUANTUM_MAX), s < 300 ? 0 : random.range(1, ALL_ONES_RATE));
    for (int c = 0; c < NUM_CLASSES; c++)
      set_limit(c, random.next());
    flush_ingress();
    for (int g = 0; g < NUM_GROUPS; g++)
      void'(send(read_word(TABLE_GROUP, g)));
    for (int e = 0; e < NUM_FANOUT; e++)
      void'(send(read_word(TABLE_FANOUT, e)));
    for (int s = 0; s < NUM_SUBSCRIBERS; s++) begin
      void'(send(read_word(TABLE_QUANTUM, s)));
      void'(send(read_word(TABLE_RATE, s)));
      void'(send(read_word(TABLE_ACTIVE, s)));
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      void'(send(read_word(TABLE_LIMIT, c)));
    void'(send(read_word(TABLE_STATUS, 0)));
    flush_ingress();

    // ignored writes and reads beyond the tables
    write_config(TABLE_STATUS, 0, 5);
    write_config(TABLE_ACTIVE, 3, 3);
    write_config(TABLE_HEAD, 4, 32'hFFFF_FFFF);
    write_config(TABLE_TAIL, 4, 32'hFFFF_FFFF);
    write_config(9, 1, 32'h1234_5678);
    write_config(15, 1023, 32'h1234_5678);
    write_config(TABLE_GROUP, 256, 32'h0000_0001);
    write_config(TABLE_LIMIT, 4, 32'h0000_0001);
    write_config(TABLE_QUANTUM, 512, 32'h0000_0001);
    write_config(TABLE_FANOUT, 1023, 32'h0000_0001);
    void'(send(read_word(TABLE_STATUS, 0)));
    void'(send(read_word(TABLE_STATUS, 1)));
    void'(send(read_word(TABLE_ACTIVE, 3)));
    void'(send(read_word(TABLE_GROUP, 256)));
    void'(send(read_word(TABLE_GROUP, 1023)));
    void'(send(read_word(TABLE_LIMIT, 4)));
    void'(send(read_word(TABLE_QUANTUM, 512)));
    void'(send(read_word(TABLE_RATE, 700)));
    void'(send(read_word(TABLE_HEAD, 600)));
    void'(send(read_word(TABLE_TAIL, 1023)));
    void'(send(read_word(TABLE_ACTIVE, 512)));
    for (int t = 9; t < 16; t++)
      void'(send(read_word(t, 1)));
    drain();

    // rate write leaves saturated tokens alone
    set_subscriber(40, 128, ALL_ONES_RATE);
    flush_ingress();
    step(3 * SWEEP_CYCLES);
    read_table(TABLE_RATE, 40, value);
    expect_true(token_field(value) == TOKEN_CEILING, $sformatf("tokens %0d, saturation expected", token_field(value)));
    write_config(TABLE_RATE, 40, 32'hABCD_0000 | 32'd100);
    read_table(TABLE_RATE, 40, value);
    expect_true(value == {16'd100, 16'd32767}, $sformatf("rate write disturbed tokens: %08h", value));

    // quantum write leaves a growing deficit alone
    set_subscriber(41, 1, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(41);
    void'(send(unicast_word(41, handle(), 8000, 0, 1)));
    step(400);
    read_table(TABLE_QUANTUM, 41, earlier);
    write_config(TABLE_QUANTUM, 41, 2);
    read_table(TABLE_QUANTUM, 41, value);
    expect_true(value[30:16] == 2, "quantum write lost");
    expect_true(value[15:0] >= earlier[15:0] && earlier[15:0] > 0,
                $sformatf("quantum write disturbed the deficit: %0d then %0d", earlier[15:0], value[15:0]));
    write_config(TABLE_QUANTUM, 41, 8000);
    drain();

    // A lone subscriber with quantum 0, deficit 0 and tokens restarts its
    // visit with nothing added; a QUANTUM write must still reach it.
    set_subscriber(44, 0, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(44);
    mark_sent = model.sent_copies[44];
    void'(send(unicast_word(44, handle(), 1518, 0, 1)));
    step(300);
    expect_true(model.sent_copies[44] == mark_sent, "copy left with quantum 0 and no deficit");
    write_config(TABLE_QUANTUM, 44, 1518);
    flush_ingress();
    write_cycle = cycle;
    while (model.sent_copies[44] == mark_sent && cycle < write_cycle + 200)
      step(1);
    $display("copy left %0d cycles after the quantum write", cycle - write_cycle);
    expect_true(model.sent_copies[44] > mark_sent, "quantum write did not reach a visit restarting with quantum 0");
    subscribers.push_back(44);
    drain();

    // quantum and rate writes to subscribers in their visit, prefetch and an egress stall
    for (int s = 40; s < 44; s++) begin
      set_subscriber(s, 128, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
      subscribers.push_back(s);
    end
    flush_ingress();
    for (int s = 40; s < 44; s++)
      wait_eligible(s);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 60; i++)
        for (int s = 40; s < 44; s++)
          void'(send(unicast_word(s, handle(), 64, 0, i)));
      for (int i = 0; i < 40; i++) begin
        step(random.range(1, 7));
        held = random.range(40, 43);
        q = 64 * random.range(1, 4);
        write_config(TABLE_QUANTUM, held, q);
        r = ALL_ONES_RATE - random.range(0, 500);
        write_config(TABLE_RATE, held, r);
        void'(send(read_word(TABLE_QUANTUM, held)));
        void'(send(read_word(TABLE_RATE, held)));
        if (i % 10 == 9) begin
          // egress stall holds the visit with its prefetch
          out_stall = 1;
          step(random.range(50, 200));
          for (int s = 40; s < 44; s++) begin
            write_config(TABLE_QUANTUM, s, 64 * random.range(1, 4));
            write_config(TABLE_RATE, s, ALL_ONES_RATE - random.range(0, 500));
          end
          step(random.range(5, 30));
          out_stall = 0;
        end
      end
      step(300);
      for (int s = 40; s < 44; s++) begin
        void'(send(read_word(TABLE_QUANTUM, s)));
        void'(send(read_word(TABLE_RATE, s)));
      end
    end

    // rate writes on every cycle of a sweep meet the sweeper's held entry
    for (int i = 0; i < SWEEP_CYCLES + 64; i++)
      write_config(TABLE_RATE, 42, ALL_ONES_RATE - i % 2);
    write_config(TABLE_RATE, 42, 777);
    read_table(TABLE_RATE, 42, value);
    expect_true(value[31:16] == 777, "rate write lost against the sweeper");
    write_config(TABLE_RATE, 42, ALL_ONES_RATE);
    check_settled_tables(subscribers);
  endtask

  // ==========================================================================
  // Test: deficit round-robin
  // ==========================================================================

  task automatic test_drr();
    localparam int LONE = 400;
    int backlog_sizes[$] = '{1, 2, 3, 4, 64};
    int long_copy;
    longint index;
    int subscribers[$];
    longint start;
    longint mark[3];
    int first;
    int count;
    real rate;
    bit [31:0] value;

    // one backlogged subscriber, quantum of one copy
    set_subscriber(50, 64, ALL_ONES_RATE);
    set_subscriber(51, 64, ALL_ONES_RATE);
    set_subscriber(52, 128, ALL_ONES_RATE);
    for (int s = 50; s < 53; s++) begin
      model.tokens_ample[s] = 1;
      subscribers.push_back(s);
    end
    flush_ingress();
    wait_eligible(52);
    for (int i = 0; i < 300; i++)
      void'(send(unicast_word(50, handle(), 64, 0, i)));
    drain();
    expect_true(model.sent_copies[50] == 300, "lone subscriber lost copies");

    // two backlogged subscribers, quanta of 1 and 2 copies then equal quanta
    for (int i = 0; i < 200; i++) begin
      void'(send(unicast_word(51, handle(), 64, 0, i)));
      void'(send(unicast_word(52, handle(), 64, 0, 2 * i)));
      void'(send(unicast_word(52, handle(), 64, 0, 2 * i + 1)));
    end
    flush_ingress();
    mark[1] = model.sent_copies[51];
    mark[2] = model.sent_copies[52];
    step(300);
    count = (model.sent_copies[52] - mark[2]) - 2 * (model.sent_copies[51] - mark[1]);
    $display("shares over 300 cycles: subscriber 51 %0d, subscriber 52 %0d",
             model.sent_copies[51] - mark[1], model.sent_copies[52] - mark[2]);
    expect_true(count >= -4 && count <= 4, "shares do not follow quanta of 1 and 2 copies");
    drain();
    write_config(TABLE_QUANTUM, 52, 64);
    flush_ingress();
    for (int i = 0; i < 200; i++) begin
      void'(send(unicast_word(51, handle(), 64, 0, i)));
      void'(send(unicast_word(52, handle(), 64, 0, i)));
    end
    flush_ingress();
    mark[1] = model.sent_copies[51];
    mark[2] = model.sent_copies[52];
    step(300);
    count = (model.sent_copies[52] - mark[2]) - (model.sent_copies[51] - mark[1]);
    expect_true(count >= -2 && count <= 2, "shares differ with equal quanta");
    drain();

    // 64 backlogged queues, quantum 100: one dequeue per two cycles across visit changes
    for (int i = 0; i < 64; i++) begin
      set_subscriber(100 + i, 100, ALL_ONES_RATE);
      set_fanout(100 + i, 100 + i, i);
      model.tokens_ample[100 + i] = 1;
      subscribers.push_back(100 + i);
    end
    set_group(0, 100, 64);
    set_limit(0, 8 * 64);
    flush_ingress();
    wait_eligible(163);
    egress_copy_cycles.delete();
    recording = 1;
    start = cycle;
    while (cycle < start + 6000) begin
      if (ingress.size() < 4)
        void'(send(multicast_word(0, handle(), 64, 0)));
      step(1);
    end
    recording = 0;
    first = 0;
    while (egress_copy_cycles[first] < start + 1000)
      first++;
    count = 0;
    for (int i = first; i < egress_copy_cycles.size() && egress_copy_cycles[i] < egress_copy_cycles[first] + 4000; i++)
      count++;
    rate = 1000.0 * count / 4000.0;
    $display("FIGURE quantum100_dequeues_per_kcycle %0.1f", rate);
    expect_true(rate >= 500.0, "dequeue rate falls across visit changes");
    set_limit(0, LIMIT_CEILING);
    drain();

    // A 9,000-byte copy with a 1,518-byte quantum takes six visits. The
    // decision at edge 8 finds the ready copy too long and makes it the
    // running one, and alone the subscriber then restarts in place at every
    // decision, two cycles apart, so the copy leaves at edge 9 + 2 x 6.
    set_subscriber(LONE, 1518, ALL_ONES_RATE);
    model.tokens_ample[LONE] = 1;
    subscribers.push_back(LONE);
    flush_ingress();
    wait_eligible(LONE);
    long_copy = handle();
    void'(send(unicast_word(LONE, long_copy, 9000, 0, 1)));
    for (int i = 0; i < 10; i++)
      void'(send(unicast_word(LONE, handle(), 64, 0, i)));
    drain();
    $display("9,000-byte copy left %0d cycles after acceptance", model.copy_latency(long_copy, LONE));
    expect_true(model.copy_latency(long_copy, LONE) <= 9 + 2 * 6, "lone subscriber did not restart its visit in place");

    // quantum 0 never lets a copy leave
    set_subscriber(61, 0, ALL_ONES_RATE);
    subscribers.push_back(61);
    flush_ingress();
    wait_eligible(61);
    for (int i = 0; i < 5; i++)
      void'(send(unicast_word(61, handle(), 64, 0, i)));
    step(2000);
    expect_true(model.sent_copies[61] == 0, "copy left with a quantum of 0");
    read_table(TABLE_ACTIVE, 61, value);
    expect_true(value[0] == 1, "held queue not active");
    write_config(TABLE_QUANTUM, 61, 64);

    // long copies against a small quantum
    set_subscriber(62, 100, ALL_ONES_RATE);
    subscribers.push_back(62);
    flush_ingress();
    wait_eligible(62);
    for (int i = 0; i < 4; i++)
      void'(send(unicast_word(62, handle(), 16383 - i, 0, i)));
    drain();

    // Dequeue rate with 1 to 4 and 64 backlogged subscribers, quantum 64
    // and 1,518 bytes, 64-byte copies. A lone subscriber sending one 64-byte
    // copy every two cycles spends 32,768 bytes in a sweep of 1,024 cycles,
    // one more than its saturated tokens hold, so it falls out of
    // eligibility now and then and its rate is printed only. With 63-byte
    // copies it stays eligible and must keep the full rate.
    for (int variant = 0; variant < 2; variant++) begin
      foreach (backlog_sizes[i]) begin
        backlog_rate(backlog_sizes[i] == 64 ? 100 : 90, backlog_sizes[i], variant == 0 ? 64 : 1518);
        drain();
      end
      backlog_rate(90, 1, variant == 0 ? 63 : 1518, 63);
      drain();
    end
    backlog_pair_rate(90, 100, 60, 64, 64);
    drain();
    backlog_pair_rate(90, 100, 60, 100, 60);
    drain();
    backlog_pair_rate(90, 100, 60, 350, 90);
    drain();
    drr_rotation_changes(90);
    for (int s = 90; s < 94; s++)
      subscribers.push_back(s);
    set_limit(0, LIMIT_CEILING);

    // Equal quanta share bytes, not copies: 1,500-byte copies against
    // 64-byte copies, both backlogged, within two quanta over the window.
    set_subscriber(94, 1500, ALL_ONES_RATE);
    set_subscriber(95, 1500, ALL_ONES_RATE);
    subscribers.push_back(94);
    subscribers.push_back(95);
    flush_ingress();
    wait_eligible(95);
    for (int i = 0; i < 40; i++) begin
      void'(send(unicast_word(94, handle(), 1500, 0, i)));
      for (int k = 0; k < 12; k++)
        void'(send(unicast_word(95, handle(), 64, 0, k)));
    end
    flush_ingress();
    mark[1] = model.sent_bytes[94];
    mark[2] = model.sent_bytes[95];
    step(150);
    $display("bytes in 150 cycles with equal quanta: %0d of 1,500-byte copies, %0d of 64-byte copies",
             model.sent_bytes[94] - mark[1], model.sent_bytes[95] - mark[2]);
    expect_true((model.sent_bytes[94] - mark[1]) - (model.sent_bytes[95] - mark[2]) <= 3000 &&
                (model.sent_bytes[95] - mark[2]) - (model.sent_bytes[94] - mark[1]) <= 3000,
                "equal quanta do not share bytes equally");
    drain();

    // Eight backlogged subscribers with quantum 0 visit without dequeuing;
    // configuration words must still get through, and the sweeper on.
    for (int s = 80; s < 88; s++) begin
      set_subscriber(s, 0, ALL_ONES_RATE);
      subscribers.push_back(s);
    end
    flush_ingress();
    wait_eligible(87);
    for (int s = 80; s < 88; s++)
      for (int i = 0; i < 3; i++)
        void'(send(unicast_word(s, handle(), 64, 0, i)));
    flush_ingress();
    step(2 * SWEEP_CYCLES);
    start = cycle;
    index = send(write_word(TABLE_RATE, 80, ALL_ONES_RATE - 1));
    for (int s = 80; s < 88; s++)
      index = send(write_word(TABLE_QUANTUM, s, 64));
    wait_taken(index, 500);
    $display("configuration words taken %0d cycles after quantum-0 visits began", cycle - start);
    read_table(TABLE_RATE, 80, value);
    expect_true(value[31:16] == ALL_ONES_RATE - 1 && token_field(value) > 0, "rate write or refill lost under quantum-0 visits");
    drain();

    drr_promoted_empties();
    drr_writeback_fixup(58);
    for (int s = 56; s < 60; s++)
      subscribers.push_back(s);
    check_settled_tables(subscribers);
    drr_refused_pick();
    subscribers.delete();
    for (int s = 140; s <= 240; s++)
      subscribers.push_back(s);
    check_settled_tables(subscribers);
  endtask

  // Copies arrive one per cycle in rotation over the backlogged subscribers,
  // and the class limit turns the excess away, so every queue stays
  // backlogged. The dequeue rate is counted over 2,000 cycles. Each queue
  // gets its quantum per round, so the bytes sent by any two subscribers
  // differ by at most a quantum and a copy. A visit of 64 subscribers with
  // a quantum of 1,518 bytes takes 24 copies, more than the 16 per queue
  // that the node pool holds, so some of those queues empty in their visit,
  // and the others keep the decisions busy.
  task automatic backlog_rate(int base, int count, int quantum_bytes, int length = 64);
    localparam int WINDOW = 2000;
    longint start;
    longint window_start;
    longint sent[$];
    int copies;
    int fewest;
    int queued;
    real rate;
    string name;

    for (int s = base; s < base + count; s++) begin
      set_subscriber(s, quantum_bytes, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
    end
    set_limit(0, (quantum_bytes / length + 8) * length);
    flush_ingress();
    wait_eligible(base + count - 1);

    egress_copy_cycles.delete();
    recording = 1;
    start = cycle;
    window_start = -1;
    fewest = count;
    while (window_start < 0 || cycle < window_start + WINDOW) begin
      if (ingress.size() < 4)
        void'(send(unicast_word(base + int'(pushed_count % count), handle(), length, 0, 0)));
      if (window_start < 0 && cycle >= start + 400 && egress_copy_cycles.size() != 0) begin
        window_start = cycle;
        for (int s = base; s < base + count; s++)
          sent.push_back(model.sent_bytes[s]);
      end
      if (window_start >= 0 && (cycle - window_start) % 50 == 0) begin
        queued = 0;
        for (int s = base; s < base + count; s++)
          if (model.pending[s].size() != 0)
            queued++;
        if (queued < fewest)
          fewest = queued;
      end
      step(1);
    end
    recording = 0;

    copies = 0;
    foreach (egress_copy_cycles[i])
      if (egress_copy_cycles[i] >= window_start && egress_copy_cycles[i] < window_start + WINDOW)
        copies++;
    for (int s = base; s < base + count; s++) begin
      sent[s - base] = model.sent_bytes[s] - sent[s - base];
      expect_true(sent[s - base] > 0, $sformatf("backlogged subscriber %0d sent nothing in the window", s));
    end
    sent.sort();
    rate = 1000.0 * copies / real'(WINDOW);
    name = quantum_bytes == length ? "" : $sformatf("_quantum%0d", quantum_bytes);
    if (length != 64)
      name = {name, $sformatf("_length%0d", length)};
    $display("%0d backlogged, quantum %0d, %0d-byte copies: fewest backlogged %0d, bytes sent per subscriber %0d to %0d",
             count, quantum_bytes, length, fewest, sent[0], sent[count - 1]);
    $display("FIGURE backlog%0d%s_dequeues_per_kcycle %0.1f", count, name, rate);
    if (count > 1 || length < 64)
      expect_true(rate >= 500.0, $sformatf("%0d backlogged subscribers get %0.1f dequeues per 1,000 cycles", count, rate));
    if (count * (quantum_bytes / length + 8) <= NUM_NODES)
      expect_true(fewest == count, $sformatf("only %0d of %0d subscribers stayed backlogged", fewest, count));
    expect_true(sent[count - 1] - sent[0] <= quantum_bytes + length,
                $sformatf("bytes sent by %0d backlogged subscribers with equal quanta differ by %0d", count,
                          sent[count - 1] - sent[0]));
    for (int s = base; s < base + count; s++)
      model.tokens_ample[s] = 0;
  endtask

  // Two backlogged subscribers with their own quanta and copy lengths, each
  // quantum between one and two copies, so that visits end on a copy that
  // does not fit. The copy goes to whichever queue is shorter, and the class
  // limit keeps both backlogged. The dequeue rate is printed, and the rounds
  // served (bytes sent over the quantum) must stay within two of each other.
  task automatic backlog_pair_rate(int base, int first_quantum, int first_length, int second_quantum,
                                   int second_length);
    localparam int WINDOW = 2000;
    int quanta[2];
    int lengths[2];
    longint sent[2];
    longint start;
    longint window_start;
    int copies;
    int target;
    real rate;
    real rounds[2];

    quanta = '{first_quantum, second_quantum};
    lengths = '{first_length, second_length};
    for (int i = 0; i < 2; i++) begin
      set_subscriber(base + i, quanta[i], ALL_ONES_RATE);
      model.tokens_ample[base + i] = 1;
    end
    set_limit(0, 24 * (first_length > second_length ? first_length : second_length));
    flush_ingress();
    wait_eligible(base + 1);

    egress_copy_cycles.delete();
    recording = 1;
    start = cycle;
    window_start = -1;
    while (window_start < 0 || cycle < window_start + WINDOW) begin
      if (ingress.size() < 2) begin
        target = model.pending[base + 1].size() < model.pending[base].size() ? 1 : 0;
        void'(send(unicast_word(base + target, handle(), lengths[target], 0, 0)));
      end
      if (window_start < 0 && cycle >= start + 400 && egress_copy_cycles.size() != 0) begin
        window_start = cycle;
        for (int i = 0; i < 2; i++)
          sent[i] = model.sent_bytes[base + i];
      end
      step(1);
    end
    recording = 0;

    copies = 0;
    foreach (egress_copy_cycles[i])
      if (egress_copy_cycles[i] >= window_start && egress_copy_cycles[i] < window_start + WINDOW)
        copies++;
    for (int i = 0; i < 2; i++)
      rounds[i] = real'(model.sent_bytes[base + i] - sent[i]) / real'(quanta[i]);
    rate = 1000.0 * copies / real'(WINDOW);
    $display("2 backlogged, quanta %0d and %0d, %0d- and %0d-byte copies: %0.2f and %0.2f rounds",
             first_quantum, second_quantum, first_length, second_length, rounds[0], rounds[1]);
    $display("FIGURE backlog2_quantum%0d_%0d_length%0d_%0d_dequeues_per_kcycle %0.1f",
             first_quantum, second_quantum, first_length, second_length, rate);
    expect_true(rounds[0] > 0.0 && rounds[1] > 0.0, "a backlogged subscriber sent nothing in the window");
    expect_true(rounds[0] - rounds[1] <= 2.0 && rounds[1] - rounds[0] <= 2.0,
                $sformatf("rounds of two backlogged subscribers differ: %0.2f and %0.2f", rounds[0], rounds[1]));
    for (int i = 0; i < 2; i++)
      model.tokens_ample[base + i] = 0;
    set_limit(0, LIMIT_CEILING);
  endtask

  // Three subscribers rotate with a quantum of one 64-byte copy. A fourth
  // joins them, then the first gets a quantum of three copies and the
  // second a new rate, all while they rotate. Over the window that follows,
  // every subscriber gets its quantum once per round, so the bytes sent
  // divided by the quantum differ by at most two between any two of them,
  // and the rate stays at one dequeue every two cycles.
  task automatic drr_rotation_changes(int base);
    localparam int WINDOW = 2000;
    longint start;
    longint window_start;
    longint sent[4];
    int quantum_of[4] = '{192, 64, 64, 64};
    int copies;
    real share[4];

    for (int s = base; s < base + 4; s++) begin
      set_subscriber(s, 64, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
    end
    set_limit(0, 16 * 64);
    flush_ingress();
    wait_eligible(base + 3);

    egress_copy_cycles.delete();
    recording = 1;
    start = cycle;
    while (cycle < start + 1000 + WINDOW) begin
      if (ingress.size() < 4)
        void'(send(unicast_word(base + int'(pushed_count % (cycle < start + 300 ? 3 : 4)), handle(), 64, 0, 0)));
      if (cycle == start + 500) begin
        void'(send(write_word(TABLE_QUANTUM, base, 192)));
        void'(send(write_word(TABLE_RATE, base + 1, ALL_ONES_RATE - 1)));
      end
      if (cycle == start + 1000) begin
        window_start = cycle;
        foreach (sent[i])
          sent[i] = model.sent_bytes[base + i];
      end
      step(1);
    end
    recording = 0;

    copies = 0;
    foreach (egress_copy_cycles[i])
      if (egress_copy_cycles[i] >= window_start && egress_copy_cycles[i] < window_start + WINDOW)
        copies++;
    foreach (sent[i])
      share[i] = real'(model.sent_bytes[base + i] - sent[i]) / real'(quantum_of[i]);
    $display("rotation with a joining subscriber and a quantum write: %0.1f, %0.1f, %0.1f and %0.1f quanta, %0d copies",
             share[0], share[1], share[2], share[3], copies);
    foreach (share[i])
      foreach (share[j])
        expect_true(share[i] - share[j] <= 2.0, $sformatf("subscriber %0d got %0.1f quanta against %0.1f for subscriber %0d",
                                                          base + i, share[i], share[j], base + j));
    expect_true(copies >= WINDOW / 2, $sformatf("%0d copies in %0d cycles of rotation", copies, WINDOW));
    write_config(TABLE_QUANTUM, base, 64);
    write_config(TABLE_RATE, base + 1, ALL_ONES_RATE);
    for (int s = base; s < base + 4; s++)
      model.tokens_ample[s] = 0;
    drain();
  endtask

  // Subscriber 56 waits on a 1,500-byte copy with a quantum of 100 and
  // restarts in place. A single 64-byte copy to subscriber 57 (quantum 64)
  // arrives at a moving point, and the decision that ends the visit of 56
  // dequeues that copy (decision rule 2), which empties the queue of 57 and
  // spends its deficit in the same slot. Both visits must be written back:
  // 57 inactive with no deficit, its tokens charged exactly at rate 0, and
  // its next copy sent once.
  task automatic drr_promoted_empties();
    bit [31:0] value;
    int waiting;
    int single;
    int promoted;
    longint sent_start;

    set_subscriber(56, 100, ALL_ONES_RATE);
    set_subscriber(57, 64, ALL_ONES_RATE);
    model.tokens_ample[56] = 1;
    model.tokens_ample[57] = 1;
    flush_ingress();
    wait_eligible(56);
    wait_eligible(57);
    step(SWEEP_CYCLES + 200);
    write_config(TABLE_RATE, 57, 0);
    read_table(TABLE_RATE, 57, value);
    expect_true(token_field(value) == TOKEN_CEILING, $sformatf("tokens %0d, saturation expected", token_field(value)));
    sent_start = model.sent_bytes[57];
    promoted = 0;
    for (int delay = 0; delay < 24; delay++) begin
      waiting = handle();
      single = handle();
      void'(send(unicast_word(56, waiting, 1500, 0, delay)));
      flush_ingress();
      step(delay);
      void'(send(unicast_word(57, single, 64, 0, delay)));
      drain();
      if (model.copy_egress(single, 57) < model.copy_egress(waiting, 56))
        promoted++;
      void'(send(read_word(TABLE_ACTIVE, 57)));
      void'(send(read_word(TABLE_QUANTUM, 57)));
      void'(send(read_word(TABLE_ACTIVE, 56)));
      void'(send(read_word(TABLE_QUANTUM, 56)));
      read_table(TABLE_RATE, 57, value);
      expect_true(token_field(value) == TOKEN_CEILING - int'(model.sent_bytes[57] - sent_start),
                  $sformatf("subscriber 57 holds %0d tokens after %0d bytes at rate 0", token_field(value),
                            model.sent_bytes[57] - sent_start));
      void'(send(unicast_word(57, handle(), 64, 0, 100 + delay)));
      drain();
    end
    write_config(TABLE_RATE, 57, ALL_ONES_RATE);
    $display("single copy of 57 overtook the waiting copy of 56 in %0d of 24 cases", promoted);
    expect_true(promoted >= 12, "the single copy seldom overtook the waiting copy");
  endtask

  // The visit of subscriber A (quantum 200) dequeues three of four 64-byte
  // copies, and at its next decision the fourth does not fit, so the visit
  // ends with a head write-back and the ready copy of B (quantum 64) is
  // dequeued in the same decision. That copy is B's only one, and a second
  // copy to B is appended at the decision edge, so the same decision also
  // brings a fix-up. Both enter the head write buffer at once. The arrivals
  // of B's copies move over every cycle around that decision.
  task automatic drr_writeback_fixup(int a);
    bit [31:0] tail;
    int b;
    int third_a;
    int first_b;
    int second_b;
    int reached;
    bit promoted;
    bit fixed_up;

    b = a + 1;
    set_subscriber(a, 200, ALL_ONES_RATE);
    set_subscriber(b, 64, ALL_ONES_RATE);
    model.tokens_ample[a] = 1;
    model.tokens_ample[b] = 1;
    flush_ingress();
    wait_eligible(a);
    wait_eligible(b);
    reached = 0;
    for (int lead = 1; lead <= 4; lead++)
      for (int gap = 0; gap < 12; gap++) begin
        drain_live();
        step(4);
        first_b = handle();
        for (int i = 0; i < 4; i++) begin
          if (i == 2)
            third_a = handle();
          void'(send(unicast_word(a, i == 2 ? third_a : handle(), 64, 0, i)));
          if (i + 1 == lead)
            void'(send(unicast_word(b, first_b, 64, 0, 0)));
        end
        flush_ingress();
        step(gap);
        second_b = handle();
        void'(send(unicast_word(b, second_b, 64, 0, 1)));
        drain_live();
        read_table(TABLE_TAIL, b, tail);
        // B's first copy leaves in the slot after A's third, decided one
        // edge before it leaves, and the append is written at edge 3.
        promoted = model.copy_egress(first_b, b) == model.copy_egress(third_a, a) + 2;
        fixed_up = tail[31:10] == 128 && model.copy_accepted(second_b, b) + 3 == model.copy_egress(first_b, b) - 1;
        if (promoted && fixed_up)
          reached++;
      end
    $display("FIGURE drr_writeback_fixup_cases %0d", reached);
    expect_true(reached >= 4, "no decision brought a write-back and a fix-up together");
  endtask

  // Unicasts to 100 empty, eligible subscribers arrive one a cycle, so the
  // head table's port 0 carries an empty-queue head write in every cycle.
  // From the second round on, subscriber 240 is kept backlogged with a
  // quantum of one copy, so each of its visits ends with a head write-back
  // that those writes keep in the head write buffer, and picks of 240 are
  // refused. In both cases copy words must keep leaving while copies wait.
  task automatic drr_refused_pick();
    longint worst;
    string backlog;

    for (int s = 140; s <= 240; s++) begin
      set_subscriber(s, 64, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
    end
    flush_ingress();
    wait_eligible(140);
    wait_eligible(240);
    for (int round = 0; round < 4; round++) begin
      backlog = "no backlog";
      if (round > 0) begin
        backlog = "240 backlogged";
        for (int i = 0; i < 40; i++)
          void'(send(unicast_word(240, handle(), 64, 0, i)));
      end
      flush_ingress();
      step(20 + round);
      egress_copy_cycles.delete();
      recording = 1;
      for (int s = 239; s >= 140; s--)
        void'(send(unicast_word(s, handle(), 64, 0, s)));
      drain_quick();
      recording = 0;
      worst = 0;
      for (int i = 1; i < egress_copy_cycles.size(); i++)
        if (egress_copy_cycles[i] - egress_copy_cycles[i - 1] > worst)
          worst = egress_copy_cycles[i] - egress_copy_cycles[i - 1];
      $display("longest gap between copy words under copies to idle subscribers, %s: %0d cycles", backlog, worst);
      expect_true(worst <= 12, $sformatf("no copy left for %0d cycles while copies waited, %s", worst, backlog));
    end
    drain();
  endtask

  // ==========================================================================
  // Test: append against the dequeue of a queue's last node
  // ==========================================================================

  task automatic test_append();
    localparam int TARGET = 70;
    int subscribers[$];
    bit covered[int];
    int offset;
    int last;
    int appended;
    int missing;

    for (int s = 70; s < 84; s++) begin
      set_subscriber(s, 4096, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
      subscribers.push_back(s);
    end
    flush_ingress();
    wait_eligible(83);
    for (int busy = 0; busy < 2; busy++)
      for (int quantum_copies = 1; quantum_copies <= 2; quantum_copies++) begin
        write_config(TABLE_QUANTUM, TARGET, quantum_copies == 1 ? 64 : 4096);
        for (int queued = 1; queued <= 3; queued++)
          for (int delay = -1; delay <= 20; delay++) begin
            drain_quick();
            step(4);
            if (busy)
              for (int i = 0; i < 8; i++)
                void'(send(unicast_word(71 + i % 5, handle(), 64, 0, i)));
            for (int i = 0; i < queued; i++) begin
              last = handle();
              void'(send(unicast_word(TARGET, last, 64, 0, i)));
            end
            if (delay >= 0) begin
              flush_ingress();
              step(delay);
            end
            appended = handle();
            void'(send(unicast_word(TARGET, appended, 64, 0, 100 + delay)));
            if (quantum_copies == 2)
              void'(send(unicast_word(TARGET, handle(), 64, 0, 200 + delay)));
            drain_quick();
            // An idle queue's only node is dequeued at edge 8 and an append is written at edge 3.
            if (!busy && queued == 1) begin
              offset = int'((model.copy_accepted(appended, TARGET) + 3) - (model.copy_accepted(last, TARGET) + 8));
              covered[offset] = 1;
            end
          end
      end
    missing = 0;
    for (int o = -4; o <= 4; o++)
      if (!covered.exists(o))
        missing++;
    $display("append offsets around the last dequeue: %0d of 9 between -4 and +4 covered", 9 - missing);
    expect_true(missing == 0, "append sweep did not cover every edge around the dequeue");
    check_settled_tables(subscribers);

    append_deferred_stall(TARGET);
    pool_refill(TARGET);
    check_settled_tables(subscribers);
  endtask

  // Frozen queues take every node of bank 1 and all but the given number
  // of bank 0, so every later append to a non-empty queue defers its
  // pointer write. An append takes the bank opposite the queue's tail, so
  // the tails read back steer the appends.
  task automatic fill_bank_one(int frozen[$], int left_in_bank0);
    bit [31:0] value;
    int tail_bank[$];
    int need[2];
    int final_tails;
    int pick;

    foreach (frozen[i])
      void'(send(unicast_word(frozen[i], handle(), 64, 0, 0)));
    flush_ingress();
    step(SETTLE_CYCLES + 1);
    need[0] = NUM_NODES / 2 - left_in_bank0;
    need[1] = NUM_NODES / 2;
    foreach (frozen[i]) begin
      read_table(TABLE_TAIL, frozen[i], value);
      tail_bank.push_back(value[0]);
      need[value[0]]--;
    end
    // An append to a tail in bank 0 takes a bank 1 node and moves the tail
    // there, and the reverse, so the number of tails left in bank 0 once
    // both counts are met is known from the start.
    final_tails = 0;
    foreach (tail_bank[i])
      final_tails += tail_bank[i];
    final_tails -= left_in_bank0;
    expect_true(final_tails >= 0, "too few frozen queues start in bank 1");
    while (need[0] > 0 || need[1] > 0) begin
      pick = -1;
      if (need[1] > 0 && count_tails(tail_bank, 0) > final_tails)
        pick = first_tail(tail_bank, 0);
      else if (need[0] > 0)
        pick = first_tail(tail_bank, 1);
      else if (need[1] > 0)
        pick = first_tail(tail_bank, 0);
      expect_true(pick >= 0, "no frozen queue can take the next node");
      void'(send(unicast_word(frozen[pick], handle(), 64, 0, 1)));
      need[!tail_bank[pick]]--;
      tail_bank[pick] = !tail_bank[pick];
    end
    flush_ingress();
    step(SETTLE_CYCLES + 1);
    read_table(TABLE_STATUS, 0, value);
    expect_true(value == left_in_bank0, $sformatf("%0d free nodes, %0d expected in bank 0", value, left_in_bank0));
  endtask

  function automatic int count_tails(int tail_bank[$], int bank);
    int count;
    count = 0;
    foreach (tail_bank[i])
      if (tail_bank[i] == bank)
        count++;
    return count;
  endfunction

  function automatic int first_tail(int tail_bank[$], int bank);
    foreach (tail_bank[i])
      if (tail_bank[i] == bank)
        return i;
    return -1;
  endfunction

  // With bank 1 empty every append defers its pointer write, which retires
  // in a quiet cycle. The egress is stalled before the copies arrive, so the
  // visit holds the word of a queue's last node, running or ready, while the
  // deferred write of the next copy retires. The stall ends 1 to 20 cycles
  // later, and the visit must follow the retired pointer.
  task automatic append_deferred_stall(int target);
    int frozen[$];
    int drops_before;
    int stall_lengths[$] = '{1, 4, 10, 20};

    for (int s = 400; s < 440; s++) begin
      set_subscriber(s, 4096, 0);
      frozen.push_back(s);
    end
    flush_ingress();
    core_reset(5, read_word(TABLE_STATUS, 0));
    wait_eligible(target);
    wait_eligible(target + 1);
    fill_bank_one(frozen, 12);

    drops_before = model.drops;
    for (int queued = 1; queued <= 8; queued++)
      for (int gap = 0; gap <= 12; gap += 6)
        foreach (stall_lengths[i]) begin
          drain_live();
          out_stall = 1;
          for (int i = 0; i < queued; i++)
            void'(send(unicast_word(queued % 2 ? target : target + 1, handle(), 64, 0, i)));
          void'(send(unicast_word(target, handle(), 64, 0, 100)));
          flush_ingress();
          step(gap);
          void'(send(unicast_word(target, handle(), 64, 0, 200)));
          flush_ingress();
          step(stall_lengths[i]);
          out_stall = 0;
        end
    drain_live();
    expect_true(model.drops == drops_before, "a copy was dropped with free nodes in bank 0");

    append_freed_tail(target, 76);
    foreach (frozen[i])
      write_config(TABLE_RATE, frozen[i], ALL_ONES_RATE);
    drain();
  endtask

  // With bank 1 full every append defers its pointer write to the old tail.
  // The target's only copy is dequeued while a second copy is appended at
  // every edge around that dequeue. Appended at the decision edge itself,
  // the copy is not followed by the visit, which frees the old tail with the
  // deferred write still pending, and the fix-up makes the appended node the
  // head. The deferred write must then be dropped. Copies to eight idle
  // subscribers follow at once. Each writes bank 0, the only bank with free
  // nodes, so no deferred write retires there, and one of them takes the
  // freed node again from the ready FIFO. A write that survived would link
  // the appended copy behind the node's next owner.
  task automatic append_freed_tail(int target, int idle_base);
    bit [31:0] tail;
    int first;
    int appended;
    longint decision;
    longint offset;
    bit followed;
    bit restarted;
    int collisions;
    bit covered[int];

    collisions = 0;
    for (int burst = 0; burst < 2; burst++)
      for (int delay = -1; delay <= 9; delay++) begin
        drain_live();
        step(4);
        first = handle();
        void'(send(unicast_word(target, first, 64, 0, 0)));
        if (delay >= 0) begin
          flush_ingress();
          step(delay);
        end
        appended = handle();
        void'(send(unicast_word(target, appended, 64, 0, 1)));
        for (int i = 0; i < 8 * burst; i++)
          void'(send(unicast_word(idle_base + i, handle(), 64, 0, i)));
        drain_live();

        // An appended copy adds to bytes received, a restarted queue does not.
        read_table(TABLE_TAIL, target, tail);
        restarted = tail[31:10] == 64;
        expect_true(restarted || tail[31:10] == 128, $sformatf("bytes received %0d after two copies", tail[31:10]));
        decision = model.copy_egress(first, target) - 1;
        offset = model.copy_accepted(appended, target) + 3 - decision;
        followed = model.copy_egress(appended, target) == decision + 3;
        covered[int'(offset)] = 1;
        $display("append written %0d edges from the dequeue of the old tail at cycle %0d, %s, latency %0d, %0d copies behind",
                 offset, decision, followed ? "followed" : (restarted ? "restarted" : "freed tail"),
                 model.copy_latency(appended, target), 8 * burst);
        if (!followed && !restarted)
          collisions++;
      end
    $display("FIGURE append_freed_tail_collisions %0d", collisions);
    for (int o = -4; o <= 4; o++)
      expect_true(covered.exists(o), $sformatf("no append written %0d edges from the dequeue of the old tail", o));
    expect_true(collisions >= 2, "no deferred pointer write met the release of its old tail");
  endtask

  // After a drain nearly every free node waits in the link memory, and
  // copies to frozen queues must still be formed one per cycle once the
  // ready nodes are spent. Next, pops meet nodes freed by dequeues in the
  // same bank and cycle, and a node lost there would show when 1,024 copies
  // fill the pool.
  task automatic pool_refill(int target);
    bit [31:0] value;
    longint first_index;
    longint last_index;
    longint first_cycle;
    real rate;
    int frozen[$];
    int drops_before;

    // copies to frozen queues with the free nodes in memory
    for (int s = 100; s < 400; s++) begin
      write_config(TABLE_QUANTUM, s, 64);
      frozen.push_back(s);
    end
    write_config(TABLE_QUANTUM, 20, 64);
    write_config(TABLE_QUANTUM, 21, 64);
    flush_ingress();
    first_index = send(unicast_word(frozen[0], handle(), 64, 0, 0));
    for (int i = 1; i < frozen.size(); i++)
      last_index = send(unicast_word(frozen[i], handle(), 64, 0, 0));
    wait_taken(first_index);
    first_cycle = last_taken_cycle;
    wait_taken(last_index);
    rate = 1000.0 * real'(last_index - first_index) / real'(last_taken_cycle - first_cycle);
    $display("FIGURE drained_pool_copies_per_kcycle %0.1f", rate);
    expect_true(rate >= 1000.0, "copies to frozen queues after a drain formed below one per cycle");

    // pops beside dequeues: bursts at one copy a cycle to backlogged queues
    for (int burst = 0; burst < 6; burst++) begin
      step(burst);
      for (int i = 0; i < 400; i++) begin
        while (ingress.size() >= 2)
          step(1);
        void'(send(unicast_word(target + i % 4, handle(), 64, 0, i)));
      end
      drain_live();
    end
    foreach (frozen[i])
      write_config(TABLE_RATE, frozen[i], ALL_ONES_RATE);
    drain();

    // every node allocated once more
    for (int i = 0; i < NUM_NODES; i++)
      void'(send(unicast_word(20, handle(), 64, 0, i)));
    flush_ingress();
    step(SETTLE_CYCLES + 1);
    read_table(TABLE_STATUS, 0, value);
    expect_true(value == 0, $sformatf("%0d free nodes with 1,024 copies queued", value));
    drops_before = model.drops;
    void'(send(unicast_word(21, handle(), 64, 0, 0)));
    drain_releases();
    expect_true(model.drops - drops_before == 1, "copy beyond 1,024 nodes not released");
    write_config(TABLE_RATE, 20, ALL_ONES_RATE);
    drain();
  endtask

  // ==========================================================================
  // Test: multicast
  // ==========================================================================

  task automatic test_multicast();
    localparam int FROZEN_BASE = 90;
    localparam int LAST_MEMBER = 97;
    int subscribers[$];
    int h;
    longint latency;
    longint group_accept;
    longint next_accept;
    longint index;
    string predecessors;

    // every subscriber configured, fan-out entry e serves subscriber e
    for (int s = 0; s < NUM_SUBSCRIBERS; s++) begin
      set_subscriber(s, s < 256 ? 64 : 1024, s >= FROZEN_BASE && s < FROZEN_BASE + 7 ? 0 : ALL_ONES_RATE);
      set_fanout(s, s, (s * 37) % 16384);
      subscribers.push_back(s);
    end
    set_group(0, 80, 8);
    set_group(1, 0, 256);
    set_group(2, 256, 256);
    set_group(3, 0, 512);
    set_group(4, 500, 20);
    set_group(5, 33, 0);
    set_group(6, 77, 1);
    flush_ingress();
    wait_eligible(0);
    wait_eligible(511);
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      model.tokens_ample[s] = !(s >= FROZEN_BASE && s < FROZEN_BASE + 7);

    // groups of 0, 1 and many members, wrapping the fan-out table
    void'(send(multicast_word(5, handle(), 100, 0)));
    void'(send(multicast_word(6, handle(), 100, 0)));
    void'(send(multicast_word(4, handle(), 100, 0)));
    drain_live();
    void'(send(multicast_word(3, handle(), 64, 0)));
    drain_live();

    // Copy k of an 8-member group to empty, eligible subscribers, every
    // predecessor dequeued. Copies of one packet may leave in consecutive
    // cycles, so each meets 11 + k.
    h = handle();
    void'(send(multicast_word(0, h, 64, 0)));
    drain_live();
    for (int k = 0; k < 8; k++) begin
      latency = model.copy_latency(h, 80 + k);
      $display("FIGURE multicast_copy%0d_latency_cycles %0d", k, latency);
      expect_true(latency >= 0 && latency <= LATENCY_TARGET + k, $sformatf("copy %0d of a group later than %0d cycles", k, LATENCY_TARGET + k));
    end

    multicast_burst_append(0, 80);
    multicast_burst_members(0, 80);
    multicast_long_group(10, 200);

    // 256 backlogged subscribers with quantum of one copy, one group to 256 idle ones
    for (int i = 0; i < 4; i++)
      void'(send(multicast_word(1, handle(), 64, 0)));
    index = send(multicast_word(2, handle(), 64, 0));
    void'(send(multicast_word(6, handle(), 64, 0)));
    wait_taken(index);
    group_accept = last_taken_cycle;
    wait_taken(index + 1);
    next_accept = last_taken_cycle;
    $display("FIGURE multicast_idle_copies_per_kcycle %0.1f", 1000.0 * 256.0 / real'(next_accept - group_accept));
    drain_live();

    // Copy k of an 8-member group goes to the one empty, eligible member.
    // The others hold frozen queues, first with copies kept, then with
    // copies dropped at a class limit of 64 bytes.
    for (int dropped = 0; dropped < 2; dropped++) begin
      set_limit(2, 64);
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++)
          set_fanout(300 + i, i < k ? FROZEN_BASE + i : (i == k ? LAST_MEMBER : FROZEN_BASE + i - 1), i);
        set_group(7, 300, 8);
        flush_ingress();
        drain_live();
        h = handle();
        void'(send(multicast_word(7, h, 64, dropped ? 2 : 0)));
        drain_live();
        latency = model.copy_latency(h, LAST_MEMBER);
        predecessors = dropped ? "dropped" : "ineligible";
        $display("FIGURE multicast_%s_copy%0d_latency_cycles %0d", predecessors, k, latency);
        expect_true(latency >= 0 && latency <= LATENCY_TARGET + k, $sformatf("copy %0d later than %0d cycles", k, LATENCY_TARGET + k));
      end
    end
    set_limit(2, LIMIT_CEILING);
    for (int e = 300; e < 308; e++)
      set_fanout(e, e, (e * 37) % 16384);
    for (int s = FROZEN_BASE; s < FROZEN_BASE + 7; s++)
      write_config(TABLE_RATE, s, ALL_ONES_RATE);
    drain();

    // Back-to-back words of every kind with valid held, so the skid buffer
    // holds two descriptors of different groups while a walk runs.
    for (int i = 0; i < 240; i++)
      case (i % 5)
        0: void'(send(multicast_word(4, handle(), 64 + i, 0)));
        1: void'(send(multicast_word(6, handle(), 64 + i, 0)));
        2: void'(send(unicast_word(i, handle(), 64 + i, 0, i)));
        3: void'(send(multicast_word(0, handle(), 64 + i, 0)));
        default: void'(send(i % 2 ? write_word(TABLE_QUANTUM, 200 + i % 16, 1024) : read_word(TABLE_GROUP, i % 8)));
      endcase
    drain();

    // live group rewrite takes effect for later descriptors
    set_fanout(80, 81, 5);
    set_group(0, 80, 3);
    void'(send(multicast_word(0, handle(), 64, 0)));
    set_group(0, 85, 5);
    void'(send(multicast_word(0, handle(), 64, 0)));
    check_settled_tables(subscribers);

    // Subscriber 90 frozen again by a core reset for the cases below
    write_config(TABLE_RATE, FROZEN_BASE, 0);
    for (int e = 300; e < 302; e++)
      set_fanout(e, e == 300 ? FROZEN_BASE : LAST_MEMBER, e);
    set_group(7, 300, 2);
    set_group(8, 301, 1);
    flush_ingress();
    core_reset(6, read_word(TABLE_STATUS, 0));
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      model.tokens_ample[s] = s != FROZEN_BASE;
    wait_eligible(LAST_MEMBER);
    wait_eligible(511);
    void'(send(unicast_word(FROZEN_BASE, handle(), 64, 0, 0)));
    multicast_walk_stops();
    multicast_pointer_collision(LAST_MEMBER);
    write_config(TABLE_RATE, FROZEN_BASE, ALL_ONES_RATE);
    check_settled_tables(subscribers);
  endtask

  // Copy k of an 8-member group to empty, eligible subscribers, every
  // predecessor dequeued, with a second copy to one member accepted 1 to 11
  // edges after the group descriptor. That copy is formed after the group's
  // copies and joins its member's queue, which can end the run of decisions
  // in consecutive cycles for the members behind it. Every copy of the group
  // is printed for each member and delay, and the multicast latency script
  // judges them.
  task automatic multicast_burst_append(int group, int first_member);
    longint latency;
    longint worst[8];
    longint index;
    int h;

    for (int k = 0; k < 8; k++)
      worst[k] = 0;
    for (int member = 0; member < 8; member++)
      for (int delay = 0; delay <= 10; delay++) begin
        drain_live();
        h = handle();
        index = send(multicast_word(group, h, 64, 0));
        wait_taken(index);
        step(delay);
        void'(send(unicast_word(first_member + member, handle(), 64, 0, member)));
        drain_live();
        for (int k = 0; k < 8; k++) begin
          latency = model.copy_latency(h, first_member + k);
          expect_true(latency >= 0, $sformatf("copy %0d of a group never left", k));
          $display("appended member %0d delay %0d: copy %0d left after %0d cycles", member, delay, k, latency);
          if (latency > worst[k])
            worst[k] = latency;
        end
      end
    for (int k = 0; k < 8; k++)
      $display("FIGURE multicast_appended_copy%0d_latency_cycles %0d", k, worst[k]);
  endtask

  // Two more groups to empty, eligible subscribers. The first names two
  // members twice. A copy to a member named before joins a queue that is not
  // empty, so the bound does not apply to it and it is printed without a
  // figure. In the second, one member has a quantum below the copy length,
  // which the bound also excludes, and the members behind it are judged.
  task automatic multicast_burst_members(int group, int first_member);
    localparam int SHORT_MEMBER = 3;
    int offsets[8] = '{0, 1, 0, 2, 3, 2, 4, 5};
    int members[8];
    int occurrence[8];
    int egress_count[int];
    int h;
    int s;
    int n;
    int left;
    longint index;
    longint accepted;
    longint latency;

    for (int k = 0; k < 8; k++) begin
      members[k] = first_member + offsets[k];
      occurrence[k] = 0;
      for (int j = 0; j < k; j++)
        if (members[j] == members[k])
          occurrence[k]++;
      set_fanout(300 + k, members[k], k);
    end
    set_group(9, 300, 8);
    flush_ingress();
    drain_live();
    h = handle();
    egress_copy_cycles.delete();
    egress_copy_words.delete();
    recording = 1;
    index = send(multicast_word(9, h, 64, 0));
    wait_taken(index);
    accepted = last_taken_cycle;
    drain_live();
    recording = 0;

    // Copies of one subscriber leave in order, so the nth copy of the packet
    // to a subscriber is its nth naming in the group.
    left = 0;
    foreach (egress_copy_words[i]) begin
      if (int'(egress_copy_words[i][19:0]) != h)
        continue;
      s = int'(egress_copy_words[i][58:50]);
      n = egress_count.exists(s) ? egress_count[s] : 0;
      egress_count[s] = n + 1;
      for (int k = 0; k < 8; k++)
        if (members[k] == s && occurrence[k] == n) begin
          latency = egress_copy_cycles[i] - accepted;
          left++;
          if (n == 0)
            $display("FIGURE multicast_repeated_copy%0d_latency_cycles %0d", k, latency);
          else
            $display("repeated member: copy %0d to subscriber %0d, named before, left after %0d cycles", k, s, latency);
        end
    end
    expect_true(left == 8, $sformatf("%0d of 8 copies of a group naming two members twice left", left));
    for (int e = 300; e < 308; e++)
      set_fanout(e, e, (e * 37) % 16384);

    write_config(TABLE_QUANTUM, first_member + SHORT_MEMBER, 32);
    flush_ingress();
    drain_live();
    h = handle();
    void'(send(multicast_word(group, h, 64, 0)));
    drain_live();
    for (int k = 0; k < 8; k++) begin
      latency = model.copy_latency(h, first_member + k);
      expect_true(latency >= 0, $sformatf("copy %0d of a group never left", k));
      if (k == SHORT_MEMBER)
        $display("short quantum: copy %0d, quantum 32 for a 64-byte copy, left after %0d cycles", k, latency);
      else
        $display("FIGURE multicast_short_quantum_copy%0d_latency_cycles %0d", k, latency);
    end
    write_config(TABLE_QUANTUM, first_member + SHORT_MEMBER, 64);
    flush_ingress();
  endtask

  // Copy k of a 16-member group to empty, eligible subscribers, printed for
  // the multicast latency script.
  task automatic multicast_long_group(int group, int first_member);
    int h;
    longint latency;

    set_group(group, first_member, 16);
    flush_ingress();
    drain_live();
    h = handle();
    void'(send(multicast_word(group, h, 64, 0)));
    drain_live();
    for (int k = 0; k < 16; k++) begin
      latency = model.copy_latency(h, first_member + k);
      expect_true(latency >= 0, $sformatf("copy %0d of a 16-member group never left", k));
      $display("FIGURE multicast_group16_copy%0d_latency_cycles %0d", k, latency);
    end
  endtask

  // A unicast, copy 0 of a one-member group and copy 1 behind an ineligible
  // copy 0, each to an empty, eligible subscriber with the scheduler idle.
  // A second unicast to the same subscriber follows at every edge from 2 to
  // 10, so that its pointer write to the first copy's node can meet the
  // visit's first-word read of that node. The first copy must still leave
  // within 11 + k cycles.
  task automatic multicast_pointer_collision(int target);
    longint index;
    longint accepted;
    longint latency;
    int first;
    int second;
    int offset;
    int k;
    bit covered[int];
    string name;

    for (int variant = 0; variant < 3; variant++) begin
      covered.delete();
      k = variant == 2 ? 1 : 0;
      case (variant)
        0:       name = "unicast";
        1:       name = "copy 0";
        default: name = "copy 1 behind an ineligible copy 0";
      endcase
      for (int delay = 0; delay <= 8; delay++) begin
        drain_live();
        first = handle();
        case (variant)
          0:       index = send(unicast_word(target, first, 64, 0, 1));
          1:       index = send(multicast_word(8, first, 64, 0));
          default: index = send(multicast_word(7, first, 64, 0));
        endcase
        wait_taken(index);
        accepted = last_taken_cycle;
        step(delay);
        second = handle();
        void'(send(unicast_word(target, second, 64, 0, 2)));
        drain_live();
        offset = int'(model.copy_accepted(second, target) - accepted);
        covered[offset] = 1;
        latency = model.copy_latency(first, target);
        $display("%s, second copy accepted at edge %0d: left after %0d cycles", name, offset, latency);
        expect_true(latency >= 0 && latency <= LATENCY_TARGET + k,
                    $sformatf("copy %0d with a second copy accepted at edge %0d left after %0d cycles, bound %0d",
                              k, offset, latency, LATENCY_TARGET + k));
      end
      for (int edge_number = 4; edge_number <= 8; edge_number++)
        expect_true(covered.exists(edge_number), $sformatf("no second copy accepted at edge %0d", edge_number));
    end
  endtask

  // Walks of 512 members: the first 256 append to queues kept backlogged
  // with a quantum of one copy, whose visits fill the head write buffer,
  // and the last 256 write the heads of empty queues, so copy forming stops
  // and resumes during the walk with fan-out reads in flight. The start is
  // moved by one cycle each time, so the stops fall at every point of the
  // copy queue's cycle. Every copy must leave once.
  task automatic multicast_walk_stops();
    longint index;
    longint accepted;
    longint duration;

    for (int phase = 0; phase < 8; phase++) begin
      drain_live();
      for (int i = 0; i < 2; i++)
        void'(send(multicast_word(1, handle(), 64, 0)));
      flush_ingress();
      step(phase);
      index = send(multicast_word(3, handle(), 64, 0));
      for (int i = 0; i < 3; i++)
        void'(send(unicast_word(300 + i, handle(), 64, 0, i)));
      wait_taken(index);
      accepted = last_taken_cycle;
      wait_taken(index + 3);
      duration = last_taken_cycle - accepted;
      $display("512-member walk took %0d cycles", duration);
      expect_true(duration > 520, "512-member walk was never stopped");
    end
    drain_live();
  endtask

  // Waits for copies that can leave; copies held by frozen queues stay.
  task automatic drain_live();
    longint start;
    start = cycle;
    flush_ingress();
    while (!(model.sure_drops.size() == 0 && model.expected.size() == 0 && model.settled() && live_empty())) begin
      @(tick);
      if (cycle - start > 20000)
        finish_fail($sformatf("live drain timed out: %s", model.pending_summary()));
    end
  endtask

  function automatic bit live_empty();
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      if (model.outstanding(s) != 0 && !model.frozen(s))
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Test: active, eligible and held bits of every subscriber
  // ==========================================================================

  // Queues of one bitmap word empty while copies join frozen queues of
  // another word on every cycle, so each clear of the active bitmap meets a
  // set in the other word. The emptying subscribers hold one copy each at a
  // quantum of 0 until a QUANTUM write lets it go. Every frozen subscriber
  // differs from one emptying subscriber in one word bit and must keep its
  // queue.
  task automatic bitmap_word_race(int frozen_base, int emptying_base);
    bit [31:0] value;

    for (int i = 0; i < 32; i++) begin
      write_config(TABLE_QUANTUM, frozen_base + i, MAX_LENGTH);
      set_subscriber(emptying_base + i, 0, ALL_ONES_RATE);
      model.tokens_ample[emptying_base + i] = 1;
    end
    flush_ingress();
    wait_eligible(emptying_base + 31);
    for (int i = 0; i < 32; i++) begin
      void'(send(unicast_word(frozen_base + i, handle(), 64, 0, i)));
      void'(send(unicast_word(emptying_base + i, handle(), 64, 0, i)));
    end
    flush_ingress();
    step(100);

    for (int i = 0; i < 32; i++) begin
      write_config(TABLE_QUANTUM, emptying_base + i, MAX_LENGTH);
      for (int n = 0; n < 12; n++)
        void'(send(unicast_word(frozen_base + (i + n) % 32, handle(), 64, 0, n)));
    end
    drain_live();
    for (int i = 0; i < 32; i++) begin
      read_table(TABLE_ACTIVE, frozen_base + i, value);
      expect_true(value[0] == 1, $sformatf("subscriber %0d lost its active bit with copies queued", frozen_base + i));
    end

    for (int i = 0; i < 32; i++) begin
      write_config(TABLE_RATE, frozen_base + i, ALL_ONES_RATE);
      model.tokens_ample[frozen_base + i] = 1;
    end
    drain();
    for (int i = 0; i < 32; i++) begin
      write_config(TABLE_RATE, frozen_base + i, 0);
      write_config(TABLE_RATE, emptying_base + i, 0);
      model.tokens_ample[frozen_base + i] = 0;
      model.tokens_ample[emptying_base + i] = 0;
    end
    flush_ingress();
  endtask

  // Each backlogged subscriber in turn, alone with a quantum of one copy, is
  // picked again as its visit writes back, while empty-queue head writes
  // from a stream of copies to frozen subscribers keep that write-back in
  // the head write buffer. The refused pick must be released, or the queue
  // is never visited again.
  task automatic bitmap_refused_picks(int first, int count);
    int frozen[$];
    int share;
    int s;

    for (int t = 0; t < NUM_SUBSCRIBERS; t++)
      if (t < first || t >= first + count)
        frozen.push_back(t);
    share = frozen.size() / count;
    for (int k = 0; k < count; k++) begin
      set_subscriber(first + k, 64, ALL_ONES_RATE);
      model.tokens_ample[first + k] = 1;
    end
    flush_ingress();
    wait_eligible(first + count - 1);

    for (int k = 0; k < count; k++) begin
      s = first + k;
      for (int i = 0; i < 8; i++)
        void'(send(unicast_word(s, handle(), 64, 0, i)));
      for (int i = 0; i < share; i++)
        void'(send(unicast_word(frozen[k * share + i], handle(), 64, 0, i)));
      drain_live();
      expect_true(model.outstanding(s) == 0, $sformatf("subscriber %0d kept copies after a refused pick", s));
    end

    foreach (frozen[i]) begin
      write_config(TABLE_RATE, frozen[i], ALL_ONES_RATE);
      model.tokens_ample[frozen[i]] = 1;
    end
    drain();
    for (int t = 0; t < NUM_SUBSCRIBERS; t++) begin
      write_config(TABLE_RATE, t, 0);
      model.tokens_ample[t] = 0;
    end
    flush_ingress();
    core_reset(4, read_word(TABLE_STATUS, 0));
  endtask

  // Subscribers of one popcount parity each take three visits of one
  // 16,383-byte copy and empty their queues, while every subscriber one bit
  // away holds a frozen copy. A bit decoded for the wrong subscriber then
  // shows in a readback or strands a copy. The parities swap after a core
  // reset.
  task automatic test_bitmap();
    bit [31:0] value;
    bit [31:0] tail;
    int busy[$];
    int held[$];
    int sample[$];
    longint sent_before;
    longint sent_start[NUM_SUBSCRIBERS];

    // active bit clears racing sets in another word
    bitmap_word_race(160, 32);
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      write_config(TABLE_QUANTUM, s, MAX_LENGTH);
    flush_ingress();
    core_reset(4, read_word(TABLE_STATUS, 0));

    // refused picks released, one bitmap word
    for (int first = 64; first < 96; first += 8)
      bitmap_refused_picks(first, 8);
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      sent_start[s] = model.sent_copies[s];

    for (int round = 0; round < 2; round++) begin
      busy.delete();
      held.delete();
      for (int s = 0; s < NUM_SUBSCRIBERS; s++)
        if ($countones(s) % 2 == round)
          busy.push_back(s);
        else
          held.push_back(s);
      if (round == 1)
        core_reset(5, read_word(TABLE_STATUS, 0));
      foreach (busy[i])
        set_subscriber(busy[i], MAX_LENGTH, ALL_ONES_RATE);
      foreach (held[i])
        set_subscriber(held[i], MAX_LENGTH, 0);
      flush_ingress();
      wait_eligible(busy[busy.size() - 1]);
      step(SWEEP_CYCLES + 200);
      foreach (held[i])
        void'(send(read_word(TABLE_ACTIVE, held[i])));

      // 32,767 tokens pay for three copies of 16,383 bytes and end at -16,382.
      // Each subscriber's activity is read soon after its last copy leaves,
      // before the sweeper rewrites its eligible bit.
      foreach (busy[i])
        write_config(TABLE_RATE, busy[i], 0);
      foreach (held[i])
        void'(send(unicast_word(held[i], handle(), 64, 0, i)));
      flush_ingress();
      foreach (busy[i]) begin
        for (int k = 0; k < 3; k++)
          void'(send(unicast_word(busy[i], handle(), MAX_LENGTH, 0, k)));
        if (i > 0)
          read_after_last_copy(busy[i - 1], sent_start[busy[i - 1]] + 3);
      end
      read_after_last_copy(busy[busy.size() - 1], sent_start[busy[busy.size() - 1]] + 3);
      drain_live();
      foreach (quick_reads[i])
        expect_true(model.responses[quick_reads[i]][1:0] == 2'b00,
                    $sformatf("subscriber %0d active or eligible just after its last copy left", busy[i]));
      quick_reads.delete();

      foreach (busy[i]) begin
        read_table(TABLE_ACTIVE, busy[i], value);
        expect_true(value[1:0] == 2'b00, $sformatf("subscriber %0d reads active and eligible bits %b after its queue emptied", busy[i], value[1:0]));
        read_table(TABLE_RATE, busy[i], value);
        expect_true(token_field(value) == TOKEN_CEILING - 3 * MAX_LENGTH,
                    $sformatf("subscriber %0d holds %0d tokens after three copies", busy[i], token_field(value)));
      end
      foreach (held[i]) begin
        read_table(TABLE_ACTIVE, held[i], value);
        read_table(TABLE_HEAD, held[i], value);
        read_table(TABLE_TAIL, held[i], tail);
        expect_true(value[9:0] == tail[9:0], $sformatf("subscriber %0d holds one copy on two nodes", held[i]));
      end
    end

    // drain the held copies
    foreach (held[i]) begin
      write_config(TABLE_RATE, held[i], ALL_ONES_RATE);
      if (i % 16 == 0)
        sample.push_back(held[i]);
    end
    foreach (busy[i])
      if (i % 16 == 0)
        sample.push_back(busy[i]);
    drain();

    // Each subscriber alone spends 32,767 tokens on three of four copies, so
    // its last visit ends on tokens with a copy queued and the search picks
    // it again as its eligible bit clears. Full rate then drains every queue.
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      set_subscriber(s, MAX_LENGTH, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(NUM_SUBSCRIBERS - 1);
    step(SWEEP_CYCLES + 200);
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      write_config(TABLE_RATE, s, 0);
    for (int s = 0; s < NUM_SUBSCRIBERS; s++) begin
      sent_before = model.sent_copies[s];
      for (int k = 0; k < 4; k++)
        void'(send(unicast_word(s, handle(), MAX_LENGTH, 0, k)));
      while (model.sent_copies[s] < sent_before + 3)
        step(1);
      step(6);
      void'(send(read_word(TABLE_ACTIVE, s)));
      flush_ingress();
      quick_reads.push_back(model.read_serial - 1);
    end
    step(100);
    foreach (quick_reads[s])
      expect_true(model.responses[quick_reads[s]][1:0] == 2'b01,
                  $sformatf("subscriber %0d reads active and eligible bits %b with no tokens", s, model.responses[quick_reads[s]][1:0]));
    quick_reads.delete();
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      write_config(TABLE_RATE, s, ALL_ONES_RATE);
    drain();
    bitmap_search_rotation();
    check_settled_tables(sample);
  endtask

  // Copies to 16 subscribers of one word wait behind an egress stall until
  // every visit stage is full, and copies to one byte of every other word
  // join them. Once the stall ends, the rotating search must serve those
  // from the last pick upwards, word by word and in ascending order within
  // a word, and wrap to word 0. Each round moves the stalled word, the byte
  // and the lowest subscriber of that byte.
  task automatic bitmap_search_rotation();
    int targets[$];
    int handles[$];
    int stalled_word;
    int word;
    int byte_index;

    wait_eligible(NUM_SUBSCRIBERS - 1);
    step(SWEEP_CYCLES + 200);
    for (int round = 0; round < 8; round++) begin
      stalled_word = (3 + 5 * round) % 16;
      targets.delete();
      handles.delete();
      out_stall = 1;
      for (int b = 0; b < 16; b++)
        void'(send(unicast_word(32 * stalled_word + b, handle(), 64, 0, b)));
      flush_ingress();
      step(60);
      for (int distance = 1; distance < 16; distance++) begin
        word = (stalled_word + distance) % 16;
        byte_index = (word + round) % 4;
        for (int b = round; b < 8; b++) begin
          targets.push_back(32 * word + 8 * byte_index + b);
          handles.push_back(handle());
          void'(send(unicast_word(targets[targets.size() - 1], handles[handles.size() - 1], 64, 0, b)));
        end
      end
      flush_ingress();
      step(20);
      out_stall = 0;
      drain_live();
      for (int i = 1; i < targets.size(); i++)
        expect_true(model.copy_egress(handles[i], targets[i]) > model.copy_egress(handles[i - 1], targets[i - 1]),
                    $sformatf("subscriber %0d served before subscriber %0d after picks in word %0d", targets[i],
                              targets[i - 1], stalled_word));
    end
  endtask

  // Reads a subscriber's activity a few cycles after its copies have left.
  task automatic read_after_last_copy(int s, longint copies);
    longint start;
    start = cycle;
    while (model.sent_copies[s] < copies) begin
      step(1);
      if (cycle - start > 20000)
        finish_fail($sformatf("copies of subscriber %0d never left", s));
    end
    step(6);
    void'(send(read_word(TABLE_ACTIVE, s)));
    flush_ingress();
    quick_reads.push_back(model.read_serial - 1);
  endtask

  // ==========================================================================
  // Test: token-bucket shaping
  // ==========================================================================

  task automatic test_shaping();
    int subscribers[$];
    int rates[3];
    longint mark[3];
    longint start;
    longint window;
    real expected;
    real tolerance;
    bit [31:0] value;
    int deficit_bound;
    longint sweep_reads[9];
    int idle_start;
    int sweep_count;
    longint idle_reads[64];
    int gains[32];
    int common_gain;
    int deviants;
    int idle_gain;
    int held_gain;

    // Credit of each sweep on idle subscribers: reads 1,024 cycles apart see
    // zero, one or two refills of 322 to 327 ticks each.
    set_subscriber(36, 64, 2000);
    set_subscriber(37, 64, 777);
    flush_ingress();
    step(2 * SWEEP_CYCLES + 300);
    start = cycle;
    for (int i = 0; i <= 8; i++) begin
      while (cycle < start + i * SWEEP_CYCLES)
        step(1);
      void'(send(read_word(TABLE_RATE, 36)));
      void'(send(read_word(TABLE_RATE, 37)));
      flush_ingress();
      sweep_reads[i] = model.read_serial - 2;
    end
    step(32);
    for (int i = 1; i <= 8; i++) begin
      check_sweep_credit(2000, token_field(model.responses[sweep_reads[i] - 0]) - token_field(model.responses[sweep_reads[i - 1] - 0]));
      check_sweep_credit(777, token_field(model.responses[sweep_reads[i] + 1]) - token_field(model.responses[sweep_reads[i - 1] + 1]));
    end
    write_config(TABLE_RATE, 36, 0);
    write_config(TABLE_RATE, 37, 0);

    // Every sweep refills each idle subscriber once, whatever the visits do.
    // Idle subscribers at rate 256 each follow a backlogged one in sweep
    // order, so the sweeper often waits on a held subscriber just before
    // them. Read before and after eight sweeps, they all gain the same
    // credit, except the few whose slots a read period cuts.
    for (int i = 0; i < 32; i++)
      set_subscriber(129 + 4 * i, 64, 256);
    // Quanta of one and two copies keep the visits' write-backs out of step with the sweeper.
    for (int i = 0; i < 64; i++) begin
      set_subscriber(128 + 2 * i, i % 3 == 0 ? 128 : 64, ALL_ONES_RATE);
      set_fanout(100 + i, 128 + 2 * i, i);
      model.tokens_ample[128 + 2 * i] = 1;
    end
    set_group(0, 100, 64);
    set_limit(0, 6 * 64);
    flush_ingress();
    wait_eligible(254);
    start = cycle;
    sweep_count = 0;
    while (cycle < start + 8 * SWEEP_CYCLES + 1200) begin
      if ((cycle == start + 600 || cycle == start + 600 + 8 * SWEEP_CYCLES) && sweep_count < 64) begin
        for (int i = 0; i < 32; i++)
          void'(send(read_word(TABLE_RATE, 129 + 4 * i)));
        flush_ingress();
        for (int i = 0; i < 32; i++)
          idle_reads[sweep_count + i] = model.read_serial - 32 + i;
        sweep_count += 32;
      end
      if (ingress.size() < 4)
        void'(send(multicast_word(0, handle(), 64, 0)));
      step(1);
    end
    drain();
    for (int i = 0; i < 32; i++)
      gains[i] = token_field(model.responses[idle_reads[32 + i]]) - token_field(model.responses[idle_reads[i]]);
    common_gain = gains[16];
    deviants = 0;
    for (int i = 0; i < 32; i++)
      if (gains[i] != common_gain)
        deviants++;
    $display("idle subscribers under load gained %0d tokens in eight sweeps, %0d of 32 differ", common_gain, deviants);
    expect_true(common_gain >= 7 * 322 && deviants <= 4, "refills lost or repeated while visits hold subscribers");
    for (int i = 0; i < 32; i++)
      write_config(TABLE_RATE, 129 + 4 * i, 0);
    set_limit(0, LIMIT_CEILING);

    // A lone subscriber kept busy by 8-byte copies with a quantum of 2,048
    // is held by its visit for about 512 cycles at a time, so most refills
    // meet the visit. Subscriber 36, idle and refilled two cycles later in
    // each sweep, gets the same rate at the same times: both must gain the
    // same credit, or differ by one whole refill where a rate write falls
    // between their slots.
    set_subscriber(35, 2048, ALL_ONES_RATE);
    set_limit(1, 64);
    flush_ingress();
    step(2 * SWEEP_CYCLES + 300);
    read_table(TABLE_RATE, 35, value);
    expect_true(token_field(value) == TOKEN_CEILING, $sformatf("tokens %0d, saturation expected", token_field(value)));
    write_config(TABLE_RATE, 35, 0);
    flush_ingress();
    step(SWEEP_CYCLES + 300);
    read_table(TABLE_RATE, 36, value);
    idle_start = token_field(value);
    mark[0] = model.sent_bytes[35];
    start = cycle;
    sweep_count = 0;
    while (cycle < start + 7 * SWEEP_CYCLES) begin
      if (cycle == start + 300) begin
        write_config(TABLE_RATE, 35, 256);
        write_config(TABLE_RATE, 36, 256);
      end
      if (cycle >= start + 800 && (cycle - start - 800) % SWEEP_CYCLES == 0 && sweep_count < 6) begin
        void'(send(read_word(TABLE_RATE, 36)));
        flush_ingress();
        sweep_reads[sweep_count] = model.read_serial - 1;
        sweep_count++;
      end
      if (cycle == start + 300 + 6 * SWEEP_CYCLES) begin
        write_config(TABLE_RATE, 35, 0);
        write_config(TABLE_RATE, 36, 0);
      end
      if (ingress.size() < 4)
        void'(send(unicast_word(35, handle(), 8, 1, 0)));
      step(1);
    end
    drain();
    step(2 * SWEEP_CYCLES);
    read_table(TABLE_RATE, 35, value);
    held_gain = token_field(value) - (TOKEN_CEILING - int'(model.sent_bytes[35] - mark[0]));
    read_table(TABLE_RATE, 36, value);
    idle_gain = token_field(value) - idle_start;
    $display("held subscriber gained %0d tokens of credit, idle subscriber %0d", held_gain, idle_gain);
    for (int i = 1; i < sweep_count; i++)
      check_sweep_credit(256, token_field(model.responses[sweep_reads[i]]) - token_field(model.responses[sweep_reads[i - 1]]));
    expect_true(idle_gain >= 5 * 322 && idle_gain <= 7 * 400, $sformatf("idle subscriber gained %0d tokens in six sweeps", idle_gain));
    expect_true(held_gain == idle_gain || (held_gain - idle_gain >= 300 && held_gain - idle_gain <= 420) ||
                (idle_gain - held_gain >= 300 && idle_gain - held_gain <= 420),
                "token charges or refills lost on a subscriber held by the visit");
    write_config(TABLE_RATE, 35, ALL_ONES_RATE);
    set_limit(1, LIMIT_CEILING);
    subscribers.push_back(35);

    // one shaped subscriber, then two together, each starting with no tokens
    rates[0] = 2560;
    rates[1] = 2560;
    rates[2] = 5120;
    for (int i = 0; i < 3; i++) begin
      set_subscriber(30 + i, 4096, 0);
      subscribers.push_back(30 + i);
    end
    flush_ingress();
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = pass; i < (pass == 0 ? 1 : 3); i++)
        write_config(TABLE_RATE, 30 + i, rates[i]);
      for (int i = 0; i < 600; i++) begin
        if (pass == 0)
          void'(send(unicast_word(30, handle(), 128, 0, i)));
        else begin
          void'(send(unicast_word(31, handle(), 128, 0, i)));
          if (i < 250)
            void'(send(unicast_word(32, handle(), 512, 0, i)));
        end
      end
      flush_ingress();
      step(2 * SWEEP_CYCLES + 200);
      for (int i = 0; i < 3; i++)
        mark[i] = model.sent_bytes[30 + i];
      window = 10 * SWEEP_CYCLES + 300;
      step(window);
      for (int i = pass; i < (pass == 0 ? 1 : 3); i++) begin
        expected = credit_bytes(rates[i], window);
        // Tokens at either end of the window lie within one sweep's credit and one copy.
        tolerance = rates[i] / 256.0 * SWEEP_MAX_TICKS + 2 * 512 + 0.01 * expected;
        $display("subscriber %0d sent %0d bytes in %0d cycles, %0.0f expected", 30 + i,
                 model.sent_bytes[30 + i] - mark[i], window, expected);
        expect_true(real'(model.sent_bytes[30 + i] - mark[i]) <= expected + tolerance &&
                    real'(model.sent_bytes[30 + i] - mark[i]) >= expected - tolerance,
                    $sformatf("subscriber %0d shaped rate off", 30 + i));
      end
      for (int i = pass; i < (pass == 0 ? 1 : 3); i++)
        write_config(TABLE_RATE, 30 + i, ALL_ONES_RATE);
      drain();
    end

    // deficit saturation of a shaped subscriber, alongside exact token counts
    set_subscriber(33, 8000, 256);
    set_subscriber(34, 16384, ALL_ONES_RATE);
    subscribers.push_back(33);
    subscribers.push_back(34);
    flush_ingress();
    for (int i = 0; i < 200; i++)
      void'(send(unicast_word(33, handle(), 64, 0, i)));
    deficit_bound = 8000 + MAX_LENGTH;
    step(3000);
    read_table(TABLE_QUANTUM, 33, value);
    expect_true(value[15:0] <= deficit_bound, $sformatf("deficit %0d above %0d", value[15:0], deficit_bound));

    // Saturated tokens, then rate 0. With a quantum of 16,384 and 100-byte
    // copies, three visits send 163, 164 and 1 copies and leave -33 tokens
    // and a deficit of 16,352.
    read_table(TABLE_RATE, 34, value);
    expect_true(token_field(value) == TOKEN_CEILING, $sformatf("tokens %0d, saturation expected", token_field(value)));
    write_config(TABLE_RATE, 34, 0);
    for (int i = 0; i < 400; i++)
      void'(send(unicast_word(34, handle(), 100, 0, i)));
    flush_ingress();
    step(1200);
    expect_true(model.sent_copies[34] == 328, $sformatf("%0d copies left on 32,767 tokens, 328 expected", model.sent_copies[34]));
    read_table(TABLE_RATE, 34, value);
    expect_true(token_field(value) == -33, $sformatf("tokens %0d after the bucket emptied, -33 expected", token_field(value)));
    read_table(TABLE_QUANTUM, 34, value);
    expect_true(value[15:0] == 16352, $sformatf("deficit %0d after three visits, 16,352 expected", value[15:0]));
    read_table(TABLE_ACTIVE, 34, value);
    expect_true(value[1:0] == 2'b01, "subscriber with no tokens still eligible");
    write_config(TABLE_RATE, 34, ALL_ONES_RATE);
    for (int i = 0; i < 3; i++) begin
      read_table(TABLE_QUANTUM, 33, value);
      expect_true(value[15:0] <= deficit_bound, $sformatf("deficit %0d above %0d", value[15:0], deficit_bound));
      step(1500);
    end
    read_table(TABLE_QUANTUM, 33, value);
    expect_true(value[15:0] >= deficit_bound - 8000, $sformatf("deficit %0d never approached saturation", value[15:0]));
    write_config(TABLE_RATE, 33, ALL_ONES_RATE);
    shaping_refill_at_visit_end(38);
    subscribers.push_back(38);
    shaping_long_visits('{170, 298, 426, 42});
    subscribers.push_back(170);
    subscribers.push_back(298);
    subscribers.push_back(426);
    subscribers.push_back(42);
    check_settled_tables(subscribers);
  endtask

  // Four backlogged subscribers at the largest quantum, spread over the
  // sweep order, fed in rotation with a class limit of 250 copies, so that
  // visits last hundreds of cycles and can end on tokens. Subscriber 0 is
  // idle at a rate of 256, one byte per tick, so each refill it gets is the
  // length in ticks of the sweep before, and it lands at the start of its
  // sweep. Its tokens are read about every 64 cycles. A sweep that follows
  // one of 1,024 ticks or more credits nothing, and its place shows as a gap
  // between two refills that is longer than the second refill accounts for.
  // The longest sweep and the sweeps without credit are printed.
  task automatic shaping_long_visits(int members[4]);
    localparam int WINDOW = 40000;
    localparam int MARKER = 0;
    localparam int READ_SPACING = 64;
    real tick_cycles;
    longint start;
    longint last_read;
    longint serial;
    longint next_serial;
    longint refill_cycles[$];
    int refill_ticks[$];
    int tokens;
    int last_tokens;
    int target;
    int gap;
    int rest;
    int missed;
    int ambiguous;
    int longest_cycles;
    int longest_ticks;

    tick_cycles = REF_PERIOD_NS / clk_period;
    set_subscriber(MARKER, 64, 256);
    foreach (members[i]) begin
      set_subscriber(members[i], QUANTUM_MAX, ALL_ONES_RATE);
      model.tokens_ample[members[i]] = 0;
    end
    set_limit(0, 250 * 64);
    flush_ingress();
    wait_eligible(members[3]);

    start = cycle;
    last_read = cycle;
    next_serial = model.read_serial;
    serial = next_serial;
    last_tokens = -1;
    target = 0;
    while (cycle < start + WINDOW) begin
      if (ingress.size() < 2) begin
        if (serial == next_serial && cycle - last_read >= READ_SPACING) begin
          void'(send(read_word(TABLE_RATE, MARKER)));
          serial++;
          last_read = cycle;
        end else begin
          void'(send(unicast_word(members[target], handle(), 64, 0, 0)));
          target = (target + 1) % 4;
        end
      end
      step(1);
      while (model.has_response(next_serial)) begin
        tokens = token_field(model.responses[next_serial]);
        if (last_tokens >= 0 && tokens > last_tokens) begin
          refill_cycles.push_back(cycle);
          refill_ticks.push_back(tokens - last_tokens);
        end
        last_tokens = tokens;
        next_serial++;
      end
    end
    expect_true(refill_cycles.size() >= 4, $sformatf("only %0d refills of the idle subscriber seen", refill_cycles.size()));

    // Sweep lengths between refills
    longest_ticks = 0;
    missed = 0;
    ambiguous = 0;
    foreach (refill_ticks[i])
      if (refill_ticks[i] > longest_ticks)
        longest_ticks = refill_ticks[i];
    longest_cycles = int'(longest_ticks * tick_cycles);
    for (int i = 1; i < refill_cycles.size(); i++) begin
      gap = int'(refill_cycles[i] - refill_cycles[i - 1]);
      rest = gap - int'(refill_ticks[i] * tick_cycles);
      if (rest > int'(512 * tick_cycles)) begin
        missed++;
        if (rest >= int'(2 * 1024 * tick_cycles))
          ambiguous++;
        if (rest > longest_cycles) begin
          longest_cycles = rest;
          longest_ticks = int'(rest / tick_cycles);
        end
      end
      $display("refill %0d at cycle %0d: %0d ticks, %0d cycles after the last, %0d cycles not credited",
               i, refill_cycles[i], refill_ticks[i], gap, rest > int'(512 * tick_cycles) ? rest : 0);
    end
    // A gap of two sweeps of 1,024 ticks or more is counted as one sweep
    if (ambiguous != 0)
      $display("%0d gaps between refills could hold more than one sweep without credit", ambiguous);
    $display("FIGURE long_visit_sweeps %0d", refill_cycles.size() - 1 + missed);
    $display("FIGURE long_visit_sweep_longest_cycles %0d", longest_cycles);
    $display("FIGURE long_visit_sweep_longest_ticks %0d", longest_ticks);
    $display("FIGURE long_visit_sweeps_without_credit %0d", missed);
    expect_true(missed == 0 && longest_ticks < 1024,
                $sformatf("%0d sweeps credited nothing, the longest %0d ticks", missed, longest_ticks));

    write_config(TABLE_RATE, MARKER, 0);
    set_limit(0, LIMIT_CEILING);
    drain();
  endtask

  // A lone subscriber at the largest rate spends its tokens below zero with
  // 16,383-byte copies, and a probe copy behind them shows when the next
  // refill arrives. About a sweep later a visit of two 64-byte copies and a
  // 16,383-byte copy spends them again, started one cycle later each time,
  // so that its end crosses the edge at which that refill is handed over.
  // The second copy follows at edge 2 or 3, and at edge 3 its pointer write
  // delays the visit by one cycle. This is needed because the sweeper's
  // yield to the visit's table read otherwise keeps the hand-off off the
  // visit's last cycle. Every refill saturates, so the probe behind the long
  // copy must leave within a few cycles, and a refill lost at the end of the
  // visit keeps it for a whole sweep.
  task automatic shaping_refill_at_visit_end(int lone);
    longint refill_seen;
    longint aim;
    longint index;
    longint waited;
    longint worst;
    int probe;
    int last;

    set_subscriber(lone, QUANTUM_MAX, ALL_ONES_RATE);
    flush_ingress();
    wait_eligible(lone);
    step(SWEEP_CYCLES);
    worst = 0;
    for (int gap = 2; gap <= 3; gap++)
      for (int offset = -4; offset <= 10; offset++) begin
        for (int i = 0; i < 3; i++)
          void'(send(unicast_word(lone, handle(), MAX_LENGTH, 0, i)));
        probe = handle();
        void'(send(unicast_word(lone, probe, 64, 0, 3)));
        drain_quick();
        refill_seen = model.copy_egress(probe, lone);
        aim = refill_seen + SWEEP_CYCLES - 28 + offset;
        while (cycle < aim)
          step(1);
        index = send(unicast_word(lone, handle(), 64, 0, 4));
        wait_taken(index);
        step(gap - 2);
        void'(send(unicast_word(lone, handle(), 64, 0, 5)));
        last = handle();
        void'(send(unicast_word(lone, last, MAX_LENGTH, 0, 6)));
        probe = handle();
        void'(send(unicast_word(lone, probe, 64, 0, 7)));
        drain_quick();
        waited = model.copy_egress(probe, lone) - model.copy_egress(last, lone);
        if (waited > worst)
          worst = waited;
      end
    drain();
    $display("longest wait for a refill at the end of a visit: %0d cycles", worst);
    expect_true(worst <= 200, $sformatf("a copy waited %0d cycles for a refill due at the end of a visit", worst));
  endtask

  // One interval between reads holds zero, one or two sweeps of 322 to 327 ticks.
  task automatic check_sweep_credit(int rate_value, int gained);
    int low;
    int high;
    low = rate_value * 322 / 256 - 1;
    high = rate_value * 327 / 256 + 1;
    expect_true(gained == 0 || (gained >= low && gained <= high) || (gained >= 2 * low && gained <= 2 * high),
                $sformatf("rate %0d gained %0d tokens between reads a sweep apart", rate_value, gained));
  endtask

  // ==========================================================================
  // Test: TAIL readback beside head write-backs
  // ==========================================================================

  // Two backlogged subscribers with a quantum of one copy each end a visit
  // every four cycles, and every visit's head write-back drains on port 0 of
  // the head table. A train of TAIL readbacks of one of them starts at every
  // phase of those drains. A head-table read must never meet a write of its
  // address in one cycle, and the SRAM wrapper's assertion stops the run if
  // one does.
  task automatic test_tail_readback();
    localparam int COPIES = 12;
    localparam int READS  = 6;
    bit [31:0] value;
    longint first_serial;
    int pair[$];
    int first;
    int second;

    first = 30;
    second = 31;
    pair = '{first, second};
    set_subscriber(first, 64, ALL_ONES_RATE);
    set_subscriber(second, 64, ALL_ONES_RATE);
    model.tokens_ample[first] = 1;
    model.tokens_ample[second] = 1;
    flush_ingress();
    wait_eligible(first);
    wait_eligible(second);

    for (int gap = 4; gap < 12; gap++) begin
      drain_quick();
      for (int i = 0; i < COPIES; i++) begin
        void'(send(unicast_word(first, handle(), 64, 0, i)));
        void'(send(unicast_word(second, handle(), 64, 0, i)));
      end
      flush_ingress();
      step(gap);

      // readbacks while the visits write back
      first_serial = model.read_serial;
      for (int i = 0; i < READS; i++)
        void'(send(read_word(TABLE_TAIL, first)));
      drain_quick();

      // The queue restarted with this round's first copy.
      for (int i = 0; i < READS; i++) begin
        value = model.responses[first_serial + i];
        expect_true(value[31:10] == 64 * COPIES,
                    $sformatf("TAIL readback %0d of subscriber %0d after a gap of %0d: bytes received %0d, expected %0d",
                              i, first, gap, value[31:10], 64 * COPIES));
      end
    end
    check_settled_tables(pair);
  endtask

  // ==========================================================================
  // Test: queue restart beside a buffered head write-back
  // ==========================================================================

  // Three subscribers with a quantum of one copy rotate through their
  // backlogs. A burst of copies to idle subscribers fills port 0 of the head
  // table with empty-queue head writes, so the rotation's write-backs wait in
  // the head write buffer while the three queues empty and fresh copies
  // restart them. Every class limit stays at its reset value, so no copy may
  // be dropped, and every copy must leave as the model has it.
  task automatic test_queue_restart();
    int rotating[$];
    int idle_next;

    for (int s = 10; s < 13; s++) begin
      set_subscriber(s, 64, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
      rotating.push_back(s);
    end
    for (int s = 200; s < 300; s++) begin
      set_subscriber(s, 256, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
    end
    flush_ingress();
    wait_eligible(12);
    wait_eligible(299);

    idle_next = 200;
    for (int burst = 5; burst <= 6; burst++)
      for (int lead = 8; lead <= 17; lead++) begin
        drain_quick();
        for (int i = 0; i < 6; i++)
          foreach (rotating[k])
            void'(send(unicast_word(rotating[k], handle(), 64, 0, i)));
        flush_ingress();
        step(lead);

        // port 0 taken by empty-queue head writes
        for (int i = 0; i < burst; i++) begin
          void'(send(unicast_word(idle_next, handle(), 64, 1, i)));
          idle_next = idle_next == 299 ? 200 : idle_next + 1;
        end

        // copies that meet the emptying queues
        for (int i = 0; i < 8; i++)
          foreach (rotating[k])
            void'(send(unicast_word(rotating[k], handle(), 64, 0, 6 + i)));
        drain_quick();
      end
    check_settled_tables(rotating);
  endtask

  // ==========================================================================
  // Test: head write buffer wrap
  // ==========================================================================

  // Subscriber 60, with a quantum of one copy, and subscriber 61, with a
  // quantum of sixteen copies, rotate with no other queue backlogged, so
  // every visit ends with a head write-back. A train of zero-length copies
  // to idle subscriber 62 keeps port 0 of the head table from draining the
  // head write buffer, so two write-backs of subscriber 60 wait there while
  // subscriber 61 runs a long visit. A copy to subscriber 60 then fills its
  // queue exactly to the class limit and must be kept. Each round starts
  // from a core reset, so the buffer starts at its first entry, and the
  // train starts one visit later than in the round before. That moves the
  // two write-backs two entries along, so in two of the eight rounds the
  // older one sits at the higher entry.
  task automatic test_buffer_wrap();
    localparam int SHORT        = 60;
    localparam int LONG         = 61;
    localparam int IDLE         = 62;
    localparam int SHORT_COPIES = 20;
    localparam int LONG_COPIES  = 224;
    localparam int LIMIT_BYTES  = 64 * SHORT_COPIES;
    int pair[$];
    longint short_mark;
    longint probe_index;
    int probe_length;

    pair = '{SHORT, LONG};
    set_subscriber(SHORT, 64, ALL_ONES_RATE);
    set_subscriber(LONG, 16 * 64, ALL_ONES_RATE);
    model.tokens_ample[SHORT] = 1;
    model.tokens_ample[LONG] = 1;
    flush_ingress();

    for (int round = 1; round <= 8; round++) begin
      drain_quick();
      core_reset(3, read_word(TABLE_STATUS, 0));
      set_limit(1, LIMIT_BYTES);
      short_mark = model.sent_copies[SHORT];

      // both backlogs queued before the first refill
      for (int i = 0; i < SHORT_COPIES; i++)
        void'(send(unicast_word(SHORT, handle(), 64, 0, i)));
      for (int i = 0; i < LONG_COPIES; i++)
        void'(send(unicast_word(LONG, handle(), 64, 0, i)));

      // train from the middle of a long visit
      wait_sent(SHORT, short_mark + round, IDLE, 0);
      wait_sent(LONG, model.sent_copies[LONG] + 4, IDLE, 0);
      wait_sent(SHORT, model.sent_copies[SHORT] + 2, IDLE, 1);
      wait_sent(LONG, model.sent_copies[LONG] + 6, IDLE, 1);

      // copy at the class limit
      probe_length = LIMIT_BYTES - int'(model.pending_bytes[SHORT]);
      expect_true(probe_length >= 1 && probe_length <= MAX_LENGTH,
                  $sformatf("round %0d: no copy length reaches the class limit from %0d bytes queued",
                            round, model.pending_bytes[SHORT]));
      $display("round %0d: copy of %0d bytes to subscriber %0d with %0d bytes queued, class limit %0d",
               round, probe_length, SHORT, model.pending_bytes[SHORT], LIMIT_BYTES);
      probe_index = send(unicast_word(SHORT, handle(), probe_length, 1, round));

      // train until the copy has passed its lookup
      while (taken_count <= probe_index + 4) begin
        if (ingress.size() < 2)
          void'(send(unicast_word(IDLE, handle(), 0, 0, 0)));
        step(1);
      end
      drain_quick();
    end
    check_settled_tables(pair);
  endtask

  // Waits until subscriber s has sent count copies, with zero-length copies
  // to an idle subscriber at the port in every cycle when feed is set
  task automatic wait_sent(int s, longint count, int idle_subscriber, bit feed, int timeout = 20000);
    longint start;
    start = cycle;
    while (model.sent_copies[s] < count) begin
      if (feed && ingress.size() < 2)
        void'(send(unicast_word(idle_subscriber, handle(), 0, 0, 0)));
      step(1);
      if (cycle - start > timeout)
        finish_fail($sformatf("subscriber %0d sent %0d copies in %0d cycles, %0d expected",
                              s, model.sent_copies[s], timeout, count));
    end
  endtask

  // ==========================================================================
  // Test: ingress with free nodes waiting in memory
  // ==========================================================================

  // Every subscriber is eligible with a quantum of 0, so no queue dequeues,
  // and the pool is filled in subscriber order. Copies to empty queues
  // alternate between the banks and later copies take the bank opposite the
  // tail, so even subscribers hold nodes of one bank and odd subscribers of
  // the other. Forty even and four odd subscribers then free their nodes,
  // five appends to odd subscribers take nodes of the first bank and four
  // appends to even subscribers empty the second. Twenty appends to odd
  // subscribers follow with 35 nodes free, and each must be enqueued.
  //
  // Every flow-control stall clears by itself, and here only the free list
  // has work left: pops refill the ready nodes at one per two cycles per
  // bank, yielding to visit reads of the bank, and pushes and pointer writes
  // use write slots that the stalled enqueue leaves free. None holds the
  // ingress for long, so in_ready low for more than 64 cycles while a word
  // waits and nodes are free is a hang.
  localparam int INGRESS_STALL_LIMIT = 64;

  task automatic test_ingress_node_wait();
    localparam int LAST        = NUM_SUBSCRIBERS - 1;
    localparam int LAST_COPIES = NUM_NODES - LAST;
    int released[$];
    int even_appends[$];
    int odd_appends[$];
    int late_appends[$];
    int settled[$];
    int longest;
    int free_nodes;
    longint drops_mark;
    longint taken_mark;
    bit [31:0] value;

    // every bucket full, no quantum
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      set_subscriber(s, 0, ALL_ONES_RATE);
    flush_ingress();
    step(2600);
    read_table(TABLE_RATE, 0, value);
    expect_true(token_field(value) == TOKEN_CEILING,
                $sformatf("subscriber 0 has %0d tokens, 32,767 expected", token_field(value)));
    read_table(TABLE_RATE, LAST, value);
    expect_true(token_field(value) == TOKEN_CEILING,
                $sformatf("subscriber %0d has %0d tokens, 32,767 expected", LAST, token_field(value)));

    // pool filled in subscriber order
    longest = 0;
    taken_mark = taken_count;
    for (int s = 0; s < LAST; s++)
      void'(send(unicast_word(s, handle(), 64, 0, s)));
    for (int i = 0; i < LAST_COPIES; i++)
      void'(send(unicast_word(LAST, handle(), 64, 0, i)));
    watch_ingress(0, 1, longest, NUM_NODES, taken_mark);
    step(SETTLE_CYCLES);
    read_table(TABLE_STATUS, 0, value);
    expect_true(value == 0, $sformatf("%0d nodes free after %0d copies", value, NUM_NODES));

    // 44 nodes freed
    for (int s = 0; s < 80; s += 2)
      released.push_back(s);
    for (int s = 1; s < 8; s += 2)
      released.push_back(s);
    foreach (released[i])
      write_config(TABLE_QUANTUM, released[i], QUANTUM_MAX);
    flush_ingress();
    step(4000);
    foreach (released[i])
      expect_true(model.sent_copies[released[i]] == 1,
                  $sformatf("subscriber %0d sent %0d copies, 1 expected", released[i], model.sent_copies[released[i]]));
    read_table(TABLE_STATUS, 0, value);
    expect_true(value == released.size(),
                $sformatf("%0d nodes free after the releases, %0d expected", value, released.size()));
    free_nodes = released.size();
    drops_mark = model.drops;

    // five nodes of one bank, then four of the other
    for (int s = 9; s < 19; s += 2)
      odd_appends.push_back(s);
    for (int s = 80; s < 88; s += 2)
      even_appends.push_back(s);
    foreach (odd_appends[i]) begin
      taken_mark = taken_count;
      void'(send(unicast_word(odd_appends[i], handle(), 64, 0, 1)));
      watch_ingress(20, 0, longest, free_nodes, taken_mark);
      free_nodes--;
    end
    foreach (even_appends[i]) begin
      taken_mark = taken_count;
      void'(send(unicast_word(even_appends[i], handle(), 64, 0, 1)));
      watch_ingress(20, 0, longest, free_nodes, taken_mark);
      free_nodes--;
    end

    // twenty back to back
    for (int s = 19; s < 59; s += 2)
      late_appends.push_back(s);
    taken_mark = taken_count;
    foreach (late_appends[i])
      void'(send(unicast_word(late_appends[i], handle(), 64, 0, 1)));
    watch_ingress(0, 1, longest, free_nodes, taken_mark);
    free_nodes -= late_appends.size();
    step(SETTLE_CYCLES);
    taken_mark = taken_count;
    void'(send(read_word(TABLE_STATUS, 0)));
    watch_ingress(0, 1, longest, free_nodes + 1, taken_mark);
    $display("FIGURE ingress_longest_stall_cycles %0d", longest);
    wait_response(model.read_serial - 1, value);
    expect_true(value == free_nodes, $sformatf("%0d nodes free after the appends, %0d expected", value, free_nodes));
    expect_true(model.drops == drops_mark,
                $sformatf("%0d copies dropped with %0d nodes free", model.drops - drops_mark, free_nodes));

    // the appended copies leave
    foreach (late_appends[i])
      write_config(TABLE_QUANTUM, late_appends[i], QUANTUM_MAX);
    foreach (late_appends[i])
      wait_sent(late_appends[i], 2, 0, 0);

    // drain
    for (int s = 0; s < NUM_SUBSCRIBERS; s++)
      write_config(TABLE_QUANTUM, s, QUANTUM_MAX);
    settled = '{0, 1, 9, 19, 57, 80, LAST};
    check_settled_tables(settled);
  endtask

  // Steps for a number of cycles, or until the ingress queue is empty, and
  // fails on a long in_ready stall. Free nodes are counted down from a mark
  // by the copies taken since.
  task automatic watch_ingress(int cycles, bit until_empty, ref int longest, input int free_at_mark,
                               input longint taken_mark);
    int stall;
    int elapsed;
    stall = 0;
    elapsed = 0;
    while (until_empty ? ingress.size() != 0 : elapsed < cycles) begin
      step(1);
      elapsed++;
      if (in_valid && in_ready !== 1'b1)
        stall++;
      else
        stall = 0;
      if (stall > longest)
        longest = stall;
      if (stall > INGRESS_STALL_LIMIT) begin
        finish_fail($sformatf("in_ready held at 0 for %0d cycles with a word waiting and at least %0d nodes free",
                              stall, free_at_mark - int'(taken_count - taken_mark)));
        wait (0);
      end
    end
  endtask

  task automatic wait_response(longint serial, output bit [31:0] value);
    longint start;
    start = cycle;
    while (!model.has_response(serial)) begin
      step(1);
      if (cycle - start > 20000)
        finish_fail($sformatf("readback %0d never answered", serial));
    end
    value = model.responses[serial];
  endtask

  // ==========================================================================
  // Test: state readbacks of subscribers in a running visit
  // ==========================================================================

  // Subscribers 139, 140 and 300 start each round with 32,767 tokens, a rate
  // of 0 and a deficit of 0, so their tokens change only by charges. Copies
  // of 14 to 714 bytes are queued while their quanta are 0, until each queue
  // holds more than its tokens pay for, so no queue empties in the round and
  // each deficit follows from the quantum and the copy lengths alone. Once
  // the quanta are written, RATE, QUANTUM and HEAD readbacks of the three
  // follow one another at varying gaps while their visits run, with more
  // copies between them. Each field must read a value that it held between
  // the request's acceptance and its response: 32,767 tokens less the
  // lengths dequeued, the deficit that the scheduling rules give after those
  // dequeues, and the bytes dequeued since the queue restarted. The head
  // node is not known at the ports and is not checked.
  //
  // A copy taken at the east edge at edge e was dequeued at edge e - 1 or
  // before, and one dequeued at edge d is taken by edge d + 4 with out_ready
  // at 1, since the four-word egress queue had room for it. So a readback
  // accepted at edge a and answered at edge r must count every copy taken
  // by edge a and no copy taken after edge r + READBACK_LEAD. A copy taken
  // at edge a + 1 may be charged at edge a itself and is left open, and the
  // lead of eight edges leaves margin for readback words in the queue.
  localparam int READBACK_LEAD = 8;

  task automatic test_readback_in_visit();
    localparam int ROUNDS       = 4;
    localparam int STREAM       = 40;
    localparam int SHORTEST     = 14;
    localparam int LONGEST      = 714;
    int members[3];
    int settled[$];
    int quanta[3];
    int tables[3];
    int lengths[3][512];
    int handles[3][512];
    int copies[3];
    int queued[3];
    int last[3];
    int mark[3];
    int read_member[$];
    int read_table_number[$];
    longint read_accept[$];
    longint read_response[$];
    longint word_index;
    longint base;
    longint start;
    longint next_read;
    longint done_at;
    int answered;
    int streamed;
    int length;
    int copy_handle;
    int matched;
    int low;
    int high;
    int spanned;
    int failures;
    int m;
    int k;
    bit outstanding;
    bit done;
    bit [31:0] value;
    longint egress_cycle;

    members = '{139, 140, 300};
    quanta  = '{700, 300, 2000};
    tables  = '{TABLE_RATE, TABLE_QUANTUM, TABLE_HEAD};
    failures = 0;
    spanned = 0;

    for (int round = 0; round < ROUNDS; round++) begin

      // full buckets, then rate 0
      foreach (members[i])
        set_subscriber(members[i], 0, ALL_ONES_RATE);
      flush_ingress();
      step(2 * SWEEP_CYCLES + 300);
      foreach (members[i])
        write_config(TABLE_RATE, members[i], 0);
      flush_ingress();
      step(SWEEP_CYCLES + 300);
      foreach (members[i]) begin
        read_table(TABLE_RATE, members[i], value);
        expect_true(token_field(value) == TOKEN_CEILING,
                    $sformatf("round %0d: subscriber %0d has %0d tokens, 32,767 expected",
                              round, members[i], token_field(value)));
        read_table(TABLE_QUANTUM, members[i], value);
        expect_true(value[15:0] == 0,
                    $sformatf("round %0d: subscriber %0d has a deficit of %0d, 0 expected",
                              round, members[i], value[15:0]));
      end

      // queues filled past the tokens
      foreach (members[i]) begin
        copies[i] = 0;
        queued[i] = 0;
        mark[i] = int'(model.sent_copies[members[i]]);
      end
      while (queued[0] <= TOKEN_CEILING + LONGEST || queued[1] <= TOKEN_CEILING + LONGEST ||
             queued[2] <= TOKEN_CEILING + LONGEST)
        foreach (members[i])
          if (queued[i] <= TOKEN_CEILING + LONGEST) begin
            length = random.range(SHORTEST, LONGEST);
            copy_handle = handle();
            void'(send(unicast_word(members[i], copy_handle, length, 0, copies[i])));
            lengths[i][copies[i]] = length;
            handles[i][copies[i]] = copy_handle;
            copies[i]++;
            queued[i] += length;
          end
      flush_ingress();
      step(32);

      // copies that leave before the tokens run out
      foreach (members[i]) begin
        last[i] = 0;
        length = 0;
        while (length < TOKEN_CEILING) begin
          length += lengths[i][last[i]];
          last[i]++;
        end
      end

      // readbacks while the visits run
      base = model.read_serial;
      read_member.delete();
      read_table_number.delete();
      read_accept.delete();
      read_response.delete();
      foreach (members[i])
        write_config(TABLE_QUANTUM, members[i], quanta[i]);
      outstanding = 0;
      next_read = cycle;
      done_at = -1;
      answered = 0;
      streamed = 0;
      start = cycle;
      while (done_at < 0 || cycle < done_at + 64 || outstanding) begin
        if (!outstanding && cycle >= next_read) begin
          k = read_member.size();
          read_table_number.push_back(tables[k % 3]);
          read_member.push_back((k / 3 + round) % 3);
          read_accept.push_back(-1);
          read_response.push_back(-1);
          word_index = send(read_word(tables[k % 3], members[(k / 3 + round) % 3]));
          outstanding = 1;
          for (int c = 0; c < 2 && streamed < 3 * STREAM; c++) begin
            m = streamed % 3;
            length = random.range(SHORTEST, LONGEST);
            copy_handle = handle();
            void'(send(unicast_word(members[m], copy_handle, length, 0, copies[m])));
            lengths[m][copies[m]] = length;
            handles[m][copies[m]] = copy_handle;
            copies[m]++;
            streamed++;
          end
        end
        step(1);
        if (outstanding && taken_count > word_index) begin
          k = read_member.size() - 1;
          read_accept[k] = cycle;
          outstanding = 0;
          next_read = cycle + (5 * k + round) % 8;
        end
        while (answered < read_member.size() && model.has_response(base + answered)) begin
          read_response[answered] = cycle;
          answered++;
        end
        done = 1;
        foreach (members[i])
          if (model.sent_copies[members[i]] < mark[i] + last[i])
            done = 0;
        if (done && done_at < 0)
          done_at = cycle;
        if (cycle - start > 30000)
          finish_fail({$sformatf("round %0d: after 30,000 cycles subscribers %0d, %0d and %0d ", round, members[0],
                                 members[1], members[2]),
                       $sformatf("sent %0d, %0d and %0d of %0d, %0d and %0d copies", model.sent_copies[members[0]] - mark[0],
                                 model.sent_copies[members[1]] - mark[1], model.sent_copies[members[2]] - mark[2],
                                 last[0], last[1], last[2])});
      end
      while (answered < read_member.size()) begin
        wait_response(base + answered, value);
        read_response[answered] = cycle;
        answered++;
      end

      // every response against its window
      foreach (read_member[r]) begin
        m = read_member[r];
        low = 0;
        high = 0;
        for (int n = 0; n < last[m]; n++) begin
          egress_cycle = model.copy_egress(handles[m][n], members[m]);
          if (egress_cycle >= 0 && egress_cycle <= read_accept[r])
            low = n + 1;
          if (egress_cycle >= 0 && egress_cycle <= read_response[r] + READBACK_LEAD)
            high = n + 1;
        end
        if (high > low)
          spanned++;
        value = model.responses[base + r];
        if (!state_reachable(read_table_number[r], value, quanta[m], lengths[m], low, high, last[m])) begin
          failures++;
          matched = -1;
          for (int n = 0; n <= last[m]; n++)
            if (state_reachable(read_table_number[r], value, quanta[m], lengths[m], n, n, last[m]))
              matched = n;
          $display("%s%s", $sformatf("ERROR round %0d: table %0d readback of subscriber %0d accepted at cycle %0d, ",
                                     round, read_table_number[r], members[m], read_accept[r]),
                   $sformatf("answered at %0d: %08h, not held after %0d to %0d dequeues (held after %0d)",
                             read_response[r], value, low, high, matched));
        end
      end
      $display("round %0d: %0d readbacks, %0d with a dequeue inside their window, %0d wrong so far",
               round, read_member.size(), spanned, failures);
      spanned = 0;

      // queues drained
      foreach (members[i])
        write_config(TABLE_RATE, members[i], ALL_ONES_RATE);
      drain();
    end
    expect_true(failures == 0,
                $sformatf("%0d readbacks returned a value that their field did not hold while they ran", failures));
    settled = '{members[0], members[1], members[2]};
    check_settled_tables(settled);
  endtask

  // Whether a state readback is a value that its field takes between low and
  // high dequeues of a subscriber that started with full tokens, a deficit
  // of 0 and a fresh queue. A deficit also takes the values of the visits
  // that add the quantum before the next copy fits, and none after the last
  // dequeue, which spends the tokens.
  function automatic bit state_reachable(int table_number, bit [31:0] value, int quantum_bytes, int lengths[512],
                                         int low, int high, int last);
    int tokens;
    int deficit;
    int sent;
    tokens = TOKEN_CEILING;
    deficit = 0;
    sent = 0;
    for (int n = 0; n <= high; n++) begin
      if (n >= low) begin
        case (table_number)
          TABLE_RATE:    if (token_field(value) == tokens) return 1;
          TABLE_QUANTUM: if (int'(value[15:0]) == deficit) return 1;
          TABLE_HEAD:    if (value[31:10] == 22'(sent)) return 1;
          default: ;
        endcase
      end
      if (n == last)
        break;
      while (deficit < lengths[n]) begin
        deficit += quantum_bytes;
        if (deficit > quantum_bytes + MAX_LENGTH)
          deficit = quantum_bytes + MAX_LENGTH;
        if (n >= low && table_number == TABLE_QUANTUM && int'(value[15:0]) == deficit)
          return 1;
      end
      if (n == high)
        break;
      deficit -= lengths[n];
      tokens -= lengths[n];
      sent += lengths[n];
    end
    return 0;
  endfunction

  // ==========================================================================
  // Test: token refill under long visits
  // ==========================================================================

  // Reference ticks as the timebase counts them
  longint reference_ticks;

  always @(posedge ref_clk)
    reference_ticks++;

  // Subscribers 100, 200, 300 and 400 at the largest quantum and rate are
  // kept backlogged to a class limit of 250 copies, so their visits hold
  // their shaper words for hundreds of cycles. Subscriber 1 is idle at a
  // rate of 256, one byte per reference tick, so each refill that it gets
  // equals the ticks of the sweep step that it credits. Its tokens are read
  // every 40 cycles for 26,000 cycles.
  //
  // A sweep lasts at least 1,024 cycles (324 ticks), so a sweep that credits
  // nothing leaves a gap between two refills at least that much longer than
  // the later refill. A gap is judged lost above half of that, which read
  // spacing and read latency are far below. Over the run, the refills after
  // the first must add up to the ticks between the first and the last, less
  // the read spacing and the longest read latency at each end and two ticks
  // of synchronizer sampling. No span without a refill may reach 1,024
  // ticks, the longest step that a sweep credits.
  task automatic test_refill_under_load();
    localparam int MARKER       = 1;
    localparam int WINDOW       = 26000;
    localparam int READ_SPACING = 40;
    localparam int LOST_TICKS   = 162;
    localparam int STEP_TICKS   = 1024;
    int members[4];
    longint read_accept_ticks[$];
    longint read_accept[$];
    longint read_response[$];
    int read_tokens[$];
    longint refill_ticks[$];
    int refill_amount[$];
    longint word_index;
    longint base;
    longint start;
    longint start_ticks;
    longint end_ticks;
    longint last_read;
    longint latency;
    longint longest_latency;
    longint gap;
    longint span;
    longint credited;
    longint allowance;
    real tick_cycles;
    int answered;
    int target;
    int lost;
    int longest_lost;
    bit outstanding;
    bit [31:0] value;
    int settled[$];

    members = '{100, 200, 300, 400};
    tick_cycles = REF_PERIOD_NS / clk_period;
    set_subscriber(MARKER, 64, 256);
    foreach (members[i])
      set_subscriber(members[i], QUANTUM_MAX, ALL_ONES_RATE);
    set_limit(0, 250 * 64);
    flush_ingress();
    step(2600);

    // backlog and reads
    base = model.read_serial;
    start = cycle;
    start_ticks = reference_ticks;
    last_read = cycle - READ_SPACING;
    outstanding = 0;
    answered = 0;
    target = 0;
    while (cycle < start + WINDOW) begin
      if (!outstanding && cycle - last_read >= READ_SPACING) begin
        word_index = send(read_word(TABLE_RATE, MARKER));
        read_accept.push_back(-1);
        read_accept_ticks.push_back(-1);
        read_response.push_back(-1);
        outstanding = 1;
        last_read = cycle;
      end else if (ingress.size() < 2) begin
        void'(send(unicast_word(members[target], handle(), 64, 0, 0)));
        target = (target + 1) % 4;
      end
      step(1);
      if (outstanding && taken_count > word_index) begin
        read_accept[read_accept.size() - 1] = cycle;
        read_accept_ticks[read_accept.size() - 1] = reference_ticks;
        outstanding = 0;
      end
      while (answered < read_accept.size() && model.has_response(base + answered)) begin
        read_response[answered] = cycle;
        answered++;
      end
    end
    end_ticks = reference_ticks;
    flush_ingress();
    while (answered < read_accept.size()) begin
      wait_response(base + answered, value);
      read_response[answered] = cycle;
      answered++;
    end

    // refills seen between reads
    longest_latency = 0;
    foreach (read_accept[i]) begin
      read_tokens.push_back(token_field(model.responses[base + i]));
      latency = read_response[i] - read_accept[i];
      if (latency > longest_latency)
        longest_latency = latency;
      if (i > 0)
        expect_true(read_tokens[i] >= read_tokens[i - 1],
                    $sformatf("idle subscriber %0d lost tokens, %0d after %0d", MARKER, read_tokens[i], read_tokens[i - 1]));
      if (i > 0 && read_tokens[i] > read_tokens[i - 1]) begin
        refill_ticks.push_back(read_accept_ticks[i]);
        refill_amount.push_back(read_tokens[i] - read_tokens[i - 1]);
      end
    end
    expect_true(refill_ticks.size() >= 2,
                $sformatf("%0d refills of subscriber %0d in %0d cycles", refill_ticks.size(), MARKER, WINDOW));

    // sweeps without credit
    lost = 0;
    longest_lost = 0;
    for (int i = 1; i < refill_ticks.size(); i++) begin
      gap = refill_ticks[i] - refill_ticks[i - 1];
      $display("refill %0d at tick %0d: %0d ticks credited, %0d ticks after the last", i,
               refill_ticks[i] - start_ticks, refill_amount[i], gap);
      if (gap - refill_amount[i] > LOST_TICKS) begin
        lost++;
        if (gap - refill_amount[i] > longest_lost)
          longest_lost = int'(gap - refill_amount[i]);
        $display("ERROR refill %0d: %0d ticks before tick %0d were not credited", i, gap - refill_amount[i],
                 refill_ticks[i] - start_ticks);
      end
    end

    // credit over the run
    credited = 0;
    for (int i = 1; i < refill_amount.size(); i++)
      credited += refill_amount[i];
    span = refill_ticks[refill_ticks.size() - 1] - refill_ticks[0];
    allowance = longint'(2.0 * real'(READ_SPACING + longest_latency) / tick_cycles) + 2;
    $display("FIGURE refill_sweeps_without_credit %0d", lost);
    $display("FIGURE refill_longest_loss_ticks %0d", longest_lost);
    $display("FIGURE refill_credit_bytes %0d", read_tokens[read_tokens.size() - 1] - read_tokens[0]);
    $display("FIGURE refill_window_ticks %0d", end_ticks - start_ticks);
    $display("refills credit %0d bytes over %0d ticks between the first and the last, allowance %0d",
             credited, span, allowance);
    expect_true(lost == 0, $sformatf("%0d sweeps credited subscriber %0d nothing, the longest loss %0d ticks",
                                     lost, MARKER, longest_lost));
    expect_true(credited >= span - allowance,
                $sformatf("subscriber %0d credited %0d bytes in %0d ticks at one byte per tick", MARKER, credited, span));
    expect_true(refill_ticks[0] - start_ticks < STEP_TICKS && end_ticks - refill_ticks[refill_ticks.size() - 1] < STEP_TICKS,
                $sformatf("no refill of subscriber %0d for 1,024 ticks at an end of the run", MARKER));

    write_config(TABLE_RATE, MARKER, 0);
    set_limit(0, LIMIT_CEILING);
    settled = '{MARKER, members[0], members[1], members[2], members[3]};
    check_settled_tables(settled);
  endtask

  // ==========================================================================
  // Test: visit after a multicast copy handed over by the idle bypass
  // ==========================================================================

  // Copy 6 of an eight-member group goes to subscriber S, which holds 150
  // tokens and a deficit of 0 at a rate of 0, and unicast copies of 50 and
  // 60 bytes to S join its queue before copy 6 is decided. One visit of S
  // adds its quantum of 1,000, takes the 100- and 50-byte copies and ends on
  // its tokens, so S keeps a deficit of 850 with 0 tokens and the 60-byte
  // copy stays queued. Every copy of the group must leave within 11 + k.
  task automatic test_visit_resume();
    localparam int GROUP        = 7;
    localparam int FIRST_ENTRY  = 40;
    localparam int FIRST_MEMBER = 120;
    localparam int RESUMED      = 6;
    localparam int QUANTUM      = 1000;
    localparam int LENGTH       = 100;
    int members[8];
    int settled[$];
    int lengths[2] = '{50, 60};
    int handles[2];
    int group_handle;
    int s;
    int late;
    int deficit;
    int tokens;
    longint index;
    longint accepted[3];
    longint latency[8];
    longint joined[2];
    longint decided;
    bit [31:0] value;
    string late_copies;

    // group 7 over entries 40 to 47, subscriber S as member 6
    for (int k = 0; k < 8; k++) begin
      members[k] = FIRST_MEMBER + k;
      set_fanout(FIRST_ENTRY + k, members[k], 11 * k + 1);
      if (k != RESUMED) begin
        set_subscriber(members[k], QUANTUM, ALL_ONES_RATE);
        model.tokens_ample[members[k]] = 1;
      end
    end
    set_group(GROUP, FIRST_ENTRY, 8);
    s = members[RESUMED];
    set_subscriber(s, MAX_LENGTH, ALL_ONES_RATE);
    flush_ingress();
    step(4000);

    // 150 tokens and no deficit for S
    write_config(TABLE_RATE, s, 0);
    flush_ingress();
    step(1200);
    read_table(TABLE_RATE, s, value);
    expect_true(token_field(value) == TOKEN_CEILING,
                $sformatf("subscriber %0d holds %0d tokens at rate 0, 32,767 expected", s, token_field(value)));
    index = send(unicast_word(s, handle(), MAX_LENGTH, 0, 1));
    wait_taken(index);
    step(200);
    void'(send(unicast_word(s, handle(), 16234, 0, 2)));
    drain();
    read_table(TABLE_RATE, s, value);
    tokens = token_field(value);
    read_table(TABLE_QUANTUM, s, value);
    deficit = int'(value[15:0]);
    $display("subscriber %0d after copies of 16,383 and 16,234 bytes: %0d tokens, deficit %0d", s, tokens, deficit);
    expect_true(tokens == 150 && deficit == 0,
                $sformatf("subscriber %0d holds %0d tokens and a deficit of %0d, 150 and 0 expected", s, tokens, deficit));
    write_config(TABLE_QUANTUM, s, QUANTUM);
    drain();

    // group descriptor with two unicast copies to S right behind it
    group_handle = handle();
    index = send(multicast_word(GROUP, group_handle, LENGTH, 0));
    foreach (lengths[i]) begin
      handles[i] = handle();
      void'(send(unicast_word(s, handles[i], lengths[i], 0, 3 + i)));
    end
    foreach (accepted[i]) begin
      wait_taken(index + i);
      accepted[i] = last_taken_cycle;
    end
    step(400);
    read_table(TABLE_QUANTUM, s, value);
    deficit = int'(value[15:0]);
    read_table(TABLE_RATE, s, value);
    tokens = token_field(value);
    read_table(TABLE_ACTIVE, s, value);

    // latency of every copy of the group
    late = 0;
    late_copies = "";
    foreach (members[k]) begin
      latency[k] = model.copy_egress(group_handle, members[k]);
      if (latency[k] >= 0)
        latency[k] -= accepted[0];
      $display("copy %0d to subscriber %0d left at edge %0d, bound %0d", k, members[k], latency[k], LATENCY_TARGET + k);
      if (latency[k] < 0 || latency[k] > LATENCY_TARGET + k) begin
        late++;
        late_copies = {late_copies, $sformatf(" copy %0d at edge %0d against %0d,", k, latency[k], LATENCY_TARGET + k)};
      end
    end

    // Copies are formed in order, one a cycle, and none of the holds on
    // copy forming applies here. Copy 7 addressed the tail table no later
    // than eight edges before it left, so each unicast copy addresses it in
    // one of the two edges after that, or a cycle after its acceptance if
    // later, and joins the queue two edges after its address.
    decided = latency[RESUMED] - 1;
    foreach (joined[i]) begin
      joined[i] = latency[7] - 8 + 3 + i;
      if (accepted[i + 1] - accepted[0] + 3 > joined[i])
        joined[i] = accepted[i + 1] - accepted[0] + 3;
      $display("%0d-byte copy to subscriber %0d accepted at edge %0d, joined its queue by edge %0d",
               lengths[i], s, accepted[i + 1] - accepted[0], joined[i]);
    end
    $display("copy 6 decided at edge %0d", decided);
    $display("subscriber %0d after the group: deficit %0d, tokens %0d, active %0d, eligible %0d, 60-byte copy %s",
             s, deficit, tokens, value[0], value[1], model.copy_egress(handles[1], s) < 0 ? "queued" : "sent");

    expect_true(latency[7] >= 0 && latency[RESUMED] >= 0 && joined[1] < decided,
                $sformatf("the unicast copies joined by edges %0d and %0d, copy 6 decided at edge %0d",
                          joined[0], joined[1], decided));
    expect_true(deficit == QUANTUM - LENGTH - lengths[0] && tokens == 0 && value[0] == 1 &&
                model.copy_egress(handles[0], s) >= 0 && model.copy_egress(handles[1], s) < 0,
                $sformatf("subscriber %0d has a deficit of %0d and %0d tokens with the 60-byte copy %s, 850 and 0 with it queued expected",
                          s, deficit, tokens, model.copy_egress(handles[1], s) < 0 ? "queued" : "sent"));
    expect_true(late == 0, $sformatf("%0d copies of group %0d late:%s", late, GROUP, late_copies));

    write_config(TABLE_RATE, s, ALL_ONES_RATE);
    foreach (members[k])
      settled.push_back(members[k]);
    check_settled_tables(settled);
  endtask

  // ==========================================================================
  // Test: small group soon after a large one
  // ==========================================================================

  // Every subscriber has the largest quantum and saturated tokens. A
  // 512-member group is sent to the idle scheduler, and once all its copies
  // have left and a gap of 200 to 340 cycles has passed, a 32-member group
  // over the same entries. For each gap, a delay of 0 to 992 cycles ahead
  // of each pair moves the pairs over every phase of the refill sweep. Each
  // copy k of both groups must leave within 11 + k of its descriptor's
  // acceptance.
  task automatic test_burst_after_group();
    localparam int GAP_FIRST  = 200;
    localparam int GAP_LAST   = 340;
    localparam int GAP_STEP   = 20;
    localparam int DELAY_STEP = 32;
    int groups[2] = '{1, 3};
    int counts[2] = '{NUM_SUBSCRIBERS, 32};
    int h;
    int cases;
    int late;
    int late_cases;
    int late_in_case;
    int late_in_group;
    longint index;
    longint accepted;
    longint latency;
    longint last_edge[2];
    longint gap;
    longint last_out;
    bit [31:0] value;
    string first_late;
    string first_in_group;

    cycle_budget = cycle + 1000000;
    for (int s = 0; s < NUM_SUBSCRIBERS; s++) begin
      set_subscriber(s, QUANTUM_MAX, ALL_ONES_RATE);
      set_fanout(s, s, (s * 29) % 16384);
      model.tokens_ample[s] = 1;
    end
    set_group(groups[0], 0, counts[0]);
    set_group(groups[1], 0, counts[1]);
    flush_ingress();
    step(3 * SWEEP_CYCLES);
    for (int s = 0; s < NUM_SUBSCRIBERS; s++) begin
      read_table(TABLE_RATE, s, value);
      expect_true(token_field(value) == TOKEN_CEILING,
                  $sformatf("subscriber %0d holds %0d tokens, never saturated", s, token_field(value)));
    end

    // every delay and gap
    cases = 0;
    late = 0;
    late_cases = 0;
    first_late = "";
    last_out = cycle;
    for (int idle_gap = GAP_FIRST; idle_gap <= GAP_LAST; idle_gap += GAP_STEP)
      for (int delay = 0; delay < SWEEP_CYCLES; delay += DELAY_STEP) begin
        late_in_case = 0;
        step(delay);
        foreach (groups[g]) begin
          if (g == 1)
            step(idle_gap);
          h = handle();
          index = send(multicast_word(groups[g], h, 64, 0));
          wait_taken(index);
          accepted = last_taken_cycle;
          if (g == 1)
            gap = accepted - last_out;
          drain_quick();
          last_edge[g] = 0;
          late_in_group = 0;
          first_in_group = "";
          for (int k = 0; k < counts[g]; k++) begin
            latency = model.copy_latency(h, k);
            if (latency > last_edge[g])
              last_edge[g] = latency;
            if (latency < 0 || latency > LATENCY_TARGET + k) begin
              if (late_in_group == 0)
                first_in_group = $sformatf("copy %0d of group %0d at edge %0d against %0d",
                                           k, groups[g], latency, LATENCY_TARGET + k);
              late_in_group++;
            end
          end
          if (late_in_group != 0) begin
            $display("delay %0d, gap %0d: late copies of group %0d: %0d, the first %s", delay, idle_gap,
                     groups[g], late_in_group, first_in_group);
            if (first_late == "")
              first_late = $sformatf("delay %0d, gap %0d: %s", delay, idle_gap, first_in_group);
          end
          late_in_case += late_in_group;
          last_out = accepted + last_edge[g];
        end
        cases++;
        late += late_in_case;
        if (late_in_case != 0)
          late_cases++;
        $display("case %0d, delay %0d, gap %0d: group 1 last copy at edge %0d, group 3 accepted %0d cycles after it and last copy at edge %0d, %0d late",
                 cases, delay, idle_gap, last_edge[0], gap, last_edge[1], late_in_case);
      end
    $display("%0d cases, %0d late copies in %0d cases", cases, late, late_cases);
    expect_true(late == 0, $sformatf("%0d late copies in %0d of %0d cases, first %s", late, late_cases, cases, first_late));
    drain();
    model.final_accounting();
  endtask

  // ==========================================================================
  // Test: dequeue rate of one backlogged subscriber
  // ==========================================================================

  // One subscriber at the largest rate is kept backlogged with nine 64-byte
  // copies outstanding, and its copies are counted over 12,000 cycles after
  // 3,000 cycles of warm-up, with a quantum of 64 bytes and then of 1,518.
  // At one copy every two cycles it spends 32,768 bytes in a 1,024-cycle
  // sweep, one more than its saturated tokens hold, so the count could
  // depend on where the run starts in the sweep. Subscriber 0, refilled
  // first in each sweep, marks the sweep start: its rate of 16 gains it
  // about 20 bytes a sweep, and its tokens are read until they rise. Eight
  // starts follow that mark at steps of 128 cycles. The rates are printed
  // only.
  task automatic test_drr_single_rate();
    localparam int MEASURED    = 300;
    localparam int MARKER      = 0;
    localparam int MARKER_RATE = 16;
    localparam int PHASES      = 8;
    localparam int WARMUP      = 3000;
    localparam int WINDOW      = 12000;
    localparam int QUEUED      = 9;
    int quanta[2] = '{64, 1518};
    string figure;
    longint mark;
    longint start;
    longint reference;
    longint count;
    int queued;
    int previous;
    real rate;
    real total;
    bit [31:0] value;

    write_config(TABLE_RATE, MARKER, MARKER_RATE);
    foreach (quanta[q]) begin
      figure = quanta[q] == 64 ? "drr_single" : $sformatf("drr_single_quantum%0d", quanta[q]);
      set_subscriber(MEASURED, quanta[q], ALL_ONES_RATE);
      flush_ingress();
      step(3 * SWEEP_CYCLES);

      total = 0.0;
      for (int phase = 0; phase < PHASES; phase++) begin
        drain();

        // sweep start from the marker's refill
        read_table(TABLE_RATE, MARKER, value);
        previous = token_field(value);
        start = cycle;
        while (token_field(value) == previous) begin
          expect_true(cycle - start < 4 * SWEEP_CYCLES, "marker subscriber never refilled");
          read_table(TABLE_RATE, MARKER, value);
        end
        reference = cycle;
        step(16 + phase * SWEEP_CYCLES / PHASES);

        // backlog, warm-up and window
        start = cycle;
        mark = 0;
        while (cycle < start + WARMUP + WINDOW) begin
          queued = model.pending[MEASURED].size();
          foreach (ingress[j])
            if (int'(ingress[j][58:50]) == MEASURED)
              queued++;
          if (queued < QUEUED)
            void'(send(unicast_word(MEASURED, handle(), 64, 0, phase)));
          if (cycle == start + WARMUP)
            mark = model.sent_copies[MEASURED];
          step(1);
        end
        count = model.sent_copies[MEASURED] - mark;
        rate = 1000.0 * real'(count) / real'(WINDOW);
        total += rate;
        $display("quantum %0d, phase %0d, start %0d cycles after the marker refill: %0d dequeues in %0d cycles, %0.1f per 1,000 cycles",
                 quanta[q], phase, start - reference, count, WINDOW, rate);
        $display("FIGURE %s_phase%0d_dequeues_per_kcycle %0.1f", figure, phase, rate);
        expect_true(count > 0, "the backlogged subscriber sent nothing in the window");
      end
      $display("quantum %0d, mean over %0d phases: %0.1f dequeues per 1,000 cycles", quanta[q], PHASES, total / PHASES);
      drain();
    end
    model.final_accounting();
  endtask

  // ==========================================================================
  // Test: deficit of a member whose visit was suspended
  // ==========================================================================

  // Waits until every subscriber but m has sent its copies and m holds
  // exactly the given number, then lets state settle.
  task automatic wait_member_alone(int m, int left);
    longint start;
    bit done;
    start = cycle;
    flush_ingress();
    done = 0;
    while (!done) begin
      step(1);
      done = model.sure_drops.size() == 0 && model.expected.size() == 0 && model.pending[m].size() == left;
      for (int s = 0; s < NUM_SUBSCRIBERS; s++)
        if (s != m && model.pending[s].size() != 0)
          done = 0;
      if (cycle - start > 20000)
        finish_fail($sformatf("subscriber %0d never held %0d copies alone: %s", m, left, model.pending_summary()));
    end
    step(200);
  endtask

  // Member m is left with exactly the tokens given, a deficit of 0, a rate
  // of 0 and the quantum given. Saturated tokens are spent by two copies
  // in one visit at the largest quantum, so the queue empties with the
  // deficit cleared.
  task automatic prepare_member(int m, int tokens, int quantum_bytes);
    bit [31:0] value;
    longint start;

    write_config(TABLE_RATE, m, ALL_ONES_RATE);
    wait_member_alone(m, 0);
    start = cycle;
    read_table(TABLE_RATE, m, value);
    while (token_field(value) != TOKEN_CEILING) begin
      expect_true(cycle - start < 8 * SWEEP_CYCLES, $sformatf("subscriber %0d tokens never saturated", m));
      step(64);
      read_table(TABLE_RATE, m, value);
    end

    write_config(TABLE_QUANTUM, m, QUANTUM_MAX);
    write_config(TABLE_RATE, m, 0);
    void'(send(unicast_word(m, handle(), MAX_LENGTH, 0, 1)));
    void'(send(unicast_word(m, handle(), TOKEN_CEILING - MAX_LENGTH - tokens, 0, 2)));
    wait_member_alone(m, 0);
    read_table(TABLE_RATE, m, value);
    expect_true(token_field(value) == tokens,
                $sformatf("subscriber %0d holds %0d tokens, not %0d", m, token_field(value), tokens));
    read_table(TABLE_QUANTUM, m, value);
    expect_true(value[15:0] == 0, $sformatf("subscriber %0d deficit %0d after its queue emptied", m, value[15:0]));

    write_config(TABLE_QUANTUM, m, quantum_bytes);
    flush_ingress();
  endtask

  // Group 0 has eight members, subscribers 80 to 87, with a quantum of
  // 1,000 bytes. In kinds 0 to 3 one member m, with known tokens and a rate
  // of 0, gets the group's copy and then unicast copies accepted 0 to 10
  // cycles after the group. In kinds 4 and 5 group 3 has sixteen members,
  // subscribers 90 to 105, of which m is named three times, two entries
  // apart. Either way m stops on its tokens or on a copy that does not fit,
  // with one copy left, and its deficit and tokens are read back against
  // every outcome that the visit rules allow: one visit that runs on
  // through the later copies, or, in kinds 0, 1 and 3, a queue that emptied
  // after the group's copy and a fresh visit.
  task automatic test_suspended_deficit();
    localparam int LAST_DELAY = 10;
    localparam int LEFT       = 1;
    int m;
    int h;
    int first_length;
    int quantum_bytes;
    int tokens;
    int tokens_after;
    int appended[$];
    int allowed[$];
    int deficit;
    int cases;
    int bad;
    longint index;
    bit found;
    bit [31:0] value;
    string outcomes;
    string text;

    cycle_budget = cycle + 4000000;
    for (int e = 80; e < 88; e++) begin
      set_fanout(e, e, e);
      set_subscriber(e, 1000, ALL_ONES_RATE);
      model.tokens_ample[e] = 1;
    end
    set_group(0, 80, 8);
    flush_ingress();
    step(3000);
    for (int s = 90; s < 106; s++) begin
      set_subscriber(s, 1000, ALL_ONES_RATE);
      model.tokens_ample[s] = 1;
    end
    flush_ingress();
    step(3000);

    cases = 0;
    bad = 0;
    for (int kind = 0; kind < 6; kind++)
      for (int member = 0; member < (kind < 4 ? 8 : 12); member++)
        for (int delay = 0; delay <= (kind < 4 ? LAST_DELAY : 0); delay++) begin
          m = kind < 4 ? 80 + member : 90 + member;

          // group 3 names m at entries member, member + 2 and member + 4
          if (kind >= 4) begin
            for (int p = 0; p < 16; p++)
              set_fanout(200 + p, (p == member + 2 || p == member + 4) ? m : 90 + p, p);
            set_group(3, 200, 16);
          end

          // lengths, tokens and outcomes
          model.tokens_ample[m] = 0;
          appended.delete();
          allowed.delete();
          case (kind)
            0: begin
              quantum_bytes = 1000; first_length = 100; tokens = 550; appended = '{500, 500};
              tokens_after = -50; allowed = '{400, 500};
            end
            1: begin
              quantum_bytes = 1000; first_length = 100; tokens = 1000; appended = '{950, 64};
              tokens_after = -50; allowed = '{950, 50};
            end
            2: begin
              quantum_bytes = 100; first_length = 100; tokens = 165; appended = '{64, 64, 64};
              tokens_after = -63; allowed = '{72};
            end
            3: begin
              quantum_bytes = 1000; first_length = 100; tokens = 501; appended = '{200, 200, 200, 200};
              tokens_after = -199; allowed = '{300, 400};
            end
            4: begin
              quantum_bytes = 1000; first_length = 100; tokens = 150;
              tokens_after = -50; allowed = '{800};
            end
            default: begin
              quantum_bytes = 1000; first_length = 600; tokens = 1200;
              tokens_after = 0; allowed = '{800};
            end
          endcase
          prepare_member(m, tokens, quantum_bytes);

          // group copy, then the unicast copies
          h = handle();
          index = send(multicast_word(kind < 4 ? 0 : 3, h, first_length, 0));
          wait_taken(index);
          step(delay);
          foreach (appended[i])
            void'(send(unicast_word(m, handle(), appended[i], 0, 10 + i)));
          wait_member_alone(m, LEFT);

          // readback against the visit rules
          read_table(TABLE_QUANTUM, m, value);
          deficit = int'(value[15:0]);
          found = 0;
          outcomes = "";
          foreach (allowed[i]) begin
            if (allowed[i] == deficit)
              found = 1;
            if (i != 0)
              outcomes = {outcomes, " or "};
            outcomes = {outcomes, $sformatf("%0d", allowed[i])};
          end
          read_table(TABLE_RATE, m, value);
          text = $sformatf("kind %0d member %0d delay %0d: deficit %0d against %s, tokens %0d against %0d",
                           kind, member, delay, deficit, outcomes, token_field(value), tokens_after);
          cases++;
          if (!found || token_field(value) != tokens_after) begin
            bad++;
            $display("ERROR %s", text);
          end else begin
            $display("%s", text);
          end

          write_config(TABLE_RATE, m, ALL_ONES_RATE);
          wait_member_alone(m, 0);
          model.tokens_ample[m] = 1;
        end
    $display("%0d cases, %0d with a deficit or tokens that the visit rules do not give", cases, bad);
    expect_true(bad == 0, $sformatf("%0d of %0d cases left a deficit or tokens that the visit rules do not give", bad, cases));
    drain();
    model.final_accounting();
  endtask

  // ==========================================================================
  // Test: token credit across a late sweep
  // ==========================================================================

  // Polls subscriber s's tokens until they differ from the value given,
  // and returns the new value. The change fell after missed_ticks, taken
  // ahead of the last read that still returned the old value, and before
  // seen_ticks.
  task automatic wait_refill(int s, int timeout, inout int tokens, inout longint missed_ticks,
                             output longint seen_ticks);
    bit [31:0] value;
    longint start;
    longint asked_ticks;

    start = cycle;
    forever begin
      asked_ticks = reference_ticks;
      read_table(TABLE_RATE, s, value);
      if (token_field(value) != tokens)
        break;
      missed_ticks = asked_ticks;
      expect_true(cycle - start < timeout, $sformatf("subscriber %0d not refilled in %0d cycles", s, timeout));
    end
    seen_ticks = reference_ticks;
    tokens = token_field(value);
  endtask

  // Subscribers 1 to 511 have a quantum of one 64-byte copy and the largest
  // rate, and group 1 names them all. Subscriber 0 is idle at a rate of
  // 256, one byte per reference tick. It is refilled first in each sweep,
  // so its refills mark the sweep starts, and it must gain every tick
  // between two of them.
  //
  // Each pass starts at a refill. After 400 cycles, when the sweep has
  // reached about subscriber 200, group 1 is sent to the idle scheduler up to 14 times, each after
  // the last has left. Its copies leave in a burst, one a cycle, and hold
  // off the sweeper until the sweep turns late. Bursts then stop, which is
  // seen as a copy k later than 11 + k, and a pass that never sees it
  // fails. At that point three more groups follow at once, and the egress
  // takes a word only every third cycle until the next refill is seen. In
  // the second pass 100 RATE writes go ahead of the three groups, so that
  // they meet the late sweep.
  task automatic test_late_sweep_credit();
    for (int pass = 0; pass < 2; pass++)
      late_sweep_pass(pass, pass == 0 ? 0 : 100);
    drain();
    model.final_accounting();
  endtask

  task automatic late_sweep_pass(int pass, int rate_writes);
    localparam int MARKER       = 0;
    localparam int GROUP        = 1;
    localparam int MEMBERS      = NUM_SUBSCRIBERS - 1;
    localparam int FIRST_INDEX  = 200;
    localparam int GROUPS       = 14;
    localparam int GAP          = 4;
    localparam int BACKLOG      = 3;
    localparam int PERIOD       = 3;
    localparam int JITTER_TICKS = 4;
    localparam int TIMEOUT      = 4 * 6467;   // four of the longest credit steps
    int tokens;
    int first_tokens;
    int late_group;
    int late_copy;
    longint missed_ticks;
    longint seen_ticks;
    longint first_seen_ticks;
    longint refill_cycle;
    longint index;
    longint accepted;
    longint base;
    longint elapsed;
    longint span;
    bit [31:0] value;

    cycle_budget = cycle + 400000;
    if (pass == 0) begin
      set_subscriber(MARKER, 64, 256);
      for (int s = 1; s < NUM_SUBSCRIBERS; s++) begin
        set_subscriber(s, 64, ALL_ONES_RATE);
        set_fanout(s, s, s);
        model.tokens_ample[s] = 1;
      end
      set_group(GROUP, 1, MEMBERS);
      flush_ingress();
      step(4000);
    end

    // sweep start
    missed_ticks = reference_ticks;
    read_table(TABLE_RATE, MARKER, value);
    tokens = token_field(value);
    wait_refill(MARKER, TIMEOUT, tokens, missed_ticks, seen_ticks);
    first_tokens = tokens;
    first_seen_ticks = seen_ticks;
    refill_cycle = cycle;
    step(2 * FIRST_INDEX);

    // groups to the idle scheduler until a burst stops
    late_group = -1;
    late_copy = -1;
    for (int g = 0; g < GROUPS && late_group < 0; g++) begin
      base = model.copies_out;
      index = send(multicast_word(GROUP, handle(), 64, 0));
      wait_taken(index);
      accepted = last_taken_cycle;
      while (model.pending_total != 0 && late_group < 0) begin
        step(1);
        elapsed = cycle - accepted;
        if (elapsed >= LATENCY_TARGET && model.copies_out - base < elapsed - LATENCY_TARGET + 1 &&
            model.copies_out - base < MEMBERS) begin
          late_group = g;
          late_copy = int'(model.copies_out - base);
        end
      end
      if (late_group < 0)
        step(GAP);
    end
    $display("pass %0d: sweep start seen at cycle %0d, group %0d of %0d: copy %0d late at cycle %0d",
             pass, refill_cycle, late_group + 1, GROUPS, late_copy, cycle);
    expect_true(late_group >= 0, $sformatf("pass %0d: %0d groups left as bursts, so the sweep never turned late",
                                           pass, GROUPS));

    // writes, backlog and slow egress until the next refill
    for (int i = 0; i < rate_writes; i++)
      write_config(TABLE_RATE, 1 + i, ALL_ONES_RATE);
    for (int g = 0; g < BACKLOG; g++)
      void'(send(multicast_word(GROUP, handle(), 64, 0)));
    out_ready_period = PERIOD;
    wait_refill(MARKER, TIMEOUT, tokens, missed_ticks, seen_ticks);
    $display("pass %0d: next refill seen at cycle %0d, %0d ticks credited", pass, cycle, tokens - first_tokens);
    out_ready_period = 0;
    drain();

    // two more refills
    missed_ticks = reference_ticks;
    read_table(TABLE_RATE, MARKER, value);
    tokens = token_field(value);
    wait_refill(MARKER, TIMEOUT, tokens, missed_ticks, seen_ticks);
    wait_refill(MARKER, TIMEOUT, tokens, missed_ticks, seen_ticks);
    span = missed_ticks - first_seen_ticks;
    $display("pass %0d: subscriber %0d gained %0d tokens, at least %0d ticks passed between its first and last refill",
             pass, MARKER, tokens - first_tokens, span);

    // Synchronizer sampling and the refill pipeline can move each sweep
    // start by up to two ticks against the bench's count.
    expect_true(tokens - first_tokens >= span - JITTER_TICKS,
                $sformatf("pass %0d: subscriber %0d at one byte per tick gained %0d tokens in at least %0d ticks",
                          pass, MARKER, tokens - first_tokens, span));
  endtask

  // ==========================================================================
  // Test: small group after bursts
  // ==========================================================================

  // Subscribers 1 to 511 have a quantum of one 64-byte copy and the largest
  // rate. Group 1 names them all and group 2 the first eight. From a sweep
  // start, marked by the refill of subscriber 0, five descriptors to group 1
  // follow back to back, and their 2,555 copies leave in bursts that hold
  // off the sweeper. Once every copy has left and 20 idle cycles have
  // passed, one descriptor to group 2 follows, and each of its copies k
  // must leave within 11 + k.
  task automatic test_latency_after_bursts();
    localparam int MARKER  = 0;
    localparam int GROUPS  = 5;
    localparam int IDLE    = 20;
    int tokens;
    int h;
    int late;
    longint missed_ticks;
    longint seen_ticks;
    longint latency;
    longint index;
    bit [31:0] value;
    string late_copies;

    set_subscriber(MARKER, 64, 256);
    for (int s = 1; s < NUM_SUBSCRIBERS; s++) begin
      set_subscriber(s, 64, ALL_ONES_RATE);
      set_fanout(s, s, s);
      model.tokens_ample[s] = 1;
    end
    set_group(1, 1, NUM_SUBSCRIBERS - 1);
    set_group(2, 1, 8);
    flush_ingress();
    step(4000);

    // bursts from a sweep start
    missed_ticks = reference_ticks;
    read_table(TABLE_RATE, MARKER, value);
    tokens = token_field(value);
    wait_refill(MARKER, 4 * SWEEP_CYCLES, tokens, missed_ticks, seen_ticks);
    for (int g = 0; g < GROUPS; g++)
      index = send(multicast_word(1, handle(), 64, 0));
    wait_taken(index);
    while (model.pending_total != 0)
      step(1);
    step(IDLE);

    // eight-member group to the idle scheduler
    h = handle();
    index = send(multicast_word(2, h, 64, 0));
    drain_live();
    late = 0;
    late_copies = "";
    for (int k = 0; k < 8; k++) begin
      latency = model.copy_latency(h, 1 + k);
      $display("copy %0d to subscriber %0d left at edge %0d, bound %0d", k, 1 + k, latency, LATENCY_TARGET + k);
      if (latency < 0 || latency > LATENCY_TARGET + k) begin
        late++;
        late_copies = {late_copies, $sformatf(" copy %0d at edge %0d,", k, latency)};
      end
    end
    expect_true(late == 0, $sformatf("%0d copies of group 2 later than 11 + k:%s", late, late_copies));
    drain();
    model.final_accounting();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    in_valid          = 0;
    in_data           = 0;
    out_ready         = 0;
    out_ready_percent = 100;
    out_ready_period  = 0;
    out_stall         = 0;
    rst_n             = 1;
    ref_rst_n         = 1;
    cycle             = 0;
    ingress_taken     = 0;
    pushed_count      = 0;
    taken_count       = 0;
    last_taken_cycle  = 0;
    walking           = 1;
    release_cycle     = -1;
    first_access_due  = 0;
    first_access_seen = 0;
    ref_access_due    = 0;
    ref_access_cycle  = -1;
    ref_release_cycle = -1;
    recording         = 0;
    finished          = 0;
    next_handle       = 0;
    cycle_budget      = 400000;
    for (int e = 0; e < NUM_FANOUT; e++)
      fanout_subscriber[e] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model       = new();
    random      = new(seed);
    port_random = new(seed + 1000);
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    power_up();
    case (test_name)
      "workload":         test_workload();
      "reset_core":       test_reset_core();
      "reset_ref":        test_reset_ref();
      "random":           test_random();
      "drops":            test_drops();
      "config":           test_config();
      "drr":              test_drr();
      "drr_pairs":        test_drr_pairs();
      "drr_pairs_swept":  test_drr_pairs_swept();
      "append":           test_append();
      "multicast":        test_multicast();
      "multicast_groups": test_multicast_groups();
      "shaping":          test_shaping();
      "bitmap":           test_bitmap();
      "tail_readback":    test_tail_readback();
      "queue_restart":    test_queue_restart();
      "buffer_wrap":      test_buffer_wrap();
      "ingress_node_wait":test_ingress_node_wait();
      "readback_in_visit":test_readback_in_visit();
      "refill_under_load":test_refill_under_load();
      "visit_resume":     test_visit_resume();
      "burst_after_group":test_burst_after_group();
      "drr_single_rate":  test_drr_single_rate();
      "suspended_deficit":test_suspended_deficit();
      "late_sweep_credit":test_late_sweep_credit();
      "latency_after_bursts":test_latency_after_bursts();
      default:            finish_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
