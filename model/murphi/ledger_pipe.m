-- SIZES

const
  BANKS         : 4;
  REGION        : 2;     -- slots of the node in one bank
  CAPACITY      : 8;     -- BANKS * REGION
  POSITIONS     : 16;    -- record positions are kept modulo twice the capacity
  MAX_COUNT     : 3;
  MAX_REQUESTS  : 2;     -- requests on their way through u_resv
  MAX_COMMITS   : 2;     -- commits in one cycle
  NODE          : 1;     -- the modelled node, so that the rotation starts at bank 1
  GRANT_LATENCY : 3;     -- req_valid at u_resv to grant_valid
  CPL_LATENCY   : 2;     -- cpl_valid at u_resv to the cycle that applies it
  RETURN_WAIT   : 1;     -- counted read-out of the oldest record to the cycle that returns it

type
  bank_t     : 0..BANKS-1;
  level_t    : 0..CAPACITY;
  pos_t      : 0..POSITIONS-1;
  slot_t     : 0..REGION;
  count_t    : 0..MAX_COUNT;
  commits_t  : 0..MAX_COMMITS;
  read_set_t : 0..15;    -- bit b: bank b reports a read

  grant_r : record
    valid : boolean;
    ok    : boolean;
    count : count_t;
  end;

var
  -- SOFTWARE
  held         : level_t;    -- granted to producers and neither committed nor completed

  -- REQUEST PATH
  req_resv     : count_t;    -- u_resv input register, 0 for no request
  req_ahead    : count_t;    -- stage ahead of the loop
  grant        : grant_r;    -- loop output, the grant_valid port

  -- COMPLETION PATH
  cpl_resv     : count_t;    -- u_resv input register, 0 for no completion
  cpl_ahead    : count_t;    -- stage ahead of the ledger

  -- LEDGER
  free         : level_t;
  reserved     : level_t;
  committed    : level_t;
  read_count   : array[bank_t] of slot_t;
  return_ptr   : bank_t;

  -- REFERENCE AND GHOSTS
  ref_free     : level_t;                         -- free as a request may see it
  ref_cpl      : array[1..CPL_LATENCY] of count_t;     -- completions by age
  ref_req      : array[1..GRANT_LATENCY] of boolean;   -- requests by age
  write_pos    : pos_t;
  return_pos   : pos_t;
  read         : array[pos_t] of boolean;
  occupied     : array[bank_t] of slot_t;         -- unread records in each bank
  return_wait  : 0..RETURN_WAIT;                  -- undefined until the oldest is counted

-- HELPERS

function bank_of(p : pos_t) : bank_t;
begin
  return (p + NODE) % BANKS;
end;

function reads(r : read_set_t; b : bank_t) : boolean;
begin
  return ((r >> b) & 1) = 1;
end;

function span(from : pos_t; upto : pos_t) : level_t;
begin
  return (upto + POSITIONS - from) % POSITIONS;
end;

function requests_in_flight() : 0..GRANT_LATENCY;
var k : 0..GRANT_LATENCY;
begin
  k := 0;
  for i : 1..GRANT_LATENCY do
    if ref_req[i] then
      k := k + 1;
    end;
  end;
  return k;
end;

function oldest_unread(b : bank_t) : pos_t;
begin
  for i : 0..POSITIONS-1 do
    alias p : (return_pos + i) % POSITIONS do
      if i < span(return_pos, write_pos) & bank_of(p) = b & !read[p] then
        return p;
      end;
    end;
  end;
  error "bank reports a read with no record queued";
end;

function counted(p : pos_t) : boolean;
begin
  return read[p] & read_count[bank_of(p)] > 0;
end;

-- A shift of every position by four maps each bank to itself, so the shifted state behaves
-- exactly like the original. Shifting once the oldest position reaches four halves the states.
procedure shift_positions();
var moved : array[pos_t] of boolean;
begin
  if return_pos >= BANKS then
    return_pos := return_pos - BANKS;
    write_pos := (write_pos + POSITIONS - BANKS) % POSITIONS;
    for p : pos_t do
      moved[p] := read[(p + BANKS) % POSITIONS];
    end;
    read := moved;
  end;
end;

-- ONE CLOCK CYCLE

-- The inputs of a cycle are those at the ports of u_resv. Commits and read-out reports are
-- taken as they leave the u_resv input registers, and producers are lumped together: software
-- may commit or complete whatever it holds, which covers every set of correct producers,
-- because the ledger only sees the sums of a node.
ruleset rq : count_t; cp : count_t; cm : commits_t; rd : read_set_t do
  rule "clock"
    (rq = 0 | requests_in_flight() < MAX_REQUESTS)
    & cp + cm <= held
    & (forall b : bank_t do !reads(rd, b) | occupied[b] > 0 end)
  ==>
  var next_free     : level_t;
      next_reserved : level_t;
      decided       : grant_r;
      moved         : count_t;
      run           : 0..BANKS;
  begin
    -- reservation loop
    undefine decided;
    decided.valid := req_ahead > 0;
    next_free := free;
    if decided.valid then
      assert "request does not see the grants ahead and the completions of earlier cycles"
        free = ref_free;
      decided.ok := free >= req_ahead;
      decided.count := req_ahead;
      assert "grant differs from free >= count as the interface lets the request see free"
        decided.ok = (ref_free >= req_ahead);
      cover "request refused because of the grant of the cycle before"
        !decided.ok & grant.valid & grant.ok & free + grant.count >= req_ahead;
      cover "request refused in the cycle its completion is applied"
        !decided.ok & free + cpl_ahead >= req_ahead;
      if decided.ok then
        next_free := free - req_ahead;
        ref_free := ref_free - req_ahead;
      end;
    end;

    -- grant of the previous cycle reaches reserved
    next_reserved := reserved;
    if grant.valid & grant.ok then
      next_reserved := next_reserved + grant.count;
    end;

    -- commits and bank writes
    if cm > next_reserved then
      error "commit against a reserved count of zero";
    end;
    next_reserved := next_reserved - cm;
    for i : 1..MAX_COMMITS do
      if i <= cm then
        alias b : bank_of(write_pos) do
          if occupied[b] = REGION then
            error "granted record overflows its region in the selected bank";
          end;
          occupied[b] := occupied[b] + 1;
        end;
        write_pos := (write_pos + 1) % POSITIONS;
      end;
    end;
    committed := committed + cm;
    cover "node full of committed records" committed = CAPACITY;
    cover "two commits in one cycle" cm = MAX_COMMITS;

    -- completion
    if cpl_ahead > 0 then
      moved := cpl_ahead;
      if next_reserved < moved then
        moved := next_reserved;
      end;
      assert "completion of a correct producer was clipped" moved = cpl_ahead;
      next_reserved := next_reserved - moved;
      next_free := next_free + moved;
    end;
    ref_free := ref_free + ref_cpl[CPL_LATENCY];

    -- returns, as a run from the bank of the oldest unreturned record
    run := 0;
    while run < BANKS & read_count[(return_ptr + run) % BANKS] > 0 do
      run := run + 1;
    end;
    for i : 1..BANKS do
      if i <= run then
        alias b : (return_ptr + i - 1) % BANKS do
          read_count[b] := read_count[b] - 1;
        end;
        assert "slot returned ahead of an unread older record" read[return_pos];
        read[return_pos] := false;
        return_pos := (return_pos + 1) % POSITIONS;
      end;
    end;
    cover "run of four returns" run = BANKS;
    cover "return in the cycle of a decision" run > 0 & decided.valid;
    return_ptr := (return_ptr + run) % BANKS;
    committed := committed - run;
    next_free := next_free + run;
    ref_free := ref_free + run;

    free := next_free;
    reserved := next_reserved;

    -- read-out reports reach the counts
    for b : bank_t do
      if reads(rd, b) then
        cover "bank reads ahead of the oldest unreturned record"
          !read[return_pos] & bank_of(return_pos) != b;
        read[oldest_unread(b)] := true;
        occupied[b] := occupied[b] - 1;
        read_count[b] := read_count[b] + 1;
      end;
    end;

    -- wait of the oldest record once it is counted
    if !counted(return_pos) then
      undefine return_wait;
    elsif run > 0 | isundefined(return_wait) then
      return_wait := 0;
    elsif return_wait = RETURN_WAIT then
      error "oldest read record not returned in time";
    else
      return_wait := return_wait + 1;
    end;

    -- grant port
    if grant.valid != ref_req[GRANT_LATENCY] then
      error "response not three cycles after its request";
    end;
    if grant.valid & grant.ok then
      held := held + grant.count;
    end;
    held := held - cp - cm;

    -- pipeline registers
    grant := decided;
    req_ahead := req_resv;
    req_resv := rq;
    cpl_ahead := cpl_resv;
    cpl_resv := cp;
    for i : 2..GRANT_LATENCY do
      ref_req[GRANT_LATENCY + 2 - i] := ref_req[GRANT_LATENCY + 1 - i];
    end;
    ref_req[1] := rq > 0;
    for i : 2..CPL_LATENCY do
      ref_cpl[CPL_LATENCY + 2 - i] := ref_cpl[CPL_LATENCY + 1 - i];
    end;
    ref_cpl[1] := cp;

    shift_positions();
  end;
end;

-- START

startstate "node enabled"
begin
  held := 0;

  req_resv := 0;
  req_ahead := 0;
  undefine grant;
  grant.valid := false;
  cpl_resv := 0;
  cpl_ahead := 0;

  free := CAPACITY;
  reserved := 0;
  committed := 0;
  for b : bank_t do
    read_count[b] := 0;
    occupied[b] := 0;
  end;
  return_ptr := NODE % BANKS;

  ref_free := CAPACITY;
  for i : 1..CPL_LATENCY do
    ref_cpl[i] := 0;
  end;
  for i : 1..GRANT_LATENCY do
    ref_req[i] := false;
  end;
  write_pos := 0;
  return_pos := 0;
  for p : pos_t do
    read[p] := false;
  end;
  undefine return_wait;
end;

-- PROPERTIES

invariant "free, reserved, committed and the grant on its way add up to the capacity"
  free + reserved + committed + (grant.valid & grant.ok ? grant.count : 0) = CAPACITY;

invariant "software holds no more than is reserved"
  held + cpl_resv + cpl_ahead <= reserved;

invariant "committed records are those written to the banks and not returned"
  committed % POSITIONS = span(return_pos, write_pos);

invariant "return pointer names the bank of the oldest unreturned record"
  return_ptr = bank_of(return_pos);
