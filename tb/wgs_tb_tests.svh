  // WORKLOAD
  localparam int RECORD_GOAL = 4;   // records a cycle in and out

  int phase_cycles = 3000;
  int phase_fill   = 600;
  int goal_misses  = 0;

  real figure_in [$];
  real figure_out [$];
  real figure_grants [$];

  // Descriptor words rewritten under traffic, alternating all-zero and all-one upper halves.
  task automatic rewrite_words(int count);
    logic [31:0] low;
    logic [31:0] high;
    for (int i = 0; i < count; i++) begin
      int n = active[pick(0, active.size() - 1)];
      low  = random32();
      high = (i % 2 == 0) ? 32'h0000_0000 : 32'hffff_ffff;
      reg_write_word(node_addr(n, NODE_DESC_LO), (i % 2 == 0) ? low & 32'haaaa_aaaa : low | 32'h5555_5555);
      reg_write_word(node_addr(n, NODE_DESC_HI), high);
      reg_check(node_addr(n, NODE_DESC_HI));
      reg_check(node_addr(n, NODE_DESC_LO));
    end
  endtask

  function automatic real rate(int records, int cycles);
    return (cycles > 0) ? real'(records) / real'(cycles) : 0.0;
  endfunction

  task automatic workload_phase(int pass_seed, bit first, int index, int requests, int records);
    int    start;
    int    low_before = ready_low_cycles;
    string window     = (index == 0) ? "random" : "sweep";
    request_mode    = requests;
    record_mode     = records;
    start           = cycle;
    window_start    = start + phase_fill;
    window_end      = start + phase_cycles;
    window_cycles   = 0;
    window_in       = 0;
    window_out      = 0;
    window_grants   = 0;
    if (first && index == 0) $display("FIGURE steady_from_ns %0d", int'($realtime + phase_fill * period_ns));
    fork
      rewrite_words(6);
      wait_cycles(phase_cycles + 1);
    join
    figure_in.push_back(rate(window_in, window_cycles));
    figure_out.push_back(rate(window_out, window_cycles));
    figure_grants.push_back(rate(window_grants, window_cycles));
    $display("phase %0d: %0d cycles, %0d records in, %0d records out, %0d responses, se_ready low in %0d cycles",
             index, window_cycles, window_in, window_out, window_grants, ready_low_cycles - low_before);

    // JUDGE THE WINDOW
    if (window_cycles != phase_cycles - phase_fill)
      fail($sformatf("workload seed %0d, %s window: %0d cycles measured of %0d", pass_seed, window,
                     window_cycles, phase_cycles - phase_fill));
    if (window_in < RECORD_GOAL * window_cycles) begin
      goal_misses++;
      fail($sformatf("workload seed %0d, %s window: %0.6f records in a cycle, below the goal of %0d", pass_seed,
                     window, figure_in[$], RECORD_GOAL));
    end
    if (window_out < RECORD_GOAL * window_cycles) begin
      goal_misses++;
      fail($sformatf("workload seed %0d, %s window: %0.6f records out a cycle, below the goal of %0d", pass_seed,
                     window, figure_out[$], RECORD_GOAL));
    end
  endtask

  // Bring every node to one record short of its launch size before the phases. At four
  // records a cycle the backlog never shrinks, so from an empty block each new high of the
  // records below launch size idles a lane inside the window.
  task automatic fill_to_sizes(int sizes [NODES]);
    int start = cycle;
    int total = 0;
    int sent  = 0;
    request_mode = REQUESTS_OFF;
    record_mode  = RECORDS_RANDOM;
    for (int n = 0; n < NODES; n++) begin
      direct_requests.push_back('{node: n, count: sizes[n] - 1, unused: 0, early: 0});
      total += sizes[n] - 1;
    end
    while (sent < total) begin
      @(stepped);
      sent += handshakes_now;
      if (cycle - start > 2000) begin
        fail($sformatf("workload: %0d of %0d records below the launch sizes sent", sent, total));
        return;
      end
    end
  endtask

  task automatic workload_pass(int pass_seed, bit first);
    int sizes [NODES];
    int misses_before = goal_misses;
    int windows       = figure_out.size();
    credits(32, 16, 1, 1);
    start_up();
    for (int n = 0; n < NODES; n++) begin
      sizes[n] = pick(4, 16);
      config_node(n, n, 1, sizes[n], 200, 0);
      active.push_back(n);
    end
    request_permille  = 1000;
    request_count_min = 4;
    request_count_max = 8;
    record_permille   = 1000;

    fill_to_sizes(sizes);
    workload_phase(pass_seed, first, 0, REQUESTS_RANDOM, RECORDS_RANDOM);
    workload_phase(pass_seed, first, 1, REQUESTS_SWEEP, RECORDS_SWEEP);
    if (first) $display("FIGURE steady_to_ns %0d", int'($realtime));

    request_mode = REQUESTS_OFF;
    wait_drained(4000, "workload");
    record_mode = RECORDS_OFF;

    check_globals();
    check_ledgers('{0, 13, 31, NODES - 1});
    $display("SUMMARY workload seed %0d: records in a cycle %0.6f (random) and %0.6f (sweep), out %0.6f and %0.6f, %s",
             pass_seed, figure_in[windows], figure_in[windows + 1], figure_out[windows], figure_out[windows + 1],
             (goal_misses == misses_before) ? $sformatf("goal of %0d met", RECORD_GOAL)
                                             : $sformatf("below the goal of %0d", RECORD_GOAL));
  endtask

  function automatic bit parse_seeds(string text, ref int seeds [$]);
    int value  = 0;
    int digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits++;
      end else if (digits > 0 && (i == text.len() || text[i] == ",")) begin
        seeds.push_back(value);
        value  = 0;
        digits = 0;
      end else begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic test_workload();
    int    seeds [$];
    string text;
    bit    started;
    if ($value$plusargs("phase=%d", phase_cycles)) phase_fill = phase_cycles / 5;
    if (!$value$plusargs("workload_seeds=%s", text)) text = $sformatf("%0d", seed);
    if (!parse_seeds(text, seeds)) begin
      fail($sformatf("workload_seeds %s is not a list of seeds", text));
      return;
    end
    if (seeds[0] != seed) begin
      fail($sformatf("workload_seeds %s does not begin with the run's seed %0d", text, seed));
      return;
    end

    foreach (seeds[i]) begin
      if (i > 0) begin
        restart_run("workload", seeds[i], started);
        if (!started) break;
      end
      workload_pass(seeds[i], i == 0);
    end

    $display("FIGURE records_in_per_cycle %0.6f", figure_in.min()[0]);
    $display("FIGURE records_out_per_cycle %0.6f", figure_out.min()[0]);
    $display("FIGURE grants_per_cycle %0.6f", figure_grants.min()[0]);
  endtask

  // RANDOM TRAFFIC WITH CREDIT STARVATION
  task automatic random_pass();
    int base = 0;
    int rows;
    int size;
    int timeout;
    int capacity_min = 4096;
    logic [31:0] data;

    credits(pick(16, 32), pick(1, 16), 1, pick(2, 12));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stall_one_permille[channel]  = 80;
      stall_long_permille[channel] = 3;
    end
    start_up();

    pick_active(pick(12, 20));
    foreach (active[i]) begin
      rows = pick(1, 3);
      if (base + rows > REGION_ROWS) rows = 1;
      case (pick(0, 3))
        0:       size = 1;
        1:       size = pick(2, 8);
        2:       size = pick(9, 32);
        default: size = pick(33, 64);
      endcase
      timeout = chance(200) ? 0 : pick(1, 300);
      config_node(active[i], base, rows, size, timeout, chance(500));
      capacity_min = (ROW_RECORDS * rows < capacity_min) ? ROW_RECORDS * rows : capacity_min;
      base += rows;
    end

    request_permille         = 500;
    request_count_min        = 1;
    request_count_max        = (capacity_min < 24) ? capacity_min : 24;
    request_unused_permille  = 250;
    request_early_permille   = 300;
    request_invalid_permille = 30;
    record_permille          = 700;
    record_pair_permille     = 200;
    request_mode             = REQUESTS_RANDOM;
    record_mode              = RECORDS_RANDOM;

    fork
      begin
        for (int i = 0; i < 30; i++) begin
          int n = active[pick(0, active.size() - 1)];
          reg_read_word(node_addr(n, pick(0, 7)), data);
          reg_read_word(REG_BATCHES, data);
        end
      end
      wait_cycles(2500);
    join

    fork
      begin
        for (int i = 0; i < 2; i++) begin
          int n = active[pick(0, active.size() - 1)];
          set_ctrl(n, 1, pick(1, 64), pick(1, 200));
        end
        rewrite_words(4);
      end
      wait_cycles(2500);
    join

    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stall_long_permille[channel] = 0;
      stall_until[channel]         = 0;
    end
    foreach (active[i]) begin
      if (model.node[active[i]].timeout == 0) set_ctrl(active[i], 1, model.node[active[i]].size, 1);
    end
    wait_drained(6000, "random");
    record_mode = RECORDS_OFF;
    for (int channel = 0; channel < CHANNELS; channel++) stall_one_permille[channel] = 0;
    wait_cycles(40);
    check_globals();
    check_ledgers(active);
  endtask

  task automatic test_random();
    int    seeds [$];
    string text;
    bit    started;
    if (!$value$plusargs("random_seeds=%s", text)) text = $sformatf("%0d", seed);
    if (!parse_seeds(text, seeds) || seeds[0] != seed) begin
      fail($sformatf("random_seeds %s is not a list of seeds that begins with the run's seed %0d", text, seed));
      return;
    end
    foreach (seeds[i]) begin
      if (i > 0) begin
        restart_run("random", seeds[i], started);
        if (!started) break;
      end
      random_pass();
    end
  endtask

  // GRANT LATENCY AND ARRIVAL VISIBILITY
  task automatic test_latency();
    int ledger = 5;
    int timed = 4;

    credits(32, 16, 1, 1);
    start_up();
    for (int n = 0; n < 4; n++) config_node(n, n, 1, 1, 0, 1);
    config_node(timed, 4, 1, 64, 40, 1);
    config_node(ledger, 5, 2, 8, 0, 0);
    config_node(6, 7, 1, 4, 20, 0);
    active = '{0, 1, 2, 3, 4, 5, 6};

    // back-to-back requests judged in turn
    for (int i = 0; i < 4; i++) direct_requests.push_back('{node: ledger, count: 20, unused: 0, early: 0});
    direct_requests.push_back('{node: ledger, count: 4, unused: 0, early: 0});
    direct_requests.push_back('{node: ledger, count: 1, unused: 0, early: 0});
    direct_requests.push_back('{node: 50, count: 1, unused: 0, early: 0});
    direct_requests.push_back('{node: 7, count: 1, unused: 0, early: 0});
    direct_requests.push_back('{node: 0, count: 0, unused: 0, early: 0});
    wait_responses();

    // completion seen one cycle later
    abandon_reservations();
    while (completions.size() > 0) @(stepped);
    wait_cycles(8);
    reserve(ledger, 64);
    direct_completions.push_back('{node: ledger, count: 5});
    direct_requests.push_back('{node: ledger, count: 5, unused: 0, early: 0});
    direct_requests.push_back('{node: ledger, count: 5, unused: 0, early: 0});
    wait_responses();
    direct_completions.push_back('{node: ledger, count: 200});
    direct_requests.push_back('{node: ledger, count: 64, unused: 0, early: 0});
    direct_requests.push_back('{node: ledger, count: 64, unused: 0, early: 0});
    wait_responses();
    producer_reset();

    // random requests and responses
    request_mode             = REQUESTS_RANDOM;
    request_count_min        = 1;
    request_count_max        = 40;
    request_invalid_permille = 150;
    request_permille         = 800;
    wait_cycles(300);
    request_mode = REQUESTS_OFF;
    wait_responses();
    abandon_reservations();
    while (completions.size() > 0) @(stepped);
    wait_cycles(10);

    // uncontended records of launch-size-1 nodes
    for (int n = 0; n < 4; n++) begin
      model.node[n].descriptor_limit = 12;
      model.node[n].record_limit     = 16;
      reserve(n, 8);
    end
    for (int i = 0; i < 32; i++) begin
      send_one(i % 4, (i / 4) % 4, KIND_GOOD);
      wait_records_sent();
      wait_cycles(30);
    end

    // launch by timeout
    model.node[timed].descriptor_limit = 40 + 12;
    model.node[timed].record_limit     = 40 + 16;
    reserve(timed, 4);
    for (int i = 0; i < 4; i++) begin
      send_one(timed, i, KIND_GOOD);
      wait_records_sent();
      wait_cycles(70);
    end
    for (int n = 0; n < 5; n++) begin
      model.node[n].descriptor_limit = 0;
      model.node[n].record_limit     = 0;
    end

    wait_drained(2000, "latency");
    check_globals();
    check_ledgers('{0, 1, 2, 3, 4});
  endtask

  // ERRORS AND IGNORED WRITES
  task automatic test_errors();
    int plain = 8;
    int neighbour = 9;
    int disabled = 10;
    int full = 11;
    int second = 12;
    int clipped = 13;
    logic [31:0] data;

    credits(32, 16, 1, 1);
    start_up();
    config_node(plain, 0, 1, 1, 0, 0);
    config_node(neighbour, 1, 1, 1, 0, 0);
    reg_write_word(node_addr(disabled, NODE_REGION), region_word(2, 1));
    config_node(full, 3, 1, 64, 0, 0);
    config_node(second, 4, 1, 64, 0, 0);
    config_node(clipped, 5, 2, 4, 30, 0);
    model.node[full].reads_blocked = 1;
    model.node[second].reads_blocked = 1;

    // parity errors
    reserve(plain, 1);
    send_one(plain, 0, KIND_PARITY);
    send_one(plain, 1, KIND_PARITY_NODE);
    send_one(plain, 2, KIND_PARITY_FIELD);
    send_one(neighbour, 3, KIND_PARITY_NODE);
    send_one(plain, 0, KIND_GOOD);
    wait_records_sent();
    wait_cycles(40);
    reg_check(REG_STATUS);
    reg_check(REG_PARITY_DROPS);
    reg_check(REG_INVALID_DROPS);

    // invalid nodes
    send_one(48, 0, KIND_GOOD);
    send_one(63, 1, KIND_GOOD);
    send_one(disabled, 2, KIND_GOOD);
    send_one(50, 3, KIND_PARITY);
    wait_records_sent();
    wait_cycles(40);
    reg_check(REG_STATUS);
    reg_check(REG_PARITY_DROPS);
    reg_check(REG_INVALID_DROPS);
    reg_check_driven(REG_STATUS, 32'hffff_ffff);
    reg_check_driven(REG_STATUS, 32'hffff_ffff);
    reg_write_word(REG_STATUS, 32'h0000_0001);
    reg_check(REG_STATUS);
    reg_write_word(REG_STATUS, 32'hffff_fffc);
    reg_check(REG_STATUS);
    reg_write_word(REG_STATUS, 32'h0000_0002);
    reg_check(REG_STATUS);

    // refused requests, ignored completions
    direct_requests.push_back('{node: 48, count: 1, unused: 0, early: 0});
    direct_requests.push_back('{node: 63, count: 1, unused: 0, early: 0});
    direct_requests.push_back('{node: disabled, count: 1, unused: 0, early: 0});
    direct_requests.push_back('{node: plain, count: 0, unused: 0, early: 0});
    direct_requests.push_back('{node: plain, count: 255, unused: 0, early: 0});
    wait_responses();
    direct_completions.push_back('{node: disabled, count: 5});
    direct_completions.push_back('{node: 55, count: 5});
    wait_cycles(10);

    // record without reservation
    reserve(plain, 2);
    for (int i = 0; i < 3; i++) send_one(plain, i, KIND_GOOD);
    wait_records_sent();
    wait_cycles(60);
    check_ledgers('{plain});

    // completion above the reserved count
    reserve(clipped, 10);
    for (int i = 0; i < 4; i++) send_one(clipped, i, KIND_GOOD);
    wait_records_sent();
    producer_reset();
    direct_completions.push_back('{node: clipped, count: 20});
    wait_cycles(100);
    check_ledgers('{clipped});

    // ignored control and region writes
    set_ctrl(disabled, 1, 0, 0);
    set_ctrl(disabled, 1, 65, 0);
    set_ctrl(disabled, 1, 127, 5);
    reg_read_word(node_addr(disabled, NODE_CTRL), data);
    send_one(disabled, 0, KIND_GOOD);
    reg_write_word(node_addr(plain, NODE_REGION), region_word(20, 2));
    reg_read_word(node_addr(plain, NODE_REGION), data);
    reg_write_word(node_addr(disabled, NODE_REGION), region_word(60, 5));
    reg_write_word(node_addr(disabled, NODE_REGION), region_word(10, 0));
    reg_write_word(node_addr(disabled, NODE_REGION), region_word(0, 100));
    reg_read_word(node_addr(disabled, NODE_REGION), data);
    direct_requests.push_back('{node: disabled, count: 1, unused: 0, early: 0});
    wait_responses();

    // full region beside live traffic
    active            = '{neighbour, clipped};
    request_mode      = REQUESTS_RANDOM;
    request_count_min = 1;
    request_count_max = 6;
    request_permille  = 300;
    record_mode       = RECORDS_RANDOM;
    record_permille   = 300;
    reserve(full, 32);
    reserve(full, 1);
    for (int i = 0; i < 32; i++) send_one(full, i % 4, KIND_GOOD);
    wait_records_sent();
    wait_cycles(20);
    reg_check(REG_OVERFLOW);
    send_one(full, 0, KIND_GOOD);
    send_one(full, 1, KIND_GOOD);
    wait_records_sent();
    reserve(second, 32);
    for (int i = 0; i < 33; i++) send_one(second, i % 4, KIND_GOOD);
    wait_records_sent();
    wait_cycles(40);
    reg_check(REG_OVERFLOW);
    reg_write_word(REG_OVERFLOW, 32'h0000_0000);
    reg_check(REG_OVERFLOW);
    reg_write_word(REG_OVERFLOW, 32'h0000_0001);
    reg_check(REG_OVERFLOW);

    // drain and reuse overflowed nodes
    set_ctrl(full, 0, 64, 1);
    set_ctrl(second, 0, 64, 1);
    wait_cycles(400);
    reg_read_plain(node_addr(full, NODE_COMMITTED), data);
    $display("node %0d after overflow and drain: NODE_COMMITTED %0d", full, data);
    reg_read_plain(node_addr(full, NODE_UNBATCHED), data);
    $display("node %0d after overflow and drain: NODE_UNBATCHED %0d", full, data);
    model.node[full].reads_blocked = 0;
    model.node[second].reads_blocked = 0;
    set_ctrl(full, 1, 4, 20);
    set_ctrl(second, 1, 4, 20);
    active = '{neighbour, clipped, full};
    wait_cycles(600);

    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    wait_drained(3000, "errors");
    record_mode = RECORDS_OFF;
    wait_cycles(20);
    check_globals();
    check_ledgers('{plain, neighbour, clipped, full});
    errors_full_sweep();
    errors_saturation();
  endtask

  // FULL REGION OF EVERY NODE IN EVERY BANK
  localparam int SWEEP_TIMEOUT = 40;

  function automatic int records_to_bank(int n, int bank);
    return ((bank - n - model.node[n].accepted) % LANES + LANES) % LANES;
  endfunction

  // Half the nodes overflow in one bank while the other half carry checked traffic, then the roles swap. The
  // records ahead of each fill steer the overflow to the chosen bank, and a re-enable restores the overflowed nodes.
  task automatic errors_full_sweep();
    logic [31:0] data;

    main_reset_pulse(4);
    wait_out_of_reset(40);
    agent_gap_max = 0;
    for (int n = 0; n < NODES; n++) reg_write_word(node_addr(n, NODE_REGION), region_word(n, 1));
    for (int n = 0; n < NODES; n++) set_ctrl(n, 1, MAX_SIZE, SWEEP_TIMEOUT);
    record_permille = 1000;

    for (int round = 0; round < 2 * LANES; round++) begin
      int group = round % 2;
      int bank  = round / 2;
      int flagged [$];
      int bulk [$];
      int filled [$];
      int bystanders [$];

      for (int n = 0; n < NODES; n++) begin
        if (n % 2 != group) bystanders.push_back(n);
        else if ((n / 2) % LANES == bank) flagged.push_back(n);
        else bulk.push_back(n);
      end
      filled = {flagged, bulk};

      // steering records and bystander traffic
      foreach (filled[i]) send_burst(filled[i], records_to_bank(filled[i], bank));
      foreach (bystanders[i])
        direct_requests.push_back('{node: bystanders[i], count: ROW_RECORDS, unused: 0, early: 0});
      active      = bystanders;
      record_mode = RECORDS_RANDOM;
      wait_responses();
      while (!producer_idle()) @(stepped);
      wait_drained(2000, "full sweep");
      foreach (filled[i]) model.node[filled[i]].reads_blocked = 1;
      foreach (bystanders[i])
        direct_requests.push_back('{node: bystanders[i], count: ROW_RECORDS, unused: 0, early: 0});

      // flagged overflows one at a time
      reg_write_word(REG_OVERFLOW, 32'h0000_0001);
      foreach (flagged[i]) begin
        send_burst(flagged[i], ROW_RECORDS + 1);
        wait_records_sent();
        wait_cycles(QUIET + 8);
        reg_check_driven(REG_OVERFLOW, 32'hffff_ffff);
        if (i == 0) reg_check_driven(REG_OVERFLOW, 32'hffff_ffff);
        reg_write_word(REG_OVERFLOW, 32'h0000_0001);
      end

      // the rest in one pass
      foreach (bulk[i]) send_burst(bulk[i], ROW_RECORDS + 1);
      wait_records_sent();
      wait_cycles(QUIET + 8);
      reg_check(REG_OVERFLOW);
      reg_write_word(REG_OVERFLOW, 32'h0000_0001);
      while (!producer_idle()) @(stepped);
      wait_drained(2000, "full sweep");

      // drain and re-enable
      if (round == 2 * LANES - 1) break;
      foreach (filled[i]) set_ctrl(filled[i], 0, MAX_SIZE, SWEEP_TIMEOUT);
      wait_cycles(100);
      foreach (filled[i]) begin
        model.node[filled[i]].reads_blocked = 0;
        set_ctrl(filled[i], 1, MAX_SIZE, SWEEP_TIMEOUT);
      end
    end

    record_mode   = RECORDS_OFF;
    agent_gap_max = 2;
    wait_cycles(200);
    reg_check(REG_STATUS);
    reg_check(REG_OVERFLOW);
    reg_read_plain(REG_BATCHES, data);
    if (data != 0) fail($sformatf("BATCHES read %0d after the full sweep drained", data));
    check_ledgers('{0, 2, 24, NODES - 2});
  endtask

  // DROP COUNTERS AT THEIR LIMIT
  task automatic send_drops(int kind, int count);
    group_t group;
    while (count > 0) begin
      group.mask = '0;
      for (int p = 0; p < 4; p++) begin
        group.node[p] = (kind == KIND_GOOD) ? pick(NODES, 63) : pick(0, NODES - 1);
        group.kind[p] = kind;
        group.mask[p] = p < count;
      end
      direct_records.push_back(group);
      count -= 4;
    end
    wait_records_sent();
    wait_cycles(QUIET + 8);
  endtask

  // Each counter is read three short of its limit, at its limit and after one more group of drops.
  task automatic errors_saturation();
    max_cycles = cycle + 2 * (DROP_LIMIT / 4) + 20000;
    send_drops(KIND_PARITY, DROP_LIMIT - 3 - model.parity_drops);
    reg_check(REG_PARITY_DROPS);
    send_drops(KIND_PARITY_FIELD, 3);
    reg_check(REG_PARITY_DROPS);
    send_drops(KIND_PARITY_NODE, 4);
    reg_check(REG_PARITY_DROPS);
    reg_check(REG_INVALID_DROPS);

    send_drops(KIND_GOOD, DROP_LIMIT - 3 - model.invalid_drops);
    reg_check(REG_INVALID_DROPS);
    send_drops(KIND_GOOD, 3);
    reg_check(REG_INVALID_DROPS);
    send_drops(KIND_GOOD, 4);
    send_drops(KIND_PARITY, 2);
    reg_check(REG_STATUS);
    reg_check(REG_PARITY_DROPS);
    reg_check(REG_INVALID_DROPS);
    reg_check(REG_OVERFLOW);
  endtask

  // MAIN RESET
  task automatic reset_traffic_on();
    request_mode      = REQUESTS_RANDOM;
    request_permille  = 1000;
    request_count_min = 1;
    request_count_max = 8;
    record_mode       = RECORDS_RANDOM;
    record_permille   = 1000;
  endtask

  task automatic configure_reset_nodes();
    for (int n = 0; n < 12; n++) config_node(n, 2 * n, 2, pick(1, 8), 50, 0);
  endtask

  task automatic test_reset();
    reg_access access;

    credits(32, 16, 1, 3);
    start_up();
    for (int n = 0; n < 12; n++) config_node(n, 2 * n, 2, pick(1, 8), 50, 1);
    active = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    reg_write_word(REG_SCRATCH, 32'h1234_abcd);
    reset_traffic_on();
    wait_cycles(500);

    // reset in mid-traffic
    access        = new(0, REG_STATUS, '0);
    access.judged = 0;
    reg_queue.push_back(access);
    wait_cycles(pick(2, 40));
    record_unreserved = 1;
    for (int channel = 0; channel < 4; channel++) credit_slots[channel] = 16;
    main_reset_pulse(pick(4, 30));
    wait_out_of_reset(40);
    for (int channel = 0; channel < 4; channel++) credit_keep[channel] = 1;
    wait_access(access);
    wait_cycles(100);
    traffic_off();
    record_unreserved = 0;
    wait_cycles(40);
    check_globals();
    for (int n = 0; n < 12; n += 5) begin
      reg_check(node_addr(n, NODE_CTRL));
      reg_check(node_addr(n, NODE_REGION));
      reg_check(node_addr(n, NODE_DESC_LO));
      reg_check(node_addr(n, NODE_DESC_HI));
    end
    check_ledgers('{0, 5, 11});
    reg_check(REG_SCRATCH);

    // only initial credits count
    configure_reset_nodes();
    for (int n = 0; n < 4; n++) reserve(n, 20);
    for (int i = 0; i < 80; i++) send_one(i % 4, i % 4, KIND_GOOD);
    wait_records_sent();
    wait_cycles(200);
    if (model.delivered_total == 0) fail("no records delivered after the reset");
    for (int channel = 0; channel < 4; channel++) release_kept(channel, 20);
    for (int channel = 0; channel < 4; channel++) credit_slots[channel] = 32;
    wait_drained(2000, "after the first reset");

    // reset with queued records
    for (int n = 0; n < 4; n++) begin
      set_ctrl(n, 0, 64, 0);
      set_ctrl(n, 1, 64, 0);
      reserve(n, 20);
    end
    for (int i = 0; i < 60; i++) send_one(i % 4, (i / 4) % 4, KIND_GOOD);
    wait_records_sent();
    wait_cycles(30);

    // register read during reset
    producer_reset();
    reset_request = 40;
    while (!main_in_reset) @(stepped);
    access        = new(0, REG_PARITY_DROPS, '0);
    access.judged = 0;
    reg_queue.push_back(access);
    wait_out_of_reset(80);
    wait_access(access);
    if (access.start >= left_reset)
      $display("the PARITY_DROPS read started in cycle %0d, after the reset", access.start);
    else if (access.ack < left_reset)
      fail($sformatf("PARITY_DROPS read made in reset in cycle %0d answered in cycle %0d, before the block left reset in cycle %0d",
                     access.start, access.ack, left_reset));

    // register write made in reset, performed after it
    reset_request = 40;
    while (!main_in_reset) @(stepped);
    wait_cycles(2);
    access = new(1, node_addr(30, NODE_REGION), region_word(8, 3));
    reg_queue.push_back(access);
    wait_out_of_reset(80);
    wait_access(access);
    reg_check(node_addr(30, NODE_REGION));

    for (int n = 0; n < 4; n++) config_node(n, 2 * n, 2, 4, 0, 0);
    for (int n = 0; n < 4; n++) reserve(n, 8);
    for (int i = 0; i < 32; i++) send_one(i % 4, i % 4, KIND_GOOD);
    wait_drained(1000, "first batches after reset");

    // resets during read-out
    configure_reset_nodes();
    for (int i = 0; i < 3; i++) begin
      reset_traffic_on();
      wait_cycles(pick(100, 300));
      main_reset_pulse(pick(4, 12));
      wait_out_of_reset(40);
      traffic_off();
      configure_reset_nodes();
    end

    reset_traffic_on();
    wait_cycles(300);
    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    wait_drained(2000, "reset");
    record_mode = RECORDS_OFF;
    check_globals();
    check_ledgers('{0, 1, 6, 11});
  endtask

  // REGISTER RESET
  task automatic interrupted_access(bit write, logic [11:0] addr, logic [31:0] data, int after, int hold,
                                    logic [11:0] next_addr);
    reg_access first;
    reg_access next;
    first             = new(write, addr, data);
    first.reset_after = after;
    first.reset_hold  = hold;
    next              = new(0, next_addr, '0);
    reg_queue.push_back(first);
    reg_queue.push_back(next);
    wait_access(next);
    $display("%s of %03h (%08h) %s after %0d cycles, reset held %0d; next access to %03h read %08h in cycle %0d",
             write ? "write" : "read", addr, data, first.interrupted ? "interrupted" : "finished", after, hold,
             next_addr, next.rdata, next.ack);
  endtask

  task automatic test_regreset();
    int          spare = NODES - 8;
    logic [31:0] data;

    credits(32, 16, 1, 4);
    start_up();
    for (int n = 0; n < 8; n++) config_node(n, 4 * n, 4, pick(1, 16), 60, 1);
    active            = '{0, 1, 2, 3, 4, 5, 6, 7};
    request_mode      = REQUESTS_RANDOM;
    request_permille  = 300;
    request_count_min = 1;
    request_count_max = 12;
    record_mode       = RECORDS_RANDOM;
    record_permille   = 400;
    agent_gap_max     = 0;

    // register reset alone
    reg_write_word(REG_SCRATCH, 32'hcafe_f00d);
    reg_check(REG_SCRATCH);
    begin
      reg_access pulse = new(0, 0, 0);
      reg_access next  = new(0, REG_SCRATCH, '0);
      pulse.reset_only = 1;
      pulse.reset_hold = 4;
      reg_queue.push_back(pulse);
      reg_queue.push_back(next);
      wait_access(next);
    end
    reg_check(REG_ID);
    reg_check(node_addr(3, NODE_CTRL));

    // interrupted accesses
    for (int i = 0; i < 12; i++) begin
      logic [31:0] word = random32();
      int after = pick(0, 7);
      int hold  = pick(4, 8);
      case (i % 4)
        0: begin
          reg_write_word(node_addr(spare, NODE_DESC_LO), random32());
          interrupted_access(1, node_addr(spare, NODE_DESC_HI), word, after, hold, node_addr(spare, NODE_DESC_HI));
          reg_write_word(node_addr(spare, NODE_DESC_HI), ~word);
          reg_check(node_addr(spare, NODE_DESC_HI));
        end
        1: begin
          interrupted_access(0, node_addr(i % 8, NODE_CTRL), 0, after, hold, REG_ID);
          reg_check(node_addr(spare + 1, NODE_REGION));
        end
        2: begin
          interrupted_access(1, node_addr(spare + 1, NODE_REGION), region_word(pick(0, 40), pick(1, 20)), after, hold,
                             node_addr(spare + 1, NODE_REGION));
          reg_write_word(node_addr(spare + 1, NODE_REGION), region_word(pick(0, 40), pick(1, 20)));
          reg_check(node_addr(spare + 1, NODE_REGION));
        end
        default: begin
          interrupted_access(0, REG_BATCHES, 0, after, hold, REG_SCRATCH);
          reg_write_word(REG_SCRATCH, word);
          reg_check(REG_SCRATCH);
        end
      endcase
      reg_check(REG_ID);
    end

    // interrupted STATUS clear
    traffic_off();
    wait_cycles(200);
    send_one(0, 0, KIND_PARITY);
    wait_records_sent();
    wait_cycles(40);
    reg_check(REG_STATUS);
    interrupted_access(1, REG_STATUS, 32'h0000_0001, 2, 5, REG_ID);
    wait_reg_cycles(20);
    reg_check(REG_STATUS);
    send_one(0, 1, KIND_PARITY);
    wait_records_sent();
    wait_reg_cycles(40);
    reg_check(REG_STATUS);
    reg_check(REG_PARITY_DROPS);

    record_mode = RECORDS_RANDOM;
    request_mode = REQUESTS_RANDOM;
    wait_cycles(300);
    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    foreach (active[i]) set_ctrl(active[i], 1, model.node[active[i]].size, 1);
    wait_drained(2000, "regreset");
    record_mode = RECORDS_OFF;
    check_globals();
    check_ledgers('{0, 3, 7});
    regreset_slow_clock(spare);
  endtask

  // With clk near reg_clk, the acknowledge of one access is still up when the next request is taken, so the request
  // waits in the register port before it crosses. A register reset then meets a request that has not crossed yet.
  task automatic regreset_slow_clock(int spare);
    real normal_period = period_ns;

    period_ns     = 9.3;
    agent_gap_max = 0;
    wait_cycles(4);

    // back-to-back accesses
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word = random32();
      reg_write_word(node_addr(spare, NODE_DESC_LO), random32());
      reg_write_word(node_addr(spare, NODE_DESC_HI), word);
      reg_check(node_addr(spare, NODE_DESC_LO));
      reg_check(node_addr(spare, NODE_DESC_HI));
      reg_write_word(REG_SCRATCH, ~word);
      reg_check(REG_BATCHES);
      reg_check(REG_SCRATCH);
      reg_check(node_addr(i, NODE_CTRL));
    end

    // register reset while a request waits
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word = random32();
      reg_write_word(node_addr(spare, NODE_DESC_HI), word);
      reg_check(node_addr(spare, NODE_DESC_HI));
      case (i % 4)
        0: interrupted_access(1, node_addr(spare, NODE_DESC_HI), ~word, i / 4, 4, node_addr(spare, NODE_DESC_HI));
        1: interrupted_access(0, REG_OVERFLOW, 0, i / 4, 4, REG_STATUS);
        2: interrupted_access(1, node_addr(spare + 1, NODE_REGION), region_word(pick(0, 40), pick(1, 20)), i / 4, 4,
                              node_addr(spare + 1, NODE_REGION));
        default: interrupted_access(0, node_addr(i, NODE_FREE), 0, i / 4, 4, REG_SCRATCH);
      endcase
    end

    agent_gap_max = 2;
    period_ns     = normal_period;
    wait_cycles(20);
    check_globals();
  endtask

  // REGISTER MAP AND ORDER OF WRITES
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] word;
    int          hold_node;
    int          dropped_before;
    int          start;
    int          low;
    int          high;
    reg_access       access;
    int unmapped [12] = '{12'h002, 12'h00f, 12'h013, 12'h01f, 12'h024, 12'h0ff, 12'h300, 12'h7ff, 12'hfff, 12'h0a5,
                          12'h555, 12'h018};

    credits(32, 16, 1, 1);
    start_up();

    // reset values
    reg_check(REG_ID);
    reg_check(REG_SCRATCH);
    reg_check(REG_GUARD);
    reg_check(REG_COMMIT_CHECK);
    check_globals();
    for (int n = 0; n < NODES; n++) begin
      reg_check(node_addr(n, NODE_CTRL));
      reg_check(node_addr(n, NODE_REGION));
    end
    for (int i = 0; i < 4; i++) begin
      int n = pick(0, NODES - 1);
      for (int o = NODE_FREE; o <= NODE_UNBATCHED; o++) reg_check(node_addr(n, o));
    end
    foreach (unmapped[i]) reg_check(12'(unmapped[i]));
    for (int n = NODES; n < 64; n += 5) begin
      for (int o = 0; o < 8; o++) reg_check(node_addr(n, o));
    end

    // read-write, read-only and unmapped
    for (int i = 0; i < 3; i++) begin
      reg_write_word(REG_SCRATCH, random32());
      reg_check(REG_SCRATCH);
    end
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_GUARD, 32'hffff_ffff);
    reg_write_word(REG_COMMIT_CHECK, 32'hffff_ffff);
    reg_write_word(REG_BATCHES, 32'hffff_ffff);
    reg_write_word(REG_PARITY_DROPS, 32'h1234);
    reg_write_word(REG_INVALID_DROPS, 32'h1234);
    foreach (unmapped[i]) reg_write_word(12'(unmapped[i]), random32());
    reg_check(REG_ID);
    reg_check(REG_GUARD);
    reg_check(REG_COMMIT_CHECK);
    check_globals();
    foreach (unmapped[i]) reg_check(12'(unmapped[i]));

    // node registers above NODES
    reg_write_word(node_addr(30, NODE_DESC_LO), 32'h1111_2222);
    for (int o = 0; o < 8; o++) reg_write_word(node_addr(50, o), 32'hffff_ffff);
    reg_write_word(node_addr(63, NODE_CTRL), ctrl_word(1, 4, 5));
    reg_write_word(node_addr(30, NODE_DESC_HI), 32'h3333_4444);
    for (int o = 0; o < 8; o++) reg_check(node_addr(50, o));
    reg_check(node_addr(63, NODE_CTRL));
    reg_check(node_addr(30, NODE_DESC_LO));
    reg_check(node_addr(30, NODE_DESC_HI));

    // control and region fields
    for (int i = 0; i < 6; i++) begin
      int n = pick(0, NODES - 1);
      word    = random32();
      word[0] = 1'b0;
      word[14:8]  = 7'(pick(1, 64));
      reg_write_word(node_addr(n, NODE_CTRL), word);
      reg_check(node_addr(n, NODE_CTRL));
      word    = random32();
      word[0] = 1'b1;
      word[14:8]  = 7'(pick(65, 127));
      reg_write_word(node_addr(n, NODE_CTRL), word);
      word[14:8]  = 7'd0;
      reg_write_word(node_addr(n, NODE_CTRL), word);
      reg_check(node_addr(n, NODE_CTRL));
      word        = random32();
      word[14:8]  = 7'(pick(1, 24));
      word[5:0]   = 6'(pick(0, 40));
      reg_write_word(node_addr(n, NODE_REGION), word);
      reg_check(node_addr(n, NODE_REGION));
      reg_write_word(node_addr(n, NODE_REGION), region_word(pick(40, 63), pick(25, 64)));
      reg_write_word(node_addr(n, NODE_REGION), region_word(pick(0, 63), 0));
      reg_check(node_addr(n, NODE_REGION));
      reg_write_word(node_addr(n, NODE_CTRL), ctrl_word(0, 1, 0));
    end

    // shared descriptor staging
    reg_write_word(node_addr(3, NODE_DESC_LO), 32'haaaa_0003);
    reg_write_word(node_addr(7, NODE_DESC_HI), 32'hbbbb_0007);
    reg_check(node_addr(7, NODE_DESC_LO));
    reg_check(node_addr(7, NODE_DESC_HI));
    reg_write_word(node_addr(9, NODE_DESC_LO), 32'hcccc_0009);
    reg_check(node_addr(7, NODE_DESC_LO));
    reg_write_word(node_addr(11, NODE_DESC_HI), 32'hdddd_0011);
    reg_check(node_addr(11, NODE_DESC_LO));
    reg_check(node_addr(11, NODE_DESC_HI));
    config_node(7, 0, 1, 1, 0, 0);
    config_node(11, 1, 1, 1, 0, 0);
    reserve(7, 2);
    reserve(11, 2);
    send_group(7, 11, 7, 11);
    wait_records_sent();
    wait_cycles(40);

    // W1C of STATUS, read-only counters
    send_one(7, 0, KIND_PARITY);
    send_one(49, 1, KIND_GOOD);
    wait_records_sent();
    wait_cycles(40);
    reg_check(REG_STATUS);
    reg_write_word(REG_STATUS, 32'h0);
    reg_check(REG_STATUS);
    reg_write_word(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);
    reg_write_word(REG_STATUS, 32'hffff_fffc);
    reg_check(REG_STATUS);
    reg_write_word(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    reg_write_word(REG_OVERFLOW, 32'h1);
    check_globals();

    // enable, counts, disable and reuse
    config_node(20, 10, 2, 64, 0, 0);
    reg_check(node_addr(20, NODE_FREE));
    reserve(20, 10);
    for (int i = 0; i < 3; i++) send_one(20, i, KIND_GOOD);
    wait_records_sent();
    wait_cycles(30);
    check_ledgers('{20});
    reg_write_word(node_addr(20, NODE_FREE), 32'h0);
    reg_write_word(node_addr(20, NODE_COMMITTED), 32'h0);
    set_ctrl(20, 1, 64, 0);
    check_ledgers('{20});
    set_ctrl(20, 0, 64, 0);
    check_ledgers('{20});
    send_one(20, 0, KIND_GOOD);
    direct_requests.push_back('{node: 20, count: 1, unused: 0, early: 0});
    direct_completions.push_back('{node: 20, count: 7});
    wait_responses();
    wait_cycles(30);
    check_ledgers('{20});
    set_ctrl(20, 0, 64, 1);
    wait_cycles(100);
    check_ledgers('{20});
    set_ctrl(20, 1, 64, 0);
    check_ledgers('{20});
    producer_reset();

    // enable under requests
    config_node(21, 12, 4, 64, 0, 0);
    set_ctrl(21, 0, 64, 0);
    wait_cycles(20);
    model.switch_window(21, 1, cycle);
    request_fixed_node  = 21;
    request_fixed_count = 1;
    request_mode        = REQUESTS_FIXED;
    request_permille    = 1000;
    wait_cycles(10);
    set_ctrl(21, 1, 64, 0);
    wait_cycles(20);
    request_mode = REQUESTS_OFF;
    wait_responses();
    abandon_reservations();

    // disable under requests
    wait_cycles(20);
    model.switch_window(21, 0, cycle);
    request_mode = REQUESTS_FIXED;
    wait_cycles(10);
    set_ctrl(21, 0, 64, 0);
    wait_cycles(20);
    request_mode = REQUESTS_OFF;
    wait_responses();
    abandon_reservations();
    while (completions.size() > 0) @(stepped);
    wait_cycles(20);

    // enable changes under records
    for (int pass = 0; pass < 2; pass++) begin
      hold_node = 22 + pass;
      if (pass == 0) begin
        config_node(hold_node, 16, 4, 64, 0, 0);
        reserve(hold_node, 60);
      end else begin
        reg_write_word(node_addr(hold_node, NODE_REGION), region_word(20, 4));
        set_ctrl(hold_node, 0, 64, 0);
      end
      dropped_before             = model.invalid_drops;
      model.node[hold_node].hold = 1;
      record_fixed_node          = hold_node;
      record_fixed_every         = 2;
      record_mode                = RECORDS_FIXED;
      wait_cycles(10);
      set_ctrl(hold_node, pass == 1, 64, 0);
      wait_cycles(20);
      record_mode = RECORDS_OFF;
      wait_cycles(40);
      reg_read_plain(REG_INVALID_DROPS, data);
      model.release_held(hold_node, pass == 1, int'(data) - dropped_before);
      $display("node %0d %s: %0d held records, %0d dropped", hold_node, pass == 1 ? "enabled" : "disabled",
               model.node[hold_node].accepted, int'(data) - dropped_before);
      set_ctrl(hold_node, pass == 1, 64, 1);
      wait_cycles(200);
      producer_reset();
    end
    set_ctrl(23, 0, 64, 1);

    // launch size change under records
    config_node(24, 24, 2, 4, 0, 0);
    reserve(24, 60);
    record_fixed_node  = 24;
    record_fixed_every = 2;
    record_mode        = RECORDS_FIXED;
    wait_cycles(20);
    set_ctrl(24, 1, 2, 0);
    wait_cycles(20);
    record_mode = RECORDS_OFF;
    wait_cycles(100);
    set_ctrl(24, 1, 2, 1);
    wait_cycles(20);
    begin
      bit seen_new = 0;
      foreach (model.node[24].batch_sizes[i]) begin
        if (model.node[24].batch_flags[i]) continue;
        if (model.node[24].batch_sizes[i] == 2) seen_new = 1;
        else if (seen_new) fail("node 24: a batch of the old launch size after one of the new size");
      end
      if (!seen_new) fail("node 24: the new launch size never took effect");
    end
    producer_reset();

    // read of a single cycle
    config_node(25, 28, 4, 64, 0, 0);
    reserve(25, 100);
    record_fixed_node  = 25;
    record_fixed_every = 3;
    record_mode        = RECORDS_FIXED;
    wait_cycles(10);
    for (int o = NODE_COMMITTED; o <= NODE_UNBATCHED; o++) begin
      logic [11:0] target = node_addr(25, o);
      access = new(0, target, '0);
      access.judged = 0;
      reg_queue.push_back(access);
      wait_access(access);
      low  = 0;
      high = 0;
      foreach (model.node[25].handshake[i]) begin
        if (model.node[25].handshake[i] <= access.start - 8) low++;
        if (model.node[25].handshake[i] <= access.ack) high++;
      end
      if (access.rdata < low || access.rdata > high)
        fail($sformatf("node 25 register %03h read %0d, the count was %0d to %0d during the access from cycle %0d to %0d",
                       access.addr, access.rdata, low, high, access.start, access.ack));
    end
    record_mode = RECORDS_OFF;
    set_ctrl(25, 1, 64, 1);
    producer_reset();

    wait_drained(2000, "registers");
    check_globals();

    // every node, the ones never enabled at zero
    check_every_ledger();
    registers_aliases();
  endtask

  // ALIASES OF NODE REGISTERS
  function automatic bit mapped(logic [11:0] addr);
    return addr == REG_ID || addr == REG_SCRATCH || model.is_main_register(addr);
  endfunction

  function automatic logic [11:0] alias_of(int n, int offset, int bit_index);
    logic [11:0] addr = node_addr(n, offset);
    logic [11:0] moved = addr ^ (12'd1 << bit_index);
    return mapped(moved) ? addr ^ 12'h800 : moved;
  endfunction

  // Every node gets one NODE_REGION and one NODE_CTRL write at an unmapped address that differs from its own in one
  // bit. A region write that landed would put the node on a neighbour's row, and a disable and enable that landed
  // would empty its queue in that bank, so full regions in every bank show either.
  task automatic registers_aliases();
    logic [11:0] target;
    int          row;
    int          chunk [$];

    main_reset_pulse(4);
    wait_out_of_reset(40);
    agent_gap_max = 0;
    for (int n = 0; n < NODES; n++) reg_write_word(node_addr(n, NODE_REGION), region_word(n, 1));

    for (int first = 0; first < NODES; first += 4) begin
      chunk = '{first, first + 1, first + 2, first + 3};
      foreach (chunk[i]) begin
        row    = (i == 0) ? first + 1 : first;
        target = alias_of(chunk[i], NODE_REGION, 8 + chunk[i] % 4);
        reg_write_word(target, region_word(row, 1));
      end
      foreach (chunk[i]) set_ctrl(chunk[i], 1, MAX_SIZE, 1023);
      foreach (chunk[i])
        direct_requests.push_back('{node: chunk[i], count: ROW_RECORDS, unused: 0, early: 0});
      wait_responses();
      foreach (chunk[i]) send_burst(chunk[i], ROW_RECORDS);
      wait_records_sent();
      foreach (chunk[i]) begin
        target = alias_of(chunk[i], NODE_CTRL, 8 + (chunk[i] + 2) % 4);
        reg_write_word(target, ctrl_word(0, MAX_SIZE, 1023));
        reg_write_word(target, ctrl_word(1, MAX_SIZE, 1023));
      end
    end

    agent_gap_max = 2;
    wait_drained(3000, "aliases");
    for (int n = 0; n < NODES; n++) begin
      reg_check(node_addr(n, NODE_CTRL));
      reg_check(node_addr(n, NODE_REGION));
    end
    check_globals();
    check_ledgers('{0, 21, NODES - 14, NODES - 1});
  endtask

  // PASS-THROUGH BUS
  task automatic test_passthrough();
    start_up();
    config_node(0, 0, 1, 1, 0, 0);
    active           = '{0};
    record_mode      = RECORDS_RANDOM;
    request_mode     = REQUESTS_RANDOM;
    request_permille = 200;
    wait_cycles(200);
    main_reset_pulse(5);
    wait_cycles(100);
    begin
      reg_access pulse = new(0, 0, 0);
      pulse.reset_only = 1;
      pulse.reset_hold = 5;
      reg_queue.push_back(pulse);
      wait_access(pulse);
    end
    wait_cycles(100);
    begin
      reg_access pulse = new(0, 0, 0);
      pulse.reset_only = 1;
      pulse.reset_hold = 6;
      reg_queue.push_back(pulse);
      main_reset_pulse(30);
      wait_access(pulse);
    end
    wait_out_of_reset(40);
    wait_cycles(100);
    traffic_off();
    wait_cycles(50);
  endtask

  // REVIEW CASES
  task automatic review_full_region();
    int full = 8;
    int filler = 9;
    int other = 10;
    logic [31:0] data;

    // lanes starved, region filled
    config_node(full, 0, 1, 4, 16, 0);
    config_node(filler, 1, 2, 1, 0, 0);
    config_node(other, 3, 2, 8, 30, 0);
    for (int channel = 0; channel < 4; channel++) credit_keep[channel] = 1;
    reserve(filler, 64);
    for (int i = 0; i < 64; i++) send_one(filler, i % 4, KIND_GOOD);
    wait_records_sent();
    wait_cycles(60);
    reserve(full, 32);
    for (int i = 0; i < 32; i++) send_one(full, i % 4, KIND_GOOD);
    wait_records_sent();

    // requests during the stall
    active            = '{full, other};
    request_mode      = REQUESTS_RANDOM;
    request_count_min = 1;
    request_count_max = 2;
    request_permille  = 1000;
    wait_cycles(150);

    // credits trickle back
    record_mode     = RECORDS_RANDOM;
    record_permille = 1000;
    for (int channel = 0; channel < 4; channel++) release_kept(channel, 400);
    wait_cycles(600);
    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    wait_drained(2000, "full region");
    record_mode = RECORDS_OFF;
    reg_check(REG_OVERFLOW);
    check_ledgers('{full, filler, other});
  endtask

  task automatic review_last_record();
    int sized = 12;
    config_node(sized, 5, 2, 4, 0, 0);
    for (int n = 13; n < 17; n++) config_node(n, n - 6, 1, 1, 0, 0);
    reserve(sized, 32);
    for (int n = 13; n < 17; n++) reserve(n, 4);
    send_group(sized, sized, sized, sized);
    send_group(sized, sized, sized, sized);
    send_group(-1, -1, sized, sized);
    send_group(sized, sized, -1, -1);
    send_group(sized, -1, -1, -1);
    send_group(-1, -1, -1, sized);
    send_group(sized, -1, sized, -1);
    send_group(13, 14, 15, 16);
    send_group(16, 15, 14, 13);
    send_group(sized, 13, sized, 14);
    send_group(sized, sized, -1, -1);
    send_group(sized, sized, sized, sized);
    wait_records_sent();
    abandon_reservations();
    wait_drained(500, "last record");
    producer_reset();
    for (int n = 12; n < 17; n++) set_ctrl(n, 0, 1, 0);
  endtask

  task automatic review_sustained();
    main_reset_pulse(4);
    wait_out_of_reset(40);
    active.delete();
    for (int n = 0; n < NODES; n++) begin
      config_node(n, n, 1, pick(4, 16), 200, 0);
      active.push_back(n);
    end
    request_count_min = 4;
    request_count_max = 8;
    request_permille  = 1000;
    record_permille   = 1000;
    expect_se_ready   = 1;
    request_mode      = REQUESTS_RANDOM;
    record_mode       = RECORDS_RANDOM;
    $display("sustained load: nodes at random from cycle %0d", cycle);
    wait_cycles(3000);
    request_mode      = REQUESTS_SWEEP;
    record_mode       = RECORDS_SWEEP;
    $display("sustained load: nodes in turn from cycle %0d", cycle);
    wait_cycles(3000);
    expect_se_ready   = 0;
    request_mode      = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    wait_drained(2000, "sustained load");
    record_mode = RECORDS_OFF;
    $display("sustained load: se_ready fell in %0d cycles", ready_drops);
    main_reset_pulse(4);
    wait_out_of_reset(40);
  endtask

  task automatic review_late_bank(int late);
    int        first_bank = late % LANES;
    int        base = 0;
    int        busy;
    int        helpers [$];
    int        group [4];
    reg_access busy_read;

    for (int channel = 0; channel < LANES; channel++) credit_slots[channel] = 64;
    main_reset_pulse(4);
    wait_out_of_reset(40);

    // The first batch of every helper holds five records in the late node's first bank and four in the next one, so
    // that bank falls behind.
    for (int n = 0; n < NODES; n++) begin
      int extra = (first_bank - n % LANES + LANES) % LANES;
      if (n == late || extra == 3) continue;
      config_node(n, base, 1, 17 + extra, 0, 0);
      helpers.push_back(n);
      base++;
    end
    config_node(late, base, 1, ROW_RECORDS, 0, 0);
    foreach (helpers[i])
      direct_requests.push_back('{node: helpers[i], count: model.node[helpers[i]].size, unused: 0, early: 0});
    direct_requests.push_back('{node: late, count: ROW_RECORDS, unused: 0, early: 0});
    wait_responses();

    // helpers one record short, then ready together
    send_burst(late, ROW_RECORDS - 1);
    foreach (helpers[i]) send_burst(helpers[i], model.node[helpers[i]].size - 1);
    wait_records_sent();
    wait_cycles(20);
    for (int i = 0; i < helpers.size(); i += 4) begin
      for (int p = 0; p < 4; p++) group[p] = (i + p < helpers.size()) ? helpers[i + p] : -1;
      send_group(group[0], group[1], group[2], group[3]);
    end
    wait_records_sent();
    wait_cycles(20);
    busy_read = new(0, REG_BATCHES, '0);
    busy_read.judged = 0;
    reg_queue.push_back(busy_read);
    wait_cycles(80);
    send_one(late, 0, KIND_GOOD);

    // A slot returned ahead of position 0 would send the next record into the full first bank.
    active              = '{late};
    request_mode        = REQUESTS_FIXED;
    request_fixed_node  = late;
    request_fixed_count = 1;
    request_permille    = 1000;
    record_mode         = RECORDS_RANDOM;
    record_permille     = 1000;
    wait_cycles(300);
    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    set_ctrl(late, 1, ROW_RECORDS, 1);
    wait_drained(2000, "late bank");
    record_mode = RECORDS_OFF;
    $display("node %0d: positions 0 to 3 reached their lanes in cycles %0d, %0d, %0d, %0d", late,
             model.node[late].appear[0], model.node[late].appear[1], model.node[late].appear[2],
             model.node[late].appear[3]);
    reg_check(REG_OVERFLOW);
    check_ledgers('{late});

    // A batch whose records are still being read holds its ID after its descriptor has gone.
    busy = BATCH_IDS;
    for (int t = busy_read.start; t <= busy_read.ack; t++) begin
      if (model.batches_busy(t, 8) < busy) busy = model.batches_busy(t, 8);
    end
    $display("BATCHES read %0d during the read-out, at least %0d batches busy", busy_read.rdata, busy);
    if (busy_read.rdata < busy || busy_read.rdata > BATCH_IDS)
      fail($sformatf("BATCHES read %0d with at least %0d described batches still being read", busy_read.rdata, busy));
  endtask

  task automatic review_pair();
    int paired = NODES - 7;
    int bank;
    config_node(paired, 57, 1, 64, 0, 0);
    reserve(paired, 32);

    // Seven of eight slots are taken in one bank, then two records go on ports 0 and 1 together.
    for (int i = 0; i < 28; i++) send_one(paired, i % 4, KIND_GOOD);
    wait_records_sent();
    bank = model.next_bank(paired);
    $display("node %0d: next record to bank %0d, which holds %0d", paired, bank, model.bank_slot(paired, bank));
    send_group(paired, paired, -1, -1);
    send_group(-1, -1, paired, paired);
    wait_records_sent();
    set_ctrl(paired, 1, 64, 1);
    wait_drained(500, "pair");
    check_ledgers('{paired});
  endtask

  task automatic review_descriptor_credits();
    logic [31:0] data;
    credit_keep[DESC] = 1;
    active.delete();
    for (int n = 0; n < 10; n++) begin
      config_node(n, 2 * n, 2, 1, 0, 0);
      active.push_back(n);
    end
    for (int n = 0; n < 10; n++) reserve(n, 20);
    record_mode     = RECORDS_RANDOM;
    record_permille = 500;
    wait_cycles(500);
    reg_read_plain(REG_BATCHES, data);
    if (data != BATCH_IDS)
      fail($sformatf("BATCHES read %0d with the descriptor port starved, expected %0d", data, BATCH_IDS));
    if (model.open_batches != BATCH_IDS)
      $display("%0d batches seen open with the descriptor port starved", model.open_batches);
    release_kept(DESC, 100);
    while (!producer_idle()) @(stepped);
    wait_drained(2000, "descriptor credits");
    record_mode = RECORDS_OFF;
    check_globals();
  endtask

  // A batch held for lane credits must keep its ID until its records are read, however many descriptors go out.
  task automatic review_lane_credits();
    logic [31:0] data;
    active.delete();
    for (int n = 0; n < 12; n++) begin
      config_node(n, 2 * n, 2, 1, 0, 0);
      active.push_back(n);
    end
    for (int channel = 0; channel < LANES; channel++) credit_keep[channel] = 1;
    foreach (active[i]) direct_requests.push_back('{node: active[i], count: 20, unused: 0, early: 0});
    wait_responses();
    record_mode     = RECORDS_RANDOM;
    record_permille = 1000;
    wait_cycles(600);
    reg_read_plain(REG_BATCHES, data);
    $display("lane credits starved: BATCHES %0d, %0d batches open at the ports, %0d descriptors", data,
             model.open_batches, model.descriptors_total);
    if (data > BATCH_IDS || model.open_batches > BATCH_IDS)
      fail($sformatf("%0d batches in flight with the lanes starved, at most %0d", data, BATCH_IDS));
    for (int channel = 0; channel < LANES; channel++) release_kept(channel, 200);
    while (!producer_idle()) @(stepped);
    wait_drained(3000, "lane credits");
    record_mode = RECORDS_OFF;
    check_globals();
  endtask

  // Batches read out while the descriptor port has no credits wait for their descriptors, then retire in order.
  // Every bank is 127 commands ahead of the retired count when the credits come, and the lag steps down to zero.
  task automatic review_descriptors_behind();
    int          first = model.delivered_total;
    int          start;
    int          group [4];
    logic [31:0] data;

    for (int n = 0; n < 8; n++) begin
      config_node(n, n, 1, 1, 0, 0);
      direct_requests.push_back('{node: n, count: 16, unused: 0, early: 0});
    end
    wait_responses();
    for (int i = 0; i < BATCH_IDS - 1; i += 4) begin
      for (int p = 0; p < 4; p++) group[p] = (i + p < BATCH_IDS - 1) ? (i + p) % 8 : -1;
      send_group(group[0], group[1], group[2], group[3]);
    end
    wait_records_sent();
    abandon_reservations();

    start = cycle;
    while (model.delivered_total < first + BATCH_IDS - 1) begin
      @(stepped);
      if (cycle - start > 1000) begin
        fail("descriptors behind: records not read out with the descriptor port starved");
        break;
      end
    end
    wait_cycles(QUIET);
    reg_read_plain(REG_BATCHES, data);
    if (data != BATCH_IDS - 1)
      fail($sformatf("BATCHES read %0d with %0d batches read out and no descriptor sent", data, BATCH_IDS - 1));

    credit_kept[DESC] = 16;
    release_kept(DESC, 0);
    wait_drained(2000, "descriptors behind");
    check_globals();
  endtask

  // A batch that waits for lane credits keeps its turn. Nodes 8 and 12 become ready in one cycle after node 4 has
  // launched. Each lane starts with 16 credits and lane 0 keeps one short of node 8's share, because the credit of
  // node 4's record is held back. Node 12 needs only that lane's credit, and must still launch after node 8.
  task automatic review_held_turn();
    int ahead = 4;
    int wide = 8;
    int narrow = 12;

    for (int channel = 0; channel < LANES; channel++) credit_keep[channel] = 1;
    config_node(ahead, 0, 1, 1, 0, 0);
    config_node(wide, 1, 2, MAX_SIZE, 0, 0);
    config_node(narrow, 3, 1, 1, 0, 0);
    reserve(ahead, 1);
    reserve(wide, MAX_SIZE);
    reserve(narrow, 1);
    send_one(ahead, 0, KIND_GOOD);
    send_burst(wide, MAX_SIZE - 1);
    wait_records_sent();
    while (model.node[ahead].delivered() == 0) @(stepped);
    wait_cycles(QUIET);

    send_group(wide, narrow, -1, -1);
    wait_records_sent();
    wait_cycles(40);
    for (int channel = 0; channel < LANES; channel++) release_kept(channel, 0);
    wait_drained(1000, "held turn");
    if (model.batch[1].node != wide || model.batch[2].node != narrow)
      fail($sformatf("held turn: batches 1 and 2 went to nodes %0d and %0d, expected %0d and %0d",
                     model.batch[1].node, model.batch[2].node, wide, narrow));
    check_globals();
  endtask

  task automatic test_review();
    credits(16, 16, 1, 1);
    start_up();
    review_full_region();
    for (int n = 8; n < 11; n++) set_ctrl(n, 0, 1, 0);
    for (int channel = 0; channel < CHANNELS; channel++) credit_slots[channel] = (channel == DESC) ? 16 : 32;
    main_reset_pulse(4);
    wait_out_of_reset(40);
    review_last_record();
    review_sustained();
    review_late_bank(NODES - 8);
    review_late_bank(11);
    review_pair();
    credit_slots[DESC] = 1;
    main_reset_pulse(4);
    wait_out_of_reset(40);
    review_descriptor_credits();
    for (int channel = 0; channel < CHANNELS; channel++) credit_slots[channel] = 16;
    main_reset_pulse(4);
    wait_out_of_reset(40);
    review_lane_credits();
    credit_slots[DESC] = 0;
    main_reset_pulse(4);
    wait_out_of_reset(40);
    review_descriptors_behind();
    for (int channel = 0; channel < CHANNELS; channel++) credit_slots[channel] = 16;
    main_reset_pulse(4);
    wait_out_of_reset(40);
    review_held_turn();
  endtask

  // BANK STRESS
  // Records of twelve nodes crowd one SRAM of one bank, sent from the highest node down, and each completes a batch
  // of four. The round-robin launches then reach records still in the write buffer, so reads wait for their writes.
  task automatic stress_crowded_sram();
    int nodes [$];
    int ahead [$];
    int sram;
    int batches;

    for (int round = 0; round < 16; round++) begin
      nodes.delete();
      ahead.delete();
      for (int n = round % 4; n < NODES; n += 4) nodes.push_back(n);
      sram = (3 * round + round / 4) % 8;

      // whole batches ahead, so the next batch's last slot falls in the chosen SRAM
      foreach (nodes[i]) begin
        batches = model.node[nodes[i]].accepted / 4;
        ahead.push_back(((sram - nodes[i] - batches) % 8 + 8) % 8);
        direct_requests.push_back('{node: nodes[i], count: 4 * ahead[i] + 4, unused: 0, early: 0});
      end
      wait_responses();
      foreach (nodes[i]) send_burst(nodes[i], 4 * ahead[i]);
      wait_records_sent();
      while (!model.drained()) @(stepped);

      // three records each, then the last ones together
      foreach (nodes[i]) send_burst(nodes[i], 3);
      wait_records_sent();
      wait_cycles(20);
      for (int i = nodes.size() - 1; i >= 0; i -= 4)
        send_group(nodes[i], nodes[i - 1], nodes[i - 2], nodes[i - 3]);
      wait_records_sent();
      wait_drained(1000, "crowded SRAM");
    end
  endtask

  // Bank 0's oldest write waits behind ten reads of its SRAM while all four lanes steer to bank 0, so no write
  // credit comes back. The readers' records in bank 0 and the first flood record all sit in SRAM 0. After groups of
  // 4, 4, 4, 2 and 3 records bank 0 has 10 credits against the 11 that its bound of 3 and the reserve of 8 need, so
  // the last group must wait for se_ready. A 25th record would land in the oldest record's full column. Readers 0,
  // 16 and 24 flood as well, since their fourth record leaves them pointing at bank 0.
  task automatic stress_full_write_buffer();
    int readers [$]      = '{0, 16, 24, 7, 15, 23, 31, 6, 14, 22};
    int flood [$]        = '{8, 1, 2, 3, 4, 5, 9, 10, 11, 12, 13, 17, 18, 19, 20, 21, 25, 26, 27, 28, 29, 30, 0,
                             16, 24};
    int flood_groups [$] = '{4, 4, 4, 2, 3, 4, 4};
    bit is_reader [NODES];
    int ahead [NODES];
    int lead [NODES];
    int next;
    int group [4];
    int waited;

    // ahead batches put each reader's next record in bank 0 into SRAM 0
    for (int n = 0; n < NODES; n++) is_reader[n] = 0;
    foreach (readers[i]) is_reader[readers[i]] = 1;
    for (int n = 0; n < NODES; n++) begin
      ahead[n] = ((-n) % 8 + 8) % 8;
      lead[n]  = ((-n) % 4 + 4) % 4;
      if (is_reader[n]) config_node(n, n, 1, 4, 100, 0);
      else              config_node(n, n, 1, 8, 32, 0);
    end
    foreach (readers[i]) begin
      int r = readers[i];
      direct_requests.push_back('{node: r, count: 4 * ahead[r] + 4, unused: 0, early: 0});
    end
    foreach (flood[i]) begin
      int f = flood[i];
      if (!is_reader[f]) direct_requests.push_back('{node: f, count: lead[f] + 1, unused: 0, early: 0});
      else               direct_requests.push_back('{node: f, count: 1, unused: 0, early: 0});
    end
    wait_responses();
    foreach (readers[i]) send_burst(readers[i], 4 * ahead[readers[i]]);
    foreach (flood[i]) if (!is_reader[flood[i]] && lead[flood[i]] > 0) send_burst(flood[i], lead[flood[i]]);
    wait_records_sent();
    while (!model.drained()) @(stepped);

    // three records of each reader's batch, then the fourth together
    foreach (readers[i]) send_burst(readers[i], 3);
    wait_records_sent();
    wait_cycles(20);
    for (int i = 0; i < readers.size(); i += 4) begin
      for (int p = 0; p < 4; p++) group[p] = (i + p < readers.size()) ? readers[i + p] : -1;
      send_group(group[0], group[1], group[2], group[3]);
    end

    // Five idle cycles put the first flood record in the middle of the reads of SRAM 0. With three to seven, a
    // 25th record finds its column full.
    repeat (5) send_group(-1, -1, -1, -1);

    // every flood record steers to bank 0
    next = 0;
    foreach (flood_groups[g]) begin
      for (int p = 0; p < 4; p++) group[p] = (p < flood_groups[g]) ? flood[next + p] : -1;
      send_group(group[0], group[1], group[2], group[3]);
      next += flood_groups[g];
    end
    while (direct_records.size() > 1) @(stepped);
    waited = 0;
    while (direct_records.size() > 0) begin
      @(stepped);
      waited++;
    end
    $display("full write buffer: the last group waited %0d cycles for se_ready", waited);
    if (waited < 2) fail("full write buffer: the last group went at once, past bank 0's write credits");
    wait_drained(1000, "full write buffer");
    reg_check(REG_OVERFLOW);
  endtask

  task automatic test_stress();
    credits(32, 16, 1, 1);
    start_up();
    for (int n = 0; n < NODES; n++) config_node(n, n, 1, 4, 0, 0);
    stress_crowded_sram();
    check_ledgers('{0, 9, 18, NODES - 1});
    main_reset_pulse(4);
    wait_out_of_reset(40);
    stress_full_write_buffer();
    main_reset_pulse(4);
    wait_out_of_reset(40);

    // An enable loads the capacity and nothing else. While the other nodes are enabled, the idle completion bus
    // keeps node 0's last completion, whose count is below node 0's reserved count.
    config_node(0, 0, 2, pick(4, 8), 64, 0);
    reserve(0, 20);
    producer_reset();
    completion_hold = 1;
    direct_completions.push_back('{node: 0, count: 3});
    for (int n = 1; n < NODES; n++) config_node(n, 2 * n, 2, pick(4, 8), 64, 0);
    completion_hold = 0;
    direct_completions.push_back('{node: 0, count: 17});
    for (int n = 0; n < NODES; n++) active.push_back(n);
    request_mode         = REQUESTS_RANDOM;
    request_permille     = 1000;
    request_count_min    = 4;
    request_count_max    = 8;
    record_mode          = RECORDS_CONCENTRATE;
    record_permille      = 1000;
    record_pair_permille = 200;
    fork
      rewrite_words(4);
      wait_cycles(2000);
    join
    $display("stress: %0d records in, %0d out", model.queued_total, model.delivered_total);
    request_mode = REQUESTS_OFF;
    while (!producer_idle()) @(stepped);
    wait_drained(3000, "stress");
    record_mode = RECORDS_OFF;
    check_globals();
    check_every_ledger();
  endtask

  // PROTOCOL MODEL CASES
  typedef struct {
    int offset;
    bit completion;
    int node;
    int count;
  } timed_t;

  function automatic timed_t at(int offset, bit completion, int node, int count);
    return '{offset: offset, completion: completion, node: node, count: count};
  endfunction

  // Events are queued one cycle ahead, so each reaches the port in cycle base + offset.
  task automatic replay(timed_t events [$], output int base);
    int last = 0;
    foreach (events[i]) if (events[i].offset > last) last = events[i].offset;
    @(stepped);
    base = cycle + 1;
    for (int t = 0; t <= last; t++) begin
      foreach (events[i]) begin
        if (events[i].offset != t) continue;
        if (events[i].completion)
          direct_completions.push_back('{node: events[i].node, count: events[i].count});
        else
          direct_requests.push_back('{node: events[i].node, count: events[i].count, unused: 0, early: 0});
      end
      @(stepped);
    end
  endtask

  task automatic check_responses(string what, int base, int offsets [$], bit oks [$]);
    if (responses.size() != offsets.size())
      fail($sformatf("%s: %0d responses, expected %0d", what, responses.size(), offsets.size()));
    foreach (responses[i]) begin
      if (i >= offsets.size()) break;
      if (responses[i].cycle != base + offsets[i] || responses[i].ok != oks[i])
        fail($sformatf("%s: response %0d in cycle %0d with ok %0d, expected cycle %0d with ok %0d", what, i,
                       responses[i].cycle - base, responses[i].ok, offsets[i], oks[i]));
    end
  endtask

  task automatic expect_counts(int n, int free_count, int reserved_count, int committed_count, string what);
    logic [31:0] value [3];
    reg_read_exact(node_addr(n, NODE_FREE), value[0]);
    reg_read_exact(node_addr(n, NODE_RESERVED), value[1]);
    reg_read_exact(node_addr(n, NODE_COMMITTED), value[2]);
    if (value[0] != free_count || value[1] != reserved_count || value[2] != committed_count)
      fail($sformatf("%s: node %0d free %0d, reserved %0d, committed %0d, expected %0d, %0d, %0d", what, n, value[0],
                     value[1], value[2], free_count, reserved_count, committed_count));
  endtask

  task automatic models_completion_same_cycle();
    int     node = 1;
    int     base;
    timed_t events [$];

    config_node(node, 0, 1, 1, 0, 0);
    wait_cycles(10);
    responses.delete();
    events.push_back(at(0, 0, node, 16));
    events.push_back(at(1, 0, node, 14));
    events.push_back(at(6, 1, node, 1));
    events.push_back(at(6, 0, node, 3));
    events.push_back(at(7, 0, node, 3));
    replay(events, base);
    wait_responses();
    check_responses("completion beside a request", base, '{5, 6, 11, 12}, '{1, 1, 0, 1});
    producer_reset();
    wait_cycles(QUIET + 8);
    expect_counts(node, 0, ROW_RECORDS, 0, "completion beside a request");

    direct_completions.push_back('{node: node, count: ROW_RECORDS});
    wait_cycles(QUIET + 8);
    expect_counts(node, ROW_RECORDS, 0, 0, "completion beside a request");
  endtask

  task automatic models_sum_after_grant();
    int          node = 2;
    int          base;
    int          lag;
    int          low;
    int          high;
    int          granted;
    logic [11:0] target;
    timed_t      events [$];
    reg_access   access;

    config_node(node, 1, 1, 1, 0, 0);
    wait_cycles(10);
    responses.delete();
    events.push_back(at(0, 0, node, 1));
    replay(events, base);
    wait_responses();
    check_responses("grant and ledger sum", base, '{5}, '{1});
    producer_reset();
    wait_cycles(QUIET + 8);
    expect_counts(node, ROW_RECORDS - 1, 1, 0, "grant and ledger sum");

    // A grant leaves free in cycle t+4 and reaches reserved in cycle t+5, so each read is judged on its own count.
    granted = 1;
    for (int offset = NODE_FREE; offset <= NODE_RESERVED; offset++) begin
      target        = node_addr(node, offset);
      access        = new(0, target, '0);
      access.judged = 0;
      reg_queue.push_back(access);
      while (agent_access != access) @(stepped);
      wait_cycles(2 + 2 * (offset - NODE_FREE));
      events.delete();
      for (int i = 0; i < 8; i++) events.push_back(at(i, 0, node, 1));
      replay(events, base);
      wait_access(access);
      wait_responses();
      producer_reset();
      lag  = (offset == NODE_FREE) ? 4 : 5;
      low  = 0;
      high = 0;
      for (int i = 0; i < 8; i++) begin
        if (base + i + lag <= access.start) low++;
        if (base + i + lag <= access.ack) high++;
      end
      if (offset == NODE_FREE &&
          (access.rdata > ROW_RECORDS - granted - low || access.rdata < ROW_RECORDS - granted - high))
        fail($sformatf("NODE_FREE read %0d during grants, expected %0d to %0d", access.rdata,
                       ROW_RECORDS - granted - high, ROW_RECORDS - granted - low));
      if (offset == NODE_RESERVED && (access.rdata < granted + low || access.rdata > granted + high))
        fail($sformatf("NODE_RESERVED read %0d during grants, expected %0d to %0d", access.rdata, granted + low,
                       granted + high));
      $display("node %0d register %03h read %0d, requests in cycles %0d to %0d, access from %0d to %0d", node,
               access.addr, access.rdata, base, base + 7, access.start, access.ack);
      granted += 8;
    end
    wait_cycles(QUIET + 8);
    expect_counts(node, ROW_RECORDS - granted, granted, 0, "grants in flight");
    direct_completions.push_back('{node: node, count: granted});
    wait_cycles(QUIET + 8);
    check_ledgers('{node});
  endtask

  task automatic models_saturation();
    int second = 3;
    int loose = 4;

    // second completion for one reservation
    config_node(second, 2, 1, MAX_SIZE, 0, 0);
    reserve(second, 10);
    producer_reset();
    send_burst(second, 4);
    wait_records_sent();
    direct_completions.push_back('{node: second, count: 6});
    wait_cycles(10);
    direct_completions.push_back('{node: second, count: 6});
    wait_cycles(10);
    direct_completions.push_back('{node: second, count: 255});
    wait_cycles(QUIET + 8);
    expect_counts(second, ROW_RECORDS - 4, 0, 4, "second completion");
    set_ctrl(second, 1, 4, 0);
    wait_drained(500, "second completion");
    expect_counts(second, ROW_RECORDS, 0, 0, "second completion");

    // records without a reservation
    config_node(loose, 3, 1, MAX_SIZE, 0, 0);
    send_burst(loose, 3);
    wait_records_sent();
    wait_cycles(QUIET + 8);
    expect_counts(loose, ROW_RECORDS, 0, 3, "records without a reservation");
    reserve(loose, 2);
    producer_reset();
    send_burst(loose, 3);
    wait_records_sent();
    wait_cycles(QUIET + 8);
    expect_counts(loose, ROW_RECORDS - 2, 0, 6, "records beyond a reservation");
    set_ctrl(loose, 1, MAX_SIZE, 1);
    wait_drained(500, "records without a reservation");
    expect_counts(loose, ROW_RECORDS + 4, 0, 0, "records without a reservation");

    // completion above the reserved count
    reserve(loose, 5);
    producer_reset();
    direct_completions.push_back('{node: loose, count: 9});
    wait_cycles(QUIET + 8);
    expect_counts(loose, ROW_RECORDS + 4, 0, 0, "completion above the reserved count");
  endtask

  task automatic test_models();
    credits(32, 16, 1, 1);
    start_up();
    models_completion_same_cycle();
    models_sum_after_grant();
    models_saturation();
    wait_drained(500, "models");
    check_globals();
  endtask

  // BATCH LAUNCH
  localparam int LAUNCH_LATENCY = 12;   // descriptor after a launch falls due, uncontended

  function automatic string field_name(int offset);
    case (offset)
      NODE_CTRL:      return "NODE_CTRL";
      NODE_REGION:    return "NODE_REGION";
      NODE_FREE:      return "NODE_FREE";
      NODE_RESERVED:  return "NODE_RESERVED";
      NODE_COMMITTED: return "NODE_COMMITTED";
      NODE_UNBATCHED: return "NODE_UNBATCHED";
      default:        return $sformatf("node register %0d", offset);
    endcase
  endfunction

  task automatic expect_node(int n, int offset, int expected, string what);
    logic [31:0] data;
    reg_read_plain(node_addr(n, offset), data);
    if (data != expected)
      fail($sformatf("%s: node %0d %s read %0d, expected %0d", what, n, field_name(offset), data, expected));
  endtask

  task automatic expect_batches(int expected, string what);
    logic [31:0] data;
    reg_read_plain(REG_BATCHES, data);
    if (data != expected) fail($sformatf("%s: BATCHES read %0d, expected %0d", what, data, expected));
  endtask

  task automatic expect_cleared(int n, string what);
    expect_node(n, NODE_FREE, ROW_RECORDS * model.node[n].rows, what);
    expect_node(n, NODE_RESERVED, 0, what);
    expect_node(n, NODE_COMMITTED, 0, what);
    expect_node(n, NODE_UNBATCHED, 0, what);
  endtask

  // The write is under way when this returns.
  task automatic start_write(logic [11:0] addr, logic [31:0] data, output reg_access access);
    access = new(1, addr, data);
    reg_queue.push_back(access);
    while (agent_access != access) @(stepped);
  endtask

  function automatic void return_credits(int channel, int count);
    credit_owed[channel] += count;
  endfunction

  function automatic int find_launch(int n, int from);
    for (int k = from; k < launches.size(); k++) if (launches[k].node == n) return k;
    return -1;
  endfunction

  task automatic wait_launch(int n, int from, int deadline, output int k);
    k = find_launch(n, from);
    while (k < 0 && cycle < deadline) begin
      @(stepped);
      k = find_launch(n, from);
    end
  endtask

  // The node's next records go out from position 0 in a batch of their own.
  task automatic expect_fresh_start(int n, int count, string what);
    int first = launches.size();
    int k;
    reserve(n, count);
    send_burst(n, count);
    wait_drained(1000, what);
    k = find_launch(n, first);
    if (k < 0)
      fail($sformatf("%s: no batch of node %0d after it was enabled again", what, n));
    else if (launches[k].position != 0 || launches[k].count != count)
      fail($sformatf("%s: node %0d's first batch after the enable holds %0d records from position %0d, expected %0d from 0",
                     what, n, launches[k].count, launches[k].position, count));
  endtask

  // Disable and enable a node whose full batch waits to launch, then let it launch. The batch
  // must be dropped with the node's other records.
  task automatic clear_waiting_batch(int n, bit lanes, string what);
    int first;
    int records;
    int size = model.node[n].size;

    set_ctrl(n, 0, size, 0);
    set_ctrl(n, 1, size, 0);
    expect_cleared(n, {what, ", after the enable"});

    first   = launches.size();
    records = node_records[n];
    if (lanes) for (int lane = 0; lane < LANES; lane++) return_credits(lane, 16);
    else       return_credits(DESC, 16);
    wait_drained(1000, what);
    wait_cycles(40);
    if (find_launch(n, first) >= 0)
      fail($sformatf("%s: node %0d launched its cleared batch (%0d records from position %0d)", what, n,
                     launches[find_launch(n, first)].count, launches[find_launch(n, first)].position));
    if (node_records[n] != records)
      fail($sformatf("%s: %0d cleared records of node %0d reached the lanes", what, node_records[n] - records, n));
    expect_cleared(n, {what, ", after the credits"});
    expect_fresh_start(n, size, what);
    check_ledgers('{n});
  endtask

  // A full batch held for lane credits, which the dispatcher keeps from reset on.
  task automatic launch_cleared_lanes();
    int    cleared = 1;
    string what    = "batch held for lane credits";

    config_node(cleared, 0, 4, 8, 0, 0);
    reserve(cleared, 8);
    send_burst(cleared, 8);
    wait_records_sent();
    wait_cycles(40);
    expect_node(cleared, NODE_UNBATCHED, 8, what);
    expect_batches(0, what);
    clear_waiting_batch(cleared, 1, what);
  endtask

  // A full batch held at the limit of batch IDs, which 128 one-record batches fill while the
  // dispatcher keeps its descriptor credits.
  task automatic launch_cleared_ids();
    int    cleared = 1;
    int    filler  = 2;
    int    records = node_records[filler];
    int    start;
    string what    = "batch held at the batch ID limit";

    config_node(cleared, 0, 4, 8, 0, 0);
    config_node(filler, 4, 4, 1, 0, 0);
    reserve(filler, BATCH_IDS);
    send_burst(filler, BATCH_IDS);
    start = cycle;
    while (node_records[filler] - records < BATCH_IDS && cycle - start < 2000) @(stepped);
    wait_cycles(QUIET);
    reserve(cleared, 8);
    send_burst(cleared, 8);
    wait_records_sent();
    wait_cycles(100);
    expect_node(cleared, NODE_UNBATCHED, 8, what);
    expect_batches(BATCH_IDS, what);
    clear_waiting_batch(cleared, 0, what);
  endtask

  // A launched batch whose reads queue behind eleven batches of 64 in every bank. The enable is
  // acknowledged only after the batch has been read out, so it is delivered whole.
  task automatic launch_enable_behind_reads();
    int        late = 12;
    int        first;
    int        records;
    string     what = "enable behind the reads of a launched batch";
    reg_access access;

    while (block_credit[0] < credit_slots[0]) @(stepped);

    for (int n = 0; n < 11; n++) config_node(n, 2 * n, 2, MAX_SIZE, 0, 0);
    config_node(late, 22, 4, 8, 0, 0);
    for (int n = 0; n < 11; n++) direct_requests.push_back('{node: n, count: MAX_SIZE, unused: 0, early: 0});
    direct_requests.push_back('{node: late, count: 8, unused: 0, early: 0});
    wait_responses();
    for (int n = 0; n < 11; n++) send_burst(n, MAX_SIZE - 1);
    wait_records_sent();
    wait_cycles(20);

    // last records together, then the disable, which lands after the late node's launch
    first   = launches.size();
    records = node_records[late];
    send_group(0, 1, 2, 3);
    send_group(4, 5, 6, 7);
    send_group(8, 9, 10, late);
    send_group(late, late, late, late);
    send_group(late, late, late, -1);
    wait_records_sent();
    set_ctrl(late, 0, 8, 0);

    start_write(node_addr(late, NODE_CTRL), ctrl_word(1, 8, 0), access);
    if (find_launch(late, first) < 0 || node_records[late] != records)
      fail($sformatf("%s: at the enable node %0d has %s and %0d records on the lanes, expected a launch and none",
                     what, late, find_launch(late, first) < 0 ? "no launch" : "a launch", node_records[late] - records));
    wait_access(access);
    if (node_records[late] - records != 8)
      fail($sformatf("%s: %0d of node %0d's 8 launched records reached the lanes by the acknowledge in cycle %0d",
                     what, node_records[late] - records, late, access.ack));
    expect_cleared(late, {what, ", after the enable"});

    wait_drained(2000, what);
    expect_cleared(late, {what, ", after the read-out"});
    expect_fresh_start(late, 8, what);
    check_ledgers('{0, 10, late});
  endtask

  // With timeout 0 the timer still counts from its start, so a timeout written later launches the
  // batch once that many cycles have passed since the timer started.
  task automatic launch_timer();
    int        timed = 7;
    int        first;
    int        k;
    int        handshake;
    reg_access access;

    config_node(timed, 0, 8, MAX_SIZE, 0, 0);

    // timeout written long after it has passed
    first = launches.size();
    reserve(timed, 1);
    send_one(timed, 0, KIND_GOOD);
    wait_records_sent();
    wait_cycles(1500);
    start_write(node_addr(timed, NODE_CTRL), ctrl_word(1, MAX_SIZE, 1000), access);
    wait_access(access);
    wait_launch(timed, first, access.ack + 1100, k);
    if (k < 0)
      fail($sformatf("timer: no launch of node %0d within 1100 cycles of the timeout write", timed));
    else if (launches[k].cycle > access.ack + LAUNCH_LATENCY)
      fail($sformatf("timer: node %0d launched %0d cycles after the acknowledge of a timeout of 1000 written %0d cycles after its record, expected within %0d",
                     timed, launches[k].cycle - access.ack, access.start - model.node[timed].handshake[0],
                     LAUNCH_LATENCY));
    else if (!launches[k].by_timer)
      fail($sformatf("timer: node %0d's batch of one record is not marked as launched by its timeout", timed));

    // timeout written before it has passed
    set_ctrl(timed, 1, MAX_SIZE, 0);
    first = launches.size();
    reserve(timed, 1);
    send_one(timed, 1, KIND_GOOD);
    wait_records_sent();
    handshake = model.node[timed].handshake[model.node[timed].handshake.size() - 1];
    while (cycle < handshake + 300) @(stepped);
    set_ctrl(timed, 1, MAX_SIZE, 600);
    wait_launch(timed, first, handshake + 2000, k);
    if (k < 0)
      fail($sformatf("timer: no launch of node %0d within 2000 cycles of its record", timed));
    else if (launches[k].cycle < handshake + 600 || launches[k].cycle > handshake + 600 + LAUNCH_LATENCY)
      fail($sformatf("timer: node %0d launched %0d cycles after its record by a timeout of 600 written after 300, expected %0d to %0d",
                     timed, launches[k].cycle - handshake, 600, 600 + LAUNCH_LATENCY));
    wait_drained(500, "timer");
    check_ledgers('{timed});
  endtask

  // Four nodes become ready in turn while the lanes have no credits. A node whose batch waits to
  // launch is not picked again before that batch has gone, so the others keep their turns.
  task automatic launch_turns();
    int    nodes [4] = '{0, 3, 6, 9};
    int    first     = launches.size();
    string order     = "";
    string expected  = "";

    foreach (nodes[i]) config_node(nodes[i], 4 * i, 4, 4, 0, 0);
    foreach (nodes[i]) begin
      reserve(nodes[i], 8);
      send_burst(nodes[i], 8);
      wait_records_sent();
      wait_cycles(30);
    end
    for (int lane = 0; lane < LANES; lane++) return_credits(lane, 16);
    wait_drained(1000, "turns");
    for (int k = first; k < launches.size(); k++) order = {order, $sformatf(" %0d", launches[k].node)};
    for (int k = 0; k < 8; k++) expected = {expected, $sformatf(" %0d", nodes[k % 4])};
    if (order != expected)
      fail($sformatf("turns: batches launched for nodes%s, expected%s", order, expected));
    check_globals();
  endtask

  task automatic test_launch();
    credits(0, 16, 1, 1);
    start_up();
    launch_cleared_lanes();
    credits(32, 0, 1, 1);
    main_reset_pulse(4);
    wait_out_of_reset(40);
    launch_cleared_ids();
    credits(255, 16, 1, 1);
    main_reset_pulse(4);
    wait_out_of_reset(40);
    launch_enable_behind_reads();
    credits(32, 16, 1, 1);
    main_reset_pulse(4);
    wait_out_of_reset(40);
    launch_timer();
    credits(0, 16, 1, 1);
    main_reset_pulse(4);
    wait_out_of_reset(40);
    launch_turns();
  endtask
