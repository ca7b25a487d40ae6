package wgs_model_pkg;

  // SIZES
  localparam int NODES        = 32;
  localparam int LANES        = 4;
  localparam int REGION_ROWS  = 64;
  localparam int ROW_RECORDS  = 32;   // one row of the eight SRAMs in all four banks
  localparam int BANK_ROW     = 8;
  localparam int MAX_SIZE     = 64;
  localparam int BATCH_IDS    = 128;
  localparam int POSITIONS    = 2048;
  localparam int DROP_LIMIT   = 16'hffff;

  // TIMING
  localparam int GRANT_DELAY  = 5;
  localparam int RETURN_EARLY = 3;
  localparam int RETURN_LATE  = 8;
  localparam int QUIET        = 16;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_SCRATCH       = 12'h001;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_PARITY_DROPS  = 12'h011;
  localparam logic [11:0] REG_INVALID_DROPS = 12'h012;
  localparam logic [11:0] REG_OVERFLOW      = 12'h020;
  localparam logic [11:0] REG_GUARD         = 12'h021;
  localparam logic [11:0] REG_COMMIT_CHECK  = 12'h022;
  localparam logic [11:0] REG_BATCHES       = 12'h023;
  localparam logic [11:0] REG_NODE          = 12'h100;
  localparam logic [31:0] ID_VALUE          = 32'h5747_5301;

  localparam int NODE_CTRL      = 0;
  localparam int NODE_REGION    = 1;
  localparam int NODE_DESC_LO   = 2;
  localparam int NODE_DESC_HI   = 3;
  localparam int NODE_FREE      = 4;
  localparam int NODE_RESERVED  = 5;
  localparam int NODE_COMMITTED = 6;
  localparam int NODE_UNBATCHED = 7;

  localparam logic [31:0] CTRL_RESET   = 32'h0000_0100;
  localparam logic [31:0] REGION_RESET = 32'h0000_0100;

  typedef enum int {
    FATE_QUEUED,
    FATE_PARITY,
    FATE_INVALID,
    FATE_OVERFLOW,
    FATE_HELD,
    FATE_LOOSE
  } fate_e;

  typedef struct {
    logic [255:0] payload;
    int           node;
    int           index;
    int           epoch;
    int           cycle;
    fate_e        fate;
    bit           delivered;
  } record_t;

  typedef struct {
    int              cycle;
    bit              request;
    int              request_node;
    int              request_count;
    bit              completion;
    int              completion_node;
    int              completion_count;
    int              commits;
    logic [3:0][5:0] commit_node;
  } traffic_t;

  typedef struct {
    int cycle;
    int node;
    bit enable;
    int capacity;
  } config_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    int          start;
    int          ack;
    bit          exact;
  } read_t;

  function automatic logic [11:0] node_addr(int node, int offset);
    return 12'(REG_NODE + 8 * node + offset);
  endfunction

  logic [261:0] parity_mask [10];
  bit           parity_mask_ready = 0;

  function automatic logic [9:0] record_parity(logic [5:0] node, logic [255:0] payload);
    logic [261:0] bits;
    logic [9:0]   parity;
    if (!parity_mask_ready) begin
      for (int k = 0; k < 10; k++) begin
        parity_mask[k] = '0;
        for (int j = k; j < 262; j += 10) parity_mask[k][j] = 1'b1;
      end
      parity_mask_ready = 1;
    end
    bits = {node, payload};
    for (int k = 0; k < 10; k++) parity[k] = ^(bits & parity_mask[k]);
    return parity;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // NODE STATE
  class wgs_node;
    int id;

    // register fields
    bit          enable;
    int          size;
    int          timeout;
    int          base;
    int          rows;
    bit          word_known;
    logic [63:0] word;

    // queue side, in handshake time
    int          epoch;
    int          accepted;
    int          batched;
    int unsigned tag [$];
    int          handshake [$];
    int          appear [$];
    int          prefix_max [$];
    int          prefix_known;
    int          lane_next [LANES];
    int          bank_count [LANES];
    int          bank_read [LANES];
    int          sizes [$];
    int          timeout_floor;
    bit          timeout_any;
    bit          relaxed;
    bit          undefined;
    bit          reads_blocked;
    bit          hold;
    int unsigned held [$];
    int          descriptor_limit;
    int          record_limit;
    int          writes_pending;
    int          batch_sizes [$];
    int          batch_flags [$];

    // ledger side, five cycles behind
    bit          ledger_enable;
    int          capacity;
    int          free_base;
    int          reserved;
    int          committed_base;
    int          floor_returns;
    int          sure_index;
    int          maybe_index;
    bit          soft_error;
    bit          switching;
    bit          switch_enable;
    bit          switch_done;
    int          switch_from;

    int          last_activity;

    function new(int id);
      this.id    = id;
      word_known = 0;
      word       = '0;
      epoch      = 0;
      reset_state(0);
    endfunction

    function void reset_state(int cycle);
      enable         = 0;
      size           = 1;
      timeout        = 0;
      base           = 0;
      rows           = 1;
      ledger_enable  = 0;
      capacity       = 0;
      free_base      = 0;
      reserved       = 0;
      committed_base = 0;
      floor_returns  = 0;
      soft_error     = 0;
      switching      = 0;
      switch_done    = 0;
      hold           = 0;
      held.delete();
      reads_blocked    = 0;
      descriptor_limit = 0;
      record_limit     = 0;
      writes_pending   = 0;
      last_activity    = cycle;
      clear_queue();
    endfunction

    function void clear_queue();
      epoch++;
      accepted     = 0;
      batched      = 0;
      prefix_known = 0;
      sure_index   = 0;
      maybe_index  = 0;
      undefined    = 0;
      relaxed      = 0;
      tag.delete();
      handshake.delete();
      appear.delete();
      prefix_max.delete();
      batch_sizes.delete();
      batch_flags.delete();
      for (int b = 0; b < LANES; b++) begin
        lane_next[b]  = ((b - id) % LANES + LANES) % LANES;
        bank_count[b] = 0;
        bank_read[b]  = 0;
      end
      sizes.delete();
      sizes.push_back(size);
      timeout_floor = timeout;
      timeout_any   = (timeout != 0);
    endfunction

    function void load_ledger();
      ledger_enable  = 1;
      capacity       = ROW_RECORDS * rows;
      free_base      = capacity;
      reserved       = 0;
      committed_base = 0;
      floor_returns  = 0;
      soft_error     = 0;
    endfunction

    function int unbatched();
      return accepted - batched;
    endfunction

    function int delivered();
      int count = 0;
      foreach (appear[k]) if (appear[k] >= 0) count++;
      return count;
    endfunction

    // returns seen by a request
    function int returns_sure(int t);
      while (sure_index < prefix_known && prefix_max[sure_index] + RETURN_LATE < t) sure_index++;
      return sure_index;
    endfunction

    function int returns_maybe(int t);
      while (maybe_index < prefix_known && prefix_max[maybe_index] - RETURN_EARLY <= t) maybe_index++;
      return maybe_index;
    endfunction

    function bit size_allowed(int count);
      foreach (sizes[i]) if (sizes[i] == count) return 1;
      return 0;
    endfunction

    function int size_ceiling();
      int ceiling = 0;
      foreach (sizes[i]) ceiling = max_int(ceiling, sizes[i]);
      return ceiling;
    endfunction

    // no launch pending
    function bit launch_settled();
      int count = unbatched();
      if (count == 0) return 1;
      return !timeout_any && sizes.size() == 1 && count < size;
    endfunction
  endclass

  // BATCH IN FLIGHT
  class wgs_batch;
    bit          open;
    bit          described;
    int          node;
    int          first;
    int          count;
    int          received;
    int          described_at;
    int          finished_at;
    int unsigned pending [$];

    function void clear();
      open         = 0;
      described    = 0;
      received     = 0;
      described_at = -1;
      finished_at  = -1;
      pending.delete();
    endfunction
  endclass

  // SCOREBOARD
  class wgs_model;
    wgs_node      node [NODES];
    wgs_batch     batch [BATCH_IDS];
    record_t      records [int unsigned];
    traffic_t     traffic [$];
    config_t      configs [$];

    int           now;
    int           errors;
    int           checks;

    // registers
    bit           scratch_known;
    logic [31:0]  scratch;
    bit           status_parity;
    bit           status_invalid;
    int           parity_drops;
    int           invalid_drops;
    bit           overflow_flag;
    bit           overflow_node_known;
    int           overflow_node;
    bit           staging_known;
    logic [31:0]  staging;
    int           last_drop;
    int           last_overflow;
    int           last_output;
    int           last_starved;

    // batches
    int           next_batch_id;
    int           open_batches;

    // statistics
    int           queued_total;
    int           delivered_total;
    int           descriptors_total;
    int           grants_total;
    int           refusals_total;

    function new();
      for (int n = 0; n < NODES; n++) node[n] = new(n);
      for (int b = 0; b < BATCH_IDS; b++) begin
        batch[b] = new();
        batch[b].clear();
      end
      errors        = 0;
      checks        = 0;
      scratch_known = 0;
      scratch       = '0;
      main_reset(0);
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR: cycle %0d: %s", now, text);
    endfunction

    // RESETS
    function void main_reset(int cycle);
      now = cycle;
      traffic.delete();
      configs.delete();
      for (int n = 0; n < NODES; n++) node[n].reset_state(cycle);
      for (int b = 0; b < BATCH_IDS; b++) batch[b].clear();
      status_parity       = 0;
      status_invalid      = 0;
      parity_drops        = 0;
      invalid_drops       = 0;
      overflow_flag       = 0;
      overflow_node_known = 1;
      overflow_node       = 0;
      staging_known       = 0;
      last_drop           = cycle;
      last_overflow       = cycle;
      last_output         = cycle;
      last_starved        = cycle;
      next_batch_id       = 0;
      open_batches        = 0;
    endfunction

    function void reg_reset();
      scratch_known = 1;
      scratch       = '0;
    endfunction

    // TRAFFIC IN
    function int traffic_index(int cycle);
      traffic_t fresh;
      if (traffic.size() == 0 || traffic[$].cycle != cycle) begin
        fresh       = '{default: 0};
        fresh.cycle = cycle;
        traffic.push_back(fresh);
      end
      return traffic.size() - 1;
    endfunction

    function fate_e record_in(int cycle, int port, logic [271:0] data);
      record_t     record;
      logic [5:0]  id;
      int unsigned key;
      wgs_node     state;
      int          bank;

      now              = cycle;
      id               = data[261:256];
      key              = data[31:0];
      record.payload   = data[255:0];
      record.node      = id;
      record.cycle     = cycle;
      record.index     = -1;
      record.epoch     = -1;
      record.delivered = 0;

      if (data[271:262] != record_parity(id, data[255:0])) begin
        record.fate   = FATE_PARITY;
        status_parity = 1;
        parity_drops  = min_int(parity_drops + 1, DROP_LIMIT);
        last_drop     = cycle;
      end else if (id >= NODES) begin
        record.fate    = FATE_INVALID;
        status_invalid = 1;
        invalid_drops  = min_int(invalid_drops + 1, DROP_LIMIT);
        last_drop      = cycle;
      end else begin
        state = node[id];
        state.last_activity = cycle;
        if (state.hold) begin
          record.fate = FATE_HELD;
          state.held.push_back(key);
        end else if (!state.enable) begin
          record.fate    = FATE_INVALID;
          status_invalid = 1;
          invalid_drops  = min_int(invalid_drops + 1, DROP_LIMIT);
          last_drop      = cycle;
        end else if (state.undefined) begin
          record.fate = FATE_LOOSE;
        end else begin
          bank = (state.accepted + id) % LANES;
          if (state.reads_blocked &&
              state.bank_count[bank] - state.bank_read[bank] >= BANK_ROW * state.rows) begin
            record.fate = FATE_OVERFLOW;
            state.undefined = 1;
            last_overflow = cycle;
            if (!overflow_flag) begin
              overflow_flag       = 1;
              overflow_node       = id;
              overflow_node_known = 1;
            end
          end else begin
            record.fate = FATE_QUEUED;
            queue_record(state, key, cycle);
            record.index = state.accepted - 1;
            record.epoch = state.epoch;
            add_commit(cycle, id);
          end
          state.bank_count[bank]++;
        end
      end

      if (records.exists(key)) error($sformatf("record tag %08h used twice by the bench", key));
      records[key] = record;
      return record.fate;
    endfunction

    function void add_commit(int cycle, int id);
      int index = traffic_index(cycle);
      traffic_t events = traffic[index];
      events.commit_node[events.commits] = 6'(id);
      events.commits++;
      traffic[index] = events;
    endfunction

    function void queue_record(wgs_node state, int unsigned key, int cycle);
      state.tag.push_back(key);
      state.handshake.push_back(cycle);
      state.appear.push_back(-1);
      state.accepted++;
      queued_total++;
    endfunction

    function void request(int cycle, int id, int count);
      int index = traffic_index(cycle);
      now                          = cycle;
      traffic[index].request       = 1;
      traffic[index].request_node  = id;
      traffic[index].request_count = count;
      if (id < NODES) node[id].last_activity = cycle;
    endfunction

    function void completion(int cycle, int id, int count);
      int index = traffic_index(cycle);
      now                             = cycle;
      traffic[index].completion       = 1;
      traffic[index].completion_node  = id;
      traffic[index].completion_count = count;
      if (id < NODES) node[id].last_activity = cycle;
    endfunction

    // LEDGER
    function void tick(int cycle, bit grant_valid, bit grant_ok);
      int       horizon;
      bit       answered;
      traffic_t events;
      config_t change;

      now      = cycle;
      horizon  = cycle - GRANT_DELAY;
      answered = 0;
      forever begin
        bit take_traffic = traffic.size() > 0 && traffic[0].cycle <= horizon;
        bit take_config  = configs.size() > 0 && configs[0].cycle <= horizon;
        if (!take_traffic && !take_config) break;
        if (take_config && (!take_traffic || configs[0].cycle < traffic[0].cycle)) begin
          change = configs.pop_front();
          apply_config(change);
        end else begin
          events = traffic.pop_front();
          if (events.request) begin
            if (events.cycle == horizon && grant_valid) begin
              judge(events, grant_ok);
              answered = 1;
            end else begin
              error($sformatf("request of cycle %0d (node %0d, count %0d) has no response in cycle %0d",
                              events.cycle, events.request_node, events.request_count, events.cycle + GRANT_DELAY));
            end
          end
          for (int i = 0; i < events.commits; i++) commit(events.commit_node[i]);
          if (events.completion) complete(events.completion_node, events.completion_count);
        end
      end
      if (grant_valid && !answered)
        error($sformatf("response with no request made in cycle %0d", horizon));
    endfunction

    function void apply_config(config_t change);
      wgs_node state = node[change.node];
      if (state.switching) begin
        state.switching = 0;
        if (state.switch_done) return;
      end
      if (change.enable) begin
        state.load_ledger();
        state.capacity  = change.capacity;
        state.free_base = change.capacity;
      end else begin
        state.ledger_enable = 0;
      end
    endfunction

    function void judge(traffic_t events, bit ok);
      int      id    = events.request_node;
      int      count = events.request_count;
      int      sure;
      int      maybe;
      int      low;
      int      high;
      wgs_node state;

      checks++;
      if (ok) grants_total++;
      else    refusals_total++;

      if (id >= NODES) begin
        if (ok) error($sformatf("request of cycle %0d for node %0d at or above NODES was granted", events.cycle, id));
        return;
      end
      state = node[id];

      if (state.switching && !state.switch_done && events.cycle >= state.switch_from && count >= 1) begin
        if (state.switch_enable && ok && !state.ledger_enable) begin
          state.load_ledger();
          state.switch_done = 1;
        end else if (!state.switch_enable && !ok && state.ledger_enable) begin
          if (state.free_base + state.returns_sure(events.cycle) >= count) begin
            state.ledger_enable = 0;
            state.switch_done   = 1;
            return;
          end
        end
      end

      if (count == 0 || !state.ledger_enable) begin
        if (ok) error($sformatf("request of cycle %0d for node %0d count %0d was granted (%s)", events.cycle, id,
                                count, count == 0 ? "count 0" : "node disabled"));
        return;
      end

      sure  = max_int(state.returns_sure(events.cycle), state.floor_returns);
      maybe = state.returns_maybe(events.cycle);
      low   = state.free_base + sure;
      high  = state.free_base + maybe;
      if (state.undefined) begin
        if (ok) begin
          state.free_base -= count;
          state.reserved  += count;
        end
        return;
      end
      if (ok && high < count)
        error($sformatf("request of cycle %0d for node %0d count %0d was granted, free is at most %0d",
                        events.cycle, id, count, high));
      if (!ok && low >= count)
        error($sformatf("request of cycle %0d for node %0d count %0d was refused, free is at least %0d",
                        events.cycle, id, count, low));
      if (ok) begin
        state.floor_returns = max_int(state.floor_returns, count - state.free_base);
        state.free_base    -= count;
        state.reserved     += count;
      end
    endfunction

    function void commit(int id);
      wgs_node state = node[id];
      if (state.reserved == 0) state.soft_error = 1;
      else                  state.reserved--;
      state.committed_base++;
    endfunction

    function void complete(int id, int count);
      wgs_node state;
      int      moved;
      if (id >= NODES) return;
      state = node[id];
      if (!state.ledger_enable) return;
      moved = min_int(count, state.reserved);
      state.reserved  -= moved;
      state.free_base += moved;
    endfunction

    // enable flipped under requests
    function void switch_window(int id, bit enable, int cycle);
      node[id].switching     = 1;
      node[id].switch_enable = enable;
      node[id].switch_done   = 0;
      node[id].switch_from   = cycle;
    endfunction

    // Records offered while enable flips are held until the drop count tells which were queued.
    function void release_held(int id, bit enabling, int dropped);
      wgs_node     state = node[id];
      int          total = state.held.size();
      int          queued = total - dropped;
      int unsigned key;
      int          first_queued;
      int          last_queued;

      if (dropped < 0 || dropped > total) begin
        error($sformatf("node %0d: %0d records dropped out of %0d held", id, dropped, total));
        dropped = min_int(max_int(dropped, 0), total);
        queued  = total - dropped;
      end
      first_queued = enabling ? dropped : 0;
      last_queued  = enabling ? total : queued;
      for (int i = 0; i < total; i++) begin
        key = state.held[i];
        if (i >= first_queued && i < last_queued) begin
          records[key].fate  = FATE_QUEUED;
          queue_record(state, key, records[key].cycle);
          records[key].index = state.accepted - 1;
          records[key].epoch = state.epoch;
          state.bank_count[(records[key].index + id) % LANES]++;
          commit(id);
        end else begin
          records[key].fate = FATE_INVALID;
          status_invalid    = 1;
          invalid_drops     = min_int(invalid_drops + 1, DROP_LIMIT);
        end
      end
      state.held.delete();
      state.hold = 0;
    endfunction

    // RECORDS OUT
    function void rec_in(int cycle, int lane, logic [255:0] payload, int id);
      int unsigned key = payload[31:0];
      record_t     record;
      wgs_node     state;
      int          k;
      wgs_batch entry = batch[id];

      now = cycle;
      last_output = cycle;
      if (!records.exists(key)) begin
        error($sformatf("lane %0d carries a record that was never accepted (tag %08h, batch %0d)", lane, key, id));
        return;
      end
      record = records[key];
      if (record.payload != payload) begin
        error($sformatf("lane %0d record tag %08h has a corrupted payload", lane, key));
      end
      if (record.fate == FATE_OVERFLOW)
        error($sformatf("lane %0d carries record tag %08h of node %0d that was dropped in a full region", lane, key,
                        record.node));
      // Records of an overflowed node are left out of every check, because its queue is undefined.
      if (record.fate == FATE_LOOSE || record.fate == FATE_OVERFLOW || (record.node < NODES && node[record.node].undefined)) begin
        records[key].delivered = 1;
        return;
      end
      if (record.fate != FATE_QUEUED) begin
        error($sformatf("lane %0d carries record tag %08h of node %0d that was dropped at ingress (%s)",
                        lane, key, record.node, record.fate.name()));
        return;
      end
      state = node[record.node];
      if (record.epoch != state.epoch) begin
        error($sformatf("lane %0d carries record tag %08h of node %0d queued before a reset or re-enable",
                        lane, key, record.node));
        return;
      end
      if (record.delivered) begin
        error($sformatf("lane %0d repeats record tag %08h of node %0d position %0d", lane, key, record.node,
                        record.index % POSITIONS));
        return;
      end
      records[key].delivered = 1;
      delivered_total++;
      k = record.index;
      state.bank_read[lane]++;
      state.last_activity = cycle;

      if ((k + record.node) % LANES != lane)
        error($sformatf("node %0d position %0d on lane %0d, expected lane %0d", record.node, k % POSITIONS, lane,
                        (k + record.node) % LANES));
      else if (k != state.lane_next[lane])
        error($sformatf("node %0d lane %0d: position %0d arrived, expected position %0d (lost or reordered)",
                        record.node, lane, k % POSITIONS, state.lane_next[lane] % POSITIONS));
      state.lane_next[lane] = k + LANES;

      state.appear[k] = cycle;
      while (state.prefix_known < state.accepted && state.appear[state.prefix_known] >= 0) begin
        int previous = (state.prefix_known == 0) ? 0 : state.prefix_max[state.prefix_known - 1];
        state.prefix_max.push_back(max_int(previous, state.appear[state.prefix_known]));
        state.prefix_known++;
      end

      if (state.record_limit > 0 && cycle - state.handshake[k] > state.record_limit)
        error($sformatf("node %0d position %0d reached the lane %0d cycles after its handshake, limit %0d",
                        record.node, k, cycle - state.handshake[k], state.record_limit));

      if (entry.open && entry.described && entry.received < entry.count) begin
        match_record(entry, id, key);
      end else begin
        if (!entry.open) open_batch(entry);
        if (entry.described) begin
          error($sformatf("batch %0d: record tag %08h of node %0d arrived after the batch was complete",
                          id, key, record.node));
        end else begin
          entry.pending.push_back(key);
        end
      end
    endfunction

    function void open_batch(wgs_batch entry);
      entry.clear();
      entry.open = 1;
      open_batches++;
    endfunction

    function void close_if_done(wgs_batch entry);
      if (entry.open && entry.described && entry.received >= entry.count) begin
        entry.open        = 0;
        entry.finished_at = now;
        open_batches--;
      end
    endfunction

    function void match_record(wgs_batch entry, int id, int unsigned key);
      record_t record = records[key];
      if (record.node != entry.node || record.index < entry.first || record.index >= entry.first + entry.count) begin
        error($sformatf("batch %0d (node %0d, positions %0d to %0d) carries node %0d position %0d",
                        id, entry.node, entry.first % POSITIONS, (entry.first + entry.count - 1) % POSITIONS, record.node,
                        record.index % POSITIONS));
      end
      entry.received++;
      close_if_done(entry);
    endfunction

    function void desc_in(int cycle, logic [95:0] data);
      logic [63:0] word     = data[63:0];
      int          id       = data[70:64];
      int          id_node  = data[76:71];
      int          count    = data[83:77];
      bit          by_timer = data[84];
      int          position = data[95:85];
      wgs_node     state;
      wgs_batch entry = batch[id];
      int          first;

      now = cycle;
      last_output = cycle;
      descriptors_total++;
      if (id != next_batch_id)
        error($sformatf("descriptor carries batch %0d, expected batch %0d in launch order", id, next_batch_id));
      next_batch_id = (id + 1) % BATCH_IDS;

      if (id_node >= NODES) begin
        error($sformatf("descriptor of batch %0d names node %0d", id, id_node));
        return;
      end
      state = node[id_node];
      state.last_activity = cycle;
      if (count < 1 || count > MAX_SIZE)
        error($sformatf("descriptor of batch %0d node %0d has record count %0d", id, id_node, count));

      if (state.undefined) return;
      if (entry.open && entry.described) begin
        error($sformatf("batch %0d reused before its %0d records of node %0d were all sent", id, entry.count, entry.node));
        entry.open = 0;
        open_batches--;
      end
      if (!entry.open) open_batch(entry);
      entry.described    = 1;
      entry.described_at = cycle;
      entry.node         = id_node;
      entry.count        = count;

      first       = state.batched;
      entry.first = first;
      if (position != first % POSITIONS)
        error($sformatf("descriptor of batch %0d node %0d starts at position %0d, expected %0d", id, id_node,
                        position, first % POSITIONS));
      if (first + count > state.accepted)
        error($sformatf("descriptor of batch %0d node %0d holds %0d records, only %0d unbatched", id, id_node,
                        count, state.accepted - first));
      if (state.word_known && word != state.word)
        error($sformatf("descriptor of batch %0d node %0d carries word %016h, expected %016h", id, id_node,
                        word, state.word));

      if (!state.relaxed) begin
        if (!by_timer && !state.size_allowed(count))
          error($sformatf("batch %0d of node %0d launched by size with %0d records, launch size %0d", id,
                          id_node, count, state.size));
        if (by_timer && !state.timeout_any)
          error($sformatf("batch %0d of node %0d marked as launched by timeout, node has no timeout", id, id_node));
        if (count > state.size_ceiling())
          error($sformatf("batch %0d of node %0d holds %0d records, launch size %0d", id, id_node, count,
                          state.size));
        if (by_timer && first < state.accepted && cycle - state.handshake[first] < state.timeout_floor)
          error($sformatf("batch %0d of node %0d launched by timeout %0d cycles after its first record, timeout %0d",
                          id, id_node, cycle - state.handshake[first], state.timeout_floor));
      end
      if (state.descriptor_limit > 0 && first < state.accepted && cycle - state.handshake[first] > state.descriptor_limit)
        error($sformatf("descriptor of batch %0d node %0d sent %0d cycles after its first record, limit %0d",
                        id, id_node, cycle - state.handshake[first], state.descriptor_limit));

      state.batched += count;
      state.batch_sizes.push_back(count);
      state.batch_flags.push_back(by_timer);
      if (state.batched >= state.accepted && state.writes_pending == 0) begin
        state.sizes.delete();
        state.sizes.push_back(state.size);
        state.timeout_floor = state.timeout;
        state.timeout_any   = (state.timeout != 0);
      end

      foreach (entry.pending[i]) match_record(entry, id, entry.pending[i]);
      entry.pending.delete();
      close_if_done(entry);
    endfunction

    // REGISTERS
    function void reg_write(int cycle, logic [11:0] addr, logic [31:0] data);
      int      id;
      int      offset;
      wgs_node state;

      now = cycle;
      if (addr == REG_SCRATCH) begin
        scratch       = data;
        scratch_known = 1;
      end else if (addr == REG_STATUS) begin
        if (data[0]) status_parity  = 0;
        if (data[1]) status_invalid = 0;
      end else if (addr == REG_OVERFLOW) begin
        if (data[0]) begin
          overflow_flag       = 0;
          overflow_node_known = 0;
        end
      end else if (addr >= REG_NODE && addr < REG_NODE + 8 * NODES) begin
        id     = (addr - REG_NODE) / 8;
        offset = (addr - REG_NODE) % 8;
        state  = node[id];
        case (offset)
          NODE_CTRL:    write_ctrl(state, cycle, data);
          NODE_REGION:  write_region(state, data);
          NODE_DESC_LO: begin
            staging       = data;
            staging_known = 1;
          end
          NODE_DESC_HI: begin
            state.word       = {data, staging};
            state.word_known = staging_known;
          end
          default: ;
        endcase
      end
    endfunction

    // A write can take effect in any cycle before its acknowledge, so batches may show it from the start of the access.
    function void reg_write_begin(logic [11:0] addr, logic [31:0] data);
      int      id;
      int      offset;
      int      size;
      wgs_node state;
      if (addr < REG_NODE || addr >= REG_NODE + 8 * NODES) return;
      id     = (addr - REG_NODE) / 8;
      offset = (addr - REG_NODE) % 8;
      state  = node[id];
      size   = data[14:8];
      if (offset == NODE_CTRL && size != 0 && size <= MAX_SIZE) begin
        state.writes_pending++;
        if (!state.size_allowed(size)) state.sizes.push_back(size);
        state.timeout_floor = min_int(state.timeout_floor, data[25:16]);
        state.timeout_any   = state.timeout_any || data[25:16] != 0;
        if (state.enable && !data[0]) state.relaxed = 1;
      end
      if (offset == NODE_DESC_HI) state.word_known = 0;
    endfunction

    function void write_ctrl(wgs_node state, int cycle, logic [31:0] data);
      int size    = data[14:8];
      int timeout = data[25:16];
      bit enable  = data[0];
      bit was     = state.enable;
      config_t change;

      if (size == 0 || size > MAX_SIZE) return;
      if (state.writes_pending > 0) state.writes_pending--;
      if (size != state.size && !state.size_allowed(size)) state.sizes.push_back(size);
      state.size          = size;
      state.timeout       = timeout;
      state.timeout_floor = min_int(state.timeout_floor, timeout);
      state.timeout_any   = state.timeout_any || timeout != 0;
      state.enable        = enable;
      // The block applied the write before its acknowledge, so traffic of the acknowledge cycle sees it.
      if (!was && enable) begin
        state.clear_queue();
        change = '{cycle: cycle - 1, node: state.id, enable: 1, capacity: ROW_RECORDS * state.rows};
        configs.push_back(change);
      end else if (was && !enable) begin
        state.relaxed = 1;
        change = '{cycle: cycle - 1, node: state.id, enable: 0, capacity: 0};
        configs.push_back(change);
      end
    endfunction

    function void write_region(wgs_node state, logic [31:0] data);
      int base = data[5:0];
      int rows = data[14:8];
      if (state.enable || rows == 0 || base + rows > REGION_ROWS) return;
      state.base = base;
      state.rows = rows;
    endfunction

    // registers traffic cannot change
    function bit static_value(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
      int      id;
      int      offset;
      wgs_node state;
      mask = '1;
      value = '0;
      if (addr == REG_ID) begin
        value = ID_VALUE;
        return 1;
      end
      if (addr == REG_SCRATCH) begin
        value = scratch;
        if (!scratch_known) mask = '0;
        return 1;
      end
      if (addr == REG_GUARD || addr == REG_COMMIT_CHECK) return 1;
      if (addr >= REG_NODE && addr < REG_NODE + 8 * 64) begin
        id     = (addr - REG_NODE) / 8;
        offset = (addr - REG_NODE) % 8;
        if (id >= NODES) return 1;
        state = node[id];
        case (offset)
          NODE_CTRL: begin
            value = {6'd0, 10'(state.timeout), 1'b0, 7'(state.size), 7'd0, state.enable};
            return 1;
          end
          NODE_REGION: begin
            value = {17'd0, 7'(state.rows), 2'd0, 6'(state.base)};
            return 1;
          end
          NODE_DESC_LO: begin
            value = state.word[31:0];
            if (!state.word_known) mask = '0;
            return 1;
          end
          NODE_DESC_HI: begin
            value = state.word[63:32];
            if (!state.word_known) mask = '0;
            return 1;
          end
          default: return 0;
        endcase
      end
      if (addr == REG_STATUS || addr == REG_PARITY_DROPS || addr == REG_INVALID_DROPS || addr == REG_OVERFLOW ||
          addr == REG_BATCHES)
        return 0;
      return 1;
    endfunction

    function bit is_main_register(logic [11:0] addr);
      return (addr >= 12'h010 && addr <= 12'h012) || (addr >= 12'h020 && addr <= 12'h023) ||
             (addr >= REG_NODE && addr < REG_NODE + 8 * NODES);
    endfunction

    // Reads are judged at the acknowledge. The ledger lags by GRANT_DELAY cycles, which a quiet node does not notice.
    function void reg_read(logic [11:0] addr, logic [31:0] data, int start, int ack, bit exact);
      logic [31:0] value;
      logic [31:0] mask;
      read_t       access;
      now = ack;
      if (static_value(addr, value, mask)) begin
        checks++;
        if ((data & mask) != (value & mask))
          error($sformatf("register %03h read %08h, expected %08h (mask %08h)", addr, data, value, mask));
        return;
      end
      access = '{addr: addr, data: data, start: start, ack: ack, exact: exact};
      check_counter(access);
    endfunction

    function bit node_quiet(wgs_node state, read_t access);
      return state.last_activity < access.start - QUIET && !state.hold && !state.switching && !state.undefined;
    endfunction

    function bit port_quiet(read_t access);
      return last_starved < access.start - QUIET;
    endfunction

    function bit all_settled();
      if (open_batches != 0) return 0;
      for (int n = 0; n < NODES; n++) begin
        if (!node[n].launch_settled()) return 0;
        if (node[n].undefined || node[n].hold) return 0;
      end
      return 1;
    endfunction

    function void check_counter(read_t access);
      logic [11:0] addr = access.addr;
      logic [31:0] value    = access.data;
      bit          known;
      logic [31:0] expected;
      logic [31:0] mask;
      string       name;
      int          id;
      int          offset;
      wgs_node     state;

      checks++;
      known    = 0;
      expected = '0;
      mask     = '1;
      name     = $sformatf("%03h", addr);
      if (addr == REG_STATUS) begin
        known    = last_drop < access.start - QUIET;
        expected = {30'd0, status_invalid, status_parity};
        if (!known && value[31:2] != 0) error($sformatf("STATUS read %08h", value));
      end else if (addr == REG_PARITY_DROPS) begin
        known    = last_drop < access.start - QUIET;
        expected = parity_drops;
        if (!known && (value[31:16] != 0 || value > parity_drops)) error($sformatf("PARITY_DROPS read %08h", value));
      end else if (addr == REG_INVALID_DROPS) begin
        known    = last_drop < access.start - QUIET;
        expected = invalid_drops;
        if (!known && (value[31:16] != 0 || value > invalid_drops)) error($sformatf("INVALID_DROPS read %08h", value));
      end else if (addr == REG_OVERFLOW) begin
        known    = last_overflow < access.start - QUIET;
        expected = {18'd0, 6'(overflow_node), 7'd0, overflow_flag};
        if (!overflow_flag || !overflow_node_known) mask = 32'hffff_c0ff;
        if (!known && (value & 32'hffff_c0fe) != 0) error($sformatf("OVERFLOW read %08h", value));
      end else if (addr == REG_BATCHES) begin
        known    = last_output < access.start - QUIET && port_quiet(access) && all_settled();
        expected = open_batches;
        if (!known && (value[31:8] != 0 || value > BATCH_IDS)) error($sformatf("BATCHES read %08h", value));
      end else begin
        id     = (addr - REG_NODE) / 8;
        offset = (addr - REG_NODE) % 8;
        state  = node[id];
        known  = node_quiet(state, access);
        name   = $sformatf("node %0d register %0d (last activity %0d, hold %0d, switching %0d, undefined %0d)", id, offset,
                           state.last_activity, state.hold, state.switching, state.undefined);
        case (offset)
          NODE_FREE: begin

            expected = state.free_base + state.prefix_known;
            if (value[31:12] != 0 || (!state.soft_error && value > state.capacity))
              error($sformatf("%s read %0d, capacity %0d", name, value, state.capacity));
          end
          NODE_RESERVED: begin

            expected = state.reserved;
            if (value[31:12] != 0 || (!state.soft_error && value > state.capacity))
              error($sformatf("%s read %0d, capacity %0d", name, value, state.capacity));
          end
          NODE_COMMITTED: begin

            expected = state.committed_base - state.prefix_known;
            if (value[31:12] != 0 || (!state.soft_error && value > state.capacity))
              error($sformatf("%s read %0d, capacity %0d", name, value, state.capacity));
          end
          NODE_UNBATCHED: begin

            expected = state.unbatched();
            known    = known && state.launch_settled() && port_quiet(access) && open_batches == 0;
            if (value[31:12] != 0 || (!state.soft_error && value > state.capacity))
              error($sformatf("%s read %0d, capacity %0d", name, value, state.capacity));
          end
          default: ;
        endcase
      end
      if (known) begin
        if ((value & mask) != (expected & mask))
          error($sformatf("%s read %0d (%08h), expected %0d (%08h)", name, value, value, expected, expected));
      end else if (access.exact) begin
        error($sformatf("%s read %0d while traffic was under way (access from cycle %0d to %0d, last drop %0d, last output %0d, starved %0d), the value could not be judged",
                        name, value, access.start, access.ack, last_drop, last_output, last_starved));
      end
    endfunction

    // QUERIES FOR THE BENCH
    function int next_bank(int id);
      return (node[id].accepted + id) % LANES;
    endfunction

    function int bank_slot(int id, int bank);
      return node[id].bank_count[bank] - node[id].bank_read[bank];
    endfunction

    // described by cycle t, records still due after t + margin
    function int batches_busy(int t, int margin);
      int count = 0;
      for (int b = 0; b < BATCH_IDS; b++) begin
        if (batch[b].described_at < 0 || batch[b].described_at > t) continue;
        if (batch[b].open || batch[b].finished_at > t + margin) count++;
      end
      return count;
    endfunction

    function int undelivered();
      int count = 0;
      for (int n = 0; n < NODES; n++) begin
        if (node[n].undefined) continue;
        count += node[n].accepted - node[n].delivered();
      end
      return count;
    endfunction

    function int unbatched_total();
      int count = 0;
      for (int n = 0; n < NODES; n++) if (!node[n].undefined) count += node[n].unbatched();
      return count;
    endfunction

    function bit drained();
      return undelivered() == 0 && unbatched_total() == 0 && open_batches == 0;
    endfunction

    function void final_check();
      for (int n = 0; n < NODES; n++) begin
        wgs_node state = node[n];
        if (state.undefined) continue;
        if (state.held.size() != 0) error($sformatf("node %0d: %0d held records never released", n, state.held.size()));
        if (state.batched != state.accepted)
          error($sformatf("node %0d: %0d records never reached a descriptor", n, state.accepted - state.batched));
        for (int k = 0; k < state.accepted; k++) begin
          if (state.appear[k] < 0) begin
            error($sformatf("node %0d: position %0d (tag %08h) never reached the record port, %0d missing", n,
                            k % POSITIONS, state.tag[k], state.accepted - state.delivered()));
            break;
          end
        end
      end
      for (int b = 0; b < BATCH_IDS; b++) begin
        if (batch[b].open) begin
          if (batch[b].described)
            error($sformatf("batch %0d of node %0d: %0d of %0d records arrived", b, batch[b].node,
                            batch[b].received, batch[b].count));
          else
            error($sformatf("batch %0d: %0d records arrived and no descriptor", b, batch[b].pending.size()));
        end
      end
    endfunction
  endclass

endpackage
