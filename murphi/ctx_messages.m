-- messages between the request port, one bank, the victim buffer, the write combiner and host memory
-- sizes: one set of two ways, three lines, two sectors of one beat each

const
  LINES : 3;
  WAYS : 2;
  SECTORS : 2;
  MQ_DEPTH : 2;
  PORT_DEPTH : 2;
  VB_DEPTH : 2;
  VERSIONS : 3;
  REQUESTS : 5;
  WRITES : 2;
  ERRORS : 1;

  -- rules of the plan, each can be switched off to show its counterexample
  FIX_EVICTION_ORDER : true;
  FIX_WAY_BARRING : true;
  FIX_WRITE_AFTER_VICTIM : true;
  FIX_HIT_BLOCKS_FREE : true;
  FIX_B_ERROR_KEEPS_HIT : true;
  FIX_B_ERROR_KEEPS_MERGE : true;
  FIX_DRAIN_WHEN_FULL : true;
  FIX_PORT_HELD_FAILS : true;
  CHECK_LINE_ORDER : true;

type
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  sector_t : 0..SECTORS-1;
  slot_t : 0..MQ_DEPTH-1;
  held_t : 0..PORT_DEPTH-1;
  entry_t : 0..VB_DEPTH-1;
  version_t : 0..VERSIONS-1;
  value_t : 0..LINES*VERSIONS;
  mask_code_t : 1..3;
  threshold_t : 1..VB_DEPTH+1;
  mask_t : array [sector_t] of boolean;
  data_t : array [sector_t] of value_t;

  op_t : enum { OP_READ, OP_WRITE };
  way_state_t : enum { W_INVALID, W_VALID, W_PENDING };
  fill_kind_t : enum { F_NONE, F_VICTIM, F_HOST };

  way_r : record
    state : way_state_t;
    tag : line_t;
    dirty : mask_t;
    data : data_t;
  end;

  -- failed: accepted before a failed refill of its line that it waits on
  held_r : record
    line : line_t;
    op : op_t;
    mask : mask_t;
    wdata : data_t;
    expect : data_t;
    failed : boolean;
  end;

  miss_r : record
    valid : boolean;
    age : slot_t;
    line : line_t;
    op : op_t;
    mask : mask_t;
    wdata : data_t;
    expect : data_t;
    failed : boolean;
    primary : boolean;
    way : way_t;
    victim_unread : boolean;
    victim_line : line_t;
    victim_mask : mask_t;
    data_unwritten : boolean;
    miss_unsent : boolean;
    fill_pending : boolean;
  end;

  fill_r : record
    kind : fill_kind_t;
    entry : entry_t;
    line : line_t;
  end;

  entry_r : record
    valid : boolean;
    age : entry_t;
    line : line_t;
    mask : mask_t;
    data : data_t;
    dirty : boolean;
    draining : boolean;
    failed : boolean;
    hits : 0..MQ_DEPTH;
  end;

  write_r : record
    valid : boolean;
    line : line_t;
    data : data_t;
  end;

var
  held : array [held_t] of held_r;
  held_count : 0..PORT_DEPTH;
  ways : array [way_t] of way_r;
  queue : array [slot_t] of miss_r;
  evict_valid : boolean;
  evict_owner_valid : boolean;
  evict_owner : slot_t;
  evict_line : line_t;
  evict_mask : mask_t;
  evict_data : data_t;
  fills : array [slot_t] of fill_r;
  entries : array [entry_t] of entry_r;
  writes : array [entry_t] of write_r;
  memory : array [line_t] of data_t;
  latest : array [line_t] of array [sector_t] of version_t;
  lost : array [line_t] of boolean;
  threshold : threshold_t;
  requests_left : 0..REQUESTS;
  writes_left : 0..WRITES;
  errors_left : 0..ERRORS;

-- values carry their line, so that data of one line is never taken for another
function encode(line : line_t; version : version_t) : value_t;
begin
  return 1 + line * VERSIONS + version;
end;

function version_of(value : value_t) : version_t;
begin
  return (value - 1) % VERSIONS;
end;

function line_of(value : value_t) : line_t;
begin
  return (value - 1) / VERSIONS;
end;

function mask_of(code : mask_code_t; sector : sector_t) : boolean;
begin
  if sector = 0 then
    return code = 1 | code = 3;
  else
    return code = 2 | code = 3;
  end;
end;

function any_dirty(mask : mask_t) : boolean;
begin
  return exists s : sector_t do mask[s] end;
end;

function full_mask(mask : mask_t) : boolean;
begin
  return forall s : sector_t do mask[s] end;
end;

function current(line : line_t) : data_t;
var result : data_t;
begin
  for s : sector_t do
    result[s] := encode(line, latest[line][s]);
  end;
  return result;
end;

-- miss queue

function queue_count() : 0..MQ_DEPTH;
var count : 0..MQ_DEPTH;
begin
  count := 0;
  for i : slot_t do
    if queue[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_slot() : slot_t;
begin
  for i : slot_t do
    if !queue[i].valid then
      return i;
    end;
  end;
  error "no free miss-queue slot";
end;

function line_waiting(line : line_t) : boolean;
begin
  return exists i : slot_t do queue[i].valid & queue[i].line = line end;
end;

function way_referenced(way : way_t) : boolean;
begin
  return exists i : slot_t do
    queue[i].valid & queue[i].primary & queue[i].way = way
  end;
end;

function way_awaits_fill(way : way_t) : boolean;
begin
  return exists i : slot_t do
    queue[i].valid & queue[i].primary & queue[i].way = way
    & (queue[i].miss_unsent | queue[i].fill_pending)
  end;
end;

function way_allowed(way : way_t) : boolean;
begin
  if FIX_WAY_BARRING then
    return !way_referenced(way);
  else
    return !way_awaits_fill(way);
  end;
end;

function way_choice(way : way_t) : boolean;
begin
  if !way_allowed(way) then
    return false;
  end;
  if ways[way].state = W_INVALID then
    return true;
  end;
  return !exists w : way_t do way_allowed(w) & ways[w].state = W_INVALID end;
end;

function hit_way(line : line_t) : boolean;
begin
  return exists w : way_t do ways[w].state = W_VALID & ways[w].tag = line end;
end;

procedure retire(slot : slot_t);
begin
  for i : slot_t do
    if queue[i].valid & queue[i].age > queue[slot].age then
      queue[i].age := queue[i].age - 1;
    end;
  end;
  if evict_owner_valid & evict_owner = slot then
    evict_owner_valid := false;
    undefine evict_owner;
  end;
  undefine queue[slot];
  queue[slot].valid := false;
end;

procedure check_read(line : line_t; got : data_t; expect : data_t; failed : boolean);
begin
  assert !failed "read accepted before a failed refill of its line returns data";
  if !lost[line] then
    for s : sector_t do
      assert got[s] = expect[s] "read returns data other than the latest write";
    end;
  end;
end;

procedure check_write(failed : boolean);
begin
  assert !failed "write accepted before a failed refill of its line is applied";
end;

-- apply the waiting requests of a line in acceptance order, then retire them
procedure serve_secondaries(line : line_t; way : way_t);
var found : boolean;
begin
  for age : slot_t do
    for i : slot_t do
      if queue[i].valid & !queue[i].primary & queue[i].line = line & queue[i].age = age then
        if queue[i].op = OP_READ then
          check_read(line, ways[way].data, queue[i].expect, queue[i].failed);
        else
          check_write(queue[i].failed);
          for s : sector_t do
            if queue[i].mask[s] then
              ways[way].data[s] := queue[i].wdata[s];
              ways[way].dirty[s] := true;
            end;
          end;
        end;
      end;
    end;
  end;
  found := true;
  while found do
    found := false;
    for i : slot_t do
      if !found & queue[i].valid & !queue[i].primary & queue[i].line = line then
        retire(i);
        found := true;
      end;
    end;
  end;
end;

procedure try_complete(slot : slot_t);
var way : way_t;
var line : line_t;
begin
  alias m : queue[slot] do
    if m.primary & !m.victim_unread & !m.data_unwritten & !m.miss_unsent & !m.fill_pending then
      way := m.way;
      line := m.line;
      if m.op = OP_READ then
        check_read(line, ways[way].data, m.expect, m.failed);
      end;
      if ways[way].state = W_PENDING & ways[way].tag = line then
        ways[way].state := W_VALID;
      end;
      retire(slot);
      serve_secondaries(line, way);
    end;
  end;
end;

-- victim buffer

function entry_count() : 0..VB_DEPTH;
var count : 0..VB_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function entry_match(line : line_t) : boolean;
begin
  return exists e : entry_t do entries[e].valid & entries[e].line = line end;
end;

function write_outstanding(line : line_t) : boolean;
begin
  return exists e : entry_t do writes[e].valid & writes[e].line = line end;
end;

procedure free_entry(e : entry_t);
begin
  assert !entries[e].dirty "victim entry freed with data that was never written back";
  if entries[e].failed then
    lost[entries[e].line] := true;
  end;
  for f : entry_t do
    if entries[f].valid & entries[f].age > entries[e].age then
      entries[f].age := entries[f].age - 1;
    end;
  end;
  undefine entries[e];
  entries[e].valid := false;
end;

function drain_wanted() : boolean;
var count : 0..VB_DEPTH;
begin
  count := entry_count();
  if FIX_DRAIN_WHEN_FULL then
    return count >= threshold | count = VB_DEPTH | evict_valid;
  else
    return count >= threshold;
  end;
end;

function drain_candidate(e : entry_t) : boolean;
begin
  return entries[e].valid & entries[e].dirty & !entries[e].draining;
end;

function oldest_candidate(e : entry_t) : boolean;
begin
  return drain_candidate(e)
    & !exists f : entry_t do drain_candidate(f) & entries[f].age < entries[e].age end;
end;

-- request port

procedure pop_held();
begin
  for i : held_t do
    if i + 1 < held_count then
      held[i] := held[i + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

-- the port answers a failed read with rsp_error and drops a failed write
procedure answer_failed_held();
var kept : 0..PORT_DEPTH;
begin
  kept := 0;
  for i : held_t do
    if i < held_count & !held[i].failed then
      if kept != i then
        held[kept] := held[i];
      end;
      kept := kept + 1;
    end;
  end;
  for i : held_t do
    if i >= kept then
      undefine held[i];
    end;
  end;
  held_count := kept;
end;

-- fill arrives at the bank from the victim buffer or from host memory
procedure deliver_fill(slot : slot_t; data : data_t; failed : boolean);
var line : line_t;
var way : way_t;
var found : boolean;
begin
  alias m : queue[slot] do
    assert m.valid & m.primary & m.fill_pending "fill for a miss-queue slot that awaits none";
    line := m.line;
    way := m.way;
    m.fill_pending := false;
    if !failed then
      for s : sector_t do
        if !(m.op = OP_WRITE & m.mask[s]) then
          ways[way].data[s] := data[s];
        end;
      end;
      try_complete(slot);
    else
      -- refill error: way left invalid, reads get rsp_error, writes are dropped
      assert !entry_match(line) & !write_outstanding(line) "refill error while the line is held above the bank";
      ways[way].state := W_INVALID;
      undefine ways[way].tag;
      for s : sector_t do
        ways[way].dirty[s] := false;
        ways[way].data[s] := 0;
        latest[line][s] := version_of(memory[line][s]);
      end;
      retire(slot);
      found := true;
      while found do
        found := false;
        for i : slot_t do
          if !found & queue[i].valid & queue[i].line = line then
            retire(i);
            found := true;
          end;
        end;
      end;

      -- requests of the line held at the port were accepted before the failure and wait on it too
      for i : held_t do
        if i < held_count then
          if held[i].line = line then
            held[i].failed := true;
          end;
        end;
      end;
      if FIX_PORT_HELD_FAILS then
        answer_failed_held();
      end;
    end;
  end;
end;

-- the drain threshold register may hold any value, up to one above the depth
ruleset t : threshold_t do
startstate "reset"
begin
  for i : held_t do
    undefine held[i];
  end;
  held_count := 0;
  for w : way_t do
    ways[w].state := W_INVALID;
    undefine ways[w].tag;
    for s : sector_t do
      ways[w].dirty[s] := false;
      ways[w].data[s] := 0;
    end;
  end;
  for i : slot_t do
    undefine queue[i];
    queue[i].valid := false;
    undefine fills[i];
    fills[i].kind := F_NONE;
  end;
  evict_valid := false;
  evict_owner_valid := false;
  undefine evict_owner;
  undefine evict_line;
  undefine evict_mask;
  undefine evict_data;
  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
    undefine writes[e];
    writes[e].valid := false;
  end;
  for l : line_t do
    lost[l] := false;
    for s : sector_t do
      memory[l][s] := encode(l, 0);
      latest[l][s] := 0;
    end;
  end;
  threshold := t;
  requests_left := REQUESTS;
  writes_left := WRITES;
  errors_left := ERRORS;
end;
end;

-- requests are accepted in order, and the expected data of a read is fixed at acceptance
procedure accept(var request : held_r; line : line_t; write : boolean; code : mask_code_t);
begin
  requests_left := requests_left - 1;
  request.line := line;
  request.op := write ? OP_WRITE : OP_READ;
  request.failed := false;
  for s : sector_t do
    request.mask[s] := write & mask_of(code, s);
  end;
  if write then
    writes_left := writes_left - 1;
    for s : sector_t do
      if request.mask[s] then
        latest[line][s] := latest[line][s] + 1;
        request.wdata[s] := encode(line, latest[line][s]);
      end;
    end;
  else
    request.expect := current(line);
  end;
end;

function way_for_entry(line : line_t; way : way_t) : boolean;
begin
  if line_waiting(line) | hit_way(line) then
    return way = 0;
  end;
  return way_choice(way);
end;

-- one miss-queue credit per entry, since a hit returns its credit at once
function bank_credit() : boolean;
begin
  return queue_count() < MQ_DEPTH;
end;

-- a request is held only while a refill of its line is on its way from host memory and an error can still come,
-- because a held request that no failure reaches behaves as one accepted when it enters the bank
function may_hold(line : line_t) : boolean;
begin
  return errors_left > 0 & exists i : slot_t do fills[i].kind = F_HOST & fills[i].line = line end;
end;

procedure enter_bank(request : held_r; way : way_t);
var slot : slot_t;
var line : line_t;
var write : boolean;
begin
  line := request.line;
  write := request.op = OP_WRITE;

  if line_waiting(line) then
    slot := free_slot();
    queue[slot].valid := true;
    queue[slot].age := queue_count() - 1;
    queue[slot].line := line;
    queue[slot].op := request.op;
    queue[slot].mask := request.mask;
    queue[slot].failed := request.failed;
    queue[slot].primary := false;
    if write then
      queue[slot].wdata := request.wdata;
    else
      queue[slot].expect := request.expect;
    end;

  elsif hit_way(line) then
    for w : way_t do
      if ways[w].state = W_VALID & ways[w].tag = line then
        if write then
          check_write(request.failed);
          for s : sector_t do
            if request.mask[s] then
              ways[w].data[s] := request.wdata[s];
              ways[w].dirty[s] := true;
            end;
          end;
        else
          check_read(line, ways[w].data, request.expect, request.failed);
        end;
      end;
    end;

  else
    slot := free_slot();
    alias m : queue[slot] do
      m.valid := true;
      m.age := queue_count() - 1;
      m.line := line;
      m.op := request.op;
      m.mask := request.mask;
      m.failed := request.failed;
      m.primary := true;
      m.way := way;
      if write then
        m.wdata := request.wdata;
      else
        m.expect := request.expect;
      end;
      m.victim_unread := ways[way].state != W_INVALID & any_dirty(ways[way].dirty);
      if m.victim_unread then
        m.victim_line := ways[way].tag;
        m.victim_mask := ways[way].dirty;
      end;
      m.data_unwritten := write;
      m.miss_unsent := !(write & full_mask(request.mask));
      m.fill_pending := false;
    end;
    ways[way].state := W_PENDING;
    ways[way].tag := line;
    ways[way].dirty := request.mask;
  end;
end;

-- a request goes straight on into the bank while no request is held and the bank holds a credit
ruleset line : line_t; write : boolean; code : mask_code_t; way : way_t do
  rule "request"
    requests_left > 0
    & held_count < PORT_DEPTH
    & (write -> writes_left > 0)
    & (!write -> code = 3)
    & ((held_count = 0 & bank_credit()) ? way_for_entry(line, way) : (way = 0 & may_hold(line)))
  ==>
  var request : held_r;
  begin
    accept(request, line, write, code);
    if held_count = 0 & bank_credit() then
      enter_bank(request, way);
    else
      held[held_count] := request;
      held_count := held_count + 1;
    end;
  end;
end;

-- the oldest held request enters the bank in any step once a credit has returned
ruleset way : way_t do
  rule "port to bank"
    held_count > 0 & bank_credit() & way_for_entry(held[0].line, way)
  ==>
  var request : held_r;
  begin
    request := held[0];
    pop_held();
    enter_bank(request, way);
  end;
end;

-- the dirty victim is read into the eviction buffer, oldest miss first
ruleset slot : slot_t do
  rule "victim read"
    queue[slot].valid & queue[slot].primary & queue[slot].victim_unread & !evict_valid
    & !exists i : slot_t do
        queue[i].valid & queue[i].primary & queue[i].victim_unread & queue[i].age < queue[slot].age
      end
  ==>
  begin
    evict_valid := true;
    evict_owner_valid := true;
    evict_owner := slot;
    evict_line := queue[slot].victim_line;
    evict_mask := queue[slot].victim_mask;
    evict_data := ways[queue[slot].way].data;
    queue[slot].victim_unread := false;
    undefine queue[slot].victim_line;
    undefine queue[slot].victim_mask;
    try_complete(slot);
  end;
end;

-- write-miss data goes into the allocated way in a later slot
ruleset slot : slot_t do
  rule "write miss data"
    queue[slot].valid & queue[slot].primary & queue[slot].data_unwritten
    & (FIX_WRITE_AFTER_VICTIM -> !queue[slot].victim_unread)
  ==>
  begin
    check_write(queue[slot].failed);
    for s : sector_t do
      if queue[slot].mask[s] then
        ways[queue[slot].way].data[s] := queue[slot].wdata[s];
      end;
    end;
    queue[slot].data_unwritten := false;
    try_complete(slot);
  end;
end;

-- miss message, looked up in the victim buffer as it arrives
ruleset slot : slot_t do
  rule "miss message"
    queue[slot].valid & queue[slot].primary & queue[slot].miss_unsent
    & !queue[slot].victim_unread
    & (FIX_EVICTION_ORDER
       -> !evict_valid
          & !exists i : slot_t do
              queue[i].valid & queue[i].primary & queue[i].victim_unread & queue[i].age < queue[slot].age
            end)
    & (!FIX_EVICTION_ORDER -> !(evict_valid & evict_owner_valid & evict_owner = slot))
  ==>
  var line : line_t;
  begin
    line := queue[slot].line;
    if CHECK_LINE_ORDER then
      assert !(evict_valid & evict_line = line)
        & !exists i : slot_t do
            queue[i].valid & queue[i].primary & queue[i].victim_unread & queue[i].victim_line = line
          end
        "miss message sent while an eviction of its line is still in the bank";
    end;
    queue[slot].miss_unsent := false;
    queue[slot].fill_pending := true;
    if entry_match(line) then
      for e : entry_t do
        if entries[e].valid & entries[e].line = line then
          entries[e].hits := entries[e].hits + 1;
          fills[slot].kind := F_VICTIM;
          fills[slot].entry := e;
          fills[slot].line := line;
        end;
      end;
    else
      assert !write_outstanding(line) "refill issued while a writeback of its line is outstanding";
      fills[slot].kind := F_HOST;
      fills[slot].line := line;
      undefine fills[slot].entry;
    end;
  end;
end;

-- eviction beats, granted once the victim buffer can take them
rule "eviction"
  evict_valid & (entry_match(evict_line) | entry_count() < VB_DEPTH)
==>
var placed : boolean;
begin
  if entry_match(evict_line) then
    for e : entry_t do
      if entries[e].valid & entries[e].line = evict_line then
        for s : sector_t do
          assert evict_mask[s] | evict_data[s] = entries[e].data[s]
            "merging eviction lacks the data of its victim entry";
          entries[e].mask[s] := entries[e].mask[s] | evict_mask[s];
        end;
        entries[e].data := evict_data;
        entries[e].dirty := true;
      end;
    end;
  else
    placed := false;
    for e : entry_t do
      if !placed & !entries[e].valid then
        entries[e].valid := true;
        entries[e].age := entry_count() - 1;
        entries[e].line := evict_line;
        entries[e].mask := evict_mask;
        entries[e].data := evict_data;
        entries[e].dirty := true;
        entries[e].draining := false;
        entries[e].failed := false;
        entries[e].hits := 0;
        placed := true;
      end;
    end;
  end;
  evict_valid := false;
  evict_owner_valid := false;
  undefine evict_owner;
  undefine evict_line;
  undefine evict_mask;
  undefine evict_data;
end;

-- write combiner: oldest dirty entry, one AW and two W beats
ruleset e : entry_t do
  rule "drain"
    drain_wanted() & oldest_candidate(e)
  ==>
  begin
    entries[e].draining := true;
    entries[e].dirty := false;
    writes[e].valid := true;
    writes[e].line := entries[e].line;
    writes[e].data := entries[e].data;
  end;
end;

-- host memory takes the burst and answers on B
ruleset e : entry_t; okay : boolean do
  rule "write response"
    writes[e].valid & (!okay -> errors_left > 0)
  ==>
  var line : line_t;
  var free : boolean;
  begin
    line := writes[e].line;
    if okay then
      for s : sector_t do
        assert writes[e].data[s] != 0 "write burst carries data of no line";
        assert line_of(writes[e].data[s]) = line & version_of(writes[e].data[s]) >= version_of(memory[line][s])
          "host memory written with an older value or another line's data";
      end;
      memory[line] := writes[e].data;
    else
      errors_left := errors_left - 1;
    end;
    undefine writes[e];
    writes[e].valid := false;

    alias x : entries[e] do
      assert x.valid & x.draining & x.line = line "write response for an entry that is not draining";
      x.draining := false;
      x.failed := !okay;
      free := !x.dirty & x.hits = 0;
      if !FIX_HIT_BLOCKS_FREE | (!okay & !FIX_B_ERROR_KEEPS_HIT) then
        free := !x.dirty;
      end;
      if !okay & !FIX_B_ERROR_KEEPS_MERGE then
        free := free | x.dirty;
      end;
      if free then
        free_entry(e);
      end;
    end;
  end;
end;

-- fill beats from a victim hit, once the bank's fill credit allows
ruleset slot : slot_t do
  rule "victim fill"
    fills[slot].kind = F_VICTIM
  ==>
  var e : entry_t;
  var data : data_t;
  begin
    e := fills[slot].entry;
    assert entries[e].valid & entries[e].line = fills[slot].line "victim fill from an entry that no longer holds its line";
    data := entries[e].data;
    entries[e].hits := entries[e].hits - 1;
    if entries[e].hits = 0 & !entries[e].dirty & !entries[e].draining then
      free_entry(e);
    end;
    undefine fills[slot];
    fills[slot].kind := F_NONE;
    deliver_fill(slot, data, false);
  end;
end;

-- refill data from host memory on R with ARID {bank, slot}
ruleset slot : slot_t; okay : boolean do
  rule "refill response"
    fills[slot].kind = F_HOST & (!okay -> errors_left > 0)
  ==>
  var data : data_t;
  begin
    data := memory[fills[slot].line];
    if !okay then
      errors_left := errors_left - 1;
    end;
    undefine fills[slot];
    fills[slot].kind := F_NONE;
    deliver_fill(slot, data, !okay);
  end;
end;

function quiet() : boolean;
begin
  return held_count = 0 & queue_count() = 0 & !evict_valid
    & (forall e : entry_t do !writes[e].valid end)
    & (forall i : slot_t do fills[i].kind = F_NONE end);
end;

rule "idle"
  quiet() & requests_left = 0
==>
begin
end;

invariant "one bank copy per line"
  forall l : line_t do
    forall w : way_t do
      forall v : way_t do
        (w != v & ways[w].state != W_INVALID & ways[v].state != W_INVALID)
          -> !(ways[w].tag = l & ways[v].tag = l)
      end
    end
  end;

invariant "one victim entry per line"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entries[e].valid & entries[f].valid) -> entries[e].line != entries[f].line
    end
  end;

invariant "bank copy contains the victim entry's data"
  forall w : way_t do
    forall e : entry_t do
      (ways[w].state = W_VALID & entries[e].valid & ways[w].tag = entries[e].line)
        -> forall s : sector_t do ways[w].dirty[s] | ways[w].data[s] = entries[e].data[s] end
    end
  end;

-- once the bank is idle, each line shows its latest write at the level that holds it
invariant "idle data is latest"
  quiet() ->
    forall l : line_t do
      lost[l] |
      forall s : sector_t do
        (exists w : way_t do ways[w].state = W_VALID & ways[w].tag = l end)
          ? (exists w : way_t do ways[w].state = W_VALID & ways[w].tag = l & ways[w].data[s] = encode(l, latest[l][s]) end)
          : (entry_match(l)
              ? (exists e : entry_t do entries[e].valid & entries[e].line = l & entries[e].data[s] = encode(l, latest[l][s]) end)
              : memory[l][s] = encode(l, latest[l][s]))
      end
    end;

liveness "bank becomes idle"
  quiet();
