module wgs_tb;
  import wgs_model_pkg::*;

  // CLOCKS AND RESETS
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  real  period_ns;
  int   cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic [3:0]    se_valid;
  logic [271:0]  se_data [4];
  wire  [3:0]    se_ready;
  logic          dsp_resv_valid;
  logic [5:0]    dsp_resv_node;
  logic [7:0]    dsp_resv_count;
  wire           dsp_resv_ready;
  wire           dsp_grant_valid;
  wire           dsp_grant_ok;
  logic          dsp_cpl_valid;
  logic [5:0]    dsp_cpl_node;
  logic [7:0]    dsp_cpl_count;
  wire           dsp_cpl_ready;
  wire           dsp_desc_valid;
  wire  [95:0]   dsp_desc_data;
  logic          dsp_desc_credit;
  wire  [3:0]    dsp_rec_valid;
  wire  [1023:0] dsp_rec_data;
  wire  [27:0]   dsp_rec_batch;
  logic [3:0]    dsp_rec_credit;
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic [575:0]  pt_in;
  wire  [575:0]  pt_out;
  wire  [15:0]   scan_out;

  wgs_top dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .se0_valid       (se_valid[0]),
    .se0_data        (se_data[0]),
    .se0_ready       (se_ready[0]),
    .se1_valid       (se_valid[1]),
    .se1_data        (se_data[1]),
    .se1_ready       (se_ready[1]),
    .se2_valid       (se_valid[2]),
    .se2_data        (se_data[2]),
    .se2_ready       (se_ready[2]),
    .se3_valid       (se_valid[3]),
    .se3_data        (se_data[3]),
    .se3_ready       (se_ready[3]),
    .dsp_resv_valid  (dsp_resv_valid),
    .dsp_resv_node   (dsp_resv_node),
    .dsp_resv_count  (dsp_resv_count),
    .dsp_resv_ready  (dsp_resv_ready),
    .dsp_grant_valid (dsp_grant_valid),
    .dsp_grant_ok    (dsp_grant_ok),
    .dsp_cpl_valid   (dsp_cpl_valid),
    .dsp_cpl_node    (dsp_cpl_node),
    .dsp_cpl_count   (dsp_cpl_count),
    .dsp_cpl_ready   (dsp_cpl_ready),
    .dsp_desc_valid  (dsp_desc_valid),
    .dsp_desc_data   (dsp_desc_data),
    .dsp_desc_credit (dsp_desc_credit),
    .dsp_rec_valid   (dsp_rec_valid),
    .dsp_rec_data    (dsp_rec_data),
    .dsp_rec_batch   (dsp_rec_batch),
    .dsp_rec_credit  (dsp_rec_credit),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .pt_in           (pt_in),
    .pt_out          (pt_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = random32();
    return value;
  endfunction

  // RUN CONTROL
  localparam int TEST_CYCLES      = 60000;   // watchdog of one test or seed
  localparam int RESET_CYCLES     = 40;
  localparam int REG_RESET_CYCLES = 6;

  wgs_model model;
  string    test_name;
  string    tests [$];
  int       current      = -1;   // test under way, by its code
  int       seed;
  int       bench_errors = 0;
  int       max_cycles;
  bit       finished     = 0;
  event     stepped;
  event     reg_stepped;

  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  function automatic void finish_run(bit drained);
    if (finished) return;
    finished = 1;
    if (drained) model.final_check();
    $display("SUMMARY test %s seed %0d: %0d records queued, %0d delivered, %0d descriptors, %0d grants, %0d refusals, %0d checks",
             test_name, seed, model.queued_total, model.delivered_total, model.descriptors_total,
             model.grants_total, model.refusals_total, model.checks);
    $display("SUMMARY se_ready low in %0d cycles, lane credits empty in %0d lane-cycles, descriptor credits empty in %0d cycles",
             ready_low_cycles, lane_empty_cycles, desc_empty_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) $display("BENCH PASS");
    else                     $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endfunction

  // MAIN RESET STATE
  bit main_in_reset   = 0;
  bit reset_seen      = 0;
  bit powered_up      = 0;   // a first reset has ended
  int reset_edge      = 0;
  int release_edge    = -1;
  int left_reset      = -1;
  int reset_request   = 0;
  int reset_count     = RESET_CYCLES;
  bit late_reported   = 0;

  // RECORD PRODUCER
  localparam int RECORDS_OFF         = 0;
  localparam int RECORDS_RANDOM      = 1;
  localparam int RECORDS_SWEEP       = 2;
  localparam int RECORDS_CONCENTRATE = 3;
  localparam int RECORDS_FIXED       = 4;

  localparam int KIND_GOOD          = 0;
  localparam int KIND_PARITY        = 1;
  localparam int KIND_PARITY_NODE   = 2;
  localparam int KIND_PARITY_FIELD  = 3;

  typedef struct {
    bit [3:0] mask;
    int       node [4];
    int       kind [4];
  } group_t;

  int          record_mode;
  int          record_permille;
  bit          record_unreserved;
  int          record_pair_permille;
  int          record_fixed_node;
  int          record_fixed_every;
  int          record_fixed_port;
  int          sweep_record_index;
  int          target_bank;
  int unsigned next_tag = 1;
  group_t      direct_records [$];
  int          active [$];

  typedef struct {
    int node;
    int use_left;
    int unused;
    bit early;
  } holding_t;

  int          avail [NODES];
  holding_t    holdings [$];
  int          handshakes_now;
  int          picked [NODES];

  // RESERVATIONS AND COMPLETIONS
  localparam int REQUESTS_OFF    = 0;
  localparam int REQUESTS_RANDOM = 1;
  localparam int REQUESTS_SWEEP  = 2;
  localparam int REQUESTS_FIXED  = 3;

  typedef struct {
    int node;
    int count;
    int unused;
    bit early;
  } request_t;

  typedef struct {
    int node;
    int count;
  } completion_t;

  typedef struct {
    int cycle;
    bit ok;
  } response_t;

  int          request_mode;
  int          request_permille;
  int          request_count_min;
  int          request_count_max;
  int          request_unused_permille;
  int          request_early_permille;
  int          request_invalid_permille;
  int          request_fixed_node;
  int          request_fixed_count;
  int          sweep_request_index;
  request_t    direct_requests [$];
  request_t    awaiting [$];
  completion_t direct_completions [$];
  completion_t completions [$];
  response_t   responses [$];
  int          completion_permille;
  bit          completion_hold;   // idle bus keeps the last completion

  // DISPATCHER BUFFERS AND CREDITS
  localparam int CHANNELS = 5;
  localparam int DESC     = 4;

  int credit_slots [CHANNELS];
  int credit_owed [CHANNELS];
  int block_credit [CHANNELS];
  int credit_kept [CHANNELS];
  int release_count [CHANNELS][1024];
  int delay_min [CHANNELS];
  int delay_max [CHANNELS];
  bit credit_keep [CHANNELS];
  int stall_until [CHANNELS];
  int stall_one_permille [CHANNELS];
  int stall_long_permille [CHANNELS];
  int stall_long_min;
  int stall_long_max;
  bit junk_credits;

  // MEASUREMENT
  int ready_low_cycles  = 0;
  int lane_empty_cycles = 0;
  int desc_empty_cycles = 0;
  bit expect_se_ready;
  int ready_drops       = 0;
  int window_start;
  int window_end;
  int window_cycles     = 0;
  int window_in         = 0;
  int window_out        = 0;
  int window_grants     = 0;

  // OUTPUT LOG
  typedef struct {
    int cycle;
    int node;
    int batch;
    int count;
    bit by_timer;
    int position;
  } launch_t;

  launch_t launches [$];           // descriptors in the order sent
  int      node_records [NODES];   // records seen on the lanes

  // PASS-THROUGH
  logic [575:0] pt_history [4];
  int           pt_first = -1;

  function automatic void dispatcher_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_owed[channel]  = 0;
      block_credit[channel] = 0;
      credit_kept[channel]  = 0;
      stall_until[channel]  = 0;
      for (int i = 0; i < 1024; i++) release_count[channel][i] = 0;
    end
  endfunction

  function automatic void producer_reset();
    for (int n = 0; n < NODES; n++) avail[n] = 0;
    holdings.delete();
    awaiting.delete();
    completions.delete();
    direct_completions.delete();
    direct_requests.delete();
  endfunction

  // RECORDS
  function automatic logic [271:0] make_record(int node, int kind);
    logic [255:0] payload;
    logic [5:0]   id;
    logic [9:0]   parity;
    int           bit_index;
    payload        = random256();
    payload[31:0]  = next_tag;
    next_tag++;
    id     = 6'(node);
    parity = record_parity(id, payload);
    case (kind)
      KIND_PARITY: begin
        bit_index = pick(32, 255);
        payload[bit_index] ^= 1'b1;
      end
      KIND_PARITY_NODE: begin
        bit_index = pick(0, 5);
        id[bit_index] ^= 1'b1;
      end
      KIND_PARITY_FIELD: begin
        bit_index = pick(0, 9);
        parity[bit_index] ^= 1'b1;
      end
      default: ;
    endcase
    return {parity, id, payload};
  endfunction

  function automatic logic [271:0] junk_record();
    logic [271:0] data;
    data[255:0]   = random256();
    data[31]      = 1'b1;
    data[271:256] = 16'(random32());
    return data;
  endfunction

  function automatic void consume(int node);
    holding_t held;
    if (node >= NODES || avail[node] == 0) return;
    avail[node]--;
    foreach (holdings[i]) begin
      if (holdings[i].node != node) continue;
      held = holdings[i];
      held.use_left--;
      if (held.use_left > 0) begin
        holdings[i] = held;
      end else begin
        if (!held.early) completions.push_back('{node: node, count: held.unused});
        holdings.delete(i);
      end
      return;
    end
  endfunction

  function automatic int next_bank_of(int node, int extra);
    return (model.node[node].accepted + extra + node) % LANES;
  endfunction

  function automatic int choose_node(int port);
    int count = active.size();
    int n;
    int best;
    int start;
    if (count == 0) return -1;
    case (record_mode)
      RECORDS_RANDOM: begin
        for (int attempt = 0; attempt < 12; attempt++) begin
          n = active[pick(0, count - 1)];
          if (record_unreserved || avail[n] > picked[n]) return n;
        end
        start = pick(0, count - 1);
        for (int i = 0; i < count; i++) begin
          n = active[(start + i) % count];
          if (avail[n] > picked[n]) return n;
        end
      end
      RECORDS_SWEEP: begin
        for (int i = 0; i < count; i++) begin
          n = active[(sweep_record_index + i) % count];
          if (record_unreserved || avail[n] > picked[n]) begin
            sweep_record_index = (sweep_record_index + i + 1) % count;
            return n;
          end
        end
      end
      RECORDS_CONCENTRATE: begin
        for (int round = 0; round < LANES; round++) begin
          best  = -1;
          start = pick(0, count - 1);
          for (int i = 0; i < count; i++) begin
            n = active[(start + i) % count];
            if (avail[n] > picked[n] && next_bank_of(n, picked[n]) == target_bank) begin
              best = n;
              break;
            end
          end
          if (best >= 0) return best;
          target_bank = (target_bank + 1) % LANES;
        end
      end
      default: ;
    endcase
    return -1;
  endfunction

  function automatic void drive_records(int now);
    logic [271:0] data [4];
    bit   [3:0]   valid;
    int           node_of [4];
    group_t       group;

    valid          = '0;
    handshakes_now = 0;
    for (int n = 0; n < NODES; n++) picked[n] = 0;
    for (int p = 0; p < 4; p++) begin
      data[p]    = junk_record();
      node_of[p] = -1;
    end

    if (reset_seen && !main_in_reset) begin
      if (direct_records.size() > 0) begin
        group = direct_records[0];
        if ((group.mask & se_ready) == group.mask) begin
          for (int p = 0; p < 4; p++) begin
            if (group.mask[p]) begin
              data[p]    = make_record(group.node[p], group.kind[p]);
              valid[p]   = 1'b1;
              node_of[p] = (group.kind[p] == KIND_GOOD) ? group.node[p] : -1;
            end
          end
          void'(direct_records.pop_front());
        end
      end else if (record_mode == RECORDS_FIXED) begin
        if (now % record_fixed_every == 0 && se_ready[record_fixed_port]) begin
          data[record_fixed_port]    = make_record(record_fixed_node, KIND_GOOD);
          valid[record_fixed_port]   = 1'b1;
          node_of[record_fixed_port] = record_fixed_node;
          record_fixed_port          = (record_fixed_port + 1) % 4;
        end
      end else if (record_mode != RECORDS_OFF) begin
        for (int p = 0; p < 4; p++) begin
          int n;
          if (!se_ready[p] || !chance(record_permille)) continue;
          if (p == 1 && node_of[0] >= 0 && chance(record_pair_permille) &&
              (record_unreserved || avail[node_of[0]] > picked[node_of[0]]))
            n = node_of[0];
          else
            n = choose_node(p);
          if (n < 0) continue;
          picked[n]++;
          data[p]    = make_record(n, KIND_GOOD);
          valid[p]   = 1'b1;
          node_of[p] = n;
        end
      end
    end

    // Ports that are not ready carry junk, which the block must not take.
    for (int p = 0; p < 4; p++) begin
      if (!reset_seen || main_in_reset) valid[p] = 1'b1;
      else if (!se_ready[p]) valid[p] = chance(500);
    end

    if (reset_seen && !main_in_reset) begin
      for (int p = 0; p < 4; p++) begin
        if (!(valid[p] && se_ready[p])) continue;
        void'(model.record_in(now, p, data[p]));
        handshakes_now++;
        if (node_of[p] >= 0) consume(node_of[p]);
      end
    end

    se_valid = valid;
    for (int p = 0; p < 4; p++) se_data[p] = data[p];
  endfunction

  // REQUESTS AND COMPLETIONS
  function automatic request_t generate_request();
    request_t request;
    int       count = active.size();
    request.unused = 0;
    request.early  = 0;
    if (chance(request_invalid_permille)) begin
      case (pick(0, 2))
        0: request.node = pick(NODES, 63);
        1: request.node = (count > 0) ? active[pick(0, count - 1)] : 0;
        default: request.node = pick(0, NODES - 1);
      endcase
      request.count = (pick(0, 1) == 0) ? 0 : pick(1, 255);
      if (request.node < NODES && model.node[request.node].enable && request.count > 0) request.count = 0;
      return request;
    end
    case (request_mode)
      REQUESTS_SWEEP: begin
        request.node        = active[sweep_request_index % count];
        sweep_request_index = (sweep_request_index + 1) % count;
      end
      REQUESTS_FIXED: request.node = request_fixed_node;
      default:   request.node = active[pick(0, count - 1)];
    endcase
    request.count = (request_mode == REQUESTS_FIXED) ? request_fixed_count : pick(request_count_min, request_count_max);
    if (chance(request_unused_permille)) begin
      request.unused = pick(1, request.count);
      request.early  = chance(request_early_permille);
    end
    return request;
  endfunction

  function automatic void drive_requests(int now);
    request_t request;
    bit       valid = 0;
    if (reset_seen && !main_in_reset && dsp_resv_ready) begin
      if (direct_requests.size() > 0) begin
        request = direct_requests.pop_front();
        valid = 1;
      end else if (request_mode != REQUESTS_OFF && active.size() > 0 && chance(request_permille)) begin
        request = generate_request();
        valid = 1;
      end
      if (valid) begin
        model.request(now, request.node, request.count);
        awaiting.push_back(request);
      end
      dsp_resv_valid = valid;
      dsp_resv_node  = valid ? 6'(request.node) : 6'(random32());
      dsp_resv_count = valid ? 8'(request.count) : 8'(random32());
    end else begin
      dsp_resv_valid = 1'b1;
      dsp_resv_node  = 6'(random32());
      dsp_resv_count = 8'(random32());
    end
  endfunction

  function automatic void take_response(int now);
    request_t request;
    int       use_count;
    if (!dsp_grant_valid || awaiting.size() == 0) return;
    responses.push_back('{cycle: now, ok: dsp_grant_ok});
    request = awaiting.pop_front();
    if (!dsp_grant_ok || request.node >= NODES || request.count == 0) return;
    use_count = request.count - request.unused;
    if (use_count == 0) begin
      completions.push_back('{node: request.node, count: request.count});
      return;
    end
    avail[request.node] += use_count;
    holdings.push_back('{node: request.node, use_left: use_count, unused: request.unused, early: request.early});
    if (request.early) completions.push_back('{node: request.node, count: request.unused});
  endfunction

  function automatic void drive_completions(int now);
    completion_t completion;
    bit          valid = 0;
    if (reset_seen && !main_in_reset && dsp_cpl_ready) begin
      if (direct_completions.size() > 0) begin
        completion = direct_completions.pop_front();
        valid = 1;
      end else if (completions.size() > 0 && chance(completion_permille)) begin
        completion = completions.pop_front();
        valid = 1;
      end
      if (valid) model.completion(now, completion.node, completion.count);
      dsp_cpl_valid = valid;
      if (valid || !completion_hold) begin
        dsp_cpl_node  = valid ? 6'(completion.node) : 6'(random32());
        dsp_cpl_count = valid ? 8'(completion.count) : 8'(random32());
      end
    end else begin
      dsp_cpl_valid = 1'b1;
      dsp_cpl_node  = 6'(random32());
      dsp_cpl_count = 8'(random32());
    end
  endfunction

  // CREDITS
  function automatic void receive(int channel, int now);
    if (block_credit[channel] == 0) begin
      fail($sformatf("%s sent with no credit", channel == DESC ? "descriptor" : $sformatf("record on lane %0d", channel)));
      return;
    end
    block_credit[channel]--;
    if (credit_keep[channel]) begin
      credit_kept[channel]++;
    end else begin
      int due = (now + pick(delay_min[channel], delay_max[channel])) % 1024;
      release_count[channel][due]++;
    end
  endfunction

  function automatic void drive_credits(int now);
    bit [CHANNELS-1:0] pulse = '0;
    bit                starved = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (reset_seen && !main_in_reset) begin
        credit_owed[channel] += release_count[channel][now % 1024];
        release_count[channel][now % 1024] = 0;
        if (credit_owed[channel] > 0 && now >= stall_until[channel] && !chance(stall_one_permille[channel])) begin
          pulse[channel] = 1'b1;
          credit_owed[channel]--;
          block_credit[channel]++;
        end
        if (chance(stall_long_permille[channel])) stall_until[channel] = now + pick(stall_long_min, stall_long_max);
        if (block_credit[channel] < ((channel == DESC) ? 1 : 16)) starved = 1;
        if (block_credit[channel] == 0 && channel == DESC) desc_empty_cycles++;
        if (block_credit[channel] == 0 && channel != DESC) lane_empty_cycles++;
      end else begin
        pulse[channel] = junk_credits && chance(300);
      end
    end
    if (starved) model.last_starved = now;
    dsp_rec_credit  = pulse[3:0];
    dsp_desc_credit = pulse[DESC];
  endfunction

  function automatic void release_kept(int channel, int spread);
    int now = cycle;
    for (int i = 0; i < credit_kept[channel]; i++) begin
      int due = (now + 1 + pick(0, spread)) % 1024;
      release_count[channel][due]++;
    end
    credit_kept[channel] = 0;
    credit_keep[channel] = 0;
  endfunction

  // MONITORS
  function automatic void watch_outputs(int now);
    if (dsp_desc_valid) begin
      receive(DESC, now);
      model.desc_in(now, dsp_desc_data);
      launches.push_back('{cycle: now, node: int'(dsp_desc_data[76:71]), batch: int'(dsp_desc_data[70:64]),
                           count: int'(dsp_desc_data[83:77]), by_timer: dsp_desc_data[84],
                           position: int'(dsp_desc_data[95:85])});
    end
    for (int b = 0; b < LANES; b++) begin
      int unsigned key = dsp_rec_data[256 * b +: 32];
      if (!dsp_rec_valid[b]) continue;
      receive(b, now);
      model.rec_in(now, b, dsp_rec_data[256 * b +: 256], int'(dsp_rec_batch[7 * b +: 7]));
      if (model.records.exists(key) && model.records[key].node < NODES) node_records[model.records[key].node]++;
    end
  endfunction

  function automatic void track_reset(int now);
    if (!rst_n) begin
      if (!main_in_reset) begin
        main_in_reset = 1;
        reset_seen    = 1;
        reset_edge    = now;
        late_reported = 0;
        model.main_reset(now);
        producer_reset();
        dispatcher_reset();
      end
      release_edge = -1;
      return;
    end
    if (!main_in_reset) return;
    if (release_edge < 0) release_edge = now;
    if (dsp_resv_ready) begin
      if (now - release_edge > 12)
        fail($sformatf("dsp_resv_ready rose %0d cycles after the first edge with rst_n high", now - release_edge));
      if (se_ready != 4'hf || !dsp_cpl_ready)
        fail($sformatf("leaving reset: se_ready %b and dsp_cpl_ready %b are not high with dsp_resv_ready",
                       se_ready, dsp_cpl_ready));
      main_in_reset = 0;
      left_reset    = now;
      for (int channel = 0; channel < CHANNELS; channel++) credit_owed[channel] = credit_slots[channel];
    end else if (now - release_edge > 12 && !late_reported) begin
      fail("dsp_resv_ready did not rise within 12 cycles of the release of rst_n");
      late_reported = 1;
    end
  endfunction

  function automatic void check_reset_outputs(int now);
    if (se_ready != 0 || dsp_resv_ready || dsp_cpl_ready)
      fail($sformatf("in reset: se_ready %b, dsp_resv_ready %b, dsp_cpl_ready %b", se_ready, dsp_resv_ready,
                     dsp_cpl_ready));
    if (dsp_grant_valid || dsp_desc_valid || dsp_rec_valid != 0)
      fail($sformatf("in reset: dsp_grant_valid %b, dsp_desc_valid %b, dsp_rec_valid %b", dsp_grant_valid,
                     dsp_desc_valid, dsp_rec_valid));
  endfunction

  function automatic void check_readies(int now);
    if (se_ready != 4'hf) ready_low_cycles++;
    if (!dsp_resv_ready || !dsp_cpl_ready)
      fail($sformatf("out of reset: dsp_resv_ready %b, dsp_cpl_ready %b", dsp_resv_ready, dsp_cpl_ready));
    if (expect_se_ready && se_ready != 4'hf) begin
      ready_drops++;
      if (ready_drops <= 5) fail($sformatf("se_ready %b fell under the sustained load", se_ready));
    end
  endfunction

  function automatic void pass_through(int now);
    logic [575:0] value;
    if (pt_first >= 0 && now >= pt_first + 2 && pt_out !== pt_history[(now - 2) % 4])
      fail($sformatf("pt_out differs from pt_in of cycle %0d", now - 2));
    for (int i = 0; i < 18; i++) value[32 * i +: 32] = random32();
    pt_in               = value;
    pt_history[now % 4] = value;
    if (pt_first < 0) pt_first = now;
  endfunction

  function automatic void control_reset();
    if (reset_request > 0) begin
      rst_n         = 1'b0;
      reset_count   = reset_request;
      reset_request = 0;
    end else if (reset_count > 0) begin
      reset_count--;
      if (reset_count == 0) rst_n = 1'b1;
    end
  endfunction

  function automatic void measure(int now);
    if (now < window_start || now >= window_end) return;
    window_cycles++;
    window_in     += handshakes_now;
    window_out    += $countones(dsp_rec_valid);
    window_grants += dsp_grant_valid;
  endfunction

  function automatic void step();
    int now = cycle;
    track_reset(now);
    // At power-on the registers start from any value, and the reset synchronizers clear only
    // at the first edge, so the outputs are judged from the second edge of the first reset.
    if (reset_seen && main_in_reset && (powered_up || now - reset_edge >= 2)) check_reset_outputs(now);
    if (reset_seen && !main_in_reset) powered_up = 1;
    if (reset_seen && !main_in_reset) begin
      check_readies(now);
      watch_outputs(now);
      model.tick(now, dsp_grant_valid, dsp_grant_ok);
      take_response(now);
    end
    drive_records(now);
    drive_requests(now);
    drive_completions(now);
    drive_credits(now);
    pass_through(now);
    control_reset();
    if (!main_in_reset) measure(now);
    if (now > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run(0);
    end
    if (total_errors() > 40) begin
      $display("too many errors, stopping");
      finish_run(0);
    end
  endfunction

  always @(negedge clk) begin
    if (model != null) begin
      step();
      ->stepped;
    end
  end

  // REGISTER PORT AGENT
  class reg_access;
    bit          write;
    bit          reset_only;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int          reset_after;
    int          reset_hold;
    bit          exact;
    bit          drive_wdata;
    bit          judged;
    bit          done;
    bit          interrupted;
    int          start;
    int          ack;

    function new(bit write, logic [11:0] addr, logic [31:0] wdata);
      this.write       = write;
      this.addr        = addr;
      this.wdata       = wdata;
      this.reset_only  = 0;
      this.reset_after = -1;
      this.reset_hold  = 0;
      this.exact       = 0;
      this.drive_wdata = 0;
      this.judged      = 1;
      this.done        = 0;
      this.interrupted = 0;
    endfunction
  endclass

  localparam int AGENT_IDLE  = 0;
  localparam int AGENT_WAIT  = 1;
  localparam int AGENT_HOLD  = 2;
  localparam int AGENT_RESET = 3;

  int        agent_state    = AGENT_RESET;
  int        agent_count    = REG_RESET_CYCLES;
  int        agent_gap      = 0;
  int        agent_wait     = 0;
  int        agent_gap_max;
  reg_access agent_access;
  reg_access reg_queue [$];
  bit        reg_in_reset   = 1;
  bit        reg_reset_seen = 0;

  function automatic void agent_garbage();
    reg_req   = 1'b0;
    reg_write = 1'(random32());
    reg_addr  = 12'(random32());
    reg_wdata = random32();
  endfunction

  function automatic void agent_reset(int hold);
    reg_rst_n   = 1'b0;
    agent_count = hold;
    agent_state = AGENT_RESET;
    model.reg_reset();
    agent_garbage();
  endfunction

  function automatic void reg_step();
    bit          ack    = reg_ack;
    logic [31:0] rdata  = reg_rdata;
    reg_access   access = agent_access;

    reg_in_reset = !reg_rst_n;
    if (reg_in_reset) reg_reset_seen = 1;
    if (reg_reset_seen) begin
      if (reg_in_reset && ack) fail("reg_ack high while the register domain is in reset");
      if (!ack && rdata != 0) fail($sformatf("reg_rdata %08h while reg_ack is low", rdata));
      if (ack && agent_state != AGENT_WAIT) fail("reg_ack with no request under way");
    end

    case (agent_state)
      AGENT_RESET: begin
        agent_garbage();
        if (agent_count > 0) agent_count--;
        if (agent_count == 0) begin
          reg_rst_n   = 1'b1;
          agent_state = AGENT_IDLE;
          agent_gap   = 0;
        end
      end
      AGENT_IDLE: begin
        agent_garbage();
        if (agent_gap > 0) begin
          agent_gap--;
        end else if (reg_queue.size() > 0) begin
          access = reg_queue.pop_front();
          if (access.reset_only) begin
            access.done = 1;
            agent_reset(access.reset_hold);
          end else begin
            reg_req      = 1'b1;
            reg_write    = access.write;
            reg_addr     = access.addr;
            reg_wdata    = (access.write || access.drive_wdata) ? access.wdata : random32();
            access.start = cycle;
            if (access.write) model.reg_write_begin(access.addr, access.wdata);
            agent_access = access;
            agent_wait   = 0;
            agent_state  = AGENT_WAIT;
            if (main_in_reset) access.judged = 0;
          end
        end
      end
      AGENT_WAIT: begin
        if (ack) begin
          access.rdata = rdata;
          access.ack   = cycle;
          if (model.is_main_register(access.addr) && main_in_reset &&
              (access.start >= reset_edge || cycle - reset_edge > 45))
            fail($sformatf("reg_ack for main-domain register %03h while the main domain is in reset", access.addr));
          if (reset_seen && reset_edge > access.start) access.judged = 0;
          if (access.write) model.reg_write(cycle, access.addr, access.wdata);
          else if (access.judged) model.reg_read(access.addr, rdata, access.start, cycle, access.exact);
          access.done = 1;
          agent_state = AGENT_HOLD;
        end else begin
          if (!main_in_reset) agent_wait++;
          if (access.reset_after >= 0 && agent_wait > access.reset_after) begin
            if (access.write && model.is_main_register(access.addr)) model.reg_write(cycle, access.addr, access.wdata);
            access.interrupted = 1;
            access.done        = 1;
            agent_reset(access.reset_hold);
          end else if (agent_wait > 80) begin
            fail($sformatf("no reg_ack for the %s of register %03h", access.write ? "write" : "read", access.addr));
            access.done = 1;
            agent_state = AGENT_HOLD;
          end
        end
      end
      default: begin
        agent_garbage();
        agent_state = AGENT_IDLE;
        agent_gap   = pick(0, agent_gap_max);
      end
    endcase
  endfunction

  always @(negedge reg_clk) begin
    if (model != null) begin
      reg_step();
      ->reg_stepped;
    end
  end

  // Every knob that a test may change, as a run starts.
  function automatic void bench_defaults();
    record_mode          = RECORDS_OFF;
    record_permille      = 1000;
    record_unreserved    = 0;
    record_pair_permille = 0;
    record_fixed_node    = 0;
    record_fixed_every   = 1;
    record_fixed_port    = 0;
    sweep_record_index   = 0;
    target_bank          = 0;
    direct_records.delete();
    active.delete();

    request_mode             = REQUESTS_OFF;
    request_permille         = 1000;
    request_count_min        = 1;
    request_count_max        = 8;
    request_unused_permille  = 0;
    request_early_permille   = 0;
    request_invalid_permille = 0;
    request_fixed_node       = 0;
    request_fixed_count      = 1;
    sweep_request_index      = 0;
    completion_permille      = 1000;
    completion_hold          = 0;
    responses.delete();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_slots[channel]        = (channel == DESC) ? 16 : 32;
      delay_min[channel]           = 1;
      delay_max[channel]           = 1;
      credit_keep[channel]         = 0;
      stall_one_permille[channel]  = 0;
      stall_long_permille[channel] = 0;
    end
    stall_long_min = 20;
    stall_long_max = 300;
    junk_credits   = 1;

    expect_se_ready = 0;
    window_start    = 0;
    window_end      = 0;
    agent_gap_max   = 2;
    max_cycles      = cycle + TEST_CYCLES;
    dispatcher_reset();
    producer_reset();
  endfunction

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_stepped);
  endtask

  task automatic wait_access(reg_access access);
    while (!access.done) @(reg_stepped);
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
    reg_access access = new(1, addr, data);
    reg_queue.push_back(access);
    wait_access(access);
  endtask

  task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data);
    reg_access access = new(0, addr, '0);
    reg_queue.push_back(access);
    wait_access(access);
    data = access.rdata;
  endtask

  task automatic reg_read_exact(logic [11:0] addr, output logic [31:0] data);
    reg_access access = new(0, addr, '0);
    access.exact = 1;
    reg_queue.push_back(access);
    wait_access(access);
    data = access.rdata;
  endtask

  // read with chosen write data
  task automatic reg_check_driven(logic [11:0] addr, logic [31:0] wdata);
    reg_access access = new(0, addr, wdata);
    access.exact       = 1;
    access.drive_wdata = 1;
    reg_queue.push_back(access);
    wait_access(access);
  endtask

  task automatic reg_check(logic [11:0] addr);
    logic [31:0] data;
    reg_read_exact(addr, data);
  endtask

  task automatic reg_read_plain(logic [11:0] addr, output logic [31:0] data);
    reg_access access = new(0, addr, '0);
    access.judged = 0;
    reg_queue.push_back(access);
    wait_access(access);
    data = access.rdata;
  endtask

  function automatic logic [31:0] ctrl_word(bit enable, int size, int timeout);
    return {6'd0, 10'(timeout), 1'b0, 7'(size), 7'd0, enable};
  endfunction

  function automatic logic [31:0] region_word(int base, int rows);
    return {17'd0, 7'(rows), 2'd0, 6'(base)};
  endfunction

  task automatic config_node(int n, int base, int rows, int size, int timeout, bit word);
    reg_write_word(node_addr(n, NODE_REGION), region_word(base, rows));
    if (word) begin
      reg_write_word(node_addr(n, NODE_DESC_LO), random32());
      reg_write_word(node_addr(n, NODE_DESC_HI), random32());
    end
    reg_write_word(node_addr(n, NODE_CTRL), ctrl_word(1, size, timeout));
  endtask

  task automatic set_ctrl(int n, bit enable, int size, int timeout);
    reg_write_word(node_addr(n, NODE_CTRL), ctrl_word(enable, size, timeout));
  endtask

  task automatic wait_out_of_reset(int limit);
    int start = cycle;
    while (!(reset_seen && !main_in_reset && rst_n)) begin
      @(stepped);
      if (cycle - start > limit) begin
        fail("the block did not leave reset");
        finish_run(0);
      end
    end
  endtask

  task automatic start_up();
    wait_out_of_reset(2000);
    while (reg_in_reset || agent_state == AGENT_RESET) @(reg_stepped);
  endtask

  task automatic main_reset_pulse(int hold);
    reset_request = hold;
    @(stepped);
    while (rst_n == 1'b0) @(stepped);
  endtask

  // Start the next test or seed as a run of its own starts at time 0, so that the resets, register
  // accesses and random draws follow that run cycle for cycle. At a clk falling edge that is a
  // whole number of reg_clk periods in, both clocks run as they did from time 0, except for one
  // reg_clk falling edge 3.3 ns later, whose draws are undone. The task returns at that clk edge,
  // so that the draws a test makes before its first wait come first, as they do at time 0.
  task automatic restart_run(string what, int next_seed, output bit started);
    int  start = cycle;
    real now_ns;
    started = 0;
    model.final_check();
    while (reg_queue.size() > 0 || agent_state != AGENT_IDLE) @(reg_stepped);
    @(stepped);
    now_ns = $realtime;
    while (longint'(now_ns * 1000.0) % 64'd10000 != 0) begin
      @(stepped);
      now_ns = $realtime;
      if (cycle - start > 20000) begin
        fail($sformatf("%s: no clk edge in the phase of time 0 for seed %0d", what, next_seed));
        return;
      end
    end
    $display("%s seed %0d from reset at cycle %0d", what, next_seed, cycle);

    // SEED, KNOBS AND BOTH RESETS
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(next_seed) * 64'h0000_0100_0000_01b3);
    void'(random32());
    bench_defaults();
    rst_n         = 1'b0;
    reset_request = 0;
    reset_count   = RESET_CYCLES;
    reg_rst_n     = 1'b0;
    reg_req       = 1'b0;
    reg_in_reset  = 1;
    agent_state   = AGENT_RESET;
    agent_count   = REG_RESET_CYCLES;
    model.reg_reset();

    // EXTRA REG_CLK EDGE
    fork
      begin
        longint unsigned kept;
        kept = random_state;
        while (agent_count == REG_RESET_CYCLES) begin
          @(stepped or reg_stepped);
          if (agent_count == REG_RESET_CYCLES) kept = random_state;
        end
        random_state = kept;
        agent_count  = REG_RESET_CYCLES;
      end
    join_none
    started = 1;
  endtask

  function automatic bit split_names(string text, ref string names [$]);
    int first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] != ",") continue;
      if (i == first) return 0;
      names.push_back(text.substr(first, i - 1));
      first = i + 1;
    end
    return 1;
  endfunction

  function automatic bit producer_idle();
    int pending = 0;
    for (int n = 0; n < NODES; n++) pending += avail[n];
    return pending == 0 && awaiting.size() == 0 && completions.size() == 0 && direct_completions.size() == 0 &&
           direct_requests.size() == 0 && direct_records.size() == 0;
  endfunction

  task automatic wait_drained(int limit, string what);
    int start = cycle;
    while (!(producer_idle() && model.drained())) begin
      @(stepped);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no drain after %0d cycles (%0d records undelivered, %0d unbatched, %0d batches open)",
                       what, limit, model.undelivered(), model.unbatched_total(), model.open_batches));
        return;
      end
    end
    wait_cycles(QUIET + 8);
  endtask

  task automatic wait_responses();
    while (awaiting.size() > 0 || direct_requests.size() > 0) @(stepped);
    wait_cycles(2);
  endtask

  task automatic wait_records_sent();
    while (direct_records.size() > 0) @(stepped);
    wait_cycles(1);
  endtask

  // completions for unused reservations
  function automatic void abandon_reservations();
    foreach (holdings[i]) begin
      if (holdings[i].early) fail("bench: an early completion cannot be abandoned");
      completions.push_back('{node: holdings[i].node, count: holdings[i].use_left + holdings[i].unused});
    end
    holdings.delete();
    for (int n = 0; n < NODES; n++) avail[n] = 0;
  endfunction

  task automatic reserve(int n, int count);
    direct_requests.push_back('{node: n, count: count, unused: 0, early: 0});
    wait_responses();
  endtask

  task automatic send_group(int n0, int n1, int n2, int n3);
    group_t group;
    int     nodes [4] = '{n0, n1, n2, n3};
    group.mask = '0;
    for (int p = 0; p < 4; p++) begin
      group.node[p] = (nodes[p] < 0) ? 0 : nodes[p];
      group.kind[p] = KIND_GOOD;
      group.mask[p] = nodes[p] >= 0;
    end
    direct_records.push_back(group);
  endtask

  task automatic send_burst(int n, int count);
    while (count > 0) begin
      group_t group;
      group.mask = '0;
      for (int p = 0; p < 4; p++) begin
        group.node[p] = n;
        group.kind[p] = KIND_GOOD;
        group.mask[p] = p < count;
      end
      direct_records.push_back(group);
      count -= 4;
    end
  endtask

  task automatic send_one(int n, int port, int kind);
    group_t group;
    group.mask       = '0;
    group.mask[port] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      group.node[p] = n;
      group.kind[p] = kind;
    end
    direct_records.push_back(group);
  endtask

  task automatic credits(int lane_slots, int desc_slots, int low, int high);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_slots[channel] = (channel == DESC) ? desc_slots : lane_slots;
      delay_min[channel]    = low;
      delay_max[channel]    = high;
    end
  endtask

  task automatic traffic_off();
    request_mode = REQUESTS_OFF;
    record_mode = RECORDS_OFF;
  endtask

  // ledger read-back of idle nodes
  task automatic check_ledgers(int nodes [$]);
    logic [31:0] free_count;
    logic [31:0] reserved_count;
    logic [31:0] committed_count;
    foreach (nodes[i]) begin
      int n = nodes[i];
      reg_read_exact(node_addr(n, NODE_FREE), free_count);
      reg_read_exact(node_addr(n, NODE_RESERVED), reserved_count);
      reg_read_exact(node_addr(n, NODE_COMMITTED), committed_count);
      reg_check(node_addr(n, NODE_UNBATCHED));
      if (!model.node[n].soft_error && model.node[n].capacity > 0) begin
        if (free_count + reserved_count + committed_count != model.node[n].capacity)
          fail($sformatf("node %0d: free %0d + reserved %0d + committed %0d differs from capacity %0d", n,
                         free_count, reserved_count, committed_count, model.node[n].capacity));
      end
    end
  endtask

  task automatic check_every_ledger();
    int nodes [$];
    for (int n = 0; n < NODES; n++) nodes.push_back(n);
    check_ledgers(nodes);
  endtask

  task automatic check_globals();
    reg_check(REG_STATUS);
    reg_check(REG_PARITY_DROPS);
    reg_check(REG_INVALID_DROPS);
    reg_check(REG_OVERFLOW);
    reg_check(REG_BATCHES);
  endtask

  function automatic void pick_active(int count);
    int chosen [NODES];
    active.delete();
    for (int n = 0; n < NODES; n++) chosen[n] = 0;
    while (active.size() < count) begin
      int n = pick(0, NODES - 1);
      if (chosen[n]) continue;
      chosen[n] = 1;
      active.push_back(n);
    end
  endfunction

  `include "wgs_tb_tests.svh"

  // RUN
  function automatic int test_code(string name);
    string names [$] = '{"workload", "random", "latency", "errors", "reset", "regreset", "registers", "passthrough",
                         "review", "stress", "models", "launch"};
    foreach (names[i]) if (names[i] == name) return i;
    return -1;
  endfunction

  initial begin
    bit listed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random32());
    bench_defaults();
    listed          = split_names(test_name, tests);
    model           = new();
    se_valid        = '0;
    dsp_resv_valid  = 1'b0;
    dsp_cpl_valid   = 1'b0;
    dsp_rec_credit  = '0;
    dsp_desc_credit = 1'b0;
    reg_req         = 1'b0;
    pt_in           = '0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (!listed) begin
      fail($sformatf("test %s is not a list of tests", test_name));
      finish_run(0);
    end
    foreach (tests[i]) begin
      if (test_code(tests[i]) >= 0) continue;
      fail($sformatf("unknown test %s", tests[i]));
      finish_run(0);
    end
  end

  // The tests of a list run in turn, each from both resets and the run's seed.
  initial begin
    bit started;
    wait (model != null);
    foreach (tests[i]) begin
      if (i > 0) begin
        restart_run(tests[i], seed, started);
        if (!started) break;
      end
      current = test_code(tests[i]);
      wait (current < 0);
    end
    finish_run(1);
  end

  // Each test runs in its own process, so Verilator compiles each one as a separate function.
  initial begin
    int code;
    wait (model != null);
    code = test_code("workload");
    forever begin
      wait (current == code);
      test_workload();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("random");
    forever begin
      wait (current == code);
      test_random();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("latency");
    forever begin
      wait (current == code);
      test_latency();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("errors");
    forever begin
      wait (current == code);
      test_errors();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("reset");
    forever begin
      wait (current == code);
      test_reset();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("regreset");
    forever begin
      wait (current == code);
      test_regreset();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("registers");
    forever begin
      wait (current == code);
      test_registers();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("passthrough");
    forever begin
      wait (current == code);
      test_passthrough();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("review");
    forever begin
      wait (current == code);
      test_review();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("stress");
    forever begin
      wait (current == code);
      test_stress();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("models");
    forever begin
      wait (current == code);
      test_models();
      current = -1;
    end
  end

  initial begin
    int code;
    wait (model != null);
    code = test_code("launch");
    forever begin
      wait (current == code);
      test_launch();
      current = -1;
    end
  end

endmodule
