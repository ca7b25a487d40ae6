-- SIZES

const
  NODE_COUNT   : 1;
  PRODUCERS    : 2;
  BANKS        : 4;
  REGION       : 2;     -- slots of one node in one bank
  CAPACITY     : 8;     -- BANKS * REGION
  POSITIONS    : 8;     -- record positions are kept modulo the capacity
  MAX_COUNT    : 3;
  MAX_SIZE     : 2;
  MAX_SHARE    : 1;     -- records of one batch in one bank
  BATCH_IDS    : 2;
  CMD_DEPTH    : 2;
  LANE_CREDITS : 1;
  DESC_CREDITS : 1;

type
  node_t     : 1..NODE_COUNT;   -- node 1, so that the rotation starts at bank 1
  producer_t : scalarset(PRODUCERS);
  bank_t     : 0..BANKS-1;
  level_t    : 0..CAPACITY;
  pos_t      : 0..POSITIONS-1;
  slot_t     : 0..REGION;
  request_t  : 1..MAX_COUNT;
  unused_t   : 0..MAX_COUNT;
  size_t     : 1..MAX_SIZE;
  share_t    : 0..MAX_SHARE;
  batch_t    : 0..BATCH_IDS-1;
  flight_t   : 0..BATCH_IDS;
  config_t   : 0..1;    -- launch size 1, or size 2 with a timeout

  phase_t : enum { IDLE, WAITING, HOLDING };

  producer_r : record
    phase     : phase_t;
    node      : node_t;
    left      : unused_t;   -- records still to send
    completed : boolean;
  end;

  request_r : record
    source : producer_t;    -- kept by the dispatcher, not sent to the block
    node   : node_t;
    count  : request_t;
  end;

  ledger_r : record
    free       : level_t;
    reserved   : level_t;
    committed  : level_t;
    unbatched  : level_t;
    size       : size_t;
    timeout    : boolean;
    write_pos  : pos_t;     -- next record position, kept by the steering
    batch_pos  : pos_t;     -- oldest unbatched record
    read_count : array[bank_t] of slot_t;
    return_ptr : bank_t;
    return_pos : pos_t;
    read       : array[pos_t] of boolean;
  end;

  ring_r : record
    length : slot_t;
    entry  : array[0..REGION-1] of pos_t;
  end;

  command_r : record
    node   : node_t;
    batch  : batch_t;
    share  : share_t;
  end;

  bank_r : record
    ring     : array[node_t] of ring_r;
    commands : 0..CMD_DEPTH;
    command  : array[0..CMD_DEPTH-1] of command_r;
  end;

  batch_r : record
    node   : node_t;
    first  : pos_t;
    count  : size_t;
  end;

  -- a batch as the dispatcher collects it
  collect_r : record
    active    : boolean;
    node      : node_t;
    described : boolean;
    first     : pos_t;
    count     : size_t;
    received  : 0..MAX_SIZE;
    lane      : array[bank_t] of boolean;
    position  : array[bank_t] of pos_t;
  end;

var
  -- PRODUCERS AND DISPATCHER
  producer    : array[producer_t] of producer_r;
  requests    : 0..PRODUCERS;
  request     : array[0..PRODUCERS-1] of request_r;
  collect     : array[batch_t] of collect_r;
  lane_next   : array[node_t] of array[bank_t] of pos_t;
  first_next  : array[node_t] of pos_t;
  draining    : boolean;

  -- LEDGER AND BATCH BUILDER
  ledger      : array[node_t] of ledger_r;
  table       : array[batch_t] of batch_r;
  oldest      : batch_t;    -- ID of the oldest batch in flight
  launched    : flight_t;   -- counts since the oldest batch in flight
  described   : flight_t;
  finished    : array[bank_t] of flight_t;
  lane_credit : array[bank_t] of 0..LANE_CREDITS;
  desc_credit : 0..DESC_CREDITS;

  -- QUEUE BANKS
  bank        : array[bank_t] of bank_r;

-- HELPERS

function bank_of(n : node_t; p : pos_t) : bank_t;
begin
  return (p + n) % BANKS;
end;

function batch_length(n : node_t) : level_t;
begin
  if ledger[n].unbatched < ledger[n].size then
    return ledger[n].unbatched;
  end;
  return ledger[n].size;
end;

function share_of(n : node_t; b : bank_t) : share_t;
var s : 0..MAX_SIZE;
begin
  s := 0;
  for i : 0..MAX_SIZE-1 do
    if i < batch_length(n) & bank_of(n, (ledger[n].batch_pos + i) % POSITIONS) = b then
      s := s + 1;
    end;
  end;
  return s;
end;

function launch_ready(n : node_t) : boolean;
begin
  return ledger[n].unbatched >= ledger[n].size
       | (ledger[n].timeout & ledger[n].unbatched > 0);
end;

-- room for every reserved slot
function reservation_fits(n : node_t) : boolean;
var need : array[bank_t] of level_t;
begin
  for b : bank_t do
    need[b] := bank[b].ring[n].length;
  end;
  for i : 0..CAPACITY-1 do
    if i < ledger[n].reserved then
      alias b : bank_of(n, (ledger[n].write_pos + i) % POSITIONS) do
        if need[b] = REGION then
          return false;
        end;
        need[b] := need[b] + 1;
      end;
    end;
  end;
  return true;
end;

function drained() : boolean;
begin
  return (forall p : producer_t do producer[p].phase = IDLE end)
       & requests = 0
       & launched = 0
       & (forall n : node_t do ledger[n].reserved = 0 & ledger[n].committed = 0 end)
       & (forall id : batch_t do !collect[id].active end);
end;

-- The batch counts are kept relative to the retire count, which is what the comparisons of the
-- counts modulo 256 compute.
procedure retire();
begin
  while launched > 0 & described > 0 & (forall b : bank_t do finished[b] > 0 end) do
    undefine table[oldest];
    oldest := (oldest + 1) % BATCH_IDS;
    launched := launched - 1;
    described := described - 1;
    for b : bank_t do
      finished[b] := finished[b] - 1;
    end;
  end;
end;

-- run of returns from the pointer
procedure return_run(n : node_t);
var k : 0..BANKS;
begin
  k := 0;
  alias l : ledger[n] do
    while k < BANKS & l.read_count[l.return_ptr] > 0 do
      assert "slot returned ahead of an unread older record" l.read[l.return_pos];
      l.read[l.return_pos] := false;
      l.read_count[l.return_ptr] := l.read_count[l.return_ptr] - 1;
      l.committed := l.committed - 1;
      l.free := l.free + 1;
      l.return_pos := (l.return_pos + 1) % POSITIONS;
      l.return_ptr := (l.return_ptr + 1) % BANKS;
      k := k + 1;
    end;
  end;
  cover "run of two returns" k >= 2;
end;

-- A shift of every position of a node by four maps each bank to itself, so the shifted state
-- behaves exactly like the original. Shifting once the oldest position reaches four halves the
-- states that the checker stores.
procedure shift_positions(n : node_t);
var read : array[pos_t] of boolean;
begin
  alias l : ledger[n] do
    if l.return_pos >= BANKS then
      l.return_pos := l.return_pos - BANKS;
      l.write_pos := (l.write_pos + BANKS) % POSITIONS;
      l.batch_pos := (l.batch_pos + BANKS) % POSITIONS;
      for p : pos_t do
        read[p] := l.read[(p + BANKS) % POSITIONS];
      end;
      l.read := read;
      first_next[n] := (first_next[n] + BANKS) % POSITIONS;
      for b : bank_t do
        lane_next[n][b] := (lane_next[n][b] + BANKS) % POSITIONS;
        for i : 0..REGION-1 do
          if i < bank[b].ring[n].length then
            bank[b].ring[n].entry[i] := (bank[b].ring[n].entry[i] + BANKS) % POSITIONS;
          end;
        end;
      end;
      for id : batch_t do
        if !isundefined(table[id].node) & table[id].node = n then
          table[id].first := (table[id].first + BANKS) % POSITIONS;
        end;
        alias d : collect[id] do
          if d.active & d.node = n then
            if d.described then
              d.first := (d.first + BANKS) % POSITIONS;
            end;
            for b : bank_t do
              if d.lane[b] then
                d.position[b] := (d.position[b] + BANKS) % POSITIONS;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- The completion port has no ready and a fixed latency, so the ledger takes a completion in
-- the step that sends it. Requests still queue, so both orders against a request are covered.
procedure apply_completion(n : node_t; u : unused_t);
var moved : unused_t;
begin
  moved := u;
  if ledger[n].reserved < u then
    moved := ledger[n].reserved;
  end;
  assert "completion of a correct producer was clipped" moved = u;
  ledger[n].reserved := ledger[n].reserved - moved;
  ledger[n].free := ledger[n].free + moved;
end;

-- DISPATCHER SIDE OF A BATCH

procedure open_collect(id : batch_t; n : node_t);
begin
  alias d : collect[id] do
    if !d.active then
      d.active := true;
      d.node := n;
      d.described := false;
      d.received := 0;
      for b : bank_t do
        d.lane[b] := false;
      end;
    end;
    assert "batch ID carries another node" d.node = n;
  end;
end;

procedure close_collect(id : batch_t);
begin
  alias d : collect[id] do
    if d.described & d.received = d.count then
      for b : bank_t do
        if d.lane[b] then
          assert "record outside its batch"
            (d.position[b] + POSITIONS - d.first) % POSITIONS < d.count;
          if lane_credit[b] = LANE_CREDITS then
            error "lane credit above its initial count";
          end;
          lane_credit[b] := lane_credit[b] + 1;
        end;
      end;
      if desc_credit = DESC_CREDITS then
        error "descriptor credit above its initial count";
      end;
      desc_credit := desc_credit + 1;
      undefine d;
      d.active := false;
    end;
  end;
end;

procedure take_record(b : bank_t; n : node_t; p : pos_t; id : batch_t);
begin
  open_collect(id, n);
  alias d : collect[id] do
    if d.lane[b] then
      error "two records of one batch on one lane";
    end;
    assert "record leaves its lane out of order" p = lane_next[n][b];
    lane_next[n][b] := (p + BANKS) % POSITIONS;
    d.lane[b] := true;
    d.position[b] := p;
    d.received := d.received + 1;
  end;
  close_collect(id);
end;

procedure take_descriptor(id : batch_t);
begin
  alias t : table[id] do
    open_collect(id, t.node);
    alias d : collect[id] do
      if d.described then
        error "second descriptor for one batch";
      end;
      assert "batch does not start at the oldest unbatched record" t.first = first_next[t.node];
      first_next[t.node] := (t.first + t.count) % POSITIONS;
      cover "descriptor after the records of its batch" d.received > 0;
      d.described := true;
      d.first := t.first;
      d.count := t.count;
      if d.received > d.count then
        error "more records than the descriptor's count";
      end;
    end;
    close_collect(id);
  end;
end;

-- PRODUCERS

ruleset p : producer_t; n : node_t; c : request_t do
  rule "producer requests a reservation"
    producer[p].phase = IDLE & !draining
  ==>
  begin
    request[requests].source := p;
    request[requests].node := n;
    request[requests].count := c;
    requests := requests + 1;
    producer[p].phase := WAITING;
    producer[p].node := n;
    producer[p].left := c;
  end;
end;

ruleset p : producer_t do
  rule "producer sends a record"
    producer[p].phase = HOLDING & producer[p].left > 0
  ==>
  var n : node_t;
      b : bank_t;
  begin
    n := producer[p].node;

    -- steering and bank write
    alias l : ledger[n] do
      b := bank_of(n, l.write_pos);
      alias r : bank[b].ring[n] do
        if r.length = REGION then
          error "granted record overflows its region in the selected bank";
        end;
        r.entry[r.length] := l.write_pos;
        r.length := r.length + 1;
      end;
      l.write_pos := (l.write_pos + 1) % POSITIONS;

      -- commit
      if l.reserved = 0 then
        error "commit against a reserved count of zero";
      end;
      l.reserved := l.reserved - 1;
      l.committed := l.committed + 1;
      l.unbatched := l.unbatched + 1;
      cover "node full of committed records" l.committed = CAPACITY;
    end;

    producer[p].left := producer[p].left - 1;
    if producer[p].left = 0 & producer[p].completed then
      undefine producer[p];
      producer[p].phase := IDLE;
    end;
  end;
end;

ruleset p : producer_t; u : unused_t do
  rule "producer completes its reservation"
    producer[p].phase = HOLDING & !producer[p].completed & u <= producer[p].left
  ==>
  begin
    apply_completion(producer[p].node, u);
    cover "completion ahead of records of its reservation" u < producer[p].left;
    producer[p].left := producer[p].left - u;
    producer[p].completed := true;
    if producer[p].left = 0 then
      undefine producer[p];
      producer[p].phase := IDLE;
    end;
  end;
end;

-- SOFTWARE

-- Once software stops issuing work every path must end in the drained state, and the checker
-- flags any other state without a successor. The resume rule gives the drained state one.
rule "software stops issuing work"
  !draining
==>
begin
  draining := true;
end;

rule "software resumes after the drain"
  draining & drained()
==>
begin
  draining := false;
end;

-- LEDGER

-- The dispatcher hands each response to its oldest requester in the step the ledger answers,
-- because the response comes a fixed time after the request.
rule "ledger answers the oldest request"
  requests > 0
==>
var r : request_r;
    ok : boolean;
begin
  r := request[0];
  for i : 0..PRODUCERS-2 do
    if i + 1 < requests then
      request[i] := request[i + 1];
    end;
  end;
  requests := requests - 1;
  undefine request[requests];

  ok := ledger[r.node].free >= r.count;
  cover "request refused while another producer holds a grant"
    !ok & exists q : producer_t do producer[q].phase = HOLDING end;
  if ok then
    ledger[r.node].free := ledger[r.node].free - r.count;
    ledger[r.node].reserved := ledger[r.node].reserved + r.count;
  end;

  alias q : producer[r.source] do
    if q.phase != WAITING | q.node != r.node | q.left != r.count then
      error "response for a producer that is not waiting for it";
    end;
    if ok then
      q.phase := HOLDING;
      q.completed := false;
    else
      undefine q;
      q.phase := IDLE;
    end;
  end;
end;

ruleset n : node_t do
  rule "batch builder launches a batch"
    launch_ready(n)
    & launched < BATCH_IDS
    & (forall b : bank_t do
         bank[b].commands < CMD_DEPTH & share_of(n, b) <= lane_credit[b]
       end)
  ==>
  var id : batch_t;
      k : size_t;
  begin
    id := (oldest + launched) % BATCH_IDS;
    k := batch_length(n);
    table[id].node := n;
    table[id].first := ledger[n].batch_pos;
    table[id].count := k;

    for b : bank_t do
      alias c : bank[b].command[bank[b].commands] do
        c.node := n;
        c.batch := id;
        c.share := share_of(n, b);
        lane_credit[b] := lane_credit[b] - c.share;
      end;
      bank[b].commands := bank[b].commands + 1;
    end;

    cover "second batch in flight" launched = 1;
    ledger[n].batch_pos := (ledger[n].batch_pos + k) % POSITIONS;
    ledger[n].unbatched := ledger[n].unbatched - k;
    launched := launched + 1;
  end;
end;

rule "ledger sends the oldest descriptor"
  described < launched & desc_credit > 0
==>
begin
  desc_credit := desc_credit - 1;
  take_descriptor((oldest + described) % BATCH_IDS);
  described := described + 1;
  retire();
end;

-- QUEUE BANKS

-- A record reaches the dispatcher, and its read-out report reaches the ledger, in the step
-- that reads it. The banks are independent, so one bank can still read far ahead of another.
ruleset b : bank_t do
  rule "bank serves its oldest command"
    bank[b].commands > 0
  ==>
  var c : command_r;
      p : pos_t;
  begin
    c := bank[b].command[0];
    for i : 0..CMD_DEPTH-2 do
      if i + 1 < bank[b].commands then
        bank[b].command[i] := bank[b].command[i + 1];
      end;
    end;
    bank[b].commands := bank[b].commands - 1;
    undefine bank[b].command[bank[b].commands];

    if c.share > 0 then
      alias r : bank[b].ring[c.node] do
        if r.length = 0 then
          error "read command reaches a bank before its record";
        end;
        p := r.entry[0];
        for i : 0..REGION-2 do
          if i + 1 < r.length then
            r.entry[i] := r.entry[i + 1];
          end;
        end;
        r.length := r.length - 1;
        undefine r.entry[r.length];
      end;
      cover "bank reads ahead of the oldest unreturned record"
        b != ledger[c.node].return_ptr
        & ledger[c.node].read_count[ledger[c.node].return_ptr] = 0;
      ledger[c.node].read[p] := true;
      take_record(b, c.node, p, c.batch);

      -- read-out report
      ledger[c.node].read_count[b] := ledger[c.node].read_count[b] + 1;
      return_run(c.node);
      shift_positions(c.node);
    end;
    finished[b] := finished[b] + 1;
    retire();
  end;
end;

-- START

ruleset c : config_t do
  startstate "node enabled with its launch size and timeout"
  begin
    for p : producer_t do
      undefine producer[p];
      producer[p].phase := IDLE;
    end;
    requests := 0;
    undefine request;
    draining := false;

    for n : node_t do
      alias l : ledger[n] do
        l.free := CAPACITY;
        l.reserved := 0;
        l.committed := 0;
        l.unbatched := 0;
        l.size := 1;
        l.timeout := false;
        l.write_pos := 0;
        l.batch_pos := 0;
        for b : bank_t do
          l.read_count[b] := 0;
        end;
        l.return_ptr := n % BANKS;
        l.return_pos := 0;
        for p : pos_t do
          l.read[p] := false;
        end;
      end;
      first_next[n] := 0;
      for b : bank_t do
        lane_next[n][b] := (b + BANKS - n % BANKS) % BANKS;
      end;
    end;
    if c = 1 then
      for n : node_t do
        ledger[n].size := 2;
        ledger[n].timeout := true;
      end;
    end;

    undefine table;
    oldest := 0;
    launched := 0;
    described := 0;
    for b : bank_t do
      finished[b] := 0;
      lane_credit[b] := LANE_CREDITS;
    end;
    desc_credit := DESC_CREDITS;

    for id : batch_t do
      undefine collect[id];
      collect[id].active := false;
    end;

    for b : bank_t do
      undefine bank[b];
      for n : node_t do
        bank[b].ring[n].length := 0;
      end;
      bank[b].commands := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "free, reserved and committed add up to the capacity"
  forall n : node_t do
    ledger[n].free + ledger[n].reserved + ledger[n].committed = CAPACITY
  end;

invariant "unbatched records are committed"
  forall n : node_t do
    ledger[n].unbatched <= ledger[n].committed
  end;

invariant "unbatched records are the newest ones"
  forall n : node_t do
    (ledger[n].batch_pos + ledger[n].unbatched) % POSITIONS = ledger[n].write_pos
  end;

invariant "committed records are those written and not returned"
  forall n : node_t do
    ledger[n].committed % POSITIONS
      = (ledger[n].write_pos + POSITIONS - ledger[n].return_pos) % POSITIONS
  end;

invariant "return pointer names the bank of the oldest unreturned record"
  forall n : node_t do
    ledger[n].return_ptr = bank_of(n, ledger[n].return_pos)
  end;

invariant "a producer holding a grant can send"
  forall n : node_t do
    reservation_fits(n)
  end;

invariant "batch counts stay within the batches in flight"
  described <= launched & (forall b : bank_t do finished[b] <= launched end);
